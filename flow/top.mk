# Top level flow targets

TOP_BUILD ?= $(CURDIR)/build/top

# Lane views: the lane flow's final ones, or else those written from the placed lane
# CI builds the lane only through placement, so its early sign-off of the top reads the placed lane's views.
TOP_PLACED_LANE_VIEWS ?= $(TOP_BUILD)/lane_views
TOP_LANE_VIEWS ?= $(if $(wildcard $(LANE_VIEWS)/are_lane.lef),$(LANE_VIEWS),$(TOP_PLACED_LANE_VIEWS))
TOP_LANE_GDS ?= $(LANE_BUILD)/final.gds
TOP_ORFS_WORK = $(TOP_BUILD)/orfs
TOP_ORFS_RESULTS = $(TOP_ORFS_WORK)/results/asap7/are_top/base
TOP_PLATFORM = $(FLOW_HOME)/platforms/asap7
TOP_OPENROAD = openroad -threads 4 -no_init -exit
# Detailed routing is most of the top's run and scales with threads; the count stays pinned so runs repeat. The top
# routes while nothing else of size runs, so its routing stages take 12 of the machine's 15 cores.
TOP_ROUTE_OPENROAD = openroad -threads 12 -no_init -exit
TOP_LIB_DIR = $(TOP_PLATFORM)/lib/NLDM

# Views read by the top's stages
TOP_VTS = L R SL
TOP_LEF_FILES = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(TOP_VTS),$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TOP_PLATFORM)/lef/fakeram_256x128.lef $(TOP_PLATFORM)/lef/fakeram7_256x32.lef \
  $(TOP_LANE_VIEWS)/are_lane.lef
TOP_CELL_LIBS = $(foreach vt,LVT RVT SLVT, \
  $(TOP_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz $(TOP_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
TOP_MACRO_LIBS = $(TOP_LIB_DIR)/fakeram_256x128.lib $(TOP_LIB_DIR)/fakeram7_256x32.lib
TOP_SLOW_LIB_FILES = $(call TOP_CELL_LIBS,SS) $(TOP_MACRO_LIBS) $(TOP_LANE_VIEWS)/are_lane_slow.lib
TOP_TYPICAL_LIB_FILES = $(call TOP_CELL_LIBS,TT) $(TOP_MACRO_LIBS) $(TOP_LANE_VIEWS)/are_lane_typical.lib
TOP_FAST_LIB_FILES = $(call TOP_CELL_LIBS,FF) $(TOP_MACRO_LIBS) $(TOP_LANE_VIEWS)/are_lane_fast.lib
TOP_CELL_GDS = $(foreach vt,$(TOP_VTS),$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Environment of the project's stage scripts
TOP_STAGE_ENV = COMMON_DIR=$(CURDIR)/flow/common LEVEL_DIR=$(CURDIR)/flow/top BUILD_DIR=$(TOP_BUILD) \
  DESIGN_NAME=are_top PLATFORM_DIR=$(TOP_PLATFORM) SDC_FILE=$(CURDIR)/sdc/are_top.sdc SIGNOFF_MODE=flow \
  LEF_FILES="$(strip $(TOP_LEF_FILES))" LIB_FILES="$(strip $(TOP_SLOW_LIB_FILES))" LANE_VIEWS=$(TOP_LANE_VIEWS)

# Stages from the clock tree on load the slow and fast corners, and repair with the synthesis cell list
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_ROUTE_ENV = $(TOP_STAGE_ENV) FAST_LIB_FILES="$(strip $(TOP_FAST_LIB_FILES))" DONT_USE_CELLS="$(TOP_DONT_USE)"

# Stage input digests
# A digest is rewritten only when the content of its stage's inputs changes, and it holds the digest of the stage
# before, so make re-runs a stage, and the stages after it, only after a change of content. The digest is compared
# while make expands its recipe, so a dry run (make -n) compares contents too and lists only the stages that would
# run. The shell function ignores a failure, so an input that cannot be read comes back as a command that fails.
TOP_DIGEST = $(TOP_BUILD)/digest
define top_digest
$(TOP_DIGEST)/$(1).sha256: FORCE $(filter $(TOP_DIGEST)/%,$(3))
	+@$$(shell mkdir -p $$(@D) && { printf '%s\n' '$(subst ','\'',$(2))'; sha256sum $(3); } > $$@.new && \
	  { cmp -s $$@.new $$@ && rm $$@.new || { mv $$@.new $$@; echo 'echo "top: $(1) inputs changed"'; }; } || \
	  { rm -f $$@.new; echo 'echo "top: $(1) inputs unreadable" >&2; exit 1'; })
endef

# Synthesis reads only the RTL files that the design description names, so a change to the bench settings
# rebuilds nothing.
TOP_DESIGN_FILE := $(firstword $(wildcard design.json designs/are_top.json))
TOP_RTL := $(if $(TOP_DESIGN_FILE),$(filter rtl/%,$(shell jq -r '.files[]' $(TOP_DESIGN_FILE))),$(wildcard rtl/*.sv))
$(eval $(call top_digest,synth,-C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(TOP_ORFS_WORK) \
  NUM_CORES=4 DONT_USE_CELLS=$(TOP_DONT_USE),$(TOP_RTL) flow/top/config.mk sdc/are_top.sdc))

# Floorplan to GDS, each lane view with the first stage that reads it
TOP_COMMON := flow/common/open.tcl flow/top/settings.tcl
$(eval $(call top_digest,floorplan,$(TOP_STAGE_ENV) NETLIST=$(TOP_BUILD)/synth.v $(TOP_OPENROAD),$(TOP_DIGEST)/synth.sha256 \
  $(TOP_COMMON) flow/top/floorplan_stage.tcl flow/top/floorplan.tcl sdc/are_top.sdc \
  $(TOP_LANE_VIEWS)/are_lane.lef $(TOP_LANE_VIEWS)/are_lane_slow.lib))
$(eval $(call top_digest,pdn,$(TOP_STAGE_ENV) $(TOP_OPENROAD),$(TOP_DIGEST)/floorplan.sha256 $(TOP_COMMON) \
  flow/top/pdn_stage.tcl flow/common/supply_pads.tcl flow/top/pdn.tcl flow/top/bumps.tcl sdc/are_top.sdc))
$(eval $(call top_digest,scan,$(TOP_STAGE_ENV) $(TOP_OPENROAD),$(TOP_DIGEST)/pdn.sha256 $(TOP_COMMON) \
  flow/top/scan.tcl sdc/are_top.sdc))
$(eval $(call top_digest,place,$(TOP_STAGE_ENV) $(TOP_OPENROAD),$(TOP_DIGEST)/scan.sha256 $(TOP_COMMON) \
  flow/top/place_stage.tcl flow/top/place.tcl sdc/are_top.sdc))
$(eval $(call top_digest,cts,$(TOP_ROUTE_ENV) $(TOP_OPENROAD),$(TOP_DIGEST)/place.sha256 $(TOP_COMMON) \
  flow/common/corners.tcl flow/common/cts.tcl flow/top/cts.tcl sdc/are_top.sdc $(TOP_LANE_VIEWS)/are_lane_fast.lib))
$(eval $(call top_digest,groute,$(TOP_ROUTE_ENV) $(TOP_OPENROAD),$(TOP_DIGEST)/cts.sha256 $(TOP_COMMON) \
  flow/common/corners.tcl flow/top/groute_stage.tcl flow/top/cts.tcl flow/top/route.tcl sdc/are_top.sdc))
$(eval $(call top_digest,route_repair,$(TOP_ROUTE_ENV) $(TOP_OPENROAD),$(TOP_DIGEST)/groute.sha256 $(TOP_COMMON) \
  flow/common/corners.tcl flow/top/route_repair.tcl flow/top/cts.tcl flow/top/route.tcl sdc/are_top.sdc))
$(eval $(call top_digest,route,$(TOP_ROUTE_ENV) ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) $(TOP_ROUTE_OPENROAD), \
  $(TOP_DIGEST)/route_repair.sha256 $(TOP_COMMON) flow/common/corners.tcl flow/top/route_stage.tcl flow/top/cts.tcl \
  flow/top/route.tcl sdc/are_top.sdc))
# ECO passes on the routed database, 1 to 3 (make's TOP_ECO_PASSES). With two, the first pass writes
# 6_eco_pass1.odb, and the second, in a session of its own, repairs on its extraction and writes 6_eco.odb. With
# three, the second pass's database is kept as 6_eco_pass2.odb, and a third pass (flow/top/eco_detour_stage.tcl)
# routes its detoured nets and the nets that its repair changes anew and writes 6_eco.odb.
TOP_ECO_PASSES ?= 1
ifeq ($(filter 1 2 3,$(TOP_ECO_PASSES)),)
$(error TOP_ECO_PASSES is 1, 2 or 3, not '$(TOP_ECO_PASSES)')
endif
ifneq ($(filter 20 30,$(TOP_ECO_PASSES)$(TOP_ECO_REPAIR)),)
$(error a second or third ECO pass (TOP_ECO_PASSES=$(TOP_ECO_PASSES)) needs the repair (TOP_ECO_REPAIR=1))
endif
TOP_ECO_FIRST := $(if $(filter 2 3,$(TOP_ECO_PASSES)),6_eco_pass1,6_eco)
TOP_ECO_LAST_DIGEST := $(word $(TOP_ECO_PASSES),eco eco2 eco3)
TOP_ECO_ENV = $(TOP_ROUTE_ENV) $(if $(TOP_ECO_REPAIR),ECO_REPAIR=$(TOP_ECO_REPAIR)) \
  $(if $(TOP_ROUTE_ITERATIONS),ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS))
TOP_ECO_FILES := $(TOP_COMMON) flow/common/corners.tcl flow/top/eco_stage.tcl flow/top/cts.tcl flow/top/route.tcl \
  flow/top/eco.tcl sdc/are_top.sdc
TOP_ECO3_FILES := $(TOP_COMMON) flow/common/corners.tcl flow/top/eco_detour_stage.tcl flow/top/cts.tcl \
  flow/top/route.tcl flow/top/eco.tcl sdc/are_top.sdc
TOP_ECO1_SETTINGS := ECO_INPUT=5_route ECO_STAGE=$(TOP_ECO_FIRST) ECO_MARKERS=5_route_drc.rpt
TOP_ECO2_SETTINGS := ECO_INPUT=6_eco_pass1 ECO_STAGE=6_eco ECO_MARKERS=6_eco_pass1_drc.rpt ECO_EDGE_OBSTRUCTIONS=1 \
  ECO_CLOCK_DETOURS=1
TOP_ECO3_SETTINGS := ECO_INPUT=6_eco_pass2 ECO_OUTPUT=6_eco ECO_STAGE=6_eco3 ECO_MARKERS=6_eco_drc.rpt
$(eval $(call top_digest,eco,$(TOP_ROUTE_ENV) ECO_REPAIR=$(TOP_ECO_REPAIR) ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) \
  $(TOP_ECO1_SETTINGS) $(TOP_ROUTE_OPENROAD),$(TOP_DIGEST)/route.sha256 $(TOP_ECO_FILES)))
$(eval $(call top_digest,eco2,$(TOP_ROUTE_ENV) ECO_REPAIR=$(TOP_ECO_REPAIR) ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) \
  $(TOP_ECO2_SETTINGS) $(TOP_ROUTE_OPENROAD),$(TOP_DIGEST)/eco.sha256 $(TOP_ECO_FILES)))
$(eval $(call top_digest,eco3,$(TOP_ROUTE_ENV) ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) \
  $(TOP_ECO3_SETTINGS) $(TOP_ROUTE_OPENROAD),$(TOP_DIGEST)/eco2.sha256 $(TOP_ECO3_FILES)))
$(eval $(call top_digest,final,$(TOP_ROUTE_ENV) TYPICAL_LIB_FILES=$(TOP_TYPICAL_LIB_FILES) $(TOP_OPENROAD), \
  $(TOP_DIGEST)/$(TOP_ECO_LAST_DIGEST).sha256 $(TOP_COMMON) flow/common/final.tcl flow/top/eco.tcl \
  $(TOP_LANE_VIEWS)/are_lane_typical.lib))
$(eval $(call top_digest,gds,$(FLOW_HOME) $(TOP_LEF_FILES) $(TOP_CELL_GDS) $(TOP_LANE_GDS), \
  $(TOP_DIGEST)/final.sha256 $(TOP_LANE_GDS)))

.PHONY: top-synth top-floorplan

# Synthesis in ORFS
# DFFHQx4 has no scan twin, and the platform sets DONT_USE_CELLS itself, so the list is given on the command line.
# yosys-slang leaves a generate loop's genvar of the lane as a parameter on each black box instance, which the
# netlist readers refuse; the lane has no parameters, so the override is dropped.
top-synth: $(TOP_BUILD)/synth.v
$(TOP_BUILD)/synth.v: $(TOP_DIGEST)/synth.sha256
	mkdir -p $(TOP_BUILD)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(TOP_ORFS_WORK) NUM_CORES=4 \
	  "DONT_USE_CELLS=$(TOP_DONT_USE)" $(TOP_ORFS_RESULTS)/1_2_yosys.v
	perl -0pe 's/\bare_lane #\((?:\s*\.\w+\([^()]*\),?)*\s*\)/are_lane/g' $(TOP_ORFS_RESULTS)/1_2_yosys.v > $@

# Floorplan: the L outline, lanes, macros, pins, taps
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/synth.v $(TOP_DIGEST)/floorplan.sha256
	set -o pipefail; $(TOP_STAGE_ENV) NETLIST=$< $(TOP_OPENROAD) flow/top/floorplan_stage.tcl 2>&1 | tee $(TOP_BUILD)/2_floorplan.log

# Lane views for the top
# Until the lane flow writes its own, an abstract and a timing model per corner come from a copy of its placed
# database, each corner in a session of its own, from the lane's constraints without their driving cell. The lane's
# database is only read here, never made, so this target leaves the lane's build to its own flow.
LANE_PLACED_DB ?= $(CURDIR)/build/lane/3_place.odb
TOP_LANE_VIEW = LANE_CORNER=$(1) LANE_VIEWS=$(TOP_PLACED_LANE_VIEWS) LANE_DB=$(TOP_PLACED_LANE_VIEWS)/are_lane_place.odb \
  SIGNOFF_MODE=func PLATFORM_DIR=$(TOP_PLATFORM) \
  LIB_FILES="$(strip $(call TOP_CELL_LIBS,$(2)) $(TOP_LIB_DIR)/fakeregfile_128x64.lib)" \
  $(TOP_OPENROAD) -log $(TOP_PLACED_LANE_VIEWS)/$(1).log flow/top/lane_views.tcl
.PHONY: top-lane-views
top-lane-views:
	test -f $(LANE_PLACED_DB)
	mkdir -p $(TOP_PLACED_LANE_VIEWS)
	cp -p $(LANE_PLACED_DB) $(TOP_PLACED_LANE_VIEWS)/are_lane_place.odb
	grep -v set_driving_cell sdc/are_lane.sdc > $(TOP_PLACED_LANE_VIEWS)/are_lane_view.sdc
	$(call TOP_LANE_VIEW,slow,SS)
	$(call TOP_LANE_VIEW,typical,TT)
	$(call TOP_LANE_VIEW,fast,FF)

# Power grid
.PHONY: top-pdn
top-pdn: $(TOP_BUILD)/2_pdn.odb
$(TOP_BUILD)/2_pdn.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_DIGEST)/pdn.sha256
	set -o pipefail; $(TOP_STAGE_ENV) $(TOP_OPENROAD) flow/top/pdn_stage.tcl 2>&1 | tee $(TOP_BUILD)/2_pdn.log

# Grid-only IR drop at the floorplan
.PHONY: top-ir
top-ir:
	test -f $(TOP_BUILD)/2_pdn.odb
	set -o pipefail; $(TOP_STAGE_ENV) $(TOP_OPENROAD) flow/top/ir.tcl 2>&1 | tee $(TOP_BUILD)/ir.log

# Scan flop swap
.PHONY: top-scan top-place top-timing
top-scan: $(TOP_BUILD)/2_scan.odb
$(TOP_BUILD)/2_scan.odb: $(TOP_BUILD)/2_pdn.odb $(TOP_DIGEST)/scan.sha256
	set -o pipefail; $(TOP_STAGE_ENV) $(TOP_OPENROAD) flow/top/scan.tcl 2>&1 | tee $(TOP_BUILD)/2_scan.log

# Placement, chain stitching and repair
top-place: $(TOP_BUILD)/3_place.odb
$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_scan.odb $(TOP_DIGEST)/place.sha256
	set -o pipefail; $(TOP_STAGE_ENV) $(TOP_OPENROAD) flow/top/place_stage.tcl 2>&1 | tee $(TOP_BUILD)/3_place.log

# Placed timing at the slow corner in the functional and BIST modes
# The reports, the picture, the IR run and the UPF check read what the stages last built and never rebuild it.
top-timing:
	test -f $(TOP_BUILD)/3_place.odb
	set -o pipefail; $(TOP_STAGE_ENV) STAGE=3_place SIGNOFF_MODE=func $(TOP_OPENROAD) flow/common/report.tcl 2>&1 | tee $(TOP_BUILD)/3_place_timing_func.txt
	set -o pipefail; $(TOP_STAGE_ENV) STAGE=3_place SIGNOFF_MODE=mbist $(TOP_OPENROAD) flow/common/report.tcl 2>&1 | tee $(TOP_BUILD)/3_place_timing_mbist.txt

# Power intent read on the synthesized top
.PHONY: top-upf
TOP_UPF ?= upf/are_top.upf
top-upf:
	test -f $(TOP_BUILD)/synth.v
	UPF_FILE=$(TOP_UPF) NETLIST=$(TOP_BUILD)/synth.v LEF_FILES="$(strip $(TOP_LEF_FILES))" \
	  LIB_FILES="$(strip $(TOP_SLOW_LIB_FILES))" \
	  $(TOP_OPENROAD) flow/top/check_upf.tcl

# Picture of the placed top
.PHONY: top-image
top-image:
	test -f $(TOP_BUILD)/3_place.odb
	BUILD_DIR=$(TOP_BUILD) STAGE=3_place $(TOP_OPENROAD) flow/common/write_def.tcl
	klayout -zz -r flow/common/image.py -rd def_file=$(TOP_BUILD)/3_place.def -rd lefs='$(strip $(TOP_LEF_FILES))' \
	  -rd out=runs/are_top_place.png -rd width=1000 -rd height=420

# Global route congestion of the placed top
.PHONY: top-congestion
top-congestion:
	test -f $(TOP_BUILD)/3_place.odb
	set -o pipefail; $(TOP_STAGE_ENV) $(TOP_OPENROAD) flow/top/congestion.tcl 2>&1 | tee $(TOP_BUILD)/3_place_congestion.log

# Clock tree, with setup and hold repair at both corners
.PHONY: top-cts top-route top-eco top-final top-image-route
top-cts: $(TOP_BUILD)/4_cts.odb
$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_place.odb $(TOP_DIGEST)/cts.sha256
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ROUTE_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/4_cts.log flow/common/cts.tcl

# Global route, then repair and incremental global route in a session of their own, then detailed routing on the
# guides in a third
top-route: $(TOP_BUILD)/5_route.odb
$(TOP_BUILD)/4_groute.odb: $(TOP_BUILD)/4_cts.odb $(TOP_DIGEST)/groute.sha256
	$(TOP_ROUTE_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/4_groute.log flow/top/groute_stage.tcl
$(TOP_BUILD)/4_route_repair.odb: $(TOP_BUILD)/4_groute.odb $(TOP_DIGEST)/route_repair.sha256
	$(TOP_ROUTE_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/4_route_repair.log flow/top/route_repair.tcl
$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/4_route_repair.odb $(TOP_DIGEST)/route.sha256
	$(TOP_ROUTE_ENV) $(if $(TOP_ROUTE_ITERATIONS),ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS)) \
	  $(TOP_ROUTE_OPENROAD) -log $(TOP_BUILD)/logs/5_route.log flow/top/route_stage.tcl

# Repair on the extracted route, routing of the changed nets and those with markers, then fill (flow/top/eco_stage.tcl),
# once or twice, and then the pass on detoured routes (flow/top/eco_detour_stage.tcl) if TOP_ECO_PASSES is 3
top-eco: $(TOP_BUILD)/6_eco.odb
$(TOP_BUILD)/$(TOP_ECO_FIRST).odb: $(TOP_BUILD)/5_route.odb $(TOP_DIGEST)/eco.sha256
	$(TOP_ECO_ENV) $(TOP_ECO1_SETTINGS) \
	  $(TOP_ROUTE_OPENROAD) -log $(TOP_BUILD)/logs/$(TOP_ECO_FIRST).log flow/top/eco_stage.tcl
ifeq ($(TOP_ECO_PASSES),2)
$(TOP_BUILD)/6_eco.odb: $(TOP_BUILD)/6_eco_pass1.odb $(TOP_DIGEST)/eco2.sha256
	$(TOP_ECO_ENV) $(TOP_ECO2_SETTINGS) \
	  $(TOP_ROUTE_OPENROAD) -log $(TOP_BUILD)/logs/6_eco.log flow/top/eco_stage.tcl
endif
# The second pass runs with the same settings as when it is the last, and its database is then renamed
ifeq ($(TOP_ECO_PASSES),3)
$(TOP_BUILD)/6_eco_pass2.odb: $(TOP_BUILD)/6_eco_pass1.odb $(TOP_DIGEST)/eco2.sha256
	$(TOP_ECO_ENV) $(TOP_ECO2_SETTINGS) \
	  $(TOP_ROUTE_OPENROAD) -log $(TOP_BUILD)/logs/6_eco.log flow/top/eco_stage.tcl
	mv $(TOP_BUILD)/6_eco.odb $@
$(TOP_BUILD)/6_eco.odb: $(TOP_BUILD)/6_eco_pass2.odb $(TOP_DIGEST)/eco3.sha256
	$(TOP_ROUTE_ENV) $(if $(TOP_ROUTE_ITERATIONS),ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS)) $(TOP_ECO3_SETTINGS) \
	  $(TOP_ROUTE_OPENROAD) -log $(TOP_BUILD)/logs/6_eco3.log flow/top/eco_detour_stage.tcl
endif

# Final database, DEF, netlist, parasitics and GDS
# The GDS takes each lane from the lane flow's GDS. The kit's SRAMs have no layout, and the lanes' sum macros come
# from the lane's GDS as empty cells, so both are let through empty. The DEF copy is streamed as the lane's is.
top-final: $(TOP_BUILD)/final.gds
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/6_eco.odb $(TOP_DIGEST)/final.sha256
	$(TOP_ROUTE_ENV) TYPICAL_LIB_FILES="$(strip $(TOP_TYPICAL_LIB_FILES))" $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/6_final.log \
	  flow/common/final.tcl
# Let the lane flow write its GDS before the digest reads it
$(TOP_DIGEST)/gds.sha256: | $(TOP_LANE_GDS)
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(TOP_DIGEST)/gds.sha256
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/klayout.lyt --lef-files $(TOP_LEF_FILES) --reference-dir $(TOP_BUILD)
	perl -0777 -pe 's/\( (\d+) \* \)(\s+)\( (\d+) \* 0 \)/abs($$1 - $$3) < 9 ? "( $$1 * )" : $$&/ge; \
	  s/\( \* (\d+) \)(\s+)\( \* (\d+) 0 \)/abs($$1 - $$3) < 9 ? "( * $$1 )" : $$&/ge' \
	  $(TOP_BUILD)/final.def > $(TOP_BUILD)/final_stream.def
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=are_top -rd in_def=$(TOP_BUILD)/final_stream.def \
	  -rd in_files='$(TOP_CELL_GDS) $(TOP_LANE_GDS)' -rd seal_file= -rd out_file=$(TOP_BUILD)/final_stream.gds \
	  -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/6_gds.log 2>&1 || \
	  { tail -20 $(TOP_BUILD)/logs/6_gds.log; exit 1; }
	mv $(TOP_BUILD)/final_stream.gds $@

# Picture of the routed top
TOP_ROUTE_IMAGE ?= runs/are_top_route.png
top-image-route:
	test -f $(TOP_BUILD)/final.def
	klayout -zz -r flow/common/image.py -rd def_file=$(TOP_BUILD)/final.def -rd lefs='$(strip $(TOP_LEF_FILES))' \
	  -rd out=$(TOP_ROUTE_IMAGE) -rd width=1000 -rd height=420

# IR feed points from the bumps, written into the sign-off configuration's include
.PHONY: top-sources
top-sources:
	test -f $(TOP_BUILD)/final.odb
	ODB_FILE=$(TOP_BUILD)/final.odb SOURCES_FILE=signoff/are_top.sources.toml $(TOP_OPENROAD) flow/top/sources.tcl
