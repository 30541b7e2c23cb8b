#!/usr/bin/env python3
import argparse
import difflib
import fnmatch
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_splash", "-exit", "-python", os.path.abspath(__file__), *sys.argv[1:]])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FINAL = os.path.join("build", "flow", "cortez_dpp", "results", "ihp-sg13g2", "cortez_dpp", "eco", "6_final.odb")
MODES = ["func", "shift", "capture", "bist"]
PAD_TYPES = {"PAD_INPUT", "PAD_OUTPUT", "PAD_INOUT", "PAD_POWER"}
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
SUPPLY_TYPES = {"POWER": "power", "GROUND": "ground"}
NONE = "—"


class Unparsed(Exception):
    pass


# RESTRUCTUREDTEXT
def sections(path):
    """Body lines of every section of a document, by title, at any level."""
    lines = open(path).read().splitlines()
    heads = [n - 1 for n in range(1, len(lines))
             if re.fullmatch(r"([=\-~^])\1{2,}", lines[n]) and lines[n - 1].strip()
             and not re.fullmatch(r"([=\-~^])\1{2,}", lines[n - 1])]
    found = {}
    for k, head in enumerate(heads):
        end = heads[k + 1] if k + 1 < len(heads) else len(lines)
        found.setdefault(lines[head].strip(), lines[head + 2:end])
    return found


def list_tables(body):
    tables, n = [], 0
    while n < len(body):
        if not body[n].startswith(".. list-table::"):
            n += 1
            continue
        rows, n = [], n + 1
        while n < len(body) and (not body[n].strip() or body[n].startswith(" ")):
            line = body[n].strip()
            if line.startswith("* - "):
                rows.append([line[4:]])
            elif line.startswith("- ") and rows:
                rows[-1].append(line[2:])
            elif line and rows:
                rows[-1][-1] += " " + line
            n += 1
        tables.append(rows)
    return tables


def section(document, path, title):
    if title not in document:
        raise Unparsed(f"{path} has no section {title}")
    return document[title]


def table(document, path, title, columns):
    for rows in list_tables(section(document, path, title)):
        if rows and rows[0][:len(columns)] == columns:
            return [dict(zip(rows[0], row)) for row in rows[1:]]
    raise Unparsed(f"{path}: section {title} has no table with columns {', '.join(columns)}")


def sentences(body):
    paragraphs, text = [], []
    for line in body + [""]:
        if line.strip() and not line.startswith((" ", "..")):
            text.append(line.strip())
        elif text:
            paragraphs.append(" ".join(text))
            text = []
    return [s for p in paragraphs for s in re.split(r"(?<=[.:])\s+(?=[A-Z`])", p)]


def literals(text):
    return re.findall(r"``([^`]+)``", text)


def expand(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    first, last = int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{match.group(1)}[{bit}]" for bit in range(first, last + step, step)]


def bit_of(pin):
    match = re.search(r"\[(\d+)\]$", pin)
    return int(match.group(1)) if match else None


# INTERFACE DOCUMENT
def read_interface(path):
    document = sections(path)
    pins, repeated = {}, []
    for row in table(document, path, "Pins", ["Pin", "Dir", "Side", "Clock", "Function"]):
        names = literals(row["Pin"])
        side = re.fullmatch(r"(north|south|east|west)(?: \((.+)\))?", row["Side"])
        if len(names) != 1 or row["Dir"] not in ("in", "out") or not side:
            raise Unparsed(f"{path}: pin row {row['Pin']} / {row['Dir']} / {row['Side']}")
        clock = literals(row["Clock"])
        for pin in expand(names[0]):
            if pin in pins:
                repeated.append(pin)
            pins[pin] = {"dir": row["Dir"], "side": side.group(1), "hint": side.group(2),
                         "clock_text": row["Clock"], "clock": clock[0] if clock else None,
                         "static": row["Clock"] == "static", "function": row["Function"]}

    # Pad cells and load
    pins_text = " ".join(sentences(section(document, path, "Pins")))
    cells = {}
    for direction, pattern in (("in", r"\bInputs?\b[^,.]*?``(\w+)``"), ("out", r"\boutputs?\b[^,.]*?``(\w+)``")):
        found = re.findall(pattern, pins_text)
        if len(found) != 1:
            raise Unparsed(f"{path}: section Pins names {len(found)} pad cells for {direction}puts")
        cells[direction] = found[0]
    load = re.findall(r"into (\d+(?:\.\d+)?) pF", pins_text)
    if len(load) != 1:
        raise Unparsed(f"{path}: section Pins gives {len(load)} board loads")

    chains = table(document, path, "Test mode", ["Chain", "Scan in", "Scan out"])
    scan = {}
    for row in chains:
        for column, role in (("Scan in", "scan in"), ("Scan out", "scan out")):
            for pin in literals(row[column]):
                scan[pin] = f"{role}, chain {row['Chain']}"

    # Mode pin levels
    # A level stated for scan shift holds in shift only; capture is test mode without shift, so it
    # takes the other level there.
    levels = {mode: {} for mode in MODES}
    for sentence in sentences(section(document, path, "Test mode")):
        for pin, level in re.findall(r"With ``(\w+)`` (?:also )?(high|low)", sentence):
            value = "1" if level == "high" else "0"
            levels["shift"][pin] = value
            levels["capture"][pin] = ("0" if value == "1" else "1") if "shift" in sentence else value
    if not levels["shift"]:
        raise Unparsed(f"{path}: section Test mode sets no pin level")

    strangers = sorted(set(levels["shift"]) - set(pins))
    if strangers:
        raise Unparsed(f"{path}: section Test mode sets {', '.join(strangers)}, which the pin table lacks")

    bist = {pin for sentence in sentences(section(document, path, "Memory BIST"))
            for pin in literals(sentence) if pin in pins}
    if not bist:
        raise Unparsed(f"{path}: section Memory BIST names no pin")

    test_state = {}
    timing = {pin: [] for pin in pins}
    for title, body in document.items():
        first = next((name for s in sentences(body) for name in literals(s)), None)
        previous = []
        for sentence in sentences(body):
            for pin, state in re.findall(r"while test mode is set, ``(\w+)`` is (low|high)", sentence):
                test_state[pin] = state
            names = literals(sentence)

            # Input budget and output window
            # A timing sentence applies to the pins clocked by the clock it names first, or else by
            # the one that its section names first.
            reference = names[0] if names else first
            budget = re.search(r"(\d+(?:\.\d+)?) ns of setup and hold at the pad", sentence)
            window = re.search(r"change together with the clock edge within (\d+(?:\.\d+)?) ns", sentence)
            for match, text in ((budget, "{} ns setup and hold at the pad"),
                                (window, "within {} ns of each ``{}`` edge")):
                if not match:
                    continue
                if reference is None:
                    raise Unparsed(f"{path}: section {title} gives timing without a clock")
                for pin, info in pins.items():
                    if info["clock"] and fnmatch.fnmatch(info["clock"], reference):
                        timing[pin].append(text.format(match.group(1), info["clock"]))

            # Pulse widths
            pulse = re.search(r"must stay (high and low|low|high) for at least ([\d,.]+ ns)", sentence)
            if pulse:
                subject = [n for n in literals(sentence[:pulse.start()]) if n in pins]
                if not subject and sentence.startswith("It "):
                    subject = [n for n in previous[:1] if n in pins]
                if not subject:
                    raise Unparsed(f"{path}: no pin for the sentence: {sentence}")
                for pin in subject:
                    timing[pin].append(f"{pulse.group(1)} at least {pulse.group(2)}")
            previous = names
    for pin, info in pins.items():
        if info["dir"] == "out":
            timing[pin].append(f"{load[0]} pF load")
    return {"pins": pins, "repeated": repeated, "cells": cells, "chains": chains, "scan": scan,
            "levels": levels, "bist": bist, "test_state": test_state, "timing": timing}


def functional_text(clause, pin):
    """A clause such as ``[6:0]`` channel 0, ``[13:7]`` channel 1 reduced to the part for one bit."""
    parts = re.findall(r"``\[(\d+):(\d+)\]`` ([^,]+)", clause)
    bit = bit_of(pin)
    if not parts or bit is None:
        return clause
    for high, low, text in parts:
        if min(int(high), int(low)) <= bit <= max(int(high), int(low)):
            return text.strip()
    return NONE


def roles(interface, pin):
    """Function of one pin in each mode, from its row, the test mode and the memory BIST sections."""
    info = interface["pins"][pin]
    clauses = [c.strip() for c in info["function"].split(";")]
    level = next((m.group(1) for c in clauses for m in [re.fullmatch(r"([01]) in functional use", c)] if m), None)
    if info["static"]:
        functional = [level] if level else []
        test = [c for c in clauses if not re.fullmatch(r"[01] in functional use", c)]
    else:
        functional = [functional_text(c, pin) for c in clauses if not re.search(r"\bscan\b|test mode", c)]
        # Test clauses that name bits of a bus are given per pin by the chain table.
        test = [c for c in clauses if re.search(r"\bscan\b|test mode", c) and "``[" not in c]
    result = {"func": "; ".join(functional) or NONE}

    for mode in ("shift", "capture"):
        text = NONE
        if pin in interface["levels"][mode]:
            value = interface["levels"][mode][pin]
            text = f"{value} ({', '.join(test)})" if test and (mode == "shift" or value == "1") else value
        elif mode == "shift" and pin in interface["scan"]:
            text = interface["scan"][pin]
        elif pin in interface["test_state"]:
            text = interface["test_state"][pin]
        elif test and (mode == "shift" or any("test mode" in c for c in test)):
            text = ", ".join(test)
        result[mode] = text

    # BIST runs in functional use, so the mode pins keep their functional levels.
    bist_clocks = {interface["pins"][p]["clock"] for p in interface["bist"]}
    if pin in interface["bist"] or pin in bist_clocks or info["static"]:
        result["bist"] = result["func"]
    else:
        result["bist"] = NONE
    return result


# PLAN DOCUMENT
def read_plan(path):
    """Pad order of each side and the direction in which it runs."""
    document = sections(path)
    order = {}
    for row in table(document, path, "Pads", ["Side", "Order"]):
        match = re.fullmatch(r"(north|south|east|west), (north|south|east|west) to (north|south|east|west)",
                             row["Side"])
        if not match:
            raise Unparsed(f"{path}: pad order side {row['Side']}")
        names = []
        for entry in [e.strip() for e in row["Order"].split(",")]:
            literal = literals(entry)
            if literal:
                names += expand(literal[0])
            elif re.fullmatch(r"[A-Z]+", entry):
                names.append(entry)
            else:
                raise Unparsed(f"{path}: pad order entry {entry}")
        order[match.group(1)] = (match.group(2), match.group(3), names)
    if sorted(order) != ["east", "north", "south", "west"]:
        raise Unparsed(f"{path}: pad order for {', '.join(sorted(order)) or 'no side'}")
    return order


# DATABASE
def read_pads(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    die = [v / scale for v in (die.xMin(), die.yMin(), die.xMax(), die.yMax())]

    def box(inst):
        b = inst.getBBox()
        return [v / scale for v in (b.xMin(), b.yMin(), b.xMax(), b.yMax())]

    def gap(a, b):
        return max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])

    def centre(b):
        return ((b[0] + b[2]) / 2, (b[1] + b[3]) / 2)

    covers = [(inst, box(inst)) for inst in block.getInsts() if inst.getMaster().getType().startswith("COVER")]
    pads = []
    for inst in block.getInsts():
        if inst.getMaster().getType() not in PAD_TYPES:
            continue
        pad_box = box(inst)
        distances = {"west": pad_box[0] - die[0], "east": die[2] - pad_box[2],
                     "south": pad_box[1] - die[1], "north": die[3] - pad_box[3]}
        # The bond pad abuts its pad cell on the die's side and carries the pad's net.
        touching = [(c, b) for c, b in covers if gap(pad_box, b) <= 0.01]
        bond, bond_box = min(touching, key=lambda item: sum(abs(u - v) for u, v in
                                                              zip(centre(item[1]), centre(pad_box))),
                             default=(None, None))
        nets = [t.getNet() for t in bond.getITerms() if t.getNet() is not None] if bond else []
        net = nets[0] if nets else None
        bterms = list(net.getBTerms()) if net else []
        port = bterms[0].getName() if bterms else None
        if bterms and bterms[0].getSigType() in SUPPLY_TYPES:
            direction = SUPPLY_TYPES[bterms[0].getSigType()]
        else:
            direction = DIRECTIONS.get(bterms[0].getIoType(), "?") if bterms else "?"
        pads.append({"instance": inst.getName(), "cell": inst.getMaster().getName(),
                     "side": min(distances, key=distances.get), "centre": centre(pad_box),
                     "bond": centre(bond_box) if bond else None, "net": net.getName() if net else None,
                     "port": port, "dir": direction, "supply": direction in SUPPLY_TYPES.values()})
    signal_ports = [b.getName() for b in block.getBTerms() if b.getSigType() not in SUPPLY_TYPES]
    return pads, signal_ports


def arrange(pads, plan):
    """Pads of each side in the plan's direction, numbered from 1."""
    axis = {("south", "north"): (1, False), ("north", "south"): (1, True),
            ("west", "east"): (0, False), ("east", "west"): (0, True)}
    sides = {}
    for side, (start, end, _) in plan.items():
        if (start, end) not in axis:
            raise Unparsed(f"pad order of the {side} side runs {start} to {end}")
        index, reverse = axis[(start, end)]
        row = sorted((p for p in pads if p["side"] == side), key=lambda p: p["centre"][index], reverse=reverse)
        for number, pad in enumerate(row, 1):
            pad["order"] = number
        sides[side] = row
    return sides


# PIN LIST
def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def pin_list(odb_path, interface, plan, sides):
    pads = [p for side in sides.values() for p in side]
    supplies = sum(1 for p in pads if p["supply"])
    runs = ", ".join(f"{side} from {start} to {end}" for side, (start, end, _) in plan.items())
    location = {p["port"]: f"{p['side']} {p['order']}" for p in pads if not p["supply"]}
    lines = [
        ".. Generated by scripts/pin_list.py from the routed chip database and the interface document. "
        "Regenerate it with make pin-list, never by hand.",
        "",
        "Cortez-DPP pin list",
        "===================",
        "",
        f"The chip has {len(pads)} pads, {len(pads) - supplies} for signals and {supplies} for the supplies. "
        "Position, pad cell, port and direction are read from the chip database. The function in each mode and "
        "the board timing come from the interface document, and a dash means that it gives the pin no role there.",
        "",
        "Positions are in um from the lower left corner of the die, for the centre of the pad cell and of its bond "
        f"pad. Pads are numbered along each side in the direction of the plan (section Floorplan, Pads): {runs}. "
        "The mode columns are the chip's modes (func, shift, capture, bist), and levels are given as 0 and 1.",
        "",
    ]
    header = ["No.", "Port", "Dir", "Pad cell", "Pad centre", "Bond pad centre", "Clock", "func", "shift",
              "capture", "bist", "Board timing"]
    for side, row in sides.items():
        lines += [side.capitalize(), "-" * len(side), ""]
        rows = []
        for pad in row:
            info = interface["pins"].get(pad["port"])
            mode = roles(interface, pad["port"]) if info else dict.fromkeys(MODES, NONE)
            bond = f"{pad['bond'][0]:.2f}, {pad['bond'][1]:.2f}" if pad["bond"] else NONE
            timing = ", ".join(interface["timing"][pad["port"]]) if info else ""
            rows.append([str(pad["order"]), f"``{pad['port']}``" if pad["port"] else NONE, pad["dir"],
                         f"``{pad['cell']}``", f"{pad['centre'][0]:.2f}, {pad['centre'][1]:.2f}", bond,
                         info["clock_text"] if info else NONE, *[mode[m] for m in MODES], timing or NONE])
        lines += rst_table(header, rows)

    lines += ["Scan and BIST pins", "------------------", "",
              "The scan chains share functional pins. The mode pins and the BIST pins have pads of their own.", ""]
    rows = []
    for chain in interface["chains"]:
        scan_in, scan_out = literals(chain["Scan in"])[0], literals(chain["Scan out"])[0]
        rows.append([chain["Chain"], f"``{scan_in}``", location.get(scan_in, NONE),
                     f"``{scan_out}``", location.get(scan_out, NONE)])
    lines += rst_table(["Chain", "Scan in", "Pad", "Scan out", "Pad"], rows)
    dedicated = [p for p, info in interface["pins"].items() if info["static"] or p in interface["bist"]]
    rows = [[f"``{pin}``", location.get(pin, NONE), interface["pins"][pin]["dir"],
             interface["pins"][pin]["function"]] for pin in dedicated]
    lines += rst_table(["Pin", "Pad", "Dir", "Function"], rows)
    return "\n".join(lines).rstrip() + "\n"


# CHECKS
results = []


def report(name, ok, detail):
    results.append((name, ok))
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def check(interface, plan, sides, signal_ports, pin_list_path, text):
    pads = [p for side in sides.values() for p in side]
    pins = interface["pins"]
    by_port = {}
    for pad in pads:
        by_port.setdefault(pad["port"], []).append(pad)
    planned = sum(len(names) for _, _, names in plan.values())
    loose = [p["instance"] for p in pads if not p["port"]]
    report("pads", not loose and len(pads) == planned,
           f"{len(pads)} pads, {sum(p['supply'] for p in pads)} of them supply pads, against {planned} in the "
           "plan's pad order" + (f"; without a port: {', '.join(loose[:6])}" if loose else ""))

    signals = {p["port"] for p in pads if p["port"] and not p["supply"]}
    problems = [f"{pin} has no pad" for pin in pins if pin not in signals]
    problems += [f"{port} is not in the interface's pin table" for port in sorted(signals) if port not in pins]
    problems += [f"port {port} has no pad" for port in signal_ports if port not in signals]
    problems += [f"{pin} is listed twice" for pin in interface["repeated"]]
    problems += [f"{port} has {len(found)} pads" for port, found in by_port.items()
                 if port and not found[0]["supply"] and len(found) > 1]
    report("missing", not problems, f"{len(pins)} pins of the interface, each on one pad" if not problems
           else "; ".join(problems[:8]))

    problems = [f"{pin} on the {by_port[pin][0]['side']} side, {info['side']} in the interface"
                for pin, info in pins.items() if pin in by_port and by_port[pin][0]["side"] != info["side"]]
    report("side", not problems, "every pin on its side" if not problems else "; ".join(problems[:8]))

    problems = []
    for side, (_, _, names) in plan.items():
        found = [p["port"] for p in sides[side]]
        if found != names:
            first = next((n for n, (a, b) in enumerate(zip(found, names)) if a != b), min(len(found), len(names)))
            problems.append(f"{side} pad {first + 1} is {found[first] if first < len(found) else 'missing'}, "
                            f"the plan has {names[first] if first < len(names) else 'none'}")
    for pin, info in pins.items():
        if not info["hint"] or pin not in by_port:
            continue
        pad = by_port[pin][0]
        row = sides[pad["side"]]
        extreme = re.fullmatch(r"(north|south|east|west)most", info["hint"])
        if extreme:
            index = 1 if extreme.group(1) in ("north", "south") else 0
            edge = max if extreme.group(1) in ("north", "east") else min
            if edge(row, key=lambda p: p["centre"][index]) is not pad:
                problems.append(f"{pin} is not the {info['hint']} pad")
        elif info["hint"].startswith("middle of"):
            signal_row = [p for p in row if not p["supply"]]
            position = signal_row.index(pad)
            if abs(position - (len(signal_row) - 1) / 2) > 0.5:
                problems.append(f"{pin} is signal pad {position + 1} of {len(signal_row)} on the {pad['side']} side")
        else:
            problems.append(f"{pin}: position {info['hint']} is not understood")
    report("order", not problems, "every side in the plan's order, and " +
           ", ".join(f"{p} {i['hint']}" for p, i in pins.items() if i["hint"]) if not problems
           else "; ".join(problems[:8]))

    problems = [f"{pin} is {by_port[pin][0]['dir']}, {info['dir']} in the interface"
                for pin, info in pins.items() if pin in by_port and by_port[pin][0]["dir"] != info["dir"]]
    report("direction", not problems, "every pin in its direction" if not problems else "; ".join(problems[:8]))

    problems = [f"{pin} is on {by_port[pin][0]['cell']}, the interface gives {interface['cells'][info['dir']]}"
                for pin, info in pins.items()
                if pin in by_port and by_port[pin][0]["cell"] != interface["cells"][info["dir"]]]
    # A supply pad's cell is named after the supply that its bond pad carries.
    problems += [f"{p['side']} pad {p['order']} ({p['port']}) is on {p['cell']}" for p in pads
                 if p["supply"] and not p["cell"].lower().endswith("pad" + (p["port"] or "").lower())]
    report("pad_cell", not problems, ", ".join(f"{cell} for {direction}puts" for direction, cell in
                                               interface["cells"].items()) + ", supply cells by supply"
           if not problems else "; ".join(problems[:8]))

    committed = open(pin_list_path).read() if os.path.exists(pin_list_path) else None
    if committed is None:
        report("pin_list", False, f"{os.path.relpath(pin_list_path, ROOT)} is missing; run make pin-list")
    elif committed == text:
        report("pin_list", True, f"{os.path.relpath(pin_list_path, ROOT)} matches the database")
    else:
        changed = [line for line in difflib.unified_diff(committed.splitlines(), text.splitlines(), lineterm="", n=0)
                   if line[:1] in "+-" and not line.startswith(("+++", "---"))]
        report("pin_list", False, f"{os.path.relpath(pin_list_path, ROOT)} is out of date "
               f"({len(changed)} lines differ; run make pin-list), first: " + " | ".join(changed[:4]))


def main():
    parser = argparse.ArgumentParser(description="Pin list of cortez_dpp from its database, and its check against "
                                     "the interface document's pin table and the plan's pad order.")
    parser.add_argument("--odb", default=os.path.join(ROOT, FINAL), help="chip database; default: the ECO's routed one")
    parser.add_argument("--interface", default=os.path.join(ROOT, "doc", "interface.rst"))
    parser.add_argument("--plan", default=os.path.join(ROOT, "doc", "plan.rst"))
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", metavar="RST", help="write the pin list")
    action.add_argument("--check", metavar="RST", help="check the database and this pin list")
    parser.add_argument("--expect-fail", default="", help="comma-separated checks that must fail")
    args = parser.parse_args()

    missing = [path for path in (args.odb, args.interface, args.plan) if not os.path.exists(path)]
    for path in missing:
        print(f"FAIL input: missing {path}")
    try:
        if missing:
            raise Unparsed(f"{len(missing)} inputs missing")
        interface = read_interface(args.interface)
        plan = read_plan(args.plan)
        pads, signal_ports = read_pads(args.odb)
        sides = arrange(pads, plan)
    except Unparsed as error:
        print(f"FAIL input: {error}")
        print("PIN LIST FAIL")
        sys.exit(1)
    odb_path = os.path.relpath(os.path.abspath(args.odb), ROOT)
    text = pin_list(odb_path, interface, plan, sides)

    if args.write:
        with open(args.write, "w") as handle:
            handle.write(text)
        print(f"wrote {args.write}: {len(pads)} pads from {odb_path}")
        return

    print(f"checking {odb_path} against {os.path.relpath(args.interface, ROOT)} and {os.path.relpath(args.plan, ROOT)}")
    check(interface, plan, sides, signal_ports, args.check, text)
    failed = {name for name, ok in results if not ok}
    if args.expect_fail:
        expected = set(args.expect_fail.split(","))
        missed = sorted(expected - failed)
        unknown = sorted(expected - {name for name, _ in results})
        print(f"EXPECTED FAILURES {'SEEN' if not missed else 'MISSED: ' + ', '.join(missed)}")
        sys.exit(1 if missed or unknown else 0)
    print(f"PIN LIST {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
