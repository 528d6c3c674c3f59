# Floorplan and scan check

import math
import re
import sys
from pathlib import Path

import odb

UTILIZATION_TOLERANCE = 0.5
BIN_ROWS = 10
MIN_FREE_SHARE = 0.5
KEEPOUT_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHIP_LAYERS = ["TopVia2", "TopMetal2"]
CHAIN_COUNT = 8
CHAIN_BALANCE = 3
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
SCAN_OUT_GATE = re.compile(r"^sg13g2_and2_\d+$")
SYNCHRONIZER_FIRST_STAGE = "u_reset_sync/reset_sampled_n$_DFF_P_"
PORT_REGISTER_REACH_UM = 60.0
TARGET_SETTINGS = {"CORE_UTILIZATION", "ASPECT_RATIO", "KEEPOUT_FRACTION", "MAX_BIN_DENSITY"}
NON_DATA_PORTS = re.compile(r"^(clk|clk_ctrl|rst_n|s_axi_aresetn|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$")

failures = []


def report(ok, message):
    print(("pass  " if ok else "FAIL  ") + message, flush=True)
    if not ok:
        failures.append(message)


def report_listed(ok, message, pending, key):
    # Leave a miss open that signoff/pending lists under the run's own key,
    # and fail a listed row under which nothing fails
    if pending is not None and key in pending:
        if ok:
            report(False, f"{message}, but signoff/pending still lists {key}")
        else:
            print(f"open  {message}, listed in signoff/pending as {key}", flush=True)
        return
    report(ok, message)


def read_pending(path):
    rows = {}
    if not path.is_file():
        return rows
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key, _, reason = line.strip().partition(" ")
            rows[key] = reason.strip()
    return rows


def read_settings(path):
    settings = {}
    assignment = re.compile(r"^(?:export\s+)?([A-Z0-9_]+)\s*(?:\?=|:=|=)\s*(.*)$")
    level_block = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue

        # Skip a level's overrides, which its run's settings files record
        if text.startswith("ifeq ("):
            level_block = True
            continue
        if text == "endif":
            level_block = False
            continue
        if level_block:
            continue
        match = assignment.match(text)
        if not match:
            raise ValueError(f"{path}:{number}: unparsed line: {text}")
        settings[match.group(1)] = match.group(2).strip()
    return settings


def setting(settings, name):
    if name not in settings:
        raise KeyError(f"flow/config.mk sets no {name}")
    return settings[name]


def open_database(path):
    if not path.is_file():
        raise FileNotFoundError(f"{path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        raise ValueError(f"{path} holds no design")
    return database, block


def overlap(box, x1, y1, x2, y2):
    width = min(box.xMax(), x2) - max(box.xMin(), x1)
    height = min(box.yMax(), y2) - max(box.yMin(), y1)
    return max(width, 0) * max(height, 0)


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


def box_layers(box):
    if not box.isVia():
        return {box.getTechLayer().getName()}
    via = box.getTechVia() or box.getBlockVia()
    return {via.getBottomLayer().getName(), via.getTopLayer().getName()}


def keepout_side(block, settings):
    row_height = block.getRows()[0].getSite().getHeight()
    die_height = block.getDieArea().yMax() - block.getDieArea().yMin()
    fraction = float(setting(settings, "KEEPOUT_FRACTION"))
    return math.floor(fraction * die_height / row_height + 0.5) * row_height


def placed_utilization(block, side):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in block.getInsts() if not inst.getMaster().isBlock())
    macros = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                 for inst in block.getInsts() if inst.getMaster().isBlock())
    free = area(core) - overlap(core, 0, 0, side, side)
    print(f"note  placed utilization {100.0 * (cells + macros) / free:.2f}%, "
          f"{len(block.getInsts())} instances, cells {cells / dbu / dbu:.0f} um2", flush=True)


def check_utilization(block, settings, side, pending=None, key=None):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    cells = 0
    macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        size = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros += size
        else:
            cells += size
    free = area(core) - overlap(core, 0, 0, side, side)
    utilization = 100.0 * (cells + macros) / free
    target = float(setting(settings, "CORE_UTILIZATION"))
    report_listed(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                  f"starting utilization {utilization:.2f}% (target {target:.0f}%), "
                  f"cells {cells / dbu / dbu:.0f} um2, macros {macros / dbu / dbu:.0f} um2",
                  pending, key)
    die = block.getDieArea()
    ratio = (die.xMax() - die.xMin()) / (die.yMax() - die.yMin())
    report(abs(ratio - float(setting(settings, "ASPECT_RATIO"))) < 0.01,
           f"die {(die.xMax() - die.xMin()) / dbu:.2f} x {(die.yMax() - die.yMin()) / dbu:.2f} um, ratio {ratio:.3f}")


def driven_by_port(net, port):
    # Follow buffers back to the port. Placement's fanout repair
    # gave scan_en of the four-lane block a tree 17 buffers deep.
    for _ in range(64):
        if net is None:
            return False
        if any(term.getName() == port for term in net.getBTerms()):
            return True
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1 or not PASS_THROUGH.match(drivers[0].getInst().getMaster().getName()):
            return False
        net = drivers[0].getInst().findITerm("A").getNet()
    return False


def check_scan(block):
    plain = []
    replaced = 0
    loose = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if re.match(r"^sg13g2_(df|dl[hl])", name):
            plain.append(inst.getName())
        elif re.match(r"^sg13g2_sdf", name):
            replaced += 1
            if not driven_by_port(inst.findITerm("SCE").getNet(), "scan_en"):
                loose.append(inst.getName())
    report(replaced > 0 and not plain,
           f"{replaced} scan flops, {len(plain)} registers without scan {plain[:3]}")
    report(not loose, f"{len(loose)} scan flops with SCE off scan_en {loose[:3]}")


def clock_port(iterm):
    for _ in range(32):
        net = iterm.getNet()
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if re.match(r"^sg13g2_s?lgcp_", master):
            iterm = inst.findITerm("CLK")
        elif re.match(r"^sg13g2_(buf|inv)_", master):
            iterm = inst.findITerm("A")
        else:
            return None
    return None


def scan_successors(net):
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        if current is None:
            continue
        found += [term.getName() for term in current.getBTerms() if term.getName().startswith("scan_out[")]
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            name = iterm.getMTerm().getName()
            if name == "SCD":
                found.append(inst)
            elif PASS_THROUGH.match(inst.getMaster().getName()) and name == "A":
                pending.append(inst.findITerm("X").getNet())
            elif SCAN_OUT_GATE.match(inst.getMaster().getName()) and name == "A" \
                    and driven_by_port(inst.findITerm("B").getNet(), "scan_en"):
                pending.append(inst.findITerm("X").getNet())
    return found


def check_chains(block):
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")}
    seen = {}
    lengths = {}
    problems = []
    for index in range(CHAIN_COUNT):
        start = block.findBTerm(f"scan_in[{index}]")
        if start is None:
            problems.append(f"no port scan_in[{index}]")
            continue
        chain = []
        net = start.getNet()
        end = None
        while True:
            successors = scan_successors(net)
            if len(successors) != 1:
                where = chain[-1].getName() if chain else f"scan_in[{index}]"
                problems.append(f"chain {index} forks or stops after {where} ({len(successors)} scan loads)")
                break
            successor = successors[0]
            if isinstance(successor, str):
                end = successor
                break
            if successor.getName() in seen:
                problems.append(f"{successor.getName()} on chains {seen[successor.getName()]} and {index}")
                break
            seen[successor.getName()] = index
            chain.append(successor)
            net = successor.findITerm("Q").getNet()
        if end != f"scan_out[{index}]":
            if end is not None:
                problems.append(f"chain {index} from scan_in[{index}] ends at {end}")
            continue
        clocks = {clock_port(flop.findITerm("CLK")) for flop in chain}
        if len(clocks) != 1 or None in clocks:
            problems.append(f"chain {index} runs on clocks {sorted(str(clock) for clock in clocks)}")
        if chain and chain[-1].getName() == SYNCHRONIZER_FIRST_STAGE:
            problems.append(f"chain {index} ends on the reset synchronizer's first stage")
        lengths[index] = (len(chain), clocks.pop() if len(clocks) == 1 else None)
        print(f"      chain {index}: {len(chain)} flops on {lengths[index][1]}, "
              f"last {chain[-1].getName() if chain else 'none'}", flush=True)

    missing = sorted(set(flops) - set(seen))
    report(not missing, f"{len(seen)} of {len(flops)} scan flops on a chain, {len(missing)} on none {missing[:3]}")
    report(not problems, f"{len(lengths)} of {CHAIN_COUNT} chains run from scan_in to scan_out on one clock, "
                         f"{len(problems)} faults {problems[:3]}")
    for clock in sorted({clock for _, clock in lengths.values() if clock}):
        sizes = [size for size, owner in lengths.values() if owner == clock]
        report(max(sizes) - min(sizes) <= CHAIN_BALANCE,
               f"{len(sizes)} chains on {clock} hold {min(sizes)} to {max(sizes)} flops (within {CHAIN_BALANCE})")


def check_keepout(block, side):
    dbu = block.getDbUnitsPerMicron()
    inside = [inst.getName() for inst in block.getInsts()
              if inst.isPlaced() and overlap(inst.getBBox(), 0, 0, side, side) > 0]
    report(not inside, f"keep-out {side / dbu:.2f} um square holds {len(inside)} instances {inside[:3]}")

    blocked = any(not blockage.isSoft() and overlap(blockage.getBBox(), 0, 0, side, side) == side * side
                  for blockage in block.getBlockages())
    report(blocked, "keep-out has a placement blockage over its whole square")
    for layer in KEEPOUT_LAYERS:
        covered = any(obstruction.getBBox().getTechLayer().getName() == layer
                      and overlap(obstruction.getBBox(), 0, 0, side, side) == side * side
                      for obstruction in block.getObstructions())
        report(covered, f"keep-out has a {layer} routing blockage over its whole square")

    shapes = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box_layers(box) & set(KEEPOUT_LAYERS) and overlap(box, 0, 0, side, side) > 0:
                    shapes.append(net.getName())
        wire = net.getWire()
        if wire is not None:
            for box in wire.getGeometry():
                if box.getTechLayer() is not None and box.getTechLayer().getName() in KEEPOUT_LAYERS \
                        and overlap(box, 0, 0, side, side) > 0:
                    shapes.append(net.getName())
    for term in block.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() in KEEPOUT_LAYERS and overlap(box, 0, 0, side, side) > 0:
                    shapes.append(term.getName())
    report(not shapes, f"keep-out holds {len(shapes)} Metal1 to Metal5 shapes {sorted(set(shapes))[:3]}")


def check_chip_layers(block):
    found = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box_layers(box) & set(CHIP_LAYERS):
                    found.append(net.getName())
        wire = net.getWire()
        if wire is not None:
            for box in wire.getGeometry():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in CHIP_LAYERS:
                    found.append(net.getName())
    for term in block.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() in CHIP_LAYERS:
                    found.append(term.getName())
    report(not found, f"TopMetal2 holds {len(found)} shapes {sorted(set(found))[:3]}")


def check_layers(block, settings):
    tech = block.getTech()
    low = setting(settings, "MIN_ROUTING_LAYER")
    high = setting(settings, "MAX_ROUTING_LAYER")
    report((low, high) == ("Metal2", "Metal5"), f"signal routing layers {low} to {high}")
    low_number = tech.findLayer(low).getRoutingLevel()
    high_number = tech.findLayer(high).getRoutingLevel()

    outside = []
    for term in block.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                level = box.getTechLayer().getRoutingLevel()
                if not term.getSigType() in ("POWER", "GROUND") and not low_number <= level <= high_number:
                    outside.append(term.getName())
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is not None:
            for box in wire.getGeometry():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() and not low_number <= layer.getRoutingLevel() <= high_number:
                    outside.append(net.getName())
    report(not outside, f"{len(outside)} signal pins or wires outside {low} to {high} {sorted(set(outside))[:3]}")

    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    supply_layers.add(box.getTechLayer().getRoutingLevel())
    top = tech.findLayer("TopMetal1").getRoutingLevel()
    report(bool(supply_layers) and max(supply_layers) == top, "grid reaches TopMetal1 and no higher")
    supply_pins = [term.getName() for term in block.getBTerms() if term.getSigType() in ("POWER", "GROUND")]
    pin_layers = {box.getTechLayer().getName() for term in block.getBTerms()
                  if term.getSigType() in ("POWER", "GROUND")
                  for pin in term.getBPins() for box in pin.getBoxes()}
    report(sorted(supply_pins) == ["VDD", "VSS"] and pin_layers == {"TopMetal1"},
           f"supply pins {sorted(supply_pins)} on {sorted(pin_layers)}")


def check_pins(block, side):
    die = block.getDieArea()
    edges = {}
    unplaced = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if not boxes:
            unplaced.append(term.getName())
            continue
        box = boxes[0]
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        if box.xMin() <= die.xMin():
            edges[term.getName()] = ("west", y)
        elif box.xMax() >= die.xMax():
            edges[term.getName()] = ("east", y)
        elif box.yMax() >= die.yMax():
            edges[term.getName()] = ("north", x)
        else:
            edges[term.getName()] = ("south", x)
    report(not unplaced, f"{len(unplaced)} ports without a pin {unplaced[:3]}")

    wrong = []
    for name, (edge, position) in edges.items():
        if name.startswith(("base_", "mode_")):
            ok = edge == "west" and position > side
        elif name.startswith("out_"):
            ok = edge == "east"
        else:
            ok = edge == "north"
        if not ok:
            wrong.append(f"{name} on {edge}")
    report(not wrong, f"{len(edges)} pins, {len(wrong)} on the wrong edge {wrong[:3]}")


def port_registers(term):
    # Follow buffers and delay cells freely and one level of other logic
    is_input = term.getIoType() == "INPUT"
    found = set()
    frontier = [(term.getNet(), 0)]
    seen = set()
    while frontier:
        net, depth = frontier.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if iterm.isOutputSignal() == is_input:
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock():
                continue
            if master.isSequential():
                if not is_input or iterm.getMTerm().getName() == "D":
                    found.add(inst)
                continue
            passing = PASS_THROUGH.match(master.getName()) is not None
            if not passing and depth >= 1:
                continue
            for other in inst.getITerms():
                other_net = other.getNet()
                if other.isOutputSignal() != is_input or other_net is None or other_net.getSigType() != "SIGNAL":
                    continue
                frontier.append((other_net, depth if passing else depth + 1))
    return found


def check_port_registers(block):
    dbu = block.getDbUnitsPerMicron()
    worst = (0.0, "")
    count = 0
    far = []
    for term in block.getBTerms():
        name = term.getName()
        if term.getSigType() in ("POWER", "GROUND") or NON_DATA_PORTS.match(name):
            continue
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if not boxes:
            continue
        pin_x = (boxes[0].xMin() + boxes[0].xMax()) / 2 / dbu
        pin_y = (boxes[0].yMin() + boxes[0].yMax()) / 2 / dbu
        registers = port_registers(term)
        if not registers:
            print(f"note  {name} reaches no register through buffers and one gate", flush=True)
            continue
        for inst in registers:
            box = inst.getBBox()
            x = (box.xMin() + box.xMax()) / 2 / dbu
            y = (box.yMin() + box.yMax()) / 2 / dbu
            distance = abs(x - pin_x) + abs(y - pin_y)
            count += 1
            if distance > worst[0]:
                worst = (distance, f"{inst.getName()} from {name}")
            if distance > PORT_REGISTER_REACH_UM:
                far.append(f"{inst.getName()} {distance:.0f} um from {name}")
    print(f"      farthest port register {worst[0]:.1f} um ({worst[1]})", flush=True)
    report(not far and count > 0,
           f"{count} port registers within {PORT_REGISTER_REACH_UM:.0f} um of their pins, {len(far)} beyond {far[:3]}")


def check_macros(block, settings):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    grid = block.getTech().getManufacturingGrid() or 1
    columns = {"west": [], "east": []}
    mode_map = None
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name = inst.getName().replace("\\", "")
        box = inst.getBBox()
        report(box.xMin() % grid == 0 and box.yMin() % grid == 0 and inst.isFixed(),
               f"{name} fixed on the manufacturing grid")
        if "u_mode_map" in name:
            mode_map = inst
        elif re.search(r"g_luma\[[0-3]\]", name):
            columns["west"].append(inst)
        else:
            columns["east"].append(inst)
    report(len(columns["west"]) == 4 and len(columns["east"]) == 4 and mode_map is not None,
           f"row buffers {len(columns['west'])} west and {len(columns['east'])} east, mode map {'found' if mode_map else 'missing'}")
    if failures and mode_map is None:
        return

    west_right = max(inst.getBBox().xMax() for inst in columns["west"])
    east_left = min(inst.getBBox().xMin() for inst in columns["east"])
    spine = (east_left - west_right) / dbu
    report(spine >= float(setting(settings, "SPINE_WIDTH")) - 0.01, f"spine {spine:.2f} um wide")
    column = float(setting(settings, "WEST_COLUMN_WIDTH"))
    offsets = {(inst.getBBox().xMin() - core.xMin()) / dbu for inst in columns["west"]}
    report(len(offsets) == 1 and abs(offsets.pop() - column) < 0.01,
           f"west macro column {column:.2f} um from the west core edge")

    for column, insts in columns.items():
        insts.sort(key=lambda inst: -inst.getBBox().yMin())
        orients = [inst.getOrient() for inst in insts]
        report(orients == ["R0", "MX", "R0", "MX"],
               f"{column} column from the north {orients} (expected R0 MX R0 MX)")
        report(insts[0].getBBox().yMax() == core.yMax(), f"{column} column against the north core edge")
        seam = (insts[1].getBBox().yMin() - insts[2].getBBox().yMax()) / dbu
        halo = float(setting(settings, "MACRO_HALO"))
        report(abs(seam - 2 * halo) < 0.01, f"{column} rows 2 and 3 {seam:.2f} um apart (two halos)")
        channel_north = (insts[0].getBBox().yMin() - insts[1].getBBox().yMax()) / dbu
        channel_south = (insts[2].getBBox().yMin() - insts[3].getBBox().yMax()) / dbu
        width = float(setting(settings, "CHANNEL_WIDTH"))
        report(abs(channel_north - width) < 0.01 and abs(channel_south - width) < 0.01,
               f"{column} channels {channel_north:.2f} and {channel_south:.2f} um")

    box = mode_map.getBBox()
    lowest = min(inst.getBBox().yMin() for insts in columns.values() for inst in insts)
    center = (west_right + east_left) / 2
    report(mode_map.getOrient() == "R0" and box.yMax() < lowest and box.xMin() < center < box.xMax(),
           f"mode map {mode_map.getOrient()} under the block at the spine")


def check_supplies(block):
    missing = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                missing.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report(not missing, f"{len(missing)} supply pins off their supply net {missing[:5]}")


def check_density(block, settings, skip_fill=False, pending=None, key=None):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    rows = block.getRows()
    step = BIN_ROWS * rows[0].getSite().getHeight()
    columns = math.ceil((core.xMax() - core.xMin()) / step)
    lines = math.ceil((core.yMax() - core.yMin()) / step)
    free = [[0] * columns for _ in range(lines)]
    used = [[0] * columns for _ in range(lines)]

    def spread(box, table):
        first_column = max((box.xMin() - core.xMin()) // step, 0)
        last_column = min((box.xMax() - core.xMin()) // step, columns - 1)
        first_line = max((box.yMin() - core.yMin()) // step, 0)
        last_line = min((box.yMax() - core.yMin()) // step, lines - 1)
        for line in range(first_line, last_line + 1):
            for column in range(first_column, last_column + 1):
                x1 = core.xMin() + column * step
                y1 = core.yMin() + line * step
                table[line][column] += overlap(box, x1, y1, x1 + step, y1 + step)

    for row in rows:
        spread(row.getBBox(), free)
    unplaced = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        if skip_fill and inst.getMaster().getType() == "CORE_SPACER":
            continue
        if not inst.isPlaced():
            unplaced += 1
            continue
        spread(inst.getBBox(), used)
    report(unplaced == 0, f"{unplaced} cells unplaced")

    limit = float(setting(settings, "MAX_BIN_DENSITY"))
    worst = 0.0
    where = None
    over = 0
    for line in range(lines):
        for column in range(columns):
            if free[line][column] < MIN_FREE_SHARE * step * step:
                continue
            density = used[line][column] / free[line][column]
            if density > limit:
                over += 1
                print(f"      bin at {core.xMin() / dbu + column * step / dbu:.1f} {core.yMin() / dbu + line * step / dbu:.1f} um: "
                      f"{100 * density:.1f}%", flush=True)
            if density > worst:
                worst = density
                where = f"({core.xMin() / dbu + column * step / dbu:.1f}, {core.yMin() / dbu + line * step / dbu:.1f})"
    message = (f"worst bin density {100 * worst:.1f}% at {where} um over {step / dbu:.2f} um bins, "
               f"{over} bins over {100 * limit:.0f}%")

    report_listed(over == 0 and where is not None, message, pending, key)


def main():
    if len(sys.argv) != 2:
        print("usage: check_floorplan.py RUN_FOLDER", flush=True)
        return 2
    folder = Path(sys.argv[1])
    settings = read_settings(Path(__file__).resolve().parent.parent / "flow" / "config.mk")

    # Take the values that the run's stages used, which a level may override
    # except for the floorplan targets
    for path in sorted(folder.glob("*.settings")):
        for name, value in read_settings(path).items():
            if name in TARGET_SETTINGS:
                if value != settings.get(name):
                    report(False, f"{path.name} sets {name}={value}, the target is {settings.get(name)}")
                continue
            settings[name] = value

    pending = read_pending(Path(__file__).resolve().parent.parent / "signoff" / "pending")
    print(f"check_floorplan: starting cells from {folder / '2_5_pdn.odb'}", flush=True)
    _, block = open_database(folder / "2_5_pdn.odb")
    side = keepout_side(block, settings)
    check_utilization(block, settings, side, pending=pending, key=f"{folder.resolve().name}_utilization")
    check_scan(block)

    print(f"check_floorplan: placement from {folder / '3_2_detail_place.odb'}", flush=True)
    _, block = open_database(folder / "3_2_detail_place.odb")
    side = keepout_side(block, settings)
    placed_utilization(block, side)
    check_scan(block)
    check_chains(block)
    check_keepout(block, side)
    check_chip_layers(block)
    check_layers(block, settings)
    check_pins(block, side)
    check_port_registers(block)
    check_macros(block, settings)
    check_supplies(block)
    check_density(block, settings, pending=pending, key=f"{folder.resolve().name}_bin_density")

    final = folder / "6_final.odb"
    if final.is_file():
        print(f"check_floorplan: chains in {final}", flush=True)
        _, block = open_database(final)
        check_scan(block)
        check_chains(block)
        check_port_registers(block)

    print(f"check_floorplan: {len(failures)} failed", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL  check_floorplan could not run: {error}", flush=True)
        status = 1
    sys.exit(status)
