{
 "top": "sav_top",
 "files": [
  "rtl/sav_pkg.sv",
  "rtl/sav_clock_gate.sv",
  "rtl/sav_sram_256x128.sv",
  "rtl/sav_sram_256x32.sv",
  "rtl/sav_pipe.sv",
  "rtl/sav_pipe_update.sv",
  "rtl/sav_lane.sv",
  "rtl/sav_level.sv",
  "rtl/sav_route_pick.sv",
  "rtl/sav_bucket_pick.sv",
  "rtl/sav_state.sv",
  "rtl/sav_roa_entry.sv",
  "rtl/sav_action.sv",
  "rtl/sav_regfile_128x64.sv",
  "rtl/sav_reset_sync.sv",
  "rtl/sav_resets.sv",
  "rtl/sav_slot.sv",
  "rtl/sav_axi_slave.sv",
  "rtl/sav_registers.sv",
  "rtl/sav_journal.sv",
  "rtl/sav_apply.sv",
  "rtl/sav_counter_pipe.sv",
  "rtl/sav_counters.sv",
  "rtl/sav_channel_stage.sv",
  "rtl/sav_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.709,
   "target_ns": 0.709
  },
  {
   "port": "s_axi_aclk",
   "period_ns": 1.418,
   "target_ns": 1.418
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "s_axi_aresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "sav_tb",
  "files": [
   "tb/sav_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=rpki_directed",
   "+test=family_split",
   "+test=random_tables +seed=1",
   "+test=batch_atomic",
   "+test=busy_refusal",
   "+test=core_reset",
   "+test=axi_reset",
   "+test=counters",
   "+test=phase_error",
   "+test=workload",
   "+test=sustained",
   "+test=random_tables +seed=2"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/sav_model.py",
 "macros": [
  "sav_pipe",
  "fakeram_256x128",
  "fakeram7_256x32",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/sav_top.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_lookups_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
