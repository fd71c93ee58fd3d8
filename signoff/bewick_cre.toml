# Bewick-CRE sign-off configuration

include = ["signoff/bewick_cre.limits.toml", "signoff/bewick_cre_common.toml"]

# the flow's synthesized netlist and its database after the routed repair
[vars]
flow = "build/flow"
final = "6_eco"

# Every release keeps release 1.0's abstract: ports, pins, pin order and outline. Release 1.0
# made them at floorplan, so its floorplan database is the start. The section stays out of the
# shared settings, because a rehearsal's configuration starts its own from another database.
[frozen]
start = "build/release_1.0/flow/2_floorplan.odb"
keep = ["ports", "pins", "pin_order", "outline"]
