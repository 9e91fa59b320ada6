# ============================================================================
# cell_mix.py  SLVT share of cells and starting utilization
# ============================================================================
#
# Usage: openroad -no_init -exit -python scripts/cell_mix.py NETLIST.v FLOORPLAN.odb FINAL.odb
#
# The starting utilization counts the cells of the synthesized netlist and
# the macros over the core area of the floorplan. The SLVT share counts the
# logic cells of the final database; taps, fill and decaps are left out.

import os
import re
import sys

import odb

SLVT_LIMIT = 0.28
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.005
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL")

failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
    if not passed:
        failures.append(name)


def give_up(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def load(path):
    if not os.path.isfile(path):
        give_up(f"no database {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        give_up(f"cannot read {path}")
    return database


def is_physical(master):
    name = master.getName()
    return master.getType() in PHYSICAL_TYPES or name.startswith(("TAPCELL", "FILLER", "DECAP"))


if len(sys.argv) != 4:
    give_up("usage: cell_mix.py NETLIST.v FLOORPLAN.odb FINAL.odb")
netlist_path, floorplan_path, final_path = sys.argv[1:]

# ============================================================================
# Starting utilization
# ============================================================================

floorplan = load(floorplan_path)
block = floorplan.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu**2

areas = {}
for library in floorplan.getLibs():
    for master in library.getMasters():
        areas[master.getName()] = (master.getWidth() * master.getHeight() / dbu**2, master.isBlock())

if not os.path.isfile(netlist_path):
    give_up(f"no netlist {netlist_path}")
instance = re.compile(r"^\s*(\S+)\s+(\S+)\s*\(\s*$")
cell_area = 0.0
macro_area = 0.0
cells = 0
unknown = set()
with open(netlist_path) as handle:
    for line in handle:
        found = instance.match(line)
        if not found or found.group(1) in ("module", "input", "output", "wire"):
            continue
        master = found.group(1)
        if master not in areas:
            unknown.add(master)
            continue
        area, is_macro = areas[master]
        if is_macro:
            macro_area += area
        else:
            cell_area += area
            cells += 1

if unknown:
    give_up(f"netlist cells without a view: {sorted(unknown)[:5]}")
if not cells or core_area <= 0:
    give_up(f"no cells in {netlist_path} or no core in {floorplan_path}")
utilization = (cell_area + macro_area) / core_area
print(f"Netlist: {cells} cells, {cell_area:.1f} um2, macros {macro_area:.1f} um2, core {core_area:.1f} um2")
check("starting utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
      f"{100 * utilization:.2f}% of the core (target {100 * UTILIZATION:.0f}%)")

# ============================================================================
# SLVT share
# ============================================================================

final = load(final_path)
logic = 0
slvt = 0
for inst in final.getChip().getBlock().getInsts():
    master = inst.getMaster()
    if master.isBlock() or is_physical(master):
        continue
    logic += 1
    if master.getName().endswith("_SL"):
        slvt += 1
if not logic:
    give_up(f"no logic cells in {final_path}")
check("SLVT share", slvt / logic <= SLVT_LIMIT,
      f"{100 * slvt / logic:.1f}% of {logic} cells ({slvt} SLVT, limit {100 * SLVT_LIMIT:.0f}%)")

sys.exit(1 if failures else 0)
