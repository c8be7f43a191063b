// mdc's ports around two flops: rsp_valid has a synchronous reset, req_ready is a sticky flag
// with none, so it stays unknown however long the reset.
module mdc (clk, rst_n, cfg_clk, cfg_rst_n, req_valid, req_ready, req_write, req_last, req_addr, req_id,
    req_data, rsp_valid, rsp_last, rsp_id, rsp_data, rsp_status, sch_cmd_valid, sch_cmd_ready,
    sch_cmd_write, sch_cmd_addr, sch_cmd_id, sch_wr_valid, sch_wr_ready, sch_wr_last, sch_wr_data,
    sch_wr_mask, sch_wr_drained, phy_rd_valid, phy_rd_last, phy_rd_id, phy_rd_data, reg_req, reg_ack,
    reg_write, reg_addr, reg_wdata, reg_rdata, scan_en, scan_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input cfg_clk;
  input cfg_rst_n;
  input req_valid;
  output req_ready;
  input req_write;
  input req_last;
  input [35:0] req_addr;
  input [5:0] req_id;
  input [255:0] req_data;
  output rsp_valid;
  output rsp_last;
  output [5:0] rsp_id;
  output [255:0] rsp_data;
  output [1:0] rsp_status;
  output sch_cmd_valid;
  input sch_cmd_ready;
  output sch_cmd_write;
  output [35:0] sch_cmd_addr;
  output [6:0] sch_cmd_id;
  output sch_wr_valid;
  input sch_wr_ready;
  output sch_wr_last;
  output [255:0] sch_wr_data;
  output [31:0] sch_wr_mask;
  input sch_wr_drained;
  input phy_rd_valid;
  input phy_rd_last;
  input [6:0] phy_rd_id;
  input [255:0] phy_rd_data;
  input reg_req;
  output reg_ack;
  input reg_write;
  input [5:0] reg_addr;
  input [31:0] reg_wdata;
  output [31:0] reg_rdata;
  input scan_en;
  input scan_mode;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire ready_next, ready_n, valid_next, valid_n;

  OR2x2_ASAP7_75t_R \u_fe.ready_set  (.A(req_ready), .B(req_valid), .Y(ready_next));
  DFFHQNx1_ASAP7_75t_R \u_fe.ready$_DFF_P_  (.CLK(clk), .D(ready_next), .QN(ready_n));
  INVx1_ASAP7_75t_R \u_fe.ready_out  (.A(ready_n), .Y(req_ready));

  AND2x2_ASAP7_75t_R \u_ret.valid_gate  (.A(phy_rd_valid), .B(rst_n), .Y(valid_next));
  DFFHQNx1_ASAP7_75t_R \u_ret.valid$_DFF_P_  (.CLK(clk), .D(valid_next), .QN(valid_n));
  INVx1_ASAP7_75t_L \u_ret.valid_out  (.A(valid_n), .Y(rsp_valid));

  TIELOx1_ASAP7_75t_R tie_rsp_last (.L(rsp_last));
  TIELOx1_ASAP7_75t_R tie_sch_cmd_valid (.L(sch_cmd_valid));
  TIELOx1_ASAP7_75t_R tie_sch_wr_valid (.L(sch_wr_valid));
  TIELOx1_ASAP7_75t_R tie_sch_wr_last (.L(sch_wr_last));
  TIELOx1_ASAP7_75t_R tie_reg_ack (.L(reg_ack));
endmodule
