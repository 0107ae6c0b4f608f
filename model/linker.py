# ----------------------------------------------------------------------------
# linker.py : bit-accurate functional model of the track linker
# ----------------------------------------------------------------------------
from collections import deque

REVOLUTION = 1 << 24
IDS = 512
TABLE_DEPTH = 512
WINDOW_DEPTH = 4
WRAP_DEPTH = 2
TAG_MODULUS = 8
RIPE_AGE = 3
QUARANTINE_DEPTH = 4

# ----------------------------------------------------------------------------
# Field widths and saturation
# ----------------------------------------------------------------------------
WIDTH = {'m0': 26, 'mx': 38, 'my': 38, 'mxx': 44, 'myy': 44, 'mxy': 45}
SIGNED = {'m0': False, 'mx': True, 'my': True, 'mxx': False, 'myy': False, 'mxy': True}
COUNT_MAX = 1023
REVS_MAX = 255


def field_range(name):
    width = WIDTH[name]
    if SIGNED[name]:
        return -(1 << (width - 1)), (1 << (width - 1)) - 1
    return 0, (1 << width) - 1


def saturate(name, value):
    low, high = field_range(name)
    if value < low:
        return low, True
    if value > high:
        return high, True
    return value, False


def clamp_offset(value):
    if value < -32768:
        return -32768, True
    if value > 32767:
        return 32767, True
    return value, False


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# ----------------------------------------------------------------------------
# Object record, its 320-bit record layout and its bank words
# ----------------------------------------------------------------------------
def empty_record():
    return {'m0': 0, 'mx': 0, 'my': 0, 'mxx': 0, 'myy': 0, 'mxy': 0,
            'count': 0, 'revs': 0, 'peak': 0, 'anchor_x': 0, 'anchor_y': 0,
            'sat': 0, 'ovf': 0, 'merged': 0, 'cut': 0, 'tag': 0}


def pack(record):
    def bits(value, width):
        return value & ((1 << width) - 1)
    bank0 = bits(record['m0'], 26) | bits(record['mx'], 38) << 26
    bank1 = bits(record['my'], 38) | record['count'] << 38 | record['revs'] << 48
    bank2 = bits(record['mxx'], 44) | bits(record['anchor_x'] >> 1, 20) << 44
    bank3 = bits(record['myy'], 44) | bits(record['anchor_y'] >> 1, 20) << 44
    bank4 = (bits(record['mxy'], 45) | record['peak'] << 45 | record['sat'] << 57
             | record['ovf'] << 58 | record['merged'] << 59 | record['cut'] << 60
             | record['tag'] << 61)
    return [bank0, bank1, bank2, bank3, bank4]


def bank_words(record):
    def bits(value, width):
        return value & ((1 << width) - 1)
    bank0 = bits(record['mxx'], 44) | bits(record['anchor_x'] >> 1, 20) << 44
    bank1 = bits(record['myy'], 44) | bits(record['anchor_y'] >> 1, 20) << 44
    bank2 = (bits(record['my'], 38) | record['count'] << 38 | record['revs'] << 48
             | record['tag'] << 56)
    bank3 = (bits(record['mxy'], 45) | record['peak'] << 45 | record['sat'] << 57
             | record['ovf'] << 58 | record['merged'] << 59 | record['cut'] << 60)
    bank4 = bits(record['m0'], 26) | bits(record['mx'], 38) << 26
    return [bank0, bank1, bank2, bank3, bank4]


def unpack(words):
    bank0, bank1, bank2, bank3, bank4 = words
    return {'m0': bank0 & ((1 << 26) - 1),
            'mx': to_signed(bank0 >> 26, 38),
            'my': to_signed(bank1, 38),
            'count': (bank1 >> 38) & 0x3FF,
            'revs': (bank1 >> 48) & 0xFF,
            'mxx': bank2 & ((1 << 44) - 1),
            'anchor_x': to_signed(bank2 >> 44, 20) * 2,
            'myy': bank3 & ((1 << 44) - 1),
            'anchor_y': to_signed(bank3 >> 44, 20) * 2,
            'mxy': to_signed(bank4, 45),
            'peak': (bank4 >> 45) & 0xFFF,
            'sat': (bank4 >> 57) & 1,
            'ovf': (bank4 >> 58) & 1,
            'merged': (bank4 >> 59) & 1,
            'cut': (bank4 >> 60) & 1,
            'tag': (bank4 >> 61) & 7}


# ----------------------------------------------------------------------------
# Shift of moments and the three bank operations
# ----------------------------------------------------------------------------
def shifted_moments(source, dx, dy):
    m0 = source['m0']
    return {'m0': m0,
            'mx': source['mx'] + m0 * dx,
            'my': source['my'] + m0 * dy,
            'mxx': source['mxx'] + 2 * dx * source['mx'] + m0 * dx * dx,
            'myy': source['myy'] + 2 * dy * source['my'] + m0 * dy * dy,
            'mxy': source['mxy'] + dx * source['my'] + dy * source['mx'] + m0 * dx * dy}


def combine(old, source, ref_x, ref_y, kind, tag):
    dx, clamp_x = clamp_offset(ref_x - old['anchor_x'])
    dy, clamp_y = clamp_offset(ref_y - old['anchor_y'])
    shifted = shifted_moments(source, dx, dy)
    new = dict(old)
    overflow = clamp_x or clamp_y
    for name in WIDTH:
        new[name], hit = saturate(name, old[name] + shifted[name])
        overflow = overflow or hit
    count = old['count'] + source['count']
    if count > COUNT_MAX:
        count = COUNT_MAX
        overflow = True
    new['count'] = count
    # revs spans the first to the last revolution with a segment. The survivor's
    # update has reached the current revolution, so the absorbed span is
    # extended to it and the longer span kept.
    if kind == 'merge':
        revs = max(old['revs'], source['revs'] + (tag - source['tag']) % TAG_MODULUS)
        new['merged'] = 1
    elif kind == 'alloc':
        revs = 1
        new['tag'] = tag
    else:
        revs = old['revs'] + (tag - old['tag']) % TAG_MODULUS
        new['tag'] = tag
    if revs > REVS_MAX:
        revs = REVS_MAX
        overflow = True
    new['revs'] = revs
    new['peak'] = max(old['peak'], source['peak'])
    new['sat'] = old['sat'] | source['sat']
    new['cut'] = old['cut'] | source['cut']
    new['ovf'] = old['ovf'] | source['ovf'] | int(overflow)
    return new


def segment_source(segment):
    return {'m0': segment['m0'], 'mx': segment['mx'], 'my': segment['my'],
            'mxx': segment['mxx'], 'myy': segment['myy'], 'mxy': segment['mxy'],
            'count': segment['count'], 'revs': 0, 'peak': segment['peak'],
            'sat': segment['sat'], 'ovf': segment['ovf'], 'cut': segment['join']}


# ----------------------------------------------------------------------------
# Linker state
# ----------------------------------------------------------------------------
class Linker:

    def __init__(self, cfg):
        self.tolerance = cfg['tolerance'] & 0xFFFFFF
        self.revolution = 0
        self.banks = {}
        self.kind = ['free'] * IDS
        self.word_tag = [0] * IDS
        self.word_pointer = [0] * IDS
        self.fresh = 0
        self.stack = []
        self.quarantine = deque()
        self.track = []
        self.current = []
        self.join_valid = False
        self.join_id = 0
        self.sweep = 0
        self.closed = []
        self.ops = None
        self.counters = {'segments': 0, 'drop_queue': 0, 'drop_nofree': 0,
                         'drop_table': 0, 'drop_close': 0, 'drop_seam': 0}

    def tag(self):
        return self.revolution % TAG_MODULUS

    def age(self, tag):
        return (self.revolution - tag) % TAG_MODULUS

    def later(self, first, second):
        first_key = (-self.age(first[0]), first[1])
        second_key = (-self.age(second[0]), second[1])
        return first if first_key >= second_key else second

    def find(self, ident):
        while self.kind[ident] == 'absorbed':
            ident = self.word_pointer[ident]
        assert self.kind[ident] == 'root', 'lookup reached a free word'
        return ident

    def last(self, root):
        return (self.word_tag[root], self.word_pointer[root])

    # Free IDs: never used ones first, then a stack fed through the quarantine
    def free_count(self):
        return IDS - self.fresh + len(self.stack) + len(self.quarantine)

    # A retired ID has no close read pending, so it skips the quarantine
    def release(self, ident, retired=False):
        if retired:
            self.stack.append(ident)
            return
        self.quarantine.append(ident)
        if len(self.quarantine) > QUARANTINE_DEPTH:
            self.stack.append(self.quarantine.popleft())

    def allocate(self):
        if self.fresh < IDS:
            self.fresh += 1
            return self.fresh - 1
        if self.stack:
            return self.stack.pop()
        return self.quarantine.popleft()

    def record_op(self, kind, target):
        if self.ops is not None:
            self.ops.append((kind, target, bank_words(self.banks[target])))

    # Resolution and close
    def count(self, name):
        self.counters[name] = min(self.counters[name] + 1, 0xFFFF)

    def resolve(self, entry):
        root = self.find(entry['id'])
        if self.last(root) != (entry['tag'], entry['idx']):
            return
        self.closed.append((root, dict(unpack(pack(self.banks[root])), words=pack(self.banks[root]))))
        self.kind[root] = 'closed'
        self.release(root)
        if self.join_valid and self.join_id == root:
            self.join_valid = False

    def resolve_before(self, horizon):
        while self.track and self.track[0]['end'] + self.tolerance < horizon:
            self.resolve(self.track.pop(0))

    # Segment
    def segment(self, segment):
        self.count('segments')
        self.resolve_before(segment['start'])

        overlapping = [entry for entry in self.track[:WINDOW_DEPTH + 1]
                       if entry['start'] - self.tolerance <= segment['end']]
        if len(overlapping) > WINDOW_DEPTH:
            self.count('drop_seam')
            overlapping = overlapping[:WINDOW_DEPTH]

        # The first entries of this revolution lie one track inward across the index
        wrapping = [entry for entry in self.current[:WRAP_DEPTH + 1]
                    if entry['start'] + REVOLUTION - self.tolerance <= segment['end']]
        if len(wrapping) > WRAP_DEPTH:
            self.count('drop_seam')
            wrapping = wrapping[:WRAP_DEPTH]

        roots = []
        if segment['join'] and self.join_valid:
            roots.append(self.join_id)
        for entry in overlapping + wrapping:
            root = self.find(entry['id'])
            if root not in roots:
                roots.append(root)

        table_full = len(self.current) >= TABLE_DEPTH
        tag = self.tag()
        anchor_x = segment['x0'] & ~1
        anchor_y = segment['y0'] & ~1

        if not roots:
            # Once the never used IDs are gone an opening takes a step, first, so
            # that a retirement can serve its allocation
            exhausted = self.fresh >= IDS
            if exhausted:
                self.sweep_step()
            if not self.free_count():
                self.count('drop_nofree')
                self.join_valid = False
            elif table_full:
                self.count('drop_table')
                self.join_valid = False
                if not exhausted:
                    self.sweep_step()
            else:
                target = self.allocate()
                record = empty_record()
                record['anchor_x'] = anchor_x
                record['anchor_y'] = anchor_y
                self.banks[target] = combine(record, segment_source(segment),
                                             segment['x0'], segment['y0'], 'alloc', tag)
                self.record_op('alloc', target)
                self.store(segment, target)
                self.join_valid = True
                self.join_id = target
            return

        target = roots[0]
        self.banks[target] = combine(self.banks[target], segment_source(segment),
                                     segment['x0'], segment['y0'], 'update', tag)
        self.record_op('update', target)
        last = self.last(target)
        for absorbed in roots[1:]:
            source = self.banks[absorbed]
            self.banks[target] = combine(self.banks[target], source,
                                         source['anchor_x'], source['anchor_y'], 'merge', tag)
            self.record_op('merge', target)
            last = self.later(last, self.last(absorbed))
            self.kind[absorbed] = 'absorbed'
            self.word_tag[absorbed] = tag
            self.word_pointer[absorbed] = target
        if table_full:
            self.count('drop_table')
            self.word_tag[target], self.word_pointer[target] = last
        else:
            self.store(segment, target)
        self.join_valid = True
        self.join_id = target

        # Sweep step after a plain update, an allocation or a drop, never after a merge
        if len(roots) == 1:
            self.sweep_step()

    def store(self, segment, target):
        index = len(self.current)
        self.current.append({'start': segment['start'], 'end': segment['end'],
                             'id': target, 'tag': self.tag(), 'idx': index})
        self.kind[target] = 'root'
        self.word_tag[target] = self.tag()
        self.word_pointer[target] = index

    def sweep_step(self):
        word = self.sweep
        self.sweep = (self.sweep + 1) % IDS
        if self.kind[word] == 'absorbed' and self.age(self.word_tag[word]) >= RIPE_AGE:
            self.kind[word] = 'free'
            self.release(word, retired=True)

    # Index
    def index(self):
        self.resolve_before(REVOLUTION)
        while len(self.track) > WINDOW_DEPTH:
            self.count('drop_seam')
            self.resolve(self.track.pop(0))
        seam = []
        for entry in self.track:
            aged = dict(entry)
            aged['start'] -= REVOLUTION
            aged['end'] -= REVOLUTION
            seam.append(aged)
        self.track = seam + self.current
        self.current = []
        self.revolution += 1


# ----------------------------------------------------------------------------
# Entry point
# ----------------------------------------------------------------------------
def link(cfg, tokens, ops=None):
    linker = Linker(cfg)
    linker.ops = ops
    for token in tokens:
        kind = token['kind']
        if kind == 'seg':
            linker.segment(token)
        elif kind == 'rev':
            linker.index()
        elif kind == 'hz':
            linker.resolve_before(token['angle'])
        else:
            raise ValueError('unknown token kind ' + kind)
    return linker.closed, dict(linker.counters)
