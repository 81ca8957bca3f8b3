# Destination-resolution block

.PHONY: all ci check-floorplan check-top-floorplan signoff signoff-reva signoff-slice signoff-top handoff release

# Options of every sign-off run: SIGNOFF_FLAGS=--release applies the release
# bars, and SIGNOFF_JOBS sets the cores of each run
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 12

all: slice-place top-place

# Revision C's own flow settings, which its make targets ask for
ifeq ($(FLOW_REVISION),C)
REVISION_SLICE_SETTINGS := flow/revc/settings.tcl
REVISION_TOP_SETTINGS := flow/revc/settings.tcl flow/revc/top_settings.tcl
REVISION_STAGE := flow/revc/repair.tcl flow/revc/branch.tcl
endif

# Revision F's placement rules, on top of revision C's
ifeq ($(TOP_REVISION),F)
REVISION_TOP_SETTINGS += flow/revf/top_settings.tcl
endif

include flow/slice.mk
include flow/top.mk
include flow/checks.mk
-include murphi/model.mk
include flow/revb.mk
include flow/revc.mk
include flow/revd.mk
include flow/reve.mk
include flow/revf.mk
include flow/reports.mk
include flow/images.mk
include flow/tests.mk

# Hold the placed slice to its floorplan and scan targets
check-floorplan: build/lag_slice/4_place.odb
	openroad -exit -no_splash scripts/check_floorplan.tcl

# Hold the placed top to its channel, arrangement and pin-side targets
check-top-floorplan: build/lag_top/6_place.odb
	openroad -exit -no_splash scripts/check_top_floorplan.tcl

# Revision C's placed slice and top, on which revisions D and E stand and
# whose slice revision F keeps
.PHONY: check-floorplan-revc check-floorplan-revc-slice check-floorplan-revc-top

check-floorplan-revc: check-floorplan-revc-slice check-floorplan-revc-top

check-floorplan-revc-slice:
	CHECK_DB=$(REVC_SLICE_DIR)/4_place.odb CHECK_START_DB=$(REVC_SLICE_DIR)/3_pdn.odb \
	  openroad -exit -no_splash scripts/check_floorplan.tcl

check-floorplan-revc-top:
	CHECK_DB=$(REVC_TOP_DIR)/6_place.odb openroad -exit -no_splash scripts/check_top_floorplan.tcl

# Sign-off of every level of revisions A and B and the project's own checks.
# Every step runs, and the target fails if any of them failed. Revision C
# has its own target, signoff-revc.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-reva || status=1; \
	$(MAKE) --no-print-directory signoff-slice-revb || status=1; \
	$(MAKE) --no-print-directory signoff-top-revb || status=1; \
	exit $$status

signoff-reva:
	@status=0; \
	$(MAKE) --no-print-directory signoff-slice || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	exit $$status

signoff-slice: slice-final slice-views check-floorplan
	@status=0; \
	signoff run signoff/lag_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) scan-shift-slice SLICE_NETLIST=build/lag_slice/6_final.v || status=1; \
	exit $$status

signoff-top: top-final top-views check-top-floorplan
	@status=0; \
	signoff run signoff/lag_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) scan-shift-top SLICE_NETLIST=build/lag_slice/6_final.v TOP_NETLIST=build/lag_top/final.v || status=1; \
	$(MAKE) reset-x SLICE_NETLIST=build/lag_slice/6_final.v TOP_NETLIST=build/lag_top/final.v || status=1; \
	$(MAKE) flat-timing || status=1; \
	exit $$status

# Hand-off views of both levels of every revision: GDS, LEF, Liberty of
# each corner, netlist, parasitics and constraints, with a manifest each.
# Revision F's slice is revision D's. Revision E's hand-off is release 1.2's,
# written at commit 9a4f9d0.
HANDOFF_DIR := build/handoff

.PHONY: handoff-reva handoff-revb handoff-revc handoff-revd handoff-revf

handoff: handoff-reva handoff-revb handoff-revc handoff-revd handoff-revf

handoff-reva: slice-final slice-views top-final top-views
	bash scripts/handoff.sh A $(SLICE_DIR) $(TOP_DIR) $(HANDOFF_DIR)/reva

handoff-revb: revb-slice-final revb-slice-views revb-top-final revb-top-views
	bash scripts/handoff.sh B $(REVB_SLICE_DIR) $(REVB_TOP_DIR) $(HANDOFF_DIR)/revb

handoff-revc: revc-top
	bash scripts/handoff.sh C $(REVC_SLICE_DIR) $(REVC_TOP_DIR) $(HANDOFF_DIR)/revc

handoff-revd: revd-top
	bash scripts/handoff.sh D $(REVD_SLICE_DIR) $(REVD_TOP_DIR) $(HANDOFF_DIR)/revd

handoff-revf: revf-top
	bash scripts/handoff.sh F $(REVD_SLICE_DIR) $(REVF_TOP_DIR) $(HANDOFF_DIR)/revf

# Release 1.3: one run that builds revisions C, D and F, signs off revision
# D's two configurations and revision F's top at the release bars with every
# own check of both, and writes the hand-off of C, D and F. It prints the MD5
# sums of revision C's routed netlists and top DEF, which must equal release
# 1.1's. Revisions A and B stand from release 1.1 (release-1.1 rebuilds
# them), and revision E from release 1.2 (commit 9a4f9d0). Every step runs,
# and the target fails if any of them failed.
RELEASE_JOBS ?= 4
RELEASE_MAKE = $(MAKE) --no-print-directory SIGNOFF_FLAGS=--release SIGNOFF_JOBS=$(RELEASE_JOBS)

.PHONY: release-reva release-revb release-revc release-revd release-revd-slice release-revd-top release-revf release-1.1

release-reva: slice-final slice-views check-floorplan top-final top-views check-top-floorplan
	$(RELEASE_MAKE) signoff-reva

release-revb: revb-sources revb-slice-synth revb-slice-final revb-slice-views revb-top-final revb-top-views
	$(RELEASE_MAKE) signoff-revb

release-revc: revc-top revb-slice-final revb-top-final
	$(RELEASE_MAKE) signoff-revc

# The tops of revisions D and E each need revision D's slice signed off
release-revd: release-revd-slice release-revd-top

release-revd-slice: revd-slice
	$(RELEASE_MAKE) signoff-slice-revd

release-revd-top: revd-top release-revd-slice
	$(RELEASE_MAKE) signoff-top-revd

# Revision F: revision D's slice and the new top at the release bars, with
# every own check of both, then revision F's hand-off
release-revf: revf-top revc-top release-revd-slice
	@status=0; \
	$(RELEASE_MAKE) signoff-top-revf || status=1; \
	$(MAKE) --no-print-directory handoff-revf || status=1; \
	exit $$status

release:
	@status=0; start=$$(date +%s); \
	$(MAKE) --no-print-directory -k release-revd release-revf || status=1; \
	$(MAKE) --no-print-directory check-spares-faults || status=1; \
	$(MAKE) --no-print-directory handoff-revc handoff-revd || status=1; \
	md5sum $(REVC_SLICE_DIR)/6_final.v $(REVC_TOP_DIR)/final.v $(REVC_TOP_DIR)/final.def; \
	echo "release: exit status $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Release 1.1: revisions A, B and C, as R28 ran it with make -j3
release-1.1:
	@status=0; start=$$(date +%s); \
	$(MAKE) --no-print-directory -k release-reva release-revb release-revc || status=1; \
	$(MAKE) --no-print-directory handoff-reva handoff-revb handoff-revc || status=1; \
	echo "release-1.1: exit status $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Continuous integration
ci:
	bash scripts/ci.sh
