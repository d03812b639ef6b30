// Faulty SRAM model, 256 x 64, one bit stuck at 0
module fakeram_256x64 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [63:0]  wd_in,
  output reg  [63:0]  rd_out
);

  // Bit 37 of word 90 reads 0 in each instance whose path holds +mbist_fault,
  // where a slash of a flattened netlist name matches a dot.
  localparam [7:0] FAULT_WORD = 8'd90;
  localparam integer FAULT_BIT = 37;

  reg [63:0] mem [0:255];
  reg        faulty;
  string     path;
  string     target;
  integer    i;
  integer    j;
  reg        same;

  // Place the fault by instance path
  initial begin
    faulty = 1'b0;
    path = $sformatf("%m");
    if ($value$plusargs("mbist_fault=%s", target) && target.len() > 0)
      for (i = 0; i + target.len() <= path.len(); i = i + 1) begin
        same = 1'b1;
        for (j = 0; j < target.len(); j = j + 1)
          if (path[i + j] != target[j] && !(path[i + j] == "/" && target[j] == "."))
            same = 1'b0;
        if (same)
          faulty = 1'b1;
      end
    if (faulty)
      $display("fault: %m bit %0d of word %0d stuck at 0", FAULT_BIT, FAULT_WORD);
  end

  // write, or read the addressed word through the fault
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    else if (ce_in) begin
      rd_out <= mem[addr_in];
      if (faulty && addr_in == FAULT_WORD)
        rd_out[FAULT_BIT] <= 1'b0;
    end
  end

endmodule
