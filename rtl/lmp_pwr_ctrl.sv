// Migration domain power control
module lmp_pwr_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        mig_on_request,
  input  logic        commit_busy,
  input  logic        mig_pwr_good,
  input  logic [15:0] wait_timeout,
  output logic        mig_pwr_en,
  output logic        mig_isolate,
  output logic        mig_pass,
  output logic        mig_rst_n,
  output logic        mig_clk,
  output logic        mig_abort,
  output logic [2:0]  pwr_state,
  output logic        pwr_good,
  output logic        pwr_lost,
  output logic        ramp_timeout,
  output logic        stop_timeout
);

  typedef enum logic [2:0] {
    OFF   = 3'd0,
    RAMP  = 3'd1,
    RESET = 3'd2,
    WAKE  = 3'd3,
    ON    = 3'd4,
    STOP  = 3'd5,
    DOWN  = 3'd6
  } state_t;

  localparam logic [4:0] RESET_LAST = 5'd31;
  localparam logic [4:0] WAKE_LAST = 5'd7;
  localparam logic [4:0] CLOCK_OFF = 5'd4;
  localparam logic [4:0] RAIL_OFF = 5'd5;

  state_t      state;
  logic [4:0]  count;
  logic        rail_on;
  logic        isolate;
  logic        partition_rst_n;
  logic        clock_on;
  logic        lost_block;
  logic        good_sync;
  logic        rail_lost;
  logic        waiting;
  logic [9:0]  wait_prescale;
  logic [15:0] wait_ticks;
  logic        wait_expired;

  // Synchronize the rail status
  lmp_sync #(
    .WIDTH (1)
  ) u_good_sync (
    .clk (clk),
    .d   (mig_pwr_good),
    .q   (good_sync)
  );

  // Treat a fall of good while the partition may be running as a loss
  assign rail_lost = !good_sync && (state == RESET || state == WAKE || state == ON || state == STOP);

  // Time RAMP and STOP in units of 1024 cycles, saturating
  // The compare is registered, so a timeout shows one cycle after the count reaches the limit.
  assign waiting = (state == RAMP) || (state == STOP);

  always_ff @(posedge clk) begin
    if (!rst_n || !waiting) begin
      wait_prescale <= 10'd0;
      wait_ticks <= 16'd0;
      wait_expired <= 1'b0;
    end else begin
      wait_prescale <= wait_prescale + 10'd1;
      if (wait_prescale == 10'h3FF && wait_ticks != 16'hFFFF) begin
        wait_ticks <= wait_ticks + 16'd1;
      end
      wait_expired <= (wait_ticks >= wait_timeout);
    end
  end

  // Sequence the rail, clock, reset and clamps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= OFF;
      count <= 5'd0;
      rail_on <= 1'b0;
      isolate <= 1'b1;
      partition_rst_n <= 1'b0;
      clock_on <= 1'b0;
      lost_block <= 1'b0;
      mig_abort <= 1'b0;
      pwr_lost <= 1'b0;
      ramp_timeout <= 1'b0;
      stop_timeout <= 1'b0;
    end else begin
      count <= count + 5'd1;
      mig_abort <= 1'b0;
      pwr_lost <= 1'b0;
      ramp_timeout <= 1'b0;
      stop_timeout <= 1'b0;

      if (rail_lost) begin
        state <= OFF;
        rail_on <= 1'b0;
        isolate <= 1'b1;
        partition_rst_n <= 1'b0;
        clock_on <= 1'b0;
        lost_block <= 1'b1;
        pwr_lost <= 1'b1;
      end else begin
        case (state)
          OFF: begin
            // Wait for the request to be withdrawn after a loss, and for the rail to discharge
            if (!mig_on_request) begin
              lost_block <= 1'b0;
            end else if (!lost_block && !good_sync) begin
              state <= RAMP;
              rail_on <= 1'b1;
            end
          end

          RAMP: begin
            if (!mig_on_request) begin
              state <= OFF;
              rail_on <= 1'b0;
            end else if (good_sync) begin
              state <= RESET;
              clock_on <= 1'b1;
              count <= 5'd0;
            end else if (wait_expired) begin
              // Give up on a board that never grants the rail, and wait for the request to drop
              state <= OFF;
              rail_on <= 1'b0;
              lost_block <= 1'b1;
              ramp_timeout <= 1'b1;
            end
          end

          RESET: begin
            if (!mig_on_request) begin
              state <= DOWN;
              count <= 5'd0;
            end else if (count == RESET_LAST) begin
              state <= WAKE;
              partition_rst_n <= 1'b1;
              count <= 5'd0;
            end
          end

          WAKE: begin
            if (!mig_on_request) begin
              state <= DOWN;
              partition_rst_n <= 1'b0;
              count <= 5'd0;
            end else if (count == WAKE_LAST) begin
              state <= ON;
              isolate <= 1'b0;
            end
          end

          ON: begin
            if (!mig_on_request) begin
              state <= STOP;
            end
          end

          STOP: begin
            // Hold off while a migration exchange is in progress, then abort before clamping
            // An answer can wait on the peer for ever, so the hold-off has a timeout.
            if (mig_on_request) begin
              state <= ON;
            end else if (!commit_busy || wait_expired) begin
              state <= DOWN;
              mig_abort <= 1'b1;
              count <= 5'd0;
              stop_timeout <= commit_busy;
            end
          end

          DOWN: begin
            // Keep the clock for four cycles so that the partition takes its synchronous reset
            isolate <= 1'b1;
            partition_rst_n <= 1'b0;
            if (count == CLOCK_OFF) begin
              clock_on <= 1'b0;
            end
            if (count == RAIL_OFF) begin
              state <= OFF;
              rail_on <= 1'b0;
            end
          end

          default: begin
            state <= OFF;
          end
        endcase
      end
    end
  end

  // Gate the partition clock
  lmp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_on),
    .test_enable (test_mode),
    .gated_clk   (mig_clk)
  );

  // Force the partition on in test mode, one gate after each flop
  assign mig_pwr_en = rail_on | test_mode;
  assign mig_pass = !isolate | test_mode;
  assign mig_isolate = isolate & !test_mode;
  assign mig_rst_n = partition_rst_n | test_mode;

  assign pwr_state = state;
  assign pwr_good = good_sync;

endmodule
