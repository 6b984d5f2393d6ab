#!/usr/bin/env python3
# ----------------------------------------------------------------------
# wob_model.py  Reference model of fabric writes and counters
# ----------------------------------------------------------------------

"""Expected fabric writes and counters of the ordering buffer.

The block's pipeline delays are not known here, so each reuse decision is
taken at both ends of a window of edges. A decision that differs between
the two ends raises Ambiguous, and the case must be changed.

A write without a PASID is kept under its identity with the PASID bits at
0, whatever its own bits hold. A fence is given by the edge at which it
takes effect in the core domain.
"""

import argparse
import dataclasses
import sys

MASK64 = (1 << 64) - 1
MASK37 = (1 << 37) - 1

SLOTS = 128
AGE_TOLERANCE = 256
AGE_LIMIT_RESET = 0x1000

# Windows in core cycles, counted from the edge at which a write is taken
LOOKUP_WINDOW = (1, 10)
REQUEST_WINDOW = (2, 30)
# Margin for the block's own offset between a response and its age count
AGE_MARGIN = 8

REG_FAULT_DROPS = 0x08
REG_STRAY_RESPONSES = 0x0C
REG_IOMMU_REQUESTS = 0x10
REG_WRITES_IN = 0x14
REG_WRITES_OUT = 0x18
REG_FENCE = 0x20


class Ambiguous(Exception):
    """The outcome depends on delays inside the block."""


# ======================================================================
# Hash, translation and payload
# ======================================================================

def canonical(identity):
    """The identity that the block hashes: no PASID bits without pasid_valid."""
    identity &= MASK37
    return identity if identity >> 36 else identity & 0xFFFF


def identity_hash(identity):
    x = identity & MASK37
    x = (x ^ (x << 11)) & MASK37
    x = (x ^ (x >> 13)) & MASK37
    x = (x ^ (x << 7)) & MASK37
    x = (x ^ (x >> 17)) & MASK37
    return x


def stream_of(identity):
    return identity_hash(canonical(identity)) & 0x7F


def owner_of(identity):
    return identity_hash(canonical(identity)) >> 7


def make_identity(pasid_valid, pasid, rid):
    return canonical((pasid_valid << 36) | ((pasid & 0xFFFFF) << 16) | (rid & 0xFFFF))


def mix64(value):
    x = value & MASK64
    x ^= x >> 30
    x = (x * 0xBF58476D1CE4E5B9) & MASK64
    x ^= x >> 27
    x = (x * 0x94D049BB133111EB) & MASK64
    x ^= x >> 31
    return x


def page_hash(identity, vpn):
    return mix64(vpn ^ mix64(canonical(identity)))


def ppn_of(identity, vpn):
    return page_hash(identity, vpn) >> 24


def data_of(write_id):
    data = (write_id & 0xFFFFFFFF) | ((~write_id & 0xFFFFFFFF) << 32)
    for word in range(1, 8):
        data |= mix64(((write_id & 0xFFFFFFFF) << 32) | word) << (64 * word)
    return data


def be_of(write_id):
    value = mix64((0xBE000000 << 32) | (write_id & 0xFFFFFFFF))
    if value & 0x7:
        return MASK64
    return mix64(value) | 1


def fabric_address(identity, addr):
    return (ppn_of(identity, addr >> 12) << 6) | ((addr >> 6) & 0x3F)


# ======================================================================
# Case description
# ======================================================================

@dataclasses.dataclass
class Write:
    time: int
    identity: int
    addr: int
    write_id: int = 0

    @property
    def vpn(self):
        return self.addr >> 12


@dataclasses.dataclass
class Stray:
    time: int
    last_request: bool = True
    tag: int = 0


@dataclasses.dataclass
class Case:
    latency: int = 20
    age_limit: int = AGE_LIMIT_RESET
    fault_pages: set = dataclasses.field(default_factory=set)
    writes: list = dataclasses.field(default_factory=list)
    strays: list = dataclasses.field(default_factory=list)
    fences: list = dataclasses.field(default_factory=list)

    def add_write(self, time, identity, addr):
        write = Write(time, identity, addr, len(self.writes) + 1)
        if self.writes and time <= self.writes[-1].time:
            raise ValueError("writes must be given at rising edges in order")
        self.writes.append(write)
        return write

    @property
    def finish(self):
        times = [write.time for write in self.writes] + [stray.time for stray in self.strays]
        return max(times + self.fences, default=0) + 1


@dataclasses.dataclass
class FabricWrite:
    write_id: int
    stream: int
    order: int
    addr: int
    data: int
    be: int


@dataclasses.dataclass
class Expected:
    streams: dict
    counters: dict
    requests: int
    # For each fence, the writes that hold a translation from before it.
    # FENCE reads 1 until all of them have left.
    fenced: list = dataclasses.field(default_factory=list)

    @property
    def fabric_writes(self):
        return [write for stream in sorted(self.streams) for write in self.streams[stream]]


# ======================================================================
# Model
# ======================================================================

@dataclasses.dataclass
class Slot:
    identity: int
    vpn: int
    response: tuple
    fault: bool
    allocated: tuple
    writes: list = dataclasses.field(default_factory=list)


def lookup_start(write):
    return write.time + LOOKUP_WINDOW[0]


def lookup_end(write):
    return write.time + LOOKUP_WINDOW[1]


def _decide(at_early, at_late, what):
    if at_early != at_late:
        raise Ambiguous(what)
    return at_early


def run(case):
    """Expected fabric writes by stream and the counter values."""
    last_page = {}
    slots = []
    streams = {}
    orders = {}
    fault_drops = 0
    fault_pages = {(canonical(identity), vpn) for identity, vpn in case.fault_pages}

    for write in case.writes:
        stream = stream_of(write.identity)
        owner = owner_of(write.identity)
        lookup = (lookup_start(write), lookup_end(write))
        hit = False
        entry = last_page.get(stream)
        if entry is not None:
            slot = slots[entry]
            if slot.vpn == write.vpn and owner_of(slot.identity) == owner:
                hit = _hit(slot, lookup, case, write)
        if hit:
            slot.writes.append(write.write_id)
        else:
            if len(slots) == SLOTS:
                raise Ambiguous(f"write {write.write_id} needs a reused slot, which depends on drain times")
            request = (write.time + REQUEST_WINDOW[0], write.time + REQUEST_WINDOW[1])
            response = (request[0] + case.latency, request[1] + case.latency)
            fault = (canonical(write.identity), write.vpn) in fault_pages
            slots.append(Slot(write.identity, write.vpn, response, fault, lookup, [write.write_id]))
            last_page[stream] = len(slots) - 1

        # A write holds its own page's translation, so faults follow the page
        if (canonical(write.identity), write.vpn) in fault_pages:
            fault_drops += 1
            continue
        order = orders.get(stream, 0)
        orders[stream] = order + 1
        streams.setdefault(stream, []).append(FabricWrite(
            write.write_id, stream, order, fabric_address(write.identity, write.addr),
            data_of(write.write_id), be_of(write.write_id)))

    _check_strays(case, slots)
    writes_out = sum(len(queue) for queue in streams.values())
    counters = {
        REG_WRITES_IN: len(case.writes),
        REG_WRITES_OUT: writes_out,
        REG_FAULT_DROPS: fault_drops,
        REG_STRAY_RESPONSES: len(case.strays),
        REG_IOMMU_REQUESTS: len(slots),
    }
    return Expected(streams, counters, len(slots), _fenced(case, slots))


def _fenced_at(slot, fence, write):
    """Whether the slot is fenced for the write's lookup."""
    if slot.allocated[1] < fence <= lookup_start(write):
        return True
    if fence <= slot.allocated[0] or lookup_end(write) < fence:
        return False
    raise Ambiguous(f"write {write.write_id}: lookup meets the fence at {fence}")


def _fenced(case, slots):
    """Writes of each fence that use a translation from before it, faulting
    ones included, since they hold their slot until they are dropped."""
    writes = {write.write_id: write for write in case.writes}
    fenced = []
    for fence in case.fences:
        held = []
        for slot in slots:
            if slot.allocated[1] < fence:
                held += [write_id for write_id in slot.writes if lookup_end(writes[write_id]) < fence]
            elif slot.allocated[0] < fence:
                raise Ambiguous(f"slot of vpn {slot.vpn:#x} taken as the fence at {fence} takes effect")
        fenced.append(sorted(held))
    return fenced


def _hit(slot, lookup, case, write):
    name = f"write {write.write_id}"
    age_limit = case.age_limit

    # A fenced slot takes no further hit
    for fence in case.fences:
        if _fenced_at(slot, fence, write):
            return False

    # A faulted slot takes no hits once its response is in
    if slot.fault:
        return not _decide(slot.response[1] < lookup[0], slot.response[0] < lookup[1],
                           f"{name}: lookup meets the fault response")

    # Waiting slots take hits, answered ones until their age limit
    oldest = lookup[1] - slot.response[0] + AGE_MARGIN
    youngest = lookup[0] - slot.response[1] - AGE_MARGIN
    if oldest < age_limit:
        return True
    if youngest > age_limit + AGE_TOLERANCE:
        return False
    raise Ambiguous(f"{name}: lookup falls between the age limit and its tolerance")


def _check_strays(case, slots):
    for stray in case.strays:
        for slot in slots:
            if slot.response[0] - case.latency <= stray.time <= slot.response[1] + 2:
                raise Ambiguous(f"stray response at {stray.time} while a request may wait")
        for write in case.writes:
            if write.time <= stray.time <= write.time + REQUEST_WINDOW[1]:
                raise Ambiguous(f"stray response at {stray.time} while write {write.write_id} may miss")


# ======================================================================
# Standalone use
# ======================================================================

def main(argv=None):
    from wob_cases import read_case
    parser = argparse.ArgumentParser(description="Expected results of a case file")
    parser.add_argument("case", help="case file written by wob_cases.py")
    args = parser.parse_args(argv)
    case = read_case(args.case)
    expected = run(case)
    for address, value in sorted(expected.counters.items()):
        print(f"register 0x{address:02x} = {value}")
    for stream in sorted(expected.streams):
        ids = " ".join(str(write.write_id) for write in expected.streams[stream])
        print(f"stream {stream:3d}: {ids}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
