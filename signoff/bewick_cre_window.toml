# Bewick-CRE power in the traffic window of the workload run
#
# The sign-off configuration, with the power check's activity counted from the first accepted
# header to the last rate taken, rather than over the whole run (reset and the first snapshot
# included). The times are those of the workload run at 833 ps on the RTL, printed by
# `make traffic-window` (scripts/traffic_window.sh); the gate-level run has the same cycles.
# Used by `make window-power` for the run record only: the signed-off figure is the whole run's.
include = "signoff/bewick_cre.toml"

[power]
from_ns = 1782.203
to_ns = 7544.064
