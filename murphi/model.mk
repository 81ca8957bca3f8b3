# Protocol models

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# Run every model run and fail if one misses its expected result
.PHONY: model
model:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur not found, install the rumur package" >&2; exit 1; }
	$(MODEL_DIR)/check.sh
