#!/usr/bin/env python3
"""Draws a box around each cluster of named instances (the spare cells), and a box of another colour
around a group of single cells (the revision ID's tie cells), on a layout picture that shows the
die and nothing else, reading the places from the DEF."""
import argparse
import fnmatch
import re
import struct
import sys
import zlib


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit("%s is no PNG" % path)
    position, idat, header = 8, b"", None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            idat += body
        position += 12 + length
    width, height, depth, color, _, _, interlace = header
    channels = {2: 3, 6: 4}.get(color)
    if depth != 8 or channels is None or interlace:
        sys.exit("%s: only 8-bit RGB or RGBA without interlace is read" % path)
    raw = zlib.decompress(idat)
    stride = width * channels
    rows, previous = [], bytearray(stride)
    for y in range(height):
        kind = raw[y * (stride + 1)]
        line = bytearray(raw[y * (stride + 1) + 1:(y + 1) * (stride + 1)])
        for x in range(stride):
            left = line[x - channels] if x >= channels else 0
            up = previous[x]
            corner = previous[x - channels] if x >= channels else 0
            if kind == 1:
                line[x] = (line[x] + left) & 255
            elif kind == 2:
                line[x] = (line[x] + up) & 255
            elif kind == 3:
                line[x] = (line[x] + (left + up) // 2) & 255
            elif kind == 4:
                guess = left + up - corner
                near = min((abs(guess - left), 0, left), (abs(guess - up), 1, up), (abs(guess - corner), 2, corner))[2]
                line[x] = (line[x] + near) & 255
            elif kind != 0:
                sys.exit("%s: unknown filter %d" % (path, kind))
        rows.append(line)
        previous = line
    return width, height, channels, rows


def write_png(path, width, height, channels, rows):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xffffffff)
    color = {3: 2, 4: 6}[channels]
    raw = b"".join(b"\x00" + bytes(line) for line in rows)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, color, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--picture", required=True, help="PNG of the die area alone")
    parser.add_argument("--prefix", required=True, help="instance name prefix; clusters are named C<number>")
    parser.add_argument("--cells", help="glob of the instances boxed together in the second colour")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.layout).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    clusters = {}
    for name, x, y in re.findall(r"- (%s\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)" % re.escape(args.prefix), text):
        match = re.match(r"%sC\d+_" % re.escape(args.prefix), name)
        if not match:
            sys.exit("instance %s names no cluster" % name)
        box = clusters.setdefault(match.group(0), [int(x), int(y), int(x), int(y)])
        box[0], box[1] = min(box[0], int(x)), min(box[1], int(y))
        box[2], box[3] = max(box[2], int(x)), max(box[3], int(y))
    if not clusters:
        sys.exit("no instance starts with %s" % args.prefix)
    group = []
    if args.cells:
        for name, x, y in re.findall(r"- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text):
            if fnmatch.fnmatchcase(name.replace("\\", ""), args.cells):
                group.append((int(x), int(y)))
        if not group:
            sys.exit("no instance matches %s" % args.cells)

    width, height, channels, rows = read_png(args.picture)
    scale = width / (die[2] - die[0])
    if abs(height - (die[3] - die[1]) * scale) > 2:
        sys.exit("picture %d x %d does not show the die alone" % (width, height))
    boxes = [(box, (255, 40, 40, 255)) for box in clusters.values()]
    if group:
        xs, ys = [x for x, _ in group], [y for _, y in group]
        boxes.append(([min(xs), min(ys), max(xs), max(ys)], (40, 120, 255, 255)))
    margin = 15 * units
    for (x0, y0, x1, y1), colour in boxes:
        mark = colour[:channels]
        left = max(0, int((x0 - margin - die[0]) * scale))
        right = min(width - 1, int((x1 + 3 * margin - die[0]) * scale))
        top = max(0, int((die[3] - y1 - 2 * margin) * scale))
        bottom = min(height - 1, int((die[3] - y0 + margin) * scale))
        for thickness in range(2):
            for x in range(left, right + 1):
                for y in (top + thickness, bottom - thickness):
                    rows[y][x * channels:(x + 1) * channels] = bytes(mark)
            for y in range(top, bottom + 1):
                for x in (left + thickness, right - thickness):
                    rows[y][x * channels:(x + 1) * channels] = bytes(mark)
    write_png(args.out, width, height, channels, rows)
    print("%d clusters and %d cells marked on %s" % (len(clusters), len(group), args.out))


if __name__ == "__main__":
    main()
