"""Picture of the global route's overflow over the macros of a placed DEF.

Reads the router's congestion report (one entry a gcell edge over its
capacity) and the DEF's die and macros, and writes a PNG: macros grey,
gcells red by their worst overflow, horizontal and vertical alike.
"""
import argparse
import re
import struct
import sys
import zlib


def fail(message):
    sys.exit(f"congestion_picture: {message}")


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEFs of the macros")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    sizes = {}
    for path in args.lef:
        for match in re.finditer(r"MACRO (\S+)(.*?)END\s+\1", open(path).read(), re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size and re.search(r"CLASS\s+BLOCK", match.group(2)):
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        fail("no block macro in the LEFs")
    text = open(args.def_path).read()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / unit for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    macros = []
    for master, x, y in re.findall(r"- \S+ (\S+) \+ (?:SOURCE \S+ \+ )?(?:PLACED|FIXED|FIRM) \( (\d+) (\d+) \)", text):
        if master in sizes:
            macros.append((int(x) / unit, int(y) / unit, sizes[master]))
    if not macros:
        fail("no macro of the LEFs is placed in the DEF")

    report = open(args.report).read()
    entries = re.findall(r"congestion:(-?\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report)
    listed = report.count("violation type:")
    if len(entries) != listed:
        fail(f"{listed - len(entries)} of the report's {listed} entries were not read")

    scale = args.width / die[2]
    height = int(round(die[3] * scale))
    width = args.width
    pixels = bytearray([255] * (width * height * 3))

    def fill(x0, y0, x1, y1, colour):
        for py in range(max(0, int((die[3] - y1) * scale)), min(height, int((die[3] - y0) * scale) + 1)):
            for px in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
                pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = colour

    for x, y, (w, h) in macros:
        fill(x, y, x + w, y + h, (200, 200, 200))
    worst = {}
    for over, x0, y0, x1, y1 in entries:
        key = (x0, y0, x1, y1)
        worst[key] = max(worst.get(key, 0), int(over))
    for (x0, y0, x1, y1), over in worst.items():
        level = min(over, 6) / 6
        fill(float(x0), float(y0), float(x1), float(y1), (255, int(200 * (1 - level)), int(200 * (1 - level))))
    write_png(args.png, width, height, pixels)
    print(f"congestion_picture: {len(worst)} gcells over capacity, worst by {max(worst.values(), default=0)} tracks")


if __name__ == "__main__":
    main()
