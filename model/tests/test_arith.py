import random
import struct
import unittest
from fractions import Fraction

from model.mlb_model import arith
from model.mlb_model.arith import NAN, NEG_INF, NEG_ZERO, POS_INF, POS_ZERO

ONE = 0x3F800000


def fp(value):
    return arith.from_real(value)


def power(exponent):
    return arith.round24(Fraction(2) ** exponent)


def float32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def random_normal(rng, low=-30, high=30):
    exponent = rng.randint(127 + low, 127 + high)
    return rng.getrandbits(1) << 31 | exponent << 23 | rng.getrandbits(23)


def exact_lane(a0, b0, a1, b1, a2, b2, c):
    value = sum(arith.to_fraction(x) * arith.to_fraction(y)
                for x, y in ((a0, b0), (a1, b1), (a2, b2))) + arith.to_fraction(c)
    return POS_ZERO if value == 0 else arith.round24(value)


class FlushAndRound(unittest.TestCase):

    def test_flush(self):
        self.assertEqual(arith.flush(0x00000001), POS_ZERO)
        self.assertEqual(arith.flush(0x807FFFFF), NEG_ZERO)
        self.assertEqual(arith.flush(0x00800000), 0x00800000)

    def test_round24_ties_to_even(self):
        self.assertEqual(arith.round24(1 + Fraction(1, 1 << 24)), ONE)
        self.assertEqual(arith.round24(1 + Fraction(3, 1 << 24)), 0x3F800002)
        self.assertEqual(arith.round24(Fraction((1 << 25) - 1, 1 << 25)), ONE)

    def test_round24_limits(self):
        self.assertEqual(arith.round24(Fraction(1, 1 << 127)), POS_ZERO)
        self.assertEqual(arith.round24(-Fraction(1, 1 << 127)), NEG_ZERO)
        self.assertEqual(arith.round24(Fraction(1, 1 << 126)), 0x00800000)
        self.assertEqual(arith.round24(Fraction(1 << 128)), POS_INF)
        self.assertEqual(arith.round24(-Fraction((1 << 128) - (1 << 103))), NEG_INF)
        self.assertEqual(arith.round24(Fraction((1 << 128) - (1 << 104))), 0x7F7FFFFF)

    def test_s8_values(self):
        self.assertEqual(arith.s8_value(0x80), fp(-1.0))
        self.assertEqual(arith.s8_value(0x7F), fp(127 / 128))
        self.assertEqual(arith.s8_value(0x01), fp(1 / 128))
        self.assertEqual(arith.s8_value(0x00), POS_ZERO)


class AddMulRcp(unittest.TestCase):

    def test_add_specials(self):
        self.assertEqual(arith.add(POS_INF, NEG_INF), NAN)
        self.assertEqual(arith.add(POS_INF, POS_INF), POS_INF)
        self.assertEqual(arith.add(NEG_INF, fp(5.0)), NEG_INF)
        self.assertEqual(arith.add(0x7F800001, fp(1.0)), NAN)
        self.assertEqual(arith.add(NEG_ZERO, NEG_ZERO), NEG_ZERO)
        self.assertEqual(arith.add(NEG_ZERO, POS_ZERO), POS_ZERO)
        self.assertEqual(arith.add(fp(3.0), fp(-3.0)), POS_ZERO)
        self.assertEqual(arith.add(0x80000001, NEG_ZERO), NEG_ZERO)
        self.assertEqual(arith.add(0x00000005, fp(2.0)), fp(2.0))
        self.assertEqual(arith.sub(fp(1.5), fp(1.5)), POS_ZERO)
        self.assertEqual(arith.sub(fp(10.0), fp(2.5)), fp(7.5))

    def test_add_underflow_flushes(self):
        a = 0x00C00000
        b = 0x80A00000
        self.assertEqual(arith.add(a, b), POS_ZERO)
        self.assertEqual(arith.add(b, 0x00900000), NEG_ZERO)
        self.assertEqual(arith.add(0x7F7FFFFF, 0x7F7FFFFF), POS_INF)

    def test_add_random(self):
        rng = random.Random(11)
        for _ in range(3000):
            a = random_normal(rng)
            b = random_normal(rng, -10, 10) if rng.random() < 0.5 else random_normal(rng)
            expect = float32(arith.to_float(a) + arith.to_float(b))
            if abs(arith.exponent_of(a) - arith.exponent_of(b)) > 25:
                continue
            if arith.exponent_of(expect) == 0:
                expect &= 0x80000000
                if arith.to_float(a) + arith.to_float(b) == 0:
                    expect = POS_ZERO
            self.assertEqual(arith.add(a, b), expect, (hex(a), hex(b)))

    def test_mul(self):
        self.assertEqual(arith.mul(POS_INF, POS_ZERO), NAN)
        self.assertEqual(arith.mul(NEG_ZERO, NEG_INF), NAN)
        self.assertEqual(arith.mul(0x00000001, POS_INF), NAN)
        self.assertEqual(arith.mul(NEG_INF, fp(-2.0)), POS_INF)
        self.assertEqual(arith.mul(fp(-2.0), POS_ZERO), NEG_ZERO)
        self.assertEqual(arith.mul(power(-70), power(-70)), POS_ZERO)
        self.assertEqual(arith.mul(power(-70), arith.negate(power(-70))), NEG_ZERO)
        self.assertEqual(arith.mul(power(100), power(100)), POS_INF)
        rng = random.Random(12)
        for _ in range(3000):
            a = random_normal(rng)
            b = random_normal(rng)
            self.assertEqual(arith.mul(a, b), float32(arith.to_float(a) * arith.to_float(b)))

    def test_rcp(self):
        self.assertEqual(arith.rcp(POS_ZERO), POS_INF)
        self.assertEqual(arith.rcp(NEG_ZERO), NEG_INF)
        self.assertEqual(arith.rcp(0x80000003), NEG_INF)
        self.assertEqual(arith.rcp(POS_INF), POS_ZERO)
        self.assertEqual(arith.rcp(NEG_INF), NEG_ZERO)
        self.assertEqual(arith.rcp(NAN), NAN)
        self.assertEqual(arith.rcp(fp(4.0)), fp(0.25))
        self.assertEqual(arith.rcp(fp(3.0)), 0x3EAAAAAB)
        self.assertEqual(arith.rcp(0x7F000000), POS_ZERO)
        self.assertEqual(arith.rcp(0x00800000), 0x7E800000)
        rng = random.Random(13)
        for _ in range(2000):
            d = random_normal(rng)
            exact = Fraction(1) / arith.to_fraction(d)
            result = arith.to_fraction(arith.rcp(d))
            ulp = Fraction(2) ** (arith.exponent_of(arith.rcp(d)) - 150)
            self.assertLessEqual(abs(result - exact), ulp / 2)


class Lane(unittest.TestCase):

    def lane(self, *operands):
        return arith.lane(*operands)

    def test_nan_operands(self):
        for position in range(7):
            operands = [fp(1.0)] * 7
            operands[position] = 0x7FA00000
            self.assertEqual(self.lane(*operands), NAN)

    def test_inf_times_zero(self):
        self.assertEqual(self.lane(POS_INF, POS_ZERO, 0, 0, 0, 0, fp(1.0)), NAN)
        self.assertEqual(self.lane(fp(1.0), fp(1.0), 0x00000001, NEG_INF, 0, 0, 0), NAN)

    def test_opposite_infinities(self):
        self.assertEqual(self.lane(POS_INF, fp(1.0), NEG_INF, fp(2.0), 0, 0, 0), NAN)
        self.assertEqual(self.lane(POS_INF, fp(1.0), 0, 0, 0, 0, NEG_INF), NAN)
        self.assertEqual(self.lane(NEG_INF, fp(-1.0), fp(3.0), POS_INF, 0, 0, 0), POS_INF)
        self.assertEqual(self.lane(fp(1.0), fp(1.0), 0, 0, 0, 0, NEG_INF), NEG_INF)
        self.assertEqual(self.lane(POS_INF, fp(-2.0), fp(1e30), fp(1e30), 0, 0, 0), NEG_INF)

    def test_finite_overflow(self):
        self.assertEqual(self.lane(fp(1e30), fp(1e30), 0, 0, 0, 0, 0), POS_INF)
        self.assertEqual(self.lane(fp(3e38), fp(1.0), fp(3e38), fp(1.0), 0, 0, 0), POS_INF)
        self.assertEqual(self.lane(fp(-3e38), fp(1.0), fp(-3e38), fp(1.0), 0, 0, 0), NEG_INF)

    def test_subnormal_inputs_flushed(self):
        huge = power(127)
        self.assertEqual(self.lane(0x00000001, huge, 0, 0, 0, 0, fp(2.0)), fp(2.0))
        self.assertEqual(self.lane(fp(1.0), fp(1.0), 0, 0, 0, 0, 0x007FFFFF), fp(1.0))
        self.assertEqual(self.lane(0x807FFFFF, huge, 0x00400000, huge, 0, 0, 0), POS_ZERO)

    def test_subnormal_results_flushed(self):
        self.assertEqual(self.lane(power(-100), power(-30), 0, 0, 0, 0, 0), POS_ZERO)
        self.assertEqual(self.lane(power(-100), arith.negate(power(-30)), 0, 0, 0, 0, 0),
                         NEG_ZERO)
        self.assertEqual(self.lane(fp(1.5), power(-126), arith.negate(power(-126)), fp(1.0),
                                   0, 0, 0), POS_ZERO)

    def test_rounds_up_to_smallest_normal(self):
        result = self.lane(power(-75), arith.negate(power(-76)), 0, 0, 0, 0, power(-126))
        self.assertEqual(result, 0x00800000)

    def test_exact_cancellation(self):
        self.assertEqual(self.lane(fp(3.0), fp(5.0), 0, 0, 0, 0, fp(-15.0)), POS_ZERO)
        self.assertEqual(self.lane(fp(-3.0), fp(5.0), 0, 0, 0, 0, fp(15.0)), POS_ZERO)
        self.assertEqual(self.lane(fp(-3.0), fp(5.0), fp(-1.0), fp(1.0), fp(2.0), fp(8.0),
                                   POS_ZERO), POS_ZERO)
        self.assertEqual(self.lane(NEG_ZERO, fp(1.0), 0, 0, 0, 0, NEG_ZERO), POS_ZERO)

    def test_sticky_breaks_tie(self):
        # exact value 1 + 2^-24 - 2^-80 rounds down; the window drops 2^-80 into sticky
        operands = (power(-12), power(-12), power(-40), arith.negate(power(-40)), 0, 0, ONE)
        trace = arith.lane_trace(*operands)
        self.assertTrue(trace.sticky)
        self.assertEqual(trace.result, 0x3F800001)
        self.assertEqual(exact_lane(*operands), ONE)

    def test_tie_without_sticky_is_even(self):
        operands = (power(-12), power(-12), 0, 0, 0, 0, ONE)
        self.assertEqual(self.lane(*operands), ONE)
        operands = (power(-12), power(-12), 0, 0, 0, 0, 0x3F800001)
        self.assertEqual(self.lane(*operands), 0x3F800002)

    def test_window_truncation_loses_small_term(self):
        operands = (ONE, arith.negate(ONE), power(-35), power(-35), 0, 0, ONE)
        trace = arith.lane_trace(*operands)
        self.assertEqual(trace.result, POS_ZERO)
        self.assertTrue(trace.sticky)
        self.assertEqual(exact_lane(*operands), power(-70))

    def test_short_sum_ignores_sticky(self):
        # 2^-48 sits in the window after the cancellation; 2^-100 only sets sticky
        operands = (ONE, arith.negate(ONE), power(-24), power(-24), power(-50), power(-50),
                    ONE)
        trace = arith.lane_trace(*operands)
        self.assertTrue(trace.sticky)
        self.assertEqual(trace.result, power(-48))

    def test_matches_exact_rounding_inside_window(self):
        rng = random.Random(14)
        checked = 0
        for _ in range(4000):
            operands = [random_normal(rng, -12, 12) & ~0x7FFF for _ in range(7)]
            trace = arith.lane_trace(*operands)
            if trace.sticky:
                continue
            checked += 1
            self.assertEqual(trace.result, exact_lane(*operands), [hex(x) for x in operands])
        self.assertGreater(checked, 2000)

    def test_close_to_exact_with_truncation(self):
        rng = random.Random(15)
        for _ in range(3000):
            operands = [random_normal(rng, -40, 40) for _ in range(7)]
            result = self.lane(*operands)
            exact = sum(arith.to_fraction(operands[2 * i]) * arith.to_fraction(operands[2 * i + 1])
                        for i in range(3)) + arith.to_fraction(operands[6])
            if result == POS_ZERO:
                continue
            scale = max(abs(arith.to_fraction(operands[2 * i])
                            * arith.to_fraction(operands[2 * i + 1])) for i in range(3))
            scale = max(scale, abs(arith.to_fraction(operands[6])))
            self.assertLessEqual(abs(arith.to_fraction(result) - exact),
                                 abs(exact) * Fraction(1, 1 << 23) + scale / (1 << 45))

    def test_single_product_matches_mul(self):
        rng = random.Random(16)
        for _ in range(2000):
            a = random_normal(rng, -60, 60)
            b = random_normal(rng, -60, 60)
            self.assertEqual(self.lane(a, b, 0, 0, 0, 0, 0), arith.mul(a, b))


class Compare(unittest.TestCase):

    def test_exact_compares(self):
        self.assertFalse(arith.less(NAN, fp(1.0)))
        self.assertFalse(arith.less_equal(fp(1.0), NAN))
        self.assertTrue(arith.less_equal(NEG_ZERO, POS_ZERO))
        self.assertTrue(arith.less_equal(POS_ZERO, NEG_ZERO))
        self.assertFalse(arith.less(NEG_ZERO, POS_ZERO))
        self.assertTrue(arith.less(NEG_INF, fp(-3e38)))
        self.assertTrue(arith.less(fp(3e38), POS_INF))
        self.assertTrue(arith.less_equal(0x00000001, NEG_ZERO))
        self.assertTrue(arith.less(0x3F800000, 0x3F800001))


class Cone(unittest.TestCase):

    camera = (POS_ZERO, POS_ZERO, POS_ZERO)

    def culled(self, axis, cutoff, centre, radius):
        return arith.cone_culled(axis[0], axis[1], axis[2], cutoff, *(fp(v) for v in centre),
                                 fp(radius), *self.camera)

    def test_facing_away(self):
        self.assertTrue(self.culled((0, 0, 127), 64, (0.0, 0.0, 10.0), 1.0))
        self.assertFalse(self.culled((0, 0, -128), 64, (0.0, 0.0, 10.0), 1.0))

    def test_cutoff_boundary(self):
        # axis along v, L = 10 - r; culled when L >= cut * |v|
        self.assertTrue(self.culled((0, 0, 127), 0, (0.0, 0.0, 10.0), 0.0))
        self.assertFalse(self.culled((0, 0, 127), 127, (0.0, 0.0, 10.0), 0.2))
        self.assertTrue(self.culled((0, 0, 127), 64, (0.0, 0.0, 10.0), 4.9))
        self.assertFalse(self.culled((0, 0, 127), 64, (0.0, 0.0, 10.0), 5.1))

    def test_negative_cutoff(self):
        self.assertTrue(self.culled((127, 0, 0), -64, (0.0, 0.0, 10.0), 1.0))
        self.assertTrue(self.culled((0, 0, -127), -127, (0.0, 0.0, 10.0), 0.0))
        self.assertFalse(self.culled((0, 0, -127), -64, (0.0, 0.0, 10.0), 0.0))

    def test_disabled_cone(self):
        self.assertFalse(self.culled((0, 0, 127), -128, (0.0, 0.0, 10.0), 0.0))
        self.assertFalse(self.culled((0, 0, 0), -128, (0.0, 0.0, 10.0), 0.0))
        self.assertTrue(self.culled((0, 0, 0), 0, (0.0, 0.0, 10.0), 0.0))

    def test_non_finite_terms_skip(self):
        trace = arith.cone_trace(0, 0, 127, 0, fp(0.0), fp(0.0), fp(10.0), fp(1.0),
                                 POS_INF, POS_ZERO, POS_ZERO)
        self.assertTrue(trace.skipped)
        self.assertFalse(trace.culled)
        trace = arith.cone_trace(0, 0, 127, 0, fp(0.0), fp(0.0), fp(3e38), fp(1.0),
                                 POS_ZERO, POS_ZERO, POS_ZERO)
        self.assertTrue(trace.skipped)


if __name__ == "__main__":
    unittest.main()
