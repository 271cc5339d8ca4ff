# Witherite-ARE build and check targets

PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
JOBS ?= 4
export PYTHON

.PHONY: all test model-check unit function floorplan-check floorplan-check-top floorplan-selftest wire-rules-selftest clean

all: test

# levels' flows
-include flow/flow.mk
-include flow/top.mk

# own netlist simulations
-include scripts/sim/sim.mk
-include scripts/checks.mk

# reference model self-check
model-check:
	$(PYTHON) model/check_model.py

# sign-off's function group on the RTL
function:
	$(SIGNOFF) run signoff/are_top.toml -j $(JOBS) --only lock,design,bench --out build/signoff/function

# unit benches
unit:
	tests/unit/lane_unit.sh
	tests/unit/mbist_run.sh
	tests/unit/top_units.sh
	tests/unit/top_smoke.sh

# own wire rules deck on legal and broken shapes
wire-rules-selftest:
	$(PYTHON) tests/drc/wire_rules_selftest.py

# floorplan and scan targets on the placed lane, and the check on a damaged copy
floorplan-check: lane-place
	CHECK_LEVEL=are_lane CHECK_ODB=build/lane/3_place.odb CHECK_SETTINGS="flow/lane/settings.tcl flow/lane/floorplan.tcl" \
	  openroad -exit -no_splash scripts/check_floorplan.tcl
	scripts/check_floorplan_selftest.sh build/lane/3_place.odb

floorplan-check-top:
	CHECK_LEVEL=are_top CHECK_ODB=build/top/3_place.odb CHECK_SETTINGS="flow/top/settings.tcl flow/top/floorplan.tcl" \
	  openroad -exit -no_splash scripts/check_floorplan.tcl

# the continuous-integration sequence
test:
	scripts/ci_test.sh

# Full sign-off from a clean checkout
# The lane is built to GDS and its views, which the top's stages then read, and the top to GDS; the ECO stages run on
# the way. Both sign-off runs and every own check run even after a failure, and the target fails at the end if any did.
SIGNOFF_CHECKS ?= wire-rules-selftest floorplan-check floorplan-check-top flat-timing flat-timing-selftest check-targets \
  check-targets-selftest check-scan check-scan-selftest check-poweroff check-poweroff-selftest check-mbist-netlist \
  check-xreset check-xreset-selftest
# The top is built with 20 iterations of detailed routing, the ECO stage with its repair, a second ECO pass on the
# first pass's database, and a third pass that routes the routing stage's detoured nets anew (runs/are_top_detour.rst). The top's sign-off runs with the third pass's configuration, which adds the check that
# the pass kept what an ECO must keep.
# The IR check's feed points are written from the bumps of the database just built (flow/top/sources.tcl), so a
# change of the bumps reaches the check; git shows whether the committed copy was that build's.
SIGNOFF_TOP_SETTINGS ?= TOP_ROUTE_ITERATIONS=20 TOP_ECO_REPAIR=1 TOP_ECO_PASSES=3
.PHONY: signoff
signoff:
	$(MAKE) lane-views
	$(MAKE) top-final TOP_LANE_VIEWS=$(LANE_VIEWS) $(SIGNOFF_TOP_SETTINGS)
	$(MAKE) top-sources TOP_LANE_VIEWS=$(LANE_VIEWS)
	status=0; \
	$(SIGNOFF) run signoff/are_lane.toml -j $(JOBS) --out build/signoff/are_lane || status=1; \
	$(SIGNOFF) run signoff/are_top_eco.toml -j $(JOBS) --out build/signoff/are_top || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf build/*
