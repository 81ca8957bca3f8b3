# Scan shift and four-state reset checks

# Each check takes the latest stage database of each level unless a netlist
# is given, for example make scan-shift SLICE_NETLIST=build/lag_slice/6_final.v
SLICE_NETLIST ?=
TOP_NETLIST ?=

.PHONY: scan-shift scan-shift-slice scan-shift-top reset-x

# Shift a pattern through every chain of both levels, and fail if any fails
scan-shift:
	@status=0; \
	tclsh scripts/scan_shift.tcl lag_slice $(SLICE_NETLIST) || status=1; \
	tclsh scripts/scan_shift.tcl lag_top $(if $(TOP_NETLIST),$(TOP_NETLIST),"") $(SLICE_NETLIST) || status=1; \
	exit $$status

scan-shift-slice:
	tclsh scripts/scan_shift.tcl lag_slice $(SLICE_NETLIST)

scan-shift-top:
	tclsh scripts/scan_shift.tcl lag_top $(if $(TOP_NETLIST),$(TOP_NETLIST),"") $(SLICE_NETLIST)

# Simulate both resets from X on the RTL and the netlists of both levels
reset-x:
	bash scripts/reset_x.sh all "$(SLICE_NETLIST)" "$(TOP_NETLIST)"
