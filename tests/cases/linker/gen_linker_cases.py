#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_linker_cases.py : token streams and expected results for the linker
# ----------------------------------------------------------------------------
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', '..'))

from model.linker import link  # noqa: E402

REVOLUTION = 1 << 24
SAMPLE = 2048                 # angle LSB per sample at 2^13 samples a revolution
DEFAULT_GAP = 14

KIND_SEGMENT = 0
KIND_INDEX = 1
KIND_HORIZON = 2
KIND_READY = 3
KIND_END = 15


# ----------------------------------------------------------------------------
# Token builders
# ----------------------------------------------------------------------------
def segment(first, last, x0=0, y0=0, weight=40, join=0, gap=DEFAULT_GAP, rng=None, big=False):
    count = max(1, last - first + 1)
    m0 = weight * count
    if rng is None:
        mx, my, mxx, myy, mxy, peak = 3 * m0, -2 * m0, 9 * m0, 5 * m0, -m0, weight + 7
    else:
        mx = rng.randint(-40, 40) * m0
        my = rng.randint(-40, 40) * m0
        mxx = rng.randint(0, 1600) * m0
        myy = rng.randint(0, 1600) * m0
        mxy = rng.randint(-1600, 1600) * m0
        peak = rng.randint(1, 4095)
        if big:
            m0 = rng.randint(1 << 20, (1 << 22) - 1)
            mx = rng.randint(-(1 << 33), (1 << 33) - 1)
            my = rng.randint(-(1 << 33), (1 << 33) - 1)
            mxx = rng.randint(1 << 42, (1 << 44) - 1)
            myy = rng.randint(1 << 42, (1 << 44) - 1)
            mxy = rng.randint(-(1 << 44), (1 << 44) - 1)
    return {'kind': 'seg', 'start': first * SAMPLE, 'end': last * SAMPLE, 'x0': x0, 'y0': y0,
            'm0': m0, 'mx': mx, 'my': my, 'mxx': mxx, 'myy': myy, 'mxy': mxy, 'peak': peak,
            'count': min(count, 1023), 'sat': 0, 'ovf': 0, 'join': join, 'gap': gap}


def index(gap=DEFAULT_GAP):
    return {'kind': 'rev', 'gap': gap}


def horizon(sample, gap=DEFAULT_GAP):
    return {'kind': 'hz', 'angle': sample * SAMPLE, 'gap': gap}


def ready(high, gap=DEFAULT_GAP):
    # The finisher's ready held low, or released, from this token on
    return {'kind': 'ready', 'high': high, 'gap': gap}


def finish(tokens, revolutions=3):
    return tokens + [index(40) for _ in range(revolutions)]


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def case_basic():
    tokens = [segment(100, 110, 1001, 2001), segment(300, 305, -5000, 700), index(),
              segment(102, 112, 1003, 2009), segment(400, 405, 40, 40), index(),
              segment(104, 111, 1011, 2013)]
    return 4 * SAMPLE, finish(tokens)


def case_r1_disc():
    tokens = []
    for revolution in range(8):
        half = 3 * revolution + 2
        tokens.append(segment(1000 - half, 1000 + half, 500 - 4 * half, 800 + revolution * 6))
        tokens.append(index())
    return 4 * SAMPLE, finish(tokens)


def case_r1_arms():
    tokens = []
    for revolution in range(3):
        tokens += [segment(2000, 2006, 100, 100 + 6 * revolution),
                   segment(2030, 2036, 180, 100 + 6 * revolution), index()]
    tokens += [segment(2000, 2036, 100, 118), index()]
    tokens += [segment(2010, 2030, 130, 124), index()]
    return 4 * SAMPLE, finish(tokens)


def case_r1_chord():
    tokens = []
    for revolution in range(6):
        tokens += [segment(3000, 3020, -300, 50 + 6 * revolution), index()]
    return 1, finish(tokens)


def case_r4_alternate():
    tokens = [segment(500, 520, 10, 10), segment(600, 620, 400, 10), index()]
    for revolution in range(3):
        tokens += [segment(500, 520, 12, 16 + revolution, gap=40),
                   segment(600, 620, 402, 16 + revolution, gap=1), index(gap=1)]
    tokens += [segment(500, 520, 14, 30, gap=40)]
    return 0, finish(tokens)


def case_r4_merge_survivor():
    tokens = [segment(500, 510, 10, 10), segment(515, 525, 300, 10), index(),
              segment(500, 510, 12, 16), segment(515, 525, 302, 16), index(),
              segment(503, 512, 14, 22, gap=40), segment(514, 520, 305, 22, gap=1),
              segment(522, 530, 350, 22, gap=1), index(gap=1),
              segment(503, 530, 16, 28, gap=40)]
    return 2 * SAMPLE, finish(tokens)


def case_r4_hold():
    # Object A covers three spans with gaps, so A, B, A, C, A arrive back to back.
    # A short object ahead of A takes ID 0, so A's hold cannot pass on a check of ID 0.
    tokens = [segment(20, 25, -5000, -5000), segment(100, 130, 0, 0), index(),
              segment(100, 105, 0, 6), segment(110, 115, 20, 6), segment(120, 125, 40, 6), index()]
    tokens += [segment(100, 103, 0, 12, gap=40), segment(107, 108, 14, 12, gap=1),
               segment(110, 113, 20, 12, gap=1), segment(117, 118, 34, 12, gap=1),
               segment(120, 123, 40, 12, gap=1)]
    tokens += [index(gap=40), segment(100, 125, 0, 18, gap=40), segment(200, 201, 0, 0, gap=1)]
    return 0, finish(tokens)


def case_join():
    tokens = []
    # A first owner of low IDs closes, so that the cut run reuses a written ID
    tokens += [segment(10, 20, -9000, -9000), index(), index(), index()]
    for revolution in range(3):
        tokens += [segment(700, 707, 900, 40 + 6 * revolution),
                   segment(708, 712, 916, 40 + 6 * revolution, join=1, gap=1), index()]
    tokens += [segment(8180, 8191, 3000, 3000), index(gap=1),
               segment(0, 4, 3020, 3000, join=1, gap=1), segment(8180, 8191, 3000, 3006),
               index(gap=1), segment(0, 4, 3020, 3006, join=1, gap=1)]
    return 2 * SAMPLE, finish(tokens)


def case_murphi():
    tokens = [segment(113, 120, 200, 0), index(),
              segment(100, 110, 0, 6), segment(113, 120, 200, 6), index(),
              segment(100, 104, 0, 12, gap=1), segment(107, 116, 100, 12, gap=1), index()]
    tokens += [index(), index()]
    tokens += [segment(100, 110, 0, 0), segment(113, 120, 200, 0), index(),
               segment(107, 116, 100, 6, gap=1), segment(119, 125, 230, 6, gap=1), index()]
    tokens += [index(), index()]
    tokens += [segment(100, 107, 50, 50), segment(108, 111, 66, 50, join=1, gap=1)]
    return 0, finish(tokens)


def case_seam():
    tokens = [segment(8170, 8181, 500, 500), segment(8184, 8190, 700, 500), index()]
    tokens += [index()]
    tokens += [segment(2, 6, 520, 512), segment(200, 204, -800, 0), index()]
    # Six tail entries past the index force two resolutions
    tail = [segment(8160 + 5 * k, 8163 + 5 * k, 100 * k, 0) for k in range(6)]
    tokens += tail + [index()] + [segment(1, 3, 0, 6)]
    return 40 * SAMPLE, finish(tokens)


def case_join_close():
    # The join object closes between two parts, at a resolve and at an index, so the
    # later parts must not join it (the table is full, so the parts are not stored)
    fill = [segment(k, k, k, 6, gap=8) for k in range(512)]
    tokens = [segment(0, 900, 0, 0), segment(1000, 1005, 500, 0), index()]
    tokens += fill + [segment(1000, 1100, 502, 6), segment(1101, 1200, 560, 6, join=1, gap=4),
                      index(), segment(1201, 1300, 620, 12, join=1), index(), index(), index()]
    tokens += [segment(0, 900, 0, 30, gap=3000), segment(8100, 8105, 900, 30), index()]
    tokens += [segment(k + 10, k + 10, k, 36, gap=8) for k in range(512)]
    tokens += [segment(8101, 8191, 902, 36), index(gap=0),
                      segment(0, 5, 950, 36, join=1, gap=0)]
    return 4 * SAMPLE, finish(tokens)


def case_merge_hold_join():
    # The join object survives and absorbs P while the update of P is in flight
    tokens = [segment(10, 30, 0, 0), index(), segment(10, 11, 0, 6), segment(24, 25, 20, 6), index(),
              segment(10, 11, 0, 12, gap=40), segment(14, 19, 8, 12, gap=0),
              segment(20, 25, 18, 12, join=1, gap=0)]
    return 0, finish(tokens)


def case_revs_merge():
    # Merges in which the absorbed object has more revolutions than the survivor: by a
    # window entry, by the join object of a cut run, with the absorbed object continued
    # earlier in the same revolution, with two absorbed objects, and at 255 revolutions
    plan = {0: [(162, 165), (310, 315), (500, 530), (740, 745)],
            1: [(150, 153), (162, 165), (310, 315), (500, 504), (525, 530), (720, 725), (740, 745)],
            2: [(150, 165), (300, 305), (306, 313), (500, 504), (510, 514), (525, 530),
                (700, 705), (720, 725), (740, 745)],
            3: [(500, 504), (508, 527), (700, 745)]}
    tokens = []
    for revolution in range(256):
        runs = list(plan.get(revolution, []))
        if revolution < 255:
            runs.append((900, 901))
        if 1 <= revolution < 255:
            runs.append((1000, 1001))
        if revolution == 254:
            runs += [(890, 895), (990, 995)]
        if revolution == 255:
            runs += [(890, 905), (990, 1005)]
        for first, last in sorted(runs):
            join = int((first, last) == (306, 313))
            tokens.append(segment(first, last, first // 2, 6 * revolution, join=join, gap=(1 if join else 14)))
        tokens.append(index())
    return 0, finish(tokens)


def case_revs_seam():
    # Merges and a continuation through seam entries, each group in revolutions of its own.
    # An object continued through a seam entry skips a revolution, so its revs rise by two.
    plan = {}

    def place(revolution, first, last, gap=DEFAULT_GAP):
        plan.setdefault(revolution, []).append((first, last, gap))

    # Seam continuation, then a second segment of the same object
    place(0, 8178, 8183)
    place(2, 3, 6)
    place(2, 9, 12, gap=1)

    # Survivor S through the first seam entry, with a segment in the revolution between, and
    # A through the second. A reaches the end of its revolution through a wrap entry, since S
    # would also overlap a segment of A in the revolution before.
    place(4, 20, 21)
    place(5, 20, 21)
    place(5, 8155, 8158)
    place(5, 8175, 8176)
    place(6, 8118, 8130)
    place(7, 0, 5)

    # X at the end of two revolutions, Y, then one run over X's seam entry and Y
    place(9, 8180, 8181)
    place(10, 8180, 8181)
    place(11, 40, 41)
    place(12, 2, 45)

    # The same over three revolutions, with the tag wrapping from 6 to 0
    place(14, 8180, 8181)
    place(15, 40, 41)
    place(16, 2, 45)

    # Near saturation: X at 253 revolutions reaches 255 as survivor, A at 254 saturates when
    # absorbed
    x_last = 270
    for revolution in range(x_last - 252, x_last):
        place(revolution, 8148, 8149)
    place(x_last, 8180, 8181)
    place(x_last + 1, 30, 31)
    place(x_last + 2, 2, 10)
    a_last = x_last + 4
    for revolution in range(a_last - 253, a_last - 1):
        place(revolution, 100, 101)
    place(a_last - 1, 60, 61)
    place(a_last, 20, 21)
    place(a_last, 8155, 8158)
    place(a_last, 8175, 8176)
    place(a_last + 1, 8118, 8130)
    place(a_last + 2, 0, 5)

    tokens = []
    for revolution in range(a_last + 3):
        for first, last, gap in sorted(plan.get(revolution, [])):
            tokens.append(segment(first, last, first // 2, 6 * revolution, gap=gap))
        tokens.append(index())
    return 40 * SAMPLE, finish(tokens)


# revs and ovf of each record, in close order
FIGURES = {
    'revs_seam': [(3, 0), (4, 0), (4, 0), (3, 0), (255, 0), (255, 1)],
}


def check_figures(name, closed):
    found = [(fields['revs'], fields['ovf']) for _, fields in closed]
    if found != FIGURES[name]:
        raise ValueError('%s: revs and ovf %s, expected %s' % (name, found, FIGURES[name]))


def case_sweep_opens():
    # Objects open and are merged pairwise, and no segment is plain, so only the sweep
    # steps of the openings retire the absorbed IDs
    tokens = []
    for pair in range(16):
        offset = 7 * (pair % 3)
        tokens += [segment(100 * j + offset, 100 * j + offset + 5, j, pair, gap=(1500 if j == 0 else 10))
                   for j in range(64)]
        tokens.append(index())
        tokens += [segment(200 * i + offset, 200 * i + offset + 105, 2 * i, pair, gap=10)
                   for i in range(32)]
        tokens += [index(), index()]
    return 4 * SAMPLE, finish(tokens)


def case_retire_ready():
    # Every ID is used, ID 7 is absorbed and retires while five closed IDs wait for a
    # finisher that is not ready, so the allocation after it must not take a closed ID
    tokens = [segment(64 + 15 * k, 65 + 15 * k, k, 0, gap=12) for k in range(512)] + [index()]
    tokens += [segment(154, 170, 6, 6, gap=40)] + [index(), index(gap=3000)]
    tokens += [segment(100 + 20 * k, 101 + 20 * k, k, 20) for k in range(5)] + [index()]
    tokens += [ready(0, gap=40)]
    tokens += [segment(5000 + 10 * k, 5001 + 10 * k, k, 30, gap=(20 if k == 1 else 3)) for k in range(8)]
    tokens += [ready(1, gap=40), index()]
    return 0, finish(tokens)


def case_tag_index():
    # The first part of a run cut at the index is followed at once by the index token, so
    # its write must carry the tag of its own revolution
    tokens = [segment(8180, 8185, 0, 0), index(), segment(8182, 8191, 2, 6, gap=40), index(gap=0),
              segment(0, 5, 4, 6, join=1, gap=0), index(gap=40), segment(8183, 8191, 6, 12, gap=40),
              index(gap=0), segment(0, 3, 8, 12, join=1, gap=0)]
    return 4 * SAMPLE, finish(tokens)


def case_rate_cut(gap):
    # A long scratch cut every six samples, over a previous track of the same parts
    tokens = []
    for revolution in range(3):
        tokens += [segment(6 * k, 6 * k + 5, 3 * k, revolution, join=int(k > 0), gap=gap)
                   for k in range(300)]
        tokens.append(index(gap))
    return 0, finish(tokens)


def case_rate_continue_close(gap):
    # Every segment continues one object while the object beside it closes
    tokens = []
    for revolution in range(6):
        if revolution % 2 == 0:
            tokens += [segment(8 * k + dk, 8 * k + dk + 1, k, revolution, gap=gap)
                       for k in range(250) for dk in (0, 4)]
        else:
            tokens += [segment(8 * k, 8 * k + 1, k, revolution, gap=gap) for k in range(250)]
        tokens.append(index(gap))
    return 0, finish(tokens)


def case_rate_merge_close(gap):
    # Every segment bridges two objects of the last revolution while a third one closes
    tokens = [segment(12 * k + dk, 12 * k + dk + 1, k, 0, gap=gap) for k in range(170)
              for dk in (0, 3, 8)] + [index(gap)]
    tokens += [segment(12 * k, 12 * k + 4, k, 1, gap=gap) for k in range(170)] + [index(gap)]
    return SAMPLE, finish(tokens)


def case_r8_particles():
    tokens = [segment(64 + 15 * k, 65 + 15 * k, k, 2 * k, gap=12) for k in range(512)]
    tokens += [segment(7900, 7901, 99, 99)]
    tokens += [index()]
    tokens += [segment(4 * k + 1, 4 * k + 2, 5000 + k, 0, gap=12) for k in range(8)]
    tokens += [horizon(200)]
    for k in range(20):
        tokens += [segment(300 + 32 * k, 301 + 32 * k, -40 * k, -k, gap=30),
                   segment(302 + 32 * k, 303 + 32 * k, -40 * k + 4, -k, join=1, gap=1)]
    return 2 * SAMPLE, finish(tokens)


def case_r8_dense():
    tokens = [segment(4100 + 26 * k, 4115 + 26 * k, k, k, gap=12) for k in range(150)]
    tokens += [index()]
    tokens += [segment(10 * k, min(10 * k + 3, 8191), 3 * k, k, gap=12) for k in range(820)]
    tokens += [index()]
    tokens += [segment(20 * k, 20 * k + 2, k, 7 * k, gap=12) for k in range(100)]
    return 1 * SAMPLE, finish(tokens)


def case_saturate():
    rng = random.Random(7)
    tokens = []
    for revolution in range(6):
        tokens += [segment(900, 905, 1 << 19, -(1 << 19), rng=rng, big=True),
                   segment(1000, 1005, -(1 << 19) + 64 * revolution, 1 << 19, rng=rng, big=True),
                   index()]
    tokens += [segment(900, 1005, 0, 0, rng=rng, big=True)]
    return 0, finish(tokens)


def case_random(seed, revolutions=12, burst=False):
    rng = random.Random(seed)
    tolerance = rng.choice([0, 1, SAMPLE, 3 * SAMPLE])
    blobs = []
    for _ in range(14):
        centre = rng.randint(0, 8191)
        blobs.append({'centre': centre, 'width': rng.randint(1, 30), 'start': rng.randint(0, revolutions - 1),
                      'life': rng.randint(1, 6), 'drift': rng.randint(-3, 3),
                      'x': rng.randint(-(1 << 20), (1 << 20) - 1), 'y': rng.randint(-(1 << 20), (1 << 20) - 1)})
    tokens = []
    for revolution in range(revolutions):
        runs = []
        for blob in blobs:
            if blob['start'] <= revolution < blob['start'] + blob['life']:
                age = revolution - blob['start']
                first = blob['centre'] + age * blob['drift']
                width = max(1, blob['width'] + rng.randint(-2, 2))
                pieces = rng.choice([1, 1, 1, 2])
                for piece in range(pieces):
                    start = first + piece * (width + 3)
                    runs.append((start, start + width, blob))
            if rng.random() < 0.5:
                noise = rng.randint(0, 8100)
                runs.append((noise, noise + rng.randint(0, 4), None))
        runs.sort(key=lambda run: run[0])
        last_end = -10
        for start, end, blob in runs:
            start = max(start, last_end + 2)
            end = max(end, start)
            if end > 8191:
                continue
            x = (blob['x'] if blob else rng.randint(-(1 << 20), (1 << 20) - 1)) + rng.randint(-40, 40)
            y = (blob['y'] if blob else rng.randint(-(1 << 20), (1 << 20) - 1)) + 6 * revolution
            x = max(-(1 << 20), min((1 << 20) - 1, x))
            y = max(-(1 << 20), min((1 << 20) - 1, y))
            gap = rng.randint(1, 4) if burst and rng.random() < 0.3 else rng.randint(10, 20)
            tokens.append(segment(start, end, x, y, rng=rng, gap=gap))
            last_end = end
            if rng.random() < 0.1:
                tokens.append(horizon(end + 1, gap=0))
        tokens.append(index())
    return tolerance, finish(tokens)


def case_retire():
    # Sixty merges, then enough segments for the sweep to retire the absorbed IDs
    tokens = []
    for revolution in range(2):
        tokens += [segment(100 * k + dk, 100 * k + dk + 4, 10 * k + dk, revolution)
                   for k in range(60) for dk in (0, 20)]
        tokens.append(index())
    tokens += [segment(100 * k, 100 * k + 24, 10 * k, 2) for k in range(60)] + [index()]
    for revolution in range(3, 8):
        tokens += [segment(100 * k, 100 * k + 24, 10 * k, revolution, gap=8) for k in range(60)]
        tokens += [segment(100 * k + 50 + revolution, 100 * k + 52 + revolution, -k, revolution, gap=8)
                   for k in range(60) for _ in range(1)]
        tokens += [segment(6100 + 5 * k, 6101 + 5 * k, k, -revolution, gap=8) for k in range(300)]
        tokens = tokens[:-420] + sorted(tokens[-420:], key=lambda token: token["start"])
        tokens.append(index())
    # Enough new objects to wrap the free list over the retired IDs
    for revolution in range(8, 11):
        tokens += [segment(18 * k + 6 * (revolution % 3), 18 * k + 6 * (revolution % 3) + 1, k, revolution,
                           gap=12) for k in range(450)]
        tokens.append(index())
    return 0, finish(tokens)


def case_loader_race():
    # Objects of two joined parts, continued through their first part only, so the loader
    # reads a root while the controller writes its last entry
    rng = random.Random(11)
    tokens = []
    for k in range(40):
        for part in range(2):
            tokens.append(segment(200 * k + 3 * part, 200 * k + 3 * part + 2, 10 * k, 0,
                                  join=int(part > 0), gap=(12 if part == 0 else 4)))
    tokens.append(index())
    for revolution in range(1, 4):
        for k in range(40):
            tokens.append(segment(200 * k, 200 * k + 1, 10 * k, revolution, gap=rng.randint(4, 12)))
        tokens.append(index())
    return 0, finish(tokens)


def case_unstored_close():
    # The table fills, A is continued by an unstored segment, and the next token closes A
    # a few cycles later, so the close read must wait for A's update
    tokens = [segment(0, 5000, 0, 0), segment(6000, 6001, 300, 300), segment(6100, 6101, 400, 400),
              index()]
    tokens += [segment(9 * k, 9 * k + 1, 3 * k, 6, gap=8) for k in range(512)]
    tokens += [segment(6000, 6001, 302, 306, gap=40), segment(6010, 6011, 500, 500, gap=1),
               segment(6100, 6101, 402, 406, gap=40), segment(6200, 6201, 600, 600, gap=0)]
    return 0, finish(tokens)


def case_burst():
    # Twelve isolated particles and an index token on consecutive cycles
    tokens = [segment(100 + 10 * k, 101 + 10 * k, k, 0, gap=(40 if k == 0 else 0)) for k in range(12)]
    tokens += [index(0), segment(50, 51, 0, 0, gap=0), segment(60, 61, 0, 0, gap=0)]
    tokens += [segment(500 + 10 * k, 501 + 10 * k, k, 0, gap=30) for k in range(4)]
    return 0, finish(tokens)


def case_rate_continue(gap):
    # Every segment continues one object and brings one previous entry
    tokens = [segment(4 * k, 4 * k + 1, k, k, gap=gap) for k in range(500)] + [index(gap)]
    for revolution in range(2):
        tokens += [segment(4 * k, 4 * k + 1, k, k + revolution, gap=gap) for k in range(500)]
        tokens += [index(gap)]
    return 0, finish(tokens)


def case_rate_mixed(gap):
    # Isolated particles that close one revolution later, with merges of pairs
    tokens = []
    for revolution in range(4):
        for k in range(300):
            base = 8 * k + (revolution % 2) * 4
            if k % 3 == 0 and revolution % 2 == 1:
                tokens.append(segment(base - 4, base + 4, k, revolution, gap=gap))
            else:
                tokens.append(segment(base, base + 1, k, revolution, gap=gap))
        tokens.append(index(gap))
    return 0, finish(tokens)


def case_stack():
    # 512 objects close at one index, so their IDs go down the free stack into the link
    # memory, and new objects then take them back one every four cycles
    tokens = [segment(64 + 15 * k, 65 + 15 * k, k, 0, gap=12) for k in range(512)]
    tokens += [index(), index()]
    tokens += [segment(8 * k, 8 * k + 1, k, 2, gap=(3000 if k == 0 else 3)) for k in range(600)]
    return 0, finish(tokens)


def case_rate_open_close(gap):
    # Every segment opens an object and the one before it in the last revolution closes
    tokens = []
    for revolution in range(6):
        offset = (revolution % 2) * 4
        tokens += [segment(8 * k + offset, 8 * k + offset + 1, k, revolution, gap=gap) for k in range(250)]
        tokens.append(index(gap))
    return 0, finish(tokens)


def case_rate_merge_chain(gap):
    # At a tolerance of one sample every segment bridges two objects of the last revolution
    tokens = [segment(4 * k, 4 * k + 1, k, 0, gap=gap) for k in range(300)] + [index(gap)]
    tokens += [segment(4 * k + 2, 4 * k + 3, k, 1, gap=gap) for k in range(300)] + [index(gap)]
    return SAMPLE, finish(tokens)


CASES = {
    'basic': case_basic,
    'r1_disc': case_r1_disc,
    'r1_arms': case_r1_arms,
    'r1_chord': case_r1_chord,
    'r4_alternate': case_r4_alternate,
    'r4_merge_survivor': case_r4_merge_survivor,
    'r4_hold': case_r4_hold,
    'join': case_join,
    'murphi': case_murphi,
    'seam': case_seam,
    'r8_particles': case_r8_particles,
    'r8_dense': case_r8_dense,
    'saturate': case_saturate,
    'random1': lambda: case_random(1),
    'random2': lambda: case_random(2),
    'random3': lambda: case_random(3, burst=True),
    'retire': case_retire,
    'burst': case_burst,
    'unstored_close': case_unstored_close,
    'loader_race': case_loader_race,
    'rate_continue': lambda: case_rate_continue(3),
    'stack': case_stack,
    'rate_mixed': lambda: case_rate_mixed(3),
    'rate_open_close': lambda: case_rate_open_close(3),
    'rate_merge_chain': lambda: case_rate_merge_chain(3),
    'join_close': case_join_close,
    'merge_hold_join': case_merge_hold_join,
    'revs_merge': case_revs_merge,
    'revs_seam': case_revs_seam,
    'sweep_opens': case_sweep_opens,
    'retire_ready': case_retire_ready,
    'tag_index': case_tag_index,
    'rate_cut': lambda: case_rate_cut(5),
    'rate_continue_close': lambda: case_rate_continue_close(6),
    'rate_merge_close': lambda: case_rate_merge_close(9),
}

# Rate sweeps, written only when named on the command line
RATE_CASES = {}
for rate_gap in range(2, 9):
    RATE_CASES['rate_continue_%d' % rate_gap] = lambda gap=rate_gap: case_rate_continue(gap)
    RATE_CASES['rate_mixed_%d' % rate_gap] = lambda gap=rate_gap: case_rate_mixed(gap)
    RATE_CASES['rate_open_close_%d' % rate_gap] = lambda gap=rate_gap: case_rate_open_close(gap)
    RATE_CASES['rate_merge_chain_%d' % rate_gap] = lambda gap=rate_gap: case_rate_merge_chain(gap)
    RATE_CASES['rate_cut_%d' % rate_gap] = lambda gap=rate_gap: case_rate_cut(gap)
    RATE_CASES['rate_continue_close_%d' % rate_gap] = lambda gap=rate_gap: case_rate_continue_close(gap)
    RATE_CASES['rate_merge_close_%d' % rate_gap] = lambda gap=rate_gap: case_rate_merge_close(gap)


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------
def bits(value, width):
    return value & ((1 << width) - 1)


def token_word(token):
    kind = {'seg': KIND_SEGMENT, 'rev': KIND_INDEX, 'hz': KIND_HORIZON,
            'ready': KIND_READY}[token['kind']]
    payload = 0
    if token['kind'] == 'seg':
        fields = [(token['join'], 1), (token['ovf'], 1), (token['sat'], 1), (token['count'], 10),
                  (token['peak'], 12), (token['mxy'], 45), (token['myy'], 44), (token['mxx'], 44),
                  (token['my'], 34), (token['mx'], 34), (token['m0'], 22), (token['y0'], 21),
                  (token['x0'], 21), (token['end'], 24), (token['start'], 24)]
        for value, width in fields:
            payload = payload << width | bits(value, width)
    elif token['kind'] == 'hz':
        payload = token['angle']
    elif token['kind'] == 'ready':
        payload = token['high']
    return kind << 356 | bits(token['gap'], 16) << 340 | payload


def record_word(ident, words):
    value = ident
    for word in reversed(words):
        value = value << 64 | word
    return value


def check_order(name, tokens):
    last_end = -1
    for token in tokens:
        if token['kind'] == 'rev':
            last_end = -1
        elif token['kind'] == 'seg':
            assert token['start'] > last_end and token['end'] >= token['start'], name
            assert token['end'] < REVOLUTION, name
            last_end = token['end']


def write_case(name, tolerance, tokens):
    check_order(name, tokens)
    ops = []
    linked = [token for token in tokens if token['kind'] != 'ready']
    closed, counters = link({'tolerance': tolerance}, linked, ops=ops)
    if name in FIGURES:
        check_figures(name, closed)
    header = '// generated by tests/cases/linker/gen_linker_cases.py, case %s\n' % name
    with open(os.path.join(HERE, name + '.tokens.hex'), 'w') as handle:
        handle.write(header)
        for token in tokens:
            handle.write('%090x\n' % token_word(token))
        handle.write('%090x\n' % (KIND_END << 356))
    with open(os.path.join(HERE, name + '.closed.hex'), 'w') as handle:
        handle.write(header)
        for ident, fields in closed:
            handle.write('%084x\n' % record_word(ident, fields['words']))
        handle.write('%084x\n' % (0xFFFF << 320))
    with open(os.path.join(HERE, name + '.ops.hex'), 'w') as handle:
        handle.write(header)
        for kind, target, words in ops:
            handle.write('%084x\n' % record_word(target, words))
        handle.write('%084x\n' % (0xFFFF << 320))
    with open(os.path.join(HERE, name + '.expect.hex'), 'w') as handle:
        handle.write(header)
        value = 0
        for key, width in [('segments', 32), ('drop_queue', 16), ('drop_nofree', 16),
                           ('drop_table', 16), ('drop_close', 16), ('drop_seam', 16)]:
            value = value << width | counters[key]
        value = value << 24 | tolerance
        handle.write('%034x\n' % value)
    return closed, counters


def main():
    names = sys.argv[1:] or sorted(CASES)
    for name in names:
        tolerance, tokens = CASES[name]() if name in CASES else RATE_CASES[name]()
        closed, counters = write_case(name, tolerance, tokens)
        print('%-18s tokens %5d  closed %4d  %s' % (name, len(tokens), len(closed),
              ' '.join('%s=%d' % item for item in counters.items())))


if __name__ == '__main__':
    main()
