sm5: the settle floor ECO run to its end, and its sign-off with every miss listed
=================================================================================

1 Runs
======

All on the project's machine (15 cores, 48 GB), in the build folder of runs sm4a and sm4c, whose release 1.1
stages match the committed files, with eight threads for the flow.

- Round 2 replay and global route probes, on sm4c's build (section 2). Not a run of a committed stage.
- sm5a: ``make settle-min-final`` and then ``make settle-min-signoff`` on the tree of commit ec4a891, with
  signoff/pending still empty.
- sm5b: ``signoff run signoff/vsb_sched_settle_min.toml --record`` on sm5a's edited database, which wrote
  revision 1's figures into runs/signoff.csv.
- sm5c: ``make signoff`` on the tree of commit a38da3b, on the same build: release 1.1's sign-off and checks,
  then revision 1's. A first start of it was stopped and is not counted: it was started as ``make -n
  signoff``, which runs the sign-off recipes anyway (each holds $(MAKE)) and hands -n to the nested makes, so
  that their checks were printed and not run.

2 Round 2's global route
========================

runs/sm5_round2_replay.py writes a replay of the route script of commit a8acfc7 that starts at repair round 2
on sm4c's first routed database (objects/5_4_eco_routed.odb), with sm4c's round 2 extraction and the masters
of its sizing session. The replay that was run differed from the file it writes only in its messages and in
a congestion report file given to the incremental route, which wrote none. It gave sm4c's figures line for
line (115 cells sized, 93 sized cells moved within 12 sites, wires of 387 changed nets removed) and stopped
at the same call:

::

    [INFO GRT-0009] rerouting 318 nets.
    [INFO GRT-0002] Maximum degree: 35          (in each of the incremental route's iterations)
    [WARNING DPL-0037] Use remove_fillers before detailed placement.
    Total cells:                  371527
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The nets that round 2 changed have at most 11 pins, so the incremental route drew other nets in, and it
legalized every cell of the block, fillers included, before it stopped. On the database written just
before that call, a plain ``global_route -allow_congestion -verbose -congestion_report_file`` in a session of
its own routed exactly the 387 nets without wires (94,930 um of wire) and left one gcell over capacity:

::

    violation type: Horizontal congestion
        srcs: net:eco_settle_tap_net55
        comment: capacity:0 usage:1 overflow:1
        bbox = (1952.7000, 938.4000) - (1959.6000, 945.3000) on Layer -

The net is driven by eco_settle_tap_55, a tap buffer at (1965.12, 938.40) um that round 2's sizing made a
buf_6, and its loads lie about 200 um north (eco_compare_190, eco_compare_31). On a database with wires the
plain global route counts none of the existing wires (demand 0.62% of the derated resources), as at the
start of the ECO's route session, where it gave guides to the 491 nets without wires (99,567 um).

A probe session on sm4c's first routed database: a plain global route routed no net; after 80 new nets
were unwired, a plain global route routed those 80, and a detailed route wired them; after 40 new cells were
moved by one site and 87 nets unwired, an incremental global route rerouted 117 nets and ended; a plain
global route after that routed 160 nets and stopped on GRT-0116 with two gcells over capacity (congestion
was not allowed there). So the incremental route does not always stop after a detailed route in the same
session, and the plain one can leave overflow too; round 2's stop comes with an overflow that the
incremental route's iterations do not clear, and the plain route leaves it to the detailed route.

Commit ec4a891 makes each later repair round and each antenna round global-route the nets without wires
with the plain global route and congestion allowed, and write the gcells left over capacity to
reports/.../settle_min/5_4_eco_congestion_STAGE.rpt. The first round keeps its incremental route.

3 sm5a: the ECO stage
=====================

The stage ran to its end in 67 minutes. The editing session and the first round gave sm4a's figures. Each
later global route routed the nets without wires and left one or two gcells over capacity, and each detailed
route wired every net:

::

    round2    387 nets, 1 gcell over capacity;  detailed route of 1,592 nets without wires
    round3    331 nets, 1 gcell over capacity;  detailed route of 1,527 nets
    round4    173 nets, 2 gcells over capacity; detailed route of 1,369 nets
    antenna1   36 nets (94 diodes), 2 gcells;   detailed route of 1,236 nets, 0 violations after 4 passes
    antenna2    3 nets (8 diodes),  2 gcells;   detailed route of 1,206 nets, 0 violations after 4 passes

Setup at ss (func) after each route and in each sizing session:

::

    sm5a  ECO result stage=round2 corner=slow mode=func setup_wns=-2.876 setup_tns=-47.880 hold_wns=0.440 slew=72
    sm5a  settle_min_size: worst setup slack before -2.876 ns, after -0.647 ns
    sm5a  ECO result stage=round3 corner=slow mode=func setup_wns=-2.566 setup_tns=-29.906 hold_wns=0.437 slew=87
    sm5a  settle_min_size: worst setup slack before -2.566 ns, after -2.173 ns
    sm5a  ECO result stage=round4 corner=slow mode=func setup_wns=-2.940 setup_tns=-33.533 hold_wns=0.438 slew=56
    sm5a  settle_min_size: worst setup slack before -2.940 ns, after -2.413 ns
    sm5a  ECO result stage=after corner=slow mode=func setup_wns=-1.750 setup_tns=-33.171 hold_wns=0.440 slew=53
    sm5a  ECO result stage=after corner=fast mode=func setup_wns=4.760 setup_tns=0.000 hold_wns=0.094 slew=0
    sm5a  ECO result stage=after cells_added=1311 cells_removed=599 cells_resized=351 cells_moved=0
          fill_removed=1159 fill_added=1300 logic_cells=272 diodes=102 antenna_rounds=2 antenna_nets=0
          repair_rounds=4 drc=0 rerouted_nets=1803 runtime_min=67

The stage's own cell counts take fillers in; the sign-off command's frozen check counts the change without
them (section 5). The sizing sessions' gains do not survive the next route; 93, 32 and 15 sized cells moved
to runs of fillers in rounds 2 to 4, and how much of the loss that accounts for was not traced. ``make settle-min-final`` then wrote the GDS.

4 sm5a: sign-off and checks with signoff/pending empty
======================================================

::

    SIGNOFF FAIL vsb_sched-settle_min (not signed off): 27 passed; failed: slack, clocks, electrical, record;
      not applicable: rebuilt, levels, faults
    fail setup/func/ss_100C_1v60: -1.7499 ns (at least 0), u_timing/read_pointer[0]$_DFF_PN0_/Q to
      u_timing/blk_data[7]$_DFF_PN0_/D; 20 of 9856 endpoints miss, by 33.17 ns in all
    fail slew/func/ss_100C_1v60: 53 pins over; worst u_csr/table_wdata[9]$_DFF_P_/D 1.024 ns (at most 0.5),
      eco_settle_tap_10/A 1.023 ns (at most 0.5)                               (and the same in shift mode)
    fail slew/func/tt_025C_1v80: 11 pins over; worst wire22116/A 0.6193 ns (at most 0.5),
      wire22052/A 0.6061 ns (at most 0.5)                                      (and the same in shift mode)
    fail clocks slew/func/tt_025C_1v80: 155.35 ps (at most 150), u_csr/settle_min[3]$_DFF_PN0_/CLK;
      7 of 4329 pins over                                                      (and the same in shift mode)
    error record: runs/signoff.csv has no row for vsb_sched-settle_min

    scan_shift PASS; fourstate PASS; handoff PASS; rc_correlation PASS (2.85% mean, 7.24% worst path)
    clock_report: FAIL, clk_core skew 0.612 ns above 0.6 ns (insertion 3.168 ns; latest sinks the new
      u_csr/settle_min flops at 3.165 to 3.168 ns, earliest pool registers at 2.556 ns)
    check_floorplan: cannot check: AttributeError: module 'odb' has no attribute 'dbWireShapeItr'
    stage_margins: FAIL, placement 1.821 ns above sign-off, margin 0.100 ns either way; clock tree reads
      higher than sign-off; global route reads higher than sign-off
    CHECKS FAIL vsb_sched-settle_min

Every other check passed, frozen and goals among them. The floorplan check had never read a routed
database (release 1.1's runs it on 3_place.odb), and its wire-layer test used an iterator that OpenROAD's
Python module does not have. It now reads each wire's segments and vias by dbWirePathItr; on sm5a's edited
database it passes (no signal wire above met4, 0 nets), and on a copy of that database with one met5 segment
added to net _0000_ it reports ``MISS no signal wire above met4 (1 nets)`` and exits 1.

The net field_wdata[9] is the register port's write-data bit, driven by a sdfxtp_1 register; the ECO's tap
buffer eco_settle_tap_10 hangs on it beside u_csr/table_wdata[9]. wire22116's input net runs between two
repair buffers of release 1.1 (wire22117 to wire22116) with no ECO cell on it. Which change of the ECO put
the 11 pins at tt over was not traced.

Each miss went into signoff/pending with its figure: the sign-off command's as
vsb_sched-settle_min:CHECK:ITEM rows, the project's as own:vsb_sched-settle_min:clock_report and
own:vsb_sched-settle_min:stage_margins.

5 sm5b: the figures recorded
============================

``signoff run signoff/vsb_sched_settle_min.toml --record`` on sm5a's database, with the pending rows above:

::

    SIGNOFF OPEN vsb_sched-settle_min (not signed off): 27 passed; open: slack, clocks, electrical;
      not applicable: rebuilt, levels, faults, record

It wrote 19 figures of vsb_sched-settle_min into runs/signoff.csv (setup_slack_ns -1.74994, hold_slack_ns
0.093974, cell_area_um2 483228, wire_length_um 2.57111e+06, power_mw 91.4006, timed_endpoints 22147 among them)
and left release 1.1's rows as they were. Its frozen check read, each within its target:

::

    cells_added 469 (at most 572), cells_removed 0 (0), cells_resized 6 (at most 70), cells_moved 0 (0),
    nets_rerouted 1217 (at most 2500)

6 sm5c: make signoff
====================

``make signoff NUM_CORES=8`` on the tree of commit a38da3b, in the same build folder, so that no stage ran
again: release 1.1's sign-off run and checks, then revision 1's. It exited 0:

::

    SIGNOFF PASS vsb_sched: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FIGURE stage_offset_placement_ns 0.032
    FIGURE stage_offset_clock_tree_ns 0.061
    FIGURE stage_offset_global_route_ns 0.131
    CHECKS PASS vsb_sched: 8 passed

    SIGNOFF OPEN vsb_sched-settle_min (not signed off): 28 passed; open: slack, clocks, electrical;
      not applicable: rebuilt, levels, faults
      signoff          OPEN  SIGNOFF OPEN, every failed item on its pending rows
      scan_shift       PASS
      fourstate        PASS
      clock_report     OPEN  exit 1, listed: clk_core skew over all sinks 0.612 ns against 0.6 ns ...
      floorplan        PASS
      handoff          PASS
      rc_correlation   PASS
      stage_margins    OPEN  exit 1, listed: release 1.1's stage figures against the ECO's sign-off setup ...
    CHECKS OPEN vsb_sched-settle_min (not signed off): open: signoff, clock_report, stage_margins; passed: 5

The items that failed are those of sm5a, with the same figures (setup -1.7499 ns, 53 and 11 slew pins,
155.35 ps, 0.612 ns, placement offset 1.821 ns), and the record check passed on sm5b's row.

7 Open
======

- Revision 1 is not signed off: setup at ss -1.750 ns, signal slew at ss and tt, clock-pin slew at tt, clk_core
  skew over all sinks and the stage margins, each a row of signoff/pending.
- Which change of the ECO put the 11 signal pins at tt over 0.5 ns was not traced.
- The global routes after the first round leave one or two gcells over capacity to the detailed route; their
  reports are written for each round, and sm5a's detailed routes cleared them.
