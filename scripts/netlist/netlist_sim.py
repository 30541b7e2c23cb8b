#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import describe, shift_cycles, trace_all  # noqa: E402
from verilog import Netlist  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
BENCHES = ROOT / "tb" / "netlist"
WORK = ROOT / "build" / "h_sim"
THREADS = 3

PASS, MISS, CANNOT = 0, 1, 2   # exit status; a check that cannot run never passes


class CannotRun(Exception):
    pass


# KIT MODELS

def kit():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CannotRun("PDK_ROOT is not set")
    path = Path(root) / "ihp-sg13g2" / "libs.ref"
    if not path.is_dir():
        raise CannotRun(f"no IHP SG13G2 kit at {path}")
    return path


def cell_library():
    """Standard cells as Yosys reads them from Liberty. The clock gates come from the bench."""
    liberty = kit() / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
    target = WORK / "cells" / "sg13g2_stdcell.v"
    if target.exists() and target.stat().st_mtime > liberty.stat().st_mtime:
        return target
    target.parent.mkdir(parents=True, exist_ok=True)
    script = (f"read_liberty -ignore_miss_func {liberty}; delete sg13g2_lgcp_1 sg13g2_slgcp_1; "
              f"write_verilog -noattr {target}")
    command(["yosys", "-q", "-p", script], target.parent / "yosys.log", 600)
    return target


def macro_models():
    """The kit's pad and SRAM models, read with FUNCTIONAL set."""
    sram = kit() / "sg13g2_sram" / "verilog"
    files = [kit() / "sg13g2_io" / "verilog" / "sg13g2_io.v",
             sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    files += [sram / f"RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in ("1024x32", "256x64", "256x48")]
    for path in files:
        if not path.exists():
            raise CannotRun(f"missing kit model {path}")
    return files


# TOOLS

def command(arguments, log, timeout, cwd=ROOT):
    if shutil.which(arguments[0]) is None and not Path(arguments[0]).exists():
        raise CannotRun(f"{arguments[0]} is not installed")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(arguments, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{arguments[0]} ran past {timeout} s (log {log})")
    if result.returncode != 0:
        raise CannotRun(f"{arguments[0]} stopped with status {result.returncode} (log {log})")


def netlist_file(path, work, role):
    """A Verilog netlist, written from the database first when given an .odb."""
    path = Path(path)
    if not path.exists():
        raise CannotRun(f"no netlist {path}")
    if path.suffix != ".odb":
        return path
    # Written beside the last copy and kept only if it differs, so that an unchanged netlist
    # reuses the last build.
    target = work / f"{role}_{path.stem}.v"
    fresh = work / f"{role}_{path.stem}.new.v"
    environment = dict(os.environ, NETLIST_DATABASE=str(path.resolve()), NETLIST_OUT=str(fresh))
    log = work / f"{role}_{path.stem}.openroad.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(THREADS),
                                     "-exit", str(ROOT / "scripts" / "netlist" / "write_netlist.tcl")],
                                    cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=1800)
    except FileNotFoundError:
        raise CannotRun("openroad is not installed")
    if result.returncode != 0 or not fresh.exists():
        raise CannotRun(f"openroad could not write the netlist of {path} (log {log})")
    if target.exists() and target.read_bytes() == fresh.read_bytes():
        fresh.unlink()
    else:
        fresh.replace(target)
    return target


def verilate(top, sources, work, defines=(), include=None, timeout=3600):
    """Builds a bench, or reuses the last build when its inputs have not changed."""
    binary = work / "obj" / top
    arguments = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--build-jobs", str(THREADS),
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-PINMISSING",
                 "-Wno-ASSIGNIN", "-O1", "--x-assign", "unique", "--x-initial", "unique",
                 "--top-module", top, "-Mdir", str(work / "obj"), "-o", top]
    if include:
        arguments.append(f"+incdir+{include}")
    arguments += [f"+define+{name}" for name in defines]
    arguments += [str(source) for source in sources]
    inputs = list(sources) + ([Path(include) / name for name in os.listdir(include)] if include else [])
    stamp = work / "obj" / "inputs.txt"
    signature = "\n".join(arguments + [f"{path} {Path(path).stat().st_mtime_ns} {Path(path).stat().st_size}"
                                         for path in inputs])
    if binary.exists() and stamp.exists() and stamp.read_text() == signature:
        print(f"reusing the build in {binary.parent.relative_to(ROOT)}")
        return binary
    stamp.unlink(missing_ok=True)
    command(arguments, work / "verilator.log", timeout)
    stamp.write_text(signature)
    return binary


def simulate(arguments, log, timeout, prefix):
    """Runs a bench and returns its verdict lines that start with prefix."""
    try:
        result = subprocess.run([str(a) for a in arguments], cwd=ROOT, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the simulation ran past {timeout} s")
    Path(log).write_text(result.stdout)
    lines = [line for line in result.stdout.splitlines() if line.upper().startswith(prefix)]
    return lines, result.stdout


def verdict(lines, prefix):
    """PASS, MISS or CANNOT from the bench's last summary line."""
    lines = [line for line in lines if line.startswith(prefix)]
    if any(line.startswith(f"{prefix} ERROR") for line in lines):
        return CANNOT
    if not lines:
        return CANNOT
    if any(line.startswith(f"{prefix} FAIL") for line in lines):
        return MISS
    return PASS if lines[-1].startswith(f"{prefix} PASS") else CANNOT


# PLANTED FAULTS

def instance_span(text, name):
    """Start and end of one instance statement, found by its name."""
    escaped = re.escape("\\" + name + " ") if re.search(r"[^A-Za-z0-9_]", name) else re.escape(name)
    match = re.search(r"\n\s*\w+\s+" + escaped + r"\s*\(", text)
    if not match:
        raise CannotRun(f"instance {name} not found in the netlist")
    end = text.index(";", match.end())
    return match.start(), end


def replace_pin(text, name, pin, value):
    start, end = instance_span(text, name)
    statement = text[start:end]
    changed, count = re.subn(r"\.%s\(\s*[^()]*?\)" % pin, f".{pin}({value})", statement)
    if count != 1:
        raise CannotRun(f"instance {name} has no single pin {pin}")
    return text[:start] + changed + text[end:]


# SCAN SHIFT

def trace_chains(netlist_path, partition_path):
    """The chains, the breaks found, and the number of scan flops, which bounds any chain."""
    try:
        netlist = Netlist().read(netlist_path)
        if partition_path:
            netlist.read(partition_path)
        chip, chains, problems = trace_all(netlist)
    except (SyntaxError, ValueError) as error:
        raise CannotRun(f"cannot read the netlist: {error}")
    copies = {"cortez_dpp": 1, "dpp_channel": 4 if chip else 1}
    flops = sum(copies.get(name, 1) * sum(1 for instance in module.instances if "SCD" in instance.pins)
                for name, module in netlist.modules.items())
    return chip, chains, problems, flops


def scan(args):
    work = WORK / args.name
    work.mkdir(parents=True, exist_ok=True)
    netlist = netlist_file(args.netlist, work, "chip" if args.partition else "partition")
    partition = netlist_file(args.partition, work, "partition") if args.partition else None

    if args.cut:
        chip, chains, problems, _ = trace_chains(netlist, partition)
        if problems:
            raise CannotRun("the netlist to cut is broken already: " + "; ".join(problems))
        inside = tuple(block["instance"] + "/" for block in chains[-1]["blocks"])
        flops = [name for name in chains[-1]["flops"] if not inside or not name.startswith(inside)]
        victim = flops[len(flops) // 2]
        text = replace_pin(netlist.read_text(), victim, "SCD", "1'b0")
        netlist = work / "cut.v"
        netlist.write_text(text)
        print(f"planted: SCD of {victim} tied low in {netlist.relative_to(ROOT)}")

    chip, chains, problems, flops = trace_chains(netlist, partition)
    for problem in problems:
        print(f"SCAN FAIL trace {problem}")
    plusargs = []
    for number, chain in enumerate(chains):
        if chain is None:
            plusargs += [f"+length{number}=-1"]
            continue
        print(describe(number, chain))
        plusargs += [f"+length{number}={chain['cycles']}", f"+inverted{number}={int(chain['inverted'])}"]
    if problems:
        plusargs.append(f"+longest={flops}")
    (work / "chains.json").write_text(json.dumps({"chains": chains}, indent=1))

    sources = [BENCHES / "scan_shift_tb.sv", BENCHES / "clock_gates.sv", cell_library()]
    defines = []
    if chip:
        sources += macro_models() + [partition, netlist]
        defines = ["CHIP", "FUNCTIONAL"]
    else:
        sources += [netlist]
    binary = verilate("scan_shift_tb", sources, work, defines)
    lines, _ = simulate([binary, "+seed=1"] + plusargs, work / "sim.log", 3600, "SCAN")
    for line in lines:
        print(line)
    result = verdict(lines, "SCAN")
    if result == PASS and problems:
        result = MISS
    return result


# SCAN CAPTURE

class Statements:
    """A netlist cut at its semicolons, with its instances found by name."""

    HEAD = re.compile(r"^\s*(?:\(\*.*?\*\)\s*)*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(",
                      re.S)

    def __init__(self, text, aliases=None):
        self.parts = text.split(";")
        self.index = {}
        self.aliases = aliases or {}
        for number, part in enumerate(self.parts):
            match = self.HEAD.match(part)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                self.index[match.group(2).lstrip("\\")] = number

    def cell(self, name):
        return self.HEAD.match(self.parts[self.find(name)]).group(1)

    def find(self, name):
        name = self.aliases.get(name, name)
        if name not in self.index:
            raise CannotRun(f"instance {name} is not in the reference netlist")
        return self.index[name]

    def pin(self, name, pin):
        match = re.search(r"\.%s\(\s*(\\\S+\s|[^()]*?)\s*\)" % pin, self.parts[self.find(name)])
        if not match:
            raise CannotRun(f"instance {name} has no pin {pin}")
        return match.group(1).strip() + (" " if match.group(1).startswith("\\") else "")

    def connect(self, name, pin, net):
        number = self.find(name)
        self.parts[number], count = re.subn(r"\.%s\(\s*(\\\S+\s|[^()]*?)\s*\)" % pin,
                                            lambda _: f".{pin}({net})", self.parts[number])
        if count != 1:
            raise CannotRun(f"instance {name} has no single pin {pin}")

    def make_scan_flop(self, name, data, enable):
        number = self.find(name)
        cell = self.cell(name)
        if not re.match(r"sg13g2_dfrbpq?_\d$", cell):
            raise CannotRun(f"flop {name} is a {cell}, which has no scan twin here")
        part = self.parts[number].replace(cell, "sg13g2_s" + cell[len("sg13g2_"):], 1).rstrip()
        if not part.endswith(")"):
            raise CannotRun(f"cannot read the instance {name}")
        self.parts[number] = part[:-1] + f", .SCD({data}), .SCE({enable}))"

    def text(self):
        return ";".join(self.parts)


def stitch_partition(reference, chain, target):
    """The partition's synthesized netlist with scan flops chained in the routed order."""
    text = reference.read_text()
    statements = Statements(text)
    previous = "scan_in"
    for kind, name in chain["sequence"]:
        if kind != "flop":
            continue
        statements.make_scan_flop(name, previous, "scan_enable")
        previous = statements.pin(name, "Q")
    text = statements.text()

    # The RTL ties scan_out low. That driver is left open, and the last flop drives the port.
    text, count = re.subn(r"\.(X|Y|L_LO|L_HI)\(\s*scan_out\s*\)", r".\1()", text)
    if count == 0:
        text, count = re.subn(r"\n\s*assign\s+scan_out\s*=\s*1'h0\s*;", "", text)
    if count != 1:
        raise CannotRun("cannot find what drives scan_out in the synthesized netlist")
    text = text.replace("endmodule", f"  assign scan_out = {previous};\nendmodule", 1)
    text = text.replace("module dpp_channel", "module dpp_channel_reference", 1)
    target.write_text(text)


FLOP = re.compile(r"^sg13g2_s?dfr")


def flop_aliases(netlist, reference):
    """Reference names of the routed netlist's flops that the reference names otherwise.

    A revision's ECO keeps the start database's register names, while its reference is the patched
    synthesis, where yosys may number an unnamed register (a recoded state bit) differently, or
    give its number to another cell. Such a flop is matched by the net that its Q output drives."""
    routed = Netlist().read(netlist).modules["cortez_dpp"].instances
    synthesized = Netlist().read(reference).modules["cortez_dpp"].instances
    names = {instance.name for instance in synthesized if FLOP.match(instance.cell)}
    by_output = {}
    for instance in synthesized:
        if FLOP.match(instance.cell) and instance.pins.get("Q"):
            by_output[instance.pins["Q"][0]] = instance.name
    aliases = {}
    for instance in routed:
        if FLOP.match(instance.cell) and instance.name not in names and instance.pins.get("Q"):
            match = by_output.get(instance.pins["Q"][0])
            if match:
                aliases[instance.name] = match
    return aliases


def stitch_chip(reference, chains, target, aliases=None):
    """The chip's synthesized netlist with every chain in the routed order, lockup latches left out.

    Each chain starts where the RTL connects the partition's scan_in and ends where it takes its
    scan_out, as in the routed netlist."""
    statements = Statements(reference.read_text(), aliases)
    wires = []
    assigns = []
    for chain in chains:
        block = chain["blocks"][0]["instance"]
        enable = statements.pin(block, "scan_enable")
        previous = statements.pin(block, "scan_in")
        scan_out = statements.pin(block, "scan_out")
        for kind, name in chain["sequence"]:
            if kind == "flop":
                statements.make_scan_flop(name, previous, enable)
                previous = statements.pin(name, "Q")
            elif kind == "block":
                statements.connect(name, "scan_in", previous)
                previous = f"{name}_scan_out_reference"
                wires.append(previous)
                statements.connect(name, "scan_out", previous)
        assigns.append(f"  assign {scan_out} = {previous};")
    text = statements.text()
    text = re.sub(r"^(\s*)dpp_channel(\s)", r"\1dpp_channel_reference\2", text, flags=re.M)
    text = text.replace("module cortez_dpp", "module cortez_dpp_reference", 1)
    declarations = "".join(f"\n  wire {wire};" for wire in wires)
    text = text.replace(";", ";" + declarations, 1)
    text = text.replace("endmodule", "\n".join(assigns) + "\nendmodule", 1)
    target.write_text(text)


def net_text(bit):
    match = re.match(r"^([A-Za-z_][A-Za-z0-9_$]*)(\[\d+\])?$", bit)
    return bit if match else "\\" + bit + " "


def capture(args):
    work = WORK / args.name
    work.mkdir(parents=True, exist_ok=True)
    chip = bool(args.partition)
    if chip != bool(args.reference_partition):
        raise CannotRun("a chip needs both --partition and --reference-partition")
    netlist = netlist_file(args.netlist, work, "chip" if chip else "partition")
    reference = netlist_file(args.reference, work, "reference" if not chip else "reference_chip")
    partition = netlist_file(args.partition, work, "partition") if chip else netlist
    reference_partition = netlist_file(args.reference_partition, work, "reference") if chip else reference

    # The fault goes into the partition, so it stands in every copy on the chip
    if args.plant:
        _, chains, problems, _ = trace_chains(partition, None)
        if problems:
            raise CannotRun("the netlist to plant in is broken already: " + "; ".join(problems))
        victim = [name for name in chains[0]["flops"] if name.startswith("sample_valid_q")][0]
        text = replace_pin(partition.read_text(), victim, "D", "1'b0")
        partition = work / "planted_partition.v"
        partition.write_text(text)
        if not chip:
            netlist = partition
        print(f"planted: D of {victim} tied low in {partition.relative_to(ROOT)}")

    is_chip, chains, problems, _ = trace_chains(netlist, partition if chip else None)
    if is_chip != chip:
        raise CannotRun("the netlist does not match its options")
    if problems:
        for problem in problems:
            print(f"CAPTURE FAIL trace {problem}")
        return MISS
    _, partition_chains, _, _ = trace_chains(partition, None)
    stitched = [work / "reference_partition_scan.v"]
    stitch_partition(reference_partition, partition_chains[0], stitched[0])
    if chip:
        stitched.append(work / "reference_chip_scan.v")
        aliases = flop_aliases(netlist, reference)
        for name, alias in sorted(aliases.items()):
            print(f"flop {name} of the routed netlist is {alias} of the synthesized one, by its output net")
        stitch_chip(reference, chains, stitched[1], aliases)

    plusargs = ["+seed=1"]
    for number, chain in enumerate(chains):
        plain = [kind for kind in chain["elements"] if kind in ("rise", "fall")]
        if shift_cycles(plain) != chain["cycles"]:
            raise CannotRun(f"chain {number}: its lockup latches change its depth, so the synthesized "
                            f"netlist cannot follow it")
        print(f"chain {number}: {chain['length']} flops, {chain['cycles']} shift cycles, the synthesized "
              f"netlist chained in the same order")
        plusargs += [f"+depth{number}={chain['cycles']}", f"+inverted{number}={int(chain['inverted'])}"]

    sources = [BENCHES / "scan_capture_tb.sv", BENCHES / "clock_gates.sv", cell_library()]
    defines = []
    if chip:
        sources += macro_models() + [partition, netlist] + stitched
        defines = ["CHIP", "FUNCTIONAL"]
    else:
        sources += [netlist] + stitched
    binary = verilate("scan_capture_tb", sources, work, defines)
    lines, _ = simulate([binary] + plusargs, work / "sim.log", 3600, "CAPTURE")
    for line in lines:
        match = re.search(r"chain (\d+) bit (\d+) from scan out", line)
        chain = chains[int(match.group(1))] if match else None
        if chain and chain["cycles"] == chain["length"] and not chain["falling"]:
            line += f" ({chain['flops'][chain['length'] - 1 - int(match.group(2))]})"
        print(line)
    return verdict(lines, "CAPTURE")


# MEMORY BIST

def flag_order(names, cells):
    """The ten macro instances in the order of the BIST_FLAGS bits."""
    order = [None] * 10
    for name, cell in zip(names, cells):
        spectra = re.search(r"u_hist(\d)\W+u_bank(\d)\W", name)
        if cell == "RM_IHPSG13_1P_1024x32_c2_bm_bist" and spectra:
            order[2 * int(spectra.group(1)) + int(spectra.group(2))] = name
        elif cell == "RM_IHPSG13_1P_256x64_c2_bm_bist":
            order[8] = name
        elif cell == "RM_IHPSG13_1P_256x48_c2_bm_bist":
            order[9] = name
    if None in order or len(set(order)) != 10:
        raise CannotRun(f"cannot place the ten SRAM macros in flag order: {order}")
    return order


def rtl_sources():
    """The chip's RTL as the design file lists it."""
    design = json.loads((ROOT / "designs" / "cortez_dpp.json").read_text())
    sources = []
    for pattern in design["files"]:
        found = sorted(ROOT.glob(pattern))
        if not found:
            raise CannotRun(f"no RTL file matches {pattern}")
        sources += found
    return sources


def fault_include(order, stuck_macro, target, hierarchical):
    """Tasks that force and release bit 5 of each macro model's read data register."""
    def path(name):
        instance = name if hierarchical else net_text(name)
        return f"dut.{instance}.i_SRAM_1P_behavioral_bm_bist.dr_r[5]"

    lines = ["task automatic plant(input int macro);", "  case (macro)"]
    lines += [f"    {bit}: force {path(name)} = 1'b1;" for bit, name in enumerate(order)]
    lines += ["  endcase", "endtask", "", "task automatic release_fault(input int macro);", "  case (macro)"]
    lines += [f"    {bit}: release {path(name)};" for bit, name in enumerate(order)]
    lines += ["  endcase", "endtask", "", "task automatic plant_stuck();",
              f"  force {path(stuck_macro)} = 1'b1;",
              f"  $display(\"planted: bit 5 of the read data of {stuck_macro} stuck at 1\");",
              "endtask", ""]
    text = "\n".join(lines)
    if not target.exists() or target.read_text() != text:
        target.write_text(text)


def bist(args):
    work = WORK / args.name
    work.mkdir(parents=True, exist_ok=True)

    # The faults are built in and armed by the bench, so the good and the bad run share one build
    if args.rtl:
        names = [f"u_hist{d}.u_bank{b}.u_macro" for d in range(4) for b in range(2)]
        names += ["u_slow.u_delay.u_macro", "u_readout.u_fifo.u_macro"]
        cells = ["RM_IHPSG13_1P_1024x32_c2_bm_bist"] * 8 + ["RM_IHPSG13_1P_256x64_c2_bm_bist",
                                                             "RM_IHPSG13_1P_256x48_c2_bm_bist"]
        design = rtl_sources()
    else:
        if not args.netlist or not args.partition:
            raise CannotRun("a netlist run needs the chip netlist and --partition")
        netlist = netlist_file(args.netlist, work, "chip")
        partition = netlist_file(args.partition, work, "partition")
        instances = Netlist().read(netlist).modules["cortez_dpp"].instances
        names = [instance.name for instance in instances]
        cells = [instance.cell for instance in instances]
        design = [partition, netlist]
    order = flag_order(names, cells)
    spectra = [name for name, cell in zip(names, cells) if cell == "RM_IHPSG13_1P_1024x32_c2_bm_bist"]
    if len(spectra) != 8:
        raise CannotRun(f"the chip has {len(spectra)} spectra macros, not 8")
    include = work / "include"
    include.mkdir(exist_ok=True)
    fault_include(order, sorted(spectra)[-1], include / "bist_fault.svh", args.rtl)
    for bit, name in enumerate(order):
        print(f"flag bit {bit}: {name}")

    sources = [BENCHES / "bist_tb.sv", BENCHES / "clock_gates.sv", cell_library()] + macro_models() + design
    binary = verilate("bist_tb", sources, work, ["FUNCTIONAL"], include)
    plusargs = ["+limit=50000"] + (["+stuck"] if args.stuck else [])
    log = work / ("sim_stuck.log" if args.stuck else "sim.log")
    lines, output = simulate([binary] + plusargs, log, 3600, "BIST")
    for line in output.splitlines():
        if line.startswith(("planted", "FIGURE", "run ", "request ", "macro ")):
            print(line)
    for line in lines:
        print(line)
    return verdict(lines, "BIST")


# FOUR-STATE RESET

def reset(args):
    work = WORK / args.name
    work.mkdir(parents=True, exist_ok=True)
    stdcell = kit() / "sg13g2_stdcell" / "verilog"
    sources = [BENCHES / "reset_x_tb.sv", stdcell / "sg13g2_stdcell.v", stdcell / "sg13g2_udp.v"]
    sources += macro_models()
    sources += [netlist_file(args.partition, work, "partition"), netlist_file(args.netlist, work, "chip")]
    binary = work / "reset_x.vvp"
    command(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(binary), "-s", "reset_x_tb"]
            + [str(s) for s in sources], work / "iverilog.log", 1800)
    plusargs = ["+skip_reset"] if args.skip_reset else []
    lines, output = simulate(["vvp", "-n", binary] + plusargs, work / "sim.log", 1800, "RESET")
    for line in output.splitlines():
        if " ns: " in line:
            print(line)
    for line in lines:
        print(line)
    return verdict(lines, "RESET")


def main():
    parser = argparse.ArgumentParser(
        description="Scan shift, scan capture, memory BIST and four-state reset checks on netlists.",
        epilog="Exit status 0 on a pass, 1 on a miss, 2 when the check cannot run.")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only when the planted fault makes the check miss")
    checks = parser.add_subparsers(dest="check", required=True)

    shift = checks.add_parser("scan", help="shift a pattern through every chain")
    shift.add_argument("netlist", help="netlist or database of the partition or the chip")
    shift.add_argument("--partition", help="partition netlist or database, for the chip")
    shift.add_argument("--cut", action="store_true", help="tie one flop's scan input low")
    shift.add_argument("--name", default="scan")
    shift.set_defaults(run=scan)

    capture_parser = checks.add_parser("capture", help="capture cycles against the synthesized netlist")
    capture_parser.add_argument("netlist", help="routed netlist or database of the partition or the chip")
    capture_parser.add_argument("reference", help="synthesized netlist of the same level (for the chip, "
                                "its flat 1_synth.odb)")
    capture_parser.add_argument("--partition", help="routed partition, for the chip")
    capture_parser.add_argument("--reference-partition", help="synthesized partition, for the chip")
    capture_parser.add_argument("--plant", action="store_true", help="tie one flop's data input low")
    capture_parser.add_argument("--name", default="capture")
    capture_parser.set_defaults(run=capture)

    bist_parser = checks.add_parser("bist", help="memory BIST on the chip netlist, a fault in each macro")
    bist_parser.add_argument("netlist", nargs="?", help="chip netlist or database")
    bist_parser.add_argument("--partition", help="partition netlist or database")
    bist_parser.add_argument("--rtl", action="store_true", help="run the bench on the chip's RTL instead")
    bist_parser.add_argument("--stuck", action="store_true", help="stick one read data bit of a bank")
    bist_parser.add_argument("--name", default="bist")
    bist_parser.set_defaults(run=bist)

    reset_parser = checks.add_parser("reset", help="four-state check of the outputs after reset")
    reset_parser.add_argument("netlist", help="chip netlist or database")
    reset_parser.add_argument("--partition", required=True, help="partition netlist or database")
    reset_parser.add_argument("--skip-reset", action="store_true", help="never assert rst_n")
    reset_parser.add_argument("--name", default="reset")
    reset_parser.set_defaults(run=reset)

    args = parser.parse_args()
    try:
        result = args.run(args)
    except CannotRun as error:
        print(f"CANNOT RUN {args.check}: {error}")
        result = CANNOT
    except Exception as error:  # a crash of the script is no verdict either
        print(f"CANNOT RUN {args.check}: {type(error).__name__}: {error}")
        result = CANNOT
    if args.expect_fail:
        if result == MISS:
            print(f"{args.check}: the planted fault was caught, as expected")
            return PASS
        print(f"{args.check}: the planted fault was not caught"
              + (" (the check could not run)" if result == CANNOT else ""))
        return MISS
    print(f"{args.check}: {['PASS', 'MISS', 'CANNOT RUN'][result]}")
    return result


if __name__ == "__main__":
    sys.exit(main())
