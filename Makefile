# ============================================================================
# Makefile
# Build of the vsb_sched block, stage by stage
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

FLOW_HOME    ?= /opt/orfs/flow
PYTHON       ?= python3
NUM_CORES    ?= 8
WORK_HOME    ?= $(CURDIR)/build/orfs
PLATFORM_DIR ?= $(CURDIR)/build/platform/sky130hd
VIEWS_DIR    ?= $(CURDIR)/build/views
STAMPS       := $(WORK_HOME)/stamps
CONFIG       := $(CURDIR)/flow/config.mk

# Platform and views are built here unless a prepared copy is given by
# PLATFORM_DIR and VIEWS_DIR with SETUP_STAGES empty.
SETUP_STAGES ?= platform views

ORFS_VARS = DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) \
            PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(VIEWS_DIR) \
            $(if $(SDC_FILE),SDC_FILE=$(SDC_FILE))
ORFS      = env TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) $(ORFS_VARS)

config_value = $(shell sed -n 's/^export $(1) *?*= *//p' $(CONFIG))
FLOORPLAN_CELL_AREA ?= $(call config_value,FLOORPLAN_CELL_AREA)
UTILIZATION         := $(call config_value,CORE_UTILIZATION_TARGET)

RESULTS = $(WORK_HOME)/results/sky130hd/vsb_sched/base
REPORTS = $(WORK_HOME)/reports/sky130hd/vsb_sched/base

# The stamps follow the base results alone. RESULTS can be given on the
# command line for the hand-off of another results folder, and the stamps
# must not be forgotten then.
STAGE_RESULTS := $(WORK_HOME)/results/sky130hd/vsb_sched/base

# ----------------------------------------------------------------------------
# Input hashes
# ----------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes. Each stamp is
# named by a hash of its inputs and of the stamp before it, so a changed file,
# a changed upstream stage or a missing result gives a stamp that does not
# exist yet. Dates play no part, and a stage whose result is gone loses its
# stamp.
files_hash = $(shell find $(1) -maxdepth 0 -type f 2>/dev/null | LC_ALL=C sort | xargs cat /dev/null | sha256sum | cut -c1-16)
text_hash  = $(shell printf '%s' '$(1)' | sha256sum | cut -c1-16)
settings   = $(shell awk -v stage='$(1)' 'previous ~ /^# ----------/ && /^# [A-Z]/ { title = substr($$0, 3) } \
               { previous = $$0 } title == "Design and platform" || title == stage' $(CONFIG) | sha256sum | cut -c1-16)
forget     = $(if $(wildcard $(STAGE_RESULTS)/$(2)),,$(shell rm -f $(STAMPS)/$(1).*))

PLATFORM_HASH  := $(call files_hash,flow/platform/* flow/rc/* signoff/vsb_sched.limits.toml)
VIEWS_HASH     := $(call files_hash,flow/views/*)
SYNTH_HASH     := $(call text_hash,$(PLATFORM_HASH) $(VIEWS_HASH) $(PLATFORM_DIR) $(SDC_FILE) \
                    $(call files_hash,rtl/*.sv flow/synth/* constraints/*.sdc) \
                    $(call settings,Synthesis))
FLOORPLAN_HASH := $(call text_hash,$(SYNTH_HASH) $(FLOORPLAN_CELL_AREA) \
                    $(call files_hash,flow/floorplan/* flow/pdn/* flow/hooks/scan_replace.tcl flow/hooks/tapcell.tcl) \
                    $(call settings,Floorplan))
PLACE_HASH     := $(call text_hash,$(FLOORPLAN_HASH) \
                    $(call files_hash,flow/hooks/tie_padding.tcl flow/hooks/*place*.tcl flow/hooks/scan_stitch.tcl) \
                    $(call settings,Placement))
CTS_HASH       := $(call text_hash,$(PLACE_HASH) $(call files_hash,flow/hooks/cts_*.tcl flow/hooks/tie_padding.tcl constraints/*.sdc) \
                    $(call settings,Clock tree))
ROUTE_HASH     := $(call text_hash,$(CTS_HASH) \
                    $(call files_hash,flow/hooks/grt_*.tcl flow/hooks/drt_*.tcl flow/hooks/route_*.tcl flow/hooks/tie_padding.tcl) \
                    $(call settings,Routing))
ECO_HASH       := $(call text_hash,$(ROUTE_HASH) $(call files_hash,flow/eco/*) $(call settings,ECO))
FINAL_HASH     := $(call text_hash,$(ECO_HASH) $(call settings,Finishing))

$(call forget,synth,1_synth.odb)
$(call forget,floorplan,2_floorplan.odb)
$(call forget,place,3_place.odb)
$(call forget,cts,4_cts.odb)
$(call forget,route,5_3_fillcell.odb)
$(call forget,eco,5_route.odb)
$(call forget,final,6_final.gds)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: all platform views synth floorplan place cts route eco final check-floorplan clean

all: place

platform: $(STAMPS)/platform.$(PLATFORM_HASH)
$(STAMPS)/platform.$(PLATFORM_HASH):
	$(PYTHON) flow/platform/setup.py $(PLATFORM_DIR)
	mkdir -p $(STAMPS) && rm -f $(STAMPS)/platform.* && touch $@

views: $(STAMPS)/views.$(VIEWS_HASH)
$(STAMPS)/views.$(VIEWS_HASH):
	$(PYTHON) flow/views/make_sram_views.py $(VIEWS_DIR)
	mkdir -p $(STAMPS) && rm -f $(STAMPS)/views.* && touch $@

synth: $(STAMPS)/synth.$(SYNTH_HASH)
$(STAMPS)/synth.$(SYNTH_HASH): | $(SETUP_STAGES)
	$(ORFS) clean_synth
	$(ORFS) synth
	mkdir -p $(STAMPS) && rm -f $(STAMPS)/synth.* && touch $@

# The floorplan files are written from the synthesized netlist before the
# flow reads them, and the flow's floorplan steps then run from 1_synth.odb.
floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
$(STAMPS)/floorplan.$(FLOORPLAN_HASH): $(STAMPS)/synth.$(SYNTH_HASH)
	$(PYTHON) flow/floorplan/floorplan.py \
	  --cell-lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	  --macro-lef $(VIEWS_DIR)/*.lef \
	  $(if $(FLOORPLAN_CELL_AREA),--cell-area $(FLOORPLAN_CELL_AREA),--synth-report $(REPORTS)/synth_stat.txt) \
	  --utilization $(UTILIZATION) \
	  --output $(WORK_HOME)/floorplan
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	mkdir -p $(STAMPS) && rm -f $(STAMPS)/floorplan.* && touch $@

place: $(STAMPS)/place.$(PLACE_HASH)
$(STAMPS)/place.$(PLACE_HASH): $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
	$(ORFS) clean_place
	$(ORFS) do-place
	mkdir -p $(STAMPS) && rm -f $(STAMPS)/place.* && touch $@

cts: $(STAMPS)/cts.$(CTS_HASH)
$(STAMPS)/cts.$(CTS_HASH): $(STAMPS)/place.$(PLACE_HASH)
	$(ORFS) clean_cts
	$(ORFS) do-cts
	mkdir -p $(STAMPS) && rm -f $(STAMPS)/cts.* && touch $@

route: $(STAMPS)/route.$(ROUTE_HASH)
$(STAMPS)/route.$(ROUTE_HASH): $(STAMPS)/cts.$(CTS_HASH)
	$(ORFS) clean_route
	$(ORFS) do-route
	mkdir -p $(STAMPS) && rm -f $(STAMPS)/route.* && touch $@

# The ECO reads the routed and filled database, 5_3_fillcell.odb, and writes
# 5_route.odb, which the finishing steps read. Switched off, it only renames the
# nets that carry an instance's name (flow/eco/net_names.tcl).
eco: $(STAMPS)/eco.$(ECO_HASH)
$(STAMPS)/eco.$(ECO_HASH): $(STAMPS)/route.$(ROUTE_HASH)
	rm -f $(RESULTS)/5_4_route_eco_*.spef
	if [ "$(call config_value,ECO_ENABLE)" = 1 ]; then \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco && \
	  test -f $(RESULTS)/5_4_route_eco_after_slow.spef; \
	else \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/net_names.tcl RUN_LOG_NAME_STEM=5_4_net_names; \
	fi
	mkdir -p $(STAMPS) && rm -f $(STAMPS)/eco.* && touch $@

# The GDS is streamed from 6_final.def in the results folder, because the
# generated klayout.lyt names its LEFs relative to that folder. Streamed from
# a DEF elsewhere, the GDS loses its vias with only a warning.
final: $(STAMPS)/final.$(FINAL_HASH)
$(STAMPS)/final.$(FINAL_HASH): $(STAMPS)/eco.$(ECO_HASH)
	$(ORFS) clean_finish
	$(ORFS) do-finish
	$(ORFS) do-gds
	mkdir -p $(STAMPS) && rm -f $(STAMPS)/final.* && touch $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan:
	openroad -exit -no_splash -python scripts/check_floorplan.py \
	  --floorplan $(RESULTS)/2_1_floorplan.odb \
	  --placed $(RESULTS)/3_place.odb \
	  --config $(CONFIG) \
	  --limits signoff/vsb_sched.limits.toml

clean:
	rm -rf $(WORK_HOME)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG = signoff/vsb_sched.toml
CI_OUT         = build/ci

.PHONY: ci test-model signoff-function signoff-early scan-shift fourstate

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py tests/test_stage_margins.py tests/test_check_verdict.py

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb --out $(CI_OUT)/early

scan-shift: place
	SCAN_WORK=$(CURDIR)/build/scan scripts/scan_shift.sh $(RESULTS)/3_place.odb $(REPORTS)/scan_chains.rpt

fourstate: synth
	scripts/fourstate.sh $(RESULTS)/1_2_yosys.v

ci: test-model signoff-function settle-min-function place check-floorplan scan-shift signoff-early

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF_OUT  = build/signoff/vsb_sched
SIGNOFF_ARGS ?=

# Each sign-off target writes one line "CHECK STATUS" for the sign-off command
# and for each of the project's own checks into a results file beside the
# sign-off folder (which every sign-off run empties), and then
# scripts/check_verdict.py judges them against signoff/pending: the sign-off
# command holds with SIGNOFF PASS or SIGNOFF OPEN, and a project check that
# failed is open only where signoff/pending lists it as own:NAME:CHECK with
# its figure. Its last line is CHECKS PASS, CHECKS OPEN (exit 0, not signed
# off) or CHECKS FAIL (exit 1).
SIGNOFF_CHECKS = signoff,scan_shift,fourstate,clock_report,floorplan,handoff,rc_correlation,stage_margins
record_check   = record() { local check=$$1; shift; local status=0; "$$@" || status=$$?; \
                   echo "$$check $$status" >> $(1); }

.PHONY: signoff signoff-base

# Release 1.1's database and then revision 1's, each signed off with its own
# configuration. Both run, and the target fails if either failed.
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory settle-min-signoff || status=1; \
	exit $$status

# The sign-off command first, then the project's own checks: scan shift,
# four-state reset, clock insertion and skew, floorplan, the hand-off views
# and their checks, RC correlation with the flow's own layer table, and the
# stage margins. Every one runs, and check_verdict.py gives the verdict.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
signoff-base: final
	mkdir -p build/signoff && rm -f $(SIGNOFF_OUT).checks; \
	$(call record_check,$(SIGNOFF_OUT).checks); \
	record signoff signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT); \
	record scan_shift env SCAN_WORK=$(CURDIR)/build/scan scripts/scan_shift.sh $(RESULTS)/6_final.odb $(REPORTS)/scan_chains.rpt; \
	record fourstate scripts/fourstate.sh $(RESULTS)/6_final.v; \
	spef=$$(ls $(SIGNOFF_OUT)/parasitics/ss_100C_1v60*.spef 2>/dev/null | head -n 1); \
	record clock_report $(PYTHON) scripts/clock_report.py $${spef:+--spef $$spef} $(RESULTS)/6_final.odb; \
	record floorplan $(MAKE) --no-print-directory check-floorplan; \
	record handoff $(MAKE) --no-print-directory handoff HANDOFF_STAGES=; \
	record rc_correlation $(PYTHON) scripts/rc_correlation.py --work $(CURDIR)/build/rc $(RESULTS)/6_final.odb; \
	record stage_margins $(PYTHON) scripts/stage_margins.py --logs $(WORK_HOME)/logs/sky130hd/vsb_sched/base \
	  --signoff $(SIGNOFF_OUT)/report.json; \
	$(PYTHON) scripts/check_verdict.py --name vsb_sched --results $(SIGNOFF_OUT).checks \
	  --pending signoff/pending --signoff $(SIGNOFF_OUT)/report.json --expect $(SIGNOFF_CHECKS)

# ----------------------------------------------------------------------------
# Settle floor ECO
# ----------------------------------------------------------------------------

-include eco/settle_min/settle_min.mk

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

-include flow/handoff/handoff.mk
