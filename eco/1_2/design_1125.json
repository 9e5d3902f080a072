{
  "top": "julier_bb",
  "files": [
    "build/eco_1_2/source/rtl/julier_pkg.sv",
    "build/eco_1_2/source/rtl/lib/clk_gate.sv",
    "build/eco_1_2/source/rtl/lib/clk_mux.sv",
    "build/eco_1_2/source/rtl/lib/req_ack_sink.sv",
    "build/eco_1_2/source/rtl/lib/peer_rst_sync.sv",
    "build/eco_1_2/source/rtl/lib/req_ack_source.sv",
    "build/eco_1_2/source/rtl/lib/rst_sync.sv",
    "build/eco_1_2/source/rtl/lib/sram_256x128.sv",
    "build/eco_1_2/source/rtl/lib/sram_256x32.sv",
    "build/eco_1_2/source/rtl/lib/sram_256x64.sv",
    "build/eco_1_2/source/rtl/lib/sync_2ff.sv",
    "build/eco_1_2/source/rtl/async_fifo.sv",
    "build/eco_1_2/source/rtl/cnv_if.sv",
    "build/eco_1_2/source/rtl/correlator.sv",
    "build/eco_1_2/source/rtl/demap_square.sv",
    "build/eco_1_2/source/rtl/demapper.sv",
    "build/eco_1_2/source/rtl/dft_const_mult.sv",
    "build/eco_1_2/source/rtl/dft_engine.sv",
    "build/eco_1_2/source/rtl/dft_kernel.sv",
    "build/eco_1_2/source/rtl/dft_pass_table.sv",
    "build/eco_1_2/source/rtl/dft_quarter_table.sv",
    "build/eco_1_2/source/rtl/dft_twiddle.sv",
    "build/eco_1_2/source/rtl/eq_mult.sv",
    "build/eco_1_2/source/rtl/eq_ramp.sv",
    "build/eco_1_2/source/rtl/equalizer.sv",
    "build/eco_1_2/source/rtl/fft_bfly4.sv",
    "build/eco_1_2/source/rtl/fft_cmul.sv",
    "build/eco_1_2/source/rtl/fft_collect.sv",
    "build/eco_1_2/source/rtl/fft_drain.sv",
    "build/eco_1_2/source/rtl/fft_engine.sv",
    "build/eco_1_2/source/rtl/fft_pair.sv",
    "build/eco_1_2/source/rtl/fft_saturate.sv",
    "build/eco_1_2/source/rtl/fft_transpose.sv",
    "build/eco_1_2/source/rtl/fft_twiddle.sv",
    "build/eco_1_2/source/rtl/fft_twiddle_rom.sv",
    "build/eco_1_2/source/rtl/julier_bb.sv",
    "build/eco_1_2/source/rtl/mapper.sv",
    "build/eco_1_2/source/rtl/occ.sv",
    "build/eco_1_2/source/rtl/reg_file.sv",
    "build/eco_1_2/source/rtl/ring_node.sv",
    "build/eco_1_2/source/rtl/slot_seq.sv",
    "build/eco_1_2/source/rtl/slot_seq_smp.sv",
    "build/eco_1_2/source/rtl/txbuf.sv",
    "build/eco_1_2/source/rtl/window_ctrl.sv"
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
      "build/eco_1_2/source/tb/julier_tb_pkg.sv",
      "build/eco_1_2/source/tb/tb_payload_source.sv",
      "build/eco_1_2/source/tb/tb_llr_sink.sv",
      "build/eco_1_2/source/tb/tb_loopback.sv",
      "build/eco_1_2/source/tb/tb_ring_master.sv",
      "build/eco_1_2/source/tb/tb_ring_monitor.sv",
      "build/eco_1_2/source/tb/tb_reset_monitor.sv",
      "build/eco_1_2/source/tb/julier_bb_tb.sv"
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
