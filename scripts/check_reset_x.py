#!/usr/bin/env python3
import argparse
import glob
import json
import os
import subprocess
import sys

from asap7_cells import write_cell_models

TESTBENCH = "tb/rbf_reset_x_tb.sv"
CLOCK_GATE_MODEL = "tb/models/ICGx1_ASAP7_75t_R.sv"


def run(command, log, timeout):
    print("+ " + " ".join(command), flush=True)
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"reset X check: {command[0]} timed out after {timeout} s")
    with open(log, "w") as out:
        out.write(result.stdout)
    return result


def simulate(name, sources, includes, work, timeout, defines=()):
    binary = os.path.join(work, f"{name}.vvp")
    compile_log = os.path.join(work, f"{name}_compile.log")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "rbf_reset_x_tb"]
    command += [f"-D{define}" for define in defines]
    command += [f"-I{folder}" for folder in includes] + sources
    result = run(command, compile_log, timeout)
    errors = [line for line in result.stdout.splitlines() if "sorry: constant selects" not in line]
    if result.returncode != 0:
        print("\n".join(errors[:40]))
        print(f"reset X check {name}: FAIL, Icarus cannot compile it (log {compile_log})")
        return False

    sim_log = os.path.join(work, f"{name}_sim.log")
    result = run(["vvp", "-n", binary], sim_log, timeout)
    lines = [line for line in result.stdout.splitlines() if line.startswith("RESETX")]
    print("\n".join(lines))
    passed = result.returncode == 0 and any(line.startswith("RESETX PASS") for line in lines) \
        and not any(line.startswith("RESETX FAIL") for line in lines)
    print(f"reset X check {name}: {'pass' if passed else 'FAIL'} (log {sim_log})")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/rbf_tx.json")
    parser.add_argument("--work", default="build/scripts/reset_x")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the RTL file FILE")
    parser.add_argument("--netlist", nargs="*", default=[],
                        help="netlists of the top and of the partition, simulated after the RTL")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    design = json.load(open(args.design))
    rtl = list(design["files"])
    for entry in args.replace:
        original, copy = entry.split("=", 1)
        if original not in rtl or not os.path.isfile(copy):
            sys.exit(f"reset X check: cannot replace {original} by {copy}")
        rtl[rtl.index(original)] = copy
    models = sorted(glob.glob("tb/models/fakeram*.sv"))
    missing = [path for path in rtl + models + [TESTBENCH, CLOCK_GATE_MODEL] if not os.path.isfile(path)]
    if missing or not models:
        sys.exit(f"reset X check: missing {' '.join(missing) or 'SRAM models'}")
    os.makedirs(args.work, exist_ok=True)

    results = []
    results.append(simulate("rtl", rtl + models + [CLOCK_GATE_MODEL, TESTBENCH], design["inc"], args.work,
                            args.timeout, defines=["RESET_X_RTL"]))

    if args.netlist:
        missing = [path for path in args.netlist if not os.path.isfile(path)]
        if missing:
            sys.exit(f"reset X check: missing netlist {' '.join(missing)}")
        cells = write_cell_models(os.path.join(args.work, "asap7_cells.v"))
        results.append(simulate("netlist", args.netlist + models + [cells, TESTBENCH], [], args.work,
                                args.timeout))

    if not all(results):
        sys.exit(1)


if __name__ == "__main__":
    main()
