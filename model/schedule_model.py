#!/usr/bin/env python3
# =============================================================================
# schedule_model.py - cycle model of the per-block schedule
# =============================================================================
"""Cycle-level model of the block schedule and of the macro ports.

    python3 model/schedule_model.py [--lanes 1 2] [options]

Exit status 0 when every check passes for every LANES and phase.
"""

import argparse
import sys
from collections import defaultdict

SLOT = 14
BLOCK = 32
BLOCK_CYCLES = SLOT * BLOCK
POINTS = 64
BANKS = 4


def digitsum4(position):
    return ((position & 3) + ((position >> 2) & 3) + (position >> 4)) & 3


# =============================================================================
# Port reservations
# =============================================================================


class Ports:
    """One owner per macro port and cycle.

    Working banks are ("wb", bank, "A" or "B"), history units
    ("hb", macro, port) and coefficient macros ("cb", partition).
    """

    def __init__(self):
        self.table = defaultdict(dict)
        self.conflicts = []

    def free(self, cycle, port):
        return port not in self.table[cycle]

    def take(self, cycle, port, owner):
        holder = self.table[cycle].get(port)
        if holder is not None:
            self.conflicts.append((cycle, port, holder, owner))
            return
        self.table[cycle][port] = owner


def wb(bank, port):
    return ("wb", bank % BANKS, port)


def hb_unit(slot, position):
    unit = (slot + position) % 4
    return ("hb", unit // 2, "A" if unit % 2 == 0 else "B")


# =============================================================================
# Transform engine
# =============================================================================


class Transform:
    def __init__(self, name, history_slot=None):
        self.name = name
        self.history_slot = history_slot


def engine_job(ports, start, transforms, latency, rules):
    """Reserve the ports of one engine job and return its done cycle.

    Passes of two transforms alternate. Every pass has 16 read cycles and
    one free cycle, and a pass starts only after the writes of the previous
    pass of its own transform.
    """
    order = []
    for stage in range(3):
        for transform in transforms:
            order.append((transform, stage))
    next_read = start
    last_write = {transform.name: start - 1 for transform in transforms}
    done = start
    read_cycles = []
    write_cycles = []
    for transform, stage in order:
        first = max(next_read, last_write[transform.name] + 1)
        for butterfly in range(16):
            cycle = first + butterfly
            read_cycles.append(cycle)
            for bank in range(BANKS):
                ports.take(cycle, wb(bank, "A"), "engine " + transform.name)
            write = cycle + latency
            if stage == 2 and transform.history_slot is not None:
                for offset in range(4):
                    ports.take(write, hb_unit(transform.history_slot, 4 * butterfly + offset), "engine " + transform.name)
            else:
                write_cycles.append(write)
                for bank in range(BANKS):
                    ports.take(write, wb(bank, "B"), "engine " + transform.name)
        last_write[transform.name] = first + 15 + latency
        next_read = first + 17
        done = max(done, last_write[transform.name] + 1)
    rules.check_engine(read_cycles, write_cycles)
    return done


# =============================================================================
# MAC pass
# =============================================================================


class PassShape:
    def __init__(self, cycles_per_bin, pipeline, update, both_cycles=False):
        self.cycles_per_bin = cycles_per_bin
        self.pipeline = pipeline
        self.update = update
        self.both_cycles = both_cycles

    def length(self):
        return POINTS * self.cycles_per_bin + self.pipeline


def mac_pass(ports, start, block, lanes, shape, cb_latency, rules):
    """Reserve the ports of one pass and return its done cycle."""
    per_bin = shape.cycles_per_bin
    write_offset = per_bin + shape.pipeline - 1
    touched = []
    for f in range(POINTS):
        base = start + per_bin * f
        bank = digitsum4(f)

        # Working banks: E, C, P reads in one cycle, Y, W16, P' writes in one
        reads = [bank, bank + 1, bank + 2] if shape.update else [bank + 2]
        writes = [bank, bank + 1, bank + 2] if shape.update else [bank, bank + 2]
        for target in reads:
            ports.take(base, wb(target, "A"), "pass")
            touched.append((base, wb(target, "A")))
        for target in writes:
            ports.take(base + write_offset, wb(target, "B"), "pass")
            touched.append((base + write_offset, wb(target, "B")))
        if shape.both_cycles:
            for phase in range(1, per_bin):
                for target in range(BANKS):
                    ports.take(base + phase, wb(target, "A"), "pass")
                    ports.take(base + phase + write_offset, wb(target, "B"), "pass")
                    touched.append((base + phase, wb(target, "A")))
                    touched.append((base + phase + write_offset, wb(target, "B")))

        # History and coefficient macros
        for phase in range(per_bin):
            for partition in pass_partitions(lanes, shape, phase):
                ports.take(base + phase, hb_unit((block - partition) % 8, f), "pass X")
                if shape.update:
                    ports.take(base + phase, hb_unit((block - 3 - partition) % 8, f), "pass Xg")
                ports.take(base + phase, ("cb", partition), "pass read")
                if shape.update:
                    ports.take(base + phase + cb_latency, ("cb", partition), "pass write")
    done = start + shape.length()
    rules.check_pass(touched)
    return done


def pass_partitions(lanes, shape, phase):
    if lanes == 2:
        return (phase, 2 + phase)
    if shape.update:
        return (phase,)
    # Filter-only pass of one lane: two partitions a cycle
    per_cycle = 4 // shape.cycles_per_bin
    return tuple(range(per_cycle * phase, per_cycle * (phase + 1)))


# =============================================================================
# Rules on the engine and pass patterns
# =============================================================================


class Rules:
    def __init__(self):
        self.violations = []

    def check_engine(self, reads, writes):
        for name, cycles in (("read", set(reads)), ("write", set(writes))):
            if not cycles:
                continue
            run = 0
            for cycle in range(min(cycles), max(cycles) + 1):
                run = run + 1 if cycle in cycles else 0
                if run > 16:
                    self.violations.append("engine %s busy 17 cycles in a row at %d" % (name, cycle))
                    break

    def check_pass(self, touched):
        busy = defaultdict(set)
        for cycle, port in touched:
            busy[port].add(cycle)
        for port, cycles in busy.items():
            for cycle in cycles:
                if cycle + 1 in cycles:
                    self.violations.append("pass holds %s in two cycles in a row at %d" % ("/".join(map(str, port)), cycle))
                    return


# =============================================================================
# Sample traffic
# =============================================================================


class Queue:
    def __init__(self, name, depth):
        self.name = name
        self.depth = depth
        self.entries = []
        self.worst = 0
        self.overflows = 0

    def push(self, entry):
        self.entries.append(entry)
        self.worst = max(self.worst, len(self.entries))
        if len(self.entries) > self.depth:
            self.overflows += 1


class Simulation:
    def __init__(self, options, lanes, offset):
        self.options = options
        self.lanes = lanes
        self.offset = offset
        self.ports = Ports()
        self.rules = Rules()
        self.reference_queue = Queue("reference", options.queue_depth)
        self.error_queue = Queue("error", options.queue_depth)
        self.origin = 2 * BLOCK_CYCLES
        self.blocks = options.blocks

        self.reference_written = {}
        self.error_written = defaultdict(int)
        self.error_complete = {}
        self.estimate_ready = {}
        self.estimate_area_reused = {}
        self.ready_times = []
        self.block_end = {}
        self.next_block = 0
        self.block_step = None
        self.log = []

        self.prefetched = {}
        self.next_prefetch = 0
        self.consumed = 0
        self.estimate_slack = None
        self.late_estimates = []
        self.area_hazards = []

    # -------------------------------------------------------------------------
    # Stream timing
    # -------------------------------------------------------------------------

    def reference_time(self, n):
        return self.origin + SLOT * n

    def received_time(self, n):
        return self.reference_time(n) - self.offset

    # -------------------------------------------------------------------------
    # Block sequencer
    # -------------------------------------------------------------------------

    def steps(self, block):
        lanes = self.lanes
        x = Transform("fft x", history_slot=block % 8)
        if lanes == 2:
            return [
                ("engine", [x, Transform("fft corr")]),
                ("pass", PassShape(2, 10, True, self.options.pass_both_cycles)),
                ("engine", [Transform("ifft y"), Transform("ifft w16")]),
                ("ready", None),
                ("error", None),
                ("engine", [Transform("fft e")]),
            ]
        if block % 2 == 0:
            return [
                ("engine", [x]),
                ("pass", PassShape(4, 10, True, self.options.pass_both_cycles)),
                ("engine", [Transform("ifft y")]),
                ("ready", None),
            ]
        return [
            ("engine", [x, Transform("ifft w16")]),
            ("pass", PassShape(self.options.filter_cycles, 10, False, self.options.pass_both_cycles)),
            ("engine", [Transform("ifft y"), Transform("fft corr")]),
            ("ready", None),
            ("error", None),
            ("engine", [Transform("fft e")]),
        ]

    def run_sequencer(self, cycle):
        """Start the steps that are due in this cycle."""
        while True:
            if self.block_step is None:
                block = self.next_block
                if block >= self.blocks:
                    return
                written = self.reference_written.get(block)
                previous = self.block_end.get(block - 1, 0)
                if written is None or cycle < max(written + 1, previous):
                    return
                self.block_step = [block, self.steps(block), 0, cycle]
            block, steps, index, due = self.block_step
            if index == len(steps):
                self.block_end[block] = due
                self.next_block += 1
                self.block_step = None
                continue
            if cycle < due:
                return
            kind, argument = steps[index]
            origin = self.reference_time(BLOCK * block + BLOCK - 1)
            if kind == "engine":
                done = engine_job(self.ports, cycle, argument, self.options.latency, self.rules)
                self.block_step[3] = done + self.options.gap
                names = " + ".join(transform.name for transform in argument)
                self.log.append((block, names, cycle - origin, done - origin))
            elif kind == "pass":
                done = mac_pass(self.ports, cycle, block, self.lanes, argument, self.options.cb_latency, self.rules)
                self.block_step[3] = done + self.options.gap
                self.estimate_area_reused[block] = cycle
                name = "pass" if argument.update else "filter-only pass"
                self.log.append((block, name, cycle - origin, done - origin))
            elif kind == "ready":
                self.estimate_ready[block + 2] = cycle
                self.ready_times.append(cycle - self.reference_time(BLOCK * block + BLOCK - 1))
            elif kind == "error":
                complete = self.error_complete.get(block)
                if complete is None or cycle <= complete:
                    return
            self.block_step[2] += 1

    # -------------------------------------------------------------------------
    # Sample path
    # -------------------------------------------------------------------------

    def arrivals(self, cycle):
        count = BLOCK * self.blocks
        n_reference = (cycle - 1 - self.origin) // SLOT
        if 0 <= n_reference < count and self.reference_time(n_reference) + 1 == cycle:
            block, index = divmod(n_reference, BLOCK)
            bank = (digitsum4(index) + 2 * (block % 2)) % BANKS
            self.reference_queue.push((cycle, "ref", n_reference, bank))
        n_error = (cycle - 3 + self.offset - self.origin) // SLOT
        if 0 <= n_error < count and self.received_time(n_error) + 3 == cycle:
            block, index = divmod(n_error, BLOCK)
            bank = (digitsum4(index) + 2) % BANKS
            self.error_queue.push((cycle, "err", n_error, bank))

    def serve_writes(self, cycle):
        for bank in range(BANKS):
            port = wb(bank, "B")
            if not self.ports.free(cycle, port):
                continue
            waiting = [(entry, queue) for queue in (self.reference_queue, self.error_queue)
                       for entry in queue.entries if entry[3] == bank]
            if not waiting:
                continue
            entry, queue = min(waiting, key=lambda item: (item[0][0], item[0][1]))
            queue.entries.remove(entry)
            self.ports.take(cycle, port, "sample " + entry[1])
            block = entry[2] // BLOCK
            if entry[1] == "ref" and entry[2] % BLOCK == BLOCK - 1:
                self.reference_written[block] = cycle
            if entry[1] == "err":
                self.error_written[block] += 1
                if self.error_written[block] == BLOCK:
                    self.error_complete[block] = cycle

    def prefetch(self, cycle):
        count = BLOCK * self.blocks
        while self.consumed < count and self.received_time(self.consumed) < cycle:
            self.consumed += 1
        consumed = self.consumed
        issued_banks = set()
        while self.next_prefetch < count and self.next_prefetch - consumed < self.options.prefetch_depth:
            n = self.next_prefetch
            block, index = divmod(n, BLOCK)
            if block < 2:
                self.prefetched[n] = self.received_time(n) - 3
                self.next_prefetch += 1
                continue
            ready = self.estimate_ready.get(block)
            if ready is None or cycle < ready:
                return
            bank = (digitsum4(index) + 2) % BANKS
            port = wb(bank, "A")
            if bank in issued_banks or not self.ports.free(cycle, port):
                return
            self.ports.take(cycle, port, "sample est")
            issued_banks.add(bank)
            self.prefetched[n] = cycle
            reused = self.estimate_area_reused.get(block)
            if reused is not None and cycle >= reused:
                self.area_hazards.append(n)
            self.next_prefetch += 1

    def check_estimates(self, cycle):
        n, remainder = divmod(cycle + self.offset - self.origin, SLOT)
        if remainder or not 0 <= n < BLOCK * self.blocks:
            return
        issued = self.prefetched.get(n)
        if issued is None:
            self.late_estimates.append(n)
            return
        slack = cycle + self.options.need_offset - (issued + 3)
        if n >= 2 * BLOCK:
            self.estimate_slack = slack if self.estimate_slack is None else min(self.estimate_slack, slack)
        if slack < 0:
            self.late_estimates.append(n)

    # -------------------------------------------------------------------------
    # Run
    # -------------------------------------------------------------------------

    def run(self):
        horizon = self.reference_time(BLOCK * self.blocks) + 2 * BLOCK_CYCLES
        for cycle in range(horizon):
            self.arrivals(cycle)
            self.run_sequencer(cycle)
            self.serve_writes(cycle)
            self.prefetch(cycle)
            self.check_estimates(cycle)
        return self

    def failures(self):
        problems = []
        if self.ports.conflicts:
            cycle, port, holder, owner = self.ports.conflicts[0]
            problems.append("%d port conflicts, first at cycle %d on %s: %s and %s" % (
                len(self.ports.conflicts), cycle, "/".join(str(part) for part in port), holder, owner))
        for queue in (self.reference_queue, self.error_queue):
            if queue.overflows:
                problems.append("%s queue overflowed %d times (depth %d, worst %d)" % (
                    queue.name, queue.overflows, queue.depth, queue.worst))
        if self.next_block < self.blocks:
            problems.append("only %d of %d blocks were processed" % (self.next_block, self.blocks))
        overrun = [end - self.reference_time(BLOCK * block + BLOCK - 1) for block, end in self.block_end.items()]
        if overrun and max(overrun) > BLOCK_CYCLES:
            problems.append("block schedule ends %d cycles after its last reference sample (limit %d)" % (
                max(overrun), BLOCK_CYCLES))
        late = [time for time in self.ready_times if time > BLOCK_CYCLES]
        if late:
            problems.append("estimate ready %d cycles after the last reference sample (limit %d)" % (
                max(late), BLOCK_CYCLES))
        if self.late_estimates:
            problems.append("%d estimates read too late, first for sample %d" % (
                len(self.late_estimates), self.late_estimates[0]))
        if self.area_hazards:
            problems.append("%d estimates read after their area was reused" % len(self.area_hazards))
        problems.extend(sorted(set(self.rules.violations))[:3])
        return problems


# =============================================================================
# Main
# =============================================================================


def print_trace(simulation):
    first = simulation.blocks // 2
    print("LANES = %d, offset %d: cycles from the last reference sample of each block" % (
        simulation.lanes, simulation.offset))
    for block, name, start, done in simulation.log:
        if first <= block < first + 2:
            print("  block %d  %-22s %4d to %4d  (%d cycles)" % (block, name, start, done, done - start))


def main():
    parser = argparse.ArgumentParser(description="Cycle model of the per-block schedule.")
    parser.add_argument("--lanes", type=int, nargs="+", default=[1, 2], choices=(1, 2))
    parser.add_argument("--latency", type=int, default=8, help="engine read-to-write latency L")
    parser.add_argument("--queue-depth", type=int, default=4)
    parser.add_argument("--prefetch-depth", type=int, default=2, help="estimates read ahead")
    parser.add_argument("--need-offset", type=int, default=1,
                        help="cycle after the received sample in which its estimate is used")
    parser.add_argument("--blocks", type=int, default=8)
    parser.add_argument("--gap", type=int, default=0, help="idle cycles between steps")
    parser.add_argument("--cb-latency", type=int, default=9, help="coefficient write-back latency")
    parser.add_argument("--filter-cycles", type=int, default=2,
                        help="cycles per bin of a LANES = 1 filter-only pass")
    parser.add_argument("--pass-both-cycles", action="store_true",
                        help="faulty pass that holds every bank in both cycles of a bin")
    parser.add_argument("--trace", type=int, default=None, metavar="OFFSET",
                        help="print the steps of two blocks at this received offset")
    options = parser.parse_args()

    status = 0
    for lanes in options.lanes:
        ready = []
        worst_reference = 0
        worst_error = 0
        slack = None
        failing = []
        for offset in range(SLOT):
            simulation = Simulation(options, lanes, offset).run()
            ready.extend(simulation.ready_times)
            worst_reference = max(worst_reference, simulation.reference_queue.worst)
            worst_error = max(worst_error, simulation.error_queue.worst)
            if simulation.estimate_slack is not None:
                slack = simulation.estimate_slack if slack is None else min(slack, simulation.estimate_slack)
            if offset == options.trace:
                print_trace(simulation)
            problems = simulation.failures()
            if problems:
                failing.append((offset, problems))
        print("LANES = %d: estimate ready %d to %d cycles after the last reference sample (limit %d)" % (
            lanes, min(ready) if ready else -1, max(ready) if ready else -1, BLOCK_CYCLES))
        print("  worst queue occupancy: reference %d, error %d (depth %d)" % (
            worst_reference, worst_error, options.queue_depth))
        print("  smallest estimate slack %s cycles (prefetch depth %d)" % (slack, options.prefetch_depth))
        if failing:
            status = 1
            for offset, problems in failing[:4]:
                print("  FAIL offset %2d: %s" % (offset, "; ".join(problems)))
            if len(failing) > 4:
                print("  FAIL at %d of %d offsets" % (len(failing), SLOT))
        else:
            print("  pass at received offsets 0 to %d" % (SLOT - 1))
    return status


if __name__ == "__main__":
    sys.exit(main())
