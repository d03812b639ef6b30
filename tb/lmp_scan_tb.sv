// Scan shift testbench
`timescale 1ns/1ps

module lmp_scan_tb;

`ifdef LMP_SCAN_PARTITION
  localparam int CHAINS = 1;
`else
  localparam int CHAINS = 8;
`endif
  localparam int MAX_CYCLES = 16384;
  localparam real HALF_PERIOD_NS = 5.0;

  // shift mode pins
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef LMP_SCAN_PARTITION
  logic         mcfg_start = 1'b0;
  logic         mcfg_abort = 1'b0;
  logic         mcfg_rx_enable = 1'b0;
  logic [7:0]   mcfg_base = '0;
  logic [8:0]   mcfg_count = '0;
  logic [7:0]   mcfg_target = '0;
  logic [15:0]  mcfg_drain_timeout = '0;
  logic [15:0]  mcfg_ack_timeout = '0;
  logic [15:0]  mcfg_commit_timeout = '0;
  logic         mctx_req_valid;
  logic         mctx_req_ready = 1'b0;
  logic [3:0]   mctx_req_op;
  logic [7:0]   mctx_req_qid;
  logic [8:0]   mctx_req_count;
  logic [191:0] mctx_req_wdata;
  logic         mctx_rsp_valid = 1'b0;
  logic         mctx_rsp_ok = 1'b0;
  logic [191:0] mctx_rsp_data = '0;
  logic [3:0]   mstat_tx_state;
  logic [3:0]   mstat_rx_state;
  logic         mstat_tx_done;
  logic         mstat_rx_done;
  logic [2:0]   mstat_tx_error;
  logic         mstat_tx_error_valid;
  logic [2:0]   mstat_rx_error;
  logic         mstat_rx_error_valid;
  logic         mstat_commit_busy;
  logic [7:0]   mstat_tx_image;
  logic [7:0]   mstat_rx_image;
  logic         mbist_start = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;
  logic         peer_tx_valid;
  logic         peer_tx_ready = 1'b0;
  logic [127:0] peer_tx_data;
  logic         peer_tx_last;
  logic         peer_rx_valid = 1'b0;
  logic         peer_rx_ready;
  logic [127:0] peer_rx_data = '0;
  logic         peer_rx_last = 1'b0;

  lmp_mig dut (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .test_mode (test_mode),
    .scan_in (scan_in[0]), .scan_out (scan_out[0]),
    .mcfg_start (mcfg_start), .mcfg_abort (mcfg_abort), .mcfg_rx_enable (mcfg_rx_enable),
    .mcfg_base (mcfg_base), .mcfg_count (mcfg_count), .mcfg_target (mcfg_target),
    .mcfg_drain_timeout (mcfg_drain_timeout), .mcfg_ack_timeout (mcfg_ack_timeout),
    .mcfg_commit_timeout (mcfg_commit_timeout),
    .mctx_req_valid (mctx_req_valid), .mctx_req_ready (mctx_req_ready), .mctx_req_op (mctx_req_op),
    .mctx_req_qid (mctx_req_qid), .mctx_req_count (mctx_req_count), .mctx_req_wdata (mctx_req_wdata),
    .mctx_rsp_valid (mctx_rsp_valid), .mctx_rsp_ok (mctx_rsp_ok), .mctx_rsp_data (mctx_rsp_data),
    .mstat_tx_state (mstat_tx_state), .mstat_rx_state (mstat_rx_state),
    .mstat_tx_done (mstat_tx_done), .mstat_rx_done (mstat_rx_done),
    .mstat_tx_error (mstat_tx_error), .mstat_tx_error_valid (mstat_tx_error_valid),
    .mstat_rx_error (mstat_rx_error), .mstat_rx_error_valid (mstat_rx_error_valid),
    .mstat_commit_busy (mstat_commit_busy), .mstat_tx_image (mstat_tx_image),
    .mstat_rx_image (mstat_rx_image),
    .mbist_start (mbist_start), .mbist_done (mbist_done), .mbist_fail (mbist_fail),
    .peer_tx_valid (peer_tx_valid), .peer_tx_ready (peer_tx_ready), .peer_tx_data (peer_tx_data),
    .peer_tx_last (peer_tx_last), .peer_rx_valid (peer_rx_valid), .peer_rx_ready (peer_rx_ready),
    .peer_rx_data (peer_rx_data), .peer_rx_last (peer_rx_last)
  );
`else
  logic         mig_pwr_en;
  logic         mig_pwr_good = 1'b1;
  logic         fab_sq_valid = 1'b0;
  logic         fab_sq_ready;
  logic [255:0] fab_sq_data = '0;
  logic         fab_sq_last = 1'b0;
  logic [7:0]   fab_sq_qid = '0;
  logic         fab_cq_valid;
  logic         fab_cq_ready = 1'b0;
  logic [127:0] fab_cq_data;
  logic         fab_cq_irq;
  logic         fab_cq_irq_only;
  logic [7:0]   fab_cq_vector;
  logic         fab_db_valid = 1'b0;
  logic         fab_db_ready;
  logic [63:0]  fab_db_data = '0;
  logic         fab_rej_valid;
  logic         fab_rej_ready = 1'b0;
  logic         fab_rej_kind;
  logic [7:0]   fab_rej_qid;
  logic [63:0]  fab_rej_data;
  logic         be_sq_valid;
  logic         be_sq_ready = 1'b0;
  logic [255:0] be_sq_data;
  logic         be_sq_last;
  logic [7:0]   be_sq_qid;
  logic         be_cq_valid = 1'b0;
  logic         be_cq_ready;
  logic [127:0] be_cq_data = '0;
  logic         peer_tx_valid;
  logic         peer_tx_ready = 1'b0;
  logic [127:0] peer_tx_data;
  logic         peer_tx_last;
  logic         peer_rx_valid = 1'b0;
  logic         peer_rx_ready;
  logic [127:0] peer_rx_data = '0;
  logic         peer_rx_last = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_in_frame = 1'b0;
  logic [15:0]  ring_out_data;
  logic         ring_out_frame;

  lmp_port dut (.*);
`endif

  // expected chain lengths and run length
  int length [CHAINS];
  int compare_bits = 600;
  int cycles = 0;

  initial begin
    int given;
    void'($value$plusargs("compare=%d", compare_bits));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($value$plusargs($sformatf("length%0d=%%d", chain), given))
        length[chain] = given;
      else begin
        $display("scan: FAIL, no +length%0d given", chain);
        $finish;
      end
      if (length[chain] < 1 || length[chain] + compare_bits >= MAX_CYCLES) begin
        $display("scan: FAIL, chain %0d length %0d is out of range", chain, length[chain]);
        $finish;
      end
      if (length[chain] + compare_bits > cycles)
        cycles = length[chain] + compare_bits;
    end
  end

  // shift clocks, both at 100 MHz and in phase
  always #(HALF_PERIOD_NS) clk = ~clk;
  always #(HALF_PERIOD_NS) ring_clk = ~ring_clk;

  // stimulus history per chain, indexed by the rising edge that takes it
  logic shifted [CHAINS][MAX_CYCLES];
  int first_known [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int early [CHAINS];
  logic [30:0] lfsr [CHAINS];

  int edges = 0;
  int power_checks = 0;
  int power_misses = 0;
  logic checking_power = 1'b0;

  always @(posedge clk) edges <= edges + 1;

`ifndef LMP_SCAN_PARTITION
  // rail request held whenever test_mode is 1, checked on every change
  always @(mig_pwr_en)
    if (checking_power && test_mode === 1'b1) begin
      power_checks++;
      if (mig_pwr_en !== 1'b1) begin
        if (power_misses < 5)
          $display("scan: mig_pwr_en is %b at %0t ns with test_mode 1", mig_pwr_en, $time);
        power_misses++;
      end
    end
`endif

  task automatic check_power();
`ifndef LMP_SCAN_PARTITION
    power_checks++;
    if (test_mode === 1'b1 && mig_pwr_en !== 1'b1) begin
      if (power_misses < 5)
        $display("scan: mig_pwr_en is %b in cycle %0d with test_mode 1", mig_pwr_en, edges);
      power_misses++;
    end
`endif
  endtask

  // sample each output after its edge and present the next bit
  initial begin
    logic expected;
    int failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 31'h1234567 ^ (31'h0F1E2D3C * (chain + 1));
      first_known[chain] = -1;
      compared[chain] = 0;
      mismatches[chain] = 0;
      early[chain] = 0;
    end
    #1;
    checking_power = 1'b1;
    wait (cycles > 0);
    $display("scan: shifting %0d cycles through %0d chains at 100 MHz, scan_en 1, test_mode 1", cycles, CHAINS);

    forever begin
      // present the next bit of each chain's sequence
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
        scan_in[chain] = lfsr[chain][0];
        shifted[chain][edges + 1] = lfsr[chain][0];
      end
      @(posedge clk);
      check_power();

      // compare what the edge shifted out
      @(negedge clk);
      check_power();
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && (scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1))
          first_known[chain] = edges;
        if (edges < length[chain]) begin
          if (scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1)
            early[chain]++;
        end else begin
          expected = shifted[chain][edges - length[chain] + 1] ^ length[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 3)
              $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", chain, edges, scan_out[chain], expected);
            mismatches[chain]++;
          end
        end
      end
      if (edges % 500 == 0)
        $display("scan: cycle %0d of %0d", edges, cycles);
      if (edges >= cycles)
        break;
    end

    // report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: result chain %0d expected %0d first_known %0d early %0d compared %0d mismatches %0d inverted %0d",
               chain, length[chain], first_known[chain], early[chain], compared[chain], mismatches[chain],
               length[chain] % 2);
      if (first_known[chain] != length[chain] || early[chain] != 0 || mismatches[chain] != 0
          || compared[chain] < compare_bits)
        failed++;
    end
`ifndef LMP_SCAN_PARTITION
    $display("scan: result mig_pwr_en checks %0d misses %0d", power_checks, power_misses);
    if (power_misses != 0 || power_checks < 2 * cycles)
      failed++;
`endif
    $display("scan: testbench %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
