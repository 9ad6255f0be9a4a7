module ksr_outq #(
  // a charged slot holds its credit for its latency to beat_valid plus about
  // 7 cycles, and one comes every 4 cycles, so 8 entries and the output
  // register keep the full rate up to 29 cycles of latency (19 at present)
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_q,
  input  logic        scan_en,

  input  logic        beat_valid,
  input  logic [79:0] beat,
  input  logic        beats_owed_next,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [79:0] out_data,

  // entries and output register not holding a beat
  output logic [4:0]  queue_free
);

  localparam int POINTER = $clog2(DEPTH);

  logic [79:0]        entry [DEPTH];
  logic [DEPTH-1:0]   entry_en;
  logic [DEPTH-1:0]   entry_clk;
  logic [POINTER-1:0] write_ptr;
  logic [POINTER-1:0] write_ptr_next;
  logic [POINTER-1:0] read_ptr;
  logic [4:0]         count;
  logic               load;
  logic               out_en;
  logic               out_clk;
  logic [79:0]        head;

  function automatic logic [POINTER-1:0] advance(logic [POINTER-1:0] pointer);
    return pointer == POINTER'(DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  // write side
  assign write_ptr_next = beat_valid ? advance(write_ptr) : write_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n_q)
      write_ptr <= '0;
    else
      write_ptr <= write_ptr_next;
  end

  // the entry under the write pointer opens only while a beat is owed and
  // takes the beat input in every open cycle, because it is empty then or is
  // the head of a full queue that moves to out_data in that cycle
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk)
      entry_en[i] <= beats_owed_next && write_ptr_next == POINTER'(i);

    ksr_cg u_cg (
      .clk     (clk),
      .en      (entry_en[i]),
      .test_en (scan_en),
      .gclk    (entry_clk[i])
    );

    logic [79:0] held;

    always_ff @(posedge entry_clk[i])
      held <= beat;

    assign entry[i] = held;

    // an entry is open only while a charged beat is owed, and always when one arrives for it
    entry_cg: assert property (@(posedge clk) disable iff (!rst_n_q)
      rst_n_q && $past(rst_n_q) |-> u_cg.en == ($past(beats_owed_next) && write_ptr == POINTER'(i)));
    entry_cg_load: assert property (@(posedge clk) disable iff (!rst_n_q) rst_n_q && beat_valid && write_ptr == POINTER'(i) |-> u_cg.en);
  end

  // read side, the only logic behind out_ready
  assign load = (!out_valid || out_ready) && count != 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (load)
        read_ptr <= advance(read_ptr);
      count <= count + {4'd0, beat_valid} - {4'd0, load};
    end
  end

  // out_valid takes the pin reset directly
  always_ff @(posedge clk)
    out_valid <= rst_n && (load || (out_valid && !out_ready));

  always_ff @(posedge clk)
    out_en <= count + {4'd0, beat_valid} != 5'd0;

  ksr_cg u_out_cg (
    .clk     (clk),
    .en      (out_en),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_ptr == POINTER'(i))
        head = entry[i];
    end
  end

  always_ff @(posedge out_clk) begin
    if (load)
      out_data <= head;
  end

  assign queue_free = 5'(DEPTH + 1) - count - {4'd0, out_valid};

  // the credit gate must never let a beat arrive at a full queue that is not being read
  // the output register is open while the queue holds a beat and in the cycle after one moves out
  out_cg: assert property (@(posedge clk) disable iff (!rst_n_q) rst_n_q && $past(rst_n_q) |-> u_out_cg.en == (count != 5'd0 || $past(load)));

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n_q) beat_valid && count == 5'(DEPTH) |-> load);

endmodule
