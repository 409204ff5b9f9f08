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


def main():
    parser = argparse.ArgumentParser(description="Rewrite a picture of the layout as a small palette PNG.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--levels", type=int, default=4, help="levels kept of each colour channel")
    arguments = parser.parse_args()
    write_palette_png(arguments.target, read_png(arguments.source), arguments.levels)


if __name__ == "__main__":
    main()
