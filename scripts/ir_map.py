#!/usr/bin/env python3
import argparse
import csv
import struct
import zlib
from pathlib import Path

import numpy


# PNG
def write_png(path, pixels, comment=None):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    text = chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1")) if comment else b""
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + text + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


# COLOURS
# Blue at no drop, through green and yellow, to red at the scale's top.
STOPS = numpy.array([[0.0, 40, 60, 200], [0.35, 40, 180, 80], [0.7, 240, 220, 40], [1.0, 220, 30, 30]])


def colour(fraction, stops=STOPS):
    fraction = numpy.clip(fraction, 0.0, 1.0)
    channels = [numpy.interp(fraction, stops[:, 0], stops[:, channel]) for channel in (1, 2, 3)]
    return numpy.stack(channels, axis=-1)


def read_drops(path, supply, ground):
    xs, ys, drops = [], [], []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(supply - volts if not ground else volts)
    if not drops:
        raise SystemExit(f"ir_map: no pins in {path}")
    return numpy.array(xs), numpy.array(ys), numpy.array(drops)


def main():
    parser = argparse.ArgumentParser(description="Draw the static drop of one supply net as a map.")
    parser.add_argument("--voltages", required=True, help="the sign-off IR check's NET.voltage.csv")
    parser.add_argument("--supply", type=float, required=True, help="the corner's supply in volts")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so its drop is its rise")
    parser.add_argument("--scale-pct", type=float, default=2.4, help="drop at the top of the colour scale")
    parser.add_argument("--bin-um", type=float, default=1.0)
    parser.add_argument("--pixels", type=int, default=3, help="pixels a bin")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    xs, ys, drops = read_drops(arguments.voltages, arguments.supply, arguments.ground)
    columns = int(numpy.ceil(xs.max() / arguments.bin_um)) + 1
    rows = int(numpy.ceil(ys.max() / arguments.bin_um)) + 1
    worst = numpy.full((rows, columns), numpy.nan)
    column = (xs / arguments.bin_um).astype(int)
    row = (ys / arguments.bin_um).astype(int)
    for index in numpy.argsort(drops):
        worst[row[index], column[index]] = drops[index]

    # Bins without a pin stay grey. The map is drawn with north up.
    scale = arguments.scale_pct / 100.0 * arguments.supply
    pixels = numpy.full((rows, columns, 3), 90.0)
    filled = ~numpy.isnan(worst)
    pixels[filled] = colour(worst[filled] / scale)
    pixels = numpy.repeat(numpy.repeat(pixels[::-1], arguments.pixels, axis=0), arguments.pixels, axis=1)
    write_png(Path(arguments.out), pixels)

    peak = drops.max()
    print(f"{Path(arguments.voltages).name}: {len(drops)} pins, worst drop {peak * 1000:.2f} mV "
          f"({100 * peak / arguments.supply:.3f}%), mean {drops.mean() * 1000:.2f} mV; "
          f"colour scale 0 to {scale * 1000:.1f} mV; wrote {arguments.out}")


if __name__ == "__main__":
    main()
