# ============================================================================
# config.mk
# Flow settings of vsb_sched, by stage
# ============================================================================

REPO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ----------------------------------------------------------------------------
# Design and platform
# ----------------------------------------------------------------------------

export DESIGN_NAME   = vsb_sched
export PLATFORM      = sky130hd
export PLATFORM_DIR ?= $(REPO_ROOT)/build/platform/sky130hd
export WORK_HOME    ?= $(REPO_ROOT)/build/orfs
export NUM_CORES    ?= 8

export VERILOG_FILES = $(sort $(wildcard $(REPO_ROOT)/rtl/*.sv))
export SDC_FILE     ?= $(REPO_ROOT)/constraints/vsb_sched.sdc

# SRAM views
# The run-time LEF and Liberty copies carry the antenna values and drop the
# 0.04 ns pin transition limit, which the SDC restates.
VIEWS_DIR        ?= $(REPO_ROOT)/build/views
SRAM_MACROS       = sky130_sram_2kbyte_1rw1r_32x512_8 \
                    sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_GDS_DIR      = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS  = $(foreach macro,$(SRAM_MACROS),$(SRAM_GDS_DIR)/$(macro).gds)

# Repair margins
# Every repair_design holds slew and capacitance this many percent inside
# their limits. Diodes, longer detailed routes and coupling add load after
# the last repair, which took 214 pins over the 0.5 ns limit at sign-off
# with no margin (run route2).
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# Corners
# The SRAMs have a typical view only, so the same view serves both corners.
CELL_LIB_DIR          = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Synthesis maps against the sign-off corner. The platform sets LIB_FILES to
# the typical corner after this file is read, hence the override.
override export LIB_FILES = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang

# Mapping for delay
# The loop stages have about 10.1 ns of logic at ss. ABC_AREA = 1 picks the
# ABC script that, despite its name, maps for delay and then buffers and
# resizes, and the coarse synthesis runs no ABC. The kit's adder map stays:
# the carry-save trees then use fa cells, which keeps the twelve lanes near
# the planned size. Without the map the same RTL took 1.5 times the cells
# for logic slack it does not need (runs/ record of the first synthesis).
export ABC_AREA             = 1
export SYNTH_ARGS           = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 12500

# Hierarchy
# Flat synthesis merges equal registers of the twelve lanes into one flop that
# fans out across the die. Modules above 1,000 gate equivalents are kept, so
# the lanes stay apart and cells carry their unit's name for the count by unit.
# Wrappers, clock gates and synchronizers are smaller and are dissolved.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline, macros, pins and channels
# flow/floorplan/floorplan.py writes these files. FLOORPLAN_CELL_AREA, in um2
# of the scan netlist, was fixed at RTL freeze from the synthesis report, and
# with the SRAMs at 46% it gives the die of 2547.48 x 1961.12 um and the core
# of 10.58 10.88 2536.9 1950.24. Left empty, the script takes the area from
# the synthesis report again.
export FLOORPLAN_DIR        = $(WORK_HOME)/floorplan
export FLOORPLAN_CELL_AREA ?= 350694
export CORE_UTILIZATION_TARGET = 46
export MACRO_HALO          = 5
-include $(FLOORPLAN_DIR)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macro_placement.tcl
export IO_CONSTRAINTS      = $(FLOORPLAN_DIR)/io_constraints.tcl

# Scan flops are swapped in before the grid is built.
export POST_FLOORPLAN_TCL  = $(REPO_ROOT)/flow/hooks/scan_replace.tcl
export TAPCELL_TCL         = $(REPO_ROOT)/flow/hooks/tapcell.tcl
export PDN_TCL             = $(REPO_ROOT)/flow/pdn/pdn.tcl

# Routing layers
# Signals stay on met1 to met4. met5 carries the grid and the chip's routing.
export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3
export IO_PLACER_H           = met3
export IO_PLACER_V           = met2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Density of the loop cluster
# The cluster is sized for about 60% placed density. The placer's filler
# cells mix into it, so the loop's own cells reach about 0.85 of the target
# (0.51 at a target of 0.60, run pl4a), and the target is set to 0.70 for
# 0.58 (run pl4c). Routability-driven placement is off: its cell inflation
# and restarts spread the cluster to 0.40 (run route2), and global routing
# of the placed block has no overflow without it.
export PLACE_DENSITY          = 0.70
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_DETAIL_PLACE_TCL = $(REPO_ROOT)/flow/hooks/detail_place_pre.tcl

# Local skew in the placement figure
# The loop-stage budget's local skew is added to the setup uncertainty for
# the stage's figure, after the placer and its repair have run
# (flow/hooks/detail_place_pre.tcl).
export PLACE_LOCAL_SKEW = 0.2

# Chains are stitched after global placement, since the floorplan places
# every pin and the flow then skips its placement without pins. The
# placement checks follow and stop the flow on open endpoints, bad macros
# or loose supply pins.
export POST_GLOBAL_PLACE_TCL = $(REPO_ROOT)/flow/hooks/global_place_post.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# clk_core tree
# flow/hooks/cts_trunk.tcl builds the whole clk_core tree from the port at
# the southwest corner: clock gate copies and leaf buffers, taps under a tree
# of clkinv_16, and the trunk to the tree's root. It then balances the tree
# by sizing. Loads are in pF and lengths in um.
export PRE_CTS_TCL        = $(REPO_ROOT)/flow/hooks/cts_trunk.tcl
export CTS_GATE_LOAD      = 0.038
export CTS_LEAF_LOAD      = 0.060
export CTS_LEAF_BUFFER    = sky130_fd_sc_hd__clkbuf_8
export CTS_MACRO_BUFFER   = sky130_fd_sc_hd__clkbuf_8
export CTS_TAP_FANOUT     = 18
export CTS_BALANCE_PASSES = 4

# Slew limits at ss for balancing
# Register clock pins are held to 150 ps at tt, about 0.24 ns at ss, so the
# leaves get 0.22 ns. The tree above stays under the design-wide 0.5 ns with
# room for extraction, which read one inverter input at 0.57 ns where the
# estimate had 0.45 ns (run route2).
export CTS_LEAF_SLEW      = 0.22
export CTS_BALANCE_SLEW   = 0.40

# One clkinv_16 drives about 1,800 um of met3 and met4 at ss within the
# balancing slew, so the trunk to the root takes a single stage.
export CTS_TRUNK_PITCH    = 1800

# clk_reg tree
# The tree builder builds clk_reg alone.
CTS_REG_BUFFERS          = sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_REG_TREE_ARGS = -sink_clustering_enable -repair_clock_nets \
                           -buf_list {$(CTS_REG_BUFFERS)} -root_buf sky130_fd_sc_hd__clkbuf_16 \
                           -sink_clustering_size 30 -sink_clustering_max_diameter 120

# Timing repair on the built tree
# The port budgets follow the tree, so the SDC is read again after it, in
# flow/hooks/cts_repair.tcl, from this copy of its path.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(REPO_ROOT)/flow/hooks/cts_repair.tcl
export CTS_SDC_FILE          := $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 0.1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export OR_SEED = 1

# Global route capacities
# Every layer keeps the stock 0.2. Holding met1 and met2 back to 0.45 and
# 0.35 added overflow beside the SRAM pins in the strips along the die edge.
# They are set in the global route hook, because the placer reads the
# floorplan's adjustment.
export GRT_LAYER_ADJUSTMENTS = met1 0.2 met2 0.2 met3 0.2 met4 0.2
export PRE_GLOBAL_ROUTE_TCL  = $(REPO_ROOT)/flow/hooks/grt_stage_pre.tcl

# Receivers at the end of long hops
# The hook gives each buf_1, buf_2 or buf_4 at the end of a single-load hop of
# at least GRT_HOP_LENGTH um from a buf cell the larger input of
# GRT_HOP_BUFFER (flow/hooks/grt_hop_receivers.tcl). On route3's clock tree
# database that took the global-route diodes from 2,339 to 1,503 with setup
# unchanged, and routed through the ECO it left 1,652 diodes against 2,582
# (runs grt4e and grt4e-full).
export GRT_HOP_LENGTH = 200
export GRT_HOP_BUFFER = sky130_fd_sc_hd__buf_6

# Repair on the global routes
# The flow's own antenna repair is off, since the hook repairs with a margin.
export GRT_TNS_END_PERCENT   = 20
export SKIP_ANTENNA_REPAIR   = 1
export POST_GLOBAL_ROUTE_TCL = $(REPO_ROOT)/flow/hooks/grt_post.tcl

# Detailed route
export DETAILED_ROUTE_END_ITERATION = 64

# The detailed route's antenna repair legalizes its diodes in a session of its
# own, which needs the tie padding too: without it two diodes abutted a conb_1
# (run grt4e-rebuild), and the route ECO, which locks the unchanged cells,
# could not legalize around them.
export PRE_DETAIL_ROUTE_TCL = $(REPO_ROOT)/flow/hooks/tie_padding.tcl

# Each round after detailed routing repairs the nets that the routes made
# longer than their guides, then routes them again. One round left 9 nets
# (run route2).
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Repair on the routed database
# flow/eco/route_eco.tcl repairs what is left against OpenRCX extraction of
# the routed wires, at the slow corner with the kit's maximum rules and at
# the fast corner with its minimum rules. Only the nets whose pins changed or
# moved are routed again, and every other wire is kept. With ECO_ENABLE = 0
# the stage only renames nets apart from instances and joins supply pins.
export ECO_ENABLE         = 1
export ECO_REPAIR_ROUNDS  = 3
export ECO_SETUP_MARGIN   = 0.12
export ECO_HOLD_MARGIN    = 0.05
export ECO_SLEW_MARGIN    = 10
# Antenna diodes added after the last repair load the nets again; an SRAM
# output read 27.72 fF against its 27.56 fF limit at sign-off (run route3).
export ECO_CAP_MARGIN     = 20

# A net whose driver cannot be sized up, a macro or a cell at its largest
# drive, and that is within this share of its slew or capacitance limit, in
# percent, is split by a buffer (flow/eco/wire_split.tcl). The buffer takes
# the net's diodes with its loads: a buf_4 left with 63 diodes and 400 um of
# wire reached 0.67 ns at ss (run route3), so it is the largest buffer.
export ECO_WIRE_BUFFER       = sky130_fd_sc_hd__buf_16
export ECO_WIRE_SPLIT_MARGIN = 3

# Clock gate copies whose clock pins read more than this at ss are split.
# Register clock pins are held to 150 ps at tt, and the copies' slews at tt
# were 0.57 to 0.59 of those at ss (run route3), so 0.256 ns at ss, less 4%.
export ECO_GATE_SPLIT_SLEW = 0.245

# Antennas
# An SRAM input over the ratio gets a buffer beside its pin, and a gate over
# it is sized up, where diodes did not cure it. Rerouted nets can break the
# rule again, so repair and detailed route repeat up to ECO_ANTENNA_ROUNDS.
export ECO_ANTENNA_BUFFER = sky130_fd_sc_hd__buf_4
export ECO_ANTENNA_MARGIN = 20
export ECO_ANTENNA_ROUNDS = 3

# Extraction
RCX_RULES_DIR             = $(PDK_ROOT)/sky130A/libs.tech/openlane
export ECO_RCX_RULES_SLOW = $(RCX_RULES_DIR)/rules.openrcx.sky130A.max.calibre
export ECO_RCX_RULES_FAST = $(RCX_RULES_DIR)/rules.openrcx.sky130A.min.calibre
export ECO_RCX_CUT_LEF    = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# Metal fill
# The flow's density fill stays off. The stock layer map streams fill shapes
# to the wrong GDS layers, and the sign-off DRC deck does not read fill.
export USE_FILL = 0
