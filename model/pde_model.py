# Pedestrian detection engine reference model

from dataclasses import dataclass, field

import numpy as np

B1 = (2, 2, 1, 0, 0, -1, -2, -2)
B2 = (2, 1, -1, -2, -2, -1, 1, 2)

LANES = 6
CHANNELS = 8
TREES = 512
TREE_BYTES = 24
MODEL_BEATS = TREES * TREE_BYTES
WINDOW_COLUMNS = 8
WINDOW_ROWS = 16
OCTAVES = 3

# Trailer error flags
FLAG_LINE_PADDED = 1 << 0
FLAG_LINE_SURPLUS = 1 << 1
FLAG_SHORT_FRAME = 1 << 2
FLAG_STRAY_BEATS = 1 << 3
FLAG_MODEL_IN_FRAME = 1 << 4
FLAG_BAD_SIZE = 1 << 5
FLAG_NO_MODEL = 1 << 6
FLAG_CORE_RESET = 1 << 7

# Stream destinations
DEST_PIXELS = 0
DEST_SIZE = 1
DEST_REGISTERS = 2
DEST_MODEL = 3

# Register addresses
ADDRESS_CONTROL = 0x00
ADDRESS_THRESHOLD_LOW = 0x01
ADDRESS_THRESHOLD_HIGH = 0x02
ADDRESS_GAIN = 0x10

# Reset kinds, coded as in the Reset operation
RESET_PIX = 1
RESET_CORE = 2
RESET_BOTH = 3

RESET_WIDTH = 640
RESET_HEIGHT = 480
LEGAL_WIDTHS = (128, 256, 384, 512, 640)


def legal_size(width, height):
    return width in LEGAL_WIDTHS and height % 32 == 0 and 64 <= height <= 480


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Registers

@dataclass
class Registers:
    control: int = 0x00
    threshold_raw: int = 0xFF80
    gains: list = field(default_factory=lambda: [0x80] + [0x89] * 7)

    @property
    def record_all(self):
        return bool(self.control & 1)

    @property
    def threshold(self):
        return signed(self.threshold_raw, 16)

    def write(self, address, data):
        if address == ADDRESS_CONTROL:
            self.control = data
        elif address == ADDRESS_THRESHOLD_LOW:
            self.threshold_raw = (self.threshold_raw & 0xFF00) | data
        elif address == ADDRESS_THRESHOLD_HIGH:
            self.threshold_raw = (self.threshold_raw & 0x00FF) | (data << 8)
        elif ADDRESS_GAIN <= address < ADDRESS_GAIN + CHANNELS:
            self.gains[address - ADDRESS_GAIN] = data

    def copy(self):
        return Registers(self.control, self.threshold_raw, list(self.gains))


# Gradient and pixel channels

def pixel_channels(image):
    p = np.asarray(image, dtype=np.int64)
    height, width = p.shape
    gx = np.zeros_like(p)
    gy = np.zeros_like(p)
    gx[2:, 2:] = p[1:-1, 2:] - p[1:-1, :-2]
    gy[2:, 2:] = p[2:, 1:-1] - p[:-2, 1:-1]
    magnitude = (np.abs(gx) + np.abs(gy)) >> 1

    # Fold the orientation to 0 to 180 degrees
    flip = (gx < 0) | ((gx == 0) & (gy < 0))
    ax = np.where(flip, -gx, gx)
    fy = np.where(flip, -gy, gy)
    ay = np.abs(fy)
    sector = np.where(64 * ay < 37 * ax, 0, np.where(64 * ay < 111 * ax, 1, 2))
    bins = np.where(fy >= 0, sector, 5 - sector)

    channels = np.zeros((CHANNELS, height, width), dtype=np.int64)
    channels[0] = p
    channels[1] = magnitude
    for b in range(6):
        channels[2 + b] = np.where(bins == b, magnitude, 0)
    return channels


# Cells of the three octaves

def octave0_cells(image):
    channels = pixel_channels(image)
    rows = channels.shape[1] >> 2
    columns = channels.shape[2] >> 2
    blocks = channels[:, :4 * rows, :].reshape(CHANNELS, rows, 4, columns, 4)
    return blocks.sum(axis=(2, 4)) >> 4


def decimate(cells, gains):
    rows = cells.shape[1] >> 1
    even = cells[:, 0:2 * rows:2, :]
    odd = cells[:, 1:2 * rows:2, :]
    top = (even[:, :, 0::2] + even[:, :, 1::2]) >> 1
    bottom = (odd[:, :, 0::2] + odd[:, :, 1::2]) >> 1
    gain = np.array(gains, dtype=np.int64).reshape(CHANNELS, 1, 1)
    return np.minimum(255, ((top + bottom) * gain + 128) >> 8)


def octave_cells(image, gains):
    """Cells (channel, row, column) of octaves 0, 1 and 2 from the complete lines."""
    cells = [octave0_cells(image)]
    for _ in range(1, OCTAVES):
        cells.append(decimate(cells[-1], gains))
    return cells


# Block transform

def block_sets(cells, rows_done=8):
    """Coefficient sets (channel, block row, block column, zigzag index).

    With rows_done below 8 the sets are the partial sums after that many
    cell rows of each block row, as the column accumulators hold them.
    """
    channels, rows, columns = cells.shape
    block_rows = (rows + 7) >> 3
    v = np.zeros((channels, block_rows * 8, columns), dtype=np.int64)
    v[:, :rows, :] = cells
    v = v.reshape(channels, block_rows, 8, columns >> 3, 8)[:, :, :rows_done]
    b1 = np.array(B1, dtype=np.int64)
    b2 = np.array(B2, dtype=np.int64)

    # Transform each cell row
    s0 = v.sum(axis=4)
    s1 = (v * b1).sum(axis=4)

    # Sum the columns, truncating every term
    row_b1 = b1[:rows_done].reshape(1, 1, rows_done, 1)
    row_b2 = b2[:rows_done].reshape(1, 1, rows_done, 1)
    dc = s0.sum(axis=2)
    ac01 = (s1 >> 3).sum(axis=2)
    ac10 = ((row_b1 * s0) >> 3).sum(axis=2)
    ac20 = ((row_b2 * s0) >> 3).sum(axis=2)
    ac11 = ((row_b1 * s1) >> 3).sum(axis=2)
    return np.stack([dc, ac01, ac10, ac20, ac11], axis=-1)


def block_set(cells, channel, block_column, block_row):
    """The five coefficients (DC, AC01, AC10, AC20, AC11) of one block."""
    sets = block_sets(cells[channel:channel + 1])
    return tuple(int(value) for value in sets[0, block_row, block_column])


def pack_set(coefficients):
    dc, ac01, ac10, ac20, ac11 = coefficients
    return ((ac11 & 0xFFF) << 52) | ((ac20 & 0xFFF) << 40) | ((ac10 & 0xFFF) << 28) \
        | ((ac01 & 0xFFF) << 16) | (dc & 0xFFFF)


def unpack_set(word):
    return (word & 0xFFFF, signed(word >> 16, 12), signed(word >> 28, 12),
            signed(word >> 40, 12), signed(word >> 52, 12))


# Node values

def node_value(coefficients, x, y):
    dc, ac01, ac10, ac20, ac11 = coefficients
    n = 4 * dc + 14 * B1[x] * ac01 + 14 * B1[y] * ac10 + 13 * B2[y] * ac20 \
        + 6 * B1[x] * B1[y] * ac11
    return min(255, max(0, n >> 8))


def rebuild(sets):
    """Node values (channel, cell row, cell column) of a whole octave."""
    channels, block_rows, block_columns, _ = sets.shape
    b1 = np.array(B1, dtype=np.int64)
    b2 = np.array(B2, dtype=np.int64)
    column_b1 = b1.reshape(1, 1, 1, 1, 8)
    row_b1 = b1.reshape(1, 1, 8, 1, 1)
    row_b2 = b2.reshape(1, 1, 8, 1, 1)
    dc, ac01, ac10, ac20, ac11 = (sets[:, :, None, :, None, i] for i in range(5))
    n = 4 * dc + 14 * column_b1 * ac01 + 14 * row_b1 * ac10 + 13 * row_b2 * ac20 \
        + 6 * column_b1 * row_b1 * ac11
    values = np.clip(n >> 8, 0, 255)
    return values.reshape(channels, block_rows * 8, block_columns * 8)


# Tree table

@dataclass(frozen=True)
class Tree:
    features: tuple
    thresholds: tuple
    leaves: tuple


def tree_word(tree):
    word = 0
    for n in range(7):
        word |= ((tree.features[n] << 8) | tree.thresholds[n]) << (18 * n)
    for m in range(8):
        word |= (tree.leaves[m] & 0xFF) << (126 + 8 * m)
    return word


def tree_from_word(word):
    features = tuple((word >> (18 * n + 8)) & 0x3FF for n in range(7))
    thresholds = tuple((word >> (18 * n)) & 0xFF for n in range(7))
    leaves = tuple(signed(word >> (126 + 8 * m), 8) for m in range(8))
    return Tree(features, thresholds, leaves)


def table_bytes(trees):
    return b"".join(tree_word(tree).to_bytes(TREE_BYTES, "little") for tree in trees)


def trees_from_table(table):
    return [tree_from_word(int.from_bytes(table[k * TREE_BYTES:(k + 1) * TREE_BYTES], "little"))
            for k in range(TREES)]


def feature_cell(feature):
    """Channel, cell column and cell row inside the window of a feature index."""
    return feature >> 7, (feature >> 4) & 7, feature & 15


# Trees and cascade

def tree_leaf(tree, value_of):
    b0 = int(value_of(tree.features[0]) >= tree.thresholds[0])
    node = 1 + b0
    b1 = int(value_of(tree.features[node]) >= tree.thresholds[node])
    node = 3 + 2 * b0 + b1
    b2 = int(value_of(tree.features[node]) >= tree.thresholds[node])
    return tree.leaves[4 * b0 + 2 * b1 + b2]


def window_trees(trees, values, wx, wy, threshold):
    """Trees evaluated, final score and detection of one window.

    values is indexed [channel][cell row][cell column], as from rebuild().
    """
    def value_of(feature):
        return values[feature >> 7][wy + (feature & 15)][wx + ((feature >> 4) & 7)]

    score = 0
    for k, tree in enumerate(trees):
        score += tree_leaf(tree, value_of)
        if score < threshold:
            return k + 1, score, False
    return len(trees), score, True


# Window positions and release order

def window_columns(cell_columns):
    return max(0, cell_columns - WINDOW_COLUMNS + 1)


def window_rows(cell_rows):
    return max(0, cell_rows - WINDOW_ROWS + 1)


def octave_cell_rows(complete_lines):
    rows = [complete_lines >> 2]
    for _ in range(1, OCTAVES):
        rows.append(rows[-1] >> 1)
    return rows


def octave_cell_columns(width):
    return [width >> (octave + 2) for octave in range(OCTAVES)]


def taken_block_rows(cell_rows):
    """Block rows (octave, block row) in the order the scheduler takes them."""
    taken = []
    for k in range(cell_rows[0] >> 3):
        taken.append((0, k))
        if k % 2 == 1:
            taken.append((1, (k - 1) >> 1))
        if k % 4 == 3:
            taken.append((2, (k - 3) >> 2))

    # Close the partial last block rows at the end of the frame
    for octave, rows in enumerate(cell_rows):
        if rows & 7:
            taken.append((octave, rows >> 3))
    return taken


def release_order(cell_rows):
    """Window rows (octave, row) in the order they are released."""
    order = []
    next_row = [0] * OCTAVES
    for octave, block_row in taken_block_rows(cell_rows):
        last_row = cell_rows[octave] - WINDOW_ROWS
        while next_row[octave] <= last_row and (next_row[octave] + 15) >> 3 <= block_row:
            order.append((octave, next_row[octave]))
            next_row[octave] += 1
    return order


# Records

KIND_DETECTION = 0
KIND_REJECTED = 1
KIND_TRAILER = 3


def window_record(kind, octave, wx, wy, trees, score, frame_number):
    return (kind << 62) | (octave << 60) | (wx << 52) | (wy << 45) | (trees << 35) \
        | ((score & 0x3FFFF) << 17) | frame_number


def trailer_record(flags, detections, frame_number):
    return (KIND_TRAILER << 62) | (flags << 32) | (detections << 16) | frame_number


# Frames

@dataclass
class Frame:
    number: int
    width: int
    height: int
    registers: Registers
    trees: list
    flags: int = 0
    lines: list = field(default_factory=list)
    line: bytearray = field(default_factory=bytearray)


@dataclass
class FrameResult:
    number: int
    flags: int
    lines: int
    detections: int
    rows: list          # (octave, window row, trees of each window from left to right)

    @property
    def positions(self):
        return sum(len(depths) for _, _, depths in self.rows)

    def group_depths(self, lanes=LANES):
        """Trees run by each lane group, the deepest window of the group."""
        return [max(depths[g:g + lanes]) for _, _, depths in self.rows
                for g in range(0, len(depths), lanes)]


def frame_values(lines, width, gains):
    image = np.frombuffer(b"".join(lines), dtype=np.uint8).reshape(len(lines), width)
    return [rebuild(block_sets(cells)).tolist() for cells in octave_cells(image, gains)]


def decide_frame(frame, lanes=LANES):
    """Records of a finished frame, trailer last, and its statistics."""
    records = []
    rows = []
    detections = 0
    flags = frame.flags
    if frame.trees is None:
        flags |= FLAG_NO_MODEL
    else:
        values = frame_values(frame.lines, frame.width, frame.registers.gains)
        threshold = frame.registers.threshold
        columns = octave_cell_columns(frame.width)
        for octave, wy in release_order(octave_cell_rows(len(frame.lines))):
            depths = []
            count = window_columns(columns[octave])
            for first in range(0, count, lanes):

                # Decide the group, then send its records in lane order
                group = [(wx,) + window_trees(frame.trees, values[octave], wx, wy, threshold)
                         for wx in range(first, min(first + lanes, count))]
                for wx, trees, score, detected in group:
                    depths.append(trees)
                    if detected:
                        detections += 1
                        kind = KIND_DETECTION
                    elif frame.registers.record_all:
                        kind = KIND_REJECTED
                    else:
                        continue
                    records.append((False, window_record(kind, octave, wx, wy, trees, score,
                                                         frame.number)))
            rows.append((octave, wy, depths))
    records.append((True, trailer_record(flags, detections, frame.number)))
    return records, FrameResult(frame.number, flags, len(frame.lines), detections, rows)


# Stream operations, as in the case files

@dataclass(frozen=True)
class Beat:
    dest: int
    user: bool
    last: bool
    data: int
    wait: int = 0


@dataclass(frozen=True)
class Idle:
    cycles: int


@dataclass(frozen=True)
class Reset:
    which: int
    cycles: int = 8


@dataclass(frozen=True)
class Drain:
    pass


@dataclass(frozen=True)
class Ready:
    mode: int


# Packets

def frame_beats(lines, blanking=0, start=True, first_wait=0, unfinished=b""):
    """Beats of a frame, one line each entry, then the pixels of an unfinished line.

    Lines may differ in length. A beat's wait holds the blanking before each line.
    """
    beats = []
    for y, line in enumerate(lines):
        for x, value in enumerate(line):
            if x == 0:
                wait = first_wait if y == 0 else blanking
            else:
                wait = 0
            beats.append(Beat(DEST_PIXELS, start and x == 0 and y == 0, x == len(line) - 1,
                              int(value), wait))
    for x, value in enumerate(unfinished):
        beats.append(Beat(DEST_PIXELS, start and x == 0 and not lines, False, int(value),
                          blanking if x == 0 and lines else 0))
    return beats


def packet_beats(dest, data, wait=0):
    return [Beat(dest, i == 0, i == len(data) - 1, value, wait if i == 0 else 0)
            for i, value in enumerate(data)]


def size_packet(width, height):
    return packet_beats(DEST_SIZE, [width & 0xFF, width >> 8, height & 0xFF, height >> 8])


def register_packet(writes):
    data = []
    for address, value in writes:
        data += [address, value]
    return packet_beats(DEST_REGISTERS, data)


def model_packet(trees, beats=MODEL_BEATS):
    return packet_beats(DEST_MODEL, table_bytes(trees)[:beats])


# Stream decoder and engine

@dataclass
class Packet:
    dest: int
    dropped: bool = False
    data: bytearray = field(default_factory=bytearray)
    count: int = 0


class Engine:
    """The engine seen from its ports, from a core and pixel reset on."""

    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.table = bytearray(MODEL_BEATS)
        self.output = []
        self.results = []
        self.core_reset()

    # Resets

    def core_reset(self):
        # Records of frames that ended before the reset stay in the output. The engine
        # loses those still in the lanes or the output buffer, so a case lets them drain.
        self.registers = Registers()
        self.width = RESET_WIDTH
        self.height = RESET_HEIGHT
        self.model_valid = False
        self.frame_number = 0
        self.pending_flags = FLAG_CORE_RESET
        self.frame = None
        self.packet = None

    def pix_reset(self):
        # A model packet in flight leaves the model invalid, as its first beat cleared it
        if self.frame is not None:
            self.end_frame(FLAG_SHORT_FRAME)
        self.packet = None

    def reset(self, which):
        if which & RESET_CORE:
            self.core_reset()
        else:
            self.pix_reset()

    # Beats

    def raise_flag(self, flag):
        if self.frame is not None:
            self.frame.flags |= flag
        else:
            self.pending_flags |= flag

    def beat(self, dest, user, last, data):
        if user:
            if self.packet is not None:
                self.close_packet(complete=False)
            if dest == DEST_PIXELS:
                self.start_frame()
            else:
                self.open_packet(dest)

        if dest == DEST_PIXELS:
            if self.frame is None:
                self.raise_flag(FLAG_STRAY_BEATS)
            else:
                self.pixel(data, last)
        elif self.packet is not None and self.packet.dest == dest:
            self.packet_byte(data, last)
        else:
            self.raise_flag(FLAG_STRAY_BEATS)

    # Frames

    def start_frame(self):
        if self.frame is not None:
            self.end_frame(FLAG_SHORT_FRAME)
        trees = trees_from_table(self.table) if self.model_valid else None
        self.frame = Frame(self.frame_number, self.width, self.height, self.registers.copy(), trees,
                           self.pending_flags)
        self.pending_flags = 0
        self.frame_number = (self.frame_number + 1) & 0xFFFF

    def pixel(self, data, last):
        frame = self.frame
        if len(frame.line) < frame.width:
            frame.line.append(data)
        else:
            frame.flags |= FLAG_LINE_SURPLUS
        if not last:
            return

        # Pad a short line with zeros
        if len(frame.line) < frame.width:
            frame.flags |= FLAG_LINE_PADDED
            frame.line.extend(bytes(frame.width - len(frame.line)))
        frame.lines.append(bytes(frame.line))
        frame.line = bytearray()
        if len(frame.lines) == frame.height:
            self.end_frame(0)

    def end_frame(self, flag):
        frame = self.frame
        self.frame = None
        frame.flags |= flag

        # Keep a line that has its W pixels but no TLAST yet
        if len(frame.line) == frame.width and len(frame.lines) < frame.height:
            frame.lines.append(bytes(frame.line))
        records, result = decide_frame(frame, self.lanes)
        self.output.extend(records)
        self.results.append(result)

    # Configuration packets

    def open_packet(self, dest):
        self.packet = Packet(dest)
        if dest == DEST_MODEL:
            if self.frame is not None:
                self.packet.dropped = True
                self.frame.flags |= FLAG_MODEL_IN_FRAME
            else:
                self.model_valid = False

    def packet_byte(self, data, last):
        packet = self.packet
        if packet.dest == DEST_REGISTERS:
            if packet.count & 1:
                self.registers.write(packet.data[-1], data)
            packet.data.append(data)
        elif packet.dest == DEST_SIZE:
            packet.data.append(data)
        elif not packet.dropped and packet.count < MODEL_BEATS:
            self.table[packet.count] = data
        packet.count += 1
        if last:
            self.close_packet(complete=True)

    def close_packet(self, complete):
        packet = self.packet
        self.packet = None
        if packet.dest == DEST_SIZE:
            data = packet.data
            width = data[0] | (data[1] << 8) if len(data) == 4 else 0
            height = data[2] | (data[3] << 8) if len(data) == 4 else 0
            if complete and legal_size(width, height):
                self.width = width
                self.height = height
            else:
                self.raise_flag(FLAG_BAD_SIZE)
        elif packet.dest == DEST_MODEL and not packet.dropped:
            self.model_valid = complete and packet.count == MODEL_BEATS


def run(operations, lanes=LANES):
    """Feed stream operations to a freshly reset engine and return it."""
    engine = Engine(lanes)
    for operation in operations:
        if isinstance(operation, Beat):
            engine.beat(operation.dest, operation.user, operation.last, operation.data)
        elif isinstance(operation, Reset):
            engine.reset(operation.which)
    return engine
