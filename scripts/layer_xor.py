# Layer comparison of two streams

import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

# Run with klayout -b -r: first, second, top_name and layers come from -rd, and held and threads with layers=all
# layers lists layer numbers, every one of which must match; layers=all compares every layer and fails only on a held one.
first_file = globals().get("first")
second_file = globals().get("second")
top_name = globals().get("top_name")
numbers = globals().get("layers")
held_text = globals().get("held")
if not all((first_file, second_file, top_name, numbers)):
    print("layers: FAIL first, second, top_name and layers must all be given")
    sys.exit(1)
every = numbers.strip() == "all"
if held_text is not None and not every:
    print("layers: FAIL held goes with layers=all, where a listed layer is held already")
    sys.exit(1)


def parse_layers(text, name):
    layers = []
    for word in text.split():
        number, _, datatype = word.partition("/")
        if not number.isdigit() or (datatype and not datatype.isdigit()):
            print(f"layers: FAIL {name} holds {word}, not a layer number or layer/datatype")
            sys.exit(1)
        layers.append((int(number), int(datatype) if datatype else None))
    return layers


selected = [] if every else parse_layers(numbers, "layers")
held = parse_layers(held_text or "", "held")
tile_um = 200.0
thread_text = str(globals().get("threads", "4"))
if not thread_text.isdigit() or int(thread_text) < 1:
    print(f"layers: FAIL threads={thread_text} is no thread count")
    sys.exit(1)
thread_count = int(thread_text)


def matches(pair, layers):
    return any(pair[0] == number and datatype in (None, pair[1]) for number, datatype in layers)


# Name the layers from the kit's layer properties, read in place
# Names only label the report, so a kit without them leaves the layers unnamed rather than stopping the comparison.
names = {}
kit_file = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
if every:
    try:
        for properties in ElementTree.parse(kit_file).getroot().iter("properties"):
            name = properties.findtext("name")
            source = (properties.findtext("source") or "").split("@")[0]
            number, _, datatype = source.partition("/")
            if name and number.isdigit() and datatype.isdigit():
                names[(int(number), int(datatype))] = name
        print(f"layers: {len(names)} layer names from {kit_file}")
    except (OSError, ElementTree.ParseError) as error:
        print(f"layers: no layer names, {kit_file} unreadable ({error})")


def read(path):
    layout = pya.Layout()
    layout.read(path)
    cell = layout.cell(top_name)
    if cell is None:
        print(f"layers: FAIL {path} has no cell {top_name}")
        sys.exit(1)
    return layout, cell


started = time.time()
first, first_top = read(first_file)
second, second_top = read(second_file)
print(f"layers: {top_name}, {first_file} against {second_file}")
if every:
    print(f"layers: streams read in {time.time() - started:.0f} s")

# Collect each layer and datatype of either stream
pairs = set()
for layout in (first, second):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if every or matches((info.layer, info.datatype), selected):
            pairs.add((info.layer, info.datatype))
if not pairs:
    if every:
        print("layers: FAIL neither stream holds a layer")
    else:
        print(f"layers: FAIL none of the layers {numbers} is in either stream")
    sys.exit(1)
if every:
    absent = [f"{number}" + (f"/{datatype}" if datatype is not None else "")
              for number, datatype in held if not any(matches(pair, [(number, datatype)]) for pair in pairs)]
    if held and len(absent) == len(held):
        print(f"layers: FAIL none of the held layers {held_text} is in either stream")
        sys.exit(1)
    if absent:
        print(f"layers: held layers in neither stream: {' '.join(absent)}")


def flat(layout, cell, pair):
    index = layout.find_layer(*pair)
    if index is None:
        return pya.Region()
    region = pya.Region(cell.begin_shapes_rec(index))
    region.merge()
    return region


def shapes(layout, cell, pair):
    index = layout.find_layer(*pair)
    return pya.Region() if index is None else cell.begin_shapes_rec(index)


def labels(layout, cell, pair):
    index = layout.find_layer(*pair)
    if index is None:
        return []
    return sorted((text.string, text.x, text.y) for text in pya.Texts(cell.begin_shapes_rec(index)).each())


def label_difference(a, b):
    remaining = {}
    for text in a:
        remaining[text] = remaining.get(text, 0) + 1
    missing = 0
    for text in b:
        if remaining.get(text, 0):
            remaining[text] -= 1
        else:
            missing += 1
    return missing + sum(remaining.values())


def describe(difference, dbu):
    box = difference.bbox()
    return (f"{difference.count()} polygons differ, {difference.area() * dbu ** 2:.3f} um2, "
            f"first within ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")


failures = []
changed = []

# Compare each listed layer and datatype, flattened through every cell
if not every:
    for pair in sorted(pairs):
        started = time.time()
        a = flat(first, first_top, pair)
        b = flat(second, second_top, pair)
        difference = a ^ b
        if difference.is_empty():
            status, text = "PASS", f"{a.count()} polygons the same"
        else:
            failures.append(pair)
            status, text = "FAIL", describe(difference, first.dbu)
        print(f"layers: {status} {pair[0]}/{pair[1]} {text}, {time.time() - started:.0f} s")

# Compare every layer in tiles on several threads, then the labels
# The tiles cut a differing polygon at their edges, so the difference is merged again before it is counted.
if every:
    if abs(first.dbu - second.dbu) > 1e-9:
        print(f"layers: FAIL the streams' database units differ, {first.dbu} and {second.dbu} um")
        sys.exit(1)
    started = time.time()
    processor = pya.TilingProcessor()
    processor.dbu = first.dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = thread_count
    differences = {}
    steps = []
    for number, pair in enumerate(sorted(pairs)):
        processor.input(f"a{number}", shapes(first, first_top, pair))
        processor.input(f"b{number}", shapes(second, second_top, pair))
        differences[pair] = pya.Region()
        processor.output(f"o{number}", differences[pair])
        steps.append(f"_output(o{number}, a{number} ^ b{number})")
    processor.queue("; ".join(steps))
    print(f"layers: comparing {len(pairs)} layers")
    processor.execute("layer comparison")
    print(f"layers: {len(pairs)} layers compared in {time.time() - started:.0f} s, "
          f"tiles of {tile_um:.0f} um on {thread_count} threads")
    started = time.time()
    for pair in sorted(pairs):
        difference = differences[pair]
        difference.merge()
        texts = label_difference(labels(first, first_top, pair), labels(second, second_top, pair))
        name = names.get(pair, "unnamed")
        label = f"{pair[0]}/{pair[1]} {name}"
        if matches(pair, held):
            label += " held"
        if difference.is_empty() and not texts:
            status, text = ("PASS" if matches(pair, held) else "same"), "no polygon or label differs"
        else:
            changed.append(f"{pair[0]}/{pair[1]} {name}")
            if matches(pair, held):
                failures.append(pair)
            status = "FAIL" if matches(pair, held) else "DIFF"
            text = describe(difference, first.dbu) if not difference.is_empty() else "no polygon differs"
            if texts:
                text += f", {texts} labels differ"
        print(f"layers: {status} {label} {text}")
    print(f"layers: labels compared in {time.time() - started:.0f} s")

# Judge the listed or held layers
if every:
    verdict = 1 if failures else 0
    if failures:
        print(f"layers: FAIL {len(failures)} held layers differ: {' '.join(f'{n}/{d}' for n, d in failures)}")
    elif held:
        print(f"layers: PASS no held layer differs, {len(changed)} of {len(pairs)} layers changed")
    else:
        print(f"layers: PASS none held, {len(changed)} of {len(pairs)} layers changed")
    print(f"changed layers: {', '.join(changed) if changed else 'none'}")
    sys.exit(verdict)
if failures:
    print(f"layers: FAIL {len(failures)} of {len(pairs)} layers differ")
    sys.exit(1)
print(f"layers: PASS {len(pairs)} layers the same")
