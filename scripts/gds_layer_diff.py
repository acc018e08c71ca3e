"""Compares two GDS files of the block on chosen layers, flattened from the top cell.

For each layer it prints the polygon count of each file and the count of polygons of
their exclusive-or, and it fails when any exclusive-or is not empty or a layer is missing
from both files. It serves to show that a metal-only revision leaves the front-end layers
of the layout it starts from as they were.

usage: python3 scripts/gds_layer_diff.py A.gds B.gds [--top soapberry]
       [--layers Activ=1/0,GatPoly=5/0,Cont=6/0,nSD=7/0,pSD=14/0,NWell=31/0]

Needs the klayout Python module.
"""

import argparse
import sys
import time

import klayout.db as kdb

FRONT_END = "Activ=1/0,GatPoly=5/0,Cont=6/0,nSD=7/0,pSD=14/0,NWell=31/0"


def load(path, top_name):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds-layer-diff: no cell {top_name} in {path}")
    return layout, top


def region(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return None
    result = kdb.Region(top.begin_shapes_rec(index))
    result.merge()
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("a")
    parser.add_argument("b")
    parser.add_argument("--top", default="soapberry")
    parser.add_argument("--layers", default=FRONT_END)
    args = parser.parse_args()

    layers = []
    for entry in args.layers.split(","):
        name, _, spec = entry.partition("=")
        layer, _, datatype = spec.partition("/")
        layers.append((name, int(layer), int(datatype)))

    start = time.time()
    layout_a, top_a = load(args.a, args.top)
    layout_b, top_b = load(args.b, args.top)
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        sys.exit(f"gds-layer-diff: database units differ ({layout_a.dbu}, {layout_b.dbu})")

    differing = 0
    for name, layer, datatype in layers:
        region_a = region(layout_a, top_a, layer, datatype)
        region_b = region(layout_b, top_b, layer, datatype)
        if region_a is None and region_b is None:
            print(f"{name} {layer}/{datatype}: in neither file")
            differing += 1
            continue
        region_a = region_a if region_a is not None else kdb.Region()
        region_b = region_b if region_b is not None else kdb.Region()
        xor = region_a ^ region_b
        count = xor.count()
        print(f"{name} {layer}/{datatype}: {region_a.count()} and {region_b.count()} merged polygons, "
              f"{count} in their exclusive-or")
        if count:
            box = xor.bbox()
            print(f"  first difference within {box.to_dtype(layout_a.dbu)} um")
            differing += 1

    seconds = time.time() - start
    if differing:
        print(f"gds-layer-diff: FAIL, {differing} of {len(layers)} layers differ ({seconds:.0f} s)")
        return 1
    print(f"gds-layer-diff: PASS, {len(layers)} layers equal ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
