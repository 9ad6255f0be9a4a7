module ksr_ctrl (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  output logic               rst_n_q,

  input  logic [11:0]        width,
  input  logic [11:0]        height,
  input  logic               frame_start,
  input  logic               frame_fetched,
  input  logic               slot_go,
  input  logic               slot_go_next,

  output logic               frame_active,
  output logic               frame_end,

  // the slot that the next go releases
  output logic               slot_pixel,
  output logic               slot_flush,
  output logic               slot_tail,
  output logic               slot_charged,
  output logic               slot_first,
  output logic               slot_read,
  output logic [11:0]        slot_x,
  output logic signed [12:0] slot_c,
  output logic [10:0]        slot_word,
  output logic [2:0]         slot_column
);

  typedef enum logic [1:0] {
    IDLE,
    ROWS,
    TAIL,
    DRAIN
  } phase_t;

  phase_t             phase;
  logic               count_en;
  logic               count_clk;
  logic [11:0]        column;
  logic signed [12:0] centre;
  logic [10:0]        word;
  logic [2:0]         word_column;
  logic               flush;
  logic               tail_second;
  logic               row_end;
  logic               frame_last_row;
  logic               flush_next_row;

  // pin reset
  always_ff @(posedge clk)
    rst_n_q <= rst_n;

  // frame phase
  always_ff @(posedge clk) begin
    if (!rst_n_q)
      phase <= IDLE;
    else if (phase == IDLE && frame_start)
      phase <= ROWS;
    else if (phase == ROWS && slot_go && row_end && frame_last_row)
      phase <= TAIL;
    else if (phase == TAIL && slot_go && tail_second)
      phase <= DRAIN;
    else if (phase == DRAIN && frame_end)
      phase <= IDLE;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q)
      frame_end <= 1'b0;
    else
      frame_end <= frame_fetched && phase == DRAIN;
  end

  assign frame_active = phase != IDLE;

  // slot position counters
  always_ff @(posedge clk)
    count_en <= slot_go_next || !rst_n_q;

  ksr_cg u_count_cg (
    .clk     (clk),
    .en      (count_en),
    .test_en (scan_en),
    .gclk    (count_clk)
  );

  assign row_end = column + 12'd1 == width;
  assign frame_last_row = centre + 13'sd1 == $signed({1'b0, height});
  assign flush_next_row = centre + 13'sd3 == $signed({1'b0, height});

  always_ff @(posedge count_clk) begin
    if (!rst_n_q || (slot_go && phase == TAIL && tail_second)) begin
      column <= '0;
      centre <= -13'sd2;
      word <= '0;
      word_column <= 3'b001;
      flush <= 1'b0;
      tail_second <= 1'b0;
    end else if (slot_go) begin
      if (phase == TAIL) begin
        column <= column + 12'd1;
        tail_second <= 1'b1;
      end else if (row_end) begin
        column <= '0;
        word <= '0;
        word_column <= 3'b001;
        if (!frame_last_row)
          centre <= centre + 13'sd1;
        if (flush_next_row)
          flush <= 1'b1;
      end else begin
        column <= column + 12'd1;
        word_column <= {word_column[1:0], word_column[2]};
        if (word_column[2])
          word <= word + 11'd1;
      end
    end
  end

  // slot kind and charge
  assign slot_pixel = phase == ROWS && !flush;
  assign slot_flush = phase == ROWS && flush;
  assign slot_tail = phase == TAIL;
  assign slot_first = slot_pixel && column == 12'd0 && centre == -13'sd2;
  assign slot_read = phase == ROWS && word_column[0];

  // a slot with column k < 2 is centred on the row above
  always_comb begin
    if (phase == TAIL)
      slot_charged = tail_second;
    else if (phase != ROWS || !column[0])
      slot_charged = 1'b0;
    else if (column[11:1] == 11'd0)
      slot_charged = centre >= 13'sd1;
    else
      slot_charged = centre >= 13'sd0;
  end

  assign slot_x = column;
  assign slot_c = centre;
  assign slot_word = word;
  assign slot_column = word_column;

  // the counters are clocked for each released slot and once more after every reset cycle
  count_cg: assert property (@(posedge clk) disable iff (!rst_n_q) rst_n_q |-> u_count_cg.en == (slot_go || $past(!rst_n_q)));

endmodule
