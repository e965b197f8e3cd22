#!/usr/bin/env python3
"""M8 spacing on the whole final layout"""

import argparse
import re
import sys

# Rules that sign-off's windows misjudge
# Each drc window holds every shape that touches it, whole, and not the shapes beside it beyond the window. Where an
# M8 strip is drawn as abutting pieces over a stack's notch, the thin piece's end then reads as a 73 nm edge beside a
# 40 nm gap, which the merged layout does not have. These two rules are run here as the deck writes them, on the
# merged M8 of the whole top cell.
RULES = ("M8.S.4", "M8.S.5")
RULE_PATTERN = re.compile(
    r"^m8\.space\((\d+)\.nm, projection\)\.polygons\.interacting\(m8\.edges\.with_length\((\d+)\.nm\.\.(\d+)\.nm\)\)"
    r"\.output\(\"(M8\.S\.\d+)\"")
LAYER_PATTERN = re.compile(r"^m8 = input\((\d+), (\d+)\)")


def read_deck(path):
    """Layer of M8 and each judged rule's spacing and edge lengths, in nm, as the deck writes them."""
    layer = None
    rules = {}
    with open(path) as deck:
        for line in deck:
            line = line.strip()
            match = LAYER_PATTERN.match(line)
            if match:
                layer = (int(match.group(1)), int(match.group(2)))
            match = RULE_PATTERN.match(line)
            if match and match.group(4) in RULES:
                rules[match.group(4)] = tuple(int(match.group(i)) for i in (1, 2, 3))
    missing = [rule for rule in RULES if rule not in rules]
    if layer is None or missing:
        raise SystemExit(f"M8 SPACING FAIL: the deck {path} gives no M8 layer or no rule {missing}")
    return layer, rules


def judge(layout, top, layer, rules):
    """Markers of each rule on the merged M8 of the whole top cell, with up to three places each."""
    import klayout.db as db

    index = layout.find_layer(*layer)
    if index is None:
        raise SystemExit(f"M8 SPACING FAIL: no layer {layer[0]}/{layer[1]} in the layout")
    dbu = layout.dbu
    m8 = db.Region(top.begin_shapes_rec(index))
    m8.merge()
    if m8.is_empty():
        raise SystemExit("M8 SPACING FAIL: the layout has no M8 shape")
    edges = m8.edges()

    def units(nm):
        return int(round(nm / 1000.0 / dbu))

    found = {}
    for rule, (space, shortest, longest) in sorted(rules.items()):
        markers = m8.space_check(units(space), False, db.Metrics.Projection).polygons().interacting(
            edges.with_length(units(shortest), units(longest), False))
        places = [f"({box.center().x * dbu:.3f}, {box.center().y * dbu:.3f})"
                  for box in (polygon.bbox() for polygon in list(markers.each())[:3])]
        found[rule] = (markers.count(), places)
    return found, m8.count()


def self_test(layer, rules):
    """Strips whose 73 nm and 100 nm ends stand beside a 40 nm gap must be found by M8.S.4 and M8.S.5."""
    import klayout.db as db

    for rule, end in (("M8.S.4", 73), ("M8.S.5", 100)):
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("bad")
        index = layout.layer(*layer)
        for box in ((0, 0, 10000, 230), (0, 270, 9000, 500), (9000, 270, 10000, 270 + end)):
            top.shapes(index).insert(db.Box(*box))
        found, _ = judge(layout, top, layer, rules)
        if found[rule][0] == 0:
            raise SystemExit(f"M8 SPACING FAIL: the self-test's {end} nm strip end beside a 40 nm gap gives no {rule}")
        print(f"m8 spacing: self-test strip end of {end} nm gives {found[rule][0]} {rule} marker")
    print("M8 SPACING SELF-TEST PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--deck", required=True, help="the flow's KLayout DRC deck")
    parser.add_argument("--gds", help="final GDS")
    parser.add_argument("--top", default="harq_rx")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    try:
        import klayout.db as db
    except ImportError as error:
        raise SystemExit(f"M8 SPACING FAIL: no KLayout module ({error})")
    if not arguments.gds and not arguments.self_test:
        raise SystemExit("M8 SPACING FAIL: neither a GDS nor the self-test to judge")
    layer, rules = read_deck(arguments.deck)
    print(f"m8 spacing: {', '.join(f'{rule} {space} nm beside edges of {shortest} to {longest} nm' for rule, (space, shortest, longest) in sorted(rules.items()))} from {arguments.deck}")
    if arguments.self_test:
        self_test(layer, rules)
    if not arguments.gds:
        return 0
    print(f"m8 spacing: reading {arguments.gds}")
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except Exception as error:
        raise SystemExit(f"M8 SPACING FAIL: {arguments.gds} does not load: {error}")
    top = layout.cell(arguments.top)
    if top is None:
        raise SystemExit(f"M8 SPACING FAIL: no top cell {arguments.top} in {arguments.gds}")
    found, polygons = judge(layout, top, layer, rules)
    total = sum(count for count, _ in found.values())
    for rule, (count, places) in sorted(found.items()):
        print(f"m8 spacing: {rule} {count} markers {' '.join(places)}".rstrip())
    verdict = "PASS" if total == 0 else "FAIL"
    print(f"M8 SPACING {verdict}: {total} markers of {', '.join(sorted(found))} on {polygons} merged M8 polygons "
          f"of the whole layout")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
