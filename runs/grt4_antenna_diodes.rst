grt4: antenna diodes at global route
====================================

1 Question
==========

The final database of run route3 carries 2,582 antenna diodes, and the notes for the next block named two untried
cures: a shorter maximum wire length in repair_design, and fewer long runs on met1. Runs grt4a to grt4d tried
both at global route, on the clock tree database of route3, to learn which nets carry the diodes and whether
either cure reaches them; grt4e tried a third, larger buffers at the end of long hops, which the census of
section 3 pointed to. The flow was not changed; the figures are for the next block.

2 Runs
======

Each run copied route3's 4_cts.odb and 4_cts.sdc into a work folder of its own and ran the flow's global route
step (``do-5_1_grt``, with the project's hooks and its antenna repair of five rounds at a ratio margin of 30) with
the flow of commit 33ed7a4. Only the setting in the table differs from route3. grt4b and grt4d give
scripts/grt_max_wire_length.tcl as PRE_GLOBAL_ROUTE_TCL, which runs the project's own pre-route hook and then
repair_design with the bound and the flow's margins, and legalizes. grt4e gives scripts/grt_hop_receivers.tcl,
which runs the same hook and then swaps each buf_1, buf_2 or buf_4 that is the only load of a buf-driven net whose
pins lie 200 um or more apart for a buf_6 (input gate area 0.495 um2 against 0.159 for buf_2), and legalizes. The diode counts are from
scripts/antenna_nets.tcl on each run's 5_1_grt.odb; slack and TNS are the hook's report after the diodes, at ss
on the global routes.

===== ============================== ======= ========= ========== ======= ========= ======== =========== =======
Run   Change                         Threads Added     Violations Jumpers Diodes    Setup    Setup TNS   Overflow
                                             buffers   first                        WNS ns   ns
===== ============================== ======= ========= ========== ======= ========= ======== =========== =======
grt4a none (route3 again)            2       0         806        433     2,339     -0.092   -1.444      0
grt4b max wire length 500 um         4       197       821        428     2,159     -0.088   -0.611      0
grt4c met1 adjustment 0.5 (was 0.2) 2       0         833        366     2,781     -0.291   -8.468      0
grt4d max wire length 300 um         4       1,452     not run    not run not run   not run  not run     5
grt4e buf_6 at 487 hop ends          4       0         666        387     1,503     -0.092   -1.250      0
===== ============================== ======= ========= ========== ======= ========= ======== =========== =======

grt4a repeated route3's global route exactly at two threads, where route3 ran at eight: the same 806 first
violations, 433 jumpers and 2,339 diodes in five rounds, with one net left for detailed routing. grt4d stopped in
global routing with GRT-0116 (a total overflow of 5, 1 on met2 and 4 on met3), so its antenna figures do not
exist.

3 Which nets carry the diodes
=============================

scripts/antenna_nets.tcl on grt4a's database:

::

    antenna_nets: 2339 diodes on 465 nets, 2208 on single-load nets, 2116 on nets driven by a buf cell,
    575 on nets into an SRAM, at most 55 on one net

By the half-perimeter of the net's pins, 104 diodes sit on nets under 200 um, 853 on nets of 200 to 400 um, 1,112
on nets of 400 to 600 um, 262 on nets of 600 to 800 um and 8 beyond. By load, 929 diodes sit on 161 nets into a
buf_2 (the next buffer of a long-wire chain), 566 on 52 nets into an SRAM input, and 300 on 19 nets into an
sdfrbp_1; by driver, 925 sit behind buf_6, 366 behind buf_12 and 281 behind buf_8. The diodes are therefore on
the hops of repair's long-wire buffer chains, each a single wire of 200 to 600 um from a large buffer into a small
gate, and on the long nets into the SRAM inputs, whose run-time LEF gives each pin an antenna gate area of
0.06 um2.

4 Reading
=========

- A bound of 500 um added 197 buffers on 191 nets and took the diodes from 2,339 to 2,159 (8% fewer); setup at
  global route was 4 ps better and TNS less than half. A bound of 300 um added 1,452 buffers and overflowed
  global routing locally. The hops that carry most diodes are 200 to 600 um long, so a wire bound that reaches
  them costs more buffers than the routing in the crowded places holds.
- A met1 adjustment of 0.5 moved wiring up and made every figure worse: 2,781 diodes, 366 jumpers and setup
  -0.291 ns. Long runs on met1 are not what sets the diode count.
- What sets it is the gate area at the end of each hop. A buf_6 in place of the 487 small buffers at the end of
  hops of 200 um or more took the diodes from 2,339 to 1,503 (36% fewer) with setup unchanged at -0.092 ns, TNS
  -1.250 ns against -1.444 ns, hold 0.100 ns and no overflow; two nets were left to detailed routing against one.
  The diodes on buf_2 loads all but went; of the rest, 632 sit on nets into SRAM inputs, 285 on nets into
  sdfrbp_1 and 160 on nets into sdfxtp_2 and _4, for which a buffer beside the pin was not run.
- The flow of release 1.0 keeps route3's settings. Adopting grt4e's swap needs a full sign-off and a rebuild
  from a clean checkout, which did not fit in this release; the next block can take
  scripts/grt_hop_receivers.tcl into its pre-route hook and judge it at global route.

5 Run grt4e-full: the swap through routing
==========================================

To see whether the swap holds through detailed routing, a clone of commit d05e409 with a copy of route3's build
folder (stamps, results and logs, up to and including the clock tree) ran ``make final`` at eight threads with
PRE_GLOBAL_ROUTE_TCL set to scripts/grt_hop_receivers.tcl (200 um, buf_6), so that global and detailed routing,
the route ECO and finishing were built again with the flow of release 1.0 and nothing else changed. It took 99
minutes: global route 638 s, detailed route 2,956 s (one antenna round of 11 diodes), the ECO 35 minutes.

The ECO's own figures, at ss in func mode:

::

    ECO result stage=before corner=slow mode=func setup_wns=-0.002 setup_tns=-0.002 hold_wns=0.454 slew=145 ...
    ECO result stage=after corner=slow mode=func setup_wns=0.013 setup_tns=0.000 hold_wns=0.473 slew=0 ...
    ECO result stage=after antenna_nets=0 antenna_rounds=1 repair_rounds=2 drc=0 rerouted_nets=616 ...

``signoff run signoff/vsb_sched.toml --only parasitics,slack,electrical,clocks,antenna`` on its final database
passed all five checks (SIGNOFF PARTIAL, not signed off: the other checks were not run, drc, lvs, power and ir
among them). Against run route3-final:

=============================== ===================== =====================
Figure                          route3-final          grt4e-full
=============================== ===================== =====================
Setup WNS, func, ss             +0.025 ns             +0.013 ns
Hold WNS (ff)                   0.096 ns              0.094 ns
Shift setup, ss                 +6.950 ns             +7.065 ns
Register clock-pin slew, tt     143.7 ps              139.3 ps
Port-register skew, clk_core    0.262 ns              0.256 ns
Slew, capacitance, fanout       none over             none over
Antenna                         clean                 clean
Diodes, final database          2,582 on 547 nets     1,652 on 404 nets
Nets with 28 diodes or more     10                    9
=============================== ===================== =====================

The worst setup endpoint is again a pool slot 1 clock gate enable (u_cell_copy_18/GATE), 12 ps closer to the
limit; the swap changed routing across the block, and the enable paths were not traced on this database. Of the
1,652 diodes, 687 sit on nets into SRAM inputs, which the swap does not reach. The swap is left out of the release
flow: it removed a third of the diodes, gave no class of violation, and cost 12 ps of setup, and it has not been
through a full sign-off.
