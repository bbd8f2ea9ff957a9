import argparse
import re
import struct
import sys
import zlib

import numpy

COLOURS = {
    "background": (250, 250, 250),
    "core": (232, 232, 236),
    "logic": (150, 160, 175),
    "flop": (40, 90, 200),
    "latch": (220, 30, 30),
    "buffer": (40, 160, 70),
    "gate": (230, 140, 0),
    "tap": (215, 215, 220),
    "block": (70, 70, 80),
    "pin": (200, 0, 160),
}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def kind_of(master):
    if re.match(r"(SDF|DFF)", master):
        return "flop"
    if re.match(r"(DLL|DHL)", master):
        return "latch"
    if re.match(r"(BUF|HB|INV)", master):
        return "buffer"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith("TAPCELL"):
        return "tap"
    return "logic"


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = lef_sizes(arguments.lef)
    text = open(arguments.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    scale = arguments.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    pixels = numpy.zeros((height, arguments.width, 3), dtype=numpy.uint8)
    pixels[:, :] = COLOURS["core"]

    def fill(x0, y0, x1, y1, colour):
        column0 = max(0, int((x0 - die[0]) * scale))
        column1 = min(arguments.width, max(column0 + 1, int(round((x1 - die[0]) * scale))))
        row0 = max(0, height - int(round((y1 - die[1]) * scale)))
        row1 = min(height, max(row0 + 1, height - int((y0 - die[1]) * scale)))
        pixels[row0:row1, column0:column1] = COLOURS[colour]

    # INSTANCES
    components = text[text.find("\nCOMPONENTS"):text.find("END COMPONENTS")]
    blocks = []
    for master, x, y, orient in re.findall(
            r"\n\s*- \S+ (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
        if master not in sizes:
            print("no size for " + master, file=sys.stderr)
            return 1
        width, depth = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, depth = depth, width
        box = (float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + depth)
        if width > 5 and depth > 5:
            blocks.append(box)
        else:
            fill(*box, kind_of(master))
    for box in blocks:
        fill(*box, "block")

    # PINS
    for x, y in re.findall(r"\+ PLACED \( (-?\d+) (-?\d+) \) \S+ ;", text[text.find("\nPINS"):text.find("END PINS")]):
        fill(float(x) / units - 0.4, float(y) / units - 0.4, float(x) / units + 0.4, float(y) / units + 0.4, "pin")

    write_png(arguments.out, pixels)
    return 0


if __name__ == "__main__":
    sys.exit(main())
