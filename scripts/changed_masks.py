#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# changed_masks.py  Changed masks between two GDS files, layer by layer
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

TILE_UM = 40.0
PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLOCKAGE"}

faults = []


def fault(text):
    faults.append(text)
    print("FAIL: " + text)


def listed(names, limit=8):
    names = list(names)
    more = len(names) - limit
    return " ".join(names[:limit]) + (f" and {more} more" if more > 0 else "")


# ----------------------------------------------------------------------------
# Layer names from the kit
# ----------------------------------------------------------------------------

def properties_names(path):
    """Names of the layer properties file, "M1 pin" giving M1.PIN."""
    names = {}
    for node in ElementTree.parse(path).getroot().iter("properties"):
        source = node.findtext("source") or ""
        label = node.findtext("name") or ""
        found = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source)
        words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", label).split()
        if not found or not words:
            continue
        purpose = PURPOSES.get(words[-1].lower()) if len(words) > 1 else ""
        name = words[0].upper() + purpose if purpose is not None else "_".join(words).upper()
        names[(int(found.group(1)), int(found.group(2)))] = name
    return names


def technology_names(path):
    """Names of the LEF/DEF layer map, which the GDS merge also uses, over
    those of the technology's layer properties file."""
    root = ElementTree.parse(path).getroot()
    names = {}
    properties = root.findtext("layer-properties_file")
    if properties:
        properties = os.path.join(os.path.dirname(path), properties.strip())
        if not os.path.isfile(properties):
            raise ValueError(f"layer properties file {properties} is missing")
        names.update(properties_names(properties))

    text = root.findtext("reader-options/lefdef/layer-map") or ""
    entries = re.findall(r"'([^']*)'", text)
    if not entries:
        raise ValueError("no LEF/DEF layer map")
    for entry in entries:
        found = re.fullmatch(r"\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*", entry)
        if not found:
            raise ValueError(f"unparsed layer map entry '{entry}'")
        names[(int(found.group(2)), int(found.group(3)))] = found.group(1)
    return names


def layer_names(path):
    try:
        if path.endswith(".lyt"):
            names = technology_names(path)
        else:
            names = properties_names(path)
    except (OSError, ElementTree.ParseError, ValueError) as error:
        fault(f"layer map {path} not read: {error}")
        return {}
    if not names:
        fault(f"layer map {path} names no layer")
    return names


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

def read_layout(path):
    if not os.path.isfile(path):
        fault(f"{path} is missing")
        return None
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fault(f"{path} is unreadable: {error}")
        return None
    tops = layout.top_cells()
    if len(tops) != 1:
        fault(f"{path} has {len(tops)} top cells, not one")
        return None
    return layout


def occurrences(layout, top):
    """Number of times each cell appears in the flattened top cell."""
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = counts.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] = counts.get(instance.cell_index, 0) + count * instance.cell_inst.size()
    return counts


def flat_counts(layout, top):
    """Flat shape and text counts per (layer, datatype) below the top cell."""
    counts = occurrences(layout, top)
    shapes = {}
    texts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        key = (info.layer, info.datatype)
        for index, count in counts.items():
            cell_shapes = layout.cell(index).shapes(layer)
            if cell_shapes.is_empty():
                continue
            shapes[key] = shapes.get(key, 0) + count * cell_shapes.size()
            labels = sum(1 for _ in cell_shapes.each(db.Shapes.STexts))
            if labels:
                texts[key] = texts.get(key, 0) + count * labels
    return shapes, texts


def layer_index(layout, key):
    found = layout.find_layer(*key)
    return layout.layer(*key) if found is None else found


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def flat_xor(old, new, keys, threads):
    """Merged XOR of the flattened top cells for every layer, in tiles."""
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = new.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    results = {}
    script = []
    for number, key in enumerate(keys):
        processor.input(f"old{number}", old.top_cell().begin_shapes_rec(layer_index(old, key)))
        processor.input(f"new{number}", new.top_cell().begin_shapes_rec(layer_index(new, key)))
        results[key] = db.Region()
        processor.output(f"xor{number}", results[key])
        script.append(f"_output(xor{number}, old{number} ^ new{number});")
    processor.queue("\n".join(script))
    processor.execute("layer XOR")
    return {key: region.merged() for key, region in results.items()}


def flat_texts(layout, key):
    texts = db.Texts(layout.top_cell().begin_shapes_rec(layer_index(layout, key)))
    return Counter((text.string, text.trans.disp.x, text.trans.disp.y) for text in texts.each())


def cell_differences(old, new, keys):
    """Layers on which each cell of both files differs, the top cell aside."""
    top = new.top_cell().name
    old_cells = {old.cell(index).name: index for index in old.each_cell_top_down() if old.cell(index).name != top}
    new_cells = {new.cell(index).name: index for index in new.each_cell_top_down() if new.cell(index).name != top}
    differing = {}
    for name in sorted(set(old_cells) & set(new_cells)):
        old_cell = old.cell(old_cells[name])
        new_cell = new.cell(new_cells[name])
        layers = []
        for key in keys:
            old_shapes = db.Region(old_cell.begin_shapes_rec(layer_index(old, key)))
            new_shapes = db.Region(new_cell.begin_shapes_rec(layer_index(new, key)))
            old_texts = db.Texts(old_cell.begin_shapes_rec(layer_index(old, key)))
            new_texts = db.Texts(new_cell.begin_shapes_rec(layer_index(new, key)))
            texts_differ = sorted(map(str, old_texts.each())) != sorted(map(str, new_texts.each()))
            if texts_differ or not (old_shapes ^ new_shapes).is_empty():
                layers.append(key)
        if layers:
            differing[name] = layers
    only_old = sorted(set(old_cells) - set(new_cells))
    only_new = sorted(set(new_cells) - set(old_cells))
    return differing, only_old, only_new


def allowed_keys(text, names):
    """Layers that an allowed set admits. A name also admits its pin, label
    and other datatypes (M2 admits M2.PIN)."""
    keys = set()
    for word in [word.strip() for word in text.split(",") if word.strip()]:
        found = re.fullmatch(r"(\d+)/(\d+)", word)
        if found:
            keys.add((int(found.group(1)), int(found.group(2))))
            continue
        matching = {key for key, name in names.items() if name == word or name.split(".")[0] == word}
        if not matching:
            fault(f"allowed layer {word} is not in the layer map")
        keys |= matching
    return keys


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Changed masks between two GDS files.")
    parser.add_argument("old", help="GDS of the earlier release")
    parser.add_argument("new", help="GDS of the new release")
    parser.add_argument("out", help="list of layers to write")
    parser.add_argument("layer_map", help="kit technology (.lyt) or layer properties (.lyp)")
    parser.add_argument("--allowed", help="comma-separated layers that may change")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    start = time.time()

    if os.path.exists(arguments.out):
        os.remove(arguments.out)
    names = layer_names(arguments.layer_map)
    allowed = allowed_keys(arguments.allowed, names) if arguments.allowed is not None else None
    old = read_layout(arguments.old)
    new = read_layout(arguments.new)
    if old is None or new is None or not names:
        return finish(start)

    # Top cells
    old_top = old.top_cell()
    new_top = new.top_cell()
    if old.dbu != new.dbu:
        fault(f"database units differ: {old.dbu} um in {arguments.old}, {new.dbu} um in {arguments.new}")
    if old_top.name != new_top.name:
        fault(f"top cells differ: {old_top.name} in {arguments.old}, {new_top.name} in {arguments.new}")
    old_box = old_top.dbbox()
    new_box = new_top.dbbox()
    if old_box != new_box:
        fault(f"top cell boxes differ: {old_box} in {arguments.old}, {new_box} in {arguments.new}")
    if faults:
        return finish(start)

    # Layers present in either file
    old_shapes, old_texts = flat_counts(old, old_top)
    new_shapes, new_texts = flat_counts(new, new_top)
    for key in sorted(set(old_shapes) - set(new_shapes)):
        fault(f"layer {names.get(key, '-')} {key[0]}/{key[1]} of {arguments.old} is missing from {arguments.new}")
    keys = sorted(set(old_shapes) | set(new_shapes))
    print(f"{len(keys)} layers, read in {time.time() - start:.0f} s")

    xor = flat_xor(old, new, keys, arguments.threads)
    print(f"layer XOR done at {time.time() - start:.0f} s")
    labels = {}
    for key in keys:
        if old_texts.get(key) or new_texts.get(key):
            old_list = flat_texts(old, key)
            new_list = flat_texts(new, key)
            labels[key] = sum(((old_list - new_list) + (new_list - old_list)).values())

    differing, only_old, only_new = cell_differences(old, new, keys)
    cell_layers = {key for layers in differing.values() for key in layers}
    print(f"cell library compared at {time.time() - start:.0f} s")

    # List
    rows = []
    changed = []
    for key in keys:
        region = xor[key]
        is_changed = not region.is_empty() or labels.get(key, 0) > 0 or key in cell_layers
        name = names.get(key, "-")
        if is_changed:
            changed.append(key)
        rows.append((name, f"{key[0]}/{key[1]}", "changed" if is_changed else "unchanged",
                     f"{region.area() * new.dbu ** 2:.4f}", str(region.count()), str(labels.get(key, 0)),
                     str(new_shapes.get(key, 0)), str(old_shapes.get(key, 0)), "yes" if key in cell_layers else "no"))
    header = ("layer", "gds", "status", "xor_um2", "xor_polygons", "label_changes", "new_shapes", "old_shapes", "cells")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    changed_names = [names.get(key, f"{key[0]}/{key[1]}") for key in changed]

    with open(arguments.out, "w") as handle:
        handle.write(f"# old {os.path.abspath(arguments.old)}\n# new {os.path.abspath(arguments.new)}\n")
        for row in [header] + rows:
            handle.write("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
        for name in sorted(differing):
            layers = " ".join(names.get(key, f"{key[0]}/{key[1]}") for key in differing[name])
            handle.write(f"cell {name} differs on {layers}\n")
        for name in only_old:
            handle.write(f"cell {name} only in the old file\n")
        for name in only_new:
            handle.write(f"cell {name} only in the new file\n")
        handle.write(f"masks changed: {' '.join(changed_names) or 'none'}\n")

    for name in sorted(differing):
        print(f"cell {name} differs on {' '.join(names.get(key, '-') for key in differing[name])}")
    if only_old or only_new:
        print(f"cells only in the old file: {listed(only_old) or 'none'}")
        print(f"cells only in the new file: {listed(only_new) or 'none'}")
    print(f"masks changed: {' '.join(changed_names) or 'none'}")
    if allowed is not None:
        outside = [names.get(key, f"{key[0]}/{key[1]}") for key in changed if key not in allowed]
        if outside:
            fault(f"changed outside the allowed set {arguments.allowed}: {' '.join(outside)}")
    print(f"wrote {arguments.out}")
    return finish(start)


def finish(start):
    print(f"run time {time.time() - start:.0f} s")
    if faults:
        print(f"FAIL: {len(faults)} faults")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
