# Revision D: spare cells on revision C's routed databases

REVD_DIR := build/revd
REVD_SLICE_DIR := $(REVD_DIR)/lag_slice
REVD_TOP_DIR := $(REVD_DIR)/lag_top
REVD_SLICE_NETLIST := $(REVD_SLICE_DIR)/6_final.v
REVD_TOP_NETLIST := $(REVD_TOP_DIR)/final.v
REVD_SLICE_VIEWS := $(REVD_SLICE_DIR)/views/$(SLICE).lef $(foreach corner,SS TT FF,$(REVD_SLICE_DIR)/views/$(SLICE)_$(corner).lib)
REVD_TOP_VIEWS := $(REVD_TOP_DIR)/views/$(TOP_NAME).lef $(foreach corner,SS TT FF,$(REVD_TOP_DIR)/views/$(TOP_NAME)_$(corner).lib)
REVD_SPARES := flow/revd/spares.tcl
REVD_HELD := flow/revd/free_sites.tcl flow/revd/held_route.tcl

# Every stage runs with revision C's settings, in revision D's folders
REVD_SLICE_ENV = FLOW_REVISION=C TOP=$(SLICE) OUT_DIR=$(REVD_SLICE_DIR) SDC=$(SLICE_SDC) SPARE_START=$(REVC_SLICE_DIR)
REVD_TOP_ENV = FLOW_REVISION=C TOP=$(TOP_NAME) OUT_DIR=$(REVD_TOP_DIR) SDC=$(TOP_SDC) SPARE_START=$(REVC_TOP_DIR) \
  SLICE_ABSTRACT_DIR=$(REVD_SLICE_DIR)/views SLICE_ODB=$(REVD_SLICE_DIR)/6_final.odb

# Run one stage of a level with its log: $(1) the folder, $(2) the stage,
# $(3) the environment, $(4) the command. Revision E's stages use it too.
stage_label = $(notdir $(patsubst %/,%,$(dir $(1)))) $(notdir $(1))

define revd_stage
	@mkdir -p $(1)/logs
	@echo "$(call stage_label,$(1)): $(2) started"
	@start=$$(date +%s); \
	$(3) $(4) > $(1)/logs/$(2).log 2>&1 \
	  || { tail -n 40 $(1)/logs/$(2).log; echo "$(call stage_label,$(1)): $(2) FAILED, see $(1)/logs/$(2).log"; exit 1; }; \
	echo "$(call stage_label,$(1)): $(2) finished in $$(( $$(date +%s) - start )) s"
endef

.PHONY: revd-slice revd-top revd-slice-build revd-top-build

# Revision C's databases come first, from its own make. The files below then
# take them as given.
revd-slice: revc-slice
	@$(MAKE) --no-print-directory revd-slice-build check-floorplan-revc-slice

revd-top: revd-slice revc-top
	@$(MAKE) --no-print-directory revd-top-build check-floorplan-revc-top

revd-slice-build: $(REVD_SLICE_DIR)/6_final.gds $(REVD_SLICE_VIEWS)

revd-top-build: $(REVD_TOP_DIR)/final.gds $(REVD_TOP_VIEWS)

# Slice: spares on revision C's routed slice before fill, then revision C's
# fill, GDS and views
$(REVD_SLICE_DIR)/6_route.odb: $(REVC_SLICE_DIR)/6_route.odb flow/revd/slice_spares.tcl $(REVD_SPARES) $(SLICE_STAGE)
	$(call revd_stage,$(REVD_SLICE_DIR),spares,$(REVD_SLICE_ENV),$(OPENROAD) flow/revd/slice_spares.tcl)
	@cat $(REVD_SLICE_DIR)/reports/spares_summary.rpt

$(REVD_SLICE_DIR)/6_final.odb: $(REVD_SLICE_DIR)/6_route.odb flow/slice_finish.tcl $(SLICE_STAGE)
	$(call revd_stage,$(REVD_SLICE_DIR),finish,$(REVD_SLICE_ENV),$(OPENROAD) flow/slice_finish.tcl)
	@cat $(REVD_SLICE_DIR)/reports/final_summary.rpt

$(addprefix $(REVD_SLICE_DIR)/6_final.,def v spef sdc): $(REVD_SLICE_DIR)/6_final.odb ;

$(REVD_SLICE_DIR)/6_final.gds: $(REVD_SLICE_DIR)/6_final.odb flow/stream_gds.py
	$(call revd_stage,$(REVD_SLICE_DIR),gds,,klayout -zz -rd def=$(REVD_SLICE_DIR)/6_final.def -rd lefs="$(SLICE_LEFS)" \
	  -rd gds="$(SLICE_CELL_GDS)" -rd tech=$(ASAP7_DIR)/KLayout/asap7.lyt -rd top=$(SLICE) \
	  -rd empty='fakeregfile_.*' -rd out=$@ -r flow/stream_gds.py)

$(REVD_SLICE_DIR)/views/$(SLICE).lef: $(REVD_SLICE_DIR)/6_final.odb flow/slice_views.tcl flow/supply_pins.tcl flow/settings.tcl
	$(call revd_stage,$(REVD_SLICE_DIR),views_lef,VIEW=lef $(REVD_SLICE_ENV),$(OPENROAD) flow/slice_views.tcl)

$(REVD_SLICE_DIR)/views/$(SLICE)_%.lib: $(REVD_SLICE_DIR)/6_final.odb flow/slice_views.tcl flow/clock_report.tcl flow/settings.tcl
	$(call revd_stage,$(REVD_SLICE_DIR),views_$*,VIEW=$* $(REVD_SLICE_ENV),$(OPENROAD) flow/slice_views.tcl)

# Top: spares on revision C's routed top before fill, read with revision
# D's slice views, then revision C's fill, GDS and views
$(REVD_TOP_DIR)/9_eco2.odb: $(REVC_TOP_DIR)/9_eco2.odb $(REVD_SLICE_VIEWS) flow/revd/top_spares.tcl $(REVD_SPARES) $(REVD_HELD) $(TOP_STAGE)
	$(call revd_stage,$(REVD_TOP_DIR),spares,$(REVD_TOP_ENV),$(TOP_OPENROAD) flow/revd/top_spares.tcl)
	@cat $(REVD_TOP_DIR)/reports/spares_summary.rpt

$(REVD_TOP_DIR)/final.odb: $(REVD_TOP_DIR)/9_eco2.odb flow/top/finish.tcl flow/top/nets.tcl $(TOP_STAGE)
	$(call revd_stage,$(REVD_TOP_DIR),finish,$(REVD_TOP_ENV),$(TOP_OPENROAD) flow/top/finish.tcl)
	@cat $(REVD_TOP_DIR)/reports/final_summary.rpt

$(addprefix $(REVD_TOP_DIR)/final.,def v spef sdc): $(REVD_TOP_DIR)/final.odb ;

REVD_TOP_LEFS = $(shell echo 'source flow/settings.tcl; puts [concat $$tech_lef $$cell_lefs $$macro_lefs]' | tclsh) $(REVD_SLICE_DIR)/views/lag_slice.lef

$(REVD_TOP_DIR)/final.gds: $(REVD_TOP_DIR)/final.odb $(REVD_SLICE_DIR)/6_final.gds flow/stream_gds.py
	$(call revd_stage,$(REVD_TOP_DIR),gds,,klayout -zz -rd def=$(REVD_TOP_DIR)/final.def -rd lefs="$(REVD_TOP_LEFS)" \
	  -rd gds="$(SLICE_CELL_GDS) $(REVD_SLICE_DIR)/6_final.gds" -rd tech=$(ASAP7_DIR)/KLayout/asap7.lyt \
	  -rd top=$(TOP_NAME) -rd empty='fakeregfile_.*' -rd out=$@ -r flow/stream_gds.py)

$(REVD_TOP_DIR)/views/$(TOP_NAME).lef: $(REVD_TOP_DIR)/final.odb flow/top/views.tcl $(TOP_SETTINGS)
	$(call revd_stage,$(REVD_TOP_DIR),views_lef,VIEW=lef $(REVD_TOP_ENV),$(TOP_OPENROAD) flow/top/views.tcl)

$(REVD_TOP_DIR)/views/$(TOP_NAME)_%.lib: $(REVD_TOP_DIR)/final.odb flow/top/views.tcl $(TOP_SETTINGS)
	$(call revd_stage,$(REVD_TOP_DIR),views_$*,VIEW=$* $(REVD_TOP_ENV),$(TOP_OPENROAD) flow/top/views.tcl)


# Checks and sign-off of revision D

.PHONY: check-spares check-spares-faults scan-shift-revd reset-x-revd flat-timing-revd signoff-revd signoff-slice-revd signoff-top-revd

# Both levels' spare cells on their final databases
check-spares:
	@status=0; \
	SPARE_DB=$(REVD_SLICE_DIR)/6_final.odb SPARE_LEVEL=slice $(OPENROAD) scripts/check_spares.tcl || status=1; \
	SPARE_DB=$(REVD_TOP_DIR)/final.odb SPARE_LEVEL=top $(OPENROAD) scripts/check_spares.tcl || status=1; \
	exit $$status

# The check must fail on each faulty copy that tests/cases/spare_faults.tcl
# writes
SPARE_FAULTS := cluster_removed:slice gate_removed:slice input_untied:slice spare_in_channel:top

check-spares-faults:
	@mkdir -p build/checks
	@$(OPENROAD) tests/cases/spare_faults.tcl > build/checks/spare_faults.log 2>&1 \
	  || { tail -n 20 build/checks/spare_faults.log; echo "spare faults: the faulty copies were not written"; exit 1; }
	@status=0; \
	for fault in $(SPARE_FAULTS); do \
	  name=$${fault%%:*}; level=$${fault##*:}; \
	  if SPARE_DB=build/checks/spare_faults/$$name.odb SPARE_LEVEL=$$level $(OPENROAD) scripts/check_spares.tcl \
	      > build/checks/spare_faults/$$name.log 2>&1; then \
	    echo "spare faults: $$name PASSED the check, which should have failed"; status=1; \
	  else \
	    echo "spare faults: $$name failed the check as it should: $$(grep -m1 -E 'spares: (cluster|input|output|spare|[a-z_]+ stands|.* lies)' build/checks/spare_faults/$$name.log)"; \
	  fi; \
	done; \
	exit $$status

scan-shift-revd:
	@status=0; \
	tclsh scripts/scan_shift.tcl lag_slice $(REVD_SLICE_NETLIST) || status=1; \
	tclsh scripts/scan_shift.tcl lag_top $(REVD_TOP_NETLIST) $(REVD_SLICE_NETLIST) || status=1; \
	exit $$status

reset-x-revd: revb-sources
	RESET_X_RTL=$(REVB_SRC)/rtl RESET_X_DIR=build/checks/reset_x_revd \
	  bash scripts/reset_x.sh all "$(REVD_SLICE_NETLIST)" "$(REVD_TOP_NETLIST)"

flat-timing-revd:
	$(MAKE) --no-print-directory flat-timing FLAT_SLICE_NETLIST=$(REVD_SLICE_NETLIST) \
	  FLAT_SLICE_SPEF=$(REVD_SLICE_DIR)/6_final.spef FLAT_TOP_NETLIST=$(REVD_TOP_NETLIST) \
	  FLAT_TOP_SPEF=$(REVD_TOP_DIR)/final.spef FLAT_DIR=$(REVD_DIR)/flat_timing
	tclsh scripts/compare_flat.tcl $(REVD_DIR)/flat_timing tests/cases/flat_revc_r28.txt 10 5 5

# Every step runs, and the target fails if any of them failed
signoff-revd: revd-top
	@status=0; \
	$(MAKE) --no-print-directory signoff-slice-revd || status=1; \
	$(MAKE) --no-print-directory signoff-top-revd || status=1; \
	exit $$status

signoff-slice-revd: revd-slice
	@status=0; \
	signoff run signoff/lag_slice_revd.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	tclsh scripts/scan_shift.tcl lag_slice $(REVD_SLICE_NETLIST) || status=1; \
	$(MAKE) --no-print-directory check-floorplan-revc-slice || status=1; \
	SPARE_DB=$(REVD_SLICE_DIR)/6_final.odb SPARE_LEVEL=slice $(OPENROAD) scripts/check_spares.tcl || status=1; \
	exit $$status

signoff-top-revd: revd-top
	@status=0; \
	signoff run signoff/lag_top_revd.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	tclsh scripts/scan_shift.tcl lag_top $(REVD_TOP_NETLIST) $(REVD_SLICE_NETLIST) || status=1; \
	$(MAKE) --no-print-directory check-floorplan-revc-top || status=1; \
	SPARE_DB=$(REVD_TOP_DIR)/final.odb SPARE_LEVEL=top $(OPENROAD) scripts/check_spares.tcl || status=1; \
	$(MAKE) --no-print-directory reset-x-revd || status=1; \
	$(MAKE) --no-print-directory flat-timing-revd || status=1; \
	exit $$status
