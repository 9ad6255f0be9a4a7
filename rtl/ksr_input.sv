module ksr_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_q,
  input  logic        scan_en,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_cfg,
  input  logic [39:0] in_data,

  // configuration beats, in stream order
  output logic        cfg_valid,
  output logic [39:0] cfg_data,
  output logic        pixel_taken,
  input  logic        cfg_stall,

  input  logic        enable,
  input  logic [9:0]  row_beats,
  input  logic [11:0] height,

  input  logic        frame_active,
  input  logic        frame_end,
  output logic        frame_start,

  input  logic        slot_pixel,
  input  logic        slot_flush,
  input  logic        slot_tail,
  input  logic        slot_charged,
  output logic        slot_go,
  output logic        slot_go_next,
  output logic [9:0]  slot_value,

  input  logic [4:0]  queue_free,
  input  logic        beat_valid,
  output logic        beats_owed_next
);

  logic        accept;
  logic        accept_last;
  logic        hold;
  logic        hold_next;
  logic        ready_next;

  logic [40:0] skid [2];
  logic [1:0]  skid_en;
  logic [1:0]  skid_clk;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        write_ptr;
  logic        write_ptr_next;
  logic        read_ptr;
  logic        head_valid;
  logic        head_cfg;
  logic [39:0] head_data;
  logic        pop;
  logic        pop_pixel;
  logic        pop_unpack;

  logic [39:0] unpack;
  logic        unpack_valid;
  logic        unpack_valid_next;
  logic [1:0]  unpack_index;
  logic [1:0]  unpack_index_next;
  logic        unpack_free;
  logic        unpack_en;
  logic        unpack_clk;
  logic        slot_last_pixel;

  logic [11:0] rows_left;
  logic [9:0]  beats_left;
  logic        head_pixel;

  logic [4:0]  owed;
  logic [4:0]  owed_next;

  // skid buffer
  assign accept = in_valid && in_ready;
  assign head_valid = skid_count != 2'd0;
  assign head_cfg = skid[read_ptr][40];
  assign head_data = skid[read_ptr][39:0];

  assign skid_count_next = skid_count + {1'b0, accept} - {1'b0, pop};
  assign write_ptr_next = write_ptr ^ accept;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      skid_count <= '0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      write_ptr <= write_ptr_next;
      read_ptr <= read_ptr ^ pop;
    end
  end

  // the entry under the write pointer is open while in_ready is high, and
  // it is empty then, so it takes in_data in every open cycle
  always_ff @(posedge clk) begin
    skid_en[0] <= ready_next && !write_ptr_next;
    skid_en[1] <= ready_next && write_ptr_next;
  end

  for (genvar i = 0; i < 2; i++) begin : g_skid
    ksr_cg u_cg (
      .clk     (clk),
      .en      (skid_en[i]),
      .test_en (scan_en),
      .gclk    (skid_clk[i])
    );

    logic [40:0] held;

    always_ff @(posedge skid_clk[i])
      held <= {in_cfg, in_data};

    assign skid[i] = held;

    skid_cg: assert property (@(posedge clk) disable iff (!rst_n_q) rst_n_q |-> u_cg.en == (in_ready && write_ptr == 1'(i)));
  end

  // in_ready falls with the frame's last pixel beat, which is the beat taken
  // now when the skid buffer holds all but one of the beats not yet popped.
  // in_ready is high only while the buffer holds one beat at most.
  assign head_pixel = head_valid && !head_cfg;
  assign accept_last = accept && !in_cfg && frame_active && rows_left == 12'd1
                    && beats_left == (head_pixel ? 10'd2 : 10'd1);
  assign hold_next = accept_last || (hold && !frame_end);

  assign ready_next = rst_n && skid_count_next != 2'd2 && !hold_next;

  always_ff @(posedge clk) begin
    if (!rst_n_q)
      hold <= 1'b0;
    else
      hold <= hold_next;
  end

  // in_ready takes the pin reset directly
  always_ff @(posedge clk)
    in_ready <= ready_next;

  // head of the skid buffer
  assign slot_last_pixel = slot_go && slot_pixel && unpack_index == 2'd3;
  assign unpack_free = !unpack_valid || slot_last_pixel;
  assign pop_pixel = head_pixel && (!frame_active || unpack_free);
  assign frame_start = pop_pixel && !frame_active && enable;
  assign pop_unpack = pop_pixel && (frame_active || enable);
  assign cfg_valid = head_valid && head_cfg && !cfg_stall;
  assign cfg_data = head_data;
  assign pixel_taken = pop_pixel;
  assign pop = pop_pixel || cfg_valid;

  // unpack register
  assign unpack_valid_next = pop_unpack || (unpack_valid && !slot_last_pixel);

  always_comb begin
    unpack_index_next = unpack_index;
    if (pop_unpack)
      unpack_index_next = 2'd0;
    else if (slot_go && slot_pixel)
      unpack_index_next = unpack_index + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      unpack_valid <= 1'b0;
      unpack_index <= '0;
    end else begin
      unpack_valid <= unpack_valid_next;
      unpack_index <= unpack_index_next;
    end
  end

  always_ff @(posedge clk)
    unpack_en <= skid_count_next != 2'd0
              && (!unpack_valid_next || (slot_go_next && unpack_index_next == 2'd3));

  ksr_cg u_unpack_cg (
    .clk     (clk),
    .en      (unpack_en),
    .test_en (scan_en),
    .gclk    (unpack_clk)
  );

  always_ff @(posedge unpack_clk) begin
    if (pop_unpack)
      unpack <= head_data;
    if (frame_start) begin
      rows_left <= height;
      beats_left <= row_beats - 10'd1;
    end else if (pop_unpack) begin
      if (beats_left == 10'd1) begin
        rows_left <= rows_left - 12'd1;
        beats_left <= row_beats;
      end else begin
        beats_left <= beats_left - 10'd1;
      end
    end
  end

  assign slot_value = unpack[10 * unpack_index +: 10];

  // credit gate, one slot per two cycles at most
  assign slot_go_next = rst_n_q && !slot_go && queue_free > owed
                     && ((slot_pixel && unpack_valid) || slot_flush || slot_tail);

  always_ff @(posedge clk) begin
    if (!rst_n_q)
      slot_go <= 1'b0;
    else
      slot_go <= slot_go_next;
  end

  assign owed_next = owed + {4'd0, slot_go && slot_charged} - {4'd0, beat_valid};

  always_ff @(posedge clk) begin
    if (!rst_n_q)
      owed <= '0;
    else
      owed <= owed_next;
  end

  assign beats_owed_next = rst_n_q && owed_next != 5'd0;

  // clock-gate enables
  unpack_cg: assert property (@(posedge clk) disable iff (!rst_n_q)
    rst_n_q && u_unpack_cg.en |-> head_valid && (!unpack_valid || (slot_go && slot_pixel && unpack_index == 2'd3)));
  unpack_cg_load: assert property (@(posedge clk) disable iff (!rst_n_q) rst_n_q && pop_unpack |-> u_unpack_cg.en);

endmodule
