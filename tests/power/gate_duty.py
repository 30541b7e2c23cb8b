#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BIND = ROOT / "tests" / "power" / "gate_duty.sv"
GATE_MODEL = ROOT / "tb" / "netlist" / "clock_gates.sv"
BENCH_TOP = "cortez_dpp_tb"
GATE_CELL = "sg13g2_slgcp_1"
THREADS = 3

PASS, MISS, CANNOT = 0, 1, 2   # exit status; a check that cannot run never passes


class CannotRun(Exception):
    pass


class Miss(Exception):
    pass


# TOOLS

def command(arguments, log, timeout):
    if shutil.which(arguments[0]) is None:
        raise CannotRun(f"{arguments[0]} is not installed")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(arguments, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{arguments[0]} ran past {timeout} s (log {log})")
    if result.returncode != 0:
        raise CannotRun(f"{arguments[0]} stopped with status {result.returncode} (log {log})")


def kit():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CannotRun("PDK_ROOT is not set")
    path = Path(root) / "ihp-sg13g2" / "libs.ref"
    if not path.is_dir():
        raise CannotRun(f"no IHP SG13G2 kit at {path}")
    return path


def existing(paths):
    for path in paths:
        if not Path(path).exists():
            raise CannotRun(f"missing file {path}")
    return [Path(path) for path in paths]


# SOURCES

def design_sources():
    """RTL and bench files of the chip, as its design file lists them."""
    design = json.loads((ROOT / "designs" / "cortez_dpp.json").read_text())
    if design["bench"]["top"] != BENCH_TOP:
        raise CannotRun(f"the chip bench is {design['bench']['top']}, not {BENCH_TOP}")
    rtl = []
    for pattern in design["files"]:
        found = sorted(ROOT.glob(pattern))
        if not found:
            raise CannotRun(f"no file matches {pattern}")
        rtl += found
    bench = existing([ROOT / name for name in design["bench"]["files"]])
    return rtl, bench


def cell_models(work):
    """Standard cells as Yosys reads them from Liberty. The clock gate comes from the netlist benches."""
    liberty = existing([kit() / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"])[0]
    target = work / "cells.v"
    if target.exists() and target.stat().st_mtime > liberty.stat().st_mtime:
        return target
    script = f"read_liberty -ignore_miss_func {liberty}; delete sg13g2_lgcp_1 {GATE_CELL}; " \
             f"write_verilog -noattr {target}"
    command(["yosys", "-q", "-p", script], work / "cells.log", 600)
    return target


def kit_models():
    sram = kit() / "sg13g2_sram" / "verilog"
    files = [kit() / "sg13g2_io" / "verilog" / "sg13g2_io.v", sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    files += [sram / f"RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in ("1024x32", "256x64", "256x48")]
    return existing(files)


def kit_libraries():
    """Liberty files that give Yosys every kit cell and macro of the chip as a black box."""
    files = [kit() / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
             kit() / "sg13g2_io" / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib"]
    sram = kit() / "sg13g2_sram" / "lib"
    files += [sram / f"RM_IHPSG13_1P_{size}_c2_bm_bist_typ_1p20V_25C.lib" for size in ("1024x32", "256x64", "256x48")]
    return existing(files)


# EXPECTED GATES
# Yosys elaborates the chip flat, so every clock_gate wrapper leaves one kit gate cell named by
# its full instance path.

def expected_gates(rtl, work):
    reads = " ".join(f"read_liberty -lib {path};" for path in kit_libraries())
    listing = work / "gates.txt"
    script = f"{reads} read_slang {' '.join(str(path) for path in rtl)} --top cortez_dpp; " \
             f"tee -q -o {listing} select -list t:{GATE_CELL}"
    command(["yosys", "-q", "-p", script], work / "yosys.log", 600)
    gates = []
    for line in listing.read_text().splitlines():
        line = line.strip()
        if not line.startswith("cortez_dpp/"):
            continue
        path = line.split("/", 1)[1]
        if not path.endswith(".u_cell"):
            raise CannotRun(f"kit gate {path} is not inside a clock_gate wrapper")
        gates.append(path[:-len(".u_cell")])
    if not gates:
        raise CannotRun(f"Yosys found no {GATE_CELL} in the chip (log {work / 'yosys.log'})")
    return sorted(gates)


# BENCH

def build(rtl, bench, work):
    binary = work / "obj" / BENCH_TOP
    arguments = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--build-jobs", str(THREADS),
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "-O1", "--timescale", "1ns/1ps",
                 "--x-assign", "unique", "--x-initial", "unique", "+define+FUNCTIONAL",
                 "--top-module", BENCH_TOP, "-Mdir", str(work / "obj"), "-o", BENCH_TOP]
    sources = [GATE_MODEL, cell_models(work)] + kit_models() + rtl + bench + [BIND]
    arguments += [str(path) for path in existing(sources)]
    stamp = work / "obj" / "inputs.txt"
    signature = "\n".join(arguments + [f"{path} {path.stat().st_mtime_ns} {path.stat().st_size}" for path in sources])
    if binary.exists() and stamp.exists() and stamp.read_text() == signature:
        print(f"reusing the build in {binary.parent}")
        return binary
    stamp.unlink(missing_ok=True)
    command(arguments, work / "verilator.log", 3600)
    stamp.write_text(signature)
    return binary


def simulate(binary, test, log):
    try:
        result = subprocess.run([str(binary), f"+test={test}", "+period_ns=10"], cwd=ROOT,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        raise CannotRun("the bench ran past 600 s")
    Path(log).write_text(result.stdout)
    return result.returncode


# JUDGEMENT

GATE_LINE = re.compile(r"^GATE (\S+) (\d+) (\d+) (\d+)$")


def judge(text, status, gates):
    """Duty of every expected gate from the bench log; a failed run or a missing gate is a miss."""
    lines = text.splitlines()
    verdicts = [line for line in lines if line.startswith(("BENCH PASS", "BENCH FAIL"))]
    if status != 0 or not verdicts or verdicts[-1].startswith("BENCH FAIL") \
            or any(line.startswith("BENCH FAIL") for line in verdicts):
        tail = verdicts[-1] if verdicts else (lines[-1] if lines else "no output")
        raise Miss(f"the bench run failed (status {status}): {tail}")
    found = {}
    for line in lines:
        match = GATE_LINE.match(line.strip())
        if not match:
            continue
        path = match.group(1)
        prefix = f"{BENCH_TOP}.dut."
        suffix = ".u_gate_duty"
        if not path.startswith(prefix) or not path.endswith(suffix):
            raise Miss(f"gate line outside the design: {line}")
        name = path[len(prefix):-len(suffix)]
        if name in found:
            raise Miss(f"two lines for {name}")
        found[name] = tuple(int(value) for value in match.groups()[1:])
    missing = [gate for gate in gates if gate not in found]
    unknown = [name for name in found if name not in gates]
    if missing:
        raise Miss(f"{len(missing)} of {len(gates)} gates have no line, first {missing[0]}")
    if unknown:
        raise Miss(f"{len(unknown)} lines name no gate of the RTL, first {unknown[0]}")
    rows = []
    for gate in gates:
        cycles, enabled, pulses = found[gate]
        if cycles == 0:
            raise Miss(f"{gate} saw no clock cycle")
        if pulses != enabled:
            raise Miss(f"{gate}: {pulses} gated clock pulses for {enabled} enabled cycles")
        rows.append((gate, cycles, enabled, enabled / cycles))
    return rows


def report(rows, test, path):
    width = max(len(row[0]) for row in rows)
    lines = [f"{'gate'.ljust(width)}  {'cycles':>9}  {'enabled':>9}  duty"]
    lines += [f"{gate.ljust(width)}  {cycles:9d}  {enabled:9d}  {duty:.4f}" for gate, cycles, enabled, duty in rows]
    lines.append(f"{len(rows)} gates, test {test}")
    text = "\n".join(lines) + "\n"
    Path(path).write_text(text)
    print(text, end="")


def main():
    parser = argparse.ArgumentParser(description="Load duty of every clock gate on a run of the chip bench.")
    parser.add_argument("--test", default="workload", help="bench run (plusarg +test=)")
    parser.add_argument("--work", default="build/gate_duty", help="work folder under the project root")
    parser.add_argument("--log", help="judge this bench log instead of running the bench")
    parser.add_argument("--expect-fail", action="store_true", help="pass only when the check finds a miss")
    args = parser.parse_args()

    work = ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)
    try:
        rtl, bench = design_sources()
        gates = expected_gates(rtl, work)
        if args.log:
            text = existing([args.log])[0].read_text()
            status = 0
        else:
            binary = build(rtl, bench, work)
            log = work / f"{args.test}.log"
            status = simulate(binary, args.test, log)
            text = log.read_text()
        rows = judge(text, status, gates)
        report(rows, args.test, work / f"{args.test}_duty.txt")
        result = PASS
    except CannotRun as error:
        print(f"GATE DUTY CANNOT RUN: {error}")
        return CANNOT
    except Miss as error:
        print(f"GATE DUTY FAIL: {error}")
        result = MISS
    if args.expect_fail:
        if result == MISS:
            print("GATE DUTY FAIL as expected")
            return PASS
        print("GATE DUTY PASSED where a miss was expected")
        return MISS
    if result == PASS:
        print("GATE DUTY PASS")
    return result


if __name__ == "__main__":
    sys.exit(main())
