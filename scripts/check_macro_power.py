#!/usr/bin/env python3
"""SRAM power of a sign-off power run against the virus power that the specification gives each macro."""
import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

# Specified virus power of each SRAM in mW, and its copies at each level
SRAM_MW = {
    "rdu_part": {"fakeram7_64x256": (1, 3.0), "fakeram_256x64": (1, 2.0), "fakeram7_256x32": (1, 2.0)},
    "iris_rdu": {"fakeregfile_64x64": (16, 1.0)},
}
HARDENED = {"iris_rdu": {"rdu_part": 4}}
TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Liberty internal and leakage power of an SRAM must be nil, because the specified figure stands
# for all of the macro's own power
LIBERTY_OWN_MW = 0.001
TOLERANCE_MW = 0.001


class Miss(Exception):
    pass


def config_macro_mw(name):
    """power.macro_mw of signoff/NAME.toml and the files it includes."""
    found = {}
    pending = [Path("signoff") / f"{name}.toml"]
    while pending:
        path = pending.pop()
        if not path.is_file():
            raise Miss(f"{path}: no such configuration")
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
        found |= config.get("power", {}).get("macro_mw", {})
        included = config.get("include", [])
        pending += [Path(item) for item in ([included] if isinstance(included, str) else included)]
    return found


def read_instances(path):
    if not path.is_file():
        raise Miss(f"{path}: no such file")
    rows = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != TSV_HEADER:
            raise Miss(f"{path}: header {header}, expected {TSV_HEADER}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(TSV_HEADER):
                raise Miss(f"{path} line {number}: {len(row)} fields, expected {len(TSV_HEADER)}")
            try:
                rows[row[0]] = (row[1], *(1e3 * float(value) for value in row[2:]))
            except ValueError:
                raise Miss(f"{path} line {number}: a power that is not a number: {row[2:]}")
    return rows


def own_run_mw(notes, block):
    """The power of a hardened block as the top's power run counted it, and the half step of its rounding."""
    for note in notes:
        if found := re.fullmatch(rf"each {re.escape(block)} counts with the (\S+) mW of its own run", note):
            text = found[1]
            digits = len(text.split(".")[1]) if "." in text and "e" not in text else 0
            return float(text), 0.5 * 10 ** -digits
    raise Miss(f"the power check does not say that {block} counts with the power of its own run, "
               "so the top's power may leave the partitions out")


def judge(folder, partition_power):
    """Print the macro table of one run and return its misses."""
    misses = []
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise Miss(f"{report_path}: no such file")
    report = json.loads(report_path.read_text())
    level = report.get("top")
    if level not in SRAM_MW:
        raise Miss(f"{report_path}: top {level!r}, expected one of {', '.join(SRAM_MW)}")
    power = report.get("checks", {}).get("power")
    if not power:
        raise Miss(f"{report_path}: no power check")
    figure = power.get("figures", {}).get("macro_power_mw", {}).get("value")
    if not isinstance(figure, (int, float)):
        raise Miss(f"{report_path}: the power check ({power.get('status')}) has no figure macro_power_mw")

    print(f"{level} ({folder}): power check {power.get('status')}, macro_power_mw {figure:.4f}")
    instances = read_instances(folder / "power" / "instances.tsv")
    configured = config_macro_mw(report.get("name", level))

    # SRAMs, one line each
    print(f"  {'instance':<58} {'cell':<18} {'int mW':>8} {'sw mW':>8} {'leak mW':>8} {'spec mW':>8} {'counted':>8}")
    liberty_total = 0.0
    specified_total = 0.0
    for cell, (copies, milliwatts) in SRAM_MW[level].items():
        if configured.get(cell) != milliwatts:
            misses.append(f"{level}: power.macro_mw of {cell} is {configured.get(cell)}, specified {milliwatts} mW")
        names = sorted(name for name, row in instances.items() if row[0] == cell)
        if len(names) != copies:
            misses.append(f"{level}: {len(names)} instances of {cell}, expected {copies}")
        for name in names:
            _, internal, switching, leakage, total = instances[name]
            print(f"  {name:<58} {cell:<18} {internal:8.4f} {switching:8.4f} {leakage:8.4f} {milliwatts:8.4f} {total + milliwatts:8.4f}")
            if internal + leakage > LIBERTY_OWN_MW:
                misses.append(f"{name}: Liberty adds {internal + leakage:.4f} mW of internal and leakage power "
                              "to the specified figure")
            liberty_total += total
            specified_total += milliwatts

    # Hardened blocks, whose own run's power is part of the figure
    blocks_total = 0.0
    rounding = 0.0
    for block, copies in HARDENED.get(level, {}).items():
        milliwatts, step = own_run_mw(power.get("notes", []), block)
        if block in partition_power:
            exact = partition_power[block]
            if abs(exact - milliwatts) > step + 1e-9:
                misses.append(f"{level}: counts {block} at {milliwatts} mW, and its run in this check says {exact:.4f} mW")
            milliwatts, step = exact, 0.0
        names = sorted(name for name, row in instances.items() if row[0] == block)
        if len(names) != copies:
            misses.append(f"{level}: {len(names)} instances of {block}, expected {copies}")
        for name in names:
            total = instances[name][4]
            print(f"  {name:<58} {block:<18} {'':>8} {instances[name][2]:8.4f} {'':>8} {milliwatts:8.4f} {total + milliwatts:8.4f}"
                  "  (own run, not SRAM)")
            liberty_total += total
            blocks_total += milliwatts
            rounding += step

    # Totals
    sram_mw = figure - liberty_total - blocks_total
    expected = sum(copies * milliwatts for copies, milliwatts in SRAM_MW[level].values())
    print(f"  SRAM power {sram_mw:.4f} mW, specified {expected:g} mW; the figure also holds {liberty_total:.4f} mW that the macros' "
          f"Liberty gives (mostly switching of their output nets)" + (f" and {blocks_total:.4f} mW of hardened blocks" if blocks_total else ""))
    if abs(sram_mw - expected) > TOLERANCE_MW + rounding:
        misses.append(f"{level}: SRAM power {sram_mw:.4f} mW in the power run, specified {expected:g} mW")
    if abs(specified_total - expected) > 1e-9:
        misses.append(f"{level}: the SRAMs found add up to {specified_total:g} mW, specified {expected:g} mW")
    return level, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="*", type=Path, default=[Path("build/signoff/rdu_part"), Path("build/signoff/iris_rdu")],
                        help="sign-off output folders (default: build/signoff/rdu_part build/signoff/iris_rdu)")
    arguments = parser.parse_args()
    print("rule: the power run counts each SRAM at its specified virus power (rdu_part 3 + 2 + 2 = 7 mW, "
          "iris_rdu 16 x 1 = 16 mW, the partitions' own power apart), and Liberty adds no internal or leakage power")

    # A partition's run among the folders gives the exact power that the top's run counted
    partition_power = {}
    failed = False
    for folder in arguments.folders:
        report = folder / "report.json"
        if report.is_file():
            content = json.loads(report.read_text())
            value = content.get("checks", {}).get("power", {}).get("figures", {}).get("power_mw", {}).get("value")
            if content.get("top") in HARDENED.get("iris_rdu", {}) and isinstance(value, (int, float)):
                partition_power[content["top"]] = value

    for folder in arguments.folders:
        try:
            level, misses = judge(folder, partition_power)
        except Miss as miss:
            print(f"MISS: {miss}")
            failed = True
            continue
        for miss in misses:
            print(f"MISS: {miss}")
        if misses:
            failed = True
        else:
            print(f"PASS: {level} macro power as specified")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
