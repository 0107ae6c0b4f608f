# ----------------------------------------------------------------------------
# samplepath.py : sample path reference model
# ----------------------------------------------------------------------------
import math

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------
CODE_MAX        = 4095
RANGE_LOW_LIMIT = 960
RANGE_DELAY     = 5            # used samples from a decision to its tagged sample
PHASE_MAX       = (1 << 48) - 1
INCREMENT_MAX   = (1 << 39) - 1
PERIOD_MAX      = (1 << 25) - 1
RELOAD_SAMPLE   = 64
DIVIDER_STEPS   = 39
RADIUS_MAX      = (1 << 20) - 1
REVOLUTION_MAX  = (1 << 16) - 1
DELTA_MIN       = -2048
DELTA_MAX       = 2047

GUARD_BITS      = 6            # CORDIC x and y fraction bits
ANGLE_FRACTION  = 4            # CORDIC z fraction bits below the angle LSB
GAIN_BITS       = 26
GAIN_FRACTION   = 2            # fraction bits of the gain terms below the guard bits
RESIDUAL_BITS   = 26           # fraction bits of the residual angle in radians
TWO_PI_BITS     = 16

DEFAULT_CONFIG = {
    'baseline_a': 0,
    'baseline_b': 0,
    'weight_a':   128,
    'weight_b':   128,
    'threshold':  256,
    'min_run':    2,
    'min_gap':    2,
    'max_run':    255,
    'tolerance':  0x000400,
    'r0':         0x01000,
    'pitch':      0x004000,
}


def config(cfg):
    merged = dict(DEFAULT_CONFIG)
    merged.update(cfg or {})
    return merged


# ----------------------------------------------------------------------------
# Front end
# ----------------------------------------------------------------------------
def convert(level, low_gain):
    value = level >> 2 if low_gain else level
    return min(value, CODE_MAX)


def range_request(request, code, low_gain):
    if not low_gain and code == CODE_MAX:
        return 1
    if low_gain and code < RANGE_LOW_LIMIT:
        return 0
    return request


def weight(cfg, code_a, low_a, code_b, low_b, gate):
    norm_a = code_a << 2 if low_a else code_a
    norm_b = code_b << 2 if low_b else code_b
    diff_a = max(norm_a - cfg['baseline_a'], 0)
    diff_b = max(norm_b - cfg['baseline_b'], 0)
    total = (diff_a * cfg['weight_a'] + diff_b * cfg['weight_b']) >> 7
    if not gate or total <= cfg['threshold']:
        return 0
    return min(total - cfg['threshold'], CODE_MAX)


def frontend(cfg, samples):
    """Per used sample: codes, range tags, w and saturation flag."""
    cfg = config(cfg)
    history = []
    request = [0, 0]
    out = []
    for j, sample in enumerate(samples):
        if j >= RANGE_DELAY:
            tag = list(history[j - RANGE_DELAY])
        else:
            tag = [0, 0]
        code_a = convert(sample['a'], tag[0])
        code_b = convert(sample['b'], tag[1])
        request = [range_request(request[0], code_a, tag[0]),
                   range_request(request[1], code_b, tag[1])]
        history.append(tuple(request))
        saturated = int((tag[0] and code_a == CODE_MAX) or (tag[1] and code_b == CODE_MAX))
        w = weight(cfg, code_a, tag[0], code_b, tag[1], sample.get('gate', 1))
        out.append({'code_a': code_a, 'code_b': code_b, 'range_a': tag[0],
                    'range_b': tag[1], 'w': w, 'sat': saturated})
    return out


# ----------------------------------------------------------------------------
# Coordinate unit
# ----------------------------------------------------------------------------
def increment(period):
    if period <= 512:
        return INCREMENT_MAX
    remainder = 512
    quotient = 0
    for _ in range(DIVIDER_STEPS):
        remainder <<= 1
        quotient <<= 1
        if remainder >= period:
            remainder -= period
            quotient |= 1
    return quotient


def radius(cfg, base, angle):
    total = (cfg['r0'] << 12) + base + ((cfg['pitch'] * angle) >> 24)
    return min(total >> 12, RADIUS_MAX)


class Coord:
    def __init__(self, cfg):
        self.cfg = config(cfg)
        self.started = 0
        self.period = 0
        self.timed = 0
        self.increment = 0
        self.phase = 0
        self.revolutions = 0
        self.base = 0
        self.divider_busy = 0
        self.divider_count = 0
        self.divider_period = 0
        self.divider_remainder = 0
        self.divider_quotient = 0
        self.divider_ready = 0

    def step(self, index):
        """One used sample; returns (angle, angle_valid, radius)."""
        if index:
            phase = 0
            if self.started:
                self.divider_busy = 1
                self.divider_ready = 0
                self.divider_count = 0
                self.divider_period = self.period
                self.divider_remainder = 512
                self.divider_quotient = 0
            if self.timed and self.revolutions < REVOLUTION_MAX:
                self.revolutions += 1
                self.base += self.cfg['pitch']
            self.started = 1
            self.period = 1
        else:
            if self.period == RELOAD_SAMPLE and self.divider_ready:
                if self.divider_period <= 512:
                    self.increment = INCREMENT_MAX
                else:
                    self.increment = self.divider_quotient
                phase = max(self.increment << 6, self.phase)
                self.timed = 1
                self.divider_ready = 0
            else:
                phase = min(self.phase + self.increment, PHASE_MAX)
            self.period = min(self.period + 1, PERIOD_MAX)
            if self.divider_busy:
                remainder = self.divider_remainder << 1
                self.divider_quotient <<= 1
                if remainder >= self.divider_period:
                    remainder -= self.divider_period
                    self.divider_quotient |= 1
                self.divider_remainder = remainder
                self.divider_count += 1
                if self.divider_count == DIVIDER_STEPS:
                    self.divider_busy = 0
                    self.divider_ready = 1
        self.phase = phase
        angle = phase >> 24
        return angle, self.timed, radius(self.cfg, self.base, angle)


# ----------------------------------------------------------------------------
# CORDIC rotation
# ----------------------------------------------------------------------------
def arctangent_table(count=18):
    scale = 2 ** (24 + ANGLE_FRACTION) / (2 * math.pi)
    return [int(round(math.atan(2.0 ** -i) * scale)) for i in range(count)]


def gain_constant(iterations):
    gain = 1.0
    for i in range(iterations):
        gain /= math.sqrt(1.0 + 2.0 ** (-2 * i))
    return int(round(gain * 2 ** GAIN_BITS))


def signed_digits(value):
    """Canonical signed digits of a constant, as (position, +1 or -1)."""
    digits = []
    position = 0
    while value:
        if value & 1:
            digit = 2 - (value & 3)
            digits.append((position, digit))
            value -= digit
        value >>= 1
        position += 1
    return digits


def scaled_radius(r, iterations):
    """r times the CORDIC gain, with GUARD_BITS fraction bits, floored.
    Each signed digit of the gain adds r shifted to GAIN_FRACTION bits
    below the guard bits, truncated."""
    total = 0
    for position, digit in signed_digits(gain_constant(iterations)):
        shift = position - (GAIN_BITS - GUARD_BITS - GAIN_FRACTION)
        term = r << shift if shift >= 0 else r >> -shift
        total += digit * term
    return total >> GAIN_FRACTION


TWO_PI_CONSTANT = int(round(2 * math.pi * 2 ** (RESIDUAL_BITS - 24 - ANGLE_FRACTION + TWO_PI_BITS)))


def cordic_stages(r, angle, iterations):
    """Rotation of (r, 0) by angle; returns the value after every stage."""
    arctangent = arctangent_table()
    shifted = (angle + (1 << 21)) & 0xFFFFFF
    quadrant = shifted >> 22
    z = ((shifted & 0x3FFFFF) - (1 << 21)) << ANGLE_FRACTION

    # gain on the radius, then the start vector after iteration 0, negated by inversion
    scaled = scaled_radius(r, iterations)
    positive = z >= 0
    x_negative = quadrant == 2 or (quadrant == 1 and positive) or (quadrant == 3 and not positive)
    y_negative = quadrant == 3 or (quadrant == 0 and not positive) or (quadrant == 2 and positive)
    x = -scaled - 1 if x_negative else scaled
    y = -scaled - 1 if y_negative else scaled
    z = z - arctangent[0] if positive else z + arctangent[0]
    stages = [('start', x, y, z)]

    for i in range(1, iterations):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - arctangent[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + arctangent[i]
        stages.append(('iteration', x, y, z))

    residual = (z * TWO_PI_CONSTANT) >> TWO_PI_BITS
    stages.append(('residual', x, y, residual))

    top_shift = GUARD_BITS + iterations - 7
    product_shift = RESIDUAL_BITS - top_shift
    x_top = x >> top_shift
    y_top = y >> top_shift
    x_round = x + (1 << (GUARD_BITS - 1)) - ((y_top * residual) >> product_shift)
    y_round = y + (1 << (GUARD_BITS - 1)) + ((x_top * residual) >> product_shift)
    x_out = x_round >> GUARD_BITS
    y_out = y_round >> GUARD_BITS
    limit = (1 << 20) - 1
    x_out = max(min(x_out, limit), -limit - 1)
    y_out = max(min(y_out, limit), -limit - 1)
    stages.append(('output', x_out, y_out, 0))
    return stages


def cordic(r, angle, iterations=16):
    stage = cordic_stages(r, angle, iterations)[-1]
    return stage[1], stage[2]


# ----------------------------------------------------------------------------
# Segment builder
# ----------------------------------------------------------------------------
IDLE, PART, CUT = 0, 1, 2


class SegmentBuilder:
    def __init__(self, cfg):
        cfg = config(cfg)
        self.min_run = max(cfg['min_run'], 1)
        self.min_gap = max(cfg['min_gap'], 1)
        self.max_run = max(cfg['max_run'], 6)
        self.state = IDLE
        self.gap = 0
        self.rev_pending = 0
        self.part = None

    def open_part(self, sample, join):
        self.part = {'start': sample['angle'], 'end': sample['angle'],
                     'x0': sample['x'], 'y0': sample['y'], 'join': join,
                     'span': 1, 'count': 1, 'm0': 0, 'mx': 0, 'my': 0,
                     'mxx': 0, 'myy': 0, 'mxy': 0, 'peak': 0, 'sat': 0, 'ovf': 0}
        self.gap = 0
        self.state = PART

    def add(self, sample):
        part = self.part
        dx = sample['x'] - part['x0']
        dy = sample['y'] - part['y0']
        clamped = not (DELTA_MIN <= dx <= DELTA_MAX and DELTA_MIN <= dy <= DELTA_MAX)
        dx = max(min(dx, DELTA_MAX), DELTA_MIN)
        dy = max(min(dy, DELTA_MAX), DELTA_MIN)
        w = sample['w']
        part['m0'] += w
        part['mx'] += w * dx
        part['my'] += w * dy
        part['mxx'] += w * dx * dx
        part['myy'] += w * dy * dy
        part['mxy'] += w * dx * dy
        part['peak'] = max(part['peak'], w)
        part['sat'] |= sample['sat']
        part['ovf'] |= int(clamped)

    def token(self):
        part = self.part
        fields = ('start', 'end', 'x0', 'y0', 'm0', 'mx', 'my', 'mxx', 'myy',
                  'mxy', 'peak', 'count', 'sat', 'ovf', 'join')
        token = {'kind': 'seg'}
        token.update({name: part[name] for name in fields})
        return token

    def kept(self):
        return self.part['join'] or self.part['count'] >= self.min_run

    def step(self, sample, next_index):
        """One used sample; next_index is the index flag of the next sample.
        Returns (tokens emitted in this sample's slot, horizon angle)."""
        hot = sample['w'] > 0 and sample['angle_valid']
        tokens = []

        # rev token deferred by a segment in the previous slot
        if self.rev_pending:
            tokens.append({'kind': 'rev'})
            self.rev_pending = 0

        # run state
        closed = False
        if self.state == IDLE:
            if hot:
                self.open_part(sample, 0)
                self.add(sample)
        elif self.state == CUT:
            if hot:
                self.open_part(sample, 1)
                self.add(sample)
            else:
                self.gap += 1
                if self.gap >= self.min_gap:
                    self.state = IDLE
        else:
            part = self.part
            part['span'] += 1
            if hot:
                part['count'] = part['span']
                part['end'] = sample['angle']
                self.gap = 0
                self.add(sample)
            else:
                self.gap += 1
            if not hot and self.gap >= self.min_gap:
                if self.kept():
                    tokens.append(self.token())
                closed = True
                self.state = IDLE
            elif part['span'] >= self.max_run:
                if self.kept():
                    tokens.append(self.token())
                    self.state = CUT
                else:
                    self.state = IDLE
                closed = True

        # index cut, one sample ahead of the index
        index_ahead = next_index and sample['angle_valid']
        if index_ahead and self.state == PART and not closed:
            if self.kept():
                tokens.append(self.token())
                self.state = CUT
                closed = True
            else:
                self.part['start'] = 0
        if index_ahead:
            if tokens:
                self.rev_pending = 1
            else:
                tokens.append({'kind': 'rev'})

        # horizon
        if index_ahead and not self.rev_pending:
            horizon = 0
        elif self.state == PART:
            horizon = self.part['start']
        else:
            horizon = sample['angle']
        return tokens, horizon


def build_segments(cfg, points):
    """points: per used sample {'index', 'angle', 'angle_valid', 'x', 'y', 'w', 'sat'}.
    Returns (tokens, horizon per sample)."""
    builder = SegmentBuilder(cfg)
    tokens = []
    horizons = []
    for j, point in enumerate(points):
        next_index = points[j + 1]['index'] if j + 1 < len(points) else 0
        emitted, horizon = builder.step(point, next_index)
        for token in emitted:
            token['sample'] = j
            token['hz'] = horizon
            tokens.append(token)
        horizons.append(horizon)
    return tokens, horizons


# ----------------------------------------------------------------------------
# Whole sample path
# ----------------------------------------------------------------------------
def run_samples(cfg, samples, iterations=16):
    """samples: list of dicts per used sample {'a', 'b', 'index', 'gate'}.
    Returns (tokens, counters, trace)."""
    cfg = config(cfg)
    front = frontend(cfg, samples)
    coord = Coord(cfg)
    trace = []
    saturated = 0

    # coordinates first, so the builder can look one sample ahead
    path = []
    for j, sample in enumerate(samples):
        index = int(bool(sample.get('index', 0)))
        angle, angle_valid, r = coord.step(index)
        x, y = cordic(r, angle, iterations)
        path.append({'index': index, 'angle': angle, 'angle_valid': angle_valid,
                     'r': r, 'x': x, 'y': y, 'w': front[j]['w'], 'sat': front[j]['sat']})
        saturated += front[j]['sat']

    tokens, horizons = build_segments(cfg, path)
    for j, point in enumerate(path):
        entry = dict(point)
        entry.update(front[j])
        entry['hz'] = horizons[j]
        entry['hz_valid'] = point['angle_valid']
        trace.append(entry)

    counters = {'samples': len(samples) & 0xFFFFFFFF,
                'saturated': saturated & 0xFFFFFFFF,
                'revolutions': coord.revolutions}
    return tokens, counters, trace
