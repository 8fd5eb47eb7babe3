pl5: what carries the placement offset, and the local skew at placement
=======================================================================

1 Question
==========

On release 1.0 (run release1-rebuild) the placement stage read a setup WNS of +0.271 ns against a sign-off WNS
of +0.025 ns, 0.246 ns optimistic against its margin of 0.200 ns. This record reads which paths carry that
offset, tries the tree's local skew in placement's setup uncertainty (runs pl5a and pl5b), and finds why the
route ECO's legalization with locked neighbours failed (run grt4e-rebuild). The release run that follows is
in runs/route4_release11.rst.

2 Runs
======

All ran at eight threads from an empty build folder, in clones of the commit named.

============== ======== ===================================================================================
Run            Commit   Flow and extent
============== ======== ===================================================================================
grt4e-rebuild  d08dc9c  release 1.0's flow through the clock tree, the buf_6 swap at long hop ends in the
                        global route stage, release 1.0's route stage and ECO; to GDS, then
                        ``signoff run --only parasitics,slack``. Its global route hook was changed while it
                        ran, so it is the flow of run grt4e-full, not that of release 1.0, from global route
                        on; its placement and clock tree databases are release 1.0's, as the flow repeats
pl5a           2f1a48f  0.12 ns added to clk_core's setup uncertainty in the flow's SDC until the tree is
                        built, and the buf_6 swap; stopped in detailed routing
pl5b           4424de8  as pl5a with 0.2 ns added, the tie padding in the detailed route stage and the ECO's
                        counts; stopped in detailed routing
============== ======== ===================================================================================

grt4e-rebuild repeats run grt4e-full exactly: its ECO gave the same lines (setup +0.013 ns after, 616 nets
rerouted) and scripts/antenna_nets.tcl the same census (1,652 diodes on 404 nets, 687 on nets into an SRAM).

3 Which paths carry the offset
==============================

scripts/stage_paths.py times the placed database as the flow's placement does and a later database as
sign-off's func mode does, and splits each endpoint's offset into the data path's change, the skew (launch
less capture latency, less CRPR) and the change of setup time and uncertainty. Its output is committed in
runs/pl5_stage_paths_cts.txt (against release 1.0's clock tree database, estimated) and
runs/pl5_stage_paths_signoff.txt (against grt4e-rebuild's final database with the sign-off command's SPEF).
The placed database is the same in both, and its worst path holds the same slack with scan_en and test_mode
at 0, so the placement figure is a func path. An excerpt at sign-off:

::

    placement WNS 0.271 ns at u_loop.g_lane[0].u_lane/cost_sum[9]$_DFF_P_/D (group clk_core, ...)
    placement WNS with scan_en and test_mode at 0: 0.271 ns at ... (the same path: a func path)
    sign-off WNS (func, ss) 0.013 ns at u_loop.u_pool/g_slot[1].u_slot_gate.u_cell_copy_18/GATE

    endpoint                                          place signoff  offset launch capture d.data   skew
    u_loop.g_lane[0].u_lane/cost_sum[9]$_DFF_P_/D     0.271   0.242  +0.028  2.891   2.618 -0.121 +0.197
    u_loop.g_lane[5].u_lane/s1_above_sub[4]$_DFF_P_/D 0.326   0.341  -0.015  2.998   2.605 -0.258 +0.255
    u_loop.g_lane[0].u_lane/cost_sum[10]$_DFF_P_/D    0.381   0.199  +0.182  2.891   2.583 -0.021 +0.232
    ...
    u_loop.u_pool/g_slot[1].u_slot_gate.u_cell_copy_18/GATE
                                                      1.826   0.013  +1.813  2.784   1.968          +0.740
    u_loop.u_pool/g_slot[1].u_slot_gate.u_cell_copy_12/GATE
                                                      1.826   0.039  +1.787  2.784   2.263          +0.383

    Over placement's 100 worst endpoints: skew mean 0.147, median 0.152, 90th percentile 0.255,
    max 0.413; data path change mean -0.007; offset mean +0.093 ns

The reading:

- Placement's worst endpoints are the lanes' cost_sum and s1 registers, each a func path. At sign-off they keep
  most of their slack (0.199 to 0.519 ns): the tree launches them 0.06 to 0.26 ns later than it captures them,
  and the repairs after the tree sized up a few of their full adders and gates (no cell was added on them),
  which takes back about what routing adds. Their offsets lie between -0.125 and +0.182 ns.
- Sign-off's worst endpoints are the GATE pins of pool slot 1's clock gate copies. Placement timed them as the
  one gate of the netlist, with 1.826 ns of slack: the copies, the enable's buffer tree to 24 copies across the
  loop cluster (a rebuffer and three to four wire buffers on each path, added after the tree) and a skew of
  0.35 to 0.74 ns, since a copy's clock pin sits above the leaf buffers that clock the launching registers, exist
  only from the tree on. The repairs after the tree then bring these paths to the lowest slack of the block.
- So the placement figure and the sign-off figure come from different paths. Placement misses the local skew of
  its own paths, 0.147 ns on average over its 100 worst endpoints at sign-off (0.122 ns on the clock tree
  database), and cannot see the enable trees at all; the sign-off WNS is what the repairs after the tree leave
  on the enables.

4 Local skew in placement's setup uncertainty
=============================================

The flow's SDC added the local skew to the setup uncertainty until the tree was built, so that the floorplan's
timing repair, timing-driven placement and the figure all saw it. The figures, with release 1.0's for
comparison (the flow's metrics and the hooks' reports):

=================== =========== =========== =========== =========== ============ ==================
Run                 Added, ns   Global pl.  Resized     Detailed    Clock tree   Global route
=================== =========== =========== =========== =========== ============ ==================
release 1.0         none        +0.405      +0.317      +0.271      -0.022       -0.092 (with swap)
pl5a                0.12        +0.168      +0.018      -0.008      -0.007       -0.133
pl5b                0.20        -0.453      -0.695      -0.749      -0.010       -0.115
=================== =========== =========== =========== =========== ============ ==================

The placement figure should have moved by the amount added. It moved by 0.279 ns with 0.12 ns added, and by
1.020 ns with 0.2 ns added, where lane 0's cost_sum paths came out at -0.749 ns. After the tree's repair both
read within 15 ps of release 1.0. Timing-driven placement, which weights nets by their slack, answers the added
uncertainty in a way that the figure does not predict: in pl5b lane 0 was placed about 0.8 ns worse, and the
repair after the tree recovered it. A margin for that figure would have to cover swings of most of a nanosecond.
Global routing had no overflow in either run, with 490 and 485 hop receivers swapped and 1,407 and 1,551 diodes,
against 1,503 on release 1.0's tree.

pl5a was run with margins committed beforehand that expected an optimistic placement figure (0.20 ns), and pl5b
with the two-sided 0.25 ns margin that pl5a's move suggested; each was stopped in detailed routing once its
placement figure showed that the margin committed for it could not hold (pl5a below any sign-off WNS that passes,
pl5b 0.75 ns away). Neither is the release run.

The flow therefore adds the skew to the placement figure only: flow/hooks/detail_place_pre.tcl sets the
uncertainty to 0.375 + PLACE_LOCAL_SKEW ns before detailed placement, which reads no timing, so global placement,
its repair and detailed placement are those of release 1.0, and the stage's figure carries the
skew. PLACE_LOCAL_SKEW is the loop-stage budget's 0.2 ns (vsb_sched specification, section 6.1), which lies
between the median (0.152 ns) and the 90th percentile (0.255 ns) that the built tree gives placement's 100 worst
endpoints at sign-off. The placement's repair does not work against the skew: runs pl5a and pl5b are the
reason.

5 The route ECO's legalization
==============================

grt4e-rebuild's ECO, like those of route3 and grt4e-full, failed its legalization with locked neighbours and
legalized every cell:

::

    [WARNING DPL-0011] Padding check failed (1).
     u_window.u_win_b_hi/u_macro_45
    [ERROR DPL-0033] detailed placement checks failed.
    ECO: legalization with locked neighbours failed (DPL-0033), legalizing all cells
    ECO: legalization with 72 cells free and 54538 locked moved 65 cells

u_macro_45 is a conb_1. On the routed database it enters the ECO with, the antenna diodes ANTENNA_1606 and
ANTENNA_1608 abut it on both sides, and check_placement with the tie padding fails on that database with no
change at all; on the global route database it passes. The diodes come from the detailed route stage's antenna
repair, which legalizes them in a session of its own without the padding. Locked in place, the tie cell and its
diodes could not be legalized, so the fallback moved them. The route stage now sources
flow/hooks/tie_padding.tcl (PRE_DETAIL_ROUTE_TCL), and the ECO counts the cells that each legalization moves
and reports the sum on its "ECO result stage=after" line. In grt4e-rebuild the later rounds legalized with
locked neighbours (10 and 16 cells free, 7 and 5 moved), and the ECO moved 77 cells and rerouted 616 nets in
all.
