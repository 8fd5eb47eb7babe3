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
