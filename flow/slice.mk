# Lookup slice flow

SLICE := lag_slice
SLICE_DIR ?= build/lag_slice
SLICE_DESIGN := designs/lag_slice.json
SLICE_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SLICE_DESIGN) 2>/dev/null)
SLICE_INCLUDES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["inc"]))' $(SLICE_DESIGN) 2>/dev/null)
SLICE_DEFINES ?=
SLICE_SDC := constraints/lag_slice_func.sdc
SLICE_SDC_FILES := $(SLICE_SDC) constraints/lag_slice.sdc
SLICE_COMMON := flow/settings.tcl flow/openroad.tcl

SLICE_ENV = TOP=$(SLICE) OUT_DIR=$(SLICE_DIR) SDC=$(SLICE_SDC) NETLIST=$(SLICE_DIR)/1_synth.v

.PHONY: slice-synth slice-floorplan slice-pdn slice-place slice-clean

slice-synth: $(SLICE_DIR)/1_synth.v
slice-floorplan: $(SLICE_DIR)/2_floorplan.odb
slice-pdn: $(SLICE_DIR)/3_pdn.odb
slice-place: $(SLICE_DIR)/4_place.odb $(SLICE_DIR)/lag_slice_place.png

# Run one stage with its log, and show the log's end if it fails
define run_stage
	@mkdir -p $(SLICE_DIR)/logs
	@echo "slice: $(1) started"
	@start=$$(date +%s); \
	$(SLICE_ENV) $(2) > $(SLICE_DIR)/logs/$(1).log 2>&1 \
	  || { tail -n 40 $(SLICE_DIR)/logs/$(1).log; echo "slice: $(1) FAILED, see $(SLICE_DIR)/logs/$(1).log"; exit 1; }; \
	echo "slice: $(1) finished in $$(( $$(date +%s) - start )) s"
endef

OPENROAD := openroad -no_init -no_splash -exit

$(SLICE_DIR)/1_synth.v: $(SLICE_RTL) rtl/lag_config.vh flow/synth.tcl flow/settings.tcl
	@test -n "$(SLICE_RTL)" || { echo "slice: no RTL files, $(SLICE_DESIGN) is missing"; exit 1; }
	$(call run_stage,synth,RTL_FILES="$(SLICE_RTL)" INCLUDES="$(SLICE_INCLUDES)" DEFINES="$(SLICE_DEFINES)" yosys -c flow/synth.tcl)
	@cat $(SLICE_DIR)/reports/synth_flavours.rpt

$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/1_synth.v flow/slice_floorplan.tcl flow/scan_swap.tcl $(SLICE_COMMON) $(SLICE_SDC_FILES)
	$(call run_stage,floorplan,$(OPENROAD) flow/slice_floorplan.tcl)
	@cat $(SLICE_DIR)/reports/floorplan_area.rpt

$(SLICE_DIR)/3_pdn.odb: $(SLICE_DIR)/2_floorplan.odb flow/slice_pdn.tcl $(SLICE_COMMON) $(SLICE_SDC_FILES)
	$(call run_stage,pdn,$(OPENROAD) flow/slice_pdn.tcl)

$(SLICE_DIR)/4_place.odb: $(SLICE_DIR)/3_pdn.odb flow/slice_place.tcl flow/scan_stitch.tcl $(SLICE_COMMON) $(SLICE_SDC_FILES)
	$(call run_stage,place,$(OPENROAD) flow/slice_place.tcl)
	@cat $(SLICE_DIR)/reports/place_summary.rpt

# Draw the placed slice in a GUI session without a display
$(SLICE_DIR)/lag_slice_place.png: $(SLICE_DIR)/4_place.odb flow/slice_image.tcl
	$(call run_stage,image,QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/slice_image.tcl)

slice-clean:
	rm -rf $(SLICE_DIR)/1_synth.v $(SLICE_DIR)/*.odb $(SLICE_DIR)/*.png $(SLICE_DIR)/reports $(SLICE_DIR)/logs
