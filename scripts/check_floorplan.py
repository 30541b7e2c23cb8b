#!/usr/bin/env python3
import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_splash", "-exit", "-python", os.path.abspath(__file__), *sys.argv[1:]])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STAGES = ["3_place.odb", "3_3_place_gp.odb", "2_floorplan.odb"]   # latest first


def latest(level):
    results = os.path.join(ROOT, "build", "flow", level, "results", "ihp-sg13g2", level, "base")
    found = [os.path.join(results, stage) for stage in STAGES if os.path.exists(os.path.join(results, stage))]
    return found[0] if found else None

# TARGETS
UTILIZATION = (0.45, 0.60)      # standard cells of both levels and SRAMs over the chip core; planned at 0.53
HALO = 40.0                     # keep-out and spacing on every macro edge without SRAM pins
PIN_HALO = 10.0                 # keep-out on an SRAM's pin edge
PAIR_CHANNEL = 110.0            # between the two banks of a detector
PIN_EDGE_SPACE = 50.0           # open space in front of every SRAM's pin edge
ORIENTATIONS = {"R0", "MX"}
MACROS = {"RM_IHPSG13_1P_1024x32_c2_bm_bist": 8, "RM_IHPSG13_1P_256x64_c2_bm_bist": 1,
          "RM_IHPSG13_1P_256x48_c2_bm_bist": 1, "dpp_channel": 4}
SIDES = {
    "west": ["core_clk", "adc_a_clk", "adc_a_data"],
    "south": ["adc_b_clk", "adc_b_data"],
    "north": ["cmd_clk", "cmd_valid", "cmd_data", "pixel_advance", "beam_blank", "rst_n", "scan_enable",
              "test_mode", "bist_start", "bist_pass", "bist_fail"],
    "east": ["out_clk", "out_valid", "out_data", "out_ready"],
}
SUPPLY_PADS = ["sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"]
CHAINS = [("adc_a_data[0]", "out_data[0]"), ("adc_a_data[7]", "out_data[1]"),
          ("adc_b_data[0]", "out_data[2]"), ("adc_b_data[7]", "out_data[3]")]
SUPPLY_LAYERS = {"Metal1", "Metal5", "TopMetal1", "TopMetal2"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SCAN_DATA = {"SCD"}                # scan data pin of the kit's scan flops
MOUTH = 20.0                       # rows cut at each end of a pair channel
FENCE_FILL = 0.75                  # most cell area over fence area
# Placement fences and the top-level instances whose cells each one holds. The link's output
# registers and test muxes have their own fence, found from the east output pads.
FENCES = {"u_hist0": ["u_hist0"], "u_hist1": ["u_hist1"], "u_hist2": ["u_hist2"], "u_hist3": ["u_hist3"],
          "link_pads": [], "link": ["u_link"], "readout": ["u_readout"], "dwell": ["u_dwell"],
          "config": ["u_config", "u_cmd", "u_bist"], "slow_delay": ["u_slow"],
          "event_path": ["u_arbiter", "u_pipeline"]}

results = []


def report(name, ok, detail):
    results.append((name, ok))
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def flow_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def kit_lefs():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef"),
            os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef"), os.path.join(platform, "bondpad_70x70.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in MACROS if name.startswith("RM_")]
    return lefs


def load(args):
    db = odb.dbDatabase.create()
    if args.odb:
        odb.read_db(db, args.odb)
    else:
        for lef in kit_lefs():
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), args.def_file)
    return db, db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, rect):
    return tuple(um(block, v) for v in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


def gap(a, b):
    return max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])


def from_synthesis(inst):
    """False for the buffers that placement repair adds (wire12, fanout7, split), which belong to no block."""
    return not re.fullmatch(r"[a-z][a-z_]*\d*", inst.getName().split("/")[-1])


def within(inner, outer):
    return inner[0] >= outer[0] - 0.01 and inner[1] >= outer[1] - 0.01 and inner[2] <= outer[2] + 0.01 \
        and inner[3] <= outer[3] + 0.01


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def is_cell(inst):
    name = inst.getMaster().getName()
    return inst.getMaster().getType() == "CORE" and not re.match(r"sg13g2_(fill|decap)", name)


def pin_edge(inst):
    """Edge of an SRAM that carries its signal pins, as placed: bottom or top."""
    master = inst.getMaster()
    ys = [(b.yMin() + b.yMax()) / 2 for term in master.getMTerms() if term.getSigType() == "SIGNAL"
          for pin in term.getMPins() for b in pin.getGeometry()]
    low = sum(ys) / len(ys) < master.getHeight() / 2
    return "bottom" if low != (inst.getOrient() in ("MX", "R180")) else "top"


def check_macros(block, core):
    macros = [i for i in block.getInsts() if i.getMaster().getName() in MACROS]
    counts = {name: sum(1 for i in macros if i.getMaster().getName() == name) for name in MACROS}
    report("macro_count", counts == MACROS, ", ".join(f"{k} {v}" for k, v in counts.items()))

    bad = [f"{i.getName()} {i.getOrient()}" for i in macros if i.getOrient() not in ORIENTATIONS]
    report("orientation", not bad, "R0 and MX only" if not bad else "; ".join(bad))

    boxes = {i.getName(): box(block, i.getBBox()) for i in macros}
    close = []
    names = sorted(boxes)
    for n, a in enumerate(names):
        edge = min(boxes[a][0] - core[0], boxes[a][1] - core[1], core[2] - boxes[a][2], core[3] - boxes[a][3])
        if edge < HALO - 0.01:
            close.append(f"{a} {edge:.1f} um from the core edge")
        for b in names[n + 1:]:
            if gap(boxes[a], boxes[b]) < HALO - 0.01:
                close.append(f"{a} and {b} {gap(boxes[a], boxes[b]):.1f} um apart")
    report("spacing", not close, f"every macro {HALO:.0f} um from the others and the core edge" if not close
           else "; ".join(close))

    srams = [i for i in macros if i.getMaster().getName().startswith("RM_")]
    facing, blocked = [], []
    for inst in srams:
        b = boxes[inst.getName()]
        edge = pin_edge(inst)
        front = b[1] - core[1] if edge == "bottom" else core[3] - b[3]
        for other in macros:
            o = boxes[other.getName()]
            if other.getName() == inst.getName() or o[2] <= b[0] or o[0] >= b[2]:
                continue
            distance = b[1] - o[3] if edge == "bottom" else o[1] - b[3]
            if distance >= 0:
                front = min(front, distance)
                if other.getMaster().getName() == inst.getMaster().getName() and abs(distance - PAIR_CHANNEL) < 1.0 \
                        and pin_edge(other) != edge and "RM_IHPSG13_1P_1024x32" in other.getMaster().getName():
                    facing.append(inst.getName())
        if front < PIN_EDGE_SPACE:
            blocked.append(f"{inst.getName()} has {front:.1f} um in front of its pins")
    report("pin_edges", not blocked, f"{PIN_EDGE_SPACE:.0f} um or more before every SRAM pin edge" if not blocked
           else "; ".join(blocked))
    banks = [i.getName() for i in srams if "1024x32" in i.getMaster().getName()]
    alone = sorted(set(banks) - set(facing))
    report("bank_pairs", not alone and len(banks) == 8,
           f"{len(banks)} banks face their pair across {PAIR_CHANNEL:.0f} um" if not alone
           else "no facing pair: " + ", ".join(alone))
    return macros, boxes


def keep_out_zones(block, macros, boxes):
    zones = []
    for inst in macros:
        x1, y1, x2, y2 = boxes[inst.getName()]
        below = above = HALO
        if inst.getMaster().getName().startswith("RM_"):
            if pin_edge(inst) == "bottom":
                below = PIN_HALO
            else:
                above = PIN_HALO
        zones.append((inst.getName(), (x1 - HALO, y1 - below, x2 + HALO, y2 + above)))
    return zones


def check_keep_outs(block, macros, boxes, cells):
    zones = keep_out_zones(block, macros, boxes)
    hard = [box(block, b.getBBox()) for b in block.getBlockages() if not b.isSoft()]
    open_rows = []
    for row in block.getRows():
        r = box(block, row.getBBox())
        for name, zone in zones:
            if overlap(r, zone):
                part = (max(r[0], zone[0]), max(r[1], zone[1]), min(r[2], zone[2]), min(r[3], zone[3]))
                if not any(h[0] <= part[0] + 0.01 and h[1] <= part[1] + 0.01 and h[2] >= part[2] - 0.01
                           and h[3] >= part[3] - 0.01 for h in hard):
                    open_rows.append(f"{row.getName()} in the keep-out of {name}")
    # At the floorplan only the tie cells are placed, beside macros that were not placed yet, so
    # cells are judged once most of them are placed.
    placed = [c for c in cells if c.isPlaced()]
    if len(placed) < len(cells) / 2:
        placed = []
    inside = [f"{c.getName()} in the keep-out of {name}" for c in placed
              for name, zone in zones if overlap(box(block, c.getBBox()), zone)]
    problems = open_rows + inside
    report("keep_outs", not problems,
           f"no row or cell within {HALO:.0f} um of a macro ({PIN_HALO:.0f} um at SRAM pins), {len(placed)} placed cells"
           if not problems else f"{len(problems)} problems, first: " + "; ".join(problems[:5]))

    # The floorplan's blockages become row cuts before placement, so the channel mouths are
    # judged by their rows.
    banks = sorted(((n, b) for n, b in boxes.items() if "1024x32" in block.findInst(n).getMaster().getName()),
                   key=lambda item: (item[1][0], item[1][1]))
    rows = [box(block, r.getBBox()) for r in block.getRows()]
    placed_boxes = [(c.getName(), box(block, c.getBBox())) for c in placed]
    channels, blocked = 0, []
    for (_, a), (_, b) in zip(banks, banks[1:]):
        if a[0] != b[0] or not 0 < b[1] - a[3] <= PAIR_CHANNEL + 1:
            continue
        channels += 1
        for x1, x2 in ((a[0] - HALO, a[0] + MOUTH), (a[2] - MOUTH, a[2] + HALO)):
            mouth = (x1, a[3], x2, b[1])
            blocked += [f"row at ({r[0]:.0f} {r[1]:.0f})" for r in rows if overlap(r, mouth)]
            blocked += [name for name, c in placed_boxes if overlap(c, mouth)]
    report("channel_mouths", not blocked and channels == 4,
           f"no rows or cells within {MOUTH:.0f} um of the ends of {channels} pair channels" if not blocked
           else f"{len(blocked)} in the mouths, first: " + "; ".join(blocked[:5]))


def check_fences(block, core, zones, cells, banks):
    """Fences: one exclusive box each, inside the core and out of the keep-outs, holding every
    standard cell of its instances, and at placement every member inside its box."""
    groups = {g.getName(): g for g in block.getGroups()}
    # Members are judged in place once most cells are placed, as for the keep-outs.
    placed = len([c for c in cells if c.isPlaced()]) >= len(cells) / 2
    problems, lines = [], []
    missing = sorted(set(FENCES) - set(groups))
    if missing:
        problems.append("missing: " + ", ".join(missing))
    fence_boxes = {}
    for name in sorted(set(FENCES) & set(groups)):
        group = groups[name]
        region = group.getRegion()
        boundaries = list(region.getBoundaries()) if region is not None else []
        if region is None or len(boundaries) != 1:
            problems.append(f"{name} has {len(boundaries)} boxes")
            continue
        if str(region.getRegionType()) != "EXCLUSIVE":
            problems.append(f"{name} is {region.getRegionType()}")
        b = box(block, boundaries[0])
        fence_boxes[name] = b
        if b[0] < core[0] - 0.01 or b[1] < core[1] - 0.01 or b[2] > core[2] + 0.01 or b[3] > core[3] + 0.01:
            problems.append(f"{name} leaves the core")
        members = [i for i in group.getInsts() if from_synthesis(i)]
        area = sum(um(block, i.getMaster().getWidth()) * um(block, i.getMaster().getHeight()) for i in members)
        fill = area / ((b[2] - b[0]) * (b[3] - b[1]))
        if fill > FENCE_FILL:
            problems.append(f"{name} {100 * fill:.0f}% filled")
        outside = [i.getName() for i in members if not within(box(block, i.getBBox()), b)]
        if outside and placed:
            problems.append(f"{len(outside)} {name} cells outside it, first {outside[0]}")
        for prefix in FENCES[name]:
            allowed = {name, "link_pads"} if prefix == "u_link" else {name}
            stray = [c.getName() for c in cells if from_synthesis(c) and (c.getName().startswith(prefix + "/")
                                                    or c.getName().startswith(prefix + "."))
                     and (c.getGroup() is None or c.getGroup().getName() not in allowed)]
            if stray:
                problems.append(f"{len(stray)} {prefix} cells not in {name}, first {stray[0]}")
        lines.append(f"{name} {len(members)} cells {100 * fill:.0f}%")
    names = sorted(fence_boxes)
    for n, a in enumerate(names):
        for other in names[n + 1:]:
            if overlap(fence_boxes[a], fence_boxes[other]):
                problems.append(f"{a} overlaps {other}")
        for macro, zone in zones:
            inner = (zone[0] + 0.01, zone[1] + 0.01, zone[2] - 0.01, zone[3] - 0.01)
            if overlap(fence_boxes[a], inner):
                problems.append(f"{a} reaches the keep-out of {macro}")
    # Each detector's fence lies in its pair channel.
    for name in [n for n in names if n.startswith("u_hist")]:
        pair = [b for n, b in banks if n.startswith(name + "/") or n.startswith(name + ".")]
        f = fence_boxes[name]
        if len(pair) != 2 or not (f[0] >= min(p[0] for p in pair) - 0.01 and f[2] <= max(p[2] for p in pair) + 0.01
                                  and f[1] >= min(p[3] for p in pair) - 0.01 and f[3] <= max(p[1] for p in pair) + 0.01):
            problems.append(f"{name} is not in its pair channel")
    if "link_pads" in fence_boxes and abs(fence_boxes["link_pads"][2] - core[2]) > 0.01:
        problems.append("link_pads is not at the east core edge")
    report("fences", not problems, "; ".join(lines) if not problems else "; ".join(problems[:8]))


def check_pads(block, die):
    pads = [i for i in block.getInsts() if i.getMaster().getType().startswith("PAD")
            and i.getMaster().getName().startswith("sg13g2_IOPad")]

    def side(inst):
        x1, y1, x2, y2 = box(block, inst.getBBox())
        distances = {"west": x1 - die[0], "east": die[2] - x2, "south": y1 - die[1], "north": die[3] - y2}
        return min(distances, key=distances.get)

    port_pad = {}
    for pad in pads:
        for iterm in pad.getITerms():
            if iterm.getMTerm().getName() == "pad" and iterm.getNet() is not None:
                for bterm in iterm.getNet().getBTerms():
                    port_pad[bterm.getName()] = pad
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() != "SIGNAL":
            continue
        port = bterm.getName()
        want = next((s for s, names in SIDES.items() if re.sub(r"\[\d+\]$", "", port) in names), None)
        if port not in port_pad:
            wrong.append(f"{port} has no pad")
        elif side(port_pad[port]) != want:
            wrong.append(f"{port} on the {side(port_pad[port])} side, planned {want}")
    signal_ports = sum(1 for b in block.getBTerms() if b.getSigType() == "SIGNAL")
    report("pad_sides", not wrong and signal_ports == 64,
           f"{signal_ports} signal pads on their planned sides" if not wrong else "; ".join(wrong[:8]))

    order = []
    west = sorted((p for p in port_pad.values() if side(p) == "west"), key=lambda p: p.getBBox().yMin())
    if not west or "core_clk" not in port_pad or port_pad["core_clk"].getName() != west[0].getName():
        order.append("core_clk is not the southmost west pad")
    east = sorted((p for n, p in port_pad.items() if side(p) == "east"), key=lambda p: p.getBBox().yMin())
    east_names = [p.getName() for p in east]
    if "out_clk" in port_pad and port_pad["out_clk"].getName() in east_names:
        index = east_names.index(port_pad["out_clk"].getName())
        if abs(index - (len(east) - 1) / 2) > 1:
            order.append(f"out_clk is link pad {index + 1} of {len(east)}")
    else:
        order.append("out_clk is not an east pad")
    report("pad_order", not order, "core_clk southmost on the west, out_clk in the middle of the east link pads"
           if not order else "; ".join(order))

    supply = []
    for s in SIDES:
        kinds = sorted(p.getMaster().getName() for p in pads if side(p) == s and p.getMaster().getName() in SUPPLY_PADS)
        if kinds != sorted(SUPPLY_PADS):
            supply.append(f"{s}: {', '.join(kinds) or 'none'}")
    report("supply_pads", not supply, "one core and one I/O pair on every side" if not supply else "; ".join(supply))

    # Abutment can leave the pads' supply pins on ring nets of their own, apart from the core grid.
    rails = {"vdd": "VDD", "vss": "VSS", "iovdd": "IOVDD", "iovss": "IOVSS"}
    apart = []
    for pad in pads:
        for iterm in pad.getITerms():
            want = rails.get(iterm.getMTerm().getName())
            net = iterm.getNet()
            if want and (net is None or net.getName() != want):
                apart.append(f"{pad.getName()}/{iterm.getMTerm().getName()} on {net.getName() if net else 'no net'}")
    joined = []
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        pad_boxes = [box(block, p.getBBox()) for p in pads if p.getMaster().getName() in SUPPLY_PADS]
        shapes = [box(block, w) for s in (net.getSWires() if net else []) for w in s.getWires() if not w.isVia()]
        if not any(overlap(s, b) for s in shapes for b in pad_boxes):
            joined.append(f"no {name} grid wire reaches a supply pad")

    # Sign-off feeds a supply net only at its ports' pins on a pad, so every supply pad carries a pin
    # of its net's port, and no abutment ring net is left over.
    kinds = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS", "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
    unported = []
    for pad in pads:
        name = kinds.get(pad.getMaster().getName())
        if not name:
            continue
        bterm = block.findBTerm(name)
        pins = [box(block, b) for p in (bterm.getBPins() if bterm else []) for b in p.getBoxes()]
        if not any(overlap(pin, box(block, pad.getBBox())) for pin in pins):
            unported.append(f"{pad.getName()} has no pin of a {name} port")
    leftover = [f"ring net {n.getName()} is left" for n in block.getNets() if n.getName().endswith("_RING")]
    faults = apart[:4] + joined + unported[:4] + leftover[:2]
    report("pad_supplies", pads and not faults,
           f"the supply pins of {len(pads)} pads are on VDD, VSS, IOVDD and IOVSS, each supply pad carries a pin of its "
           "net's port, and the core grid reaches the supply pads"
           if pads and not faults else "; ".join(faults or ["no pads"]))

    abutting, inward = [], []
    for s in SIDES:
        row = sorted((p for p in pads if side(p) == s),
                     key=lambda p: p.getBBox().xMin() if s in ("north", "south") else p.getBBox().yMin())
        for a, b in zip(row, row[1:]):
            if gap(box(block, a.getBBox()), box(block, b.getBBox())) < 1.0:
                abutting.append(f"{a.getName()} and {b.getName()}")
    centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    for pad in pads:
        pb = box(block, pad.getBBox())
        for iterm in pad.getITerms():
            if iterm.getMTerm().getName() in ("p2c", "c2p"):
                pin = box(block, iterm.getBBox())
                px, py = (pin[0] + pin[2]) / 2, (pin[1] + pin[3]) / 2
                pad_distance = abs((pb[0] + pb[2]) / 2 - centre[0]) + abs((pb[1] + pb[3]) / 2 - centre[1])
                if abs(px - centre[0]) + abs(py - centre[1]) >= pad_distance:
                    inward.append(pad.getName())
    report("pad_fillers", not abutting and len(pads) == 80, f"I/O filler between every two of {len(pads)} pads"
           if not abutting else "abutting: " + "; ".join(abutting[:6]))
    report("pad_pins", not inward and len(pads) == 80, f"the core-side pins of {len(pads)} pads face the core"
           if not inward else "facing out: " + ", ".join(inward[:6]))


def check_utilization(block, core, macros, cells, partition_odb):
    area = lambda inst: um(block, inst.getMaster().getWidth()) * um(block, inst.getMaster().getHeight())
    top = sum(area(c) for c in cells)
    srams = sum(area(m) for m in macros if m.getMaster().getName().startswith("RM_"))
    partitions = [m for m in macros if m.getMaster().getName() == "dpp_channel"]
    if not partition_odb or not os.path.exists(partition_odb):
        report("utilization", False, f"the partition database {partition_odb or '(none given)'} is missing; "
               f"top cells {top:.0f} um2, SRAMs {srams:.0f} um2")
        return
    pdb = odb.dbDatabase.create()
    odb.read_db(pdb, partition_odb)
    pblock = pdb.getChip().getBlock()
    per_partition = sum(um(pblock, i.getMaster().getWidth()) * um(pblock, i.getMaster().getHeight())
                        for i in pblock.getInsts() if is_cell(i))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    value = (top + len(partitions) * per_partition + srams) / core_area
    report("utilization", UTILIZATION[0] <= value <= UTILIZATION[1],
           f"{100 * value:.1f}% (top cells {top:.0f}, partition cells {len(partitions)} x {per_partition:.0f}, "
           f"SRAMs {srams:.0f} um2 over a core of {core_area:.0f} um2), allowed {100 * UTILIZATION[0]:.0f} to "
           f"{100 * UTILIZATION[1]:.0f}%")


def check_layers(block, settings, boxes):
    problems = []
    if settings.get("MAX_ROUTING_LAYER") != SIGNAL_LAYERS[-1]:
        problems.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}")
    if settings.get("MIN_ROUTING_LAYER") not in SIGNAL_LAYERS:
        problems.append(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    # The SRAM grids' Metal5 stripes end up to 5 um past the macro's edge.
    srams = [b for n, b in boxes.items() if block.findInst(n).getMaster().getName().startswith("RM_")]
    supply_wires = 0
    for net in block.getNets():
        special = net.getSigType() in ("POWER", "GROUND")
        if special:
            for swire in net.getSWires():
                for shape in swire.getWires():
                    # Min-area patches of the via stacks are drawn as DRCFILL on every layer they pass.
                    if shape.isVia() or shape.getWireShapeType() == "DRCFILL":
                        continue
                    supply_wires += 1
                    layer = shape.getTechLayer().getName()
                    b = box(block, shape)
                    if layer not in SUPPLY_LAYERS:
                        problems.append(f"{net.getName()} wire on {layer}")
                    elif layer == "Metal1" and shape.getWireShapeType() != "FOLLOWPIN":
                        problems.append(f"{net.getName()} Metal1 {shape.getWireShapeType()} wire")
                    elif layer == "Metal5" and not any(s[0] - 5 <= b[0] and s[1] - 5 <= b[1] and s[2] + 5 >= b[2]
                                                       and s[3] + 5 >= b[3] for s in srams):
                        problems.append(f"{net.getName()} Metal5 wire outside the SRAMs at "
                                        + "({:.1f} {:.1f} {:.1f} {:.1f})".format(*b))
        elif net.getWire() is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(net.getWire())
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > 0 and layer.getName() not in SIGNAL_LAYERS:
                    problems.append(f"{net.getName()} routed on {layer.getName()}")
                    break
    unique = sorted(set(problems))
    report("layers", not unique and supply_wires > 0,
           f"signals {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}, {supply_wires} supply wires on "
           f"{', '.join(sorted(SUPPLY_LAYERS))}, Metal5 only over SRAMs" if not unique and supply_wires
           else (f"{len(unique)} problems: " + "; ".join(unique[:6]) if unique else "no supply wires"))

    crossed, joined = [], 0
    for name, b in boxes.items():
        inst = block.findInst(name)
        if inst.getMaster().getName() != "dpp_channel":
            continue
        vias = 0
        for net in block.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                continue
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if shape.isVia() and "TopVia2" in [l.getName() for l in via_layers(shape)] \
                            and overlap(box(block, shape), b):
                        vias += 1
        if vias == 0:
            crossed.append(name)
        else:
            joined += 1
    report("partition_supply", not crossed and joined == MACROS["dpp_channel"],
           f"TopMetal2 joins the TopMetal1 pins of {joined} partitions" if not crossed
           else "no TopMetal2 connection: " + ", ".join(crossed))


def via_layers(shape):
    via = shape.getTechVia() or shape.getBlockVia()
    return [b.getTechLayer() for b in via.getBoxes() if b.getTechLayer() is not None]


def check_scan(block):
    flops = [i for i in block.getInsts() if i.findITerm("SCD") is not None]
    plain = [i.getName() for i in block.getInsts() if i.getMaster().getType() == "CORE"
             and i.findITerm("CLK") is not None and i.findITerm("Q") is not None and i.findITerm("SCD") is None]
    stitched = [f for f in flops if f.findITerm("SCD").getNet() is not None]
    # The flow swaps the flops at the floorplan and stitches the chains after global placement, so
    # a database with no stitched flop is judged on the swap alone.
    if not stitched:
        report("scan_chains", not plain and len(flops) > 0,
               f"{len(flops)} scan flops, none plain; chains are stitched after global placement" if not plain
               else f"{len(plain)} flops without scan, first {plain[0]}")
        return

    def output_net(inst):
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getMTerm().getName() in ("Q", "scan_out"):
                return iterm.getNet()
        return None

    def next_element(net, seen, depth=0):
        """The scan element that a net feeds, through buffers and inverters."""
        found = []
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            if pin in SCAN_DATA or (inst.getMaster().getName() == "dpp_channel" and pin == "scan_in") \
                    or (re.match(r"sg13g2_dl", inst.getMaster().getName()) and pin == "D"):
                found.append(inst)
            elif depth < 6 and re.match(r"sg13g2_(buf|inv|dlygate)", inst.getMaster().getName()):
                out = [t.getNet() for t in inst.getITerms() if t.isOutputSignal() and t.getNet() is not None]
                if out and out[0].getId() not in seen:
                    seen.add(out[0].getId())
                    found += next_element(out[0], seen, depth + 1)
        return found

    def reaches_pad(net, pad_net, depth=0):
        if net.getId() == pad_net.getId():
            return True
        if depth >= 8:
            return False
        for iterm in net.getITerms():
            if iterm.isInputSignal() and iterm.getInst().getMaster().getType() == "CORE":
                for out in iterm.getInst().getITerms():
                    if out.isOutputSignal() and out.getNet() is not None and reaches_pad(out.getNet(), pad_net, depth + 1):
                        return True
        return False

    def core_net(port, pin):
        bterm = block.findBTerm(port)
        if bterm is None:
            return None
        for iterm in bterm.getNet().getITerms():
            if iterm.getMTerm().getName() == "pad" and iterm.getInst().getMaster().getName().startswith("sg13g2_IOPad"):
                term = iterm.getInst().findITerm(pin)
                return term.getNet() if term is not None else None
        return None

    covered, lines, ok = set(), [], True
    for scan_in, scan_out in CHAINS:
        start, end = core_net(scan_in, "p2c"), core_net(scan_out, "c2p")
        if start is None or end is None:
            lines.append(f"{scan_in} to {scan_out}: no pad")
            ok = False
            continue
        net, length, partitions, seen, last = start, 0, 0, {start.getId()}, None
        while True:
            following = [i for i in next_element(net, seen) if i.getName() not in covered]
            if len(following) != 1:
                if len(following) > 1:
                    lines.append(f"{scan_in}: {len(following)} elements follow {last.getName() if last else scan_in}")
                    ok = False
                break
            last = following[0]
            covered.add(last.getName())
            length += 1
            partitions += last.getMaster().getName() == "dpp_channel"
            net = output_net(last)
            if net is None:
                break
        ends = net is not None and last is not None and reaches_pad(net, end)
        ok = ok and ends and length > 1
        lines.append(f"{scan_in} to {scan_out}: {length} elements ({partitions} partition)"
                     + ("" if ends else ", does not reach its scan-out pad"))
    loose = [f.getName() for f in flops if f.getName() not in covered]
    ok = ok and not loose
    if loose:
        lines.append(f"{len(loose)} scan flops on no chain, first {loose[0]}")
    report("scan_chains", ok, "; ".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of cortez_dpp.")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--odb", help="floorplanned or placed top database; default: the flow's latest")
    source.add_argument("--def", dest="def_file", help="top DEF, read with the kit's LEFs")
    parser.add_argument("--partition-odb", help="dpp_channel database, for utilization; default: the flow's latest")
    parser.add_argument("--config", default=os.path.join(ROOT, "flow", "cortez_dpp", "config.mk"))
    parser.add_argument("--expect-fail", default="", help="comma-separated checks that must fail")
    parser.add_argument("--pending", help="open items; rows floorplan:CHECK leave that miss open")
    args = parser.parse_args()
    if not args.odb and not args.def_file:
        args.odb = latest("cortez_dpp")
        if args.odb is None:
            print("FAIL database: the top flow has no floorplan or placement yet")
            print("FLOORPLAN CHECK FAIL")
            sys.exit(1)
    if args.odb and not args.partition_odb:
        args.partition_odb = latest("dpp_channel")
    print(f"checking {args.odb or args.def_file}")

    db, block = load(args)
    settings = flow_settings(args.config)
    die = box(block, block.getDieArea())
    core = box(block, block.getCoreArea())
    cells = [i for i in block.getInsts() if is_cell(i)]

    macros, boxes = check_macros(block, core)
    check_keep_outs(block, macros, boxes, cells)
    banks = [(n, b) for n, b in boxes.items() if "1024x32" in block.findInst(n).getMaster().getName()]
    check_fences(block, core, keep_out_zones(block, macros, boxes), cells, banks)
    check_pads(block, die)
    check_utilization(block, core, macros, cells, args.partition_odb)
    check_layers(block, settings, boxes)
    check_scan(block)

    failed = {name for name, ok in results if not ok}
    if args.expect_fail:
        expected = set(args.expect_fail.split(","))
        missed = sorted(expected - failed)
        unknown = sorted(expected - {name for name, _ in results})
        print(f"EXPECTED FAILURES {'SEEN' if not missed else 'MISSED: ' + ', '.join(missed)}")
        sys.exit(1 if missed or unknown else 0)
    # OPEN ITEMS
    # A miss listed in tb/pending as floorplan:CHECK stays printed and leaves the verdict
    # open; a listed row whose check passes fails, so the list stays current.
    pending = listed_misses(args.pending)
    stale = sorted(name for name in pending if name not in failed)
    for name in stale:
        print(f"FAIL pending: floorplan:{name} is listed but passes; remove the row")
    unlisted = sorted(failed - set(pending))
    for name in sorted(failed & set(pending)):
        print(f"OPEN {name}: {pending[name]}")
    verdict = "FAIL" if unlisted or stale else ("OPEN" if failed else "PASS")
    print(f"FLOORPLAN CHECK {verdict}")
    sys.exit(1 if verdict == "FAIL" else 0)


def listed_misses(path):
    rows = {}
    if not path:
        return rows
    with open(path) as handle:
        for line in handle:
            key, _, reason = line.strip().partition(" ")
            if key.startswith("floorplan:"):
                rows[key.split(":", 1)[1]] = reason.strip()
    return rows


if __name__ == "__main__":
    main()
