#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}
CLOCK_PINS = {"CLK", "GATE", "GATE_N"}
ROUNDING_MW = 0.0005   # half of the last printed digit

SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[lh])\w*$")
PASSING = re.compile(r"sg13g2_(buf|inv|dlygate)\w*$")
PAD = re.compile(r"(sg13g2_IOPad\w+|sg13g2_Corner|sg13g2_Filler\d+|bondpad_\w+)$")
SRAM = re.compile(r"RM_IHPSG13_\w+$")
LEVEL = re.compile(r"(u_[A-Za-z0-9_]+)(?:[./$]|$)")
AUTO_NET = re.compile(r"(.*/)?(_\d+_|net\d+)$")

KINDS = ["partition", "sram", "pad", "clock", "sequential", "combinational"]
KIND_NAMES = {"partition": "partitions", "sram": "SRAM macros", "pad": "pads", "clock": "clock network",
              "sequential": "sequential (flops, latches)", "combinational": "combinational"}
ENDPOINTS = ("sequential", "sram", "partition")
BANDS = [(0.001, "below 0.1%"), (0.01, "0.1 to 1%"), (0.1, "1 to 10%"), (0.5, "10 to 50%"), (None, "50% and over")]


class InputError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    return path


# SIGN-OFF RUN FILES

def read_report(run):
    path = need(os.path.join(run, "report.json"))
    try:
        report = json.load(open(path))
        figures = report["figures"]
        top = report["top"]
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path} cannot be read: {error}")
    for key in ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                "pad_power_mw"]:
        if not isinstance(figures.get(key), (int, float)):
            raise InputError(f"{path} has no figure {key}")
    clocks = sorted(key[len("period_"):-len("_ns")] for key in figures
                    if re.fullmatch(r"period_\w+_ns", key) and key != "period_ns")
    if not clocks:
        raise InputError(f"{path} names no clock (period_CLOCK_ns)")
    return {"name": report.get("name", top), "top": top, "figures": figures, "clocks": clocks}


def read_instances(run):
    path = need(os.path.join(run, "power", "instances.tsv"))
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise InputError(f"{path}: the header must be {' '.join(COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise InputError(f"{path}:{number} has {len(fields)} columns, not {len(COLUMNS)}")
        try:
            internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
        except ValueError:
            raise InputError(f"{path}:{number} holds a power that is not a number")
        if fields[0] in rows:
            raise InputError(f"{path}:{number} repeats the instance {fields[0]}")
        rows[fields[0]] = (fields[1], internal, switching, total)
    if not rows:
        raise InputError(f"{path} holds no instance")
    return rows


def read_activity(run):
    path = need(os.path.join(run, "activity", "activity.tcl"))
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(open(path), start=1):
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.match(line.rstrip("\n"))
        if not match:
            raise InputError(f"{path}:{number} cannot be read")
        try:
            activity[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
        except ValueError:
            raise InputError(f"{path}:{number} holds an activity that is not a number")
    if not activity:
        raise InputError(f"{path} holds no activity")
    return activity


def read_netlist(run):
    path = need(os.path.join(run, "layout", "final.v"))
    text = open(path).read()
    header = text.find(");")
    if not text.lstrip().startswith("module") or header < 0:
        raise InputError(f"{path} is not a netlist module")
    cells, pins = {}, {}
    loads, drivers = collections.defaultdict(list), collections.defaultdict(list)
    token = re.compile(r"\\\S+|\.\w+|[(){},]|[^\s(){},]+")
    for statement in text[header + 2:].split(";"):
        words = statement.split(None, 1)
        if not words or words[0] in ("input", "output", "inout", "wire", "endmodule"):
            continue
        # A continuous assignment would join two nets that the trace below sees as separate.
        if words[0] == "assign":
            raise InputError(f"{path} holds an assign statement")
        tokens = token.findall(words[1]) if len(words) == 2 else []
        if len(tokens) < 3 or tokens[1] != "(" or tokens[-1] != ")":
            raise InputError(f"{path}: cannot read the statement '{statement.strip()[:80]}'")
        name = tokens[0].lstrip("\\")
        connections, pin = {}, None
        for item in tokens[2:-1]:
            if item.startswith("."):
                pin = item[1:]
                connections[pin] = []
            elif item not in "(){}," and pin is not None:
                connections[pin].append(item.lstrip("\\"))
        cells[name] = words[0]
        pins[name] = connections
        for pin, nets in connections.items():
            for net in nets:
                (drivers if pin in OUTPUT_PINS else loads)[net].append((name, pin))
    if not cells:
        raise InputError(f"{path} holds no instance")
    return cells, pins, loads, drivers


# CLOCK NETWORK

def trace_clocks(clocks, cells, pins, loads, activity):
    """Each clock net with its clock and the last clock gate above it, and the cells that pass the clock.

    A mux passes only the input that its select holds on the workload, so a test clock mux passes the
    functional clock alone."""
    nets, passed, data_uses = {}, set(), collections.Counter()
    queue = []
    for clock in clocks:
        if clock not in loads:
            raise InputError(f"the clock {clock} is not a net of the netlist")
        nets[clock] = (clock, None)
        queue.append(clock)
    while queue:
        net = queue.pop()
        clock, gate = nets[net]
        for instance, pin in loads[net]:
            cell = cells[instance]
            below = gate
            if cell.startswith("sg13g2_IOPadIn") and pin == "pad":
                outputs = pins[instance].get("p2c", [])
            elif cell == "sg13g2_slgcp_1" and pin == "CLK":
                outputs, below = pins[instance].get("GCLK", []), instance
            elif cell.startswith("sg13g2_mux2") and pin in ("A0", "A1"):
                select = activity.get(instance.replace("/", ".") + ".S")
                if select is not None and select[0] == 0 and pin != ("A1" if select[1] > 0.5 else "A0"):
                    continue
                outputs = pins[instance].get("X", [])
            elif PASSING.match(cell):
                outputs = [net for name, driven in pins[instance].items() if name in OUTPUT_PINS for net in driven]
            elif SEQUENTIAL.match(cell) or not cell.startswith("sg13g2_"):
                continue
            elif not any(name in OUTPUT_PINS for name in pins[instance]):
                continue
            else:
                data_uses[cell] += 1
                continue
            if not cell.startswith("sg13g2_IOPad"):
                passed.add(instance)
            for output in outputs:
                if output not in nets:
                    nets[output] = (clock, below)
                    queue.append(output)
    return nets, passed, data_uses


def clock_origin(name, cell):
    if cell == "sg13g2_slgcp_1":
        return "clock gates"
    if cell.startswith("sg13g2_mux2"):
        return "test clock muxes"
    if name.startswith(("clkbuf_", "clkload")):
        return "tree builder"
    if name.startswith("clock_"):
        return "trunk, branches, feeds"
    return "other"


# HIERARCHY AND REGISTER NAMES

def level_of(name):
    match = LEVEL.match(name)
    return match[1] if match else None


def instance_levels(names, pins, loads, drivers, clock_cells, kind):
    """First-level hierarchy of each instance: from its name, else its nets' names, else its neighbours'.

    Partitions and pads lend no level to their neighbours, since every port of theirs leads elsewhere."""
    levels = {}
    for name in names:
        level = level_of(name)
        if level is None and name in clock_cells:
            level = "clock tree"
        if level is None and "$" in name:
            level = "top level"
        if level is None and name in pins:
            found = [level_of(net) for nets in pins[name].values() for net in nets]
            found = [level for level in found if level]
            if found:
                level = collections.Counter(found).most_common(1)[0][0]
        levels[name] = level
    for _ in range(20):
        unsettled = [name for name, level in levels.items() if level is None and name in pins]
        settled = {}
        for name in unsettled:
            found = [levels.get(other) for nets in pins[name].values() for net in nets
                     for other, _ in loads.get(net, []) + drivers.get(net, [])
                     if other != name and kind[other] not in ("partition", "pad")]
            found = [level for level in found if level and level != "clock tree"]
            if found:
                settled[name] = collections.Counter(found).most_common(1)[0][0]
        if not settled:
            break
        levels.update(settled)
    return {name: level or "top level" for name, level in levels.items()}


def register_name(instance, pins):
    """A flop's register: bit index and synthesis suffix stripped, named from its Q net if unnamed."""
    base = instance.split("$")[0]
    if re.fullmatch(r"(.*/)?_\d+_", base):
        nets = pins.get(instance, {}).get("Q", [])
        if nets and not AUTO_NET.fullmatch(nets[0]):
            base = nets[0]
    if "." not in base and "/" not in base:
        base = re.sub(r"(_\d+)+$", "", base)
    return re.sub(r"\[\d+\]$", "", base)


# ONE LEVEL

def analyse(run, partition_run=None):
    report = read_report(run)
    rows = read_instances(run)
    cells, pins, loads, drivers = read_netlist(run)
    activity = read_activity(run)
    partition = read_report(partition_run) if partition_run else None
    partition_name = partition["top"] if partition else None

    # Power table against netlist
    for name, (cell, *_, total) in rows.items():
        if name not in cells and total != 0.0 and not PAD.match(cell):
            raise InputError(f"{name} ({cell}) draws power but is not in the netlist")
        if name in cells and cells[name] != cell:
            raise InputError(f"{name} is a {cells[name]} in the netlist but a {cell} in the power table")
    if missing := [name for name in cells if name not in rows]:
        raise InputError(f"{len(missing)} instances of the netlist have no power, for example {missing[0]}")
    for clock in report["clocks"]:
        if clock not in activity:
            raise InputError(f"the activity has no entry for the clock port {clock}")

    clock_nets, clock_cells, data_uses = trace_clocks(report["clocks"], cells, pins, loads, activity)
    port_rate = {clock: activity[clock][0] / 2 for clock in report["clocks"]}

    # Kind and power of each instance
    power, kind = {}, {}
    for name, (cell, *_, total) in rows.items():
        if cell == partition_name:
            kind[name] = "partition"
        elif SRAM.match(cell):
            kind[name] = "sram"
        elif PAD.match(cell):
            kind[name] = "pad"
        elif SEQUENTIAL.match(cell):
            kind[name] = "sequential"
        elif cell.startswith("sg13g2_"):
            kind[name] = "clock" if name in clock_cells else "combinational"
        else:
            raise InputError(f"{name} is a {cell}, which is neither a kit cell, an SRAM, a pad nor "
                             f"{partition_name or 'a known partition'}")
        power[name] = total
        # Sign-off counts a partition whose Liberty has no power with the figure of its own run.
        if kind[name] == "partition" and total == 0.0:
            power[name] = partition["figures"]["power_mw"]

    # Leaf clock drivers, shared over their sinks
    drives = lambda name: any(loads.get(net) for pin, nets in pins[name].items() if pin in OUTPUT_PINS
                              for net in nets)
    leaf_drivers, leaf_share = set(), collections.defaultdict(float)
    for name in clock_cells:
        sinks = [load for pin, nets in pins[name].items() if pin in OUTPUT_PINS
                 for net in nets for load, _ in loads.get(net, [])]
        ends = [load for load in sinks if kind[load] in ENDPOINTS]
        if ends and all(load in ends or not drives(load) for load in sinks):
            leaf_drivers.add(name)
            for load in ends:
                leaf_share[load] += power[name] / len(ends)

    # Register groups
    groups = {}
    for name in rows:
        if kind[name] != "sequential":
            continue
        clock_net = next((nets[0] for pin, nets in pins[name].items() if pin in CLOCK_PINS and nets), None)
        clock, gate = clock_nets.get(clock_net, (None, None))
        group = groups.setdefault(register_name(name, pins), {
            "flops": 0, "mw": 0.0, "leaf_mw": 0.0, "gated": 0, "clocks": set(), "duty": [], "gated_mw": 0.0})
        group["flops"] += 1
        group["mw"] += power[name]
        group["leaf_mw"] += leaf_share[name]
        group["gated"] += gate is not None
        group["gated_mw"] += power[name] if gate is not None else 0.0
        group["clocks"].add(clock or "untraced")
        q_pin = name.replace("/", ".") + ".Q"
        if q_pin not in activity:
            raise InputError(f"the activity has no entry for {q_pin}")
        if clock and port_rate[clock]:
            group["duty"].append(activity[q_pin][0] / port_rate[clock])

    return {"run": run, "report": report, "partition": partition, "partition_run": partition_run,
            "total": sum(power.values()), "reported": report["figures"]["power_mw"], "rows": rows,
            "power": power, "kind": kind, "levels": instance_levels(rows, pins, loads, drivers, clock_cells, kind),
            "groups": groups, "leaf_drivers": leaf_drivers, "clock_cells": clock_cells,
            "data_uses": data_uses, "port_rate": port_rate}


# TABLES

def table(header, rows):
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(cell.ljust(width) if index == 0 else cell.rjust(width)
                                 for index, (cell, width) in enumerate(zip(row, widths))).rstrip()
    return "\n".join([rule, line(text[0]), rule] + [line(row) for row in text[1:]] + [rule])


def mw(value):
    return f"{value + 0.0 if abs(value) >= 0.0005 else 0.0:.3f}"


def percent(value):
    return f"{100 * value:.3f}"


def kind_table(result):
    by_kind, count = collections.defaultdict(float), collections.Counter()
    for name, value in result["power"].items():
        by_kind[result["kind"][name]] += value
        count[result["kind"][name]] += 1
    total = result["total"]
    rows = [[KIND_NAMES[kind], count[kind], mw(by_kind[kind]), f"{100 * by_kind[kind] / total:.1f}"]
            for kind in KINDS if count[kind]]
    if by_kind["partition"] or by_kind["sram"] or by_kind["pad"]:
        own = by_kind["clock"] + by_kind["sequential"] + by_kind["combinational"]
        rows.append(["own logic (clock network, sequential, combinational)", "", mw(own), f"{100 * own / total:.1f}"])
    rows.append(["total", sum(count.values()), mw(total), "100.0"])
    return table(["Kind", "Instances", "mW", "%"], rows), by_kind


def signoff_table(result, by_kind):
    figures = result["report"]["figures"]
    pairs = [("clock", "clock_power_mw", by_kind["clock"]),
             ("sequential", "sequential_power_mw", by_kind["sequential"]),
             ("combinational", "combinational_power_mw", by_kind["combinational"]),
             ("macro", "macro_power_mw", by_kind["sram"] + by_kind["partition"]),
             ("pad", "pad_power_mw", by_kind["pad"]),
             ("total", "power_mw", result["total"])]
    return table(["Sign-off figure", "Sign-off mW", "This table mW"],
                 [[key, mw(figures[key]), mw(ours)] for _, key, ours in pairs])


def hierarchy_table(result):
    sums = collections.defaultdict(lambda: collections.defaultdict(float))
    flops = collections.Counter()
    for name, value in result["power"].items():
        sums[result["levels"][name]][result["kind"][name]] += value
        flops[result["levels"][name]] += result["kind"][name] == "sequential"
    used = [kind for kind in KINDS if any(values[kind] for values in sums.values())]
    names = {"partition": "Partition", "sram": "SRAM", "pad": "Pads", "clock": "Clock", "sequential": "Seq.",
             "combinational": "Comb."}
    rows = [[level, flops[level]] + [mw(sums[level][kind]) if sums[level][kind] else "" for kind in used]
            + [mw(sum(sums[level].values()))] for level in sorted(sums, key=lambda level: -sum(sums[level].values()))]
    rows.append(["total", sum(flops.values())] + [mw(sum(values[kind] for values in sums.values())) for kind in used]
                + [mw(result["total"])])
    return table(["Hierarchy", "Flops"] + [names[kind] for kind in used] + ["Total mW"], rows)


def clock_table(result):
    entries = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name in result["clock_cells"]:
        cell, internal, switching, total = result["rows"][name]
        entry = entries[(clock_origin(name, cell), cell)]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += total
        entry[4] += total if name in result["leaf_drivers"] else 0.0
    order = sorted(entries, key=lambda key: -entries[key][3])
    rows = [[origin, cell] + [entries[(origin, cell)][0]] + [mw(value) for value in entries[(origin, cell)][1:]]
            for origin, cell in order]
    rows.append(["total", "", sum(entry[0] for entry in entries.values())]
                + [mw(sum(entry[index] for entry in entries.values())) for index in range(1, 5)])
    return table(["Origin", "Cell", "Instances", "Internal mW", "Switching mW", "Total mW", "Leaf drivers mW"], rows)


def duty_text(group):
    if not group["duty"]:
        return "-", "-"
    return percent(max(group["duty"])), percent(sum(group["duty"]) / len(group["duty"]))


def group_table(result, count):
    rows = []
    for name, group in sorted(result["groups"].items(), key=lambda item: -item[1]["mw"])[:count]:
        gated = "yes" if group["gated"] == group["flops"] else "no" if not group["gated"] else \
            f"{group['gated']} of {group['flops']}"
        rows.append([name, group["flops"], ", ".join(sorted(group["clocks"])), gated, mw(group["mw"]),
                     mw(group["leaf_mw"]), *duty_text(group)])
    return table(["Register group", "Flops", "Clock", "Gated", "Flops mW", "Leaf clock mW",
                  "Q changes, % of cycles, busiest bit (lower bound on load duty)", "Mean bit %"], rows)


def band_table(result):
    bands = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for group in result["groups"].values():
        if group["gated"] == group["flops"]:
            label = "behind a clock gate"
        elif not group["duty"]:
            label = "no duty"
        else:
            duty = max(group["duty"])
            label = next(label for limit, label in BANDS if limit is None or duty < limit)
        entry = bands[label]
        entry[0] += 1
        entry[1] += group["flops"]
        entry[2] += group["mw"]
        entry[3] += group["leaf_mw"]
    order = [label for _, label in BANDS] + ["no duty", "behind a clock gate"]
    rows = [[label] + bands[label][:2] + [mw(value) for value in bands[label][2:]] for label in order if label in bands]
    rows.append(["total", sum(entry[0] for entry in bands.values()), sum(entry[1] for entry in bands.values()),
                 mw(sum(entry[2] for entry in bands.values())), mw(sum(entry[3] for entry in bands.values()))])
    return table(["Busiest bit's Q changes", "Groups", "Flops", "Flops mW", "Leaf clock mW"], rows)


def level_text(result, groups):
    name = result["report"]["name"]
    lines = [name, "-" * len(name), "",
             f"Sign-off run {os.path.abspath(result['run'])}, power_mw {result['reported']:.3f}. "
             f"The rows of each table add up to {result['total']:.3f} mW.", ""]
    if result["partition"]:
        lines += [f"Each {result['partition']['top']} counts with the {result['partition']['figures']['power_mw']:.3f} mW "
                  f"of its own sign-off run, {os.path.abspath(result['partition_run'])}.", ""]
    kinds, by_kind = kind_table(result)
    rates = ", ".join(f"{clock} {rate / 1e6:.2f} MHz" for clock, rate in result["port_rate"].items())
    lines += ["By kind", "", kinds, "", signoff_table(result, by_kind), "",
              "By first-level hierarchy", "", hierarchy_table(result), "",
              "Clock network", "", clock_table(result), "",
              "Register groups by the Q changes of their busiest bit", "", band_table(result), "",
              f"Register groups, top {groups} by power", "",
              f"Q changes are counted per cycle of the group's own clock on the workload ({rates}).", "",
              group_table(result, groups), ""]
    if result["data_uses"]:
        uses = ", ".join(f"{cell} {count}" for cell, count in sorted(result["data_uses"].items()))
        lines += [f"Clock nets that also reach data or enable pins, not followed: {uses}.", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Power of the sign-off runs of both levels by kind, hierarchy and "
                                     "register group.")
    parser.add_argument("--chip-run", default=os.path.join(ROOT, "build", "signoff", "cortez_dpp"))
    parser.add_argument("--partition-run", default=os.path.join(ROOT, "build", "signoff", "dpp_channel"))
    parser.add_argument("--chip-groups", type=int, default=30)
    parser.add_argument("--partition-groups", type=int, default=15)
    parser.add_argument("--out", help="also write the tables to this file")
    parser.add_argument("--expect-fail", default="", help="comma-separated failures that must occur: input, total")
    args = parser.parse_args()

    failed, text = [], []
    try:
        for result, groups in [(analyse(args.chip_run, args.partition_run), args.chip_groups),
                               (analyse(args.partition_run), args.partition_groups)]:
            text.append(level_text(result, groups))
            if abs(result["total"] - result["reported"]) > ROUNDING_MW:
                failed.append("total")
                print(f"FAIL total: {result['report']['name']} adds up to {result['total']:.4f} mW, "
                      f"sign-off reports {result['reported']:.4f} mW")
    except InputError as error:
        failed.append("input")
        print(f"FAIL input: {error}")

    if text:
        print("\n".join(text))
    if text and args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write("\n".join(text))
    if args.expect_fail:
        missed = sorted(set(args.expect_fail.split(",")) - set(failed))
        print(f"EXPECTED FAILURES {'SEEN' if not missed else 'MISSED: ' + ', '.join(missed)}")
        sys.exit(1 if missed else 0)
    print(f"POWER TABLE {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
