#!/usr/bin/env python3
import argparse
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_sim import (BUFFER_CELL, CLOCK_GATE_CELL, INVERTER_CELL, SCAN_FLOP_CELL, SEQUENTIAL_CELL, CheckError,
                         cell_models, connect, memory_models, need_file, pin_net, package_sizes, pin_bits,
                         read_netlist, run, simulation_lines)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = os.path.join(ROOT, "tb", "scan_shift_tb.sv")

DESIGNS = {"lane": "eq_lane", "estimator": "eq_estimator", "top": "eq_top"}
LANE_INSTANCE = "u_lane_{}"
ESTIMATOR_INSTANCE = "u_estimator"

# Every chain is compared over this many cycles after its first bit comes out.
WINDOW = 256
SEED = 20240613


class Trace:
    def __init__(self):
        self.flops = 0
        self.inverted = 0
        self.end = None
        self.route = []
        self.fault = None


# SHIFT PATH
def follow(module, net, children):
    """Finds where a net leads on the shift path, through buffers and inverters."""
    sinks = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inverted = stack.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        if current in module.scan_outputs:
            sinks.append(("port", current, inverted))
        for index, pin in module.loads.get(current, ()):
            if index == "assign":
                stack.append((pin, inverted))
                continue
            instance = module.instances[index]
            cell = instance.cell
            if cell in children:
                if pin.startswith("scan_in_i["):
                    sinks.append(("block", index, pin, inverted))
            elif SCAN_FLOP_CELL.match(cell):
                if pin == "SI":
                    sinks.append(("flop", index, inverted))
            elif pin == "A" and BUFFER_CELL.match(cell):
                stack.append((pin_net(instance, "Y"), inverted))
            elif pin == "A" and INVERTER_CELL.match(cell):
                stack.append((pin_net(instance, "Y"), inverted ^ 1))
    return sinks


def describe(module, sink):
    if sink[0] == "port":
        return f"port {sink[1]}"
    instance = module.instances[sink[1]]
    if sink[0] == "block":
        return f"{instance.name}.{sink[2]}"
    return f"{instance.name}.SI"


def instance_net(module, index, pin, children):
    instance = module.instances[index]
    name = pin.split("[")[0]
    connected = instance.pins.get(name, [])
    for bit, net in zip(pin_bits(name, connected, children.get(instance.cell)), connected):
        if bit == pin:
            return net
    return None


def trace(module, start, children, cache, covered):
    key = (module.name, start)
    if key in cache:
        return cache[key]
    result = Trace()
    cache[key] = result
    net = start
    visited = set()
    while True:
        sinks = follow(module, net, children)
        if not sinks:
            result.fault = f"broken in {module.name} after {result.flops} flops: net {net} reaches no scan input"
            return result
        if len(sinks) > 1:
            places = ", ".join(describe(module, sink) for sink in sinks[:4])
            result.fault = f"forks in {module.name} after {result.flops} flops: net {net} reaches {places}"
            return result
        sink = sinks[0]
        if sink[0] == "port":
            result.inverted ^= sink[2]
            result.end = sink[1]
            return result
        if sink[0] == "flop":
            index = sink[1]
            if index in visited:
                result.fault = f"loops in {module.name} at {module.instances[index].name}"
                return result
            visited.add(index)
            covered.setdefault(module.name, set()).add(index)
            instance = module.instances[index]
            output = "QN" if "QN" in instance.pins else "Q"
            result.flops += 1
            result.inverted ^= sink[2] ^ (output == "QN")
            result.route.append((module, index))
            net = pin_net(instance, output)
            if net is None:
                result.fault = f"broken in {module.name} at {instance.name}, whose {output} is open"
                return result
            continue
        index, pin = sink[1], sink[2]
        instance = module.instances[index]
        inner = trace(children[instance.cell], pin, children, cache, covered)
        if inner.fault:
            result.fault = f"through {instance.name}.{pin}: {inner.fault}"
            return result
        result.flops += inner.flops
        result.inverted ^= sink[3] ^ inner.inverted
        result.route.append((module, index, pin, inner))
        net = instance_net(module, index, inner.end, children)


def sequential_count(module, children):
    count = 0
    for instance in module.instances:
        if instance.cell in children:
            count += sequential_count(children[instance.cell], children)
        elif SEQUENTIAL_CELL.match(instance.cell):
            count += 1
    return count


def clock_port(module, net):
    """The port that clocks a net, back through buffers, inverters and clock gates."""
    for _ in range(256):
        driver = module.drivers.get(net)
        if driver is None:
            return f"undriven net {net}"
        if driver[0] == "port":
            return driver[1]
        if driver[0] == "assign":
            net = driver[1]
            continue
        instance = module.instances[driver[0]]
        if BUFFER_CELL.match(instance.cell) or INVERTER_CELL.match(instance.cell):
            net = pin_net(instance, "A")
        elif CLOCK_GATE_CELL.match(instance.cell):
            net = pin_net(instance, "CLK")
        else:
            return f"{instance.cell} {instance.name}"
    return "a loop"


def chain_clocks(trace_result, children):
    """Clock ports of every flop on a chain, as seen from the level's own ports."""
    clocks = set()
    for step in trace_result.route:
        module, index = step[0], step[1]
        instance = module.instances[index]
        if len(step) == 2:
            clocks.add(clock_port(module, pin_net(instance, "CLK")))
            continue
        outer = clock_port(module, instance_net(module, index, "clk_i", children))
        for inner in chain_clocks(step[3], children):
            clocks.add(outer if inner == "clk_i" else f"{inner} inside {instance.name}")
    return clocks


# EXPECTED ROUTE AT THE TOP
def expected_route(chain, sizes):
    """Partition instance and scan input that a top chain must pass, or None for the top's own chains."""
    lane_chains = sizes["SUBCARRIERS"] * sizes["LANE_SCAN_CHAINS"]
    if chain < lane_chains:
        lane, offset = divmod(chain, sizes["LANE_SCAN_CHAINS"])
        return LANE_INSTANCE.format(lane), offset
    if chain < lane_chains + sizes["ESTIMATOR_SCAN_CHAINS"]:
        return ESTIMATOR_INSTANCE, chain - lane_chains
    return None


def route_faults(level, chain, result, sizes):
    faults = []
    if result.end != f"scan_out_o[{chain}]":
        faults.append(f"ends at {result.end}, not scan_out_o[{chain}]")
    if level != "top":
        return faults
    blocks = [(step[0].instances[step[1]].name, step[2]) for step in result.route if len(step) == 4]
    own = sum(1 for step in result.route if len(step) == 2)
    expected = expected_route(chain, sizes)
    if expected is None:
        if blocks:
            faults.append(f"passes {', '.join(f'{name}.{pin}' for name, pin in blocks)}, but is a chain of the top")
    else:
        name, offset = expected
        if blocks != [(name, f"scan_in_i[{offset}]")]:
            seen = ", ".join(f"{block}.{pin}" for block, pin in blocks) or "no partition"
            faults.append(f"passes {seen}, not {name}.scan_in_i[{offset}]")
        if own:
            faults.append(f"holds {own} flops of the top besides its partition")
    return faults


# SIMULATION
def wrapper(module, level, chains):
    ties = {"clk_i": "clk", "ring_clk_i": "ring_clk", "scan_in_i": "scan_in", "scan_out_o": "scan_out",
            "scan_en_i": "1'b1", "test_mode_i": "1'b1", "rst_ni": "1'b1", "ring_rst_ni": "1'b1"}
    needed = ["clk_i", "scan_en_i", "scan_in_i", "scan_out_o"]
    if level == "top":
        needed += ["ring_clk_i", "test_mode_i"]
    for port in needed:
        if port not in module.direction:
            raise CheckError(f"{module.name} has no port {port}")
    connections = []
    for port in module.ports:
        if port in ties:
            value = ties[port]
        elif module.direction[port] == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port} ({value})")
    return (
        "module scan_dut (\n"
        "  input  logic clk,\n"
        "  input  logic ring_clk,\n"
        f"  input  logic [{chains - 1}:0] scan_in,\n"
        f"  output logic [{chains - 1}:0] scan_out\n"
        ");\n\n"
        f"  {module.name} u_dut (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n"
    )


def schedule(chains, phases, lengths):
    """Random scan inputs per chain, with one clock pulsing in each phase."""
    generator = random.Random(SEED)
    rows = []
    spans = {}
    for phase, members in phases:
        start = len(rows)
        length = max(lengths[chain] for chain in members) + WINDOW
        for _ in range(length):
            bits = [generator.getrandbits(1) for _ in range(chains)]
            rows.append((phase, bits))
        for chain in members:
            spans[chain] = (start, start + length)
    return rows, spans


def simulate(args, level, module, netlists, cells, memories, chains, rows, work):
    with open(os.path.join(work, "scan_dut.sv"), "w") as handle:
        handle.write(wrapper(module, level, chains))
    with open(os.path.join(work, "stimulus.txt"), "w") as handle:
        for phase, bits in rows:
            ring = "1" if phase == "ring" else "0"
            core = "1" if phase == "core" else "0"
            handle.write(ring + core + "".join(str(bit) for bit in reversed(bits)) + "\n")

    sources = [cells] + memories + netlists + [os.path.join(work, "scan_dut.sv"), TESTBENCH]
    cycles = len(rows)
    stimulus = "+stimulus=" + os.path.join(work, "stimulus.txt")
    if args.simulator == "verilator":
        build = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "scan_shift_tb",
                 f"-GCHAINS={chains}", f"-GCYCLES={cycles}", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique", "-CFLAGS", "-O1",
                 "--Mdir", os.path.join(work, "obj"), "-o", "scan_sim"] + sources
        # Flops start from random values, so a chain that does not shift cannot pass by chance.
        command = [os.path.join(work, "obj", "scan_sim"), "+verilator+rand+reset+2", f"+verilator+seed+{SEED % 1000}",
                   stimulus]
    else:
        build = ["iverilog", "-g2012", "-o", os.path.join(work, "scan_sim.vvp"), "-s", "scan_shift_tb",
                 f"-Pscan_shift_tb.CHAINS={chains}", f"-Pscan_shift_tb.CYCLES={cycles}"] + sources
        command = ["vvp", "-n", os.path.join(work, "scan_sim.vvp"), stimulus]

    started = time.time()
    run(build, os.path.join(work, "build.log"), args.timeout, strict=True)
    built = time.time()
    run(command, os.path.join(work, "sim.log"), args.timeout)
    finished = time.time()

    outputs = {}
    done = False
    for line in simulation_lines(os.path.join(work, "sim.log")):
        fields = line.split()
        if fields[:1] == ["OUT"] and len(fields) == 3 and len(fields[2]) == chains:
            outputs[int(fields[1])] = fields[2][::-1]
        elif line == "SCAN SHIFT DONE":
            done = True
        else:
            raise CheckError(f"unparsed simulation line: {line}")
    if not done or len(outputs) != cycles:
        raise CheckError(f"the simulation printed {len(outputs)} of {cycles} cycles (log {work}/sim.log)")
    return outputs, built - started, finished - built


def compare(chain, span, rows, outputs, flops, inverted):
    start, end = span
    mismatches = 0
    unknown = 0
    first = None
    for cycle in range(start + flops, end):
        expected = str(rows[cycle - flops][1][chain] ^ inverted)
        seen = outputs[cycle][chain]
        if seen not in "01":
            unknown += 1
        if seen != expected:
            mismatches += 1
            if first is None:
                first = cycle - start
    return mismatches, unknown, first


def observed_shift(chain, span, rows, outputs):
    """The delay and polarity that the output follows, if any."""
    start, end = span
    for delay in range(0, end - start - WINDOW // 2):
        for inverted in (0, 1):
            if all(outputs[cycle][chain] == str(rows[cycle - delay][1][chain] ^ inverted)
                   for cycle in range(start + delay, end)):
                return delay, inverted
    return None


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(DESIGNS))
    parser.add_argument("--lane")
    parser.add_argument("--estimator")
    parser.add_argument("--top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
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
    lines.append(f"SCAN SHIFT {'PASS' if passed else 'FAIL'} {args.level}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


def check(args, lines):
    level = args.level
    sizes = package_sizes(ROOT)
    chains = {"lane": sizes["LANE_SCAN_CHAINS"], "estimator": sizes["ESTIMATOR_SCAN_CHAINS"],
              "top": sizes["SCAN_CHAINS"]}[level]
    paths = {"lane": args.lane, "estimator": args.estimator, "top": args.top}
    used = ["lane", "estimator", "top"] if level == "top" else [level]
    for name in used:
        if not paths[name]:
            raise CheckError(f"no netlist given for the {name}")
        need_file(paths[name], f"{name} netlist")
    need_file(TESTBENCH, "testbench")

    # NETLISTS AND MODELS
    cells, directions = cell_models(args.flow_home, args.work, args.yosys, args.timeout)
    memories, memory_pins = memory_models(ROOT)
    directions.update(memory_pins)
    modules = {}
    for name in used:
        found = read_netlist(paths[name])
        if DESIGNS[name] not in found:
            raise CheckError(f"{paths[name]} holds no module {DESIGNS[name]}")
        modules[DESIGNS[name]] = found[DESIGNS[name]]
    design = modules[DESIGNS[level]]
    children = {name: module for name, module in modules.items() if module is not design}
    for module in modules.values():
        connect(module, directions, children)
        module.scan_outputs = set(module.bits("scan_out_o")) if "scan_out_o" in module.direction else set()
    lines.append(f"scan shift of {design.name}, {args.simulator}, netlists: " + ", ".join(paths[name] for name in used))

    width = len(design.bits("scan_in_i")) if "scan_in_i" in design.direction else 0
    if width != chains or len(design.bits("scan_out_o")) != chains:
        raise CheckError(f"{design.name} has {width} scan inputs, the package gives {chains} chains")

    # TRACE
    cache = {}
    covered = {}
    results = []
    faults = {}
    ring_chain = chains - 1 if level == "top" else None
    for chain in range(chains):
        result = trace(design, f"scan_in_i[{chain}]", children, cache, covered)
        results.append(result)
        faults[chain] = []
        if result.fault:
            faults[chain].append(result.fault)
            continue
        faults[chain] += route_faults(level, chain, result, sizes)
        clock = "ring_clk_i" if chain == ring_chain else "clk_i"
        wrong = sorted(seen for seen in chain_clocks(result, children) if seen != clock)
        if wrong:
            faults[chain].append(f"holds flops clocked from {', '.join(wrong)}, not {clock}")

    # FLOPS ON NO CHAIN
    outside = []
    for module in modules.values():
        on_chain = covered.get(module.name, set())
        for index, instance in enumerate(module.instances):
            if SEQUENTIAL_CELL.match(instance.cell) and index not in on_chain:
                outside.append(f"{module.name}/{instance.name} ({instance.cell})")
    total = sum(result.flops for result in results if not result.fault)

    # SIMULATE
    # A chain that could not be traced is shifted for as long as the longest traced one, to show what it does.
    traced = [result.flops for result in results if not result.fault]
    fallback = max(traced) if traced else 2 * sequential_count(design, children) // chains
    lengths = {chain: (results[chain].flops if not results[chain].fault else fallback) for chain in range(chains)}
    core = [chain for chain in range(chains) if chain != ring_chain]
    phases = [("core", core)] + ([("ring", [ring_chain])] if ring_chain is not None else [])
    rows, spans = schedule(chains, phases, lengths)
    netlists = [paths[name] for name in used]
    outputs, build_time, sim_time = simulate(args, level, design, netlists, cells, memories, chains, rows, args.work)
    lines.append(f"{len(rows)} shift cycles at 10 ns, build {build_time:.0f} s, simulation {sim_time:.0f} s")

    # COMPARE
    lines.append("")
    lines.append("chain  flops  polarity  result")
    failed = 0
    for chain in range(chains):
        result = results[chain]
        if not result.fault:
            mismatches, unknown, first = compare(chain, spans[chain], rows, outputs, result.flops, result.inverted)
            if mismatches:
                text = f"{mismatches} of {spans[chain][1] - spans[chain][0] - result.flops} bits differ from cycle {first}"
                if unknown:
                    text += f", {unknown} unknown"
                faults[chain].append(text)
        if faults[chain]:
            shift = observed_shift(chain, spans[chain], rows, outputs)
            if shift is None:
                faults[chain].append("the output follows the input at no delay")
            else:
                polarity = "inverted" if shift[1] else "true"
                faults[chain].append(f"the output follows the input {shift[0]} cycles later, {polarity}")
        flops = "-" if result.fault else str(result.flops)
        polarity = "-" if result.fault else ("inverted" if result.inverted else "true")
        verdict = "FAIL  " + "; ".join(faults[chain]) if faults[chain] else "PASS"
        lines.append(f"{chain:5d}  {flops:>5}  {polarity:8}  {verdict}")
        failed += bool(faults[chain])

    lines.append("")
    lines.append(f"{total} flops on {chains - failed} passing chains of {chains}")
    if outside:
        lines.append(f"FAIL  {len(outside)} flops on no chain, for example " + ", ".join(outside[:5]))
    return failed == 0 and not outside


if __name__ == "__main__":
    sys.exit(main())
