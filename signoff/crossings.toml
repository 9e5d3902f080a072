# ============================================================================
# crossings.toml  Clock-domain crossings of the Julier-BB block
# ============================================================================

# No related_clocks. core_clk comes from the chip PLL, smp_clk from the
# converter PHY, ring_clk from the chip and scan_clk from the tester, so no
# two of them keep a fixed phase. In capture the fast domains take pulses of
# their own functional clocks and the ring domain takes scan_clk, which stay
# unrelated, and every mode's SDC cuts hold and bounds setup between them.

# ============================================================================
# Resets
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "smp_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each raw reset clears only rst_sync stages: the three domain synchronizers, and the holding stage of each peer_rst_sync, which a two-flop synchronizer of the reading clock follows"

# Reset-domain views. Logic that keeps running reads another domain's reset
# only through a peer_rst_sync: a reset synchronizer that holds a pulse of
# any length, then a two-flop synchronizer, so that every reading flop sees
# the assertion at the same edge (Julier-BB interface specification, 5.1).
# The views and what reads them:
#   u_slot.u_cfg_source.u_peer_rst      ring reset in core: cfg request, reload
#   u_slot.u_smp_source.u_peer_rst      smp reset in core: phase hold-off,
#                                       slot_active, smp_ready, smp_dirty
#   u_regs.u_core_status.u_peer_rst     core reset in ring: written mask,
#                                       cfg_dirty, status request
#   u_regs.u_smp_status.u_peer_rst      smp reset in ring: status request
#   u_slot_smp.u_core_rst_seen          core reset in smp: shadow enable, timeline
#   u_fifo_tx.u_wr_rst, u_fifo_tx.u_rd_rst, u_fifo_rx.u_wr_rst,
#   u_fifo_rx.u_rd_rst                  both resets at each FIFO side: pointers,
#                                       wr_ready, rd_valid, payload buffer hold-off
#                                       (s_axis_tready) and converter hold-off
#   u_regs.u_uw_fifo.u_wr_rst, u_regs.u_uw_fifo.u_rd_rst
#                                       ring and core resets at the UW FIFO sides
# Each view is a reset synchronizer and a two-flop synchronizer of one clock,
# so the path from the holding stage to the first stage lies inside one
# domain and is no clock-domain crossing; the raw reset's part is the entry
# above. The sign-off crossing check does not judge reset-domain crossings,
# and the bench's reset runs test them (Julier-BB interface specification,
# 5.1 and 5.3).

# Reset bypass
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "smp_rst_n", "ring_rst_n"]
modes  = ["shift", "capture"]
reason = "in test_mode every rst_sync passes its reset port straight to the logic, so that the tester controls each reset, and each peer_rst_sync's two stages then follow that port. The tester changes a reset only during a scan load and holds it through the capture pulses."

# ============================================================================
# Two-flop synchronizers
# ============================================================================
# Gray pointers
[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo_rx.wr_gray", "u_fifo_rx.rd_gray",
          "u_fifo_tx.wr_gray", "u_fifo_tx.rd_gray",
          "u_regs.u_uw_fifo.wr_gray", "u_regs.u_uw_fifo.rd_gray"]
to     = ["u_fifo_rx.u_wr_gray_sync.sync_stage1", "u_fifo_rx.u_rd_gray_sync.sync_stage1",
          "u_fifo_tx.u_wr_gray_sync.sync_stage1", "u_fifo_tx.u_rd_gray_sync.sync_stage1",
          "u_regs.u_uw_fifo.u_wr_gray_sync.sync_stage1", "u_regs.u_uw_fifo.u_rd_gray_sync.sync_stage1"]
stages = 3
reason = "Gray-coded FIFO pointers, registered in their own domain, one bit changing per write or read. Three stages, so that a pointer that a reset moves reaches the other side no earlier than that side's two-stage reset view (Julier-BB interface specification, 5.1)"

# Request and acknowledge
[[crossing]]
scheme = "synchroniser"
from   = ["u_slot.u_cfg_source.req", "u_regs.u_cfg_sink.ack",
          "u_slot.u_smp_source.req", "u_slot_smp.u_shadow_sink.ack",
          "u_regs.u_core_status.req", "u_slot.u_status_sink.ack",
          "u_regs.u_smp_status.req", "u_slot_smp.u_status_sink.ack"]
to     = ["u_regs.u_cfg_sink.u_req_sync.sync_stage1", "u_slot.u_cfg_source.u_ack_sync.sync_stage1",
          "u_slot_smp.u_shadow_sink.u_req_sync.sync_stage1", "u_slot.u_smp_source.u_ack_sync.sync_stage1",
          "u_slot.u_status_sink.u_req_sync.sync_stage1", "u_regs.u_core_status.u_ack_sync.sync_stage1",
          "u_slot_smp.u_status_sink.u_req_sync.sync_stage1", "u_regs.u_smp_status.u_ack_sync.sync_stage1"]
reason = "four-phase request and acknowledge levels, each a register of its own domain"

# Status levels
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.cfg_dirty", "u_slot_smp.slot_phase", "u_slot_smp.slot_running"]
to     = ["u_slot.u_dirty_sync.sync_stage1", "u_slot.u_phase_sync.sync_stage1"]
reason = "pending set changed flag, and the Gray-coded slot phase with its running flag, which change one bit at a time and hold each value for at least four smp_clk cycles"

# ============================================================================
# Held words
# ============================================================================
# FIFO words
[[crossing]]
scheme = "qualified"
from   = ["u_fifo_rx.storage", "u_fifo_tx.storage", "u_regs.u_uw_fifo.storage"]
to     = ["u_fft.u_collect.sample_data", "u_fft.u_collect.sample_start", "u_fft.u_collect.allocate_delta",
          "u_fft.u_collect.allocate_first", "u_fft.u_collect.allocate_slot",
          "u_cnv.cnv_tx_data", "u_cnv.symbol_started", "u_cnv.tx_underruns",
          "u_fifo_tx.rd_bin", "u_fifo_tx.rd_gray",
          "u_regs.uw_addr", "u_regs.uw_wdata"]
reason = "an entry is written before the Gray write pointer moves past it and is read through the read pointer, which advances only while the synchronized write pointer shows the entry written, so the word is stable whenever it is taken as valid"

# Pending set, ring to core
[[crossing]]
scheme = "qualified"
from   = ["u_regs.pend_*"]
to     = ["u_slot.cfg_*"]
reason = "the pending set, from the live registers or the committed bank, is copied in the ring domain when the request is taken, without reset, and held until the next request, and the core shadow takes it on cfg_done, after the acknowledge synchronizer"

# Shadow forwarding, core to smp
[[crossing]]
scheme = "qualified"
from   = ["u_slot.cfg_enable", "u_slot.cfg_m", "u_slot.cfg_rx_symbols", "u_slot.cfg_tx_symbols",
          "u_slot.cfg_gap", "u_slot.cfg_pattern", "u_slot.cfg_threshold", "u_slot.cfg_search"]
to     = ["u_slot_smp.shadow_enable", "u_slot_smp.shadow_gap", "u_slot_smp.cfg_m", "u_slot_smp.cfg_rx_symbols",
          "u_slot_smp.cfg_tx_symbols", "u_slot_smp.cfg_pattern", "u_slot_smp.cfg_threshold", "u_slot_smp.cfg_search_width"]
reason = "the core shadow changes only while the forwarding is idle and the request is raised a cycle after it, and the sample shadow takes it on the synchronized request"

# Clear requests, ring to core and smp
[[crossing]]
scheme = "qualified"
from   = ["u_regs.clear_rx_drops", "u_regs.clear_tx_underruns", "u_regs.clear_frame_errors",
          "u_regs.clear_fft_cycles", "u_regs.clear_fifo_errors", "u_regs.clear_window_cycles"]
to     = ["u_slot.rx_drops", "u_slot.tx_underruns", "u_slot.frame_errors", "u_slot.fft_cycles_clear",
          "u_slot.snap_rx_drops", "u_slot.snap_tx_underruns", "u_slot.snap_frame_errors", "u_slot.snap_fft_cycles",
          "u_slot_smp.fifo_errors_clear", "u_slot_smp.window_cycles_clear",
          "u_slot_smp.snap_rx_overflows", "u_slot_smp.snap_tx_fifo_underruns", "u_slot_smp.snap_window_cycles"]
reason = "clear levels set in the ring domain at the launch of the snapshot request, without reset, and held until the next launch, taken in the source domain only with the synchronized request"

# Status snapshots, core and smp to ring
[[crossing]]
scheme = "qualified"
from   = ["u_slot.snap_running", "u_slot.snap_transmit", "u_slot.snap_rx_drops", "u_slot.snap_tx_underruns",
          "u_slot.snap_frame_errors", "u_slot.snap_uw_residual", "u_slot.snap_fft_cycles",
          "u_slot_smp.snap_locked", "u_slot_smp.snap_rx_overflows", "u_slot_smp.snap_tx_fifo_underruns",
          "u_slot_smp.snap_timing_error", "u_slot_smp.snap_peaks", "u_slot_smp.snap_window_cycles"]
to     = ["u_regs.core_stat_*", "u_regs.smp_stat_*"]
reason = "snapshots loaded in the source domain at the take, without reset, and held until the next take, taken in the ring domain on the synchronized acknowledge"

# ============================================================================
# Scan chain ends
# ============================================================================
# The chain-end flops change with every stitch, so the entry names the
# ports; every flop that reaches a scan_out port is a chain's last flop.
[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out"]
reason = "the last flop of each scan chain drives its scan_out port, which the tester samples only in shift, when every domain runs on scan_clk. Nothing observes the port in functional or capture mode."
