module ksr_base (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         valid,
  input  logic         row,
  input  logic [249:0] window,
  // from ksr_conv
  input  logic [2:0]   stage_valid,
  // phase 2j in [9:0], phase 2j+1 in [19:10], beside the residuals of ksr_conv
  output logic [19:0]  base
);

  logic [3:0]  stage_enable;
  logic [3:0]  stage_clk;
  logic [9:0]  middle;
  logic [9:0]  vertical;
  logic [9:0]  horizontal [2];
  logic [9:0]  diagonal [2];
  logic [13:0] weighted [2];

  // pixel at row offset dy and column offset dx
  function automatic logic [9:0] pixel(int dy, int dx);
    return window[10*(5*(dy+2)+dx+2) +: 10];
  endfunction

  // neighbours on the side of phase (i, j)
  assign middle = pixel(0, 0);
  assign vertical = row ? pixel(1, 0) : pixel(-1, 0);

  for (genvar column = 0; column < 2; column++) begin : g_column
    assign horizontal[column] = pixel(0, 2 * column - 1);
    assign diagonal[column] = row ? pixel(1, 2 * column - 1) : pixel(-1, 2 * column - 1);

    // 9, 3, 3 and 1 sixteenths, rounded half up
    assign weighted[column] = 14'({middle, 3'b000}) + 14'(middle) + 14'({horizontal[column], 1'b0}) + 14'(horizontal[column])
                            + 14'({vertical, 1'b0}) + 14'(vertical) + 14'(diagonal[column]) + 14'd8;
  end

  // delay to the residuals
  assign stage_enable = {stage_valid, valid};

  for (genvar stage = 0; stage < 4; stage++) begin : g_stage
    logic [19:0] held;

    ksr_cg u_cg (
      .clk     (clk),
      .en      (stage_enable[stage]),
      .test_en (scan_en),
      .gclk    (stage_clk[stage])
    );

    if (stage == 0) begin : g_first
      always_ff @(posedge stage_clk[stage])
        held <= {weighted[1][13:4], weighted[0][13:4]};
    end
    else begin : g_later
      always_ff @(posedge stage_clk[stage])
        held <= g_stage[stage-1].held;
    end
  end

  assign base = g_stage[3].held;

endmodule
