import argparse
import re
import sys

import odb

PLAN = {
    "design_utilization": 0.53,  # std cells of all levels with scan, before the tree and repair, plus ten SRAMs
    "utilization_tolerance": 0.015,
    "partition_utilization": (0.53, 0.61),  # each lane and the top strip start near 57%
    "aspect": 2.0,  # top core width over height
    "aspect_tolerance": 0.01,
    "channel_um": 30.0,  # between lanes, and from the lanes to the core's south edge
    "pin_keepout_um": 9.6,  # clear strip along an SRAM's pin edge
    "signal_layers": ("Metal2", "Metal5"),
    "lane_supply_layers": {"Metal1", "Metal5", "TopMetal1"},  # rails, straps and pins; via stacks aside
    "lane_pin_layer": "TopMetal1",
    "top_supply_layers": {"Metal1", "TopMetal1", "TopMetal2"},
}

LANE_PINS = {
    "south": ["clk_adc", "rst_adc_n", "adc_*"],
    "north": ["ctl_*", "bus_*", "cal_*", "out_*", "scan_*"],
}
TOP_PINS = {
    "south": ["adc_*", "chop_*", "clk_adc", "rst_adc_n"],
    "north": ["dec_*"],
    "west": ["cfg_*", "clk_cfg", "rst_cfg_n"],
    "east": ["scan_*"],
}

misses = []


def report(ok, what):
    print(("ok   " if ok else "MISS ") + what)
    if not ok:
        misses.append(what)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return db, block


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def area_um2(block, box):
    return um(block, box.xMax() - box.xMin()) * um(block, box.yMax() - box.yMin())


def cell_area(block):
    """Standard-cell and macro area of a block, in um2."""
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        size = um(block, master.getWidth()) * um(block, master.getHeight())
        if master.isBlock():
            macros += size
        elif not master.isFiller():
            cells += size
    return cells, macros


def config_value(path, name):
    with open(path) as handle:
        for line in handle:
            found = re.match(rf"\s*export\s+{name}\s*\??=\s*(.*?)\s*$", line)
            if found:
                return found.group(1)
    raise SystemExit(f"{path} sets no {name}")


def fnmatch_any(name, patterns):
    return any(re.fullmatch(re.escape(p).replace(r"\*", ".*"), name) for p in patterns)


def pin_edge(block, bterm):
    die = block.getDieArea()
    edges = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            distances = {
                "south": box.yMin() - die.yMin(),
                "north": die.yMax() - box.yMax(),
                "west": box.xMin() - die.xMin(),
                "east": die.xMax() - box.xMax(),
            }
            edges.add(min(distances, key=distances.get))
    return edges


def check_pins(block, plan, level):
    for edge, patterns in plan.items():
        wrong = []
        count = 0
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND") or not fnmatch_any(bterm.getName(), patterns):
                continue
            count += 1
            if pin_edge(block, bterm) != {edge}:
                wrong.append(bterm.getName())
        report(count > 0 and not wrong,
               f"{level}: {count} pins of {' '.join(patterns)} on the {edge} edge"
               + (f", not so: {' '.join(wrong[:6])}" if wrong else ""))


def signal_pin_layers(block, level):
    low, high = PLAN["signal_layers"]
    tech = block.getDb().getTech()
    lowest = tech.findLayer(low).getRoutingLevel()
    highest = tech.findLayer(high).getRoutingLevel()
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                level_number = box.getTechLayer().getRoutingLevel()
                if not lowest <= level_number <= highest:
                    wrong.append(bterm.getName())
    report(not wrong, f"{level}: signal pins on {low} to {high}" + (f", not so: {wrong[:6]}" if wrong else ""))


def supply_layers(block, level, allowed, pin_layer=None):
    used = set()
    pins = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia() and wire.getWireShapeType() in ("STRIPE", "FOLLOWPIN", "RING"):
                    used.add(wire.getTechLayer().getName())
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    pins.add(box.getTechLayer().getName())
    report(used and used <= allowed, f"{level}: supply straps on {' '.join(sorted(used))} (plan: {' '.join(sorted(allowed))})")
    if pin_layer:
        report(pins == {pin_layer}, f"{level}: supply pins on {' '.join(sorted(pins))} (plan: {pin_layer})")


def routing_settings(config, level):
    low, high = PLAN["signal_layers"]
    got = (config_value(config, "MIN_ROUTING_LAYER"), config_value(config, "MAX_ROUTING_LAYER"))
    report(got == (low, high), f"{level}: flow routes signals on {got[0]} to {got[1]}")


def signal_pin_centre(inst):
    """Mean position of a macro's signal pins, in the placed frame."""
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = iterm.getBBox()
        xs.append((box.xMin() + box.xMax()) / 2)
        ys.append((box.yMin() + box.yMax()) / 2)
    return sum(xs) / len(xs), sum(ys) / len(ys)


def facing(block, inst):
    box = inst.getBBox()
    x, y = signal_pin_centre(inst)
    distances = {"west": x - box.xMin(), "east": box.xMax() - x, "south": y - box.yMin(), "north": box.yMax() - y}
    return min(distances, key=distances.get)


def macros(block, pattern):
    return [inst for inst in block.getInsts()
            if inst.getMaster().isBlock() and re.fullmatch(pattern, inst.getMaster().getName())]


def keepout_clear(block, inst, side):
    """Width of hard blockage along one side of a macro, and the std cells standing in it."""
    box = inst.getBBox()
    width = 0
    for blockage in block.getBlockages():
        shape = blockage.getBBox()
        if blockage.isSoft() or shape.yMax() < box.yMax() - 1 or shape.yMin() > box.yMin():
            continue
        if side == "east" and shape.xMin() <= box.xMax() and shape.xMax() > box.xMax():
            width = max(width, shape.xMax() - box.xMax())
        if side == "west" and shape.xMax() >= box.xMin() and shape.xMin() < box.xMin():
            width = max(width, box.xMin() - shape.xMin())
    lo = box.xMax() if side == "east" else box.xMin() - width
    hi = lo + width
    intruders = []
    for other in block.getInsts():
        if other.getMaster().isBlock() or not other.isPlaced():
            continue
        other_box = other.getBBox()
        if other_box.xMax() > lo and other_box.xMin() < hi and other_box.yMax() > box.yMin() and other_box.yMin() < box.yMax():
            intruders.append(other.getName())
    return um(block, width), intruders


def check_lane(path, floorplan_path, config):
    db, block = load(path)
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    print(f"lane {path}: die {um(block, block.getDieArea().dx()):.2f} x {um(block, block.getDieArea().dy()):.2f} um, "
          f"core {um(block, core.dx()):.2f} x {um(block, core.dy()):.2f} um")

    _, start = load(floorplan_path)
    cells, sram = cell_area(start)
    utilization = (cells + sram) / area_um2(start, start.getCoreArea())
    low, high = PLAN["partition_utilization"]
    report(low <= utilization <= high,
           f"lane utilization {utilization:.1%} before the tree and repair ({cells:.0f} um2 cells with scan, {sram:.0f} um2 SRAM)")

    for name, pattern, side in (("ring", r"RM_IHPSG13_1P_256x64.*", "west"), ("table", r"RM_IHPSG13_1P_64x64.*", "east")):
        found = macros(block, pattern)
        report(len(found) == 1, f"lane {name}: one instance of {pattern}")
        if len(found) != 1:
            continue
        inst = found[0]
        box = inst.getBBox()
        edge_gap = box.xMin() - core.xMin() if side == "west" else core.xMax() - box.xMax()
        report(inst.getOrient() in ("R90", "R270", "MXR90", "MYR90"), f"lane {name} turned a quarter turn ({inst.getOrient()})")
        report(0 <= edge_gap <= dbu, f"lane {name} against the core's {side} edge (gap {um(block, edge_gap):.2f} um)")
        inward = "east" if side == "west" else "west"
        report(facing(block, inst) == inward, f"lane {name} pin edge faces {facing(block, inst)} (plan: {inward})")
        width, intruders = keepout_clear(block, inst, inward)
        report(width >= PLAN["pin_keepout_um"] and not intruders,
               f"lane {name} keep-out {width:.1f} um along its pin edge, {len(intruders)} cells in it")

    check_pins(block, LANE_PINS, "lane")
    signal_pin_layers(block, "lane")
    supply_layers(block, "lane", PLAN["lane_supply_layers"], PLAN["lane_pin_layer"])
    routing_settings(config, "lane")
    check_chains(block, "lane", 4)
    return cells, sram


def next_scan_flop(net, seen):
    """The scan flop whose SCD the net reaches, through buffers and delay cells."""
    frontier = [net]
    for _ in range(8):
        following = []
        for current in frontier:
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if iterm.getMTerm().getName() == "SCD" and inst.getName() not in seen:
                    return inst
                if inst.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_dly")):
                    output = inst.findITerm("X").getNet()
                    if output is not None:
                        following.append(output)
        frontier = following
    return None


def trace_chain(block, start_net):
    """Scan flops met from a net along SCD -> Q."""
    seen = set()
    flop = next_scan_flop(start_net, seen)
    while flop is not None:
        seen.add(flop.getName())
        flop = next_scan_flop(flop.findITerm("Q").getNet(), seen)
    return len(seen)


def check_chains(block, level, count, first=0):
    unstitched = [inst.getName() for inst in block.getInsts()
                  if inst.findITerm("SCD") is not None and inst.findITerm("SCD").getNet() is None]
    report(not unstitched, f"{level}: every scan flop on a chain ({len(unstitched)} left over)")
    lengths = []
    for chain in range(first, first + count):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        lengths.append(trace_chain(block, bterm.getNet()) if bterm else 0)
    report(all(lengths), f"{level}: chains {first} to {first + count - 1} hold {lengths} flops")


def check_top(path, floorplan_path, config, lane_cells, lane_sram):
    db, block = load(path)
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    width, height = um(block, core.dx()), um(block, core.dy())
    print(f"top {path}: core {width:.2f} x {height:.2f} um")
    report(abs(width / height - PLAN["aspect"]) <= PLAN["aspect"] * PLAN["aspect_tolerance"],
           f"top outline W/H = {width / height:.3f} (plan: {PLAN['aspect']})")

    _, start = load(floorplan_path)
    cells, macro_area = cell_area(start)
    lanes = macros(start, "cal_lane")
    top_sram = macro_area - sum(um(start, inst.getMaster().getWidth()) * um(start, inst.getMaster().getHeight()) for inst in lanes)
    design = (cells + top_sram + len(lanes) * (lane_cells + lane_sram)) / area_um2(start, start.getCoreArea())
    report(abs(design - PLAN["design_utilization"]) <= PLAN["utilization_tolerance"],
           f"design utilization {design:.1%} over the top core (plan: {PLAN['design_utilization']:.0%})")

    placed = sorted(macros(block, "cal_lane"), key=lambda inst: inst.getName())
    report(len(placed) == 4, f"top: four lanes ({len(placed)} found)")
    boxes = [inst.getBBox() for inst in placed]
    order = sorted(range(len(boxes)), key=lambda index: boxes[index].xMin())
    report(order == list(range(len(boxes))), "top: lanes 0 to 3 from west to east")
    channels = [um(block, boxes[order[i + 1]].xMin() - boxes[order[i]].xMax()) for i in range(len(boxes) - 1)]
    south = [um(block, box.yMin() - core.yMin()) for box in boxes]
    report(all(0 <= gap <= PLAN["channel_um"] for gap in channels), f"top: channels between lanes {channels} um")
    report(all(0 <= gap <= PLAN["channel_um"] for gap in south), f"top: south margin {south} um")
    report(all(inst.getOrient() == "R0" for inst in placed), "top: lanes unturned (R0)")

    for index, box in enumerate(boxes):
        names = [f"adc_sample[{12 * index + bit}]" for bit in range(12)] + [f"adc_sign[{index}]", f"chop_sign[{index}]"]
        outside = []
        for name in names:
            bterm = block.findBTerm(name)
            for bpin in bterm.getBPins() if bterm else []:
                pin_box = bpin.getBBox()
                if pin_box.xMin() < box.xMin() or pin_box.xMax() > box.xMax():
                    outside.append(name)
        report(not outside, f"top: lane {index} pin group below lane {index}" + (f", not so: {outside[:4]}" if outside else ""))

    region = block.findRegion("VDD_EQ")
    report(region is not None, "top: VDD_EQ region")
    if region is not None:
        fence = region.getBoundaries()[0]
        for name, pattern, inside in (("estimate ring", r"RM_IHPSG13_1P_256x64.*", True),
                                      ("coefficient table", r"RM_IHPSG13_1P_64x64.*", False)):
            found = macros(block, pattern)
            box = found[0].getBBox() if found else None
            within = box is not None and (fence.xMin() <= box.xMin() and box.xMax() <= fence.xMax()
                                          and fence.yMin() <= box.yMin() and box.yMax() <= fence.yMax())
            report(len(found) == 1 and within == inside,
                   f"top: {name} {'inside' if inside else 'outside'} the VDD_EQ region, pin edge facing "
                   f"{facing(block, found[0]) if found else 'nothing'}")

    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            report(core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin()
                   and box.yMax() <= core.yMax(), f"top: {inst.getName()} inside the core")

    check_pins(block, TOP_PINS, "top")
    signal_pin_layers(block, "top")
    supply_layers(block, "top", PLAN["top_supply_layers"])
    routing_settings(config, "top")
    # Chains are stitched after global placement, so a floorplan database has none yet.
    scan_inputs = [inst.findITerm("SCD") for inst in block.getInsts() if inst.findITerm("SCD") is not None]
    if any(iterm.getNet() is not None for iterm in scan_inputs):
        check_chains(block, "top", 5, first=16)
    else:
        print(f"note top: {len(scan_inputs)} scan flops, chains not stitched in this database")


def main():
    parser = argparse.ArgumentParser()
    base = "build/results/ihp-sg13g2/{}/base/"
    parser.add_argument("--lane", default=base.format("cal_lane") + "3_6_place_repair_timing.odb")
    parser.add_argument("--lane-floorplan", default=base.format("cal_lane") + "2_1_floorplan.odb")
    parser.add_argument("--top", default=base.format("accordion_cal") + "3_6_place_repair_timing.odb")
    parser.add_argument("--top-floorplan", default=base.format("accordion_cal") + "2_1_floorplan.odb")
    parser.add_argument("--lane-only", action="store_true")
    args = parser.parse_args()

    lane_cells, lane_sram = check_lane(args.lane, args.lane_floorplan, "flow/cal_lane/config.mk")
    if not args.lane_only:
        check_top(args.top, args.top_floorplan, "flow/accordion_cal/config.mk", lane_cells, lane_sram)

    print(f"FLOORPLAN {'FAIL' if misses else 'PASS'}: {len(misses)} misses")
    sys.exit(1 if misses else 0)


main()
