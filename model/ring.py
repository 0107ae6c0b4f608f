# ----------------------------------------------------------------------------
# ring.py : register map and ring frames
# ----------------------------------------------------------------------------
"""Register map of the serial ring and helpers to build and read frames."""

FRAME_BITS = 40
CHIP_ID = 0x4245_0001

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------
# name: (address, access, reset value)
REGISTERS = {
    "ID":          (0x00, "RO", CHIP_ID),
    "CTRL":        (0x01, "RW", 0x0000_0000),
    "STATUS":      (0x02, "RO", 0x0000_0000),
    "BASELINE":    (0x04, "RW", 0x0000_0000),
    "WEIGHT":      (0x05, "RW", 0x0000_8080),
    "THRESHOLD":   (0x06, "RW", 0x0000_0100),
    "RUN":         (0x07, "RW", 0x00FF_0202),
    "TOLERANCE":   (0x08, "RW", 0x0000_0400),
    "RADIUS0":     (0x09, "RW", 0x0000_1000),
    "PITCH":       (0x0A, "RW", 0x0000_4000),
    "SNAPSHOT":    (0x0B, "WO", 0x0000_0000),
    "SAMPLES":     (0x10, "RO", 0),
    "SEGMENTS":    (0x11, "RO", 0),
    "RECORDS":     (0x12, "RO", 0),
    "REVOLUTIONS": (0x13, "RO", 0),
    "DROP_QUEUE":  (0x14, "RO", 0),
    "DROP_NOFREE": (0x15, "RO", 0),
    "DROP_TABLE":  (0x16, "RO", 0),
    "DROP_CLOSE":  (0x17, "RO", 0),
    "DROP_FIFO":   (0x18, "RO", 0),
    "SATURATED":   (0x19, "RO", 0),
    "DROP_SEAM":   (0x1A, "RO", 0),
}

ADDRESS = {name: entry[0] for name, entry in REGISTERS.items()}
NAME = {entry[0]: name for name, entry in REGISTERS.items()}

# Counter registers and their widths
COUNTERS = {
    "SAMPLES": 32, "SEGMENTS": 32, "RECORDS": 32, "REVOLUTIONS": 16,
    "DROP_QUEUE": 16, "DROP_NOFREE": 16, "DROP_TABLE": 16, "DROP_CLOSE": 16,
    "DROP_FIFO": 16, "SATURATED": 32, "DROP_SEAM": 16,
}

# Bits kept by each writable register
WRITE_MASK = {
    "CTRL":      0x0000_0003,
    "BASELINE":  0x3FFF_3FFF,
    "WEIGHT":    0x0000_FFFF,
    "THRESHOLD": 0x0000_FFFF,
    "TOLERANCE": 0x00FF_FFFF,
    "RADIUS0":   0x000F_FFFF,
    "PITCH":     0x00FF_FFFF,
}

CONFIG_REGISTERS = ("BASELINE", "WEIGHT", "THRESHOLD", "RUN", "TOLERANCE", "RADIUS0", "PITCH")


# ----------------------------------------------------------------------------
# Write rules
# ----------------------------------------------------------------------------
def normalize_run(data):
    """RUN as stored after a write of data."""
    min_run = max(data & 0xFF, 1)
    min_gap = max((data >> 8) & 0xFF, 1)
    if min_run + min_gap < 4:
        min_gap = 4 - min_run
    max_run = max((data >> 16) & 0x3FF, min_run, 6)
    return (max_run << 16) | (min_gap << 8) | min_run


def stored_value(name, data):
    """Value that a writable register holds after a write of data."""
    if name == "RUN":
        return normalize_run(data)
    return data & WRITE_MASK[name]


def reset_registers():
    """Ring register file after the pad reset, by name."""
    return {name: entry[2] for name, entry in REGISTERS.items() if entry[1] == "RW"}


def config_from_registers(registers):
    """The core's cfg_* bundle that a register file gives."""
    baseline = registers["BASELINE"]
    weight = registers["WEIGHT"]
    run = registers["RUN"]
    return {
        "baseline_a": baseline & 0x3FFF,
        "baseline_b": (baseline >> 16) & 0x3FFF,
        "weight_a":   weight & 0xFF,
        "weight_b":   (weight >> 8) & 0xFF,
        "threshold":  registers["THRESHOLD"] & 0xFFFF,
        "min_run":    run & 0xFF,
        "min_gap":    (run >> 8) & 0xFF,
        "max_run":    (run >> 16) & 0x3FF,
        "tolerance":  registers["TOLERANCE"] & 0xFF_FFFF,
        "r0":         registers["RADIUS0"] & 0xF_FFFF,
        "pitch":      registers["PITCH"] & 0xFF_FFFF,
    }


# ----------------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------------
def frame(write, address, data=0):
    """40-bit frame: write bit, 7-bit address, 32-bit data."""
    return ((1 if write else 0) << 39) | ((address & 0x7F) << 32) | (data & 0xFFFF_FFFF)


def decode(value):
    """(write, address, data) of a 40-bit frame."""
    return (value >> 39) & 1, (value >> 32) & 0x7F, value & 0xFFFF_FFFF


def frame_bits(value):
    """Bits of a frame in shift order, most significant first."""
    return [(value >> (FRAME_BITS - 1 - i)) & 1 for i in range(FRAME_BITS)]


def chain_bits(frames):
    """Bits for a daisy chain, frames[0] for the chip nearest the host's output.

    The first bits shifted travel furthest, so the frame of the last chip goes first.
    """
    bits = []
    for value in reversed(frames):
        bits.extend(frame_bits(value))
    return bits


# ----------------------------------------------------------------------------
# Register file behaviour
# ----------------------------------------------------------------------------
class Ring:
    """Ring domain of one chip, seen at frame granularity."""

    def __init__(self):
        self.registers = reset_registers()
        self.counters = {name: 0 for name in COUNTERS}
        self.status = {"active": 0, "error": 0}

    def snapshot(self, counters):
        """Counters as the core copies them on a SNAPSHOT write."""
        for name, width in COUNTERS.items():
            self.counters[name] = counters.get(name, 0) & ((1 << width) - 1)

    def read(self, name):
        if name == "ID":
            return CHIP_ID
        if name == "STATUS":
            return self.status["active"] | (self.status["error"] << 1)
        if name in self.registers:
            return self.registers[name]
        if name in self.counters:
            return self.counters[name]
        return 0

    def load(self, value, counters=None):
        """Apply one load of frame value; returns the frame left in the shift register."""
        write, address, data = decode(value)
        name = NAME.get(address)
        if write and name in self.registers:
            self.registers[name] = stored_value(name, data)
        if write and name == "SNAPSHOT":
            self.snapshot(counters or {})
            return frame(write, address, 0)
        return frame(write, address, self.read(name) if name else 0)
