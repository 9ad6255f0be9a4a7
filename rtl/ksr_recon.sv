module ksr_recon (
  input  logic        clk,
  input  logic        rst_n_q,
  input  logic        scan_en,
  // stage_valid[2], ahead_row and ahead_odd of ksr_conv
  input  logic        ahead_valid,
  input  logic        ahead_row,
  input  logic        ahead_odd,
  // one cycle after ahead_valid
  input  logic [21:0] residual,
  input  logic [19:0] base,
  output logic        beat_valid,
  output logic [79:0] beat
);

  logic [3:0]  quarter_enable;
  logic [3:0]  quarter_clk;
  logic [19:0] pixels;

  // A quarter of the beat holds the two pixels of one row of one input pixel,
  // at 20 * (2 * row + odd).
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      quarter_enable <= '0;
      beat_valid <= 1'b0;
    end
    else begin
      quarter_enable <= ahead_valid ? 4'b0001 << {ahead_row, ahead_odd} : 4'b0000;
      beat_valid <= quarter_enable[3];
    end
  end

  // base plus residual, clamped
  for (genvar column = 0; column < 2; column++) begin : g_column
    logic signed [11:0] total;

    assign total = 12'(base[10*column +: 10]) + 12'(signed'(residual[11*column +: 11]));
    assign pixels[10*column +: 10] = total < 0 ? 10'd0 : total > 1023 ? 10'd1023 : total[9:0];
  end

  // packing
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    logic [19:0] held;

    ksr_cg u_cg (
      .clk     (clk),
      .en      (quarter_enable[quarter]),
      .test_en (scan_en),
      .gclk    (quarter_clk[quarter])
    );

    always_ff @(posedge quarter_clk[quarter])
      held <= pixels;

    assign beat[20*quarter +: 20] = held;

    quarter_cg: assert property (@(posedge clk) disable iff (!rst_n_q)
      rst_n_q && $past(rst_n_q) |-> u_cg.en == $past(ahead_valid && {ahead_row, ahead_odd} == 2'(quarter)));
  end

endmodule
