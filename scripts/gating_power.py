#!/usr/bin/env python3
# ============================================================================
# gating_power.py - register and clock power by clock gate, two layouts
# ============================================================================
"""Sums the power of the registers behind each clock gate of the gated
layout, and of the same registers in the ungated base, from the power
check's instances.tsv of each, and sets it beside each gate's duty from the
lockstep test's workload run."""

import argparse
import collections
import csv
import re
import sys


def read_instances(path):
    power = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            power[row["instance"]] = (row["cell"], float(row["total_w"]) * 1e3)
    return power


def read_duty(path):
    duty = {}
    workload = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("duty of the clock gates"):
                workload = "+test=workload" in line
            match = re.match(r"duty (\S+) (\d+)/(\d+) ", line)
            if workload and match:
                duty[match.group(1)] = int(match.group(2)) / int(match.group(3))
    return duty


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sinks", required=True, help="gate_sinks.tcl output of the gated layout")
    parser.add_argument("--gated", required=True, help="instances.tsv of the gated layout")
    parser.add_argument("--base", required=True, help="instances.tsv of the base layout")
    parser.add_argument("--duty", required=True, help="log of the lockstep test")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    gated = read_instances(args.gated)
    base = read_instances(args.base)
    duty = read_duty(args.duty)

    groups = collections.defaultdict(list)
    with open(args.sinks) as stream:
        for line in stream:
            gate, sink, _ = line.rstrip("\n").split("\t")
            groups[gate].append(sink)
    if not groups:
        sys.exit("gating_power: no gate with registers in " + args.sinks)

    rows = []
    missing = []
    for gate in sorted(groups):
        sinks = groups[gate]
        in_base = [s for s in sinks if s in base]
        missing += [s for s in sinks if s not in gated]
        rtl_gate = re.sub(r"/u_cell$", "", gate).replace("/", ".")
        gate_duty = duty.get(rtl_gate)
        if gate_duty is None:
            sys.exit(f"gating_power: no workload duty for {rtl_gate} in {args.duty}")
        lp_mw = sum(gated[s][1] for s in sinks if s in gated)
        base_mw = sum(base[s][1] for s in in_base)
        lp_same = sum(gated[s][1] for s in in_base if s in gated)
        rows.append((gate, len(sinks), len(in_base), gate_duty, base_mw, lp_same, lp_mw))
    if missing:
        sys.exit(f"gating_power: {len(missing)} registers behind gates have no power, e.g. {missing[0]}")

    with open(args.out, "w") as stream:
        stream.write("gate\tregisters\tin base\tduty\tbase mW\tgated mW (same registers)\tratio\n")
        for gate, count, matched, gate_duty, base_mw, lp_same, lp_mw in rows:
            ratio = lp_same / base_mw if base_mw else 0.0
            stream.write(f"{gate}\t{count}\t{matched}\t{gate_duty:.3f}\t{base_mw:.3f}\t{lp_same:.3f}\t{ratio:.3f}\n")
        total_base = sum(r[4] for r in rows)
        total_lp = sum(r[5] for r in rows)
        registers = sum(r[1] for r in rows)
        mean_duty = sum(r[1] * r[3] for r in rows) / registers
        stream.write(f"all\t{registers}\t{sum(r[2] for r in rows)}\t{mean_duty:.3f}\t{total_base:.3f}\t{total_lp:.3f}\t{total_lp / total_base:.3f}\n")
    print(f"gating_power: {len(rows)} gates, {registers} registers, duty {mean_duty:.3f}, "
          f"register power {total_base:.2f} mW in the base and {total_lp:.2f} mW gated")


if __name__ == "__main__":
    main()
