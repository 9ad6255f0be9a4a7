`timescale 1ns/1ps

module isolation_tb;

  koala_sr_tb bench ();

  isolation_probe probe ();

  localparam int OPERANDS = $bits(probe.operand);
  localparam int FIRST = $bits(probe.tree1);
  localparam int SECOND = $bits(probe.tree2);

  longint cycle = 0;

  // every value change of each group after the first sample, however many in a cycle
  longint operand_events = 0;
  longint first_events = 0;
  longint second_events = 0;
  logic [OPERANDS-1:0] operand_seen = '0;
  logic [FIRST-1:0] first_seen = '0;
  logic [SECOND-1:0] second_seen = '0;

  always @(probe.operand) begin
    if (cycle > 0)
      operand_events += $countones(probe.operand ^ operand_seen);
    operand_seen = probe.operand;
  end

  always @(probe.tree1) begin
    if (cycle > 0)
      first_events += $countones(probe.tree1 ^ first_seen);
    first_seen = probe.tree1;
  end

  always @(probe.tree2) begin
    if (cycle > 0)
      second_events += $countones(probe.tree2 ^ second_seen);
    second_seen = probe.tree2;
  end

  // The values are sampled at the falling edge, when the netlist has settled
  // after the rising edge that starts the cycle. A line gives the cycle's gate
  // enables and the bits that changed since the previous cycle.
  int file;
  logic [OPERANDS-1:0] operand_last;
  logic [FIRST-1:0] first_last;
  logic [SECOND-1:0] second_last;

  initial begin
    string name;
    if (!$value$plusargs("activity=%s", name))
      $fatal(1, "no +activity=FILE");
    file = $fopen(name, "w");
    if (file == 0)
      $fatal(1, "cannot write %s", name);
    $fwrite(file, "groups operand %0d tree1 %0d tree2 %0d\n", OPERANDS, FIRST, SECOND);
  end

  always @(negedge probe.clk) begin
    if (cycle > 0)
      $fwrite(file, "C %0d %0.3f %b %b %b %0d %0d %0d\n", cycle, $realtime, probe.rst_n, probe.scan_en, probe.gate_en,
              $countones(probe.operand ^ operand_last), $countones(probe.tree1 ^ first_last),
              $countones(probe.tree2 ^ second_last));
    operand_last = probe.operand;
    first_last = probe.tree1;
    second_last = probe.tree2;
    if (cycle == 0) begin
      operand_seen = probe.operand;
      first_seen = probe.tree1;
      second_seen = probe.tree2;
    end
    cycle++;
  end

  final begin
    $fwrite(file, "E %0d %0d %0d %0d\n", cycle, operand_events, first_events, second_events);
    $fclose(file);
  end

endmodule
