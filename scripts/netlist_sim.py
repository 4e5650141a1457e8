import glob
import os
import re
import subprocess

# KIT
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
VT_FLAVOURS = ("L", "R", "SL")
MEMORY_MODELS = "rtl/models"

# Yosys leaves out the clock-gate cells, which have no function in Liberty.
# The enable latch is open while CLK is low, so the gate passes whole pulses only.
# Every drive of the kit's gate has the same function; the top's port gates are ICGx4.
CLOCK_GATE_DRIVES = ("x1", "x2", "x2p67DC", "x3", "x4", "x4DC", "x5", "x5p33DC", "x6p67DC", "x8DC")
CLOCK_GATE_MODELS = """
module ICG{drive}_ASAP7_75t_{vt} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""

BUFFER_CELL = re.compile(r"^(BUF|HB\d)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")
SCAN_FLOP_CELL = re.compile(r"^SDF")
CLOCK_GATE_CELL = re.compile(r"^ICG")
SEQUENTIAL_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")


class CheckError(Exception):
    pass


def need_file(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"missing {what}: {path}")
    if os.path.getsize(path) == 0:
        raise CheckError(f"empty {what}: {path}")


# TOOLS
def run(command, log_path, timeout, cwd=None, strict=False):
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except FileNotFoundError:
            raise CheckError(f"tool not found: {command[0]}")
        except subprocess.TimeoutExpired:
            raise CheckError(f"time-out after {timeout} s: {command[0]} (log {log_path})")
    if result.returncode != 0:
        raise CheckError(f"{os.path.basename(command[0])} exited with {result.returncode} (log {log_path})")
    if strict:
        with open(log_path) as log:
            next(log)
            warnings = [line.strip() for line in log if re.search(r"warning", line, re.I)]
        if warnings:
            raise CheckError(f"{len(warnings)} warnings from {os.path.basename(command[0])}, the first: {warnings[0]}")


# Lines that the simulators add around a testbench's own output.
SIMULATOR_LINE = re.compile(r"^(- |.*\$finish called at )")


def simulation_lines(log_path):
    """The testbench's own lines of a simulation log, without those of the simulator."""
    lines = []
    with open(log_path) as log:
        next(log)
        for line in log:
            if SIMULATOR_LINE.match(line):
                continue
            lines.append(line.rstrip("\n"))
    return lines


def liberty_files(flow_home):
    lib_dir = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = []
    for vt in VT_FLAVOURS:
        for group in LIBERTY_GROUPS:
            pattern = os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}VT_SS_nldm_*.lib*")
            matches = sorted(glob.glob(pattern))
            if len(matches) != 1:
                raise CheckError(f"expected one Liberty file for {pattern}, found {len(matches)}")
            files.append(matches[0])
    return files


def cell_models(flow_home, work, yosys, timeout):
    """Writes Verilog models of the kit's SS cells and returns the file and the pin directions."""
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in liberty_files(flow_home))
    script += "write_verilog -noattr cells.v\n"
    with open(os.path.join(work, "cells.ys"), "w") as handle:
        handle.write(script)
    run([yosys, "-q", "-s", "cells.ys"], os.path.join(work, "cells.log"), timeout, cwd=work)

    with open(os.path.join(work, "cells.v"), "a") as handle:
        for vt in VT_FLAVOURS:
            for drive in CLOCK_GATE_DRIVES:
                handle.write(CLOCK_GATE_MODELS.format(vt=vt, drive=drive))

    directions = {}
    current = None
    with open(os.path.join(work, "cells.v")) as handle:
        for line in handle:
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                current = directions.setdefault(match.group(1), {})
                for direction, pin in re.findall(r"(input|output)\s+(\w+)", line):
                    current[pin] = direction
                continue
            match = re.match(r"\s*(input|output)\s+(\w+)\s*;", line)
            if match and current is not None:
                current[match.group(2)] = match.group(1)
    for required in ("SDFHx1_ASAP7_75t_R", "BUFx2_ASAP7_75t_R", "ICGx1_ASAP7_75t_R"):
        if required not in directions:
            raise CheckError(f"the cell models lack {required}")
    return os.path.join(work, "cells.v"), directions


def memory_models(root):
    models = sorted(glob.glob(os.path.join(root, MEMORY_MODELS, "*.sv")))
    if not models:
        raise CheckError(f"no memory models in {MEMORY_MODELS}")
    directions = {}
    for path in models:
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"module\s+(\w+)", text)
        if not match:
            raise CheckError(f"no module in {path}")
        pins = directions.setdefault(match.group(1), {})
        for direction, name in re.findall(r"\b(input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", text):
            pins[name] = direction
    return models, directions


# NETLIST
TOKEN = re.compile(
    r"\s*(?:"
    r"(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|\\(?P<escaped>\S+)"
    r"|(?P<number>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>\S))",
    re.S,
)


def tokens(text):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind == "comment":
            continue
        yield kind, match.group(kind)


def constant_bits(literal):
    width, _, body = literal.partition("'")
    base = body[0].lower()
    digits = body[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return ["1'b" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.loads = None
        self.drivers = None

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.direction.get(port) == direction for bit in self.bits(port)]


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Parser:
    def __init__(self, text):
        self.stream = tokens(text)
        self.look = None
        self.advance()

    def advance(self):
        self.look = next(self.stream, None)

    def take(self, value=None):
        token = self.look
        if token is None:
            raise CheckError("netlist ends early")
        if value is not None and token[1] != value:
            raise CheckError(f"netlist: expected '{value}', found '{token[1]}'")
        self.advance()
        return token

    def skip_to(self, value):
        while self.look is not None and self.look[1] != value:
            self.advance()
        self.take(value)

    def expression(self, module):
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            return constant_bits(value) if "'" in value else constant_bits(f"32'd{value}")
        if kind not in ("name", "escaped"):
            raise CheckError(f"netlist: unexpected '{value}' in an expression of {module.name}")
        if self.look is not None and self.look[1] == "[":
            self.take("[")
            first = int(self.take()[1])
            if self.look[1] == ":":
                self.take(":")
                second = int(self.take()[1])
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{value}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{value}[{first}]"]
        return module.bits(value)

    def declaration(self, module, keyword):
        span = None
        if self.look[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take()[1]
            if span is not None:
                module.ranges[name] = span
            if keyword in ("input", "output", "inout"):
                module.direction[name] = keyword
            if self.take()[1] == ";":
                return

    def instance(self, module, cell):
        if self.look[1] == "#":
            raise CheckError(f"netlist: parameters on an instance of {cell} in {module.name}")
        instance = Instance(cell, self.take()[1])
        self.take("(")
        while self.look[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            instance.pins[pin] = self.expression(module) if self.look[1] != ")" else []
            self.take(")")
            if self.look[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def modules(self):
        found = {}
        while self.look is not None:
            kind, value = self.take()
            if value != "module":
                raise CheckError(f"netlist: expected a module, found '{value}'")
            module = Module(self.take()[1])
            if self.look[1] == "(":
                self.take("(")
                while self.look[1] != ")":
                    token = self.take()[1]
                    if token != ",":
                        module.ports.append(token)
                self.take(")")
            self.take(";")
            while True:
                kind, value = self.take()
                if value == "endmodule":
                    break
                if value in ("input", "output", "inout", "wire"):
                    self.declaration(module, value)
                elif value == "assign":
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    self.take(";")
                    if len(left) != len(right):
                        raise CheckError(f"netlist: assign of unequal widths in {module.name}")
                    module.assigns += list(zip(left, right))
                elif kind in ("name", "escaped"):
                    self.instance(module, value)
                else:
                    raise CheckError(f"netlist: cannot read '{value}' in {module.name}")
            found[module.name] = module
        return found


def read_netlist(path):
    need_file(path, "netlist")
    with open(path) as handle:
        text = handle.read()
    modules = Parser(text).modules()
    if not modules:
        raise CheckError(f"no module in {path}")
    return modules


def pin_bits(pin, connected, child):
    """Names the bits of a pin, most significant first, as the child module declares them."""
    if child is not None and pin in child.ranges:
        names = child.bits(pin)
        if len(names) != len(connected):
            raise CheckError(f"pin {pin} of {child.name} has {len(names)} bits, {len(connected)} connected")
        return names
    if len(connected) == 1:
        return [pin]
    return [f"{pin}[{index}]" for index in range(len(connected) - 1, -1, -1)]


def connect(module, directions, children):
    """Builds the load and driver maps of a module's nets."""
    loads = {}
    drivers = {}
    for bit in module.port_bits("input"):
        drivers[bit] = ("port", bit)
    for index, instance in enumerate(module.instances):
        child = children.get(instance.cell)
        cell_pins = directions.get(instance.cell)
        if child is None and cell_pins is None:
            raise CheckError(f"no model or netlist for {instance.cell} ({instance.name} in {module.name})")
        for pin, connected in instance.pins.items():
            for name, net in zip(pin_bits(pin, connected, child), connected):
                if child is not None:
                    direction = child.direction.get(name.split("[")[0])
                else:
                    direction = cell_pins.get(name.split("[")[0])
                if direction is None:
                    raise CheckError(f"{instance.cell} has no pin {name} ({instance.name} in {module.name})")
                if net.startswith("1'b"):
                    continue
                if direction == "output":
                    if net in drivers:
                        raise CheckError(f"net {net} of {module.name} has two drivers")
                    drivers[net] = (index, name)
                else:
                    loads.setdefault(net, []).append((index, name))
    for left, right in module.assigns:
        loads.setdefault(right, []).append(("assign", left))
        drivers[left] = ("assign", right)
    module.loads = loads
    module.drivers = drivers


def pin_net(instance, pin):
    connected = instance.pins.get(pin)
    if not connected:
        return None
    return connected[0]


# LEVELS
def package_sizes(root):
    path = os.path.join(root, "rtl", "common", "eq_pkg.sv")
    need_file(path, "package")
    with open(path) as handle:
        text = handle.read()
    sizes = {}
    for name in ("SUBCARRIERS", "LANE_SCAN_CHAINS", "ESTIMATOR_SCAN_CHAINS", "TOP_CORE_SCAN_CHAINS",
                 "TOP_RING_SCAN_CHAINS"):
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
        if not match:
            raise CheckError(f"eq_pkg has no plain value for {name}")
        sizes[name] = int(match.group(1))
    sizes["SCAN_CHAINS"] = (sizes["SUBCARRIERS"] * sizes["LANE_SCAN_CHAINS"] + sizes["ESTIMATOR_SCAN_CHAINS"]
                            + sizes["TOP_CORE_SCAN_CHAINS"] + sizes["TOP_RING_SCAN_CHAINS"])
    return sizes
