#!/usr/bin/env python3
"""Draw a frame round each spare-cell island on the layout picture.

The picture's die outline is found by its grey frame, and each island's box is taken from the DEF.
With --used (a metal-only ECO's list of spares), each spare that the ECO took is marked by a magenta
square.
"""
import argparse
import re
import struct
import sys
import zlib

import numpy as np

ISLAND = re.compile(r"^\s*-\s+(u_spare_[a-z]+|u_spare_row\\\[\d+\\\]\.u_[a-z]+)\.\S+\s+\S+\s.*?\+\s+FIXED\s+\(\s*(\d+)\s+(\d+)\s*\)")
FRAME = (0, 255, 255, 255)
USED = (255, 0, 255, 255)


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise ValueError(f"{path}: not a PNG file")
    position = 8
    compressed = b""
    header = None
    while position < len(data):
        length, = struct.unpack(">I", data[position:position + 4])
        kind = data[position + 4:position + 8]
        body = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour != 6 or interlace:
        raise ValueError(f"{path}: only 8-bit RGBA without interlace is read")
    raw = zlib.decompress(compressed)
    stride = width * 4
    image = np.zeros((height, stride), dtype=np.uint8)
    previous = np.zeros(stride, dtype=np.int32)
    for row in range(height):
        kind = raw[row * (stride + 1)]
        line = np.frombuffer(raw, dtype=np.uint8, count=stride, offset=row * (stride + 1) + 1).astype(np.int32)
        out = np.zeros(stride, dtype=np.int32)
        if kind == 0:
            out = line
        elif kind == 2:
            out = (line + previous) & 255
        else:
            for index in range(stride):
                left = out[index - 4] if index >= 4 else 0
                up = previous[index]
                corner = previous[index - 4] if index >= 4 else 0
                if kind == 1:
                    predictor = left
                elif kind == 3:
                    predictor = (left + up) // 2
                else:
                    estimate = left + up - corner
                    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                    predictor = (left, up, corner)[distances.index(min(distances))]
                out[index] = (line[index] + predictor) & 255
        image[row] = out
        previous = out
    return image.reshape(height, width, 4)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 6, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--png", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--margin", type=float, default=15.0, help="um round each island")
    parser.add_argument("--used", help="the metal-only ECO's list of the spares that it took")
    args = parser.parse_args()
    used = set()
    if args.used:
        for line in open(args.used):
            used.update(word for word in line.split() if word.startswith("u_spare"))
        if not used:
            print(f"mark_islands: no spare listed in {args.used}")
            return 1
    used_places = {}

    die = None
    boxes = {}
    for line in open(args.layout):
        if line.startswith("DIEAREA"):
            die = [int(value) for value in re.findall(r"-?\d+", line)]
        words = line.split()
        if len(words) > 2 and words[0] == "-" and words[1].replace("\\", "") in used:
            place = re.search(r"\+\s+FIXED\s+\(\s*(\d+)\s+(\d+)\s*\)", line)
            if place:
                used_places[words[1].replace("\\", "")] = (int(place.group(1)), int(place.group(2)))
        match = ISLAND.match(line)
        if match:
            island, x, y = match.group(1), int(match.group(2)), int(match.group(3))
            x0, y0, x1, y1 = boxes.get(island, (x, y, x, y))
            boxes[island] = (min(x0, x), min(y0, y), max(x1, x), max(y1, y))
        if line.startswith("END COMPONENTS"):
            break
    if die is None or not boxes:
        print(f"mark_islands: no die or no island in {args.layout}")
        return 1

    image = read_png(args.png)
    # The die's frame is the grey line that spans most of a row and a column.
    channels = image[:, :, :3].astype(np.int32)
    grey = ((abs(channels[:, :, 0] - channels[:, :, 1]) <= 4) & (abs(channels[:, :, 2] - channels[:, :, 1]) <= 8)
            & (channels[:, :, 1] > 100) & (channels[:, :, 1] < 180))
    # The top, left and right edges are the rows and columns with most of it; the bottom edge lies
    # under the south pins, so it follows from the die's aspect.
    height, width = grey.shape
    rows = grey.sum(axis=1)
    columns = grey.sum(axis=0)
    top = int(np.argmax(rows[:height // 2]))
    left = int(np.argmax(columns[:width // 2]))
    right = width // 2 + int(np.argmax(columns[width // 2:]))
    if rows[top] < width // 2 or columns[left] < height // 5 or columns[right] < height // 5:
        print("mark_islands: no die frame found in the picture")
        return 1
    scale_x = scale_y = (right - left) / (die[2] - die[0])
    bottom = top + (die[3] - die[1]) * scale_y
    margin = args.margin * 1000
    for island, (x0, y0, x1, y1) in sorted(boxes.items()):
        px0 = int(left + (x0 - margin - die[0]) * scale_x)
        px1 = int(left + (x1 + margin - die[0]) * scale_x)
        py0 = int(bottom - (y1 + margin - die[1]) * scale_y)
        py1 = int(bottom - (y0 - margin - die[1]) * scale_y)
        for thickness in range(2):
            image[py0 + thickness, px0:px1 + 1] = FRAME
            image[py1 - thickness, px0:px1 + 1] = FRAME
            image[py0:py1 + 1, px0 + thickness] = FRAME
            image[py0:py1 + 1, px1 - thickness] = FRAME
    missing = used - set(used_places)
    if missing:
        print(f"mark_islands: used spares not placed in {args.layout}: {', '.join(sorted(missing))}")
        return 1
    for x, y in used_places.values():
        px = int(left + (x - die[0]) * scale_x)
        py = int(bottom - (y - die[1]) * scale_y)
        image[py - 2:py + 3, px - 2:px + 3] = USED
    write_png(args.png, image)
    print(f"mark_islands: {len(boxes)} islands framed, {len(used_places)} used spares marked in {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
