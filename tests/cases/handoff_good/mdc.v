module mdc (clk,
    cfg_clk,
    req_valid,
    rsp_valid,
    scan_in,
    scan_out);
 input clk;
 input cfg_clk;
 input req_valid;
 output rsp_valid;
 input [1:0] scan_in;
 output [1:0] scan_out;

 SDFHx1_ASAP7_75t_R flop (.CLK(clk), .D(req_valid), .QN(rsp_valid));
endmodule
