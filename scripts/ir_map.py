#!/usr/bin/env python3
"""Static IR map of the assembled block: the top's drop at each partition's supply pins plus the
partition's own drop, scaled from virus power to 1.25 times virus power."""
import argparse
import csv
import json
import re
import sys
from pathlib import Path

SCALE = 1.25
LIMIT_PCT = 3.0
PARTITION = "rdu_part"
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class Miss(Exception):
    pass


def file_name(net):
    """The name that sign-off gives a net's files."""
    return re.sub(r"[^\w.!-]", "_", net)


def read_report(folder):
    """The run's level, its supply in volts, and the notes of its power check."""
    path = folder / "report.json"
    if not path.is_file():
        raise Miss(f"{path}: no such file")
    report = json.loads(path.read_text())
    ir = report.get("checks", {}).get("ir")
    if not ir:
        raise Miss(f"{path}: no ir check")
    figures = ir.get("figures", {})
    if not all(isinstance(figures.get(name, {}).get("value"), (int, float)) for name in ("ir_drop_pct", "ir_drop_mv")):
        raise Miss(f"{path}: the ir check ({ir.get('status')}) has no figures ir_drop_pct and ir_drop_mv")
    percent, millivolts = figures["ir_drop_pct"]["value"], figures["ir_drop_mv"]["value"]
    if percent <= 0:
        raise Miss(f"{path}: ir_drop_pct is {percent}, so the supply cannot be told")
    supply = millivolts / percent / 10

    # Each rail's item states the same supply, to the 3 digits of its millivolts
    rails = {}
    for item in ir.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        found = re.match(r"([\d.e+-]+) % \(at most [\d.e+-]+\), ([\d.e+-]+) mV at (\S+)", item["text"])
        if not found:
            raise Miss(f"{path}: cannot read the ir item {item['name']}: {item['text']}")
        rails[item["name"][5:]] = float(found[2]) / float(found[1]) / 10
    if not rails:
        raise Miss(f"{path}: the ir check has no drop/NET items")
    for net, volts in rails.items():
        if abs(volts - supply) > 0.01 * supply:
            raise Miss(f"{path}: drop/{net} implies a supply of {volts:.4g} V, and the figures {supply:.4g} V")
    power = report.get("checks", {}).get("power", {})
    return report.get("top"), supply, sorted(rails), ir.get("status"), power


def read_def(path, master):
    """Database units, die box, and the placement (x, y, orientation) of each instance of master."""
    if not path.is_file():
        raise Miss(f"{path}: no such file")
    units, die, placed = None, None, {}
    in_components = False
    with open(path) as stream:
        for line in stream:
            if found := re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line):
                units = int(found[1])
            elif found := re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                die = tuple(int(value) for value in found.groups())
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and (found := re.match(r"\s*- (\S+) (\S+)\b(.*)", line)) and found[2] == master:
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", found[3])
                if not place:
                    raise Miss(f"{path}: cannot read the placement of {found[1]}: {line.strip()}")
                placed[found[1].replace("\\", "")] = (int(place[1]), int(place[2]), place[3])
    if units is None or die is None:
        raise Miss(f"{path}: no UNITS or DIEAREA line")
    return units, die, placed


def place_point(x, y, width, height, orientation):
    """A point of a block, from its own lower-left corner into the parent's frame, for a DEF orientation."""
    moves = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    if orientation not in moves:
        raise Miss(f"unknown orientation {orientation}")
    return moves[orientation]


def read_voltages(path):
    """Rows of a voltage file: (instance, terminal, x, y, volts)."""
    if not path.is_file():
        raise Miss(f"{path}: no such file")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != VOLTAGE_HEADER:
            raise Miss(f"{path}: header {header}, expected {VOLTAGE_HEADER}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(VOLTAGE_HEADER):
                raise Miss(f"{path} line {number}: {len(row)} fields, expected {len(VOLTAGE_HEADER)}")
            try:
                rows.append((row[0].replace("\\", ""), row[1], float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                raise Miss(f"{path} line {number}: a location or voltage that is not a number: {row[3:]}")
    if not rows:
        raise Miss(f"{path}: no rows")
    return rows


def drops(path, supply):
    """Each row with its drop in volts, and whether the net is a ground. The voltages tell which it is."""
    rows = read_voltages(path)
    ground = all(row[4] < supply / 2 for row in rows)
    if not ground and not all(row[4] > supply / 2 for row in rows):
        raise Miss(f"{path}: voltages on both sides of half the supply, so it is neither a power nor a ground net")
    return [(*row[:4], row[4] if ground else supply - row[4]) for row in rows], ground


def worst_per_instance(rows):
    """{instance: (x, y, drop)} at the instance's worst terminal."""
    worst = {}
    for instance, _, x, y, drop in rows:
        if instance not in worst or drop > worst[instance][2]:
            worst[instance] = (x, y, drop)
    return worst


def read_loads(folder):
    """Instances that draw current in the run's power table."""
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        raise Miss(f"{path}: no such file")
    loads = set()
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if not header or header[0] != "instance" or header[-1] != "total_w":
            raise Miss(f"{path}: header {header}, expected instance ... total_w")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != len(header):
                    raise ValueError
                total = float(row[-1])
            except ValueError:
                raise Miss(f"{path} line {number}: cannot read {row}")
            if total > 0:
                loads.add(row[0])
    if not loads:
        raise Miss(f"{path}: no instance draws current")
    return loads


def own_run_mw(power, block):
    for note in power.get("notes", []):
        if found := re.fullmatch(rf"each {re.escape(block)} counts with the (\S+) mW of its own run", note):
            return float(found[1])
    raise Miss(f"the top's power check does not say that {block} counts with the power of its own run, "
               "so the top's drop may leave the partitions' current out")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", type=Path, default=Path("build/signoff/iris_rdu"), help="the top's sign-off folder")
    parser.add_argument("--part", type=Path, default=Path(f"build/signoff/{PARTITION}"), help="the partition's sign-off folder")
    parser.add_argument("--out", type=Path, default=Path("build/checks/ir_map"), help="folder of the map and its summary")
    arguments = parser.parse_args()

    lines = []

    def say(text):
        lines.append(text)
        print(text)

    say(f"rule: static drop of the assembled block at {SCALE} times virus power at most {LIMIT_PCT:g}% of the supply on every rail"
        f" (the top's drop at each {PARTITION} copy's supply pins plus the partition's own drop, times {SCALE})")

    # Runs
    level, supply, top_rails, top_status, top_power = read_report(arguments.top)
    part_level, part_supply, part_rails, part_status, part_power = read_report(arguments.part)
    if part_level != PARTITION:
        raise Miss(f"{arguments.part}: a run of {part_level}, expected {PARTITION}")
    if abs(part_supply - supply) > 0.001 * supply:
        raise Miss(f"the top's run is at {supply:.4g} V and the partition's at {part_supply:.4g} V")
    counted = own_run_mw(top_power, PARTITION)
    part_mw = part_power.get("figures", {}).get("power_mw", {}).get("value")
    if not isinstance(part_mw, (int, float)) or abs(part_mw - counted) > 0.0005 * counted + 0.005:
        raise Miss(f"the top's run counts {PARTITION} at {counted} mW, and the partition's run in {arguments.part} gives {part_mw} mW")
    say(f"{level} ({arguments.top}): ir check {top_status}, rails {', '.join(top_rails)}, supply {supply:.4g} V, "
        f"each {PARTITION} counted at {counted:.4g} mW")
    say("note: the top's solver gives each partition pin one node, joined to all of that pin's shapes, so the drop at a "
        "partition's pins is that node's, and its spread along the partition's straps is not seen")
    say(f"{PARTITION} ({arguments.part}): ir check {part_status}, rails {', '.join(part_rails)}, supply {part_supply:.4g} V")

    # Only instances that draw current count for the worst drop, as in the sign-off check; the
    # map holds taps, fill and decap too
    top_loads = read_loads(arguments.top)
    part_loads = read_loads(arguments.part)

    # Partition copies in the top
    units, _, copies = read_def(arguments.top / "layout" / "final.def", PARTITION)
    part_units, part_die, _ = read_def(arguments.part / "layout" / "final.def", PARTITION)
    if not copies:
        raise Miss(f"{arguments.top}/layout/final.def: no instance of {PARTITION}")
    part_width = (part_die[2] - part_die[0]) / part_units
    part_height = (part_die[3] - part_die[1]) / part_units

    arguments.out.mkdir(parents=True, exist_ok=True)
    limit_mv = LIMIT_PCT / 100 * supply * 1e3
    failed = False
    for rail in top_rails:
        top_rows, ground = drops(arguments.top / "ir" / f"{file_name(rail)}.voltage.csv", supply)

        # The top's drop at each copy's pins on this rail, by the copy's own net
        at_pins = {}
        for instance, terminal, _, _, drop in top_rows:
            if instance in copies:
                key = (instance, terminal)
                at_pins[key] = max(drop, at_pins.get(key, 0.0))
        if missing := sorted(set(copies) - {instance for instance, _ in at_pins}):
            raise Miss(f"{rail}: no voltage at the supply pins of {', '.join(missing)}")

        assembled = {name: entry for name, entry in worst_per_instance(top_rows).items() if name not in copies}
        loads = {name for name in assembled if name in top_loads}
        top_worst = max((assembled[name][2] for name in loads), default=0.0)
        breakdown = {name: ("top", entry[2], 0.0) for name, entry in assembled.items()}
        part_files = {}
        for (copy, terminal), base in sorted(at_pins.items()):
            if terminal not in part_files:
                part_rows, part_ground = drops(arguments.part / "ir" / f"{file_name(terminal)}.voltage.csv", supply)
                if part_ground != ground:
                    raise Miss(f"{rail} of {level} meets {terminal} of {PARTITION}, which is not of the same kind")
                part_files[terminal] = worst_per_instance(part_rows)
            x0, y0, orientation = copies[copy]
            for name, (x, y, drop) in part_files[terminal].items():
                px, py = place_point(x - part_die[0] / part_units, y - part_die[1] / part_units, part_width, part_height, orientation)
                full = f"{copy}/{name}"
                if name in part_loads:
                    loads.add(full)
                total = base + drop
                if full not in assembled or total > assembled[full][2]:
                    assembled[full] = (x0 / units + px, y0 / units + py, total)
                    breakdown[full] = (copy, base, drop)

        # Map, worst first
        table = arguments.out / f"{file_name(rail)}.csv"
        with open(table, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["instance", "x_um", "y_um", "drop_mv", "drop_pct", "draws_current"])
            for name, (x, y, drop) in sorted(assembled.items(), key=lambda entry: -entry[1][2]):
                writer.writerow([name, f"{x:.4f}", f"{y:.4f}", f"{SCALE * drop * 1e3:.4f}", f"{100 * SCALE * drop / supply:.4f}",
                                 int(name in loads)])

        # Summary of the rail
        if not loads:
            raise Miss(f"{rail}: no instance that draws current has a voltage")
        name = max(loads, key=lambda load: assembled[load][2])
        x, y, drop = assembled[name]
        source, base, own = breakdown[name]
        worst_mv = SCALE * drop * 1e3
        say(f"{rail} ({'ground' if ground else 'power'}), {len(assembled)} instances, {len(loads)} drawing current, map {table}:")
        for (copy, terminal), value in sorted(at_pins.items()):
            part_worst = max((entry[2] for load, entry in part_files[terminal].items() if load in part_loads), default=0.0)
            say(f"  {copy} pins {terminal}: top {SCALE * value * 1e3:.3f} mV, with the partition's own worst "
                f"{SCALE * (value + part_worst) * 1e3:.3f} mV ({100 * SCALE * (value + part_worst) / supply:.3f}%)")
        say(f"  top's own cells: worst {SCALE * top_worst * 1e3:.3f} mV ({100 * SCALE * top_worst / supply:.3f}%)")
        verdict = "MISS" if worst_mv > limit_mv else "PASS"
        failed |= verdict == "MISS"
        where = "in the top's own cells" if source == "top" else \
            f"{SCALE * base * 1e3:.3f} mV of it at the partition pins and {SCALE * own * 1e3:.3f} mV inside"
        say(f"{verdict}: {rail} worst {worst_mv:.3f} mV ({100 * SCALE * drop / supply:.3f}%) at {name} ({x:.3f}, {y:.3f}), "
            f"{where}; at most {limit_mv:.3f} mV ({LIMIT_PCT:g}%)")

    (arguments.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print(f"summary: {arguments.out / 'summary.txt'}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Miss as miss:
        print(f"MISS: {miss}")
        sys.exit(1)
