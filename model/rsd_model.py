#!/usr/bin/env python3
# Exuma-RSD cycle model

import argparse
import collections
import itertools
import os
import sys
import time

TABLE_RECORDS = 1024
LANES = 4
BANKS = 4
MACROS = 4
CHUNKS = 128
CHUNK_ENTRIES = 8
WAVE_RAYS = 32
AGE_MAX = 32767

REASON_FULL = 0
REASON_AGED = 1
REASON_EVICT = 2
REASON_MISS = 3
REASON_NAMES = ("full", "aged", "evict", "miss")


# Formats

def pack_hit(ray_id, hit_t, prim_id, geom_index, inst_off, geom_mult, ray_contr):
    return (ray_id | hit_t << 32 | prim_id << 64 | geom_index << 88 | inst_off << 120
            | geom_mult << 144 | ray_contr << 152)


def table_index(hit, table_base):
    geom_index = hit >> 88 & 0xFFFFFFFF
    inst_off = hit >> 120 & 0xFFFFFF
    geom_mult = hit >> 144 & 0xFF
    ray_contr = hit >> 152 & 0xFF
    return table_base + inst_off + ray_contr + geom_index * geom_mult


def pack_record(program, root_pointer):
    return program | root_pointer << 16


def ray_entry(hit, record):
    return (hit & ((1 << 88) - 1)) | (record >> 24) << 88


def bank_of(program):
    fold = 0
    for shift in range(0, 16, 2):
        fold ^= program >> shift & 3
    return fold


def pack_header(program, ray_count, reason, bank, wave_number, beat, entry_mask, age):
    return (program | ray_count << 16 | reason << 22 | bank << 24 | wave_number << 26
            | beat << 42 | entry_mask << 45 | age << 49)


def unpack_header(header):
    return {
        "program": header & 0xFFFF,
        "ray_count": header >> 16 & 0x3F,
        "reason": header >> 22 & 3,
        "bank": header >> 24 & 3,
        "wave_number": header >> 26 & 0xFFFF,
        "beat": header >> 42 & 7,
        "entry_mask": header >> 45 & 0xF,
        "age": header >> 49 & 0x7FFF,
    }


class Params:
    def __init__(self, **values):
        self.lane_slots = 8
        self.credits = 8
        self.input_places = 8
        self.bins = 32
        self.out_beats = 4
        self.write_depth = 2
        self.write_room = "registered"
        self.slot_release = "clear"
        self.slot_view = "direct"
        self.arbiter_register = False
        self.matching = "lead"
        self.read_lead = 2
        self.launch_queue = 32
        self.fifo_beats = 4
        self.table_base = 0
        self.age_enable = 1
        self.age_limit = 1024
        self.watermark = 8
        self.revision = "frozen"
        for name, value in values.items():
            setattr(self, name, value)


class Counters:
    def __init__(self):
        self.values = collections.Counter()
        self.maxima = {}
        self.minima = {}

    def add(self, name, amount=1):
        self.values[name] += amount

    def high(self, name, value):
        if value > self.maxima.get(name, -1):
            self.maxima[name] = value

    def low(self, name, value):
        if value < self.minima.get(name, 1 << 30):
            self.minima[name] = value


# Lookup partition

class Lookup:
    def __init__(self, params, counters):
        self.params = params
        self.counters = counters
        self.measure = False
        self.table = [0] * TABLE_RECORDS
        self.hit_ready = [True] * LANES
        self.hit_stage = [[] for _ in range(LANES)]
        self.product_stage = [None] * LANES
        self.sum_stage = [None] * LANES
        self.request_stage = [None] * LANES
        self.address_stage = [None] * LANES
        self.read_stage = [None] * LANES
        self.entry_stage = [None] * LANES
        self.slots = [[None] * params.lane_slots for _ in range(LANES)]
        self.occupied = [0] * LANES
        self.cleared = [0] * LANES
        self.out = [None] * LANES
        self.fill_stage = None
        self.pointer = [0] * 4
        self.range_errors = 0

    def step(self, cycle, offers, grant_slot, fill_offer):
        counters = self.counters
        measure = self.measure
        slots_per_lane = self.params.lane_slots
        release = self.params.slot_release

        # Write a registered fill beat, which holds every table macro
        fill_active = self.fill_stage is not None
        if fill_active:
            row, data = self.fill_stage
            for k in range(4):
                self.table[4 * row + k] = data >> 64 * k & 0xFFFFFFFFFFFFFFFF
        self.fill_stage = fill_offer

        # Arbitrate the table groups, two reads per group
        granted = [False] * LANES
        by_group = [[], [], [], []]
        for lane in range(LANES):
            request = self.request_stage[lane]
            if request is None:
                continue
            reserved = (self.occupied[lane] + (self.address_stage[lane] is not None)
                        + (self.read_stage[lane] is not None) + (self.entry_stage[lane] is not None))
            if release == "grant":
                reserved -= grant_slot[lane] is not None
            elif release == "output":
                reserved += self.cleared[lane]
            if reserved >= slots_per_lane:
                if measure:
                    counters.add("lookup_slot_wait")
                continue
            if fill_active:
                if measure:
                    counters.add("lookup_fill_wait")
                continue
            by_group[request[2] & 3].append(lane)
        for group in range(4):
            lanes = by_group[group]
            if not lanes:
                continue
            if len(lanes) <= 2:
                for lane in lanes:
                    granted[lane] = True
                continue
            start = self.pointer[group]
            lanes.sort(key=lambda lane: (lane - start) % LANES)
            granted[lanes[0]] = True
            granted[lanes[1]] = True
            self.pointer[group] = (lanes[1] + 1) % LANES
            if measure:
                counters.add("lookup_conflict", len(lanes) - 2)

        # Move each lane one step
        for lane in range(LANES):
            slots = self.slots[lane]

            # Write the entry register into a free slot
            entry = self.entry_stage[lane]
            if entry is not None:
                slot = slots.index(None)
                slots[slot] = entry
                self.occupied[lane] += 1

            # Form the entry from the record read last cycle
            read = self.read_stage[lane]
            if read is not None:
                tag, hit, record = read
                program = record & 0xFFFF
                self.entry_stage[lane] = (tag, program, ray_entry(hit, record), bank_of(program))
            else:
                self.entry_stage[lane] = None

            # Read the table for a granted request, through the address register if there is one
            request = self.request_stage[lane]
            if self.params.arbiter_register:
                address = self.address_stage[lane]
                if fill_active:
                    self.read_stage[lane] = None
                else:
                    if address is not None:
                        tag, hit, index = address
                        self.read_stage[lane] = (tag, hit, self.table[index & 1023])
                    else:
                        self.read_stage[lane] = None
                    self.address_stage[lane] = request if granted[lane] else None
            elif granted[lane]:
                tag, hit, index = request
                self.read_stage[lane] = (tag, hit, self.table[index & 1023])
            else:
                self.read_stage[lane] = None

            # Load the output register from the granted slot
            grant = grant_slot[lane]
            if grant is not None:
                chosen = slots[grant]
                assert chosen is not None, "grant of an empty slot"
                self.out[lane] = (chosen[0], chosen[1], chosen[2])
                slots[grant] = None
                self.occupied[lane] -= 1
                self.cleared[lane] = 1
            else:
                self.out[lane] = None
                self.cleared[lane] = 0

            # Advance the stages ahead of the arbiter unless the request waits
            hit_stage = self.hit_stage[lane]
            if request is None or granted[lane]:
                summed = self.sum_stage[lane]
                if summed is not None:
                    tag, hit, index = summed
                    if index >= TABLE_RECORDS:
                        self.range_errors += 1
                self.request_stage[lane] = summed
                product = self.product_stage[lane]
                if product is not None:
                    tag, hit, partial = product
                    product = (tag, hit, partial + (hit >> 88 & 0xFFFFFFFF) * (hit >> 144 & 0xFF))
                self.sum_stage[lane] = product
                if hit_stage:
                    tag, hit = hit_stage.pop(0)
                    partial = self.params.table_base + (hit >> 120 & 0xFFFFFF) + (hit >> 152 & 0xFF)
                    self.product_stage[lane] = (tag, hit, partial)
                else:
                    self.product_stage[lane] = None

        # Take the offered hits and register ready
        accepted = [False] * LANES
        for lane in range(LANES):
            hit_stage = self.hit_stage[lane]
            offer = offers[lane]
            if offer is not None and self.hit_ready[lane]:
                hit_stage.append(offer)
                accepted[lane] = True
            self.hit_ready[lane] = len(hit_stage) <= 1
        return accepted


# Crossbar scheduler and multiplexer (top)

class Crossbar:
    def __init__(self, params, counters):
        slots = params.lane_slots
        self.params = params
        self.counters = counters
        self.measure = False
        self.seen_valid = [[False] * slots for _ in range(LANES)]
        self.seen_bank = [[0] * slots for _ in range(LANES)]
        self.order = [[0] * slots for _ in range(LANES)]
        self.mask = [[False] * slots for _ in range(LANES)]
        self.arrivals = 0
        self.credits = [params.credits] * BANKS
        self.credit_seen = [False] * BANKS
        self.ready_seen = [True] * BANKS
        self.grant = [None] * LANES
        self.grant_bank = [None] * LANES
        self.out_bank = [None] * LANES
        self.xout = [None] * BANKS
        self.pointer = 0
        self.turn = 0
        self.bank_pointer = [0] * BANKS
        self.lane_pointer = [0] * LANES
        self.bank_lead = [0] * BANKS
        self.watched = [None] * LANES
        self.wait_count = [0] * LANES

    def requests(self, open_bank):
        # Mark the open banks for which each lane holds a slot
        wanted = [[False] * BANKS for _ in range(LANES)]
        for lane in range(LANES):
            for slot in range(self.params.lane_slots):
                if self.seen_valid[lane][slot] and not self.mask[lane][slot]:
                    bank = self.seen_bank[lane][slot]
                    if open_bank[bank]:
                        wanted[lane][bank] = True
        return wanted

    def offer_matching(self, open_bank):
        # Each open bank offers itself to one requesting lane, and each lane accepts one offer
        wanted = self.requests(open_bank)
        offered = [[False] * BANKS for _ in range(LANES)]
        for bank in range(BANKS):
            for step in range(LANES):
                lane = (self.bank_pointer[bank] + step) % LANES
                if wanted[lane][bank]:
                    offered[lane][bank] = True
                    break
        allowed = [[False] * BANKS for _ in range(LANES)]
        for lane in range(LANES):
            for step in range(BANKS):
                bank = (self.lane_pointer[lane] + step) % BANKS
                if offered[lane][bank]:
                    allowed[lane][bank] = True
                    self.lane_pointer[lane] = (bank + 1) % BANKS
                    self.bank_pointer[bank] = (lane + 1) % LANES
                    break
        return allowed

    def maximum_matching(self, open_bank):
        # Find a largest lane-to-bank match; among equals the round-robin lane keeps its oldest bank
        options = []
        for step in range(LANES):
            lane = (self.pointer + step) % LANES
            oldest = {}
            for slot in range(self.params.lane_slots):
                if self.seen_valid[lane][slot] and not self.mask[lane][slot]:
                    bank = self.seen_bank[lane][slot]
                    if open_bank[bank] and (bank not in oldest or self.order[lane][slot] < oldest[bank]):
                        oldest[bank] = self.order[lane][slot]
            options.append(sorted(oldest, key=oldest.get) + [None])
        best = None
        best_size = -1
        for choice in itertools.product(*options):
            used = [bank for bank in choice if bank is not None]
            if len(used) > best_size and len(used) == len(set(used)):
                best = choice
                best_size = len(used)
                if best_size == LANES:
                    break
        allowed = [None] * LANES
        for step in range(LANES):
            lane = (self.pointer + step) % LANES
            allowed[lane] = [bank == best[step] for bank in range(BANKS)]
        return allowed

    def wavefront_matching(self, open_bank):
        # Grant along the diagonals of the lane-by-bank requests. The first diagonal moves on every
        # cycle and the diagonals turn the other way every four cycles, in the RTL's order.
        wanted = self.requests(open_bank)
        start = self.turn % 4
        backward = self.turn >= 4
        lane_free = [True] * LANES
        bank_free = [True] * BANKS
        allowed = [[False] * BANKS for _ in range(LANES)]
        for step in range(4):
            for lane in range(LANES):
                if backward:
                    bank = (start + step + BANKS - lane) % BANKS
                else:
                    bank = (start + step + lane) % BANKS
                if wanted[lane][bank] and lane_free[lane] and bank_free[bank]:
                    allowed[lane][bank] = True
                    lane_free[lane] = False
                    bank_free[bank] = False
        return allowed

    def oldest_slot(self, lane):
        best = None
        for slot in range(self.params.lane_slots):
            if self.seen_valid[lane][slot] and not self.mask[lane][slot]:
                if best is None or self.order[lane][slot] < self.order[lane][best]:
                    best = slot
        return best

    def lead_matching(self, open_bank):
        # The banks choose one after another from the one whose turn it is, each taking the first
        # free lane from its own lead. The turn passes on only after a cycle in which its bank was
        # open. A lane whose oldest slot has waited 16 cycles asks only for that slot's bank while
        # the bank is open, as in the RTL.
        wanted = self.requests(open_bank)
        for lane in range(LANES):
            oldest = self.oldest_slot(lane)
            if self.wait_count[lane] >= 16 and oldest is not None:
                held_bank = self.seen_bank[lane][oldest]
                if open_bank[held_bank]:
                    wanted[lane] = [bank == held_bank for bank in range(BANKS)]
        lane_free = [True] * LANES
        allowed = [[False] * BANKS for _ in range(LANES)]
        for step in range(BANKS):
            bank = (self.turn + step) % BANKS
            asking = [(self.bank_lead[bank] + offset) % LANES for offset in range(LANES)]
            asking = [lane for lane in asking if wanted[lane][bank]]
            for lane in asking:
                if lane_free[lane]:
                    allowed[lane][bank] = True
                    lane_free[lane] = False

                    # Keep the lead on a lane that asked first and was taken by an earlier bank
                    if lane == asking[0]:
                        self.bank_lead[bank] = (lane + 1) % LANES
                    else:
                        self.bank_lead[bank] = asking[0]
                    break
        return allowed

    def count_waits(self, oldest_slots, grant):
        # Count the cycles in which a lane's oldest slot stays oldest and is not granted
        for lane in range(LANES):
            oldest = oldest_slots[lane]
            if oldest is not None and oldest == grant[lane]:
                oldest = None
            if oldest is not None and oldest == self.watched[lane]:
                self.wait_count[lane] = min(self.wait_count[lane] + 1, 16)
            else:
                self.wait_count[lane] = 0
            self.watched[lane] = oldest

    def step(self, cycle, lane_slots, lane_out, bank_credit, bank_ready):
        counters = self.counters
        measure = self.measure
        slots = self.params.lane_slots

        # Steer the lane output registers to the bank registers
        xout = [None] * BANKS
        for lane in range(LANES):
            entry = lane_out[lane]
            if entry is not None:
                bank = self.out_bank[lane]
                assert xout[bank] is None
                xout[bank] = entry
        self.xout = xout
        self.out_bank = self.grant_bank

        # Without a capture register the match works on this cycle's slots
        if self.params.slot_view == "direct":
            self.capture(lane_slots)

        # Match at most one slot a lane and one a bank, oldest slot first within a lane
        open_bank = [self.credits[bank] > 0 and self.ready_seen[bank] for bank in range(BANKS)]
        first_open = open_bank[self.turn % BANKS]
        grant = [None] * LANES
        grant_bank = [None] * LANES
        spent = [0] * BANKS
        chosen = None
        if self.params.matching == "maximum":
            chosen = self.maximum_matching(open_bank)
        elif self.params.matching == "offer":
            chosen = self.offer_matching(open_bank)
        elif self.params.matching == "wavefront":
            chosen = self.wavefront_matching(open_bank)
        elif self.params.matching == "lead":
            chosen = self.lead_matching(open_bank)
        oldest_slots = [self.oldest_slot(lane) for lane in range(LANES)]
        for step in range(LANES):
            lane = (self.pointer + step) % LANES
            seen_valid = self.seen_valid[lane]
            seen_bank = self.seen_bank[lane]
            mask = self.mask[lane]
            order = self.order[lane]
            allowed = open_bank if chosen is None else chosen[lane]
            best = None
            waiting = False
            for slot in range(slots):
                if seen_valid[slot] and not mask[slot]:
                    waiting = True
                    bank = seen_bank[slot]
                    if allowed[bank] and (best is None or order[slot] < order[best]):
                        best = slot
            if best is not None:
                bank = seen_bank[best]
                grant[lane] = best
                grant_bank[lane] = bank
                mask[best] = True
                open_bank[bank] = False
                spent[bank] += 1
            elif waiting and measure:
                counters.add("crossbar_unmatched")
        if self.params.matching == "lead":
            self.count_waits(oldest_slots, grant)
        self.pointer = (self.pointer + 1) % LANES
        if self.params.matching != "lead" or first_open:
            self.turn = (self.turn + 1) % 8
        self.grant = grant
        self.grant_bank = grant_bank

        # Return credits seen last cycle
        for bank in range(BANKS):
            self.credits[bank] += self.credit_seen[bank] - spent[bank]
            assert 0 <= self.credits[bank] <= self.params.credits
        self.credit_seen = list(bank_credit)
        self.ready_seen = list(bank_ready)

        # Capture the slots for the next cycle's match
        if self.params.slot_view != "direct":
            self.capture(lane_slots)

    def capture(self, lane_slots):
        # Capture the slot state, order new arrivals and release masks seen empty
        slots = self.params.lane_slots
        for lane in range(LANES):
            seen_valid = self.seen_valid[lane]
            seen_bank = self.seen_bank[lane]
            mask = self.mask[lane]
            order = self.order[lane]
            current = lane_slots[lane]
            for slot in range(slots):
                entry = current[slot]
                if entry is None:
                    seen_valid[slot] = False
                    mask[slot] = False
                else:
                    if not seen_valid[slot]:
                        order[slot] = self.arrivals
                        self.arrivals += 1
                    seen_valid[slot] = True
                    seen_bank[slot] = entry[3]


# Sort bank partition

class Entry:
    __slots__ = ("tag", "data", "macro", "row", "written", "owner")

    def __init__(self, tag, data, macro, row, owner):
        self.tag = tag
        self.data = data
        self.macro = macro
        self.row = row
        self.written = False
        self.owner = owner


class Bin:
    __slots__ = ("program", "count", "allocated", "chunks", "entries", "unwritten", "reason",
                 "age", "number", "beats", "reads_left", "chunk_reads")

    def __init__(self, program, allocated):
        self.program = program
        self.count = 0
        self.allocated = allocated
        self.chunks = []
        self.entries = []
        self.unwritten = 0


class Beat:
    __slots__ = ("wave", "index", "entries", "unread", "last_read", "data", "header")

    def __init__(self, wave, index, entries, header):
        self.wave = wave
        self.index = index
        self.entries = entries
        self.unread = 0
        for k, entry in enumerate(entries):
            if entry is not None:
                self.unread |= 1 << k
        self.last_read = -10
        self.data = [0, 0, 0, 0]
        self.header = header


class Bank:
    def __init__(self, ident, params, counters):
        self.ident = ident
        self.params = params
        self.counters = counters
        self.measure = False
        self.in_reg = None
        self.in_buffer = collections.deque()
        self.bins = {}
        self.free = collections.deque(range(CHUNKS))
        self.storage = [[0] * 256 for _ in range(MACROS)]
        self.writes = [collections.deque() for _ in range(MACROS)]
        self.unplaced = collections.deque()
        self.places = collections.deque()
        self.waiting = collections.deque()
        self.unread_waves = 0
        self.wave_number = 0
        self.take_q = False
        self.credit = False
        self.ready = True
        self.wave_request = False
        self.ready_count = 0
        self.evict_pending = False
        self.free_before = CHUNKS
        self.late_beats = 0
        self.latency = []

    def launch(self, target, reason, cycle):
        del self.bins[target.program]
        target.reason = reason
        target.age = min(cycle - target.allocated, AGE_MAX)
        target.number = self.wave_number
        self.wave_number = (self.wave_number + 1) & 0xFFFF
        count = target.count
        target.reads_left = count
        target.chunk_reads = [min(CHUNK_ENTRIES, count - CHUNK_ENTRIES * k)
                              for k in range(len(target.chunks))]
        target.beats = []
        for index in range((count + 3) // 4):
            entries = target.entries[4 * index:4 * index + 4]
            mask = (1 << len(entries)) - 1
            entries = entries + [None] * (4 - len(entries))
            header = pack_header(target.program, count, reason, self.ident, target.number,
                                 index, mask, target.age)
            beat = Beat(target, index, entries, header)
            target.beats.append(beat)
            self.unplaced.append(beat)
        self.waiting.append(target)
        self.unread_waves += 1
        if self.measure:
            self.counters.add("waves_" + REASON_NAMES[reason])

    def beat_complete(self, beat, cycle):
        return beat.unread == 0 and beat.last_read <= cycle - 2

    def step(self, cycle, bank_in, take):
        params = self.params
        counters = self.counters
        measure = self.measure
        places = self.places
        free = self.free

        # Decide the wave request from the state at the start of the cycle
        request = False
        request_count = 0
        if self.waiting:
            head = self.waiting[0]
            if head.unwritten == 0:
                # Two complete beats cover the two cycles from a read to its output place
                need = min(2, len(head.beats))
                request = all(self.beat_complete(head.beats[k], cycle) for k in range(need))
                request_count = len(head.beats)

        # Drive the head beat on the chain after a registered take
        driven = None
        first_take = False
        if self.take_q:
            beat = places.popleft()
            if not self.beat_complete(beat, cycle):
                self.late_beats += 1
            if beat.index == 0:
                first_take = True
                assert self.waiting[0] is beat.wave
                self.waiting.popleft()
            data = 0
            for k in range(4):
                data |= beat.data[k] << 128 * k
            driven = (beat.header, data)

        # Give free places to the next beats in launch order
        while len(places) < params.out_beats and self.unplaced:
            places.append(self.unplaced.popleft())

        # Serve each macro port: due read, then write, then early read
        if params.write_room == "registered":
            write_level = [len(queue) for queue in self.writes]
        returned = []
        for macro in range(MACROS):
            queue = self.writes[macro]
            candidate = None
            position = 0
            for position, beat in enumerate(places):
                if beat.unread >> macro & 1:
                    candidate = beat
                    break
            write = False
            if candidate is not None:
                entry = candidate.entries[macro]
                if not entry.written:
                    write = True
                elif position >= params.read_lead and queue:
                    write = True
            elif queue:
                write = True
            if write:
                entry = queue.popleft()
                self.storage[macro][entry.row] = entry.data
                entry.written = True
                entry.owner.unwritten -= 1
                continue
            if candidate is None:
                continue
            if queue and measure:
                counters.add("bank_write_delayed")
            candidate.data[macro] = self.storage[macro][entry.row]
            candidate.unread &= ~(1 << macro)
            candidate.last_read = cycle
            wave = candidate.wave
            wave.reads_left -= 1
            if wave.reads_left == 0:
                self.unread_waves -= 1
            chunk = candidate.index // 2
            wave.chunk_reads[chunk] -= 1
            if wave.chunk_reads[chunk] == 0:
                returned.append(wave.chunks[chunk])

        # Bin stage: match, allocate and count one entry
        if params.write_room != "registered":
            write_level = [len(queue) for queue in self.writes]
        launched = False
        popped = False
        if self.in_buffer:
            tag, program, data = self.in_buffer[0]
            target = self.bins.get(program)
            stall = None
            if target is None:
                if len(self.bins) >= params.bins:
                    if self.unread_waves >= params.launch_queue:
                        stall = "bank_queue_wait"
                    else:
                        oldest = next(iter(self.bins.values()))
                        self.launch(oldest, REASON_MISS, cycle)
                        launched = True

                        # The ECO revision allocates the evicted bin in the next cycle
                        if params.revision == "eco":
                            stall = "bank_miss_wait"
                if stall is None:
                    if not free:
                        stall = "bank_chunk_wait"
                    elif write_level[0] >= params.write_depth:
                        stall = "bank_write_wait"
                    else:
                        target = Bin(program, cycle)
                        self.bins[program] = target
            else:
                slot = target.count
                if slot % CHUNK_ENTRIES == 0 and not free:
                    stall = "bank_chunk_wait"
                elif write_level[slot % MACROS] >= params.write_depth:
                    stall = "bank_write_wait"
                elif slot == WAVE_RAYS - 1 and self.unread_waves >= params.launch_queue:
                    stall = "bank_queue_wait"
            if stall is None:
                slot = target.count
                if slot % CHUNK_ENTRIES == 0:
                    target.chunks.append(free.popleft())
                chunk = target.chunks[slot // CHUNK_ENTRIES]
                macro = slot % MACROS
                row = 2 * chunk + (slot % CHUNK_ENTRIES) // 4
                entry = Entry(tag, data, macro, row, target)
                target.entries.append(entry)
                target.unwritten += 1
                target.count = slot + 1
                self.writes[macro].append(entry)
                self.in_buffer.popleft()
                popped = True
                self.latency.append((tag, cycle))
                if target.count == WAVE_RAYS:
                    self.launch(target, REASON_FULL, cycle)
                    launched = True
            elif measure:
                counters.add(stall)

        # Launch an aged bin, or evict the fullest one for lack of chunks
        if not launched and self.bins and self.unread_waves < params.launch_queue:
            oldest = next(iter(self.bins.values()))
            if params.age_enable and cycle - oldest.allocated >= params.age_limit:
                self.launch(oldest, REASON_AGED, cycle)
            elif self.evict_pending or (not self.ready and self.unread_waves == 0):
                fullest = max(self.bins.values(), key=lambda item: item.count)
                self.launch(fullest, REASON_EVICT, cycle)
                self.evict_pending = False

        # Return chunks whose last row of the wave has been read
        free.extend(returned)
        level = len(free)
        if level < params.watermark <= self.free_before:
            self.evict_pending = True
        elif level >= params.watermark:
            self.evict_pending = False
        self.free_before = level

        # Move the input register into the buffer
        if self.in_reg is not None:
            self.in_buffer.append(self.in_reg)
            assert len(self.in_buffer) <= params.input_places, "bank input buffer overflow"
        self.in_reg = bank_in

        # Registered outputs
        self.take_q = take
        self.credit = popped
        self.ready = level > (2 if params.revision == "eco" else 1)
        self.wave_request = request and not first_take
        self.ready_count = request_count
        if measure:
            counters.high("bank_input_buffer", len(self.in_buffer))
            counters.high("bank_launch_queue", self.unread_waves)
            counters.low("bank_free_chunks", level)
            counters.high("bank_write_queue", max(len(queue) for queue in self.writes))
            if not self.ready:
                counters.add("bank_not_ready")
        return driven

    def chunk_total(self):
        held = sum(len(item.chunks) for item in self.bins.values())
        queued = 0
        seen = set()
        for beat in list(self.places) + list(self.unplaced):
            wave = beat.wave
            if id(wave) in seen:
                continue
            seen.add(id(wave))
            queued += sum(1 for left in wave.chunk_reads if left > 0)
        return len(self.free) + held + queued


# Launch FIFO (top): two beat registers behind a registered select, and a store behind them

class LaunchFifo:
    def __init__(self, places):
        self.registers = [None, None]
        self.select = 0
        self.store = collections.deque()
        self.store_places = places - 2

    def held(self):
        return sum(beat is not None for beat in self.registers) + len(self.store)

    def step(self, chain, launch_ready):
        registers = self.registers
        store = self.store
        select = self.select

        # The port shows the selected register, and a transfer turns it to the other one
        popped = registers[select] if launch_ready else None

        # Choose the load from the state at the start of the cycle: the selected register when
        # both are empty, else the empty one. A beat passes the store only while it is empty.
        target = None
        if (store or chain is not None) and None in registers:
            target = select if registers[select] is None else 1 - select
        beat = None
        if target is not None:
            beat = store.popleft() if store else chain
        if chain is not None and beat is not chain:
            store.append(chain)
            assert len(store) <= self.store_places, "launch FIFO store overflow"
        if popped is not None:
            registers[select] = None
            self.select = 1 - select
        if target is not None:
            registers[target] = beat
        assert registers[self.select] is not None or registers[1 - self.select] is None, \
            "launch port shows an empty register while the other holds a beat"
        return popped


# Launch arbiter (top)

class Launch:
    def __init__(self, params, counters):
        self.params = params
        self.counters = counters
        self.measure = False
        self.fifo = LaunchFifo(params.fifo_beats)
        self.take = None
        self.take_delayed = None
        self.current = None
        self.remaining = 0
        self.mask = [False] * BANKS
        self.request_seen = [False] * BANKS
        self.count_seen = [0] * BANKS
        self.pointer = 0

    def step(self, cycle, chain, wave_request, ready_count, launch_ready):
        occupancy = self.fifo.held()

        # Grant whole waves, one beat a cycle, with room for every beat in flight
        in_flight = (self.take is not None) + (self.take_delayed is not None)
        room = occupancy + in_flight + 1 <= self.params.fifo_beats
        for bank in range(BANKS):
            if not self.request_seen[bank]:
                self.mask[bank] = False
        if self.remaining == 0:
            for step in range(BANKS):
                bank = (self.pointer + step) % BANKS
                if self.request_seen[bank] and not self.mask[bank]:
                    self.current = bank
                    self.remaining = self.count_seen[bank]
                    self.mask[bank] = True
                    self.pointer = (bank + 1) % BANKS
                    break
        take = None
        if self.remaining and room:
            take = self.current
            self.remaining -= 1
        elif self.remaining and self.measure:
            self.counters.add("launch_room_wait")

        # Launch port and FIFO, with the chain beat of the take two cycles back
        assert (chain is None) == (self.take_delayed is None)
        popped = self.fifo.step(chain, launch_ready)
        assert self.fifo.held() <= self.params.fifo_beats, "launch FIFO overflow"
        self.take_delayed = self.take
        self.take = take
        self.request_seen = list(wave_request)
        self.count_seen = list(ready_count)
        return popped


# Whole block

# Merge two chain buses, None standing for a bus of zeros. Bank 0 feeds bank 2 and bank 1 feeds
# bank 3, and the top ORs the outputs of banks 2 and 3, so at most one bank may drive.
def chain_merge(first, second):
    assert first is None or second is None, "two banks drive the launch chain in one cycle"
    return second if first is None else first


class Block:
    def __init__(self, params, stimulus):
        self.params = params
        self.stimulus = stimulus
        self.counters = Counters()
        self.lookup = Lookup(params, self.counters)
        self.crossbar = Crossbar(params, self.counters)
        self.banks = [Bank(ident, params, self.counters) for ident in range(BANKS)]
        self.launch = Launch(params, self.counters)
        self.units = [self.lookup, self.crossbar, self.launch] + self.banks
        self.expected = {}
        self.accepted = 0
        self.launched_rays = 0
        self.launched_beats = 0
        self.port_order = {}
        self.stream = None
        self.idle_in_wave = 0
        self.partial_waves = 0
        self.errors = []
        self.latencies = collections.Counter()
        self.dump = None

    def set_measure(self, value):
        for unit in self.units:
            unit.measure = value

    def step(self, cycle):
        lookup = self.lookup
        crossbar = self.crossbar
        launch = self.launch
        banks = self.banks
        stimulus = self.stimulus

        # Sample the registered boundary signals
        grant_slot = crossbar.grant
        xout = crossbar.xout
        take = launch.take
        bank_credit = [bank.credit for bank in banks]
        bank_ready = [bank.ready for bank in banks]
        wave_request = [bank.wave_request for bank in banks]
        ready_count = [bank.ready_count for bank in banks]

        # Step every unit on those samples
        crossbar.step(cycle, lookup.slots, lookup.out, bank_credit, bank_ready)
        offers = stimulus.offers(cycle)
        fill = stimulus.fill(cycle)
        accepted = lookup.step(cycle, offers, grant_slot, fill)
        driven = [bank.step(cycle, xout[bank.ident], take == bank.ident) for bank in banks]
        chain = chain_merge(chain_merge(driven[0], driven[2]), chain_merge(driven[1], driven[3]))
        launch_ready = stimulus.launch_ready(cycle)
        popped = launch.step(cycle, chain, wave_request, ready_count, launch_ready)

        # Score accepted hits and launched beats
        for lane in range(LANES):
            if accepted[lane]:
                tag, hit = offers[lane]
                self.expected[tag] = (lane, cycle) + stimulus.expect(tag)
                stimulus.taken(lane)
                if lookup.measure:
                    self.accepted += 1
        for bank in banks:
            for tag, when in bank.latency:
                if tag in self.expected:
                    self.latencies[when - self.expected[tag][1]] += 1
            bank.latency = []
        self.check_launch(cycle, popped, launch_ready)

    def check_launch(self, cycle, popped, launch_ready):
        if popped is None:
            if launch_ready and self.stream is not None and self.lookup.measure:
                self.idle_in_wave += 1
            return
        header, data = popped
        fields = unpack_header(header)
        mask = fields["entry_mask"]
        rays = bin(mask).count("1")
        if self.lookup.measure:
            self.launched_rays += rays
            self.launched_beats += 1
        if self.dump is not None:
            self.dump.write("%d %016x %0128x\n" % (cycle, header, data))
        key = (fields["bank"], fields["wave_number"])
        if self.stream is None:
            if fields["beat"] != 0:
                self.errors.append("cycle %d: wave %s starts at beat %d" % (cycle, key, fields["beat"]))
        elif self.stream[0] != key or fields["beat"] != self.stream[1] + 1:
            self.errors.append("cycle %d: beat of wave %s breaks wave %s" % (cycle, key, self.stream[0]))
        beats = (fields["ray_count"] + 3) // 4
        self.stream = None if fields["beat"] == beats - 1 else (key, fields["beat"])
        if fields["beat"] == beats - 1 and fields["ray_count"] < WAVE_RAYS:
            self.partial_waves += 1
        expect_mask = 0xF if fields["beat"] < beats - 1 else (1 << (fields["ray_count"] - 4 * (beats - 1))) - 1
        if mask != expect_mask:
            self.errors.append("cycle %d: entry mask %x, expected %x" % (cycle, mask, expect_mask))
        if bank_of(fields["program"]) != fields["bank"]:
            self.errors.append("cycle %d: program %d in bank %d" % (cycle, fields["program"], fields["bank"]))
        for k in range(4):
            entry = data >> 128 * k & ((1 << 128) - 1)
            if not mask >> k & 1:
                if entry:
                    self.errors.append("cycle %d: masked entry not zero" % cycle)
                continue
            tag = entry & 0xFFFFFFFF
            expected = self.expected.pop(tag, None)
            if expected is None:
                self.errors.append("cycle %d: ray %d launched but not expected" % (cycle, tag))
                continue
            lane, accepted, sequence, program, value = expected
            if value != entry or program != fields["program"]:
                self.errors.append("cycle %d: ray %d entry or program wrong" % (cycle, tag))
            order_key = (lane, program)
            if self.port_order.get(order_key, -1) > sequence:
                self.errors.append("cycle %d: ray %d of port %d out of order" % (cycle, tag, lane))
            self.port_order[order_key] = sequence


def run(params, stimulus, cycles, warmup, progress=True, check_chunks=True, dump=None):
    block = Block(params, stimulus)
    block.dump = dump
    started = time.time()
    for cycle in range(cycles):
        if cycle == warmup:
            block.set_measure(True)
        block.step(cycle)
        if check_chunks and cycle % 16 == 0:
            for bank in block.banks:
                total = bank.chunk_total()
                if total != CHUNKS:
                    block.errors.append("cycle %d: bank %d holds %d chunks" % (cycle, bank.ident, total))
        if progress and (cycle + 1) % 5000 == 0:
            print("cycle %d: %d rays launched, %.1f s" % (cycle + 1, block.launched_rays,
                                                          time.time() - started), flush=True)

    # Stop new hits and let aging empty the bins
    stimulus.stop = True
    block.set_measure(False)
    limit = cycles + 2000 + (2 * params.age_limit if params.age_enable else 0)
    cycle = cycles
    while block.expected and cycle < limit:
        block.step(cycle)
        cycle += 1
    block.drained = cycle - cycles
    block.elapsed = time.time() - started
    return block


def report(block, cycles, warmup):
    counters = block.counters.values
    maxima = block.counters.maxima
    minima = block.counters.minima
    window = max(1, cycles - warmup)
    lane_cycles = LANES * window
    bank_cycles = BANKS * window
    lines = []

    def figure(name, value):
        lines.append("FIGURE %s %s" % (name, value))

    # Rates at the ports
    figure("launch_rays_per_cycle", "%.3f" % (block.launched_rays / window))
    figure("accepted_hits_per_cycle", "%.3f" % (block.accepted / window))
    figure("launch_beats_per_cycle", "%.3f" % (block.launched_beats / window))
    if block.launched_beats:
        figure("rays_per_beat", "%.3f" % (block.launched_rays / block.launched_beats))

    # Losses in hits or rays per cycle
    figure("loss_lookup_conflict", "%.3f" % (counters["lookup_conflict"] / window))
    figure("loss_lane_buffer_full", "%.3f" % (counters["lookup_slot_wait"] / window))
    figure("loss_table_fill", "%.3f" % (counters["lookup_fill_wait"] / window))
    figure("loss_partial_beats", "%.3f" % ((4 * block.launched_beats - block.launched_rays) / window))

    # Unit figures as fractions of the unit's cycles
    figure("crossbar_unmatched_lanes", "%.4f" % (counters["crossbar_unmatched"] / lane_cycles))
    figure("bank_stall_write", "%.4f" % (counters["bank_write_wait"] / bank_cycles))
    figure("bank_stall_chunk", "%.4f" % (counters["bank_chunk_wait"] / bank_cycles))
    figure("bank_stall_queue", "%.4f" % (counters["bank_queue_wait"] / bank_cycles))
    figure("bank_not_ready", "%.4f" % (counters["bank_not_ready"] / bank_cycles))
    figure("bank_miss_wait", "%.4f" % (counters["bank_miss_wait"] / bank_cycles))
    figure("bank_write_delayed", "%.4f" % (counters["bank_write_delayed"] / bank_cycles))
    figure("launch_room_wait", "%.4f" % (counters["launch_room_wait"] / window))
    figure("idle_cycles_inside_waves", block.idle_in_wave)
    figure("late_beats", sum(bank.late_beats for bank in block.banks))

    # Waves and high-water marks
    for reason in REASON_NAMES:
        figure("waves_" + reason, counters["waves_" + reason])
    figure("max_bank_input_buffer", maxima.get("bank_input_buffer", 0))
    figure("max_bank_launch_queue", maxima.get("bank_launch_queue", 0))
    figure("max_bank_write_queue", maxima.get("bank_write_queue", 0))
    figure("min_bank_free_chunks", minima.get("bank_free_chunks", CHUNKS))
    if block.latencies:
        figure("min_hit_to_bin_cycles", min(block.latencies))
        figure("max_hit_to_bin_cycles", max(block.latencies))
    figure("hits_out_of_range", block.lookup.range_errors)
    figure("rays_left_after_drain", len(block.expected))
    figure("model_seconds", "%.1f" % block.elapsed)
    figure("check_errors", len(block.errors))

    # CNT_PARTIAL of the ECO revision, counted from the start of the run
    if block.params.revision == "eco":
        figure("partial_waves", block.partial_waves)
        figure("cnt_partial", min(block.partial_waves, 255))
    return lines


def main():
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import workload as workloads

    parser = argparse.ArgumentParser(description="Exuma-RSD cycle model")
    parser.add_argument("--workload", default="sustained", choices=sorted(workloads.PATTERNS))
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--warmup", type=int, default=None)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out-beats", type=int, default=None)
    parser.add_argument("--lane-slots", type=int, default=None)
    parser.add_argument("--credits", type=int, default=None)
    parser.add_argument("--fifo-beats", type=int, default=None)
    parser.add_argument("--write-depth", type=int, default=None)
    parser.add_argument("--write-room", choices=("leaving", "registered"), default=None)
    parser.add_argument("--read-lead", type=int, default=None)
    parser.add_argument("--launch-queue", type=int, default=None)
    parser.add_argument("--slot-release", choices=("grant", "clear", "output"), default=None)
    parser.add_argument("--slot-view", choices=("registered", "direct"), default=None)
    parser.add_argument("--arbiter-register", action="store_const", const=True, default=None)
    parser.add_argument("--matching", choices=("lead", "wavefront", "greedy", "offer", "maximum"), default=None)
    parser.add_argument("--ready-percent", type=int, default=70)
    parser.add_argument("--revision", choices=("frozen", "eco"), default=None,
                        help="eco: bank_in_ready low at two free chunks, a missed bin allocated a cycle after its eviction, CNT_PARTIAL")
    parser.add_argument("--dump", default=None, help="write every launched beat to this file")
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args()

    params = Params()
    for name in ("out_beats", "lane_slots", "credits", "fifo_beats", "write_depth", "write_room",
                 "read_lead", "launch_queue", "slot_release", "slot_view", "arbiter_register",
                 "matching", "revision"):
        value = getattr(args, name)
        if value is not None:
            setattr(params, name, value)
    stimulus = workloads.PATTERNS[args.workload](args.seed, params, args.ready_percent)
    warmup = args.warmup if args.warmup is not None else min(4000, args.cycles // 4)

    print("workload %s, %d cycles, warm-up %d, seed %d, %s revision" % (args.workload, args.cycles, warmup, args.seed,
                                                                     params.revision))
    print("lane slots %d, credits %d, output beats %d, launch FIFO %d, bins %d" % (
        params.lane_slots, params.credits, params.out_beats, params.fifo_beats, params.bins))
    print("write queue %d a macro (%s room), read lead %d beats, launch queue %d waves" % (
        params.write_depth, params.write_room, params.read_lead, params.launch_queue))
    print("slot release at %s, %s slot view, %s table arbiter, %s matching" % (
        params.slot_release, params.slot_view,
        "registered" if params.arbiter_register else "direct", params.matching))
    dump = open(args.dump, "w") if args.dump else None
    block = run(params, stimulus, args.cycles, warmup, progress=not args.quiet, dump=dump)
    if dump is not None:
        dump.close()
    for line in report(block, args.cycles, warmup):
        print(line)
    for error in block.errors[:20]:
        print("ERROR " + error)
    return 1 if block.errors else 0


if __name__ == "__main__":
    sys.exit(main())
