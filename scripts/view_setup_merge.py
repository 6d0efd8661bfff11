"""Takes a lane view's setup constraints from a second model of the same lane.

flow/cal_lane/views.tcl writes each corner's view twice: with sharp input slews (VIEW.lib) and with
every data input at the library's largest transition (SETUP.lib). The two list the same pins and arcs
in the same order. Each setup_rising or setup_falling arc of VIEW.lib takes its values from SETUP.lib;
every other line stays. The script stops if the two differ anywhere else in their structure.

Usage: view_setup_merge.py VIEW.lib SETUP.lib   (rewrites VIEW.lib in place)
"""
import re
import sys

VALUES = re.compile(r'^(\s*values\(")([^"]*)("\);)\s*$')


def main():
    view_path, setup_path = sys.argv[1], sys.argv[2]
    view = open(view_path).read().split("\n")
    setup = open(setup_path).read().split("\n")
    if len(view) != len(setup):
        sys.exit(f"{view_path}: {len(view)} lines against {len(setup)} in {setup_path}")
    merged = []
    in_setup = False
    arcs = 0
    changed = 0
    for number, (line, other) in enumerate(zip(view, setup), 1):
        view_values = VALUES.match(line)
        other_values = VALUES.match(other)
        if view_values and other_values:
            if in_setup:
                if view_values.group(2) != other_values.group(2):
                    changed += 1
                merged.append(other)
            else:
                merged.append(line)
            continue
        if line != other and not re.match(r"^\s*(date|comment)\s*:", line):
            sys.exit(f"{view_path}:{number}: the two models differ outside their values: {line.strip()!r} and {other.strip()!r}")
        if re.match(r"^\s*timing_type : ", line):
            in_setup = bool(re.match(r"^\s*timing_type : setup_(rising|falling);", line))
            arcs += in_setup
        merged.append(line)
    if arcs == 0:
        sys.exit(f"{view_path}: no setup arc found")
    open(view_path, "w").write("\n".join(merged))
    print(f"{view_path}: {arcs} setup arcs taken from {setup_path}, {changed} values changed")


if __name__ == "__main__":
    main()
