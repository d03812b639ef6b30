// Outgoing migration sequencer
module lmp_mig_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // configuration
  input  logic        start,
  input  logic        abort,
  input  logic [7:0]  cfg_base,
  input  logic [8:0]  cfg_count,
  input  logic [7:0]  cfg_target,
  input  logic [15:0] drain_timeout,
  input  logic [15:0] ack_timeout,
  input  logic [15:0] commit_timeout,
  input  logic [7:0]  image_init,

  // access requests
  output logic        req_valid,
  output logic [3:0]  req_op,
  output logic [7:0]  req_qid,
  output logic [8:0]  req_count,
  input  logic        req_grant,
  input  logic        rsp_valid,
  input  logic        rsp_ok,
  input  logic [3:0]  rsp_op,

  // outgoing messages
  output logic        msg_valid,
  output logic        msg_commit,
  output logic [7:0]  msg_image,
  output logic [7:0]  msg_target,
  output logic [8:0]  msg_count,
  input  logic        msg_taken,
  output logic        msg_close,
  input  logic        msg_sealed,
  input  logic        msg_done,
  input  logic        msg_beat,

  // answers from the peer
  input  logic        ack_valid,
  input  logic        ack_nak,
  input  logic [7:0]  ack_image,
  output logic        ack_stray,

  // status
  output logic [3:0]  state,
  output logic        done,
  output logic [2:0]  error,
  output logic        error_valid,
  output logic        commit_busy,
  output logic [7:0]  image
);

  // access operations
  localparam logic [3:0] OP_READ        = 4'd0;
  localparam logic [3:0] OP_SNAPSHOT    = 4'd1;
  localparam logic [3:0] OP_DRAIN_CHECK = 4'd2;
  localparam logic [3:0] OP_QUIESCE     = 4'd3;
  localparam logic [3:0] OP_ABORT       = 4'd4;
  localparam logic [3:0] OP_RELEASE     = 4'd5;
  localparam logic [3:0] OP_FREE        = 4'd6;

  // outgoing errors
  localparam logic [2:0] ERR_NONE    = 3'd0;
  localparam logic [2:0] ERR_QUIESCE = 3'd1;
  localparam logic [2:0] ERR_DRAIN   = 3'd2;
  localparam logic [2:0] ERR_NAK     = 3'd3;
  localparam logic [2:0] ERR_ACK     = 3'd4;
  localparam logic [2:0] ERR_ABORT   = 3'd5;
  localparam logic [2:0] ERR_COMMIT  = 3'd6;

  typedef enum logic [3:0] {
    T_IDLE      = 4'd0,
    T_QUIESCE   = 4'd1,
    T_DRAIN     = 4'd2,
    T_SNAPSHOT  = 4'd3,
    T_WAIT_ACK  = 4'd4,
    T_RELEASE   = 4'd5,
    T_COMMIT    = 4'd6,
    T_FREE      = 4'd7,
    T_ABORT     = 4'd8,
    T_WAIT_DONE = 4'd9
  } tx_state_t;

  tx_state_t   state_q;
  tx_state_t   state_next;

  logic [7:0]  base;
  logic [8:0]  count;
  logic [7:0]  target;
  logic [7:0]  image_q;
  logic [8:0]  issue;
  logic [8:0]  confirm;
  logic [3:0]  skip;
  logic [3:0]  inflight;
  logic        issued;
  logic        taken;
  logic        sealed;
  logic        abort_pending;
  logic [2:0]  code;
  logic [2:0]  code_next;

  logic        range_ok;
  logic        rsp_drain;
  logic        rsp_single;
  logic        ack_match;
  logic        done_match;
  logic        committing;
  logic        abort_open;
  logic        stopping;
  logic        streaming;
  logic        timer_restart;
  logic [15:0] timer_limit;
  logic        timer_expired;
  logic        finish_done;
  logic        finish_error;

  // Check the latched range
  assign range_ok = (count != 9'd0) && (count <= 9'd256);

  // Sort responses
  assign rsp_drain = rsp_valid && (rsp_op == OP_DRAIN_CHECK);
  assign rsp_single = rsp_valid && (rsp_op == req_op) && issued;
  assign ack_match = ack_valid && (state_q == T_WAIT_ACK) && (ack_image == image_q);
  assign done_match = ack_valid && !ack_nak && (state_q == T_WAIT_DONE) && (ack_image == image_q);

  // Stop issuing once an abort is decided
  // Once the IMAGE trailer is queued the IMAGE can no longer be stopped, so an abort is ignored.
  assign stopping = (abort_pending && !sealed) || timer_expired;
  assign streaming = (state_q == T_SNAPSHOT) || (state_q == T_COMMIT);
  assign committing = (state_q == T_COMMIT) || (state_q == T_WAIT_DONE);
  assign abort_open = (state_q == T_QUIESCE) || (state_q == T_DRAIN) || (state_q == T_SNAPSHOT && !sealed);

  // Drive the access request from the current state
  always_comb begin
    req_valid = 1'b0;
    req_op = OP_READ;
    req_qid = base;
    req_count = count;
    case (state_q)
      T_QUIESCE: begin
        req_valid = !issued && range_ok;
        req_op = OP_QUIESCE;
      end
      T_DRAIN: begin
        req_valid = !stopping && (issue < count);
        req_op = OP_DRAIN_CHECK;
        req_qid = base + issue[7:0];
      end
      T_SNAPSHOT: begin
        req_valid = taken && !stopping && (issue < count);
        req_op = OP_SNAPSHOT;
        req_qid = base + issue[7:0];
      end
      T_RELEASE: begin
        req_valid = !issued;
        req_op = OP_RELEASE;
      end
      T_COMMIT: begin
        req_valid = taken && (issue < count);
        req_op = OP_READ;
        req_qid = base + issue[7:0];
      end
      T_FREE: begin
        req_valid = !issued;
        req_op = OP_FREE;
      end
      T_ABORT: begin
        req_valid = !issued;
        req_op = OP_ABORT;
      end
      default: begin
        req_valid = 1'b0;
      end
    endcase
  end

  // Offer the message of the current state to the framer
  assign msg_valid = streaming && !taken;
  assign msg_commit = (state_q == T_COMMIT);
  assign msg_image = (state_q == T_COMMIT) ? image_q : image_q + 8'd1;
  assign msg_target = target;
  assign msg_count = count;
  assign msg_close = (state_q == T_ABORT) || (state_q == T_FREE) || (streaming && stopping);

  // Choose the next state
  always_comb begin
    state_next = state_q;
    code_next = code;
    finish_done = 1'b0;
    finish_error = 1'b0;
    case (state_q)
      T_IDLE: begin
        if (start) begin
          state_next = T_QUIESCE;
        end
      end
      T_QUIESCE: begin
        if (!range_ok) begin
          state_next = T_IDLE;
          code_next = ERR_QUIESCE;
          finish_error = 1'b1;
        end else if (rsp_single && rsp_ok && abort_pending) begin
          state_next = T_ABORT;
          code_next = ERR_ABORT;
        end else if (rsp_single && rsp_ok) begin
          state_next = T_DRAIN;
        end else if (rsp_single) begin
          state_next = T_IDLE;
          code_next = ERR_QUIESCE;
          finish_error = 1'b1;
        end
      end
      T_DRAIN: begin
        if (abort_pending) begin
          state_next = T_ABORT;
          code_next = ERR_ABORT;
        end else if (timer_expired) begin
          state_next = T_ABORT;
          code_next = ERR_DRAIN;
        end else if (confirm == count) begin
          state_next = T_SNAPSHOT;
        end
      end
      T_SNAPSHOT: begin
        if (msg_done && taken) begin
          state_next = T_WAIT_ACK;
        end else if (abort_pending && !sealed) begin
          state_next = T_ABORT;
          code_next = ERR_ABORT;
        end else if (timer_expired) begin
          state_next = T_ABORT;
          code_next = ERR_ACK;
        end
      end
      T_WAIT_ACK: begin
        if (ack_match && ack_nak) begin
          state_next = T_ABORT;
          code_next = ERR_NAK;
        end else if (ack_match) begin
          state_next = T_RELEASE;
        end else if (timer_expired) begin
          state_next = T_ABORT;
          code_next = ERR_ACK;
        end
      end
      T_RELEASE: begin
        if (rsp_single) begin
          state_next = T_COMMIT;
        end
      end
      T_COMMIT: begin
        if (timer_expired) begin
          state_next = T_ABORT;
          code_next = ERR_COMMIT;
        end else if (msg_done && taken) begin
          state_next = T_WAIT_DONE;
        end
      end
      T_WAIT_DONE: begin
        if (done_match) begin
          state_next = T_FREE;
          code_next = ERR_NONE;
        end else if (timer_expired) begin
          state_next = T_ABORT;
          code_next = ERR_COMMIT;
        end
      end
      T_FREE: begin
        if (rsp_single) begin
          state_next = T_IDLE;
          finish_done = (code == ERR_NONE);
          finish_error = (code != ERR_NONE);
        end
      end
      T_ABORT: begin
        if (rsp_single) begin
          state_next = T_IDLE;
          finish_error = 1'b1;
        end
      end
      default: begin
        state_next = T_IDLE;
      end
    endcase
  end

  // Restart the timer on each state change and on each IMAGE beat the peer accepts
  // The COMMIT is timed as a whole, from the reread to the ACK of COMMIT.
  assign timer_restart = ((state_next != state_q) && !(state_q == T_COMMIT && state_next == T_WAIT_DONE))
                         || (msg_beat && (state_q == T_SNAPSHOT || state_q == T_WAIT_ACK));

  always_comb begin
    if (state_q == T_DRAIN) begin
      timer_limit = drain_timeout;
    end else if (committing) begin
      timer_limit = commit_timeout;
    end else begin
      timer_limit = ack_timeout;
    end
  end

  lmp_mig_timer u_timer (
    .clk     (clk),
    .rst_n   (rst_n),
    .restart (timer_restart),
    .limit   (timer_limit),
    .expired (timer_expired)
  );

  // Step the sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= T_IDLE;
      code <= ERR_NONE;
    end else begin
      state_q <= state_next;
      code <= code_next;
    end
  end

  // Latch the range at start
  always_ff @(posedge clk) begin
    if (state_q == T_IDLE && start) begin
      base <= cfg_base;
      count <= cfg_count;
      target <= cfg_target;
    end
  end

  // Track single requests, the message hand-over and the queued IMAGE trailer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
      taken <= 1'b0;
      sealed <= 1'b0;
    end else if (state_next != state_q) begin
      issued <= 1'b0;
      taken <= 1'b0;
      sealed <= 1'b0;
    end else begin
      if (req_grant) begin
        issued <= 1'b1;
      end
      if (msg_taken && msg_valid) begin
        taken <= 1'b1;
      end
      if (msg_sealed && taken) begin
        sealed <= 1'b1;
      end
    end
  end

  // Count the image number when IMAGE goes to the framer
  // The reset takes the number kept in the top, so a new IMAGE never reuses one still in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      image_q <= image_init;
    end else if (msg_taken && msg_valid && !msg_commit) begin
      image_q <= image_q + 8'd1;
    end
  end

  // Latch an abort until a state can act on it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_pending <= 1'b0;
    end else if (state_next == T_IDLE || state_next == T_ABORT || state_next == T_WAIT_ACK) begin
      abort_pending <= 1'b0;
    end else if (abort && abort_open) begin
      abort_pending <= 1'b1;
    end
  end

  // Walk the range in issue order
  // A DRAIN_CHECK that fails rewinds issue to that queue and discards the answers already in flight behind it.
  always_ff @(posedge clk) begin
    if (state_next != state_q) begin
      issue <= 9'd0;
      confirm <= 9'd0;
      skip <= 4'd0;
      inflight <= 4'd0;
    end else begin
      if (req_grant && (state_q == T_DRAIN || streaming)) begin
        issue <= issue + 9'd1;
      end
      if (state_q == T_DRAIN) begin
        inflight <= inflight + 4'(req_grant) - 4'(rsp_drain);
        if (rsp_drain && skip != 4'd0) begin
          skip <= skip - 4'd1;
        end else if (rsp_drain && rsp_ok) begin
          confirm <= confirm + 9'd1;
        end else if (rsp_drain) begin
          issue <= confirm;
          skip <= inflight + 4'(req_grant) - 4'd1;
        end
      end
    end
  end

  // Hold off a power-down from SNAPSHOT until the exchange ends
  // The window opens before the IMAGE trailer, because the flag needs a few cycles to reach
  // the power control and its abort must arrive before the trailer is queued.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_busy <= 1'b0;
    end else begin
      commit_busy <= (state_next != T_IDLE) && (state_next != T_QUIESCE) && (state_next != T_DRAIN);
    end
  end

  // Report status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      error <= ERR_NONE;
      error_valid <= 1'b0;
      ack_stray <= 1'b0;
    end else begin
      done <= finish_done;
      error_valid <= finish_error;
      if (finish_error) begin
        error <= code_next;
      end
      ack_stray <= ack_valid && !ack_match && !done_match;
    end
  end

  assign state = state_q;
  assign image = image_q;

endmodule
