// Reject merge
module lmp_reject (
  input  logic        clk,
  input  logic        rst_n,

  // capsules refused for CQ room in the write stage
  input  logic        room_valid,
  output logic        room_ready,
  input  logic [7:0]  room_qid,
  input  logic [63:0] room_data,

  // capsules rejected by the state check
  input  logic        sq_valid,
  output logic        sq_ready,
  input  logic [7:0]  sq_qid,
  input  logic [63:0] sq_data,

  // rejected doorbells
  input  logic        db_valid,
  output logic        db_ready,
  input  logic [7:0]  db_qid,
  input  logic [63:0] db_data,

  // fabric reject side-band
  output logic        fab_rej_valid,
  input  logic        fab_rej_ready,
  output logic        fab_rej_kind,
  output logic [7:0]  fab_rej_qid,
  output logic [63:0] fab_rej_data,

  // capsule reject for ERR_STATUS
  output logic        err_sq_reject
);

  logic        take_ready;
  logic        turn_db;
  logic        capsule_turn;
  logic        capsule_valid;
  logic [71:0] capsule_data;
  logic [72:0] pick_data;
  logic        spare_valid;
  logic [71:0] spare_data;
  logic        spare_fill;

  // Serve capsules and doorbells on alternate cycles, so neither ready waits on the other valid
  assign capsule_turn = take_ready && !turn_db;
  assign db_ready = take_ready && turn_db;

  // Take capsules oldest first: the spare, then a capsule refused for room in the write
  // stage, then one rejected by the state check. The next capsule reaches the check stage
  // only after the previous one's second beat has left it, so a refused capsule is older
  // than the capsule in the check stage.
  assign capsule_valid = spare_valid || room_valid || sq_valid;
  always_comb begin
    if (spare_valid) begin
      capsule_data = spare_data;
    end else if (room_valid) begin
      capsule_data = {room_qid, room_data};
    end else begin
      capsule_data = {sq_qid, sq_data};
    end
  end

  assign room_ready = capsule_turn && !spare_valid;
  assign pick_data = turn_db ? {1'b1, db_qid, db_data} : {1'b0, capsule_data};

  // Park a state-check reject in the spare while an older capsule takes the turn. A refused
  // capsule and the next capsule's state reject arrive in the same cycle, and holding the
  // check stage instead would cost two cycles of capsule rate.
  assign sq_ready = capsule_turn && !(spare_valid && room_valid);
  assign spare_fill = sq_valid && sq_ready && (spare_valid || room_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_db <= 1'b0;
      spare_valid <= 1'b0;
      err_sq_reject <= 1'b0;
    end else begin
      turn_db <= !turn_db;
      if (spare_fill) begin
        spare_valid <= 1'b1;
      end else if (capsule_turn) begin
        spare_valid <= 1'b0;
      end
      err_sq_reject <= (room_valid && room_ready) || (sq_valid && sq_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (spare_fill) begin
      spare_data <= {sq_qid, sq_data};
    end
  end

  lmp_skid #(
    .WIDTH (73)
  ) u_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .in_valid  (turn_db ? db_valid : capsule_valid),
    .in_ready  (take_ready),
    .in_data   (pick_data),
    .out_valid (fab_rej_valid),
    .out_ready (fab_rej_ready),
    .out_data  ({fab_rej_kind, fab_rej_qid, fab_rej_data})
  );

endmodule
