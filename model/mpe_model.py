#!/usr/bin/env python3
# =============================================================================
# mpe_model.py : Dumai-MPE reference model
# =============================================================================

import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

# -----------------------------------------------------------------------------
# Sizes and codes
# -----------------------------------------------------------------------------
LANES = 16
PIXEL_MAX = 255
MIN_WIDTH = 16
MAX_WIDTH = 128
MAX_HEIGHT = 128
STEPS = 16
ROW_WORDS = MAX_WIDTH // LANES
BANK_DEPTH = 512

OP_ERODE = 0
OP_DILATE = 1
OP_GRADIENT = 2
OP_RECONSTRUCT = 3
OP_NAMES = ("erosion", "dilation", "gradient", "reconstruction")

ELEMENT_SQUARE = 0
ELEMENT_HEX = 1
ELEMENT_NAMES = ("square", "hex")

STEP_RESET = 0x0008


# -----------------------------------------------------------------------------
# Program steps
# -----------------------------------------------------------------------------
@dataclass(frozen=True)
class Step:
    op: int
    element: int = ELEMENT_SQUARE
    from_mask: bool = False
    limit: int = 0

    @classmethod
    def decode(cls, value):
        return cls(op=value & 0x3,
                   element=(value >> 2) & 0x1,
                   from_mask=bool((value >> 3) & 0x1),
                   limit=(value >> 8) & 0xFF)

    def encode(self):
        return (self.op & 0x3) | (self.element << 2) | (int(self.from_mask) << 3) | ((self.limit & 0xFF) << 8)

    def describe(self):
        name = f"{OP_NAMES[self.op]} {ELEMENT_NAMES[self.element]}"
        if self.op == OP_RECONSTRUCT:
            return f"{name} limit {self.limit}"
        return f"{name} from {'mask' if self.from_mask else 'marker'}"


def as_step(value):
    return value if isinstance(value, Step) else Step.decode(value)


def commit_is_valid(width, height, length, steps):
    if not MIN_WIDTH <= width <= MAX_WIDTH:
        return False
    if not 1 <= height <= MAX_HEIGHT:
        return False
    if not 1 <= length <= STEPS:
        return False
    program = [as_step(value) for value in steps[:length]]
    if program[0].op == OP_RECONSTRUCT or not program[0].from_mask:
        return False
    return all(step.limit >= 1 for step in program if step.op == OP_RECONSTRUCT)


# -----------------------------------------------------------------------------
# Tile geometry and buffer layout
# -----------------------------------------------------------------------------
def beats_per_row(width):
    return (width + 1) // 2


def words_per_row(width):
    return (width + LANES - 1) // LANES


def buffer_location(row, column):
    """Return (bank, address, lane) of a pixel in a tile buffer."""
    bank = row & 1
    address = (row >> 1) * ROW_WORDS + column // LANES
    return bank, address, column % LANES


def pack_tile(pixels, width, height, fill=0):
    """Beats (data, sot, eol) of a tile. The fill value goes into the unused high byte of an odd row end."""
    beats = []
    for row in range(height):
        base = row * width
        for beat in range(beats_per_row(width)):
            column = 2 * beat
            low = pixels[base + column]
            high = pixels[base + column + 1] if column + 1 < width else fill
            sot = row == 0 and beat == 0
            eol = beat == beats_per_row(width) - 1
            beats.append((low | (high << 8), sot, eol))
    return beats


def unpack_beats(beats, width, height):
    if len(beats) != height * beats_per_row(width):
        raise ValueError(f"{len(beats)} beats, expected {height * beats_per_row(width)}")
    pixels = []
    for index, (data, sot, eol) in enumerate(beats):
        beat = index % beats_per_row(width)
        if sot != (index == 0):
            raise ValueError(f"pi_sot wrong on beat {index}")
        if eol != (beat == beats_per_row(width) - 1):
            raise ValueError(f"pi_eol wrong on beat {index}")
        pixels.append(data & 0xFF)
        if 2 * beat + 1 < width:
            pixels.append(data >> 8)
    return pixels


# -----------------------------------------------------------------------------
# Structuring elements
# -----------------------------------------------------------------------------
SQUARE = tuple((i, j) for i in (-1, 0, 1) for j in (-1, 0, 1))
HEX_EVEN = ((-1, -1), (-1, 0), (0, -1), (0, 0), (0, 1), (1, -1), (1, 0))
HEX_ODD = ((-1, 0), (-1, 1), (0, -1), (0, 0), (0, 1), (1, 0), (1, 1))

CAUSAL = {
    (ELEMENT_SQUARE, True, 0): ((0, -1), (-1, -1), (-1, 0), (-1, 1)),
    (ELEMENT_SQUARE, True, 1): ((0, -1), (-1, -1), (-1, 0), (-1, 1)),
    (ELEMENT_SQUARE, False, 0): ((0, 1), (1, 1), (1, 0), (1, -1)),
    (ELEMENT_SQUARE, False, 1): ((0, 1), (1, 1), (1, 0), (1, -1)),
    (ELEMENT_HEX, True, 0): ((0, -1), (-1, -1), (-1, 0)),
    (ELEMENT_HEX, True, 1): ((0, -1), (-1, 0), (-1, 1)),
    (ELEMENT_HEX, False, 0): ((0, 1), (1, -1), (1, 0)),
    (ELEMENT_HEX, False, 1): ((0, 1), (1, 0), (1, 1)),
}


def element_offsets(element, row):
    if element == ELEMENT_SQUARE:
        return SQUARE
    return HEX_ODD if row & 1 else HEX_EVEN


def causal_offsets(element, forward, row):
    return CAUSAL[(element, forward, row & 1)]


def neighbors(image, width, height, row, column, offsets):
    for i, j in offsets:
        r = row + i
        c = column + j
        if 0 <= r < height and 0 <= c < width:
            yield image[r * width + c]


# -----------------------------------------------------------------------------
# Erosion, dilation and thick gradient
# -----------------------------------------------------------------------------
def neighborhood_op(op, image, width, height, element):
    """Op 0 to 2 over the source image as it was before the pass, with outside neighbors left out."""
    result = [0] * (width * height)
    for row in range(height):
        offsets = element_offsets(element, row)
        for column in range(width):
            values = list(neighbors(image, width, height, row, column, offsets))
            if op == OP_ERODE:
                value = min(values)
            elif op == OP_DILATE:
                value = max(values)
            elif op == OP_GRADIENT:
                value = max(values) - min(values)
            else:
                raise ValueError(f"op {op} is not a neighborhood op")
            result[row * width + column] = value
    return result


# -----------------------------------------------------------------------------
# Geodesic reconstruction
# -----------------------------------------------------------------------------
def reconstruct_pass(marker, mask, width, height, element, forward):
    """Update the marker in place in raster order and return the number of changed pixels."""
    rows = range(height) if forward else range(height - 1, -1, -1)
    columns = range(width) if forward else range(width - 1, -1, -1)
    changed = 0
    for row in rows:
        offsets = causal_offsets(element, forward, row)
        for column in columns:
            index = row * width + column
            grown = max([marker[index], *neighbors(marker, width, height, row, column, offsets)])
            value = min(mask[index], grown)
            if value != marker[index]:
                marker[index] = value
                changed += 1
    return changed


@dataclass
class StepRecord:
    step: Step
    passes: int = 1
    changes: list = field(default_factory=list)
    limit_hit: bool = False


def reconstruct_step(marker, mask, width, height, element, limit):
    record = StepRecord(Step(OP_RECONSTRUCT, element, False, limit), passes=0)
    direction_ran = {True: False, False: False}
    forward = True
    while True:
        changed = reconstruct_pass(marker, mask, width, height, element, forward)
        record.passes += 1
        record.changes.append(changed)
        direction_ran[forward] = True

        if changed == 0 and direction_ran[not forward]:
            return record
        if record.passes >= limit:
            record.limit_hit = changed > 0
            return record
        forward = not forward


# -----------------------------------------------------------------------------
# Program
# -----------------------------------------------------------------------------
@dataclass
class ProgramResult:
    marker: list
    steps: list

    @property
    def passes(self):
        return sum(record.passes for record in self.steps)

    @property
    def pass_limit(self):
        return any(record.limit_hit for record in self.steps)


def run_program(tile, width, height, steps, length):
    if not commit_is_valid(width, height, length, steps):
        raise ValueError("program rejected by COMMIT")
    mask = list(tile)
    marker = [0] * (width * height)
    records = []
    for value in steps[:length]:
        step = as_step(value)
        if step.op == OP_RECONSTRUCT:
            record = reconstruct_step(marker, mask, width, height, step.element, step.limit)
            record.step = step
        else:
            source = mask if step.from_mask else marker
            marker = neighborhood_op(step.op, source, width, height, step.element)
            record = StepRecord(step)
        records.append(record)
    return ProgramResult(marker, records)


# -----------------------------------------------------------------------------
# Pass schedule
# -----------------------------------------------------------------------------
def op_pass_schedule(width, height):
    """Read and write slots of an in-place pass of ops 0 to 2, without bubbles.

    Row r is read in window r and written in window r + 3 at the same word
    position. Row H-3 goes into the first window after the last read, rows
    H-2 and H-1 together into the second.
    """
    words = words_per_row(width)
    reads = {}
    writes = {}
    for row in range(height):
        window = row + 3 if row < height - 2 else height + 1
        for word in range(words):
            reads[(row, word)] = row * words + word
            writes[(row, word)] = window * words + word
    return reads, writes


def reconstruct_pass_schedule(width, height, forward):
    """Window k reads row k (forward) or row H-1-k (backward), and window k+1 writes it back."""
    words = words_per_row(width)
    reads = {}
    writes = {}
    order = list(range(height)) if forward else list(range(height - 1, -1, -1))
    word_order = list(range(words)) if forward else list(range(words - 1, -1, -1))
    for window, row in enumerate(order):
        for slot, word in enumerate(word_order):
            reads[(row, word)] = window * words + slot
            writes[(row, word)] = (window + 1) * words + slot
    return reads, writes


def schedule_cycles(reads, writes):
    """First read to last write, both cycles counted."""
    return max(writes.values()) - min(reads.values()) + 1


def schedule_conflicts(reads, writes):
    """Cycles in which a bank gets two accesses."""
    use = {}
    for (row, _), slot in list(reads.items()) + list(writes.items()):
        use.setdefault((slot, row & 1), []).append(row)
    return sorted(key for key, rows in use.items() if len(rows) > 1)


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------
def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            values.append(int(text, 16))
    return values


def read_case(stem):
    config = read_hex(f"{stem}_cfg.hex")
    width, height, length = config[0], config[1], config[2]
    steps = config[3:3 + STEPS]
    tile = read_hex(f"{stem}_in.hex")
    if len(tile) != width * height:
        raise ValueError(f"{stem}_in.hex holds {len(tile)} pixels, expected {width * height}")
    return width, height, length, steps, tile


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------
class Checks:
    def __init__(self):
        self.failed = 0
        self.count = 0

    def check(self, name, condition, detail=""):
        self.count += 1
        if not condition:
            self.failed += 1
        status = "PASS" if condition else "FAIL"
        print(f"{status}  {name}" + (f"  ({detail})" if detail else ""))


def random_tile(generator, width, height, levels=256):
    return [generator.randrange(levels) for _ in range(width * height)]


def parallel_reconstruction(marker, mask, width, height, element):
    """Iterate x = min(mask, dilation(x)) from min(marker, mask) until nothing changes."""
    image = [min(x, m) for x, m in zip(marker, mask)]
    iterations = 0
    while True:
        grown = neighborhood_op(OP_DILATE, image, width, height, element)
        following = [min(g, m) for g, m in zip(grown, mask)]
        iterations += 1
        if following == image:
            return image, iterations
        image = following


def hex_neighbors_doubled(width, height, row, column):
    """Hexagonal element from doubled column coordinates, independent of the offset tables."""
    centre = 2 * column + (row & 1)
    found = []
    for r in range(max(row - 1, 0), min(row + 2, height)):
        for c in range(width):
            doubled = 2 * c + (r & 1)
            if r == row and abs(c - column) <= 1:
                found.append(r * width + c)
            elif r != row and abs(doubled - centre) <= 1:
                found.append(r * width + c)
    return found


def ramp(width, height):
    return [r + c for r in range(height) for c in range(width)]


def test_steps(checks):
    roundtrip = all(Step.decode(value).encode() == value & 0xFF0F for value in range(1 << 16))
    checks.check("step fields decode and encode", roundtrip)
    reset = Step.decode(STEP_RESET)
    checks.check("reset step is square erosion of the mask",
                 reset.op == OP_ERODE and reset.element == ELEMENT_SQUARE and reset.from_mask)


def test_commit(checks):
    base = [STEP_RESET] + [0] * 15
    recon_zero = [STEP_RESET, 0x0003] + [0] * 14
    recon_one = [STEP_RESET, 0x0103] + [0] * 14
    cases = [
        ("reset set", (128, 128, 1, base), True),
        ("smallest geometry", (16, 1, 1, base), True),
        ("width 15", (15, 128, 1, base), False),
        ("width 129", (129, 128, 1, base), False),
        ("height 0", (128, 0, 1, base), False),
        ("height 129", (128, 129, 1, base), False),
        ("length 0", (128, 128, 0, base), False),
        ("length 16", (128, 128, 16, base), True),
        ("length 17", (128, 128, 17, base), False),
        ("first step reads the marker", (128, 128, 1, [0x0000] + [0] * 15), False),
        ("first step is reconstruction", (128, 128, 1, [0x010B] + [0] * 15), False),
        ("first step gradient hex from mask", (128, 128, 1, [0x000E] + [0] * 15), True),
        ("reconstruction limit 0 in length", (128, 128, 2, recon_zero), False),
        ("reconstruction limit 0 past length", (128, 128, 1, recon_zero), True),
        ("reconstruction limit 1", (128, 128, 2, recon_one), True),
        ("reserved bits ignored", (128, 128, 1, [0x00F8] + [0] * 15), True),
    ]
    wrong = [name for name, arguments, expected in cases if commit_is_valid(*arguments) != expected]
    checks.check("COMMIT validation on 16 directed sets", not wrong, ", ".join(wrong))


def test_beats(checks, generator):
    problems = []
    for width in range(MIN_WIDTH, MAX_WIDTH + 1):
        height = generator.randint(1, 4)
        tile = random_tile(generator, width, height)
        beats = pack_tile(tile, width, height)
        if len(beats) != height * ((width + 1) // 2):
            problems.append(f"count at W {width}")
        if unpack_beats(beats, width, height) != tile:
            problems.append(f"round trip at W {width}")
        junk = pack_tile(tile, width, height, fill=0xA5)
        if unpack_beats(junk, width, height) != tile:
            problems.append(f"odd-end input byte used at W {width}")
        if width % 2 and any(beats[(r + 1) * beats_per_row(width) - 1][0] >> 8 for r in range(height)):
            problems.append(f"odd-end output byte not 0 at W {width}")
        if sum(eol for _, _, eol in beats) != height or sum(sot for _, sot, _ in beats) != 1:
            problems.append(f"framing at W {width}")
    tile = list(range(34))
    beats = pack_tile(tile, 17, 2)
    spot = beats[9 + 3][0] == (tile[17 + 6] | tile[17 + 7] << 8) and beats[8][0] == tile[16]
    checks.check("beat packing for W 16 to 128, odd ends and framing", not problems and spot,
                 ", ".join(problems[:4]))


def test_buffer_layout(checks):
    seen = set()
    for row in range(MAX_HEIGHT):
        for column in range(MAX_WIDTH):
            bank, address, lane = buffer_location(row, column)
            if bank != row % 2 or not 0 <= address < BANK_DEPTH:
                seen.add(None)
            seen.add((bank, address, lane))
    checks.check("buffer layout is one-to-one over two 512-word banks",
                 None not in seen and len(seen) == MAX_WIDTH * MAX_HEIGHT,
                 f"{len(seen)} locations")


def test_neighborhood_ops(checks, generator):
    order = True
    gradient = True
    duality = True
    hex_table = True
    constant = True
    for trial in range(24):
        width = generator.choice([16, 17, 23, 40, 64])
        height = generator.choice([1, 2, 3, 9, 16])
        element = trial % 2
        tile = random_tile(generator, width, height)
        eroded = neighborhood_op(OP_ERODE, tile, width, height, element)
        dilated = neighborhood_op(OP_DILATE, tile, width, height, element)
        graded = neighborhood_op(OP_GRADIENT, tile, width, height, element)
        order &= all(e <= t <= d for e, t, d in zip(eroded, tile, dilated))
        gradient &= graded == [d - e for d, e in zip(dilated, eroded)]
        inverse = [PIXEL_MAX - value for value in tile]
        duality &= dilated == [PIXEL_MAX - value for value in
                               neighborhood_op(OP_ERODE, inverse, width, height, element)]
        flat = [77] * (width * height)
        constant &= neighborhood_op(OP_ERODE, flat, width, height, element) == flat
        if element == ELEMENT_HEX:
            expected = [min(tile[i] for i in hex_neighbors_doubled(width, height, r, c))
                        for r in range(height) for c in range(width)]
            hex_table &= eroded == expected
    checks.check("erosion <= original <= dilation on 24 random tiles", order)
    checks.check("gradient equals dilation less erosion", gradient)
    checks.check("dilation is the dual of erosion with borders left out", duality)
    checks.check("hexagonal erosion matches the doubled-column hexagon", hex_table)
    checks.check("erosion keeps a flat tile", constant)


def test_openings(checks, generator):
    idempotent = True
    for trial in range(8):
        width, height = 24, 11
        element = trial % 2
        tile = random_tile(generator, width, height)
        opened = neighborhood_op(OP_DILATE, neighborhood_op(OP_ERODE, tile, width, height, element),
                                 width, height, element)
        twice = neighborhood_op(OP_DILATE, neighborhood_op(OP_ERODE, opened, width, height, element),
                                width, height, element)
        idempotent &= opened == twice and all(o <= t for o, t in zip(opened, tile))
    checks.check("opening is idempotent and anti-extensive, both elements", idempotent)


def test_reconstruction(checks, generator):
    mismatches = 0
    trials = 0
    for trial in range(40):
        width = generator.choice([16, 17, 20, 33])
        height = generator.choice([1, 2, 5, 12, 20])
        element = trial % 2
        mask = random_tile(generator, width, height)
        marker = [generator.randrange(256) if generator.random() < 0.08 else 0
                  for _ in range(width * height)]
        expected, _ = parallel_reconstruction(marker, mask, width, height, element)
        image = list(marker)
        record = reconstruct_step(image, mask, width, height, element, 255)
        trials += 1
        if image != expected or record.limit_hit:
            mismatches += 1
    checks.check("reconstruction equals dilation-then-min to stability",
                 mismatches == 0, f"{trials} random tiles, {mismatches} mismatches")


def test_ramps(checks):
    width = height = 128
    mask = ramp(width, height)
    program = [0x0008, 0x0803] + [0] * 14
    result = run_program(mask, width, height, program, 2)
    record = result.steps[1]
    marker = neighborhood_op(OP_ERODE, mask, width, height, ELEMENT_SQUARE)
    expected, _ = parallel_reconstruction(marker, mask, width, height, ELEMENT_SQUARE)
    checks.check("square ramp 128 x 128 reconstructs correctly",
                 result.marker == expected and not result.pass_limit,
                 f"changes per pass {record.changes}")
    checks.check("square ramp is complete after two passes, third pass confirms",
                 len(record.changes) == 3 and record.changes[1] > 0 and record.changes[2] == 0,
                 f"{record.passes} passes")

    width, height = 64, 63
    mask = ramp(width, height)
    program = [0x000C, 0x0807] + [0] * 14
    result = run_program(mask, width, height, program, 2)
    record = result.steps[1]
    marker = neighborhood_op(OP_ERODE, mask, width, height, ELEMENT_HEX)
    expected, _ = parallel_reconstruction(marker, mask, width, height, ELEMENT_HEX)
    early = list(marker)
    reconstruct_pass(early, mask, width, height, ELEMENT_HEX, True)
    low = sum(1 for e, x in zip(early, expected) if e < x)
    checks.check("hex ramp: first forward pass changes nothing, backward pass completes",
                 len(record.changes) == 3 and record.changes[0] == 0 and record.changes[1] > 0
                 and result.marker == expected,
                 f"changes per pass {record.changes}")
    checks.check("hex ramp: stopping after the first unchanged pass leaves pixels low",
                 low > 0, f"{low} pixels low")

    size = 20
    mask = [200] * (size * size)
    marker = [0] * (size * size)
    marker[-1] = 150
    record = reconstruct_step(marker, mask, size, size, ELEMENT_SQUARE, 8)
    checks.check("seed in the last pixel spreads only in the backward pass",
                 record.changes[:2] == [0, size * size - 1] and marker == [150] * (size * size),
                 f"changes per pass {record.changes}")


def test_pass_limit(checks):
    width, height = 32, 6
    mask = [200] * (width * height)
    mask[5 * width + 3] = 0
    marker = [0] * (width * height)
    marker[width - 1] = 120
    limited = reconstruct_step(list(marker), mask, width, height, ELEMENT_SQUARE, 1)
    checks.check("limit 1 stops after one changing pass and flags PASS_LIMIT",
                 limited.passes == 1 and limited.limit_hit, f"changes {limited.changes}")
    quiet = [0] * (width * height)
    quiet[-1] = 90
    one = reconstruct_step(list(quiet), mask, width, height, ELEMENT_SQUARE, 1)
    checks.check("limit 1 with an unchanged forward pass does not flag PASS_LIMIT",
                 one.passes == 1 and not one.limit_hit and one.changes == [0])
    full = reconstruct_step(list(marker), mask, width, height, ELEMENT_SQUARE, 255)
    checks.check("an unchanged pass after the other direction ends the step",
                 full.changes[-1] == 0 and all(full.changes[:-1]) and not full.limit_hit,
                 f"changes {full.changes}")


def test_program(checks, generator):
    width, height = 40, 17
    tile = random_tile(generator, width, height)
    program = [0x0008, 0x0001, 0x000E, 0x0000] + [0] * 12
    result = run_program(tile, width, height, program, 4)
    opened = neighborhood_op(OP_DILATE, neighborhood_op(OP_ERODE, tile, width, height, 0), width, height, 0)
    checks.check("marker steps read the marker, mask steps read the mask",
                 result.marker == neighborhood_op(OP_ERODE, neighborhood_op(OP_GRADIENT, tile, width, height, 1),
                                                  width, height, 0)
                 and run_program(tile, width, height, program, 2).marker == opened
                 and result.passes == 4)
    try:
        run_program(tile, width, height, [0x0103] + [0] * 15, 1)
        rejected = False
    except ValueError:
        rejected = True
    checks.check("a program starting with reconstruction is refused", rejected)


def test_schedule(checks):
    bad = []
    for width in (16, 32, 48, 64, 80, 96, 112, 128):
        words = words_per_row(width)
        for height in range(1, MAX_HEIGHT + 1):
            reads, writes = op_pass_schedule(width, height)
            if schedule_conflicts(reads, writes):
                bad.append(f"op {width}x{height} conflict")
            if schedule_cycles(reads, writes) != (height + 2) * words:
                bad.append(f"op {width}x{height} length")
            for (row, word), slot in writes.items():
                source_row = min(row + 1, height - 1)
                source_word = min(word + 1, words - 1)
                if slot - reads[(source_row, source_word)] < 2 * words - 1:
                    bad.append(f"op {width}x{height} row {row} written {slot - reads[(source_row, source_word)]} slots after its last input")
            for forward in (True, False):
                reads, writes = reconstruct_pass_schedule(width, height, forward)
                if schedule_conflicts(reads, writes):
                    bad.append(f"reconstruction {width}x{height} conflict")
                if schedule_cycles(reads, writes) != (height + 1) * words:
                    bad.append(f"reconstruction {width}x{height} length")
    full_op = schedule_cycles(*op_pass_schedule(128, 128))
    full_recon = schedule_cycles(*reconstruct_pass_schedule(128, 128, True))
    checks.check("in-place schedules never put two accesses on one bank in one cycle",
                 not bad, ", ".join(bad[:4]))
    checks.check("full tile: op pass 1,040 cycles, reconstruction pass 1,032 cycles",
                 full_op == 1040 and full_recon == 1032, f"{full_op}, {full_recon}")


def self_test():
    generator = random.Random(20240611)
    checks = Checks()
    groups = [
        lambda: test_steps(checks),
        lambda: test_commit(checks),
        lambda: test_beats(checks, generator),
        lambda: test_buffer_layout(checks),
        lambda: test_neighborhood_ops(checks, generator),
        lambda: test_openings(checks, generator),
        lambda: test_reconstruction(checks, generator),
        lambda: test_ramps(checks),
        lambda: test_pass_limit(checks),
        lambda: test_program(checks, generator),
        lambda: test_schedule(checks),
    ]
    for group in groups:
        try:
            group()
        except Exception as error:
            checks.check("check group ran to its end", False, repr(error))
    print(f"self-test: {checks.count} checks, {checks.failed} failed")
    return checks.failed == 0


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------
def run_case(stem):
    width, height, length, steps, tile = read_case(stem)
    result = run_program(tile, width, height, steps, length)
    print(f"{Path(stem).name}: {width} x {height}, {length} steps, {result.passes} passes, "
          f"PASS_LIMIT {int(result.pass_limit)}")
    for index, record in enumerate(result.steps):
        print(f"  step {index:2d}  {record.step.describe():36s} passes {record.passes:3d}  "
              f"changes {record.changes if record.changes else '-'}")
    expected_path = Path(f"{stem}_out.hex")
    if not expected_path.exists():
        return True
    expected = read_hex(expected_path)
    wrong = [i for i, (a, b) in enumerate(zip(result.marker, expected)) if a != b]
    if len(expected) != len(result.marker) or wrong:
        first = f", first at row {wrong[0] // width} column {wrong[0] % width}" if wrong else ""
        print(f"  MISMATCH with {expected_path.name}: {len(wrong)} pixels{first}")
        return False
    print(f"  matches {expected_path.name}")
    return True


def main():
    parser = argparse.ArgumentParser(description="Dumai-MPE reference model")
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    parser.add_argument("--case", action="append", default=[],
                        help="run a case from its file stem (tests/cases/NAME) and compare with NAME_out.hex")
    parser.add_argument("--timing", action="store_true", help="print bubble-free pass lengths per width")
    arguments = parser.parse_args()

    ok = True
    if arguments.self_test:
        ok &= self_test()
    for stem in arguments.case:
        ok &= run_case(stem)
    if arguments.timing:
        print(f"{'width':>9s} {'words':>5s} {'op pass':>12s} {'recon pass':>12s}")
        for words in range(1, ROW_WORDS + 1):
            width = words * LANES
            op = schedule_cycles(*op_pass_schedule(width, MAX_HEIGHT))
            recon = schedule_cycles(*reconstruct_pass_schedule(width, MAX_HEIGHT, True))
            print(f"{width - LANES + 1:4d}-{width:<4d} {words:5d} {op:12d} {recon:12d}")
    if not (arguments.self_test or arguments.case or arguments.timing):
        parser.print_help()
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
