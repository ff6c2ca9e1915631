#!/usr/bin/env python3
# Detailed-route violation map

import collections
import math
import os
import re
import sys

import numpy as np

import route_demand
from route_demand import BLOCKED, MACRO_LINE, FRAME, OVERFLOW, Sheet, block_lines, block_ratio, block_sum, \
    build_grids, colorize, fail, progress, read_dump, usage_ratio, write_png

route_demand.PREFIX = "route_violations"
USAGE = "usage: scripts/route_violations.py DEMAND.csv IMAGE.png TABLE.txt REPORT.rpt..."
# Bins of the heat map, in GCells a side
BIN = 4
SRAM_BANDS = [(0.0, "inside an SRAM outline"), (2.0, "within 2 um of an SRAM"), (5.0, "2 to 5 um from an SRAM"),
              (math.inf, "more than 5 um from an SRAM")]
BBOX = re.compile(r"bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\)\s*-\s*\(\s*(-?[\d.]+),\s*(-?[\d.]+)\)\s+on Layer\s+(\S+)$")


def read_report(path):
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    violations = []
    current = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("violation type:"):
            if current is not None:
                fail(f"{path} line {number}: the violation before it has no bbox")
            current = {"type": text.split(":", 1)[1].strip(), "sources": []}
        elif current is None:
            fail(f"{path} line {number} stands outside a violation: {text}")
        elif text.startswith("srcs:"):
            current["sources"] = text.split(":", 1)[1].split()
        elif text.startswith("comment:"):
            continue
        else:
            match = BBOX.match(text)
            if not match:
                fail(f"{path} line {number} does not parse: {text}")
            x0, y0, x1, y1 = (float(value) for value in match.group(1, 2, 3, 4))
            current.update(x=(x0 + x1) / 2, y=(y0 + y1) / 2, layer=match.group(5))
            violations.append(current)
            current = None
    if current is not None:
        fail(f"{path} ends inside a violation")
    return violations


def iteration_of(path):
    match = re.search(r"-(\d+)\.rpt$", path)
    return int(match.group(1)) if match else None


def matrix(violations):
    types = sorted({violation["type"] for violation in violations})
    layers = sorted({violation["layer"] for violation in violations},
                    key=lambda name: (int(name[1:]), name) if name[1:].isdigit() else (0, name))
    counts = collections.Counter((violation["type"], violation["layer"]) for violation in violations)
    width = max([len(name) for name in types] + [10]) + 2
    lines = [f"{'Type':<{width}}" + "".join(f"{layer:>7}" for layer in layers) + f"{'Total':>8}"]
    for kind in types:
        lines.append(f"{kind:<{width}}" + "".join(f"{counts[kind, layer]:>7}" for layer in layers)
                     + f"{sum(counts[kind, layer] for layer in layers):>8}")
    lines.append(f"{'Total':<{width}}" + "".join(f"{sum(counts[kind, layer] for kind in types):>7}" for layer in layers)
                 + f"{len(violations):>8}")
    return lines


def gcell_ratio(capacity, blocked, demand):
    # Give an edgeless last column or row its neighbor's figure, so that violations at the die edge
    # are not read as standing on blocked tracks.
    _, ratio = usage_ratio(capacity, blocked, demand)
    if (capacity[:, -1] == 0).all() and (capacity[:, -2] > 0).any():
        ratio[:, -1] = ratio[:, -2]
    if (capacity[-1, :] == 0).all() and (capacity[-2, :] > 0).any():
        ratio[-1, :] = ratio[-2, :]
    return ratio


def sram_distance(x, y, macros):
    best = math.inf
    for _, (x0, y0, x1, y1) in macros:
        dx = max(x0 - x, 0.0, x - x1)
        dy = max(y0 - y, 0.0, y - y1)
        best = min(best, math.hypot(dx, dy))
    return best


def main():
    if len(sys.argv) < 4:
        fail(USAGE)
    if len(sys.argv) == 4:
        fail("no violation report was given")
    csv_path, image_path, table_path = sys.argv[1:4]
    report_paths = sys.argv[4:]
    source, die, core, macros, cells, pins = read_dump(csv_path)
    layers, grids, pin_grid, x_lines, y_lines = build_grids(cells, pins)
    progress(f"read the GCell grid of {source} from {csv_path}")

    # Read the reports in pass order
    passes = []
    for path in report_paths:
        if not os.path.isfile(path):
            fail(f"no report {path}")
        passes.append((iteration_of(path), path, read_report(path)))
    numbered = sorted((entry for entry in passes if entry[0] is not None), key=lambda entry: entry[0])
    final = [entry for entry in passes if entry[0] is None]
    passes = numbered + final
    for iteration, path, violations in passes:
        progress(f"{'pass ' + str(iteration) if iteration is not None else 'final'}: {len(violations)} violations in {path}")
    iteration, first_path, first = passes[0]
    if iteration is None:
        progress(f"no per-pass report was given, so {first_path} is mapped")
    elif iteration > 0:
        progress(f"no report of pass 0 was given, so pass {iteration} is mapped")

    # Place each violation on the GCell grid
    columns, rows = len(x_lines) - 1, len(y_lines) - 1
    for violation in first:
        violation["column"] = int(np.clip(np.searchsorted(x_lines, violation["x"], side="right") - 1, 0, columns - 1))
        violation["row"] = int(np.clip(np.searchsorted(y_lines, violation["y"], side="right") - 1, 0, rows - 1))
        violation["sram"] = sram_distance(violation["x"], violation["y"], macros)
    m2 = "M2" if "M2" in grids else layers[0]
    m2_ratio = gcell_ratio(*grids[m2])
    placed = pin_grid > 0

    # Count by SRAM distance, die region, pin density and demand
    table = [f"# Generated by scripts/route_violations.py from {csv_path} and {len(passes)} reports",
             f"# Global route of {source}. Pass numbers are those of the detailed router, from 0.", "",
             "Violations by pass", ""]
    table += [f"  {'pass ' + str(number) if number is not None else 'final':<8}{len(found):>8}  {path}"
              for number, path, found in passes]
    label = f"pass {iteration}" if iteration is not None else "the final report"
    table += ["", f"Violations of {label} by type and layer", ""] + ["  " + line for line in matrix(first)]
    total = max(len(first), 1)

    bands = collections.Counter()
    for violation in first:
        for limit, name in SRAM_BANDS:
            if violation["sram"] <= limit:
                bands[name] += 1
                break
    table += ["", f"Violations of {label} by distance from the nearest SRAM outline", ""]
    table += [f"  {name:<30}{bands[name]:>8}{100.0 * bands[name] / total:>7.1f}%" for _, name in SRAM_BANDS]

    thirds = collections.Counter()
    for violation in first:
        east = min(int(3 * (violation["x"] - die[0]) / (die[2] - die[0])), 2)
        north = min(int(3 * (violation["y"] - die[1]) / (die[3] - die[1])), 2)
        thirds[north, east] += 1
    table += ["", f"Violations of {label} by third of the die", "",
              f"  {'':<8}{'west':>8}{'center':>8}{'east':>8}"]
    for north, name in ((2, "north"), (1, "middle"), (0, "south")):
        table.append(f"  {name:<8}" + "".join(f"{thirds[north, east]:>8}" for east in range(3)))

    if placed.any():
        threshold = np.percentile(pin_grid[placed], 90)
        dense = pin_grid >= threshold
        in_dense = sum(1 for violation in first if dense[violation["row"], violation["column"]])
        pins_at = [pin_grid[violation["row"], violation["column"]] for violation in first]
        table += ["", f"Violations of {label} against placement density", "",
                  f"  GCells with {threshold:.0f} or more signal pins (the densest tenth of those with pins) hold "
                  f"{in_dense} violations ({100.0 * in_dense / total:.1f}%).",
                  f"  Signal pins per GCell: {pin_grid[placed].mean():.1f} on average where cells stand, "
                  f"{np.mean(pins_at) if pins_at else 0:.1f} at the violations."]
    ratios_at = [m2_ratio[violation["row"], violation["column"]] for violation in first]
    ratios_at = [value for value in ratios_at if np.isfinite(value)]
    open_m2 = m2_ratio[np.isfinite(m2_ratio) & placed]
    if open_m2.size:
        table.append(f"  {m2} demand over free tracks: {100.0 * open_m2.mean():.1f}% on average where cells stand, "
                     f"{100.0 * np.mean(ratios_at) if ratios_at else 0:.1f}% at the violations.")

    # List the densest bins and the nets seen most
    bins = collections.Counter((violation["column"] // BIN, violation["row"] // BIN) for violation in first)
    table += ["", f"Densest {BIN} x {BIN} GCell bins of {label}", "",
              f"  {'x0 um':>8}{'y0 um':>8}{'x1 um':>8}{'y1 um':>8}{'Count':>7}{'Pins':>6}{m2 + ' use':>8}{'SRAM um':>9}"
              "  Layers"]
    for (column, row), count in bins.most_common(12):
        column1, row1 = min((column + 1) * BIN, columns), min((row + 1) * BIN, rows)
        inside = [violation for violation in first if (violation["column"] // BIN, violation["row"] // BIN) == (column, row)]
        layer_counts = collections.Counter(violation["layer"] for violation in inside)
        block = m2_ratio[row * BIN:row1, column * BIN:column1]
        use = f"{100.0 * np.mean(block[np.isfinite(block)]):.0f}%" if np.isfinite(block).any() else "-"
        table.append(f"  {x_lines[column * BIN]:>8.2f}{y_lines[row * BIN]:>8.2f}{x_lines[column1]:>8.2f}"
                     f"{y_lines[row1]:>8.2f}{count:>7}{int(pin_grid[row * BIN:row1, column * BIN:column1].sum()):>6}"
                     f"{use:>8}{min(violation['sram'] for violation in inside):>9.1f}  "
                     + " ".join(f"{name} {number}" for name, number in layer_counts.most_common(3)))
    nets = collections.Counter(item.split(":", 1)[1] for violation in first for item in violation["sources"]
                               if item.startswith("net:"))
    table += ["", f"Nets named most often in {label}", ""]
    table += [f"  {count:>7}  {name}" for name, count in nets.most_common(10)]
    with open(table_path, "w") as out:
        out.write("\n".join(table) + "\n")
    for line in table[4:]:
        if line.strip():
            progress(line.rstrip())

    # Draw the heat maps on one log scale
    bin_x, bin_y = block_lines(x_lines, BIN), block_lines(y_lines, BIN)
    top_layer = collections.Counter(violation["layer"] for violation in first).most_common(1)
    top_layer = top_layer[0][0] if top_layer else m2
    peak = max(bins.values(), default=1)
    sheet = Sheet(die, 6, f"Detailed-route violations of {label}, {first_path}")
    for index, (name, chosen) in enumerate([("all layers", first),
                                            (top_layer, [v for v in first if v["layer"] == top_layer])]):
        heat = np.zeros((len(bin_y) - 1, len(bin_x) - 1))
        for violation in chosen:
            heat[violation["row"] // BIN, violation["column"] // BIN] += 1
        pixels = colorize(sheet.sample(np.log1p(heat) / math.log1p(peak), bin_x, bin_y))
        sheet.panel(index, pixels, macros, [f"Violations of {label}, {name}",
                                            f"{len(chosen)} in all, up to {int(heat.max())} per bin"])
    pins_by_bin = block_sum(pin_grid, BIN)
    pin_top = max(1, int(np.ceil(np.percentile(pins_by_bin[pins_by_bin > 0], 99)))) if placed.any() else 1
    sheet.panel(2, colorize(sheet.sample(pins_by_bin / pin_top, bin_x, bin_y)), macros,
                ["Signal pins of standard cells", f"per bin, color scale 0 to {pin_top}"])
    ratio, over = block_ratio(*grids[m2], BIN)
    sampled = sheet.sample(ratio, bin_x, bin_y)
    pixels = colorize(np.nan_to_num(sampled, nan=0.0, posinf=1.0))
    pixels[np.isnan(sampled)] = BLOCKED
    pixels[sheet.sample(over, bin_x, bin_y) | np.isinf(sampled)] = OVERFLOW
    sheet.panel(3, pixels, macros, [f"{m2} demand over free tracks", "global route, color scale 0 to 1"])
    ticks = [(0.0, "0")] + [(math.log1p(count) / math.log1p(peak), str(count)) for count in (1, 10, 100, 1000)
                            if count < peak * 0.8] + [(1.0, str(peak))]
    sheet.scale(4, "Violations per bin (log scale)", ticks,
                [(OVERFLOW, f"{m2} overflow"), (BLOCKED, f"no free {m2} track"), (MACRO_LINE, "SRAM outline"),
                 (FRAME, "die outline (panel frame)")],
                [f"A violation is placed by the center of", f"its box. Bins are {BIN} x {BIN} GCells."])

    write_png(image_path, sheet.image)
    progress(f"wrote {image_path} and {table_path}: {len(first)} violations in {label}, "
             f"{100.0 * (bands[SRAM_BANDS[0][1]] + bands[SRAM_BANDS[1][1]]) / total:.1f}% inside or within 2 um of an SRAM")


if __name__ == "__main__":
    main()
