#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# npc_neighbours.py
# Abutted cell pairs that break npc.2
# ----------------------------------------------------------------------------
"""Finds the pairs of kit cells whose npc shapes break npc.2 when one abuts
the other in a row, and the fewest masters to pad against them:

    python3 scripts/npc_neighbours.py [--gds GDS] [--lef LEF] [--def DEF]
        [--pairs OUT] [--padding OUT]

The Python must have the klayout module. The outline of a cell is its LEF
SIZE. Exit 1 on a file that cannot be read, a GDS with no kit cell or no npc
shape, or a result that misses a known pair.
"""

import argparse
import fnmatch
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db

PREFIX        = "sky130_fd_sc_hd__"
NPC           = (95, 20)
OUTLINE       = (236, 0)
SPACING       = 270
SITE          = 460
ROW_HEIGHT    = 2720
WINDOW        = 2 * SPACING + SITE
DONT_USE      = ("sky130_fd_sc_hd__lpflow_*", "sky130_fd_sc_hd__probe*")
PHYSICAL      = ("SPACER", "WELLTAP")
FIXED_MASTERS = ("sky130_fd_sc_hd__decap_3", "sky130_fd_sc_hd__tapvpwrvgnd_1")
KNOWN_PAIRS   = (("and2_0", "o21ai_0"), ("conb_1", "o21ai_0"), ("conb_1", "and3_1"))

ROW_ORIENT = {("N", False): "N", ("N", True): "FN", ("FS", False): "FS", ("FS", True): "S"}
DEF_ORIENT = {value: key for key, value in ROW_ORIENT.items()}


class InputError(Exception):
    pass


def short(name):
    return name[len(PREFIX):] if name.startswith(PREFIX) else name


# ------------------------------------------------------------------- Inputs ---
def read_lef(path):
    masters = {}
    name = None
    try:
        with open(path) as text:
            lines = text.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read the LEF: {error}")
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            masters[name] = {"class": "", "size": None, "origin": (0, 0)}
        elif name and words[0] == "CLASS" and masters[name]["class"] == "":
            masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
        elif name and words[0] == "SIZE":
            masters[name]["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif name and words[0] == "ORIGIN":
            masters[name]["origin"] = (round(float(words[1]) * 1000), round(float(words[2]) * 1000))
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    if not masters:
        raise InputError(f"no MACRO in the LEF {path}")
    return masters


def read_gds(path):
    if not os.path.isfile(path):
        raise InputError(f"no GDS at {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"cannot read the GDS {path}: {error}")
    if abs(layout.dbu - 0.001) > 1e-9:
        raise InputError(f"database unit {layout.dbu} um, not 0.001")

    cells = [cell for cell in layout.each_cell() if cell.name.startswith(PREFIX)]
    if not cells:
        raise InputError(f"no {PREFIX}* cell in {path}")

    npc_layer = layout.find_layer(*NPC)
    outline_layer = layout.find_layer(*OUTLINE)
    if npc_layer is None:
        raise InputError(f"no npc shape ({NPC[0]}/{NPC[1]}) in {path}")
    shapes = {}
    for cell in cells:
        npc = db.Region(cell.begin_shapes_rec(npc_layer)).merged()
        outline = db.Box()
        if outline_layer is not None:
            outline = db.Region(cell.begin_shapes_rec(outline_layer)).bbox()
        shapes[cell.name] = (npc, outline)
    if all(npc.is_empty() for npc, _ in shapes.values()):
        raise InputError(f"no npc shape ({NPC[0]}/{NPC[1]}) in the cells of {path}")
    return shapes


def read_def(path):
    placed = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    inside = False
    try:
        with open(path) as text:
            for line in text:
                if line.startswith("COMPONENTS"):
                    inside = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                if not inside:
                    continue
                match = pattern.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    placed.append((name, master, int(x), int(y), orient))
    except OSError as error:
        raise InputError(f"cannot read the DEF: {error}")
    if not placed:
        raise InputError(f"no placed component in {path}")
    return placed


# ------------------------------------------------------------------ Masters ---
def collect_masters(shapes, lef):
    masters = {}
    notes = []
    for name, (npc, outline) in sorted(shapes.items()):
        if npc.is_empty():
            continue
        size = lef.get(name, {}).get("size")
        if size is None and outline.empty():
            notes.append(f"{short(name)}: no LEF SIZE and no outline, left out")
            continue
        if size is None:
            size = (outline.width(), outline.height())
            notes.append(f"{short(name)}: not in the LEF, outline {OUTLINE[0]}/{OUTLINE[1]} used")
        if size[1] != ROW_HEIGHT:
            notes.append(f"{short(name)}: {size[1] / 1000:g} um high, left out of the row pairs")
            continue
        if lef.get(name, {}).get("origin", (0, 0)) != (0, 0):
            notes.append(f"{short(name)}: LEF ORIGIN not at 0 0, left out")
            continue
        if not outline.empty() and outline != db.Box(0, 0, *size):
            notes.append(f"{short(name)}: outline {outline} differs from the LEF SIZE")
        masters[name] = (npc, size[0])
    return masters, notes


def oriented(npc, width, mirrored, flipped):
    if mirrored:
        npc = npc.transformed(db.Trans(db.Trans.M90, width, 0))
    if flipped:
        npc = npc.transformed(db.Trans(db.Trans.M0, 0, ROW_HEIGHT))
    return npc


def face(npc, width, side):
    """npc near one side edge, seen from the edge outward into the cell."""
    if side == "R":
        npc = npc.transformed(db.Trans(db.Trans.M90, width, 0))
    window = npc & db.Region(db.Box(0, 0, WINDOW, ROW_HEIGHT))
    return tuple(sorted(str(polygon) for polygon in window.each()))


# ------------------------------------------------------------------- Checks ---
# The deck checks npc.2 with space, which measures notches too, so npc shapes
# that merge across the shared edge can fail as well as separate ones.
def npc2(region):
    return region.space_check(SPACING, False, db.Metrics.Euclidian)


def new_errors(left, right, gap):
    """npc.2 errors that exist only with both cells in place."""
    left_npc, left_width = left
    right_npc = right[0].moved(left_width + gap, 0)
    merged = (left_npc + right_npc).merged()
    alone = (npc2(left_npc) + npc2(right_npc)).edges()

    errors = []
    for pair in npc2(merged).each():
        sides = db.Edges([pair.first, pair.second])
        if (sides - alone).is_empty():
            continue
        kind = "space"
        for polygon in merged.each():
            if (sides - db.Edges(polygon)).is_empty():
                kind = "notch"
        errors.append((pair.distance(), kind, pair.bbox().moved(-left_width - gap, 0)))
    return sorted(errors, key=lambda error: error[0])


def find_pairs(masters, gap):
    """Every (left, right, row, left mirrored, right mirrored) with an error."""
    faces = {}
    for name, (npc, width) in masters.items():
        faces[name] = {side: face(npc, width, side) for side in ("L", "R")}

    # Errors that need both cells lie within twice the spacing of the shared
    # edge, so cells alike there give the same result and are checked once.
    cache = {}
    pairs = []
    for row in ("N", "FS"):
        flipped = row == "FS"
        for left_mirrored in (False, True):
            for right_mirrored in (False, True):
                left_side = "L" if left_mirrored else "R"
                right_side = "R" if right_mirrored else "L"
                for left_name, (left_npc, left_width) in masters.items():
                    left = (oriented(left_npc, left_width, left_mirrored, flipped), left_width)
                    for right_name, (right_npc, right_width) in masters.items():
                        key = (faces[left_name][left_side], faces[right_name][right_side], flipped)
                        if key not in cache:
                            right = (oriented(right_npc, right_width, right_mirrored, flipped), right_width)
                            cache[key] = new_errors(left, right, gap)
                        if cache[key]:
                            pairs.append((left_name, right_name, row, left_mirrored, right_mirrored, cache[key]))
    return pairs


# -------------------------------------------------------------------- Cover ---
def minimum_cover(pairs, barred, weight):
    """Fewest masters that touch every pair, then fewest placed instances."""
    remaining = []
    for pair in pairs:
        free = pair - barred
        if not free:
            raise InputError(f"pair {' '.join(sorted(map(str, pair)))} has no master that can be padded")
        remaining.append(frozenset(free))
    forced = frozenset(next(iter(pair)) for pair in remaining if len(pair) == 1)
    remaining = [pair for pair in remaining if not pair & forced]

    def cost(selection):
        return (len(selection), sum(weight.get(name, 0) for name in selection))

    best = None

    def search(selection, remaining):
        nonlocal best
        if best is not None and cost(selection) >= cost(best):
            return
        if not remaining:
            best = selection
            return
        degree = Counter(name for pair in remaining for name in pair)
        name = max(sorted(degree), key=degree.get)
        search(selection | {name}, [pair for pair in remaining if name not in pair])
        neighbours = frozenset(other for pair in remaining if name in pair for other in pair) - {name}
        search(selection | neighbours, [pair for pair in remaining if not pair & neighbours])

    search(forced, remaining)
    return sorted(best)


# ------------------------------------------------------------------ Reports ---
def write_pairs(path, pairs):
    with open(path, "w") as out:
        out.write("# left\tright\trow\tleft_orient\tright_orient\tspacing_um\tkind\tbox_from_shared_edge_um\n")
        for left, right, row, left_mirrored, right_mirrored, errors in pairs:
            distance, kind, box = min(errors, key=lambda error: error[0])
            where = f"({box.left / 1000:.3f},{box.bottom / 1000:.3f};{box.right / 1000:.3f},{box.top / 1000:.3f})"
            out.write(f"{short(left)}\t{short(right)}\t{row}\t{ROW_ORIENT[row, left_mirrored]}\t"
                      f"{ROW_ORIENT[row, right_mirrored]}\t{distance / 1000:.3f}\t{kind}\t{where}\n")


def abutments(components, widths, bad):
    rows = defaultdict(list)
    for name, master, x, y, orient in components:
        if master in widths and orient in DEF_ORIENT:
            rows[y].append((x, name, master, orient))
    found = []
    for y, cells in rows.items():
        cells.sort()
        for (x, name, master, orient), (next_x, next_name, next_master, next_orient) in zip(cells, cells[1:]):
            if x + widths[master] != next_x:
                continue
            row, mirrored = DEF_ORIENT[orient]
            next_row, next_mirrored = DEF_ORIENT[next_orient]
            if row != next_row:
                continue
            if (master, next_master, row, mirrored, next_mirrored) in bad:
                found.append((next_x, y, name, master, orient, next_name, next_master, next_orient))
    return sorted(found)


def usable_masters(masters, lef):
    usable = set()
    for name in masters:
        if name not in lef or lef[name]["class"].split(" ")[-1] in PHYSICAL:
            continue
        if any(fnmatch.fnmatch(name, pattern) for pattern in DONT_USE):
            continue
        usable.add(name)
    return usable


def facing_edges(pairs, names):
    """Cell edges, unmirrored, that meet the neighbour in the pairs."""
    edges = {name: set() for name in names}
    for left, right, _, left_mirrored, right_mirrored, _ in pairs:
        if left in edges:
            edges[left].add("left" if left_mirrored else "right")
        if right in edges:
            edges[right].add("right" if right_mirrored else "left")
    return edges


def main():
    kit = os.environ.get("PDK_ROOT", "")
    flow = os.environ.get("FLOW_HOME", "")
    parser = argparse.ArgumentParser(description="npc.2 pairs of abutted kit cells")
    parser.add_argument("--gds", default=os.path.join(kit, "sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds"))
    parser.add_argument("--lef", default=os.path.join(flow, "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"))
    parser.add_argument("--def", dest="def_path", help="placed design to count the padded masters in")
    parser.add_argument("--pairs", help="file for the pair list")
    parser.add_argument("--padding", help="file for the set_placement_padding command")
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        shapes = read_gds(args.gds)
        components = read_def(args.def_path) if args.def_path else []
    except InputError as error:
        print(f"NPC FAIL: {error}")
        return 1

    masters, notes = collect_masters(shapes, lef)
    for note in notes:
        print(f"NPC NOTE: {note}")
    if not masters:
        print("NPC FAIL: no kit cell with npc shapes and a one-row outline")
        return 1
    print(f"NPC: {len(shapes)} kit cells, {len(masters)} of one row with npc shapes")

    # Pairs abutted and one site apart
    pairs = find_pairs(masters, 0)
    padded = find_pairs(masters, SITE)
    print(f"NPC: {len(pairs)} ordered pairs abutted, {len(padded)} one site apart")
    if args.pairs:
        write_pairs(args.pairs, pairs)

    kinds = Counter((row, errors[0][1]) for _, _, row, _, _, errors in pairs)
    for (row, kind), number in sorted(kinds.items()):
        print(f"NPC:   row {row:<2}  {kind:<5}  {number} pairs")
    plain = sum(1 for pair in pairs if not pair[3] and not pair[4])
    print(f"NPC:   {plain} pairs with neither cell mirrored")

    failures = []
    for left, right in KNOWN_PAIRS:
        ways = sorted({f"{ROW_ORIENT[row, left_mirrored]}/{ROW_ORIENT[row, right_mirrored]}"
                       for first, second, row, left_mirrored, right_mirrored, _ in pairs
                       if (first, second) == (PREFIX + left, PREFIX + right)})
        print(f"NPC: {left}/{right}: {' '.join(ways) if ways else 'none'}")
        if not ways:
            failures.append(f"known pair {left}/{right} not found")
    if padded:
        failures.append(f"{len(padded)} pairs still fail one site apart")

    # Cells of adjacent rows meet top to top or bottom to bottom
    bottom = min(npc.bbox().bottom for npc, _ in masters.values())
    top = ROW_HEIGHT - max(npc.bbox().top for npc, _ in masters.values())
    print(f"NPC: npc at least {bottom / 1000:.3f} um from the bottom edge, {top / 1000:.3f} um from the top")
    if 2 * bottom < SPACING or 2 * top < SPACING:
        failures.append("cells of adjacent rows can break npc.2")

    # Masters to pad
    usable = usable_masters(masters, lef)
    count = Counter(master for _, master, *_ in components)
    links = {frozenset((left, right)) for left, right, *_ in pairs if left in usable and right in usable}

    # Endcaps and taps are fixed before legalization, so the cell beside one
    # takes the padding.
    try:
        cover = minimum_cover(links, set(FIXED_MASTERS), count)
    except InputError as error:
        failures.append(str(error))
        cover = []
    print(f"NPC: {len(links)} pairs of usable masters, {len(cover)} masters to pad")
    edges = facing_edges(pairs, cover)
    for name in cover:
        print(f"NPC:   {short(name):<14} npc at the {' and '.join(sorted(edges[name]))} edge"
              + (f", {count[name]} placed" if components else ""))

    # optimize_mirroring flips cells after legalization, while padding stays
    # on the row's left and right, so each padded master takes both sides.
    command = f"set_placement_padding -masters {{{' '.join(cover)}}} -left 1 -right 1"
    print(f"NPC: {command}")
    if args.padding:
        with open(args.padding, "w") as out:
            out.write(command + "\n")

    # Without mirroring each master meets its neighbours with one edge only
    sides = {frozenset(((left, "right"), (right, "left"))) for left, right, _, left_mirrored, right_mirrored, _
             in pairs if left in usable and right in usable and not left_mirrored and not right_mirrored}
    side_count = {(name, side): count[name] for name in usable for side in ("left", "right")}
    barred = {(name, side) for name in FIXED_MASTERS for side in ("left", "right")}
    try:
        side_cover = minimum_cover(sides, barred, side_count)
    except InputError as error:
        failures.append(str(error))
        side_cover = []
    for side in ("left", "right"):
        names = [short(name) for name, padded_side in side_cover if padded_side == side]
        print(f"NPC: unmirrored cells only, -{side} 1 on {{{' '.join(names)}}}")

    # Placed design
    if components:
        instances = sum(count[name] for name in cover)
        area = instances * 2 * SITE * ROW_HEIGHT / 1e6
        print(f"NPC: {instances} placed instances to pad, {area:.1f} um2 at one site on each side")
        widths = {name: lef[name]["size"][0] for name in masters if name in lef}
        bad = {(left, right, row, left_mirrored, right_mirrored)
               for left, right, row, left_mirrored, right_mirrored, _ in pairs}
        hits = abutments(components, widths, bad)
        print(f"NPC: {len(hits)} of the pairs abutted in the placed design")
        for x, y, name, master, orient, next_name, next_master, next_orient in hits:
            print(f"NPC:   edge at ({x / 1000:.3f}, {y / 1000:.3f}): {short(master)} {orient} {name}, "
                  f"{short(next_master)} {next_orient} {next_name}")

    for failure in failures:
        print(f"NPC FAIL: {failure}")
    if failures:
        return 1
    print("NPC PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
