# ============================================================================
# griselinia_model.py : bit-exact reference model of the charge solver
# ============================================================================

from dataclasses import dataclass, field, replace

# ----------------------------------------------------------------------------
# Sizes and ranges
# ----------------------------------------------------------------------------

PLANES        = 3
GROUPS        = 32
MAX_CROSSINGS = 96
ACC_MIN       = -(1 << 19)
ACC_MAX       = (1 << 19) - 1
CHARGE_MAX    = 0xFFFF
MASK64        = (1 << 64) - 1
MASK32        = (1 << 32) - 1

# register offsets
CONTROL    = 0x00
ITERATIONS = 0x04
SHIFT      = 0x08
LAMBDA     = 0x0C
THRESHOLD  = 0x10
STATUS     = 0x14
ACCEPTED   = 0x18
RETIRED    = 0x1C
MALFORMED  = 0x20
RESULTS    = 0x24
ID         = 0x28

ID_UPPER           = 0x4743_0100
STATUS_MALFORMED   = 1 << 8
CONTROL_ENABLE     = 1 << 0
CONTROL_CLEAR      = 1 << 1


def sat(value):
    return max(ACC_MIN, min(ACC_MAX, value))


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


# ----------------------------------------------------------------------------
# Configuration and slices
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Config:
    iterations: int = 16
    shift: int = 4
    lam: int = 0
    threshold: int = 0


@dataclass
class Crossing:
    u: int
    v: int
    w: int
    q: int

    def index(self, plane):
        return (self.u, self.v, self.w)[plane]


@dataclass
class Group:
    m: tuple = (0, 0, 0)
    w: tuple = (0, 0, 0)


@dataclass
class Slice:
    slice_id: int
    region_id: int
    groups: list = field(default_factory=lambda: [Group() for _ in range(GROUPS)])
    crossings: list = field(default_factory=list)

    @property
    def count(self):
        return len(self.crossings)


# ----------------------------------------------------------------------------
# Word layouts
# ----------------------------------------------------------------------------

def header_word(slice_id, region_id, count, reserved=0):
    return ((reserved & 0xFFFF) << 48) | ((count & 0xFF) << 40) \
        | ((region_id & 0xFF) << 32) | (slice_id & MASK32)


def group_word(group, reserved=0):
    word = (reserved & 1) << 63
    for plane in range(PLANES):
        word |= (group.m[plane] & 0xFFFF) << (21 * plane)
        word |= (group.w[plane] & 0x1F) << (21 * plane + 16)
    return word


def crossing_word(crossing, reserved=0):
    return ((reserved & ((1 << 33) - 1)) << 31) | ((crossing.w & 0x1F) << 26) \
        | ((crossing.v & 0x1F) << 21) | ((crossing.u & 0x1F) << 16) | (crossing.q & 0xFFFF)


def parse_header(word):
    return word & MASK32, (word >> 32) & 0xFF, (word >> 40) & 0xFF


def parse_group(word):
    m = tuple((word >> (21 * plane)) & 0xFFFF for plane in range(PLANES))
    w = tuple((word >> (21 * plane + 16)) & 0x1F for plane in range(PLANES))
    return Group(m, w)


def parse_crossing(word):
    return Crossing(u=(word >> 16) & 0x1F, v=(word >> 21) & 0x1F,
                    w=(word >> 26) & 0x1F, q=word & 0xFFFF)


def result_word(slice_id, region_id, crossing, charge):
    return ((slice_id & MASK32) << 32) | ((region_id & 0xFF) << 24) \
        | ((crossing & 0x7F) << 16) | (charge & 0xFFFF)


def trailer_word(slice_id, region_id, count, results):
    return ((slice_id & MASK32) << 32) | ((region_id & 0xFF) << 24) \
        | ((count & 0xFF) << 8) | (results & 0xFF)


def slice_words(item, reserved=None):
    """Stream words (tlast, data) of a well-formed slice."""
    reserved = reserved or {}
    words = [header_word(item.slice_id, item.region_id, item.count, reserved.get("header", 0))]
    for index, group in enumerate(item.groups):
        words.append(group_word(group, reserved.get(("group", index), 0)))
    for index, crossing in enumerate(item.crossings):
        words.append(crossing_word(crossing, reserved.get(("crossing", index), 0)))
    return [(index == len(words) - 1, word) for index, word in enumerate(words)]


# ----------------------------------------------------------------------------
# Solver
# ----------------------------------------------------------------------------

def solve(item, config):
    """Final charges after config.iterations projected gradient steps."""
    charges = [crossing.q for crossing in item.crossings]

    for _ in range(config.iterations):

        # forward
        acc = [[0] * GROUPS for _ in range(PLANES)]
        for crossing, charge in zip(item.crossings, charges):
            for plane in range(PLANES):
                group = crossing.index(plane)
                acc[plane][group] = sat(acc[plane][group] + charge)

        # residual
        for group in range(GROUPS):
            for plane in range(PLANES):
                difference = sat(item.groups[group].m[plane] - acc[plane][group])
                acc[plane][group] = sat((item.groups[group].w[plane] * difference + 8) >> 4)

        # update
        for index, crossing in enumerate(item.crossings):
            residual = [acc[plane][crossing.index(plane)] for plane in range(PLANES)]
            total = sat(sat(residual[0] + residual[1]) + residual[2])
            step = sat(round_shift(total, config.shift) - config.lam)
            charges[index] = min(max(charges[index] + step, 0), CHARGE_MAX)

    return charges


def slice_results(item, config):
    """Result stream words (tlast, data) of a solved slice."""
    words = []
    if item.count:
        charges = solve(item, config)
        for index, charge in enumerate(charges):
            if charge > config.threshold:
                words.append((False, result_word(item.slice_id, item.region_id, index, charge)))
    words.append((True, trailer_word(item.slice_id, item.region_id, item.count, len(words))))
    return words


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

class Block:
    """Stream, register and counter behaviour, with writes taken in order."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.enable = 1
        self.config = Config()
        self.sticky_malformed = 0
        self.accepted = 0
        self.retired = 0
        self.malformed = 0
        self.results = 0
        self._start_slice()

    def _start_slice(self):
        self._words = []
        self._bad = False

    # ---- registers ---------------------------------------------------------

    def write(self, address, data, strobe=0xF):
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)
        data &= mask
        low = strobe & 1

        if address == CONTROL and low:
            self.enable = data & 1
            if data & CONTROL_CLEAR:
                self.accepted = self.retired = self.malformed = self.results = 0
        elif address == ITERATIONS and low:
            count = data & 0x1F
            self.config = replace(self.config, iterations=min(max(count, 1), 16))
        elif address == SHIFT and low:
            self.config = replace(self.config, shift=data & 0xF)
        elif address == LAMBDA:
            self.config = replace(self.config, lam=(self.config.lam & ~mask | data) & 0xFFFF)
        elif address == THRESHOLD:
            self.config = replace(self.config, threshold=(self.config.threshold & ~mask | data) & 0xFFFF)
        elif address == STATUS and data & STATUS_MALFORMED:
            self.sticky_malformed = 0

    def read(self, address, lanes=4):
        """Register value with the block quiet (no slice in flight)."""
        values = {
            CONTROL: self.enable,
            ITERATIONS: self.config.iterations,
            SHIFT: self.config.shift,
            LAMBDA: self.config.lam,
            THRESHOLD: self.config.threshold,
            STATUS: self.sticky_malformed << 8,
            ACCEPTED: self.accepted & MASK32,
            RETIRED: self.retired & MASK32,
            MALFORMED: self.malformed & MASK32,
            RESULTS: self.results & MASK32,
            ID: ID_UPPER | lanes,
        }
        return values.get(address, 0)

    # ---- slice stream ------------------------------------------------------

    def receive(self, tlast, data):
        """Take one stream word and return the result words that it releases."""
        position = len(self._words)
        self._words.append(data & MASK64)
        _, _, count = parse_header(self._words[0])
        end = GROUPS + count
        if count > MAX_CROSSINGS:
            self._bad = True
        if not tlast:
            if position == end:
                self._bad = True
            return []

        malformed = self._bad or position != end
        words = self._words
        self._start_slice()
        if malformed:
            self.malformed += 1
            self.sticky_malformed = 1
            return []

        slice_id, region_id, count = parse_header(words[0])
        item = Slice(slice_id, region_id,
                     groups=[parse_group(word) for word in words[1:1 + GROUPS]],
                     crossings=[parse_crossing(word) for word in words[1 + GROUPS:]])
        self.accepted += 1
        output = slice_results(item, self.config)
        self.results += len(output) - 1
        self.retired += 1
        return output
