# Revision C: revision B's function, implemented again from synthesis

REVC_DIR := build/revc
REVC_SLICE_DIR := $(REVC_DIR)/lag_slice
REVC_TOP_DIR := $(REVC_DIR)/lag_top
REVC_SLICE_NETLIST := $(REVC_SLICE_DIR)/6_final.v
REVC_TOP_NETLIST := $(REVC_TOP_DIR)/final.v

# The slice and top rules of revision A, on revision B's patched sources,
# with revision C's settings and folders
REVC_MAKE = $(MAKE) --no-print-directory FLOW_REVISION=C \
  SLICE_DIR=$(REVC_SLICE_DIR) SLICE_DESIGN=designs/lag_slice_revb.json \
  TOP_DIR=$(REVC_TOP_DIR) TOP_DESIGN=designs/lag_top_revb.json \
  TOP_SLICE_VIEWS=$(REVC_SLICE_DIR)/views TOP_SLICE_ODB=$(REVC_SLICE_DIR)/6_final.odb

.PHONY: revc-slice revc-top revc-slice-place revc-top-place revc-top-cts revc-top-grt

revc-slice-place: revb-sources
	$(REVC_MAKE) slice-place

revc-slice: revb-sources
	$(REVC_MAKE) slice-final slice-views

revc-top-place: revc-slice
	$(REVC_MAKE) top-place

revc-top-cts: revc-slice
	$(REVC_MAKE) top-cts

revc-top-grt: revc-slice
	$(REVC_MAKE) top-grt

revc-top: revc-slice
	$(REVC_MAKE) top-final top-views


# Checks and sign-off of revision C. Sign-off holds revision C to revision
# B's pins and outline, so revision B's databases are built first.

.PHONY: scan-shift-revc reset-x-revc flat-timing-revc signoff-revc signoff-slice-revc signoff-top-revc

scan-shift-revc:
	@status=0; \
	tclsh scripts/scan_shift.tcl lag_slice $(REVC_SLICE_NETLIST) || status=1; \
	tclsh scripts/scan_shift.tcl lag_top $(REVC_TOP_NETLIST) $(REVC_SLICE_NETLIST) || status=1; \
	exit $$status

reset-x-revc: revb-sources
	RESET_X_RTL=$(REVB_SRC)/rtl RESET_X_DIR=build/checks/reset_x_revc \
	  bash scripts/reset_x.sh all "$(REVC_SLICE_NETLIST)" "$(REVC_TOP_NETLIST)"

flat-timing-revc:
	$(MAKE) --no-print-directory flat-timing FLAT_SLICE_NETLIST=$(REVC_SLICE_NETLIST) \
	  FLAT_SLICE_SPEF=$(REVC_SLICE_DIR)/6_final.spef FLAT_TOP_NETLIST=$(REVC_TOP_NETLIST) \
	  FLAT_TOP_SPEF=$(REVC_TOP_DIR)/final.spef FLAT_DIR=$(REVC_DIR)/flat_timing

# Every step runs, and the target fails if any of them failed
signoff-revc: revc-top revb-slice-final revb-top-final
	@status=0; \
	$(MAKE) --no-print-directory signoff-slice-revc || status=1; \
	$(MAKE) --no-print-directory signoff-top-revc || status=1; \
	exit $$status

signoff-slice-revc: revc-slice revb-slice-final
	@status=0; \
	signoff run signoff/lag_slice_revc.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	tclsh scripts/scan_shift.tcl lag_slice $(REVC_SLICE_NETLIST) || status=1; \
	exit $$status

signoff-top-revc: revc-top revb-top-final
	@status=0; \
	signoff run signoff/lag_top_revc.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	tclsh scripts/scan_shift.tcl lag_top $(REVC_TOP_NETLIST) $(REVC_SLICE_NETLIST) || status=1; \
	$(MAKE) --no-print-directory reset-x-revc || status=1; \
	$(MAKE) --no-print-directory flat-timing-revc || status=1; \
	exit $$status
