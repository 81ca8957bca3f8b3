# Revision B: patched sources

REVB_DIR := build/revb
REVB_SRC := $(REVB_DIR)/src
REVB_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: revb-sources

revb-sources: $(REVB_SRC)/.patched

# Copy the frozen sources and apply every patch in eco/. The copy is made
# again whenever a source or a patch changes.
$(REVB_SRC)/.patched: $(REVB_PATCHES) $(wildcard rtl/* tb/* tb/models/* model/*)
	@rm -rf $(REVB_SRC)
	@mkdir -p $(REVB_SRC)
	cp -r rtl tb model $(REVB_SRC)/
	@for patch in $(REVB_PATCHES); do \
	  echo "revb: applying $$patch"; \
	  patch --no-backup-if-mismatch -s -d $(REVB_SRC) -p1 < $$patch || exit 1; \
	done
	@touch $@

# A stamp that changes only with the patched RTL's content, so that a change
# of the bench alone does not synthesize the slice again
$(REVB_DIR)/rtl.md5: $(REVB_SRC)/.patched
	@cat $(REVB_SRC)/rtl/* | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Revision B slice: the ECO on the routed revision A slice

REVB_SLICE_DIR := $(REVB_DIR)/lag_slice
REVB_SLICE_RTL = $(addprefix $(REVB_SRC)/,$(patsubst rtl/%,rtl/%,$(SLICE_RTL)))
REVB_SLICE_ENV = TOP=$(SLICE) OUT_DIR=$(REVB_SLICE_DIR) SDC=$(SLICE_SDC) NETLIST=$(REVB_SLICE_DIR)/1_synth.v
REVB_SLICE_VIEWS := $(REVB_SLICE_DIR)/views/$(SLICE).lef $(foreach corner,SS TT FF,$(REVB_SLICE_DIR)/views/$(SLICE)_$(corner).lib)

.PHONY: revb-slice-synth revb-slice-eco revb-slice-final revb-slice-views

revb-slice-synth: $(REVB_SLICE_DIR)/1_synth.v
revb-slice-eco: $(REVB_SLICE_DIR)/6_route.odb
revb-slice-final: $(REVB_SLICE_DIR)/6_final.gds
revb-slice-views: $(REVB_SLICE_VIEWS)

define revb_stage
	@mkdir -p $(REVB_SLICE_DIR)/logs
	@echo "revb slice: $(1) started"
	@start=$$(date +%s); \
	$(REVB_SLICE_ENV) $(2) > $(REVB_SLICE_DIR)/logs/$(1).log 2>&1 \
	  || { tail -n 40 $(REVB_SLICE_DIR)/logs/$(1).log; echo "revb slice: $(1) FAILED, see $(REVB_SLICE_DIR)/logs/$(1).log"; exit 1; }; \
	echo "revb slice: $(1) finished in $$(( $$(date +%s) - start )) s"
endef

# The patched RTL synthesized alone, for the equivalence of the ECO
$(REVB_SLICE_DIR)/1_synth.v: $(REVB_DIR)/rtl.md5 flow/synth.tcl flow/settings.tcl
	$(call revb_stage,synth,RTL_FILES="$(REVB_SLICE_RTL)" INCLUDES="$(REVB_SRC)/rtl" DEFINES="$(SLICE_DEFINES)" yosys -c flow/synth.tcl)

# The change on the routed revision A slice, routed again where it touched
$(REVB_SLICE_DIR)/6_route.odb: $(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.spef flow/slice_eco.tcl $(SLICE_STAGE)
	$(call revb_stage,eco,ECO_START=$(SLICE_DIR) $(OPENROAD) flow/slice_eco.tcl)
	@cat $(REVB_SLICE_DIR)/reports/eco_summary.rpt

$(REVB_SLICE_DIR)/6_final.odb: $(REVB_SLICE_DIR)/6_route.odb flow/slice_finish.tcl $(SLICE_STAGE)
	$(call revb_stage,finish,$(OPENROAD) flow/slice_finish.tcl)
	@cat $(REVB_SLICE_DIR)/reports/final_summary.rpt

$(REVB_SLICE_DIR)/6_final.gds: $(REVB_SLICE_DIR)/6_final.odb flow/stream_gds.py
	$(call revb_stage,gds,klayout -zz -rd def=$(REVB_SLICE_DIR)/6_final.def -rd lefs="$(SLICE_LEFS)" \
	  -rd gds="$(SLICE_CELL_GDS)" -rd tech=$(ASAP7_DIR)/KLayout/asap7.lyt -rd top=$(SLICE) \
	  -rd empty='fakeregfile_.*' -rd out=$@ -r flow/stream_gds.py)

$(REVB_SLICE_DIR)/views/$(SLICE).lef: $(REVB_SLICE_DIR)/6_final.odb flow/slice_views.tcl flow/supply_pins.tcl flow/settings.tcl
	$(call revb_stage,views_lef,VIEW=lef $(OPENROAD) flow/slice_views.tcl)

$(REVB_SLICE_DIR)/views/$(SLICE)_%.lib: $(REVB_SLICE_DIR)/6_final.odb flow/slice_views.tcl flow/clock_report.tcl flow/settings.tcl
	$(call revb_stage,views_$*,VIEW=$* $(OPENROAD) flow/slice_views.tcl)

# Revision B top: revision A's routed top with the revision B slice views

REVB_TOP_DIR := $(REVB_DIR)/lag_top
REVB_TOP_COPIES := $(addprefix $(REVB_TOP_DIR)/final.,odb def v spef sdc)
REVB_TOP_VIEWS := $(REVB_TOP_DIR)/views/$(TOP_NAME).lef $(foreach corner,SS TT FF,$(REVB_TOP_DIR)/views/$(TOP_NAME)_$(corner).lib)
REVB_TOP_ENV = TOP=$(TOP_NAME) OUT_DIR=$(REVB_TOP_DIR) SDC=$(TOP_SDC) SLICE_ABSTRACT_DIR=$(REVB_SLICE_DIR)/views SLICE_ODB=$(REVB_SLICE_DIR)/6_final.odb
REVB_TOP_LEFS = $(shell echo 'source flow/settings.tcl; puts [concat $$tech_lef $$cell_lefs $$macro_lefs]' | tclsh) $(REVB_SLICE_DIR)/views/lag_slice.lef

.PHONY: revb-top-final revb-top-views

revb-top-final: $(REVB_TOP_DIR)/final.gds $(REVB_TOP_COPIES)
revb-top-views: $(REVB_TOP_VIEWS)

define revb_top_stage
	@mkdir -p $(REVB_TOP_DIR)/logs
	@echo "revb top: $(1) started"
	@start=$$(date +%s); \
	$(REVB_TOP_ENV) $(2) > $(REVB_TOP_DIR)/logs/$(1).log 2>&1 \
	  || { tail -n 40 $(REVB_TOP_DIR)/logs/$(1).log; echo "revb top: $(1) FAILED, see $(REVB_TOP_DIR)/logs/$(1).log"; exit 1; }; \
	echo "revb top: $(1) finished in $$(( $$(date +%s) - start )) s"
endef

# The top's layout is revision A's, file for file
$(REVB_TOP_DIR)/final.%: $(TOP_DIR)/final.%
	@mkdir -p $(REVB_TOP_DIR)
	cp $< $@

# Stream the GDS with the revision B slice merged under its instances
$(REVB_TOP_DIR)/final.gds: $(REVB_TOP_DIR)/final.def $(REVB_SLICE_DIR)/6_final.gds $(REVB_SLICE_DIR)/views/lag_slice.lef flow/stream_gds.py
	$(call revb_top_stage,gds,klayout -zz -rd def=$(REVB_TOP_DIR)/final.def -rd lefs="$(REVB_TOP_LEFS)" \
	  -rd gds="$(SLICE_CELL_GDS) $(REVB_SLICE_DIR)/6_final.gds" -rd tech=$(ASAP7_DIR)/KLayout/asap7.lyt \
	  -rd top=$(TOP_NAME) -rd empty='fakeregfile_.*' -rd out=$@ -r flow/stream_gds.py)

$(REVB_TOP_DIR)/views/$(TOP_NAME).lef: $(REVB_TOP_DIR)/final.odb flow/top/views.tcl $(TOP_SETTINGS)
	$(call revb_top_stage,views_lef,VIEW=lef $(TOP_OPENROAD) flow/top/views.tcl)

$(REVB_TOP_DIR)/views/$(TOP_NAME)_%.lib: $(REVB_TOP_DIR)/final.odb $(REVB_TOP_DIR)/final.spef $(REVB_SLICE_DIR)/views/lag_slice_%.lib flow/top/views.tcl $(TOP_SETTINGS)
	$(call revb_top_stage,views_$*,VIEW=$* $(TOP_OPENROAD) flow/top/views.tcl)

# Checks of revision B

REVB_SLICE_NETLIST := $(REVB_SLICE_DIR)/6_final.v
REVB_TOP_NETLIST := $(REVB_TOP_DIR)/final.v

.PHONY: check-eco-flops scan-shift-revb reset-x-revb flat-timing-revb signoff-revb signoff-slice-revb signoff-top-revb

# The new registers on existing clock leaves and in the scan chains
check-eco-flops: $(REVB_SLICE_DIR)/6_final.odb
	ECO_START_ODB=$(SLICE_DIR)/6_final.odb ECO_FINAL_ODB=$(REVB_SLICE_DIR)/6_final.odb \
	  openroad -no_init -no_splash -exit scripts/check_eco_flops.tcl

scan-shift-revb: $(REVB_SLICE_NETLIST) $(REVB_TOP_NETLIST)
	@status=0; \
	tclsh scripts/scan_shift.tcl lag_slice $(REVB_SLICE_NETLIST) || status=1; \
	tclsh scripts/scan_shift.tcl lag_top $(REVB_TOP_NETLIST) $(REVB_SLICE_NETLIST) || status=1; \
	exit $$status

reset-x-revb: $(REVB_SRC)/.patched $(REVB_SLICE_NETLIST) $(REVB_TOP_NETLIST)
	RESET_X_RTL=$(REVB_SRC)/rtl RESET_X_DIR=build/checks/reset_x_revb \
	  bash scripts/reset_x.sh all "$(REVB_SLICE_NETLIST)" "$(REVB_TOP_NETLIST)"

flat-timing-revb: $(REVB_SLICE_NETLIST) $(REVB_TOP_NETLIST)
	$(MAKE) --no-print-directory flat-timing FLAT_SLICE_NETLIST=$(REVB_SLICE_NETLIST) \
	  FLAT_SLICE_SPEF=$(REVB_SLICE_DIR)/6_final.spef FLAT_TOP_NETLIST=$(REVB_TOP_NETLIST) \
	  FLAT_TOP_SPEF=$(REVB_TOP_DIR)/final.spef FLAT_DIR=$(REVB_DIR)/flat_timing

# Sign-off of both levels of revision B and its own checks. Every step
# runs, and the target fails if any of them failed.
signoff-revb: signoff-slice-revb signoff-top-revb

signoff-slice-revb: revb-sources revb-slice-synth revb-slice-final revb-slice-views
	@status=0; \
	signoff run signoff/lag_slice_revb.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory check-eco-flops || status=1; \
	tclsh scripts/scan_shift.tcl lag_slice $(REVB_SLICE_NETLIST) || status=1; \
	exit $$status

signoff-top-revb: revb-top-final revb-top-views
	@status=0; \
	signoff run signoff/lag_top_revb.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	tclsh scripts/scan_shift.tcl lag_top $(REVB_TOP_NETLIST) $(REVB_SLICE_NETLIST) || status=1; \
	$(MAKE) --no-print-directory reset-x-revb || status=1; \
	$(MAKE) --no-print-directory flat-timing-revb || status=1; \
	exit $$status
