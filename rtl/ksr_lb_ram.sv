module ksr_lb_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wd,
  output logic [127:0] rd
);

  logic gclk;

  ksr_cg u_cg (
    .clk     (clk),
    .en      (ce),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // scan shift opens the gate, so the enable is held low instead
  fakeram_256x128 u_ram (
    .rd_out  (rd),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wd),
    .clk     (gclk),
    .ce_in   (ce && !scan_en)
  );

endmodule
