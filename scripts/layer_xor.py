# Layer comparison of two streams

import sys
import time

import pya

# Run with klayout -b -r: first, second, top_name and layers (numbers) come from -rd
first_file = globals().get("first")
second_file = globals().get("second")
top_name = globals().get("top_name")
numbers = globals().get("layers")
if not all((first_file, second_file, top_name, numbers)):
    print("layers: FAIL first, second, top_name and layers must all be given")
    sys.exit(1)
numbers = [int(number) for number in numbers.split()]


def read(path):
    layout = pya.Layout()
    layout.read(path)
    cell = layout.cell(top_name)
    if cell is None:
        print(f"layers: FAIL {path} has no cell {top_name}")
        sys.exit(1)
    return layout, cell


first, first_top = read(first_file)
second, second_top = read(second_file)
print(f"layers: {top_name}, {first_file} against {second_file}")

# Compare each drawn layer and datatype, flattened through every cell
pairs = set()
for layout in (first, second):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in numbers:
            pairs.add((info.layer, info.datatype))
if not pairs:
    print(f"layers: FAIL none of the layers {' '.join(map(str, numbers))} is in either stream")
    sys.exit(1)


def flat(layout, cell, pair):
    index = layout.find_layer(*pair)
    if index is None:
        return pya.Region()
    region = pya.Region(cell.begin_shapes_rec(index))
    region.merge()
    return region


failures = 0
for pair in sorted(pairs):
    started = time.time()
    a = flat(first, first_top, pair)
    b = flat(second, second_top, pair)
    difference = a ^ b
    status = "PASS" if difference.is_empty() else "FAIL"
    if difference.is_empty():
        text = f"{a.count()} polygons the same"
    else:
        failures += 1
        box = difference.bbox()
        text = (f"{difference.count()} polygons differ, {difference.area() * first.dbu ** 2:.3f} um2, "
                f"first within ({box.left * first.dbu:.2f}, {box.bottom * first.dbu:.2f}) to "
                f"({box.right * first.dbu:.2f}, {box.top * first.dbu:.2f})")
    print(f"layers: {status} {pair[0]}/{pair[1]} {text}, {time.time() - started:.0f} s")

if failures:
    print(f"layers: FAIL {failures} of {len(pairs)} layers differ")
    sys.exit(1)
print(f"layers: PASS {len(pairs)} layers the same")
