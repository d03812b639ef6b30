// Register ring register file
module lmp_ring_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  // request from the ring side
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [7:0]  req_addr,
  input  logic [15:0] req_wdata,
  output logic        ack_toggle,
  output logic [15:0] rsp_rdata,
  // registers
  output logic        pwr_mig_on,
  output logic [15:0] pwr_timeout,
  output logic        mbist_top_start,
  output logic        mbist_mig_start,
  output logic        mig_start,
  output logic        mig_abort,
  output logic        mig_rx_enable,
  output logic [7:0]  mig_base,
  output logic [8:0]  mig_count,
  output logic [7:0]  mig_target,
  output logic [15:0] mig_drain_timeout,
  output logic [15:0] mig_ack_timeout,
  output logic [15:0] mig_commit_timeout,
  // status
  input  logic [2:0]  pwr_state,
  input  logic        pwr_good,
  input  logic        pwr_isolate,
  input  logic        pwr_lost,
  input  logic        pwr_ramp_timeout,
  input  logic        pwr_stop_timeout,
  input  logic        mbist_top_done,
  input  logic        mbist_top_fail,
  input  logic        mbist_mig_done,
  input  logic        mbist_mig_fail,
  input  logic        err_stray,
  input  logic        err_db_reject,
  input  logic        err_sq_reject,
  input  logic [3:0]  mstat_tx_state,
  input  logic [3:0]  mstat_rx_state,
  input  logic        mstat_tx_done,
  input  logic        mstat_rx_done,
  input  logic [2:0]  mstat_tx_error,
  input  logic        mstat_tx_error_valid,
  input  logic [2:0]  mstat_rx_error,
  input  logic        mstat_rx_error_valid,
  input  logic [7:0]  mstat_tx_image,
  input  logic [7:0]  mstat_rx_image,
  // queue registers
  output logic        qreg_req_valid,
  input  logic        qreg_req_ready,
  output logic        qreg_req_write,
  output logic [3:0]  qreg_req_addr,
  output logic [7:0]  qreg_req_qid,
  output logic [15:0] qreg_req_wdata,
  output logic [15:0] qreg_cfg,
  input  logic        qreg_rsp_valid,
  input  logic        qreg_rsp_taken,
  input  logic [15:0] qreg_rsp_rdata
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_PWR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_PWR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_MBIST_CTRL = 8'h03;
  localparam logic [7:0] ADDR_MBIST_STATUS = 8'h04;
  localparam logic [7:0] ADDR_ERR_STATUS = 8'h05;
  localparam logic [7:0] ADDR_STRAY_COUNT = 8'h06;
  localparam logic [7:0] ADDR_PWR_TIMEOUT = 8'h07;
  localparam logic [7:0] ADDR_MIG_CTRL = 8'h10;
  localparam logic [7:0] ADDR_MIG_BASE = 8'h11;
  localparam logic [7:0] ADDR_MIG_COUNT = 8'h12;
  localparam logic [7:0] ADDR_MIG_TARGET = 8'h13;
  localparam logic [7:0] ADDR_MIG_STATUS = 8'h14;
  localparam logic [7:0] ADDR_MIG_DRAIN_TIMEOUT = 8'h15;
  localparam logic [7:0] ADDR_MIG_ACK_TIMEOUT = 8'h16;
  localparam logic [7:0] ADDR_MIG_COMMIT_TIMEOUT = 8'h17;
  localparam logic [7:0] ADDR_MIG_RX_CTRL = 8'h18;
  localparam logic [7:0] ADDR_MIG_IMAGE = 8'h19;
  localparam logic [7:0] ADDR_Q_SEL = 8'h20;
  localparam logic [7:0] ADDR_Q_CFG = 8'h22;

  localparam logic [15:0] ID_VALUE = 16'h4C50;
  localparam logic [15:0] TIMEOUT_RESET = 16'h0100;

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    APPLY = 2'd1,
    QREQ  = 2'd2,
    QRSP  = 2'd3
  } step_t;

  logic        req_sync;
  logic        handshake_rst_n;
  logic        pending;

  step_t       step;
  logic        abandoned;
  logic        exec_write;
  logic [7:0]  exec_addr;
  logic [15:0] exec_wdata;
  logic        exec_queue;
  logic        local_write;
  logic        local_read;
  logic        queue_finish;
  logic        finish;
  logic [15:0] local_rdata;
  logic        response_valid;
  logic        response_taken;
  logic [15:0] response_rdata;

  logic        pwr_lost_seen;
  logic        pwr_ramp_seen;
  logic        pwr_stop_seen;
  logic [3:0]  err_seen;
  logic [15:0] stray_count;
  logic        tx_done_seen;
  logic        rx_done_seen;
  logic [2:0]  tx_error;
  logic [2:0]  rx_error;
  logic [7:0]  q_sel;
  logic        refused;
  logic [3:0]  err_set;

  // Synchronize the request toggle
  lmp_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .d   (req_toggle),
    .q   (req_sync)
  );

  // Clear the handshake on either reset
  assign handshake_rst_n = rst_n && ring_rst_n;
  assign pending = handshake_rst_n && (req_sync != ack_toggle);

  // Decode the request in hand
  assign exec_queue = (exec_addr >= 8'h21) && (exec_addr <= 8'h28) && (exec_addr != ADDR_Q_CFG);
  assign local_write = (step == APPLY) && !exec_queue && exec_write;
  assign local_read = (step == APPLY) && !exec_queue && !exec_write;
  assign queue_finish = (step == QRSP) && response_valid;
  assign finish = ((step == APPLY) && !exec_queue) || queue_finish;
  assign refused = queue_finish && exec_write && !response_taken;

  // Run one request at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= IDLE;
      abandoned <= 1'b0;
      qreg_req_valid <= 1'b0;
    end else begin
      case (step)
        IDLE: begin
          if (pending) begin
            step <= APPLY;
          end
        end

        APPLY: begin
          if (exec_queue) begin
            step <= QREQ;
            qreg_req_valid <= 1'b1;
          end else begin
            step <= IDLE;
          end
        end

        QREQ: begin
          if (qreg_req_ready) begin
            qreg_req_valid <= 1'b0;
            step <= QRSP;
          end
        end

        QRSP: begin
          if (response_valid) begin
            step <= IDLE;
          end
        end

        default: begin
          step <= IDLE;
        end
      endcase

      // Finish a queue request that was started before a handshake reset, without an acknowledge
      if (step == IDLE) begin
        abandoned <= 1'b0;
      end else if (!handshake_rst_n) begin
        abandoned <= 1'b1;
      end
    end
  end

  // Capture the held request fields under the synchronized toggle
  always_ff @(posedge clk) begin
    if (step == IDLE && pending) begin
      exec_write <= req_write;
      exec_addr <= req_addr;
      exec_wdata <= req_wdata;
    end
  end

  // Register the queue response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= qreg_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (qreg_rsp_valid) begin
      response_taken <= qreg_rsp_taken;
      response_rdata <= qreg_rsp_rdata;
    end
  end

  // Acknowledge after the data is in place
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      ack_toggle <= 1'b0;
    end else if (finish && !abandoned) begin
      ack_toggle <= !ack_toggle;
    end
  end

  // Select the local read data
  always_comb begin
    case (exec_addr)
      ADDR_ID: local_rdata = ID_VALUE;
      ADDR_PWR_CTRL: local_rdata = {15'd0, pwr_mig_on};
      ADDR_PWR_STATUS: local_rdata = {8'd0, pwr_stop_seen, pwr_ramp_seen, pwr_lost_seen, pwr_isolate, pwr_good, pwr_state};
      ADDR_MBIST_STATUS: local_rdata = {12'd0, mbist_mig_fail, mbist_mig_done, mbist_top_fail, mbist_top_done};
      ADDR_ERR_STATUS: local_rdata = {12'd0, err_seen};
      ADDR_STRAY_COUNT: local_rdata = stray_count;
      ADDR_PWR_TIMEOUT: local_rdata = pwr_timeout;
      ADDR_MIG_BASE: local_rdata = {8'd0, mig_base};
      ADDR_MIG_COUNT: local_rdata = {7'd0, mig_count};
      ADDR_MIG_TARGET: local_rdata = {8'd0, mig_target};
      ADDR_MIG_STATUS: local_rdata = {rx_error, rx_done_seen, mstat_rx_state, tx_error, tx_done_seen, mstat_tx_state};
      ADDR_MIG_DRAIN_TIMEOUT: local_rdata = mig_drain_timeout;
      ADDR_MIG_ACK_TIMEOUT: local_rdata = mig_ack_timeout;
      ADDR_MIG_COMMIT_TIMEOUT: local_rdata = mig_commit_timeout;
      ADDR_MIG_RX_CTRL: local_rdata = {15'd0, mig_rx_enable};
      ADDR_MIG_IMAGE: local_rdata = {mstat_rx_image, mstat_tx_image};
      ADDR_Q_SEL: local_rdata = {8'd0, q_sel};
      ADDR_Q_CFG: local_rdata = qreg_cfg;
      default: local_rdata = 16'd0;
    endcase
  end

  // Return read data, 0 for a refused queue read
  always_ff @(posedge clk) begin
    if (local_read) begin
      rsp_rdata <= local_rdata;
    end else if (queue_finish && !exec_write) begin
      rsp_rdata <= response_taken ? response_rdata : 16'd0;
    end
  end

  // Present the queue request
  assign qreg_req_write = exec_write;
  assign qreg_req_addr = exec_addr[3:0];
  assign qreg_req_qid = q_sel;
  assign qreg_req_wdata = exec_wdata;

  // Write the read-write registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pwr_mig_on <= 1'b0;
      pwr_timeout <= TIMEOUT_RESET;
      mig_base <= 8'd0;
      mig_count <= 9'd1;
      mig_target <= 8'd0;
      mig_drain_timeout <= TIMEOUT_RESET;
      mig_ack_timeout <= TIMEOUT_RESET;
      mig_commit_timeout <= TIMEOUT_RESET;
      mig_rx_enable <= 1'b0;
      q_sel <= 8'd0;
      qreg_cfg <= 16'd0;
    end else begin
      if (local_write) begin
        case (exec_addr)
          ADDR_PWR_CTRL: pwr_mig_on <= exec_wdata[0];
          ADDR_PWR_TIMEOUT: pwr_timeout <= exec_wdata;
          ADDR_MIG_BASE: mig_base <= exec_wdata[7:0];
          ADDR_MIG_COUNT: mig_count <= exec_wdata[8:0];
          ADDR_MIG_TARGET: mig_target <= exec_wdata[7:0];
          ADDR_MIG_DRAIN_TIMEOUT: mig_drain_timeout <= exec_wdata;
          ADDR_MIG_ACK_TIMEOUT: mig_ack_timeout <= exec_wdata;
          ADDR_MIG_COMMIT_TIMEOUT: mig_commit_timeout <= exec_wdata;
          ADDR_MIG_RX_CTRL: mig_rx_enable <= exec_wdata[0];
          ADDR_Q_SEL: q_sel <= exec_wdata[7:0];
          ADDR_Q_CFG: qreg_cfg <= exec_wdata;
          default: begin
          end
        endcase
      end
    end
  end

  // Pulse the start and abort bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_top_start <= 1'b0;
      mbist_mig_start <= 1'b0;
      mig_start <= 1'b0;
      mig_abort <= 1'b0;
    end else begin
      mbist_top_start <= local_write && exec_addr == ADDR_MBIST_CTRL && exec_wdata[0];
      mbist_mig_start <= local_write && exec_addr == ADDR_MBIST_CTRL && exec_wdata[1];
      mig_start <= local_write && exec_addr == ADDR_MIG_CTRL && exec_wdata[0];
      mig_abort <= local_write && exec_addr == ADDR_MIG_CTRL && exec_wdata[1];
    end
  end

  // Collect sticky status
  // A bit that is set and written with 1 in the same cycle stays set, so no event is lost.
  assign err_set = {refused, err_sq_reject, err_db_reject, err_stray};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pwr_lost_seen <= 1'b0;
      pwr_ramp_seen <= 1'b0;
      pwr_stop_seen <= 1'b0;
      err_seen <= 4'd0;
      stray_count <= 16'd0;
      tx_done_seen <= 1'b0;
      rx_done_seen <= 1'b0;
      tx_error <= 3'd0;
      rx_error <= 3'd0;
    end else begin
      if (pwr_lost) begin
        pwr_lost_seen <= 1'b1;
      end else if (local_write && exec_addr == ADDR_PWR_STATUS && exec_wdata[5]) begin
        pwr_lost_seen <= 1'b0;
      end

      if (pwr_ramp_timeout) begin
        pwr_ramp_seen <= 1'b1;
      end else if (local_write && exec_addr == ADDR_PWR_STATUS && exec_wdata[6]) begin
        pwr_ramp_seen <= 1'b0;
      end

      if (pwr_stop_timeout) begin
        pwr_stop_seen <= 1'b1;
      end else if (local_write && exec_addr == ADDR_PWR_STATUS && exec_wdata[7]) begin
        pwr_stop_seen <= 1'b0;
      end

      for (int i = 0; i < 4; i++) begin
        if (err_set[i]) begin
          err_seen[i] <= 1'b1;
        end else if (local_write && exec_addr == ADDR_ERR_STATUS && exec_wdata[i]) begin
          err_seen[i] <= 1'b0;
        end
      end

      if (err_stray && stray_count != 16'hFFFF) begin
        stray_count <= stray_count + 16'd1;
      end

      if (mstat_tx_done) begin
        tx_done_seen <= 1'b1;
      end else if (local_write && exec_addr == ADDR_MIG_STATUS && exec_wdata[4]) begin
        tx_done_seen <= 1'b0;
      end

      if (mstat_tx_error_valid) begin
        tx_error <= mstat_tx_error;
      end else if (local_write && exec_addr == ADDR_MIG_STATUS && exec_wdata[7:5] != 3'd0) begin
        tx_error <= 3'd0;
      end

      if (mstat_rx_done) begin
        rx_done_seen <= 1'b1;
      end else if (local_write && exec_addr == ADDR_MIG_STATUS && exec_wdata[12]) begin
        rx_done_seen <= 1'b0;
      end

      if (mstat_rx_error_valid) begin
        rx_error <= mstat_rx_error;
      end else if (local_write && exec_addr == ADDR_MIG_STATUS && exec_wdata[15:13] != 3'd0) begin
        rx_error <= 3'd0;
      end
    end
  end

endmodule
