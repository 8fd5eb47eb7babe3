=====================
vsb_sched flow set-up
=====================

1 Flow
======

The block is built with OpenROAD-flow-scripts from the repository's Makefile, one target per stage. Each stage
saves its database under build/orfs, and a stage is redone only when the content of its inputs changes: the
files it reads, its section of flow/config.mk and the stage before it. Thread count (NUM_CORES = 8) and the
placement seed (OR_SEED = 1) are pinned, so a run repeats exactly. The stages and their hooks are listed below.

=========== ================================== =========================================================
Target      Database                           Project hooks and settings
=========== ================================== =========================================================
platform    build/platform/sky130hd            flow/platform/setup.py, don't-use and clock-cell lists
views       build/views                        flow/views/make_sram_views.py
synth       1_synth.odb, 1_2_yosys.v           ABC_AREA = 1, -noabc, kit adder map, hierarchical
floorplan   2_floorplan.odb                    flow/floorplan/floorplan.py, flow/pdn/pdn.tcl, scan flop
                                               swap, taps
place       3_place.odb                        chain stitching and placement checks after global
                                               placement, conb_1 padding, the loop-stage budget's local
                                               skew (0.2 ns) in the setup uncertainty of the stage's
                                               figure (flow/hooks/detail_place_pre.tcl)
cts         4_cts.odb                          flow/hooks/cts_trunk.tcl builds the clk_core tree (gate
                                               copies, leaf buffers, 64 taps, clkinv_16 tree and trunk
                                               from the southwest corner, balanced by sizing); SDC read
                                               again after the tree, timing repair
route       5_3_fillcell.odb                   layer capacities, buf_6 at the end of long single-load
                                               hops (flow/hooks/grt_hop_receivers.tcl), antenna repair
                                               with a 30% margin on the global routes, detailed route
                                               with the conb_1 padding for its antenna diodes, filler
                                               cells
eco         5_route.odb                        flow/eco/route_eco.tcl (ECO_ENABLE = 1): repair against
                                               OpenRCX extraction of the routed wires, only the changed
                                               nets routed again (section 5); with ECO_ENABLE = 0,
                                               flow/eco/net_names.tcl only renames nets apart from
                                               instances and joins the tree cells' supply pins
final       6_final.odb, 6_final.gds           the flow's finishing steps and GDS
=========== ================================== =========================================================

`make signoff` follows the same pattern. Constraints are in constraints/, one file for
the flow and one for each sign-off mode (func, shift), sharing their clock and port parts.

Each sign-off target (`make signoff-base`, `make settle-min-signoff`) runs the sign-off command and then every
one of the project's own checks, and writes each one's exit status to a results file beside the sign-off
folder (build/signoff/NAME.checks). scripts/check_verdict.py then judges them against signoff/pending in the
sign-off command's terms. The sign-off command holds with SIGNOFF PASS, or with SIGNOFF OPEN where every item
that failed is on its own rows (NAME:CHECK:ITEM). A project check that failed is open only where
signoff/pending has the row own:NAME:CHECK with its figure, and fails otherwise; a row under which the check
passed, a row that names no check of the target, a check with no result and a line that does not parse all
fail. The last line is CHECKS PASS, CHECKS OPEN (exit 0, not signed off) or CHECKS FAIL (exit 1), and
`make signoff` fails if either target failed. An own row holds the check as a whole, whatever made it fail,
so its reason gives the figure that it was written for, and the check's own output above the verdict is the
place to see that it still fails for that reason.

2 Technology set-up
===================

flow/platform/setup.py copies the installed sky130hd platform to build/platform/sky130hd and changes it only by
removing cells and tightening limits. It adds the cells of flow/platform/dont_use.txt to the platform's
don't-use list (89 cells in all), sets the top signal layer to met4, and makes setRC.tcl read the layer RC table
below. flow/platform/check_platform.py compares the copy with the installed platform and fails on anything
loosened or added. The don't-use groups are listed below.

==================== ==================================================================================
Group                Reason
==================== ==================================================================================
probe, lpflow        probe cells draw metal on every layer, lpflow cells serve multi-supply designs
all _0 sizes         too weak for the block's wire lengths at ss, and o21ai_0 beside conb_1 breaks npc.2
clkbuf_1, clkinv_1,  repair of a clock net must never pick them
clkinvlp
dlclkp, sdlclkp_1/2  every clock gate is the sdlclkp_4 of the clock_gate wrapper
clkdlybuf4s          hold repair keeps the dlygate4sd family
==================== ==================================================================================

The clock tree may use clkbuf_4, clkbuf_8 and clkbuf_16 in the tree, and clkinv_4, clkinv_8 and clkinv_16 in
the trunk and at the leaves (flow/platform/clock_cells.txt).

The SRAM macros have no antenna values and a 0.04 ns transition limit on their address and mask pins that no
cell meets. flow/views/make_sram_views.py writes run-time copies of their LEF with an antenna gate area of
0.06 um2 on every input, and of their Liberty without that limit. The SDC then bounds transitions design-wide.

3 Layer RC table
================

The wire R and C that the flow uses before routing are in flow/rc/layer_rc.tcl. The first table took its values
from the kit's maximum extraction rules, for a minimum-width wire between the metal below and the metal above
with a neighbour one track away on each side. On the routed block of run route2 it lay 10.81% of the period
above OpenRCX extraction on average and 18.73% on the worst path, mostly from wire capacitance: over the nets of
the 500 worst paths it gave 45.7 pF against 33.7 pF extracted.

scripts/rc_correlation.py times the 500 worst setup endpoints of a routed database at ss twice, with parasitics
estimated from the table and with OpenRCX extraction on the kit's maximum rules, and fails when the arrivals
differ by more than 5% of the period on average or 10% on any path. With --fit it scales each layer's R and C by
least squares over the path nets and writes a fitted table. The table fitted on run route2
(runs/route2_layer_rc_fitted.tcl) lay 3.57% of the period above extraction on average and 9.55% on the worst
path, and it is adopted unchanged as flow/rc/layer_rc.tcl. Its values are given below, with the scale of each
against the kit-rule value.

======= ========== ============== ============== ========= =========
Layer   Width, um  R, kohm/um     C, pF/um       R scale   C scale
======= ========== ============== ============== ========= =========
li1     0.17       9.098e-02      1.520e-04      kept      kept
met1    0.14       1.959e-03      1.713e-04      1.177     0.781
met2    0.14       1.871e-03      1.739e-04      1.124     0.927
met3    0.30       1.433e-04      1.939e-04      0.617     0.810
met4    0.30       8.935e-05      1.406e-04      0.385     0.734
met5    1.60       2.416e-05      2.310e-04      kept      kept
======= ========== ============== ============== ========= =========

li1 and met5 carried too little of the path nets to be fitted and keep the kit-rule values. met3 and met4 were
fitted over 295 and 79 nets, against 3,285 on met1, so their scales are the least certain. Vias are 23 ohm
(mcon), 15 ohm (via), 8 ohm (via2, via3) and 0.891 ohm (via4) a cut, unchanged by the fit. Signals are
estimated on met2 and met3 and clocks on met3 and met4.

The fit and both correlations were made on the database that route2 routed with the kit-rule table, and the
adopted table is judged on the next routed block, since a table fitted on the run that it is judged on proves
nothing. `make signoff` runs rc_correlation.py on the final database with the flow's own table. Run route3, the
first routed with the adopted table, gave 3.00% of the period on average and 7.30% on the worst path before its
ECO, and 2.99% and 7.30% on its final database (commit 2a26e63), within 5% and 10%. The table still reads above
extraction on average (+2.85% of the period), now by less.
flow/hooks/cts_trunk.tcl estimates the wire load of each clock group from the same table, at the mean
capacitance of the clock layers (0.167 fF/um for met3 and met4).

4 Stage margins
===============

Each of placement, clock tree and global routing has a setup margin against the sign-off WNS (setup, func mode,
ss_100C_1v60). A stage holds when its WNS lies on the side of the sign-off WNS that its direction names, at most
its margin away; a stage judged either way holds within its margin on both sides. A pessimistic estimate reads
lower than sign-off and an optimistic one higher. The margins are set for the adopted layer RC table. They stand
in flow/stage_margins.toml, which scripts/stage_margins.py reads, so that the check and the next block take them
from the same file.

4.1 Margins
-----------

The margins, their basis and what each estimate leaves out are given below. They were committed before run
route4, the release 1.1 run, and none was set on it.

============ ======== =========== ======================================= ====================================
Stage        Margin   Direction   Derived from                            Left out of the estimate
============ ======== =========== ======================================= ====================================
Placement    0.100 ns either      route3's offset of 0.246 ns less the    the tree's local skew where it
                                  0.2 ns of local skew now in the figure, differs from the budget, the clock
                                  and the spread of the ECO's final WNS   gate copies and their enable trees,
                                  (0.013 to 0.029 ns), rounded up         the repair after the tree, detours
Clock tree   0.175 ns pessimistic the offsets of route3 (0.047 ns) and    routing detours and coupling, the
                                  grt4e-full (0.035 ns), plus the ECO's   repair after global routing, antenna
                                  setup margin (0.12 ns), rounded up      diodes
Global route 0.250 ns pessimistic the offsets of route3 (0.117 ns) and    detailed-route geometry and
                                  grt4e-full (0.105 ns), plus the ECO's   coupling, the diodes of detailed
                                  setup margin, rounded up                routing, extraction at sign-off
============ ======== =========== ======================================= ====================================

Placement times ideal clocks. Run pl5 (runs/pl5_placement_skew.rst) traced its offset on release 1.0 path by
path with scripts/stage_paths.py: placement's worst endpoints are the lanes' cost_sum registers, which at
sign-off keep most of their slack, and the tree launches them 0.147 ns later than it captures them on average
over placement's 100 worst endpoints (median 0.152 ns, 90th percentile 0.255 ns). Sign-off's worst endpoints are
the pool slot clock gate copies' enables, which placement times as one gate with 1.8 ns of slack, since the
copies, their enable trees and their 0.35 to 0.74 ns of skew exist only from the tree on. So the two figures come
from different paths, and what can be brought into the placement figure is the skew of its own paths.

The detailed placement hook (flow/hooks/detail_place_pre.tcl) adds PLACE_LOCAL_SKEW, the loop-stage budget's
0.2 ns of local skew (vsb_sched specification, section 6.1), to the 0.375 ns of setup uncertainty, after global
placement and its repair. That takes 0.2 ns of route3's 0.246 ns out of the offset and leaves 0.046 ns, which
the margin covers with the spread of the sign-off end point. The skew is kept out of the placer and its repair:
with it in the SDC from the floorplan on, timing-driven placement moved the figure by 0.279 ns for 0.12 ns
added and by 1.020 ns for 0.2 ns added, while the clock tree stage read within 15 ps of release 1.0 (runs pl5a
and pl5b), so no margin of that figure would predict sign-off. With the skew only in the figure, the remainder
may read on either side, hence the two-sided margin.

After the tree both figures time the built tree with wires estimated from the layer RC table. What they leave
out are routing detours and coupling, which take slack, and the repairs that follow them, which give it back:
the global route repair and the route ECO, which repairs setup with a margin of 0.12 ns (ECO_SETUP_MARGIN), so
that the sign-off WNS can land up to that much above the figure that the repairs started from. Each margin is
the larger measured offset with the adopted table plus that 0.12 ns, rounded up to 25 ps; the 0.625 ns of
release 1.0 was 13 and 5 times the measured offsets. The flow's SDC sets no case analysis on scan_en and
test_mode, so a stage figure can also come from a shift path timed at the functional clocks; on release 1.0 the
placement figure was a func path (section 4.5).

4.2 Figures read
----------------

scripts/stage_margins.py reads the figures below. It fails when a stage lies outside its margin, and when a
figure, a file or the margin table is missing or cannot be read.

============ ========================================================= =============================================
Stage        Figure                                                    Written
============ ========================================================= =============================================
Placement    detailedplace__timing__setup__ws in 3_5_place_dp.json     by the flow after detailed placement
Clock tree   the line "worst slack max" after cts_repair.tcl in        by the hook, after it reads the SDC again and
             4_1_cts.log                                               repairs
Global route the line "worst slack max" after grt_post.tcl in        by the hook, after its antenna diodes
             5_1_grt.log
Sign-off     the text of item setup/func/ss_100C_1v60 of check slack   by the sign-off command
             in report.json
============ ========================================================= =============================================

The metrics files hold the full figure under a fixed key, where the stage reports (3_detailed_place.rpt,
5_global_route.rpt) round it to two decimals. The flow's own clock tree metrics (4_1_cts.json and
4_cts_final.rpt) are written before the hook reads the SDC again, and read -19.920 ns on run route2, so the
clock tree figure is the hook's. The script takes it only from the hook's part of the log, which must reach the
write_db of 4_1_cts.odb and hold exactly one such line. The global route figure is taken the same way from
grt_post.tcl, after the diodes, up to the write_db of 5_1_grt.odb. Each figure is the worst over the flow's
slow and fast corners.

The script is run as follows, and its defaults are the flow's folders.

::

   python3 scripts/stage_margins.py [--logs build/orfs/logs/sky130hd/vsb_sched/base]
                                    [--signoff build/signoff/vsb_sched/report.json]
                                    [--margins flow/stage_margins.toml]

4.3 Run route2
--------------

Run route2 ran with the kit-rule table, before the fit. Its figures against the margins are given below, with
the offset counted in each stage's direction.

=================== ============== ============ ========== ==========
Stage               Setup WNS, ns  Offset, ns   Margin, ns Result
=================== ============== ============ ========== ==========
Placement           -0.125         0.088        0.200      within
Clock tree          -0.923         0.710        0.625      outside
Global route        -1.162         0.949        0.625      outside
Sign-off            -0.213
=================== ============== ============ ========== ==========

scripts/stage_margins.py on the logs and sign-off report of route2 ends as follows.

::

   stage_margins: FAIL, clock tree 0.710 ns beyond sign-off, margin 0.625 ns; global route 0.949 ns beyond
   sign-off, margin 0.625 ns

After the tree the flow read timing 0.7 to 0.95 ns worse than sign-off. The RC correlation of route2 puts most
of that on the kit-rule table's wire capacitance, 35% above extraction over the worst paths, so the repairs
after the tree and after global routing worked against slack that extraction does not show. The placement
figure, with ideal clocks, hides the tree.

4.4 Run route3
--------------

Run route3 is the first full pass with the adopted table, and the margins of release 1.0 (placement 0.200 ns
optimistic, clock tree and global route 0.625 ns pessimistic) were fixed before it. Its figures on the final
database (commit 2a26e63, sign-off setup WNS +0.025 ns) are given below.

=================== ============== ============ ========== ==========
Stage               Setup WNS, ns  Offset, ns   Margin, ns Result
=================== ============== ============ ========== ==========
Placement           +0.271         0.246        0.200      outside
Clock tree          -0.022         0.047        0.625      within
Global route        -0.092         0.117        0.625      within
Sign-off            +0.025
=================== ============== ============ ========== ==========

::

   stage_margins: FAIL, placement 0.246 ns beyond sign-off, margin 0.200 ns

With the adopted table the clock tree and global route read within about 0.1 ns of sign-off, pessimistic as
expected. Placement read optimistic by more than its margin, here and before the ECO (0.258 ns); the margin was
not changed on the run that it missed. Release 1.1 traced the cause (section 4.1) and set the margins again.

4.5 Runs pl5a and pl5b
----------------------

Two runs put the local skew into the flow's SDC until the tree is built, so that placement and its repair would
work against it, and were judged at placement and global route. The flow's figures are given below; both were
stopped in detailed routing (runs/pl5_placement_skew.rst).

=================== =========== =========== =========== ============ ============
Run                 Added, ns   Placement   Clock tree  Global route Diodes (GRT)
=================== =========== =========== =========== ============ ============
release 1.0 tree    none        +0.271      -0.022      -0.092       1,503
pl5a                0.12        -0.008      -0.007      -0.133       1,407
pl5b                0.20        -0.749      -0.010      -0.115       1,551
=================== =========== =========== =========== ============ ============

In both runs the placement figure's worst path is a lane's cost_sum register, a func path, with the same slack
when scan_en and test_mode are held at 0. The global route figures of the release 1.0 tree are with the buf_6
swap at long hop ends (run grt4e-rebuild).

4.6 Run route4
--------------

Run route4 (commit e1dca4e, from a clean checkout) is the first with the margins of section 4.1, committed
before it. Its stage figures are below; the run stopped in the route ECO (section 5), so it has no sign-off WNS
to judge them against. The release 1.0 sign-off WNS of +0.025 ns and grt4e-rebuild's +0.013 ns, whose flows share
route4's stages up to global routing, are given for reference only.

=================== ============== =========================== ========== ===========
Stage               Setup WNS, ns  Offset to +0.013 / +0.025   Margin, ns Direction
=================== ============== =========================== ========== ===========
Placement           +0.071         +0.058 / +0.046             0.100      either
Clock tree          -0.022         0.035 / 0.047               0.175      pessimistic
Global route        -0.092         0.105 / 0.117               0.250      pessimistic
=================== ============== =========================== ========== ===========

The placement figure came out as the margin's derivation expects: release 1.0's figure less the 0.2 ns of
local skew, since the placer and its repair are release 1.0's. On the release run of release 1.1 (run
release11, a clean checkout of commit 3664443 with an empty build folder), whose margins were committed before
it and never set on it, the sign-off command passed with setup +0.039 ns, and stage_margins.py passed:
placement +0.032 ns (within 0.10 ns either way), clock tree 0.061 ns (within 0.175 ns) and global route 0.131 ns
(within 0.25 ns). Route4c and route4f, route4's build with only the ECO built again, gave the same three figures.

5 Route ECO
===========

The ECO stage repairs the routed and filled database against OpenRCX extraction and routes again only the nets
that it changes. Its settings are in the ECO section of flow/config.mk, and its steps are below.

1. Nets named like an instance are renamed, since their SPEF nodes would read as that instance's pins.
2. The design is written out and extracted in a session of its own (flow/eco/route_eco_extract.tcl), at ss with
   the kit's maximum rules and at ff with its minimum rules, and read back by corner. Before any repair these
   figures equalled sign-off's on run route3 (setup +0.013 ns, 127 slew pins).
3. A repair round, up to ECO_REPAIR_ROUNDS: clock gate copies whose clock pins are slower than
   ECO_GATE_SPLIT_SLEW at ss are split (flow/eco/gate_split.tcl); repair_design with ECO_SLEW_MARGIN and
   ECO_CAP_MARGIN, then net by net where it left a miss; drivers of slew misses sized up
   (flow/eco/slew_sizing.tcl); nets whose driver cannot be sized and that lie within ECO_WIRE_SPLIT_MARGIN of a
   slew or capacitance limit split by an ECO_WIRE_BUFFER (flow/eco/wire_split.tcl); setup repair in func mode
   with ECO_SETUP_MARGIN; drivers sized up again where setup repair put a pin over its slew limit; hold repair
   with the test controls free and ECO_HOLD_MARGIN; SRAM inputs and gates over the antenna ratio buffered or
   sized, except on clock nets, which are left to diodes. Unchanged cells are locked through legalization, the
   wires of every net whose pins changed or moved are removed, and the global and detailed routers route those
   nets only. A round after the first starts from a new extraction and is skipped when that shows nothing to
   repair.
4. Antenna rounds, up to ECO_ANTENNA_ROUNDS: diodes, buffers and sizing, each followed by a detailed route.
   After antenna rounds, a new extraction ("ECO result stage=closing"); where a pin is over its slew limit, the
   slew repair of a repair round on those nets, a detailed route and the antenna rounds again. Run route4e
   showed the need: its second antenna round left one net at 0.524 ns at ss against 0.5 ns, and sign-off's
   electrical check failed on its three pins.
5. Filler cells, supply pins, and a last extraction whose figures the log gives as "ECO result stage=after".

Each step logs its changes, and each "ECO result" line gives setup and hold WNS, slew, capacitance and fanout
misses by corner and mode. With the margin of 0.12 the ECO's extraction and sign-off gave the same setup WNS
(+0.029 ns), and with a margin of 0.05 both gave -0.041 ns (run route3). Over four runs on the route3 database the
stage rerouted 435 to 490 nets of about 62,600, in 24 to 28 minutes at 8 threads.

The ECO has limits that the next block should know. repair_design buffers by its own estimate of a net's wire,
so on a routed net whose wire sets the slew it may see nothing to mend; wire_split.tcl covers those. OpenSTA
lists an SRAM output over its capacitance limit on one edge with a negative slack but does not count it among
the violators, so wire_split.tcl reads the whole report and not the violators alone. The antenna rounds add
diodes after the last repair, so the margins must cover their load. Legalization with locked neighbours
failed in route3, grt4e-full and grt4e-rebuild (DPL-0033): the detailed route stage's antenna repair had placed
two diodes against a conb_1 in a session without the tie padding, and a locked tie cell cannot be legalized. The
route stage now reads flow/hooks/tie_padding.tcl before detailed routing, and in run route4 both rounds
legalized with locked neighbours (72 cells free and 60 moved, then 9 free and 6 moved). The ECO logs the cells
that each legalization moves and their sum on its last line. Should the legalization still fail, every cell is
legalized, and the log says so.

The ECO's detailed route can stop on a pin without access point (DRT-1231) on a cell that the ECO did not touch.
It did so in route4's second round, on a flop's reset pin, and a failed detailed route cannot be run again in the
same session. Unwiring the nets of the cells beside each legalized cell (run route4b) made the same pin fail one
round earlier, once its net was among them, and was taken out. Since commit bc01929 the cells that a
legalization frees keep a site of padding on each side for it, so that they do not abut unchanged cells; with
that the ECO ran through on route4's build (run route4c). Route4c also showed that buffer_macro_pins, in the
first repair round, buffered an SRAM clock pin that the detailed route had left at 1.02 times the antenna ratio,
which took that macro's clock arrival to 3.276 ns and the clk_core skew to 0.726 ns
(runs/route4_release11.rst). The ECO now passes over clock nets and clock pins when it buffers or sizes for
antennas, since either would move the tree's arrivals after it was balanced; they are left to the diodes of
the antenna rounds.

With the clock pin passed over (run route4d, route4's build), the second round stopped again on the same reset
pin. The cause was read in the router's pass schedule, not in the cells around the flop: no cell that the round
freed lay within 90 um of it, and a separate pin access run on the round's placement gave that pin three
preferred access points. The router's regions are squares of seven gcells, and its first three passes shift
them by 0, 2 and 5 gcells, its later ones by 0 to 6. The pin reaches 55 nm across the gcell line at
x = 1897.5 um, index 275, a region edge in the third pass only (shift 5), while unwire_split_pins had checked
only the edges of the first pass. A region then takes in the pin through a wire point on its side and finds
none of its access points there. unwire_split_pins now checks every gcell line, which on route4's routed
database selects 1,465 nets against 161 (net19019, the reset pin's, among them).

6 Set-up for the next block
===========================

A next sky130hd block takes over the technology set-up, the cell lists, the layer RC table and the stage margins
of this block, and brings its own floorplan, pins, clock tree and scan chains. The parts that are taken over are
listed below.

================ ================================== ===========================================================
Part             Files                              Taken over
================ ================================== ===========================================================
Platform set-up  flow/platform/setup.py,            as they are. setup.py reads the top signal layer from the
                 flow/platform/check_platform.py    limits file named by LIMITS_FILE, which is this block's
                                                    (signoff/vsb_sched.limits.toml) and must name the next
                                                    block's own
Don't-use list   flow/platform/dont_use.txt         as it is. setup.py stops on a pattern that matches no cell
Clock cells      flow/platform/clock_cells.txt      as it is. setup.py stops on a clock cell that is also on
                                                    the don't-use list
Layer RC table   flow/rc/layer_rc.tcl               as adopted from run route2 and held on run route3, then
                                                    correlated again with scripts/rc_correlation.py on the
                                                    next block's first routed database, and fitted again only
                                                    if it fails
Stage margins    flow/stage_margins.toml,           on the same basis (section 4.1): each margin from the
                 scripts/stage_margins.py,          measured offsets with the adopted table, what the estimate
                 scripts/stage_paths.py             leaves out and the repairs after it; PLACE_LOCAL_SKEW from
                                                    the next block's own loop budget, checked against its own
                                                    tree with stage_paths.py
Hop receivers    flow/hooks/grt_hop_receivers.tcl,  as they are, judged again at the next block's global
                 GRT_HOP_LENGTH, GRT_HOP_BUFFER     route
Route ECO        flow/eco/, the ECO section of      as they are, with ECO_SETUP_MARGIN set again from the
                 flow/config.mk                     next block's first ECO against its sign-off
SRAM views       flow/views/make_sram_views.py      only for the same two macros, which the script names
================ ================================== ===========================================================

The settings below are this block's own and are set again for the next one.

======================== ========================================== ==============================================
Setting                  Where                                      Why it is the block's own
======================== ========================================== ==============================================
Outline and utilization  FLOORPLAN_CELL_AREA,                       fixed at RTL freeze from this block's scan
                         CORE_UTILIZATION_TARGET (flow/config.mk),  netlist
                         ASPECT_RATIO (floorplan.py)
Macro rows and channels  NORTH_ROW, SOUTH_ROW, EAST_ABOVE,          follow this block's data flow and macros
                         EAST_BELOW, strips and channels
                         (floorplan.py), MACRO_HALO
Pins                     pin_tcl in floorplan.py, IO_PLACER_H and   the chip's floorplan of this block
                         IO_PLACER_V
Placement density        PLACE_DENSITY                              sized for the loop cluster
Clock tree               flow/hooks/cts_trunk.tcl and the CTS_*     clk_core from the southwest corner, its
                         settings, CTS_REG_TREE_ARGS                taps, trunk and loads
Scan chains              flow/hooks/scan_replace.tcl,               eight chains, seven on clk_core and one on
                         flow/hooks/scan_stitch.tcl                 clk_reg
Power grid               flow/pdn/pdn.tcl                           strap pitches from this block's power, and
                                                                    its SRAM masters
Placement checks         flow/hooks/place_checks.tcl                expects eight macros
Constraints              constraints/                               this block's clocks, budgets and exceptions
======================== ========================================== ==============================================

The set-up has run on this block only. setup.py builds the platform copy at every `make platform`, and
check_platform.py, which is run by hand, passed on the copy of run route2. The kit-rule table went through run
route2, and the fit was made on its routed database. The adopted table and release 1.0's stage margins went through run
route3; the margins of section 4.1 and the flow as it stands went through run release11, the release run of
release 1.1, which held them. setup.py with another block's limits file has not been run.

The weaknesses of this block's flow that the next block inherits are below.

- Antenna diodes. Release 1.0's global route antenna repair left 2,582 diodes on 547 nets on its final database
  (scripts/antenna_nets.tcl), nearly all on single-load hops of 200 to 600 um from a large repair buffer into a
  small gate or an SRAM input (runs/grt4_antenna_diodes.rst): the gate area at the end of a hop sets the diode
  count. The flow now gives the buf_1, buf_2 and buf_4 at the end of such hops of GRT_HOP_LENGTH (200 um) or
  more a GRT_HOP_BUFFER (buf_6) in the global route stage (flow/hooks/grt_hop_receivers.tcl), which took the
  global-route diodes on release 1.0's tree from 2,339 to 1,503 with setup unchanged (runs grt4e and route4), and
  left 1,678 on 414 nets on the final database of run release11. What remains sits mainly on nets into SRAM
  inputs (725 diodes there), which the swap does not reach, and on hops into flops; buffers beside those pins
  were not run.
  A maximum wire length of 500 um in repair_design gave 2,159 diodes for 197 buffers, 300 um overflowed global
  routing, and a met1 adjustment of 0.5 raised them to 2,781.
- The route ECO's detailed route stopped on a pin without access point (DRT-1231) on route4 and route4d, at a
  pin that reaches across a router region edge (section 5). The ECO now unwires every net with such a pin at any
  gcell line before each detailed route, about 1,200 to 1,460 nets a route on this block, which the router routes
  again from their guides. Another cause of DRT-1231 would still stop the stage, since a failed detailed route
  cannot be run again in the same session.
- The antenna rounds and the closing slew pass each cost a detailed route; the ECO took 51 minutes on release11
  against 36 on route4c.

7 Project checks
================

The checks below are the project's own. Each was seen to fail once on the bad input named.

============================== ================================================ =================================
Check                          Holds                                            Seen to fail on
============================== ================================================ =================================
check_platform.py              the platform copy only removes and tightens      six loosened copies (a cell
                                                                                back in use, met5 allowed, a
                                                                                relaxed limit, an added file)
check_floorplan.py             outline, utilization, macros, halos, pin sides,  a copy with shot_valid moved to
                               scan flops, routing layers                       the north edge
place_checks.tcl               no unconstrained endpoint, legal macros, every   the placement before stitching
                               supply pin on its net                            (9,908 open scan pins)
scan_shift.sh                  a pattern through every chain                    a cut and a swapped scan
                                                                                connection
fourstate.sh                   no unknown control output after reset            a netlist with the enable flop's
                                                                                reset cut
clock_report.py                insertion delay and skew over every sink         the first clock tree (run cts1)
timing_triage.py               parses a full path report, groups by stage       a truncated and a garbled report
rc_correlation.py              estimated against extracted path delay           an unrouted database, a truncated
                                                                                database, too few paths
stage_margins.py               each stage's setup WNS within its margin of      a sign-off report with the setup
                               sign-off                                         figure garbled, a clock tree log
                                                                                cut before the hook's result; a
                                                                                two-sided stage 0.23 ns above
                                                                                and below sign-off
                                                                                (tests/test_stage_margins.py)
stage_paths.py                 placement against sign-off by endpoint, term by  a SPEF with a syntax error
                               term                                             (STA-1670)
power_groups.py                power by group from the sign-off instance table  a table with a line of four
                                                                                fields
tests/test_model.py            the reference model on hand-worked cases         a model without the first-word
                                                                                price, and with a shifted window
============================== ================================================ =================================

8 Settle floor ECO
==================

Revision 1 adds the settle floor register SETTLE_MIN (vsb_sched specification, section 9) as a functional ECO on
release 1.1's final database. Release 1.1's RTL, bench, constraints and flow stay as they are, so that make
rebuilds its database first. eco/settle_min/ holds the patches to the RTL, the model, the bench and its cases,
which make applies to a copy in build/settle_min/, and the ECO stage (eco/settle_min/settle_min.mk).

8.1 Steps
---------

The steps are below, with the make target of each.

1. settle-min-copy: the copy of rtl/, tb/, model/ and tests/ under build/settle_min/, with both patches applied.
2. settle-min-synth: synthesis of the patched copy with release 1.1's settings in the flow variant settle_min.
   Its netlist is files.synth of the ECO's sign-off configuration, the reference for equivalence, and no cone of
   it is copied into the layout. Any change of the RTL renumbers Yosys's names, so the unchanged units come out
   mapped differently from release 1.1 (the eight lanes have 3,374 to 3,420 cells against 3,278 to 3,396).
   The sign-off command's equivalence check was run once with release 1.1's layout against the netlist of the
   first version of the patch: it proved every register of the unchanged units and left only the 42 blk_data
   and read_data registers that the change feeds and the 21 new ones.
3. settle-min-eco: eco/settle_min/settle_min_eco.tcl on a copy of release 1.1's 6_final.odb. The new logic in
   front of the changed D pins is written as two modules (eco/settle_min/settle_min_logic.sv), each mapped by
   Yosys with the sign-off corner's Liberty, the platform's don't-use list and the flow's own ABC script
   (logic_synth.tcl). settle_min_access holds the write decode of 0x406 and the read-back bits (68 cells), and
   settle_min_compare the compare and select of the queue head's settle time against SETTLE_MIN (204 cells).
   The compare is mapped for 2 ns, since the queue head's path into blk_data has 3.0 ns of slack at ss on
   release 1.1 (runs/settle_min_before.txt); mapped for the period, it came out as a ripple compare of 5.6 ns.
   The ECO creates the mapped cells on the existing nets: the request field registers, start, access_addr, the
   raw resets and test_mode through a buffer beside each driver, and the nets on the D pins of blk_data[20:0]
   and read_data[20:0]. It creates the 21 scan flops and the two stages of SETTLE_MIN's reset synchronizer
   with the names that synthesis gives them, with the synchronizer's OR, bypass mux and tie cell.
4. Placement: the flops, the synchronizer and settle_min_access go beside the register port's field registers
   and the read-data register at the south edge, so that only the 21 SETTLE_MIN nets cross the block. With
   everything beside timing_gen (runs sm1b to sm1e), 43 nets of about 1 mm and the write enable came up the
   column west of u_md_table, and nine tenths of the detailed router's violations lay in that column. The
   blanker word registers and the 21 drivers of the queue head's settle time stand in that column, where cells
   fill 80 to 90% of the rows, so settle_min_compare goes north of the registers and 30 um west of their
   centre, into rows beside u_md_table that are more than 80% fill (runs/sm2_region_density.txt), with a
   buffer for each SETTLE_MIN bit there. The compare keeps the arrangement that the spread gives it, drawn
   in to 0.3 of its size about a point 100 um north of the registers (ECO_COMPARE_SCALE, ECO_COMPARE_NORTH),
   and the access logic is drawn in to 0.2 about the centroid of the field and read-data registers
   (ECO_ACCESS_SCALE), since the spread pulls its read-back gates north along the SETTLE_MIN nets. The 23
   new scan flops take the scan enable of the nearest scan flop through a buffer of their own. Three gate
   copies hang on the clk_core tree tap of the nearest copy of the read-data register's own clock gate, each with seven flops, taken by x once the flops are placed, so the new flops
   arrive as the read-data register's do (3.001 to 3.020 ns at ss on release 1.1). A leaf buffer's net would
   put them 0.44 to 0.56 ns after that leaf's other sinks at ss, past the end of the arrival window. The
   synchronizer's stages take the clock leaf of the nearest ungated scan flop. The ECO splices the flops into
   the chain link whose two ends lie nearest, the synchronizer's first stage just ahead of its second, and
   writes the chain report again from a trace of every chain. Each mapped cell goes to the mean of the cells it
   shares nets with, and each new cell then takes a run of adjacent fillers near it, with no 20 um square
   giving up more than 12% of its area (ECO_BIN_SHARE). Legalization runs with every start cell locked, and a
   legalization that would move a start cell stops the stage.
5. Repair and routing run in a second session (eco/settle_min/settle_min_route.tcl) on the edited database,
   which the first session writes with the changed nets unwired. That session starts with a global route of
   the edited database, which gives guides to the nets without wires, and then starts its incremental global
   route: an incremental route started there alone does not know the nets that the first session made, and
   the detailed router left them without wires. Each detailed route is followed by a check that every net
   has wires. The editing session's timing does not follow
   every connection that its edits make through the database: run sm2a found no violation there before the
   route, and a new session on its routed database read -5.2 ns at blk_data. Repair rounds follow release
   1.1's route ECO order: slew and capacitance net by net on the new nets, and after the first route on every
   net over the slew limit, since split-pin nets come back on new routes; setup in func mode by sizing new
   cells only, with every start cell held dont_touch and buffering, cloning and pin swaps off; hold with the
   test controls free (which covers the new scan steps), where a corner misses the hold margin; then
   legalization, unwiring of the changed nets and of the split-pin nets, supply pins joined, and a detailed
   route with the fillers in place. Before the first route the sizing runs on the placement estimate with a
   margin of 0; after each route it runs in a session of its own on the extraction of the routed wires
   (eco/settle_min/settle_min_size.tcl) with ECO_SETUP_MARGIN, and its sizes are made in the ECO's session.
   The first round's nets are global-routed by the incremental global route; in every later round and in
   the antenna rounds, the nets without wires (those whose pins changed or moved) are global-routed by a
   plain global route, which on a database with wires routes only those nets and leaves a gcell that it
   cannot clear over capacity to the detailed route. On the project's machine an incremental global route
   there stopped the stage on GRT-0232 in round 2, where one gcell stayed over capacity, after rerouting nets
   of up to 35 pins and legalizing every cell with the fillers in place (runs/sm5_make_signoff.rst). In the ECO's session, where the placement estimate stands
   beside the extraction, repair_timing re-estimates each sized cell's nets from placement and judged its own
   moves wrongly (runs/sm3_settle_min_eco.rst). A cell that repair sized up keeps its origin where the sites
   it needs hold only fillers; otherwise a start cell takes its old master back and a new cell takes a run of
   fillers. Cells made in the database have no supply nets until global_connect.
6. Antenna rounds: a diode beside each pin over the ratio, placed from the pin's own box (an SRAM pin lies far
   from the macro's centre), and a detailed route.
7. Fill, supply pins and the last extraction, then settle-min-final: the flow's finishing steps and GDS in the
   variant.

With every net routed, setup at blk_data after the first route reads -2.7 to -2.9 ns at ss (runs sm3j, sm3l,
sm4a, sm5a), since each stage of the compare drives 11 to 44 fF of routed wire. Sizing the new cells alone on
that extraction reaches about -0.6 ns, but the next route loses most of it (93, 32 and 15 sized cells moved
to runs of fillers in rounds 2 to 4): in run sm5a the rounds read -2.876, -2.566 and -2.940 ns after their routes, and the stage
ended at -1.750 ns with 53 pins over the slew limit (runs/sm5_make_signoff.rst). The after-route figures of
runs sm2a to sm3h are for a block in which 283 new nets had no wires (runs/sm3_settle_min_eco.rst).

8.2 Targets
-----------

The targets of the frozen check were derived before the ECO's first complete run from the mapped ECO logic and
from release 1.1's route ECO, and are the goals of signoff/vsb_sched_settle_min.toml. They were derived again
before run sm3e, once the buffers beside the queue head's 21 drivers (from run sm2b) and the new flops' scan
enable buffer (from sm3c) had come in, and before any run had written an edited database. The mapped logic has
272 cells (Yosys's counts of settle_min_access and settle_min_compare), to which come the 21 flops, the three
gate copies, the synchronizer's two stages, OR, mux and tie cell, the 21 buffers before the compare and the
scan enable buffer, 323 cells in all, and 71 buffers beside the drivers of the request fields, start,
access_addr, the two raw resets, test_mode and the queue head's settle time. The 21 SETTLE_MIN nets run from the south edge (about y = 45 um) to the compare north of the
blanker word registers (about y = 1,200 um), about 1.3 mm each, and the raw resets and test_mode may cross as
far, so 24 long nets are counted. Three repair buffers are allowed on each of them and ten hold buffers on the scan splice and the shift
paths. Release 1.1's final database has 1,678 diodes on 414 nets, about four a repaired net, and four diodes are
allowed on each long net. Filler cells that the ECO removes to make room and places again are not counted here,
and neither are the filler cells of the finishing steps.

The targets are given below.

============== ========== ================================================================================
Figure         Bound      Derivation
============== ========== ================================================================================
cells_added    at most    323 cells of the change, 71 buffers beside the drivers, 72 repair buffers on the
               572        24 long nets, 10 hold buffers and 96 diodes
cells_removed  0          repair keeps start cells, and only filler cells are removed
cells_resized  at most 70 one size step for each start cell that drives a net the change loads: 21 field
                          data, 12 field address, 1 field write and 1 start, 12 access_addr, the two raw
                          resets, test_mode and 20 of the 21 queue-head nets, whose loads grow. The buffers
                          beside the drivers leave most of them unchanged
cells_moved    0          every legalization runs with the start cells locked
nets_rerouted  at most    about 430 nets that the change creates or whose pins change, and 1,458 split-pin
               2,500      nets that release 1.1's route ECO unwired before each detailed route, with room
                          for later rounds, as release 1.1's ECO rerouted 2,041 nets in all
============== ========== ================================================================================

On the edited database of run sm5a, the sign-off command's frozen check reads 469 cells added, none removed,
6 start cells resized, none moved and 1,217 nets rerouted, each within its target (runs sm5b and sm5c,
runs/sm5_make_signoff.rst). Run sm2a put 107
repair buffers on the long nets before its first route, against the 72 allowed here, since the resizer spaced
its repeaters about 300 um apart at ss. With the logic split by place, the unchanged nets that lose their wires
in the incremental global route fell from about 1,000 (sm1) to a few tens, and sm2a's first route took in
1,812 nets.
