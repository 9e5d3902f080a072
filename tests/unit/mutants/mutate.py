#!/usr/bin/env python3
# ============================================================================
# mutate.py  Copies of the RTL with one drawn mutant applied
# ============================================================================
"""Write the RTL files that one mutant changes into a folder, changed.

python3 mutate.py MUTANT FOLDER [--suffix SUFFIX]

Prints "replace ORIGINAL COPY" or "add COPY" for each file written. With
--suffix, every module of a changed file takes the suffix, so that the copy
and the original can be read together.
"""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]

# Each change is the sign-off mutant check's mutant of that number, as it
# acts on the design read by Yosys, written as an edit of the source text

# Hold value of l1_last at 1: a stall sets the flag of the word in stage 1
DEMAP_HOLD = (
    "rtl/demapper.sv",
    "  always_ff @(posedge clk) begin\n"
    "    if (advance) begin\n"
    "      l1_lanes <= axis_lanes;\n"
    "      l1_last  <= axis_last;\n",
    "  always_ff @(posedge clk) begin\n"
    "    l1_last <= advance ? axis_last : 1'b1;\n"
    "    if (advance) begin\n"
    "      l1_lanes <= axis_lanes;\n",
)

# The answer condition of u_fft.answered at 1: answered rises in the cycle
# after the question and stays high until the next question
FFT_ANSWERED = (
    "rtl/fft_engine.sv",
    "      end else if (asking && (rx_go || rx_drop)) begin\n"
    "        asking    <= 1'b0;\n"
    "        answered  <= 1'b1;\n"
    "        answer_go <= rx_go;\n"
    "      end else if (state == STATE_IDLE) begin\n"
    "        answered <= 1'b0;\n"
    "      end\n",
    "      end else begin\n"
    "        answered <= 1'b1;\n"
    "        if (asking && (rx_go || rx_drop)) begin\n"
    "          asking    <= 1'b0;\n"
    "          answer_go <= rx_go;\n"
    "        end\n"
    "      end\n",
)

# A different, non-equivalent change in the same unit: idle with one memory
# still in use, for the proof's failing run
FFT_IDLE = (
    "rtl/fft_engine.sv",
    "  assign idle = !busy && (free_count == 2'd3);\n",
    "  assign idle = !busy && (free_count >= 2'd2);\n",
)

# peer_ready at 1 in the launch of u_regs.u_smp_status only: the status
# source of that instance becomes its own module
STATUS_LAUNCH = (
    "rtl/lib/req_ack_source.sv",
    "  assign launch = start && idle && peer_ready;\n",
    "  assign launch = start && idle;\n",
)
STATUS_INSTANCE = (
    "rtl/reg_file.sv",
    "  req_ack_source u_smp_status (\n",
    "  req_ack_source_smp u_smp_status (\n",
)

# sync_stage1[1] at 0 in u_fifo_tx.u_wr_gray_sync only: that FIFO and its
# write pointer synchronizer become modules of their own. Bit 1 of the
# write pointer's Gray code never reaches the sample domain, so the read
# side sees the pointer behind or, at binary 4 and 5 modulo 8, up to three
# words ahead of the last write.
TX_GRAY_STAGE = (
    "rtl/lib/sync_2ff.sv",
    "      sync_stage1 <= d;\n",
    "      sync_stage1 <= {d[WIDTH-1:2], 1'b0, d[0]};\n",
)
TX_GRAY_SYNC = (
    "rtl/async_fifo.sv",
    "  sync_2ff #(\n"
    "    .WIDTH  (ADDR_BITS + 1),\n"
    "    .STAGES (3)\n"
    "  ) u_wr_gray_sync (\n",
    "  sync_2ff_tx #(\n"
    "    .WIDTH  (ADDR_BITS + 1),\n"
    "    .STAGES (3)\n"
    "  ) u_wr_gray_sync (\n",
)
TX_FIFO_INSTANCE = (
    "rtl/julier_bb.sv",
    "  async_fifo #(\n"
    "    .WIDTH     (33),\n",
    "  async_fifo_tx #(\n"
    "    .WIDTH     (33),\n",
)

# The slot sequencer of release 1.2, before the transmit cancel at a sample
# domain reset: a transmit symbol handed to the FFT engine goes on after
# the release, and a receive IDFT can start while the IFFT has still to
# read the DFT result. It keeps the port fft_tx_cancel, tied low, so that
# the benches build; apart from that line the copy is that release's file
# byte for byte, and the copies of the earlier releases below start from it.
SLOT_RELEASE_1_2 = [
    (
        "rtl/slot_seq.sv",
        "  logic       rx_idft_start;\n"
        "  logic       result_valid;\n",
        "  logic       rx_idft_start;\n",
    ),
    (
        "rtl/slot_seq.sv",
        "  assign rx_idft_start = rx_equalized && !dft_busy && !dft_start && !llr_active && !rx_yield && !result_valid;\n",
        "  assign rx_idft_start = rx_equalized && !dft_busy && !dft_start && !llr_active && !rx_yield;\n",
    ),
    (
        "rtl/slot_seq.sv",
        "  logic         build_pilot;\n",
        "  logic         build_pilot;\n"
        "  logic         result_valid;\n",
    ),
    (
        "rtl/slot_seq.sv",
        "  logic         tx_discard;\n"
        "  logic         tx_flush;\n"
        "  logic         tx_flushing;\n",
        "  logic         tx_discard;\n",
    ),
    (
        "rtl/slot_seq.sv",
        "  // Transmit symbols of a slot that a sample domain reset cuts\n"
        "  // Every symbol that the core holds is discarded: one in the mapper or the\n"
        "  // DFT is dropped when it completes, and a result is dropped before its\n"
        "  // hand-over. The FFT engine drops a handed-over symbol, wherever it is,\n"
        "  // and reports the DFT result read. Until then no receive IDFT starts,\n"
        "  // because the IFFT may still read that result.\n"
        "  always_ff @(posedge clk) begin\n"
        "    if (!rst_n) begin\n"
        "      tx_flush <= 1'b0;\n"
        "    end else if (smp_in_reset) begin\n"
        "      tx_flush <= 1'b1;\n"
        "    end else if ((build_state == STAGE_EMPTY) && !result_valid) begin\n"
        "      tx_flush <= 1'b0;\n"
        "    end\n"
        "  end\n"
        "\n"
        "  assign tx_flushing   = smp_in_reset || tx_flush;\n"
        "  assign fft_tx_cancel = smp_in_reset;\n"
        "\n",
        "  assign fft_tx_cancel = 1'b0;\n"
        "\n",
    ),
    (
        "rtl/slot_seq.sv",
        "  assign tx_transform_start = (build_state == STAGE_MAPPED) && !build_zero && !result_valid && !dft_busy && !dft_start && !rx_hold && !tx_flushing;\n"
        "  assign tx_discard         = result_valid && !result_sent && (!tx_active || tx_flushing);\n",
        "  assign tx_transform_start = (build_state == STAGE_MAPPED) && !build_zero && !result_valid && !dft_busy && !dft_start && !rx_hold;\n"
        "  assign tx_discard         = result_valid && !result_sent && !tx_active;\n",
    ),
    (
        "rtl/slot_seq.sv",
        "        build_state <= tx_flushing ? STAGE_EMPTY : STAGE_MAPPED;\n"
        "      end else if ((build_state == STAGE_MAPPED) && tx_flushing) begin\n"
        "        build_state <= STAGE_EMPTY;\n",
        "        build_state <= STAGE_MAPPED;\n",
    ),
    (
        "rtl/slot_seq.sv",
        "        result_valid <= !tx_flushing;\n",
        "        result_valid <= 1'b1;\n",
    ),
]

# The slot sequencer of release 1.2's ECO, before the pilot mark, the slot
# number and the estimate rule: the first question counted in a receive
# slot is its pilot, every data question goes on with the estimate held,
# the transmit preparation is armed at every receive slot end whatever the
# enable, and TX_UNDERRUNS counts queued zero symbols, discarded results and
# skipped symbols. It keeps the ports fft_rx_first, fft_rx_slot,
# fft_rx_lost_first and fft_rx_lost_slot, unused, and fft_tx_cancel, tied
# low, so that the benches build; apart from those lines the copy is that
# release's file byte for byte, and the copies of the earlier releases
# below start from it.
SLOT_1_2 = SLOT_RELEASE_1_2 + [
    (
        "rtl/slot_seq.sv",
        "  logic       rx_stale_ask;\n"
        "  logic       estimate_valid;\n"
        "  logic [1:0] estimate_slot;\n"
        "  logic       rx_own_estimate;\n"
        "\n"
        "  // Each collected symbol carries the number of its slot and a mark on the\n"
        "  // slot's first symbol, its pilot. The pilot goes on to pass five without\n"
        "  // a free load memory. A data symbol goes on only with the estimate of its\n"
        "  // own slot's pilot, a free DFT load memory and no earlier symbol waiting\n"
        "  // there for the demapper to release the DFT result, so the data of a slot\n"
        "  // whose pilot found no FFT memory are dropped. From the transmit deadline\n"
        "  // no symbol goes on, and one that waits for the IDFT is dropped.\n"
        "  assign rx_count_now    = receive_begin ? 8'd0 : rx_count;\n"
        "  assign rx_pilot_next   = fft_rx_first;\n"
        "  assign rx_own_estimate = estimate_valid && (estimate_slot == fft_rx_slot);\n"
        "  assign rx_room         = dft_load_free && !rx_loaded && !rx_yield && (rx_count_now < engine_rx_symbols);\n"
        "  assign rx_drop_asked   = rx_stale_ask || (fft_rx_ask && !rx_pilot_next && !(rx_room && rx_own_estimate));\n",
        "  logic       rx_stale_ask;\n"
        "\n"
        "  // A receive symbol goes on to pass five only if the DFT load memory is free\n"
        "  // and no earlier symbol still waits there for the demapper to release the\n"
        "  // DFT result. The pilot needs neither. From the transmit deadline no\n"
        "  // symbol goes on, and one that waits for the IDFT is dropped. A question\n"
        "  // in the first cycle of a receive slot is the first of that slot.\n"
        "  assign rx_count_now  = receive_begin ? 8'd0 : rx_count;\n"
        "  assign rx_pilot_next = rx_count_now == 8'd0;\n"
        "  assign rx_room       = dft_load_free && !rx_loaded && !rx_yield && (rx_count_now < engine_rx_symbols);\n"
        "  assign rx_drop_asked = rx_stale_ask || (fft_rx_ask && !rx_pilot_next && !rx_room);\n",
    ),
    (
        "rtl/slot_seq.sv",
        "        if (rx_pilot_next || (rx_room && rx_own_estimate)) begin\n",
        "        if (rx_pilot_next || rx_room) begin\n",
    ),
    (
        "rtl/slot_seq.sv",
        "        end else if (rx_room && rx_own_estimate) begin\n",
        "        end else if (rx_room) begin\n",
    ),
    (
        "rtl/slot_seq.sv",
        "  // Slot of the channel estimate. A lost pilot ends an estimate of the same\n"
        "  // slot number, which can only be four slots old, and a sample domain\n"
        "  // reset ends every estimate.\n"
        "  always_ff @(posedge clk) begin\n"
        "    if (!rst_n) begin\n"
        "      estimate_valid <= 1'b0;\n"
        "      estimate_slot  <= 2'd0;\n"
        "    end else if (smp_in_reset) begin\n"
        "      estimate_valid <= 1'b0;\n"
        "    end else if (fft_rx_ask && !rx_stale_ask && rx_pilot_next) begin\n"
        "      estimate_valid <= 1'b1;\n"
        "      estimate_slot  <= fft_rx_slot;\n"
        "    end else if (fft_rx_lost && fft_rx_lost_first && (fft_rx_lost_slot == estimate_slot)) begin\n"
        "      estimate_valid <= 1'b0;\n"
        "    end\n"
        "  end\n"
        "\n",
        "",
    ),
    (
        "rtl/slot_seq.sv",
        "  logic         tx_discard;\n"
        "  logic         tx_zero_sent;\n",
        "  logic         tx_discard;\n"
        "  logic [7:0]   tx_skipped;\n"
        "  logic [7:0]   tx_skipped_count;\n",
    ),
    (
        "rtl/slot_seq.sv",
        "  // reach the FIFO after the slot. A disable taken by the copy at the\n"
        "  // receive slot's end cancels the preparation, because the sample domain\n"
        "  // then stops before the transmit slot.\n",
        "  // reach the FIFO after the slot.\n",
    ),
    (
        "rtl/slot_seq.sv",
        "    end else if (tx_armed && !boundary && !cfg_req && !cfg_enable) begin\n"
        "      tx_armed <= 1'b0;\n",
        "",
    ),
    (
        "rtl/slot_seq.sv",
        "  assign tx_transform_start = (build_state == STAGE_MAPPED) && !build_zero && !result_valid && !dft_busy && !dft_start && !rx_hold;\n"
        "  assign tx_discard         = result_valid && !result_sent && !tx_active;\n"
        "  assign tx_zero_sent       = result_valid && !result_sent && !fft_busy && !fft_tx_start && !rx_hold && result_zero;\n"
        "  assign tx_underrun_event  = !tx_discard && tx_zero_sent;\n",
        "  assign tx_transform_start = (build_state == STAGE_MAPPED) && !build_zero && !result_valid && !dft_busy && !dft_start && !rx_hold;\n"
        "  assign tx_skipped         = ((tx_armed || tx_active) && (tx_queued < cfg_tx_symbols)) ? (cfg_tx_symbols - tx_queued) : 8'd0;\n"
        "  assign tx_discard         = result_valid && !result_sent && !tx_active;\n"
        "  assign tx_underrun_event  = (tx_queue && tx_queue_zero) || tx_discard;\n",
    ),
    (
        "rtl/slot_seq.sv",
        "  // that found no FFT memory can fall in one cycle and count two. A zero\n"
        "  // symbol counts as a transmit underrun when it is handed to the IFFT.\n",
        "  // that found no FFT memory can fall in one cycle and count two. Zero\n"
        "  // symbols and skipped symbols both count as transmit underruns.\n",
    ),
    (
        "rtl/slot_seq.sv",
        "      rx_drop_seen     <= 2'd0;\n"
        "      tx_underrun_seen <= 1'b0;\n"
        "    end else begin\n"
        "      rx_drop_seen     <= {1'b0, rx_drop_asked} + {1'b0, fft_rx_lost} + {1'b0, rx_yield_drop};\n"
        "      tx_underrun_seen <= tx_underrun_event;\n"
        "    end\n",
        "      rx_drop_seen     <= 2'd0;\n"
        "      tx_underrun_seen <= 1'b0;\n"
        "      tx_skipped_count <= 8'd0;\n"
        "    end else begin\n"
        "      rx_drop_seen     <= {1'b0, rx_drop_asked} + {1'b0, fft_rx_lost} + {1'b0, rx_yield_drop};\n"
        "      tx_underrun_seen <= tx_underrun_event;\n"
        "      if (transmit_end) begin\n"
        "        tx_skipped_count <= tx_skipped;\n"
        "      end else begin\n"
        "        tx_skipped_count <= 8'd0;\n"
        "      end\n"
        "    end\n",
    ),
    (
        "rtl/slot_seq.sv",
        "  assign tx_underruns_sum = {1'b0, tx_underruns} + 17'(tx_underrun_seen);\n",
        "  assign tx_underruns_sum = {1'b0, tx_underruns} + 17'(tx_underrun_seen) + 17'(tx_skipped_count);\n",
    ),
    (
        "rtl/slot_seq.sv",
        "        tx_underruns <= 16'(tx_underrun_seen);\n",
        "        tx_underruns <= 16'(tx_underrun_seen) + 16'(tx_skipped_count);\n",
    ),
]

# The slot sequencer of release 1.1, for the failing runs of the unit tests
# and proofs of the transmit deadline's drain term and of the symbols that a
# sample domain reset cuts. The edits follow SLOT_1_2, undo both fixes and
# keep the fft_rx_started port, unused, so that the benches build; apart
# from that line and the ports that SLOT_1_2 keeps, the copy is release
# 1.1's file byte for byte.
SLOT_1_1 = SLOT_1_2 + [
    (
        "rtl/slot_seq.sv",
        "  logic       rx_yield_drop;\n"
        "  logic [1:0] rx_unasked;\n"
        "  logic [1:0] rx_unasked_next;\n"
        "  logic [1:0] rx_stale;\n"
        "  logic       rx_stale_ask;\n",
        "  logic       rx_yield_drop;\n",
    ),
    (
        "rtl/slot_seq.sv",
        "  assign rx_drop_asked = rx_stale_ask || (fft_rx_ask && !rx_pilot_next && !rx_room);\n",
        "  assign rx_drop_asked = fft_rx_ask && !rx_pilot_next && !rx_room;\n",
    ),
    (
        "rtl/slot_seq.sv",
        "      if (rx_stale_ask) begin\n"
        "        fft_rx_drop <= 1'b1;\n"
        "      end\n"
        "\n"
        "      if (fft_rx_ask && !rx_stale_ask) begin\n",
        "      if (fft_rx_ask) begin\n",
    ),
    (
        "rtl/slot_seq.sv",
        "  // Symbols of a slot that a sample domain reset cuts\n"
        "  // The FFT collector starts a receive symbol when its start flag finds a\n"
        "  // free memory, and the symbol asks the pass-five question once it has\n"
        "  // 1,024 samples and four passes. rx_unasked counts the started symbols\n"
        "  // that have not asked yet: at most three, two open collections and a\n"
        "  // full memory. Every symbol started before or during a sample domain\n"
        "  // reset belongs to the slot that the reset cut, whether it was full,\n"
        "  // in its passes or still open (an open one is completed by the samples\n"
        "  // that follow the release). rx_stale holds how many of those have yet to\n"
        "  // ask, and their questions, and every question during the reset, are\n"
        "  // answered with a drop and counted in RX_DROPS, without counting as\n"
        "  // questions of the next slot, so no such symbol becomes that slot's\n"
        "  // pilot or data.\n"
        "  assign rx_unasked_next = rx_unasked + {1'b0, fft_rx_started} - {1'b0, fft_rx_ask};\n"
        "  assign rx_stale_ask    = fft_rx_ask && (smp_in_reset || (rx_stale != 2'd0));\n"
        "\n"
        "  always_ff @(posedge clk) begin\n"
        "    if (!rst_n) begin\n"
        "      rx_unasked <= 2'd0;\n"
        "      rx_stale   <= 2'd0;\n"
        "    end else begin\n"
        "      rx_unasked <= rx_unasked_next;\n"
        "      if (smp_in_reset) begin\n"
        "        rx_stale <= rx_unasked_next;\n"
        "      end else if (rx_stale_ask) begin\n"
        "        rx_stale <= rx_stale - 2'd1;\n"
        "      end\n"
        "    end\n"
        "  end\n"
        "\n",
        "",
    ),
    (
        "rtl/slot_seq.sv",
        "  // about M/2 + 1,400 cycles, so its load may start M/2 + 1,440 cycles\n"
        "  // before the transmit slot. A receive symbol's IDFT and unload hold the\n"
        "  // DFT memories and the demapper, and at full m_axis rate they take\n"
        "  // rx_drain_cycles from the IDFT start to the release of the DFT result,\n"
        "  // for the M and modulation of the receive slot, which the engines hold\n"
        "  // until it has drained (the shadow already holds the transmit slot's).\n"
        "  // The deadline is therefore M/2 + 1,440 + rx_drain_cycles before the\n"
        "  // transmit slot: from it no receive symbol starts its IDFT or goes on to\n"
        "  // pass five, one that waits for the IDFT is dropped and counted, and the\n"
        "  // pilot is loaded while the demapper finishes. With m_axis_tready high\n"
        "  // the last IDFT started before the deadline has released the DFT result\n"
        "  // when the pilot's load may start, and only a stall delays the pilot.\n",
        "  // about M/2 + 1,400 cycles. A stalled m_axis can hold the demapper past\n"
        "  // that point, so from M/2 + 1,440 cycles before the transmit slot a\n"
        "  // receive symbol that still waits for the IDFT is dropped and counted,\n"
        "  // and the pilot is loaded while the demapper finishes the last result.\n",
    ),
    (
        "rtl/slot_seq.sv",
        "  logic [16:0] deadline_margin;\n"
        "  logic [10:0] rx_drain_cycles;\n",
        "  logic [16:0] deadline_margin;\n",
    ),
    (
        "rtl/slot_seq.sv",
        "  // Cycles from the IDFT start decision to the demapper's release of the\n"
        "  // DFT result with m_axis_tready high: the IDFT (section 3.3 of the\n"
        "  // baseband specification) and the unload, which reads one word a cycle\n"
        "  // at QPSK and 16-QAM and sends one beat a cycle at 64-QAM. An M outside\n"
        "  // the four takes 480's figures, and the reserved modulation code 64-QAM's.\n"
        "  always_comb begin\n"
        "    case (engine_m)\n"
        "      10'd32:  rx_drain_cycles = engine_mod[1] ? 11'd158 : 11'd150;\n"
        "      10'd96:  rx_drain_cycles = engine_mod[1] ? 11'd307 : 11'd284;\n"
        "      10'd160: rx_drain_cycles = engine_mod[1] ? 11'd549 : 11'd512;\n"
        "      default: rx_drain_cycles = engine_mod[1] ? 11'd1435 : 11'd1328;\n"
        "    endcase\n"
        "  end\n"
        "\n"
        "  assign deadline_margin = {1'b0, gap_budget} - {8'd0, cfg_m[9:1]} - 17'd1440 - {6'd0, rx_drain_cycles};\n",
        "  assign deadline_margin = {1'b0, gap_budget} - {8'd0, cfg_m[9:1]} - 17'd1440;\n",
    ),
    (
        "rtl/slot_seq.sv",
        "  assert property (@(posedge clk) disable iff (!rst_n) fft_rx_ask |-> (rx_unasked != 2'd0 || fft_rx_started));\n"
        "  assert property (@(posedge clk) disable iff (!rst_n) fft_rx_started |-> (rx_unasked != 2'd3 || fft_rx_ask));\n",
        "",
    ),
]

# The drain time read from the shadow, which after the copy at the receive
# slot end holds the transmit slot's M and modulation
DRAIN_SHADOW = (
    "rtl/slot_seq.sv",
    "    case (engine_m)\n"
    "      10'd32:  rx_drain_cycles = engine_mod[1] ? 11'd158 : 11'd150;\n"
    "      10'd96:  rx_drain_cycles = engine_mod[1] ? 11'd307 : 11'd284;\n"
    "      10'd160: rx_drain_cycles = engine_mod[1] ? 11'd549 : 11'd512;\n"
    "      default: rx_drain_cycles = engine_mod[1] ? 11'd1435 : 11'd1328;\n",
    "    case (cfg_m)\n"
    "      10'd32:  rx_drain_cycles = cfg_mod[1] ? 11'd158 : 11'd150;\n"
    "      10'd96:  rx_drain_cycles = cfg_mod[1] ? 11'd307 : 11'd284;\n"
    "      10'd160: rx_drain_cycles = cfg_mod[1] ? 11'd549 : 11'd512;\n"
    "      default: rx_drain_cycles = cfg_mod[1] ? 11'd1435 : 11'd1328;\n",
)

# The transmit deadline one cycle early
DEADLINE_EARLY = (
    "rtl/slot_seq.sv",
    " - 17'd1440 - {6'd0, rx_drain_cycles};\n",
    " - 17'd1440 - {6'd0, rx_drain_cycles} - 17'd1;\n",
)

# A start shown for every start flag taken in, including one that finds no
# free memory and is lost
FFT_STARTED_FLAG = (
    "rtl/fft_engine.sv",
    "  assign rx_started = allocate_take;\n",
    "  assign rx_started = frx_start && frx_valid && frx_ready;\n",
)

# A lost pilot that leaves the estimate of its slot number in place, so that
# a slot's data symbols are equalized with the estimate of four slots before
ESTIMATE_KEPT = (
    "rtl/slot_seq.sv",
    "    end else if (fft_rx_lost && fft_rx_lost_first && (fft_rx_lost_slot == estimate_slot)) begin\n"
    "      estimate_valid <= 1'b0;\n",
    "",
)

# The cut symbols counted from the open count before the cycle's start and
# question, so that a start or a question in the last cycle of a sample
# domain reset is lost
STALE_LATE = (
    "rtl/slot_seq.sv",
    "        rx_stale <= rx_unasked_next;\n",
    "        rx_stale <= rx_unasked;\n",
)

# The slot sequencer as released in 1.0.1, for the failing runs of the
# proof and the unit test of a question in a receive slot's first cycle.
# The edits follow SLOT_1_1 and undo the first-question fix and the
# deadline's symbol define, so that apart from the unused fft_rx_started
# port and the ports that SLOT_1_2 keeps the copy is the released file byte
# for byte.
RELEASED_SLOT = SLOT_1_1 + [
    (
        "rtl/slot_seq.sv",
        "  logic [7:0] rx_count;\n"
        "  logic [7:0] rx_count_now;\n",
        "  logic [7:0] rx_count;\n",
    ),
    (
        "rtl/slot_seq.sv",
        "  // symbol goes on, and one that waits for the IDFT is dropped. A question\n"
        "  // in the first cycle of a receive slot is the first of that slot.\n"
        "  assign rx_count_now  = receive_begin ? 8'd0 : rx_count;\n"
        "  assign rx_pilot_next = rx_count_now == 8'd0;\n"
        "  assign rx_room       = dft_load_free && !rx_loaded && !rx_yield && (rx_count_now < engine_rx_symbols);\n",
        "  // symbol goes on, and one that waits for the IDFT is dropped.\n"
        "  assign rx_pilot_next = rx_count == 8'd0;\n"
        "  assign rx_room       = dft_load_free && !rx_loaded && !rx_yield && (rx_count < engine_rx_symbols);\n",
    ),
    (
        "rtl/slot_seq.sv",
        "      if (fft_rx_ask) begin\n"
        "        if (rx_count_now != 8'hFF) begin\n"
        "          rx_count <= rx_count_now + 8'd1;\n",
        "      if (receive_begin) begin\n"
        "        rx_count <= 8'd0;\n"
        "      end else if (fft_rx_ask) begin\n"
        "        if (rx_count != 8'hFF) begin\n"
        "          rx_count <= rx_count + 8'd1;\n",
    ),
    (
        "rtl/slot_seq.sv",
        "          rx_loaded <= 1'b1;\n"
        "        end\n"
        "      end else if (receive_begin) begin\n"
        "        rx_count <= 8'd0;\n"
        "      end\n",
        "          rx_loaded <= 1'b1;\n"
        "        end\n"
        "      end\n",
    ),
    (
        "rtl/slot_seq.sv",
        "  // The gap is G symbols from the end of the receive slot, G x 1,562.5\n"
        "  // core cycles at 1.125 GHz, and the deadline is taken only three cycles\n"
        "  // after the copy at the slot end, once the new G has passed its two\n"
        "  // registers.\n",
        "  // The gap is G x 1,562.5 cycles from the end of the receive slot, and\n"
        "  // the deadline is taken only three cycles after the copy at the slot end,\n"
        "  // once the new G has passed its two registers.\n",
    ),
    (
        "rtl/slot_seq.sv",
        "    gap_budget <= 16'((20'(cfg_gap) * 20'(TWO_SYMBOL_CYCLES)) >> 1);\n",
        "    gap_budget <= {2'd0, cfg_gap, 10'd0} + {3'd0, cfg_gap, 9'd0} + {8'd0, cfg_gap, 4'd0}\n"
        "                + {9'd0, cfg_gap, 3'd0} + {11'd0, cfg_gap, 1'b0} + {13'd0, cfg_gap[3:1]};\n",
    ),
]

# Bit 5 of u_fft.symbol_m at 1 in every reader, the sign-off mutant 10, and
# bit 4 at 1 instead for the proof's failing run
SYMBOL_M_BIT5 = [
    (
        "rtl/fft_engine.sv",
        "(quarter_offset[q] < symbol_m);\n",
        "(quarter_offset[q] < (symbol_m | 10'd32));\n",
    ),
    (
        "rtl/fft_engine.sv",
        "    .cfg_m          (symbol_m),\n",
        "    .cfg_m          (symbol_m | 10'd32),\n",
    ),
]
SYMBOL_M_BIT4 = [
    (
        "rtl/fft_engine.sv",
        "(quarter_offset[q] < symbol_m);\n",
        "(quarter_offset[q] < (symbol_m | 10'd16));\n",
    ),
    (
        "rtl/fft_engine.sv",
        "    .cfg_m          (symbol_m),\n",
        "    .cfg_m          (symbol_m | 10'd16),\n",
    ),
]

# u_cnv.tx_quiet at 0, the sign-off mutant 12
TX_QUIET_LOW = (
    "rtl/cnv_if.sv",
    "      tx_quiet <= (tx_quiet && slot_tx_enable) || !fifo_rst_n;\n",
    "      tx_quiet <= 1'b0;\n",
)

# A FIFO reset that silences the slot only through the quiet flag, one
# cycle late, for the proof's failing run
TX_LIVE_LATE = (
    "rtl/cnv_if.sv",
    "  assign tx_live      = slot_tx_enable && fifo_rst_n && !tx_quiet;\n",
    "  assign tx_live      = slot_tx_enable && !tx_quiet;\n",
)

# Bit 2 of the gap at 0 where the shown phase's part length is read, the
# sign-off mutant 19
SHOWN_GAP_BIT2 = (
    "rtl/slot_seq_smp.sv",
    "  assign shown_empty = phase_length(slot_phase, cfg_rx_symbols, cfg_tx_symbols, shadow_gap) == 8'd0;\n",
    "  assign shown_empty = phase_length(slot_phase, cfg_rx_symbols, cfg_tx_symbols,\n"
    "                                    {shadow_gap[3], 1'b0, shadow_gap[1:0]}) == 8'd0;\n",
)

MUTANTS = {
    "16": {"edits": [TX_FIFO_INSTANCE], "added": [(TX_GRAY_SYNC, "async_fifo_tx"), (TX_GRAY_STAGE, "sync_2ff_tx")]},
    "19": {"edits": [STATUS_INSTANCE], "added": [(STATUS_LAUNCH, "req_ack_source_smp")]},
    "90": {"edits": [FFT_ANSWERED], "added": []},
    "101": {"edits": [DEMAP_HOLD], "added": []},
    "fft_idle": {"edits": [FFT_IDLE], "added": []},
    "fft_symbol_m_bit5": {"edits": SYMBOL_M_BIT5, "added": []},
    "fft_symbol_m_bit4": {"edits": SYMBOL_M_BIT4, "added": []},
    "cnv_quiet_low": {"edits": [TX_QUIET_LOW], "added": []},
    "cnv_live_late": {"edits": [TX_LIVE_LATE], "added": []},
    "smp_shown_gap_bit2": {"edits": [SHOWN_GAP_BIT2], "added": []},
    "fft_started_flag": {"edits": [FFT_STARTED_FLAG], "added": []},
    "slot_1_1": {"edits": SLOT_1_1, "added": []},
    "slot_1_2": {"edits": SLOT_1_2, "added": []},
    "slot_release_1_2": {"edits": SLOT_RELEASE_1_2, "added": []},
    "slot_drain_shadow": {"edits": [DRAIN_SHADOW], "added": []},
    "slot_deadline_early": {"edits": [DEADLINE_EARLY], "added": []},
    "slot_estimate_kept": {"edits": [ESTIMATE_KEPT], "added": []},
    "slot_stale_late": {"edits": [STALE_LATE], "added": []},
    "slot_released": {"edits": RELEASED_SLOT, "added": []},
}


# An edit must match exactly once, so that a change of the RTL stops the
# script instead of leaving a copy unmutated. Edits of one file apply in turn.
def apply(edit, text=None):
    path, old, new = edit
    if text is None:
        text = (ROOT / path).read_text()
    if text.count(old) != 1:
        sys.exit(f"mutate.py: the text to change is found {text.count(old)} times in {path}")
    return text.replace(old, new)


def rename_modules(text, suffix):
    return re.sub(r"^module (\w+)", lambda match: f"module {match.group(1)}{suffix}", text, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("folder")
    parser.add_argument("--suffix", default="")
    args = parser.parse_args()

    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    mutant = MUTANTS[args.mutant]

    changed = {}
    for edit in mutant["edits"]:
        changed[edit[0]] = apply(edit, changed.get(edit[0]))

    for path, text in changed.items():
        if args.suffix:
            text = rename_modules(text, args.suffix)
        copy = folder / Path(path).name
        copy.write_text(text)
        print(f"replace {path} {copy}")

    for edit, module in mutant["added"]:
        text = apply(edit)
        text = re.sub(r"^module \w+", f"module {module}", text, count=1, flags=re.M)
        copy = folder / f"{module}.sv"
        copy.write_text(text)
        print(f"add {copy}")


if __name__ == "__main__":
    main()
