# Exuma-RSD model stimulus

import random

import rsd_model as model

# Record r of the sustained table runs program PROGRAM_ORDER[r % 32]. The multiplier 13 is odd,
# so the map is a permutation of 0 to 31, and every program owns 32 records spread evenly over
# the table and over the four table groups. The XOR fold sends exactly eight programs to each bank.
PROGRAM_ORDER = [(13 * k + 5) % 32 for k in range(32)]


class Stimulus:
    def __init__(self, seed, params, records, ready_percent=100, lanes=(0, 1, 2, 3)):
        self.random = random.Random(seed)
        self.params = params
        self.records = records
        self.ready_percent = ready_percent
        self.lanes = lanes
        self.fill_cycles = len(records) // 4
        self.pending = [None] * model.LANES
        self.sequence = [0] * model.LANES
        self.next_ray = 1
        self.expect_table = {}
        self.gap = [0] * model.LANES
        self.stop = False

    def fill(self, cycle):
        if cycle >= self.fill_cycles:
            return None
        data = 0
        for k in range(4):
            data |= self.records[4 * cycle + k] << 64 * k
        return (cycle, data)

    def launch_ready(self, cycle):
        if self.ready_percent >= 100:
            return True
        return self.random.randrange(100) < self.ready_percent

    def next_index(self, lane, cycle):
        raise NotImplementedError

    def offers(self, cycle):
        if cycle < self.fill_cycles + 1:
            return [None] * model.LANES
        for lane in self.lanes:
            if self.pending[lane] is None and not self.stop:
                if self.gap[lane] > 0:
                    self.gap[lane] -= 1
                    continue
                index = self.next_index(lane, cycle)
                if index is not None:
                    self.pending[lane] = self.make_hit(lane, index)
        return list(self.pending)

    def taken(self, lane):
        self.pending[lane] = None

    def expect(self, tag):
        return self.expect_table[tag]

    def make_hit(self, lane, index):
        draw = self.random
        target = index - self.params.table_base
        multiplier = draw.randrange(16)
        if multiplier:
            geometry = draw.randrange(target // multiplier + 1)
        else:
            geometry = draw.getrandbits(32)
        rest = target - geometry * multiplier
        contribution = draw.randrange(min(rest, 255) + 1)
        offset = rest - contribution
        ray = self.next_ray
        self.next_ray += 1
        hit = model.pack_hit(ray, draw.getrandbits(32), draw.getrandbits(24), geometry, offset,
                             multiplier, contribution)
        record = self.records[model.table_index(hit, self.params.table_base) & 1023]
        self.expect_table[ray] = (self.sequence[lane], record & 0xFFFF, model.ray_entry(hit, record))
        self.sequence[lane] += 1
        return (ray, hit)


def spread_records(draw, program_of):
    return [model.pack_record(program_of(r), draw.getrandbits(40) << 8) for r in range(model.TABLE_RECORDS)]


def sustained_records(draw):
    return spread_records(draw, lambda r: PROGRAM_ORDER[r % 32])


class Sustained(Stimulus):
    def __init__(self, seed, params, ready_percent=100):
        draw = random.Random(seed + 1000)
        super().__init__(seed, params, sustained_records(draw), ready_percent)

    def next_index(self, lane, cycle):
        return self.random.randrange(model.TABLE_RECORDS)


class Choices(Stimulus):
    def __init__(self, seed, params, records, choices, ready_percent=100, lanes=(0, 1, 2, 3)):
        super().__init__(seed, params, records, ready_percent, lanes)
        self.choices = choices

    def next_index(self, lane, cycle):
        return self.random.choice(self.choices[lane])


def own_bank(seed, params, ready_percent):
    # Each lane sends to its own bank and keeps to its own table group, so nothing conflicts
    draw = random.Random(seed + 1000)
    records = sustained_records(draw)
    choices = []
    for lane in range(model.LANES):
        indices = [r for r in range(model.TABLE_RECORDS)
                   if r % 4 == lane and model.bank_of(records[r] & 0xFFFF) == lane]
        assert indices, "no record for lane %d" % lane
        choices.append(indices)
    return Choices(seed, params, records, choices)


def one_bank(seed, params, ready_percent):
    draw = random.Random(seed + 1000)
    records = sustained_records(draw)
    indices = [r for r in range(model.TABLE_RECORDS) if model.bank_of(records[r] & 0xFFFF) == 0]
    return Choices(seed, params, records, [indices] * model.LANES)


def stream(seed, params, ready_percent):
    # One lane writes one program into bank 0 every cycle
    draw = random.Random(seed + 1000)
    records = sustained_records(draw)
    program = next(p for p in PROGRAM_ORDER if model.bank_of(p) == 0)
    indices = [r for r in range(model.TABLE_RECORDS) if records[r] & 0xFFFF == program]
    return Choices(seed, params, records, [indices] * model.LANES, lanes=(0,))


def random_ready(seed, params, ready_percent):
    return Sustained(seed, params, ready_percent)


class Bursts(Stimulus):
    def __init__(self, seed, params, records, programs):
        super().__init__(seed, params, records, lanes=(0,))
        self.by_program = {}
        for r, record in enumerate(records):
            self.by_program.setdefault(record & 0xFFFF, []).append(r)
        self.programs = programs
        self.turn = 0
        self.left = 0
        self.program = None

    def next_index(self, lane, cycle):
        draw = self.random
        if self.left == 0:
            self.program = self.programs[self.turn % len(self.programs)]
            self.turn += 1
            self.left = draw.choice([1, 2, 3, 4, 17, 18, 19, 20])
        self.left -= 1
        if self.left == 0:
            self.gap[lane] = draw.randrange(4, 12)
        return draw.choice(self.by_program[self.program])


def aged(seed, params, ready_percent):
    # Bursts of 1 to 4 or 17 to 20 rays, one program after another, leave bins to age out
    params.age_limit = 64
    draw = random.Random(seed + 1000)
    return Bursts(seed, params, sustained_records(draw), PROGRAM_ORDER)


class Rotation(Stimulus):
    def __init__(self, seed, params, records):
        super().__init__(seed, params, records)
        self.turn = 0

    def next_index(self, lane, cycle):
        index = self.turn % len(self.records)
        self.turn += 1
        return index


def bin_miss(seed, params, ready_percent):
    # BINS + 1 programs of bank 0 in rotation with aging off: every bin is lost to a miss
    params.age_enable = 0
    programs = [p for p in range(1, 4096) if model.bank_of(p) == 0][:params.bins + 1]
    count = len(programs)
    draw = random.Random(seed + 1000)
    records = spread_records(draw, lambda r: programs[r % count])
    return Rotation(seed, params, records)


PATTERNS = {
    "sustained": lambda seed, params, ready: Sustained(seed, params),
    "own_bank": own_bank,
    "one_bank": one_bank,
    "stream": stream,
    "random_ready": random_ready,
    "aged": aged,
    "bin_miss": bin_miss,
}
