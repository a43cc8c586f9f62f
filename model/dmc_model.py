#!/usr/bin/env python3
"""Transaction-level reference model of Daly-DMC."""

import argparse
import sys
from collections import deque

from ccsp import CcspArbiter
from mem_map import map_atom

TIME_BITS = 20
TIME_MASK = (1 << TIME_BITS) - 1
ATOM_BYTES = 64
RUN_ATOMS = 8
HIST_BINS = 32
SLOTS = 32
COUNTER_MAX = (1 << 32) - 1

OK = 0
LATE = 1
ADDRESS_ERROR = 2
DATA_ERROR = 3

# registers
REG_CAPACITY = 0x008
REG_HIST_CTRL = 0x018
REG_CTRL = 0x020
REG_BOUND = 0x100
BOUND_RESET = 0xFFFF
BIN_SHIFT_RESET = 3
CTRL_ENABLE = 0x1

# scheduling registers, as (first, last) byte addresses
SCHEDULING = ((REG_CAPACITY, REG_CAPACITY), (REG_HIST_CTRL, REG_HIST_CTRL),
              (0x080, 0x09C), (0x100, 0x17C), (0x200, 0x25C),
              (0x400, 0x53C), (0x600, 0x67C))


def is_scheduling(address):
    return any(first <= address <= last for first, last in SCHEDULING)


class Request:
    """One request word, decoded."""

    def __init__(self, client, write, cls, ident, length, address):
        self.client = client
        self.write = write
        self.cls = cls
        self.ident = ident
        self.length = length
        self.address = address

    @classmethod
    def decode(cls_, client, word):
        return cls_(client,
                    (word >> 63) & 1,
                    (word >> 61) & 0x3,
                    (word >> 47) & 0x3FFF,
                    (word >> 39) & 0xFF,
                    word & ((1 << 39) - 1))

    def encode(self):
        return ((self.write << 63) | (self.cls << 61) | (self.ident << 47)
                | (self.length << 39) | self.address)

    @property
    def atoms(self):
        return self.length + 1

    @property
    def first_atom(self):
        return self.address >> 6


# admission

def address_error(request, capacity):
    """Misaligned, or the last atom reaches the capacity (4 KiB units)."""
    if request.address & (ATOM_BYTES - 1):
        return True
    capacity_atoms = capacity << 6
    return request.first_atom + request.length >= capacity_atoms


# atomizer

def split_runs(first_atom, atoms):
    """Runs of up to eight atoms, each inside one aligned 512-byte block."""
    runs = []
    atom = first_atom
    left = atoms
    while left:
        count = min(left, RUN_ATOMS - (atom & (RUN_ATOMS - 1)))
        runs.append((atom, count))
        atom += count
        left -= count
    return runs


# deadlines

def deadline_of(stamp, bound):
    return (stamp + bound) & TIME_MASK


def is_late(now, deadline):
    difference = (now - deadline) & TIME_MASK
    return 1 <= difference <= (1 << (TIME_BITS - 1)) - 1


def latency_of(now, stamp):
    return (now - stamp) & TIME_MASK


def completion_status(address_fault, data_fault, late):
    if address_fault:
        return ADDRESS_ERROR
    if data_fault:
        return DATA_ERROR
    if late:
        return LATE
    return OK


# statistics

def hist_bin(latency, shift):
    return min(HIST_BINS - 1, latency >> shift)


class Histograms:
    """Read and write histograms addressed {client, bin}."""

    def __init__(self):
        self.counts = [[0] * 256, [0] * 256]
        self.unbinned = [[0] * 8, [0] * 8]

    def add(self, write, client, latency, shift):
        """Count one completion. Without a latency only the total is kept."""
        if latency is None:
            self.unbinned[write][client] += 1
            return
        address = (client << 5) | hist_bin(latency, shift)
        self.counts[write][address] = min(COUNTER_MAX,
                                          self.counts[write][address] + 1)

    def total(self, write, client):
        binned = sum(self.counts[write][client << 5:(client << 5) + HIST_BINS])
        return binned + self.unbinned[write][client]


# completion table

class Entry:
    """A tracker entry and the context slot of one admitted request."""

    def __init__(self, request, slot):
        self.request = request
        self.slot = slot
        self.armed = False
        self.error = False


class CompletionTable:
    """Entries by tag {client, slot}, and the completions that they take.

    A completion is taken by the entry that its tag names. One with last is
    taken only once the column command of the request's last atom has armed
    the entry. Every other completion is refused, touches no entry and counts
    as an unknown-tag fault.
    """

    def __init__(self):
        self.entries = {}
        self.faults = 0

    def admit(self, request):
        """The lane writes the entry. The model gives the lowest free slot."""
        used = {slot for client, slot in self.entries if client == request.client}
        free = [slot for slot in range(SLOTS) if slot not in used]
        if not free:
            raise ValueError("client %d holds every context slot" % request.client)
        entry = Entry(request, free[0])
        self.entries[(request.client, entry.slot)] = entry
        return entry

    def column(self, client, slot, last):
        if last:
            self.entries[(client, slot)].armed = True

    def present(self, client, slot, last, error):
        """A completion from the data path. Returns (taken, released entry)."""
        entry = self.entries.get((client, slot))
        if entry is None or (last and not entry.armed):
            self.faults += 1
            return False, None
        if error:
            entry.error = True
        if not last:
            return True, None
        del self.entries[(client, slot)]
        return True, entry

    def drop(self, entry):
        """Release by index, for an address error."""
        del self.entries[(entry.request.client, entry.slot)]


class Atom:
    def __init__(self, client, request, atom_address, last):
        self.client = client
        self.request = request
        self.atom_address = atom_address
        self.bank, self.row, self.col = map_atom(atom_address)
        self.last = last


class Completion:
    def __init__(self, request, status):
        self.request = request
        self.status = status


class DmcModel:
    """Untimed Daly-DMC: admission, runs, arbitration, completions, statistics."""

    def __init__(self):
        self.registers = {}
        self.queues = [deque() for _ in range(8)]
        self.error_atoms = [set() for _ in range(8)]
        self.atoms = [[] for _ in range(8)]
        self.grants = []
        self.completions = [[] for _ in range(8)]
        self.histograms = Histograms()
        self.arbiter = CcspArbiter()
        self.slack_limit = BOUND_RESET
        self.missed = set()
        self.table = CompletionTable()

    # configuration

    def apb_write(self, address, data):
        """Returns False for a write that the block refuses with pslverr.

        The model is quiescent whenever it is programmed, so only the port
        enable can refuse a scheduling write here.
        """
        if is_scheduling(address) and self.enabled:
            return False
        self.registers[address] = data & 0xFFFFFFFF
        self.arbiter.apb_write(address, data)
        return True

    def register(self, address, reset=0):
        return self.registers.get(address, reset)

    @property
    def enabled(self):
        return bool(self.register(REG_CTRL) & CTRL_ENABLE)

    @property
    def capacity(self):
        return self.register(REG_CAPACITY) & ((1 << 27) - 1)

    @property
    def bin_shift(self):
        return self.register(REG_HIST_CTRL, BIN_SHIFT_RESET) & 0xF

    def bound(self, client, cls):
        address = REG_BOUND + 4 * (4 * client + cls)
        return self.register(address, BOUND_RESET) & 0xFFFF

    # traffic

    def offer(self, client, word):
        request = Request.decode(client, word)
        self.queues[client].append(request)
        return request

    def inject_data_error(self, client, atom_index):
        self.error_atoms[client].add(atom_index)

    def run(self, timing=None):
        """Serve every offered request, in arbitration order.

        The model has no clock. When timing is given, timing(request) returns
        (stamp, capture) for the request's acceptance and last-completion
        cycles and the deadline and bin follow from them. Without it a bound
        of zero is late, because the last completion is always captured after
        the acceptance cycle, and a bound of at least slack_limit is in time.
        Anything else is refused rather than guessed.
        """
        if not self.enabled and any(self.queues):
            raise ValueError("requests offered while CTRL.enable is 0")

        heads = [None] * 8
        while True:
            for client in range(8):
                if heads[client] is None:
                    heads[client] = self.next_head(client)

            offered = {}
            for client in range(8):
                if heads[client] is not None:
                    request, runs, entry = heads[client]
                    offered[client] = runs[0][1]
            if not offered:
                break

            client = self.arbiter.pick(offered)
            request, runs, entry = heads[client]
            start, count = runs.pop(0)
            self.grants.append((self.arbiter.frame - 1, client, start, count))
            self.issue(entry, start, count, not runs)
            if not runs:
                self.finish(entry, timing)
                heads[client] = None

    def next_head(self, client):
        """Complete address errors until a request with atoms reaches the head."""
        queue = self.queues[client]
        while queue:
            request = queue.popleft()
            entry = self.table.admit(request)
            if address_error(request, self.capacity):
                self.table.drop(entry)
                self.complete(request, ADDRESS_ERROR)
                self.note_entry_miss(request)
                continue
            return request, split_runs(request.first_atom, request.atoms), entry
        return None

    def issue(self, entry, start, count, last_run):
        """Atoms of one run, each answered by the data path in order."""
        request = entry.request
        client = request.client
        for offset in range(count):
            last = last_run and offset == count - 1
            atom = Atom(client, request, start + offset, last)
            self.atoms[client].append(atom)
            self.table.column(client, entry.slot, last)
            error = (len(self.atoms[client]) - 1) in self.error_atoms[client]
            self.table.present(client, entry.slot, last, error)

    def finish(self, entry, timing):
        request = entry.request
        client = request.client
        data_fault = entry.error

        bound = self.bound(client, request.cls)
        latency = None
        if timing is not None:
            stamp, capture = timing(request)
            late = is_late(capture, deadline_of(stamp, bound))
            latency = latency_of(capture, stamp)
        elif bound == 0:
            late = True
        elif bound >= self.slack_limit:
            late = False
        else:
            raise ValueError("client %d id 0x%x: bound %d leaves the outcome to timing"
                             % (client, request.ident, bound))

        if late:
            self.missed.add(client)
        self.complete(request, completion_status(False, data_fault, late))
        self.histograms.add(request.write, client, latency, self.bin_shift)

    def note_entry_miss(self, request):
        """An address error holds its tracker entry for a few cycles after
        admission, so a zero bound is a miss for it too."""
        bound = self.bound(request.client, request.cls)
        if bound == 0:
            self.missed.add(request.client)
        elif bound < self.slack_limit:
            raise ValueError("client %d id 0x%x: bound %d leaves the miss to timing"
                             % (request.client, request.ident, bound))

    def miss_mask(self):
        return sum(1 << client for client in self.missed)

    def complete(self, request, status):
        self.completions[request.client].append(Completion(request, status))


# self-test

def selftest():
    failures = []

    def check(name, got, expected):
        if got != expected:
            failures.append("%s: got %r, expected %r" % (name, got, expected))

    # runs
    check("9 atoms from atom 6", split_runs(6, 9), [(6, 2), (8, 7)])
    check("8 aligned atoms", split_runs(16, 8), [(16, 8)])
    check("1 atom at the block end", split_runs(7, 1), [(7, 1)])
    long_runs = split_runs(3, 256)
    check("256 atoms from atom 3, run count", len(long_runs), 33)
    check("256 atoms from atom 3, ends",
          (long_runs[0], long_runs[1], long_runs[-1]),
          ((3, 5), (8, 8), (256, 3)))

    # address check, capacity of 4 KiB (64 atoms)
    def request(address, length):
        return Request(0, 0, 0, 0, length, address)

    check("last atom below capacity", address_error(request(63 * 64, 0), 1), False)
    check("run across capacity", address_error(request(63 * 64, 1), 1), True)
    check("start at capacity", address_error(request(64 * 64, 0), 1), True)
    check("whole space", address_error(request(0, 63), 1), False)
    check("misaligned", address_error(request(0x41, 0), 1), True)
    check("zero capacity", address_error(request(0, 0), 0), True)
    check("top atom, largest capacity",
          address_error(request((1 << 39) - 64, 255), (1 << 27) - 1), True)

    # request word
    word = Request(3, 1, 2, 0x1234, 8, 0x180).encode()
    check("request word", word, 0xC91A040000000180)
    decoded = Request.decode(3, word)
    check("decode", (decoded.write, decoded.cls, decoded.ident, decoded.atoms,
                     decoded.first_atom), (1, 2, 0x1234, 9, 6))

    # deadlines across the time-base wrap
    deadline = deadline_of(0xFFFF0, 0x20)
    check("deadline wraps", deadline, 0x00010)
    check("captured at the deadline", is_late(0x00010, deadline), False)
    check("captured one cycle after", is_late(0x00011, deadline), True)
    check("captured before the wrap", is_late(0xFFFFF, deadline), False)
    check("half range minus one", is_late(0x00010 + 0x7FFFF, deadline), True)
    check("half range", is_late(0x00010 + 0x80000, deadline), False)
    check("latency across the wrap", latency_of(0x00005, 0xFFFF0), 0x15)

    # status priority
    check("address over data", completion_status(True, True, True), ADDRESS_ERROR)
    check("data over late", completion_status(False, True, True), DATA_ERROR)
    check("late", completion_status(False, False, True), LATE)
    check("ok", completion_status(False, False, False), OK)

    # bins and saturation
    check("bin 30 at shift 3", hist_bin(247, 3), 30)
    check("bin 31 at shift 3", hist_bin(248, 3), 31)
    check("bin clamps", hist_bin(100000, 3), 31)
    check("shift 0", hist_bin(7, 0), 7)
    histograms = Histograms()
    histograms.counts[1][(5 << 5) | 2] = COUNTER_MAX - 1
    histograms.add(1, 5, 17, 3)
    histograms.add(1, 5, 16, 3)
    check("counter saturates", histograms.counts[1][(5 << 5) | 2], COUNTER_MAX)
    histograms.add(0, 5, None, 3)
    check("totals per direction", (histograms.total(0, 5), histograms.total(1, 5)),
          (1, COUNTER_MAX))

    # memory map
    check("map of byte 0x1240", map_atom(0x1240 >> 6), (12, 0, 4))
    check("map of byte 0x12345C0", map_atom(0x12345C0 >> 6), (5, 0x123, 19))

    # programmed block with its ports open
    def programmed(capacity, writes=()):
        model = DmcModel()
        model.apb_write(REG_CAPACITY, capacity)
        for address, data in writes:
            model.apb_write(address, data)
        model.apb_write(REG_CTRL, CTRL_ENABLE)
        return model

    # 9 atoms from atom 6, split 2 + 7, on banks 0/4 then 8/12
    model = programmed(1)
    model.offer(2, Request(2, 0, 0, 0x11, 8, 0x180).encode())
    model.run()
    check("atoms of a split request",
          [(atom.bank, atom.row, atom.col, int(atom.last)) for atom in model.atoms[2]],
          [(0, 0, 3, 0), (4, 0, 3, 0), (8, 0, 0, 0), (12, 0, 0, 0), (8, 0, 1, 0),
           (12, 0, 1, 0), (8, 0, 2, 0), (12, 0, 2, 0), (8, 0, 3, 1)])
    check("runs of a split request",
          [(start, count) for _, _, start, count in model.grants], [(6, 2), (8, 7)])

    # statuses and totals of one client
    model = programmed(1, [(REG_BOUND + 4 * (4 * 0 + 1), 0)])
    for request in (Request(0, 0, 0, 0x1, 0, 0x0),
                    Request(0, 1, 0, 0x2, 0, 0x41),
                    Request(0, 1, 0, 0x3, 2, 0x80),
                    Request(0, 0, 1, 0x4, 0, 0x40),
                    Request(0, 1, 1, 0x5, 0, 0xFC0)):
        model.offer(0, request.encode())
    model.inject_data_error(0, 2)
    model.run()
    check("statuses",
          [(done.request.ident, done.status) for done in model.completions[0]],
          [(1, OK), (2, ADDRESS_ERROR), (3, DATA_ERROR), (4, LATE), (5, LATE)])
    check("histogram totals",
          (model.histograms.total(0, 0), model.histograms.total(1, 0)), (2, 2))

    # known cycles: captured at the deadline and one cycle after it
    model = programmed(1, [(REG_BOUND + 4 * (4 * 4 + 0), 100)])
    cycles = {0x6: (10, 110), 0x7: (20, 121)}
    for ident in cycles:
        model.offer(4, Request(4, 0, 0, ident, 0, 0x40 * ident).encode())
    model.run(lambda request: cycles[request.ident])
    check("deadline edge",
          [(done.request.ident, done.status) for done in model.completions[4]],
          [(6, OK), (7, LATE)])
    check("bin of latencies 100 and 101", model.histograms.counts[0][(4 << 5) | 12], 2)
    check("miss flags", model.miss_mask(), 0x10)

    # equal-share credits: two 8-atom runs each for clients 0 and 1
    model = programmed(1)
    for client in (0, 1):
        model.offer(client, Request(client, 0, 0, 0x20, 15, 0x400 * client).encode())
    model.run()
    check("ccsp grants",
          [(frame, client) for frame, client, _, _ in model.grants],
          [(0, 0), (1, 1), (64, 0), (65, 1)])

    # data error on a middle atom, whose completion has last = 0
    model = programmed(1)
    for ident, address in ((0x30, 0x200), (0x31, 0x400), (0x32, 0x600)):
        model.offer(6, Request(6, 0, 0, ident, 7, address).encode())
    model.inject_data_error(6, 3)
    model.inject_data_error(6, 23)
    model.run()
    check("error on atom 3 of 8, then a clean request, then the last atom",
          [(done.request.ident, done.status) for done in model.completions[6]],
          [(0x30, DATA_ERROR), (0x31, OK), (0x32, DATA_ERROR)])

    # data error in the first run of a request of two runs
    model = programmed(1)
    model.offer(1, Request(1, 1, 0, 0x40, 11, 0x140).encode())
    model.inject_data_error(1, 1)
    model.run()
    check("error in the first of two runs",
          ([(start, count) for _, _, start, count in model.grants],
           [done.status for done in model.completions[1]]),
          ([(5, 3), (8, 8), (16, 1)], [DATA_ERROR]))

    # completion table
    table = CompletionTable()
    first = table.admit(Request(5, 0, 0, 0x60, 0, 0x0))
    stray = table.admit(Request(5, 0, 0, 0x61, 0, 0x8))
    taken = table.present(5, stray.slot, True, False)
    refill = table.admit(Request(5, 0, 0, 0x62, 0, 0x40))
    check("DR-18: stray last completion on an address error",
          (taken, table.faults, refill.slot != stray.slot), ((False, None), 1, True))
    table.drop(stray)
    check("DR-18: slot free once the error completes",
          table.admit(Request(5, 0, 0, 0x63, 0, 0x80)).slot, stray.slot)
    check("DR-18: first request untouched", table.entries[(5, first.slot)].error, False)

    table = CompletionTable()
    error_request = table.admit(Request(6, 1, 0, 0x70, 0, 0x8))
    check("completion without last on an address error",
          (table.present(6, error_request.slot, False, True), table.faults), ((True, None), 0))

    table = CompletionTable()
    check("completion before the entry is written",
          (table.present(7, 0, False, True), table.present(7, 0, True, False), table.faults),
          ((False, None), (False, None), 2))
    entry = table.admit(Request(7, 0, 0, 0x80, 0, 0x0))
    check("entry written after the refused completions", entry.error, False)

    table = CompletionTable()
    entry = table.admit(Request(3, 0, 0, 0x90, 15, 0x0))
    table.column(3, entry.slot, False)
    early = table.present(3, entry.slot, True, False)
    table.column(3, entry.slot, True)
    check("early last completion of a two-run request",
          (early, table.faults, table.present(3, entry.slot, True, False)),
          ((False, None), 1, (True, entry)))

    table = CompletionTable()
    entry = table.admit(Request(2, 1, 0, 0xA0, 0, 0x0))
    table.column(2, entry.slot, True)
    table.present(2, entry.slot, True, False)
    check("duplicate last completion",
          (table.present(2, entry.slot, True, False), table.faults), ((False, None), 1))
    later = table.admit(Request(2, 1, 0, 0xA1, 0, 0x40))
    table.column(2, later.slot, True)
    check("duplicate on a slot whose next request is armed",
          table.present(2, entry.slot, True, False), (True, later))

    # port enable and scheduling writes
    model = DmcModel()
    check("scheduling write while disabled", model.apb_write(REG_CAPACITY, 1), True)
    check("enable", model.apb_write(REG_CTRL, CTRL_ENABLE), True)
    check("scheduling write while enabled",
          (model.apb_write(REG_BOUND, 5), model.bound(0, 0)), (False, BOUND_RESET))
    check("refresh interval while enabled", model.apb_write(0x014, 781), True)
    check("disable", model.apb_write(REG_CTRL, 0), True)
    check("scheduling write after disable",
          (model.apb_write(REG_BOUND, 5), model.bound(0, 0)), (True, 5))
    model.offer(0, Request(0, 0, 0, 0x50, 0, 0).encode())
    try:
        model.run()
        refused = False
    except ValueError:
        refused = True
    check("requests with the ports closed", refused, True)

    for line in failures:
        print("FAIL " + line)
    print("selftest: %d failure(s)" % len(failures))
    return not failures


# vector replay

def replay(path):
    """Run the stimulus of a vector file and compare with its expectations."""
    model = DmcModel()
    expected = {"EXP_ATOM": [], "EXP_CPL": [], "EXP_HIST_TOTAL": [], "EXP_ESC": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            keyword = fields[0]
            if keyword == "CFG":
                if not model.apb_write(int(fields[1], 16), int(fields[2], 16)):
                    print("FAIL %s:%d: write refused while CTRL.enable is 1"
                          % (path, number))
                    return False
            elif keyword == "REQ":
                model.offer(int(fields[1]), int(fields[3], 16))
            elif keyword == "CPL_ERROR":
                model.inject_data_error(int(fields[1]), int(fields[2]))
            elif keyword in expected:
                expected[keyword].append(" ".join(fields[1:]))
            else:
                raise ValueError("%s:%d: unknown line %r" % (path, number, line))

    try:
        model.run()
    except ValueError as error:
        print("FAIL %s: %s" % (path, error))
        return False
    got = vector_expectations(model)
    mismatches = 0
    for keyword in expected:
        if got[keyword] != expected[keyword]:
            mismatches += 1
            print("FAIL %s: %s differs from the model" % (path, keyword))
    return mismatches == 0


def vector_expectations(model):
    lines = {"EXP_ATOM": [], "EXP_CPL": [], "EXP_HIST_TOTAL": [], "EXP_ESC": []}
    for client in range(8):
        for atom in model.atoms[client]:
            lines["EXP_ATOM"].append("%d %d %x %d %d" % (
                client, atom.bank, atom.row, atom.col, int(atom.last)))
    for client in range(8):
        for done in model.completions[client]:
            lines["EXP_CPL"].append("%d %x %d" % (client, done.request.ident,
                                                  done.status))
    for write in (0, 1):
        for client in range(8):
            lines["EXP_HIST_TOTAL"].append("%d %d %d" % (
                write, client, model.histograms.total(write, client)))
    lines["EXP_ESC"].append("%02x %d" % (model.miss_mask(), int(model.table.faults > 0)))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true",
                        help="check the hand-worked cases")
    parser.add_argument("vectors", nargs="*", help="vector files to check")
    arguments = parser.parse_args()
    if not arguments.selftest and not arguments.vectors:
        parser.error("nothing to do")

    passed = True
    if arguments.selftest:
        passed = selftest() and passed
    for path in arguments.vectors:
        result = replay(path)
        print("%s: %s" % (path, "PASS" if result else "FAIL"))
        passed = result and passed
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
