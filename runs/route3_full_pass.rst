route3: full pass with the fitted layer RC table
================================================

1 Set-up
========

Run route3 is the second full pass, from synthesis at 8 threads. It differs from route2 in the settings below,
each taken from a cause read on route2 (runs/route2_full_pass.rst, section 6) or from a run on its input.

====================================== ===================================================== ===============
Setting                                Change                                                From
====================================== ===================================================== ===============
flow/rc/layer_rc.tcl                   the table fitted on route2, adopted unchanged         route2 RC fit
PLACE_DENSITY, GPL_ROUTABILITY_DRIVEN  0.70 and off, for a loop cluster at about 0.6 density run pl4
Clock gate copies, leaves              38 fF copies, clkbuf_8 leaves at 60 fF, tap fan-out   run cts4-f1
                                       18, leaf slew 0.22 ns and tree slew 0.40 ns at ss
Tree wire estimate                     the clock layers' capacitance from the layer table    route2 RC fit
SLEW_MARGIN, CAP_MARGIN                20% in every repair_design                            route2 slews
MAX_REPAIR_ANTENNAS_ITER_DRT           3 rounds in place of 1                                route2 antennas
====================================== ===================================================== ===============

The first attempt at global routing stopped in the hook, where a repair_design after the diodes met a
parasitics state that it refused. The hook was cut back to the diodes and a report of the slack, and the stage
ran again from the same tree.

::

    [INFO GRT-0015] Inserted 20 diodes.
    repair_design -verbose -cap_margin 20 -slew_margin 20
    [ERROR EST-0104] inconsistent parasitics state

2 Stages
========

The figures of each stage are given below, at ss in the flow's own count. The placement figure is with ideal
clocks, the others with the built tree.

=============================== ================================================================================
Stage                           Result
=============================== ================================================================================
Placement                       setup WNS +0.271 ns (route2 -0.125 ns)
Clock tree                      setup WNS -0.022 ns, TNS -0.047 ns, hold 0.100 ns (route2 -0.923 ns); 705 gate
                                copies, 132 leaf buffers, 64 taps; insertion 3.082 ns and skew 0.635 ns by
                                clock_report.py with placement parasitics; 4.4 minutes
Global route                    no overflow; setup WNS -0.092 ns, TNS -1.44 ns, hold 0.097 ns after the hook's
                                diodes (route2 -1.162 ns); 165 pins over the slew limit on the estimate; 11 minutes
Detailed route                  no violation after 36.7 minutes (route2 12.9), then antenna rounds with 81, 6 and 2
                                nets and 224 diodes, to none; 60 minutes in all
Finish (OpenRCX in the flow)    setup WNS +0.134 ns, TNS 0, hold 0.082 ns
=============================== ================================================================================

Detailed routing took almost three times as long per iteration as on route2 (8.7 against 3.2 minutes for the
first), with 38,980 violations after the first iteration against 32,338. The denser cluster is the likely
cause. It converged without intervention.

3 Sign-off checks on the routed block
=====================================

Before the ECO stage the sign-off command was run with --only slack,electrical,clocks,antenna on the final
database (ECO off). It gave the figures below.

============= ==========================================================================================
Check         Result
============= ==========================================================================================
slack         setup +0.013 ns at ss in func mode, met at tt and ff and in shift; hold 0.095 ns
antenna       no net over the ratio (route2: 9)
electrical    slew over 0.5 ns at 127 pins at ss, worst 0.695 ns on u_loop.u_issue/_07699_/Y (route2: 214,
              worst 1.007 ns); none at tt (route2: 9); one SRAM output over its capacitance limit,
              u_sub_table/u_macro/dout0[0] at 27.92 fF against 27.56 fF
clocks        register clock-pin slew at tt 181.07 ps at 9 of 4,306 pins, against 150 ps (route2: 33 pins)
============= ==========================================================================================

On the final database with that run's SPEF at ss, clock_report.py gave an insertion delay of 3.191 ns and a
skew of 0.628 ns (limits 3.5 ns and 0.6 ns). The latest sinks are the six flops of one pool slot's gate copy,
u_loop.u_pool/g_slot[3].u_slot_gate.u_cell_copy_3, at 3.191 ns, which are also the slowest clock pins at tt.
The next latest is at 3.138 ns. The earliest, at 2.564 ns, are flops alone behind a pool slot's gate copy.

scripts/rc_correlation.py on the final database, with the table that the flow used, gave 3.00% of the period on
average and 7.30% on the worst of the 500 paths, within 5% and 10%. The table was fitted on route2 and first
judged here.

scripts/stage_margins.py put the clock tree 0.035 ns and global route 0.105 ns pessimistic of sign-off, within
their 0.625 ns margins. Placement read 0.258 ns optimistic, beyond its 0.200 ns margin. Its estimate has ideal clocks and leaves out the
tree, and the margin, set before this run from the loop budget's 0.2 ns of local skew, did not cover it.

4 Route ECO
===========

The incremental ECO stage (flow/eco/route_eco.tcl) ran on this database at 8 threads. It split seven clock gate
copies whose clock pins were slow, repaired slew, setup and hold against OpenRCX extraction, and routed again
only the changed nets (435 to 452 of about 62,600). Figures are the ECO's own extraction, whose figures before
the repair equal sign-off's (setup +0.013 ns, 127 slew pins).

======================= ============ ============ ============ ========== =======
ECO setup margin        Setup WNS    Slew pins    Antenna nets DRC        Minutes
======================= ============ ============ ============ ========== =======
before the ECO          +0.013       127          0
0.05                    -0.041       4            0            0          26
0.12 (committed)        +0.029       4            0            0          24
======================= ============ ============ ============ ========== =======

With a margin of 0.05 the sign-off command, run with --only slack,electrical,clocks,antenna, confirmed setup
-0.041 ns (worst at pool slot gate enables, after an antenna round put diodes on gate enable nets), 4 slew pins
(worst 0.526 ns, u_timing/_1279_), one SRAM output over its capacitance limit (27.72 against 27.56 fF), no
antenna violation, and register clock-pin slew at tt within 150 ps. clock_report.py on that database with the
sign-off SPEF gave an insertion delay of 3.136 ns and a skew of 0.569 ns, within 3.5 ns and 0.6 ns. The database
with the committed margin of 0.12 has not yet been through the sign-off command or the project's own checks.

5 Sign-off of the committed ECO
===============================

The database with the committed ECO setup margin of 0.12 (commit 5805f29) went through the sign-off command
with --only parasitics,slack,clocks,electrical,antenna. Its figures are given below.

============= ==========================================================================================
Check         Result
============= ==========================================================================================
slack         setup +0.029 ns at ss in func mode, equal to the ECO's own extraction; met at tt and ff
              and in shift; hold 0.096 ns (ff)
clocks        register clock-pin slew at tt 143.7 ps, within 150 ps; port-register skew 0.260 ns at ss
              against 0.5 ns
antenna       no net over the ratio
electrical    slew over 0.5 ns at 4 pins at ss, worst u_shape_table/u_macro/addr0[4] at 0.522 ns and
              u_timing/_1282_/B1 at 0.520 ns; u_sub_table/u_macro/dout0[0] at 27.72 fF against 27.56 fF
============= ==========================================================================================

The four slew pins and the capacitance miss were read on the database with the ECO's slow-corner SPEF. Each
has a cause that the ECO's repairs did not reach.

- u_timing/_1279_ (nor2_1) drives u_timing/_1282_/B1 at 0.52 ns. Setup repair had sized _1282_ up to o22ai_4
  after the slew repair of the same round, and nothing sized the driver after it.
- u_shape_table/u_macro/addr0[4] and addr0[5] are driven by buf_16 long-wire buffers over 798 um of wire, 511
  um of it on met1, with 22 and 11 antenna diodes beside the SRAM pin. The driver is at its largest size, and
  repair_design, which buffers by its own estimate of the wire, saw nothing to mend.
- u_sub_table/u_macro/dout0[0] drives 24.3 fF of routed wire to a nand2 80 um away, and a diode. An SRAM
  output cannot be sized, and repair_design found the net among its capacitance misses in both rounds and left
  it. OpenSTA's report lists the pin with a slack of -0.16 fF, but does not count it among the violators, which
  is why the ECO's figures read no capacitance miss.

The diodes beside the SRAM pins are the global route's. The final database holds 2,582 diodes on 547 nets, and
10 nets carry 28 to 63 each (scripts/antenna_nets.tcl, written after this record, which first gave 550 and 13
from a count that was not kept). Every net of those read is a single-load net from a placement or long-wire repair
buffer 470 to 980 um from its load (five SRAM address and data inputs, buffer and flop inputs), on which one
layer runs several hundred um into a small gate. The diodes are a symptom of those long single-load nets: the
repair buffers' spacing, not the router, sets them. (Runs grt4a to grt4e later tested this at global route:
a 500 um bound on the spacing removed 8% of the diodes and a buf_6 at the end of each long hop 36%, so the gate
area at the end of a hop counts more than the spacing; see runs/grt4_antenna_diodes.rst.)

6 Final ECO and sign-off
========================

The ECO stage was changed at each cause of section 5 (commit 2a26e63): nets whose driver cannot be sized and
that lie within 3% of a slew or capacitance limit are split by a buffer that takes their loads and diodes
(flow/eco/wire_split.tcl), with the whole capacitance report read and not its violators alone; repair_design
gets a 20% capacitance margin; drivers are sized up again after setup repair; and a third repair round runs when
the extraction after the second still shows a miss. It ran twice on the route3 database, at 8 threads.

===================== ============ ============ ============ ========== ============ =======
Split buffer          Setup WNS    Slew pins    Cap. pins    Antenna    Rerouted     Minutes
===================== ============ ============ ============ ========== ============ =======
buf_4, two rounds     +0.030       65           0            0          490          28
buf_16, up to three   +0.025       0            0            0          463          26
===================== ============ ============ ============ ========== ============ =======

With buf_4 the split of net22046 in the second round left one buf_4 driving the net's 63 diodes and about 400
um of wire to u_dwell_table/u_macro/addr1[3] at 0.67 ns, after the last extraction: the 65 pins are that
buffer, its diodes and the SRAM pin. The split buffer became buf_16 and the third round was allowed; with them
the extraction after the second round showed no miss, so the third did not run. The ECO split five nets in all:
u_shape_table addr0[4] and addr0[5], a u_win_b_hi address net, u_sub_table dout0[0] (capacitance) and net22046.

The ECO's log lines for the final database:

::

    [INFO FLW-0621] wire split: 4 nets split by a buffer
    ECO: legalization with locked neighbours failed (DPL-0033), legalizing all cells
    ECO result stage=round2 corner=slow mode=func setup_wns=0.034 setup_tns=0.000 hold_wns=0.463 slew=2 ...
    ECO: max_slew on net22046, 1 loads and 63 diodes moved to a sky130_fd_sc_hd__buf_16 at (2230.7, 636.9)
    ECO result stage=after corner=slow mode=func setup_wns=0.025 setup_tns=0.000 hold_wns=0.463 slew=0 capacitance=0 fanout=0
    ECO result stage=after antenna_nets=0 antenna_rounds=1 repair_rounds=2 drc=0 rerouted_nets=463 ...

`make signoff SIGNOFF_ARGS=--record` on commit 53e555b (2a26e63 with signoff/pending cut to the stage margin
row), in the build folder of the ECO run, gave
SIGNOFF PASS: 29 checks passed, with frozen, rebuilt, levels and faults not applicable and record written to
runs/signoff.csv. Its figures and those of the project's own checks in the same run are given below.

=============================== ======================================================================
Check                           Result
=============================== ======================================================================
slack                           setup +0.025 ns (func, ss), the ECO's extraction to the picosecond; hold
                                0.096 ns (ff); shift met with 6.9 ns
electrical                      no pin over its slew, capacitance or fanout limit at any corner
clocks                          register clock-pin slew at tt 143.7 ps; port-register skew 0.262 ns at ss
antenna, drc, lvs, routing      clean
power, ir                       91.21 mW at tt on the workload; drop 0.120% (VDD), 0.102% (VSS)
scan_shift.sh                   PASS, 64 bits through each of the eight chains
fourstate.sh                    PASS
clock_report.py                 PASS, insertion 3.136 ns, skew 0.573 ns (sign-off SPEF, ss)
check_floorplan                 all targets met
make handoff                    views written; check_abstract.py and check_timing_model.py pass
                                (2,286 figures at three corners)
rc_correlation.py               PASS, 2.99% mean and 7.30% worst of the period
stage_margins.py                FAIL, placement 0.246 ns beyond sign-off against 0.200 ns; clock tree
                                0.047 ns and global route 0.117 ns within 0.625 ns
=============================== ======================================================================

`signoff run signoff/vsb_sched.toml --release --out build/signoff_release` on the same database gave SIGNOFF
PASS under the release bars: 30 checks passed, the record check comparing the figures with runs/signoff.csv among
them, and frozen, rebuilt, levels and faults not applicable.

The placement stage margin is the one item open (signoff/pending). The layout picture of this database is
doc/img/gds_route3.png, written by scripts/gds_picture.py from the final GDS.

`make signoff` from a clean checkout of the release commit 33ed7a4, every stage built again, gave the same block:
the same figures, the same final DEF and netlist (run release1-rebuild, runs/release1_rebuild.rst).

7 Pool-slot enable paths, route2 and route3
===========================================

scripts/enable_paths.tcl gives, for each pool slot, its clock gate copies, the span of their placement and the
worst setup slack at their GATE pins at ss with sign-off's derates. It was run on the final databases of route2
and route3, each with the flow's own extraction of that database (6_final.spef), and its output is below.

::

    route2 (final database, commit 9eb2426)
    slot   copies  span x um  span y um     WNS ns  worst GATE pin
    0          24       1173        552      0.124  u_loop.u_pool/g_slot\[0\].u_slot_gate.u_cell_copy_7/GATE
    1          21        951        574      0.152  u_loop.u_pool/g_slot\[1\].u_slot_gate.u_cell_copy_9/GATE
    2          22       1022        571      0.158  u_loop.u_pool/g_slot\[2\].u_slot_gate.u_cell_copy_5/GATE
    3          20        949        647      0.284  u_loop.u_pool/g_slot\[3\].u_slot_gate.u_cell_copy_9/GATE
    4          27        971        666      0.201  u_loop.u_pool/g_slot\[4\].u_slot_gate.u_cell_copy_11/GATE
    5          25       1083        628      0.786  u_loop.u_pool/g_slot\[5\].u_slot_gate.u_cell_copy_10/GATE
    6          24        906        634      0.550  u_loop.u_pool/g_slot\[6\].u_slot_gate.u_cell_copy_6/GATE
    7          22       1152        558      0.937  u_loop.u_pool/g_slot\[7\].u_slot_gate.u_cell_copy_5/GATE

    route3 (final database, commit 53e555b)
    slot   copies  span x um  span y um     WNS ns  worst GATE pin
    0          19        919        457      0.298  u_loop.u_pool/g_slot\[0\].u_slot_gate.u_cell_copy_6/GATE
    1          24        801        514      0.198  u_loop.u_pool/g_slot\[1\].u_slot_gate.u_cell_copy_12/GATE
    2          20        835        503      0.469  u_loop.u_pool/g_slot\[2\].u_slot_gate.u_cell_copy_9/GATE
    3          20        766        487      0.312  u_loop.u_pool/g_slot\[3\].u_slot_gate.u_cell_copy_5/GATE
    4          18        837        514      0.440  u_loop.u_pool/g_slot\[4\].u_slot_gate.u_cell_copy_9/GATE
    5          18        845        454      0.512  u_loop.u_pool/g_slot\[5\].u_slot_gate.u_cell_copy_5/GATE
    6          17        756        462      0.491  u_loop.u_pool/g_slot\[6\].u_slot_gate.u_cell_copy_3/GATE
    7          19        890        479      0.521  u_loop.u_pool/g_slot\[7\].u_slot_gate.u_cell_copy_2/GATE

With the sign-off run's SPEF at ss the script gives, for route3, the figures below; its slot 1 figure equals
the sign-off setup WNS at the same pin. No sign-off SPEF of route2 was kept, so the two runs are compared above
on the flow's own extraction only, which reads 0.16 to 0.18 ns more slack than sign-off on these paths.

::

    slot   copies  span x um  span y um     WNS ns  worst GATE pin
    0          19        919        457      0.141  u_loop.u_pool/g_slot\[0\].u_slot_gate.u_cell_copy_6/GATE
    1          24        801        514      0.025  u_loop.u_pool/g_slot\[1\].u_slot_gate.u_cell_copy_12/GATE
    2          20        835        503      0.302  u_loop.u_pool/g_slot\[2\].u_slot_gate.u_cell_copy_9/GATE
    3          20        766        487      0.148  u_loop.u_pool/g_slot\[3\].u_slot_gate.u_cell_copy_6/GATE
    4          18        837        514      0.263  u_loop.u_pool/g_slot\[4\].u_slot_gate.u_cell_copy_9/GATE
    5          18        845        454      0.352  u_loop.u_pool/g_slot\[5\].u_slot_gate.u_cell_copy_5/GATE
    6          17        756        462      0.326  u_loop.u_pool/g_slot\[6\].u_slot_gate.u_cell_copy_3/GATE
    7          19        890        479      0.352  u_loop.u_pool/g_slot\[7\].u_slot_gate.u_cell_copy_2/GATE

The slots' copies now span 756 to 919 um by 454 to 514 um, against 906 to 1,173 um by 552 to 666 um, and
number 17 to 24 a slot against 20 to 27. On the flow's extraction the worst enable slack rose from 0.124 ns to
0.198 ns. The enables of slot 1 are still the block's ten worst setup endpoints at sign-off (+0.025 ns). The
enable's structure was not changed: no driver was placed beside each group of copies. The script stops when a
slot has no copy, which it did on its first run, whose name pattern missed the netlist's escaped brackets.
