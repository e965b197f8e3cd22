#!/usr/bin/env python3
"""rx_fclk arrival tables of the lanes"""

import argparse
import pathlib
import re
import sys

CORNERS = {"slow": "SS", "fast": "FF"}
LANES = 4
PREFIX = re.compile(r"^clock report: (slow|fast)/func: (.*)$")
PATTERNS = {
    "flop": re.compile(r"^rx_fclk lane (\d) port (rx_data|rx_side)\[(\d+)\] flop (\S+) arrival (-?\d+\.\d) ps$"),
    "lane": re.compile(r"^rx_fclk lane (\d): (\d+) capture flops, arrival min (-?\d+\.\d) max (-?\d+\.\d) ps, "
                       r"spread (\d+\.\d) ps$"),
    "judge": re.compile(r"^(rx_fclk lane \d spread|rx_fclk capture insertion|rx_fclk spread across lanes|"
                        r"rx_fclk capture window) "
                        r"(-?\d+\.\d) ps, limit (\d+\.\d): (pass|MISS)$"),
    "parasitics": re.compile(r"^parasitics from (\S+)$"),
    "window": re.compile(r"^rx_fclk capture flops from (-?\d+\.\d) to (-?\d+\.\d) ps of the registers' mean "
                         r"(-?\d+\.\d) ps, (\d+) outside (\d+\.\d) ps$"),
    "other": re.compile(r"^(wrote \S+ and \S+|every figure within its limit)$"),
}


class ReportError(Exception):
    pass


def lane_ports(lane):
    """Ports of a lane with the capture flop that the RTL gives each."""
    ports = [("rx_data", bit) for bit in range(32 * lane, 32 * lane + 32)]
    ports += [("rx_side", bit) for bit in range(4 * lane, 4 * lane + 4)]
    return {f"{bus}[{bit}]": f"u_capture.capture_{bus[3:]}[{bit}]_reg" for bus, bit in ports}


def parse(log):
    """Arrivals, lane summaries and judgements of each corner, from every line the lane report wrote."""
    figures = {corner: {"flops": {}, "lanes": {}, "judges": {}, "spef": None} for corner in CORNERS}
    for number, line in enumerate(log.read_text().splitlines(), 1):
        match = PREFIX.match(line)
        if not match:
            if line.startswith("CLOCK REPORT FAIL") and "misses" not in line:
                raise ReportError(f"line {number}: the clock report stopped: {line}")
            continue
        corner, text = match.groups()
        kind = next((name for name, pattern in PATTERNS.items() if pattern.match(text)), None)
        if kind is None:
            raise ReportError(f"line {number} cannot be parsed: {line}")
        fields = PATTERNS[kind].match(text).groups()
        entry = figures[corner]
        if kind == "flop":
            lane, bus, bit, flop, value = fields
            entry["flops"][f"{bus}[{bit}]"] = (int(lane), flop.replace("\\", ""), float(value))
        elif kind == "lane":
            lane, count, low, high, spread = fields
            entry["lanes"][int(lane)] = (int(count), float(low), float(high), float(spread))
        elif kind == "judge":
            name, value, limit, verdict = fields
            entry["judges"][name] = (float(value), float(limit), verdict)
        elif kind == "parasitics":
            entry["spef"] = fields[0]
    return figures


def summarize(figures):
    """Lane and block figures of each corner, checked against the report's own, and the misses."""
    rows = {}
    misses = []
    for corner, entry in figures.items():
        if entry["spef"] is None:
            raise ReportError(f"{corner}: no SPEF named, so the arrivals are not from extracted parasitics")
        lanes = []
        for lane in range(LANES):
            expected = lane_ports(lane)
            found = {port: value for port, value in entry["flops"].items() if value[0] == lane}
            if set(found) != set(expected):
                raise ReportError(f"{corner}: lane {lane} reports {len(found)} of its {len(expected)} ports")
            for port, (_, flop, _) in found.items():
                if flop != expected[port]:
                    raise ReportError(f"{corner}: {port} is captured by {flop}, not {expected[port]} of rx_capture")
            values = [value for _, _, value in found.values()]
            if lane not in entry["lanes"]:
                raise ReportError(f"{corner}: no summary of lane {lane}")
            count, low, high, spread = entry["lanes"][lane]
            if count != len(values) or abs(min(values) - low) > 0.11 or abs(max(values) - high) > 0.11 \
                    or abs(max(values) - min(values) - spread) > 0.21:
                raise ReportError(f"{corner}: lane {lane} summary {entry['lanes'][lane]} disagrees with its flops")
            lanes.append((low, high, spread))
        for name in ["rx_fclk capture insertion", "rx_fclk spread across lanes"]:
            if name not in entry["judges"]:
                raise ReportError(f"{corner}: no judgement of {name}")
        all_values = [value for _, _, value in entry["flops"].values()]
        block = (min(lane[0] for lane in lanes), entry["judges"]["rx_fclk capture insertion"][0],
                 entry["judges"]["rx_fclk spread across lanes"][0])
        if abs(max(all_values) - block[1]) > 0.11 or abs(max(all_values) - min(all_values) - block[2]) > 0.21:
            raise ReportError(f"{corner}: insertion {block[1]} and spread {block[2]} disagree with the flops")

        # Judge each figure against the limit that the report states
        checks = [(f"rx_fclk lane {lane} spread", lanes[lane][2]) for lane in range(LANES)]
        checks += [("rx_fclk capture insertion", block[1]), ("rx_fclk spread across lanes", block[2])]
        verdicts = {}
        for name, value in checks:
            if name not in entry["judges"]:
                raise ReportError(f"{corner}: no judgement of {name}")
            _, limit, _ = entry["judges"][name]
            verdicts[name] = (limit, value <= limit)
            if value > limit:
                misses.append(f"{CORNERS[corner]} {name} {value:.1f} ps over {limit:.0f} ps")
        rows[corner] = {"lanes": lanes, "block": block, "verdicts": verdicts}
    return rows, misses


def table(title, header, body):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def verdict(passed):
    return "pass" if passed else "**miss**"


def write_tables(figures, rows, database, path):
    limits = rows["slow"]["verdicts"]
    insertion = limits["rx_fclk capture insertion"][0]
    lane_limit = limits["rx_fclk lane 0 spread"][0]
    across = limits["rx_fclk spread across lanes"][0]
    lines = [
        "rx_fclk arrival at the capture flops",
        "====================================",
        "",
        f"This page is generated by ``make rx-tables`` from ``{database}`` and the SPEF view of each corner. The",
        "target overwrites it on every run, so do not edit it by hand.",
        "",
        "Lane k of the MAC interface is ``{rx_side[4k+3:4k], rx_data[32k+31:32k]}``. Each of its 36 pins is captured",
        "by one flop of ``rx_capture``, ``u_capture.capture_data[i]_reg`` or ``u_capture.capture_side[i]_reg``. The",
        "arrival is that of the late rising ``rx_fclk`` edge at the flop's clock pin, counted from the edge at the",
        "``rx_fclk`` pin. It is timed with the functional constraints, propagated clocks and extracted parasitics, one",
        f"corner a session. The limits are {insertion:.0f} ps of insertion, {lane_limit:.0f} ps of spread within a",
        f"lane and {across:.0f} ps of spread across all four lanes.",
        "",
        "Summary",
        "-------",
        "",
    ]
    body = []
    for lane in range(LANES):
        row = [str(lane)]
        for corner in CORNERS:
            low, high, spread = rows[corner]["lanes"][lane]
            passed = rows[corner]["verdicts"][f"rx_fclk lane {lane} spread"][1]
            row += [f"{low:.1f}", f"{high:.1f}", f"{spread:.1f} ({verdict(passed)})"]
        body.append(row)
    row = ["All"]
    for corner in CORNERS:
        low, high, spread = rows[corner]["block"]
        insertion_passed = rows[corner]["verdicts"]["rx_fclk capture insertion"][1]
        across_passed = rows[corner]["verdicts"]["rx_fclk spread across lanes"][1]
        row += [f"{low:.1f}", f"{high:.1f} ({verdict(insertion_passed)})", f"{spread:.1f} ({verdict(across_passed)})"]
    body.append(row)
    header = ["Lane", "SS min", "SS max", "SS spread", "FF min", "FF max", "FF spread"]
    lines += table("Arrival of rx_fclk at the capture flops of each lane (ps)", header, body)

    lines += ["Capture flops", "-------------", ""]
    for lane in range(LANES):
        body = []
        for port, flop in lane_ports(lane).items():
            body.append([f"``{port}``", f"``{flop}``"]
                        + [f"{figures[corner]['flops'][port][2]:.1f}" for corner in CORNERS])
        lines += table(f"Lane {lane} (ps)", ["Port", "Capture flop", "SS", "FF"], body)
    path.write_text("\n".join(lines))


def write_excerpt(rows, misses, path):
    lines = []
    for corner, label in CORNERS.items():
        spreads = ", ".join(f"{lane[2]:.1f}" for lane in rows[corner]["lanes"])
        low, high, spread = rows[corner]["block"]
        lines.append(f"{label}: lane spreads {spreads} ps; insertion {low:.1f} to {high:.1f} ps; "
                     f"across lanes {spread:.1f} ps")
    lines.append(("RX TABLES FAIL: " + "; ".join(misses)) if misses else "RX TABLES PASS")
    path.write_text("\n".join(lines) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, type=pathlib.Path, help="output of clock_report.tcl, lanes section")
    parser.add_argument("--database", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--doc", type=pathlib.Path)
    parser.add_argument("--excerpt", required=True, type=pathlib.Path)
    args = parser.parse_args()

    try:
        figures = parse(args.log)
        rows, misses = summarize(figures)
    except (OSError, ReportError) as error:
        print(f"RX TABLES FAIL: {args.log}: {error}")
        return 1

    args.out.parent.mkdir(parents=True, exist_ok=True)
    write_tables(figures, rows, args.database, args.out)
    print(f"rx tables: wrote {args.out}")
    if args.doc:
        args.doc.write_text(args.out.read_text())
        print(f"rx tables: wrote {args.doc}")
    for line in write_excerpt(rows, misses, args.excerpt):
        print(line if line.startswith("RX TABLES") else f"rx tables: {line}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
