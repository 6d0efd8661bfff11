import argparse
import sys
from collections import Counter

import odb

SWITCHED = "VDD_EQ"
ALWAYS_ON = "VDD"
CLAMP_PREFIX = "u_eq_clamp/"
CLAMP_GATES = ("sg13g2_and2_", "sg13g2_nand2_")
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")

misses = []


def report(ok, what, details=()):
    print(("ok   " if ok else "MISS ") + what)
    for line in details:
        print("     " + line)
    if not ok:
        misses.append(what)


def supply(inst):
    """The power net of a cell, 'mixed' when its power pins disagree, 'none' without power pins."""
    nets = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() == "POWER":
            net = iterm.getNet()
            nets.add(net.getName() if net is not None else "unconnected")
    if not nets:
        return "none"
    return nets.pop() if len(nets) == 1 else "mixed"


def kind(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        return "macro"
    if master.getType() == "CORE_ANTENNACELL":
        return "diode"
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.isFiller():
        return "fill or tap"
    if master.findMTerm("SCD") is not None or name.startswith("sg13g2_df"):
        return "flop"
    if name.startswith(BUFFERS):
        return "buffer"
    return "logic"


def signal_nets(block):
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        yield net


def driver_of(net):
    """('cell', inst) or ('port', name), or None for an undriven net."""
    iterm = net.getFirstOutput()
    if iterm is not None:
        return "cell", iterm.getInst()
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return "port", bterm.getName()
    return None


def driver_supply(net, supplies):
    found = driver_of(net)
    if found is None:
        return None
    if found[0] == "port":
        return ALWAYS_ON
    return supplies[found[1].getId()]


def enable_source(net, path):
    """Walks a clamp's enable back through buffers and inverters to the cell that forms it."""
    for _ in range(64):
        found = driver_of(net)
        if found is None or found[0] == "port":
            return found[1] if found else "undriven " + net.getName()
        inst = found[1]
        path.append(inst)
        if not inst.getMaster().getName().startswith(BUFFERS):
            return inst.getName()
        net = inst.findITerm("A").getNet()
    return "too deep"


def fan_in(inst):
    """Registers and ports within two gates of a cell's inputs."""
    sources = set()
    frontier = [inst]
    for _ in range(3):
        following = []
        for cell in frontier:
            for iterm in cell.getITerms():
                if not iterm.isInputSignal() or iterm.getNet() is None:
                    continue
                found = driver_of(iterm.getNet())
                if found is None:
                    continue
                if found[0] == "port":
                    sources.add(found[1])
                elif found[1].getMaster().findMTerm("D") is not None:
                    sources.add(found[1].getName())
                else:
                    following.append(found[1])
        frontier = following
    return sorted(sources)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    print(f"database {args.odb}, block {block.getName()}, {len(block.getInsts())} instances")
    insts = list(block.getInsts())
    supplies = {inst.getId(): supply(inst) for inst in insts}
    report(block.findNet(SWITCHED) is not None, f"net {SWITCHED} exists")

    # SUPPLY OF EVERY CELL
    odd = Counter((supplies[inst.getId()], kind(inst)) for inst in insts
                  if supplies[inst.getId()] not in (SWITCHED, ALWAYS_ON))
    report(not odd, f"every cell is supplied from {ALWAYS_ON} or {SWITCHED}"
                    + "".join(f", {n} {k} cells on {s}" for (s, k), n in sorted(odd.items())))

    # ISOLATION
    # A net that a VDD_EQ cell drives may leave the domain only at clamp gates on VDD, with no cell in
    # between. A load whose supply is not connected counts as outside the domain.
    crossing = 0
    switched_nets = 0
    clamps = {}
    sources = Counter()
    unclamped = []
    bad_enables = []
    for net in signal_nets(block):
        if driver_supply(net, supplies) != SWITCHED:
            continue
        switched_nets += 1
        loads = [i for i in net.getITerms() if i.isInputSignal() and supplies[i.getInst().getId()] != SWITCHED
                 and kind(i.getInst()) != "diode"]
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                unclamped.append(f"{net.getName()} drives port {bterm.getName()}")
        if not loads:
            continue
        crossing += 1
        for iterm in loads:
            inst = iterm.getInst()
            name = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            own = supplies[inst.getId()]
            if not (inst.getName().startswith(CLAMP_PREFIX) and name.startswith(CLAMP_GATES) and pin in ("A", "B")
                    and own == ALWAYS_ON):
                unclamped.append(f"{net.getName()} reaches {inst.getName()} ({name} on {own})")
                continue
            other = inst.findITerm("B" if pin == "A" else "A").getNet()
            if other is None:
                unclamped.append(f"clamp gate {inst.getName()} has no enable")
                continue
            path = []
            source = enable_source(other, path)
            sources[source] += 1
            clamps[inst.getName()] = (net.getName(), source, path)
            for cell in path:
                if supplies[cell.getId()] != ALWAYS_ON:
                    bad_enables.append(f"{cell.getName()} ({cell.getMaster().getName()} on {supplies[cell.getId()]})")

    print(f"{switched_nets} signal nets driven from {SWITCHED}, {crossing} of them reach cells outside it")
    report(not unclamped, f"{SWITCHED} nets leave the domain only at clamp gates on {ALWAYS_ON}"
                          + (f", {len(unclamped)} loads are not:" if unclamped else ""), unclamped)
    gates = [i for i in insts if i.getName().startswith(CLAMP_PREFIX) and i.getMaster().getName().startswith(CLAMP_GATES)]
    report(len(clamps) > 0, f"{len(clamps)} of {len(gates)} clamp gates take a {SWITCHED} net straight from its driver")
    report(len(sources) == 1, f"every clamp gate is enabled from one source: "
                              + ", ".join(f"{s} ({n} gates)" for s, n in sources.most_common()))
    bad_enables = sorted(set(bad_enables))
    report(not bad_enables, f"the clamp enables pass only {ALWAYS_ON} cells"
                            + (f", {len(bad_enables)} are not:" if bad_enables else ""), bad_enables)
    for source in sources:
        inst = block.findInst(source)
        if inst is None:
            report(False, f"the clamp enable comes from {source}, not from a cell")
            continue
        report(supplies[inst.getId()] == ALWAYS_ON,
               f"isolation enable {source} ({inst.getMaster().getName()}) is on {supplies[inst.getId()]}, "
               f"formed from {', '.join(fan_in(inst))}")

    # ANTENNA DOMAIN
    # sg13g2_antennanp clamps its net between its own rails (a diode to VSS and one to VDD). On the switched
    # rail it pulls an always-on net down while VDD_EQ is off, so that is a miss. On the always-on rail it
    # stays reverse-biased on a switched net, which never rises above VDD, so that is allowed; such diodes
    # are not isolation loads either.
    diodes = [inst for inst in insts if kind(inst) == "diode"]
    if not diodes:
        print(f"N/A  antenna domain: the database holds no antenna diode (no antenna repair yet); "
              f"the check must be rerun on the routed database")
    for inst in diodes:
        iterm = next((i for i in inst.getITerms() if i.isInputSignal()), None)
        net = iterm.getNet() if iterm is not None else None
        if net is None:
            report(False, f"diode {inst.getName()} is on no net")
            continue
        own = supplies[inst.getId()]
        driven = driver_supply(net, supplies)
        report(own == driven or (own == ALWAYS_ON and driven == SWITCHED),
               f"diode {inst.getName()} on {own} sits on net {net.getName()} driven from {driven}")
    if diodes:
        print(f"{len(diodes)} antenna diodes checked against the supply of their net's driver")
    print("fill and tap cells hold no signal net, so their rail is judged by the region below")

    # REGION
    region = block.findRegion(SWITCHED)
    boxes = list(region.getBoundaries()) if region is not None else []
    report(len(boxes) > 0, f"region {SWITCHED} has {len(boxes)} fence boxes")

    def placement(inst):
        box = inst.getBBox()
        for fence in boxes:
            if (fence.xMin() <= box.xMin() and box.xMax() <= fence.xMax()
                    and fence.yMin() <= box.yMin() and box.yMax() <= fence.yMax()):
                return "inside"
        for fence in boxes:
            if (box.xMin() < fence.xMax() and fence.xMin() < box.xMax()
                    and box.yMin() < fence.yMax() and fence.yMin() < box.yMax()):
                return "across"
        return "outside"

    counts = Counter()
    wrong = []
    floating = Counter()
    for inst in insts:
        if not inst.isPlaced():
            wrong.append(f"{inst.getName()} is not placed")
            continue
        own = supplies[inst.getId()]
        where = placement(inst)
        counts[(own, kind(inst))] += 1
        if where == "across":
            wrong.append(f"{inst.getName()} ({own}) straddles the fence")
        elif own not in (SWITCHED, ALWAYS_ON):
            floating[where] += 1
        elif own != (SWITCHED if where == "inside" else ALWAYS_ON):
            wrong.append(f"{inst.getName()} ({inst.getMaster().getName()}) on {own} is {where} the fence")
    shown = wrong[:100] + ([f"... {len(wrong) - 100} more"] if len(wrong) > 100 else [])
    shown += [f"{n} cells {where} the fence have no supply connection" for where, n in sorted(floating.items())]
    report(not wrong and not floating, f"cells inside the fence are on {SWITCHED} and cells outside on {ALWAYS_ON}"
                                       + (f", {len(wrong) + sum(floating.values())} are not:" if shown else ""), shown)

    # TABLE
    print()
    kinds = ["logic", "buffer", "flop", "macro", "diode", "fill or tap"]
    print(f"{'supply':<8}" + "".join(f"{k:>12}" for k in kinds) + f"{'all':>10}")
    rails = [ALWAYS_ON, SWITCHED] + sorted({rail for rail, _ in counts} - {ALWAYS_ON, SWITCHED})
    for rail in rails:
        row = [counts[(rail, k)] for k in kinds]
        print(f"{rail:<8}" + "".join(f"{n:>12}" for n in row) + f"{sum(row):>10}")
    print()
    print(f"domains: {len(misses)} misses")
    sys.exit(1 if misses else 0)


main()
