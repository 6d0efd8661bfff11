import argparse
import os
import struct
import sys
import zlib

import odb

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
PIXELS = 800  # width of the map; the height follows the die's aspect ratio

misses = []


def report(ok, what, details=()):
    print(("ok   " if ok else "MISS ") + what)
    for line in list(details)[:12]:
        print("     " + line)
    if not ok:
        misses.append(what)


def fail(message):
    print("MISS " + message)
    print("IR MAP FAIL: the check could not run")
    sys.exit(1)


# VOLTAGE FILE
def read_voltages(path):
    if not os.path.isfile(path):
        fail(f"missing voltage file {path}")
    points = []
    with open(path) as file:
        header = file.readline().rstrip("\n").split(",")
        if header != HEADER:
            fail(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(file, start=2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != len(HEADER):
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
            try:
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
            points.append((x, y, volts, fields[0]))
    if not points:
        fail(f"{path} holds no nodes")
    return points


# PNG
def colour(fraction):
    """Blue (no drop) over green and yellow to red (the top of the scale); magenta above it."""
    if fraction > 1.0:
        return (255, 0, 255)
    stops = [(0.0, (40, 60, 170)), (0.35, (30, 170, 120)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            mix = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * mix) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(v for rgb in pixels[row * width:(row + 1) * width] for v in rgb)
                    for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def render(path, points, drops, scale_volts, die, feeds):
    x0, y0, x1, y1 = die
    width = PIXELS
    height = max(1, round(PIXELS * (y1 - y0) / (x1 - x0)))
    scale = width / (x1 - x0)

    # Each bin shows the worst node in it. Bins without nodes (macros, margins) stay grey.
    bin_size = 5
    columns = (width + bin_size - 1) // bin_size
    rows = (height + bin_size - 1) // bin_size
    worst = [None] * (columns * rows)
    for (x, y, _, _), drop in zip(points, drops):
        column = min(width - 1, max(0, int((x - x0) * scale))) // bin_size
        row = min(height - 1, max(0, int((y1 - y) * scale))) // bin_size
        index = row * columns + column
        if worst[index] is None or drop > worst[index]:
            worst[index] = drop

    bar = 24
    total_width = width + bar
    pixels = []
    for row in range(height):
        for column in range(width):
            drop = worst[(row // bin_size) * columns + column // bin_size]
            pixels.append((225, 225, 225) if drop is None else colour(max(0.0, drop) / scale_volts))
        fraction = 1.0 - row / max(1, height - 1)
        pixels.extend([(255, 255, 255)] * 4 + [colour(fraction)] * (bar - 4))

    # Feed points are outlined in black, at least five pixels across.
    for fx0, fy0, fx1, fy1 in feeds:
        c0 = max(0, int((fx0 - x0) * scale))
        c1 = min(width - 1, max(c0 + 4, int((fx1 - x0) * scale)))
        r0 = max(0, int((y1 - fy1) * scale))
        r1 = min(height - 1, max(r0 + 4, int((y1 - fy0) * scale)))
        for row in range(r0, r1 + 1):
            for column in range(c0, c1 + 1):
                if row in (r0, r1) or column in (c0, c1):
                    pixels[row * total_width + column] = (0, 0, 0)
    write_png(path, pixels, total_width, height)


# DATABASE
def feed_boxes(block, net_name):
    """Block pin shapes of a net on their highest layer, in um."""
    net = block.findNet(net_name)
    if net is None:
        fail(f"the database has no net {net_name}")
    boxes = [box for port in net.getBTerms() for pin in port.getBPins() for box in pin.getBoxes()]
    if not boxes:
        fail(f"net {net_name} has no block pin to feed it")
    top = max(box.getTechLayer().getRoutingLevel() for box in boxes)
    dbu = block.getDbUnitsPerMicron()
    return [(box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
            for box in boxes if box.getTechLayer().getRoutingLevel() == top], boxes


NORTH_BAND_UM = 50.0


def check_taps(block, expected, layer):
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    for net_name, count in expected.items():
        net = block.findNet(net_name)
        if net is None:
            report(False, f"supply net {net_name} in the database")
            continue
        taps, strays = [], []
        for port in net.getBTerms():
            for pin in port.getBPins():
                for box in pin.getBoxes():
                    text = (f"{box.getTechLayer().getName()} ({box.xMin() / dbu:.2f}, {box.yMin() / dbu:.2f}) "
                            f"({box.xMax() / dbu:.2f}, {box.yMax() / dbu:.2f})")
                    # A tap stands on the northmost strap of its net, within the north band.
                    north = box.yMin() >= die.yMax() - NORTH_BAND_UM * dbu
                    if box.getTechLayer().getName() == layer and north:
                        taps.append(text)
                    else:
                        strays.append(text)
        report(len(taps) == count and not strays,
               f"{net_name}: {len(taps)} taps on {layer} within {NORTH_BAND_UM:.0f} um of the north edge (planned {count}), "
               f"{len(strays)} other pin shapes", strays + taps)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", help="folder with NET.voltage.csv (a signoff run's ir folder)")
    parser.add_argument("--rails", nargs="*", default=[])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--limit-pct", type=float)
    parser.add_argument("--out", default=".")
    parser.add_argument("--taps", nargs="*", default=[], help="NET=COUNT, planned north-edge taps")
    parser.add_argument("--tap-layer", default="TopMetal2")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, args.odb)
        block = db.getChip().getBlock()
    except Exception as error:
        fail(f"cannot read {args.odb}: {error}")
    print(f"database {args.odb}, design {block.getName()}")

    if args.taps:
        expected = {}
        for item in args.taps:
            name, _, count = item.partition("=")
            if not count.isdigit():
                fail(f"cannot read the tap count '{item}'")
            expected[name] = int(count)
        check_taps(block, expected, args.tap_layer)

    if args.rails:
        if args.ir is None or args.limit_pct is None:
            fail("--rails needs --ir and --limit-pct")
        os.makedirs(args.out, exist_ok=True)
        dbu = block.getDbUnitsPerMicron()
        die_box = block.getDieArea()
        die = (die_box.xMin() / dbu, die_box.yMin() / dbu, die_box.xMax() / dbu, die_box.yMax() / dbu)
        limit_volts = args.supply * args.limit_pct / 100
        for rail in args.rails:
            net = block.findNet(rail)
            if net is None:
                fail(f"the database has no net {rail}")
            ground = net.getSigType() == "GROUND"
            points = read_voltages(os.path.join(args.ir, f"{rail}.voltage.csv"))
            drops = [volts if ground else args.supply - volts for _, _, volts, _ in points]
            worst = max(range(len(points)), key=lambda index: drops[index])
            feeds, _ = feed_boxes(block, rail)
            picture = os.path.join(args.out, f"{block.getName()}_{rail}_ir.png")
            # The colour scale ends at the worst drop, or at the limit when the limit is exceeded.
            scale_volts = min(max(drops[worst], 1e-6), limit_volts)
            render(picture, points, drops, scale_volts, die, feeds)
            drop_mv = drops[worst] * 1000
            drop_pct = drops[worst] / args.supply * 100
            x, y, _, instance = points[worst]
            report(drops[worst] <= limit_volts,
                   f"{rail}: worst {'rise' if ground else 'drop'} {drop_mv:.3f} mV ({drop_pct:.3f}%) against "
                   f"{limit_volts * 1000:.1f} mV ({args.limit_pct}%) over {len(points)} nodes, "
                   f"{len(feeds)} feed shapes",
                   [f"at {instance} ({x:.1f}, {y:.1f}) um",
                    f"map {picture}: blue 0 to red {scale_volts * 1000:.3f} mV, magenta over the limit, "
                    "feed points outlined in black"])

    if misses:
        print(f"IR MAP FAIL: {len(misses)} misses")
        sys.exit(1)
    print("IR MAP PASS")


main()
