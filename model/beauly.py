# ----------------------------------------------------------------------------
# beauly.py : chip reference model from samples to records
# ----------------------------------------------------------------------------
"""Chains the unit models: sample path, track linker and finisher."""

import finisher
import linker
import ring
import samplepath

# Stages of the CORDIC, as beauly_core sets them
CORDIC_ITERATIONS = 12

DROP_COUNTERS = ("DROP_QUEUE", "DROP_NOFREE", "DROP_TABLE", "DROP_CLOSE", "DROP_FIFO", "DROP_SEAM")


def with_horizon(tokens, trace):
    """Tokens with the horizon of every sample after that sample's tokens.

    The horizon only moves closes earlier, as the chip makes them, and never changes records.
    """
    stream = []
    position = 0
    for sample, point in enumerate(trace):
        while position < len(tokens) and tokens[position]["sample"] == sample:
            stream.append(tokens[position])
            position += 1
        if point["hz_valid"]:
            stream.append({"kind": "hz", "angle": point["hz"], "sample": sample})
    return stream + tokens[position:]


def link_timed(config, stream):
    """linker.link, also giving the used sample at which each object closes."""
    state = linker.Linker(config)
    close_samples = []
    sample = 0
    for token in stream:
        sample = token.get("sample", sample)
        if token["kind"] == "seg":
            state.segment(token)
        elif token["kind"] == "rev":
            state.index()
        else:
            state.resolve_before(token["angle"])
        close_samples.extend([sample] * (len(state.closed) - len(close_samples)))
    return state.closed, dict(state.counters), close_samples


def run(config, samples, timed=False):
    """Records and ring counters for a stream of used samples after a core reset.

    config is the cfg_* bundle (ring.config_from_registers), samples the used captures in order,
    each a dict with the converter levels a and b, index and gate. With timed set, the used
    sample at which each record's object closes is returned as well.
    """
    tokens, sample_counters, trace = samplepath.run_samples(config, samples, CORDIC_ITERATIONS)
    closed, link_counters, close_samples = link_timed(config, with_horizon(tokens, trace))
    records = []
    for object_id, fields in closed:
        banks = sum(word << (64 * k) for k, word in enumerate(fields["words"]))
        records.append(finisher.finish(finisher.fields_from_banks(banks), object_id))

    counters = {name: 0 for name in ring.COUNTERS}
    counters["SAMPLES"] = sample_counters["samples"]
    counters["SATURATED"] = sample_counters["saturated"]
    counters["REVOLUTIONS"] = sample_counters["revolutions"]
    for name in ("SEGMENTS", "DROP_QUEUE", "DROP_NOFREE", "DROP_TABLE", "DROP_CLOSE", "DROP_SEAM"):
        counters[name] = link_counters[name.lower()]
    counters["RECORDS"] = len(records)
    if timed:
        return records, counters, close_samples
    return records, counters


def error(counters):
    """status_error as the counters give it."""
    return int(any(counters[name] for name in DROP_COUNTERS))
