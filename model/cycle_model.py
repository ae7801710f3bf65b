#!/usr/bin/env python3
import argparse
import random

CHANNELS = 32
STREAMS = 5
STAGES = 5
COUPLES = 8
SAMPLE_CYCLES = 256
BLOCK_SAMPLES = 64
BLOCK_CYCLES = SAMPLE_CYCLES * BLOCK_SAMPLES
START_DELAY = 16
FIFO_DEPTH = 16
BLOCK_WORDS = 2560
LAST_ENTRY = 23
FIRST_ENTRY = {1: 0, 2: 0, 3: 2, 4: 4, 5: 8}
RESULT_LATENCY = 3


def bank_function(row):
    bit = [(row >> i) & 1 for i in range(5)]
    return ((bit[2] ^ bit[3] ^ bit[4]) << 2) | ((bit[1] ^ bit[4]) << 1) | (bit[0] ^ bit[3])


def bank_of(row, stream):
    return bank_function(row) ^ stream


def tree_phase(bank):
    return bin(bank).count("1") & 1


def bit_reverse(value, bits):
    result = 0
    for i in range(bits):
        result |= ((value >> i) & 1) << (bits - 1 - i)
    return result


def insert_zero(value, position):
    low = value & ((1 << position) - 1)
    return ((value >> position) << (position + 1)) | low


class Pair:
    def __init__(self, stream, stage, couple, side):
        pair_bit = stage - 1
        couple_bit = 2 if stage <= 2 else 0
        first, second = sorted((pair_bit, couple_bit))
        base = insert_zero(insert_zero(couple, first), second)
        self.row_a = base | (side << couple_bit)
        self.row_b = self.row_a | (1 << pair_bit)
        self.stream = stream
        self.stage = stage
        self.bank_a = bank_of(self.row_a, stream)
        self.bank_b = bank_of(self.row_b, stream)
        self.trial = bit_reverse(self.row_a & ((1 << pair_bit) - 1), pair_bit)
        self.narrow = stage == 1
        self.shift_words = self.trial >> 2
        if self.narrow:
            self.a_first = 0
            self.a_count = 6
            self.b_first = 0
            self.b_count = 6
        else:
            first_entry = FIRST_ENTRY[stage]
            self.a_first = first_entry >> 1
            self.a_count = 12 - self.a_first
            self.b_first = max(0, (first_entry - self.shift_words - 1) >> 1)
            self.b_count = ((LAST_ENTRY - self.shift_words) >> 1) - self.b_first + 1

    def needs(self, entry):
        if self.narrow:
            a_word = entry >> 2
            high = entry >> 1
            first = 0
        else:
            a_word = (entry >> 1) - self.a_first
            high = entry - self.shift_words - 2 * self.b_first
            first = FIRST_ENTRY[self.stage]
        low = high - 1
        low_word = low >> 1 if entry == first and low >= 0 else None
        return a_word, low_word, high >> 1

    def heads(self, entry):
        if entry == LAST_ENTRY:
            return self.a_count, self.b_count
        a_word, _, high_word = self.needs(entry + 1)
        return a_word, high_word


PAIRS = {}


def pair(sequence, side):
    key = (sequence, side)
    if key not in PAIRS:
        group, couple = divmod(sequence, COUPLES)
        stream, stage = divmod(group, STAGES)
        PAIRS[key] = Pair(stream, stage + 1, couple, side)
    return PAIRS[key]


def workspace_address(row, word):
    return 200 + 12 * (row >> 3) + word


def ring_address(row, stream, word):
    return 40 * stream + 10 * (row >> 3) + word


class Engine:
    def __init__(self, rf_entries=16, borrow=True):
        self.borrow = borrow
        per_pair = rf_entries // 2
        a_entries = 4 if per_pair >= 8 else 2
        b_entries = per_pair - a_entries
        self.capacity = [a_entries // 2, b_entries // 2] * 2
        self.active = False
        self.stage_cycles = {}

    def start(self, cycle):
        self.active = True
        self.start_cycle = cycle
        self.op_sequence = 0
        self.op_entry = FIRST_ENTRY[1]
        self.op_side = 0
        self.fetch_group = 0
        self.fetch_sequence = [0] * 4
        self.fetch_word = [0] * 4
        self.history = [tuple(zip(self.fetch_sequence, self.fetch_word))] * 2
        self.occupancy = [0] * 4
        self.pending = [None] * 4
        self.in_flight = []
        self.stage_start = cycle
        self.idle_reads = 0
        self.op_waits = 0

    def abandon(self, cycle, fifo):
        self.land(cycle, fifo)
        self.active = False
        self.in_flight = []

    def done(self):
        return self.op_sequence >= STREAMS * STAGES * COUPLES and not self.in_flight

    def land(self, cycle, fifo):
        landed = [op for op in self.in_flight if op[0] == cycle]
        self.in_flight = [op for op in self.in_flight if op[0] != cycle]
        for _, info in landed:
            if info is None:
                continue
            kind = info[0]
            if kind == "word":
                _, slot, bank, address = info
                assert self.pending[slot] is None, "staging word overwritten"
                self.pending[slot] = (bank, address)
            elif kind == "out":
                fifo.extend(info[1])

    def credits(self, cycle, fifo):
        words = sum(2 for op in self.in_flight if op[1] and op[1][0] == "out")
        return FIFO_DEPTH - len(fifo) - words

    def present(self, role, sequence, word):
        fetched_sequence, fetched_word = self.history[0][role]
        return fetched_sequence > sequence or (fetched_sequence == sequence and fetched_word > word)

    def try_op(self, cycle, fifo):
        sequence = self.op_sequence
        if sequence >= STREAMS * STAGES * COUPLES:
            return None
        side = self.op_side
        entry = self.op_entry
        current = pair(sequence, side)
        a_word, low_word, high_word = current.needs(entry)
        if not self.present(2 * side, sequence, a_word):
            return "operand"
        if not self.present(2 * side + 1, sequence, high_word):
            return "operand"
        if current.stage == 5:
            if self.credits(cycle, fifo) < 2:
                return "output"

        # issue
        if current.stage == 5:
            word_index = entry - FIRST_ENTRY[5]
            words = [(current.stream, 2 * current.trial, word_index),
                     (current.stream, 2 * current.trial + 1, word_index)]
            info = ("out", words)
        elif entry & 1:
            word = entry >> 1
            info = ("pair", [("word", 2 * side, current.bank_a, workspace_address(current.row_a, word)),
                             ("word", 2 * side + 1, current.bank_b, workspace_address(current.row_b, word))])
        else:
            info = None
        if info and info[0] == "pair":
            for item in info[1]:
                self.in_flight.append((cycle + RESULT_LATENCY, item))
        else:
            self.in_flight.append((cycle + RESULT_LATENCY, info))

        # pops
        a_head, b_head = current.heads(entry)
        a_now, b_now = self.op_heads(current, entry)
        self.occupancy[2 * side] -= a_head - a_now
        self.occupancy[2 * side + 1] -= b_head - b_now

        # advance
        if side == 1:
            if entry == LAST_ENTRY:
                self.op_sequence += 1
                if self.op_sequence < STREAMS * STAGES * COUPLES:
                    self.op_entry = FIRST_ENTRY[pair(self.op_sequence, 0).stage]
            else:
                self.op_entry += 1
        self.op_side ^= 1
        return "issued"

    def op_heads(self, current, entry):
        a_word, low_word, high_word = current.needs(entry)
        return a_word, high_word if low_word is None else low_word

    def fetch_candidates(self, cycle, claimed, occupancy):
        slot_phase = (cycle + 1) & 1
        candidates = []
        for role in range(4):
            sequence = self.fetch_sequence[role]
            if sequence // COUPLES != self.fetch_group:
                continue
            if self.occupancy[role] >= self.capacity[role]:
                continue
            current = pair(sequence, role >> 1)
            bank = current.bank_b if role & 1 else current.bank_a
            if bank in claimed or (not self.borrow and tree_phase(bank) != slot_phase):
                continue
            candidates.append((occupancy[role], role, bank))
        candidates.sort()
        return candidates

    def fetch(self, role):
        self.occupancy[role] += 1
        current = pair(self.fetch_sequence[role], role >> 1)
        count = current.b_count if role & 1 else current.a_count
        self.fetch_word[role] += 1
        if self.fetch_word[role] == count:
            self.fetch_word[role] = 0
            self.fetch_sequence[role] += 1

    def usable(self, bank, slot_phase, claimed):
        if bank in claimed:
            return False
        return self.borrow or tree_phase(bank) == slot_phase

    def group_ready(self, cycle):
        target = (self.fetch_group + 1) * COUPLES
        if any(sequence != target for sequence in self.fetch_sequence):
            return False
        if (self.fetch_group + 1) % STAGES == 0:
            return True
        return self.op_sequence >= target and not self.in_flight and not any(self.pending)

    def step(self, cycle, fifo, tree_slots, claimed):
        if not self.active:
            return
        self.land(cycle, fifo)
        advance = self.group_ready(cycle)
        occupancy = list(self.occupancy)
        before = self.op_sequence
        outcome = self.try_op(cycle, fifo)
        if outcome == "operand":
            self.op_waits += 1
        if self.op_sequence != before and self.op_sequence % COUPLES == 0:
            stage = pair(before, 0).stage
            self.stage_cycles.setdefault(stage, []).append(cycle + 1 - self.stage_start)
            self.stage_start = cycle + 1

        # writes go first, then one read on a bank left over
        slot_phase = (cycle + 1) & 1
        taken = set()
        writes = []
        for slot in range(4):
            if self.pending[slot]:
                bank, _ = self.pending[slot]
                if self.usable(bank, slot_phase, claimed) and bank not in taken:
                    taken.add(bank)
                    writes.append(slot)
        candidates = [c for c in self.fetch_candidates(cycle, claimed, occupancy) if c[2] not in taken]
        if candidates:
            _, role, bank = candidates[0]
            self.fetch(role)
            taken.add(bank)
            tree_slots.append((cycle + 1, bank))
        elif any(self.fetch_sequence[r] // COUPLES == self.fetch_group
                 and occupancy[r] < self.capacity[r] for r in range(4)):
            self.idle_reads += 1
        for slot in writes:
            tree_slots.append((cycle + 1, self.pending[slot][0]))
            self.pending[slot] = None
        if advance:
            self.fetch_group += 1
        self.history = self.history[1:] + [tuple(zip(self.fetch_sequence, self.fetch_word))]


class Output:
    def __init__(self):
        self.fifo = []
        self.out = None
        self.skid = None
        self.sent = 0
        self.last_valid = False

    def step(self, ready):
        moved = self.out is not None and ready
        if moved:
            self.sent += 1
        pop = bool(self.fifo) and self.skid is None
        if self.out is None or ready:
            if self.skid is not None:
                self.out, self.skid = self.skid, None
            elif pop:
                self.out = self.fifo.pop(0)
            else:
                self.out = None
        elif pop:
            self.skid = self.fifo.pop(0)
        return moved


def input_timeline(samples, power_latency, phase, gap_rate, seed):
    generator = random.Random(seed)
    claims = {}
    fill_conflicts = 0
    sample_ends = []
    cycle = phase
    notice = None
    for word in range(samples * SAMPLE_CYCLES):
        cycle += 1
        while gap_rate and generator.random() < gap_rate:
            cycle += 1
        channel = (word >> 3) & 31
        quad = word & 7
        if quad == 0:
            notice = cycle
        if quad == 7:
            for stream in range(STREAMS):
                bank = bank_of(channel, stream)
                for first in (notice + 10, cycle + power_latency + 1):
                    slot = first if tree_phase(bank) != (first & 1) else first + 1
                    if (slot, bank) in claims:
                        fill_conflicts += 1
                    claims[(slot, bank)] = channel
        if word % SAMPLE_CYCLES == SAMPLE_CYCLES - 1:
            sample_ends.append(cycle + 1)
    return claims, fill_conflicts, sample_ends


def run_blocks(blocks, ready, rf_entries=16, phase=0, gap_rate=0.0,
               power_latency=8, borrow=True, seed=1, fill=True):
    samples = BLOCK_SAMPLES * (blocks + 1)
    claims, fill_conflicts, sample_ends = input_timeline(samples, power_latency, phase, gap_rate, seed)

    # the last block of a bench run has no input behind it, so its fill is idle
    if not fill:
        claims = {}

    block_ready = [sample_ends[BLOCK_SAMPLES * (k + 1) - 1] for k in range(blocks + 1)]
    engine = Engine(rf_entries, borrow)
    output = Output()
    tree_slots = []
    busy = []
    overruns = 0
    low_cycles = 0
    ready_of = ready()
    end = block_ready[-1] + START_DELAY + 1
    starts = {cycle + START_DELAY for cycle in block_ready[:-1]}
    deadlines = set(block_ready[1:])
    claimed_by_cycle = {}
    for (slot, bank) in claims:
        claimed_by_cycle.setdefault(slot, set()).add(bank)
    for cycle in range(end):
        if cycle in deadlines and engine.active and not engine.done():
            overruns += 1
            engine.abandon(cycle, output.fifo)
        if cycle in starts:
            engine.start(cycle)
        engine.step(cycle, output.fifo, tree_slots, claimed_by_cycle.get(cycle + 1, set()))
        if engine.active and engine.done():
            busy.append(cycle + 1 - engine.start_cycle)
            engine.active = False
        ready_now = ready_of(cycle, output.out is not None)
        if not ready_now:
            low_cycles += 1
        output.step(ready_now)
    conflicts = sum(1 for access in tree_slots if access in claims)
    return {
        "engine": engine,
        "busy": busy,
        "overruns": overruns,
        "sent": output.sent,
        "low": low_cycles / end,
        "conflicts": conflicts,
        "fill_conflicts": fill_conflicts,
        "tree_accesses": len(tree_slots),
        "fill_accesses": len(claims),
        "cycles": end,
    }


def ready_always():
    return lambda cycle, valid: True


def ready_random(duty, seed):
    generator = random.Random(seed)
    return lambda: (lambda cycle, valid: generator.random() < duty)


def ready_square(low, high, phase):
    period = low + high
    return lambda: (lambda cycle, valid: (cycle + phase) % period >= low)


def ready_one_in_four():
    state = {"hold": 0}

    def ready(cycle, valid):
        if state["hold"]:
            state["hold"] -= 1
            return False
        if valid:
            state["hold"] = 3
        return True
    return lambda: ready


def stage_table(engine, blocks):
    rows = []
    for stage in sorted(engine.stage_cycles):
        values = engine.stage_cycles[stage]
        rows.append((stage, min(values), max(values), sum(values) // blocks))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rf-entries", type=int, default=16)
    parser.add_argument("--blocks", type=int, default=3)
    parser.add_argument("--no-borrow", action="store_true")
    parser.add_argument("--quick", action="store_true")
    args = parser.parse_args()
    borrow = not args.no_borrow
    blocks = args.blocks

    # bank schedule against the fill
    print(f"fill against tree, {blocks} blocks, ready random at half duty")
    for phase in (0, 1):
        for power_latency in (6, 7, 8):
            result = run_blocks(blocks, ready_random(0.5, 7 + phase), args.rf_entries, phase=phase,
                                power_latency=power_latency, borrow=borrow)
            print(f"  phase {phase} P {power_latency}: tree {result['tree_accesses']} and fill "
                  f"{result['fill_accesses']} bank accesses, tree-fill conflicts {result['conflicts']}, "
                  f"fill-fill {result['fill_conflicts']}, busy {result['busy']}, overruns {result['overruns']}")
    result = run_blocks(1, ready_random(0.5, 11), args.rf_entries, gap_rate=0.2, borrow=borrow, seed=3)
    print(f"  input gaps 20%: tree-fill conflicts {result['conflicts']}, fill-fill {result['fill_conflicts']}, "
          f"busy {result['busy']}, overruns {result['overruns']}")
    sets = {tuple(sorted(bank_of(c, s) for s in range(STREAMS))) for c in range(CHANNELS)}
    print(f"  channel fill bank sets: {len(sets)} distinct")

    # cycle budget
    print()
    print(f"cycle budget, RF_ENTRIES {args.rf_entries}, ready always high")
    result = run_blocks(blocks, ready_always, args.rf_entries, borrow=borrow)
    engine = result["engine"]
    for stage, low, high, total in stage_table(engine, blocks):
        print(f"  stage {stage}: {low} to {high} cycles per stream, {total} per block")
    print(f"  busy cycles per block {result['busy']}, read port idle with room {engine.idle_reads // blocks}"
          f" per block")
    result = run_blocks(blocks, ready_always, args.rf_entries, phase=1, borrow=borrow)
    print(f"  phase 1: busy cycles per block {result['busy']}")
    result = run_blocks(1, ready_always, args.rf_entries, borrow=borrow, fill=False)
    print(f"  no fill beside the block: busy {result['busy']}")
    for entries in (12, 16, 20):
        for name, pattern in (("high", ready_always), ("random 50%", ready_random(0.5, 5))):
            result = run_blocks(2, pattern, entries, borrow=borrow)
            print(f"  RF_ENTRIES {entries}, ready {name}: busy {result['busy']}, overruns {result['overruns']}")

    # sustained output stalls
    print()
    print("ready low L cycles then high L cycles")
    sustained = 0
    lengths = range(1024, 4097, 128) if not args.quick else range(1024, 2049, 512)
    for length in lengths:
        worst = 0
        overruns = 0
        for phase in range(0, 2 * length, max(1, length // 4)):
            result = run_blocks(3, ready_square(length, length, phase), args.rf_entries, borrow=borrow)
            overruns += result["overruns"]
            if result["busy"]:
                worst = max(worst, max(result["busy"]))
        print(f"  L {length}: longest busy {worst}, overruns {overruns}")
        if overruns:
            break
        sustained = length
    print(f"  longest low stretch sustained at half duty: {sustained} (steps of 128)")

    print()
    print("ready high one cycle after each word, then low three")
    result = run_blocks(3, ready_one_in_four(), args.rf_entries, borrow=borrow)
    print(f"  low fraction {result['low']:.2f}, busy {result['busy']}, overruns {result['overruns']}, "
          f"words sent {result['sent']} in {result['cycles']} cycles")


if __name__ == "__main__":
    main()
