#!/usr/bin/env python3
"""Picture of a placed DEF with each cell coloured by its unit."""
import re
import subprocess
import sys

COLOURS = {
    'lane 0': (230, 60, 60),
    'lane 1': (240, 150, 40),
    'lane 2': (230, 220, 50),
    'lane 3': (150, 220, 60),
    'lane 4': (200, 40, 110),
    'lane 5': (255, 190, 120),
    'lane 6': (190, 190, 30),
    'lane 7': (90, 170, 40),
    'lane sum, accumulator': (60, 200, 200),
    'sequencer': (70, 110, 240),
    'scalar unit': (180, 80, 240),
    'output unit': (240, 90, 200),
    'arithmetic unit': (255, 255, 255),
    'ingest': (150, 100, 50),
    'register file, bridge, control': (160, 160, 100),
    'spares': (0, 255, 120),
    'other': (90, 90, 90),
    'macros': (40, 70, 40),
}
UNITS = [
    ('u_pm_seq/', 'sequencer'),
    ('u_scalar_unit/', 'scalar unit'),
    ('u_out_unit/', 'output unit'),
    ('u_arith_unit/', 'arithmetic unit'),
    ('u_ingest/', 'ingest'),
    ('u_regfile/', 'register file, bridge, control'),
    ('u_apb_bridge/', 'register file, bridge, control'),
    ('u_core_ctrl/', 'register file, bridge, control'),
    ('u_core_reset', 'register file, bridge, control'),
    ('u_apb_reset', 'register file, bridge, control'),
    ('spare_', 'spares'),
]
SCALE = 3


def unit_of(name):
    name = name.replace('\\', '')
    lane = re.match(r'u_mac_array/g_lane\[(\d+)\]', name)
    if lane:
        return 'lane ' + lane.group(1)
    if name.startswith('u_mac_array/'):
        return 'lane sum, accumulator'
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return 'other'


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        for line in open(lef):
            found = re.match(r'\s*MACRO\s+(\S+)', line)
            if found:
                name = found.group(1)
            found = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
            if found and name:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
                name = None
    return sizes


def main():
    def_path, picture = sys.argv[1], sys.argv[2]
    sizes = read_sizes(sys.argv[3:])
    text = open(def_path).read()
    dbu = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()
    width = int(int(die[2]) / dbu * SCALE) + 1
    height = int(int(die[3]) / dbu * SCALE) + 1
    pixels = bytearray(width * height * 3)
    components = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    area = {}
    pattern = r'- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)'
    for name, master, x, y, orient in re.findall(pattern, components):
        if master.startswith(('TAPCELL', 'FILLER', 'DECAP')):
            continue
        cell_width, cell_height = sizes.get(master, (0.0, 0.0))
        if orient in ('E', 'W', 'FE', 'FW'):
            cell_width, cell_height = cell_height, cell_width
        unit = 'macros' if master.startswith('fakeram') else unit_of(name)
        area[unit] = area.get(unit, 0.0) + cell_width * cell_height
        colour = bytes(COLOURS[unit])
        x0 = int(int(x) / dbu * SCALE)
        y0 = int(int(y) / dbu * SCALE)
        for row in range(y0, max(y0 + 1, int(y0 + cell_height * SCALE))):
            for column in range(x0, max(x0 + 1, int(x0 + cell_width * SCALE))):
                if 0 <= column < width and 0 <= row < height:
                    index = ((height - 1 - row) * width + column) * 3
                    pixels[index:index + 3] = colour
    raw = picture + '.ppm'
    with open(raw, 'wb') as out:
        out.write(b'P6 %d %d 255\n' % (width, height) + bytes(pixels))
    subprocess.run(['convert', raw, picture], check=True)
    for unit in COLOURS:
        if unit in area:
            print('%-32s %9.1f um2  rgb%s' % (unit, area[unit], COLOURS[unit]))


if __name__ == '__main__':
    main()
