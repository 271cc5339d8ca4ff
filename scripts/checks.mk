# Flat timing and target checks

CHECKS_BUILD ?= build/ownchecks

# Final netlists, parasitics and databases of both levels
FLAT_TOP_NETLIST ?= build/top/final.v
FLAT_TOP_SPEF_SLOW ?= build/top/final_slow.spef
FLAT_TOP_SPEF_FAST ?= build/top/final_fast.spef
FLAT_LANE_NETLIST ?= build/lane/final.v
FLAT_LANE_SPEF_SLOW ?= build/lane/final_slow.spef
FLAT_LANE_SPEF_FAST ?= build/lane/final_fast.spef
CHECK_TOP_ODB ?= build/top/final.odb
CHECK_LANE_ODB ?= build/lane/final.odb

# Inputs of the trials and self-tests, which run before the top is routed
TRIAL_TOP_NETLIST ?= build/top/synth.v
TRIAL_TOP_ODB ?= build/top/3_place.odb

FLAT_FILES = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF_SLOW=$(FLAT_TOP_SPEF_SLOW) \
  FLAT_TOP_SPEF_FAST=$(FLAT_TOP_SPEF_FAST) FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
  FLAT_LANE_SPEF_SLOW=$(FLAT_LANE_SPEF_SLOW) FLAT_LANE_SPEF_FAST=$(FLAT_LANE_SPEF_FAST)

.PHONY: flat-timing flat-timing-lane flat-timing-trial flat-timing-selftest check-targets check-targets-trial \
  check-targets-selftest

# Flat timing of the top with its four lanes, every mode at the slow and fast corners
flat-timing:
	$(FLAT_FILES) scripts/flat_timing.sh top $(CHECKS_BUILD)/flat_top

# The lane alone, against its own constraints
flat-timing-lane:
	$(FLAT_FILES) scripts/flat_timing.sh lane $(CHECKS_BUILD)/flat_lane

# The hierarchy on the top's synthesized netlist without its parasitics, which only tests the reading
flat-timing-trial:
	$(FLAT_FILES) FLAT_TOP_NETLIST=$(TRIAL_TOP_NETLIST) FLAT_TOP_SPEF_SLOW= FLAT_TOP_SPEF_FAST= FLAT_TRIAL=1 \
	  scripts/flat_timing.sh top $(CHECKS_BUILD)/flat_trial

# A missing file, a cut SPEF, a tightened clock and an open lane clock pin, each of which must fail
flat-timing-selftest:
	$(FLAT_FILES) scripts/flat_timing_selftest.sh $(CHECKS_BUILD)/flat_selftest $(TRIAL_TOP_NETLIST)

# Targets on the final databases of both levels
check-targets:
	CHECK_LANE_ODB=$(CHECK_LANE_ODB) CHECK_TOP_ODB=$(CHECK_TOP_ODB) scripts/check_targets.sh $(CHECKS_BUILD)/targets

# The same with the top's placed database
check-targets-trial:
	CHECK_LANE_ODB=$(CHECK_LANE_ODB) CHECK_TOP_ODB=$(TRIAL_TOP_ODB) CHECK_PLACED=1 \
	  scripts/check_targets.sh $(CHECKS_BUILD)/targets_trial

# Damaged copies of the lane's final and the top's placed databases, which must fail, and the clamp items on the
# top's final database and a damaged copy of it
check-targets-selftest:
	scripts/check_targets_selftest.sh $(CHECKS_BUILD)/targets_selftest $(CHECK_LANE_ODB) $(TRIAL_TOP_ODB) $(CHECK_TOP_ODB)
