// Live-migration port top
module lmp_port #(
  parameter int ORDER_WINDOW = 32
) (
  // clock, reset, test, power
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // Chains 0 to 6 are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  output logic         mig_pwr_en,
  input  logic         mig_pwr_good,

  // fabric capsules in
  input  logic         fab_sq_valid,
  output logic         fab_sq_ready,
  input  logic [255:0] fab_sq_data,
  input  logic         fab_sq_last,
  input  logic [7:0]   fab_sq_qid,

  // fabric completions out
  output logic         fab_cq_valid,
  input  logic         fab_cq_ready,
  output logic [127:0] fab_cq_data,
  output logic         fab_cq_irq,
  output logic         fab_cq_irq_only,
  output logic [7:0]   fab_cq_vector,

  // doorbells
  input  logic         fab_db_valid,
  output logic         fab_db_ready,
  input  logic [63:0]  fab_db_data,

  // rejects
  output logic         fab_rej_valid,
  input  logic         fab_rej_ready,
  output logic         fab_rej_kind,
  output logic [7:0]   fab_rej_qid,
  output logic [63:0]  fab_rej_data,

  // back-end capsules out
  output logic         be_sq_valid,
  input  logic         be_sq_ready,
  output logic [255:0] be_sq_data,
  output logic         be_sq_last,
  output logic [7:0]   be_sq_qid,

  // back-end completions in
  input  logic         be_cq_valid,
  output logic         be_cq_ready,
  input  logic [127:0] be_cq_data,

  // peer stream
  output logic         peer_tx_valid,
  input  logic         peer_tx_ready,
  output logic [127:0] peer_tx_data,
  output logic         peer_tx_last,
  input  logic         peer_rx_valid,
  output logic         peer_rx_ready,
  input  logic [127:0] peer_rx_data,
  input  logic         peer_rx_last,

  // register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_frame,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_frame
);

  // core reset
  logic         core_rst_n;

  // register ring
  logic         pwr_mig_on;
  logic [15:0]  pwr_timeout;
  logic         pwr_ramp_timeout;
  logic         pwr_stop_timeout;
  logic [7:0]   image_kept;
  logic         mig_idle;
  logic         mbist_top_start;
  logic         mbist_mig_start;
  logic         ring_mig_start;
  logic         ring_mig_abort;
  logic         ring_rx_enable;
  logic [7:0]   ring_base;
  logic [8:0]   ring_count;
  logic [7:0]   ring_target;
  logic [15:0]  ring_drain_timeout;
  logic [15:0]  ring_ack_timeout;
  logic [15:0]  ring_commit_timeout;
  logic         qreg_req_valid;
  logic         qreg_req_ready;
  logic         qreg_req_write;
  logic [3:0]   qreg_req_addr;
  logic [7:0]   qreg_req_qid;
  logic [15:0]  qreg_req_wdata;
  logic [15:0]  qreg_cfg;
  logic         qreg_rsp_valid;
  logic         qreg_rsp_taken;
  logic [15:0]  qreg_rsp_rdata;

  // power control
  logic         mig_isolate;
  logic         mig_pass;
  logic         mig_rst_n;
  logic         mig_clk;
  logic         pwr_mig_abort;
  logic [2:0]   pwr_state;
  logic         pwr_good;

  // Hide the peer's handshakes from the partition while its outputs are
  // clamped. The pins then show no ready and no valid, so a beat that the
  // partition saw taken would never have crossed.
  logic         mig_peer_rx_valid;
  logic         mig_peer_tx_ready;
  assign mig_peer_rx_valid = peer_rx_valid & mig_pass;
  assign mig_peer_tx_ready = peer_tx_ready & mig_pass;
  logic         pwr_lost;

  // partition outputs before and after their clamps
  logic         mig_scan_out;
  logic         mig_scan_out_clamped;
  logic         mig_req_valid;
  logic         mig_req_valid_clamped;
  logic [3:0]   mig_req_op;
  logic [3:0]   mig_req_op_clamped;
  logic [7:0]   mig_req_qid;
  logic [7:0]   mig_req_qid_clamped;
  logic [8:0]   mig_req_count;
  logic [8:0]   mig_req_count_clamped;
  // The reserved bits of the interrupt word, above bit 137, are not clamped or read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [191:0] mig_req_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [137:0] mig_req_wdata_clamped;
  logic [3:0]   mig_tx_state;
  logic [3:0]   mig_tx_state_clamped;
  logic [3:0]   mig_rx_state;
  logic [3:0]   mig_rx_state_clamped;
  logic         mig_tx_done;
  logic         mig_tx_done_clamped;
  logic         mig_rx_done;
  logic         mig_rx_done_clamped;
  logic [2:0]   mig_tx_error;
  logic [2:0]   mig_tx_error_clamped;
  logic         power_cuts_migration;
  logic [2:0]   status_tx_error;
  logic         status_tx_error_valid;
  logic         mig_tx_error_valid;
  logic         mig_tx_error_valid_clamped;
  logic [2:0]   mig_rx_error;
  logic [2:0]   mig_rx_error_clamped;
  logic         mig_rx_error_valid;
  logic         mig_rx_error_valid_clamped;
  logic         mig_commit_busy;
  logic         mig_commit_busy_clamped;
  logic [7:0]   mig_tx_image;
  logic [7:0]   mig_tx_image_clamped;
  logic [7:0]   mig_rx_image;
  logic [7:0]   mig_rx_image_clamped;
  logic         mig_mbist_done;
  logic         mig_mbist_done_clamped;
  logic         mig_mbist_fail;
  logic         mig_mbist_fail_clamped;
  logic         mig_peer_tx_valid;
  logic [127:0] mig_peer_tx_data;
  logic         mig_peer_tx_last;
  logic         mig_peer_rx_ready;

  // access port responses
  logic         mctx_req_ready;
  logic         mctx_rsp_valid;
  logic         mctx_rsp_ok;
  logic [191:0] mctx_rsp_data;

  // capsule path
  logic [7:0]   check_qid;
  logic         check_active;
  logic         beat_valid;
  logic         beat_ready;
  logic [255:0] beat_data;
  logic         beat_last;
  logic         beat_first;
  logic [7:0]   beat_qid;
  logic         sq_reject_valid;
  logic         sq_reject_ready;
  logic [7:0]   sq_reject_qid;
  logic [63:0]  sq_reject_data;
  logic         room_reject_valid;
  logic         room_reject_ready;
  logic [7:0]   room_reject_qid;
  logic [63:0]  room_reject_data;
  logic         err_sq_reject;
  logic         alloc_ready;
  logic         alloc_take;
  logic [9:0]   alloc_tag;
  logic [5:0]   alloc_generation;
  logic         tracker_write_valid;
  logic [9:0]   tracker_write_tag;
  logic [63:0]  tracker_write_entry;
  logic         sq_read_valid;
  logic [7:0]   sq_read_qid;
  logic [63:0]  sq_read_word;
  logic         sq_write_valid;
  logic [7:0]   sq_write_qid;
  logic [11:0]  sq_write_head;
  logic [11:0]  sq_write_count;

  // doorbells
  logic         db_reject_valid;
  logic         db_reject_ready;
  logic [7:0]   db_reject_qid;
  logic [63:0]  db_reject_data;
  logic         err_db_reject;
  logic         db_cq_valid;
  logic [7:0]   db_cq_qid;
  logic [11:0]  db_cq_head;

  // completion path
  logic         lookup_valid;
  logic [9:0]   lookup_tag;
  logic [63:0]  lookup_entry;
  logic         lookup_live;
  logic         release_valid;
  logic [9:0]   release_tag;
  logic         cq_read_valid;
  logic [7:0]   cq_read_qid;
  logic [63:0]  cq_read_word;
  logic         cq_write_valid;
  logic [7:0]   cq_write_qid;
  logic [63:0]  cq_write_word;
  logic         irq_read_valid;
  logic [7:0]   irq_read_qid;
  logic         irq_enable;
  logic [7:0]   irq_vector;
  logic         cpl_valid;
  logic [127:0] cpl_data;
  logic [7:0]   cpl_qid;
  logic [11:0]  cpl_slot;
  logic [11:0]  cpl_cq_head;
  logic [3:0]   cpl_cq_size;
  logic         cpl_irq;
  logic [7:0]   cpl_vector;
  logic         cpl_hold;
  logic         err_stray;

  // interrupt access and beats
  logic         irq_access_valid;
  logic         irq_access_ready;
  logic [1:0]   irq_access_op;
  logic [7:0]   irq_access_qid;
  logic [9:0]   irq_access_wdata;
  logic [9:0]   irq_access_rdata;
  logic         irqo_valid;
  logic [7:0]   irqo_vector;
  logic         irqo_ready;

  // drain query
  logic [7:0]   query_qid;
  logic         query_sq_in;
  logic         query_sq_remap;
  logic         query_completion;
  logic         query_order;

  // memory BIST
  logic          bist_en;
  logic [9:0]    bist_ce;
  logic          bist_we;
  logic [7:0]    bist_addr;
  logic [127:0]  bist_wdata;
  logic [1279:0] bist_rdata;
  logic          mbist_top_done;
  logic          mbist_top_fail;

  //------------------------------------------------------------------
  // Report an outgoing migration cut by power-down
  // The partition is clamped in the cycle after the abort pulse, before it can report error 5 itself.
  assign power_cuts_migration = pwr_mig_abort && mig_tx_state_clamped != 4'd0 && mig_tx_state_clamped < 4'd4;
  assign status_tx_error = power_cuts_migration ? 3'd5 : mig_tx_error_clamped;
  assign status_tx_error_valid = power_cuts_migration || mig_tx_error_valid_clamped;

  // Reset, ring and power control
  //------------------------------------------------------------------

  lmp_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  lmp_ring u_ring (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .port_rst_n           (rst_n),
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_n),
    .ring_in_data         (ring_in_data),
    .ring_in_frame        (ring_in_frame),
    .ring_out_data        (ring_out_data),
    .ring_out_frame       (ring_out_frame),
    .pwr_mig_on           (pwr_mig_on),
    .pwr_timeout          (pwr_timeout),
    .mbist_top_start      (mbist_top_start),
    .mbist_mig_start      (mbist_mig_start),
    .mig_start            (ring_mig_start),
    .mig_abort            (ring_mig_abort),
    .mig_rx_enable        (ring_rx_enable),
    .mig_base             (ring_base),
    .mig_count            (ring_count),
    .mig_target           (ring_target),
    .mig_drain_timeout    (ring_drain_timeout),
    .mig_ack_timeout      (ring_ack_timeout),
    .mig_commit_timeout   (ring_commit_timeout),
    .pwr_state            (pwr_state),
    .pwr_good             (pwr_good),
    .pwr_isolate          (mig_isolate),
    .pwr_lost             (pwr_lost),
    .pwr_ramp_timeout     (pwr_ramp_timeout),
    .pwr_stop_timeout     (pwr_stop_timeout),
    .mbist_top_done       (mbist_top_done),
    .mbist_top_fail       (mbist_top_fail),
    .mbist_mig_done       (mig_mbist_done_clamped),
    .mbist_mig_fail       (mig_mbist_fail_clamped),
    .err_stray            (err_stray),
    .err_db_reject        (err_db_reject),
    .err_sq_reject        (err_sq_reject),
    .mstat_tx_state       (mig_tx_state_clamped),
    .mstat_rx_state       (mig_rx_state_clamped),
    .mstat_tx_done        (mig_tx_done_clamped),
    .mstat_rx_done        (mig_rx_done_clamped),
    .mstat_tx_error       (status_tx_error),
    .mstat_tx_error_valid (status_tx_error_valid),
    .mstat_rx_error       (mig_rx_error_clamped),
    .mstat_rx_error_valid (mig_rx_error_valid_clamped),
    .mstat_tx_image       (mig_tx_image_clamped),
    .mstat_rx_image       (mig_rx_image_clamped),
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

  lmp_pwr_ctrl u_pwr_ctrl (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .mig_on_request (pwr_mig_on),
    .commit_busy    (mig_commit_busy_clamped),
    .mig_pwr_good   (mig_pwr_good),
    .wait_timeout   (pwr_timeout),
    .mig_pwr_en     (mig_pwr_en),
    .mig_isolate    (mig_isolate),
    .mig_pass       (mig_pass),
    .mig_rst_n      (mig_rst_n),
    .mig_clk        (mig_clk),
    .mig_abort      (pwr_mig_abort),
    .pwr_state      (pwr_state),
    .pwr_good       (pwr_good),
    .pwr_lost       (pwr_lost),
    .ramp_timeout   (pwr_ramp_timeout),
    .stop_timeout   (pwr_stop_timeout)
  );

  // Keep the last outgoing image number across a power-down of the partition
  // It follows the partition only while the clamps pass, when the value is valid.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      image_kept <= 8'd0;
    end else if (mig_pass) begin
      image_kept <= mig_tx_image_clamped;
    end
  end

  // Register the idle engines for the recovery writes of Q_STATE
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mig_idle <= 1'b0;
    end else begin
      mig_idle <= (mig_tx_state_clamped == 4'd0) && (mig_rx_state_clamped == 4'd0);
    end
  end

  //------------------------------------------------------------------
  // Migration partition and its clamps
  //------------------------------------------------------------------

  lmp_mig u_mig (
    .clk                  (mig_clk),
    .rst_n                (mig_rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[7]),
    .scan_out             (mig_scan_out),
    .mcfg_start           (ring_mig_start),
    .mcfg_abort           (ring_mig_abort || pwr_mig_abort),
    .mcfg_rx_enable       (ring_rx_enable),
    .mcfg_base            (ring_base),
    .mcfg_count           (ring_count),
    .mcfg_target          (ring_target),
    .mcfg_drain_timeout   (ring_drain_timeout),
    .mcfg_ack_timeout     (ring_ack_timeout),
    .mcfg_commit_timeout  (ring_commit_timeout),
    .mcfg_image           (image_kept),
    .mctx_req_valid       (mig_req_valid),
    .mctx_req_ready       (mctx_req_ready),
    .mctx_req_op          (mig_req_op),
    .mctx_req_qid         (mig_req_qid),
    .mctx_req_count       (mig_req_count),
    .mctx_req_wdata       (mig_req_wdata),
    .mctx_rsp_valid       (mctx_rsp_valid),
    .mctx_rsp_ok          (mctx_rsp_ok),
    .mctx_rsp_data        (mctx_rsp_data),
    .mstat_tx_state       (mig_tx_state),
    .mstat_rx_state       (mig_rx_state),
    .mstat_tx_done        (mig_tx_done),
    .mstat_rx_done        (mig_rx_done),
    .mstat_tx_error       (mig_tx_error),
    .mstat_tx_error_valid (mig_tx_error_valid),
    .mstat_rx_error       (mig_rx_error),
    .mstat_rx_error_valid (mig_rx_error_valid),
    .mstat_commit_busy    (mig_commit_busy),
    .mstat_tx_image       (mig_tx_image),
    .mstat_rx_image       (mig_rx_image),
    .mbist_start          (mbist_mig_start),
    .mbist_done           (mig_mbist_done),
    .mbist_fail           (mig_mbist_fail),
    .peer_tx_valid        (mig_peer_tx_valid),
    .peer_tx_ready        (mig_peer_tx_ready),
    .peer_tx_data         (mig_peer_tx_data),
    .peer_tx_last         (mig_peer_tx_last),
    .peer_rx_valid        (mig_peer_rx_valid),
    .peer_rx_ready        (mig_peer_rx_ready),
    .peer_rx_data         (peer_rx_data),
    .peer_rx_last         (peer_rx_last)
  );

  lmp_clamp #(.WIDTH (1)) u_clamp_scan_out (
    .pass (mig_pass), .in (mig_scan_out), .out (mig_scan_out_clamped)
  );
  lmp_clamp #(.WIDTH (1)) u_clamp_mctx_req_valid (
    .pass (mig_pass), .in (mig_req_valid), .out (mig_req_valid_clamped)
  );
  lmp_clamp #(.WIDTH (4)) u_clamp_mctx_req_op (
    .pass (mig_pass), .in (mig_req_op), .out (mig_req_op_clamped)
  );
  lmp_clamp #(.WIDTH (8)) u_clamp_mctx_req_qid (
    .pass (mig_pass), .in (mig_req_qid), .out (mig_req_qid_clamped)
  );
  lmp_clamp #(.WIDTH (9)) u_clamp_mctx_req_count (
    .pass (mig_pass), .in (mig_req_count), .out (mig_req_count_clamped)
  );
  lmp_clamp #(.WIDTH (138)) u_clamp_mctx_req_wdata (
    .pass (mig_pass), .in (mig_req_wdata[137:0]), .out (mig_req_wdata_clamped)
  );
  lmp_clamp #(.WIDTH (4)) u_clamp_mstat_tx_state (
    .pass (mig_pass), .in (mig_tx_state), .out (mig_tx_state_clamped)
  );
  lmp_clamp #(.WIDTH (4)) u_clamp_mstat_rx_state (
    .pass (mig_pass), .in (mig_rx_state), .out (mig_rx_state_clamped)
  );
  lmp_clamp #(.WIDTH (1)) u_clamp_mstat_tx_done (
    .pass (mig_pass), .in (mig_tx_done), .out (mig_tx_done_clamped)
  );
  lmp_clamp #(.WIDTH (1)) u_clamp_mstat_rx_done (
    .pass (mig_pass), .in (mig_rx_done), .out (mig_rx_done_clamped)
  );
  lmp_clamp #(.WIDTH (3)) u_clamp_mstat_tx_error (
    .pass (mig_pass), .in (mig_tx_error), .out (mig_tx_error_clamped)
  );
  lmp_clamp #(.WIDTH (1)) u_clamp_mstat_tx_error_valid (
    .pass (mig_pass), .in (mig_tx_error_valid), .out (mig_tx_error_valid_clamped)
  );
  lmp_clamp #(.WIDTH (3)) u_clamp_mstat_rx_error (
    .pass (mig_pass), .in (mig_rx_error), .out (mig_rx_error_clamped)
  );
  lmp_clamp #(.WIDTH (1)) u_clamp_mstat_rx_error_valid (
    .pass (mig_pass), .in (mig_rx_error_valid), .out (mig_rx_error_valid_clamped)
  );
  lmp_clamp #(.WIDTH (1)) u_clamp_mstat_commit_busy (
    .pass (mig_pass), .in (mig_commit_busy), .out (mig_commit_busy_clamped)
  );
  lmp_clamp #(.WIDTH (8)) u_clamp_mstat_tx_image (
    .pass (mig_pass), .in (mig_tx_image), .out (mig_tx_image_clamped)
  );
  lmp_clamp #(.WIDTH (8)) u_clamp_mstat_rx_image (
    .pass (mig_pass), .in (mig_rx_image), .out (mig_rx_image_clamped)
  );
  lmp_clamp #(.WIDTH (1)) u_clamp_mbist_done (
    .pass (mig_pass), .in (mig_mbist_done), .out (mig_mbist_done_clamped)
  );
  lmp_clamp #(.WIDTH (1)) u_clamp_mbist_fail (
    .pass (mig_pass), .in (mig_mbist_fail), .out (mig_mbist_fail_clamped)
  );
  lmp_clamp #(.WIDTH (1)) u_clamp_peer_tx_valid (
    .pass (mig_pass), .in (mig_peer_tx_valid), .out (peer_tx_valid)
  );
  lmp_clamp #(.WIDTH (128)) u_clamp_peer_tx_data (
    .pass (mig_pass), .in (mig_peer_tx_data), .out (peer_tx_data)
  );
  lmp_clamp #(.WIDTH (1)) u_clamp_peer_tx_last (
    .pass (mig_pass), .in (mig_peer_tx_last), .out (peer_tx_last)
  );
  lmp_clamp #(.WIDTH (1)) u_clamp_peer_rx_ready (
    .pass (mig_pass), .in (mig_peer_rx_ready), .out (peer_rx_ready)
  );

  // Tie chains 0 to 6 until stitching; chain 7 leaves through its clamp
  assign scan_out = {mig_scan_out_clamped, 7'd0};

  //------------------------------------------------------------------
  // Capsule path
  //------------------------------------------------------------------

  lmp_sq_in u_sq_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .fab_sq_valid  (fab_sq_valid),
    .fab_sq_ready  (fab_sq_ready),
    .fab_sq_data   (fab_sq_data),
    .fab_sq_last   (fab_sq_last),
    .fab_sq_qid    (fab_sq_qid),
    .check_qid     (check_qid),
    .check_active  (check_active),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_first    (beat_first),
    .beat_qid      (beat_qid),
    .reject_valid  (sq_reject_valid),
    .reject_ready  (sq_reject_ready),
    .reject_qid    (sq_reject_qid),
    .reject_data   (sq_reject_data),
    .query_qid     (query_qid),
    .query_busy    (query_sq_in)
  );

  lmp_sq_remap u_sq_remap (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .beat_valid          (beat_valid),
    .beat_ready          (beat_ready),
    .beat_data           (beat_data),
    .beat_last           (beat_last),
    .beat_first          (beat_first),
    .beat_qid            (beat_qid),
    .alloc_ready         (alloc_ready),
    .alloc_take          (alloc_take),
    .alloc_tag           (alloc_tag),
    .alloc_generation    (alloc_generation),
    .tracker_write_valid (tracker_write_valid),
    .tracker_write_tag   (tracker_write_tag),
    .tracker_write_entry (tracker_write_entry),
    .ctx_read_valid      (sq_read_valid),
    .ctx_read_qid        (sq_read_qid),
    .ctx_read_word       (sq_read_word),
    .ctx_write_valid     (sq_write_valid),
    .ctx_write_qid       (sq_write_qid),
    .ctx_write_head      (sq_write_head),
    .ctx_write_count     (sq_write_count),
    .reject_valid        (room_reject_valid),
    .reject_ready        (room_reject_ready),
    .reject_qid          (room_reject_qid),
    .reject_data         (room_reject_data),
    .be_sq_valid         (be_sq_valid),
    .be_sq_ready         (be_sq_ready),
    .be_sq_data          (be_sq_data),
    .be_sq_last          (be_sq_last),
    .be_sq_qid           (be_sq_qid),
    .query_qid           (query_qid),
    .query_busy          (query_sq_remap)
  );

  lmp_reject u_reject (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .room_valid    (room_reject_valid),
    .room_ready    (room_reject_ready),
    .room_qid      (room_reject_qid),
    .room_data     (room_reject_data),
    .sq_valid      (sq_reject_valid),
    .sq_ready      (sq_reject_ready),
    .sq_qid        (sq_reject_qid),
    .sq_data       (sq_reject_data),
    .db_valid      (db_reject_valid),
    .db_ready      (db_reject_ready),
    .db_qid        (db_reject_qid),
    .db_data       (db_reject_data),
    .fab_rej_valid (fab_rej_valid),
    .fab_rej_ready (fab_rej_ready),
    .fab_rej_kind  (fab_rej_kind),
    .fab_rej_qid   (fab_rej_qid),
    .fab_rej_data  (fab_rej_data),
    .err_sq_reject (err_sq_reject)
  );

  //------------------------------------------------------------------
  // Tracker and completion path
  //------------------------------------------------------------------

  lmp_tracker u_tracker (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .alloc_ready      (alloc_ready),
    .alloc_take       (alloc_take),
    .alloc_tag        (alloc_tag),
    .alloc_generation (alloc_generation),
    .write_valid      (tracker_write_valid),
    .write_tag        (tracker_write_tag),
    .write_entry      (tracker_write_entry),
    .lookup_valid     (lookup_valid),
    .lookup_tag       (lookup_tag),
    .lookup_entry     (lookup_entry),
    .lookup_live      (lookup_live),
    .release_valid    (release_valid),
    .release_tag      (release_tag),
    .bist_en          (bist_en),
    .bist_ce          (bist_ce[8:5]),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_wdata       (bist_wdata[63:0]),
    .bist_rdata       ({bist_rdata[8*128 +: 64], bist_rdata[7*128 +: 64], bist_rdata[6*128 +: 64],
                        bist_rdata[5*128 +: 64]})
  );

  lmp_cq_path u_cq_path (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .be_cq_valid     (be_cq_valid),
    .be_cq_ready     (be_cq_ready),
    .be_cq_data      (be_cq_data),
    .lookup_valid    (lookup_valid),
    .lookup_tag      (lookup_tag),
    .lookup_entry    (lookup_entry),
    .lookup_live     (lookup_live),
    .release_valid   (release_valid),
    .release_tag     (release_tag),
    .ctx_read_valid  (cq_read_valid),
    .ctx_read_qid    (cq_read_qid),
    .ctx_read_word   (cq_read_word),
    .ctx_write_valid (cq_write_valid),
    .ctx_write_qid   (cq_write_qid),
    .ctx_write_word  (cq_write_word),
    .irq_read_valid  (irq_read_valid),
    .irq_read_qid    (irq_read_qid),
    .irq_enable      (irq_enable),
    .irq_vector      (irq_vector),
    .cpl_valid       (cpl_valid),
    .cpl_data        (cpl_data),
    .cpl_qid         (cpl_qid),
    .cpl_slot        (cpl_slot),
    .cpl_cq_head     (cpl_cq_head),
    .cpl_cq_size     (cpl_cq_size),
    .cpl_irq         (cpl_irq),
    .cpl_vector      (cpl_vector),
    .cpl_hold        (cpl_hold),
    .query_qid       (query_qid),
    .query_busy      (query_completion),
    .err_stray       (err_stray)
  );

  //------------------------------------------------------------------
  // Queue context and interrupt state
  //------------------------------------------------------------------

  lmp_qctx u_qctx (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .fab_db_valid     (fab_db_valid),
    .fab_db_ready     (fab_db_ready),
    .fab_db_data      (fab_db_data),
    .reject_valid     (db_reject_valid),
    .reject_ready     (db_reject_ready),
    .reject_qid       (db_reject_qid),
    .reject_data      (db_reject_data),
    .err_db_reject    (err_db_reject),
    .db_cq_valid      (db_cq_valid),
    .db_cq_qid        (db_cq_qid),
    .db_cq_head       (db_cq_head),
    .check_qid        (check_qid),
    .check_active     (check_active),
    .sq_read_valid    (sq_read_valid),
    .sq_read_qid      (sq_read_qid),
    .sq_read_word     (sq_read_word),
    .sq_write_valid   (sq_write_valid),
    .sq_write_qid     (sq_write_qid),
    .sq_write_head    (sq_write_head),
    .sq_write_count   (sq_write_count),
    .cq_read_valid    (cq_read_valid),
    .cq_read_qid      (cq_read_qid),
    .cq_read_word     (cq_read_word),
    .cq_write_valid   (cq_write_valid),
    .cq_write_qid     (cq_write_qid),
    .cq_write_word    (cq_write_word),
    .irq_valid        (irq_access_valid),
    .irq_ready        (irq_access_ready),
    .irq_op           (irq_access_op),
    .irq_qid          (irq_access_qid),
    .irq_wdata        (irq_access_wdata),
    .irq_rdata        (irq_access_rdata),
    .query_qid        (query_qid),
    .query_capsule    (query_sq_in || query_sq_remap),
    .query_completion (query_completion),
    .query_order      (query_order),
    .mig_isolate      (mig_isolate),
    .mig_idle         (mig_idle),
    .mctx_req_valid   (mig_req_valid_clamped),
    .mctx_req_ready   (mctx_req_ready),
    .mctx_req_op      (mig_req_op_clamped),
    .mctx_req_qid     (mig_req_qid_clamped),
    .mctx_req_count   (mig_req_count_clamped),
    .mctx_req_wdata   (mig_req_wdata_clamped),
    .mctx_rsp_valid   (mctx_rsp_valid),
    .mctx_rsp_ok      (mctx_rsp_ok),
    .mctx_rsp_data    (mctx_rsp_data),
    .qreg_req_valid   (qreg_req_valid),
    .qreg_req_ready   (qreg_req_ready),
    .qreg_req_write   (qreg_req_write),
    .qreg_req_addr    (qreg_req_addr),
    .qreg_req_qid     (qreg_req_qid),
    .qreg_req_wdata   (qreg_req_wdata),
    .qreg_cfg         (qreg_cfg),
    .qreg_rsp_valid   (qreg_rsp_valid),
    .qreg_rsp_taken   (qreg_rsp_taken),
    .qreg_rsp_rdata   (qreg_rsp_rdata),
    .bist_en          (bist_en),
    .bist_ce          (bist_ce[3:0]),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_wdata       (bist_wdata[63:0]),
    .bist_rdata       ({bist_rdata[3*128 +: 64], bist_rdata[2*128 +: 64], bist_rdata[1*128 +: 64],
                        bist_rdata[0*128 +: 64]})
  );

  lmp_irq u_irq (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cq_valid     (irq_read_valid),
    .cq_qid       (irq_read_qid),
    .cq_enable    (irq_enable),
    .cq_vector    (irq_vector),
    .access_valid (irq_access_valid),
    .access_ready (irq_access_ready),
    .access_op    (irq_access_op),
    .access_qid   (irq_access_qid),
    .access_wdata (irq_access_wdata),
    .access_rdata (irq_access_rdata),
    .irqo_valid   (irqo_valid),
    .irqo_vector  (irqo_vector),
    .irqo_ready   (irqo_ready),
    .bist_en      (bist_en),
    .bist_ce      (bist_ce[4]),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata[63:0]),
    .bist_rdata   (bist_rdata[4*128 +: 64])
  );

  //------------------------------------------------------------------
  // Completion ordering
  //------------------------------------------------------------------

  lmp_cord #(
    .ORDER_WINDOW (ORDER_WINDOW)
  ) u_cord (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cpl_valid       (cpl_valid),
    .cpl_data        (cpl_data),
    .cpl_qid         (cpl_qid),
    .cpl_slot        (cpl_slot),
    .cpl_cq_head     (cpl_cq_head),
    .cpl_cq_size     (cpl_cq_size),
    .cpl_irq         (cpl_irq),
    .cpl_vector      (cpl_vector),
    .cpl_hold        (cpl_hold),
    .irqo_valid      (irqo_valid),
    .irqo_vector     (irqo_vector),
    .irqo_ready      (irqo_ready),
    .db_cq_valid     (db_cq_valid),
    .db_cq_qid       (db_cq_qid),
    .db_cq_head      (db_cq_head),
    .query_qid       (query_qid),
    .query_busy      (query_order),
    .fab_cq_valid    (fab_cq_valid),
    .fab_cq_ready    (fab_cq_ready),
    .fab_cq_data     (fab_cq_data),
    .fab_cq_irq      (fab_cq_irq),
    .fab_cq_irq_only (fab_cq_irq_only),
    .fab_cq_vector   (fab_cq_vector),
    .bist_en         (bist_en),
    .bist_ce         (bist_ce[9]),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bist_rdata      (bist_rdata[9*128 +: 128])
  );

  //------------------------------------------------------------------
  // Memory BIST: context SRAMs, interrupt SRAM, tracker banks, park buffer
  //------------------------------------------------------------------

  lmp_mbist #(
    .MEMORIES (10),
    .DEEP     (10'b11_1111_0000),
    .WIDE     (10'b10_0000_0000)
  ) u_mbist (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .start      (mbist_top_start),
    .done       (mbist_top_done),
    .fail       (mbist_top_fail),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_rdata (bist_rdata)
  );

  // Narrow memories leave the upper half of their read data slice at 0
  for (genvar m = 0; m < 9; m++) begin : g_bist_pad
    assign bist_rdata[m*128 + 64 +: 64] = 64'd0;
  end

endmodule
