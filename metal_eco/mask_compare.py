#!/usr/bin/env python3
"""Layer-by-layer mask comparison of two releases' GDS for a metal-only ECO."""

import argparse
import contextlib
import io
import os
import re
import struct
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="GDS of the earlier release")
parser.add_argument("--after", required=True, help="GDS of the metal-only revision")
parser.add_argument("--out", required=True, help="report")
parser.add_argument("--top", default="medaka_pgc", help="top cell")
parser.add_argument("--threads", type=int, default=os.cpu_count() or 1)
parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
args = parser.parse_args()

started = time.time()
problems = []


# Layer classes
# Only M1 to M7 and V1 to V6 may change. V7 and everything above carry power
# only, and every other layer of the map (front end, markers, outlines) is
# base. Both of those must be the same in the two files.
def layer_class(family):
    found = re.fullmatch(r"([MV])(\d+)", family, re.I)
    if not found:
        return "base"
    metal = found.group(1).upper() == "M"
    level = int(found.group(2))
    if (metal and 1 <= level <= 7) or (not metal and 1 <= level <= 6):
        return "routing"
    if (metal and level >= 8) or (not metal and level >= 7):
        return "power-only"
    return "base"


# Kit layer map
def reader_layers(tech, lef_file):
    """Numbers the DEF reader gives the technology's layers that have a name only."""
    # The DEF reader names placement blockages and fence regions after the
    # technology but numbers them itself when the GDS is merged, so we read a
    # small DEF of our own the same way to learn those numbers.
    options = tech.load_layout_options.dup()
    config = options.lefdef_config
    config.lef_files = [lef_file]
    config.read_lef_with_def = False
    wanted = {config.placement_blockage_layer, config.region_layer, config.cell_outline_layer}
    text = "\n".join([
        "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN probe ;",
        "UNITS DISTANCE MICRONS 4000 ;", "DIEAREA ( 0 0 ) ( 4000 4000 ) ;",
        "REGIONS 1 ;", "    - probe ( 100 100 ) ( 200 200 ) + TYPE FENCE ;", "END REGIONS",
        "COMPONENTS 0 ;", "END COMPONENTS",
        "BLOCKAGES 1 ;", "    - PLACEMENT RECT ( 300 300 ) ( 400 400 ) ;", "END BLOCKAGES",
        "END DESIGN", ""])
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "probe.def")
        with open(path, "w") as handle:
            handle.write(text)
        layout = db.Layout()
        layout.read(path, options)
    named = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name in wanted and info.layer >= 0:
            named[(info.layer, info.datatype)] = info.name
    return named


def kit_layer_map():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    klayout_folder = os.path.join(platform, "KLayout")
    tech = db.Technology()
    tech.load(os.path.join(klayout_folder, "asap7.lyt"))
    names = {}

    # Layer properties: "19   / 0     M1 drawing" on source 19/0@1
    properties = os.path.join(klayout_folder, tech.layer_properties_file)
    for node in ElementTree.parse(properties).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", node.findtext("source") or "")
        if not source:
            continue
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", node.findtext("name") or "")
        names.setdefault((int(source.group(1)), int(source.group(2))), " ".join(name.split()))

    # LEF/DEF reader map of the technology, for entries the properties leave unnamed
    options = tech.load_layout_options.dup()
    for line in options.lefdef_config.layer_map.to_string().splitlines():
        found = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", line)
        if found:
            key = (int(found.group(2)), int(found.group(3)))
            if not names.get(key):
                names[key] = found.group(1)

    lef_file = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    for key, name in reader_layers(tech, lef_file).items():
        if not names.get(key):
            names[key] = name

    for key in names:
        if not names[key]:
            names[key] = f"{key[0]}/{key[1]}"
    return names, tech.dbu, tech.load_layout_options.dup()


def family_of(name):
    return re.split(r"[\s.]", name, maxsplit=1)[0]


# Element census
# KLayout drops some GDS elements without an error (NODE elements, boundaries
# of fewer than three points), so we count every element in the byte stream
# and require the loaded layout to hold exactly as many.
ELEMENT_KINDS = {0x08: "shape", 0x09: "shape", 0x2D: "shape", 0x0C: "text",
                 0x0A: "reference", 0x0B: "reference", 0x15: "node"}
PURPOSE_RECORDS = (0x0E, 0x16, 0x2E, 0x2A)


def census(path):
    data = open(path, "rb").read()
    shapes = Counter()
    texts = Counter()
    kinds = Counter()
    position = 0
    kind = None
    layer = purpose = 0
    ended = False
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4:
            raise ValueError(f"record of {length} bytes at byte {position}")
        if record in ELEMENT_KINDS:
            kind = ELEMENT_KINDS[record]
            layer = purpose = 0
        elif record == 0x0D:
            layer = struct.unpack_from(">H", data, position + 4)[0]
        elif record in PURPOSE_RECORDS:
            purpose = struct.unpack_from(">H", data, position + 4)[0]
        elif record == 0x11 and kind:
            kinds[kind] += 1
            if kind == "shape":
                shapes[(layer, purpose)] += 1
            elif kind == "text":
                texts[(layer, purpose)] += 1
            kind = None
        elif record == 0x04:
            ended = True
            break
        position += length
    if not ended:
        raise ValueError("no end of library record")
    return shapes, texts, kinds


# Loading
def read_layout(path, options, label):
    # Reader warnings go to standard output, through Python's stream or the
    # process's own depending on how the module was built, so we catch both
    # streams at both levels.
    layout = db.Layout()
    python_log = io.StringIO()
    sys.stdout.flush()
    sys.stderr.flush()
    saved = {stream: os.dup(stream) for stream in (1, 2)}
    with tempfile.TemporaryFile(mode="w+") as log:
        for stream in saved:
            os.dup2(log.fileno(), stream)
        try:
            with contextlib.redirect_stdout(python_log), contextlib.redirect_stderr(python_log):
                layout.read(path, options)
            error = None
        except Exception as caught:
            error = caught
        finally:
            for stream, copy in saved.items():
                os.dup2(copy, stream)
                os.close(copy)
        log.seek(0)
        messages = [line.strip() for line in log.read().splitlines() + python_log.getvalue().splitlines()
                    if line.strip()]
    if error:
        problems.append(f"{label}: cannot read {path} ({error})")
        return None
    for message in messages:
        problems.append(f"{label}: reader says '{message}'")
    return layout


def layout_counts(layout):
    """Shapes and texts per layer as stored (one per GDS element) and flat under the top cell."""
    stored_shapes = Counter()
    stored_texts = Counter()
    flat_shapes = Counter()
    flat_texts = Counter()
    references = 0
    odd = 0
    odd_flags = db.Shapes.SEdges | db.Shapes.SEdgePairs | db.Shapes.SPoints | db.Shapes.SUserObjects
    top = layout.cell(args.top)
    times = defaultdict(int)
    times[top.cell_index()] = 1
    for index in layout.each_cell_top_down():
        cell = layout.cell(index)
        references += cell.child_instances()
        if times[index]:
            for instance in cell.each_inst():
                times[instance.cell_index] += times[index] * instance.cell_inst.size()
        for layer in layout.layer_indexes():
            shapes = cell.shapes(layer)
            if shapes.is_empty():
                continue
            key = (layout.get_info(layer).layer, layout.get_info(layer).datatype)
            texts = sum(1 for _ in shapes.each(db.Shapes.STexts))
            odd += sum(1 for _ in shapes.each(odd_flags))
            stored_shapes[key] += shapes.size() - texts
            stored_texts[key] += texts
            flat_shapes[key] += times[index] * (shapes.size() - texts)
            flat_texts[key] += times[index] * texts
    return stored_shapes, stored_texts, flat_shapes, flat_texts, references, odd


def check_file(path, label, options, kit_dbu):
    try:
        raw_shapes, raw_texts, raw_kinds = census(path)
    except (OSError, ValueError, struct.error) as error:
        problems.append(f"{label}: cannot parse {path} ({error})")
        return None
    layout = read_layout(path, options, label)
    if layout is None:
        return None
    if abs(layout.dbu - kit_dbu) > 1e-12:
        problems.append(f"{label}: database unit {layout.dbu} um, the kit's is {kit_dbu} um")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        problems.append(f"{label}: top cells {' '.join(tops) or 'none'}, expected only {args.top}")
    if not layout.has_cell(args.top):
        return None
    stored_shapes, stored_texts, flat_shapes, flat_texts, references, odd = layout_counts(layout)
    if raw_kinds["node"]:
        problems.append(f"{label}: {raw_kinds['node']} NODE elements, which the reader skips")
    if odd:
        problems.append(f"{label}: {odd} shapes that are neither polygon, box, path nor text")
    if references != raw_kinds["reference"]:
        problems.append(f"{label}: {raw_kinds['reference']} cell references in the file, {references} read")
    for key in sorted(set(raw_shapes) | set(stored_shapes)):
        if raw_shapes[key] != stored_shapes[key]:
            problems.append(f"{label}: layer {key[0]}/{key[1]} has {raw_shapes[key]} shapes in the file,"
                            f" {stored_shapes[key]} read")
    for key in sorted(set(raw_texts) | set(stored_texts)):
        if raw_texts[key] != stored_texts[key]:
            problems.append(f"{label}: layer {key[0]}/{key[1]} has {raw_texts[key]} texts in the file,"
                            f" {stored_texts[key]} read")
    present = set(raw_shapes) | set(raw_texts) | set(stored_shapes) | set(stored_texts)
    return layout, present, flat_shapes, flat_texts


# Cells without layout
# The SRAM macros are referenced but not defined in the merged GDS, because
# the kit has no drawn layout for them. Their masks come from the macro's own
# data, so here we can only require each one to be placed exactly as before.
def placements(layout):
    found = defaultdict(set)
    ghosts = [cell.cell_index() for cell in layout.each_cell() if cell.is_ghost_cell()]
    if not ghosts:
        return found
    instances = layout.cell(args.top).begin_instances_rec()
    instances.targets = ghosts
    while not instances.at_end():
        found[instances.inst_cell().name].add(str(instances.trans() * instances.inst_trans()))
        instances.next()
    return found


# Flat XOR
# We use tiling rather than deep regions. The two files are separate layouts
# whose hierarchies need not match, and a deep XOR of 2.2 against 2.1 took
# 20 to 80 s per layer, where tiles, each flattened on its own core, took
# about one.
def xor_shapes(before, after, keys):
    processor = db.TilingProcessor()
    processor.threads = max(1, args.threads)
    processor.tile_size(args.tile, args.tile)
    processor.dbu = before.dbu
    outputs = {}
    statements = []
    for number, key in enumerate(keys):
        for name, layout in (("a", before), ("b", after)):
            index = layout.find_layer(*key)
            if index is None:
                processor.input(f"{name}{number}", db.Region())
                continue
            shapes = layout.cell(args.top).begin_shapes_rec(index)
            shapes.shape_flags = db.Shapes.SRegions
            processor.input(f"{name}{number}", shapes)
        outputs[key] = db.Region()
        processor.output(f"x{number}", outputs[key])
        statements.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue(";".join(statements))
    processor.execute("mask XOR")

    # Pieces cut at tile edges are joined again before counting
    result = {}
    for key, region in outputs.items():
        region.merge()
        result[key] = (region.area() * before.dbu ** 2, region.count())
    return result


def flat_labels(layout, key):
    index = layout.find_layer(*key)
    labels = set()
    if index is None:
        return labels
    shapes = layout.cell(args.top).begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        labels.add((text.string, text.x, text.y))
        shapes.next()
    return labels


# Comparison
checked = []
try:
    names, kit_dbu, read_options = kit_layer_map()
except Exception as error:
    names = {}
    problems.append(f"kit layer map: cannot be read ({error})")
if names:
    checked = [check_file(path, label, read_options, kit_dbu)
               for path, label in ((args.before, "before"), (args.after, "after"))]

rows = []
if checked and all(checked):
    (before, before_keys, before_shapes, before_texts) = checked[0]
    (after, after_keys, after_shapes, after_texts) = checked[1]
    keys = sorted(before_keys | after_keys)
    shape_keys = [key for key in keys if before_shapes[key] or after_shapes[key]]
    text_keys = [key for key in keys if before_texts[key] or after_texts[key]]
    for key in keys:
        if key not in shape_keys and key not in text_keys:
            problems.append(f"layer {key[0]}/{key[1]} is in a file but has nothing under {args.top}")
    differences = xor_shapes(before, after, shape_keys)
    for key in keys:
        name = names.get(key, "unmapped")
        family = family_of(name) if key in names else ""
        kind_class = layer_class(family) if key in names else "unmapped"
        if key in shape_keys:
            area, pieces = differences[key]
            rows.append((name, key, "shapes", kind_class, before_shapes[key], after_shapes[key],
                         f"{area:.6g}", pieces, family))
        if key in text_keys:
            before_labels = flat_labels(before, key)
            after_labels = flat_labels(after, key)
            changed = len(before_labels ^ after_labels)
            rows.append((name, key, "texts", kind_class, before_texts[key], after_texts[key],
                         "-", changed, family))
    before_places = placements(before)
    after_places = placements(after)
    for cell in sorted(set(before_places) | set(after_places)):
        changed = len(before_places[cell] ^ after_places[cell])
        rows.append((f"{cell} (no layout)", None, "placements", "base", len(before_places[cell]),
                     len(after_places[cell]), "-", changed, ""))

# Verdicts
table = []
recut = defaultdict(list)
forbidden = []
unmapped = []
for name, key, kind, kind_class, count_before, count_after, area, changed, family in rows:
    if kind_class == "unmapped":
        verdict = "FAIL unmapped"
        unmapped.append(f"{key[0]}/{key[1]}")
    elif not changed:
        verdict = "same"
    elif kind_class == "routing":
        verdict = "changed"
    else:
        verdict = "FAIL changed"
        forbidden.append(f"{name} {key[0]}/{key[1]} {kind}" if key else f"{name} {kind}")
    if changed and kind == "shapes":
        recut[family or f"{key[0]}/{key[1]}"].append(f"{key[0]}/{key[1]}")
    table.append((name, f"{key[0]}/{key[1]}" if key else "-", kind, kind_class, str(count_before),
                  str(count_after), area, str(changed), verdict))

masks = [f"{family} ({' '.join(keys)})" for family, keys in recut.items()]
if not rows and not problems:
    problems.append("no layer was compared")
passed = not (problems or forbidden or unmapped)

# Report
heading = ("layer", "L/D", "kind", "class", "before", "after", "XOR um2", "differing", "verdict")
widths = [max(len(row[column]) for row in table + [heading]) for column in range(len(heading))]
lines = [
    f"Mask comparison of {args.top}",
    f"before: {args.before}",
    f"after: {args.after}",
    f"layer map: {len(names)} entries from the kit's KLayout technology (layer properties, LEF/DEF layer map"
    " and the DEF reader's own layers)",
    f"XOR in tiles of {args.tile:g} um on {max(1, args.threads)} threads",
    "",
    "Shapes are compared flat under the top cell by an XOR of the merged geometry, so only a",
    "change that a mask would print counts. The differing column gives the merged XOR polygons.",
    "Texts (pin and net labels) are compared flat by string and position, ignoring orientation,",
    "size and font, and the differing column counts labels found in one file only. A text row",
    "is judged by the class of its layer, but labels print on no mask and are never listed below.",
    "A cell that the files use but do not define (an SRAM macro) is compared by its flat placements.",
    "Base and power-only rows must be the same. Routing rows (M1 to M7, V1 to V6) may change.",
    "",
    "  ".join(text.ljust(width) for text, width in zip(heading, widths)).rstrip(),
]
for row in table:
    lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
lines.append("")
lines.append(f"masks to re-cut: {', '.join(masks) if masks else 'none'}")
for problem in problems:
    lines.append(f"problem: {problem}")
lines.append(f"run time: {time.time() - started:.0f} s")

if passed:
    verdict = f"CHECK masks PASS {len(table)} rows, base and power-only layers the same, " \
              f"masks to re-cut: {' '.join(recut) if recut else 'none'}"
else:
    reasons = []
    if forbidden:
        reasons.append(f"{len(forbidden)} base or power-only rows changed ({', '.join(forbidden[:8])}"
                       f"{', ...' if len(forbidden) > 8 else ''})")
    if unmapped:
        reasons.append(f"layers not in the kit's map: {' '.join(unmapped)}")
    if problems:
        reasons.append(f"{len(problems)} input problems ({problems[0]}{', ...' if len(problems) > 1 else ''})")
    verdict = "CHECK masks FAIL " + "; ".join(reasons)
lines.append(verdict)

try:
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
except OSError as error:
    print(f"CHECK masks FAIL cannot write {args.out} ({error})")
    sys.exit(1)
print(verdict)
sys.exit(0 if passed else 1)
