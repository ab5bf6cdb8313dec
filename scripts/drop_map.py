"""Drop map: the static drop of one supply net from the sign-off run's IR
output, as a PNG heat map (blue: no drop, red: the worst) and a text grid.

    python3 scripts/drop_map.py build/signoff/txb/ir/VDD.voltage.csv 0.7 0.7 OUT.png [OUT.txt]

The second argument is the net's nominal voltage (0 for VSS), from which the
drop is measured; the third is the supply that shares are taken of.

Each pixel is the worst drop among the instances in its bin. Needs only the
standard library.
"""
import csv
import struct
import sys
import zlib

BINS_X, BINS_Y, SCALE = 125, 84, 6


def colour(share):
    """Blue through green and yellow to red, for 0 to 1."""
    stops = [(0.0, (30, 60, 200)), (0.33, (40, 180, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (a, ca), (b, cb) in zip(stops, stops[1:]):
        if share <= b:
            t = (share - a) / (b - a)
            return tuple(int(x + t * (y - x)) for x, y in zip(ca, cb))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for p in row for v in p) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main(argv):
    path, supply, share_of, out_png = argv[1], float(argv[2]), float(argv[3]), argv[4]
    points = []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            if not row["Instance"].strip():
                continue
            points.append((float(row["X location"]), float(row["Y location"]), abs(supply - float(row["Voltage"]))))
    if not points:
        print(f"drop_map: no instance voltages in {path}")
        return 1
    x0, x1 = min(p[0] for p in points), max(p[0] for p in points)
    y0, y1 = min(p[1] for p in points), max(p[1] for p in points)
    worst = max(p[2] for p in points) or 1e-12
    grid = [[None] * BINS_X for _ in range(BINS_Y)]
    for x, y, d in points:
        i = min(BINS_X - 1, int((x - x0) / (x1 - x0 + 1e-9) * BINS_X))
        j = min(BINS_Y - 1, int((y - y0) / (y1 - y0 + 1e-9) * BINS_Y))
        if grid[j][i] is None or d > grid[j][i]:
            grid[j][i] = d
    pixels = []
    for j in reversed(range(BINS_Y)):
        row = [colour(grid[j][i] / worst) if grid[j][i] is not None else (255, 255, 255) for i in range(BINS_X)]
        row = [p for p in row for _ in range(SCALE)]
        pixels.extend([row] * SCALE)
    write_png(out_png, pixels, BINS_X * SCALE, BINS_Y * SCALE)
    text = [f"{path}: {len(points)} instances, worst drop {1e3 * worst:.2f} mV ({100 * worst / share_of:.2f}% of {share_of} V)",
            f"x {x0:.1f} to {x1:.1f} um, y {y0:.1f} to {y1:.1f} um; each digit is the worst drop in its bin, 0 to 9 of the worst, north at the top"]
    for j in reversed(range(0, BINS_Y, 6)):
        text.append("".join(" " if grid[j][i] is None else str(min(9, int(10 * grid[j][i] / worst))) for i in range(0, BINS_X, 2)))
    print("\n".join(text))
    if len(argv) > 5:
        with open(argv[5], "w") as f:
            f.write("\n".join(text) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
