import argparse
import os
import re
import sys
from collections import defaultdict

import odb

DESIGNS = {"lane": "eq_lane", "estimator": "eq_estimator", "top": "eq_top"}
LEVEL_TITLES = {"lane": "Lane", "estimator": "Estimator", "top": "Top"}
BUFFER_MASTERS = re.compile(r"^(BUF|HB|INV|CKINV)")
TIE_MASTERS = re.compile(r"^TIE")
PARTITIONS = ("eq_lane", "eq_estimator")
ONWARD_GATES = 4
SKIPPED = re.compile(r"^(u_\w+/)?(clk_i|ring_clk_i)$")
SCAN_OUTPUT = re.compile(r"^(u_\w+/)?scan_out_o\[\d+\]$")


def row(bus, label, *terminals, names=None):
    return {"bus": bus, "label": label, "terminals": [re.compile(pattern) for pattern in terminals],
            "names": re.compile(names) if names else None}


# BUSES
# A bit is the set of nets that buffers and inverters join. A row takes the bits whose terminals (block
# pins, and at the top partition pins as instance/pin) each match one of its patterns, with every
# pattern matched. A bit between two of the top's stations has no terminal. Synthesis names its net
# and its register after the top's signal, so the row takes it by those names. The wire of a bit
# also counts the gates that it alone feeds, up to a register: a station's reset gate stands at the
# pin, and the crossing is the net behind it.
FEEDTHROUGH = ("stream", "result", "accumulation", "accumulation ready", "coefficient", "status")

LANE_ROWS = [
    row("stream", "stream_west_i", r"^stream_west_i\[\d+\]$"),
    row("stream", "stream_east_o", r"^stream_east_o\[\d+\]$"),
    row("result", "result_west_i", r"^result_west_i\[\d+\]$"),
    row("result", "result_east_o", r"^result_east_o\[\d+\]$"),
    row("accumulation", "accum_west_i, accum_west_valid_i", r"^accum_west_(i\[\d+\]|valid_i)$"),
    row("accumulation", "accum_east_o, accum_east_valid_o", r"^accum_east_(o\[\d+\]|valid_o)$"),
    row("accumulation ready", "accum_west_ready_o", r"^accum_west_ready_o$"),
    row("accumulation ready", "accum_east_ready_i", r"^accum_east_ready_i$"),
    row("coefficient", "coef_east_i, coef_east_valid_i", r"^coef_east_(i\[\d+\]|valid_i)$"),
    row("coefficient", "coef_west_o, coef_west_valid_o", r"^coef_west_(o\[\d+\]|valid_o)$"),
    row("status", "status_east_i", r"^status_east_i\[\d+\]$"),
    row("status", "status_west_o", r"^status_west_o\[\d+\]$"),
    row("reset", "rst_ni", r"^rst_ni$"),
    row("scan", "scan_en_i", r"^scan_en_i$"),
    row("scan", "scan_in_i", r"^scan_in_i\[\d+\]$"),
    row("scan", "scan_out_o", r"^scan_out_o\[\d+\]$"),
]

ESTIMATOR_ROWS = [
    row("accumulation", "accum_i, accum_valid_i", r"^accum_(i\[\d+\]|valid_i)$"),
    row("accumulation ready", "accum_ready_o", r"^accum_ready_o$"),
    row("coefficient", "coef_o, coef_valid_o", r"^coef_(o\[\d+\]|valid_o)$"),
    row("commit", "commit_i", r"^commit_i$"),
    row("commit", "refresh_done_o", r"^refresh_done_o$"),
    row("register bus", "cfg_valid_i, cfg_write_i, cfg_addr_i, cfg_wdata_i",
        r"^cfg_(valid_i|write_i|addr_i\[\d+\]|wdata_i\[\d+\])$"),
    row("register bus", "cfg_ack_o, cfg_rdata_o", r"^cfg_(ack_o|rdata_o\[\d+\])$"),
    row("reset", "rst_ni", r"^rst_ni$"),
    row("scan", "scan_en_i", r"^scan_en_i$"),
    row("scan", "scan_in_i", r"^scan_in_i\[\d+\]$"),
    row("scan", "scan_out_o", r"^scan_out_o\[\d+\]$"),
]

TOP_ROWS = [
    # top ports
    row("stream", "fft_bins_i, fft_valid_i", r"^fft_(bins_i\[\d+\]|valid_i)$"),
    row("stream", "frame_sync_i", r"^frame_sync_i$"),
    row("result", "cr_data_o, cr_valid_o", r"^cr_(data_o\[\d+\]|valid_o)$"),
    row("status", "cr_status_i", r"^cr_status_i\[\d+\]$"),
    row("status", "fft_align_o", r"^fft_align_o\[\d+\]$"),
    row("register ring", "ring_data_i, ring_valid_i", r"^ring_(data_i\[\d+\]|valid_i)$"),
    row("register ring", "ring_data_o, ring_valid_o", r"^ring_(data_o\[\d+\]|valid_o)$"),
    row("reset", "rst_ni", r"^rst_ni$"),
    row("reset", "ring_rst_ni", r"^ring_rst_ni$"),
    row("scan", "scan_en_i", r"^(u_\w+/)?scan_en_i$"),
    row("scan", "test_mode_i", r"^test_mode_i$"),
    row("scan", "scan_in_i", r"^(u_\w+/)?scan_in_i\[\d+\]$"),
    row("scan", "scan_out_o", r"^(u_\w+/)?scan_out_o\[\d+\]$"),
    # partition pins
    row("stream", "west station to lane 0", r"^u_lane_0/stream_west_i\[\d+\]$"),
    row("stream", "lane to lane", r"^u_lane_\d/stream_east_o\[\d+\]$", r"^u_lane_\d/stream_west_i\[\d+\]$"),
    row("result", "lane to lane", r"^u_lane_\d/result_east_o\[\d+\]$", r"^u_lane_\d/result_west_i\[\d+\]$"),
    row("result", "lane 3 to east station", r"^u_lane_3/result_east_o\[\d+\]$"),
    row("accumulation", "lane to lane", r"^u_lane_\d/accum_east_(o\[\d+\]|valid_o)$",
        r"^u_lane_\d/accum_west_(i\[\d+\]|valid_i)$"),
    row("accumulation", "lane 3 to first top station", r"^u_lane_3/accum_east_(o\[\d+\]|valid_o)$"),
    row("accumulation", "first to second top station", names=r"^accum_middle(\[\d+\]|_valid)(\$|$)"),
    row("accumulation", "second top station to estimator", r"^u_estimator/accum_(i\[\d+\]|valid_i)$"),
    row("accumulation ready", "lane to lane", r"^u_lane_\d/accum_west_ready_o$", r"^u_lane_\d/accum_east_ready_i$"),
    row("accumulation ready", "first top station to lane 3", r"^u_lane_3/accum_east_ready_i$"),
    row("accumulation ready", "second to first top station", names=r"^accum_middle_ready(\$|$)"),
    row("accumulation ready", "estimator to second top station", r"^u_estimator/accum_ready_o$"),
    row("coefficient", "estimator to first top station", r"^u_estimator/coef_(o\[\d+\]|valid_o)$"),
    row("coefficient", "first to second top station", names=r"^coef_middle(\[\d+\]|_valid)(\$|$)"),
    row("coefficient", "second top station to lane 3", r"^u_lane_3/coef_east_(i\[\d+\]|valid_i)$"),
    row("coefficient", "lane to lane", r"^u_lane_\d/coef_west_(o\[\d+\]|valid_o)$",
        r"^u_lane_\d/coef_east_(i\[\d+\]|valid_i)$"),
    row("status", "east station to lane 3", r"^u_lane_3/status_east_i\[\d+\]$"),
    row("status", "lane to lane", r"^u_lane_\d/status_west_o\[\d+\]$", r"^u_lane_\d/status_east_i\[\d+\]$"),
    row("status", "lane 0 to west station", r"^u_lane_0/status_west_o\[\d+\]$"),
    row("commit", "commit sequencer to estimator", r"^u_estimator/commit_i$"),
    row("commit", "estimator to commit sequencer", r"^u_estimator/refresh_done_o$"),
    row("register bus", "requests from the registers to the last station",
        names=r"^(cfg_(addr|wdata)\[\d+\]|gen_cfg_station\[\d\]\.u_cfg_station\.(valid|write)_[io])(\$|$)"),
    row("register bus", "last station to estimator", r"^u_estimator/cfg_(valid_i|write_i|addr_i\[\d+\]|wdata_i\[\d+\])$"),
    row("register bus", "estimator to last station", r"^u_estimator/cfg_(ack_o|rdata_o\[\d+\])$"),
    row("register bus", "responses from the last station to the registers",
        names=r"^(cfg_rdata\[\d+\]|gen_cfg_station\[\d\]\.u_cfg_station\.ack_[io])(\$|$)"),
    row("reset", "reset registers to lanes", r"^u_lane_\d/rst_ni$"),
    row("reset", "reset registers to estimator", r"^u_estimator/rst_ni$"),
    row("reset", "core reset register to the top's units", names=r"^u_reset\.core_q(\$|$)"),
]

ROWS = {"lane": LANE_ROWS, "estimator": ESTIMATOR_ROWS, "top": TOP_ROWS}

# PLAN
# The planned figures in the words of the bus plan and the floorplan. A measurement takes the rows of
# its level whose bus and label match.
LANE_FEEDTHROUGH = [(bus, r".") for bus in FEEDTHROUGH]
PLAN = [
    ("lane", "feedthrough pins", "M4 on the west and east edges", "pins", LANE_FEEDTHROUGH),
    ("lane", "feedthrough buses, bottom to top", "result, stream, status, coefficient, accumulation", "order",
     LANE_FEEDTHROUGH),
    ("lane", "feedthrough pin slots", "540 below the memories, one on every second M4 track", "slots",
     LANE_FEEDTHROUGH),
    ("lane", "feedthrough wire", "M4, with M5 for the vertical jogs", "wire", LANE_FEEDTHROUGH),
    ("lane", "stream crossing", "after the station at the west edge", "crossing", [("stream", r".")]),
    ("lane", "result crossing", "after the station at the west edge", "crossing", [("result", r".")]),
    ("lane", "accumulation crossing", "after the skid buffer at the west edge", "crossing", [("accumulation", r".")]),
    ("lane", "coefficient crossing", "after the station at the east edge", "crossing", [("coefficient", r".")]),
    ("lane", "status crossing", "after the station at the east edge", "crossing", [("status", r".")]),
    ("lane", "reset and scan pins", "M5 on the north edge, over the pilot buffer channel", "pins",
     [("reset", r"."), ("scan", r".")]),
    ("estimator", "accumulation, coefficient, refresh done and commit pins", "M5 on the south edge, last 118 um",
     "pins", [("accumulation", r"."), ("coefficient", r"."), ("commit", r".")]),
    ("estimator", "register bus, reset and scan pins", "M4 on the west edge, below the memories", "pins",
     [("register bus", r"."), ("reset", r"."), ("scan", r".")]),
    ("top", "FFT pins", "M4 on the west edge beside lane 0", "pins",
     [("stream", r"^fft_"), ("status", r"^fft_")]),
    ("top", "carrier recovery pins", "M4 on the east edge beside lane 3", "pins",
     [("result", r"^cr_"), ("status", r"^cr_")]),
    ("top", "ring, frame sync, reset and test pins", "M5 on the north edge, x = 40 to 175 um", "pins",
     [("register ring", r"."), ("stream", r"^frame_sync_i"), ("reset", r"^(rst_ni|ring_rst_ni)$"),
      ("scan", r"^(scan_en_i|test_mode_i)$")]),
    ("top", "lane to lane joins", "M4 across the channels", "wire", [(bus, r"^lane to lane$") for bus in FEEDTHROUGH]),
    ("top", "accumulation and coefficient hops, lane 3 to the estimator", "M6 and M7", "wire",
     [("accumulation", r"top station"), ("accumulation ready", r"top station"), ("coefficient", r"top station")]),
    ("top", "register bus", "M6 and M7", "wire", [("register bus", r".")]),
    ("top", "core reset distribution", "M6 and M7", "wire", [("reset", r"^(reset registers|core reset)")]),
]


class LayoutError(Exception):
    pass


# FUNCTIONS
def plain(name):
    return name.replace("\\", "")


def is_buffer(inst):
    master = inst.getMaster()
    return not master.isBlock() and BUFFER_MASTERS.match(master.getName()) is not None


def signal_nets(block):
    return [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]


def find_bits(block):
    """Nets joined through buffers and inverters, each group one bit."""
    parent = {}

    def find(net_id):
        while parent[net_id] != net_id:
            parent[net_id] = parent[parent[net_id]]
            net_id = parent[net_id]
        return net_id

    nets = {net.getId(): net for net in signal_nets(block)}
    for net_id in nets:
        parent[net_id] = net_id
    for inst in block.getInsts():
        if not is_buffer(inst):
            continue
        joined = [iterm.getNet().getId() for iterm in inst.getITerms()
                  if iterm.getNet() is not None and iterm.getNet().getId() in nets]
        for net_id in joined[1:]:
            parent[find(net_id)] = find(joined[0])

    groups = defaultdict(list)
    for net_id, net in nets.items():
        groups[find(net_id)].append(net)
    return list(groups.values())


def describe(bit):
    """Terminals and names of one bit, and whether a tie cell drives it or nothing loads it."""
    terminals = []
    bterms = []
    names = [plain(net.getName()) for net in bit]
    tied = False
    loaded = False
    for net in bit:
        for bterm in net.getBTerms():
            terminals.append(plain(bterm.getName()))
            bterms.append(bterm)
            if bterm.getIoType() == "OUTPUT":
                loaded = True
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster()
            partition = master.getName() in PARTITIONS
            if partition:
                terminals.append(f"{plain(inst.getName())}/{iterm.getMTerm().getName()}")
            if TIE_MASTERS.match(master.getName()):
                tied = True
            if iterm.isInputSignal():
                loaded = True
            elif iterm.isOutputSignal() and not is_buffer(inst) and not partition:
                names.append(plain(inst.getName()))
    return {"nets": bit, "terminals": terminals, "bterms": bterms, "names": names, "tied": tied, "loaded": loaded}


def matches(spec, info):
    if spec["names"] is not None:
        return not info["terminals"] and any(spec["names"].search(name) for name in info["names"])
    if not info["terminals"]:
        return False
    if not all(any(pattern.search(name) for pattern in spec["terminals"]) for name in info["terminals"]):
        return False
    return all(any(pattern.search(name) for name in info["terminals"]) for pattern in spec["terminals"])


def wire_lengths(wire, unit):
    """Routed length per layer in um, from the points of every path of the wire."""
    lengths = defaultdict(float)
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            layer = decoder.getLayer()
            point = None
        elif opcode == odb.dbWireDecoder.JUNCTION:
            layer = decoder.getLayer()
            junction = wire.getCoord(decoder.getJunctionValue())
            point = (junction.x(), junction.y())
        elif opcode in (odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            # A short or virtual wire joins the new path without metal, so its first point starts it.
            layer = decoder.getLayer()
            point = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2] if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if point is not None and layer is not None:
                lengths[layer.getName()] += (abs(x - point[0]) + abs(y - point[1])) / unit
            point = (x, y)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer is not None and layer.getName() == bottom.getName() else bottom
    return lengths


def pin_facts(block, bterm):
    die = block.getDieArea()
    unit = block.getDbUnitsPerMicron()
    pins = list(bterm.getBPins())
    if not pins:
        raise LayoutError(f"{plain(bterm.getName())} has no pin")
    facts = []
    for box in pins[0].getBoxes():
        layer = box.getTechLayer().getName()
        if box.xMin() <= die.xMin():
            edge = "west"
        elif box.xMax() >= die.xMax():
            edge = "east"
        elif box.yMin() <= die.yMin():
            edge = "south"
        elif box.yMax() >= die.yMax():
            edge = "north"
        else:
            edge = "inside"
        if edge in ("west", "east"):
            position = (box.yMin() + box.yMax()) / 2 / unit
        else:
            position = (box.xMin() + box.xMax()) / 2 / unit
        facts.append((layer, edge, position))
    return facts


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 99


def split_scan_output(info):
    """A chain that ends on a port register leaves from that register's output, so the bit carries
    both ports. Each port goes to its own row, and both rows count the shared wire."""
    scan = [name for name in info["terminals"] if SCAN_OUTPUT.match(name)]
    if not scan or len(scan) == len(info["terminals"]):
        return [info]
    parts = []
    for chosen in (scan, [name for name in info["terminals"] if name not in scan]):
        part = dict(info)
        part["terminals"] = chosen
        part["bterms"] = [bterm for bterm in info["bterms"] if plain(bterm.getName()) in chosen]
        parts.append(part)
    return parts


def onward(bit, bits, index):
    """Nets behind the gates that a bit alone feeds, up to the first register or branch."""
    found = []
    current = bit
    for _ in range(ONWARD_GATES):
        loads = {iterm.getInst().getName(): iterm.getInst() for net in current for iterm in net.getITerms()
                 if iterm.isInputSignal() and not is_buffer(iterm.getInst())}
        if len(loads) != 1:
            break
        inst = next(iter(loads.values()))
        master = inst.getMaster()
        if master.isBlock() or master.isSequential():
            break
        outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
        if len(outputs) != 1 or outputs[0].getId() not in index:
            break
        following = bits[index[outputs[0].getId()]]
        if any(net.getBTerms() for net in following):
            break
        found.extend(following)
        current = following
    return found


# MEASUREMENT
def measure(level, block):
    unit = block.getDbUnitsPerMicron()
    specs = ROWS[level]
    results = [{"spec": spec, "bits": [], "pins": [], "wire": defaultdict(float)} for spec in specs]
    unmatched = []
    skipped = defaultdict(int)

    bits = find_bits(block)
    index = {net.getId(): number for number, bit in enumerate(bits) for net in bit}
    for bit in bits:
        info = describe(bit)
        if any(SKIPPED.match(name) for name in info["terminals"]):
            skipped["clock"] += 1
            continue
        if info["tied"]:
            if info["terminals"]:
                skipped["tied"] += 1
            continue
        for part in split_scan_output(info):
            result = next((result for result in results if matches(result["spec"], part)), None)
            if result is not None:
                result["bits"].append(part)
            elif not part["terminals"]:
                continue
            elif part["loaded"]:
                unmatched.append(", ".join(sorted(part["terminals"])[:4]))
            else:
                skipped["unloaded"] += 1

    if unmatched:
        raise LayoutError(f"{level}: bits that match no bus: {len(unmatched)}, such as " + "; ".join(unmatched[:5]))

    unrouted = []
    for result in results:
        spec = result["spec"]
        if not result["bits"]:
            raise LayoutError(f"{level}: {spec['bus']}, {spec['label']} matches no pin or net")
        counted = set()
        for info in result["bits"]:
            for bterm in info["bterms"]:
                result["pins"].extend(pin_facts(block, bterm))
            if not info["loaded"]:
                continue
            for net in info["nets"] + onward(info["nets"], bits, index):
                if net.getId() in counted or len(net.getITerms()) + len(net.getBTerms()) < 2:
                    continue
                counted.add(net.getId())
                wire = net.getWire()
                if wire is None:
                    unrouted.append(f"{plain(net.getName())} ({spec['bus']}, {spec['label']})")
                    continue
                for layer, length in wire_lengths(wire, unit).items():
                    result["wire"][layer] += length
    if unrouted:
        raise LayoutError(f"{level}: nets with no routing: {len(unrouted)}, such as " + "; ".join(unrouted[:5]))

    for kind, count in sorted(skipped.items()):
        print(f"bus_layout: {level}: {count} {kind} bits left out")
    return results


# TEXT
def number(value):
    return f"{value:,.0f}"


def pin_range(pins):
    edges = defaultdict(list)
    for _, edge, position in pins:
        edges[edge].append(position)
    parts = []
    for edge in ("west", "east", "south", "north", "inside"):
        if edge not in edges:
            continue
        axis = "y" if edge in ("west", "east") else "x"
        low, high = min(edges[edge]), max(edges[edge])
        parts.append((edge, f"{axis} {low:.2f}" if high - low < 0.005 else f"{axis} {low:.2f} to {high:.2f}"))
    return parts


def layer_list(pins):
    return ", ".join(sorted({layer for layer, _, _ in pins}, key=layer_number))


def wire_shares(results):
    total = defaultdict(float)
    for result in results:
        for layer, length in result["wire"].items():
            total[layer] += length
    whole = sum(total.values())
    if whole <= 0:
        raise LayoutError("no routed wire to share out: " + ", ".join(result["spec"]["label"] for result in results))
    shares = [f"{layer} {100 * length / whole:.0f}%" for layer, length in sorted(total.items(), key=lambda item: layer_number(item[0]))
              if 100 * length / whole >= 0.5]
    return ", ".join(shares) + f" of {number(whole)} um"


def selected(results, selection):
    chosen = [result for result in results
              if any(result["spec"]["bus"] == bus and re.search(label, result["spec"]["label"]) for bus, label in selection)]
    if not chosen:
        raise LayoutError(f"the plan selects no rows with {selection}")
    return chosen


def measured_pins(results):
    pins = [pin for result in results for pin in result["pins"]]
    if not pins:
        raise LayoutError("the plan compares pins of rows that have none: " + ", ".join(result["spec"]["label"] for result in results))
    ranges = " and ".join(f"{edge} ({span})" for edge, span in pin_range(pins))
    return f"{layer_list(pins)} on {ranges}"


def measured_order(results):
    lowest = defaultdict(lambda: float("inf"))
    for result in results:
        for _, edge, position in result["pins"]:
            if edge in ("west", "east"):
                bus = "accumulation" if result["spec"]["bus"] == "accumulation ready" else result["spec"]["bus"]
                lowest[bus] = min(lowest[bus], position)
    return ", ".join(sorted(lowest, key=lowest.get))


def measured_crossing(results):
    sides = {}
    for result in results:
        port = result["spec"]["label"].split(",")[0]
        side = "in" if port.endswith("_i") else "out"
        bits = sum(1 for info in result["bits"] if info["loaded"])
        if not bits:
            raise LayoutError(f"{result['spec']['label']} has no bit in use")
        sides[side] = sides.get(side, 0.0) + sum(result["wire"].values()) / bits
    if set(sides) != {"in", "out"}:
        raise LayoutError("a crossing needs an input and an output row: " + ", ".join(result["spec"]["label"] for result in results))
    return f"{sides['in']:.0f} um a bit from the input pins to a register, {sides['out']:.0f} um a bit to the output pins"


def measured_slots(block, results):
    positions = sorted({round(position, 3) for result in results for _, edge, position in result["pins"]
                        if edge in ("west", "east")})
    layers = {layer for result in results for layer, edge, _ in result["pins"] if edge in ("west", "east")}
    if len(layers) != 1:
        raise LayoutError(f"the side pins lie on {sorted(layers)}, so their tracks cannot be counted on one layer")
    layer = block.getDataBase().getTech().findLayer(layers.pop())
    grid = block.findTrackGrid(layer)
    if grid is None:
        raise LayoutError(f"{layer.getName()} has no track grid")
    unit = block.getDbUnitsPerMicron()
    tracks = [y / unit for y in grid.getGridY() if positions[0] - 1e-3 <= y / unit <= positions[-1] + 1e-3]
    return (f"{len(positions)} from y {positions[0]:.2f} to {positions[-1]:.2f} on {number(len(tracks))} {layer.getName()} "
            f"tracks, {(len(tracks) - 1) / max(len(positions) - 1, 1):.1f} tracks a slot")


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for cells in [header] + rows:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    lines.append("")
    return lines


def bit_count(result):
    unused = sum(1 for info in result["bits"] if not info["loaded"])
    return f"{len(result['bits'])} ({unused} unused)" if unused else str(len(result["bits"]))


def level_tables(level, run, block, results):
    highest = max((layer_number(layer) for result in results for layer in result["wire"]), default=1)
    layers = [f"M{index}" for index in range(1, highest + 1)]
    wire_header = [f"{layer} (um)" for layer in layers]
    title = LEVEL_TITLES[level]
    port_rows = []
    hop_rows = []
    for result in results:
        spec = result["spec"]
        wire = [number(result["wire"].get(layer, 0.0)) for layer in layers]
        if result["pins"]:
            ranges = pin_range(result["pins"])
            port_rows.append([spec["bus"], f"``{spec['label']}``".replace(", ", "``, ``"), bit_count(result),
                              layer_list(result["pins"]), ", ".join(edge for edge, _ in ranges),
                              ", ".join(span for _, span in ranges)] + wire)
        else:
            hop_rows.append([spec["bus"], spec["label"], bit_count(result)] + wire)

    die = block.getDieArea()
    unit = block.getDbUnitsPerMicron()
    size = f"{die.dx() / unit:.2f} x {die.dy() / unit:.2f} um"
    lines = list_table(f"{title} pins and wire, die {size} ({run})",
                       ["bus", "port", "bits", "pin layer", "edge", "pins (um)"] + wire_header, port_rows)
    if hop_rows:
        lines += list_table(f"{title} wire between partitions and stations ({run})",
                            ["bus", "segment", "bits"] + wire_header, hop_rows)
    return lines


def plan_table(levels, runs, blocks, measured):
    rows = []
    for level, item, planned, kind, selection in PLAN:
        if level not in levels:
            continue
        chosen = selected(measured[level], selection)
        if kind == "pins":
            value = measured_pins(chosen)
        elif kind == "order":
            value = measured_order(chosen)
        elif kind == "crossing":
            value = measured_crossing(chosen)
        elif kind == "slots":
            value = measured_slots(blocks[level], chosen)
        else:
            value = wire_shares(chosen)
        rows.append([f"{level} ({runs[level]})", item, planned, value])
    return list_table("Planned against measured", ["level (run)", "item", "planned", "measured"], rows)


# MAIN
def main(arguments):
    parser = argparse.ArgumentParser(prog="bus_layout.py")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("LEVEL", "DATABASE", "RUN"))
    parser.add_argument("--out", required=True)
    options = parser.parse_args(arguments)

    levels = []
    databases = {}
    runs = {}
    for level, database, run in options.level:
        if level not in DESIGNS:
            parser.error(f"unknown level {level}")
        if level in databases:
            parser.error(f"level {level} is given twice")
        if not run.strip():
            parser.error(f"level {level} has no run name")
        levels.append(level)
        databases[level] = database
        runs[level] = run
    levels.sort(key=list(DESIGNS).index)

    blocks = {}
    measured = {}
    try:
        for level in levels:
            database = databases[level]
            if not os.path.isfile(database):
                raise LayoutError(f"{level}: no database {database}")
            db = odb.dbDatabase.create()
            odb.read_db(db, database)
            block = db.getChip().getBlock() if db.getChip() is not None else None
            if block is None:
                raise LayoutError(f"{level}: {database} holds no block")
            if block.getName() != DESIGNS[level]:
                raise LayoutError(f"{level}: {database} holds {block.getName()}, not {DESIGNS[level]}")
            blocks[level] = block
            measured[level] = measure(level, block)
            print(f"bus_layout: {level}: {len(measured[level])} rows from {database} ({runs[level]})")

        made = ", ".join(f"{runs[level]} ({level})" for level in levels)
        lines = [f".. generated by scripts/bus_layout.py from the final databases of {made}", ""]
        for level in levels:
            lines += level_tables(level, runs[level], blocks[level], measured[level])
        lines += plan_table(levels, runs, blocks, measured)
    except LayoutError as error:
        print(f"bus_layout: error: {error}")
        return 1

    partial = options.out + ".partial"
    with open(partial, "w") as handle:
        handle.write("\n".join(lines))
    os.replace(partial, options.out)
    print(f"bus_layout: wrote {options.out} from {made}")
    return 0


sys.exit(main(sys.argv[1:]))
