// Memory BIST testbench of the port
`timescale 1ns/1ps

module lmp_mbist_tb;

  // March C- lengths from the specification's Test section
  localparam integer TOP_CYCLES = 20482;
  localparam integer MIG_CYCLES = 10242;
  localparam integer MARGIN = 64;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_PWR_CTRL = 8'h01;
  localparam logic [7:0] REG_PWR_STATUS = 8'h02;
  localparam logic [7:0] REG_MBIST_CTRL = 8'h03;
  localparam logic [7:0] REG_MBIST_STATUS = 8'h04;

  // clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    #0.25;
    forever begin
      clk = 1'b1;
      #0.555;
      clk = 1'b0;
      #0.556;
    end
  end

  initial begin
    #0.9;
    forever begin
      ring_clk = 1'b1;
      #2.0;
      ring_clk = 1'b0;
      #2.0;
    end
  end

  integer cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // ports
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [7:0]   scan_out;
  logic         mig_pwr_en;
  logic         mig_pwr_good = 1'b0;
  logic         fab_sq_ready;
  logic         fab_cq_valid;
  logic [127:0] fab_cq_data;
  logic         fab_cq_irq;
  logic         fab_cq_irq_only;
  logic [7:0]   fab_cq_vector;
  logic         fab_db_ready;
  logic         fab_rej_valid;
  logic         fab_rej_kind;
  logic [7:0]   fab_rej_qid;
  logic [63:0]  fab_rej_data;
  logic         be_sq_valid;
  logic [255:0] be_sq_data;
  logic         be_sq_last;
  logic [7:0]   be_sq_qid;
  logic         be_cq_ready;
  logic         peer_tx_valid;
  logic [127:0] peer_tx_data;
  logic         peer_tx_last;
  logic         peer_rx_ready;
  logic [15:0]  ring_in_data;
  logic         ring_in_frame;
  logic [15:0]  ring_out_data;
  logic         ring_out_frame;

  lmp_port dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out),
    .mig_pwr_en      (mig_pwr_en),
    .mig_pwr_good    (mig_pwr_good),
    .fab_sq_valid    (1'b0),
    .fab_sq_ready    (fab_sq_ready),
    .fab_sq_data     (256'd0),
    .fab_sq_last     (1'b0),
    .fab_sq_qid      (8'd0),
    .fab_cq_valid    (fab_cq_valid),
    .fab_cq_ready    (1'b1),
    .fab_cq_data     (fab_cq_data),
    .fab_cq_irq      (fab_cq_irq),
    .fab_cq_irq_only (fab_cq_irq_only),
    .fab_cq_vector   (fab_cq_vector),
    .fab_db_valid    (1'b0),
    .fab_db_ready    (fab_db_ready),
    .fab_db_data     (64'd0),
    .fab_rej_valid   (fab_rej_valid),
    .fab_rej_ready   (1'b1),
    .fab_rej_kind    (fab_rej_kind),
    .fab_rej_qid     (fab_rej_qid),
    .fab_rej_data    (fab_rej_data),
    .be_sq_valid     (be_sq_valid),
    .be_sq_ready     (1'b1),
    .be_sq_data      (be_sq_data),
    .be_sq_last      (be_sq_last),
    .be_sq_qid       (be_sq_qid),
    .be_cq_valid     (1'b0),
    .be_cq_ready     (be_cq_ready),
    .be_cq_data      (128'd0),
    .peer_tx_valid   (peer_tx_valid),
    .peer_tx_ready   (1'b1),
    .peer_tx_data    (peer_tx_data),
    .peer_tx_last    (peer_tx_last),
    .peer_rx_valid   (1'b0),
    .peer_rx_ready   (peer_rx_ready),
    .peer_rx_data    (128'd0),
    .peer_rx_last    (1'b0),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame)
  );

  lmp_ring_host u_ring (
    .ring_clk       (ring_clk),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  // Let the board's rail follow mig_pwr_en
  integer rail_count = 0;
  always @(posedge clk) begin
    if (mig_pwr_en === 1'b1 && !mig_pwr_good) begin
      rail_count = rail_count + 1;
      if (rail_count >= 40) begin
        mig_pwr_good <= 1'b1;
        rail_count = 0;
      end
    end else if (mig_pwr_en !== 1'b1 && mig_pwr_good) begin
      rail_count = rail_count + 1;
      if (rail_count >= 6) begin
        mig_pwr_good <= 1'b0;
        rail_count = 0;
      end
    end else begin
      rail_count = 0;
    end
  end

  integer      errors = 0;
  logic [15:0] data;
  integer      started;
  integer      top_done_at;
  integer      mig_done_at;
  logic        top_fail;
  logic        mig_fail;
  integer      polls;

  task automatic expect_register(input logic [7:0] address, input logic [15:0] value, input logic [15:0] mask,
                                 input string what);
    logic [15:0] read_data;
    u_ring.read(address, read_data);
    if ((read_data & mask) !== (value & mask)) begin
      $display("mbist: cycle %0d %s reads %h, expected %h under mask %h", cycle, what, read_data, value, mask);
      errors = errors + 1;
    end
  endtask

  initial begin
    top_done_at = -1;
    mig_done_at = -1;
    top_fail = 1'bx;
    mig_fail = 1'bx;

    // Release both resets at their minimum lengths
    fork
      begin
        repeat (32) @(posedge clk);
        #0.05 rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge ring_clk);
        #0.05 ring_rst_n = 1'b1;
      end
    join
    repeat (16) @(posedge clk);
    expect_register(REG_ID, 16'h4C50, 16'hFFFF, "ID");
    expect_register(REG_MBIST_STATUS, 16'h0000, 16'hFFFF, "MBIST_STATUS after reset");

    // Power the partition up
    u_ring.write(REG_PWR_CTRL, 16'h0001);
    polls = 0;
    data = 16'h0000;
    while (data[4:0] !== 5'h0C && polls < 60) begin
      u_ring.read(REG_PWR_STATUS, data);
      polls = polls + 1;
    end
    if (data[4:0] !== 5'h0C) begin
      $display("mbist: PWR_STATUS %h, the partition never came on", data);
      errors = errors + 1;
    end
    $display("cycle %0d: partition on, PWR_STATUS %h", cycle, data);

    // Start both memory tests
    u_ring.write(REG_MBIST_CTRL, 16'h0003);
    started = cycle;
    $display("cycle %0d: both memory tests started", cycle);

    // Poll until both report done
    data = 16'h0000;
    while ((data[0] !== 1'b1 || data[2] !== 1'b1) && cycle < started + TOP_CYCLES + 2 * MARGIN) begin
      u_ring.read(REG_MBIST_STATUS, data);
      if (^data[3:0] === 1'bx) begin
        $display("mbist: cycle %0d MBIST_STATUS reads %b", cycle, data[3:0]);
        errors = errors + 1;
      end
      if (data[2] === 1'b1 && mig_done_at < 0) begin
        mig_done_at = cycle;
        mig_fail = data[3];
        $display("cycle %0d: partition test done after about %0d cycles, fail %b", cycle, cycle - started, data[3]);
      end
      if (data[0] === 1'b1 && top_done_at < 0) begin
        top_done_at = cycle;
        top_fail = data[1];
        $display("cycle %0d: top test done after about %0d cycles, fail %b", cycle, cycle - started, data[1]);
      end
    end

    // Judge the lengths and the results
    if (top_done_at < 0) begin
      $display("mbist: top test not done %0d cycles after its start", cycle - started);
      errors = errors + 1;
    end else if (top_done_at - started < TOP_CYCLES - MARGIN || top_done_at - started > TOP_CYCLES + MARGIN) begin
      $display("mbist: top test done after about %0d cycles, not within %0d of %0d", top_done_at - started, MARGIN,
               TOP_CYCLES);
      errors = errors + 1;
    end
    if (mig_done_at < 0) begin
      $display("mbist: partition test not done %0d cycles after its start", cycle - started);
      errors = errors + 1;
    end else if (mig_done_at - started < MIG_CYCLES - MARGIN || mig_done_at - started > MIG_CYCLES + MARGIN) begin
      $display("mbist: partition test done after about %0d cycles, not within %0d of %0d", mig_done_at - started,
               MARGIN, MIG_CYCLES);
      errors = errors + 1;
    end
    errors = errors + u_ring.errors;
    if (errors != 0)
      $display("RESULT error, %0d errors", errors);
    else
      $display("RESULT top %s, partition %s", top_fail ? "fail" : "pass", mig_fail ? "fail" : "pass");
    $finish;
  end

endmodule
