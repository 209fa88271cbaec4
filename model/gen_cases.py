#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : golden tile cases from the reference model
# =============================================================================

import argparse
import random
import sys
from pathlib import Path

import mpe_model as model

ROOT = Path(__file__).resolve().parent.parent


# -----------------------------------------------------------------------------
# Tile patterns
# -----------------------------------------------------------------------------
def paint(tile, width, height, row, column, value):
    if 0 <= row < height and 0 <= column < width:
        tile[row * width + column] = value


def corridor_tile(generator, width, height, blobs, walk_length, blob_size):
    """Low background, bright blobs low in the tile, and one-pixel corridors
    that wander left and up from each blob, so most of the growth needs
    backward passes. Short bright runs on the last column have no seed."""
    tile = [generator.randrange(0, 24) for _ in range(width * height)]

    for row in range(0, height, 3):
        if generator.random() < 0.6:
            for r in range(row, min(row + generator.randint(1, 2), height)):
                paint(tile, width, height, r, width - 1, generator.randint(150, 230))

    for _ in range(blobs):
        row = generator.randrange(height // 2, height)
        column = generator.randrange(width // 2, width)
        level = generator.randint(200, 250)
        for r in range(row - blob_size // 2, row + blob_size - blob_size // 2):
            for c in range(column - blob_size // 2, column + blob_size - blob_size // 2):
                paint(tile, width, height, r, c, level)

        direction = (0, -1)
        run = 0
        value = level
        for _ in range(walk_length):
            if run == 0:
                direction = generator.choices([(0, -1), (-1, 0), (0, 1), (1, 0)], [40, 35, 10, 15])[0]
                run = generator.randint(2, 9)
                value = max(90, value - generator.randint(0, 25))
            row = min(max(row + direction[0], 0), height - 1)
            column = min(max(column + direction[1], 0), width - 1)
            paint(tile, width, height, row, column, value + generator.randint(0, 6))
            run -= 1
    return tile


def scene_tile(generator, width, height):
    """Shaded background with flat discs and bars, binary patches and a noisy band."""
    tile = [(3 * r + 2 * c + (r * c) // 97) % 160 + 40 for r in range(height) for c in range(width)]

    for _ in range(max(3, width * height // 900)):
        row = generator.randrange(height)
        column = generator.randrange(width)
        radius = generator.randint(2, max(3, min(width, height) // 6))
        level = generator.choice([0, 255, generator.randrange(256)])
        for r in range(row - radius, row + radius + 1):
            for c in range(column - radius, column + radius + 1):
                if (r - row) ** 2 + (c - column) ** 2 <= radius * radius:
                    paint(tile, width, height, r, c, level)

    for _ in range(max(2, height // 16)):
        row = generator.randrange(height)
        for c in range(generator.randrange(width // 2), width):
            paint(tile, width, height, row, c, generator.choice([0, 255]))

    band = generator.randrange(max(1, height - 4))
    for r in range(band, min(band + 4, height)):
        for c in range(width):
            if generator.random() < 0.3:
                paint(tile, width, height, r, c, generator.randrange(256))
    return tile


# -----------------------------------------------------------------------------
# Case intent checks
# -----------------------------------------------------------------------------
def forward_only(tile, width, height, steps):
    """Marker after the same program with the reconstruction restricted to forward passes."""
    first = model.as_step(steps[0])
    marker = model.neighborhood_op(first.op, tile, width, height, first.element)
    element = model.as_step(steps[1]).element
    while model.reconstruct_pass(marker, tile, width, height, element, True):
        pass
    return marker


def check_backward_case(name, tile, width, height, steps, result):
    first = model.as_step(steps[0])
    marker = model.neighborhood_op(first.op, tile, width, height, first.element)
    expected, _ = model.parallel_reconstruction(marker, tile, width, height, model.as_step(steps[1]).element)
    assert result.marker == expected, f"{name}: result differs from the parallel reconstruction"

    early = forward_only(tile, width, height, steps)
    last_word = (model.words_per_row(width) - 1) * model.LANES
    late = sum(1 for r in range(height) for c in range(last_word, width)
               if early[r * width + c] < result.marker[r * width + c])
    dark_edge = sum(1 for r in range(height)
                    if tile[r * width + width - 1] >= 128 and result.marker[r * width + width - 1] <= 32)
    assert late >= 4, f"{name}: only {late} last-word pixels need a backward pass"
    assert dark_edge >= 4, f"{name}: only {dark_edge} unreached bright pixels on the last column"
    assert not result.pass_limit, f"{name}: reconstruction stopped at its limit"
    return f"{late} last-word pixels set by backward passes, {dark_edge} unreached bright edge pixels"


def check_ramp_case(name, tile, width, height, result, element, first_unchanged):
    changes = result.steps[1].changes
    marker = model.neighborhood_op(model.OP_ERODE, tile, width, height, element)
    expected, _ = model.parallel_reconstruction(marker, tile, width, height, element)
    assert result.marker == expected, f"{name}: result differs from the parallel reconstruction"
    assert len(changes) == 3 and changes[1] > 0 and changes[2] == 0, f"{name}: changes {changes}"
    assert (changes[0] == 0) == first_unchanged, f"{name}: first pass changes {changes[0]}"
    return f"reconstruction changes per pass {changes}"


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------
def make_cases():
    cases = []

    tile = model.ramp(128, 128)
    cases.append(dict(name="ramp_recon", width=128, height=128, steps=[0x0008, 0x0803], tile=tile,
                      purpose="ramp r + c, square erosion then reconstruction",
                      check=lambda t, r: check_ramp_case("ramp_recon", t, 128, 128, r, 0, False)))

    tile = model.ramp(64, 63)
    cases.append(dict(name="ramp_recon_hex", width=64, height=63, steps=[0x000C, 0x0807], tile=tile,
                      purpose="ramp r + c, hexagonal; the first forward pass changes nothing",
                      check=lambda t, r: check_ramp_case("ramp_recon_hex", t, 64, 63, r, 1, True)))

    generator = random.Random(120)
    tile = corridor_tile(generator, 120, 40, blobs=4, walk_length=90, blob_size=5)
    cases.append(dict(name="recon_w120", width=120, height=40, steps=[0x0008, 0x2003], tile=tile,
                      purpose="backward reconstruction through a half-used last word",
                      check=lambda t, r: check_backward_case("recon_w120", t, 120, 40,
                                                             [0x0008, 0x2003], r)))

    generator = random.Random(17)
    tile = corridor_tile(generator, 17, 48, blobs=3, walk_length=40, blob_size=4)
    cases.append(dict(name="recon_w17", width=17, height=48, steps=[0x000C, 0x2007], tile=tile,
                      purpose="backward hexagonal reconstruction, one pixel in the last word",
                      check=lambda t, r: check_backward_case("recon_w17", t, 17, 48,
                                                             [0x000C, 0x2007], r)))

    generator = random.Random(33)
    tile = scene_tile(generator, 40, 33)
    cases.append(dict(name="hex_ops", width=40, height=33, steps=[0x000C, 0x0005, 0x0006], tile=tile,
                      purpose="hexagonal erosion, dilation and gradient, odd height"))

    generator = random.Random(2)
    tile = [generator.randrange(256) for _ in range(17 * 2)]
    cases.append(dict(name="small_ops", width=17, height=2, steps=[0x0009, 0x0004, 0x0006, 0x0103],
                      tile=tile, purpose="smallest odd width, two rows, pass limit reached"))

    generator = random.Random(128)
    tile = scene_tile(generator, 128, 128)
    steps = [0x000C, 0x0005, 0x0002, 0x0001, 0x0005, 0x0000, 0x0001, 0x0004]
    cases.append(dict(name="inplace_seq", width=128, height=128, steps=steps, tile=tile,
                      purpose="seven in-place passes on a full tile"))
    return cases


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------
def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def write_case(directory, case, result):
    steps = case["steps"] + [0] * (model.STEPS - len(case["steps"]))
    config = [case["width"], case["height"], len(case["steps"])] + steps
    write_lines(directory / f"{case['name']}_cfg.hex", config, 4)
    write_lines(directory / f"{case['name']}_in.hex", case["tile"], 2)
    write_lines(directory / f"{case['name']}_out.hex", result.marker, 2)


def write_readme(directory, rows):
    table_rows = [("Case", "W x H", "Program", "Passes", "PASS_LIMIT", "Tested for")]
    for case, result in rows:
        program = ", ".join(f"{value:04x}" for value in case["steps"])
        table_rows.append((case["name"], f"{case['width']} x {case['height']}", program,
                           str(result.passes), str(int(result.pass_limit)), case["purpose"]))
    widths = [max(len(row[i]) for row in table_rows) for i in range(len(table_rows[0]))]
    rule = " ".join("=" * w for w in widths)
    lines = [rule, " ".join(f"{text:<{w}s}" for text, w in zip(table_rows[0], widths)).rstrip(), rule]
    lines += [" ".join(f"{text:<{w}s}" for text, w in zip(row, widths)).rstrip() for row in table_rows[1:]]
    lines.append(rule)

    text = f"""Golden tile cases
=================

The files in this folder are generated by ``model/gen_cases.py`` from the
reference model ``model/mpe_model.py`` and must not be edited by hand.
Run ``python3 model/gen_cases.py`` from the repository root to write them
again, and ``python3 model/mpe_model.py --case tests/cases/NAME`` to run one
case through the model and compare it with its expected result.

Every case has three files, each with one hexadecimal value a line, which
``$readmemh`` reads directly.

================ ===============================================================
File             Content
================ ===============================================================
``NAME_cfg.hex`` Line 0 width, line 1 height, line 2 program length, lines 3 to
                 18 the 16 step registers, four digits each. Unused steps are 0.
``NAME_in.hex``  The tile in raster order, H x W pixels, two digits each.
``NAME_out.hex`` The expected result (the marker after the last step), in the
                 same order.
================ ===============================================================

The testbench packs the pixels into beats itself (two pixels a beat, even
column in bits 7:0). The passes column below is the expected ``LAST_PASSES``
after the case, and the ``PASS_LIMIT`` column the expected event bit.

{chr(10).join(lines)}

The recon cases start from a low background with bright blobs and one-pixel
corridors that wander left and up, so most of the growth happens in backward
passes, and they carry short bright runs on the last column that no seed
reaches. A backward pass that lets lanes beyond the width feed stale values
into the row carry raises those pixels.

``ramp_recon`` does not by itself show the reconstruction stop rule. The top
border is left out, so rows 0 and 1 of the eroded ramp are equal, and the
first forward pass on the square element already changes about half the
tile. ``ramp_recon_hex`` shows it: its first forward pass changes nothing,
and only the backward pass completes the result.
"""
    (directory / "README.rst").write_text(text)


def main():
    parser = argparse.ArgumentParser(description="write the golden tile cases")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"), help="output folder")
    arguments = parser.parse_args()
    directory = Path(arguments.out)
    directory.mkdir(parents=True, exist_ok=True)

    rows = []
    for case in make_cases():
        length = len(case["steps"])
        steps = case["steps"] + [0] * (model.STEPS - length)
        assert model.commit_is_valid(case["width"], case["height"], length, steps), case["name"]
        result = model.run_program(case["tile"], case["width"], case["height"], steps, length)
        note = case["check"](case["tile"], result) if "check" in case else ""
        write_case(directory, case, result)
        rows.append((case, result))
        print(f"{case['name']:15s} {case['width']:3d} x {case['height']:3d}  {length:2d} steps  "
              f"{result.passes:3d} passes  PASS_LIMIT {int(result.pass_limit)}  {note}")
    write_readme(directory, rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
