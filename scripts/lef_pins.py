#!/usr/bin/env python3
"""Pin positions of the block's LEF, grouped as in the integration notes' pin table.

Usage: lef_pins.py CCKD_LEF

Each signal pin's position is the centre of its first shape, in um from the
die's lower-left corner. Pins are grouped by the edge they sit on and by
the port groups of the integration notes; a pin that falls in no group, or
a group without pins, is an error (exit 1).
"""
import re
import sys


# (edge, ports as written in the table, pattern on the port name)
GROUPS = [
    ("west", "`smp_*`", r"smp_"),
    ("notch west edge", "`cof_valid`, `cof_ready`, `cof_addr`, `cof_data[23:0]`",
     r"cof_(valid|ready|addr.*|data\[([0-9]|1[0-9]|2[0-3])\])$"),
    ("notch south edge", "`cof_data[63:24]`", r"cof_data\[(2[4-9]|[3-5][0-9]|6[0-3])\]$"),
    ("east", "`dec_*`", r"dec_"),
    ("south, west of `u_yb`", "`scan_in[7:0]`", r"scan_in\[[0-7]\]$"),
    ("south, west of `u_yb`", "`clk`, `test_mode`, `scan_out[7:0]`, `scan_en`, `rst_n`",
     r"(clk|test_mode|scan_en|rst_n|scan_out\[[0-7]\])$"),
    ("south, west of `u_cw0`", "`scan_in[15:8]`", r"scan_in\[([89]|1[0-5])\]$"),
    ("south, west of `u_cw0`", "`ring_*`, `scan_out[15:8]`", r"(ring_.*|scan_out\[([89]|1[0-5])\])$"),
]


def read_pins(path):
    pins = {}
    name = None
    use = None
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN" and len(words) > 1:
                name, use, layer = words[1], None, None
            elif name and words[0] == "USE":
                use = words[1]
            elif name and words[0] == "LAYER" and layer is None:
                layer = words[1]
            elif name and words[0] == "RECT" and name not in pins and use not in ("POWER", "GROUND"):
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                pins[name] = (layer, (x1 + x2) / 2, (y1 + y2) / 2)
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return pins


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 1
    pins = read_pins(sys.argv[1])
    if not pins:
        print(f"lef-pins: FAIL no signal pin in {sys.argv[1]}")
        return 1
    left = dict(pins)
    failed = 0
    print(f"{'edge':24} {'count':>5} {'layer':5} {'position (um)':20} ports")
    for edge, ports, pattern in GROUPS:
        members = {name: left.pop(name) for name in list(left) if re.match(pattern, name.replace("\\", ""))}
        if not members:
            print(f"lef-pins: FAIL no pin for {ports}")
            failed = 1
            continue
        layers = sorted({layer for layer, x, y in members.values()})
        xs = [x for layer, x, y in members.values()]
        ys = [y for layer, x, y in members.values()]
        vertical = edge in ("west", "east", "notch west edge")
        values = ys if vertical else xs
        axis = "y" if vertical else "x"
        print(f"{edge:24} {len(members):5d} {'/'.join(layers):5} {axis} = {min(values):.1f} to {max(values):.1f}"
              f"{'':4} {ports}")
    if left:
        print(f"lef-pins: FAIL pins in no group: {' '.join(sorted(left))}")
        failed = 1
    print(f"lef-pins: {'FAIL' if failed else 'PASS'} {len(pins)} signal pins")
    return failed


if __name__ == "__main__":
    sys.exit(main())
