#!/usr/bin/env python3
"""Fit each routing layer's capacitance per micron to an extracted SPEF.

Usage: layer_fit.py ROUTED.def EXTRACTED.spef [--min-wire UM]

The routed length of every net on each layer is read from the DEF and its total capacitance from the
SPEF (in the SPEF's own unit, so the typical corner's SPEF gives nominal figures). The capacitance per
micron of each layer is the least-squares fit over the nets with at least --min-wire microns of wire.
"""
import argparse
import re
import sys

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def routed_lengths(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units or "\nNETS " not in text or "\nEND NETS" not in text:
        sys.exit(f"{path}: no UNITS or NETS section")
    dbu = float(units.group(1))
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    lengths = {}
    for chunk in body.split("\n    - ")[1:]:
        tokens = chunk.replace(";", " ; ").split()
        name = tokens[0].replace("\\", "")
        per_layer = {}
        layer = None
        last = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = tokens[index + 1]
                last = None
                index += 2
            elif token == "RECT":
                index = tokens.index(")", index) + 1
            elif token == "(" and layer:
                close = tokens.index(")", index)
                point = tokens[index + 1:close]
                x = last[0] if point[0] == "*" else float(point[0])
                y = last[1] if point[1] == "*" else float(point[1])
                if last is not None:
                    per_layer[layer] = per_layer.get(layer, 0.0) + (abs(x - last[0]) + abs(y - last[1])) / dbu
                last = (x, y)
                index = close + 1
            else:
                index += 1
        if per_layer:
            lengths[name] = per_layer
    return lengths


def net_capacitances(path):
    names = {}
    capacitances = {}
    unit = None
    in_map = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                unit = float(fields[1]) * {"PF": 1e3, "FF": 1.0}[fields[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                if unit is None:
                    sys.exit(f"{path}: *D_NET before *C_UNIT")
                fields = line.split()
                capacitances[names.get(fields[1], fields[1]).replace("\\", "")] = float(fields[2]) * unit
            elif in_map and line[:1] == "*" and line[1:2].isdigit():
                key, value = line.split(None, 1)
                names[key] = value.strip()
            elif line.startswith("*PORTS"):
                in_map = False
    if not capacitances:
        sys.exit(f"{path}: no *D_NET")
    return capacitances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--min-wire", type=float, default=100.0)
    args = parser.parse_args()

    lengths = routed_lengths(args.def_file)
    capacitances = net_capacitances(args.spef_file)
    names = [name for name in lengths if capacitances.get(name, 0.0) > 0.0
             and sum(lengths[name].values()) >= args.min_wire]
    if len(names) < 10 * len(LAYERS):
        sys.exit(f"only {len(names)} nets with {args.min_wire} um of wire and a capacitance")
    matrix = np.array([[lengths[name].get(layer, 0.0) for layer in LAYERS] for name in names])
    used = matrix.sum(axis=0) > 0.0
    target = np.array([capacitances[name] for name in names])
    fit, *_ = np.linalg.lstsq(matrix[:, used], target, rcond=None)
    ratio = target / (matrix[:, used] @ fit)

    print(f"{len(names)} nets with at least {args.min_wire:.0f} um of wire")
    print("layer    fF/um    wire (um)")
    for layer, column, value in zip(np.array(LAYERS)[used], matrix[:, used].T, fit):
        print(f"{layer:8} {value:6.4f} {column.sum():12.0f}")
    print("extracted / fitted per net: median %.3f, 10%% %.3f, 90%% %.3f"
          % (np.median(ratio), np.percentile(ratio, 10), np.percentile(ratio, 90)))


if __name__ == "__main__":
    main()
