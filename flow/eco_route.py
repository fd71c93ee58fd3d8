# Bewick-CRE routing of an ECO's nets

import os
import re

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
flow_root = os.environ["FLOW_ROOT"]
flow_out = os.environ["FLOW_OUT"]
name = os.environ["ECO_ROUTE_NAME"]


def tcl(command):
    design.evalTclString(command)


tcl(f"source {flow_root}/flow/common.tcl")
tcl(f"read_db {flow_out}/{name}_placed.odb")
tcl("set ::clock_tree_built 1")
tcl("load_corners")
tcl("unset_case_analysis [get_ports scan_en]")
block = design.getBlock()

# Read the router's patches from the DEF
# The wire path shapes leave out the small rectangles that the router adds for minimum area,
# and the decoder can't return them here, so they come from the DEF that the first session wrote.
patch_pattern = re.compile(r"(?:NEW|ROUTED) (\w+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
patches = {}
with open(f"{flow_out}/{name}_placed.def") as handle:
    section = None
    net_name = None
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "NETS":
            section = "NETS"
            continue
        if words[:2] == ["END", "NETS"]:
            break
        if section != "NETS":
            continue
        if words[0] == "-":
            net_name = words[1].replace("\\", "")
        for layer, x, y, x1, y1, x2, y2 in patch_pattern.findall(line):
            x, y = int(x), int(y)
            patches.setdefault(net_name, []).append((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
print(f"eco: {sum(len(rects) for rects in patches.values())} patches on {len(patches)} nets", flush=True)
tech_db = design.getTech().getDB().getTech()

# Hold every routed net
# The router ignores a special net's regular wires and drops them as it writes back, so each
# held net gets its shapes and patches as special wires, which the router takes as fixed, and a
# copy of its wires, which is put back after the route.
held = []
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None:
        continue
    copy = odb.dbWire_create(block)
    copy.append(wire)
    swire = odb.dbSWire.create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        step = odb.dbWirePathShape()
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                odb.dbSBox.create(swire, shape.getTechVia() or shape.getVia(), x, y, "NONE")
            else:
                odb.dbSBox.create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                  shape.yMax(), "NONE")
    for layer, x1, y1, x2, y2 in patches.get(net.getName(), []):
        odb.dbSBox.create(swire, tech_db.findLayer(layer), x1, y1, x2, y2, "NONE")
    net.setSpecial()
    net.clearGuides()
    held.append((net, copy, copy.length(), swire))
print(f"eco: {len(held)} routed nets held as fixed wires", flush=True)

# Route the others
tcl(f"global_route -congestion_report_file {flow_out}/reports/{name}_congestion.rpt")
tcl(f"detailed_route -no_pin_access -output_drc {flow_out}/reports/{name}_drc.rpt "
    f"-droute_end_iter {os.environ['ROUTE_ITERATIONS']} -drc_report_iter_step 5 -verbose 1")

# Put the held nets' wires back, and check them and every other net
changed = 0
for net, copy, length, swire in held:
    odb.dbSWire.destroy(swire)
    net.clearSpecial()
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
    copy.attach(net)
    if net.getWire().length() != length:
        changed += 1
unrouted = [net.getName() for net in block.getNets()
            if not net.isSpecial() and net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1]
print(f"eco: {len(held)} held nets given back their wires", flush=True)
if changed or unrouted:
    raise SystemExit(f"eco: {changed} held nets came back with other wires and {len(unrouted)} nets are not routed")

# Write the database and the DEF
# Both are written before extraction, which drops the router's patches from the database.
tcl(f"write_db {flow_out}/{name}.odb")
tcl(f"write_def {flow_out}/{name}.def")

# Extract and report
tcl("extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules")
tcl(f"write_spef {flow_out}/{name}.spef")
tcl(f"read_spef -corner ss {flow_out}/{name}.spef")
tcl(f"read_spef -corner ff {flow_out}/{name}.spef")
tcl(f"report_stage {flow_out}/reports/{name}.rpt")
tcl(f'report_slack "eco: {name}"')
tcl(f'report_cell_mix "eco: {name}"')
tcl("report_check_types -max_slew -max_capacitance -max_fanout -violators -format slack_only")
