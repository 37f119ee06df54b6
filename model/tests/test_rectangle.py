import math
import random
import unittest

from model.mlb_model import arith, binner
from model.mlb_model.packets import Meshlet


def fp(value):
    return arith.from_real(value)


def rectangle(centre, radius, scale=(960.0, 960.0), origin=(960, 540), near=0.1, bin_size=128):
    return arith.screen_rectangle(fp(centre[0]), fp(centre[1]), fp(centre[2]), fp(radius),
                                  fp(scale[0]), fp(scale[1]), origin[0], origin[1], fp(near),
                                  bin_size)


def tangent_points(cx, cy, cz, r):
    """Points of the sphere where the projected x or y is extreme."""
    points = []
    if cz <= r:
        return points
    for along in (0, 1):
        c = (cx, cy)[along]
        root = c * c + cz * cz - r * r
        for sign in (1.0, -1.0):
            k = (c * cz + sign * r * math.sqrt(root)) / (cz * cz - r * r)
            step = (c - k * cz) / (1.0 + k * k)
            if along == 0:
                points.append((cx - step, cy, cz + step * k))
            else:
                points.append((cx, cy - step, cz + step * k))
    return points


class SphereCases(unittest.TestCase):

    def test_off_axis_sphere_keeps_column_nine(self):
        result = rectangle((4.0, 0.0, 10.0), 1.0)
        self.assertFalse(result.whole)
        self.assertLessEqual(result.x0, 9)
        self.assertGreaterEqual(result.x1, 9)
        pixel = 960 + 960 * 3.04 / 10.28
        self.assertEqual(int(pixel) // 128, 9)
        left = result.axes[0].pixel_left
        self.assertLessEqual(left, pixel)

    def test_sphere_containing_camera(self):
        result = rectangle((0.0, 0.0, 0.5), 1.0)
        self.assertTrue(result.whole)
        self.assertEqual((result.x0, result.x1, result.y0, result.y1), (0, 15, 0, 15))

    def test_sphere_touching_near_plane(self):
        result = rectangle((0.5, 0.25, 1.125), 1.0, near=0.125)
        self.assertEqual(result.near_depth, fp(0.125))
        self.assertTrue(result.whole)
        result = rectangle((0.5, 0.25, 1.25), 1.0, near=0.125)
        self.assertFalse(result.whole)

    def test_near_depth_exactly_zero(self):
        for near in (0.1, 0.0):
            result = rectangle((1.0, -1.0, 1.0), 1.0, near=near)
            self.assertEqual(result.near_depth, arith.POS_ZERO)
            self.assertTrue(result.whole)

    def test_negative_radius_culls_with_flag(self):
        config = binner.Config()
        record = Meshlet(fp(0.0), fp(0.0), fp(10.0), fp(-1.0))
        survive, reason, _ = binner.cull(record, config, 64)
        self.assertFalse(survive)
        self.assertEqual(reason, "radius")
        for radius in (arith.NAN, arith.NEG_INF):
            record.radius = radius
            self.assertEqual(binner.cull(record, config, 64)[1], "radius")
        record.radius = 0x80000001
        self.assertTrue(binner.cull(record, config, 64)[0])

    def test_screen_centre_on_axis(self):
        result = rectangle((0.0, 0.0, 10.0), 1.0, scale=(1000.0, 1000.0))
        self.assertLessEqual(result.x0, 7)
        self.assertGreaterEqual(result.x1, 7)
        self.assertLessEqual(result.y0, 4)
        self.assertGreaterEqual(result.y1, 4)
        self.assertEqual((result.x0, result.x1, result.y0, result.y1), (6, 8, 3, 5))

    def test_screen_centre_left_of_axis(self):
        result = rectangle((-7.7, 0.0, 10.0), 1.0, scale=(1000.0, 1000.0))
        self.assertFalse(result.off_grid)
        self.assertEqual(result.x0, 0)
        self.assertEqual(result.x1, 2)
        self.assertEqual(int(960 - 770) // 128, 1)

    def test_off_grid_culls(self):
        result = rectangle((-50.0, 0.0, 10.0), 0.5, scale=(1000.0, 1000.0))
        self.assertTrue(result.off_grid)
        result = rectangle((0.0, 80.0, 10.0), 0.5, scale=(1000.0, 1000.0))
        self.assertTrue(result.off_grid)

    def test_edge_saturation(self):
        result = rectangle((1.0, 1.0, 10.0), 0.5, scale=(1e30, 1e30))
        self.assertFalse(result.whole)
        self.assertEqual((result.x0, result.x1, result.y0, result.y1), (0, 15, 0, 15))

    def test_infinite_term_gives_whole_grid(self):
        result = rectangle((1.0, 1e30, 10.0), 0.5, scale=(1000.0, 1e20))
        self.assertTrue(result.whole)


class ConservativeRectangle(unittest.TestCase):

    def test_surface_points_inside_rectangle(self):
        rng = random.Random(20)
        checked = 0
        for _ in range(1500):
            z = math.exp(rng.uniform(math.log(0.5), math.log(500.0)))
            x = rng.uniform(-3.0, 3.0) * z
            y = rng.uniform(-3.0, 3.0) * z
            r = math.exp(rng.uniform(math.log(0.01), math.log(50.0)))
            scale = (rng.uniform(200.0, 2000.0), rng.uniform(200.0, 2000.0))
            bin_size = rng.randint(64, 256)
            centre = (fp(x), fp(y), fp(z))
            radius = fp(r)
            scales = (fp(scale[0]), fp(scale[1]))
            result = arith.screen_rectangle(*centre, radius, *scales, 960, 540, fp(0.1),
                                            bin_size)
            cx, cy, cz, rr = (arith.to_float(v) for v in centre + (radius,))
            sx, sy = (arith.to_float(v) for v in scales)
            points = tangent_points(cx, cy, cz, rr)
            for _ in range(40):
                direction = [rng.gauss(0.0, 1.0) for _ in range(3)]
                length = math.sqrt(sum(d * d for d in direction))
                points.append(tuple(c + rr * d / length
                                    for c, d in zip((cx, cy, cz), direction)))
            limit = 16 * bin_size
            for px_, py_, pz_ in points:
                if pz_ <= 0.0:
                    continue
                column = math.floor(960 + sx * px_ / pz_)
                row = math.floor(540 + sy * py_ / pz_)
                if not (0 <= column < limit and 0 <= row < limit):
                    continue
                checked += 1
                message = (x, y, z, r, scale, bin_size, column, row)
                self.assertFalse(result.off_grid, message)
                self.assertLessEqual(result.x0, column // bin_size, message)
                self.assertGreaterEqual(result.x1, column // bin_size, message)
                self.assertLessEqual(result.y0, row // bin_size, message)
                self.assertGreaterEqual(result.y1, row // bin_size, message)
        self.assertGreater(checked, 5000)

    def test_tangent_points_are_extreme(self):
        cx, cy, cz, r = 4.0, 1.0, 10.0, 1.0
        points = tangent_points(cx, cy, cz, r)
        right = max(p[0] / p[2] for p in points[:2])
        for angle in range(0, 360, 3):
            for tilt in range(-90, 91, 3):
                a = math.radians(angle)
                t = math.radians(tilt)
                point = (cx + r * math.cos(t) * math.cos(a), cy + r * math.sin(t),
                         cz + r * math.cos(t) * math.sin(a))
                self.assertLessEqual(point[0] / point[2], right + 1e-12)


if __name__ == "__main__":
    unittest.main()
