#!/usr/bin/env python3
# runs in OpenROAD's Python: openroad -python -exit scripts/check_targets.py ...

import argparse
import collections
import os
import re
import subprocess
import sys

import odb

UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.02
ASPECT = 1.2
ASPECT_TOLERANCE = 0.01
KEEP_OUT_UM = 15
KEEP_OUT_LAYERS = ["M1", "M2", "M3", "M4"]
ROUTING_LAYERS = {"MIN_ROUTING_LAYER": "M2", "MAX_ROUTING_LAYER": "M7"}
SLVT_SHARE = 0.28
RECORD_BITS = 64
FRONT_END_COPIES = 4
CORE_CHAINS = 15

PIN_SIDES = [
    ("imp_*", "west"), ("exp_*", "west"),
    ("dsp*", "east"), ("ret*", "east"),
    ("cfg_*", "south"), ("core_*", "south"), ("scan_*", "south"),
]

STALL_COPY = re.compile(r"stall_q\$")
OPERAND = re.compile(r"^lane\[(\d+)\]\.filter\.(operand_\w+?)(?:\[(\d+)\])?\$")
FIRST_STAGE = re.compile(r"(^|\.)capture(\$|$)")
PHYSICAL_ONLY = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_ANTENNACELL"}

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
    if not passed:
        failures.append(name)


def load(path):
    if not os.path.exists(path):
        raise FileNotFoundError(path)
    db = odb.read_db(odb.dbDatabase.create(), path)
    return db.getChip().getBlock()


def is_cell(inst):
    return inst.getMaster().getType() not in PHYSICAL_ONLY


def unescape(name):
    return name.replace("\\", "")


def overlaps(box, x1, y1, x2, y2):
    return box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1


def touches(box, x1, y1, x2, y2):
    return box.xMin() <= x2 and box.xMax() >= x1 and box.yMin() <= y2 and box.yMax() >= y1


def center(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def check_utilization(floorplan):
    masters = collections.Counter(inst.getMaster().getName() for inst in floorplan.getInsts())
    plain = sum(count for name, count in masters.items() if name.startswith("DFFHQN"))
    scan = sum(count for name, count in masters.items() if name.startswith("SDFH"))
    report("scan_swap", plain == 0 and scan > 0, f"{scan} scan flops and {plain} plain flops in the floorplan")
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in floorplan.getInsts() if is_cell(inst))
    core = floorplan.getCoreArea()
    share = area / (core.dx() * core.dy())
    report("utilization", abs(share - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{share:.1%} after the scan swap (cells and macros over the core; {UTILIZATION:.0%} +/- {UTILIZATION_TOLERANCE:.0%})")


def check_outline(block):
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    report("aspect", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE, f"die {die.dx() / units:.2f} x {die.dy() / units:.2f} um, {aspect:.3f} to 1 (1.2 +/- 1 %)")


def check_keep_out(block):
    die = block.getDieArea()
    x1, y1 = die.xMax() - KEEP_OUT_UM * units, die.yMax() - KEEP_OUT_UM * units
    x2, y2 = die.xMax(), die.yMax()
    inside = [unescape(inst.getName()) for inst in block.getInsts() if overlaps(inst.getBBox(), x1, y1, x2, y2)]
    report("keep_out/cells", not inside, f"{len(inside)} instances in the north-east {KEEP_OUT_UM} um box {inside[:3]}")
    covered = {box.getTechLayer().getName() for box in (one.getBBox() for one in block.getObstructions())
               if box.getTechLayer() is not None and box.xMin() <= x1 and box.yMin() <= y1 and box.xMax() >= x2 and box.yMax() >= y2}
    missing = [layer for layer in KEEP_OUT_LAYERS if layer not in covered]
    report("keep_out/blockages", not missing, f"routing blockages cover the box on {sorted(covered) or 'no layer'}" + (f", not on {missing}" if missing else ""))
    pins = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
            for pin in bterm.getBPins() for box in pin.getBoxes() if touches(box, x1, y1, x2, y2)]
    report("keep_out/pins", not pins, f"{len(pins)} pins on or within the box {pins[:3]}")


def side_of(block, box):
    die = block.getDieArea()
    gaps = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
            "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(gaps, key=gaps.get)


def check_pins(block):
    wrong, unplaced, heights = [], [], collections.defaultdict(list)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = next((side for pattern, side in PIN_SIDES if re.fullmatch(pattern.replace("*", ".*"), name)), None)
        if not bterm.getBPins():
            unplaced.append(name)
            continue
        box = bterm.getBBox()
        if wanted is None or side_of(block, box) != wanted:
            wrong.append(f"{name} ({side_of(block, box)})")
        heights[name[:3]].append(center(box)[1])
    report("pins/sides", not wrong and not unplaced,
           f"{len(wrong)} ports off their side {wrong[:3]}, {len(unplaced)} unplaced {unplaced[:3]}")
    means = {key: sum(values) / len(values) for key, values in heights.items()}
    order = [("imp", "exp"), ("dsp", "ret")]
    misplaced = [f"{upper} below {lower}" for upper, lower in order if means.get(upper, 0) <= means.get(lower, 0)]
    report("pins/order", not misplaced, "import above export and dispatch above return" if not misplaced else ", ".join(misplaced))


# the side of a macro that its signal pins lie on
def pins_face(inst):
    xs = [center(iterm.getBBox())[0] for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
    return "east" if sum(xs) / len(xs) > center(inst.getBBox())[0] else "west"


def check_macros(block):
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_128x64"]
    wrong = [unescape(inst.getName()) for inst in banks if pins_face(inst) != "east"]
    report("macros/position_banks", len(banks) == 2 and not wrong, f"{len(banks)} position banks, facing west: {wrong}")
    pairs = collections.defaultdict(list)
    for inst in block.getInsts():
        if inst.getMaster().getName() == "fakeregfile_64x64":
            pairs[".".join(unescape(inst.getName()).split(".")[:-2])].append(inst)
    apart = []
    for bank, macros in sorted(pairs.items()):
        if len(macros) != 2:
            apart.append(f"{bank} has {len(macros)} macros")
            continue
        for one, other in (macros, reversed(macros)):
            toward = "east" if center(other.getBBox())[0] > center(one.getBBox())[0] else "west"
            if pins_face(one) != toward:
                apart.append(unescape(one.getName()))
    report("macros/force_pairs", len(pairs) == 4 and not apart, f"{len(pairs)} force bank pairs, not facing each other: {apart}")


def check_layers(config):
    output = subprocess.run(["make", "-s", "--no-print-directory", "-f", os.path.join(os.environ["FLOW_HOME"], "Makefile"), f"DESIGN_CONFIG={config}"]
                            + [f"print-{name}" for name in ROUTING_LAYERS], capture_output=True, text=True, check=True).stdout
    found = dict(re.findall(r"^(\w+): (\S*)", output, re.M))
    wrong = [f"{name} = {found.get(name)}" for name, layer in ROUTING_LAYERS.items() if found.get(name) != layer]
    report("routing_layers", not wrong, f"{found}" + (f", wanted {ROUTING_LAYERS}" if wrong else ""))


def check_vt(block, name="slvt_share"):
    flavors = collections.Counter()
    for inst in block.getInsts():
        found = re.search(r"_ASAP7_75t_(L|R|SL)$", inst.getMaster().getName())
        if found and is_cell(inst):
            flavors[found[1]] += 1
    share = flavors["SL"] / max(sum(flavors.values()), 1)
    mix = ", ".join(f"{flavor}VT {flavors[flavor]}" for flavor in ("SL", "L", "R"))
    report(name, 0 < sum(flavors.values()) and share <= SLVT_SHARE,
           f"{share:.1%} of {sum(flavors.values())} cells are SLVT (at most {SLVT_SHARE:.0%}; {mix})")


def damage_vt(block):
    # the bad input of the self-test: LVT and RVT cells swapped to their SLVT
    # flavor, in memory only, until the share is over the bar
    db = block.getDataBase()
    cells = [inst for inst in block.getInsts() if is_cell(inst) and re.search(r"_ASAP7_75t_(L|R|SL)$", inst.getMaster().getName())]
    slvt = sum(inst.getMaster().getName().endswith("_SL") for inst in cells)
    for inst in cells:
        if slvt > (SLVT_SHARE + 0.02) * len(cells):
            break
        name = inst.getMaster().getName()
        if name.endswith("_SL"):
            continue
        other = db.findMaster(re.sub(r"_(L|R)$", "_SL", name))
        if other:
            inst.swapMaster(other)
            slvt += 1


def check_netlist(netlist, lanes):
    text = open(netlist).read()
    flops = [unescape(name) for cell, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M) if cell.startswith(("DFF", "SDF"))]
    copies = [name for name in flops if STALL_COPY.search(name)]
    report("stall_copies", len(copies) == lanes + FRONT_END_COPIES,
           f"{len(copies)} stall copies after synthesis ({lanes} lanes and {FRONT_END_COPIES} front-end units)")
    bits = collections.defaultdict(set)
    for name in flops:
        found = OPERAND.match(name)
        if found:
            bits[int(found[1])].add((found[2], found[3]))
    record = {("operand_record", str(bit)) for bit in range(RECORD_BITS)}
    widths = {len(found) for found in bits.values()}
    short = [lane for lane, found in bits.items() if not record <= found]
    report("operand_registers", sorted(bits) == list(range(lanes)) and len(widths) == 1 and not short,
           f"{len(bits)} lanes with operand registers of {sorted(widths)} bits, record incomplete in lanes {short}")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# the port behind a net, through cells whose masters match through
def source_port(net, through):
    for _ in range(64):
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        iterm = driver(net)
        if iterm is None:
            return None
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if re.match(through, master):
            pin = "CLK" if master.startswith("ICG") else "A"
            net = inst.findITerm(pin).getNet()
        else:
            return None
    return None


# the scan inputs and scan_out gates that a net reaches through buffers, and the ports
def reached(net):
    found, waiting, seen = [], [net], set()
    while waiting:
        net = waiting.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if master.startswith("SDFH") and pin == "SI":
                found.append(inst)
            elif master.startswith("AND2") and pin == "A" and source_port(inst.findITerm("B").getNet(), r"(BUF|HB)") == "scan_en":
                found.append(inst)
            elif re.match(r"(BUF|HB)", master) and pin == "A":
                waiting.append(inst.findITerm("Y").getNet())
        found += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return found


def check_chains(block, chains_file):
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    clocks = {name: source_port(inst.findITerm("CLK").getNet(), r"(BUF|INV|HB|ICG)") for name, inst in flops.items()}
    enables = [name for name, inst in flops.items() if source_port(inst.findITerm("SE").getNet(), r"(BUF|HB)") != "scan_en"]
    report("chains/enable", bool(flops) and not enables, f"{len(enables)} of {len(flops)} scan flops without scan_en on SE {enables[:3]}")
    traced, placed = {}, collections.Counter()
    for chain in range(CORE_CHAINS + 1):
        order, problem = [], None
        bterm = block.findBTerm(f"scan_in[{chain}]")
        stages = reached(bterm.getNet()) if bterm else []
        while not problem:
            if len(stages) != 1 or isinstance(stages[0], str):
                problem = f"chain {chain} forks or breaks after {len(order)} flops"
            elif stages[0].getMaster().getName().startswith("AND2"):
                ends = reached(stages[0].findITerm("Y").getNet())
                if ends != [f"scan_out[{chain}]"]:
                    problem = f"chain {chain} ends on {ends}"
                break
            elif stages[0].getName() in order:
                problem = f"chain {chain} loops"
            else:
                order.append(stages[0].getName())
                stages = [stage for stage in reached(stages[0].findITerm("QN").getNet()) if not isinstance(stage, str)]
        traced[chain] = order
        placed.update(order)
        wanted = "core_clk" if chain < CORE_CHAINS else "cfg_clk"
        foreign = [name for name in order if clocks[name] != wanted]
        report(f"chains/{chain}", not problem and bool(order) and not foreign and not FIRST_STAGE.search(unescape(order[-1])),
               problem or f"{len(order)} flops, {len(foreign)} not on {wanted}, last {unescape(order[-1]) if order else None}")
    loose = [unescape(name) for name in flops if placed[name] != 1]
    report("chains/coverage", not loose, f"{len(loose)} scan flops in no chain or in several {loose[:3]}")
    if chains_file:
        listed, chain = collections.defaultdict(list), None
        for line in open(chains_file):
            words = line.split()
            if words and words[0] == "chain":
                chain = int(words[1])
            elif words:
                listed[chain].append(words[1])
        differ = [chain for chain in traced if [unescape(name) for name in traced[chain]] != [unescape(name) for name in listed[chain]]]
        report("chains/hand_off", not differ, f"{chains_file} matches the database" if not differ else f"differs in chains {differ}")


parser = argparse.ArgumentParser()
parser.add_argument("--floorplan", help="database right after the scan swap")
parser.add_argument("--placed", help="placed and stitched database")
parser.add_argument("--netlist", help="synthesized netlist")
parser.add_argument("--config", help="the flow's config.mk")
parser.add_argument("--rtl", default="rtl/chiemsee_pau.sv", help="top module, for LANES")
parser.add_argument("--chains", help="chain order hand-off file")
parser.add_argument("--final", help="final database: only the Vt mix of the delivered block is checked")
parser.add_argument("--self-test", action="store_true",
                    help="with --final: swap cells of the final database to SLVT in memory, beyond the bar, which must fail")
options = parser.parse_args()

if options.final:
    try:
        final = load(options.final)
        if options.self_test:
            check_vt(final, "slvt_share/final (before the damage)")
            damage_vt(final)
        check_vt(final, "slvt_share/final")
    except Exception as error:
        report("run", False, f"cannot run: {error!r}")
    if options.self_test:
        damaged = failures == ["slvt_share/final"]
        print(f"{'PASS' if damaged else 'FAIL'}  self-test: the damaged copy {'fails' if damaged else 'does not fail alone'} ({failures})")
        print("SLVT SELF-TEST PASS" if damaged else "SLVT SELF-TEST FAIL")
        sys.exit(0 if damaged else 1)
    print("SLVT FAIL" if failures else "SLVT PASS")
    sys.exit(1 if failures else 0)

try:
    missing = [name for name in ("floorplan", "placed", "netlist", "config") if not getattr(options, name)]
    if missing:
        raise ValueError(f"missing arguments {missing}")
    lanes = int(re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)", open(options.rtl).read())[1])
    floorplan = load(options.floorplan)
    placed = load(options.placed)
    units = placed.getDbUnitsPerMicron()
    check_utilization(floorplan)
    check_outline(placed)
    check_keep_out(placed)
    check_pins(placed)
    check_macros(placed)
    check_layers(options.config)
    check_vt(placed)
    check_netlist(options.netlist, lanes)
    check_chains(placed, options.chains)
except Exception as error:
    report("run", False, f"cannot run: {error!r}")

print("TARGETS FAIL" if failures else "TARGETS PASS")
sys.exit(1 if failures else 0)
