`timescale 1ns/1ps
// Four-state reset check: with idle inputs, every control output is known from the end of reset on
module mdc_xcheck_tb;

  // rst_n is held for the specification's minimum of four clk cycles. The documents set no
  // minimum for cfg_rst_n, which is held for four cfg_clk cycles, since the register port's
  // flops are reset only at a cfg_clk edge.
  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 400;
  localparam real PERIOD_NS = 1.0;
  localparam real CFG_PERIOD_NS = 10.0;
  localparam real CFG_PHASE_NS = 3.7;

  logic clk = 0;
  logic cfg_clk = 0;
  logic rst_n = 1;
  logic cfg_rst_n = 1;

  // outputs
  logic         req_ready;
  logic         rsp_valid;
  logic         rsp_last;
  logic [5:0]   rsp_id;
  logic [255:0] rsp_data;
  logic [1:0]   rsp_status;
  logic         sch_cmd_valid;
  logic         sch_cmd_write;
  logic [35:0]  sch_cmd_addr;
  logic [6:0]   sch_cmd_id;
  logic         sch_wr_valid;
  logic         sch_wr_last;
  logic [255:0] sch_wr_data;
  logic [31:0]  sch_wr_mask;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  // Idle inputs: no request, return or register access, and a scheduler that takes everything
  // and has drained every write.
  mdc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .req_valid      (1'b0),
    .req_ready      (req_ready),
    .req_write      (1'b0),
    .req_last       (1'b0),
    .req_addr       (36'd0),
    .req_id         (6'd0),
    .req_data       (256'd0),
    .rsp_valid      (rsp_valid),
    .rsp_last       (rsp_last),
    .rsp_id         (rsp_id),
    .rsp_data       (rsp_data),
    .rsp_status     (rsp_status),
    .sch_cmd_valid  (sch_cmd_valid),
    .sch_cmd_ready  (1'b1),
    .sch_cmd_write  (sch_cmd_write),
    .sch_cmd_addr   (sch_cmd_addr),
    .sch_cmd_id     (sch_cmd_id),
    .sch_wr_valid   (sch_wr_valid),
    .sch_wr_ready   (1'b1),
    .sch_wr_last    (sch_wr_last),
    .sch_wr_data    (sch_wr_data),
    .sch_wr_mask    (sch_wr_mask),
    .sch_wr_drained (1'b1),
    .phy_rd_valid   (1'b0),
    .phy_rd_last    (1'b0),
    .phy_rd_id      (7'd0),
    .phy_rd_data    (256'd0),
    .reg_req        (1'b0),
    .reg_ack        (reg_ack),
    .reg_write      (1'b0),
    .reg_addr       (6'd0),
    .reg_wdata      (32'd0),
    .reg_rdata      (reg_rdata),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // clocks
  always #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(CFG_PHASE_NS);
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // control outputs, by name; the last is on cfg_clk
  localparam int CONTROLS = 7;
  localparam string CONTROL_NAMES [CONTROLS] = '{
    "req_ready", "rsp_valid", "rsp_last", "sch_cmd_valid", "sch_wr_valid", "sch_wr_last", "reg_ack"
  };
  logic [CONTROLS-1:0] controls;
  logic [CONTROLS-1:0] cfg_domain = 7'b1000000;
  assign controls = {reg_ack, sch_wr_last, sch_wr_valid, sch_cmd_valid, rsp_last, rsp_valid, req_ready};

  int checked [CONTROLS];
  int unknown_samples = 0;
  bit cfg_released = 0;

  // Outputs narrower than 256 bits are widened with zeros.
  task automatic report_data(string name, logic [255:0] value);
    if ($isunknown(value))
      $display("XCHECK data %s unknown at the end", name);
  endtask

  initial begin
    for (int index = 0; index < CONTROLS; index++)
      $display("XCHECK output %s", CONTROL_NAMES[index]);

    // both resets, asserted together between clk edges
    #(PERIOD_NS * 0.3);
    rst_n = 0;
    cfg_rst_n = 0;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge cfg_clk);
        #(CFG_PERIOD_NS * 0.3);
        cfg_rst_n = 1;
        cfg_released = 1;
      end
    join_none
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD_NS * 0.25);
    rst_n = 1;

    // Each output is sampled at every falling clk edge once its own reset has ended.
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if (cfg_domain[index] && !cfg_released)
          continue;
        checked[index]++;
        if ($isunknown(controls[index])) begin
          unknown_samples++;
          $display("XCHECK unknown %s = %b at %0.3f ns", CONTROL_NAMES[index], controls[index], $realtime);
        end
      end
    end

    report_data("rsp_id", 256'(rsp_id));
    report_data("rsp_data", rsp_data);
    report_data("rsp_status", 256'(rsp_status));
    report_data("sch_cmd_write", 256'(sch_cmd_write));
    report_data("sch_cmd_addr", 256'(sch_cmd_addr));
    report_data("sch_cmd_id", 256'(sch_cmd_id));
    report_data("sch_wr_data", sch_wr_data);
    report_data("sch_wr_mask", 256'(sch_wr_mask));
    report_data("reg_rdata", 256'(reg_rdata));
    report_data("scan_out", 256'(scan_out));

    for (int index = 0; index < CONTROLS; index++)
      $display("XCHECK checked %s in %0d cycles", CONTROL_NAMES[index], checked[index]);
    if (unknown_samples == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
