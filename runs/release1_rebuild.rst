release1-rebuild: make signoff from a clean checkout of release 1.0
===================================================================

1 Run
=====

A fresh clone of commit 33ed7a4 (tag v1.0) in a folder of its own, with an empty build folder, ran
``make signoff SIGNOFF_ARGS=--record NUM_CORES=8``. Every stage was built from the committed files: platform and
SRAM views, synthesis, floorplan, placement, clock tree, global and detailed routing, the route ECO, finishing and
GDS, then the sign-off command and the project's own checks. Four global route experiments (runs/
grt4_antenna_diodes.rst) ran beside it at two and four threads, which slowed it but does not change its results,
since every stage runs at a fixed thread count.

The whole target took 124 minutes. Stage times from the flow's table, in seconds: global placement 224, resizing
58, detailed placement 66, clock tree 178, global route 472, detailed route 2,512, the route ECO 33 minutes (26 on
route3, which ran alone), and in the sign-off command drc 1,275 and lvs 705.

2 Results
=========

The sign-off command's verdict and the project's checks, from the run's log:

::

    SIGNOFF PASS vsb_sched: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SCAN PASS
    FOURSTATE PASS
    FIGURE clock_insertion_ns 3.136
    FIGURE clock_skew_all_sinks_ns 0.573
    clock_report: PASS, clk_core within 3.5 ns and 0.6 ns
    check_floorplan: all targets met
    check_timing_model: 2286 figures at 3 corners agree within 1 ps (setup, hold) and 20 ps (clock to output)
    rc_correlation: PASS, layer_rc.tcl within 5.0 % mean and 10.0 % on every path
    stage_margins: FAIL, placement 0.246 ns beyond sign-off, margin 0.200 ns

``signoff run signoff/vsb_sched.toml --release --out build/signoff_release`` in the same clone, on the rebuilt
database, then gave:

::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS vsb_sched: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check was not applicable in the clone, since the clone sat outside the folder that holds the
specification's lock. ``signoff run signoff/vsb_sched.toml --only lock`` on the same commit in the project's own
checkout gave ``PASS lock 2 of 2 items passed``. The record check is not applicable to a --record run, which
writes the figures rather than compare them; the --release run compared them.

3 Against the reused build
==========================

The sign-off of record (make signoff on 53e555b, runs/route3_full_pass.rst section 6) ran in the build folder of
run route3, where only the ECO and finishing stages had been built again. The clean rebuild gives the same block:

- runs/signoff.csv, which the --record run wrote again, is unchanged in all 19 figures (setup slack 0.024651 ns,
  hold slack 0.096439 ns, power 91.2077 mW, cell area 477,074 um2, wire length 2.4901e+06 um and the rest).
- The sign-off command's report.json holds the same figures and item texts in every check, apart from run times,
  the folder names in the texts and the lock check; so shift-mode setup, clock-pin slew, port skew, IR drop and
  the power groups are those of the run of record too.
- The final DEF (6_final.def) and the final netlist (6_final.v) are byte for byte those of the reused build.
  The GDS and the databases differ in their bytes; the DEF is written from the final database, so the placement
  and wiring that they hold are the same.
- The placement, clock tree, global route and detailed route logs give the same slack, repair and violation
  lines, and the route ECO the same "ECO result" lines in every round (setup 0.025 ns after, 463 nets rerouted).
- clock_report.py, rc_correlation.py (2.99% mean, 7.30% on path 220 of 500) and stage_margins.py (placement
  0.246, clock tree 0.047, global route 0.117 ns) give the figures of the run of record.

The placement stage margin stays the one open flow result, in signoff/pending, as before.
