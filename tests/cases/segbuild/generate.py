#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# generate.py : segment builder vectors from the model
# ----------------------------------------------------------------------------
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'model'))
import samplepath

FIELDS = ('start', 'end', 'x0', 'y0', 'm0', 'mx', 'my', 'mxx', 'myy', 'mxy',
          'peak', 'count', 'sat', 'ovf', 'join')


# ----------------------------------------------------------------------------
# Point streams
# ----------------------------------------------------------------------------
def stream(weights, index_at=(), valid_from=0, step=4000, jumps=(), seed=0):
    rng = random.Random(seed)
    points = []
    angle = 0
    x, y = 1000, -2000
    for j, w in enumerate(weights):
        index = int(j in index_at)
        if index:
            angle = 0
        elif j:
            angle = min(angle + step, (1 << 24) - 1)
        x += rng.randint(-3, 3) + (3000 if j in jumps else 0)
        y += rng.randint(-3, 3)
        x = max(min(x, (1 << 20) - 1), -(1 << 20))
        points.append({'index': index, 'angle': angle, 'angle_valid': int(j >= valid_from),
                       'x': x, 'y': y, 'w': w, 'sat': int(rng.random() < 0.05)})
    return points


def pattern(text, level=100):
    return [level * (1 + (j % 7)) if c == '#' else 0 for j, c in enumerate(text)]


def scenarios():
    cases = []

    # runs, bridged gaps and short runs
    text = '..##..#.#..........###.##...#....#..####.#.##.......' * 3
    cases.append(({'min_run': 2, 'min_gap': 2, 'max_run': 255}, stream(pattern(text), seed=1)))

    # max_run cuts, with gaps at the cut
    text = '..' + '#' * 23 + '..' + '##.#.##.#.#.#' + '....' + '#' * 9 + '.' * 10
    cases.append(({'min_run': 2, 'min_gap': 2, 'max_run': 6}, stream(pattern(text), seed=2)))
    cases.append(({'min_run': 4, 'min_gap': 3, 'max_run': 7}, stream(pattern('...#.#..#.##.#...' + '#.' * 12 + '....'), seed=3)))

    # index cases around sample 20
    for min_run in (1, 2, 3):
        for before, after in ((1, 1), (2, 0), (1, 0), (0, 2), (3, 3), (2, 5), (1, 4)):
            text = '.' * (20 - before) + '#' * (before + after) + '.' * 10
            cases.append(({'min_run': min_run, 'min_gap': 2, 'max_run': 255},
                          stream(pattern(text), index_at=(20,), seed=before * 10 + after)))
    text = '.' * 14 + '##.#..#' + '.' * 10
    cases.append(({'min_run': 2, 'min_gap': 3, 'max_run': 255}, stream(pattern(text), index_at=(20,), seed=5)))
    text = '.' * 12 + '#' * 7 + '.#' + '#' * 3 + '.' * 8
    cases.append(({'min_run': 1, 'min_gap': 3, 'max_run': 7}, stream(pattern(text), index_at=(20,), seed=6)))
    cases.append(({'min_run': 1, 'min_gap': 3, 'max_run': 1}, stream(pattern(text), index_at=(20,), seed=7)))

    # angles not yet valid, clamps, gate as zero weight
    text = '.##.' * 5 + '....####...' + '#' * 6 + '....'
    cases.append(({'min_run': 2, 'min_gap': 2, 'max_run': 255},
                  stream(pattern(text, 4095 // 7), valid_from=9, jumps=(27, 34), seed=8)))

    # the largest part, every offset clamped, sums near their field limits
    points = stream([0] * 4 + [4095] * 1030 + [0] * 6, seed=9)
    for j, point in enumerate(points):
        point['x'] = 0 if j <= 4 else -5000
        point['y'] = 0 if j <= 4 else 5000
    cases.append(({'min_run': 2, 'min_gap': 2, 'max_run': 1023}, points))

    # random streams
    rng = random.Random(11)
    for n in range(6):
        cfg = {'min_run': rng.choice([1, 2, 3, 5]), 'min_gap': rng.choice([1, 2, 3, 4]),
               'max_run': rng.choice([2, 3, 6, 20, 255, 1023])}
        if cfg['min_run'] + cfg['min_gap'] < 4:
            cfg['min_gap'] = 4 - cfg['min_run']
        length = 3000
        density = rng.choice([0.2, 0.5, 0.8])
        weights = []
        hot = False
        for _ in range(length):
            if rng.random() < 0.1:
                hot = not hot
            weights.append(rng.randint(1, 4095) if hot and rng.random() < density + 0.15 else 0)
        index_at = tuple(sorted(rng.sample(range(50, length - 10), 6)))
        cases.append((cfg, stream(weights, index_at=index_at, valid_from=30,
                                  jumps=tuple(rng.sample(range(length), 10)), seed=20 + n)))
    return cases


def check_index_particle():
    """A 2-sample particle across the index with min_run 2 gives one segment."""
    points = stream(pattern('.' * 19 + '##' + '.' * 10), index_at=(20,), seed=1)
    tokens, _ = samplepath.build_segments(samplepath.config({'min_run': 2}), points)
    kinds = [token['kind'] for token in tokens]
    assert kinds == ['rev', 'seg'], kinds
    assert tokens[1]['count'] == 2 and tokens[1]['start'] == 0 and not tokens[1]['join'], tokens[1]


# ----------------------------------------------------------------------------
# Vector file
# ----------------------------------------------------------------------------
def main():
    check_index_particle()
    lines = ['# generated by tests/cases/segbuild/generate.py from model/samplepath.py']
    total_tokens = 0
    for cfg, points in scenarios():
        full = samplepath.config(cfg)
        tokens, horizons = samplepath.build_segments(full, points)
        slots = {}
        for token in tokens:
            assert token['sample'] not in slots, 'two tokens in one cycle'
            slots[token['sample']] = token
        total_tokens += len(tokens)
        lines.append('C %d %d %d %d' % (full['min_run'], full['min_gap'], full['max_run'], len(points)))
        for j, point in enumerate(points):
            lines.append('P %d %d %d %d %d %d %d' % (point['index'], point['angle_valid'], point['angle'],
                                                    point['x'], point['y'], point['w'], point['sat']))
            token = slots.get(j)
            rev = int(token is not None and token['kind'] == 'rev')
            seg = int(token is not None and token['kind'] == 'seg')
            values = [token[name] for name in FIELDS] if seg else [0] * len(FIELDS)
            lines.append('E %d %d %d %d ' % (rev, seg, horizons[j], point['angle_valid'])
                         + ' '.join(str(v) for v in values))
    with open(os.path.join(HERE, 'segbuild_vectors.txt'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('segbuild vectors: %d scenarios, %d tokens' % (len(scenarios()), total_tokens))


if __name__ == '__main__':
    main()
