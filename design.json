{
  "top": "julier_bb",
  "files": [
    "rtl/julier_pkg.sv",
    "rtl/lib/clk_gate.sv",
    "rtl/lib/clk_mux.sv",
    "rtl/lib/req_ack_sink.sv",
    "rtl/lib/peer_rst_sync.sv",
    "rtl/lib/req_ack_source.sv",
    "rtl/lib/rst_sync.sv",
    "rtl/lib/sram_256x128.sv",
    "rtl/lib/sram_256x32.sv",
    "rtl/lib/sram_256x64.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/async_fifo.sv",
    "rtl/cnv_if.sv",
    "rtl/correlator.sv",
    "rtl/demap_square.sv",
    "rtl/demapper.sv",
    "rtl/dft_const_mult.sv",
    "rtl/dft_engine.sv",
    "rtl/dft_kernel.sv",
    "rtl/dft_pass_table.sv",
    "rtl/dft_quarter_table.sv",
    "rtl/dft_twiddle.sv",
    "rtl/eq_mult.sv",
    "rtl/eq_ramp.sv",
    "rtl/equalizer.sv",
    "rtl/fft_bfly4.sv",
    "rtl/fft_cmul.sv",
    "rtl/fft_collect.sv",
    "rtl/fft_drain.sv",
    "rtl/fft_engine.sv",
    "rtl/fft_pair.sv",
    "rtl/fft_saturate.sv",
    "rtl/fft_transpose.sv",
    "rtl/fft_twiddle.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/julier_bb.sv",
    "rtl/mapper.sv",
    "rtl/occ.sv",
    "rtl/reg_file.sv",
    "rtl/ring_node.sv",
    "rtl/slot_seq.sv",
    "rtl/slot_seq_smp.sv",
    "rtl/txbuf.sv",
    "rtl/window_ctrl.sv"
  ],
  "inc": [],
  "defines": {
    "JULIER_TWO_SYMBOL_CYCLES": "3125"
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "smp_clk",
      "period_ns": 1.3563,
      "target_ns": 1.3563
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "julier_bb_tb",
    "files": [
      "tb/julier_tb_pkg.sv",
      "tb/tb_payload_source.sv",
      "tb/tb_llr_sink.sv",
      "tb/tb_loopback.sv",
      "tb/tb_ring_master.sv",
      "tb/tb_ring_monitor.sv",
      "tb/tb_reset_monitor.sv",
      "tb/julier_bb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=modes +seed=2",
      "+test=delay +seed=3",
      "+test=registers +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_smp +seed=6",
      "+test=reset_ring +seed=7",
      "+test=reset_all +seed=8",
      "+test=midslot +seed=9",
      "+test=fade +seed=10",
      "+test=backpressure +seed=11",
      "+test=starve +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/chain.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/grade_1125.sdc",
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_fft_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}