// ============================================================================
// tb_ring_master.sv  Register ring master sending queued frames
// ============================================================================

`timescale 1ns / 1ps

module tb_ring_master
  import julier_tb_pkg::*;
(
  input  logic        clk,
  output logic [15:0] data,
  output logic        valid,
  output logic        idle
);

  localparam int TIMEOUT = 200;

  // Request: {await response, gap between words[7:0], idle cycles after[7:0], frame[47:0]}
  logic [64:0] request;
  int          word;
  int          pause;
  int          waiting;
  logic [48:0] frame;

  initial begin
    data               = '0;
    valid              = 1'b0;
    idle               = 1'b1;
    word               = 3;
    pause              = 0;
    waiting            = 0;
    ring_accesses_done = 0;
  end

  // ==========================================================================
  // Response of an access
  // ==========================================================================
  task automatic take_response();
    frame = ring_frames.pop_front();
    ring_response = frame[31:0];
    if (frame[47:46] != CMD_RESPONSE || frame[45:40] != 6'd0 || frame[39:32] != request[39:32]) begin
      fail($sformatf("ring response %h to frame %h", frame[47:0], request[47:0]));
    end
    if (frame[48]) begin
      fail("ring response words not on consecutive cycles");
    end
    waiting = 0;
    ring_accesses_done++;
  endtask

  // ==========================================================================
  // Sender
  // ==========================================================================
  always @(posedge clk) begin
    if (waiting > 0) begin
      if (ring_frames.size() != 0) begin
        take_response();
      end else if (waiting == TIMEOUT) begin
        fail($sformatf("no ring response to frame %h", request[47:0]));
        ring_response = 32'h0;
        waiting = 0;
        ring_accesses_done++;
      end else begin
        waiting++;
      end
    end

    if (pause > 0) begin
      valid <= 1'b0;
      data  <= '0;
      pause--;
    end else begin
      if (word == 3 && waiting == 0 && ring_requests.size() != 0) begin
        request = ring_requests.pop_front();
        word    = 0;
      end
      if (word < 3) begin
        valid <= 1'b1;
        data  <= request[47 - 16 * word -: 16];
        word++;
        if (word == 3) begin
          pause   = int'(request[55:48]);
          waiting = request[64] ? 1 : 0;
        end else begin
          pause = int'(request[63:56]);
        end
      end else begin
        valid <= 1'b0;
        data  <= '0;
      end
    end
    idle <= (word == 3) && (pause == 0) && (waiting == 0) && (ring_requests.size() == 0);
  end

endmodule
