{
 "top": "sav_pipe",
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
  "rtl/sav_action.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.709,
   "target_ns": 0.709
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "sav_tb",
  "files": [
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
   "rtl/sav_top.sv",
   "tb/macros/fakeregfile_128x64.v",
   "tb/sav_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_pipe0",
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
  "fakeram_256x128",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/sav_pipe.func.sdc"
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
