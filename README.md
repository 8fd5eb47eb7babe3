# vsb_sched

vsb_sched is the settling-time and blanking scheduler of the deflection controller of a variable-shaped-beam
mask writer. Shots arrive per subfield on a 64-bit stream into a double-buffered window of four SRAMs. A
lookahead reorder of eight candidates prices each against the last issued shot, with an eight-segment model of
the sub-deflector jump and one of the shaping deflector, and issues the cheapest. A main-deflector unit prices
each subfield jump and sends the origin, and a timing generator sends one 48-bit blanker word per shot on a
credit link. Four table SRAMs are loaded over a register port on its own 25 MHz clock. The block is one flat
level on sky130hd, 80 MHz at ss_100C_1v60, about 43,000 cells and eight SRAM macros.

![Routed block of run release11](doc/img/gds_release11.png)

The routed block of run release11, the release 1.1 database: met2 magenta, met3 green, met4 orange, met5 grey,
with the eight SRAMs in their rows and the two tables at the east end. The picture is written by
`scripts/gds_picture.py` from the final GDS.

## Status

Release 1.1, tag v1.1 on commit 3664443, is the signed-off release. Release 1.2, revision 1 of the block, is
release 1.1 with the settle floor register SETTLE_MIN (0x406) made as an ECO on release 1.1's routed
database. It is built to GDS and not signed off: it misses setup at ss by 1.750 ns, and signal slew,
clock-pin slew, clock skew and the stage margins, each listed in signoff/pending with its figure.

`make signoff` on this project's machine, on the tree of commit a38da3b with the build of runs sm4a and sm5a
(run sm5c, runs/sm5_make_signoff.rst), exits 0:

| Target | Sign-off command | Project checks |
|---|---|---|
| vsb_sched (release 1.1) | SIGNOFF PASS, 30 passed | CHECKS PASS, all 8 |
| vsb_sched-settle_min (revision 1) | SIGNOFF OPEN, 28 passed; open: slack, electrical, clocks | CHECKS OPEN; open: signoff, clock_report, stage_margins; 5 passed |

Each sign-off target ends on a verdict of scripts/check_verdict.py (doc/flow.rst, section 1): CHECKS PASS,
CHECKS OPEN (every failed item listed in signoff/pending, the project's own checks as own:NAME:CHECK rows with
their figures; exit 0, not signed off) or CHECKS FAIL. Only SIGNOFF PASS with CHECKS PASS is signed off.

### Release 1.2: what has landed

- Revision 1 in the specification (section 9) and the interface (sections 5, 7, 7.1, 8 and 9): the register,
  the revision in CONFIG bits 7:4, the landing edge of every access and the state a read returns, and the
  resets. SETTLE_MIN is kept through a core reset alone and a register-port reset alone and cleared whenever
  both resets are asserted together, as at power-up, through a reset synchronizer of its own, so that no
  reset lets a blanker word leave below the floor written last. The design review has rows ECO-1 to ECO-8;
  their covering runs on the edited database are still to be made. The integration notes say where the
  resets are described that overlapping resets are held together for at least 160 ns (section 5), how
  software tells the revisions apart and when the driver writes SETTLE_MIN (section 10).
- eco/settle_min/: the RTL patch (csr, timing_gen, vsb_sched) and the patch to the model, bench and cases, which
  make applies to a copy in build/settle_min (rtl/ and tb/ stay as the lock has them). The patched bench was
  written from the revised interface. Its twelve runs pass on the patched RTL: the ten of release 1.1 with only
  the reads of CONFIG and 0x406 changed, settle_floor, and floor_writes, which puts enables cut by, waiting in
  and acknowledged before eleven core resets alone among its SETTLE_MIN writes and checks every blanker word
  against the floor written last (it fails on the previous RTL patch, which cleared the floor on a core reset).
  `make settle-min-function` passes: lock, design, bench, coverage (lines 99.5%, branches 98.8%) and mutants
  (28 of 30, control 20 of 20), on the tree of commit 2139a58, whose RTL and bench patches are unchanged since.
- The synthesis of the patched copy with release 1.1's settings (`make settle-min-synth`), the equivalence
  reference (doc/flow.rst, section 8.1).
- The ECO stage (`make settle-min-eco`): eco/settle_min/settle_min_eco.tcl edits and places on a copy of release
  1.1's final database, and eco/settle_min/settle_min_route.tcl global-routes the edited database and then
  repairs and routes in rounds, with setup sized on new cells only, after each route in a session of its own
  on the routed extraction (eco/settle_min/settle_min_size.tcl); after the first round, each round's nets
  without wires are global-routed by a plain global route. The write decode, read-back, flops and reset
  synchronizer sit beside the register port at the south edge and the compare north of the blanker word
  registers, so that only the 21 SETTLE_MIN nets cross the block (doc/flow.rst, section 8.1). Its sign-off
  configuration signoff/vsb_sched_settle_min.toml has the [frozen] table on release 1.1's final database and
  the targets of its frozen figures, derived again before run sm3e (doc/flow.rst, section 8.2). The runs are
  recorded in runs/sm1_settle_min_eco.rst to runs/sm3_settle_min_eco.rst, runs/sm4_make_signoff.rst and
  runs/sm5_make_signoff.rst; the after-route figures of runs sm2a to sm3h are for a block in which 283 new nets
  had no wires, and do not stand.
- Revision 1 built to GDS on this machine (run sm5a, 67 minutes for the ECO stage): every net routed, no
  routing violation, no antenna net, no start cell moved, and the frozen check's figures within their
  targets (469 cells added, 6 start cells resized, 1,217 nets rerouted). Its sign-off run and project checks
  end on SIGNOFF OPEN and CHECKS OPEN, with its misses listed (run sm5c); its sign-off figures are recorded
  in runs/signoff.csv (run sm5b).
- Release 1.1 rebuilt with an empty build folder in run sm4a: every route ECO result line as release11, and
  `make signoff-base` gave SIGNOFF PASS (30 passed; lock, frozen, rebuilt, levels and faults not applicable)
  and CHECKS PASS vsb_sched (all 8 project checks).
- Release 1.1 rebuilt from a clean checkout of commit 5884c66 with an empty build folder in an earlier session:
  every route ECO result line as release11, `make signoff-base SIGNOFF_ARGS=--record` passed (SIGNOFF PASS, 28
  passed, and every project check) with runs/signoff.csv unchanged, and `signoff run signoff/vsb_sched.toml
  --release` gave SIGNOFF PASS (29 passed).

### Release 1.2: what is open

Revision 1's misses on run sm5a's edited database, as its sign-off run and project checks read them in run
sm5c; each is a row of signoff/pending with its figure:

| Item | Limit | Revision 1 (sm5c) | Release 1.1 (release11) |
|---|---|---|---|
| Setup, func, ss_100C_1v60 (slack) | at least 0 | -1.750 ns, read_pointer[0] to blk_data[7]; 20 of 9,856 endpoints, 33.17 ns in all | +0.039 ns |
| Signal slew at ss, func and shift (electrical) | 0.5 ns | 53 pins over, worst 1.024 ns at u_csr/table_wdata[9] D | none over |
| Signal slew at tt, func and shift (electrical) | 0.5 ns | 11 pins over, worst 0.619 ns at wire22116/A | none over |
| Clock-pin slew at tt, func and shift (clocks) | 150 ps | 155.35 ps at u_csr/settle_min[3] CLK, 7 pins over | 140.4 ps |
| clk_core skew over all sinks (clock_report) | 0.6 ns | 0.612 ns; the latest sinks are the new SETTLE_MIN flops (3.168 ns) | 0.594 ns |
| Stage margins (stage_margins) | flow/stage_margins.toml | placement 1.821 ns above sign-off (0.10 ns either way); clock tree and global route read higher than sign-off | within |

- Setup. The settle floor compare lies on the queue head's path into blk_data: it takes about 4.9 ns from the
  queue head's tap to the D pin, where about 3.0 ns are free, and each of its stages drives 11 to 44 fF of
  routed wire. The ECO sizes only its new cells. Setup reads -2.7 to -2.9 ns at ss after the first route;
  the sizing session after the first route reaches -0.647 ns, but the next route loses most of it (93, 32
  and 15 sized cells moved to runs of fillers in rounds 2 to 4), and the stage ends at -1.750 ns
  (runs/sm5_make_signoff.rst, section 3). Not tried: a compare mapped against its routed loads, buffering its long nets, and an RTL patch
  that takes the compare off the queue head's path into blk_data (runs/sm3_settle_min_eco.rst, section 3).
- Signal slew. The worst pins lie on nets that the ECO loads: field_wdata[9], a sdfxtp_1 register's output,
  carries the tap buffer eco_settle_tap_10 beside u_csr/table_wdata[9]. The 11 pins at tt include a start
  net between two repair buffers with no ECO cell on it; which change put them over was not traced.
- Clock-pin slew and skew: the worst clock pin and the latest sinks are new SETTLE_MIN flops, which hang on the
  new clock-gate copies.
- The stage margins hold release 1.1's placement, clock tree and global route figures against the edited
  block's sign-off WNS, so they miss by the ECO's setup miss.
- Still to do after those: the covering runs of the design review's rows ECO-1 to ECO-8 on the edited
  database, the picture of the edited region, the release run of revision 1 from a clean checkout,
  `--release` on it, and the tag v1.2.
- Weaknesses of the patched bench, listed rather than fixed: the release 1.1 survivors of the mutant draw
  (md_unit's md_accepted and a queue entry's last flag losing their reset) stay, since no legal reset shows
  them; extra draws with seeds 2 to 8 caught every mutant of the new logic, but seed 8 left five survivors in
  release 1.1's logic (an SRAM wrapper's pending flag, the SHOTS clock gate, reset_sync's test_mode path,
  loop_idle's refill term, seg_loader's pending), for which no test was written. In floor_writes, a write lost
  to a register-port reset occurs once in seed 1, a second reset cutting the master's repeat is not generated,
  overlaps of the two resets shorter than 160 ns are not tested, and reset_floor's former phases alone fail on
  the previous RTL patch only when run apart from the rest of floor_writes.
- The ECO stage's global routes after its first round leave one or two gcells over capacity to the detailed
  route, which cleared them in run sm5a (0 violations). The stage takes about 67 minutes on eight threads.

### Release 1.1

Release 1.1 is tag v1.1 on commit 3664443. `make signoff SIGNOFF_ARGS=--record` from a
clean checkout of 3664443, with an empty build folder and every stage built from the committed files, gave
SIGNOFF PASS (28 checks passed; lock, frozen, rebuilt, levels, faults and record not applicable), and every
project check that it runs passed on its final database: scan shift, four-state, clock report, floorplan, hand-off views and
their checks, RC correlation and stage margins (run release11, runs/release11.rst). `signoff run
signoff/vsb_sched.toml --release` on that database gave SIGNOFF PASS with the release bars (29 checks passed, the
record check's 21 items among them), and signoff/pending is empty. The table below gives that release's figures,
all from run release11. Release 1.0 is tag v1.0 on commit 33ed7a4, rebuilt from a clean checkout of it as run
release1-rebuild; runs/release11.rst compares the two releases. Run release11-host2 rebuilt release 1.1 the same way on a second machine and matched every figure,
its runs/signoff.csv byte for byte (runs/release11.rst, section 5).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 80 MHz at ss_100C_1v60, OCV 5% | +0.039 ns (func); shift +7.069 ns | release11 |
| Hold, every mode and corner | no violation | worst 0.094 ns (ff) | release11 |
| Signal slew, capacitance, fanout | 0.5 ns; Liberty limits | no pin over at any corner | release11 |
| Clock-pin slew at tt | at most 150 ps | 140.4 ps | release11 |
| Port-register skew | 0.5 ns (clk_core), 1.2 ns (clk_reg) at ss | 0.251 ns, 0.043 ns | release11 |
| Insertion delay, skew | at most 3.5 ns, 0.6 ns | 3.144 ns, 0.594 ns (clock_report.py, sign-off SPEF) | release11 |
| Antennas, DRC, LVS, routing | clean | clean | release11 |
| Power at tt, workload | reported | 91.26 mW, 70.08 mW of it SRAMs with 5 mW per macro added (estimate) | release11 |
| Static IR drop | at most 3% per rail | 0.120% VDD, 0.102% VSS | release11 |
| Throughput | at least 26.6 Mshots/s | 26.667 Mshots/s (3 cycles a shot) | release11 |
| Outline | 4,995,000 to 4,996,000 um2 | 4,995,910 um2, 2547.48 x 1961.12 um die | release11 |
| RC correlation | 5% of the period mean, 10% any path | 2.83% and 7.25%, table fitted on route2 | release11 |
| Stage margins | flow/stage_margins.toml | placement 0.032 ns (0.10 ns either way), clock tree 0.061 ns (0.175 ns), global route 0.131 ns (0.25 ns) | release11 |
| Hand-off model | within 1 ps (setup, hold), 20 ps (clock to output) | 2,286 figures at three corners within | release11 |

Closed: setup, hold, slew, capacitance, antennas, clock tree insertion, skew and clock-pin slew, each at its cause
(runs/route2_full_pass.rst, runs/pl4_cluster_density.rst, runs/route3_full_pass.rst); the fitted layer RC table,
adopted and held on the next routed block; the loop cluster at its planned density (run pl4); the incremental
route ECO stage, on by default; the hand-off views (`make handoff`) with their checks; the stage-margin check;
the integration notes (doc/integration.rst) and the flow notes for the next block (doc/flow.rst), with the figures
of release 1.1. Release 1.1 closed the placement stage margin: the offset traced path by path
(scripts/stage_paths.py, runs/pl5_placement_skew.rst), the tree's local skew added to the placement figure after
two runs that put it into placement's optimization were dropped (pl5a, pl5b), and the three margins set again on
one basis (doc/flow.rst, section 4.1) before the release run, which held them. It also took in buf_6 receivers at
long hop ends in the global route stage (1,678 diodes on 414 nets on the final database against 2,582 on 547);
the tie padding in the detailed route stage, which ended the ECO's fallback legalization; and three ECO fixes
found on route4's build (runs/route4_release11.rst): antenna buffering and sizing pass over clock pins, pins
across every router region edge are unwired before each detailed route (the cause of DRT-1231 in runs route4
and route4d), and a closing slew pass after the antenna rounds.

Open: nothing of release 1.1. The weaknesses below are listed, not fixed.

Known weaknesses, listed rather than fixed:

- The final database carries 1,678 antenna diodes on 414 nets, 725 of them on nets into SRAM inputs, which the
  buf_6 swap at long hop ends does not reach; buffers beside the SRAM inputs were not run.
- The SRAMs have a typical view only, so every SRAM path, the SRAM clock arrivals, power and IR drop are
  estimates, with the macros' delays derated by 10% each way.
- Setup holds by 0.039 ns, at the clock gate enables of pool slot 1, with the ECO's setup margin of 0.12 ns; the
  ECO's extraction has matched sign-off's setup WNS on every run read. The clk_core skew of 0.594 ns is 6 ps
  inside its 0.6 ns limit.
- The route ECO unwires about 1,200 to 1,460 nets before each of its detailed routes, so that no pin across a
  router region edge stops the router (DRT-1231); another cause of DRT-1231 would still stop the stage, since a
  failed detailed route cannot be run again in the same session. The ECO took 51 minutes on release11.
- The sign-off command's rtl check is not a full proof: 16 of 13,593 compare points rest on 20,000 random cycles,
  it compares with scan_en and test_mode at 0, and scan_out is left out, as its notes say.

## Tools

The project needs the installed tools below, and builds from its own checkout with them.

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts ($FLOW_HOME), OpenROAD, Yosys with read_slang | the flow |
| Verilator | the bench, through `signoff` |
| Icarus Verilog | the four-state reset simulation |
| KLayout, Python 3, pytest | views, scripts and model tests |
| sky130A PDK ($PDK_ROOT): sky130_fd_sc_hd and sky130_sram_macros | cells and macros |

## Use

| Command | Result |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants` for release 1.1 and for revision 1's patched copy, the flow through placement, the floorplan check and `signoff run --early` on the placed database |
| `make platform views` | run-time copies of the platform and SRAM views under build/ |
| `make synth`, `make floorplan`, `make place` | one stage each; a stage is redone only when the content of its inputs changes |
| `make check-floorplan` | the floorplan and scan targets on the placed database |
| `make cts`, `make route`, `make eco`, `make final` | clock tree; global and detailed routing with antenna repair and fill cells; the incremental ECO on the routed database; finishing and GDS |
| `make signoff` | release 1.1 and then revision 1, each rebuilt to GDS, signed off with its own configuration and put through the project's own checks, each ending on CHECKS PASS, OPEN or FAIL from scripts/check_verdict.py against signoff/pending (scan shift, four-state, clock report, floorplan, hand-off views, RC correlation, stage margins); `make signoff-base` and `make settle-min-signoff` run one each |
| `make settle-min-copy`, `make settle-min-synth` | revision 1's patched copy of rtl/, tb/, model/ and tests/ in build/settle_min, and its synthesis, the equivalence reference |
| `make settle-min-eco`, `make settle-min-final` | the settle floor ECO on release 1.1's final database, in the flow variant settle_min; finishing and GDS of the edited block |
| `make settle-min-handoff` | hand-off views of the edited block in build/handoff_settle_min |
| `make handoff` | hand-off views of the final database in build/handoff: GDS, LEF abstract, Liberty at ss, tt and ff, netlists, SPEF, SDC, manifest, with their checks |
| `make scan-shift`, `make fourstate` | scan shift simulation through every chain, four-state reset simulation |
| `python3 scripts/clock_report.py DB [--spef SPEF] [--liberty LIB]` | insertion delay and skew over every clk_core flop and SRAM clock pin, at ss unless another Liberty is named |
| `python3 scripts/power_groups.py build/signoff/vsb_sched/power/instances.tsv` | the sign-off run's power by group: clock network, sequential, combinational, SRAMs |
| `python3 scripts/rc_correlation.py DB --fit TABLE` | the layer RC table against OpenRCX extraction on a routed database, and a fitted table |
| `python3 scripts/stage_margins.py` | each stage's setup WNS against the sign-off WNS and the margins in flow/stage_margins.toml |
| `python3 scripts/check_verdict.py --name NAME --results FILE --pending signoff/pending --signoff REPORT --expect CHECKS` | the verdict of a sign-off target: CHECKS PASS, OPEN or FAIL (doc/flow.rst, section 1) |
| `ODB=... SPEF=... OUT=... openroad -exit scripts/worst_paths.tcl`, then `scripts/path_stages.py` | the worst setup paths stage by stage against the loop budget |
| `ODB=... SPEF=... openroad -exit scripts/enable_paths.tcl` | each pool slot's clock gate copies, their span and the worst setup slack at their enables |
| `ODB=... OUT=... openroad -exit scripts/antenna_nets.tcl` | antenna diodes by net, with each net's loads, length and driver |
| `python3 scripts/stage_paths.py --place 3_place.odb --final DB [--spef SPEF]` | placement's and sign-off's worst setup endpoints, each offset split into data path, skew and setup terms, with the cells added or resized after placement |
| `scripts/grt_max_wire_length.tcl`, `scripts/grt_hop_receivers.tcl` | experiment hooks of runs grt4b, grt4d and grt4e; the hop swap is now in the flow as flow/hooks/grt_hop_receivers.tcl |
| `openroad -python -exit scripts/cluster_density.py DB` | density of the loop cluster and spread of the pool slots |
| `openroad -python -exit scripts/layout_picture.py DB PNG` | the layout picture |
| `ODB=... SPEF_SLOW=... SPEF_FAST=... OUT=... openroad -exit scripts/eco_region.tcl` | setup slack at blk_data and the read-data register, clock arrivals and leaves around timing_gen, nearest scan chains and free area, at ss and ff |
| `openroad -python -exit scripts/eco_picture.py START FINAL PNG` | the region that an ECO changed, with its new cells and rerouted wires |
| `ODB=... BOX="x0 y0 x1 y1" BIN=... openroad -exit scripts/eco_density.tcl` | routed wire by layer, cell and fill area of a region by square bins |
| `make -C $FLOW_HOME ... FLOW_VARIANT=settle_min run RUN_SCRIPT=$PWD/scripts/eco_sizing_probe.tcl PROBE_DB=... PROBE_SPEF=...` | setup sizing of the ECO's new cells alone on a routed database and its extraction, with every start cell held (the script's header gives the full command) |

## Contents

| Folder | Content |
|---|---|
| doc/ | specification, interface, design review, flow notes, integration notes |
| rtl/ | the RTL, one module per file |
| model/, tests/ | reference model, its tests, the case generator and generated cases, the four-state bench |
| tb/ | the self-checking bench |
| constraints/ | SDC by mode |
| eco/ | revision 1 as an ECO: patches to the RTL and to the bench, model and cases, the ECO logic and scripts, its make stages |
| flow/ | flow settings, platform set-up, SRAM views, layer RC, floorplan, power grid, hooks, route ECO, hand-off, stage margins |
| scripts/ | project checks and triage |
| signoff/ | sign-off configurations of release 1.1 and revision 1, and the specification's limits |
| runs/ | table of runs and a record of each run that decided something |
