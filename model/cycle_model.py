#!/usr/bin/env python3
import argparse
import multiprocessing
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
OPERATIONS = STREAMS * STAGES * COUPLES
GROUPS = STREAMS * STAGES
BANKS = 8
RING_WORDS = 10
RING_SAMPLES = 160
WORD_SAMPLES = 16
SPILL_SLOTS = 192
SPARE_FIRST = 248
SPARE_LINES = 8
WRITE_WORDS = 4
# a drained word is registered once more than a fetched one before it reaches the fifo
DRAIN_LATENCY = 4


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


def first_ring_word(block):
    return ((BLOCK_SAMPLES * block - 32) % RING_SAMPLES) // WORD_SAMPLES


# slot n lies in bank n mod 8 at line n div 8. Lines 0 to 7 are the spare words and the rest are
# stream 0's ring words of samples 64k - 32 to 64k + 31, which no later read of block k or k + 1 needs.
def spill_place(slot, base_word):
    bank = slot % BANKS
    line = slot // BANKS
    if line < SPARE_LINES:
        return bank, SPARE_FIRST + line, None
    line -= SPARE_LINES
    ring_word = (base_word + line // 4) % RING_WORDS
    return bank, ring_address((line % 4) << 3, 0, ring_word), ring_word


def block_order(block):
    order = []
    for stream in range(STREAMS):
        for index in range(512):
            couple = index // 64
            word = (index // 4) % 16
            lane = index % 4
            trial = 2 * bit_reverse(couple, 3) + 16 * (lane // 2) + lane % 2
            order.append((block, stream, trial, word))
    return order


class Engine:
    def __init__(self, rf_entries=16, borrow=True, spill=True):
        self.borrow = borrow
        self.spill = spill
        per_pair = rf_entries // 2
        a_entries = 4 if per_pair >= 8 else 2
        b_entries = per_pair - a_entries
        self.capacity = [a_entries // 2, b_entries // 2] * 2
        self.active = False
        self.stage_cycles = {}
        self.block = -1
        self.spill_peak = 0
        self.spill_waits = {"full": 0, "register": 0}
        self.ring_use = []

    def start(self, cycle):
        self.active = True
        self.block += 1
        self.base_word = first_ring_word(self.block)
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
        self.head = 0
        self.tail = 0
        self.store = {}
        self.stage_start = cycle
        self.idle_reads = 0
        self.op_waits = 0

    # words that have not entered the fifo are dropped, spilled ones included
    def abandon(self, cycle, fifo):
        self.land(cycle, fifo)
        self.active = False
        self.in_flight = []
        self.pending = [None] * 4
        self.head = 0
        self.tail = 0

    def done(self):
        return self.op_sequence >= OPERATIONS and not self.in_flight and self.head == self.tail

    def place(self, slot):
        return spill_place(slot % SPILL_SLOTS, self.base_word)

    def land(self, cycle, fifo):
        landed = [info for land_cycle, info in self.in_flight if land_cycle == cycle]
        self.in_flight = [op for op in self.in_flight if op[0] != cycle]
        pushes = [info for info in landed if info and info[0] in ("out", "drain")]
        assert len(pushes) <= 1, "two pushes into the fifo in one cycle"
        for info in landed:
            if info is None:
                continue
            kind = info[0]
            if kind == "word":
                _, register, bank, address = info
                assert self.pending[register] is None, "write buffer word overwritten"
                self.pending[register] = (bank, address, None)
            elif kind == "spill":
                _, words, slot = info
                register = slot % WRITE_WORDS
                assert self.pending[register] is None, "write buffer word overwritten"
                bank, address, _ = self.place(slot)
                self.pending[register] = (bank, address, slot)
                self.store[slot % SPILL_SLOTS] = words
            elif kind in ("out", "drain"):
                fifo.extend(info[1])

    def fifo_room(self, fifo):
        words = sum(2 for _, info in self.in_flight if info and info[0] in ("out", "drain"))
        return FIFO_DEPTH - len(fifo) - words

    def draining(self):
        return any(info and info[0] == "drain" for _, info in self.in_flight)

    def unwritten(self):
        held = [entry[2] for entry in self.pending if entry and entry[2] is not None]
        return held + [info[2] for _, info in self.in_flight if info and info[0] == "spill"]

    def present(self, role, sequence, word):
        fetched_sequence, fetched_word = self.history[0][role]
        return fetched_sequence > sequence or (fetched_sequence == sequence and fetched_word > word)

    # stage 5 goes straight to the fifo only behind an empty spill queue, which keeps the order
    def route(self, room):
        count = self.tail - self.head
        if count == 0 and not self.draining() and room >= 2:
            return "out"
        if not self.spill:
            return None
        if count == SPILL_SLOTS:
            self.spill_waits["full"] += 1
            return None
        entry = self.pending[self.tail % WRITE_WORDS]
        if entry and entry[2] is not None:
            self.spill_waits["register"] += 1
            return None
        return "spill"

    def try_op(self, cycle, room):
        sequence = self.op_sequence
        if sequence >= OPERATIONS:
            return None
        side = self.op_side
        entry = self.op_entry
        current = pair(sequence, side)

        # spilled words use the write buffer, so the next stream waits until they are out of it
        if current.stage != 5 and self.unwritten():
            return "spill"
        a_word, low_word, high_word = current.needs(entry)
        if not self.present(2 * side, sequence, a_word):
            return "operand"
        if not self.present(2 * side + 1, sequence, high_word):
            return "operand"
        route = None
        if current.stage == 5:
            route = self.route(room)
            if route is None:
                return "output"

        # issue
        if current.stage == 5:
            word_index = entry - FIRST_ENTRY[5]
            words = [(self.block, current.stream, 2 * current.trial, word_index),
                     (self.block, current.stream, 2 * current.trial + 1, word_index)]
            if route == "spill":
                info = ("spill", words, self.tail)
                self.tail += 1
                self.spill_peak = max(self.spill_peak, self.tail - self.head)
            else:
                info = ("out", words)
            self.in_flight.append((cycle + RESULT_LATENCY, info))
        elif entry & 1:
            word = entry >> 1
            self.in_flight.append((cycle + RESULT_LATENCY, ("word", 2 * side, current.bank_a,
                                                            workspace_address(current.row_a, word))))
            self.in_flight.append((cycle + RESULT_LATENCY, ("word", 2 * side + 1, current.bank_b,
                                                            workspace_address(current.row_b, word))))
        else:
            self.in_flight.append((cycle + RESULT_LATENCY, None))

        # pops
        a_head, b_head = current.heads(entry)
        a_now, b_now = self.op_heads(current, entry)
        self.occupancy[2 * side] -= a_head - a_now
        self.occupancy[2 * side + 1] -= b_head - b_now

        # advance
        if side == 1:
            if entry == LAST_ENTRY:
                self.op_sequence += 1
                if self.op_sequence < OPERATIONS:
                    self.op_entry = FIRST_ENTRY[pair(self.op_sequence, 0).stage]
            else:
                self.op_entry += 1
        self.op_side ^= 1
        return "issued"

    def op_heads(self, current, entry):
        a_word, low_word, high_word = current.needs(entry)
        return a_word, high_word if low_word is None else low_word

    def fetch_candidates(self, cycle, claimed, occupancy):
        if self.fetch_group >= GROUPS:
            return []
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

    def group_ready(self):
        target = (self.fetch_group + 1) * COUPLES
        if any(sequence != target for sequence in self.fetch_sequence):
            return False
        if (self.fetch_group + 1) % STAGES == 0:
            return True
        operations = [info for _, info in self.in_flight if not (info and info[0] == "drain")]
        return self.op_sequence >= target and not operations and not any(self.pending)

    def note_ring(self, ring_word, pin_cycle):
        if ring_word is not None:
            assert self.fetch_group >= 1, "spill slot on a ring word before stage 1 has read it"
            self.ring_use.append((self.block, ring_word, pin_cycle))

    def step(self, cycle, fifo, tree_slots, claimed, spill_slots):
        if not self.active:
            return
        self.land(cycle, fifo)
        advance = self.group_ready()
        occupancy = list(self.occupancy)
        room = self.fifo_room(fifo)

        # the head slot can be drained once its word has left the write buffer
        head_ready = self.tail > self.head and self.head not in self.unwritten()

        before = self.op_sequence
        outcome = self.try_op(cycle, room)
        if outcome == "operand":
            self.op_waits += 1
        if self.op_sequence != before and self.op_sequence % COUPLES == 0:
            stage = pair(before, 0).stage
            self.stage_cycles.setdefault(stage, []).append(cycle + 1 - self.stage_start)
            self.stage_start = cycle + 1

        # writes go first, then one fetch on a bank left over, then a drain if nothing was fetched
        slot_phase = (cycle + 1) & 1
        taken = set()
        writes = []
        for register in range(4):
            if self.pending[register]:
                bank = self.pending[register][0]
                if self.usable(bank, slot_phase, claimed) and bank not in taken:
                    taken.add(bank)
                    writes.append(register)
        candidates = [c for c in self.fetch_candidates(cycle, claimed, occupancy) if c[2] not in taken]
        fetched = False
        if candidates:
            _, role, bank = candidates[0]
            self.fetch(role)
            taken.add(bank)
            tree_slots.append((cycle + 1, bank))
            fetched = True
        elif any(self.fetch_sequence[r] // COUPLES == self.fetch_group
                 and occupancy[r] < self.capacity[r] for r in range(4)):
            self.idle_reads += 1
        if head_ready and not fetched and room >= 2:
            bank, address, ring_word = self.place(self.head)
            if self.usable(bank, slot_phase, claimed) and bank not in taken:
                words = self.store.pop(self.head % SPILL_SLOTS)
                self.in_flight.append((cycle + DRAIN_LATENCY, ("drain", words)))
                spill_slots.append((cycle + 1, bank, "read", address))
                self.note_ring(ring_word, cycle + 1)
                self.head += 1
        for register in writes:
            bank, address, slot = self.pending[register]
            if slot is None:
                tree_slots.append((cycle + 1, bank))
            else:
                spill_slots.append((cycle + 1, bank, "write", address))
                self.note_ring(self.place(slot)[2], cycle + 1)
            self.pending[register] = None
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


def ring_clashes(engine, sample_ends):
    # a spilled ring word must not meet the fill of a later sample or the reads of the next block
    clashes = 0
    spans = {}
    for block, ring_word, pin in engine.ring_use:
        first, last = spans.get((block, ring_word), (pin, pin))
        spans[(block, ring_word)] = (min(first, pin), max(last, pin))
    for (block, ring_word), (first, last) in spans.items():
        for sample in range(1, len(sample_ends)):
            if (sample % RING_SAMPLES) // WORD_SAMPLES != ring_word:
                continue
            if sample_ends[sample - 1] + 10 <= last and first <= sample_ends[sample] + 12:
                clashes += 1
        next_first = BLOCK_SAMPLES * (block + 1) - 32
        for sample in range(next_first, next_first + 96):
            if (sample % RING_SAMPLES) // WORD_SAMPLES == ring_word:
                clashes += 1
    return clashes


def order_errors(sent, entered, block_ready):
    # blocks in order, each a prefix of its own order, and no word entering the fifo after its deadline
    errors = 0
    by_block = {}
    last_block = -1
    for _, word in sent:
        if word[0] < last_block:
            errors += 1
        last_block = max(last_block, word[0])
        by_block.setdefault(word[0], []).append(word)
    for block, words in by_block.items():
        if words != block_order(block)[:len(words)]:
            errors += 1
        if any(entered[word] > block_ready[block + 1] for word in words):
            errors += 1
    return errors


def run_blocks(blocks, ready, rf_entries=16, phase=0, gap_rate=0.0,
               power_latency=8, borrow=True, seed=1, fill=True, spill=True):
    samples = BLOCK_SAMPLES * (blocks + 1)
    claims, fill_conflicts, sample_ends = input_timeline(samples, power_latency, phase, gap_rate, seed)

    # the last block of a bench run has no input behind it, so its fill is idle
    if not fill:
        claims = {}

    block_ready = [sample_ends[BLOCK_SAMPLES * (k + 1) - 1] for k in range(blocks + 1)]
    engine = Engine(rf_entries, borrow, spill)
    output = Output()
    tree_slots = []
    spill_slots = []
    busy = []
    overruns = 0
    sent = []
    entered = {}
    ready_of = ready()
    end = block_ready[-1] + START_DELAY + 1
    starts = {cycle + START_DELAY for cycle in block_ready[:-1]}
    deadlines = set(block_ready[1:])
    claimed_by_cycle = {}
    for (slot, bank) in claims:
        claimed_by_cycle.setdefault(slot, set()).add(bank)

    # words are counted from the first deadline to the last, in whole block periods
    window = (block_ready[1], block_ready[-1]) if blocks > 1 else (0, end)
    low_cycles = 0
    for cycle in range(end):
        before = len(output.fifo)
        # a block whose last word enters the fifo at the deadline edge has finished
        if cycle in deadlines and engine.active:
            engine.land(cycle, output.fifo)
            if engine.done():
                busy.append(cycle + 1 - engine.start_cycle)
                engine.active = False
            else:
                overruns += 1
                engine.abandon(cycle, output.fifo)
        if cycle in starts:
            engine.start(cycle)
        engine.step(cycle, output.fifo, tree_slots, claimed_by_cycle.get(cycle + 1, set()), spill_slots)
        for word in output.fifo[before:]:
            entered[word] = cycle
        if engine.active and engine.done():
            busy.append(cycle + 1 - engine.start_cycle)
            engine.active = False
        ready_now = ready_of(cycle, output.out is not None)
        if not ready_now and window[0] <= cycle < window[1]:
            low_cycles += 1
        offered = output.out
        if output.step(ready_now):
            sent.append((cycle, offered))

    # one access per bank and pin cycle
    tree_set = set(tree_slots)
    spill_set = {(pin, bank) for pin, bank, _, _ in spill_slots}
    conflicts = {
        "tree-fill": sum(1 for access in tree_slots if access in claims),
        "spill-fill": sum(1 for access in spill_set if access in claims),
        "tree-spill": len(tree_set & spill_set),
        "tree-tree": len(tree_slots) - len(tree_set),
        "spill-spill": len(spill_slots) - len(spill_set),
        "fill-fill": fill_conflicts,
    }
    in_window = sum(1 for cycle, _ in sent if window[0] <= cycle < window[1])
    return {
        "engine": engine,
        "busy": busy,
        "overruns": overruns,
        "sent": len(sent),
        "per_8192": in_window * 8192 / (window[1] - window[0]),
        "low": low_cycles / (window[1] - window[0]),
        "conflicts": conflicts,
        "ring_clashes": ring_clashes(engine, sample_ends),
        "order_errors": order_errors(sent, entered, block_ready),
        "tree_slots": tree_slots,
        "spill_slots": spill_slots,
        "tree_accesses": len(tree_slots),
        "spill_accesses": len(spill_slots),
        "fill_accesses": len(claims),
        "block_ready": block_ready,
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


# a receiver that takes some words and then holds ready low for some cycles, ready whenever idle
def ready_reactive(words, low):
    state = {"moved": 0, "hold": 0}

    def ready(cycle, valid):
        if state["hold"]:
            state["hold"] -= 1
            return False
        if valid:
            state["moved"] += 1
            if state["moved"] == words:
                state["moved"] = 0
                state["hold"] = low
        return True
    return lambda: ready


def make_ready(pattern):
    kind = pattern[0]
    if kind == "high":
        return ready_always
    if kind == "random":
        return ready_random(0.5, pattern[1])
    if kind == "square":
        return ready_square(pattern[1], pattern[1], pattern[2])
    return ready_reactive(pattern[1], pattern[2])


def pattern_name(pattern):
    kind = pattern[0]
    if kind == "random":
        return f"random 50% seed {pattern[1]}"
    if kind == "square":
        return f"square L {pattern[1]} phase {pattern[2]}"
    if kind == "reactive":
        return f"{pattern[1]} word then {pattern[2]} low" if pattern[1] == 1 else \
            f"{pattern[1]} words then {pattern[2]} low"
    return "always high"


def run_case(case):
    pattern, options = case
    result = run_blocks(ready=make_ready(pattern), **options)
    engine = result.pop("engine")
    for key in ("tree_slots", "spill_slots", "block_ready"):
        result.pop(key)
    result["peak"] = engine.spill_peak
    result["waits"] = dict(engine.spill_waits)
    return result


def stage_table(engine, blocks):
    rows = []
    for stage in sorted(engine.stage_cycles):
        values = engine.stage_cycles[stage]
        rows.append((stage, min(values), max(values), sum(values) // blocks))
    return rows


def summary(name, options, result):
    corner = f"phase {options.get('phase', 0)} P {options.get('power_latency', 8)}"
    return (f"  {name:24s} {corner:11s} words/8192 {result['per_8192']:6.1f}  overruns {result['overruns']}"
            f"  low {result['low']:.2f}  peak {result['peak']:3d}  busy {result['busy']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rf-entries", type=int, default=16)
    parser.add_argument("--blocks", type=int, default=3)
    parser.add_argument("--no-borrow", action="store_true")
    parser.add_argument("--no-spill", action="store_true", help="stage 5 bound to the port, as before the spill queue")
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    borrow = not args.no_borrow
    spill = not args.no_spill
    blocks = args.blocks
    base = {"blocks": blocks, "rf_entries": args.rf_entries, "borrow": borrow, "spill": spill}
    pool = multiprocessing.Pool(args.jobs)
    print(f"spill queue {'on' if spill else 'off'}, RF_ENTRIES {args.rf_entries}, {blocks} blocks")

    # bank schedule against the fill
    print()
    print("fill against tree, ready random at half duty")
    corners = [dict(base, phase=phase, power_latency=latency) for phase in (0, 1) for latency in (6, 7, 8)]
    for options in corners:
        result = run_blocks(ready=ready_random(0.5, 7 + options["phase"]), **options)
        print(f"  phase {options['phase']} P {options['power_latency']}: tree {result['tree_accesses']}, "
              f"spill {result['spill_accesses']} and fill {result['fill_accesses']} bank accesses, conflicts "
              f"{sum(result['conflicts'].values())}, busy {result['busy']}, overruns {result['overruns']}")
    result = run_blocks(ready=ready_random(0.5, 11), **dict(base, blocks=1, gap_rate=0.2, seed=3))
    print(f"  input gaps 20%: conflicts {sum(result['conflicts'].values())}, busy {result['busy']}, "
          f"overruns {result['overruns']}")
    sets = {tuple(sorted(bank_of(c, s) for s in range(STREAMS))) for c in range(CHANNELS)}
    print(f"  channel fill bank sets: {len(sets)} distinct")

    # cycle budget
    print()
    print(f"cycle budget, RF_ENTRIES {args.rf_entries}, ready always high")
    result = run_blocks(ready=ready_always, **base)
    engine = result["engine"]
    for stage, low, high, total in stage_table(engine, blocks):
        print(f"  stage {stage}: {low} to {high} cycles per stream, {total} per block")
    print(f"  busy cycles per block {result['busy']}, read port idle with room {engine.idle_reads // blocks}"
          f" per block")
    result = run_blocks(ready=ready_always, **dict(base, phase=1))
    print(f"  phase 1: busy cycles per block {result['busy']}")
    result = run_blocks(ready=ready_always, **dict(base, blocks=1, fill=False))
    print(f"  no fill beside the block: busy {result['busy']}")
    cases = []
    for entries in (12, 16, 20):
        for phase in (0, 1):
            for pattern in (("high",), ("random", 5), ("reactive", 1, 3)):
                cases.append((pattern, dict(base, rf_entries=entries, phase=phase)))
    for (pattern, options), result in zip(cases, pool.map(run_case, cases)):
        print(f"  RF_ENTRIES {options['rf_entries']}, phase {options['phase']}, {pattern_name(pattern)}: "
              f"busy {result['busy']}, overruns {result['overruns']}, words/8192 {result['per_8192']:.1f}")

    # ready low and high in equal stretches, every phase in quarter steps
    print()
    print("ready low L cycles then high L cycles")
    sustained = 0
    lengths = range(1024, 8193, 128) if not args.quick else range(1024, 4097, 512)
    for length in lengths:
        cases = [(("square", length, phase), base) for phase in range(0, 2 * length, max(1, length // 4))]
        results = pool.map(run_case, cases)
        overruns = sum(r["overruns"] for r in results)
        worst = max(max(r["busy"] or [0]) for r in results)
        print(f"  L {length}: longest busy {worst}, overruns {overruns}")
        if overruns:
            break
        sustained = length
    print(f"  longest low stretch sustained at half duty: {sustained} (steps of {lengths.step})")

    # ready patterns within the tolerance, at every fill phase and power latency
    print()
    print("ready low at most half the time, in stretches of at most 1,024 cycles")
    tolerated = [("high",), ("reactive", 1, 3), ("reactive", 2, 6), ("reactive", 1, 1)]
    tolerated += [("random", seed) for seed in ((1, 2, 3, 4) if not args.quick else (1,))]
    for length in range(128, 1025, 128) if not args.quick else (512, 1024):
        tolerated += [("square", length, phase) for phase in range(0, 2 * length, length // 2)]
    cases = [(pattern, base) for pattern in tolerated]
    for options in corners:
        if (options["phase"], options["power_latency"]) != (0, 8):
            cases += [(pattern, options) for pattern in
                      (("high",), ("reactive", 1, 3), ("random", 9), ("square", 1024, 512))]
    results = pool.map(run_case, cases)
    for (pattern, options), result in zip(cases, results):
        if pattern[0] != "square" or options is not base:
            print(summary(pattern_name(pattern), options, result))
    print(f"  {len(cases)} runs, lowest words/8192 {min(r['per_8192'] for r in results):.1f}, "
          f"overruns {sum(r['overruns'] for r in results)}, "
          f"longest busy {max(max(r['busy'] or [0]) for r in results)}")

    # beyond the tolerance, where blocks are abandoned
    print()
    print("beyond the tolerance")
    beyond = [(pattern, base) for pattern in (("reactive", 1, 5), ("square", 4096, 0), ("square", 4096, 2048))]
    beyond_results = pool.map(run_case, beyond)
    for (pattern, options), result in zip(beyond, beyond_results):
        print(summary(pattern_name(pattern), options, result))

    # spill queue checks over every run above
    every = results + beyond_results
    if spill:
        print()
        totals = {}
        for r in every:
            for key, value in r["conflicts"].items():
                totals[key] = totals.get(key, 0) + value
        waits = {key: sum(r["waits"][key] for r in every) for key in ("full", "register")}
        print(f"bank conflicts: {', '.join(f'{key} {value}' for key, value in totals.items())}")
        print(f"ring words clashing with the fill or the next block {sum(r['ring_clashes'] for r in every)}, "
              f"order errors {sum(r['order_errors'] for r in every)}")
        print(f"spill queue peak {max(r['peak'] for r in every)} slots, stage 5 waits on a full queue "
              f"{waits['full']} cycles, on a busy write buffer word {waits['register']} cycles")
    pool.close()


if __name__ == "__main__":
    main()
