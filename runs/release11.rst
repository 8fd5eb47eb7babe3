release11: the release run of release 1.1
=========================================

1 Run
=====

A fresh clone of commit 3664443 in a folder of its own, with an empty build folder, ran
``make signoff SIGNOFF_ARGS=--record NUM_CORES=8``. Every stage was built from the committed files: platform and
SRAM views, synthesis, floorplan, placement, clock tree, global and detailed routing, the route ECO, finishing and
GDS, then the sign-off command and the project's own checks. The stage margins of flow/stage_margins.toml were
committed before run route4 and were set on no run of this flow (doc/flow.rst, section 4.1). Run route4f, the
same ECO on route4's build, ran beside it for its first 80 minutes; every stage runs at a fixed thread count, so
that changes no result.

Stage times from the stage logs and the databases' times: synthesis 1 minute, floorplan and placement 8,
clock tree 4, global route 10, detailed route 49, the route ECO 51 (52 by its own count), finishing and GDS 5,
so the GDS was written 126 minutes after the start; the sign-off command then took 23 minutes, drc being most of
it.

2 Results
=========

The sign-off command's verdict and the project's checks, from the run's log:

::

    PASS  slack        45 of 45 items passed
    figures: ... cell_area_um2=4.7765e+05 wire_length_um=2.4863e+06 power_mw=91.261 setup_slack_ns=0.038861
             hold_slack_ns=0.094049 timed_endpoints=22004 ...
    SIGNOFF PASS vsb_sched: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SCAN PASS                      (eight chains, 0 of 64 bits wrong in each)
    FOURSTATE PASS
    FIGURE clock_insertion_ns 3.144
    FIGURE clock_skew_all_sinks_ns 0.594
    clock_report: PASS, clk_core within 3.5 ns and 0.6 ns
    check_floorplan: all targets met
    check_abstract: every pin on its planned edge and layer
    check_timing_model: 2286 figures at 3 corners agree within 1 ps (setup, hold) and 20 ps (clock to output)
    rc_correlation: PASS, layer_rc.tcl within 5.0 % mean and 10.0 % on every path   (2.83 %, 7.25 %)
    placement         0.071      0.032      0.100  either       within
    clock tree       -0.022      0.061      0.175  pessimistic  within
    global route     -0.092      0.131      0.250  pessimistic  within
    stage_margins: PASS, every stage within its margin of sign-off

The target ended without error. The record check is not applicable to a --record run, which writes the
figures to runs/signoff.csv rather than compare them; the --release run below compared them.

``signoff run signoff/vsb_sched.toml --release --out build/signoff_release`` in the same clone, on the same
database, then gave:

::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS vsb_sched: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable in the clone, which sits outside the folder that holds the specification's
lock. ``signoff run signoff/vsb_sched.toml --only lock --out /tmp/lockcheck`` in the project's own checkout on the
same commit gave ``PASS  lock         2 of 2 items passed``.

The route ECO's lines:

::

    ECO result stage=before corner=slow mode=func setup_wns=-0.002 setup_tns=-0.002 hold_wns=0.454 slew=145 ...
    ECO result stage=before antenna_nets=1
    ECO: antenna on u_window.u_win_a_hi/u_macro/clk0 left to diodes, a clock net
    ECO: legalization with 71 cells free and 54538 locked moved 66 cells
    ECO: wires of 1458 nets with pins across router regions removed
    ECO result stage=round2 corner=slow mode=func setup_wns=-0.085 setup_tns=-0.251 hold_wns=0.469 slew=10 ...
    ECO: legalization with 18 cells free and 54596 locked moved 16 cells
    ECO result stage=round3 corner=slow mode=func setup_wns=0.006 setup_tns=0.000 hold_wns=0.435 slew=4 ...
    ECO: legalization with 8 cells free and 54608 locked moved 7 cells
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
          rerouted_nets=2041 rerouted_clock_nets=112 moved_cells=133 runtime_min=52

The ECO's last extraction gave the setup WNS that sign-off gave (+0.039 ns), and every legalization held with
locked neighbours.

3 Against release 1.0
=====================

Figures of run release1-rebuild (release 1.0, runs/release1_rebuild.rst) and of this run, from the sign-off
command's report, runs/signoff.csv and the scripts named:

=============================== ======================== ==========================
Figure                          release1-rebuild         release11
=============================== ======================== ==========================
Setup WNS, func, ss             +0.025 ns, pool slot 1   +0.039 ns, pool slot 1
                                gate enables             gate enable (copy 18)
Hold WNS (ff)                   0.096 ns                 0.094 ns
Shift setup, ss                 +6.950 ns                +7.069 ns
Clock-pin slew, tt              143.7 ps                 140.4 ps
Port skew, clk_core / clk_reg   0.262 / 0.046 ns         0.251 / 0.043 ns
Insertion, skew (clock_report)  3.136 / 0.573 ns         3.144 / 0.594 ns
Power at tt, workload           91.21 mW                 91.26 mW
IR drop VDD / VSS               0.120% / 0.102%          0.120% / 0.102%
Cells (without fill and taps)   55,566                   54,663
Cell area                       477,074 um2              477,654 um2
Wire length                     2.4901e+06 um            2.4863e+06 um
Diodes, final database          2,582 on 547 nets        1,678 on 414 nets
Stage offsets, placement /      0.246 / 0.047 /          0.032 / 0.061 /
clock tree / global route       0.117 ns                 0.131 ns
Stage margins                   0.200 / 0.625 /          0.10 either way / 0.175 /
                                0.625 ns                 0.25 ns
Stage margin result             placement missed         all three held
RC correlation, mean / worst    2.99% / 7.30%            2.83% / 7.25%
ECO                             fallback legalization,   every legalization with
                                463 nets rerouted        locked neighbours, 133
                                                         cells moved, 2,041 nets
                                                         rerouted, 51 minutes
=============================== ======================== ==========================

Setup moved by +0.014 ns at the same place: the pool slot 1 clock gate copies' enables stay the block's worst
endpoints. Placement's figure is now 0.2 ns lower by design (the tree's local skew in its uncertainty), which
took its offset from 0.246 to 0.032 ns, within the new margin. The diodes fell by 904 with the buf_6 receivers
at long hop ends; 725 of those left sit on nets into SRAM inputs. The clock skew rose by 21 ps to 0.594 ns,
6 ps inside its limit; its latest sinks are pool slot 3 flops at 3.144 ns, and no SRAM clock pin is buffered.

Placement's ten worst endpoints against sign-off, from scripts/stage_paths.py (runs/release11_stage_paths.txt):

::

    placement WNS 0.271 ns at u_loop.g_lane[0].u_lane/cost_sum[9]$_DFF_P_/D (... the same path: a func path)
    sign-off WNS (func, ss) 0.039 ns at u_loop.u_pool/g_slot[1].u_slot_gate.u_cell_copy_18/GATE
    Over placement's 10 worst endpoints: skew mean 0.197, median 0.249, 90th percentile 0.289, max 0.289;
    data path change mean -0.087; offset mean +0.068 ns

stage_paths.py times the placed database with 3_place.sdc, which keeps 0.375 ns of uncertainty, so its
placement WNS is the flow figure (+0.071 ns) plus the 0.2 ns that the detailed placement hook adds.

4 Route4f and release11
=======================

Run route4f (runs/route4_release11.rst, section 8) built only the ECO and later stages of this flow on route4's
build. The release run gives the same block: its final DEF (6_final.def) and netlist (6_final.v) are byte for
byte route4f's, the sign-off command's report holds the same figures (all but the rtl simulation's run time) and
item texts apart from folder names, and clock_report.py at the three corners, power_groups.py,
enable_paths.tcl, stage_paths.py and the hand-off port_timing.rst give the same output. The GDS and the
databases differ in their bytes. So route4 reproduced every stage up to the detailed route as this run built it,
and route4c's and route4f's stage figures were this flow's.

5 Release11 rebuilt on a second machine
=======================================

Run release11-host2 rebuilt release 1.1 on another machine of the same kind (15 cores), from a new clone of
commit 3664443 with an empty build folder, with the same command,
``make signoff SIGNOFF_ARGS=--record NUM_CORES=8``. The run was held to 8 cores by CPU affinity while a CI run
on the other 7 cores checked main. It ended without error after 5 hours 3 minutes, against about 2 hours 30 minutes on
the first machine (126 minutes to the GDS, 23 for the sign-off command); the route ECO took 105 minutes by its own count.

Every figure read matched release11's: the clock tree (-0.022 ns) and global route (-0.092 ns) stage slack, the
route ECO's result lines (66 of 71 free cells moved in the first legalization, 1,458 split-pin nets unwired,
133 cells moved, 2,041 nets rerouted, setup +0.039 ns and hold 0.094 ns after), SIGNOFF PASS (28 passed), scan
shift and four-state PASS, clock_report (3.144 ns insertion, 0.594 ns skew), the floorplan, abstract and timing
model checks (2,286 figures), rc_correlation (2.83%, 7.25%) and stage_margins (0.032, 0.061 and 0.131 ns, all
within). The runs/signoff.csv that this --record run wrote is byte for byte the committed one. The --release
run was not repeated on this machine.
