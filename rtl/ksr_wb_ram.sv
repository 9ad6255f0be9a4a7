module ksr_wb_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wd,
  output logic [255:0] rd
);

  logic ram_clk;
  logic ram_ce;

  // scan shift toggles ce and we, so the macro stays disabled while scan_en is high
  assign ram_ce = ce & ~scan_en;

  ksr_cg u_cg (
    .clk     (clk),
    .en      (ce),
    .test_en (scan_en),
    .gclk    (ram_clk)
  );

  fakeram7_64x256 u_ram (
    .rd_out  (rd),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wd),
    .clk     (ram_clk),
    .ce_in   (ram_ce)
  );

endmodule
