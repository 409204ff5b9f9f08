#!/usr/bin/env python3
import argparse
import struct
import zlib

import numpy as np

SIGNATURE = b"\x89PNG\r\n\x1a\n"


def read_png(path):
    data = open(path, "rb").read()
    if not data.startswith(SIGNATURE):
        raise SystemExit(f"{path} is not a PNG file")
    position = len(SIGNATURE)
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            width, height, depth, color, _, _, interlace = struct.unpack(">IIBBBBB", body)
            if depth != 8 or color not in (2, 6) or interlace:
                raise SystemExit(f"{path}: only 8-bit RGB or RGBA without interlace is read")
            channels = 4 if color == 6 else 3
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length

    raw = zlib.decompress(compressed)
    stride = width * channels
    image = np.zeros((height, stride), dtype=np.int32)
    previous = np.zeros(stride, dtype=np.int32)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = np.frombuffer(raw[start + 1:start + 1 + stride], dtype=np.uint8).astype(np.int32)
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + previous) & 255
        else:
            current = np.zeros(stride, dtype=np.int32)
            for index in range(stride):
                left = current[index - channels] if index >= channels else 0
                above = previous[index]
                corner = previous[index - channels] if index >= channels else 0
                if kind == 1:
                    predictor = left
                elif kind == 3:
                    predictor = (left + above) // 2
                else:
                    estimate = left + above - corner
                    candidates = (left, above, corner)
                    distances = [abs(estimate - value) for value in candidates]
                    predictor = candidates[distances.index(min(distances))]
                current[index] = (line[index] + predictor) & 255
        image[row] = current
        previous = current
    return image.reshape(height, width, channels)[:, :, :3].astype(np.uint8)


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


def write_palette_png(path, image, levels):
    # each channel is cut to a few levels, which leaves a palette of well
    # under 256 colours for a layout picture
    step = 256 // levels
    reduced = (image // step) * step + step // 2
    colours, indexes = np.unique(reduced.reshape(-1, 3), axis=0, return_inverse=True)
    if len(colours) > 256:
        raise SystemExit(f"{len(colours)} colours do not fit a palette")
    height, width = image.shape[:2]
    indexes = indexes.reshape(height, width).astype(np.uint8)
    raw = b"".join(b"\x00" + indexes[row].tobytes() for row in range(height))
    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(SIGNATURE + chunk(b"IHDR", header) + chunk(b"PLTE", colours.astype(np.uint8).tobytes()) +
                     chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def die_size(path):
    units = None
    for line in open(path):
        words = line.split()
        if words[:2] == ["UNITS", "DISTANCE"]:
            units = float(words[3])
        elif words and words[0] == "DIEAREA" and units:
            numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
            return (numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units
    raise SystemExit(f"{path}: no UNITS and DIEAREA")


def mark_spares(image, plan, die, resolution):
    # each spare group gets a yellow frame; the picture has the die in its
    # middle with an even margin
    height, width = image.shape[:2]
    scale = 1.0 / resolution
    margin_x = (width - die[0] * scale) / 2
    margin_y = (height - die[1] * scale) / 2
    groups = {}
    with open(plan) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            entry = dict(zip(header, line.rstrip("\n").split("\t")))
            x, y = float(entry["x_um"]), float(entry["y_um"])
            left, bottom, right, top = groups.get(entry["group"], (x, y, x, y))
            groups[entry["group"]] = (min(left, x), min(bottom, y), max(right, x + 1.35), max(top, y + 0.27))
    if not groups:
        raise SystemExit(f"{plan}: no spare cells")
    marked = image.copy()
    for left, bottom, right, top in groups.values():
        x0 = int(margin_x + left * scale) - 2
        x1 = int(margin_x + right * scale) + 2
        y0 = int(margin_y + (die[1] - top) * scale) - 2
        y1 = int(margin_y + (die[1] - bottom) * scale) + 2
        for thickness in range(2):
            marked[y0 + thickness, x0:x1 + 1] = (255, 255, 0)
            marked[y1 - thickness, x0:x1 + 1] = (255, 255, 0)
            marked[y0:y1 + 1, x0 + thickness] = (255, 255, 0)
            marked[y0:y1 + 1, x1 - thickness] = (255, 255, 0)
    return marked


def net_segments(path, names):
    # routed segments of the named nets, in um, from the DEF's NETS section
    units = None
    segments = []
    found = set()
    section = False
    current = None
    statement = []
    for line in open(path):
        words = line.split()
        if words[:2] == ["UNITS", "DISTANCE"]:
            units = float(words[3])
        elif words[:1] == ["NETS"]:
            section = True
        elif words[:2] == ["END", "NETS"]:
            break
        elif section:
            statement.extend(words)
            if not words or words[-1] != ";":
                continue
            if statement[0] == "-" and statement[1] in names:
                current = statement[1]
                found.add(current)
                last = None
                routed = False
                for word_index, word in enumerate(statement):
                    if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                        routed = True
                        last = None
                    elif word in ("RECT", "VIRTUAL") or word.startswith("+"):
                        routed = False
                    elif word == "(" and routed:
                        x, y = statement[word_index + 1], statement[word_index + 2]
                        x = last[0] if x == "*" else float(x)
                        y = last[1] if y == "*" else float(y)
                        if last is not None:
                            segments.append((last[0] / units, last[1] / units, x / units, y / units))
                        last = (x, y)
            statement = []
    missing = set(names) - found
    if missing:
        raise SystemExit(f"{path}: no net {sorted(missing)[0]} (and {len(missing) - 1} more)")
    return segments


def mark_nets(image, segments, die, resolution):
    # the changed nets' wires in white on a black edge
    height, width = image.shape[:2]
    scale = 1.0 / resolution
    margin_x = (width - die[0] * scale) / 2
    margin_y = (height - die[1] * scale) / 2
    marked = image.copy()
    for half, colour in ((2, (0, 0, 0)), (1, (255, 255, 255))):
        for x0, y0, x1, y1 in segments:
            steps = max(1, int(max(abs(x1 - x0), abs(y1 - y0)) * scale))
            for step in range(steps + 1):
                x = x0 + (x1 - x0) * step / steps
                y = y0 + (y1 - y0) * step / steps
                column = int(margin_x + x * scale)
                row = int(margin_y + (die[1] - y) * scale)
                marked[max(row - half, 0):row + half + 1, max(column - half, 0):column + half + 1] = colour
    return marked


def main():
    parser = argparse.ArgumentParser(description="Rewrite a picture of the layout as a small palette PNG.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--levels", type=int, default=4, help="levels kept of each colour channel")
    parser.add_argument("--spares", help="spares.tsv of the layout, whose groups are framed")
    parser.add_argument("--def", dest="layout", help="the DEF drawn, for its die")
    parser.add_argument("--nets", help="file of net names whose wires are drawn over the picture")
    parser.add_argument("--resolution", type=float, default=0.25, help="um a pixel of the source")
    arguments = parser.parse_args()
    image = read_png(arguments.source)
    if arguments.spares:
        if not arguments.layout:
            raise SystemExit("--spares needs --def")
        image = mark_spares(image, arguments.spares, die_size(arguments.layout), arguments.resolution)
    if arguments.nets:
        if not arguments.layout:
            raise SystemExit("--nets needs --def")
        names = [line.split()[0] for line in open(arguments.nets) if line.strip() and not line.startswith("#")]
        if not names:
            raise SystemExit(f"{arguments.nets}: no nets")
        segments = net_segments(arguments.layout, set(names))
        if not segments:
            raise SystemExit(f"{arguments.layout}: the nets of {arguments.nets} have no wires")
        image = mark_nets(image, segments, die_size(arguments.layout), arguments.resolution)
    write_palette_png(arguments.target, image, arguments.levels)


if __name__ == "__main__":
    main()
