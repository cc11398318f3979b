#!/usr/bin/env python3
# ============================================================================
# xcheck.py - four-state run of the netlist from an all-X start
# ============================================================================
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

from scan_shift import Netlist, Tracer, read_liberty

ROOT  = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "xcheck" / "xcheck_tb.sv"


# ----------------------------------------------------------------------------
# Faulty copy
# ----------------------------------------------------------------------------
# The port is cut from its driver and driven by a flop that holds its own
# value and that no reset reaches, so it stays unknown.
def faulty_copy(netlist, port, path):
    net = netlist.net(port)
    if net not in netlist.drivers:
        sys.exit(f"xcheck: nothing drives {port}")
    instance, pin = netlist.drivers[net]
    raw = instance.pins[pin][0]
    name = raw + " " if raw.startswith("\\") else raw
    text = netlist.reconnect(netlist.text, instance, pin, "xcheck_cut")
    text = text.replace(" wire ", " wire xcheck_cut;\n wire xcheck_fault_high;\n wire ", 1)
    cells = (f" sg13g2_tiehi xcheck_fault_tie (.L_HI(xcheck_fault_high));\n"
             f" sg13g2_dfrbpq_1 xcheck_fault (.CLK(clk_w),\n"
             f"    .D({name}),\n"
             f"    .RESET_B(xcheck_fault_high),\n"
             f"    .Q({name}));\n")
    text = text.replace("endmodule", cells + "endmodule", 1)
    path.write_text(text)
    return f"{port} cut from {instance.name}/{pin} and driven by a flop without reset"


# A macro input pin is cut from its net and driven by such a flop instead.
def faulty_pin_copy(netlist, target, path):
    name, _, pin = target.rpartition("/")
    instance = netlist.instances.get(name)
    if instance is None or pin not in instance.pins:
        sys.exit(f"xcheck: no pin {pin} on an instance {name}")
    text = netlist.reconnect(netlist.text, instance, pin, "xcheck_cut")
    text = text.replace(" wire ", " wire xcheck_cut;\n wire xcheck_fault_high;\n wire ", 1)
    cells = (" sg13g2_tiehi xcheck_fault_tie (.L_HI(xcheck_fault_high));\n"
             " sg13g2_dfrbpq_1 xcheck_fault (.CLK(clk_w),\n"
             "    .D(xcheck_cut),\n"
             "    .RESET_B(xcheck_fault_high),\n"
             "    .Q(xcheck_cut));\n")
    text = text.replace("endmodule", cells + "endmodule", 1)
    path.write_text(text)
    return f"{target} cut from its net and driven by a flop without reset"


def main():
    parser = argparse.ArgumentParser(description="Runs the netlist from an all-X start and checks "
                                     "that every control output is known after reset.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, help="Liberty files, separated by spaces")
    parser.add_argument("--simulator", required=True, help="simulator command line")
    parser.add_argument("--models", required=True, help="cell and macro models, separated by spaces")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run-ns", type=int, default=10000)
    parser.add_argument("--break", dest="fault", metavar="PORT",
                        help="check a copy of the netlist with PORT driven by a flop without reset")
    parser.add_argument("--break-pin", dest="fault_pin", metavar="INSTANCE/PIN",
                        help="check a copy of the netlist with a macro's input pin driven by a flop without reset")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist_path = Path(arguments.netlist)
    cells = read_liberty(arguments.liberty.split())
    netlist = Netlist(netlist_path, cells)
    print(f"xcheck: netlist {netlist_path}")
    if arguments.fault:
        netlist_path = out / "broken.v"
        note = faulty_copy(netlist, arguments.fault, netlist_path)
        print(f"xcheck: faulty copy {netlist_path}: {note}")
        netlist = Netlist(netlist_path, cells)
    elif arguments.fault_pin:
        netlist_path = out / "broken.v"
        note = faulty_pin_copy(netlist, arguments.fault_pin, netlist_path)
        print(f"xcheck: faulty copy {netlist_path}: {note}")
        netlist = Netlist(netlist_path, cells)

    # Simulation
    command = (shlex.split(arguments.simulator) + ["--top", "xcheck_tb", str(BENCH),
               str(netlist_path.resolve())] + [str(Path(model).resolve()) for model in arguments.models.split()]
               + [f"+run_ns={arguments.run_ns}"])
    (out / "command.txt").write_text(shlex.join(command) + "\n")
    with open(out / "simulation.log", "w") as log:
        status = subprocess.run(command, cwd=out, stdout=log, stderr=subprocess.STDOUT).returncode

    lines = (out / "simulation.log").read_text().splitlines()
    outputs = [line for line in lines if re.match(r"output \S+: (PASS|FAIL)", line)]
    closing = [line for line in lines if re.match(r"xcheck: \d+ passed, \d+ failed", line)]
    for line in outputs + [line for line in lines if line.startswith("activity: ")]:
        print(line)
    if len(outputs) != 7 or len(closing) != 1:
        print(f"xcheck: no complete result from the simulator, exit {status} "
              f"(see {out / 'simulation.log'})")
        print("xcheck: 0 passed, 1 failed")
        return 1

    # The register behind each unknown bit, and what drives its reset
    tracer = Tracer(netlist, {})
    for line in outputs:
        match = re.match(r"output (\S+): FAIL (.*)", line)
        if not match:
            continue
        name, detail = match.groups()
        if name in ("bist_en", "bist_men"):
            continue
        bits = re.findall(r"bit (\d+) unknown", detail)
        ports = [f"{name}[{bit}]" for bit in bits] if bits else [name]
        for port in ports:
            source, _ = tracer.source(netlist.net(port))
            instance = netlist.instances.get(source)
            if instance is None:
                print(f"xcheck: {port} comes from {source}")
                continue
            reset = netlist.pin_net(instance, "RESET_B")
            reset_source = tracer.source(reset)[0] if reset else "no reset pin"
            if reset_source in netlist.instances:
                reset_source = f"{netlist.instances[reset_source].cell} {reset_source}"
            print(f"xcheck: {port} comes from {source} ({instance.cell}), reset from {reset_source}")
    print(closing[0])
    failed = int(re.search(r"(\d+) failed", closing[0]).group(1))
    if status != 0 and failed == 0:
        print(f"xcheck: the simulator exited with {status}")
        return 1
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
