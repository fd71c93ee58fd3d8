# Bewick-CRE routing of an ECO's nets
#
# One round: ECO_ROUTE_IN names the database and its DEF, from which the router's patches come;
# the nets named in ECO_ROUTE_RIP lose their wires; every other routed net is held, with the
# rectangles of ECO_ROUTE_KEEPOUT added to its held shapes; the nets without wires are routed,
# their names added to ECO_ROUTE_ROUTED, and the result written as ECO_ROUTE_OUT.
# With ECO_ROUTE_STEP=finish, the session extracts ECO_ROUTE_OUT and writes its reports.

import os
import re

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
flow_root = os.environ["FLOW_ROOT"]
flow_out = os.environ["FLOW_OUT"]
source = os.environ.get("ECO_ROUTE_IN", "")
target = os.environ["ECO_ROUTE_OUT"]


def tcl(command):
    design.evalTclString(command)


def names_in(variable):
    path = os.environ.get(variable, "")
    if not path:
        return []
    with open(path) as handle:
        return [line.split() for line in handle if line.strip()]


tcl(f"source {flow_root}/flow/common.tcl")
if os.environ.get("ECO_ROUTE_STEP") == "finish":
    # Extract and report
    # The database and the DEF were written before extraction, which drops the router's patches.
    tcl(f"read_db {flow_out}/{target}.odb")
    tcl("set ::clock_tree_built 1")
    tcl("load_corners")
    tcl("unset_case_analysis [get_ports scan_en]")
    tcl("extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules")
    tcl(f"write_spef {flow_out}/{target}.spef")
    tcl(f"read_spef -corner ss {flow_out}/{target}.spef")
    tcl(f"read_spef -corner ff {flow_out}/{target}.spef")
    tcl(f"report_stage {flow_out}/reports/{target}.rpt")
    tcl(f'report_slack "eco: {target}"')
    tcl(f'report_cell_mix "eco: {target}"')
    tcl("report_check_types -max_slew -max_capacitance -max_fanout -violators -format slack_only")
    raise SystemExit(0)

tcl(f"read_db {flow_out}/{source}.odb")
tcl("set ::clock_tree_built 1")
tcl("load_corners")
tcl("unset_case_analysis [get_ports scan_en]")
block = design.getBlock()


def plain(net_name):
    """A net's name without the database's escapes of brackets, as the DEFs' readers give it."""
    return net_name.replace("\\", "")


# Take the wires off the nets to route again
ripped = set()
nets_by_plain_name = {plain(net.getName()): net for net in block.getNets()}
for (net_name,) in names_in("ECO_ROUTE_RIP"):
    net = nets_by_plain_name.get(plain(net_name))
    if net is None or net.isSpecial() or net.getWire() is None:
        raise SystemExit(f"eco: {net_name} is not a routed signal net")
    odb.dbWire_destroy(net.getWire())
    ripped.add(net_name)
keepouts = {}
for net_name, layer, x1, y1, x2, y2 in names_in("ECO_ROUTE_KEEPOUT"):
    if plain(net_name) not in nets_by_plain_name:
        raise SystemExit(f"eco: keep-out on {net_name}, which is not a net")
    keepouts.setdefault(plain(net_name), []).append((layer, int(x1), int(y1), int(x2), int(y2)))
print(f"eco: {len(ripped)} nets to route again, {sum(len(boxes) for boxes in keepouts.values())} "
      f"keep-outs on {len(keepouts)} held nets", flush=True)

# Read the router's patches from the DEF
# The wire path shapes leave out the small rectangles that the router adds for minimum area,
# and the decoder can't return them here, so they come from the DEF that the first session wrote.
patch_pattern = re.compile(r"(?:NEW|ROUTED) (\w+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
patches = {}
with open(f"{flow_out}/{source}.def") as handle:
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
    for layer, x1, y1, x2, y2 in patches.get(plain(net.getName()), []) + keepouts.get(plain(net.getName()), []):
        odb.dbSBox.create(swire, tech_db.findLayer(layer), x1, y1, x2, y2, "NONE")
    net.setSpecial()
    net.clearGuides()
    held.append((net, copy, copy.length(), swire))
print(f"eco: {len(held)} routed nets held as fixed wires", flush=True)
to_route = sorted(net.getName() for net in block.getNets()
                  if not net.isSpecial() and net.getWire() is None
                  and len(net.getITerms()) + len(net.getBTerms()) > 1)
with open(os.environ["ECO_ROUTE_ROUTED"], "a") as handle:
    handle.writelines(f"{net_name}\n" for net_name in to_route)
print(f"eco: {len(to_route)} nets to route", flush=True)

# Route the others
tcl(f"global_route -congestion_report_file {flow_out}/reports/{target}_congestion.rpt")
tcl(f"detailed_route -no_pin_access -output_drc {flow_out}/reports/{target}_drc.rpt "
    f"-droute_end_iter {os.environ['ROUTE_ITERATIONS']} -drc_report_iter_step 5 -verbose 1")

# Name the nets at any marker that the router left
# The corner check sees only corner spacing, and a repair routed this way left 10 end-of-line
# and spacing markers against held nets after the router's last pass (run 23). When the caller
# names a file in ECO_ROUTE_MARKED, the nets at each marker are written there, to be routed
# again as signal nets in its next round, and the session ends with status 3 once the result
# is written; otherwise a marker stops the session.
with open(f"{flow_out}/reports/{target}_drc.rpt") as handle:
    markers = handle.read()
left = markers.count("violation type:")
marked = set()
if left:
    if not os.environ.get("ECO_ROUTE_MARKED"):
        raise SystemExit(f"eco: the router left {left} markers in {target} (see reports/{target}_drc.rpt)")
    for sources in re.findall(r"srcs:(.*)", markers):
        for source in sources.split():
            if source.startswith("net:") and source[4:] not in ("VDD", "VSS"):
                marked.add(source[4:])
    if not marked:
        raise SystemExit(f"eco: the router left {left} markers in {target} on no signal net")
    with open(os.environ["ECO_ROUTE_MARKED"], "w") as handle:
        handle.writelines(f"{name}\n" for name in sorted(marked))
    print(f"eco: the router left {left} markers on {len(marked)} nets, which are routed again next round",
          flush=True)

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
tcl(f"write_db {flow_out}/{target}.odb")
tcl(f"write_def {flow_out}/{target}.def")
if marked:
    raise SystemExit(3)
