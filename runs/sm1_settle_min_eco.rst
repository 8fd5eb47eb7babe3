sm1: the settle floor ECO on release 1.1's database
====================================================

1 Start
=======

The ECO works on release 1.1's final database as rebuilt by run release11-host2 (runs/release11.rst, section 5),
whose 6_final.odb has the sha256 that sign-off read in that run. The build folder of that run was copied into
this checkout's build folder, and its stage stamps were named again for the checkout's path, which the stamps
hash; no stage of release 1.1 was run again. Its setup slack at blk_data[20:0], at the read-data register and at
the ports, the clk_core arrivals around timing_gen at ss and ff, the nearest scan chains and the free area were
read before the patch with scripts/eco_region.tcl (runs/settle_min_before.txt). The figures that decided the ECO
are these:

- blk_data[20:0] D pins have +3.015 ns of setup slack at ss (bit 19), every bit from u_timing/read_pointer[0];
  the ports +3.660 ns; the read-data register's bits 20:0 +5.408 to +6.119 ns.
- The clk_core arrival window is 2.550 to 3.144 ns at ss (0.594 ns) and 0.992 to 1.212 ns at ff, set by the pool
  slots. blk_data's clock pins arrive at 2.857 to 2.963 ns at ss on u_timing/output_clk copies 4 to 7.
- A gate copy on a leaf buffer's net would put its flops 0.44 to 0.56 ns after that leaf, past 3.144 ns at ss,
  so the new gates go on the tree tap of a blanker word gate copy (clk_core_tree_1230_net, 110.6 fF).
- Chain 3 has a flop 5.9 um from the blk_data centroid and 140 flops within 100 um.
- The 100 um box around blk_data is at 77.5% without fill, with 1,902 um2 of fill.

2 Trials
========

Trials sm1a and sm1b were stopped and left no database. Their lines, from
build/orfs/logs/sky130hd/vsb_sched/settle_min/5_4_settle_min_eco.log, are below.

Run sm1a mapped the ECO logic for the 12.5 ns period. Setup repair then worked on a 21-bit ripple compare:

::

    final |   0 |   177 |   83 |   8 |  26 |  +0.1% |  0.006 |  -34.1 |  0.0 |  0 | u_timing/blk_data\[11\]$_DFF_PN0_/D
    ECO: of 100 start cells that repair resized, 16 keep their origin and 84 are restored

With the netlist read in OpenSTA alone, that compare and select took 5.56 ns at ss; mapped for 2 ns with the
flow's own ABC script (abc_area.script, which maps for delay and then buffers and sizes) it takes 2.01 ns, with
236 cells against 129. The run was stopped, and the logic is now mapped that way. Repair had also sized up 100
start cells that drive the nets the change loads; the request fields, start and access_addr now reach the new
cells through a buffer beside each driver.

Run sm1b, with both changes, repaired without resizing most start cells and found no setup or hold violation:

::

    ECO: 409 touched nets repaired for slew and capacitance
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.
    ECO: of 21 start cells that repair resized, 9 keep their origin and 12 are restored
    ECO: wires of 114 changed nets removed
    ECO: wires of 1185 nets with pins across router regions removed
    ECO: detailed route of 2725 nets without wires

Its detailed route did not converge. Release 1.1's route ECO began at 5,652 violations and was clean after ten
passes; sm1b began at 20,322 and stood at 9,400 after three, most of them shorts on met1, and a pass took 27
minutes:

::

    [INFO DRT-0199]   Number of violations = 20322.
    [INFO DRT-0199]   Number of violations = 11538.
    [INFO DRT-0199]   Number of violations = 10495.
    [INFO DRT-0199]   Number of violations = 9400.
    Short                0   5267      7   2198      1    367     47

The cells that the ECO makes in the database had no supply nets before the detailed route, since the supply
pins were joined only after the last route, as in release 1.1's route ECO. The run was stopped, and the supply
pins are now joined before every detailed route.

Run sm1c joined the supply pins before the detailed route and went the same way: 5,783 violations at half of
the first pass and 15,249 at nine tenths, against 20,322 for the whole pass in sm1b. The database that it wrote
before the route (5_4_eco_preroute.odb) was read by bins. The new cells lay packed beside timing_gen, 48 of them
in the 50 um square at x = 2000 um, y = 950 um and 26 in the one beside it, in a region at 77.5% without fill,
because each cell had taken the fillers nearest to it. Of the 1,560 nets without wires before the route, 418
were new, 107 had changed pins, and 1,142 were unchanged nets, 546 of them in the 200 um square around the new
cells: the incremental global route had given them new routes. The run was stopped. Each 20 um square now gives
up at most 8% of its area to new cells (ECO_BIN_SHARE), and the flops are shared among three gate copies by
place once they are legalized, since they now spread further.

Run sm1d placed each new cell into a run of adjacent fillers near it, with no 20 um square giving up more than
12% of its area, so that no legalization moved a cell (a maximum displacement of 0.0 um). The flops spread over
about 200 um and three gate copies took seven each. Repair again found no setup or hold violation, and 16 start
cells were sized up by the net repair, of which 5 kept their origin and 11 took their old master back. The
detailed route went as in sm1c, 6,447 violations at half of the first pass and 15,341 at nine tenths, so the
packing was not the cause:

::

    ECO: 516 filler cells removed to make room for 309 cells
    max displacement            0.0 u
    ECO: u_csr/u_settle_gate.u_cell at 1920960 1162800 drives 7 flops
    ECO: u_csr/u_settle_gate.u_cell_copy_1 at 1964660 1108400 drives 7 flops
    ECO: u_csr/u_settle_gate.u_cell_copy_2 at 2072760 980560 drives 7 flops
    ECO: 21 flops spliced into chain 4 between u_md_table/p1_rdata\[15\]$_DFFE_PP_ and u_timing/origin_accepted$_DFFE_PN0P_ at position 493
    ECO: wires of 110 changed nets removed
    ECO: wires of 1180 nets with pins across router regions removed
    ECO: detailed route of 2639 nets without wires

One difference from release 1.1's route ECO is left: that stage removes every filler before its first repair and
places them again after its last detailed route, while sm1b to sm1d routed with all 317,387 fillers of the start
database in place. Run sm1e takes the fillers out for each detailed route and puts them back after it.

Run sm1e did so and went the same way again: 2,546 nets without wires before the route, 6,748 violations at half
of the first pass and 15,211 at nine tenths. It was stopped. The fillers were not the cause, and the supply pins
and the packing were not either (sm1c, sm1d).

::

    ECO: wires of 113 changed nets removed
    ECO: wires of 1184 nets with pins across router regions removed
    ECO: detailed route of 2546 nets without wires
        Completing 50% with 6748 violations.
        Completing 90% with 15211 violations.

One pass of the detailed router on sm1e's database before its route, sorted by source and place with
scripts/eco_route_probe.tcl (runs/sm1e_route_probe.txt), ended at 10,588 violations. 9,525 of them lie in the
100 um wide column at x = 1900 to 2000 um, y = 800 to 1100 um, between the blanker word registers and the west
edge of u_md_table (x = 1997 um), where the blanker link nets leave for the corridor to the east pins. 4,339 are
between a new net and an unchanged one and 4,718 between two unchanged nets, so the new routes crowd a column
that was full already, and the router does not clear it:

::

    violations after one pass: 10588
      Short met1                                 5786
      Short met2                                 2632
      old_net+old_net                            4718
      new_net+old_net                            4339
      new_net+new_net                            1181
      1900,900                                   6010
      1900,800                                   2471
      1900,1000                                  1044

The next attempt should keep the compare, its inputs and outputs and the flops out of that column: the compare
can sit west of it, beside the queue head's mux in timing_gen, with only the 21 select outputs crossing to the
blanker word registers, and the bin share can be read against the routing demand of the region rather than its
cell area alone.

3 Open
======

No run has yet written an edited database, so the ECO's sign-off run, its frozen figures, the project's own
checks on the edited block, the picture of the edited region and the before-and-after table against release11
are not made. What the runs have shown, and what stays to be found, is below.

- Placement and repair hold: the 238 mapped cells, 21 flops and three gate copies go into filler runs with no
  start cell moved, and repair ends with no setup or hold violation at the estimate, after sizing up 11 to 21
  start cells of which 5 to 9 keep their origin.
- The first detailed route pass ends near 20,000 violations, most of them shorts on met1 and met2, against
  5,652 in release 1.1's route ECO, and later passes barely lower it (sm1b: 11,538, 10,495, 9,400). Nine tenths
  of them lie in one 100 um column beside u_md_table's west edge, where the new routes meet the blanker link's.
- Before that route about 1,000 unchanged nets have lost their wires in the incremental global route, beyond
  the 110 changed nets and the 1,180 split-pin nets, half of them in the 200 um square around the new cells.
  With them the reroute comes to about 2,650 nets, over the target of 2,500 (flow notes, section 8.2).
