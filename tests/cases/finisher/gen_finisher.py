#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_finisher.py : finisher bench objects and expected records
# ----------------------------------------------------------------------------
"""Writes objects.hex ({id, 320-bit object} per line) and records.hex (128-bit records)."""

import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import finisher  # noqa: E402

COORDINATE_LIMIT = (1 << 20) - 1
NO_FLAGS = {"sat": 0, "ovf": 0, "merged": 0, "cut": 0}


def clamp_coordinate(value):
    return max(-COORDINATE_LIMIT - 1, min(COORDINATE_LIMIT, value))


def sampled_object(rng, length, width_ratio, count, center):
    angle = rng.uniform(0.0, math.pi)
    samples = []
    for _ in range(count):
        along = rng.uniform(-1.0, 1.0) * length
        across = rng.uniform(-1.0, 1.0) * length * width_ratio
        x = center[0] + int(round(along * math.cos(angle) - across * math.sin(angle)))
        y = center[1] + int(round(along * math.sin(angle) + across * math.cos(angle)))
        samples.append((clamp_coordinate(x), clamp_coordinate(y), rng.randint(1, 4095)))
    anchor_x = samples[0][0] & ~1
    anchor_y = samples[0][1] & ~1
    return finisher.fields_from_samples(samples, anchor_x, anchor_y)


def line_object(step_x, step_y, count):
    samples = [(1000 + i * step_x, -2000 + i * step_y, 100) for i in range(count)]
    return finisher.fields_from_samples(samples, 1000, -2000)


def saturated_object():
    return {
        "m0": (1 << 26) - 1, "mx": (1 << 37) - 1, "my": -(1 << 37),
        "mxx": (1 << 44) - 1, "myy": (1 << 44) - 1, "mxy": -(1 << 44),
        "count": 1023, "revs": 255, "peak": 4095,
        "anchor_x": (1 << 20) - 2, "anchor_y": -(1 << 20),
        "flags": {"sat": 1, "ovf": 1, "merged": 1, "cut": 1},
    }


def limit_object(target, name, value, **others):
    """Zero means and m0 in [2^25, 2^26), with m0 chosen so that the second moment
    name about the anchor is exactly target in the moment phase."""
    recip = 32 * target // value
    while (value * recip) >> 5 != target:
        recip += 1
    fields = {
        "m0": ((1 << 49) - 1) // recip, "mx": 0, "my": 0, "mxx": 0, "myy": 0, "mxy": 0,
        "count": 1023, "revs": 1, "peak": 4095, "anchor_x": 0, "anchor_y": 0, "flags": dict(NO_FLAGS),
    }
    fields.update(others)
    fields[name] = value

    # With h = 0 and e = 25 each second moment is floor(value * recip / 32)
    assert finisher.reciprocal(fields["m0"]) == (25, recip)
    assert max(fields["mxx"], fields["myy"]).bit_length() <= 23
    return fields


def objects(rng):
    result = []

    # Edge objects
    result.append(finisher.fields_from_samples([(0, 0, 7)], 0, 0))
    result.append(finisher.fields_from_samples([(-(1 << 20), (1 << 20) - 1, 4095)], -(1 << 20), (1 << 20) - 2))
    result.append(dict(finisher.fields_from_samples([(5, 5, 1)], 4, 4), m0=0, mx=0, my=0, mxx=0, myy=0, mxy=0))
    result.append(line_object(1, 0, 40))
    result.append(line_object(0, 1, 40))
    result.append(line_object(3, 3, 40))
    result.append(line_object(-2, 5, 40))
    result.append(finisher.fields_from_samples([(10, 10, 50), (11, 10, 50)], 10, 10))
    result.append(saturated_object())
    result.append(dict(saturated_object(), m0=1))
    result.append(dict(saturated_object(), mxx=0, myy=0))

    # Objects without spread, at odd and even coordinates and away from the anchor
    for x, y, level in ((33748, 20439, 2240), (1001, 2001, 2832), (-3, 40, 1), (78, -77, 4095)):
        result.append(finisher.fields_from_samples([(x, y, level)], x & ~1, y & ~1))
    result.append(finisher.fields_from_samples([(-501, 7, level) for level in (4095, 1, 2000, 3333)] * 255, -502, 6))
    result.append(finisher.fields_from_samples([(1037, -2005, 900)] * 3, 1000, -2000))

    # Spread along one axis only
    result.append(finisher.fields_from_samples([(301, 10 + i, 500) for i in range(40)], 300, 10))
    result.append(finisher.fields_from_samples([(301, 11, 4095)] * 200 + [(301, 12, 50)], 300, 10))
    result.append(finisher.fields_from_samples([(11, 301, 4095)] * 300 + [(12, 301, 7)], 10, 300))

    # Central moments on either side of the clearing limit
    limit = finisher.SPREAD_FLOOR
    for target, value in ((limit, 64), (limit - 1, 63)):
        result.append(limit_object(target, "mxx", value))
        result.append(limit_object(target, "myy", value))
    for target, value in ((limit, 64), (limit - 1, 63), (-limit, -64), (-limit - 1, -63)):
        result.append(limit_object(target, "mxy", value, mxx=4096, myy=4096))

    # Objects of every size
    for _ in range(400):
        length = rng.choice([0.5, 1, 2, 4, 16, 64, 500, 4000, 30000])
        ratio = rng.choice([0.0, 0.05, 0.3, 1.0])
        center = (rng.randint(-COORDINATE_LIMIT, COORDINATE_LIMIT), rng.randint(-COORDINATE_LIMIT, COORDINATE_LIMIT))
        fields = sampled_object(rng, length, ratio, rng.randint(1, 60), center)
        fields["revs"] = rng.randint(1, 255)
        fields["flags"] = {name: rng.randint(0, 1) for name in NO_FLAGS}
        result.append(fields)

    # Arbitrary bank contents
    for _ in range(100):
        result.append(finisher.fields_from_banks(rng.getrandbits(320)))
    return result


def main():
    rng = random.Random(20240611)
    object_lines = []
    record_lines = []
    for index, fields in enumerate(objects(rng)):
        object_id = index % 512
        banks = finisher.banks_from_fields(fields)
        object_lines.append("%083x" % ((object_id << 320) | banks))
        record_lines.append("%032x" % finisher.finish(fields, object_id))

    header = "// Generated by tests/cases/finisher/gen_finisher.py from model/finisher.py, do not edit\n"
    with open(os.path.join(HERE, "objects.hex"), "w") as handle:
        handle.write(header + "\n".join(object_lines) + "\n")
    with open(os.path.join(HERE, "records.hex"), "w") as handle:
        handle.write(header + "\n".join(record_lines) + "\n")


if __name__ == "__main__":
    main()
