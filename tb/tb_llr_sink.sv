// ============================================================================
// tb_llr_sink.sv  AXI4-Stream LLR slave and receive symbol checker
// ============================================================================

`timescale 1ns / 1ps

module tb_llr_sink
  import julier_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  int          ready_percent,
  input  logic        stall,
  input  logic [63:0] tdata,
  input  logic [7:0]  tkeep,
  input  logic        tvalid,
  input  logic        tlast,
  output logic        tready
);

  // ==========================================================================
  // Results
  // ==========================================================================
  int symbols;
  int matched;
  int unmatched;
  int bit_errors;
  int exact_checked;
  int exact_errors;
  int equal_named;
  int length_errors;
  int order_errors;
  int missing;
  int cut_by_reset;
  int first_serial;
  int last_serial;

  int  history_serial [MAX_HISTORY];
  int  history_llrs   [MAX_HISTORY];
  real history_time   [MAX_HISTORY];
  int  history_errors [MAX_HISTORY];

  // LLRs of the sign bits (the first two of each point's bits_per_point)
  // and how many of them are 0, as a zero estimate or a zero symbol gives
  int  bits_per_point;
  int  history_signs      [MAX_HISTORY];
  int  history_sign_zeros [MAX_HISTORY];

  // ==========================================================================
  // Symbol in progress
  // ==========================================================================
  logic signed [7:0] llr [MAX_LLRS + 8];
  int   count;
  logic held_valid;
  logic [63:0] held_data;
  logic [7:0]  held_keep;
  logic        held_last;

  initial begin
    tready            = 1'b0;
    symbols           = 0;
    matched           = 0;
    unmatched         = 0;
    bit_errors        = 0;
    exact_checked     = 0;
    exact_errors      = 0;
    equal_named       = 0;
    length_errors     = 0;
    order_errors      = 0;
    missing           = 0;
    cut_by_reset      = 0;
    first_serial      = -1;
    last_serial       = -1;
    count             = 0;
    held_valid        = 1'b0;
    bits_per_point    = 2;
  end

  // ==========================================================================
  // Symbol check
  // ==========================================================================
  // A symbol is named by the serial in its first 32 LLR signs. Every LLR
  // of a named symbol must carry the sign of its payload bit, and LLR 0
  // counts as wrong because the loopback has no noise.
  task automatic finish_symbol();
    logic [15:0] tag;
    logic [15:0] check;
    bit          named;
    int          serial;
    int          wrong;
    int          signs;
    int          sign_zeros;

    wrong = 0;
    named = (count >= 32);
    for (int index = 0; index < 32 && named; index++) begin
      if (llr[index] == 0) begin
        named = 1'b0;
      end
    end
    if (named) begin
      for (int index = 0; index < 16; index++) begin
        tag[index]   = llr[index] < 0;
        check[index] = llr[index + 16] < 0;
      end
      named = (check == ~tag);
    end
    serial = named ? int'(tag) : -1;
    if (named && sent_llrs[serial] == 0) begin
      fail($sformatf("LLR symbol names serial %0d, which was never sent", serial));
      named = 1'b0;
    end
    if (named && sent_llrs[serial] < 0) begin
      fail($sformatf("serial %0d was sent with broken framing and must have been discarded", serial));
      named = 1'b0;
    end

    if (!legal_llrs(count)) begin
      length_errors++;
      fail($sformatf("receive symbol of %0d LLRs, no configuration gives that", count));
    end

    if (named) begin
      matched++;
      if (count != sent_llrs[serial]) begin
        length_errors++;
        fail($sformatf("serial %0d: %0d LLRs received, %0d bits sent", serial, count, sent_llrs[serial]));
      end
      for (int index = 0; index < count; index++) begin
        if (llr[index] == 0 || ((llr[index] < 0) != payload_bit(payload_seed, serial, index))) begin
          wrong++;
        end
      end
      bit_errors += wrong;
      if (serial <= last_serial) begin
        order_errors++;
        fail($sformatf("serial %0d received after serial %0d", serial, last_serial));
      end else if (last_serial >= 0) begin
        missing += serial - last_serial - 1;
      end
      if (first_serial < 0) begin
        first_serial = serial;
      end
      if (serial > last_serial) begin
        last_serial = serial;
      end
      if (serial < vector_symbols && count == vector_llrs) begin
        exact_checked++;
        for (int index = 0; index < count; index++) begin
          if (llr[index] !== vector_data[serial * vector_llrs + index]) begin
            exact_errors++;
          end
        end
      end
    end else begin
      unmatched++;
      // A symbol whose serial tag the channel has turned is still named
      // when it equals one of the model's symbols value for value
      for (int vector = 0; vector < vector_symbols && count == vector_llrs; vector++) begin
        bit same;
        same = 1'b1;
        for (int index = 0; index < count && same; index++) begin
          same = (llr[index] === vector_data[vector * vector_llrs + index]);
        end
        if (same) begin
          exact_checked++;
          equal_named++;
          break;
        end
      end
    end

    signs      = 0;
    sign_zeros = 0;
    for (int index = 0; index < count && index < MAX_LLRS + 8; index++) begin
      if (index % bits_per_point < 2) begin
        signs++;
        if (llr[index] == 0) begin
          sign_zeros++;
        end
      end
    end

    if (symbols < MAX_HISTORY) begin
      history_signs[symbols]      = signs;
      history_sign_zeros[symbols] = sign_zeros;
      history_serial[symbols] = serial;
      history_llrs[symbols]   = count;
      history_time[symbols]   = $realtime;
      history_errors[symbols] = wrong;
    end
    symbols++;
    count = 0;
  endtask

  // Serials count from 0 again for the next model case of the run
  task automatic restart();
    last_serial = -1;
  endtask

  // ==========================================================================
  // Slave
  // ==========================================================================
  always @(posedge clk) begin
    if (!rst_n) begin
      if (count != 0) begin
        cut_by_reset++;
      end
      count      = 0;
      held_valid = 1'b0;
    end else begin
      // AXI4-Stream: a beat once offered stays unchanged until taken
      if (held_valid) begin
        if (tvalid !== 1'b1) begin
          fail("m_axis_tvalid fell before the beat was accepted");
        end else if (tdata !== held_data || tkeep !== held_keep || tlast !== held_last) begin
          fail("m_axis beat changed before it was accepted");
        end
      end
      if (tvalid === 1'b1 && ($isunknown(tdata) || $isunknown(tkeep) || $isunknown(tlast))) begin
        fail("m_axis beat holds X");
      end
      if ($isunknown(tvalid)) begin
        fail("m_axis_tvalid is X after reset");
      end

      if (tvalid === 1'b1 && tready) begin
        if (!tlast && tkeep !== 8'hFF) begin
          fail($sformatf("m_axis_tkeep %h on a beat without tlast", tkeep));
        end
        if (tlast && tkeep !== 8'hFF && tkeep !== 8'h0F) begin
          fail($sformatf("m_axis_tkeep %h on the last beat", tkeep));
        end
        for (int byte_index = 0; byte_index < 8; byte_index++) begin
          if (tkeep[byte_index]) begin
            if (count < MAX_LLRS + 8) begin
              llr[count] = tdata[8 * byte_index +: 8];
            end
            count++;
          end else if (tdata[8 * byte_index +: 8] !== 8'h00) begin
            fail("m_axis byte outside tkeep is not zero");
          end
        end
        if (count > MAX_LLRS) begin
          fail("m_axis symbol longer than any configuration, tlast missing");
          count = 0;
        end else if (tlast) begin
          finish_symbol();
        end
      end

      held_valid = (tvalid === 1'b1) && !tready;
      held_data  = tdata;
      held_keep  = tkeep;
      held_last  = tlast;
    end

    tready <= !stall && ($urandom_range(99) < ready_percent);
  end

endmodule
