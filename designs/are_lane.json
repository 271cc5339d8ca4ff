{
  "top": "are_lane",
  "files": [
    "rtl/are_pkg.sv",
    "rtl/are_dequant.sv",
    "rtl/are_fp32_add.sv",
    "rtl/are_requant.sv",
    "rtl/are_lane_max.sv",
    "rtl/are_mbist.sv",
    "rtl/are_sram_sum.sv",
    "rtl/are_sum_store.sv",
    "rtl/are_lane.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "are_tb",
    "files": [
      "rtl/are_sram_hist.sv",
      "rtl/are_sram_scale.sv",
      "rtl/are_icg.sv",
      "rtl/are_sync.sv",
      "rtl/are_reset_sync.sv",
      "rtl/are_clamp.sv",
      "rtl/are_apb.sv",
      "rtl/are_pwr_ctrl.sv",
      "rtl/are_mbist_ctrl.sv",
      "rtl/are_ingress.sv",
      "rtl/are_chunk_ctrl.sv",
      "rtl/are_amax.sv",
      "rtl/are_scale.sv",
      "rtl/are_egress.sv",
      "rtl/are_top.sv",
      "tb/macros/fakeregfile_128x64.v",
      "tb/macros/fakeram_256x128.v",
      "tb/macros/fakeram7_256x32.v",
      "tb/cells/ICGx1_ASAP7_75t_R.v",
      "tb/cells/AND2x2_ASAP7_75t_R.v",
      "tb/cells/INVx1_ASAP7_75t_R.v",
      "tb/are_stream_monitor.sv",
      "tb/are_tb.sv"
    ],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=conflicts +seed=1",
      "+test=ready +seed=2",
      "+test=peers +seed=3",
      "+test=returns +seed=4",
      "+test=power +seed=5",
      "+test=interleave +seed=6",
      "+test=special +seed=7 +sram_fault=cf,u_scale.u_scale,255,2,254,2",
      "+test=resets +seed=8",
      "+test=reset_length +seed=9 +sram_fault=sa1,u_history,255,40",
      "+test=mbist",
      "+test=mbist_fault +sram_fault=cf,u_lane1,100,9,37,50"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/lane/config.mk", "sdc": ["sdc/are_lane.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
