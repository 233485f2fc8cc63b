#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_image.py: PNG of a placed or routed DEF
# ----------------------------------------------------------------------------

import os
import re
import struct
import sys
import zlib

import numpy as np

LEFS = (
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_64x256.lef",
    "fakeram7_256x32.lef",
)

WIDTH = 800

# Drawing order, later kinds on top: name, colour
KINDS = (
    ("fill",   (225, 225, 220)),
    ("tap",    (170, 170, 170)),
    ("logic",  (70, 110, 170)),
    ("flop",   (40, 150, 110)),
    ("hold",   (235, 150, 40)),
    ("clock",  (210, 40, 40)),
    ("macro",  (90, 90, 90)),
)


def kind_of(name, master):
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith("fakeram"):
        return "macro"
    if master.startswith("ICG") or name.startswith(("clkbuf", "clkdelay", "clkload")):
        return "clock"
    if master.startswith("HB"):
        return "hold"
    if master.startswith(("SDF", "DFF")):
        return "flop"
    return "logic"


def master_sizes(lef_dir):
    sizes = {}
    for name in LEFS:
        text = open(os.path.join(lef_dir, name)).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    placed = []
    pattern = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    for match in pattern.finditer(section):
        name, master, x, y, orient = match.groups()
        placed.append((name, master, float(x) / units, float(y) / units, orient))
    return die, placed


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: layout_image.py DEF PNG [WIDTH]")
    def_path, png_path = sys.argv[1:3]
    width = int(sys.argv[3]) if len(sys.argv) == 4 else WIDTH
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = master_sizes(lef_dir)
    die, placed = read_def(def_path)
    if not placed:
        sys.exit(f"layout_image.py: no placed components in {def_path}")

    x0, y0, x1, y1 = die
    scale = width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    layers = {kind: np.zeros((height, width), dtype=np.float32) for kind, _ in KINDS}

    missing = set()
    for name, master, x, y, orient in placed:
        if master not in sizes:
            missing.add(master)
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        left = (x - x0) * scale
        right = (x + w - x0) * scale
        top = height - (y + h - y0) * scale
        bottom = height - (y - y0) * scale
        c0, c1 = int(left), max(int(left) + 1, int(np.ceil(right)))
        r0, r1 = int(top), max(int(top) + 1, int(np.ceil(bottom)))
        # Coverage of the pixels, so that half-empty rows read lighter
        area = (right - left) * (bottom - top) / ((c1 - c0) * (r1 - r0))
        layers[kind_of(name, master)][max(r0, 0):r1, max(c0, 0):c1] += area
    if missing:
        sys.exit(f"layout_image.py: no LEF size for {sorted(missing)[:5]}")

    pixels = np.full((height, width, 3), 255, dtype=np.float32)
    for kind, colour in KINDS:
        cover = np.clip(layers[kind], 0.0, 1.0)[:, :, None]
        if kind == "macro":
            cover = np.where(cover > 0, 1.0, 0.0)
        pixels = pixels * (1 - cover) + np.array(colour, dtype=np.float32) * cover
    # Channels at 16 levels keep the picture small for the repository
    pixels = np.round(np.clip(pixels, 0, 255) / 17) * 17
    write_png(png_path, pixels.astype(np.uint8))


main()
