#!/usr/bin/env python3
"""Floorplan and scan check."""

import argparse
import fnmatch
import json
import math
import os
import pathlib
import re
import subprocess
import sys
import tempfile

FACTS_SCRIPT = pathlib.Path(__file__).with_name("floorplan_facts.tcl")
TIMEOUT_S = 600


class CheckError(Exception):
    pass


def tcl_words(text):
    """Split a Tcl list into words, keeping braced words verbatim."""
    words = []
    index = 0
    while index < len(text):
        char = text[index]
        if char.isspace():
            index += 1
            continue
        if char == "{":
            depth = 0
            start = index + 1
            while index < len(text):
                if text[index] == "\\":
                    index += 2
                    continue
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            if depth != 0:
                raise CheckError(f"unbalanced braces in {text!r}")
            words.append(text[start:index])
            index += 1
            continue
        start = index
        while index < len(text) and not text[index].isspace():
            index += 2 if text[index] == "\\" else 1
        words.append(text[start:index])
    return words


def read_settings(path):
    """Read the flow's settings: one 'set NAME VALUE' a line, comments and blank lines."""
    settings = {}
    pending = ""
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = pending + line
        if line.count("{") > line.count("}"):
            pending = line + "\n"
            continue
        pending = ""
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        words = tcl_words(stripped)
        if len(words) != 3 or words[0] != "set":
            raise CheckError(f"{path}:{number}: unparsed line {stripped!r}")
        settings[words[1]] = words[2]
    if pending:
        raise CheckError(f"{path}: unbalanced braces at the end")
    return settings


def setting(settings, name, kind=str):
    if name not in settings:
        raise CheckError(f"setting {name} is missing")
    value = settings[name]
    if kind is list:
        return tcl_words(value)
    return kind(value)


def read_facts(odb, settings):
    """Run OpenROAD on the database and read its facts."""
    if not odb.is_file():
        raise CheckError(f"{odb} is missing")
    if not FACTS_SCRIPT.is_file():
        raise CheckError(f"{FACTS_SCRIPT} is missing")
    with tempfile.TemporaryDirectory() as folder:
        out = pathlib.Path(folder) / "facts.json"
        env = dict(os.environ, FLOORPLAN_ODB=str(odb), FLOORPLAN_FACTS=str(out),
                   SCAN_LOCKUP_MASTER=setting(settings, "scan_lockup_master"))
        try:
            run = subprocess.run(["openroad", "-no_init", "-exit", str(FACTS_SCRIPT)], env=env,
                                 capture_output=True, text=True, timeout=TIMEOUT_S)
        except FileNotFoundError as error:
            raise CheckError(f"openroad is not installed: {error}") from error
        except subprocess.TimeoutExpired as error:
            raise CheckError(f"openroad took over {TIMEOUT_S} s") from error
        if run.returncode != 0 or not out.is_file():
            raise CheckError(f"openroad failed ({run.returncode}): {run.stdout[-2000:]}{run.stderr[-2000:]}")
        return json.loads(out.read_text())


def read_pending(path):
    """Keys of this check listed in the pending file, with their reasons."""
    keys = {}
    if path.is_file():
        for line in path.read_text().splitlines():
            words = line.split(None, 1)
            if words and words[0].startswith("floorplan_"):
                keys[words[0]] = words[1] if len(words) > 1 else ""
    return keys


def plain(name):
    return name.replace("\\", "")


def side_of(box, die):
    left, bottom, right, top = box
    distances = {"west": left - die[0], "east": die[2] - right, "south": bottom - die[1], "north": die[3] - top}
    return min(distances, key=distances.get)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Checker:
    def __init__(self, settings, facts):
        self.settings = settings
        self.facts = facts
        self.results = []

    def item(self, key, passed, text):
        self.results.append((key, passed, text))
        print(f"{'pass' if passed else 'FAIL'}  {key}: {text}", flush=True)

    def utilization(self):
        target = setting(self.settings, "core_utilization", float)
        aspect = setting(self.settings, "core_aspect", float)
        recorded = self.facts["recorded"]
        for name in ("cell_area_um2", "macro_area_um2"):
            if name not in recorded:
                raise CheckError(f"the database records no floorplan_{name}")
        core = self.facts["core"]
        width = core[2] - core[0]
        height = core[3] - core[1]
        area = width * height
        start = (recorded["cell_area_um2"] + recorded["macro_area_um2"]) / area
        self.item("floorplan_utilization", abs(start - target) <= 0.005,
                  f"start {start:.4f} against {target} ({width:.2f} x {height:.2f} um core)")
        self.item("floorplan_aspect", abs(width / height - aspect) <= 0.01 * aspect,
                  f"width to height {width / height:.4f} against {aspect}")
        macros = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in self.facts["macros"])
        placed = (self.facts["cell_area_um2"] + macros) / area
        self.item("floorplan_placed_utilization", placed <= target + 0.05,
                  f"placed {placed:.4f}, at most {target + 0.05:.2f}")
        self.item("floorplan_unplaced", self.facts["unplaced"] == 0, f"{self.facts['unplaced']} unplaced cells")

    def macros(self):
        macros = self.facts["macros"]
        core = self.facts["core"]
        halo = setting(self.settings, "macro_halo", float)
        parity = {}
        sequence = []
        for macro in macros:
            name = plain(macro["name"])
            box = macro["box"]
            inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
            self.item("floorplan_macro_inside", inside and macro["status"] in ("FIRM", "LOCKED"),
                      f"{name} at {box}, {macro['status']}")
            match = re.search(r"u_(row|col)_bank\[(\d+)\]", name)
            if macro["master"] == "fakeram_256x128":
                if not match:
                    raise CheckError(f"parity macro {name} is neither a row nor a column bank")
                parity[(match.group(1), int(match.group(2)))] = macro
            elif macro["master"] == "fakeram_256x64":
                sequence.append(macro)

        # Pins face the channel: row banks east, column banks west
        for (kind, bank), macro in sorted(parity.items()):
            west, east = macro["master_pins_west"], macro["master_pins_east"]
            mirrored = macro["orient"] in ("MY", "R180")
            pins_east = (east > west) != mirrored
            wanted = "east" if kind == "row" else "west"
            self.item("floorplan_macro_orientation", (wanted == "east") == pins_east,
                      f"{kind} bank {bank} is {macro['orient']}, pins {'east' if pins_east else 'west'}, wants {wanted}")

        # One row in the middle, pairs facing a channel as wide as the setup asks, at most one step over 14 um
        # The channel grew from the plan's 12 to 14 um by one 2.16 um step when the readout chain moved into it.
        channel_width = setting(self.settings, "parity_channel_width", float)
        if len(parity) != 8 or len(sequence) != 4:
            raise CheckError(f"found {len(parity)} parity and {len(sequence)} sequence macros, wants 8 and 4")
        bottoms = {m["box"][1] for m in parity.values()}
        self.item("floorplan_parity_row", len(bottoms) == 1, f"parity banks start at y {sorted(bottoms)}")
        middle = (core[1] + core[3]) / 2
        row_middle = (min(bottoms) + min(bottoms) + 84.0) / 2
        self.item("floorplan_parity_middle", abs(row_middle - middle) <= 0.1 * (core[3] - core[1]),
                  f"row centre {row_middle:.2f} um, core centre {middle:.2f} um")
        channels = []
        for bank in range(4):
            row, col = parity[("row", bank)], parity[("col", bank)]
            gap = col["box"][0] - row["box"][2]
            channels.append((row["box"][2], row["box"][1], col["box"][0], row["box"][3]))
            self.item("floorplan_channel_width", abs(gap - channel_width) <= 0.1 and 12.0 <= gap <= 16.2,
                      f"channel {bank} is {gap:.3f} um wide, set to {channel_width} um")

        # Sequence banks in the north band, east part
        for macro in sequence:
            box = macro["box"]
            north = box[1] >= max(m["box"][3] for m in parity.values())
            east = (box[0] + box[2]) / 2 > middle_x(core)
            self.item("floorplan_sequence_banks", north and east, f"{plain(macro['name'])} at {box}")

        # Halos keep cells off the macros' edges
        cells = self.facts["cell_boxes"]
        intruders = 0
        for macro in macros:
            box = macro["box"]
            grown = (box[0] - halo + 0.001, box[1] - halo + 0.001, box[2] + halo - 0.001, box[3] + halo - 0.001)
            for index in range(0, len(cells), 6):
                if overlap(grown, cells[index + 2:index + 6]):
                    intruders += 1
        self.item("floorplan_halo", intruders == 0, f"{intruders} cells within {halo} um of a macro")
        return channels

    def channels(self, channels):
        rows = self.facts["rows"]
        taps = self.facts["taps"]
        regions = {plain(r["name"]): r for r in self.facts["regions"]}
        for bank, channel in enumerate(channels):
            inside = [row for row in rows if row[0] >= channel[0] - 0.001 and row[2] <= channel[2] + 0.001
                      and row[1] >= channel[1] - 0.001 and row[3] <= channel[3] + 0.001]
            self.item("floorplan_channel_rows", len(inside) > 0, f"channel {bank} holds {len(inside)} rows")
            untapped = 0
            for row in inside:
                ends = [t for t in taps if abs(t[1] - row[1]) < 0.01 and row[0] - 0.001 <= t[0] <= row[2]]
                near_west = any(t[0] - row[0] < 1.0 for t in ends)
                near_east = any(row[2] - t[2] < 1.0 for t in ends)
                if not (near_west and near_east):
                    untapped += 1
            self.item("floorplan_channel_taps", untapped == 0, f"channel {bank}: {untapped} rows lack a tap at an end")
            region = regions.get(f"parity_channel_{bank}")
            if region is None:
                self.item("floorplan_fence", False, f"channel {bank} has no region")
                continue
            fenced = all(channel[0] <= b[0] and b[2] <= channel[2] and channel[1] <= b[1] and b[3] <= channel[3]
                         for b in region["boxes"])
            self.item("floorplan_fence", region["type"] == "EXCLUSIVE" and fenced and region["members"] > 0
                      and region["outside_count"] == 0,
                      f"channel {bank}: {region['type']} region of {region['members']} cells, "
                      f"{region['outside_count']} outside, boxes {region['boxes']}")

    def pins(self):
        die = self.facts["die"]
        sides = tcl_words(setting(self.settings, "pin_sides"))
        wanted = {}
        for side, patterns in zip(sides[0::2], sides[1::2]):
            for pattern in tcl_words(patterns):
                wanted[pattern] = side
        ports = {p["name"]: p for p in self.facts["ports"] if p["signal"] == "SIGNAL"}
        wrong = []
        unplaced = []
        located = {}
        for name, port in sorted(ports.items()):
            if not port["shapes"]:
                unplaced.append(name)
                continue
            box = port["shapes"][0]["box"]
            located[name] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            side = side_of(box, die)
            expected = [s for pattern, s in wanted.items() if fnmatch.fnmatchcase(name, pattern)]
            if not expected or side != expected[0]:
                wrong.append(f"{name} {side}")
        self.item("floorplan_pins_placed", not unplaced, f"{len(unplaced)} ports unplaced {unplaced[:5]}")
        self.item("floorplan_pin_sides", not wrong, f"{len(wrong)} ports off their side {wrong[:5]}")

        # Lanes in order up the west edge, rx_fclk between lanes 1 and 2
        lanes = []
        for lane in range(4):
            bits = [f"rx_data[{b}]" for b in range(32 * lane, 32 * lane + 32)]
            bits += [f"rx_side[{b}]" for b in range(4 * lane, 4 * lane + 4)]
            ys = [located[b][1] for b in bits if b in located]
            lanes.append((min(ys), max(ys)) if ys else (math.nan, math.nan))
        ordered = all(lanes[k][1] < lanes[k + 1][0] for k in range(3))
        clock = located.get("rx_fclk", (math.nan, math.nan))[1]
        self.item("floorplan_lane_order", ordered and lanes[1][1] < clock < lanes[2][0],
                  f"lanes at {[(round(a, 1), round(b, 1)) for a, b in lanes]}, rx_fclk at {clock:.2f}")

        # Feedthrough straight across, over the macros
        macros = [m["box"] for m in self.facts["macros"] if m["master"] == "fakeram_256x128"]
        bent = 0
        uncovered = 0
        bits = [n for n in ports if n.startswith("ft_in[")]
        for name in bits:
            partner = name.replace("ft_in", "ft_out")
            if name not in located or partner not in located:
                bent += 1
                continue
            x = located[name][0]
            if abs(x - located[partner][0]) > 0.001:
                bent += 1
            if not any(box[0] <= x <= box[2] for box in macros):
                uncovered += 1
        self.item("floorplan_feedthrough", bits != [] and bent == 0 and uncovered == 0,
                  f"{len(bits)} bits, {bent} with ft_in and ft_out apart, {uncovered} beside the banks")

    def layers(self):
        signal = tcl_words(setting(self.settings, "signal_layers"))
        supply = tcl_words(setting(self.settings, "supply_layers"))
        self.item("floorplan_layer_settings", signal == [f"M{k}" for k in range(1, 8)] and supply == ["M8", "M9"],
                  f"signals on {signal}, supply on {supply}")
        straps = {key.split()[0] for key in self.facts["supply"] if key.split()[1] in ("STRIPE", "RING")}
        rails = {key.split()[0] for key in self.facts["supply"] if key.split()[1] == "FOLLOWPIN"}
        self.item("floorplan_supply_layers", straps <= set(supply) and rails <= {"M1", "M2"} and straps,
                  f"straps on {sorted(straps)}, rails on {sorted(rails)}")
        routed = set(self.facts["routed"])
        pins = {s["layer"] for p in self.facts["ports"] if p["signal"] == "SIGNAL" for s in p["shapes"]}
        self.item("floorplan_signal_layers", routed <= set(signal) and pins <= set(signal),
                  f"signal wires on {sorted(routed)}, pins on {sorted(pins)}")

    def scan(self):
        chains = self.facts["chains"]
        count = setting(self.settings, "scan_chains", int)
        balance = setting(self.settings, "scan_balance", float)
        groups = [tcl_words(g) for g in tcl_words(setting(self.settings, "scan_groups"))]
        sync_first = setting(self.settings, "sync_first")
        stitched = [c for c in chains if c["length"] > 0]
        if not stitched:
            self.item("floorplan_scan_stitched", True, "chains are not stitched yet, nothing to judge")
            return
        complete = all(c["ends"] == f"scan_out[{c['index']}]" for c in stitched)
        self.item("floorplan_scan_count", len(stitched) == count and complete,
                  f"{len(stitched)} chains, each from scan_in to scan_out of its index: {complete}")
        self.item("floorplan_scan_coverage", self.facts["chained_flops"] == self.facts["scan_flops"],
                  f"{self.facts['chained_flops']} of {self.facts['scan_flops']} scan flops on chains")
        lengths = [c["length"] for c in stitched]
        spread = max(lengths) / min(lengths) - 1
        self.item("floorplan_scan_balance", spread <= balance + 1e-9,
                  f"chains of {min(lengths)} to {max(lengths)} flops, {spread:.2%} apart")
        mixed = [c["index"] for c in stitched if not any(set(c["clocks"]) <= set(g) for g in groups)]
        self.item("floorplan_scan_domains", not mixed, f"chains across clock groups: {mixed}")
        ends = [c["index"] for c in stitched if fnmatch.fnmatchcase(plain(c["last"]), sync_first)]
        self.item("floorplan_scan_ends", not ends, f"chains ending on a synchronizer's first stage: {ends}")

        # A chain shared by two clocks holds the group's first clock as one segment at its head, then a lockup latch
        broken = []
        for chain in stitched:
            runs = [run.rsplit(":", 1)[0] for run in chain["runs"]]
            group = next((g for g in groups if set(chain["clocks"]) <= set(g)), None)
            if len(chain["clocks"]) == 1:
                good = runs == chain["clocks"]
            else:
                good = (group is not None and len(runs) == 3 and runs[0] == group[0] and runs[1] == "lockup"
                        and runs[2] != group[0] and runs[2] != "lockup")
            if not good:
                broken.append(f"{chain['index']} ({' '.join(chain['runs'])})")
        shared = [f"{c['index']} ({' '.join(c['runs'])})" for c in stitched if len(c["clocks"]) > 1]
        self.item("floorplan_scan_segments", not broken,
                  f"chains out of order: {broken}; shared chains: {shared}")


def middle_x(core):
    return (core[0] + core[2]) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, type=pathlib.Path)
    parser.add_argument("--config", required=True, type=pathlib.Path)
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    arguments = parser.parse_args()
    try:
        if not arguments.config.is_file():
            raise CheckError(f"{arguments.config} is missing")
        settings = read_settings(arguments.config)
        print(f"check_floorplan: reading {arguments.odb}", flush=True)
        facts = read_facts(arguments.odb, settings)
        checker = Checker(settings, facts)
        checker.utilization()
        checker.channels(checker.macros())
        checker.pins()
        checker.layers()
        checker.scan()
    except (CheckError, KeyError, ValueError, IndexError) as error:
        print(f"check_floorplan: cannot check: {error}")
        print("CHECK FLOORPLAN FAIL")
        return 1

    # Judge each key, allowing the misses that the pending list names
    pending = read_pending(arguments.pending)
    failed = sorted({key for key, passed, _ in checker.results if not passed})
    passing = sorted({key for key, _, _ in checker.results} - set(failed))
    open_keys = [key for key in failed if key in pending]
    stale = [key for key in pending if key in passing]
    for key in open_keys:
        print(f"pending  {key}: {pending[key]}")
    for key in stale:
        print(f"FAIL  {key} passes but stands in {arguments.pending}: remove the row")
    blocking = [key for key in failed if key not in pending] + stale
    passed = sum(1 for _, ok, _ in checker.results if ok)
    print(f"{passed} passed, {len(checker.results) - passed} failed")
    print("CHECK FLOORPLAN " + ("FAIL" if blocking else "OPEN" if open_keys else "PASS"))
    return 1 if blocking else 0


if __name__ == "__main__":
    sys.exit(main())
