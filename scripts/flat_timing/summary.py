#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

SLACK = re.compile(r"FLAT slack setup_wns (\S+) setup_tns (\S+) hold_wns (\S+) hold_tns (\S+)$")
CROSS = re.compile(r"FLAT cross (setup|hold) (\S+) (\S+) (\S+) (\S+)$")
CLOCK = re.compile(r"FLAT clock (\S+) (\S+) (\d+) (\S+) (\S+) (\S+)$")
KNOWN = re.compile(r"FLAT (step|instances|reference_pin|annotation|crossings|misses|done|exit)\b")


def read_session(path, label):
    """Returns the session's figures and its misses; a session that did not finish is a miss."""
    misses = []
    if not path.exists():
        return None, [f"MISS {label} no session log {path}"]
    figures = {"cross": {"setup": [], "hold": []}, "clock": [], "exit": None, "done": False}
    for line in path.read_text(errors="replace").splitlines():
        if line.startswith("MISS "):
            misses.append(line)
        elif line.startswith("Error") or "Segmentation fault" in line or "core dumped" in line:
            misses.append(f"MISS {label} tool error: {line.strip()}")
        elif line.startswith("FLAT slack"):
            match = SLACK.match(line)
            if not match:
                misses.append(f"MISS {label} unparsed line: {line}")
                continue
            figures["slack"] = [float(value) for value in match.groups()]
        elif line.startswith("FLAT cross "):
            match = CROSS.match(line)
            if not match:
                misses.append(f"MISS {label} unparsed line: {line}")
                continue
            check, slack, direction, start, end = match.groups()
            figures["cross"][check].append((float(slack), direction, start, end))
        elif line.startswith("FLAT clock "):
            match = CLOCK.match(line)
            if not match:
                misses.append(f"MISS {label} unparsed line: {line}")
                continue
            figures["clock"].append(match.groups())
        elif line.startswith("FLAT annotation"):
            figures["annotation"] = line[len("FLAT annotation "):]
        elif line.startswith("FLAT exit"):
            figures["exit"] = int(line.split()[2])
        elif line.startswith("FLAT done"):
            figures["done"] = True
        elif line.startswith("FLAT") and not KNOWN.match(line):
            misses.append(f"MISS {label} unparsed line: {line}")
    if not figures["done"]:
        misses.append(f"MISS {label} session did not finish (exit {figures['exit']}), see {path}")
    elif "slack" not in figures and not misses:
        misses.append(f"MISS {label} session gave no slack")
    if figures["exit"] not in (0, None) and not misses:
        misses.append(f"MISS {label} exit {figures['exit']} without a miss")
    return figures, misses


def number(value):
    return "-" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=pathlib.Path)
    parser.add_argument("--run", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--top", required=True, help="the top's database and parasitics, as said in the table")
    parser.add_argument("--lane", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--databases", required=True, type=pathlib.Path, help="the databases' dates, as prepared")
    parser.add_argument("--paths", type=int, default=5)
    args = parser.parse_args()

    rows = []
    crossings = []
    clocks = []
    misses = []
    for mode in args.modes.split():
        for corner in args.corners.split():
            label = f"{mode}/{corner}"
            figures, found = read_session(args.dir / f"session_{mode}_{corner}.log", label)
            misses += found
            if not figures or "slack" not in figures:
                rows.append(f"| {mode} | {corner} | - | - | - | - | - | - |")
                continue
            setup_wns, setup_tns, hold_wns, hold_tns = figures["slack"]
            worst = {check: (paths[0][0] if paths else None) for check, paths in figures["cross"].items()}
            rows.append(f"| {mode} | {corner} | {setup_wns:.3f} | {setup_tns:.3f} | {hold_wns:.3f} | {hold_tns:.3f}"
                        f" | {number(worst['setup'])} | {number(worst['hold'])} |")
            for owner, clock, count, first, middle, last in figures["clock"]:
                if mode == args.modes.split()[0]:
                    clocks.append(f"| {corner} | {owner} | {clock} | {count} | {first} | {middle} | {last} |")
            for check, paths in figures["cross"].items():
                for slack, direction, start, end in paths[:args.paths]:
                    crossings.append(f"| {mode} | {corner} | {check} | {slack:.3f} | {direction} | {start} | {end} |")

    databases = args.databases.read_text().splitlines() if args.databases.exists() else []
    if not databases:
        misses.append(f"MISS no record of the databases' dates in {args.databases}")
    lines = [
        f"Flat timing, run {args.run}",
        "",
        "Databases as prepared:",
        *[f"    {line}" for line in databases],
        "",
        f"Top: {args.top}",
        f"Lanes: {args.lane}",
        f"Clocks: {args.clocks}",
        "Margins: the SDC's uncertainty and derates, with set_timing_derate -early 0.95 -late 1.05 set again.",
        "",
        "Slack in ns; the last two columns are the worst paths through a lane's pins.",
        "",
        "| mode | corner | setup WNS | setup TNS | hold WNS | hold TNS | lane crossing setup | lane crossing hold |",
        "|---|---|---|---|---|---|---|---|",
        *rows,
        "",
        *([f"Clock arrival at the registers (ns, middle of early and late), mode {args.modes.split()[0]}:",
           "",
           "| corner | registers of | clock | count | first | mean | last |",
           "|---|---|---|---|---|---|---|",
           *clocks,
           ""] if clocks else []),
        f"Worst paths through a lane's pins, {args.paths} a check:",
        "",
        "| mode | corner | check | slack | from > to | startpoint | endpoint |",
        "|---|---|---|---|---|---|---|",
        *crossings,
        "",
        f"Misses: {len(misses)}",
        *misses,
    ]
    text = "\n".join(lines) + "\n"
    (args.dir / "summary.txt").write_text(text)
    print(text, end="")
    print(f"timing-flat: {'FAIL' if misses else 'PASS'} ({len(misses)} misses), table in {args.dir / 'summary.txt'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
