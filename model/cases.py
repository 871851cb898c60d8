#!/usr/bin/env python3
"""Guastalla-EC test vectors

Vector format
=============

Every case is a folder tests/cases/NAME/ of plain text files. The first line of
every file is a header of the form

    # N records, written by model/cases.py (python3 model/cases.py or make vectors)

where N is the number of records that follow, one per line. Read the header with
$fgets and take N with $sscanf(line, "# %d", n). Samples and cycles are signed
decimal, register addresses are 3 hex digits and data and masks 8 hex digits.

A case runs as one or more phases, P = 0, 1, ... Every phase has its own
start-of-traffic point, taken once its setup operations have completed. Cycle c
of a phase is the c-th clk edge after that point, and a stream record at cycle c
is captured by the input register at that edge. Before the next phase starts,
wait for the outputs to drain and at least 40 cycles after the last stream
record. Phases without a core reset between them continue the same state (frame
and sample numbers, history, coefficients, staged halves).

case.txt
    one record per phase: the number of candidates of that phase (1 when no
    in-traffic access has an uncertain effective frame)

setup_P.txt, final_P_K.txt
    register operations "op addr data mask", run in order. setup_P runs before
    the phase's traffic, final_P_K after it, once the outputs have drained or
    the core reset of the phase has ended and the port acknowledges again.

ops_P.txt
    in-traffic operations "cycle op addr data mask". Start the access at the
    first cfg_clk edge at or after clk cycle `cycle` of the phase. The
    operations of a phase are at least 150 cycles apart.

rx_P.txt, echo_P.txt, adj_P.txt
    stream samples "cycle i q", one valid pulse each, in cycle order. Early
    valids are included and the model drops them as the design must.

out_P_K.txt
    expected outputs "i q", in order, one per accepted received sample. After a
    core reset the outputs seen must be a prefix of this list, because frames
    still in the pipeline are lost.

candidates_P.txt
    information only: "K frame frame ..." gives, for candidate K, the frame from
    which each windowed operation of the phase takes effect.

Operation codes
---------------

    op  meaning
    0   read, check (rdata & mask) == (data & mask); mask 0 checks nothing
    1   write data
    2   configuration reset: pulse cfg_rst_n with the port idle (fields 0)
    3   core reset: pulse rst_n at that cycle (ops_P only, last record). The
        stream files of the phase end before that cycle.

Phase 0, and every phase that follows a core reset, starts its setup with a read
of ID. It is acknowledged only after initialization, and it fails at once on
vectors generated for another lane count.

Candidates
----------

The generator assumes that an in-traffic access reaches the core between 20
and 110 clk cycles after its cycle. A register write then takes effect at the
next frame start. A coefficient access that reaches a macro takes the spare slot
of the frame running at that time, or an idle edge between frames. Where the
outcome depends on the frame, the operation is windowed: the generator writes
one expectation (out_P_K, final_P_K) for every distinct outcome. Keep every
candidate that matches all outputs so far; at least one must survive to the end
of the phase, and its final operations must match. Reads whose data depends on
the candidate have mask 0. Accesses that are not windowed have been checked to
give the same result at every point of their window. All candidates of a phase
end in the same core state, except in the last phase.
"""

import argparse
import copy
import itertools
import os
import re
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import guastalla_model as gm

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
HEADER = "# %d records, written by model/cases.py (python3 model/cases.py or make vectors)\n"

READ = 0
WRITE = 1
CONFIG_RESET = 2
CORE_RESET = 3
FULL = 0xFFFFFFFF

# An access started at cycle X reaches the core between X + WINDOW_START and
# X + WINDOW_CYCLES. The start is one cfg_clk period of 22.5 clk cycles for the
# port's input register. The end covers three cfg_clk periods, the synchronizers
# and a frame's wait for the spare slot, with margin.
WINDOW_START = 20
WINDOW_CYCLES = 110
MIN_OP_SPACING = WINDOW_CYCLES + 40
MAX_CANDIDATES = 100

# A frame occupies the coefficient macro from E1 to E12, and the frame start
# gives one cycle of notice before E1.
FRAME_BUSY_CYCLES = 13


class Random:
    """xorshift64*, so vectors do not depend on the Python version."""

    def __init__(self, seed):
        self.state = (seed * 0x9E3779B97F4A7C15 + 1) & (2 ** 64 - 1) or 1

    def next(self):
        x = self.state
        x ^= x >> 12
        x ^= (x << 25) & (2 ** 64 - 1)
        x ^= x >> 27
        self.state = x
        return (x * 0x2545F4914F6CDD1D) & (2 ** 64 - 1)

    def below(self, n):
        return (self.next() >> 11) % n

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def chance(self, percent):
        return self.below(100) < percent

    def sample(self, bits, extreme_percent=10):
        low = -(1 << (bits - 1))
        high = (1 << (bits - 1)) - 1
        if self.chance(extreme_percent):
            return (low, high, low + 1, high - 1, 0, -1)[self.below(6)]
        return self.between(low, high)

    def pair(self, bits, extreme_percent=10):
        return (self.sample(bits, extreme_percent), self.sample(bits, extreme_percent))


class Operation:
    def __init__(self, op, addr=0, data=0, mask=FULL, cycle=None, windowed=False):
        self.op = op
        self.addr = addr
        self.data = data & FULL
        self.mask = mask & FULL
        self.cycle = cycle
        self.windowed = windowed


def read(addr, mask=FULL):
    return Operation(READ, addr, 0, mask)


def write(addr, data):
    return Operation(WRITE, addr, data, 0)


def config_reset():
    return Operation(CONFIG_RESET, mask=0)


def at(cycle, operation, windowed=False):
    operation.cycle = cycle
    operation.windowed = windowed
    return operation


def coefficient(lane, word, half):
    return gm.coefficient_address(lane, word, half)


def load_word(lane, word, value):
    return [write(coefficient(lane, word, 0), value[0]), write(coefficient(lane, word, 1), value[1])]


def check_word(lane, word):
    return [read(coefficient(lane, word, 0)), read(coefficient(lane, word, 1))]


def check_registers():
    return [read(addr) for addr in range(gm.ADDR_CONTROL, gm.ADDR_PORT_STATUS + 1)]


class Phase:
    def __init__(self):
        self.setup = []
        self.streams = {stream: [] for stream in gm.STREAMS}
        self.ops = []
        self.final = []


class Case:
    def __init__(self, name, echo_lanes, adj_lanes):
        self.name = name
        self.echo_lanes = echo_lanes
        self.adj_lanes = adj_lanes
        self.lanes = echo_lanes + adj_lanes
        self.phases = []

    def phase(self, after_core_reset=False):
        phase = Phase()
        if not self.phases or after_core_reset:
            phase.setup.append(read(gm.ADDR_ID))
        self.phases.append(phase)
        return phase


# Running a phase against the model

def accepted_frames(rx):
    """Capture cycles of the received samples that the early-valid rule keeps."""
    cycles = []
    for cycle, _, _ in rx:
        if not cycles or cycle - cycles[-1] >= gm.SAMPLE_PERIOD:
            cycles.append(cycle)
    return cycles


def reaches_core(operation):
    return operation.op in (READ, WRITE)


def is_coefficient(addr):
    return gm.ADDR_COEFFICIENT <= addr < gm.ADDR_COEFFICIENT + 64 * 8


def candidate_points(operation, frames):
    """Points (position, slot) at which an in-traffic access may reach the core.

    Position p is the p-th frame of the phase. A point without slot applies the
    access between frames p - 1 and p, one with slot makes it in the spare slot
    of frame p. The access reaches the core at some cycle in (start, end].
    """
    start = operation.cycle + WINDOW_START
    end = operation.cycle + WINDOW_CYCLES
    count = len(frames)
    points = set()

    # Register writes take effect at the next frame start
    if not is_coefficient(operation.addr):
        first = next((p for p in range(count) if frames[p] >= start - 1), count)
        last = next((p for p in range(count) if frames[p] >= end), count)
        return [(p, False) for p in range(first, last + 1)]

    # Coefficient accesses wait for a spare slot while a frame runs
    for position in range(count):
        if start < frames[position] + 12 <= end:
            points.add((position, True))
    for position in range(count + 1):
        idle_from = frames[position - 1] + FRAME_BUSY_CYCLES if position > 0 else None
        idle_to = frames[position] - 1 if position < count else None
        if idle_from is not None and idle_to is not None and idle_from >= idle_to:
            continue
        if (idle_from is None or idle_from <= end) and (idle_to is None or idle_to > start):
            points.add((position, False))
    return sorted(points)


def run_idle(model, operations):
    records = []
    for operation in operations:
        records.append(apply_idle(model, operation))
    return records


def apply_idle(model, operation):
    if operation.op == CONFIG_RESET:
        model.config_reset()
        return (CONFIG_RESET, 0, 0, 0)
    if operation.op == CORE_RESET:
        model.core_reset()
        return (CORE_RESET, 0, 0, 0)
    data = model.access(operation.op == WRITE, operation.addr, operation.data)
    if operation.op == WRITE:
        return (WRITE, operation.addr, operation.data, 0)
    return (READ, operation.addr, data, operation.mask)


def run_traffic(model, phase, points):
    """Run the phase's streams and in-traffic operations with each access at the
    given point. Return the outputs and the read data of every operation."""
    events = []
    for stream in ("echo", "adj"):
        for cycle, part_i, part_q in phase.streams[stream]:
            events.append((cycle, 1, stream, (part_i, part_q)))
    for cycle, part_i, part_q in phase.streams["rx"]:
        events.append((cycle, 2, "rx", (part_i, part_q)))
    reset_cycle = None
    accesses = {}
    for index, operation in enumerate(phase.ops):
        if operation.op == CORE_RESET:
            reset_cycle = operation.cycle
        elif operation.op == CONFIG_RESET:
            events.append((operation.cycle, 0, "config reset", index))
        else:
            accesses.setdefault(points[index], []).append(index)
    events.sort(key=lambda event: (event[0], event[1]))

    position = 0
    outputs = []
    op_data = {}

    def apply_before(position):
        for index in accesses.get((position, False), []):
            op_data[index] = apply_idle(model, phase.ops[index])[2]

    for cycle, _, kind, payload in events:
        if reset_cycle is not None and cycle >= reset_cycle:
            break
        if kind == "config reset":
            model.config_reset()
        elif kind != "rx":
            model.reference(kind, cycle, payload)
        else:
            last = model.last_accepted["rx"]
            if last is not None and cycle - last < gm.SAMPLE_PERIOD:
                model.receive(cycle, payload)
                continue
            apply_before(position)
            slot = accesses.get((position, True), [])
            if len(slot) > 1:
                raise ValueError("two accesses in one spare slot")
            slot_access = None
            if slot:
                operation = phase.ops[slot[0]]
                slot_access = (operation.op == WRITE, operation.addr, operation.data)
            outputs.append(model.receive(cycle, payload, slot_access))
            if slot:
                op_data[slot[0]] = model.slot_read_data
            position += 1
    if reset_cycle is None:
        apply_before(position)
    else:
        model.core_reset()
    return outputs, op_data


def operation_records(phase, op_data):
    records = []
    for index, operation in enumerate(phase.ops):
        if operation.op == READ:
            records.append((operation.cycle, READ, operation.addr, op_data[index], operation.mask))
        elif operation.op == WRITE:
            records.append((operation.cycle, WRITE, operation.addr, operation.data, 0))
        else:
            records.append((operation.cycle, operation.op, 0, 0, 0))
    return records


def run_case(case):
    """Run every phase and candidate. Return per phase the setup records, the
    operation records and a list of candidates (points, outputs, final records)."""
    model = gm.Model(case.echo_lanes, case.adj_lanes)
    results = []
    for phase_index, phase in enumerate(case.phases):
        last_phase = phase_index == len(case.phases) - 1
        setup_records = run_idle(model, phase.setup)
        model.last_accepted = {stream: None for stream in gm.STREAMS}
        check_spacing(case, phase)

        # Find the points of every access
        frames = accepted_frames(phase.streams["rx"])
        point_sets = []
        for operation in phase.ops:
            point_sets.append(candidate_points(operation, frames) if reaches_core(operation) else [None])
        windowed = [index for index, operation in enumerate(phase.ops) if operation.windowed]
        nominal = [points[0] for points in point_sets]

        # Check that the accesses outside windows do not depend on their point
        def trial(points):
            trial_model = copy.deepcopy(model)
            outputs, op_data = run_traffic(trial_model, phase, points)
            final_records = run_idle(trial_model, phase.final)
            checked = [op_data.get(index, 0) & operation.mask
                       for index, operation in enumerate(phase.ops) if operation.op == READ]
            return trial_model, outputs, op_data, final_records, checked

        baseline = trial(nominal)
        for index, operation in enumerate(phase.ops):
            if operation.windowed or not reaches_core(operation):
                continue
            for point in point_sets[index][1:]:
                points = list(nominal)
                points[index] = point
                other = trial(points)
                if not same_result(baseline, other):
                    raise ValueError("%s phase %d: operation %d at cycle %d depends on its frame and must be windowed"
                                     % (case.name, phase_index, index, operation.cycle))

        # Run every combination of windowed points
        combinations = list(itertools.product(*[point_sets[index] for index in windowed]))
        if len(combinations) > MAX_CANDIDATES * 4:
            raise ValueError("%s phase %d: %d combinations" % (case.name, phase_index, len(combinations)))
        candidates = []
        for combination in combinations:
            points = list(nominal)
            for index, point in zip(windowed, combination):
                points[index] = point
            result = trial(points)
            if not any(same_result(result, kept[1]) for kept in candidates):
                candidates.append((points, result))
        if len(candidates) > MAX_CANDIDATES:
            raise ValueError("%s phase %d: %d candidates" % (case.name, phase_index, len(candidates)))

        # Check read data that every candidate must return
        if any(result[4] != candidates[0][1][4] for _, result in candidates):
            raise ValueError("%s phase %d: a read differs between candidates; give it mask 0"
                             % (case.name, phase_index))
        op_data = dict(candidates[0][1][2])

        # Continue from one state, which every candidate must share
        if not last_phase:
            states = [result[0].state() for _, result in candidates]
            if any(state != states[0] for state in states[1:]):
                raise ValueError("%s phase %d: candidates end in different states" % (case.name, phase_index))
        model = candidates[0][1][0]
        results.append((setup_records, operation_records(phase, op_data), frames,
                        [(points, result[1], result[3]) for points, result in candidates]))
    return results, model


def same_result(first, second):
    return first[1:2] + first[3:] == second[1:2] + second[3:] and first[0].state() == second[0].state()


def check_spacing(case, phase):
    cycles = [operation.cycle for operation in phase.ops]
    for earlier, later in zip(cycles, cycles[1:]):
        if later - earlier < MIN_OP_SPACING:
            raise ValueError("%s: operations at cycles %d and %d are too close" % (case.name, earlier, later))
    for operation in phase.ops:
        if operation.op == CORE_RESET and operation is not phase.ops[-1]:
            raise ValueError("%s: a core reset must be the last operation of its phase" % case.name)


# Stimulus

def reference_stream(rng, first, count, period=gm.SAMPLE_PERIOD, bits=10, extreme_percent=10):
    return [(first + period * index,) + rng.pair(bits, extreme_percent) for index in range(count)]


def received_cycles(first, count, period=gm.SAMPLE_PERIOD):
    return [first + period * index for index in range(count)]


def synthesize(rng, cycles, echo, adj, echo_delay, adj_delay, noise=60, gain=1.0):
    """Received samples that carry an echo and a leakage of the references, so
    that adaptation has something to cancel."""
    echo_paths = [(2, 0.9 * gain, -0.4 * gain), (5, -0.5 * gain, 0.3 * gain), (13, 0.2 * gain, 0.2 * gain)]
    adj_paths = [(1, 0.4 * gain, 0.25 * gain), (7, -0.2 * gain, 0.1 * gain)]
    samples = []
    for cycle in cycles:
        total_i = rng.between(-noise, noise)
        total_q = rng.between(-noise, noise)
        for stream, delay, paths in ((echo, echo_delay, echo_paths), (adj, adj_delay, adj_paths)):
            count = sum(1 for entry in stream if entry[0] <= cycle)
            for lag, gain_i, gain_q in paths:
                index = count - 2 - delay - lag
                if index < 0:
                    continue
                _, ref_i, ref_q = stream[index]
                total_i += gain_i * ref_i - gain_q * ref_q
                total_q += gain_i * ref_q + gain_q * ref_i
        samples.append((cycle, gm.saturate(int(round(total_i)), 12), gm.saturate(int(round(total_q)), 12)))
    return samples


def random_received(rng, cycles, extreme_percent=10):
    return [(cycle,) + rng.pair(12, extreme_percent) for cycle in cycles]


def random_word(rng, bits=23, extreme_percent=10):
    return rng.pair(bits, extreme_percent)


def small_word(rng, magnitude=1 << 17):
    return (rng.between(-magnitude, magnitude), rng.between(-magnitude, magnitude))


def configure(phase, control=0, echo_delay=0, adj_delay=0, echo_step=0, adj_step=0):
    phase.setup += [
        write(gm.ADDR_ECHO_DELAY, echo_delay),
        write(gm.ADDR_ADJ_DELAY, adj_delay),
        write(gm.ADDR_ECHO_STEP, echo_step),
        write(gm.ADDR_ADJ_STEP, adj_step),
        write(gm.ADDR_CONTROL, control),
    ]


def step(exponent, enable=True):
    return exponent | (0x100 if enable else 0)


def standard_traffic(rng, phase, frames, echo_delay, adj_delay, first=0, lead=20, echo_offset=-4, adj_offset=3,
                     noise=60, gain=1.0):
    """Back-to-back frames on all three streams, references ahead by `lead` samples."""
    rx_first = first + gm.SAMPLE_PERIOD * lead + 8
    cycles = received_cycles(rx_first, frames)
    echo = reference_stream(rng, rx_first + echo_offset - gm.SAMPLE_PERIOD * lead, lead + frames)
    adj = reference_stream(rng, rx_first + adj_offset - gm.SAMPLE_PERIOD * lead, lead + frames)
    phase.streams["echo"] += echo
    phase.streams["adj"] += adj
    phase.streams["rx"] += synthesize(rng, cycles, echo, adj, echo_delay, adj_delay, noise, gain)
    return cycles


# Scenarios

def case_workload(echo_lanes, adj_lanes):
    case = Case("workload", echo_lanes, adj_lanes)
    rng = Random(1)
    phase = case.phase()
    configure(phase, control=0, echo_delay=7, adj_delay=3, echo_step=step(3), adj_step=step(4))
    standard_traffic(rng, phase, 400, 7, 3)
    phase.final += check_registers()
    for lane in range(case.lanes):
        for word in range(gm.TAPS):
            phase.final += check_word(lane, word)
    return case


def case_adapt(echo_lanes, adj_lanes):
    case = Case("adapt", echo_lanes, adj_lanes)
    rng = Random(2)

    # Adapt set 0 from zero, with one pause
    phase = case.phase()
    for lane in range(case.lanes):
        for word in list(range(10, 20)) + [30, 31]:
            phase.setup += load_word(lane, word, small_word(rng))
    configure(phase, control=0, echo_delay=1, adj_delay=4, echo_step=step(4), adj_step=step(3))
    cycles = standard_traffic(rng, phase, 70, 1, 4)
    resume = cycles[-1] + 300
    echo = reference_stream(rng, resume - 5, 60)
    adj = reference_stream(rng, resume - 1, 60)
    phase.streams["echo"] += echo
    phase.streams["adj"] += adj
    phase.streams["rx"] += synthesize(rng, received_cycles(resume, 60), echo, adj, 1, 4)

    # Adapt the preloaded set 1
    phase = case.phase()
    configure(phase, control=1, echo_delay=1, adj_delay=4, echo_step=step(5), adj_step=step(4))
    standard_traffic(rng, phase, 60, 1, 4, lead=2, echo_offset=0, adj_offset=-10)

    # Adapt set 2 from zero
    phase = case.phase()
    configure(phase, control=2, echo_delay=1, adj_delay=4, echo_step=step(6), adj_step=step(2))
    standard_traffic(rng, phase, 50, 1, 4, lead=2, echo_offset=1, adj_offset=-1)
    phase.final += check_registers()
    for lane in range(case.lanes):
        for word in range(gm.WORDS):
            phase.final += check_word(lane, word)
    return case


def case_coef_idle(echo_lanes, adj_lanes):
    case = Case("coef_idle", echo_lanes, adj_lanes)
    rng = Random(3)

    # Load and read back every word with no received traffic
    phase = case.phase()
    for lane in range(case.lanes):
        for word in range(gm.WORDS):
            if 10 <= word < 30:
                phase.setup += load_word(lane, word, small_word(rng, 1 << 18))
            else:
                phase.setup += load_word(lane, word, random_word(rng, extreme_percent=30))
    for lane in range(case.lanes):
        for word in range(gm.WORDS):
            phase.setup += check_word(lane, word)
    configure(phase, control=1, echo_delay=2, adj_delay=5, echo_step=step(15, False), adj_step=step(0, False))

    # Run back-to-back frames on the loaded set, then sparse frames that meet port accesses
    cycles = standard_traffic(rng, phase, 40, 2, 5, noise=300)
    spacing = MIN_OP_SPACING + 10
    sparse = received_cycles(cycles[-1] + spacing, 24, spacing)
    end = sparse[-1] + gm.SAMPLE_PERIOD
    echo = reference_stream(rng, cycles[-1] + 7, (end - cycles[-1]) // gm.SAMPLE_PERIOD)
    adj = reference_stream(rng, cycles[-1] + 14, (end - cycles[-1]) // gm.SAMPLE_PERIOD)
    phase.streams["echo"] += echo
    phase.streams["adj"] += adj
    phase.streams["rx"] += random_received(rng, sparse)
    for index, cycle in enumerate(sparse):
        lane = (index // 2) % case.lanes
        offset = -75 + 3 * index
        if index % 4 == 0:
            phase.ops.append(at(cycle + offset, read(coefficient(lane, 10 + index % 10, 0))))
        elif index % 4 == 1:
            phase.ops.append(at(cycle + offset, read(coefficient(lane, 10 + (index - 1) % 10, 1))))
        elif index % 4 == 2:
            phase.ops.append(at(cycle + offset, write(coefficient(lane, 20 + index % 10, 0), rng.between(-4096, 4096))))
        else:
            phase.ops.append(at(cycle + offset, write(coefficient(lane, 20 + (index - 1) % 10, 1), rng.sample(18))))

    # Run traffic on the set that was written in traffic
    phase = case.phase()
    configure(phase, control=2, echo_delay=0, adj_delay=1, echo_step=step(5), adj_step=step(5))
    standard_traffic(rng, phase, 40, 0, 1, lead=2, noise=300)
    phase.final += check_registers()
    for lane in range(case.lanes):
        for word in range(20, 30):
            phase.final += check_word(lane, word)
    return case


def case_reset_core(echo_lanes, adj_lanes):
    case = Case("reset_core", echo_lanes, adj_lanes)
    rng = Random(4)
    lanes = case.lanes

    # Leave a half-order error and a staged I half, then reset in traffic
    phase = case.phase()
    for lane in range(lanes):
        for word in range(gm.TAPS):
            phase.setup += load_word(lane, word, small_word(rng))
    phase.setup += [write(coefficient(1, 3, 1), 5), write(coefficient(lanes - 1, 7, 0), 0x123456)]
    configure(phase, control=0, echo_delay=4, adj_delay=1, echo_step=step(5), adj_step=step(6))
    cycles = standard_traffic(rng, phase, 50, 4, 1)
    phase.ops.append(at(cycles[30] + 5, Operation(CORE_RESET, mask=0)))
    phase.final += check_registers() + check_word(0, 0) + check_word(lanes - 1, 7)

    # Complete the staged word, then reset again after an odd count
    phase = case.phase(after_core_reset=True)
    phase.setup.append(write(coefficient(lanes - 1, 7, 1), 0x7ABCDE))
    phase.setup += check_word(lanes - 1, 7)
    for lane in (0, lanes - 1):
        for word in range(10, 20):
            phase.setup += load_word(lane, word, small_word(rng))
    configure(phase, control=1, echo_delay=0, adj_delay=2, echo_step=step(4), adj_step=step(4))
    phase.setup.append(read(gm.ADDR_CONTROL))
    cycles = standard_traffic(rng, phase, 30, 0, 2)
    phase.ops.append(at(cycles[17] + 11, Operation(CORE_RESET, mask=0)))
    phase.final += check_registers() + check_word(0, 10)

    # Run from zero after the reset
    phase = case.phase(after_core_reset=True)
    phase.setup.append(write(gm.ADDR_PORT_STATUS, 1))
    configure(phase, control=0, echo_delay=3, adj_delay=3, echo_step=step(3), adj_step=step(5))
    standard_traffic(rng, phase, 60, 3, 3, lead=1)
    phase.final += check_registers()
    for lane in range(lanes):
        for word in range(gm.TAPS):
            phase.final += check_word(lane, word)
    return case


def case_reset_cfg(echo_lanes, adj_lanes):
    case = Case("reset_cfg", echo_lanes, adj_lanes)
    rng = Random(5)
    lanes = case.lanes
    phase = case.phase()
    for lane in range(lanes):
        for word in range(gm.TAPS):
            phase.setup += load_word(lane, word, small_word(rng))
    configure(phase, control=0, echo_delay=6, adj_delay=2, echo_step=step(5), adj_step=step(5))

    # Lose the staged I half of a write
    phase.setup += [write(coefficient(2, 25, 0), 0x111111), config_reset(), write(coefficient(2, 25, 1), 0x222222)]
    phase.setup += [read(gm.ADDR_PORT_STATUS)] + check_word(2, 25)
    phase.setup += [write(gm.ADDR_PORT_STATUS, 1), read(gm.ADDR_PORT_STATUS)]

    # Lose the staged Q half of a read
    phase.setup += [read(coefficient(0, 4, 0)), config_reset(), read(coefficient(0, 4, 1)), read(gm.ADDR_PORT_STATUS)]

    # Clear the error by a configuration reset and keep the core registers
    phase.setup += [config_reset(), read(gm.ADDR_PORT_STATUS)] + check_registers()

    # Reset the configuration side in traffic between the halves of a write
    cycles = standard_traffic(rng, phase, 80, 6, 2)
    phase.ops += [
        at(cycles[10], write(coefficient(1, 28, 0), 0x0ABCDE)),
        at(cycles[10] + MIN_OP_SPACING, config_reset()),
        at(cycles[10] + 2 * MIN_OP_SPACING, write(coefficient(1, 28, 1), 0x012345)),
        at(cycles[10] + 3 * MIN_OP_SPACING, read(gm.ADDR_PORT_STATUS)),
        at(cycles[10] + 4 * MIN_OP_SPACING, config_reset()),
    ]
    phase.final += check_registers() + check_word(1, 28)
    for lane in range(lanes):
        for word in range(gm.TAPS):
            phase.final += check_word(lane, word)
    return case


def alternating_offsets(rng, phase, rx_cycles, stream, offsets):
    """One reference per frame, before, at or after the received capture edge."""
    for index, cycle in enumerate(rx_cycles):
        phase.streams[stream].append((cycle + offsets[index % len(offsets)],) + rng.pair(10))


def case_delays(echo_lanes, adj_lanes):
    case = Case("delays", echo_lanes, adj_lanes)
    rng = Random(6)
    period = 13
    settings = ((0, 256), (255, 0), (256, 255))
    for index, (echo_delay, adj_delay) in enumerate(settings):
        phase = case.phase()
        configure(phase, control=0, echo_delay=echo_delay, adj_delay=adj_delay)
        if index == 0:
            for lane in range(case.lanes):
                for word in range(gm.TAPS):
                    phase.setup += load_word(lane, word, small_word(rng))

            # Fill the history before the first frame, the adjacent one to just short of 256
            phase.streams["echo"] += reference_stream(rng, 0, 262)
            phase.streams["adj"] += reference_stream(rng, 5 * gm.SAMPLE_PERIOD + 3, 250)
            first = 262 * gm.SAMPLE_PERIOD + 10
        else:
            first = 10
        rx_cycles = received_cycles(first, 100, period)
        alternating_offsets(rng, phase, rx_cycles, "echo", (-1, 0, 1))
        alternating_offsets(rng, phase, rx_cycles, "adj", (1, -1, 0, 0))
        phase.streams["rx"] += random_received(rng, rx_cycles, 5)
        phase.final += [read(gm.ADDR_ECHO_DELAY), read(gm.ADDR_ADJ_DELAY), read(gm.ADDR_STATUS)]
    return case


def case_streams(echo_lanes, adj_lanes):
    case = Case("streams", echo_lanes, adj_lanes)
    rng = Random(7)

    # Pause after frames 0 and 1, and again in mid-stream, where the two pending
    # updates carry nonzero references
    phase = case.phase()
    for lane in range(case.lanes):
        for word in range(gm.TAPS):
            phase.setup += load_word(lane, word, small_word(rng))
    configure(phase, control=0, echo_delay=2, adj_delay=0, echo_step=step(4), adj_step=step(3))
    phase.streams["echo"] += reference_stream(rng, 0, 250)
    phase.streams["adj"] += reference_stream(rng, 4, 250)
    rx_cycles = [22, 33] + received_cycles(1022, 25) + received_cycles(2300, 30)
    rx = random_received(rng, rx_cycles)
    rx.insert(6, (rx_cycles[5] + 8,) + rng.pair(12))
    rx.insert(8, (rx_cycles[6] + 13,) + rng.pair(12))
    phase.streams["rx"] += sorted(rx)
    phase.streams["echo"].append((1000 * 1 + 1 + 5,) + rng.pair(10))
    phase.streams["adj"].append((4 + 11 * 100 + 10,) + rng.pair(10))
    for stream in ("echo", "adj"):
        phase.streams[stream].sort()
    phase.final += [
        read(gm.ADDR_STATUS),
        write(gm.ADDR_STATUS, 2), read(gm.ADDR_STATUS),
        write(gm.ADDR_STATUS, 0), read(gm.ADDR_STATUS),
        write(gm.ADDR_STATUS, 5), read(gm.ADDR_STATUS),
        read(gm.ADDR_DROPPED),
    ]

    # Stop and restart each stream in turn
    phase = case.phase()
    echo = reference_stream(rng, 0, 40) + reference_stream(rng, 700, 60)
    adj = reference_stream(rng, 3, 70) + reference_stream(rng, 1100, 20)
    echo.insert(20, (echo[19][0] + 10,) + rng.pair(10))
    phase.streams["echo"] += echo
    phase.streams["adj"] += adj
    rx_cycles = received_cycles(50, 57) + received_cycles(1000, 25)
    phase.streams["rx"] += random_received(rng, rx_cycles)
    phase.final += [read(gm.ADDR_STATUS), write(gm.ADDR_STATUS, 7), read(gm.ADDR_STATUS)]
    for lane in range(case.lanes):
        for word in range(gm.TAPS):
            phase.final += check_word(lane, word)
    return case


def case_switch(echo_lanes, adj_lanes):
    case = Case("switch", echo_lanes, adj_lanes)
    rng = Random(8)

    # Switch from set 0 to set 1 in traffic
    phase = case.phase()
    for lane in range(case.lanes):
        for word in range(2 * gm.TAPS):
            phase.setup += load_word(lane, word, small_word(rng, 1 << 18))
    configure(phase, control=0, echo_delay=3, adj_delay=1)
    cycles = standard_traffic(rng, phase, 70, 3, 1)
    phase.ops.append(at(cycles[20] + 4, write(gm.ADDR_CONTROL, 1), windowed=True))
    phase.final += [read(gm.ADDR_CONTROL)]

    # Change the echo delay in traffic
    phase = case.phase()
    cycles = standard_traffic(rng, phase, 90, 3, 1, lead=0)
    phase.ops.append(at(cycles[15] + 2, write(gm.ADDR_ECHO_DELAY, 9), windowed=True))
    phase.final += [read(gm.ADDR_ECHO_DELAY)]

    # Switch to set 2, still zero, in traffic while adapting
    phase = case.phase()
    phase.setup += [write(gm.ADDR_ECHO_STEP, step(6)), write(gm.ADDR_ADJ_STEP, step(7))]
    cycles = standard_traffic(rng, phase, 60, 9, 1, lead=0)
    phase.ops.append(at(cycles[20] + 7, write(gm.ADDR_CONTROL, 2), windowed=True))
    phase.final += check_registers()
    for lane in range(case.lanes):
        for word in range(10, 30):
            phase.final += check_word(lane, word)
    return case


def case_extremes(echo_lanes, adj_lanes):
    case = Case("extremes", echo_lanes, adj_lanes)
    rng = Random(9)
    lanes = case.lanes
    low = -(1 << 22)
    high = (1 << 22) - 1

    # Produce rounding ties with one tap of 4096 and odd references
    phase = case.phase()
    phase.setup += load_word(0, 0, (4096 << 7, 0))
    configure(phase)
    rx_cycles = received_cycles(40, 60)
    odd = (1, -1, 3, -3, 511, -511, 5, -7)
    phase.streams["echo"] += [(cycle - 2, odd[rng.below(8)], odd[rng.below(8)]) for cycle in rx_cycles]
    phase.streams["adj"] += reference_stream(rng, 30, 62)
    received = random_received(rng, rx_cycles, 50)
    phase.streams["rx"] += received

    # Saturate the output at both ends with full-scale coefficients and references
    phase = case.phase()
    for lane in range(lanes):
        for word in range(10, 20):
            sign = 1 if (lane + word) % 2 else -1
            phase.setup += load_word(lane, word, (high if sign > 0 else low, low if lane % 2 else high))
    phase.setup += [write(gm.ADDR_CONTROL, 1)]
    rx_cycles = received_cycles(20, 80)
    phase.streams["echo"] += [(cycle - 1,) + rng.pair(10, 70) for cycle in rx_cycles]
    phase.streams["adj"] += [(cycle,) + rng.pair(10, 70) for cycle in rx_cycles]
    phase.streams["rx"] += random_received(rng, rx_cycles, 70)

    # Saturate coefficients by updates with step 0
    phase = case.phase()
    phase.setup += [write(gm.ADDR_CONTROL, 0), write(gm.ADDR_ECHO_STEP, step(0)), write(gm.ADDR_ADJ_STEP, step(1))]
    for lane in range(lanes):
        for word in range(gm.TAPS):
            value = high - rng.below(1 << 20) if rng.chance(50) else low + rng.below(1 << 20)
            phase.setup += load_word(lane, word, (value, -value - 1))
    rx_cycles = received_cycles(20, 80)
    phase.streams["echo"] += [(cycle - 3,) + rng.pair(10, 60) for cycle in rx_cycles]
    phase.streams["adj"] += [(cycle - 11,) + rng.pair(10, 60) for cycle in rx_cycles]
    phase.streams["rx"] += random_received(rng, rx_cycles, 60)
    phase.final += [read(gm.ADDR_ECHO_STEP), read(gm.ADDR_ADJ_STEP)]
    for lane in range(lanes):
        for word in range(gm.TAPS):
            phase.final += check_word(lane, word)

    # Hit step-15 ties from a zero set, where the output follows the received sample
    phase = case.phase()
    phase.setup += [write(gm.ADDR_CONTROL, 2), write(gm.ADDR_ECHO_STEP, step(15, False)),
                    write(gm.ADDR_ADJ_STEP, step(15))]
    rx_cycles = received_cycles(20, 120)
    levels = (128, -128)
    phase.streams["echo"] += reference_stream(rng, 15, 120)
    phase.streams["adj"] += [(cycle - 1, levels[rng.below(2)], levels[rng.below(2)]) for cycle in rx_cycles]
    phase.streams["rx"] += [(cycle, levels[rng.below(2)], 0) for cycle in rx_cycles]
    phase.final += check_registers()
    for lane in range(lanes):
        for word in range(20, 30):
            phase.final += check_word(lane, word)
    return case


def case_port_update(echo_lanes, adj_lanes):
    case = Case("port_update", echo_lanes, adj_lanes)
    rng = Random(10)
    lanes = case.lanes
    first_adj = echo_lanes
    phase = case.phase()
    for lane in range(lanes):
        for word in range(gm.TAPS):
            phase.setup += load_word(lane, word, small_word(rng))
    configure(phase, control=0, echo_delay=2, adj_delay=2, echo_step=step(5), adj_step=step(5, False))
    cycles = standard_traffic(rng, phase, 110, 2, 2)

    # Meet the updates with port accesses in the spare slot
    spacing = MIN_OP_SPACING
    start = cycles[8]
    phase.ops += [
        at(start, read(coefficient(first_adj, 3, 0))),
        at(start + spacing, read(coefficient(first_adj, 3, 1))),
        at(start + 2 * spacing, write(coefficient(0, 4, 0), 0x3FFFFF)),
        at(start + 3 * spacing, write(coefficient(0, 4, 1), 0x400000), windowed=True),
        at(start + 4 * spacing, read(coefficient(echo_lanes - 1, 7, 0), mask=0), windowed=True),
        at(start + 5 * spacing, read(coefficient(echo_lanes - 1, 7, 1), mask=0)),
    ]
    phase.final += check_registers()
    for lane in range(lanes):
        for word in range(gm.TAPS):
            phase.final += check_word(lane, word)
    phase.final += [write(gm.ADDR_DROPPED, 0), read(gm.ADDR_DROPPED)]
    return case


def case_registers(echo_lanes, adj_lanes):
    case = Case("registers", echo_lanes, adj_lanes)
    rng = Random(11)
    lanes = case.lanes
    phase = case.phase()
    setup = phase.setup

    # Reset values
    setup += [read(addr) for addr in range(0, 0x009)]
    setup += check_word(0, 0) + check_word(lanes - 1, 31)

    # Control and delay clamps
    for value in (1, 2, 3, 0xFFFFFFF1, 0xFFFFFFFF, 0):
        setup += [write(gm.ADDR_CONTROL, value), read(gm.ADDR_CONTROL)]
    for addr in (gm.ADDR_ECHO_DELAY, gm.ADDR_ADJ_DELAY):
        for value in (255, 256, 257, 511, 0x1AB, 0xFFFFFE05, 1):
            setup += [write(addr, value), read(addr)]
    for addr in (gm.ADDR_ECHO_STEP, gm.ADDR_ADJ_STEP):
        for value in (0xFFFFFFFF, 0x00000100, 0x0000000F, 0xFFFFFEF0, 0x10A):
            setup += [write(addr, value), read(addr)]

    # Read-only, clear-on-write and unmapped addresses
    setup += [write(gm.ADDR_ID, 0), read(gm.ADDR_ID)]
    setup += [write(gm.ADDR_STATUS, 7), read(gm.ADDR_STATUS), write(gm.ADDR_DROPPED, 0xFFFF), read(gm.ADDR_DROPPED)]
    for addr in (0x009, 0x00F, 0x100, 0x3FF, 0x600, 0x9A5, 0xFFF):
        setup += [write(addr, 0xFFFFFFFF), read(addr)]

    # Coefficient halves, sign extension and the unused words
    setup += load_word(0, 0, (0x400000, 0x3FFFFF)) + check_word(0, 0)
    setup += [write(coefficient(lanes - 1, 30, 0), 0xFFFFFFFF), write(coefficient(lanes - 1, 30, 1), 0x80000001)]
    setup += check_word(lanes - 1, 30)
    setup += load_word(lanes - 1, 31, (0x2AAAAA, 0x555555)) + check_word(lanes - 1, 31)

    # A second I half replaces the first, and a staged I half serves a second Q half
    setup += [write(coefficient(1, 5, 0), 0x000123), write(coefficient(1, 5, 0), 0x000456),
              write(coefficient(1, 5, 1), 0x000789)] + check_word(1, 5)
    setup += [write(coefficient(1, 5, 1), 0x000ABC)] + check_word(1, 5) + [read(gm.ADDR_PORT_STATUS)]

    # Half-order errors
    setup += [write(coefficient(2, 6, 1), 0x111), read(gm.ADDR_PORT_STATUS)] + check_word(2, 6)
    setup += [write(gm.ADDR_PORT_STATUS, 0), read(gm.ADDR_PORT_STATUS)]
    setup += [write(gm.ADDR_PORT_STATUS, 1), read(gm.ADDR_PORT_STATUS)]
    setup += [write(coefficient(2, 6, 0), 0x222), write(coefficient(2, 7, 1), 0x333), read(gm.ADDR_PORT_STATUS)]
    setup += check_word(2, 7) + [write(gm.ADDR_PORT_STATUS, 1)]
    setup += [read(coefficient(3, 8, 0)), read(coefficient(3, 9, 1)), read(gm.ADDR_PORT_STATUS)]
    setup += [write(gm.ADDR_PORT_STATUS, 1), read(coefficient(3, 9, 1)), read(gm.ADDR_PORT_STATUS)]
    setup += [write(gm.ADDR_PORT_STATUS, 1), read(gm.ADDR_PORT_STATUS)]

    # Lanes above the lane count hold nothing
    for lane in range(lanes, 8):
        setup += load_word(lane, 0, (0x1234, 0x5678)) + check_word(lane, 0)
    setup += [read(gm.ADDR_PORT_STATUS)]

    # Use the clamped delays in traffic with early valids
    configure(phase, control=0, echo_delay=300, adj_delay=256, echo_step=step(2, False), adj_step=step(3, False))
    setup += [read(gm.ADDR_ECHO_DELAY), read(gm.ADDR_ADJ_DELAY)]
    for lane in range(lanes):
        setup += load_word(lane, lane, small_word(rng, 1 << 21))
    phase.streams["echo"] += reference_stream(rng, 0, 280)
    phase.streams["adj"] += reference_stream(rng, 6, 280)
    phase.streams["echo"].append((100 * gm.SAMPLE_PERIOD + 4,) + rng.pair(10))
    phase.streams["echo"].sort()
    rx_cycles = received_cycles(258 * gm.SAMPLE_PERIOD, 20)
    rx = random_received(rng, rx_cycles)
    rx.append((rx_cycles[9] + 1,) + rng.pair(12))
    phase.streams["rx"] += sorted(rx)
    phase.final += [read(gm.ADDR_STATUS), write(gm.ADDR_STATUS, 1), read(gm.ADDR_STATUS),
                    write(gm.ADDR_STATUS, 2), read(gm.ADDR_STATUS), read(gm.ADDR_DROPPED)]
    return case


SCENARIOS = [
    case_workload, case_adapt, case_coef_idle, case_reset_core, case_reset_cfg, case_delays,
    case_streams, case_switch, case_extremes, case_port_update, case_registers,
]


# Files

def emit(folder, name, records, form):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(HEADER % len(records))
        for record in records:
            handle.write(form % record + "\n")


def write_case(case, results, folder):
    os.makedirs(folder)
    emit(folder, "case.txt", [(len(candidates),) for _, _, _, candidates in results], "%d")
    for index, (setup_records, op_records, frames, candidates) in enumerate(results):
        phase = case.phases[index]
        emit(folder, "setup_%d.txt" % index, setup_records, "%d %03x %08x %08x")
        emit(folder, "ops_%d.txt" % index, op_records, "%d %d %03x %08x %08x")
        resets = [operation.cycle for operation in phase.ops if operation.op == CORE_RESET]
        for stream in gm.STREAMS:
            records = [record for record in phase.streams[stream] if not resets or record[0] < resets[0]]
            emit(folder, "%s_%d.txt" % (stream, index), records, "%d %d %d")
        windowed = [number for number, operation in enumerate(phase.ops) if operation.windowed]
        listing = []
        for number, (points, outputs, final_records) in enumerate(candidates):
            emit(folder, "out_%d_%d.txt" % (index, number), outputs, "%d %d")
            emit(folder, "final_%d_%d.txt" % (index, number), final_records, "%d %03x %08x %08x")
            effective = [points[op][0] + (1 if points[op][1] else 0) for op in windowed]
            listing.append(" ".join(str(value) for value in [number] + effective))
        emit(folder, "candidates_%d.txt" % index, listing, "%s")


def generate(folder, echo_lanes, adj_lanes, only=None):
    events = {}
    for scenario in SCENARIOS:
        case = scenario(echo_lanes, adj_lanes)
        if only and case.name not in only:
            continue
        results, model = run_case(case)
        write_case(case, results, os.path.join(folder, case.name))
        frames = sum(len(result[2]) for result in results)
        candidates = "/".join(str(len(result[3])) for result in results)
        print("%-12s %d phases, %4d frames, candidates %s" % (case.name, len(results), frames, candidates))
        events[case.name] = model.events
    return events


def same_tree(first, second):
    names = sorted(os.listdir(first)) if os.path.isdir(first) else None
    if names != (sorted(os.listdir(second)) if os.path.isdir(second) else None):
        return False
    for name in names:
        left = os.path.join(first, name)
        right = os.path.join(second, name)
        if os.path.isdir(left):
            if not same_tree(left, right):
                return False
        elif not os.path.isfile(right) or open(left).read() != open(right).read():
            return False
    return True


def rtl_lane_counts():
    """Read the lane counts from the defaults of the top's parameters."""
    top = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "guastalla_ec.sv")
    counts = {}
    with open(top) as source:
        for line in source:
            found = re.search(r"parameter\s+int\s+(ECHO_LANES|ADJ_LANES)\s*=\s*(\d+)", line)
            if found:
                counts[found.group(1)] = int(found.group(2))
    if set(counts) != {"ECHO_LANES", "ADJ_LANES"}:
        raise SystemExit("cannot read ECHO_LANES and ADJ_LANES from " + top)
    return counts["ECHO_LANES"], counts["ADJ_LANES"]


def main():
    parser = argparse.ArgumentParser(description="Write the Guastalla-EC test vectors.")
    echo_default, adj_default = rtl_lane_counts()
    parser.add_argument("--echo-lanes", type=int, default=echo_default)
    parser.add_argument("--adj-lanes", type=int, default=adj_default)
    parser.add_argument("--check", action="store_true", help="compare with tests/cases instead of writing")
    parser.add_argument("--events", action="store_true", help="print what each case exercised")
    parser.add_argument("--only", nargs="*", help="cases to generate")
    args = parser.parse_args()

    scratch = tempfile.mkdtemp(prefix="guastalla_cases_")
    try:
        print("generating for %d echo and %d adjacent lanes" % (args.echo_lanes, args.adj_lanes))
        events = generate(scratch, args.echo_lanes, args.adj_lanes, args.only)
        if args.events:
            for name, counts in events.items():
                print(name + ": " + ", ".join("%s %d" % item for item in sorted(counts.items())))
        if args.check:
            stale = [name for name in sorted(os.listdir(scratch))
                     if not same_tree(os.path.join(scratch, name), os.path.join(CASES, name))]
            for name in stale:
                print("differs from tests/cases: " + name)
            print("VECTORS " + ("STALE" if stale else "MATCH"))
            return 1 if stale else 0
        os.makedirs(CASES, exist_ok=True)
        for name in sorted(os.listdir(scratch)):
            shutil.rmtree(os.path.join(CASES, name), ignore_errors=True)
            shutil.copytree(os.path.join(scratch, name), os.path.join(CASES, name))
        print("wrote %d cases to tests/cases" % len(os.listdir(scratch)))
        return 0
    finally:
        shutil.rmtree(scratch)


if __name__ == "__main__":
    sys.exit(main())
