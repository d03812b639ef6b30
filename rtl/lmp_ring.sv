// Register ring node
module lmp_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_frame,
  output logic [15:0] ring_out_data,
  output logic        ring_out_frame,
  // registers, clk domain
  output logic        pwr_mig_on,
  output logic [15:0] pwr_timeout,
  output logic        mbist_top_start,
  output logic        mbist_mig_start,
  output logic        mig_start,
  output logic        mig_abort,
  output logic        mig_rx_enable,
  output logic [7:0]  mig_base,
  output logic [8:0]  mig_count,
  output logic [7:0]  mig_target,
  output logic [15:0] mig_drain_timeout,
  output logic [15:0] mig_ack_timeout,
  output logic [15:0] mig_commit_timeout,
  // status, clk domain
  input  logic [2:0]  pwr_state,
  input  logic        pwr_good,
  input  logic        pwr_isolate,
  input  logic        pwr_lost,
  input  logic        pwr_ramp_timeout,
  input  logic        pwr_stop_timeout,
  input  logic        mbist_top_done,
  input  logic        mbist_top_fail,
  input  logic        mbist_mig_done,
  input  logic        mbist_mig_fail,
  input  logic        err_stray,
  input  logic        err_db_reject,
  input  logic        err_sq_reject,
  input  logic [3:0]  mstat_tx_state,
  input  logic [3:0]  mstat_rx_state,
  input  logic        mstat_tx_done,
  input  logic        mstat_rx_done,
  input  logic [2:0]  mstat_tx_error,
  input  logic        mstat_tx_error_valid,
  input  logic [2:0]  mstat_rx_error,
  input  logic        mstat_rx_error_valid,
  input  logic [7:0]  mstat_tx_image,
  input  logic [7:0]  mstat_rx_image,
  // queue registers 0x21 to 0x28, served by lmp_qctx
  output logic        qreg_req_valid,
  input  logic        qreg_req_ready,
  output logic        qreg_req_write,
  output logic [3:0]  qreg_req_addr,
  output logic [7:0]  qreg_req_qid,
  output logic [15:0] qreg_req_wdata,
  output logic [15:0] qreg_cfg,
  input  logic        qreg_rsp_valid,
  input  logic        qreg_rsp_taken,
  input  logic [15:0] qreg_rsp_rdata
);

  logic        port_rst_ring_n;
  logic        ring_rst_ring_n;
  logic        ring_rst_clk_n;
  logic        link_rst_n;

  logic        req_toggle;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [15:0] req_wdata;
  logic        ack_toggle;
  logic [15:0] rsp_rdata;

  // Bring both reset pins into the ring domain
  lmp_reset_sync u_port_rst_ring (
    .clk       (ring_clk),
    .rst_n_in  (port_rst_n),
    .rst_n_out (port_rst_ring_n)
  );

  lmp_reset_sync u_ring_rst_ring (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_rst_ring_n)
  );

  // Bring the ring reset into the clk domain
  lmp_reset_sync u_ring_rst_clk (
    .clk       (clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_rst_clk_n)
  );

  // Clear the ring half of the handshake on either reset
  assign link_rst_n = port_rst_ring_n && ring_rst_ring_n;

  // Ring side
  lmp_ring_link u_link (
    .ring_clk       (ring_clk),
    .link_rst_n     (link_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .req_toggle     (req_toggle),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack_toggle     (ack_toggle),
    .rsp_rdata      (rsp_rdata)
  );

  // Clock side
  lmp_ring_regs u_regs (
    .clk                  (clk),
    .rst_n                (rst_n),
    .ring_rst_n           (ring_rst_clk_n),
    .req_toggle           (req_toggle),
    .req_write            (req_write),
    .req_addr             (req_addr),
    .req_wdata            (req_wdata),
    .ack_toggle           (ack_toggle),
    .rsp_rdata            (rsp_rdata),
    .pwr_mig_on           (pwr_mig_on),
    .pwr_timeout          (pwr_timeout),
    .mbist_top_start      (mbist_top_start),
    .mbist_mig_start      (mbist_mig_start),
    .mig_start            (mig_start),
    .mig_abort            (mig_abort),
    .mig_rx_enable        (mig_rx_enable),
    .mig_base             (mig_base),
    .mig_count            (mig_count),
    .mig_target           (mig_target),
    .mig_drain_timeout    (mig_drain_timeout),
    .mig_ack_timeout      (mig_ack_timeout),
    .mig_commit_timeout   (mig_commit_timeout),
    .pwr_state            (pwr_state),
    .pwr_good             (pwr_good),
    .pwr_isolate          (pwr_isolate),
    .pwr_lost             (pwr_lost),
    .pwr_ramp_timeout     (pwr_ramp_timeout),
    .pwr_stop_timeout     (pwr_stop_timeout),
    .mbist_top_done       (mbist_top_done),
    .mbist_top_fail       (mbist_top_fail),
    .mbist_mig_done       (mbist_mig_done),
    .mbist_mig_fail       (mbist_mig_fail),
    .err_stray            (err_stray),
    .err_db_reject        (err_db_reject),
    .err_sq_reject        (err_sq_reject),
    .mstat_tx_state       (mstat_tx_state),
    .mstat_rx_state       (mstat_rx_state),
    .mstat_tx_done        (mstat_tx_done),
    .mstat_rx_done        (mstat_rx_done),
    .mstat_tx_error       (mstat_tx_error),
    .mstat_tx_error_valid (mstat_tx_error_valid),
    .mstat_rx_error       (mstat_rx_error),
    .mstat_rx_error_valid (mstat_rx_error_valid),
    .mstat_tx_image       (mstat_tx_image),
    .mstat_rx_image       (mstat_rx_image),
    .qreg_req_valid       (qreg_req_valid),
    .qreg_req_ready       (qreg_req_ready),
    .qreg_req_write       (qreg_req_write),
    .qreg_req_addr        (qreg_req_addr),
    .qreg_req_qid         (qreg_req_qid),
    .qreg_req_wdata       (qreg_req_wdata),
    .qreg_cfg             (qreg_cfg),
    .qreg_rsp_valid       (qreg_rsp_valid),
    .qreg_rsp_taken       (qreg_rsp_taken),
    .qreg_rsp_rdata       (qreg_rsp_rdata)
  );

endmodule
