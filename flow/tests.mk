# Testbench runs outside CI

TESTS_DIR := build/tests
TESTS_BENCH := $(TESTS_DIR)/obj/bench
TESTS_CELLS := $(TESTS_DIR)/cells.v

# The sources of the top's bench as sign-off compiles them, and the bucket
# bank backdoor, which sign-off would refuse because it reaches inside
TESTS_FILES = $(shell python3 -c 'import json; d = json.load(open("designs/lag_top.json")); \
  print(" ".join(d["files"] + d["bench"]["files"]))') tb/lag_bucket_backdoor.sv

.PHONY: tests test-secded test-activity

tests: test-secded test-activity

# Write the kit's cell models for the RTL's clock gates
$(TESTS_CELLS): scripts/gate_sim.tcl
	@mkdir -p $(TESTS_DIR)
	tclsh scripts/gate_sim.tcl models $@

$(TESTS_BENCH): $(TESTS_CELLS) designs/lag_top.json $(wildcard rtl/*.v rtl/*.vh tb/*.sv tb/*.svh tb/models/*.v model/*.sv)
	@mkdir -p $(TESTS_DIR)
	@echo "tests: building the bench"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 --x-initial unique --x-assign unique \
	  --Mdir $(TESTS_DIR)/obj --top-module lag_top_tb -o bench -Irtl -Itb -Imodel \
	  tb/models/fakeregfile_128x64.v tb/models/fakeregfile_32x46.v tb/models/fakeregfile_64x64.v \
	  $(TESTS_CELLS) $(TESTS_FILES) > $(TESTS_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(TESTS_DIR)/build.log; echo "tests: bench build FAILED, see $(TESTS_DIR)/build.log"; exit 1; }

# Run one test and judge it as sign-off does, by BENCH PASS and no BENCH FAIL
define run_test
	@echo "tests: $(1) started"
	@start=$$(date +%s); \
	$(TESTS_BENCH) +test=$(1) +period_ns=1 > $(TESTS_DIR)/$(1).log 2>&1; \
	grep -E '$(2)' $(TESTS_DIR)/$(1).log | tail -n 25; \
	if grep -q '^BENCH PASS$$' $(TESTS_DIR)/$(1).log && ! grep -q 'BENCH FAIL' $(TESTS_DIR)/$(1).log; then \
	  echo "tests: $(1) PASS in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "tests: $(1) FAILED in $$(( $$(date +%s) - start )) s, see $(TESTS_DIR)/$(1).log"; exit 1; \
	fi
endef

# One and two flipped bits at every position of the stored bucket word,
# which only a backdoor into the bucket banks can place
test-secded: $(TESTS_BENCH)
	$(call run_test,secded,^(pass|slice|state|round|ERROR|lookups))

# The activity bit of every bucket in every slice. Every bucket migrates,
# about 440,000 cycles, which is too long for the bench that CI runs.
test-activity: $(TESTS_BENCH)
	$(call run_test,activity,^(test buckets|ERROR|lookups))
