import argparse
import os
import re
import sys

from openroad import Design, Tech

BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTERS = ("sg13g2_inv_",)
CLAMP_GATES = {"sg13g2_and2_1": False, "sg13g2_and2_2": False, "sg13g2_nand2_1": True, "sg13g2_nand2_2": True}
CLAMP_PREFIX = "u_eq_clamp/"
SYNCHRONIZER_FIRST = re.compile(r".*/meta(\W|$)")
EXTRA_BITS = 100

misses = []


def report(ok, what):
    print(("ok   " if ok else "MISS ") + what)
    if not ok:
        misses.append(what)


def master_name(inst):
    return inst.getMaster().getName()


def is_scan_flop(inst):
    return inst.getMaster().findMTerm("SCD") is not None


def signal_pin(inst, name):
    iterm = inst.findITerm(name)
    return iterm.getNet() if iterm is not None else None


def pass_through(iterm):
    """Output net and inversion of a cell that carries a chain, or None."""
    inst = iterm.getInst()
    name = master_name(inst)
    pin = iterm.getMTerm().getName()
    if name.startswith(BUFFERS) and pin == "A":
        return signal_pin(inst, "X"), False, None
    if name.startswith(INVERTERS) and pin == "A":
        return signal_pin(inst, "Y"), True, None
    if inst.getName().startswith(CLAMP_PREFIX) and name in CLAMP_GATES and pin in ("A", "B"):
        output = "Y" if CLAMP_GATES[name] else "X"
        return signal_pin(inst, output), CLAMP_GATES[name], inst
    return None


def follow(net, inverted=False, depth=0, seen=None, clamps=()):
    """Chain ends that a net reaches through buffers, inverters and clamp gates."""
    seen = set() if seen is None else seen
    if net is None or net.getId() in seen or depth > 40:
        return []
    seen.add(net.getId())
    ends = []
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
            ends.append(("port", bterm.getName(), inverted, clamps))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if pin == "SCD" and is_scan_flop(inst):
            ends.append(("flop", inst, inverted, clamps))
        elif inst.getMaster().isBlock() and pin.startswith("scan_in["):
            ends.append(("macro", inst, pin, inverted, clamps))
        else:
            carried = pass_through(iterm)
            if carried is not None:
                out, flip, clamp = carried
                more = clamps + ((clamp.getName(),) if clamp is not None else ())
                ends += follow(out, inverted ^ flip, depth + 1, seen, more)
    return ends


def clock_root(inst):
    """The port or cell at the root of a flop's clock, through buffers, inverters and clock gates."""
    net = signal_pin(inst, "CLK")
    for _ in range(64):
        if net is None:
            return "unconnected"
        driver = net.getFirstOutput()
        if driver is None:
            ports = [b.getName() for b in net.getBTerms() if b.getIoType() == "INPUT"]
            return ports[0] if ports else "undriven " + net.getName()
        cell = driver.getInst()
        name = master_name(cell)
        if name.startswith(BUFFERS + INVERTERS):
            net = signal_pin(cell, "A")
        elif "lgcp" in name:
            net = signal_pin(cell, "CLK")
        else:
            return cell.getName()
    return "too deep at " + net.getName()


def supply(inst):
    nets = {i.getNet().getName() for i in inst.getITerms() if i.getSigType() == "POWER" and i.getNet() is not None}
    return ",".join(sorted(nets)) or "none"


def ports_of(block):
    return {b.getName() for b in block.getBTerms()}


def port_index(name):
    return int(re.search(r"\[(\d+)\]", name).group(1))


def trace(block, port):
    """Walks one chain from its scan_in port. Returns the chain as a dict."""
    chain = {"index": port_index(port), "flops": [], "invert": False, "end": None, "clamps": [], "macro": None}
    net = block.findBTerm(port).getNet()
    on_chain = set()
    while True:
        ends = follow(net, chain["invert"])
        where = chain["flops"][-1].getName() if chain["flops"] else port
        if len(ends) == 0:
            chain["error"] = f"breaks after {where} (position {len(chain['flops'])})"
            return chain
        if len(ends) > 1:
            names = [e[1] if isinstance(e[1], str) else e[1].getName() for e in ends]
            chain["error"] = f"forks after {where} to {', '.join(names[:4])}"
            return chain
        end = ends[0]
        if end[0] == "port":
            chain["end"] = end[1]
            chain["invert"] = end[2]
            chain["clamps"] += list(end[3])
            return chain
        if end[0] == "macro":
            chain["macro"] = (end[1], end[2])
            chain["clamps"] += list(end[4])
            return chain
        flop = end[1]
        if flop.getId() in on_chain:
            chain["error"] = f"loops back to {flop.getName()} after {where}"
            return chain
        if end[3]:
            chain["clamps"] += list(end[3])
        on_chain.add(flop.getId())
        chain["flops"].append(flop)
        chain["invert"] = end[2]
        net = signal_pin(flop, "Q")


def macro_chain(block, chain):
    """A chain that enters a hardened block: check that the block's matching scan_out reaches the port."""
    inst, pin = chain["macro"]
    out_pin = pin.replace("scan_in", "scan_out")
    ends = follow(signal_pin(inst, out_pin))
    expected = f"scan_out[{chain['index']}]"
    ok = len(ends) == 1 and ends[0][0] == "port" and ends[0][1] == expected
    report(ok, f"chain {chain['index']}: scan_in[{chain['index']}] reaches {inst.getName()}/{pin}, "
               f"and {inst.getName()}/{out_pin} reaches {ends[0][1] if len(ends) == 1 else len(ends)} "
               f"(the block's own chain is checked on the block's database)")


def check_synchronizers(chain):
    """A first stage may feed only its own second stage, so it neither ends a chain nor skips to another flop."""
    flops = chain["flops"]
    for position, flop in enumerate(flops):
        if not SYNCHRONIZER_FIRST.match(flop.getName()):
            continue
        q = signal_pin(flop, "Q")
        if position == len(flops) - 1:
            report(False, f"chain {chain['index']} ends on synchronizer first stage {flop.getName()}")
            continue
        successor = flops[position + 1]
        d = signal_pin(successor, "D")
        ok = d is not None and q is not None and d.getId() == q.getId()
        report(ok, f"chain {chain['index']}: synchronizer first stage {flop.getName()} feeds "
                   f"{'its second stage' if ok else 'another flop ' + successor.getName()} on the chain")


def verilog_name(name):
    name = name.replace("\\", "")
    return "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name


def write_stub(master, path):
    """A hardened block as an empty cell whose outputs are low: its chains are checked on its own database."""
    buses = {}
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        found = re.fullmatch(r"(\w+)\[(\d+)\]", mterm.getName())
        base, bit = (found.group(1), int(found.group(2))) if found else (mterm.getName(), None)
        width, direction = buses.get(base, (0, mterm.getIoType()))
        buses[base] = (max(width, (bit or 0) + 1) if bit is not None else 0, direction)
    lines = [f"module {master.getName()} ({', '.join(sorted(buses))});"]
    for base, (width, direction) in sorted(buses.items()):
        kind = "output" if direction == "OUTPUT" else "input"
        lines.append(f"  {kind} {f'[{width - 1}:0] ' if width else ''}{base};")
        if kind == "output":
            lines.append(f"  assign {base} = '0;")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def port_buses(block):
    buses = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        found = re.fullmatch(r"(\w+)\[(\d+)\]", bterm.getName())
        base, bit = (found.group(1), int(found.group(2))) if found else (bterm.getName(), None)
        width = buses.get(base, (0, None))[0]
        buses[base] = (max(width, bit + 1) if bit is not None else 0, bterm.getIoType())
    return buses


def write_bench(block, chains, clocks, watch, path):
    """Testbench: every chain shifts at once on its own clock, with scan_mode, scan_en and resets inactive."""
    lines = ["`timescale 1ns/10ps", "module scan_tb;"]
    connections = []
    for base, (width, direction) in sorted(port_buses(block).items()):
        vector = f"[{width - 1}:0] " if width else ""
        if direction == "OUTPUT":
            lines.append(f"  wire {vector}{base};")
        elif base in ("scan_en", "scan_mode") or re.fullmatch(r"rst\w*_n", base):
            lines.append(f"  reg {vector}{base} = '1;")
        elif base == "scan_in":
            lines.append(f"  wire {vector}{base};")
        else:
            lines.append(f"  reg {vector}{base} = '0;")
        connections.append(f".{base}({base})")
    for number, clock in enumerate(clocks):
        lines.append(f"  always #{5 + 2 * number} {clock} = ~{clock};")
    lines.append(f"  {block.getName()} dut ({', '.join(connections)});")

    lines.append(f"  wire [{len(chains) - 1}:0] done;")
    for number, chain in enumerate(chains):
        lines.append(f"  chain_shift #(.INDEX({chain['index']}), .LENGTH({len(chain['flops'])}), "
                     f".EXTRA({EXTRA_BITS}), .INVERT({int(chain['invert'])})) chain{chain['index']} "
                     f"(.clk({chain['clock']}), .scan_in(scan_in[{chain['index']}]), "
                     f".scan_out(scan_out[{chain['index']}]), .done(done[{number}]));")
    used = {chain["index"] for chain in chains}
    width = port_buses(block)["scan_in"][0]
    for index in range(width):
        if index not in used:
            lines.append(f"  assign scan_in[{index}] = 1'b0;")

    # Flops whose toggling the shift must survive
    for label, flop in watch:
        lines.append(f"  integer toggles_{label} = -1;")
        lines.append(f"  always @(dut.{verilog_name(flop.getName())}.Q) toggles_{label} = toggles_{label} + 1;")

    lines.append("  initial begin")
    lines.append("    wait (&done);")
    for label, flop in watch:
        lines.append(f"    $display(\"WATCH {label} {flop.getName()} toggled %0d times\", toggles_{label});")
    lines.append("    $display(\"BENCH END\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("work")
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    os.makedirs(args.work, exist_ok=True)
    design.evalTclString(f"write_verilog {args.work}/netlist.v")
    print(f"database {args.odb}, block {block.getName()}, {len(block.getInsts())} instances")

    # CHAINS FROM THE NETLIST
    ports = sorted((b.getName() for b in block.getBTerms() if b.getName().startswith("scan_in[")), key=port_index)
    report(len(ports) > 0, f"{len(ports)} scan_in ports")
    chains = []
    own = []
    for port in ports:
        chain = trace(block, port)
        chains.append(chain)
        if chain["macro"] is not None:
            macro_chain(block, chain)
            continue
        if "error" in chain:
            report(False, f"chain {chain['index']} {chain['error']}")
            continue
        expected = f"scan_out[{chain['index']}]"
        report(chain["end"] == expected, f"chain {chain['index']} ends on {chain['end']}")
        report(len(chain["flops"]) > 0, f"chain {chain['index']} holds {len(chain['flops'])} flops")
        if chain["end"] == expected and chain["flops"]:
            own.append(chain)

    # DOMAINS AND SYNCHRONIZERS
    for chain in own:
        roots = {clock_root(flop) for flop in chain["flops"]}
        supplies = {supply(flop) for flop in chain["flops"]}
        chain["clock"] = sorted(roots)[0]
        chain["supply"] = ",".join(sorted(supplies))
        report(len(roots) == 1 and chain["clock"] in ports_of(block),
               f"chain {chain['index']} is clocked from {', '.join(sorted(roots))}")
        report(len(supplies) == 1, f"chain {chain['index']} is supplied from {chain['supply']}")
        if "VDD_EQ" in supplies:
            report(len(chain["clamps"]) > 0, f"chain {chain['index']} leaves VDD_EQ through "
                                             f"{', '.join(chain['clamps']) or 'no clamp'}")
        check_synchronizers(chain)

    # COVERAGE OF THE SCAN FLOPS
    flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
    chained = {flop.getId() for chain in chains for flop in chain["flops"]}
    left = [inst.getName() for inst in flops if inst.getId() not in chained]
    report(not left, f"{len(flops) - len(left)} of {len(flops)} scan flops on a chain"
                     + (f", left out: {', '.join(left[:5])}{' ...' if len(left) > 5 else ''}" if left else ""))

    # TABLE
    print()
    print(f"{'chain':>5} {'length':>7} {'clock':<10} {'supply':<8} {'inverted':<8} {'first flop':<44} last flop")
    for chain in chains:
        if chain["macro"] is not None:
            inst, pin = chain["macro"]
            print(f"{chain['index']:>5} {'-':>7} {'':<10} {'':<8} {'':<8} inside {inst.getName()} ({pin})")
        elif chain in own:
            print(f"{chain['index']:>5} {len(chain['flops']):>7} {chain['clock']:<10} {chain['supply']:<8} "
                  f"{'yes' if chain['invert'] else 'no':<8} {chain['flops'][0].getName():<44} "
                  f"{chain['flops'][-1].getName()}")
        else:
            print(f"{chain['index']:>5} {'-':>7} {'':<10} {'':<8} {'':<8} not traced")
    print()

    # SIMULATION INPUTS
    runnable = [chain for chain in own if chain["clock"] in ports_of(block)]
    clocks = sorted({chain["clock"] for chain in runnable})
    watch = []
    for label, pattern in (("isolation_enable", r"u_ctrl_regs/isolate\W.*"),
                           ("region_reset", r"u_ctrl_regs/release_reset\W.*")):
        found = [f for chain in runnable for f in chain["flops"] if re.fullmatch(pattern, f.getName())]
        if found:
            watch.append((label, found[0]))
            chain = next(c for c in runnable if found[0] in c["flops"])
            print(f"watch {label}: {found[0].getName()}, chain {chain['index']} position "
                  f"{chain['flops'].index(found[0]) + 1}")
    if runnable:
        write_bench(block, runnable, clocks, watch, f"{args.work}/scan_tb.sv")
    masters = {inst.getMaster() for inst in block.getInsts() if inst.getMaster().isBlock()}
    with open(f"{args.work}/macros.txt", "w") as handle:
        for master in sorted(masters, key=lambda m: m.getName()):
            if master.getName().startswith("RM_IHPSG13"):
                handle.write(f"sram {master.getName()}\n")
            else:
                write_stub(master, f"{args.work}/{master.getName()}_stub.v")
                handle.write(f"stub {master.getName()}\n")
    with open(f"{args.work}/chains.txt", "w") as handle:
        for chain in runnable:
            handle.write(f"{chain['index']} {len(chain['flops'])} {len(chain['flops']) + EXTRA_BITS}\n")

    print(f"structure: {len(misses)} misses")
    sys.exit(1 if misses else 0)


main()
