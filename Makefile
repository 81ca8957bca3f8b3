# Destination-resolution block

.PHONY: all ci check-floorplan check-top-floorplan images signoff signoff-slice signoff-top

all: slice-place top-place

include flow/slice.mk
include flow/top.mk
include flow/checks.mk
-include murphi/model.mk

# Hold the placed slice to its floorplan and scan targets
check-floorplan: build/lag_slice/4_place.odb
	openroad -exit -no_splash scripts/check_floorplan.tcl

# Hold the placed top to its channel, arrangement and pin-side targets
check-top-floorplan: build/lag_top/6_place.odb
	openroad -exit -no_splash scripts/check_top_floorplan.tcl

# Sign-off of every level and the project's own checks. The top is not yet
# routed, so its run fails on the missing final database.
signoff: signoff-slice signoff-top

signoff-slice: slice-final slice-views check-floorplan
	signoff run signoff/lag_slice.toml -j 12
	$(MAKE) scan-shift-slice reset-x

signoff-top: top-place check-top-floorplan
	signoff run signoff/lag_top.toml -j 12
	$(MAKE) scan-shift-top

# Continuous integration
ci:
	bash scripts/ci.sh

# Copy the layout pictures that the README and the runs show
images: $(SLICE_DIR)/lag_slice_place.png $(TOP_DIR)/6_place.png
	mkdir -p doc/images
	cp $(SLICE_DIR)/lag_slice_place.png doc/images/lag_slice_place.png
	cp $(TOP_DIR)/6_place.png doc/images/lag_top_place.png
