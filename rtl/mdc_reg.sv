// Register port of the metadata cache. An access on cfg_clk is carried into
// the clk domain by a four-phase request and acknowledge, each through a
// two-flop synchronizer; the registers and counters live on clk, and the read
// value is held there until the acknowledge has been seen on cfg_clk.
module mdc_reg (
  input logic clk,
  input logic rst_clk,
  input logic cfg_clk,
  input logic rst_cfg,
  input logic clk_reset_cfg,

  // register port
  input logic reg_req,
  output logic reg_ack,
  input logic reg_write,
  input logic [5:0] reg_addr,
  input logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // register fields
  output logic ctrl_correct,
  output logic ctrl_parity,
  output logic ctrl_scrub,
  output logic ctrl_gate,
  output logic [15:0] scrub_interval,
  output logic scrub_ptr_wr,
  output logic [8:0] scrub_ptr_wdata,
  input logic [8:0] scrub_ptr,
  output logic flush_start,
  input logic flush_busy,
  input logic quiet,
  output logic inj_arm,
  output logic [2:0] inj_target,
  output logic [8:0] inj_bit,
  input logic inj_applied,

  // counter increments
  input logic [2:0] cnt_data_ce,
  input logic [2:0] cnt_data_ue,
  input logic [3:0] cnt_cl_ce,
  input logic [3:0] cnt_cl_ue,
  input logic [3:0] cnt_pl_ce,
  input logic [3:0] cnt_pl_ue,
  input logic [1:0] cnt_parity,
  input logic [1:0] cnt_merge,
  input logic [2:0] cnt_tag,
  input logic [1:0] cnt_lost,
  input logic [1:0] cnt_addr
);

  localparam logic [31:0] BLOCK_ID = 32'h4D44_4301;
  localparam int COUNTERS = 11;

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_COMMAND = 6'h02;
  localparam logic [5:0] ADDR_STATUS = 6'h03;
  localparam logic [5:0] ADDR_SCRUB_INTERVAL = 6'h04;
  localparam logic [5:0] ADDR_SCRUB_PTR = 6'h05;
  localparam logic [5:0] ADDR_INJECT = 6'h06;

  // ---------------------------------------------------------------------
  // cfg_clk side: pin registers and acknowledge

  logic request;
  logic access_write;
  logic [5:0] access_addr;
  logic [31:0] access_wdata;
  logic ack_cfg;
  logic ack_taken;
  logic [31:0] read_hold;

  // held by the requester while the request is up
  always_ff @(posedge cfg_clk) begin
    access_write <= reg_write;
    access_addr <= reg_addr;
    access_wdata <= reg_wdata;
  end

  // The request to clk stays up from reg_req until reg_ack rises, and the
  // next one waits until the last acknowledge has fallen. An acknowledge is
  // not taken while the clk domain is in reset, which clk_reset_cfg shows
  // from the moment rst_n falls: the clk side then carries the access out
  // again once it leaves reset, and acknowledges it after that. Only reg_ack
  // samples clk_reset_cfg, which rises at any time; the request clears a
  // cycle after it.
  assign ack_taken = request & ack_cfg & !reg_ack;

  always_ff @(posedge cfg_clk) begin
    if (rst_cfg) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end
    else begin
      if (reg_ack) begin
        request <= 1'b0;
        reg_ack <= reg_req;
      end
      else begin
        reg_ack <= ack_taken & !clk_reset_cfg;
        if (!request && reg_req && !ack_cfg) begin
          request <= 1'b1;
        end
      end
      if (ack_taken) begin
        reg_rdata <= read_hold;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Handshake crossing

  logic request_clk;
  logic ack_clk;
  logic access;

  mdc_sync u_request_sync (
    .clk(clk),
    .rst(rst_clk),
    .d(request),
    .q(request_clk)
  );

  mdc_sync u_ack_sync (
    .clk(cfg_clk),
    .rst(rst_cfg | clk_reset_cfg),
    .d(ack_clk),
    .q(ack_cfg)
  );

  assign access = request_clk & !ack_clk;

  always_ff @(posedge clk) begin
    if (rst_clk) begin
      ack_clk <= 1'b0;
    end
    else begin
      ack_clk <= request_clk;
    end
  end

  // ---------------------------------------------------------------------
  // Registers on clk

  logic write_access;
  logic counter_write;
  logic [3:0] counter_index;

  assign write_access = access & access_write;
  assign counter_write = write_access & (access_addr[5:4] == 2'b01);
  assign counter_index = access_addr[3:0];

  logic [3:0] ctrl;
  logic [15:0] interval;
  logic flush_busy_last;
  logic flush_done;
  logic scrub_ptr_second;

  // The scrub pointer write is held for two cycles and the flush request
  // until the tracker reports busy, so that each reaches a unit on a gated
  // clock whose enable can only follow it by a cycle.

  assign ctrl_correct = ctrl[0];
  assign ctrl_parity = ctrl[1];
  assign ctrl_scrub = ctrl[2];
  assign ctrl_gate = ctrl[3];
  assign scrub_interval = (interval[15:4] == 12'd0) ? 16'd16 : interval;

  always_ff @(posedge clk) begin
    if (rst_clk) begin
      ctrl <= 4'hF;
      interval <= 16'd1024;
      scrub_ptr_wr <= 1'b0;
      scrub_ptr_second <= 1'b0;
      scrub_ptr_wdata <= 9'd0;
      flush_start <= 1'b0;
      flush_busy_last <= 1'b0;
      flush_done <= 1'b0;
      inj_arm <= 1'b0;
      inj_target <= 3'd0;
      inj_bit <= 9'd0;
    end
    else begin
      scrub_ptr_wr <= scrub_ptr_wr & !scrub_ptr_second;
      scrub_ptr_second <= scrub_ptr_wr & !scrub_ptr_second;
      flush_busy_last <= flush_busy;

      if (flush_busy) begin
        flush_start <= 1'b0;
      end

      if (flush_busy_last && !flush_busy) begin
        flush_done <= 1'b1;
      end
      else if (flush_busy && !flush_busy_last) begin
        flush_done <= 1'b0;
      end

      if (inj_applied) begin
        inj_arm <= 1'b0;
      end

      if (write_access) begin
        case (access_addr)
          ADDR_CTRL: begin
            ctrl <= access_wdata[3:0];
          end
          ADDR_COMMAND: begin
            if (access_wdata[0] && !flush_busy) begin
              flush_start <= 1'b1;
            end
          end
          ADDR_SCRUB_INTERVAL: begin
            interval <= access_wdata[15:0];
          end
          ADDR_SCRUB_PTR: begin
            scrub_ptr_wr <= 1'b1;
            scrub_ptr_second <= 1'b0;
            scrub_ptr_wdata <= (access_wdata >= 32'd384) ? 9'd0 : access_wdata[8:0];
          end
          ADDR_INJECT: begin
            inj_arm <= access_wdata[31];
            inj_target <= access_wdata[30:28];
            inj_bit <= access_wdata[8:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------
  // Error counters: 16 bits, saturating, cleared by a write

  logic [3:0] increment [COUNTERS];
  logic [15:0] counter [COUNTERS];

  always_ff @(posedge clk) begin
    if (rst_clk) begin
      for (int c = 0; c < COUNTERS; c++) begin
        increment[c] <= 4'd0;
      end
    end
    else begin
      increment[0] <= {1'b0, cnt_data_ce};
      increment[1] <= {1'b0, cnt_data_ue};
      increment[2] <= cnt_cl_ce;
      increment[3] <= cnt_cl_ue;
      increment[4] <= cnt_pl_ce;
      increment[5] <= cnt_pl_ue;
      increment[6] <= {2'b00, cnt_parity};
      increment[7] <= {2'b00, cnt_merge};
      increment[8] <= {1'b0, cnt_tag};
      increment[9] <= {2'b00, cnt_lost};
      increment[10] <= {2'b00, cnt_addr};
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      logic [16:0] sum;
      sum = {1'b0, counter[c]} + {13'd0, increment[c]};
      if (rst_clk || (counter_write && counter_index == 4'(c))) begin
        counter[c] <= 16'd0;
      end
      else if (sum[16]) begin
        counter[c] <= 16'hFFFF;
      end
      else begin
        counter[c] <= sum[15:0];
      end
    end
  end

  // ---------------------------------------------------------------------
  // Read value, held until the acknowledge drops

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (access_addr)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_CTRL: read_value = {28'd0, ctrl};
      ADDR_STATUS: read_value = {29'd0, quiet, flush_done, flush_busy};
      ADDR_SCRUB_INTERVAL: read_value = {16'd0, interval};
      ADDR_SCRUB_PTR: read_value = {23'd0, scrub_ptr};
      ADDR_INJECT: read_value = {inj_arm, inj_target, 19'd0, inj_bit};
      default: begin
        for (int c = 0; c < COUNTERS; c++) begin
          if (access_addr == 6'h10 + 6'(c)) begin
            read_value = {16'd0, counter[c]};
          end
        end
      end
    endcase
  end

  // no reset, so that a clk reset never changes it while cfg_clk samples it
  always_ff @(posedge clk) begin
    if (access) begin
      read_hold <= read_value;
    end
  end

endmodule
