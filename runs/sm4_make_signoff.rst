sm4: make signoff with an empty build folder, and the settle floor ECO's second round
=====================================================================================

1 Runs
======

Run sm4a is ``make signoff NUM_CORES=8`` in steps, on the tree of commit 7df5149 with an empty build folder on
the project's machine (15 cores, 48 GB): ``make final`` on cores 0 to 7 (started on 81f4529, whose stage
inputs are the same), then ``make signoff-base`` on cores 8 to 14 beside ``make settle-min-final`` on cores 0
to 7. ``make settle-min-synth`` ran beside the base stages. Run sm4b is ``make settle-min-final`` again on
the same build, with the two ``global_route -end_incremental`` calls of eco/settle_min/settle_min_route.tcl
given ``-allow_congestion``; that change is not committed.

2 Release 1.1
=============

Every stage was built from the committed files in about two hours. The route ECO's result lines are those of
run release11:

::

    ECO result stage=after corner=slow mode=func setup_wns=0.039 setup_tns=0.000 hold_wns=0.436 slew=0 ...
    ECO result stage=after corner=fast mode=func setup_wns=4.760 setup_tns=0.000 hold_wns=0.094 slew=0 ...
    ECO result stage=after antenna_nets=0 antenna_rounds=2 slew_passes=1 repair_rounds=3 drc=0 rerouted_nets=2041 ...

``make signoff-base`` (without --record) gave:

::

    SIGNOFF PASS vsb_sched: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FIGURE stage_offset_placement_ns 0.032
    FIGURE stage_offset_clock_tree_ns 0.061
    FIGURE stage_offset_global_route_ns 0.131
    Checks of vsb_sched
      signoff          PASS  SIGNOFF PASS
      scan_shift       PASS
      fourstate        PASS
      clock_report     PASS
      floorplan        PASS
      handoff          PASS
      rc_correlation   PASS
      stage_margins    PASS
    CHECKS PASS vsb_sched: 8 passed

The sign-off command (version 1.6d) now runs 30 checks where release11's run counted 28; the stage offsets
are release11's.

3 The settle floor ECO
======================

sm4a's editing session and first detailed route ran as in sm3l. The first route was clean, and its
extraction read setup at blk_data at -2.876 ns at ss with 72 slew pins. The sizing session took that to
-0.647 ns on the extraction, sizing 115 new cells. Of 137 new cells that repair resized in the round, 93 had to
move (within 12 sites), and the incremental global route of round 2 stopped:

::

    sm4a  ECO result stage=round2 corner=slow mode=func setup_wns=-2.876 setup_tns=-47.880 hold_wns=0.440 slew=72
    sm4a  settle_min_size: worst setup slack before -2.876 ns, after -0.647 ns, 115 new cells sized
    sm4a  ECO: 93 sized new cells legalized within 12 sites of their place
    sm4a  ECO: wires of 387 changed nets removed
    sm4a  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    sm4a  Error: settle_min_route.tcl, 264 GRT-0232

So ``make signoff`` fails in settle-min-eco, before the ECO's sign-off run and its project checks. Run sm4c,
``make settle-min-eco NUM_CORES=8`` on commit 0d874c7 in the same build folder, repeated it line for line: the
same -2.876 ns after the first route, 93 cells moved and 387 nets unwired in round 2, and GRT-0232 at the same
line. The same
settings passed this route in sm3l, on seven threads in a clone on the project's previous machine
(runs/sm3_settle_min_eco.rst); the congestion was not traced to its cells here.

sm4b let the incremental routes end with congestion. Its first route (already with GRT-0115, congestion left)
read -2.907 ns; the congested route of round 2 detoured the compare's nets, and the stage fell apart:

::

    sm4b  ECO result stage=round2 corner=slow mode=func setup_wns=-2.907 setup_tns=-48.370 hold_wns=0.440 slew=79
    sm4b  ECO result stage=round3 corner=slow mode=func setup_wns=-9.618 setup_tns=-125.662 hold_wns=0.172 slew=220 capacitance=16
    sm4b  ECO result stage=round4 corner=slow mode=func setup_wns=-7.993 setup_tns=-117.759 hold_wns=0.184 slew=217 capacitance=29
    sm4b  [ERROR DPL-0036] Detailed placement failed.
    sm4b  Error: settle_min_route.tcl, 269 ECO: legalization with every start cell locked failed: DPL-0036

Round 2's detailed route ended with 8 violations and round 3's with 22. Allowing congestion there is not
kept.

4 Open
======

- The ECO stage stops in round 2 on this machine (sm4a), so no edited database, ECO sign-off run, project
  check of the edited block or list of its misses exists here. signoff/pending stays empty.
- Setup at blk_data after the ECO's first route, -2.876 ns at ss, and the open items of
  runs/sm3_settle_min_eco.rst, section 3.
- The stage margins of ``make settle-min-signoff`` hold release 1.1's stage figures against the ECO's
  sign-off WNS, so they fail by the ECO's setup miss; that miss is to be listed as
  own:vsb_sched-settle_min:stage_margins with its figure once a sign-off run of the ECO exists.
