// Live-migration port testbench
`timescale 1ns/1ps

module lmp_port_tb #(
  parameter int ORDER_WINDOW = 32
);

  import lmp_tb_pkg::*;

  // clocks and cycle count
  real    period_ns = 1.111;
  real    clk_high_ns = 0.555;
  real    clk_low_ns = 0.556;
  logic   clk = 1'b0;
  logic   ring_clk = 1'b0;
  longint clk_edges = 0;

  // ports of the design
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         mig_pwr_en;
  logic         mig_pwr_good = 1'b0;
  logic         fab_sq_valid = 1'b0;
  logic         fab_sq_ready;
  logic [255:0] fab_sq_data = '0;
  logic         fab_sq_last = 1'b0;
  logic [7:0]   fab_sq_qid = '0;
  logic         fab_cq_valid;
  logic         fab_cq_ready = 1'b0;
  logic [127:0] fab_cq_data;
  logic         fab_cq_irq;
  logic         fab_cq_irq_only;
  logic [7:0]   fab_cq_vector;
  logic         fab_db_valid = 1'b0;
  logic         fab_db_ready;
  logic [63:0]  fab_db_data = '0;
  logic         fab_rej_valid;
  logic         fab_rej_ready = 1'b0;
  logic         fab_rej_kind;
  logic [7:0]   fab_rej_qid;
  logic [63:0]  fab_rej_data;
  logic         be_sq_valid;
  logic         be_sq_ready = 1'b0;
  logic [255:0] be_sq_data;
  logic         be_sq_last;
  logic [7:0]   be_sq_qid;
  logic         be_cq_valid;
  logic         be_cq_ready;
  logic [127:0] be_cq_data = '0;
  logic         peer_tx_valid;
  logic         peer_tx_ready;
  logic [127:0] peer_tx_data;
  logic         peer_tx_last;
  logic         peer_rx_valid;
  logic         peer_rx_ready;
  logic [127:0] peer_rx_data;
  logic         peer_rx_last;
  logic         ring_rst_n = 1'b0;
  logic [15:0]  ring_in_data;
  logic         ring_in_frame;
  logic [15:0]  ring_out_data;
  logic         ring_out_frame;

  // The window depth reaches the port only in a build with LMP_TB_SET_WINDOW defined, because a netlist
  // of the port has no parameter to set.
`ifdef LMP_TB_SET_WINDOW
  lmp_port #(.ORDER_WINDOW(ORDER_WINDOW)) dut (.*);
`else
  lmp_port dut (.*);

  initial
    if (ORDER_WINDOW != 32)
      fail($sformatf("bench: ORDER_WINDOW %0d reaches lmp_port only in a build with +define+LMP_TB_SET_WINDOW",
                     ORDER_WINDOW));
`endif

  // Back-end completion offers, held until taken or raised only while be_cq_ready is 1
  logic be_cq_valid_held = 1'b0;
  logic be_cq_gate = 1'b0;

  assign be_cq_valid = be_cq_valid_held || (be_cq_gate && be_cq_ready);

  // bench agents
  logic ring_checking = 1'b0;
  logic peer_link_reset = 1'b1;

  lmp_tb_ring u_ring (
    .ring_clk       (ring_clk),
    .checking       (ring_checking),
    .clk_edges      (clk_edges),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  // Beat lines of the peer stream. While peer_rx_valid is 0 a step may drive peer_rx_data and peer_rx_last with
  // a beat of its own, which the port must ignore.
  logic [127:0] peer_out_data;
  logic         peer_out_last;
  bit           rx_idle_drive = 1'b0;
  logic [127:0] rx_idle_data = '0;
  logic         rx_idle_last = 1'b0;

  lmp_tb_peer u_peer (
    .clk        (clk),
    .link_reset (peer_link_reset),
    .in_valid   (peer_tx_valid),
    .in_ready   (peer_tx_ready),
    .in_data    (peer_tx_data),
    .in_last    (peer_tx_last),
    .out_valid  (peer_rx_valid),
    .out_ready  (peer_rx_ready),
    .out_data   (peer_out_data),
    .out_last   (peer_out_last)
  );

  assign peer_rx_data = (rx_idle_drive && !peer_rx_valid) ? rx_idle_data : peer_out_data;
  assign peer_rx_last = (rx_idle_drive && !peer_rx_valid) ? rx_idle_last : peer_out_last;

  // run control
  string       test_name = "workload";
  int unsigned seed = 1;
  bit          trace_on = 1'b0;
  longint      cycle_limit = 200000;

  // Take the clock period from the plusargs
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
      clk_low_ns = period_ns - clk_high_ns;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace_on = $test$plusargs("trace");
    seed_random(seed);
  end

  // Run clk from the plusarg period
  initial begin
    #0.25;
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  end

  // Run ring_clk at 4.0 ns with its own phase
  initial begin
    #0.9;
    forever begin
      ring_clk = 1'b1;
      #2.0;
      ring_clk = 1'b0;
      #2.0;
    end
  end

  always @(posedge clk)
    clk_edges <= clk_edges + 1;

  // number of the clk edge being processed, in posedge context
  function automatic longint cyc();
    return clk_edges + 1;
  endfunction

  // Stop the run with a verdict
  task automatic finish_run();
    if (reset_bad_pulses > 1)
      fail($sformatf("reset: %0d of the rst_n pulses had ports active while rst_n was low", reset_bad_pulses));
    $display("FIGURE cycles %0d", clk_edges);
    $display("run %s: %0d clk cycles, %0d ring frames, %0d not taken, %0d errors", test_name, clk_edges,
             u_ring.frames_sent, u_ring.not_taken, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // Watch for a hang and for too many errors
  always @(posedge clk) begin
    if (clk_edges >= cycle_limit) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, clk_edges));
      finish_run();
    end
    if (errors >= error_limit) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  end

  // ---------------------------------------------------------------------
  // Scoreboard state
  // ---------------------------------------------------------------------

  typedef struct {
    logic [7:0]   qid;
    logic [255:0] beat0;
    logic [255:0] beat1;
    longint       accepted;
    int           allow;
    int           window;
    int           outcome;
    longint       left;
    logic [11:0]  submitted;
    bit           room_possible;
  } capsule_t;

  typedef struct {
    logic [63:0]  data;
    logic [7:0]   qid;
    bit           kind;
    logic [11:0]  value;
    longint       accepted;
    int           allow;
    int           window;
    int           outcome;
  } doorbell_t;

  typedef struct {
    bit           valid;
    logic [5:0]   generation;
    int unsigned  serial;
    logic [7:0]   qid;
    logic [15:0]  host_cid;
    longint       sq_head_abs;
  } track_t;

  typedef struct {
    logic [127:0] data;
    bit           irq;
    logic [7:0]   vector;
    longint       be_cycle;
    int           slot;
    int unsigned  serial;
  } expect_cq_t;

  typedef struct {
    logic [7:0]   qid;
    logic [191:0] record;
    int unsigned  serial_low;
    int unsigned  serial_high;
  } image_check_t;

  typedef struct {
    logic [7:0]   qid;
    logic [63:0]  record;
    int unsigned  serial_high;
  } commit_check_t;

  typedef struct {
    int           qid;
    longint       taken;
    longint       left;
    int           slot;
  } leave_t;

  // capsules by serial, which the capsule carries in its namespace field
  capsule_t     caps[int unsigned];
  int unsigned  cap_serial_next = 1;
  int unsigned  caps_open = 0;
  int unsigned  last_pass_serial = 0;
  int unsigned  last_reject_serial = 0;

  // capsules of each queue in arrival order until their CQ room is judged, and the submitted count so far
  int unsigned  judge_list[256][$];
  logic [11:0]  judge_submitted[256];

  // cycles in which fab_db_ready was 0, as runs from first to last cycle
  longint       db_low_first[$];
  longint       db_low_last[$];

  // doorbells by serial, which the doorbell carries in its bits 63:32
  doorbell_t    dbs[int unsigned];
  int unsigned  db_by_queue[256][$];
  int unsigned  db_serial_next = 1;
  int unsigned  db_accepted_serial = 0;

  // tracker as seen at the back end
  track_t       track[1024];
  int           inflight = 0;
  int           inflight_peak = 0;
  int unsigned  bank_use[4];

  // completions owed to the host, per queue in order
  expect_cq_t   expect_cq[256][$];
  int           expect_cq_count = 0;
  logic [7:0]   expect_irq_only[$];

  // queue model
  int           q_state[256];
  bit           q_cap_unsure[256];
  bit           q_db_unsure[256];
  int           q_cap_dir[256];
  int           q_db_dir[256];
  int           q_cap_window[256];
  int           q_db_window[256];
  int           q_sq_log2[256];
  int           q_cq_log2[256];
  logic [7:0]   q_bind[256];
  longint       q_sq_head_abs[256];
  longint       q_reported_abs[256];
  logic [11:0]  q_cq_tail[256];
  bit           q_phase[256];
  logic [11:0]  q_submitted[256];
  logic [15:0]  q_completed[256];
  logic [7:0]   q_vector[256];
  bit           q_mask[256];
  bit           q_pending[256];
  // each context load: doorbell serial it follows, SQ tail in bits 11:0, CQ head in bits 23:12
  logic [55:0]  q_context[256][$];
  bit           q_snapshot_seen[256];

  // host side of each queue
  int           host_outstanding[256];
  logic [15:0]  host_cid_next[256];
  logic [11:0]  host_cq_head[256];
  logic [11:0]  host_cq_next[256];
  bit           host_rings_cq[256];
  bit           host_ring_on_take[256];

  // capsules rejected for CQ room that the fabric engine sends again, and counts per queue
  int unsigned  resend_wait[256][$];
  int           q_forwarded[256];
  int           q_rejected[256];
  int           q_delivered[256];

  // expected sticky errors and stray count
  logic [3:0]   err_expect = '0;
  int unsigned  stray_expect = 0;

  // deferred checks
  image_check_t  image_checks[$];
  commit_check_t commit_checks[$];

  // completions as they leave toward the host, while a run asks for them
  bit            leave_logging = 1'b0;
  leave_t        leave_log[$];

  // outgoing migration as configured and as seen
  logic [7:0]   cfg_base = '0;
  logic [8:0]   cfg_count = 9'd0;
  logic [7:0]   cfg_target = '0;
  bit           out_busy = 1'b0;
  int unsigned  out_serial_low = 0;
  logic [7:0]   out_image = '0;
  bit           out_image_seen = 1'b0;
  bit           out_image_done = 1'b0;
  bit           out_acked = 1'b0;
  bit           out_naked = 1'b0;
  bit           out_commit_sent = 1'b0;
  bit           out_commit_done = 1'b0;
  bit           out_commit_cut_ok = 1'b0;
  bit           out_image_cut_ok = 1'b0;
  bit           out_image_cut = 1'b0;
  logic [7:0]   out_image_last = '0;
  int unsigned  images_out = 0;
  int unsigned  commits_out = 0;

  // incoming migration as seen
  logic [7:0]   in_image = '0;
  logic [7:0]   in_slot = '0;
  int           in_count = 0;
  logic [191:0] in_records[$];
  bit           in_image_complete = 1'b0;
  bit           in_acked = 1'b0;
  int           in_expect_reason = 0;
  bit           in_expect_any_nak = 1'b0;
  int unsigned  in_replies = 0;
  logic [7:0]   in_reply_type = '0;
  logic [2:0]   in_reply_reason = '0;

  // ACK owed for a COMMIT that the port applies: {image, slot, count}
  bit           in_commit_ack_due = 1'b0;
  logic [24:0]  in_commit_ack_fields = '0;
  int unsigned  in_commit_acks = 0;
  int unsigned  in_commits_applied = 0;
  int unsigned  in_commits_dropped = 0;

  // figures
  longint       snapshot_start = -1;
  longint       snapshot_end = -1;
  longint       snapshot_cycles = -1;
  bit           measuring = 1'b0;
  longint       measure_caps = 0;
  longint       measure_cqs = 0;
  bit           latency_phase = 1'b0;
  longint       latency_worst = -1;
  longint       latency_worst_traffic = -1;
  longint       capsules_total = 0;
  longint       forwarded_total = 0;
  longint       completions_total = 0;
  longint       rejects_total = 0;
  longint       doorbells_total = 0;
  longint       resends_total = 0;
  longint       measure_forwards = 0;
  longint       measure_rejects = 0;

  initial begin
    for (int q = 0; q < 256; q++) begin
      q_state[q] = ST_FREE;
      q_cap_unsure[q] = 1'b0;
      q_db_unsure[q] = 1'b0;
      q_cap_dir[q] = ALLOW_REJECT;
      q_db_dir[q] = ALLOW_REJECT;
      q_cap_window[q] = 0;
      q_db_window[q] = 0;
      q_sq_log2[q] = 12;
      q_cq_log2[q] = 12;
      q_bind[q] = '0;
      q_sq_head_abs[q] = 0;
      q_reported_abs[q] = 0;
      q_cq_tail[q] = '0;
      q_phase[q] = 1'b1;
      q_submitted[q] = '0;
      q_completed[q] = '0;
      q_vector[q] = '0;
      q_mask[q] = 1'b0;
      q_pending[q] = 1'b0;
      q_context[q].push_back('0);
      q_snapshot_seen[q] = 1'b0;
      host_outstanding[q] = 0;
      host_cid_next[q] = 16'(q * 97);
      host_cq_head[q] = '0;
      host_cq_next[q] = '0;
      host_rings_cq[q] = 1'b1;
      host_ring_on_take[q] = 1'b0;
      judge_submitted[q] = '0;
      q_forwarded[q] = 0;
      q_rejected[q] = 0;
      q_delivered[q] = 0;
    end
    for (int t = 0; t < 1024; t++)
      track[t] = '{default: '0};
    for (int b = 0; b < 4; b++)
      bank_use[b] = 0;
  end

  // ---------------------------------------------------------------------
  // Queue model helpers
  // ---------------------------------------------------------------------

  function automatic bit doorbell_applies(int state);
    return state == ST_ACTIVE || state == ST_QUIESCED || state == ST_FROZEN;
  endfunction

  function automatic logic [11:0] sq_head_now(int q);
    return 12'(q_sq_head_abs[q] % (64'd1 << q_sq_log2[q]));
  endfunction

  function automatic logic [11:0] reported_now(int q);
    return 12'(q_reported_abs[q] % (64'd1 << q_sq_log2[q]));
  endfunction

  // Word S as a record carries it, with the submitted count of 16 bits and no copies of the CQ size and head
  function automatic logic [63:0] record_word_s(int q, logic [11:0] sq_tail);
    logic [63:0] word;
    word = '0;
    word[11:0] = sq_tail;
    word[23:12] = sq_head_now(q);
    word[27:24] = 4'(q_sq_log2[q]);
    word[35:28] = q_bind[q];
    word[51:36] = q_completed[q] + {4'd0, q_submitted[q] - q_completed[q][11:0]};
    return word;
  endfunction

  function automatic logic [63:0] word_c_now(int q, logic [11:0] cq_head);
    logic [63:0] word;
    word = '0;
    word[11:0] = q_cq_tail[q];
    word[23:12] = cq_head;
    word[24] = q_phase[q];
    word[28:25] = 4'(q_cq_log2[q]);
    word[44:29] = q_completed[q];
    word[56:45] = reported_now(q);
    return word;
  endfunction

  function automatic logic [63:0] irq_word_now(int q);
    return {54'd0, q_pending[q], q_mask[q], q_vector[q]};
  endfunction

  // Value of a doorbell field after the doorbells up to a serial, rejected ones left out
  function automatic logic [11:0] value_at(int q, bit kind, int unsigned serial_limit);
    int unsigned serial;
    int unsigned loaded_after;
    logic [11:0] loaded;
    loaded_after = 0;
    loaded = '0;
    for (int i = q_context[q].size() - 1; i >= 0; i--)
      if (q_context[q][i][55:24] <= serial_limit) begin
        loaded_after = q_context[q][i][55:24];
        loaded = kind ? q_context[q][i][23:12] : q_context[q][i][11:0];
        break;
      end
    for (int i = db_by_queue[q].size() - 1; i >= 0; i--) begin
      serial = db_by_queue[q][i];
      if (serial > serial_limit)
        continue;
      if (serial <= loaded_after)
        break;
      if (dbs[serial].kind == kind && dbs[serial].outcome != OUT_REJECT)
        return dbs[serial].value;
    end
    return loaded;
  endfunction

  // A read of a doorbell field started after a serial shows that serial's value or a later one
  function automatic bit read_fits(int q, bit kind, int unsigned serial_before, logic [11:0] value);
    if (value == value_at(q, kind, serial_before))
      return 1'b1;
    foreach (db_by_queue[q][i])
      if (db_by_queue[q][i] > serial_before && dbs[db_by_queue[q][i]].kind == kind &&
          dbs[db_by_queue[q][i]].outcome != OUT_REJECT && dbs[db_by_queue[q][i]].value == value)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void load_context(int q, int unsigned serial, logic [11:0] sq_tail, logic [11:0] cq_head);
    q_context[q].push_back({serial, cq_head, sq_tail});
  endfunction

  // Reset the context of a queue that is created
  function automatic void model_create(int q, int sq_log2, int cq_log2, logic [7:0] binding);
    q_sq_log2[q] = sq_log2;
    q_cq_log2[q] = cq_log2;
    q_bind[q] = binding;
    q_sq_head_abs[q] = 0;
    q_reported_abs[q] = 0;
    q_cq_tail[q] = '0;
    q_phase[q] = 1'b1;
    q_submitted[q] = '0;
    judge_submitted[q] = '0;
    q_completed[q] = '0;
    q_vector[q] = '0;
    q_mask[q] = 1'b0;
    q_pending[q] = 1'b0;
    load_context(q, db_serial_next - 1, 12'd0, 12'd0);
    q_snapshot_seen[q] = 1'b0;
    host_cq_head[q] = '0;
    host_cq_next[q] = '0;
  endfunction

  // Load the context of a queue from an image record
  function automatic void model_install(int q, logic [191:0] record);
    logic [63:0] word_s;
    logic [63:0] word_c;
    logic [63:0] word_i;
    word_s = record[63:0];
    word_c = record[127:64];
    word_i = record[191:128];
    q_sq_log2[q] = int'(word_s[27:24]);
    q_cq_log2[q] = int'(word_c[28:25]);
    q_bind[q] = word_s[35:28];
    q_sq_head_abs[q] = longint'(word_s[23:12]);
    q_reported_abs[q] = longint'(word_c[56:45]);
    q_submitted[q] = word_s[47:36];
    judge_submitted[q] = word_s[47:36];
    q_cq_tail[q] = word_c[11:0];
    q_phase[q] = word_c[24];
    q_completed[q] = word_c[44:29];
    q_vector[q] = word_i[7:0];
    q_mask[q] = word_i[8];
    q_pending[q] = word_i[9];
    load_context(q, db_serial_next - 1, word_s[11:0], word_c[23:12]);
    q_snapshot_seen[q] = 1'b0;
    host_cq_head[q] = word_c[23:12];
    host_cq_next[q] = word_c[11:0];
  endfunction

  // Open a window in which a transition of unknown timing may take effect
  function automatic void open_window(int q, int target, bit capsules, bit doorbells);
    int dir;
    if (capsules && ((target == ST_ACTIVE) != (q_state[q] == ST_ACTIVE) || q_cap_unsure[q])) begin
      q_cap_unsure[q] = 1'b1;
      q_cap_window[q]++;
      q_cap_dir[q] = target == ST_ACTIVE ? ALLOW_TO_PASS : ALLOW_TO_REJECT;
      // capsules still inside the port meet the new state
      foreach (caps[serial])
        if (caps[serial].outcome == OUT_NONE && caps[serial].qid == 8'(q)) begin
          caps[serial].allow = q_cap_dir[q];
          caps[serial].window = q_cap_window[q];
        end
    end
    if (doorbells && (doorbell_applies(target) != doorbell_applies(q_state[q]) || q_db_unsure[q])) begin
      dir = doorbell_applies(target) ? ALLOW_TO_PASS : ALLOW_TO_REJECT;
      q_db_unsure[q] = 1'b1;
      q_db_window[q]++;
      q_db_dir[q] = dir;
      // doorbells may wait in the intake, so recent ones meet the new state too
      for (int i = db_by_queue[q].size() - 1; i >= 0; i--) begin
        if (dbs[db_by_queue[q][i]].accepted + 64 < cyc())
          break;
        if (dbs[db_by_queue[q][i]].outcome == OUT_NONE) begin
          dbs[db_by_queue[q][i]].allow = dir;
          dbs[db_by_queue[q][i]].window = q_db_window[q];
        end
      end
    end
    if (target == ST_ACTIVE)
      q_snapshot_seen[q] = 1'b0;
    q_state[q] = target;
  endfunction

  function automatic void set_certain(int q, int state);
    q_state[q] = state;
    q_cap_unsure[q] = 1'b0;
    q_db_unsure[q] = 1'b0;
  endfunction

  function automatic int queue_of(int base, int index);
    return int'(8'(base + index));
  endfunction

  // ---------------------------------------------------------------------
  // Scoreboard: one handler per port transfer
  // ---------------------------------------------------------------------

  function automatic void on_doorbell(logic [63:0] data);
    doorbell_t record;
    int q;
    int unsigned serial;
    q = int'(data[23:16]);
    serial = data[63:32];
    record.data = data;
    record.qid = data[23:16];
    record.kind = data[24];
    record.value = data[15:0] & 16'(size_mask(data[24] ? q_cq_log2[q] : q_sq_log2[q]));
    record.accepted = cyc();
    record.window = q_db_window[q];
    record.outcome = OUT_NONE;
    if (q_db_unsure[q])
      record.allow = q_db_dir[q];
    else
      record.allow = doorbell_applies(q_state[q]) ? ALLOW_PASS : ALLOW_REJECT;
    if (dbs.exists(serial))
      fail($sformatf("bench: doorbell serial %0d used twice", serial));
    dbs[serial] = record;
    db_by_queue[q].push_back(serial);
    db_accepted_serial = serial;
    doorbells_total++;
    if (record.kind && record.allow != ALLOW_REJECT) begin
      host_cq_head[q] = record.value;
      resend_check(q);
    end
  endfunction

  // Record a capsule when its first beat is taken: a reject needs only that beat
  function automatic void on_capsule(logic [7:0] qid, logic [255:0] beat0);
    capsule_t record;
    int unsigned serial;
    int q;
    q = int'(qid);
    serial = beat0[63:32];
    record.qid = qid;
    record.beat0 = beat0;
    record.beat1 = 'x;
    record.accepted = cyc();
    record.window = q_cap_window[q];
    record.outcome = OUT_NONE;
    record.left = -1;
    record.submitted = '0;
    record.room_possible = 1'b0;
    if (q_cap_unsure[q])
      record.allow = q_cap_dir[q];
    else
      record.allow = q_state[q] == ST_ACTIVE ? ALLOW_PASS : ALLOW_REJECT;
    if (caps.exists(serial))
      fail($sformatf("bench: capsule serial %0d used twice", serial));
    caps[serial] = record;
    caps_open++;
    judge_list[q].push_back(serial);
  endfunction

  function automatic void on_capsule_end(logic [255:0] beat0, logic [255:0] beat1);
    if (caps.exists(beat0[63:32]))
      caps[beat0[63:32]].beat1 = beat1;
    capsules_total++;
    if (measuring)
      measure_caps++;
  endfunction

  // Check a capsule forwarded to the back end and record its tracker entry
  function automatic void on_be_capsule(logic [255:0] beat0, logic [255:0] beat1, logic [7:0] qid0,
                                        logic [7:0] qid1);
    int unsigned serial;
    int q;
    int tag;
    logic [255:0] expect0;
    serial = beat0[63:32];
    if (!caps.exists(serial)) begin
      fail($sformatf("cycle %0d be_sq: capsule with namespace %h was never sent", cyc(), serial));
      return;
    end
    q = int'(caps[serial].qid);
    if (caps[serial].outcome != OUT_NONE) begin
      fail($sformatf("cycle %0d be_sq: capsule %0d of queue %0d forwarded twice or after reject", cyc(), serial, q));
      return;
    end
    if (caps[serial].allow == ALLOW_REJECT)
      fail($sformatf("cycle %0d be_sq: capsule %0d forwarded for queue %0d in state %s (capsules section, R4)",
                     cyc(), serial, q, state_name(q_state[q])));
    if (q_snapshot_seen[q])
      fail($sformatf("cycle %0d be_sq: capsule %0d of queue %0d forwarded after its snapshot (R5)", cyc(), serial, q));
    if (serial < last_pass_serial)
      fail($sformatf("cycle %0d be_sq: capsule %0d forwarded after capsule %0d, out of order", cyc(), serial,
                     last_pass_serial));
    last_pass_serial = serial;
    expect0 = caps[serial].beat0;
    expect0[31:16] = beat0[31:16];
    if (beat0 !== expect0)
      fail($sformatf("cycle %0d be_sq: beat 0 of capsule %0d changed outside the CID: sent %h got %h", cyc(), serial,
                     caps[serial].beat0, beat0));
    if (beat1 !== caps[serial].beat1)
      fail($sformatf("cycle %0d be_sq: beat 1 of capsule %0d changed", cyc(), serial));
    if (qid0 !== q_bind[q] || qid1 !== q_bind[q])
      fail($sformatf("cycle %0d be_sq: queue %0d bound to %h but be_sq_qid %h/%h", cyc(), q, q_bind[q], qid0, qid1));
    tag = int'(beat0[25:16]);
    if (track[tag].valid)
      fail($sformatf("cycle %0d be_sq: tag %0d given out while in flight for capsule %0d", cyc(), tag,
                     track[tag].serial));
    else
      inflight++;
    if (inflight > 1024)
      fail("be_sq: more than 1,024 commands in flight");
    if (inflight > inflight_peak)
      inflight_peak = inflight;
    bank_use[tag / 256]++;
    caps[serial].left = cyc();
    caps[serial].submitted = q_submitted[q];
    q_sq_head_abs[q]++;
    q_submitted[q]++;
    track[tag].valid = 1'b1;
    track[tag].generation = beat0[31:26];
    track[tag].serial = serial;
    track[tag].qid = 8'(q);
    track[tag].host_cid = caps[serial].beat0[31:16];
    track[tag].sq_head_abs = q_sq_head_abs[q];
    caps[serial].outcome = OUT_PASS;
    caps_open--;
    forwarded_total++;
    q_forwarded[q]++;
    if (measuring)
      measure_forwards++;
    judge_room(q);
  endfunction

  // Turn a back-end completion into the completion owed to the host
  function automatic void on_be_completion(logic [127:0] data);
    int tag;
    int q;
    expect_cq_t owed;
    int size;
    tag = int'(data[105:96]);
    if (!track[tag].valid || track[tag].generation != data[111:106]) begin
      stray_expect++;
      err_expect[0] = 1'b1;
      return;
    end
    q = int'(track[tag].qid);
    track[tag].valid = 1'b0;
    inflight--;
    size = 1 << q_cq_log2[q];
    if (track[tag].sq_head_abs > q_reported_abs[q])
      q_reported_abs[q] = track[tag].sq_head_abs;
    owed.data = data;
    owed.data[79:64] = {4'd0, reported_now(q)};
    owed.data[95:80] = {8'd0, 8'(q)};
    owed.data[111:96] = track[tag].host_cid;
    owed.data[112] = q_phase[q];
    owed.irq = !q_mask[q];
    owed.vector = q_vector[q];
    owed.be_cycle = cyc();
    owed.slot = int'(q_cq_tail[q]);
    owed.serial = track[tag].serial;
    if (q_mask[q])
      q_pending[q] = 1'b1;
    if (int'(q_cq_tail[q]) + 1 == size) begin
      q_cq_tail[q] = '0;
      q_phase[q] = !q_phase[q];
    end else begin
      q_cq_tail[q] = q_cq_tail[q] + 12'd1;
    end
    q_completed[q]++;
    expect_cq[q].push_back(owed);
    expect_cq_count++;
  endfunction

  // Check a completion or interrupt beat that left toward the host
  function automatic void on_host_completion(logic [127:0] data, logic irq, logic irq_only, logic [7:0] vector,
                                             longint valid_since);
    int q;
    expect_cq_t owed;
    int size;
    longint latency;
    if (irq_only) begin
      if (data !== '0 || irq !== 1'b1)
        fail($sformatf("cycle %0d fab_cq: interrupt-only beat with data %h irq %b", cyc(), data, irq));
      foreach (expect_irq_only[i])
        if (expect_irq_only[i] == vector) begin
          expect_irq_only.delete(i);
          return;
        end
      fail($sformatf("cycle %0d fab_cq: interrupt-only beat for vector %h that no unmask asked for", cyc(), vector));
      return;
    end
    q = int'(data[87:80]);
    if (data[95:88] != 0 || expect_cq[q].size() == 0) begin
      fail($sformatf("cycle %0d fab_cq: completion %h for queue %0d was not owed", cyc(), data, q));
      return;
    end
    owed = expect_cq[q].pop_front();
    expect_cq_count--;
    completions_total++;
    if (measuring)
      measure_cqs++;
    if (data !== owed.data)
      fail($sformatf("cycle %0d fab_cq: queue %0d slot %0d expected %h got %h (completion entry)", cyc(), q, owed.slot,
                     owed.data, data));
    if (irq !== owed.irq || (owed.irq && vector !== owed.vector))
      fail($sformatf("cycle %0d fab_cq: queue %0d irq %b vector %h, expected irq %b vector %h (interrupt word)", cyc(), q,
                     irq, vector, owed.irq, owed.vector));
    if (q_snapshot_seen[q])
      fail($sformatf("cycle %0d fab_cq: completion of queue %0d left after its snapshot", cyc(), q));
    size = 1 << q_cq_log2[q];
    if ((owed.slot + 1) % size == int'(host_cq_head[q]))
      fail($sformatf("cycle %0d fab_cq: queue %0d posted into slot %0d of a full CQ, host head %0d", cyc(), q, owed.slot,
                     host_cq_head[q]));
    host_cq_next[q] = 12'((owed.slot + 1) % size);
    q_delivered[q]++;
    if (leave_logging)
      leave_log.push_back('{qid: q, taken: owed.be_cycle, left: cyc(), slot: owed.slot});
    if (host_ring_on_take[q])
      ring_cq_head(q);
    latency = valid_since - owed.be_cycle;
    if (latency_phase && latency > latency_worst)
      latency_worst = latency;
    if (!latency_phase && latency > latency_worst_traffic)
      latency_worst_traffic = latency;
    if (caps.exists(owed.serial))
      host_outstanding[caps[owed.serial].qid]--;
  endfunction

  function automatic void on_reject(logic kind, logic [7:0] qid, logic [63:0] data);
    int unsigned serial;
    serial = data[63:32];
    rejects_total++;
    if (!kind) begin
      if (!caps.exists(serial) || caps[serial].outcome != OUT_NONE) begin
        fail($sformatf("cycle %0d fab_rej: capsule reject %h for queue %0d matches no open capsule", cyc(), data, qid));
        return;
      end
      if (qid !== caps[serial].qid || data !== caps[serial].beat0[63:0])
        fail($sformatf("cycle %0d fab_rej: capsule %0d reject carries queue %h data %h, sent %h %h", cyc(), serial, qid,
                       data, caps[serial].qid, caps[serial].beat0[63:0]));
      if (serial < last_reject_serial)
        fail($sformatf("cycle %0d fab_rej: capsule %0d rejected after capsule %0d, out of order", cyc(), serial,
                       last_reject_serial));
      last_reject_serial = serial;
      caps[serial].outcome = OUT_REJECT;
      caps[serial].left = cyc();
      caps_open--;
      q_rejected[caps[serial].qid]++;
      if (measuring)
        measure_rejects++;
      err_expect[2] = 1'b1;

      // Keep a capsule of an ACTIVE queue for sending again, since only its CQ room can have refused it
      if (caps[serial].allow == ALLOW_PASS) begin
        resend_wait[caps[serial].qid].push_back(serial);
        resend_check(int'(caps[serial].qid));
      end else begin
        host_outstanding[caps[serial].qid]--;
      end
      judge_room(int'(caps[serial].qid));
    end else begin
      if (!dbs.exists(serial) || dbs[serial].outcome != OUT_NONE) begin
        fail($sformatf("cycle %0d fab_rej: doorbell reject %h matches no open doorbell", cyc(), data));
        return;
      end
      if (dbs[serial].allow == ALLOW_PASS)
        fail($sformatf("cycle %0d fab_rej: doorbell %h rejected for queue %0d, which is %s (R3)", cyc(), data, qid,
                       state_name(q_state[qid])));
      if (qid !== dbs[serial].qid || data !== dbs[serial].data)
        fail($sformatf("cycle %0d fab_rej: doorbell reject queue %h data %h, sent %h", cyc(), qid, data,
                       dbs[serial].data));
      dbs[serial].outcome = OUT_REJECT;
      err_expect[1] = 1'b1;
    end
  endfunction

  // ---------------------------------------------------------------------
  // Scoreboard: CQ room of capsules
  // ---------------------------------------------------------------------

  // A capsule is refused when (submitted - CQ head) mod 2^size = 2^size - 1
  function automatic bit room_for(logic [11:0] submitted, logic [11:0] head, int size_log2);
    return ((submitted - head) & size_mask(size_log2)) != size_mask(size_log2);
  endfunction

  // Check that fab_db_ready was 1 in every cycle from first to last
  function automatic bit db_ready_held(longint first, longint last);
    for (int i = db_low_first.size() - 1; i >= 0; i--) begin
      if (db_low_last[i] < first)
        return 1'b1;
      if (db_low_first[i] <= last)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Check that fab_db_ready was 0 in every cycle from first to last
  function automatic bit db_ready_low(longint first, longint last);
    for (int i = db_low_first.size() - 1; i >= 0; i--)
      if (db_low_first[i] <= first)
        return db_low_last[i] >= last;
    return 1'b0;
  endfunction

  // CQ heads that a room check may have used. The newest CQ head doorbell taken by the capsule's first beat
  // counts for sure, so the search stops there. Later doorbells up to the last cycle are possible too. With
  // held_only set, a doorbell counts for sure only while fab_db_ready stayed 1 behind it, and earlier ones
  // stay possible.
  function automatic void room_heads(int q, longint sure_until, longint last, bit held_only,
                                     ref logic [11:0] heads[$]);
    int unsigned serial;
    int unsigned loaded_after;
    heads.delete();
    loaded_after = q_context[q][q_context[q].size() - 1][55:24];
    for (int i = db_by_queue[q].size() - 1; i >= 0; i--) begin
      serial = db_by_queue[q][i];
      if (serial <= loaded_after)
        break;
      if (!dbs[serial].kind || dbs[serial].outcome == OUT_REJECT || dbs[serial].allow == ALLOW_REJECT ||
          dbs[serial].accepted > last)
        continue;
      heads.push_back(dbs[serial].value);
      if (dbs[serial].accepted <= sure_until && dbs[serial].allow == ALLOW_PASS &&
          (!held_only || db_ready_held(dbs[serial].accepted + 1, sure_until + 2)))
        return;
    end
    heads.push_back(q_context[q][q_context[q].size() - 1][23:12]);
  endfunction

  // Judge the CQ room of a queue's capsules in arrival order, once each one's outcome is known
  function automatic void judge_room(int q);
    int unsigned serial;
    logic [11:0] heads[$];
    int          with_room;
    while (judge_list[q].size() > 0) begin
      serial = judge_list[q][0];
      if (caps.exists(serial) && caps[serial].outcome == OUT_NONE)
        return;
      void'(judge_list[q].pop_front());
      if (!caps.exists(serial))
        continue;

      // A forward needs room under some CQ head taken up to the cycle it left on be_sq
      if (caps[serial].outcome == OUT_PASS) begin
        room_heads(q, caps[serial].accepted, caps[serial].left, 1'b1, heads);
        with_room = 0;
        foreach (heads[i])
          if (room_for(caps[serial].submitted, heads[i], q_cq_log2[q]))
            with_room++;
        if (with_room == 0)
          fail($sformatf("cycle %0d be_sq: capsule %0d of queue %0d forwarded without CQ room: submitted %0d, CQ head %0d of %0d entries counting every CQ head doorbell up to cycle %0d (Completion entry)",
                         cyc(), serial, q, caps[serial].submitted, heads[0], 1 << q_cq_log2[q], caps[serial].left));
        judge_submitted[q] = caps[serial].submitted + 12'd1;
      end

      // A reject of an ACTIVE queue needs no room under the CQ head of the doorbells taken by its first beat,
      // whatever fab_db_ready did, or under a later one taken before the reject
      if (caps[serial].outcome == OUT_REJECT) begin
        room_heads(q, caps[serial].accepted, caps[serial].left, 1'b0, heads);
        with_room = 0;
        foreach (heads[i])
          if (room_for(judge_submitted[q], heads[i], q_cq_log2[q]))
            with_room++;
        caps[serial].room_possible = with_room < heads.size();
        if (caps[serial].allow == ALLOW_PASS && with_room == heads.size())
          fail($sformatf("cycle %0d fab_rej: capsule %0d of queue %0d rejected with CQ room: submitted %0d, CQ head %0d of %0d entries counting the CQ head doorbells up to its first beat in cycle %0d (Completion entry)",
                         cyc(), serial, q, judge_submitted[q], heads[heads.size() - 1], 1 << q_cq_log2[q],
                         caps[serial].accepted));
      end
    end
  endfunction

  // Send the waiting capsules of a queue again once its host has made room, as the fabric engine does
  function automatic void resend_check(int q);
    int unsigned serial;
    if (resend_wait[q].size() == 0)
      return;

    // Drop them once the queue has left ACTIVE, since its owner is then elsewhere
    if (!q_cap_unsure[q] && q_state[q] != ST_ACTIVE) begin
      host_outstanding[q] -= resend_wait[q].size();
      resend_wait[q].delete();
      return;
    end
    if (q_cap_unsure[q] || !room_for(q_submitted[q], host_cq_head[q], q_cq_log2[q]))
      return;
    while (resend_wait[q].size() > 0) begin
      serial = resend_wait[q][0];
      if (caps.exists(serial) && $isunknown(caps[serial].beat1))
        return;
      void'(resend_wait[q].pop_front());
      if (caps.exists(serial))
        resend_capsule(serial);
      else
        host_outstanding[q]--;
    end
  endfunction

  function automatic int resend_waiting();
    int count;
    count = 0;
    for (int q = 0; q < 256; q++)
      count += resend_wait[q].size();
    return count;
  endfunction

  // ---------------------------------------------------------------------
  // Scoreboard: messages on the peer stream
  // ---------------------------------------------------------------------

  logic [127:0] tx_msg[$];
  int           tx_records_checked = 0;
  longint       tx_valid_since = 0;
  logic [127:0] rx_msg[$];

  function automatic logic [31:0] crc_of(logic [127:0] beats[$], int upto);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < upto; i++)
      crc = crc_step(crc, beats[i]);
    return ~crc;
  endfunction

  function automatic void check_header(logic [127:0] header, string what);
    if (header[127:112] != START_CODE)
      fail($sformatf("cycle %0d peer_tx: %s header %h without start code", cyc(), what, header));
    if (header[75:0] != 0)
      fail($sformatf("cycle %0d peer_tx: %s header %h with reserved bits set", cyc(), what, header));
  endfunction

  // Check one queue record of the outgoing image against the model
  function automatic void check_image_record(int index, logic [191:0] record);
    int q;
    logic [63:0] word_s;
    logic [63:0] word_c;
    logic [63:0] expect_s;
    logic [63:0] expect_c;
    q = queue_of(cfg_base, index);
    word_s = record[63:0];
    word_c = record[127:64];
    expect_s = record_word_s(q, word_s[11:0]);
    expect_c = word_c_now(q, word_c[23:12]);
    if (word_s !== expect_s)
      fail($sformatf("cycle %0d IMAGE: queue %0d word S %h, model %h (word S)", cyc(), q, word_s, expect_s));
    if (word_c !== expect_c)
      fail($sformatf("cycle %0d IMAGE: queue %0d word C %h, model %h (word C)", cyc(), q, word_c, expect_c));
    if (record[191:128] !== irq_word_now(q))
      fail($sformatf("cycle %0d IMAGE: queue %0d interrupt word %h, model %h", cyc(), q, record[191:128],
                     irq_word_now(q)));
    if (expect_cq[q].size() != 0)
      fail($sformatf("cycle %0d IMAGE: queue %0d snapshot taken with %0d completions not yet sent to the host", cyc(), q,
                     expect_cq[q].size()));
    for (int t = 0; t < 1024; t++)
      if (track[t].valid && track[t].qid == 8'(q)) begin
        fail($sformatf("cycle %0d IMAGE: queue %0d snapshot taken with tag %0d still at the back end (drain)", cyc(), q,
                       t));
        break;
      end
    q_snapshot_seen[q] = 1'b1;
    image_checks.push_back('{qid: 8'(q), record: record, serial_low: out_serial_low, serial_high: db_serial_next - 1});
  endfunction

  function automatic void on_peer_tx(logic [127:0] data, logic last);
    logic [127:0] header;
    logic [127:0] payload[$];
    int count;
    int length;
    tx_msg.push_back(data);
    header = tx_msg[0];
    count = int'(header[87:79]);
    if (tx_msg.size() == 1) begin
      tx_records_checked = 0;
      check_header(header, "message");
      case (header[111:104])
        MSG_IMAGE: begin
          images_out++;
          snapshot_start = tx_valid_since;
          snapshot_end = -1;
          out_image = header[103:96];
          out_image_seen = 1'b1;
          if (header[103:96] !== out_image_last + 8'd1)
            fail($sformatf("cycle %0d peer_tx: IMAGE number %h after image %h; the outgoing image number counts on over a partition reset (P4)",
                           cyc(), header[103:96], out_image_last));
          out_image_last = header[103:96];
          if (!out_busy)
            fail($sformatf("cycle %0d peer_tx: IMAGE without a started migration", cyc()));
          if (header[95:88] !== cfg_target || header[87:79] !== cfg_count || header[78:76] != 0)
            fail($sformatf("cycle %0d peer_tx: IMAGE header %h, expected target %h count %0d", cyc(), header, cfg_target,
                           cfg_count));
          // every queue of the range is at least QUIESCED once the image starts
          for (int i = 0; i < int'(cfg_count); i++)
            if (q_cap_unsure[queue_of(cfg_base, i)] && q_cap_dir[queue_of(cfg_base, i)] == ALLOW_TO_REJECT)
              q_cap_unsure[queue_of(cfg_base, i)] = 1'b0;
        end
        MSG_COMMIT: begin
          commits_out++;
          if (!out_acked || header[103:96] !== out_image || header[95:88] !== cfg_target ||
              header[87:79] !== cfg_count)
            fail($sformatf("cycle %0d peer_tx: COMMIT header %h, image %h target %h count %0d acked %b", cyc(), header,
                           out_image, cfg_target, cfg_count, out_acked));
          // the range is RELEASING before the COMMIT reads
          for (int i = 0; i < int'(cfg_count); i++) begin
            q_db_unsure[queue_of(cfg_base, i)] = 1'b0;
            q_state[queue_of(cfg_base, i)] = ST_RELEASING;
          end
        end
        MSG_ACK, MSG_NAK: begin
          if (!last)
            fail($sformatf("cycle %0d peer_tx: ACK or NAK longer than one beat", cyc()));
          if (in_commit_ack_due) begin
            if (header[111:104] != MSG_ACK || header[103:79] !== in_commit_ack_fields)
              fail($sformatf("cycle %0d peer_tx: %h answers the applied COMMIT {image, slot, count} %h (P1)", cyc(),
                             header, in_commit_ack_fields));
            in_commit_ack_due = 1'b0;
            in_commit_acks++;
          end else begin
          in_replies++;
          in_reply_type = header[111:104];
          in_reply_reason = header[78:76];
          if (!in_image_complete || header[103:96] !== in_image || header[95:88] !== in_slot ||
              int'(header[87:79]) != in_count)
            fail($sformatf("cycle %0d peer_tx: reply %h to no incoming image (last %h, slot %h, count %0d)", cyc(),
                           header, in_image, in_slot, in_count));
          else if (header[111:104] == MSG_ACK) begin
            if (in_expect_reason != 0 || in_expect_any_nak)
              fail($sformatf("cycle %0d peer_tx: ACK, expected NAK reason %0d", cyc(), in_expect_reason));
            in_acked = 1'b1;
            for (int i = 0; i < in_count; i++) begin
              model_install(queue_of(in_slot, i), in_records[i]);
              set_certain(queue_of(in_slot, i), ST_PENDING);
            end
          end else begin
            if (!in_expect_any_nak && header[78:76] != 3'(in_expect_reason))
              fail($sformatf("cycle %0d peer_tx: NAK reason %0d, expected %s", cyc(), header[78:76],
                             in_expect_reason == 0 ? "ACK" : $sformatf("NAK reason %0d", in_expect_reason)));
          end
          end
        end
        default: fail($sformatf("cycle %0d peer_tx: message type %h", cyc(), header[111:104]));
      endcase
    end

    // Check image records as soon as their beats are in
    if (header[111:104] == MSG_IMAGE && tx_msg.size() > 1) begin
      for (int i = 1; i < tx_msg.size() && i <= image_beats(count); i++)
        payload.push_back(tx_msg[i]);
      while (tx_records_checked < count && interrupt_beat(tx_records_checked, count) < payload.size()) begin
        check_image_record(tx_records_checked, image_record(payload, tx_records_checked, count));
        tx_records_checked++;
      end
    end

    if (last) begin
      length = tx_msg.size();
      case (header[111:104])
        MSG_IMAGE: begin
          if (out_image_cut_ok && tx_msg[length - 1] === {96'd0, ~crc_of(tx_msg, length - 1)}) begin
            // an IMAGE stopped by an abort ends with the CRC remainder, not inverted
            out_image_cut = 1'b1;
            $display("cycle %0d: IMAGE %h cut after %0d beats", cyc(), header[103:96], length);
          end else if (length != 2 + image_beats(count))
            fail($sformatf("cycle %0d peer_tx: IMAGE of %0d queues has %0d beats", cyc(), count, length));
          else if (tx_msg[length - 1][127:32] != 0)
            fail($sformatf("cycle %0d peer_tx: IMAGE trailer %h with bits above the CRC set", cyc(),
                           tx_msg[length - 1]));
          else if (tx_msg[length - 1][31:0] !== crc_of(tx_msg, length - 1))
            fail($sformatf("cycle %0d peer_tx: IMAGE CRC %h, expected %h", cyc(), tx_msg[length - 1][31:0],
                           crc_of(tx_msg, length - 1)));
          if (!out_image_cut) begin
            snapshot_end = cyc();
            out_image_done = 1'b1;
            if (snapshot_start >= 0)
              snapshot_cycles = snapshot_end - snapshot_start + 1;
          end
        end
        MSG_COMMIT: begin
          if (out_commit_cut_ok) begin
            // a COMMIT cut by its timeout ends with the CRC remainder, not inverted
            if (tx_msg[length - 1][31:0] !== ~crc_of(tx_msg, length - 1))
              fail($sformatf("cycle %0d peer_tx: cut COMMIT ends with %h, expected the remainder %h", cyc(),
                             tx_msg[length - 1][31:0], ~crc_of(tx_msg, length - 1)));
          end else if (length != 2 + commit_beats(count)) begin
            fail($sformatf("cycle %0d peer_tx: COMMIT of %0d queues has %0d beats", cyc(), count, length));
          end else begin
            if (tx_msg[length - 1][31:0] !== crc_of(tx_msg, length - 1))
              fail($sformatf("cycle %0d peer_tx: COMMIT CRC %h, expected %h", cyc(), tx_msg[length - 1][31:0],
                             crc_of(tx_msg, length - 1)));
            if (tx_msg[length - 1][127:32] != 0)
              fail($sformatf("cycle %0d peer_tx: COMMIT trailer %h with bits above the CRC set", cyc(),
                             tx_msg[length - 1]));
            for (int i = 1; i < length - 1; i++)
              payload.push_back(tx_msg[i]);
            for (int i = 0; i < count; i++)
              check_commit_record(i, commit_record(payload, i));
          end
          // the range stays RELEASING until the peer's ACK of the COMMIT (P1)
          out_commit_sent = 1'b1;
        end
        default: ;
      endcase
      tx_msg.delete();
    end
  endfunction

  function automatic void check_commit_record(int index, logic [63:0] record);
    int q;
    q = queue_of(cfg_base, index);
    if (record[63:34] != 0 || record[33:24] !== irq_word_now(q)[9:0])
      fail($sformatf("cycle %0d COMMIT: queue %0d record %h, interrupt bits expected %h", cyc(), q, record,
                     irq_word_now(q)[9:0]));
    commit_checks.push_back('{qid: 8'(q), record: record, serial_high: db_serial_next - 1});
  endfunction

  // Messages from the peer change what the port may do
  function automatic void on_peer_rx(logic [127:0] data, logic last);
    logic [127:0] header;
    logic [127:0] payload[$];
    logic [63:0] record;
    int count;
    int q;
    rx_msg.push_back(data);
    if (!last)
      return;
    header = rx_msg[0];
    count = int'(header[87:79]);
    if (header[127:112] != START_CODE) begin
      rx_msg.delete();
      return;
    end
    case (header[111:104])
      MSG_ACK: if (out_busy && out_commit_sent && header[103:96] == out_image) begin
        out_commit_done = 1'b1;
        out_busy = 1'b0;
        for (int i = 0; i < int'(cfg_count); i++)
          set_certain(queue_of(cfg_base, i), ST_FREE);
      end else if (out_busy && !out_acked && header[103:96] == out_image) begin
        out_acked = 1'b1;
        for (int i = 0; i < int'(cfg_count); i++)
          open_window(queue_of(cfg_base, i), ST_RELEASING, 1'b0, 1'b1);
      end
      MSG_NAK: if (out_busy && !out_acked && header[103:96] == out_image) begin
        out_naked = 1'b1;
        out_busy = 1'b0;
        for (int i = 0; i < int'(cfg_count); i++) begin
          open_window(queue_of(cfg_base, i), ST_ACTIVE, 1'b1, 1'b0);
          q_snapshot_seen[queue_of(cfg_base, i)] = 1'b0;
        end
      end
      MSG_IMAGE: begin
        in_image = header[103:96];
        in_slot = header[95:88];
        in_count = count;
        in_acked = 1'b0;
        in_records.delete();
        for (int i = 1; i < rx_msg.size() - 1; i++)
          payload.push_back(rx_msg[i]);
        if (payload.size() == image_beats(count))
          for (int i = 0; i < count; i++)
            in_records.push_back(image_record(payload, i, count));
        in_image_complete = 1'b1;
      end
      MSG_COMMIT: if (commit_applies(header)) begin
        for (int i = 1; i < rx_msg.size() - 1; i++)
          payload.push_back(rx_msg[i]);
        in_commits_applied++;
        in_commit_ack_due = 1'b1;
        in_commit_ack_fields = header[103:79];
        for (int i = 0; i < count; i++) begin
          q = queue_of(header[95:88], i);
          record = commit_record(payload, i);
          load_context(q, last_serial_before(q, cyc() - 64), record[11:0], record[23:12]);
          q_vector[q] = record[31:24];
          q_mask[q] = record[32];
          q_pending[q] = record[33];
          host_cq_head[q] = record[23:12];
          open_window(q, ST_ACTIVE, 1'b1, 1'b1);
        end
        in_acked = 1'b0;
      end else begin
        in_commits_dropped++;
      end
      default: ;
    endcase
    rx_msg.delete();
  endfunction

  // A COMMIT is applied when its range is all PENDING and well framed, with any image number unless the
  // incoming engine still waits for another range
  function automatic bit commit_applies(logic [127:0] header);
    int count;
    count = int'(header[87:79]);
    if (header[127:112] != START_CODE || count < 1 || count > 256 || rx_msg.size() != 2 + commit_beats(count))
      return 1'b0;
    if (rx_msg[rx_msg.size() - 1][31:0] !== crc_of(rx_msg, rx_msg.size() - 1))
      return 1'b0;
    if (in_acked && (header[103:96] != in_image || header[95:88] != in_slot || count != in_count))
      return 1'b0;
    for (int i = 0; i < count; i++)
      if (q_state[queue_of(header[95:88], i)] != ST_PENDING || q_cap_unsure[queue_of(header[95:88], i)])
        return 1'b0;
    return 1'b1;
  endfunction

  // Serial of the last doorbell of a queue accepted before a cycle
  function automatic int unsigned last_serial_before(int q, longint limit);
    for (int i = db_by_queue[q].size() - 1; i >= 0; i--)
      if (dbs[db_by_queue[q][i]].accepted < limit)
        return db_by_queue[q][i];
    return q_context[q][q_context[q].size() - 1][55:24];
  endfunction

  // ---------------------------------------------------------------------
  // Monitor: every transfer, in a fixed order within a cycle
  // ---------------------------------------------------------------------

  logic [255:0] sq_first_beat = '0;
  bit           sq_second = 1'b0;
  logic [255:0] be_first_beat = '0;
  logic [7:0]   be_first_qid = '0;
  bit           be_second = 1'b0;
  bit           cq_presenting = 1'b0;
  bit           be_cq_took = 1'b0;
  longint       cq_valid_since = 0;
  bit           tx_presenting = 1'b0;
  logic         traced_pwr_en = 1'b0;
  logic         traced_pwr_good = 1'b0;
  bit           reset_checking = 1'b0;
  bit           port_judged = 1'b0;
  int           reset_bad_cycles = 0;
  longint       reset_bad_last = 0;
  string        reset_bad_first = "";
  longint       reset_fall_edge = 0;
  int           reset_bad_pulses = 0;

  // the ports may still move in the first four cycles after rst_n falls, behind the synchroniser
  localparam int RESET_GRACE = 4;
  // a frame can still be taken until the ring side sees either reset, four ring_clk cycles at most
  localparam int RING_RESET_GRACE = 15;

  always @(posedge clk) begin
    // power lines
    if (trace_on && (mig_pwr_en !== traced_pwr_en || mig_pwr_good !== traced_pwr_good || clk_edges == 0))
      $display("TRACE %0d pwr en=%h good=%h", cyc(), mig_pwr_en, mig_pwr_good);
    traced_pwr_en <= mig_pwr_en;
    traced_pwr_good <= mig_pwr_good;

    // Count cycles in which a port takes or offers a transfer in reset
    if (!rst_n && reset_checking && cyc() > reset_fall_edge + RESET_GRACE) begin
      if (fab_sq_ready || fab_db_ready || be_cq_ready || peer_rx_ready || fab_cq_valid || fab_rej_valid ||
          be_sq_valid || peer_tx_valid) begin
        if (reset_bad_cycles == 0)
          reset_bad_first = $sformatf("ready sq %b db %b be_cq %b peer_rx %b, valid cq %b rej %b be_sq %b peer_tx %b",
                                      fab_sq_ready, fab_db_ready, be_cq_ready, peer_rx_ready, fab_cq_valid,
                                      fab_rej_valid, be_sq_valid, peer_tx_valid);
        reset_bad_cycles++;
        reset_bad_last = clk_edges - reset_fall_edge + 1;
      end
    end
    if (test_mode && mig_pwr_en !== 1'b1)
      fail($sformatf("cycle %0d power: mig_pwr_en is %b while test_mode is 1", cyc(), mig_pwr_en));

    // judge transfers only once the first reset has acted
    if (port_judged) begin
      // cycles in which doorbells may wait in the port
      if (fab_db_ready !== 1'b1) begin
        if (db_low_last.size() > 0 && db_low_last[db_low_last.size() - 1] == cyc() - 1) begin
          db_low_last[db_low_last.size() - 1] = cyc();
        end else begin
          db_low_first.push_back(cyc());
          db_low_last.push_back(cyc());
          if (db_low_first.size() > 4096) begin
            void'(db_low_first.pop_front());
            void'(db_low_last.pop_front());
          end
        end
      end

      // doorbells
      if (fab_db_valid && fab_db_ready) begin
        if (trace_on)
          $display("TRACE %0d db data=%h", cyc(), fab_db_data);
        on_doorbell(fab_db_data);
      end

      // capsules in
      if (fab_sq_valid && fab_sq_ready) begin
        if (trace_on)
          $display("TRACE %0d sq last=%h qid=%h data=%h", cyc(), fab_sq_last, fab_sq_qid, fab_sq_data);
        if (!sq_second) begin
          sq_first_beat = fab_sq_data;
          sq_second = 1'b1;
          on_capsule(fab_sq_qid, fab_sq_data);
        end else begin
          on_capsule_end(sq_first_beat, fab_sq_data);
          sq_second = 1'b0;
        end
      end

      // capsules out
      if (be_sq_valid && be_sq_ready) begin
        if (trace_on)
          $display("TRACE %0d besq last=%h qid=%h data=%h", cyc(), be_sq_last, be_sq_qid, be_sq_data);
        if (be_sq_last !== be_second)
          fail($sformatf("cycle %0d be_sq: last is %b on beat %0d of a capsule", cyc(), be_sq_last, be_second));
        if (!be_second) begin
          be_first_beat = be_sq_data;
          be_first_qid = be_sq_qid;
          be_second = 1'b1;
        end else begin
          be_second = 1'b0;
          on_be_capsule(be_first_beat, be_sq_data, be_first_qid, be_sq_qid);
          backend_take(be_first_beat);
        end
      end

      // completions in, at most every other cycle
      if (be_cq_took && be_cq_ready && rst_n)
        fail($sformatf("cycle %0d be_cq: ready in the cycle after a completion was taken", cyc()));
      be_cq_took = be_cq_valid && be_cq_ready;
      if (be_cq_valid && be_cq_ready) begin
        if (trace_on)
          $display("TRACE %0d becq data=%h", cyc(), be_cq_data);
        on_be_completion(be_cq_data);
      end

      // completions out
      if (fab_cq_valid && !cq_presenting)
        cq_valid_since = cyc();
      cq_presenting = fab_cq_valid && !fab_cq_ready;
      if (fab_cq_valid && fab_cq_ready) begin
        if (trace_on)
          $display("TRACE %0d cq irq=%h irq_only=%h vector=%h data=%h", cyc(), fab_cq_irq, fab_cq_irq_only,
                   fab_cq_vector, fab_cq_data);
        on_host_completion(fab_cq_data, fab_cq_irq, fab_cq_irq_only, fab_cq_vector, cq_valid_since);
      end

      // rejects
      if (fab_rej_valid && fab_rej_ready) begin
        if (trace_on)
          $display("TRACE %0d rej kind=%h qid=%h data=%h", cyc(), fab_rej_kind, fab_rej_qid, fab_rej_data);
        on_reject(fab_rej_kind, fab_rej_qid, fab_rej_data);
      end

      // peer stream
      if (peer_rx_valid && peer_rx_ready) begin
        if (trace_on)
          $display("TRACE %0d peerrx last=%h data=%h", cyc(), peer_rx_last, peer_rx_data);
        on_peer_rx(peer_rx_data, peer_rx_last);
      end
      if (peer_tx_valid && !tx_presenting)
        tx_valid_since = cyc();
      tx_presenting = peer_tx_valid && !peer_tx_ready;
      if (peer_tx_valid && peer_tx_ready) begin
        if (trace_on)
          $display("TRACE %0d peertx last=%h data=%h", cyc(), peer_tx_last, peer_tx_data);
        on_peer_tx(peer_tx_data, peer_tx_last);
      end
      end
  end

  // Hold every output stream to valid/ready rules
  logic         hold_be_sq = 1'b0;
  logic [264:0] held_be_sq = '0;
  logic         hold_cq = 1'b0;
  logic [137:0] held_cq = '0;
  logic         hold_rej = 1'b0;
  logic [72:0]  held_rej = '0;
  logic         hold_tx = 1'b0;
  logic [128:0] held_tx = '0;
  bit           tx_hold_exempt = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (hold_be_sq && (!be_sq_valid || {be_sq_data, be_sq_last, be_sq_qid} !== held_be_sq))
        fail($sformatf("cycle %0d be_sq: valid beat withdrawn or changed before ready", cyc()));
      if (hold_cq && (!fab_cq_valid || {fab_cq_data, fab_cq_irq, fab_cq_irq_only, fab_cq_vector} !== held_cq))
        fail($sformatf("cycle %0d fab_cq: valid beat withdrawn or changed before ready", cyc()));
      if (hold_rej && (!fab_rej_valid || {fab_rej_kind, fab_rej_qid, fab_rej_data} !== held_rej))
        fail($sformatf("cycle %0d fab_rej: valid beat withdrawn or changed before ready", cyc()));
      if (hold_tx && !tx_hold_exempt && (!peer_tx_valid || {peer_tx_data, peer_tx_last} !== held_tx))
        fail($sformatf("cycle %0d peer_tx: valid beat withdrawn or changed before ready", cyc()));
    end
    hold_be_sq <= be_sq_valid && !be_sq_ready;
    held_be_sq <= {be_sq_data, be_sq_last, be_sq_qid};
    hold_cq <= fab_cq_valid && !fab_cq_ready;
    held_cq <= {fab_cq_data, fab_cq_irq, fab_cq_irq_only, fab_cq_vector};
    hold_rej <= fab_rej_valid && !fab_rej_ready;
    held_rej <= {fab_rej_kind, fab_rej_qid, fab_rej_data};
    hold_tx <= peer_tx_valid && !peer_tx_ready;
    held_tx <= {peer_tx_data, peer_tx_last};
  end

  // ---------------------------------------------------------------------
  // Fabric engine model
  // ---------------------------------------------------------------------

  typedef struct {
    logic [7:0]   qid;
    logic [255:0] beat0;
    logic [255:0] beat1;
  } send_capsule_t;

  send_capsule_t sq_fifo[$];
  logic [63:0]   db_fifo[$];
  bit            sq_beat = 1'b0;
  bit            fabric_abort = 1'b0;
  int unsigned   sq_gap_pct = 30;
  int unsigned   beat_gap_pct = 10;
  int unsigned   db_gap_pct = 30;
  int unsigned   cq_ready_pct = 80;
  int unsigned   rej_ready_pct = 80;

  // Drive capsule beats, holding each until taken
  always @(posedge clk) begin
    if (fabric_abort) begin
      fab_sq_valid <= 1'b0;
      sq_beat = 1'b0;
    end else begin
      if (fab_sq_valid && fab_sq_ready) begin
        if (fab_sq_last) begin
          void'(sq_fifo.pop_front());
          sq_beat = 1'b0;
        end else begin
          sq_beat = 1'b1;
        end
      end
      if (fab_sq_valid && !fab_sq_ready) begin
        fab_sq_valid <= 1'b1;
      end else if (sq_fifo.size() > 0 && !chance(sq_beat ? beat_gap_pct : sq_gap_pct)) begin
        fab_sq_valid <= 1'b1;
        fab_sq_data <= sq_beat ? sq_fifo[0].beat1 : sq_fifo[0].beat0;
        fab_sq_last <= sq_beat;
        fab_sq_qid <= sq_fifo[0].qid;
      end else begin
        fab_sq_valid <= 1'b0;
      end
    end
  end

  // Drive doorbells
  always @(posedge clk) begin
    if (fabric_abort) begin
      fab_db_valid <= 1'b0;
    end else begin
      if (fab_db_valid && fab_db_ready)
        void'(db_fifo.pop_front());
      if (fab_db_valid && !fab_db_ready)
        fab_db_valid <= 1'b1;
      else if (db_fifo.size() > 0 && !chance(db_gap_pct)) begin
        fab_db_valid <= 1'b1;
        fab_db_data <= db_fifo[0];
      end else
        fab_db_valid <= 1'b0;
    end
  end

  // Take completions and rejects with random back-pressure
  always @(posedge clk) begin
    fab_cq_ready <= chance(cq_ready_pct);
    fab_rej_ready <= chance(rej_ready_pct);
  end

  // Queue a capsule for a queue
  function automatic void send_capsule(int q);
    send_capsule_t capsule;
    capsule.qid = 8'(q);
    capsule.beat0 = rnd256();
    capsule.beat0[31:16] = host_cid_next[q];
    capsule.beat0[63:32] = cap_serial_next;
    capsule.beat1 = rnd256();
    host_cid_next[q]++;
    cap_serial_next++;
    host_outstanding[q]++;
    sq_fifo.push_back(capsule);
  endfunction

  // Queue a rejected capsule again under a new serial, with the same command and host CID
  function automatic void resend_capsule(int unsigned serial);
    send_capsule_t capsule;
    capsule.qid = caps[serial].qid;
    capsule.beat0 = caps[serial].beat0;
    capsule.beat0[63:32] = cap_serial_next;
    capsule.beat1 = caps[serial].beat1;
    cap_serial_next++;
    resends_total++;
    sq_fifo.push_back(capsule);
  endfunction

  // Queue a doorbell; bits 63:32 are reserved and carry a serial number
  function automatic void send_doorbell(int q, bit kind, logic [15:0] value);
    logic [63:0] word;
    word = {db_serial_next, 7'(rnd()), kind, 8'(q), value};
    db_serial_next++;
    db_fifo.push_back(word);
  endfunction

  function automatic void ring_cq_head(int q);
    send_doorbell(q, 1'b1, 16'(host_cq_next[q]) | (16'(rnd()) << q_cq_log2[q]));
  endfunction

  // traffic generator settings
  bit          gen_on = 1'b0;
  int unsigned gen_cap_pct = 60;
  int unsigned gen_db_pct = 10;
  int unsigned gen_stray_q_pct = 3;
  int          gen_queues[$];
  int          gen_other_queues[$];
  int          gen_limit = 24;

  // Generate traffic while enabled
  always @(posedge clk) begin
    int q;
    if (gen_on && rst_n) begin
      if (sq_fifo.size() < 3 && gen_queues.size() > 0 && chance(gen_cap_pct)) begin
        if (gen_other_queues.size() > 0 && chance(gen_stray_q_pct))
          q = gen_other_queues[rnd() % gen_other_queues.size()];
        else
          q = gen_queues[rnd() % gen_queues.size()];
        if (host_outstanding[q] < gen_limit)
          send_capsule(q);
      end
      if (db_fifo.size() < 2 && gen_queues.size() > 0 && chance(gen_db_pct)) begin
        if (gen_other_queues.size() > 0 && chance(gen_stray_q_pct))
          q = gen_other_queues[rnd() % gen_other_queues.size()];
        else
          q = gen_queues[rnd() % gen_queues.size()];
        if (chance(50) || !host_rings_cq[q])
          send_doorbell(q, 1'b0, 16'(rnd()));
        else
          ring_cq_head(q);
      end
    end
  end

  // Free CQ space for a completion that waits on a full host CQ, or for capsules that wait for room, as a host
  // that reads its CQ would
  always @(posedge clk) begin
    bit doorbell_space;
    if (rst_n && clk_edges % 32 == 0) begin
      doorbell_space = db_fifo.size() < 2;
      for (int q = 0; q < 256; q++) begin
        resend_check(q);
        if (doorbell_space && host_rings_cq[q] && doorbell_applies(q_state[q]) && !q_db_unsure[q] &&
            ((expect_cq[q].size() > 0 && (expect_cq[q][0].slot + 1) % (1 << q_cq_log2[q]) == int'(host_cq_head[q])) ||
             (resend_wait[q].size() > 0 && host_cq_next[q] != host_cq_head[q])))
          ring_cq_head(q);
      end
    end
  end

  // ---------------------------------------------------------------------
  // Back-end model: completions out of order after a random delay
  // ---------------------------------------------------------------------

  typedef struct {
    logic [127:0] data;
    longint       due;
    int           qid;
  } be_entry_t;

  be_entry_t   be_pool[$];
  bit          be_presenting = 1'b0;
  be_entry_t   be_current;
  int unsigned be_delay_min = 4;
  int unsigned be_delay_max = 60;
  int unsigned be_sq_ready_pct = 80;
  int unsigned be_cq_gap_pct = 20;
  bit          be_hold[256];
  int          be_pass_bank = -1;
  bit          be_flush = 1'b0;

  // Directed back end. It returns be_count completions of be_queue one after another, each offered only in a
  // cycle in which be_cq_ready is 1 (be_gated) or held on be_cq until taken. A held completion must be taken
  // within be_take_bound cycles of its offer.
  bit          be_directed = 1'b0;
  int          be_queue = -1;
  int          be_count = 0;
  bit          be_gated = 1'b0;
  int          be_take_bound = 2;
  be_entry_t   be_offer;
  bit          be_offering = 1'b0;
  longint      be_offered = 0;
  longint      be_last_take = -1;
  int          be_takes = 0;
  logic [15:0] be_done_cids[$];

  initial
    for (int q = 0; q < 256; q++)
      be_hold[q] = 1'b0;

  // Schedule the completion of a capsule that the back end took
  function automatic void backend_take(logic [255:0] beat0);
    be_entry_t entry;
    entry.data = {15'(rnd()), 1'(rnd()), beat0[31:16], 16'(rnd()), 16'(rnd()), rnd64()};
    entry.due = cyc() + longint'(rnd_range(be_delay_min, be_delay_max));
    entry.qid = caps.exists(beat0[63:32]) ? int'(caps[beat0[63:32]].qid) : 0;
    be_pool.push_back(entry);
  endfunction

  // Send a completion with any back-end CID, for strays and duplicates
  function automatic void backend_inject(logic [15:0] cid);
    be_entry_t entry;
    entry.data = {15'(rnd()), 1'(rnd()), cid, 16'(rnd()), 16'(rnd()), rnd64()};
    entry.due = cyc();
    entry.qid = -1;
    be_pool.push_back(entry);
  endfunction

  always @(posedge clk) begin
    int candidates[$];
    int pick;
    be_sq_ready <= chance(be_sq_ready_pct);
    if (be_flush) begin
      be_pool.delete();
      be_presenting = 1'b0;
      be_cq_valid_held <= 1'b0;
      be_cq_gate <= 1'b0;
      be_offering = 1'b0;
    end else if (be_directed) begin
      if (be_cq_valid && be_cq_ready) begin
        be_offering = 1'b0;
        be_count--;
        be_takes++;
        be_last_take = cyc();
        if (!be_gated)
          $display("cycle %0d: completion of queue %0d taken on be_cq %0d cycles after it was offered", cyc(), be_queue,
                   cyc() - be_offered);
      end else if (be_offering && !be_gated && cyc() == be_offered + be_take_bound) begin
        fail($sformatf("cycle %0d be_cq: completion of queue %0d offered in cycle %0d not taken within %0d cycles, the bound for a queue whose CQ has room while another host leaves its CQ full",
                       cyc(), be_queue, be_offered, be_take_bound));
      end

      // Withdraw a gated offer once the run wants no more
      if (be_offering && be_gated && be_count <= 0) begin
        be_pool.push_front(be_offer);
        be_offering = 1'b0;
      end
      if (!be_offering && be_count > 0) begin
        pick = -1;
        foreach (be_pool[i])
          if (pick < 0 && be_pool[i].qid == be_queue)
            pick = i;
        if (pick >= 0) begin
          be_offer = be_pool[pick];
          be_pool.delete(pick);
          be_offering = 1'b1;
          be_offered = cyc() + 1;
        end
      end
      be_cq_data <= be_offer.data;
      be_cq_gate <= be_offering && be_gated;
      be_cq_valid_held <= be_offering && !be_gated;
    end else begin
      if (be_cq_valid && be_cq_ready) begin
        be_presenting = 1'b0;
        be_done_cids.push_back(be_cq_data[111:96]);
        if (be_done_cids.size() > 64)
          void'(be_done_cids.pop_front());
      end
      if (!be_presenting && !chance(be_cq_gap_pct)) begin
        candidates.delete();
        foreach (be_pool[i])
          if (be_pool[i].due <= cyc() && (be_pool[i].qid < 0 || !be_hold[be_pool[i].qid] ||
                                          int'(be_pool[i].data[105:104]) == be_pass_bank))
            candidates.push_back(i);
        if (candidates.size() > 0) begin
          pick = candidates[rnd() % candidates.size()];
          be_current = be_pool[pick];
          be_pool.delete(pick);
          be_presenting = 1'b1;
        end
      end
      be_cq_valid_held <= be_presenting;
      be_cq_data <= be_current.data;
    end
  end

  // ---------------------------------------------------------------------
  // Board model: the switched rail follows mig_pwr_en
  // ---------------------------------------------------------------------

  int unsigned pwr_rise_cycles = 40;
  int unsigned pwr_fall_cycles = 6;
  bit          rail_fault = 1'b0;
  int unsigned pwr_count = 0;

  always @(posedge clk) begin
    if (rail_fault) begin
      mig_pwr_good <= 1'b0;
      pwr_count = 0;
    end else if (mig_pwr_en === 1'b1 && !mig_pwr_good) begin
      pwr_count++;
      if (pwr_count >= pwr_rise_cycles) begin
        mig_pwr_good <= 1'b1;
        pwr_count = 0;
      end
    end else if (mig_pwr_en !== 1'b1 && mig_pwr_good) begin
      pwr_count++;
      if (pwr_count >= pwr_fall_cycles) begin
        mig_pwr_good <= 1'b0;
        pwr_count = 0;
      end
    end else begin
      pwr_count = 0;
    end
  end

  // ---------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------

  int          q_sel_mirror = -1;
  int          q_cfg_mirror = -1;

  task automatic wait_clk(int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  task automatic wait_until_edge(longint target);
    while (clk_edges < target)
      @(posedge clk);
  endtask

  task automatic reg_write(logic [7:0] address, logic [15:0] data);
    u_ring.write(address, data);
    case (address)
      REG_MIG_BASE:   cfg_base = data[7:0];
      REG_MIG_COUNT:  cfg_count = data[8:0];
      REG_MIG_TARGET: cfg_target = data[7:0];
      REG_Q_SEL:      q_sel_mirror = int'(data[7:0]);
      REG_Q_CFG:      q_cfg_mirror = int'(data);
      default: ;
    endcase
  endtask

  task automatic reg_read(logic [7:0] address, output logic [15:0] data);
    u_ring.read(address, data);
  endtask

  task automatic reg_expect(logic [7:0] address, logic [15:0] value, logic [15:0] mask, string what);
    logic [15:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("cycle %0d register %h (%s) reads %h, expected %h under mask %h", clk_edges, address, what, data,
                     value, mask));
  endtask

  task automatic select_queue(int q);
    if (q_sel_mirror != q)
      reg_write(REG_Q_SEL, 16'(q));
  endtask

  // Poll a register until the masked value appears
  task automatic do_reg_poll(logic [7:0] address, logic [15:0] value, logic [15:0] mask, int tries, string what);
    logic [15:0] data;
    for (int i = 0; i < tries; i++) begin
      reg_read(address, data);
      if ((data & mask) == (value & mask))
        return;
    end
    fail($sformatf("cycle %0d register %h (%s) still reads %h, waiting for %h under mask %h", clk_edges, address, what,
                   data, value, mask));
  endtask

  // ---------------------------------------------------------------------
  // Queue setup
  // ---------------------------------------------------------------------

  // Create queues through Q_SEL, Q_CFG and Q_STATE
  task automatic create_queue(int q, int sq_log2, int cq_log2, logic [7:0] binding);
    logic [15:0] config_word;
    config_word = {binding, 4'(cq_log2), 4'(sq_log2)};
    select_queue(q);
    if (q_cfg_mirror != int'(config_word))
      reg_write(REG_Q_CFG, config_word);
    if (q_state[q] == ST_FREE && !q_cap_unsure[q]) begin
      open_window(q, ST_ACTIVE, 1'b1, 1'b1);
      model_create(q, sq_log2, cq_log2, binding);
    end else begin
      err_expect[3] = 1'b1;
    end
    reg_write(REG_Q_STATE, 16'(ST_ACTIVE));
  endtask

  task automatic do_create_range(int first, int count, int sq_log2, int cq_log2, logic [7:0] binding);
    for (int i = 0; i < count; i++)
      create_queue(first + i, sq_log2, cq_log2, binding);
    wait_clk(24);
    for (int i = 0; i < count; i++)
      set_certain(first + i, ST_ACTIVE);
  endtask

  // Delete a queue, refused while anything is outstanding
  task automatic do_delete_queue(int q, bit expect_refused);
    select_queue(q);
    if (expect_refused)
      err_expect[3] = 1'b1;
    else
      open_window(q, ST_FREE, 1'b1, 1'b1);
    reg_write(REG_Q_STATE, 16'(ST_FREE));
    wait_clk(24);
    if (!expect_refused)
      set_certain(q, ST_FREE);
    reg_expect(REG_Q_STATE, 16'(q_state[q]), 16'h0007, $sformatf("queue %0d state after delete", q));
  endtask

  // Write vector and mask of a quiet queue
  task automatic do_set_irq(int q, logic [7:0] vector, bit mask);
    select_queue(q);
    if (q_state[q] == ST_PENDING || q_state[q] == ST_RELEASING || q_state[q] == ST_FREE) begin
      err_expect[3] = 1'b1;
    end else begin
      if (q_mask[q] && !mask && q_pending[q]) begin
        expect_irq_only.push_back(vector);
        q_pending[q] = 1'b0;
      end
      q_vector[q] = vector;
      q_mask[q] = mask;
    end
    reg_write(REG_Q_IRQ, {6'd0, 1'b1, mask, vector});
    wait_clk(24);
  endtask

  // Read every register of a queue and compare with the model
  task automatic do_check_queue(int q);
    logic [15:0] data;
    select_queue(q);
    reg_expect(REG_Q_STATE, 16'(q_state[q]), 16'hFFFF, $sformatf("queue %0d state", q));
    if (q_state[q] == ST_FREE) begin
      for (logic [7:0] address = REG_Q_IRQ; address <= REG_Q_OUTSTANDING; address++)
        reg_expect(address, 16'h0000, 16'hFFFF, $sformatf("queue %0d register %h while FREE", q, address));
      return;
    end
    reg_expect(REG_Q_SQ, 16'(value_at(q, 1'b0, 32'hFFFFFFFF)), 16'hFFFF, $sformatf("queue %0d SQ tail", q));
    reg_expect(REG_Q_SQH, 16'(sq_head_now(q)), 16'hFFFF, $sformatf("queue %0d SQ head", q));
    reg_expect(REG_Q_CQ, {3'd0, q_phase[q], q_cq_tail[q]}, 16'hFFFF, $sformatf("queue %0d CQ tail and phase", q));
    reg_expect(REG_Q_CQH, 16'(value_at(q, 1'b1, 32'hFFFFFFFF)), 16'hFFFF, $sformatf("queue %0d CQ head", q));
    reg_expect(REG_Q_OUTSTANDING, {4'd0, q_submitted[q] - q_completed[q][11:0]}, 16'hFFFF,
               $sformatf("queue %0d outstanding", q));
    reg_expect(REG_Q_IRQ, {6'd0, q_pending[q], q_mask[q], q_vector[q]}, 16'hFFFF, $sformatf("queue %0d interrupt", q));
    if (q_cfg_mirror >= 0)
      reg_expect(REG_Q_CFG, 16'(q_cfg_mirror), 16'hFFFF, "Q_CFG reads back as written");
  endtask

  // Read the states of a range until they show one value, then trust the model again
  task automatic do_confirm_state(int base, int count, int state, int step);
    logic [15:0] data;
    int q;
    for (int i = 0; i < count; i += step) begin
      q = queue_of(base, i);
      select_queue(q);
      do_reg_poll(REG_Q_STATE, 16'(state), 16'h0007, 40, $sformatf("queue %0d state %s", q, state_name(state)));
    end
    if ((count - 1) % step != 0) begin
      select_queue(queue_of(base, count - 1));
      do_reg_poll(REG_Q_STATE, 16'(state), 16'h0007, 40, $sformatf("queue %0d state", queue_of(base, count - 1)));
    end
    for (int i = 0; i < count; i++)
      set_certain(queue_of(base, i), state);
  endtask

  // ---------------------------------------------------------------------
  // Power, migration and settling
  // ---------------------------------------------------------------------

  task automatic do_power_up();
    reg_write(REG_PWR_CTRL, 16'h0001);
    do_reg_poll(REG_PWR_STATUS, 16'h000C, 16'h001F, 60, "PWR_STATUS ON, good, outputs not clamped");
    if (mig_pwr_en !== 1'b1)
      fail($sformatf("cycle %0d power: mig_pwr_en %b after power-up", clk_edges, mig_pwr_en));
  endtask

  task automatic do_power_down();
    reg_write(REG_PWR_CTRL, 16'h0000);
    do_reg_poll(REG_PWR_STATUS, 16'h0010, 16'h0017, 60, "PWR_STATUS OFF and clamped");
    for (int i = 0; i < 200 && mig_pwr_en !== 1'b0; i++)
      @(posedge clk);
    if (mig_pwr_en !== 1'b0)
      fail($sformatf("cycle %0d power: mig_pwr_en still %b after power-down", clk_edges, mig_pwr_en));
  endtask

  // Configure and start an outgoing migration
  task automatic do_start_out(int base, int count, int target);
    reg_write(REG_MIG_BASE, 16'(base));
    reg_write(REG_MIG_COUNT, 16'(count));
    reg_write(REG_MIG_TARGET, 16'(target));
    reg_write(REG_MIG_STATUS, 16'h0010);
    reg_expect(REG_MIG_STATUS, 16'h0000, 16'h0010, "MIG_STATUS outgoing done cleared before a start");
    out_serial_low = db_serial_next - 1;
    out_busy = 1'b1;
    out_acked = 1'b0;
    out_naked = 1'b0;
    out_commit_sent = 1'b0;
    out_commit_done = 1'b0;
    out_commit_cut_ok = 1'b0;
    out_image_cut_ok = 1'b0;
    out_image_cut = 1'b0;
    out_image_seen = 1'b0;
    out_image_done = 1'b0;
    for (int i = 0; i < count; i++)
      open_window(queue_of(base, i), ST_QUIESCED, 1'b1, 1'b0);
    $display("cycle %0d: migrating queues %0d..%0d out to peer slot %0d", clk_edges, base, base + count - 1, target);
    reg_write(REG_MIG_CTRL, 16'h0001);
  endtask

  // Wait until the COMMIT has left and MIG_STATUS says done
  task automatic do_wait_out_done(int max_cycles, bit check_registers);
    longint start;
    start = clk_edges;
    while (!out_commit_done && clk_edges - start < max_cycles)
      @(posedge clk);
    if (!out_commit_done) begin
      fail($sformatf("cycle %0d migration: outgoing migration of %0d queues from %0d not done after %0d cycles",
                     clk_edges, cfg_count, cfg_base, max_cycles));
      return;
    end
    if (check_registers) begin
      do_reg_poll(REG_MIG_STATUS, 16'h0010, 16'h0010, 20, "MIG_STATUS outgoing done");
      reg_expect(REG_MIG_IMAGE, {8'h00, out_image}, 16'h00FF, "MIG_IMAGE last outgoing image");
    end
    $display("cycle %0d: outgoing migration done, image %h", clk_edges, out_image);
  endtask

  // Wait for an outgoing error code and for the range to be ACTIVE again. Call it only once the range is
  // known to be QUIESCED, or capsules in the window may be judged against the wrong order.
  task automatic do_wait_out_error(int code, int max_polls);
    out_busy = 1'b0;
    for (int i = 0; i < int'(cfg_count); i++) begin
      open_window(queue_of(cfg_base, i), ST_ACTIVE, 1'b1, 1'b0);
      q_snapshot_seen[queue_of(cfg_base, i)] = 1'b0;
    end
    do_reg_poll(REG_MIG_STATUS, 16'(code << 5), 16'h00E0, max_polls, $sformatf("MIG_STATUS outgoing error %0d", code));
    reg_expect(REG_MIG_STATUS, 16'h0000, 16'h0010, "MIG_STATUS outgoing done stays clear after a failed migration");
    do_confirm_state(cfg_base, int'(cfg_count), ST_ACTIVE, 1);
    $display("cycle %0d: outgoing migration failed with error %0d as expected, range ACTIVE", clk_edges, code);
  endtask

  // Send an image from the peer and wait for the reply
  task automatic do_peer_image(int slot, logic [191:0] records[$], int expect_reason, bit any_nak, bit corrupt,
                            bit truncate);
    longint start;
    int replies_before;
    in_expect_reason = expect_reason;
    in_expect_any_nak = any_nak;
    in_image_complete = 1'b0;
    replies_before = in_replies;
    $display("cycle %0d: peer sends an image of %0d queues to slot %0d", clk_edges, records.size(), slot);
    u_peer.send_image(8'(slot), records.size(), records, corrupt, truncate);
    start = clk_edges;
    while (in_replies == replies_before && clk_edges - start < 3000)
      @(posedge clk);
    if (in_replies == replies_before)
      fail($sformatf("cycle %0d migration: no reply to the peer's image", clk_edges));
  endtask

  // Wait for the port to activate the slots of an acknowledged incoming image
  task automatic do_wait_in_active(int step);
    longint start;
    start = clk_edges;
    while (!u_peer.idle() && clk_edges - start < 3000)
      @(posedge clk);
    wait_clk(8);
    do_confirm_state(int'(in_slot), in_count, ST_ACTIVE, step);
    do_reg_poll(REG_MIG_STATUS, 16'h1000, 16'h1000, 20, "MIG_STATUS incoming done");
    for (int i = 0; i < 2000 && in_commit_ack_due; i++)
      @(posedge clk);
    if (in_commit_ack_due)
      fail($sformatf("cycle %0d migration: no ACK for the COMMIT applied to slots %0d..%0d (P1)", clk_edges, in_slot,
                     int'(in_slot) + in_count - 1));
    reg_write(REG_MIG_STATUS, 16'h1000);
    reg_expect(REG_MIG_IMAGE, {u_peer.own_image, 8'h00}, 16'hFF00, "MIG_IMAGE last incoming image");
    $display("cycle %0d: incoming queues %0d..%0d ACTIVE", clk_edges, in_slot, int'(in_slot) + in_count - 1);
  endtask

  // Records for an incoming image: consistent contexts with nothing outstanding
  function automatic void make_records(int count, ref logic [191:0] records[$], ref logic [63:0] commits[$]);
    logic [191:0] record;
    logic [63:0] commit;
    int sq_log2;
    int cq_log2;
    logic [11:0] head;
    logic [15:0] completed;
    records.delete();
    commits.delete();
    for (int i = 0; i < count; i++) begin
      sq_log2 = int'(rnd_range(6, 12));
      cq_log2 = int'(rnd_range(4, 12));
      head = 12'(rnd()) & size_mask(sq_log2);
      completed = 16'(rnd());

      // Keep the CQ tail on the completed count and the CQ empty, so that the queue's CQ room is whole
      record = '0;
      record[11:0] = 12'(rnd()) & size_mask(sq_log2);
      record[23:12] = head;
      record[27:24] = 4'(sq_log2);
      record[35:28] = 8'(rnd());
      record[51:36] = completed;
      record[64 + 11:64] = completed[11:0] & size_mask(cq_log2);
      record[64 + 23:64 + 12] = record[64 + 11:64];
      record[64 + 24] = 1'(rnd());
      record[64 + 28:64 + 25] = 4'(cq_log2);
      record[64 + 44:64 + 29] = completed;
      record[64 + 56:64 + 45] = head;
      record[128 + 7:128] = 8'(rnd());
      records.push_back(record);
      commit = '0;
      commit[11:0] = 12'(rnd()) & size_mask(sq_log2);
      commit[23:12] = record[64 + 23:64 + 12];
      commit[33:24] = {2'b00, record[128 + 7:128]};
      commits.push_back(commit);
    end
  endfunction

  // Take queues back from the peer's slots, as the peer holds them
  function automatic void peer_records(int slot, int count, ref logic [191:0] records[$], ref logic [63:0] commits[$]);
    logic [191:0] record;
    logic [63:0] commit;
    records.delete();
    commits.delete();
    for (int i = 0; i < count; i++) begin
      record = u_peer.slot_record[queue_of(slot, i)];
      records.push_back(record);
      commit = '0;
      commit[11:0] = record[11:0];
      commit[23:12] = record[64 + 23:64 + 12];
      commit[33:24] = record[128 + 9:128];
      commits.push_back(commit);
      u_peer.slot_state[queue_of(slot, i)] = 0;
    end
  endfunction

  // Migrate queues into the port from the peer, with COMMIT
  task automatic do_migrate_in(int slot, logic [191:0] records[$], logic [63:0] commits[$], int step);
    u_peer.own_commit = commits;
    u_peer.auto_commit = 1'b1;
    do_peer_image(slot, records, 0, 1'b0, 1'b0, 1'b0);
    if (in_reply_type == MSG_ACK)
      do_wait_in_active(step);
  endtask

  // Wait until nothing is in flight anywhere, then run the deferred checks
  task automatic do_settle(string label);
    longint start;
    int quiet;
    bit busy;
    start = clk_edges;
    quiet = 0;
    forever begin
      @(posedge clk);
      busy = sq_fifo.size() > 0 || fab_sq_valid || sq_beat || db_fifo.size() > 0 || fab_db_valid || caps_open > 0 ||
             inflight > 0 || be_pool.size() > 0 || be_presenting || expect_cq_count > 0 ||
             expect_irq_only.size() > 0 || fab_rej_valid || fab_cq_valid || be_sq_valid || !u_peer.idle() ||
             tx_msg.size() > 0 || peer_tx_valid || resend_waiting() > 0;
      quiet = busy ? 0 : quiet + 1;
      if (quiet >= 48)
        break;
      if (clk_edges - start > 10000) begin
        fail($sformatf("cycle %0d settle (%s): still busy: %0d capsules open, %0d in flight, %0d completions owed, %0d interrupt-only owed, %0d at the back end, %0d waiting for CQ room",
                       clk_edges, label, caps_open, inflight, expect_cq_count, expect_irq_only.size(), be_pool.size(),
                       resend_waiting()));
        break;
      end
    end
    resolve_and_check(label);
    do_check_errors(label);
    $display("cycle %0d: settled (%s), %0d capsules, %0d completions, %0d rejects, %0d sent again, %0d doorbells so far",
             clk_edges, label, capsules_total, completions_total, rejects_total, resends_total, doorbells_total);
  endtask

  // Outcome order within a window, and the checks that waited for rejects
  function automatic void resolve_and_check(string label);
    int          seen[longint];
    longint      key;
    int          q;
    logic [11:0] candidates[$];
    logic [11:0] value;
    bit          found;
    foreach (caps[serial])
      if (caps[serial].outcome == OUT_NONE) begin
        fail($sformatf("settle (%s): capsule %0d of queue %0d neither forwarded nor rejected", label, serial,
                       caps[serial].qid));
        caps[serial].outcome = OUT_LOST;
      end
    for (int k = 0; k < 256; k++) begin
      judge_room(k);
      judge_list[k].delete();
    end

    // A reject that CQ room explains says nothing about the order of a state change
    foreach (caps[serial]) begin
      if ((caps[serial].allow == ALLOW_TO_REJECT || caps[serial].allow == ALLOW_TO_PASS) &&
          !(caps[serial].outcome == OUT_REJECT && caps[serial].room_possible)) begin
        key = longint'(caps[serial].qid) * 1000000 + longint'(caps[serial].window);
        if (!seen.exists(key))
          seen[key] = 0;
        if (caps[serial].allow == ALLOW_TO_REJECT) begin
          if (caps[serial].outcome == OUT_REJECT)
            seen[key] = 1;
          else if (caps[serial].outcome == OUT_PASS && seen[key] == 1)
            fail($sformatf("settle (%s): capsule %0d of queue %0d forwarded after an earlier one was rejected", label,
                           serial, caps[serial].qid));
        end else begin
          if (caps[serial].outcome == OUT_PASS)
            seen[key] = 1;
          else if (caps[serial].outcome == OUT_REJECT && seen[key] == 1)
            fail($sformatf("settle (%s): capsule %0d of queue %0d rejected after an earlier one was forwarded", label,
                           serial, caps[serial].qid));
        end
      end
    end
    seen.delete();
    foreach (dbs[serial]) begin
      if (dbs[serial].outcome == OUT_NONE) begin
        if (dbs[serial].allow == ALLOW_REJECT)
          fail($sformatf("settle (%s): doorbell %h for queue %0d was not rejected", label, dbs[serial].data,
                         dbs[serial].qid));
        dbs[serial].outcome = OUT_PASS;
      end
      if (dbs[serial].allow == ALLOW_TO_REJECT || dbs[serial].allow == ALLOW_TO_PASS) begin
        key = longint'(dbs[serial].qid) * 1000000 + longint'(dbs[serial].window);
        if (!seen.exists(key))
          seen[key] = 0;
        if ((dbs[serial].allow == ALLOW_TO_REJECT) == (dbs[serial].outcome == OUT_REJECT))
          seen[key] = 1;
        else if (seen[key] == 1)
          fail($sformatf("settle (%s): doorbell %h for queue %0d applied and rejected out of order", label,
                         dbs[serial].data, dbs[serial].qid));
      end
    end

    // image values of doorbell fields lie between migration start and the record
    foreach (image_checks[i]) begin
      q = int'(image_checks[i].qid);
      for (int kind = 0; kind < 2; kind++) begin
        candidates.delete();
        candidates.push_back(value_at(q, kind != 0, image_checks[i].serial_low));
        foreach (db_by_queue[q][j]) begin
          if (db_by_queue[q][j] > image_checks[i].serial_low && db_by_queue[q][j] <= image_checks[i].serial_high &&
              dbs[db_by_queue[q][j]].kind == (kind != 0) && dbs[db_by_queue[q][j]].outcome != OUT_REJECT)
            candidates.push_back(dbs[db_by_queue[q][j]].value);
        end
        value = kind == 0 ? image_checks[i].record[11:0] : image_checks[i].record[64 + 23:64 + 12];
        found = 1'b0;
        foreach (candidates[j])
          if (candidates[j] == value)
            found = 1'b1;
        if (!found)
          fail($sformatf("IMAGE: queue %0d %s %h is no value the doorbells gave it (last %h)", q,
                         kind == 0 ? "SQ tail" : "CQ head", value, candidates[candidates.size() - 1]));
      end
    end
    image_checks.delete();

    // COMMIT carries every doorbell applied before it (R3)
    foreach (commit_checks[i]) begin
      q = int'(commit_checks[i].qid);
      if (commit_checks[i].record[11:0] !== value_at(q, 1'b0, commit_checks[i].serial_high))
        fail($sformatf("COMMIT: queue %0d SQ tail %h, last applied doorbell gives %h (R3)", q,
                       commit_checks[i].record[11:0], value_at(q, 1'b0, commit_checks[i].serial_high)));
      if (commit_checks[i].record[23:12] !== value_at(q, 1'b1, commit_checks[i].serial_high))
        fail($sformatf("COMMIT: queue %0d CQ head %h, last applied doorbell gives %h (R3)", q,
                       commit_checks[i].record[23:12], value_at(q, 1'b1, commit_checks[i].serial_high)));
    end
    commit_checks.delete();

    // Fold the doorbell history into each context
    if (!out_busy) begin
      for (int k = 0; k < 256; k++) begin
        q_context[k] = '{{db_serial_next - 1, value_at(k, 1'b1, 32'hFFFFFFFF), value_at(k, 1'b0, 32'hFFFFFFFF)}};
        db_by_queue[k].delete();
      end
      dbs.delete();
      caps.delete();
    end
  endfunction

  // Compare the sticky errors and the stray count, then clear them
  task automatic do_check_errors(string label);
    reg_expect(REG_ERR_STATUS, {12'd0, err_expect}, 16'hFFFF, $sformatf("ERR_STATUS at %s", label));
    reg_write(REG_ERR_STATUS, 16'h000F);
    err_expect = '0;
    reg_expect(REG_STRAY_COUNT, stray_expect > 65535 ? 16'hFFFF : 16'(stray_expect), 16'hFFFF,
               $sformatf("STRAY_COUNT at %s", label));
  endtask

  // ---------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------

  function automatic void scoreboard_reset();
    foreach (caps[serial])
      if (caps[serial].outcome == OUT_NONE)
        caps[serial].outcome = OUT_LOST;
    foreach (dbs[serial])
      if (dbs[serial].outcome == OUT_NONE)
        dbs[serial].outcome = OUT_LOST;
    caps_open = 0;
    for (int t = 0; t < 1024; t++)
      track[t].valid = 1'b0;
    inflight = 0;
    for (int q = 0; q < 256; q++) begin
      judge_list[q].delete();
      judge_submitted[q] = '0;
      resend_wait[q].delete();
      expect_cq[q].delete();
      set_certain(q, ST_FREE);
      q_snapshot_seen[q] = 1'b0;
      load_context(q, db_serial_next - 1, 12'd0, 12'd0);
      host_outstanding[q] = 0;
    end
    expect_cq_count = 0;
    expect_irq_only.delete();
    image_checks.delete();
    commit_checks.delete();
    err_expect = '0;
    stray_expect = 0;
    out_busy = 1'b0;
    out_acked = 1'b0;
    out_commit_sent = 1'b0;
    out_image_last = '0;
    in_acked = 1'b0;
    in_image_complete = 1'b0;
    in_commit_ack_due = 1'b0;
    tx_msg.delete();
    rx_msg.delete();
    sq_second = 1'b0;
    be_second = 1'b0;
    sq_fifo.delete();
    db_fifo.delete();
    q_sel_mirror = -1;
    q_cfg_mirror = -1;
    last_pass_serial = cap_serial_next;
    last_reject_serial = cap_serial_next;
  endfunction

  // Hold rst_n low for a number of clk edges; the agents forget what the port forgot. The scoreboard is
  // cleared a few edges into the reset, so that a port still moving in its first cycles is judged once
  // by the reset check and not again as lost traffic.
  localparam int RESET_SETTLE = 6;

  task automatic port_reset(int cycles);
    @(posedge clk);
    #0.05;
    rst_n = 1'b0;
    reset_fall_edge = clk_edges;
    reset_bad_cycles = 0;
    if (trace_on)
      $display("TRACE %0d rst rst_n=0 ring_rst_n=%h", clk_edges, ring_rst_n);
    repeat (RESET_SETTLE)
      @(posedge clk);
    #0.05;
    scoreboard_reset();
    fabric_abort = 1'b1;
    be_flush = 1'b1;
    peer_link_reset = 1'b1;
    @(posedge clk);
    #0.05;
    fabric_abort = 1'b0;
    be_flush = 1'b0;
    peer_link_reset = 1'b0;
    repeat (cycles - RESET_SETTLE - 1)
      @(posedge clk);
    #0.05;
    rst_n = 1'b1;
    if (trace_on)
      $display("TRACE %0d rst rst_n=1 ring_rst_n=%h", clk_edges, ring_rst_n);
    if (reset_bad_cycles > 0) begin
      if (reset_bad_pulses == 0)
        fail($sformatf("cycle %0d reset: rst_n low from cycle %0d, yet %0d cycles more than four after the fall had a ready or valid output at 1, the last %0d cycles after the fall; first: %s (Resets)",
                       clk_edges, reset_fall_edge + 1, reset_bad_cycles, reset_bad_last, reset_bad_first));
      reset_bad_pulses++;
    end
  endtask

  // Hold ring_rst_n low for a number of ring_clk edges
  longint ring_reset_fall = 0;
  longint ring_reset_rise = 0;

  task automatic ring_reset(int cycles);
    @(posedge ring_clk);
    #0.05;
    ring_rst_n = 1'b0;
    ring_reset_fall = clk_edges;
    if (trace_on)
      $display("TRACE %0d rst rst_n=%h ring_rst_n=0", clk_edges, rst_n);
    repeat (cycles)
      @(posedge ring_clk);
    #0.05;
    ring_rst_n = 1'b1;
    ring_reset_rise = clk_edges;
    if (trace_on)
      $display("TRACE %0d rst rst_n=%h ring_rst_n=1", clk_edges, rst_n);
  endtask

  // Reset at the specification's minimum lengths with every check armed
  task automatic bring_up();
    peer_link_reset = 1'b1;
    if (trace_on) begin
      u_ring.trace_on = 1'b1;
      $display("TRACE 0 info seed=%h", seed);
      $display("TRACE 0 rst rst_n=0 ring_rst_n=0");
    end
    fork
      begin
        repeat (32)
          @(posedge clk);
        #0.05;
        rst_n = 1'b1;
        if (trace_on)
          $display("TRACE %0d rst rst_n=1 ring_rst_n=%h", clk_edges, ring_rst_n);
      end
      begin
        repeat (8)
          @(posedge ring_clk);
        #0.05;
        ring_rst_n = 1'b1;
        if (trace_on)
          $display("TRACE %0d rst rst_n=%h ring_rst_n=1", clk_edges, rst_n);
      end
      begin
        repeat (3)
          @(posedge ring_clk);
        ring_checking = 1'b1;
      end
      begin
        // forget beats that the port moved before its reset synchroniser acted
        repeat (RESET_SETTLE)
          @(posedge clk);
        #0.05;
        scoreboard_reset();
        port_judged = 1'b1;
        repeat (8 - RESET_SETTLE)
          @(posedge clk);
        reset_checking = 1'b1;
      end
    join
    peer_link_reset = 1'b0;
    wait_clk(8);
    $display("cycle %0d: %s: out of reset, clk period %.3f ns", clk_edges, test_name, period_ns);
    reg_expect(REG_ID, ID_VALUE, 16'hFFFF, "ID");
    reg_expect(REG_ERR_STATUS, 16'h0000, 16'hFFFF, "ERR_STATUS after reset");
    reg_expect(REG_STRAY_COUNT, 16'h0000, 16'hFFFF, "STRAY_COUNT after reset");
    reg_expect(REG_MIG_BASE, 16'h0000, 16'hFFFF, "MIG_BASE reset value");
    reg_expect(REG_MIG_STATUS, 16'h0000, 16'hFFFF, "MIG_STATUS reset value");
    do_check_reset_values();
  endtask

  // Registers with a specified reset value
  task automatic do_check_reset_values();
    reg_expect(REG_ID, ID_VALUE, 16'hFFFF, "ID");
    reg_expect(REG_Q_SEL, 16'h0000, 16'hFFFF, "Q_SEL reset value");
    reg_expect(REG_Q_CFG, 16'h0000, 16'hFFFF, "Q_CFG reset value");
    reg_expect(REG_PWR_CTRL, 16'h0000, 16'hFFFF, "PWR_CTRL reset value");
    reg_expect(REG_PWR_STATUS, 16'h0010, 16'h00FF, "PWR_STATUS reset value");
    reg_expect(REG_PWR_TIMEOUT, 16'h0100, 16'hFFFF, "PWR_TIMEOUT reset value");
    reg_expect(REG_MBIST_STATUS, 16'h0000, 16'hFFFF, "MBIST_STATUS reset value");
    reg_expect(REG_MIG_COUNT, 16'h0001, 16'hFFFF, "MIG_COUNT reset value");
    reg_expect(REG_MIG_TARGET, 16'h0000, 16'hFFFF, "MIG_TARGET reset value");
    reg_expect(REG_MIG_RX_CTRL, 16'h0000, 16'hFFFF, "MIG_RX_CTRL reset value");
    reg_expect(REG_MIG_IMAGE, 16'h0000, 16'hFFFF, "MIG_IMAGE reset value");
    reg_expect(REG_MIG_DRAIN_TIMEOUT, 16'h0100, 16'hFFFF, "MIG_DRAIN_TIMEOUT reset value");
    reg_expect(REG_MIG_ACK_TIMEOUT, 16'h0100, 16'hFFFF, "MIG_ACK_TIMEOUT reset value");
    reg_expect(REG_MIG_COMMIT_TIMEOUT, 16'h0100, 16'hFFFF, "MIG_COMMIT_TIMEOUT reset value");
    select_queue(7);
    reg_expect(REG_Q_STATE, 16'(ST_FREE), 16'hFFFF, "queue 7 FREE after reset");
  endtask

  function automatic void traffic_mode(int unsigned sq_gap, int unsigned cq_ready, int unsigned rej_ready,
                                       int unsigned be_ready, int unsigned delay_min, int unsigned delay_max);
    sq_gap_pct = sq_gap;
    beat_gap_pct = sq_gap / 3;
    db_gap_pct = sq_gap;
    cq_ready_pct = cq_ready;
    rej_ready_pct = rej_ready;
    be_sq_ready_pct = be_ready;
    be_delay_min = delay_min;
    be_delay_max = delay_max;
    be_cq_gap_pct = sq_gap / 2;
  endfunction

  function automatic void traffic_on(int first, int count);
    gen_queues.delete();
    for (int i = 0; i < count; i++)
      gen_queues.push_back(first + i);
    gen_on = 1'b1;
  endfunction

  function automatic void traffic_remove(int first, int count);
    for (int i = gen_queues.size() - 1; i >= 0; i--)
      if (gen_queues[i] >= first && gen_queues[i] < first + count)
        gen_queues.delete(i);
  endfunction

  // ---------------------------------------------------------------------
  // Bench operations, run by one service process
  // ---------------------------------------------------------------------

  // The runs call these through a single process, so that each body is
  // elaborated once; Verilator otherwise copies every task into each call site.
  localparam int OP_SETTLE = 1;
  localparam int OP_CONFIRM = 2;
  localparam int OP_CHECK_QUEUE = 3;
  localparam int OP_CREATE = 4;
  localparam int OP_DELETE = 5;
  localparam int OP_IRQ = 6;
  localparam int OP_START_OUT = 7;
  localparam int OP_OUT_DONE = 8;
  localparam int OP_OUT_ERROR = 9;
  localparam int OP_PEER_IMAGE = 10;
  localparam int OP_MIGRATE_IN = 11;
  localparam int OP_IN_ACTIVE = 12;
  localparam int OP_POWER_UP = 13;
  localparam int OP_POWER_DOWN = 14;
  localparam int OP_RESET_VALUES = 15;
  localparam int OP_CHECK_ERRORS = 16;
  localparam int OP_POLL = 17;
  localparam int OP_WINDOW = 18;

  int           op_code = 0;
  int           op_arg[6];
  string        op_label = "";
  logic [191:0] op_records[$];
  logic [63:0]  op_commits[$];
  int unsigned  ops_issued = 0;
  int unsigned  ops_done = 0;

  task automatic run_op(int code, int a0 = 0, int a1 = 0, int a2 = 0, int a3 = 0, int a4 = 0, int a5 = 0,
                        string label = "");
    op_code = code;
    op_arg = '{a0, a1, a2, a3, a4, a5};
    op_label = label;
    ops_issued++;
    while (ops_done != ops_issued)
      @(posedge clk);
  endtask

  initial begin
    forever begin
      while (ops_done == ops_issued)
        @(posedge clk);
      case (op_code)
        OP_SETTLE:       do_settle(op_label);
        OP_CONFIRM:      do_confirm_state(op_arg[0], op_arg[1], op_arg[2], op_arg[3]);
        OP_CHECK_QUEUE:  do_check_queue(op_arg[0]);
        OP_CREATE:       do_create_range(op_arg[0], op_arg[1], op_arg[2], op_arg[3], 8'(op_arg[4]));
        OP_DELETE:       do_delete_queue(op_arg[0], 1'(op_arg[1]));
        OP_IRQ:          do_set_irq(op_arg[0], 8'(op_arg[1]), 1'(op_arg[2]));
        OP_START_OUT:    do_start_out(op_arg[0], op_arg[1], op_arg[2]);
        OP_OUT_DONE:     do_wait_out_done(op_arg[0], 1'(op_arg[1]));
        OP_OUT_ERROR:    do_wait_out_error(op_arg[0], op_arg[1]);
        OP_PEER_IMAGE:   do_peer_image(op_arg[0], op_records, op_arg[1], 1'(op_arg[2]), 1'(op_arg[3]), 1'(op_arg[4]));
        OP_MIGRATE_IN:   do_migrate_in(op_arg[0], op_records, op_commits, op_arg[1]);
        OP_IN_ACTIVE:    do_wait_in_active(op_arg[0]);
        OP_POWER_UP:     do_power_up();
        OP_POWER_DOWN:   do_power_down();
        OP_RESET_VALUES: do_check_reset_values();
        OP_CHECK_ERRORS: do_check_errors(op_label);
        OP_POLL:         do_reg_poll(8'(op_arg[0]), 16'(op_arg[1]), 16'(op_arg[2]), op_arg[3], op_label);
        OP_WINDOW:
          for (int i = 0; i < op_arg[1]; i++)
            open_window(queue_of(op_arg[0], i), op_arg[2], 1'(op_arg[3]), 1'(op_arg[4]));
        default: fail($sformatf("bench: operation %0d unknown", op_code));
      endcase
      ops_done++;
    end
  end

  task automatic settle(string label);
    run_op(OP_SETTLE, .label(label));
  endtask

  task automatic confirm_state(int base, int count, int state, int step);
    run_op(OP_CONFIRM, base, count, state, step);
  endtask

  task automatic check_queue(int q);
    run_op(OP_CHECK_QUEUE, q);
  endtask

  task automatic create_range(int first, int count, int sq_log2, int cq_log2, logic [7:0] binding);
    run_op(OP_CREATE, first, count, sq_log2, cq_log2, int'(binding));
  endtask

  task automatic delete_queue(int q, bit expect_refused);
    run_op(OP_DELETE, q, int'(expect_refused));
  endtask

  task automatic set_irq(int q, logic [7:0] vector, bit mask);
    run_op(OP_IRQ, q, int'(vector), int'(mask));
  endtask

  task automatic start_out(int base, int count, int target);
    run_op(OP_START_OUT, base, count, target);
  endtask

  task automatic wait_out_done(int max_cycles, bit check_registers = 1'b1);
    run_op(OP_OUT_DONE, max_cycles, int'(check_registers));
  endtask

  task automatic wait_out_error(int code, int max_polls);
    run_op(OP_OUT_ERROR, code, max_polls);
  endtask

  task automatic peer_image(int slot, logic [191:0] records[$], int expect_reason, bit any_nak, bit corrupt,
                            bit truncate);
    op_records = records;
    run_op(OP_PEER_IMAGE, slot, expect_reason, int'(any_nak), int'(corrupt), int'(truncate));
  endtask

  task automatic migrate_in(int slot, logic [191:0] records[$], logic [63:0] commits[$], int step);
    op_records = records;
    op_commits = commits;
    run_op(OP_MIGRATE_IN, slot, step);
  endtask

  task automatic wait_in_active(int step);
    run_op(OP_IN_ACTIVE, step);
  endtask

  task automatic power_up();
    run_op(OP_POWER_UP);
  endtask

  task automatic power_down();
    run_op(OP_POWER_DOWN);
  endtask

  task automatic check_reset_values();
    run_op(OP_RESET_VALUES);
  endtask

  task automatic check_errors(string label);
    run_op(OP_CHECK_ERRORS, .label(label));
  endtask

  task automatic reg_poll(logic [7:0] address, logic [15:0] value, logic [15:0] mask, int tries, string what);
    run_op(OP_POLL, int'(address), int'(value), int'(mask), tries, .label(what));
  endtask

  task automatic window_range(int base, int count, int target, bit capsules, bit doorbells);
    run_op(OP_WINDOW, base, count, target, int'(capsules), int'(doorbells));
  endtask

  // ---------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------

  // Full traffic with migrations both ways, then the throughput and latency figures
  task automatic test_workload();
    logic [191:0] records[$];
    logic [63:0]  commits[$];
    longint       window;
    bring_up();
    reg_write(REG_MIG_RX_CTRL, 16'h0001);
    power_up();
    create_range(0, 16, 12, 12, 8'h10);
    create_range(16, 16, 12, 8, 8'h21);
    create_range(32, 16, 12, 10, 8'h32);
    create_range(48, 16, 12, 12, 8'h43);
    for (int q = 0; q < 4; q++)
      set_irq(q, 8'h40 + 8'(q), 1'b0);
    set_irq(4, 8'h54, 1'b1);
    set_irq(5, 8'h55, 1'b1);

    // Run full traffic with back-pressure and migrate queues out under it
    $display("cycle %0d: full traffic with back-pressure", clk_edges);
    traffic_mode(30, 80, 70, 80, 4, 60);
    u_peer.ready_pct = 85;
    gen_cap_pct = 70;
    gen_db_pct = 25;
    gen_other_queues = '{100, 101, 102, 103};
    traffic_on(0, 48);
    wait_clk(400);
    start_out(32, 8, 16);
    wait_out_done(8000);
    traffic_remove(32, 8);
    for (int q = 32; q < 40; q++)
      gen_other_queues.push_back(q);

    // Take four queues in from the peer under traffic
    make_records(4, records, commits);
    migrate_in(120, records, commits, 1);
    for (int q = 120; q < 124; q++)
      gen_queues.push_back(q);
    reg_expect(REG_ID, ID_VALUE, 16'hFFFF, "ID under traffic");
    u_ring.pass_other(4'd3);
    wait_clk(600);
    gen_on = 1'b0;
    settle("mixed traffic");

    // Measure the sustained rates while other queues migrate
    $display("cycle %0d: steady state without back-pressure", clk_edges);
    gen_other_queues.delete();
    traffic_mode(0, 100, 100, 100, 8, 24);
    u_peer.ready_pct = 100;
    gen_cap_pct = 100;
    gen_db_pct = 10;
    gen_limit = 48;
    traffic_on(0, 32);
    wait_clk(300);
    start_out(48, 16, 40);
    measure_caps = 0;
    measure_cqs = 0;
    measure_forwards = 0;
    measure_rejects = 0;
    measuring = 1'b1;
    window = 2000;
    wait_clk(int'(window));
    measuring = 1'b0;
    $display("FIGURE capsule_cycles %.2f", real'(window) / real'(measure_caps > 0 ? measure_caps : 1));
    $display("FIGURE completion_cycles %.2f", real'(window) / real'(measure_cqs > 0 ? measure_cqs : 1));
    $display("window of %0d cycles: %0d capsules (%0d forwarded, %0d rejected), %0d completions", window, measure_caps,
             measure_forwards, measure_rejects, measure_cqs);

    // Count the rate only over capsules that the port forwards
    if (measure_rejects != 0)
      fail($sformatf("cycle %0d workload: %0d capsules rejected in the rate window, so the capsule rate counts capsules that were not forwarded",
                     clk_edges, measure_rejects));
    wait_out_done(4000);
    gen_on = 1'b0;
    settle("steady state");

    // Measure the completion latency one completion at a time
    traffic_mode(0, 100, 100, 100, 2, 2);
    latency_phase = 1'b1;
    for (int i = 0; i < 24; i++) begin
      send_capsule(int'(rnd() % 32));
      for (int w = 0; w < 300 && (caps_open > 0 || sq_fifo.size() > 0 || inflight > 0 || expect_cq_count > 0 ||
                                  be_pool.size() > 0 || be_presenting || fab_sq_valid); w++)
        @(posedge clk);
      wait_clk(4);
    end
    latency_phase = 1'b0;
    $display("FIGURE completion_latency %0d", latency_worst);
    $display("worst latency under traffic %0d cycles", latency_worst_traffic);

    // Unmask the two masked queues, which have interrupts pending
    set_irq(4, 8'h54, 1'b0);
    set_irq(5, 8'h55, 1'b0);
    settle("end");
    foreach (records[i])
      check_queue(120 + i);
    check_queue(0);
    check_queue(4);
    check_queue(17);
    check_queue(33);
    delete_queue(1, 1'b0);
  endtask

  // A full 256-queue migration out and back, then a two-way exchange under traffic
  task automatic test_snapshot();
    logic [191:0] records[$];
    logic [63:0]  commits[$];
    bring_up();
    reg_write(REG_MIG_RX_CTRL, 16'h0001);
    power_up();
    create_range(0, 64, 10, 10, 8'h01);
    create_range(64, 64, 12, 8, 8'h02);
    create_range(128, 64, 8, 12, 8'h03);
    create_range(192, 64, 11, 9, 8'h04);
    set_irq(3, 8'h33, 1'b1);
    set_irq(200, 8'hC8, 1'b0);
    traffic_mode(20, 90, 90, 90, 4, 40);
    gen_cap_pct = 80;
    gen_db_pct = 30;
    gen_limit = 8;
    traffic_on(0, 256);
    wait_clk(1500);
    gen_on = 1'b0;
    settle("before snapshot");

    // Measure from the first cycle in which the IMAGE header is offered on peer_tx to the cycle in which the
    // last image beat is accepted: the snapshot reads themselves are inside the port and not visible here.
    u_peer.ready_pct = 100;
    u_peer.reply_delay_min = 2;
    u_peer.reply_delay_max = 4;
    start_out(0, 256, 0);
    wait_out_done(6000);
    $display("FIGURE snapshot_cycles %0d", snapshot_cycles);
    settle("after snapshot");
    confirm_state(0, 256, ST_FREE, 51);

    // Bring all but the last 24 queues back and run traffic on them
    peer_records(0, 232, records, commits);
    migrate_in(0, records, commits, 29);
    traffic_on(0, 232);
    wait_clk(800);
    gen_on = 1'b0;
    settle("after return");
    check_queue(0);
    check_queue(3);
    check_queue(77);
    check_queue(200);

    // Send 128 queues out under full-rate traffic while the peer returns the last 24, so that both engines
    // keep the access port busy at once
    $display("cycle %0d: queues 0..127 out while 232..255 come back", clk_edges);
    traffic_mode(0, 100, 100, 100, 8, 24);
    gen_cap_pct = 100;
    gen_db_pct = 10;
    gen_limit = 48;
    traffic_on(128, 104);
    wait_clk(300);
    peer_records(232, 24, records, commits);
    u_peer.own_commit = commits;
    u_peer.auto_commit = 1'b1;
    start_out(0, 128, 0);
    wait_clk(250);
    peer_image(232, records, 0, 1'b0, 1'b0, 1'b0);
    wait_in_active(1);
    wait_out_done(6000);
    gen_on = 1'b0;
    settle("two-way exchange");
    check_queue(3);
    check_queue(130);
    check_queue(232);
    check_queue(255);
  endtask

  // Back-to-back traffic on one queue, a wrapping small queue, a migration under it, and doorbell streams
  task automatic test_one_queue();
    logic [191:0] records[$];
    logic [63:0]  commits[$];
    logic [15:0]  data;
    int unsigned  serial_before;
    int           head[5];
    int           length;
    int           pick;
    longint       taken_before;
    bring_up();
    reg_write(REG_MIG_RX_CTRL, 16'h0001);
    power_up();
    create_range(5, 1, 12, 12, 8'h55);
    create_range(6, 1, 4, 3, 8'h66);

    // Run completions of one queue back to back (R1, R2)
    $display("cycle %0d: back-to-back capsules and completions on queue 5", clk_edges);
    traffic_mode(0, 100, 100, 100, 1, 3);
    gen_cap_pct = 100;
    gen_db_pct = 40;
    gen_limit = 256;
    traffic_on(5, 1);
    wait_clk(2000);
    $display("cycle %0d: queue 5 with random order and back-pressure", clk_edges);
    traffic_mode(10, 60, 100, 70, 1, 80);
    wait_clk(1500);
    gen_on = 1'b0;
    settle("one queue");
    check_queue(5);

    // Wrap a queue of 16 SQ and 8 CQ entries many times
    $display("cycle %0d: wrapping queue 6", clk_edges);
    gen_limit = 3;
    traffic_mode(0, 90, 100, 100, 1, 20);
    traffic_on(6, 1);
    wait_clk(1500);
    gen_on = 1'b0;
    settle("wrap");
    check_queue(6);

    // Migrate queue 5 while capsules arrive back to back (R5)
    gen_limit = 256;
    traffic_mode(0, 100, 100, 100, 1, 6);
    traffic_on(5, 1);
    wait_clk(200);
    start_out(5, 1, 9);
    wait_out_done(4000);
    gen_on = 1'b0;
    settle("queue 5 migrated");

    // Take it back and carry on
    peer_records(9, 1, records, commits);
    migrate_in(5, records, commits, 1);
    traffic_on(5, 1);
    wait_clk(1000);
    gen_on = 1'b0;
    settle("queue 5 back");
    check_queue(5);

    // Let the CQ of queues 12 to 18 run 64 entries ahead of their heads
    $display("cycle %0d: doorbell streams while the even context SRAMs are written every other cycle", clk_edges);
    create_range(10, 18, 12, 12, 8'h5A);
    traffic_mode(0, 100, 100, 100, 1, 3);
    db_gap_pct = 0;
    for (int k = 1; k < 5; k++) begin
      host_rings_cq[10 + 2 * k] = 1'b0;
      head[k] = 0;
      for (int i = 0; i < 64; i++)
        send_capsule(10 + 2 * k);
    end
    settle("CQs ahead of their heads");

    // Advance those CQ heads in bursts, with SQ tails of queues 20 to 26 between them, while queue 10 completes
    // every other cycle, so that the CQ head doorbells wait and merge
    for (int i = 0; i < 600; i++)
      send_capsule(10);
    wait_clk(40);
    for (int burst = 0; burst < 120; burst++) begin
      length = int'(rnd_range(1, 4));
      for (int i = 0; i < length; i++) begin
        pick = int'(rnd_range(1, 4));
        if (head[pick] < 64)
          head[pick]++;
        send_doorbell(10 + 2 * pick, 1'b1, 16'(head[pick]));
      end
      if (chance(60))
        send_doorbell(20 + 2 * int'(rnd_range(0, 3)), 1'b0, 16'h0800 | 16'(rnd() % 2048));
      wait_clk(length + int'(rnd_range(0, 3)));
    end
    settle("CQ head stream");
    for (int k = 1; k < 9; k++) begin
      host_rings_cq[10 + 2 * k] = 1'b1;
      check_queue(10 + 2 * k);
    end

    // Stream SQ tails of five queues while queue 10 takes capsules every other cycle, and read each tail
    // while its doorbells are still merging
    for (int i = 0; i < 400; i++)
      send_capsule(10);
    wait_clk(40);
    for (int round = 1; round <= 80; round++)
      for (int k = 0; k < 5; k++)
        send_doorbell(10 + 2 * k, 1'b0, 16'(round * 8 + k));
    wait_clk(40);
    for (int k = 0; k < 5; k++) begin
      select_queue(10 + 2 * k);
      serial_before = db_accepted_serial;
      reg_read(REG_Q_SQ, data);
      if (!read_fits(10 + 2 * k, 1'b0, serial_before, data[11:0]))
        fail($sformatf("cycle %0d Q_SQ of queue %0d read %h during its doorbell stream, older than doorbell %0d (%h)",
                       clk_edges, 10 + 2 * k, data, serial_before, value_at(10 + 2 * k, 1'b0, serial_before)));
    end
    if (db_fifo.size() == 0)
      fail($sformatf("cycle %0d one queue: the SQ tail stream ended before the reads", clk_edges));
    settle("SQ tail stream");
    for (int k = 0; k < 5; k++)
      check_queue(10 + 2 * k);

    // Ring eight odd CQ heads in turn while queue 11 completes every other cycle. The odd word C SRAM then
    // has a free write slot at least every other cycle, so its merge buffer frees an entry at least that
    // often and the intake, which stalls only while that buffer is full, takes a doorbell every two cycles.
    for (int i = 0; i < 600; i++)
      send_capsule(11);
    wait_clk(60);
    for (int round = 0; round < 100; round++)
      for (int k = 1; k < 9; k++)
        send_doorbell(11 + 2 * k, 1'b1, 16'h0000);
    wait_clk(40);
    taken_before = doorbells_total;
    wait_clk(400);
    if (doorbells_total - taken_before < 200 || db_fifo.size() == 0)
      fail($sformatf("cycle %0d one queue: %0d doorbells taken in 400 cycles of a saturated stream, %0d left",
                     clk_edges, doorbells_total - taken_before, db_fifo.size()));
    $display("cycle %0d: %0d doorbells taken in 400 cycles of the CQ head stream", clk_edges,
             doorbells_total - taken_before);
    settle("odd CQ head stream");
    $display("tags used per bank: %0d %0d %0d %0d, peak in flight %0d", bank_use[0], bank_use[1], bank_use[2],
             bank_use[3], inflight_peak);
  endtask

  // 1,024 commands in flight, tags from one bank, a full park buffer and window, host CQs of 16 and 1,024 entries
  // filled to their last usable slot
  task automatic test_full();
    int stall;
    int delivered;
    longint forwarded;
    longint start;
    bring_up();
    power_up();
    create_range(0, 32, 12, 12, 8'h70);
    create_range(40, 1, 12, 4, 8'h71);

    // Hold every completion until all tags are in flight
    $display("cycle %0d: filling the tracker", clk_edges);
    for (int q = 0; q < 32; q++)
      be_hold[q] = 1'b1;
    traffic_mode(0, 100, 100, 100, 1, 10);
    gen_cap_pct = 100;
    gen_db_pct = 0;
    gen_limit = 40;
    traffic_on(0, 32);
    for (int w = 0; w < 6000 && inflight < 1024; w++)
      @(posedge clk);
    if (inflight != 1024)
      fail($sformatf("cycle %0d full: only %0d commands in flight", clk_edges, inflight));
    wait_clk(300);
    if (inflight != 1024)
      fail($sformatf("cycle %0d full: %0d commands in flight with every tag used", clk_edges, inflight));
    $display("cycle %0d: %0d in flight, %0d capsules waiting", clk_edges, inflight, caps_open);

    // Complete only commands of tracker bank 0, so every new tag has to come from that bank
    forwarded = forwarded_total;
    be_pass_bank = 0;
    wait_clk(1500);
    be_pass_bank = -1;
    wait_clk(100);
    if (forwarded_total - forwarded < 100)
      fail($sformatf("cycle %0d full: %0d capsules forwarded while only bank 0 had free tags", clk_edges,
                     forwarded_total - forwarded));
    $display("cycle %0d: %0d capsules forwarded on the tags of bank 0", clk_edges, forwarded_total - forwarded);

    // Stop the host taking completions so the park buffer and window fill
    cq_ready_pct = 0;
    for (int q = 0; q < 32; q++)
      be_hold[q] = 1'b0;
    stall = 0;
    for (int w = 0; w < 4000 && stall < 200; w++) begin
      @(posedge clk);
      stall = (be_cq_valid && !be_cq_ready) ? stall + 1 : 0;
    end
    if (stall < 200)
      fail($sformatf("cycle %0d full: be_cq never held back with the host stopped (%0d owed)", clk_edges,
                     expect_cq_count));
    $display("cycle %0d: completions held back at the back end, %0d owed to the host", clk_edges, expect_cq_count);
    cq_ready_pct = 100;
    gen_on = 1'b0;
    settle("tracker full");

    // Fill the 16-entry CQ of queue 40 while other queues run, so that the port takes 15 capsules and rejects the rest
    $display("cycle %0d: filling the host CQ of queue 40", clk_edges);
    host_rings_cq[40] = 1'b0;
    traffic_mode(10, 90, 100, 100, 2, 30);
    gen_limit = 8;
    gen_db_pct = 20;
    traffic_on(0, 8);
    for (int i = 0; i < 30; i++)
      send_capsule(40);
    wait_clk(1200);
    delivered = int'(host_cq_next[40]);
    if (delivered != 15 || expect_cq[40].size() != 0 || resend_wait[40].size() != 15)
      fail($sformatf("cycle %0d full: queue 40 delivered %0d entries into a 16-entry CQ, %0d waiting in the port and %0d capsules waiting for room, expected 15, 0 and 15 (CQ room for capsules)",
                     clk_edges, delivered, expect_cq[40].size(), resend_wait[40].size()));

    // Write the CQ head, so that the fabric engine's capsules fill the CQ again
    for (int round = 0; round < 3; round++) begin
      ring_cq_head(40);
      wait_clk(600);
    end
    gen_on = 1'b0;
    settle("host CQ full");
    check_queue(40);
    check_queue(3);

    // Fill the 1,024-entry CQ of queue 41 to its last usable slot and send 40 capsules more
    $display("cycle %0d: filling the 1,024-entry host CQ of queue 41", clk_edges);
    create_range(41, 1, 12, 10, 8'h72);
    host_rings_cq[41] = 1'b0;
    traffic_mode(0, 100, 100, 100, 2, 12);
    for (int i = 0; i < 1023 + 40; i++)
      send_capsule(41);
    for (int w = 0; w < 8000 && (host_cq_next[41] != 12'd1023 || resend_wait[41].size() < 40); w++)
      @(posedge clk);
    wait_clk(200);
    if (host_cq_next[41] != 12'd1023 || expect_cq[41].size() != 0 || resend_wait[41].size() != 40)
      fail($sformatf("cycle %0d full: queue 41 delivered up to slot %0d with %0d completions waiting in the port and %0d capsules waiting for room, expected 1023, 0 and 40 (CQ room for capsules)",
                     clk_edges, host_cq_next[41], expect_cq[41].size(), resend_wait[41].size()));
    $display("cycle %0d: queue 41 full with %0d capsules waiting for room", clk_edges, resend_wait[41].size());

    // Free one slot per CQ head doorbell, so each waiting capsule in turn is the one that would overfill the CQ
    for (int head = 1; head <= 40; head++) begin
      forwarded = q_forwarded[41];
      send_doorbell(41, 1'b1, 16'(head));
      start = clk_edges;
      while (clk_edges - start < 600 && (resend_wait[41].size() != 40 - head || sq_fifo.size() > 0 || fab_sq_valid ||
                                         caps_open > 0 || host_cq_next[41] != 12'(head - 1)))
        @(posedge clk);
      if (q_forwarded[41] != forwarded + 1 || host_cq_next[41] != 12'(head - 1))
        fail($sformatf("cycle %0d full: queue 41 with CQ head %0d took %0d capsules and delivered up to slot %0d, expected 1 and slot %0d",
                       clk_edges, head, q_forwarded[41] - forwarded, host_cq_next[41], head - 1));
    end
    host_rings_cq[41] = 1'b1;
    ring_cq_head(41);
    settle("CQ of 1,024 entries full");
    check_queue(41);

    park_walk();
    copy_head_held(1'b0);
    copy_head_held(1'b1);
  endtask

  // The host of a queue with a CQ of 1,024 entries and an odd vector writes its CQ head one slot past the next
  // completion's slot, which leaves that slot without room. The queue's completions park behind it until the
  // window holds be_cq. Each later CQ head doorbell moves the head on by one, which frees one slot and takes the
  // room of the next, so the entries leave one at a time from every window entry.
  localparam int WALK_QUEUE = 43;
  localparam int WALK_CAPSULES = ORDER_WINDOW + 8;
  localparam logic [7:0] WALK_VECTOR = 8'h35;

  task automatic park_walk();
    int     stall;
    int     parked;
    int     delivered;
    longint start;
    logic [11:0] base;
    $display("cycle %0d: full: %0d completions of queue %0d parked behind a slot without room", clk_edges,
             WALK_CAPSULES, WALK_QUEUE);
    create_range(WALK_QUEUE, 1, 12, 10, 8'h74);
    set_irq(WALK_QUEUE, WALK_VECTOR, 1'b0);
    host_rings_cq[WALK_QUEUE] = 1'b0;
    traffic_mode(0, 100, 100, 100, 1, 4);

    // Forward every capsule and hold the completions at the back end
    be_hold[WALK_QUEUE] = 1'b1;
    for (int i = 0; i < WALK_CAPSULES; i++)
      send_capsule(WALK_QUEUE);
    start = clk_edges;
    while (clk_edges - start < 2000 && q_forwarded[WALK_QUEUE] < WALK_CAPSULES)
      @(posedge clk);
    if (q_forwarded[WALK_QUEUE] != WALK_CAPSULES) begin
      fail($sformatf("cycle %0d full: queue %0d forwarded %0d of %0d capsules into an empty CQ of 1,024 entries",
                     clk_edges, WALK_QUEUE, q_forwarded[WALK_QUEUE], WALK_CAPSULES));
      be_hold[WALK_QUEUE] = 1'b0;
      return;
    end

    // Write a CQ head one past the next slot, so that slot has no room
    base = host_cq_next[WALK_QUEUE];
    send_doorbell(WALK_QUEUE, 1'b1, 16'(base + 12'd1));
    wait_clk(40);

    // Return the completions until the window holds be_cq
    be_hold[WALK_QUEUE] = 1'b0;
    stall = 0;
    for (int w = 0; w < 4000 && stall < 200; w++) begin
      @(posedge clk);
      stall = (be_cq_valid && !be_cq_ready) ? stall + 1 : 0;
    end
    parked = expect_cq[WALK_QUEUE].size();
    $display("cycle %0d: full: %0d completions of queue %0d taken on be_cq and none left, be_cq held for %0d cycles",
             clk_edges, parked, WALK_QUEUE, stall);
    if (stall < 200 || parked < ORDER_WINDOW - 8)
      fail($sformatf("cycle %0d full: queue %0d has %0d completions parked behind slot %0d and be_cq held for %0d cycles, expected at least %0d and 200 (Completion ordering unit, Hold)",
                     clk_edges, WALK_QUEUE, parked, base, stall, ORDER_WINDOW - 8));
    if (q_delivered[WALK_QUEUE] != 0)
      fail($sformatf("cycle %0d full: queue %0d delivered %0d completions while slot %0d had no room (Completion entry)",
                     clk_edges, WALK_QUEUE, q_delivered[WALK_QUEUE], base));

    // Free one slot per CQ head doorbell and take the room of the next
    for (int k = 1; k <= WALK_CAPSULES; k++) begin
      send_doorbell(WALK_QUEUE, 1'b1, 16'(base + 12'(k) + 12'd1));
      start = clk_edges;
      while (clk_edges - start < 400 && q_delivered[WALK_QUEUE] < k)
        @(posedge clk);
      wait_clk(24);
      delivered = q_delivered[WALK_QUEUE];
      if (delivered != k) begin
        fail($sformatf("cycle %0d full: queue %0d delivered %0d completions with CQ head %0d, expected %0d up to slot %0d (Completion entry)",
                       clk_edges, WALK_QUEUE, delivered, base + 12'(k) + 12'd1, k, base + 12'(k) - 12'd1));
        break;
      end
    end
    $display("cycle %0d: full: queue %0d delivered %0d completions one per CQ head doorbell", clk_edges, WALK_QUEUE,
             q_delivered[WALK_QUEUE]);

    // Write the host's own CQ head
    host_rings_cq[WALK_QUEUE] = 1'b1;
    ring_cq_head(WALK_QUEUE);
    settle("completions parked behind a slot without room");
    check_queue(WALK_QUEUE);
  endtask

  // An even queue whose CQ of 256 entries holds 255. Its CQ head doorbell waits in the third entry of the even
  // queues' CQ head buffer of word S behind those of two other even queues, while capsules of queue 0 and SQ
  // tails of four even queues take every write slot of that SRAM. Capsules of the queue arrive meanwhile, one
  // every nine cycles, so that their room checks fall in odd and even cycles. A rewrite of head 0 leaves the CQ
  // full and every one of them is rejected. A head of 128 frees 128 slots and every one is taken.
  localparam int COPY_QUEUE = 46;
  localparam int COPY_CAPSULES = 12;

  task automatic copy_head_held(bit free_slots);
    int unsigned doorbell;
    int          forwarded;
    int          rejected;
    int          sent;
    int          tails;
    int          turn;
    longint      start;
    bit          feeding;
    logic [11:0] head;
    if (!free_slots) begin
      $display("cycle %0d: full: filling the 256-entry CQ of queue %0d", clk_edges, COPY_QUEUE);
      create_range(COPY_QUEUE, 1, 12, 8, 8'h76);
      host_rings_cq[COPY_QUEUE] = 1'b0;
      traffic_mode(0, 100, 100, 100, 2, 12);
      for (int i = 0; i < 255; i++)
        send_capsule(COPY_QUEUE);
      start = clk_edges;
      while (clk_edges - start < 4000 && q_delivered[COPY_QUEUE] < 255)
        @(posedge clk);
      wait_clk(20);
    end
    head = free_slots ? 12'd128 : 12'd0;
    if (q_submitted[COPY_QUEUE] != 12'd255 || host_cq_head[COPY_QUEUE] != 12'd0 || q_delivered[COPY_QUEUE] != 255) begin
      fail($sformatf("cycle %0d full: bench: queue %0d has submitted %0d, CQ head %0d and %0d entries delivered, expected 255, 0 and 255",
                     clk_edges, COPY_QUEUE, q_submitted[COPY_QUEUE], host_cq_head[COPY_QUEUE], q_delivered[COPY_QUEUE]));
      return;
    end
    $display("cycle %0d: full: CQ head %0d of queue %0d sent behind two others while word S has no write slot",
             clk_edges, head, COPY_QUEUE);

    // Keep the write slots of the even word S busy, queue the CQ heads, then send the queue's capsules
    forwarded = q_forwarded[COPY_QUEUE];
    rejected = q_rejected[COPY_QUEUE];
    doorbell = 0;
    sent = 0;
    tails = 0;
    turn = 0;
    feeding = 1'b1;
    start = clk_edges;
    while (clk_edges - start < 400 && (feeding || caps_open > 0 || sq_fifo.size() > 0 || fab_sq_valid)) begin
      @(posedge clk);
      #0.1;
      if (sent == COPY_CAPSULES && sq_fifo.size() == 0 && !fab_sq_valid)
        feeding = 1'b0;
      if (feeding && db_fifo.size() < 2) begin
        send_doorbell(2 * (tails % 4), 1'b0, 16'(rnd()));
        tails++;
      end
      if (feeding && clk_edges - start == 24) begin
        ring_cq_head(8);
        ring_cq_head(10);
        doorbell = db_serial_next;
        send_doorbell(COPY_QUEUE, 1'b1, 16'(head));
      end

      // Send a capsule once the one before has left fab_sq, which takes three cycles. Every third one goes to the
      // queue once its doorbell is taken.
      if (feeding && sq_fifo.size() == 0 && !fab_sq_valid) begin
        if (doorbell != 0 && db_accepted_serial >= doorbell && sent < COPY_CAPSULES && turn % 3 == 0) begin
          send_capsule(COPY_QUEUE);
          sent++;
        end else begin
          send_capsule(0);
        end
        turn++;
      end
    end
    wait_clk(40);
    $display("cycle %0d: full: queue %0d took %0d and rejected %0d of %0d capsules sent behind CQ head %0d", clk_edges,
             COPY_QUEUE, q_forwarded[COPY_QUEUE] - forwarded, q_rejected[COPY_QUEUE] - rejected, COPY_CAPSULES, head);
    if (free_slots && (q_forwarded[COPY_QUEUE] - forwarded < COPY_CAPSULES || q_rejected[COPY_QUEUE] != rejected))
      fail($sformatf("cycle %0d full: queue %0d rejected %0d capsules with CQ head %0d, which leaves 128 slots free (CQ room for capsules)",
                     clk_edges, COPY_QUEUE, q_rejected[COPY_QUEUE] - rejected, head));
    if (!free_slots && (q_forwarded[COPY_QUEUE] != forwarded || q_rejected[COPY_QUEUE] - rejected != COPY_CAPSULES))
      fail($sformatf("cycle %0d full: queue %0d took %0d capsules with its CQ full under CQ head %0d (CQ room for capsules)",
                     clk_edges, COPY_QUEUE, q_forwarded[COPY_QUEUE] - forwarded, head));

    // Let the host free its CQ after the last round
    if (free_slots) begin
      host_rings_cq[COPY_QUEUE] = 1'b1;
      ring_cq_head(COPY_QUEUE);
      settle("CQ head held in the word S copy buffer");
      check_queue(COPY_QUEUE);
    end
  endtask

  // A host that leaves its CQ full beside a queue whose CQ has room. Queue A has a CQ of two slots, one of them
  // usable, and queue B a CQ of 4,096. The back end returns ORDER_WINDOW - 7 of A's completions, so that a port
  // that forwarded every capsule of A would park ORDER_WINDOW - 8 entries and hold be_cq. A sends four capsules
  // more than that at 32 entries and none more at 96.
  localparam int FULL_QUEUE = 44;
  localparam int ROOM_QUEUE = 48;
  localparam int ROOM_CAPSULES = 4;
  localparam int FULL_RETURNS = ORDER_WINDOW - 7;
  localparam int FULL_CAPSULES = FULL_RETURNS + (96 - ORDER_WINDOW) / 16;

  // Even queues whose CQ head doorbells fill the even queues' CQ head buffer of word S
  localparam int HEAD_QUEUES = 5;
  localparam int HEAD_QUEUE_BASE = 50;

  // A completion of B is taken within this many cycles of its offer and leaves this many cycles after it is taken
  localparam int TAKE_BOUND = 2;
  localparam int LEAVE_CYCLES = 6;

  function automatic int pool_index(int q);
    foreach (be_pool[i])
      if (be_pool[i].qid == q)
        return i;
    return -1;
  endfunction

  task automatic test_cq_full();
    int          returned;
    int unsigned serial;
    int unsigned doorbell;
    longint      start;
    longint      rejects_before;
    longint      resends_before;
    int          leaves;
    bring_up();
    power_up();
    create_range(FULL_QUEUE, 1, 12, 1, 8'hA4);
    create_range(ROOM_QUEUE, 1, 12, 12, 8'hB8);
    set_irq(FULL_QUEUE, 8'h2C, 1'b0);
    set_irq(ROOM_QUEUE, 8'h30, 1'b0);

    // Hold every completion at the back end and keep A's host from writing its CQ head
    traffic_mode(0, 100, 100, 100, 1, 1);
    be_directed = 1'b1;
    host_rings_cq[FULL_QUEUE] = 1'b0;
    leave_logging = 1'b1;
    error_limit = FULL_CAPSULES + 40;
    $display("cycle %0d: cq_full: %0d capsules of queue %0d with one usable CQ slot, then %0d of queue %0d, ORDER_WINDOW %0d",
             clk_edges, FULL_CAPSULES, FULL_QUEUE, ROOM_CAPSULES, ROOM_QUEUE, ORDER_WINDOW);
    for (int i = 0; i < FULL_CAPSULES; i++)
      send_capsule(FULL_QUEUE);
    for (int i = 0; i < ROOM_CAPSULES; i++)
      send_capsule(ROOM_QUEUE);
    start = clk_edges;
    while (clk_edges - start < 4000 && (sq_fifo.size() > 0 || fab_sq_valid || caps_open > 0 || be_sq_valid))
      @(posedge clk);
    wait_clk(8);
    $display("cycle %0d: cq_full: queue %0d forwarded %0d and rejected %0d capsules, queue %0d forwarded %0d",
             clk_edges, FULL_QUEUE, q_forwarded[FULL_QUEUE], q_rejected[FULL_QUEUE], ROOM_QUEUE,
             q_forwarded[ROOM_QUEUE]);
    if (q_forwarded[FULL_QUEUE] != 1 || q_rejected[FULL_QUEUE] != FULL_CAPSULES - 1)
      fail($sformatf("cycle %0d cq_full: queue %0d forwarded %0d and rejected %0d of %0d capsules, expected 1 and %0d since its CQ has one usable slot (CQ room for capsules)",
                     clk_edges, FULL_QUEUE, q_forwarded[FULL_QUEUE], q_rejected[FULL_QUEUE], FULL_CAPSULES,
                     FULL_CAPSULES - 1));
    if (q_forwarded[ROOM_QUEUE] != ROOM_CAPSULES)
      fail($sformatf("cycle %0d cq_full: queue %0d forwarded %0d of %0d capsules", clk_edges, ROOM_QUEUE,
                     q_forwarded[ROOM_QUEUE], ROOM_CAPSULES));

    // Return up to ORDER_WINDOW - 7 of A's completions while its host takes every entry and writes no CQ head
    start = clk_edges;
    be_queue = FULL_QUEUE;
    be_gated = 1'b1;
    be_takes = 0;
    be_count = FULL_RETURNS;
    be_last_take = start;
    while (be_count > 0 && clk_edges - be_last_take < 4 * ORDER_WINDOW && (be_offering || pool_index(FULL_QUEUE) >= 0))
      @(posedge clk);
    be_count = 0;
    wait_clk(2);
    returned = be_takes;
    $display("cycle %0d: cq_full: %0d completions of queue %0d returned on be_cq in %0d cycles", clk_edges, returned,
             FULL_QUEUE, be_last_take - start);

    // Offer B's completions 100 cycles later, each held until taken
    wait_clk(100);
    be_queue = ROOM_QUEUE;
    be_gated = 1'b0;
    be_take_bound = TAKE_BOUND;
    be_count = ROOM_CAPSULES;
    start = clk_edges;
    while (clk_edges - start < 400 && be_count > 0)
      @(posedge clk);
    wait_clk(20);
    if (be_count == 0 && expect_cq[ROOM_QUEUE].size() != 0)
      fail($sformatf("cycle %0d cq_full: %0d completions of queue %0d taken on be_cq but not sent to the host",
                     clk_edges, expect_cq[ROOM_QUEUE].size(), ROOM_QUEUE));

    // Let A's host take its entries and write its CQ head as it goes, so the fabric engine sends A's capsules again
    $display("cycle %0d: cq_full: the host of queue %0d writes its CQ head from now on", clk_edges, FULL_QUEUE);
    start = clk_edges;
    rejects_before = q_rejected[FULL_QUEUE];
    resends_before = resends_total;
    host_ring_on_take[FULL_QUEUE] = 1'b1;
    if (host_cq_next[FULL_QUEUE] != host_cq_head[FULL_QUEUE])
      ring_cq_head(FULL_QUEUE);
    while (clk_edges - start < 40000 && be_count > 0)
      @(posedge clk);
    be_directed = 1'b0;
    while (clk_edges - start < 40000 && q_delivered[FULL_QUEUE] < FULL_CAPSULES)
      @(posedge clk);
    if (q_delivered[FULL_QUEUE] != FULL_CAPSULES)
      fail($sformatf("cycle %0d cq_full: queue %0d delivered %0d of %0d completions after its host wrote CQ heads",
                     clk_edges, FULL_QUEUE, q_delivered[FULL_QUEUE], FULL_CAPSULES));
    $display("cycle %0d: cq_full: queue %0d delivered %0d of %0d completions %0d cycles after its host began to write CQ heads, with %0d more rejects and %0d capsules sent again",
             clk_edges, FULL_QUEUE, q_delivered[FULL_QUEUE], FULL_CAPSULES, clk_edges - start,
             q_rejected[FULL_QUEUE] - rejects_before, resends_total - resends_before);
    host_ring_on_take[FULL_QUEUE] = 1'b0;
    host_rings_cq[FULL_QUEUE] = 1'b1;
    settle("cq_full");
    leave_logging = 1'b0;

    // Check that each of B's completions left on fab_cq exactly six cycles after be_cq
    leaves = 0;
    foreach (leave_log[i])
      if (leave_log[i].qid == ROOM_QUEUE) begin
        leaves++;
        $display("cq_full: completion %0d of queue %0d in slot %0d left on fab_cq %0d cycles after be_cq", leaves,
                 ROOM_QUEUE, leave_log[i].slot, leave_log[i].left - leave_log[i].taken);
        if (leave_log[i].left - leave_log[i].taken != LEAVE_CYCLES)
          fail($sformatf("cq_full: completion %0d of queue %0d taken on be_cq in cycle %0d left on fab_cq in cycle %0d, %0d cycles later, where the bound is %0d without contention",
                         leaves, ROOM_QUEUE, leave_log[i].taken, leave_log[i].left,
                         leave_log[i].left - leave_log[i].taken, LEAVE_CYCLES));
      end
    if (leaves != ROOM_CAPSULES)
      fail($sformatf("cq_full: %0d completions of queue %0d reached the host, expected %0d", leaves, ROOM_QUEUE,
                     ROOM_CAPSULES));
    leave_log.delete();

    // Fill A's CQ again with one completion that its host has taken but not freed
    $display("cycle %0d: cq_full: a CQ head doorbell in the same cycle as a capsule's first beat", clk_edges);
    host_rings_cq[FULL_QUEUE] = 1'b0;
    send_capsule(FULL_QUEUE);
    start = clk_edges;
    while (clk_edges - start < 400 && q_delivered[FULL_QUEUE] < FULL_CAPSULES + 1)
      @(posedge clk);
    wait_clk(20);

    // Queue the doorbell and the capsule between edges, so that both are driven from the same edge and taken together
    serial = cap_serial_next;
    doorbell = db_serial_next;
    @(posedge clk);
    #0.1;
    send_capsule(FULL_QUEUE);
    send_doorbell(FULL_QUEUE, 1'b1, 16'(host_cq_next[FULL_QUEUE]));
    start = clk_edges;
    while (clk_edges - start < 400 && (caps_open > 0 || sq_fifo.size() > 0 || fab_sq_valid || !dbs.exists(doorbell)))
      @(posedge clk);
    wait_clk(8);
    if (!caps.exists(serial) || !dbs.exists(doorbell) || caps[serial].accepted != dbs[doorbell].accepted) begin
      fail($sformatf("cycle %0d cq_full: bench: the capsule and the CQ head doorbell of queue %0d were not taken in the same cycle",
                     clk_edges, FULL_QUEUE));
    end else begin
      $display("cycle %0d: cq_full: capsule %0d and a CQ head doorbell of queue %0d taken in cycle %0d, capsule %s",
               clk_edges, serial, FULL_QUEUE, caps[serial].accepted,
               caps[serial].outcome == OUT_PASS ? "forwarded" : "rejected");
      if (caps[serial].outcome != OUT_PASS)
        fail($sformatf("cycle %0d cq_full: capsule %0d of queue %0d, taken in the same cycle as a CQ head doorbell that made room, was not forwarded (Completion entry)",
                       clk_edges, serial, FULL_QUEUE));
    end
    host_rings_cq[FULL_QUEUE] = 1'b1;
    settle("same-cycle CQ head");

    // Hold A's CQ head doorbell in the intake, first alone and then behind another doorbell
    for (int i = 0; i < HEAD_QUEUES; i++)
      create_range(HEAD_QUEUE_BASE + 2 * i, 1, 12, 12, 8'(8'hC0 + i));
    intake_hold(1'b0);
    intake_hold(1'b1);
    host_rings_cq[FULL_QUEUE] = 1'b1;
    settle("CQ head doorbell held in the intake");
    check_queue(FULL_QUEUE);
    check_queue(ROOM_QUEUE);
    for (int i = 0; i < HEAD_QUEUES; i++)
      check_queue(HEAD_QUEUE_BASE + 2 * i);
  endtask

  // Hold a CQ head doorbell of A in the doorbell intake, then send a capsule of A whose room depends on it.
  // B's capsules write the even queues' word S every other cycle and SQ tail doorbells of four even queues
  // take the other write slots, so the CQ head buffer of word S cannot drain once four CQ head doorbells
  // fill it. A's doorbell then waits in the intake with fab_db_ready at 1, and a later doorbell shows from
  // fab_db_ready that it still waited after the capsule's lookup. With second_entry set, a fifth CQ head
  // doorbell waits ahead of A's, so A's doorbell waits in the intake's second entry with fab_db_ready at 0.
  task automatic intake_hold(bit second_entry);
    int unsigned serial;
    int unsigned doorbell;
    int unsigned probe;
    int          delivered;
    longint      first_beat;
    longint      probe_taken;
    longint      start;
    longint      taken;
    bit          feeding;
    string       label;
    label = second_entry ? "behind another doorbell" : "alone";

    // Fill A's CQ with one entry that its host has taken but not freed
    host_rings_cq[FULL_QUEUE] = 1'b0;
    if (room_for(q_submitted[FULL_QUEUE], host_cq_head[FULL_QUEUE], q_cq_log2[FULL_QUEUE])) begin
      delivered = q_delivered[FULL_QUEUE];
      send_capsule(FULL_QUEUE);
      start = clk_edges;
      while (clk_edges - start < 400 && q_delivered[FULL_QUEUE] == delivered)
        @(posedge clk);
    end
    wait_clk(20);
    if (room_for(q_submitted[FULL_QUEUE], host_cq_head[FULL_QUEUE], q_cq_log2[FULL_QUEUE]) ||
        !room_for(q_submitted[FULL_QUEUE], host_cq_next[FULL_QUEUE], q_cq_log2[FULL_QUEUE])) begin
      fail($sformatf("cycle %0d cq_full: bench: queue %0d has submitted %0d, CQ head %0d and next slot %0d, so a CQ head doorbell cannot be the one that makes room",
                     clk_edges, FULL_QUEUE, q_submitted[FULL_QUEUE], host_cq_head[FULL_QUEUE],
                     host_cq_next[FULL_QUEUE]));
      return;
    end
    $display("cycle %0d: cq_full: a CQ head doorbell of queue %0d held in the intake %s", clk_edges, FULL_QUEUE,
             label);

    // Stream B's capsules, queue the doorbells, and send A's capsule when A's doorbell is offered
    serial = 0;
    doorbell = 0;
    probe = 0;
    first_beat = -1;
    probe_taken = -1;
    feeding = 1'b1;
    start = clk_edges;
    while (clk_edges - start < 600) begin
      @(posedge clk);
      #0.1;
      if (feeding && sq_fifo.size() < 2)
        send_capsule(ROOM_QUEUE);
      // Fill the SQ tail buffer, then the CQ head buffer of word S, then the SQ tail buffer again
      if (clk_edges - start == 16) begin
        for (int i = 0; i < 10; i++)
          send_doorbell(ROOM_QUEUE + 2 * (i % 4), 1'b0, 16'(rnd()));
        for (int i = 0; i < 4; i++)
          ring_cq_head(HEAD_QUEUE_BASE + 2 * i);
        for (int i = 0; i < 6; i++)
          send_doorbell(ROOM_QUEUE + 2 * (i % 4), 1'b0, 16'(rnd()));
        if (second_entry)
          ring_cq_head(HEAD_QUEUE_BASE + 8);
        doorbell = db_serial_next;
        send_doorbell(FULL_QUEUE, 1'b1, 16'(host_cq_next[FULL_QUEUE]));
      end

      // Put A's capsule next in line once A's doorbell is offered, so that it is taken a cycle or two later.
      // B's capsule that waits behind the one on fab_sq is withdrawn first, and its serial and CID reused.
      if (doorbell != 0 && serial == 0 && fab_db_valid && fab_db_data[63:32] == doorbell) begin
        if (sq_fifo.size() > 1 && sq_fifo[sq_fifo.size() - 1].beat0[63:32] == cap_serial_next - 1) begin
          void'(sq_fifo.pop_back());
          cap_serial_next--;
          host_cid_next[ROOM_QUEUE]--;
          host_outstanding[ROOM_QUEUE]--;
        end
        serial = cap_serial_next;
        send_capsule(FULL_QUEUE);
      end

      // Note the first beat from the port monitor. Verilator may read caps ahead of an exists test, and a
      // read of a missing key adds it, so caps and dbs are read only for transfers known to have happened.
      if (serial != 0 && first_beat < 0 && sq_second && sq_first_beat[63:32] == serial)
        first_beat = clk_edges;

      // Send one more doorbell, taken in the cycle of the capsule's lookup or later, so that fab_db_ready
      // shows whether the intake still held a doorbell then
      if (!second_entry && first_beat >= 0 && probe == 0) begin
        probe = db_serial_next;
        send_doorbell(ROOM_QUEUE, 1'b0, 16'(rnd()));
      end
      if (probe != 0 && probe_taken < 0 && db_accepted_serial >= probe)
        probe_taken = clk_edges;
      if (first_beat >= 0 && (second_entry || (probe_taken >= 0 && clk_edges > probe_taken + 1))) begin
        if (caps[serial].outcome != OUT_NONE)
          break;
      end
    end
    feeding = 1'b0;

    // Check that the bench built the case, then that the capsule was forwarded
    if (first_beat < 0 || (!second_entry && probe_taken < 0)) begin
      fail($sformatf("cycle %0d cq_full: bench: the capsule of queue %0d behind the held doorbell was not sent",
                     clk_edges, FULL_QUEUE));
      return;
    end
    if (caps[serial].outcome == OUT_NONE) begin
      fail($sformatf("cycle %0d cq_full: capsule %0d of queue %0d was neither forwarded nor rejected",
                     clk_edges, serial, FULL_QUEUE));
      return;
    end
    if (db_accepted_serial < doorbell) begin
      fail($sformatf("cycle %0d cq_full: bench: the CQ head doorbell of queue %0d was not taken", clk_edges,
                     FULL_QUEUE));
      return;
    end
    taken = dbs[doorbell].accepted;
    if (caps[serial].accepted < taken)
      fail($sformatf("cycle %0d cq_full: bench: capsule %0d of queue %0d taken in cycle %0d, before its doorbell in cycle %0d",
                     clk_edges, serial, FULL_QUEUE, caps[serial].accepted, taken));
    if (!second_entry && (probe_taken < caps[serial].accepted + 2 || !db_ready_held(taken + 1, probe_taken) ||
                          db_ready_held(probe_taken + 1, probe_taken + 1)))
      fail($sformatf("cycle %0d cq_full: bench: the CQ head doorbell of queue %0d taken in cycle %0d did not wait in the intake with fab_db_ready at 1 up to cycle %0d",
                     clk_edges, FULL_QUEUE, taken, caps[serial].accepted + 2));
    if (second_entry && !db_ready_low(taken + 1, caps[serial].accepted + 2))
      fail($sformatf("cycle %0d cq_full: bench: fab_db_ready was not 0 from the CQ head doorbell of queue %0d in cycle %0d up to cycle %0d",
                     clk_edges, FULL_QUEUE, taken, caps[serial].accepted + 2));
    $display("cycle %0d: cq_full: doorbell taken in cycle %0d, capsule %0d of queue %0d in cycle %0d, capsule %s",
             clk_edges, taken, serial, FULL_QUEUE, caps[serial].accepted,
             caps[serial].outcome == OUT_PASS ? "forwarded" : "rejected");
    if (caps[serial].outcome != OUT_PASS)
      fail($sformatf("cycle %0d cq_full: capsule %0d of queue %0d, taken %0d cycles after a CQ head doorbell that made room and waited in the intake %s, was not forwarded (Completion entry)",
                     clk_edges, serial, FULL_QUEUE, caps[serial].accepted - taken, label));

    // Let A's completion reach its host
    start = clk_edges;
    while (clk_edges - start < 400 && (caps_open > 0 || q_delivered[FULL_QUEUE] < q_forwarded[FULL_QUEUE] ||
                                       resend_wait[FULL_QUEUE].size() > 0))
      @(posedge clk);
    wait_clk(20);
  endtask

  // Memory test lengths are the specification's. The start pulse follows the write frame's entry by one
  // ring_clk cycle for word 1 and four or five clk edges for the handshake.
  localparam int MBIST_TOP_CYCLES = 20482;
  localparam int MBIST_MIG_CYCLES = 10242;
  localparam int MBIST_START_DELAY = 8;
  localparam int MBIST_MARGIN = 64;

  // Memory tests, stray and duplicate completions
  task automatic test_stray();
    int strays;
    logic [15:0] cid;
    longint bist_start;
    bring_up();
    power_up();

    // Run both memory tests and time them; they leave every SRAM written, so creation must clear each context
    reg_write(REG_MBIST_CTRL, 16'h0003);
    bist_start = u_ring.last_done_entry + MBIST_START_DELAY;
    wait_until_edge(bist_start + MBIST_MIG_CYCLES - MBIST_MARGIN);
    reg_expect(REG_MBIST_STATUS, 16'h0000, 16'h000F, "MBIST_STATUS before the partition's test can end");
    wait_until_edge(bist_start + MBIST_MIG_CYCLES + MBIST_MARGIN);
    reg_expect(REG_MBIST_STATUS, 16'h0004, 16'h000F, "MBIST_STATUS partition done without fail, top running");
    wait_until_edge(bist_start + MBIST_TOP_CYCLES - MBIST_MARGIN);
    reg_expect(REG_MBIST_STATUS, 16'h0004, 16'h000F, "MBIST_STATUS before the top's test can end");
    wait_until_edge(bist_start + MBIST_TOP_CYCLES + MBIST_MARGIN);
    reg_expect(REG_MBIST_STATUS, 16'h0005, 16'h000F, "MBIST_STATUS both done, no fail");
    $display("cycle %0d: both memory tests done within %0d cycles of %0d and %0d", clk_edges, MBIST_MARGIN,
             MBIST_MIG_CYCLES, MBIST_TOP_CYCLES);
    create_range(0, 8, 12, 12, 8'h80);
    check_queue(0);
    traffic_mode(10, 90, 90, 90, 2, 30);
    traffic_on(0, 8);
    wait_clk(400);
    gen_on = 1'b0;
    settle("before strays");

    // Send duplicates of finished commands and unknown CIDs while no capsule moves
    $display("cycle %0d: strays with the capsule path idle", clk_edges);
    for (int i = 0; i < 12; i++)
      backend_inject(be_done_cids[rnd() % be_done_cids.size()]);
    for (int i = 0; i < 12; i++)
      backend_inject(16'(rnd()));
    wait_clk(200);
    settle("strays");

    // Send a duplicate right behind its original, and wrong generations of commands in flight
    $display("cycle %0d: duplicates beside live commands", clk_edges);
    be_hold[2] = 1'b1;
    for (int i = 0; i < 6; i++)
      send_capsule(2);
    wait_clk(200);
    for (int t = 0; t < 1024; t++)
      if (track[t].valid) begin
        cid = {track[t].generation + 6'd1, 10'(t)};
        backend_inject(cid);
      end
    wait_clk(100);
    delete_queue(2, 1'b1);
    be_hold[2] = 1'b0;
    be_delay_min = 1;
    be_delay_max = 1;
    for (int i = 0; i < 8; i++) begin
      send_capsule(3);
      for (int w = 0; w < 200 && be_pool.size() == 0; w++)
        @(posedge clk);
      if (be_pool.size() > 0)
        backend_inject(be_pool[0].data[111:96]);
      wait_clk(30);
    end
    settle("duplicates");

    // Refused queue state writes and writes to read-only queue registers
    select_queue(4);
    err_expect[3] = 1'b1;
    reg_write(REG_Q_SQ, 16'h0123);
    reg_write(REG_Q_OUTSTANDING, 16'h0007);
    reg_write(REG_Q_STATE, 16'(ST_FROZEN));
    wait_clk(24);
    create_range(4, 1, 12, 12, 8'h80);
    check_queue(4);
    check_errors("refused writes");
    delete_queue(4, 1'b0);
    check_queue(4);
  endtask

  // Wait until the peer has sent every queued beat
  task automatic wait_peer_idle(int max_cycles, string what);
    longint start;
    start = clk_edges;
    while (!u_peer.idle() && clk_edges - start < max_cycles)
      @(posedge clk);
    if (!u_peer.idle())
      fail($sformatf("cycle %0d migration: the peer still sends %s after %0d cycles", clk_edges, what, max_cycles));
  endtask

  // Peer beats that name the awaited range while the receiver waits for COMMIT, none of them its header: the
  // awaited COMMIT header on the beat lines with peer_rx_valid at 0, a message without the start code whose
  // second beat is that header, and an IMAGE header with the awaited image number, slot and count. The
  // receiver stays in WAIT_COMMIT through each, drops each message with incoming error 3, and then applies the
  // COMMIT. The IMAGE repeats the awaited fields because the bench's scoreboard takes every IMAGE it sees.
  task automatic commit_wait_strays(int slot);
    logic [191:0] records[$];
    logic [63:0]  commits[$];
    logic [127:0] awaited;
    $display("cycle %0d: beats that name the awaited range during the COMMIT wait", clk_edges);
    reg_write(REG_MIG_COMMIT_TIMEOUT, 16'h0100);
    reg_write(REG_MIG_STATUS, 16'hF000);
    u_peer.auto_commit = 1'b0;
    make_records(2, records, commits);
    peer_image(slot, records, 0, 1'b0, 1'b0, 1'b0);
    reg_poll(REG_MIG_STATUS, 16'h0600, 16'h0F00, 20, "MIG_STATUS incoming WAIT_COMMIT");
    awaited = header_beat(MSG_COMMIT, u_peer.own_image, 8'(slot), 9'd2, 3'd0);

    // the awaited header on the beat lines while the peer holds peer_rx_valid at 0
    if (!u_peer.idle() || peer_rx_valid)
      fail($sformatf("cycle %0d migration: the peer is not idle in the COMMIT wait", clk_edges));
    rx_idle_data = awaited;
    rx_idle_last = 1'b0;
    rx_idle_drive = 1'b1;
    for (int i = 0; i < 16; i++) begin
      @(posedge clk);
      if (peer_rx_valid)
        fail($sformatf("cycle %0d migration: the peer raised peer_rx_valid during the idle beats", clk_edges));
    end
    rx_idle_drive = 1'b0;
    reg_expect(REG_MIG_STATUS, 16'h0600, 16'hEF00, "MIG_STATUS WAIT_COMMIT, no error, after the awaited header on the beat lines with peer_rx_valid at 0");

    // a message without the start code, the awaited header as its second beat
    u_peer.send_fifo.push_back({1'b0, awaited ^ {16'hFFFF, 112'd0}});
    u_peer.send_fifo.push_back({1'b0, awaited});
    u_peer.send_fifo.push_back({1'b1, 128'd0});
    wait_peer_idle(200, "a message without the start code");
    reg_expect(REG_MIG_STATUS, 16'h6600, 16'hEF00, "MIG_STATUS WAIT_COMMIT, error 3, after a message without the start code");
    reg_write(REG_MIG_STATUS, 16'hE000);

    // an IMAGE header with the awaited image number, slot and count, cut after one more beat
    u_peer.send_fifo.push_back({1'b0, header_beat(MSG_IMAGE, u_peer.own_image, 8'(slot), 9'd2, 3'd0)});
    u_peer.send_fifo.push_back({1'b1, 128'd0});
    wait_peer_idle(200, "an IMAGE with the awaited fields");
    reg_expect(REG_MIG_STATUS, 16'h6600, 16'hEF00, "MIG_STATUS WAIT_COMMIT, error 3, after an IMAGE with the awaited fields");
    reg_write(REG_MIG_STATUS, 16'hE000);

    // the COMMIT itself
    u_peer.send_commit(u_peer.own_image, 8'(slot), 2, commits);
    wait_in_active(1);
    reg_expect(REG_MIG_STATUS, 16'h0000, 16'hE000, "MIG_STATUS no incoming error after the COMMIT");
    reg_write(REG_MIG_COMMIT_TIMEOUT, 16'h0010);
  endtask

  // Every way an incoming or outgoing migration can fail
  task automatic test_migfail();
    logic [191:0] records[$];
    logic [63:0]  commits[$];
    logic [191:0] one[$];
    longint       start;
    int           replies_before;
    bring_up();
    reg_write(REG_MIG_RX_CTRL, 16'h0001);
    power_up();
    create_range(0, 32, 12, 12, 8'h90);
    reg_write(REG_MIG_ACK_TIMEOUT, 16'h0010);
    reg_write(REG_MIG_DRAIN_TIMEOUT, 16'h0010);
    reg_write(REG_MIG_COMMIT_TIMEOUT, 16'h0010);
    traffic_mode(20, 90, 90, 90, 4, 40);
    gen_cap_pct = 50;
    gen_db_pct = 20;
    gen_limit = 8;
    traffic_on(0, 12);

    // Answer a CRC error and a cut image with NAK, leaving the slots FREE
    make_records(4, records, commits);
    u_peer.auto_commit = 1'b0;
    peer_image(200, records, 1, 1'b0, 1'b1, 1'b0);
    reg_poll(REG_MIG_STATUS, 16'(1 << 13), 16'hE000, 20, "MIG_STATUS incoming error 1 (CRC)");
    confirm_state(200, 4, ST_FREE, 1);
    peer_image(204, records, 3, 1'b1, 1'b0, 1'b1);
    confirm_state(204, 4, ST_FREE, 1);

    // Refuse an image for live queues (R7)
    peer_image(6, records, 2, 1'b0, 1'b0, 1'b0);
    reg_poll(REG_MIG_STATUS, 16'(2 << 13), 16'hE000, 20, "MIG_STATUS incoming error 2 (slot not FREE)");
    confirm_state(6, 4, ST_ACTIVE, 1);

    // Time out a peer that never answers (R6)
    $display("cycle %0d: peer that never answers", clk_edges);
    u_peer.reply_mode = 2;
    start_out(8, 4, 50);
    start = clk_edges;
    while (!out_image_done && clk_edges - start < 3000)
      @(posedge clk);
    wait_out_error(4, 80);
    u_peer.reply_mode = 0;

    // Get a NAK from a peer whose slot is taken (R6)
    u_peer.slot_state[60] = 1;
    start_out(8, 4, 58);
    start = clk_edges;
    while (!out_naked && clk_edges - start < 3000)
      @(posedge clk);
    wait_out_error(3, 40);
    u_peer.slot_state[60] = 0;

    // Abort once the IMAGE has left: the abort is ignored and the late ACK completes the move
    $display("cycle %0d: abort while waiting for ACK", clk_edges);
    u_peer.reply_delay_min = 700;
    u_peer.reply_delay_max = 700;
    reg_write(REG_MIG_ACK_TIMEOUT, 16'h0100);
    reg_write(REG_MIG_STATUS, 16'h00E0);
    start_out(8, 4, 64);
    start = clk_edges;
    while (!out_image_done && clk_edges - start < 3000)
      @(posedge clk);
    reg_write(REG_MIG_CTRL, 16'h0002);
    confirm_state(8, 4, ST_FROZEN, 1);
    reg_expect(REG_MIG_STATUS, 16'h0004, 16'h00FF, "MIG_STATUS WAIT_ACK without error after an abort past the IMAGE");
    wait_out_done(3000);
    confirm_state(8, 4, ST_FREE, 1);
    u_peer.reply_delay_min = 2;
    u_peer.reply_delay_max = 40;
    reg_write(REG_MIG_ACK_TIMEOUT, 16'h0010);

    // Abort while the drain waits, with capsules rejected and doorbells applied meanwhile (R3, R4)
    $display("cycle %0d: abort during drain", clk_edges);
    reg_write(REG_MIG_DRAIN_TIMEOUT, 16'h0100);
    be_hold[12] = 1'b1;
    for (int i = 0; i < 3; i++)
      send_capsule(12);
    wait_clk(150);
    start_out(12, 2, 70);
    confirm_state(12, 2, ST_QUIESCED, 1);
    for (int i = 0; i < 3; i++) begin
      send_capsule(12);
      send_capsule(13);
    end
    send_doorbell(13, 1'b0, 16'h0123);
    send_doorbell(12, 1'b1, 16'(host_cq_next[12]));
    wait_clk(100);
    window_range(12, 2, ST_ACTIVE, 1'b1, 1'b0);
    out_busy = 1'b0;
    reg_write(REG_MIG_STATUS, 16'h0020);
    reg_write(REG_MIG_CTRL, 16'h0002);
    confirm_state(12, 2, ST_ACTIVE, 1);
    reg_poll(REG_MIG_STATUS, 16'(5 << 5), 16'h00E0, 20, "MIG_STATUS outgoing error 5 (aborted)");
    be_hold[12] = 1'b0;
    reg_write(REG_MIG_DRAIN_TIMEOUT, 16'h0010);

    // Time out a drain
    $display("cycle %0d: drain timeout", clk_edges);
    be_hold[14] = 1'b1;
    send_capsule(14);
    send_capsule(14);
    wait_clk(150);
    start_out(14, 2, 72);
    confirm_state(14, 2, ST_QUIESCED, 1);
    wait_out_error(2, 80);
    be_hold[14] = 1'b0;

    // Carry doorbells of QUIESCED and FROZEN queues in COMMIT (R3)
    $display("cycle %0d: doorbells during QUIESCED and FROZEN", clk_edges);
    reg_write(REG_MIG_ACK_TIMEOUT, 16'h0100);
    traffic_on(0, 8);
    be_hold[20] = 1'b1;
    send_capsule(20);
    send_capsule(20);
    wait_clk(150);
    u_peer.reply_delay_min = 500;
    u_peer.reply_delay_max = 600;
    start_out(20, 2, 80);
    confirm_state(20, 2, ST_QUIESCED, 1);
    send_doorbell(20, 1'b0, 16'h0A11);
    send_doorbell(21, 1'b0, 16'h0B22);
    send_capsule(21);
    wait_clk(60);
    be_hold[20] = 1'b0;
    start = clk_edges;
    while (!q_snapshot_seen[21] && clk_edges - start < 3000)
      @(posedge clk);
    send_doorbell(20, 1'b0, 16'h0C33);
    send_doorbell(21, 1'b0, 16'h0D44);
    send_doorbell(21, 1'b1, 16'(host_cq_next[21]));
    send_capsule(21);
    send_capsule(20);
    wait_out_done(4000);
    u_peer.reply_delay_min = 2;
    u_peer.reply_delay_max = 40;

    // Refuse a start over a range with FREE queues
    $display("cycle %0d: start over a range that is not all ACTIVE", clk_edges);
    reg_write(REG_MIG_BASE, 16'd30);
    reg_write(REG_MIG_COUNT, 16'd4);
    reg_write(REG_MIG_TARGET, 16'd90);
    reg_write(REG_MIG_CTRL, 16'h0001);
    reg_poll(REG_MIG_STATUS, 16'(1 << 5), 16'h00E0, 20, "MIG_STATUS outgoing error 1 (start refused)");
    confirm_state(30, 2, ST_ACTIVE, 1);
    reg_write(REG_MIG_STATUS, 16'h00E0);
    reg_write(REG_MIG_COUNT, 16'd0);
    reg_write(REG_MIG_CTRL, 16'h0001);
    reg_poll(REG_MIG_STATUS, 16'(1 << 5), 16'h00E0, 20, "MIG_STATUS outgoing error 1 (count 0)");

    // Drop a message without the start code and an image while incoming images are off
    $display("cycle %0d: messages the port drops", clk_edges);
    reg_write(REG_MIG_STATUS, 16'hE000);
    u_peer.send_raw(header_beat(MSG_IMAGE, 8'h11, 8'd200, 9'd1, 3'd0) ^ {16'hFFFF, 112'd0});
    reg_poll(REG_MIG_STATUS, 16'(3 << 13), 16'hE000, 20, "MIG_STATUS incoming error 3 (no start code)");
    reg_write(REG_MIG_STATUS, 16'hE000);
    reg_write(REG_MIG_RX_CTRL, 16'h0000);
    make_records(2, records, commits);
    in_image_complete = 1'b0;
    replies_before = in_replies;
    u_peer.auto_commit = 1'b0;
    u_peer.send_image(8'd200, 2, records, 1'b0, 1'b0);
    reg_poll(REG_MIG_STATUS, 16'(3 << 13), 16'hE000, 40, "MIG_STATUS incoming error 3 (images off)");
    if (in_replies != replies_before)
      fail($sformatf("cycle %0d migration: a reply to an image sent while incoming images were off", clk_edges));
    reg_write(REG_MIG_RX_CTRL, 16'h0001);
    confirm_state(200, 2, ST_FREE, 1);

    // Migrate both ways at once, the incoming image of an odd count with gaps between its beats
    $display("cycle %0d: both ports migrate to each other", clk_edges);
    make_records(5, records, commits);
    u_peer.own_commit = commits;
    u_peer.auto_commit = 1'b1;
    u_peer.gap_pct = 40;
    start_out(16, 4, 100);
    peer_image(210, records, 0, 1'b0, 1'b0, 1'b0);
    wait_in_active(1);
    wait_out_done(4000);
    u_peer.gap_pct = 0;
    for (int i = 0; i < 5; i++)
      check_queue(210 + i);

    // Both move a queue 5 into the other's slot 5 (R7)
    $display("cycle %0d: both ports move queue 5 into slot 5", clk_edges);
    u_peer.slot_state[5] = 1;
    traffic_on(0, 5);
    make_records(1, one, commits);
    start_out(5, 1, 5);
    peer_image(5, one, 2, 1'b0, 1'b0, 1'b0);
    start = clk_edges;
    while (!out_naked && clk_edges - start < 3000)
      @(posedge clk);
    wait_out_error(3, 40);
    u_peer.slot_state[5] = 0;

    // Stream an IMAGE and its COMMIT to a peer that takes about one beat in two, so that the partition's
    // outgoing beat buffer fills and takes a beat in the cycle that it hands one over
    $display("cycle %0d: outgoing migration to a peer that takes one beat in two", clk_edges);
    u_peer.ready_pct = 50;
    start_out(24, 8, 160);
    wait_out_done(4000);
    u_peer.ready_pct = 100;

    // Wait for COMMIT through beats that are not its header, then apply it
    commit_wait_strays(230);

    // Leave slots PENDING when COMMIT never comes
    $display("cycle %0d: COMMIT timeout", clk_edges);
    u_peer.auto_commit = 1'b0;
    make_records(2, records, commits);
    peer_image(220, records, 0, 1'b0, 1'b0, 1'b0);
    reg_poll(REG_MIG_STATUS, 16'(4 << 13), 16'hE000, 80, "MIG_STATUS incoming error 4 (COMMIT timeout)");
    confirm_state(220, 2, ST_PENDING, 1);
    send_capsule(220);
    send_doorbell(221, 1'b0, 16'h0005);
    gen_on = 1'b0;
    settle("migration failures");
    check_queue(5);
    check_queue(12);
    check_queue(14);
    check_queue(20);
    check_queue(210);
    check_queue(220);
    check_queue(230);
  endtask

  // The rail switched off under traffic, back on, and lost without a request
  task automatic test_power();
    longint start;
    bring_up();
    reg_write(REG_MIG_RX_CTRL, 16'h0001);
    power_up();
    create_range(0, 32, 12, 12, 8'hA0);
    traffic_mode(20, 90, 90, 90, 4, 40);
    gen_cap_pct = 60;
    gen_db_pct = 20;
    gen_limit = 8;
    traffic_on(0, 32);

    // Switch the rail off while a migration drains
    $display("cycle %0d: power-down during a migration", clk_edges);
    be_hold[8] = 1'b1;
    send_capsule(8);
    wait_clk(150);
    start_out(8, 4, 10);
    confirm_state(8, 4, ST_QUIESCED, 1);
    window_range(8, 4, ST_ACTIVE, 1'b1, 1'b0);
    out_busy = 1'b0;
    tx_hold_exempt = 1'b1;
    reg_write(REG_MIG_STATUS, 16'h00E0);
    power_down();
    confirm_state(8, 4, ST_ACTIVE, 1);
    reg_poll(REG_MIG_STATUS, 16'(5 << 5), 16'h00E0, 20, "MIG_STATUS outgoing error 5 (power-down)");
    be_hold[8] = 1'b0;
    reg_expect(REG_PWR_STATUS, 16'h0010, 16'h0038, "PWR_STATUS off, isolated, no loss");
    if (peer_rx_ready !== 1'b0 || peer_tx_valid !== 1'b0)
      fail($sformatf("cycle %0d power: peer stream not clamped while off", clk_edges));
    wait_clk(800);
    gen_on = 1'b0;
    settle("rail off");
    peer_link_reset = 1'b1;
    wait_clk(2);
    peer_link_reset = 1'b0;
    tx_hold_exempt = 1'b0;

    // Power up again and complete a migration
    $display("cycle %0d: power-up and a full migration", clk_edges);
    traffic_on(0, 32);
    power_up();
    start_out(8, 8, 10);
    wait_out_done(5000);
    traffic_remove(8, 8);
    wait_clk(300);
    gen_on = 1'b0;
    settle("after power-up");

    // Lose the rail without a request while a migration drains
    $display("cycle %0d: rail lost without a request", clk_edges);
    traffic_on(16, 16);
    be_hold[16] = 1'b1;
    send_capsule(16);
    wait_clk(150);
    start_out(16, 4, 30);
    confirm_state(16, 4, ST_QUIESCED, 1);
    window_range(16, 4, ST_ACTIVE, 1'b1, 1'b0);
    out_busy = 1'b0;
    tx_hold_exempt = 1'b1;
    rail_fault = 1'b1;
    wait_clk(40);
    reg_expect(REG_PWR_STATUS, 16'h0030, 16'h0038, "PWR_STATUS isolated after rail loss");
    confirm_state(16, 4, ST_ACTIVE, 1);
    be_hold[16] = 1'b0;
    wait_clk(300);
    gen_on = 1'b0;
    settle("rail lost");
    reg_write(REG_PWR_STATUS, 16'h0020);
    reg_expect(REG_PWR_STATUS, 16'h0000, 16'h0020, "PWR_STATUS loss bit cleared");
    rail_fault = 1'b0;
    peer_link_reset = 1'b1;
    wait_clk(2);
    peer_link_reset = 1'b0;
    tx_hold_exempt = 1'b0;
    reg_write(REG_PWR_CTRL, 16'h0000);
    wait_clk(50);

    // Withdraw the request at two points of the power-up
    for (int delay = 0; delay < 80; delay += 60) begin
      reg_write(REG_PWR_CTRL, 16'h0001);
      wait_clk(delay);
      reg_write(REG_PWR_CTRL, 16'h0000);
      reg_poll(REG_PWR_STATUS, 16'h0010, 16'h0018, 60, "PWR_STATUS off after a withdrawn power-up");
      for (int i = 0; i < 200 && mig_pwr_en !== 1'b0; i++)
        @(posedge clk);
      if (mig_pwr_en !== 1'b0)
        fail($sformatf("cycle %0d power: mig_pwr_en %b after a withdrawn power-up", clk_edges, mig_pwr_en));
    end
    power_up();
    start_out(16, 4, 30);
    wait_out_done(5000);
    settle("after rail loss");
    check_queue(8);
    check_queue(16);
    check_queue(20);
  endtask

  // Each reset alone and together, at minimum length, and across a ring-to-clk transfer (R12)
  task automatic test_resets();
    logic [15:0] data;
    logic [15:0] previous;
    logic [15:0] value;
    longint      fall;
    longint      rise;
    longint      entry;
    bit          port_side;
    int          taken_after;
    int          taken_before;
    int          offset;
    bit          reset_started;
    bring_up();
    power_up();
    create_range(0, 16, 12, 12, 8'hB0);
    traffic_mode(20, 90, 90, 90, 4, 40);
    gen_cap_pct = 70;
    gen_db_pct = 20;
    gen_limit = 8;
    traffic_on(0, 16);
    wait_clk(int'(rnd_range(200, 600)));

    // Reset the clk domain alone in mid-traffic, with an access in the first cycle after
    $display("cycle %0d: rst_n alone for 32 cycles in mid-traffic", clk_edges);
    reg_write(REG_MIG_TARGET, 16'h0044);
    port_reset(32);
    backend_inject(16'h1234);
    reg_write(REG_MIG_BASE, 16'h0021);
    wait_clk(200);
    gen_on = 1'b0;
    settle("after rst_n");
    check_reset_values();
    reg_expect(REG_MIG_BASE, 16'h0021, 16'h00FF, "MIG_BASE written right after rst_n");
    power_up();
    create_range(0, 16, 12, 12, 8'hB1);

    // Reset the ring domain alone; clk-domain registers and traffic carry on
    $display("cycle %0d: ring_rst_n alone for 8 ring cycles in mid-traffic", clk_edges);
    reg_write(REG_MIG_BASE, 16'h0033);
    reg_write(REG_MIG_TARGET, 16'h0044);
    traffic_on(0, 16);
    wait_clk(int'(rnd_range(100, 400)));
    ring_reset(8);
    reg_expect(REG_MIG_BASE, 16'h0033, 16'h00FF, "MIG_BASE kept over ring_rst_n");
    reg_expect(REG_MIG_TARGET, 16'h0044, 16'h00FF, "MIG_TARGET kept over ring_rst_n");
    wait_clk(300);
    gen_on = 1'b0;
    settle("after ring_rst_n");
    check_queue(3);

    // Reset both together from a random state with a migration running
    $display("cycle %0d: both resets together from a random state", clk_edges);
    traffic_on(0, 16);
    u_peer.reply_delay_min = 100;
    u_peer.reply_delay_max = 300;
    start_out(4, 4, 20);
    wait_clk(int'(rnd_range(50, 500)));
    fork
      port_reset(32);
      ring_reset(8);
    join
    u_peer.reply_delay_min = 2;
    u_peer.reply_delay_max = 40;
    wait_clk(200);
    gen_on = 1'b0;
    settle("after both resets");
    check_reset_values();
    power_up();
    create_range(0, 4, 12, 12, 8'hB2);
    traffic_on(0, 4);
    wait_clk(300);
    gen_on = 1'b0;
    settle("traffic after both resets");

    // Reset in each cycle of a ring write's transfer into the clk domain (R12)
    $display("cycle %0d: resets across a ring write", clk_edges);
    previous = 16'h0100;
    taken_after = 0;
    taken_before = 0;
    for (int k = 0; k < 72; k++) begin
      port_side = k % 2 == 0;
      offset = k / 2 - 8;
      value = 16'h1000 + 16'(k);
      reset_started = 1'b0;

      // Vary the parity of the ring's request toggle between iterations
      if (k % 4 >= 2)
        reg_expect(REG_ID, ID_VALUE, 16'hFFFF, "ID in the reset sweep");
      fork
        begin
          if (offset < 0) begin
            while (!reset_started)
              @(posedge clk);
            wait_clk(-offset);
          end
          u_ring.write(REG_MIG_DRAIN_TIMEOUT, value);
        end
        begin
          if (offset >= 0) begin
            @(posedge clk);
            while (!ring_in_frame)
              @(posedge clk);
            wait_clk(offset);
          end
          if (port_side) begin
            reset_started = 1'b1;
            port_reset(32);
            fall = reset_fall_edge;
            rise = clk_edges;
          end else begin
            reset_started = 1'b1;
            ring_reset(8);
            fall = ring_reset_fall;
            rise = ring_reset_rise;
          end
        end
      join
      entry = u_ring.last_done_entry;
      reg_read(REG_MIG_DRAIN_TIMEOUT, data);
      if (entry > rise)
        taken_after++;
      else
        taken_before++;
      if (entry > rise) begin
        if (data !== value)
          fail($sformatf("R12 %s offset %0d: write taken after the reset reads back %h, wrote %h",
                         port_side ? "rst_n" : "ring_rst_n", offset, data, value));
      end else if (entry <= fall + RING_RESET_GRACE) begin
        if (port_side && data !== 16'h0100)
          fail($sformatf("R12 rst_n offset %0d: write taken before the reset reads back %h, not the reset value",
                         offset, data));
        if (!port_side && data !== value && data !== previous)
          fail($sformatf("R12 ring_rst_n offset %0d: reads back %h, neither %h nor %h", offset, data, value,
                         previous));
      end else begin
        fail($sformatf("R12 %s offset %0d: write entering at cycle %0d taken while the reset was low (%0d to %0d), reads back %h (Resets)",
                       port_side ? "rst_n" : "ring_rst_n", offset, entry, fall, rise, data));
      end
      previous = data;

      // Follow with a plain write and read, which must see no stale handshake
      reg_write(REG_MIG_TARGET, 16'(k));
      reg_expect(REG_MIG_TARGET, 16'(k), 16'h00FF, "MIG_TARGET after a reset across a write");
    end
    $display("reset sweep: %0d writes taken after their reset, %0d before", taken_after, taken_before);
    reg_expect(REG_ERR_STATUS, 16'h0000, 16'hFFF7, "ERR_STATUS after the reset sweep");
  endtask

  // Second-review cases: RELEASING, interrupt word in COMMIT, power requests, test mode, and a drain behind fab_cq
  task automatic test_review();
    logic [191:0] one[$];
    logic [63:0]  commits[$];
    longint       start;
    int           replies_before;
    bring_up();
    reg_write(REG_MIG_RX_CTRL, 16'h0001);
    power_up();
    create_range(0, 16, 12, 12, 8'hC0);
    traffic_mode(20, 90, 90, 90, 4, 40);
    gen_cap_pct = 50;
    gen_db_pct = 20;
    gen_limit = 8;
    traffic_on(0, 8);

    // Hold COMMIT so queues 8 and 9 stay RELEASING, then knock on them
    $display("cycle %0d: queues RELEASING between ACK and COMMIT", clk_edges);
    u_peer.hold_after_commit_header = 1'b1;
    start_out(8, 2, 30);
    start = clk_edges;
    while (commits_out == 0 && clk_edges - start < 4000)
      @(posedge clk);
    u_peer.hold_after_commit_header = 1'b0;
    wait_clk(20);
    send_capsule(8);
    send_capsule(9);
    send_doorbell(8, 1'b0, 16'h0042);
    send_doorbell(9, 1'b1, 16'h0000);
    set_irq(8, 8'h12, 1'b0);
    make_records(1, one, commits);
    in_expect_reason = 2;
    in_expect_any_nak = 1'b0;
    in_image_complete = 1'b0;
    replies_before = in_replies;
    u_peer.auto_commit = 1'b0;
    u_peer.send_image(8'd8, 1, one, 1'b0, 1'b0);
    wait_clk(300);
    u_peer.hold_ready = 1'b0;
    wait_out_done(3000);
    start = clk_edges;
    while (in_replies == replies_before && clk_edges - start < 3000)
      @(posedge clk);
    if (in_replies == replies_before || in_reply_type != MSG_NAK)
      fail($sformatf("cycle %0d review: image for a RELEASING slot got no NAK", clk_edges));
    confirm_state(8, 2, ST_FREE, 1);

    // Ask for power-down between ACK and COMMIT; it waits for COMMIT
    $display("cycle %0d: power-down requested between ACK and COMMIT", clk_edges);
    u_peer.hold_after_commit_header = 1'b1;
    start_out(10, 2, 32);
    start = clk_edges;
    while (commits_out < 2 && clk_edges - start < 4000)
      @(posedge clk);
    u_peer.hold_after_commit_header = 1'b0;
    reg_write(REG_PWR_CTRL, 16'h0000);
    for (int i = 0; i < 300; i++) begin
      @(posedge clk);
      if (mig_pwr_en !== 1'b1) begin
        fail($sformatf("cycle %0d review: mig_pwr_en fell while COMMIT was held", clk_edges));
        break;
      end
    end
    reg_expect(REG_PWR_STATUS, 16'h0000, 16'h0010, "PWR_STATUS not isolated while COMMIT is held");
    u_peer.hold_ready = 1'b0;
    wait_out_done(3000, 1'b0);
    for (int i = 0; i < 400 && mig_pwr_en !== 1'b0; i++)
      @(posedge clk);
    if (mig_pwr_en !== 1'b0)
      fail($sformatf("cycle %0d review: power-down did not follow the end of COMMIT", clk_edges));
    confirm_state(10, 2, ST_FREE, 1);
    peer_link_reset = 1'b1;
    wait_clk(2);
    peer_link_reset = 1'b0;
    power_up();

    // Unmask after the snapshot; COMMIT carries the new interrupt word
    $display("cycle %0d: unmask after the snapshot", clk_edges);
    set_irq(12, 8'h3C, 1'b1);
    set_irq(13, 8'h3D, 1'b1);
    for (int i = 0; i < 3; i++)
      send_capsule(13);
    wait_clk(300);
    u_peer.reply_delay_min = 500;
    u_peer.reply_delay_max = 600;
    start_out(12, 2, 40);
    start = clk_edges;
    while (!q_snapshot_seen[13] && clk_edges - start < 4000)
      @(posedge clk);
    set_irq(12, 8'h77, 1'b0);
    set_irq(13, 8'h78, 1'b0);
    wait_out_done(3000);
    u_peer.reply_delay_min = 2;
    u_peer.reply_delay_max = 40;
    if (u_peer.slot_record[40][128 + 9:128] !== 10'h077 || u_peer.slot_record[41][128 + 9:128] !== 10'h078)
      fail($sformatf("review: the new owner holds interrupt words %h and %h", u_peer.slot_record[40][128 + 9:128],
                     u_peer.slot_record[41][128 + 9:128]));

    // Keep mig_pwr_en at 1 while test_mode is 1
    $display("cycle %0d: test_mode with the domain off", clk_edges);
    gen_on = 1'b0;
    settle("before test mode");
    power_down();
    #0.1;
    test_mode = 1'b1;
    wait_clk(200);
    #0.1;
    test_mode = 1'b0;
    wait_clk(60);
    if (mig_pwr_en !== 1'b0)
      fail($sformatf("cycle %0d review: mig_pwr_en %b after test_mode fell with the domain off", clk_edges,
                     mig_pwr_en));
    power_up();
    traffic_on(0, 8);
    start_out(14, 2, 44);
    wait_out_done(3000);
    gen_on = 1'b0;
    settle("review end");
    check_queue(3);
    check_queue(8);

    // Hold the host back with a completion of queue 6 in the west register and one of queue 7 behind it;
    // the drain of queue 7 must wait for that completion to leave
    $display("cycle %0d: drain of a queue whose completion waits behind another at fab_cq", clk_edges);
    traffic_mode(0, 0, 100, 100, 2, 6);
    wait_clk(4);
    send_capsule(6);
    for (int w = 0; w < 400 && expect_cq[6].size() == 0; w++)
      @(posedge clk);
    send_capsule(7);
    for (int w = 0; w < 400 && expect_cq[7].size() == 0; w++)
      @(posedge clk);
    wait_clk(20);
    start_out(7, 1, 50);
    wait_clk(300);
    cq_ready_pct = 100;
    wait_out_done(3000);
    settle("drain behind fab_cq");
    check_queue(7);
  endtask

  // Random traffic, migrations out and back, back-pressure and ring resets
  task automatic test_random();
    logic [191:0] records[$];
    logic [63:0]  commits[$];
    int           block_state[8];
    int           block;
    int           action;
    int           active_blocks;
    gen_queues.delete();
    for (int b = 0; b < 8; b++) begin
      create_range(b * 16, 8, int'(rnd_range(6, 12)), int'(rnd_range(1, 12)), 8'(rnd()));
      block_state[b] = 1;
    end
    for (int b = 0; b < 8; b++)
      for (int i = 0; i < 8; i++)
        gen_queues.push_back(b * 16 + i);
    gen_other_queues = '{200, 201, 202};
    gen_on = 1'b1;
    for (int round = 0; round < 6; round++) begin
      traffic_mode(rnd_range(0, 40), rnd_range(40, 100), rnd_range(40, 100), rnd_range(40, 100), rnd_range(1, 10),
                   rnd_range(10, 120));
      gen_cap_pct = rnd_range(30, 100);
      gen_db_pct = rnd_range(5, 40);
      gen_limit = int'(rnd_range(2, 16));
      u_peer.ready_pct = rnd_range(50, 100);
      u_peer.gap_pct = rnd_range(0, 30);
      action = int'(rnd() % 4);
      block = int'(rnd() % 8);
      active_blocks = 0;
      for (int b = 0; b < 8; b++)
        active_blocks += block_state[b];
      $display("cycle %0d: random round %0d, action %0d on block %0d", clk_edges, round, action, block);
      if (action <= 1 && block_state[block] == 1 && active_blocks > 2) begin
        start_out(block * 16, 8, 128 + block * 8);
        wait_out_done(8000);
        traffic_remove(block * 16, 8);
        block_state[block] = 0;
      end else if (action <= 2 && block_state[block] == 0) begin
        peer_records(128 + block * 8, 8, records, commits);
        migrate_in(block * 16, records, commits, 1);
        for (int i = 0; i < 8; i++)
          gen_queues.push_back(block * 16 + i);
        block_state[block] = 1;
      end else if (action == 3) begin
        ring_reset(int'(rnd_range(8, 20)));
      end
      wait_clk(int'(rnd_range(200, 900)));
    end
    gen_on = 1'b0;
    settle("random");
    for (int b = 0; b < 8; b++)
      check_queue(b * 16 + int'(rnd() % 8));
  endtask

  // Random runs from reset, one for each seed from +seed on
  task automatic test_random_passes();
    int passes;
    passes = 1;
    void'($value$plusargs("passes=%d", passes));
    for (int pass = 0; pass < passes; pass++) begin
      seed_random(seed + pass);
      start_fault_run($sformatf("random, seed %0d", seed + pass));
      gen_other_queues.delete();
      test_random();
      gen_on = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------
  // Protocol fault runs: each shows the fix of one fault of the migration protocol
  // ---------------------------------------------------------------------

  bit started = 1'b0;

  // Start from reset: the first run brings the port up, a later one resets the clk domain and the peer
  task automatic start_fault_run(string name);
    if (!started) begin
      bring_up();
      started = 1'b1;
    end else begin
      port_reset(32);
      u_peer.restart();
      peer_link_reset = 1'b1;
      rail_fault = 1'b0;
      tx_hold_exempt = 1'b0;
      wait_clk(2);
      peer_link_reset = 1'b0;
      wait_clk(8);
      for (int q = 0; q < 256; q++)
        be_hold[q] = 1'b0;
    end
    commits_out = 0;
    images_out = 0;
    $display("cycle %0d: run %s from reset", clk_edges, name);
    reg_write(REG_MIG_RX_CTRL, 16'h0001);
    power_up();
  endtask

  // Fail if mig_pwr_en falls within a number of cycles
  task automatic expect_power_held(int cycles, string what);
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk);
      if (mig_pwr_en !== 1'b1) begin
        fail($sformatf("cycle %0d power: mig_pwr_en fell %0d cycles into the hold-off %s", clk_edges, i, what));
        return;
      end
    end
  endtask

  // Wait for the rail request to drop after a held power-down ends
  task automatic expect_power_off(int cycles, string what);
    for (int i = 0; i < cycles && mig_pwr_en !== 1'b0; i++)
      @(posedge clk);
    if (mig_pwr_en !== 1'b0)
      fail($sformatf("cycle %0d power: mig_pwr_en still 1 %0d cycles after %s", clk_edges, cycles, what));
    reg_poll(REG_PWR_STATUS, 16'h0010, 16'h0017, 60, "PWR_STATUS OFF and clamped");
  endtask

  task automatic wait_commit_sent(int max_cycles);
    longint start;
    start = clk_edges;
    while (!out_commit_sent && clk_edges - start < max_cycles)
      @(posedge clk);
    if (!out_commit_sent)
      fail($sformatf("cycle %0d migration: the COMMIT of queues %0d.. did not leave", clk_edges, cfg_base));
  endtask

  task automatic wait_image_sent(int max_cycles);
    longint start;
    start = clk_edges;
    while (!out_image_done && clk_edges - start < max_cycles)
      @(posedge clk);
    if (!out_image_done)
      fail($sformatf("cycle %0d migration: the IMAGE of queues %0d.. did not leave", clk_edges, cfg_base));
  endtask

  // Write Q_STATE of one queue and read the state that results
  task automatic recovery_write(int q, int state, int expect_state, bit refused);
    select_queue(q);
    if (refused)
      err_expect[3] = 1'b1;
    reg_write(REG_Q_STATE, 16'(state));
    wait_clk(24);
    reg_expect(REG_Q_STATE, 16'(expect_state), 16'hFFFF,
               $sformatf("queue %0d after a Q_STATE write of %0d (P5)", q, state));
    if (!refused) begin
      if (expect_state == ST_ACTIVE)
        open_window(q, ST_ACTIVE, 1'b1, 1'b1);
      set_certain(q, expect_state);
    end
  endtask

  // P1: the sender frees its range only on the ACK of its COMMIT, and the receiver sends that ACK
  task automatic test_p1();
    logic [191:0] records[$];
    logic [63:0]  commits[$];
    int           applied;
    start_fault_run("p1");
    create_range(0, 16, 12, 12, 8'hD0);
    traffic_mode(20, 90, 90, 90, 4, 40);
    gen_cap_pct = 50;
    gen_db_pct = 20;
    gen_limit = 8;
    traffic_on(0, 8);

    // Keep the range RELEASING between the last COMMIT beat and the ACK
    $display("cycle %0d: P1 sender waits for the ACK of its COMMIT", clk_edges);
    u_peer.commit_ack_mode = ACK_HOLD;
    start_out(8, 2, 40);
    wait_commit_sent(4000);
    wait_clk(200);
    confirm_state(8, 2, ST_RELEASING, 1);
    reg_expect(REG_MIG_STATUS, 16'h0009, 16'h00FF, "MIG_STATUS WAIT_DONE and not done before the ACK of COMMIT (P1)");
    send_capsule(8);
    send_doorbell(9, 1'b0, 16'h0021);
    wait_clk(100);
    if (u_peer.slot_state[40] != 1 || u_peer.slot_state[41] != 1)
      fail("P1: the peer did not apply the COMMIT");
    u_peer.release_commit_acks();
    wait_out_done(2000);
    confirm_state(8, 2, ST_FREE, 1);

    // Drop a NAK and an ACK of another image in WAIT_DONE
    $display("cycle %0d: P1 answers that do not end WAIT_DONE", clk_edges);
    start_out(10, 2, 42);
    wait_commit_sent(4000);
    wait_clk(60);
    reg_write(REG_MIG_STATUS, 16'hE000);
    u_peer.send_raw(header_beat(MSG_NAK, out_image, 8'd42, 9'd2, 3'd3));
    u_peer.send_raw(header_beat(MSG_ACK, out_image - 8'd1, 8'd42, 9'd2, 3'd0));
    u_peer.send_raw(header_beat(MSG_ACK, out_image, 8'd43, 9'd2, 3'd0) ^ {16'hFFFF, 112'd0});
    wait_clk(100);
    reg_expect(REG_MIG_STATUS, 16'(3 << 13) | 16'h0009, 16'hE0FF, "MIG_STATUS WAIT_DONE after a NAK and a stray ACK, incoming error 3");
    confirm_state(10, 2, ST_RELEASING, 1);
    u_peer.release_commit_acks();
    wait_out_done(2000);
    confirm_state(10, 2, ST_FREE, 1);
    reg_write(REG_MIG_STATUS, 16'hE000);

    // Give up after MIG_COMMIT_TIMEOUT with the range still RELEASING and error 6
    $display("cycle %0d: P1 COMMIT timeout at the sender", clk_edges);
    reg_write(REG_MIG_COMMIT_TIMEOUT, 16'h0010);
    u_peer.commit_ack_mode = ACK_NONE;
    start_out(12, 2, 44);
    wait_commit_sent(4000);
    out_busy = 1'b0;
    reg_poll(REG_MIG_STATUS, 16'(6 << 5), 16'h00FF, 40, "MIG_STATUS IDLE with outgoing error 6 (COMMIT timeout, P1)");
    confirm_state(12, 2, ST_RELEASING, 1);

    // A late ACK of that COMMIT no longer counts
    u_peer.send_raw(header_beat(MSG_ACK, out_image, 8'd44, 9'd2, 3'd0));
    reg_poll(REG_MIG_STATUS, 16'(3 << 13), 16'hE000, 20, "MIG_STATUS incoming error 3 (ACK after the COMMIT timeout)");
    confirm_state(12, 2, ST_RELEASING, 1);
    reg_expect(REG_MIG_STATUS, 16'h00C0, 16'h00FF, "MIG_STATUS still error 6, not done");
    reg_write(REG_MIG_STATUS, 16'hE0E0);
    reg_write(REG_MIG_COMMIT_TIMEOUT, 16'h0100);
    u_peer.commit_ack_mode = ACK_SEND;

    // As receiver, answer the peer's COMMIT with an ACK once the slots are ACTIVE
    $display("cycle %0d: P1 receiver answers an applied COMMIT", clk_edges);
    applied = u_peer.own_commit_acks;
    make_records(3, records, commits);
    migrate_in(100, records, commits, 1);
    if (u_peer.own_commit_acks != applied + 1)
      fail($sformatf("P1: the peer got %0d ACKs for its COMMIT", u_peer.own_commit_acks - applied));
    traffic_on(100, 3);
    wait_clk(400);
    gen_on = 1'b0;
    settle("p1");
    check_queue(12);
    check_queue(100);
    check_queue(102);
  endtask

  // P2: a COMMIT that arrives after the receiver's COMMIT timeout or a partition reset is still applied
  task automatic test_p2();
    logic [191:0] records[$];
    logic [63:0]  commits[$];
    int           replies_before;
    start_fault_run("p2");
    create_range(0, 8, 12, 12, 8'hD1);
    reg_write(REG_MIG_COMMIT_TIMEOUT, 16'h0010);

    // Apply a COMMIT that comes after the COMMIT timeout
    $display("cycle %0d: P2 COMMIT after the receiver's timeout", clk_edges);
    make_records(2, records, commits);
    u_peer.own_commit = commits;
    u_peer.auto_commit = 1'b1;
    u_peer.commit_delay = 2000;
    peer_image(60, records, 0, 1'b0, 1'b0, 1'b0);
    reg_poll(REG_MIG_STATUS, 16'(4 << 13), 16'hEF00, 40, "MIG_STATUS incoming IDLE with error 4 (COMMIT timeout)");
    confirm_state(60, 2, ST_PENDING, 1);
    if (!u_peer.commit_queued)
      fail("P2: the peer's COMMIT left before the port's COMMIT timeout was seen");
    in_acked = 1'b0;
    reg_write(REG_MIG_STATUS, 16'hE000);
    wait_in_active(1);
    reg_expect(REG_MIG_STATUS, 16'h0000, 16'hE000, "MIG_STATUS no incoming error for a late COMMIT (P2)");
    check_queue(60);

    // Apply a COMMIT that comes after a power-down of the partition, with incoming images disabled
    $display("cycle %0d: P2 COMMIT after a partition reset", clk_edges);
    make_records(2, records, commits);
    u_peer.own_commit = commits;
    u_peer.commit_delay = 4000;
    peer_image(64, records, 0, 1'b0, 1'b0, 1'b0);
    reg_poll(REG_MIG_STATUS, 16'(4 << 13), 16'hEF00, 40, "MIG_STATUS incoming IDLE with error 4 (COMMIT timeout)");
    in_acked = 1'b0;
    power_down();
    reg_write(REG_MIG_RX_CTRL, 16'h0000);
    power_up();
    confirm_state(64, 2, ST_PENDING, 1);
    if (!u_peer.commit_queued)
      fail("P2: the peer's COMMIT left before the partition came back");
    reg_write(REG_MIG_STATUS, 16'hE000);
    wait_in_active(1);
    check_queue(64);
    check_queue(65);
    reg_write(REG_MIG_RX_CTRL, 16'h0001);

    // Drop a COMMIT whose slots are not all PENDING, without an answer
    $display("cycle %0d: P2 COMMIT for slots that are not PENDING", clk_edges);
    replies_before = in_replies;
    u_peer.send_commit(8'h44, 8'd70, 2, commits);
    reg_poll(REG_MIG_STATUS, 16'(3 << 13), 16'hE000, 40, "MIG_STATUS incoming error 3 (COMMIT for FREE slots)");
    reg_write(REG_MIG_STATUS, 16'hE000);
    u_peer.send_commit(8'h45, 8'd6, 2, commits);
    reg_poll(REG_MIG_STATUS, 16'(3 << 13), 16'hE000, 40, "MIG_STATUS incoming error 3 (COMMIT for ACTIVE slots)");
    wait_clk(100);
    if (in_replies != replies_before || in_commit_ack_due)
      fail("P2: the port answered a COMMIT for slots that are not PENDING");
    confirm_state(70, 2, ST_FREE, 1);
    confirm_state(6, 2, ST_ACTIVE, 1);
    check_queue(6);
    settle("p2");
  endtask

  // P3: the power-down hold-off starts before the last IMAGE beat and ends with the exchange
  task automatic test_p3();
    logic [191:0] records[$];
    logic [63:0]  commits[$];
    longint       start;
    start_fault_run("p3");
    create_range(0, 16, 12, 12, 8'hD2);
    traffic_mode(20, 90, 90, 90, 4, 40);
    gen_cap_pct = 50;
    gen_db_pct = 20;
    gen_limit = 8;
    traffic_on(0, 8);

    // Hold a power-down asked for while the IMAGE waits for its ACK
    $display("cycle %0d: P3 power-down while the sender waits for ACK", clk_edges);
    reg_write(REG_MIG_STATUS, 16'h00F0);
    u_peer.reply_delay_min = 700;
    u_peer.reply_delay_max = 700;
    start_out(8, 2, 20);
    wait_image_sent(3000);
    reg_write(REG_PWR_CTRL, 16'h0000);
    expect_power_held(200, "after the IMAGE left (P3)");
    reg_expect(REG_PWR_STATUS, 16'h000D, 16'h001F, "PWR_STATUS STOP, not isolated, while the sender waits");
    confirm_state(8, 2, ST_FROZEN, 1);
    wait_out_done(3000, 1'b0);
    expect_power_off(400, "the ACK of COMMIT");
    reg_expect(REG_MIG_STATUS, 16'h0010, 16'h00F0, "MIG_STATUS outgoing done without error after a held power-down");
    confirm_state(8, 2, ST_FREE, 1);
    u_peer.reply_delay_min = 2;
    u_peer.reply_delay_max = 40;
    power_up();

    // An ACK timeout ends the hold-off and returns the range to ACTIVE
    $display("cycle %0d: P3 ACK timeout ends the hold-off", clk_edges);
    reg_write(REG_MIG_ACK_TIMEOUT, 16'h0010);
    u_peer.reply_mode = 2;
    start_out(10, 2, 22);
    wait_image_sent(3000);
    reg_write(REG_PWR_CTRL, 16'h0000);
    expect_power_held(150, "before the ACK timeout (P3)");
    wait_out_error(4, 80);
    expect_power_off(600, "the ACK timeout");
    u_peer.reply_mode = 0;
    reg_write(REG_MIG_ACK_TIMEOUT, 16'h0100);
    power_up();

    // As receiver, hold a power-down until the ACK of the COMMIT has left
    $display("cycle %0d: P3 power-down while the receiver works", clk_edges);
    make_records(2, records, commits);
    u_peer.own_commit = commits;
    u_peer.auto_commit = 1'b1;
    u_peer.commit_delay = 300;
    peer_image(30, records, 0, 1'b0, 1'b0, 1'b0);
    u_peer.hold_ready = 1'b1;
    reg_write(REG_PWR_CTRL, 16'h0000);
    start = clk_edges;
    while (!in_commit_ack_due && clk_edges - start < 2000) begin
      @(posedge clk);
      if (mig_pwr_en !== 1'b1) begin
        fail($sformatf("cycle %0d power: mig_pwr_en fell while the receiver waited for COMMIT (P3)", clk_edges));
        break;
      end
    end
    expect_power_held(300, "while the ACK of the COMMIT waits for the peer (P3)");
    u_peer.hold_ready = 1'b0;
    expect_power_off(400, "the receiver's ACK left");
    if (in_commit_ack_due)
      fail("P3: the receiver's ACK of the COMMIT did not leave before the power-down");
    confirm_state(30, 2, ST_ACTIVE, 1);
    u_peer.commit_delay = 4;
    power_up();
    traffic_on(30, 2);
    wait_clk(300);
    gen_on = 1'b0;
    settle("p3");
    check_queue(30);
  endtask

  // S4: a power-down between ACK and the end of the exchange waits, and a rail loss leaves a RELEASING copy
  task automatic test_s4();
    start_fault_run("s4");
    create_range(0, 16, 12, 12, 8'hD3);
    traffic_mode(20, 90, 90, 90, 4, 40);
    gen_cap_pct = 50;
    gen_db_pct = 20;
    gen_limit = 8;
    traffic_on(0, 8);

    // Hold the power-down from the COMMIT header until the peer's ACK of COMMIT
    $display("cycle %0d: S4 power-down between ACK and the ACK of COMMIT", clk_edges);
    u_peer.hold_after_commit_header = 1'b1;
    u_peer.commit_ack_mode = ACK_HOLD;
    start_out(8, 2, 30);
    for (int w = 0; w < 4000 && commits_out == 0; w++)
      @(posedge clk);
    u_peer.hold_after_commit_header = 1'b0;
    reg_write(REG_PWR_CTRL, 16'h0000);
    expect_power_held(200, "while COMMIT is held (S4)");
    u_peer.hold_ready = 1'b0;
    wait_commit_sent(2000);
    expect_power_held(300, "between the last COMMIT beat and its ACK (S4)");
    confirm_state(8, 2, ST_RELEASING, 1);
    u_peer.release_commit_acks();
    wait_out_done(2000, 1'b0);
    expect_power_off(400, "the ACK of COMMIT");
    confirm_state(8, 2, ST_FREE, 1);
    power_up();

    // Lose the rail between the last COMMIT beat and its ACK: the range stays RELEASING
    $display("cycle %0d: S4 rail lost while the sender waits for the ACK of COMMIT", clk_edges);
    start_out(10, 2, 32);
    wait_commit_sent(4000);
    wait_clk(20);
    tx_hold_exempt = 1'b1;
    rail_fault = 1'b1;
    wait_clk(40);
    out_busy = 1'b0;
    reg_expect(REG_PWR_STATUS, 16'h0030, 16'h0038, "PWR_STATUS isolated after rail loss");
    confirm_state(10, 2, ST_RELEASING, 1);
    u_peer.held_acks.delete();
    reg_write(REG_PWR_STATUS, 16'h0020);
    rail_fault = 1'b0;
    reg_write(REG_PWR_CTRL, 16'h0000);
    wait_clk(50);
    peer_link_reset = 1'b1;
    wait_clk(2);
    peer_link_reset = 1'b0;
    tx_hold_exempt = 1'b0;
    power_up();
    confirm_state(10, 2, ST_RELEASING, 1);

    // The peer holds the queues ACTIVE, so software frees the stale copy
    recovery_write(10, ST_FREE, ST_FREE, 1'b0);
    recovery_write(11, ST_FREE, ST_FREE, 1'b0);
    u_peer.commit_ack_mode = ACK_SEND;
    start_out(12, 2, 34);
    wait_out_done(4000);
    gen_on = 1'b0;
    settle("s4");
    check_queue(10);
    check_queue(3);
  endtask

  // P4: the outgoing image number survives a partition reset, so a stale ACK is not taken
  task automatic test_p4();
    start_fault_run("p4");
    create_range(0, 16, 12, 12, 8'hD4);

    // Number the first IMAGE 1 and keep the number over a power-down
    $display("cycle %0d: P4 image number over a power-down", clk_edges);
    start_out(4, 1, 10);
    wait_out_done(4000);
    power_down();
    power_up();
    reg_expect(REG_MIG_IMAGE, 16'h0001, 16'h00FF, "MIG_IMAGE last outgoing image kept over a power-down (P4)");

    // Lose the rail once the peer holds IMAGE 2
    $display("cycle %0d: P4 rail lost while the peer holds IMAGE 2", clk_edges);
    u_peer.reply_mode = 2;
    start_out(5, 1, 20);
    wait_image_sent(3000);
    tx_hold_exempt = 1'b1;
    rail_fault = 1'b1;
    wait_clk(40);
    out_busy = 1'b0;
    window_range(5, 1, ST_ACTIVE, 1'b1, 1'b0);
    confirm_state(5, 1, ST_ACTIVE, 1);
    reg_write(REG_PWR_STATUS, 16'h0020);
    rail_fault = 1'b0;
    reg_write(REG_PWR_CTRL, 16'h0000);
    wait_clk(50);
    tx_hold_exempt = 1'b0;
    power_up();

    // The next IMAGE is number 3, and a late ACK of image 2 is dropped
    start_out(6, 1, 21);
    wait_image_sent(3000);
    reg_write(REG_MIG_STATUS, 16'hE000);
    u_peer.send_raw(header_beat(MSG_ACK, 8'h02, 8'd20, 9'd1, 3'd0));
    reg_poll(REG_MIG_STATUS, 16'(3 << 13), 16'hE000, 40, "MIG_STATUS incoming error 3 (ACK of the image before the rail loss, P4)");
    reg_expect(REG_MIG_STATUS, 16'h0004, 16'h00FF, "MIG_STATUS still WAIT_ACK after a stale ACK (P4)");
    confirm_state(6, 1, ST_FROZEN, 1);
    if (commits_out != 1)
      fail($sformatf("P4: %0d COMMITs sent, the stale ACK was taken", commits_out));

    // The ACK of image 3 completes the move
    u_peer.slot_state[20] = 0;
    u_peer.slot_state[21] = 4;
    u_peer.send_raw(header_beat(MSG_ACK, 8'h03, 8'd21, 9'd1, 3'd0));
    wait_out_done(3000);
    u_peer.reply_mode = 0;
    reg_expect(REG_MIG_IMAGE, 16'h0003, 16'h00FF, "MIG_IMAGE last outgoing image");

    // Count past 0x80 with IMAGEs that the peer refuses, then keep the number over a power-down
    $display("cycle %0d: P4 image numbers past 0x80", clk_edges);
    u_peer.reply_mode = 1;
    u_peer.reply_delay_min = 2;
    u_peer.reply_delay_max = 4;
    reg_write(REG_MIG_BASE, 16'd7);
    reg_write(REG_MIG_COUNT, 16'd1);
    reg_write(REG_MIG_TARGET, 16'd90);
    while (out_image_last < 8'h82 && errors == 0) begin
      out_busy = 1'b1;
      out_acked = 1'b0;
      out_naked = 1'b0;
      out_commit_sent = 1'b0;
      out_image_done = 1'b0;
      open_window(7, ST_QUIESCED, 1'b1, 1'b0);
      reg_write(REG_MIG_CTRL, 16'h0001);
      for (int w = 0; w < 2000 && !out_naked; w++)
        @(posedge clk);
      if (!out_naked)
        fail($sformatf("cycle %0d P4: no NAK for IMAGE %h", clk_edges, out_image_last));
      wait_clk(60);
    end
    confirm_state(7, 1, ST_ACTIVE, 1);
    power_down();
    power_up();
    reg_expect(REG_MIG_IMAGE, 16'h0082, 16'h00FF, "MIG_IMAGE 0x82 kept over a power-down (P4)");
    out_busy = 1'b1;
    out_naked = 1'b0;
    open_window(7, ST_QUIESCED, 1'b1, 1'b0);
    reg_write(REG_MIG_CTRL, 16'h0001);
    for (int w = 0; w < 2000 && !out_naked; w++)
      @(posedge clk);
    if (out_image_last != 8'h83)
      fail($sformatf("cycle %0d P4: last IMAGE %h after image 0x82 and a power-down", clk_edges, out_image_last));
    wait_clk(60);
    confirm_state(7, 1, ST_ACTIVE, 1);
    u_peer.reply_mode = 0;
    reg_write(REG_MIG_STATUS, 16'hE0E0);
    settle("p4");
    check_queue(5);
    check_queue(6);
  endtask

  // P5: Q_STATE recovery writes clear PENDING and RELEASING copies while both engines are idle
  task automatic test_p5();
    logic [191:0] records[$];
    logic [63:0]  commits[$];
    start_fault_run("p5");
    create_range(0, 16, 12, 12, 8'hD5);
    reg_write(REG_MIG_COMMIT_TIMEOUT, 16'h0010);

    // Leave PENDING slots behind an IMAGE whose COMMIT never comes
    $display("cycle %0d: P5 copies left by faults", clk_edges);
    u_peer.auto_commit = 1'b0;
    make_records(2, records, commits);
    peer_image(40, records, 0, 1'b0, 1'b0, 1'b0);
    reg_poll(REG_MIG_STATUS, 16'(4 << 13), 16'hEF00, 40, "MIG_STATUS incoming error 4 (COMMIT timeout)");
    in_acked = 1'b0;
    confirm_state(40, 2, ST_PENDING, 1);

    // Leave a RELEASING range behind a COMMIT cut by the COMMIT timeout, which the peer drops
    u_peer.hold_after_commit_header = 1'b1;
    start_out(8, 2, 50);
    for (int w = 0; w < 4000 && commits_out == 0; w++)
      @(posedge clk);
    u_peer.hold_after_commit_header = 1'b0;
    out_commit_cut_ok = 1'b1;
    tx_hold_exempt = 1'b1;
    wait_clk(400);
    u_peer.hold_ready = 1'b0;
    out_busy = 1'b0;
    reg_poll(REG_MIG_STATUS, 16'(6 << 5), 16'h00FF, 40, "MIG_STATUS IDLE with outgoing error 6 (COMMIT cut by its timeout)");
    wait_clk(100);
    tx_hold_exempt = 1'b0;
    if (u_peer.slot_state[50] != 4 || u_peer.commits_dropped != 1)
      fail($sformatf("P5: the cut COMMIT was not dropped by the peer (slot 50 state %0d)", u_peer.slot_state[50]));
    confirm_state(8, 2, ST_RELEASING, 1);

    // Refuse recovery writes while the outgoing engine drains
    be_hold[12] = 1'b1;
    send_capsule(12);
    wait_clk(150);
    start_out(12, 1, 60);
    confirm_state(12, 1, ST_QUIESCED, 1);
    recovery_write(40, ST_FREE, ST_PENDING, 1'b1);
    recovery_write(8, ST_ACTIVE, ST_RELEASING, 1'b1);
    window_range(12, 1, ST_ACTIVE, 1'b1, 1'b0);
    out_busy = 1'b0;
    reg_write(REG_MIG_CTRL, 16'h0002);
    confirm_state(12, 1, ST_ACTIVE, 1);
    be_hold[12] = 1'b0;
    reg_write(REG_MIG_STATUS, 16'hFFF0);

    // Refuse the writes that recovery does not allow
    recovery_write(40, ST_ACTIVE, ST_PENDING, 1'b1);
    recovery_write(8, ST_FROZEN, ST_RELEASING, 1'b1);
    recovery_write(9, ST_PENDING, ST_RELEASING, 1'b1);
    check_errors("refused recovery writes");

    // With both engines idle, return the RELEASING copy to ACTIVE and free the PENDING copies
    $display("cycle %0d: P5 recovery writes", clk_edges);
    recovery_write(8, ST_ACTIVE, ST_ACTIVE, 1'b0);
    recovery_write(9, ST_FREE, ST_FREE, 1'b0);
    recovery_write(40, ST_FREE, ST_FREE, 1'b0);
    recovery_write(41, ST_FREE, ST_FREE, 1'b0);
    u_peer.slot_state[50] = 0;
    u_peer.slot_state[51] = 0;
    check_queue(8);
    check_queue(9);
    check_queue(40);
    check_errors("recovery writes");

    // The recovered queue carries traffic and migrates again
    traffic_mode(20, 90, 90, 90, 4, 40);
    gen_cap_pct = 60;
    gen_db_pct = 20;
    gen_limit = 8;
    traffic_on(8, 1);
    wait_clk(400);
    reg_write(REG_MIG_COMMIT_TIMEOUT, 16'h0100);
    start_out(8, 1, 52);
    wait_out_done(4000);
    traffic_on(0, 8);
    make_records(2, records, commits);
    migrate_in(40, records, commits, 1);
    wait_clk(300);
    gen_on = 1'b0;
    settle("p5");
    check_queue(41);
  endtask

  // RAMP and STOP of the power control end on PWR_TIMEOUT with their status bits
  localparam int PWR_TIMEOUT_UNITS = 2;

  task automatic test_pwr_timeouts();
    logic [191:0] records[$];
    logic [63:0]  commits[$];
    longint       rise;
    longint       fall;
    longint       expire;
    start_fault_run("pwr_timeouts");
    create_range(0, 8, 12, 12, 8'hD6);
    power_down();
    reg_write(REG_PWR_TIMEOUT, 16'(PWR_TIMEOUT_UNITS));
    reg_expect(REG_PWR_TIMEOUT, 16'(PWR_TIMEOUT_UNITS), 16'hFFFF, "PWR_TIMEOUT written");
    expire = 1024 * PWR_TIMEOUT_UNITS;

    // Leave RAMP when the board never raises mig_pwr_good
    $display("cycle %0d: RAMP timeout", clk_edges);
    rail_fault = 1'b1;
    reg_write(REG_PWR_CTRL, 16'h0001);
    for (int w = 0; w < 200 && mig_pwr_en !== 1'b1; w++)
      @(posedge clk);
    rise = clk_edges;
    reg_expect(REG_PWR_STATUS, 16'h0011, 16'h00FF, "PWR_STATUS RAMP, clamped, no timeout yet");
    while (mig_pwr_en === 1'b1 && clk_edges - rise < expire + 200)
      @(posedge clk);
    fall = clk_edges;
    if (fall - rise < expire || fall - rise > expire + 16)
      fail($sformatf("RAMP: rail request held %0d cycles, PWR_TIMEOUT gives %0d", fall - rise, expire));
    $display("RAMP: rail request dropped after %0d cycles", fall - rise);
    reg_expect(REG_PWR_STATUS, 16'h0050, 16'h00FF, "PWR_STATUS OFF with the RAMP timeout bit");

    // Stay off until PWR_CTRL[0] has been written 0
    rail_fault = 1'b0;
    wait_clk(200);
    if (mig_pwr_en !== 1'b0)
      fail("RAMP: the rail was asked for again before PWR_CTRL[0] was written 0");
    reg_write(REG_PWR_STATUS, 16'h0040);
    reg_expect(REG_PWR_STATUS, 16'h0010, 16'h00FF, "PWR_STATUS RAMP timeout bit cleared");
    reg_write(REG_PWR_CTRL, 16'h0000);
    power_up();
    reg_expect(REG_PWR_STATUS, 16'h000C, 16'h00FF, "PWR_STATUS ON without timeout bits");

    // Leave STOP when the receiver's answer cannot leave, and go DOWN with the abort
    $display("cycle %0d: STOP timeout", clk_edges);
    u_peer.hold_ready = 1'b1;
    u_peer.auto_commit = 1'b0;
    make_records(2, records, commits);
    in_expect_reason = 0;
    in_expect_any_nak = 1'b0;
    in_image_complete = 1'b0;
    u_peer.send_image(8'd20, 2, records, 1'b0, 1'b0);
    for (int w = 0; w < 3000 && !peer_tx_valid; w++)
      @(posedge clk);
    wait_clk(50);
    reg_write(REG_PWR_CTRL, 16'h0000);
    rise = clk_edges;
    reg_expect(REG_PWR_STATUS, 16'h000D, 16'h00FF, "PWR_STATUS STOP while the receiver's answer waits");
    tx_hold_exempt = 1'b1;
    while (mig_pwr_en === 1'b1 && clk_edges - rise < expire + 400)
      @(posedge clk);
    fall = clk_edges;
    if (fall - rise < expire || fall - rise > expire + 64)
      fail($sformatf("STOP: rail request dropped %0d cycles after the request was withdrawn, PWR_TIMEOUT gives %0d",
                     fall - rise, expire));
    $display("STOP: rail request dropped %0d cycles after the write", fall - rise);
    reg_poll(REG_PWR_STATUS, 16'h0090, 16'h00FF, 20, "PWR_STATUS OFF with the STOP timeout bit");
    u_peer.hold_ready = 1'b0;
    peer_link_reset = 1'b1;
    wait_clk(2);
    peer_link_reset = 1'b0;
    tx_hold_exempt = 1'b0;
    reg_write(REG_PWR_STATUS, 16'h0080);
    reg_expect(REG_PWR_STATUS, 16'h0010, 16'h00FF, "PWR_STATUS STOP timeout bit cleared");

    // Clear the reserved slots and migrate again
    confirm_state(20, 2, ST_PENDING, 1);
    reg_write(REG_PWR_TIMEOUT, 16'h0100);
    power_up();
    recovery_write(20, ST_FREE, ST_FREE, 1'b0);
    recovery_write(21, ST_FREE, ST_FREE, 1'b0);
    make_records(2, records, commits);
    migrate_in(20, records, commits, 1);
    start_out(0, 2, 30);
    wait_out_done(4000);
    settle("pwr_timeouts");
    check_queue(20);
  endtask

  // Wait until the port has held a beat toward a stalled peer for 32 cycles
  task automatic wait_tx_held(int max_cycles);
    int held;
    held = 0;
    for (int i = 0; i < max_cycles && held < 32; i++) begin
      @(posedge clk);
      held = (peer_tx_valid === 1'b1 && peer_tx_ready === 1'b0) ? held + 1 : 0;
    end
    if (held < 32)
      fail($sformatf("cycle %0d migration: no beat held toward the stalled peer", clk_edges));
  endtask

  // Post an abort at a ring edge of fixed clk phase, so that it reaches the partition a fixed number
  // of clk edges after the returned edge. The write runs on while the caller steers the peer.
  bit abort_written = 1'b0;

  task automatic post_abort(output longint posted);
    real phase;
    forever begin
      @(posedge ring_clk);
      phase = ($realtime - 0.25) / period_ns;
      phase = phase - $floor(phase);
      if (phase >= 0.3 && phase < 0.5)
        break;
    end
    posted = clk_edges;
    abort_written = 1'b0;
    fork
      begin
        reg_write(REG_MIG_CTRL, 16'h0002);
        abort_written = 1'b1;
      end
    join_none
  endtask

  task automatic wait_image_end(int max_cycles);
    longint start;
    start = clk_edges;
    while (!out_image_done && !out_image_cut && clk_edges - start < max_cycles)
      @(posedge clk);
    if (!out_image_done && !out_image_cut)
      fail($sformatf("cycle %0d migration: the IMAGE of queues %0d.. did not end", clk_edges, cfg_base));
  endtask

  // Abort around the IMAGE trailer: MIG_CTRL bit 1 stops the IMAGE until its last beat is queued, and
  // has no effect after
  localparam int ABORT_SWEEP_FIRST = 4;
  localparam int ABORT_SWEEP_LAST = 19;

  task automatic test_abort_window();
    longint posted;
    longint start;
    int     honoured;
    int     ignored;
    start_fault_run("abort_window");
    create_range(0, 16, 12, 12, 8'hA5);
    reg_write(REG_MIG_ACK_TIMEOUT, 16'h0100);

    // Abort while the peer holds the IMAGE after its header
    $display("cycle %0d: abort within the IMAGE", clk_edges);
    u_peer.hold_ready = 1'b1;
    start_out(0, 4, 40);
    out_image_cut_ok = 1'b1;
    wait_tx_held(4000);
    reg_write(REG_MIG_CTRL, 16'h0002);
    u_peer.hold_ready = 1'b0;
    wait_image_end(2000);
    if (!out_image_cut)
      fail($sformatf("cycle %0d migration: IMAGE completed after an abort within it", clk_edges));
    wait_out_error(5, 40);
    wait_clk(100);
    reg_write(REG_MIG_STATUS, 16'hE0E0);

    // Abort while the peer holds the queued trailer: the move completes
    $display("cycle %0d: abort with the IMAGE trailer queued", clk_edges);
    u_peer.hold_before_trailer = 1'b1;
    start_out(4, 4, 44);
    start = clk_edges;
    while (!(u_peer.hold_ready && peer_tx_valid === 1'b1 && peer_tx_last === 1'b1) && clk_edges - start < 4000)
      @(posedge clk);
    if (peer_tx_last !== 1'b1)
      fail($sformatf("cycle %0d migration: IMAGE trailer not held toward the peer", clk_edges));
    wait_clk(8);
    reg_write(REG_MIG_CTRL, 16'h0002);
    wait_clk(20);
    reg_expect(REG_MIG_STATUS, 16'h0003, 16'h00FF, "MIG_STATUS still streaming without error after an abort past the trailer");
    u_peer.hold_before_trailer = 1'b0;
    u_peer.hold_ready = 1'b0;
    wait_out_done(3000);
    confirm_state(4, 4, ST_FREE, 1);

    // Sweep the trailer across the abort, against a peer whose slots are taken, so that every IMAGE
    // ends in NAK (error 3) when the abort came too late and in error 5 with a cut IMAGE when it did not
    $display("cycle %0d: trailer swept across an abort", clk_edges);
    u_peer.slot_state[60] = 1;
    u_peer.slot_state[61] = 1;
    honoured = 0;
    ignored = 0;
    for (int delay = ABORT_SWEEP_FIRST; delay <= ABORT_SWEEP_LAST; delay++) begin
      u_peer.hold_ready = 1'b1;
      start_out(8, 2, 60);
      out_image_cut_ok = 1'b1;
      wait_tx_held(4000);
      post_abort(posted);
      wait_until_edge(posted + longint'(delay));
      u_peer.hold_ready = 1'b0;
      wait_image_end(2000);
      while (!abort_written)
        @(posedge clk);
      if (out_image_cut) begin
        honoured++;
        wait_out_error(5, 40);
        $display("cycle %0d: peer released %0d cycles after the abort was posted, IMAGE cut", clk_edges, delay);
      end else begin
        ignored++;
        start = clk_edges;
        while (!out_naked && clk_edges - start < 2000)
          @(posedge clk);
        wait_out_error(3, 40);
        $display("cycle %0d: peer released %0d cycles after the abort was posted, IMAGE whole", clk_edges, delay);
      end
      start = clk_edges;
      while (!u_peer.idle() && clk_edges - start < 2000)
        @(posedge clk);
      wait_clk(16);
      reg_write(REG_MIG_STATUS, 16'hE0E0);
    end
    if (honoured == 0 || ignored == 0)
      fail($sformatf("abort sweep: %0d aborts honoured and %0d ignored; the sweep must cross the trailer", honoured,
                     ignored));
    u_peer.slot_state[60] = 0;
    u_peer.slot_state[61] = 0;
    settle("abort_window");
    check_queue(0);
    check_queue(8);
    check_queue(9);
  endtask

  // A peer that stops within an IMAGE: the receiver drops it at the COMMIT timeout without an answer,
  // then frames and takes the next IMAGE
  task automatic test_image_stall();
    logic [191:0] records[$];
    logic [63:0]  commits[$];
    longint       start;
    int           replies_before;
    start_fault_run("image_stall");
    reg_write(REG_MIG_COMMIT_TIMEOUT, 16'h0010);
    make_records(3, records, commits);
    $display("cycle %0d: peer stops within an IMAGE", clk_edges);
    replies_before = in_replies;
    u_peer.send_image_part(8'd120, 3, records, 2);
    start = clk_edges;
    while (!u_peer.idle() && clk_edges - start < 1000)
      @(posedge clk);
    rx_msg.delete();
    reg_poll(REG_MIG_STATUS, 16'(3 << 13), 16'hEF00, 40, "MIG_STATUS incoming idle with error 3 (IMAGE stopped within)");
    if (in_replies != replies_before)
      fail($sformatf("cycle %0d migration: answer to an IMAGE that stopped within", clk_edges));
    reg_write(REG_MIG_STATUS, 16'hE000);
    confirm_state(120, 3, ST_FREE, 1);
    migrate_in(120, records, commits, 1);
    settle("image_stall");
    check_queue(120);
    check_queue(122);
  endtask

  // The COMMIT timeout runs from the start of the COMMIT to its ACK: a held COMMIT stream and a held
  // ACK that each fit within it still time out together
  task automatic test_commit_time();
    longint start;
    start_fault_run("commit_time");
    create_range(0, 8, 12, 12, 8'hC7);
    reg_write(REG_MIG_COMMIT_TIMEOUT, 16'h0010);
    reg_write(REG_MIG_ACK_TIMEOUT, 16'h0100);
    $display("cycle %0d: COMMIT stream and its ACK each held for 150 cycles", clk_edges);
    u_peer.hold_after_commit_header = 1'b1;
    u_peer.commit_ack_mode = ACK_HOLD;
    start_out(2, 2, 70);
    start = clk_edges;
    while (!u_peer.hold_ready && clk_edges - start < 4000)
      @(posedge clk);
    u_peer.hold_after_commit_header = 1'b0;
    wait_clk(150);
    u_peer.hold_ready = 1'b0;
    wait_commit_sent(1000);
    start = clk_edges;
    while (u_peer.held_acks.size() == 0 && clk_edges - start < 1000)
      @(posedge clk);
    wait_clk(150);
    out_busy = 1'b0;
    u_peer.release_commit_acks();
    reg_poll(REG_MIG_STATUS, 16'(6 << 5), 16'h00FF, 40, "MIG_STATUS IDLE with outgoing error 6 (COMMIT and ACK together past the timeout)");
    confirm_state(2, 2, ST_RELEASING, 1);
    u_peer.commit_ack_mode = ACK_SEND;
    wait_clk(100);
    reg_write(REG_MIG_STATUS, 16'hE0E0);
    recovery_write(2, ST_FREE, ST_FREE, 1'b0);
    recovery_write(3, ST_FREE, ST_FREE, 1'b0);
    settle("commit_time");
    check_queue(2);
    check_queue(4);
  endtask

  // Start an outgoing migration around the power-up's WAKE state, with every queue of the range FREE
  // The sweep moves the start's write one cycle at a time from RESET into ON. However it lands, the
  // engine must be idle again soon after the port reaches ON. A start in RESET is lost with the
  // partition's reset. A start in WAKE holds its QUIESCE request at the clamped pins until ON, and
  // like any later one fails it with error 1 because the range is FREE.
  localparam int WAKE_SWEEP_FIRST = 10;
  localparam int WAKE_SWEEP_LAST = 50;

  task automatic test_wake_start();
    logic [15:0]  data;
    logic [15:0]  after_abort;
    logic [191:0] records[$];
    logic [63:0]  commits[$];
    int           taken_first;
    int           wake_lead;
    taken_first = -1;

    // Reset the port and leave the rail off
    start_fault_run("wake_start");
    power_down();
    reg_write(REG_MIG_BASE, 16'd0);
    reg_write(REG_MIG_COUNT, 16'd4);
    reg_write(REG_MIG_TARGET, 16'd0);

    for (int lead = WAKE_SWEEP_FIRST; lead <= WAKE_SWEEP_LAST; lead++) begin
      // Request the rail and wait for the board
      reg_write(REG_PWR_CTRL, 16'h0001);
      while (mig_pwr_good !== 1'b1)
        @(posedge clk);

      // Post the start a fixed number of cycles after the rail is good
      wait_clk(lead);
      reg_write(REG_MIG_CTRL, 16'h0001);

      // Check that the engine is idle once the partition is on
      do_reg_poll(REG_PWR_STATUS, 16'h000C, 16'h001F, 60, "PWR_STATUS ON, good, outputs not clamped");
      wait_clk(200);
      reg_read(REG_MIG_STATUS, data);
      $display("cycle %0d: start posted %0d cycles after mig_pwr_good, outgoing state %0d, error %0d", clk_edges, lead,
               data[3:0], data[7:5]);
      if (data[7:5] > 3'd1)
        fail($sformatf("cycle %0d wake: start posted %0d cycles after mig_pwr_good ended with error %0d", clk_edges,
                       lead, data[7:5]));

      // Note the earliest start that the engine took
      if (taken_first < 0 && (data[7:5] != 3'd0 || data[3:0] != 4'd0))
        taken_first = lead;

      // Report an engine that is still busy, and whether an abort ends it
      if (data[3:0] != 4'd0) begin
        reg_write(REG_MIG_CTRL, 16'h0002);
        wait_clk(200);
        reg_read(REG_MIG_STATUS, after_abort);
        fail($sformatf("cycle %0d wake: start posted %0d cycles after mig_pwr_good left the outgoing state at %0d, %s %0d",
                       clk_edges, lead, data[3:0], "and after an abort at", after_abort[3:0]));
      end

      // Switch the rail off again and clear the error that a busy engine's power-down leaves
      power_down();
      reg_write(REG_MIG_STATUS, 16'h00E0);
    end

    // Take an incoming image after a start in WAKE
    // The start goes 4 cycles after the earliest one that the engine took, in the middle of WAKE's 8
    // cycles, so that the ring's phase cannot move it out. Its QUIESCE request must not take the
    // access port's answers meant for the incoming engine.
    if (taken_first < 0) begin
      fail($sformatf("cycle %0d wake: the engine took none of the starts", clk_edges));
      return;
    end
    wake_lead = taken_first + 4;
    reg_write(REG_PWR_CTRL, 16'h0001);
    while (mig_pwr_good !== 1'b1)
      @(posedge clk);
    wait_clk(wake_lead);
    reg_write(REG_MIG_CTRL, 16'h0001);
    do_reg_poll(REG_PWR_STATUS, 16'h000C, 16'h001F, 60, "PWR_STATUS ON, good, outputs not clamped");
    wait_clk(200);
    reg_expect(REG_MIG_STATUS, 16'(1 << 5), 16'h00EF,
               $sformatf("MIG_STATUS outgoing idle with error 1 after a start posted %0d cycles after mig_pwr_good",
                         wake_lead));
    reg_write(REG_MIG_STATUS, 16'h00E0);

    // Migrate two queues in from the peer
    $display("cycle %0d: peer sends two queues after a start posted %0d cycles after mig_pwr_good", clk_edges,
             wake_lead);
    reg_write(REG_MIG_RX_CTRL, 16'h0001);
    make_records(2, records, commits);
    migrate_in(40, records, commits, 1);
    settle("wake_start");
    check_queue(40);
    check_queue(41);
  endtask

  // Every fault run in turn, for the run list
  task automatic test_faults();
    test_p1();
    test_p2();
    test_p3();
    test_s4();
    test_p4();
    test_p5();
    test_pwr_timeouts();
    test_abort_window();
    test_image_stall();
    test_commit_time();
    test_wake_start();
  endtask

  // ---------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------

  initial begin
    #0.01;
    $display("lmp_port_tb: test %s, seed %0d", test_name, seed);
    case (test_name)
      "workload":  test_workload();
      "snapshot":  test_snapshot();
      "one_queue": test_one_queue();
      "full":      test_full();
      "stray":     test_stray();
      "migfail":   test_migfail();
      "power":     test_power();
      "resets":    test_resets();
      "review":    test_review();
      "random":    test_random_passes();
      "cq_full":   test_cq_full();
      "p1":        test_p1();
      "p2":        test_p2();
      "p3":        test_p3();
      "s4":        test_s4();
      "p4":        test_p4();
      "p5":        test_p5();
      "pwr_timeouts": test_pwr_timeouts();
      "abort_window": test_abort_window();
      "image_stall": test_image_stall();
      "commit_time": test_commit_time();
      "faults":    test_faults();
      "wake_start": test_wake_start();
      default:     fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
