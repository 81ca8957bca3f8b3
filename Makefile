# Destination-resolution block

.PHONY: all ci check-floorplan

all: slice-place top-place

include flow/slice.mk
include flow/top.mk
-include murphi/model.mk

# Hold the placed slice to its floorplan and scan targets
check-floorplan: build/lag_slice/4_place.odb
	openroad -exit -no_splash scripts/check_floorplan.tcl

# Continuous integration
ci:
	bash scripts/ci.sh
