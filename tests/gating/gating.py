#!/usr/bin/env python3
# ============================================================================
# gating.py - clock gates of the low-power copy against the plan
# ============================================================================
"""Runs the locked bench on the low-power copy with a monitor of every clock
gate, and fails where a gate opens in a cycle that the gating plan leaves
idle or where a group's duty in the workload run strays from the plan."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "lockstep"))

import lockstep  # noqa: E402

ROOT = lockstep.ROOT
SIGNAL = re.compile(r"\{([A-Za-z_][\w.\[\]]*)\}")
REPORT_LIMIT = 3


def fail(message):
    print(f"gating: {message}")
    print("GATING FAIL")
    sys.exit(1)


# ============================================================================
# Plan
# ============================================================================
def load_plan(path):
    if not os.path.exists(path):
        fail(f"no plan {path}")
    with open(path, "rb") as handle:
        plan = tomllib.load(handle)
    for key in ("core_clock", "scan_enable", "duty_run", "duty_tolerance", "check_from", "window", "group"):
        if key not in plan:
            fail(f"the plan gives no {key}")
    windows = plan.get("window", {})
    for name, window in windows.items():
        if ("level" in window) == ("from" in window and "to" in window):
            fail(f"window {name} needs either level or from and to")
    for group in plan.get("group", []):
        for window in group["open_in"]:
            if window not in windows:
                fail(f"group {group['name']}: unknown window {window}")
        if not group.get("gates"):
            fail(f"group {group['name']} has no gate")
        if ("duty" in group) == ("duty_range" in group):
            fail(f"group {group['name']}: give duty or duty_range")
        if "flops" in group and len(group["flops"]) != len(group["gates"]):
            fail(f"group {group['name']}: flops and gates differ in length")
    return plan


def planned_gates(plan):
    gates = {}
    for group in plan["group"]:
        for gate in group["gates"]:
            if gate in gates:
                fail(f"gate {gate} is in two groups")
            gates[gate] = group
    return gates


def design_gates(lp_files, macros, out):
    """Instances of the clock gate cell in the elaborated low-power copy."""
    stubs = lockstep.kit_stubs(lp_files, macros, os.path.join(out, "rtl", "kit_stubs.v"))
    gate_file = [path for path in lp_files if path.endswith("clock_gate.sv")]
    if not gate_file:
        fail("no clock_gate.sv among the lp files")
    cell = re.search(r"\bsg13g2_\w*lgcp\w*\s+(\w+)", lockstep.read(gate_file[0]))
    if not cell:
        fail(f"no gate cell in {gate_file[0]}")
    try:
        module = lockstep.elaborate(lp_files, "lp_triangulum", stubs, os.path.join(out, "rtl", "lp.json"))
    except SystemExit as error:
        fail(str(error))
    gates, _ = lockstep.clock_groups(module, cell.group(1))
    return gates, cell.group(1)


# ============================================================================
# Monitor
# ============================================================================
def expression(text):
    return SIGNAL.sub(lambda match: f"$sampled(u_lp.{match.group(1)})", text)


def monitor(header, ports, parameters, plan, gate_cell):
    windows = plan["window"]
    groups = plan["group"]
    gates = [(gate, number) for number, group in enumerate(groups) for gate in group["gates"]]
    clock = plan["core_clock"]
    scan = plan["scan_enable"]

    lines = ["// " + "=" * 76, "// triangulum.sv - low-power copy with a monitor of its clock gates",
             "// " + "=" * 76, "`timescale 1ns/1ps", "", header, ""]
    parameter_map = ", ".join(f".{name} ({name})" for name in parameters)
    lines.append(f"  lp_triangulum #({parameter_map}) u_lp (")
    lines.append(",\n".join(f"    .{name} ({name})" for _, _, name in ports))
    lines.extend(["  );", ""])

    # Window state
    lines.append("  // Windows of the schedule")
    lines.append("  longint core_cycles = 0;")
    for name, window in windows.items():
        lines.append(f"  bit window_{name};")
        lines.append(f"  int unsigned tail_{name} = 0;")
        if "from" in window:
            lines.append(f"  bit span_{name} = 0;")
    lines.append("")

    lines.append(f"  longint gate_high [{len(gates)}];")
    lines.append(f"  longint breaches [{len(gates)}];")
    lines.append(f"  longint first_breach [{len(gates)}];")
    lines.append(f"  longint idle_cycles [{len(groups)}];")
    lines.append("  longint checked_cycles = 0;")
    lines.append("  bit started = 0;")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    foreach (gate_high[index]) gate_high[index] = 0;")
    lines.append("    foreach (breaches[index]) breaches[index] = 0;")
    lines.append("    foreach (first_breach[index]) first_breach[index] = -1;")
    lines.append("    foreach (idle_cycles[index]) idle_cycles[index] = 0;")
    lines.append("  end")
    lines.append("")

    lines.append(f"  always @(posedge u_lp.{clock}) begin")
    lines.append("    bit now;")
    lines.append(f"    bit idle [{len(groups)}];")
    lines.append("    bit checked;")
    lines.append("    core_cycles++;")
    lines.append("")

    # Windows, from the values of the cycle that this edge ends
    for name, window in windows.items():
        after = int(window.get("after", 0))
        if "level" in window:
            lines.append(f"    now = (({expression(window['level'])}) !== 1'b0);")
        else:
            start = expression(window["from"])
            end = expression(window["to"])
            clear = expression(window.get("clear", "1'b0"))
            lines.append(f"    now = span_{name} || (({start}) !== 1'b0);")
            lines.append(f"    if (({end}) === 1'b1 || ({clear}) === 1'b1) span_{name} = 0;")
            lines.append(f"    else if (({start}) === 1'b1) span_{name} = 1;")
        lines.append(f"    window_{name} = now || (tail_{name} != 0);")
        lines.append(f"    tail_{name} = now ? {after} : (tail_{name} != 0 ? tail_{name} - 1 : 0);")
    lines.append("")

    # Gates
    lines.append(f"    if (({expression(plan['check_from'])}) === 1'b1) started = 1;")
    lines.append(f"    checked = started && ($sampled({scan}) === 1'b0);")
    lines.append("    if (checked) checked_cycles++;")
    for number, group in enumerate(groups):
        open_in = " || ".join(f"window_{window}" for window in group["open_in"])
        lines.append(f"    idle[{number}] = !({open_in});")
        lines.append(f"    if (checked && idle[{number}]) idle_cycles[{number}]++;")

    # An unknown enable counts as open.
    for index, (gate, number) in enumerate(gates):
        pin = f"$sampled(u_lp.{gate}.{gate_cell}.GATE)"
        text = ", ".join(windows[window]["text"] for window in groups[number]["open_in"])
        lines.append(f"    if ({pin} === 1'b1) gate_high[{index}]++;")
        lines.append(f"    if (checked && idle[{number}] && {pin} !== 1'b0) begin")
        lines.append(f"      if (breaches[{index}] == 0) first_breach[{index}] = core_cycles;")
        lines.append(f"      breaches[{index}]++;")
        lines.append(f"      if (breaches[{index}] <= {REPORT_LIMIT})")
        lines.append(f"        $error(\"gating: {gate} open at core cycle %0d (%0.3f ns) while idle, "
                     f"may open only in: {text}\", core_cycles, $realtime);")
        lines.append("    end")
    lines.extend(["  end", ""])

    lines.append("  final begin")
    lines.append("    $display(\"gating: %0d core cycles, %0d checked\", core_cycles, checked_cycles);")
    for index, (gate, _) in enumerate(gates):
        lines.append(f"    $display(\"gate {gate} %0d %0d %0d\", gate_high[{index}], breaches[{index}], "
                     f"first_breach[{index}]);")
    for number, group in enumerate(groups):
        lines.append(f"    $display(\"idle {number} %0d\", idle_cycles[{number}]);")
    lines.extend(["  end", "", "endmodule", ""])
    return "\n".join(lines)


# ============================================================================
# Runs
# ============================================================================
def simulate(file_list, plusargs, log):
    started = time.time()
    command = [lockstep.SIMULATOR, "-f", file_list, "--top", "triangulum_tb", "--timescale", "1ns/1ps"] + plusargs
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    text = lockstep.read(log)
    summary = re.findall(r"^gating: (\d+) core cycles, (\d+) checked$", text, re.M)
    return {
        "plusargs": " ".join(plusargs),
        "status": result.returncode,
        "bench": "BENCH PASS" in text.splitlines(),
        "summary": summary[-1] if summary else None,
        "gates": {gate: (int(high), int(count), int(first))
                  for gate, high, count, first in re.findall(r"^gate (\S+) (\d+) (\d+) (-?\d+)$", text, re.M)},
        "idle": {int(number): int(count) for number, count in re.findall(r"^idle (\d+) (\d+)$", text, re.M)},
        "messages": re.findall(r"gating: \S+ open at core cycle .*", text),
        "seconds": time.time() - started,
        "log": log,
    }


def group_duty(group, result, cycles):
    weights = group.get("flops", [1] * len(group["gates"]))
    high = sum(weight * result["gates"][gate][0] for gate, weight in zip(group["gates"], weights))
    return high / (sum(weights) * cycles)


def check_duty(plan, result):
    """Lines of the duty table and the number of groups outside the plan."""
    tolerance = plan["duty_tolerance"]
    cycles = int(result["summary"][0])
    lines = []
    failed = 0
    for number, group in enumerate(plan["group"]):
        duties = [result["gates"][gate][0] / cycles for gate in group["gates"]]
        if "duty" in group:
            measured = f"{group_duty(group, result, cycles):.4f}"
            planned = f"{group['duty']:.3f}"
            passed = abs(group_duty(group, result, cycles) - group["duty"]) <= tolerance
        else:
            low, high = group["duty_range"]
            measured = f"{min(duties):.4f} to {max(duties):.4f}"
            planned = f"{low:.3f} to {high:.3f}"
            passed = abs(min(duties) - low) <= tolerance and abs(max(duties) - high) <= tolerance
        idle = result["idle"].get(number, 0)
        passed = passed and idle > 0
        failed += not passed
        lines.append(f"{group['name']:<42} {planned:>16} {measured:>18} {idle:>12} {'pass' if passed else 'FAIL':>6}")
    return lines, failed


def make_fault(source, patch, target):
    if not os.path.exists(patch):
        fail(f"no fault patch {patch}")
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target, symlinks=True)
    with open(patch) as handle:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", target],
                                stdin=handle, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"fault {patch} does not apply:\n{result.stdout}{result.stderr}")
    return target


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lp", required=True, help="source copy of the low-power design")
    parser.add_argument("--out", required=True)
    parser.add_argument("--plan", default=os.path.join(HERE, "plan.toml"))
    parser.add_argument("--fault", metavar="PATCH", help="patch put into a copy of --lp first")
    parser.add_argument("--only", metavar="PLUSARGS", action="append",
                        help="run only this entry of the bench (repeatable)")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    arguments = parser.parse_args()

    started = time.time()
    out = os.path.abspath(arguments.out)
    lp_source = os.path.abspath(arguments.lp)
    shutil.rmtree(os.path.join(out, "rtl"), ignore_errors=True)
    os.makedirs(out, exist_ok=True)
    plan = load_plan(arguments.plan)
    planned = planned_gates(plan)

    if not os.path.exists(os.path.join(lp_source, "design.json")):
        fail(f"no design.json in {lp_source}")
    design = lockstep.load_design(lp_source)
    if arguments.fault:
        lp_source = make_fault(lp_source, os.path.abspath(arguments.fault), os.path.join(out, "fault", "src"))
        print(f"gating: fault {os.path.basename(arguments.fault)} put into {lp_source}")
    macros = sorted(design.get("macros", []))

    # Renamed copy, and its gates against the plan
    lp_files = lockstep.rename_copy(lp_source, design, "lp_", os.path.join(out, "rtl", "lp"))
    found, gate_cell = design_gates(lp_files, macros, out)
    unplanned = sorted(set(found) - set(planned) - set(plan["not_planned"]))
    missing = sorted(set(planned) - set(found))
    for gate in unplanned:
        print(f"gating: gate {gate} of the design is in no group of the plan")
    for gate in missing:
        print(f"gating: gate {gate} of the plan is not in the design")
    if unplanned or missing:
        fail("the plan and the design differ")
    print(f"gating: {len(planned)} gates in {len(plan['group'])} groups, as planned")

    # Monitor and file list
    lp_top = [path for path in lp_files if os.path.basename(path) == "lp_triangulum.sv"]
    if not lp_top:
        fail("no triangulum.sv among the lp files")
    header, ports, parameters = lockstep.top_header(lp_top[0], "lp_triangulum")
    header = header.replace("lp_triangulum", "triangulum", 1)
    monitor_file = os.path.join(out, "rtl", "triangulum.sv")
    lockstep.write(monitor_file, monitor(header, ports, parameters, plan, gate_cell))

    bench = design["bench"]
    package = [os.path.join(lp_source, name) for name in design["files"] if name.endswith("_pkg.sv")]
    models = lockstep.CELL_MODELS + [f"{lockstep.SRAM_MODELS}/{macro}.v" for macro in macros] + lockstep.SRAM_CORES
    file_list = os.path.join(out, "files.f")
    lockstep.write(file_list, "\n".join(package + models + lp_files + [monitor_file]
                                        + [os.path.join(lp_source, name) for name in bench["files"]]) + "\n")
    for folder in bench.get("data", []):
        if not os.path.isdir(os.path.join(lp_source, folder)):
            fail(f"bench data {folder} missing in {lp_source}")

    # Bench runs
    entries = bench.get("plusargs") or []
    if arguments.only:
        entries = [entry for entry in entries if entry in arguments.only]
    if not entries:
        fail("no bench run to make")
    if plan["duty_run"] not in entries:
        fail(f"the duty run {plan['duty_run']} is not among the runs")
    logs = os.path.join(out, "logs")
    shutil.rmtree(logs, ignore_errors=True)
    os.makedirs(logs)
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        runs = []
        for entry in entries:
            label = re.sub(r"\W+", "_", entry.lstrip("+")).strip("_")
            runs.append(pool.submit(simulate, file_list, entry.split() + [lockstep.PERIOD],
                                    os.path.join(logs, f"{label}.log")))
        results = [run.result() for run in runs]

    # Idle cycles
    failed = 0
    print()
    print(f"{'run':<34} {'result':<7} {'bench':<6} {'core cycles':>12} {'checked':>10} {'breaches':>9} {'seconds':>8}")
    for result in results:
        complete = result["summary"] is not None and set(result["gates"]) == set(planned) \
            and len(result["idle"]) == len(plan["group"])
        breaches = sum(count for _, count, _ in result["gates"].values())
        passed = complete and result["status"] == 0 and result["bench"] and breaches == 0
        failed += not passed
        cycles, checked = result["summary"] if result["summary"] else ("-", "-")
        print(f"{result['plusargs']:<34} {'pass' if passed else 'FAIL':<7} {'pass' if result['bench'] else 'FAIL':<6} "
              f"{cycles:>12} {checked:>10} {breaches:>9} {result['seconds']:>8.1f}")
        if not complete:
            print(f"  the monitor's report is missing or incomplete, see {result['log']}")
        elif not passed:
            print(f"  see {result['log']}")
        for gate, (_, count, first) in sorted(result["gates"].items()):
            if count:
                windows = ", ".join(plan["window"][window]["text"] for window in planned[gate]["open_in"])
                print(f"  breach {gate}: open in {count} idle cycles, first at core cycle {first} "
                      f"(may open only in: {windows})")
        for message in result["messages"][:REPORT_LIMIT]:
            print(f"  {message}")

    # Duty of the workload run
    workload = [result for result in results if result["plusargs"].split()[0] == plan["duty_run"]][0]
    if workload["summary"] and set(workload["gates"]) == set(planned) and len(workload["idle"]) == len(plan["group"]) \
            and int(workload["summary"][0]) > 0:
        lines, duty_failed = check_duty(plan, workload)
        print()
        print(f"duty in {plan['duty_run']}, tolerance {plan['duty_tolerance']}")
        print(f"{'group':<42} {'plan':>16} {'run':>18} {'idle cycles':>12} {'result':>6}")
        print("\n".join(lines))
        failed += duty_failed
    else:
        print(f"gating: no duty from {plan['duty_run']}")
        failed += 1

    print()
    print(f"gating: {len(results)} runs, {time.time() - started:.0f} s")
    if failed:
        print("GATING FAIL")
        sys.exit(1)
    print("GATING PASS")


if __name__ == "__main__":
    main()
