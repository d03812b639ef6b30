// Faulty register file model, 128 x 64, with a coupling fault
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  // A write that raises bit 5 of word 17 also sets bit 5 of word 18, in each
  // instance whose path holds +mbist_fault, where a slash of a flattened
  // netlist name matches a dot.
  localparam [6:0] AGGRESSOR_WORD = 7'd17;
  localparam [6:0] VICTIM_WORD = 7'd18;
  localparam integer FAULT_BIT = 5;

  reg [63:0] mem [0:127];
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
      $display("fault: %m bit %0d of word %0d rising sets word %0d", FAULT_BIT, AGGRESSOR_WORD, VICTIM_WORD);
  end

  // read old data when both ports hit one row
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  // write under the bit mask, and disturb the victim
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (faulty && waddr_in == AGGRESSOR_WORD && wmask_in[FAULT_BIT] && wdata_in[FAULT_BIT] &&
          mem[AGGRESSOR_WORD][FAULT_BIT] !== 1'b1)
        mem[VICTIM_WORD][FAULT_BIT] <= 1'b1;
    end
  end

endmodule
