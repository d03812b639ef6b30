// Doorbell merge buffer
module lmp_db_merge #(
  parameter int ENTRIES = 4,
  parameter int LOOKUPS = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  // applied doorbells for this context SRAM
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [6:0]  in_row,
  input  logic [11:0] in_value,

  // write slot
  input  logic        slot,
  output logic        write_valid,
  output logic [6:0]  write_row,
  output logic [11:0] write_value,

  // waiting value of a row, one port for each reader
  input  logic [LOOKUPS-1:0][6:0]  lookup_row,
  output logic [LOOKUPS-1:0]       lookup_hit,
  output logic [LOOKUPS-1:0][11:0] lookup_value
);

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0][6:0]  row;
  logic [ENTRIES-1:0][11:0] value;

  logic [ENTRIES-1:0] in_hit;
  logic [ENTRIES-1:0] in_fill;
  logic [ENTRIES-1:0] write_pick;
  logic               any_free;

  // Match the row, or else take the first free entry
  always_comb begin
    in_fill = '0;
    any_free = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      in_hit[e] = valid[e] && row[e] == in_row;
      if (!valid[e] && !any_free) begin
        in_fill[e] = 1'b1;
        any_free = 1'b1;
      end
    end
    if (|in_hit) begin
      in_fill = '0;
    end
  end

  assign in_ready = (|in_hit) || any_free;

  // Write the first waiting entry when the slot is free
  always_comb begin
    write_pick = '0;
    write_row = row[0];
    write_value = value[0];
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (valid[e]) begin
        write_pick = '0;
        write_pick[e] = 1'b1;
        write_row = row[e];
        write_value = value[e];
      end
    end
  end

  assign write_valid = slot && (|valid);

  // An entry merged in its write cycle stays to write the newer value
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (in_valid && (in_hit[e] || in_fill[e])) begin
          valid[e] <= 1'b1;
        end else if (write_valid && write_pick[e]) begin
          valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (in_valid && (in_hit[e] || in_fill[e])) begin
        row[e] <= in_row;
        value[e] <= in_value;
      end
    end
  end

  // Look up the value still waiting for a row
  always_comb begin
    for (int k = 0; k < LOOKUPS; k++) begin
      lookup_hit[k] = 1'b0;
      lookup_value[k] = value[0];
      for (int e = 0; e < ENTRIES; e++) begin
        if (valid[e] && row[e] == lookup_row[k]) begin
          lookup_hit[k] = 1'b1;
          lookup_value[k] = value[e];
        end
      end
    end
  end

endmodule
