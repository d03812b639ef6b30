// Capsule remap
module lmp_sq_remap (
  input  logic         clk,
  input  logic         rst_n,

  // accepted beats from lmp_sq_in
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [255:0] beat_data,
  input  logic         beat_last,
  input  logic         beat_first,
  input  logic [7:0]   beat_qid,

  // tag allocation and tracker entry
  input  logic         alloc_ready,
  output logic         alloc_take,
  input  logic [9:0]   alloc_tag,
  input  logic [5:0]   alloc_generation,
  output logic         tracker_write_valid,
  output logic [9:0]   tracker_write_tag,
  output logic [63:0]  tracker_write_entry,

  // word S: read when the first beat enters the read stage, written when it leaves the write stage
  output logic         ctx_read_valid,
  output logic [7:0]   ctx_read_qid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  ctx_read_word,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         ctx_write_valid,
  output logic [7:0]   ctx_write_qid,
  output logic [11:0]  ctx_write_head,
  output logic [11:0]  ctx_write_count,

  // capsules refused for CQ room
  output logic         reject_valid,
  input  logic         reject_ready,
  output logic [7:0]   reject_qid,
  output logic [63:0]  reject_data,

  // back-end capsules
  output logic         be_sq_valid,
  input  logic         be_sq_ready,
  output logic [255:0] be_sq_data,
  output logic         be_sq_last,
  output logic [7:0]   be_sq_qid,

  // drain query
  input  logic [7:0]   query_qid,
  output logic         query_busy
);

  // read stage
  logic         read_valid;
  logic         read_fresh;
  logic [255:0] read_data;
  logic         read_last;
  logic         read_first;
  logic [7:0]   read_qid;
  logic [11:0]  read_head;
  logic [3:0]   read_size;
  logic [7:0]   read_binding;
  logic [11:0]  read_count_next;
  logic         read_room;
  logic         read_leave;
  logic         read_enter;
  logic [11:0]  fresh_head;
  logic [3:0]   fresh_size;
  logic [7:0]   fresh_binding;
  logic [11:0]  fresh_count;
  logic [11:0]  fresh_count_next;
  logic [11:0]  fresh_cq_head;
  logic [11:0]  fresh_cq_mask;
  logic         fresh_room;

  // write stage
  logic         write_valid;
  logic [255:0] write_data;
  logic         write_last;
  logic         write_first;
  logic [7:0]   write_qid;
  logic [11:0]  write_head;
  logic [3:0]   write_size;
  logic [7:0]   write_binding;
  logic [11:0]  write_count_next;
  logic         write_room;
  logic         write_send;
  logic         write_take;
  logic         write_drop;
  logic         write_leave;
  logic [11:0]  next_head;
  logic [7:0]   capsule_binding;
  logic [7:0]   out_binding;
  logic [255:0] out_data;

  // last word S written
  logic         last_recent;
  logic [7:0]   last_qid;
  logic [11:0]  last_head;
  logic [11:0]  last_count;

  logic         out_ready;

  // Enter the read stage; a first beat reads word S
  assign read_enter = beat_valid && beat_ready;
  assign beat_ready = !read_valid || read_leave;
  assign ctx_read_valid = read_enter && beat_first;
  assign ctx_read_qid = beat_qid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_fresh <= 1'b0;
    end else begin
      if (read_enter) begin
        read_valid <= 1'b1;
      end else if (read_leave) begin
        read_valid <= 1'b0;
      end
      read_fresh <= read_enter && beat_first;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enter) begin
      read_data <= beat_data;
      read_last <= beat_last;
      read_first <= beat_first;
      read_qid <= beat_qid;
    end
  end

  // Take word S in the cycle after the read. A taken first beat of the same queue still in
  // the write stage, or one written in the read cycle, has the newest head and count.
  always_comb begin
    fresh_size = ctx_read_word[27:24];
    fresh_binding = ctx_read_word[35:28];
    fresh_cq_head = ctx_read_word[63:52];
    if (write_valid && write_first && write_room && write_qid == read_qid) begin
      fresh_head = next_head;
      fresh_count = write_count_next;
    end else if (last_recent && last_qid == read_qid) begin
      fresh_head = last_head;
      fresh_count = last_count;
    end else begin
      fresh_head = ctx_read_word[23:12];
      fresh_count = ctx_read_word[47:36];
    end
  end

  // Check the CQ room. The CQ is full when one more capsule would bring the submitted count
  // level with the CQ head within the CQ size.
  assign fresh_count_next = fresh_count + 12'd1;
  assign fresh_cq_mask = 12'((13'd1 << ctx_read_word[51:48]) - 13'd1);
  assign fresh_room = (fresh_count_next & fresh_cq_mask) != (fresh_cq_head & fresh_cq_mask);

  // Keep the word and the decision while the first beat waits in the read stage
  always_ff @(posedge clk) begin
    if (read_fresh) begin
      read_head <= fresh_head;
      read_size <= fresh_size;
      read_binding <= fresh_binding;
      read_count_next <= fresh_count_next;
      read_room <= fresh_room;
    end
  end

  assign read_leave = read_valid && (!write_valid || write_leave);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      if (read_leave) begin
        write_valid <= 1'b1;
      end else if (write_leave) begin
        write_valid <= 1'b0;
      end
    end
  end

  // Second beats keep the room decision of their first beat, which was the previous occupant
  always_ff @(posedge clk) begin
    if (read_leave) begin
      write_data <= read_data;
      write_last <= read_last;
      write_first <= read_first;
      write_qid <= read_qid;
      write_head <= read_fresh ? fresh_head : read_head;
      write_size <= read_fresh ? fresh_size : read_size;
      write_binding <= read_fresh ? fresh_binding : read_binding;
      write_count_next <= read_fresh ? fresh_count_next : read_count_next;
      if (read_first) begin
        write_room <= read_fresh ? fresh_room : read_room;
      end
    end
  end

  // Advance the SQ head within the SQ size
  assign next_head = (write_head + 12'd1) & 12'((13'd1 << write_size) - 13'd1);

  // Leave toward the back end, a first beat only with a tag on offer
  assign write_send = write_valid && write_room && out_ready && (!write_first || alloc_ready);
  assign write_take = write_send && write_first;

  // Leave toward lmp_reject without room, and drop the second beat
  assign reject_valid = write_valid && write_first && !write_room;
  assign reject_qid = write_qid;
  assign reject_data = write_data[63:0];
  assign write_drop = write_valid && !write_first && !write_room;

  assign write_leave = write_send || (reject_valid && reject_ready) || write_drop;

  // Take the tag on offer, and write word S and the tracker entry in one step
  assign alloc_take = write_take;

  assign ctx_write_valid = write_take;
  assign ctx_write_qid = write_qid;
  assign ctx_write_head = next_head;
  assign ctx_write_count = write_count_next;

  assign tracker_write_valid = write_take;
  assign tracker_write_tag = alloc_tag;
  assign tracker_write_entry = {18'd0, write_size, next_head, alloc_generation, write_qid, write_data[31:16]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_recent <= 1'b0;
    end else begin
      last_recent <= write_take;
    end
  end

  always_ff @(posedge clk) begin
    if (write_take) begin
      last_qid <= write_qid;
      last_head <= next_head;
      last_count <= write_count_next;
      capsule_binding <= write_binding;
    end
  end

  // Replace the CID with {generation, tag} and the queue with its back-end binding
  assign out_binding = write_first ? write_binding : capsule_binding;
  assign out_data = write_first ? {write_data[255:32], alloc_generation, alloc_tag, write_data[15:0]} : write_data;

  lmp_fifo2 #(
    .WIDTH (265)
  ) u_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (write_send),
    .in_ready  (out_ready),
    .in_data   ({out_binding, write_last, out_data}),
    .out_valid (be_sq_valid),
    .out_ready (be_sq_ready),
    .out_data  ({be_sq_qid, be_sq_last, be_sq_data})
  );

  // Capsules in flight until their word S write or their reject
  assign query_busy = (read_valid && read_first && read_qid == query_qid)
                      || (write_valid && write_first && write_qid == query_qid);

endmodule
