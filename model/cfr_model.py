#!/usr/bin/env python3
# CFR reference model

import argparse
import math
import sys

# Pipeline constants fixed by the RTL
# Steps are counted in accepted samples. A lag of d means that the event for sample n happens at step n + d.
LATENCY = 206
COARSE_THRESHOLD_LAG = 3
COARSE_ASSIGN_LAG = 12
COARSE_CUT_LAG = 146
FINE_THRESHOLD_LAG = 156
FINE_ASSIGN_LAG = 165
FINE_CUT_LAG = 204
FIRST_ACCEPTED_CYCLE = 2
RESET_MIN_CYCLES = 2

# Clock cycles after a core reset before an access is sure to find the core ready
CORE_READY_CYCLES = 64

# Steps around a pulse's start and end where the status busy bit is not compared
STATUS_MARGIN = 8

FINE_ALLOCATORS = 2
COARSE_ALLOCATORS = 2
COARSE_TAPS = 256
COARSE_CENTRE = 128
FINE_TAPS = 64
FINE_CENTRE = 32

# Interpolator coefficients, phases 1 to 3
INTERP = [
    [-203, 820, -2424, 14642, 4588, -1414, 441, -66],
    [-174, 862, -2606, 10110, 10110, -2606, 862, -174],
    [-66, 441, -1414, 4588, 14642, -2424, 820, -203],
]

# Reciprocal square root segments
RSQRT_BASE = [
    32768, 32268, 31790, 31332, 30894, 30474, 30070, 29682,
    29309, 28949, 28602, 28268, 27945, 27632, 27330, 27038,
    26755, 26481, 26214, 25956, 25705, 25462, 25225, 24994,
    24770, 24552, 24339, 24132, 23930, 23733, 23541, 23354,
    23170, 22817, 22479, 22155, 21845, 21548, 21263, 20988,
    20724, 20470, 20225, 19988, 19760, 19539, 19326, 19119,
    18919, 18725, 18536, 18354, 18176, 18004, 17837, 17674,
    17515, 17361, 17211, 17064, 16921, 16782, 16646, 16514,
]
RSQRT_DELTA = [
    500, 478, 458, 438, 420, 404, 388, 373,
    360, 347, 334, 323, 313, 302, 292, 283,
    274, 267, 258, 251, 243, 237, 231, 224,
    218, 213, 207, 202, 197, 192, 187, 184,
    353, 338, 324, 310, 297, 285, 275, 264,
    254, 245, 237, 228, 221, 213, 207, 200,
    194, 189, 182, 178, 172, 167, 163, 159,
    154, 150, 147, 143, 139, 136, 132, 130,
]

# Register map
ADDR_ID = 0x0000
ADDR_CONTROL = 0x0004
ADDR_STATUS = 0x0008
ADDR_COARSE_THRESHOLD = 0x000C
ADDR_FINE_THRESHOLD = 0x0010
ADDR_COUNTER_CLEAR = 0x0014
ADDR_CONFIG = 0x0018
ADDR_COARSE_PEAKS = 0x0020
ADDR_COARSE_DROPS = 0x0024
ADDR_FINE_PEAKS = 0x0028
ADDR_FINE_MERGES = 0x002C
ADDR_FINE_DROPS = 0x0030
ADDR_COARSE_TABLE = 0x1000
ADDR_FINE_TABLE = 0x2000
ID_VALUE = 0x43465231
COUNTER_ADDRESSES = {
    ADDR_COARSE_PEAKS: "coarse_peaks",
    ADDR_COARSE_DROPS: "coarse_drops",
    ADDR_FINE_PEAKS: "fine_peaks",
    ADDR_FINE_MERGES: "fine_merges",
    ADDR_FINE_DROPS: "fine_drops",
}

# Command opcodes
OP_SAMPLE = 0
OP_STOP = 1
OP_WRITE = 2
OP_READ = 3
OP_CORE_RESET = 4
OP_FABRIC_RESET = 5
OP_SCENARIO = 6
OP_END = 15

# Scenario numbers coded in the testbench
SCENARIO_FABRIC_RESET_READ = 1
SCENARIO_CORE_RESET_WRITE = 2
SCENARIO_RESET_SWEEP = 3

FILLER_SAMPLE = 0x7FFF8001


class ModelError(Exception):
    pass


def rhe(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def unpack(word):
    return signed16(word), signed16(word >> 16)


def pack(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def rsqrt_table_from_formula():
    base = []
    delta = []
    for index in range(64):
        if index < 32:
            start = 0.25 + index / 128
            width = 1 / 128
        else:
            start = 0.5 + (index - 32) / 64
            width = 1 / 64
        end = 1.0 if index == 63 else start + width
        first = round(16384 / math.sqrt(start))
        last = round(16384 / math.sqrt(end))
        base.append(first)
        delta.append(first - last)
    return base, delta


def rsqrt(power, base=RSQRT_BASE, delta=RSQRT_DELTA):
    if not 1 <= power <= 1 << 31:
        raise ModelError("rsqrt input %d out of range" % power)
    shift = 0
    normal = power
    while not normal >> 30:
        shift += 1
        normal = power << (2 * shift)
    if normal >> 31:
        index = 32 + ((normal >> 26) & 31)
        fraction = (normal >> 16) & 1023
    else:
        index = (normal >> 25) & 31
        fraction = (normal >> 15) & 1023
    root = base[index] - ((delta[index] * fraction) >> 10)
    return root, shift


def weight(i, q, threshold, root, shift):
    scaled = ((threshold * root) << shift) >> 14
    gain = min(65535, max(0, 65536 - scaled))
    return sat(rhe(i * gain, 20), 12), sat(rhe(q * gain, 20), 12)


def peak_weight(i, q, threshold, base=RSQRT_BASE, delta=RSQRT_DELTA):
    root, shift = rsqrt(i * i + q * q, base, delta)
    return weight(i, q, threshold, root, shift)


def pulse_product(word, weight_i, weight_q):
    table_i, table_q = unpack(word)
    product_i = sat(rhe(table_i * weight_i - table_q * weight_q, 11), 16)
    product_q = sat(rhe(table_i * weight_q + table_q * weight_i, 11), 16)
    return product_i, product_q


def interpolate(window, coefficients):
    total_i = 0
    total_q = 0
    for coefficient, (i, q) in zip(coefficients, window):
        total_i += coefficient * i
        total_q += coefficient * q
    return sat(rhe(total_i, 14), 16), sat(rhe(total_q, 14), 16)


def pick_report(powers, candidates):
    # Points are ordered older slot first, then by phase, so the first of equal powers wins
    best = None
    for index, candidate in enumerate(candidates):
        if candidate and (best is None or powers[index] > powers[best]):
            best = index
    return best


def check_tables(base=RSQRT_BASE, delta=RSQRT_DELTA, interp=INTERP):
    problems = []
    formula_base, formula_delta = rsqrt_table_from_formula()
    for index in range(64):
        if base[index] != formula_base[index]:
            problems.append("rsqrt base[%d] = %d, formula gives %d" % (index, base[index], formula_base[index]))
        if delta[index] != formula_delta[index]:
            problems.append("rsqrt delta[%d] = %d, formula gives %d" % (index, delta[index], formula_delta[index]))
    for phase, coefficients in enumerate(interp, 1):
        if sum(coefficients) != 16384:
            problems.append("interpolator phase %d sums to %d" % (phase, sum(coefficients)))
    if interp[0] != interp[2][::-1] or interp[1] != interp[1][::-1]:
        problems.append("interpolator phases are not mirror images")
    return problems


# Refuse to load with a table that disagrees with its formula
assert not check_tables(), check_tables()


def command(op, **fields):
    fields["op"] = op
    return fields


def encode_command(item):
    op = item["op"]
    if op == OP_SAMPLE:
        return (item.get("gap_free", 0) << 32) | (item["data"] & 0xFFFFFFFF)
    if op == OP_STOP:
        return (OP_STOP << 60) | item["cycles"]
    if op in (OP_WRITE, OP_READ):
        word = (op << 60) | (item.get("hsize", 2) << 56) | (item["addr"] << 32)
        word |= item.get("expect_error", 0) << 52
        if op == OP_READ:
            word |= item.get("no_compare", 0) << 51
            word |= item.get("expect_data", 0) & 0xFFFFFFFF
        else:
            word |= item["data"] & 0xFFFFFFFF
        return word
    if op == OP_CORE_RESET:
        return (OP_CORE_RESET << 60) | (item.get("running", 0) << 16) | item["cycles"]
    if op == OP_FABRIC_RESET:
        return (OP_FABRIC_RESET << 60) | item["cycles"]
    if op == OP_SCENARIO:
        if item["data"] & 0xFF != item["number"]:
            raise ModelError("scenario data must carry the scenario number in its low byte")
        return (OP_SCENARIO << 60) | (item["addr"] << 32) | (item["data"] & 0xFFFFFFFF)
    if op == OP_END:
        return OP_END << 60
    raise ModelError("unknown op %r" % op)


def decode_command(word):
    op = word >> 60
    if op == OP_SAMPLE:
        return command(op, data=word & 0xFFFFFFFF, gap_free=(word >> 32) & 1)
    if op == OP_STOP:
        return command(op, cycles=word & 0xFFFFFFFF)
    if op == OP_WRITE:
        return command(op, addr=(word >> 32) & 0xFFFF, data=word & 0xFFFFFFFF, expect_error=(word >> 52) & 1,
                       hsize=(word >> 56) & 7)
    if op == OP_READ:
        return command(op, addr=(word >> 32) & 0xFFFF, expect_data=word & 0xFFFFFFFF,
                       expect_error=(word >> 52) & 1, no_compare=(word >> 51) & 1, hsize=(word >> 56) & 7)
    if op == OP_CORE_RESET:
        return command(op, cycles=word & 0xFFFF, running=(word >> 16) & 1)
    if op == OP_FABRIC_RESET:
        return command(op, cycles=word & 0xFFFF)
    if op == OP_SCENARIO:
        return command(op, number=word & 0xFF, addr=(word >> 32) & 0xFFFF, data=word & 0xFFFFFFFF)
    if op == OP_END:
        return command(op)
    raise ModelError("unknown op %d in word %016x" % (op, word))


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                words.append(int(text, 16))
    return words


class Timeline:
    # A write while stopped after S takes effect from step S + 1

    def __init__(self, value):
        self.stops = [-(1 << 40)]
        self.values = [value]

    def write(self, stop, value):
        if stop < self.stops[-1]:
            raise ModelError("writes out of order")
        if stop == self.stops[-1]:
            self.values[-1] = value
        else:
            self.stops.append(stop)
            self.values.append(value)

    def current(self):
        return self.values[-1]

    def at_step(self, step):
        low = 0
        high = len(self.stops)
        while high - low > 1:
            middle = (low + high) // 2
            if self.stops[middle] < step:
                low = middle
            else:
                high = middle
        return self.values[low]


class Pulse:
    def __init__(self, stage, allocator, peak, phase, weight_value, step, table):
        self.stage = stage
        self.allocator = allocator
        self.peak = peak
        self.phase = phase
        self.weight = weight_value
        self.step = step
        self.table = table
        self.cut = None

    def span(self):
        if self.stage == "coarse":
            return self.peak - COARSE_CENTRE, self.peak - COARSE_CENTRE + COARSE_TAPS - 1
        return self.peak - FINE_CENTRE, self.peak - FINE_CENTRE + FINE_TAPS - 1

    def last_index(self):
        first, last = self.span()
        if self.cut is not None:
            lag = COARSE_CUT_LAG if self.stage == "coarse" else FINE_CUT_LAG
            last = min(last, self.cut - lag)
        return last

    def cleared_before(self, step):
        return self.cut is not None and self.cut < step


class Epoch:
    def __init__(self, number, tables):
        self.number = number
        self.samples = []
        self.gap_free = []
        self.bypass = Timeline(1)
        self.coarse_threshold = Timeline(0xFFFF)
        self.fine_threshold = Timeline(0xFFFF)
        self.clear_stops = []
        self.counter_clears = []
        self.table_versions = [(-(1 << 40), tables)]
        self.coarse_peaks = []
        self.fine_reports = []
        self.pulses = []
        self.coarse_saturations = []
        self.output_saturations = []
        self.coarse = []
        self.fine = []
        self.outputs = []

    def tables_at_step(self, step):
        chosen = self.table_versions[0][1]
        for stop, tables in self.table_versions:
            if stop < step:
                chosen = tables
        return chosen

    def stop(self):
        return len(self.samples) - 1


class Result:
    def __init__(self):
        self.epochs = []
        self.responses = {}

    def expected_words(self):
        words = []
        for index, epoch in enumerate(self.epochs):
            if index:
                words.append(1 << 60)
            words.extend(epoch.outputs)
        return words


class FineAssigner:
    # The state written by one step is what the next step compares with

    COUNTERS = {"assigned": "fine_peaks", "merged": "fine_merges", "dropped": "fine_drops"}

    def __init__(self, allocators):
        self.holders = [None] * allocators
        self.previous = None

    def clear(self):
        self.holders = [None] * len(self.holders)
        self.previous = None

    def clear_previous(self):
        self.previous = None

    def no_report(self):
        self.previous = None

    def decide(self, n, peak, phase, start):
        busy = []
        for allocator, holder in enumerate(self.holders):
            if holder is not None and peak < holder.peak + FINE_TAPS:
                if peak < holder.peak:
                    raise ModelError("fine report at %d before its allocator's peak %d" % (peak, holder.peak))
                busy.append(allocator)
        match = [a for a in busy if (self.holders[a].peak, self.holders[a].phase) == (peak, phase)]
        if match:
            self.previous = (peak, phase, False)
            return "merged", match[0], busy
        if self.previous is not None and self.previous[:2] == (peak, phase) and self.previous[2]:
            return "repeat", None, busy
        free = [a for a in range(len(self.holders)) if a not in busy]
        if free:
            self.holders[free[0]] = start(free[0])
            self.previous = (peak, phase, False)
            return "assigned", free[0], busy
        self.previous = (peak, phase, True)
        return "dropped", None, busy


class CfrModel:
    def __init__(self, fine_allocators=FINE_ALLOCATORS, rsqrt_base=RSQRT_BASE, rsqrt_delta=RSQRT_DELTA,
                 interp=INTERP):
        if not 2 <= fine_allocators <= 4:
            raise ModelError("FINE_ALLOCATORS must be 2 to 4")
        self.fine_allocators = fine_allocators
        self.rsqrt_base = rsqrt_base
        self.rsqrt_delta = rsqrt_delta
        self.interp = interp
        self.table_count = COARSE_ALLOCATORS + fine_allocators
        self.check_constants()

    def check_constants(self):
        if not 1 <= COARSE_THRESHOLD_LAG < COARSE_ASSIGN_LAG:
            raise ModelError("coarse threshold lag must precede the coarse assignment")
        if not 5 <= FINE_THRESHOLD_LAG < FINE_ASSIGN_LAG:
            raise ModelError("fine threshold lag must precede the fine assignment")
        if COARSE_CUT_LAG - COARSE_CENTRE <= COARSE_ASSIGN_LAG:
            raise ModelError("coarse pulse would start before its assignment")
        if FINE_CUT_LAG - FINE_CENTRE - 1 <= FINE_ASSIGN_LAG:
            raise ModelError("fine pulse from the older slot would start before its assignment")

    # Register map

    def decode(self, addr):
        if addr & 3:
            return None
        if addr in (ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_COARSE_THRESHOLD, ADDR_FINE_THRESHOLD,
                    ADDR_COUNTER_CLEAR, ADDR_CONFIG) or addr in COUNTER_ADDRESSES:
            return ("register", addr)
        if ADDR_COARSE_TABLE <= addr < ADDR_COARSE_TABLE + 0x800:
            return ("table", (addr - ADDR_COARSE_TABLE) >> 10, (addr >> 2) & 255)
        if ADDR_FINE_TABLE <= addr < ADDR_FINE_TABLE + 0x400 * self.fine_allocators:
            return ("table", COARSE_ALLOCATORS + ((addr - ADDR_FINE_TABLE) >> 10), (addr >> 2) & 255)
        return None

    def access(self, epoch, write, addr, data, hsize):
        # Counter and status reads are resolved after the datapath has run
        if hsize != 2:
            return True, None
        target = self.decode(addr)
        if target is None:
            return True, None
        stop = epoch.stop()
        bypass = epoch.bypass.current()
        if target[0] == "table":
            if not bypass:
                return True, None
            table, tap = target[1], target[2]
            tables = epoch.table_versions[-1][1]
            if write:
                if epoch.table_versions[-1][0] != stop:
                    tables = [list(entry) for entry in tables]
                    epoch.table_versions.append((stop, tables))
                tables[table][tap] = data & 0xFFFFFFFF
                return False, None
            return False, tables[table][tap]
        register = target[1]
        if write:
            if register == ADDR_CONTROL:
                value = data & 1
                if value and not bypass:
                    epoch.clear_stops.append(stop)
                epoch.bypass.write(stop, value)
            elif register == ADDR_COARSE_THRESHOLD:
                epoch.coarse_threshold.write(stop, data & 0xFFFF)
            elif register == ADDR_FINE_THRESHOLD:
                epoch.fine_threshold.write(stop, data & 0xFFFF)
            elif register == ADDR_COUNTER_CLEAR:
                epoch.counter_clears.append(stop)
            return False, None
        if register == ADDR_ID:
            return False, ID_VALUE
        if register == ADDR_CONTROL:
            return False, bypass
        if register == ADDR_COARSE_THRESHOLD:
            return False, epoch.coarse_threshold.current()
        if register == ADDR_FINE_THRESHOLD:
            return False, epoch.fine_threshold.current()
        if register == ADDR_COUNTER_CLEAR:
            return False, 0
        if register == ADDR_CONFIG:
            return False, self.fine_allocators
        if register == ADDR_STATUS:
            return False, ("status", stop, bypass)
        return False, ("counter", stop, COUNTER_ADDRESSES[register], len(epoch.counter_clears))

    # Command stream

    def run(self, commands):
        result = Result()
        tables = [[None] * 256 for _ in range(self.table_count)]
        epoch = Epoch(0, tables)
        result.epochs.append(epoch)
        ready_wait = None
        pending = []
        for index, item in enumerate(commands):
            op = item["op"]
            if op == "comment":
                continue
            if op == OP_SAMPLE:
                epoch.samples.append(item["data"] & 0xFFFFFFFF)
                epoch.gap_free.append(item.get("gap_free", 0))
                if ready_wait is not None:
                    ready_wait += 1
            elif op == OP_STOP:
                if ready_wait is not None:
                    ready_wait += item["cycles"]
            elif op in (OP_WRITE, OP_READ):
                write = op == OP_WRITE
                if ready_wait is not None and ready_wait < CORE_READY_CYCLES:
                    if ready_wait:
                        raise ModelError("command %d: access %d cycles after a core reset may or may not find "
                                         "the core ready" % (index, ready_wait))
                    result.responses[index] = (True, None)
                    ready_wait = None
                    continue
                ready_wait = None
                error, value = self.access(epoch, write, item["addr"], item.get("data", 0), item.get("hsize", 2))
                result.responses[index] = (error, value)
                if isinstance(value, tuple):
                    pending.append((index, epoch, value))
            elif op == OP_CORE_RESET or (op == OP_SCENARIO and item["number"] == SCENARIO_CORE_RESET_WRITE):
                if op == OP_SCENARIO:
                    target = self.decode(item["addr"])
                    if target is None or target[0] != "register":
                        raise ModelError("command %d: scenario 2 must write a core register" % index)
                    result.responses[index] = (None, None)
                    ready_wait = None
                else:
                    if item["cycles"] < RESET_MIN_CYCLES:
                        raise ModelError("command %d: core reset shorter than %d cycles" % (index, RESET_MIN_CYCLES))
                    ready_wait = 0
                epoch = Epoch(len(result.epochs), epoch.table_versions[-1][1])
                result.epochs.append(epoch)
            elif op == OP_FABRIC_RESET:
                pass
            elif op == OP_SCENARIO and item["number"] == SCENARIO_FABRIC_RESET_READ:
                error, value = self.access(epoch, False, item["addr"], 0, 2)
                if error:
                    raise ModelError("command %d: scenario 1 read must be legal" % index)
                error, value = self.access(epoch, True, (item["addr"] + 4) & 0xFFFF, item["data"], 2)
                if error:
                    raise ModelError("command %d: scenario 1 write must be legal" % index)
                result.responses[index] = (False, item["data"] & 0xFFFFFFFF)
            elif op == OP_SCENARIO and item["number"] == SCENARIO_RESET_SWEEP:
                # Sweep ends after core resets with the coarse threshold written and read back
                if item["addr"] != 0x000C:
                    raise ModelError("command %d: scenario 3 must name the coarse threshold" % index)
                epoch = Epoch(len(result.epochs), epoch.table_versions[-1][1])
                result.epochs.append(epoch)
                error, value = self.access(epoch, True, item["addr"], item["data"], 2)
                result.responses[index] = (False, item["data"] & 0xFFFF)
                ready_wait = None
            elif op == OP_SCENARIO:
                raise ModelError("command %d: scenario %d has no model" % (index, item["number"]))
            elif op == OP_END:
                break
        for epoch in result.epochs:
            self.compute(epoch)
        for index, epoch, value in pending:
            result.responses[index] = (False, self.late_read(epoch, value))
        return result

    def late_read(self, epoch, value):
        if value[0] == "status":
            return self.status(epoch, value[1], value[2])
        stop, name, clears_before = value[1], value[2], value[3]
        since = epoch.counter_clears[clears_before - 1] if clears_before else -(1 << 40)
        count = 0
        for event in epoch.coarse_peaks + epoch.fine_reports:
            if since < event["step"] <= stop and event.get("counter") == name:
                count += 1
        return count & 0xFFFF

    def status(self, epoch, stop, bypass):
        bits = bypass
        for stage, offset, allocators in (("coarse", 1, COARSE_ALLOCATORS), ("fine", 4, self.fine_allocators)):
            lag = COARSE_CUT_LAG if stage == "coarse" else FINE_CUT_LAG
            for allocator in range(allocators):
                state = 0
                for pulse in epoch.pulses:
                    if pulse.stage != stage or pulse.allocator != allocator or pulse.step > stop:
                        continue
                    if pulse.cut is not None and pulse.cut <= stop:
                        continue
                    end = pulse.span()[1] + lag
                    if pulse.step + STATUS_MARGIN <= stop <= end - STATUS_MARGIN:
                        state = 1
                        break
                    if stop <= end + STATUS_MARGIN:
                        state = None
                if state is None:
                    return None
                bits |= state << (offset + allocator)
        return bits

    # Datapath

    def compute(self, epoch):
        count = len(epoch.samples)
        values = [unpack(word) for word in epoch.samples]
        powers = [i * i + q * q for i, q in values]
        clear_stops = sorted(epoch.clear_stops)

        def clears_between(first_step, before_step):
            for stop in clear_stops:
                if first_step <= stop < before_step:
                    return stop
            return None

        def expire(holders, step):
            for allocator, pulse in enumerate(holders):
                if pulse is not None and pulse.cut is None:
                    pulse.cut = clears_between(pulse.step, step)
                if pulse is not None and pulse.cleared_before(step):
                    holders[allocator] = None

        # Coarse peaks and assignment
        coarse_pulses = []
        holders = [None] * COARSE_ALLOCATORS
        for n in range(count):
            step = n + COARSE_ASSIGN_LAG
            if step > count - 1:
                break
            threshold_step = n + COARSE_THRESHOLD_LAG
            threshold = epoch.coarse_threshold.at_step(threshold_step)
            previous = powers[n - 1] if n else 0
            if not (powers[n] > threshold * threshold and powers[n] >= previous and powers[n] > powers[n + 1]):
                continue
            weight_value = peak_weight(values[n][0], values[n][1], threshold, self.rsqrt_base, self.rsqrt_delta)
            event = {"n": n, "power": powers[n], "threshold": threshold, "threshold_step": threshold_step,
                     "weight": weight_value, "step": step, "allocator": None}
            epoch.coarse_peaks.append(event)
            expire(holders, step)
            event["busy"] = [pulse.peak if pulse is not None else None for pulse in holders]
            if epoch.bypass.at_step(step):
                event["outcome"] = "bypass"
                continue
            free = [allocator for allocator, pulse in enumerate(holders)
                    if pulse is None or n >= pulse.peak + COARSE_TAPS]
            if free:
                allocator = free[0]
                pulse = Pulse("coarse", allocator, n, 0, weight_value, step, epoch.tables_at_step(step)[allocator])
                holders[allocator] = pulse
                coarse_pulses.append(pulse)
                event.update(outcome="assigned", allocator=allocator, counter="coarse_peaks")
            else:
                event.update(outcome="dropped", counter="coarse_drops")
        sums_i = [0] * count
        sums_q = [0] * count
        for pulse in coarse_pulses:
            if pulse.cut is None:
                pulse.cut = clears_between(pulse.step, 1 << 40)
            self.add_pulse(pulse, sums_i, sums_q, count)
        epoch.pulses.extend(coarse_pulses)

        # Coarse combine
        coarse = []
        for n in range(count):
            raw_i = values[n][0] - sums_i[n]
            raw_q = values[n][1] - sums_q[n]
            if raw_i != sat(raw_i, 16) or raw_q != sat(raw_q, 16):
                epoch.coarse_saturations.append((n, raw_i, raw_q))
            coarse.append((sat(raw_i, 16), sat(raw_q, 16)))
        epoch.coarse = coarse

        # Interpolated points, zero before sample 0
        first = -8
        last = count - 5

        def coarse_at(n):
            return coarse[n] if n >= 0 else (0, 0)

        points = {}
        power_rows = {}
        for n in range(first, last + 1):
            window = [coarse_at(n - 3 + j) for j in range(8)]
            points[n] = [coarse_at(n)] + [interpolate(window, self.interp[phase]) for phase in range(3)]
            power_rows[n] = [i * i + q * q for i, q in points[n]]

        def candidates(n):
            threshold = epoch.fine_threshold.at_step(n + FINE_THRESHOLD_LAG)
            row = power_rows[n]
            before = power_rows[n - 1][3] if n > first else 0
            following = coarse_at(n + 1)
            after = following[0] * following[0] + following[1] * following[1]
            flags = []
            for phase in range(4):
                left = row[phase - 1] if phase else before
                right = row[phase + 1] if phase < 3 else after
                flags.append(row[phase] > threshold * threshold and row[phase] >= left and row[phase] > right)
            return flags, threshold

        # Fine reports and assignment
        assigner = FineAssigner(self.fine_allocators)
        fine_pulses = []
        flags = {}
        for n in range(first + 1, last + 1):
            step = n + FINE_ASSIGN_LAG
            if step > count - 1:
                break
            for m in (n - 1, n):
                if m not in flags:
                    flags[m] = candidates(m)
            powers_window = power_rows[n - 1] + power_rows[n]
            best = pick_report(powers_window, flags[n - 1][0] + flags[n][0])
            expire(assigner.holders, step)
            if clears_between(step - 1, step) is not None:
                assigner.clear()
            if best is None:
                assigner.no_report()
                continue
            older = best < 4
            peak = n - 1 if older else n
            phase = best % 4
            threshold = flags[peak][1]
            point = points[peak][phase]
            weight_value = peak_weight(point[0], point[1], threshold, self.rsqrt_base, self.rsqrt_delta)
            event = {"n": n, "peak": peak, "phase": phase, "older": older, "power": powers_window[best],
                     "threshold": threshold, "threshold_step": peak + FINE_THRESHOLD_LAG, "point": point,
                     "weight": weight_value, "step": step, "allocator": None}
            epoch.fine_reports.append(event)
            if epoch.bypass.at_step(step):
                event["outcome"] = "bypass"
                assigner.clear_previous()
                continue

            def start(allocator):
                pulse = Pulse("fine", allocator, peak, phase, weight_value, step,
                              epoch.tables_at_step(step)[COARSE_ALLOCATORS + allocator])
                fine_pulses.append(pulse)
                return pulse

            outcome, allocator, busy = assigner.decide(n, peak, phase, start)
            event.update(outcome=outcome, allocator=allocator,
                         busy=[(assigner.holders[a].peak, assigner.holders[a].phase) for a in busy],
                         free_for_newer=[a for a in busy if n >= assigner.holders[a].peak + FINE_TAPS])
            if outcome in FineAssigner.COUNTERS:
                event["counter"] = FineAssigner.COUNTERS[outcome]
        sums_i = [0] * count
        sums_q = [0] * count
        for pulse in fine_pulses:
            if pulse.cut is None:
                pulse.cut = clears_between(pulse.step, 1 << 40)
            self.add_pulse(pulse, sums_i, sums_q, count)
        epoch.pulses.extend(fine_pulses)

        # Fine combine and output
        fine = []
        for n in range(count):
            raw_i = coarse[n][0] - sums_i[n]
            raw_q = coarse[n][1] - sums_q[n]
            if raw_i != sat(raw_i, 16) or raw_q != sat(raw_q, 16):
                epoch.output_saturations.append((n, raw_i, raw_q))
            fine.append((sat(raw_i, 16), sat(raw_q, 16)))
        epoch.fine = fine
        epoch.outputs = [pack(*fine[k - LATENCY]) if k >= LATENCY else 0 for k in range(count)]

    def add_pulse(self, pulse, sums_i, sums_q, count):
        first, last = pulse.span()
        last = min(pulse.last_index(), count - 1)
        base = pulse.phase * FINE_TAPS if pulse.stage == "fine" else 0
        for index in range(max(first, 0), last + 1):
            word = pulse.table[base + index - first]
            if word is None:
                raise ModelError("%s allocator %d reads an unloaded table word %d" %
                                 (pulse.stage, pulse.allocator, base + index - first))
            product_i, product_q = pulse_product(word, *pulse.weight)
            sums_i[index] += product_i
            sums_q[index] += product_q


def response_fields(model_response):
    error, value = model_response
    if error:
        return {"expect_error": 1, "no_compare": 1, "expect_data": 0}
    if value is None:
        return {"expect_error": 0, "no_compare": 1, "expect_data": 0}
    return {"expect_error": 0, "no_compare": 0, "expect_data": value}


def fill_responses(commands, result):
    for index, item in enumerate(commands):
        if item["op"] in (OP_WRITE, OP_READ) and index in result.responses:
            fields = response_fields(result.responses[index])
            item["expect_error"] = fields["expect_error"]
            if item["op"] == OP_READ:
                item["no_compare"] = fields["no_compare"]
                item["expect_data"] = fields["expect_data"]


def check_stimulus(commands, result):
    problems = []
    for index, item in enumerate(commands):
        if item["op"] not in (OP_WRITE, OP_READ) or index not in result.responses:
            continue
        fields = response_fields(result.responses[index])
        if item.get("expect_error", 0) != fields["expect_error"]:
            problems.append("command %d: stimulus expects error %d, model gives %d" %
                            (index, item.get("expect_error", 0), fields["expect_error"]))
        if item["op"] == OP_READ and not fields["no_compare"]:
            if item.get("no_compare") or item.get("expect_data") != fields["expect_data"]:
                problems.append("command %d: stimulus expects %08x, model gives %08x" %
                                (index, item.get("expect_data", 0), fields["expect_data"]))
    return problems


# Self test

def self_test(perturb_rsqrt=None, perturb_interp=None):
    base = list(RSQRT_BASE)
    delta = list(RSQRT_DELTA)
    interp = [list(row) for row in INTERP]
    if perturb_rsqrt is not None:
        base[perturb_rsqrt] += 1
        print("self test: rsqrt base[%d] perturbed to %d" % (perturb_rsqrt, base[perturb_rsqrt]))
    if perturb_interp is not None:
        interp[perturb_interp[0] - 1][perturb_interp[1]] += 1
        print("self test: interpolator phase %d tap %d perturbed" % perturb_interp)
    failures = []

    def expect(name, got, wanted):
        if got != wanted:
            failures.append("%s: got %r, expected %r" % (name, got, wanted))
            print("  FAIL %s: got %r, expected %r" % (name, got, wanted))

    print("self test: tables against their formulas")
    for problem in check_tables(base, delta, interp):
        failures.append(problem)
        print("  FAIL " + problem)
    expect("base[0]", base[0], 32768)
    expect("last segment end", base[63] - delta[63], 16384)
    for power in (1, 2, 3, 1 << 30, (1 << 30) - 1, 1 << 31, (1 << 31) - 1, 0x5A5A5A5, 12345678):
        root, shift = rsqrt(power, base, delta)
        if not 16384 < root <= 32768:
            failures.append("rsqrt(%d) root %d out of range" % (power, root))
        estimate = root * 2.0 ** (shift - 15)
        exact = 1 / math.sqrt(power * 2.0 ** -30)
        if abs(estimate / exact - 1) > 3e-4:
            failures.append("rsqrt(%d) error %.2e" % (power, estimate / exact - 1))
            print("  FAIL rsqrt(%d) relative error %.2e" % (power, estimate / exact - 1))

    print("self test: reciprocal square root known values")
    expect("rsqrt(2^31)", rsqrt(1 << 31, base, delta), (23170, 0))
    expect("rsqrt(2^30)", rsqrt(1 << 30, base, delta), (32768, 0))
    expect("rsqrt(1)", rsqrt(1, base, delta), (32768, 15))
    expect("rsqrt(3 << 29)", rsqrt(3 << 29, base, delta), (26755, 0))
    expect("rsqrt(0x7FFFFFFF)", rsqrt(0x7FFFFFFF, base, delta), (23171, 0))
    expect("rsqrt(0x3FFFFFFF)", rsqrt(0x3FFFFFFF, base, delta), (16385, 1))

    print("self test: rounding ties")
    for value, shift, wanted in ((3, 1, 2), (5, 1, 2), (-3, 1, -2), (-5, 1, -2), (1, 1, 0), (-1, 1, 0),
                                 (7, 1, 4), (0x80000, 20, 0), (0x180000, 20, 2), (-0x80000, 20, 0),
                                 (-0x180000, 20, -2), (0x80001, 20, 1), (-0x80001, 20, -1), (1024, 11, 0),
                                 (3072, 11, 2), (6144, 12, 2), (8192, 14, 0), (24576, 14, 2), (9, 0, 9)):
        expect("rhe(%d, %d)" % (value, shift), rhe(value, shift), wanted)

    print("self test: saturation points")
    expect("sat(32768, 16)", sat(32768, 16), 32767)
    expect("sat(-32769, 16)", sat(-32769, 16), -32768)
    expect("sat(2048, 12)", sat(2048, 12), 2047)
    expect("sat(-2049, 12)", sat(-2049, 12), -2048)
    expect("weight gain 0.5", weight(16384, 0, 8192, 32768, 1), (512, 0))
    expect("weight top clamp", weight(32767, -32768, 0, 23170, 0), (2047, -2048))
    expect("weight threshold above sample", weight(100, 0, 65535, 32768, 15), (0, 0))
    expect("weight of full scale", peak_weight(-32768, -32768, 16384, base, delta), (-1324, -1324))
    expect("product top clamp", pulse_product(pack(-32768, 0), -2048, 0), (32767, 0))
    expect("product cross terms", pulse_product(pack(16384, 16384), 1024, 1024), (0, 16384))
    expect("product tie", pulse_product(pack(1, 0), 1024, 3072), (0, 2))
    expect("interpolated tie", interpolate([(0, 0)] * 3 + [(1, 3)] + [(0, 0)] * 4, [0, 0, 0, 8192, 0, 0, 0, 0]),
           (0, 2))
    alternating = [(32767, -32768) if coefficient > 0 else (-32768, 32767) for coefficient in INTERP[1]]
    expect("interpolated clamp", interpolate(alternating, interp[1]), (32767, -32768))

    print("self test: coarse detection")
    model = CfrModel(3, base, delta, interp)

    def stream(samples, writes, stop, late=(), late_stop=None):
        commands = [command(OP_WRITE, addr=ADDR_COARSE_TABLE + 4 * tap, data=pack(100, -50)) for tap in range(512)]
        for index, word in enumerate(samples):
            if index == stop:
                commands.extend(writes)
            if index == late_stop:
                commands.extend(late)
            commands.append(command(OP_SAMPLE, data=word))
        return model.run(commands).epochs[0]

    configure = [command(OP_WRITE, addr=ADDR_COARSE_THRESHOLD, data=100),
                 command(OP_WRITE, addr=ADDR_CONTROL, data=0)]
    ramp = [0, 1000, 5000, 5000, 1000, 0, 100, 99, 100, 101, 0] + [0] * 40
    epoch = stream(ramp, configure, 0)
    expect("plateau and threshold peaks", [event["n"] for event in epoch.coarse_peaks], [3, 9])
    epoch = stream([3000, 10] + [0] * 40, configure, 0)
    expect("peak at sample 0", [event["n"] for event in epoch.coarse_peaks], [0])

    print("self test: coarse assignment")
    spikes = [0] * 900
    for position in (300, 400, 500, 556, 557 + 60):
        spikes[position] = pack(9000, -3000)
    epoch = stream(spikes, configure, 0)
    expect("coarse outcomes", [(e["n"], e["outcome"], e["allocator"]) for e in epoch.coarse_peaks],
           [(300, "assigned", 0), (400, "assigned", 1), (500, "dropped", None), (556, "assigned", 0),
            (617, "dropped", None)])
    product = pulse_product(pack(100, -50), *peak_weight(9000, -3000, 100, base, delta))
    expect("coarse combine", epoch.coarse[300 - 128], (-product[0], -product[1]))

    print("self test: threshold carried with the peak")
    pulse = [0] * 200 + [pack(12000, 5000)] + [0] * 300
    late = [command(OP_WRITE, addr=ADDR_COARSE_THRESHOLD, data=9000)]
    epoch = stream(pulse, configure, 0, late, 200 + COARSE_THRESHOLD_LAG + 1)
    expect("old threshold after detection", [(e["n"], e["threshold"]) for e in epoch.coarse_peaks], [(200, 100)])
    epoch = stream(pulse, configure, 0, late, 200 + COARSE_THRESHOLD_LAG)
    expect("new threshold before detection", [(e["n"], e["threshold"]) for e in epoch.coarse_peaks], [(200, 9000)])

    print("self test: bypass cut")
    cut = [command(OP_WRITE, addr=ADDR_CONTROL, data=1), command(OP_WRITE, addr=ADDR_CONTROL, data=0)]
    stop = 200 + COARSE_CUT_LAG - COARSE_CENTRE + 50
    kept = stream(pulse, configure, 0).coarse
    epoch = stream(pulse, configure, 0, cut, stop + 1)
    last = stop - COARSE_CUT_LAG
    expect("contribution kept", epoch.coarse[last] == kept[last] != (0, 0), True)
    expect("contribution cut", epoch.coarse[last + 1], (0, 0))
    expect("cut pulse counted once", [e["outcome"] for e in epoch.coarse_peaks], ["assigned"])

    print("self test: fine report choice")
    expect("largest candidate", pick_report([5, 9, 2, 9, 1, 9, 0, 0], [1, 0, 0, 1, 0, 1, 0, 0]), 3)
    expect("older slot wins a tie", pick_report([0, 0, 0, 7, 7, 0, 0, 0], [0, 0, 0, 1, 1, 0, 0, 0]), 3)
    expect("no candidate", pick_report([1] * 8, [0] * 8), None)

    print("self test: fine assignment")
    reports = [(100, 100, 1), (101, 100, 1), (110, 110, 2), (111, 110, 2), (120, 120, 0), (121, 120, 1),
               (163, 163, 3), (164, 163, 3), (165, 164, 0), (175, 175, 0)]
    expect("fine outcomes", assign_sequence(reports, 3),
           ["assigned 0", "merged 0", "assigned 1", "merged 1", "assigned 2", "dropped", "dropped",
            "repeat", "assigned 0", "assigned 1"])

    print("self test: bypass, forcing and epochs")
    words = [pack(n * 7 - 300, 1000 - n) for n in range(LATENCY + 20)]
    commands = [command(OP_SAMPLE, data=word) for word in words]
    commands += [command(OP_CORE_RESET, cycles=16, running=1)] + commands[:LATENCY + 3]
    result = model.run(commands)
    expect("epochs", len(result.epochs), 2)
    expect("forced zeros", result.epochs[1].outputs[:LATENCY], [0] * LATENCY)
    expect("bypass output", result.epochs[0].outputs[LATENCY:], words[:20])
    expect("boundary word", result.expected_words()[LATENCY + 20], 1 << 60)

    print("self test: register map")
    checks = [(ADDR_ID, 2, ID_VALUE, False), (ADDR_CONTROL, 2, 1, False), (ADDR_STATUS, 2, 1, False),
              (ADDR_COARSE_THRESHOLD, 2, 0xFFFF, False), (ADDR_CONFIG, 2, 3, False), (0x001C, 2, None, True),
              (0x8004, 2, None, True), (0x0006, 2, None, True), (ADDR_CONTROL, 1, None, True),
              (0x2C00, 2, None, True), (0x13FC, 2, None, False)]
    commands = [command(OP_READ, addr=addr, hsize=hsize) for addr, hsize, _, _ in checks]
    result = model.run(commands)
    for index, (addr, hsize, value, error) in enumerate(checks):
        expect("read %04x size %d" % (addr, hsize), result.responses[index], (error, value))

    if failures:
        print("self test: FAIL (%d)" % len(failures))
        return 1
    print("self test: PASS")
    return 0


class Holder:
    def __init__(self, peak, phase):
        self.peak = peak
        self.phase = phase


def assign_sequence(reports, allocators):
    assigner = FineAssigner(allocators)
    outcomes = []
    for n, peak, phase in reports:
        outcome, allocator, busy = assigner.decide(n, peak, phase, lambda a: Holder(peak, phase))
        outcomes.append(outcome if allocator is None or outcome == "repeat" else "%s %d" % (outcome, allocator))
    return outcomes


def main():
    parser = argparse.ArgumentParser(description="CFR reference model")
    parser.add_argument("stimulus", nargs="?", help="stimulus.hex to run")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--perturb-rsqrt", type=int, metavar="INDEX")
    parser.add_argument("--perturb-interp", metavar="PHASE,TAP")
    parser.add_argument("--fine-allocators", type=int, default=FINE_ALLOCATORS)
    parser.add_argument("--expected", help="compare the model's outputs with this expected.hex")
    parser.add_argument("--write", help="write the model's outputs to this file")
    arguments = parser.parse_args()

    if arguments.self_test:
        interp = None
        if arguments.perturb_interp:
            interp = tuple(int(part) for part in arguments.perturb_interp.split(","))
        return self_test(arguments.perturb_rsqrt, interp)
    if not arguments.stimulus:
        parser.error("give a stimulus file or --self-test")

    # Run the stimulus
    commands = [decode_command(word) for word in read_hex(arguments.stimulus)]
    print("model: %d commands from %s" % (len(commands), arguments.stimulus))
    result = CfrModel(arguments.fine_allocators).run(commands)
    words = result.expected_words()
    print("model: %d epochs, %d expected words" % (len(result.epochs), len(words)))
    status = 0
    for problem in check_stimulus(commands, result):
        print("model: " + problem)
        status = 1

    if arguments.write:
        with open(arguments.write, "w") as handle:
            handle.write("// Model output for %s\n" % arguments.stimulus)
            for word in words:
                handle.write("%016x\n" % word)
        print("model: wrote %s" % arguments.write)
    if arguments.expected:
        reference = read_hex(arguments.expected)
        if reference != words:
            first = next((i for i, (a, b) in enumerate(zip(reference, words)) if a != b),
                         min(len(reference), len(words)))
            print("model: %s differs at word %d" % (arguments.expected, first))
            status = 1
        else:
            print("model: matches %s" % arguments.expected)
    print("model: %s" % ("FAIL" if status else "PASS"))
    return status


if __name__ == "__main__":
    sys.exit(main())
