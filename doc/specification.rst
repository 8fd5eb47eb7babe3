============================
vsb_sched specification
============================

1 Design
========

vsb_sched is the settling-time and blanking scheduler of the deflection controller of a variable-shaped-beam
mask writer. Shots arrive per subfield on a 64-bit valid/ready stream and fill one half of a double-buffered
shot window while the other half is scheduled. A bounded-lookahead reorder prices LOOKAHEAD candidate shots
against the last issued shot and issues the cheapest. A main-deflector unit prices each subfield jump and sends
the subfield origin north. A timing generator adds the settle time and the dose dwell, and sends one 48-bit
blanker timing word per shot east on a credit link. A register port on its own clock loads the four tables and
reads status.

The block is one flat level on sky130hd (sky130_fd_sc_hd and sky130_sram_macros). It targets 80 MHz at
ss_100C_1v60 with 5% on-chip variation. It was planned at about 38,000 standard cells and eight SRAM macros,
and synthesizes to 43,163 cells with LOOKAHEAD 8 (run syn2). Sustained
throughput is one shot every three core cycles, 26.7 Mshots/s, for subfields of four shots or more.

The ports, word formats, registers, the cost function and every ordering rule are given in the document
vsb_sched interface, which is the reference for verification.

2 Function
==========

2.1 Data flow
-------------

The units and their function are listed below. Each is one module of the same name in rtl/.

============== ==================================================================================
Unit           Function
============== ==================================================================================
shot_intake    checks word types, holds a pending header, writes the free window half, drives
               shot_ready
shot_window    four 512x32 macros as two halves of 512 shots of 64 bits, with half ownership
pool_refill    reads a half in arrival order behind the write pointer, keeps a prefetch of four
               shots
cand_pool      LOOKAHEAD slots, each a shot with valid, subfield tag and arrival index, and the
               round-start rule
settle_eval    one lane per slot, stages S1 and S2 of the reorder loop
issue_select   stage S3: final add, minimum, winner, last-shot register
seg_loader     two banks of segment registers, loaded from port 1 of the model tables
md_unit        prices the subfield jump, sends the main-deflector command, passes the price on
timing_gen     looks up the dwell, builds the blanker word, keeps the credit count
reg_port       clk_reg front end, holds the request fields and the read data
csr            control and status registers and table access, on clk_core
reorder_loop   groups pool_refill, cand_pool, settle_eval, issue_select and seg_loader
============== ==================================================================================

The wrappers sram_512x32, sram_256x32, clock_gate, sync_2ff and reset_sync hold the macros, the kit's
sdlclkp clock gate and the synchronizers.

2.2 Window
----------

Each subfield occupies one window half, and subfields take the halves strictly in turn. A subfield holds up to
512 shots, so one half holds a whole subfield. The intake writes shot i of a subfield at address i of the half,
low 32 bits to the _lo macro and high 32 bits to the _hi macro. The refill reads the same half one address or
more behind the write pointer, so scheduling starts before the subfield has arrived in full. A half is freed
when the refill has read its last shot, and the intake reuses it for the subfield after next.

2.3 Reorder loop
----------------

The loop has exactly three register stages, so one round takes three cycles and back-to-back rounds issue one
shot every three cycles. Further pipelining cannot raise this rate, because each round needs the shot that the
round before it issued. The stages are listed below.

===== ================================================================================== ============
Stage Work                                                                               Estimate, ss
===== ================================================================================== ============
S1    broadcast of the last shot to every lane, abs(dx), abs(dy), their maximum,          9.5-9.8 ns
      abs(dw), abs(dh), their maximum, compare of each maximum against seven segment
      starts
S2    segment select, partial products of slope by distance for both models and both     7.8-9.3 ns
      intercepts in one carry-save tree, sum and carry registered
S3    final add, shift, minimum of LOOKAHEAD keys {cost, arrival index} by pairwise       about 9.2 ns
      compare, one-hot select of the winner, update of the last shot and the slot
===== ================================================================================== ============

Each stage register is clock-gated so that it captures once per round. A table entry holds a segment's start,
slope and intercept, so the term on a segment is intercept + slope * d and no subtraction is left in the loop.

A round starts only when the pool holds the first min(LOOKAHEAD, n) unissued shots of the current subfield,
where n is the number of its unissued shots. Every round then sees the same candidates whatever the input
timing, so the issued order is a function of the shot data and the tables alone. The winner's slot takes the
next shot from the prefetch on the same edge that issues it, so in steady state the next round starts at once.

The pool holds shots of at most two subfields. Shots of the next subfield fill slots as the current one drains
and are masked from the minimum. On the edge that issues the current subfield's last shot, the next subfield
becomes current, its shots are unmasked, and the last position returns to the rest position. The segment
registers have an active bank, which the lanes read, and a next bank, which seg_loader fills with a zone's eight
entries of both models from port 1 of the two model tables in about ten cycles. The next bank is copied into the
active bank on the edge that issues the current subfield's last shot, so the bank select stays off the S1 and S2
paths. A subfield whose zone equals the zone already in a valid bank is not loaded again. A round waits while
the active bank does not hold the current subfield's zone, which is why the full rate needs subfields of four
shots or more.

2.4 Outputs
-----------

md_unit reads the settle table for each non-empty subfield and offers its origin on the main-deflector command
once the last blanker word of the subfield before has been sent. timing_gen reads the dwell table for each
issued shot, sends the first word of a subfield only once its command has been accepted, and puts the larger of
the main-deflector price and the shot's settle time into that first word. From revision 1 (release 1.2) the
settle time of every word is at least SETTLE_MIN, a floor in ticks written over the register port and applied at
the head of timing_gen's queue as each word is taken for the link (section 9).

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The two clocks are asynchronous to each other. Each SDC clock is named after its port.

========== ============ ================ =============== ============================================
Clock      Port         Period, func     Period, shift   Content
========== ============ ================ =============== ============================================
clk_core   clk_core     12.5 ns (80 MHz) 50 ns (20 MHz)  all scheduling logic and all eight SRAMs
clk_reg    clk_reg      40 ns (25 MHz)   50 ns (20 MHz)  register port front end only
========== ============ ================ =============== ============================================

The register port crosses between the clocks by a four-phase level handshake. The request level crosses to
clk_core and the acknowledge level back to clk_reg through two-flop synchronizers, while the request fields and
the read data are held stable in registers.

3.2 Resets
----------

Each domain has its own active-low reset. Assertion is asynchronous, and release passes a two-flop reset
synchronizer. The registers that drive SRAM pins and capture SRAM data, the register port's field registers and
its read-data register take no reset, so that an asynchronous clear never lands inside an SRAM access.

A core reset alone clears the intake, both window halves, the refill, the pool, both segment banks, md_unit,
timing_gen, the control, error and counter registers, and the core side of the register handshake. SRAM
contents are kept. The blanker link and the main-deflector command link restart as a whole, with eight blanker
credits, so their receivers must share rst_core_n at the chip level. After a core reset the previous origin and
the last size are unknown. The first subfield's jump is priced at the settle table's last entry, and the first
shot's shaping term at its largest segment.

A register-port reset alone clears the request level, reg_ack and the acknowledge synchronizer. Its field
registers keep their values, so an access that the core has already seen completes with consistent fields.

The minimum lengths are derived below.

========== ===================================================================== ===========
Reset      Must cover                                                            Minimum
========== ===================================================================== ===========
rst_core_n the front end seeing the core acknowledge fall (two synchronizer       145 ns
           flops and one register, 3 clk_reg periods) and the core reset
           synchronizer (2 clk_core periods)
rst_reg_n  completion of an access already seen by the core (at most eight       160 ns
           clk_core periods) and the core lowering its acknowledge, within
           the front end's reset synchronizer (4 clk_reg periods in all)
========== ===================================================================== ===========

3.3 Modes
---------

There are two modes. func is the main mode. shift holds scan_en = 1 and test_mode = 1 and runs both clocks at
20 MHz. test_mode makes every internal reset follow its port directly, and scan_en enables every clock gate.
Scan is full: every flop is a scan flop, in eight chains stitched by location, seven on clk_core and one on
clk_reg, with no chain ending on the first stage of a synchronizer.

4 Memories
==========

All eight macros are the kit's dual-port macros on clk_core. Read data appears after the falling edge, so
every read is captured in a register at the macro's pins with no logic in between. The macros are listed below.

================ ================================== ============================ ============ ==============
Instance         Macro                              Contents                     Port 0 (RW)  Port 1 (R)
================ ================================== ============================ ============ ==============
u_win_a_lo, _hi  sky130_sram_2kbyte_1rw1r_32x512_8  window half A, bits 31:0,    intake write refill read
                                                    63:32
u_win_b_lo, _hi  sky130_sram_2kbyte_1rw1r_32x512_8  window half B                intake write refill read
u_sub_table      sky130_sram_1kbyte_1rw1r_32x256_8  sub-deflector model          register     seg_loader
u_shape_table    sky130_sram_1kbyte_1rw1r_32x256_8  shaping model                register     seg_loader
u_md_table       sky130_sram_1kbyte_1rw1r_32x256_8  main-deflector settle table  register     md_unit
u_dwell_table    sky130_sram_1kbyte_1rw1r_32x256_8  dose-to-dwell table          register     timing_gen
================ ================================== ============================ ============ ==============

A table write is accepted only while CONTROL.enable is 0 and STATUS.idle is 1, so no table address is written
on port 0 and read on port 1 in one cycle. A window address is read only after the cycle in which it was
written.

5 Floorplan and clocking
========================

5.1 Outline
-----------

The outline is a rectangle of 1.3:1, wider than tall. Its core is sized for a starting utilization of 46%,
counted as OpenROAD's initialize_floorplan counts it (standard cells of the scan netlist plus macros, over the
core). The macros take 1.901 mm2 (four of 683.1 um by 416.54 um and four of 479.78 um by 397.5 um).

The outline was fixed at RTL freeze from the synthesized netlist with every flop counted as its scan twin,
0.351 mm2 of standard cells. It is written into the floorplan script's settings as FLOORPLAN_CELL_AREA.

========= ======================================= =================
Item      Corners, um                             Size, um
========= ======================================= =================
Die       0 0 2547.48 1961.12                     2547.48 x 1961.12
Core      10.58 10.88 2536.90 1950.24             2526.32 x 1939.36
========= ======================================= =================

5.2 Placement
-------------

The floorplan follows the data flow from west to east. Every macro has pins on three sides, and the macros
obstruct met1 to met4 almost completely, so each pin edge faces a channel with standard-cell rows. The regions
are listed below.

================== ===============================================================================
Region             Contents
================== ===============================================================================
North row          u_win_a_lo, u_win_a_hi, u_sub_table, mirrored (MX) so that port 1 faces south
South row          u_win_b_lo, u_win_b_hi, u_shape_table, R0 so that port 1 faces north
East end of band   u_md_table above and u_dwell_table below a corridor for the blanker link
Band between rows  intake and refill at the west, the loop cluster in the middle, timing_gen and
                   md_unit at the east
Strips, channels   about 60 um between each row and the die edge, 60 um at the west edge and 80 um
                   between macros, for port 0 nets, side pins and their drivers
================== ===============================================================================

Each row is 1.846 mm of macros in 2.55 mm. The two rows and their strips take about 0.95 mm of the 1.96 mm
height, which leaves a band of about 1.0 mm. The loop cluster holds about 36,000 cells and is sized for about
60% placed density, about 0.8 mm square, so that the last-shot broadcast and the cost returns stay short.
Shot input pins are on the west edge, main-deflector pins on the north edge east of u_sub_table, blanker pins
on the east edge, and the register port, test and clk_reg pins on the south edge east of u_shape_table.
clk_core and rst_core_n enter at the southwest corner.

Soft blockages keep logic out of the channels between macros, out of the corridor between the east tables and
out of the strip east of them, which carry the macros' pin nets and the blanker link. With logic in the
corridor, global routing overflowed over the two tables (run grt1). The blanker pins span 100 um of the east
edge, centred on the corridor.

5.3 Clock tree
--------------

The core clock enters at the southwest corner. A trunk of strong clock inverters on met3 and met4 carries it
towards the loop cluster and branches before it, and the tree below balances the SRAM clock pins against the
flops. The insertion budget at ss is 0.8 ns for the trunk, 2.0 ns for the tree and 0.7 ns for the clock gate and
leaf, within the 3.5 ns limit, and the skew limit is 0.6 ns. clk_reg stays in the southeast.

5.4 Power grid
--------------

The grid uses met1 rails, met4 straps and met5 straps, and the block's supply pins are its met5 straps. Over a
macro there are met5 straps only, joined by via4 to the macro's met4 supply pins at its edges, and the core met4
straps stop at the macro halo. Signals route on met1 to met4, and met5 is left mostly free for the chip's own
routing. The static IR drop limit is 3% per rail, with 5 mW for each SRAM.

6 Budgets
=========

6.1 Loop stage
--------------

A loop stage has the budget below at ss_100C_1v60.

=============================== ========
Item                            ns
=============================== ========
Period                          12.500
Setup uncertainty (3%)          -0.375
Scan flop clock to output       -0.850
Scan flop setup                 -0.450
Local skew                      -0.200
Available                       10.625
After the 5% late derate        10.1
=============================== ========

6.2 SRAM read path
------------------

Read data is valid only after the falling edge, so the capture register has half a cycle less the macro's
clock-to-output. With 0.38 ns to 0.53 ns, derated by 10% because the macro has only a typical view, and the
uncertainty and setup above, about 4.7 ns is left for the wire from the macro pin to the capture register.

6.3 Port budgets
----------------

The port budgets count from the mean clock arrival at the registers. They are given below.

================================ ========== ================ ==================
Interface                        Clock      Budget, in/out   Edge
================================ ========== ================ ==================
Shot input                       clk_core   45% (5.625 ns)   west
Main-deflector command           clk_core   40% (5.0 ns)     north
Blanker link                     clk_core   50% (6.25 ns)    east
Register port                    clk_reg    40% (16 ns)      south
Test ports                       chain's    40%              south
================================ ========== ================ ==================

The resets and the crossings between clk_reg and clk_core are bounded at one core period, 12.5 ns.

6.4 Size
--------

The size estimate below is for LOOKAHEAD = 12 and comes to about 41,000 cells. LOOKAHEAD, from 8 to 14, is set
after the first synthesis to come nearest 38,000 cells, and does not change the throughput. The first synthesis
gave 61,817 cells at 12 and 43,163 at 8, because each lane's carry-save tree took about 3,400 cells against the
2,000 estimated, so LOOKAHEAD is 8 (runs syn1 and syn2).

============================================== =========
Unit                                           Cells
============================================== =========
settle_eval, 12 lanes                          24,000
issue_select (66 pairwise comparators)         7,300
cand_pool                                      2,000
seg_loader and segment banks                   2,500
shot_intake, shot_window, pool_refill          1,600
md_unit                                        900
timing_gen                                     1,200
reg_port and csr                               1,500
wrappers and other                             300
Total                                          41,300
============================================== =========

7 RTL freeze
============

The RTL is frozen at LOOKAHEAD 8, with the outline of section 5.1. From the freeze on, coverage runs in
continuous integration with every change, and a change to the RTL needs a reason from a timing or sign-off
report, a design review item or a failing test, which its commit message names.

8 Flow and sign-off
===================

The flow is OpenROAD-flow-scripts with Tcl hooks at each stage, and Python for floorplan generation and
timing triage. A technology set-up script builds a run-time copy of the installed platform that only removes
cells or tightens limits, with don't-use and clock-cell lists. The per-layer wire R and C used before routing
are correlated to OpenRCX extraction, and each of placement, clock tree synthesis and global routing has a
setup margin against the sign-off WNS.

Sign-off is the installed command signoff, configured in signoff/vsb_sched.toml, which includes the
specification's limits in signoff/vsb_sched.limits.toml. The modes are func and shift, and the corners are
ss_100C_1v60 (slow), tt_025C_1v80 (typical) and ff_n40C_1v95 (fast).

9 Revision 1
============

Release 1.2 is revision 1, release 1.1 with one functional change made as an ECO on its routed database. The
register SETTLE_MIN (0x406) sets a floor on the settle field of every blanker word, and CONFIG bits 7:4 read 1.
The cost that orders the issue is unchanged, so the issue order, the main-deflector commands, the dwell and the
index are those of release 1.1. The register, its timing against traffic and its resets are given in the
document vsb_sched interface, sections 7.1, 8 and 9.

SETTLE_MIN is kept through a core reset alone and through a register-port reset alone, and is cleared only
when both resets are asserted together, as at power-up, so that no reset lets a blanker word leave below the
floor that software wrote last.

The change adds the 21 SETTLE_MIN flops with their write enable and clock gate in csr, a reset synchronizer on
clk_core for them whose input is asserted only while both resets are, the read-back of 0x406 and the revision
bit in the read-data cone, and a compare and select of the queue head's settle time against SETTLE_MIN in front
of blk_data[20:0] in timing_gen. SETTLE_MIN is written in clk_core through the existing
register handshake, so no clock crossing is added. The frozen RTL stays in rtl/, and the change is a patch in
eco/settle_min/ that the build applies to a copy.

