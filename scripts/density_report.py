#!/usr/bin/env python3
# Metal density of the block's GDS

import argparse
import json
import os
import sys

import klayout.db as db

# Name, GDS layer, and the kit's global rules (minimum, maximum) for each metal
METALS = [
    ("Metal1", 8, "M1.j", "M1.k"),
    ("Metal2", 10, "M2.j", "M2.k"),
    ("Metal3", 30, "M3.j", "M3.k"),
    ("Metal4", 50, "M4.j", "M4.k"),
    ("Metal5", 67, "M5.j", "M5.k"),
    ("TopMetal1", 126, "TM1.c", "TM1.d"),
    ("TopMetal2", 134, "TM2.c", "TM2.d"),
]
DRAWING, FILLER, SLIT = 0, 22, 24
DIE_LAYER = (189, 4)
WINDOWED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}


def fail(message):
    print(f"density: FAIL: {message}", flush=True)
    sys.exit(1)


parser = argparse.ArgumentParser(description="Metal density per layer, over the die and the kit's windows")
parser.add_argument("--gds", required=True)
parser.add_argument("--top", default="thomsonite_rbx")
kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout")
parser.add_argument("--rules", nargs="+", default=[
    os.path.join(kit, "tech/drc/rule_decks/sg13g2_tech_default.json"),
    os.path.join(kit, "python/sg13g2_pycell_lib/sg13g2_tech_mod.json")],
    help="rule values, each file over the one before, as the kit's density deck reads them")
parser.add_argument("--empty", nargs="*", default=[], help="layers that the block leaves undrawn on purpose")
parser.add_argument("--report", required=True)
args = parser.parse_args()

# Read the kit's density values: global limits per layer, and the window rules MFil.h and MFil.k
values = {}
for path in args.rules:
    if not os.path.isfile(path):
        fail(f"no rule values at {path}")
    with open(path) as text:
        values.update(json.load(text).get("drc_rules", {}))
keys = ["M1_j", "M1_k", "Mn_j", "Mn_k", "TM1_c", "TM1_d", "TM2_c", "TM2_d", "MFil_h", "MFil_k", "MFil_h_w"]
missing = [key for key in keys if not isinstance(values.get(key), (int, float))]
if missing:
    fail(f"{' '.join(args.rules)} give no value for {' '.join(missing)}")


def rule_value(rule):
    name, letter = rule.split(".")
    if name in ("M2", "M3", "M4", "M5"):
        name = "Mn"
    return float(values[f"{name}_{letter}"])


window = float(values["MFil_h_w"])
step = window / 2
window_min, window_max = float(values["MFil_h"]), float(values["MFil_k"])

# Read the GDS and take the die from the top cell's own outline
if not os.path.isfile(args.gds):
    fail(f"no GDS at {args.gds}")
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    fail(f"{args.gds} holds no cell {args.top}")
die_index = layout.find_layer(*DIE_LAYER)
outlines = [] if die_index is None else [shape.bbox() for shape in top.shapes(die_index).each()]
if len(outlines) != 1:
    fail(f"{args.top} has {len(outlines)} outlines on {DIE_LAYER[0]}/{DIE_LAYER[1]}, not one")
die = outlines[0]
dbu = layout.dbu
print(f"density: {args.gds}, die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um", flush=True)

# Find each metal's layers; a layer with no shape fails unless it is listed as left undrawn
unknown = [name for name in args.empty if name not in [metal[0] for metal in METALS]]
if unknown:
    fail(f"no such layer {' '.join(unknown)}")
indexes = {}
for name, number, _, _ in METALS:
    found = {datatype: layout.find_layer(number, datatype) for datatype in (DRAWING, FILLER, SLIT)}
    drawn = [found[datatype] for datatype in (DRAWING, FILLER) if found[datatype] is not None]
    has_shapes = any(not top.begin_shapes_rec(index).at_end() for index in drawn)
    if name in args.empty:
        if has_shapes:
            fail(f"{name} is listed as undrawn but has shapes")
    elif not has_shapes:
        fail(f"no {name} ({number}/{DRAWING}) in {args.gds}")
    indexes[name] = (drawn, found[SLIT])


# Place windows from the lower left at half-window steps, and one more against the upper or
# right edge where the steps fall short of it, as the kit's deck does
def starts(low, high):
    size, pitch = round(window / dbu), round(step / dbu)
    if high - low <= size:
        return [low]
    positions = list(range(low, high - size + 1, pitch))
    if positions[-1] + size < high:
        positions.append(high - size)
    return positions


size = round(window / dbu)
windows_x = [(x, min(x + size, die.right)) for x in starts(die.left, die.right)]
windows_y = [(y, min(y + size, die.top)) for y in starts(die.bottom, die.top)]

# Cut the die along every window edge, so that each window is a sum of whole pieces
cuts_x = sorted({die.left, die.right} | {edge for span in windows_x for edge in span})
cuts_y = sorted({die.bottom, die.top} | {edge for span in windows_y for edge in span})
pieces = [db.Box(x0, y0, x1, y1) for x0, x1 in zip(cuts_x, cuts_x[1:]) for y0, y1 in zip(cuts_y, cuts_y[1:])]
print(f"density: {len(windows_x) * len(windows_y)} windows of {window:.0f} um at {step:.0f} um steps, "
      f"{len(pieces)} pieces", flush=True)


# Measure the merged metal in one piece: drawing and filler, less slits
def metal_area(name, box):
    drawn, slit = indexes[name]
    region = db.Region()
    for index in drawn:
        region.insert(db.Region(top.begin_shapes_rec_overlapping(index, box)))
    region &= db.Region(box)
    if slit is not None:
        region -= db.Region(top.begin_shapes_rec_overlapping(slit, box))
    return region.area()


results = []
die_area = die.area()
for name, _, global_min_rule, global_max_rule in METALS:
    areas = {piece: metal_area(name, piece) for piece in pieces}
    density = sum(areas.values()) / die_area
    densities = []
    for x0, x1 in windows_x:
        for y0, y1 in windows_y:
            inside = [piece for piece in pieces if x0 <= piece.left and piece.right <= x1
                      and y0 <= piece.bottom and piece.top <= y1]
            densities.append(sum(areas[piece] for piece in inside) / sum(piece.area() for piece in inside))
    row = {
        "layer": name,
        "die": density,
        "window_low": min(densities) if name in WINDOWED else None,
        "window_high": max(densities) if name in WINDOWED else None,
        "global_min": (global_min_rule, rule_value(global_min_rule)),
        "global_max": (global_max_rule, rule_value(global_max_rule)),
    }
    results.append(row)
    print(f"density: {name:<9} {100 * density:6.2f}% of the die", flush=True)

# Write the report: the block's own density, and what fill must add to reach each minimum
lines = [
    f"GDS: {args.gds}",
    f"Die: {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, {die_area * dbu * dbu / 1e6:.4f} mm2",
    f"Windows: {window:.0f} x {window:.0f} um at {step:.0f} um steps, {len(windows_x) * len(windows_y)} in the die "
    f"(M1Fil.h to M5Fil.h at least {100 * window_min:.0f}%, M1Fil.k to M5Fil.k at most {100 * window_max:.0f}%)",
    f"Undrawn on purpose: {' '.join(args.empty) if args.empty else 'none'}",
    "",
    f"{'Layer':<10} {'Die %':>7} {'Window min %':>13} {'Window max %':>13}  {'Global rules':<22} "
    f"{'Fill to global min':>19} {'Fill to window min':>19}",
]
over = []
for row in results:
    (low_rule, low), (high_rule, high) = row["global_min"], row["global_max"]
    windowed = row["window_low"] is not None
    to_global = max(0.0, low - row["die"])
    to_window = max(0.0, window_min - row["window_low"]) if windowed else None
    if row["die"] > high:
        over.append(f"{row['layer']} {100 * row['die']:.2f}% over {high_rule} {100 * high:.0f}%")
    if windowed and row["window_high"] > window_max:
        over.append(f"{row['layer']} window {100 * row['window_high']:.2f}% over MFil.k {100 * window_max:.0f}%")
    low_window = f"{100 * row['window_low']:.2f}" if windowed else "-"
    high_window = f"{100 * row['window_high']:.2f}" if windowed else "-"
    fill_window = f"{100 * to_window:.2f}" if windowed else "-"
    rules = f"{low_rule} {100 * low:.0f}%, {high_rule} {100 * high:.0f}%"
    lines.append(f"{row['layer']:<10} {100 * row['die']:7.2f} {low_window:>13} {high_window:>13}  {rules:<22} "
                 f"{100 * to_global:19.2f} {fill_window:>19}")
lines.append("")
lines.append("Over a maximum: " + ("; ".join(over) if over else "none"))

os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
with open(args.report, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"density: wrote {args.report}")
