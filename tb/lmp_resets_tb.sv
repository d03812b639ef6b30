// Reset testbench
`timescale 1ns/1ps

module lmp_resets_tb;

  import lmp_tb_pkg::*;

  // clocks and cycle count
  logic   clk = 1'b0;
  logic   ring_clk = 1'b0;
  longint clk_edges = 0;
  longint ring_edges = 0;
  real    ring_phase_ns = 0.9;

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
  logic         be_cq_valid = 1'b0;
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

`ifdef LMP_RESETS_NETLIST
  // Give the netlist its clocks 20 ps and its inputs 40 ps after the bench's edges. Its flops
  // update in the same time step as the bench's clock, so without the offsets the bench could
  // sample an output after the edge that it was meant to precede.
  wire          dut_clk;
  wire          dut_ring_clk;
  wire          dut_rst_n;
  wire          dut_ring_rst_n;
  wire          dut_mig_pwr_good;
  wire          dut_fab_sq_valid;
  wire [255:0]  dut_fab_sq_data;
  wire          dut_fab_sq_last;
  wire [7:0]    dut_fab_sq_qid;
  wire          dut_fab_cq_ready;
  wire          dut_fab_db_valid;
  wire [63:0]   dut_fab_db_data;
  wire          dut_fab_rej_ready;
  wire          dut_be_sq_ready;
  wire          dut_be_cq_valid;
  wire [127:0]  dut_be_cq_data;
  wire          dut_peer_tx_ready;
  wire          dut_peer_rx_valid;
  wire [127:0]  dut_peer_rx_data;
  wire          dut_peer_rx_last;
  wire [15:0]   dut_ring_in_data;
  wire          dut_ring_in_frame;

  assign #0.02 dut_clk = clk;
  assign #0.02 dut_ring_clk = ring_clk;
  assign #0.04 dut_rst_n = rst_n;
  assign #0.04 dut_ring_rst_n = ring_rst_n;
  assign #0.04 dut_mig_pwr_good = mig_pwr_good;
  assign #0.04 dut_fab_sq_valid = fab_sq_valid;
  assign #0.04 dut_fab_sq_data = fab_sq_data;
  assign #0.04 dut_fab_sq_last = fab_sq_last;
  assign #0.04 dut_fab_sq_qid = fab_sq_qid;
  assign #0.04 dut_fab_cq_ready = fab_cq_ready;
  assign #0.04 dut_fab_db_valid = fab_db_valid;
  assign #0.04 dut_fab_db_data = fab_db_data;
  assign #0.04 dut_fab_rej_ready = fab_rej_ready;
  assign #0.04 dut_be_sq_ready = be_sq_ready;
  assign #0.04 dut_be_cq_valid = be_cq_valid;
  assign #0.04 dut_be_cq_data = be_cq_data;
  assign #0.04 dut_peer_tx_ready = peer_tx_ready;
  assign #0.04 dut_peer_rx_valid = peer_rx_valid;
  assign #0.04 dut_peer_rx_data = peer_rx_data;
  assign #0.04 dut_peer_rx_last = peer_rx_last;
  assign #0.04 dut_ring_in_data = ring_in_data;
  assign #0.04 dut_ring_in_frame = ring_in_frame;

  lmp_port dut (
    .clk           (dut_clk),
    .ring_clk      (dut_ring_clk),
    .rst_n         (dut_rst_n),
    .ring_rst_n    (dut_ring_rst_n),
    .mig_pwr_good  (dut_mig_pwr_good),
    .fab_sq_valid  (dut_fab_sq_valid),
    .fab_sq_data   (dut_fab_sq_data),
    .fab_sq_last   (dut_fab_sq_last),
    .fab_sq_qid    (dut_fab_sq_qid),
    .fab_cq_ready  (dut_fab_cq_ready),
    .fab_db_valid  (dut_fab_db_valid),
    .fab_db_data   (dut_fab_db_data),
    .fab_rej_ready (dut_fab_rej_ready),
    .be_sq_ready   (dut_be_sq_ready),
    .be_cq_valid   (dut_be_cq_valid),
    .be_cq_data    (dut_be_cq_data),
    .peer_tx_ready (dut_peer_tx_ready),
    .peer_rx_valid (dut_peer_rx_valid),
    .peer_rx_data  (dut_peer_rx_data),
    .peer_rx_last  (dut_peer_rx_last),
    .ring_in_data  (dut_ring_in_data),
    .ring_in_frame (dut_ring_in_frame),
    .*
  );
`else
  lmp_port dut (.*);
`endif

  // Ring input from the master, or from a frame placed by the bench
  logic [15:0] master_data;
  logic        master_frame;
  bit          direct_on = 1'b0;
  logic [15:0] direct_data = '0;
  logic        direct_frame = 1'b0;

  assign ring_in_data = direct_on ? direct_data : master_data;
  assign ring_in_frame = direct_on ? direct_frame : master_frame;

  // bench agents
  logic ring_checking = 1'b0;
  logic peer_link_reset = 1'b1;

  lmp_tb_ring u_ring (
    .ring_clk       (ring_clk),
    .checking       (ring_checking),
    .clk_edges      (clk_edges),
    .ring_in_data   (master_data),
    .ring_in_frame  (master_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  lmp_tb_peer u_peer (
    .clk        (clk),
    .link_reset (peer_link_reset),
    .in_valid   (peer_tx_valid),
    .in_ready   (peer_tx_ready),
    .in_data    (peer_tx_data),
    .in_last    (peer_tx_last),
    .out_valid  (peer_rx_valid),
    .out_ready  (peer_rx_ready),
    .out_data   (peer_rx_data),
    .out_last   (peer_rx_last)
  );

  // run control
  string       case_name = "rst_n";
  int unsigned seed = 1;
  int          rst_cycles = 32;
  int          ring_rst_cycles = 8;
  bit          random_start = 1'b0;
  int          sweep_first = -12;
  int          sweep_last = 40;

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rst_cycles=%d", rst_cycles));
    void'($value$plusargs("ring_rst_cycles=%d", ring_rst_cycles));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    void'($value$plusargs("sweep_first=%d", sweep_first));
    void'($value$plusargs("sweep_last=%d", sweep_last));
    random_start = $test$plusargs("random_start");
    seed_random(seed);
  end

  // Run clk at 1.111 ns
  initial begin
    #0.25;
    forever begin
      clk = 1'b1;
      #0.555;
      clk = 1'b0;
      #0.556;
    end
  end

  // Run ring_clk at 4.0 ns with its own phase
  initial begin
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      #2.0;
      ring_clk = 1'b0;
      #2.0;
    end
  end

  always @(posedge clk)
    clk_edges <= clk_edges + 1;

  always @(posedge ring_clk)
    ring_edges <= ring_edges + 1;

  task automatic wait_clk(int cycles);
    repeat (cycles)
      @(posedge clk);
    #0.05;
  endtask

  // Step one clk cycle, to just after the edge has settled
  task automatic step();
    @(posedge clk);
    #0.05;
  endtask

  function automatic void note(string text);
    $display("cycle %0d: %s: %s", clk_edges, case_name, text);
  endfunction

  // ---------------------------------------------------------------------
  // Queue model
  // ---------------------------------------------------------------------

  bit          q_active[256];
  logic [7:0]  q_binding[256];
  logic [11:0] q_sq_tail[256];
  logic [11:0] q_sq_head[256];
  logic [15:0] q_submitted[256];
  logic [11:0] q_cq_tail[256];
  logic        q_phase[256];
  logic [11:0] q_cq_head[256];
  logic [15:0] q_completed[256];
  logic [11:0] q_reported[256];
  logic [7:0]  q_vector[256];
  logic [11:0] host_consumed[256];
  logic [15:0] host_cid[256];
  int          host_outstanding[256];

  typedef struct {
    logic [127:0] data;
    logic [7:0]   vector;
    logic [11:0]  slot;
  } host_cpl_t;

  host_cpl_t expect_cq[256][$];

  localparam int EXP_PASS = 0;
  localparam int EXP_REJECT = 1;

  typedef struct {
    logic [7:0]   qid;
    logic [255:0] beat0;
    logic [255:0] beat1;
    int           wanted;
    int           outcome;
  } capsule_t;

  typedef struct {
    logic [63:0] word;
    int          wanted;
    int          outcome;
  } doorbell_t;

  typedef struct {
    int unsigned serial;
    logic [7:0]  qid;
    logic [11:0] head;
  } command_t;

  capsule_t    caps[int unsigned];
  doorbell_t   dbs[int unsigned];
  command_t    inflight[logic [15:0]];
  int unsigned cap_serial = 1;
  int unsigned db_serial = 1;
  int          caps_open = 0;
  int          dbs_open = 0;
  logic [3:0]  err_expect = '0;
  int unsigned stray_expect = 0;
  logic [5:0]  last_generation = '0;

  function automatic void model_clear();
    for (int q = 0; q < 256; q++) begin
      q_active[q] = 1'b0;
      q_binding[q] = '0;
      q_sq_tail[q] = '0;
      q_sq_head[q] = '0;
      q_submitted[q] = '0;
      q_cq_tail[q] = '0;
      q_phase[q] = 1'b1;
      q_cq_head[q] = '0;
      q_completed[q] = '0;
      q_reported[q] = '0;
      q_vector[q] = '0;
      host_consumed[q] = '0;
      host_outstanding[q] = 0;
      expect_cq[q].delete();
    end
    foreach (caps[serial])
      if (caps[serial].outcome == OUT_NONE)
        caps[serial].outcome = OUT_LOST;
    foreach (dbs[serial])
      if (dbs[serial].outcome == OUT_NONE)
        dbs[serial].outcome = OUT_LOST;
    caps_open = 0;
    dbs_open = 0;
    inflight.delete();
    err_expect = '0;
    stray_expect = 0;
  endfunction

  initial
    model_clear();

  function automatic void model_create(int q, logic [7:0] binding);
    q_active[q] = 1'b1;
    q_binding[q] = binding;
    q_sq_tail[q] = '0;
    q_sq_head[q] = '0;
    q_submitted[q] = '0;
    q_cq_tail[q] = '0;
    q_phase[q] = 1'b1;
    q_cq_head[q] = '0;
    q_completed[q] = '0;
    q_reported[q] = '0;
    q_vector[q] = '0;
    host_consumed[q] = '0;
  endfunction

  // Record of a queue as a snapshot carries it: word S, word C, interrupt word
  function automatic logic [191:0] model_record(int q);
    logic [191:0] record;
    record = '0;
    record[11:0] = q_sq_tail[q];
    record[23:12] = q_sq_head[q];
    record[27:24] = 4'd12;
    record[35:28] = q_binding[q];
    record[51:36] = q_submitted[q];
    record[64 + 11:64] = q_cq_tail[q];
    record[64 + 23:64 + 12] = q_cq_head[q];
    record[64 + 24] = q_phase[q];
    record[64 + 28:64 + 25] = 4'd12;
    record[64 + 44:64 + 29] = q_completed[q];
    record[64 + 56:64 + 45] = q_reported[q];
    record[128 + 7:128] = q_vector[q];
    return record;
  endfunction

  function automatic void model_install(int q, logic [191:0] record, logic [63:0] commit);
    q_active[q] = 1'b1;
    q_sq_tail[q] = commit[11:0];
    q_sq_head[q] = record[23:12];
    q_binding[q] = record[35:28];
    q_submitted[q] = record[51:36];
    q_cq_tail[q] = record[64 + 11:64];
    q_cq_head[q] = commit[23:12];
    q_phase[q] = record[64 + 24];
    q_completed[q] = record[64 + 44:64 + 29];
    q_reported[q] = record[64 + 56:64 + 45];
    q_vector[q] = commit[31:24];
    host_consumed[q] = record[64 + 11:64];
  endfunction

  // ---------------------------------------------------------------------
  // Fabric engine
  // ---------------------------------------------------------------------

  int unsigned sq_fifo[$];
  int unsigned db_fifo[$];
  bit          sq_beat = 1'b0;
  bit          fabric_flush = 1'b0;
  bit          judging = 1'b0;
  int unsigned sq_gap_pct = 20;
  int unsigned cq_ready_pct = 85;
  int unsigned rej_ready_pct = 85;

  // Queue a capsule; the namespace field carries its serial number
  function automatic void send_capsule(int q);
    capsule_t capsule;
    capsule.qid = 8'(q);
    capsule.beat0 = rnd256();
    capsule.beat0[31:16] = host_cid[q];
    capsule.beat0[63:32] = cap_serial;
    capsule.beat1 = rnd256();
    capsule.wanted = q_active[q] ? EXP_PASS : EXP_REJECT;
    capsule.outcome = OUT_NONE;
    caps[cap_serial] = capsule;
    sq_fifo.push_back(cap_serial);
    host_cid[q]++;
    host_outstanding[q]++;
    cap_serial++;
    caps_open++;
  endfunction

  // Queue a doorbell; the reserved bits 63:32 carry its serial number
  function automatic void send_doorbell(int q, bit kind, logic [15:0] value);
    doorbell_t doorbell;
    doorbell.word = {db_serial, 7'(rnd()), kind, 8'(q), value};
    doorbell.wanted = q_active[q] ? EXP_PASS : EXP_REJECT;
    doorbell.outcome = OUT_NONE;
    dbs[db_serial] = doorbell;
    db_fifo.push_back(db_serial);
    db_serial++;
    dbs_open++;
  endfunction

  // Drive capsule beats, holding each until taken
  always @(posedge clk) begin
    if (fabric_flush) begin
      sq_fifo.delete();
      sq_beat = 1'b0;
      fab_sq_valid <= 1'b0;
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
      end else if (sq_fifo.size() > 0 && (sq_beat || !chance(sq_gap_pct))) begin
        fab_sq_valid <= 1'b1;
        fab_sq_data <= sq_beat ? caps[sq_fifo[0]].beat1 : caps[sq_fifo[0]].beat0;
        fab_sq_last <= sq_beat;
        fab_sq_qid <= caps[sq_fifo[0]].qid;
      end else begin
        fab_sq_valid <= 1'b0;
      end
    end
  end

  // Drive doorbells, and apply each to the model as the port takes it
  always @(posedge clk) begin
    logic [63:0] word;
    if (fabric_flush) begin
      db_fifo.delete();
      fab_db_valid <= 1'b0;
    end else begin
      if (fab_db_valid && fab_db_ready) begin
        word = dbs[db_fifo[0]].word;
        if (dbs[db_fifo[0]].wanted == EXP_PASS) begin
          dbs[db_fifo[0]].outcome = OUT_PASS;
          dbs_open--;
          if (word[24])
            q_cq_head[word[23:16]] = word[11:0];
          else
            q_sq_tail[word[23:16]] = word[11:0];
        end
        void'(db_fifo.pop_front());
      end
      if (fab_db_valid && !fab_db_ready)
        fab_db_valid <= 1'b1;
      else if (db_fifo.size() > 0 && !chance(sq_gap_pct)) begin
        fab_db_valid <= 1'b1;
        fab_db_data <= dbs[db_fifo[0]].word;
      end else
        fab_db_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    fab_cq_ready <= chance(cq_ready_pct);
    fab_rej_ready <= chance(rej_ready_pct);
  end

  // Check each completion toward the host against its queue's next entry
  always @(posedge clk) begin
    host_cpl_t expected;
    int q;
    if (judging && fab_cq_valid && fab_cq_ready) begin
      q = int'(fab_cq_data[87:80]);
      if (fab_cq_irq_only)
        fail($sformatf("cycle %0d fab_cq: interrupt-only beat, vector %h, with no queue masked", clk_edges,
                       fab_cq_vector));
      else if (expect_cq[q].size() == 0)
        fail($sformatf("cycle %0d fab_cq: completion for queue %0d that has none due: %h", clk_edges, q,
                       fab_cq_data));
      else begin
        expected = expect_cq[q].pop_front();
        if (fab_cq_data !== expected.data || fab_cq_irq !== 1'b1 || fab_cq_vector !== expected.vector)
          fail($sformatf("cycle %0d fab_cq: queue %0d slot %0d came as %h irq %b vector %h, expected %h irq 1 vector %h",
                         clk_edges, q, expected.slot, fab_cq_data, fab_cq_irq, fab_cq_vector, expected.data,
                         expected.vector));
        host_consumed[q] = expected.slot + 12'd1;
        host_outstanding[q]--;
      end
    end
  end

  // Check each reject against what was sent
  always @(posedge clk) begin
    int unsigned serial;
    if (judging && fab_rej_valid && fab_rej_ready) begin
      serial = fab_rej_data[63:32];
      if (fab_rej_kind == 1'b0) begin
        if (!caps.exists(serial) || caps[serial].outcome != OUT_NONE || caps[serial].wanted != EXP_REJECT ||
            caps[serial].qid !== fab_rej_qid || caps[serial].beat0[63:0] !== fab_rej_data)
          fail($sformatf("cycle %0d fab_rej: capsule reject of queue %0d data %h matches no capsule due for reject",
                         clk_edges, fab_rej_qid, fab_rej_data));
        else begin
          caps[serial].outcome = OUT_REJECT;
          caps_open--;
          host_outstanding[fab_rej_qid]--;
          err_expect[2] = 1'b1;
        end
      end else begin
        if (!dbs.exists(serial) || dbs[serial].outcome != OUT_NONE || dbs[serial].wanted != EXP_REJECT ||
            dbs[serial].word !== fab_rej_data || fab_rej_qid !== fab_rej_data[23:16])
          fail($sformatf("cycle %0d fab_rej: doorbell reject of queue %0d data %h matches no doorbell due for reject",
                         clk_edges, fab_rej_qid, fab_rej_data));
        else begin
          dbs[serial].outcome = OUT_REJECT;
          dbs_open--;
          err_expect[1] = 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Back end: completions in the order the capsules left, after a delay
  // ---------------------------------------------------------------------

  logic [15:0]  be_cids[$];
  longint       be_due[$];
  bit           be_presenting = 1'b0;
  logic [127:0] be_current = '0;
  bit           be_second = 1'b0;
  logic [255:0] be_first_beat = '0;
  bit           backend_flush = 1'b0;
  int unsigned  be_ready_pct = 85;
  int unsigned  be_gap_pct = 15;

  // Send a completion whose back-end CID matches no command in flight
  function automatic void inject_stray();
    logic [15:0] cid;
    do
      cid = {last_generation + 6'd32, 10'(rnd())};
    while (inflight.exists(cid));
    be_cids.push_front(cid);
    be_due.push_front(0);
  endfunction

  // Check a capsule leaving east, and schedule its completion
  function automatic void on_be_beat(logic [255:0] data, logic last, logic [7:0] qid);
    int unsigned serial;
    int q;
    logic [15:0] cid;
    command_t command;
    if (!be_second) begin
      be_first_beat = data;
      be_second = 1'b1;
      serial = data[63:32];
      if (last !== 1'b0)
        fail($sformatf("cycle %0d be_sq: first beat with be_sq_last %b", clk_edges, last));
      if (!caps.exists(serial) || caps[serial].outcome != OUT_NONE)
        fail($sformatf("cycle %0d be_sq: capsule %0d was not sent or has already ended (%s)", clk_edges, serial,
                       caps.exists(serial) && caps[serial].outcome == OUT_LOST ? "lost in a reset" : "unknown"));
      else if (caps[serial].wanted != EXP_PASS)
        fail($sformatf("cycle %0d be_sq: capsule %0d of queue %0d passed, but the queue is not ACTIVE", clk_edges,
                       serial, caps[serial].qid));
      else if ({data[255:32], data[15:0]} !== {caps[serial].beat0[255:32], caps[serial].beat0[15:0]} ||
               qid !== q_binding[caps[serial].qid])
        fail($sformatf("cycle %0d be_sq: capsule %0d beat 0 or binding changed: qid %h", clk_edges, serial, qid));
      return;
    end
    be_second = 1'b0;
    serial = be_first_beat[63:32];
    if (!caps.exists(serial) || caps[serial].outcome != OUT_NONE || caps[serial].wanted != EXP_PASS)
      return;
    q = int'(caps[serial].qid);
    if (last !== 1'b1 || data !== caps[serial].beat1 || qid !== q_binding[q])
      fail($sformatf("cycle %0d be_sq: capsule %0d beat 1 differs or has no be_sq_last", clk_edges, serial));
    cid = be_first_beat[31:16];
    if (inflight.exists(cid))
      fail($sformatf("cycle %0d be_sq: back-end CID %h given out while in flight", clk_edges, cid));
    last_generation = cid[15:10];
    q_sq_head[q] = q_sq_head[q] + 12'd1;
    q_submitted[q] = q_submitted[q] + 16'd1;
    command.serial = serial;
    command.qid = 8'(q);
    command.head = q_sq_head[q];
    inflight[cid] = command;
    caps[serial].outcome = OUT_PASS;
    caps_open--;
    be_cids.push_back(cid);
    be_due.push_back(clk_edges + longint'(rnd_range(4, 50)));
  endfunction

  // Work out the host entry of a completion that the port took
  function automatic void on_be_completion(logic [127:0] data);
    command_t command;
    host_cpl_t entry;
    int q;
    if (!inflight.exists(data[111:96])) begin
      stray_expect++;
      err_expect[0] = 1'b1;
      return;
    end
    command = inflight[data[111:96]];
    inflight.delete(data[111:96]);
    q = int'(command.qid);
    entry.slot = q_cq_tail[q];
    entry.vector = q_vector[q];
    entry.data = data;
    entry.data[79:64] = {4'd0, command.head};
    entry.data[95:80] = {8'd0, command.qid};
    entry.data[111:96] = caps[command.serial].beat0[31:16];
    entry.data[112] = q_phase[q];
    expect_cq[q].push_back(entry);
    q_cq_tail[q] = q_cq_tail[q] + 12'd1;
    if (q_cq_tail[q] == 12'd0)
      q_phase[q] = !q_phase[q];
    q_completed[q] = q_completed[q] + 16'd1;
    q_reported[q] = command.head;
  endfunction

  always @(posedge clk) begin
    be_sq_ready <= chance(be_ready_pct);
    if (judging && be_sq_valid && be_sq_ready)
      on_be_beat(be_sq_data, be_sq_last, be_sq_qid);
    if (backend_flush) begin
      be_cids.delete();
      be_due.delete();
      be_presenting = 1'b0;
      be_second = 1'b0;
      be_cq_valid <= 1'b0;
    end else begin
      if (be_cq_valid && be_cq_ready) begin
        on_be_completion(be_cq_data);
        be_presenting = 1'b0;
      end
      if (!be_presenting && be_cids.size() > 0 && be_due[0] <= clk_edges && !chance(be_gap_pct)) begin
        void'(be_due.pop_front());
        be_current = {15'(rnd()), 1'(rnd()), be_cids.pop_front(), 16'(rnd()), 16'(rnd()), rnd64()};
        be_presenting = 1'b1;
      end
      be_cq_valid <= be_presenting;
      be_cq_data <= be_current;
    end
  end

  // ---------------------------------------------------------------------
  // Board: the switched rail follows mig_pwr_en
  // ---------------------------------------------------------------------

  int unsigned rail_count = 0;

  always @(posedge clk) begin
    if (mig_pwr_en === 1'b1 && !mig_pwr_good) begin
      rail_count++;
      if (rail_count >= 40) begin
        mig_pwr_good <= 1'b1;
        rail_count = 0;
      end
    end else if (mig_pwr_en !== 1'b1 && mig_pwr_good) begin
      rail_count++;
      if (rail_count >= 6) begin
        mig_pwr_good <= 1'b0;
        rail_count = 0;
      end
    end else begin
      rail_count = 0;
    end
  end

  // ---------------------------------------------------------------------
  // Ports in reset
  // ---------------------------------------------------------------------

  // clk edge numbers of the last fall and rise of each reset pin
  longint rst_fall = 0;
  longint rst_rise = -1;
  longint ring_fall = 0;
  longint ring_rise = -1;
  int     reset_bad_cycles = 0;
  string  reset_bad_first = "";
  int     start_ones = -1;
  int     start_bits = 0;

  // Every ready and valid output, mig_pwr_en and scan_out must be 0 from four cycles after rst_n
  // falls until the synchroniser has passed its rise
  always @(posedge clk) begin
    logic [9:0] outputs;
    outputs = {fab_sq_ready, fab_db_ready, be_cq_ready, peer_rx_ready, fab_cq_valid, fab_rej_valid, be_sq_valid,
               peer_tx_valid, mig_pwr_en, |scan_out};
    // Count the bits at 1 in a few clk-domain registers before the reset acts
    // A netlist has no register names, so its output ports are counted instead.
    if (clk_edges == 0) begin
`ifdef LMP_RESETS_NETLIST
      start_ones = $countones({outputs, fab_cq_data, fab_rej_data, be_sq_data, peer_tx_data, ring_out_data});
      start_bits = 10 + 128 + 64 + 256 + 128 + 16;
`else
      start_ones = $countones({dut.u_ring.u_regs.mig_drain_timeout, dut.u_ring.u_regs.mig_ack_timeout,
                               dut.u_ring.u_regs.q_sel, dut.u_ring.u_regs.qreg_cfg, dut.u_pwr_ctrl.count,
                               dut.u_pwr_ctrl.state, outputs});
      start_bits = 16 + 16 + 8 + 16 + 5 + 3 + 10;
`endif
    end
`ifdef LMP_RESETS_NETLIST
    // Leave scan_out out on a netlist. There it shows the last flop of each chain, and the
    // specification holds it at 0 only in the RTL.
    outputs[0] = 1'b0;
`endif
    if (clk_edges >= rst_fall + 4 && (rst_rise < rst_fall || clk_edges <= rst_rise + 3) && outputs != '0) begin
      if (reset_bad_cycles == 0)
        reset_bad_first = $sformatf("cycle %0d, %0d after the fall: ready sq %b db %b be_cq %b peer_rx %b, valid cq %b rej %b be_sq %b peer_tx %b, mig_pwr_en %b scan_out %h",
                                    clk_edges, clk_edges - rst_fall, outputs[9], outputs[8], outputs[7],
                                    outputs[6], outputs[5], outputs[4], outputs[3], outputs[2], outputs[1],
                                    scan_out);
      reset_bad_cycles++;
    end
  end

  // The peer ports must be idle while the partition is in reset or clamped, and its reset must see
  // at least 32 edges of the partition clock
  int     partition_edges = 0;
  int     partition_resets = 0;
  int     partition_bad_cycles = 0;
  int     partition_hidden_beats = 0;
  logic   partition_rst_seen = 1'b0;

`ifdef LMP_RESETS_NETLIST
  // A netlist has neither the power controller's state nor the clamp enable, so the same checks are
  // made on the partition's pins. Its clock edges are counted at its clock pin, the clamps are taken
  // as closed while its reset pin is low and for the 8 cycles of WAKE after that, a peer port may be
  // active only while the partition's pin behind it is, and a beat that the partition takes at its
  // pins must also be taken at the port's pins.
  int partition_wake_edges = 0;
  int partition_released = 0;

  always @(posedge dut.u_mig.clk) begin
    if (!dut.u_mig.rst_n)
      partition_edges++;
    if (!dut.u_mig.rst_n && mig_pwr_en && mig_pwr_good)
      partition_wake_edges++;
  end

  always @(posedge clk) begin
    if (!dut.u_mig.rst_n && partition_rst_seen)
      partition_edges = 0;
    if (!mig_pwr_en || !mig_pwr_good)
      partition_wake_edges = 0;
    if (!dut.u_mig.rst_n)
      partition_released = 0;
    else if (partition_released < 9)
      partition_released++;
    if (judging && ((partition_released <= 8 || !mig_pwr_good) && (peer_rx_ready || peer_tx_valid) ||
                    peer_rx_ready && !dut.u_mig.peer_rx_ready || peer_tx_valid && !dut.u_mig.peer_tx_valid)) begin
      if (partition_bad_cycles == 0)
        fail($sformatf("cycle %0d partition: peer_rx_ready %b peer_tx_valid %b with the partition's reset pin %b for %0d cycles, its pins %b %b and mig_pwr_good %b",
                       clk_edges, peer_rx_ready, peer_tx_valid, dut.u_mig.rst_n, partition_released,
                       dut.u_mig.peer_rx_ready, dut.u_mig.peer_tx_valid, mig_pwr_good));
      partition_bad_cycles++;
    end
    if (dut.u_mig.rst_n && !partition_rst_seen && rst_rise >= 0 && clk_edges > rst_rise + 4) begin
      partition_resets++;
      if (partition_edges < 32) begin
        fail($sformatf("cycle %0d partition: reset released after %0d partition clock edges", clk_edges,
                       partition_edges));
      end else
        note($sformatf("partition reset released after %0d partition clock edges", partition_edges));
    end
    // A beat that the partition takes behind its clamp never left the peer
    if (judging && dut.u_mig.rst_n && dut.u_mig.peer_rx_valid && dut.u_mig.peer_rx_ready &&
        !(peer_rx_valid && peer_rx_ready)) begin
      if (partition_hidden_beats == 0)
        fail($sformatf("cycle %0d partition: takes a peer_rx beat at its pins that the port's pins do not show, mig_pwr_en %b mig_pwr_good %b",
                       clk_edges, mig_pwr_en, mig_pwr_good));
      partition_hidden_beats++;
    end
    partition_rst_seen <= dut.u_mig.rst_n;
  end
`else
  // The gate passes a clk edge when its enable was 1 before the edge
  always @(posedge clk) begin
    if (!dut.mig_rst_n && partition_rst_seen)
      partition_edges = 0;
    if (!dut.mig_rst_n && dut.u_pwr_ctrl.clock_on)
      partition_edges++;
    if (judging && (!dut.mig_rst_n || !dut.mig_pass) && (peer_rx_ready || peer_tx_valid)) begin
      if (partition_bad_cycles == 0)
        fail($sformatf("cycle %0d partition: peer_rx_ready %b peer_tx_valid %b while the partition is in reset or clamped",
                       clk_edges, peer_rx_ready, peer_tx_valid));
      partition_bad_cycles++;
    end
    if (dut.mig_rst_n && !partition_rst_seen && rst_rise >= 0 && clk_edges > rst_rise + 4) begin
      partition_resets++;
      if (partition_edges < 32) begin
        fail($sformatf("cycle %0d partition: reset released after %0d partition clock edges", clk_edges,
                       partition_edges));
      end else
        note($sformatf("partition reset released after %0d partition clock edges", partition_edges));
    end
    // A beat that the partition takes behind its clamp never left the peer
    if (judging && dut.mig_rst_n && !dut.mig_pass && dut.u_mig.peer_rx_valid && dut.mig_peer_rx_ready) begin
      if (partition_hidden_beats == 0)
        fail($sformatf("cycle %0d partition: takes a peer_rx beat while clamped (peer_rx_ready 0 at the pin), power state %0d",
                       clk_edges, dut.pwr_state));
      partition_hidden_beats++;
    end
    partition_rst_seen <= dut.mig_rst_n;
  end
`endif

  // Watch frames addressed to the node: clk edge at which word 0 entered, and its outcome
  logic        frame_second = 1'b0;
  logic        out_second = 1'b0;
  longint      frame_entry[$];
  longint      last_done_entry[4];
  longint      last_refused_entry = -1;

  initial
    for (int i = 0; i < 4; i++)
      last_done_entry[i] = -1;

  always @(posedge ring_clk) begin
    longint entry;
    if (ring_in_frame && !frame_second)
      frame_entry.push_back(clk_edges);
    frame_second <= ring_in_frame && !frame_second;
    if (ring_out_frame && !out_second) begin
      entry = frame_entry.size() > 0 ? frame_entry.pop_front() : -1;
      if (ring_out_data[13])
        last_done_entry[ring_out_data[15:14]] = entry;
      else if (ring_out_data[12])
        last_refused_entry = entry;
    end
    out_second <= ring_out_frame && !out_second;
  end

  // ---------------------------------------------------------------------
  // Registers, power and queues
  // ---------------------------------------------------------------------

  task automatic reg_write(logic [7:0] address, logic [15:0] data);
    u_ring.write(address, data);
  endtask

  task automatic reg_expect(logic [7:0] address, logic [15:0] value, logic [15:0] mask, string what);
    logic [15:0] data;
    u_ring.read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("cycle %0d register %h (%s): read %h, expected %h under mask %h", clk_edges, address, what,
                     data, value, mask));
  endtask

  task automatic reg_poll(logic [7:0] address, logic [15:0] value, logic [15:0] mask, int tries, string what);
    logic [15:0] data;
    for (int i = 0; i < tries; i++) begin
      u_ring.read(address, data);
      if ((data & mask) === (value & mask))
        return;
      wait_clk(20);
    end
    fail($sformatf("cycle %0d register %h (%s): still %h after %0d polls, expected %h under mask %h", clk_edges,
                   address, what, data, tries, value, mask));
  endtask

  task automatic power_up();
    reg_write(REG_PWR_CTRL, 16'h0001);
    reg_poll(REG_PWR_STATUS, 16'h000C, 16'h001F, 60, "ON, good, not clamped");
  endtask

  task automatic power_down();
    reg_write(REG_PWR_CTRL, 16'h0000);
    reg_poll(REG_PWR_STATUS, 16'h0010, 16'h0017, 60, "OFF and clamped");
  endtask

  task automatic create_queue(int q, logic [7:0] binding);
    reg_write(REG_Q_SEL, 16'(q));
    reg_write(REG_Q_CFG, {binding, 4'd12, 4'd12});
    reg_write(REG_Q_STATE, 16'(ST_ACTIVE));
    model_create(q, binding);
  endtask

  task automatic check_queue(int q);
    reg_write(REG_Q_SEL, 16'(q));
    reg_expect(REG_Q_STATE, 16'(q_active[q] ? ST_ACTIVE : ST_FREE), 16'h0007, $sformatf("queue %0d state", q));
    if (!q_active[q])
      return;
    reg_expect(REG_Q_SQ, {4'd0, q_sq_tail[q]}, 16'h0FFF, $sformatf("queue %0d SQ tail", q));
    reg_expect(REG_Q_SQH, {4'd0, q_sq_head[q]}, 16'h0FFF, $sformatf("queue %0d SQ head", q));
    reg_expect(REG_Q_CQ, {3'd0, q_phase[q], q_cq_tail[q]}, 16'h1FFF, $sformatf("queue %0d CQ tail and phase", q));
    reg_expect(REG_Q_CQH, {4'd0, q_cq_head[q]}, 16'h0FFF, $sformatf("queue %0d CQ head", q));
    reg_expect(REG_Q_OUTSTANDING, 16'd0, 16'hFFFF, $sformatf("queue %0d outstanding", q));
  endtask

  task automatic check_errors(string label);
    reg_expect(REG_ERR_STATUS, {12'd0, err_expect}, 16'h000F, $sformatf("ERR_STATUS %s", label));
    reg_write(REG_ERR_STATUS, 16'h000F);
    err_expect = '0;
    reg_expect(REG_STRAY_COUNT, 16'(stray_expect), 16'hFFFF, $sformatf("STRAY_COUNT %s", label));
  endtask

  // ---------------------------------------------------------------------
  // Traffic
  // ---------------------------------------------------------------------

  bit          gen_on = 1'b0;
  int          gen_queues[$];
  int          gen_free[$];
  int unsigned gen_cap_pct = 60;
  int unsigned gen_db_pct = 15;
  int unsigned gen_free_pct = 3;
  int unsigned gen_stray_pct = 1;
  int          gen_limit = 12;

  always @(posedge clk) begin
    int q;
    if (gen_on && rst_n && gen_queues.size() > 0) begin
      if (sq_fifo.size() < 3 && chance(gen_cap_pct)) begin
        q = gen_free.size() > 0 && chance(gen_free_pct) ? gen_free[rnd() % gen_free.size()] :
            gen_queues[rnd() % gen_queues.size()];
        if (host_outstanding[q] < gen_limit)
          send_capsule(q);
      end
      if (db_fifo.size() < 2 && chance(gen_db_pct)) begin
        q = gen_free.size() > 0 && chance(gen_free_pct) ? gen_free[rnd() % gen_free.size()] :
            gen_queues[rnd() % gen_queues.size()];
        if (chance(50))
          send_doorbell(q, 1'b0, 16'(rnd()));
        else
          send_doorbell(q, 1'b1, {4'(rnd()), host_consumed[q]});
      end
      if (chance(gen_stray_pct) && be_cids.size() < 4)
        inject_stray();
    end
  end

  function automatic void traffic_on(int first, int count);
    for (int i = 0; i < count; i++)
      gen_queues.push_back(first + i);
    gen_on = 1'b1;
  endfunction

  function automatic void traffic_remove(int first, int count);
    for (int i = gen_queues.size() - 1; i >= 0; i--)
      if (gen_queues[i] >= first && gen_queues[i] < first + count)
        gen_queues.delete(i);
  endfunction

  function automatic bit traffic_idle();
    bit idle;
    idle = sq_fifo.size() == 0 && db_fifo.size() == 0 && !fab_sq_valid && !fab_db_valid && inflight.size() == 0 &&
           be_cids.size() == 0 && !be_presenting && !be_cq_valid && caps_open == 0 && dbs_open == 0;
    for (int q = 0; q < 256; q++)
      if (expect_cq[q].size() > 0)
        idle = 1'b0;
    return idle;
  endfunction

  // Stop the generator, wait until everything sent has ended, and judge every capsule and doorbell
  task automatic settle(string label);
    longint start;
    int passed;
    int rejected;
    gen_on = 1'b0;
    start = clk_edges;
    while (!traffic_idle() && clk_edges - start < 20000)
      step();
    if (!traffic_idle())
      fail($sformatf("cycle %0d settle %s: traffic did not drain: %0d capsules and %0d doorbells open, %0d commands in flight, %0d completions queued",
                     clk_edges, label, caps_open, dbs_open, inflight.size(), be_cids.size()));
    passed = 0;
    rejected = 0;
    foreach (caps[serial]) begin
      if (caps[serial].outcome == OUT_PASS)
        passed++;
      else if (caps[serial].outcome == OUT_REJECT)
        rejected++;
      else if (caps[serial].outcome == OUT_NONE)
        fail($sformatf("settle %s: capsule %0d of queue %0d never left", label, serial, caps[serial].qid));
    end
    note($sformatf("%s: %0d capsules passed and %0d rejected, %0d doorbells, %0d strays, all as expected", label,
                   passed, rejected, dbs.size(), stray_expect));
    caps.delete();
    dbs.delete();
  endtask

  // ---------------------------------------------------------------------
  // Migration
  // ---------------------------------------------------------------------

  function automatic int slot_of(int base, int index);
    return (base + index) % 256;
  endfunction

  // Move an idle range out to the peer and compare what the peer holds with the model
  task automatic migrate_out(int base, int count, int target);
    longint start;
    logic [191:0] expected;
    traffic_remove(base, count);
    start = clk_edges;
    while (clk_edges - start < 5000) begin
      bit busy;
      busy = 1'b0;
      for (int i = 0; i < count; i++)
        if (host_outstanding[slot_of(base, i)] != 0)
          busy = 1'b1;
      if (!busy)
        break;
      step();
    end
    note($sformatf("migrating queues %0d..%0d out to peer slot %0d", base, base + count - 1, target));
    reg_write(REG_MIG_BASE, 16'(base));
    reg_write(REG_MIG_COUNT, 16'(count));
    reg_write(REG_MIG_TARGET, 16'(target));
    reg_write(REG_MIG_STATUS, 16'h00F0);
    reg_write(REG_MIG_CTRL, 16'h0001);
    reg_poll(REG_MIG_STATUS, 16'h0010, 16'h00F0, 200, "outgoing done without error");
    wait_clk(20);
    for (int i = 0; i < count; i++) begin
      expected = model_record(slot_of(base, i));
      if (u_peer.slot_state[slot_of(target, i)] != 1 || u_peer.slot_record[slot_of(target, i)] !== expected)
        fail($sformatf("cycle %0d migration: peer slot %0d state %0d holds %h, queue %0d was %h", clk_edges,
                       slot_of(target, i), u_peer.slot_state[slot_of(target, i)],
                       u_peer.slot_record[slot_of(target, i)], slot_of(base, i), expected));
      q_active[slot_of(base, i)] = 1'b0;
      gen_free.push_back(slot_of(base, i));
    end
    for (int i = 0; i < count; i++)
      check_queue(slot_of(base, i));
    note("outgoing migration done, peer holds the model's records");
  endtask

  // Records for an incoming image: consistent contexts with nothing outstanding
  function automatic void make_records(int count, ref logic [191:0] records[$], ref logic [63:0] commits[$]);
    logic [191:0] record;
    logic [63:0] commit;
    logic [11:0] head;
    logic [15:0] submitted;
    records.delete();
    commits.delete();
    for (int i = 0; i < count; i++) begin
      head = 12'(rnd());
      submitted = 16'(rnd());
      record = '0;
      record[11:0] = 12'(rnd());
      record[23:12] = head;
      record[27:24] = 4'd12;
      record[35:28] = 8'(rnd());
      record[51:36] = submitted;
      record[64 + 11:64] = 12'(rnd());
      record[64 + 23:64 + 12] = record[64 + 11:64];
      record[64 + 24] = 1'(rnd());
      record[64 + 28:64 + 25] = 4'd12;
      record[64 + 44:64 + 29] = submitted;
      record[64 + 56:64 + 45] = head;
      record[128 + 7:128] = 8'(rnd());
      records.push_back(record);
      commit = '0;
      commit[11:0] = 12'(rnd());
      commit[23:12] = record[64 + 23:64 + 12];
      commit[31:24] = 8'(rnd());
      commits.push_back(commit);
    end
  endfunction

  logic [191:0] in_records[$];
  logic [63:0]  in_commits[$];
  int           in_slot = 0;

  // Queue an image at the peer; the port takes it whenever its incoming side is ready
  function automatic void peer_send_image(int slot, int count);
    make_records(count, in_records, in_commits);
    in_slot = slot;
    u_peer.own_commit = in_commits;
    u_peer.auto_commit = 1'b1;
    u_peer.send_image(8'(slot), count, in_records, 1'b0, 1'b0);
  endfunction

  // Wait for the slots of the image to become ACTIVE, then carry traffic on them
  task automatic await_incoming(string label);
    longint start;
    start = clk_edges;
    while (!u_peer.idle() && clk_edges - start < 5000)
      step();
    wait_clk(20);
    for (int i = 0; i < in_records.size(); i++) begin
      reg_write(REG_Q_SEL, 16'(slot_of(in_slot, i)));
      reg_poll(REG_Q_STATE, 16'(ST_ACTIVE), 16'h0007, 20, $sformatf("incoming slot %0d ACTIVE %s", slot_of(in_slot, i), label));
      model_install(slot_of(in_slot, i), in_records[i], in_commits[i]);
      for (int j = gen_free.size() - 1; j >= 0; j--)
        if (gen_free[j] == slot_of(in_slot, i))
          gen_free.delete(j);
    end
    reg_poll(REG_MIG_STATUS, 16'h1000, 16'h1000, 20, $sformatf("incoming done %s", label));
    reg_write(REG_MIG_STATUS, 16'hF0F0);
    for (int i = 0; i < in_records.size(); i++)
      check_queue(slot_of(in_slot, i));
    note($sformatf("incoming slots %0d..%0d ACTIVE %s", in_slot, in_slot + in_records.size() - 1, label));
  endtask

  // ---------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------

  // Forget what the port forgot when rst_n fell, and let the agents drop what they hold
  task automatic forget_port();
    fabric_flush = 1'b1;
    backend_flush = 1'b1;
    peer_link_reset = 1'b1;
    model_clear();
    gen_queues.delete();
    gen_free.delete();
    @(posedge clk);
    #0.05;
    fabric_flush = 1'b0;
    backend_flush = 1'b0;
    peer_link_reset = 1'b0;
    judging = 1'b1;
  endtask

  task automatic drop_rst_n();
    rst_n = 1'b0;
    rst_fall = clk_edges;
  endtask

  task automatic raise_rst_n();
    rst_n = 1'b1;
    rst_rise = clk_edges;
  endtask

  task automatic drop_ring_rst_n();
    ring_rst_n = 1'b0;
    ring_fall = clk_edges;
  endtask

  task automatic raise_ring_rst_n();
    ring_rst_n = 1'b1;
    ring_rise = clk_edges;
  endtask

  // Hold ring_rst_n low for its length in ring_clk edges, from wherever it falls
  task automatic ring_reset_pulse();
    drop_ring_rst_n();
    repeat (ring_rst_cycles)
      @(posedge ring_clk);
    #0.05;
    raise_ring_rst_n();
  endtask

  // Hold rst_n low for its length in clk edges
  task automatic port_reset_pulse(bit forget);
    drop_rst_n();
    if (forget) begin
      wait_clk(6);
      forget_port();
      repeat (rst_cycles - 7)
        @(posedge clk);
    end else begin
      repeat (rst_cycles)
        @(posedge clk);
    end
    #0.05;
    raise_rst_n();
  endtask

  // Place one frame on the ring from now, so that the next ring_clk edge takes its word 0
  bit direct_done = 1'b0;

  task automatic direct_frame_now(logic [15:0] word0, logic [15:0] word1);
    ring_checking = 1'b0;
    direct_on = 1'b1;
    direct_data = word0;
    direct_frame = 1'b1;
    @(posedge ring_clk);
    #0.2;
    if (!ring_out_frame)
      fail($sformatf("cycle %0d ring: the placed frame did not come back", clk_edges));
    direct_done = ring_out_frame && ring_out_data[13];
    direct_data = word1;
    @(posedge ring_clk);
    #0.2;
    direct_frame = 1'b0;
    direct_data = '0;
    @(posedge ring_clk);
    #0.2;
    direct_on = 1'b0;
    repeat (3)
      @(posedge ring_clk);
    ring_checking = 1'b1;
  endtask

  // Offer an access on every input port at the first clk edge after a reset ends. Arm it two
  // edges before that edge, since the drivers present what they hold one edge later.
  bit          sample_request = 1'b0;
  bit          first_sampled = 1'b0;
  logic [7:0]  first_ports = '0;

  task automatic arm_first_accesses(int capsule_queue, int peer_slot);
    sq_gap_pct = 0;
    be_gap_pct = 0;
    send_capsule(capsule_queue);
    send_doorbell(capsule_queue, 1'b0, 16'(rnd()));
    inject_stray();
    peer_send_image(peer_slot, 4);
  endtask

  always @(posedge clk)
    if (sample_request) begin
      first_ports = {fab_sq_valid, fab_db_valid, be_cq_valid, peer_rx_valid, fab_sq_ready, fab_db_ready,
                     be_cq_ready, peer_rx_ready};
      sample_request = 1'b0;
      first_sampled = 1'b1;
    end

  // Call at the release; the next clk edge is sampled
  task automatic request_first_sample();
    first_sampled = 1'b0;
    sample_request = 1'b1;
  endtask

  task automatic report_first_accesses();
    while (!first_sampled)
      step();
    sq_gap_pct = 20;
    be_gap_pct = 15;
    note($sformatf("first clk edge after the release: valid sq %b db %b be_cq %b peer_rx %b, ready sq %b db %b be_cq %b peer_rx %b",
                   first_ports[7], first_ports[6], first_ports[5], first_ports[4], first_ports[3], first_ports[2],
                   first_ports[1], first_ports[0]));
    if (first_ports[7:4] != 4'hF)
      fail("bench: not every input port had an access at the first clk edge after the release");
  endtask

  // Both resets together at their lengths from time 0, then the registers' reset values
  task automatic bring_up();
    fork
      begin
        repeat (rst_cycles)
          @(posedge clk);
        #0.05;
        raise_rst_n();
      end
      begin
        repeat (ring_rst_cycles)
          @(posedge ring_clk);
        #0.05;
        raise_ring_rst_n();
      end
      begin
        repeat (3)
          @(posedge ring_clk);
        ring_checking = 1'b1;
      end
      begin
        wait_clk(6);
        forget_port();
      end
    join
    wait_clk(8);
    note($sformatf("out of reset, rst_n %0d clk cycles, ring_rst_n %0d ring_clk cycles; before it acted %0d of %0d sampled register and control output bits were 1",
                   rst_cycles, ring_rst_cycles, start_ones, start_bits));
    if (random_start && start_ones < start_bits / 4)
      fail($sformatf("random start: only %0d of %0d sampled bits were 1 before the reset, so the start state was not random",
                     start_ones, start_bits));
`ifdef LMP_RESETS_NETLIST
    // The netlist's flops store the inverted value, so a start from all zeros shows mostly ones
    if (random_start && start_ones > start_bits * 3 / 4)
      fail($sformatf("random start: %0d of %0d sampled bits were 1 before the reset, so the start state was not random",
                     start_ones, start_bits));
`endif
    reg_expect(REG_ERR_STATUS, 16'h0000, 16'hFFFF, "ERR_STATUS reset value");
    reg_expect(REG_STRAY_COUNT, 16'h0000, 16'hFFFF, "STRAY_COUNT reset value");
    check_reset_values();
  endtask

  task automatic check_reset_values();
    reg_expect(REG_ID, ID_VALUE, 16'hFFFF, "ID");
    reg_expect(REG_PWR_CTRL, 16'h0000, 16'hFFFF, "PWR_CTRL reset value");
    reg_expect(REG_PWR_STATUS, 16'h0010, 16'h003F, "PWR_STATUS reset value");
    reg_expect(REG_MIG_BASE, 16'h0000, 16'hFFFF, "MIG_BASE reset value");
    reg_expect(REG_MIG_COUNT, 16'h0001, 16'hFFFF, "MIG_COUNT reset value");
    reg_expect(REG_MIG_STATUS, 16'h0000, 16'hFFFF, "MIG_STATUS reset value");
    reg_expect(REG_MIG_DRAIN_TIMEOUT, 16'h0100, 16'hFFFF, "MIG_DRAIN_TIMEOUT reset value");
    reg_expect(REG_MIG_RX_CTRL, 16'h0000, 16'hFFFF, "MIG_RX_CTRL reset value");
    reg_expect(REG_MIG_IMAGE, 16'h0000, 16'hFFFF, "MIG_IMAGE reset value");
    reg_expect(REG_Q_SEL, 16'h0000, 16'hFFFF, "Q_SEL reset value");
    reg_expect(REG_Q_CFG, 16'h0000, 16'hFFFF, "Q_CFG reset value");
    for (int q = 0; q < 256; q += 51) begin
      reg_write(REG_Q_SEL, 16'(q));
      reg_expect(REG_Q_STATE, 16'(ST_FREE), 16'hFFFF, $sformatf("queue %0d FREE after reset", q));
    end
    reg_write(REG_Q_SEL, 16'h0000);
  endtask

  // Traffic on every queue kind, a migration each way, then the registers of every queue that moved
  task automatic full_sequence(string label, int base, int target, int slot);
    logic [15:0] status;
    note($sformatf("full traffic sequence %s", label));
`ifdef LMP_RESETS_NETLIST
    // Read the power state through the ring on a netlist
    u_ring.read(REG_PWR_STATUS, status);
    if ((status & 16'h001F) != 16'h000C)
      power_up();
`else
    if (dut.pwr_state != 3'd4)
      power_up();
`endif
    reg_write(REG_MIG_RX_CTRL, 16'h0001);
    for (int q = base; q < base + 16; q++)
      if (!q_active[q])
        create_queue(q, 8'hA0 + 8'(q));
    for (int q = base + 16; q < base + 20; q++)
      gen_free.push_back(q);
    traffic_on(base, 16);
    wait_clk(1500);
    migrate_out(base + 4, 4, target);
    wait_clk(200);
    peer_send_image(slot, 4);
    await_incoming(label);
    traffic_on(slot, 4);
    wait_clk(1500);
    settle(label);
    for (int q = base; q < base + 16; q += 3)
      check_queue(q);
    for (int i = 0; i < 4; i++)
      check_queue(slot_of(slot, i));
    check_errors(label);
    gen_queues.delete();
    gen_free.delete();
  endtask

  // ---------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------

  // rst_n alone in mid-traffic, with a migration going out
  task automatic case_rst_n();
    logic [15:0] data;
    bring_up();
    full_sequence("before rst_n", 0, 40, 100);
    power_up();
    for (int q = 32; q < 48; q++)
      create_queue(q, 8'h30);
    traffic_on(0, 4);
    traffic_on(8, 8);
    wait_clk(int'(rnd_range(200, 600)));
    u_peer.reply_delay_min = 200;
    u_peer.reply_delay_max = 300;
    reg_write(REG_MIG_BASE, 16'd32);
    reg_write(REG_MIG_COUNT, 16'd16);
    reg_write(REG_MIG_TARGET, 16'd140);
    reg_write(REG_MIG_CTRL, 16'h0001);
    wait_clk(int'(rnd_range(20, 200)));

    note($sformatf("rst_n alone for %0d cycles in mid-traffic", rst_cycles));
    drop_rst_n();
    wait_clk(6);
    forget_port();
    u_peer.reply_delay_min = 2;
    u_peer.reply_delay_max = 40;
    wait_clk(1);
    arm_first_accesses(3, 200);
    repeat (rst_cycles - 8)
      @(posedge clk);
    #0.05;
    raise_rst_n();
    request_first_sample();
    direct_frame_now({OP_WRITE, 2'b00, 4'h0, REG_MIG_BASE}, 16'h005A);
    report_first_accesses();
    note($sformatf("frame in the first ring cycle after the release %s", direct_done ? "done" : "not taken"));
    if (!direct_done)
      reg_write(REG_MIG_BASE, 16'h005A);
    reg_expect(REG_MIG_BASE, 16'h005A, 16'hFFFF, "MIG_BASE written in the first ring cycle after rst_n");
    reg_expect(REG_MIG_TARGET, 16'h0000, 16'hFFFF, "MIG_TARGET cleared by rst_n");
    reg_write(REG_MIG_BASE, 16'h0000);
    wait_clk(100);
    settle("accesses after rst_n");
    check_errors("after rst_n: capsule and doorbell rejected, one stray");
    check_reset_values();
    reg_write(REG_MIG_RX_CTRL, 16'h0001);
    power_up();
    await_incoming("after rst_n");
    full_sequence("after rst_n", 0, 60, 120);
  endtask

  // ring_rst_n alone in mid-traffic; the clk domain and its traffic carry on
  task automatic case_ring_rst_n();
    realtime release_time;
    bring_up();
    full_sequence("before ring_rst_n", 0, 40, 100);
    reg_write(REG_MIG_BASE, 16'h0033);
    reg_write(REG_MIG_TARGET, 16'h0044);
    reg_write(REG_MIG_DRAIN_TIMEOUT, 16'h0222);
    traffic_on(0, 4);
    traffic_on(8, 8);
    wait_clk(int'(rnd_range(200, 600)));

    note($sformatf("ring_rst_n alone for %0d ring_clk cycles in mid-traffic", ring_rst_cycles));
    drop_ring_rst_n();
    repeat (ring_rst_cycles - 1)
      @(posedge ring_clk);
    release_time = $realtime + 4.0;
    forever begin
      step();
      if ($realtime - 0.05 + 2.222 > release_time)
        break;
    end
    arm_first_accesses(9, 200);
    @(posedge ring_clk);
    #0.05;
    raise_ring_rst_n();
    request_first_sample();
    direct_frame_now({OP_WRITE, 2'b00, 4'h0, REG_MIG_TARGET}, 16'h0055);
    report_first_accesses();
    note($sformatf("frame in the first ring cycle after the release %s", direct_done ? "done" : "not taken"));
    if (!direct_done)
      reg_write(REG_MIG_TARGET, 16'h0055);
    reg_expect(REG_MIG_TARGET, 16'h0055, 16'hFFFF, "MIG_TARGET written in the first ring cycle after ring_rst_n");
    reg_expect(REG_MIG_BASE, 16'h0033, 16'hFFFF, "MIG_BASE kept over ring_rst_n");
    reg_expect(REG_MIG_DRAIN_TIMEOUT, 16'h0222, 16'hFFFF, "MIG_DRAIN_TIMEOUT kept over ring_rst_n");
    reg_expect(REG_MIG_RX_CTRL, 16'h0001, 16'hFFFF, "MIG_RX_CTRL kept over ring_rst_n");
    reg_expect(REG_PWR_STATUS, 16'h000C, 16'h001F, "partition still on over ring_rst_n");
    await_incoming("after ring_rst_n");
    wait_clk(500);
    settle("after ring_rst_n");
    for (int q = 0; q < 16; q += 3)
      check_queue(q);
    check_errors("after ring_rst_n");
    full_sequence("after ring_rst_n", 0, 60, 120);
  endtask

  // The partition's reset through PWR_CTRL in mid-traffic, cutting an outgoing migration
  task automatic case_partition();
    logic [15:0] status;
    bring_up();
    full_sequence("before the partition reset", 0, 40, 100);
    power_up();
    for (int q = 32; q < 64; q++)
      create_queue(q, 8'h30);
    traffic_on(0, 4);
    traffic_on(8, 8);
    wait_clk(int'(rnd_range(200, 600)));

    // Leave the peer silent, so that the power-down cuts the migration before any ACK
    u_peer.reply_mode = 2;
    reg_write(REG_MIG_ACK_TIMEOUT, 16'h0010);
    note("migrating queues 32..63 out, then power-down in mid-stream");
    reg_write(REG_MIG_BASE, 16'd32);
    reg_write(REG_MIG_COUNT, 16'd32);
    reg_write(REG_MIG_TARGET, 16'd160);
    reg_write(REG_MIG_STATUS, 16'h00F0);
    reg_write(REG_MIG_CTRL, 16'h0001);
    wait_clk(int'(rnd_range(0, 150)));
    power_down();
    u_peer.reply_mode = 0;
    u_peer.in_beats.delete();
    reg_write(REG_PWR_CTRL, 16'h0001);

    // Arm an access on every port for the cycle after the partition's reset is released
`ifdef LMP_RESETS_NETLIST
    // Count the partition's clock edges since its rail came up, as its reset lasts 32 of them
    while (!(mig_pwr_good && partition_wake_edges == 31))
      step();
    arm_first_accesses(9, 200);
    while (!dut.u_mig.rst_n)
      step();
`else
    while (!(dut.pwr_state == 3'd2 && dut.u_pwr_ctrl.count == 5'd31))
      step();
    arm_first_accesses(9, 200);
    while (!dut.mig_rst_n)
      step();
`endif
    request_first_sample();
    direct_frame_now({OP_WRITE, 2'b00, 4'h0, REG_MIG_TARGET}, 16'h0066);
    report_first_accesses();
    if (!direct_done)
      fail($sformatf("cycle %0d ring: a write in the first ring cycle after the partition's reset was not taken",
                     clk_edges));
    reg_expect(REG_MIG_TARGET, 16'h0066, 16'hFFFF, "MIG_TARGET written in the first cycle after the partition reset");
    reg_poll(REG_PWR_STATUS, 16'h000C, 16'h001F, 60, "ON after the partition reset");
    // Error 5 when the power-down cut the migration, 4 when it waited for the ACK timeout
    u_ring.read(REG_MIG_STATUS, status);
    note($sformatf("outgoing error %0d after the power-down", status[7:5]));
    if (status[7:5] != 3'd5 && status[7:5] != 3'd4 || status[4])
      fail($sformatf("cycle %0d migration: MIG_STATUS %h after a power-down during an outgoing migration, expected error 5 or 4",
                     clk_edges, status));
    reg_write(REG_MIG_STATUS, 16'h00F0);
    reg_write(REG_MIG_ACK_TIMEOUT, 16'h0100);
    reg_write(REG_Q_SEL, 16'd32);
    reg_expect(REG_Q_STATE, 16'(ST_ACTIVE), 16'h0007, "queue 32 ACTIVE after the cut migration");
    reg_write(REG_Q_SEL, 16'd63);
    reg_expect(REG_Q_STATE, 16'(ST_ACTIVE), 16'h0007, "queue 63 ACTIVE after the cut migration");
    await_incoming("after the partition reset");
    if (partition_resets != 2)
      fail($sformatf("partition: %0d reset releases seen, expected 2", partition_resets));
    wait_clk(500);
    settle("after the partition reset");
    check_errors("after the partition reset");
    gen_queues.delete();
    full_sequence("after the partition reset", 0, 60, 120);
    traffic_on(32, 32);
    wait_clk(800);
    settle("on the range that the power-down cut");
    for (int q = 32; q < 64; q += 7)
      check_queue(q);
  endtask

  // The partition drives its outgoing state on its own pins, which pass the clamp while it is on
`ifdef LMP_RESETS_NETLIST
  `define LMP_RESETS_TX_STATE dut.u_mig.mstat_tx_state
`else
  `define LMP_RESETS_TX_STATE dut.mig_tx_state_clamped
`endif

  // A power-down requested at stepped points of an outgoing migration, through every window of the
  // hold-off; afterwards each queue of the range must have exactly one owner, this port or the peer
  task automatic case_holdoff();
    logic [15:0] data;
    int base;
    int moved;
    int stayed;
    int seen[16];
    logic [3:0] tx_state;
    string windows;
    longint start;
    for (int i = 0; i < 16; i++)
      seen[i] = 0;
    bring_up();
    power_up();
    reg_write(REG_MIG_RX_CTRL, 16'h0001);
    moved = 0;
    stayed = 0;
    for (int k = 0; k < 50; k++) begin
      base = 16 + 4 * k;
      for (int q = base; q < base + 4; q++)
        create_queue(q, 8'h40);
      reg_write(REG_MIG_BASE, 16'(base));
      reg_write(REG_MIG_COUNT, 16'd4);
      reg_write(REG_MIG_TARGET, 16'(base));
      reg_write(REG_MIG_STATUS, 16'h00F0);
      reg_write(REG_MIG_CTRL, 16'h0001);
      wait_clk(k * 4);
      start = clk_edges;
      reg_write(REG_PWR_CTRL, 16'h0000);
      tx_state = `LMP_RESETS_TX_STATE;
      seen[tx_state]++;
      reg_poll(REG_PWR_STATUS, 16'h0010, 16'h0017, 200, "OFF after a power-down during a migration");
      note($sformatf("power-down requested %0d cycles after the start in outgoing state %0d, partition off %0d cycles later",
                     k * 4, tx_state, clk_edges - start));
      power_up();
      start = clk_edges;
      while (!u_peer.idle() && clk_edges - start < 3000)
        step();
      wait_clk(50);
      for (int i = 0; i < 4; i++) begin
        reg_write(REG_Q_SEL, 16'(base + i));
        u_ring.read(REG_Q_STATE, data);
        if ((data == 16'(ST_ACTIVE)) == (u_peer.slot_state[base + i] == 1) ||
            (data != 16'(ST_ACTIVE) && data != 16'(ST_FREE)) || u_peer.slot_state[base + i] > 1)
          fail($sformatf("cycle %0d holdoff: power-down %0d cycles after the start left queue %0d %s here and %0d at the peer",
                         clk_edges, k * 4, base + i, state_name(int'(data)), u_peer.slot_state[base + i]));
        if (data == 16'(ST_ACTIVE))
          stayed++;
        else
          moved++;
      end
    end
    windows = "";
    for (int i = 0; i < 16; i++)
      if (seen[i] > 0)
        windows = {windows, $sformatf(" %0d:%0d", i, seen[i])};
    note($sformatf("%0d queues stayed and %0d moved; requests by outgoing state:%s", stayed, moved, windows));
  endtask

  // Both resets together from a random state, then a full traffic sequence
  task automatic case_random();
    bring_up();
    full_sequence("after both resets from a random state", 0, 40, 100);
    power_down();
    power_up();
    full_sequence("after a power cycle", 32, 60, 120);
  endtask

  // Resets falling in each clk cycle of a ring request and its acknowledge
  localparam int KIND_WRITE = 0;
  localparam int KIND_READ = 1;
  localparam int KIND_QUEUE = 2;
  localparam int GRACE = 16;

  bit reset_started = 1'b0;
  longint sweep_fall = 0;
  longint sweep_rise = 0;

  task automatic sweep_reset(bit port_side, bit ring_side);
    reset_started = 1'b1;
    sweep_fall = clk_edges;
    fork
      if (port_side)
        port_reset_pulse(1'b1);
      if (ring_side)
        ring_reset_pulse();
    join
    sweep_rise = clk_edges;
  endtask

  function automatic string kind_name(int kind);
    case (kind)
      KIND_WRITE: return "register write";
      KIND_READ:  return "register read";
      default:    return "queue create";
    endcase
  endfunction

  task automatic case_sweep(bit port_side, bit ring_side);
    string       name;
    logic [15:0] data;
    logic [15:0] value;
    logic [15:0] previous;
    logic [15:0] preset;
    logic [15:0] status;
    longint      entry;
    int          counts[3][3];
    int          outcome;
    int          points;
    if (port_side && ring_side)
      name = "both resets";
    else if (port_side)
      name = "rst_n";
    else
      name = "ring_rst_n";
    for (int i = 0; i < 3; i++)
      for (int j = 0; j < 3; j++)
        counts[i][j] = 0;
    bring_up();
    previous = 16'h0100;
    points = 0;
    for (int kind = 0; kind < 3; kind++) begin
      note($sformatf("%s across a ring %s, fall from %0d to %0d clk cycles after word 0", name, kind_name(kind),
                     sweep_first, sweep_last));
      for (int offset = sweep_first; offset <= sweep_last; offset++) begin
        value = 16'h1000 + 16'(points);
        preset = 16'h2000 + 16'(points);
        reset_started = 1'b0;
        for (int i = 0; i < 4; i++)
          last_done_entry[i] = -1;

        // Set up the register or queue that the access touches
        if (kind == KIND_READ)
          reg_write(REG_MIG_ACK_TIMEOUT, preset);
        if (kind == KIND_QUEUE) begin
          reg_write(REG_Q_SEL, 16'd9);
          reg_write(REG_Q_CFG, 16'h50CC);
        end
        if (points % 2)
          reg_expect(REG_ID, ID_VALUE, 16'hFFFF, "ID between sweep points");
        wait_clk(int'(rnd_range(0, 3)));

        fork
          begin
            if (offset < 0) begin
              while (!reset_started)
                @(posedge clk);
              wait_clk(-offset);
            end
            case (kind)
              KIND_WRITE: reg_write(REG_MIG_DRAIN_TIMEOUT, value);
              KIND_READ: u_ring.read(REG_MIG_ACK_TIMEOUT, data);
              default: reg_write(REG_Q_STATE, 16'(ST_ACTIVE));
            endcase
          end
          begin
            if (offset >= 0) begin
              @(posedge clk);
              while (!ring_in_frame)
                @(posedge clk);
              wait_clk(offset);
            end else begin
              #0.05;
            end
            sweep_reset(port_side, ring_side);
          end
        join

        // Judge the access by when its frame entered against the reset
        entry = kind == KIND_READ ? last_done_entry[OP_READ] : last_done_entry[OP_WRITE];
        outcome = entry > sweep_rise ? 0 : entry <= sweep_fall + GRACE ? 1 : 2;
        counts[kind][outcome]++;
        if (outcome == 2)
          fail($sformatf("%s offset %0d: frame entering at cycle %0d was done while the reset was low (%0d to %0d)",
                         name, offset, entry, sweep_fall, sweep_rise));
        case (kind)
          KIND_WRITE: begin
            u_ring.read(REG_MIG_DRAIN_TIMEOUT, data);
            if (outcome == 0 && data !== value)
              fail($sformatf("%s offset %0d: write done after the reset reads back %h, wrote %h", name, offset, data,
                             value));
            if (outcome == 1 && port_side && data !== 16'h0100)
              fail($sformatf("%s offset %0d: write done before the reset reads back %h, not the reset value", name,
                             offset, data));
            if (outcome == 1 && !port_side && data !== value && data !== previous)
              fail($sformatf("%s offset %0d: reads back %h, neither %h nor %h", name, offset, data, value, previous));
            previous = data;
          end
          KIND_READ: begin
            if (outcome == 0 && data !== (port_side ? 16'h0100 : preset))
              fail($sformatf("%s offset %0d: read done after the reset returned %h, expected %h", name, offset, data,
                             port_side ? 16'h0100 : preset));
            if (outcome == 1 && data !== preset && data !== 16'h0000 && !(port_side && data === 16'h0100))
              fail($sformatf("%s offset %0d: read across the reset returned %h, neither %h nor a reset value", name,
                             offset, data, preset));
          end
          default: begin
            reg_write(REG_Q_SEL, 16'd9);
            u_ring.read(REG_Q_STATE, data);
            if (port_side && data !== 16'(ST_FREE))
              fail($sformatf("%s offset %0d: queue 9 is %h after rst_n, which clears Q_CFG and every queue", name,
                             offset, data));
            if (!port_side && outcome == 0 && data !== 16'(ST_ACTIVE))
              fail($sformatf("%s offset %0d: create done after the reset left queue 9 %h", name, offset, data));
            if (!port_side && outcome == 1 && data !== 16'(ST_ACTIVE) && data !== 16'(ST_FREE))
              fail($sformatf("%s offset %0d: queue 9 is %h after a create across the reset", name, offset, data));

            // Check that the create was applied at most once. A second create of the now ACTIVE
            // queue is refused, which shows a request that the handshake replayed after the reset.
            if (!port_side) begin
              u_ring.read(REG_ERR_STATUS, status);
              if (status[3])
                fail($sformatf("%s offset %0d: create applied twice, ERR_STATUS %h shows a refused queue write",
                               name, offset, status));
            end

            if (data === 16'(ST_ACTIVE))
              reg_write(REG_Q_STATE, 16'(ST_FREE));
            reg_write(REG_ERR_STATUS, 16'h000F);
          end
        endcase

        // The next access must see no stale request or acknowledge
        reg_write(REG_MIG_TARGET, 16'(points));
        reg_expect(REG_MIG_TARGET, 16'(points & 8'hFF), 16'hFFFF, $sformatf("MIG_TARGET after %s at offset %0d", name,
                                                                           offset));
        reg_expect(REG_ID, ID_VALUE, 16'hFFFF, $sformatf("ID after %s at offset %0d", name, offset));
        points++;
      end
      note($sformatf("%s sweep: %0d accesses done after the reset, %0d before it, %0d inside it", kind_name(kind),
                     counts[kind][0], counts[kind][1], counts[kind][2]));
    end
    reg_expect(REG_ERR_STATUS, 16'h0000, 16'h0007, "ERR_STATUS after the sweep");
  endtask

  // ---------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------

  initial begin
    #0.01;
    note($sformatf("seed %0d, rst_n %0d clk cycles, ring_rst_n %0d ring_clk cycles, ring_clk phase %.2f ns%s", seed,
                   rst_cycles, ring_rst_cycles, ring_phase_ns, random_start ? ", random start state" : ""));
    case (case_name)
      "rst_n":            case_rst_n();
      "ring_rst_n":       case_ring_rst_n();
      "partition":        case_partition();
      "random":           case_random();
      "holdoff":          case_holdoff();
      "sweep_rst_n":      case_sweep(1'b1, 1'b0);
      "sweep_ring_rst_n": case_sweep(1'b0, 1'b1);
      "sweep_both":       case_sweep(1'b1, 1'b1);
      default:            fail($sformatf("no case %s", case_name));
    endcase
    if (reset_bad_cycles > 0)
      fail($sformatf("reset: %0d cycles with a ready or valid output at 1 while the port was in reset, first %s",
                     reset_bad_cycles, reset_bad_first));
    if (partition_bad_cycles > 0)
      fail($sformatf("partition: %0d cycles with a peer port active in reset or clamped", partition_bad_cycles));
    if (partition_hidden_beats > 0)
      fail($sformatf("partition: took %0d peer_rx beats behind its clamp, which the peer never sent", partition_hidden_beats));
    if (errors == 0)
      $display("RESULT %s pass", case_name);
    else
      $display("RESULT %s fail, %0d errors", case_name, errors);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(4ms);
    fail("time limit of 4 ms reached");
    $display("RESULT %s fail, %0d errors", case_name, errors);
    $finish;
  end

  // Stop early after too many failures
  always @(posedge clk)
    if (errors > 20) begin
      $display("RESULT %s fail, %0d errors", case_name, errors);
      $finish;
    end

endmodule
