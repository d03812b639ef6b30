// Switched rail model of the migration partition
`timescale 1ns/1ps

// Scope of the rail model and of the partition in the power-off bench
`define LMP_RAIL lmp_poweroff_tb.u_rail
`define LMP_PARTITION lmp_poweroff_tb.dut.u_mig

// Hook for a sequential cell model, placed after its notifier. A cell inside the
// partition loses its state through the notifier, which the kit's primitives
// turn into an unknown. A cell outside reports each change of its output into
// or out of unknown while the rail model watches.
`define lmp_rail_cell(out) \
  reg rail_domain; \
  reg rail_unknown; \
  initial rail_domain = `LMP_RAIL.enrol_cell($sformatf("%m")); \
  always @(`LMP_RAIL.corrupt) if (rail_domain) notifier = (notifier === 1'b0); \
  always @(`LMP_RAIL.census) if (!rail_domain && out === 1'bx) `LMP_RAIL.note_unknown_cell(); \
  always @(out) begin \
    if (!rail_domain && `LMP_RAIL.armed && (out === 1'bx || rail_unknown)) \
      `LMP_RAIL.cell_change($sformatf("%m"), out === 1'bx); \
    rail_unknown = out === 1'bx; \
  end

// Hook for an SRAM model, placed after its array: every word and the read
// register of an SRAM inside the partition go unknown.
`define lmp_rail_memory(words, read_data) \
  reg rail_domain; \
  integer rail_word; \
  initial rail_domain = `LMP_RAIL.enrol_memory($sformatf("%m")); \
  always @(`LMP_RAIL.corrupt) if (rail_domain) begin \
    for (rail_word = 0; rail_word < words; rail_word = rail_word + 1) \
      mem[rail_word] = 'x; \
    read_data = 'x; \
  end

module lmp_mig_rail (
  input  logic clk,
  input  logic rail_up,
  output logic armed
);

  localparam string PARTITION_SCOPE = "lmp_poweroff_tb.dut.u_mig.";

  event         corrupt;
  event         census;
  integer       partition_cells = 0;
  integer       always_on_cells = 0;
  integer       partition_memories = 0;
  integer       unknown_at_arming = 0;
  integer       cell_events = 0;
  integer       rail_falls = 0;
  logic [191:0] fill;

  // The reference run drives the outputs of the partition to 0 instead of unknown
  initial begin
    armed = 1'b0;
    fill = $test$plusargs("rail_reference") ? '0 : 'x;
  end

  function automatic bit in_partition(string path);
    return path.len() > PARTITION_SCOPE.len() &&
           path.substr(0, PARTITION_SCOPE.len() - 1) == PARTITION_SCOPE;
  endfunction

  function automatic bit enrol_cell(string path);
    if (in_partition(path)) begin
      partition_cells = partition_cells + 1;
      return 1'b1;
    end
    always_on_cells = always_on_cells + 1;
    return 1'b0;
  endfunction

  function automatic bit enrol_memory(string path);
    if (in_partition(path)) begin
      partition_memories = partition_memories + 1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void note_unknown_cell();
    unknown_at_arming = unknown_at_arming + 1;
  endfunction

  function automatic void cell_change(string path, bit unknown);
    cell_events = cell_events + 1;
    if (unknown)
      $display("XEVENT %0t flop %s unknown", $time, path);
    else
      $display("XEVENT %0t flop %s known", $time, path);
  endfunction

  // Drive every partition output to the fill value
  task automatic hold_outputs;
    force `LMP_PARTITION.scan_out = fill[0];
    force `LMP_PARTITION.mctx_req_valid = fill[0];
    force `LMP_PARTITION.mctx_req_op = fill[3:0];
    force `LMP_PARTITION.mctx_req_qid = fill[7:0];
    force `LMP_PARTITION.mctx_req_count = fill[8:0];
    force `LMP_PARTITION.mctx_req_wdata = fill[191:0];
    force `LMP_PARTITION.mstat_tx_state = fill[3:0];
    force `LMP_PARTITION.mstat_rx_state = fill[3:0];
    force `LMP_PARTITION.mstat_tx_done = fill[0];
    force `LMP_PARTITION.mstat_rx_done = fill[0];
    force `LMP_PARTITION.mstat_tx_error = fill[2:0];
    force `LMP_PARTITION.mstat_tx_error_valid = fill[0];
    force `LMP_PARTITION.mstat_rx_error = fill[2:0];
    force `LMP_PARTITION.mstat_rx_error_valid = fill[0];
    force `LMP_PARTITION.mstat_commit_busy = fill[0];
    force `LMP_PARTITION.mstat_tx_image = fill[7:0];
    force `LMP_PARTITION.mstat_rx_image = fill[7:0];
    force `LMP_PARTITION.mbist_done = fill[0];
    force `LMP_PARTITION.mbist_fail = fill[0];
    force `LMP_PARTITION.peer_tx_valid = fill[0];
    force `LMP_PARTITION.peer_tx_data = fill[127:0];
    force `LMP_PARTITION.peer_tx_last = fill[0];
    force `LMP_PARTITION.peer_rx_ready = fill[0];
  endtask

  task automatic release_outputs;
    release `LMP_PARTITION.scan_out;
    release `LMP_PARTITION.mctx_req_valid;
    release `LMP_PARTITION.mctx_req_op;
    release `LMP_PARTITION.mctx_req_qid;
    release `LMP_PARTITION.mctx_req_count;
    release `LMP_PARTITION.mctx_req_wdata;
    release `LMP_PARTITION.mstat_tx_state;
    release `LMP_PARTITION.mstat_rx_state;
    release `LMP_PARTITION.mstat_tx_done;
    release `LMP_PARTITION.mstat_rx_done;
    release `LMP_PARTITION.mstat_tx_error;
    release `LMP_PARTITION.mstat_tx_error_valid;
    release `LMP_PARTITION.mstat_rx_error;
    release `LMP_PARTITION.mstat_rx_error_valid;
    release `LMP_PARTITION.mstat_commit_busy;
    release `LMP_PARTITION.mstat_tx_image;
    release `LMP_PARTITION.mstat_rx_image;
    release `LMP_PARTITION.mbist_done;
    release `LMP_PARTITION.mbist_fail;
    release `LMP_PARTITION.peer_tx_valid;
    release `LMP_PARTITION.peer_tx_data;
    release `LMP_PARTITION.peer_tx_last;
    release `LMP_PARTITION.peer_rx_ready;
  endtask

  // Watch from the fall of the rail until the partition has left its reset.
  // State is lost again just before the rail returns, in case a clock reached
  // the partition while it was off.
  initial begin
    #1;
    $display("rail: %0d partition flops and clock gates, %0d partition SRAMs, %0d always-on flops and clock gates",
             partition_cells, partition_memories, always_on_cells);
    if (fill === '0)
      $display("rail: reference run, partition outputs held at 0 while off");
    forever begin
      @(negedge rail_up);
      rail_falls = rail_falls + 1;
      hold_outputs();
      -> corrupt;
      unknown_at_arming = 0;
      -> census;
      #0;
      armed = 1'b1;
      $display("rail: %0t down, partition outputs held and state lost, %0d always-on flops already unknown", $time,
               unknown_at_arming);
      @(posedge rail_up);
      -> corrupt;
      #0;
      release_outputs();
      $display("rail: %0t up, partition state unknown until its reset", $time);
      @(posedge `LMP_PARTITION.rst_n);
      repeat (4) @(posedge clk);
      armed = 1'b0;
      $display("rail: %0t partition out of reset, watch ends", $time);
    end
  end

endmodule
