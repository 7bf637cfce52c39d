#!/usr/bin/env python3
# =============================================================================
# check_metal_space.py
# Minimum spacing of one metal layer over a whole GDS, short edges included
# =============================================================================
"""Measure every gap of one metal layer of a GDS against a minimum spacing.

The kit's design rule manual sets the spacing of two M3 edges at 18 nm at
least (M3.S.1), and more where an edge is short (M3.S.2 to M3.S.5). This
check holds every M3 gap of the whole layout to the 18 nm floor, whatever
the edges' lengths: the line end of a wire, a via's landing and the jog of a
patch are measured as the long sides of wires are. The layer is read flat
from the given top cell, merged, and checked in one piece (no windows), with
Euclidean distances, between shapes and inside one shape (notches).

Each gap is printed with its place in um, its width in nm and the lengths of
the parts of the two edges that face each other across it; markers closer
than 0.1 um are one place.
The check fails on any gap, and also when it cannot judge: a file that does
not read, no or several top cells, or a layer with no shapes.

    check_metal_space.py --gds FILE [--top CELL] [--layer 30/0] [--name M3.S.1]
                         [--min-nm 18] [--report FILE]
    check_metal_space.py --shapes FILE ...

--shapes reads a text layout instead: one rectangle a line, 'x1 y1 x2 y2'
in nm, with '#' comments, at the kit's database unit of 0.25 nm. With
--write-gds it is written to a GDS (top cell SHAPES) and not checked. The
self-tests in tests/cases/metal_space use both.
"""

import argparse
import sys

try:
    import klayout.db as kdb
except ImportError as error:  # a check that can't run fails
    print(f"FAIL cannot import klayout.db: {error}")
    sys.exit(1)

SHAPES_DBU = 0.00025  # um per database unit of a --shapes layout, as in the kit's GDS
PLACE_UM = 0.1      # markers closer than this are one place


def parse_layer(layer_spec):
    try:
        number, datatype = (int(part) for part in layer_spec.split("/"))
    except ValueError:
        raise ValueError(f"layer not parsed: {layer_spec} (expected L/D)") from None
    return number, datatype


def read_shapes(path, layer_spec):
    """Build a one-cell layout from a text file of rectangles in nm."""
    layout = kdb.Layout()
    layout.dbu = SHAPES_DBU
    top = layout.create_cell("SHAPES")
    layer = layout.layer(*parse_layer(layer_spec))
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: not parsed: {line.rstrip()}")
            try:
                x1, y1, x2, y2 = (int(round(int(field) / 1000.0 / SHAPES_DBU)) for field in fields)
            except ValueError:
                raise ValueError(f"{path}:{number}: not parsed: {line.rstrip()}") from None
            if x1 >= x2 or y1 >= y2:
                raise ValueError(f"{path}:{number}: empty rectangle: {line.rstrip()}")
            top.shapes(layer).insert(kdb.Box(x1, y1, x2, y2))
    return layout, top, layer


def read_gds(path, top_name, layer_spec):
    """Read a GDS and pick its top cell and the layer given as 'L/D'."""
    layout = kdb.Layout()
    layout.read(path)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise ValueError(f"{path}: no cell named {top_name}")
    else:
        tops = list(layout.top_cells())
        if len(tops) != 1:
            names = ", ".join(cell.name for cell in tops) or "none"
            raise ValueError(f"{path}: {len(tops)} top cells ({names}); name one with --top")
        top = tops[0]
    index = layout.find_layer(*parse_layer(layer_spec))
    if index is None:
        raise ValueError(f"{path}: layer {layer_spec} is not in the file")
    return layout, top, index


def edge_length_nm(edge, dbu):
    return edge.length() * dbu * 1000.0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--gds", help="layout to check")
    source.add_argument("--shapes", help="text layout of rectangles in nm (self-tests)")
    parser.add_argument("--top", help="top cell (default: the file's only top cell)")
    parser.add_argument("--layer", default="30/0", help="GDS layer/datatype (default 30/0, M3)")
    parser.add_argument("--name", default="M3.S.1", help="rule name printed with each result")
    parser.add_argument("--min-nm", type=float, default=18.0, help="minimum spacing in nm")
    parser.add_argument("--report", help="write the gaps to this file as well")
    parser.add_argument("--write-gds", help="with --shapes: write the layout to this GDS and stop")
    parser.add_argument("--list", type=int, default=50, help="gaps to print (all go to --report)")
    args = parser.parse_args()

    try:
        if args.gds:
            layout, top, layer = read_gds(args.gds, args.top, args.layer)
            source = args.gds
        else:
            layout, top, layer = read_shapes(args.shapes, args.layer)
            source = args.shapes
    except (OSError, RuntimeError, ValueError) as error:
        print(f"FAIL {args.name}: {error}")
        return 1

    if args.write_gds:
        if not args.shapes:
            print(f"FAIL {args.name}: --write-gds needs --shapes")
            return 1
        layout.write(args.write_gds)
        print(f"wrote {args.write_gds} from {args.shapes}")
        return 0

    dbu = layout.dbu
    limit = int(round(args.min_nm / 1000.0 / dbu))
    if abs(limit * dbu * 1000.0 - args.min_nm) > 1e-6:
        print(f"FAIL {args.name}: {args.min_nm} nm is not a whole number of database units ({dbu} um)")
        return 1

    region = kdb.Region(top.begin_shapes_rec(layer))
    shape_count = region.count()
    if shape_count == 0:
        print(f"FAIL {args.name}: layer {args.layer} of {top.name} has no shapes to check")
        return 1
    region.merge()
    box = region.bbox()

    # Every pair of facing edges closer than the limit, between polygons and
    # inside one (notches); Euclidean distance, so that line ends and corners
    # count; no filter on the edges' lengths.
    # Markers within PLACE_UM of each other are one place: each marker's box,
    # grown by half that, is merged with the others, and a marker belongs to
    # the merged polygon that holds its centre.
    pairs = region.space_check(limit, False, kdb.Metrics.Euclidian)
    gaps = []
    places = kdb.Region()
    grow = int(round(PLACE_UM / 2.0 / dbu))
    for pair in pairs.each():
        gaps.append((pair.bbox().center(), pair.distance() * dbu * 1000.0,
                     edge_length_nm(pair.first, dbu), edge_length_nm(pair.second, dbu)))
        places.insert(pair.bbox().enlarged(grow, grow))
    places.merge()
    place_list = []
    for polygon in places.each():
        inside = [gap for gap in gaps if polygon.inside(gap[0])]
        narrowest = min(inside, key=lambda gap: gap[1])
        place_list.append((narrowest, len(inside)))
    place_list.sort(key=lambda item: (item[0][0].x, item[0][0].y))

    width_um = box.width() * dbu
    height_um = box.height() * dbu
    lines = []
    for (center, gap_nm, first_nm, second_nm), count in place_list:
        lines.append(f"  gap {gap_nm:.1f} nm at ({center.x * dbu:.3f}, {center.y * dbu:.3f}) um, "
                     f"facing edge parts {first_nm:.1f} and {second_nm:.1f} nm long"
                     + (f" ({count} edge pairs)" if count > 1 else ""))
    scope = (f"{shape_count} shapes of layer {args.layer} in {top.name} of {source}, "
             f"{width_um:.2f} x {height_um:.2f} um, read whole")
    if args.report:
        with open(args.report, "w", encoding="utf-8") as handle:
            handle.write(f"# {args.name}: gaps under {args.min_nm:g} nm; {scope}\n")
            handle.write("# written by scripts/check_metal_space.py\n")
            for line in lines:
                handle.write(line.strip() + "\n")
    if place_list:
        print(f"FAIL {args.name}: {len(place_list)} places with a gap under {args.min_nm:g} nm "
              f"({len(gaps)} edge pairs); {scope}")
        for line in lines[:args.list]:
            print(line)
        if len(lines) > args.list:
            print(f"  ... {len(lines) - args.list} more" + (f" in {args.report}" if args.report else ""))
        return 1
    print(f"PASS {args.name}: no gap under {args.min_nm:g} nm; {scope}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
