#!/usr/bin/env python3
"""Herbarium-DQP layout picture."""

import argparse
import struct
import sys
import zlib
from pathlib import Path

import numpy as np
from klayout import lay


def read_panel(path):
    if not Path(path).is_file():
        raise SystemExit(f"layout_picture: no panel {path}")
    try:
        buffer = lay.PixelBuffer.read_png(str(path))
    except RuntimeError as error:
        raise SystemExit(f"layout_picture: {path}: {error}")
    width, height = buffer.width(), buffer.height()
    # Drop the size header; each pixel follows as B, G, R, A
    pixels = np.frombuffer(buffer.to_bytes()[8:], dtype=np.uint8)
    return pixels.reshape(height, width, 4)[:, :, 2::-1].astype(np.float32)


def shrink(image, scale):
    height, width = image.shape[0] // scale, image.shape[1] // scale
    image = image[:height * scale, :width * scale]
    return image.reshape(height, scale, width, scale, 3).mean(axis=(1, 3))


# Join panels of one height, so that their dies line up
def join(panels, gap):
    height = panels[0].shape[0]
    if any(panel.shape[0] != height for panel in panels):
        raise SystemExit("layout_picture: the panels differ in height")
    width = sum(panel.shape[1] for panel in panels) + gap * (len(panels) - 1)
    image = np.zeros((height, width, 3), dtype=np.float32)
    x = 0
    for panel in panels:
        image[:panel.shape[0], x:x + panel.shape[1]] = panel
        x += panel.shape[1] + gap
    return image


# Quantize each channel to a few levels, black and white kept, before
# compression. The cells and wires scale down to a fine noise that otherwise
# takes most of the file.
def quantize(image, levels):
    step = 255.0 / (levels - 1)
    return np.round(np.round(image / step) * step).astype(np.uint8)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))


def write_png(path, image):
    height, width, _ = image.shape
    rows = np.zeros((height, 1 + 3 * width), dtype=np.uint8)
    rows[:, 1:] = image.reshape(height, 3 * width)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    data = zlib.compress(rows.tobytes(), 9)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", data) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Join layout pictures side by side")
    parser.add_argument("output")
    parser.add_argument("panels", nargs="+")
    parser.add_argument("--scale", type=int, default=1, help="factor to shrink each panel by")
    parser.add_argument("--gap", type=int, default=10, help="pixels between panels")
    parser.add_argument("--levels", type=int, default=16, help="levels of each color channel")
    parser.add_argument("--max-size", default="900x700", help="largest width x height in pixels")
    parser.add_argument("--max-bytes", type=int, default=400000)
    args = parser.parse_args()

    panels = []
    for path in args.panels:
        panel = read_panel(path)
        print(f"layout_picture: {path}: {panel.shape[1]} x {panel.shape[0]} pixels")
        panels.append(shrink(panel, args.scale))
    image = quantize(join(panels, args.gap), args.levels)
    write_png(args.output, image)

    height, width, _ = image.shape
    size = Path(args.output).stat().st_size
    print(f"layout_picture: {args.output}: {width} x {height} pixels, {size} bytes")
    max_width, max_height = (int(value) for value in args.max_size.split("x"))
    if width > max_width or height > max_height or size > args.max_bytes:
        print(f"layout_picture: FAIL, larger than {args.max_size} pixels or {args.max_bytes} bytes")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
