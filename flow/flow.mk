# Lane partition flow targets

FLOW_HOME ?= /opt/orfs/flow
LANE_PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LANE_BUILD := $(abspath build/lane)
LANE_DIGEST := $(LANE_BUILD)/digest
LANE_OPENROAD := openroad -threads 8 -no_splash -exit

.PHONY: lane lane-synth lane-floorplan lane-pdn lane-scan lane-place lane-timing lane-early lane-image lane-clean FORCE
.PHONY: lane-cts lane-route lane-eco lane-final lane-views lane-route-image

lane: lane-place lane-timing

# Synthesis in OpenROAD-flow-scripts
# The platform overwrites DONT_USE_CELLS, so the list goes on the command line; DFFHQx4 has no scan twin.
LANE_CONFIG := flow/lane/config.mk
LANE_RTL := $(shell jq -r '.files[]' designs/are_lane.json)
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
LANE_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(LANE_CONFIG)) \
  WORK_HOME=$(LANE_BUILD) \
  RESULTS_DIR=$(LANE_BUILD)/synth \
  LOG_DIR=$(LANE_BUILD)/logs \
  REPORTS_DIR=$(LANE_BUILD)/reports \
  OBJECTS_DIR=$(LANE_BUILD)/objects \
  DONT_USE_CELLS='$(LANE_DONT_USE)' \
  SIGNOFF_MODE=func
LANE_NETLIST := $(LANE_BUILD)/synth/1_2_yosys.v

# Slow-corner views of the Vts that synthesis uses, and the sum macro
LANE_VT := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' $(LANE_CONFIG))
LANE_VT_TAG = $(patsubst %VT,%,$(1))
LANE_LIB_DIR := $(LANE_PLATFORM_DIR)/lib/NLDM
LANE_LIBS := $(foreach vt,$(LANE_VT), \
  $(LANE_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LANE_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LANE_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LANE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LANE_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(LANE_LIB_DIR)/fakeregfile_128x64.lib
LANE_LEFS := $(LANE_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(LANE_VT),$(LANE_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call LANE_VT_TAG,$(vt))_1x_220121a.lef) \
  $(LANE_PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# Fast- and typical-corner views of the same cells
lane_corner_libs = $(foreach vt,$(LANE_VT), \
  $(LANE_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LANE_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LANE_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LANE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LANE_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(LANE_LIB_DIR)/fakeregfile_128x64.lib
LANE_FAST_LIBS := $(call lane_corner_libs,FF)
LANE_TYPICAL_LIBS := $(call lane_corner_libs,TT)

# Cell layouts of the same Vts
LANE_GDS := $(foreach vt,$(LANE_VT),$(LANE_PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call LANE_VT_TAG,$(vt))_220121a.gds)

# Environment of the project's own stages
LANE_STAGE_ENV := env \
  DESIGN_NAME=are_lane \
  PLATFORM_DIR=$(LANE_PLATFORM_DIR) \
  LEVEL_DIR=$(abspath flow/lane) \
  COMMON_DIR=$(abspath flow/common) \
  BUILD_DIR=$(LANE_BUILD) \
  NETLIST=$(LANE_NETLIST) \
  SDC_FILE=$(abspath sdc/are_lane.sdc) \
  SIGNOFF_MODE=func \
  LEF_FILES='$(LANE_LEFS)' \
  LIB_FILES='$(LANE_LIBS)'

# Stages from the clock tree on load the slow and fast corners, and repair with the synthesis cell list
LANE_ROUTE_ENV := $(LANE_STAGE_ENV) \
  FAST_LIB_FILES='$(LANE_FAST_LIBS)' \
  DONT_USE_CELLS='$(LANE_DONT_USE)'

# Stage input digests
# A digest is rewritten only when the content of its stage's inputs changes, and it holds the digest of the stage
# before, so make re-runs a stage, and the stages after it, only after a change of content.
# Synthesis reads only the RTL files that the design description names, so its bench runs rebuild nothing.
define lane_digest
$(LANE_DIGEST)/$(1).sha256: FORCE $(filter $(LANE_DIGEST)/%,$(3))
	@mkdir -p $$(@D)
	@{ printf '%s\n' '$(subst ','\'',$(2))'; sha256sum $(3); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "lane: $(1) inputs changed"; fi
endef

LANE_COMMON := flow/common/open.tcl flow/lane/settings.tcl
$(eval $(call lane_digest,synth,$(LANE_ORFS) $(LANE_VT),$(LANE_RTL) $(LANE_CONFIG) sdc/are_lane.sdc))
$(eval $(call lane_digest,floorplan,$(LANE_STAGE_ENV),$(LANE_DIGEST)/synth.sha256 $(LANE_COMMON) flow/common/floorplan.tcl flow/lane/floorplan.tcl sdc/are_lane.sdc))
$(eval $(call lane_digest,pdn,$(LANE_STAGE_ENV),$(LANE_DIGEST)/floorplan.sha256 $(LANE_COMMON) flow/common/pdn.tcl flow/common/supply_pads.tcl flow/lane/pdn.tcl))
$(eval $(call lane_digest,scan,$(LANE_STAGE_ENV),$(LANE_DIGEST)/pdn.sha256 $(LANE_COMMON) flow/common/scan.tcl))
$(eval $(call lane_digest,place,$(LANE_STAGE_ENV),$(LANE_DIGEST)/scan.sha256 $(LANE_COMMON) flow/common/place.tcl flow/lane/place.tcl sdc/are_lane.sdc))
$(eval $(call lane_digest,cts,$(LANE_ROUTE_ENV),$(LANE_DIGEST)/place.sha256 $(LANE_COMMON) flow/common/corners.tcl flow/common/cts.tcl flow/lane/cts.tcl sdc/are_lane.sdc))
$(eval $(call lane_digest,route,$(LANE_ROUTE_ENV),$(LANE_DIGEST)/cts.sha256 $(LANE_COMMON) flow/common/corners.tcl flow/common/route.tcl flow/lane/cts.tcl flow/lane/route.tcl))
$(eval $(call lane_digest,eco,$(LANE_ROUTE_ENV),$(LANE_DIGEST)/route.sha256 $(LANE_COMMON) flow/common/corners.tcl flow/common/eco.tcl flow/lane/cts.tcl flow/lane/route.tcl flow/lane/eco.tcl))
$(eval $(call lane_digest,final,$(LANE_ROUTE_ENV) $(LANE_TYPICAL_LIBS) $(LANE_GDS),$(LANE_DIGEST)/eco.sha256 $(LANE_COMMON) flow/common/final.tcl flow/lane/eco.tcl))
$(eval $(call lane_digest,views,$(LANE_ROUTE_ENV) $(LANE_TYPICAL_LIBS),$(LANE_DIGEST)/final.sha256 flow/common/views.tcl sdc/are_lane.sdc))
$(eval $(call lane_digest,timing,$(LANE_STAGE_ENV),$(LANE_DIGEST)/place.sha256 $(LANE_COMMON) flow/common/report.tcl sdc/are_lane.sdc))

# Synthesis
lane-synth: $(LANE_NETLIST)
$(LANE_NETLIST): $(LANE_DIGEST)/synth.sha256
	@echo "lane: synthesis"
	$(LANE_ORFS) clean_synth
	$(LANE_ORFS) synth

# Floorplan, power grid, scan swap and placement
lane-floorplan: $(LANE_BUILD)/2_floorplan.odb
$(LANE_BUILD)/2_floorplan.odb: $(LANE_DIGEST)/floorplan.sha256 $(LANE_NETLIST)
	@echo "lane: floorplan"
	@mkdir -p $(LANE_BUILD)/logs
	$(LANE_STAGE_ENV) $(LANE_OPENROAD) -log $(LANE_BUILD)/logs/2_floorplan.log flow/common/floorplan.tcl

lane-pdn: $(LANE_BUILD)/2_pdn.odb
$(LANE_BUILD)/2_pdn.odb: $(LANE_DIGEST)/pdn.sha256 $(LANE_BUILD)/2_floorplan.odb
	@echo "lane: power grid"
	@mkdir -p $(LANE_BUILD)/logs
	$(LANE_STAGE_ENV) $(LANE_OPENROAD) -log $(LANE_BUILD)/logs/2_pdn.log flow/common/pdn.tcl

lane-scan: $(LANE_BUILD)/2_scan.odb
$(LANE_BUILD)/2_scan.odb: $(LANE_DIGEST)/scan.sha256 $(LANE_BUILD)/2_pdn.odb
	@echo "lane: scan flop swap"
	@mkdir -p $(LANE_BUILD)/logs
	$(LANE_STAGE_ENV) $(LANE_OPENROAD) -log $(LANE_BUILD)/logs/2_scan.log flow/common/scan.tcl

lane-place: $(LANE_BUILD)/3_place.odb
$(LANE_BUILD)/3_place.odb: $(LANE_DIGEST)/place.sha256 $(LANE_BUILD)/2_scan.odb
	@echo "lane: placement"
	@mkdir -p $(LANE_BUILD)/logs
	$(LANE_STAGE_ENV) $(LANE_OPENROAD) -log $(LANE_BUILD)/logs/3_place.log flow/common/place.tcl

# Placed timing in the functional and BIST modes
lane-timing: $(LANE_BUILD)/reports/3_place_timing.txt
$(LANE_BUILD)/reports/3_place_timing.txt: $(LANE_DIGEST)/timing.sha256 $(LANE_BUILD)/3_place.odb
	@echo "lane: placed timing"
	$(LANE_STAGE_ENV) STAGE=3_place SIGNOFF_MODE=func $(LANE_OPENROAD) -log $(LANE_BUILD)/reports/3_place_timing_func.txt flow/common/report.tcl
	$(LANE_STAGE_ENV) STAGE=3_place SIGNOFF_MODE=mbist $(LANE_OPENROAD) -log $(LANE_BUILD)/reports/3_place_timing_mbist.txt flow/common/report.tcl
	cat $(LANE_BUILD)/reports/3_place_timing_func.txt $(LANE_BUILD)/reports/3_place_timing_mbist.txt > $@

# Constraints and taps on the placed lane
lane-early: $(LANE_BUILD)/3_place.odb
	signoff run signoff/are_lane.toml --early $(LANE_BUILD)/3_place.odb

# Picture of the placed lane
lane-image: runs/are_lane_place.png
runs/are_lane_place.png: $(LANE_BUILD)/3_place.odb flow/common/image.py
	@mkdir -p $(@D)
	$(LANE_STAGE_ENV) STAGE=3_place $(LANE_OPENROAD) flow/common/write_def.tcl
	klayout -zz -r flow/common/image.py -rd def_file=$(LANE_BUILD)/3_place.def -rd lefs='$(LANE_LEFS)' -rd width=900 -rd height=500 -rd out=$@

lane-clean:
	rm -rf $(LANE_BUILD)

# Clock tree, with setup and hold repair at both corners
lane-cts: $(LANE_BUILD)/4_cts.odb
$(LANE_BUILD)/4_cts.odb: $(LANE_DIGEST)/cts.sha256 $(LANE_BUILD)/3_place.odb
	@echo "lane: clock tree"
	$(LANE_ROUTE_ENV) $(LANE_OPENROAD) -log $(LANE_BUILD)/logs/4_cts.log flow/common/cts.tcl

# Global and detailed routing
lane-route: $(LANE_BUILD)/5_route.odb
$(LANE_BUILD)/5_route.odb: $(LANE_DIGEST)/route.sha256 $(LANE_BUILD)/4_cts.odb
	@echo "lane: routing"
	$(LANE_ROUTE_ENV) $(LANE_OPENROAD) -log $(LANE_BUILD)/logs/5_route.log flow/common/route.tcl

# Repair of what extracted timing finds, then fill
lane-eco: $(LANE_BUILD)/6_eco.odb
$(LANE_BUILD)/6_eco.odb: $(LANE_DIGEST)/eco.sha256 $(LANE_BUILD)/5_route.odb
	@echo "lane: ECO on the routed lane"
	$(LANE_ROUTE_ENV) $(LANE_OPENROAD) -log $(LANE_BUILD)/logs/6_eco.log flow/common/eco.tcl

# Final database, DEF, netlist, parasitics and GDS
# The KLayout technology names its LEFs relative to the DEF's folder, so it is written beside the DEF.
# KLayout's DEF reader joins a wire whose last segment is shorter than half its width and drops the wire's end
# extension, which leaves a sliver of the router's wire out of the GDS. The streamed copy of the DEF ends such a wire
# at the point before, whose extension covers the same metal.
lane-final: $(LANE_BUILD)/final.gds
$(LANE_BUILD)/final.odb: $(LANE_DIGEST)/final.sha256 $(LANE_BUILD)/6_eco.odb
	@echo "lane: final views"
	$(LANE_ROUTE_ENV) TYPICAL_LIB_FILES='$(LANE_TYPICAL_LIBS)' $(LANE_OPENROAD) -log $(LANE_BUILD)/logs/6_final.log flow/common/final.tcl
$(LANE_BUILD)/final.gds: $(LANE_BUILD)/final.odb
	@echo "lane: GDS"
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LANE_PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(LANE_BUILD)/klayout.lyt --lef-files $(LANE_LEFS) --reference-dir $(LANE_BUILD)
	perl -0777 -pe 's/\( (\d+) \* \)(\s+)\( (\d+) \* 0 \)/abs($$1 - $$3) < 9 ? "( $$1 * )" : $$&/ge; \
	  s/\( \* (\d+) \)(\s+)\( \* (\d+) 0 \)/abs($$1 - $$3) < 9 ? "( * $$1 )" : $$&/ge' \
	  $(LANE_BUILD)/final.def > $(LANE_BUILD)/final_stream.def
	GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=are_lane -rd in_def=$(LANE_BUILD)/final_stream.def \
	  -rd in_files='$(LANE_GDS)' -rd seal_file= -rd out_file=$(LANE_BUILD)/final_stream.gds -rd tech_file=$(LANE_BUILD)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(LANE_BUILD)/logs/6_gds.log 2>&1 || \
	  { tail -20 $(LANE_BUILD)/logs/6_gds.log; exit 1; }
	mv $(LANE_BUILD)/final_stream.gds $@

# Views for the top: abstract and one timing model a corner, each corner in a session of its own
LANE_VIEWS := $(LANE_BUILD)/views
LANE_VIEW_ENV = $(LANE_STAGE_ENV) LANE_VIEW=1 VIEWS_DIR=$(LANE_VIEWS) VIEW_CORNER=$(1) VIEW_LIB_FILES='$(2)'
lane-views: $(LANE_VIEWS)/are_lane.lef
$(LANE_VIEWS)/are_lane.lef: $(LANE_DIGEST)/views.sha256 $(LANE_BUILD)/final.gds
	@echo "lane: views for the top"
	@mkdir -p $(LANE_VIEWS)
	$(call LANE_VIEW_ENV,slow,$(LANE_LIBS)) $(LANE_OPENROAD) -log $(LANE_BUILD)/logs/7_view_slow.log flow/common/views.tcl
	$(call LANE_VIEW_ENV,typical,$(LANE_TYPICAL_LIBS)) $(LANE_OPENROAD) -log $(LANE_BUILD)/logs/7_view_typical.log flow/common/views.tcl
	$(call LANE_VIEW_ENV,fast,$(LANE_FAST_LIBS)) $(LANE_OPENROAD) -log $(LANE_BUILD)/logs/7_view_fast.log flow/common/views.tcl

# Picture of the routed lane
lane-route-image: runs/are_lane_route.png
runs/are_lane_route.png: $(LANE_BUILD)/final.odb flow/common/image.py
	klayout -zz -r flow/common/image.py -rd def_file=$(LANE_BUILD)/final.def -rd lefs='$(LANE_LEFS)' -rd width=900 -rd height=500 -rd out=$@
