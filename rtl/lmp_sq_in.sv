// Capsule ingress
module lmp_sq_in (
  input  logic         clk,
  input  logic         rst_n,

  // fabric capsules
  input  logic         fab_sq_valid,
  output logic         fab_sq_ready,
  input  logic [255:0] fab_sq_data,
  input  logic         fab_sq_last,
  input  logic [7:0]   fab_sq_qid,

  // queue state check
  output logic [7:0]   check_qid,
  input  logic         check_active,

  // accepted beats to lmp_sq_remap
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [255:0] beat_data,
  output logic         beat_last,
  output logic         beat_first,
  output logic [7:0]   beat_qid,

  // rejected capsules
  output logic         reject_valid,
  input  logic         reject_ready,
  output logic [7:0]   reject_qid,
  output logic [63:0]  reject_data,

  // drain query
  input  logic [7:0]   query_qid,
  output logic         query_busy
);

  logic         head_valid;
  logic [264:0] head;
  logic         head_take;
  logic [255:0] head_data;
  logic         head_last;
  logic [7:0]   head_qid;

  logic         expect_first;
  logic         capsule_accepted;
  logic         check_first;
  logic         check_accept;

  logic         hold_valid;
  logic [255:0] hold_data;
  logic         hold_last;
  logic         hold_first;
  logic         hold_accept;
  logic [7:0]   hold_qid;
  logic         hold_leave;

  // Input skid buffer
  lmp_skid #(
    .WIDTH (265)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .in_valid  (fab_sq_valid),
    .in_ready  (fab_sq_ready),
    .in_data   ({fab_sq_qid, fab_sq_last, fab_sq_data}),
    .out_valid (head_valid),
    .out_ready (head_take),
    .out_data  (head)
  );

  assign head_data = head[255:0];
  assign head_last = head[256];
  assign head_qid = head[264:257];

  // Check the queue state on the first beat; the second beat follows its decision
  assign check_qid = head_qid;
  assign check_first = expect_first;
  assign check_accept = check_first ? check_active : capsule_accepted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_first <= 1'b1;
      capsule_accepted <= 1'b0;
    end else if (head_valid && head_take) begin
      expect_first <= head_last;
      capsule_accepted <= check_accept;
    end
  end

  // Check stage. An accepted capsule counts as in flight from here on, so a drain
  // check that follows the state change always sees it.
  assign hold_leave = hold_valid && (hold_accept ? beat_ready : (!hold_first || reject_ready));
  assign head_take = !hold_valid || hold_leave;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (head_take) begin
      hold_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take && head_valid) begin
      hold_data <= head_data;
      hold_last <= head_last;
      hold_first <= check_first;
      hold_accept <= check_accept;
      hold_qid <= head_qid;
    end
  end

  assign beat_valid = hold_valid && hold_accept;
  assign beat_data = hold_data;
  assign beat_last = hold_last;
  assign beat_first = hold_first;
  assign beat_qid = hold_qid;

  // Reject the first beat with its first 64 bits, drop the second
  assign reject_valid = hold_valid && !hold_accept && hold_first;
  assign reject_qid = hold_qid;
  assign reject_data = hold_data[63:0];

  // Capsules in flight from the check stage on
  assign query_busy = hold_valid && hold_first && hold_accept && hold_qid == query_qid;

endmodule
