#!/usr/bin/env python3
"""Picture of a heat map that OpenROAD dumped as CSV, with its spread."""
import csv
import subprocess
import sys

SCALE = 3
# blue at 0%, green at 50, yellow at 80, red at 100, white from 120 on
STOPS = [(0, (0, 0, 80)), (50, (0, 160, 0)), (80, (230, 230, 0)), (100, (230, 0, 0)), (120, (255, 255, 255))]


def colour(value):
    if value >= STOPS[-1][0]:
        return STOPS[-1][1]
    for (low, low_colour), (high, high_colour) in zip(STOPS, STOPS[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
    return STOPS[0][1]


def main():
    source, picture = sys.argv[1], sys.argv[2]
    with open(source) as table:
        reader = csv.reader(table)
        next(reader)
        bins = [tuple(float(value) for value in row) for row in reader]
    width = int(max(row[2] for row in bins) * SCALE) + 1
    height = int(max(row[3] for row in bins) * SCALE) + 1
    pixels = bytearray(width * height * 3)
    for x0, y0, x1, y1, value in bins:
        shade = bytes(colour(value))
        for row in range(int(y0 * SCALE), int(y1 * SCALE)):
            for column in range(int(x0 * SCALE), int(x1 * SCALE)):
                index = ((height - 1 - row) * width + column) * 3
                pixels[index:index + 3] = shade
    raw = picture + '.ppm'
    with open(raw, 'wb') as out:
        out.write(b'P6 %d %d 255\n' % (width, height) + bytes(pixels))
    subprocess.run(['convert', raw, picture], check=True)
    values = sorted(row[4] for row in bins)
    count = len(values)
    print('%d bins: median %.1f%%, 90th percentile %.1f%%, 99th %.1f%%, highest %.1f%%, %.2f%% of bins above 100%%' % (
        count, values[count // 2], values[int(count * 0.9)], values[int(count * 0.99)], values[-1],
        100.0 * sum(1 for value in values if value > 100) / count))


if __name__ == '__main__':
    main()
