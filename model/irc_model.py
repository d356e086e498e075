# Jizera-IRC block model

import heapq
import math
import random

from irc_engine_model import pack_bin, unpack_bin
from irc_slice_model import STATUS_ERASED, STATUS_NULLED, Slice, SliceConfig

# Reset and handshake delays (first estimate, counted as in the specification)
CORE_RESET_ASSERT_EDGES = 2
CORE_RESET_RELEASE_EDGES = 2
CORE_READY_CYCLES = 16
FABRIC_SYNC_EDGES = 2
FABRIC_RESET_RELEASE_EDGES = 2
FABRIC_GUARD_CYCLES = 16
CORE_PERIOD_NS = 1.143
HCLK_PERIOD_NS = 2.5

# Bounds the model assumes for one AHB access (core cycles from its start)
ACCESS_LANDING_MIN = 0
ACCESS_LANDING_MAX = 32
ACCESS_FINISH_MIN = 12
ACCESS_FINISH_MAX = 48
EARLY_RESET_LIMIT = 2
TIMING_SLACK = 4
IRQ_MARGIN = 16

# Pipeline
LATENCY = 128
SLICE_LATENCY = 121
SLICES = 8
WINDOWS = 64
BIN_SPACING = 4
CANDIDATE_SPACING = 32
QUEUE_DEPTH = 6

# A queue place is held from the deal through one edge past the bin's slice output capture
QUEUE_HOLD_CYCLES = SLICE_LATENCY + 1

# Edges from the output register's capture to the nulled or erased count (taps B and A, then the counter)
COUNT_DELAY = 3

# Registers
BLOCK_ID = 0x49524303
ADDRESS = {
    "ID": 0x000, "CLEAR": 0x004, "FLAG_RATIO": 0x008, "ERASE_RATIO": 0x00C, "LOADING": 0x010,
    "PIVOT_MIN": 0x014, "SHIFTS": 0x018, "STATUS": 0x020, "IRQ_ENABLE": 0x024, "OVERRUN_COUNT": 0x028,
    "ORDER_COUNT": 0x02C, "REDIRECT_COUNT": 0x030, "CANDIDATE_COUNT": 0x034, "NULLED_COUNT": 0x038,
    "ERASED_COUNT": 0x03C,
}
WINDOW_BASE = 0x100
FIELD_MASK = {
    "FLAG_RATIO": 0xFFF, "ERASE_RATIO": 0xFFF, "LOADING": 0xFFFF, "PIVOT_MIN": 0xFFFF, "SHIFTS": 0xFFF,
    "IRQ_ENABLE": 0xF,
}
RESET_VALUE = {
    "FLAG_RATIO": 0x040, "ERASE_RATIO": 0x640, "LOADING": 0x0010, "PIVOT_MIN": 0x0000, "SHIFTS": 0x444,
    "IRQ_ENABLE": 0,
}
WINDOW_MASK = 0x800FFFFF
STATUS_OVERRUN = 1
STATUS_ORDER = 2
STATUS_REDIRECT = 4
STATUS_ERASE_ALARM = 8
STATUS_MASK = 0xF
COUNTERS = ("OVERRUN_COUNT", "ORDER_COUNT", "REDIRECT_COUNT")
ACTIVITY_COUNTERS = {STATUS_NULLED: "NULLED_COUNT", STATUS_ERASED: "ERASED_COUNT"}

# Operation kinds of the vector files
OP_END = 0
OP_WRITE = 1
OP_READ = 2
OP_WRITE_ERROR = 3
OP_READ_ERROR = 4
OP_CORE_RESET = 5
OP_FABRIC_RESET = 6
OP_FIRST_WRITE = 7
OP_FIRST_READ = 8
OP_WAIT = 9
OP_READ_ANY = 10
OP_IDLE = 11
OP_ARG_BACK_TO_BACK = 1
OP_ARG_BACKGROUND = 2
OP_ARG_BUSY = 4
ACCESS_KINDS = (OP_WRITE, OP_READ, OP_WRITE_ERROR, OP_READ_ERROR, OP_FIRST_WRITE, OP_FIRST_READ, OP_READ_ANY)
WRITE_KINDS = (OP_WRITE, OP_WRITE_ERROR, OP_FIRST_WRITE)
ERROR_KINDS = (OP_WRITE_ERROR, OP_READ_ERROR)


class ModelError(Exception):
    pass


def hclk_to_core(hclk_cycles):
    return math.ceil(hclk_cycles * HCLK_PERIOD_NS / CORE_PERIOD_NS)


def window_word(first, length, carrier, enable=True):
    return (first & 0x7FF) | (((length - 1) & 0x1F) << 11) | ((carrier & 0xF) << 16) | (int(enable) << 31)


def window_fields(word):
    return {"first": word & 0x7FF, "length": ((word >> 11) & 0x1F) + 1, "carrier": (word >> 16) & 0xF,
            "enable": bool(word >> 31)}


def make_tag(carrier, bin_index, symbol, sos):
    return ((carrier & 0xF) << 16) | ((bin_index & 0x7FF) << 5) | ((symbol & 0xF) << 1) | int(sos)


def tag_fields(tag):
    return (tag >> 16) & 0xF, (tag >> 5) & 0x7FF, (tag >> 1) & 0xF, tag & 1


def decode(address, size):
    """Return the register name of a word access, or None for an ERROR response."""
    if size != 2 or address & 3 or not 0 <= address <= 0xFFF:
        return None
    for name, value in ADDRESS.items():
        if value == address:
            return name
    if WINDOW_BASE <= address < WINDOW_BASE + 4 * WINDOWS:
        return "WINDOW"
    return None


class Registers:
    """Core-domain configuration, status and counters."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.value = dict(RESET_VALUE)
        self.status = 0
        self.counter = {name: 0 for name in COUNTERS}
        self.candidate_count = 0
        self.activity = {name: 0 for name in ACTIVITY_COUNTERS.values()}
        self.window = [0] * WINDOWS

    def slice_config(self):
        shifts = self.value["SHIFTS"]
        return SliceConfig(self.value["FLAG_RATIO"], self.value["ERASE_RATIO"], self.value["LOADING"],
                           self.value["PIVOT_MIN"], shifts & 0xF, (shifts >> 4) & 0xF, (shifts >> 8) & 0xF)

    def read(self, address):
        name = decode(address, 2)
        if name == "ID":
            return BLOCK_ID
        if name == "CLEAR":
            return 0
        if name == "STATUS":
            return self.status
        if name in COUNTERS:
            return self.counter[name]
        if name == "CANDIDATE_COUNT":
            return self.candidate_count
        if name in self.activity:
            return self.activity[name]
        if name == "WINDOW":
            return self.window[(address - WINDOW_BASE) >> 2]
        return self.value[name]

    def write(self, address, data):
        """Apply a write and return the clear it injects as (clear_all, window) or None."""
        name = decode(address, 2)
        if name == "CLEAR":
            if data & 0x100:
                return True, 0
            if data & 0x80:
                return False, data & 0x3F
            return None
        if name == "STATUS":
            self.status &= ~data & STATUS_MASK
        elif name in COUNTERS:
            self.counter[name] = 0
        elif name == "CANDIDATE_COUNT":
            self.candidate_count = 0
        elif name in self.activity:
            self.activity[name] = 0
        elif name == "WINDOW":
            index = (address - WINDOW_BASE) >> 2
            self.window[index] = data & WINDOW_MASK
            return False, index
        elif name in FIELD_MASK:
            self.value[name] = data & FIELD_MASK[name]
        return None

    def count(self, name, status_bit):
        self.counter[name] = min(self.counter[name] + 1, 0xFFFF)
        self.status |= status_bit

    def count_activity(self, status):
        name = ACTIVITY_COUNTERS[status]
        self.activity[name] = (self.activity[name] + 1) & 0xFFFFFFFF

    def match(self, carrier, bin_index):
        """Return the slot of the lowest-numbered matching window, or None."""
        for index, word in enumerate(self.window):
            if not word >> 31 or (word >> 16) & 0xF != carrier:
                continue
            offset = bin_index - (word & 0x7FF)
            if 0 <= offset <= (word >> 11) & 0x1F:
                return 4 * index + (offset >> 3)
        return None


class OutputBin:

    def __init__(self, cycle, tag, status, data, slice_index, slot, candidate, event):
        self.cycle = cycle
        self.tag = tag
        self.status = status
        self.data = data
        self.slice = slice_index
        self.slot = slot
        self.candidate = candidate
        self.event = event

    def key(self):
        return self.cycle, self.tag, self.status, self.data


class Core:
    """Core domain: ingress, dealing, slices and egress, processed in T0 order."""

    def __init__(self):
        self.registers = Registers()
        self.slices = [Slice() for _ in range(SLICES)]
        self.outputs = []
        self.in_reset = False
        self.dropped_overrun = 0
        self.dropped_reset = 0
        self.totals = {"order": 0, "redirect": 0, "candidate": 0}
        self.irq_level = 0
        self.irq_changes = []
        self.resets = 0
        self.counted = {name: [] for name in ACTIVITY_COUNTERS.values()}
        self.reset_pipeline()

    def note_irq(self, cycle):
        """Record a change of the core-domain interrupt level."""
        registers = self.registers
        level = 0 if self.in_reset else int(bool(registers.status & registers.value["IRQ_ENABLE"]))
        if level != self.irq_level:
            self.irq_level = level
            self.irq_changes.append((cycle, level))

    def reset_pipeline(self):
        self.last_accepted = None
        self.queue = [[] for _ in range(SLICES)]
        self.last_candidate = [None] * SLICES

    def reset_assert(self, cycle):
        self.in_reset = True
        self.resets += 1
        kept = [out for out in self.outputs if out.cycle + LATENCY < cycle]
        self.dropped_reset += len(self.outputs) - len(kept)
        self.outputs = kept
        self.registers.reset()
        for item in self.slices:
            item.reset()
        self.reset_pipeline()
        self.note_irq(cycle)

    def reset_release(self, cycle):
        self.in_reset = False
        self.note_irq(cycle)

    def write(self, cycle, address, data):
        if self.in_reset:
            raise ModelError(f"write to 0x{address:03x} lands in the core reset at cycle {cycle}")
        clear = self.registers.write(address, data)
        if clear:
            for item in self.slices:
                item.clear(*clear)
        self.note_irq(cycle)

    def read(self, cycle, address):
        if self.in_reset:
            raise ModelError(f"read of 0x{address:03x} lands in the core reset at cycle {cycle}")
        return self.registers.read(address)

    def count(self, cycle, output, resets):
        """Count a nulled or erased bin unless a core reset has started since it entered.

        An erased bin also sets the erase alarm, STATUS bit 3, in the cycle of its count.
        """
        if self.in_reset or resets != self.resets:
            return
        self.registers.count_activity(output.status)
        self.counted[ACTIVITY_COUNTERS[output.status]].append(cycle)
        if output.status == STATUS_ERASED:
            self.registers.status |= STATUS_ERASE_ALARM
            self.note_irq(cycle)

    def bin(self, cycle, tag, data):
        registers = self.registers

        # Accept at T0
        if self.in_reset:
            self.dropped_reset += 1
            return None
        if self.last_accepted is not None and cycle - self.last_accepted < BIN_SPACING:
            registers.count("OVERRUN_COUNT", STATUS_OVERRUN)
            self.dropped_overrun += 1
            self.note_irq(cycle)
            return None
        self.last_accepted = cycle

        # Compare windows at T1
        carrier, bin_index, _, _ = tag_fields(tag)
        slot = registers.match(carrier, bin_index)
        candidate = slot is not None

        # Deal at T2
        target = bin_index & 7
        event = None
        occupancy = [sum(1 for dealt in queue if dealt > cycle - QUEUE_HOLD_CYCLES) for queue in self.queue]
        if occupancy[target] >= QUEUE_DEPTH:
            target = next(index for index in range(SLICES) if occupancy[index] < QUEUE_DEPTH)
            registers.count("REDIRECT_COUNT", STATUS_REDIRECT)
            self.totals["redirect"] += 1
            event = "redirect"
            candidate = False
        elif candidate and self.last_candidate[target] is not None \
                and cycle - self.last_candidate[target] < CANDIDATE_SPACING:
            registers.count("ORDER_COUNT", STATUS_ORDER)
            self.totals["order"] += 1
            event = "order"
            candidate = False
        self.queue[target] = [dealt for dealt in self.queue[target] if dealt > cycle - QUEUE_HOLD_CYCLES] + [cycle]
        if candidate:
            self.last_candidate[target] = cycle
            registers.candidate_count = (registers.candidate_count + 1) & 0xFFFFFFFF
            self.totals["candidate"] += 1
        self.note_irq(cycle)

        # Run the slice
        status, out_data = 0, data
        if candidate:
            result = self.slices[target].candidate(slot, unpack_bin(data), registers.slice_config())
            status, out_data = result.status, pack_bin(result.data)
            if result.seeded:
                event = "seed"
        output = OutputBin(cycle, tag, status, out_data, target, slot if candidate else None, candidate, event)
        self.outputs.append(output)
        return output


class Op:
    """One line of the operation list."""

    def __init__(self, at, kind, address=0, data=0, size=2, arg=0):
        self.at = at
        self.kind = kind
        self.address = address
        self.data = data
        self.size = size
        self.arg = arg

    def word(self):
        data = self.data if self.data is not None else 0
        return ((self.at & 0xFFFFFF) << 56) | ((self.kind & 0xF) << 52) | ((self.arg & 0xF) << 48) \
            | ((self.size & 0x7) << 45) | ((self.address & 0xFFF) << 32) | (data & 0xFFFFFFFF)


class Timing:
    """Picks one point of every uncertainty window: all earliest, all latest, or seeded random."""

    def __init__(self, mode, seed=0):
        self.mode = mode
        self.seed = seed
        self.random = random.Random(seed)

    def pick(self, low, high):
        if self.mode == "early":
            return low
        if self.mode == "late":
            return high
        return self.random.randint(low, high)

    def flip(self):
        if self.mode == "early":
            return True
        if self.mode == "late":
            return False
        return self.random.random() < 0.5

    def __str__(self):
        return self.mode if self.mode != "random" else f"random seed {self.seed}"


class Schedule:
    """Concrete times of the operations for one timing choice."""

    def __init__(self, ops, timing, classify=True):
        self.ops = ops
        self.timing = timing
        self.start = [None] * len(ops)
        self.finish = [None] * len(ops)
        self.landing = [None] * len(ops)
        self.response = [None] * len(ops)
        self.core_resets = []
        self.fabric_resets = []
        self._place()
        if classify:
            self._classify()

    def _gate(self, index):
        """Return the first cycle operation index may start: every earlier one done, or the one before begun."""
        gate = max([finish for finish in self.finish[:max(index - 1, 0)] if finish is not None], default=0)
        if index:
            previous = self.ops[index - 1]
            overlap = previous.arg & (OP_ARG_BACK_TO_BACK | OP_ARG_BACKGROUND)
            gate = max(gate, self.start[index - 1] if overlap else self.finish[index - 1])
        return gate

    def _place(self):
        timing = self.timing
        fabric_ready = 0
        last_landing = 0
        last_access = None
        for index, op in enumerate(self.ops):
            if op.kind == OP_END:
                break
            start = self._gate(index)
            if op.kind not in (OP_FIRST_WRITE, OP_FIRST_READ):
                start = max(start, op.at)
            if op.kind in ACCESS_KINDS:
                if last_access is not None:
                    start = max(start, self.start[last_access] + hclk_to_core(1))
                    if not self.ops[index - 1].arg & OP_ARG_BACK_TO_BACK or last_access != index - 1:
                        start = max(start, self.finish[last_access])
                last_access = index
                request = max(start, fabric_ready)
                landing = max(request + timing.pick(ACCESS_LANDING_MIN - TIMING_SLACK,
                                                    ACCESS_LANDING_MAX + TIMING_SLACK), last_landing + 1)
                finish = max(request + timing.pick(ACCESS_FINISH_MIN, ACCESS_FINISH_MAX), landing + 1)
                self.landing[index] = last_landing = landing
            elif op.kind == OP_CORE_RESET:
                asserted = start + CORE_RESET_ASSERT_EDGES + timing.pick(-TIMING_SLACK, TIMING_SLACK)
                released = max(start + op.data + CORE_RESET_RELEASE_EDGES + timing.pick(-TIMING_SLACK, TIMING_SLACK),
                               asserted + 1)
                ready = released + CORE_READY_CYCLES + hclk_to_core(FABRIC_SYNC_EDGES) \
                    + timing.pick(-TIMING_SLACK, TIMING_SLACK)
                self.core_resets.append({"op": index, "pin": start, "assert": asserted, "release": released,
                                         "ready": ready})
                finish = start + op.data
            elif op.kind == OP_FABRIC_RESET:
                low = start + timing.pick(0, hclk_to_core(1))
                high = low + hclk_to_core(op.data) + timing.pick(-1, 1)
                fabric_ready = high + timing.pick(0, hclk_to_core(FABRIC_RESET_RELEASE_EDGES + FABRIC_GUARD_CYCLES
                                                                  + 2 * FABRIC_SYNC_EDGES))
                self.fabric_resets.append({"op": index, "low": low, "high": high})
                finish = high

                # End the accesses the reset cuts, as the master drops them
                for earlier in range(index):
                    if self.ops[earlier].kind in ACCESS_KINDS and self.start[earlier] < low <= self.finish[earlier]:
                        self.finish[earlier] = low
            elif op.kind == OP_WAIT:
                finish = start + hclk_to_core(op.data) + timing.pick(0, 2)
            elif op.kind == OP_IDLE:
                finish = start + hclk_to_core(3)
            else:
                raise ModelError(f"operation {index}: unknown kind {op.kind}")
            self.start[index] = start
            self.finish[index] = finish

    def _classify(self):
        for index, op in enumerate(self.ops):
            if op.kind not in ACCESS_KINDS or self.start[index] is None:
                continue
            response = "OKAY" if decode(op.address, op.size) else "ERROR"
            lands = response == "OKAY"
            start, finish = self.start[index], self.finish[index]

            # Check core resets
            for reset in self.core_resets:
                if finish < reset["assert"] or start >= reset["ready"]:
                    continue
                if reset["pin"] > start + EARLY_RESET_LIMIT:
                    raise ModelError(f"operation {index} at {op.at}: core reset at {reset['pin']} "
                                     f"lands inside the access")
                response = "ERROR"
                lands = False

            # Check fabric resets
            for reset in self.fabric_resets:
                if finish < reset["low"] or start >= reset["high"]:
                    continue
                if start >= reset["low"]:
                    raise ModelError(f"operation {index} at {op.at}: starts inside a fabric reset")
                if op.kind not in (OP_WRITE, OP_READ_ANY):
                    raise ModelError(f"operation {index} at {op.at}: an access cut by a fabric reset "
                                     f"must be a write or a don't-care read")
                # Abandon the access, which the master sees end OKAY while hresetn is low
                if lands and op.kind == OP_WRITE and self.timing.flip():
                    self.landing[index] = min(self.landing[index], reset["low"] + hclk_to_core(3))
                else:
                    lands = False

            # Check the expected response
            expected = "ERROR" if op.kind in ERROR_KINDS else "OKAY"
            if response != expected:
                raise ModelError(f"operation {index} at {op.at}: response {response}, kind {op.kind} "
                                 f"expects {expected}")
            if not lands:
                self.landing[index] = None
            self.response[index] = response

    def events(self):
        """Return (cycle, order, action, arguments) for every core-domain event."""
        events = []
        for reset in self.core_resets:
            events.append((reset["assert"], 0, "reset_assert", ()))
            events.append((reset["release"], 1, "reset_release", ()))
        for index, op in enumerate(self.ops):
            if self.landing[index] is None:
                continue
            action = "write" if op.kind in WRITE_KINDS else "read"
            events.append((self.landing[index], 2, action, (index,)))
        return events


class Result:

    def __init__(self, outputs, reads, responses, core, schedule):
        self.outputs = outputs
        self.reads = reads
        self.responses = responses
        self.core = core
        self.schedule = schedule
        self.variants = []


def run(bins, ops, timing):
    """Run one scenario: bins as (cycle, tag, data), ops as Op, for one timing choice."""
    schedule = Schedule(ops, timing)
    events = schedule.events()
    for order, (cycle, tag, data) in enumerate(bins):
        events.append((cycle, 3, "bin", (tag, data, order)))

    # Order by cycle, then resets, accesses, bins and counts, so that a write clears before a count of its cycle
    queue = [(cycle, order, arguments[-1] if arguments else 0, index, action, arguments)
             for index, (cycle, order, action, arguments) in enumerate(events)]
    heapq.heapify(queue)
    serial = len(queue)

    core = Core()
    reads = {}
    while queue:
        cycle, _, _, _, action, arguments = heapq.heappop(queue)
        if action == "count":
            core.count(cycle, *arguments)
        elif action == "reset_assert":
            core.reset_assert(cycle)
        elif action == "reset_release":
            core.reset_release(cycle)
        elif action == "write":
            op = ops[arguments[0]]
            core.write(cycle, op.address, op.data)
        elif action == "read":
            op = ops[arguments[0]]
            reads[arguments[0]] = core.read(cycle, op.address)
        else:
            output = core.bin(cycle, arguments[0], arguments[1])
            if output is not None and output.status in ACTIVITY_COUNTERS:
                counted = cycle + LATENCY + COUNT_DELAY
                heapq.heappush(queue, (counted, 4, 0, serial, "count", (output, core.resets)))
                serial += 1
    return Result(core.outputs, reads, schedule.response, core, schedule)


def timings(count=4, seed=1):
    """Return the timing choices every scenario is checked under."""
    return [Timing("early"), Timing("late")] + [Timing("random", seed + index) for index in range(count)]


def check_independent(bins, ops, random_count=4, seed=1):
    """Run every timing choice and return the first result after asserting they all agree."""
    results = []
    for timing in timings(random_count, seed):
        results.append((timing, run(bins, ops, timing)))
    reference_timing, reference = results[0]
    checked = [index for index, op in enumerate(ops) if op.kind in (OP_READ, OP_FIRST_READ)]
    for timing, result in results[1:]:
        for index in checked:
            if result.reads.get(index) != reference.reads.get(index):
                raise ModelError(f"read {index} at {ops[index].at} returns {result.reads.get(index)} "
                                 f"under {timing} and {reference.reads.get(index)} under {reference_timing}")
        for index, (left, right) in enumerate(zip(result.responses, reference.responses)):
            if left != right:
                raise ModelError(f"operation {index} at {ops[index].at}: response {left} under {timing}, "
                                 f"{right} under {reference_timing}")
        left = [out.key() for out in result.outputs]
        right = [out.key() for out in reference.outputs]
        if left != right:
            position = next((k for k, (a, b) in enumerate(zip(left, right)) if a != b), min(len(left), len(right)))
            detail = left[position] if position < len(left) else right[position]
            raise ModelError(f"outputs differ under {timing} and {reference_timing} at output {position} "
                             f"(input cycle {detail[0]}), {len(left)} and {len(right)} outputs")
    reference.variants = [result for _, result in results]
    return reference


def irq_intervals(results, first, last):
    """Return (from, to, level) spans of stat_irq that every timing choice agrees on."""

    def level_at(result, cycle):
        level = 0
        for change, value in result.core.irq_changes:
            if change > cycle:
                break
            level = value
        return level

    # Exclude resets and split at every change of any timing choice
    resets = []
    for result in results:
        resets += [(reset["assert"], reset["ready"]) for reset in result.schedule.core_resets]
        resets += [(reset["low"], reset["high"]) for reset in result.schedule.fabric_resets]
    points = {first, last + 1}
    for result in results:
        points.update(cycle for cycle, _ in result.core.irq_changes)
    for low, high in resets:
        points.update((low - IRQ_MARGIN, high + IRQ_MARGIN + 1))
    points = sorted(point for point in points if first <= point <= last + 1)

    # Keep segments where the levels agree, merged and shrunk by the synchronizer margin
    spans = []
    for low, next_low in zip(points, points[1:]):
        high = next_low - 1
        levels = {level_at(result, low) for result in results}
        if len(levels) != 1 or any(low <= reset_high + IRQ_MARGIN and high >= reset_low - IRQ_MARGIN
                                   for reset_low, reset_high in resets):
            continue
        level = levels.pop()
        if spans and spans[-1][1] == low - 1 and spans[-1][2] == level:
            spans[-1] = (spans[-1][0], high, level)
        else:
            spans.append((low, high, level))
    intervals = []
    for low, high, level in spans:
        low = low if low == first else low + IRQ_MARGIN
        high = high if high == last else high - IRQ_MARGIN
        if high - low >= 8:
            intervals.append((low, high, level))
    return intervals


def statuses(outputs):
    nulled = sum(1 for out in outputs if out.status == STATUS_NULLED)
    erased = sum(1 for out in outputs if out.status == STATUS_ERASED)
    return nulled, erased

