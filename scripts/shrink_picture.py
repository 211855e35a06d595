#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# shrink_picture.py - PNG picture reduced to a small palette
# ----------------------------------------------------------------------------

import argparse
import struct
import zlib


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"{path} is no PNG file")
    position = 8
    compressed = b""
    while position < len(data):
        length, = struct.unpack(">I", data[position:position + 4])
        kind = data[position + 4:position + 8]
        body = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b"IHDR":
            width, height, depth, color, _, _, interlace = struct.unpack(">IIBBBBB", body)
            if depth != 8 or color not in (2, 6) or interlace:
                raise SystemExit(f"{path}: only 8-bit RGB or RGBA without interlace is read")
        elif kind == b"IDAT":
            compressed += body
    step = 3 if color == 2 else 4
    raw = zlib.decompress(compressed)
    stride = width * step
    pixels = bytearray()
    previous = bytearray(stride)
    offset = 0
    for _ in range(height):
        kind = raw[offset]
        line = bytearray(raw[offset + 1:offset + 1 + stride])
        offset += 1 + stride
        for i in range(stride):
            left = line[i - step] if i >= step else 0
            up = previous[i]
            corner = previous[i - step] if i >= step else 0
            if kind == 1:
                line[i] = (line[i] + left) & 255
            elif kind == 2:
                line[i] = (line[i] + up) & 255
            elif kind == 3:
                line[i] = (line[i] + ((left + up) >> 1)) & 255
            elif kind == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                line[i] = (line[i] + (left, up, corner)[distances.index(min(distances))]) & 255
        pixels += line
        previous = line
    return width, height, step, pixels


def write_png(path, width, height, indices, palette):
    rows = b"".join(b"\x00" + bytes(indices[y * width:(y + 1) * width]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", b"".join(bytes(color) for color in palette)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Write a PNG picture again with a few levels a channel.")
    parser.add_argument("picture")
    parser.add_argument("--levels", type=int, default=16, help="levels of each colour channel")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    width, height, step, pixels = read_png(args.picture)
    size = 256 // args.levels
    palette = {}
    indices = bytearray()
    for i in range(0, len(pixels), step):
        color = tuple(value // size * size + size // 2 for value in pixels[i:i + 3])
        if color not in palette:
            if len(palette) == 256:
                raise SystemExit("more than 256 colours: use fewer levels")
            palette[color] = len(palette)
        indices.append(palette[color])
    write_png(args.output, width, height, indices, list(palette))
    print(f"picture: {width} x {height} pixels, {len(palette)} colours, {args.output}")


if __name__ == "__main__":
    main()
