#!/usr/bin/env python3
# ============================================================================
# lockstep.py - low-power copy against its reference, cycle by cycle
# ============================================================================
"""Runs the locked bench on a wrapper that holds the low-power copy and its
reference side by side, fails on any difference at the outputs, and reports
the registers behind the clock gates and the duty of every gate."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
KIT_REF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = [
    f"{KIT_REF}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    f"{KIT_REF}/sg13g2_stdcell/verilog/sg13g2_udp.v",
]
SRAM_MODELS = f"{KIT_REF}/sg13g2_sram/verilog"
SRAM_CORES = [
    f"{SRAM_MODELS}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    f"{SRAM_MODELS}/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
SIMULATOR = os.path.join(ROOT, "tools", "simulate.sh")
PERIOD = "+period_ns=7.142"
KEPT_NAMES = re.compile(r"\b(sg13g2_\w+|RM_IHPSG13_\w+)\b")
PATH_NAME = re.compile(r"^[A-Za-z_]\w*(\[\d+\])*(\.[A-Za-z_]\w*(\[\d+\])*)*$")
REPORT_LIMIT = 20


def fail(message):
    sys.exit(f"lockstep: {message}")


def load_design(source):
    path = os.path.join(source, "design.json")
    if not os.path.exists(path):
        fail(f"no design.json in {source}")
    with open(path) as handle:
        return json.load(handle)


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


# ============================================================================
# Faults
# ============================================================================
def break_late(source, port):
    """The top output PORT reaches the pins one core cycle late."""
    path = os.path.join(source, "rtl", "triangulum.sv")
    text = read(path)
    connection = re.compile(r"(\.%s\s*\()\s*%s\s*\)" % (port, port))
    if len(connection.findall(text)) != 1:
        fail(f"break late:{port}: no single connection of {port} in the top")
    text = connection.sub(r"\g<1>%s_early)" % port, text)
    header = re.search(r"\bmodule\s+triangulum\b.*?\)\s*;\n", text, re.S)
    text = text[:header.end()] + f"\n  logic {port}_early;\n" + text[header.end():]
    late = (f"  always_ff @(posedge clk_core or negedge core_rst_n) begin\n"
            f"    if (!core_rst_n) {port} <= '0;\n"
            f"    else {port} <= {port}_early;\n"
            f"  end\n\nendmodule")
    text = re.sub(r"\bendmodule\b(?![\s\S]*\bendmodule\b)", late, text)
    write(path, text)


def break_enable_low(source, instance):
    """The clock gate INSTANCE (a hierarchical path) never opens."""
    name = instance.split(".")[-1]
    pattern = re.compile(r"\bclock_gate\s+(#\s*\([^;]*?\)\s*)?%s\s*\(([^;]*?)\);" % re.escape(name), re.S)
    hits = []
    for file_name in sorted(os.listdir(os.path.join(source, "rtl"))):
        path = os.path.join(source, "rtl", file_name)
        if pattern.search(read(path)):
            hits.append(path)
    if len(hits) != 1:
        fail(f"break enable_low:{instance}: {len(hits)} files hold a clock gate named {name}")
    text = read(hits[0])
    match = pattern.search(text)
    ports, count = re.subn(r"(\.enable\s*\()[^()]*(\([^()]*\)[^()]*)*\)", r"\g<1>1'b0)", match.group(2))
    if count != 1:
        fail(f"break enable_low:{instance}: no enable connection")
    write(hits[0], text[:match.start(2)] + ports + text[match.end(2):])


FAULTS = {"late": break_late, "enable_low": break_enable_low}


def make_fault(source, target, name):
    kind, _, argument = name.partition(":")
    if kind not in FAULTS or not argument:
        fail(f"unknown fault {name}, use late:PORT or enable_low:INSTANCE")
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target, symlinks=True)
    FAULTS[kind](target, argument)
    return target


# ============================================================================
# Renamed copies
# ============================================================================
def rename_copy(source, design, prefix, target):
    files = [os.path.join(source, name) for name in design["files"]]
    texts = {path: read(path) for path in files}
    names = set()
    for text in texts.values():
        names.update(re.findall(r"^\s*(?:module|package|interface)\s+(\w+)", text, re.M))
    names = {name for name in names if not KEPT_NAMES.fullmatch(name)}
    pattern = re.compile(r"\b(%s)\b" % "|".join(sorted(names, key=len, reverse=True)))
    copies = []
    for path, text in texts.items():
        copy = os.path.join(target, prefix + os.path.basename(path))
        write(copy, pattern.sub(lambda match: prefix + match.group(1), text))
        copies.append(copy)
    return copies


def kit_stubs(files, macros, target):
    """Black boxes of the kit cells and macros that the RTL instantiates."""
    used = set()
    for path in files:
        used.update(KEPT_NAMES.findall(read(path)))
    stubs = []
    for model in CELL_MODELS[:1] + [f"{SRAM_MODELS}/{macro}.v" for macro in macros]:
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", read(model), re.S):
            if match.group(1) in used:
                ports = re.findall(r"^\s*((?:input|output|inout)\b[^;]*;)", match.group(3), re.M)
                stubs.append("(* blackbox *)\nmodule %s (%s);\n  %s\nendmodule\n"
                             % (match.group(1), match.group(2), "\n  ".join(ports)))
    write(target, "\n".join(stubs))
    return target


# ============================================================================
# Clock gates and gated registers
# ============================================================================
def elaborate(files, top, stubs, target):
    script = f"read_slang --ignore-assertions --top {top} {stubs} {' '.join(files)}; proc; flatten; write_json {target}"
    log = target.replace(".json", ".log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        errors = [line for line in read(log).splitlines() if "error" in line.lower()]
        fail(f"elaboration of {top} failed, see {log}\n" + "\n".join(errors[:10]))
    with open(target) as handle:
        return json.load(handle)["modules"][top]


def register_name(cell_name, cell, bit_names):
    if cell["type"] == "$memwr_v2":
        return cell["parameters"]["MEMID"].lstrip("\\")
    if cell_name.startswith("$driver$"):
        return cell_name[len("$driver$"):]
    data = cell["connections"].get("Q") or cell["connections"].get("DATA") or []
    visible = sorted(bit_names.get(data[0], []), key=lambda name: -name.count(".")) if data else []
    return visible[0] if visible else cell_name


def clock_groups(module, gate_cell):
    """Clock gates (instance, enable) and the registers clocked straight from them."""
    bit_names = {}
    for name, net in module["netnames"].items():
        if not net["hide_name"]:
            for bit in net["bits"]:
                bit_names.setdefault(bit, []).append(name)

    # Buffers are followed by hand, since removing them with the usual clean
    # would also remove registers that drive nothing.
    source = {}
    for cell in module["cells"].values():
        if cell["type"] == "$buf":
            for output, driver in zip(cell["connections"]["Y"], cell["connections"]["A"]):
                source[output] = driver

    def root(bit):
        while bit in source:
            bit = source[bit]
        return bit

    gates = {}
    for name, cell in module["cells"].items():
        if cell["type"].startswith("sg13g2_") and "lgcp" in cell["type"]:
            instance = name[: -len(gate_cell) - 1] if name.endswith("." + gate_cell) else name
            gates[root(cell["connections"]["GCLK"][0])] = instance

    registers = {}
    for name, cell in module["cells"].items():
        clock = cell["connections"].get("CLK")
        if not cell["type"].startswith("$") or not clock or root(clock[0]) not in gates:
            continue
        if cell["type"] == "$memrd_v2" and not int(str(cell["parameters"].get("CLK_ENABLE", "0")), 2):
            continue
        registers.setdefault(register_name(name, cell, bit_names), gates[root(clock[0])])
    return sorted(set(gates.values())), registers


def register_names(module):
    names = {name for name, net in module["netnames"].items() if not net["hide_name"]}
    for name, cell in module["cells"].items():
        if cell["type"] == "$memwr_v2":
            names.add(cell["parameters"]["MEMID"].lstrip("\\"))
        elif name.startswith("$driver$"):
            names.add(name[len("$driver$"):])
    return names


# ============================================================================
# Wrapper
# ============================================================================
def top_header(path, top):
    text = read(path)
    match = re.search(r"\bmodule\s+%s\b(.*?\))\s*;" % top, text, re.S)
    if not match:
        fail(f"no header of module {top} in {path}")
    header = match.group(0)
    body = re.search(r"\)\s*\((.*)\)\s*;", header, re.S)
    ports = re.findall(r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:signed\s+)?(\[[^\]]*\])?\s*(\w+)",
                       (body or match).group(1))
    parameters = re.findall(r"\bparameter\s+(?:\w+\s+)?(\w+)\s*=", header)
    if not ports:
        fail(f"no ports found in the header of {top}")
    return header, ports, parameters


def wrapper(header, ports, parameters, core_clock, registers, gates):
    lines = ["// " + "=" * 76, "// triangulum.sv - low-power copy and reference in lockstep", "// " + "=" * 76,
             "`timescale 1ns/1ps", "", header, ""]
    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    parameter_map = ", ".join(f".{name} ({name})" for name in parameters)

    lines.append("  // Reference outputs")
    for width, name in outputs:
        lines.append(f"  logic {width + ' ' if width else ''}reference_{name};")
    lines.append("")

    for prefix in ("lp", "reference"):
        lines.append(f"  {prefix}_triangulum #({parameter_map}) u_{prefix} (")
        connections = []
        for direction, width, name in ports:
            signal = f"reference_{name}" if prefix == "reference" and direction == "output" else name
            connections.append(f"    .{name} ({signal})")
        lines.append(",\n".join(connections))
        lines.extend(["  );", ""])

    # Outputs
    clock_names = [name for _, _, name in ports if name in ("clk_w", "clk_n", "clk_ring", "scan_clk")]
    lines.append("  // Outputs, as settled before every edge of every clock")
    lines.append("  int unsigned output_mismatches = 0;")
    lines.append("")
    lines.append(f"  always @({' or '.join(clock_names)}) begin")
    for width, name in outputs:
        lines.append(f"    if ($sampled({name}) !== $sampled(reference_{name})) begin")
        lines.append("      output_mismatches++;")
        lines.append(f"      if (output_mismatches <= {REPORT_LIMIT})")
        lines.append(f"        $error(\"lockstep: output {name} differs at %0.3f ns: lp %h, reference %h\",")
        lines.append(f"               $realtime, $sampled({name}), $sampled(reference_{name}));")
        lines.append("    end")
    lines.extend(["  end", ""])

    # Core cycles, registers and duty
    lines.append("  // Gated registers and gate duty, once a core cycle")
    lines.append("  longint core_cycles = 0;")
    count = max(len(registers), 1)
    lines.append(f"  longint register_differences [{count}];")
    lines.append(f"  longint register_first [{count}];")
    lines.append(f"  longint gate_high [{max(len(gates), 1)}];")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    foreach (register_differences[index]) register_differences[index] = 0;")
    lines.append("    foreach (register_first[index]) register_first[index] = -1;")
    lines.append("    foreach (gate_high[index]) gate_high[index] = 0;")
    lines.append("  end")
    lines.append("")
    lines.append(f"  always @(posedge u_lp.{core_clock}) begin")
    lines.append("    core_cycles++;")
    for index, gate in enumerate(gates):
        lines.append(f"    if ($sampled(u_lp.{gate}.enable) === 1'b1) gate_high[{index}]++;")
    lines.append("  end")
    lines.append("")
    # Registers are compared mid-cycle, where neither copy is loading.
    lines.append(f"  always @(negedge u_lp.{core_clock}) begin")
    for index, name in enumerate(registers):
        lines.append(f"    if (u_lp.{name} !== u_reference.{name}) begin")
        lines.append(f"      if (register_differences[{index}] == 0) register_first[{index}] = core_cycles;")
        lines.append(f"      register_differences[{index}]++;")
        lines.append("    end")
    lines.extend(["  end", ""])

    lines.append("  final begin")
    lines.append("    $display(\"lockstep: %0d core cycles, %0d output mismatches\", core_cycles, output_mismatches);")
    for index, name in enumerate(registers):
        lines.append(f"    $display(\"register {name} %0d %0d\", register_differences[{index}], register_first[{index}]);")
    for index, gate in enumerate(gates):
        lines.append(f"    $display(\"duty {gate} %0d/%0d %0.1f\", gate_high[{index}], core_cycles,")
        lines.append(f"             core_cycles ? 100.0 * gate_high[{index}] / core_cycles : 0.0);")
    lines.extend(["  end", "", "endmodule", ""])
    return "\n".join(lines)


# ============================================================================
# Runs
# ============================================================================
def simulate(file_list, plusargs, log):
    started = time.time()
    command = [SIMULATOR, "-f", file_list, "--top", "triangulum_tb", "--timescale", "1ns/1ps"] + plusargs
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    text = read(log)
    return {
        "plusargs": " ".join(plusargs),
        "status": result.returncode,
        "bench": "BENCH PASS" in text.splitlines(),
        "mismatches": len(re.findall(r"lockstep: output \w+ differs", text)),
        "summary": re.findall(r"^lockstep: (\d+) core cycles, (\d+) output mismatches", text, re.M),
        "registers": re.findall(r"^register (\S+) (\d+) (-?\d+)$", text, re.M),
        "duty": re.findall(r"^duty (\S+) (\d+)/(\d+) (\S+)$", text, re.M),
        "seconds": time.time() - started,
        "log": log,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lp", required=True, help="source copy of the low-power design")
    parser.add_argument("--reference", required=True, help="source copy of the reference design")
    parser.add_argument("--out", required=True)
    parser.add_argument("--break", dest="fault", metavar="NAME",
                        help="late:PORT or enable_low:INSTANCE, a fault put into a copy of --lp")
    parser.add_argument("--core-clock", default="clk_core", help="core clock net of the top")
    parser.add_argument("--drop-plusarg", action="append", default=[], metavar="PREFIX",
                        help="leave out of every run the plusargs that start with PREFIX")
    parser.add_argument("--skip-run", action="append", default=[], metavar="PATTERN",
                        help="leave out the runs whose plusargs match the regular expression PATTERN")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    arguments = parser.parse_args()

    out = os.path.abspath(arguments.out)
    lp_source = os.path.abspath(arguments.lp)
    reference_source = os.path.abspath(arguments.reference)
    shutil.rmtree(os.path.join(out, "rtl"), ignore_errors=True)
    os.makedirs(out, exist_ok=True)
    started = time.time()

    lp_design = load_design(lp_source)
    reference_design = load_design(reference_source)
    if arguments.fault:
        lp_source = make_fault(lp_source, os.path.join(out, "broken", "src"), arguments.fault)
        print(f"lockstep: fault {arguments.fault} put into {lp_source}")
    top = lp_design["top"]
    if reference_design["top"] != top:
        fail(f"tops differ: {top} and {reference_design['top']}")
    macros = sorted(set(lp_design.get("macros", [])) | set(reference_design.get("macros", [])))

    # Renamed copies
    lp_files = rename_copy(lp_source, lp_design, "lp_", os.path.join(out, "rtl", "lp"))
    reference_files = rename_copy(reference_source, reference_design, "reference_", os.path.join(out, "rtl", "reference"))

    # Gates and gated registers
    stubs = kit_stubs(lp_files + reference_files, macros, os.path.join(out, "rtl", "kit_stubs.v"))
    gate_file = os.path.join(lp_source, "rtl", "clock_gate.sv")
    gate_cell = re.search(r"\bsg13g2_\w*lgcp\w*\s+(\w+)", read(gate_file)).group(1)
    lp_module = elaborate(lp_files, "lp_" + top, stubs, os.path.join(out, "rtl", "lp.json"))
    reference_module = elaborate(reference_files, "reference_" + top, stubs, os.path.join(out, "rtl", "reference.json"))
    gates, gated = clock_groups(lp_module, gate_cell)
    reference_names = register_names(reference_module)
    comparable = [name for name in sorted(gated) if PATH_NAME.match(name) and name in reference_names]
    unreferenced = [name for name in sorted(gated) if name not in comparable]

    print(f"lockstep: {len(gates)} clock gates in the lp design")
    for gate in gates:
        print(f"gate {gate}: {sum(1 for name in gated if gated[name] == gate)} registers")
    print(f"lockstep: {len(gated)} gated registers, {len(comparable)} compared")
    for name in unreferenced:
        print(f"lockstep: gated register {name} ({gated[name]}) has no counterpart to reference, not compared")

    # Wrapper and file list
    lp_top = [path for path in lp_files if os.path.basename(path) == f"lp_{top}.sv"]
    if not lp_top:
        fail(f"no {top}.sv among the lp files")
    header, ports, parameters = top_header(lp_top[0], "lp_" + top)
    header = header.replace("lp_" + top, top, 1)
    wrapper_file = os.path.join(out, "rtl", f"{top}.sv")
    write(wrapper_file, wrapper(header, ports, parameters, arguments.core_clock, comparable, gates))

    bench = lp_design["bench"]
    package = [os.path.join(lp_source, name) for name in lp_design["files"] if name.endswith("_pkg.sv")]
    models = CELL_MODELS + [f"{SRAM_MODELS}/{macro}.v" for macro in macros] + SRAM_CORES
    file_list = os.path.join(out, "files.f")
    write(file_list, "\n".join(package + models + lp_files + reference_files + [wrapper_file]
                               + [os.path.join(lp_source, name) for name in bench["files"]]) + "\n")
    for folder in bench.get("data", []):
        if not os.path.isdir(os.path.join(lp_source, folder)):
            fail(f"bench data {folder} missing in {lp_source}")

    # Bench runs
    if not bench.get("plusargs"):
        fail("the bench entry of design.json lists no runs")
    logs = os.path.join(out, "logs")
    shutil.rmtree(logs, ignore_errors=True)
    os.makedirs(logs)
    runs = []
    entries = []
    for entry in bench["plusargs"]:
        if any(re.search(pattern, entry) for pattern in arguments.skip_run):
            print(f"lockstep: run {entry} left out")
            continue
        kept = [word for word in entry.split() if not any(word.startswith(prefix) for prefix in arguments.drop_plusarg)]
        if kept != entry.split():
            print(f"lockstep: run {entry} taken as {' '.join(kept)}")
        entries.append(" ".join(kept))
    if not entries:
        fail("every run of the bench was left out")
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for entry in entries:
            plusargs = entry.split() + [PERIOD]
            label = re.sub(r"\W+", "_", entry.lstrip("+")).strip("_")
            runs.append(pool.submit(simulate, file_list, plusargs, os.path.join(logs, f"{label}.log")))
    results = [run.result() for run in runs]

    # Report
    failed = 0
    print()
    print(f"{'run':<32} {'result':<8} {'bench':<6} {'output mismatches':>18} {'core cycles':>12} {'seconds':>8}")
    for result in results:
        cycles, mismatches = result["summary"][0] if result["summary"] else ("-", result["mismatches"])
        passed = result["status"] == 0 and result["bench"] and result["summary"] and int(mismatches) == 0 \
            and result["mismatches"] == 0
        failed += not passed
        print(f"{result['plusargs']:<32} {'pass' if passed else 'FAIL':<8} {'pass' if result['bench'] else 'FAIL':<6} "
              f"{mismatches:>18} {cycles:>12} {result['seconds']:>8.1f}")
        if not passed:
            print(f"  see {result['log']}")

    print()
    for result in results:
        for name, differences, first in result["registers"]:
            if int(differences):
                print(f"register {name} differs in {differences} cycles, first at cycle {first} ({result['plusargs']})")
    differing = {name for result in results for name, differences, _ in result["registers"] if int(differences)}
    print(f"lockstep: {len(comparable)} gated registers compared, {len(differing)} differ, "
          f"{len(unreferenced)} not referenced")
    for name in unreferenced:
        print(f"not referenced: {name}")

    # The workload run, which sets the power figure, comes first.
    for result in sorted(results, key=lambda result: "+test=workload" not in result["plusargs"].split()):
        print(f"\nduty of the clock gates, {result['plusargs']}")
        for gate, high, total, percent in result["duty"]:
            print(f"duty {gate} {high}/{total} {percent}%")

    print()
    print(f"lockstep: {len(results) - failed} of {len(results)} runs pass, {time.time() - started:.0f} s")
    if failed:
        print("LOCKSTEP FAIL")
        sys.exit(1)
    print("LOCKSTEP PASS")


if __name__ == "__main__":
    main()
