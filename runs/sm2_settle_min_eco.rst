sm2: the settle floor ECO with its logic split by place
======================================================

1 Cause and change
==================

Runs sm1b to sm1e put every new cell beside timing_gen, and their detailed routes stalled at 9,000 to 20,000
violations, nine tenths of them in the column between the blanker word registers and u_md_table's west edge
(runs/sm1_settle_min_eco.rst). The write data, the request fields and access_addr came about 1 mm north from the
register port's field registers to the flops there, and SETTLE_MIN went the same way back to the read-data
register, 43 long nets and the write enable, all up that column.

Release 1.1's final database was rebuilt in this session from a clean checkout of commit 5884c66 (its route ECO
gave the same result lines as release11: setup +0.039 ns, hold 0.094 ns, 2,041 nets rerouted, 133 cells moved),
and its build was copied into this checkout with the stage stamps named for its path, as in sm1. The reading of
that database by 50 um squares (scripts/eco_density.tcl, runs/sm2_region_density.txt) shows the column's rows
80 to 90% full of cells, with 2,500 to 3,700 um of met2 a square, and the rows north of it beside u_md_table
(y = 1,150 to 1,300 um) more than 80% fill. The 21 drivers of the queue head's settle time stand in the column,
between x = 1,939 and 1,974 um, beside the blanker word registers.

So the ECO now has two mapped modules. settle_min_access (write decode and read-back, 68 cells), the 21 flops,
their gates and the new reset synchronizer go beside the field and read-data registers at the south edge, and
settle_min_compare (204 cells) goes north of the blanker word registers, with a buffer for each SETTLE_MIN bit
there. Only the 21 SETTLE_MIN nets cross the block. The same change brings in revision 1's mended reset:
SETTLE_MIN's flops take their reset from a synchronizer of their own (u_floor_reset), whose input is the OR of
the two raw resets, so only both resets together clear it.

2 Runs
======

Run sm2a placed the compare 150 um north of the registers, moved whole from where the spread had put it. Its
first detailed route pass ended at 5,147 violations, against 5,652 for release 1.1's own route ECO and 20,322
for sm1b, and the route was clean after ten passes:

::

    ECO: wires of 99 changed nets removed
    ECO: wires of 1200 nets with pins across router regions removed
    ECO: detailed route of 1812 nets without wires
    [INFO DRT-0199]   Number of violations = 5147.
    [INFO DRT-0199]   Number of violations = 1044.
    [INFO DRT-0199]   Number of violations = 680.
    ...
    [INFO DRT-0199]   Number of violations = 0.

Of the 1,812 nets without wires, 99 had changed and 1,200 were split-pin nets, and nearly all of the other 513
belong to the 479 new cells, so few unchanged nets lost their wires in the incremental global route, where sm1
lost about 1,000. The
extraction after the route then read setup at ss as -4.173 ns with 255 pins over the slew limit, where repair
before the route had found no violation. Repair resized 65 cells, and the stage stopped with a double free in
eco_settle_resized, which destroyed a filler that an earlier resized cell had taken. Its bins now hold names.

Run sm2b buffered the queue head's settle time beside its drivers, as the other inputs are, and put the compare
120 um north. Its route was clean after twelve passes (first pass 5,111). Its extraction read -5.179 ns at ss,
with 214 pins over the slew limit. A new session on its routed database with the same SPEF read the same
-5.179 ns at blk_data[3], so the figure is real, and the path shows the cause:

::

     3    0.044    0.348    0.419   12.039 ^ eco_settle_tap_70/X (sky130_fd_sc_hd__buf_2)
     2    0.036    0.530    0.515   12.881 ^ eco_compare_51/Y (sky130_fd_sc_hd__nand2_1)
     1    0.036    0.595    0.715   13.595 v eco_compare_54/Y (sky130_fd_sc_hd__nand2_1)
     2    0.040    0.443    0.649   14.244 ^ eco_compare_62/Y (sky130_fd_sc_hd__nor2_4)
     ...
     1    0.071    1.137    1.086   19.102 v eco_compare_195/Y (sky130_fd_sc_hd__nand2_1)
                                    -5.179   slack (VIOLATED)

The compare, moved whole, kept the spread's 160 um extent, and its chain of small gates drove 30 to 40 fF a
stage: the compare took 6.5 ns at ss where it was mapped for 2. Repair in the editing session had seen none of
this, since that session's timing does not follow every connection that the edits make through the database;
the new session sees them. The stage then stopped when a rebuffer cell found no fillers within 400 um.

Run sm2c edited and placed in one session, wrote the edited database with the changed nets unwired, and
repaired and routed in a second session on it (eco/settle_min/settle_min_route.tcl). The compare kept the
spread's arrangement drawn in to 0.3 of its size about a point 100 um north of the registers, and its cells
could take 35% of a 20 um square, where the rest take 12%. Each detailed route came out clean, and setup at ss
after the first route was much nearer, but repair did not converge:

::

    ECO result stage=round2 corner=slow mode=func setup_wns=-0.594 setup_tns=-2.248 hold_wns=0.422 slew=59
    ECO: of 365 start cells that repair resized, 56 keep their origin and 309 are restored
    ECO result stage=round3 corner=slow mode=func setup_wns=-1.695 setup_tns=-27.242 hold_wns=0.445 slew=87
    ECO: of 289 start cells that repair resized, 146 keep their origin and 143 are restored
    ECO: antenna round 1, 32 pins
    ECO: 78 diodes added
    Error: settle_min_route.tcl, 168 ECO: no run of fillers for eco_settle_diode_8 within 400 um

Two causes show in its lines. Repair sized up hundreds of start cells in each round after the route, and the
ones that could not keep their place took their old master back, which undid what repair had counted on. Of
the 59 pins over the slew limit after the first route, most were on nets that the ECO had not touched but that
came back on new routes: split-pin nets such as u_dwell_table's addr1[2] (1.19 ns) and a row of antenna diodes
on one net (0.90 ns), which the repair of touched nets does not reach. The stage then stopped in its first
antenna round, because a diode for an SRAM pin was placed from the macro's centre, far from any filler.

Run sm2d, beside sm2c on other cores in a clone of the same tree, put the compare 60 um north and added the
repair of every net over the slew limit in the rounds after the first route. After its first route it read
-1.147 ns at ss with 94 pins over the slew limit; it was stopped, since it would have met the same antenna
fault.

Runs sm2e (compare 100 um north) and sm2f (60 um north, in the clone) held every start cell dont_touch while
setup and hold were repaired, so that timing repair would size and buffer new cells only, repaired every net
over the slew limit after the first route, and placed each antenna diode from its pin's own box. After the
first route they read -0.609 ns (65 slew pins) and -1.147 ns (94). In sm2f setup repair then stopped the stage,
trying to rebuffer in front of a start cell that it was told to keep:

::

    [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance u_timing/_1753_

sm2e was stopped before it reached the same step. Runs sm2g (100 um) and sm2h (60 um, in the clone) dropped the
hold and kept the slew repair and the diode placement. sm2g went as sm2c: clean routes, and setup at ss went
from -0.609 ns after the first route to -1.796 ns after the second, with 303 of the 353 start cells that repair
had sized up in round 2 restored. Its first round repeated sm2e's line for line (1,862 nets, 5,384 violations in
the first pass, -0.609 ns), as runs at a fixed thread count do. It stopped after the hold repair of round 3 on a Tcl error ("key "" not known
in dictionary"), whose place is not found. sm2h stopped in round 2 when a new cell that repair had sized up in
the south channel found no fillers within 400 um under the bin share; the share is now lifted for such a cell.

::

    ECO result stage=round2 corner=slow mode=func setup_wns=-0.609 setup_tns=-2.156 hold_wns=0.452 slew=65
    ECO: of 353 start cells that repair resized, 50 keep their origin and 303 are restored
    ECO result stage=round3 corner=slow mode=func setup_wns=-1.796 setup_tns=-29.371 hold_wns=0.447 slew=86
    Error: settle_min_route.tcl, 135 key "" not known in dictionary

3 Before and after
==================

The figures below are from the stage logs. Release 1.1's route ECO is the reference for a detailed route on this
database; the setup figures are the ECO's own extraction at ss in func mode after the first detailed route.

=========== ================ ============= ============= ================ =================================
Run         Nets routed      First pass    Passes to 0   Setup after the  Ended
            in the first     violations                  first route, ns
            route
=========== ================ ============= ============= ================ =================================
route ECO   1,450            4,791         10            (+0.039 at end)  release 1.1, clean, met
of rel. 1.1
sm1b        2,725            20,322        stopped at    not reached      stopped, 9,400 after 3 passes
                                           9,400
sm2a        1,812            5,147         10            -4.173           double free in round 2
sm2b        1,815            5,111         12            -5.179           no fillers for a rebuffer
sm2c        1,827            4,618         12            -0.594           antenna diode at an SRAM centre
sm2e        1,862            5,384         17            -0.609           stopped before setup repair
sm2g        1,862            5,384         17            -0.609           Tcl error after round 3's repair
=========== ================ ============= ============= ================ =================================

4 Open
======

- No run has ended with an edited database. The ECO's sign-off run, its frozen figures, the project's own checks
  on the edited block, the picture of the edited region and the before-and-after table against release11 are
  not made.
- Setup at blk_data after the route: the compare and select that the queue head's settle time passes through
  take about 2 ns more at ss than the 3.0 ns of slack that release 1.1 has there allows once routed, and repair
  after the route, which sizes up hundreds of start cells and then restores those that cannot keep their place,
  makes it worse from round to round (sm2c, sm2g). Repair held to new cells stopped on ODB-0370 (sm2f). Not yet
  tried: repair with the resizer's moves limited to new cells by other means, a compare mapped for less than
  2 ns, and the compare nearer the blanker word registers than 60 um.
- About 60 to 90 pins over the slew limit after each route, most on split-pin nets that the route ECO's unwiring
  sends on new routes.
- The Tcl error at the end of sm2g's round 3 is not located.
- The targets of the frozen figures are likely missed: 107 repair buffers against 72 and 50 to 150 start cells
  kept at a larger size against 70.

5 Later reading
===============

Runs sm3a to sm3d (runs/sm3_settle_min_eco.rst) showed that the "start cells that repair resized" of sections 2
and 4 were fillers, made again under start fillers' names by the detailed route step's filler placement, and
that this placement put back about 1,100 of some 317,000 fillers, so that later cells found no room. Repair
had not sized up hundreds of start cells; the worsening after the second route came from sizing on the
estimating path, which re-estimates each sized cell's nets from placement.
