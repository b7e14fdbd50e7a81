#!/usr/bin/env python3
"""Adhafera-LTM testbench cases"""

import os
import sys
import zlib

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import ltm_model as m  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")

# Section tags
TAG_WRITES = 0xC0
TAG_WRITE = 0xC1
TAG_READS = 0xA0
TAG_READ = 0xA1
TAG_FRAME = 0xF0
TAG_FRAME_SEED = 0xF1
TAG_STREAM = 0xB0
TAG_EXPECT = 0xE0
TAG_END = 0xFF

FULL = 0
CRC = 1

# Curve sets
# Set many knot bits, so that a stuck bit of a curve register shows
CURVES_C = [[32 | (37 * k) % 480 for k in range(m.KNOTS)],
            [0x155 if k % 2 else 0x0AA for k in range(m.KNOTS)],
            [(100 * k) | 8 for k in range(m.KNOTS)]]

CURVES_A = [[90, 511] + [511] * 15,
            [120, 450] + [511] * 15,
            [0, 160, 330, 500, 660, 820, 980, 1130, 1280, 1420, 1560, 1700, 1792, 1900, 2000,
             2100, 2200]]
CURVES_B = [[300, 240, 180, 140, 120] + [100] * 12,
            [20, 300, 420, 480, 511] + [511] * 12,
            [1792 - 112 * k for k in range(m.KNOTS)]]
CURVES_RESET = m.reset_config()["curves"]

# Texture parameters: step across, step down, noise bits
TEXTURE_FINE = 0x03070D
TEXTURE_WIDE = 0x01050D
TEXTURE_TALL = 0x05020C
TEXTURE_ROUGH = 0x01010E
TEXTURE_NOISE = 0x000010

# Gradient: 60 a column from 0x1000, noise growing to the right
GRADIENT = 0x03C810
# Impulse on a flat field of 20,000, at frame column 131 of row 9
IMPULSE_LEVEL = 20000
IMPULSE_AT = (9 << 16) | 131


def config(width, height, curves):
    return {"width": width, "height": height, "curves": curves}


def word(tag, value):
    return (tag << 64) | value


class Cases:
    """One run's case file, built while the model follows the run's steps."""

    def __init__(self, name):
        self.name = name
        self.engine = m.Engine()
        self.words = []

    def log(self, text):
        print(f"{self.name}: {text}")

    # Registers

    def writes(self, items):
        """Register writes as (address, data) or (address, data, strobe)."""
        self.words.append(word(TAG_WRITES, len(items)))
        for item in items:
            address, data = item[0], item[1]
            strobe = item[2] if len(item) > 2 else 0xF
            assert self.engine.write(address, data, strobe) == m.OKAY
            self.words.append(word(TAG_WRITE, (address << 48) | (strobe << 32) | data))

    def config(self, width, height, curves):
        self.writes(m.config_registers(config(width, height, curves)))

    def commit(self, expect=m.OKAY):
        response = self.engine.write(m.ADDR_CONTROL, 1)
        assert response == expect, (response, expect)

    def reads(self, addresses):
        self.words.append(word(TAG_READS, len(addresses)))
        for address in addresses:
            self.words.append(word(TAG_READ, (address << 48) | self.engine.read(address)))

    # Pixels

    def expect(self, out, rows, fmt):
        height, full_width = out.shape
        width = full_width // m.LANES
        self.words.append(word(TAG_EXPECT, (fmt << 56) | (rows << 32) | (width << 16) | height))
        if fmt == FULL:
            for data, last, user in m.frame_to_beats(out[:rows], width):
                self.words.append(((user << 1 | last) << 64) | data)
            return
        lanes = out[:rows].reshape(rows, m.LANES, width).astype(np.uint64)
        data = np.zeros((rows, width), dtype=np.uint64)
        for lane in range(m.LANES):
            data |= lanes[:, lane, :] << np.uint64(16 * lane)
        for y in range(rows):
            self.words.append(zlib.crc32(data[y].astype("<u8").tobytes()))

    def frame(self, kind, seed, param, fmt=FULL, during=None):
        """A whole clean frame; during() runs in its middle."""
        active = self.engine.active
        width, height = active["width"], active["height"]
        pixels = m.test_frame(kind, width, height, seed, param)
        self.header(kind, seed, param, width, height, height)
        done = len(self.engine.outputs)
        unity = not self.engine.gains_valid
        middle = width * height // 2
        words = self.words
        self.words = []
        for index, beat in enumerate(clean_beats(pixels)):
            if index == middle and during:
                during()
            self.engine.beat(*beat)
        assert len(self.engine.outputs) == done + 1
        out = self.engine.outputs[-1]
        assert np.array_equal(out, pixels) or not unity

        # Put the frame's expected output ahead of what its middle wrote
        later = self.words
        self.words = words
        self.expect(out, height, fmt)
        self.words.extend(later)
        self.log(f"frame {width}x{height} kind {kind} seed {seed:#x}")
        return out

    def partial_frame(self, kind, seed, param, rows_sent, rows_checked, fmt=FULL):
        """A frame of which only the first rows are sent; a core reset ends it."""
        active = self.engine.active
        width, height = active["width"], active["height"]
        rows_model = min(height, (rows_checked + 8 + 3) // 4 * 4)
        pixels = m.test_frame(kind, width, rows_model, seed, param)
        out, _ = m.process_frame(active, pixels, self.engine.gains)
        self.header(kind, seed, param, width, height, rows_sent)
        self.expect(out, rows_checked, fmt)
        self.log(f"partial frame {width}x{height}, {rows_sent} rows sent")

    def header(self, kind, seed, param, width, height, rows_sent):
        self.words.append(word(TAG_FRAME, (kind << 56) | (rows_sent << 32) | (width << 16) | height))
        self.words.append(word(TAG_FRAME_SEED, (param << 32) | seed))

    def stream(self, beats, error):
        """Explicit input beats, followed by the frames that they complete."""
        done = len(self.engine.outputs)
        before = self.engine.frame_error
        self.engine.frame_error = False
        for beat in beats:
            self.engine.beat(*beat)
        assert self.engine.frame_error == error
        self.engine.frame_error = before or error
        frames = self.engine.outputs[done:]
        self.words.append(word(TAG_STREAM, (len(beats) << 32) | (len(frames) << 16) | int(error)))
        for data, last, user in beats:
            self.words.append(((int(user) << 1 | int(last)) << 64) | data)
        for out in frames:
            self.expect(out, out.shape[0], FULL)
        self.log(f"stream of {len(beats)} beats, {len(frames)} frames out")

    # Resets

    def reset_core(self):
        self.engine.reset_core()

    def reset_registers(self, copy_in_progress=False):
        self.engine.reset_registers(copy_in_progress)

    def save(self):
        self.words.append(word(TAG_END, 0))
        path = os.path.join(CASES, f"{self.name}.hex")
        with open(path, "w") as out:
            out.write("// generated by tests/gen_cases.py, do not edit\n")
            for value in self.words:
                out.write(f"{value:018x}\n")
        self.log(f"{len(self.words)} words to {os.path.relpath(path)}")


def clean_beats(pixels):
    height, full_width = pixels.shape
    width = full_width // m.LANES
    lanes = pixels.reshape(height, m.LANES, width)
    beats = []
    for y in range(height):
        for x in range(width):
            data = 0
            for lane in range(m.LANES):
                data |= int(lanes[y, lane, x]) << (16 * lane)
            beats.append((data, x == width - 1, x == 0 and y == 0))
    return beats


# Runs

def workload():
    cases = Cases("workload")
    cases.config(1024, 16, CURVES_A)
    cases.commit()
    for seed in (0x101, 0x102, 0x103):
        cases.frame(m.KIND_TEXTURE, seed, TEXTURE_WIDE, CRC)
    return cases


def frames():
    cases = Cases("frames")
    cases.config(32, 16, CURVES_A)
    cases.commit()

    # Noise over the whole range gives details above 32,768, which reach the
    # middle knots of r0 in every stripe
    for seed, texture in ((0x201, TEXTURE_FINE), (0x202, TEXTURE_NOISE), (0x203, TEXTURE_NOISE)):
        cases.frame(m.KIND_TEXTURE, seed, texture)
    cases.config(32, 32, CURVES_B)
    cases.commit()
    cases.frame(m.KIND_TEXTURE, 0x204, TEXTURE_FINE)
    cases.config(32, 48, CURVES_A)
    cases.commit()
    cases.frame(m.KIND_TEXTURE, 0x205, TEXTURE_TALL)
    cases.frame(m.KIND_TEXTURE, 0x206, TEXTURE_TALL)
    cases.config(64, 32, CURVES_C)
    cases.commit()
    cases.frame(m.KIND_GRADIENT, 0x207, GRADIENT)
    cases.frame(m.KIND_GRADIENT, 0x208, GRADIENT)
    cases.reset_core()
    cases.frame(m.KIND_IMPULSE, IMPULSE_AT, IMPULSE_LEVEL)
    return cases


BAD_GEOMETRY = [(24, 16), (1032, 16), (36, 16), (32, 8), (32, 2576), (32, 24), (0, 0)]


def config_run():
    cases = Cases("config")

    # Reset values, then a first frame
    cases.reads(register_addresses())
    cases.config(32, 16, CURVES_A)
    cases.commit()
    cases.frame(m.KIND_TEXTURE, 0x301, TEXTURE_FINE)

    # Rejected commits leave the committed set alone
    for width, height in BAD_GEOMETRY:
        cases.writes([(m.ADDR_WIDTH, width), (m.ADDR_HEIGHT, height)])
        cases.commit(m.SLVERR)
    cases.writes([(m.ADDR_WIDTH, 64), (m.ADDR_HEIGHT, 32)])
    cases.frame(m.KIND_TEXTURE, 0x302, TEXTURE_FINE)

    # Commit in mid-frame, then writes that must wait for the next commit
    cases.config(32, 16, CURVES_B)
    cases.frame(m.KIND_TEXTURE, 0x303, TEXTURE_FINE,
                during=lambda: (cases.commit(), cases.config(32, 32, CURVES_A)))
    cases.frame(m.KIND_TEXTURE, 0x304, TEXTURE_FINE)

    # Commit at the frame boundary, while the next frame waits
    cases.frame(m.KIND_TEXTURE, 0x305, TEXTURE_FINE)
    cases.commit()
    cases.frame(m.KIND_TEXTURE, 0x306, TEXTURE_FINE)

    # Commit held behind a pending one
    cases.config(32, 16, CURVES_A)

    def two_commits():
        cases.commit()
        cases.config(32, 16, CURVES_B)
        cases.commit(None)

    cases.frame(m.KIND_TEXTURE, 0x307, TEXTURE_FINE, during=two_commits)
    cases.frame(m.KIND_TEXTURE, 0x308, TEXTURE_FINE)

    # Register-domain reset during the copy: the lanes take the reset set
    cases.config(64, 32, CURVES_B)
    cases.commit()
    cases.reset_registers(copy_in_progress=True)
    cases.reads(register_addresses())
    cases.partial_frame(m.KIND_TEXTURE, 0x309, TEXTURE_WIDE, rows_sent=9, rows_checked=2, fmt=CRC)
    cases.reset_core()

    # Normal operation after both
    cases.config(32, 16, CURVES_A)
    cases.commit()
    cases.frame(m.KIND_TEXTURE, 0x30A, TEXTURE_FINE)
    cases.frame(m.KIND_TEXTURE, 0x30B, TEXTURE_FINE)
    return cases


def register_addresses():
    addresses = [m.ADDR_ID, m.ADDR_CONTROL, m.ADDR_WIDTH, m.ADDR_HEIGHT]
    for base in m.ADDR_CURVE:
        addresses += [base + 4 * k for k in range(m.KNOTS)]
    return addresses


def stalls(kind):
    """Narrow stripes under heavy backpressure, or wide ones behind a sparse source."""
    cases = Cases(f"stalls_{kind}")
    if kind == "narrow":
        cases.config(32, 16, CURVES_A)
        cases.commit()
        for seed in (0x401, 0x402, 0x403):
            cases.frame(m.KIND_TEXTURE, seed, TEXTURE_FINE)
        cases.config(64, 32, CURVES_B)
        cases.commit()
        cases.frame(m.KIND_TEXTURE, 0x404, TEXTURE_FINE)
        cases.frame(m.KIND_TEXTURE, 0x405, TEXTURE_ROUGH)
        return cases

    cases.config(128, 16, CURVES_A)
    cases.commit()
    cases.frame(m.KIND_TEXTURE, 0x406, TEXTURE_ROUGH, CRC)
    cases.frame(m.KIND_GRADIENT, 0x407, GRADIENT, CRC)
    cases.config(1024, 16, CURVES_B)
    cases.commit()
    cases.frame(m.KIND_TEXTURE, 0x408, TEXTURE_WIDE, CRC)
    return cases


def framing():
    cases = Cases("framing")
    width, height = 32, 16
    cases.config(width, height, CURVES_A)
    cases.commit()
    cases.frame(m.KIND_TEXTURE, 0x501, TEXTURE_FINE)

    def beats(seed):
        return clean_beats(m.test_frame(m.KIND_TEXTURE, width, height, seed, TEXTURE_FINE))

    def marked(seed, index, last=None, user=None):
        frame = beats(seed)
        data, old_last, old_user = frame[index]
        frame[index] = (data, old_last if last is None else last, old_user if user is None else user)
        return frame

    # End of line missing, early, and start of frame in mid-frame
    cases.stream(marked(0x502, 2 * width + width - 1, last=False), True)
    cases.stream(marked(0x503, 3 * width + 5, last=True), True)
    cases.stream(marked(0x504, 4 * width, user=True), True)

    # Short frame, completed by the next one, whose rest is dropped
    short = beats(0x505)[:-width]
    cases.stream(short + beats(0x506) + beats(0x507), True)

    # Long frame, whose extra row is dropped
    long = beats(0x508) + beats(0x509)[:width]
    cases.stream(long + beats(0x50A), True)

    # Beats between frames
    junk = [(0x1111_2222_3333_4444 * (n + 1) % (1 << 64), n == 2, False) for n in range(5)]
    cases.stream(junk + beats(0x50B), True)

    # A clean frame leaves the error clear
    cases.stream(beats(0x50C), False)
    return cases


def resets():
    cases = Cases("resets")
    rng = np.random.default_rng(6)
    cases.config(32, 16, CURVES_A)
    cases.commit()
    cases.frame(m.KIND_TEXTURE, 0x601, TEXTURE_FINE)

    # Core reset in mid-frame, and a frame and a read offered as it ends
    cases.partial_frame(m.KIND_TEXTURE, 0x602, TEXTURE_FINE, rows_sent=16, rows_checked=16)
    cases.reset_core()
    cases.frame(m.KIND_TEXTURE, 0x603, TEXTURE_FINE)
    cases.reads([m.ADDR_WIDTH, m.ADDR_HEIGHT, m.ADDR_CURVE[1] + 8])
    cases.frame(m.KIND_TEXTURE, 0x604, TEXTURE_FINE)

    # Register reset in mid-frame, and a write offered as it ends
    cases.frame(m.KIND_TEXTURE, 0x605, TEXTURE_FINE)
    cases.reset_registers()
    cases.writes([(m.ADDR_WIDTH, 0x28)])
    cases.reads([m.ADDR_WIDTH, m.ADDR_HEIGHT, m.ADDR_CURVE[2] + 8])
    cases.frame(m.KIND_TEXTURE, 0x606, TEXTURE_FINE)

    # Minimum-length resets from random states
    for iteration, kind in enumerate(["core", "reg", "both"] * 2):
        cases.config(32, 16, CURVES_A)
        cases.commit()
        noise = []
        for address in rng.choice(register_addresses()[2:], 6, replace=False):
            noise.append((int(address), int(rng.integers(0, 1 << 32))))
        cases.writes(noise)
        seed = 0x610 + iteration
        if kind == "reg":
            cases.frame(m.KIND_TEXTURE, seed, TEXTURE_FINE)
            cases.reset_registers()
        else:
            cases.partial_frame(m.KIND_TEXTURE, seed, TEXTURE_FINE, rows_sent=16, rows_checked=16)
            if kind == "both":
                cases.reset_registers()
            cases.reset_core()
        cases.reads([int(address) for address, _ in noise])
        cases.config(32, 16, CURVES_A)
        cases.commit()
        cases.frame(m.KIND_TEXTURE, seed + 0x10, TEXTURE_FINE)
    return cases


SWEEP_OFFSETS = 160
SWEEP_CHANGES = [(m.ADDR_HEIGHT, 32), (m.ADDR_CURVE[2] + 12, 77)]
SWEEP_RESTORE = [(m.ADDR_HEIGHT, 16), (m.ADDR_CURVE[2] + 12, CURVES_A[2][3])]
SWEEP_GEOMETRY = [(m.ADDR_WIDTH, 32), (m.ADDR_HEIGHT, 16)]


def sweep_frame(offset):
    """A frame after every sixteenth offset, at both phases of the register clock."""
    return offset % 32 in (0, 17)


def sweep(kind):
    """A reset of one kind at every cycle of a commit and its copy."""
    cases = Cases(f"sweep_{kind}")
    cases.config(32, 16, CURVES_A)
    cases.commit()
    cases.frame(m.KIND_TEXTURE, 0x701, TEXTURE_FINE, CRC)
    cases.commit()
    changed = False
    for offset in range(SWEEP_OFFSETS):
        with_frame = sweep_frame(offset)

        # A core reset keeps the registers, so the core sweep commits the two
        # changes and their undoing in turn
        cases.writes(SWEEP_RESTORE if changed else SWEEP_CHANGES)
        changed = kind == "core" and not changed
        if kind in ("reg", "both"):
            cases.reset_registers()
        if kind in ("core", "both"):
            cases.reset_core()
        cases.reads([m.ADDR_WIDTH, m.ADDR_HEIGHT, m.ADDR_CURVE[2] + 12])

        # After a register reset only the geometry is set again, on the reset
        # curves, except ahead of a frame of the register sweep, which sees
        # the curves through its gains
        if kind == "core":
            if with_frame:
                cases.writes(SWEEP_RESTORE if changed else [])
                changed = False
        elif kind == "reg" and with_frame:
            cases.config(32, 16, CURVES_A)
        else:
            cases.writes(SWEEP_GEOMETRY)
        if kind != "core" or with_frame:
            cases.commit()
        if with_frame:
            cases.frame(m.KIND_TEXTURE, 0x710 + offset, TEXTURE_FINE, CRC)

            # The bench cuts the finisher off with a core reset
            if kind != "reg":
                cases.reset_core()
    return cases


# Spacings, in cycles, from a commit's write response to the first beat of a frame
RACE_SPACINGS = (-3, -2, -1, 0, 1, 2, 3)
HELD_READ_DELAYS = 4


def commits():
    """Commits held behind a copy, and commits against the first beat of a frame."""
    cases = Cases("commits")
    cases.config(32, 16, CURVES_A)
    cases.commit()
    cases.frame(m.KIND_TEXTURE, 0x801, TEXTURE_FINE)

    # Second commit held behind the copy of the first, then a rejected one
    for rejected in (False, True):
        for _ in range(HELD_READ_DELAYS):
            cases.commit()
            if rejected:
                cases.writes([(m.ADDR_WIDTH, 36)])
                cases.commit(m.SLVERR)
                cases.writes([(m.ADDR_WIDTH, 32)])
            else:
                cases.commit()

    # Measure the response time of a commit at idle
    cases.commit()

    # A frame takes a commit whose response came at an earlier edge than its
    # first beat, else the frame after it does
    for index, spacing in enumerate(RACE_SPACINGS):
        cases.config(32, 16, CURVES_B if index % 2 == 0 else CURVES_A)
        seed = 0x810 + index
        if spacing > 0:
            cases.commit()
            cases.frame(m.KIND_TEXTURE, seed, TEXTURE_FINE)
        else:
            cases.frame(m.KIND_TEXTURE, seed, TEXTURE_FINE, during=cases.commit)

    # Commit while the next frame's first beat waits behind a stalled sink
    cases.config(32, 16, CURVES_A)
    cases.frame(m.KIND_TEXTURE, 0x820, TEXTURE_FINE)
    cases.frame(m.KIND_TEXTURE, 0x821, TEXTURE_FINE, during=cases.commit)
    cases.frame(m.KIND_TEXTURE, 0x822, TEXTURE_FINE)
    return cases


def main():
    m.selftest()
    os.makedirs(CASES, exist_ok=True)
    runs = [workload, frames, config_run, lambda: stalls("narrow"), lambda: stalls("wide"), framing, resets,
            lambda: sweep("core"), lambda: sweep("reg"), lambda: sweep("both"), commits]
    for run in runs:
        run().save()


if __name__ == "__main__":
    main()
