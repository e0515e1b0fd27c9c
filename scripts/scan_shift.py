#!/usr/bin/env python3
# Scan shift simulation of the netlist

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CHAINS = 16
CLOCK_GATE_MODEL = "ICGx1_ASAP7_75t_R"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);", re.M | re.S)
SPARE = re.compile(r"^\\?spare_")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def fail(message):
    print(f"scan_shift: {message}")
    print("scan_shift: FAIL")
    sys.exit(1)


def run(command, log, cwd=None, timeout=1800):
    print(f"scan_shift: {Path(command[0]).name}, log in {log}")
    try:
        with open(log, "w") as stream:
            done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{Path(command[0]).name} ran past {timeout} s")
    except OSError as error:
        fail(f"cannot run {command[0]}: {error}")
    return done.returncode


# Read the chain report that the stitching writes
def read_chain_report(path):
    chains = {}
    line_format = re.compile(r"^chain (\d+) clock (\S+) length (\d+) inverting ([01])$")
    with open(path) as stream:
        for line in stream:
            if line.startswith("chain"):
                match = line_format.match(line.strip())
                if not match:
                    fail(f"cannot read the chain report line: {line.strip()}")
                chains[int(match.group(1))] = (int(match.group(3)), int(match.group(4)), match.group(2))
    return chains


# Write models for cells without a Liberty function: clock gates and physical cells
def write_extra_models(path, instances):
    lines = []
    pinless = {}
    for master, connections in instances:
        if master.startswith("ICG") and master != CLOCK_GATE_MODEL:
            pinless.setdefault(master, None)
        elif not connections.strip():
            pinless.setdefault(master, True)
    for master, empty in sorted(pinless.items()):
        if empty is None:
            lines += [f"module {master} (input CLK, input ENA, input SE, output GCLK);",
                      f"  {CLOCK_GATE_MODEL} u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));",
                      "endmodule", ""]
        else:
            lines += [f"module {master};", "endmodule", ""]
    Path(path).write_text("\n".join(lines))
    return sorted(pinless)


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True, help="stitched Verilog netlist")
    parser.add_argument("--chains", help="chain report of the stitching, to compare lengths with")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "scan_shift"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    work = Path(args.work).resolve()

    # Check the netlist and the chain report
    netlist = Path(args.netlist)
    if not netlist.is_file():
        fail(f"no netlist at {netlist}, so the design's chains cannot be checked")
    expected = None
    if args.chains:
        if not Path(args.chains).is_file():
            fail(f"no chain report at {args.chains}")
        expected = read_chain_report(args.chains)
        if sorted(expected) != list(range(CHAINS)):
            fail(f"the chain report lists chains {sorted(expected)}, not 0 to {CHAINS - 1}")
    text = netlist.read_text()
    found = [match for match in INSTANCE.finditer(text) if match.group(1) not in KEYWORDS]
    instances = [(match.group(1), match.group(3)) for match in found]

    # Spare flops are on no chain until a metal fix puts them to use, so they are left out by name
    spare_flops = sum(1 for match in found if match.group(1).startswith("SDFH") and SPARE.match(match.group(2)))
    scan_flops = sum(1 for master, _ in instances if master.startswith("SDFH")) - spare_flops
    print(f"scan_shift: {netlist}: {len(instances)} instances, {scan_flops} scan flops, {spare_flops} spare flops "
          "left out")
    if scan_flops == 0:
        fail("the netlist has no scan flops")
    for port in ("scan_in", "scan_out"):
        if not re.search(rf"\b(input|output)\s+\[{CHAINS - 1}:0\]\s+{port}\s*;", text):
            fail(f"the netlist has no {CHAINS}-bit port {port}")
    if re.search(r"assign\s+scan_out\s*(\[\d+\])?\s*=\s*(16'h0+|1'b0)", text):
        fail("scan_out is tied low, so the chains are not stitched")

    # Build cell models from the typical Liberty of every Vt
    work.mkdir(parents=True, exist_ok=True)
    libraries = work / "libraries"
    libraries.mkdir(exist_ok=True)
    script = []
    for vt in ("LVT", "RVT", "SLVT"):
        for source in sorted((PLATFORM / "lib" / "NLDM").glob(f"asap7sc7p5t_*_{vt}_TT_nldm_2*.lib*")):
            target = libraries / source.name.removesuffix(".gz")
            if not target.exists():
                if source.suffix == ".gz":
                    with open(target, "wb") as stream:
                        subprocess.run(["gzip", "-dc", str(source)], stdout=stream, check=True)
                else:
                    shutil.copyfile(source, target)
            script.append(f"read_liberty -ignore_miss_func -ignore_miss_dir {target}")
    if not script:
        fail(f"no Liberty found in {PLATFORM / 'lib' / 'NLDM'}")
    script.append(f"write_verilog -noattr {work / 'cells.v'}")
    (work / "cells.ys").write_text("\n".join(script) + "\n")
    if run(["yosys", "-q", "-s", str(work / "cells.ys")], work / "cells.log") != 0:
        fail("yosys could not write the cell models")
    extra = write_extra_models(work / "extra_cells.v", instances)
    if extra:
        print(f"scan_shift: own models for {', '.join(extra)}")

    # Build the simulation in Verilator
    sources = [work / "cells.v", work / "extra_cells.v", ROOT / "tb" / "models" / f"{CLOCK_GATE_MODEL}.sv",
               ROOT / "tb" / "models" / "fakeram_256x64.sv", ROOT / "tb" / "models" / "fakeregfile_128x64.sv",
               netlist.resolve(), ROOT / "tests" / "scan_shift_tb.sv"]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--x-assign", "unique", "--x-initial", "unique", "--top-module", "scan_shift_tb",
               "-j", str(args.threads), "--build-jobs", str(args.threads), "-Mdir", str(work / "obj"),
               "-o", str(work / "scan_shift_tb")] + [str(source) for source in sources]
    if run(command, work / "build.log") != 0:
        errors = [line for line in (work / "build.log").read_text().splitlines() if line.startswith("%Error")]
        print("\n".join(errors[:10]))
        fail("Verilator could not build the netlist simulation")

    # Shift from a random start
    log = work / "sim.log"
    status = run([str(work / "scan_shift_tb"), f"+max_length={scan_flops}", "+verilator+rand+reset+2",
                  f"+verilator+seed+{args.seed}"], log)
    measured = {}
    bench_passed = False
    for line in log.read_text().splitlines():
        if line.startswith("scan_shift:"):
            print(line)
        match = re.match(r"scan_shift: chain (\d+) length (\d+) inverting (\d+) mismatches (\d+)$", line)
        if match:
            measured[int(match.group(1))] = tuple(int(group) for group in match.groups()[1:])
        bench_passed |= line == "scan_shift: bench passed"
    if status != 0 or not bench_passed:
        fail(f"the shift simulation failed (exit status {status})")
    if sorted(measured) != list(range(CHAINS)):
        fail(f"chains measured: {sorted(measured)}, not all {CHAINS}")

    # Compare with the chain report
    if expected is not None:
        wrong = 0
        for chain, (length, inverting, _) in sorted(measured.items()):
            report_length, report_inverting, clock = expected[chain]
            if (length, inverting) != (report_length, report_inverting):
                print(f"scan_shift: chain {chain} on {clock}: measured length {length} inverting {inverting}, "
                      f"the report says {report_length} and {report_inverting}")
                wrong += 1
        if wrong:
            fail(f"{wrong} chains differ from the chain report")
        print(f"scan_shift: all {CHAINS} chains match the chain report")
    total = sum(length for length, _, _ in measured.values())
    print(f"scan_shift: {total} of {scan_flops} scan flops shifted through {CHAINS} chains")
    if total != scan_flops:
        fail("some scan flops are in no chain")
    print("scan_shift: PASS")


if __name__ == "__main__":
    main()
