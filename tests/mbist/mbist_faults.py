#!/usr/bin/env python3
# ============================================================================
# mbist_faults.py - planted macro faults against the self-test model
# ============================================================================
"""Plants one fault at a time in the simulated array of one macro, runs the
bench's self-test report on the memory self-test level and compares the
results read over the ring with those of model/mbist_model.py."""

import argparse
import concurrent.futures
import importlib.util
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fault_injector  # noqa: E402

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
# Name, MACROS, fault, scan mode pulses
CASES = [
    ("none", 0x3FF, None, 0),
    ("stuck_2p", 0x3FF, "stuck:HB1:77:31:0", 0),
    ("coupling_2p", 0x3FF, "coupling:WB1:200:7:10:2:1", 0),
    ("decoder_2p", 0x3FF, "decoder:WB3:30:100", 0),
    ("stuck_1p", 0x3FF, "stuck:CB2:17:5:1", 0),
    ("coupling_1p", 0x3FF, "coupling:CB1:5:0:6:0:0:1", 0),
    ("decoder_1p", 0x3FF, "decoder:CB0:60:12", 0),
    ("port_b_write", 0x3FF, "stuck_b:WB2:200:6:1", 0),
    ("port_a_write", 0x3FF, "stuck_a:HB1:140:12:1", 0),
    ("stuck_1p_alone", 0x3C0, "stuck:CB3:63:47:0", 0),
    ("scan_mode", 0x3FF, None, 4),
]
RESULT = re.compile(r"^MBIST (MACROS|STATUS|FAIL|CYCLES) (.*)$", re.M)
SCAN = re.compile(r"^MBIST SCAN (\d+) (\d+)$", re.M)


def fail(message):
    sys.exit(f"mbist: {message}")


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def load_model(source):
    path = os.path.join(source, "model", "mbist_model.py")
    if not os.path.exists(path):
        fail(f"no model/mbist_model.py in {source}")
    spec = importlib.util.spec_from_file_location("mbist_model", path)
    module = importlib.util.module_from_spec(spec)
    sys.modules["mbist_model"] = module
    spec.loader.exec_module(module)
    return module


# ============================================================================
# Runs
# ============================================================================
def fault_plusargs(model, text):
    if text is None:
        return []
    fault = model.Fault.parse(text)
    index = next(entry[1] for entry in model.MACROS if entry[0] == fault.macro)
    arguments = [f"+fault_kind={fault.kind}", f"+fault_macro={index}", f"+fault_address={fault.address}",
                 f"+fault_bit={fault.bit}", f"+fault_other={fault.other}", f"+fault_other_bit={fault.other_bit}",
                 f"+fault_direction={fault.direction}"]
    if fault.kind == "coupling" and fault.value is None:
        arguments.append("+fault_invert=1")
    else:
        arguments.append(f"+fault_value={fault.value}")
    return arguments


def simulate(file_list, plusargs, log, seed):
    started = time.time()
    command = [SIMULATOR, "-f", file_list, "--top", "mbist_harness", "--timescale", "1ns/1ps", "-DFUNCTIONAL"] \
        + plusargs + [PERIOD]
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, SEED=str(seed)))
    text = read(log)
    found = {key: value.strip() for key, value in RESULT.findall(text)}
    scan = SCAN.search(text)
    return {
        "status": result.returncode,
        "bench": "BENCH PASS" in text.splitlines(),
        "found": found,
        "scan": None if scan is None else (int(scan.group(1)), int(scan.group(2))),
        "seconds": time.time() - started,
        "log": log,
    }


def expected_of(model, macros, text):
    faults = [model.Fault.parse(text)] if text else []
    return model.outcome(macros, faults)


def spoil(expected, index):
    """A wrong expectation, one field a case in turn."""
    spoilt = dict(expected)
    field = ("bist_fail", "bist_status", "cycles")[index % 3]
    if field == "bist_fail":
        spoilt["bist_fail"] = expected["bist_fail"] ^ (1 << 31 if not expected["bist_fail"] else 0x1)
    elif field == "bist_status":
        spoilt["bist_status"] = expected["bist_status"] ^ (1 << 16 if index % 2 else 0x4)
    else:
        spoilt["cycles"] = expected["cycles"] + 1 + 6144
    return spoilt


def judge(result, expected, pulses):
    """Differences between a run and its expectation, as text lines."""
    problems = []
    if result["status"] != 0 or not result["bench"]:
        problems.append(f"the run did not pass (exit {result['status']}), see {result['log']}")
    if pulses:
        if result["scan"] is None:
            problems.append(f"the run printed no scan mode result, see {result['log']}")
        else:
            done, high = result["scan"]
            if done != pulses:
                problems.append(f"{done} of {pulses} scan mode pulses came while every BIST_EN pin was 1")
            if high:
                problems.append(f"{high} BIST_EN pin readings of 1 while scan_mode was 1")
    found = result["found"]
    if set(found) != {"MACROS", "STATUS", "FAIL", "CYCLES"}:
        problems.append(f"the run printed no complete result, see {result['log']}")
        return problems
    status = int(found["STATUS"], 16)
    fail_word = int(found["FAIL"], 16)
    low, high = (int(value) for value in found["CYCLES"].split())
    if int(found["MACROS"], 16) != expected["macros"]:
        problems.append(f"MACROS {found['MACROS']}, expected {expected['macros']:03x}")
    if status != expected["bist_status"]:
        problems.append(f"BIST_STATUS {status:08x}, expected {expected['bist_status']:08x}")
    if fail_word != expected["bist_fail"]:
        problems.append(f"BIST_FAIL {fail_word:08x} (port {fail_word >> 8 & 0xF}, address {fail_word & 0xFF}, "
                        f"element {fail_word >> 16 & 0x1F}, valid {fail_word >> 31}), expected {expected['bist_fail']:08x}")
    if not low <= expected["cycles"] <= high:
        problems.append(f"DONE after {low} to {high} cycles, expected {expected['cycles']}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--src", default=os.path.join(ROOT, "build", "mbist", "src"),
                        help="patched source copy of the level (make mbist-source)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "mbist", "faults"))
    parser.add_argument("--bad", action="store_true",
                        help="judge every case against a wrong expectation, each of which must be found")
    parser.add_argument("--case", action="append", help="run only the named cases")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    source = os.path.abspath(arguments.src)
    out = os.path.abspath(arguments.out)
    design_path = os.path.join(source, "design.json")
    if not os.path.exists(design_path):
        fail(f"no design.json in {source}, run make mbist-source first")
    design = json.loads(read(design_path))
    model = load_model(source)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(os.path.join(out, "logs"))
    started = time.time()

    cases = [case for case in CASES if not arguments.case or case[0] in arguments.case]
    if not cases:
        fail("no case selected")

    harness = os.path.join(out, "mbist_harness.sv")
    write(harness, fault_injector.injector_source(model.MACROS))
    package = [os.path.join(source, name) for name in design["files"] if name.endswith("_pkg.sv")]
    rtl = [os.path.join(source, name) for name in design["files"] if not name.endswith("_pkg.sv")]
    models = CELL_MODELS + [f"{SRAM_MODELS}/{macro}.v" for macro in design["macros"]] + SRAM_CORES
    bench = [os.path.join(source, name) for name in design["bench"]["files"]]
    file_list = os.path.join(out, "files.f")
    write(file_list, "\n".join(package + models + rtl + bench + [harness]) + "\n")

    runs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for name, macros, text, pulses in cases:
            plusargs = ["+test=mbist_report", f"+macros={macros:x}", f"+scan_pulses={pulses}"] \
                + fault_plusargs(model, text)
            runs.append(pool.submit(simulate, file_list, plusargs, os.path.join(out, "logs", f"{name}.log"),
                                    arguments.seed))
    results = [run.result() for run in runs]

    failed = 0
    print(f"{'case':<16} {'fault':<28} {'expected STATUS/FAIL/cycles':<30} {'result':<8} {'seconds':>7}")
    for index, ((name, macros, text, pulses), result) in enumerate(zip(cases, results)):
        expected = expected_of(model, macros, text)
        if arguments.bad:
            expected = spoil(expected, index)
        problems = judge(result, expected, pulses)
        ran = result["status"] == 0 and result["bench"] and len(result["found"]) == 4
        if arguments.bad:
            passed = ran and bool(problems)
            verdict = "found" if passed else "MISSED"
        else:
            passed = not problems
            verdict = "pass" if passed else "FAIL"
        failed += not passed
        summary = f"{expected['bist_status']:08x}/{expected['bist_fail']:08x}/{expected['cycles']}"
        print(f"{name:<16} {text or 'none':<28} {summary:<30} {verdict:<8} {result['seconds']:>7.1f}")
        for problem in problems:
            print(f"  {problem}")
        if arguments.bad and not ran:
            print(f"  the run itself failed, see {result['log']}")

    print()
    label = "wrong expectations found" if arguments.bad else "cases pass"
    print(f"mbist: {len(cases) - failed} of {len(cases)} {label}, {time.time() - started:.0f} s")
    print(f"{len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
