# =============================================================================
# flow.mk
# Layout stages from synthesis to GDS and views
# =============================================================================

FLOW_DIR       := $(BUILD)/flow
FLOW_TOP       := copy_seq
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
THREADS        ?= 4

.PHONY: synth floorplan place cts route eco final gds views flow-checks routed-checks FORCE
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
FLOW_LIBS_TYP  := $(foreach vt,$(FLOW_VTS),$(call kit_libs,TT,$(vt))) $(FLOW_MACROS:%=$(KIT_LIB)/%.lib)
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

# From the clock tree on, both corners are timed.
FLOW_ENV_CORNERS = $(FLOW_ENV) FLOW_LIBS_FAST="$(FLOW_LIBS_FAST)"

FLOW_GDS       := $(FLOW_VTS:%=$(PLATFORM_DIR)/gds/asap7sc7p5t_28_%_220121a.gds)
FLOW_LYT       := $(PLATFORM_DIR)/KLayout/asap7.lyt
FLOW_GDS_EMPTY := fake.*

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
	$(FLOW_ENV) FLOW_OUT_DIR=$(SYNTH_OUT) FLOW_NETLIST=$@ $(PNR_RUN) flow/synth_check.tcl > $(SYNTH_OUT)/check_log.txt 2>&1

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
	$(call content_stamp,$< $(FLOW_SDC_FILES) $(FLOW_SCRIPTS) flow/metrics.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(PNR_HOOK),$(FLOW_LIBS_SLOW) $(FLOW_LEFS) $(FLOW_DONT_USE_LAYOUT))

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
	$(call content_stamp,$< $(FLOW_SDC_FILES) $(FLOW_SCRIPTS) flow/metrics.tcl flow/place.tcl flow/scan_stitch.tcl flow/slack_by_unit.tcl $(PNR_HOOK),$(FLOW_LIBS_SLOW) $(FLOW_LEFS) $(FLOW_DONT_USE_LAYOUT))

$(PLACE_OUT)/$(FLOW_TOP).odb: $(PLACE_OUT)/inputs.sha
	$(FLOW_ENV) FLOW_OUT_DIR=$(PLACE_OUT) FLOW_FLOORPLAN_DB=$(FLOORPLAN_OUT)/$(FLOW_TOP).odb \
	  $(PNR_RUN) flow/place.tcl > $(PLACE_OUT)/log.txt 2>&1
	$(call stage_image,$(PLACE_OUT)/$(FLOW_TOP).def,$(PLACE_OUT)/$(FLOW_TOP).png)

# -----------------------------------------------------------------------------
# Clock trees and hold repair
# -----------------------------------------------------------------------------

CTS_OUT := $(FLOW_DIR)/cts

cts: $(CTS_OUT)/$(FLOW_TOP).odb $(CTS_OUT)/typical/port_skew.txt

$(CTS_OUT)/inputs.sha: $(PLACE_OUT)/$(FLOW_TOP).odb FORCE
	$(call content_stamp,$< $(PLACE_OUT)/scan_chains.txt $(FLOW_SDC_FILES) $(FLOW_SCRIPTS) flow/metrics.tcl flow/cts.tcl flow/clock_split.tcl flow/port_skew.tcl flow/scan_reorder.tcl flow/slack_by_unit.tcl $(PNR_HOOK),$(FLOW_LIBS_SLOW) $(FLOW_LIBS_FAST) $(FLOW_LEFS) $(FLOW_DONT_USE_LAYOUT))

$(CTS_OUT)/$(FLOW_TOP).odb: $(CTS_OUT)/inputs.sha
	$(FLOW_ENV_CORNERS) FLOW_OUT_DIR=$(CTS_OUT) FLOW_PLACE_DB=$(PLACE_OUT)/$(FLOW_TOP).odb FLOW_SCAN_CHAINS=$(PLACE_OUT)/scan_chains.txt \
	  $(PNR_RUN) flow/cts.tcl > $(CTS_OUT)/log.txt 2>&1
	$(call clock_report,$(CTS_OUT)/$(FLOW_TOP).def,,$(CTS_OUT)/clock_tree.txt)

# Port registers at the typical corner, on the placement's estimate; the
# stage itself measures the slow and fast corners
$(CTS_OUT)/typical/port_skew.txt: $(CTS_OUT)/$(FLOW_TOP).odb flow/port_skew_corner.tcl flow/port_skew.tcl
	mkdir -p $(@D)
	$(FLOW_ENV) FLOW_LIBS="$(FLOW_LIBS_TYP)" FLOW_OUT_DIR=$(@D) FLOW_DB=$< FLOW_CORNER=typical \
	  $(PNR_RUN) flow/port_skew_corner.tcl > $(@D)/log.txt 2>&1
	grep '^port skew:' $(@D)/log.txt > $@

# Skew and insertion delay of each clock, from a stage's DEF
define clock_report
	FLOW_TECH_LEF="$(FLOW_TECH_LEF)" FLOW_LEFS="$(FLOW_LEFS)" FLOW_LIBS="$(FLOW_LIBS_SLOW)" FLOW_LIBS_FAST="$(FLOW_LIBS_FAST)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) scripts/clock_tree_report $(1) $(FLOW_SDC) $(3) $(2) > $(3:.txt=_log.txt) 2>&1
endef

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

ROUTE_OUT := $(FLOW_DIR)/route

route: $(ROUTE_OUT)/$(FLOW_TOP).odb

$(ROUTE_OUT)/inputs.sha: $(CTS_OUT)/$(FLOW_TOP).odb $(CTS_OUT)/typical/port_skew.txt FORCE
	$(call content_stamp,$< $(FLOW_SDC_FILES) $(FLOW_SCRIPTS) flow/metrics.tcl flow/route.tcl flow/clock_nets.tcl flow/routed_checks.tcl $(PNR_HOOK),$(FLOW_LIBS_SLOW) $(FLOW_LIBS_FAST) $(FLOW_LEFS) $(FLOW_DONT_USE_LAYOUT))

$(ROUTE_OUT)/$(FLOW_TOP).odb: $(ROUTE_OUT)/inputs.sha
	$(FLOW_ENV_CORNERS) FLOW_OUT_DIR=$(ROUTE_OUT) FLOW_CTS_DB=$(CTS_OUT)/$(FLOW_TOP).odb \
	  $(PNR_RUN) flow/route.tcl > $(ROUTE_OUT)/log.txt 2>&1

# -----------------------------------------------------------------------------
# Timing repair on the routed database
# -----------------------------------------------------------------------------

ECO_OUT := $(FLOW_DIR)/eco

ECO_CORNERS := slow typical fast
ECO_GATE    := $(ECO_CORNERS:%=$(ECO_OUT)/%/clock_check.txt)

eco: $(ECO_OUT)/$(FLOW_TOP).odb $(ECO_OUT)/slow/metrics.json $(ECO_GATE)

$(ECO_OUT)/inputs.sha: $(ROUTE_OUT)/$(FLOW_TOP).odb FORCE
	$(call content_stamp,$< $(ROUTE_OUT)/metrics.json $(FLOW_SDC_FILES) $(FLOW_SCRIPTS) flow/metrics.tcl flow/eco.tcl flow/reroute.tcl flow/clock_slew.tcl flow/clock_nets.tcl flow/routed_checks.tcl $(PNR_HOOK),$(FLOW_LIBS_SLOW) $(FLOW_LIBS_FAST) $(FLOW_LEFS) $(FLOW_DONT_USE_LAYOUT))

# Two passes (see flow/eco.tcl): setup at the slow corner alone, then hold
# at the fast corner with the slow one timed beside it
$(ECO_OUT)/$(FLOW_TOP).odb: $(ECO_OUT)/inputs.sha
	mkdir -p $(ECO_OUT)/setup
	$(FLOW_ENV) FLOW_ECO_PASS=setup FLOW_OUT_DIR=$(ECO_OUT)/setup FLOW_ROUTE_DB=$(ROUTE_OUT)/$(FLOW_TOP).odb \
	  $(PNR_RUN) flow/eco.tcl > $(ECO_OUT)/setup/log.txt 2>&1
	$(FLOW_ENV_CORNERS) FLOW_ECO_PASS=hold FLOW_OUT_DIR=$(ECO_OUT) FLOW_ROUTE_DB=$(ECO_OUT)/setup/$(FLOW_TOP).odb \
	  $(PNR_RUN) flow/eco.tcl > $(ECO_OUT)/log.txt 2>&1

# The slow corner again, in a session of its own, after the hold repair
$(ECO_OUT)/slow/inputs.sha: $(ECO_OUT)/$(FLOW_TOP).odb FORCE
	$(call content_stamp,$< $(ECO_OUT)/after.spef $(FLOW_SDC_FILES) $(FLOW_SCRIPTS) flow/metrics.tcl flow/corner_timing.tcl $(PNR_HOOK),$(FLOW_LIBS_SLOW) $(FLOW_LEFS))

$(ECO_OUT)/slow/metrics.json: $(ECO_OUT)/slow/inputs.sha
	$(FLOW_ENV) FLOW_OUT_DIR=$(ECO_OUT)/slow FLOW_DB=$(ECO_OUT)/$(FLOW_TOP).odb \
	  FLOW_SPEF=$(ECO_OUT)/after.spef FLOW_CORNER=slow FLOW_STAGE=eco/slow \
	  $(PNR_RUN) flow/corner_timing.tcl > $(ECO_OUT)/slow/log.txt 2>&1

# Clock-net transitions and port registers at each corner, one session a
# corner. The stage stops on a clock pin above the grade's limit or a port
# register beyond its bound, so the final stage waits for all three.
corner_libs = $(FLOW_LIBS_$(if $(filter slow,$(1)),SLOW,$(if $(filter fast,$(1)),FAST,TYP)))

$(ECO_OUT)/%/clock_check.txt: $(ECO_OUT)/$(FLOW_TOP).odb flow/clock_transition.tcl flow/clock_slew.tcl \
  flow/port_skew_corner.tcl flow/port_skew.tcl
	mkdir -p $(@D)
	$(FLOW_ENV) FLOW_LIBS="$(call corner_libs,$*)" FLOW_OUT_DIR=$(@D) FLOW_DB=$< FLOW_SPEF=$(ECO_OUT)/after.spef \
	  FLOW_CORNER=$* $(PNR_RUN) flow/clock_transition.tcl > $(@D)/clock_transition_log.txt 2>&1
	$(FLOW_ENV) FLOW_LIBS="$(call corner_libs,$*)" FLOW_OUT_DIR=$(@D) FLOW_DB=$< FLOW_SPEF=$(ECO_OUT)/after.spef \
	  FLOW_CORNER=$* $(PNR_RUN) flow/port_skew_corner.tcl > $(@D)/port_skew_log.txt 2>&1
	grep -h '^clock transition\|^port skew:' $(@D)/clock_transition_log.txt $(@D)/port_skew_log.txt > $@

# -----------------------------------------------------------------------------
# Final database, parasitics, GDS and pictures
# -----------------------------------------------------------------------------

FINAL_OUT := $(FLOW_DIR)/final

final: $(FINAL_OUT)/$(FLOW_TOP).gds $(FINAL_OUT)/$(FLOW_TOP)_small.png $(FINAL_OUT)/$(FLOW_TOP)_units.png \
  $(FINAL_OUT)/fast/metrics.json

$(FINAL_OUT)/inputs.sha: $(ECO_OUT)/$(FLOW_TOP).odb $(ECO_GATE) FORCE
	$(call content_stamp,$< $(FLOW_SDC_FILES) $(FLOW_SCRIPTS) flow/metrics.tcl flow/final.tcl flow/strap_ends.tcl flow/routed_checks.tcl flow/slack_by_unit.tcl $(PNR_HOOK),$(FLOW_LIBS_SLOW) $(FLOW_LEFS))

# The slow corner alone, as in the eco stage
$(FINAL_OUT)/$(FLOW_TOP).odb: $(FINAL_OUT)/inputs.sha
	$(FLOW_ENV) FLOW_OUT_DIR=$(FINAL_OUT) FLOW_ROUTE_DB=$(ECO_OUT)/$(FLOW_TOP).odb \
	  $(PNR_RUN) flow/final.tcl > $(FINAL_OUT)/log.txt 2>&1
	$(call clock_report,$(FINAL_OUT)/$(FLOW_TOP).def,$(FINAL_OUT)/$(FLOW_TOP)_slow.spef,$(FINAL_OUT)/clock_tree.txt)

$(FINAL_OUT)/fast/inputs.sha: $(FINAL_OUT)/$(FLOW_TOP).odb FORCE
	$(call content_stamp,$< $(FINAL_OUT)/$(FLOW_TOP)_fast.spef $(FLOW_SDC_FILES) $(FLOW_SCRIPTS) flow/metrics.tcl flow/corner_timing.tcl $(PNR_HOOK),$(FLOW_LIBS_FAST) $(FLOW_LEFS))

$(FINAL_OUT)/fast/metrics.json: $(FINAL_OUT)/fast/inputs.sha
	$(FLOW_ENV) FLOW_LIBS="$(FLOW_LIBS_FAST)" FLOW_OUT_DIR=$(FINAL_OUT)/fast FLOW_DB=$(FINAL_OUT)/$(FLOW_TOP).odb \
	  FLOW_SPEF=$(FINAL_OUT)/$(FLOW_TOP)_fast.spef FLOW_CORNER=fast FLOW_STAGE=final/fast \
	  $(PNR_RUN) flow/corner_timing.tcl > $(FINAL_OUT)/fast/log.txt 2>&1

gds: $(FINAL_OUT)/$(FLOW_TOP).gds

$(FINAL_OUT)/$(FLOW_TOP).gds: $(FINAL_OUT)/$(FLOW_TOP).odb flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py --def $(FINAL_OUT)/$(FLOW_TOP).def --lyt $(FLOW_LYT) \
	  --lef $(FLOW_TECH_LEF) $(FLOW_LEFS) --gds $(FLOW_GDS) --allow-empty '$(FLOW_GDS_EMPTY)' \
	  --top $(FLOW_TOP) -o $@ > $(FINAL_OUT)/gds_log.txt 2>&1

# The README picture, small enough to commit, drawn large and averaged
# down so that the cells stay visible
$(FINAL_OUT)/$(FLOW_TOP)_small.png: $(FINAL_OUT)/$(FLOW_TOP).odb flow/image.tcl flow/image_shrink.py
	$(call stage_image,$(FINAL_OUT)/$(FLOW_TOP).def,$(FINAL_OUT)/$(FLOW_TOP).png)
	$(PYTHON_EXE) flow/image_shrink.py $(FINAL_OUT)/$(FLOW_TOP).png $@ --factor 3

# Placed cells coloured by unit, the README picture
$(FINAL_OUT)/$(FLOW_TOP)_units.png: $(FINAL_OUT)/$(FLOW_TOP).odb flow/unit_picture.py
	$(PYTHON_EXE) flow/unit_picture.py --def $(FINAL_OUT)/$(FLOW_TOP).def --lef $(FLOW_TECH_LEF) $(FLOW_LEFS) \
	  -o $@ --width 1000 --title "$(FLOW_TOP) final" > $(@:.png=.log) 2>&1

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

include flow/views.mk

# -----------------------------------------------------------------------------
# Checks of the placed design
# -----------------------------------------------------------------------------

flow-checks: $(PLACE_OUT)/$(FLOW_TOP).odb
	PLATFORM_DIR=$(PLATFORM_DIR) scripts/check_floorplan $(PLACE_OUT)/$(FLOW_TOP).def place $(FLOORPLAN_OUT)/scan_excluded.txt
	scripts/slvt_share $(PLACE_OUT)/$(FLOW_TOP).def

# -----------------------------------------------------------------------------
# Checks of the routed design
# -----------------------------------------------------------------------------

# Every check runs, and the target fails at the end if any of them failed.
routed-checks: $(FINAL_OUT)/$(FLOW_TOP).odb
	set -o pipefail; status=0; \
	PLATFORM_DIR=$(PLATFORM_DIR) scripts/clock_layers $(FINAL_OUT)/$(FLOW_TOP).def | tee $(FINAL_OUT)/clock_layers.txt || status=1; \
	scripts/reserved_tracks $(FINAL_OUT)/$(FLOW_TOP).def | tee $(FINAL_OUT)/reserved_tracks.txt || status=1; \
	SCAN_SIM="$(SIM_RUN)" PLATFORM_DIR=$(PLATFORM_DIR) scripts/scan_shift $(FINAL_OUT)/$(FLOW_TOP).v \
	  $(CTS_OUT)/scan_chains.txt --out $(FLOW_DIR)/scan_shift | tee $(FINAL_OUT)/scan_shift.txt || status=1; \
	scripts/slvt_share $(FINAL_OUT)/$(FLOW_TOP).v | tee $(FINAL_OUT)/slvt_share.txt || status=1; \
	$(FLOW_ENV) FLOW_LIBS_SLOW="$(FLOW_LIBS_SLOW)" FLOW_LIBS_TYP="$(FLOW_LIBS_TYP)" FLOW_LIBS_FAST="$(FLOW_LIBS_FAST)" \
	  CLOCK_TRANSITION_RUN="$(PNR_RUN)" scripts/clock_transition $(FINAL_OUT)/$(FLOW_TOP).odb \
	  $(FINAL_OUT)/$(FLOW_TOP)_slow.spef $(FINAL_OUT)/$(FLOW_TOP)_fast.spef $(FINAL_OUT)/clock_transition \
	  | tee $(FINAL_OUT)/clock_transition.txt || status=1; \
	exit $$status

FORCE:
