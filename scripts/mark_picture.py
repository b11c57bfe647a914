#!/usr/bin/env python3
"""Red boxes on a layout picture around named cells, such as those an ECO added or the spares"""

import re
import struct
import sys
import zlib

TILE_UM = 5.0
RESOLUTION_UM = 0.1


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"mark picture: {path} is not a PNG")
    position, chunks, header = 8, [], None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            chunks.append(body)
        position += 12 + length
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace:
        sys.exit(f"mark picture: {path}: only 8-bit RGB or RGBA without interlace is read")
    step = 3 if colour == 2 else 4
    raw = zlib.decompress(b"".join(chunks))
    rows, previous, stride = [], bytearray(width * step), width * step
    for row in range(height):
        kind = raw[row * (stride + 1)]
        line = bytearray(raw[row * (stride + 1) + 1:(row + 1) * (stride + 1)])
        for i in range(stride):
            left = line[i - step] if i >= step else 0
            up = previous[i]
            corner = previous[i - step] if i >= step else 0
            if kind == 1:
                line[i] = (line[i] + left) & 255
            elif kind == 2:
                line[i] = (line[i] + up) & 255
            elif kind == 3:
                line[i] = (line[i] + (left + up) // 2) & 255
            elif kind == 4:
                estimate = left + up - corner
                pa, pb, pc = abs(estimate - left), abs(estimate - up), abs(estimate - corner)
                line[i] = (line[i] + (left if pa <= pb and pa <= pc else up if pb <= pc else corner)) & 255
        rows.append(line)
        previous = line
    return width, height, step, colour, rows


def write_png(path, width, height, colour, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, colour, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def main(def_path, cells_path, png_path, out_path):
    names = {line.strip().replace("\\", "") for line in open(cells_path) if line.strip()}
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    places = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for found in re.finditer(r"- (\S+) \S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section):
        name = found.group(1).replace("\\", "")
        if name in names:
            places[name] = (int(found.group(2)) / units, int(found.group(3)) / units)
    missing = names - set(places)
    if missing:
        sys.exit(f"mark picture: {len(missing)} cells not placed in the DEF, such as {sorted(missing)[:3]}")

    width, height, step, colour, rows = read_png(png_path)
    die_width, die_height = (die[2] - die[0]) / units / RESOLUTION_UM, (die[3] - die[1]) / units / RESOLUTION_UM
    left, bottom = (width - die_width) / 2, height - (height - die_height) / 2
    tiles = {(int(x // TILE_UM), int(y // TILE_UM)) for x, y in places.values()}
    red = [230, 20, 20] + ([255] if step == 4 else [])
    for i, j in tiles:
        x0 = int(left + i * TILE_UM / RESOLUTION_UM)
        x1 = int(left + (i + 1) * TILE_UM / RESOLUTION_UM)
        y1 = int(bottom - j * TILE_UM / RESOLUTION_UM)
        y0 = int(bottom - (j + 1) * TILE_UM / RESOLUTION_UM)
        for y in range(max(y0, 0), min(y1 + 1, height)):
            for x in range(max(x0, 0), min(x1 + 1, width)):
                if min(x - x0, x1 - x, y - y0, y1 - y) < 4:
                    rows[y][x * step:(x + 1) * step] = bytes(red)
    write_png(out_path, width, height, colour, rows)
    print(f"mark picture: {len(places)} cells in {len(tiles)} tiles of {TILE_UM:g} um marked on {out_path}")


if __name__ == "__main__":
    main(*sys.argv[1:])
