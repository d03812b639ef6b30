// Queue-context engine
module lmp_qctx (
  input  logic         clk,
  input  logic         rst_n,

  // doorbells
  input  logic         fab_db_valid,
  output logic         fab_db_ready,
  input  logic [63:0]  fab_db_data,
  output logic         reject_valid,
  input  logic         reject_ready,
  output logic [7:0]   reject_qid,
  output logic [63:0]  reject_data,
  output logic         err_db_reject,
  output logic         db_cq_valid,
  output logic [7:0]   db_cq_qid,
  output logic [11:0]  db_cq_head,

  // capsule state check
  input  logic [7:0]   check_qid,
  output logic         check_active,

  // word S for capsules
  input  logic         sq_read_valid,
  input  logic [7:0]   sq_read_qid,
  output logic [63:0]  sq_read_word,
  input  logic         sq_write_valid,
  input  logic [7:0]   sq_write_qid,
  input  logic [11:0]  sq_write_head,
  input  logic [11:0]  sq_write_count,

  // word C for completions
  input  logic         cq_read_valid,
  input  logic [7:0]   cq_read_qid,
  output logic [63:0]  cq_read_word,
  input  logic         cq_write_valid,
  input  logic [7:0]   cq_write_qid,
  input  logic [63:0]  cq_write_word,

  // interrupt word access through lmp_irq
  output logic         irq_valid,
  input  logic         irq_ready,
  output logic [1:0]   irq_op,
  output logic [7:0]   irq_qid,
  output logic [9:0]   irq_wdata,
  input  logic [9:0]   irq_rdata,

  // drain query
  output logic [7:0]   query_qid,
  input  logic         query_capsule,
  input  logic         query_completion,
  input  logic         query_order,

  // migration access port
  input  logic         mig_isolate,
  input  logic         mig_idle,
  input  logic         mctx_req_valid,
  output logic         mctx_req_ready,
  input  logic [3:0]   mctx_req_op,
  input  logic [7:0]   mctx_req_qid,
  input  logic [8:0]   mctx_req_count,
  input  logic [137:0] mctx_req_wdata,
  output logic         mctx_rsp_valid,
  output logic         mctx_rsp_ok,
  output logic [191:0] mctx_rsp_data,

  // queue registers
  input  logic         qreg_req_valid,
  output logic         qreg_req_ready,
  input  logic         qreg_req_write,
  input  logic [3:0]   qreg_req_addr,
  input  logic [7:0]   qreg_req_qid,
  input  logic [15:0]  qreg_req_wdata,
  input  logic [15:0]  qreg_cfg,
  output logic         qreg_rsp_valid,
  output logic         qreg_rsp_taken,
  output logic [15:0]  qreg_rsp_rdata,

  // memory BIST: S even, C even, S odd, C odd
  input  logic         bist_en,
  input  logic [3:0]   bist_ce,
  input  logic         bist_we,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   bist_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]  bist_wdata,
  output logic [255:0] bist_rdata
);

  // queue states
  localparam logic [2:0] FREE      = 3'd0;
  localparam logic [2:0] ACTIVE    = 3'd1;
  localparam logic [2:0] QUIESCED  = 3'd2;
  localparam logic [2:0] FROZEN    = 3'd3;
  localparam logic [2:0] PENDING   = 3'd4;
  localparam logic [2:0] RELEASING = 3'd5;

  // access operations
  localparam logic [3:0] OP_READ         = 4'd0;
  localparam logic [3:0] OP_SNAPSHOT     = 4'd1;
  localparam logic [3:0] OP_DRAIN_CHECK  = 4'd2;
  localparam logic [3:0] OP_QUIESCE      = 4'd3;
  localparam logic [3:0] OP_ABORT        = 4'd4;
  localparam logic [3:0] OP_RELEASE      = 4'd5;
  localparam logic [3:0] OP_FREE         = 4'd6;
  localparam logic [3:0] OP_RESERVE      = 4'd7;
  localparam logic [3:0] OP_INSTALL      = 4'd8;
  localparam logic [3:0] OP_COMMIT_APPLY = 4'd9;
  localparam logic [3:0] OP_ACTIVATE     = 4'd10;
  localparam logic [3:0] OP_PENDING_CHECK = 4'd11;

  // queue register addresses minus 0x20
  localparam logic [3:0] REG_STATE       = 4'd1;
  localparam logic [3:0] REG_CFG         = 4'd2;
  localparam logic [3:0] REG_IRQ         = 4'd3;
  localparam logic [3:0] REG_SQ          = 4'd4;
  localparam logic [3:0] REG_SQH         = 4'd5;
  localparam logic [3:0] REG_CQ          = 4'd6;
  localparam logic [3:0] REG_CQH         = 4'd7;
  localparam logic [3:0] REG_OUTSTANDING = 4'd8;

  // interrupt access operations
  localparam logic [1:0] IRQ_READ = 2'd0;
  localparam logic [1:0] IRQ_WORD = 2'd1;
  localparam logic [1:0] IRQ_USER = 2'd2;

  // word field masks
  localparam logic [63:0] MASK_SQ_TAIL  = 64'hfff;
  localparam logic [63:0] MASK_CQ_HEAD  = 64'hfff << 12;
  localparam logic [63:0] MASK_CQ_COPY  = 64'hfff << 52;
  localparam logic [63:0] MASK_CAPSULE  = (64'hfff << 12) | (64'hfff << 36);
  localparam logic [63:0] MASK_COMPLETE = 64'hfff | (64'h1 << 24) | (64'hffff << 29) | (64'hfff << 45);

  logic [15:0][15:0][2:0] state;

  // context SRAM ports
  logic [3:0]   ram_read;
  logic [6:0]   ram_read_row [4];
  logic [63:0]  ram_rdata [4];
  logic [3:0]   ram_write;
  logic [6:0]   ram_write_row [4];
  logic [63:0]  ram_wdata [4];
  logic [63:0]  ram_wmask [4];
  logic [3:0]   traffic_read;
  logic [3:0]   traffic_write;
  logic [3:0]   access_read;
  logic [3:0]   access_write;
  logic         sq_read_bank;
  logic         cq_read_bank;
  logic [63:0]  sq_ram_word;
  logic         sq_copy_hit;
  logic [11:0]  sq_copy_value;
  logic         intake_spare_hit;
  logic         intake_head_hit;
  logic         db_last_kind;
  logic [7:0]   db_last_qid;
  logic [11:0]  db_last_value;

  // doorbell intake
  logic         db_head_valid;
  logic [63:0]  db_head;
  logic [7:0]   db_qid;
  logic         db_kind;
  logic [1:0]   db_target;
  logic [2:0]   db_state;
  logic         db_applies;
  logic         db_space;
  logic         db_pop;
  logic [3:0]   merge_in_valid;
  logic [3:0]   merge_in_ready;
  logic [3:0]   merge_slot;
  logic [3:0]   merge_write;
  logic [6:0]   merge_write_row [4];
  logic [11:0]  merge_write_value [4];
  logic [3:0]   merge_hit;
  logic [11:0]  merge_value [4];

  // CQ head copy buffers of word S
  logic [1:0]   copy_in_valid;
  logic [1:0]   copy_in_ready;
  logic [1:0]   copy_slot;
  logic [1:0]   copy_write;
  logic [6:0]   copy_write_row [2];
  logic [11:0]  copy_write_value [2];
  logic [1:0]   copy_hit;
  logic [11:0]  copy_value [2];
  logic [1:0]   copy_capsule_hit;
  logic [11:0]  copy_capsule_value [2];

  // request sources
  logic         mig_valid;
  logic         mig_skid_ready;
  logic [158:0] mig_head;
  logic         mig_pop;
  logic         mig_open;
  logic         ring_valid;
  logic         ring_write;
  logic [3:0]   ring_addr;
  logic [7:0]   ring_qid;
  logic [15:0]  ring_wdata;
  logic         ring_taken;
  logic         favour_ring;
  logic         pick_ring;

  // request stage: the next request, decoded against the state table
  logic         req_valid;
  logic         req_ring;
  logic         req_write;
  logic [3:0]   req_op;
  logic [7:0]   req_qid;
  logic [8:0]   req_count;
  // A record's submitted count above bit 11 and its reserved bits are not stored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [137:0] req_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]   req_state;
  logic         req_load;
  logic         req_drop;
  logic         req_move;
  logic         req_conflict;

  logic         dec_sr;
  logic         dec_cr;
  logic         dec_sw;
  logic         dec_cw;
  logic         dec_i;
  logic [1:0]   dec_i_op;
  logic [9:0]   dec_i_wdata;
  logic [63:0]  dec_s_wdata;
  logic [63:0]  dec_c_wdata;
  logic         dec_pointer;
  logic         dec_range;
  logic         dec_delete;
  logic         dec_drain;
  logic         dec_ok;
  logic         dec_zero;
  logic         dec_use_value;
  logic [15:0]  dec_value;
  logic         dec_single;
  logic [2:0]   dec_single_to;
  logic [2:0]   dec_from_a;
  logic [2:0]   dec_from_b;
  logic [2:0]   dec_to;
  logic         dec_all;

  // access stage
  logic         x_valid;
  logic         x_run;
  logic         x_ring;
  logic         x_write;
  logic [3:0]   x_op;
  logic [7:0]   x_qid;
  logic [8:0]   x_count;
  logic         x_bank;
  logic         x_pointer;

  logic         need_sr;
  logic         need_cr;
  logic         need_sw;
  logic         need_cw;
  logic         need_i;
  logic [1:0]   i_op;
  logic [9:0]   i_wdata;
  logic [63:0]  s_wdata;
  logic [63:0]  s_wmask;
  logic [63:0]  c_wdata;
  logic [63:0]  c_wmask;
  logic         is_range;
  logic         is_delete;
  logic         is_drain;
  logic         op_ok;
  logic         op_zero;
  logic         op_use_value;
  logic [15:0]  op_value;
  logic         single_change;
  logic [2:0]   single_to;
  logic [2:0]   range_from_a;
  logic [2:0]   range_from_b;
  logic [2:0]   range_to;
  logic         range_all;

  logic         sr_done;
  logic         cr_done;
  logic         sw_done;
  logic         cw_done;
  logic         i_done;
  logic         issue_sr;
  logic         issue_cr;
  logic         issue_sw;
  logic         issue_cw;
  logic         issue_i;
  logic         all_issued;
  logic         release_x;
  logic         drop_x;
  logic         range_phase;
  logic         apply_phase;
  logic         range_fail;
  logic [3:0]   walk_group;
  logic         walk_last;
  logic [3:0]   read_group;
  logic [15:0][2:0] group_state;
  logic [15:0]  lane_in;
  logic [15:0]  lane_match;
  logic         lane_fail;
  logic [15:0]  write_lanes;
  logic [3:0]   write_group;
  logic [2:0]   write_value;
  logic         write_valid;
  logic [15:0]  write_groups;
  logic [1:0]   delete_phase;
  logic         delete_sticky;
  logic         delete_ok;
  logic         final_ok;

  logic [8:0]   range_end;

  // captured words
  logic         s_land;
  logic         c_land;
  logic         i_land;
  logic         s_land_bank;
  logic         c_land_bank;
  logic         s_overlay;
  logic         c_overlay;
  logic         copy_overlay;
  logic [11:0]  s_overlay_value;
  logic [11:0]  c_overlay_value;
  logic [11:0]  copy_overlay_value;
  // The copies of the CQ size and head stay out of the records
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  cap_s;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]  cap_c;
  logic [9:0]   cap_i;
  logic         cap_capsule;
  logic         cap_completion;
  logic         cap_order;

  // response tokens
  logic         t1_valid;
  logic         t1_ring;
  logic [3:0]   t1_op;
  logic         t1_write;
  logic         t1_ok;
  logic         t1_drain;
  logic         t1_zero;
  logic         t1_use_value;
  logic [15:0]  t1_value;
  logic         t2_valid;
  logic         t2_ring;
  logic [3:0]   t2_op;
  logic         t2_write;
  logic         t2_ok;
  logic         t2_drain;
  logic         t2_zero;
  logic         t2_use_value;
  logic [15:0]  t2_value;
  logic         drain_ok;
  logic [11:0]  sq_tail_mask;
  logic [11:0]  cq_head_mask;
  logic [63:0]  view_s;
  logic [15:0]  record_submitted;
  logic [63:0]  view_c;
  logic [15:0]  field;

  //------------------------------------------------------------------
  // Context SRAMs: S even, C even, S odd, C odd
  //------------------------------------------------------------------

  for (genvar m = 0; m < 4; m++) begin : g_ram
    lmp_rf_128x64 u_ram (
      .clk        (clk),
      .ren        (ram_read[m]),
      .raddr      (ram_read_row[m]),
      .rdata      (ram_rdata[m]),
      .wen        (ram_write[m]),
      .waddr      (ram_write_row[m]),
      .wdata      (ram_wdata[m]),
      .wmask      (ram_wmask[m]),
      .bist_en    (bist_en),
      .bist_ren   (bist_ce[m] && !bist_we),
      .bist_raddr (bist_addr[6:0]),
      .bist_wen   (bist_ce[m] && bist_we),
      .bist_waddr (bist_addr[6:0]),
      .bist_wdata (bist_wdata)
    );

    assign bist_rdata[m*64 +: 64] = ram_rdata[m];
  end

  // Schedule each port: capsule and completion traffic, then the access stage, then doorbells.
  // On word S the SQ tail buffer goes before the CQ head copy buffer.
  for (genvar m = 0; m < 4; m++) begin : g_port
    localparam logic WORD_C = m[0];
    localparam logic BANK = m[1];

    if (WORD_C) begin : g_c
      assign traffic_read[m] = cq_read_valid && cq_read_qid[0] == BANK;
      assign traffic_write[m] = cq_write_valid && cq_write_qid[0] == BANK;
      assign access_read[m] = issue_cr && x_bank == BANK;
      assign access_write[m] = issue_cw && x_bank == BANK;
    end else begin : g_s
      assign traffic_read[m] = sq_read_valid && sq_read_qid[0] == BANK;
      assign traffic_write[m] = sq_write_valid && sq_write_qid[0] == BANK;
      assign access_read[m] = issue_sr && x_bank == BANK;
      assign access_write[m] = issue_sw && x_bank == BANK;
    end

    // Let one CQ head write land per cycle, so each is announced to the ordering unit
    if (m == 3) begin : g_one_head
      assign merge_slot[m] = !traffic_write[m] && !access_write[m] && !merge_write[1];
    end else begin : g_slot
      assign merge_slot[m] = !traffic_write[m] && !access_write[m];
    end
    if (WORD_C) begin : g_c_write
      assign ram_write[m] = traffic_write[m] || access_write[m] || merge_write[m];
    end else begin : g_s_write
      assign copy_slot[BANK] = merge_slot[m] && !merge_write[m];
      assign ram_write[m] = traffic_write[m] || access_write[m] || merge_write[m] || copy_write[BANK];
    end
    assign ram_read[m] = traffic_read[m] || access_read[m];

    always_comb begin
      if (traffic_read[m]) begin
        ram_read_row[m] = WORD_C ? cq_read_qid[7:1] : sq_read_qid[7:1];
      end else begin
        ram_read_row[m] = x_qid[7:1];
      end

      if (traffic_write[m]) begin
        ram_write_row[m] = WORD_C ? cq_write_qid[7:1] : sq_write_qid[7:1];
        ram_wdata[m] = WORD_C ? cq_write_word : {16'd0, sq_write_count, 12'd0, sq_write_head, 12'd0};
        ram_wmask[m] = WORD_C ? MASK_COMPLETE : MASK_CAPSULE;
      end else if (access_write[m]) begin
        ram_write_row[m] = x_qid[7:1];
        ram_wdata[m] = WORD_C ? c_wdata : s_wdata;
        ram_wmask[m] = WORD_C ? c_wmask : s_wmask;
      end else if (WORD_C || merge_write[m]) begin
        ram_write_row[m] = merge_write_row[m];
        ram_wdata[m] = WORD_C ? {40'd0, merge_write_value[m], 12'd0} : {52'd0, merge_write_value[m]};
        ram_wmask[m] = WORD_C ? MASK_CQ_HEAD : MASK_SQ_TAIL;
      end else begin
        ram_write_row[m] = copy_write_row[BANK];
        ram_wdata[m] = {copy_write_value[BANK], 52'd0};
        ram_wmask[m] = MASK_CQ_COPY;
      end
    end
  end

  // Look for the newest CQ head of the capsule's queue in the doorbell intake. The intake's
  // second entry is the last doorbell taken, and it is held exactly while fab_db_ready is 0.
  assign intake_spare_hit = db_head_valid && !fab_db_ready && db_last_kind && db_last_qid == sq_read_qid;
  assign intake_head_hit = db_head_valid && db_kind && db_qid == sq_read_qid;

  always_ff @(posedge clk) begin
    if (fab_db_valid && fab_db_ready) begin
      db_last_kind <= fab_db_data[24];
      db_last_qid <= fab_db_data[23:16];
      db_last_value <= fab_db_data[11:0];
    end
  end

  // Return traffic reads from the SRAM that was read
  always_ff @(posedge clk) begin
    sq_read_bank <= sq_read_qid[0];
    cq_read_bank <= cq_read_qid[0];
    sq_copy_hit <= intake_spare_hit || intake_head_hit || copy_capsule_hit[sq_read_qid[0]];
    if (intake_spare_hit) begin
      sq_copy_value <= db_last_value;
    end else if (intake_head_hit) begin
      sq_copy_value <= db_head[11:0];
    end else begin
      sq_copy_value <= copy_capsule_value[sq_read_qid[0]];
    end
  end

  // Lay the newest waiting CQ head at the read over the SRAM's copy
  assign sq_ram_word = sq_read_bank ? ram_rdata[2] : ram_rdata[0];
  assign sq_read_word = {sq_copy_hit ? sq_copy_value : sq_ram_word[63:52], sq_ram_word[51:0]};
  assign cq_read_word = cq_read_bank ? ram_rdata[3] : ram_rdata[1];

  //------------------------------------------------------------------
  // Capsule state check
  //------------------------------------------------------------------

  // A queue under delete takes no capsule, so none can pass the check after the final one
  assign check_active = state[check_qid[7:4]][check_qid[3:0]] == ACTIVE
                        && !(x_valid && is_delete && x_qid == check_qid);

  //------------------------------------------------------------------
  // Doorbell intake
  //------------------------------------------------------------------

  lmp_skid #(
    .WIDTH (64)
  ) u_db_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .in_valid  (fab_db_valid),
    .in_ready  (fab_db_ready),
    .in_data   (fab_db_data),
    .out_valid (db_head_valid),
    .out_ready (db_pop),
    .out_data  (db_head)
  );

  // Apply in ACTIVE, QUIESCED and FROZEN; reject otherwise
  assign db_qid = db_head[23:16];
  assign db_kind = db_head[24];
  assign db_target = {db_qid[0], db_kind};
  assign db_state = state[db_qid[7:4]][db_qid[3:0]];
  assign db_applies = db_state == ACTIVE || db_state == QUIESCED || db_state == FROZEN;
  assign db_pop = db_head_valid && (db_applies ? db_space : reject_ready);

  // A CQ head enters the buffers of both words in one cycle, so it waits until both have space
  assign db_space = merge_in_ready[db_target] && (!db_kind || copy_in_ready[db_qid[0]]);

  assign reject_valid = db_head_valid && !db_applies;
  assign reject_qid = db_qid;
  assign reject_data = db_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_db_reject <= 1'b0;
      db_cq_valid <= 1'b0;
    end else begin
      err_db_reject <= reject_valid && reject_ready;
      db_cq_valid <= merge_write[1] || merge_write[3];
    end
  end

  // Announce a CQ head when it is written, not when it is taken
  // The ordering unit trusts a word C read for every head announced three or more cycles before it.
  always_ff @(posedge clk) begin
    if (merge_write[1]) begin
      db_cq_qid <= {merge_write_row[1], 1'b0};
      db_cq_head <= merge_write_value[1];
    end else begin
      db_cq_qid <= {merge_write_row[3], 1'b1};
      db_cq_head <= merge_write_value[3];
    end
  end

  // Merge per queue and pointer until a write slot is free
  for (genvar m = 0; m < 4; m++) begin : g_merge
    assign merge_in_valid[m] = db_head_valid && db_applies && db_space && db_target == 2'(m);

    lmp_db_merge #(
      .ENTRIES (4)
    ) u_merge (
      .clk          (clk),
      .rst_n        (rst_n),
      .in_valid     (merge_in_valid[m]),
      .in_ready     (merge_in_ready[m]),
      .in_row       (db_qid[7:1]),
      .in_value     (db_head[11:0]),
      .slot         (merge_slot[m]),
      .write_valid  (merge_write[m]),
      .write_row    (merge_write_row[m]),
      .write_value  (merge_write_value[m]),
      .lookup_row   (x_qid[7:1]),
      .lookup_hit   (merge_hit[m]),
      .lookup_value (merge_value[m])
    );
  end

  // Copy each CQ head into word S for the capsules' room check
  for (genvar b = 0; b < 2; b++) begin : g_copy
    assign copy_in_valid[b] = db_head_valid && db_applies && db_space && db_kind && db_qid[0] == 1'(b);

    lmp_db_merge #(
      .ENTRIES (4),
      .LOOKUPS (2)
    ) u_copy (
      .clk          (clk),
      .rst_n        (rst_n),
      .in_valid     (copy_in_valid[b]),
      .in_ready     (copy_in_ready[b]),
      .in_row       (db_qid[7:1]),
      .in_value     (db_head[11:0]),
      .slot         (copy_slot[b]),
      .write_valid  (copy_write[b]),
      .write_row    (copy_write_row[b]),
      .write_value  (copy_write_value[b]),
      .lookup_row   ({sq_read_qid[7:1], x_qid[7:1]}),
      .lookup_hit   ({copy_capsule_hit[b], copy_hit[b]}),
      .lookup_value ({copy_capsule_value[b], copy_value[b]})
    );
  end

  //------------------------------------------------------------------
  // Access requests
  //------------------------------------------------------------------

  // Migration requests; isolation drops every open request
  lmp_skid #(
    .WIDTH (159)
  ) u_mig_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (mig_isolate),
    .in_valid  (mctx_req_valid),
    .in_ready  (mig_skid_ready),
    .in_data   ({mctx_req_wdata, mctx_req_count, mctx_req_qid, mctx_req_op}),
    .out_valid (mig_valid),
    .out_ready (mig_pop),
    .out_data  (mig_head)
  );

  assign mig_open = mig_valid && !mig_isolate;

  // Refuse requests while the partition's outputs are clamped. The clamp drops the valid, so a
  // request taken in WAKE would be counted as sent and its answer would never come.
  assign mctx_req_ready = mig_skid_ready && !mig_isolate;

  // Register requests, one at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_valid <= 1'b0;
      qreg_req_ready <= 1'b0;
    end else begin
      if (qreg_req_valid && qreg_req_ready) begin
        ring_valid <= 1'b1;
      end else if (ring_taken) begin
        ring_valid <= 1'b0;
      end
      qreg_req_ready <= !(ring_valid && !ring_taken) && !(qreg_req_valid && qreg_req_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (qreg_req_valid && qreg_req_ready) begin
      ring_write <= qreg_req_write;
      ring_addr <= qreg_req_addr;
      ring_qid <= qreg_req_qid;
      ring_wdata <= qreg_req_wdata;
    end
  end

  //------------------------------------------------------------------
  // Request stage
  //------------------------------------------------------------------

  // Take the next request, alternating between the sources when both wait
  assign req_drop = req_valid && !req_ring && mig_isolate;
  assign req_load = (!req_valid || req_move || req_drop) && (ring_valid || mig_open);
  assign pick_ring = ring_valid && (!mig_open || favour_ring);
  assign mig_pop = req_load && !pick_ring;
  assign ring_taken = req_load && pick_ring;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      favour_ring <= 1'b0;
    end else begin
      if (req_load) begin
        req_valid <= 1'b1;
      end else if (req_move || req_drop) begin
        req_valid <= 1'b0;
      end
      if (req_load && ring_valid && mig_open) begin
        favour_ring <= !pick_ring;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (req_load) begin
      req_ring <= pick_ring;
      req_write <= pick_ring ? ring_write : 1'b1;
      req_op <= pick_ring ? ring_addr : mig_head[3:0];
      req_qid <= pick_ring ? ring_qid : mig_head[11:4];
      req_count <= pick_ring ? 9'd1 : mig_head[20:12];
      req_wdata <= pick_ring ? {122'd0, ring_wdata} : mig_head[158:21];
    end
  end

  // Share one group read between the range walk and the queue of the next request
  assign read_group = (x_valid && is_range) ? walk_group : req_qid[7:4];
  assign group_state = state[read_group];
  assign req_state = group_state[req_qid[3:0]];

  // Decode the next request against the current state
  always_comb begin
    dec_sr = 1'b0;
    dec_cr = 1'b0;
    dec_sw = 1'b0;
    dec_cw = 1'b0;
    dec_i = 1'b0;
    dec_i_op = IRQ_READ;
    dec_i_wdata = req_wdata[137:128];
    // Install word S with its copies of the CQ head and size taken from word C
    dec_s_wdata = {req_wdata[87:76], req_wdata[92:89], req_wdata[47:0]};
    dec_c_wdata = req_wdata[127:64];
    dec_pointer = 1'b0;
    dec_range = 1'b0;
    dec_delete = 1'b0;
    dec_drain = 1'b0;
    dec_ok = 1'b1;
    dec_zero = 1'b0;
    dec_use_value = 1'b0;
    dec_value = 16'd0;
    dec_single = 1'b0;
    dec_single_to = req_state;
    dec_from_a = ACTIVE;
    dec_from_b = ACTIVE;
    dec_to = ACTIVE;
    dec_all = 1'b0;

    if (!req_ring) begin
      case (req_op)
        OP_READ: begin
          dec_sr = 1'b1;
          dec_cr = 1'b1;
          dec_i = 1'b1;
        end
        OP_SNAPSHOT: begin
          dec_sr = 1'b1;
          dec_cr = 1'b1;
          dec_i = 1'b1;
          dec_ok = req_state == QUIESCED || req_state == FROZEN;
          dec_single = req_state == QUIESCED;
          dec_single_to = FROZEN;
        end
        OP_DRAIN_CHECK: begin
          dec_sr = 1'b1;
          dec_cr = 1'b1;
          dec_drain = 1'b1;
        end
        OP_QUIESCE: begin
          dec_range = 1'b1;
          dec_from_a = ACTIVE;
          dec_from_b = ACTIVE;
          dec_to = QUIESCED;
          dec_all = 1'b1;
        end
        OP_ABORT: begin
          dec_range = 1'b1;
          dec_from_a = QUIESCED;
          dec_from_b = FROZEN;
          dec_to = ACTIVE;
        end
        OP_RELEASE: begin
          dec_range = 1'b1;
          dec_from_a = FROZEN;
          dec_from_b = FROZEN;
          dec_to = RELEASING;
        end
        OP_FREE: begin
          dec_range = 1'b1;
          dec_from_a = RELEASING;
          dec_from_b = RELEASING;
          dec_to = FREE;
        end
        OP_RESERVE: begin
          dec_range = 1'b1;
          dec_from_a = FREE;
          dec_from_b = FREE;
          dec_to = PENDING;
          dec_all = 1'b1;
        end
        OP_ACTIVATE: begin
          dec_range = 1'b1;
          dec_from_a = PENDING;
          dec_from_b = PENDING;
          dec_to = ACTIVE;
        end
        OP_PENDING_CHECK: begin
          dec_range = 1'b1;
          dec_from_a = PENDING;
          dec_from_b = PENDING;
          dec_to = PENDING;
          dec_all = 1'b1;
        end
        OP_INSTALL: begin
          dec_ok = req_state == PENDING;
          dec_sw = dec_ok;
          dec_cw = dec_ok;
          dec_i = dec_ok;
          dec_i_op = IRQ_WORD;
        end
        OP_COMMIT_APPLY: begin
          dec_ok = req_state == PENDING;
          dec_sw = dec_ok;
          dec_cw = dec_ok;
          dec_i = dec_ok;
          dec_i_op = IRQ_WORD;
          dec_pointer = 1'b1;
          dec_s_wdata = {req_wdata[87:76], req_wdata[51:0]};
        end
        default: begin
          dec_ok = 1'b0;
        end
      endcase
    end else begin
      case (req_op)
        REG_STATE: begin
          dec_use_value = 1'b1;
          dec_value = {13'd0, req_state};
          if (req_write) begin
            // Create a FREE queue with a legal Q_CFG, or delete an ACTIVE one
            if (req_wdata[2:0] == ACTIVE && req_state == FREE && qreg_cfg[3:0] >= 4'd1
                && qreg_cfg[3:0] <= 4'd12 && qreg_cfg[7:4] >= 4'd1 && qreg_cfg[7:4] <= 4'd12) begin
              dec_sw = 1'b1;
              dec_cw = 1'b1;
              dec_i = 1'b1;
              dec_i_op = IRQ_WORD;
              dec_i_wdata = 10'd0;
              dec_s_wdata = {12'd0, qreg_cfg[7:4], 12'd0, qreg_cfg[15:8], qreg_cfg[3:0], 24'd0};
              dec_c_wdata = {35'd0, qreg_cfg[7:4], 1'b1, 24'd0};
              dec_single = 1'b1;
              dec_single_to = ACTIVE;
            end else if (req_wdata[2:0] == FREE && req_state == ACTIVE) begin
              dec_sr = 1'b1;
              dec_cr = 1'b1;
              dec_delete = 1'b1;
            end else if (mig_idle && req_wdata[2:0] == FREE && (req_state == PENDING || req_state == RELEASING)) begin
              // Free a stale copy left by a fault
              dec_single = 1'b1;
              dec_single_to = FREE;
            end else if (mig_idle && req_wdata[2:0] == ACTIVE && req_state == RELEASING) begin
              // Return a copy left RELEASING by a fault to ACTIVE
              dec_single = 1'b1;
              dec_single_to = ACTIVE;
            end else begin
              dec_ok = 1'b0;
            end
          end
        end
        REG_CFG: begin
          if (!req_write) begin
            if (req_state == FREE) begin
              dec_use_value = 1'b1;
              dec_value = qreg_cfg;
            end else begin
              dec_sr = 1'b1;
              dec_cr = 1'b1;
            end
          end
        end
        REG_IRQ: begin
          if (req_write) begin
            dec_ok = req_state != PENDING && req_state != RELEASING;
            dec_i = dec_ok;
            dec_i_op = IRQ_USER;
            dec_i_wdata = req_wdata[9:0];
          end else begin
            dec_zero = req_state == FREE;
            dec_i = !dec_zero;
          end
        end
        REG_SQ, REG_SQH, REG_CQ, REG_CQH, REG_OUTSTANDING: begin
          if (req_write) begin
            dec_ok = 1'b0;
          end else begin
            dec_zero = req_state == FREE;
            dec_sr = !dec_zero;
            dec_cr = !dec_zero;
          end
        end
        default: begin
          dec_ok = !req_write;
          dec_zero = 1'b1;
        end
      endcase
    end
  end

  // Hand over when the access stage frees. The decode is stale when the op in the access
  // stage changes the state table in this cycle, for a range or for the same queue.
  assign req_conflict = x_valid && (is_range || ((single_change || is_delete) && x_qid == req_qid));
  assign req_move = req_valid && !req_drop && (!x_valid || release_x) && !req_conflict;

  //------------------------------------------------------------------
  // Access stage
  //------------------------------------------------------------------

  assign drop_x = x_valid && !x_ring && mig_isolate;
  assign x_run = x_valid && !drop_x;
  assign x_bank = x_qid[0];
  assign query_qid = x_qid;
  assign s_wmask = x_pointer ? (MASK_SQ_TAIL | MASK_CQ_COPY) : '1;
  assign c_wmask = x_pointer ? MASK_CQ_HEAD : '1;

  always_ff @(posedge clk) begin
    if (req_move) begin
      x_ring <= req_ring;
      x_write <= req_write;
      x_op <= req_op;
      x_qid <= req_qid;
      x_count <= req_count;
      x_pointer <= dec_pointer;
      need_sr <= dec_sr;
      need_cr <= dec_cr;
      need_sw <= dec_sw;
      need_cw <= dec_cw;
      need_i <= dec_i;
      i_op <= dec_i_op;
      i_wdata <= dec_i_wdata;
      s_wdata <= dec_s_wdata;
      c_wdata <= dec_c_wdata;
      is_range <= dec_range;
      is_delete <= dec_delete;
      is_drain <= dec_drain;
      op_ok <= dec_ok;
      op_zero <= dec_zero;
      op_use_value <= dec_use_value;
      op_value <= dec_value;
      single_change <= dec_single;
      single_to <= dec_single_to;
      range_from_a <= dec_from_a;
      range_from_b <= dec_from_b;
      range_to <= dec_to;
      range_all <= dec_all;
    end
  end

  // Issue each part when its port is free. Context writes also wait until no doorbell
  // for the row is still merging into that SRAM.
  assign issue_sr = x_run && need_sr && !sr_done && !traffic_read[{x_bank, 1'b0}];
  assign issue_cr = x_run && need_cr && !cr_done && !traffic_read[{x_bank, 1'b1}];
  assign issue_sw = x_run && need_sw && !sw_done && !traffic_write[{x_bank, 1'b0}] && !merge_hit[{x_bank, 1'b0}]
                    && !copy_hit[x_bank];
  assign issue_cw = x_run && need_cw && !cw_done && !traffic_write[{x_bank, 1'b1}] && !merge_hit[{x_bank, 1'b1}];

  assign irq_valid = x_run && need_i && !i_done;
  assign irq_op = i_op;
  assign irq_qid = x_qid;
  assign irq_wdata = i_wdata;
  assign issue_i = irq_valid && irq_ready;

  assign all_issued = (!need_sr || sr_done || issue_sr) && (!need_cr || cr_done || issue_cr)
                      && (!need_sw || sw_done || issue_sw) && (!need_cw || cw_done || issue_cw)
                      && (!need_i || i_done || issue_i);

  // Release: a range op after its walk, a delete after its final check, others once issued
  always_comb begin
    if (is_range) begin
      release_x = x_run && apply_phase && walk_last;
    end else if (is_delete) begin
      release_x = x_run && delete_phase == 2'd2;
    end else begin
      release_x = x_run && all_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else if (req_move) begin
      x_valid <= 1'b1;
    end else if (release_x || drop_x) begin
      x_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || req_move || release_x || drop_x) begin
      sr_done <= 1'b0;
      cr_done <= 1'b0;
      sw_done <= 1'b0;
      cw_done <= 1'b0;
      i_done <= 1'b0;
      range_phase <= 1'b0;
      range_fail <= 1'b0;
      walk_group <= 4'd0;
      delete_phase <= 2'd0;
      delete_sticky <= 1'b0;
    end else if (x_run) begin
      sr_done <= sr_done || issue_sr;
      cr_done <= cr_done || issue_cr;
      sw_done <= sw_done || issue_sw;
      cw_done <= cw_done || issue_cw;
      i_done <= i_done || issue_i;
      if (is_range) begin
        walk_group <= walk_group + 4'd1;
        range_fail <= range_fail || lane_fail;
        if (walk_last) begin
          range_phase <= 1'b1;
        end
      end
      if (is_delete && (delete_phase != 2'd0 || all_issued)) begin
        delete_phase <= delete_phase + 2'd1;
      end
      delete_sticky <= delete_sticky || query_capsule;
    end
  end

  //------------------------------------------------------------------
  // Range operations and the state table
  //------------------------------------------------------------------

  // Walk the range 16 queues a cycle: ops that change the whole range or nothing check
  // every group first, the others check and apply in one pass
  assign range_end = {1'b0, x_qid} + x_count;
  assign walk_last = walk_group == 4'd15;
  assign apply_phase = range_phase || !range_all;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic above_base;
      logic above_end;
      above_base = walk_group > x_qid[7:4] || (walk_group == x_qid[7:4] && 4'(j) >= x_qid[3:0]);
      above_end = walk_group > range_end[7:4] || (walk_group == range_end[7:4] && 4'(j) >= range_end[3:0]);
      lane_in[j] = range_end[8] ? (above_base || !above_end) : (above_base && !above_end);
      lane_match[j] = group_state[j] == range_from_a || group_state[j] == range_from_b;
    end
  end

  assign lane_fail = |(lane_in & ~lane_match);

  // Final check of a delete: nothing outstanding and nothing in flight since the reads
  assign delete_ok = cap_s[47:36] == cap_c[40:29] && !delete_sticky && !query_capsule
                     && !cap_completion && !cap_order;

  always_comb begin
    if (is_range) begin
      final_ok = x_op == OP_ABORT || !(range_fail || lane_fail);
    end else if (is_delete) begin
      final_ok = delete_ok;
    end else begin
      final_ok = op_ok;
    end
  end

  // Write the state table through one port: a range group, or the queue of the request
  always_comb begin
    write_valid = 1'b0;
    write_group = walk_group;
    write_lanes = lane_in & lane_match;
    write_value = range_to;
    if (x_run && is_range && apply_phase) begin
      write_valid = !range_all || !range_fail;
    end else if (release_x && (is_delete ? delete_ok : single_change)) begin
      write_valid = 1'b1;
      write_group = x_qid[7:4];
      write_lanes = 16'd1 << x_qid[3:0];
      write_value = is_delete ? FREE : single_to;
    end
    write_groups = write_valid ? (16'd1 << write_group) : 16'd0;
  end

  // Isolation returns QUIESCED and FROZEN queues to ACTIVE, over any other change
  for (genvar g = 0; g < 16; g++) begin : g_group
    for (genvar j = 0; j < 16; j++) begin : g_lane
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          state[g][j] <= FREE;
        end else if (mig_isolate && (state[g][j] == QUIESCED || state[g][j] == FROZEN)) begin
          state[g][j] <= ACTIVE;
        end else if (write_groups[g] && write_lanes[j]) begin
          state[g][j] <= write_value;
        end
      end
    end
  end

  //------------------------------------------------------------------
  // Capture read data
  //------------------------------------------------------------------

  // Keep the doorbell value still merging for the row at the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_land <= 1'b0;
      c_land <= 1'b0;
      i_land <= 1'b0;
    end else begin
      s_land <= issue_sr;
      c_land <= issue_cr;
      i_land <= issue_i && i_op == IRQ_READ;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_sr) begin
      s_land_bank <= x_bank;
      s_overlay <= merge_hit[{x_bank, 1'b0}];
      s_overlay_value <= merge_value[{x_bank, 1'b0}];
      copy_overlay <= copy_hit[x_bank];
      copy_overlay_value <= copy_value[x_bank];
      cap_capsule <= query_capsule;
    end
    if (issue_cr) begin
      c_land_bank <= x_bank;
      c_overlay <= merge_hit[{x_bank, 1'b1}];
      c_overlay_value <= merge_value[{x_bank, 1'b1}];
      cap_completion <= query_completion;
    end
    if (s_land) begin
      cap_s <= s_land_bank ? ram_rdata[2] : ram_rdata[0];
      if (s_overlay) begin
        cap_s[11:0] <= s_overlay_value;
      end
      if (copy_overlay) begin
        cap_s[63:52] <= copy_overlay_value;
      end
    end
    if (c_land) begin
      cap_c <= c_land_bank ? ram_rdata[3] : ram_rdata[1];
      cap_order <= query_order;
      if (c_overlay) begin
        cap_c[23:12] <= c_overlay_value;
      end
    end
    if (i_land) begin
      cap_i <= irq_rdata;
    end
  end

  //------------------------------------------------------------------
  // Responses
  //------------------------------------------------------------------

  // Respond two cycles after release, when every captured word is in place
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
    end else begin
      t1_valid <= release_x;
      t2_valid <= t1_valid && !(!t1_ring && mig_isolate);
    end
  end

  always_ff @(posedge clk) begin
    t1_ring <= x_ring;
    t1_op <= x_op;
    t1_write <= x_write;
    t1_ok <= final_ok;
    t1_drain <= is_drain;
    t1_zero <= op_zero;
    t1_use_value <= op_use_value;
    t1_value <= op_value;
    t2_ring <= t1_ring;
    t2_op <= t1_op;
    t2_write <= t1_write;
    t2_ok <= t1_ok;
    t2_drain <= t1_drain;
    t2_zero <= t1_zero;
    t2_use_value <= t1_use_value;
    t2_value <= t1_value;
  end

  assign drain_ok = cap_s[47:36] == cap_c[40:29] && !cap_capsule && !cap_completion && !cap_order;

  // Mask the doorbell pointers to their queue size
  // Doorbells are written without a read, so their values keep every bit the fabric sent.
  assign sq_tail_mask = 12'((13'd1 << cap_s[27:24]) - 13'd1);
  assign cq_head_mask = 12'((13'd1 << cap_c[28:25]) - 13'd1);
  // Give the record the submitted count of 16 bits, rebuilt from the completed count. The
  // register file keeps 12 bits, which is exact because at most 1,024 commands are in flight.
  assign record_submitted = cap_c[44:29] + {4'd0, cap_s[47:36] - cap_c[40:29]};

  assign view_s = {12'd0, record_submitted, cap_s[35:12], cap_s[11:0] & sq_tail_mask};
  assign view_c = {cap_c[63:24], cap_c[23:12] & cq_head_mask, cap_c[11:0]};

  // Select the queue register field
  always_comb begin
    case (t2_op)
      REG_CFG: field = {cap_s[35:28], cap_c[28:25], cap_s[27:24]};
      REG_IRQ: field = {6'd0, cap_i};
      REG_SQ: field = {4'd0, view_s[11:0]};
      REG_SQH: field = {4'd0, cap_s[23:12]};
      REG_CQ: field = {3'd0, cap_c[24], cap_c[11:0]};
      REG_CQH: field = {4'd0, view_c[23:12]};
      REG_OUTSTANDING: field = {4'd0, cap_s[47:36] - cap_c[40:29]};
      default: field = 16'd0;
    endcase
    if (t2_zero) begin
      field = 16'd0;
    end else if (t2_use_value) begin
      field = t2_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mctx_rsp_valid <= 1'b0;
      qreg_rsp_valid <= 1'b0;
    end else begin
      mctx_rsp_valid <= t2_valid && !t2_ring && !mig_isolate;
      qreg_rsp_valid <= t2_valid && t2_ring;
    end
  end

  always_ff @(posedge clk) begin
    mctx_rsp_ok <= t2_drain ? drain_ok : t2_ok;
    mctx_rsp_data <= {54'd0, cap_i, view_c, view_s};
    qreg_rsp_taken <= t2_ok;
    qreg_rsp_rdata <= t2_write ? 16'd0 : field;
  end

endmodule
