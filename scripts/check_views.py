#!/usr/bin/env python3
"""Load check of the hand-off views"""

import argparse
import collections
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys
import time

PROJECT = pathlib.Path(__file__).resolve().parent.parent
TOP = "harq_rx"
SESSIONS = ["models slow", "models fast", "parasitics", "constraints func", "constraints func source",
            "constraints shift", "constraints shift source"]


def note(text):
    print(f"views: {text}", flush=True)


def netlist_ports(path):
    """Ports of the netlist's top module, one bit each, with their directions."""
    ports = {}
    in_top = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith(f"module {TOP} "):
                in_top = True
                continue
            if not in_top:
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif re.match(r"\s*(wire|[A-Za-z]\w*\s+\\?\S+\s*\()", line) and ports:
                break
    return ports


def write_top(path, ports):
    """A top with one instance of the block, every pin on a port of the same name."""
    buses = collections.OrderedDict()
    for port, direction in ports.items():
        name, _, bit = port.partition("[")
        entry = buses.setdefault(name, [direction, []])
        if bit:
            entry[1].append(int(bit.rstrip("]")))
    lines = [f"module {TOP}_top ({', '.join(buses)});"]
    for name, (direction, bits) in buses.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction} {width}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in buses)
    lines += [f"  {TOP} u_block (\n    {connections}\n  );", "endmodule", ""]
    path.write_text("\n".join(lines))


def def_facts(path):
    """Die size in um and the count of each master placed in the DEF."""
    units = None
    die = None
    masters = collections.Counter()
    in_components = False
    with open(path) as design:
        for line in design:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                masters[line.split()[2]] += 1
    if units is None or die is None or not masters:
        raise ValueError(f"{path} has no units, die area or components")
    xs, ys = die[0::2], die[1::2]
    return (max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units, masters


def run_session(name, views, build, ports_file, top_file, die):
    """One OpenROAD session of check_views.tcl."""
    check, _, mode = name.partition(" ")
    environment = dict(os.environ, CHECK=check, CHECK_MODE=mode, CHECK_VIEWS=str(views), CHECK_BUILD=str(build),
                       CHECK_PORTS=str(ports_file), CHECK_TOP=str(top_file), CHECK_DIE=f"{die[0]} {die[1]}")
    log = build / f"{name.replace(' ', '_')}.log"
    start = time.time()
    with open(log, "w") as output:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 str(PROJECT / "scripts" / "check_views.tcl")],
                                stdout=output, stderr=subprocess.STDOUT, env=environment, cwd=PROJECT).returncode
    text = log.read_text()
    lines = [line for line in text.splitlines() if line.startswith(("views:", "VIEW CHECK"))]
    passed = status == 0 and f"VIEW CHECK PASS: {check}" in text
    if not passed and not any(line.startswith("VIEW CHECK FAIL") for line in lines):
        tail = [line for line in text.splitlines() if line.strip()][-3:]
        lines.append(f"VIEW CHECK FAIL: {name}: the session ended with status {status}: " + " | ".join(tail))
    return name, passed, lines, time.time() - start


def check_layout(gds, masters):
    """The GDS's top cell places what the DEF places, with a layout for every cell but the SRAMs."""
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(str(gds))
    except Exception as error:
        return False, [f"VIEW CHECK FAIL: layout: {gds} does not load: {error}"]
    lines = []
    tops = [cell.name for cell in layout.top_cells()]
    if TOP not in tops:
        return False, [f"VIEW CHECK FAIL: layout: no top cell {TOP} in {gds} (top cells {tops[:5]})"]
    top = layout.cell(TOP)
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.size() if instance.is_regular_array() else 1
    missing = sorted(master for master in masters if layout.cell(master) is None)
    miscounted = sorted(master for master in masters if placed[master] != masters[master])
    empty = sorted(master for master in masters
                   if layout.cell(master) is not None and layout.cell(master).bbox().empty())
    sram = [master for master in empty if master.startswith("fakeram")]
    empty = [master for master in empty if not master.startswith("fakeram")]
    lines.append(f"views: layout: top cell {TOP} of {top.dbbox().width():.3f} x {top.dbbox().height():.3f} um, "
                 f"{sum(masters.values())} instances of {len(masters)} masters in the DEF")
    if missing or miscounted or empty:
        lines.append(f"VIEW CHECK FAIL: layout: {len(missing)} DEF masters missing from the GDS ({missing[:5]}), "
                     f"{len(miscounted)} placed a different number of times ({miscounted[:5]}), "
                     f"{len(empty)} without layout ({empty[:5]})")
        return False, lines
    lines.append(f"views: layout: every master found with its DEF count; {', '.join(sram)} "
                 f"({sum(masters[master] for master in sram)} instances) are empty, "
                 "since the kit's SRAMs have no layout")
    lines.append("VIEW CHECK PASS: layout")
    return True, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, type=pathlib.Path)
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--only", nargs="*", default=None, help="models, parasitics, constraints, layout")
    args = parser.parse_args()
    views = args.views.resolve()
    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    wanted = args.only or ["models", "parasitics", "constraints", "layout"]

    # Ports, top and die from the netlist and the DEF
    for name in [f"{TOP}.v", f"{TOP}.lef", f"{TOP}_slow.lib", f"{TOP}_fast.lib", f"{TOP}_slow.spef",
                 f"{TOP}_fast.spef", f"{TOP}_func.sdc", f"{TOP}_shift.sdc", f"{TOP}.gds"]:
        if not (views / name).is_file():
            print(f"VIEWS FAIL: {views / name} is missing")
            return 1
    ports = netlist_ports(views / f"{TOP}.v")
    if not ports:
        print(f"VIEWS FAIL: no ports of {TOP} found in {views / f'{TOP}.v'}")
        return 1
    ports_file = build / "ports.txt"
    ports_file.write_text("".join(f"{port} {direction}\n" for port, direction in ports.items()))
    top_file = build / f"{TOP}_top.v"
    write_top(top_file, ports)
    try:
        die_width, die_height, masters = def_facts(args.def_file)
    except (OSError, ValueError) as error:
        print(f"VIEWS FAIL: {error}")
        return 1
    note(f"netlist: {len(ports)} port bits; DEF: die {die_width:.3f} x {die_height:.3f} um")

    # Tool sessions side by side, and the layout here
    sessions = [name for name in SESSIONS if name.split()[0] in wanted]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        futures = [pool.submit(run_session, name, views, build, ports_file, top_file, (die_width, die_height))
                   for name in sessions]
        if "layout" in wanted:
            note(f"layout: reading {views / f'{TOP}.gds'}")
            passed, lines = check_layout(views / f"{TOP}.gds", masters)
            results["layout"] = passed
            print("\n".join(lines), flush=True)
        for future in concurrent.futures.as_completed(futures):
            name, passed, lines, seconds = future.result()
            results[name] = passed
            print("\n".join(lines), flush=True)
            note(f"{name}: {seconds:.0f} s, log {build / (name.replace(' ', '_') + '.log')}")

    # Each output slower at SS than at FF, and only the netlist's constant outputs without an arc
    if results.get("models slow") and results.get("models fast") and results.get("parasitics"):
        arrivals = {}
        for corner in ["slow", "fast"]:
            arrivals[corner] = dict(line.split() for line in (build / f"outputs_{corner}.txt").read_text().splitlines())
        constants = dict(line.split() for line in (build / "constant_outputs.txt").read_text().splitlines())
        unexplained = sorted(port for corner in arrivals for port, value in arrivals[corner].items()
                             if value == "none" and port not in constants)
        timed = [port for port, value in arrivals["slow"].items() if value != "none"]
        inverted = sorted(port for port in timed
                          if arrivals["fast"].get(port, "none") == "none"
                          or float(arrivals["slow"][port]) <= float(arrivals["fast"][port]))
        # Inputs without a setup arc: those that drive nothing, and the scan enable, which the functional
        # constraints of the models hold at 0
        unloaded = set((build / "unloaded_inputs.txt").read_text().split())
        unchecked = set()
        for corner in ["slow", "fast"]:
            unchecked |= set((build / f"unchecked_inputs_{corner}.txt").read_text().split())
        free = sorted(unchecked - unloaded - {"scan_en"})
        if unexplained or inverted or free or set(arrivals["slow"]) != set(arrivals["fast"]):
            print(f"VIEW CHECK FAIL: models: {len(unexplained)} outputs without an arc that no tie cell drives "
                  f"({unexplained[:5]}), {len(inverted)} no slower at SS than at FF ({inverted[:5]}), "
                  f"{len(free)} inputs without a setup arc that drive logic ({free[:5]})")
            results["models corners"] = False
        else:
            worst = max(timed, key=lambda port: float(arrivals["slow"][port]))
            note(f"models: {len(timed)} outputs with clock-to-output arcs, each slower at SS than at FF, the slowest "
                 f"{worst} at {float(arrivals['slow'][worst]):.1f} ps SS and "
                 f"{float(arrivals['fast'][worst]):.1f} ps FF; "
                 f"{len(arrivals['slow']) - len(timed)} without an arc, each driven by a tie cell "
                 f"({', '.join(sorted(port for port in arrivals['slow'] if arrivals['slow'][port] == 'none'))}); "
                 f"inputs without a setup arc: {', '.join(sorted(unchecked))} (scan_en held, the rest unloaded)")
            results["models corners"] = True

    # Each mode's constraints leave out what the source constraints leave out, and no more
    for mode in ["func", "shift"]:
        if results.get(f"constraints {mode}") and results.get(f"constraints {mode} source"):
            view = (build / f"check_setup_{mode}.txt").read_text()
            source = (build / f"check_setup_{mode}_source.txt").read_text()
            results[f"constraints {mode} against source"] = view == source
            if view == source:
                note(f"constraints {mode}: check_setup gives the same report as the source constraints")
            else:
                print(f"VIEW CHECK FAIL: constraints {mode}: check_setup gives {' '.join(view.split())!r}, "
                      f"the source constraints {' '.join(source.split())!r}")

    failed = [name for name, passed in results.items() if not passed]
    if failed:
        print(f"VIEWS FAIL: {', '.join(failed)} ({len(failed)} of {len(results)} checks)")
        return 1
    print(f"VIEWS PASS: {len(results)} checks ({', '.join(results)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
