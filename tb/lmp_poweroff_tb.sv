// Power-off testbench of the port
`timescale 1ns/1ps

module lmp_poweroff_tb;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_PWR_CTRL = 8'h01;
  localparam logic [7:0] REG_PWR_STATUS = 8'h02;
  localparam logic [7:0] REG_ERR_STATUS = 8'h05;
  localparam logic [7:0] REG_STRAY_COUNT = 8'h06;
  localparam logic [7:0] REG_MIG_CTRL = 8'h10;
  localparam logic [7:0] REG_MIG_BASE = 8'h11;
  localparam logic [7:0] REG_MIG_COUNT = 8'h12;
  localparam logic [7:0] REG_MIG_TARGET = 8'h13;
  localparam logic [7:0] REG_MIG_STATUS = 8'h14;
  localparam logic [7:0] REG_MIG_RX_CTRL = 8'h18;
  localparam logic [7:0] REG_MIG_IMAGE = 8'h19;
  localparam logic [7:0] REG_Q_SEL = 8'h20;
  localparam logic [7:0] REG_Q_STATE = 8'h21;
  localparam logic [7:0] REG_Q_CFG = 8'h22;
  localparam logic [7:0] REG_Q_IRQ = 8'h23;

  localparam integer ST_FREE = 0;
  localparam integer ST_ACTIVE = 1;
  localparam integer ST_QUIESCED = 2;

  localparam logic [15:0] START_CODE = 16'h4C4D;
  localparam logic [7:0] MSG_IMAGE = 8'd1;
  localparam logic [7:0] MSG_ACK = 8'd2;
  localparam logic [7:0] MSG_NAK = 8'd3;
  localparam logic [7:0] MSG_COMMIT = 8'd4;

  // Sixteen queues of 4,096 entries, so no pointer wraps in a run
  localparam integer QUEUES = 16;
  localparam integer SIZE_LOG2 = 12;
  localparam integer IN_FLIGHT = 6;
  localparam integer CAPSULES = 8192;
  localparam integer DEPTH = 256;
  localparam integer ERROR_LIMIT = 30;

  // a FREE queue whose capsule fills the reject path with known data
  localparam integer FREE_QUEUE = 200;

  // ranges of the aborted and the full migration, and the peer's slots
  localparam integer ABORT_BASE = 8;
  localparam integer ABORT_COUNT = 4;
  localparam integer MOVE_BASE = 8;
  localparam integer MOVE_COUNT = 8;
  localparam integer TARGET_SLOT = 40;

  // ---------------------------------------------------------------------
  // Clocks, ports and design
  // ---------------------------------------------------------------------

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

  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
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
  logic         be_cq_valid = 1'b0;
  logic         be_cq_ready;
  logic [127:0] be_cq_data = '0;
  logic         peer_tx_valid;
  logic         peer_tx_ready = 1'b0;
  logic [127:0] peer_tx_data;
  logic         peer_tx_last;
  logic         peer_rx_valid = 1'b0;
  logic         peer_rx_ready;
  logic [127:0] peer_rx_data = '0;
  logic         peer_rx_last = 1'b0;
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
    .fab_sq_valid    (fab_sq_valid),
    .fab_sq_ready    (fab_sq_ready),
    .fab_sq_data     (fab_sq_data),
    .fab_sq_last     (fab_sq_last),
    .fab_sq_qid      (fab_sq_qid),
    .fab_cq_valid    (fab_cq_valid),
    .fab_cq_ready    (fab_cq_ready),
    .fab_cq_data     (fab_cq_data),
    .fab_cq_irq      (fab_cq_irq),
    .fab_cq_irq_only (fab_cq_irq_only),
    .fab_cq_vector   (fab_cq_vector),
    .fab_db_valid    (fab_db_valid),
    .fab_db_ready    (fab_db_ready),
    .fab_db_data     (fab_db_data),
    .fab_rej_valid   (fab_rej_valid),
    .fab_rej_ready   (fab_rej_ready),
    .fab_rej_kind    (fab_rej_kind),
    .fab_rej_qid     (fab_rej_qid),
    .fab_rej_data    (fab_rej_data),
    .be_sq_valid     (be_sq_valid),
    .be_sq_ready     (be_sq_ready),
    .be_sq_data      (be_sq_data),
    .be_sq_last      (be_sq_last),
    .be_sq_qid       (be_sq_qid),
    .be_cq_valid     (be_cq_valid),
    .be_cq_ready     (be_cq_ready),
    .be_cq_data      (be_cq_data),
    .peer_tx_valid   (peer_tx_valid),
    .peer_tx_ready   (peer_tx_ready),
    .peer_tx_data    (peer_tx_data),
    .peer_tx_last    (peer_tx_last),
    .peer_rx_valid   (peer_rx_valid),
    .peer_rx_ready   (peer_rx_ready),
    .peer_rx_data    (peer_rx_data),
    .peer_rx_last    (peer_rx_last),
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

  // ---------------------------------------------------------------------
  // Errors and random numbers
  // ---------------------------------------------------------------------

  integer errors = 0;

  function automatic void error(input string text);
    errors = errors + 1;
    if (errors <= ERROR_LIMIT)
      $display("ERROR: cycle %0d %s", cycle, text);
  endfunction

  logic [31:0] rng = 32'h2545F491;

  function automatic logic [31:0] rnd();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic bit chance(input integer percent);
    return (rnd() % 100) < percent;
  endfunction

  function automatic logic [255:0] rnd256();
    return {rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd()};
  endfunction

  // ---------------------------------------------------------------------
  // Board and switched rail
  // ---------------------------------------------------------------------

  // The rail is up while it is requested and reported good. A lost rail drops
  // power-good with the request still raised, and the rail itself collapses
  // +rail_lead cycles later.
  bit     rail_fault = 1'b0;
  integer rail_count = 0;
  integer rail_lead = 0;
  integer good_low = 0;
  logic   rail_up;
  logic   watching;

  initial
    void'($value$plusargs("rail_lead=%d", rail_lead));

  always @(posedge clk) begin
    if (rail_fault) begin
      mig_pwr_good <= 1'b0;
      rail_count = 0;
    end else if (mig_pwr_en === 1'b1 && !mig_pwr_good) begin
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

  always @(posedge clk)
    good_low <= mig_pwr_good ? 0 : good_low + 1;

  assign rail_up = (mig_pwr_en === 1'b1) && (mig_pwr_good === 1'b1 || (rail_fault && good_low < rail_lead));

  lmp_mig_rail u_rail (
    .clk     (clk),
    .rail_up (rail_up),
    .armed   (watching)
  );

  // ---------------------------------------------------------------------
  // Queue model
  // ---------------------------------------------------------------------

  integer      issued[0:255];
  integer      forwarded[0:255];
  integer      returned[0:255];
  integer      completed[0:255];
  integer      rejected[0:255];
  integer      last_head[0:255];
  logic [11:0] sq_tail_model[0:255];
  logic [11:0] cq_head_model[0:255];
  logic [15:0] host_cid[0:255];
  bit          reject_allowed[0:255];

  // capsules by serial, which bits 63:32 of the first beat carry
  logic [255:0] capsule_beat0[0:CAPSULES-1];
  logic [255:0] capsule_beat1[0:CAPSULES-1];
  logic [7:0]   capsule_queue[0:CAPSULES-1];
  integer       capsule_head[0:CAPSULES-1];
  integer       serial_next = 1;

  // commands in flight at the back end, by tracker tag
  bit           tag_busy[0:1023];
  integer       tag_serial[0:1023];

  // host completions owed, per queue in back-end order: the entry with the
  // lowest allowed SQ head in bits 79:64
  logic [127:0] owed[0:QUEUES-1][0:DEPTH-1];
  integer       owed_head[0:QUEUES-1];
  integer       owed_tail[0:QUEUES-1];

  initial begin
    for (int q = 0; q < 256; q++) begin
      issued[q] = 0;
      forwarded[q] = 0;
      returned[q] = 0;
      completed[q] = 0;
      rejected[q] = 0;
      last_head[q] = 0;
      sq_tail_model[q] = '0;
      cq_head_model[q] = '0;
      host_cid[q] = 16'(q * 997);
      reject_allowed[q] = 1'b0;
    end
    for (int t = 0; t < 1024; t++) begin
      tag_busy[t] = 1'b0;
      tag_serial[t] = 0;
    end
    for (int q = 0; q < QUEUES; q++) begin
      owed_head[q] = 0;
      owed_tail[q] = 0;
    end
  end

  function automatic logic [7:0] binding(input integer q);
    return 8'h80 + 8'(q);
  endfunction

  function automatic logic [7:0] vector_of(input integer q);
    return 8'h40 + 8'(q);
  endfunction

  function automatic integer open_commands(input integer q);
    return issued[q] - completed[q] - rejected[q];
  endfunction

  // ---------------------------------------------------------------------
  // Fabric engine: capsules and doorbells, completions and rejects
  // ---------------------------------------------------------------------

  logic [519:0] sq_fifo[$];
  logic [63:0]  db_fifo[$];
  bit           sq_second = 1'b0;
  bit           gen_on = 1'b0;
  logic [255:0] traffic = '0;

  function automatic void send_capsule(input integer q);
    logic [255:0] beat0;
    logic [255:0] beat1;
    beat0 = rnd256();
    beat1 = rnd256();
    beat0[31:16] = host_cid[q];
    beat0[63:32] = serial_next;
    capsule_beat0[serial_next] = beat0;
    capsule_beat1[serial_next] = beat1;
    capsule_queue[serial_next] = 8'(q);
    serial_next = serial_next + 1;
    host_cid[q] = host_cid[q] + 16'd1;
    issued[q] = issued[q] + 1;
    sq_fifo.push_back({8'(q), beat1, beat0});
  endfunction

  function automatic void send_doorbell(input integer q, input bit cq_head, input logic [11:0] value);
    logic [31:0] reserved;
    reserved = rnd();
    db_fifo.push_back({reserved[30:0], 8'h00, cq_head, 8'(q), 4'h0, value});
  endfunction

  // Offer capsule beats, holding each until taken
  always @(posedge clk) begin
    logic [519:0] capsule;
    if (fab_sq_valid && fab_sq_ready) begin
      if (fab_sq_last) begin
        capsule = sq_fifo.pop_front();
        sq_second = 1'b0;
      end else begin
        sq_second = 1'b1;
      end
    end
    if (fab_sq_valid && !fab_sq_ready) begin
      fab_sq_valid <= 1'b1;
    end else if (sq_fifo.size() > 0 && chance(85)) begin
      capsule = sq_fifo[0];
      fab_sq_valid <= 1'b1;
      fab_sq_data <= sq_second ? capsule[511:256] : capsule[255:0];
      fab_sq_last <= sq_second;
      fab_sq_qid <= capsule[519:512];
    end else begin
      fab_sq_valid <= 1'b0;
    end
  end

  // Offer doorbells; an accepted doorbell moves the model's pointer
  always @(posedge clk) begin
    logic [63:0] doorbell;
    if (fab_db_valid && fab_db_ready) begin
      if (fab_db_data[24])
        cq_head_model[fab_db_data[23:16]] = fab_db_data[11:0];
      else
        sq_tail_model[fab_db_data[23:16]] = fab_db_data[11:0];
      doorbell = db_fifo.pop_front();
    end
    if (fab_db_valid && !fab_db_ready) begin
      fab_db_valid <= 1'b1;
    end else if (db_fifo.size() > 0 && chance(80)) begin
      fab_db_valid <= 1'b1;
      fab_db_data <= db_fifo[0];
    end else begin
      fab_db_valid <= 1'b0;
    end
  end

  // Generate traffic on the selected queues
  always @(posedge clk) begin
    integer q;
    if (gen_on) begin
      q = rnd() % QUEUES;
      if (traffic[q] && sq_fifo.size() < 3 && open_commands(q) < IN_FLIGHT && chance(70))
        send_capsule(q);
      q = rnd() % QUEUES;
      if (traffic[q] && db_fifo.size() < 2 && chance(8)) begin
        if (chance(50))
          send_doorbell(q, 1'b0, 12'(issued[q]));
        else
          send_doorbell(q, 1'b1, 12'(completed[q]));
      end
    end
  end

  always @(posedge clk) begin
    fab_cq_ready <= chance(85);
    fab_rej_ready <= chance(90);
  end

  // Check each completion against the back end's, in order per queue
  function automatic void on_host_completion(input logic [127:0] data, input logic irq, input logic irq_only,
                                             input logic [7:0] vector);
    integer q;
    logic [127:0] expected;
    if (^{data, irq, irq_only, vector} === 1'bx) begin
      error($sformatf("fab_cq: unknown bits in a completion, data %h irq %b %b vector %h", data, irq, irq_only,
                      vector));
      return;
    end
    if (irq_only) begin
      error("fab_cq: interrupt-only beat, but no queue is masked");
      return;
    end
    q = integer'(data[95:80]);
    if (q >= QUEUES || owed_head[q] == owed_tail[q]) begin
      error($sformatf("fab_cq: completion for queue %0d, which is owed none, data %h", q, data));
      return;
    end
    expected = owed[q][owed_head[q] % DEPTH];
    owed_head[q] = owed_head[q] + 1;
    if (data[63:0] !== expected[63:0] || data[127:112] !== expected[127:112] ||
        data[111:96] !== expected[111:96])
      error($sformatf("fab_cq: queue %0d entry %h, expected %h outside the SQ head", q, data, expected));
    if (integer'(data[79:64]) < integer'(expected[79:64]) || integer'(data[79:64]) < last_head[q] ||
        integer'(data[79:64]) > forwarded[q])
      error($sformatf("fab_cq: queue %0d SQ head %0d, expected %0d to %0d", q, data[79:64],
                      expected[79:64] > last_head[q] ? expected[79:64] : last_head[q], forwarded[q]));
    last_head[q] = integer'(data[79:64]);
    if (irq !== 1'b1 || vector !== vector_of(q))
      error($sformatf("fab_cq: queue %0d interrupt %b vector %h, expected 1 and %h", q, irq, vector, vector_of(q)));
    completed[q] = completed[q] + 1;
  endfunction

  // A capsule is rejected only where the test allows it
  function automatic void on_reject(input logic kind, input logic [7:0] qid, input logic [63:0] data);
    integer serial;
    if (^{kind, qid, data} === 1'bx) begin
      error($sformatf("fab_rej: unknown bits, kind %b queue %h data %h", kind, qid, data));
      return;
    end
    if (!reject_allowed[qid]) begin
      error($sformatf("fab_rej: %s for queue %0d rejected, data %h", kind ? "doorbell" : "capsule", qid, data));
      return;
    end
    if (!kind) begin
      serial = integer'(data[63:32]);
      if (serial <= 0 || serial >= serial_next || capsule_queue[serial] != qid)
        error($sformatf("fab_rej: capsule for queue %0d with unknown serial %0d", qid, serial));
      else if (data !== capsule_beat0[serial][63:0])
        error($sformatf("fab_rej: capsule data %h, sent %h", data, capsule_beat0[serial][63:0]));
      else
        rejected[qid] = rejected[qid] + 1;
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n && fab_cq_valid === 1'b1 && fab_cq_ready)
      on_host_completion(fab_cq_data, fab_cq_irq, fab_cq_irq_only, fab_cq_vector);
    if (rst_n && fab_rej_valid === 1'b1 && fab_rej_ready)
      on_reject(fab_rej_kind, fab_rej_qid, fab_rej_data);
  end

  // ---------------------------------------------------------------------
  // Back end: completions out of order after a random delay
  // ---------------------------------------------------------------------

  // pool entries: {due cycle, completion}
  logic [159:0] be_pool[$];
  bit           be_second = 1'b0;
  logic [255:0] be_beat0 = '0;
  logic [7:0]   be_qid0 = '0;
  bit           be_presenting = 1'b0;
  logic [127:0] be_current = '0;
  integer       hold_queue = -1;

  function automatic void on_be_capsule(input logic [255:0] beat0, input logic [255:0] beat1, input logic [7:0] qid0,
                                        input logic [7:0] qid1);
    integer serial;
    integer q;
    integer tag;
    logic [255:0] sent;
    logic [127:0] completion;
    serial = integer'(beat0[63:32]);
    if (^{beat0, beat1, qid0, qid1} === 1'bx) begin
      error($sformatf("be_sq: unknown bits in a capsule, first beat %h", beat0));
      return;
    end
    if (serial <= 0 || serial >= serial_next) begin
      error($sformatf("be_sq: capsule with unknown serial %0d", serial));
      return;
    end
    q = integer'(capsule_queue[serial]);
    sent = capsule_beat0[serial];
    if ({beat0[255:32], beat0[15:0]} !== {sent[255:32], sent[15:0]} || beat1 !== capsule_beat1[serial])
      error($sformatf("be_sq: capsule %0d of queue %0d changed beyond its CID", serial, q));
    if (qid0 !== binding(q) || qid1 !== binding(q))
      error($sformatf("be_sq: capsule %0d of queue %0d on back-end queue %h %h, expected %h", serial, q, qid0, qid1,
                      binding(q)));
    tag = integer'(beat0[25:16]);
    if (tag_busy[tag])
      error($sformatf("be_sq: tag %0d given out twice", tag));
    tag_busy[tag] = 1'b1;
    tag_serial[tag] = serial;
    forwarded[q] = forwarded[q] + 1;
    capsule_head[serial] = forwarded[q] % (1 << SIZE_LOG2);
    completion = {rnd(), rnd(), rnd(), rnd()};
    completion[112] = 1'b0;
    completion[111:96] = beat0[31:16];
    be_pool.push_back({32'(cycle + 4 + rnd() % 40), completion});
  endfunction

  // Queue the host entry that a back-end completion owes
  function automatic void on_be_completion(input logic [127:0] data);
    integer tag;
    integer serial;
    integer q;
    logic [127:0] entry;
    tag = integer'(data[105:96]);
    if (!tag_busy[tag]) begin
      error($sformatf("be_cq: bench sent a completion for idle tag %0d", tag));
      return;
    end
    tag_busy[tag] = 1'b0;
    serial = tag_serial[tag];
    q = integer'(capsule_queue[serial]);
    entry = data;
    entry[79:64] = 16'(capsule_head[serial]);
    entry[95:80] = 16'(q);
    entry[111:96] = capsule_beat0[serial][31:16];
    entry[112] = 1'b1 ^ 1'((returned[q] >> SIZE_LOG2) & 1);
    owed[q][owed_tail[q] % DEPTH] = entry;
    owed_tail[q] = owed_tail[q] + 1;
    returned[q] = returned[q] + 1;
  endfunction

  always @(posedge clk) begin
    integer candidates[$];
    integer pick;
    integer q;
    logic [159:0] entry;
    be_sq_ready <= chance(80);
    if (rst_n && be_sq_valid === 1'b1 && be_sq_ready) begin
      if (be_sq_last !== 1'(be_second))
        error($sformatf("be_sq: last is %b on beat %0d of a capsule", be_sq_last, be_second));
      if (!be_second) begin
        be_beat0 = be_sq_data;
        be_qid0 = be_sq_qid;
        be_second = 1'b1;
      end else begin
        be_second = 1'b0;
        on_be_capsule(be_beat0, be_sq_data, be_qid0, be_sq_qid);
      end
    end
    if (be_cq_valid && be_cq_ready === 1'b1) begin
      be_presenting = 1'b0;
      on_be_completion(be_cq_data);
    end
    if (!be_presenting && chance(75)) begin
      candidates.delete();
      for (int i = 0; i < be_pool.size(); i++) begin
        entry = be_pool[i];
        q = integer'(capsule_queue[tag_serial[entry[105:96]]]);
        if (integer'(entry[159:128]) <= cycle && q != hold_queue)
          candidates.push_back(i);
      end
      if (candidates.size() > 0) begin
        pick = candidates[rnd() % candidates.size()];
        entry = be_pool[pick];
        be_current = entry[127:0];
        be_pool.delete(pick);
        be_presenting = 1'b1;
      end
    end
    be_cq_valid <= be_presenting;
    be_cq_data <= be_current;
  end

  // ---------------------------------------------------------------------
  // Peer port: checks IMAGE and COMMIT, answers ACK
  // ---------------------------------------------------------------------

  logic [127:0] peer_beats[$];
  logic [128:0] peer_replies[$];
  integer       reply_due = 0;
  integer       images_taken = 0;
  integer       commits_taken = 0;
  integer       expect_base = -1;
  integer       expect_count = 0;
  integer       expect_slot = 0;
  logic [7:0]   expect_image = 8'd1;
  bit           peer_acked = 1'b0;

  // image that the peer sends back, and the answers it gets
  logic [7:0]   back_image = 8'h90;
  integer       back_base = 0;
  integer       back_count = 0;
  bit           back_waiting = 1'b0;
  bit           back_committed = 1'b0;
  integer       back_acks = 0;
  integer       commit_acks = 0;

  // message being built toward the port
  logic [127:0] back_beats[$];

  function automatic logic [31:0] back_crc();
    logic [31:0] crc;
    logic [127:0] beat;
    logic feedback;
    crc = 32'hFFFFFFFF;
    for (int b = 0; b < back_beats.size(); b++) begin
      beat = back_beats[b];
      for (int i = 0; i < 128; i++) begin
        feedback = crc[0] ^ beat[i];
        crc = crc >> 1;
        if (feedback)
          crc = crc ^ 32'hEDB88320;
      end
    end
    return ~crc;
  endfunction

  // Queue a message toward the port, with its CRC trailer
  function automatic void send_message();
    logic [31:0] crc;
    crc = back_crc();
    back_beats.push_back({96'd0, crc});
    for (int i = 0; i < back_beats.size(); i++)
      peer_replies.push_back({i == back_beats.size() - 1, back_beats[i]});
    back_beats.delete();
  endfunction

  // Send the model's records of a range back to the port's slots of the same numbers
  function automatic void send_image_back(input integer base, input integer count);
    logic [191:0] even;
    logic [191:0] odd;
    back_image = back_image + 8'd1;
    back_base = base;
    back_count = count;
    back_waiting = 1'b1;
    back_committed = 1'b0;
    back_beats.push_back({START_CODE, MSG_IMAGE, back_image, 8'(base), 9'(count), 79'd0});
    for (int i = 0; i < count; i += 2) begin
      even = expected_record(base + i);
      back_beats.push_back(even[127:0]);
      if (i + 1 < count) begin
        odd = expected_record(base + i + 1);
        back_beats.push_back(odd[127:0]);
        back_beats.push_back({odd[191:128], even[191:128]});
      end else begin
        back_beats.push_back({64'd0, even[191:128]});
      end
    end
    send_message();
    reply_due = cycle;
  endfunction

  function automatic void send_commit_back();
    logic [127:0] beat;
    logic [63:0] record;
    back_beats.push_back({START_CODE, MSG_COMMIT, back_image, 8'(back_base), 9'(back_count), 79'd0});
    for (int i = 0; i < back_count; i += 2) begin
      beat = '0;
      for (int k = 0; k < 2 && i + k < back_count; k++) begin
        record = {30'd0, 2'b00, vector_of(back_base + i + k), cq_head_model[back_base + i + k],
                  sq_tail_model[back_base + i + k]};
        if (k == 0)
          beat[63:0] = record;
        else
          beat[127:64] = record;
      end
      back_beats.push_back(beat);
    end
    send_message();
    back_committed = 1'b1;
  endfunction

  // Take the port's answer to the image sent back: ACK of the IMAGE, then the ACK of the COMMIT
  // that the fixed protocol adds
  function automatic void take_answer(input logic [127:0] header);
    if (header[127:112] !== START_CODE || header[103:96] !== back_image || header[95:88] !== 8'(back_base) ||
        header[87:79] !== 9'(back_count)) begin
      error($sformatf("peer: answer %h matches no image sent to the port", header));
      return;
    end
    if (header[111:104] == MSG_NAK) begin
      error($sformatf("peer: the port answered NAK, reason %0d, to the image of queues %0d to %0d", header[78:76],
                      back_base, back_base + back_count - 1));
      back_waiting = 1'b0;
    end else if (back_waiting && !back_committed) begin
      back_acks = back_acks + 1;
      send_commit_back();
      reply_due = cycle + 4;
    end else if (back_committed) begin
      commit_acks = commit_acks + 1;
      back_waiting = 1'b0;
    end else begin
      error($sformatf("peer: ACK %h while no image waits", header));
    end
  endfunction

  function automatic logic [31:0] message_crc(input integer beats);
    logic [31:0] crc;
    logic [127:0] beat;
    logic feedback;
    crc = 32'hFFFFFFFF;
    for (int b = 0; b < beats; b++) begin
      beat = peer_beats[b];
      for (int i = 0; i < 128; i++) begin
        feedback = crc[0] ^ beat[i];
        crc = crc >> 1;
        if (feedback)
          crc = crc ^ 32'hEDB88320;
      end
    end
    return ~crc;
  endfunction

  function automatic logic [191:0] expected_record(input integer q);
    logic [63:0] word_s;
    logic [63:0] word_c;
    logic [63:0] interrupt;
    word_s = '0;
    word_s[11:0] = sq_tail_model[q];
    word_s[23:12] = 12'(forwarded[q]);
    word_s[27:24] = 4'(SIZE_LOG2);
    word_s[35:28] = binding(q);
    word_s[51:36] = 16'(forwarded[q]);
    word_c = '0;
    word_c[11:0] = 12'(completed[q]);
    word_c[23:12] = cq_head_model[q];
    word_c[24] = 1'b1 ^ 1'((completed[q] >> SIZE_LOG2) & 1);
    word_c[28:25] = 4'(SIZE_LOG2);
    word_c[44:29] = 16'(completed[q]);
    word_c[56:45] = 12'(last_head[q]);
    interrupt = {56'd0, vector_of(q)};
    return {interrupt, word_c, word_s};
  endfunction

  function automatic void check_header(input logic [127:0] header, input logic [7:0] kind);
    if (header[127:112] !== START_CODE || header[111:104] !== kind || header[103:96] !== expect_image ||
        header[95:88] !== 8'(expect_slot) || header[87:79] !== 9'(expect_count) || header[78:0] !== '0)
      error($sformatf("peer: header %h, expected type %0d image %0d slot %0d count %0d", header, kind, expect_image,
                      expect_slot, expect_count));
  endfunction

  function automatic void take_image();
    integer length;
    integer q;
    logic [127:0] context_beat;
    logic [127:0] interrupt_beat;
    logic [191:0] record;
    images_taken = images_taken + 1;
    if (expect_base < 0) begin
      error($sformatf("peer: IMAGE while no migration runs, header %h", peer_beats[0]));
      return;
    end
    check_header(peer_beats[0], MSG_IMAGE);
    length = 2 + (3 * expect_count + 1) / 2;
    if (peer_beats.size() != length) begin
      error($sformatf("peer: IMAGE of %0d beats, expected %0d", peer_beats.size(), length));
      return;
    end
    if (peer_beats[length - 1] !== {96'd0, message_crc(length - 1)})
      error($sformatf("peer: IMAGE trailer %h, CRC %h", peer_beats[length - 1], message_crc(length - 1)));
    for (int i = 0; i < expect_count; i++) begin
      q = expect_base + i;
      context_beat = peer_beats[1 + (i / 2) * 3 + (i % 2)];
      interrupt_beat = peer_beats[1 + (i / 2) * 3 + ((i / 2) * 2 + 1 < expect_count ? 2 : 1)];
      record = {i % 2 ? interrupt_beat[127:64] : interrupt_beat[63:0], context_beat};
      if (record !== expected_record(q))
        error($sformatf("peer: IMAGE record of queue %0d is %h, expected %h", q, record, expected_record(q)));
    end
    peer_replies.push_back({1'b1, START_CODE, MSG_ACK, expect_image, 8'(expect_slot), 9'(expect_count), 79'd0});
    reply_due = cycle + 10 + rnd() % 20;
    peer_acked = 1'b1;
  endfunction

  function automatic void take_commit();
    integer length;
    integer q;
    logic [63:0] record;
    logic [63:0] expected;
    logic [127:0] beat;
    commits_taken = commits_taken + 1;
    if (!peer_acked) begin
      error($sformatf("peer: COMMIT before any ACK, header %h", peer_beats[0]));
      return;
    end
    check_header(peer_beats[0], MSG_COMMIT);
    length = 2 + (expect_count + 1) / 2;
    if (peer_beats.size() != length) begin
      error($sformatf("peer: COMMIT of %0d beats, expected %0d", peer_beats.size(), length));
      return;
    end
    if (peer_beats[length - 1] !== {96'd0, message_crc(length - 1)})
      error($sformatf("peer: COMMIT trailer %h, CRC %h", peer_beats[length - 1], message_crc(length - 1)));
    for (int i = 0; i < expect_count; i++) begin
      q = expect_base + i;
      beat = peer_beats[1 + i / 2];
      record = i % 2 ? beat[127:64] : beat[63:0];
      expected = {30'd0, 2'b00, vector_of(q), cq_head_model[q], sq_tail_model[q]};
      if (record !== expected)
        error($sformatf("peer: COMMIT record of queue %0d is %h, expected %h", q, record, expected));
    end
    beat = peer_beats[length - 2];
    if (expect_count % 2 == 1 && beat[127:64] !== 64'd0)
      error("peer: COMMIT upper half after the odd last queue is not 0");

    // Acknowledge the applied COMMIT with its image number, which the sender
    // waits for before it frees the range
    peer_replies.push_back({1'b1, START_CODE, MSG_ACK, expect_image, 8'(expect_slot), 9'(expect_count), 79'd0});
    reply_due = cycle + 10 + rnd() % 20;
  endfunction

  always @(posedge clk)
    peer_tx_ready <= chance(85);

  always @(posedge clk) begin
    logic [127:0] header;
    logic [128:0] next_beat;
    if (rst_n && peer_tx_valid === 1'b1 && peer_tx_ready) begin
      peer_beats.push_back(peer_tx_data);
      if (peer_tx_last) begin
        header = peer_beats[0];
        if (header[111:104] == MSG_IMAGE)
          take_image();
        else if (header[111:104] == MSG_COMMIT)
          take_commit();
        else if ((header[111:104] == MSG_ACK || header[111:104] == MSG_NAK) && peer_beats.size() == 1)
          take_answer(header);
        else
          error($sformatf("peer: message with header %h", header));
        peer_beats.delete();
      end
    end
    if (peer_rx_valid && peer_rx_ready === 1'b1)
      void'(peer_replies.pop_front());
    if (peer_rx_valid && peer_rx_ready !== 1'b1) begin
      peer_rx_valid <= 1'b1;
    end else if (peer_replies.size() > 0 && cycle >= reply_due) begin
      next_beat = peer_replies[0];
      peer_rx_valid <= 1'b1;
      peer_rx_data <= next_beat[127:0];
      peer_rx_last <= next_beat[128];
    end else begin
      peer_rx_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------
  // Unknowns at the ports
  // ---------------------------------------------------------------------

  // outputs of the port, with each one's name and width from the least significant end
  wire [960:0] port_outputs = {scan_out, mig_pwr_en, fab_sq_ready, fab_cq_valid, fab_cq_data, fab_cq_irq,
                               fab_cq_irq_only, fab_cq_vector, fab_db_ready, fab_rej_valid, fab_rej_kind,
                               fab_rej_qid, fab_rej_data, be_sq_valid, be_sq_data, be_sq_last, be_sq_qid,
                               be_cq_ready, peer_tx_valid, peer_tx_data, peer_tx_last, peer_rx_ready,
                               ring_out_data, ring_out_frame};
  wire [9:0]   port_controls = {mig_pwr_en, fab_sq_ready, fab_cq_valid, fab_db_ready, fab_rej_valid, be_sq_valid,
                                be_cq_ready, peer_tx_valid, peer_rx_ready, ring_out_frame};
  // Name an output bit by its index in port_outputs
  function automatic string output_bit(input integer index);
    string  name;
    string  found;
    integer width;
    integer base;
    base = 0;
    found = "unnamed";
    for (int k = 0; k < 24; k++) begin
      case (k)
        0:  begin name = "ring_out_frame";  width = 1;   end
        1:  begin name = "ring_out_data";   width = 16;  end
        2:  begin name = "peer_rx_ready";   width = 1;   end
        3:  begin name = "peer_tx_last";    width = 1;   end
        4:  begin name = "peer_tx_data";    width = 128; end
        5:  begin name = "peer_tx_valid";   width = 1;   end
        6:  begin name = "be_cq_ready";     width = 1;   end
        7:  begin name = "be_sq_qid";       width = 8;   end
        8:  begin name = "be_sq_last";      width = 1;   end
        9:  begin name = "be_sq_data";      width = 256; end
        10: begin name = "be_sq_valid";     width = 1;   end
        11: begin name = "fab_rej_data";    width = 64;  end
        12: begin name = "fab_rej_qid";     width = 8;   end
        13: begin name = "fab_rej_kind";    width = 1;   end
        14: begin name = "fab_rej_valid";   width = 1;   end
        15: begin name = "fab_db_ready";    width = 1;   end
        16: begin name = "fab_cq_vector";   width = 8;   end
        17: begin name = "fab_cq_irq_only"; width = 1;   end
        18: begin name = "fab_cq_irq";      width = 1;   end
        19: begin name = "fab_cq_data";     width = 128; end
        20: begin name = "fab_cq_valid";    width = 1;   end
        21: begin name = "fab_sq_ready";    width = 1;   end
        22: begin name = "mig_pwr_en";      width = 1;   end
        default: begin name = "scan_out";   width = 8;   end
      endcase
      if (index >= base && index < base + width && width == 1)
        found = name;
      else if (index >= base && index < base + width)
        found = $sformatf("%s[%0d]", name, index - base);
      base = base + width;
    end
    return found;
  endfunction

  bit           controls_checked = 1'b0;
  logic [960:0] last_outputs = '0;
  integer       output_events = 0;
  integer       outputs_unknown_at_arming = 0;
  bit           was_watching = 1'b0;
  integer       partition_seen_held = 0;
  integer       partition_seen_clamped = 0;

  always @(posedge clk) begin
    // Keep every valid, ready and request known once out of reset
    if (controls_checked && ^port_controls === 1'bx)
      error($sformatf("port: a valid, ready or request output is unknown: %b", port_controls));

    // Report each port output bit that turns unknown or known while the partition is off
    if (watching && !was_watching) begin
      outputs_unknown_at_arming = 0;
      for (int i = 0; i < 961; i++)
        if (port_outputs[i] === 1'bx)
          outputs_unknown_at_arming = outputs_unknown_at_arming + 1;
    end else if (watching) begin
      for (int i = 0; i < 961; i++)
        if ((last_outputs[i] === 1'bx) != (port_outputs[i] === 1'bx)) begin
          output_events = output_events + 1;
          if (port_outputs[i] === 1'bx)
            $display("XEVENT %0t output %s unknown", $time, output_bit(i));
          else
            $display("XEVENT %0t output %s known", $time, output_bit(i));
        end
    end
    last_outputs = port_outputs;
    was_watching = watching;

    // See the partition's outputs held and the clamps closed while the rail is down
    if (watching && !rail_up) begin
      if ({dut.u_mig.scan_out, dut.u_mig.mctx_req_valid, dut.u_mig.mctx_req_op, dut.u_mig.mctx_req_qid,
           dut.u_mig.mctx_req_count, dut.u_mig.mctx_req_wdata, dut.u_mig.mstat_tx_state, dut.u_mig.mstat_rx_state,
           dut.u_mig.mstat_tx_done, dut.u_mig.mstat_rx_done, dut.u_mig.mstat_tx_error,
           dut.u_mig.mstat_tx_error_valid, dut.u_mig.mstat_rx_error, dut.u_mig.mstat_rx_error_valid,
           dut.u_mig.mstat_commit_busy, dut.u_mig.mstat_tx_image, dut.u_mig.mstat_rx_image,
           dut.u_mig.mbist_done, dut.u_mig.mbist_fail, dut.u_mig.peer_tx_valid, dut.u_mig.peer_tx_data,
           dut.u_mig.peer_tx_last, dut.u_mig.peer_rx_ready} ===
          {u_rail.fill[0], u_rail.fill[0], u_rail.fill[3:0], u_rail.fill[7:0], u_rail.fill[8:0], u_rail.fill,
           u_rail.fill[3:0], u_rail.fill[3:0], u_rail.fill[0], u_rail.fill[0], u_rail.fill[2:0], u_rail.fill[0],
           u_rail.fill[2:0], u_rail.fill[0], u_rail.fill[0], u_rail.fill[7:0], u_rail.fill[7:0], u_rail.fill[0],
           u_rail.fill[0], u_rail.fill[0], u_rail.fill[127:0], u_rail.fill[0], u_rail.fill[0]})
        partition_seen_held = partition_seen_held + 1;
      if (peer_tx_valid === 1'b0 && peer_rx_ready === 1'b0)
        partition_seen_clamped = partition_seen_clamped + 1;
    end
  end

  // ---------------------------------------------------------------------
  // Register access and steps
  // ---------------------------------------------------------------------

  task automatic reg_write(input logic [7:0] address, input logic [15:0] data);
    u_ring.write(address, data);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [15:0] data);
    u_ring.read(address, data);
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [15:0] value, input logic [15:0] mask,
                            input string what);
    logic [15:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      error($sformatf("register %h (%s) reads %h, expected %h under mask %h", address, what, data, value, mask));
  endtask

  task automatic poll_reg(input logic [7:0] address, input logic [15:0] value, input logic [15:0] mask,
                          input integer tries, input string what);
    logic [15:0] data;
    integer i;
    data = ~value;
    for (i = 0; i < tries && (data & mask) !== (value & mask); i++)
      reg_read(address, data);
    if ((data & mask) !== (value & mask))
      error($sformatf("register %h (%s) still reads %h, waiting for %h under mask %h", address, what, data, value,
                      mask));
  endtask

  task automatic create_queue(input integer q);
    reg_write(REG_Q_SEL, 16'(q));
    reg_write(REG_Q_CFG, {binding(q), 4'(SIZE_LOG2), 4'(SIZE_LOG2)});
    reg_write(REG_Q_STATE, 16'(ST_ACTIVE));
    reg_write(REG_Q_IRQ, {8'd0, vector_of(q)});
    expect_reg(REG_Q_STATE, 16'(ST_ACTIVE), 16'h0007, $sformatf("queue %0d created", q));
    expect_reg(REG_Q_IRQ, {8'd0, vector_of(q)}, 16'h03FF, $sformatf("queue %0d vector", q));
  endtask

  task automatic expect_states(input integer base, input integer count, input integer state, input string what);
    for (int q = base; q < base + count; q++) begin
      reg_write(REG_Q_SEL, 16'(q));
      poll_reg(REG_Q_STATE, 16'(state), 16'h0007, 20, $sformatf("queue %0d %s", q, what));
    end
  endtask

  task automatic power_up();
    reg_write(REG_PWR_CTRL, 16'h0001);
    poll_reg(REG_PWR_STATUS, 16'h000C, 16'h001F, 80, "PWR_STATUS ON, good, not clamped");
    $display("cycle %0d: partition on", cycle);
  endtask

  task automatic power_down();
    reg_write(REG_PWR_CTRL, 16'h0000);
    poll_reg(REG_PWR_STATUS, 16'h0010, 16'h0017, 80, "PWR_STATUS OFF and clamped");
    for (int i = 0; i < 200 && rail_up; i++)
      @(posedge clk);
    if (rail_up)
      error("power: the rail is still up after power-down");
    $display("cycle %0d: partition off", cycle);
  endtask

  // Wait until nothing is in flight, and every capsule has its completion
  task automatic settle(input string label);
    integer quiet;
    integer start;
    bit busy;
    quiet = 0;
    start = cycle;
    while (quiet < 48 && cycle - start < 20000) begin
      @(posedge clk);
      busy = sq_fifo.size() > 0 || fab_sq_valid || db_fifo.size() > 0 || fab_db_valid || be_pool.size() > 0 ||
             be_presenting || fab_cq_valid !== 1'b0 || fab_rej_valid !== 1'b0 || be_sq_valid !== 1'b0;
      for (int q = 0; q < 256; q++)
        if (open_commands(q) != 0)
          busy = 1'b1;
      quiet = busy ? 0 : quiet + 1;
    end
    for (int q = 0; q < 256; q++)
      if (open_commands(q) != 0)
        error($sformatf("settle (%s): queue %0d has %0d of %0d capsules without a completion, %0d at the back end",
                        label, q, open_commands(q), issued[q], forwarded[q] - returned[q]));
    if (quiet < 48)
      error($sformatf("settle (%s): traffic still moving after %0d cycles", label, cycle - start));
    $display("cycle %0d: settled (%s)", cycle, label);
  endtask

  function automatic integer total(input integer which);
    integer sum;
    sum = 0;
    for (int q = 0; q < 256; q++)
      sum = sum + (which == 0 ? issued[q] : which == 1 ? completed[q] : rejected[q]);
    return sum;
  endfunction

  // Start an outgoing migration of a range
  task automatic start_migration(input integer base, input integer count, input integer slot);
    reg_write(REG_MIG_BASE, 16'(base));
    reg_write(REG_MIG_COUNT, 16'(count));
    reg_write(REG_MIG_TARGET, 16'(slot));
    reg_write(REG_MIG_STATUS, 16'h00F0);
    expect_base = base;
    expect_count = count;
    expect_slot = slot;
    peer_acked = 1'b0;
    $display("cycle %0d: migrating queues %0d to %0d to peer slot %0d", cycle, base, base + count - 1, slot);
    reg_write(REG_MIG_CTRL, 16'h0001);
  endtask

  // ---------------------------------------------------------------------
  // Test
  // ---------------------------------------------------------------------

  integer off_issued;
  integer moved_before[0:255];
  integer off_completed;
  logic [15:0] data;

  initial begin
    if ($value$plusargs("seed=%d", rng) && rng == 0)
      rng = 32'h2545F491;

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
    repeat (8) @(posedge clk);
    controls_checked = 1'b1;
    expect_reg(REG_ID, 16'h4C50, 16'hFFFF, "ID");
    expect_reg(REG_PWR_STATUS, 16'h0010, 16'h003F, "PWR_STATUS after reset");

    // Power up and create the queues
    power_up();
    for (int q = 0; q < QUEUES; q++)
      create_queue(q);
    $display("cycle %0d: %0d queues created", cycle, QUEUES);

    // Fill the reject path once with a capsule for a FREE queue
    reject_allowed[FREE_QUEUE] = 1'b1;
    send_capsule(FREE_QUEUE);

    // Run traffic on every queue
    traffic = (256'd1 << QUEUES) - 1;
    gen_on = 1'b1;
    repeat (800) @(posedge clk);

    // Quiet the range, hold one of its commands at the back end, and start a migration that cannot drain
    for (int q = ABORT_BASE; q < ABORT_BASE + ABORT_COUNT; q++)
      traffic[q] = 1'b0;
    repeat (40) @(posedge clk);
    hold_queue = ABORT_BASE;
    send_capsule(ABORT_BASE);
    while (forwarded[ABORT_BASE] < issued[ABORT_BASE] - rejected[ABORT_BASE])
      @(posedge clk);
    start_migration(ABORT_BASE, ABORT_COUNT, TARGET_SLOT);
    expect_states(ABORT_BASE, ABORT_COUNT, ST_QUIESCED, "QUIESCED by the migration");
    poll_reg(REG_MIG_STATUS, 16'h0002, 16'h000F, 20, "MIG_STATUS outgoing drain");

    // Switch the partition off during the drain, with traffic on the other queues
    $display("cycle %0d: power-down during the drain of queues %0d to %0d", cycle, ABORT_BASE,
             ABORT_BASE + ABORT_COUNT - 1);
    power_down();
    if (!watching)
      error("rail: the rail model is not watching after power-down");
    poll_reg(REG_MIG_STATUS, 16'(5 << 5), 16'h00E0, 20, "MIG_STATUS outgoing error 5 (power-down)");
    expect_states(ABORT_BASE, ABORT_COUNT, ST_ACTIVE, "ACTIVE after the abort");
    expect_base = -1;
    hold_queue = -1;
    off_issued = total(0);
    off_completed = total(1);
    traffic = (256'd1 << QUEUES) - 1;
    repeat (1500) @(posedge clk);
    gen_on = 1'b0;
    settle("partition off");
    $display("cycle %0d: %0d capsules and %0d completions while the partition was off", cycle, total(0) - off_issued,
             total(1) - off_completed);
    if (partition_seen_held == 0)
      error("rail: the partition's outputs were never seen held while it was off");
    if (partition_seen_clamped == 0)
      error("rail: peer_tx_valid and peer_rx_ready were never seen clamped to 0 while the partition was off");
    $display("cycle %0d: partition outputs held in %0d cycles and the peer stream clamped in %0d while off", cycle,
             partition_seen_held, partition_seen_clamped);
    expect_reg(REG_ERR_STATUS, 16'h0004, 16'h000F, "ERR_STATUS capsule rejected only");
    reg_write(REG_ERR_STATUS, 16'h000F);
    expect_reg(REG_STRAY_COUNT, 16'h0000, 16'hFFFF, "STRAY_COUNT");

    // Power up, which resets the partition, and migrate eight quiet queues while the others run
    power_up();
    if (watching)
      error("rail: still watching after the partition left its reset");
    traffic = (256'd1 << MOVE_BASE) - 1;
    gen_on = 1'b1;
    for (int q = MOVE_BASE; q < MOVE_BASE + MOVE_COUNT; q++) begin
      send_doorbell(q, 1'b0, 12'(issued[q]));
      send_doorbell(q, 1'b1, 12'(completed[q]));
    end
    for (int q = MOVE_BASE; q < MOVE_BASE + MOVE_COUNT; q++)
      while (sq_tail_model[q] !== 12'(issued[q]) || cq_head_model[q] !== 12'(completed[q]))
        @(posedge clk);
    repeat (16) @(posedge clk);
    start_migration(MOVE_BASE, MOVE_COUNT, TARGET_SLOT);
    poll_reg(REG_MIG_STATUS, 16'h0010, 16'h00F0, 300, "MIG_STATUS outgoing done, no error");
    if (images_taken != 1 || commits_taken != 1)
      error($sformatf("peer: %0d IMAGE and %0d COMMIT messages, expected one each", images_taken, commits_taken));
    expect_reg(REG_MIG_IMAGE, {8'h00, expect_image}, 16'h00FF, "MIG_IMAGE outgoing image number");
    expect_states(MOVE_BASE, MOVE_COUNT, ST_FREE, "FREE after the migration");
    $display("cycle %0d: migration of queues %0d to %0d done", cycle, MOVE_BASE, MOVE_BASE + MOVE_COUNT - 1);
    repeat (300) @(posedge clk);
    gen_on = 1'b0;
    settle("after the migration");

    // Migrate the range back in from the peer, then run traffic on every queue, the moved ones too
    reg_write(REG_MIG_RX_CTRL, 16'h0001);
    reg_write(REG_MIG_STATUS, 16'hF0F0);
    $display("cycle %0d: peer migrates queues %0d to %0d back in", cycle, MOVE_BASE, MOVE_BASE + MOVE_COUNT - 1);
    send_image_back(MOVE_BASE, MOVE_COUNT);
    traffic = (256'd1 << MOVE_BASE) - 1;
    gen_on = 1'b1;
    expect_states(MOVE_BASE, MOVE_COUNT, ST_ACTIVE, "ACTIVE after the migration back in");
    poll_reg(REG_MIG_STATUS, 16'h1000, 16'hF000, 40, "MIG_STATUS incoming done, no error");
    if (back_acks != 1)
      error($sformatf("peer: %0d ACK of the image sent back, expected one", back_acks));
    $display("cycle %0d: queues %0d to %0d back, %0d ACK of the image and %0d of its COMMIT", cycle, MOVE_BASE,
             MOVE_BASE + MOVE_COUNT - 1, back_acks, commit_acks);
    for (int q = MOVE_BASE; q < MOVE_BASE + MOVE_COUNT; q++)
      moved_before[q] = completed[q];
    traffic = (256'd1 << QUEUES) - 1;
    repeat (800) @(posedge clk);
    gen_on = 1'b0;
    settle("moved queues back");
    for (int q = MOVE_BASE; q < MOVE_BASE + MOVE_COUNT; q++)
      if (completed[q] == moved_before[q])
        error($sformatf("queue %0d carried no traffic after it moved back", q));

    // Lose the rail without a request under traffic, then power up again
    if ($test$plusargs("rail_loss")) begin
      $display("cycle %0d: rail lost without a request, rail collapsing %0d cycles after power-good", cycle, rail_lead);
      gen_on = 1'b1;
      repeat (100) @(posedge clk);
      rail_fault = 1'b1;
      repeat (40) @(posedge clk);
      expect_reg(REG_PWR_STATUS, 16'h0030, 16'h0038, "PWR_STATUS off, clamped and rail lost");
      repeat (600) @(posedge clk);
      gen_on = 1'b0;
      settle("rail lost");
      reg_write(REG_PWR_STATUS, 16'h0020);
      reg_write(REG_PWR_CTRL, 16'h0000);
      rail_fault = 1'b0;
      repeat (20) @(posedge clk);
      power_up();
      repeat (100) @(posedge clk);
    end

    // Verdict on function; the unknowns are judged against the reference run
    errors = errors + u_ring.errors;
    $display("run: %0d capsules, %0d completions, %0d rejects, %0d cycles", total(0), total(1), total(2), cycle);
    $display("run: %0d always-on flops and %0d port output bits already unknown when the partition went off",
             u_rail.unknown_at_arming, outputs_unknown_at_arming);
    $display("run: %0d always-on flop and %0d port output changes into or out of unknown while the partition was off",
             u_rail.cell_events, output_events);
    if (u_rail.rail_falls == 0)
      error("rail: the rail never went down");
    if (errors == 0)
      $display("RESULT pass");
    else
      $display("RESULT fail, %0d errors", errors);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #200000;
    error("watchdog: the run did not finish");
    $display("RESULT fail, watchdog");
    $finish;
  end

endmodule
