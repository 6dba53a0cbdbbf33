import os
import re
import sys
import tomllib
from pathlib import Path

import odb
from openroad import Design, Tech

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LEFS = ["lef/asap7_tech_1x_201209.lef", "lef/asap7sc7p5t_28_L_1x_220121a.lef",
        "lef/asap7sc7p5t_28_SL_1x_220121a.lef", "lef/asap7sc7p5t_28_R_1x_220121a.lef",
        "lef/fakeram_256x64.lef", "lef/fakeram_256x128.lef"]

# final-revision utilization targets, which the base must not pass
UTILIZATION_PCT = {"lpe_lane": 55.0, "lpe_editor": 52.0}
SLVT_PCT = 35.0
CHANNEL_UM = 12.0
KEEP_OUT_UM = 35.0
OUTPUT_BUFFER_UM = 10.0

# pin edges and layers, by interface
PIN_SIDES = {
    "lpe_lane": [
        (r"hdr_", "east", {"M4"}),
        (r"desc_|cfg_|core_clk$|rst_n$|scan_", "south", {"M5"}),
    ],
    "lpe_editor": [
        (r"hdr\d_|pb\d_|cfg_|core_clk$|rst_n$|scan_", "west", {"M4", "M6"}),
        (r"mac\d_", "east", {"M4", "M6"}),
    ],
    "bootes_lpe": [
        (r"desc\d_|pb\d_", "west", {"M4", "M6"}),
        (r"mac\d_", "east", {"M4", "M6"}),
        (r"ring_|scan_|core_clk$|core_rst_n$", "south", {"M5", "M7"}),
    ],
}

# tall banks at the west end, where the lane's east-west wiring can pass beside them
LANE_MACROS = [("fakeram_256x128", "MY"), ("fakeram_256x128", "R0"), ("fakeram_256x128", "R180"),
               ("fakeram_256x64", "MY"), ("fakeram_256x64", "R0"), ("fakeram_256x64", "MY"), ("fakeram_256x64", "R0")]
TOP_BLOCKS = {"u_lane0": "R0", "u_lane1": "R0", "u_lane2": "MX", "u_lane3": "MX", "u_editor": "R0"}
TOP_CHAINS = 12


class Report:
    """Items listed in signoff/pending as floorplan_LEVEL_ITEM stay open, unless --strict; a listed item that passes is a stale row."""

    def __init__(self, level, strict):
        self.level = level
        self.failed = []
        pending = ROOT / "signoff" / "pending"
        rows = pending.read_text().splitlines() if pending.exists() and not strict else []
        self.pending = {row.split()[0] for row in rows if row.strip() and not row.startswith("#")}

    def item(self, name, passed, detail):
        key = f"floorplan_{self.level}_{name}"
        if key in self.pending:
            word = "STALE" if passed else "OPEN"
            passed = not passed
        else:
            word = "PASS" if passed else "FAIL"
        print(f"{word:5} {name}: {detail}")
        if not passed:
            self.failed.append(name)

    def finish(self):
        verdict = "FAIL" if self.failed else "PASS"
        print(f"FLOORPLAN {verdict} {self.level}" + (f": {', '.join(self.failed)}" if self.failed else ""))
        return 1 if self.failed else 0


def flow_settings(level):
    settings = {}
    for line in (ROOT / "flow" / level / "config.mk").read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match[1]] = match[2].strip()
    return settings


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match[1]) if match else 0


def box_um(box, dbu):
    return [value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def is_filler(master):
    return master.getName().startswith(("FILLER", "DECAP"))


def is_flop(master):
    return master.getName().startswith(("SDF", "DFF"))


def check_utilization(report, block, level, dbu):
    core = box_um(block.getCoreArea(), dbu)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if core_area <= 0:
        return report.item("utilization", False, "the layout has no rows")
    placed = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_filler(master):
            placed += master.getWidth() * master.getHeight() / dbu / dbu
    utilization = 100.0 * placed / core_area
    target = UTILIZATION_PCT.get(level)
    if target is None:
        return report.item("utilization", True, f"{utilization:.1f}% of {core_area:.0f} um2 (no target at this level)")
    report.item("utilization", utilization <= target, f"{utilization:.1f}% of {core_area:.0f} um2, target {target:.0f}% with the final RTL")


def check_vt(report, block):
    cells = [inst.getMaster().getName() for inst in block.getInsts()
             if inst.getMaster().getType() == "CORE" and not is_filler(inst.getMaster())]
    slvt = sum(1 for name in cells if name.endswith("_SL"))
    share = 100.0 * slvt / max(len(cells), 1)
    report.item("vt_mix", share <= SLVT_PCT, f"SLVT {share:.1f}% of {len(cells)} cells, at most {SLVT_PCT:.0f}%")


def pin_edge(box, die, tolerance):
    centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    distances = {"west": centre_x - die[0], "east": die[2] - centre_x, "south": centre_y - die[1], "north": die[3] - centre_y}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= tolerance else "inside"


def check_pins(report, block, level, dbu):
    die = box_um(block.getDieArea(), dbu)
    wrong, unplaced, total = [], [], 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        total += 1
        rule = next((rule for rule in PIN_SIDES[level] if re.match(rule[0], name)), None)
        pins = list(bterm.getBPins())
        if not pins or not any(pin.getPlacementStatus() != "NONE" for pin in pins):
            unplaced.append(name)
            continue
        for pin in pins:
            for shape in pin.getBoxes():
                layer = shape.getTechLayer().getName()
                edge = pin_edge(box_um(shape, dbu), die, 1.0)
                if rule is None or edge != rule[1] or layer not in rule[2]:
                    wanted = f"{rule[1]} on {'/'.join(sorted(rule[2]))}" if rule else "no interface"
                    wrong.append(f"{name} ({edge}, {layer}; wanted {wanted})")
    report.item("pins/placed", not unplaced, f"{total - len(unplaced)} of {total} placed" + (f"; not placed: {', '.join(unplaced[:5])}" if unplaced else ""))
    report.item("pins/sides", not wrong, f"{total} signal pins checked" + (f"; {len(wrong)} wrong, such as {', '.join(wrong[:5])}" if wrong else ""))


def check_lane_macros(report, block, dbu):
    core = box_um(block.getCoreArea(), dbu)
    macros = sorted((inst for inst in block.getInsts() if inst.isBlock()), key=lambda inst: inst.getBBox().xMin())
    found = [(inst.getMaster().getName(), inst.getOrient()) for inst in macros]
    listed = ", ".join(f"{name} {orient}" for name, orient in found)
    report.item("macros/order", found == LANE_MACROS, f"west to east {listed}" if found == LANE_MACROS
                else f"west to east {listed}; wanted {', '.join(f'{name} {orient}' for name, orient in LANE_MACROS)}")
    away = [inst.getName() for inst in macros if abs(box_um(inst.getBBox(), dbu)[3] - core[3]) > 0.5]
    report.item("macros/outer_edge", not away, "every macro flush with the core's outer edge" if not away else f"away from it: {', '.join(away)}")
    loose = [inst.getName() for inst in macros if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    report.item("macros/fixed", not loose, "placed as fixed" if not loose else f"free to move: {', '.join(loose)}")


def check_macros_legal(report, block, dbu):
    core = box_um(block.getCoreArea(), dbu)
    grid = block.getTech().getManufacturingGrid() or 1
    macros = [inst for inst in block.getInsts() if inst.isBlock()]
    problems = []
    for inst in macros:
        box = box_um(inst.getBBox(), dbu)
        x, y = inst.getLocation()
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            problems.append(f"{inst.getName()} outside the core")
        if x % grid or y % grid:
            problems.append(f"{inst.getName()} off the {grid / dbu:g} um grid")
    for i, first in enumerate(macros):
        for second in macros[i + 1:]:
            if overlaps(box_um(first.getBBox(), dbu), box_um(second.getBBox(), dbu)):
                problems.append(f"{first.getName()} overlaps {second.getName()}")
    report.item("macros/legal", not problems, f"{len(macros)} macros inside the core, on the grid, apart" if not problems else "; ".join(problems[:5]))


def check_supplies(report, block):
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") and (iterm.getNet() is None or iterm.getNet().getSigType() not in ("POWER", "GROUND")):
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report.item("supplies", not loose, "every supply pin is on a supply net" if not loose else f"{len(loose)} supply pins unconnected, such as {', '.join(loose[:3])}")


def check_top_blocks(report, block, dbu):
    wrong = []
    boxes = {}
    for name, orient in TOP_BLOCKS.items():
        inst = block.findInst(name)
        if inst is None:
            wrong.append(f"{name} missing")
            continue
        boxes[name] = box_um(inst.getBBox(), dbu)
        if inst.getOrient() != orient:
            wrong.append(f"{name} {inst.getOrient()}, wanted {orient}")
    report.item("macros/orientation", not wrong, ", ".join(f"{name} {orient}" for name, orient in TOP_BLOCKS.items()) if not wrong else "; ".join(wrong))
    gaps = []
    for west, east in (("u_lane0", "u_lane1"), ("u_lane2", "u_lane3"), ("u_lane1", "u_editor"), ("u_lane3", "u_editor")):
        if west in boxes and east in boxes:
            gaps.append((f"{west}-{east}", boxes[east][0] - boxes[west][2]))
    over = [f"{name} {gap:.1f} um" for name, gap in gaps if gap > CHANNEL_UM or gap < 0]
    report.item("channels", bool(gaps) and not over, ", ".join(f"{name} {gap:.1f} um" for name, gap in gaps) + f" (at most {CHANNEL_UM:.0f} um)")
    die = box_um(block.getDieArea(), dbu)
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    report.item("outline", abs(ratio - 2.0) <= 0.02, f"{die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, aspect {ratio:.3f} (2:1)")


def check_keep_out(report, block, dbu):
    die = box_um(block.getDieArea(), dbu)
    region = [die[2] - KEEP_OUT_UM, die[1], die[2], die[1] + KEEP_OUT_UM]
    inside = [inst.getName() for inst in block.getInsts() if overlaps(box_um(inst.getBBox(), dbu), region)]
    pins = [bterm.getName() for bterm in block.getBTerms() for pin in bterm.getBPins() for shape in pin.getBoxes()
            if overlaps(box_um(shape, dbu), [region[0] - 0.5, region[1] - 0.5, region[2] + 0.5, region[3] + 0.5])]
    wires = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if overlaps(box_um(shape, dbu), region):
                    wires.add(net.getName())
    found = inside[:3] + pins[:3] + sorted(wires)[:3]
    report.item("keep_out", not found, f"{KEEP_OUT_UM:.0f} x {KEEP_OUT_UM:.0f} um at the south-east corner is empty"
                if not found else f"{len(inside)} cells, {len(pins)} pins, {len(wires)} supply nets in it, such as {', '.join(found)}")


def check_layers(report, block, level, settings, dbu):
    limits = tomllib.loads((ROOT / "signoff" / f"{level}.limits.toml").read_text()).get("routing", {})
    top, supply = layer_number(limits.get("top_layer")), layer_number(limits.get("top_supply_layer"))
    flow_top = layer_number(settings.get("MAX_ROUTING_LAYER"))
    report.item("layers/flow", 0 < flow_top <= top, f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}, limit {limits.get('top_layer')}")
    high_pins = sorted({bterm.getName() for bterm in block.getBTerms() for pin in bterm.getBPins() for shape in pin.getBoxes()
                        if layer_number(shape.getTechLayer().getName()) > (supply if bterm.getSigType() in ("POWER", "GROUND") else top)})
    report.item("layers/pins", not high_pins, f"pins within {limits.get('top_layer')}, supply pins within {limits.get('top_supply_layer')}"
                if not high_pins else f"above the limit: {', '.join(high_pins[:5])}")
    high_wires = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.getTechLayer() is not None and layer_number(shape.getTechLayer().getName()) > supply:
                    high_wires.add(shape.getTechLayer().getName())
    report.item("layers/grid", not high_wires, f"supply straps within {limits.get('top_supply_layer')}"
                if not high_wires else f"straps on {', '.join(sorted(high_wires))}")


def clock_root(iterm, depth=0):
    net = iterm.getNet()
    if net is None or depth > 20:
        return None
    for bterm in net.getBTerms():
        return bterm.getName()
    for driver in net.getITerms():
        if driver.isOutputSignal():
            inst = driver.getInst()
            name = inst.getMaster().getName()
            source = "CLK" if name.startswith("ICG") else "A"
            upstream = inst.findITerm(source)
            return clock_root(upstream, depth + 1) if upstream else None
    return None


def feeds_chain(net, depth=0):
    """Whether a net reaches a scan input, a partition's scan input or a scan output port,
    also through buffers and inverter pairs in series, as repair and hold fixing leave
    them. Repair may hang a scan input on a functional inverter pair of the same polarity."""
    if net is None or depth > 16:
        return False
    if any(bterm.getName().startswith("scan_out") for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master, pin = iterm.getInst().getMaster(), iterm.getMTerm().getName()
        if pin == "SI" or (master.isBlock() and pin.startswith("scan_in")):
            return True
        if master.getName().startswith(("BUF", "INV", "CKINV", "HB")) and any(feeds_chain(out, depth + 1) for out in outputs(iterm.getInst())):
            return True
    return False


def outputs(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]


def trace_chain(block, start):
    """The scan flops from a scan_in port to the scan_out port that ends the chain."""
    flops, seen = [], set()
    frontier = [block.findBTerm(start).getNet()]
    while frontier:
        net = frontier.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getName().startswith("scan_out"):
                return flops, bterm.getName()
        for load in net.getITerms():
            if not load.isInputSignal():
                continue
            inst, pin = load.getInst(), load.getMTerm().getName()
            master = inst.getMaster()
            if master.isBlock() and pin.startswith("scan_in"):
                frontier.append(inst.findITerm(pin.replace("scan_in", "scan_out")).getNet())
            elif is_flop(master) and pin == "SI":
                flops.append(inst)
                frontier.extend(outputs(inst))
            elif master.getName().startswith(("BUF", "INV", "CKINV", "HB")):
                # scan buffers only, not the flop's own functional inverter
                frontier.extend(net for net in outputs(inst) if feeds_chain(net))
    return flops, None


def clock_group(flop):
    """The clock gate above a flop, or for an ungated flop its own clock net."""
    net = flop.findITerm("CLK").getNet()
    own = net.getName() if net else None
    for _ in range(30):
        if net is None or net.getBTerms():
            return own
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return own
        inst = drivers[0].getInst()
        if inst.getMaster().getName().startswith("ICG"):
            return inst.getName()
        upstream = inst.findITerm("A")
        net = upstream.getNet() if upstream else None
    return own


def center_um(box, dbu):
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def gap_um(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def check_chain_order(report, block, level, dbu, traced):
    """Flops under one clock gate (or one ungated clock net) are consecutive in a chain,
    and a chain ends at its flop nearest its scan output, not on a synchronizer's first stage."""
    split, far = [], []
    for start, (flops, end) in traced.items():
        runs = []
        for flop in flops:
            group = clock_group(flop)
            if not runs or runs[-1] != group:
                runs.append(group)
        repeated = sorted({group for group in runs if runs.count(group) > 1})
        if repeated:
            split.append(f"{start} returns to {len(repeated)} groups, such as {repeated[0]}")
        if not flops or end is None:
            continue
        pin = center_um(block.findBTerm(end).getBBox(), dbu)
        allowed = [flop for flop in flops if not re.search(r"\.stage1\b", flop.getName())]
        nearest = min(gap_um(center_um(flop.getBBox(), dbu), pin) for flop in allowed)
        last = gap_um(center_um(flops[-1].getBBox(), dbu), pin)
        if last > nearest + 1.0:
            far.append(f"{start} ends {last:.1f} um from {end}, its nearest flop is {nearest:.1f} um")
    groups = sum(len({clock_group(flop) for flop in flops}) for flops, _ in traced.values())
    report.item("chains/order", not split, f"{groups} clock groups, each walked in one run" if not split else "; ".join(split[:3]))
    report.item("chains/end", not far, f"{len(traced)} chains end at their flop nearest the output" if not far else "; ".join(far[:3]))


def check_output_buffers(report, block, level, dbu):
    """Every output of a partition is driven by a buffer within a few microns of its pin."""
    unbuffered = []
    outputs_seen = 0
    for bterm in block.getBTerms():
        if bterm.getIoType() != "OUTPUT" or bterm.getNet() is None:
            continue
        outputs_seen += 1
        drivers = [iterm for iterm in bterm.getNet().getITerms() if iterm.isOutputSignal()]
        pin = center_um(bterm.getBBox(), dbu)
        if not drivers or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            unbuffered.append(f"{bterm.getName()} has no buffer")
            continue
        gap = gap_um(center_um(drivers[0].getInst().getBBox(), dbu), pin)
        if gap > OUTPUT_BUFFER_UM:
            unbuffered.append(f"{bterm.getName()} buffer {gap:.1f} um from its pin")
    report.item("outputs/buffered", not unbuffered and outputs_seen > 0,
                f"{outputs_seen} outputs, each with a buffer within {OUTPUT_BUFFER_UM} um" if not unbuffered
                else f"{len(unbuffered)} outputs: " + "; ".join(unbuffered[:3]))


def check_chains(report, block, level):
    chains = sorted((bterm.getName() for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")),
                    key=lambda name: int(re.search(r"\d+", name)[0]))
    if level == "bootes_lpe":
        report.item("chains/count", len(chains) == TOP_CHAINS, f"{len(chains)} scan inputs, {TOP_CHAINS} planned")
    on_chain, problems, lengths, traced = set(), [], [], {}
    for start in chains:
        flops, end = trace_chain(block, start)
        traced[start] = (flops, end)
        wanted = start.replace("scan_in", "scan_out")
        lengths.append(f"{start} {len(flops)}")
        if end != wanted:
            problems.append(f"{start} ends at {end or 'nothing'}")
        roots = {clock_root(flop.findITerm("CLK")) for flop in flops}
        if len(roots) > 1:
            problems.append(f"{start} mixes clocks {', '.join(sorted(str(root) for root in roots))}")
        if flops and re.search(r"sync.*stage1", flops[-1].getName()):
            problems.append(f"{start} ends on a synchronizer's first stage, {flops[-1].getName()}")
        on_chain.update(flop.getName() for flop in flops)
    report.item("chains/stitched", not problems, ", ".join(lengths) if not problems else "; ".join(problems))
    flops = [inst for inst in block.getInsts() if is_flop(inst.getMaster())]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
    report.item("chains/scan_flops", not plain, f"{len(flops)} flops, all scan flops" if not plain else f"{len(plain)} of {len(flops)} flops have no scan input, such as {plain[0]}")
    off = [inst.getName() for inst in flops if inst.getName() not in on_chain]
    report.item("chains/full_scan", not off, f"{len(on_chain)} flops on chains" if not off else f"{len(off)} flops on no chain, such as {', '.join(off[:3])}")
    return traced


def main():
    arguments = [word for word in sys.argv[1:] if word != "--strict"]
    if len(arguments) != 2:
        print("usage: openroad -python -exit scripts/check_floorplan.py LEVEL PLACED.def [--strict]", file=sys.stderr)
        return 2
    level, def_file = arguments
    if level not in PIN_SIDES:
        print(f"unknown level {level}", file=sys.stderr)
        return 2
    tech = Tech()
    for lef in LEFS:
        tech.readLef(str(PLATFORM / lef))
    if level == "bootes_lpe":
        for partition in ("lpe_lane", "lpe_editor"):
            tech.readLef(str(ROOT / "build" / "views" / f"{partition}.lef"))
    design = Design(tech)
    design.readDef(def_file)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    settings = flow_settings(level)
    report = Report(level, "--strict" in sys.argv)

    check_utilization(report, block, level, dbu)
    check_vt(report, block)
    check_pins(report, block, level, dbu)
    if level == "lpe_lane":
        check_lane_macros(report, block, dbu)
    if level == "bootes_lpe":
        check_top_blocks(report, block, dbu)
        check_keep_out(report, block, dbu)
    check_macros_legal(report, block, dbu)
    check_supplies(report, block)
    check_layers(report, block, level, settings, dbu)
    traced = check_chains(report, block, level)
    check_chain_order(report, block, level, dbu, traced)
    if level != "bootes_lpe":
        check_output_buffers(report, block, level, dbu)
    return report.finish()


sys.exit(main())
