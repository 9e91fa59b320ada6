# ============================================================================
# check_floorplan.py  Holds a placed database to the floorplan and scan targets
# ============================================================================
#
# Usage: openroad -no_init -exit -python scripts/check_floorplan.py [--global] FLOORPLAN.odb PLACED.odb
#
# With --global the placed database is a global placement, whose cells are
# not yet in rows: the edge strips are then judged on their rows only.

import math
import re
import sys
from pathlib import Path

import odb

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.005
ASPECT = 1.5
EDGE_KEEPOUT_UM = 15.0
CHANNEL_UM = 10.0
CHAINS = 16
SIGNAL_TOP_LAYER = "M7"
GRID_LAYERS = ("M8", "M9")
SIDES = {
    "west": [r"xf_"],
    "east": [r"dec_"],
    "south": [r"clk_", r"rate_sel$", r"test_mode$", r"rst_n$", r"scan_"],
}
FLOW_SETTINGS = Path(__file__).resolve().parent.parent / "flow" / "platform.tcl"

failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
    if not passed:
        failures.append(name)


def load(path):
    if not Path(path).is_file():
        sys.exit(f"cannot read {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit(f"cannot read {path}")
    return database.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def is_tap(master):
    return master.getType() in ("CORE_WELLTAP", "ENDCAP") or master.getName().startswith("TAPCELL")


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


# ============================================================================
# Outline and starting utilization
# ============================================================================

def check_outline(floorplan):
    die = floorplan.getDieArea()
    core = floorplan.getCoreArea()
    ratio = die.dx() / die.dy()
    check("outline 3:2", abs(ratio - ASPECT) < 0.002 * ASPECT,
          f"die {um(floorplan, die.dx()):.2f} x {um(floorplan, die.dy()):.2f} um, ratio {ratio:.4f}")
    area = 0
    for inst in floorplan.getInsts():
        master = inst.getMaster()
        if not is_tap(master):
            area += master.getWidth() * master.getHeight()
    utilization = area / (core.dx() * core.dy())
    check("starting utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"{100 * utilization:.2f}% of the core (target {100 * UTILIZATION:.0f}%)")


# ============================================================================
# Macros
# ============================================================================

def pin_side(master):
    """The one side edge that holds every signal pin, or None."""
    sides = set()
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer().getName() != "M4":
                    return None
                if box.xMin() == 0:
                    sides.add("west")
                elif box.xMax() == master.getWidth():
                    sides.add("east")
                else:
                    return None
    return sides.pop() if len(sides) == 1 else None


def check_macros(placed):
    core = placed.getCoreArea()
    insts = macros(placed)
    unplaced = [inst.getName() for inst in insts if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    check("macros fixed", insts and not unplaced,
          f"{len(insts)} macros, all fixed" if insts and not unplaced else f"{len(unplaced)} of {len(insts)} not fixed")

    turned = []
    keepout = []
    for inst in insts:
        side = pin_side(inst.getMaster())
        if side is None:
            turned.append(f"{inst.getName()} (pins not on one M4 side edge)")
        if inst.getOrient() not in ("R0", "MX", "MY", "R180"):
            turned.append(f"{inst.getName()} {inst.getOrient()}")
        box = inst.getBBox()
        distance = min(um(placed, box.xMin() - core.xMin()), um(placed, core.xMax() - box.xMax()))
        if distance < EDGE_KEEPOUT_UM - 1e-6:
            keepout.append(f"{inst.getName()} {distance:.2f} um")
    check("macro orientation", not turned, "flipped only" if not turned else "; ".join(turned[:4]))
    check("west/east keep-out", not keepout,
          f"every macro {EDGE_KEEPOUT_UM:.0f} um or more from the edges" if not keepout else "; ".join(keepout[:4]))

    # The pin edge of each macro must face at least 10 um of free space,
    # up to the next macro or the core edge, over the macro's height.
    narrow = []
    for inst in insts:
        box = inst.getBBox()
        side = pin_side(inst.getMaster())
        if side is None:
            continue
        mirrored = inst.getOrient() in ("MY", "R180")
        facing = {"west": "east", "east": "west"}[side] if mirrored else side
        if facing == "west":
            limit = core.xMin()
            for other in insts:
                other_box = other.getBBox()
                if other is not inst and other_box.xMax() <= box.xMin() and other_box.yMin() < box.yMax() and other_box.yMax() > box.yMin():
                    limit = max(limit, other_box.xMax())
            space = um(placed, box.xMin() - limit)
        else:
            limit = core.xMax()
            for other in insts:
                other_box = other.getBBox()
                if other is not inst and other_box.xMin() >= box.xMax() and other_box.yMin() < box.yMax() and other_box.yMax() > box.yMin():
                    limit = min(limit, other_box.xMin())
            space = um(placed, limit - box.xMax())
        if space < CHANNEL_UM - 1e-6:
            narrow.append(f"{inst.getName()} {space:.2f} um")
    check("pin channels", not narrow,
          f"every pin edge faces {CHANNEL_UM:.0f} um or more" if not narrow else "; ".join(narrow[:4]))


# ============================================================================
# Strips between macros and the core edge
# ============================================================================

def check_strips(placed, legal):
    """No row, and on a legal placement no standard cell, between a macro and the core edge it stands against."""
    core = placed.getCoreArea()
    insts = macros(placed)
    strips = []
    for inst in insts:
        box = inst.getBBox()
        gaps = {
            "west": (box.xMin() - core.xMin(), (core.xMin(), box.yMin(), box.xMin(), box.yMax())),
            "east": (core.xMax() - box.xMax(), (box.xMax(), box.yMin(), core.xMax(), box.yMax())),
            "south": (box.yMin() - core.yMin(), (box.xMin(), core.yMin(), box.xMax(), box.yMin())),
            "north": (core.yMax() - box.yMax(), (box.xMin(), box.yMax(), box.xMax(), core.yMax())),
        }
        edge, (gap, region) = min(gaps.items(), key=lambda item: item[1][0])
        if gap > 0 and um(placed, gap) < EDGE_KEEPOUT_UM - 1e-6:
            strips.append((inst.getName(), edge, region))

    # Channels between two macros that stand against the same edge belong
    # to the strip from the farther macro edge outwards
    for edge in ("north", "south"):
        row = sorted(((name, placed.findInst(name).getBBox()) for name, side, _ in strips if side == edge),
                     key=lambda item: item[1].xMin())
        for (west_name, west), (east_name, east) in zip(row, row[1:]):
            if 0 < um(placed, east.xMin() - west.xMax()) < EDGE_KEEPOUT_UM:
                if edge == "north":
                    region = (west.xMax(), max(west.yMax(), east.yMax()), east.xMin(), core.yMax())
                else:
                    region = (west.xMax(), core.yMin(), east.xMin(), min(west.yMin(), east.yMin()))
                strips.append((f"{west_name} to {east_name}", f"{edge} channel", region))

    def inside(box, region):
        llx, lly, urx, ury = region
        return box.xMin() < urx and box.xMax() > llx and box.yMin() < ury and box.yMax() > lly

    def beyond(box, edge, region):
        if edge == "north channel":
            return box.yMin() >= region[1]
        if edge == "south channel":
            return box.yMax() <= region[3]
        return True

    found = []
    for name, edge, region in strips:
        rows = [row.getName() for row in placed.getRows()
                if inside(row.getBBox(), region) and beyond(row.getBBox(), edge, region)]
        # Global placement leaves a share of its cells over area without
        # rows, up to its overflow target, and legalization moves them out
        cells = [cell.getName() for cell in placed.getInsts()
                 if legal and not cell.getMaster().isBlock() and cell.isPlaced()
                 and inside(cell.getBBox(), region) and beyond(cell.getBBox(), edge, region)]
        if rows or cells:
            found.append(f"{name} {edge}: {len(rows)} rows, {len(cells)} cells")
    judged = "row or cell" if legal else "row (cells unlegalized)"
    check("edge strips", not found,
          f"{len(strips)} strips and channel ends at a core edge, no {judged} in them" if not found
          else f"{len(found)} of {len(strips)} strips: " + "; ".join(found[:3]))


# ============================================================================
# Pins
# ============================================================================

def check_pins(placed):
    die = placed.getDieArea()
    wrong = []
    clocks = {}
    for bterm in placed.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        expected = [side for side, patterns in SIDES.items() if any(re.match(p, name) for p in patterns)]
        box = bterm.getBBox()
        if box.xMin() <= die.xMin():
            side = "west"
        elif box.xMax() >= die.xMax():
            side = "east"
        elif box.yMin() <= die.yMin():
            side = "south"
        elif box.yMax() >= die.yMax():
            side = "north"
        else:
            side = "inside"
        if expected != [side]:
            wrong.append(f"{name} on {side}")
        if name.startswith("clk_"):
            clocks[name] = (box.xMin() + box.xMax()) / 2
    check("pin sides", not wrong, "xf_ west, dec_ east, the rest south" if not wrong else "; ".join(wrong[:4]))

    centre = (die.xMin() + die.xMax()) / 2
    spread = um(placed, max(clocks.values()) - min(clocks.values())) if clocks else math.inf
    offset = um(placed, max(abs(x - centre) for x in clocks.values())) if clocks else math.inf
    check("clock entry", len(clocks) == 3 and spread < 5.0 and offset < 0.05 * um(placed, die.dx()),
          f"{len(clocks)} clock pins within {spread:.2f} um, {offset:.2f} um from the centre")


# ============================================================================
# Scan chains
# ============================================================================

def is_buffer(inst):
    master = inst.getMaster().getName()
    return re.match(r"(BUF|HB)", master) is not None


def next_scan_input(net, seen):
    """The scan inputs and scan output ports that a net reaches through buffers."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SI":
            found.append(inst)
        elif is_buffer(inst) and inst.getName() not in seen:
            seen.add(inst.getName())
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found.extend(next_scan_input(output.getNet(), seen))
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            found.append(bterm)
    return found


def check_chains(placed):
    flops = {inst.getName() for inst in placed.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    on_chain = set()
    lengths = []
    faults = []
    for chain in range(CHAINS):
        start = placed.findBTerm(f"scan_in[{chain}]")
        if start is None or start.getNet() is None:
            faults.append(f"scan_in[{chain}] missing")
            continue
        net = start.getNet()
        length = 0
        while True:
            reached = next_scan_input(net, set())
            if len(reached) != 1:
                faults.append(f"chain {chain} forks or ends after {length} flops ({len(reached)} successors)")
                break
            target = reached[0]
            if isinstance(target, odb.dbBTerm):
                if target.getName() != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends at {target.getName()}")
                break
            if target.getName() in on_chain:
                faults.append(f"chain {chain} meets {target.getName()} again")
                break
            on_chain.add(target.getName())
            length += 1
            net = target.findITerm("QN").getNet()
        lengths.append(length)
    missing = flops - on_chain
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, e.g. {sorted(missing)[0]}")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chain lengths {min(lengths)} to {max(lengths)}")
    check("scan chains", not faults and len(flops) > 0,
          f"{CHAINS} chains of {min(lengths)}-{max(lengths)} flops, {len(flops)} scan flops"
          if not faults and lengths else "; ".join(faults[:4]) or "no scan flops")

    unscanned = [inst.getName() for inst in placed.getInsts()
                 if re.match(r"DFFHQN|DFFLQN", inst.getMaster().getName()) and not inst.isDoNotTouch()]
    check("scan flops", not unscanned,
          "every inferred plain flop has a scan twin" if not unscanned else f"{len(unscanned)} left, e.g. {unscanned[0]}")


# ============================================================================
# Routing layers
# ============================================================================

def check_layers(placed):
    settings = FLOW_SETTINGS.read_text()
    signal = re.search(r"set signal_layers\s+\{(\S+)\s+(\S+)\}", settings)
    grid = re.search(r"set grid_layers\s+\{(\S+)\s+(\S+)\}", settings)
    number = lambda layer: int(layer[1:])
    check("signal layers", signal is not None and number(signal.group(2)) <= number(SIGNAL_TOP_LAYER),
          f"flow routes signals on {signal.group(1)}-{signal.group(2)}" if signal else "no signal_layers setting")
    check("grid layers", grid is not None and grid.groups() == GRID_LAYERS,
          f"flow settings name {' '.join(grid.groups())}" if grid else "no grid_layers setting")

    high_pins = []
    for bterm in placed.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    if layer not in GRID_LAYERS:
                        high_pins.append(f"{bterm.getName()} on {layer}")
                elif number(layer) > number(SIGNAL_TOP_LAYER):
                    high_pins.append(f"{bterm.getName()} on {layer}")
    check("pin layers", not high_pins, "signal pins up to M7, supply pins on the mesh" if not high_pins else "; ".join(high_pins[:4]))

    straps = {layer: 0 for layer in GRID_LAYERS}
    for name in ("VDD", "VSS"):
        net = placed.findNet(name)
        for swire in net.getSWires() if net else []:
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() in straps:
                    straps[box.getTechLayer().getName()] += 1
    check("grid mesh", all(straps.values()), ", ".join(f"{count} straps on {layer}" for layer, count in straps.items()))


def main():
    arguments = sys.argv[1:]
    legal = "--global" not in arguments
    arguments = [argument for argument in arguments if argument != "--global"]
    if len(arguments) != 2:
        sys.exit("usage: check_floorplan.py [--global] FLOORPLAN.odb PLACED.odb")
    floorplan = load(arguments[0])
    placed = load(arguments[1])
    check_outline(floorplan)
    check_macros(placed)
    check_strips(placed, legal)
    check_pins(placed)
    check_chains(placed)
    check_layers(placed)
    print(f"{len(failures)} failed: {' '.join(failures)}" if failures else "floorplan and scan targets met")
    sys.exit(1 if failures else 0)


main()
