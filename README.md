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

Release 1.0. The block is signed off: `make signoff SIGNOFF_ARGS=--record` on commit 53e555b (the flow of
2a26e63) gave SIGNOFF PASS (29 checks passed; frozen, rebuilt, levels and faults not applicable), and the project's scan shift, four-state,
clock report, floorplan, hand-off and RC correlation checks passed on the same final database. `signoff run
signoff/vsb_sched.toml --release` on the same database and commit gave SIGNOFF PASS with the release bars (30
checks passed, the record check among them). One flow result of the project's own is open: the placement stage
margin (below). Every figure in this section comes from that run, recorded in
runs/route3_full_pass.rst (sections 5 and 6), runs/runs.csv (row route3-final) and runs/signoff.csv. The run
used the build folder in which `make final` had built the ECO and finishing stages of 2a26e63 on run route3's
routed database, whose stage inputs were unchanged; a rebuild of every stage from a clean checkout was not run for
this release. The release
commit changes only documents, records and reporting scripts against 53e555b, so the flow's inputs are the same.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 80 MHz at ss_100C_1v60, OCV 5% | +0.025 ns (func); shift +6.950 ns | route3 sign-off |
| Hold, every mode and corner | no violation | worst 0.096 ns (ff) | route3 sign-off |
| Signal slew, capacitance, fanout | 0.5 ns; Liberty limits | no pin over at any corner | route3 sign-off |
| Clock-pin slew at tt | at most 150 ps | 143.7 ps | route3 sign-off |
| Port-register skew | 0.5 ns (clk_core), 1.2 ns (clk_reg) at ss | 0.262 ns, 0.046 ns | route3 sign-off |
| Insertion delay, skew | at most 3.5 ns, 0.6 ns | 3.136 ns, 0.573 ns (clock_report.py, sign-off SPEF) | route3 |
| Antennas, DRC, LVS, routing | clean | clean | route3 sign-off |
| Power at tt, workload | reported | 91.21 mW, 70.08 mW of it SRAMs with 5 mW per macro added (estimate) | route3 sign-off |
| Static IR drop | at most 3% per rail | 0.120% VDD, 0.102% VSS | route3 sign-off |
| Throughput | at least 26.6 Mshots/s | 26.667 Mshots/s (3 cycles a shot) | route3 sign-off |
| Outline | 4,995,000 to 4,996,000 um2 | 4,995,910 um2, 2547.48 x 1961.12 um die | route3 sign-off |
| RC correlation | 5% of the period mean, 10% any path | 2.99% and 7.30%, table fitted on route2 | route3 |
| Stage margins | flow/stage_margins.toml | clock tree 0.047 ns and global route 0.117 ns, within 0.625 ns; placement 0.246 ns, beyond 0.200 ns | route3 |
| Hand-off model | within 1 ps (setup, hold), 20 ps (clock to output) | 2,286 figures at three corners within | route3 |

Closed: setup, hold, slew, capacitance, antennas, clock tree insertion, skew and clock-pin slew, each at its cause
(runs/route2_full_pass.rst, runs/pl4_cluster_density.rst, runs/route3_full_pass.rst); the fitted layer RC table,
adopted and held on the next routed block; the loop cluster at its planned density (run pl4); the incremental
route ECO stage, on by default; the hand-off views (`make handoff`) with their checks; the stage-margin check;
the integration notes (doc/integration.rst) and the flow notes for the next block (doc/flow.rst), with the figures
of this run.

Open, in signoff/pending: the placement stage margin. On the final database placement reads 0.246 ns optimistic
of sign-off against a margin of 0.200 ns (0.258 ns before the ECO). The margin was fixed before the run from the
loop budget's local skew, and the estimate with ideal clocks leaves out the built tree's 0.573 ns of skew. It is
not reset on the run that it missed; doc/flow.rst, section 4.4, says how a next block sets it.

Known weaknesses, listed rather than fixed:

- 2,582 antenna diodes on 550 nets, 13 nets with 28 to 63 each, all long single-load nets from repair buffers
  470 to 980 um from their loads. The ECO split the five of them that missed slew or capacitance; the cause, the
  repair buffers' spacing, is not changed (doc/flow.rst, section 6).
- The SRAMs have a typical view only, so every SRAM path, the SRAM clock arrivals, power and IR drop are
  estimates, with the macros' delays derated by 10% each way.
- Setup holds by 0.025 ns, at the clock gate enables of pool slot 1 (its ten worst endpoints), with the ECO's
  setup margin of 0.12 ns; the ECO's extraction has matched sign-off's
  setup WNS on every run read.
- The ECO's legalization with locked neighbours failed at a tie cell's padding and legalized every cell.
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
