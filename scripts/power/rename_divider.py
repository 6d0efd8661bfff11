#!/usr/bin/env python3
import re
import sys

# The SAIF reader takes no divider inside a name, so the flattened names (u_table/u_sram/net3975) of a
# netlist and of its SPEF are rewritten with "__" in the copies that the activity runs read.
ESCAPED = re.compile(r"\\(\S+)")
NAME_MAP_ENTRY = re.compile(r"^(\*\d+ )(\S+)$")


def rename(name):
    return name.replace("/", "__")


def main():
    if len(sys.argv) != 3:
        print("usage: rename_divider.py IN.v|IN.spef OUT")
        sys.exit(1)
    source, target = sys.argv[1:]
    names = set()
    renamed = set()
    in_name_map = False
    with open(source) as infile, open(target, "w") as outfile:
        for line in infile:
            if source.endswith(".spef"):
                if line.startswith("*NAME_MAP"):
                    in_name_map = True
                elif line.startswith("*") and not NAME_MAP_ENTRY.match(line.rstrip("\n")):
                    in_name_map = False
                entry = NAME_MAP_ENTRY.match(line.rstrip("\n")) if in_name_map else None
                if entry:
                    names.add(entry.group(2))
                    renamed.add(rename(entry.group(2)))
                    line = entry.group(1) + rename(entry.group(2)) + "\n"
            else:
                for match in ESCAPED.finditer(line):
                    names.add(match.group(1))
                    renamed.add(rename(match.group(1)))
                line = ESCAPED.sub(lambda match: "\\" + rename(match.group(1)), line)
            outfile.write(line)
    if len(names) != len(renamed):
        print(f"RENAME FAIL: {len(names) - len(renamed)} names of {source} collide after renaming")
        sys.exit(1)


main()
