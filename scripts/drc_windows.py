#!/usr/bin/env python3
"""Which windows of the die the deck judged, over several runs of the drc check.

Usage: drc_windows.py [--plan | --map] DIE_WIDTH_UM DIE_HEIGHT_UM COLUMNS ROWS OUT [OUT ...]
       drc_windows.py --def FINAL.def [--lef MACRO.lef ...] DIE_WIDTH_UM ... OUT [OUT ...]

Each OUT is the --out folder of one `signoff run ... --only drc --seed N`. The check cuts
the die into COLUMNS by ROWS equal windows (25 by 22 for this block: 550 windows of about
10 um) and runs the kit's deck on a clip of each window that it draws, as
drc/windowK.gds. A window is known by the middle of the cell layers in its clip (layers
1/0 and 2/0, which the clip cuts at the window's edge plus a halo of 1 to 2 um).
For each folder the script prints the seed's windows, its verdict and its markers outside
the stock rules from report.json, and at the end the windows that no folder judged, each
marked n when it lies in the notch of the L (no cell there).

With --plan the folders are probes: drc runs stopped once their clips were written,
before the deck ran. The script then picks seeds greedily, each adding the most windows
not yet drawn, until the picked seeds draw every window that any probe drew, and prints
them; the picked seeds are then run in full. A probe judges nothing. With --given N, the
first N folders count as judged already (runs that have passed, or are running) and the
seeds are picked from the others to add what those do not draw.

With --map it prints the die as a grid, north row first: for each window the number of
folders (runs or probes) that drew it, + for ten or more, and . for none.

With --def, the never-judged windows are weighed against the final DEF: for each one the
count of placed cells other than fill, decap, tap cells and macros (the cells that the
sign-off command counts as placed_cells), and whether it lies under a macro (marked s when
its middle lies inside a macro whose size the --lef files give). Their sum says how much of
the logic no seed judged.

The windows found in a folder are written to OUT/drc/windows.txt and read from there on
later calls, so the clips may be deleted once read.

Needs KLayout's Python module (klayout.db).
"""
import json
import pathlib
import sys

import klayout.db as kdb

# The L's notch: the south-east corner, 60.264 um wide and 71.550 um high (specification,
# Floorplan)
NOTCH_WIDTH_UM = 60.264
NOTCH_HEIGHT_UM = 71.550
CACHE = "windows.txt"


def window_of(path, width, height, columns, rows):
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    for layer, datatype in ((1, 0), (2, 0)):
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        region = kdb.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        x = (box.left + box.right) / 2
        y = (box.bottom + box.top) / 2
        return min(int(x / (width / columns)), columns - 1), min(int(y / (height / rows)), rows - 1)
    return None


def clip_windows(out, width, height, columns, rows):
    # The windows found in a folder are kept in drc/windows.txt, so that the clips (about
    # 0.8 GB a run) can be deleted once read; the sign-off command empties its --out
    # folder on each run, which takes the file with it
    cache = out / "drc" / CACHE
    grid = f"{width} {height} {columns} {rows}"
    if cache.exists():
        lines = cache.read_text().splitlines()
        if len(lines) < 2 or lines[1] != f"grid {grid}":
            sys.exit(f"drc_windows: {cache} is not for the grid {grid}")
        windows = []
        for line in lines[2:]:
            fields = line.split()
            if len(fields) != 3 or not fields[0].startswith("window"):
                sys.exit(f"drc_windows: unparsed line in {cache}: {line!r}")
            windows.append((int(fields[1]), int(fields[2])))
        if not windows:
            sys.exit(f"drc_windows: {cache} lists no window")
        return windows
    clips = sorted((out / "drc").glob("window*.gds"), key=lambda p: int(p.stem[6:]))
    if not clips:
        sys.exit(f"drc_windows: no window clips in {out / 'drc'}")
    windows = []
    rows_out = ["# written by scripts/drc_windows.py from the clips drc/windowK.gds", f"grid {grid}"]
    for clip in clips:
        window = window_of(clip, width, height, columns, rows)
        if window is None:
            sys.exit(f"drc_windows: no cell layer in {clip}")
        windows.append(window)
        rows_out.append(f"{clip.stem} {window[0]} {window[1]}")
    cache.write_text("\n".join(rows_out) + "\n")
    return windows


PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in pathlib.Path(lef).read_text().splitlines():
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
            elif macro and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                sizes[macro] = (float(fields[1]), float(fields[3].rstrip(";")))
    if lefs and not sizes:
        sys.exit(f"drc_windows: no MACRO with a SIZE in {' '.join(lefs)}")
    return sizes


def def_contents(path, sizes, width, height, columns, rows):
    """Placed logic cells per window and the boxes of the macros, from a DEF"""
    units = None
    cells = {}
    macros = []
    placed = 0
    inside = False
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "UNITS" and len(fields) >= 4:
            units = int(fields[3])
        elif fields[0] == "COMPONENTS":
            inside = True
        elif fields[0] == "END" and len(fields) > 1 and fields[1] == "COMPONENTS":
            break
        elif inside and fields[0] == "-":
            if "PLACED" in fields:
                at = fields.index("PLACED")
            elif "FIXED" in fields:
                at = fields.index("FIXED")
            else:
                sys.exit(f"drc_windows: unplaced component in {path}: {line.strip()!r}")
            if units is None:
                sys.exit(f"drc_windows: no UNITS before the COMPONENTS of {path}")
            master = fields[2]
            x, y = int(fields[at + 2]) / units, int(fields[at + 3]) / units
            if master in sizes:
                w, h = sizes[master]
                if fields[at + 5] in ("E", "W", "FE", "FW"):
                    w, h = h, w
                macros.append((x, y, x + w, y + h))
                continue
            if master.startswith(PHYSICAL_ONLY):
                continue
            window = (min(int(x / (width / columns)), columns - 1), min(int(y / (height / rows)), rows - 1))
            cells[window] = cells.get(window, 0) + 1
            placed += 1
    if not inside or placed == 0:
        sys.exit(f"drc_windows: no placed cell in the COMPONENTS of {path}")
    return cells, macros, placed


def grid(args):
    try:
        return float(args[0]), float(args[1]), int(args[2]), int(args[3])
    except (ValueError, IndexError):
        sys.exit(f"drc_windows: expected DIE_WIDTH_UM DIE_HEIGHT_UM COLUMNS ROWS, got {' '.join(args[:4])}")


def plan(args):
    given = 0
    if args and args[0] == "--given":
        if len(args) < 2 or not args[1].isdigit():
            sys.exit("drc_windows: --given needs a count")
        given = int(args[1])
        args = args[2:]
    if len(args) < 5 + given:
        sys.exit("usage: drc_windows.py --plan [--given N] DIE_WIDTH_UM DIE_HEIGHT_UM COLUMNS ROWS OUT [OUT ...]")
    width, height, columns, rows = grid(args)
    drawn = {}
    for out in args[4:]:
        out = pathlib.Path(out)
        windows = set(clip_windows(out, width, height, columns, rows))
        if len(windows) < 100:
            sys.exit(f"drc_windows: {out} holds only {len(windows)} clips; the probe stopped too early")
        drawn[out.name] = windows
    names = [pathlib.Path(out).name for out in args[4:]]
    every = set().union(*drawn.values())
    covered = set().union(set(), *(drawn[name] for name in names[:given]))
    candidates = [name for name in names[given:] if name not in names[:given]]
    picked = []
    while covered != every:
        name = max(sorted(candidates), key=lambda n: len(drawn[n] - covered))
        picked.append(f"{name}(+{len(drawn[name] - covered)})" if given else name)
        covered |= drawn[name]
    if given:
        print(f"{len(drawn)} folders draw {len(every)} of {columns * rows} windows; the first {given} draw "
              f"{len(set().union(set(), *(drawn[n] for n in names[:given])))}, and {len(picked)} more draw the rest "
              f"(windows each adds): {' '.join(picked)}")
    else:
        print(f"{len(drawn)} probes draw {len(every)} of {columns * rows} windows; "
              f"{len(picked)} of them draw all of those: {' '.join(picked)}")


def draw_map(args):
    width, height, columns, rows = grid(args)
    count = {}
    for out in args[4:]:
        for window in set(clip_windows(pathlib.Path(out), width, height, columns, rows)):
            count[window] = count.get(window, 0) + 1
    for r in range(rows - 1, -1, -1):
        cells = "".join("." if (c, r) not in count else (str(count[(c, r)]) if count[(c, r)] < 10 else "+")
                        for c in range(columns))
        print(f"{r:2d} {cells}")
    print(f"drawn by {len(args) - 4} folders: {len(count)} of {columns * rows} windows")


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--map":
        if len(sys.argv) < 7:
            sys.exit("usage: drc_windows.py --map DIE_WIDTH_UM DIE_HEIGHT_UM COLUMNS ROWS OUT [OUT ...]")
        draw_map(sys.argv[2:])
        return
    if len(sys.argv) > 1 and sys.argv[1] == "--plan":
        plan(sys.argv[2:])
        return
    args = sys.argv[1:]
    def_file = None
    lefs = []
    while args and args[0] in ("--def", "--lef"):
        if len(args) < 2:
            sys.exit(f"drc_windows: {args[0]} needs a file")
        if args[0] == "--def":
            def_file = args[1]
        else:
            lefs.append(args[1])
        args = args[2:]
    if lefs and not def_file:
        sys.exit("drc_windows: --lef goes with --def")
    if len(args) < 5:
        sys.exit("usage: drc_windows.py [--plan | --map | --def DEF [--lef LEF ...]] "
                 "DIE_WIDTH_UM DIE_HEIGHT_UM COLUMNS ROWS OUT [OUT ...]")
    width, height, columns, rows = grid(args)
    judged = set()
    for out in args[4:]:
        out = pathlib.Path(out)
        report = out / "report.json"
        if not report.exists():
            sys.exit(f"drc_windows: {report} is missing")
        data = json.loads(report.read_text())
        check = data.get("checks", {}).get("drc")
        if not isinstance(check, dict):
            sys.exit(f"drc_windows: {report} has no drc check")
        figures = check.get("figures", {})
        markers = figures.get("drc_violations", {}).get("value")
        stock = figures.get("drc_stock_markers", {}).get("value")
        windows = clip_windows(out, width, height, columns, rows)
        new = set(windows) - judged
        judged |= set(windows)
        names = " ".join(f"{c},{r}" for c, r in sorted(windows))
        print(f"{out.name}: {check.get('status')}, {len(windows)} windows ({len(new)} not judged before), "
              f"{markers} markers outside the stock rules, {stock} stock markers")
        print(f"  windows (column,row): {names}")
    never = []
    for c in range(columns):
        for r in range(rows):
            if (c, r) in judged:
                continue
            in_notch = (c * width / columns >= width - NOTCH_WIDTH_UM and (r + 1) * height / rows <= NOTCH_HEIGHT_UM)
            never.append(f"{c},{r}{'n' if in_notch else ''}")
    print(f"judged together: {len(judged)} of {columns * rows} windows")
    empty = sum(1 for name in never if name.endswith("n"))
    print(f"never judged: {len(never)}, of which {empty} lie in the notch and hold no cell (marked n)")
    if never:
        print("  " + " ".join(never))
    if def_file:
        cells, macros, placed = def_contents(def_file, macro_sizes(lefs), width, height, columns, rows)
        weighed = []
        left = 0
        under = 0
        for name in never:
            c, r = (int(v) for v in name.rstrip("n").split(","))
            x, y = (c + 0.5) * width / columns, (r + 0.5) * height / rows
            in_macro = any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in macros)
            under += in_macro
            count = cells.get((c, r), 0)
            left += count
            weighed.append(f"{name}{'s' if in_macro else ''}:{count}")
        print(f"placed cells in the never-judged windows: {left} of {placed} ({100 * left / placed:.2f}%); "
              f"{under} of the windows lie under a macro (marked s), {len(macros)} macros")
        print(f"never judged, with their placed cells: " + " ".join(w for w in weighed if not w.endswith(":0")))
        print(f"never judged and holding no placed cell: {sum(1 for w in weighed if w.endswith(':0'))}")


if __name__ == "__main__":
    main()
