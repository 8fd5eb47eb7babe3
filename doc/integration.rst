============================
vsb_sched integration notes
============================

1 Block
=======

vsb_sched is a flat hard block on sky130hd with eight SRAM macros inside. Its die is 2547.48 um by 1961.12 um,
with the origin at the lower left corner, and its core is 10.58 10.88 2536.90 1950.24. clk_core runs at 80 MHz
and clk_reg at 25 MHz, and the block is timed at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 with 5% OCV.
The ports, word formats and protocols are specified in the document vsb_sched interface.

The block is signed off as release 1.1: `make signoff` from a clean checkout of commit 3664443 with an empty
build folder (run release11) gave SIGNOFF PASS, and every measured figure below comes from that run's final
database and sign-off reports unless a section names another.

2 Pins and obstruction
======================

2.1 Pin map
-----------

Every signal pin is on the die edge, on met2 on the north and south edges and on met3 on the west and east
edges. met2 pins are 0.14 um wide and 0.48 um deep, met3 pins 0.30 um wide and 0.80 um deep. The pins of each
group are placed within the region that the floorplan script gives them, and their spans in run release11 are
listed below (pin centres along the edge).

====== ====== ========================================= ===================== =====================
Edge   Layer  Ports                                     Span in release11, um Region, um
====== ====== ========================================= ===================== =====================
West   met3   shot_valid, shot_ready, shot_data[63:0]   y 1202.58 to 1311.38  y 489.10 to 1466.36
North  met2   mdc_valid, mdc_ready, mdc_data[47:0]      x 2077.59 to 2122.67  x 2076.90 to 2536.90
East   met3   blk_valid, blk_credit, blk_data[47:0]     y 927.86 to 1025.78   y 926.90 to 1026.90
South  met2   reg_req, reg_ack, reg_write,              x 2077.59 to 2167.75  x 2076.90 to 2536.90
              reg_addr[11:0], reg_wdata[31:0],
              reg_rdata[31:0], clk_reg, rst_reg_n,
              scan_en, test_mode, scan_in[7:0],
              scan_out[7:0]
South  met2   clk_core (x 69.23), rst_core_n (x 70.15)  x 69.23 to 70.15      x 0 to 70.58
====== ====== ========================================= ===================== =====================

2.2 Obstruction
---------------

Signals inside the block route on met1 to met4, and the block obstructs those layers over its whole outline. The
sign-off routing check found no net above met4 (run release11). met5 carries only the supply straps of section 6,
which run east to west, so the chip's own routing can cross the block on met5 in the 51.2 um gaps between
straps, and only east to west. The shorter supply shapes of section 6.1 narrow four of those gaps over part of
their length.

3 Clocks
========

clk_core enters on the south edge at x = 69.23 um, at the southwest corner, and a trunk of clock inverters on
met3 and met4 carries it towards the loop cluster, where the tree branches. clk_reg enters on the south edge
at x = 2160.39 um and clocks the register port front end and scan chain 7 only. The two clocks are asynchronous
to each other.

The arrivals at the block's sinks are given below for each corner (run release11). They were measured by
scripts/clock_report.py on the final database with the sign-off run's SPEF of the same corner, and for tt and ff
with that corner's cell library. They are late arrivals with the 5% derate, over 4,223 flops and 16 SRAM clock
pins for clk_core and 83 flops for clk_reg. The mean arrival is the sign-off figure, midway between early and
late, from which every port budget of section 4 counts. The port spread is the largest distance of a port
register's arrival from that mean.

======== ============= ======== ========= ======== ======== ============= =============
Clock    Corner        Min, ns  Mean, ns  Max, ns  Skew, ns Mean arrival  Port spread
======== ============= ======== ========= ======== ======== ============= =============
clk_core ss_100C_1v60  2.550    2.889     3.144    0.594    2.752 ns      0.251 ns
clk_core tt_025C_1v80  1.472    1.664     1.811    0.339    1.585 ns      0.126 ns
clk_core ff_n40C_1v95  0.992    1.116     1.223    0.231    1.063 ns      0.080 ns
clk_reg  ss_100C_1v60  1.010    1.049     1.095    0.085    0.999 ns      0.043 ns
clk_reg  tt_025C_1v80  0.545    0.565     0.590    0.045    0.538 ns      0.024 ns
clk_reg  ff_n40C_1v95  0.362    0.377     0.394    0.031    0.359 ns      0.016 ns
======== ============= ======== ========= ======== ======== ============= =============

The chip balances the registers that drive or capture each interface to the block's mean arrival at each corner.
The clk_core insertion delay of 3.144 ns and its skew of 0.594 ns lie within the 3.5 ns and 0.6 ns limits
(run release11), and the port spreads within the sign-off bound of 0.5 ns for clk_core and 1.2 ns for clk_reg.

4 Port budgets
==============

4.1 Budgets
-----------

Each budget is a share of its clock's period and counts from the block's mean clock arrival of section 3. The
budgets are given below.

====================== ========================================== ========= =========== ====================
Interface              Ports                                      Clock     Edge        Budget, in and out
====================== ========================================== ========= =========== ====================
Shot input             shot_valid, shot_data in, shot_ready out   clk_core  west        45%, 5.625 ns
Main-deflector command mdc_ready in, mdc_valid, mdc_data out      clk_core  north       40%, 5.0 ns
Blanker link           blk_credit in, blk_valid, blk_data out     clk_core  east        50%, 6.25 ns
Register port          reg_req, reg_write, reg_addr, reg_wdata    clk_reg   south       40%, 16 ns
                       in, reg_ack, reg_rdata out
Scan, chains 0 to 6    scan_in[6:0], scan_out[6:0], scan_en,      clk_core  south       40%, 5.0 ns in func,
                       test_mode                                                        20 ns in shift
Scan, chain 7          scan_in[7], scan_out[7]                    clk_reg   south       40%, 16 ns in func,
                                                                                        20 ns in shift
====================== ========================================== ========= =========== ====================

At an input the chip must bring the data to the pin within the budget after the clock edge at the block's mean
arrival, and must hold it until that edge (a minimum input delay of 0). At an output the block drives the pin
within the period less the budget, and the chip has the budget for its wire and its capture register's setup.
The block's output changes no earlier than the edge at its mean arrival, which is what the chip's hold check at
that register may count on. Inputs are timed with a sky130_fd_sc_hd__buf_4 driving each pin and outputs with
a load of 10 fF, so a weaker driver or a larger load at the chip takes from the budget. On run release11 the block's
side of every output budget held with at least 3.660 ns at ss (blk_data[11]).

The reset pins are asynchronous. The block bounds the path from each reset pin to its registers at 12.5 ns and
releases each reset through its own synchronizer, so the chip's release needs no timing to either clock.

4.2 Blanker link receiver
-------------------------

The blanker receiver must follow these rules.

- Its buffer holds eight words. The link starts with eight credits after a core reset, and a word is sent, with
  blk_valid high for one cycle, only while a credit is held.
- Each cycle with blk_credit high returns one credit. The receiver returns one credit for each word that leaves
  its buffer, so that the block never holds more than eight.
- The words arrive in issue order. The deflector drivers select the position and size of each shot by the
  arrival index in the word (bits 45:37).

4.3 Main-deflector command receiver
-----------------------------------

The command is a valid/ready stream, and mdc_valid stays high with mdc_data stable until the command is
accepted. The command of subfield s is offered no earlier than the cycle after the last blanker word of s-1, and
the first blanker word of s is presented on a clk_core edge after the one that accepts the command of s. The
receiver must apply an accepted origin only when the blanker driver reaches the word flagged as the first of its
subfield (bit 46). Up to eight words of earlier subfields can still wait in the blanker receiver's buffer, so the
receiver must hold up to nine accepted origins that are not yet applied, or hold mdc_ready low until it has room.

4.4 Shared reset
----------------

The blanker link and the main-deflector command link restart as a whole with rst_core_n. The blanker receiver
and the main-deflector command receiver must therefore be reset by the same rst_core_n as the block, so that
the credit count and the command order start together on both sides.

5 Resets
========

Each reset is active low, asserted asynchronously and released through a two-flop synchronizer in its own
domain. Either reset may be applied alone, in either order, or both together, and no order between them is
required. Where the two resets overlap, the chip holds both asserted together for at least 160 ns (interface,
section 9). Both clocks must run while a reset is asserted, since the minimum lengths count their periods. The
minimum lengths and what each reset alone does at the ports are given below.

========== =============================== ================================================================
Reset      Minimum length                  Alone, at the ports
========== =============================== ================================================================
rst_core_n 145 ns (3 clk_reg periods and   shot_ready, mdc_valid and blk_valid are low from the assertion,
           2 clk_core periods)             and rise no earlier than the third clk_core rising edge after
                                           the release. Words in the window and pool are lost, and the
                                           links restart with eight credits. SRAM contents are kept. A
                                           register access in flight either completes before the reset or
                                           is performed once more after it, and an access that waits while
                                           the core is in reset is performed once the core leaves it.
rst_reg_n  160 ns (4 clk_reg periods)      reg_ack is low while rst_reg_n is active. An access in flight is
                                           performed at most once, with the fields as held, and is not
                                           acknowledged, so the master repeats it. An access presented in
                                           the first clk_reg cycle after the release is accepted. The core
                                           ports go on unchanged.
========== =============================== ================================================================

When both resets are asserted together, both sides start clean and an access in flight is lost and never
acknowledged. In shift mode (test_mode = 1) every register reset follows its port directly, so the chip must
hold both resets inactive while the chains shift.

6 Power
=======

6.1 Supply pins
---------------

The supply pins are the block's met5 straps, VDD and VSS, 3.2 um wide and running east to west across the core
from x = 10.58 um to x = 2536.90 um. Each net has 18 such straps at a pitch of 108.8 um, VDD from y = 90.88 um
to 1940.48 um and VSS from y = 36.48 um to 1886.08 um (lower edges). VDD has two shorter pin shapes at
y = 23.90 um and 47.70 um, and VSS three at y = 506.70 um and 975.90 um, 20 and 21 shapes in all. The chip's met5
grid must join every strap. The straps end at the core edges, 10.58 um inside the die's west and east edges.

6.2 Static IR drop
------------------

The drop is counted at the workload's power with every met5 pin shape held at the supply (run release11). The limit
of 3% per rail is shared between the block and the chip's grid, since their drops add, and what the block leaves
is given below.

====== ================ ======================== ======================
Rail   Block drop       Worst at                 Left to the chip
====== ================ ======================== ======================
VDD    2.15 mV, 0.120%  u_window.u_win_a_lo      2.88% (51.8 mV)
VSS    1.83 mV, 0.102%  u_dwell_table            2.90% (52.2 mV)
====== ================ ======================== ======================

Because every pin shape is held at the supply, the figure leaves out the drop along each strap to the point where
the chip feeds it. The power grid was sized by hand for met5 fed only at the west and east edges, which gives
about 9 mV (0.5%) at a strap's middle at 100 mW. That figure is an estimate, not a run.

6.3 Power
---------

Power at tt_025C_1v80 on the bench's workload run (test=workload, seed 1, func mode, 112.4 us) is given below
(run release11), grouped by scripts/power_groups.py from the sign-off run's instance table. The clock network is
the clock buffers, inverters and gates; the flops' own clock pins count as sequential. The activity comes from a
run without cell delays, so glitch power is left out.

======================== ============
Group                    Power, mW
======================== ============
Clock network            8.92
Sequential               3.86
Combinational            8.41
SRAMs                    70.08
Total                    91.26
======================== ============

The SRAM figure holds the macros' Liberty power on the workload plus 5 mW for each macro, which the
specification's limits add to every SRAM instance for sign-off, and the drop analysis takes the same sums.
Both are estimates, because the macros have a typical view only. The figures per macro, from the instance table
of the sign-off run, are given below.

================================== ====== ======================== =========================
Macro                              Count  Liberty, workload, mW    With 5 mW added, mW
================================== ====== ======================== =========================
sky130_sram_2kbyte_1rw1r_32x512_8  4      4.44                     9.44
sky130_sram_1kbyte_1rw1r_32x256_8  4      3.08                     8.08
Eight macros                              30.08                    70.08
================================== ====== ======================== =========================

Without the 5 mW per macro the block draws 51.26 mW at tt on the workload.

7 Scan
======

Scan is full, in eight chains stitched by location, seven on clk_core and one on clk_reg. The chains of run
release11 are given below, and the scan shift simulation passed through every one of them on the final database.

===== ========= ========== =========== ========
Chain Clock     Input      Output      Flops
===== ========= ========== =========== ========
0     clk_core  scan_in[0] scan_out[0] 603
1     clk_core  scan_in[1] scan_out[1] 603
2     clk_core  scan_in[2] scan_out[2] 603
3     clk_core  scan_in[3] scan_out[3] 604
4     clk_core  scan_in[4] scan_out[4] 603
5     clk_core  scan_in[5] scan_out[5] 603
6     clk_core  scan_in[6] scan_out[6] 604
7     clk_reg   scan_in[7] scan_out[7] 83
===== ========= ========== =========== ========

Shift mode holds scan_en = 1 and test_mode = 1 and runs both clocks at 20 MHz (50 ns), with 1.5 ns of setup and
0.05 ns of hold uncertainty. scan_en enables every clock gate, and test_mode hands every register reset to its
port. In functional operation scan_en and test_mode are held at 0, and scan_out is undefined. Shift is the only
test mode that is signed off.

8 Fill and estimates
====================

The block carries no metal fill (USE_FILL = 0), only the standard-cell fillers. The stock layer map streams fill
shapes to the wrong GDS layers, and the sign-off DRC did not check density (run release11). The chip must fill the
block's area and check density there, and the capacitance that its fill adds is not in the block's extraction.

The SRAMs have a typical view only. The figures below rest on it and are estimates.

- Every setup and hold figure on a path to or from an SRAM pin, at every corner, with the macro's delays derated
  by 10% each way.
- The SRAM clock pin arrivals of section 3.
- The SRAM power and the static IR drop of section 6.

9 Liberty model
===============

`make handoff` writes a Liberty timing model of the block for each of ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95, each in an OpenROAD session of its own with only that corner's libraries, from the func SDC
without driving cells. It then compares each model with the block's own timing at a few ports of every interface
(build/handoff/port_timing.rst). The block's figure is the sign-off timing, with the corner's SPEF, the 5%
derates and the buf_4 drivers at the inputs; the model's is OpenSTA's reading of the Liberty file, which holds
neither the derates nor the drivers' edges. scripts/check_timing_model.py accounts for both and fails when what
remains differs by more than 1 ps for setup and hold or 20 ps for clock to output. On run release11 it passed on
2,286 figures at the three corners.

An excerpt at ss_100C_1v60 from port_timing.rst of run release11 is given below, in ns, the worse of rise and fall.
The model reads 0.07 to 0.36 ns better than the block, and the derates and edges account for that difference.

============= =============== ====== ====== ========== ======= ======
Port          Figure          Model  Block  Difference Derates Edges
============= =============== ====== ====== ========== ======= ======
shot_valid    setup           2.200  2.539  -0.339     +0.329  +0.010
shot_data[0]  hold            1.088  1.356  -0.268     +0.204  +0.064
mdc_valid     clock to output 5.346  5.702  -0.356     +0.271  +0.085
blk_credit    setup           -0.648 -0.477 -0.171     +0.185  -0.014
blk_data[46]  clock to output 4.508  4.822  -0.314     +0.230  +0.084
reg_req       setup           1.229  1.296  -0.067     +0.095  -0.028
reg_rdata[0]  clock to output 1.998  2.154  -0.156     +0.103  +0.053
============= =============== ====== ====== ========== ======= ======

The chip should therefore time the block with the model and its own OCV derates, which the model leaves out,
and with its real drivers and loads at the pins. The models count from the block's clock and data pins, with
the block's clock tree inside their arcs. The SRAMs' typical-only view sits in every arc through an
SRAM, as section 8 says.

10 Revision 1
=============

Release 1.2 is revision 1 of the block: release 1.1 with the settle floor register SETTLE_MIN, made as an ECO
on release 1.1's routed database. The ports, pins, outline, supply pins, obstruction and clocking are those of
release 1.1, so the chip's floorplan, grid and pin connections do not change between the two. The register is
given below.

========= =========== ====== ==============================================================================
Address   Name        Access Content
========= =========== ====== ==============================================================================
0x405     CONFIG      ro     bits 3:0 LOOKAHEAD (8), bits 7:4 revision: 0 in releases 1.0 and 1.1, 1 in 1.2
0x406     SETTLE_MIN  rw     bits 20:0 settle floor in ticks, 0 after both resets together, kept by either
                             reset alone
========= =========== ====== ==============================================================================

Software tells the revisions apart by CONFIG bits 7:4, read after reset. CONFIG reads 0x08 on revision 0 and
0x18 on revision 1. On revision 0 a write to 0x406 is ignored and 0x406 reads 0, so a driver that writes
SETTLE_MIN and reads it back also finds the revision, but CONFIG is the one to rely on. SETTLE_MIN keeps its value
through a core reset alone and through a register-port reset alone, and is cleared whenever both resets are
asserted together, as at power-up. So the driver writes it once after power-up, and again
after any reset of both, before it sets CONTROL.enable, and a core reset never lets a word leave below the floor
written last. It can be written with traffic running, and every blanker word after the write's reg_ack carries
the new floor. With SETTLE_MIN at 0 the blanker words are
those of revision 0.

The hand-off views of revision 1 are built by `make settle-min-handoff` in build/handoff_settle_min, with the
same names and checks as release 1.1's. Revision 1 is built but not signed off: its edited database misses
setup at ss by 1.750 ns, and signal slew, clock-pin slew and clock skew (README, section Status), so no view or
figure of it is given here, and the sections above hold for release 1.1.
