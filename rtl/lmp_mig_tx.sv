// Outgoing message framer
module lmp_mig_tx (
  input  logic         clk,
  input  logic         rst_n,

  // messages from the sequencer
  input  logic         msg_valid,
  input  logic         msg_commit,
  input  logic [7:0]   msg_image,
  input  logic [7:0]   msg_target,
  input  logic [8:0]   msg_count,
  output logic         msg_taken,
  input  logic         msg_close,
  output logic         msg_sealed,
  output logic         msg_done,
  output logic         msg_beat,

  // shadow writes from access responses
  input  logic         wr_valid,
  input  logic         wr_record,
  input  logic [191:0] wr_data,

  // answers from the incoming side
  input  logic         ctl_valid,
  input  logic         ctl_nak,
  input  logic [7:0]   ctl_image,
  input  logic [7:0]   ctl_target,
  input  logic [8:0]   ctl_count,
  input  logic [2:0]   ctl_reason,
  output logic         ctl_taken,
  output logic         ctl_sent,

  // peer stream out
  output logic         peer_tx_valid,
  input  logic         peer_tx_ready,
  output logic [127:0] peer_tx_data,
  output logic         peer_tx_last,

  // memory BIST of the outgoing shadows
  input  logic         bist_en,
  input  logic         bist_ce_context,
  input  logic         bist_ce_interrupt,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata,
  output logic [127:0] bist_rdata_context,
  output logic [63:0]  bist_rdata_interrupt
);

  localparam int DEPTH = 3;
  localparam logic [15:0] START_CODE = 16'h4C4D;
  localparam logic [7:0] TYPE_IMAGE = 8'd1;
  localparam logic [7:0] TYPE_ACK = 8'd2;
  localparam logic [7:0] TYPE_NAK = 8'd3;
  localparam logic [7:0] TYPE_COMMIT = 8'd4;

  typedef enum logic [2:0] {
    P_IDLE    = 3'd0,
    P_HEADER  = 3'd1,
    P_DATA    = 3'd2,
    P_TRAILER = 3'd3,
    P_CLOSE   = 3'd4
  } phase_t;

  phase_t       phase;
  logic         commit;
  logic [7:0]   image;
  logic [7:0]   target;
  logic [8:0]   count;
  logic [8:0]   written;
  logic [8:0]   read_row;
  logic [1:0]   reserved;

  logic         read_q;
  logic         read_even_q;
  logic         read_pair_q;
  logic         pair_valid;
  logic [63:0]  pair_low;
  logic [63:0]  pair_high;

  logic         context_ce;
  logic         context_we;
  logic [7:0]   context_addr;
  logic [127:0] context_rdata;
  logic         interrupt_ce;
  logic         interrupt_we;
  logic [7:0]   interrupt_addr;
  logic [63:0]  interrupt_wdata;
  logic [63:0]  interrupt_rdata;
  logic [63:0]  record;

  logic         read_pair;
  logic [1:0]   read_need;
  logic         read_go;
  logic [1:0]   used;
  logic         take;
  logic         header_go;
  logic         context_go;
  logic         trailer_go;
  logic         close_go;
  logic         ctl_go;
  logic         push;
  logic [127:0] push_data;
  logic         push_last;
  logic         push_ctl;
  logic         push_first;
  logic [127:0] header_word;
  logic [127:0] ctl_word;
  logic [31:0]  crc_remainder;
  logic         crc_busy;

  logic [DEPTH-1:0] slot_valid;
  logic [127:0]     slot_data [DEPTH];
  logic             slot_last [DEPTH];
  logic             slot_ctl [DEPTH];
  logic             slot_first [DEPTH];
  logic [1:0]       occupancy;
  logic             pop;

  // Build a COMMIT record: SQ tail, CQ head, interrupt bits 9:0
  assign record = {30'd0, wr_data[137:128], wr_data[87:76], wr_data[11:0]};

  // Schedule the single shadow ports: response writes first, stream reads in the gaps
  // A read of an odd row (or the last row) yields the interrupt pair one cycle after its
  // context beat, so the next cycle takes no read.
  assign used = occupancy + reserved;
  assign read_pair = read_row[0] || (read_row == count - 9'd1);
  assign read_need = commit ? {1'b0, read_pair} : (read_pair ? 2'd2 : 2'd1);
  assign read_go = (phase == P_DATA) && !msg_close && (read_row < written) && (read_row < count) && !wr_valid
                   && !(read_q && read_pair_q) && ({1'b0, used} + {1'b0, read_need} <= 3'(DEPTH));

  assign context_we = wr_valid && !wr_record;
  assign context_ce = context_we || (read_go && !commit);
  assign context_addr = wr_valid ? written[7:0] : read_row[7:0];
  assign interrupt_we = wr_valid;
  assign interrupt_ce = wr_valid || read_go;
  assign interrupt_addr = wr_valid ? written[7:0] : read_row[7:0];
  assign interrupt_wdata = wr_record ? record : wr_data[191:128];

  lmp_sram_256x128 u_context (
    .clk        (clk),
    .ce         (context_ce),
    .we         (context_we),
    .addr       (context_addr),
    .wdata      (wr_data[127:0]),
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

  // Choose this cycle's beat
  // Answers go only between messages; header, data, trailer and close beats exclude each other by phase.
  assign take = (phase == P_IDLE) && !ctl_valid && msg_valid && (occupancy == 2'd0);
  assign header_go = (phase == P_HEADER) && !msg_close && (used < 2'(DEPTH));
  assign context_go = read_q && !commit;
  assign trailer_go = (phase == P_TRAILER) && !msg_close && !crc_busy && (occupancy == 2'd0);
  assign close_go = (phase == P_CLOSE) && (reserved == 2'd0) && !crc_busy && (occupancy == 2'd0);
  assign ctl_go = (phase == P_IDLE) && ctl_valid && (used < 2'(DEPTH));
  assign push = header_go || context_go || pair_valid || trailer_go || close_go || ctl_go;

  assign header_word = {START_CODE, commit ? TYPE_COMMIT : TYPE_IMAGE, image, target, count, 3'd0, 76'd0};
  assign ctl_word = {START_CODE, ctl_nak ? TYPE_NAK : TYPE_ACK, ctl_image, ctl_target, ctl_count, ctl_nak ? ctl_reason : 3'd0, 76'd0};

  always_comb begin
    push_data = ctl_word;
    push_last = 1'b1;
    push_ctl = 1'b1;
    push_first = header_go;
    if (header_go) begin
      push_data = header_word;
      push_last = 1'b0;
      push_ctl = 1'b0;
    end else if (context_go) begin
      push_data = context_rdata;
      push_last = 1'b0;
      push_ctl = 1'b0;
    end else if (pair_valid) begin
      push_data = {pair_high, pair_low};
      push_last = 1'b0;
      push_ctl = 1'b0;
    end else if (trailer_go) begin
      push_data = {96'd0, ~crc_remainder};
      push_ctl = 1'b0;
    end else if (close_go) begin
      // Send the remainder without its final inversion, so the peer sees a CRC error in any case
      push_data = {96'd0, crc_remainder};
      push_ctl = 1'b0;
    end
  end

  // Run the CRC over header and data beats as the peer takes them
  // Feeding it from slot 0 keeps the shadow read path out of the parity trees; the trailer
  // then waits until every earlier beat has left.
  lmp_mig_crc32 u_crc (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid     (pop && !slot_ctl[0] && !slot_last[0]),
    .first     (slot_first[0]),
    .data      (slot_data[0]),
    .remainder (crc_remainder),
    .busy      (crc_busy)
  );

  // Step through the message
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= P_IDLE;
    end else begin
      case (phase)
        P_IDLE: begin
          if (take) begin
            phase <= P_HEADER;
          end
        end
        P_HEADER: begin
          if (msg_close) begin
            phase <= P_IDLE;
          end else if (header_go) begin
            phase <= P_DATA;
          end
        end
        P_DATA: begin
          if (msg_close) begin
            phase <= P_CLOSE;
          end else if (read_row == count && reserved == 2'd0) begin
            phase <= P_TRAILER;
          end
        end
        P_TRAILER: begin
          if (msg_close) begin
            phase <= P_CLOSE;
          end else if (trailer_go) begin
            phase <= P_IDLE;
          end
        end
        P_CLOSE: begin
          if (close_go) begin
            phase <= P_IDLE;
          end
        end
        default: begin
          phase <= P_IDLE;
        end
      endcase
    end
  end

  // Take the message fields
  always_ff @(posedge clk) begin
    if (take) begin
      commit <= msg_commit;
      image <= msg_image;
      target <= msg_target;
      count <= msg_count;
    end
  end

  // Count rows written and read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 9'd0;
      read_row <= 9'd0;
    end else if (take) begin
      written <= 9'd0;
      read_row <= 9'd0;
    end else begin
      if (wr_valid) begin
        written <= written + 9'd1;
      end
      if (read_go) begin
        read_row <= read_row + 9'd1;
      end
    end
  end

  // Keep beats promised by reads until they are pushed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 2'd0;
      read_q <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      reserved <= reserved + (read_go ? read_need : 2'd0) - 2'(context_go) - 2'(pair_valid);
      read_q <= read_go;
      pair_valid <= read_q && read_pair_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      read_even_q <= !read_row[0];
      read_pair_q <= read_pair;
    end
  end

  // Pair the interrupt words of two queues
  always_ff @(posedge clk) begin
    if (read_q && read_even_q) begin
      pair_low <= interrupt_rdata;
    end
    if (read_q && read_even_q && read_pair_q) begin
      pair_high <= 64'd0;
    end else if (read_q && !read_even_q) begin
      pair_high <= interrupt_rdata;
    end
  end

  // Queue beats toward the peer; slot 0 drives the port
  assign pop = slot_valid[0] && peer_tx_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 2'd0;
      slot_valid <= '0;
    end else begin
      occupancy <= occupancy + 2'(push) - 2'(pop);
      if (pop) begin
        slot_valid <= {1'b0, slot_valid[DEPTH-1:1]} | (push ? (DEPTH'(1) << (occupancy - 2'(1))) : '0);
      end else if (push) begin
        slot_valid <= slot_valid | (DEPTH'(1) << occupancy);
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic [127:0] shift_data;
    logic         shift_last;
    logic         shift_ctl;
    logic         shift_first;

    if (i < DEPTH - 1) begin : g_shift
      assign shift_data = slot_data[i + 1];
      assign shift_last = slot_last[i + 1];
      assign shift_ctl = slot_ctl[i + 1];
      assign shift_first = slot_first[i + 1];
    end else begin : g_end
      assign shift_data = slot_data[i];
      assign shift_last = slot_last[i];
      assign shift_ctl = slot_ctl[i];
      assign shift_first = slot_first[i];
    end

    always_ff @(posedge clk) begin
      if (pop) begin
        if (push && (2'(i + 1) == occupancy)) begin
          slot_data[i] <= push_data;
          slot_last[i] <= push_last;
          slot_ctl[i] <= push_ctl;
          slot_first[i] <= push_first;
        end else begin
          slot_data[i] <= shift_data;
          slot_last[i] <= shift_last;
          slot_ctl[i] <= shift_ctl;
          slot_first[i] <= shift_first;
        end
      end else if (push && (2'(i) == occupancy)) begin
        slot_data[i] <= push_data;
        slot_last[i] <= push_last;
        slot_ctl[i] <= push_ctl;
        slot_first[i] <= push_first;
      end
    end
  end

  assign peer_tx_valid = slot_valid[0];
  assign peer_tx_data = slot_data[0];
  assign peer_tx_last = slot_last[0];

  // Report hand-overs
  // Beats taken by the peer are reported one cycle late, because peer_tx_ready arrives late in the cycle.
  assign msg_taken = take;
  assign msg_sealed = trailer_go;
  assign ctl_taken = ctl_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_beat <= 1'b0;
      msg_done <= 1'b0;
      ctl_sent <= 1'b0;
    end else begin
      msg_beat <= pop && !slot_ctl[0];
      msg_done <= pop && !slot_ctl[0] && slot_last[0];
      ctl_sent <= pop && slot_ctl[0];
    end
  end

endmodule
