route4: the release 1.1 run, stopped in the route ECO
=====================================================

1 Run
=====

Run route4 is ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` in a fresh clone of commit e1dca4e with an
empty build folder: release 1.0's flow with the placement figure's local skew (flow/hooks/detail_place_pre.tcl,
PLACE_LOCAL_SKEW = 0.2), the buf_6 swap at long hop ends in the global route stage
(flow/hooks/grt_hop_receivers.tcl), the tie padding in the detailed route stage (PRE_DETAIL_ROUTE_TCL), the route
ECO's count of moved cells, and the margins of flow/stage_margins.toml as committed before it (placement 0.10 ns
either way, clock tree 0.175 ns and global route 0.25 ns pessimistic). It was meant as the release run.

It built every stage up to the route ECO, which stopped in the detailed route of its second repair round:

::

    ECO result stage=before corner=slow mode=func setup_wns=-0.002 setup_tns=-0.002 hold_wns=0.454 slew=145 ...
    ECO: legalization with 72 cells free and 54538 locked moved 60 cells
    ECO: wires of 176 changed nets removed
    ECO result stage=round2 corner=slow mode=func setup_wns=-0.076 setup_tns=-0.211 hold_wns=0.473 slew=7 ...
    ECO: legalization with 9 cells free and 54604 locked moved 6 cells
    ECO: wires of 27 changed nets removed
    ECO: wires of 137 nets with pins across router regions removed
    ECO: detailed route of 255 nets without wires
    [ERROR DRT-1231] Pin u_timing/g_entry\[6\].cost\[10\]$_DFF_PN0_/RESET_B does not have access point

No final database, sign-off or release run came of it, so release 1.1 is not made.

2 What it showed
================

Stage figures, from the flow's metrics and the hooks' reports:

=================== ============== =====================================================================
Stage               Setup WNS, ns  Note
=================== ============== =====================================================================
Placement           +0.071         release 1.0's +0.271 ns less the 0.2 ns of local skew, as the flow
                                   before detailed placement is release 1.0's
Clock tree          -0.022         as release 1.0
Global route        -0.092         as run grt4e-rebuild: 487 hop receivers swapped, 1,503 diodes
Route ECO, before   -0.002         func at ss, as grt4e-rebuild (145 slew pins)
=================== ============== =====================================================================

- Legalization with locked neighbours held in both rounds: no DPL-0033 and no fallback to every cell. The first
  round moved 60 cells with 72 free, against 65 with the fallback in grt4e-rebuild; the tie padding in the
  detailed route stage kept its diodes clear of the conb_1 cells.
- With the diodes placed differently, the ECO's first round ended lower than in grt4e-rebuild (setup -0.076 ns
  at the round 2 extraction against -0.031 ns), and the second round's detailed route stopped on an unchanged
  flop's reset pin. Which cell took that pin's access points was not read: the session that stopped wrote no
  database.

3 Run route4b: a change tried on route4's database
==================================================

Commit 172c45b removed, after each legalization, the wires of every net of the cells beside a legalized cell
(its box widened by a row above and below and 5 um each side), on the reading that a new or resized cell had
taken the access points of a neighbour's pin. ``make signoff`` in route4's clone and build folder, with only the
ECO stage built again, gave:

::

    ECO: legalization with 72 cells free and 54538 locked moved 60 cells
    ECO: wires of 176 changed nets removed
    ECO: wires of 1264 nets beside 72 legalized cells removed
    ECO: wires of 153 nets with pins across router regions removed
    ECO: detailed route of 1658 nets without wires
    [ERROR DRT-1231] Pin u_timing/g_entry\[6\].cost\[10\]$_DFF_PN0_/RESET_B does not have access point

The same pin failed in the first round instead of the second, so the change was taken out again (commit
ba1887b). The pin is the reset input of an sdfrbp_1 at (1887.38, 1049.92) um, on net19019, a reset buffer's net
of 36 loads that the first round now unwired as a neighbour net and that route4's second round had changed. No
router region edge lies within 3 um of the pin, so it is not the region-edge case that the ECO already handles
(unwire_split_pins). A scratch session on route4's routed database, with fillers removed, unwired net19019 alone and routed it
again without error (global route incremental, then detailed_route). So the stop needs both the first round's
cell changes and the net routed again: in route4's first round net19019 kept its wire and the pin its via, and
the stop came when the second round, or route4b's first, routed the net again. The reading is that a cell
legalized beside the flop in the first round took the pin's access points; which cell was not read, since the
stopped sessions wrote no database. That reading was wrong, and so was the statement on region edges, which
looked only at the edges of the router's first pass: section 6 gives the cause.

4 Run route4c: free cells padded
================================

Commit bc01929 gives the cells that the ECO legalizes with locked neighbours a site of padding on each side for
that legalization, so that they do not abut unchanged cells and leave their pins' access points free.
``make signoff`` in route4's clone and build folder, with the ECO stage and those after it built again, gave:

::

    ECO result stage=before corner=slow mode=func setup_wns=-0.002 setup_tns=-0.002 hold_wns=0.454 slew=145 ...
    ECO: legalization with 72 cells free and 54538 locked moved 67 cells
    ECO result stage=round2 corner=slow mode=func setup_wns=-0.080 setup_tns=-0.229 hold_wns=0.473 slew=9 ...
    ECO: legalization with 15 cells free and 54600 locked moved 14 cells
    ECO result stage=round3 corner=slow mode=func setup_wns=0.034 setup_tns=0.000 hold_wns=0.474 slew=4 ...
    ECO: legalization with 4 cells free and 54613 locked moved 4 cells
    ECO: legalization with 28 cells free and 54613 locked moved 27 cells
    ECO result stage=after corner=slow mode=func setup_wns=0.039 setup_tns=0.000 hold_wns=0.474 slew=0 capacitance=0 fanout=0
    ECO result stage=after corner=fast mode=func setup_wns=4.759 setup_tns=0.000 hold_wns=0.095 slew=0 capacitance=0 fanout=0
    ECO result stage=after antenna_nets=0 antenna_rounds=1 repair_rounds=3 drc=0 rerouted_nets=606
          rerouted_clock_nets=50 moved_cells=112 runtime_min=36

The second round's detailed route, which stopped in route4, and the third round's ran through, and every
legalization held with locked neighbours. scripts/antenna_nets.tcl on the final database:

::

    antenna_nets: 1663 diodes on 407 nets, 1471 on single-load nets, 1443 on nets driven by a buf cell,
    687 on nets into an SRAM, at most 54 on one net

The sign-off command on route4c's final database gave:

::

    PASS  slack        45 of 45 items passed
    PASS  record       21 of 21 items passed
    figures: ... cell_area_um2=4.7753e+05 wire_length_um=2.4858e+06 power_mw=91.264 setup_slack_ns=0.039161
             hold_slack_ns=0.095421 ...
    SIGNOFF PASS vsb_sched: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The project's own checks in the same make signoff: scan shift PASS (eight chains, 64 bits each), four-state
PASS, floorplan all targets met, check_abstract passed, and stage_margins.py PASS:

::

    placement         0.071      0.032      0.100  either       within
    clock tree       -0.022      0.061      0.175  pessimistic  within
    global route     -0.092      0.131      0.250  pessimistic  within
    stage_margins: PASS, every stage within its margin of sign-off

clock_report.py FAILED:

::

    clk_core  all         4239    3.276    2.550    2.889    0.726
    clk_core  register    4223    3.125    2.550    2.889    0.575
    clk_core  macro         16    3.276    2.683    2.886    0.593
    3.276  macro     u_window.u_win_a_hi/u_macro/clk0
    clock_report: FAIL, clk_core skew 0.726 ns above 0.6 ns

The latest sink is an SRAM clock pin. Its net is now u_window.u_win_a_hi/antenna_net22025, driven by
antenna_buffer22026, a buf_4 that the ECO's antenna round put in front of the macro pin
(ECO_ANTENNA_BUFFER, buffer_macro_pins in flow/eco/route_eco_steps.tcl): the ECO buffers an SRAM input over the
antenna ratio, and it does not pass over clock pins. That puts a buffer's delay into one SRAM's clock. It is a
fault of the ECO, open: clock pins must get diodes or a clock buffer that the tree accounts for. The hand-off
checks and rc_correlation.py had not ended when this record was written.

Figures against release 1.0 (run release1-rebuild), all from the sign-off command's report and the scripts
named; route4c is not a release run and fails the clock skew limit, so none of its figures is signed off by
the project:

=============================== ===================== =====================
Figure                          release1-rebuild      route4c
=============================== ===================== =====================
Setup WNS, func, ss             +0.025 ns, slot 1     +0.039 ns, slot 1
                                enables               enable (copy 18)
Hold WNS (ff)                   0.096 ns              0.095 ns
Shift setup, ss                 +6.950 ns             +8.446 ns
Clock-pin slew, tt              143.7 ps              138.2 ps
Port skew, clk_core / clk_reg   0.262 / 0.046 ns      0.254 / 0.043 ns
Insertion, skew (clock_report)  3.136 / 0.573 ns      3.276 / 0.726 ns
Power at tt, workload           91.21 mW              91.26 mW
IR drop VDD / VSS               0.120% / 0.102%       0.1195% / 0.1015%
Cell area                       477,074 um2           477,530 um2
Wire length                     2.4901e+06 um         2.4858e+06 um
Diodes, final database          2,582 on 547 nets     1,663 on 407 nets
Stage offsets                   0.246 / 0.047 /       0.032 / 0.061 /
(placement / tree / GRT)        0.117 ns              0.131 ns
ECO cells moved, nets rerouted  fallback, 463 nets    112 cells, 606 nets
=============================== ===================== =====================

Route4c is not the release run: its stages up to detailed routing were built by route4 from commit e1dca4e,
whose input hashes for those stages equal bc01929's, and only the ECO and the stages after it were built from
bc01929. Release 1.1 needs a run from a clean checkout of its commit with an empty build folder.

6 Run route4d: clock pins passed over, and the cause of DRT-1231
================================================================

Commit 9514bb4 makes the ECO pass over clock nets and clock pins when it buffers or sizes for antennas. In
route4's clone and build folder, with only that change on top of bc01929 (so that no stage before the ECO was
built again), the ECO ran:

::

    ECO result stage=before antenna_nets=1
    ECO: antenna on u_window.u_win_a_hi/u_macro/clk0 left to diodes, a clock net
    ECO: legalization with 71 cells free and 54538 locked moved 66 cells
    ECO: wires of 175 changed nets removed
    ECO: wires of 160 nets with pins across router regions removed
    ECO result stage=round2 corner=slow mode=func setup_wns=-0.084 setup_tns=-0.246 hold_wns=0.473 slew=9 ...
    ECO: legalization with 15 cells free and 54599 locked moved 14 cells
    ECO: wires of 42 changed nets removed
    ECO: wires of 133 nets with pins across router regions removed
    ECO: detailed route of 255 nets without wires
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_timing/g_entry\[6\].cost\[10\]$_DFF_PN0_/RESET_B does not have access point

So route4c had come through by chance: its buffer on the SRAM clock pin changed the first round, and with it
which nets the second round's router took up. Route4d was then run again with two diagnostic additions (not
committed): the free cells of each legalization were listed, and a pin_access run before each detailed route
listed every signal pin without preferred access points. The second round freed no cell within 90 um of the
flop, and pin_access gave every signal pin, the flop's reset pin among them, its preferred access points (none
missing in either round). Pin access runs on route4's routed database and on its filled database gave the
reset pin three preferred access points as well. The router stopped on the same pin in the same pass.

The cause lies in the router's schedule. Its regions are squares of seven gcells (6.9 um each here), shifted by
0, 2 and 5 gcells in its first three passes and by 0 to 6 in the later ones. A region takes in each pin that a
wire of a routed net ends on inside it, and stops with DRT-1231 when none of the pin's access points lies in the
region. The reset pin's met1 shape runs from x = 1893.825 um to 1897.555 um, 55 nm across the gcell line at
1897.5 um (index 275, 2 modulo 7), which is a region edge only in the third pass (shift 5), where the stop came.
unwire_split_pins handles exactly this case, but had checked only the edges of the first pass. Counted on
route4's filled database, its test selects 161 nets on the first pass's edges, 220 on the second's and 200 on
the third's, net19019 among the 220, and 1,465 on every gcell line, net19019 among them. Commit 3664443 checks
every gcell line, since the later passes shift by every amount from 0 to 6.

7 Run route4e: every gcell line
===============================

With every gcell line checked, on the same build:

::

    ECO: legalization with 71 cells free and 54538 locked moved 66 cells
    ECO: wires of 175 changed nets removed
    ECO: wires of 1458 nets with pins across router regions removed
    ECO: detailed route of 1713 nets without wires
    ECO result stage=round2 corner=slow mode=func setup_wns=-0.085 setup_tns=-0.251 hold_wns=0.469 slew=10 ...
    ECO: legalization with 18 cells free and 54596 locked moved 16 cells
    ECO: wires of 1275 nets with pins across router regions removed
    ECO: detailed route of 1450 nets without wires
    ...
    ECO: antenna round 2
    ECO result stage=after corner=slow mode=func setup_wns=0.039 setup_tns=0.000 hold_wns=0.436 slew=3 ...
    ECO result stage=after antenna_nets=0 antenna_rounds=2 repair_rounds=3 drc=0 rerouted_nets=2037
          rerouted_clock_nets=111 moved_cells=132 runtime_min=40

Every detailed route ran through, and the last left no violation (drc=0). The sign-off command, started on
the result, failed its electrical check before it was stopped:

::

    FAIL  electrical   17 of 19 items passed
        fail slew/func/ss_100C_1v60: 3 pins over; worst u_loop.u_issue/_13560_/A 0.5243 ns (at most 0.5),
             u_loop.g_lane[3].u_lane/s1_distance_sub[2]$_DFF_P_/SCD 0.5243 ns (at most 0.5)

The ECO's last extraction gave the same three pins (slew=3). They lie on one net that the antenna rounds
loaded after the last repair round: its diodes and larger gates are not followed by any slew repair. Commit
3664443 adds a closing pass: after antenna rounds the design is extracted again and, where a pin is over its
slew limit, those nets get the slew repair of a repair round, a detailed route and the antenna rounds again.
The sign-off run was stopped because the next run needed the same build folder.


8 Run route4f: the closing slew pass
====================================

The ECO scripts of commit 3664443 (every gcell line and the closing slew pass), on the same build, with the ECO
and later stages built again:

::

    ECO result stage=round3 corner=slow mode=func setup_wns=0.006 setup_tns=0.000 hold_wns=0.435 slew=4 ...
    ECO: antenna round 1
    ECO: legalization with 45 cells free and 54608 locked moved 40 cells
    ECO: antenna round 2
    ECO: legalization with 4 cells free and 54651 locked moved 3 cells
    ECO result stage=closing slew_pins=3
    ECO: 1 nets over the slew limit repaired one by one
    ECO: legalization with 1 cells free and 54654 locked moved 1 cells
    ECO result stage=after corner=slow mode=func setup_wns=0.039 setup_tns=0.000 hold_wns=0.436 slew=0 ...
    ECO result stage=after corner=fast mode=func setup_wns=4.760 setup_tns=0.000 hold_wns=0.094 slew=0 ...
    ECO result stage=after antenna_nets=0 antenna_rounds=2 slew_passes=1 repair_rounds=3 drc=0
          rerouted_nets=2041 rerouted_clock_nets=112 moved_cells=133 runtime_min=51

The closing pass repaired the one net, and the antenna check after its route found nothing. make signoff then
gave SIGNOFF PASS (29 checks; setup +0.038861 ns, hold 0.094049 ns) and every own check passed: scan shift,
four-state, clock_report.py (clk_core insertion 3.144 ns, skew 0.594 ns), the floorplan check, the hand-off
checks (check_abstract.py, and check_timing_model.py on 2,286 figures), rc_correlation.py (2.83% mean, 7.25%
worst) and stage_margins.py (0.032, 0.061 and 0.131 ns, each within its margin). Route4f is not a release run:
its stages before the ECO were built by route4 from e1dca4e, whose inputs for those stages equal 3664443's. The
release run from a clean checkout of 3664443 is run release11 (runs/release11.rst).
