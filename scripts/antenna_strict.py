#!/usr/bin/env python3
"""Antenna ratios in a GDS with each diode counted only from the layer that joins it.

The kit's antenna deck lets any diode on a net raise that whole net's limit to the
with-diode ratio, even where the diode reaches the gate only through a higher metal than
the one being judged, which is how the metal is charged during manufacture. This script
writes a copy of the kit's deck, at run time and under the output folder, in which a
gate's ratio on each metal counts only the diode area joined to it up to that metal, and
no net is judged by the with-diode limit. It runs the copy with KLayout and reads its
report.

Every gate whose cumulative metal ratio is over the deck's 200 but within --allow (220)
is listed and passes; any higher ratio, and any other rule's item, fails. A missing kit
deck, an edit that does not apply, a KLayout failure or time-out, or a missing or
unreadable report fails too.

    antenna_strict.py --gds GDS --top CELL --out DIR [--threads N] [--expect-fail]
"""
import argparse
import os
import re
import subprocess
import sys
import time

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# (pattern, replacement, what it does)
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0",
     "no net is judged by the with-diode limit"),
    (r"\{ var =>", '{ "d" => diode, var =>',
     "each layer's ratio sees the diodes joined up to that layer"),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})",
     "a gate with a diode joined up to that layer has no ratio there"),
]


def fail(message):
    print(f"FAIL {message}")
    return 1


def write_deck(out):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise RuntimeError("PDK_ROOT is not set")
    source = os.path.join(root, DECK)
    if not os.path.isfile(source):
        raise RuntimeError(f"the kit's antenna deck is missing: {source}")
    text = open(source).read()
    for pattern, replacement, purpose in EDITS:
        text, count = re.subn(pattern, lambda m: replacement, text)
        if count != 1:
            raise RuntimeError(f"edit '{purpose}' applied {count} times, expected once")
    script_dir = os.path.dirname(source)
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{script_dir}'", text,
                          flags=re.M)
    if count != 1:
        raise RuntimeError(f"script_dir set {count} times, expected once")
    path = os.path.join(out, "antenna_strict.drc")
    with open(path, "w") as f:
        f.write(text)
    return path


METAL_SUM = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}


def read_report(path, limit, allow):
    import klayout.rdb as rdb
    report = rdb.ReportDatabase("antenna")
    report.load(path)
    categories = 0
    gates = {}      # polygon -> (ratio, layer)
    others = []     # (category, polygon)
    for category in report.each_category():
        categories += 1
        name = category.name()
        match = re.fullmatch(r"Ant\.b_(\w+)", name)
        for item in report.each_item_per_category(category.rdb_id()):
            shape = None
            values = {}
            for value in item.each_value():
                tag = report.tag_name(value.tag_id) if value.tag_id else ""
                text = value.to_s()
                if tag:
                    number = re.fullmatch(r"float: (\S+)", text)
                    if not number:
                        raise RuntimeError(f"{name}: value {tag} unreadable: {text}")
                    values[tag] = float(number.group(1))
                elif shape is None:
                    shape = text
            if shape is None:
                raise RuntimeError(f"{name}: an item without a shape")
            if not match:
                others.append((name, shape))
                continue
            layer = match.group(1)
            key = METAL_SUM.get(layer)
            if key is None or key not in values:
                raise RuntimeError(f"{name}: no cumulative ratio {key} in an item")
            ratio = values[key]
            if ratio < limit:
                raise RuntimeError(f"{name}: an item at {ratio:.1f}, under the limit {limit}")
            if shape not in gates or ratio > gates[shape][0]:
                gates[shape] = (ratio, layer)
    if categories == 0:
        raise RuntimeError("the report holds no rule at all")
    return gates, others


def centre(shape):
    numbers = [float(x) for x in re.findall(r"-?\d+(?:\.\d+)?", shape)]
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--limit", type=float, default=200.0)
    parser.add_argument("--allow", type=float, default=220.0)
    parser.add_argument("--timeout", type=int, default=5400)
    parser.add_argument("--expect-fail", action="store_true",
                        help="exit 0 only if the check fails (bad-input cases)")
    args = parser.parse_args()
    status = check(args)
    if args.expect_fail:
        print("expected a failure:", "seen" if status else "NOT SEEN")
        return 0 if status else 1
    return status


def check(args):
    os.makedirs(args.out, exist_ok=True)
    if not os.path.isfile(args.gds):
        return fail(f"gds: {args.gds} is missing")
    try:
        deck = write_deck(args.out)
    except RuntimeError as error:
        return fail(f"deck: {error}")
    report = os.path.join(args.out, "antenna_strict.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"threads={args.threads}",
               "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
               "-rd", f"report={os.path.abspath(report)}"]
    start = time.time()
    log = os.path.join(args.out, "klayout.log")
    try:
        with open(log, "w") as f:
            result = subprocess.run(command, stdout=f, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return fail(f"klayout: no result after {args.timeout} s (log {log})")
    except OSError as error:
        return fail(f"klayout: {error}")
    seconds = time.time() - start
    if result.returncode != 0:
        return fail(f"klayout: exit {result.returncode} (log {log})")
    if not os.path.isfile(report):
        return fail(f"report: {report} was not written (log {log})")
    try:
        gates, others = read_report(report, args.limit, args.allow)
    except RuntimeError as error:
        return fail(f"report: {error}")
    print(f"checked {args.gds} ({args.top}) in {seconds:.0f} s on {args.threads} threads")
    status = 0
    for name, shape in others:
        x, y = centre(shape)
        status = fail(f"{name}: at ({x:.2f}, {y:.2f})")
    over = {s: v for s, v in gates.items() if v[0] > args.allow}
    within = {s: v for s, v in gates.items() if v[0] <= args.allow}
    for shape, (ratio, layer) in sorted(gates.items(), key=lambda kv: -kv[1][0]):
        x, y = centre(shape)
        word = "FAIL" if ratio > args.allow else "NOTE"
        print(f"{word} gate at ({x:.2f}, {y:.2f}): ratio {ratio:.1f} up to {layer}, "
              f"limit {args.limit:.0f}, allowed up to {args.allow:.0f}")
    if over:
        status = 1
    print(f"{'PASS' if not over else 'FAIL'} ratio: {len(over)} gate shapes over {args.allow:.0f}, "
          f"{len(within)} between {args.limit:.0f} and {args.allow:.0f}, "
          f"{len(others)} items of other rules")
    print(f"ANTENNA STRICT {'PASS' if status == 0 else 'FAIL'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
