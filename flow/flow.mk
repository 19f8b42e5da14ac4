# =============================================================================
# flow.mk
# Layout stages from synthesis to placement
# =============================================================================

FLOW_DIR       := $(BUILD)/flow
FLOW_TOP       := copy_seq
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
THREADS        ?= 4

.PHONY: synth floorplan place flow-checks FORCE
.DELETE_ON_ERROR:

# -----------------------------------------------------------------------------
# Kit views
# -----------------------------------------------------------------------------

KIT_LIB        := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF        := $(PLATFORM_DIR)/lef
FLOW_VTS       := R L SL
FLOW_MACROS    := fakeram7_64x256 fakeregfile_128x64

# Liberty of one corner and flavour, standard cells first
kit_libs = $(KIT_LIB)/asap7sc7p5t_AO_$(2)VT_$(1)_nldm_211120.lib.gz \
           $(KIT_LIB)/asap7sc7p5t_INVBUF_$(2)VT_$(1)_nldm_220122.lib.gz \
           $(KIT_LIB)/asap7sc7p5t_OA_$(2)VT_$(1)_nldm_211120.lib.gz \
           $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(2)VT_$(1)_nldm_211120.lib.gz \
           $(KIT_LIB)/asap7sc7p5t_SEQ_$(2)VT_$(1)_nldm_220123.lib

FLOW_LIBS_SLOW := $(foreach vt,$(FLOW_VTS),$(call kit_libs,SS,$(vt))) $(FLOW_MACROS:%=$(KIT_LIB)/%.lib)
FLOW_LIBS_FAST := $(foreach vt,$(FLOW_VTS),$(call kit_libs,FF,$(vt))) $(FLOW_MACROS:%=$(KIT_LIB)/%.lib)
FLOW_TECH_LEF  := $(KIT_LEF)/asap7_tech_1x_201209.lef
FLOW_LEFS      := $(FLOW_VTS:%=$(KIT_LEF)/asap7sc7p5t_28_%_1x_220121a.lef) $(FLOW_MACROS:%=$(KIT_LEF)/%.lef)

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

# Tiny drives are barred to ease routing, DFFHQx4 because it has no scan
# twin, and scan flops until the layout swaps them in.
FLOW_DONT_USE_SYNTH  := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF*
FLOW_DONT_USE_LAYOUT := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFHQN* DFFLQN*
FLOW_SDC             := constraints/func.sdc
FLOW_SDC_FILES       := constraints/func.sdc constraints/shift.sdc constraints/grade.tcl
FLOW_SCRIPTS         := flow/settings.tcl flow/setup.tcl

FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
           FLOW_TECH_LEF="$(FLOW_TECH_LEF)" FLOW_LEFS="$(FLOW_LEFS)" FLOW_LIBS="$(FLOW_LIBS_SLOW)" \
           FLOW_SDC=$(FLOW_SDC) FLOW_SCAN_FREE=1 FLOW_HOOK=$(PNR_HOOK) FLOW_DONT_USE="$(FLOW_DONT_USE_LAYOUT)"

# A stage runs again only when the content of its inputs changes: each stage
# depends on a list of checksums that is rewritten only when it differs.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Picture of a stage, drawn from its DEF
define stage_image
	FLOW_TECH_LEF="$(FLOW_TECH_LEF)" FLOW_LEFS="$(FLOW_LEFS)" IMAGE_DEF=$(1) IMAGE_FILE=$(abspath $(2)) \
	  IMAGE_WIDTH=2400 QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/image.tcl > $(2:.png=_image.log) 2>&1
endef

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

SYNTH_OUT := $(FLOW_DIR)/synth

synth: $(SYNTH_OUT)/$(FLOW_TOP).v $(SYNTH_OUT)/cells_by_unit.txt

$(SYNTH_OUT)/inputs.sha: FORCE
	$(call content_stamp,$(RTL_FILES) $(FLOW_SDC_FILES) $(SYNTH_SCRIPT),$(FLOW_LIBS_SLOW) $(FLOW_DONT_USE_SYNTH) $(SYNTH_EFFORT))

SYNTH_ENV = SYNTH_TOP=$(FLOW_TOP) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) SYNTH_EFFORT=$(SYNTH_EFFORT) \
            SYNTH_LIBS="$(FLOW_LIBS_SLOW)" SYNTH_LEFS="$(FLOW_TECH_LEF) $(FLOW_LEFS)" \
            SYNTH_DONT_USE="$(FLOW_DONT_USE_SYNTH)" PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)

$(SYNTH_OUT)/$(FLOW_TOP).v: $(SYNTH_OUT)/inputs.sha
	rm -rf $(SYNTH_OUT)/stages
	$(SYNTH_ENV) SYNTH_OUT_DIR=$(SYNTH_OUT) $(SYNTH_RUN) > $(SYNTH_OUT)/log.txt 2>&1

$(SYNTH_OUT)/cells_by_unit.txt: $(SYNTH_OUT)/inputs.sha
	mkdir -p $(SYNTH_OUT)/by_unit
	$(SYNTH_ENV) SYNTH_OUT_DIR=$(SYNTH_OUT)/by_unit SYNTH_BY_UNIT=1 $(SYNTH_RUN) > $(SYNTH_OUT)/by_unit/log.txt 2>&1
	python3 flow/cell_count.py $(SYNTH_OUT)/by_unit/$(FLOW_TOP).v $(FLOW_TOP) 3 > $@

# -----------------------------------------------------------------------------
# Floorplan, power grid and scan flops
# -----------------------------------------------------------------------------

FLOORPLAN_OUT := $(FLOW_DIR)/floorplan

floorplan: $(FLOORPLAN_OUT)/$(FLOW_TOP).odb

$(FLOORPLAN_OUT)/inputs.sha: $(SYNTH_OUT)/$(FLOW_TOP).v FORCE
	$(call content_stamp,$< $(FLOW_SDC_FILES) $(FLOW_SCRIPTS) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(PNR_HOOK),$(FLOW_LIBS_SLOW) $(FLOW_LEFS) $(FLOW_DONT_USE_LAYOUT))

$(FLOORPLAN_OUT)/$(FLOW_TOP).odb: $(FLOORPLAN_OUT)/inputs.sha
	$(FLOW_ENV) FLOW_OUT_DIR=$(FLOORPLAN_OUT) FLOW_NETLIST=$(SYNTH_OUT)/$(FLOW_TOP).v \
	  $(PNR_RUN) flow/floorplan.tcl > $(FLOORPLAN_OUT)/log.txt 2>&1
	$(call stage_image,$(FLOORPLAN_OUT)/$(FLOW_TOP).def,$(FLOORPLAN_OUT)/$(FLOW_TOP).png)

# -----------------------------------------------------------------------------
# Placement, scan chains and repair
# -----------------------------------------------------------------------------

PLACE_OUT := $(FLOW_DIR)/place

place: $(PLACE_OUT)/$(FLOW_TOP).odb

$(PLACE_OUT)/inputs.sha: $(FLOORPLAN_OUT)/$(FLOW_TOP).odb FORCE
	$(call content_stamp,$< $(FLOW_SDC_FILES) $(FLOW_SCRIPTS) flow/place.tcl flow/scan_stitch.tcl flow/slack_by_unit.tcl $(PNR_HOOK),$(FLOW_LIBS_SLOW) $(FLOW_LEFS) $(FLOW_DONT_USE_LAYOUT))

$(PLACE_OUT)/$(FLOW_TOP).odb: $(PLACE_OUT)/inputs.sha
	$(FLOW_ENV) FLOW_OUT_DIR=$(PLACE_OUT) FLOW_FLOORPLAN_DB=$(FLOORPLAN_OUT)/$(FLOW_TOP).odb \
	  $(PNR_RUN) flow/place.tcl > $(PLACE_OUT)/log.txt 2>&1
	$(call stage_image,$(PLACE_OUT)/$(FLOW_TOP).def,$(PLACE_OUT)/$(FLOW_TOP).png)

# -----------------------------------------------------------------------------
# Checks of the placed design
# -----------------------------------------------------------------------------

flow-checks: $(PLACE_OUT)/$(FLOW_TOP).odb
	PLATFORM_DIR=$(PLATFORM_DIR) scripts/check_floorplan $(PLACE_OUT)/$(FLOW_TOP).def place $(FLOORPLAN_OUT)/scan_excluded.txt
	scripts/slvt_share $(PLACE_OUT)/$(FLOW_TOP).def

FORCE:
