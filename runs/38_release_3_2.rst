Run 38: release 3.2 from a fresh clone
======================================

A fresh clone of commit 950930d with ``build/`` empty was built outside the project's checkout, in two parts: ``make global-route`` (stages pinned to three cores at four threads) and then ``make signoff`` (the detailed router at 12 threads). Every stage ran from synthesis, release 1.0's floorplan included. The database at global route had the same checksum as run 37's, and the repaired DEF has run 37's sha256::

   d3b6ef164b917199d4aa4b866529fb2041adea62a53b4aafb349c12878086cb8  6_eco.def

``make signoff`` there gave **SIGNOFF PASS** (29 passed). ``lock`` was not applicable, because the clone stood outside the checkout's folder and had no locked limits beside it. ``flow-check``, the project's checks, their 20 fault runs and ``handoff-check`` passed as planned, and make exited with 0.

``signoff run --release`` in the checkout, on run 37's build with the same DEF and with ``tb/pending`` holding only the locked catch-all row, gave **SIGNOFF PASS** (30 passed, ``lock`` compared, ``record`` within 2%). At a release the sign-off counts the design's own bench alone, which catches 29 of 30 mutants over all modules and 19 of 20 in control logic.

``.ci/run`` passed in a fresh clone of commit f1de6ba with an empty ``HOME``, in 17 min 20 s. Its ``flow-check-fault`` failed as required on the guard flop without its multiplexer (``is a DFFASRHQNx1_ASAP7_75t_L, not a scan flop``).
