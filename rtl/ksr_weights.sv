module ksr_weights #(
  parameter int TAPS = 25
) (
  input  logic                clk,
  input  logic                rst_n_q,
  input  logic                scan_en,
  input  logic                fetch,
  input  logic [5:0]          fetch_addr,
  input  logic                wgt_wr_valid,
  input  logic [7:0]          wgt_wr_addr,
  input  logic [199:0]        wgt_wr_data,
  output logic                wgt_wr_busy,
  input  logic                wgt_step,
  input  logic                wgt_load,
  output logic [2*TAPS*8-1:0] weights
);

  localparam int BITS = TAPS * 8;

  // pending write
  logic            pending_clk;
  logic            pending_q;
  logic [7:0]      pending_addr_q;
  logic [BITS-1:0] pending_data_q;
  logic            write_go;

  ksr_cg u_cg_pending (
    .clk     (clk),
    .en      (wgt_wr_valid),
    .test_en (scan_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_addr_q <= wgt_wr_addr;
    pending_data_q <= wgt_wr_data[BITS-1:0];
  end

  // sram port
  // The pending write stays busy until the bank's clock edge has taken it, so
  // the data register never changes at that edge.
  logic [5:0] addr_q;
  logic [3:0] ce_q;
  logic       we_q;
  logic       read_q;
  logic       arrive_q;

  assign write_go = pending_q & ~we_q & ~fetch;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      pending_q <= 1'b0;
      ce_q <= 4'd0;
      we_q <= 1'b0;
      read_q <= 1'b0;
      arrive_q <= 1'b0;
    end else begin
      if (wgt_wr_valid)
        pending_q <= 1'b1;
      else if (we_q)
        pending_q <= 1'b0;
      for (int bank = 0; bank < 4; bank++)
        ce_q[bank] <= fetch | (write_go & (pending_addr_q[1:0] == bank));
      we_q <= write_go;
      read_q <= fetch;
      arrive_q <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch)
      addr_q <= fetch_addr;
    else if (write_go)
      addr_q <= pending_addr_q[7:2];
  end

  assign wgt_wr_busy = pending_q;

  // banks and next weights
  logic [255:0]    write_word;
  logic [255:0]    read_word [4];
  logic [BITS-1:0] next_q [4];

  assign write_word = 256'(pending_data_q);

  ksr_wb_ram u_wb0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce_q[0]),
    .we      (we_q),
    .addr    (addr_q),
    .wd      (write_word),
    .rd      (read_word[0])
  );

  ksr_wb_ram u_wb1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce_q[1]),
    .we      (we_q),
    .addr    (addr_q),
    .wd      (write_word),
    .rd      (read_word[1])
  );

  ksr_wb_ram u_wb2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce_q[2]),
    .we      (we_q),
    .addr    (addr_q),
    .wd      (write_word),
    .rd      (read_word[2])
  );

  ksr_wb_ram u_wb3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce_q[3]),
    .we      (we_q),
    .addr    (addr_q),
    .wd      (write_word),
    .rd      (read_word[3])
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_next
    logic            next_clk;
    logic [BITS-1:0] word_q;

    ksr_cg u_cg (
      .clk     (clk),
      .en      (arrive_q),
      .test_en (scan_en),
      .gclk    (next_clk)
    );

    always_ff @(posedge next_clk) begin
      word_q <= read_word[bank][BITS-1:0];
    end

    assign next_q[bank] = word_q;

    next_cg: assert property (@(posedge clk) disable iff (!rst_n_q) rst_n_q && $past(rst_n_q) && $past(rst_n_q, 2) |-> u_cg.en == $past(fetch, 2));
  end

  // active weights
  // The array sees phases 2j and 2j+1 while the other pair waits, and the pairs
  // swap after every array cycle, so each pixel gets phases 0 and 1 and then 2
  // and 3.
  logic [BITS-1:0] shown_q [2];

  for (genvar phase = 0; phase < 2; phase++) begin : g_active
    logic            shown_clk;
    logic            waiting_clk;
    logic [BITS-1:0] shown_word_q;
    logic [BITS-1:0] waiting_word_q;

    ksr_cg u_cg_shown (
      .clk     (clk),
      .en      (wgt_step),
      .test_en (scan_en),
      .gclk    (shown_clk)
    );

    ksr_cg u_cg_waiting (
      .clk     (clk),
      .en      (wgt_step),
      .test_en (scan_en),
      .gclk    (waiting_clk)
    );

    always_ff @(posedge shown_clk) begin
      shown_word_q <= wgt_load ? next_q[phase] : waiting_word_q;
    end

    always_ff @(posedge waiting_clk) begin
      waiting_word_q <= wgt_load ? next_q[phase+2] : shown_word_q;
    end

    assign shown_q[phase] = shown_word_q;
  end

  assign weights = {shown_q[1], shown_q[0]};

  // clock-gate enables
  // A bank opens in the cycle after every fetch and in the cycle that writes a
  // pending word into it. The active registers step as ksr_window asks, which
  // the top level checks.
  pending_cg: assert property (@(posedge clk) disable iff (!rst_n_q) rst_n_q |-> u_cg_pending.en == wgt_wr_valid);
  wb0_cg: assert property (@(posedge clk) disable iff (!rst_n_q)
    rst_n_q && $past(rst_n_q) |-> u_wb0.u_cg.en == ($past(fetch) || (we_q && pending_addr_q[1:0] == 2'd0)));
  wb1_cg: assert property (@(posedge clk) disable iff (!rst_n_q)
    rst_n_q && $past(rst_n_q) |-> u_wb1.u_cg.en == ($past(fetch) || (we_q && pending_addr_q[1:0] == 2'd1)));
  wb2_cg: assert property (@(posedge clk) disable iff (!rst_n_q)
    rst_n_q && $past(rst_n_q) |-> u_wb2.u_cg.en == ($past(fetch) || (we_q && pending_addr_q[1:0] == 2'd2)));
  wb3_cg: assert property (@(posedge clk) disable iff (!rst_n_q)
    rst_n_q && $past(rst_n_q) |-> u_wb3.u_cg.en == ($past(fetch) || (we_q && pending_addr_q[1:0] == 2'd3)));
  wb_cg_write: assert property (@(posedge clk) disable iff (!rst_n_q) rst_n_q && $past(rst_n_q) && we_q |-> $past(pending_q && !fetch) && !$past(we_q));

  // next weights are loaded in the cycle before the active registers take them
  next_ready: assert property (@(posedge clk) disable iff (!rst_n_q) wgt_load |-> $past(arrive_q));

endmodule
