#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict, deque

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from verilog import Netlist, pin_is_output  # noqa: E402

BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1|IOPadIn)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
PAD_OUT = re.compile(r"sg13g2_IOPad(Out\d+mA)$")
LATCH = re.compile(r"sg13g2_dl(hq|hr|hrq|lr|lrq)_\d+$")
MUX = re.compile(r"sg13g2_mux2_\d+$")

# Top chains by their pins, as listed under Test mode in the interface document
CHIP_CHAINS = [
    ("adc_a_data[0]", "out_data[0]"),
    ("adc_a_data[7]", "out_data[1]"),
    ("adc_b_data[0]", "out_data[2]"),
    ("adc_b_data[7]", "out_data[3]"),
]
CHANNEL_CHAIN = ("scan_in", "scan_out")


class ChainError(Exception):
    pass


class Connectivity:
    """Loads and drivers of every net bit in one module."""

    def __init__(self, netlist, module):
        self.module = module
        self.loads = defaultdict(list)     # bit -> [(instance, pin)]
        self.drivers = {}                  # bit -> (instance, pin)
        self.assigned = defaultdict(list)  # bit -> [bit driven by an assign]
        self.sources = {}                  # bit -> bit that an assign copies
        self.outputs = defaultdict(list)   # bit -> [output port bit]
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                if len(bits) != 1:
                    continue
                if pin_is_output(netlist, instance, pin):
                    self.drivers[bits[0]] = (instance, pin)
                else:
                    self.loads[bits[0]].append((instance, pin))
        for target, source in module.assigns:
            self.assigned[source].append(target)
            self.sources[target] = source
        for port in module.ports:
            if module.direction.get(port) == "output":
                for bit in module.bits(port):
                    self.outputs[bit].append(bit)


def clock_source(connectivity, bit, depth=0):
    """The input port that clocks a net, and whether the net is inverted from it.

    A clock mux is followed on the input that reaches a port, its test input first."""
    inverted = False
    for _ in range(200):
        if connectivity.module.direction.get(bit.split("[")[0]) == "input":
            return bit, inverted
        if bit in connectivity.sources:
            bit = connectivity.sources[bit]
            continue
        driver = connectivity.drivers.get(bit)
        if driver is None:
            return None, inverted
        instance, _ = driver
        cell = instance.cell
        if BUFFER.match(cell):
            bit = pin_bit(instance, "A") or pin_bit(instance, "pad")
        elif INVERTER.match(cell):
            bit = pin_bit(instance, "A")
            inverted = not inverted
        elif re.match(r"sg13g2_s?lgcp_\d$", cell):
            bit = pin_bit(instance, "CLK")
        elif MUX.match(cell) and depth < 4:
            for pin in ("A1", "A0"):
                port, flip = clock_source(connectivity, pin_bit(instance, pin), depth + 1)
                if port is not None:
                    return port, inverted ^ flip
            return None, inverted
        else:
            return None, inverted
        if bit is None:
            return None, inverted
    return None, inverted


def shift_cycles(elements):
    """Shift cycles from scan in to scan out, from each element's clock edge.

    Time counts half periods: rising edges fall on even numbers, falling edges on odd ones. The
    tester drives a bit just before rising edge 0 and samples just before each rising edge."""
    early = 0.05
    time = -early
    for kind in elements:
        if kind == "rise":
            time = 2 * (int(time // 2) + 1)
        elif kind == "fall":
            time = 2 * int((time - 1) // 2 + 1) + 1
        else:
            transparent_low = kind == "latch_low"
            phase_low = int(time // 1) % 2 == 1
            if phase_low != transparent_low:
                time = int(time // 1) + 1
    return int((time + early) // 2) + 1


def is_scan_flop(instance):
    return "SCD" in instance.pins and "SCE" in instance.pins


def pin_bit(instance, pin):
    bits = instance.pins.get(pin) or []
    return bits[0] if len(bits) == 1 else None


def fan_out(connectivity, bit, through_logic=False):
    """Scan loads reached from a net bit through buffers, inverters and assigns.

    Returns the loads as (instance, pin, inverted) and the output port bits reached.
    With through_logic, muxes are followed too, which only serves to find where a chain leaves."""
    loads = []
    ports = set()
    seen = {bit}
    queue = deque([(bit, False)])
    while queue:
        net, inverted = queue.popleft()
        for port in connectivity.outputs.get(net, []):
            ports.add((port, inverted))
        for target in connectivity.assigned.get(net, []):
            if target not in seen:
                seen.add(target)
                queue.append((target, inverted))
        for instance, pin in connectivity.loads.get(net, []):
            cell = instance.cell
            following = None
            flip = False
            if BUFFER.match(cell):
                following = pin_bit(instance, "X") or pin_bit(instance, "p2c")
            elif PAD_OUT.match(cell) and pin == "c2p":
                following = pin_bit(instance, "pad")
            elif INVERTER.match(cell):
                following = pin_bit(instance, "Y")
                flip = True
            elif through_logic and MUX.match(cell) and pin in ("A0", "A1"):
                following = pin_bit(instance, "X")
            elif is_scan_flop(instance) and pin == "SCD":
                loads.append((instance, pin, inverted))
            elif LATCH.match(cell) and pin == "D":
                loads.append((instance, pin, inverted))
            elif not cell.startswith("sg13g2_") and not cell.startswith("RM_IHPSG13"):
                loads.append((instance, pin, inverted))
            if following is not None and following not in seen:
                seen.add(following)
                queue.append((following, inverted ^ flip))
    return loads, ports


def trace(netlist, module_name, scan_in, scan_out, blocks, prefix=""):
    """Follows one chain from an input port bit; blocks maps a block name to its own chain."""
    module = netlist.modules[module_name]
    connectivity = Connectivity(netlist, module)
    chain = {"flops": [], "latches": [], "inverted": False, "blocks": [], "elements": [], "clocks": {},
             "sequence": []}
    bit = scan_in
    inverted = False

    def edge(instance, pin, rising, falling):
        port, flip = clock_source(connectivity, pin_bit(instance, pin))
        if port is None:
            raise ChainError(f"{prefix}{instance.name} has a clock that reaches no input port")
        chain["clocks"][port] = chain["clocks"].get(port, 0) + 1
        return falling if flip else rising

    while True:
        loads, _ = fan_out(connectivity, bit)
        steps = []
        for instance, pin, flip in loads:
            if instance.cell in blocks:
                block = blocks[instance.cell]
                if pin == block["scan_in"]:
                    steps.append((instance, pin, flip))
            else:
                steps.append((instance, pin, flip))
        if len(steps) > 1:
            names = ", ".join(f"{i.name}/{p}" for i, p, _ in steps)
            raise ChainError(f"{prefix}{bit} feeds more than one scan input: {names}")
        if not steps:
            break
        instance, pin, flip = steps[0]
        inverted ^= flip
        if instance.cell in blocks:
            block = blocks[instance.cell]
            chain["flops"].extend(f"{prefix}{instance.name}/{name}" for name in block["flops"])
            chain["latches"].extend(f"{prefix}{instance.name}/{name}" for name in block["latches"])
            chain["blocks"].append({"instance": instance.name, "length": len(block["flops"])})
            chain["sequence"].append(["block", instance.name])
            if len(block["clocks"]) != 1:
                raise ChainError(f"{instance.name}: its chain is clocked from {len(block['clocks'])} ports")
            swap = edge(instance, next(iter(block["clocks"])), False, True)
            flipped = {"rise": "fall", "fall": "rise", "latch_low": "latch_high", "latch_high": "latch_low"}
            chain["elements"].extend(flipped[kind] if swap else kind for kind in block["elements"])
            inverted ^= block["inverted"]
            bit = pin_bit(instance, block["scan_out"])
        elif LATCH.match(instance.cell):
            chain["latches"].append(prefix + instance.name)
            chain["sequence"].append(["latch", prefix + instance.name])
            gate = "GATE_N" if "GATE_N" in instance.pins else "GATE"
            low, high = ("latch_low", "latch_high") if gate == "GATE_N" else ("latch_high", "latch_low")
            chain["elements"].append(edge(instance, gate, low, high))
            bit = pin_bit(instance, "Q")
        else:
            chain["flops"].append(prefix + instance.name)
            chain["sequence"].append(["flop", prefix + instance.name])
            chain["elements"].append(edge(instance, "CLK", "rise", "fall"))
            bit = pin_bit(instance, "Q")
        if bit is None:
            raise ChainError(f"{prefix}{instance.name} has no output net to follow")
        if len(chain["flops"]) > 10 ** 6:
            raise ChainError("chain does not end")

    _, ports = fan_out(connectivity, bit, through_logic=True)
    reached = {port: flip for port, flip in ports}
    if scan_out not in reached:
        raise ChainError(f"chain from {scan_in} ends after {len(chain['flops'])} flops at net {bit}, "
                         f"which does not reach {scan_out}")
    chain["inverted"] = inverted ^ reached[scan_out]
    chain["length"] = len(chain["flops"])
    chain["falling"] = chain["elements"].count("fall")
    chain["cycles"] = shift_cycles(chain["elements"])
    return chain


def trace_all(netlist):
    """Every chain of a partition or chip netlist, None where a chain is broken, and the breaks."""
    chip = "cortez_dpp" in netlist.modules
    if "dpp_channel" not in netlist.modules:
        raise ValueError("the chip netlist needs the partition netlist" if chip
                         else "neither cortez_dpp nor dpp_channel is in the netlist")
    chains = []
    problems = []
    blocks = {}
    try:
        block = trace(netlist, "dpp_channel", *CHANNEL_CHAIN, {})
        block.update(scan_in=CHANNEL_CHAIN[0], scan_out=CHANNEL_CHAIN[1])
        blocks["dpp_channel"] = block
    except ChainError as error:
        problems.append(f"dpp_channel: {error}")
    if not chip:
        return chip, [blocks.get("dpp_channel")], problems
    for scan_in, scan_out in CHIP_CHAINS:
        try:
            if not blocks:
                raise ChainError("the partition's own chain is broken")
            chain = trace(netlist, "cortez_dpp", scan_in, scan_out, blocks)
            chain.update(scan_in=scan_in, scan_out=scan_out)
            chains.append(chain)
        except ChainError as error:
            problems.append(f"{scan_in} -> {scan_out}: {error}")
            chains.append(None)
    return chip, chains, problems


def describe(number, chain):
    blocks = " + ".join(f"{block['instance']} {block['length']}" for block in chain["blocks"])
    own = chain["length"] - sum(block["length"] for block in chain["blocks"])
    parts = f" ({blocks} + {own} top flops)" if chain["blocks"] else ""
    return (f"chain {number}: {chain['scan_in']} -> {chain['scan_out']}: {chain['length']} flops{parts}, "
            f"{chain['falling']} on the falling edge, {len(chain['latches'])} lockup latches, "
            f"{chain['cycles']} shift cycles{', inverting' if chain['inverted'] else ''}, clocked from "
            f"{', '.join(sorted(chain['clocks']))}")


def shift_order(chain, partition):
    """(kind, clock edge, partition instance or "-", instance) of every element, from scan in to scan out."""
    sequence = []
    for kind, name in chain["sequence"]:
        if kind == "block":
            sequence.extend((inner, name, inner_name) for inner, inner_name in partition["sequence"])
        else:
            sequence.append((kind, "-", name))
    if len(sequence) != len(chain["elements"]):
        raise ChainError("the chain's elements and its clock edges do not pair up")
    return [(kind, edge, block, name) for (kind, block, name), edge in zip(sequence, chain["elements"])]


def write_order(path, sources, chains, partition):
    """Each chain's pins and elements in shift order, as a text file for pattern generation."""
    lines = [f"# Generated by scripts/netlist/scan_chains.py from {' and '.join(sources)}. Do not edit.",
             "# Elements are in shift order, the first taking its bit from the scan input. Columns:",
             "#   kind: flop or lockup_latch",
             "#   clock edge of a flop (rise, fall), or clock level at which a latch is open (latch_low, latch_high)",
             "#   partition instance that holds the element, or - for the level's own",
             "#   instance name, as in that level's netlist (a flat name may hold slashes)"]
    for number, chain in enumerate(chains):
        lines += ["", f"chain {number}",
                  f"scan_in {chain['scan_in']}",
                  f"scan_out {chain['scan_out']}",
                  f"flops {chain['length']}",
                  f"lockup_latches {len(chain['latches'])}",
                  f"shift_cycles {chain['cycles']}",
                  f"inverting {'yes' if chain['inverted'] else 'no'}"]
        for kind, edge, block, name in shift_order(chain, partition):
            lines.append(f"{'lockup_latch' if kind == 'latch' else kind} {edge} {block} {name}")
        lines.append(f"end chain {number}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a dpp_channel or cortez_dpp netlist.")
    parser.add_argument("netlist", help="netlist of the top or of the partition")
    parser.add_argument("--partition", help="netlist of dpp_channel, for a chip netlist")
    parser.add_argument("--json", help="write the chains here")
    parser.add_argument("--order", help="write each chain's pins and elements in shift order here")
    args = parser.parse_args()

    try:
        netlist = Netlist().read(args.netlist)
        if args.partition:
            netlist.read(args.partition)
        _, chains, problems = trace_all(netlist)
    except (OSError, SyntaxError, ValueError) as error:
        print(f"SCAN TRACE ERROR {error}")
        return 2
    for problem in problems:
        print(f"SCAN TRACE FAIL {problem}")
    for number, chain in enumerate(chains):
        if chain is not None:
            print(describe(number, chain))
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"chains": chains}, handle, indent=1)
    if args.order and not problems:
        # The chip's chains name each partition they pass through, whose own order is traced again.
        sources = [args.netlist] + ([args.partition] if args.partition else [])
        try:
            partition = trace(netlist, "dpp_channel", *CHANNEL_CHAIN, {})
            write_order(args.order, sources, chains, partition)
        except ChainError as error:
            print(f"SCAN TRACE ERROR {error}")
            return 2
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
