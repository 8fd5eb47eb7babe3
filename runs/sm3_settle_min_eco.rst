sm3: the settle floor ECO with new cells sized on the routed extraction
=======================================================================

1 Cause and change
==================

Run sm2g, the last of sm2, missed setup at blk_data by 0.609 ns after its first detailed route and by 1.796 ns
after its second (runs/sm2_settle_min_eco.rst). Three causes were found in its records and databases in this
series; the first two were misread in sm2.

- The 289 to 383 "start cells that repair resized" of each round after a route were fillers. The detailed route
  step took the fillers out and put them back (remove_fillers, filler_placement), and filler_placement made new
  fillers, some under a start filler's name with another width; eco_settle_resized counted those and swapped
  the old filler back over its neighbours. A probe that compared run sm3a's routed database with the start
  database by name found 370 changed masters, all of them fillers.
- filler_placement in that step placed 1,080 to 1,279 fillers in runs sm3a to sm3d, against about 317,000
  taken out, since the placer's grid still held the removed ones; the step is the same in every run from sm2c
  on, whose logs were not kept. After the first route every new or sized cell searched a block without
  fillers, which is why sm2h, sm3a, sm3b, sm3c and sm3d stopped with "no run of fillers within 400 um" for a
  cell that repair had made.
- repair_timing on the estimating path (repair_timing_estimated, which runs it as on a design that is not
  routed) re-estimates the nets of each cell it sizes from placement, while every other net keeps its
  extraction, so it judged its own moves wrongly. On sm2g's routed database, with its extraction and every
  start cell held dont_touch, repair_timing itself with buffering, cloning and pin swaps off took blk_data
  from -0.609 to +0.005 ns by sizing 13 new cells (runs/sm3_sizing_probe.txt, scripts/eco_sizing_probe.tcl).

A fourth fault was found in sm3a's database: the access logic stood between y = 37 and 545 um, up to 500 um
north of the read-data register, because the spread drew the read-back gates along the SETTLE_MIN nets to the
compare, and its nets read up to 2.7 ns of slew after the route. And the two stages of the floor's reset
synchronizer had no scan enable: their SCE pins were on no net.

So the ECO now

- sizes new cells only for setup, with start cells held dont_touch for the call and buffering, cloning and pin
  swaps off (ODB-0370 in sm2f came from a rebuffer in front of a held cell); before the first route on the
  estimate with a margin of 0, after each route on the extraction of the routed wires, before the incremental
  global route starts, with the sizes then taken back and made again once it has started;
- routes with the fillers in place;
- lets a sized new cell keep its place where the fillers beside it give room, as a start cell does, and leaves
  fillers out of the count of resized start cells;
- draws the access logic in by ECO_ACCESS_SCALE (0.2) about the centroid of the field and read-data registers;
- gives the 23 new scan flops their scan enable through a buffer of their own;
- repairs only new nets for slew and capacitance before each route: of the 93 wire buffers after sm3a's first
  round, 65 stood on the SETTLE_MIN nets and 17 on read_next, and 11 on start nets or nets split from them;
- runs hold repair only where a corner misses the hold margin.

2 Runs
======

Runs sm3a and sm3b (commit 0826acb with the changes uncommitted; sm3b in a clone on seven threads) sized before
the first route with a margin of 0.5 ns on the estimate. Both made the estimate worse, from +0.039 ns to about
-0.5 ns at blk_data, and both read worse after the first route than sm2g: -1.605 ns with 123 pins over the
slew limit (sm3a) and -0.959 ns with 70 (sm3b). sm3a also moved the select, the 21 muxes of the compare, to the
blanker word registers, with one net, take_min, from the compare: its last gates then stood up to 60 um from
their registers in rows 80 to 90% full, and the one into blk_data[0] drove 59 fF at 0.49 ns. That split was
taken out again.

::

    sm3a  ECO result stage=round2 corner=slow mode=func setup_wns=-1.605 setup_tns=-22.119 hold_wns=0.442 slew=123
    sm3b  ECO result stage=round2 corner=slow mode=func setup_wns=-0.959 setup_tns=-12.937 hold_wns=0.394 slew=70

Runs sm3c (compare drawn in to 0.3, as sm2g) and sm3d (0.2, in the clone) sized before the first route with a
margin of 0 and drew the access logic in. After the first route they read -0.346 ns and -0.476 ns, with 32
pins over the slew limit in each, against -0.609 ns and 65 in sm2g. Sizing on the estimating path after the
route then made their figures worse, and both stopped on a buffer that found no fillers:

::

    sm3c  ECO result stage=round2 corner=slow mode=func setup_wns=-0.346 setup_tns=-1.313 hold_wns=0.438 slew=32
    sm3d  ECO result stage=round2 corner=slow mode=func setup_wns=-0.476 setup_tns=-1.171 hold_wns=0.440 slew=32

On sm3c's routed database and extraction, scripts/eco_sizing_probe.tcl sized 8 new cells and read +0.038 ns,
where the worst path is release 1.1's own (a pool slot's clock gate enable, +0.039 ns before the ECO).

Run sm3e routed with the fillers in place and sized after the route in the ECO's own session with
repair_timing itself (not the estimating path). Its first route read -0.428 ns with 32 slew pins; the sizing
then read its own moves as a loss (-0.428 to -0.671 ns), since that session's placement estimate re-estimated
the sized cells' nets, and the run was stopped. A session of its own on sm3e's routed database and extraction
(eco/settle_min/settle_min_size.tcl, which the stage now runs after each route), given by mistake a list of
cells that also held some of release 1.1's own wire buffers, read +0.105 ns after sizing 23 cells. Run sm3f ran that session inside the stage: it read -0.428 to +0.038 ns with 18 new cells sized, and the
stage then stopped on the swaps that made those sizes in the ECO's session, since they left the sized cells'
nets with invalid parasitics ("EST-0104 inconsistent parasitics state"); the extraction is now read again
after them.

::

    sm3e  ECO result stage=round2 corner=slow mode=func setup_wns=-0.428 setup_tns=-2.432 hold_wns=0.438 slew=32
    sm3f  settle_min_size: worst setup slack before -0.428 ns
    sm3f  settle_min_size: worst setup slack after 0.038 ns
    sm3f  settle_min_size: 18 new cells sized

Run sm3g made the sizes of its sizing session after the extraction was read again. It passed every round and
both antenna rounds (15 pins and 33 diodes, then 4 pins and 9 diodes), and its last detailed route ended with
no violation and no antenna, but the stage then stopped on its own check that every net has wires. Setup
after the second route read -0.413 ns where the sizing session had counted on +0.038 ns, since 17 of the 35
sized cells had gone to runs of fillers elsewhere; a sized new cell that cannot grow in place now has the
fillers of its row within 12 sites cleared and is legalized there (ECO_LOCAL_SITES), and the stage has four
repair rounds. sm3h was stopped in its second round when the check's cause was found in its first routed
database:

::

    sm3g  ECO result stage=round3 corner=slow mode=func setup_wns=-0.413 setup_tns=-3.986 hold_wns=0.440 slew=8
    sm3g  Error: settle_min_route.tcl, 300 ECO: the design has unrouted nets
    sm3h  design_is_routed -verbose on objects/5_4_eco_routed.odb: 283 nets not routed
          174 eco_compare_net*, 41 eco_settle_tap_net*, 21 eco_settle_receiver_net*, 19 eco_settle_net*,
          17 u_timing/word_settle[*], 11 u_csr/read_next[*]

The nets that the editing session made had no global route in the repair session, whose incremental global
route knows only what changes after it starts, so the detailed router left them without wires. Their
extraction was empty: the ECO's own session timed them on the placement estimate, and the sizing session on no
wire at all. Every after-route figure of sm2a to sm3h is therefore for a block in which these nets were not
routed, and none of them stands as a measure of the routed ECO. Run sm3i marked each such net by taking a pin
off and putting it back once the incremental route had started; the same 283 nets were left without wires,
and the new check after each detailed route stopped it there. The repair session now runs a global route of
the edited database before its incremental route starts.

Run sm3j (commit cb3aef3) is the first whose routed database has every net routed. Its first detailed route
took 12 passes to no violation (5,354 in the first), and its extraction read setup at ss at -2.685 ns, with 66
pins over the slew limit. The path shows why: every stage of the compare drives 11 to 44 fF of routed wire,
where the compare was mapped for about 5 fF a stage, and the compare takes 4.9 ns from the queue head's tap to
the D pin of blk_data[11]:

::

     3    0.039    0.307    0.386   11.946 ^ eco_settle_tap_69/X (sky130_fd_sc_hd__buf_2)
     1    0.015    0.384    0.401   12.912 v eco_compare_61/Y (sky130_fd_sc_hd__nand3_1)
     2    0.021    0.409    0.498   13.412 ^ eco_compare_62/Y (sky130_fd_sc_hd__nor2_2)
     2    0.024    0.360    0.455   13.867 v eco_compare_67/Y (sky130_fd_sc_hd__nand3_2)
     2    0.031    0.346    0.484   14.353 ^ eco_compare_108/Y (sky130_fd_sc_hd__nor2_4)
     3    0.044    0.223    0.248   15.422 ^ eco_compare_133/Y (sky130_fd_sc_hd__nand2_4)
     1    0.035    0.580    0.595   16.814 v eco_compare_168/Y (sky130_fd_sc_hd__nand2_1)
                           -0.845   14.133   library setup time
                                    -2.685   slack (VIOLATED)

The sizing session then stopped with a segmentation fault in GlobalRouter::addDirtyNet: on a database whose
every net has wires, repair_timing re-estimates changed nets through the incremental global router, which
that session had not started. It now runs repair_timing as on a design that is not routed, without a
placement estimate, so that each sized cell's nets keep their extraction; on sm3j's routed database and
extraction it sized 109 new cells and read -2.685 to -0.586 ns.

So sizing alone does not close the path. The compare's cells, drawn in to 0.3 of the spread about their point
and limited to 35% of each 20 um square, stand over about 90 by 95 um (sm3j's routed database: x 1,893 to
1,982 um, y 1,117 to 1,212 um), and their nets route longer than that in rows next to the congested column.

Runs sm3k and sm3l (commit cb3aef3 with the sizing session's fix, uncommitted; sm3l in a clone on seven
threads) were the last of the series. sm3k also drew the compare in to 0.15 and let its cells take whole
squares of fill (ECO_COMPARE_SHARE 1.0): the compare stood over 58 by 76 um, its stages still drove 10 to 31
fF, and after the first route it read -2.524 ns with 90 slew pins; the sizing session sized 127 new cells
and read -0.595 ns, and the incremental global route of round 2 then stopped on congestion (GRT-0232). sm3l
kept the compare as sm3j: -2.881 ns after the first route (the thread count differs from sm3j's), -0.612 ns
in the sizing session with 115 cells, and -1.469 ns after the second route, since 91 of the 141 cells sized in
that round had to move a few sites and their nets were routed again; the next sizing reached only -1.346 ns,
and the run was stopped.

::

    sm3k  ECO result stage=round2 corner=slow mode=func setup_wns=-2.524 setup_tns=-45.710 hold_wns=0.437 slew=90
    sm3k  settle_min_size: worst setup slack before -2.524 ns, after -0.595 ns, 127 new cells sized
    sm3k  [ERROR GRT-0232] Routing congestion too high.
    sm3l  ECO result stage=round2 corner=slow mode=func setup_wns=-2.881 setup_tns=-48.006 hold_wns=0.439 slew=74
    sm3l  settle_min_size: worst setup slack before -2.881 ns, after -0.612 ns, 115 new cells sized
    sm3l  ECO result stage=round3 corner=slow mode=func setup_wns=-1.469 setup_tns=-28.092 hold_wns=0.441 slew=26
    sm3l  settle_min_size: worst setup slack before -1.469 ns, after -1.346 ns, 18 new cells sized

The committed stage settings are sm3j's and sm3l's (compare drawn in to 0.3, share 0.35).

3 Open
======

- Setup at blk_data after the route, with every net routed: -2.5 to -2.9 ns at ss after the first route, and
  sizing the new cells and routing again converges to about -1.3 ns at best (sm3l). The compare, 204 cells
  north of the blanker word registers, is mapped for 2 ns and takes 4.9 ns once routed (10 to 44 fF a stage),
  and the queue head's settle time leaves about 3.0 ns for it and the select. Drawing the compare in further
  raised congestion until the incremental global route stopped (sm3k). Neither placement nor sizing has
  closed it in this series; not tried: a compare mapped for less than 2 ns with the routed loads as its
  constraint, buffering of the compare's long nets by new cells, and a change to the RTL patch that takes the
  compare off the queue head's path into blk_data, which would need the bench run again.
- Pins over the slew limit after each route (26 to 90), on the SETTLE_MIN nets' repeaters and the compare.
- No run has written an edited database: the ECO's sign-off run, its frozen figures, the project's checks on
  the edited block, the region picture and the release run are not made.
