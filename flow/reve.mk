# Revision E: the ECC log keeps the first uncorrectable event. Its RTL and
# bench patches stay in the build, since revision F's sources start from
# them. Its metal-only ECO on revision D's top (flow/reve/top_eco.tcl,
# scripts/reve_paths.tcl and signoff/lag_top_reve.toml) is outside the build
# and CI: revision F's new layout does not need it. It runs at commit
# 9a4f9d0 (make reve-top, signoff-reve and release there), and
# scripts/reve_paths.tcl at c78d22f (make reve-paths).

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
