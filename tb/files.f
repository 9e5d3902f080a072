tb/julier_tb_pkg.sv
tb/tb_payload_source.sv
tb/tb_llr_sink.sv
tb/tb_loopback.sv
tb/tb_ring_master.sv
tb/tb_ring_monitor.sv
tb/tb_reset_monitor.sv
tb/julier_bb_tb.sv
