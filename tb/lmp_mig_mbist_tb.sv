// Partition memory BIST testbench
`timescale 1ns/1ps

module lmp_mig_mbist_tb;

  // March C- over the four shadows, from the specification's Test section
  localparam int BIST_CYCLES = 10242;
  localparam int BIST_MARGIN = 64;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         mbist_start = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;
  logic         scan_out;
  logic         mctx_req_valid;
  logic [3:0]   mctx_req_op;
  logic [7:0]   mctx_req_qid;
  logic [8:0]   mctx_req_count;
  logic [191:0] mctx_req_wdata;
  logic [3:0]   mstat_tx_state;
  logic [3:0]   mstat_rx_state;
  logic         mstat_tx_done;
  logic         mstat_rx_done;
  logic [2:0]   mstat_tx_error;
  logic         mstat_tx_error_valid;
  logic [2:0]   mstat_rx_error;
  logic         mstat_rx_error_valid;
  logic         mstat_commit_busy;
  logic [7:0]   mstat_tx_image;
  logic [7:0]   mstat_rx_image;
  logic         peer_tx_valid;
  logic [127:0] peer_tx_data;
  logic         peer_tx_last;
  logic         peer_rx_ready;

  lmp_mig dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .test_mode            (1'b0),
    .scan_in              (1'b0),
    .scan_out             (scan_out),
    .mcfg_start           (1'b0),
    .mcfg_abort           (1'b0),
    .mcfg_rx_enable       (1'b0),
    .mcfg_base            (8'd0),
    .mcfg_count           (9'd1),
    .mcfg_target          (8'd0),
    .mcfg_drain_timeout   (16'h0100),
    .mcfg_ack_timeout     (16'h0100),
    .mcfg_commit_timeout  (16'h0100),
    .mctx_req_valid       (mctx_req_valid),
    .mctx_req_ready       (1'b0),
    .mctx_req_op          (mctx_req_op),
    .mctx_req_qid         (mctx_req_qid),
    .mctx_req_count       (mctx_req_count),
    .mctx_req_wdata       (mctx_req_wdata),
    .mctx_rsp_valid       (1'b0),
    .mctx_rsp_ok          (1'b0),
    .mctx_rsp_data        (192'd0),
    .mstat_tx_state       (mstat_tx_state),
    .mstat_rx_state       (mstat_rx_state),
    .mstat_tx_done        (mstat_tx_done),
    .mstat_rx_done        (mstat_rx_done),
    .mstat_tx_error       (mstat_tx_error),
    .mstat_tx_error_valid (mstat_tx_error_valid),
    .mstat_rx_error       (mstat_rx_error),
    .mstat_rx_error_valid (mstat_rx_error_valid),
    .mstat_commit_busy    (mstat_commit_busy),
    .mstat_tx_image       (mstat_tx_image),
    .mstat_rx_image       (mstat_rx_image),
    .mbist_start          (mbist_start),
    .mbist_done           (mbist_done),
    .mbist_fail           (mbist_fail),
    .peer_tx_valid        (peer_tx_valid),
    .peer_tx_ready        (1'b0),
    .peer_tx_data         (peer_tx_data),
    .peer_tx_last         (peer_tx_last),
    .peer_rx_valid        (1'b0),
    .peer_rx_ready        (peer_rx_ready),
    .peer_rx_data         (128'd0),
    .peer_rx_last         (1'b0)
  );

  always #0.5555 clk = !clk;

  integer cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  integer started = 0;
  integer finished = -1;
  integer errors = 0;

  // Hold the partition reset for 32 edges, as the power control does
  initial begin
    repeat (32) @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (8) @(posedge clk);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
      $display("mbist: partition done %b fail %b after reset, expected 0 0", mbist_done, mbist_fail);
      errors = errors + 1;
    end

    // Pulse the start for one cycle
    #0.1 mbist_start = 1'b1;
    @(posedge clk);
    started = cycle;
    #0.1 mbist_start = 1'b0;
    $display("cycle %0d: partition BIST started", cycle);

    // Wait for done, watching for unknowns on the result
    while (mbist_done !== 1'b1 && cycle < started + BIST_CYCLES + BIST_MARGIN) begin
      @(posedge clk);
      if (mbist_done === 1'bx || mbist_fail === 1'bx) begin
        $display("mbist: cycle %0d result unknown, done %b fail %b", cycle, mbist_done, mbist_fail);
        errors = errors + 1;
      end
      if (cycle % 2000 == 0)
        $display("cycle %0d: running", cycle);
    end
    finished = cycle;
    repeat (4) @(posedge clk);
    if (mbist_done !== 1'b1)
      $display("mbist: partition BIST not done %0d cycles after its start", cycle - started);
    else
      $display("cycle %0d: partition BIST done after %0d cycles, fail %b", finished, finished - started, mbist_fail);
    if (mbist_done === 1'b1 && finished - started < BIST_CYCLES - BIST_MARGIN) begin
      $display("mbist: partition BIST done after %0d cycles, earlier than %0d", finished - started,
               BIST_CYCLES - BIST_MARGIN);
      errors = errors + 1;
    end
    if (mbist_done === 1'b1 && mbist_fail === 1'b1)
      $display("RESULT partition fail");
    else if (mbist_done === 1'b1 && mbist_fail === 1'b0 && errors == 0)
      $display("RESULT partition pass");
    else
      $display("RESULT partition error");
    $finish;
  end

endmodule
