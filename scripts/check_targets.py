import re
import sys

import odb

# TARGETS
# Utilisation counts standard cells, taps and macros over the core area.
LEVELS = {
    "lane": {
        "design": "eq_lane",
        "utilisation_pct": 54.0,
        "top_layer": "M5",
        "sides": [
            (r"^(stream|result|accum|coef|status)_west_", "west", "M4"),
            (r"^(stream|result|accum|coef|status)_east_", "east", "M4"),
            (r"^(clk_i|rst_ni|scan_en_i|scan_in_i|scan_out_o)\b", "north", "M5"),
        ],
        "paired": True,
    },
    "estimator": {
        "design": "eq_estimator",
        "utilisation_pct": 52.0,
        "top_layer": "M5",
        "sides": [
            (r"^(accum_|coef_|refresh_done_o|commit_i)", "south", None),
            (r"^(cfg_|clk_i|rst_ni|scan_en_i|scan_in_i|scan_out_o)", "west", None),
        ],
        "paired": False,
    },
    "top": {
        "design": "eq_top",
        "utilisation_pct": None,
        "top_layer": "M7",
        "top_supply_layer": "M9",
        "sides": [
            (r"^fft_", "west", None),
            (r"^cr_", "east", None),
            (r"^(clk_i|rst_ni|frame_sync_i|ring_|scan_|test_mode_i)", "north", None),
        ],
        "paired": False,
        "channel_um": 12.0,
    },
}

SLVT_LIMIT_PCT = 32.0
CHAIN_LIMIT = 1200
FLUSH_UM = 0.3
PIN_CHANNEL_UM = 2.0
FACING_UM = 20.0
# A placed design sits below its target, because repair and the clock tree still add cells.
PLACED_WINDOW = 0.8
FINAL_TOLERANCE_PCT = 2.0
SYNCHRONISER_FIRST_STAGE = re.compile(r"first_q")
BUFFER_INPUTS = ("A",)
CLOCK_GATE_INPUT = "CLK"


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, faults, summary):
        if faults:
            self.failed += 1
            print(f"FAIL  {name}: {len(faults)} faults")
            for fault in faults[:20]:
                print(f"        {fault}")
            if len(faults) > 20:
                print(f"        and {len(faults) - 20} more")
        else:
            self.passed += 1
            print(f"PASS  {name}: {summary}")


# FLOW SETTINGS
def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name.strip())
    if not match:
        raise ValueError(f"'{name}' is not a metal layer")
    return int(match.group(1))


def check_settings(report, target, settings):
    faults = []
    highest = layer_number(target["top_layer"])
    for key in ("signal_layers", "clock_layers"):
        if key not in settings:
            faults.append(f"the flow's setup has no {key}")
            continue
        layers = settings[key].split("-")
        top = max(layer_number(layer) for layer in layers)
        if top > highest:
            faults.append(f"{key} {settings[key]} reaches above {target['top_layer']}")
    report.check("routing_layers", faults, f"signal and clock layers end at or below {target['top_layer']}")


# FUNCTIONS
def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def master_area(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def inst_box(inst):
    box = inst.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def driver_of(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm, None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return None, iterm
    return None, None


def trace_back(net, limit=64):
    """The input port that drives a net through buffers, inverters and clock gates, or None."""
    for _ in range(limit):
        if net is None:
            return None
        bterm, iterm = driver_of(net)
        if bterm is not None:
            return bterm.getName()
        if iterm is None:
            return None
        inst = iterm.getInst()
        source = None
        for pin in (CLOCK_GATE_INPUT,) + BUFFER_INPUTS:
            candidate = inst.findITerm(pin)
            if candidate is not None:
                source = candidate
                break
        if source is None:
            return None
        net = source.getNet()
    return None


# UTILISATION
def check_utilisation(report, block, target, stage):
    if target["utilisation_pct"] is None:
        return
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER" or master.getName().startswith("DECAP"):
            continue
        used += master_area(block, inst.getMaster())
    percent = 100.0 * used / core_area
    goal = target["utilisation_pct"]
    if stage == "final":
        low, high = goal - FINAL_TOLERANCE_PCT, goal + FINAL_TOLERANCE_PCT
    else:
        low, high = goal * PLACED_WINDOW, goal
    faults = []
    if not low <= percent <= high:
        faults.append(f"utilisation {percent:.1f}% lies outside {low:.1f}% to {high:.1f}% for a {stage} design (target {goal:.0f}%)")
    report.check("utilisation", faults, f"{percent:.1f}% of {core_area:.0f} um2, within {low:.1f}% to {high:.1f}%")


# THRESHOLD VOLTAGE
# The share counts logic cells only: fillers, taps and decaps carry no function.
def check_slvt(report, block):
    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or master.getType() == "CORE_SPACER" or name.startswith(("TAPCELL", "DECAP", "FILLER")):
            continue
        cells += 1
        if name.endswith("_SL"):
            slvt += 1
    faults = []
    if not cells:
        faults.append("no logic cells to count")
        percent = 0.0
    else:
        percent = 100.0 * slvt / cells
        if percent > SLVT_LIMIT_PCT:
            faults.append(f"SLVT cells are {percent:.1f}% of {cells}, over {SLVT_LIMIT_PCT:.0f}%")
    report.check("slvt", faults, f"{slvt} of {cells} cells SLVT ({percent:.1f}%)")


# MACROS
def pin_side(master):
    """The master's edge that holds its signal pins, in its own frame."""
    sides = set()
    width, height = master.getWidth(), master.getHeight()
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                distances = {
                    "west": box.xMin(),
                    "east": width - box.xMax(),
                    "south": box.yMin(),
                    "north": height - box.yMax(),
                }
                sides.add(min(distances, key=distances.get))
    return sides


def oriented_side(side, orientation):
    flip_x = {"west": "east", "east": "west"}
    flip_y = {"south": "north", "north": "south"}
    if orientation in ("MY", "R180"):
        side = flip_x.get(side, side)
    if orientation in ("MX", "R180"):
        side = flip_y.get(side, side)
    return side


def facing_gap(box, side, other):
    """Gap from the given side of box to other, or None when other is not in front of that side."""
    x0, y0, x1, y1 = box
    ox0, oy0, ox1, oy1 = other
    if side in ("west", "east"):
        if oy1 <= y0 or oy0 >= y1:
            return None
        return x0 - ox1 if side == "west" else ox0 - x1
    if ox1 <= x0 or ox0 >= x1:
        return None
    return y0 - oy1 if side == "south" else oy0 - y1


def opposite(side):
    return {"west": "east", "east": "west", "south": "north", "north": "south"}[side]


def check_macros(report, block, target, stage):
    core = block.getCoreArea()
    core_box = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
    unit = block.getDbUnitsPerMicron()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if target["design"] == "eq_top":
        macros = [inst for inst in macros if not inst.getMaster().getName().startswith("eq_")]

    orientation_faults = []
    keepout_faults = []
    sides = {}
    for inst in macros:
        name = inst.getName()
        orientation = inst.getOrient()
        if orientation not in ("R0", "MY", "MX", "R180"):
            orientation_faults.append(f"{name} is turned to {orientation}, which takes its pins off their tracks")
            continue
        master_sides = pin_side(inst.getMaster())
        if len(master_sides) != 1:
            orientation_faults.append(f"{name} has signal pins on {sorted(master_sides)}, not on one edge")
            continue
        side = oriented_side(master_sides.pop(), orientation)
        sides[name] = side
        box = inst_box(inst)
        edges = {
            "west": box[0] - core_box[0],
            "east": core_box[2] - box[2],
            "south": box[1] - core_box[1],
            "north": core_box[3] - box[3],
        }
        if min(edges.values()) > FLUSH_UM * unit:
            keepout_faults.append(f"{name} is {min(edges.values()) / unit:.2f} um from the nearest core edge, not flush")
        if edges[side] < PIN_CHANNEL_UM * unit:
            orientation_faults.append(f"{name} faces its pins ({side}) to the core edge, {edges[side] / unit:.2f} um away")

    for inst in macros:
        name = inst.getName()
        if name not in sides:
            continue
        side = sides[name]
        ahead = []
        for other in macros:
            if other is inst or other.getName() not in sides:
                continue
            gap = facing_gap(inst_box(inst), side, inst_box(other))
            if gap is not None and 0 <= gap <= FACING_UM * unit:
                ahead.append((gap, other.getName()))
        if not ahead:
            continue
        gap, nearest = min(ahead)
        if sides[nearest] != opposite(side):
            orientation_faults.append(f"{name} faces its pins ({side}) to the back of {nearest}, {gap / unit:.2f} um away")
        elif gap < PIN_CHANNEL_UM * unit:
            keepout_faults.append(f"{name} and {nearest} face their pins across only {gap / unit:.2f} um")

    # Rows are cut around every macro, so no cell can be legalised under one.
    for row in block.getRows():
        box = row.getBBox()
        for macro in macros:
            x0, y0, x1, y1 = inst_box(macro)
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                keepout_faults.append(f"row {row.getName()} runs under {macro.getName()}")

    # Before legalisation the placer may still leave cells over a macro.
    if stage == "final":
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                continue
            x, y = inst.getLocation()
            x += inst.getMaster().getWidth() // 2
            y += inst.getMaster().getHeight() // 2
            for macro in macros:
                x0, y0, x1, y1 = inst_box(macro)
                if x0 < x < x1 and y0 < y < y1:
                    keepout_faults.append(f"{inst.getName()} is placed inside {macro.getName()}")
                    break

    report.check("macro_orientation", orientation_faults, f"{len(macros)} macros, pins on one edge each, facing logic or each other")
    report.check("keepouts", keepout_faults, "macros flush with the core, rows cut around them, pin channels open")


# PARTITION CHANNELS
def check_channels(report, block, target):
    if "channel_um" not in target:
        return
    unit = block.getDbUnitsPerMicron()
    partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() in ("eq_lane", "eq_estimator")]
    faults = []
    if not partitions:
        faults.append("no partition instance is placed")
    for inst in partitions:
        gaps = [facing_gap(inst_box(inst), "east", inst_box(other)) for other in partitions if other is not inst]
        gaps = [gap for gap in gaps if gap is not None and gap >= 0]
        if gaps and min(gaps) > target["channel_um"] * unit:
            faults.append(f"{inst.getName()} has a {min(gaps) / unit:.1f} um channel to its eastern neighbour")
    report.check("channels", faults, f"{len(partitions)} partitions, channels at most {target['channel_um']:.0f} um")


# PINS
def pin_edge(block, bpin):
    die = block.getDieArea()
    edges = set()
    for box in bpin.getBoxes():
        if box.xMin() <= die.xMin():
            edges.add("west")
        if box.xMax() >= die.xMax():
            edges.add("east")
        if box.yMin() <= die.yMin():
            edges.add("south")
        if box.yMax() >= die.yMax():
            edges.add("north")
    return edges


def pin_layers(bpin):
    return {box.getTechLayer().getName() for box in bpin.getBoxes()}


def pin_y(bpin):
    box = bpin.getBoxes()[0]
    return (box.yMin() + box.yMax()) // 2


PAIRS = [
    (r"result_east_o\[(\d+)\]", lambda bit: f"result_west_i[{bit - 40}]" if bit >= 40 and bit < 160 else None),
    (r"stream_east_o\[(\d+)\]", lambda bit: f"stream_west_i[{bit}]"),
    (r"accum_east_o\[(\d+)\]", lambda bit: f"accum_west_i[{bit}]"),
    (r"coef_west_o\[(\d+)\]", lambda bit: f"coef_east_i[{bit}]"),
    (r"status_west_o\[(\d+)\]", lambda bit: f"status_east_i[{bit}]"),
    (r"accum_east_valid_o", lambda bit: "accum_west_valid_i"),
    (r"accum_west_ready_o", lambda bit: "accum_east_ready_i"),
    (r"coef_west_valid_o", lambda bit: "coef_east_valid_i"),
]


def check_pins(report, block, target):
    highest = layer_number(target["top_layer"])
    faults = []
    bpins = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = list(bterm.getBPins())
        if not pins:
            faults.append(f"{name} has no pin")
            continue
        bpins[name] = pins[0]
        rule = next((rule for rule in target["sides"] if re.search(rule[0], name)), None)
        if rule is None:
            faults.append(f"{name} has no side in the floorplan targets")
            continue
        _, side, layer = rule
        edges = pin_edge(block, pins[0])
        if side not in edges:
            faults.append(f"{name} is on {sorted(edges) or 'no edge'}, not {side}")
        layers = pin_layers(pins[0])
        if layer is not None and layers != {layer}:
            faults.append(f"{name} is on {sorted(layers)}, not {layer}")
        if any(layer_number(found) > highest for found in layers):
            faults.append(f"{name} is on {sorted(layers)}, above {target['top_layer']}")

    if target["paired"]:
        for name, bpin in bpins.items():
            for pattern, partner_of in PAIRS:
                match = re.fullmatch(pattern, name)
                if not match:
                    continue
                partner = partner_of(int(match.group(1)) if match.groups() else 0)
                if partner is None:
                    break
                if partner not in bpins:
                    faults.append(f"{name} has no partner {partner}")
                elif pin_y(bpin) != pin_y(bpins[partner]):
                    faults.append(f"{name} and {partner} join across the channel but lie at different heights")
                break

    report.check("pin_sides", faults, f"{len(bpins)} pins on their edges and layers")


# SUPPLY LAYERS
def check_supply_layers(report, block, target):
    highest = layer_number(target.get("top_supply_layer", target["top_layer"]))
    faults = []
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING" and layer_number(layer.getName()) > highest:
                    faults.append(f"{net.getName()} has a wire on {layer.getName()}")
                    break
    report.check("supply_layers", sorted(set(faults)), f"the grid stays at or below M{highest}")


# SCAN
def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def is_clock_gate(inst):
    return inst.getMaster().getName().startswith("ICG")


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def next_stage(net, visited):
    """The scan input or output port that a net feeds, through buffers."""
    pending = [net]
    while pending:
        current = pending.pop()
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out_o"):
                return ("port", bterm.getName())
        for iterm in loads(current):
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if is_scan_flop(inst) and pin == "SI":
                return ("flop", inst)
            # A chain of a hardened partition continues at the same index of its scan output.
            through = re.fullmatch(r"scan_in_i\[(\d+)\]", pin)
            if inst.getMaster().isBlock() and through and f"{inst.getName()}/{pin}" not in visited:
                visited.add(f"{inst.getName()}/{pin}")
                output = inst.findITerm(f"scan_out_o[{through.group(1)}]")
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
                continue
            if pin in BUFFER_INPUTS and inst.getMaster().getName().startswith(("BUF", "HB", "INV")) and inst.getName() not in visited:
                visited.add(inst.getName())
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
    return None


def flop_output(inst):
    for pin in ("QN", "Q"):
        iterm = inst.findITerm(pin)
        if iterm is not None and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def check_scan(report, block):
    chains = []
    chain_faults = []
    domain_faults = []
    on_chain = set()
    for bterm in block.getBTerms():
        match = re.fullmatch(r"scan_in_i\[(\d+)\]", bterm.getName())
        if match:
            chains.append((int(match.group(1)), bterm))
    if not chains:
        chain_faults.append("the design has no scan_in_i port")
    for index, bterm in sorted(chains):
        net = bterm.getNet()
        flops = []
        end = None
        visited = set()
        while net is not None:
            stage = next_stage(net, visited)
            if stage is None:
                break
            kind, value = stage
            if kind == "port":
                end = value
                break
            if value.getName() in on_chain:
                chain_faults.append(f"chain {index} reaches {value.getName()} a second time")
                break
            on_chain.add(value.getName())
            flops.append(value)
            net = flop_output(value)
        if end != f"scan_out_o[{index}]":
            chain_faults.append(f"chain {index} from scan_in_i[{index}] ends at {end or 'no scan output'} after {len(flops)} flops")
        if len(flops) > CHAIN_LIMIT:
            chain_faults.append(f"chain {index} holds {len(flops)} flops, over {CHAIN_LIMIT}")
        if flops and SYNCHRONISER_FIRST_STAGE.search(flops[-1].getName()):
            chain_faults.append(f"chain {index} ends on the synchroniser stage {flops[-1].getName()}")
        clocks = {trace_back(flop.findITerm("CLK").getNet()) for flop in flops}
        if len(clocks) > 1:
            domain_faults.append(f"chain {index} mixes the clocks {sorted(str(clock) for clock in clocks)}")
        if None in clocks:
            domain_faults.append(f"chain {index} has a flop whose clock reaches no port")
        print(f"      chain {index}: {len(flops)} flops on {sorted(str(clock) for clock in clocks)}")

    scan_flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
    missing = [inst.getName() for inst in scan_flops if inst.getName() not in on_chain]
    if missing:
        chain_faults.append(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"DFF|DHL|DLL", inst.getMaster().getName())]
    if plain:
        chain_faults.append(f"{len(plain)} flops have no scan input, such as {plain[0]}")

    enable_faults = []
    for inst in block.getInsts():
        if not (is_scan_flop(inst) or is_clock_gate(inst)):
            continue
        pin = inst.findITerm("SE")
        source = trace_back(pin.getNet()) if pin is not None else None
        if source != "scan_en_i":
            kind = "clock gate" if is_clock_gate(inst) else "scan flop"
            enable_faults.append(f"{kind} {inst.getName()} takes its test enable from {source or 'no port'}")

    report.check("scan_chains", chain_faults, f"{len(chains)} chains, {len(on_chain)} flops, none over {CHAIN_LIMIT}")
    report.check("scan_domains", domain_faults, "every chain on one clock")
    report.check("scan_enables", enable_faults, "every scan flop and clock gate takes scan_en_i")


# MAIN
def main(arguments):
    if len(arguments) not in (2, 3, 4) or arguments[0] not in LEVELS:
        print("usage: check_targets.py lane|estimator|top DATABASE [SETUP] [placed|final]")
        return 2
    level, database = arguments[0], arguments[1]
    setup = arguments[2] if len(arguments) > 2 else f"flow/{level}/setup.tcl"
    stage = arguments[3] if len(arguments) > 3 else ("final" if "final" in database else "placed")
    target = LEVELS[level]
    report = Report()

    try:
        settings = read_settings(setup)
    except OSError as error:
        print(f"FAIL  settings: {error}")
        report.failed += 1
        settings = None
    if settings is not None:
        check_settings(report, target, settings)

    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, database)
    except Exception as error:
        print(f"FAIL  database: {database} cannot be read: {error}")
        report.failed += 1
        db = None
    block = db.getChip().getBlock() if db is not None and db.getChip() is not None else None
    if block is None:
        if db is not None:
            print(f"FAIL  database: {database} holds no block")
            report.failed += 1
    else:
        if block.getName() != target["design"]:
            print(f"FAIL  design: {database} holds {block.getName()}, not {target['design']}")
            report.failed += 1
        check_utilisation(report, block, target, stage)
        check_slvt(report, block)
        check_macros(report, block, target, stage)
        check_channels(report, block, target)
        check_pins(report, block, target)
        check_supply_layers(report, block, target)
        check_scan(report, block)

    print(f"targets {level}: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


sys.exit(main(sys.argv[1:]))
