from dataclasses import dataclass
from fractions import Fraction

NAN = 0x7FC00000
POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000

WINDOW = 50
GRID = 16


def sign_of(x):
    """Sign bit of a bit pattern."""
    return (x >> 31) & 1


def exponent_of(x):
    """Biased exponent field."""
    return (x >> 23) & 0xFF


def fraction_of(x):
    """Stored 23-bit fraction field."""
    return x & 0x7FFFFF


def flush(x):
    """Flush a subnormal input to a zero of the same sign."""
    x &= 0xFFFFFFFF
    if exponent_of(x) == 0:
        return x & 0x80000000
    return x


def is_nan(x):
    return exponent_of(x) == 0xFF and fraction_of(x) != 0


def is_inf(x):
    return exponent_of(x) == 0xFF and fraction_of(x) == 0


def is_zero(x):
    """True for zero after flush (subnormals count as zero)."""
    return exponent_of(x) == 0


def is_finite(x):
    return exponent_of(x) != 0xFF


def negate(x):
    """Flip the sign bit (NaN stays a NaN)."""
    return (x ^ 0x80000000) & 0xFFFFFFFF


def significand(x):
    """(M, E) with value M * 2^E for a normal pattern; M holds the hidden bit."""
    return (1 << 23) | fraction_of(x), exponent_of(x) - 150


def to_fraction(x):
    """Exact value of a finite pattern after flush, as a Fraction."""
    x = flush(x)
    if not is_finite(x):
        raise ValueError("not finite: %08x" % x)
    if is_zero(x):
        return Fraction(0)
    mant, exp = significand(x)
    value = Fraction(mant) * (Fraction(2) ** exp)
    return -value if sign_of(x) else value


def to_float(x):
    """Python float of a pattern after flush (inf and nan included)."""
    x = flush(x)
    if is_nan(x):
        return float("nan")
    if is_inf(x):
        return float("-inf") if sign_of(x) else float("inf")
    return float(to_fraction(x))


def _pack(sign, mant, exp):
    # mant * 2^exp with mant in [2^23, 2^24); apply flush and overflow
    field = exp + 150
    if field <= 0:
        return sign << 31
    if field >= 0xFF:
        return (sign << 31) | POS_INF
    return (sign << 31) | (field << 23) | (mant - (1 << 23))


def _normalise_exact(sign, value, exp):
    # value * 2^exp with bitlen(value) <= 24, no rounding needed
    shift = 24 - value.bit_length()
    return _pack(sign, value << shift, exp - shift)


def round_ratio(numerator, denominator, sign):
    """round24 of numerator/denominator (positive integers) with the given sign."""
    if numerator <= 0 or denominator <= 0:
        raise ValueError("round_ratio needs a positive value")
    exp = numerator.bit_length() - denominator.bit_length() - 24
    while True:
        if exp >= 0:
            top, bottom = numerator, denominator << exp
        else:
            top, bottom = numerator << -exp, denominator
        kept, rem = divmod(top, bottom)
        if kept >= 1 << 24:
            exp += 1
        elif kept < 1 << 23:
            exp -= 1
        else:
            break
    if 2 * rem > bottom or (2 * rem == bottom and kept & 1):
        kept += 1
        if kept == 1 << 24:
            kept >>= 1
            exp += 1
    return _pack(sign, kept, exp)


def round24(value, sign=None):
    """Round an exact nonzero rational to FP32 (nearest-even, flush, overflow to inf)."""
    value = Fraction(value)
    if value == 0:
        raise ValueError("round24 needs a nonzero value")
    if sign is None:
        sign = 1 if value < 0 else 0
    value = abs(value)
    return round_ratio(value.numerator, value.denominator, sign)


def from_real(value):
    """FP32 pattern nearest to a Python number (zero gives +0, inf and nan map through)."""
    if isinstance(value, float):
        if value != value:
            return NAN
        if value in (float("inf"), float("-inf")):
            return NEG_INF if value < 0 else POS_INF
    value = Fraction(value)
    if value == 0:
        return POS_ZERO
    return round24(value)


def add(a, b):
    """FP add with flushed inputs; exact zero sum is +0 except (-0)+(-0)."""
    a = flush(a)
    b = flush(b)
    if is_nan(a) or is_nan(b):
        return NAN
    if is_inf(a) and is_inf(b):
        return a if sign_of(a) == sign_of(b) else NAN
    if is_inf(a):
        return a
    if is_inf(b):
        return b
    if is_zero(a) and is_zero(b):
        return NEG_ZERO if sign_of(a) and sign_of(b) else POS_ZERO
    total = to_fraction(a) + to_fraction(b)
    if total == 0:
        return POS_ZERO
    return round24(total)


def sub(a, b):
    """a - b, as add(a, -b)."""
    return add(a, negate(flush(b)))


def mul(a, b):
    """FP multiply; 0 * inf is NaN and a zero result takes the xor of the signs."""
    a = flush(a)
    b = flush(b)
    sign = sign_of(a) ^ sign_of(b)
    if is_nan(a) or is_nan(b):
        return NAN
    if (is_inf(a) and is_zero(b)) or (is_zero(a) and is_inf(b)):
        return NAN
    if is_inf(a) or is_inf(b):
        return (sign << 31) | POS_INF
    if is_zero(a) or is_zero(b):
        return sign << 31
    mant_a, exp_a = significand(a)
    mant_b, exp_b = significand(b)
    product = mant_a * mant_b
    exp = exp_a + exp_b
    if exp >= 0:
        return round_ratio(product << exp, 1, sign)
    return round_ratio(product, 1 << -exp, sign)


def rcp(d):
    """Reciprocal round24(1/d); 1/(+-0) is +-inf, 1/(+-inf) is +-0."""
    d = flush(d)
    sign = sign_of(d)
    if is_nan(d):
        return NAN
    if is_inf(d):
        return sign << 31
    if is_zero(d):
        return (sign << 31) | POS_INF
    mant, exp = significand(d)
    # 1 / (mant * 2^exp)
    if exp <= 0:
        return round_ratio(1 << -exp, mant, sign)
    return round_ratio(1, mant << exp, sign)


@dataclass
class LaneTrace:
    """Intermediate values of one lane operation (for unit-test vectors)."""

    result: int
    special: str
    base: int
    total: int
    sticky: bool


def lane_trace(a0, b0, a1, b1, a2, b2, c):
    """The lane a0*b0 + a1*b1 + a2*b2 + c with its window, sum and sticky."""
    ops = [flush(x) for x in (a0, b0, a1, b1, a2, b2, c)]
    pairs = [(ops[0], ops[1]), (ops[2], ops[3]), (ops[4], ops[5])]
    addend = ops[6]

    # specials
    if any(is_nan(x) for x in ops):
        return LaneTrace(NAN, "nan", 0, 0, False)
    infinite_signs = set()
    for x, y in pairs:
        if (is_inf(x) and is_zero(y)) or (is_zero(x) and is_inf(y)):
            return LaneTrace(NAN, "inf*0", 0, 0, False)
        if is_inf(x) or is_inf(y):
            infinite_signs.add(sign_of(x) ^ sign_of(y))
    if is_inf(addend):
        infinite_signs.add(sign_of(addend))
    if len(infinite_signs) > 1:
        return LaneTrace(NAN, "inf-inf", 0, 0, False)
    if infinite_signs:
        sign = infinite_signs.pop()
        return LaneTrace((sign << 31) | POS_INF, "inf", 0, 0, False)

    # terms
    terms = []
    for x, y in pairs:
        if is_zero(x) or is_zero(y):
            continue
        mant_x, exp_x = significand(x)
        mant_y, exp_y = significand(y)
        terms.append((sign_of(x) ^ sign_of(y), mant_x * mant_y, exp_x + exp_y))
    if not is_zero(addend):
        mant_c, exp_c = significand(addend)
        terms.append((sign_of(addend), mant_c, exp_c))
    if not terms:
        return LaneTrace(POS_ZERO, "zero", 0, 0, False)

    # alignment window
    top = max(exp + mant.bit_length() for _, mant, exp in terms)
    base = top - WINDOW
    total = 0
    sticky = False
    for sign, mant, exp in terms:
        shift = exp - base
        if shift >= 0:
            aligned = mant << shift
        else:
            aligned = mant >> -shift
            if mant & ((1 << -shift) - 1):
                sticky = True
        total += -aligned if sign else aligned
    if total == 0:
        return LaneTrace(POS_ZERO, "cancel", base, 0, sticky)

    # rounding
    sign = 1 if total < 0 else 0
    magnitude = abs(total)
    length = magnitude.bit_length()
    if length <= 24:
        return LaneTrace(_normalise_exact(sign, magnitude, base), "", base, total, sticky)
    shift = length - 24
    kept = magnitude >> shift
    rem = magnitude & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if rem > half or (rem == half and (sticky or kept & 1)):
        kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
    return LaneTrace(_pack(sign, kept, base + shift), "", base, total, sticky)


def lane(a0, b0, a1, b1, a2, b2, c):
    """Lane result a0*b0 + a1*b1 + a2*b2 + c (50-bit window, sticky, one rounding)."""
    return lane_trace(a0, b0, a1, b1, a2, b2, c).result


def _order_key(x):
    # total order of non-NaN patterns after flush
    if is_inf(x):
        return (1 if not sign_of(x) else -1, Fraction(0))
    return (0, to_fraction(x))


def less(a, b):
    """Exact a < b; false if either is NaN."""
    a = flush(a)
    b = flush(b)
    if is_nan(a) or is_nan(b):
        return False
    return _order_key(a) < _order_key(b)


def less_equal(a, b):
    """Exact a <= b; false if either is NaN (+0 equals -0)."""
    a = flush(a)
    b = flush(b)
    if is_nan(a) or is_nan(b):
        return False
    return _order_key(a) <= _order_key(b)


def s8_value(code):
    """Value of a signed 8-bit axis or cutoff code as an exact FP32 pattern (code / 128)."""
    code = code - 256 if code >= 128 else code
    if code == 0:
        return POS_ZERO
    return round24(Fraction(code, 128))


def s8(code):
    """Signed integer of an 8-bit field."""
    code &= 0xFF
    return code - 256 if code >= 128 else code


def plane_culled(nx, ny, nz, w, cx, cy, cz, r):
    """Plane test: d = lane(n, centre, w); culled when d < -r (NaN never culls)."""
    distance = lane(nx, cx, ny, cy, nz, cz, w)
    return less(distance, negate(flush(r)))


@dataclass
class ConeTrace:
    """Cone test intermediates."""

    vx: int
    vy: int
    vz: int
    l_value: int
    q_value: int
    skipped: bool
    culled: bool


def cone_trace(axis_x, axis_y, axis_z, cutoff, cx, cy, cz, r, cam_x, cam_y, cam_z):
    """Cone test. axis_* and cutoff are 8-bit codes, the rest FP32 patterns."""
    vx = sub(cx, cam_x)
    vy = sub(cy, cam_y)
    vz = sub(cz, cam_z)
    l_value = lane(s8_value(axis_x & 0xFF), vx, s8_value(axis_y & 0xFF), vy,
                   s8_value(axis_z & 0xFF), vz, negate(flush(r)))
    q_value = lane(vx, vx, vy, vy, vz, vz, POS_ZERO)
    cut = s8(cutoff)
    if cut == -128 or not is_finite(l_value) or not is_finite(q_value):
        return ConeTrace(vx, vy, vz, l_value, q_value, True, False)
    l_exact = to_fraction(l_value)
    q_exact = to_fraction(q_value)
    l_positive = sign_of(l_value) == 0
    left = l_exact * l_exact * 16384
    right = cut * cut * q_exact
    if cut >= 0:
        culled = l_positive and left >= right
    else:
        culled = l_positive or left <= right
    return ConeTrace(vx, vy, vz, l_value, q_value, False, culled)


def cone_culled(axis_x, axis_y, axis_z, cutoff, cx, cy, cz, r, cam_x, cam_y, cam_z):
    """True when the normal cone test culls the meshlet."""
    return cone_trace(axis_x, axis_y, axis_z, cutoff, cx, cy, cz, r, cam_x, cam_y, cam_z).culled


def radius_bad(r):
    """NaN radius, or negative and nonzero after flush (error flag 1, culled)."""
    r = flush(r)
    if is_nan(r):
        return True
    return sign_of(r) == 1 and not is_zero(r)


def floor_fixed8(x):
    """floor(x * 256) of a finite pattern, as an integer."""
    value = to_fraction(x) * 256
    return value.numerator // value.denominator


@dataclass
class AxisEdges:
    """One axis of the screen rectangle."""

    numerator: int
    radius_term: int
    right_depth: int
    left_depth: int
    right_terms: tuple
    left_terms: tuple
    special: bool
    pixel_left: int
    pixel_right: int


@dataclass
class Rectangle:
    """Screen rectangle of a sphere and its bins."""

    whole: bool
    off_grid: bool
    x0: int
    x1: int
    y0: int
    y1: int
    near_depth: int
    far_depth: int
    near_rcp: int
    far_rcp: int
    axes: tuple

    @property
    def bins(self):
        if self.off_grid:
            return 0
        return (self.x1 - self.x0 + 1) * (self.y1 - self.y0 + 1)


def _axis_edges(scale, centre, radius_term, origin, near_rcp, far_rcp, limit):
    # numerator from the projection slot of the lane
    numerator = lane(scale, centre, POS_ZERO, POS_ZERO, POS_ZERO, POS_ZERO, POS_ZERO)
    right_depth = near_rcp if less_equal(negate(radius_term), numerator) else far_rcp
    left_depth = near_rcp if less_equal(numerator, radius_term) else far_rcp
    right_terms = (mul(numerator, right_depth), mul(radius_term, right_depth))
    left_terms = (mul(numerator, left_depth), mul(radius_term, left_depth))
    checked = (numerator, radius_term) + right_terms + left_terms
    special = any(not is_finite(x) for x in checked)
    if special:
        return AxisEdges(numerator, radius_term, right_depth, left_depth, right_terms, left_terms,
                         True, 0, limit)
    bound = Fraction(1 << 20)

    def saturates(terms):
        return any(abs(to_fraction(x)) >= bound for x in terms)

    if saturates(right_terms):
        pixel_right = limit
    else:
        edge = floor_fixed8(right_terms[0]) + floor_fixed8(right_terms[1])
        pixel_right = (edge >> 8) + 1 + origin
    if saturates(left_terms):
        pixel_left = 0
    else:
        edge = floor_fixed8(left_terms[0]) - floor_fixed8(left_terms[1])
        pixel_left = (edge >> 8) - 1 + origin
    return AxisEdges(numerator, radius_term, right_depth, left_depth, right_terms, left_terms,
                     False, pixel_left, pixel_right)


def screen_rectangle(cx, cy, cz, r, sx, sy, ox, oy, near, bin_size):
    """Screen rectangle and bin range of a sphere (bit-exact).

    A NaN or infinity in either axis makes the whole record cover the whole grid,
    as does any near depth z - r that is not above the near distance (NaN included).
    """
    limit = GRID * bin_size - 1
    near_depth = sub(cz, r)
    far_depth = add(cz, r)
    whole_grid = Rectangle(True, False, 0, GRID - 1, 0, GRID - 1, near_depth, far_depth,
                           POS_ZERO, POS_ZERO, ())
    if not less(near, near_depth):
        return whole_grid
    near_rcp = rcp(near_depth)
    far_rcp = rcp(far_depth)
    whole_grid.near_rcp = near_rcp
    whole_grid.far_rcp = far_rcp
    if not is_finite(near_rcp) or not is_finite(far_rcp):
        return whole_grid
    x_axis = _axis_edges(sx, cx, mul(sx, r), ox, near_rcp, far_rcp, limit)
    y_axis = _axis_edges(sy, cy, mul(sy, r), oy, near_rcp, far_rcp, limit)
    whole_grid.axes = (x_axis, y_axis)
    if x_axis.special or y_axis.special:
        return whole_grid
    off_grid = False
    for axis in (x_axis, y_axis):
        if axis.pixel_right < 0 or axis.pixel_left > limit:
            off_grid = True
    if off_grid:
        return Rectangle(False, True, 0, 0, 0, 0, near_depth, far_depth, near_rcp, far_rcp,
                         (x_axis, y_axis))
    bounds = []
    for axis in (x_axis, y_axis):
        left = min(max(axis.pixel_left, 0), limit)
        right = min(max(axis.pixel_right, 0), limit)
        bounds.append((left // bin_size, right // bin_size))
    return Rectangle(False, False, bounds[0][0], bounds[0][1], bounds[1][0], bounds[1][1],
                     near_depth, far_depth, near_rcp, far_rcp, (x_axis, y_axis))


def vertex_bin(position, bin_size):
    """Bin coordinate of one unsigned 12.4 vertex coordinate."""
    return min((position >> 4) // bin_size, GRID - 1)
