# Model checks against the specification's figures

import sys

import numpy as np

import pde_model as model
import scene

SPEC_RANGES = {
    "DC": (0, 16320),
    "AC01": (-1280, 1272),
    "AC10": (-1275, 1275),
    "AC20": (-1530, 1530),
    "AC11": (-1596, 1590),
}
COEFFICIENTS = ("DC", "AC01", "AC10", "AC20", "AC11")


class CheckFailed(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CheckFailed(message)


def check_positions():
    rows = model.octave_cell_rows(480)
    columns = model.octave_cell_columns(640)
    counts = [model.window_rows(r) * model.window_columns(c) for r, c in zip(rows, columns)]
    expect(counts == [16065, 3285, 495], f"VGA positions per octave {counts}")
    order = model.release_order(rows)
    total = sum(model.window_columns(columns[octave]) for octave, _ in order)
    expect(total == 19845, f"VGA positions released {total}")
    for octave in range(model.OCTAVES):
        released = [row for o, row in order if o == octave]
        expect(released == list(range(model.window_rows(rows[octave]))),
               f"octave {octave} window rows out of order")
    expect(model.window_columns(model.octave_cell_columns(128)[2]) == 1
           and model.window_rows(model.octave_cell_rows(256)[2]) == 1
           and model.window_rows(model.octave_cell_rows(224)[2]) == 0,
           "octave 2 holds a window from 128x256 pixels up")
    return f"16,065 + 3,285 + 495 = {total} positions at VGA"


def runs(order):
    """Release order as runs of consecutive rows (octave, first row, last row)."""
    merged = []
    for octave, row in order:
        if merged and merged[-1][0] == octave and merged[-1][2] == row - 1:
            merged[-1] = (octave, merged[-1][1], row)
        else:
            merged.append((octave, row, row))
    return merged


def check_release_order():
    vga = runs(model.release_order(model.octave_cell_rows(480)))
    head = [(0, 0, 16), (1, 0, 0), (0, 17, 32), (1, 1, 8), (0, 33, 48), (1, 9, 16), (2, 0, 0),
            (0, 49, 64), (1, 17, 24)]
    tail = [(0, 97, 104), (1, 41, 44), (2, 9, 14)]
    expect(vga[:len(head)] == head and vga[-len(tail):] == tail, f"VGA release order {vga}")
    cut = runs(model.release_order(model.octave_cell_rows(101)))
    expect(cut == [(0, 0, 9)], f"release order of a 101-line frame {cut}")
    return "release order at VGA and for a frame cut after 101 lines"


def check_extreme_blocks():
    names = list(scene.EXTREME_CELLS)
    sets = model.block_sets(model.octave0_cells(
        scene.extremes_image(512, 64, [(name, "flat") for name in names])))
    reached = {}
    for i, name in enumerate(names):
        coefficient, end = name.split()
        value = int(sets[0, i // 16, i % 16, COEFFICIENTS.index(coefficient)])
        low, high = SPEC_RANGES[coefficient]
        expect(value == (high if end == "max" else low), f"{name} block gives {value}")
        reached[name] = value
    return ", ".join(f"{name} {value}" for name, value in reached.items())


def check_random_ranges():
    rng = np.random.RandomState(11)
    blocks = np.where(rng.randint(0, 2, size=(8, 400, 8, 8)) == 1, 255, 0)
    blocks[4:] = rng.randint(0, 256, size=(4, 400, 8, 8))
    cells = blocks.transpose(0, 2, 1, 3).reshape(8, 8, 400 * 8)
    for rows_done in range(1, 9):
        sets = model.block_sets(cells, rows_done)
        for i, name in enumerate(COEFFICIENTS):
            low, high = SPEC_RANGES[name]
            expect(low <= sets[..., i].min() and sets[..., i].max() <= high,
                   f"{name} leaves its range after {rows_done} rows")
        for word in (model.pack_set(tuple(int(v) for v in s)) for s in sets.reshape(-1, 5)[:500]):
            expect(model.pack_set(model.unpack_set(word)) == word and word >> 64 == 0,
                   "coefficient set does not fit its word")
    return "random and two-level blocks stay inside every field, partial sums too"


def check_flat_blocks():
    for level in range(256):
        sets = model.block_sets(np.full((1, 8, 8), level, dtype=np.int64))
        values = model.rebuild(sets)
        expect((values == level).all(), f"flat block of {level} rebuilds as {values.min()}..{values.max()}")
        coefficients = tuple(int(v) for v in sets[0, 0, 0])
        expect(coefficients == (64 * level, 0, 0, 0, 0), f"flat block of {level} gives {coefficients}")
    return "flat blocks 0 to 255 rebuild exactly"


def check_rebuild():
    rng = np.random.RandomState(12)
    sets = np.stack([rng.randint(0, 16321, size=(2, 3, 4))] +
                    [rng.randint(-1596, 1591, size=(2, 3, 4)) for _ in range(4)], axis=-1)
    values = model.rebuild(sets)
    for c in range(2):
        for by in range(3):
            for bx in range(4):
                coefficients = tuple(int(v) for v in sets[c, by, bx])
                for y in range(8):
                    for x in range(8):
                        expect(values[c, 8 * by + y, 8 * bx + x] == model.node_value(coefficients, x, y),
                               "whole-octave rebuild differs from node_value")
    return "octave rebuild equals node_value on 1,536 cells"


def check_gradient():
    cases = [
        # (gx, gy, magnitude, bin)
        (40, 0, 20, 0), (-40, 0, 20, 0), (0, 40, 20, 2), (0, -40, 20, 2),
        (40, 40, 40, 1), (40, -40, 40, 4), (-40, 40, 40, 4), (40, 22, 31, 0),
        (40, 24, 32, 1), (-20, -100, 60, 2), (40, -69, 54, 4), (40, -70, 55, 3),
    ]
    for gx, gy, magnitude, expected_bin in cases:
        image = np.full((3, 3), 128, dtype=np.int64)
        image[1, 2] = 128 + gx
        image[2, 1] = 128 + gy
        channels = model.pixel_channels(image)
        bins = [b for b in range(6) if channels[2 + b, 2, 2] == magnitude]
        expect(channels[1, 2, 2] == magnitude and (magnitude == 0 or bins == [expected_bin]),
               f"gx {gx} gy {gy} gives magnitude {channels[1, 2, 2]} bins {bins}")
    return f"{len(cases)} gradients fall in the expected bins"


def scalar_octaves(image, gains):
    """Cells of the three octaves, computed pixel by pixel as the specification words it."""
    height, width = len(image), len(image[0])
    channels = [[[0] * width for _ in range(height)] for _ in range(model.CHANNELS)]
    for y in range(height):
        for x in range(width):
            gx = gy = 0
            if x >= 2 and y >= 2:
                gx = int(image[y - 1][x]) - int(image[y - 1][x - 2])
                gy = int(image[y][x - 1]) - int(image[y - 2][x - 1])
            magnitude = (abs(gx) + abs(gy)) >> 1
            if gx < 0 or (gx == 0 and gy < 0):
                gx, gy = -gx, -gy
            k = 0 if 64 * abs(gy) < 37 * gx else 1 if 64 * abs(gy) < 111 * gx else 2
            channels[0][y][x] = int(image[y][x])
            channels[1][y][x] = magnitude
            channels[2 + (k if gy >= 0 else 5 - k)][y][x] = magnitude
    octaves = [[[[sum(channels[c][4 * j + v][4 * i + u] for v in range(4) for u in range(4)) >> 4
                  for i in range(width // 4)] for j in range(height // 4)] for c in range(model.CHANNELS)]]
    for _ in range(2):
        last = octaves[-1]
        octave = []
        for c in range(model.CHANNELS):
            rows = []
            for j in range(len(last[c]) // 2):
                row = []
                for i in range(len(last[c][0]) // 2):
                    top = (last[c][2 * j][2 * i] + last[c][2 * j][2 * i + 1]) >> 1
                    bottom = (last[c][2 * j + 1][2 * i] + last[c][2 * j + 1][2 * i + 1]) >> 1
                    row.append(min(255, ((top + bottom) * gains[c] + 128) >> 8))
                rows.append(row)
            octave.append(rows)
        octaves.append(octave)
    return octaves


def scalar_set(octave, c, bx, by):
    def v(x, y):
        row = 8 * by + y
        return octave[c][row][8 * bx + x] if row < len(octave[c]) else 0

    s0 = [sum(v(x, y) for x in range(8)) for y in range(8)]
    s1 = [sum(model.B1[x] * v(x, y) for x in range(8)) for y in range(8)]
    return (sum(s0), sum(s1[y] >> 3 for y in range(8)), sum((model.B1[y] * s0[y]) >> 3 for y in range(8)),
            sum((model.B2[y] * s0[y]) >> 3 for y in range(8)), sum((model.B1[y] * s1[y]) >> 3 for y in range(8)))


def check_scalar_pipeline():
    rng = np.random.RandomState(14)
    image = scene.street(3, 128, 72, [(30, 4)], 2)
    image[40:] = rng.randint(0, 256, size=(32, 128))
    gains = [int(g) for g in rng.randint(60, 256, size=8)]
    octaves = scalar_octaves(image.tolist(), gains)
    checked = 0
    for o, cells in enumerate(model.octave_cells(image, gains)):
        expect(cells.tolist() == octaves[o], f"octave {o} cells differ from the pixel-by-pixel sums")
        values = model.rebuild(model.block_sets(cells))
        for c in range(model.CHANNELS):
            for by in range((len(octaves[o][c]) + 7) // 8):
                for bx in range(len(octaves[o][c][0]) // 8):
                    coefficients = scalar_set(octaves[o], c, bx, by)
                    expect(model.block_set(cells, c, bx, by) == coefficients,
                           f"octave {o} channel {c} block {bx},{by} set differs")
                    for y in range(8):
                        for x in range(8):
                            expect(values[c, 8 * by + y, 8 * bx + x] == model.node_value(coefficients, x, y),
                                   "rebuilt value differs")
                    checked += 1
    return f"cells, {checked} sets and their node values equal a pixel-by-pixel evaluation"


def check_tree_word():
    rng = np.random.RandomState(13)
    for _ in range(200):
        tree = model.Tree(tuple(int(v) for v in rng.randint(0, 1024, 7)),
                          tuple(int(v) for v in rng.randint(0, 256, 7)),
                          tuple(int(v) for v in rng.randint(-128, 128, 8)))
        word = model.tree_word(tree)
        expect(word >> 190 == 0 and model.tree_from_word(word) == tree, "tree word does not round-trip")
    return "tree words round-trip and leave bits 191:190 clear"


def check_lanes(operations):
    reference = model.run(operations, 6).output
    for lanes in (4, 5, 7, 8):
        expect(model.run(operations, lanes).output == reference, f"records change with LANES = {lanes}")
    return f"{len(reference)} records identical for LANES 4 to 8"


def check_stream(trees):
    image = scene.street(5, 128, 64, [(40, 0)], 1)
    lines = [bytes(row) for row in image]
    setup = model.model_packet(trees) + model.size_packet(128, 64) + model.register_packet([(0, 1)])
    reference = model.run(setup + model.frame_beats(lines)).output

    # Pad a short line, drop a long line's surplus
    short = lines[:9] + [lines[9][:100]] + lines[10:]
    engine = model.run(setup + model.frame_beats(short))
    expect(engine.results[0].flags == model.FLAG_CORE_RESET | model.FLAG_LINE_PADDED, "short line flag")
    long = lines[:9] + [lines[9] + bytes(9)] + lines[10:]
    engine = model.run(setup + model.frame_beats(long))
    expect(engine.output[:-1] == reference[:-1], "surplus beats changed the records")
    expect(engine.results[0].flags == model.FLAG_CORE_RESET | model.FLAG_LINE_SURPLUS, "long line flag")

    # Cut a frame with an early TUSER, then take the next one whole
    engine = model.run(setup + model.frame_beats(lines[:30], unfinished=lines[30][:50]) + model.frame_beats(lines))
    expect([r.lines for r in engine.results] == [30, 64], "early TUSER did not cut the frame")
    expect(engine.results[0].flags & model.FLAG_SHORT_FRAME, "short frame flag")
    expect(engine.output[1:-1] == [(last, word + 1) for last, word in reference[:-1]],
           "frame after the cut differs")

    # Drop a model packet inside a frame
    inside = model.frame_beats(lines[:20]) + model.model_packet(trees[::-1], 240) \
        + model.frame_beats(lines[20:], start=False)
    engine = model.run(setup + inside + model.frame_beats(lines))
    expect(engine.results[0].flags & model.FLAG_MODEL_IN_FRAME and engine.output[-26:-1] == [
        (last, word + 1) for last, word in reference[:-1]], "model packet inside a frame")

    # Clear the model with a short model packet
    engine = model.run(setup + model.model_packet(trees, 1000) + model.frame_beats(lines))
    expect(len(engine.output) == 1 and engine.results[0].flags & model.FLAG_NO_MODEL, "short model")
    return "padding, surplus, early TUSER, model packet in a frame and short model"


def run_checks(trees=None, operations=None, progress=print):
    checks = [check_positions, check_release_order, check_extreme_blocks, check_random_ranges, check_flat_blocks,
              check_rebuild, check_gradient, check_scalar_pipeline, check_tree_word]
    if trees is not None:
        checks.append(lambda: check_stream(trees))
    if operations is not None:
        checks.append(lambda: check_lanes(operations))
    for check in checks:
        progress(f"check: {check()}")


if __name__ == "__main__":
    try:
        run_checks()
    except CheckFailed as failure:
        print(f"check FAILED: {failure}")
        sys.exit(1)
    print("check: all passed")
