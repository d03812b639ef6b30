// Register ring host for the gate-level benches
`timescale 1ns/1ps

module lmp_ring_host (
  input  logic        ring_clk,
  output logic [15:0] ring_in_data,
  output logic        ring_in_frame,
  input  logic [15:0] ring_out_data,
  input  logic        ring_out_frame
);

  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_FETCH = 2'd3;
  localparam integer RETRIES = 4000;

  integer      errors = 0;
  logic [15:0] idle_word = 16'h1357;
  logic        busy = 1'b0;

  // frame that came back
  logic        second = 1'b0;
  logic        returned = 1'b0;
  logic [15:0] back_word0 = '0;
  logic [15:0] back_word1 = '0;

  initial begin
    ring_in_data = '0;
    ring_in_frame = 1'b0;
  end

  // Pair the words of each frame that comes back
  always @(posedge ring_clk) begin
    if (ring_out_frame === 1'b1 && !second) begin
      back_word0 <= ring_out_data;
      second <= 1'b1;
    end else if (second) begin
      back_word1 <= ring_out_data;
      returned <= 1'b1;
      second <= 1'b0;
    end
  end

  // Send one frame and wait for it to come back
  task automatic exchange(input logic [15:0] word0, input logic [15:0] word1,
                          output logic [15:0] back0, output logic [15:0] back1);
    integer waited;
    @(posedge ring_clk);
    #0.2;
    returned = 1'b0;
    ring_in_data = word0;
    ring_in_frame = 1'b1;
    @(posedge ring_clk);
    #0.2;
    ring_in_data = word1;
    @(posedge ring_clk);
    #0.2;
    ring_in_frame = 1'b0;
    waited = 0;
    while (!returned && waited < 16) begin
      idle_word = {idle_word[14:0], idle_word[15] ^ idle_word[13] ^ idle_word[12] ^ idle_word[10]};
      ring_in_data = idle_word;
      @(posedge ring_clk);
      #0.2;
      waited = waited + 1;
    end
    if (!returned) begin
      $display("ring: frame %h %h did not come back", word0, word1);
      errors = errors + 1;
      back0 = 16'hFFFF;
      back1 = 16'hFFFF;
    end else begin
      back0 = back_word0;
      back1 = back_word1;
    end
  endtask

  // Write a register, sending again while not taken
  task automatic write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] back0;
    logic [15:0] back1;
    integer tries;
    while (busy)
      @(posedge ring_clk);
    busy = 1'b1;
    tries = 0;
    back0 = '0;
    while (back0[13] !== 1'b1 && tries <= RETRIES) begin
      exchange({OP_WRITE, 2'b00, 4'h0, address}, data, back0, back1);
      tries = tries + 1;
    end
    if (back0[13] !== 1'b1) begin
      $display("ring: write of %h to %h never taken", data, address);
      errors = errors + 1;
    end
    busy = 1'b0;
  endtask

  // Read a register: request until taken, then fetch until done
  task automatic read(input logic [7:0] address, output logic [15:0] data);
    logic [15:0] back0;
    logic [15:0] back1;
    integer tries;
    while (busy)
      @(posedge ring_clk);
    busy = 1'b1;
    data = 16'hDEAD;
    tries = 0;
    back0 = '0;
    while (back0[13] !== 1'b1 && tries <= RETRIES) begin
      exchange({OP_READ, 2'b00, 4'h0, address}, 16'h0000, back0, back1);
      tries = tries + 1;
    end
    if (back0[13] !== 1'b1) begin
      $display("ring: read request of %h never taken", address);
      errors = errors + 1;
    end else begin
      tries = 0;
      back0 = '0;
      while (back0[13] !== 1'b1 && tries <= RETRIES) begin
        exchange({OP_FETCH, 2'b00, 4'h0, address}, 16'h0000, back0, back1);
        tries = tries + 1;
      end
      if (back0[13] !== 1'b1) begin
        $display("ring: read fetch of %h never done", address);
        errors = errors + 1;
      end else begin
        data = back1;
      end
    end
    busy = 1'b0;
  endtask

endmodule
