{
 "top": "dmu",
 "files": [
  "rtl/dmu_sync.v",
  "rtl/dmu_clock_gate.v",
  "rtl/dmu_gated_register.v",
  "rtl/dmu_delay.v",
  "rtl/dmu_sram.v",
  "rtl/dmu_reset_control.v",
  "rtl/dmu_tracker.v",
  "rtl/dmu_fill_port.v",
  "rtl/dmu_term_store.v",
  "rtl/dmu_color_tables.v",
  "rtl/dmu_config.v",
  "rtl/dmu_axi_slave.v",
  "rtl/dmu_sense.v",
  "rtl/dmu_gamma.v",
  "rtl/dmu_divider.v",
  "rtl/dmu_sqrt.v",
  "rtl/dmu_lane_threshold.v",
  "rtl/dmu_lane_delay.v",
  "rtl/dmu_voltage_code.v",
  "rtl/dmu_lane.v",
  "rtl/dmu_color.v",
  "rtl/dmu.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.8418,
   "target_ns": 0.8418
  },
  {
   "port": "axi_clk",
   "period_ns": 1.6836,
   "target_ns": 1.6836
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "axi_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "dmu_tb",
  "files": [
   "sim/fakeram7_256x256.v",
   "sim/ICGx1_ASAP7_75t_R.v",
   "tb/dmu_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 20,
  "plusargs": [
   "+test=workload",
   "+test=fill",
   "+test=edges",
   "+test=window",
   "+test=axi",
   "+test=resets",
   "+test=reset_sweep",
   "+test=arith",
   "+test=random",
   "+test=reset_write",
   "+test=enable_change",
   "+test=axi_reset"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/dmu_model.py",
 "macros": [
  "fakeram7_256x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "flow/dmu_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}