// Root clock gates and reset synchronizers. The clk reset is asserted at
// once and released four clk edges after rst_n rises, the cfg reset two
// cfg_clk edges after cfg_rst_n rises. The register port also sees rst_n on
// cfg_clk, through a synchronizer of its own. Every gate is open while its
// domain is in reset, while clock gating is off, and in test mode.
module mdc_clk (
  input logic clk,
  input logic rst_n,
  input logic cfg_clk,
  input logic cfg_rst_n,
  input logic scan_en,
  input logic scan_mode,

  input logic ctrl_gate,
  input logic en_req_fe,
  input logic en_req_core,
  input logic en_ret_fe,
  input logic en_ret_core,
  input logic en_trk,
  input logic en_east,
  input logic en_scrub,

  output logic gclk_req,
  output logic gclk_ret,
  output logic gclk_trk,
  output logic gclk_east,
  output logic gclk_scrub,
  output logic rst_clk,
  output logic rst_cfg,
  output logic clk_reset_cfg
);

  // resets
  mdc_reset_sync #(
    .STAGES(4)
  ) u_rst_clk (
    .clk(clk),
    .rst_n(rst_n),
    .rst(rst_clk)
  );

  mdc_reset_sync #(
    .STAGES(2)
  ) u_rst_cfg (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .rst(rst_cfg)
  );

  // the clk reset as the register port sees it on cfg_clk
  mdc_reset_sync #(
    .STAGES(2)
  ) u_rst_clk_cfg (
    .clk(cfg_clk),
    .rst_n(rst_n),
    .rst(clk_reset_cfg)
  );

  // gate enables
  logic open_all;

  assign open_all = rst_clk | !ctrl_gate | scan_mode;

  mdc_icg u_gate_req (
    .clk(clk),
    .enable(en_req_fe | en_req_core | open_all),
    .scan_en(scan_en),
    .gclk(gclk_req)
  );

  mdc_icg u_gate_ret (
    .clk(clk),
    .enable(en_ret_fe | en_ret_core | open_all),
    .scan_en(scan_en),
    .gclk(gclk_ret)
  );

  mdc_icg u_gate_trk (
    .clk(clk),
    .enable(en_trk | open_all),
    .scan_en(scan_en),
    .gclk(gclk_trk)
  );

  mdc_icg u_gate_east (
    .clk(clk),
    .enable(en_east | open_all),
    .scan_en(scan_en),
    .gclk(gclk_east)
  );

  mdc_icg u_gate_scrub (
    .clk(clk),
    .enable(en_scrub | open_all),
    .scan_en(scan_en),
    .gclk(gclk_scrub)
  );

endmodule
