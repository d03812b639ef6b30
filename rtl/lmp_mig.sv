// Migration partition
module lmp_mig (
  input  logic         clk,
  input  logic         rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         scan_out,

  // configuration
  input  logic         mcfg_start,
  input  logic         mcfg_abort,
  input  logic         mcfg_rx_enable,
  input  logic [7:0]   mcfg_base,
  input  logic [8:0]   mcfg_count,
  input  logic [7:0]   mcfg_target,
  input  logic [15:0]  mcfg_drain_timeout,
  input  logic [15:0]  mcfg_ack_timeout,
  input  logic [15:0]  mcfg_commit_timeout,
  input  logic [7:0]   mcfg_image,

  // context and interrupt access
  output logic         mctx_req_valid,
  input  logic         mctx_req_ready,
  output logic [3:0]   mctx_req_op,
  output logic [7:0]   mctx_req_qid,
  output logic [8:0]   mctx_req_count,
  output logic [191:0] mctx_req_wdata,
  input  logic         mctx_rsp_valid,
  input  logic         mctx_rsp_ok,
  input  logic [191:0] mctx_rsp_data,

  // status
  output logic [3:0]   mstat_tx_state,
  output logic [3:0]   mstat_rx_state,
  output logic         mstat_tx_done,
  output logic         mstat_rx_done,
  output logic [2:0]   mstat_tx_error,
  output logic         mstat_tx_error_valid,
  output logic [2:0]   mstat_rx_error,
  output logic         mstat_rx_error_valid,
  output logic         mstat_commit_busy,
  output logic [7:0]   mstat_tx_image,
  output logic [7:0]   mstat_rx_image,

  // memory BIST
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail,

  // peer stream
  output logic         peer_tx_valid,
  input  logic         peer_tx_ready,
  output logic [127:0] peer_tx_data,
  output logic         peer_tx_last,
  input  logic         peer_rx_valid,
  output logic         peer_rx_ready,
  input  logic [127:0] peer_rx_data,
  input  logic         peer_rx_last
);

  // access operations with data for the outgoing shadows
  localparam logic [3:0] OP_READ     = 4'd0;
  localparam logic [3:0] OP_SNAPSHOT = 4'd1;

  logic         tx_req_valid;
  logic [3:0]   tx_req_op;
  logic [7:0]   tx_req_qid;
  logic [8:0]   tx_req_count;
  logic         tx_req_grant;
  logic         tx_rsp_valid;
  logic [3:0]   tx_rsp_op;
  logic         rx_req_valid;
  logic [3:0]   rx_req_op;
  logic [7:0]   rx_req_qid;
  logic [8:0]   rx_req_count;
  logic         rx_req_grant;
  logic         rx_req_held;
  logic         rx_rsp_valid;
  logic         rsp_ok;
  logic [191:0] rsp_data;

  logic         msg_valid;
  logic         msg_commit;
  logic [7:0]   msg_image;
  logic [7:0]   msg_target;
  logic [8:0]   msg_count;
  logic         msg_taken;
  logic         msg_close;
  logic         msg_sealed;
  logic         msg_done;
  logic         msg_beat;

  logic         ack_valid;
  logic         ack_nak;
  logic [7:0]   ack_image;
  logic         ack_stray;
  logic         ctl_valid;
  logic         ctl_nak;
  logic [7:0]   ctl_image;
  logic [7:0]   ctl_target;
  logic [8:0]   ctl_count;
  logic [2:0]   ctl_reason;
  logic         ctl_taken;
  logic         ctl_sent;

  logic         tx_commit_busy;
  logic         rx_commit_busy;

  logic         bist_en;
  logic [3:0]   bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [127:0] bist_wdata;
  logic [127:0] bist_rdata_out_context;
  logic [127:0] bist_rdata_in_context;
  logic [63:0]  bist_rdata_out_interrupt;
  logic [63:0]  bist_rdata_in_interrupt;

  // Share the access port between both sides
  lmp_mig_access u_access (
    .clk            (clk),
    .rst_n          (rst_n),
    .tx_req_valid   (tx_req_valid),
    .tx_req_op      (tx_req_op),
    .tx_req_qid     (tx_req_qid),
    .tx_req_count   (tx_req_count),
    .tx_req_grant   (tx_req_grant),
    .tx_rsp_valid   (tx_rsp_valid),
    .tx_rsp_op      (tx_rsp_op),
    .rx_req_valid   (rx_req_valid),
    .rx_req_op      (rx_req_op),
    .rx_req_qid     (rx_req_qid),
    .rx_req_count   (rx_req_count),
    .rx_req_grant   (rx_req_grant),
    .rx_req_held    (rx_req_held),
    .rx_rsp_valid   (rx_rsp_valid),
    .rsp_ok         (rsp_ok),
    .rsp_data       (rsp_data),
    .mctx_req_valid (mctx_req_valid),
    .mctx_req_ready (mctx_req_ready),
    .mctx_req_op    (mctx_req_op),
    .mctx_req_qid   (mctx_req_qid),
    .mctx_req_count (mctx_req_count),
    .mctx_rsp_valid (mctx_rsp_valid),
    .mctx_rsp_ok    (mctx_rsp_ok),
    .mctx_rsp_data  (mctx_rsp_data)
  );

  // Outgoing sequencer
  lmp_mig_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (mcfg_start),
    .abort          (mcfg_abort),
    .cfg_base       (mcfg_base),
    .cfg_count      (mcfg_count),
    .cfg_target     (mcfg_target),
    .drain_timeout  (mcfg_drain_timeout),
    .ack_timeout    (mcfg_ack_timeout),
    .commit_timeout (mcfg_commit_timeout),
    .image_init     (mcfg_image),
    .req_valid      (tx_req_valid),
    .req_op         (tx_req_op),
    .req_qid        (tx_req_qid),
    .req_count      (tx_req_count),
    .req_grant      (tx_req_grant),
    .rsp_valid      (tx_rsp_valid),
    .rsp_ok         (rsp_ok),
    .rsp_op         (tx_rsp_op),
    .msg_valid      (msg_valid),
    .msg_commit     (msg_commit),
    .msg_image      (msg_image),
    .msg_target     (msg_target),
    .msg_count      (msg_count),
    .msg_taken      (msg_taken),
    .msg_close      (msg_close),
    .msg_sealed     (msg_sealed),
    .msg_done       (msg_done),
    .msg_beat       (msg_beat),
    .ack_valid      (ack_valid),
    .ack_nak        (ack_nak),
    .ack_image      (ack_image),
    .ack_stray      (ack_stray),
    .state          (mstat_tx_state),
    .done           (mstat_tx_done),
    .error          (mstat_tx_error),
    .error_valid    (mstat_tx_error_valid),
    .commit_busy    (tx_commit_busy),
    .image          (mstat_tx_image)
  );

  // Outgoing framer and shadows
  lmp_mig_tx u_tx (
    .clk                  (clk),
    .rst_n                (rst_n),
    .msg_valid            (msg_valid),
    .msg_commit           (msg_commit),
    .msg_image            (msg_image),
    .msg_target           (msg_target),
    .msg_count            (msg_count),
    .msg_taken            (msg_taken),
    .msg_close            (msg_close),
    .msg_sealed           (msg_sealed),
    .msg_done             (msg_done),
    .msg_beat             (msg_beat),
    .wr_valid             (tx_rsp_valid && (tx_rsp_op == OP_SNAPSHOT || tx_rsp_op == OP_READ)),
    .wr_record            (tx_rsp_op == OP_READ),
    .wr_data              (rsp_data),
    .ctl_valid            (ctl_valid),
    .ctl_nak              (ctl_nak),
    .ctl_image            (ctl_image),
    .ctl_target           (ctl_target),
    .ctl_count            (ctl_count),
    .ctl_reason           (ctl_reason),
    .ctl_taken            (ctl_taken),
    .ctl_sent             (ctl_sent),
    .peer_tx_valid        (peer_tx_valid),
    .peer_tx_ready        (peer_tx_ready),
    .peer_tx_data         (peer_tx_data),
    .peer_tx_last         (peer_tx_last),
    .bist_en              (bist_en),
    .bist_ce_context      (bist_ce[0]),
    .bist_ce_interrupt    (bist_ce[2]),
    .bist_we              (bist_we),
    .bist_addr            (bist_addr),
    .bist_wdata           (bist_wdata),
    .bist_rdata_context   (bist_rdata_out_context),
    .bist_rdata_interrupt (bist_rdata_out_interrupt)
  );

  // Incoming engine and shadows
  lmp_mig_rx u_rx (
    .clk                  (clk),
    .rst_n                (rst_n),
    .rx_enable            (mcfg_rx_enable),
    .commit_timeout       (mcfg_commit_timeout),
    .peer_rx_valid        (peer_rx_valid),
    .peer_rx_ready        (peer_rx_ready),
    .peer_rx_data         (peer_rx_data),
    .peer_rx_last         (peer_rx_last),
    .ack_valid            (ack_valid),
    .ack_nak              (ack_nak),
    .ack_image            (ack_image),
    .ack_stray            (ack_stray),
    .ctl_valid            (ctl_valid),
    .ctl_nak              (ctl_nak),
    .ctl_image            (ctl_image),
    .ctl_target           (ctl_target),
    .ctl_count            (ctl_count),
    .ctl_reason           (ctl_reason),
    .ctl_taken            (ctl_taken),
    .ctl_sent             (ctl_sent),
    .req_valid            (rx_req_valid),
    .req_op               (rx_req_op),
    .req_qid              (rx_req_qid),
    .req_count            (rx_req_count),
    .req_wdata            (mctx_req_wdata),
    .req_grant            (rx_req_grant),
    .req_held             (rx_req_held),
    .rsp_valid            (rx_rsp_valid),
    .rsp_ok               (rsp_ok),
    .state                (mstat_rx_state),
    .done                 (mstat_rx_done),
    .error                (mstat_rx_error),
    .error_valid          (mstat_rx_error_valid),
    .commit_busy          (rx_commit_busy),
    .image                (mstat_rx_image),
    .bist_en              (bist_en),
    .bist_ce_context      (bist_ce[1]),
    .bist_ce_interrupt    (bist_ce[3]),
    .bist_we              (bist_we),
    .bist_addr            (bist_addr),
    .bist_wdata           (bist_wdata),
    .bist_rdata_context   (bist_rdata_in_context),
    .bist_rdata_interrupt (bist_rdata_in_interrupt)
  );

  // Combine the hold-off for the power control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mstat_commit_busy <= 1'b0;
    end else begin
      mstat_commit_busy <= tx_commit_busy || rx_commit_busy;
    end
  end

  // Test the four shadows: outgoing context, incoming context, outgoing interrupt, incoming interrupt
  lmp_mbist #(
    .MEMORIES (4),
    .DEEP     (4'b1111),
    .WIDE     (4'b0011)
  ) u_mbist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (mbist_start),
    .done       (mbist_done),
    .fail       (mbist_fail),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_rdata ({64'd0, bist_rdata_in_interrupt, 64'd0, bist_rdata_out_interrupt,
                  bist_rdata_in_context, bist_rdata_out_context})
  );

  // Stitch the chain after placement
  assign scan_out = 1'b0;

endmodule
