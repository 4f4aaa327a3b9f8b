"""Mask comparison of two GDS files of one block, layer by layer.

Every layer and datatype of either file is merged (flat, over the whole hierarchy) in
each file and the two are XORed; the report gives, per layer, the area and the number of
polygons that differ, and the number of text labels found in one file only. The check
fails when anything differs on a layer whose mask is not in the allowed list, when a file
or the layer-properties file can't be read, or when an allowed mask is not named there.

Run with the Python that has the klayout module:

    python mask_compare.py --layers LAYERS.lyp --allow "V1 M2 V2 M3" \
        --report REPORT.txt BEFORE.gds AFTER.gds

A mask is a GDS layer number: its drawing, pin and label datatypes count as that mask.
Layer names come from the kit's layer-properties file ("M1 drawing" names 19/0).
"""

import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def read_layer_names(path):
    """{(layer, datatype): 'M1 drawing'} and {'M1': 19} from a layer-properties file."""
    names = {}
    masks = {}
    root = ElementTree.parse(path).getroot()
    for props in root.iter("properties"):
        name = props.findtext("name") or ""
        source = props.findtext("source") or ""
        match = re.match(r"\s*(\d+)/(\d+)", source)
        if not match:
            continue
        layer, datatype = int(match.group(1)), int(match.group(2))
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name).strip() or "(no name)"
        names[(layer, datatype)] = label
        if datatype == 0 and label.lower().endswith(" drawing"):
            masks[label.split()[0]] = layer
    if not names:
        raise ValueError(f"no layers in {path}")
    return names, masks


def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells, expected one")
    return layout, tops[0]


def layer_shapes(layout, top, key):
    """Merged polygons and the set of text labels of one layer over the whole hierarchy."""
    index = layout.find_layer(key[0], key[1])
    if index is None:
        return db.Region(), {}
    region = db.Region(top.begin_shapes_rec(index))
    region.merged_semantics = True
    texts = {}
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_text():
            text = shape.text.transformed(iterator.trans())
            label = (text.string, text.x, text.y)
            texts[label] = texts.get(label, 0) + 1
        iterator.next()
    return region.merged(), texts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layers", required=True, help="layer-properties file (.lyp)")
    parser.add_argument("--allow", required=True, help="masks that may differ, e.g. 'V1 M2 V2 M3'")
    parser.add_argument("--report", help="also write the report here")
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    lines = []

    def say(text):
        lines.append(text)
        print(text, flush=True)

    status = 0
    try:
        names, masks = read_layer_names(args.layers)
        allowed = {}
        for mask in args.allow.split():
            if mask not in masks:
                raise ValueError(f"mask {mask} is not named in {args.layers}")
            allowed[masks[mask]] = mask
        if not allowed:
            raise ValueError("no allowed masks given")
        start = time.time()
        before, before_top = read_gds(args.before)
        after, after_top = read_gds(args.after)
        if before.dbu != after.dbu:
            raise ValueError(f"database units differ: {before.dbu} and {after.dbu}")
        if before_top.name != after_top.name:
            raise ValueError(f"top cells differ: {before_top.name} and {after_top.name}")
        keys = set()
        for layout in (before, after):
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                keys.add((info.layer, info.datatype))
        say(f"mask comparison of {args.after} against {args.before}")
        say(f"top cell {after_top.name}, {len(keys)} layers, masks that may differ: "
            + " ".join(allowed[layer] for layer in sorted(allowed)))
        say(f"{'layer':<8}{'name':<18}{'area um2':>14}{'polygons':>10}{'texts':>7}  result")
        dbu2 = before.dbu * before.dbu
        foreign = []
        changed = []
        unnamed = []
        for key in sorted(keys):
            name = names.get(key)
            if name is None:
                unnamed.append(key)
                name = "(unnamed)"
            region_before, texts_before = layer_shapes(before, before_top, key)
            region_after, texts_after = layer_shapes(after, after_top, key)
            difference = region_before ^ region_after
            area = difference.area() * dbu2
            polygons = difference.count()
            texts = sum(abs(texts_before.get(label, 0) - texts_after.get(label, 0))
                        for label in set(texts_before) | set(texts_after))
            differs = polygons > 0 or texts > 0
            if not differs:
                result = "same"
            elif key[0] in allowed:
                result = "differs (allowed)"
                changed.append(f"{key[0]}/{key[1]}")
            else:
                result = "FAIL differs"
                foreign.append(f"{key[0]}/{key[1]} {name}")
            say(f"{key[0]:>3}/{key[1]:<4}{name:<18}{area:>14.4f}{polygons:>10}{texts:>7}  {result}")
        say(f"compared in {time.time() - start:.0f} s")
        if unnamed:
            say("note: layers not named in the layer-properties file: "
                + ", ".join(f"{layer}/{datatype}" for layer, datatype in unnamed))
        if foreign:
            say("FAIL mask_compare: layers outside " + args.allow + " differ: " + ", ".join(foreign))
            status = 1
        else:
            say(f"PASS mask_compare: {len(changed)} layers differ ("
                + (", ".join(changed) or "none") + "), all on " + args.allow)
    except Exception as error:  # any unreadable input fails the check
        say(f"FAIL mask_compare: {error}")
        status = 1
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
