#!/usr/bin/env python3
"""Prepare the flat JSON netlist of the elaborated bank for a proof."""

import argparse
import json
import re
import sys

GATE_CELL = "ICGx1_ASAP7_75t_R"
FLOP_CELLS = ("$dff", "$dffe")


def fail(message):
    sys.exit(f"proof_netlist: {message}")


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        used = [bit for net in module["netnames"].values() for bit in net["bits"]]
        used += [bit for cell in self.cells.values() for bits in cell["connections"].values() for bit in bits]
        self.next_bit = 1 + max((bit for bit in used if isinstance(bit, int)), default=1)
        self.next_cell = 0

    def new_bits(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def add_cell(self, kind, parameters, directions, connections):
        self.next_cell += 1
        self.cells[f"$proof${kind[1:]}${self.next_cell}"] = {
            "hide_name": 1,
            "type": kind,
            "parameters": {key: format(value, "032b") if isinstance(value, int) else value
                           for key, value in parameters.items()},
            "attributes": {},
            "port_directions": directions,
            "connections": connections,
        }

    def unary(self, kind, a_bits):
        y_bits = self.new_bits(len(a_bits))
        self.add_cell(kind, {"A_SIGNED": 0, "A_WIDTH": len(a_bits), "Y_WIDTH": len(y_bits)},
                      {"A": "input", "Y": "output"}, {"A": a_bits, "Y": y_bits})
        return y_bits

    def binary(self, kind, a_bits, b_bits):
        y_bits = self.new_bits(1 if kind in ("$eq", "$logic_or", "$logic_and") else len(a_bits))
        self.add_cell(kind, {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(a_bits), "B_WIDTH": len(b_bits),
                             "Y_WIDTH": len(y_bits)},
                      {"A": "input", "B": "input", "Y": "output"}, {"A": a_bits, "B": b_bits, "Y": y_bits})
        return y_bits

    def mux(self, a_bits, b_bits, select):
        y_bits = self.new_bits(len(a_bits))
        self.add_cell("$mux", {"WIDTH": len(a_bits)}, {"A": "input", "B": "input", "S": "input", "Y": "output"},
                      {"A": a_bits, "B": b_bits, "S": select, "Y": y_bits})
        return y_bits

    def check(self, flavour, condition, enable, name):
        self.add_cell(f"${flavour}", {}, {"A": "input", "EN": "input"}, {"A": condition, "EN": enable})
        key = list(self.cells)[-1]
        self.cells[key]["attributes"]["src"] = name
        label = "proof." + re.sub(r"[^A-Za-z0-9_.]+", "_", name)
        self.module["netnames"][label] = {"hide_name": 0, "bits": condition, "attributes": {}}


# Clock gates as enables
#
# The gate latches its enable while the clock is low, so a flop behind it takes
# its data at exactly the rising edges where the enable (or the test enable) was
# high. In the zero-delay model that is a flop on the gate's own clock with that
# enable, and gates in series give the AND of their enables.
def gates_to_enables(netlist):
    gates = {}
    for name, cell in list(netlist.cells.items()):
        if cell["type"] == GATE_CELL:
            pins = cell["connections"]
            gates[pins["GCLK"][0]] = (pins["CLK"][0], pins["ENA"][0], pins["SE"][0])
            del netlist.cells[name]

    enables = {}

    def root_of(clock):
        if clock not in gates:
            return clock, None
        if clock not in enables:
            parent, ena, se = gates[clock]
            root, upper = root_of(parent)
            own = netlist.binary("$or", [ena], [se])
            enables[clock] = (root, own if upper is None else netlist.binary("$and", upper, own))
        return enables[clock]

    roots = set()
    for name, cell in list(netlist.cells.items()):
        pins = cell["connections"]
        if cell["type"].startswith("$") and cell["type"] not in FLOP_CELLS:
            if any(bit in gates for port, bits in pins.items()
                   if cell["port_directions"][port] == "input" for bit in bits):
                fail(f"a gated clock drives {cell['type']} {name}")
            if cell["type"] in ("$adff", "$sdff", "$aldff", "$dlatch", "$sr", "$dffsr", "$adffe", "$sdffe",
                                "$sdffce", "$dffsre", "$aldffe", "$ff", "$mem_v2", "$memwr_v2", "$memrd_v2"):
                fail(f"{cell['type']} {name} is not handled")
            continue
        if cell["type"] not in FLOP_CELLS:
            continue
        if cell["parameters"]["CLK_POLARITY"].lstrip("0") != "1":
            fail(f"{name} takes a falling edge")
        root, enable = root_of(pins["CLK"][0])
        roots.add(root)
        if enable is None:
            continue
        pins["CLK"] = [root]
        if cell["type"] == "$dff":
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = "1"
            cell["port_directions"]["EN"] = "input"
            pins["EN"] = enable
        else:
            own = pins["EN"] if cell["parameters"]["EN_POLARITY"].lstrip("0") == "1" else \
                netlist.unary("$not", pins["EN"])
            pins["EN"] = netlist.binary("$and", own, enable)
            cell["parameters"]["EN_POLARITY"] = "1"
    if len(roots) != 1:
        fail(f"flops on {len(roots)} root clocks, expected one")
    return len(gates)


# Shared state of the golden copy and the mutant
#
# Both copies start in the same state and see the same inputs. The mutant's
# registers are taken out and read the golden copy's instead, and while the
# start net is high each is checked to take the same next value as its
# partner. If that holds in every state that the assumptions allow, both
# copies keep equal state from the start on, so their ports agree. The start
# is the end of reset, or power-up for a mutant whose reset differs. A
# flagged register bit of the mutant is instead the golden bit OR a flag
# register of the golden copy, and must stay so.
def bit_names(netlist, prefix):
    """A name for each bit, one under prefix where the bit has such a name."""
    names = {}
    for name, net in netlist.module["netnames"].items():
        if net.get("hide_name"):
            continue
        for offset, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and (bit not in names or
                                         (name.startswith(prefix) and not names[bit][0].startswith(prefix))):
                names[bit] = (name, offset)
    return names


def next_values(netlist, flops, bits):
    """The value each register bit takes at the next edge."""
    result = []
    for bit in bits:
        name, index = flops[bit]
        cell = netlist.cells[name]
        pins = cell["connections"]
        data = pins["D"][index]
        if cell["type"] == "$dffe":
            result += netlist.mux([bit], [data], pins["EN"])
        else:
            result.append(data)
    return result


def share_state(netlist, golden, mutant, flagged, start):
    names = bit_names(netlist, mutant + ".")
    nets = netlist.module["netnames"]
    if start not in nets or len(nets[start]["bits"]) != 1:
        fail(f"{start} is not a one-bit net")
    enable = nets[start]["bits"]
    flops = {}
    for name, cell in netlist.cells.items():
        if cell["type"] in FLOP_CELLS:
            for index, bit in enumerate(cell["connections"]["Q"]):
                flops[bit] = (name, index)

    def golden_bit(register, offset):
        net = nets.get(f"{golden}.{register}")
        if net is None:
            fail(f"{golden}.{register} is not a net")
        if offset >= len(net["bits"]):
            fail(f"{golden}.{register} has no bit {offset}")
        bit = net["bits"][offset]
        if bit not in flops:
            fail(f"{golden}.{register}[{offset}] is not a register")
        return bit

    # Flags are keyed by the golden bit, which holds whichever of its names
    # the register goes by
    flags, targets = {}, {}
    for item in flagged:
        parts = [re.fullmatch(r"([\w.]+)(?:\[(\d+)\])?", side) for side in item.split("=")]
        if len(parts) != 2 or None in parts or parts[0].group(2) is None:
            fail(f"flag {item} is not REGISTER[BIT]=FLAG or REGISTER[BIT]=FLAG[BIT]")
        (register, offset), (flag, flag_offset) = parts[0].groups(), parts[1].groups()
        targets[item] = golden_bit(register, int(offset))
        flags[targets[item]] = golden_bit(flag, int(flag_offset or 0))

    shared = 0
    used_flags = set()
    for name, cell in list(netlist.cells.items()):
        if cell["type"] not in FLOP_CELLS:
            continue
        bits = cell["connections"]["Q"]
        labels = [names.get(bit) for bit in bits]
        if not any(label and label[0].startswith(mutant + ".") for label in labels):
            continue
        partners, relation = [], []
        for bit, label in zip(bits, labels):
            if label is None or not label[0].startswith(mutant + "."):
                fail(f"register {name} holds a bit that is not named under {mutant}")
            register, offset = label[0][len(mutant) + 1:], label[1]
            partner = golden_bit(register, offset)
            flag = flags.get(partner)
            if flag is None:
                partners.append(partner)
                relation.append(None)
            else:
                partners += netlist.binary("$or", [partner], [flag])
                relation.append(flag)
                used_flags.add(partner)

        # Next values, with the mutant's register reading the shared bits
        mine = next_values(netlist, {bit: (name, index) for index, bit in enumerate(bits)}, bits)
        theirs = []
        for partner, flag, bit in zip(partners, relation, bits):
            golden_partner = golden_bit(names[bit][0][len(mutant) + 1:], names[bit][1])
            value = next_values(netlist, flops, [golden_partner])
            if flag is not None:
                value = netlist.binary("$or", value, next_values(netlist, flops, [flag]))
            theirs += value
        same = netlist.binary("$eq", mine, theirs)
        label = labels[0][0][len(mutant) + 1:]
        netlist.check("assert", same, enable, f"next value of {label}")

        del netlist.cells[name]
        netlist.add_cell("$pos", {"A_SIGNED": 0, "A_WIDTH": len(bits), "Y_WIDTH": len(bits)},
                         {"A": "input", "Y": "output"}, {"A": partners, "Y": bits})
        shared += len(bits)
    missing = [item for item, bit in targets.items() if bit not in used_flags]
    if missing:
        fail(f"flagged bits not found in {mutant}: {missing}")
    aliases = {}
    for name, net in nets.items():
        if name.startswith(mutant + "."):
            for bit in net["bits"]:
                aliases[bit] = name
    for name, cell in netlist.cells.items():
        if cell["type"] in FLOP_CELLS and any(bit in aliases for bit in cell["connections"]["Q"]):
            fail(f"register {name} of {mutant} is left unshared")
    return shared


def share_free_values(netlist, golden, mutant):
    """Free values that drive a named net of the mutant take those of the golden copy's net."""
    names = bit_names(netlist, mutant + ".")
    nets = netlist.module["netnames"]
    free = {}
    for name, cell in netlist.cells.items():
        if cell["type"] == "$anyseq":
            for bit in cell["connections"]["Y"]:
                free[bit] = name
    shared = 0
    for name, cell in list(netlist.cells.items()):
        if cell["type"] != "$anyseq":
            continue
        bits = cell["connections"]["Y"]
        labels = [names.get(bit) for bit in bits]
        if not all(label and label[0].startswith(mutant + ".") for label in labels):
            continue
        partners = []
        for label in labels:
            net = nets.get(golden + label[0][len(mutant):])
            if net is None or net["bits"][label[1]] not in free:
                fail(f"free value {label[0]} has no free partner in {golden}")
            partners.append(net["bits"][label[1]])
        del netlist.cells[name]
        netlist.add_cell("$pos", {"A_SIGNED": 0, "A_WIDTH": len(bits), "Y_WIDTH": len(bits)},
                         {"A": "input", "Y": "output"}, {"A": partners, "Y": bits})
        shared += len(bits)
    return shared


def assume_checks(netlist, source):
    """Assertions written in one source file become assumptions (they were proved apart)."""
    turned = 0
    for cell in netlist.cells.values():
        if cell["type"] == "$check" and cell["parameters"].get("FLAVOR") == "assert" \
                and source in cell["attributes"].get("src", ""):
            cell["parameters"]["FLAVOR"] = "assume"
            turned += 1
    return turned


# Assertions as nets
#
# Each assertion's condition (enable low or condition high) becomes the net
# check_N, and their AND the net check_all, so that an induction step can
# assume all of them at one step and prove some of them at the next.
def expose_checks(netlist):
    labels = []
    conditions = []
    for cell in list(netlist.cells.values()):
        if cell["type"] == "$assert" or (cell["type"] == "$check" and cell["parameters"].get("FLAVOR") == "assert"):
            pins = cell["connections"]
            held = netlist.binary("$logic_or", netlist.unary("$logic_not", pins["EN"]), pins["A"])
            netlist.module["netnames"][f"check_{len(labels)}"] = {
                "hide_name": 0, "bits": held, "attributes": {"keep": format(1, "032b")}}
            labels.append(cell["attributes"].get("src", "?"))
            conditions += held
    everything = netlist.new_bits(1)
    netlist.add_cell("$reduce_and", {"A_SIGNED": 0, "A_WIDTH": len(conditions), "Y_WIDTH": 1},
                     {"A": "input", "Y": "output"}, {"A": conditions, "Y": everything})
    netlist.module["netnames"]["check_all"] = {"hide_name": 0, "bits": everything,
                                               "attributes": {"keep": format(1, "032b")}}
    return labels


# Cone of the checks
#
# Request fields that only reach the responses (id, new entry) circle through
# the retry queue and the chains, so they never read as unused. Everything
# outside the cone of the assertions and assumptions is dropped here, bit by
# bit for cells that work on each bit alone.
CHECK_CELLS = ("$assert", "$assume", "$check", "$cover", "$live", "$fair", "$initstate")

# Cells whose output bit i (lane i of a word) reads only lane i of the ports
# listed, and all of the other inputs
LANES = {"$and": "ABY", "$or": "ABY", "$xor": "ABY", "$xnor": "ABY", "$not": "AY", "$pos": "AY",
         "$mux": "ABY", "$bwmux": "ABSY", "$dff": "DQ", "$dffe": "DQ", "$pmux": "ABY", "$bmux": "AY",
         "$demux": "AY"}
WIDTHS = {"A": "A_WIDTH", "B": "B_WIDTH", "Y": "Y_WIDTH"}


def lane_width(cell):
    kind = cell["type"]
    if kind not in LANES:
        return None
    if "WIDTH" in cell["parameters"]:
        width = int(cell["parameters"]["WIDTH"], 2)
    else:
        width = len(cell["connections"]["Y"])
    if kind in ("$and", "$or", "$xor", "$xnor", "$not", "$pos"):
        if any(len(cell["connections"][port]) != width for port in LANES[kind]):
            return None
    return width or None


def cone_of_checks(netlist):
    drivers = {}
    for name, cell in netlist.cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        drivers[bit] = (name, index)
    needed = {}
    work = []

    def need_inputs(cell, lane):
        width = lane_width(cell)
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input":
                continue
            if lane is not None and port in LANES[cell["type"]]:
                bits = bits[lane::width]
            work.extend(bit for bit in bits if isinstance(bit, int))

    for name, cell in netlist.cells.items():
        if cell["type"] in CHECK_CELLS:
            needed[name] = None
            need_inputs(cell, None)
    while work:
        bit = work.pop()
        if bit not in drivers:
            continue
        name, index = drivers[bit]
        cell = netlist.cells[name]
        width = lane_width(cell)
        if width is None:
            if name not in needed:
                needed[name] = None
                need_inputs(cell, None)
            continue
        lanes = needed.setdefault(name, set())
        if index % width not in lanes:
            lanes.add(index % width)
            need_inputs(cell, index % width)

    dropped = 0
    for name in list(netlist.cells):
        cell = netlist.cells[name]
        if name not in needed:
            del netlist.cells[name]
            dropped += 1
            continue
        lanes = needed[name]
        width = lane_width(cell)
        if lanes is None or len(lanes) == width:
            continue
        pins = cell["connections"]
        for port in LANES[cell["type"]]:
            pins[port] = [bit for index, bit in enumerate(pins[port]) if index % width in lanes]
            if port in WIDTHS and WIDTHS[port] in cell["parameters"]:
                cell["parameters"][WIDTHS[port]] = format(len(pins[port]), "032b")
        if "WIDTH" in cell["parameters"]:
            cell["parameters"]["WIDTH"] = format(len(lanes), "032b")
        dropped += 1
    return dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    parser.add_argument("--share", nargs=2, metavar=("GOLDEN", "MUTANT"),
                        help="take the mutant's registers out and check their next values")
    parser.add_argument("--start", default="u_golden.u_invariants.running",
                        help="one-bit net that is high while the copies are compared")
    parser.add_argument("--flag", action="append", default=[], metavar="REGISTER[BIT]=FLAG[BIT]",
                        help="the mutant's bit is the golden bit OR the golden flag register's bit (0 if not given)")
    parser.add_argument("--assume-from", metavar="FILE",
                        help="assertions written in FILE become assumptions")
    parser.add_argument("--expose-checks", metavar="LIST",
                        help="expose each assertion as a net, and write their sources to LIST")
    args = parser.parse_args()

    design = json.load(open(args.source))
    netlist = Netlist(design["modules"][args.top])
    gates = gates_to_enables(netlist)
    print(f"proof_netlist: {gates} clock gates turned into enables")
    if args.assume_from:
        turned = assume_checks(netlist, args.assume_from)
        if turned == 0:
            fail(f"no assertions in {args.assume_from}")
        print(f"proof_netlist: {turned} assertions of {args.assume_from} taken as assumptions")
    if args.share:
        shared = share_state(netlist, *args.share, args.flag, args.start)
        if shared == 0:
            fail("no registers shared")
        values = share_free_values(netlist, *args.share)
        print(f"proof_netlist: {shared} register bits and {values} free bits shared")
    dropped = cone_of_checks(netlist)
    print(f"proof_netlist: {dropped} cells outside the cone of the checks dropped or cut")
    if args.expose_checks:
        labels = expose_checks(netlist)
        with open(args.expose_checks, "w") as listing:
            listing.writelines(f"check_{index} {label}\n" for index, label in enumerate(labels))
        print(f"proof_netlist: {len(labels)} assertions exposed")
    json.dump(design, open(args.target, "w"))


if __name__ == "__main__":
    main()
