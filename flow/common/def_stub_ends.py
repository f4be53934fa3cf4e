#!/usr/bin/env python3
"""Copy of a DEF for the GDS merge, with the router's short end stubs folded into their wire.

usage: def_stub_ends.py IN.def OUT.def

The detailed router can end a wire with a stub shorter than half the wire's width and an
extension of 0, as in ``( 433770 * ) ( 433773 * 0 ) ;``. OpenDB draws each segment of a wire
with its own extensions, so the segment before the stub still reaches half a width past the
stub's start (to 433779 here). KLayout's DEF reader draws the points as one path, which ends
where the stub ends with no extension (433773), so the GDS lacks a sliver that the database
holds, and sign-off's check of the GDS against the database fails on it. Dropping the stub's
point ends the path at the point before it with the default extension, which covers the stub
and the sliver: the shapes then equal the database's.

Only a stub at the end of a routing statement (followed by ``;`` or ``NEW``) and shorter than
half the narrowest routing width of ASAP7 (9 nm at 1000 units a micron) is folded. Prints the
number folded. Exits 1 if the DEF's units are not 1000 a micron.
"""
import re
import sys

HALF_WIDTH = 9  # half of M2's and M3's 18 nm wires, the narrowest, in DEF units of 1 nm

# ( A * ) ( B * 0 ) or ( * A ) ( * B 0 ), with any line break between, at a statement's end
STUB_X = re.compile(r"\( (\d+) \* \)(\s+)\( (\d+) \* 0 \)(?=\s*(?:;|NEW\b))")
STUB_Y = re.compile(r"\( \* (\d+) \)(\s+)\( \* (\d+) 0 \)(?=\s*(?:;|NEW\b))")


def fold(text):
    count = 0

    def folder(point):
        """A replacement that keeps the stub's first point, given that point's format."""
        def replace(match):
            nonlocal count
            if abs(int(match.group(1)) - int(match.group(3))) >= HALF_WIDTH:
                return match.group(0)
            count += 1
            return point.format(match.group(1))
        return replace

    text = STUB_X.sub(folder("( {} * )"), text)
    text = STUB_Y.sub(folder("( * {} )"), text)
    return text, count


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    with open(sys.argv[1]) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units or units.group(1) != "1000":
        print(f"def_stub_ends: {sys.argv[1]}: expected UNITS DISTANCE MICRONS 1000", file=sys.stderr)
        sys.exit(1)
    start = text.find("\nNETS ")
    if start < 0:
        print(f"def_stub_ends: {sys.argv[1]}: no NETS section", file=sys.stderr)
        sys.exit(1)
    nets, count = fold(text[start:])
    with open(sys.argv[2], "w") as handle:
        handle.write(text[:start] + nets)
    print(f"def_stub_ends: {count} end stubs shorter than {HALF_WIDTH} nm folded into their wires")


if __name__ == "__main__":
    main()
