module koala_sr #(
  parameter int TAPS = 25
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_cfg,
  input  logic [39:0] in_data,

  output logic [79:0] out_data,
  output logic        out_valid,
  input  logic        out_ready,

  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  logic                rst_n_q;

  logic                cfg_valid;
  logic [39:0]         cfg_data;
  logic                pixel_taken;
  logic                cfg_stall;

  logic                enable;
  logic [11:0]         width;
  logic [11:0]         height;
  logic [25:0]         strength;
  logic [7:0]          coherence;
  logic [1:0]          wset;

  logic                wgt_wr_valid;
  logic [7:0]          wgt_wr_addr;
  logic [199:0]        wgt_wr_data;
  logic                wgt_wr_busy;

  logic                frame_active;
  logic                frame_start;
  logic                frame_end;
  logic                frame_fetched;

  logic                slot_pixel;
  logic                slot_flush;
  logic                slot_tail;
  logic                slot_charged;
  logic                slot_first;
  logic                slot_read;
  logic                slot_go;
  logic                slot_go_next;
  logic [11:0]         slot_x;
  logic signed [12:0]  slot_c;
  logic [10:0]         slot_word;
  logic [2:0]          slot_column;
  logic [9:0]          slot_value;

  logic                col_valid;
  logic [49:0]         col_pix;
  logic [11:0]         col_x;
  logic signed [12:0]  col_c;
  logic                col_tail;
  logic                col_first;

  logic [49:0]         prev_col;
  logic                pixel_valid;
  logic                pixel_row;
  logic                pixel_odd;
  logic [249:0]        window;
  logic                wgt_step;
  logic                wgt_load;
  logic                fetch;
  logic [5:0]          fetch_addr;
  logic [2*TAPS*8-1:0] weights;

  logic [2:0]          stage_valid;
  logic                ahead_row;
  logic                ahead_odd;
  logic [21:0]         residual;
  logic [19:0]         base;
  logic                beat_valid;
  logic [79:0]         beat;

  logic [4:0]          queue_free;
  logic                beats_owed_next;

  // stream side
  ksr_ctrl u_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rst_n_q       (rst_n_q),
    .width         (width),
    .height        (height),
    .frame_start   (frame_start),
    .frame_fetched (frame_fetched),
    .slot_go       (slot_go),
    .slot_go_next  (slot_go_next),
    .frame_active  (frame_active),
    .frame_end     (frame_end),
    .slot_pixel    (slot_pixel),
    .slot_flush    (slot_flush),
    .slot_tail     (slot_tail),
    .slot_charged  (slot_charged),
    .slot_first    (slot_first),
    .slot_read     (slot_read),
    .slot_x        (slot_x),
    .slot_c        (slot_c),
    .slot_word     (slot_word),
    .slot_column   (slot_column)
  );

  ksr_input u_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_n_q         (rst_n_q),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_cfg          (in_cfg),
    .in_data         (in_data),
    .cfg_valid       (cfg_valid),
    .cfg_data        (cfg_data),
    .pixel_taken     (pixel_taken),
    .cfg_stall       (cfg_stall),
    .enable          (enable),
    .row_beats       (width[11:2]),
    .height          (height),
    .frame_active    (frame_active),
    .frame_end       (frame_end),
    .frame_start     (frame_start),
    .slot_pixel      (slot_pixel),
    .slot_flush      (slot_flush),
    .slot_tail       (slot_tail),
    .slot_charged    (slot_charged),
    .slot_go         (slot_go),
    .slot_go_next    (slot_go_next),
    .slot_value      (slot_value),
    .queue_free      (queue_free),
    .beat_valid      (beat_valid),
    .beats_owed_next (beats_owed_next)
  );

  ksr_config u_config (
    .clk           (clk),
    .rst_n_q       (rst_n_q),
    .scan_en       (scan_en),
    .cfg_valid     (cfg_valid),
    .cfg_data      (cfg_data),
    .pixel_taken   (pixel_taken),
    .cfg_stall     (cfg_stall),
    .frame_active  (frame_active),
    .frame_fetched (frame_fetched),
    .frame_end     (frame_end),
    .enable        (enable),
    .width         (width),
    .height        (height),
    .strength      (strength),
    .coherence     (coherence),
    .wset          (wset),
    .wgt_wr_valid  (wgt_wr_valid),
    .wgt_wr_addr   (wgt_wr_addr),
    .wgt_wr_data   (wgt_wr_data),
    .wgt_wr_busy   (wgt_wr_busy)
  );

  ksr_linebuf u_linebuf (
    .clk          (clk),
    .rst_n_q      (rst_n_q),
    .scan_en      (scan_en),
    .slot_go      (slot_go),
    .slot_go_next (slot_go_next),
    .slot_value   (slot_value),
    .slot_x       (slot_x),
    .slot_c       (slot_c),
    .slot_word    (slot_word),
    .slot_column  (slot_column),
    .slot_read    (slot_read),
    .slot_flush   (slot_flush),
    .slot_tail    (slot_tail),
    .slot_first   (slot_first),
    .col_valid    (col_valid),
    .col_pix      (col_pix),
    .col_x        (col_x),
    .col_c        (col_c),
    .col_tail     (col_tail),
    .col_first    (col_first)
  );

  // window side
  ksr_window u_window (
    .clk       (clk),
    .rst_n_q   (rst_n_q),
    .scan_en   (scan_en),
    .col_valid (col_valid),
    .col_pix   (col_pix),
    .col_x     (col_x),
    .col_c     (col_c),
    .col_tail  (col_tail),
    .prev_col  (prev_col),
    .valid     (pixel_valid),
    .row       (pixel_row),
    .odd       (pixel_odd),
    .window    (window),
    .wgt_step  (wgt_step),
    .wgt_load  (wgt_load)
  );

  // the active registers are the frame's settings while col_first passes
  ksr_classify u_classify (
    .clk           (clk),
    .rst_n_q       (rst_n_q),
    .scan_en       (scan_en),
    .col_valid     (col_valid),
    .col_pix       (col_pix),
    .col_x         (col_x),
    .col_c         (col_c),
    .col_tail      (col_tail),
    .col_first     (col_first),
    .set_strength  (strength),
    .set_coherence (coherence),
    .set_wset      (wset),
    .prev_col      (prev_col),
    .fetch         (fetch),
    .fetch_addr    (fetch_addr),
    .frame_fetched (frame_fetched)
  );

  ksr_weights #(
    .TAPS (TAPS)
  ) u_weights (
    .clk          (clk),
    .rst_n_q      (rst_n_q),
    .scan_en      (scan_en),
    .fetch        (fetch),
    .fetch_addr   (fetch_addr),
    .wgt_wr_valid (wgt_wr_valid),
    .wgt_wr_addr  (wgt_wr_addr),
    .wgt_wr_data  (wgt_wr_data),
    .wgt_wr_busy  (wgt_wr_busy),
    .wgt_step     (wgt_step),
    .wgt_load     (wgt_load),
    .weights      (weights)
  );

  // arithmetic
  ksr_conv #(
    .TAPS (TAPS)
  ) u_conv (
    .clk         (clk),
    .rst_n_q     (rst_n_q),
    .scan_en     (scan_en),
    .valid       (pixel_valid),
    .row         (pixel_row),
    .odd         (pixel_odd),
    .window      (window),
    .weights     (weights),
    .stage_valid (stage_valid),
    .ahead_row   (ahead_row),
    .ahead_odd   (ahead_odd),
    .residual    (residual)
  );

  ksr_base u_base (
    .clk         (clk),
    .scan_en     (scan_en),
    .valid       (pixel_valid),
    .row         (pixel_row),
    .window      (window),
    .stage_valid (stage_valid),
    .base        (base)
  );

  ksr_recon u_recon (
    .clk         (clk),
    .rst_n_q     (rst_n_q),
    .scan_en     (scan_en),
    .ahead_valid (stage_valid[2]),
    .ahead_row   (ahead_row),
    .ahead_odd   (ahead_odd),
    .residual    (residual),
    .base        (base),
    .beat_valid  (beat_valid),
    .beat        (beat)
  );

  ksr_outq u_outq (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_n_q         (rst_n_q),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat            (beat),
    .beats_owed_next (beats_owed_next),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .queue_free      (queue_free)
  );

  // chains are stitched after placement
  assign scan_out = '0;

  // Scan test. scan_en opens every clock gate while the counters, queue pointers and port handshakes go on, so a
  // shift leaves a state that no run from reset reaches, and the capture cycles run on from it. The design's
  // concurrent assertions are therefore off from the first shift edge until an edge in func samples rst_n_q low,
  // and from there on they see the reset as they see the one at power-up. The immediate assertion below holds by
  // construction; its pass action switches the concurrent assertions (assertion type 1) off (control 4) and on
  // (control 3), and leaves itself on. Synthesis ignores assertions, so the block drives nothing.
  always @(posedge clk)
    scan_test: assert (1'b1) begin
      if (scan_en)
        $assertcontrol(4, 1);
      else if (!rst_n_q)
        $assertcontrol(3, 1);
    end

  // clock-gate enables that follow the array's valid cycles
  // The base stages open in the valid cycle and in each of the next three. The
  // active weights step in every valid cycle and when a patch's weights load.
  base_cg: assert property (@(posedge clk) disable iff (!rst_n_q) rst_n_q |-> u_base.g_stage[0].u_cg.en == pixel_valid);
  base_cg_1: assert property (@(posedge clk) disable iff (!rst_n_q)
    rst_n_q && $past(rst_n_q) |-> u_base.g_stage[1].u_cg.en == $past(pixel_valid));
  base_cg_2: assert property (@(posedge clk) disable iff (!rst_n_q)
    rst_n_q && $past(rst_n_q) && $past(rst_n_q, 2) |-> u_base.g_stage[2].u_cg.en == $past(pixel_valid, 2));
  base_cg_3: assert property (@(posedge clk) disable iff (!rst_n_q)
    rst_n_q && $past(rst_n_q) && $past(rst_n_q, 3) |-> u_base.g_stage[3].u_cg.en == $past(pixel_valid, 3));
  shown_cg: assert property (@(posedge clk) disable iff (!rst_n_q) rst_n_q && $past(rst_n_q) |->
    u_weights.g_active[0].u_cg_shown.en == (pixel_valid || wgt_load) && u_weights.g_active[1].u_cg_shown.en == (pixel_valid || wgt_load));
  waiting_cg: assert property (@(posedge clk) disable iff (!rst_n_q) rst_n_q && $past(rst_n_q) |->
    u_weights.g_active[0].u_cg_waiting.en == (pixel_valid || wgt_load) && u_weights.g_active[1].u_cg_waiting.en == (pixel_valid || wgt_load));

endmodule
