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
TESTBENCH = os.path.join(ROOT, "tb", "gate_latency_tb.v")

# CYCLES
LATENCY_LIMIT = 11              # the requirements' bound, the same on every subcarrier
INTERFACE_LATENCY = 10
CORE_RESET_DELAY = 3            # first accepted input after the release of rst_ni
SEARCH_WINDOW = 40              # cycles after an input in which its result is looked for

RELEASE = re.compile(r"RESET RELEASE cycle=0")
CYCLE = re.compile(r"CYCLE (?P<cycle>\d+) (?P<in_valid>[01xz]) (?P<bins>[0-9a-fxzXZ]{32}) "
                   r"(?P<out_valid>[01xz]) (?P<data>[0-9a-fxzXZ]{40})")
DONE = re.compile(r"GATE LATENCY DONE cycles=(?P<cycles>\d+) accepted=(?P<accepted>\d+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True)
    parser.add_argument("--estimator", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--cycles", type=int, default=2000, help="cycles of stimulus")
    parser.add_argument("--seed", type=int, default=1)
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
    lines.append(f"GATE LATENCY {'PASS' if passed else 'FAIL'}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


def simulate(args, netlists):
    top = read_netlist(args.top).get("eq_top")
    if top is None:
        raise CheckError(f"{args.top} holds no module eq_top")
    for name, direction in (("fft_bins_i", "input"), ("fft_valid_i", "input"), ("cr_data_o", "output"),
                            ("cr_valid_o", "output")):
        if top.direction.get(name) != direction:
            raise CheckError(f"eq_top has no {direction} {name}")

    cells, _ = cell_models(args.flow_home, args.work, args.yosys, args.timeout)
    memories, _ = memory_models(ROOT)
    image = os.path.join(args.work, "gate_latency.vvp")
    parameters = {"SCAN_CHAINS": package_sizes(ROOT)["SCAN_CHAINS"], "SEED": args.seed, "RUN_CYCLES": args.cycles}
    build = ["iverilog", "-g2012", "-o", image, "-s", "gate_latency_tb"]
    build += [f"-Pgate_latency_tb.{name}={value}" for name, value in parameters.items()]
    build += [cells] + memories + netlists + [TESTBENCH]
    began = time.time()
    run(build, os.path.join(args.work, "build.log"), args.timeout, strict=True)
    built = time.time()
    log = os.path.join(args.work, "sim.log")
    run(["vvp", "-n", image], log, args.timeout)
    return log, built - began, time.time() - built


def read_log(log):
    released = False
    cycles = {}
    summary = None
    for line in simulation_lines(log):
        match = CYCLE.fullmatch(line)
        if match:
            cycles[int(match["cycle"])] = match
        elif RELEASE.fullmatch(line):
            released = True
        elif DONE.fullmatch(line):
            summary = DONE.fullmatch(line)
        else:
            raise CheckError(f"unparsed simulation line: {line}")
    if not released or summary is None:
        raise CheckError(f"the simulation did not run to its end (log {log})")
    last = int(summary["cycles"])
    if sorted(cycles) != list(range(last + 1)):
        raise CheckError(f"the log lacks cycles between 0 and {last} (log {log})")
    return cycles, int(summary["accepted"])


def identity_result(bins):
    """The east-port field of one subcarrier under the identity, y = 4 r."""
    field = 0
    for component in range(4):
        sample = int(bins[2 * component:2 * component + 2], 16)
        field = (field << 10) | ((sample << 2) & 0x3FF)
    return field


def measure(cycles, subcarrier):
    """Latency of each accepted input on one subcarrier, and whether cr_valid_o was 1 with its result."""
    low = 40 * subcarrier
    fields = {}
    for cycle, match in cycles.items():
        data = match["data"].lower()
        if re.fullmatch(r"[0-9a-f]+", data):
            fields[cycle] = (int(data, 16) >> low) & ((1 << 40) - 1)
    found = []
    for cycle, match in sorted(cycles.items()):
        if match["in_valid"] != "1":
            continue
        bins = match["bins"][32 - 8 * (subcarrier + 1):32 - 8 * subcarrier]
        expected = identity_result(bins)
        arrival = next((later for later in range(cycle + 1, cycle + SEARCH_WINDOW + 1)
                        if fields.get(later) == expected), None)
        if arrival is None:
            found.append((cycle, None, False))
        else:
            found.append((cycle, arrival - cycle, cycles[arrival]["out_valid"] == "1"))
    return found


def check(args, lines):
    netlists = [args.lane, args.estimator, args.top]
    for path in netlists:
        need_file(path, "netlist")
    need_file(TESTBENCH, "testbench")

    log, build_time, run_time = simulate(args, netlists)
    lines.append("gate-level latency of eq_top in Icarus, netlists: " + ", ".join(netlists))
    lines.append(f"build {build_time:.0f} s, simulation {run_time:.0f} s, seed {args.seed}")
    return judge(log, lines)


def judge(log, lines):
    cycles, accepted = read_log(log)
    inputs = [cycle for cycle, match in cycles.items() if match["in_valid"] == "1"]
    if len(inputs) != accepted or accepted == 0:
        raise CheckError(f"the log holds {len(inputs)} accepted inputs, the testbench counted {accepted}")
    if min(inputs) < CORE_RESET_DELAY:
        raise CheckError("an input falls before the core leaves reset")
    lines.append(f"{len(cycles)} cycles logged from the release of rst_ni, {len(inputs)} inputs accepted")
    problems = []

    # LATENCY BY SUBCARRIER
    lines.append("")
    lines.append("subcarrier  latency  results  with cr_valid_o  missing")
    latencies = set()
    for subcarrier in range(4):
        found = measure(cycles, subcarrier)
        seen = [latency for _, latency, _ in found if latency is not None]
        missing = [cycle for cycle, latency, _ in found if latency is None]
        flagged = sum(1 for _, latency, valid in found if latency is not None and valid)
        spread = sorted(set(seen))
        shown = "-" if not spread else "-".join(str(value) for value in sorted({spread[0], spread[-1]}))
        lines.append(f"{subcarrier:10d}  {shown:>7}  {len(seen):7d}  {flagged:14d}  {len(missing):7d}")
        latencies.update(spread)
        if missing:
            problems.append(f"subcarrier {subcarrier}: no result within {SEARCH_WINDOW} cycles for "
                            f"{len(missing)} inputs, the first of cycle {missing[0]}")
        if len(spread) > 1:
            problems.append(f"subcarrier {subcarrier}: latency varies from {spread[0]} to {spread[-1]} cycles")
        if flagged != len(seen):
            problems.append(f"subcarrier {subcarrier}: {len(seen) - flagged} results arrive with cr_valid_o low")
    if len(latencies) > 1:
        problems.append("the latency differs between subcarriers: " + ", ".join(map(str, sorted(latencies))))
    if latencies and max(latencies) > LATENCY_LIMIT:
        problems.append(f"latency {max(latencies)} cycles exceeds the limit of {LATENCY_LIMIT}")

    # PORT RULES
    # Every cr_valid_o pulse must belong to an input, and the data must hold between pulses.
    valid_cycles = {cycle for cycle, match in cycles.items() if match["out_valid"] == "1"}
    lines.append("")
    lines.append(f"cr_valid_o high in {len(valid_cycles)} cycles for {len(inputs)} accepted inputs")
    if len(latencies) == 1:
        latency = min(latencies)
        extra = sorted(valid_cycles - {cycle + latency for cycle in inputs})
        if extra:
            problems.append(f"cr_valid_o high in {len(extra)} cycles without an input {latency} cycles earlier, "
                            f"the first in cycle {extra[0]}")
        verdict = "met" if latency == INTERFACE_LATENCY else f"not met ({latency})"
        lines.append(f"the interface's latency of exactly {INTERFACE_LATENCY} cycles: {verdict}")
    unknown = [cycle for cycle, match in cycles.items() if cycle > CORE_RESET_DELAY and match["out_valid"] not in "01"]
    if unknown:
        problems.append(f"cr_valid_o unknown in {len(unknown)} cycles, the first in cycle {unknown[0]}")
    changed = [cycle for cycle, match in cycles.items() if cycle - 1 > CORE_RESET_DELAY and match["out_valid"] == "0"
               and match["data"] != cycles[cycle - 1]["data"]]
    if changed:
        problems.append(f"cr_data_o changes with cr_valid_o low in {len(changed)} cycles, the first in cycle "
                        f"{changed[0]}")

    lines += [f"ERROR  {problem}" for problem in problems]
    return len(latencies) == 1 and not problems


if __name__ == "__main__":
    sys.exit(main())
