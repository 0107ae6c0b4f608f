# ----------------------------------------------------------------------------
# finisher.py : finisher arithmetic and record words
# ----------------------------------------------------------------------------
"""Bit-exact model of the finisher: one closed object in, one 128-bit record out."""

RECIPROCAL_BITS = 24
CORDIC_ITERATIONS = 10

# atan(2^-i) in 2^16 steps per turn
CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20)
HALF_TURN = 1 << 15

# A central moment within this of 0 is a rounding remainder and reads as 0
SPREAD_FLOOR = 1 << 24

FLAG_BITS = {"sat": 57, "ovf": 58, "merged": 59, "cut": 60}


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------
def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def shift(value, amount):
    """Right shift with floor for a positive amount, left shift for a negative one."""
    return value >> amount if amount >= 0 else value << -amount


# ----------------------------------------------------------------------------
# Object fields
# ----------------------------------------------------------------------------
def fields_from_banks(banks):
    """Decode the 320-bit {bank4, bank3, bank2, bank1, bank0} value of an object."""
    bank = [(banks >> (64 * i)) & ((1 << 64) - 1) for i in range(5)]
    return {
        "m0": bank[0] & ((1 << 26) - 1),
        "mx": signed(bank[0] >> 26, 38),
        "my": signed(bank[1], 38),
        "count": (bank[1] >> 38) & 0x3FF,
        "revs": (bank[1] >> 48) & 0xFF,
        "mxx": bank[2] & ((1 << 44) - 1),
        "anchor_x": signed(bank[2] >> 44, 20) * 2,
        "myy": bank[3] & ((1 << 44) - 1),
        "anchor_y": signed(bank[3] >> 44, 20) * 2,
        "mxy": signed(bank[4], 45),
        "peak": (bank[4] >> 45) & 0xFFF,
        "flags": {name: (bank[4] >> bit) & 1 for name, bit in FLAG_BITS.items()},
    }


def banks_from_fields(fields):
    """Inverse of fields_from_banks; bookkeeping bits of banks 1 and 4 are left at 0."""
    mask = lambda width: (1 << width) - 1
    bank0 = (fields["m0"] & mask(26)) | ((fields["mx"] & mask(38)) << 26)
    bank1 = (fields["my"] & mask(38)) | (fields["count"] << 38) | (fields["revs"] << 48)
    bank2 = fields["mxx"] | (((fields["anchor_x"] >> 1) & mask(20)) << 44)
    bank3 = fields["myy"] | (((fields["anchor_y"] >> 1) & mask(20)) << 44)
    bank4 = (fields["mxy"] & mask(45)) | (fields["peak"] << 45)
    for name, bit in FLAG_BITS.items():
        bank4 |= fields["flags"].get(name, 0) << bit
    return bank0 | (bank1 << 64) | (bank2 << 128) | (bank3 << 192) | (bank4 << 256)


# ----------------------------------------------------------------------------
# Arithmetic steps
# ----------------------------------------------------------------------------
def reciprocal(m0):
    """Exponent e and r = floor((2^49 - 1) / f), f = m0 normalized to [2^25, 2^26)."""
    m0 = max(m0, 1)
    exponent = m0.bit_length() - 1
    normalized = m0 << (25 - exponent)
    return exponent, ((1 << 49) - 1) // normalized


def moments(fields):
    """Centroid offsets and central second moments on the record's own scale."""
    exponent, recip = reciprocal(fields["m0"])
    width = max(fields["mxx"], fields["myy"]).bit_length()
    half = max(0, (width - exponent + 1) >> 1)

    # Operands for the 25x25 multiplier
    first_shift = exponent + half - 23
    mx_operand = saturate(shift(fields["mx"], first_shift), 25)
    my_operand = saturate(shift(fields["my"], first_shift), 25)
    second_shift = width - 24
    mxx_operand = shift(fields["mxx"], second_shift)
    myy_operand = shift(fields["myy"], second_shift)
    mxy_operand = saturate(shift(fields["mxy"], second_shift), 25)

    # Means, scale 2^(22 - half)
    mean_x = (mx_operand * recip) >> 25
    mean_y = (my_operand * recip) >> 25

    # Second moments about the anchor, scale 2^(44 - 2 half)
    product_shift = 4 + 2 * half + exponent - width
    exx = (mxx_operand * recip) >> product_shift
    eyy = (myy_operand * recip) >> product_shift
    exy = (mxy_operand * recip) >> product_shift

    cxx = exx - mean_x * mean_x
    cyy = eyy - mean_y * mean_y
    cxy = exy - mean_x * mean_y
    cxx = cxx if cxx >= SPREAD_FLOOR else 0
    cyy = cyy if cyy >= SPREAD_FLOOR else 0
    cxy = cxy if not -SPREAD_FLOOR <= cxy < SPREAD_FLOOR else 0
    return {
        "exponent": exponent, "recip": recip, "half": half,
        "mean_x": mean_x, "mean_y": mean_y, "cxx": cxx, "cyy": cyy, "cxy": cxy,
    }


def centroid(anchor, mean, half):
    """Anchor plus mean in 0.0625 um, rounded half up, saturated to 24 bits."""
    amount = 22 - half
    rounding = (1 << (amount - 1)) if amount > 0 else 0
    return saturate(anchor * 4 + ((mean * 4 + rounding) >> amount), 24)


def shape(cxx, cyy, cxy):
    """Elongation (Q0.8) and orientation (256 steps over 180 degrees)."""
    total = cxx + cyy
    if total == 0:
        return 0, 0
    difference = cxx - cyy
    twice = 2 * cxy

    # Normalize so that the sum has its top bit at 14
    amount = total.bit_length() - 15
    u = saturate(shift(difference, amount), 17)
    v = saturate(shift(twice, amount), 17)
    s = shift(total, amount)

    # Vectoring CORDIC on (u, v)
    if u < 0:
        x, y, z = -u, -v, HALF_TURN
    else:
        x, y, z = u, v, 0
    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
    z &= 0xFFFF

    # Gain 1.6467 as a sum of shifts
    scaled = s + (s >> 1) + (s >> 3) + (s >> 6) + (s >> 8) + (s >> 9) + (s >> 12)
    elongation = 255 if x >= scaled else (256 * x) // scaled
    orientation = ((z + 128) >> 8) & 0xFF
    return elongation, orientation


# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
def finish(obj_fields, obj_id):
    """128-bit record of one closed object."""
    result = moments(obj_fields)
    half = result["half"]
    center_x = centroid(obj_fields["anchor_x"], result["mean_x"], half)
    center_y = centroid(obj_fields["anchor_y"], result["mean_y"], half)
    elongation, orientation = shape(result["cxx"], result["cyy"], result["cxy"])
    area = min(obj_fields["m0"], (1 << 24) - 1)

    record = (center_x & 0xFFFFFF) << 104
    record |= (center_y & 0xFFFFFF) << 80
    record |= area << 56
    record |= elongation << 48
    record |= orientation << 40
    record |= (obj_fields["peak"] & 0xFFF) << 28
    record |= (obj_fields["count"] & 0x3FF) << 18
    record |= (obj_fields["revs"] & 0xFF) << 10
    record |= (obj_id & 0x1FF) << 1
    record |= obj_fields["flags"].get("ovf", 0) & 1
    return record


def words(record):
    """Eight 16-bit port words, word 0 (bits 127:112) first."""
    return [(record >> (112 - 16 * i)) & 0xFFFF for i in range(8)]


def fifo_words(record):
    """Four 32-bit FIFO words, word 0 (bits 127:96) at the lowest address."""
    return [(record >> (96 - 32 * i)) & 0xFFFFFFFF for i in range(4)]


def decode(record):
    return {
        "center_x": signed(record >> 104, 24),
        "center_y": signed(record >> 80, 24),
        "area": (record >> 56) & 0xFFFFFF,
        "elongation": (record >> 48) & 0xFF,
        "orientation": (record >> 40) & 0xFF,
        "peak": (record >> 28) & 0xFFF,
        "count": (record >> 18) & 0x3FF,
        "revs": (record >> 10) & 0xFF,
        "id": (record >> 1) & 0x1FF,
        "ovf": record & 1,
    }


# ----------------------------------------------------------------------------
# Objects from samples
# ----------------------------------------------------------------------------
def fields_from_samples(samples, anchor_x, anchor_y):
    """Exact sums of (x, y, w) samples about an anchor, for tests of this model."""
    fields = {"m0": 0, "mx": 0, "my": 0, "mxx": 0, "myy": 0, "mxy": 0, "peak": 0}
    for x, y, w in samples:
        dx = x - anchor_x
        dy = y - anchor_y
        fields["m0"] += w
        fields["mx"] += w * dx
        fields["my"] += w * dy
        fields["mxx"] += w * dx * dx
        fields["myy"] += w * dy * dy
        fields["mxy"] += w * dx * dy
        fields["peak"] = max(fields["peak"], w)
    clamped = fields["m0"] >= (1 << 26) or fields["mxx"] >= (1 << 44) or fields["myy"] >= (1 << 44)
    fields["m0"] = min(fields["m0"], (1 << 26) - 1)
    fields["mxx"] = min(fields["mxx"], (1 << 44) - 1)
    fields["myy"] = min(fields["myy"], (1 << 44) - 1)
    for name, width in (("mx", 38), ("my", 38), ("mxy", 45)):
        clamped |= saturate(fields[name], width) != fields[name]
        fields[name] = saturate(fields[name], width)
    fields["count"] = min(len(samples), 1023)
    fields["revs"] = 1
    fields["anchor_x"] = anchor_x
    fields["anchor_y"] = anchor_y
    fields["flags"] = {"sat": 0, "ovf": int(clamped), "merged": 0, "cut": 0}
    return fields
