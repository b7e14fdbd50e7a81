#!/usr/bin/env python3
"""Adhafera-LTM reference model"""

import numpy as np

# Grid and bus sizes
LANES = 4
BINS = 8
COLUMNS = 8
ROWS = 16
KNOTS = 17
Z_MAX = (BINS - 1) * 256
UNITY = 4096

# Register map
ID_VALUE = 0x4C544D08
ADDR_ID = 0x000
ADDR_CONTROL = 0x004
ADDR_STATUS = 0x008
ADDR_WIDTH = 0x010
ADDR_HEIGHT = 0x014
ADDR_CURVE = (0x100, 0x180, 0x200)
KNOT_MASK = (0x1FF, 0x1FF, 0xFFF)

STATUS_COMMIT_PENDING = 1 << 0
STATUS_GAINS_VALID = 1 << 1
STATUS_FRAME_ACTIVE = 1 << 2
STATUS_FRAME_ERROR = 1 << 8
STATUS_COMMIT_ERROR = 1 << 9

OKAY = 0
SLVERR = 2


def reset_config():
    return {
        "width": 1024,
        "height": 2560,
        "curves": [[256] * KNOTS, [256] * KNOTS, [112 * k for k in range(KNOTS)]],
    }


def config_registers(config):
    """Register writes, as (address, value), that set a configuration."""
    writes = [(ADDR_WIDTH, config["width"]), (ADDR_HEIGHT, config["height"])]
    for curve in range(3):
        for k in range(KNOTS):
            writes.append((ADDR_CURVE[curve] + 4 * k, config["curves"][curve][k]))
    return writes


def geometry_valid(width, height):
    return (32 <= width <= 1024 and width % 8 == 0
            and 16 <= height <= 2560 and height % 16 == 0)


# Pyramid

def reduce(image):
    height, width = image.shape
    padded = np.pad(image, 1, mode="edge")
    rows = (padded[0:height:2, :] + 2 * padded[1:height + 1:2, :]
            + padded[2:height + 2:2, :])
    total = rows[:, 0:width:2] + 2 * rows[:, 1:width + 1:2] + rows[:, 2:width + 2:2]
    return (total + 8) >> 4


def expand(image):
    height, width = image.shape
    right = np.concatenate([image[:, 1:], image[:, -1:]], axis=1)
    down = np.concatenate([image[1:, :], image[-1:, :]], axis=0)
    diagonal = np.concatenate([right[1:, :], right[-1:, :]], axis=0)
    out = np.empty((2 * height, 2 * width), dtype=np.int64)
    out[0::2, 0::2] = image
    out[0::2, 1::2] = (image + right + 1) >> 1
    out[1::2, 0::2] = (image + down + 1) >> 1
    out[1::2, 1::2] = (image + right + down + diagonal + 2) >> 2
    return out


def bands(stripe):
    """Detail, mid and base bands of one stripe (H by W)."""
    g0 = stripe.astype(np.int64)
    g1 = reduce(g0)
    g2 = reduce(g1)
    e1 = expand(g1)
    base = expand(expand(g2))
    return g0 - e1, e1 - base, base


# Remap

def curve(knots, value):
    knots = np.asarray(knots, dtype=np.int64)
    index = value >> 12
    fraction = value & 4095
    low = knots[index]
    high = knots[index + 1]
    return low + (((high - low) * fraction + 2048) >> 12)


def remap(config, detail, mid, base):
    r0, r1, r2 = config["curves"]
    e0 = curve(r0, np.abs(detail))
    e1 = curve(r1, np.abs(mid))
    z = np.minimum(curve(r2, base), Z_MAX)
    return e0, e1, z


# Splat

def splat(config, e0, e1, z):
    """Grid sums and counts of one stripe, indexed [column, row, bin]."""
    cell_width = config["width"] // COLUMNS
    cell_height = config["height"] // ROWS
    y, x = np.indices(z.shape)
    column = x // cell_width
    row = y // cell_height
    bin_index = np.minimum((z + 128) >> 8, BINS - 1)
    sum0 = np.zeros((COLUMNS, ROWS, BINS), dtype=np.int64)
    sum1 = np.zeros((COLUMNS, ROWS, BINS), dtype=np.int64)
    count = np.zeros((COLUMNS, ROWS, BINS), dtype=np.int64)
    cell = (column, row, bin_index)
    np.add.at(sum0, cell, e0)
    np.add.at(sum1, cell, e1)
    np.add.at(count, cell, 1)
    return sum0, sum1, count


# Finisher

def normalize(total, count):
    safe = np.maximum(count, 1)
    return np.where(count == 0, 256, total // safe)


def with_edge_columns(grids):
    """Grids of all lanes, each widened by the neighbours' edge columns (-1 and 8)."""
    wide = []
    for lane in range(LANES):
        west = grids[lane - 1][COLUMNS - 1] if lane > 0 else grids[lane][0]
        east = grids[lane + 1][0] if lane < LANES - 1 else grids[lane][COLUMNS - 1]
        wide.append(np.concatenate([west[None], grids[lane], east[None]], axis=0))
    return wide


def blur3(padded, axis):
    length = padded.shape[axis] - 2
    a = np.take(padded, range(0, length), axis=axis)
    b = np.take(padded, range(1, length + 1), axis=axis)
    c = np.take(padded, range(2, length + 2), axis=axis)
    return (a + 2 * b + c + 2) >> 2


def blur(wide):
    """Blur a widened grid on columns, then rows, then bins."""
    grid = blur3(wide, 0)
    grid = blur3(np.pad(grid, ((0, 0), (1, 1), (0, 0)), mode="edge"), 1)
    grid = blur3(np.pad(grid, ((0, 0), (0, 0), (1, 1)), mode="edge"), 2)
    return grid


def gain_map(energy):
    s = 768 - energy
    return (128 + (s & 127)) << ((s >> 7) + 1)


def finish(sums):
    """Gains of every lane from the grids of one frame: list of (g0, g1)."""
    n0 = [normalize(sum0, count) for sum0, _, count in sums]
    n1 = [normalize(sum1, count) for _, sum1, count in sums]
    g0 = [gain_map(blur(wide)) for wide in with_edge_columns(n0)]
    g1 = [gain_map(blur(wide)) for wide in with_edge_columns(n1)]
    return list(zip(g0, g1))


def unity_gains():
    ones = np.full((COLUMNS, ROWS, BINS), UNITY, dtype=np.int64)
    return [(ones, ones) for _ in range(LANES)]


# Slicer

def reciprocals(width, height):
    return (1 << 23) // (width // COLUMNS), (1 << 23) // (height // ROWS)


def weights(position, cell, reciprocal):
    u = 2 * position + 1 - cell
    first = u // (2 * cell)
    offset = u - 2 * cell * first
    return first, (offset * reciprocal) >> 16


def lerp(a, b, w):
    return a + (((b - a) * w + 128) >> 8)


def slice_gain(wide, x, y, z, width, height):
    """Trilinear gain of every pixel from a gain grid widened to columns -1 .. 8."""
    rx, ry = reciprocals(width, height)
    c0, wx = weights(x, width // COLUMNS, rx)
    r0, wy = weights(y, height // ROWS, ry)
    b0 = z >> 8
    wb = z & 255
    b1 = np.minimum(b0 + 1, BINS - 1)
    rows = (np.clip(r0, 0, ROWS - 1), np.clip(r0 + 1, 0, ROWS - 1))
    columns = (c0 + 1, c0 + 2)
    q = []
    for row in rows:
        p = [lerp(wide[c, row, b0], wide[c, row, b1], wb) for c in columns]
        q.append(lerp(p[0], p[1], wx))
    return lerp(q[0], q[1], wy)


# Collapse

def collapse(detail, mid, base, g0, g1):
    out = base + ((mid * g1 + 2048) >> 12) + ((detail * g0 + 2048) >> 12)
    return np.clip(out, 0, 65535)


# Frame

def process_frame(config, frame, gains):
    """Tone-map one frame (H by 4 W); returns the output frame and the next gains.

    A frame cut to its first rows (a multiple of 4) gives exact output rows up
    to eight rows short of the cut, for a frame that is stopped early.
    """
    width = config["width"]
    height = config["height"]
    rows = frame.shape[0]
    assert frame.shape[1] == LANES * width and rows % 4 == 0 and rows <= height
    wide0 = with_edge_columns([g0 for g0, _ in gains])
    wide1 = with_edge_columns([g1 for _, g1 in gains])
    y, x = np.indices((rows, width))
    out = np.empty_like(frame, dtype=np.int64)
    sums = []
    for lane in range(LANES):
        stripe = frame[:, lane * width:(lane + 1) * width]
        detail, mid, base = bands(stripe)
        e0, e1, z = remap(config, detail, mid, base)
        sums.append(splat(config, e0, e1, z))
        gain0 = slice_gain(wide0[lane], x, y, z, width, height)
        gain1 = slice_gain(wide1[lane], x, y, z, width, height)
        out[:, lane * width:(lane + 1) * width] = collapse(detail, mid, base, gain0, gain1)
    return out, finish(sums)


# Test frames

KIND_TEXTURE = 0
KIND_IMPULSE = 1
KIND_GRADIENT = 2


def hash32(value):
    """lowbias32 integer hash, on uint32 arrays."""
    x = np.asarray(value, dtype=np.uint32)
    x = x ^ (x >> np.uint32(16))
    x = x * np.uint32(0x7FEB352D)
    x = x ^ (x >> np.uint32(15))
    x = x * np.uint32(0x846CA68B)
    return x ^ (x >> np.uint32(16))


def test_frame(kind, width, height, seed, param):
    """Input frame (H by 4 W) of a test case, as the testbench builds it."""
    y, x = np.indices((height, LANES * width), dtype=np.int64)
    index = (y * LANES * width + x + seed) & 0xFFFFFFFF
    with np.errstate(over="ignore"):
        noise = hash32(index.astype(np.uint32)).astype(np.int64)
    if kind == KIND_TEXTURE:
        step_x = param >> 16 & 0xFF
        step_y = param >> 8 & 0xFF
        bits = param & 0x1F
        rough = noise >> (32 - bits) if bits else 0
        return (x * step_x + y * step_y + rough) & 0xFFFF
    if kind == KIND_IMPULSE:
        frame = np.full((height, LANES * width), param & 0xFFFF, dtype=np.int64)
        frame[seed >> 16, seed & 0xFFFF] += 40000
        return frame
    if kind == KIND_GRADIENT:
        step = param >> 12 & 0xFFF
        bits = param >> 8 & 0xF
        offset = (param & 0xFF) << 8
        rough = (noise >> (32 - bits)) * x >> 8 if bits else 0
        return (offset + x * step + rough) & 0xFFFF
    raise ValueError(kind)


def frame_to_beats(frame, width):
    """Output beats (data, last, user) of a frame in stream order."""
    height = frame.shape[0]
    lanes = frame.reshape(height, LANES, width).astype(np.uint64)
    data = np.zeros((height, width), dtype=np.uint64)
    for lane in range(LANES):
        data |= lanes[:, lane, :] << np.uint64(16 * lane)
    beats = []
    for y in range(height):
        for x in range(width):
            beats.append((int(data[y, x]), int(x == width - 1), int(x == 0 and y == 0)))
    return beats


# Engine as seen at its ports

class Engine:
    """Registers, configuration copy, frame control and pixel path of ltm_top.

    The model is ordered by events, not cycles: a commit made while the lanes
    are between frames is copied at once, and a frame's output appears when
    its last input beat has been accepted.
    """

    def __init__(self):
        self.outputs = []
        self.frame_error = False
        self.reset_registers()
        self.reset_core()

    # Resets

    def reset_registers(self, copy_in_progress=False):
        self.working = reset_config()
        self.committed = reset_config()
        self.pending = False
        self.held_commit = False
        self.frame_error = False
        self.commit_error = False
        if copy_in_progress:
            self.active = reset_config()

    def reset_core(self):
        self.gains = unity_gains()
        self.gains_valid = False
        self.in_frame = False
        self.frame = None
        self.active = copy_config(self.committed)
        self.pending = False
        self.held_commit = False

    # Register port

    def write(self, address, data, strobe=0xF):
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)
        if address == ADDR_CONTROL:
            if data & mask & 1:
                return self.commit()
            return OKAY
        if address == ADDR_STATUS:
            clear = data & mask
            if clear & STATUS_FRAME_ERROR:
                self.frame_error = False
            if clear & STATUS_COMMIT_ERROR:
                self.commit_error = False
            return OKAY
        field = self.register_field(address)
        if field is not None:
            get, set_, width_mask = field
            set_(((get() & ~mask) | (data & mask)) & width_mask)
        return OKAY

    def read(self, address):
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_STATUS:
            return self.status()
        field = self.register_field(address)
        if field is None:
            return 0
        return field[0]()

    def register_field(self, address):
        working = self.working
        if address == ADDR_WIDTH:
            return (lambda: working["width"],
                    lambda v: working.__setitem__("width", v), 0x7FF)
        if address == ADDR_HEIGHT:
            return (lambda: working["height"],
                    lambda v: working.__setitem__("height", v), 0xFFF)
        for curve_index, base in enumerate(ADDR_CURVE):
            k, rest = divmod(address - base, 4)
            if rest == 0 and 0 <= k < KNOTS:
                knots = working["curves"][curve_index]
                return (lambda: knots[k], lambda v: knots.__setitem__(k, v),
                        KNOT_MASK[curve_index])
        return None

    def status(self):
        value = 0
        if self.pending:
            value |= STATUS_COMMIT_PENDING
        if self.gains_valid:
            value |= STATUS_GAINS_VALID
        if self.in_frame:
            value |= STATUS_FRAME_ACTIVE
        if self.frame_error:
            value |= STATUS_FRAME_ERROR
        if self.commit_error:
            value |= STATUS_COMMIT_ERROR
        return value

    def commit(self):
        """Commit the working set; a commit while one is pending is held."""
        if self.pending:
            self.held_commit = True
            return None
        return self.commit_now()

    def commit_now(self):
        if not geometry_valid(self.working["width"], self.working["height"]):
            self.commit_error = True
            return SLVERR
        self.committed = copy_config(self.working)
        self.pending = True
        self.copy_if_idle()
        return OKAY

    def copy_if_idle(self):
        """Copy the committed set to the lanes when they are between frames."""
        if self.in_frame or not self.pending:
            return None
        self.active = copy_config(self.committed)
        self.pending = False
        if self.held_commit:
            self.held_commit = False
            return self.commit_now()
        return None

    # Pixel port

    def beat(self, data, last, user):
        """Take one input beat; returns the response of a held commit, if any."""
        if not self.in_frame:
            if not user:
                self.frame_error = True
                return None
            self.start_frame()
        elif user:
            self.frame_error = True
        width = self.frame_config["width"]
        height = self.frame_config["height"]
        if bool(last) != (self.x == width - 1):
            self.frame_error = True
        for lane in range(LANES):
            self.frame[self.y, lane * width + self.x] = (data >> (16 * lane)) & 0xFFFF
        self.x += 1
        if self.x == width:
            self.x = 0
            self.y += 1
        if self.y == height:
            return self.end_frame()
        return None

    def start_frame(self):
        self.frame_config = copy_config(self.active)
        self.frame = np.zeros((self.frame_config["height"], LANES * self.frame_config["width"]),
                              dtype=np.int64)
        self.x = 0
        self.y = 0
        self.in_frame = True

    def end_frame(self):
        out, self.gains = process_frame(self.frame_config, self.frame, self.gains)
        self.outputs.append(out)
        self.gains_valid = True
        self.in_frame = False
        self.frame = None
        return self.copy_if_idle()

    def expected_frame(self, frame, config=None):
        """Output of a whole frame from the current state, leaving the state as it is."""
        out, _ = process_frame(config or self.active, frame, self.gains)
        return out


def copy_config(config):
    return {"width": config["width"], "height": config["height"],
            "curves": [list(knots) for knots in config["curves"]]}


# Self-test

def selftest():
    rng = np.random.default_rng(1)
    failures = []

    def check(name, condition):
        print(f"model selftest {name}: {'pass' if condition else 'FAIL'}")
        if not condition:
            failures.append(name)

    # Check each formula on small hand-worked values
    g = np.array([[0, 16], [32, 48]], dtype=np.int64)
    check("reduce 2x2", reduce(g).tolist() == [[12]])
    check("reduce edge", reduce(np.full((4, 4), 7, dtype=np.int64)).tolist() == [[7, 7], [7, 7]])
    e = expand(np.array([[10, 21], [30, 41]], dtype=np.int64))
    check("expand", e.tolist() == [[10, 16, 21, 21], [20, 26, 31, 31],
                                   [30, 36, 41, 41], [30, 36, 41, 41]])
    check("curve", int(curve([0, 100] + [100] * 15, np.int64(2048))) == 50
          and int(curve([0, 100] + [100] * 15, np.int64(2047))) == 50
          and int(curve([100, 0] + [0] * 15, np.int64(4095))) == 0
          and int(curve([0] * 16 + [511], np.int64(65535))) == 511 - 0)
    check("normalize", normalize(np.array([10, 0, 1000]), np.array([3, 0, 7])).tolist() == [3, 256, 142])
    check("gain map", [int(gain_map(v)) for v in (0, 256, 511, 255)] == [16384, 4096, 1032, 4128])
    check("blur", blur3(np.array([0, 4, 8, 1]), 0).tolist() == [4, 5])
    check("reciprocal", reciprocals(32, 16) == (2097152, 8388608))
    check("weights", weights(np.arange(4), 4, 2097152)[1].tolist() == [160, 224, 32, 96]
          and weights(np.arange(4), 4, 2097152)[0].tolist() == [-1, -1, 0, 0])
    check("lerp", [lerp(100, 200, 128), lerp(200, 100, 128), lerp(0, 3, 128), lerp(3, 0, 128)]
          == [150, 150, 2, 2])
    check("collapse clamp", collapse(np.array([30000]), np.array([30000]), np.array([60000]),
                                     np.array([UNITY]), np.array([UNITY])).tolist() == [65535])
    check("bands add up", all(
        np.array_equal(sum(bands(s)), s) for s in [rng.integers(0, 65536, (16, 32))]))

    # Check unity gains and the impulse
    engine = Engine()
    for address, value in config_registers({"width": 32, "height": 16,
                                            "curves": reset_config()["curves"]}):
        engine.write(address, value)
    engine.write(ADDR_CONTROL, 1)
    frames = [rng.integers(0, 65536, (16, 128)) for _ in range(3)]
    outputs = []
    for frame in frames:
        outputs.append(engine.expected_frame(frame))
        run_frame(engine, frame)
    check("reset curves give unity", all(np.array_equal(o, f) for o, f in zip(outputs, frames)))
    impulse = np.full((32, 256), 20000, dtype=np.int64)
    impulse[9, 131] += 40000
    detail, _, _ = bands(impulse[:, 128:192])
    check("impulse detail", int(detail[9, 3]) == 37500)
    curves = [[0, 400] + [511] * 15, [0, 300] + [511] * 15, [255 * k for k in range(KNOTS)]]
    config = {"width": 64, "height": 32, "curves": curves}
    check("impulse unity", np.array_equal(process_frame(config, impulse, unity_gains())[0], impulse))

    # Check gains that differ from unity, and the gradient across stripes
    texture = test_frame(KIND_TEXTURE, 64, 32, 5, 0x03070C)
    _, gains = process_frame(config, texture, unity_gains())
    check("texture gains differ", any(np.any(g != UNITY) for pair in gains for g in pair))
    texture = test_frame(KIND_TEXTURE, 64, 32, 6, 0x03070C)
    out, _ = process_frame(config, texture, gains)
    check("texture changes output", not np.array_equal(out, texture))
    gradient = test_frame(KIND_GRADIENT, 64, 32, 0, 0x03C010)
    check("gradient", gradient[5, 0] == 0x1000 and gradient[5, 255] == 0x1000 + 255 * 60)
    _, gains = process_frame(config, gradient, unity_gains())
    out, _ = process_frame(config, gradient, gains)
    check("gradient rows equal", all(np.array_equal(out[0], row) for row in out))
    gradient = test_frame(KIND_GRADIENT, 64, 32, 0, 0x03C810)
    _, gains = process_frame(config, gradient, unity_gains())
    wide = with_edge_columns([g0 for g0, _ in gains])
    x = np.arange(64)
    sliced = np.concatenate([slice_gain(wide[lane], x, np.zeros(64, dtype=np.int64),
                                        np.full(64, 700), 64, 32) for lane in range(LANES)])
    cells = np.concatenate([g0[:, 0, :] for g0, _ in gains]).astype(float)
    by_bin = cells[:, 2] + (cells[:, 3] - cells[:, 2]) * 188 / 256
    smooth = np.interp(np.arange(256) + 0.5, (np.arange(32) + 0.5) * 8, by_bin)
    inside = np.max(np.abs(sliced - smooth)) <= 2 and np.ptp(cells) > 0
    check("gradient seams interpolate across stripes", inside)

    # Check the edge exchange on a ramp of energies and of gains across the stripes
    ramp = 100 + 10 * np.arange(LANES * COLUMNS)
    sums = []
    for lane in range(LANES):
        total = np.broadcast_to(ramp[lane * COLUMNS:(lane + 1) * COLUMNS, None, None],
                                (COLUMNS, ROWS, BINS))
        sums.append((total, total, np.ones((COLUMNS, ROWS, BINS), dtype=np.int64)))
    ramp_gains = np.concatenate([g0[:, 3, 5] for g0, _ in finish(sums)])
    check("finisher exchange", np.array_equal(ramp_gains[1:-1], gain_map(ramp)[1:-1])
          and ramp_gains[0] != gain_map(ramp[0]))
    linear = [np.broadcast_to((4096 + 64 * (lane * COLUMNS + np.arange(COLUMNS)))[:, None, None],
                              (COLUMNS, ROWS, BINS)) for lane in range(LANES)]
    wide = with_edge_columns(linear)
    sliced = np.concatenate([slice_gain(wide[lane], x, np.full(64, 13), np.full(64, 333), 64, 32)
                             for lane in range(LANES)])
    exact = 4096 + 64 * np.clip((np.arange(256) + 0.5) / 8 - 0.5, 0, 31)
    check("slicer across stripes", np.max(np.abs(sliced - exact)) <= 1)

    # Check the registers and the commit rules
    engine = Engine()
    check("id", engine.read(ADDR_ID) == ID_VALUE)
    check("reset width", engine.read(ADDR_WIDTH) == 1024 and engine.read(ADDR_HEIGHT) == 2560)
    engine.write(ADDR_WIDTH, 0xFFFF_FF48, 0b0001)
    check("wstrb", engine.read(ADDR_WIDTH) == 0x448)
    check("bad commit", engine.write(ADDR_CONTROL, 1) == SLVERR
          and engine.status() & STATUS_COMMIT_ERROR and engine.committed["width"] == 1024)
    engine.write(ADDR_STATUS, STATUS_COMMIT_ERROR, 0b0001)
    check("w1c strobe", engine.status() & STATUS_COMMIT_ERROR)
    engine.write(ADDR_STATUS, STATUS_COMMIT_ERROR, 0b0010)
    check("w1c", not engine.status() & STATUS_COMMIT_ERROR)
    check("unmapped", engine.read(0x144) == 0 and engine.write(0x144, 5) == OKAY)

    if failures:
        raise SystemExit(f"model selftest failed: {', '.join(failures)}")
    print("model selftest passed")


def run_frame(engine, frame):
    """Feed a whole frame of pixels (H by 4 W) as clean beats."""
    height, full_width = frame.shape
    width = full_width // LANES
    for y in range(height):
        for x in range(width):
            data = 0
            for lane in range(LANES):
                data |= int(frame[y, lane * width + x]) << (16 * lane)
            engine.beat(data, x == width - 1, x == 0 and y == 0)


if __name__ == "__main__":
    selftest()
