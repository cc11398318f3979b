#!/usr/bin/env python3
# ============================================================================
# handover.py - clock mux cut-out and handover figures
# ============================================================================
import argparse
import hashlib
import re
import sys
import textwrap

# ----------------------------------------------------------------------------
# Cell views
# ----------------------------------------------------------------------------
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl]|s?lgcp)")

# Synchronizer first stages, whose setup and hold windows the sources cross
# by design
FIRST_STAGES = (
    "u_clock_mux/u_sync_w/stage1",
    "u_clock_mux/u_sync_n/stage1",
    "u_clock_mux/u_reset_n/u_sync/stage1",
)

# Flops that the faulty copy takes out, so that each side state follows its
# request at once
SYNC_STAGES = (
    "u_clock_mux/u_sync_w/stage",
    "u_clock_mux/u_sync_n/stage",
)

LEAF_NAME = "leaf_register"
GATED_LEAF_NAME = "gated_leaf_register"
GATE_CELL = re.compile(r"sg13g2_lgcp")


def read_outputs(models):
    outputs = {}
    module = None
    for path in models:
        for line in open(path):
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                outputs[module] = set()
                continue
            found = re.match(r"\s*output\s+([^;]+);", line)
            if found and module:
                outputs[module].update(name.strip() for name in found.group(1).split(","))
    return outputs


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Nets keep the form in which the netlist writes them: a plain name, a bit
# of a bus, or an escaped name with one space behind it. Instances are known
# by their plain names.
NAME = r"(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def written(name):
    name = name.strip()
    if name.startswith("\\"):
        return name + " "
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


def read_netlist(path):
    text = open(path).read()
    header = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.S)
    body = text[header.end():]
    inputs = set()
    for found in re.finditer(r"^\s*input\s+(\[[^\]]*\]\s*)?([^;]+);", body, re.M):
        for name in found.group(2).split(","):
            inputs.add(written(name))
    instances = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+" + NAME + r"\s*\((.*?)\);", re.M | re.S)
    for found in pattern.finditer(body):
        cell, name, connections = found.group(1), plain(found.group(2)), found.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*" + NAME + r"?\s*\)", connections):
            if pin.group(2):
                pins[pin.group(1)] = written(pin.group(2))
        instances[name] = (cell, pins)
    return inputs, instances


def cut(inputs, instances, outputs, select, bypass, gated_leaf=None):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                drivers[net] = (name, pin)

    select = written(select)
    if select not in drivers:
        sys.exit(f"handover: no driver of the select net {select}")
    leaf = drivers[select][0]

    # Backward cone of every clock mux pin and of the leaf's clock pin. The
    # leaf's data, scan and reset pins are cut and driven by the bench.
    kept = {}
    ports = {}
    pending = []
    for name, (cell, pins) in instances.items():
        if name.startswith("u_clock_mux/") or name == leaf:
            kept[name] = cell
            for pin, net in pins.items():
                if pin in outputs.get(cell, ()):
                    continue
                if name == leaf and pin != "CLK":
                    ports[net] = f"leaf_{pin}"
                else:
                    pending.append(net)

    # The gated leaf is a flop behind a clock gate of the core. Its other
    # inputs are tied, and so is the enable of its gate, found on the way
    # back from its clock pin, which is held open.
    ties = {}
    gates = []
    if gated_leaf:
        if gated_leaf not in instances:
            sys.exit(f"handover: no instance {gated_leaf} for the gated leaf")
        cell, pins = instances[gated_leaf]
        if not SEQUENTIAL.match(cell) or GATE_CELL.match(cell) or "CLK" not in pins:
            sys.exit(f"handover: the gated leaf {gated_leaf} is a {cell}, not a flop")
        kept[gated_leaf] = cell
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                continue
            if pin == "CLK":
                pending.append(net)
            else:
                ties[(gated_leaf, pin)] = "1'b1" if pin in ("RESET_B", "SET_B") else "1'b0"

    seen = set()
    strangers = []
    while pending:
        net = pending.pop()
        if net in seen or net in ports:
            continue
        seen.add(net)
        if net in inputs:
            ports[net] = net
            continue
        if net not in drivers:
            strangers.append(f"{net} (no driver)")
            continue
        name, _ = drivers[net]
        if name in kept:
            continue
        cell, pins = instances[name]
        # A gate on the way back from either leaf is held open: the MODE
        # register of the low-power level sits behind the register file's
        # gate, which the ring access that writes it opens.
        if GATE_CELL.match(cell):
            gates.append(name)
            kept[name] = cell
            ties[(name, "GATE")] = "1'b1"
            pending.append(pins["CLK"])
            continue
        if SEQUENTIAL.match(cell) or not cell.startswith("sg13g2_"):
            strangers.append(f"{net} (driven by {cell} {name})")
            continue
        kept[name] = cell
        pending.extend(net for pin, net in pins.items() if pin not in outputs[cell])

    if strangers:
        sys.exit("handover: the cut-out reaches beyond the mux and the leaves: " + ", ".join(strangers))
    # The gate of the gated leaf, on its own way back from its clock pin
    leaf_gate = None
    if gated_leaf:
        path_gates = []
        net = instances[gated_leaf][1]["CLK"]
        while net in drivers and drivers[net][0] in kept and not drivers[net][0].startswith("u_clock_mux/"):
            name = drivers[net][0]
            cell, pins = instances[name]
            if GATE_CELL.match(cell):
                path_gates.append(name)
                net = pins["CLK"]
            else:
                net = next(net for pin, net in pins.items() if pin not in outputs[cell])
        if len(path_gates) != 1:
            sys.exit(f"handover: the gated leaf {gated_leaf} is behind {len(path_gates)} clock gates, not one")
        leaf_gate = path_gates[0]

    assigns = []
    if bypass:
        for prefix in SYNC_STAGES:
            first = next(name for name in kept if name.startswith(prefix + "1"))
            last = next(name for name in kept if name.startswith(prefix + "2"))
            request = instances[first][1]["D"]
            state = instances[last][1]["Q"]
            for name in [name for name in kept if name.startswith(prefix)]:
                del kept[name]
            assigns.append((state, request))

    renames = {leaf: LEAF_NAME}
    if gated_leaf:
        renames[gated_leaf] = GATED_LEAF_NAME
    return leaf, kept, ports, assigns, renames, ties, leaf_gate


def write_cut(path, module, renames, kept, ports, assigns, instances, outputs, monitors, digest,
              ties, gate):
    nets = set()
    for name in kept:
        nets.update(net for pin, net in instances[name][1].items() if (name, pin) not in ties)
    port_names = sorted(set(ports.values())) + sorted(monitors)
    with open(path, "w") as stream:
        stream.write(f"// Cut out of the final netlist, sha256 {digest}, {len(kept)} cells\n")
        for name, shown in renames.items():
            behind = f" behind {gate}" if shown == GATED_LEAF_NAME else ""
            stream.write(f"// {shown} is {name}{behind}\n")
        stream.write(f"module {module} (\n  " + ",\n  ".join(port_names) + "\n);\n\n")
        for net, port in sorted(ports.items(), key=lambda item: item[1]):
            stream.write(f"  input {port};\n")
        for port in sorted(monitors):
            stream.write(f"  output {port};\n")
        stream.write("\n")
        for net in sorted(nets | {state for state, _ in assigns}):
            if ports.get(net) != net:
                stream.write(f"  wire {net};\n")
        stream.write("\n")
        for net, port in sorted(ports.items(), key=lambda item: item[1]):
            if net != port:
                stream.write(f"  assign {net} = {port};\n")
        for port, net in sorted(monitors.items()):
            stream.write(f"  assign {port} = {net};\n")
        for state, request in assigns:
            stream.write(f"  assign {state} = {request};\n")
        stream.write("\n")
        for name in sorted(kept):
            cell, pins = instances[name]
            shown = renames.get(name, written(name))
            connections = ",\n    ".join(f".{pin}({ties.get((name, pin), net)})" for pin, net in sorted(pins.items()))
            stream.write(f"  {cell} {shown} (\n    {connections}\n  );\n")
        stream.write("\nendmodule\n")


# ----------------------------------------------------------------------------
# Delays
# ----------------------------------------------------------------------------
def sdf_plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def sdf_split(reference):
    # The last divider that is not escaped separates instance and pin.
    found = re.match(r"(.*[^\\])/(\w+)$", reference)
    if not found:
        return None, reference
    return sdf_plain(found.group(1)), found.group(2)


def sdf_name(name, renames):
    if name in renames:
        return renames[name]
    return re.sub(r"([^\w])", r"\\\1", name)


def filter_sdf(source, target, module, renames, kept, ports):
    inputs = {port for net, port in ports.items() if net == port}
    blocks = []
    current = []
    header = []
    for line in open(source):
        if line.startswith(" (CELL"):
            if current:
                blocks.append(current)
            current = [line]
        elif current:
            current.append(line)
        else:
            header.append(line)
    if current:
        blocks.append(current)
    # The last block ends with the file's closing bracket.
    closing = blocks[-1].pop()

    design = re.search(r'\(DESIGN "([^"]*)"\)', "".join(header)).group(1)
    with open(target, "w") as stream:
        for line in header:
            stream.write(line.replace(f'"{design}"', f'"{module}"'))
        for block in blocks:
            instance = next((re.match(r"\s*\(INSTANCE\s*(\S*)\)", line) for line in block
                             if line.lstrip().startswith("(INSTANCE")), None)
            name = sdf_plain(instance.group(1)) if instance and instance.group(1) else ""
            if name == "":
                stream.write(top_block(block, design, module, renames, kept, inputs))
            elif name in kept:
                stream.write(cell_block(block, name, renames))
        stream.write(closing)


def top_block(block, design, module, renames, kept, inputs):
    lines = []
    for line in block:
        found = re.match(r"(\s*\(INTERCONNECT\s+)(\S+)\s+(\S+)(.*)", line)
        if not found:
            lines.append(line.replace(f'"{design}"', f'"{module}"'))
            continue
        ends = []
        for reference in (found.group(2), found.group(3)):
            instance, pin = sdf_split(reference)
            if instance is None:
                ends.append(pin if pin in inputs else None)
            else:
                ends.append(f"{sdf_name(instance, renames)}/{pin}" if instance in kept else None)
        if None not in ends:
            lines.append(f"{found.group(1)}{ends[0]} {ends[1]}{found.group(4)}\n")
    return "".join(lines)


def cell_block(block, name, renames):
    lines = []
    depth = 0
    skipping = False
    first_stage = any(name.startswith(stage) for stage in FIRST_STAGES)
    for line in block:
        if first_stage and line.lstrip().startswith("(TIMINGCHECK"):
            skipping = True
            depth = 0
        if skipping:
            depth += line.count("(") - line.count(")")
            if depth <= 0:
                skipping = False
            continue
        if line.lstrip().startswith("(INSTANCE"):
            line = f"  (INSTANCE {sdf_name(name, renames)})\n"
        lines.append(line)
    return "".join(lines)


def command_cut(arguments):
    outputs = read_outputs(arguments.models)
    inputs, instances = read_netlist(arguments.netlist)
    with open(arguments.netlist, "rb") as stream:
        digest = hashlib.sha256(stream.read()).hexdigest()
    leaf, kept, ports, assigns, renames, ties, gate = cut(inputs, instances, outputs, arguments.select,
                                                          arguments.bypass_sync, arguments.gated_leaf)

    expected = {"clk_w", "clk_n", "scan_clk", "scan_mode", "rst_n",
                "leaf_D", "leaf_SCD", "leaf_SCE", "leaf_RESET_B"}
    if set(ports.values()) != expected:
        sys.exit(f"handover: the cut-out has the inputs {sorted(ports.values())}, not {sorted(expected)}")

    clock_out = instances["u_clock_mux/u_clk_out"][1]["X"]
    monitors = {
        "clk_core": clock_out,
        "select": written(arguments.select),
        "gated_w": instances["u_clock_mux/u_gate_w/u_cell"][1]["GCLK"],
        "gated_n": instances["u_clock_mux/u_gate_n/u_cell"][1]["GCLK"],
    }
    write_cut(f"{arguments.out}.v", arguments.module, renames, kept, ports, assigns, instances, outputs,
              monitors, digest, ties, gate)
    for sdf in arguments.sdf:
        corner = re.search(r"_(\w+)\.sdf$", sdf).group(1)
        filter_sdf(sdf, f"{arguments.out}_{corner}.sdf", arguments.module, renames, kept, ports)
    print(f"handover: cut-out of {len(kept)} cells, leaf {leaf}"
          + (f", gated leaf {arguments.gated_leaf} behind {gate}" if gate else "")
          + (", synchronizers bypassed" if assigns else ""))


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
def read_log(path):
    text = open(path).read()
    figures = {"handover": {}, "pulse": {}}
    for found in re.finditer(r"^handover: offset \S+ (\w+) (\S+)", text, re.M):
        figures["handover"].setdefault(found.group(1), []).append(float(found.group(2)))
    for found in re.finditer(r"^pulse: (\w+) (\w+) (\S+)", text, re.M):
        figures["pulse"][(found.group(1), found.group(2))] = float(found.group(3))
    for key, pattern in (("phases", r"^phases: W_to_N (\d+) N_to_W (\d+)"),
                         ("faults", r"^faults: (\d+)"),
                         ("checks", r"^timing checks: (\d+) violations"),
                         ("delays", r"^delays: (\d+) of (\d+) cells, (\d+) of (\d+) paths, (\d+) of (\d+) wires")):
        found = re.search(pattern, text, re.M)
        figures[key] = [int(value) for value in found.groups()] if found else None
    return figures


def read_cut(path):
    text = open(path).read()
    found = re.match(r"// Cut out of the final netlist, sha256 ([0-9a-f]{64}), (\d+) cells", text)
    if not found:
        sys.exit(f"handover: {path} does not name the netlist it was cut from")
    gated = re.search(rf"^// {GATED_LEAF_NAME} is (\S+) behind (\S+)$", text, re.M)
    return found.group(1), int(found.group(2)), gated.groups() if gated else None


def command_report(arguments):
    pulse_limit = arguments.pulse_limit
    handover_limit = arguments.handover_cycles * arguments.slow_period
    failures = 0
    corners = []
    if len(arguments.cut) != len(arguments.logs):
        sys.exit(f"handover: {len(arguments.cut)} cut-outs for {len(arguments.logs)} logs")
    cuts = [read_cut(path) for path in arguments.cut]
    if len({digest for digest, _, _ in cuts}) != 1:
        sys.exit("handover: the cut-outs come from different netlists")
    # A corner whose cut-out holds a gated leaf is measured there too.
    width = len("gated") if any(gated for _, _, gated in cuts) else len("leaf")

    def verdict(ok, corner, text):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {corner:4s} {text}")
        failures += 0 if ok else 1
        return ok

    for log, (_, cells, gated) in zip(arguments.logs, cuts):
        corner = re.search(r"_(\w+)\.log$", log).group(1)
        figures = read_log(log)
        results = {"corner": corner, "pulse": {}, "handover": {}, "cells": cells, "gated": gated}
        points = ("mux", "leaf", "gated") if gated else ("mux", "leaf")

        delays = figures["delays"]
        results["delays"] = verdict(delays is not None and delays[0::2] == delays[1::2], corner,
                                    "delays " + ("missing" if delays is None else
                                                 "{} of {} cells, {} of {} paths, {} of {} wires annotated"
                                                 .format(*delays)))

        for point in points:
            for level in ("high", "low"):
                value = figures["pulse"].get((point, level))
                shown = "missing" if value is None else f"{value:6.3f} ns"
                ok = verdict(value is not None and value >= pulse_limit, corner,
                             f"{point:{width}s} shortest {level:4s} {shown}, limit {pulse_limit:.3f} ns")
                results["pulse"][(point, level)] = (value, ok)

        phases = figures["phases"] or [0, 0]
        for index, direction in enumerate(("W_to_N", "N_to_W")):
            values = figures["handover"].get(direction, [])
            complete = len(values) == arguments.offsets and phases[index] >= arguments.least_phases
            shown = "missing" if not values else f"{max(values):6.3f} ns"
            least = "" if not values else f", least {min(values):.3f} ns"
            ok = verdict(complete and max(values) <= handover_limit, corner,
                         f"{direction.replace('_', ' '):6s} handover {shown}, limit {handover_limit:.3f} ns"
                         f" ({len(values)} offsets, {phases[index]} phases{least})")
            results["handover"][direction] = (values, phases[index], ok)

        faults = figures["faults"]
        results["faults"] = verdict(faults == [0], corner,
                                    f"faults {'missing' if faults is None else faults[0]}"
                                    " (unknown clock, both gates open, no handover)")
        checks = figures["checks"]
        results["checks"] = verdict(checks == [0], corner,
                                    f"timing check violations {'missing' if checks is None else checks[0]}")
        results["figures"] = figures
        corners.append(results)

    if arguments.table:
        write_table(arguments.table, corners, arguments, cuts[0][0], failures)
        print(f"handover: results table {arguments.table}")

    if failures:
        print(f"handover: {failures} figures failed or are missing")
        sys.exit(1)
    print("handover: every figure is within its limit")


# ----------------------------------------------------------------------------
# Results table
# ----------------------------------------------------------------------------
def simple_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule]) + "\n"


def write_table(path, corners, arguments, digest, failures):
    period = arguments.slow_period
    handover_limit = arguments.handover_cycles * period

    def nanoseconds(value):
        return "missing" if value is None else f"{value:.3f}"

    def cycles(value):
        return "missing" if value is None else f"{value / period:.2f}"

    def result(ok):
        return "PASS" if ok else "FAIL"

    pulse_rows = []
    for results in corners:
        points = (("mux", "mux output"), ("leaf", "MODE flop"))
        if ("gated", "high") in results["pulse"]:
            points += (("gated", "gated flop"),)
        for point, shown in points:
            high, high_ok = results["pulse"][(point, "high")]
            low, low_ok = results["pulse"][(point, "low")]
            pulse_rows.append([results["corner"], shown, nanoseconds(high), nanoseconds(low),
                               result(high_ok and low_ok)])

    handover_rows = []
    for results in corners:
        for direction, (values, phases, ok) in results["handover"].items():
            shortest = min(values) if values else None
            longest = max(values) if values else None
            handover_rows.append([results["corner"], direction.replace("_", " "), str(len(values)), str(phases),
                                  nanoseconds(shortest), cycles(shortest), nanoseconds(longest), cycles(longest),
                                  result(ok)])

    check_rows = []
    for results in corners:
        figures = results["figures"]
        delays = figures["delays"]
        annotated = ["missing"] * 3 if delays is None else [f"{delays[i]}/{delays[i + 1]}" for i in (0, 2, 4)]
        faults = "missing" if figures["faults"] is None else str(figures["faults"][0])
        checks = "missing" if figures["checks"] is None else str(figures["checks"][0])
        check_rows.append([results["corner"]] + annotated + [checks, faults,
                          result(results["delays"] and results["checks"] and results["faults"])])

    cells = [results["cells"] for results in corners]
    if len(set(cells)) == 1:
        cut_down = f"cut down to {cells[0]} cells"
    else:
        cut_down = "cut down to " + " and ".join(f"{results['cells']} cells at the {results['corner']} corner"
                                                 for results in corners)
    gated = [(results["corner"], results["gated"]) for results in corners if results["gated"]]
    if not gated:
        gated_text = ""
    elif len({leaf for _, leaf in gated}) == 1:
        flop, gate = gated[0][1]
        gated_text = (f" The gated flop is ``{flop}``, behind the clock gate ``{gate}``, whose enable is held"
                      " high.")
    else:
        gated_text = (" The gated flop is the one with the shortest high phase at each corner by timing: "
                      + " and ".join(f"``{flop}`` behind ``{gate}`` at the {corner} corner"
                                     for corner, (flop, gate) in gated)
                      + ". The enable of each gate is held high.")
    paragraphs = [
        f"The run used the final netlist with sha256 prefix ``{digest[:12]}``, {cut_down},"
        f" and {arguments.offsets} offsets of ``clk_n`` against ``clk_w``. The slow corner takes the late"
        " delays of the routed layout on the slow extraction and the fast corner the early ones on the fast"
        " extraction.",
        "The shortest high and low phases of ``clk_core`` over each run are given below in ns, against a"
        f" limit of {arguments.pulse_limit:.3f} ns." + gated_text,
        simple_table(["Corner", "Point", "High", "Low", "Result"], pulse_rows),
        f"The handover times are given below in ns and in cycles of ``clk_n`` ({period:.3f} ns), against"
        f" a limit of {arguments.handover_cycles:g} cycles ({handover_limit:.3f} ns). The phases are the"
        " 0.1 ns bins of the new clock's phase in which the select changed.",
        simple_table(["Corner", "Direction", "Offsets", "Phases", "Shortest (ns)", "Cycles",
                      "Longest (ns)", "Cycles", "Result"], handover_rows),
        "The cells, paths and wires annotated with delays, the timing-check violations and the faults"
        " (an unknown clock, both gates open or a missing handover) are given below.",
        simple_table(["Corner", "Cells", "Paths", "Wires", "Violations", "Faults", "Result"], check_rows),
        "Every figure is within its limit." if failures == 0 else f"{failures} figures failed or are missing.",
    ]
    text = [".. This file is generated by scripts/handover.py from make handover and\n"
            "   copied here by make handover-doc. It must not be edited by hand.\n"]
    # Keep a value and its unit on one line
    text += [paragraph if paragraph.startswith("=") else
             textwrap.fill(paragraph.replace(" ns", "\u00a0ns"), 76).replace("\u00a0", " ") + "\n"
             for paragraph in paragraphs]
    with open(path, "w") as stream:
        stream.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    cut_command = commands.add_parser("cut")
    cut_command.add_argument("--netlist", required=True)
    cut_command.add_argument("--models", nargs="+", required=True)
    cut_command.add_argument("--select", required=True)
    cut_command.add_argument("--sdf", nargs="*", default=[])
    cut_command.add_argument("--module", default="handover_cut")
    cut_command.add_argument("--out", required=True)
    cut_command.add_argument("--bypass-sync", action="store_true")
    cut_command.add_argument("--gated-leaf")

    report_command = commands.add_parser("report")
    report_command.add_argument("--pulse-limit", type=float, required=True)
    report_command.add_argument("--slow-period", type=float, required=True)
    report_command.add_argument("--handover-cycles", type=float, required=True)
    report_command.add_argument("--offsets", type=int, required=True)
    report_command.add_argument("--least-phases", type=int, default=16)
    report_command.add_argument("--cut", action="append", required=True)
    report_command.add_argument("--table")
    report_command.add_argument("logs", nargs="+")

    arguments = parser.parse_args()
    if arguments.command == "cut":
        command_cut(arguments)
    else:
        command_report(arguments)


if __name__ == "__main__":
    main()
