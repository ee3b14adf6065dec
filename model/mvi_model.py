import zlib
from dataclasses import dataclass, field as dataclass_field

import numpy as np

QDMAX = 63
EDMAX = 31
COST_START = 4095
FIELD_STRIDE = 60
QWORDS_STRIDE = 18
EWORDS_STRIDE = 8
WEIGHTS = (0, 37, 73, 110, 146, 183, 219, 256)

QUARTER_CANDIDATES = ("U", "T", "C", "U+1", "U-1", "L", "L+1", "L-1", "L+2", "L-2")


# GEOMETRY

@dataclass(frozen=True)
class Geometry:
    width: int
    height: int

    def __post_init__(self):
        if self.width % 64 or not 64 <= self.width <= 1920:
            raise ValueError(f"width {self.width} is not a multiple of 64 in 64..1920")
        if self.height % 8 or not 16 <= self.height <= 1080:
            raise ValueError(f"height {self.height} is not a multiple of 8 in 16..1080")

    @property
    def wq(self):
        return self.width // 4

    @property
    def hq(self):
        return self.height // 4

    @property
    def nbx(self):
        return self.width // 16

    @property
    def nby(self):
        return -(-self.hq // 4)

    @property
    def we(self):
        return self.width // 8

    @property
    def he(self):
        return self.height // 8

    @property
    def nex(self):
        return self.width // 32

    @property
    def ney(self):
        return -(-self.he // 4)

    @property
    def nwq(self):
        return (self.wq - 4) // 28 + 1

    @property
    def nwe(self):
        return -(-self.we // 32)

    @property
    def panel_width(self):
        return 2 * self.width

    @property
    def panel_lines(self):
        return 2 * self.height


# PIXELS

def split_rgb(pixels):
    pixels = np.asarray(pixels, dtype=np.int64)
    return (pixels >> 20) & 1023, (pixels >> 10) & 1023, pixels & 1023


def luma(picture):
    red, green, blue = split_rgb(picture)
    return (77 * red + 150 * green + 29 * blue) >> 10


# STREAM INPUT

@dataclass
class Beat:
    data: int                   # tdata[63:0]
    last: bool = False
    user: bool = False


@dataclass
class StreamErrors:
    short_row: bool = False
    long_row: bool = False
    short_frame: bool = False
    long_frame: bool = False

    def word(self):
        return (int(self.short_row) | int(self.long_row) << 1
                | int(self.short_frame) << 2 | int(self.long_frame) << 3)


def pack_beat(first, second):
    return (int(first) & 0x3FFFFFFF) | (int(second) & 0x3FFFFFFF) << 32


def picture_beats(picture):
    """Well-formed beats of one frame, tuser on the first and tlast on each row end."""
    beats = []
    rows, width = picture.shape
    for y in range(rows):
        for b in range(width // 2):
            beats.append(Beat(pack_beat(picture[y, 2 * b], picture[y, 2 * b + 1]),
                              last=(b == width // 2 - 1), user=(y == 0 and b == 0)))
    return beats


def receive_stream(beats, sizes):
    """Frames that a stream input delivers to its consumer.

    sizes[k] is the (width, height) of the k-th frame started. Returns the
    completed frames (height x width arrays of 30-bit pixels) and the sticky
    errors. A frame still open at the end of the beats is not delivered.
    """
    errors = StreamErrors()
    frames = []
    frame = None
    started = False
    width = height = 0
    row = column = 0
    last_pixel = 0
    dropping_row = False

    for beat in beats:
        # frame start
        if beat.user:
            if frame is not None:
                if row < height:
                    frame[row, column:] = last_pixel
                    frame[row + 1:, :] = last_pixel
                    errors.short_frame = True
                frames.append(frame)
            if len(frames) >= len(sizes):
                frame = None
                break
            started = True
            width, height = sizes[len(frames)]
            frame = np.zeros((height, width), dtype=np.int64)
            row = column = 0
            dropping_row = False

        if frame is None:
            if started:
                errors.long_frame = True
            continue

        # The last row of a frame stays open until its tlast, so that beats
        # dropped from it count as a long row and not as a long frame.
        if dropping_row:
            errors.long_row = True
            if beat.last:
                dropping_row = False
                if row == height:
                    frames.append(frame)
                    frame = None
            continue

        # Pads and fills repeat the last pixel stored in the frame. Pixels of
        # dropped beats never count as received.
        frame[row, column] = beat.data & 0x3FFFFFFF
        frame[row, column + 1] = (beat.data >> 32) & 0x3FFFFFFF
        last_pixel = frame[row, column + 1]
        column += 2

        # A full row without tlast drops what follows up to the next tlast,
        # which is normally the whole next row. The long row error is set
        # only when a beat is actually dropped.
        if column == width:
            row += 1
            column = 0
            dropping_row = not beat.last
        elif beat.last:
            frame[row, column:] = last_pixel
            errors.short_row = True
            row += 1
            column = 0

        if row == height and not dropping_row:
            frames.append(frame)
            frame = None

    return frames, errors


# PYRAMID

def quarter_image(y_plane, geometry):
    """Quarter luma with its pad rows, 4 NBy rows of Wq pixels."""
    g = geometry
    q = y_plane.reshape(g.hq, 4, g.wq, 4).sum(axis=(1, 3)) >> 4
    pad = np.repeat(q[-1:, :], 4 * g.nby - g.hq, axis=0)
    return np.vstack([q, pad]).astype(np.int64)


def eighth_image(q, geometry):
    """Eighth luma with its pad rows, 4 NEy rows of We pixels."""
    g = geometry
    core = q[:2 * g.he, :].reshape(g.he, 2, g.we, 2).sum(axis=(1, 3)) >> 2
    pad = np.repeat(core[-1:, :], 4 * g.ney - g.he, axis=0)
    return np.vstack([core, pad]).astype(np.int64)


def _bank_word(row, first, count):
    pixels = [int(row[min(first + k, len(row) - 1)]) for k in range(count)]
    return sum(p << (8 * k) for k, p in enumerate(pixels))


def quarter_words(q, geometry):
    """Words written to the quarter banks of one view, in row order.

    Returns (row, bank, address, data) tuples, data a 256-bit integer.
    """
    words = []
    for r in range(q.shape[0]):
        slot = (r // 4) % 3
        for w in range(geometry.nwq):
            words.append((r, r % 4, slot * QWORDS_STRIDE + w, _bank_word(q[r], 28 * w, 32)))
    return words


def eighth_words(e, geometry):
    """Words written to the eighth bank of one view, as (row, address, data)."""
    words = []
    for r in range(e.shape[0]):
        slot = r % 8
        for w in range(geometry.nwe):
            words.append((r, slot * EWORDS_STRIDE + w, _bank_word(e[r], 32 * w, 32)))
    return words


# COARSE ESTIMATION

def coarse_range(direction, ex, geometry):
    if direction == "lr":
        return min(EDMAX, 4 * ex)
    return min(EDMAX, geometry.we - 4 - 4 * ex)


def coarse_search(e_left, e_right, direction, geometry):
    """Coarse winners (NEy x NEx) of one direction with per-block candidate records."""
    g = geometry
    reference, candidate_view = (e_left, e_right) if direction == "lr" else (e_right, e_left)
    winners = np.zeros((g.ney, g.nex), dtype=np.int64)
    records = {}
    for ey in range(g.ney):
        for ex in range(g.nex):
            top = coarse_range(direction, ex, g)
            raw = tuple(range(top + 1))
            block = reference[4 * ey:4 * ey + 4, 4 * ex:4 * ex + 4]
            best = COST_START
            win = 0
            tried = []
            for k, value in enumerate(raw):
                d = min(max(value, 0), top)
                column = 4 * ex - d if direction == "lr" else 4 * ex + d
                window = candidate_view[4 * ey:4 * ey + 4, column:column + 4]
                cost = int(np.abs(block - window).sum())
                tried.append((k, value, d, cost))
                if cost < best:
                    best = cost
                    win = k
            winners[ey, ex] = tried[win][2]
            records[(ex, ey)] = tried
    return winners, records


# QUARTER ESTIMATION

@dataclass
class BlockResult:
    candidates: list            # (index, raw value, clamped d, cost)
    best: int
    next: int
    win: int

    @property
    def winner(self):
        return self.candidates[self.win][2]


def quarter_range(direction, bx, geometry):
    if direction == "lr":
        return min(QDMAX, 4 * bx)
    return min(QDMAX, geometry.wq - 4 - 4 * bx)


def previous_disparity(previous_field, direction, bx, by):
    """Candidate T of block (bx, by) from the latest valid field.

    A block outside the latest field's own frame size gets 0, because that
    field holds no entry for it.
    """
    if previous_field is None:
        return 0
    if by >= previous_field.shape[0] or bx >= previous_field.shape[1]:
        return 0
    entry = int(previous_field[by, bx])
    return (entry >> 8) & 0xFF if direction == "lr" else entry & 0xFF


def quarter_search(q_left, q_right, coarse_winners, previous_field, direction, geometry):
    """Quarter winners (NBy x NBx) of one direction and the BlockResult of every block."""
    g = geometry
    reference, candidate_view = (q_left, q_right) if direction == "lr" else (q_right, q_left)
    winners = np.zeros((g.nby, g.nbx), dtype=np.int64)
    results = {}
    for by in range(g.nby):
        for bx in range(g.nbx):
            top = quarter_range(direction, bx, g)
            coarse = 2 * int(coarse_winners[by // 2, bx // 2])
            upper = int(winners[by - 1, bx]) if by > 0 else coarse
            temporal = previous_disparity(previous_field, direction, bx, by)
            left = int(winners[by, bx - 1]) if bx > 0 else 0
            raw = (upper, temporal, coarse, upper + 1, upper - 1,
                   left, left + 1, left - 1, left + 2, left - 2)
            block = reference[4 * by:4 * by + 4, 4 * bx:4 * bx + 4]
            best = next_best = COST_START
            win = 0
            tried = []
            for k, value in enumerate(raw):
                d = min(max(value, 0), top)
                column = 4 * bx - d if direction == "lr" else 4 * bx + d
                window = candidate_view[4 * by:4 * by + 4, column:column + 4]
                cost = int(np.abs(block - window).sum())
                tried.append((k, value, d, cost))
                if cost < best:
                    next_best = best
                    best = cost
                    win = k
                elif cost < next_best:
                    next_best = cost
            result = BlockResult(tried, best, next_best, win)
            winners[by, bx] = result.winner
            results[(bx, by)] = result
    return winners, results


# CONSISTENCY CHECK AND FIELD

def consistency(lr_winners, rl_winners, lr_results, cons_thr, amb_thr, geometry):
    """Field entries (NBy x NBx) of 19 bits {occ_l, occ_r, amb, dL, dR}."""
    g = geometry
    entries = np.zeros((g.nby, g.nbx), dtype=np.int64)
    for by in range(g.nby):
        for bx in range(g.nbx):
            d_left = int(lr_winners[by, bx])
            d_right = int(rl_winners[by, bx])
            bl = min(max((4 * bx + 2 - d_left) // 4, 0), g.nbx - 1)
            occ_r = abs(int(rl_winners[by, bl]) - d_left) > cons_thr
            br = min(max((4 * bx + 2 + d_right) // 4, 0), g.nbx - 1)
            occ_l = abs(int(lr_winners[by, br]) - d_right) > cons_thr
            result = lr_results[(bx, by)]
            amb = (result.next - result.best) <= amb_thr
            entries[by, bx] = (int(occ_l) << 18 | int(occ_r) << 17 | int(amb) << 16
                               | (d_left & 0xFF) << 8 | (d_right & 0xFF))
    return entries


def field_words(entries):
    """Field bank words of one pair as {(bank, address): 39-bit word}."""
    words = {}
    rows, columns = entries.shape
    for by in range(rows):
        for bx in range(columns):
            key = (by % 2, (by // 2) * FIELD_STRIDE + bx // 2)
            words[key] = words.get(key, 0) | int(entries[by, bx]) << (19 * (bx % 2))
    return words


# ESTIMATION FRAME

@dataclass
class Estimation:
    geometry: Geometry
    q_left: np.ndarray
    q_right: np.ndarray
    e_left: np.ndarray
    e_right: np.ndarray
    coarse: dict                # direction -> (winners, records)
    quarter: dict               # direction -> (winners, results)
    field: np.ndarray


def estimate(left, right, geometry, previous_field=None, cons_thr=2, amb_thr=16):
    """Run one estimation frame on received left and right pictures."""
    g = geometry
    q_left = quarter_image(luma(left), g)
    q_right = quarter_image(luma(right), g)
    e_left = eighth_image(q_left, g)
    e_right = eighth_image(q_right, g)
    coarse = {d: coarse_search(e_left, e_right, d, g) for d in ("lr", "rl")}
    quarter = {d: quarter_search(q_left, q_right, coarse[d][0], previous_field, d, g)
               for d in ("lr", "rl")}
    entries = consistency(quarter["lr"][0], quarter["rl"][0], quarter["lr"][1],
                          cons_thr, amb_thr, g)
    return Estimation(g, q_left, q_right, e_left, e_right, coarse, quarter, entries)


# RENDERING

def render_line(left, right, entries, slant, line, geometry):
    """Panel pixels {2'b0, R, G, B} of panel line `line`, Wp values."""
    g = geometry
    y = line // 2
    s = np.arange(3 * g.panel_width, dtype=np.int64)
    x = s // 3
    c = s % 3
    weight = np.asarray(WEIGHTS, dtype=np.int64)[(s + slant * line) % 8]

    if entries is None:
        entry = np.zeros_like(s)
    else:
        entry = entries[y // 16, x // 32].astype(np.int64)
    occ_l = (entry >> 18) & 1
    occ_r = (entry >> 17) & 1
    d = 4 * ((entry >> 8) & 0xFF)

    limit = 16 * (g.width - 1)
    p_left = np.clip(8 * x + ((weight * d) >> 4), 0, limit)
    p_right = np.clip(8 * x - (((256 - weight) * d) >> 4), 0, limit)

    def sample(row, position):
        i = position >> 4
        f = position & 15
        i1 = np.minimum(i + 1, g.width - 1)
        shift = 20 - 10 * c
        a = (row[i] >> shift) & 1023
        b = (row[i1] >> shift) & 1023
        return (a * (16 - f) + b * f) >> 4

    s_left = sample(left[y].astype(np.int64), p_left)
    s_right = sample(right[y].astype(np.int64), p_right)
    blend = (s_left * (256 - weight) + s_right * weight) >> 8
    value = np.where((occ_r == 1) & (occ_l == 0), s_left,
                     np.where((occ_l == 1) & (occ_r == 0), s_right, blend))

    subpixels = value.reshape(g.panel_width, 3)
    return subpixels[:, 0] << 20 | subpixels[:, 1] << 10 | subpixels[:, 2]


def panel_beats(line_pixels):
    """128-bit tdata of the beats of one panel line, pixel 4j+k in bits [32k+31:32k]."""
    pixels = [int(p) for p in line_pixels]
    return [sum(pixels[4 * j + k] << (32 * k) for k in range(4))
            for j in range(len(pixels) // 4)]


def line_crc(line_pixels):
    """CRC-32 over the 16 bytes of every beat, lowest byte first, beats in order."""
    return zlib.crc32(np.asarray(line_pixels, dtype="<u4").tobytes())


@dataclass
class Render:
    geometry: Geometry
    crcs: list
    lines: list = dataclass_field(default_factory=list)


def render(left, right, entries, geometry, slant=1, keep_lines=False):
    """Render one frame. entries is the field it uses, or None for no valid field."""
    crcs = []
    lines = []
    for line in range(geometry.panel_lines):
        pixels = render_line(left, right, entries, slant, line, geometry)
        crcs.append(line_crc(pixels))
        if keep_lines:
            lines.append(pixels)
    return Render(geometry, crcs, lines)
