#!/usr/bin/env python3
"""Reset X-check"""

import argparse
import json
import os
import re
import subprocess
import sys
import time

KIT_CELL_FILES = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
                  "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
                  "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
MACROS = ["fakeram_256x128", "fakeram_256x64"]
FLAVORS = ["L", "SL"]
CELL_STUBS = """(* blackbox *) module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in,
  input [127:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in,
  input [63:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK); endmodule
"""


def say(text):
    print(f"xcheck: {text}", flush=True)


def fail(text):
    print(f"XCHECK FAIL: {text}", flush=True)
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
                if echo and line.startswith(("xcheck:", "XCHECK")):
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
    return lines


# Kit models
def macro_models(flow_home, folder):
    """Copy the SRAM models without their specify blocks, with writes that replace the word"""
    paths = []
    for macro in MACROS:
        source = os.path.join(flow_home, "platforms/asap7/verilog", f"{macro}.v")
        with open(source) as handle:
            text = handle.read()

        # Drop the edge-sensitive path that Icarus cannot parse
        text, specify_count = re.subn(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)

        # Fix the kit model's write, which ORs the new word into the old one
        text, write_count = re.subn(r"mem\[addr_in\]\s*<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\);",
                                    "mem[addr_in] <= wd_in;", text)
        if specify_count != 1 or write_count != 1:
            fail(f"{source} no longer has the expected specify block and write")
        path = os.path.join(folder, f"{macro}.v")
        with open(path, "w") as handle:
            handle.write(text)
        paths.append(path)
    return paths


def cell_models(flow_home, folder):
    """Use the kit's RVT models, and copies renamed for the other flavors"""
    stdcell = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")
    paths = []
    for name in KIT_CELL_FILES:
        source = os.path.join(stdcell, name)
        if not os.path.exists(source):
            fail(f"kit model {source} is missing")
        paths.append(source)
        with open(source) as handle:
            text = handle.read()

        # Keep the primitives once, in the RVT file
        text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
        for flavor in FLAVORS:
            path = os.path.join(folder, f"{flavor}_{name}")
            with open(path, "w") as handle:
                handle.write(re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavor}", text))
            paths.append(path)
    return paths


# Design
def plain_rtl(design_path, root, folder, timeout):
    """Translate the RTL to plain Verilog, keeping registers without reset unknown at start"""
    with open(design_path) as handle:
        design = json.load(handle)
    files = [os.path.join(root, path) for path in design["files"]]
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        fail(f"RTL files missing: {' '.join(missing)}")
    includes = " ".join(f"-I {os.path.join(root, path)}" for path in design.get("inc") or [])
    defines = design.get("defines") or []
    if isinstance(defines, dict):
        defines = [f"{name}={value}" for name, value in defines.items()]
    defines = " ".join(f"-D {name}" for name in defines)
    say(f"translating {len(files)} RTL files of {design['top']} with Yosys")

    stubs = os.path.join(folder, "cell_stubs.v")
    with open(stubs, "w") as handle:
        handle.write(CELL_STUBS)
    output = os.path.join(folder, f"{design['top']}_plain.v")
    script = os.path.join(folder, "translate.ys")
    with open(script, "w") as handle:
        handle.write(f"read_verilog -lib {stubs}\n")
        handle.write(f"read_slang --top {design['top']} {includes} {defines} {' '.join(files)}\n")
        handle.write(f"hierarchy -check -top {design['top']}\n")
        handle.write("proc\n")
        handle.write("opt_clean\n")
        handle.write("bwmuxmap\n")
        handle.write("setattr -unset init\n")
        handle.write(f"write_verilog -noattr {output}\n")
    run(["yosys", "-q", "-s", script], os.path.join(folder, "translate.log"), timeout)
    if not os.path.exists(output):
        fail(f"Yosys wrote no {output}")
    return output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="gate netlist to simulate in place of the RTL")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--root", default=".", help="folder that the design's file paths start from")
    parser.add_argument("--bench", default="tests/xcheck/xcheck_tb.sv")
    parser.add_argument("--build", default="build/xcheck")
    parser.add_argument("--cycles", type=int, default=1000, help="core_clk cycles checked after reset")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the kit's models cannot be found")
    for path in [args.design, args.bench] + ([args.netlist] if args.netlist else []):
        if not os.path.exists(path):
            fail(f"{path} is missing")
    folder = os.path.join(args.build, "gate" if args.netlist else "rtl")
    os.makedirs(folder, exist_ok=True)

    # Models and design
    models = macro_models(flow_home, folder)
    if args.netlist:
        say(f"simulating the netlist {args.netlist}")
        models += cell_models(flow_home, folder)
        design = [args.netlist]
    else:
        stdcell = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")
        models += [os.path.join(stdcell, "asap7sc7p5t_INVBUF_RVT_TT_201020.v"),
                   os.path.join(stdcell, "asap7sc7p5t_SEQ_RVT_TT_220101.v")]
        design = [plain_rtl(args.design, args.root, folder, args.timeout)]

    # Compile and run
    image = os.path.join(folder, "xcheck.vvp")
    if os.path.exists(image):
        os.remove(image)
    compile_lines = run(["iverilog", "-g2012", "-s", "xcheck_tb", "-o", image, args.bench] + design + models,
                        os.path.join(folder, "compile.log"), args.timeout)
    sorry = [line for line in compile_lines if "sorry:" in line]
    if sorry:
        say(f"Icarus left out {len(sorry)} timing paths of the kit models, which a zero-delay run does not need")
    lines = run(["vvp", "-n", image, f"+cycles={args.cycles}"], os.path.join(folder, "run.log"), args.timeout,
                echo=True)

    # Verdict
    verdicts = [line for line in lines if line.startswith("XCHECK ")]
    if verdicts != ["XCHECK PASS"]:
        if not verdicts:
            fail("the bench ended without a verdict")
        sys.exit(1)
    say(f"passed, {'netlist' if args.netlist else 'RTL'} of {args.cycles} cycles")


if __name__ == "__main__":
    main()
