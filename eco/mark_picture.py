#!/usr/bin/env python3
# Rings drawn over a PNG picture at listed pixel positions

import struct
import sys
import zlib

RADIUS = 18
WIDTH = 3
COLOUR = (0, 255, 255)

# Spare clusters, marked by their tie cells, get a smaller ring of their own colour
CLUSTER_RADIUS = 10
CLUSTER_COLOUR = (255, 160, 0)


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"mark_picture: {path} is not a PNG file")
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
        sys.exit(f"mark_picture: {path} is not an 8-bit RGB or RGBA picture without interlace")
    step = 3 if colour == 2 else 4
    raw = zlib.decompress(b"".join(chunks))
    stride = width * step
    rows, previous = [], bytearray(stride)
    for y in range(height):
        kind = raw[y * (stride + 1)]
        line = bytearray(raw[y * (stride + 1) + 1:(y + 1) * (stride + 1)])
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
                guess = left + up - corner
                near = min((abs(guess - left), 0), (abs(guess - up), 1), (abs(guess - corner), 2))[1]
                line[i] = (line[i] + (left, up, corner)[near]) & 255
        rows.append(line)
        previous = line
    return width, height, colour, step, rows


def write_png(path, width, height, colour, rows):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, colour, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        picture.write(chunk(b"IEND", b""))


def main():
    source, marks, target = sys.argv[1:4]
    width, height, colour, step, rows = read_png(source)
    count = 0
    for line in open(marks):
        name, x, y = line.rstrip("\n").split("\t")
        x, y = int(x), int(y)
        if not (0 <= x < width and 0 <= y < height):
            sys.exit(f"mark_picture: {name} lies outside the picture")
        radius, ring = (CLUSTER_RADIUS, CLUSTER_COLOUR) if name.endswith("_tie") else (RADIUS, COLOUR)
        for py in range(y - radius, y + radius + 1):
            for px in range(x - radius, x + radius + 1):
                edge = max(abs(px - x), abs(py - y))
                if radius - WIDTH < edge <= radius and 0 <= px < width and 0 <= py < height:
                    rows[py][px * step:px * step + 3] = bytes(ring)
        count += 1
    if count == 0:
        sys.exit(f"mark_picture: {marks} lists no position")
    write_png(target, width, height, colour, rows)
    print(f"mark_picture: {count} rings drawn on {target}")


if __name__ == "__main__":
    main()
