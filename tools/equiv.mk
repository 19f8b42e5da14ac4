# =============================================================================
# equiv.mk
# Equivalence of the flow's netlists with the RTL
# =============================================================================

EQUIV_NETLIST ?= $(BUILD)/flow/place/copy_seq.v
EQUIV_GOLDEN  ?= $(BUILD)/flow/place/copy_seq.v
EQUIV_STAGES  ?= $(BUILD)/flow/synth/stages
EQUIV_DIR     ?= $(BUILD)/equiv/check
EQUIV_BUDGET  ?= 1800
EQUIV_CLOCKS  := clk_core clk_fe
EQUIV_LIBS     = $(FLOW_LIBS_SLOW)

.PHONY: equiv equiv-layout

# Runs the job of EQUIV_DIR; only exit 0 passes
define equiv_run
	@cd "$$(realpath $(EQUIV_DIR))" && started=$$SECONDS && \
	  { $(EQUIV_RUN) job.yaml > run.log 2>&1; status=$$?; } ; \
	  tail -n 4 run.log; \
	  echo "equiv: $(1), exit $$status after $$((SECONDS - started)) s"; \
	  exit $$status
endef

# The placed netlist against the RTL. The scan chains are cut by holding
# scan_en low, and their outputs, which the RTL ties low, are taken off both
# designs. scan_mode stays a free input, so the proof covers the reset and
# clock gate bypasses in both states.
equiv: $(EQUIV_NETLIST)
	python3 tools/equiv_job.py --work $(EQUIV_DIR) --netlist $(EQUIV_NETLIST) --stages $(EQUIV_STAGES) \
	  --top copy_seq --lib $(EQUIV_LIBS) --rtl $(RTL_FILES) --clock $(EQUIV_CLOCKS) \
	  --constant scan_en=0 --remove-port scan_out --budget $(EQUIV_BUDGET) --threads $(THREADS)
	$(call equiv_run,$(EQUIV_NETLIST))

# A later netlist of the layout against the placed one. From the clock tree
# on, the write table's clock gates stand in copies by region, which the
# RTL proof does not settle in its budget; the two proofs together carry
# the RTL to the later netlist.
equiv-layout: $(EQUIV_NETLIST) $(EQUIV_GOLDEN)
	python3 tools/equiv_job.py --work $(EQUIV_DIR) --netlist $(EQUIV_NETLIST) --golden-netlist $(EQUIV_GOLDEN) \
	  --top copy_seq --lib $(EQUIV_LIBS) --clock $(EQUIV_CLOCKS) \
	  --constant scan_en=0 --remove-port scan_out --budget $(EQUIV_BUDGET) --threads $(THREADS)
	$(call equiv_run,$(EQUIV_GOLDEN) to $(EQUIV_NETLIST))
