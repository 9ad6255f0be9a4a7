module ksr_linebuf (
  input  logic               clk,
  input  logic               rst_n_q,
  input  logic               scan_en,

  input  logic               slot_go,
  input  logic               slot_go_next,
  input  logic [9:0]         slot_value,
  input  logic [11:0]        slot_x,
  input  logic signed [12:0] slot_c,
  input  logic [10:0]        slot_word,
  input  logic [2:0]         slot_column,
  input  logic               slot_read,
  input  logic               slot_flush,
  input  logic               slot_tail,
  input  logic               slot_first,

  output logic               col_valid,
  output logic [49:0]        col_pix,
  output logic [11:0]        col_x,
  output logic signed [12:0] col_c,
  output logic               col_tail,
  output logic               col_first
);

  typedef struct packed {
    logic [9:0]         value;
    logic [11:0]        x;
    logic signed [12:0] c;
    logic [2:0]         top;
    logic [2:0]         column;
    logic               flush;
    logic               tail;
    logic               first;
  } slot_t;

  slot_t        slot;
  slot_t        stage1;
  logic         stage1_read;
  slot_t        stage2;
  slot_t        stage3;
  logic [3:1]   stage_valid;
  logic [3:1]   stage_clk;
  logic         col_clk;

  logic         access_en;
  logic         access_clk;
  logic [4:0]   select;
  logic [4:0]   select_next;
  logic         write;
  logic [7:0]   address;
  logic         pending_valid;
  logic [4:0]   pending_select;
  logic [7:0]   pending_address;
  logic [4:0]   read_select;
  logic         read_any;
  logic         read_clk;
  logic [127:0] read_data [5];
  logic [119:0] read_mux;
  logic [119:0] read_word;
  logic [2:0]   write_column;
  logic [2:0]   write_clk;
  logic [119:0] write_word;

  logic [9:0]   stored [4];
  logic [9:0]   current;
  logic [2:0]   pick [5];
  logic [49:0]  column_pix;

  // top is the number of rows above the picture, which repeat row 0
  always_comb begin
    slot.value = slot_value;
    slot.x = slot_x;
    slot.c = slot_c;
    slot.top = slot_c < 13'sd2 ? 3'(2 - slot_c) : 3'd0;
    slot.column = slot_column;
    slot.flush = slot_flush;
    slot.tail = slot_tail;
    slot.first = slot_first;
  end

  // slot pipeline
  always_ff @(posedge clk) begin
    if (!rst_n_q)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[2:1], slot_go};
  end

  ksr_cg u_stage1_cg (
    .clk     (clk),
    .en      (slot_go),
    .test_en (scan_en),
    .gclk    (stage_clk[1])
  );

  always_ff @(posedge stage_clk[1]) begin
    stage1 <= slot;
    stage1_read <= slot_read;
  end

  ksr_cg u_stage2_cg (
    .clk     (clk),
    .en      (stage_valid[1]),
    .test_en (scan_en),
    .gclk    (stage_clk[2])
  );

  always_ff @(posedge stage_clk[2])
    stage2 <= stage1;

  ksr_cg u_stage3_cg (
    .clk     (clk),
    .en      (stage_valid[2]),
    .test_en (scan_en),
    .gclk    (stage_clk[3])
  );

  always_ff @(posedge stage_clk[3])
    stage3 <= stage2;

  // a slot that starts a word reads it, and the next cycle writes the word before it
  always_ff @(posedge clk)
    access_en <= slot_go_next || slot_go || !rst_n_q;

  ksr_cg u_access_cg (
    .clk     (clk),
    .en      (access_en),
    .test_en (scan_en),
    .gclk    (access_clk)
  );

  always_comb begin
    select_next = '0;
    if (slot_go && slot_read)
      select_next = 5'(1) << slot_word[10:8];
    else if (stage_valid[1] && stage1_read && pending_valid)
      select_next = pending_select;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q)
      select <= '0;
    else
      select <= select_next;
  end

  always_ff @(posedge access_clk) begin
    if (!rst_n_q) begin
      pending_valid <= 1'b0;
    end else if (slot_go && slot_read) begin
      address <= slot_word[7:0];
      write <= 1'b0;
    end else if (stage_valid[1] && stage1_read) begin
      address <= pending_address;
      write <= 1'b1;
      pending_valid <= 1'b1;
      pending_address <= address;
      pending_select <= select;
    end
  end

  // only one SRAM is enabled in any cycle
  ksr_lb_ram u_lb0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (select[0]),
    .we      (write),
    .addr    (address),
    .wd      ({8'd0, write_word}),
    .rd      (read_data[0])
  );

  ksr_lb_ram u_lb1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (select[1]),
    .we      (write),
    .addr    (address),
    .wd      ({8'd0, write_word}),
    .rd      (read_data[1])
  );

  ksr_lb_ram u_lb2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (select[2]),
    .we      (write),
    .addr    (address),
    .wd      ({8'd0, write_word}),
    .rd      (read_data[2])
  );

  ksr_lb_ram u_lb3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (select[3]),
    .we      (write),
    .addr    (address),
    .wd      ({8'd0, write_word}),
    .rd      (read_data[3])
  );

  ksr_lb_ram u_lb4 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (select[4]),
    .we      (write),
    .addr    (address),
    .wd      ({8'd0, write_word}),
    .rd      (read_data[4])
  );

  // read word, sampled only in the cycle after its read
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      read_select <= '0;
      read_any <= 1'b0;
    end else begin
      read_select <= write ? 5'd0 : select;
      read_any <= !write && select != 5'd0;
    end
  end

  always_comb begin
    read_mux = '0;
    for (int i = 0; i < 5; i++)
      read_mux = read_mux | (read_data[i][119:0] & {120{read_select[i]}});
  end

  ksr_cg u_read_cg (
    .clk     (clk),
    .en      (read_any),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk)
    read_word <= read_mux;

  // column of the word, oldest row first
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      stored[s] = '0;
      for (int j = 0; j < 3; j++) begin
        if (stage3.column[j])
          stored[s] = stored[s] | read_word[40 * j + 10 * s +: 10];
      end
    end
    // flush rows repeat the newest row
    current = stage3.flush ? stored[3] : stage3.value;
  end

  always_comb begin
    for (int r = 0; r < 5; r++) begin
      pick[r] = 3'(r) < stage3.top ? stage3.top : 3'(r);
      column_pix[10 * r +: 10] = pick[r] == 3'd4 ? current : stored[pick[r][1:0]];
    end
  end

  // write word, one group per column
  always_ff @(posedge clk) begin
    if (!rst_n_q)
      write_column <= '0;
    else
      write_column <= stage_valid[2] && !stage2.tail ? stage2.column : 3'd0;
  end

  for (genvar j = 0; j < 3; j++) begin : g_write
    ksr_cg u_cg (
      .clk     (clk),
      .en      (write_column[j]),
      .test_en (scan_en),
      .gclk    (write_clk[j])
    );

    logic [39:0] part;

    always_ff @(posedge write_clk[j])
      part <= {current, stored[3], stored[2], stored[1]};

    assign write_word[40 * j +: 40] = part;

    write_cg: assert property (@(posedge clk) disable iff (!rst_n_q)
      rst_n_q && $past(rst_n_q, 2) && $past(rst_n_q, 3) |-> u_cg.en == $past(slot_go && !slot_tail && slot_column[j], 3));
  end

  // column stream
  always_ff @(posedge clk) begin
    if (!rst_n_q)
      col_valid <= 1'b0;
    else
      col_valid <= stage_valid[3];
  end

  ksr_cg u_col_cg (
    .clk     (clk),
    .en      (stage_valid[3]),
    .test_en (scan_en),
    .gclk    (col_clk)
  );

  always_ff @(posedge col_clk) begin
    col_pix <= column_pix;
    col_x <= stage3.x;
    col_c <= stage3.c;
    col_tail <= stage3.tail;
    col_first <= stage3.first;
  end

  // clock-gate enables
  // A reset lasts at least two cycles, so a rule that looks back n cycles
  // samples the reset every second cycle of its window.
  stage1_cg: assert property (@(posedge clk) disable iff (!rst_n_q) rst_n_q |-> u_stage1_cg.en == slot_go);
  stage2_cg: assert property (@(posedge clk) disable iff (!rst_n_q) rst_n_q && $past(rst_n_q) |-> u_stage2_cg.en == $past(slot_go));
  stage3_cg: assert property (@(posedge clk) disable iff (!rst_n_q)
    rst_n_q && $past(rst_n_q) && $past(rst_n_q, 2) |-> u_stage3_cg.en == $past(slot_go, 2));
  access_cg: assert property (@(posedge clk) disable iff (!rst_n_q) rst_n_q |-> u_access_cg.en == (slot_go || $past(slot_go) || $past(!rst_n_q)));
  read_cg: assert property (@(posedge clk) disable iff (!rst_n_q)
    rst_n_q && $past(rst_n_q) && $past(rst_n_q, 2) |-> u_read_cg.en == $past(slot_go && slot_read, 2));
  col_cg: assert property (@(posedge clk) disable iff (!rst_n_q)
    rst_n_q && $past(rst_n_q) && $past(rst_n_q, 3) |-> u_col_cg.en == $past(slot_go, 3));

  // an sram opens to read the word that a slot starts, and in the next cycle to write back the word before it
  lb_cg: assert property (@(posedge clk) disable iff (!rst_n_q)
    rst_n_q |-> $onehot0({u_lb4.u_cg.en, u_lb3.u_cg.en, u_lb2.u_cg.en, u_lb1.u_cg.en, u_lb0.u_cg.en}));
  lb_cg_read: assert property (@(posedge clk) disable iff (!rst_n_q)
    rst_n_q && $past(rst_n_q && slot_go && slot_read) |-> {u_lb4.u_cg.en, u_lb3.u_cg.en, u_lb2.u_cg.en, u_lb1.u_cg.en, u_lb0.u_cg.en} == 5'(1) << $past(slot_word[10:8]));
  lb_cg_write: assert property (@(posedge clk) disable iff (!rst_n_q)
    rst_n_q && $past(rst_n_q) && $past(rst_n_q, 2) && {u_lb4.u_cg.en, u_lb3.u_cg.en, u_lb2.u_cg.en, u_lb1.u_cg.en, u_lb0.u_cg.en} != 5'd0
    |-> $past(slot_go && slot_read) || $past(slot_go && slot_read, 2));

endmodule
