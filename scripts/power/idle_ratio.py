#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

LIMIT_PCT = 15.0
# The bench records every net but the synthesized top's underscore-named ones (see activity_build.sh),
# about a fifth of all pins. OpenSTA propagates their activity from the recorded nets.
MIN_ANNOTATED_PCT = 75.0
SCOPE = "power_bench/tb/dut"

# WINDOWS
# Idle: the idle run between its two frames, after the first has drained. Register and table traffic
# goes on in it, as it does between frames in operation. Full load: the workload's long frame with the
# equalizer on, all correlators running.
WINDOWS = {
    "idle": ("idle", 768, 2560),
    "full": ("workload", 16384, 20480),
}


def fail(message):
    print("MISS " + message)
    print("IDLE POWER FAIL: the ratio could not be computed")
    sys.exit(1)


def run(command, log, env=None, timeout=3600):
    try:
        with open(log, "w") as file:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, env=env, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{command[0]}: {error}")
    return result.returncode, open(log).read()


def activity(bench, work, name, test, first, last):
    stops = {}
    for cycle in (first, last):
        saif = os.path.join(work, f"{name}_{cycle}.saif")
        log = os.path.join(work, f"{name}_{cycle}_sim.log")
        if os.path.exists(saif):
            os.remove(saif)
        code, text = run([bench, f"+test={test}", f"+power_stop={cycle}", f"+power_file={saif}",
                          "+period_ns=7.14"], log)
        stop = re.search(r"^POWER STOP cycle \d+ at ([0-9.]+) ns", text, re.M)
        if code != 0 or stop is None or "BENCH FAIL" in text or "POWER FAIL" in text or not os.path.isfile(saif):
            fail(f"activity run {name} (+test={test}) did not reach cycle {cycle}, see {log}")
        stops[cycle] = (saif, float(stop.group(1)))

    window = os.path.join(work, f"{name}.saif")
    code, text = run([sys.executable, "scripts/power/saif_window.py", stops[first][0], stops[last][0], window, SCOPE],
                     os.path.join(work, f"{name}_window.log"))
    if code != 0:
        fail(f"window {name}: {text.strip()}")
    print(f"{name}: +test={test}, cycles {first} to {last} ({stops[first][1]:.1f} ns to {stops[last][1]:.1f} ns)")
    return window


def power(work, name, saif, args):
    report = os.path.join(work, f"{name}_power.json")
    log = os.path.join(work, f"{name}_power.log")
    if os.path.exists(report):
        os.remove(report)
    env = dict(os.environ, POWER_TOP_NETLIST=args.renamed["top"], POWER_LANE_NETLIST=args.renamed["lane"],
               POWER_SAIF=saif, POWER_SCOPE=SCOPE, POWER_JSON=report, POWER_SPEF=" ".join(args.renamed["spef"]),
               FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    code, text = run(["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                      "scripts/power/activity_power.tcl"], log, env=env)
    if code != 0 or re.search(r"^(\[ERROR|Error)", text, re.M) or not os.path.isfile(report):
        fail(f"power run {name} failed, see {log}")

    # Pins by the source of their activity; only the simulation's count.
    sources = {kind: int(count) for kind, count in re.findall(r"^([a-z_]+)\s+(\d+)\s*$", text, re.M)}
    if "unannotated" not in sources:
        fail(f"no activity annotation table in {log}")
    pins = sum(sources.values())
    annotated = sources.get("saif", 0)
    annotated_pct = 100.0 * annotated / pins if pins else 0.0
    if annotated_pct < MIN_ANNOTATED_PCT:
        fail(f"{name}: activity on {annotated_pct:.1f}% of {pins} pins, under {MIN_ANNOTATED_PCT}%")

    try:
        groups = json.load(open(report))
    except ValueError as error:
        fail(f"cannot read {report}: {error}")
    totals = {group: values["total"] for group, values in groups.items()}
    for group in ("Total", "Macro", "Pad"):
        if group not in totals:
            fail(f"{report} has no {group} figure")
    cells = totals["Total"] - totals["Macro"] - totals["Pad"]
    if not cells > 0:
        fail(f"{name}: standard-cell power {cells} W is not positive")
    print(f"{name}: standard cells {cells * 1e3:.3f} mW, macros {totals['Macro'] * 1e3:.3f} mW, "
          f"activity on {annotated_pct:.1f}% of {pins} pins")
    return cells, totals["Macro"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, help="activity bench built by activity_build.sh")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--spef", nargs="*", default=[], help="pairs: instance path (. for the top) and SPEF")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--idle-window", nargs=3, metavar=("TEST", "FIRST", "LAST"))
    args = parser.parse_args()
    if args.idle_window:
        test, first, last = args.idle_window
        if not (first.isdigit() and last.isdigit() and int(first) < int(last)):
            fail(f"cannot read the idle window {args.idle_window}")
        WINDOWS["idle"] = (test, int(first), int(last))

    for path in [args.bench, args.top_netlist, args.lane_netlist] + args.spef[1::2]:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    if len(args.spef) % 2:
        fail("--spef takes pairs of instance path and file")
    os.makedirs(args.work, exist_ok=True)
    print(f"netlists {args.top_netlist} and {args.lane_netlist}; parasitics: "
          + (", ".join(f"{args.spef[i + 1]} on {args.spef[i]}" for i in range(0, len(args.spef), 2))
             or "none (pin loads only)")
          + "; typical corner (typ_1p20V_25C); zero-delay gate-level activity, unrecorded nets propagated")

    # Same renamed copies as the activity bench was built from.
    renamed_dir = os.path.join(args.work, "renamed")
    os.makedirs(renamed_dir, exist_ok=True)
    args.renamed = {"top": os.path.join(renamed_dir, "top.v"), "lane": os.path.join(renamed_dir, "lane.v"),
                    "spef": []}
    copies = [(args.top_netlist, args.renamed["top"]), (args.lane_netlist, args.renamed["lane"])]
    for index in range(0, len(args.spef), 2):
        copy = os.path.join(renamed_dir, f"{index // 2}.spef")
        copies.append((args.spef[index + 1], copy))
        args.renamed["spef"] += [args.spef[index], copy]
    done = {}
    for source, copy in copies:
        if source in done:
            if not os.path.lexists(copy):
                os.symlink(os.path.basename(done[source]), copy)
            continue
        code, text = run([sys.executable, "scripts/power/rename_divider.py", source, copy],
                         os.path.join(renamed_dir, os.path.basename(copy) + ".log"))
        if code != 0:
            fail(f"renaming {source}: {text.strip()}")
        done[source] = copy

    figures = {}
    for name, (test, first, last) in WINDOWS.items():
        saif = activity(args.bench, args.work, name, test, first, last)
        figures[name] = power(args.work, name, saif, args)

    ratio = 100.0 * figures["idle"][0] / figures["full"][0]
    both = 100.0 * sum(figures["idle"]) / sum(figures["full"])
    print(f"idle/full, standard cells: {ratio:.2f}% (limit {LIMIT_PCT}%); with macros: {both:.2f}%")
    if ratio > LIMIT_PCT:
        print("IDLE POWER FAIL: the standard cells' idle power is over the limit")
        sys.exit(1)
    print("IDLE POWER PASS")


main()
