#!/usr/bin/env python3
import re
import sys

NET_LINE = re.compile(r"^(\s*\(\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")
DURATION = re.compile(r"^\(DURATION (\d+)\)\s*$")


def fail(message):
    print("SAIF WINDOW FAIL: " + message)
    sys.exit(1)


def main():
    if len(sys.argv) != 5:
        fail("usage: saif_window.py START.saif END.saif WINDOW.saif SCOPE")
    start_path, end_path, window_path, scope = sys.argv[1:]
    scope = scope.split("/")
    stack = []
    nets = 0
    with open(start_path) as start, open(end_path) as end, open(window_path, "w") as window:
        for number, (early, late) in enumerate(zip(start, end), start=1):
            opening = re.match(r"^\s*\((INSTANCE|NET)\s*(\S*)", late)
            if opening:
                stack.append(opening.group(2) if opening.group(1) == "INSTANCE" else None)
            elif late.strip() == ")" and stack:
                stack.pop()
            path = [name for name in stack if name is not None]

            # Only the design's nets are windowed. The bench's own variables differ between the two runs.
            early_net = NET_LINE.match(early)
            late_net = NET_LINE.match(late)
            if late_net and path[:len(scope)] != scope:
                window.write(late)
                continue
            if early_net and late_net:
                if early_net.group(1) != late_net.group(1):
                    fail(f"line {number}: {early_net.group(1).strip()} against {late_net.group(1).strip()}")
                counts = [int(b) - int(a) for a, b in zip(early_net.groups()[1:], late_net.groups()[1:])]
                if min(counts) < 0:
                    fail(f"line {number}: {late_net.group(1).strip()} has fewer counts at the window's end")
                # A flattened name holds the divider, which must be escaped to stay one name.
                name = re.sub(r"(?<!\\)/", r"\\/", late_net.group(1))
                window.write("{} (T0 {}) (T1 {}) (TZ {}) (TX {}) (TB {}) (TC {}))\n".format(name, *counts))
                nets += 1
                continue
            early_duration = DURATION.match(early)
            late_duration = DURATION.match(late)
            if early_duration and late_duration:
                length = int(late_duration.group(1)) - int(early_duration.group(1))
                if length <= 0:
                    fail(f"the window has no length ({length})")
                window.write(f"(DURATION {length})\n")
                continue
            if early != late or early_net or late_net:
                fail(f"line {number}: the two recordings differ in structure")
            window.write(late)
        if start.readline() or end.readline():
            fail("the two recordings differ in length")
    if nets == 0:
        fail("no nets")
    print(f"window of {nets} nets written to {window_path}")


main()
