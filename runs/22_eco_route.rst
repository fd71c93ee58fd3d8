22 Why a routed repair does not close
=====================================

Run 21's routed repair (``make eco-cost``) left 53 to 62 corner-spacing violations after its four route rounds. This run reads what the router reports on a routed database that nothing has changed, and tries the two other ways of routing a repair that a routed block allows: every net a signal net, and the nets around each violation left as signal nets. None of the three closes, and the causes are in the router's treatment of the held wires and of the clock tree's non-default rule, not in the repair. Release 1.1's layout is not touched by any of this. The experiments ran by hand on copies of run 21's ECO database in ``/var/cache``, with the flow's scripts as they stood between commits 8cf9c72 and 29c4d35; ``make route-reload`` (commit 0963431) repeats the first one.

The router's markers on an unchanged database
---------------------------------------------

``make route-reload`` reads release 1.0's repaired database, every net a signal net with its wires and route guides, and runs one pass of ``detailed_route`` on it, then sorts the markers by rule, layer and distance to the edges of the pass's worker tiles (7 GCells of 0.57 um, from the origin). On 8 threads it took 24 min 10 s and 20.3 GB::

    reload: 39934 signal nets with wires, 39934 with route guides
    [INFO DRT-0199]   Number of violations = 1618.
    rule                         layer   markers  at edge
    Metal Spacing                M2          936       80
    Metal Spacing                M1          682       60
    all                                     1618      140 (8.7%)

The markers do not gather at the tile edges: 8.7% lie within 0.1 um of one, where 9.8% would by chance, so they are not the checker's false markers at its tiles' edges. Every one of them names a clock net that carries the tree's non-default rule (``CTS_NDR_*``, 36 nm spacing on M1 to M3 against the layers' 18 nm), 1,450 of them against VDD or VSS and 168 against a cell pin or another net. They sit at the clock nets' vias to the cell pins, which the DEF marks as tapered, for example ``NEW M1 TAPER ( 3177 41265 ) VIA12`` on ``clknet_0_u_scan_path.u_gather.history_clock_leaf_2``, where the marker lies at 3.150, 41.283 um between that via's M1 pad and the VDD rail. Read back from the database, those vias get the rule's double spacing. The sign-off's ``routing`` check passes the same layout, and 1,618 is the count that run 17's ECO session still had late in its third pass.

Every net a signal net
----------------------

The repair stage ran on a copy with a hold margin of 9 ps (five hold buffers and one slew buffer, 134 nets dropped), and the dropped nets were routed in the same session with every other net a signal net and route guides only on the dropped nets. The router's first pass took 27 min 20 s on 8 threads (3 h 27 min of processor time, up to 21 GB) and left 2,538 markers. On a database with wires the router rips up no net that keeps them in its first three passes, so the clock-tree markers above cannot fall before the fourth pass, and each pass covers the whole die. The run was stopped in its second pass. Routed this way, a repair costs more than the detailed route of a rebuild (1 h 0 min on 12 threads in run 20), so the scheme was not run to its end.

The nets around each violation left as signal nets
--------------------------------------------------

The third scheme kept the flow's first round, with every other net held as special wires, and in each later round routed nothing again. Instead every net with a shape within 3 um of a corner-spacing violation stayed a signal net, so that the router would see the violation and repair it in place. Clock nets with the non-default rule stayed held, for the reason above (a first try without that exception met 1,249 markers by 80% of its first pass). With a hold margin of 10 ps the repair stage inserted 25 hold buffers and one slew buffer for 26 endpoints and dropped 558 nets:

============================================== ==========================================
Round                                          Result
============================================== ==========================================
1, 558 nets routed, all others held            router markers 1,837, 125, 74, 14 and then 8 to 10 over 21 passes in 13 min on 8 threads; 10 left (8 end-of-line keep-out, 2 spacing); corner check 180 violations (40 on M2, 139 on M3, 1 on M4)
2, 186 boxes of 3 um, 14,644 signal nets       860 router markers after the first pass, 854 after the sixth; stopped
============================================== ==========================================

The second round's markers were sorted against the signal nets and the held ones: 836 of the 854 lie between a signal net and a held net, and 18 between a signal net and a held clock net. None lies between two signal nets, and both nets of a marker are mostly untouched by the repair (``_02182_`` and ``net1901``, for example). The router reports end-of-line and spacing markers between its signal nets and the held special wires that the sign-off does not, and it cannot repair them by moving the signal nets alone. With the 9 ps margin the same scheme met 1,094 such markers in its second round. The scheme was therefore taken out again (commit 5e50c1b).

What limits a routed repair
---------------------------

The flow keeps the first scheme, with the held nets as special wires and keep-outs at the corners. It also stops now on any marker that the router leaves, since its own check covers only corner spacing, and with the 10 ps margin the first round leaves ten. The router misses the corner rule against held special wires, and it reports markers that the sign-off does not pass both on reloaded clock nets with the non-default rule and against held special wires. So no scheme tried lets the router see every rule around a repair without also seeing false markers. The ID register's ECO closes because its 181 nets lie in one small window (runs 19 to 21). A later buffer repair spread over the die still needs a new route of the block, from the global route on. (Run 24 then closed the repair by routing it with every net a signal net and the non-default rule taken off the routed clock nets for the route.)

The corner check now indexes its rectangles and takes about 8 s a round on these net sets, against 7 to 13 minutes before, with byte-identical reports on every round of runs 19 to 21.

Not run or not checked
----------------------

- The plain incremental route to its end (stopped in its second pass, above).
- Why the router's end-of-line checks differ against special wires: the held shapes were not compared with the wires' shapes as the router builds them.
- The 9 ps experiment of the third scheme stopped in its second round when the machine ran out of memory with a third session beside it.
