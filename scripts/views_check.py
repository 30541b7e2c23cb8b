#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts" / "netlist"))
from verilog import Netlist  # noqa: E402

PARTS = ["files", "gds", "scan", "lef", "liberty", "link", "pg", "spef", "sdc"]
THREADS = 2

# Sign-off corners: Liberty suffix of the views and the kit's pad and SRAM corner names. The kit's
# fast SRAM model is characterized at -55 C.
CORNERS = {
    "slow_1p08V_125C": ("slow", "slow_1p08V_3p0V_125C", "slow_1p08V_125C"),
    "typ_1p20V_25C": ("typ", "typ_1p2V_3p3V_25C", "typ_1p20V_25C"),
    "fast_1p32V_m40C": ("fast", "fast_1p32V_3p6V_m40C", "fast_1p32V_m55C"),
}
SRAMS = ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]

# NETS WITHOUT PARASITICS
# An unannotated driver passes only under one of these rules, each decided in the session from the
# linked netlist. Every other unannotated or partly annotated driver fails.
EXEMPT = {
    "no_load": "its net reaches no input pin and no output port, so the router drew no wire for it "
               "(an unread input port, an unused partition output, or the output of a clock tree's dummy load)",
    "pad_pin": "its net joins a chip port to the pad pin of an I/O pad cell, where the port's pin lies on the "
               "pad cell's own pin under the bond pad, so there is no wire to extract",
}

class CannotRun(Exception):
    pass


def kit():
    flow = os.environ.get("FLOW_HOME")
    pdk = os.environ.get("PDK_ROOT")
    if not flow or not pdk:
        raise CannotRun("FLOW_HOME and PDK_ROOT must be set")
    platform = Path(flow) / "platforms" / "ihp-sg13g2"
    reference = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    return platform, reference


def cell_views(args, corner):
    """LEF files, tech first, and the corner's Liberty files, of everything the level instantiates."""
    platform, reference = kit()
    short, pads, srams = CORNERS[corner]
    lefs = [platform / "lef" / "sg13g2_tech.lef", platform / "lef" / "sg13g2_stdcell.lef"]
    libs = [platform / "lib" / f"sg13g2_stdcell_{corner}.lib"]
    if args.pads_and_srams:
        lefs += [reference / "sg13g2_io" / "lef" / "sg13g2_io.lef", platform / "lef" / "bondpad_70x70.lef"]
        lefs += [reference / "sg13g2_sram" / "lef" / f"{name}.lef" for name in SRAMS]
        libs += [reference / "sg13g2_io" / "lib" / f"sg13g2_io_{pads}.lib"]
        libs += [reference / "sg13g2_sram" / "lib" / f"{name}_{srams}.lib" for name in SRAMS]
    for below in args.below:
        lefs.append(Path(args.views) / below / f"{below}.lef")
        libs.append(Path(args.views) / below / f"{below}_{short}.lib")
    return lefs, libs


def own_views(args):
    folder = Path(args.views) / args.level
    name = args.level
    views = {
        "netlist": folder / f"{name}.v",
        "pg": folder / f"{name}.pg.v",
        "lef": folder / f"{name}.lef",
        "gds": folder / f"{name}.gds",
        "scan": folder / f"{name}_scan_chains.txt",
    }
    for corner in args.corners:
        views[f"liberty {corner}"] = folder / f"{name}_{CORNERS[corner][0]}.lib"
        views[f"spef {corner}"] = folder / f"{name}_{corner}.spef"
    for mode in args.modes:
        views[f"sdc {mode}"] = folder / f"{name}_{mode}.sdc"
    return views


def needed(args, key):
    part = key.split()[0]
    if part == "netlist":
        return bool({"link", "spef", "sdc", "pg", "liberty", "lef"} & set(args.parts))
    return part in args.parts


# SESSIONS

SESSION = r"""
proc step {name script} {
  puts "VIEWS STEP $name"
  if {[catch {uplevel #0 $script} message]} {
    puts "VIEWS FAIL $name: [lindex [split $message \n] 0]"
    exit 1
  }
  puts "VIEWS DONE $name"
}

step lef_load {
  foreach lef $lefs { read_lef $lef }
}

step liberty_load {
  foreach lib $libs { read_liberty $lib }
}

step link {
  read_verilog $netlist
  link_design $top
  set unknown {}
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![llength [get_lib_cells -quiet */$master]]} { dict incr unknown $master }
  }
  dict for {master count} $unknown { puts "NO LIBERTY $master $count" }
  if {[dict size $unknown]} { error "[dict size $unknown] cells of the netlist have no Liberty cell" }
  puts "LINKED [llength [get_cells *]] instances, [llength [get_nets *]] nets"
}
"""

ANNOTATION = r"""
step spef {
  read_spef $spef
}

step annotation {
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  set block [ord::get_db_block]
  set section ""
  foreach line [split $report \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
      puts "FOUND $count $section"
      continue
    }
    if {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> driver]} {
      # A netlist read from Verilog keeps a slash within a flat name escaped.
      set cut [string last / $driver]
      set inst [$block findInst [string range $driver 0 [expr {$cut - 1}]]]
      if {$inst eq "NULL"} { set inst [$block findInst [string map [list / "\\/"] [string range $driver 0 [expr {$cut - 1}]]]] }
      set net NULL
      if {$cut > 0 && $inst ne "NULL" && [$inst findITerm [string range $driver [expr {$cut + 1}] end]] ne "NULL"} {
        set net [[$inst findITerm [string range $driver [expr {$cut + 1}] end]] getNet]
      } elseif {[$block findBTerm $driver] ne "NULL"} {
        set net [[$block findBTerm $driver] getNet]
      } else {
        error "unannotated driver $driver is in neither the netlist's pins nor its ports"
      }
      set loads 0
      set pads 0
      set others 0
      if {$net ne "NULL"} {
        foreach load [$net getITerms] { if {[$load isInputSignal]} { incr loads } }
        foreach port [$net getBTerms] { if {[$port getIoType] in {OUTPUT INOUT}} { incr loads } }
        foreach term [$net getITerms] {
          if {[string match PAD* [[[$term getInst] getMaster] getType]]} { incr pads } else { incr others }
        }
      }
      if {!$loads} {
        set rule no_load
      } elseif {$pads && !$others && [llength [$net getBTerms]]} {
        set rule pad_pin
      } else {
        set rule loads
      }
      puts "UNANNOTATED $driver $rule"
    } elseif {$section eq "partially unannotated" && [regexp {^ (\S+)$} $line -> driver]} {
      puts "PARTIAL $driver"
    }
  }
}
"""

OWN = r"""
step own_lef {
  read_lef $own_lef
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} { error "$own_lef has no macro $top" }
  set pins {}
  set supplies {}
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] in {POWER GROUND}} { lappend supplies [$pin getName] } else { lappend pins [$pin getName] }
  }
  puts "LEF PINS [join [lsort $pins]]"
  puts "LEF SUPPLIES [join [lsort $supplies]]"
}

step own_liberty {
  read_liberty $own_lib
  set cells [get_lib_cells -quiet */$top]
  if {[llength $cells] != 1} { error "$own_lib gives [llength $cells] cells named $top" }
  set names [lmap pin [get_lib_pins */$top/*] { get_name $pin }]
  puts "LIBERTY PINS [join [lsort $names]]"
}

step ports {
  set ports [lmap port [[ord::get_db_block] getBTerms] { $port getName }]
  puts "NETLIST PORTS [join [lsort $ports]]"
}
"""

CONSTRAINTS = r"""
step sdc {
  read_sdc $sdc
  puts "CLOCKS [lsort [lmap clock [all_clocks] { get_name $clock }]]"
}
"""


def tcl_list(items):
    return "{" + " ".join(str(item) for item in items) + "}"


def run_session(name, script, out, timeout):
    path = out / f"{name}.tcl"
    log = out / f"{name}.log"
    path.write_text(script)
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", str(path)],
                                    cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise CannotRun("openroad is not installed")
    except subprocess.TimeoutExpired:
        return None, log.read_text(errors="replace"), time.time() - start
    return result.returncode, log.read_text(errors="replace"), time.time() - start


def steps_of(text):
    """{step: (state, message, lines printed within it)} in the order run."""
    found = {}
    current = None
    for line in text.splitlines():
        if line.startswith("VIEWS STEP "):
            current = line.split()[2]
            found[current] = ["started", "", []]
        elif line.startswith("VIEWS DONE ") and current:
            found[current][0] = "done"
        elif line.startswith("VIEWS FAIL ") and current:
            found[current][0] = "failed"
            found[current][1] = line.split(": ", 1)[1] if ": " in line else line
        elif current:
            found[current][2].append(line)
    return found


def warnings_in(lines):
    """Every warning or error that a step printed. A view that reads back must give none."""
    return [line.strip() for line in lines if re.match(r"\[(WARNING|ERROR) ", line)]


class Report:
    def __init__(self):
        self.results = []  # (part, ok, text)

    def add(self, part, ok, text):
        self.results.append((part, ok, text))
        print(f"{'PASS' if ok else 'FAIL'} {part}: {text}")

    def failed(self):
        return {part for part, ok, _ in self.results if not ok}


def judge_step(report, part, steps, name, what, status):
    state, message, lines = steps.get(name, ("not reached", "", []))
    bad = warnings_in(lines)
    if state != "done":
        errors = [line.strip() for line in lines if line.startswith("[ERROR")]
        detail = errors[0] if errors else message
        detail = detail or ("the session timed out" if status is None else "the session stopped before it")
        report.add(part, False, f"{what}: {detail}")
        return None
    if bad:
        report.add(part, False, f"{what}: {len(bad)} warnings, first: {bad[0]}")
        return None
    return lines


def check_corner(args, report, views, corner, out):
    lefs, libs = cell_views(args, corner)
    missing = [path for path in lefs + libs if not path.exists()]
    if missing:
        report.add("lef" if missing[0].suffix == ".lef" else "liberty", False, f"{corner}: no file {missing[0]}")
        return
    script = [f"set top {args.level}", f"set lefs {tcl_list(lefs)}", f"set libs {tcl_list(libs)}",
              f"set netlist {views['netlist']}", SESSION]
    if "spef" in args.parts:
        script += [f"set spef {views[f'spef {corner}']}", ANNOTATION]
    if {"lef", "liberty"} & set(args.parts):
        script += [f"set own_lef {views['lef']}", f"set own_lib {views[f'liberty {corner}']}", OWN]
    status, text, seconds = run_session(f"{args.level}_{corner}", "\n".join(script), out, args.timeout)
    steps = steps_of(text)
    print(f"session {args.level} {corner}: {seconds:.0f} s")

    for name, what in (("lef_load", "LEF"), ("liberty_load", "Liberty")):
        lines = judge_step(report, "lef" if name == "lef_load" else "liberty", steps, name, f"{corner}: loading the cells' {what}", status)
        if lines is None:
            return
    lines = judge_step(report, "link", steps, "link", f"{corner}: linking {views['netlist'].name}", status)
    if lines is None:
        return
    if "link" in args.parts:
        linked = next((line for line in lines if line.startswith("LINKED")), "LINKED ?")
        report.add("link", True, f"{corner}: {linked[7:]}, every cell in the Liberty")

    if "spef" in args.parts:
        if judge_step(report, "spef", steps, "spef", f"{corner}: reading {views[f'spef {corner}'].name}", status) is None:
            return
        lines = judge_step(report, "spef", steps, "annotation", f"{corner}: annotation", status)
        if lines is None:
            return
        counts = {section: int(count) for count, section in
                  (re.match(r"FOUND (\d+) (.+)", line).groups() for line in lines if line.startswith("FOUND "))}
        unannotated = [line.split()[1:] for line in lines if line.startswith("UNANNOTATED ")]
        partial = [line.split()[1] for line in lines if line.startswith("PARTIAL ")]
        exempt = [driver for driver, rule in unannotated if rule in EXEMPT]
        failing = [driver for driver, rule in unannotated if rule not in EXEMPT]
        if len(counts) != 2 or counts.get("unannotated") != len(unannotated) or counts.get("partially unannotated") != len(partial):
            report.add("spef", False, f"{corner}: the annotation report could not be read in full (log {out})")
        elif failing or partial:
            first = (failing + partial)[0]
            report.add("spef", False, f"{corner}: {len(failing)} unannotated and {len(partial)} partly annotated drivers, first {first}")
        else:
            rules = {rule: sum(1 for _, other in unannotated if other == rule) for rule in EXEMPT}
            listed = ", ".join(f"{count} {rule}" for rule, count in rules.items() if count)
            report.add("spef", True, f"{corner}: every driver annotated but {len(exempt)} without a wire "
                                     f"({listed or 'none'}), first {', '.join(exempt[:3]) or 'none'}")

    if {"lef", "liberty"} & set(args.parts):
        port_lines = judge_step(report, "lef", steps, "ports", f"{corner}: netlist ports", status)
        if port_lines is None:
            return
        ports = set(printed(port_lines, "NETLIST PORTS"))
        lef_lines = judge_step(report, "lef", steps, "own_lef", f"reading {views['lef'].name}", status)
        if lef_lines is None:
            return
        supplies = set(printed(lef_lines, "LEF SUPPLIES"))
        if "lef" in args.parts and corner == args.corners[0]:
            compare(report, "lef", views["lef"].name, set(printed(lef_lines, "LEF PINS")), ports)
        if "liberty" in args.parts:
            lines = judge_step(report, "liberty", steps, "own_liberty", f"reading {views[f'liberty {corner}'].name}", status)
            if lines is not None:
                names = printed(lines, "LIBERTY PINS")
                buses = {name.split("[")[0] for name in names if "[" in name}
                # write_timing_model lists the LEF's supply pins as plain inputs without arcs.
                pins = {name for name in names if name not in buses and name not in supplies}
                compare(report, "liberty", views[f"liberty {corner}"].name, pins, ports)


def printed(lines, label):
    """The words after a label that the session printed once."""
    found = [line[len(label):].split() for line in lines if line.startswith(label + " ") or line == label]
    if len(found) != 1:
        raise CannotRun(f"the session printed {len(found)} lines {label}")
    return found[0]


def compare(report, part, name, pins, ports):
    extra = sorted(pins - ports)
    lacking = sorted(ports - pins)
    if extra or lacking:
        report.add(part, False, f"{name}: {len(lacking)} ports of the netlist missing (first {lacking[:1]}), "
                                f"{len(extra)} pins not in the netlist (first {extra[:1]})")
    else:
        report.add(part, True, f"{name}: the same {len(ports)} signal pins as the netlist")


def check_mode(args, report, views, mode, out):
    corner = "slow_1p08V_125C"
    lefs, libs = cell_views(args, corner)
    script = [f"set top {args.level}", f"set lefs {tcl_list(lefs)}", f"set libs {tcl_list(libs)}",
              f"set netlist {views['netlist']}", SESSION, f"set sdc {views[f'sdc {mode}']}", CONSTRAINTS]
    status, text, seconds = run_session(f"{args.level}_{mode}", "\n".join(script), out, args.timeout)
    steps = steps_of(text)
    print(f"session {args.level} {mode}: {seconds:.0f} s")
    for name in ("lef_load", "liberty_load", "link"):
        if judge_step(report, "sdc", steps, name, f"{mode}: {name}", status) is None:
            return
    lines = judge_step(report, "sdc", steps, "sdc", f"{mode}: reading {views[f'sdc {mode}'].name}", status)
    if lines is not None:
        clocks = next((line for line in lines if line.startswith("CLOCKS")), "CLOCKS").split()[1:]
        report.add("sdc", bool(clocks), f"{views[f'sdc {mode}'].name}: read without a warning, clocks {', '.join(clocks) or 'none'}")


# FILES

def check_pg(report, views):
    """The netlist with supply pins is the plain one plus supply ports, the pins tied to them, and
    the cells that have supply pins alone."""
    try:
        plain = Netlist().read(views["netlist"]).modules
        powered = Netlist().read(views["pg"]).modules
    except (OSError, SyntaxError) as error:
        report.add("pg", False, f"cannot read the netlists: {error}")
        return
    if set(plain) != set(powered) or len(plain) != 1:
        report.add("pg", False, f"modules {sorted(plain)} against {sorted(powered)}")
        return
    top = next(iter(plain))
    bare, full = plain[top], powered[top]
    supplies = set(full.ports) - set(bare.ports)
    problems = []
    if set(bare.ports) - set(full.ports):
        problems.append(f"ports lost: {sorted(set(bare.ports) - set(full.ports))[:3]}")
    if not supplies:
        problems.append("no supply port")
    signal = {instance.name: instance for instance in bare.instances}
    physical = 0
    for instance in full.instances:
        other = signal.pop(instance.name, None)
        if other is None:
            physical += 1
            kept = {}
        elif other.cell != instance.cell or any(instance.pins.get(pin) != bits for pin, bits in other.pins.items()):
            problems.append(f"{instance.name} differs")
            continue
        else:
            kept = other.pins
        added = {pin: bits for pin, bits in instance.pins.items() if pin not in kept}
        if not added or any(bit not in supplies for bits in added.values() for bit in bits):
            problems.append(f"{instance.name} ties {sorted(added) or 'no pin'} to no supply port")
        if len(problems) > 5:
            break
    if signal:
        problems.append(f"{len(signal)} instances missing, first {next(iter(signal))}")
    if problems:
        report.add("pg", False, f"{views['pg'].name}: " + "; ".join(problems[:5]))
    else:
        report.add("pg", True, f"{views['pg'].name}: the {len(bare.instances)} instances of {views['netlist'].name} "
                               f"and {physical} with supply pins alone, every added pin on a supply port "
                               f"({', '.join(sorted(supplies))})")


def check_gds(report, views, level):
    """A stream file whose structures include the level."""
    path = views["gds"]
    with open(path, "rb") as handle:
        head = handle.read(4)
        if head != b"\x00\x06\x00\x02":
            report.add("gds", False, f"{path.name} does not begin with a GDSII header record")
            return
        name = level.encode() + (b"\x00" if len(level) % 2 else b"")
        record = (len(name) + 4).to_bytes(2, "big") + b"\x06\x06" + name
        found = False
        tail = b""
        while not found:
            block = handle.read(1 << 24)
            if not block:
                break
            found = record in tail + block
            tail = block[-len(record):]
    report.add("gds", found, f"{path.name}: {path.stat().st_size / 1e6:.1f} MB, "
                             f"{'holds' if found else 'lacks'} the structure {level}")


def check_scan(report, views, chains):
    text = views["scan"].read_text()
    found = re.findall(r"^chain (\d+)$", text, re.M)
    ends = re.findall(r"^end chain (\d+)$", text, re.M)
    flops = [int(count) for count in re.findall(r"^flops (\d+)$", text, re.M)]
    listed = [len(re.findall(r"^(?:flop|lockup_latch) ", block, re.M))
              for block in re.findall(r"^chain \d+$(.*?)^end chain", text, re.M | re.S)]
    latches = [int(count) for count in re.findall(r"^lockup_latches (\d+)$", text, re.M)]
    ok = (text.startswith("# Generated") and len(found) == chains and found == ends
          and listed == [count + latch for count, latch in zip(flops, latches)])
    report.add("scan", ok, f"{views['scan'].name}: {len(found)} chains of {chains} expected, "
                           f"{' / '.join(str(count) for count in flops)} flops and "
                           f"{' / '.join(str(count) for count in latches)} lockup latches listed")


def main():
    parser = argparse.ArgumentParser(description="Read back one level's hand-off views in fresh OpenROAD sessions.")
    parser.add_argument("--level", required=True, help="top module of the level")
    parser.add_argument("--views", required=True, help="folder with one subfolder of views per level")
    parser.add_argument("--below", action="append", default=[], help="a level placed inside, read from its own views")
    parser.add_argument("--pads-and-srams", action="store_true", help="the level holds the kit's pads and SRAMs")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--modes", default="")
    parser.add_argument("--chains", type=int, default=1, help="scan chains the level must list")
    parser.add_argument("--parts", default=",".join(PARTS))
    parser.add_argument("--out", required=True, help="folder for the sessions' scripts and logs")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session may run")
    parser.add_argument("--expect-fail", default="", help="parts that must fail, and no others")
    args = parser.parse_args()
    args.corners = [corner for corner in args.corners.split(",") if corner]
    args.modes = [mode for mode in args.modes.split(",") if mode]
    args.parts = [part for part in args.parts.split(",") if part]
    unknown = [name for name in args.corners if name not in CORNERS] + [part for part in args.parts if part not in PARTS]
    if unknown:
        parser.error(f"unknown corner or part {unknown[0]}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    report = Report()
    views = own_views(args)
    try:
        missing = [f"{key} ({path})" for key, path in views.items()
                   if needed(args, key) and (not path.exists() or not path.stat().st_size)]
        if missing:
            report.add("files", False, f"{len(missing)} views missing or empty, first {missing[0]}")
        elif "files" in args.parts:
            report.add("files", True, f"{sum(1 for key in views if needed(args, key))} views present in {views['netlist'].parent}")
        if not missing:
            if "gds" in args.parts:
                check_gds(report, views, args.level)
            if "scan" in args.parts:
                check_scan(report, views, args.chains)
            if "pg" in args.parts:
                check_pg(report, views)
            if {"lef", "liberty", "link", "spef"} & set(args.parts):
                for corner in args.corners:
                    check_corner(args, report, views, corner, out)
            if "sdc" in args.parts:
                for mode in args.modes:
                    check_mode(args, report, views, mode, out)
    except CannotRun as error:
        report.add("run", False, f"the check could not run: {error}")

    failed = report.failed()
    if args.expect_fail:
        expected = set(args.expect_fail.split(","))
        ok = failed == expected
        print(f"VIEWS CHECK {args.level}: expected failures {'SEEN' if ok else 'MISSED'} "
              f"(expected {', '.join(sorted(expected))}; failed {', '.join(sorted(failed)) or 'none'})")
        return 0 if ok else 1
    print(f"VIEWS CHECK {args.level} {'FAIL' if failed or not report.results else 'PASS'}")
    return 1 if failed or not report.results else 0


if __name__ == "__main__":
    sys.exit(main())
