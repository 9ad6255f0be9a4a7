module ksr_classify (
  input  logic               clk,
  input  logic               rst_n_q,
  input  logic               scan_en,
  input  logic               col_valid,
  input  logic [49:0]        col_pix,
  input  logic [11:0]        col_x,
  input  logic signed [12:0] col_c,
  input  logic               col_tail,
  input  logic               col_first,
  input  logic [25:0]        set_strength,
  input  logic [7:0]         set_coherence,
  input  logic [1:0]         set_wset,
  input  logic [49:0]        prev_col,
  output logic               fetch,
  output logic [5:0]         fetch_addr,
  output logic               frame_fetched
);

  // slot decode
  logic last_tail_q;
  logic tail_first;
  logic tail_second;
  logic row_end;
  logic even_centre;
  logic centre_in_frame;

  assign tail_first = col_tail & ~last_tail_q;
  assign tail_second = col_tail & last_tail_q;
  assign row_end = (~col_tail & (col_x == 12'd0)) | tail_first;
  assign even_centre = col_tail ? tail_first : ~col_x[0];
  assign centre_in_frame = col_tail | ((col_x < 12'd2) ? (col_c > 13'sd0) : ~col_c[12]);

  always_ff @(posedge clk) begin
    if (!rst_n_q)
      last_tail_q <= 1'b0;
    else if (col_valid)
      last_tail_q <= col_tail;
  end

  // gradient lanes
  // A row's first column (k = 0) completes the previous row's last patch, whose
  // right pair is column W-1 twice, and starts the next row's left pair, column
  // 0 twice. Both have gx = 0, so in that slot the x lane carries the new
  // column 0 and the y lane the old column W-1.
  logic               old_odd;
  logic signed [11:0] across [5];
  logic signed [11:0] down_prev [4];
  logic signed [11:0] down_new [4];
  logic signed [11:0] gx [4];
  logic signed [11:0] gy [4];
  logic signed [11:0] lane_x_d [3];
  logic signed [11:0] lane_y_d [3];

  assign old_odd = col_tail | ~col_c[0];

  for (genvar r = 0; r < 5; r++) begin : g_across
    assign across[r] = {2'b00, col_pix[10*r +: 10]} - {2'b00, prev_col[10*r +: 10]};
  end

  for (genvar r = 0; r < 4; r++) begin : g_down
    assign down_prev[r] = {2'b00, prev_col[10*r+10 +: 10]} - {2'b00, prev_col[10*r +: 10]};
    assign down_new[r] = {2'b00, col_pix[10*r+10 +: 10]} - {2'b00, col_pix[10*r +: 10]};
    assign gx[r] = across[r] + across[r+1];
    assign gy[r] = down_prev[r] + down_new[r];
  end

  // block i covers rows i+1 and i+2 of the column for an even centre row and
  // rows i and i+1 for an odd one
  for (genvar i = 0; i < 3; i++) begin : g_block
    assign lane_x_d[i] = row_end ? (col_c[0] ? down_new[i] : down_new[i+1]) <<< 1 : (col_c[0] ? gx[i] : gx[i+1]);
    assign lane_y_d[i] = row_end ? (old_odd ? down_prev[i] : down_prev[i+1]) <<< 1 : (col_c[0] ? gy[i] : gy[i+1]);
  end

  logic               lane_clk;
  logic signed [11:0] lane_x_q [3];
  logic signed [11:0] lane_y_q [3];
  logic               tag_row_end_q;
  logic               tag_patch_q;
  logic               tag_last_q;

  ksr_cg u_cg_lane (
    .clk     (clk),
    .en      (col_valid),
    .test_en (scan_en),
    .gclk    (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_x_q <= lane_x_d;
    lane_y_q <= lane_y_d;
    tag_row_end_q <= row_end;
    tag_patch_q <= even_centre & centre_in_frame;
    tag_last_q <= tail_second;
  end

  // frame settings
  logic        setting_clk;
  logic [25:0] strength_q;
  logic [7:0]  coherence_q;
  logic [1:0]  wset_q;

  ksr_cg u_cg_setting (
    .clk     (clk),
    .en      (col_valid),
    .test_en (scan_en),
    .gclk    (setting_clk)
  );

  always_ff @(posedge setting_clk) begin
    if (col_first) begin
      strength_q <= set_strength;
      coherence_q <= set_coherence;
      wset_q <= set_wset;
    end
  end

  // stage valids
  logic slot_1_q;
  logic slot_2_q;
  logic patch_2_q;
  logic patch_3_q;
  logic patch_4_q;
  logic patch_5_q;
  logic last_2_q;
  logic last_3_q;
  logic last_4_q;
  logic last_5_q;
  logic frame_fetched_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      slot_1_q <= 1'b0;
      slot_2_q <= 1'b0;
      patch_2_q <= 1'b0;
      patch_3_q <= 1'b0;
      patch_4_q <= 1'b0;
      patch_5_q <= 1'b0;
      last_2_q <= 1'b0;
      last_3_q <= 1'b0;
      last_4_q <= 1'b0;
      last_5_q <= 1'b0;
      frame_fetched_q <= 1'b0;
    end else begin
      slot_1_q <= col_valid;
      slot_2_q <= slot_1_q;
      patch_2_q <= slot_1_q & tag_patch_q;
      patch_3_q <= patch_2_q;
      patch_4_q <= patch_3_q;
      patch_5_q <= patch_4_q;
      last_2_q <= slot_1_q & tag_last_q;
      last_3_q <= last_2_q;
      last_4_q <= last_3_q;
      last_5_q <= last_4_q;
      frame_fetched_q <= last_5_q;
    end
  end

  // products
  // Bit 1 of a square is always 0 and is not stored.
  logic               product_clk;
  logic [22:0]        square_x [3];
  logic [22:0]        square_y [3];
  logic [21:0]        square_x_q [3];
  logic [21:0]        square_y_q [3];
  logic signed [22:0] cross_xy_q [3];

  for (genvar i = 0; i < 3; i++) begin : g_square
    assign square_x[i] = 23'(lane_x_q[i] * lane_x_q[i]);
    assign square_y[i] = 23'(lane_y_q[i] * lane_y_q[i]);
  end

  ksr_cg u_cg_product (
    .clk     (clk),
    .en      (slot_1_q),
    .test_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int i = 0; i < 3; i++) begin
      square_x_q[i] <= {square_x[i][22:2], square_x[i][0]};
      square_y_q[i] <= {square_y[i][22:2], square_y[i][0]};
      cross_xy_q[i] <= lane_x_q[i] * lane_y_q[i];
    end
  end

  // column sums
  // In the row-end slot the x-lane squares are the new row's column 0, kept
  // as its yy sum, and only the y lane belongs to the patch.
  logic signed [24:0] column_xx;
  logic signed [24:0] column_yy;
  logic signed [24:0] column_xy;
  logic signed [24:0] patch_xx;
  logic signed [24:0] patch_xy;

  logic [22:0] stored_x [3];
  logic [22:0] stored_y [3];

  for (genvar i = 0; i < 3; i++) begin : g_stored
    assign stored_x[i] = {square_x_q[i][21:1], 1'b0, square_x_q[i][0]};
    assign stored_y[i] = {square_y_q[i][21:1], 1'b0, square_y_q[i][0]};
  end

  assign column_xx = 25'(stored_x[0]) + 25'(stored_x[1]) + 25'(stored_x[2]);
  assign column_yy = 25'(stored_y[0]) + 25'(stored_y[1]) + 25'(stored_y[2]);
  assign column_xy = 25'(cross_xy_q[0]) + 25'(cross_xy_q[1]) + 25'(cross_xy_q[2]);
  assign patch_xx = tag_row_end_q ? 25'sd0 : column_xx;
  assign patch_xy = tag_row_end_q ? 25'sd0 : column_xy;

  // stored columns, two back and one back
  logic               store_clk;
  logic signed [24:0] older_xx_q;
  logic signed [24:0] older_yy_q;
  logic signed [24:0] older_xy_q;
  logic signed [24:0] newer_xx_q;
  logic signed [24:0] newer_yy_q;
  logic signed [24:0] newer_xy_q;

  ksr_cg u_cg_store (
    .clk     (clk),
    .en      (slot_2_q),
    .test_en (scan_en),
    .gclk    (store_clk)
  );

  always_ff @(posedge store_clk) begin
    older_xx_q <= newer_xx_q;
    older_yy_q <= newer_yy_q;
    older_xy_q <= newer_xy_q;
    newer_xx_q <= patch_xx;
    newer_yy_q <= tag_row_end_q ? column_xx : column_yy;
    newer_xy_q <= patch_xy;
  end

  // patch sums
  logic               sum_clk;
  logic signed [26:0] sum_xx_q;
  logic signed [26:0] sum_yy_q;
  logic signed [26:0] sum_xy_q;

  ksr_cg u_cg_sum (
    .clk     (clk),
    .en      (patch_2_q),
    .test_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_xx_q <= 27'(older_xx_q) + 27'(newer_xx_q) + 27'(patch_xx);
    sum_yy_q <= 27'(older_yy_q) + 27'(newer_yy_q) + 27'(column_yy);
    sum_xy_q <= 27'(older_xy_q) + 27'(newer_xy_q) + 27'(patch_xy);
  end

  // terms
  logic               term_clk;
  logic signed [26:0] diff_q;
  logic signed [26:0] cross_q;
  logic [25:0]        total_q;
  logic               strong_q;
  logic [26:0]        total_d;

  assign total_d = 27'(sum_xx_q + sum_yy_q);

  ksr_cg u_cg_term (
    .clk     (clk),
    .en      (patch_3_q),
    .test_en (scan_en),
    .gclk    (term_clk)
  );

  always_ff @(posedge term_clk) begin
    diff_q <= sum_xx_q - sum_yy_q;
    cross_q <= sum_xy_q;
    total_q <= total_d[25:0];
    strong_q <= total_d >= {1'b0, strength_q};
  end

  // angle, |A| + |B| and coherence product
  logic signed [27:0] term_a;
  logic signed [27:0] term_b;
  logic signed [27:0] abs_a;
  logic signed [27:0] abs_b;
  logic [1:0]         angle_d;

  assign term_a = 28'(diff_q);
  assign term_b = 28'(cross_q) <<< 1;
  assign abs_a = term_a[27] ? -term_a : term_a;
  assign abs_b = term_b[27] ? -term_b : term_b;

  always_comb begin
    if (term_a >= abs_b)
      angle_d = 2'd0;
    else if (term_b > abs_a)
      angle_d = 2'd1;
    else if (-term_a >= abs_b)
      angle_d = 2'd2;
    else
      angle_d = 2'd3;
  end

  logic        coherence_clk;
  logic [1:0]  angle_q;
  logic        strong_4_q;
  logic [26:0] spread_q;
  logic [33:0] product_q;

  ksr_cg u_cg_coherence (
    .clk     (clk),
    .en      (patch_4_q),
    .test_en (scan_en),
    .gclk    (coherence_clk)
  );

  always_ff @(posedge coherence_clk) begin
    angle_q <= angle_d;
    strong_4_q <= strong_q;
    spread_q <= 27'(abs_a) + 27'(abs_b);
    product_q <= coherence_q * total_q;
  end

  // class and fetch address
  logic coherent;

  assign coherent = {spread_q, 8'd0} >= {1'b0, product_q};
  assign fetch = patch_5_q;
  assign fetch_addr = {wset_q, angle_q, strong_4_q, coherent};
  assign frame_fetched = frame_fetched_q;

  // the frame's end is reported six cycles after its second tail slot enters
  fetched_pulse: assert property (@(posedge clk) disable iff (!rst_n_q)
    rst_n_q && $past(rst_n_q) && $past(rst_n_q, 3) && $past(rst_n_q, 5) && $past(rst_n_q, 6)
    |-> frame_fetched == $past(col_valid && col_tail && last_tail_q, 6));

  // clock-gate enables
  // A column completes a patch when its centre x is even, or when it is the
  // first tail slot, and its centre row lies in the picture.
  lane_cg: assert property (@(posedge clk) disable iff (!rst_n_q) rst_n_q |-> u_cg_lane.en == col_valid);
  setting_cg: assert property (@(posedge clk) disable iff (!rst_n_q) rst_n_q |-> u_cg_setting.en == col_valid);
  product_cg: assert property (@(posedge clk) disable iff (!rst_n_q) rst_n_q && $past(rst_n_q) |-> u_cg_product.en == $past(col_valid));
  store_cg: assert property (@(posedge clk) disable iff (!rst_n_q)
    rst_n_q && $past(rst_n_q) && $past(rst_n_q, 2) |-> u_cg_store.en == $past(col_valid, 2));
  sum_cg: assert property (@(posedge clk) disable iff (!rst_n_q)
    rst_n_q && $past(rst_n_q) && $past(rst_n_q, 2) |-> u_cg_sum.en == $past(col_valid && (col_tail ? !last_tail_q : !col_x[0])
                                                                  && (col_tail || (col_x < 12'd2 ? col_c > 13'sd0 : col_c >= 13'sd0)), 2));
  term_cg: assert property (@(posedge clk) disable iff (!rst_n_q) rst_n_q && $past(rst_n_q) |-> u_cg_term.en == $past(u_cg_sum.en));
  coherence_cg: assert property (@(posedge clk) disable iff (!rst_n_q)
    rst_n_q && $past(rst_n_q) && $past(rst_n_q, 2) |-> u_cg_coherence.en == $past(u_cg_sum.en, 2));

endmodule
