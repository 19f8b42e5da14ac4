# =============================================================================
# views.mk
# Hand-off views of the final database
# =============================================================================

VIEWS_OUT := $(BUILD)/views

views: $(VIEWS_OUT)/$(FLOW_TOP).lef $(VIEWS_OUT)/$(FLOW_TOP)_slow.lib $(VIEWS_OUT)/$(FLOW_TOP)_fast.lib

$(VIEWS_OUT)/$(FLOW_TOP).lef: $(FINAL_OUT)/$(FLOW_TOP).gds
	mkdir -p $(VIEWS_OUT)
	cp $(FINAL_OUT)/$(FLOW_TOP).gds $(FINAL_OUT)/$(FLOW_TOP).v $(VIEWS_OUT)/
	cp $(FINAL_OUT)/$(FLOW_TOP)_slow.spef $(FINAL_OUT)/$(FLOW_TOP)_fast.spef $(VIEWS_OUT)/
	cp $(FLOW_SDC_FILES) $(VIEWS_OUT)/
	$(FLOW_ENV) FLOW_OUT_DIR=$(VIEWS_OUT) FLOW_FINAL_DB=$(FINAL_OUT)/$(FLOW_TOP).odb FLOW_VIEW=abstract \
	  $(PNR_RUN) flow/views.tcl > $(VIEWS_OUT)/lef_log.txt 2>&1

# One session a corner, so that each model holds its own corner's delays
$(VIEWS_OUT)/$(FLOW_TOP)_slow.lib: $(VIEWS_OUT)/$(FLOW_TOP).lef
	$(FLOW_ENV) FLOW_OUT_DIR=$(VIEWS_OUT) FLOW_FINAL_DB=$(FINAL_OUT)/$(FLOW_TOP).odb FLOW_VIEW=slow \
	  FLOW_SPEF=$(FINAL_OUT)/$(FLOW_TOP)_slow.spef FLOW_VIEW_MODEL=1 FLOW_SCAN_FREE=0 $(PNR_RUN) flow/views.tcl > $(VIEWS_OUT)/slow_log.txt 2>&1

$(VIEWS_OUT)/$(FLOW_TOP)_fast.lib: $(VIEWS_OUT)/$(FLOW_TOP).lef
	$(FLOW_ENV) FLOW_LIBS="$(FLOW_LIBS_FAST)" FLOW_OUT_DIR=$(VIEWS_OUT) FLOW_FINAL_DB=$(FINAL_OUT)/$(FLOW_TOP).odb FLOW_VIEW=fast \
	  FLOW_SPEF=$(FINAL_OUT)/$(FLOW_TOP)_fast.spef FLOW_VIEW_MODEL=1 FLOW_SCAN_FREE=0 $(PNR_RUN) flow/views.tcl > $(VIEWS_OUT)/fast_log.txt 2>&1

