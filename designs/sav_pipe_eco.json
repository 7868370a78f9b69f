{
 "top": "sav_pipe",
 "files": [
  "build/eco/tree/rtl/sav_pkg.sv",
  "build/eco/tree/rtl/sav_clock_gate.sv",
  "build/eco/tree/rtl/sav_sram_256x128.sv",
  "build/eco/tree/rtl/sav_sram_256x32.sv",
  "build/eco/tree/rtl/sav_pipe.sv",
  "build/eco/tree/rtl/sav_pipe_update.sv",
  "build/eco/tree/rtl/sav_lane.sv",
  "build/eco/tree/rtl/sav_level.sv",
  "build/eco/tree/rtl/sav_route_pick.sv",
  "build/eco/tree/rtl/sav_bucket_pick.sv",
  "build/eco/tree/rtl/sav_state.sv",
  "build/eco/tree/rtl/sav_roa_entry.sv",
  "build/eco/tree/rtl/sav_action.sv"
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
   "build/eco/tree/rtl/sav_regfile_128x64.sv",
   "build/eco/tree/rtl/sav_reset_sync.sv",
   "build/eco/tree/rtl/sav_resets.sv",
   "build/eco/tree/rtl/sav_slot.sv",
   "build/eco/tree/rtl/sav_axi_slave.sv",
   "build/eco/tree/rtl/sav_registers.sv",
   "build/eco/tree/rtl/sav_journal.sv",
   "build/eco/tree/rtl/sav_apply.sv",
   "build/eco/tree/rtl/sav_counter_pipe.sv",
   "build/eco/tree/rtl/sav_counters.sv",
   "build/eco/tree/rtl/sav_top.sv",
   "build/eco/tree/tb/macros/fakeregfile_128x64.v",
   "build/eco/tree/tb/sav_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/eco/tree/tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_pipe0",
  "plusargs": [
   "+test=rpki_directed +cases=build/eco/tree/tests/cases",
   "+test=family_split +cases=build/eco/tree/tests/cases",
   "+test=random_tables +seed=1 +cases=build/eco/tree/tests/cases",
   "+test=batch_atomic +cases=build/eco/tree/tests/cases",
   "+test=busy_refusal +cases=build/eco/tree/tests/cases",
   "+test=core_reset +cases=build/eco/tree/tests/cases",
   "+test=axi_reset +cases=build/eco/tree/tests/cases",
   "+test=counters +cases=build/eco/tree/tests/cases",
   "+test=phase_error +cases=build/eco/tree/tests/cases",
   "+test=workload +cases=build/eco/tree/tests/cases",
   "+test=sustained +cases=build/eco/tree/tests/cases",
   "+test=random_tables +seed=2 +cases=build/eco/tree/tests/cases"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "build/eco/tree/model/sav_model.py",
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
