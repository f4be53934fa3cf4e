#!/usr/bin/env python3
"""Where the detailed router's markers sit: rule, layer, region of the top, nets, pins and density."""
import argparse
import collections
import csv
import math
import re
import sys
from pathlib import Path

# OpenDB keeps at most this many markers in one violation category, so a report rule that stops
# exactly here has lost the markers that sort last (upper layers, then larger x)
CATEGORY_LIMIT = 10000

VIOLATION = re.compile(r"\s*violation type:\s*(.*?)\s*$")
SOURCES = re.compile(r"\s*srcs:(.*)$")
COMMENT = re.compile(r"\s*(comment|congestion information):")
BBOX = re.compile(
    r"\s*bbox\s*=\s*\(\s*(\S+?)\s*,\s*(\S+?)\s*\)\s*-\s*\(\s*(\S+?)\s*,\s*(\S+?)\s*\)\s*on Layer\s+(\S+)\s*$")
SOURCE_KINDS = ("net", "inst", "iterm", "bterm", "obstruction")
REGION_CLASSES = ("over partition", "partition edge", "channel", "south strip", "die margin", "SRAM", "band")

Marker = collections.namedtuple("Marker", "rule layer x0 y0 x1 y1 sources line")
Box = collections.namedtuple("Box", "kind name master x0 y0 x1 y1 orient pin_edges")


class InputError(Exception):
    pass


# Marker report

def parse_sources(text, path, number):
    sources = []
    for token in text.split():
        kind, colon, name = token.partition(":")
        if not colon or kind not in SOURCE_KINDS:
            raise InputError(f"{path} line {number}: unknown source {token!r}")
        sources.append((kind, name))
    return sources


def read_report(path, allow_empty):
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    markers = []
    pending = None
    with open(path, errors="strict") as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip():
                continue
            match = VIOLATION.match(line)
            if match:
                if pending is not None:
                    raise InputError(f"{path} line {pending['line']}: marker without a bbox line")
                pending = {"rule": match.group(1), "sources": [], "line": number}
                continue
            if pending is None:
                raise InputError(f"{path} line {number}: expected 'violation type:', got {line.strip()[:80]!r}")
            match = SOURCES.match(line)
            if match:
                pending["sources"] = parse_sources(match.group(1), path, number)
                continue
            if COMMENT.match(line):
                continue
            match = BBOX.match(line)
            if not match:
                raise InputError(f"{path} line {number}: cannot parse {line.strip()[:80]!r}")
            try:
                x0, y0, x1, y1 = (float(value) for value in match.group(1, 2, 3, 4))
            except ValueError:
                raise InputError(f"{path} line {number}: a coordinate that is not a number: {line.strip()[:80]!r}")
            markers.append(Marker(pending["rule"], match.group(5), x0, y0, x1, y1,
                                  tuple(pending["sources"]), pending["line"]))
            pending = None
    if pending is not None:
        raise InputError(f"{path} line {pending['line']}: report ends inside a marker")
    if not markers and not allow_empty:
        raise InputError(f"{path}: holds no marker (pass --allow-empty if the route is known to be clean)")
    return markers


# Regions from scripts/route_markers_regions.tcl

def read_regions(path):
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    with open(path, newline="") as stream:
        lines = [line for line in stream if not line.startswith("#")]
    reader = csv.DictReader(lines)
    expected = list(Box._fields)
    if reader.fieldnames != expected:
        raise InputError(f"{path}: header {reader.fieldnames}, expected {expected}")
    boxes = []
    for number, row in enumerate(reader, 2):
        try:
            coordinates = [float(row[key]) for key in ("x0", "y0", "x1", "y1")]
        except (TypeError, ValueError):
            raise InputError(f"{path} data row {number}: cannot parse {row}")
        boxes.append(Box(row["kind"], row["name"], row["master"], *coordinates, row["orient"], row["pin_edges"]))
    die = [box for box in boxes if box.kind == "die"]
    if len(die) != 1:
        raise InputError(f"{path}: expected one die row, found {len(die)}")
    if not any(box.kind == "macro" for box in boxes):
        raise InputError(f"{path}: no macro rows")
    return die[0], [box for box in boxes if box.kind == "macro"]


def short_name(name):
    match = re.search(r"gen_client\\?\[(\d+)\\?\].*gen_macro\\?\[(\d+)\\?\]", name)
    if match:
        return f"c{match.group(1)}.m{match.group(2)}"
    return name.replace("\\", "")


class Floorplan:
    def __init__(self, die, macros, partition_master, margin):
        self.die = die
        self.margin = margin
        self.partitions = sorted((box for box in macros if box.master == partition_master), key=lambda box: box.x0)
        self.srams = sorted((box for box in macros if box.master != partition_master), key=lambda box: (box.y0, box.x0))
        if not self.partitions:
            raise InputError(f"no macro of master {partition_master} in the regions")
        self.partition_bottom = min(box.y0 for box in self.partitions)
        self.partition_top = max(box.y1 for box in self.partitions)
        self.sram_gaps = []
        for left, right in zip(self.srams, self.srams[1:]):
            if abs(left.y0 - right.y0) < 1e-3 and right.x0 > left.x1:
                facing = ("E" in left.pin_edges) + ("W" in right.pin_edges)
                side = {2: "pin side", 1: "one pin side", 0: "back side"}[facing]
                self.sram_gaps.append((left, right, side))
        if self.srams:
            self.sram_bottom = min(box.y0 for box in self.srams)
            self.sram_top = max(box.y1 for box in self.srams)

    def column(self, x):
        """The partition or channel under x, for labels in the band and the south strip."""
        for box in self.partitions:
            if box.x0 <= x <= box.x1:
                return box.name
        for left, right in zip(self.partitions, self.partitions[1:]):
            if left.x1 < x < right.x0:
                return f"{left.name}|{right.name} channel"
        return "west margin" if x < self.partitions[0].x0 else "east margin"

    def classify(self, x, y):
        """(coarse class, fine label) of one point."""
        margin = self.margin

        # Partitions and their edges
        for box in self.partitions:
            if box.x0 - margin <= x <= box.x1 + margin and box.y0 - margin <= y <= box.y1 + margin:
                distance = {"north": abs(y - box.y1), "south": abs(y - box.y0),
                            "west": abs(x - box.x0), "east": abs(x - box.x1)}
                edge = min(distance, key=distance.get)
                inside = box.x0 <= x <= box.x1 and box.y0 <= y <= box.y1
                if distance[edge] <= margin:
                    return "partition edge", f"{box.name} {edge} edge {'inside' if inside else 'outside'}"
                return "over partition", box.name

        # Reorder SRAMs, the gaps between them and a margin around them
        for box in self.srams:
            if box.x0 <= x <= box.x1 and box.y0 <= y <= box.y1:
                return "SRAM", f"over {short_name(box.name)}"
        for left, right, side in self.sram_gaps:
            if left.x1 < x < right.x0 and left.y0 - margin <= y <= left.y1 + margin:
                width = right.x0 - left.x1
                return "SRAM", f"gap {short_name(left.name)}|{short_name(right.name)} {side} {width:.1f} um"
        for box in self.srams:
            if box.x0 - margin <= x <= box.x1 + margin and box.y0 - margin <= y <= box.y1 + margin:
                edge = "north" if y > box.y1 else "south" if y < box.y0 else "west" if x < box.x0 else "east"
                return "SRAM", f"beside {short_name(box.name)} {edge}"

        # Channels, strip and margins at partition level
        if y < self.partition_bottom:
            return "south strip", f"south strip under {self.column(x)}"
        if y <= self.partition_top:
            for left, right in zip(self.partitions, self.partitions[1:]):
                if left.x1 < x < right.x0:
                    return "channel", f"{left.name}|{right.name} channel"
            return "die margin", "west margin" if x < self.partitions[0].x0 else "east margin"

        # Top band, by height against the SRAM row and by column
        if self.srams and y < self.sram_bottom:
            level = "band below SRAM row"
        elif self.srams and y <= self.sram_top:
            level = "band beside SRAM row"
        elif self.srams:
            level = "band above SRAM row"
        else:
            level = "band"
        return "band", f"{level} over {self.column(x)}"


# Route log, to catch a report that holds fewer markers than the router counted

def read_log_count(path, report_path):
    """(iteration, violation count) that the route log gives for the report's iteration."""
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    counts = {}
    iteration = None
    with open(path, errors="replace") as stream:
        for line in stream:
            match = re.search(r"DRT-0195\] Start (\d+)\w* .*iteration", line)
            if match:
                iteration = int(match.group(1))
            match = re.search(r"DRT-0199\]\s+Number of violations = (\d+)", line)
            if match and iteration is not None:
                counts[iteration] = int(match.group(1))
    if not counts:
        raise InputError(f"{path}: no detailed-route violation count (DRT-0199)")

    # A numbered report is written after that iteration, the plain one after the last
    match = re.search(r"-(\d+)(\.rpt)?$", report_path.name)
    iteration = int(match.group(1)) if match else max(counts)
    if iteration not in counts:
        raise InputError(f"{path}: no violation count for iteration {iteration}")
    return iteration, counts[iteration]


# Tables

def percent(count, total):
    return f"{100.0 * count / total:5.1f}%" if total else "    -"


def table(title, rows, total, headers=("", "markers", "share"), limit=None):
    print(f"\n{title}")
    shown = rows[:limit] if limit else rows
    width = max([len(str(headers[0]))] + [len(str(row[0])) for row in shown])
    extras = [max([len(str(header))] + [len(str(row[index])) for row in shown])
              for index, header in enumerate(headers[3:], 2)]
    print((f"  {headers[0]:<{width}}  {headers[1]:>8}  {headers[2]:>6}"
          + "".join(f"  {header:<{size}}" for header, size in zip(headers[3:], extras))).rstrip())
    for row in shown:
        print((f"  {str(row[0]):<{width}}  {row[1]:>8}  {percent(row[1], total):>6}"
              + "".join(f"  {str(value):<{size}}" for value, size in zip(row[2:], extras))).rstrip())
    if limit and len(rows) > limit:
        rest = sum(row[1] for row in rows[limit:])
        print(f"  {'(' + str(len(rows) - limit) + ' more)':<{width}}  {rest:>8}  {percent(rest, total):>6}")


def top(counter):
    return counter.most_common(1)[0][0] if counter else "-"


def matrix(title, markers, row_key, column_key, row_order, column_order):
    print(f"\n{title}")
    cells = collections.Counter((row_key(marker), column_key(marker)) for marker in markers)
    width = max(len(name) for name in row_order)
    sizes = [max(8, len(name)) for name in column_order]
    print(f"  {'':<{width}}" + "".join(f"  {name:>{size}}" for name, size in zip(column_order, sizes))
          + f"  {'total':>8}")
    for name in row_order:
        values = [cells[(name, column)] for column in column_order]
        print(f"  {name:<{width}}" + "".join(f"  {value:>{size}}" for value, size in zip(values, sizes))
              + f"  {sum(values):>8}")


def layer_order(layers):
    def key(name):
        match = re.match(r"([A-Za-z]+)(\d+)$", name)
        if not match:
            return (2, 0, name)
        return (int(match.group(2)), 0 if match.group(1).upper().startswith("M") else 1, name)
    return sorted(layers, key=key)


def histogram(markers, die, floorplan, bin_um, densest):
    columns = max(1, math.ceil((die.x1 - die.x0) / bin_um))
    rows = max(1, math.ceil((die.y1 - die.y0) / bin_um))
    counts = collections.Counter()
    rules = collections.defaultdict(collections.Counter)
    layers = collections.defaultdict(collections.Counter)
    for marker in markers:
        x, y = (marker.x0 + marker.x1) / 2, (marker.y0 + marker.y1) / 2
        column = min(columns - 1, max(0, int((x - die.x0) // bin_um)))
        row = min(rows - 1, max(0, int((y - die.y0) // bin_um)))
        counts[(column, row)] += 1
        rules[(column, row)][marker.rule] += 1
        layers[(column, row)][marker.layer] += 1

    print(f"\nMarker count per {bin_um:g} um bin (north at the top, '.' is none; row label is the bin's lower y, "
          "column header its lower x in um)")
    header = "".join(f"{die.x0 + column * bin_um:>5.0f}" for column in range(columns))
    print(f"  {'y':>5} |{header}")
    for row in reversed(range(rows)):
        cells = "".join(f"{counts[(column, row)]:>5}" if counts[(column, row)] else f"{'.':>5}"
                        for column in range(columns))
        print(f"  {die.y0 + row * bin_um:>5.0f} |{cells}")

    print(f"\nDensest {densest} bins")
    print(f"  {'x range um':<15} {'y range um':<15} {'markers':>8}  {'main rule':<22} {'main layer':<10} region of the centre")
    for (column, row), count in counts.most_common(densest):
        x0, y0 = die.x0 + column * bin_um, die.y0 + row * bin_um
        x1, y1 = min(x0 + bin_um, die.x1), min(y0 + bin_um, die.y1)
        _, label = floorplan.classify((x0 + x1) / 2, (y0 + y1) / 2)
        print(f"  {x0:6.1f}-{x1:<8.1f} {y0:6.1f}-{y1:<8.1f} {count:>8}  {top(rules[(column, row)]):<22} "
              f"{top(layers[(column, row)]):<10} {label}")


def report(markers, floorplan, arguments, logged):
    total = len(markers)
    print(f"Markers: {total} in {arguments.report}")
    print(f"Regions: {arguments.regions} (margin {arguments.margin:g} um around partitions and SRAMs)")

    rules = collections.Counter(marker.rule for marker in markers)
    layers = collections.Counter(marker.layer for marker in markers)

    # Report completeness
    capped = [rule for rule, count in rules.items() if count == CATEGORY_LIMIT]
    for rule in capped:
        print(f"WARNING: rule '{rule}' holds exactly {CATEGORY_LIMIT} markers, the OpenDB category limit; "
              "the report has probably dropped the rest of that rule")
    if logged:
        iteration, count = logged
        state = "matches" if count == total else "DIFFERS FROM"
        print(f"Route log: {count} markers after iteration {iteration}, which {state} the report's {total}")

    table("By rule", [(rule, count, top(collections.Counter(m.layer for m in markers if m.rule == rule)))
                      for rule, count in rules.most_common()], total, ("rule", "markers", "share", "main layer"))
    table("By layer", [(layer, layers[layer]) for layer in layer_order(layers)], total, ("layer", "markers", "share"))
    pairs = collections.Counter((marker.rule, marker.layer) for marker in markers)
    table("By rule and layer (top 15)", [(f"{rule} on {layer}", count) for (rule, layer), count in pairs.most_common()],
          total, ("rule on layer", "markers", "share"), limit=15)

    # Regions
    places = [floorplan.classify((m.x0 + m.x1) / 2, (m.y0 + m.y1) / 2) for m in markers]
    coarse = collections.Counter(place[0] for place in places)
    fine = collections.Counter(place[1] for place in places)
    fine_rules = collections.defaultdict(collections.Counter)
    fine_layers = collections.defaultdict(collections.Counter)
    for marker, place in zip(markers, places):
        fine_rules[place[1]][marker.rule] += 1
        fine_layers[place[1]][marker.layer] += 1
    table("By region", [(name, coarse[name]) for name in REGION_CLASSES], total, ("region", "markers", "share"))
    table(f"By region in detail (top {arguments.top_regions})",
          [(label, count, top(fine_rules[label]), top(fine_layers[label])) for label, count in fine.most_common()],
          total, ("region", "markers", "share", "main rule", "main layer"), limit=arguments.top_regions)
    region_of = {id(marker): place[0] for marker, place in zip(markers, places)}
    region_names = [name for name in REGION_CLASSES if coarse[name]]
    matrix("Region by layer", markers, lambda m: region_of[id(m)], lambda m: m.layer,
           region_names, layer_order(layers))
    matrix("Region by rule (five most common rules)", markers, lambda m: region_of[id(m)], lambda m: m.rule,
           region_names, [rule for rule, _ in rules.most_common(5)])

    # Sources
    kinds = collections.Counter()
    nets = collections.Counter()
    net_regions = collections.defaultdict(collections.Counter)
    instances = collections.Counter()
    instance_pins = collections.defaultdict(collections.Counter)
    pins = collections.Counter()
    for marker, place in zip(markers, places):
        for kind in {kind for kind, _ in marker.sources}:
            kinds[kind] += 1
        if not marker.sources:
            kinds["(none)"] += 1
        for name in {name for kind, name in marker.sources if kind == "net"}:
            nets[name] += 1
            net_regions[name][place[1]] += 1
        for kind, name in set(marker.sources):
            if kind == "inst":
                instances[name] += 1
            elif kind == "iterm":
                instance, _, pin = name.rpartition("/")
                instances[instance] += 1
                instance_pins[instance][pin] += 1
                pins[pin] += 1
    table("Markers by source kind (a marker counts once for each kind it names)",
          list(kinds.most_common()), total, ("source", "markers", "share"))
    table(f"Nets named most often (top {arguments.top})",
          [(name, count, top(net_regions[name])) for name, count in nets.most_common(arguments.top)],
          total, ("net", "markers", "share", "main region"))
    if instances:
        table(f"Instances named most often (top {arguments.top})",
              [(name, count, ", ".join(f"{pin} {n}" for pin, n in instance_pins[name].most_common(3)) or "blockage")
               for name, count in instances.most_common(arguments.top)],
              total, ("instance", "markers", "share", "pins"))
        if pins:
            table(f"Pin names most often named (top {arguments.top})", list(pins.most_common(arguments.top)),
                  total, ("pin", "markers", "share"))
        else:
            print("\nNo pin is named in the report's sources, only instances (as blockages)")
    else:
        print("\nNo instance or pin is named in the report's sources")

    histogram(markers, floorplan.die, floorplan, arguments.bin, arguments.densest)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path, help="marker report of detailed_route -output_drc")
    parser.add_argument("--regions", type=Path, required=True,
                        help="CSV written by scripts/route_markers_regions.tcl")
    parser.add_argument("--log", type=Path, help="route log, to check the report against the router's count")
    parser.add_argument("--partition-master", default="rdu_part")
    parser.add_argument("--margin", type=float, default=3.0, help="edge band around macros, um")
    parser.add_argument("--bin", type=float, default=20.0, help="histogram bin, um")
    parser.add_argument("--densest", type=int, default=10)
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--top-regions", type=int, default=30)
    parser.add_argument("--allow-empty", action="store_true", help="accept a report without markers")
    arguments = parser.parse_args()
    try:
        markers = read_report(arguments.report, arguments.allow_empty)
        die, macros = read_regions(arguments.regions)
        floorplan = Floorplan(die, macros, arguments.partition_master, arguments.margin)
        logged = read_log_count(arguments.log, arguments.report) if arguments.log else None
        report(markers, floorplan, arguments, logged)
    except InputError as error:
        print(f"route_markers: ERROR: {error}", file=sys.stderr)
        return 1
    except UnicodeDecodeError as error:
        print(f"route_markers: ERROR: {arguments.report}: not a text report ({error})", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
