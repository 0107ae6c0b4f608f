# ----------------------------------------------------------------------------
# flow.mk : ORFS stages into build/flow, restarted by content hash
# ----------------------------------------------------------------------------

SHELL      := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_DIR  ?= build/flow
NUM_CORES ?= 8
ROUTE_CORES ?= 13
PLATFORM   = ihp-sg13g2
WORK       = $(abspath $(FLOW_DIR))
RESULTS    = $(WORK)/results/$(PLATFORM)/beauly_chip/base
LOGS       = $(WORK)/logs/$(PLATFORM)/beauly_chip/base
REPORTS    = $(WORK)/reports/$(PLATFORM)/beauly_chip/base
OBJECTS    = $(WORK)/objects/$(PLATFORM)/beauly_chip/base
STAMPS     = $(WORK)/stamps

# Overrides given on the command line reach ORFS and the stamps alike
OVERRIDES  = $(foreach name,RTL_DIR ADC_DIR SDC_FILE,$(if $($(name)),$(name)=$($(name))))
ORFS       = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
             WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) $(OVERRIDES)

.PHONY: synth floorplan place cts grt route eco route-end finish check-place check-floorplan check-floorplan-bad picture picture-final congestion \
        grt-placed units-map grid-tracks final clean FORCE

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# The synthesized database carries the macro LEFs, so the converter's LEF
# restarts the flow from synthesis.
SYNTH_INPUTS     = flow/config.mk flow/synth.mk $(sort $(wildcard $(or $(RTL_DIR),rtl)/*.sv)) \
                   $(wildcard constraints/*.sdc) $(wildcard $(or $(ADC_DIR),ip/beauly_adc)/*.lib) \
                   $(wildcard $(or $(ADC_DIR),ip/beauly_adc)/*.lef) $(SDC_FILE)
FLOORPLAN_INPUTS = flow/floorplan.mk flow/core_size.tcl flow/pad_ring.tcl flow/floorplan_hooks.tcl flow/rows.tcl \
                   flow/macros.tcl flow/macro_rows.tcl flow/units.tcl flow/scan_swap.tcl flow/tracks.tcl \
                   flow/fastroute.tcl flow/pdn.tcl flow/converter_straps.tcl
PLACE_INPUTS     = flow/place.mk flow/scan_stitch.tcl flow/post_detail_place.tcl flow/converter_registers.tcl \
                   flow/reset_tree.tcl
CTS_INPUTS       = flow/cts.mk flow/post_cts.tcl flow/macro_clock_pins.tcl
ROUTE_INPUTS     = flow/route.mk flow/pre_global_route.tcl flow/post_global_route.tcl flow/route_wires.tcl \
                   flow/timing_state.tcl
DROUTE_INPUTS    = flow/pre_detail_route.tcl flow/read_guides.tcl flow/route_wires.tcl
ECO_INPUTS       = flow/eco.tcl flow/drt_steps.tcl flow/timing_state.tcl flow/read_guides.tcl \
                   scripts/layout/extract.tcl
ROUTE_END_INPUTS = flow/route_end.tcl flow/drt_steps.tcl flow/read_guides.tcl
FINISH_INPUTS    = flow/route_finish.tcl flow/timing_state.tcl scripts/layout/rc_corners.tcl
FINAL_INPUTS     = flow/seal_fill.py flow/seal_fill.sh

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of its stage's inputs and of the stage before. It is
# rewritten only when that hash changes, so make's dates follow content.
define stamp
@mkdir -p $(STAMPS)
@cat $(2) | sha256sum > $(1).new
@echo '$(OVERRIDES)$(if $(3), $(3))' >> $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)) changed"; fi
endef

$(STAMPS)/synth.hash: FORCE
	$(call stamp,$@,$(SYNTH_INPUTS))

$(STAMPS)/floorplan.hash: $(STAMPS)/synth.hash FORCE
	$(call stamp,$@,$(FLOORPLAN_INPUTS) $<)

$(STAMPS)/place.hash: $(STAMPS)/floorplan.hash FORCE
	$(call stamp,$@,$(PLACE_INPUTS) $<)

$(STAMPS)/cts.hash: $(STAMPS)/place.hash FORCE
	$(call stamp,$@,$(CTS_INPUTS) $<)

$(STAMPS)/route.hash: $(STAMPS)/cts.hash FORCE
	$(call stamp,$@,$(ROUTE_INPUTS) $<)

$(STAMPS)/droute.hash: $(STAMPS)/route.hash FORCE
	$(call stamp,$@,$(DROUTE_INPUTS) $<)

# Every chunk of the route's end shares one stamp. The number of chunks is
# part of the later stamps only, so that raising it adds chunks and keeps
# those already routed.
$(STAMPS)/route_end.hash: $(STAMPS)/droute.hash FORCE
	$(call stamp,$@,$(ROUTE_END_INPUTS) $<)

$(STAMPS)/eco.hash: $(STAMPS)/route_end.hash FORCE
	$(call stamp,$@,$(ECO_INPUTS) $<,ROUTE_END_CHUNKS=$(ROUTE_END_CHUNKS))

$(STAMPS)/finish.hash: $(STAMPS)/eco.hash FORCE
	$(call stamp,$@,$(FINISH_INPUTS) $<,ROUTE_END_CHUNKS=$(ROUTE_END_CHUNKS) ROUTE_REPAIR=$(ROUTE_REPAIR))

$(STAMPS)/final.hash: $(STAMPS)/finish.hash FORCE
	$(call stamp,$@,$(FINAL_INPUTS) $<)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# The route's end runs in chunks of three router steps (flow/route_end.tcl);
# the number of chunks is that of the layout in the run records. With none,
# the next stage reads the route stage's database.
ROUTE_END_CHUNKS ?= 3
ROUTE_END_IDS    := $(shell seq 0 $$(( $(ROUTE_END_CHUNKS) - 1 )))
ROUTE_END_LAST   := $(if $(ROUTE_END_IDS),$(RESULTS)/5_5_route_end_$(lastword $(ROUTE_END_IDS)).odb,$(RESULTS)/5_2_route.odb)

# The repair stage on the route's end is run where ROUTE_REPAIR is 1
ROUTE_REPAIR     ?= 0
FINISH_FROM      := $(if $(filter 1,$(ROUTE_REPAIR)),$(RESULTS)/5_6_eco.odb,$(ROUTE_END_LAST))

synth:     $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place:     $(RESULTS)/3_place.odb
cts:       $(RESULTS)/4_cts.odb
grt:       $(RESULTS)/5_1_grt.odb
route:     $(RESULTS)/5_route.odb
route-end: $(ROUTE_END_LAST)
eco:       $(RESULTS)/5_6_eco.odb
finish:    $(RESULTS)/6_1_fill.odb
final:     $(RESULTS)/6_sealed.gds

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.hash
	rm -f $(RESULTS)/1_*
	$(ORFS) synth

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.hash | $(RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(STAMPS)/place.hash | $(RESULTS)/2_floorplan.odb
	$(ORFS) do-place

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.hash | $(RESULTS)/3_place.odb
	$(ORFS) do-cts

$(RESULTS)/5_1_grt.odb: $(STAMPS)/route.hash | $(RESULTS)/4_cts.odb
	rm -f $(REPORTS)/congestion_post_*.rpt
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_1_grt

# Detailed routing starts only on a global route without overflow. Its hook
# has a hash of its own, so that a change to it restarts detailed routing
# and not the global route.
$(RESULTS)/5_route.odb: $(STAMPS)/droute.hash $(RESULTS)/5_1_grt.odb
	flow/grt_gate.sh $(LOGS)/5_1_grt.log $(REPORTS)
	$(ORFS) NUM_CORES=$(ROUTE_CORES) PRE_DETAIL_ROUTE_TCL=$(abspath flow/pre_detail_route.tcl) \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Each chunk of the route's end reads the one before, so a run that stops
# keeps the chunks it saved.
define route_end_chunk
$(RESULTS)/5_5_route_end_$(1).odb: $(STAMPS)/route_end.hash $(2)
	$$(ORFS) NUM_CORES=$$(ROUTE_CORES) ROUTE_END_CHUNK=$(1) ROUTE_END_FROM=$(notdir $(3)) \
	  run RUN_SCRIPT=$$(abspath flow/route_end.tcl) RUN_LOG_NAME_STEM=5_5_route_end_$(1)
endef
$(foreach id,$(ROUTE_END_IDS),$(eval $(call route_end_chunk,$(id),$(if $(filter 0,$(id)),$(RESULTS)/5_route.odb,$(RESULTS)/5_5_route_end_$(shell expr $(id) - 1).odb),$(if $(filter 0,$(id)),$(RESULTS)/5_2_route.odb,$(RESULTS)/5_5_route_end_$(shell expr $(id) - 1).odb))))

# The last misses are repaired on the routed wires with extracted parasitics,
# and the nets changed are routed again (flow/eco.tcl).
$(RESULTS)/5_6_eco.odb: $(STAMPS)/eco.hash $(ROUTE_END_LAST)
	scripts/layout/extract.tcl $(ROUTE_END_LAST) $(RESULTS)/5_6_eco_spef
	$(ORFS) NUM_CORES=$(ROUTE_CORES) ECO_FROM=$(notdir $(ROUTE_END_LAST)) ECO_SPEF_DIR=$(RESULTS)/5_6_eco_spef \
	  run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_6_eco

# Fill, supply pins and routed timing, in place of the flow's fill stage
$(RESULTS)/6_1_fill.odb: $(STAMPS)/finish.hash $(FINISH_FROM)
	$(ORFS) NUM_CORES=$(ROUTE_CORES) FINISH_FROM=$(notdir $(FINISH_FROM)) run \
	  RUN_SCRIPT=$(abspath flow/route_finish.tcl) RUN_LOG_NAME_STEM=6_1_fill

# The flow's GDS holds cells and wires. Seal ring and fill are drawn into a
# copy of it, in the same top cell, by the project's own step.
# The converter's layout is the analog team's and is not in the kit, so its
# cell stays empty in the flow's GDS, as the SRAMs' bit-cell kits do.
GDS_ALLOW_EMPTY = beauly_adc|RM_IHPSG13_[0-9]P_BITKIT_16x2_.*

$(RESULTS)/6_sealed.gds: $(STAMPS)/final.hash | $(RESULTS)/6_1_fill.odb
	$(ORFS) do-6_final.sdc do-6_report elapsed
	$(ORFS) GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' do-gds
	flow/seal_fill.sh $(RESULTS)/6_final.gds $@

# ----------------------------------------------------------------------------
# Checks and picture
# ----------------------------------------------------------------------------
# Each sign-off mode's SDC is read afresh on the placed design
check-place: place
	@for mode in func shift; do \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/check_place.tcl) RUN_LOG_NAME_STEM=check_place_$$mode \
	    CHECK_SDC=$(CURDIR)/constraints/$$mode.sdc CHECK_MODE=$$mode || exit 1; \
	done

check-floorplan: place
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(RESULTS)/3_place.odb

# The bad floorplan must fail the check on every fault that it carries. Its
# routing layer fault is a setting, so it is given on the command line.
check-floorplan-bad: place
	$(ORFS) run RUN_SCRIPT=$(abspath tests/cases/floorplan/make_bad_floorplan.tcl) \
	  RUN_LOG_NAME_STEM=make_bad_floorplan BAD_ODB=$(RESULTS)/bad_floorplan.odb
	! $(ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_bad_floorplan \
	  CHECK_ODB=$(RESULTS)/bad_floorplan.odb MAX_ROUTING_LAYER=TopMetal2
	@for check in $$(cat tests/cases/floorplan/bad_floorplan.expected); do \
	  grep -q "^FAIL $$check " $(LOGS)/check_bad_floorplan.log || { echo "missed fault: $$check"; exit 1; }; \
	done
	@echo "check-floorplan-bad: every fault was found"

picture: place
	$(ORFS) 3_place.odb.def $(OBJECTS)/klayout.lyt
	$(PYTHON_EXE) flow/picture.py $(RESULTS)/3_place.odb.def $(OBJECTS)/klayout.lyt \
	  $(FLOW_HOME)/platforms/$(PLATFORM)/sg13g2.lyp $(RESULTS)/3_place.png

picture-final: final
	$(ORFS) $(OBJECTS)/klayout.lyt
	$(PYTHON_EXE) flow/picture.py $(RESULTS)/6_sealed.gds $(OBJECTS)/klayout.lyt \
	  $(FLOW_HOME)/platforms/$(PLATFORM)/sg13g2.lyp $(RESULTS)/6_sealed.png
	$(PYTHON_EXE) flow/picture.py $(RESULTS)/6_sealed.gds $(OBJECTS)/klayout.lyt \
	  $(FLOW_HOME)/platforms/$(PLATFORM)/sg13g2.lyp $(RESULTS)/6_sealed_small.png 500

congestion: place
	openroad -python -no_init flow/congestion.py $(RESULTS)/3_place.odb $(RESULTS)/3_place_rudy.png

# Tree and global route of the placed design, judged before the flow's
# repair; the overflow is in the log and congestion_placed.rpt
GRT_ITERATIONS ?= 30
grt-placed: place
	$(ORFS) run RUN_SCRIPT=$(abspath flow/global_route_placed.tcl) RUN_LOG_NAME_STEM=5_1_grt_placed \
	  GRT_ITERATIONS=$(GRT_ITERATIONS)

units-map: place
	FLOW_TCL=$(abspath flow) MAP_ODB=$(RESULTS)/3_place.odb MAP_PPM=$(RESULTS)/3_place_units.ppm \
	  openroad -no_init -exit -threads 1 flow/unit_map.tcl
	convert $(RESULTS)/3_place_units.ppm -filter point -resize 900x900 $(RESULTS)/3_place_units.png

grid-tracks: place
	scripts/layout/grid_tracks.tcl $(RESULTS)/2_floorplan.odb

clean:
	rm -rf $(WORK)

FORCE:
