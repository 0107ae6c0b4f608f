#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py : chip testbench stimulus and expected records
# ----------------------------------------------------------------------------
"""Writes <test>_levels.hex, <test>_script.hex and <test>_records.hex for the chip testbench."""

import argparse
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

import beauly  # noqa: E402
import linker  # noqa: E402
import ring  # noqa: E402

# ----------------------------------------------------------------------------
# Bench timing, as tb/beauly_chip_tb.sv drives it
# ----------------------------------------------------------------------------
PERIOD_CORE_NS = 8.695
PERIOD_OUT_NS = 20.0
PERIOD_RING_NS = 40.0
RESET_RELEASE_NS = 10 * PERIOD_CORE_NS + 1.3
CONVERTER_START = 4
RING_SYNC_CYCLES = 1

# Script operations
OP = {
    "END": 0x00, "WAIT_CONV": 0x01, "WAIT_CORE": 0x02, "WAIT_RECORDS": 0x03,
    "WAIT_OUT": 0x04, "WAIT_STALL": 0x05, "WAIT_BOUNDARY": 0x06, "LIMIT": 0x0F,
    "FRAME": 0x10, "LOAD": 0x11, "EXPECT": 0x12, "MASK": 0x13, "EXPECT_FIELD": 0x14,
    "MARK": 0x15, "FIGURE_RATE": 0x16, "EXPECT_SAMPLES": 0x17, "EXPECT_LOST": 0x18,
    "RING_IDLE": 0x19, "READY": 0x20, "RESET_ASSERT": 0x30, "RESET_RELEASE": 0x31,
    "EXPECT_FROZEN": 0x32, "EXPECT_RUNNING": 0x33, "EXPECT_PINS": 0x34, "EXPECT_QUIET": 0x35,
    "CORE_CLOCK": 0x40, "TEST_MODE": 0x41,
}

READY_HIGH = 0
READY_LOW = 1
READY_RANDOM = 2
READY_STALL = 3

TAG_MUST = 0x00
TAG_MAY = 0x01
TAG_BARRIER = 0x02
TAG_END = 0xFF

BACKGROUND = 24

# Record fields: low bit and width
RECORD_FIELDS = {
    "x": (104, 24), "y": (80, 24), "area": (56, 24), "elongation": (48, 8),
    "orientation": (40, 8), "peak": (28, 12), "count": (18, 10), "revs": (10, 8),
    "id": (1, 9), "overflow": (0, 1),
}


# ============================================================================
# Converter timeline
# ============================================================================
class Timeline:
    """Levels, index marks and gate of every conversion, by conversion number."""

    def __init__(self, length):
        self.level_a = [BACKGROUND] * length
        self.level_b = [BACKGROUND] * length
        self.index = [0] * length
        self.gate = [1] * length
        self.starts = []
        self.taken = {}

    def __len__(self):
        return len(self.level_a)

    def revolutions(self, first, lengths):
        """Index marks at first and after each length; returns the start conversions."""
        position = first
        starts = []
        for length in lengths:
            starts.append(position)
            self.index[position] = 1
            position += length
        starts.append(position)
        self.index[position] = 1
        self.starts.extend(starts)
        return starts

    def set(self, conversion, level_a, level_b):
        self.level_a[conversion] = level_a
        self.level_b[conversion] = level_b

    def run(self, conversion, length, level_a, level_b=None):
        """A flat run of samples above the background."""
        for n in range(conversion, conversion + length):
            self.set(n, level_a, level_a if level_b is None else level_b)

    def blob_runs(self, revolution, offset, revolutions, length, peak, slope=0):
        """Runs of an elliptic defect: one a revolution, centred on offset, flat in each run.

        slope moves the centre by that many samples per revolution (a tilted defect).
        """
        runs = []
        middle = (revolutions - 1) / 2.0
        for k in range(revolutions):
            radius = 1.0 - ((k - middle) / (middle + 1.0)) ** 2 if revolutions > 1 else 1.0
            half = max(1, int(round(length * math.sqrt(radius) / 2.0)))
            level = max(BACKGROUND, int(peak * (0.5 + 0.5 * radius)) // 2)
            centre = offset + int(round(slope * (k - middle)))
            runs.append((revolution + k, centre - half, 2 * half, level))
        return runs

    def blob(self, starts, revolution, offset, revolutions, length, peak, slope=0):
        for k, low, count, level in self.blob_runs(revolution, offset, revolutions, length,
                                                   peak, slope):
            self.run(starts[k] + low, count, level)

    def free_for(self, runs, margin):
        """True when no run, widened by margin and one revolution each way, meets a taken one."""
        for k, low, count, _ in runs:
            for revolution in (k - 1, k, k + 1):
                for taken_low, taken_high in self.taken.get(revolution, ()):
                    if low - margin <= taken_high and low + count + margin >= taken_low:
                        return False
        return True

    def take(self, runs):
        for k, low, count, _ in runs:
            self.taken.setdefault(k, []).append((low, low + count))

    def blank(self):
        """Same length and index marks, background levels."""
        other = Timeline(len(self))
        other.index = list(self.index)
        other.starts = list(self.starts)
        return other

    def overlay(self, other):
        """Copies every sample of other that is above the background."""
        for n in range(len(self)):
            if other.level_a[n] != BACKGROUND or other.level_b[n] != BACKGROUND:
                self.set(n, other.level_a[n], other.level_b[n])

    def samples(self, first, last):
        """Used samples of conversions first to last - 1, as the models take them."""
        return [{"a": self.level_a[n], "b": self.level_b[n], "index": self.index[n],
                 "gate": self.gate[n]} for n in range(first, last)]

    def lines(self):
        """Run-length lines: count, gate, index, level_b, level_a."""
        lines = []
        for n in range(len(self)):
            entry = [1, self.index[n], self.gate[n], self.level_b[n], self.level_a[n]]
            last = lines[-1] if lines else None
            if last and not entry[1] and last[2:] == entry[2:] and last[0] < 0xFFFF:
                last[0] += 1
            else:
                lines.append(entry)
        text = []
        for count, index, gate, level_b, level_a in lines:
            word = (count << 48) | (gate << 33) | (index << 32) | (level_b << 16) | level_a
            text.append("%016x" % word)
        return text


# ============================================================================
# Script
# ============================================================================
CAPTURE_OPS = ("EXPECT", "MASK", "MARK", "EXPECT_SAMPLES", "EXPECT_LOST")


class Script:
    """Bench commands, with an estimate of the time at which each one runs.

    A load leaves its result in the shift register, and the next frame shifts it out, so checks
    of a result wait for the next frame. When no frame follows, a read of ID carries the result.
    """

    def __init__(self, limit_us):
        self.words = []
        self.ns = RESET_RELEASE_NS
        self.frozen_ns = 0.0
        self.frozen_since = None
        self.registers = ring.reset_registers()
        self.captures = []
        self.ring_ns = PERIOD_RING_NS
        self.out_ns = PERIOD_OUT_NS
        self.add("LIMIT", limit_us)
        self.idle(RING_SYNC_CYCLES)

    def add(self, op, value=0, sub=0):
        if op not in CAPTURE_OPS and op != "FRAME" and self.captures:
            self.frame(ring.frame(0, ring.ADDRESS["ID"]))
        self.words.append((OP[op] << 56) | ((sub & 0xFF) << 48) | (int(value) & 0xFFFF_FFFF_FFFF))

    # Time estimates, without the time in which the converter stands still
    def conversion_now(self):
        running_ns = self.ns - RESET_RELEASE_NS - self.frozen_ns
        return max(0, int(running_ns / PERIOD_CORE_NS) - CONVERTER_START)

    def conversion_time(self, conversion):
        return RESET_RELEASE_NS + self.frozen_ns + (conversion + CONVERTER_START) * PERIOD_CORE_NS

    def freeze(self):
        self.frozen_since = self.ns

    def thaw(self):
        self.frozen_ns += self.ns - self.frozen_since + CONVERTER_START * PERIOD_CORE_NS
        self.frozen_since = None

    # Waits
    def wait_conversion(self, conversion, strict=True):
        self.add("WAIT_CONV", conversion, 1 if strict else 0)
        if strict and self.conversion_now() > conversion:
            raise ValueError("script passes conversion %d at about %d"
                             % (conversion, self.conversion_now()))
        self.ns = max(self.ns, self.conversion_time(conversion))

    def wait_core(self, cycles):
        self.add("WAIT_CORE", cycles)
        self.ns += cycles * PERIOD_CORE_NS

    def wait_out(self, cycles):
        self.add("WAIT_OUT", cycles)
        self.ns += cycles * self.out_ns

    def wait_records(self, count):
        self.add("WAIT_RECORDS", count)

    # Ring
    def frame(self, value):
        self.words.append((OP["FRAME"] << 56) | value)
        self.ns += ring.FRAME_BITS * self.ring_ns
        captures, self.captures = self.captures, []
        for op, operand, sub in captures:
            self.add(op, operand, sub)

    def load(self, captures=()):
        self.add("LOAD")
        self.ns += self.ring_ns
        self.captures = list(captures)

    def idle(self, cycles):
        self.add("RING_IDLE", cycles)
        self.ns += cycles * self.ring_ns

    def write(self, name, data, check=True):
        """Write a register and check the value that the load leaves in the frame."""
        self.frame(ring.frame(1, ring.ADDRESS[name], data))
        if name in self.registers:
            self.registers[name] = ring.stored_value(name, data)
        readback = self.registers.get(name, 0)
        self.load([("EXPECT", ring.frame(1, ring.ADDRESS[name], readback), 0)] if check else [])

    def write_raw(self, address, data, readback):
        self.frame(ring.frame(1, address, data))
        self.load([("EXPECT", ring.frame(1, address, readback), 0)])

    def read(self, name, value=None, mask=0xFFFF_FFFF, captures=()):
        """Read a register and check it, or pass the result to the capture operations."""
        self.frame(ring.frame(0, ring.ADDRESS[name]))
        checks = list(captures)
        if value is not None:
            if mask != 0xFFFF_FFFF:
                checks.append(("MASK", mask, 0))
            checks.append(("EXPECT", ring.frame(0, ring.ADDRESS[name], value & mask), 0))
        self.load(checks)

    def test_mode(self, on):
        """Test mode, set while rst_n is low: the clk_core pad then clocks the ring and the port."""
        self.add("TEST_MODE", 1 if on else 0)
        self.ring_ns = PERIOD_CORE_NS if on else PERIOD_RING_NS
        self.out_ns = PERIOD_CORE_NS if on else PERIOD_OUT_NS

    def configure(self, writes):
        for name, data in writes.items():
            self.write(name, data)
        return ring.config_from_registers(self.registers)

    def snapshot(self):
        self.write("SNAPSHOT", 0)

    def counters(self, expected, samples_tolerance=None):
        """Snapshot, then check counters by name; SAMPLES against the converter."""
        self.snapshot()
        if samples_tolerance is not None:
            self.read("SAMPLES", captures=[("EXPECT_SAMPLES", 0, samples_tolerance)])
        for name, value in expected.items():
            self.read(name, value & ((1 << ring.COUNTERS[name]) - 1))

    # Board
    def ready(self, mode, density=128, stall_at=0):
        self.add("READY", (density << 8) | mode, stall_at)

    def pins(self, active=None, error=None):
        expected = (error or 0) << 1 | (active or 0)
        mask = (0 if error is None else 2) | (0 if active is None else 1)
        self.add("EXPECT_PINS", 0, (mask << 2) | expected)

    def end(self, lost_allowed=0, exact=False):
        self.add("END", lost_allowed, 1 if exact else 0)

    def lines(self):
        return ["%016x" % word for word in self.words] + ["%016x" % 0]


# ============================================================================
# Expected records
# ============================================================================
class Records:
    def __init__(self):
        self.entries = []

    def must(self, records):
        self.entries.extend((TAG_MUST, record) for record in records)

    def may(self, records):
        self.entries.extend((TAG_MAY, record) for record in records)

    def barrier(self):
        self.entries.append((TAG_BARRIER, 0))

    def __len__(self):
        return sum(1 for tag, _ in self.entries if tag != TAG_BARRIER)

    def lines(self):
        return ["%02x%032x" % (tag, record) for tag, record in self.entries] + \
               ["%02x%032x" % (TAG_END, 0)]


# ============================================================================
# Output
# ============================================================================
def write_case(directory, name, timeline, script, records):
    header = "// generated by tests/cases/gen_cases.py, test %s: %s\n"
    parts = (("levels", timeline.lines()), ("script", script.lines()), ("records", records.lines()))
    for suffix, lines in parts:
        path = os.path.join(directory, "%s_%s.hex" % (name, suffix))
        with open(path, "w") as handle:
            handle.write(header % (name, suffix))
            handle.write("\n".join(lines) + "\n")


# ============================================================================
# Common pieces of the cases
# ============================================================================
def angle_samples(samples, period):
    """Angle LSB of a number of samples in a revolution of period samples."""
    return samples * (1 << 24) // period


def track_writes(period, tolerance=4, **more):
    """Radius and pitch for a few LSB between samples, tolerance in samples."""
    writes = {"RADIUS0": 0x00200, "TOLERANCE": angle_samples(tolerance, period)}
    writes.update(more)
    return writes


def model(timeline, config, start, last):
    """Records, counters and close conversions of a converter started at conversion start.

    The first two conversions after the converter is enabled are not used.
    """
    records, counters, closes = beauly.run(config, timeline.samples(start + 2, last), timed=True)
    return records, counters, [start + 2 + sample for sample in closes]


def split_records(timeline, config, start, cut, margin):
    """Records whose objects close before cut, and those that close within margin of it."""
    records, _, closes = model(timeline, config, start, len(timeline))
    early = [record for record, close in zip(records, closes) if close < cut - margin]
    late = [record for record, close in zip(records, closes) if abs(close - cut) <= margin]
    return early, late, [close for close in closes if close < cut - margin]


def steady_start(timeline, config, guess, spread=40):
    """Model results after a restart near guess, the same for any restart nearby."""
    results = model(timeline, config, guess, len(timeline))
    for other in (guess - spread, guess + spread):
        if model(timeline, config, other, len(timeline))[0] != results[0]:
            raise ValueError("records depend on the restart point near %d" % guess)
    return results


def port_done(closes, density=256):
    """Conversion by which the board has taken every record, from the close conversions.

    A record reaches the FIFO about 60 cycles after its object closes and takes 8 board cycles
    at the port, longer with a ready pattern of the given density out of 256.
    """
    per_record = 8 * PERIOD_OUT_NS / PERIOD_CORE_NS * 256 / density
    done = 0
    for close in closes:
        done = max(done, close + 60) + per_record
    return int(done)


def scatter(timeline, starts, rng, revolutions, count, lengths=(3, 20), spans=(1, 4),
            peaks=(400, 3000), offsets=(96, None), slope=0, margin=8):
    """Random elliptic defects starting in the given revolutions, apart from each other."""
    period = starts[1] - starts[0]
    high = offsets[1] if offsets[1] is not None else period - 48
    for revolution in revolutions:
        for _ in range(count):
            for _ in range(40):
                span = rng.randint(*spans)
                length = rng.randint(*lengths)
                offset = rng.randint(offsets[0] + length, high - length)
                runs = timeline.blob_runs(revolution, offset, span, length, rng.randint(*peaks),
                                          rng.uniform(-slope, slope))
                if timeline.free_for(runs, margin):
                    timeline.take(runs)
                    for k, low, length, level in runs:
                        timeline.run(starts[k] + low, length, level)
                    break


ALL_COUNTERS = ("SEGMENTS", "RECORDS", "REVOLUTIONS", "DROP_QUEUE", "DROP_NOFREE", "DROP_TABLE",
                "DROP_CLOSE", "DROP_FIFO", "SATURATED", "DROP_SEAM")


def final_counters(script, timeline, closes, counters, density=256, names=ALL_COUNTERS):
    """After the last record and the last index, the counters and the status pins.

    A FIFO drop also raises status_error, so the pin is checked only with DROP_FIFO.
    """
    end = max(port_done(closes, density), timeline.starts[-1] + 200) + 300
    script.wait_conversion(min(end, len(timeline) - 400), strict=False)
    script.counters({name: counters[name] for name in names}, samples_tolerance=8)
    error = beauly.error(counters) if "DROP_FIFO" in names else None
    script.pins(active=1, error=error)


def layout(period, revolutions, first=160, tail=1500):
    timeline = Timeline(first + revolutions * period + tail)
    starts = timeline.revolutions(first, [period] * revolutions)
    return timeline, starts


# ============================================================================
# Cases
# ============================================================================
def case_workload():
    """Sustained defects over 30 revolutions at the specified envelope, and the throughput window."""
    period = 1024
    timeline, starts = layout(period, 30)
    rng = random.Random(11)
    script = Script(limit_us=420)
    records = Records()

    config = script.configure(track_writes(period))
    scatter(timeline, starts, rng, range(1, 26), 9, spans=(1, 4), slope=1.5)

    # Forty objects 16 samples apart, split in two prongs for two revolutions, so that segments
    # come every 8 cycles and closes every 16
    for k in range(40):
        base = 200 + 16 * k
        timeline.run(starts[26] + base, 11, 700)
        for revolution in (27, 28):
            timeline.run(starts[revolution] + base, 3, 700)
            timeline.run(starts[revolution] + base + 8, 3, 700)

    expected, counters, closes = model(timeline, config, 0, len(timeline))
    records.must(expected)

    script.ready(READY_RANDOM, density=224)
    script.wait_conversion(starts[2])
    script.snapshot()
    script.read("SAMPLES", captures=[("MARK", 0, 0)])
    script.wait_conversion(starts[2] + 26_000)
    script.snapshot()
    script.read("SAMPLES", captures=[("MARK", 0, 1)])
    script.add("FIGURE_RATE")

    final_counters(script, timeline, closes, counters, density=224)
    script.end()
    return timeline, script, records


def case_resets_pad():
    """rst_n in mid-traffic with a record cut on the bus, then a fresh start, then a run in test
    mode entered during a second pad reset."""
    period = 1024
    timeline, starts = layout(period, 24)
    rng = random.Random(23)
    script = Script(limit_us=300)
    records = Records()

    config = script.configure(track_writes(period))

    # Delivered defects, queued defects, and runs open at the reset
    scatter(timeline, starts, rng, range(1, 4), 6, spans=(1, 1), offsets=(96, 500))
    scatter(timeline, starts, rng, (4,), 8, spans=(1, 1), offsets=(560, 980))
    scatter(timeline, starts, rng, (6,), 6, spans=(1, 2), offsets=(96, 900))
    ready_low = starts[5] + 300
    reset_at = starts[6] + 400
    delivered, late, _ = split_records(timeline, config, 0, ready_low, 150)
    queued, late_reset, _ = split_records(timeline, config, 0, reset_at, 150)
    if late or late_reset:
        raise ValueError("a record closes near a change of the board or the pad reset")
    records.must(delivered)
    records.may(queued[len(delivered):])
    records.barrier()

    script.ready(READY_HIGH)
    script.wait_conversion(ready_low)
    script.ready(READY_STALL, stall_at=3)
    script.wait_conversion(reset_at)
    script.add("RESET_ASSERT", 3700)
    restart = script.conversion_now()
    script.freeze()

    # Nothing is accepted while the chip is in reset
    script.add("EXPECT_FROZEN", 40)
    script.pins(active=0, error=0)
    script.frame(ring.frame(1, ring.ADDRESS["THRESHOLD"], 0x1FF))
    script.load()
    script.wait_out(10)
    script.add("RESET_RELEASE", 1900)
    script.thaw()

    # First ring cycle after the ring domain leaves reset
    script.idle(RING_SYNC_CYCLES)
    script.registers = ring.reset_registers()
    config = script.configure(track_writes(period, tolerance=3))
    script.read("THRESHOLD", 0x100)
    script.ready(READY_HIGH)

    scatter(timeline, starts, rng, range(8, 11), 7, spans=(1, 3))
    second_at = starts[17] + 400
    fresh = phase_records(timeline, config, restart, second_at)
    records.must(fresh)
    _, counters, _ = model(timeline, config, restart, starts[14] + 600)
    script.wait_conversion(starts[14] + 250)
    script.counters({name: counters[name] for name in ALL_COUNTERS}, samples_tolerance=8)
    script.pins(active=1, error=0)

    # ------------------------------------------------------------------------
    # Test mode
    # ------------------------------------------------------------------------
    # The clk_core pad clocks the ring and the board port, whose own clock pads stop, and rst_n
    # acts on every flop directly. Ring frames and the board handshake follow clk_core.
    script.wait_records(len(delivered) + len(fresh))
    script.wait_conversion(second_at)
    script.add("RESET_ASSERT", 2300)
    records.barrier()
    restart = script.conversion_now()
    script.freeze()
    script.test_mode(True)
    script.add("EXPECT_FROZEN", 20)
    script.add("RESET_RELEASE", 2900)
    script.thaw()

    script.idle(RING_SYNC_CYCLES)
    script.registers = ring.reset_registers()
    script.read("ID", ring.CHIP_ID)
    config = script.configure(track_writes(period, tolerance=2))
    script.ready(READY_RANDOM, density=160)

    scatter(timeline, starts, rng, range(19, 22), 7, spans=(1, 3))
    after, counters, closes = steady_start(timeline, config, restart)
    records.must(after)

    final_counters(script, timeline, closes, counters)
    script.end(len(queued) - len(delivered), exact=True)
    return timeline, script, records


def core_reset(script, hold_cycles, during=None):
    """CTRL.core_reset set in mid-traffic and cleared again; returns the restart conversion."""
    script.write("CTRL", 0x1)
    restart = script.conversion_now() + 6
    script.freeze()
    script.add("EXPECT_FROZEN", hold_cycles)
    script.pins(active=0, error=0)
    if during:
        during()
    script.write("CTRL", 0x0)
    script.thaw()
    script.add("EXPECT_RUNNING", 16)
    return restart


def case_reset_core():
    """CTRL.core_reset twice in mid-traffic: queued records kept, configuration kept."""
    period = 1024
    timeline, starts = layout(period, 17)
    rng = random.Random(37)
    script = Script(limit_us=320)
    records = Records()

    config = script.configure(track_writes(period, THRESHOLD=0x0140, WEIGHT=0x9070,
                                           BASELINE=0x0010_0008))

    # First reset in revolution 5, with the port held so that records are queued
    scatter(timeline, starts, rng, range(1, 5), 7, spans=(1, 2))
    scatter(timeline, starts, rng, (5,), 5, spans=(1, 1), offsets=(96, 700))
    first_at = starts[5] + 620
    early, late, _ = split_records(timeline, config, 0, first_at, 150)
    records.must(early)
    records.may(late)

    script.ready(READY_RANDOM, density=96)
    script.wait_conversion(starts[5] - 200)
    script.ready(READY_LOW)
    script.wait_conversion(first_at - 190)

    def threshold_load():
        script.write("THRESHOLD", 0x0130)

    restart = core_reset(script, 30, threshold_load)
    config = ring.config_from_registers(script.registers)
    script.ready(READY_HIGH)
    script.snapshot()
    script.read("SAMPLES", captures=[("EXPECT_SAMPLES", 0, 8)])

    # No record from the partial and the first whole revolution after the restart
    unused = timeline.blank()
    unused.taken = timeline.taken
    scatter(unused, starts, rng, (5,), 2, spans=(1, 1), offsets=(900, 990))
    scatter(unused, starts, rng, (6,), 4, spans=(1, 1), offsets=(96, 860))
    no_records(unused, config, restart, "the first revolution after a core reset")
    timeline.overlay(unused)
    scatter(timeline, starts, rng, range(7, 10), 6, spans=(1, 2))

    # Second reset released about 410 samples before an index
    second_at = starts[11] + 600
    between_early, between_late, _ = split_records(timeline, config, restart, second_at, 150)
    records.must(between_early)
    records.may(between_late)
    script.wait_conversion(second_at - 190)
    restart = core_reset(script, 30)

    unused = timeline.blank()
    unused.taken = timeline.taken
    scatter(unused, starts, rng, (12,), 4, spans=(1, 1), offsets=(96, 860))
    no_records(unused, config, restart, "the first revolution after a core reset")
    timeline.overlay(unused)
    scatter(timeline, starts, rng, range(13, 15), 6, spans=(1, 2))
    after, counters, closes = steady_start(timeline, config, restart)
    records.must(after)

    final_counters(script, timeline, closes, counters)
    script.end(len(late) + len(between_late))
    return timeline, script, records


def case_reset_out():
    """CTRL.out_reset after each word of a record, stalled and streaming."""
    period = 1024
    timeline, starts = layout(period, 22)
    rng = random.Random(41)
    script = Script(limit_us=320)
    records = Records()

    config = script.configure(track_writes(period))
    scatter(timeline, starts, rng, range(1, 9), 8, spans=(1, 2))
    scatter(timeline, starts, rng, range(9, 19), 14, spans=(1, 2))
    expected, counters, closes = model(timeline, config, 0, len(timeline))
    records.must(expected)

    def out_reset_cycle():
        script.write("CTRL", 0x2)
        script.wait_out(16)
        script.ready(READY_HIGH)
        script.add("WAIT_BOUNDARY")
        script.add("EXPECT_QUIET", 24)
        script.write("CTRL", 0x0)

    # Stalled at each word with out_ready low
    script.wait_conversion(starts[2])
    for word in range(8):
        script.ready(READY_STALL, stall_at=word)
        script.add("WAIT_STALL")
        out_reset_cycle()

    # Streaming a backlog, the request landing at spread word positions
    script.ready(READY_LOW)
    script.wait_conversion(starts[11])
    for trial in range(8):
        script.ready(READY_HIGH if trial % 2 == 0 else READY_RANDOM, density=160)
        script.idle(trial % 4)
        out_reset_cycle()
        script.ready(READY_LOW)
        script.wait_core(300)

    script.ready(READY_HIGH)
    final_counters(script, timeline, closes, counters)
    script.end()
    return timeline, script, records


def no_records(timeline, config, start, name):
    if model(timeline, config, start, len(timeline))[0]:
        raise ValueError("%s gives records" % name)


def one_record(timeline, config, name):
    found = model(timeline, config, 0, len(timeline))[0]
    if len(found) != 1:
        raise ValueError("%s gives %d records" % (name, len(found)))


def case_linker():
    """Horizon cases at a tolerance of 4 samples, merges, forks, overlapping defects, a defect
    on either side of the index one track apart, and every run cut at the smallest max_run."""
    period = 1024
    timeline, starts = layout(period, 16)
    rng = random.Random(53)
    script = Script(limit_us=260)
    records = Records()

    # A max_run of 2 is stored as 6, so every run longer than six samples is sent in parts
    config = script.configure(track_writes(period, tolerance=4))
    script.write_raw(ring.ADDRESS["RUN"], 0x0002_0202, 0x0006_0202)
    script.registers["RUN"] = 0x0006_0202
    config = ring.config_from_registers(script.registers)
    shapes = []

    # Disc growing 6 samples a revolution over eight revolutions
    disc = timeline.blank()
    for k in range(8):
        disc.run(starts[2 + k] + 150 - 3 * k, 10 + 6 * k, 700)
    shapes.append(("disc", disc))

    # Two arms joined by one run
    arms = timeline.blank()
    for k in range(3):
        arms.run(starts[2 + k] + 400, 10, 800)
        arms.run(starts[2 + k] + 430, 10, 800)
    arms.run(starts[5] + 400, 40, 800)
    arms.run(starts[6] + 410, 20, 800)
    shapes.append(("arms", arms))

    # One run splitting in two and joining again
    fork = timeline.blank()
    fork.run(starts[2] + 650, 40, 600)
    for k in range(3, 6):
        fork.run(starts[k] + 650, 12, 600)
        fork.run(starts[k] + 678, 12, 600)
    fork.run(starts[6] + 650, 40, 600)
    shapes.append(("fork", fork))

    # Comb of teeth bridged pairwise in the next revolution
    comb = timeline.blank()
    for k in range(12):
        comb.run(starts[8] + 400 + 8 * k, 6, 700)
    for k in range(11):
        comb.run(starts[9] + 404 + 8 * k, 6, 700)
    shapes.append(("comb", comb))

    # Three defects joined by one run, two merges in one segment
    three = timeline.blank()
    for k in range(3):
        three.run(starts[10] + 560 + 12 * k, 4, 700)
    three.run(starts[11] + 560, 28, 700)
    shapes.append(("three", three))

    # Just after the index on one track and just before it on the next
    mirror = timeline.blank()
    mirror.run(starts[13] + 1, 4, 700)
    mirror.run(starts[14] - 4, 4, 700)
    shapes.append(("mirror", mirror))

    # Scratch of 400 samples over three revolutions, a part every six samples over a track of
    # the same parts
    scratch = timeline.blank()
    for k in range(12, 15):
        scratch.run(starts[k] + 150, 400, 700)
    shapes.append(("scratch", scratch))

    unmatched = linker.WRAP_DEPTH
    linker.WRAP_DEPTH = 0
    if len(model(mirror, config, 0, len(mirror))[0]) != 2:
        raise ValueError("mirror case does not need the wrap entries")
    linker.WRAP_DEPTH = unmatched

    for name, shape in shapes:
        one_record(shape, config, name)
        timeline.overlay(shape)

    scatter(timeline, starts, rng, range(2, 12), 4, spans=(2, 5), lengths=(4, 30),
            offsets=(760, None), slope=3)
    expected, counters, closes = model(timeline, config, 0, len(timeline))
    records.must(expected)

    final_counters(script, timeline, closes, counters)
    script.end()
    return timeline, script, records


def case_interleave():
    """Tolerance of one sample: unchanged chord, A B A patterns, a merge then its survivor."""
    period = 1024
    timeline, starts = layout(period, 14)
    script = Script(limit_us=240)
    records = Records()

    config = script.configure(track_writes(period, tolerance=1))

    # Unchanged chord over six revolutions
    chord = timeline.blank()
    for k in range(2, 8):
        chord.run(starts[k] + 120, 12, 700)
    one_record(chord, config, "chord")
    timeline.overlay(chord)

    # A splits into two prongs and B grows between them, segments 8 samples apart
    for column in range(6):
        for k in range(2, 9):
            base = starts[k] + 300 + 40 * column
            if k == 2:
                timeline.run(base, 19, 700)
            else:
                timeline.run(base, 3, 700)
                timeline.run(base + 16, 3, 700)
            if k >= 4:
                timeline.run(base + 8, 3, 500)

    # A merge, then a segment of the survivor right behind it
    for k in range(2, 5):
        base = starts[k] + 600
        timeline.run(base, 3, 600)
        timeline.run(base + 24, 3, 600)
        if k >= 3:
            timeline.run(base + 12, 3, 600)
    for k in range(5, 7):
        base = starts[k] + 600
        timeline.run(base, 16, 600)
        timeline.run(base + 20, 8, 600)

    expected, counters, closes = model(timeline, config, 0, len(timeline))
    records.must(expected)

    final_counters(script, timeline, closes, counters)
    script.end()
    return timeline, script, records


def case_envelope():
    """The plan's rates at reset values: a segment every 4 cycles, bridging merges, 30 closes
    in 300 cycles; every record is expected and no drop counter may move."""
    period = 1024
    timeline, starts = layout(period, 16)
    script = Script(limit_us=260)
    records = Records()

    config = ring.config_from_registers(script.registers)
    script.read("RUN", ring.REGISTERS["RUN"][2])

    # Rows of two-sample segments every four samples over three revolutions
    for k in range(2, 5):
        for j in range(40):
            timeline.run(starts[k] + 200 + 4 * j, 2, 500 + 10 * j)

    # Bridging pattern: each run joins two runs of the revolution before
    for j in range(48):
        timeline.run(starts[6] + 200 + 4 * j, 2, 600)
    for j in range(24):
        timeline.run(starts[7] + 201 + 8 * j, 4, 600)

    # Thirty single-revolution defects whose objects close within 300 cycles, three times
    for revolution in (9, 11, 14):
        for k in range(30):
            timeline.run(starts[revolution] + 200 + 10 * k, 3, 900)

    # Object A in one run, then in two prongs, with object B between the prongs from revolution
    # 11. The segments A, B, A of revolution 12 wait behind the closes, so that the walker
    # takes them on consecutive cycles and the second update of A is held for the first.
    timeline.run(starts[9] + 520, 10, 650)
    for k in (10, 11, 12):
        timeline.run(starts[k] + 520, 2, 650)
        timeline.run(starts[k] + 528, 2, 650)
    for k in (11, 12):
        timeline.run(starts[k] + 524, 2, 650)

    # Object U in one run, then in two prongs. Segments on either side of the prongs wait
    # behind the closes, and the walker must resolve both prongs before the second segment.
    timeline.run(starts[13] + 530, 10, 650)
    timeline.run(starts[14] + 530, 2, 650)
    timeline.run(starts[14] + 538, 2, 650)
    timeline.run(starts[15] + 524, 2, 650)
    timeline.run(starts[15] + 546, 2, 650)

    expected, counters, closes = model(timeline, config, 0, len(timeline))
    records.must(expected)

    final_counters(script, timeline, closes, counters)
    script.end()
    return timeline, script, records


def slipped_reciprocal(m0, slip=64):
    """The finisher's radix-4 reciprocal, except that the test against three divisors adds slip
    to a trial remainder whose slip bit is clear. Returns the exponent and the reciprocal."""
    m0 = max(m0, 1)
    exponent = m0.bit_length() - 1
    divisor = m0 << (25 - exponent)
    remainder = (1 << 25) - 1
    quotient = 0
    for _ in range(12):
        trial = remainder << 2 | 3
        if (trial | slip) >= 3 * divisor:
            digit = 3
            remainder = ((trial | slip) - 3 * divisor) & ((1 << 26) - 1)
        else:
            digit = min(trial // divisor, 2)
            remainder = trial - digit * divisor
        quotient = quotient << 2 | digit
    return exponent, quotient & ((1 << 24) - 1)


def records_with(timeline, config, reciprocal=None, later=None, sweep_step=None):
    """Records of the whole timeline with a step of the model replaced, or None where the
    linker model then reaches a state that its own checks reject."""
    linker = beauly.linker.Linker
    saved = beauly.finisher.reciprocal, linker.later, linker.sweep_step
    beauly.finisher.reciprocal = reciprocal or saved[0]
    linker.later = later or saved[1]
    linker.sweep_step = sweep_step or saved[2]
    try:
        return model(timeline, config, 0, len(timeline))[0]
    except AssertionError:
        return None
    finally:
        beauly.finisher.reciprocal, linker.later, linker.sweep_step = saved


def sweep_without_retirement(state):
    state.sweep = (state.sweep + 1) % len(state.kind)


def case_tables():
    """512 open objects and a full segment table with a merge that is not stored, one object
    whose zeroth moment passes 2^25, then 512 open objects again with closes and allocations
    close together.

    The revolution is 8800 samples so that the 512 closes come no faster than one every 17
    cycles, inside the finisher's rate.
    """
    period = 8800
    timeline, starts = layout(period, 11, tail=1500)
    script = Script(limit_us=1000)
    records = Records()

    config = script.configure(track_writes(period, tolerance=1))

    # Object A in one run, then in two prongs, with objects B and C between the prongs of
    # revolution 3
    timeline.run(starts[1] + 8740, 20, 650)
    for k in (2, 3):
        timeline.run(starts[k] + 8740, 2, 650)
        timeline.run(starts[k] + 8758, 2, 650)
    timeline.run(starts[3] + 8747, 2, 650)
    timeline.run(starts[3] + 8752, 2, 650)

    # Revolution 3: 508 isolated defects, so that with A, B and C the table holds 512 entries
    # and 511 objects are open
    positions = [72 + 17 * k for k in range(508)]
    for position in positions:
        timeline.run(starts[3] + position, 7, 600)

    # Revolution 4: new defects at the start, and 828 segments continuing the objects
    for k in range(8):
        timeline.run(starts[4] + 2 + 8 * k, 2, 600)
    for k, position in enumerate(positions):
        base = starts[4] + position
        if k < 320:
            timeline.run(base, 2, 700)
            timeline.run(base + 5, 2, 700)
        else:
            timeline.run(base, 7, 700)

    # With the table full, a segment joins the first prong of A to B, so A must close after C,
    # with its second prong, whose entry is newer than that of B
    timeline.run(starts[4] + 8740, 9, 700)
    timeline.run(starts[4] + 8758, 2, 700)

    # A run across the index whose first part finds the table full, so its second part opens
    # an object of its own
    timeline.run(starts[5] - 6, 12, 700)

    # Revolution 6: 8196 samples of one object. At its zeroth moment a radix-4 step of the
    # reciprocal finds its trial remainder less than 64 below three divisors, and the centroid
    # is close enough to a rounding step that a wrong digit there shows in the record.
    timeline.run(starts[6] + 100, 4000, 2200)
    timeline.set(starts[6] + 4100, 473, 473)
    timeline.run(starts[6] + 4101, 4195, 2200)

    # Revolution 7: objects P and Q
    timeline.run(starts[7] + 8300, 28, 650)
    timeline.run(starts[7] + 8678, 10, 650)

    # Revolution 8: 508 new objects and three prongs of P. A run of 265 samples is cut at
    # max_run. Its first part opens object J with the last free ID and fills the table, and its
    # second part joins Q to J without being stored. J's last entry is then its own, which is
    # newer than Q's.
    cluster = [72 + 4 * k for k in range(6)]
    spread = [130, 145] + [160 + 4 * k for k in range(199)] + [1000 + 17 * k for k in range(301)]
    for position in cluster + spread:
        timeline.run(starts[8] + position, 2, 600)
    for position in (8300, 8310, 8320):
        timeline.run(starts[8] + position, 3, 650)
    timeline.run(starts[8] + 8420, 265, 650)

    # Revolution 9: the cluster closes in a burst of six while the finisher is busy, and six
    # new objects right behind it take the released IDs, some of which are still in the close
    # queue. The sweep then retires the ID that B or C left in revolution 4, and a new object
    # after the spread takes it. P and J close.
    for position in spread:
        timeline.run(starts[9] + position, 2, 700)
    for k in range(6):
        timeline.run(starts[9] + 96 + 4 * k, 2, 700)
    timeline.run(starts[9] + 6200, 2, 700)

    expected, counters, closes = model(timeline, config, 0, len(timeline))
    records.must(expected)
    if not counters["DROP_NOFREE"] or not counters["DROP_TABLE"]:
        raise ValueError("tables case does not fill the tables: %r" % counters)
    if not any((record >> 56) & 0xFFFFFF == 0xFFFFFF and (record >> 18) & 0x3FF == 1023
               for record in expected):
        raise ValueError("the heavy object does not saturate its area and count")
    if records_with(timeline, config, reciprocal=slipped_reciprocal) == expected:
        raise ValueError("no record depends on a digit of the reciprocal near its boundary")
    if records_with(timeline, config, later=lambda state, first, second: second) == expected:
        raise ValueError("no record depends on the newest last entry of an unstored part")
    if records_with(timeline, config, sweep_step=sweep_without_retirement) == expected:
        raise ValueError("no record depends on the retirement of an absorbed ID")

    final_counters(script, timeline, closes, counters)
    script.end()
    return timeline, script, records


def case_backpressure():
    """out_ready low until the FIFO fills, released, then overfilled with the drops counted."""
    period = 1024
    timeline, starts = layout(period, 14)
    script = Script(limit_us=300)
    records = Records()

    config = script.configure(track_writes(period, tolerance=2))

    # 100 records for the first hold, 170 for the overfill, a random stream after
    for k in range(100):
        revolution = 1 + k // 34
        timeline.run(starts[revolution] + 100 + 13 * (revolution % 2) + 26 * (k % 34), 3, 700)
    for k in range(170):
        revolution = 5 + k // 34
        timeline.run(starts[revolution] + 100 + 13 * (revolution % 2) + 26 * (k % 34), 3, 800)
    scatter(timeline, starts, random.Random(61), (10, 11), 10, spans=(1, 1))

    expected, counters, closes = model(timeline, config, 0, len(timeline))
    if sum(1 for close in closes if close < starts[5]) != 100:
        raise ValueError("backpressure case: the first hold does not hold 100 records")

    # Once the FIFO is full, any later record may be dropped, and DROP_FIFO must count it
    records.must(expected[:220])
    records.may(expected[220:])

    script.ready(READY_LOW)
    script.wait_conversion(starts[5] - 100)
    script.ready(READY_HIGH)
    script.wait_records(100)
    script.ready(READY_LOW)
    script.wait_conversion(starts[10] + 200)
    script.ready(READY_RANDOM, density=128)
    final_counters(script, timeline, closes, counters, density=128,
                   names=("SEGMENTS", "REVOLUTIONS", "DROP_QUEUE", "DROP_NOFREE", "DROP_TABLE",
                          "DROP_CLOSE", "SATURATED", "DROP_SEAM"))
    script.read("DROP_FIFO", captures=[("EXPECT_LOST", 0, 0)])
    script.pins(error=1)
    script.end(len(expected) - 220)
    return timeline, script, records


def case_ring():
    """Register map, reset values, the RUN rule, transfers held in flight, a configured run.

    The radius adds the pitch at every index, so every write here comes before the first index.
    """
    script = Script(limit_us=360)
    records = Records()

    # Reset values and the chip identity
    for name in ("ID", "CTRL", "STATUS", "BASELINE", "WEIGHT", "THRESHOLD", "RUN", "TOLERANCE",
                 "RADIUS0", "PITCH"):
        script.read(name, ring.REGISTERS[name][2])
    script.snapshot()
    for name in ring.COUNTERS:
        if name != "SAMPLES":
            script.read(name, 0)

    # RUN raised to a sum of four and a max_run of six, and read back normalized
    script.write_raw(ring.ADDRESS["RUN"], 0x0002_0202, 0x0006_0202)
    for data in (0x0000_0101, 0x0000_0000, 0x0000_0301, 0x0001_0104, 0x0005_0202, 0x0007_0202,
                 0x03FF_0000, 0xFFFF_FFFF):
        script.write("RUN", data)

    # Unused bits, unknown addresses and read-only registers
    script.write("BASELINE", 0xFFFF_FFFF)
    script.write("THRESHOLD", 0x1234_5678)
    script.write_raw(0x03, 0xFFFF_FFFF, 0)
    script.write_raw(0x7F, 0xFFFF_FFFF, 0)
    script.write_raw(ring.ADDRESS["ID"], 0, ring.CHIP_ID)
    script.write_raw(ring.ADDRESS["DROP_NOFREE"], 0x1234, 0)

    # Every configuration register away from its reset value
    script.configure({
        "BASELINE": 0x0018_000C, "WEIGHT": 0xA060, "THRESHOLD": 0x0120, "RUN": 0x0028_0203,
        "TOLERANCE": angle_samples(3, 1024), "RADIUS0": 0x00180, "PITCH": 0x003000,
    })
    script.wait_core(40)
    script.read("STATUS", 0, mask=0xC)

    # With the core clock held, a transfer stays in flight: a second write and a snapshot wait
    script.add("CORE_CLOCK", 1)
    script.freeze()
    script.write("THRESHOLD", 0x0118)
    script.read("STATUS", 0x4, mask=0xC)
    script.write("RADIUS0", 0x001C0)
    script.write("SNAPSHOT", 0)
    script.read("STATUS", 0xC, mask=0xC)
    script.read("SAMPLES", 0)
    script.add("CORE_CLOCK", 0)
    script.thaw()
    script.wait_core(40)
    script.read("STATUS", 0, mask=0xC)

    # Consecutive loads repeat a write
    script.frame(ring.frame(1, ring.ADDRESS["PITCH"], 0x002800))
    script.load()
    script.load([("EXPECT", ring.frame(1, ring.ADDRESS["PITCH"], 0x002800), 0)])
    script.registers["PITCH"] = 0x002800
    config = ring.config_from_registers(script.registers)

    period = 1024
    timeline, starts = layout(period, 12, first=script.conversion_now() + 300)
    for k in range(2, 8):
        for j in range(5):
            timeline.blob(starts, k, 120 + 170 * j + 40 * (k % 4), 1 + (j + k) % 3, 6 + 4 * j,
                          1000 + 120 * k)
    expected, counters, closes = model(timeline, config, 0, len(timeline))
    records.must(expected)

    final_counters(script, timeline, closes, counters)
    script.end()
    return timeline, script, records


def case_range():
    """Levels above 4095 switch the range, saturated samples are counted, gate blanks defects."""
    period = 1024
    timeline, starts = layout(period, 12)
    rng = random.Random(71)
    script = Script(limit_us=260)
    records = Records()

    for n in range(0, len(timeline), 4):
        noise_a = 16 + rng.randint(0, 24)
        noise_b = 20 + rng.randint(0, 30)
        for k in range(n, min(n + 4, len(timeline))):
            timeline.set(k, noise_a, noise_b)
    config = script.configure(track_writes(period, BASELINE=0x001E_0014, WEIGHT=0x9664,
                                           THRESHOLD=0x0180))

    # Bright defects on one channel or both, some past the low-gain limit
    for k in range(2, 9):
        for j in range(6):
            base = starts[k] + 100 + 140 * j + 50 * (k % 2)
            level = [5000, 9000, 16383, 4200, 12000, 3000][j] - 300 * k
            length = 4 + 3 * j
            for n in range(base, base + length):
                high = level if (n - base) % 5 else min(level + 4000, 16383)
                if j % 2:
                    timeline.set(n, high, 30)
                else:
                    timeline.set(n, high, high // 2)

    # Gate low over whole defects
    for k in (4, 6):
        for n in range(starts[k] + 80, starts[k] + 500):
            timeline.gate[n] = 0

    expected, counters, closes = model(timeline, config, 0, len(timeline))
    records.must(expected)
    if not counters["SATURATED"]:
        raise ValueError("range case saturates no sample")

    final_counters(script, timeline, closes, counters)
    script.end()
    return timeline, script, records


def phase_records(timeline, config, restart, cut, margin=150):
    """Records of a phase from a converter start to a core reset at cut.

    No object may close near the cut, and the records must not move with the start.
    """
    records, _, closes = model(timeline, config, restart, cut)
    if any(close > cut - margin for close in closes):
        raise ValueError("an object closes within %d conversions of the reset at %d" % (margin, cut))
    for other in (restart - 40, restart + 40):
        if model(timeline, config, other, cut)[0] != records:
            raise ValueError("records depend on the restart point near %d" % restart)
    return records


def restart_with(script, writes, at):
    """Core reset at conversion at, with configuration writes while the core is in reset."""
    script.wait_conversion(at - 190)

    def configure():
        for name, data in writes.items():
            script.write(name, data)

    restart = core_reset(script, 30, configure)
    return restart, ring.config_from_registers(script.registers)


def case_coord():
    """Revolutions of changing length, elongated defects, runs cut at the index and at max_run,
    then the radius at its limits, a short revolution and a seam with too many tail entries."""
    lengths = [1024, 1024, 1025, 1225, 1225, 1024, 1023, 1100, 1300, 1300, 1300, 1300]
    lengths += [1024] * 33
    lengths[41] = 480
    timeline = Timeline(160 + sum(lengths) + 1500)
    starts = timeline.revolutions(160, lengths)
    script = Script(limit_us=720)
    records = Records()

    config = script.configure({"RADIUS0": 0x00300, "PITCH": 0x008000, "RUN": 0x0010_0202,
                               "TOLERANCE": angle_samples(4, 1024)})

    # Along the track, across it, and both ways diagonal
    for k in (2, 4, 6, 8):
        timeline.run(starts[k] + 100, 60, 700)
        for j in range(3):
            timeline.run(starts[k + j] + 300, 4, 900)
            timeline.run(starts[k + j] + 500 + 6 * j, 5, 800)
            timeline.run(starts[k + j] + 700 - 6 * j, 5, 800)
        timeline.run(starts[k + 1] - 40, 30, 600)
    for k in (3, 5, 7, 9):
        timeline.blob(starts, k, 900, 2, 20, 1500)

    # Two samples across the index, and longer runs split by it
    seam = 12
    across = timeline.blank()
    across.run(starts[seam + 1] - 1, 2, 700)
    one_record(across, config, "two samples across the index")
    timeline.overlay(across)
    timeline.run(starts[seam + 3] - 6, 20, 700)
    timeline.run(starts[seam + 5] - 1, 3, 700)

    # A defect over five revolutions straddling the index
    for k in range(seam + 7, seam + 12):
        timeline.run(starts[k] - 5 - (k - seam) % 4, 10 + 2 * ((k - seam) % 3), 800)

    # Runs cut at max_run
    for k in range(seam + 1, seam + 5):
        timeline.run(starts[k] + 300, 16, 700)
        timeline.run(starts[k] + 400, 17, 700)
        timeline.run(starts[k] + 500, 50, 700)

    # Either side of the seam, apart and within the tolerance along the track
    timeline.run(starts[seam + 13] - 12, 6, 650)
    timeline.run(starts[seam + 13] + 2, 6, 650)

    # ------------------------------------------------------------------------
    # Offsets past their clamps, and six tail entries at one index
    # ------------------------------------------------------------------------
    # About 670 LSB between samples, so a run of two is exact and one of six clamps
    # its offsets. The 70-sample run spans more than 32768 LSB from its anchor.
    first_cut = starts[26] + 500
    records.must(phase_records(timeline, config, 0, first_cut))
    restart, config = restart_with(script, {"RADIUS0": 0x17E00, "PITCH": 0xFFF000,
                                            "TOLERANCE": angle_samples(32, 1024)}, first_cut)
    for j in range(20):
        timeline.run(starts[28] + 200 + 12 * j, 6 if j % 2 else 2, 900 + 10 * j)
    timeline.run(starts[28] + 600, 70, 700)
    for j in range(6):
        timeline.run(starts[30] - 24 + 4 * j, 2, 800)
    timeline.run(starts[30] + 2, 2, 800)

    second_cut = starts[32] + 500
    phase = phase_records(timeline, config, restart, second_cut)
    if len({record & 1 for record in phase}) != 2:
        raise ValueError("offset phase does not mix clamped and exact records")
    records.must(phase)
    _, counters, _ = model(timeline, config, restart, starts[31] + 230)
    if counters["DROP_SEAM"] != 2:
        raise ValueError("tail entries give %d forced resolutions" % counters["DROP_SEAM"])
    script.wait_conversion(starts[31] + 40)
    script.counters({"DROP_SEAM": counters["DROP_SEAM"], "RECORDS": counters["RECORDS"]})

    # ------------------------------------------------------------------------
    # Radius at its limit, with the pitch carried into the upper base
    # ------------------------------------------------------------------------
    restart, config = restart_with(script, {"RADIUS0": 0xFF800, "PITCH": 0xFFF000,
                                            "TOLERANCE": angle_samples(4, 1024)}, second_cut)
    for k in range(34, 37):
        timeline.run(starts[k] + 256, 3, 800)
        timeline.run(starts[k] + 768, 3, 800)
        timeline.run(starts[k] + 900 + 10 * (k - 34), 4, 800)

    third_cut = starts[38] + 500
    records.must(phase_records(timeline, config, restart, third_cut))

    # ------------------------------------------------------------------------
    # Wafer centre, and a revolution of 480 samples
    # ------------------------------------------------------------------------
    # A part of one hot sample spans max_run before its run ends, and is dropped
    restart, config = restart_with(script, {"RADIUS0": 0x00000, "PITCH": 0x000000,
                                            "RUN": 0x0006_0602}, third_cut)
    for k in range(40, 44):
        timeline.run(starts[k] + 100, 2 + k % 3, 700 + 40 * k)
        timeline.run(starts[k] + 300 - 4 * (k % 2), 6, 900)
        timeline.set(starts[k] + 200, 900, 900)
    timeline.run(starts[42] + 700, 5, 800)
    after, counters, closes = steady_start(timeline, config, restart)
    if any(record >> 40 & 0xFFFF for record in after):
        raise ValueError("an object at the wafer centre has a shape")
    records.must(after)

    final_counters(script, timeline, closes, counters)
    script.end()
    return timeline, script, records


def record_field(record, name):
    low, width = RECORD_FIELDS[name]
    return (record >> low) & ((1 << width) - 1)


def figure_mismatches(record, figures):
    mismatches = []
    for name, value in figures.items():
        expected = value & ((1 << RECORD_FIELDS[name][1]) - 1)
        if record_field(record, name) != expected:
            mismatches.append("%s %d, expected %d" % (name, record_field(record, name), expected))
    return mismatches


def check_figures(script, records, figures, name):
    """The single record of a case against figures worked out from the datasheet.

    The model's record must show them, and the testbench checks them again on the record it
    receives, so that a fault shared by the model and the RTL still fails the run.
    """
    if len(records) != 1:
        raise ValueError("%s gives %d records" % (name, len(records)))
    mismatches = figure_mismatches(records[0], figures)
    if mismatches:
        raise ValueError("%s record: %s" % (name, ", ".join(mismatches)))
    script.wait_records(1)
    for field, value in figures.items():
        low, width = RECORD_FIELDS[field]
        script.add("EXPECT_FIELD", (width << 32) | (value & ((1 << width) - 1)), low)


def case_one_sample():
    """A single sample above threshold at an odd y with min_run 1: no spread, so elongation and
    orientation 0."""
    script = Script(limit_us=120)
    records = Records()

    config = script.configure({"RUN": 0x0000_0301, "RADIUS0": 0x0000_9A1B})

    period = 1500
    timeline, starts = layout(period, 4, first=script.conversion_now() + 300)
    timeline.run(0, len(timeline), 0)

    # The only level, in the revolution of the third index
    timeline.set(starts[2] + 130, 2496, 0)

    expected, counters, closes = model(timeline, config, 0, len(timeline))
    records.must(expected)

    final_counters(script, timeline, closes, counters)
    check_figures(script, expected, {"area": 2240, "count": 1, "revs": 1, "x": 134992,
                                     "y": 81756, "elongation": 0, "orientation": 0},
                  "one sample")
    script.end()
    return timeline, script, records


def case_merge_revs():
    """Object T, seen in one revolution, absorbs object A, seen in two, in a third revolution:
    the merged object has segments in three revolutions."""
    script = Script(limit_us=160)
    records = Records()

    config = script.configure({"RUN": 0x0000_0301})

    period = 1200
    timeline, starts = layout(period, 7, first=script.conversion_now() + 300)
    timeline.run(0, len(timeline), 0)

    # A in the revolutions of the fourth and fifth index, T in the fifth, both joined in the sixth
    for k in (3, 4):
        timeline.run(starts[k] + 162, 4, 1500, 0)
    timeline.run(starts[4] + 150, 4, 1500, 0)
    timeline.run(starts[5] + 150, 16, 1500, 0)

    expected, counters, closes = model(timeline, config, 0, len(timeline))
    records.must(expected)

    final_counters(script, timeline, closes, counters)
    check_figures(script, expected, {"area": 34832, "count": 28, "revs": 3}, "merge over revs")
    script.end()
    return timeline, script, records


def seam_merge(earlier, figures, name):
    """Object X ends 9 samples before the index, within the tolerance, and object Y opens in the
    next revolution. One run in the revolution after that continues X through its seam entry and
    absorbs Y, so the merged object spans the revolutions from X's first segment to that run."""
    script = Script(limit_us=200)
    records = Records()

    config = script.configure({"RUN": 0x00FF_0301, "TOLERANCE": 0x0006_6648})

    period = 1600
    timeline, starts = layout(period, 7, first=script.conversion_now() + 300)
    timeline.run(0, len(timeline), 0)

    # X in the revolutions given and in that of the third index, Y in the fourth, the run in
    # the fifth
    for k in earlier + (2,):
        timeline.run(starts[k] + 1590, 2, 1500, 0)
    timeline.run(starts[3] + 40, 2, 1500, 0)
    timeline.run(starts[4] + 2, 44, 1500, 0)

    expected, counters, closes = model(timeline, config, 0, len(timeline))
    records.must(expected)

    final_counters(script, timeline, closes, counters)
    check_figures(script, expected, figures, name)
    script.end()
    return timeline, script, records


def case_seam_revs():
    return seam_merge((), {"area": 59712, "count": 48, "revs": 3}, "seam revs")


def case_seam_revs_four():
    return seam_merge((1,), {"area": 62200, "count": 50, "revs": 4}, "seam revs over four")


CASES = {
    "workload": case_workload,
    "resets_pad": case_resets_pad,
    "reset_core": case_reset_core,
    "reset_out": case_reset_out,
    "linker": case_linker,
    "interleave": case_interleave,
    "envelope": case_envelope,
    "tables": case_tables,
    "backpressure": case_backpressure,
    "ring": case_ring,
    "range": case_range,
    "coord": case_coord,
    "one_sample": case_one_sample,
    "merge_revs": case_merge_revs,
    "seam_revs": case_seam_revs,
    "seam_revs_four": case_seam_revs_four,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tests", nargs="*", help="tests to write (default: all)")
    parser.add_argument("--out", default=HERE, help="folder for the vector files")
    arguments = parser.parse_args()
    for name in arguments.tests or CASES:
        timeline, script, records = CASES[name]()
        write_case(arguments.out, name, timeline, script, records)
        print("%-14s %6d conversions %5d script lines %5d records" % (
            name, len(timeline), len(script.words), len(records)))


if __name__ == "__main__":
    main()
