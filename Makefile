# =============================================================================
# Makefile
# Copy sequencer build, tests, layout and sign-off
# =============================================================================

SHELL      := /bin/bash
BUILD      := build
THREADS    ?= 8
CONFIG     := signoff/copy_seq.toml
TEST       ?= workload

RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SIM_MODELS  := rtl/models/icg_cells.sv rtl/models/fakeram7_64x256.sv rtl/models/fakeregfile_128x64.sv

.PHONY: all test ci sim lint model signoff release signoff-early views clean

all: place

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

$(BUILD)/sim/Vcopy_seq_tb: $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES)
	mkdir -p $(BUILD)/sim
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module copy_seq_tb --Mdir $(BUILD)/sim -o Vcopy_seq_tb \
	  $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(BUILD)/sim/build.log 2>&1

sim: $(BUILD)/sim/Vcopy_seq_tb
	$(BUILD)/sim/Vcopy_seq_tb +test=$(TEST) +period_ns=0.86956

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module copy_seq $(SIM_MODELS) $(RTL_FILES)

model:
	$(MAKE) -C model

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

include tools/tools.mk
include flow/flow.mk
include tools/equiv.mk

# -----------------------------------------------------------------------------
# Tests and sign-off
# -----------------------------------------------------------------------------

# The landing test: function checks, the flow at full size, the early
# constraint check on the placed design, equivalence and the floorplan check.
test ci:
	THREADS=$(THREADS) bash scripts/ci_checks

signoff:
	THREADS=$(THREADS) bash scripts/full_signoff

# The same rebuild and checks, with the sign-off run under the release bars.
release:
	THREADS=$(THREADS) SIGNOFF_RELEASE=1 bash scripts/full_signoff

clean:
	rm -rf $(BUILD)/sim $(BUILD)/flow $(BUILD)/signoff
