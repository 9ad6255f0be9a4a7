module ksr_window (
  input  logic               clk,
  input  logic               rst_n_q,
  input  logic               scan_en,
  input  logic               col_valid,
  input  logic [49:0]        col_pix,
  input  logic [11:0]        col_x,
  input  logic signed [12:0] col_c,
  input  logic               col_tail,
  output logic [49:0]        prev_col,
  output logic               valid,
  output logic               row,
  output logic               odd,
  output logic [249:0]       window,
  output logic               wgt_step,
  output logic               wgt_load
);

  typedef struct packed {
    logic        in_frame;
    logic        odd;
    logic        hold;
    logic        start;
    logic        first_column;
    logic        second_column;
    logic [49:0] pix;
  } column_t;

  // slot decode
  logic    last_tail_q;
  column_t incoming;

  assign incoming.in_frame = col_tail | ((col_x < 12'd2) ? (col_c > 13'sd0) : ~col_c[12]);
  assign incoming.odd = col_tail ? last_tail_q : col_x[0];
  assign incoming.hold = col_tail | (col_x < 12'd2);
  assign incoming.start = ~col_tail & (col_x == 12'd2);
  assign incoming.first_column = ~col_tail & (col_x == 12'd0);
  assign incoming.second_column = ~col_tail & (col_x == 12'd1);
  assign incoming.pix = col_pix;

  always_ff @(posedge clk) begin
    if (!rst_n_q)
      last_tail_q <= 1'b0;
    else if (col_valid)
      last_tail_q <= col_tail;
  end

  // newest column
  logic    stage_clk;
  column_t stage_q;

  ksr_cg u_cg_stage (
    .clk     (clk),
    .en      (col_valid),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_q <= incoming;
  end

  assign prev_col = stage_q.pix;

  // slot delay
  logic [8:1] slot_q;
  logic [1:0] write_ptr_q;
  logic [1:0] read_ptr_q;
  logic [3:0] ring_write_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      slot_q <= 8'd0;
      write_ptr_q <= 2'd0;
      read_ptr_q <= 2'd0;
      ring_write_q <= 4'd0;
    end else begin
      slot_q <= {slot_q[7:1], col_valid};
      ring_write_q <= {3'd0, col_valid} << write_ptr_q;
      if (col_valid)
        write_ptr_q <= write_ptr_q + 2'd1;
      if (slot_q[8])
        read_ptr_q <= read_ptr_q + 2'd1;
    end
  end

  // column ring
  // Columns wait here until their weights are fetched, eight cycles after they
  // entered. Four entries cover four slots in flight at full rate.
  column_t ring_q [4];
  column_t delayed;

  for (genvar entry = 0; entry < 4; entry++) begin : g_ring
    logic    ring_clk;
    column_t entry_q;

    ksr_cg u_cg (
      .clk     (clk),
      .en      (ring_write_q[entry]),
      .test_en (scan_en),
      .gclk    (ring_clk)
    );

    always_ff @(posedge ring_clk) begin
      entry_q <= stage_q;
    end

    assign ring_q[entry] = entry_q;

    ring_cg: assert property (@(posedge clk) disable iff (!rst_n_q) rst_n_q && $past(rst_n_q) |-> u_cg.en == $past(col_valid && write_ptr_q == 2'(entry)));
  end

  assign delayed = ring_q[read_ptr_q];

  // array controls
  logic first_load_q;
  logic second_load_q;
  logic load_q;
  logic step_q;
  logic valid_q;
  logic row_q;
  logic odd_q;
  logic patch_next;

  assign patch_next = slot_q[7] & delayed.in_frame & ~delayed.odd;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      first_load_q <= 1'b0;
      second_load_q <= 1'b0;
      load_q <= 1'b0;
      step_q <= 1'b0;
      valid_q <= 1'b0;
      row_q <= 1'b0;
      odd_q <= 1'b0;
    end else begin
      first_load_q <= slot_q[7] & delayed.first_column;
      second_load_q <= slot_q[7] & delayed.second_column;
      load_q <= patch_next;
      step_q <= patch_next | (slot_q[8] & delayed.in_frame) | (valid_q & ~row_q);
      if (slot_q[8]) begin
        valid_q <= delayed.in_frame;
        row_q <= 1'b0;
        odd_q <= delayed.odd;
      end else if (valid_q & ~row_q) begin
        row_q <= 1'b1;
      end else begin
        valid_q <= 1'b0;
        row_q <= 1'b0;
      end
    end
  end

  // first two columns of a row
  // They arrive while the window still finishes the previous row.
  logic        first_clk;
  logic        second_clk;
  logic [49:0] first_col_q;
  logic [49:0] second_col_q;

  ksr_cg u_cg_first (
    .clk     (clk),
    .en      (first_load_q),
    .test_en (scan_en),
    .gclk    (first_clk)
  );

  ksr_cg u_cg_second (
    .clk     (clk),
    .en      (second_load_q),
    .test_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_col_q <= delayed.pix;
  end

  always_ff @(posedge second_clk) begin
    second_col_q <= delayed.pix;
  end

  // window columns with edge replication
  // Centres W-2 and W-1 repeat column W-1 at the right, centre 0 repeats
  // column 0 at the left, and centre 1 follows from a plain shift.
  logic [49:0] column_d [5];
  logic [49:0] column_q [5];

  assign column_d[4] = delayed.hold ? column_q[4] : delayed.pix;
  assign column_d[3] = delayed.start ? second_col_q : column_q[4];
  assign column_d[2] = delayed.start ? first_col_q : column_q[3];
  assign column_d[1] = delayed.start ? first_col_q : column_q[2];
  assign column_d[0] = delayed.start ? first_col_q : column_q[1];

  for (genvar dx = 0; dx < 5; dx++) begin : g_column
    logic        column_clk;
    logic [49:0] taps_q;

    ksr_cg u_cg (
      .clk     (clk),
      .en      (slot_q[8]),
      .test_en (scan_en),
      .gclk    (column_clk)
    );

    always_ff @(posedge column_clk) begin
      taps_q <= column_d[dx];
    end

    assign column_q[dx] = taps_q;

    column_cg: assert property (@(posedge clk) disable iff (!rst_n_q)
      rst_n_q && $past(rst_n_q) && $past(rst_n_q, 3) && $past(rst_n_q, 5) && $past(rst_n_q, 7) && $past(rst_n_q, 8) |-> u_cg.en == $past(col_valid, 8));

    for (genvar dy = 0; dy < 5; dy++) begin : g_tap
      assign window[10*(5*dy+dx) +: 10] = column_q[dx][10*dy +: 10];
    end
  end

  assign valid = valid_q;
  assign row = row_q;
  assign odd = odd_q;
  assign wgt_step = step_q;
  assign wgt_load = load_q;

  // the active registers take a patch's weights at the end of the eighth cycle after its centre slot
  // clock-gate enables
  // A reset lasts at least two cycles, so a rule that looks back n cycles
  // samples the reset every second cycle of its window.
  stage_cg: assert property (@(posedge clk) disable iff (!rst_n_q) rst_n_q |-> u_cg_stage.en == col_valid);
  first_cg: assert property (@(posedge clk) disable iff (!rst_n_q)
    rst_n_q && $past(rst_n_q) && $past(rst_n_q, 3) && $past(rst_n_q, 5) && $past(rst_n_q, 7) && $past(rst_n_q, 8)
    |-> u_cg_first.en == $past(col_valid && !col_tail && col_x == 12'd0, 8));
  second_cg: assert property (@(posedge clk) disable iff (!rst_n_q)
    rst_n_q && $past(rst_n_q) && $past(rst_n_q, 3) && $past(rst_n_q, 5) && $past(rst_n_q, 7) && $past(rst_n_q, 8)
    |-> u_cg_second.en == $past(col_valid && !col_tail && col_x == 12'd1, 8));

  // both stay closed from the second cycle of a reset on
  first_cg_reset: assert property (@(posedge clk) !rst_n_q && $past(!rst_n_q) |-> !u_cg_first.en);
  second_cg_reset: assert property (@(posedge clk) !rst_n_q && $past(!rst_n_q) |-> !u_cg_second.en);

  weight_latency: assert property (@(posedge clk) disable iff (!rst_n_q) wgt_load |-> $past(col_valid, 8));

endmodule
