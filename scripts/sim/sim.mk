# Netlist simulation checks

SIM_BUILD := build/sim

.PHONY: sim-netlists check-scan check-scan-selftest check-poweroff check-poweroff-selftest check-mbist-netlist \
  check-xreset check-xreset-selftest

# Netlists of the newest databases, and the RTL elaborated for Icarus
# The databases are only read here; each level's flow builds them.
sim-netlists:
	scripts/sim/netlists.sh
	scripts/sim/elaborate.sh

# Scan shift through every chain of the lane and the top
check-scan: sim-netlists
	scripts/sim/check_scan.sh build/sim/lane.v build/sim/top.v

# The same on a lane netlist with one chain link cut, which must fail
check-scan-selftest: sim-netlists
	python3 scripts/sim/damage_netlist.py cut-chain build/sim/lane.v $(SIM_BUILD)/lane_cut.v
	scripts/sim/expect_fail.sh check-scan scripts/sim/check_scan.sh $(SIM_BUILD)/lane_cut.v

# Four-state power-off run on the netlists, and on the RTL top with the lane netlists
check-poweroff: sim-netlists
	scripts/sim/check_poweroff.sh build/sim/rtl/top_lanes.v poweroff_rtl_top
	scripts/sim/check_poweroff.sh build/sim/top.v poweroff_netlist

# The same with one clamp of lane 0 replaced by a buffer, which must fail
check-poweroff-selftest: sim-netlists
	python3 scripts/sim/damage_netlist.py unclamp build/sim/rtl/top_lanes.v $(SIM_BUILD)/rtl/top_lanes_unclamped.v
	scripts/sim/expect_fail.sh check-poweroff scripts/sim/check_poweroff.sh $(SIM_BUILD)/rtl/top_lanes_unclamped.v poweroff_unclamped

# Memory BIST on the netlists
check-mbist-netlist: sim-netlists
	scripts/sim/check_mbist_netlist.sh

# Control outputs after reset from an unknown start, on the RTL and the netlists
check-xreset: sim-netlists
	scripts/sim/check_xreset.sh rtl netlist

# The same on the netlist with the flop behind pwr_iso_ack fed from its own output, which must fail
check-xreset-selftest: sim-netlists
	scripts/sim/expect_fail.sh check-xreset scripts/sim/check_xreset.sh damaged
