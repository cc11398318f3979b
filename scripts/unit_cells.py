#!/usr/bin/env python3
# ============================================================================
# unit_cells.py - cell count of each unit in a flat netlist
# ============================================================================
import argparse
import hashlib
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TOP_SCOPE = "(top level)"


class CountError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(
    r'(?P<group>\b(?P<kind>cell|pin|bus|ff|latch)\s*\(\s*"?(?P<name>[^")]*)"?\s*\)\s*\{)'
    r'|(?P<direction>\bdirection\s*:\s*"?(?P<value>\w+)"?)'
    r'|(?P<open>\{)|(?P<close>\})')


def read_liberty(paths):
    """Pin directions and the sequential flag of every cell."""
    outputs = defaultdict(set)
    inputs = defaultdict(set)
    sequential = set()
    cells = set()
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        stack = []
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group("group"):
                kind, name = match.group("kind"), match.group("name").strip()
                stack.append((kind, name))
                if kind == "cell":
                    cells.add(name)
                elif kind in ("ff", "latch"):
                    cell = next((n for k, n in reversed(stack) if k == "cell"), None)
                    if cell:
                        sequential.add(cell)
            elif match.group("open"):
                stack.append(("", ""))
            elif match.group("close"):
                if stack:
                    stack.pop()
            elif match.group("direction"):
                pin = next((n for k, n in reversed(stack) if k in ("pin", "bus")), None)
                cell = next((n for k, n in reversed(stack) if k == "cell"), None)
                if pin and cell:
                    base = pin.split("[")[0]
                    (outputs if match.group("value") == "output" else inputs)[cell].add(base)
    if not cells:
        raise CountError("no cell found in the Liberty files")
    return cells, outputs, sequential


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;\s*$", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(((?:[^()]|\\\S+)*)\)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def nets_of(expression):
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        expression = expression[1:-1]
    nets = []
    for part in expression.split(","):
        part = part.strip()
        if part and not re.match(r"^\d+'[bhd]", part):
            nets.append(plain(part))
    return nets


def read_netlist(path, top):
    text = Path(path).read_text()
    module = re.search(rf"\bmodule\s+{re.escape(top)}\b.*?\);(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise CountError(f"{path}: no module {top}")
    instances = []
    for master, name, body in INSTANCE.findall(module.group(1)):
        if master in ("wire", "input", "output", "inout", "assign"):
            continue
        pins = [(pin, nets_of(expression)) for pin, expression in CONNECTION.findall(body)]
        instances.append({"name": plain(name), "master": master, "pins": pins})
    if not instances:
        raise CountError(f"{path}: module {top} holds no instance")
    return instances


# ----------------------------------------------------------------------------
# Attribution
# ----------------------------------------------------------------------------
def scope_of(name):
    parts = name.split("/")
    return "/".join(parts[:-1]) if len(parts) > 1 else None


def attribute(instances, outputs):
    """Scope of every cell: by its own name, by the name of the net it drives,
    or else by the scopes of the cells that its outputs feed."""
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for index, inst in enumerate(instances):
        for pin, nets in inst["pins"]:
            target = drivers if pin in outputs[inst["master"]] else loads
            for net in nets:
                target[net].append(index)

    scopes = [None] * len(instances)
    method = Counter()
    for index, inst in enumerate(instances):
        scope = scope_of(inst["name"])
        if scope:
            scopes[index] = scope
            method["instance name"] += 1
            continue
        for pin, nets in inst["pins"]:
            if pin in outputs[inst["master"]]:
                named = [scope_of(net) for net in nets if scope_of(net)]
                if named:
                    scopes[index] = named[0]
                    method["driven net name"] += 1
                    break

    # Combinational cells take the scope of what they feed; a chain of them
    # resolves from the registers backwards, one level a sweep.
    pending = [index for index, scope in enumerate(scopes) if scope is None]
    while pending:
        left = []
        for index in pending:
            inst = instances[index]
            votes = Counter()
            unresolved = False
            for pin, nets in inst["pins"]:
                if pin not in outputs[inst["master"]]:
                    continue
                for net in nets:
                    for load in loads[net]:
                        if scopes[load] is None:
                            unresolved = True
                        else:
                            votes[scopes[load]] += 1
                    if not loads[net]:
                        votes[TOP_SCOPE] += 1
            if unresolved or not votes:
                left.append(index)
                continue
            scopes[index] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
            method["loads"] += 1
        if len(left) == len(pending):
            break
        pending = left

    # Loops or cells that feed only each other: the majority of their loads
    # that are known, else unattributed
    for index in pending:
        inst = instances[index]
        votes = Counter()
        for pin, nets in inst["pins"]:
            if pin in outputs[inst["master"]]:
                for net in nets:
                    votes.update(scopes[load] for load in loads[net] if scopes[load])
        if votes:
            scopes[index] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
            method["known loads"] += 1
        else:
            scopes[index] = "(unattributed)"
            method["unattributed"] += 1
    return scopes, method


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def truncate(scope, depth):
    if scope.startswith("("):
        return scope
    return "/".join(scope.split("/")[:depth])


def parent(scope):
    return scope.rsplit("/", 1)[0] if "/" in scope else TOP_SCOPE


def fold(counts, registers, minimum):
    """Scopes under the minimum count join their parent, deepest first."""
    counts = Counter(counts)
    registers = Counter(registers)
    for depth in range(max(scope.count("/") for scope in counts) + 1, 0, -1):
        for scope in [scope for scope in counts if not scope.startswith("(") and scope.count("/") + 1 == depth]:
            if depth == 1 or counts[scope] >= minimum:
                continue
            counts[parent(scope)] += counts.pop(scope)
            registers[parent(scope)] += registers.pop(scope, 0)
    return counts, registers


def table(counts, registers, total):
    header = ["Scope", "Registers", "Cells", "Share"]
    ordered = sorted(counts, key=lambda scope: (scope.startswith("("), scope))
    lines = [[scope, f"{registers.get(scope, 0):,}", f"{counts[scope]:,}", f"{100 * counts[scope] / total:.1f}%"]
             for scope in ordered]
    lines.append(["Total", f"{sum(registers.values()):,}", f"{total:,}", "100.0%"])
    widths = [max(len(line[column]) for line in lines + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def format_line(line):
        return " ".join(text.ljust(width) if column == 0 else text.rjust(width)
                        for column, (text, width) in enumerate(zip(line, widths))).rstrip()

    return "\n".join([rule, format_line(header), rule] + [format_line(line) for line in lines] + [rule])


def main():
    parser = argparse.ArgumentParser(description="Counts the cells of each unit of a flat netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the cells and macros")
    parser.add_argument("--top", default="triangulum")
    parser.add_argument("--depth", type=int, default=4, help="levels of hierarchy shown")
    parser.add_argument("--minimum", type=float, default=1.0,
                        help="percent of the cells under which a scope joins its parent")
    parser.add_argument("--out", help="file for the table (default: standard output)")
    options = parser.parse_args()

    try:
        if not Path(options.netlist).is_file():
            raise CountError(f"{options.netlist}: no such netlist")
        cells, outputs, sequential = read_liberty(options.liberty)
        instances = read_netlist(options.netlist, options.top)
        unknown = sorted({inst["master"] for inst in instances} - cells)
        if unknown:
            raise CountError(f"no Liberty for {', '.join(unknown[:5])}")
        macros = [inst for inst in instances if inst["master"].startswith("RM_")]
        standard = [inst for inst in instances if not inst["master"].startswith("RM_")]
        if not any(scope_of(inst["name"]) for inst in standard):
            raise CountError("no instance name carries a hierarchy, so no cell can be attributed")
        scopes, method = attribute(instances, outputs)
        scopes = [scope for inst, scope in zip(instances, scopes) if not inst["master"].startswith("RM_")]
        method["instance name"] -= len(macros)
        if method["unattributed"]:
            raise CountError(f"{method['unattributed']} cells could not be attributed")
    except (CountError, OSError) as error:
        print(f"unit_cells: FAIL {error}", file=sys.stderr)
        return 1

    counts = Counter()
    registers = Counter()
    for inst, scope in zip(standard, scopes):
        row = truncate(scope, options.depth)
        counts[row] += 1
        if inst["master"] in sequential:
            registers[row] += 1
    total = len(standard)
    counts, registers = fold(counts, registers, total * options.minimum / 100)

    digest = hashlib.sha256(Path(options.netlist).read_bytes()).hexdigest()
    text = table(counts, registers, total)
    if options.out:
        Path(options.out).write_text(text + "\n")
    else:
        print(text)
    print(f"unit_cells: {total} cells and {len(macros)} macros in {options.netlist} (sha256 {digest[:12]}); "
          + ", ".join(f"{count} by {name}" for name, count in method.items()), file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
