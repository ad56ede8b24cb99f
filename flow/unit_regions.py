#!/usr/bin/env python3
"""Standard-cell area of a placed layout by unit and by floorplan region.

usage: unit_regions.py NETLIST DEF CELL_LEF

NETLIST is the layout's own netlist (the .v written beside the DEF), whose
made-up gates are given to units by flow/unit_cells.py's rules. The regions
are cut from the DEF's own macro placement: the five columns (west strip,
west bank column, spine, east bank column, east strip) by the eight banks'
x, and the bands (south strip, bank rows, lane channels, bank gap, north
channel, north strip) by their y. Fill and decap are left out; tap cells,
buffers, the tree and spares are counted with the unit that they serve, or
with "the rest". Each group of regions is also given with its room, the
core less the SRAMs and their 10 um halos, and its density.
"""

import collections
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import unit_cells  # noqa: E402

SKIP = re.compile(r"sg13g2_(fill|decap)_")


def read_lef(path):
    sizes = {}
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and name:
            sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
    places = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        where = re.search(r"(PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if where:
            places[name.replace("\\", "")] = (master, int(where.group(2)) / units,
                                              int(where.group(3)) / units, where.group(4))
    return die, places


def main():
    netlist, def_path, lef_path = sys.argv[1:4]
    sizes = read_lef(lef_path)
    die, places = read_def(def_path)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", open(def_path).read(), re.M)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(def_path).read()).group(1))
    if not rows:
        print("FAIL no rows in the DEF", file=sys.stderr)
        return 1
    core_box = [min(int(r[0]) for r in rows) / units, min(int(r[1]) for r in rows) / units,
                max(int(r[0]) + int(r[2]) * int(r[4]) for r in rows) / units,
                max(int(r[1]) for r in rows) / units + 3.78]
    sizes_macro = {"RM_IHPSG13_1P_512x32_c2_bm_bist": (416.64, 191.34), "RM_IHPSG13_1P_256x32_c2_bm_bist": (416.64, 118.78)}
    cells = unit_cells.read_netlist(netlist)
    placed = unit_cells.attribute(cells, lambda name: name.startswith("_") or "FILLER" in name)

    # Macros and their boxes
    banks = []
    small = []
    for name, (master, x, y, orient) in places.items():
        if master.startswith("RM_"):
            (banks if "1024x32" in master else small).append((name, master, x, y))
    if len(banks) != 8 or len(small) != 3:
        print(f"FAIL expected 8 banks and 3 small SRAMs, found {len(banks)} and {len(small)}", file=sys.stderr)
        return 1
    bank_w, bank_h = 685.49, 385.37
    xs = sorted({round(x, 2) for _, _, x, _ in banks})
    ys = sorted({round(y, 2) for _, _, _, y in banks})
    if len(xs) != 2 or len(ys) != 4:
        print(f"FAIL banks do not form two columns of four rows: x {xs}, y {ys}", file=sys.stderr)
        return 1
    small_bottom = min(y for _, _, _, y in small)
    columns = [("west strip", xs[0]), ("west column", xs[0] + bank_w), ("spine", xs[1]),
               ("east column", xs[1] + bank_w), ("east strip", 1e9)]
    bands = [("south strip", ys[0]), ("row 4", ys[0] + bank_h), ("lower lane channel", ys[1]),
             ("row 3", ys[1] + bank_h), ("bank gap", ys[2]), ("row 2", ys[2] + bank_h),
             ("upper lane channel", ys[3]), ("row 1", ys[3] + bank_h), ("north channel", small_bottom),
             ("north strip", 1e9)]

    def where(x, y):
        column = next(name for name, edge in columns if x < edge)
        band = next(name for name, edge in bands if y < edge)
        return column, band

    # Cells of each unit, by region
    unit_area = collections.Counter()
    unit_count = collections.Counter()
    region_area = collections.Counter()
    unit_region = collections.defaultdict(collections.Counter)
    unit_x = collections.defaultdict(list)
    unit_y = collections.defaultdict(list)
    missing = 0
    for index, (unit, _) in placed.items():
        master, name, _ = cells[index]
        if SKIP.match(master):
            continue
        if name not in places:
            missing += 1
            continue
        w, h = sizes[master]
        _, x, y, _ = places[name]
        cx, cy = x + w / 2, y + h / 2
        area = w * h
        column, band = where(cx, cy)
        unit = unit or unit_cells.REST
        unit_area[unit] += area
        unit_count[unit] += 1
        region_area[(column, band)] += area
        unit_region[unit][(column, band)] += area
        unit_x[unit].append(cx)
        unit_y[unit].append(cy)
    if missing:
        print(f"FAIL {missing} netlist cells are not placed in the DEF", file=sys.stderr)
        return 1

    print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um; bank columns at x {xs}, rows at y {ys}; "
          f"north strip from y {small_bottom:.2f}")
    print()
    print(f"{'unit':28s} {'cells':>7s} {'area um2':>10s}  {'x 5%..95%':>17s}  {'y 5%..95%':>17s}  main regions")
    for unit, _ in unit_cells.UNITS:
        if not unit_count[unit]:
            continue
        px = sorted(unit_x[unit])
        py = sorted(unit_y[unit])

        def pct(values, p):
            return values[min(len(values) - 1, int(p * len(values)))]
        top = unit_region[unit].most_common(3)
        regions = ", ".join(f"{c}/{b} {100 * a / unit_area[unit]:.0f}%" for (c, b), a in top)
        print(f"{unit:28s} {unit_count[unit]:7d} {unit_area[unit]:10.0f}  {pct(px, .05):7.0f}..{pct(px, .95):7.0f}"
              f"  {pct(py, .05):7.0f}..{pct(py, .95):7.0f}  {regions}")
    print(f"{'total':28s} {sum(unit_count.values()):7d} {sum(unit_area.values()):10.0f}")
    # Room for cells: the core less the SRAMs and their halos, counted on a
    # 2 um grid
    halo = 10.0
    blocks = [(x - halo, y - halo, x + bank_w + halo, y + bank_h + halo) for _, _, x, y in banks]
    for _, master, x, y in small:
        w, h = sizes_macro[master]
        blocks.append((x - halo, y - halo, x + w + halo, y + h + halo))
    room = collections.Counter()
    step = 2.0
    y = core_box[1] + step / 2
    while y < core_box[3]:
        x = core_box[0] + step / 2
        while x < core_box[2]:
            if not any(b[0] <= x < b[2] and b[1] <= y < b[3] for b in blocks):
                room[where(x, y)] += step * step
            x += step
        y += step
    groups = [
        ("north channel and strip", [(c, b) for c, _ in columns for b in ("north channel", "north strip")]),
        ("west strip", [("west strip", b) for b, _ in bands[1:8]]),
        ("east strip", [("east strip", b) for b, _ in bands[1:8]]),
        ("lane channels, field part", [(c, b) for c in ("west column", "spine", "east column")
                                       for b in ("lower lane channel", "upper lane channel")]),
        ("spine beside the rows", [("spine", b) for b in ("row 4", "row 3", "bank gap", "row 2", "row 1")]
         + [("west column", "bank gap"), ("east column", "bank gap")]),
        ("south strip", [(c, "south strip") for c, _ in columns]),
    ]
    print()
    print(f"{'region':28s} {'room um2':>10s} {'cells um2':>10s} {'density':>8s}")
    for name, keys in groups:
        r = sum(room[k] for k in keys)
        c = sum(region_area[k] for k in keys)
        print(f"{name:28s} {r:10.0f} {c:10.0f} {100 * c / r:7.1f}%")

    print()
    print("cell area by region (um2)")
    print(f"{'band':20s}" + "".join(f"{name:>13s}" for name, _ in columns) + f"{'total':>13s}")
    for band, _ in reversed(bands):
        row = [region_area[(column, band)] for column, _ in columns]
        print(f"{band:20s}" + "".join(f"{v:13.0f}" for v in row) + f"{sum(row):13.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
