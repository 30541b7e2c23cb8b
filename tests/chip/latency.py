#!/usr/bin/env python3
"""Command execution and slow-tap latencies of the RTL, against the figures of the specification."""
import argparse
import json
import subprocess
import sys
from collections import Counter
from glob import glob
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = "tests/chip/latency_tb.sv"
TOP = "latency_tb"
PHASES = [0.1 + 0.4 * step for step in range(50)]

# FIGURES
# Core clock edges in the simulation, where every synchronizer takes its first sample. On silicon
# a synchronizer can resolve one cycle later, which the interface adds to the first two.
EXPECTED = {
    "execute after a falling edge": 5,
    "execute after a rising edge": 6,
    "chip register after execute": 1,
    "channel register after execute": 2,
    "partition L after execute": 2,
    "tap 3 after the FIFO write": 15,
}


class CannotRun(Exception):
    pass


def run(arguments, log, timeout):
    try:
        result = subprocess.run(arguments, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"{arguments[0]}: {error}")
    log.write_text(result.stdout)
    if result.returncode != 0:
        raise CannotRun(f"{arguments[0]} exited with {result.returncode}, see {log}")
    return result.stdout


def build(work):
    kit = Path(subprocess.os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
    liberty = kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
    sram = kit / "sg13g2_sram" / "verilog"
    models = [ROOT / "tb" / "netlist" / "clock_gates.sv", work / "cells.v", kit / "sg13g2_io" / "verilog" / "sg13g2_io.v",
              sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    models += [sram / f"RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in ("1024x32", "256x64", "256x48")]
    for path in [liberty] + models[:1] + models[2:]:
        if not path.exists():
            raise CannotRun(f"missing {path}")
    script = f"read_liberty -ignore_miss_func {liberty}; delete sg13g2_lgcp_1 sg13g2_slgcp_1; " \
             f"write_verilog -noattr {work / 'cells.v'}"
    run(["yosys", "-q", "-p", script], work / "cells.log", 600)
    rtl = []
    for pattern in json.loads((ROOT / "designs" / "cortez_dpp.json").read_text())["files"]:
        rtl += sorted(glob(str(ROOT / pattern)))
    arguments = ["verilator", "--binary", "--timing", "-O1", "-j", "2", "--build-jobs", "2",
                 "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "+define+FUNCTIONAL",
                 "--top-module", TOP, "--Mdir", str(work / "obj"), "-o", TOP]
    run(arguments + [str(path) for path in models] + rtl + [str(ROOT / BENCH)], work / "build.log", 1200)
    return work / "obj" / TOP


def edges(start, end):
    """Core rising edges (at 5 + 10k ns) after start, up to and including end."""
    first = int((start + 1e-3 - 5.0) // 10.0) + 1
    last = int((end + 1e-3 - 5.0) // 10.0)
    return last - first + 1


def measure(binary, work):
    found = {name: Counter() for name in EXPECTED}
    for cmd_edge in (0, 1):
        for phase in PHASES:
            log = work / f"edge{cmd_edge}_phase{phase:.1f}.log"
            text = run([str(binary), f"+phase={phase}", f"+cmd_edge={cmd_edge}"], log, 120)
            if "BENCH PASS" not in text:
                raise CannotRun(f"no BENCH PASS in {log}")
            events = {}
            for line in text.splitlines():
                fields = line.split()
                if len(fields) >= 2 and fields[0].isupper() and fields[0] != "BENCH":
                    events.setdefault(fields[0], []).append([float(value) for value in fields[1:]])
            need = ("END_NIBBLE", "EXECUTE", "CHIP_REGISTER", "CHANNEL_REGISTER", "PARTITION_L",
                    "FIFO_WRITE", "DELIVER", "TAP3")
            counts = {name: len(events.get(name, [])) for name in need}
            if counts["END_NIBBLE"] != 3 or counts["EXECUTE"] != 3 or min(counts.values()) == 0:
                raise CannotRun(f"events missing in {log}: {counts}")
            ends = [event[0] for event in events["END_NIBBLE"]]
            executes = [event[0] for event in events["EXECUTE"]]
            kind = "execute after a rising edge" if cmd_edge else "execute after a falling edge"
            for end, execute in zip(ends, executes):
                found[kind][edges(end, execute)] += 1
            # Reset values also show as changes, so each write takes the first change after it
            for name, event, execute in (("chip register after execute", "CHIP_REGISTER", executes[0]),
                                         ("channel register after execute", "CHANNEL_REGISTER", executes[1]),
                                         ("partition L after execute", "PARTITION_L", executes[2])):
                changes = [item[0] for item in events[event] if item[0] > execute]
                if not changes:
                    raise CannotRun(f"no {event} change after the write in {log}")
                found[name][edges(execute, changes[0])] += 1
            # Samples leave the FIFO in write order, and steps get their taps in write order
            writes = [event[0] for event in events["FIFO_WRITE"]]
            lasts = [writes[index] for index, event in enumerate(events["DELIVER"]) if event[1] == 1]
            taps = [event[0] for event in events["TAP3"]]
            if len(taps) < 40 or len(lasts) < len(taps):
                raise CannotRun(f"too few steps in {log}: {len(lasts)} written, {len(taps)} tapped")
            for write, tap in list(zip(lasts, taps))[10:]:
                found["tap 3 after the FIFO write"][edges(write, tap)] += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/latency")
    parser.add_argument("--expect", action="append", default=[], metavar="NAME=EDGES",
                        help="replace one expected figure, e.g. for the bad case")
    parser.add_argument("--expect-fail", action="store_true")
    arguments = parser.parse_args()
    expected = dict(EXPECTED)
    for item in arguments.expect:
        name, value = item.rsplit("=", 1)
        if name not in expected:
            print(f"latency: no figure named {name}")
            return 2
        expected[name] = int(value)
    work = ROOT / arguments.work
    work.mkdir(parents=True, exist_ok=True)
    try:
        found = measure(build(work), work)
    except CannotRun as error:
        print(f"latency: cannot run: {error}")
        return 2
    misses = 0
    for name, value in expected.items():
        seen = dict(sorted(found[name].items()))
        good = list(seen) == [value]
        misses += not good
        print(f"{'PASS' if good else 'MISS'} {name}: expected {value} core edges, seen {seen}")
    if arguments.expect_fail:
        if misses:
            print(f"latency: {misses} misses, as the bad case expects")
            return 0
        print("latency: the bad case passed")
        return 1
    print(f"latency: {len(expected) - misses} of {len(expected)} figures as specified")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
