#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib")
SRAMS = ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]
MODES = ["func", "shift", "bist", "capture"]

# CORNERS
# Standard cells, pads and SRAMs of each corner. The kit's fast SRAM views are at -55 C. The standard
# cells are the flow platform's Liberty, which the flow and sign-off read. The kit's own copy is a
# later revision that gives each input pin a capacitance range, which makes a long path at the slow
# corner about 0.3 ns slower than sign-off times it.
CORNERS = {
    "slow_1p08V_125C": ("sg13g2_stdcell_slow_1p08V_125C", "sg13g2_io_slow_1p08V_3p0V_125C", "slow_1p08V_125C"),
    "fast_1p32V_m40C": ("sg13g2_stdcell_fast_1p32V_m40C", "sg13g2_io_fast_1p32V_3p6V_m40C", "fast_1p32V_m55C"),
}

PRELUDE = """\
{libraries}
read_verilog {channel_netlist}
read_verilog {top_netlist}
link_design cortez_dpp

foreach {{name value}} {{SIGNOFF_MODE {mode} SIGNOFF_CORNER {corner} SIGNOFF_ROLE {role}}} {{
  set ::env($name) $value
  set ::$name $value
}}
set ::clock_tree_built {tree_built}

# A clock latency on a pin only steers the tree builder. It is dropped, so that the tree is timed as built.
rename ::sta::set_clock_latency_cmd ::sta::set_clock_latency_given
proc ::sta::set_clock_latency_cmd {{clock pin args}} {{
  if {{$pin eq "NULL"}} {{ ::sta::set_clock_latency_given $clock $pin {{*}}$args }} else {{ puts "NOTE pin latency dropped" }}
}}
cd {root}
source {sdc}
cd {out}
{propagate}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# PARASITICS
# Read after the SDC, because a load set later is not seen until the SPEF is read again.
# Sign-off writes '|' as the top SPEF's divider, since its flat names hold '/'. Keep the default
# divider here: the Verilog reader escapes those slashes, and with '|' set most nets lose their parasitics.
{parasitics}
report_parasitic_annotation -report_unannotated > {stem}.annotation.rpt

# A driver without parasitics counts only where its net has a load, which leaves out the tree's
# dummy loads and the wires from pads to bond pads. A driver that misses some of its loads counts
# in every case.
set bare 0
set partial 0
set lines [split [read [open {stem}.annotation.rpt]] "\n"]
foreach line [lrange $lines 1 end] {{
  if {{[string match "Found *" [string trim $line]]}} {{ set partial 1; continue }}
  if {{[string trim $line] eq "" || [string match "  *" $line]}} continue
  if {{$partial}} {{ incr bare; continue }}
  set pin [sta::find_pin [string trim $line]]
  if {{$pin eq "NULL"}} {{ incr bare; continue }}
  set net [$pin net]
  if {{$net eq "NULL"}} continue
  set pins [$net connected_pin_iterator]
  while {{[$pins has_next]}} {{
    set other [$pins next]
    if {{$other ne $pin && ![$other is_top_level_port] && [sta::pin_direction $other] eq "input"
        && [[$other instance] liberty_cell] ne "NULL"}} {{ incr bare; break }}
  }}
  $pins finish
}}
puts "UNANNOTATED [lindex [lindex $lines 0] 1] $bare"

"""

SLACK = """\
# SLACK
# Paths through the partitions' pins are reported apart, since neither level times them whole.
set boundary {{}}
foreach name {{{instances}}} {{ lappend boundary {{*}}[get_pins $name/*] }}
foreach side {{max min}} check {{setup hold}} {{
  set across [sta::find_timing_paths -path_delay $side -through $boundary -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack]
  if {{[llength $across]}} {{
    set end [lindex $across 0]
    set path "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
    puts "BOUNDARY $check [format %.4f [get_property $end slack]] $path"
  }}
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set path "none"
  if {{[llength $ends]}} {{
    set end [lindex $ends 0]
    set path "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
  }}
  puts "RESULT $check [format %.4f [expr {{$worst * 1e9}}]] [format %.4f [expr {{$total * 1e9}}]] $path"
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {{slew cap fanout}} \\
    -digits 3 > {stem}.$check.rpt
}}
"""


def libraries(corner):
    cell, pad, sram = CORNERS[corner]
    files = [os.path.join(PLATFORM, cell + ".lib"), os.path.join(KIT, "sg13g2_io", "lib", pad + ".lib")]
    files += [os.path.join(KIT, "sg13g2_sram", "lib", f"{name}_{sram}.lib") for name in SRAMS]
    return files


def spef_for(pattern, corner):
    if pattern in (None, "none"):
        return None
    return pattern.replace("{corner}", corner)


def partition_instances(netlist):
    text = open(netlist).read()
    return re.findall(r"^\s*dpp_channel\s+(\S+)\s*\(", text, re.M)


def prelude(args, mode, sdc, corner, instances, stem):
    """The flat design of one mode and corner, constrained and annotated."""
    spefs = []
    top_spef = spef_for(args.top_spef, corner)
    if top_spef:
        spefs.append(f"read_spef {os.path.abspath(top_spef)}")
    channel_spef = spef_for(args.channel_spef, corner)
    if channel_spef:
        spefs += [f"read_spef -path {name} {os.path.abspath(channel_spef)}" for name in instances]
    ideal = getattr(args, "ideal_clocks", False)
    return PRELUDE.format(libraries="\n".join(f"read_liberty {lib}" for lib in libraries(corner)),
                          channel_netlist=os.path.abspath(args.channel_netlist),
                          top_netlist=os.path.abspath(args.top_netlist), mode=mode, corner=corner,
                          role=corner.split("_")[0], tree_built=0 if ideal else 1, root=ROOT, sdc=os.path.abspath(sdc),
                          out=args.out, propagate="" if ideal else "set_propagated_clock [all_clocks]",
                          parasitics="\n".join(spefs), stem=stem)


def run_sta(script, stem, out, timeout):
    """Runs one session; returns its log's text, or None and the reason it stopped."""
    path = os.path.join(out, stem + ".tcl")
    with open(path, "w") as handle:
        handle.write(script + 'puts "SESSION END"\n')
    log = os.path.join(out, stem + ".log")
    try:
        with open(log, "w") as handle:
            code = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", path], stdout=handle,
                                  stderr=subprocess.STDOUT, cwd=out, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return None, f"timed out after {timeout} s, see {log}"
    text = open(log).read()
    missing = re.search(r"^UNANNOTATED (\d+) (\d+)$", text, re.M)
    if code != 0 or "SESSION END" not in text:
        errors = [line for line in text.splitlines() if line.startswith("Error")]
        return None, f"sta stopped ({errors[0] if errors else 'exit ' + str(code)}), see {log}"
    if missing is None:
        return None, f"cannot read the annotation line, see {log}"
    return text, int(missing.group(2))


def session(args, mode, sdc, corner, instances):
    stem = f"{mode}.{corner}"
    text, detail = run_sta(prelude(args, mode, sdc, corner, instances, stem) + SLACK.format(stem=stem, instances=" ".join(instances)), stem,
                           args.out, args.timeout)
    if text is None:
        return mode, corner, None, detail
    results = {"unannotated": detail}
    for line in text.splitlines():
        match = re.match(r"RESULT (setup|hold) (\S+) (\S+) (.*)$", line)
        if match:
            results[match.group(1)] = (float(match.group(2)), float(match.group(3)), match.group(4))
    for line in text.splitlines():
        match = re.match(r"BOUNDARY (setup|hold) (\S+) (.*)$", line)
        if match:
            results["boundary " + match.group(1)] = (float(match.group(2)), match.group(3))
    if "setup" not in results or "hold" not in results:
        return mode, corner, None, f"cannot read the slack lines, see {stem}.log"
    return mode, corner, results, None


def own_figures(path):
    if not path:
        return {}
    with open(path) as handle:
        return json.load(handle)["figures"]


def main():
    parser = argparse.ArgumentParser(description="Setup and hold of cortez_dpp flat, with the partition's netlist in place.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--channel-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="SPEF, {corner} for the corner's name, or none")
    parser.add_argument("--channel-spef", required=True, help="SPEF, {corner} for the corner's name, or none")
    parser.add_argument("--sdc-dir", default=os.path.join(ROOT, "flow", "cortez_dpp"))
    parser.add_argument("--modes", default=",".join(MODES), help="a mode is timed where SDC_DIR/MODE.sdc exists; "
                        "func, shift and bist must exist")
    parser.add_argument("--ideal-clocks", action="store_true", help="for a netlist without a clock tree")
    parser.add_argument("--top-report", help="the top's signoff report.json, for its own slack")
    parser.add_argument("--channel-report", help="the partition's signoff report.json, for its own slack")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "flat_timing"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--expect-fail", action="store_true", help="the run must find negative slack")
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)

    # INPUTS
    problems = []
    files = [args.top_netlist, args.channel_netlist, args.top_report, args.channel_report]
    files += [spef_for(pattern, corner) for pattern in (args.top_spef, args.channel_spef) for corner in CORNERS]
    files += [path for corner in CORNERS for path in libraries(corner)]
    problems += [f"missing {path}" for path in files if path and not os.path.exists(path)]
    modes = []
    for mode in args.modes.split(","):
        sdc = os.path.join(args.sdc_dir, mode + ".sdc")
        if os.path.exists(sdc):
            modes.append((mode, sdc))
        elif mode != "capture":
            problems.append(f"missing {sdc}")
    instances = partition_instances(args.top_netlist) if os.path.exists(args.top_netlist) else []
    if not instances and os.path.exists(args.top_netlist):
        problems.append(f"{args.top_netlist} has no dpp_channel instance")
    if problems:
        for problem in problems:
            print(f"FAIL input: {problem}")
        print("FLAT TIMING FAIL")
        sys.exit(1)
    print(f"top {args.top_netlist}, partitions {', '.join(instances)} from {args.channel_netlist}")
    print(f"modes {', '.join(mode for mode, _ in modes)}; clocks {'ideal' if args.ideal_clocks else 'propagated'}; "
          f"top parasitics {args.top_spef}")

    # SESSIONS
    jobs = [(mode, sdc, corner) for mode, sdc in modes for corner in CORNERS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        done = list(pool.map(lambda job: session(args, job[0], job[1], job[2], instances), jobs))

    # SUMMARY
    top, channel = own_figures(args.top_report), own_figures(args.channel_report)
    failed = []
    print(f"{'mode':8} {'corner':16} {'check':6} {'WNS ns':>8} {'TNS ns':>9} {'top own':>8} {'part own':>8}  worst path")
    for mode, corner, results, error in done:
        if error:
            failed.append(f"{mode}/{corner}")
            print(f"{mode:8} {corner:16} FAIL   {error}")
            continue
        for check in ("setup", "hold"):
            worst, total, path = results[check]
            key = f"{check}_slack_{mode}_{corner}_ns"
            own = [f"{figures[key]:8.3f}" if key in figures else f"{'-':>8}" for figures in (top, channel)]
            print(f"{mode:8} {corner:16} {check:6} {worst:8.3f} {total:9.3f} {own[0]} {own[1]}  {path}")
            if worst < 0:
                failed.append(f"{check}/{mode}/{corner}")
            if "boundary " + check in results:
                slack, across = results["boundary " + check]
                print(f"{'':8} {'':16} {'':6} {slack:8.3f} {'':9} {'':8} {'':8}  through partition pins: {across}")
        if results["unannotated"] and "none" not in (args.top_spef, args.channel_spef):
            failed.append(f"parasitics/{mode}/{corner}")
            print(f"{mode:8} {corner:16} FAIL   {results['unannotated']} drivers without parasitics")
    for level, pattern in (("top", args.top_spef), ("partition", args.channel_spef)):
        if pattern == "none":
            print(f"note: the {level} has no parasitics, so its nets are timed as bare pin loads")

    print(f"reports in {args.out}")
    if args.expect_fail:
        seen = any(name.startswith(("setup/", "hold/")) for name in failed)
        print(f"EXPECTED FAILURE {'SEEN' if seen else 'MISSED'}")
        sys.exit(0 if seen else 1)
    print(f"FLAT TIMING {'FAIL: ' + ', '.join(failed) if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
