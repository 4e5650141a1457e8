#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_sim import (CheckError, cell_models, memory_models, need_file, package_sizes, read_netlist, run,
                         simulation_lines)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = os.path.join(ROOT, "tb", "four_state_tb.v")

CONTROL_OUTPUTS = {"cr_valid_o": "core", "fft_align_o": "core", "ring_valid_o": "ring"}
DONE = re.compile(r"FOUR STATE DONE " + " ".join(
    rf"{name}=(?P<{name}>\d+)" for name in (
        "core_samples", "cr_valid_o", "fft_align_o", "ring_samples", "ring_valid_o", "valid_cycles", "cr_data_o",
        "ring_data_o")))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True)
    parser.add_argument("--estimator", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--yosys", default="yosys")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    lines = []
    started = time.time()
    try:
        passed = check(args, lines)
    except CheckError as error:
        lines.append(f"ERROR  {error}")
        passed = False
    except Exception as error:
        lines.append(f"ERROR  the check crashed: {type(error).__name__}: {error}")
        passed = False
    lines.append(f"run time {time.time() - started:.0f} s")
    lines.append(f"FOUR STATE {'PASS' if passed else 'FAIL'}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


def check(args, lines):
    netlists = [args.lane, args.estimator, args.top]
    for path in netlists:
        need_file(path, "netlist")
    need_file(TESTBENCH, "testbench")
    sizes = package_sizes(ROOT)

    # PORTS
    # The testbench names every port of the top, so a netlist whose ports differ fails to build.
    top = read_netlist(args.top).get("eq_top")
    if top is None:
        raise CheckError(f"{args.top} holds no module eq_top")
    for name in CONTROL_OUTPUTS:
        if top.direction.get(name) != "output":
            raise CheckError(f"eq_top has no output {name}")

    # BUILD AND RUN
    cells, _ = cell_models(args.flow_home, args.work, args.yosys, args.timeout)
    memories, _ = memory_models(ROOT)
    image = os.path.join(args.work, "four_state.vvp")
    build = ["iverilog", "-g2012", "-o", image, "-s", "four_state_tb",
             f"-Pfour_state_tb.SCAN_CHAINS={sizes['SCAN_CHAINS']}", cells] + memories + netlists + [TESTBENCH]
    began = time.time()
    run(build, os.path.join(args.work, "build.log"), args.timeout, strict=True)
    built = time.time()
    run(["vvp", "-n", image], os.path.join(args.work, "sim.log"), args.timeout)
    finished = time.time()

    # RESULTS
    unknown_lines = []
    summary = None
    for line in simulation_lines(os.path.join(args.work, "sim.log")):
        match = DONE.fullmatch(line)
        if line.startswith("UNKNOWN "):
            unknown_lines.append(line)
        elif match:
            summary = {name: int(value) for name, value in match.groupdict().items()}
        else:
            raise CheckError(f"unparsed simulation line: {line}")
    if summary is None:
        raise CheckError(f"the simulation printed no summary (log {args.work}/sim.log)")
    if summary["core_samples"] == 0 or summary["ring_samples"] == 0:
        raise CheckError("the simulation sampled no outputs")

    lines.append("four-state simulation of eq_top in Icarus, netlists: " + ", ".join(netlists))
    lines.append(f"build {built - began:.0f} s, simulation {finished - built:.0f} s")
    lines.append("")
    lines.append("output        clock  samples  unknown")
    for name, clock in CONTROL_OUTPUTS.items():
        samples = summary[f"{clock}_samples"]
        unknown = summary[name]
        lines.append(f"{name:12}  {clock:5}  {samples:7d}  {unknown:7d}")
    lines.append("")
    lines.append(f"cr_valid_o high in {summary['valid_cycles']} sampled cycles")
    lines.append(f"not judged: unknown bits in the last cycle, cr_data_o {summary['cr_data_o']} of 160, "
                 f"ring_data_o {summary['ring_data_o']} of 16")
    lines += unknown_lines
    return all(summary[name] == 0 for name in CONTROL_OUTPUTS)


if __name__ == "__main__":
    sys.exit(main())
