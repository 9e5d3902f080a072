// ============================================================================
// tb_payload_source.sv  AXI4-Stream payload master with numbered symbols
// ============================================================================

`timescale 1ns / 1ps

module tb_payload_source
  import julier_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  int          llrs,
  input  int          idle_percent,
  input  int          bad_frame,
  input  int          ahead_limit,
  input  int          consumed,
  output logic [63:0] tdata,
  output logic        tvalid,
  output logic        tlast,
  output logic        tuser,
  input  logic        tready,
  output int          next_serial,
  output logic        busy,
  output int          frame_kind
);

  int beat;
  int beats;
  int last_index;
  bit finished;

  // ==========================================================================
  // Beat contents
  // ==========================================================================
  // frame_kind 1 ends a symbol one beat early, 2 leaves out its tlast and
  // 3 sends two beats with no tuser. Each is one framing error.
  task automatic present();
    tdata  <= {payload_word(payload_seed, next_serial, 2 * beat + 1),
               payload_word(payload_seed, next_serial, 2 * beat)};
    tvalid <= 1'b1;
    tuser  <= (beat == 0) && (frame_kind != 3);
    tlast  <= (beat == last_index) && (frame_kind != 2) && (frame_kind != 3);
  endtask

  // Serials count from 0 again for the next model case of the run; only
  // while the master is disabled and idle
  task automatic restart();
    if (enable || busy) begin
      fail("payload source restarted while sending");
    end
    next_serial = 0;
    for (int serial = 0; serial < MAX_SERIALS; serial++) begin
      sent_llrs[serial] = 0;
    end
  endtask

  // ==========================================================================
  // Master
  // ==========================================================================
  initial begin
    tvalid      = 1'b0;
    tdata       = '0;
    tlast       = 1'b0;
    tuser       = 1'b0;
    next_serial = 0;
    busy        = 1'b0;
    frame_kind  = 0;
    beat        = 0;
    beats       = 0;
    last_index  = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      // a symbol cut by reset starts again with the same serial
      tvalid <= 1'b0;
      tuser  <= 1'b0;
      tlast  <= 1'b0;
      busy   <= 1'b0;
      beat   = 0;
    end else if (!(tvalid && !tready)) begin
      finished = 1'b0;
      if (tvalid && tready) begin
        if (beat == last_index) begin
          if (next_serial == MAX_SERIALS - 1) begin
            fail("payload serials exhausted");
          end
          sent_llrs[next_serial] = (frame_kind == 0) ? llrs : -1;
          next_serial = next_serial + 1;
          finished = 1'b1;
          beat = 0;
        end else begin
          beat = beat + 1;
        end
      end
      tvalid <= 1'b0;
      tuser  <= 1'b0;
      tlast  <= 1'b0;
      if (!busy || finished) begin
        if (enable && $urandom_range(99) >= idle_percent &&
            (ahead_limit == 0 || next_serial - consumed < ahead_limit)) begin
          frame_kind = bad_frame;
          beats      = payload_beats(llrs);
          last_index = (frame_kind == 1) ? beats - 2 : (frame_kind == 3) ? 1 : beats - 1;
          busy       <= 1'b1;
          beat       = 0;
          present();
        end else begin
          busy <= 1'b0;
        end
      end else if ($urandom_range(99) >= idle_percent) begin
        present();
      end
    end
  end

endmodule
