#!/usr/bin/env python3
# Layer comparison below M1

import argparse
import os
import sys
import time

try:
    import klayout.db as db
except ImportError:
    sys.exit("layer_xor: FAIL, no klayout module; run it with $PYTHON_EXE")

# GDS layer numbers of M1 and everything above it (metals, vias, text, die area). Every other
# layer found in either file is compared, so a layer missing from this list is never skipped.
INTERCONNECT = {19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95, 101, 235}


def load(path):
    if not os.path.isfile(path):
        print(f"layer_xor: FAIL, {path} is missing")
        sys.exit(1)
    layout = db.Layout()
    layout.read(path)
    if layout.top_cells() and len(layout.top_cells()) != 1:
        print(f"layer_xor: FAIL, {path} has {len(layout.top_cells())} top cells")
        sys.exit(1)
    return layout


def layers(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def main():
    parser = argparse.ArgumentParser(description="XOR every layer below M1 between two GDS files")
    parser.add_argument("reference", help="revision A GDS")
    parser.add_argument("candidate", help="revision B GDS")
    parser.add_argument("--work", help="folder for the differences, as GDS")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=40.0, help="tile size, um")
    arguments = parser.parse_args()

    print(f"layer_xor: {arguments.reference} against {arguments.candidate}", flush=True)
    reference = load(arguments.reference)
    candidate = load(arguments.candidate)
    if abs(reference.dbu - candidate.dbu) > 1e-9:
        print(f"layer_xor: FAIL, database units differ ({reference.dbu} and {candidate.dbu})")
        sys.exit(1)
    top_a = reference.top_cell()
    top_b = candidate.top_cell()
    if top_a.name != top_b.name:
        print(f"layer_xor: FAIL, top cells differ ({top_a.name} and {top_b.name})")
        sys.exit(1)

    # Pick the layers below M1 present in either file
    layers_a = layers(reference)
    layers_b = layers(candidate)
    compared = sorted(key for key in set(layers_a) | set(layers_b) if key[0] not in INTERCONNECT)
    if not compared:
        print("layer_xor: FAIL, no layer below M1 in either file")
        sys.exit(1)

    # XOR each layer in tiles, flat, since the cell hierarchies of the two files need not match
    failures = []
    difference = db.Layout()
    difference.dbu = reference.dbu
    difference_top = difference.create_cell(top_a.name)
    for layer, datatype in compared:
        start = time.time()
        processor = db.TilingProcessor()
        processor.dbu = reference.dbu
        processor.tile_size(arguments.tile, arguments.tile)
        processor.threads = arguments.threads
        index_a = reference.layer(layer, datatype)
        index_b = candidate.layer(layer, datatype)
        processor.input("a", top_a.begin_shapes_rec(index_a))
        processor.input("b", top_b.begin_shapes_rec(index_b))
        result = db.Region()
        processor.output("o", result)
        processor.queue("_output(o, a ^ b)")
        processor.execute(f"XOR {layer}/{datatype}")
        result.merge()
        count_a = db.Region(top_a.begin_shapes_rec(index_a)).count()
        count_b = db.Region(top_b.begin_shapes_rec(index_b)).count()
        status = "pass" if result.is_empty() else "FAIL"
        print(f"{status}  layer {layer}/{datatype}: {count_a} and {count_b} shapes, {result.count()} differences"
              f" ({time.time() - start:.0f} s)", flush=True)
        if status == "FAIL":
            failures.append(f"{layer}/{datatype}")
            for polygon in list(result.each())[:5]:
                box = polygon.bbox()
                print(f"      at ({box.left * reference.dbu:.3f}, {box.bottom * reference.dbu:.3f})"
                      f" to ({box.right * reference.dbu:.3f}, {box.top * reference.dbu:.3f}) um")
            difference_top.shapes(difference.layer(layer, datatype)).insert(result)

    if arguments.work and failures:
        os.makedirs(arguments.work, exist_ok=True)
        path = os.path.join(arguments.work, "layer_xor_differences.gds")
        difference.write(path)
        print(f"layer_xor: differences written to {path}")

    if failures:
        print(f"layer_xor: FAIL, {len(failures)} of {len(compared)} layers differ: {', '.join(failures)}")
        sys.exit(1)
    print(f"layer_xor: PASS, {len(compared)} layers below M1 identical")


if __name__ == "__main__":
    main()
