#!/usr/bin/env python3
# ============================================================================
# generate_cases.py : testbench vector files from the reference model
# ============================================================================

import argparse
import pathlib
import random

import griselinia_model as gm
from griselinia_model import Crossing, Group, Slice

COMMAND = "python3 model/generate_cases.py"

# ----------------------------------------------------------------------------
# Vector format
# ----------------------------------------------------------------------------

STIM_DEPTH   = 16384
EXPECT_DEPTH = 8192

# stimulus operations, one 128-bit entry each: op, address, aux, x, y
END         = 0x00
SEND        = 0x01
WRITE       = 0x02
WRITE_ASYNC = 0x03
READ        = 0x04
READ_ASYNC  = 0x05
READ_WRITE  = 0x06
WAIT_AXI    = 0x07
WAIT_SENT   = 0x08
WAIT_EXPECT = 0x09
WAIT_CYCLES = 0x0A
RESET       = 0x0B
KNOBS       = 0x0C
CHECK_STALL = 0x0D
REPORT      = 0x0E
READ_ID     = 0x0F
HOLD        = 0x13

# REPORT modes
REPORT_WORKLOAD     = 1
REPORT_MIXED        = 2
REPORT_WINDOW_START = 3
REPORT_WINDOW_END   = 4

# expected entries of 72 bits (kind, tlast, data)
# Every reset, the power-up reset included, starts a new segment.
EXPECT_END     = 0
EXPECT_WORD    = 1
EXPECT_SEGMENT = 2

QUIET_CYCLES = 24
CONFIG_REGISTERS = (gm.ITERATIONS, gm.SHIFT, gm.LAMBDA, gm.THRESHOLD)


# ----------------------------------------------------------------------------
# Scenario builder
# ----------------------------------------------------------------------------

class Scenario:
    """Stimulus and expected result stream for one testbench run."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.block = gm.Block()
        self.stim = []
        self.expect = [(EXPECT_SEGMENT, 0, 0)]
        self.next_slice_id = 1
        self.in_flight = False

    def op(self, code, address=0, aux=0, x=0, y=0):
        self.stim.append((code, address, aux, x & gm.MASK32, y & gm.MASK64))

    # ---- slices ------------------------------------------------------------

    def new_slice_id(self):
        slice_id = self.next_slice_id
        self.next_slice_id += 1
        return slice_id

    def send_words(self, words, limit=0):
        """Queue stream words. With a limit, each must be taken within that
        many cycles of its first offer."""
        for tlast, data in words:
            self.op(SEND, aux=(limit << 8) | int(tlast), y=data)
            for result in self.block.receive(tlast, data):
                self.expect.append((EXPECT_WORD, int(result[0]), result[1]))

    def send(self, item, reserved=None, limit=0):
        """Send a slice and return the expect index of its first output word."""
        first = len(self.expect)
        self.send_words(gm.slice_words(item, reserved), limit)
        if item.count:
            self.in_flight = True
        return first

    def send_random_reserved(self, item):
        reserved = {"header": self.rng.getrandbits(16)}
        for index in range(gm.GROUPS):
            reserved[("group", index)] = self.rng.getrandbits(1)
        for index in range(item.count):
            reserved[("crossing", index)] = self.rng.getrandbits(33)
        return self.send(item, reserved)

    # ---- synchronisation ---------------------------------------------------

    def wait_expect(self, index):
        self.op(WAIT_EXPECT, x=index)

    def drain(self):
        self.op(WAIT_SENT)
        self.op(WAIT_AXI)
        self.wait_expect(len(self.expect))
        self.op(WAIT_CYCLES, x=QUIET_CYCLES)
        self.in_flight = False

    def dispatched(self):
        """The slices in flight are known to hold their configuration copy."""
        self.in_flight = False

    # ---- registers ---------------------------------------------------------

    def write(self, address, data, strobe=0xF, wait=True, drain=True):
        if drain and self.in_flight and (address in CONFIG_REGISTERS or address == gm.CONTROL):
            self.drain()
        self.op(WRITE if wait else WRITE_ASYNC, address, strobe, data)
        self.block.write(address, data, strobe)

    def read(self, address, mask=gm.MASK32, wait=True, expected=None):
        if expected is None:
            if address in (gm.STATUS, gm.ACCEPTED, gm.RETIRED, gm.MALFORMED, gm.RESULTS):
                self.drain()
            expected = self.block.read(address)
        if address == gm.ID:
            mask &= 0xFFFF_FF00
        self.op(READ if wait else READ_ASYNC, address, 0, expected & mask, mask)

    def read_write(self, address, data, strobe=0xF):
        """Read and write one register in the same register cycle."""
        if self.in_flight:
            self.drain()
        old = self.block.read(address)
        self.block.write(address, data, strobe)
        new = self.block.read(address)
        self.op(READ_WRITE, address, strobe, data, (old << 32) | new)

    def check_registers(self):
        for address in range(0, 0x30, 4):
            self.read(address)
        self.read(0xFC)

    def check_counters(self):
        for address in (gm.STATUS, gm.ACCEPTED, gm.RETIRED, gm.MALFORMED, gm.RESULTS):
            self.read(address)

    # ---- run control -------------------------------------------------------

    def knobs(self, gap=0, back_pressure=0, register_back_pressure=0):
        self.op(KNOBS, aux=(back_pressure << 8) | gap, x=register_back_pressure)

    def hold(self, index):
        """Hold the result stream from the given expect index on (0 releases)."""
        self.op(HOLD, x=index)

    def reset(self, length):
        self.op(RESET, x=length)
        self.expect.append((EXPECT_SEGMENT, 0, 0))
        self.block.reset()
        self.in_flight = False

    def cycles(self, count):
        self.op(WAIT_CYCLES, x=count)

    def report(self, mode):
        self.op(REPORT, aux=mode)

    def start(self):
        self.op(READ_ID)
        self.check_registers()

    def finish(self):
        self.drain()
        self.check_counters()
        self.op(END)
        self.expect.append((EXPECT_END, 0, 0))

    # ---- output ------------------------------------------------------------

    def write_files(self, folder):
        assert len(self.stim) <= STIM_DEPTH, f"{self.name}: {len(self.stim)} stimulus entries"
        assert len(self.expect) <= EXPECT_DEPTH, f"{self.name}: {len(self.expect)} expected entries"
        banner = f"// generated by {COMMAND}, do not edit\n"

        lines = [f"{code:02x}{address:02x}{aux:04x}{x:08x}{y:016x}\n"
                 for code, address, aux, x, y in self.stim]
        (folder / f"{self.name}.stim.hex").write_text(banner + "".join(lines))

        lines = [f"{kind:x}{tlast:x}{data:016x}\n" for kind, tlast, data in self.expect]
        (folder / f"{self.name}.expect.hex").write_text(banner + "".join(lines))


# ----------------------------------------------------------------------------
# Slice shapes
# ----------------------------------------------------------------------------

def physical_slice(rng, slice_id, count, region=None):
    """Crossings with true charges whose plane sums give the measured charge."""
    item = Slice(slice_id, rng.randrange(256) if region is None else region)
    truth = []
    sums = [[0] * gm.GROUPS for _ in range(gm.PLANES)]
    for _ in range(count):
        crossing = Crossing(rng.randrange(32), rng.randrange(32), rng.randrange(32), 0)
        charge = rng.choice((0, 0, rng.randrange(200, 4000)))
        truth.append(charge)
        for plane in range(gm.PLANES):
            sums[plane][crossing.index(plane)] += charge
        item.crossings.append(crossing)
    for crossing, charge in zip(item.crossings, truth):
        crossing.q = max(0, min(65535, charge + rng.randrange(-300, 300))) if rng.random() < 0.5 else 0
    for group in range(gm.GROUPS):
        m = tuple(min(65535, sums[plane][group] + rng.randrange(0, 50)) for plane in range(gm.PLANES))
        w = tuple(rng.randrange(4, 28) for _ in range(gm.PLANES))
        item.groups[group] = Group(m, w)
    return item


def uniform_slice(rng, slice_id, count):
    """Every field uniform over its range."""
    item = Slice(slice_id, rng.randrange(256))
    item.groups = [Group(tuple(rng.randrange(65536) for _ in range(3)),
                         tuple(rng.randrange(32) for _ in range(3))) for _ in range(gm.GROUPS)]
    item.crossings = [Crossing(rng.randrange(32), rng.randrange(32), rng.randrange(32),
                               rng.randrange(65536)) for _ in range(count)]
    return item


def threshold_slice(rng, slice_id, threshold):
    """Charges on and beside the threshold, kept through the solve."""
    item = Slice(slice_id, rng.randrange(256))

    # A weight of 0 gives residuals of 0, so with LAMBDA at 0 every final
    # charge equals its starting estimate.
    item.groups = [Group(tuple(rng.randrange(65536) for _ in range(3)), (0, 0, 0))
                   for _ in range(gm.GROUPS)]
    charges = [threshold + offset for offset in (-2, -1, 0, 1, 2)]
    charges += [0, gm.CHARGE_MAX, rng.randrange(65536)]
    rng.shuffle(charges)
    item.crossings = [Crossing(rng.randrange(32), rng.randrange(32), rng.randrange(32),
                               max(0, min(gm.CHARGE_MAX, charge))) for charge in charges]
    return item


def mixed_slice(rng, slice_id, count):
    if rng.random() < 0.7:
        return physical_slice(rng, slice_id, count)
    return uniform_slice(rng, slice_id, count)


def empty_slice(scenario):
    return Slice(scenario.new_slice_id(), scenario.rng.randrange(256))


def random_count(rng):
    draw = rng.random()
    if draw < 0.62:
        return 0
    if draw < 0.82:
        return rng.choice((1, 2))
    if draw < 0.94:
        return rng.randrange(3, 24)
    return rng.randrange(24, 97)


def malformed_words(rng, kind, count=None):
    """Stream words of one malformed slice."""
    slice_id = rng.getrandbits(32)
    if kind == "count":
        count = count or rng.randrange(97, 256)
        length = rng.choice((33 + count, 33 + 96, rng.randrange(1, 60)))
        return body_words(rng, slice_id, count, length)
    count = rng.randrange(0, 12) if count is None else count
    if kind == "header":
        return body_words(rng, slice_id, count, 1)
    if kind == "groups":
        return body_words(rng, slice_id, count, rng.randrange(2, 34 if count else 33))
    if kind == "crossings":
        count = max(count, 2)
        return body_words(rng, slice_id, count, rng.randrange(34, 33 + count))
    if kind == "late":
        return body_words(rng, slice_id, count, 33 + count + rng.choice((1, 2, 9)))
    raise ValueError(kind)


def body_words(rng, slice_id, count, length):
    words = [gm.header_word(slice_id, rng.randrange(256), count)]
    words += [rng.getrandbits(64) for _ in range(length - 1)]
    return [(index == length - 1, word) for index, word in enumerate(words)]


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

THROUGHPUT_SLICES = 17

# The workload's window runs from the fifth to the seventeenth trailer. Three
# slices more keep every lane busy to its end, so that the window is full load.
WORKLOAD_SLICES = 20


def workload():
    scenario = Scenario("workload", 11)
    scenario.start()
    for _ in range(WORKLOAD_SLICES):
        scenario.send(physical_slice(scenario.rng, scenario.new_slice_id(), gm.MAX_CROSSINGS))
    scenario.drain()
    scenario.report(REPORT_WORKLOAD)
    scenario.finish()
    return scenario


def mixed():
    scenario = Scenario("mixed", 12)
    scenario.start()
    for _ in range(THROUGHPUT_SLICES):
        scenario.send(physical_slice(scenario.rng, scenario.new_slice_id(), gm.MAX_CROSSINGS))
        for _ in range(4):
            scenario.send(empty_slice(scenario))
    scenario.drain()
    scenario.report(REPORT_MIXED)
    scenario.finish()
    return scenario


def random_run(seed, slices, iterations):
    scenario = Scenario(f"random_{seed}", 100 + seed)
    rng = scenario.rng
    scenario.start()
    scenario.knobs(gap=30, back_pressure=35, register_back_pressure=30)

    for index in range(slices):
        if index % 40 == 0 and iterations is None:
            scenario.write(gm.ITERATIONS, rng.randrange(1, 17))
            scenario.write(gm.SHIFT, rng.randrange(0, 8))
            scenario.write(gm.LAMBDA, rng.choice((0, 0, 5, 300)))
            scenario.write(gm.THRESHOLD, rng.choice((0, 10, 1000)))

        if rng.random() < 0.04:
            kind = rng.choice(("count", "header", "groups", "crossings", "late"))
            scenario.send_words(malformed_words(rng, kind))
            continue

        item = mixed_slice(rng, scenario.new_slice_id(), random_count(rng))
        if rng.random() < 0.3:
            scenario.send_random_reserved(item)
        else:
            scenario.send(item)

        if index % 50 == 25:
            scenario.check_counters()

    scenario.finish()
    return scenario


def config():
    scenario = Scenario("config", 13)
    rng = scenario.rng
    scenario.start()

    # byte strobes
    scenario.write(gm.THRESHOLD, 0xA5A5, strobe=0b0001)
    scenario.read(gm.THRESHOLD)
    scenario.write(gm.THRESHOLD, 0x1234, strobe=0b0010)
    scenario.read(gm.THRESHOLD)
    scenario.write(gm.THRESHOLD, 0xFFFF_FFFF, strobe=0b1100)
    scenario.read(gm.THRESHOLD)
    scenario.write(gm.LAMBDA, 0x0001_FFFF)
    scenario.read(gm.LAMBDA)
    scenario.write(gm.LAMBDA, 0x0000, strobe=0b0001)
    scenario.read(gm.LAMBDA)
    scenario.write(gm.LAMBDA, 0, strobe=0)
    scenario.read(gm.LAMBDA)

    # iteration clamp
    for value, strobe in ((0, 0xF), (17, 0xF), (31, 0xF), (5, 0xF), (9, 0b1110), (16, 0xF), (1, 0xF), (0, 0b0001)):
        scenario.write(gm.ITERATIONS, value, strobe)
        scenario.read(gm.ITERATIONS)
    scenario.write(gm.SHIFT, 0xFF)
    scenario.read(gm.SHIFT)
    scenario.write(gm.SHIFT, 0x10)
    scenario.read(gm.SHIFT)

    # read-only and unmapped
    for address in (gm.ACCEPTED, gm.RETIRED, gm.MALFORMED, gm.RESULTS, gm.ID, gm.STATUS, 0x2C, 0x30, 0x80, 0xFC):
        scenario.write(address, 0xFFFF_FFFF)
    scenario.check_registers()
    scenario.write(gm.CONTROL, 0)
    scenario.read(gm.CONTROL)
    scenario.write(gm.CONTROL, gm.CONTROL_ENABLE | gm.CONTROL_CLEAR)
    scenario.read(gm.CONTROL)

    # read and write in one register cycle
    scenario.read_write(gm.THRESHOLD, 0x0077)
    scenario.read_write(gm.LAMBDA, 0x1234, strobe=0b0010)
    scenario.read_write(gm.ITERATIONS, 0)
    scenario.read_write(gm.SHIFT, 0x7)
    scenario.read_write(gm.STATUS, 0xFFFF_FFFF)
    scenario.read_write(0x40, 0xFFFF_FFFF)
    scenario.read_write(gm.CONTROL, 0x1)

    # configuration corners
    corners = [(1, 0, 0), (16, 15, 0), (16, 0, 65535), (1, 15, 65535), (16, 0, 0), (1, 4, 100)]
    for iterations, shift, lam in corners:
        scenario.write(gm.ITERATIONS, iterations)
        scenario.write(gm.SHIFT, shift)
        scenario.write(gm.LAMBDA, lam)
        scenario.write(gm.THRESHOLD, rng.choice((0, 500)))
        scenario.send(physical_slice(rng, scenario.new_slice_id(), 40))
        scenario.send(uniform_slice(rng, scenario.new_slice_id(), 20))
        scenario.send(empty_slice(scenario))
    scenario.check_counters()

    # threshold and other settings written in an output pass
    scenario.knobs(back_pressure=60)
    scenario.write(gm.ITERATIONS, 3)
    scenario.write(gm.SHIFT, 4)
    scenario.write(gm.LAMBDA, 0)
    scenario.write(gm.THRESHOLD, 0)
    scenario.drain()
    first = uniform_slice(rng, scenario.new_slice_id(), 96)
    charges = sorted(gm.solve(first, scenario.block.config))
    start = scenario.send(first)
    scenario.wait_expect(start + 1)
    scenario.dispatched()
    scenario.write(gm.THRESHOLD, charges[48])
    scenario.write(gm.ITERATIONS, 1)
    scenario.write(gm.LAMBDA, 50)
    scenario.send(uniform_slice(rng, scenario.new_slice_id(), 96))
    scenario.send(physical_slice(rng, scenario.new_slice_id(), 30))
    scenario.knobs()

    # enable closes the input at a slice boundary only
    scenario.drain()
    scenario.write(gm.CONTROL, 0)
    scenario.cycles(12)
    item = physical_slice(rng, scenario.new_slice_id(), 10)
    words = gm.slice_words(item)
    scenario.send_words(words[:1])
    scenario.op(CHECK_STALL, x=40)
    scenario.write(gm.CONTROL, 1)
    scenario.send_words(words[1:])
    item = physical_slice(rng, scenario.new_slice_id(), 12)
    words = gm.slice_words(item)
    scenario.send_words(words[:10])
    scenario.op(WAIT_SENT)
    scenario.write(gm.CONTROL, 0, wait=True)
    scenario.send_words(words[10:])
    scenario.op(WAIT_SENT)
    scenario.cycles(12)
    words = gm.slice_words(empty_slice(scenario))
    scenario.send_words(words[:1])
    scenario.op(CHECK_STALL, x=30)
    scenario.write(gm.CONTROL, 1)
    scenario.send_words(words[1:])

    # counter clear
    scenario.check_counters()
    scenario.write(gm.CONTROL, gm.CONTROL_ENABLE | gm.CONTROL_CLEAR)
    scenario.check_counters()
    scenario.send(physical_slice(rng, scenario.new_slice_id(), 5))

    # threshold edges on every lane
    # Each threshold write drains the block, so the four slices after it take
    # lanes 0 to 3 in turn. Eight iterations keep lane 0 busy past the read.
    lanes = 4
    scenario.write(gm.ITERATIONS, 8)
    scenario.write(gm.SHIFT, 4)
    scenario.write(gm.LAMBDA, 0)
    for threshold in (0x0400, 0xFBFF, 0x5555, 0xAAAA):
        scenario.write(gm.THRESHOLD, threshold)
        for _ in range(lanes):
            scenario.send(threshold_slice(rng, scenario.new_slice_id(), threshold))
        scenario.op(WAIT_SENT)
        scenario.cycles(100)
        scenario.read(gm.STATUS, mask=(1 << lanes) - 1, expected=(1 << lanes) - 1)
    scenario.finish()
    return scenario


def malformed():
    scenario = Scenario("malformed", 14)
    rng = scenario.rng
    scenario.start()
    scenario.write(gm.ITERATIONS, 2)
    scenario.knobs(gap=10, back_pressure=20)

    cases = [("count", 97), ("count", 255), ("count", 120), ("header", 0), ("header", 5),
             ("groups", 0), ("groups", 7), ("crossings", 3), ("crossings", 96),
             ("late", 0), ("late", 4), ("late", 96)]
    for kind, count in cases:
        scenario.send(physical_slice(rng, scenario.new_slice_id(), rng.randrange(0, 6)))
        scenario.send_words(malformed_words(rng, kind, count))
        scenario.send(physical_slice(rng, scenario.new_slice_id(), rng.randrange(0, 6)))
    scenario.check_counters()

    # sticky bit rules
    scenario.write(gm.STATUS, 0)
    scenario.read(gm.STATUS)
    scenario.write(gm.STATUS, 0xFEFF)
    scenario.read(gm.STATUS)
    scenario.write(gm.STATUS, gm.STATUS_MALFORMED, strobe=0b0001)
    scenario.read(gm.STATUS)
    scenario.write(gm.STATUS, gm.STATUS_MALFORMED)
    scenario.read(gm.STATUS)
    scenario.send(empty_slice(scenario))
    scenario.check_counters()

    # malformed back to back, then good words at once
    scenario.knobs()
    for kind in ("header", "header", "late", "count", "groups"):
        scenario.send_words(malformed_words(rng, kind))
    scenario.send(physical_slice(rng, scenario.new_slice_id(), 3))
    scenario.check_counters()
    scenario.write(gm.STATUS, gm.STATUS_MALFORMED)
    scenario.finish()
    return scenario


def post_reset_access(scenario, variant):
    """Offer a slice, a write and a read in the first cycle after reset."""
    if variant % 2 == 0:
        scenario.send(empty_slice(scenario))
        scenario.write(gm.ITERATIONS, 1, wait=False)
        scenario.read(gm.CONTROL, wait=False)
    else:
        scenario.send(physical_slice(scenario.rng, scenario.new_slice_id(), 5))
        scenario.write(gm.STATUS, gm.STATUS_MALFORMED, wait=False)
        scenario.read(gm.ID, wait=False)
    scenario.op(WAIT_AXI)
    if variant % 2:
        scenario.write(gm.ITERATIONS, 1)


def reset_run():
    scenario = Scenario("reset", 15)
    rng = scenario.rng
    scenario.start()
    scenario.write(gm.ITERATIONS, 1)

    def traffic(count=4):
        for _ in range(count):
            scenario.send(mixed_slice(rng, scenario.new_slice_id(), rng.choice((0, 2, 9, 40))))

    variant = 0

    def after(length):
        nonlocal variant
        scenario.reset(length)
        post_reset_access(scenario, variant)
        variant += 1
        traffic(3)
        scenario.check_counters()

    # ingest
    traffic()
    item = physical_slice(rng, scenario.new_slice_id(), 60)
    scenario.send_words(gm.slice_words(item)[:20])
    scenario.op(WAIT_SENT)
    after(16)
    scenario.send(physical_slice(rng, scenario.new_slice_id(), 96))
    scenario.cycles(40)
    after(16)

    # solve
    scenario.write(gm.ITERATIONS, 16)
    scenario.send(physical_slice(rng, scenario.new_slice_id(), 96))
    scenario.op(WAIT_SENT)
    scenario.cycles(300)
    after(16)

    # output, with back-pressure
    scenario.knobs(back_pressure=50)
    start = scenario.send(uniform_slice(rng, scenario.new_slice_id(), 96))
    scenario.wait_expect(start + 3)
    after(20)
    scenario.knobs()

    # several lanes and a queue
    traffic(7)
    scenario.cycles(150)
    after(40)
    traffic(5)
    scenario.wait_expect(len(scenario.expect) - 2)
    after(16)

    # back to back
    traffic(3)
    scenario.cycles(30)
    scenario.reset(16)
    after(16)
    traffic(2)
    scenario.reset(17)
    scenario.cycles(2)
    after(16)
    scenario.reset(100)
    scenario.check_registers()

    # every core cycle of a register transfer
    for kind in ("write", "read", "control"):
        for offset in range(8):
            if kind == "write":
                scenario.op(WRITE_ASYNC, gm.THRESHOLD, 0xF, 0x1234)
            elif kind == "control":
                scenario.op(WRITE_ASYNC, gm.CONTROL, 0xF, 0x2)
            else:
                scenario.op(READ_ASYNC, gm.ITERATIONS, 0, 0, 0)
            scenario.cycles(offset)
            scenario.reset(16)
            scenario.read(gm.THRESHOLD, wait=False)
            scenario.read(gm.CONTROL, wait=False)
            scenario.send(empty_slice(scenario))
            scenario.op(WAIT_AXI)
            if offset % 3 == 0:
                scenario.send(physical_slice(rng, scenario.new_slice_id(), 3))
                scenario.check_counters()

    # the last reset leaves the block clean
    traffic(4)
    scenario.finish()
    return scenario


def hazard():
    scenario = Scenario("hazard", 16)
    rng = scenario.rng
    scenario.start()

    def one_group(count, planes=(0, 1, 2), q=None):
        item = physical_slice(rng, scenario.new_slice_id(), count)
        group = rng.randrange(32)
        for crossing in item.crossings:
            if 0 in planes:
                crossing.u = group
            if 1 in planes:
                crossing.v = group
            if 2 in planes:
                crossing.w = group
            if q is not None:
                crossing.q = q
        return item

    def pairs(count):
        item = uniform_slice(rng, scenario.new_slice_id(), count)
        for index in range(1, count, 2):
            previous = item.crossings[index - 1]
            item.crossings[index].u = previous.u
            if index % 4 == 1:
                item.crossings[index].v = previous.v
            if index % 8 == 1:
                item.crossings[index].w = previous.w
        return item

    def saturating(count, m, q):
        item = Slice(scenario.new_slice_id(), rng.randrange(256))
        item.groups = [Group((m, m, m), (31, 31, 31)) for _ in range(gm.GROUPS)]
        item.crossings = [Crossing(index % 3, index % 5, 0, q) for index in range(count)]
        return item

    # one-cycle accumulate loop
    scenario.send(one_group(96))
    scenario.send(one_group(96, planes=(0,)))
    scenario.send(one_group(50, planes=(2,), q=65535))
    scenario.send(pairs(96))
    scenario.send(pairs(33))

    # saturation
    for shift, lam in ((4, 0), (0, 0), (0, 65535), (15, 0)):
        scenario.write(gm.SHIFT, shift)
        scenario.write(gm.LAMBDA, lam)
        scenario.send(saturating(96, 0, 65535))
        scenario.send(saturating(96, 65535, 0))
        scenario.send(saturating(7, 65535, 65535))
        scenario.send(one_group(96, q=65535))

    # small slices at sixteen iterations
    scenario.write(gm.SHIFT, 4)
    scenario.write(gm.LAMBDA, 0)
    scenario.write(gm.ITERATIONS, 16)
    for _ in range(10):
        count = rng.choice((1, 2))
        scenario.send(mixed_slice(rng, scenario.new_slice_id(), count))
    scenario.knobs(gap=40, back_pressure=40)
    for _ in range(10):
        count = rng.choice((1, 2, 1, 3))
        scenario.send(mixed_slice(rng, scenario.new_slice_id(), count))
    scenario.finish()
    return scenario


def idle():
    scenario = Scenario("idle", 17)
    scenario.start()
    scenario.send(empty_slice(scenario))
    scenario.send(physical_slice(scenario.rng, scenario.new_slice_id(), 8))
    scenario.drain()
    scenario.report(REPORT_WINDOW_START)
    scenario.cycles(3000)
    scenario.report(REPORT_WINDOW_END)
    scenario.check_counters()
    scenario.finish()
    return scenario


def onelane():
    scenario = Scenario("onelane", 18)
    scenario.start()
    scenario.report(REPORT_WINDOW_START)
    for _ in range(3):
        scenario.send(physical_slice(scenario.rng, scenario.new_slice_id(), gm.MAX_CROSSINGS))
        scenario.op(WAIT_SENT)
        scenario.cycles(1500)
        scenario.read(gm.STATUS, mask=0xF, expected=0x1)
        scenario.wait_expect(len(scenario.expect))
    scenario.report(REPORT_WINDOW_END)
    scenario.finish()
    return scenario


# ----------------------------------------------------------------------------
# Held result stream
# ----------------------------------------------------------------------------

STATUS_PENDING = 1 << 5
PROMPT_CYCLES  = 4

# Counters and status show a transfer within 8 core cycles of it, so a write
# that must come after a slice's end is accepted at least 9 cycles later.
SHOW_CYCLES = 9

# A full slice's load takes 130 cycles, and at two iterations the slice holds
# its lane for about 680 cycles, load included.
LOAD_CYCLES  = 150
SOLVE_CYCLES = 1000

# The last words of a slice are sent one at a time, the first well after the
# load that they must meet has started and the others soon enough that all
# arrive before its 128 reads end.
TAIL_START = 24
TAIL_GAP   = 12

# All but the last words of that slice take about 84 cycles, one a cycle.
HEAD_CYCLES = 100


def stall(lanes=4):
    scenario = Scenario("stall", 19)
    rng = scenario.rng
    block = scenario.block
    scenario.start()
    scenario.write(gm.ITERATIONS, 2)

    def read_counts(waiting, status_mask=gm.MASK32):
        scenario.read(gm.ACCEPTED, expected=block.read(gm.ACCEPTED))
        scenario.read(gm.RETIRED, expected=block.read(gm.RETIRED) - waiting)
        scenario.read(gm.STATUS, status_mask, expected=STATUS_PENDING | block.read(gm.STATUS))

    # trailers waiting
    for waiting in (1, 2, 3):
        scenario.hold(len(scenario.expect))
        for _ in range(waiting):
            scenario.send(empty_slice(scenario))
        scenario.op(WAIT_SENT)
        scenario.cycles(40)
        read_counts(waiting)
        scenario.hold(0)
        scenario.read(gm.STATUS)

    # results sent, trailer waiting
    # lane_busy is masked, because a lane may let go of its slice before the
    # trailer is sent.
    item = physical_slice(rng, scenario.new_slice_id(), 12)
    trailer = len(scenario.expect) + len(gm.slice_results(item, block.config)) - 1
    assert trailer > len(scenario.expect)
    scenario.hold(trailer)
    scenario.send(item)
    scenario.wait_expect(trailer)
    scenario.cycles(40)
    read_counts(1, status_mask=0x130)
    scenario.hold(0)
    scenario.read(gm.STATUS)

    # slice ends behind a lane load
    # At the highest threshold a slice gives its trailer alone, so each entry
    # let through the held stream frees one lane. With lanes + 4 full slices,
    # every lane holds one, the output buffer takes two trailers, the lanes
    # that they free take two more and two wait in slots. Slice X (N = 53)
    # then fills the slot two places after the first waiting one, in the same
    # staging SRAM, and its last words are sent while that SRAM is read to load
    # the lane that one more trailer frees. With one full slice fewer, X lies
    # in the other SRAM, which covers an output buffer of another depth.
    scenario.write(gm.THRESHOLD, gm.CHARGE_MAX)

    def meet_load(full, tail):
        first = len(scenario.expect)
        scenario.hold(first)
        for _ in range(full):
            scenario.send(physical_slice(rng, scenario.new_slice_id(), gm.MAX_CROSSINGS))
        assert len(scenario.expect) == first + full
        scenario.op(WAIT_SENT)
        scenario.cycles(SOLVE_CYCLES)

        # With the stream held, the block need take no more than lanes + 4
        # slices with crossings, so the trailer is let through after a set
        # time, not once X's first words are taken.
        words = gm.slice_words(physical_slice(rng, scenario.new_slice_id(), 53))
        scenario.send_words(words[:-tail])
        scenario.cycles(HEAD_CYCLES)
        scenario.hold(first + 1)
        scenario.cycles(TAIL_START)
        for index, word in enumerate(words[-tail:]):
            if index:
                scenario.op(WAIT_SENT)
                scenario.cycles(TAIL_GAP)
            scenario.send_words([word])

    def recover():
        scenario.op(WAIT_SENT)
        scenario.hold(0)
        scenario.drain()

    # empty slice right behind X
    for full in (lanes + 4, lanes + 3):
        for tail in (3, 2):
            meet_load(full, tail)
            scenario.send(empty_slice(scenario), limit=PROMPT_CYCLES)
            recover()
            scenario.check_counters()

    # CONTROL.clear after X's last word
    meet_load(lanes + 4, 2)
    scenario.op(WAIT_SENT)
    scenario.cycles(SHOW_CYCLES)
    scenario.write(gm.CONTROL, gm.CONTROL_ENABLE | gm.CONTROL_CLEAR, drain=False)
    scenario.send(empty_slice(scenario), limit=PROMPT_CYCLES)
    scenario.op(WAIT_SENT)
    scenario.cycles(SHOW_CYCLES)
    scenario.read(gm.ACCEPTED, expected=block.read(gm.ACCEPTED))

    # The trailers of the held slices leave after the clear, where the model
    # counts them at their last word, so a clear after the drain brings
    # RETIRED back to the model's.
    recover()
    scenario.write(gm.CONTROL, gm.CONTROL_ENABLE | gm.CONTROL_CLEAR)

    # W1C and CONTROL.clear after a malformed slice behind X
    for address, data in ((gm.STATUS, gm.STATUS_MALFORMED),
                          (gm.CONTROL, gm.CONTROL_ENABLE | gm.CONTROL_CLEAR)):
        meet_load(lanes + 4, 2)
        scenario.send_words(malformed_words(rng, "header", 0))
        scenario.op(WAIT_SENT)
        scenario.cycles(SHOW_CYCLES)
        scenario.write(address, data, drain=False)
        scenario.cycles(LOAD_CYCLES)
        scenario.read(gm.STATUS, gm.STATUS_MALFORMED, expected=block.read(gm.STATUS))
        scenario.read(gm.MALFORMED, expected=block.read(gm.MALFORMED))
        scenario.read(gm.ACCEPTED, expected=block.read(gm.ACCEPTED))
        recover()
        scenario.write(gm.STATUS, gm.STATUS_MALFORMED)
        scenario.write(gm.CONTROL, gm.CONTROL_ENABLE | gm.CONTROL_CLEAR)

    scenario.finish()
    return scenario


RUNS = {
    "workload": workload,
    "mixed": mixed,
    "random_1": lambda: random_run(1, 150, 16),
    "random_2": lambda: random_run(2, 150, None),
    "config": config,
    "malformed": malformed,
    "reset": reset_run,
    "hazard": hazard,
    "idle": idle,
    "onelane": onelane,
    "stall": stall,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vector files.")
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parents[1] / "tests" / "cases"))
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    for name in arguments.runs:
        scenario = RUNS[name]()
        scenario.write_files(folder)
        print(f"{name:10s} {len(scenario.stim):6d} stimulus {len(scenario.expect):6d} expected")


if __name__ == "__main__":
    main()
