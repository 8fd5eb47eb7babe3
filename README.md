# vsb_sched

vsb_sched is the settling-time and blanking scheduler of the deflection controller of a variable-shaped-beam
mask writer. Shots arrive per subfield on a 64-bit stream into a double-buffered window of four SRAMs. A
lookahead reorder of eight candidates prices each against the last issued shot, with an eight-segment model of
the sub-deflector jump and one of the shaping deflector, and issues the cheapest. A main-deflector unit prices
each subfield jump and sends the origin, and a timing generator sends one 48-bit blanker word per shot on a
credit link. Four table SRAMs are loaded over a register port on its own 25 MHz clock. The block is one flat
level on sky130hd, 80 MHz at ss_100C_1v60, about 43,000 cells and eight SRAM macros.

![Routed block of run route3](doc/img/gds_route3.png)

The routed block of run route3, the release database: met2 magenta, met3 green, met4 orange, met5 grey, with the
eight SRAMs in their rows and the two tables at the east end. The picture is written by `scripts/gds_picture.py`
from the final GDS.

## Status

Release 1.0, tag v1.0 on commit 33ed7a4, is the signed-off release. `make signoff SIGNOFF_ARGS=--record` from a
clean checkout of 33ed7a4, with an empty build folder and every stage built from the committed files, gave
SIGNOFF PASS (28 checks passed; lock, frozen, rebuilt, levels, faults and record not applicable), and the
project's scan shift, four-state, clock report, floorplan, hand-off and RC correlation checks passed on its final
database (run release1-rebuild, runs/release1_rebuild.rst). `signoff run signoff/vsb_sched.toml --release` on
that database gave SIGNOFF PASS with the release bars (29 checks passed, the record check's 21 items among
them). The table below gives that release's figures, all from run release1-rebuild.

Release 1.1 is not made. Its flow is on main: the tree's local skew in the placement figure, buf_6 receivers at
the end of long hops in the global route stage, the tie padding in the detailed route stage, new stage margins
and the ECO's count of moved cells. Its run from a clean checkout (route4, commit e1dca4e) met every stage
figure as predicted but stopped in the route ECO's second repair round on a pin without access point
(DRT-1231), so it has no sign-off (runs/route4_release11.rst). A change of the ECO tried on route4's build (run
route4b) stopped on the same pin one round earlier and was taken out again. With the ECO's legalized cells
padded by a site on each side (commit bc01929), the ECO ran through on route4's build (run route4c, ECO and
later stages built again): the sign-off command gave SIGNOFF PASS (29 checks, setup +0.039 ns, hold 0.095 ns,
1,663 diodes), and stage_margins.py passed (placement 0.032 ns either way within 0.10 ns, clock tree 0.061 ns
within 0.175 ns, global route 0.131 ns within 0.25 ns). But clock_report.py failed: clk_core skew 0.726 ns
against 0.6 ns, at an SRAM clock pin behind a buf_4 that the ECO's first repair round put on it for an antenna
at 1.02 times the ratio. The ECO now passes over clock nets and pins in its antenna buffering and sizing and
leaves them to diodes. signoff/pending is emptied for the release run of this flow from a clean checkout; until
its record lands, no figure of the HEAD flow is signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 80 MHz at ss_100C_1v60, OCV 5% | +0.025 ns (func); shift +6.950 ns | release1-rebuild |
| Hold, every mode and corner | no violation | worst 0.096 ns (ff) | release1-rebuild |
| Signal slew, capacitance, fanout | 0.5 ns; Liberty limits | no pin over at any corner | release1-rebuild |
| Clock-pin slew at tt | at most 150 ps | 143.7 ps | release1-rebuild |
| Port-register skew | 0.5 ns (clk_core), 1.2 ns (clk_reg) at ss | 0.262 ns, 0.046 ns | release1-rebuild |
| Insertion delay, skew | at most 3.5 ns, 0.6 ns | 3.136 ns, 0.573 ns (clock_report.py, sign-off SPEF) | release1-rebuild |
| Antennas, DRC, LVS, routing | clean | clean | release1-rebuild |
| Power at tt, workload | reported | 91.21 mW, 70.08 mW of it SRAMs with 5 mW per macro added (estimate) | release1-rebuild |
| Static IR drop | at most 3% per rail | 0.120% VDD, 0.102% VSS | release1-rebuild |
| Throughput | at least 26.6 Mshots/s | 26.667 Mshots/s (3 cycles a shot) | release1-rebuild |
| Outline | 4,995,000 to 4,996,000 um2 | 4,995,910 um2, 2547.48 x 1961.12 um die | release1-rebuild |
| RC correlation | 5% of the period mean, 10% any path | 2.99% and 7.30%, table fitted on route2 | release1-rebuild |
| Stage margins | flow/stage_margins.toml | clock tree 0.047 ns and global route 0.117 ns, within 0.625 ns; placement 0.246 ns, beyond 0.200 ns | release1-rebuild |
| Hand-off model | within 1 ps (setup, hold), 20 ps (clock to output) | 2,286 figures at three corners within | release1-rebuild |

Closed: setup, hold, slew, capacitance, antennas, clock tree insertion, skew and clock-pin slew, each at its cause
(runs/route2_full_pass.rst, runs/pl4_cluster_density.rst, runs/route3_full_pass.rst); the fitted layer RC table,
adopted and held on the next routed block; the loop cluster at its planned density (run pl4); the incremental
route ECO stage, on by default; the hand-off views (`make handoff`) with their checks; the stage-margin check;
the integration notes (doc/integration.rst) and the flow notes for the next block (doc/flow.rst), with the figures
of release 1.0; the rebuild of every stage from a clean checkout of the release commit, which gave the same block
(run release1-rebuild). Since release 1.0, on main: the placement offset traced path by path
(scripts/stage_paths.py, runs/pl5_placement_skew.rst); the tree's local skew in the placement figure, after two
runs that put it into placement's optimization were judged at placement and dropped (pl5a, pl5b); the stage
margins set again on one basis (doc/flow.rst, section 4.1); buf_6 receivers at long hop ends in the global route
stage; and the cause of the ECO's fallback legalization, diodes of the detailed route beside a tie cell, fixed in
the route stage, after which route4's ECO legalized with locked neighbours in both of its rounds.

Open: release 1.1. Its run from a clean checkout (route4) stopped in the route ECO on DRT-1231; padding the
ECO's legalized cells cured that on route4's build (route4c), whose remaining fault was the ECO's antenna buffer
on an SRAM clock pin (clock skew 0.726 ns against 0.6 ns), now passed over. The release run from a clean
checkout, with the stage margins and the clock skew judged on it, is still to be made; signoff/pending is empty
for it, and its rows come back with their figures should it miss.

Known weaknesses, listed rather than fixed:

- Release 1.0's final database carries 2,582 antenna diodes on 547 nets, nearly all on single-load hops of 200 to
  600 um from a large repair buffer into a small gate or an SRAM input (runs/grt4_antenna_diodes.rst). The flow
  on main swaps the small buffers at the end of such hops for buf_6, which left 1,503 diodes at global route on
  release 1.0's tree against 2,339, and 1,652 on the final database of run grt4e-rebuild, 687 of them on nets into
  SRAM inputs that the swap does not reach; buffers beside the SRAM inputs were not run. Route4
  had the swap at global route (1,503 diodes); no final database of the current flow exists.
- The SRAMs have a typical view only, so every SRAM path, the SRAM clock arrivals, power and IR drop are
  estimates, with the macros' delays derated by 10% each way.
- Setup holds by 0.025 ns, at the clock gate enables of pool slot 1 (its ten worst endpoints), with the ECO's
  setup margin of 0.12 ns; the ECO's extraction has matched sign-off's
  setup WNS on every run read.
- The route ECO's detailed route stopped on route4 on a pin without access point (DRT-1231), the reset pin of
  u_timing/g_entry[6].cost[10], once its net was routed again after the first round's cell changes; routed
  again alone on the routed database, it routed. Padding the ECO's legalized cells cured it on route4c, one
  run; a failed detailed route still cannot be run again inside the stage (runs/route4_release11.rst).
- The ECO's antenna round buffers SRAM input pins over the antenna ratio, clock pins among them (route4c).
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
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check and `signoff run --early` on the placed database |
| `make platform views` | run-time copies of the platform and SRAM views under build/ |
| `make synth`, `make floorplan`, `make place` | one stage each; a stage is redone only when the content of its inputs changes |
| `make check-floorplan` | the floorplan and scan targets on the placed database |
| `make cts`, `make route`, `make eco`, `make final` | clock tree; global and detailed routing with antenna repair and fill cells; the incremental ECO on the routed database; finishing and GDS |
| `make signoff` | rebuild to GDS, the full sign-off run and the project's own checks (scan shift, four-state, clock report, floorplan, hand-off views, RC correlation, stage margins) |
| `make handoff` | hand-off views of the final database in build/handoff: GDS, LEF abstract, Liberty at ss, tt and ff, netlists, SPEF, SDC, manifest, with their checks |
| `make scan-shift`, `make fourstate` | scan shift simulation through every chain, four-state reset simulation |
| `python3 scripts/clock_report.py DB [--spef SPEF] [--liberty LIB]` | insertion delay and skew over every clk_core flop and SRAM clock pin, at ss unless another Liberty is named |
| `python3 scripts/power_groups.py build/signoff/vsb_sched/power/instances.tsv` | the sign-off run's power by group: clock network, sequential, combinational, SRAMs |
| `python3 scripts/rc_correlation.py DB --fit TABLE` | the layer RC table against OpenRCX extraction on a routed database, and a fitted table |
| `python3 scripts/stage_margins.py` | each stage's setup WNS against the sign-off WNS and the margins in flow/stage_margins.toml |
| `ODB=... SPEF=... OUT=... openroad -exit scripts/worst_paths.tcl`, then `scripts/path_stages.py` | the worst setup paths stage by stage against the loop budget |
| `ODB=... SPEF=... openroad -exit scripts/enable_paths.tcl` | each pool slot's clock gate copies, their span and the worst setup slack at their enables |
| `ODB=... OUT=... openroad -exit scripts/antenna_nets.tcl` | antenna diodes by net, with each net's loads, length and driver |
| `python3 scripts/stage_paths.py --place 3_place.odb --final DB [--spef SPEF]` | placement's and sign-off's worst setup endpoints, each offset split into data path, skew and setup terms, with the cells added or resized after placement |
| `scripts/grt_max_wire_length.tcl`, `scripts/grt_hop_receivers.tcl` | experiment hooks of runs grt4b, grt4d and grt4e; the hop swap is now in the flow as flow/hooks/grt_hop_receivers.tcl |
| `openroad -python -exit scripts/cluster_density.py DB` | density of the loop cluster and spread of the pool slots |
| `openroad -python -exit scripts/layout_picture.py DB PNG` | the layout picture |

## Contents

| Folder | Content |
|---|---|
| doc/ | specification, interface, design review, flow notes, integration notes |
| rtl/ | the RTL, one module per file |
| model/, tests/ | reference model, its tests, the case generator and generated cases, the four-state bench |
| tb/ | the self-checking bench |
| constraints/ | SDC by mode |
| flow/ | flow settings, platform set-up, SRAM views, layer RC, floorplan, power grid, hooks, route ECO, hand-off, stage margins |
| scripts/ | project checks and triage |
| signoff/ | sign-off configuration and the specification's limits |
| runs/ | table of runs and a record of each run that decided something |
