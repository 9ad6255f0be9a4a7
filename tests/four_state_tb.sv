`timescale 1ns/1ps

module four_state_tb;

  localparam int RESET_EDGES = 3;
  localparam int WIDTH = 8;
  localparam int HEIGHT = 4;
  localparam int BEATS = WIDTH * HEIGHT / 2;

  logic clk = 0;
  logic rst_n = 0;
  logic in_valid = 0;
  logic in_cfg = 0;
  logic [39:0] in_data = '0;
  logic out_ready = 1;
  logic scan_en = 0;
  logic [11:0] scan_in = '0;
  wire in_ready;
  wire [79:0] out_data;
  wire out_valid;
  wire [11:0] scan_out;

  koala_sr dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_cfg(in_cfg),
    .in_data(in_data),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = !clk;

  int cycle = 0;
  int faults = 0;
  int beats = 0;
  bit checking = 0;

  task automatic fault(string text);
    faults++;
    if (faults <= 20)
      $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  // control outputs are known in every cycle once reset has been sampled
  always @(posedge clk) begin
    cycle++;
    #1;
    if (checking) begin
      if ($isunknown(in_ready))
        fault("in_ready unknown");
      if ($isunknown(out_valid))
        fault("out_valid unknown");
      if ($isunknown(scan_out))
        fault($sformatf("scan_out %b", scan_out));
    end
  end

  always @(posedge clk) begin
    if (checking && out_valid === 1'b1 && out_ready)
      beats++;
  end

  // a handshake that never comes ends the run
  always @(posedge clk) begin
    if (cycle > 5000) begin
      $display("four-state: stopped after %0d cycles, %0d faults", cycle, faults);
      $error("FOUR-STATE FAIL");
      $finish;
    end
  end

  task automatic send(logic cfg, logic [39:0] data);
    @(negedge clk);
    in_valid = 1;
    in_cfg = cfg;
    in_data = data;
    while (in_ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    in_valid = 0;
    in_cfg = 0;
  endtask

  task automatic write_control(logic [7:0] address, logic [31:0] value);
    send(1, {4'h1, 28'd0, address});
    send(1, {8'd0, value});
  endtask

  task automatic idle(int count);
    repeat (count)
      @(negedge clk);
  endtask

  initial begin
    int start;

    // reset from an all-unknown start
    repeat (RESET_EDGES)
      @(posedge clk);
    #1;
    checking = 1;
    if (in_ready !== 1'b0 || out_valid !== 1'b0)
      fault($sformatf("in_ready %b, out_valid %b during reset", in_ready, out_valid));
    @(negedge clk);
    rst_n = 1;
    @(posedge clk);
    #1;
    if (in_ready !== 1'b1)
      fault($sformatf("in_ready %b in the first cycle after reset", in_ready));
    idle(20);
    if (out_valid !== 1'b0)
      fault($sformatf("out_valid %b after reset", out_valid));

    // a pixel beat with the enable at its default is dropped
    send(0, 40'h12_3456_789a);
    idle(50);
    if (beats != 0)
      fault($sformatf("%0d beats with the enable at its default", beats));

    // one small frame on unwritten weights: data may be unknown, its handshakes not
    write_control(8'h01, WIDTH);
    write_control(8'h02, HEIGHT);
    write_control(8'h00, 1);
    for (int row = 0; row < HEIGHT; row++)
      for (int beat = 0; beat < WIDTH / 4; beat++)
        send(0, {10'(64 * row + 4 * beat + 3), 10'(64 * row + 4 * beat + 2), 10'(64 * row + 4 * beat + 1), 10'(64 * row + 4 * beat)});
    start = cycle;
    while (beats < BEATS && cycle - start < 2000)
      @(negedge clk);
    idle(50);
    if (beats != BEATS)
      fault($sformatf("%0d output beats for a %0d x %0d frame, expected %0d", beats, WIDTH, HEIGHT, BEATS));
    if (in_ready !== 1'b1 || out_valid !== 1'b0)
      fault($sformatf("in_ready %b, out_valid %b after the frame", in_ready, out_valid));

    $display("four-state: %0d reset edges, %0d cycles checked, %0d output beats, %0d faults", RESET_EDGES, cycle - RESET_EDGES, beats, faults);
    if (faults == 0)
      $display("FOUR-STATE PASS");
    else
      $error("FOUR-STATE FAIL");
    $finish;
  end

endmodule
