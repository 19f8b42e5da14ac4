# =============================================================================
# views.mk
# Hand-off views of the final database
# =============================================================================

VIEWS_OUT := $(BUILD)/views
VIEWS_RUN ?= unnamed

VIEWS_WRITTEN := $(FLOW_TOP).lef $(FLOW_TOP).v $(FLOW_TOP)_supply.v \
                 $(FLOW_TOP)_slow.lib $(FLOW_TOP)_fast.lib $(FLOW_TOP)_shift.sdc
VIEWS_COPIED  := $(FLOW_TOP).gds $(FLOW_TOP).odb $(FLOW_TOP).def \
                 $(FLOW_TOP)_slow.spef $(FLOW_TOP)_fast.spef $(FLOW_TOP)_func.sdc
VIEWS_CHAINS  := scan_chains.txt
VIEWS_SOURCES := $(FLOW_SDC_FILES)
VIEWS_SCRIPTS := flow/views.tcl flow/view_abstract.tcl $(FLOW_SCRIPTS) flow/metrics.tcl

views: $(VIEWS_OUT)/MANIFEST.txt

# -----------------------------------------------------------------------------
# Views copied from the final stage
# -----------------------------------------------------------------------------

$(VIEWS_OUT)/$(FLOW_TOP).gds: $(FINAL_OUT)/$(FLOW_TOP).gds
$(VIEWS_OUT)/$(FLOW_TOP).odb: $(FINAL_OUT)/$(FLOW_TOP).odb
$(VIEWS_OUT)/$(FLOW_TOP).def: $(FINAL_OUT)/$(FLOW_TOP).odb
$(VIEWS_OUT)/$(FLOW_TOP)_slow.spef: $(FINAL_OUT)/$(FLOW_TOP).odb
$(VIEWS_OUT)/$(FLOW_TOP)_fast.spef: $(FINAL_OUT)/$(FLOW_TOP).odb

$(VIEWS_COPIED:%=$(VIEWS_OUT)/%):
	mkdir -p $(@D)
	cp -L $(FINAL_OUT)/$(@F:$(FLOW_TOP)_func.sdc=$(FLOW_TOP).sdc) $@

# The final stage writes the functional constraints as it timed them, scan
# enable left free, after the parasitics.
$(VIEWS_OUT)/$(FLOW_TOP)_func.sdc: $(FINAL_OUT)/$(FLOW_TOP).odb

# The chain order, as the clock-tree stage left it, holds to the end.
$(VIEWS_OUT)/$(VIEWS_CHAINS): $(FINAL_OUT)/$(FLOW_TOP).odb
	mkdir -p $(@D)
	cp -L $(CTS_OUT)/$(VIEWS_CHAINS) $@

$(VIEWS_SOURCES:constraints/%=$(VIEWS_OUT)/%): $(VIEWS_OUT)/%: constraints/%
	mkdir -p $(@D)
	cp $< $@

# -----------------------------------------------------------------------------
# Abstract and netlists
# -----------------------------------------------------------------------------

# The reserved-track check runs on the abstract too, and so does a rule
# check of top-level wires on those tracks. A failure of either removes the
# abstract.
VIEWS_ABSTRACT := $(VIEWS_OUT)/$(FLOW_TOP).lef $(VIEWS_OUT)/$(FLOW_TOP).v $(VIEWS_OUT)/$(FLOW_TOP)_supply.v

$(VIEWS_ABSTRACT) &: $(FINAL_OUT)/$(FLOW_TOP).odb $(VIEWS_SCRIPTS) scripts/reserved_tracks scripts/abstract_crossing.tcl
	mkdir -p $(VIEWS_OUT)
	$(FLOW_ENV) FLOW_OUT_DIR=$(VIEWS_OUT) FLOW_FINAL_DB=$(FINAL_OUT)/$(FLOW_TOP).odb FLOW_VIEW=abstract \
	  $(PNR_RUN) flow/views.tcl > $(VIEWS_OUT)/abstract_log.txt 2>&1
	set -o pipefail; scripts/reserved_tracks $(VIEWS_OUT)/$(FLOW_TOP).lef --grid $(FINAL_OUT)/$(FLOW_TOP).def \
	  | tee $(VIEWS_OUT)/reserved_tracks.txt
	$(FLOW_ENV) ABSTRACT=$(VIEWS_OUT)/$(FLOW_TOP).lef REPORT=$(VIEWS_OUT)/abstract_crossing.rpt \
	  $(PNR_RUN) scripts/abstract_crossing.tcl > $(VIEWS_OUT)/abstract_crossing_log.txt 2>&1; \
	  status=$$?; grep '^abstract_crossing:' $(VIEWS_OUT)/abstract_crossing_log.txt | tee -a $(VIEWS_OUT)/reserved_tracks.txt; \
	  exit $$status

# -----------------------------------------------------------------------------
# Timing models and shift constraints
# -----------------------------------------------------------------------------

# One session a corner, so that each model holds its own corner's delays.
# The models are of the functional mode, with scan enable held low and
# without the port driver, which the model would count into every arc.
VIEWS_MODEL_ENV = FLOW_OUT_DIR=$(VIEWS_OUT) FLOW_FINAL_DB=$(FINAL_OUT)/$(FLOW_TOP).odb \
                  FLOW_VIEW_MODEL=1 FLOW_SCAN_FREE=0

$(VIEWS_OUT)/$(FLOW_TOP)_slow.lib: $(FINAL_OUT)/$(FLOW_TOP).odb $(VIEWS_SCRIPTS) $(FLOW_SDC_FILES)
	mkdir -p $(VIEWS_OUT)
	$(FLOW_ENV) $(VIEWS_MODEL_ENV) FLOW_VIEW=slow FLOW_SPEF=$(FINAL_OUT)/$(FLOW_TOP)_slow.spef \
	  $(PNR_RUN) flow/views.tcl > $(VIEWS_OUT)/slow_log.txt 2>&1

$(VIEWS_OUT)/$(FLOW_TOP)_fast.lib: $(FINAL_OUT)/$(FLOW_TOP).odb $(VIEWS_SCRIPTS) $(FLOW_SDC_FILES)
	mkdir -p $(VIEWS_OUT)
	$(FLOW_ENV) FLOW_LIBS="$(FLOW_LIBS_FAST)" $(VIEWS_MODEL_ENV) FLOW_VIEW=fast FLOW_SPEF=$(FINAL_OUT)/$(FLOW_TOP)_fast.spef \
	  $(PNR_RUN) flow/views.tcl > $(VIEWS_OUT)/fast_log.txt 2>&1

$(VIEWS_OUT)/$(FLOW_TOP)_shift.sdc: $(FINAL_OUT)/$(FLOW_TOP).odb $(VIEWS_SCRIPTS) $(FLOW_SDC_FILES)
	mkdir -p $(VIEWS_OUT)
	$(FLOW_ENV) FLOW_SDC=constraints/shift.sdc FLOW_OUT_DIR=$(VIEWS_OUT) FLOW_FINAL_DB=$(FINAL_OUT)/$(FLOW_TOP).odb \
	  FLOW_VIEW=sdc FLOW_MODE=shift FLOW_SPEF=$(FINAL_OUT)/$(FLOW_TOP)_slow.spef \
	  $(PNR_RUN) flow/views.tcl > $(VIEWS_OUT)/shift_log.txt 2>&1

# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------

VIEWS_FILES := $(VIEWS_WRITTEN) $(VIEWS_COPIED) $(VIEWS_CHAINS) $(VIEWS_SOURCES:constraints/%=%)
VIEWS_CHANGED = $(shell git status --porcelain -- $(VIEWS_SCRIPTS) $(FLOW_SDC_FILES) scripts/reserved_tracks \
                  scripts/abstract_crossing.tcl flow/views.mk)

$(VIEWS_OUT)/MANIFEST.txt: $(VIEWS_FILES:%=$(VIEWS_OUT)/%)
	{ echo "views of $(FLOW_TOP)"; \
	  echo "commit      $$(git rev-parse --short HEAD)$(if $(VIEWS_CHANGED), with uncommitted changes to the view scripts)"; \
	  echo "run         $(VIEWS_RUN)"; \
	  echo "run folder  $$(dirname $$(realpath $(FINAL_OUT)/$(FLOW_TOP).odb))"; \
	  echo; \
	  printf '%-24s %14s  %-16s  %s\n' view bytes sha256 "made from"; \
	  for file in $(VIEWS_FILES); do \
	    from="constraints/$$file"; \
	    case " $(VIEWS_WRITTEN) " in *" $$file "*) from="flow/views.tcl on $$(realpath $(FINAL_OUT)/$(FLOW_TOP).odb)" ;; esac; \
	    case " $(VIEWS_COPIED) " in *" $$file "*) from="copy of $$(realpath $(FINAL_OUT)/$${file/_func.sdc/.sdc})" ;; esac; \
	    case "$$file" in $(VIEWS_CHAINS)) from="copy of $$(realpath $(CTS_OUT)/$$file)" ;; esac; \
	    printf '%-24s %14s  %-16s  %s\n' $$file $$(stat -c %s $(VIEWS_OUT)/$$file) \
	      $$(sha256sum $(VIEWS_OUT)/$$file | cut -c1-16) "$$from"; \
	  done; \
	  echo; \
	  cat $(VIEWS_OUT)/reserved_tracks.txt; } > $@.new
	mv $@.new $@
