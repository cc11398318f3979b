#!/usr/bin/env python3
# =============================================================================
# queue_depth.py - occupancy of the sample write queues
# =============================================================================
"""Cycle model of the port B arbitration of the working banks.

    python3 tests/unit/core/queue_depth.py

Exit status 0 when no queue ever holds more than its four entries.
"""

import sys

SLOT = 14
BLOCK = 32
BLOCK_CYCLES = SLOT * BLOCK
DEPTH = 4
ENGINE_GAP = 17


def digitsum4(position):
    return ((position & 3) + ((position >> 2) & 3) + ((position >> 4) & 3)) & 3


def reference_bank(sample):
    block, position = divmod(sample, BLOCK)
    return (digitsum4(position) + 2 * (block % 2)) % 4


def error_bank(sample):
    block, position = divmod(sample, BLOCK)
    return digitsum4(32 + position)


def serve(free, reference, error):
    """The fuller queue writes its oldest entries while they find free banks, then the other."""
    first, other = (error, reference) if len(error) > len(reference) else (reference, error)
    for queue in (first, other):
        taken = 0
        while taken < len(queue) and queue[taken] in free:
            free.discard(queue[taken])
            taken += 1
        del queue[:taken]


def port_b_free(cycle, schedule, phase):
    """Banks whose port B is free: the engine leaves one cycle in 17, the pass every other one."""
    if schedule is None:
        return {0, 1, 2, 3} if (cycle + phase) % ENGINE_GAP == 0 else set()
    offset = cycle % BLOCK_CYCLES
    for start, end, owner in schedule:
        if start <= offset < end:
            if owner == "pass":
                return {0, 2} if cycle % 2 else {1, 3}
            return {0, 1, 2, 3} if (offset - start + phase) % ENGINE_GAP == 0 else set()
    return {0, 1, 2, 3}


def block_schedule(start):
    steps = (("engine", 110), ("pass", 138), ("engine", 110), ("engine", 75))
    schedule = []
    for owner, length in steps:
        schedule.append((start, start + length, owner))
        start += length
    return schedule


def run(lead, phase, schedule, blocks):
    reference = []
    error = []
    worst = 0
    reference_count = 0
    error_count = 0
    for cycle in range(blocks * BLOCK_CYCLES):
        serve(port_b_free(cycle, schedule, phase), reference, error)
        # A reference sample enters its queue one cycle after its port cycle, an error sample three
        if cycle % SLOT == 0:
            reference.append(reference_bank(reference_count))
            reference_count += 1
        if cycle % SLOT == (SLOT - lead + 2) % SLOT:
            error.append(error_bank(error_count))
            error_count += 1
        worst = max(worst, len(reference), len(error))
    return worst


def main():
    block_worst = 0
    for lead in range(SLOT):
        for phase in range(ENGINE_GAP):
            for start in range(SLOT):
                block_worst = max(block_worst, run(lead, phase, block_schedule(start), 4))
    busy_worst = 0
    for lead in range(SLOT):
        for phase in range(ENGINE_GAP):
            busy_worst = max(busy_worst, run(lead, phase, None, 40))
    print("block schedule: at most %d entries" % block_worst)
    print("engine busy without end: at most %d entries" % busy_worst)
    failed = int(block_worst > DEPTH) + int(busy_worst > DEPTH)
    print("queue_depth: %d passed, %d failed" % (2 - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
