# Reference model tests

import os
import random
import struct
import subprocess
import sys
import tempfile
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp32
import gen_cases
import tlas

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES = os.path.join(ROOT, "tests", "cases")
D = fp32.from_decimal
RD, RU, RN = fp32.RD, fp32.RU, fp32.RN

ONE = 0x3F800000
TWO = 0x40000000
HALF = 0x3F000000
MAX = 0x7F7FFFFF
NEG_MAX = 0xFF7FFFFF
INF = 0x7F800000
NEG_INF = 0xFF800000
NAN = 0x7FC00000
ZERO = 0x00000000
NEG_ZERO = 0x80000000
MIN_NORMAL = 0x00800000
NEG_MIN_NORMAL = 0x80800000
EPSILON_HALF = 0x33800000
POWER_MINUS_64 = 0x1F800000
POWER_MINUS_63 = 0x20000000


def identity_record(index, mask, box_minimum, box_maximum, translation=(ZERO, ZERO, ZERO)):
    matrix = [[ONE if column == row else ZERO for column in range(3)] + [translation[row]] for row in range(3)]
    return tlas.Record(matrix=matrix, index=index, mask=mask,
                       box_minimum=list(box_minimum), box_maximum=list(box_maximum))


def unit_scene():
    return tlas.setup_scene([ZERO] * 3, [D("256")] * 3)


def next_up(bits):
    """Return the next FP32 value above a finite one, normal numbers only."""
    if bits == NEG_ZERO or bits == ZERO:
        return MIN_NORMAL
    if bits & 0x80000000:
        return bits - 1
    return bits + 1


def host_round(value):
    return struct.unpack(">I", struct.pack(">f", value))[0]


def host_value(bits):
    return struct.unpack(">f", struct.pack(">I", bits))[0]


# Hand-worked arithmetic

class HandWorkedArithmetic(unittest.TestCase):
    def test_round_to_nearest_ties_to_even(self):
        print("arithmetic: ties to even", flush=True)
        self.assertEqual(fp32.add(ONE, EPSILON_HALF, RN), ONE)
        self.assertEqual(fp32.add(0x3F800001, EPSILON_HALF, RN), 0x3F800002)
        self.assertEqual(fp32.add(ONE, 0x33C00000, RN), 0x3F800001)

    def test_directed_rounding_of_a_sum(self):
        print("arithmetic: directed sums", flush=True)
        self.assertEqual(fp32.add(ONE, EPSILON_HALF, RD), ONE)
        self.assertEqual(fp32.add(ONE, EPSILON_HALF, RU), 0x3F800001)
        self.assertEqual(fp32.add(0xBF800000, 0xB3800000, RD), 0xBF800001)
        self.assertEqual(fp32.add(0xBF800000, 0xB3800000, RU), 0xBF800000)

    def test_overflow_per_mode(self):
        print("arithmetic: overflow in RD, RU and RN", flush=True)
        self.assertEqual(fp32.multiply(MAX, TWO, RD), MAX)
        self.assertEqual(fp32.multiply(MAX, TWO, RU), INF)
        self.assertEqual(fp32.multiply(MAX, TWO, RN), INF)
        self.assertEqual(fp32.multiply(NEG_MAX, TWO, RD), NEG_INF)
        self.assertEqual(fp32.multiply(NEG_MAX, TWO, RU), NEG_MAX)
        self.assertEqual(fp32.multiply(NEG_MAX, TWO, RN), NEG_INF)
        self.assertEqual(fp32.add(MAX, MAX, RD), MAX)
        self.assertEqual(fp32.add(MAX, MAX, RU), INF)
        self.assertEqual(fp32.add(NEG_MAX, NEG_MAX, RU), NEG_MAX)

        # Largest finite plus half an ulp is a tie that rounds to the even 2^128, so it overflows
        self.assertEqual(fp32.add(MAX, 0x73000000, RN), INF)
        self.assertEqual(fp32.add(MAX, 0x72800000, RN), MAX)
        self.assertEqual(fp32.add(MAX, 0x72800000, RU), INF)
        self.assertEqual(fp32.add(MAX, 0x72800000, RD), MAX)

    def test_tiny_products_round_outward(self):
        print("arithmetic: tiny results", flush=True)
        # 2^-64 * 2^-63 = 2^-127 is below 2^-126
        self.assertEqual(fp32.multiply(POWER_MINUS_64, POWER_MINUS_63, RD), ZERO)
        self.assertEqual(fp32.multiply(POWER_MINUS_64, POWER_MINUS_63, RU), MIN_NORMAL)
        self.assertEqual(fp32.multiply(POWER_MINUS_64, POWER_MINUS_63, RN), ZERO)
        self.assertEqual(fp32.multiply(0x9F800000, POWER_MINUS_63, RD), NEG_MIN_NORMAL)
        self.assertEqual(fp32.multiply(0x9F800000, POWER_MINUS_63, RU), NEG_ZERO)
        self.assertEqual(fp32.multiply(0x9F800000, POWER_MINUS_63, RN), NEG_ZERO)

    def test_tininess_before_rounding(self):
        print("arithmetic: tininess before rounding", flush=True)
        # (2^24 - 1) * 2^-150 would round to 2^-126 in RN after rounding, but is tiny before it
        self.assertEqual(fp32.multiply(0x00FFFFFF, HALF, RN), ZERO)
        self.assertEqual(fp32.multiply(0x00FFFFFF, HALF, RU), MIN_NORMAL)
        self.assertEqual(fp32.multiply(0x00FFFFFF, HALF, RD), ZERO)

        # 1.5 * 2^-126 - 2^-126 = 2^-127
        self.assertEqual(fp32.subtract(0x00C00000, MIN_NORMAL, RD), ZERO)
        self.assertEqual(fp32.subtract(0x00C00000, MIN_NORMAL, RU), MIN_NORMAL)
        self.assertEqual(fp32.subtract(MIN_NORMAL, 0x00C00000, RD), NEG_MIN_NORMAL)

    def test_subnormal_inputs_read_as_zero(self):
        print("arithmetic: subnormal inputs", flush=True)
        self.assertEqual(fp32.add(0x00000001, ONE, RU), ONE)
        self.assertEqual(fp32.multiply(0x00400000, 0x5F800000, RU), ZERO)
        self.assertEqual(fp32.multiply(0x807FFFFF, ONE, RD), NEG_ZERO)
        self.assertEqual(fp32.add(0x00000001, 0x80000001, RN), ZERO)
        self.assertEqual(fp32.add(0x00000001, 0x00000001, RD), ZERO)
        self.assertEqual(fp32.add(0x80000001, 0x80000001, RU), NEG_ZERO)
        self.assertEqual(fp32.multiply(0x00000001, INF, RN), NAN)

    def test_signed_zeros(self):
        print("arithmetic: signed zeros", flush=True)
        self.assertEqual(fp32.add(ONE, 0xBF800000, RN), ZERO)
        self.assertEqual(fp32.add(ONE, 0xBF800000, RU), ZERO)
        self.assertEqual(fp32.add(ONE, 0xBF800000, RD), NEG_ZERO)
        self.assertEqual(fp32.add(NEG_ZERO, NEG_ZERO, RU), NEG_ZERO)
        self.assertEqual(fp32.add(ZERO, ZERO, RD), ZERO)
        self.assertEqual(fp32.add(ZERO, NEG_ZERO, RD), NEG_ZERO)
        self.assertEqual(fp32.add(ZERO, NEG_ZERO, RN), ZERO)
        self.assertEqual(fp32.subtract(NEG_ZERO, ZERO, RN), NEG_ZERO)
        self.assertEqual(fp32.subtract(ZERO, ZERO, RN), ZERO)
        self.assertEqual(fp32.multiply(NEG_ZERO, 0xC0400000, RD), ZERO)
        self.assertEqual(fp32.multiply(ZERO, 0xC0400000, RU), NEG_ZERO)

    def test_nan_results(self):
        print("arithmetic: NaN", flush=True)
        self.assertEqual(fp32.add(INF, NEG_INF, RD), NAN)
        self.assertEqual(fp32.subtract(INF, INF, RU), NAN)
        self.assertEqual(fp32.multiply(INF, ZERO, RN), NAN)
        self.assertEqual(fp32.multiply(NEG_ZERO, NEG_INF, RD), NAN)
        self.assertEqual(fp32.add(0x7F800001, ONE, RN), NAN)
        self.assertEqual(fp32.multiply(0xFFC12345, ONE, RU), NAN)
        self.assertEqual(fp32.add(INF, MAX, RD), INF)

    def test_halving_and_quartering(self):
        print("arithmetic: halving and quartering", flush=True)
        self.assertEqual(fp32.half(ONE), HALF)
        self.assertEqual(fp32.quarter(ONE), 0x3E800000)
        self.assertEqual(fp32.half(0x00800000), ZERO)
        self.assertEqual(fp32.half(0x80FFFFFF), NEG_ZERO)
        self.assertEqual(fp32.quarter(0x01000000), ZERO)
        self.assertEqual(fp32.quarter(0x01800000), MIN_NORMAL)
        self.assertEqual(fp32.half(0x00000001), ZERO)
        self.assertEqual(fp32.half(0x7F800001), 0x7F800001)
        self.assertEqual(fp32.quarter(NEG_INF), NEG_INF)
        self.assertEqual(fp32.half(NEG_ZERO), NEG_ZERO)
        self.assertEqual(fp32.half(MAX), 0x7EFFFFFF)

    def test_scale_division(self):
        print("arithmetic: scale division", flush=True)
        # 128/3 = 42.666..., nearest is 0x422AAAAB
        self.assertEqual(fp32.divide(0x43000000, 0x40400000, RN), 0x422AAAAB)
        self.assertEqual(fp32.divide(0x43000000, 0x40400000, RD), 0x422AAAAA)
        self.assertEqual(fp32.divide(0x43000000, 0x43000000, RN), ONE)
        self.assertEqual(fp32.divide(0x43000000, MIN_NORMAL, RN), INF)


# Rounding against exact values

class RoundingProperties(unittest.TestCase):
    def operands(self, generator, count):
        for _ in range(count):
            a = (generator.getrandbits(1) << 31) | (generator.randrange(64, 190) << 23) | generator.getrandbits(23)
            b = (generator.getrandbits(1) << 31) | (generator.randrange(64, 190) << 23) | generator.getrandbits(23)
            yield a, b

    def test_directed_results_bracket_the_exact_value(self):
        print("properties: RD and RU bracket the exact result", flush=True)
        generator = random.Random(11)
        checked = 0
        operations = {
            "add": (fp32.add, lambda x, y: x + y),
            "mul": (fp32.multiply, lambda x, y: x * y),
            "div": (fp32.divide, lambda x, y: x / y),
        }
        for a, b in self.operands(generator, 3000):
            for name, (operation, exact) in operations.items():
                value = exact(fp32.to_fraction(a), fp32.to_fraction(b))
                if value == 0 or abs(value) < Fraction(1, 2 ** 126) or abs(value) >= 2 ** 128:
                    continue
                low = operation(a, b, RD)
                high = operation(a, b, RU)
                self.assertLessEqual(fp32.to_fraction(low), value, (name, hex(a), hex(b)))
                self.assertGreaterEqual(fp32.to_fraction(high), value, (name, hex(a), hex(b)))
                if fp32.to_fraction(low) == value:
                    self.assertEqual(low, high)
                else:
                    self.assertEqual(fp32.to_fraction(next_up(low)), fp32.to_fraction(high), (name, hex(a), hex(b)))
                checked += 1
        print(f"properties: {checked} bracketed results", flush=True)
        self.assertGreater(checked, 8000)

    def test_nearest_matches_host_arithmetic(self):
        # Host doubles rounded once more to binary32 give the correct nearest result for +, * and /
        print("properties: RN against host double arithmetic", flush=True)
        generator = random.Random(12)
        checked = 0
        for a, b in self.operands(generator, 3000):
            for operation, host in ((fp32.add, lambda x, y: x + y), (fp32.multiply, lambda x, y: x * y),
                                    (fp32.divide, lambda x, y: x / y)):
                value = host(host_value(a), host_value(b))
                if value == 0 or abs(value) < 2.0 ** -126 or abs(value) > 3.4e38:
                    continue
                self.assertEqual(operation(a, b, RN), host_round(value), (hex(a), hex(b)))
                checked += 1
        print(f"properties: {checked} nearest results", flush=True)
        self.assertGreater(checked, 8000)


# Hand-worked records

class HandWorkedRecords(unittest.TestCase):
    def test_identity_transform(self):
        print("records: identity transform", flush=True)
        instance = identity_record(0x000123, 0xFF, [ONE, 0xC0400000, HALF], [TWO, 0xBF800000, 0x40800000])
        leaf = tlas.transform(instance, unit_scene())
        self.assertEqual(leaf.lower, [ONE, 0xC0400000, HALF])
        self.assertEqual(leaf.upper, [TWO, 0xBF800000, 0x40800000])
        self.assertFalse(leaf.empty)

        # Centroids 1.5, -2 and 2.25 in a scene of 0 to 256 give codes 1, 0 and 2
        self.assertEqual(leaf.codes, [1, 0, 2])
        self.assertEqual(leaf.morton, 0x00000C)
        self.assertEqual(leaf.bin(), 0)

    def test_wide_scene_edge_gives_224(self):
        print("records: 1.5e38 in a scene of -2e38 to 2e38", flush=True)
        # S = fl(2e38) = 9860761 * 2^104, C = fl(1.5e38) = 7395571 * 2^104
        scene_minimum = 0xFF167699
        scene_maximum = 0x7F167699
        centroid = 0x7EE1B1E6
        self.assertEqual(D("2e38"), scene_maximum)
        self.assertEqual(D("1.5e38"), centroid)
        setup = tlas.setup_axis(scene_minimum, scene_maximum)

        # h = S/2 + S/2 = S exactly
        self.assertEqual(setup.h, 0x7F167699)
        self.assertEqual(setup.origin_half, 0xFE967699)

        # scale = 2^47/9860761 * 2^-144 = 14272477.38 * 2^-144, nearest 14272477 = 0xD9C7DD
        self.assertEqual(setup.scale, 0x0359C7DD)

        # centre_half = C/2, d = (7395571 + 9860761) * 2^103 = 8628166 * 2^104 exactly
        centre_half = fp32.add(fp32.quarter(centroid), fp32.quarter(centroid), RN)
        self.assertEqual(centre_half, 0x7E61B1E6)
        offset = fp32.subtract(centre_half, setup.origin_half, RN)
        self.assertEqual(offset, 0x7F03A7C6)

        # q = 8628166 * 14272477 * 2^-40 = 112 - 0.18 ulp, nearest 112
        q = fp32.multiply(offset, setup.scale, RN)
        self.assertEqual(q, 0x42E00000)
        self.assertEqual(tlas.axis_code(centroid, centroid, setup), 224)

        instance = identity_record(3, 1, [centroid] * 3, [centroid] * 3)
        leaf = tlas.transform(instance, tlas.setup_scene([scene_minimum] * 3, [scene_maximum] * 3))
        self.assertEqual(leaf.codes, [224, 224, 224])

    def test_empty_root_box_under_rotation(self):
        print("records: empty root box under a rotation", flush=True)
        third = 0x3EAAAAAB
        two_thirds = 0x3F2AAAAB
        matrix = [
            [two_thirds, third | 0x80000000, two_thirds, 0x40A00000],
            [two_thirds, two_thirds, third | 0x80000000, 0xC0E00000],
            [third | 0x80000000, two_thirds, two_thirds, 0x41300000],
        ]
        instance = tlas.Record(matrix=matrix, index=0x000777, mask=0xFF,
                               box_minimum=[INF] * 3, box_maximum=[NEG_INF] * 3)

        # Every lower product is +inf and every upper product -inf, with no NaN
        lower, upper = tlas.world_box(instance)
        self.assertEqual(lower, [INF] * 3)
        self.assertEqual(upper, [NEG_INF] * 3)
        leaf = tlas.transform(instance, unit_scene())
        self.assertTrue(leaf.empty)
        self.assertEqual(leaf.morton, 0)
        self.assertEqual(leaf.pack(), (0x7F800000 * (1 + (1 << 32) + (1 << 64)))
                         | (0xFF800000 * ((1 << 96) + (1 << 128) + (1 << 160)))
                         | (0x000777 << 192) | (0xFFFFFF << 216))
        table = tlas.BinTable()
        table.place(leaf)
        self.assertEqual(table.count, [0] * 256)
        self.assertEqual(leaf.previous, 0xFFFFFF)

    def test_zero_mask(self):
        print("records: zero mask", flush=True)
        instance = identity_record(0x000042, 0x00, [ONE] * 3, [TWO] * 3)
        leaf = tlas.transform(instance, unit_scene())
        self.assertTrue(leaf.empty)
        self.assertEqual(leaf.lower, [INF] * 3)
        self.assertEqual(leaf.upper, [NEG_INF] * 3)
        self.assertEqual(leaf.index, 0x000042)

    def test_signed_zero_sums(self):
        print("records: signed zero sums", flush=True)
        # Lower x is +0 + (-0) + (+0) + (+0) in RD, upper x +0 + (-0) + (+0) + (+0) in RU
        instance = identity_record(1, 0xFF, [ZERO, 0xC0400000, HALF], [ZERO, 0xBF800000, 0x40800000])
        lower, upper = tlas.world_box(instance)
        self.assertEqual(lower[0], NEG_ZERO)
        self.assertEqual(upper[0], ZERO)

    def test_overflowing_box(self):
        print("records: overflow in RD and RU", flush=True)
        matrix = [[TWO, ZERO, ZERO, ZERO], [ZERO, TWO, ZERO, ZERO], [ZERO, ZERO, 0xC0000000, ZERO]]
        instance = tlas.Record(matrix=matrix, index=5, mask=0xFF,
                               box_minimum=[D("2e38"), D("-3e38"), D("2e38")],
                               box_maximum=[D("3e38"), D("-2e38"), D("3e38")])
        lower, upper = tlas.world_box(instance)
        self.assertEqual(lower, [MAX, NEG_INF, NEG_INF])
        self.assertEqual(upper, [INF, NEG_MAX, NEG_MAX])
        leaf = tlas.transform(instance, unit_scene())
        self.assertFalse(leaf.empty)
        self.assertEqual(leaf.codes, [255, 0, 0])
        self.assertEqual(leaf.morton, 0x924924)

    def test_tiny_products_in_a_box(self):
        print("records: tiny products round outward", flush=True)
        tiny = D("1e-20")
        matrix = [[tiny, ZERO, ZERO, ZERO], [tiny | 0x80000000, ZERO, ZERO, ZERO], [ONE, ZERO, ZERO, ZERO]]
        instance = tlas.Record(matrix=matrix, index=6, mask=0xFF,
                               box_minimum=[tiny, ZERO, ZERO], box_maximum=[tiny, ZERO, ZERO])
        lower, upper = tlas.world_box(instance)
        self.assertEqual([lower[0], upper[0]], [ZERO, MIN_NORMAL])
        self.assertEqual([lower[1], upper[1]], [NEG_MIN_NORMAL, ZERO])

    def test_degenerate_scene_axis(self):
        print("records: zero-width scene axis", flush=True)
        setup = tlas.setup_axis(0x40A00000, 0x40A00000)
        self.assertEqual(setup.h, ZERO)
        self.assertEqual(setup.scale, ZERO)
        self.assertEqual(tlas.axis_code(0x40A00000, 0x40A00000, setup), 0)

    def test_overflowing_scale(self):
        print("records: scale overflows for a scene of 0 to 2^-120", flush=True)
        # h = 2^-121, so 128/h = 2^128 overflows to +inf in RN
        setup = tlas.setup_axis(ZERO, 0x03800000)
        self.assertEqual(setup.h, 0x03000000)
        self.assertEqual(setup.scale, INF)
        self.assertEqual(setup.origin_half, ZERO)

        # Just above 2^-121, 2^128 / (1 + 2^-23) is 2^128 - 2^105 + 2^82, nearest 0x7F7FFFFE
        self.assertEqual(tlas.setup_axis(ZERO, 0x03800001).scale, 0x7F7FFFFE)

        # d = 2^-123 gives q = +inf, and d = +0 gives q = NaN
        self.assertEqual(tlas.axis_code(0x02800000, 0x02800000, setup), 255)
        self.assertEqual(tlas.axis_code(ZERO, ZERO, setup), 0)

    def test_half_range_at_the_foot_of_the_normal_range(self):
        print("records: half ranges of 2^-127 and 2^-126 from cancellation", flush=True)
        # 1.5 * 2^-126 - 2^-126 = 2^-127 is tiny before rounding, so h is +0 and the scale +0
        setup = tlas.setup_axis(0x01000000, 0x01400000)
        self.assertEqual(setup.origin_half, MIN_NORMAL)
        self.assertEqual(setup.h, ZERO)
        self.assertEqual(setup.scale, ZERO)
        self.assertEqual(tlas.axis_code(ONE, ONE, setup), 0)

        # 1.5 * 2^-125 - 2^-125 = 2^-126 is the least normal number, and 128/h overflows to +inf
        setup = tlas.setup_axis(0x01800000, 0x01C00000)
        self.assertEqual(setup.h, MIN_NORMAL)
        self.assertEqual(setup.scale, INF)
        self.assertEqual(tlas.axis_code(ONE, ONE, setup), 255)

    def test_code_boundaries(self):
        print("records: code boundaries", flush=True)
        setup = tlas.setup_axis(ZERO, D("256"))
        self.assertEqual(setup.scale, ONE)
        self.assertEqual(tlas.axis_code(HALF, HALF, setup), 0)
        self.assertEqual(tlas.axis_code(ONE, ONE, setup), 1)
        self.assertEqual(tlas.axis_code(D("127"), D("127"), setup), 127)
        self.assertEqual(tlas.axis_code(D("254.5"), D("255"), setup), 254)
        self.assertEqual(tlas.axis_code(D("255"), D("255"), setup), 255)
        self.assertEqual(tlas.axis_code(NEG_INF, INF, setup), 0)

    def test_morton_interleave(self):
        print("records: Morton interleave", flush=True)
        self.assertEqual(tlas.morton([0x80, 0, 0]), 0x800000)
        self.assertEqual(tlas.morton([0, 0x80, 0]), 0x400000)
        self.assertEqual(tlas.morton([0, 0, 0x80]), 0x200000)
        self.assertEqual(tlas.morton([0, 0, 1]), 0x000001)
        self.assertEqual(tlas.morton([0xFF, 0xFF, 0xFF]), 0xFFFFFF)
        self.assertEqual(tlas.morton([0x0F, 0, 0xF0]) >> 16, 0b00100100)


# Hand-worked builds

def run_positions(count, codes_of, masks=None, index_base=1000):
    """Build with identity records whose box centres give the codes codes_of(position)."""
    command = tlas.parse_flit(tlas.build_flit(5, 0xBEEF, count, 0x1000, 0x20000))
    memory = {}
    for position in range(count):
        codes = codes_of(position)
        centres = [D(str(code + 0.5)) for code in codes]
        mask = masks(position) if masks else 0xFF
        memory[0x1000 + 128 * position] = tlas.pack_record(identity_record(index_base + position, mask, centres, centres))
    return tlas.run_build(command, [ZERO] * 3, [D("256")] * 3, memory.__getitem__)


class HandWorkedBuilds(unittest.TestCase):
    def test_previous_index_links(self):
        print("builds: previous-index links", flush=True)
        # Positions 3 and 7 share bin 0xFF, 4 and 5 share bin 0x24 back to back, and 6 is empty
        bins = {0: [0, 0, 0], 1: [32, 0, 0], 2: [0, 32, 0], 3: [224, 224, 224], 4: [0, 0, 224],
                5: [0, 0, 224], 6: [224, 224, 224], 7: [224, 224, 224]}
        result = run_positions(8, bins.__getitem__, masks=lambda position: 0 if position == 6 else 0xFF)
        previous = [leaf.previous for leaf in result.leaves]
        self.assertEqual(previous, [0xFFFFFF, 0xFFFFFF, 0xFFFFFF, 0xFFFFFF, 0xFFFFFF, 1004, 0xFFFFFF, 1003])
        self.assertEqual(result.leaves[3].bin(), 0xFF)
        self.assertEqual(result.table.last[0xFF], 1007)
        self.assertEqual(result.table.count[0xFF], 2)
        self.assertEqual(result.leaves[4].bin(), 0x24)
        self.assertEqual(result.table.count[0x24], 2)
        self.assertEqual(sum(result.table.count), 7)

    def test_addresses_table_and_done(self):
        print("builds: addresses, bin table and DONE", flush=True)
        result = run_positions(3, lambda position: [0, 0, 0])
        self.assertEqual(result.requests, [0x1000, 0x1080, 0x1100])
        self.assertEqual([address for address, _ in result.writes[:4]], [0x20000, 0x20020, 0x20040, 0x20060])
        self.assertEqual(len(result.writes), 3 + 64)
        self.assertEqual(result.writes[-1][0], 0x20000 + 32 * 66)

        # Bin 0 holds three leaves, last index 1002; bins 1 to 3 are empty
        first = result.writes[3][1]
        self.assertEqual(first & 0xFFFFFFFFFFFFFFFF, 1002 | (3 << 24))
        self.assertEqual((first >> 64) & 0xFFFFFFFFFFFFFFFF, 0xFFFFFF)
        self.assertEqual(first >> 192, 0xFFFFFF)
        self.assertEqual(result.done, 0x00000003BEEF0502)

        # Leaf 1 links to leaf 0
        self.assertEqual((result.writes[1][1] >> 216) & 0xFFFFFF, 1000)
        self.assertEqual(result.writes[1][1] >> 240, 0)

    def test_empty_build(self):
        print("builds: count of zero", flush=True)
        result = run_positions(0, lambda position: [0, 0, 0])
        self.assertEqual(result.requests, [])
        self.assertEqual(len(result.writes), 64)
        self.assertEqual(result.writes[0], (0x20000, 0xFFFFFF * (1 + (1 << 64) + (1 << 128) + (1 << 192))))
        self.assertEqual(result.done, 0x00000000BEEF0502)

    def test_address_wrap(self):
        print("builds: addresses wrap at 2^64", flush=True)
        command = tlas.parse_flit(tlas.build_flit(1, 2, 2, 0xFFFFFFFFFFFFFF80, 0xFFFFFFFFFFFFFFE0))
        memory = {0xFFFFFFFFFFFFFF80: 0, 0x0: 0}
        result = tlas.run_build(command, [ZERO] * 3, [ONE] * 3, memory.__getitem__)
        self.assertEqual(result.requests, [0xFFFFFFFFFFFFFF80, 0x0])
        self.assertEqual([address for address, _ in result.writes[:3]], [0xFFFFFFFFFFFFFFE0, 0x0, 0x20])

    def test_flit_acceptance(self):
        print("builds: BUILD acceptance", flush=True)
        configuration = tlas.CoreConfiguration(valid=True, enable=True, cluster=5,
                                               scene_minimum=(ZERO,) * 3, scene_maximum=(ONE,) * 3)
        flit = tlas.build_flit(5, 1, 10, 0, 0)
        self.assertTrue(tlas.accepts(flit, configuration, queue_free=True))
        self.assertFalse(tlas.accepts(flit, configuration, queue_free=False))
        self.assertFalse(tlas.accepts(tlas.build_flit(6, 1, 10, 0, 0), configuration, queue_free=True))
        self.assertFalse(tlas.accepts(tlas.done_flit(5, 1, 10), configuration, queue_free=True))
        configuration.enable = False
        self.assertFalse(tlas.accepts(flit, configuration, queue_free=True))
        configuration.enable = True
        configuration.valid = False
        self.assertFalse(tlas.accepts(flit, configuration, queue_free=True))

    def test_record_fields(self):
        print("builds: record and leaf layout", flush=True)
        data = (0x11111111 << 32 * 5) | (0xABCDEF << 384) | (0x5A << 408) | (0x22222222 << 448) | (0x33333333 << 576)
        instance = tlas.parse_record(data)
        self.assertEqual(instance.matrix[1][1], 0x11111111)
        self.assertEqual(instance.index, 0xABCDEF)
        self.assertEqual(instance.mask, 0x5A)
        self.assertEqual(instance.box_minimum[1], 0x22222222)
        self.assertEqual(instance.box_maximum[2], 0x33333333)
        self.assertEqual(tlas.pack_record(instance), data)


# Generated case files

class GeneratedCases(unittest.TestCase):
    def test_files_are_current(self):
        print("cases: regenerate and compare with tests/cases", flush=True)
        with tempfile.TemporaryDirectory() as folder:
            output = subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"), "--out", folder],
                                    capture_output=True, text=True, check=True)
            self.assertIn("operation vectors", output.stdout)
            for name in ("fp32_ops.txt", "records.txt", "build_small.txt"):
                with open(os.path.join(folder, name)) as fresh, open(os.path.join(CASES, name)) as committed:
                    self.assertEqual(fresh.read(), committed.read(), name)

    def test_first_lines_name_the_generator(self):
        print("cases: generated headers", flush=True)
        for name in ("fp32_ops.txt", "records.txt", "build_small.txt"):
            with open(os.path.join(CASES, name)) as handle:
                self.assertEqual(handle.readline(), gen_cases.HEADER)

    def test_operation_vectors_replay(self):
        print("cases: replay fp32_ops.txt", flush=True)
        operations = {"add": fp32.add, "sub": fp32.subtract, "mul": fp32.multiply, "div": fp32.divide}
        count = 0
        with open(os.path.join(CASES, "fp32_ops.txt")) as handle:
            for line in handle:
                if line.startswith("#"):
                    continue
                name, mode, a, b, expected = line.split()
                if name == "half":
                    result = fp32.half(int(a, 16))
                elif name == "quarter":
                    result = fp32.quarter(int(a, 16))
                else:
                    result = operations[name](int(a, 16), int(b, 16), mode)
                self.assertEqual(result, int(expected, 16), line)
                count += 1
        print(f"cases: {count} operation vectors replayed", flush=True)

    def test_hand_worked_record_lines(self):
        print("cases: hand-worked lines of records.txt", flush=True)
        lines = {}
        with open(os.path.join(CASES, "records.txt")) as handle:
            for line in handle:
                if not line.startswith("#"):
                    fields = line.split()
                    lines[fields[0]] = fields
        self.assertEqual(lines["wide_scene_edge"][-4:-1], ["e0", "e0", "e0"])
        self.assertEqual(lines["wide_scene_edge"][-1], "ff8000")
        self.assertEqual(lines["empty_root_rotated"][-11:], ["7f800000"] * 3 + ["ff800000"] * 3 + ["1", "00", "00", "00", "000000"])
        self.assertEqual(lines["zero_mask"][-5], "1")
        self.assertEqual(lines["identity"][-11:], ["3f800000", "c0400000", "3f000000", "40000000", "bf800000", "40800000",
                                                   "0", "01", "00", "02", "00000c"])


if __name__ == "__main__":
    unittest.main()
