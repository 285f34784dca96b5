# Testbench case generator

import dataclasses
import sys
from pathlib import Path

import numpy as np

import cascade
import check_model
import pde_model as model
import scene

CASE_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"

# Operations of the stimulus file
OP_BEAT = 0
OP_IDLE = 1
OP_RESET = 2
OP_DRAIN = 3
OP_READY = 4
OP_END = 15

# Operations of the expected file
EXPECT_RECORD = 0
EXPECT_TRAILER = 1
EXPECT_POSITIONS = 3
EXPECT_END = 15

READY_HIGH = 0
READY_RANDOM = 1
READY_LOW = 2

# Line timing
WORKLOAD_LINE = 762
WORKLOAD_BLANKING = WORKLOAD_LINE - 640
POWER_BLANKING = 24
POWER_LINE = 128 + POWER_BLANKING
POWER_PERIOD = 100 * POWER_LINE
SMALL_BLANKING = 16
IDLE_LINES = 4

RESET_LENGTH = 8
DRAIN_RESET_IDLES = (70, 71, 72, 73)
TRAILER_BURST = 16
CORE_PER_PIXEL_CLOCK = 5
TREE_CYCLES = 7
GROUP_OVERHEAD = 16


def stimulus_word(operation):
    if isinstance(operation, model.Beat):
        if not 0 <= operation.wait < 1 << 12:
            raise ValueError(f"beat wait {operation.wait} does not fit its field")
        return (OP_BEAT << 28) | (operation.wait << 16) | (int(operation.last) << 11) \
            | (int(operation.user) << 10) | (operation.dest << 8) | operation.data
    if isinstance(operation, model.Idle):
        return (OP_IDLE << 28) | operation.cycles
    if isinstance(operation, model.Reset):
        return (OP_RESET << 28) | (operation.which << 24) | operation.cycles
    if isinstance(operation, model.Drain):
        return OP_DRAIN << 28
    if isinstance(operation, model.Ready):
        return (OP_READY << 28) | (operation.mode << 24)
    raise TypeError(operation)


def pixel_cycles(operation):
    if isinstance(operation, model.Beat):
        return operation.wait + 1
    if isinstance(operation, (model.Idle, model.Reset)):
        return operation.cycles
    return 0


def lines_of(image):
    return [bytes(row) for row in image]


def ending(beats):
    return beats[:-1] + [dataclasses.replace(beats[-1], last=True)]


def shifted_trees(trees, step):
    """Another valid model: every node threshold moved by step."""
    return [model.Tree(tree.features, tuple(max(0, min(255, t + step)) for t in tree.thresholds),
                       tree.leaves) for tree in trees]


class Case:
    def __init__(self, name, trees):
        self.name = name
        self.trees = trees
        self.engine = model.Engine()
        self.operations = []
        self.positions = None
        self.settled = 0

    def add(self, operations):
        for operation in operations:
            self.operations.append(operation)
            if isinstance(operation, model.Beat):
                self.engine.beat(operation.dest, operation.user, operation.last, operation.data)
            elif isinstance(operation, model.Reset):
                self.engine.reset(operation.which)

    def idle(self, cycles):
        self.add([model.Idle(cycles)])

    def ready(self, mode):
        self.add([model.Ready(mode)])

    def reset(self, which):
        self.add([model.Reset(which, RESET_LENGTH)])

    def load_model(self, trees=None, beats=model.MODEL_BEATS):
        self.add(model.model_packet(trees or self.trees, beats))

    def registers(self, record_all=None, threshold=None, gains=None):
        writes = []
        if record_all is not None:
            writes.append((model.ADDRESS_CONTROL, int(record_all)))
        if threshold is not None:
            writes += [(model.ADDRESS_THRESHOLD_LOW, threshold & 0xFF),
                       (model.ADDRESS_THRESHOLD_HIGH, (threshold >> 8) & 0xFF)]
        if gains is not None:
            writes += [(model.ADDRESS_GAIN + c, gain) for c, gain in enumerate(gains)]
        self.add(model.register_packet(writes))

    def setup(self, width, height, record_all=False, threshold=-128, gains=None):
        self.add(model.size_packet(width, height))
        self.registers(record_all, threshold, gains)

    def frame(self, image, blanking=SMALL_BLANKING):
        self.add(model.frame_beats(lines_of(image), blanking))

    def settle(self):
        """Idle until the lanes and the output must have finished every frame so far."""
        results = self.engine.results[self.settled:]
        self.settled = len(self.engine.results)
        core = sum(TREE_CYCLES * depth + GROUP_OVERHEAD for result in results
                   for depth in result.group_depths())
        core += sum(result.positions for result in results)
        self.idle(core // CORE_PER_PIXEL_CLOCK + 400)
        self.add([model.Drain()])

    def lane_cycles(self):
        return sum(TREE_CYCLES * depth for result in self.engine.results for depth in result.group_depths())

    def write(self):
        CASE_DIRECTORY.mkdir(parents=True, exist_ok=True)
        stimulus = [f"{stimulus_word(op):08X}" for op in self.operations] + [f"{OP_END << 28:08X}"]
        expected = []
        if self.positions is not None:
            expected.append(f"{EXPECT_POSITIONS:X}{self.positions:016X}")
        for last, word in self.engine.output:
            expected.append(f"{EXPECT_TRAILER if last else EXPECT_RECORD:X}{word:016X}")
        expected.append(f"{EXPECT_END:X}{0:016X}")
        (CASE_DIRECTORY / f"{self.name}.stim.hex").write_text("\n".join(stimulus) + "\n")
        (CASE_DIRECTORY / f"{self.name}.exp.hex").write_text("\n".join(expected) + "\n")

    def summary(self):
        trailers = sum(1 for last, _ in self.engine.output if last)
        detections = sum(result.detections for result in self.engine.results)
        cycles = sum(pixel_cycles(op) for op in self.operations)
        flags = " ".join(f"{result.flags:02x}" for result in self.engine.results)
        return (f"{self.name}: {len(self.operations) + 1} operations, {cycles} clk_pix cycles, "
                f"{len(self.engine.output)} records ({trailers} trailers, {detections} detections), "
                f"lane cycles {self.lane_cycles()}, flags {flags}")


# Cases

WORKLOAD_SCENES = [
    (401, [(96, 16), (300, 28), (520, 0)]),
    (402, [(108, 16), (312, 24), (540, 4)]),
]


def workload_frames():
    return [scene.street(seed, 640, 96, people, 4) for seed, people in WORKLOAD_SCENES]


def workload(case):
    case.load_model()
    case.setup(640, 96)
    case.idle(IDLE_LINES * WORKLOAD_LINE)
    for image in workload_frames():
        case.frame(image, WORKLOAD_BLANKING)
        case.idle(WORKLOAD_BLANKING + IDLE_LINES * WORKLOAD_LINE)
    case.positions = sum(result.positions for result in case.engine.results)


def idle(case):
    case.load_model()
    case.setup(128, 96)
    case.frame(scene.street(411, 128, 96, [(48, 20)], 1), POWER_BLANKING)
    case.idle(20000)


def quarter(case):
    case.load_model()
    case.setup(128, 96)
    for seed, people in ((421, [(20, 8)]), (422, [(76, 28)])):
        case.frame(scene.street(seed, 128, 96, people, 1), POWER_BLANKING)
        case.idle(POWER_BLANKING + IDLE_LINES * POWER_LINE + 3 * POWER_PERIOD)


def reset_case(case, which, seed):
    case.load_model()
    case.setup(128, 64, record_all=True)
    case.frame(scene.street(seed, 128, 64, [(40, 0)], 1))
    case.settle()

    # Cut a frame in mid-line, then send the rest of the line at once
    lines = lines_of(scene.street(seed + 1, 128, 64, [(64, 0)], 1))
    case.add(model.frame_beats(lines[:40], SMALL_BLANKING, unfinished=lines[40][:60]))
    case.reset(which)
    case.add(model.frame_beats([lines[40][60:]], start=False))

    if which & model.RESET_CORE:
        case.load_model()
        case.setup(128, 64, record_all=True)
    case.frame(scene.street(seed + 2, 128, 64, [(20, 0)], 2))
    case.settle()


def reset_pix(case):
    reset_case(case, model.RESET_PIX, 431)

    # Cut a model packet, then send a frame without a model and one with
    beats = model.model_packet(case.trees)
    case.add(beats[:5000])
    case.reset(model.RESET_PIX)
    case.add(ending(beats[5000:5100]))
    case.frame(scene.street(434, 128, 64, [(40, 0)], 1))
    case.load_model()
    case.frame(scene.street(435, 128, 64, [(90, 0)], 1))


def reset_core(case):
    reset_case(case, model.RESET_CORE, 441)

    # Core resets while the lanes hand over results
    # At the top threshold every window stops after one tree, so the 40 groups that block
    # row 2 releases while line 96 arrives follow each other closely. The four resets, one
    # clk_pix cycle apart, step across that rhythm, so at least one of them falls while
    # det_output takes a finished group's results.
    tall = lines_of(scene.street(444, 128, 128, [(40, 0)], 1))
    for wait in DRAIN_RESET_IDLES:
        case.load_model()
        case.setup(128, 128, threshold=0x7FFF)
        case.add(model.frame_beats(tall[:96], SMALL_BLANKING, unfinished=tall[96]))
        case.idle(wait)
        case.reset(model.RESET_CORE)

        # More trailers than the output buffer holds, with det_tready low
        case.ready(READY_LOW)
        case.add(model.size_packet(128, 64))
        for _ in range(TRAILER_BURST):
            case.add([model.Beat(model.DEST_PIXELS, True, False, 0, SMALL_BLANKING)])
        case.idle(200)
        case.ready(READY_HIGH)
        case.frame(scene.street(445, 128, 64, [], 0))
        case.settle()


def reset_both(case):
    reset_case(case, model.RESET_BOTH, 451)


def config(case):
    second = shifted_trees(case.trees, 6)
    case.load_model()
    case.setup(128, 64, record_all=True)
    case.frame(scene.street(461, 128, 64, [(40, 0)], 1))

    # Send a new model and registers right after the last line
    case.load_model(second)
    case.registers(threshold=-200)

    # Write registers, the size and a model inside a frame
    lines = lines_of(scene.street(462, 128, 64, [(48, 0)], 1))
    case.add(model.frame_beats(lines[:20], SMALL_BLANKING))
    case.registers(threshold=-96, gains=[0x70, 0xD0, 0x90, 0xB0, 0xC0, 0xA0, 0xE0, 0x80])
    case.add(model.frame_beats(lines[20:30], SMALL_BLANKING, start=False, first_wait=SMALL_BLANKING))
    case.add(model.size_packet(128, 128))
    case.add(model.frame_beats(lines[30:40], SMALL_BLANKING, start=False, first_wait=SMALL_BLANKING))
    case.load_model(shifted_trees(case.trees, -40), 2400)
    case.add(model.frame_beats(lines[40:], SMALL_BLANKING, start=False, first_wait=SMALL_BLANKING))
    case.frame(scene.street(463, 128, 128, [(30, 20), (60, 0, 2)], 1))

    # Truncate a model, then send the full one again
    case.load_model(case.trees, 3000)
    case.add(model.size_packet(128, 64))
    case.frame(scene.street(464, 128, 64, [(40, 0)], 1))
    case.load_model()
    case.frame(scene.street(465, 128, 64, [(70, 0)], 1))


def backpressure(case):
    case.load_model()
    case.setup(128, 128, record_all=True)
    case.ready(READY_RANDOM)
    case.frame(scene.street(471, 128, 128, [(20, 40), (64, 0, 2)], 2))
    case.ready(READY_LOW)
    case.idle(3000)
    case.ready(READY_RANDOM)

    # Hold the output low in mid-frame too
    lines = lines_of(scene.street(472, 128, 128, [(36, 12), (80, 60)], 1))
    case.add(model.frame_beats(lines[:72], SMALL_BLANKING))
    case.ready(READY_LOW)
    case.idle(3000)
    case.ready(READY_RANDOM)
    case.add(model.frame_beats(lines[72:], SMALL_BLANKING, start=False, first_wait=SMALL_BLANKING))
    case.settle()
    case.ready(READY_HIGH)


def geometry(case):
    case.load_model()
    case.setup(128, 96, record_all=True)
    frames = [lines_of(scene.street(481 + n, 128, 96, [(16 + 20 * n, 8)], 1)) for n in range(7)]

    # Short line, then long line
    short = list(frames[0])
    short[10] = short[10][:111]
    case.add(model.frame_beats(short, SMALL_BLANKING))
    long = list(frames[1])
    long[20] = long[20] + bytes(range(9))
    case.add(model.frame_beats(long, SMALL_BLANKING))

    # Frame without TUSER, then a frame cut by an early TUSER
    case.add(model.frame_beats(frames[2], SMALL_BLANKING, start=False, first_wait=SMALL_BLANKING))
    case.add(model.frame_beats(frames[3][:77], SMALL_BLANKING, unfinished=frames[3][77][:50]))
    case.add(model.frame_beats(frames[4], SMALL_BLANKING, first_wait=SMALL_BLANKING))

    # Illegal size and a size packet one beat short
    case.add(model.size_packet(200, 96))
    case.add(ending(model.size_packet(128, 96)[:3]))
    case.add(model.frame_beats(frames[5], SMALL_BLANKING))
    case.settle()

    # Cut a register packet with a pixel reset, then send its tail
    beats = model.register_packet([(model.ADDRESS_THRESHOLD_LOW, 0x40), (model.ADDRESS_CONTROL, 0)])
    case.add(beats[:3])
    case.idle(64)
    case.reset(model.RESET_PIX)
    case.add(beats[3:])
    case.add(model.frame_beats(frames[6], SMALL_BLANKING))

    # Write unlisted addresses that alias listed ones in their low bits, then a one-beat
    # register packet and one that a size packet of seven beats cuts before its last write
    case.add(model.register_packet([(0x03, 0x7F), (0x18, 0x00), (0x81, 0x7F), (0x90, 0x00), (0x40, 0x00)]))
    case.add(model.packet_beats(model.DEST_REGISTERS, [model.ADDRESS_THRESHOLD_LOW]))
    case.add(model.register_packet([(model.ADDRESS_THRESHOLD_LOW, 0x20), (model.ADDRESS_CONTROL, 0)])[:3])
    case.add(model.packet_beats(model.DEST_SIZE, [128, 0, 64, 0, 0, 0, 0]))
    case.add(model.frame_beats(lines_of(scene.street(488, 128, 96, [(60, 16)], 1)), SMALL_BLANKING))

    # One-beat size packet
    case.add(model.packet_beats(model.DEST_SIZE, [128]))
    case.add(model.frame_beats(lines_of(scene.street(489, 128, 96, [(84, 4)], 1)), SMALL_BLANKING))

    # Size packet cut by the next one, then a frame tall enough for three octave-2
    # window rows, which read three ring slots, and whose last line is short
    case.add(model.size_packet(128, 64)[:3])
    case.add(model.size_packet(256, 288))
    tall = lines_of(scene.street(490, 256, 288, [(24, 40, 2), (150, 120), (200, 210)], 3))
    tall[-1] = tall[-1][:200]
    case.add(model.frame_beats(tall, SMALL_BLANKING))


def empty(case):
    case.setup(128, 64)
    case.frame(scene.street(491, 128, 64, [(40, 0)], 1))
    case.frame(scene.street(492, 128, 64, [], 1))
    case.load_model()
    case.registers(threshold=0x7FFF)
    case.frame(scene.street(493, 128, 64, [(40, 0)], 1))
    case.registers(threshold=-128)
    case.frame(scene.street(494, 128, 64, [], 0))


EXTREME_NAMES = list(scene.EXTREME_CELLS)


def extremes(case):
    case.load_model()
    case.setup(256, 64, record_all=True, threshold=-32768)
    case.frame(np.full((64, 256), 255, dtype=np.uint8))
    flat = [(name, "flat") for name in EXTREME_NAMES]
    textured = [(name, texture) for texture in ("rising", "falling") for name in EXTREME_NAMES]
    case.frame(scene.extremes_image(256, 64, flat + textured[:7]))
    case.frame(scene.extremes_image(256, 64, textured[7:] + flat[:5]))

    # Octave 1 extremes with every gain at its largest
    case.setup(128, 128, record_all=True, threshold=-600, gains=[0xFF] * 8)
    octave1 = [("AC01 max", "flat"), ("AC11 min", "flat"), ("AC20 max", "rising"), ("AC10 min", "flat")]
    case.frame(scene.extremes_image(128, 128, octave1, 8))


def collide(case):
    """A cascade deep enough that the lanes fall behind the stream and hold the ring full."""
    case.load_model()
    case.setup(256, 256, record_all=True, threshold=-600)
    case.frame(scene.street(501, 256, 256, [(30, 16), (128, 85, 2), (200, 180)], 3))
    case.add(model.size_packet(256, 64))
    case.frame(scene.street(502, 256, 64, [(70, 0)], 1))


CASES = {
    "workload": workload,
    "idle": idle,
    "quarter": quarter,
    "reset_pix": reset_pix,
    "reset_core": reset_core,
    "reset_both": reset_both,
    "config": config,
    "backpressure": backpressure,
    "geometry": geometry,
    "empty": empty,
    "extremes": extremes,
    "collide": collide,
}


# Read-back

def decode_stimulus(word):
    op = word >> 28
    if op == OP_BEAT:
        return model.Beat((word >> 8) & 3, bool(word >> 10 & 1), bool(word >> 11 & 1), word & 0xFF,
                          (word >> 16) & 0xFFF)
    if op == OP_IDLE:
        return model.Idle(word & 0xFFFFFFF)
    if op == OP_RESET:
        return model.Reset((word >> 24) & 3, word & 0xFFFFFF)
    if op == OP_DRAIN:
        return model.Drain()
    if op == OP_READY:
        return model.Ready((word >> 24) & 0xF)
    if op == OP_END:
        return None
    raise ValueError(f"unknown stimulus operation {op}")


def replay(name):
    """Run the written stimulus through the model again and compare with the written records."""
    words = [int(line, 16) for line in (CASE_DIRECTORY / f"{name}.stim.hex").read_text().split()]
    operations = [decode_stimulus(word) for word in words]
    if operations[-1] is not None or None in operations[:-1]:
        raise ValueError(f"{name}: the stimulus must end with exactly one End")
    expected = [int(line, 16) for line in (CASE_DIRECTORY / f"{name}.exp.hex").read_text().split()]
    if expected[-1] >> 64 != EXPECT_END:
        raise ValueError(f"{name}: the expected records must end with End")
    records = [(word >> 64 == EXPECT_TRAILER, word & ((1 << 64) - 1)) for word in expected
               if word >> 64 in (EXPECT_RECORD, EXPECT_TRAILER)]
    output = model.run(operations[:-1]).output
    if output != records:
        first = next(i for i, pair in enumerate(zip(output, records + [None] * len(output)))
                     if pair[0] != pair[1])
        raise ValueError(f"{name}: record {first} read back differs from the model")
    return len(records)


# Reports

def rejection_profile(results, lanes=model.LANES):
    trees = np.array([depth for result in results for _, _, depths in result.rows for depth in depths])
    groups = np.array([depth for result in results for depth in result.group_depths(lanes)])
    return trees, groups


def print_profile(case):
    trees, groups = rejection_profile(case.engine.results)
    print(f"profile: {len(trees)} windows, trees per window mean {trees.mean():.2f} "
          f"std {trees.std():.2f} median {np.median(trees):.0f} 90th percentile "
          f"{np.percentile(trees, 90):.0f}, rejected within 5 trees {np.mean(trees <= 5):.1%}")
    print(f"profile: {len(groups)} groups of {model.LANES}, deepest window mean {groups.mean():.2f} "
          f"std {groups.std():.2f} median {np.median(groups):.0f} 90th percentile "
          f"{np.percentile(groups, 90):.0f}, lane cycles a position "
          f"{TREE_CYCLES * groups.sum() / len(trees):.1f} plus group overhead")
    for lanes in (4, 8):
        _, other = rejection_profile(case.engine.results, lanes)
        print(f"profile: deepest of {lanes} mean {other.mean():.2f} std {other.std():.2f}")
    for last, word in case.engine.output:
        if not last:
            print(f"detection: frame {word & 0xFFFF} octave {(word >> 60) & 3} wx {(word >> 52) & 0xFF} "
                  f"wy {(word >> 45) & 0x7F} score {model.signed(word >> 17, 18)}")


def print_coefficient_ranges(case):
    ranges = {name: [0, 0] for name in check_model.COEFFICIENTS}
    for image, gains in case_images(case):
        for cells in model.octave_cells(image, gains):
            sets = model.block_sets(cells)
            for i, name in enumerate(check_model.COEFFICIENTS):
                ranges[name][0] = min(ranges[name][0], int(sets[..., i].min()))
                ranges[name][1] = max(ranges[name][1], int(sets[..., i].max()))
    for name, (low, high) in ranges.items():
        specified = check_model.SPEC_RANGES[name]
        print(f"extremes: {name} reaches {low} to {high}, specified {specified[0]} to {specified[1]}")


def case_images(case):
    """Luma and gains of every frame of a case that had a model."""
    engine = model.Engine()
    images = []
    for operation in case.operations:
        if isinstance(operation, model.Beat):
            frame = engine.frame
            engine.beat(operation.dest, operation.user, operation.last, operation.data)
            if frame is not None and engine.frame is not frame and frame.trees is not None:
                image = np.frombuffer(b"".join(frame.lines), dtype=np.uint8).reshape(len(frame.lines), -1)
                images.append((image, frame.registers.gains))
    return images


def main():
    names = sys.argv[1:] or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        sys.exit(f"unknown case {' '.join(unknown)}. Cases are {' '.join(CASES)}")

    print("model: checking against the specification")
    check_model.run_checks()
    print("model: building the synthetic cascade")
    trees = cascade.build()
    print(f"check: {check_model.check_stream(trees)}")
    first_frame = model.model_packet(trees) + model.size_packet(640, 96) \
        + model.frame_beats(lines_of(workload_frames()[0]))
    print(f"check: {check_model.check_lanes(first_frame)}")

    total = 0
    for name in names:
        print(f"case: generating {name}")
        case = Case(name, trees)
        CASES[name](case)
        case.write()
        print(f"case: read back {replay(name)} records of {name}")
        total += sum(pixel_cycles(op) for op in case.operations)
        print(f"case: {case.summary()}")
        if name == "workload":
            print_profile(case)
        if name == "extremes":
            print_coefficient_ranges(case)
    print(f"cases: {len(names)} written to tests/cases, {total} clk_pix cycles in all")


if __name__ == "__main__":
    main()
