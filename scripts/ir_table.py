#!/usr/bin/env python3
"""Static IR-drop table and drop map of one sign-off run, from its ir/ and power/ files."""
import argparse
import csv
import json
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy
from klayout import lay

# The assembled map's own readers, so that both scripts take the same instances
sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_map import Miss, file_name, read_loads  # noqa: E402

# Same scaling as scripts/ir_map.py: sign-off measures at virus power, the hand-off is at 1.25 times it
SCALE = 1.25
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
LOG_FIELDS = {"Total power": "W", "Supply voltage": "V", "Worstcase IR drop": "V", "Average IR drop": "V"}

# Picture
MAX_WIDTH = 600
MARGIN = 6
BAR_HEIGHT = 8
BANDS = 12
# A bin spans four ASAP7 cell rows, so that it holds rail pins of both nets
BIN_UM = 1.08
RAMP = [(0.0, (30, 40, 120)), (0.25, (40, 120, 200)), (0.5, (60, 170, 90)), (0.75, (230, 210, 60)), (1.0, (200, 40, 30))]
BACKGROUND = (240, 240, 240)
EMPTY = (150, 150, 150)
MARKER = (255, 255, 255)


def need(path):
    if not path.is_file():
        raise Miss(f"{path}: no such file")
    return path


def read_report(folder):
    path = need(folder / "report.json")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Miss(f"{path}: not JSON ({error})")
    checks = report.get("checks", {})

    ir = checks.get("ir")
    if not ir:
        raise Miss(f"{path}: no ir check")
    rails = {}
    for item in ir.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        found = re.fullmatch(r"([\d.e+-]+) % \(at most ([\d.e+-]+)\), ([\d.e+-]+) mV at (\S+) \(([\d.e+-]+), ([\d.e+-]+)\)",
                             item.get("text", ""))
        if not found:
            raise Miss(f"{path}: cannot read the ir item {item.get('name')}: {item.get('text')}")
        rails[item["name"][5:]] = {"limit_pct": float(found[2]), "signoff_mv": float(found[3]), "signoff_at": found[4]}
    if not rails:
        raise Miss(f"{path}: the ir check ({ir.get('status')}) has no drop/NET items")

    power = checks.get("power")
    if not power:
        raise Miss(f"{path}: no power check")
    power_mw = power.get("figures", {}).get("power_mw", {}).get("value")
    if not isinstance(power_mw, (int, float)):
        raise Miss(f"{path}: the power check ({power.get('status')}) has no figure power_mw")
    total = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    if not total:
        raise Miss(f"{path}: the power check has no item total")

    return {"name": report.get("top"), "ir_status": ir.get("status"), "rails": rails, "power_status": power.get("status"),
            "power_mw": power_mw, "power_run": total[0]}


def read_log(path):
    """The solver's summary of one net."""
    figures = {}
    for line in need(path).read_text().splitlines():
        if line.startswith("Error"):
            raise Miss(f"{path}: {line}")
        found = re.fullmatch(r"(\w[\w ]*?)\s*: ([\d.e+-]+) ([WV])", line.strip())
        if found and found[1] in LOG_FIELDS:
            if found[3] != LOG_FIELDS[found[1]]:
                raise Miss(f"{path}: {line.strip()}: expected {LOG_FIELDS[found[1]]}")
            figures[found[1]] = float(found[2])
    if missing := [field for field in LOG_FIELDS if field not in figures]:
        raise Miss(f"{path}: no line for {', '.join(missing)}")
    return figures


def read_voltages(path):
    names, xs, ys, volts = [], [], [], []
    with open(need(path), newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != VOLTAGE_HEADER:
            raise Miss(f"{path}: header {header}, expected {VOLTAGE_HEADER}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != len(VOLTAGE_HEADER):
                    raise ValueError
                xs.append(float(row[3]))
                ys.append(float(row[4]))
                volts.append(float(row[5]))
            except ValueError:
                raise Miss(f"{path} line {number}: cannot read {row}")
            names.append(row[0].replace("\\", ""))
    if not names:
        raise Miss(f"{path}: no rows")
    return names, numpy.array(xs), numpy.array(ys), numpy.array(volts)


def read_die(path):
    units = die = None
    with open(need(path)) as stream:
        for line in stream:
            if found := re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line):
                units = int(found[1])
            elif found := re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                die = [int(value) for value in found.groups()]
            elif line.startswith("COMPONENTS"):
                break
    if units is None or die is None:
        raise Miss(f"{path}: no UNITS or DIEAREA line before COMPONENTS")
    return [value / units for value in die]


def colour(value):
    positions = [position for position, _ in RAMP]
    return tuple(int(numpy.interp(value, positions, [rgb[channel] for _, rgb in RAMP])) for channel in range(3))


def argb(rgb):
    return 0xFF000000 | rgb[0] << 16 | rgb[1] << 8 | rgb[2]


def text_chunk(key, text):
    data = key.encode() + b"\0" + text.encode()
    return struct.pack(">I", len(data)) + b"tEXt" + data + struct.pack(">I", zlib.crc32(b"tEXt" + data))


def draw(rails, die, full_scale, path, note):
    """One panel per rail, side by side, or stacked for a wide die, with a colour bar below."""
    x0, y0, x1, y1 = die
    width, height = x1 - x0, y1 - y0
    count = len(rails)
    stacked = width > 2 * height
    columns = 1 if stacked else count
    panel = (MAX_WIDTH - MARGIN * (columns + 1)) // columns
    step = width / panel
    panel_height = int(numpy.ceil(height / step))
    rows = count if stacked else 1
    image_width = MARGIN * (columns + 1) + panel * columns
    image_height = MARGIN * (rows + 2) + panel_height * rows + BAR_HEIGHT
    image = numpy.full((image_height, image_width), argb(BACKGROUND), dtype=numpy.uint32)
    palette = numpy.array([argb(colour((band + 0.5) / BANDS)) for band in range(BANDS)], dtype=numpy.uint32)

    for index, rail in enumerate(rails):
        left = MARGIN + (0 if stacked else index) * (panel + MARGIN)
        top = MARGIN + (index if stacked else 0) * (panel_height + MARGIN)

        # Worst drop of the instance pins in each bin, and each pixel shows the bin under its centre
        bin_size = max(BIN_UM, step)
        bin_columns = int(numpy.ceil(width / bin_size))
        bin_rows = int(numpy.ceil(height / bin_size))
        columns_at = numpy.clip(((rail["x"] - x0) / bin_size).astype(int), 0, bin_columns - 1)
        rows_at = numpy.clip(((y1 - rail["y"]) / bin_size).astype(int), 0, bin_rows - 1)
        worst = numpy.full((bin_rows, bin_columns), -1.0)
        numpy.maximum.at(worst, (rows_at, columns_at), rail["drop"])
        pixel_rows = numpy.minimum(((numpy.arange(panel_height) + 0.5) * step / bin_size).astype(int), bin_rows - 1)
        pixel_columns = numpy.minimum(((numpy.arange(panel) + 0.5) * step / bin_size).astype(int), bin_columns - 1)
        worst = worst[numpy.ix_(pixel_rows, pixel_columns)]
        bands = numpy.clip((worst / full_scale * BANDS).astype(int), 0, BANDS - 1)
        tile = numpy.where(worst < 0, argb(EMPTY), palette[bands])
        image[top:top + panel_height, left:left + panel] = tile

        # Open cross around the worst instance, which leaves its own bin in view
        cx = left + min(int((rail["worst_x"] - x0) / step), panel - 1)
        cy = top + min(int((y1 - rail["worst_y"]) / step), panel_height - 1)
        for offset in (-7, -6, -5, -4, -3, 3, 4, 5, 6, 7):
            if top <= cy + offset < top + panel_height:
                image[cy + offset, cx] = argb(MARKER)
            if left <= cx + offset < left + panel:
                image[cy, cx + offset] = argb(MARKER)

    # Colour bar, 0 at the left to full scale at the right
    bar_top = image_height - MARGIN - BAR_HEIGHT
    bar = numpy.arange(image_width - 2 * MARGIN) * BANDS // (image_width - 2 * MARGIN)
    image[bar_top:bar_top + BAR_HEIGHT, MARGIN:image_width - MARGIN] = palette[bar]

    buffer = lay.PixelBuffer(image_width, image_height)
    for y in range(image_height):
        for x in range(image_width):
            buffer.set_pixel(x, y, int(image[y, x]))
    data = buffer.to_png_data()

    # The note goes in a tEXt chunk just before IEND
    if data[-12:-8] != b"\0\0\0\0" or data[-8:-4] != b"IEND":
        raise Miss("klayout's PNG does not end in an IEND chunk")
    data = data[:-12] + text_chunk("Software", "scripts/ir_table.py") + text_chunk("Comment", note) + data[-12:]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_bytes(data)
    return step, image_width, image_height, stacked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="sign-off output folder, such as build/signoff/rdu_part")
    parser.add_argument("--png", type=Path, help="drop map to write (default: build/checks/ir_table/NAME_ir.png)")
    arguments = parser.parse_args()
    folder = arguments.folder

    # Inputs
    for needed in (folder, folder / "ir", folder / "power"):
        if not needed.is_dir():
            raise Miss(f"{needed}: no such folder")
    report = read_report(folder)
    name = report["name"]
    if not name:
        raise Miss(f"{folder}/report.json: no top")
    logs = {net: read_log(folder / "ir" / f"{file_name(net)}.log") for net in sorted(report["rails"])}
    supply = max(log["Supply voltage"] for log in logs.values())
    if supply <= 0:
        raise Miss(f"{folder}/ir: no net has a supply above 0 V in its log")
    loads = read_loads(folder)
    die = read_die(folder / "layout" / "final.def")

    # Rails
    rails = []
    for net, item in sorted(report["rails"].items()):
        log = logs[net]
        if abs(log["Total power"] * 1e3 - report["power_mw"]) > 0.005 * report["power_mw"]:
            raise Miss(f"{folder}/ir/{file_name(net)}.log: total power {log['Total power'] * 1e3:.4g} mW, "
                       f"and the power check {report['power_mw']:.4g} mW")
        ground = log["Supply voltage"] == 0
        names, xs, ys, volts = read_voltages(folder / "ir" / f"{file_name(net)}.voltage.csv")
        drop = volts if ground else log["Supply voltage"] - volts
        drawing = numpy.array([instance in loads for instance in names])
        if not drawing.any():
            raise Miss(f"{net}: no instance of power/instances.tsv has a voltage")
        load_drop = numpy.where(drawing, drop, -numpy.inf)
        worst = int(numpy.argmax(load_drop))
        ties = [names[index] for index in numpy.flatnonzero(load_drop == drop[worst]) if index != worst]
        rails.append({
            "net": net, "kind": "ground" if ground else "power", "limit_pct": item["limit_pct"],
            "worst_mv": 1e3 * drop[worst], "at": names[worst], "worst_x": xs[worst], "worst_y": ys[worst], "ties": ties,
            "average_mv": 1e3 * drop[drawing].mean(), "loads": int(drawing.sum()), "log": log,
            "signoff_mv": item["signoff_mv"], "signoff_at": item["signoff_at"], "x": xs, "y": ys, "drop": drop,
        })
    full_scale = max(rail["drop"].max() for rail in rails)
    if full_scale <= 0:
        raise Miss(f"{folder}/ir: no pin on any rail has a drop")

    # Table
    print(f"{name} ({folder}): ir check {report['ir_status']}, supply {supply:g} V; "
          f"power check {report['power_status']}: {report['power_run']}, {report['power_mw']:.3f} mW in all")
    header = f"{'rail':<5}{'worst mV':>10}{'worst %':>9}{'limit %':>9}{'x1.25 mV':>10}{'x1.25 %':>9}{'avg mV':>8}  {'instance':<32}{'x um':>9}{'y um':>9}"
    print(header)
    print("-" * len(header))
    for rail in rails:
        percent = rail["worst_mv"] / 10 / supply
        print(f"{rail['net']:<5}{rail['worst_mv']:10.3f}{percent:9.3f}{rail['limit_pct']:9.3g}{SCALE * rail['worst_mv']:10.3f}"
              f"{SCALE * percent:9.3f}{rail['average_mv']:8.3f}  {rail['at']:<32}{rail['worst_x']:9.3f}{rail['worst_y']:9.3f}")
    print(f"worst and average are over the instances that draw current in power/instances.tsv; x1.25 is the drop at {SCALE} times "
          "this run's power, as scripts/ir_map.py scales it")
    for rail in rails:
        tied = f", and {', '.join(rail['ties'][:3])} at the same drop" if rail["ties"] else ""
        print(f"{rail['net']} ({rail['kind']}): {rail['loads']} instances drawing current{tied}; sign-off's item {rail['signoff_mv']:g} mV "
              f"at {rail['signoff_at']}; solver log worst {1e3 * rail['log']['Worstcase IR drop']:.3g} mV, average "
              f"{1e3 * rail['log']['Average IR drop']:.3g} mV over its nodes, total power {1e3 * rail['log']['Total power']:.3g} mW")
        if abs(rail["signoff_mv"] - rail["worst_mv"]) > 0.0005:
            print(f"note: {rail['net']}: the voltage file's worst load {rail['worst_mv']:.4f} mV differs from sign-off's item "
                  f"{rail['signoff_mv']:g} mV")

    # Map
    path = arguments.png or Path("build/checks/ir_table") / f"{name}_ir.png"
    step, image_width, image_height, stacked = draw(
        rails, die, full_scale, path, f"Generated by scripts/ir_table.py from {folder} ({name}): static drop, "
        f"{' and '.join(rail['net'] for rail in rails)}, 0 to {1e3 * full_scale:.3f} mV")
    print(f"map {path}: {image_width} x {image_height} px, {step:.3f} um a pixel, "
          f"{' and '.join(rail['net'] for rail in rails)} {'top to bottom' if stacked else 'left to right'}; "
          f"worst pin drop in each {max(BIN_UM, step):.2f} um bin in {BANDS} bands from 0 (blue) to {1e3 * full_scale:.3f} mV (red), "
          "grey where no instance pin lies, a white open cross on the worst instance, the colour bar below")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Miss as miss:
        sys.exit(f"ir_table: {miss}")
