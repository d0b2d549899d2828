# Buru-TLAS build model

from dataclasses import dataclass, field as dataclass_field
from fractions import Fraction

import fp32

OPCODE_BUILD = 0x01
OPCODE_DONE = 0x02
NO_INDEX = 0xFFFFFF
BIN_COUNT = 256
BINS_PER_RECORD = 4
TABLE_RECORDS = BIN_COUNT // BINS_PER_RECORD
RECORD_BYTES = 128
LEAF_BYTES = 32
ADDRESS_MASK = (1 << 64) - 1
AXES = 3
SCALE_NUMERATOR = 0x43000000
CODE_LOW = Fraction(1, 2)
CODE_HIGH = Fraction(255, 2)


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


# Ring flits

@dataclass
class Command:
    opcode: int
    cluster: int
    tag: int
    count: int
    instance_base: int
    output_base: int


def parse_flit(flit):
    return Command(
        opcode=bits(flit, 0, 8),
        cluster=bits(flit, 8, 8),
        tag=bits(flit, 16, 16),
        count=bits(flit, 32, 24),
        instance_base=bits(flit, 64, 64),
        output_base=bits(flit, 128, 64),
    )


def build_flit(cluster, tag, count, instance_base, output_base):
    return (OPCODE_BUILD
            | (cluster << 8)
            | (tag << 16)
            | (count << 32)
            | (instance_base << 64)
            | (output_base << 128))


def done_flit(cluster, tag, count):
    return OPCODE_DONE | (cluster << 8) | (tag << 16) | (count << 32)


@dataclass
class CoreConfiguration:
    valid: bool
    enable: bool
    cluster: int
    scene_minimum: tuple
    scene_maximum: tuple


def accepts(flit, configuration, queue_free):
    """Return True when the block takes this flit off the ring as a BUILD."""
    command = parse_flit(flit)
    if command.opcode != OPCODE_BUILD:
        return False
    if command.cluster != configuration.cluster:
        return False
    return configuration.valid and configuration.enable and queue_free


# Instance records

@dataclass
class Record:
    matrix: list
    index: int
    mask: int
    box_minimum: list
    box_maximum: list


def parse_record(data):
    matrix = [[bits(data, 32 * (4 * row + column), 32) for column in range(4)] for row in range(AXES)]
    return Record(
        matrix=matrix,
        index=bits(data, 384, 24),
        mask=bits(data, 408, 8),
        box_minimum=[bits(data, 416 + 32 * axis, 32) for axis in range(AXES)],
        box_maximum=[bits(data, 512 + 32 * axis, 32) for axis in range(AXES)],
    )


def pack_record(record, unused=0):
    data = 0
    for row in range(AXES):
        for column in range(4):
            data |= record.matrix[row][column] << (32 * (4 * row + column))
    data |= record.index << 384
    data |= record.mask << 408
    for axis in range(AXES):
        data |= record.box_minimum[axis] << (416 + 32 * axis)
        data |= record.box_maximum[axis] << (512 + 32 * axis)
    return data | (unused << 608)


# Scene setup

@dataclass
class AxisSetup:
    h: int
    scale: int
    origin_half: int


def setup_axis(minimum, maximum):
    half_minimum = fp32.half(minimum)
    half_maximum = fp32.half(maximum)
    h = fp32.subtract(half_maximum, half_minimum, fp32.RN)

    # Give scale +0 unless h is a positive normal
    if fp32.is_positive_normal(h):
        scale = fp32.divide(SCALE_NUMERATOR, h, fp32.RN)
    else:
        scale = fp32.POSITIVE_ZERO
    return AxisSetup(h=h, scale=scale, origin_half=half_minimum)


def setup_scene(scene_minimum, scene_maximum):
    return [setup_axis(scene_minimum[axis], scene_maximum[axis]) for axis in range(AXES)]


# World box

def axis_sums(record, row):
    lower_terms = []
    upper_terms = []
    for column in range(AXES):
        term = record.matrix[row][column]

        # Pick bounds by the sign bit of the term
        if fp32.sign_of(term):
            lower_bound = record.box_maximum[column]
            upper_bound = record.box_minimum[column]
        else:
            lower_bound = record.box_minimum[column]
            upper_bound = record.box_maximum[column]
        lower_terms.append(fp32.multiply(term, lower_bound, fp32.RD))
        upper_terms.append(fp32.multiply(term, upper_bound, fp32.RU))

    # Sum in the order ((P0 + P1) + P2) + T
    translation = record.matrix[row][3]
    lower = fp32.add(fp32.add(fp32.add(lower_terms[0], lower_terms[1], fp32.RD), lower_terms[2], fp32.RD), translation, fp32.RD)
    upper = fp32.add(fp32.add(fp32.add(upper_terms[0], upper_terms[1], fp32.RU), upper_terms[2], fp32.RU), translation, fp32.RU)
    return lower, upper


def world_box(record):
    lower = []
    upper = []
    for row in range(AXES):
        row_lower, row_upper = axis_sums(record, row)
        lower.append(row_lower)
        upper.append(row_upper)
    return lower, upper


def box_is_empty(record, lower, upper):
    if record.mask == 0:
        return True
    if any(fp32.is_nan(value) for value in lower + upper):
        return True
    if any(value == fp32.POSITIVE_INFINITY for value in lower):
        return True
    return any(value == fp32.NEGATIVE_INFINITY for value in upper)


# Quantization and Morton code

def quantize(q):
    kind, sign, _, _ = fp32.decode(q)
    if kind == fp32.NAN:
        return 0
    if kind == fp32.INFINITE:
        return 0 if sign else 255
    value = fp32.to_fraction(q)
    if value < CODE_LOW:
        return 0
    if value >= CODE_HIGH:
        return 255
    return int(2 * value)


def axis_code(lower, upper, setup):
    centre_half = fp32.add(fp32.quarter(lower), fp32.quarter(upper), fp32.RN)
    offset = fp32.subtract(centre_half, setup.origin_half, fp32.RN)
    q = fp32.multiply(offset, setup.scale, fp32.RN)
    return quantize(q)


def morton(codes):
    code = 0
    for bit in range(8):
        code |= ((codes[0] >> bit) & 1) << (3 * bit + 2)
        code |= ((codes[1] >> bit) & 1) << (3 * bit + 1)
        code |= ((codes[2] >> bit) & 1) << (3 * bit)
    return code


# Leaves

@dataclass
class Leaf:
    lower: list
    upper: list
    index: int
    previous: int
    morton: int
    empty: bool
    codes: list = dataclass_field(default_factory=list)

    def bin(self):
        return self.morton >> 16

    def pack(self):
        data = 0
        for axis in range(AXES):
            data |= self.lower[axis] << (32 * axis)
            data |= self.upper[axis] << (96 + 32 * axis)
        data |= self.index << 192
        data |= self.previous << 216
        data |= (self.morton & 0xFFFF) << 240
        return data


def transform(record, scene):
    """Return the leaf of one record before binning (previous index still unset)."""
    lower, upper = world_box(record)
    if box_is_empty(record, lower, upper):
        return Leaf(
            lower=[fp32.POSITIVE_INFINITY] * AXES,
            upper=[fp32.NEGATIVE_INFINITY] * AXES,
            index=record.index,
            previous=NO_INDEX,
            morton=0,
            empty=True,
            codes=[0] * AXES,
        )
    codes = [axis_code(lower[axis], upper[axis], scene[axis]) for axis in range(AXES)]
    return Leaf(lower=lower, upper=upper, index=record.index, previous=NO_INDEX,
                morton=morton(codes), empty=False, codes=codes)


# Bin table

class BinTable:
    def __init__(self):
        self.last = [NO_INDEX] * BIN_COUNT
        self.count = [0] * BIN_COUNT

    def place(self, leaf):
        if leaf.empty:
            leaf.previous = NO_INDEX
            return
        key = leaf.bin()
        leaf.previous = self.last[key]
        self.last[key] = leaf.index
        self.count[key] += 1

    def word(self, key):
        return self.last[key] | (self.count[key] << 24)

    def records(self):
        result = []
        for record in range(TABLE_RECORDS):
            data = 0
            for slot in range(BINS_PER_RECORD):
                data |= self.word(BINS_PER_RECORD * record + slot) << (64 * slot)
            result.append(data)
        return result


# Whole build

@dataclass
class BuildResult:
    requests: list
    writes: list
    leaves: list
    table: BinTable
    done: int


def run_build(command, scene_minimum, scene_maximum, read_record):
    """Run one accepted BUILD; read_record(address) gives the 1,024-bit return data."""
    scene = setup_scene(scene_minimum, scene_maximum)
    table = BinTable()
    requests = []
    writes = []
    leaves = []
    for position in range(command.count):
        address = (command.instance_base + RECORD_BYTES * position) & ADDRESS_MASK
        requests.append(address)
        leaf = transform(parse_record(read_record(address)), scene)
        table.place(leaf)
        leaves.append(leaf)
        writes.append(((command.output_base + LEAF_BYTES * position) & ADDRESS_MASK, leaf.pack()))

    # Append the bin table after the leaves
    for offset, data in enumerate(table.records()):
        writes.append(((command.output_base + LEAF_BYTES * (command.count + offset)) & ADDRESS_MASK, data))
    return BuildResult(requests=requests, writes=writes, leaves=leaves, table=table,
                       done=done_flit(command.cluster, command.tag, command.count))
