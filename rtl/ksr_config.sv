module ksr_config (
  input  logic         clk,
  input  logic         rst_n_q,
  input  logic         scan_en,

  input  logic         cfg_valid,
  input  logic [39:0]  cfg_data,
  input  logic         pixel_taken,
  output logic         cfg_stall,

  input  logic         frame_active,
  input  logic         frame_fetched,
  input  logic         frame_end,

  // active registers
  output logic         enable,
  output logic [11:0]  width,
  output logic [11:0]  height,
  output logic [25:0]  strength,
  output logic [7:0]   coherence,
  output logic [1:0]   wset,

  output logic         wgt_wr_valid,
  output logic [7:0]   wgt_wr_addr,
  output logic [199:0] wgt_wr_data,
  input  logic         wgt_wr_busy
);

  localparam logic [3:0] TARGET_CONTROL = 4'h1;
  localparam logic [3:0] TARGET_WEIGHT = 4'h2;

  logic        armed;
  logic        control_due;
  logic        control_due_next;
  logic [4:0]  weight_due;
  logic [4:0]  weight_due_next;
  logic        header_due;
  logic [7:0]  address;
  logic        beat;
  logic        control_write;

  logic        shadow_en;
  logic        shadow_clk;
  logic        active_en;
  logic        active_clk;
  logic [4:0]  word_clk;

  logic        shadow_enable;
  logic [11:0] shadow_width;
  logic [11:0] shadow_height;
  logic [25:0] shadow_strength;
  logic [7:0]  shadow_coherence;
  logic [1:0]  shadow_wset;

  logic        next_enable;
  logic [11:0] next_width;
  logic [11:0] next_height;
  logic [25:0] next_strength;
  logic [7:0]  next_coherence;
  logic [1:0]  next_wset;

  logic [11:0] value_width;
  logic [11:0] value_height;
  logic        width_legal;
  logic        height_legal;

  // packet decoder
  assign beat = cfg_valid && armed;
  assign header_due = !control_due && weight_due == 5'd0;
  assign cfg_stall = wgt_wr_valid || wgt_wr_busy;

  always_comb begin
    control_due_next = control_due;
    weight_due_next = weight_due;
    if (pixel_taken) begin
      control_due_next = 1'b0;
      weight_due_next = '0;
    end else if (beat && header_due) begin
      control_due_next = cfg_data[39:36] == TARGET_CONTROL;
      weight_due_next = {4'd0, cfg_data[39:36] == TARGET_WEIGHT};
    end else if (beat) begin
      control_due_next = 1'b0;
      weight_due_next = {weight_due[3:0], 1'b0};
    end
  end

  // configuration beats count only after a pixel beat following reset
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      armed <= 1'b0;
      control_due <= 1'b0;
      weight_due <= '0;
      wgt_wr_valid <= 1'b0;
    end else begin
      armed <= armed || pixel_taken;
      control_due <= control_due_next;
      weight_due <= weight_due_next;
      wgt_wr_valid <= beat && weight_due[4];
    end
  end

  always_ff @(posedge clk) begin
    if (beat && header_due)
      address <= cfg_data[7:0];
  end

  assign wgt_wr_addr = address;

  // weight word, one group per data beat, open while that beat is due
  for (genvar k = 0; k < 5; k++) begin : g_word
    ksr_cg u_cg (
      .clk     (clk),
      .en      (weight_due[k]),
      .test_en (scan_en),
      .gclk    (word_clk[k])
    );

    logic [39:0] part;

    always_ff @(posedge word_clk[k])
      part <= cfg_data;

    assign wgt_wr_data[40 * k +: 40] = part;

    // part k is due from the beat before it until its own beat or a pixel beat
    word_cg: assert property (@(posedge clk) disable iff (!rst_n_q)
      rst_n_q && u_cg.en |-> !control_due && $onehot(weight_due) && ($past(weight_due[k]) || $past(beat && (k == 0 ? header_due : weight_due[(k + 4) % 5]))));
    word_cg_load: assert property (@(posedge clk) disable iff (!rst_n_q)
      rst_n_q && $past(rst_n_q && beat && !pixel_taken && (k == 0 ? header_due && cfg_data[39:36] == TARGET_WEIGHT : weight_due[(k + 4) % 5])) |-> u_cg.en);
  end

  // control register write
  assign control_write = beat && control_due;
  assign value_width = cfg_data[11:0];
  assign value_height = cfg_data[11:0];
  assign width_legal = value_width[1:0] == 2'd0 && value_width >= 12'd8 && value_width <= 12'd3840;
  assign height_legal = !value_height[0] && value_height >= 12'd4;

  always_comb begin
    next_enable = shadow_enable;
    next_width = shadow_width;
    next_height = shadow_height;
    next_strength = shadow_strength;
    next_coherence = shadow_coherence;
    next_wset = shadow_wset;
    if (control_write) begin
      case (address)
        8'h00: next_enable = cfg_data[0];
        8'h01: if (width_legal) next_width = value_width;
        8'h02: if (height_legal) next_height = value_height;
        8'h03: next_strength = cfg_data[25:0];
        8'h04: next_coherence = cfg_data[7:0];
        8'h05: next_wset = cfg_data[1:0];
        default: ;
      endcase
    end
  end

  // shadows open while a data beat is due, actives also at the frame end
  always_ff @(posedge clk) begin
    shadow_en <= control_due_next || !rst_n_q;
    active_en <= control_due_next || frame_fetched || !rst_n_q;
  end

  ksr_cg u_shadow_cg (
    .clk     (clk),
    .en      (shadow_en),
    .test_en (scan_en),
    .gclk    (shadow_clk)
  );

  ksr_cg u_active_cg (
    .clk     (clk),
    .en      (active_en),
    .test_en (scan_en),
    .gclk    (active_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!rst_n_q) begin
      shadow_enable <= 1'b0;
      shadow_width <= 12'd3840;
      shadow_height <= 12'd2160;
      shadow_strength <= '0;
      shadow_coherence <= '0;
      shadow_wset <= '0;
    end else begin
      shadow_enable <= next_enable;
      shadow_width <= next_width;
      shadow_height <= next_height;
      shadow_strength <= next_strength;
      shadow_coherence <= next_coherence;
      shadow_wset <= next_wset;
    end
  end

  always_ff @(posedge active_clk) begin
    if (!rst_n_q) begin
      enable <= 1'b0;
      width <= 12'd3840;
      height <= 12'd2160;
      strength <= '0;
      coherence <= '0;
      wset <= '0;
    end else if (!frame_active || frame_end) begin
      enable <= next_enable;
      width <= next_width;
      height <= next_height;
      strength <= next_strength;
      coherence <= next_coherence;
      wset <= next_wset;
    end
  end

  // clock-gate enables
  shadow_cg: assert property (@(posedge clk) disable iff (!rst_n_q) rst_n_q |-> u_shadow_cg.en == (control_due || $past(!rst_n_q)));
  active_cg: assert property (@(posedge clk) disable iff (!rst_n_q)
    rst_n_q |-> u_active_cg.en == (control_due || $past(frame_fetched) || $past(!rst_n_q)));

endmodule
