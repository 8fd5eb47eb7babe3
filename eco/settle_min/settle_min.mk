# ============================================================================
# settle_min.mk
# Patched copy, synthesis, ECO and sign-off of revision 1
# ============================================================================

ECO_NAME     = settle_min
ECO_DIR      = $(CURDIR)/eco/$(ECO_NAME)
ECO_COPY     = build/$(ECO_NAME)
ECO_PATCHES  = $(ECO_DIR)/rtl.patch $(ECO_DIR)/bench.patch
ECO_CONFIG   = signoff/vsb_sched_settle_min.toml

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The frozen sources are copied and patched under build/, so rtl/ and tb/
# stay as the lock has them. The copy is made again whenever this target runs.
.PHONY: settle-min-copy
settle-min-copy:
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)
	cp -r rtl tb model tests $(ECO_COPY)/
	for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_COPY) < $$patch; \
	done

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------

# Release 1.1's synthesis settings on the patched RTL, in a flow variant of
# its own. The netlist is the reference of the equivalence check and the
# source of the targets, and no cone of it is copied into the layout.
ECO_ORFS        = $(ORFS) FLOW_VARIANT=$(ECO_NAME)
ECO_RESULTS     = $(WORK_HOME)/results/sky130hd/vsb_sched/$(ECO_NAME)
ECO_REPORTS     = $(WORK_HOME)/reports/sky130hd/vsb_sched/$(ECO_NAME)
ECO_LOGS        = $(WORK_HOME)/logs/sky130hd/vsb_sched/$(ECO_NAME)
ECO_RTL_HASH    = $(call files_hash,rtl/*.sv $(ECO_DIR)/rtl.patch)
ECO_SYNTH_HASH  = $(call text_hash,$(SYNTH_HASH) $(ECO_RTL_HASH))

.PHONY: settle-min-synth
settle-min-synth: $(STAMPS)/settle_min_synth.$(ECO_SYNTH_HASH)
$(STAMPS)/settle_min_synth.$(ECO_SYNTH_HASH): | $(SETUP_STAGES)
	$(MAKE) --no-print-directory settle-min-copy
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) VERILOG_FILES="$(patsubst $(CURDIR)/rtl/%,$(CURDIR)/$(ECO_COPY)/rtl/%,$(sort $(wildcard $(CURDIR)/rtl/*.sv)))" synth
	mkdir -p $(STAMPS) && rm -f $(STAMPS)/settle_min_synth.* && touch $@

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# The ECO starts from release 1.1's final database, which stays as it is, and
# writes 5_route.odb of its own flow variant. The new logic in front of the
# changed D pins is mapped on its own (eco/settle_min/settle_min_logic.sv),
# so that every existing cone keeps its placed cells and repair buffers.
ECO_LIBERTY      = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
ECO_HASH_INPUTS  = $(FINAL_HASH) $(call files_hash,$(ECO_DIR)/*.tcl $(ECO_DIR)/*.sv flow/eco/*)

# Cells and placement of the change
ECO_SETTINGS = \
  ECO_FLOW_DIR=$(CURDIR)/flow/eco \
  ECO_LIBERTY=$(ECO_LIBERTY) \
  ECO_LOGIC_SV=$(ECO_DIR)/settle_min_logic.sv \
  ECO_FLOP=sky130_fd_sc_hd__sdfrtp_1 \
  ECO_COMPARE_WEST=30 \
  ECO_COMPARE_NORTH=100 \
  ECO_COMPARE_SCALE=0.3 \
  ECO_COMPARE_SHARE=0.35 \
  ECO_ACCESS_SCALE=0.2 \
  ECO_GATE=sky130_fd_sc_hd__sdlclkp_4 \
  ECO_GATE_COPIES=3 \
  ECO_BIN_SHARE=0.12 \
  ECO_BUFFER=sky130_fd_sc_hd__buf_2 \
  ECO_OR=sky130_fd_sc_hd__or2_1 \
  ECO_MUX=sky130_fd_sc_hd__mux2_1 \
  ECO_TIE=sky130_fd_sc_hd__conb_1 \
  ECO_CLOCK_GATE='u_csr/u_read_gate.u_cell*' \
  ECO_DIODE=sky130_fd_sc_hd__diode_2 \
  ECO_PREROUTE_SETUP_MARGIN=0 \
  ECO_LOCAL_SITES=12 \
  ECO_REPAIR_ROUNDS=4

ECO_STAGE_HASH = $(call text_hash,$(ECO_HASH_INPUTS) $(ECO_SETTINGS))

.PHONY: settle-min-eco settle-min-final
settle-min-eco: $(STAMPS)/settle_min_eco.$(ECO_STAGE_HASH)
$(STAMPS)/settle_min_eco.$(ECO_STAGE_HASH): $(STAMPS)/final.$(FINAL_HASH)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	rm -f $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_4_eco_edited.* $(ECO_RESULTS)/6_*
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/5_4_eco_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_4_eco_start.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_DIR)/settle_min_eco.tcl RUN_LOG_NAME_STEM=5_4_settle_min_eco $(ECO_SETTINGS)
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_DIR)/settle_min_route.tcl RUN_LOG_NAME_STEM=5_4_settle_min_route $(ECO_SETTINGS)
	test -f $(ECO_RESULTS)/5_route.odb
	cp $(ECO_RESULTS)/5_4_eco_start.sdc $(ECO_RESULTS)/5_route.sdc
	mkdir -p $(STAMPS) && rm -f $(STAMPS)/settle_min_eco.* && touch $@

settle-min-final: $(STAMPS)/settle_min_final.$(ECO_STAGE_HASH)
$(STAMPS)/settle_min_final.$(ECO_STAGE_HASH): $(STAMPS)/settle_min_eco.$(ECO_STAGE_HASH)
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds
	mkdir -p $(STAMPS) && rm -f $(STAMPS)/settle_min_final.* && touch $@

# ----------------------------------------------------------------------------
# Sign-off of revision 1
# ----------------------------------------------------------------------------

ECO_SIGNOFF_OUT = build/signoff/vsb_sched-settle_min
ECO_HANDOFF_DIR = $(CURDIR)/build/handoff_settle_min

.PHONY: settle-min-signoff settle-min-function settle-min-check-floorplan settle-min-handoff

# The sign-off command on the edited database, then the project's own checks
# on it as on release 1.1's: scan shift through every chain with the new
# flops, four-state reset of the patched netlist, clock insertion and skew
# over every clk_core sink, floorplan, the hand-off views and their checks,
# RC correlation, and release 1.1's stage figures against the ECO's sign-off
# WNS. Every one runs, and check_verdict.py gives the verdict against
# signoff/pending, as for release 1.1.
settle-min-signoff: $(STAMPS)/settle_min_final.$(ECO_STAGE_HASH) settle-min-synth
	$(MAKE) --no-print-directory settle-min-copy
	mkdir -p build/signoff && rm -f $(ECO_SIGNOFF_OUT).checks; \
	$(call record_check,$(ECO_SIGNOFF_OUT).checks); \
	record signoff signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT); \
	record scan_shift env SCAN_WORK=$(CURDIR)/build/scan_settle_min scripts/scan_shift.sh $(ECO_RESULTS)/6_final.odb \
	  $(ECO_REPORTS)/scan_chains.rpt; \
	record fourstate env FOURSTATE_WORK=$(CURDIR)/build/fourstate_settle_min scripts/fourstate.sh $(ECO_RESULTS)/6_final.v; \
	spef=$$(ls $(ECO_SIGNOFF_OUT)/parasitics/ss_100C_1v60*.spef 2>/dev/null | head -n 1); \
	record clock_report $(PYTHON) scripts/clock_report.py $${spef:+--spef $$spef} $(ECO_RESULTS)/6_final.odb; \
	record floorplan $(MAKE) --no-print-directory settle-min-check-floorplan; \
	record handoff $(MAKE) --no-print-directory settle-min-handoff HANDOFF_STAGES=; \
	record rc_correlation $(PYTHON) scripts/rc_correlation.py --work $(CURDIR)/build/rc_settle_min $(ECO_RESULTS)/6_final.odb; \
	record stage_margins $(PYTHON) scripts/stage_margins.py --logs $(WORK_HOME)/logs/sky130hd/vsb_sched/base \
	  --signoff $(ECO_SIGNOFF_OUT)/report.json; \
	$(PYTHON) scripts/check_verdict.py --name vsb_sched-settle_min --results $(ECO_SIGNOFF_OUT).checks \
	  --pending signoff/pending --signoff $(ECO_SIGNOFF_OUT)/report.json --expect $(SIGNOFF_CHECKS)

# The floorplan and scan targets hold the edited database to release 1.1's
# floorplan.
settle-min-check-floorplan:
	openroad -exit -no_splash -python scripts/check_floorplan.py \
	  --floorplan $(RESULTS)/2_1_floorplan.odb \
	  --placed $(ECO_RESULTS)/6_final.odb \
	  --config $(CONFIG) \
	  --limits signoff/vsb_sched.limits.toml

# Hand-off views of the edited block, with release 1.1's names and checks
settle-min-handoff: | $(HANDOFF_STAGES:final=settle-min-final)
	$(MAKE) --no-print-directory -f $(CURDIR)/flow/handoff/handoff.mk handoff HANDOFF_STAGES= \
	  RESULTS=$(ECO_RESULTS) HANDOFF_DIR=$(ECO_HANDOFF_DIR) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
	  WORK_HOME=$(WORK_HOME) VIEWS_DIR=$(VIEWS_DIR) PYTHON=$(PYTHON)

# Function checks of the patched copy, as continuous integration runs them
settle-min-function:
	$(MAKE) --no-print-directory settle-min-copy
	cd $(ECO_COPY) && $(PYTHON) -m pytest -q tests/test_model.py
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/settle_min_function
