// Incoming migration engine
module lmp_mig_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rx_enable,
  input  logic [15:0]  commit_timeout,

  // peer stream in
  input  logic         peer_rx_valid,
  output logic         peer_rx_ready,
  input  logic [127:0] peer_rx_data,
  input  logic         peer_rx_last,

  // answers for the outgoing side
  output logic         ack_valid,
  output logic         ack_nak,
  output logic [7:0]   ack_image,
  input  logic         ack_stray,

  // answers to send
  output logic         ctl_valid,
  output logic         ctl_nak,
  output logic [7:0]   ctl_image,
  output logic [7:0]   ctl_target,
  output logic [8:0]   ctl_count,
  output logic [2:0]   ctl_reason,
  input  logic         ctl_taken,
  input  logic         ctl_sent,

  // access requests
  output logic         req_valid,
  output logic [3:0]   req_op,
  output logic [7:0]   req_qid,
  output logic [8:0]   req_count,
  output logic [191:0] req_wdata,
  input  logic         req_grant,
  input  logic         req_held,
  input  logic         rsp_valid,
  input  logic         rsp_ok,

  // status
  output logic [3:0]   state,
  output logic         done,
  output logic [2:0]   error,
  output logic         error_valid,
  output logic         commit_busy,
  output logic [7:0]   image,

  // memory BIST of the incoming shadows
  input  logic         bist_en,
  input  logic         bist_ce_context,
  input  logic         bist_ce_interrupt,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata,
  output logic [127:0] bist_rdata_context,
  output logic [63:0]  bist_rdata_interrupt
);

  localparam logic [15:0] START_CODE = 16'h4C4D;
  localparam logic [7:0] TYPE_IMAGE = 8'd1;
  localparam logic [7:0] TYPE_ACK = 8'd2;
  localparam logic [7:0] TYPE_NAK = 8'd3;
  localparam logic [7:0] TYPE_COMMIT = 8'd4;

  // access operations
  localparam logic [3:0] OP_RESERVE      = 4'd7;
  localparam logic [3:0] OP_INSTALL      = 4'd8;
  localparam logic [3:0] OP_COMMIT_APPLY = 4'd9;
  localparam logic [3:0] OP_ACTIVATE     = 4'd10;
  localparam logic [3:0] OP_PENDING_CHECK = 4'd11;

  // incoming errors
  localparam logic [2:0] ERR_CRC       = 3'd1;
  localparam logic [2:0] ERR_SLOT      = 3'd2;
  localparam logic [2:0] ERR_MALFORMED = 3'd3;
  localparam logic [2:0] ERR_TIMEOUT   = 3'd4;

  typedef enum logic [3:0] {
    R_IDLE          = 4'd0,
    R_IMAGE         = 4'd1,
    R_CHECK         = 4'd2,
    R_RESERVE       = 4'd3,
    R_INSTALL       = 4'd4,
    R_ANSWER        = 4'd5,
    R_WAIT_COMMIT   = 4'd6,
    R_COMMIT        = 4'd7,
    R_COMMIT_CHECK  = 4'd8,
    R_APPLY         = 4'd9,
    R_ACTIVATE      = 4'd10,
    R_PENDING_CHECK = 4'd11
  } rx_state_t;

  typedef enum logic [1:0] {
    F_HEADER = 2'd0,
    F_IMAGE  = 2'd1,
    F_COMMIT = 2'd2,
    F_DROP   = 2'd3
  } frame_t;

  rx_state_t    state_q;
  rx_state_t    state_next;
  frame_t       frame;
  frame_t       frame_next;

  logic         beat_valid;
  logic [127:0] beat;
  logic         beat_last;

  logic [7:0]   image_q;
  logic [7:0]   target;
  logic [8:0]   count;
  logic [8:0]   left;
  logic [1:0]   position;
  logic [8:0]   context_row;
  logic [7:0]   pair_row;
  logic [31:0]  crc_expected;
  logic         defer_valid;
  logic [7:0]   defer_row;
  logic [63:0]  defer_data;

  logic [8:0]   issue;
  logic [8:0]   answered;
  logic         issued;
  logic         read_q;
  logic [7:0]   read_index;
  logic         pending;
  logic         answer_nak;
  logic [2:0]   answer_reason;
  logic         answer_taken;
  logic         answer_commit;

  logic         code_ok;
  logic [7:0]   head_type;
  logic [7:0]   head_image;
  logic [7:0]   head_target;
  logic [8:0]   head_count;
  logic         head_count_ok;
  logic         image_open;
  logic         commit_match;
  logic         commit_idle;
  logic         commit_open;
  logic         beat_data;
  logic         beat_trailer;
  logic         beat_early;
  logic [8:0]   image_beats;
  logic [8:0]   commit_beats;
  logic         crc_first;
  logic         crc_feed;
  logic [31:0]  crc_remainder;
  logic         crc_busy;
  logic         crc_good;

  logic         context_ce;
  logic         context_we;
  logic [7:0]   context_addr;
  logic [127:0] context_rdata;
  logic         interrupt_ce;
  logic         interrupt_we;
  logic [7:0]   interrupt_addr;
  logic [63:0]  interrupt_wdata;
  logic [63:0]  interrupt_rdata;
  logic         write_context;
  logic         write_pair;
  logic         read_go;
  logic         reading;
  logic [33:0]  record;

  logic         timer_restart;
  logic         timer_expired;
  logic         stray;
  logic         fail;
  logic [2:0]   fail_code;
  logic         finish;

  // Register each beat at the boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= peer_rx_valid && peer_rx_ready;
    end
  end

  always_ff @(posedge clk) begin
    beat <= peer_rx_data;
    beat_last <= peer_rx_last;
  end

  // Decode a header beat
  assign code_ok = (beat[127:112] == START_CODE);
  assign head_type = beat[111:104];
  assign head_image = beat[103:96];
  assign head_target = beat[95:88];
  assign head_count = beat[87:79];
  assign head_count_ok = (head_count != 9'd0) && (head_count <= 9'd256);
  assign image_open = (state_q == R_IDLE) && rx_enable;
  assign commit_match = (state_q == R_WAIT_COMMIT) && (head_image == image_q) && (head_target == target)
                        && (head_count == count) && !beat_last;

  // Take any COMMIT while idle, so that a late one is still applied to a PENDING range
  assign commit_idle = (state_q == R_IDLE) && head_count_ok && !beat_last;
  assign commit_open = commit_match || commit_idle;

  // Count the data beats of a message from its header
  assign image_beats = head_count + {1'b0, head_count[8:1]} + {8'd0, head_count[0]};
  assign commit_beats = {1'b0, head_count[8:1]} + {8'd0, head_count[0]};
  assign beat_trailer = beat_valid && (frame == F_IMAGE || frame == F_COMMIT) && (left == 9'd0) && beat_last;
  assign beat_early = beat_valid && (frame == F_IMAGE || frame == F_COMMIT) && (left != 9'd0) && beat_last;
  assign beat_data = beat_valid && (frame == F_IMAGE || frame == F_COMMIT) && (left != 9'd0) && !beat_last;

  // Frame incoming messages
  always_comb begin
    frame_next = frame;
    if (beat_valid) begin
      case (frame)
        F_HEADER: begin
          if (!beat_last) begin
            frame_next = F_DROP;
          end
          if (code_ok && head_type == TYPE_IMAGE && image_open && head_count_ok && !beat_last) begin
            frame_next = F_IMAGE;
          end
          if (code_ok && head_type == TYPE_COMMIT && commit_open) begin
            frame_next = F_COMMIT;
          end
        end
        F_IMAGE, F_COMMIT: begin
          if (beat_last) begin
            frame_next = F_HEADER;
          end else if (left == 9'd0) begin
            frame_next = F_DROP;
          end
        end
        default: begin
          if (beat_last) begin
            frame_next = F_HEADER;
          end
        end
      endcase
    end
    // Look for a header again when the peer stops within a message
    if (timer_expired && (state_q == R_COMMIT || state_q == R_IMAGE)) begin
      frame_next = F_HEADER;
    end
  end

  // Pass ACK and NAK to the outgoing side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
    end else begin
      ack_valid <= beat_valid && frame == F_HEADER && code_ok && beat_last
                   && (head_type == TYPE_ACK || head_type == TYPE_NAK);
    end
  end

  always_ff @(posedge clk) begin
    ack_nak <= (head_type == TYPE_NAK);
    ack_image <= head_image;
  end

  // Count a message that no state expects
  always_comb begin
    stray = ack_stray;
    if (beat_valid && frame == F_HEADER) begin
      if (!code_ok) begin
        stray = 1'b1;
      end else if (head_type == TYPE_ACK || head_type == TYPE_NAK) begin
        stray = stray || !beat_last;
      end else if (head_type == TYPE_IMAGE) begin
        stray = stray || !image_open;
      end else if (head_type == TYPE_COMMIT) begin
        stray = stray || !commit_open;
      end else begin
        stray = 1'b1;
      end
    end
  end

  // Run the CRC over header and data beats
  assign crc_first = beat_valid && frame == F_HEADER;
  assign crc_feed = crc_first || beat_data;

  lmp_mig_crc32 u_crc (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid     (crc_feed),
    .first     (crc_first),
    .data      (beat),
    .remainder (crc_remainder),
    .busy      (crc_busy)
  );

  assign crc_good = (~crc_remainder == crc_expected);

  // Choose the next engine state
  always_comb begin
    state_next = state_q;
    fail = 1'b0;
    fail_code = ERR_MALFORMED;
    finish = 1'b0;
    case (state_q)
      R_IDLE: begin
        if (beat_valid && frame == F_HEADER && code_ok && head_type == TYPE_IMAGE && image_open) begin
          if (head_count_ok && !beat_last) begin
            state_next = R_IMAGE;
          end else begin
            state_next = R_ANSWER;
            fail = 1'b1;
          end
        end else if (beat_valid && frame == F_HEADER && code_ok && head_type == TYPE_COMMIT && commit_idle) begin
          state_next = R_COMMIT;
        end
      end
      R_IMAGE: begin
        if (beat_trailer) begin
          state_next = R_CHECK;
        end else if (beat_early || (beat_valid && frame == F_DROP && beat_last)) begin
          state_next = R_ANSWER;
          fail = 1'b1;
        end else if (timer_expired) begin
          state_next = R_IDLE;
          fail = 1'b1;
        end
      end
      R_CHECK: begin
        if (!crc_busy && crc_good) begin
          state_next = R_RESERVE;
        end else if (!crc_busy) begin
          state_next = R_ANSWER;
          fail = 1'b1;
          fail_code = ERR_CRC;
        end
      end
      R_RESERVE: begin
        if (rsp_valid && rsp_ok) begin
          state_next = R_INSTALL;
        end else if (rsp_valid) begin
          state_next = R_ANSWER;
          fail = 1'b1;
          fail_code = ERR_SLOT;
        end
      end
      R_INSTALL: begin
        if (rsp_valid && answered == count - 9'd1) begin
          state_next = R_ANSWER;
        end
      end
      R_ANSWER: begin
        if (answer_nak && (ctl_taken || answer_taken)) begin
          state_next = R_IDLE;
        end else if (!answer_nak && answer_taken && ctl_sent) begin
          state_next = answer_commit ? R_IDLE : R_WAIT_COMMIT;
        end
      end
      R_WAIT_COMMIT: begin
        if (timer_expired) begin
          state_next = R_IDLE;
          fail = 1'b1;
          fail_code = ERR_TIMEOUT;
        end else if (beat_valid && frame == F_HEADER && code_ok && head_type == TYPE_COMMIT && commit_match) begin
          state_next = R_COMMIT;
        end
      end
      R_COMMIT: begin
        if (timer_expired) begin
          state_next = R_IDLE;
          fail = 1'b1;
          fail_code = ERR_TIMEOUT;
        end else if (beat_trailer) begin
          state_next = R_COMMIT_CHECK;
        end else if (beat_early || (beat_valid && frame == F_COMMIT && left == 9'd0)) begin
          state_next = R_IDLE;
          fail = 1'b1;
        end
      end
      R_COMMIT_CHECK: begin
        if (!crc_busy && crc_good) begin
          state_next = R_PENDING_CHECK;
        end else if (!crc_busy) begin
          state_next = R_IDLE;
          fail = 1'b1;
          fail_code = ERR_CRC;
        end
      end
      R_PENDING_CHECK: begin
        if (rsp_valid && rsp_ok) begin
          state_next = R_APPLY;
        end else if (rsp_valid) begin
          state_next = R_IDLE;
          fail = 1'b1;
        end
      end
      R_APPLY: begin
        if (rsp_valid && answered == count - 9'd1) begin
          state_next = R_ACTIVATE;
        end
      end
      R_ACTIVATE: begin
        if (rsp_valid) begin
          state_next = R_ANSWER;
          finish = 1'b1;
        end
      end
      default: begin
        state_next = R_IDLE;
      end
    endcase
  end

  // Step the engine and the framing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= R_IDLE;
      frame <= F_HEADER;
    end else begin
      state_q <= state_next;
      frame <= frame_next;
    end
  end

  // Take the header of an accepted IMAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      image_q <= 8'd0;
    end else if (state_q == R_IDLE && state_next != R_IDLE) begin
      image_q <= head_image;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == R_IDLE && state_next != R_IDLE) begin
      target <= head_target;
      count <= head_count;
    end
  end

  // Track the place of each data beat
  // Two queues take three beats: context of the even queue, context of the odd queue, both
  // interrupt words. An odd count ends with the last context beat and a half-filled pair.
  always_ff @(posedge clk) begin
    if (beat_valid && frame == F_HEADER) begin
      left <= (head_type == TYPE_COMMIT) ? commit_beats : image_beats;
      position <= 2'd0;
      context_row <= 9'd0;
      pair_row <= 8'd0;
    end else if (beat_data) begin
      left <= left - 9'd1;
      if (frame == F_COMMIT || position != 2'd2) begin
        context_row <= context_row + 9'd1;
      end
      case (position)
        2'd0: position <= (frame == F_COMMIT) ? 2'd0 : ((context_row + 9'd1 == count) ? 2'd2 : 2'd1);
        2'd1: position <= 2'd2;
        default: begin
          position <= 2'd0;
          pair_row <= pair_row + 8'd2;
        end
      endcase
    end
  end

  // Keep the trailer for the check
  always_ff @(posedge clk) begin
    if (beat_trailer) begin
      crc_expected <= beat[31:0];
    end
  end

  // Write data beats into the incoming shadows
  // The second interrupt word of a pair waits one cycle, when the next beat is a context beat.
  assign write_context = beat_data && (frame == F_COMMIT || position != 2'd2);
  assign write_pair = beat_data && frame == F_IMAGE && position == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      defer_valid <= 1'b0;
    end else begin
      defer_valid <= write_pair && ({1'b0, pair_row} + 9'd1 < count);
    end
  end

  always_ff @(posedge clk) begin
    if (write_pair) begin
      defer_row <= pair_row + 8'd1;
      defer_data <= beat[127:64];
    end
  end

  // Read the shadows for INSTALL and COMMIT_APPLY, one request at a time
  assign reading = (state_q == R_INSTALL) || (state_q == R_APPLY);
  assign read_go = reading && (issue < count) && !read_q && !pending && !req_held && !beat_data && !defer_valid;

  assign context_we = write_context;
  assign context_ce = write_context || read_go;
  assign context_addr = write_context ? context_row[7:0] : ((state_q == R_APPLY) ? {1'b0, issue[7:1]} : issue[7:0]);
  assign interrupt_we = write_pair || defer_valid;
  assign interrupt_ce = interrupt_we || (read_go && state_q == R_INSTALL);
  assign interrupt_addr = write_pair ? pair_row : (defer_valid ? defer_row : issue[7:0]);
  assign interrupt_wdata = write_pair ? beat[63:0] : defer_data;

  lmp_sram_256x128 u_context (
    .clk        (clk),
    .ce         (context_ce),
    .we         (context_we),
    .addr       (context_addr),
    .wdata      (beat),
    .rdata      (context_rdata),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce_context),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  lmp_sram_256x64 u_interrupt (
    .clk        (clk),
    .ce         (interrupt_ce),
    .we         (interrupt_we),
    .addr       (interrupt_addr),
    .wdata      (interrupt_wdata),
    .rdata      (interrupt_rdata),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce_interrupt),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata[63:0])
  );

  assign bist_rdata_context = context_rdata;
  assign bist_rdata_interrupt = interrupt_rdata;

  // Move read data into the request
  assign record = read_index[0] ? context_rdata[97:64] : context_rdata[33:0];

  always_ff @(posedge clk) begin
    if (read_q && state_q == R_INSTALL) begin
      req_wdata <= {interrupt_rdata, context_rdata};
    end else if (read_q) begin
      req_wdata <= {54'd0, record[33:24], 40'd0, record[23:12], 12'd0, 52'd0, record[11:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      pending <= 1'b0;
    end else begin
      read_q <= read_go;
      pending <= (read_q || pending) && !req_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      read_index <= issue[7:0];
    end
  end

  // Count requests and responses of the current step
  always_ff @(posedge clk) begin
    if (state_next != state_q) begin
      issue <= 9'd0;
      answered <= 9'd0;
      issued <= 1'b0;
    end else begin
      if (read_go) begin
        issue <= issue + 9'd1;
      end
      if (rsp_valid) begin
        answered <= answered + 9'd1;
      end
      if (req_grant) begin
        issued <= 1'b1;
      end
    end
  end

  // Drive the access request
  always_comb begin
    req_valid = 1'b0;
    req_op = OP_RESERVE;
    req_qid = target;
    req_count = count;
    case (state_q)
      R_RESERVE: begin
        req_valid = !issued;
      end
      R_PENDING_CHECK: begin
        req_valid = !issued;
        req_op = OP_PENDING_CHECK;
      end
      R_INSTALL: begin
        req_valid = read_q || pending;
        req_op = OP_INSTALL;
        req_qid = target + read_index;
      end
      R_APPLY: begin
        req_valid = read_q || pending;
        req_op = OP_COMMIT_APPLY;
        req_qid = target + read_index;
      end
      R_ACTIVATE: begin
        req_valid = !issued;
        req_op = OP_ACTIVATE;
      end
      default: begin
        req_valid = 1'b0;
      end
    endcase
  end

  // Offer the answer to the framer
  always_ff @(posedge clk) begin
    if (state_next == R_ANSWER && state_q != R_ANSWER) begin
      answer_nak <= fail;
      answer_reason <= fail_code;
      answer_commit <= (state_q == R_ACTIVATE);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state_q != R_ANSWER) begin
      answer_taken <= 1'b0;
    end else if (ctl_taken) begin
      answer_taken <= 1'b1;
    end
  end

  assign ctl_valid = (state_q == R_ANSWER) && !answer_taken;
  assign ctl_nak = answer_nak;
  assign ctl_image = image_q;
  assign ctl_target = target;
  assign ctl_count = count;
  assign ctl_reason = answer_reason;

  // Time the wait for COMMIT from the ACK leaving, and each gap within an IMAGE
  assign timer_restart = ((state_next != state_q) && (state_next == R_WAIT_COMMIT)) || (state_q == R_IDLE) || (beat_valid && state_q == R_IMAGE);

  lmp_mig_timer u_timer (
    .clk     (clk),
    .rst_n   (rst_n),
    .restart (timer_restart),
    .limit   (commit_timeout),
    .expired (timer_expired)
  );

  // Hold back the peer while the engine works on the shadows or the access port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peer_rx_ready <= 1'b0;
    end else begin
      peer_rx_ready <= (state_next == R_IDLE) || (state_next == R_IMAGE) || (state_next == R_ANSWER)
                       || (state_next == R_WAIT_COMMIT) || (state_next == R_COMMIT);
    end
  end

  // Hold off a power-down from the IMAGE trailer until the exchange ends
  // The window opens at CHECK, a few cycles ahead of RESERVE, so that the isolation of a
  // power-down decided before the flag arrived drops RESERVE in the access port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_busy <= 1'b0;
    end else begin
      commit_busy <= (state_next != R_IDLE) && (state_next != R_IMAGE);
    end
  end

  // Report status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      error <= 3'd0;
      error_valid <= 1'b0;
    end else begin
      done <= finish;
      error_valid <= fail || stray;
      if (fail) begin
        error <= fail_code;
      end else if (stray) begin
        error <= ERR_MALFORMED;
      end
    end
  end

  assign state = state_q;
  assign image = image_q;

endmodule
