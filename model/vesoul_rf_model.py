#!/usr/bin/env python3
"""Reference model of Vesoul-RF: register file function and arbiter pipeline timing."""

import argparse
import random
import sys
from collections import deque

WARPS = 16
REGISTERS = 64
LANES = 16
BANKS = 4
REQUEST_QUEUE_DEPTH = 4
WRITE_QUEUE_DEPTH = 2
WRITE_AGE_LIMIT = 16
FULL_MASK = (1 << 32) - 1


def bank_of(register):
    return register & 3


def row_of(warp, register):
    return (warp << 4) | (register >> 2)


# Function model

def swizzle_lane(value, field_low, field_high):
    """Apply the two 4-bit half fields {negate, absolute, select} to one 32-bit lane."""
    halves = (value & 0xFFFF, value >> 16)
    result = 0
    for half, field in enumerate((field_low, field_high)):
        select = field & 3
        if select == 1:
            picked = halves[0]
        elif select == 2:
            picked = halves[1]
        else:
            picked = halves[half]
        if field & 4:
            picked &= 0x7FFF
        if field & 8:
            picked ^= 0x8000
        result |= picked << (16 * half)
    return result


def swizzle_fields(swizzle, operand):
    return (swizzle >> (8 * operand)) & 0xF, (swizzle >> (8 * operand + 4)) & 0xF


class RegisterFile:
    """Register contents per 16-bit half; None marks a half never written."""

    def __init__(self):
        self.halves = {}

    def write(self, warp, register, data, half_mask):
        for lane in range(LANES):
            for half in range(2):
                if (half_mask >> (2 * lane + half)) & 1:
                    bits = (data >> (32 * lane + 16 * half)) & 0xFFFF
                    self.halves[(warp, register, lane, half)] = bits

    def forget(self, warp, register, half_mask):
        for lane in range(LANES):
            for half in range(2):
                if (half_mask >> (2 * lane + half)) & 1:
                    self.halves.pop((warp, register, lane, half), None)

    def lane(self, warp, register, lane):
        low = self.halves.get((warp, register, lane, 0))
        high = self.halves.get((warp, register, lane, 1))
        return low, high

    def snapshot(self, warp, register):
        return [self.lane(warp, register, lane) for lane in range(LANES)]


class OperandOutput:
    """Operand output registers with per-lane enables."""

    def __init__(self):
        self.lanes = [[None] * LANES for _ in range(3)]

    def load(self, sources, swizzle, lane_mask):
        """sources: for each operand, 16 (low, high) pairs with None for unknown halves.

        Returns, per operand and lane, the expected 32-bit value and a 32-bit care mask."""
        for operand in range(3):
            field_low, field_high = swizzle_fields(swizzle, operand)
            for lane in range(LANES):
                if not (lane_mask >> lane) & 1:
                    continue
                low, high = sources[operand][lane]
                value = 0
                care = 0
                for half, field in enumerate((field_low, field_high)):
                    select = field & 3
                    picked = low if select == 1 else high if select == 2 else (low, high)[half]
                    if picked is None:
                        continue
                    bits = swizzle_lane(picked | (picked << 16), field, field) & 0xFFFF
                    value |= bits << (16 * half)
                    care |= 0xFFFF << (16 * half)
                self.lanes[operand][lane] = (value, care)
        return [list(lanes) for lanes in self.lanes]

    def observe(self, operand, lane, value):
        """A lane with no known value takes the observed one, so later masked sets compare."""
        entry = self.lanes[operand][lane]
        if entry is None:
            self.lanes[operand][lane] = (value, FULL_MASK)
        else:
            known, care = entry
            self.lanes[operand][lane] = ((known & care) | (value & ~care & FULL_MASK), FULL_MASK)


# Cycle model

class Read:
    def __init__(self, request, warp, register, operands):
        self.request = request
        self.warp = warp
        self.register = register
        self.bank = bank_of(register)
        self.row = row_of(warp, register)
        self.operands = operands
        self.grant_edge = None
        self.holds = set()
        self.data = None


class Request:
    def __init__(self, number, edge, warp, sources, swizzle, lane_mask, tag):
        self.number = number
        self.edge = edge
        self.warp = warp
        self.sources = sources
        self.swizzle = swizzle
        self.lane_mask = lane_mask
        self.tag = tag
        self.reads = []
        for operand, register in enumerate(sources):
            for read in self.reads:
                if read.register == register:
                    read.operands.append(operand)
                    break
            else:
                self.reads.append(Read(self, warp, register, [operand]))
        self.first_land = None
        self.last_land = None
        self.drain_edge = None

    def issued(self):
        return all(read.grant_edge is not None for read in self.reads)


class Write:
    def __init__(self, number, edge, warp, register, data, half_mask):
        self.number = number
        self.edge = edge
        self.warp = warp
        self.register = register
        self.bank = bank_of(register)
        self.row = row_of(warp, register)
        self.data = data
        self.half_mask = half_mask
        self.partial = half_mask != FULL_MASK
        self.holds = set()
        self.held_decode = False
        self.commit_edge = None


class Pipeline:
    """Edge-by-edge model of the request queue, write queues, bank arbiter and collectors.

    release: when a request frees its request-queue slot ('issue' = all sources granted,
    'drain' = its set loaded into the output register).
    write_ready: 'count' raises wb_ready only when every write queue holds at most one
    write after the edge; 'predict' also counts a read-merge-write finishing at the next edge.
    write_decode: 'registered' decodes a write's hold in the cycle after its acceptance edge, so
    it competes from the second cycle on; 'pins' decodes it at acceptance from the wb_* pins.
    age_limit: edges a head may wait before it competes at priority 2, with 0 for the release 1.0
    arbiter."""

    def __init__(self, entries=2, release='issue', write_ready='count', with_data=False, seed=0,
                 write_decode='registered', age_limit=WRITE_AGE_LIMIT):
        self.entries = entries
        self.release = release
        self.write_ready = write_ready
        self.write_decode = write_decode
        self.age_limit = age_limit
        self.with_data = with_data
        self.edge = 0
        self.queue = []
        self.requests = []
        self.write_queues = [deque() for _ in range(BANKS)]
        self.merge_second = [None] * BANKS
        self.age = [0] * BANKS
        self.next_drain = 0
        self.req_ready = True
        self.wb_ready = True
        self.memory = {}
        self.random = random.Random(seed)
        self.request_count = 0
        self.write_count = 0
        self.drained = []
        self.bank_busy = [0] * BANKS
        self.longest_write_wait = 0
        self.trace = []

    # storage with unknown initial contents
    def memory_row(self, warp, register):
        key = (warp, register)
        if key not in self.memory:
            self.memory[key] = self.random.getrandbits(512)
        return self.memory[key]

    def entry_free(self, request, land_edge):
        """True when the request holds its entry or its entry will be free at land_edge."""
        if request.first_land is not None:
            return True
        previous = request.number - self.entries
        if previous < 0:
            return True
        drain = self.predicted_drain(previous)
        return drain is not None and drain <= land_edge

    def predicted_drain(self, number):
        """Output edge of request number from grants made so far, or None if not yet known."""
        request = self.requests[number]
        if request.drain_edge is not None:
            return request.drain_edge
        edge = self.edge
        for index in range(self.next_drain, number + 1):
            candidate = self.requests[index]
            if candidate.drain_edge is not None:
                edge = candidate.drain_edge
                continue
            if not candidate.issued():
                return None
            edge = max(candidate.last_land + 1, edge + 1)
        return edge

    def step(self, offer_request, offer_write):
        """Advance one edge. offer_request/offer_write are None or the fields of a transfer.
        Returns (request accepted, write accepted, drained request or None)."""
        edge = self.edge + 1
        land_edge = edge + 2
        grants = []
        commits = []

        heads = [queue[0] if queue and self.write_decoded(queue[0]) else None for queue in self.write_queues]

        # per-bank priority select
        for bank in range(BANKS):
            queue = self.write_queues[bank]
            if self.merge_second[bank] is not None:
                commits.append(self.merge_second[bank])
                self.bank_busy[bank] += 1
                continue
            head = heads[bank]
            urgent = self.write_queue_full(queue) or self.write_aged(bank)
            if head is not None and urgent and not self.write_held(head):
                grants.append(('write', head))
                self.bank_busy[bank] += 1
                continue
            chosen = None
            for request in self.queue:
                if not self.entry_free(request, land_edge):
                    continue
                for read in request.reads:
                    if read.bank == bank and read.grant_edge is None and not read.holds:
                        chosen = read
                        break
                if chosen:
                    break
            if chosen:
                grants.append(('read', chosen))
                self.bank_busy[bank] += 1
                continue
            if head is not None and not self.write_held(head):
                grants.append(('write', head))
                self.bank_busy[bank] += 1

        # edge: macro accesses
        for write in commits:
            self.apply_write(write)
            self.merge_second[write.bank] = None
        for kind, item in grants:
            if kind == 'read':
                item.grant_edge = edge
                request = item.request
                if request.first_land is None:
                    request.first_land = land_edge
                request.last_land = land_edge if request.last_land is None else max(request.last_land, land_edge)
                if self.with_data:
                    item.data = self.memory_row(item.warp, item.register)
            elif item.partial:
                self.merge_second[item.bank] = item
            else:
                commits.append(item)
                self.apply_write(item)

        # hold release
        issued = [item for kind, item in grants if kind == 'read']
        for write in commits:
            self.write_queues[write.bank].popleft()
            write.commit_edge = edge
            self.longest_write_wait = max(self.longest_write_wait, edge - write.edge)
            for request in self.queue:
                for read in request.reads:
                    read.holds.discard(write.number)

        # head age, counted from the heads shown before this edge
        committed = set(write.bank for write in commits)
        for bank in range(BANKS):
            if heads[bank] is None or bank in committed:
                self.age[bank] = 0
            else:
                self.age[bank] = min(self.age[bank] + 1, self.age_limit)

        for bank in range(BANKS):
            for write in self.write_queues[bank]:
                if self.write_decode == 'pins':
                    for read in issued:
                        write.holds.discard(read)
                    continue
                # The hold register loads from the sources unissued at the start of the decode
                # cycle, so a read granted in that cycle releases the write one edge later.
                if write.edge == edge - 1:
                    write.held_decode = bool(write.holds)
                else:
                    write.held_decode = False
                write.holds = set(read for read in write.holds if read.grant_edge is None)
            # an all-zero write leaves when its decode ends
            if self.write_decode == 'registered':
                self.write_queues[bank] = deque(write for write in self.write_queues[bank]
                                                if write.half_mask or write.edge != edge - 1)

        # drain, one set per edge in acceptance order
        drained = None
        if self.next_drain < len(self.requests):
            request = self.requests[self.next_drain]
            if request.issued() and request.last_land <= edge - 1:
                request.drain_edge = edge
                self.next_drain += 1
                drained = request
                self.drained.append(request)
                if self.with_data:
                    self.trace_output(request)

        # request queue release
        if self.release == 'issue':
            self.queue = [request for request in self.queue if not request.issued()]
        else:
            self.queue = [request for request in self.queue if request.drain_edge is None]

        # acceptance, hazards against the queues as they stand after this edge
        accepted_request = None
        if offer_request is not None and self.req_ready:
            warp, sources, swizzle, lane_mask, tag = offer_request
            request = Request(len(self.requests), edge, warp, sources, swizzle, lane_mask, tag)
            for read in request.reads:
                for write in self.write_queues[read.bank]:
                    if write.row == read.row:
                        read.holds.add(write.number)
            self.requests.append(request)
            self.queue.append(request)
            accepted_request = request
            if self.with_data:
                self.trace.append('TRACE R %d %x %02x %02x %02x %06x %04x %02x' % (
                    edge, warp, sources[0], sources[1], sources[2], swizzle, lane_mask, tag))
        accepted_write = None
        if offer_write is not None and self.wb_ready:
            warp, register, data, half_mask = offer_write
            write = Write(self.write_count, edge, warp, register, data, half_mask)
            self.write_count += 1
            if half_mask or self.write_decode == 'registered':
                for request in self.queue:
                    for read in request.reads:
                        if read.grant_edge is None and read.bank == write.bank and read.row == write.row:
                            write.holds.add(read)
                self.write_queues[write.bank].append(write)
            accepted_write = write
            if self.with_data:
                self.trace.append('TRACE W %d %x %02x %08x %0128x' % (edge, warp, register, half_mask, data))

        # ready registers for the next edge
        occupancy = len(self.queue)
        if self.release == 'drain' and occupancy >= REQUEST_QUEUE_DEPTH:
            head = self.requests[self.next_drain] if self.next_drain < len(self.requests) else None
            leaving = head is not None and head.issued() and head.last_land <= edge
            self.req_ready = leaving and occupancy == REQUEST_QUEUE_DEPTH
        else:
            self.req_ready = occupancy < REQUEST_QUEUE_DEPTH
        ready = True
        for bank in range(BANKS):
            count = len(self.write_queues[bank])
            if self.write_ready == 'predict' and self.merge_second[bank] is not None:
                count -= 1
            if count >= WRITE_QUEUE_DEPTH:
                ready = False
        self.wb_ready = ready

        self.edge = edge
        return accepted_request, accepted_write, drained

    def write_decoded(self, write):
        return self.write_decode == 'pins' or write.edge < self.edge

    def write_queue_full(self, queue):
        """Priority 2 flag. The registered decode counts only writes accepted before the last edge,
        so an all-zero write in its decode cycle never promotes the head."""
        if self.write_decode == 'pins':
            return len(queue) == WRITE_QUEUE_DEPTH
        return sum(1 for write in queue if write.edge < self.edge) == WRITE_QUEUE_DEPTH

    def write_aged(self, bank):
        return self.age_limit > 0 and self.age[bank] == self.age_limit

    def write_held(self, write):
        return bool(write.holds) or write.held_decode

    def apply_write(self, write):
        if not self.with_data:
            return
        old = self.memory_row(write.warp, write.register)
        bit_mask = 0
        for index in range(32):
            if (write.half_mask >> index) & 1:
                bit_mask |= 0xFFFF << (16 * index)
        self.memory[(write.warp, write.register)] = (old & ~bit_mask) | (write.data & bit_mask)

    def trace_output(self, request):
        words = []
        for operand in range(3):
            register = request.sources[operand]
            read = next(read for read in request.reads if operand in read.operands)
            low, high = swizzle_fields(request.swizzle, operand)
            value = 0
            for lane in range(LANES):
                if (request.lane_mask >> lane) & 1:
                    word = swizzle_lane((read.data >> (32 * lane)) & FULL_MASK, low, high)
                else:
                    word = self.output_lanes[operand][lane]
                self.output_lanes[operand][lane] = word
                value |= word << (32 * lane)
            words.append('%0128x' % value)
        self.trace.append('TRACE O %d %02x %04x %s %s %s' % (
            request.drain_edge, request.tag, request.lane_mask, words[0], words[1], words[2]))

    output_lanes = None


# Workloads

def sustained_request(rng, tag):
    warp = rng.randrange(WARPS)
    if rng.random() < 0.25:
        shared, other = rng.sample(range(BANKS), 2)
        first, second = rng.sample(range(16), 2)
        sources = [4 * first + shared, 4 * second + shared, 4 * rng.randrange(16) + other]
        rng.shuffle(sources)
    else:
        sources = [4 * rng.randrange(16) + bank for bank in rng.sample(range(BANKS), 3)]
    return (warp, sources, rng.getrandbits(24), rng.getrandbits(16) | 1, tag & 0xFF)


def random_half_mask(rng):
    while True:
        mask = rng.getrandbits(32)
        if mask not in (0, FULL_MASK):
            return mask


def sustained_write(rng, register=None):
    register = rng.randrange(REGISTERS) if register is None else register
    half_mask = random_half_mask(rng) if rng.random() < 0.25 else FULL_MASK
    return (rng.randrange(WARPS), register, rng.getrandbits(512), half_mask)


def run_stream(pipeline, sets, make_request, make_write, write_rate, rng, limit=None):
    """Offer a request every edge and writes at write_rate (held in a backlog until accepted)."""
    backlog = deque()
    tag = 0
    pending_request = make_request(rng, tag)
    first_accept = None
    latencies = []
    limit = limit or sets * 20
    while len(pipeline.drained) < sets and pipeline.edge < limit:
        if rng.random() < write_rate:
            backlog.append(make_write(rng))
        offer_request = pending_request if len(pipeline.requests) < sets else None
        offer_write = backlog[0] if backlog else None
        accepted_request, accepted_write, drained = pipeline.step(offer_request, offer_write)
        if accepted_request is not None:
            if first_accept is None:
                first_accept = accepted_request.edge
            tag += 1
            pending_request = make_request(rng, tag)
        if accepted_write is not None:
            backlog.popleft()
        if drained is not None:
            latencies.append(drained.drain_edge - drained.edge)
    last = pipeline.drained[-1].drain_edge
    return len(pipeline.drained) / (last - first_accept), latencies


def conflict_free_request(rng, tag):
    warp = rng.randrange(WARPS)
    sources = [4 * rng.randrange(16) + bank for bank in (0, 1, 2)]
    rng.shuffle(sources)
    return (warp, sources, rng.getrandbits(24), 0xFFFF, tag & 0xFF)


def predict(entries, seeds=4, sets=5000, release='issue', write_ready='count', write_rate=0.25,
            write_decode='registered', age_limit=WRITE_AGE_LIMIT):
    rates = []
    worst = 0
    write_wait = 0
    for seed in range(1, seeds + 1):
        rng = random.Random(seed)
        pipeline = Pipeline(entries, release, write_ready, seed=seed, write_decode=write_decode,
                            age_limit=age_limit)
        rate, latencies = run_stream(pipeline, sets, sustained_request, sustained_write, write_rate, rng)
        rates.append(rate)
        worst = max(worst, max(latencies))
        write_wait = max(write_wait, pipeline.longest_write_wait)
    return sum(rates) / len(rates), min(rates), worst, write_wait


def predict_conflict_free(entries, release='issue', write_ready='count', sets=2000, write_decode='registered'):
    rng = random.Random(7)
    pipeline = Pipeline(entries, release, write_ready, write_decode=write_decode)
    rate, latencies = run_stream(pipeline, sets, conflict_free_request,
                                 lambda r: sustained_write(r, 4 * r.randrange(16) + 3), 0.25, rng)
    return rate, min(latencies), max(latencies)


# Random traffic with data, for the trace check

def random_request(rng, tag):
    warp = rng.randrange(4)
    pool = rng.sample(range(8), 3)
    sources = [rng.choice(pool) for _ in range(3)]
    return (warp, sources, rng.getrandbits(24), rng.getrandbits(16), tag & 0xFF)


def random_write(rng):
    choice = rng.random()
    if choice < 0.5:
        half_mask = FULL_MASK
    elif choice < 0.95:
        half_mask = random_half_mask(rng)
    else:
        half_mask = 0
    return (rng.randrange(4), rng.randrange(8), rng.getrandbits(512), half_mask)


def generate_trace(seed, sets=2000, entries=2, write_decode='registered'):
    rng = random.Random(seed)
    pipeline = Pipeline(entries, with_data=True, seed=seed, write_decode=write_decode)
    pipeline.output_lanes = [[rng.getrandbits(32) for _ in range(LANES)] for _ in range(3)]
    backlog = deque()
    tag = 0
    pending_request = random_request(rng, tag)
    while len(pipeline.drained) < sets:
        if rng.random() < 0.5:
            backlog.append(random_write(rng))
        offer_request = pending_request if rng.random() < 0.8 and len(pipeline.requests) < sets else None
        offer_write = backlog[0] if backlog else None
        accepted_request, accepted_write, drained = pipeline.step(offer_request, offer_write)
        if accepted_request is not None:
            tag += 1
            pending_request = random_request(rng, tag)
        if accepted_write is not None:
            backlog.popleft()
    return pipeline.trace


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('command', nargs='?', default='predict', choices=['predict', 'trace'])
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--sets', type=int, default=2000)
    parser.add_argument('--entries', type=int, default=2)
    parser.add_argument('--write-decode', choices=['registered', 'pins'], default='registered')
    arguments = parser.parse_args()

    if arguments.command == 'trace':
        for line in generate_trace(arguments.seed, arguments.sets, arguments.entries, arguments.write_decode):
            print(line)
        return 0

    print('Sustained workload, write rate 0.25 per cycle, a quarter partial, 4 seeds x 5000 sets')
    print('%-8s %-8s %-8s %-11s %9s %10s %10s %12s %11s' % (
        'entries', 'release', 'wb_ready', 'decode', 'age limit', 'sets/cycle', 'worst seed', 'max latency',
        'write wait'))
    # age limit 0 is the release 1.0 arbiter
    choices = [('issue', 'count', 'registered', WRITE_AGE_LIMIT), ('issue', 'count', 'registered', 0),
               ('issue', 'count', 'pins', WRITE_AGE_LIMIT), ('issue', 'predict', 'registered', WRITE_AGE_LIMIT),
               ('drain', 'count', 'registered', WRITE_AGE_LIMIT), ('drain', 'predict', 'registered', WRITE_AGE_LIMIT)]
    for release, write_ready, write_decode, age_limit in choices:
        for entries in (1, 2, 3):
            mean, low, worst, write_wait = predict(entries, release=release, write_ready=write_ready,
                                                   write_decode=write_decode, age_limit=age_limit)
            print('%-8d %-8s %-8s %-11s %9d %10.3f %10.3f %12d %11d' % (
                entries, release, write_ready, write_decode, age_limit, mean, low, worst, write_wait))
    print()
    print('Conflict-free stream, banks 0-2, writes to bank 3 at 0.25 per cycle')
    print('%-8s %-8s %-11s %10s %12s %12s' % ('entries', 'release', 'decode', 'sets/cycle', 'min latency', 'max latency'))
    for release, write_decode in (('issue', 'registered'), ('issue', 'pins'), ('drain', 'registered')):
        for entries in (1, 2, 3):
            rate, low, high = predict_conflict_free(entries, release=release, write_decode=write_decode)
            print('%-8d %-8s %-11s %10.3f %12d %12d' % (entries, release, write_decode, rate, low, high))
    return 0


if __name__ == '__main__':
    sys.exit(main())
