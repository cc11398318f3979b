#!/usr/bin/env python3
# ============================================================================
# scan_shift.py - chain trace and shift simulation of the netlist
# ============================================================================
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT  = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan" / "scan_shift_tb.sv"

# Shift period of the bench, in ps
BENCH_PERIOD = 40000


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name        = name
        self.directions  = {}
        self.functions   = {}
        self.latch_data  = None
        self.latch_state = []
        self.scan_in     = None
        self.scan_enable = None
        self.scan_out    = {}

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    # A buffer or inverter: one input and one output that copies it.
    # Returns the parity of the copy, or None.
    def follower(self):
        inputs = self.inputs()
        outputs = self.outputs()
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = re.sub(r"[\s()]", "", self.functions.get(outputs[0], ""))
        if function == inputs[0]:
            return 0
        if function in ("!" + inputs[0], inputs[0] + "'"):
            return 1
        return None


def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = {"type": "root", "args": [], "attributes": {}, "groups": []}
    stack = [root]
    statement = []
    for token in tokens:
        if token == "}":
            stack.pop()
            statement = []
        elif token == "{":
            name = statement[0]
            args = [item.strip('"') for item in statement[2:-1] if item != ","]
            group = {"type": name, "args": args, "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            statement = []
        elif token == ";":
            if len(statement) >= 3 and statement[1] == ":":
                stack[-1]["attributes"][statement[0]] = statement[2].strip('"')
            statement = []
        else:
            statement.append(token)
    return root


def read_liberty(paths):
    cells = {}
    for path in paths:
        library = liberty_groups(Path(path).read_text())["groups"][0]
        for group in library["groups"]:
            if group["type"] != "cell":
                continue
            cell = Cell(group["args"][0])
            for item in group["groups"]:
                if item["type"] in ("pin", "bus"):
                    cell.directions[item["args"][0]] = item["attributes"].get("direction")
                    if "function" in item["attributes"]:
                        cell.functions[item["args"][0]] = item["attributes"]["function"]
                elif item["type"] == "latch":
                    cell.latch_data = item["attributes"].get("data_in")
                    cell.latch_state = item["args"]
                elif item["type"] == "test_cell":
                    for pin in item["groups"]:
                        kind = pin["attributes"].get("signal_type")
                        if kind == "test_scan_in":
                            cell.scan_in = pin["args"][0]
                        elif kind == "test_scan_enable":
                            cell.scan_enable = pin["args"][0]
                        elif kind == "test_scan_out":
                            cell.scan_out[pin["args"][0]] = 0
                        elif kind == "test_scan_out_inverted":
                            cell.scan_out[pin["args"][0]] = 1
            cells[cell.name] = cell
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def port_bits(declaration):
    match = re.match(r"(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", declaration, re.S)
    direction, _, msb, lsb, names = match.groups()
    for name in names.split(","):
        name = plain(name)
        if msb is None:
            yield direction, name
            continue
        step = 1 if int(lsb) >= int(msb) else -1
        for bit in range(int(msb), int(lsb) + step, step):
            yield direction, f"{name}[{bit}]"


class Instance:
    def __init__(self, name, cell, pins, span):
        self.name = name
        self.cell = cell
        self.pins = pins
        self.span = span


class Netlist:
    def __init__(self, path, cells):
        self.path      = Path(path)
        self.text      = self.path.read_text()
        self.cells     = cells
        self.ports     = {}
        self.aliases   = {}
        self.instances = {}
        self.loads     = {}
        self.drivers   = {}
        self.port_nets = {}
        self.parse()

    def net(self, name):
        name = plain(name)
        while name in self.aliases:
            name = self.aliases[name]
        return name

    def parse(self):
        position = 0
        for statement in self.text.split(";"):
            start = position
            position += len(statement) + 1
            body = statement.strip()
            keyword = body.split(None, 1)[0] if body else ""
            if keyword in ("input", "output", "inout"):
                for direction, name in port_bits(body):
                    self.ports[name] = direction
            elif keyword == "assign":
                left, right = body[len("assign"):].split("=")
                self.aliases[plain(left)] = plain(right)
            elif keyword in ("", "module", "endmodule", "wire"):
                continue
            else:
                match = re.match(r"(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$", body, re.S)
                if match is None:
                    sys.exit(f"netlist: can't read the statement at offset {start} of {self.path}")
                cell, name, connections = match.groups()
                pins = {}
                for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
                    nets = value.strip("{}").split(",") if value.startswith("{") else [value]
                    pins[pin] = [item.strip() for item in nets if item.strip()]
                self.instances[plain(name)] = Instance(plain(name), cell, pins, (start, position))

        for name in self.ports:
            self.port_nets.setdefault(self.net(name), []).append(name)
        for instance in self.instances.values():
            cell = self.cells.get(instance.cell)
            if cell is None:
                sys.exit(f"netlist: no Liberty view of {instance.cell}")
            for pin, nets in instance.pins.items():
                for net in nets:
                    if cell.directions.get(pin) == "output":
                        self.drivers[self.net(net)] = (instance, pin)
                    else:
                        self.loads.setdefault(self.net(net), []).append((instance, pin))

    def pin_net(self, instance, pin):
        nets = instance.pins.get(pin)
        return self.net(nets[0]) if nets else None

    # Rewrites one pin of one instance in the text, for a faulty copy
    def reconnect(self, text, instance, pin, net):
        if net.startswith("\\"):
            net += " "
        start, end = instance.span
        statement = text[start:end]
        edited, count = re.subn(r"(\.%s\s*\()[^()]*(\))" % re.escape(pin),
                                lambda match: match.group(1) + net + match.group(2), statement)
        if count != 1:
            sys.exit(f"netlist: can't reconnect {instance.name}/{pin}")
        return text[:start] + edited + text[end:]


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------
# Value of a function such as "(!S&A0)|(S&A1)" for 0 or 1 on every pin.
# XOR is taken at the level of OR, which the kit's parentheses allow.
def evaluate(function, values):
    tokens = re.findall(r"\w+|[!'*&+|^()]", function)
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            value = 1 - factor()
        elif token == "(":
            value = either()
            take()
        elif token in ("0", "1"):
            value = int(token)
        else:
            value = values[token]
        while position < len(tokens) and tokens[position] == "'":
            take()
            value = 1 - value
        return value

    def both():
        value = factor()
        while position < len(tokens) and tokens[position] not in ("+", "|", "^", ")"):
            if tokens[position] in ("*", "&"):
                take()
            value &= factor()
        return value

    def either():
        value = both()
        while position < len(tokens) and tokens[position] in ("+", "|", "^"):
            operator = take()
            other = both()
            value = value ^ other if operator == "^" else value | other
        return value

    return either()


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------
class Tracer:
    def __init__(self, netlist, held):
        self.netlist = netlist
        self.held    = held
        self.sources = {}
        self.levels  = {}

    # The port or cell that drives a net, through buffers and inverters
    def source(self, net):
        if net in self.sources:
            return self.sources[net]
        netlist = self.netlist
        parity = 0
        current = net
        while True:
            ports = [port for port in netlist.port_nets.get(current, []) if netlist.ports[port] == "input"]
            if ports:
                result = (ports[0], parity)
                break
            driver = netlist.drivers.get(current)
            if driver is None:
                result = ("nothing", parity)
                break
            instance, _ = driver
            follower = netlist.cells[instance.cell].follower()
            if follower is None:
                result = (instance.name, parity)
                break
            parity ^= follower
            current = netlist.pin_net(instance, netlist.cells[instance.cell].inputs()[0])
        self.sources[net] = result
        return result

    # The value of a net in shift, where a held port or a tie cell sets it
    def level(self, net):
        if net not in self.levels:
            name, parity = self.source(net)
            value = None
            if name in self.held:
                value = self.held[name] ^ parity
            elif name in self.netlist.instances:
                cell = self.netlist.cells[self.netlist.instances[name].cell]
                functions = [cell.functions.get(pin, "").strip() for pin in cell.outputs()]
                if not cell.inputs() and len(functions) == 1 and functions[0] in ("0", "1"):
                    value = int(functions[0]) ^ parity
            self.levels[net] = value
        return self.levels[net]

    # The parity with which a gate passes one input in shift, or None. Its
    # other inputs must be held, as a mux on scan_mode is.
    def passes(self, instance, pin):
        cell = self.netlist.cells[instance.cell]
        outputs = cell.outputs()
        if len(outputs) != 1 or outputs[0] not in cell.functions or cell.latch_data or cell.scan_in:
            return None
        values = {}
        for other in cell.inputs():
            if other != pin:
                net = self.netlist.pin_net(instance, other)
                values[other] = self.level(net) if net else None
                if values[other] is None:
                    return None
        results = []
        for value in (0, 1):
            values[pin] = value
            results.append(evaluate(cell.functions[outputs[0]], values))
        return {(0, 1): 0, (1, 0): 1}.get(tuple(results))

    # The stops that one net reaches through gates that pass it in shift and
    # through transparent latches: scan inputs of flops and scan outputs.
    def next_stops(self, net, parity):
        netlist = self.netlist
        stops = []
        pending = [(net, parity, ())]
        seen = set()
        while pending:
            net, parity, latches = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in netlist.port_nets.get(net, []):
                if port.startswith("scan_out["):
                    stops.append(("port", port, parity, latches))
            for instance, pin in netlist.loads.get(net, []):
                cell = netlist.cells[instance.cell]
                if pin == cell.scan_in:
                    stops.append(("flop", instance, parity, latches))
                elif cell.latch_data is not None and pin == cell.latch_data:
                    for output in cell.outputs():
                        state = cell.functions.get(output)
                        if state in cell.latch_state and netlist.pin_net(instance, output):
                            pending.append((netlist.pin_net(instance, output),
                                            parity ^ cell.latch_state.index(state),
                                            latches + (instance.name,)))
                else:
                    passed = self.passes(instance, pin)
                    output = netlist.pin_net(instance, cell.outputs()[0]) if passed is not None else None
                    if output:
                        pending.append((output, parity ^ passed, latches))
        return stops


class Chain:
    def __init__(self, index):
        self.index   = index
        self.flops   = []
        self.latches = []
        self.parity  = 0
        self.end     = None
        self.faults  = []


def trace_chains(netlist, count, enable_port, held):
    tracer = Tracer(netlist, held)
    chains = []
    visited = {}
    for index in range(count):
        chain = Chain(index)
        chains.append(chain)
        net = netlist.net(f"scan_in[{index}]")
        parity = 0
        while True:
            stops = tracer.next_stops(net, parity)
            if len(stops) != 1:
                where = chain.flops[-1].name if chain.flops else f"scan_in[{index}]"
                chain.faults.append(f"{len(stops)} scan stops after {where}")
                break
            kind, stop, parity, latches = stops[0]
            chain.latches.extend(latches)
            if kind == "port":
                chain.end = stop
                break
            if stop.name in visited:
                chain.faults.append(f"{stop.name} is already on chain {visited[stop.name]}")
                break
            visited[stop.name] = index
            chain.flops.append(stop)

            cell = netlist.cells[stop.cell]
            source = tracer.source(netlist.pin_net(stop, cell.scan_enable))
            if source != (enable_port, 0):
                chain.faults.append(f"scan enable of {stop.name} comes from {source[0]}"
                                    + (" inverted" if source[1] else ""))
            outputs = [(pin, inverted) for pin, inverted in cell.scan_out.items()
                       if netlist.pin_net(stop, pin)]
            # A flop may also drive logic from its other output (a spare
            # flop that an ECO wired in); the chain goes on through the
            # output that reaches a scan input or a scan output port.
            if len(outputs) > 1:
                outputs = [(pin, inverted) for pin, inverted in outputs
                           if tracer.next_stops(netlist.pin_net(stop, pin), parity ^ inverted)]
            if len(outputs) != 1:
                chain.faults.append(f"{stop.name} has {len(outputs)} scan outputs connected")
                break
            pin, inverted = outputs[0]
            net = netlist.pin_net(stop, pin)
            parity ^= inverted
        chain.parity = parity
        if chain.end is not None and chain.end != f"scan_out[{index}]":
            chain.faults.append(f"ends at {chain.end}")
    return chains, visited


# ----------------------------------------------------------------------------
# Faulty copies
# ----------------------------------------------------------------------------
# swap: the scan inputs of the flops at a third and two thirds of one chain
# trade places, which cuts the flops between them off into a loop.
# reset: one flop of the chain has its reset tied low, which the trace does
# not read, so only the shift can find it.
def faulty_copy(netlist, chains, kind, index, path):
    chain = chains[index]
    first = chain.flops[len(chain.flops) // 3]
    second = chain.flops[2 * len(chain.flops) // 3]
    text = netlist.text
    if kind == "swap":
        scan_in = netlist.cells[first.cell].scan_in
        first_net, second_net = first.pins[scan_in][0], second.pins[scan_in][0]
        for instance, net in sorted([(first, second_net), (second, first_net)],
                                    key=lambda item: -item[0].span[0]):
            text = netlist.reconnect(text, instance, scan_in, net)
        note = f"scan inputs of {first.name} and {second.name} swapped"
    else:
        text = netlist.reconnect(text, first, "RESET_B", "scan_fault_low")
        text = text.replace(" wire ", " wire scan_fault_low;\n wire ", 1)
        text = text.replace("endmodule", " sg13g2_tielo scan_fault_tie (.L_LO(scan_fault_low));\nendmodule", 1)
        note = f"reset of {first.name} tied low"
    path.write_text(text)
    return note


# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------
def simulate(arguments, netlist_path, chains, out):
    plusargs = [f"+seed={arguments.seed}"]
    for chain in chains:
        plusargs.append(f"+length{chain.index}={len(chain.flops)}")
        plusargs.append(f"+invert{chain.index}={chain.parity}")
    command = (shlex.split(arguments.simulator) + ["--top", "scan_shift_tb", str(BENCH),
               str(netlist_path.resolve())] + [str(Path(model).resolve()) for model in arguments.models.split()]
               + plusargs)

    # The bench shifts an alternating run and then a random run, each 16
    # bits longer than the longest chain. Activity is counted from the edge
    # after which every chain holds random bits alone, to the end of the run.
    # An activity file of an earlier run is removed first, so that a run that
    # writes none leaves none behind.
    if arguments.activity:
        activity = Path(arguments.activity).resolve()
        activity.unlink(missing_ok=True)
        longest = max(len(chain.flops) for chain in chains)
        start = (2 * longest + 16 + 2) * BENCH_PERIOD
        command += shlex.split(arguments.activity_args.format(file=activity, from_ps=start))
        print(f"scan-shift: activity from {start / 1000:.0f} ns into {arguments.activity}")
    (out / "command.txt").write_text(shlex.join(command) + "\n")
    with open(out / "simulation.log", "w") as log:
        status = subprocess.run(command, cwd=out, stdout=log, stderr=subprocess.STDOUT).returncode
    if arguments.activity and not activity.is_file():
        print(f"scan-shift: the simulator wrote no activity into {arguments.activity}")
        status = status or 1
    results = {}
    for line in (out / "simulation.log").read_text().splitlines():
        match = re.match(r"chain (\d+): (PASS|FAIL) (.*)", line)
        if match:
            results[int(match.group(1))] = (match.group(2), match.group(3))
    return status, results


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist and shifts "
                                     "patterns through them.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, help="Liberty files, separated by spaces")
    parser.add_argument("--simulator", required=True, help="simulator command line")
    parser.add_argument("--models", required=True, help="cell and macro models, separated by spaces")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--hold", default="scan_mode=1 scan_en=1 rst_n=1 ring_rst_n=1",
                        help="ports held in shift, as PORT=VALUE separated by spaces")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break", dest="fault", choices=["swap", "reset"],
                        help="check a copy of the netlist with this fault in one chain")
    parser.add_argument("--break-chain", type=int, default=3)
    parser.add_argument("--activity", help="write the switching activity of the shift to this file")
    parser.add_argument("--activity-args", default="",
                        help="simulator options that write it, with {file} and {from_ps}")
    arguments = parser.parse_args()
    if arguments.activity and not arguments.activity_args:
        parser.error("--activity needs --activity-args")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    held = {port: int(value) for port, value in (item.split("=") for item in arguments.hold.split())}
    cells = read_liberty(arguments.liberty.split())
    netlist = Netlist(arguments.netlist, cells)
    print(f"scan-shift: netlist {arguments.netlist}")

    if arguments.fault:
        chains, _ = trace_chains(netlist, arguments.chains, arguments.enable, held)
        copy = out / f"broken_{arguments.fault}.v"
        note = faulty_copy(netlist, chains, arguments.fault, arguments.break_chain, copy)
        print(f"scan-shift: faulty copy {copy}, chain {arguments.break_chain}: {note}")
        netlist = Netlist(copy, cells)

    # Trace
    chains, visited = trace_chains(netlist, arguments.chains, arguments.enable, held)
    scan_flops = [name for name, instance in netlist.instances.items()
                  if cells[instance.cell].scan_in is not None]
    off_chain = sorted(set(scan_flops) - set(visited))
    lengths = [len(chain.flops) for chain in chains]

    # Shift
    status, results = simulate(arguments, netlist.path, chains, out)

    # Results
    passed = 0
    failed = 0
    print(f"{'chain':<6} {'flops':>6} {'latches':>8} {'inverted':>9}  {'trace':<6} {'shift':<6} detail")
    for chain in chains:
        trace = "PASS" if not chain.faults else "FAIL"
        shift, detail = results.get(chain.index, ("FAIL", "no result from the simulator"))
        print(f"{chain.index:<6} {len(chain.flops):>6} {len(chain.latches):>8} {chain.parity:>9}  "
              f"{trace:<6} {shift:<6} {'; '.join(chain.faults + [detail])}")
        if trace == "PASS" and shift == "PASS":
            passed += 1
        else:
            failed += 1

    # Every scan flop lies on exactly one chain, and the chains are bands of
    # equal count.
    cover = not off_chain and max(lengths) - min(lengths) <= 1
    print(f"{'all':<6} {len(visited):>6} of {len(scan_flops)} scan flops on the chains, lengths "
          f"{min(lengths)} to {max(lengths)}: {'PASS' if cover else 'FAIL'}")
    for name in off_chain[:5]:
        print(f"{'':<6} on no chain: {name}")
    if len(off_chain) > 5:
        print(f"{'':<6} on no chain: {len(off_chain) - 5} more")
    passed += cover
    failed += not cover
    if status != 0 and failed == 0:
        print(f"scan-shift: the simulator exited with {status}")
        failed += 1
    print(f"scan-shift: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
