# Bewick-CRE metal-only rehearsal

include = ["signoff/bewick_cre.limits.toml", "signoff/bewick_cre_common.toml"]

# the rehearsal's folder and database (make rehearsal, REHEARSAL_OUT)
# A rehearsal in another folder is judged with -D flow=FOLDER.
[vars]
flow = "build/rehearsal"
final = "7_rehearsal"

# The start is the copy of the release's routed database that make rehearsal takes before it
# edits anything. The release's own build/flow/6_eco.odb is rebuilt whenever a stage's sources
# change, so only this copy is certain to be the database that the change was made on.
[frozen]
start = "$flow/start/6_eco.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "A metal-only change keeps every cell, fill included, where it was, and keeps the block's abstract."

# Only the four nets of ID bits 0 and 1 may be routed again. Each bit's load leaves the net of
# one tie cell, which loses its wires, and joins the other's, which gains them.
[[goal]]
figure = "nets_rerouted"
max = 4

# no new cell, spare or otherwise
[[goal]]
figure = "cells_added"
max = 0
