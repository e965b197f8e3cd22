#!/usr/bin/env python3
"""Scan flush simulation"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

KIT_CELL_FILES = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
                  "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
                  "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
FLAVORS = ["R", "L", "SL"]
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(R|L|SL)$")
LOCKUP = re.compile(r"^DLLx\d+_ASAP7_75t_(R|L|SL)$")
SRAM_WARNING = re.compile(r"^warning: ce_in=1, we_in is [01xz], addr_in = [0-9a-fA-FxXzZ]+ in fakeram_\w+$")
CLOCK_TO_OUTPUT_NS = 0.01
TOKEN = re.compile(r"""\s+|//[^\n]*|/\*.*?\*/
  |\\(?P<escaped>\S+)
  |(?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  |(?P<number>\d+)
  |(?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  |(?P<mark>[()\[\]{}:;,.=#])
  |(?P<other>.)""", re.S | re.X)


def say(text):
    print(f"scan: {text}", flush=True)


def fail(text):
    print(f"SCAN FLUSH FAIL: {text}", flush=True)
    sys.exit(1)


def run(command, log_path, timeout, echo=False):
    """Run a tool into its log, and fail on a non-zero exit or a time-out"""
    say(f"running {os.path.basename(command[0])}, log {log_path}")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)
        except OSError as error:
            fail(f"cannot start {command[0]}: {error}")
    lines = []
    pending = ""
    with open(log_path) as log:
        while True:
            finished = process.poll() is not None

            # Echo the bench's progress as it comes
            pending += log.read()
            *complete, pending = pending.split("\n")
            if finished and pending:
                complete.append(pending)
            for line in complete:
                lines.append(line)
                if echo and line.startswith(("scan:", "SCAN")):
                    print(line, flush=True)
            if finished:
                break
            if time.time() - start > timeout:
                process.kill()
                process.wait()
                fail(f"{os.path.basename(command[0])} ran past {timeout} s")
            time.sleep(0.5)
    if process.returncode != 0:
        for line in lines[-15:]:
            print(f"  {line}")
        fail(f"{os.path.basename(command[0])} exited with {process.returncode}")
    say(f"{os.path.basename(command[0])} took {time.time() - start:.0f} s")
    return lines


# Netlist
def write_netlist(database, folder, threads, timeout):
    """Write the database's netlist with OpenROAD"""
    netlist = os.path.join(folder, "netlist.v")
    if os.path.exists(netlist):
        os.remove(netlist)
    script = os.path.join(folder, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {os.path.abspath(database)}\n")
        handle.write(f"write_verilog {os.path.abspath(netlist)}\n")
    run(["openroad", "-exit", "-no_splash", "-threads", str(threads), script],
        os.path.join(folder, "write_netlist.log"), timeout)
    if not os.path.exists(netlist) or os.path.getsize(netlist) == 0:
        fail(f"OpenROAD wrote no netlist from {database}")
    return netlist


def pin_directions(lef_paths):
    """Direction of every pin of every macro in the LEF files"""
    directions = {}
    for path in lef_paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][re.sub(r"\[\d+\]$", "", pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                    pin = None
    return directions


class Netlist:
    """Flat gate netlist: ports, instances and the driver of every net"""

    def __init__(self, path):
        self.path = path
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.masters = {}
        self.connections = {}
        self.assigns = {}
        self.modules = 0
        with open(path) as handle:
            text = handle.read()
        statement = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind is None:
                continue
            token = (kind, match.group(kind))
            if kind == "other":
                line = text.count("\n", 0, match.start()) + 1
                fail(f"cannot read '{token[1]}' on line {line} of {path}")
            if token == ("mark", ";"):
                self.statement(statement)
                statement = []
            elif token == ("name", "endmodule"):
                statement = []
            else:
                statement.append(token)
        if self.modules != 1:
            fail(f"{path} holds {self.modules} modules, not one flat module")

    def statement(self, tokens):
        if not tokens:
            return
        kind, word = tokens[0]
        if word == "module":
            self.modules += 1
        elif word in ("input", "output", "inout", "wire"):
            self.declaration(word, tokens[1:])
        elif word == "assign":
            position, left = self.expression(tokens, 1)
            if tokens[position] != ("mark", "="):
                fail(f"cannot read an assignment in {self.path}: {' '.join(t[1] for t in tokens[:8])}")
            position, right = self.expression(tokens, position + 1)
            if len(left) != len(right):
                fail(f"assignment of {len(right)} bits to {len(left)} in {self.path}")
            for target, source in zip(left, right):
                self.assigns[target] = source
        elif kind == "name" and len(tokens) > 2:
            self.instance(tokens)
        else:
            fail(f"cannot read a statement in {self.path}: {' '.join(t[1] for t in tokens[:8])}")

    def declaration(self, direction, tokens):
        bounds = None
        position = 0
        if tokens and tokens[0] == ("mark", "["):
            bounds = (int(tokens[1][1]), int(tokens[3][1]))
            position = 5
        for kind, word in tokens[position:]:
            if kind in ("name", "escaped"):
                name = word if kind == "name" else "\\" + word
                if bounds:
                    self.ranges[name] = bounds
                if direction == "input":
                    self.inputs.add(name)
                elif direction == "output":
                    self.outputs.add(name)

    def bits(self, name):
        """Bits of a declared net, most significant first"""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self, tokens, position):
        """Read a net expression into a list of bits, most significant first"""
        kind, word = tokens[position]
        if (kind, word) == ("mark", "{"):
            bits = []
            position += 1
            while True:
                position, part = self.expression(tokens, position)
                bits += part
                if tokens[position] == ("mark", ","):
                    position += 1
                elif tokens[position] == ("mark", "}"):
                    return position + 1, bits
                else:
                    fail(f"cannot read a concatenation in {self.path}")
        if kind == "constant":
            width, value = word.split("'")
            digits = value.lstrip("sS")[1:].replace("_", "")
            base = {"b": 2, "o": 8, "h": 16, "d": 10}[value.lstrip("sS")[0].lower()]
            if any(digit in "xXzZ?" for digit in digits):
                return position + 1, [f"'{digit.lower()}" for digit in digits]
            number = int(digits, base)
            count = int(width) if width else 32
            return position + 1, [f"'{(number >> bit) & 1}" for bit in range(count - 1, -1, -1)]
        if kind not in ("name", "escaped"):
            fail(f"cannot read a net near '{word}' in {self.path}")
        name = word if kind == "name" else "\\" + word
        position += 1
        if position < len(tokens) and tokens[position] == ("mark", "["):
            first = int(tokens[position + 1][1])
            if tokens[position + 2] == ("mark", ":"):
                last = int(tokens[position + 3][1])
                step = -1 if first >= last else 1
                return position + 5, [f"{name}[{index}]" for index in range(first, last + step, step)]
            return position + 3, [f"{name}[{first}]"]
        return position, self.bits(name)

    def instance(self, tokens):
        master = tokens[0][1]
        kind, word = tokens[1]
        name = word if kind == "name" else "\\" + word
        if tokens[2] != ("mark", "("):
            fail(f"cannot read instance {name} in {self.path}")
        pins = {}
        position = 3
        while tokens[position] != ("mark", ")"):
            if tokens[position] == ("mark", ","):
                position += 1
                continue
            if tokens[position] != ("mark", ".") or tokens[position + 2] != ("mark", "("):
                fail(f"cannot read the pins of instance {name} in {self.path}")
            pin = tokens[position + 1][1]
            position += 3
            if tokens[position] == ("mark", ")"):
                position += 1
                continue
            position, bits = self.expression(tokens, position)
            if tokens[position] != ("mark", ")"):
                fail(f"cannot read pin {pin} of instance {name} in {self.path}")
            position += 1
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        self.masters[name] = master
        self.connections[name] = pins

    def drivers(self, directions):
        """Driver of every net: an instance's output pin, an input port or an assignment"""
        drivers = {}
        doubles = []
        missing = sorted({master for master in self.masters.values() if master not in directions})
        if missing:
            fail(f"no LEF view of {len(missing)} masters in the netlist: {' '.join(missing[:6])}")
        for port in self.inputs:
            for bit in self.bits(port):
                drivers[bit] = ("port", bit)
        for name, pins in self.connections.items():
            master_pins = directions[self.masters[name]]
            for pin, net in pins.items():
                direction = master_pins.get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    fail(f"instance {name} connects pin {pin}, which {self.masters[name]} does not have")
                if direction == "OUTPUT" and not net.startswith("'"):
                    if net in drivers:
                        doubles.append((net, drivers[net], ("pin", name, pin)))
                    drivers[net] = ("pin", name, pin)
        for target, source in self.assigns.items():
            if target in drivers:
                doubles.append((target, drivers[target], ("assign", source)))
            drivers[target] = ("assign", source)
        return drivers, doubles

    def describe(self, driver):
        if driver[0] == "pin":
            return f"{self.masters[driver[1]]} {driver[1]} pin {driver[2]}"
        if driver[0] == "assign":
            return f"an assignment from {driver[1]}"
        return f"input {driver[1]}"


# Chains
def trace_chain(netlist, drivers, index):
    """Follow scan_out[index] back to its scan_in through scan flops, buffers and inverters"""
    net = f"scan_out[{index}]"
    flops = []
    buffers = 0
    inverters = 0
    lockups = 0
    lockup_names = []
    seen = set()
    while True:
        if net in seen:
            return None, f"loops at net {net}"
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            return None, f"net {net} has no driver, after {len(flops)} flops"
        if driver[0] == "port":
            if driver[1] != f"scan_in[{index}]":
                return None, f"reaches input {driver[1]}, not scan_in[{index}], after {len(flops)} flops"
            break
        if driver[0] == "assign":
            net = driver[1]
            if net.startswith("'"):
                return None, f"is tied to {net[1:]}, after {len(flops)} flops"
            continue
        _, name, pin = driver
        master = netlist.masters[name]
        pins = netlist.connections[name]
        if SCAN_FLOP.match(master) and pin == "QN":
            flops.append(name)
            net = pins.get("SI")
        elif BUFFER.match(master):
            buffers += 1
            net = pins.get("A")
        elif INVERTER.match(master):
            inverters += 1
            net = pins.get("A")
        elif LOCKUP.match(master) and pin == "Q":
            lockups += 1
            lockup_names.append(name)
            net = pins.get("D")
        else:
            return None, f"is driven by {master} {name} pin {pin}, after {len(flops)} flops"
        if net is None:
            return None, f"stops at {name}, whose input is unconnected, after {len(flops)} flops"
        if net.startswith("'"):
            return None, f"is tied to {net[1:]} at {name}, after {len(flops)} flops"
    flops.reverse()
    return {"flops": flops, "buffers": buffers, "inverters": inverters, "lockups": lockups, "lockup_names": lockup_names,
            "inverting": (len(flops) + inverters) % 2 == 1}, None


# Kit models
def primitives_and_body(text):
    """Split a model file into its primitives and the rest"""
    pattern = re.compile(r"^primitive\s+(\w+)\b.*?^endprimitive\b", re.S | re.M)
    blocks = {match.group(1): match.group(0) for match in pattern.finditer(text)}
    return blocks, pattern.sub("", text)


def cell_models(flow_home, folder):
    """Copies of the kit's models for every flavor, with a clock-to-output delay on every flop and latch"""
    stdcell = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")
    paths = []
    primitives = {}
    for name in KIT_CELL_FILES:
        source = os.path.join(stdcell, name)
        if not os.path.exists(source):
            fail(f"kit model {source} is missing")
        with open(source) as handle:
            text = handle.read()
        blocks, body = primitives_and_body(text)
        for primitive, block in blocks.items():
            primitives.setdefault(primitive, block)

        # Delay the storage cells' outputs
        # The clock tree is simulated without delays, so a flop behind a deeper tree could otherwise take the
        # value that its neighbour in the chain has just stored.
        if "SEQ" in name:
            body, delayed = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);",
                                    rf"\1buf #({CLOCK_TO_OUTPUT_NS}) (\2, \3);", body, flags=re.M)
            storage = re.findall(r"^module\s+((?:DFF|SDF|DHL|DLL)\w+)", body, flags=re.M)
            if delayed != len(storage):
                fail(f"{source} no longer has one output buffer in each flop and latch")
        for flavor in FLAVORS:
            path = os.path.join(folder, f"{flavor}_{name}")
            with open(path, "w") as handle:
                handle.write(re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavor}", body))
            paths.append(path)
    path = os.path.join(folder, "primitives.v")
    with open(path, "w") as handle:
        handle.write("\n".join(primitives.values()) + "\n")
    return [path] + paths


def macro_models(flow_home, folder, masters):
    """Copy the SRAM models without their specify blocks, with writes that replace the word"""
    paths = []
    for macro in sorted(masters):
        source = os.path.join(flow_home, "platforms/asap7/verilog", f"{macro}.v")
        if not os.path.exists(source):
            fail(f"kit model {source} is missing")
        with open(source) as handle:
            text = handle.read()
        text, specify_count = re.subn(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)
        text, write_count = re.subn(r"mem\[addr_in\]\s*<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\);",
                                    "mem[addr_in] <= wd_in;", text)
        if specify_count != 1 or write_count != 1:
            fail(f"{source} no longer has the expected specify block and write")
        path = os.path.join(folder, f"{macro}.v")
        with open(path, "w") as handle:
            handle.write(text)
        paths.append(path)
    return paths


# Flush
def complement(bits):
    return bits.translate(str.maketrans("01", "10"))


def explain(output, streams, cycles):
    """Name the input, delay and polarity that an output's known tail matches"""
    for delay in range(cycles):
        tail = output[delay:]
        if len(tail) < 32 or any(bit not in "01" for bit in tail):
            continue
        for source, stream in enumerate(streams):
            if tail == stream[:len(tail)]:
                return f"it carries scan_in[{source}] after {delay} flops, not inverted"
            if tail == complement(stream[:len(tail)]):
                return f"it carries scan_in[{source}] after {delay} flops, inverted"
    if all(bit not in "01" for bit in output):
        return f"it stays unknown for all {cycles} cycles"
    return "no input at any delay explains it"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database whose netlist is simulated")
    source.add_argument("--netlist", help="gate netlist to simulate as it is")
    parser.add_argument("--bench", default="tests/scan/scan_flush_tb.sv")
    parser.add_argument("--build", default="build/scan")
    parser.add_argument("--margin", type=int, default=128, help="shift cycles beyond the longest chain")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool")
    args = parser.parse_args()
    start = time.time()

    # Tools and inputs
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the kit's models cannot be found")
    tools = ["iverilog", "vvp"] + (["openroad"] if args.odb else [])
    missing = [tool for tool in tools if shutil.which(tool) is None]
    if missing:
        fail(f"{' '.join(missing)} not found")
    for path in [args.bench, args.odb or args.netlist]:
        if not os.path.exists(path):
            fail(f"{path} is missing")
    os.makedirs(args.build, exist_ok=True)
    models_folder = os.path.join(args.build, "models")
    os.makedirs(models_folder, exist_ok=True)

    # Netlist
    if args.odb:
        say(f"database {args.odb}")
        netlist_path = write_netlist(args.odb, args.build, args.threads, args.timeout)
    else:
        netlist_path = args.netlist
    say(f"reading the netlist {netlist_path}")
    netlist = Netlist(netlist_path)
    platform = os.path.join(flow_home, "platforms/asap7/lef")
    masters = set(netlist.masters.values())
    macros = {master for master in masters if master.startswith("fakeram")}
    lefs = [os.path.join(platform, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in FLAVORS]
    lefs += [os.path.join(platform, f"{macro}.lef") for macro in sorted(macros)]
    for path in lefs:
        if not os.path.exists(path):
            fail(f"kit view {path} is missing")
    drivers, doubles = netlist.drivers(pin_directions(lefs))
    say(f"{len(netlist.masters)} instances, {len(drivers)} driven nets")
    problems = [f"net {net} is driven by {netlist.describe(first)} and by {netlist.describe(second)}"
                for net, first, second in doubles]
    for problem in problems[:4]:
        say(problem)

    # Trace every chain
    chains = sorted(int(bit.split("[")[1].rstrip("]")) for bit in netlist.bits("scan_out"))
    inputs = sorted(int(bit.split("[")[1].rstrip("]")) for bit in netlist.bits("scan_in"))
    if "scan_out" not in netlist.outputs or "scan_in" not in netlist.inputs or chains != inputs:
        fail("the netlist has no matching scan_in and scan_out ports")
    say(f"tracing {len(chains)} chains from scan_out back to scan_in")
    traced = {}
    owner = {}
    for index in chains:
        chain, problem = trace_chain(netlist, drivers, index)
        if problem:
            problems.append(f"chain {index}: scan_out[{index}] {problem}")
            say(f"chain {index}: scan_out[{index}] {problem}")
            continue
        traced[index] = chain
        for flop in chain["flops"]:
            if flop in owner:
                problems.append(f"flop {flop} is on chains {owner[flop]} and {index}")
            owner[flop] = index
        say(f"chain {index}: {len(chain['flops'])} flops, {chain['buffers']} buffers, {chain['inverters']} inverters, "
            f"{chain['lockups']} lockup latches, "
            f"{'inverting' if chain['inverting'] else 'not inverting'}")

    # Every flop on a chain
    scan_flops = [name for name, master in netlist.masters.items() if SCAN_FLOP.match(master)]
    # Lockup latches belong to the chain that passes through them
    chained_lockups = {name for chain in traced.values() for name in chain["lockup_names"]}
    plain_flops = [name for name, master in netlist.masters.items()
                   if PLAIN_FLOP.match(master) and not SCAN_FLOP.match(master) and name not in chained_lockups]
    unchained = [name for name in scan_flops if name not in owner]
    say(f"{len(scan_flops)} scan flops, {len(owner)} on traced chains, {len(plain_flops)} other flops and latches")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops or latches are not scan flops, such as {plain_flops[0]}")
    if unchained and len(traced) == len(chains):
        problems.append(f"{len(unchained)} scan flops are on no chain, such as {unchained[0]}")
    if not traced:
        fail("; ".join(problems) or "no chain could be traced")
    longest = max(len(chain["flops"]) for chain in traced.values())
    cycles = longest + args.margin

    # Compile and run
    models = macro_models(flow_home, models_folder, macros) + cell_models(flow_home, models_folder)
    image = os.path.join(args.build, "scan_flush.vvp")
    if os.path.exists(image):
        os.remove(image)
    compile_lines = run(["iverilog", "-g2012", "-s", "scan_flush_tb", "-o", image, args.bench, netlist_path] + models,
                        os.path.join(args.build, "compile.log"), args.timeout)
    sorry = [line for line in compile_lines if "sorry: ifnone with an edge-sensitive path" in line]
    other = [line for line in compile_lines if line.strip() and line not in sorry]
    if other:
        fail(f"Icarus reported {len(other)} lines while compiling, such as: {other[0]}")
    say(f"Icarus left out {len(sorry)} timing paths of the kit's models, which a shift without delays does not need")
    lines = run(["vvp", "-n", image, f"+cycles={cycles}"], os.path.join(args.build, "run.log"), args.timeout,
                echo=True)
    # The SRAM models warn of unknown addresses, since shift drives their pins from the shifting flops.
    memory_warnings = [line for line in lines if SRAM_WARNING.match(line)]
    other = [line for line in lines if line.strip() and line not in memory_warnings
             and not line.startswith(("shift ", "scan:")) and "$finish called" not in line]
    if other:
        fail(f"the bench printed {len(other)} unexpected lines, such as: {other[0]}")
    if memory_warnings:
        say(f"the SRAM models warned {len(memory_warnings)} times of an access at an unknown address")

    # Both ends of every chain, cycle by cycle
    driven = {index: [] for index in chains}
    observed = {index: [] for index in chains}
    for line in lines:
        words = line.split()
        if len(words) != 4 or words[0] != "shift":
            continue
        if int(words[1]) != len(driven[chains[0]]) or len(words[2]) != len(chains) or len(words[3]) != len(chains):
            fail(f"unexpected bench line: {line}")
        for index in chains:
            driven[index].append(words[2][len(chains) - 1 - index])
            observed[index].append(words[3][len(chains) - 1 - index])
    if len(driven[chains[0]]) != cycles:
        fail(f"the bench recorded {len(driven[chains[0]])} of {cycles} shift cycles")
    streams = ["".join(driven[index]) for index in chains]
    if len(set(streams)) != len(streams):
        fail("the bench drove two chains with the same sequence")

    # Compare each output with its input, delayed by the chain's length
    for index in chains:
        output = "".join(observed[index])
        chain = traced.get(index)
        if chain is None:
            problems.append(f"chain {index}: {explain(output, streams, cycles)}")
            continue
        length = len(chain["flops"])
        expected = streams[index][:cycles - length]
        if "01" not in expected or "10" not in expected:
            fail(f"chain {index}: the bits compared after the flush hold no rise and fall; raise --margin")
        if chain["inverting"]:
            expected = complement(expected)
        tail = output[length:]
        unknown = sum(bit not in "01" for bit in tail)
        wrong = sum(got != want for got, want in zip(tail, expected) if got in "01")
        if unknown:
            problems.append(f"chain {index}: {unknown} of {len(tail)} bits unknown at scan_out after the flush")
        elif wrong:
            problems.append(f"chain {index}: {wrong} of {len(tail)} bits differ after {length} flops; "
                            f"{explain(output, streams, cycles)}")
        else:
            say(f"chain {index}: {len(tail)} bits came back after {length} flops, "
                f"{'inverted' if chain['inverting'] else 'not inverted'}")

    # Verdict
    for problem in problems:
        print(f"  {problem}", flush=True)
    if problems:
        fail(f"{len(problems)} {'problem' if len(problems) == 1 else 'problems'} in {netlist_path}")
    lengths = [len(chain["flops"]) for chain in traced.values()]
    print(f"SCAN FLUSH PASS: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} flops, "
          f"{cycles} shift cycles, {time.time() - start:.0f} s", flush=True)


if __name__ == "__main__":
    main()
