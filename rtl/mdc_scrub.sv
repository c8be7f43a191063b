// Background parity scrub. Every SCRUB_INTERVAL cycles the row at the scrub
// pointer is read: an L1 row through the pipeline head, an L2 row through
// the L2 port. Invalid rows are skipped without an array access. The
// interval counter and the pointer run on the free clock, the row state on
// the scrub clock, which is open only while a row is due or in progress.
module mdc_scrub (
  input logic clk,
  input logic gclk_scrub,
  input logic rst_clk,

  input logic ctrl_scrub,
  input logic [15:0] scrub_interval,
  input logic scrub_ptr_wr,
  input logic [8:0] scrub_ptr_wdata,
  output logic [8:0] scrub_ptr,

  // L1 rows through the head
  output logic scrub_l1_valid,
  output logic scrub_l1_forced,
  output logic [7:0] scrub_l1_row,
  input logic scrub_l1_take,
  input logic scrub_l1_retry,
  input logic scrub_l1_done,
  output logic [7:0] scrub_check_l1_row,
  input logic l1_row_valid,

  // L2 rows through the L2 port
  output logic scrub_l2_valid,
  output logic [6:0] scrub_l2_row,
  input logic scrub_l2_take,
  input logic scrub_l2_done,
  output logic [6:0] scrub_check_l2_row,
  input logic l2_row_valid,

  // clock-gate enables
  output logic en_scrub,
  output logic scrub_wake_req,
  output logic scrub_wake_trk
);

  localparam logic [2:0] S_IDLE = 3'd0;
  localparam logic [2:0] S_L1_WANT = 3'd1;
  localparam logic [2:0] S_L1_WAIT = 3'd2;
  localparam logic [2:0] S_L2_WANT = 3'd3;
  localparam logic [2:0] S_L2_WAIT = 3'd4;

  // A scrub read is forced ahead of requests after waiting this long
  localparam logic [11:0] FORCE_AFTER = 12'd4095;

  logic [2:0] state;
  logic [2:0] state_next;
  logic [8:0] row;
  logic [11:0] waited;

  // ---------------------------------------------------------------------
  // Interval counter and pointer (free clock)

  logic [15:0] limit;
  logic [15:0] count;
  logic due;
  logic start;
  logic row_done;

  assign limit = (scrub_interval < 16'd16) ? 16'd16 : scrub_interval;

  always_ff @(posedge clk) begin
    if (rst_clk) begin
      count <= 16'd0;
      due <= 1'b0;
    end
    else begin
      if (!ctrl_scrub) begin
        count <= 16'd0;
      end
      else if (count >= limit - 16'd1) begin
        count <= 16'd0;
      end
      else begin
        count <= count + 16'd1;
      end
      if (start) begin
        due <= 1'b0;
      end
      else if (ctrl_scrub && (count >= limit - 16'd1)) begin
        due <= 1'b1;
      end
    end
  end

  function automatic logic [8:0] next_row(input logic [8:0] current);
    return (current >= 9'd383) ? 9'd0 : current + 9'd1;
  endfunction

  logic skip;

  always_ff @(posedge clk) begin
    if (rst_clk) begin
      scrub_ptr <= 9'd0;
    end
    else if (scrub_ptr_wr) begin
      scrub_ptr <= (scrub_ptr_wdata >= 9'd384) ? 9'd0 : scrub_ptr_wdata;
    end
    else if (skip) begin
      scrub_ptr <= next_row(scrub_ptr);
    end
    else if (row_done && (scrub_ptr == row)) begin
      scrub_ptr <= next_row(row);
    end
  end

  // ---------------------------------------------------------------------
  // Row state (scrub clock)

  logic is_l1;
  logic present;

  assign is_l1 = !scrub_ptr[8];
  assign scrub_check_l1_row = scrub_ptr[7:0];
  assign scrub_check_l2_row = scrub_ptr[6:0];
  assign present = is_l1 ? l1_row_valid : l2_row_valid;
  assign start = (state == S_IDLE) & due;
  assign skip = start & !present;
  assign row_done = ((state == S_L1_WAIT) & scrub_l1_done) | ((state == S_L2_WAIT) & scrub_l2_done);

  always_comb begin
    state_next = state;
    case (state)
      S_IDLE: begin
        if (start && present) begin
          state_next = is_l1 ? S_L1_WANT : S_L2_WANT;
        end
      end
      S_L1_WANT: begin
        if (scrub_l1_take) begin
          state_next = S_L1_WAIT;
        end
      end
      S_L1_WAIT: begin
        if (scrub_l1_retry) begin
          state_next = S_L1_WANT;
        end
        else if (scrub_l1_done) begin
          state_next = S_IDLE;
        end
      end
      S_L2_WANT: begin
        if (scrub_l2_take) begin
          state_next = S_L2_WAIT;
        end
      end
      default: begin
        if (scrub_l2_done) begin
          state_next = S_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge gclk_scrub) begin
    if (rst_clk) begin
      state <= S_IDLE;
      row <= 9'd0;
      waited <= 12'd0;
    end
    else begin
      state <= state_next;
      if (start) begin
        row <= scrub_ptr;
        waited <= 12'd0;
      end
      else if ((state == S_L1_WANT) && (waited != FORCE_AFTER)) begin
        waited <= waited + 12'd1;
      end
    end
  end

  assign scrub_l1_valid = state == S_L1_WANT;
  assign scrub_l1_forced = waited == FORCE_AFTER;
  assign scrub_l1_row = row[7:0];
  assign scrub_l2_valid = state == S_L2_WANT;
  assign scrub_l2_row = row[6:0];

  // ---------------------------------------------------------------------
  // Enables: the row state may change while a row is due or in progress

  logic due_next;

  assign due_next = ctrl_scrub & (count >= limit - 16'd1);
  assign scrub_wake_req = (state_next == S_L1_WANT) | (state_next == S_L1_WAIT) | (state == S_L1_WANT) | (state == S_L1_WAIT);
  assign scrub_wake_trk = (state_next == S_L2_WANT) | (state_next == S_L2_WAIT) | (state == S_L2_WANT) | (state == S_L2_WAIT);

  always_ff @(posedge clk) begin
    if (rst_clk) begin
      en_scrub <= 1'b1;
    end
    else begin
      en_scrub <= due | due_next | (state != S_IDLE) | (state_next != S_IDLE);
    end
  end

endmodule
