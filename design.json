{
  "top": "gabbro_trc",
  "files": [
    "rtl/trc_pkg.sv",
    "rtl/trc_sync.sv",
    "rtl/trc_reset_sync.sv",
    "rtl/trc_clock_gate.sv",
    "rtl/trc_timebase.sv",
    "rtl/trc_csr_port.sv",
    "rtl/trc_regs.sv",
    "rtl/trc_core_capture.sv",
    "rtl/trc_watchpoint.sv",
    "rtl/trc_trace_control.sv",
    "rtl/trc_msg_queue.sv",
    "rtl/trc_lead_length.sv",
    "rtl/trc_pt_encoder.sv",
    "rtl/trc_dt_encoder.sv",
    "rtl/trc_snoop_capture.sv",
    "rtl/trc_snoop_rd_encoder.sv",
    "rtl/trc_snoop_wr_encoder.sv",
    "rtl/trc_msg_control.sv",
    "rtl/trc_packer.sv",
    "rtl/trc_sram_128x64.sv",
    "rtl/trc_fifo.sv",
    "rtl/trc_arbiter.sv",
    "rtl/gabbro_trc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "trace_clk", "period_ns": 0.8, "target_ns": 0.8},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "trace_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false},
    {"port": "snoop_aresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "gabbro_trc_tb",
    "files": ["model/trc_ref_model.sv", "tb/trc_tb_pkg.sv", "tb/gabbro_trc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=sustained", "+test=idle", "+test=single_core", "+test=trace_reset+reset_history", "+test=reg_reset",
                 "+test=stall", "+test=overrun", "+test=snoop", "+test=watchpoints+arbitration", "+test=event_time",
                 "+test=odd_length", "+test=pt_loop+trace_reset_pair"]
  },
  "spec": "doc/interface.rst",
  "model": "model/trc_ref_model.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/gabbro_trc_func.sdc"]},
  "goal": {"figure": "bench_throughput_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
