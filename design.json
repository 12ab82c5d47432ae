{
 "top": "vihren_fa",
 "files": [
  "rtl/vfa_pkg.sv",
  "rtl/vfa_sync.sv",
  "rtl/vfa_reset_sync.sv",
  "rtl/vfa_clock_gate.sv",
  "rtl/vfa_sram_64x64.sv",
  "rtl/vfa_sram_256x256.sv",
  "rtl/vfa_fifo_wr.sv",
  "rtl/vfa_fifo_rd.sv",
  "rtl/vfa_gearbox.sv",
  "rtl/vfa_framer.sv",
  "rtl/vfa_scrambler.sv",
  "rtl/vfa_turn.sv",
  "rtl/vfa_lane.sv",
  "rtl/vfa_apb.sv",
  "rtl/vihren_fa.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "clk_host",
   "period_ns": 1.2403,
   "target_ns": 1.2403
  },
  {
   "port": "clk_apb",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_host_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_apb_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "vfa_tb",
  "files": [
   "tb/vfa_tb_pkg.sv",
   "tb/vfa_tb_monitor.sv",
   "tb/vfa_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases/frame_entries.hex",
   "tests/cases/frame_expected.hex"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload +sram_fill=unknown",
   "+test=vectors",
   "+test=stalls",
   "+test=host_loss",
   "+test=host_clock",
   "+test=resets +sram_fill=unknown",
   "+test=reset_sweep +seed=1",
   "+test=line",
   "+test=underrun",
   "+test=queue_full",
   "+test=registers",
   "+test=same_cycle"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/vfa_model.py",
 "macros": [
  "fakeregfile_64x64",
  "fakeram7_256x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/vihren_fa/setup.tcl",
  "sdc": [
   "constraints/vihren_fa_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_payload_gbps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
