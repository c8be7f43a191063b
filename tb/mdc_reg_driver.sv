`timescale 1ns/1ps
// Register port requester on cfg_clk, with the four-phase handshake checks
module mdc_reg_driver
  import mdc_tb_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  output logic        reg_req,
  input  logic        reg_ack,
  output logic        reg_write,
  output logic [5:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  int ack_timeout = 3000;
  bit monitor_on = 0;

  // times of the last access, for counters read during traffic
  realtime request_time = 0.0;
  realtime ack_time = 0.0;
  bit busy = 0;

  // reset seen at a rising edge of cfg_clk
  bit reset_edge = 0;

  // The port leaves reset at the second rising edge of cfg_clk after cfg_rst_n rises and
  // samples reg_req first at the third. An acknowledge takes at least three more edges.
  localparam int FIRST_ACK_EDGE = 6;
  int release_edges = 0;
  int request_edge = 0;
  bit ack_seen = 0;
  bit [31:0] held_rdata = '0;

  initial begin
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  always @(posedge cfg_clk) begin
    reset_edge <= !cfg_rst_n;
    if (!cfg_rst_n)
      release_edges <= 0;
    else if (release_edges < FIRST_ACK_EDGE)
      release_edges <= release_edges + 1;
  end

  always @(negedge cfg_clk) begin
    if (monitor_on) begin
      if (!cfg_rst_n && reset_edge) begin
        if (reg_ack !== 1'b0 || reg_rdata !== '0)
          bench_fail($sformatf("reg_ack %b reg_rdata %h during cfg reset", reg_ack, reg_rdata));
      end else if (cfg_rst_n) begin
        if ($isunknown(reg_ack))
          bench_fail("reg_ack unknown");
        if (reg_ack === 1'b1 && !reg_req && !ack_seen)
          bench_fail("reg_ack rose without a request");
        if (reg_ack === 1'b1 && release_edges < FIRST_ACK_EDGE)
          bench_fail($sformatf("reg_ack high at rising edge %0d of cfg_clk after cfg_rst_n rose, before edge %0d",
                               release_edges, FIRST_ACK_EDGE));
        if (reg_ack === 1'b1 && ack_seen && reg_rdata !== held_rdata)
          bench_fail("reg_rdata changed while reg_ack was high");
      end
    end
  end

  // Accesses are carried out by one process, so that the tests' calls stay small.
  bit command_write = 0;
  bit [5:0] command_addr = '0;
  bit [31:0] command_data = '0;
  bit command_at_release = 0;
  bit [31:0] result_data = '0;
  bit result_done = 0;
  event start;
  event finished;

  initial begin
    forever begin
      @(start);
      access(command_write, command_addr, command_data, command_at_release, result_data,
             result_done);
      -> finished;
    end
  end

  // One access; done is 0 when a cfg reset abandoned it. With at_release, started during a
  // cfg reset, the fields are set at once and reg_req rises in the first cfg_clk cycle after
  // cfg_rst_n rises.
  task automatic access(input bit write, input bit [5:0] addr, input bit [31:0] wdata,
                        input bit at_release, output bit [31:0] rdata, output bit done);
    int waited;
    busy = 1;
    done = 0;
    rdata = '0;
    if (at_release) begin
      reg_write = write;
      reg_addr = addr;
      reg_wdata = wdata;
      @(negedge cfg_clk);
      while (!cfg_rst_n)
        @(negedge cfg_clk);
    end else begin
      @(negedge cfg_clk);
      while (!cfg_rst_n || reg_ack !== 1'b0)
        @(negedge cfg_clk);
      reg_write = write;
      reg_addr = addr;
      reg_wdata = wdata;
      @(negedge cfg_clk);
      if (!cfg_rst_n) begin
        busy = 0;
        return;
      end
    end
    reg_req = 1;
    request_edge = release_edges;
    request_time = $realtime;
    waited = 0;
    ack_seen = 0;
    while (1) begin
      @(negedge cfg_clk);
      if (!cfg_rst_n) begin
        reg_req = 0;
        ack_seen = 0;
        busy = 0;
        return;
      end
      if (reg_ack === 1'b1)
        break;
      waited++;
      if (waited > ack_timeout) begin
        bench_fail($sformatf("no reg_ack for register %h after %0d cfg_clk cycles", addr, waited));
        reg_req = 0;
        busy = 0;
        return;
      end
    end
    ack_time = $realtime;
    rdata = reg_rdata;
    held_rdata = reg_rdata;
    ack_seen = 1;
    reg_req = 0;
    reg_write = random_percent(50);
    reg_addr = 6'(random64());
    reg_wdata = 32'(random64());
    waited = 0;
    while (1) begin
      @(negedge cfg_clk);
      if (!cfg_rst_n) begin
        ack_seen = 0;
        busy = 0;
        done = 1;
        return;
      end
      if (reg_ack === 1'b0)
        break;
      waited++;
      if (waited > 64) begin
        bench_fail($sformatf("reg_ack still high %0d cycles after reg_req fell", waited));
        break;
      end
    end
    ack_seen = 0;
    busy = 0;
    done = 1;
  endtask

endmodule
