# Revision E: the ECC log keeps the first uncorrectable event, as a
# metal-only change on revision D's top

REVE_DIR := build/reve
REVE_SRC := $(REVE_DIR)/src
REVE_PATCHES := $(sort $(wildcard eco/reve/*.patch))

.PHONY: reve-sources

reve-sources: $(REVE_SRC)/.patched

# Copy revision B's patched sources and apply the patches in eco/reve
$(REVE_SRC)/.patched: $(REVB_SRC)/.patched $(REVE_PATCHES)
	@rm -rf $(REVE_SRC)
	@mkdir -p $(REVE_SRC)
	cp -r $(REVB_SRC)/rtl $(REVB_SRC)/tb $(REVB_SRC)/model $(REVE_SRC)/
	@for patch in $(REVE_PATCHES); do \
	  echo "reve: applying $$patch"; \
	  patch --no-backup-if-mismatch -s -d $(REVE_SRC) -p1 < $$patch || exit 1; \
	done
	@touch $@

# Revision E's top RTL synthesized alone, for the equivalence of the change
REVE_TOP_DIR := $(REVE_DIR)/lag_top
REVE_TOP_DESIGN := designs/lag_top_reve.json
REVE_TOP_NETLIST := $(REVE_TOP_DIR)/final.v
REVE_TOP_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REVE_TOP_DESIGN) 2>/dev/null)
REVE_TOP_VIEWS := $(REVE_TOP_DIR)/views/$(TOP_NAME).lef $(foreach corner,SS TT FF,$(REVE_TOP_DIR)/views/$(TOP_NAME)_$(corner).lib)
REVE_TOP_ENV = FLOW_REVISION=C TOP=$(TOP_NAME) OUT_DIR=$(REVE_TOP_DIR) SDC=$(TOP_SDC) ECO_START=$(REVD_TOP_DIR) \
  SLICE_ABSTRACT_DIR=$(REVD_SLICE_DIR)/views SLICE_ODB=$(REVD_SLICE_DIR)/6_final.odb

.PHONY: reve-top reve-top-build reve-synth

reve-synth: reve-sources
	@$(MAKE) --no-print-directory $(REVE_TOP_DIR)/1_synth.v

$(REVE_TOP_DIR)/1_synth.v: $(REVE_SRC)/.patched flow/top/synth.tcl flow/settings.tcl flow/top/settings.tcl
	$(call revd_stage,$(REVE_TOP_DIR),synth,$(REVE_TOP_ENV) TOP_RTL_FILES="$(REVE_TOP_RTL)",yosys -c flow/top/synth.tcl)

# The change on revision D's final top, with revision D's slices
reve-top: revd-top reve-sources
	@$(MAKE) --no-print-directory reve-top-build

reve-top-build: $(REVE_TOP_DIR)/1_synth.v $(REVE_TOP_DIR)/final.gds $(REVE_TOP_VIEWS)

$(REVE_TOP_DIR)/final.odb: $(REVD_TOP_DIR)/final.odb $(REVD_TOP_DIR)/final.spef flow/reve/top_eco.tcl $(REVD_SPARES) $(REVD_HELD) $(TOP_STAGE)
	$(call revd_stage,$(REVE_TOP_DIR),eco,$(REVE_TOP_ENV),$(TOP_OPENROAD) flow/reve/top_eco.tcl)
	@cat $(REVE_TOP_DIR)/reports/eco_summary.rpt

$(addprefix $(REVE_TOP_DIR)/final.,def v spef sdc): $(REVE_TOP_DIR)/final.odb ;

$(REVE_TOP_DIR)/final.gds: $(REVE_TOP_DIR)/final.odb $(REVD_SLICE_DIR)/6_final.gds flow/stream_gds.py
	$(call revd_stage,$(REVE_TOP_DIR),gds,,klayout -zz -rd def=$(REVE_TOP_DIR)/final.def -rd lefs="$(REVD_TOP_LEFS)" \
	  -rd gds="$(SLICE_CELL_GDS) $(REVD_SLICE_DIR)/6_final.gds" -rd tech=$(ASAP7_DIR)/KLayout/asap7.lyt \
	  -rd top=$(TOP_NAME) -rd empty='fakeregfile_.*' -rd out=$@ -r flow/stream_gds.py)

$(REVE_TOP_DIR)/views/$(TOP_NAME).lef: $(REVE_TOP_DIR)/final.odb flow/top/views.tcl $(TOP_SETTINGS)
	$(call revd_stage,$(REVE_TOP_DIR),views_lef,VIEW=lef $(REVE_TOP_ENV),$(TOP_OPENROAD) flow/top/views.tcl)

$(REVE_TOP_DIR)/views/$(TOP_NAME)_%.lib: $(REVE_TOP_DIR)/final.odb flow/top/views.tcl $(TOP_SETTINGS)
	$(call revd_stage,$(REVE_TOP_DIR),views_$*,VIEW=$* $(REVE_TOP_ENV),$(TOP_OPENROAD) flow/top/views.tcl)


# Checks and sign-off of revision E

.PHONY: scan-shift-reve reset-x-reve flat-timing-reve signoff-reve

reset-x-reve: reve-sources
	RESET_X_RTL=$(REVE_SRC)/rtl RESET_X_DIR=build/checks/reset_x_reve \
	  bash scripts/reset_x.sh all "$(REVD_SLICE_NETLIST)" "$(REVE_TOP_NETLIST)"

scan-shift-reve:
	tclsh scripts/scan_shift.tcl lag_top $(REVE_TOP_NETLIST) $(REVD_SLICE_NETLIST)

flat-timing-reve:
	$(MAKE) --no-print-directory flat-timing FLAT_SLICE_NETLIST=$(REVD_SLICE_NETLIST) \
	  FLAT_SLICE_SPEF=$(REVD_SLICE_DIR)/6_final.spef FLAT_TOP_NETLIST=$(REVE_TOP_NETLIST) \
	  FLAT_TOP_SPEF=$(REVE_TOP_DIR)/final.spef FLAT_DIR=$(REVE_DIR)/flat_timing
	tclsh scripts/compare_flat.tcl $(REVE_DIR)/flat_timing tests/cases/flat_revc_r28.txt 10 5 5

# Every step runs, and the target fails if any of them failed
signoff-reve: reve-top
	@status=0; \
	signoff run signoff/lag_top_reve.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	tclsh scripts/scan_shift.tcl lag_top $(REVE_TOP_NETLIST) $(REVD_SLICE_NETLIST) || status=1; \
	$(MAKE) --no-print-directory check-floorplan-revc-top || status=1; \
	$(MAKE) --no-print-directory reset-x-reve || status=1; \
	$(MAKE) --no-print-directory flat-timing-reve || status=1; \
	exit $$status

# Slack of the changed paths: through each pin that the ECO rewired, on
# revision D's top (before) and revision E's (after)
.PHONY: reve-paths
reve-paths:
	@status=0; \
	for side in before:$(REVD_TOP_DIR) after:$(REVE_TOP_DIR); do \
	  $(REVE_TOP_ENV) PATHS_DB=$${side#*:}/final.odb PATHS_SUMMARY=$(REVE_TOP_DIR)/reports/eco_summary.rpt \
	    PATHS_OUT=$(REVE_TOP_DIR)/reports/eco_paths_$${side%%:*}.rpt \
	    $(TOP_OPENROAD) scripts/reve_paths.tcl > $(REVE_TOP_DIR)/logs/paths_$${side%%:*}.log 2>&1 || status=1; \
	  tail -n 9 $(REVE_TOP_DIR)/logs/paths_$${side%%:*}.log; \
	done; \
	exit $$status
