run,commit,lookahead,synthesis,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cells,stdcell_area_um2,record
syn1,e6a110c,12,"ABC_AREA 1, -noabc, no adder map",synthesis,,,,,,92932,,syn1_first_synthesis.rst
syn2,826eaa6,8 9 10 12,"ABC_AREA 1, -noabc, kit adder map",synthesis,,,,,,43163,,syn1_first_synthesis.rst
pl1,e6a110c,12,"ABC_AREA 1, -noabc, no adder map",detailed placement,-3.69,-230,,,,93000,,pl1_placement_lookahead12.rst
pl2,3fb1edb,8,"ABC_AREA 1, -noabc, kit adder map",detailed placement,-0.020,-0.020,0.18,0.193 (placer),,43163,498031,pl2_placement_lookahead8.rst
pl3,18a8998,8,"ABC_AREA 1, -noabc, kit adder map",detailed placement with chains,-0.015,-0.015,0.047,,,43163,506706,pl3_stitched_placement.rst
cts1,3492191,8,"ABC_AREA 1, -noabc, kit adder map",clock tree,-0.438,-1.16,0.100,,,,,cts1_clock_tree.rst
cts2,3b47496,8,"ABC_AREA 1, -noabc, kit adder map",clock tree,-0.407,-4.334,0.099,,,,,cts1_clock_tree.rst
grt1,3492191,8,"ABC_AREA 1, -noabc, kit adder map",global route,,,,3379,,,,grt1_global_route.rst
grt2,,8,"ABC_AREA 1, -noabc, kit adder map",global route,-0.128,-0.491,0.102,57,,,,grt1_global_route.rst
grt3a,,8,"ABC_AREA 1, -noabc, kit adder map",global route (row top edges 0.8 um above grid),,,,57,,,,grt1_global_route.rst
grt3b,,8,"ABC_AREA 1, -noabc, kit adder map",global route (row top edges 6.1 um above grid),,,,0,,,,grt1_global_route.rst
route1,621761d,8,"ABC_AREA 1, -noabc, kit adder map",global route (first full pass),-1.633,-311,0.032,6,,,,route1_first_full_pass.rst
cts3,f57867c,8,"ABC_AREA 1, -noabc, kit adder map",clock tree (t3; insertion 3.411 ns skew 0.502 ns),-0.100,-0.393,0.101,,,,,cts3_clock_tree.rst
cts4-base,07e5f8e,8,"ABC_AREA 1, -noabc, kit adder map",clock tree on the route2 placement (insertion 3.511 ns skew 0.657 ns),-0.923,-78.806,0.100,,,,,cts3_clock_tree.rst
cts4-f1,,8,"ABC_AREA 1, -noabc, kit adder map",clock tree with 38 fF gates and clkbuf_8 leaves (insertion 3.514 ns skew 0.640 ns),-0.953,-21.551,0.097,,,,,cts3_clock_tree.rst
route2,9eb2426,8,"ABC_AREA 1, -noabc, kit adder map",sign-off (final GDS),-0.213,-2.09,0.096,0,0,59260,518655,route2_full_pass.rst
pl4a,,8,"ABC_AREA 1, -noabc, kit adder map",detailed placement (route2 input; density 0.60 without routability-driven placement),-0.054,-0.087,,0 (placed block),,,,pl4_cluster_density.rst
pl4b,,8,"ABC_AREA 1, -noabc, kit adder map",global placement (route2 input; density 0.90 with routability-driven placement),-3.945,-695.9,,,,,,pl4_cluster_density.rst
pl4c,,8,"ABC_AREA 1, -noabc, kit adder map",detailed placement (route2 input; density 0.70 without routability-driven placement),0.229,0,,0 (placed block),,,,pl4_cluster_density.rst
route3,5e521dd,8,"ABC_AREA 1, -noabc, kit adder map",route ECO (setup margin 0.12; ECO extraction),0.029,0,0.096,0,0,,,route3_full_pass.rst
route3-final,2a26e63,8,"ABC_AREA 1, -noabc, kit adder map",sign-off (final GDS; ECO with wire splits),0.025,0,0.096,0,0,55566,477074,route3_full_pass.rst
grt4a,33ed7a4,8,"ABC_AREA 1, -noabc, kit adder map",global route with antenna repair (route3 clock tree database; route3 settings; 2339 diodes),-0.092,-1.444,0.097,0,,,,grt4_antenna_diodes.rst
grt4b,33ed7a4,8,"ABC_AREA 1, -noabc, kit adder map",global route with antenna repair (route3 clock tree database; repair_design max wire length 500 um; 2159 diodes),-0.088,-0.611,0.098,0,,,,grt4_antenna_diodes.rst
grt4c,33ed7a4,8,"ABC_AREA 1, -noabc, kit adder map",global route with antenna repair (route3 clock tree database; met1 adjustment 0.5; 2781 diodes),-0.291,-8.468,0.099,0,,,,grt4_antenna_diodes.rst
grt4d,33ed7a4,8,"ABC_AREA 1, -noabc, kit adder map",global route (route3 clock tree database; repair_design max wire length 300 um; stopped with GRT-0116),,,,5,,,,grt4_antenna_diodes.rst
release1-rebuild,33ed7a4,8,"ABC_AREA 1, -noabc, kit adder map",sign-off (make signoff from a clean checkout; every stage built),0.025,0,0.096,0,0,55566,477074,release1_rebuild.rst
grt4e,33ed7a4,8,"ABC_AREA 1, -noabc, kit adder map",global route with antenna repair (route3 clock tree database; buf_6 at 487 hop ends of 200 um or more; 1503 diodes),-0.092,-1.250,0.100,0,,,,grt4_antenna_diodes.rst
grt4e-full,d05e409,8,"ABC_AREA 1, -noabc, kit adder map",route ECO and final (route3 tree database; buf_6 at 487 hop ends; 1652 diodes; sign-off slack electrical clocks antenna only),0.013,0,0.094,0,0,,,grt4_antenna_diodes.rst
grt4e-rebuild,d08dc9c,8,"ABC_AREA 1, -noabc, kit adder map",sign-off slack only (rebuild from an empty build folder; release 1.0 placement and tree; buf_6 hop swap; 1652 diodes; ECO 616 nets rerouted and 77 cells moved),0.013,0,0.094,0,0,,,pl5_placement_skew.rst
pl5a,2f1a48f,8,"ABC_AREA 1, -noabc, kit adder map",global route (0.12 ns of local skew in the SDC until the tree; placement -0.008; clock tree -0.007; 1407 diodes),-0.133,-2.050,0.102,0,,,,pl5_placement_skew.rst
pl5b,4424de8,8,"ABC_AREA 1, -noabc, kit adder map",global route (0.2 ns of local skew in the SDC until the tree; placement -0.749; clock tree -0.010; 1551 diodes),-0.115,-0.311,0.103,0,,,,pl5_placement_skew.rst
route4,e1dca4e,8,"ABC_AREA 1, -noabc, kit adder map",route ECO (clean checkout; placement +0.071 with 0.2 ns local skew in the figure; clock tree -0.022; global route -0.092 with 1503 diodes; ECO stopped in round 2 on DRT-1231),-0.076,-0.211,0.473,0,,,,route4_release11.rst
route4b,172c45b,8,"ABC_AREA 1, -noabc, kit adder map",route ECO on route4's build (nets beside legalized cells unwired; stopped in round 1 on DRT-1231 at the same pin),,,,,,,,route4_release11.rst
route4c,bc01929,8,"ABC_AREA 1, -noabc, kit adder map",sign-off on route4's build with the ECO built again (SIGNOFF PASS 29; clock_report FAIL skew 0.726 ns at an SRAM clock pin behind an ECO antenna buffer; stage margins within; 1663 diodes),0.039,0,0.095,0,0,,477530,route4_release11.rst
route4d,9514bb4,8,"ABC_AREA 1, -noabc, kit adder map",route ECO on route4's build (clock pins passed over in antenna buffering; stopped in round 2 on DRT-1231 at the same reset pin: a gcell line of the router's third pass),-0.084,-0.246,0.473,0,,,,route4_release11.rst
route4e,9514bb4,8,"ABC_AREA 1, -noabc, kit adder map",route ECO on route4's build (with the gcell-line change of 3664443 only: pins across every gcell line unwired; ECO through; sign-off stopped after electrical failed on 3 pins at 0.524 ns),0.039,0,0.094,0,0,,,route4_release11.rst
route4f,3664443,8,"ABC_AREA 1, -noabc, kit adder map",sign-off on route4's build with the ECO built again (closing slew pass; SIGNOFF PASS 29; every own check passed; skew 0.594 ns; 1678 diodes),0.039,0,0.094,0,0,54663,477654,route4_release11.rst
release11,3664443,8,"ABC_AREA 1, -noabc, kit adder map",sign-off (release 1.1: make signoff from a clean checkout; every stage built; every own check passed; stage margins held; 1678 diodes),0.039,0,0.094,0,0,54663,477654,release11.rst
release11-host2,3664443,8,"ABC_AREA 1, -noabc, kit adder map",sign-off (release 1.1 rebuilt from a clean checkout on a second machine; every figure and runs/signoff.csv as release11; 5 h 3 min),0.039,0,0.094,0,0,54663,477654,release11.rst
sm1a,823fc29 with later fixes of 7ab5bb4 to names and chain tracing,8,"ABC_AREA 1, -noabc, kit adder map; ECO logic mapped for 12.5 ns","settle floor ECO on release11-host2's database; stopped in repair (ripple compare: setup repair resized 177 cells, 100 start cells sized up)",,,,,,,,sm1_settle_min_eco.rst
sm1b,7ab5bb4,8,"ABC_AREA 1, -noabc, kit adder map; ECO logic mapped for 2 ns","settle floor ECO; no setup or hold violation after repair; detailed route stopped after 3 passes at 9400 violations (supply pins of new cells not joined)",,,,,9400,,,sm1_settle_min_eco.rst
sm1c,3e19da5,8,"ABC_AREA 1, -noabc, kit adder map; ECO logic mapped for 2 ns","settle floor ECO with supply pins joined; detailed route stopped in its first pass at 15249 violations (new cells packed beside timing_gen)",,,,,15249,,,sm1_settle_min_eco.rst
sm1d,a772e8e,8,"ABC_AREA 1, -noabc, kit adder map; ECO logic mapped for 2 ns","settle floor ECO with cells in filler runs, 12% bin share, three gate copies; detailed route stopped in its first pass at 15341 violations",,,,,15341,,,sm1_settle_min_eco.rst
sm1e,6800565,8,"ABC_AREA 1, -noabc, kit adder map; ECO logic mapped for 2 ns","settle floor ECO as sm1d with the fillers out during the detailed route; stopped in its first pass at 15211 violations",,,,,15211,,,sm1_settle_min_eco.rst
sm2a,2139a58 with the split ECO logic (uncommitted),8,"ABC_AREA 1, -noabc, kit adder map; ECO logic in two modules mapped for 2 ns","settle floor ECO, access logic and flops at the south edge, compare 150 um north of blk_data; route clean after 10 passes (first 5147); after-route extraction -4.173 ns with 255 slew pins; stopped by a double free in eco_settle_resized",-4.173,-76.163,0.437,,0,,,sm2_settle_min_eco.rst
sm2b,2139a58 as sm2a with queue-head taps (uncommitted),8,"ABC_AREA 1, -noabc, kit adder map; ECO logic in two modules mapped for 2 ns","settle floor ECO as sm2a, compare 120 um north; route clean after 12 passes (first 5111); after-route extraction -5.179 ns at blk_data[3] (compare spread over 160 um); stopped, no fillers for a rebuffer",-5.179,-85.271,0.439,,0,,,sm2_settle_min_eco.rst
sm2c,2139a58 as sm2b with repair in a second session (uncommitted),8,"ABC_AREA 1, -noabc, kit adder map; ECO logic in two modules mapped for 2 ns","settle floor ECO, compare drawn in to 0.3 about a point 100 um north; routes clean; after-route -0.594 ns, then -1.695 ns after round 2 (restored start cells); stopped in the first antenna round (diode placed from an SRAM's centre)",-1.695,-27.242,0.445,,0,,,sm2_settle_min_eco.rst
sm2d,2139a58 as sm2c in a clone (uncommitted),8,"ABC_AREA 1, -noabc, kit adder map; ECO logic in two modules mapped for 2 ns","settle floor ECO as sm2c with the compare 60 um north and slew repair of every net; after-route -1.147 ns with 94 slew pins; stopped",-1.147,-12.569,0.442,,,,,sm2_settle_min_eco.rst
sm2e,2139a58 as sm2c with start cells dont_touch during timing repair (uncommitted),8,"ABC_AREA 1, -noabc, kit adder map; ECO logic in two modules mapped for 2 ns","settle floor ECO, compare 100 um north; after-route -0.609 ns with 65 slew pins; stopped before setup repair (see sm2f)",-0.609,-2.156,0.452,,0,,,sm2_settle_min_eco.rst
sm2f,2139a58 as sm2e in a clone (uncommitted),8,"ABC_AREA 1, -noabc, kit adder map; ECO logic in two modules mapped for 2 ns","settle floor ECO as sm2e, compare 60 um north; after-route -1.147 ns with 94 slew pins; setup repair stopped (ODB-0370 rebuffering in front of a dont_touch start cell)",-1.147,-12.569,0.442,,0,,,sm2_settle_min_eco.rst
sm2g,35dfdae,8,"ABC_AREA 1, -noabc, kit adder map; ECO logic in two modules mapped for 2 ns","settle floor ECO, compare 100 um north, slew repair of every net, diodes from their pin; routes clean (first 17 passes); -0.609 ns after the first route, -1.796 ns after the second (303 of 353 resized start cells restored); stopped on a Tcl error after round 3's repair",-1.796,-29.371,0.447,,0,,,sm2_settle_min_eco.rst
sm2h,35dfdae in a clone with the compare 60 um north,8,"ABC_AREA 1, -noabc, kit adder map; ECO logic in two modules mapped for 2 ns","settle floor ECO as sm2g, compare 60 um north; -1.147 ns after the first route; stopped in round 2, no fillers within 400 um under the bin share for a new cell that repair sized up",-1.147,-12.569,0.442,,0,,,sm2_settle_min_eco.rst
sm3a,0826acb with the sm3 changes and the select at the registers (uncommitted),8,"ABC_AREA 1, -noabc, kit adder map; ECO logic in three modules mapped for 2 ns","settle floor ECO, sizing of new cells only with 0.5 ns margin before the route; 283 new nets left unrouted by the route (found in sm3h), so its after-route figures do not stand; stopped, no fillers for a wire buffer",,,,,0,,,sm3_settle_min_eco.rst
sm3b,0826acb with sizing of new cells only (uncommitted) in a clone,7,"ABC_AREA 1, -noabc, kit adder map; ECO logic in two modules mapped for 2 ns","settle floor ECO as sm2g with sizing of new cells only at 0.5 ns margin before the route; new nets left unrouted, figures do not stand; stopped, no fillers for a hold buffer",,,,,0,,,sm3_settle_min_eco.rst
sm3c,0826acb with the access logic drawn in (uncommitted),8,"ABC_AREA 1, -noabc, kit adder map; ECO logic in two modules mapped for 2 ns","settle floor ECO, access logic drawn in to 0.2, scan enable buffer, margin 0 before the route; new nets left unrouted, figures do not stand; stopped, no fillers (the route step put back 1,080 of 317,000)",,,,,0,,,sm3_settle_min_eco.rst
sm3d,0826acb as sm3c with the compare drawn in to 0.2 (uncommitted) in a clone,7,"ABC_AREA 1, -noabc, kit adder map; ECO logic in two modules mapped for 2 ns","settle floor ECO as sm3c, compare scale 0.2; new nets left unrouted, figures do not stand; stopped, no fillers for a wire buffer",,,,,0,,,sm3_settle_min_eco.rst
sm3e,0826acb as sm3c routing with fillers in place (uncommitted),8,"ABC_AREA 1, -noabc, kit adder map; ECO logic in two modules mapped for 2 ns","settle floor ECO, sizing after the route in the ECO's session read its own moves as a loss; new nets left unrouted; stopped by hand",,,,,0,,,sm3_settle_min_eco.rst
sm3f,0826acb as sm3e with the sizing session (uncommitted),8,"ABC_AREA 1, -noabc, kit adder map; ECO logic in two modules mapped for 2 ns","settle floor ECO, sizing in a session of its own; new nets left unrouted; stopped on EST-0104 after the swaps",,,,,0,,,sm3_settle_min_eco.rst
sm3g,0826acb as sm3f with the extraction read again (uncommitted),8,"ABC_AREA 1, -noabc, kit adder map; ECO logic in two modules mapped for 2 ns","settle floor ECO through every round and both antenna rounds, routes clean; stopped on its check for nets without wires (283 new nets unrouted)",,,,,0,,,sm3_settle_min_eco.rst
sm3h,0826acb as sm3g with sized cells legalized in place and four rounds (uncommitted),8,"ABC_AREA 1, -noabc, kit adder map; ECO logic in two modules mapped for 2 ns","settle floor ECO; 283 new nets found unrouted in its first routed database; stopped by hand",,,,,0,,,sm3_settle_min_eco.rst
sm3i,9af4387,8,"ABC_AREA 1, -noabc, kit adder map; ECO logic in two modules mapped for 2 ns","settle floor ECO; the same 283 nets left without wires; stopped by the check after the first detailed route",,,,,0,,,sm3_settle_min_eco.rst
sm3j,cb3aef3,8,"ABC_AREA 1, -noabc, kit adder map; ECO logic in two modules mapped for 2 ns","settle floor ECO with a global route of the edited database: first route with every net routed, clean after 12 passes; -2.685 ns at ss with 66 slew pins; the sizing session stopped with a segmentation fault",-2.685,-48.311,0.442,,0,,,sm3_settle_min_eco.rst
sm3k,cb3aef3 with the sizing session run as on an unrouted design and the compare drawn in to 0.15 at share 1.0 (uncommitted),8,"ABC_AREA 1, -noabc, kit adder map; ECO logic in two modules mapped for 2 ns","settle floor ECO, compact compare; -2.524 ns after the first route with 90 slew pins, -0.595 ns in the sizing session; the incremental global route of round 2 stopped on congestion (GRT-0232)",-2.524,-45.710,0.437,,0,,,sm3_settle_min_eco.rst
sm3l,cb3aef3 with the sizing session run as on an unrouted design (uncommitted) in a clone,7,"ABC_AREA 1, -noabc, kit adder map; ECO logic in two modules mapped for 2 ns","settle floor ECO as sm3j: -2.881 ns after the first route, -0.612 ns in the sizing session, -1.469 ns after the second route (26 slew pins), -1.346 ns in the next sizing; stopped",-1.469,-28.092,0.441,,0,,,sm3_settle_min_eco.rst
sm4a,7df5149,8,"ABC_AREA 1, -noabc, kit adder map; ECO logic in two modules mapped for 2 ns","make signoff with an empty build folder: release 1.1 rebuilt, SIGNOFF PASS (30) and CHECKS PASS; settle floor ECO -2.876 ns after the first route (72 slew pins), -0.647 ns in the sizing session (115 cells), stopped on GRT-0232 in round 2's incremental global route",-2.876,-47.880,0.440,,0,,,sm4_make_signoff.rst
sm4b,7df5149 with congestion allowed at the repair rounds' incremental global routes (uncommitted),8,"ABC_AREA 1, -noabc, kit adder map; ECO logic in two modules mapped for 2 ns","settle floor ECO: -2.907 ns after the first route, -9.618 ns (220 slew pins, 8 violations) after round 2's congested route, -7.993 ns (22 violations) after round 3's; stopped on DPL-0036 in round 4's legalization; not kept",-7.993,-117.759,0.184,,22,,,sm4_make_signoff.rst
sm4c,0d874c7,8,"ABC_AREA 1, -noabc, kit adder map; ECO logic in two modules mapped for 2 ns","settle floor ECO repeated on sm4a's build (make settle-min-eco): the same -2.876 ns after the first route, 93 cells moved and 387 nets unwired in round 2, and the same stop on GRT-0232",-2.876,-47.880,0.440,,0,,,sm4_make_signoff.rst
sm5a,ec4a891,8,"ABC_AREA 1, -noabc, kit adder map; ECO logic in two modules mapped for 2 ns","settle floor ECO to its end, later rounds global-routed by a plain global route (1 or 2 gcells over capacity each): -2.876, -2.566 and -2.940 ns after the rounds' routes, -1.750 ns after the stage (53 slew pins), 0 violations, 0 antenna nets, 67 min; make settle-min-signoff with signoff/pending empty: SIGNOFF FAIL (slack, clocks, electrical, record), CHECKS FAIL (clock_report 0.612 ns, floorplan check crashed on the wires, stage margins)",-1.750,-33.171,0.440,1 to 2 gcells (global route),0,,483228,sm5_make_signoff.rst
sm5b,ec4a891 with signoff/pending as in a38da3b (uncommitted),8,"ABC_AREA 1, -noabc, kit adder map; ECO logic in two modules mapped for 2 ns","signoff run of revision 1 with --record on sm5a's database: SIGNOFF OPEN, 27 passed, record not applicable; 19 figures written to runs/signoff.csv; frozen: 469 cells added, 0 removed, 6 resized, 0 moved, 1,217 nets rerouted",-1.750,,0.094,,,,483228,sm5_make_signoff.rst
sm5c,a38da3b,8,"ABC_AREA 1, -noabc, kit adder map; ECO logic in two modules mapped for 2 ns","make signoff on sm5a's build: vsb_sched SIGNOFF PASS (30) and CHECKS PASS (8); vsb_sched-settle_min SIGNOFF OPEN (28 passed; open: slack, clocks, electrical) and CHECKS OPEN (open: signoff, clock_report, stage_margins; 5 passed); exit 0",-1.750,-33.17,0.094,,0,,483228,sm5_make_signoff.rst
