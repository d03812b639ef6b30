// Two-entry FIFO with a selected output
module lmp_fifo2 #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0][WIDTH-1:0] slot_data;
  logic                  write_slot;
  logic                  read_slot;
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic                  take;
  logic                  give;

  assign take = in_valid && in_ready;
  assign give = out_valid && out_ready;

  // Track occupancy, with the input ready only out of reset
  always_comb begin
    count_next = count;
    if (take && !give) begin
      count_next = count + 2'd1;
    end else if (give && !take) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      out_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      if (take) begin
        write_slot <= !write_slot;
      end
      if (give) begin
        read_slot <= !read_slot;
      end
      out_valid <= count_next != 2'd0;
      in_ready <= count_next != 2'd2;
    end
  end

  // Write the free slot. Only the read pointer sees out_ready, so the output's ready
  // reaches no register enable and no clock gate.
  always_ff @(posedge clk) begin
    if (take) begin
      slot_data[write_slot] <= in_data;
    end
  end

  assign out_data = slot_data[read_slot];

endmodule
