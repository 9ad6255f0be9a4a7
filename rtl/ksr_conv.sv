module ksr_conv #(
  parameter  int TAPS = 25,
  // cycles from valid in to beat_valid out of ksr_recon, for a beat's last pixel
  localparam int LATENCY = 5
) (
  input  logic                   clk,
  input  logic                   rst_n_q,
  input  logic                   scan_en,
  input  logic                   valid,
  input  logic                   row,
  input  logic                   odd,
  input  logic [249:0]           window,
  input  logic [2*TAPS*8-1:0]    weights,
  // valid one, two and three cycles late, for ksr_base and ksr_recon
  output logic [2:0]             stage_valid,
  // row and odd beside stage_valid[2]
  output logic                   ahead_row,
  output logic                   ahead_odd,
  // phase 2j in [10:0], phase 2j+1 in [21:11], one cycle after stage_valid[2]
  output logic [21:0]            residual
);

  localparam int WIDTH = 23;

  // Three carry-save levels after the lanes fill the first tree stage to
  // about 650 ps in synthesis at the slow corner, and the rest to 600 ps.
  localparam int FIRST_LEVELS = 3;
  localparam int SIGN_GROUPS = 3;

  // Each lane adds 2^11 for each of its four booth rows. The offset row takes
  // that back and adds the rounding half (64) in the same constant.
  localparam int LANE_BIAS = 174080;
  localparam logic [WIDTH-1:0] OFFSET = WIDTH'(64 - TAPS * LANE_BIAS);

  // bits that a lane's sum and carry rows can set, over all operands
  localparam logic [WIDTH-1:0] LANE_SUM_BITS = 23'h03ffff;
  localparam logic [WIDTH-1:0] LANE_CARRY_BITS = 23'h01fff4;

  // corners leave the footprint in the order 0, 4, 20, 24
  function automatic bit dropped(int position);
    int order;
    order = 4;
    if (position == 0)
      order = 0;
    if (position == 4)
      order = 1;
    if (position == 20)
      order = 2;
    if (position == 24)
      order = 3;
    return order < 25 - TAPS;
  endfunction

  function automatic int tap_position(int tap);
    int count;
    int position;
    count = 0;
    position = 0;
    for (int k = 0; k < 25; k++) begin
      if (!dropped(k)) begin
        if (count == tap)
          position = k;
        count++;
      end
    end
    return position;
  endfunction

  // booth digits {two, one, negative} of a weight, from the lowest
  function automatic logic [11:0] booth_digits(logic [7:0] weight);
    logic [8:0]  bits;
    logic [11:0] digits;
    bits = {weight, 1'b0};
    for (int digit = 0; digit < 4; digit++) begin
      digits[3*digit] = bits[2*digit+2];
      digits[3*digit+1] = bits[2*digit+1] ^ bits[2*digit];
      digits[3*digit+2] = (bits[2*digit+2] & ~bits[2*digit+1] & ~bits[2*digit]) | (~bits[2*digit+2] & bits[2*digit+1] & bits[2*digit]);
    end
    return digits;
  endfunction

  // Rows left after a number of carry-save levels. The tree starts with one
  // row per sign group and two rows per lane, and takes the offset row in
  // after its first register.
  function automatic int row_count(int level);
    int count;
    count = 2 * TAPS + SIGN_GROUPS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
      if (step + 1 == FIRST_LEVELS)
        count++;
    end
    return count;
  endfunction

  function automatic int bit_length(int value);
    int length;
    length = 0;
    while ((value >> length) != 0)
      length++;
    return length;
  endfunction

  function automatic int group_size(int group);
    return (TAPS - group + SIGN_GROUPS - 1) / SIGN_GROUPS;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (row_count(level) > 2)
      level++;
    return level;
  endfunction

  function automatic int node_start(int level);
    int start;
    start = 0;
    for (int step = 0; step < level; step++)
      start += row_count(step);
    return start;
  endfunction

  localparam int LEVELS = level_count();
  localparam int NODES = node_start(LEVELS + 1);

  // Bits of a row that can be set. The registers hold only these.
  function automatic logic [WIDTH-1:0] row_mask(int level, int wanted);
    logic [WIDTH-1:0] mask [2*TAPS+SIGN_GROUPS+1];
    logic [WIDTH-1:0] next [2*TAPS+SIGN_GROUPS+1];
    logic [WIDTH-1:0] a;
    logic [WIDTH-1:0] b;
    logic [WIDTH-1:0] c;
    int count;
    int groups;
    for (int index = 0; index < 2 * TAPS + SIGN_GROUPS + 1; index++)
      mask[index] = '0;
    for (int group = 0; group < SIGN_GROUPS; group++)
      mask[group] = WIDTH'((1 << bit_length(group_size(group))) - 1) << 6;
    for (int tap = 0; tap < TAPS; tap++) begin
      mask[SIGN_GROUPS+2*tap] = LANE_SUM_BITS;
      mask[SIGN_GROUPS+2*tap+1] = LANE_CARRY_BITS;
    end
    count = 2 * TAPS + SIGN_GROUPS;
    for (int step = 0; step < level; step++) begin
      groups = count / 3;
      next = mask;
      for (int group = 0; group < groups; group++) begin
        a = mask[3*group];
        b = mask[3*group+1];
        c = mask[3*group+2];
        next[2*group] = a | b | c;
        next[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (int rest = 3 * groups; rest < count; rest++)
        next[rest-groups] = mask[rest];
      count = count - groups;
      if (step + 1 == FIRST_LEVELS) begin
        next[count] = OFFSET;
        count++;
      end
      mask = next;
    end
    return mask[wanted];
  endfunction

  // Of the last two rows, bits below the lowest bit of the other row carry
  // nothing into the residual, so they are not held either.
  function automatic logic [WIDTH-1:0] held_mask(int level, int index);
    logic [WIDTH-1:0] other;
    int floor;
    if (level < LEVELS)
      return row_mask(level, index);
    other = row_mask(level, 1 - index);
    floor = 7;
    for (int position = 6; position >= 0; position--) begin
      if (other[position])
        floor = position;
    end
    return row_mask(level, index) & ~WIDTH'((1 << floor) - 1);
  endfunction

  logic       pixel_clk;
  logic       weight_clk;
  logic       first_clk;
  logic       second_clk;
  logic [1:0] tree_clk;
  logic       final_clk;
  logic [9:0] pixel_operand [TAPS];
  logic [11:0] digit_operand [2][TAPS];
  logic       first_row;
  logic       first_odd;
  logic       second_row;
  logic       second_odd;

  // clock gates
  ksr_cg u_pixel_cg (
    .clk     (clk),
    .en      (valid & ~row),
    .test_en (scan_en),
    .gclk    (pixel_clk)
  );

  ksr_cg u_weight_cg (
    .clk     (clk),
    .en      (valid),
    .test_en (scan_en),
    .gclk    (weight_clk)
  );

  ksr_cg u_first_cg (
    .clk     (clk),
    .en      (stage_valid[0]),
    .test_en (scan_en),
    .gclk    (first_clk)
  );

  ksr_cg u_second_cg (
    .clk     (clk),
    .en      (stage_valid[1]),
    .test_en (scan_en),
    .gclk    (second_clk)
  );

  ksr_cg u_final_cg (
    .clk     (clk),
    .en      (stage_valid[2]),
    .test_en (scan_en),
    .gclk    (final_clk)
  );

  assign tree_clk = {second_clk, first_clk};

  // valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n_q)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[1:0], valid};
  end

  // pixel operands, once per pixel
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_pixel
    localparam int POSITION = tap_position(tap);

    always_ff @(posedge pixel_clk)
      pixel_operand[tap] <= window[10*POSITION +: 10];

    // The checks of this unit sample at the falling edge, because at the rising
    // edge the simulator of the sign-off can show a gated register's new value
    // before the check reads it. scan_en is driven from a pin and can change at
    // the falling edge, so its current value also suspends the operand checks.
    pixel_hold: assert property (@(negedge clk) disable iff (!rst_n_q || scan_en)
      !$past(scan_en || valid && !row) |-> $stable(pixel_operand[tap]));
  end

  // weight operands, every cycle
  always_ff @(posedge weight_clk) begin
    for (int phase = 0; phase < 2; phase++) begin
      for (int tap = 0; tap < TAPS; tap++)
        digit_operand[phase][tap] <= booth_digits(weights[8*(TAPS*phase+tap) +: 8]);
    end
    first_row <= row;
    first_odd <= odd;
  end

  always_ff @(posedge first_clk) begin
    second_row <= first_row;
    second_odd <= first_odd;
  end

  always_ff @(posedge second_clk) begin
    ahead_row <= second_row;
    ahead_odd <= second_odd;
  end

  // The sign counts are checked here and not in their loop, because the
  // simulator of the sign-off keeps one past value for a check that each
  // instance of a loop repeats with the same text.
  count_hold: assert property (@(negedge clk) disable iff (!rst_n_q || scan_en) !$past(scan_en || valid) |->
    $stable({g_phase[0].g_sign[0].count, g_phase[0].g_sign[1].count, g_phase[0].g_sign[2].count,
             g_phase[1].g_sign[0].count, g_phase[1].g_sign[1].count, g_phase[1].g_sign[2].count}));

  // gate rules, each enable opening its gate at the next rising edge
  pixel_gate: assert property (@(negedge clk) disable iff (!rst_n_q) u_pixel_cg.en |-> valid && !row);
  weight_gate: assert property (@(negedge clk) disable iff (!rst_n_q) u_weight_cg.en |-> valid);
  first_gate: assert property (@(negedge clk) disable iff (!rst_n_q) u_first_cg.en |-> $past(valid));
  second_gate: assert property (@(negedge clk) disable iff (!rst_n_q) u_second_cg.en |-> $past(valid, 2));
  final_gate: assert property (@(negedge clk) disable iff (!rst_n_q) u_final_cg.en |-> $past(valid, 3));

  for (genvar phase = 0; phase < 2; phase++) begin : g_phase
    logic [WIDTH-1:0] node [NODES];
    logic [WIDTH-1:0] total;
    logic signed [WIDTH-8:0] rounded;
    logic [10:0]      limited;
    logic [10:0]      saturated;

    // lanes
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_lane
      logic [17:0] lane_sum;
      logic [16:0] lane_carry;

      ksr_lane u_lane (
        .pixel  (pixel_operand[tap]),
        .digits (digit_operand[phase][tap]),
        .sum    (lane_sum),
        .carry  (lane_carry)
      );

      assign node[SIGN_GROUPS+2*tap] = WIDTH'(lane_sum);
      assign node[SIGN_GROUPS+2*tap+1] = WIDTH'(lane_carry);

      digit_hold: assert property (@(negedge clk) disable iff (!rst_n_q || scan_en)
        !$past(scan_en || valid) |-> $stable(digit_operand[phase][tap]));
    end

    // The lanes leave out 64 for each negative weight. The weights are
    // counted in small groups ahead of the operand register, because one
    // count of all taps takes most of a cycle.
    for (genvar group = 0; group < SIGN_GROUPS; group++) begin : g_sign
      localparam int BITS = bit_length(group_size(group));

      logic [BITS-1:0] count_next;
      logic [BITS-1:0] count;

      always_comb begin
        count_next = '0;
        for (int tap = group; tap < TAPS; tap += SIGN_GROUPS)
          count_next += BITS'(weights[8*(TAPS*phase+tap)+7]);
      end

      always_ff @(posedge weight_clk)
        count <= count_next;

      assign node[group] = WIDTH'(count) << 6;
    end

    // carry-save levels
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int INPUTS = row_count(level);
      localparam int GROUPS = INPUTS / 3;
      localparam int OUTPUTS = INPUTS - GROUPS;
      localparam int FIRST = node_start(level);
      localparam int NEXT = node_start(level + 1);

      logic [WIDTH-1:0] result [OUTPUTS];

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = node[FIRST+3*group];
        assign b = node[FIRST+3*group+1];
        assign c = node[FIRST+3*group+2];
        assign result[2*group] = a ^ b ^ c;
        assign result[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar rest = 3 * GROUPS; rest < INPUTS; rest++) begin : g_rest
        assign result[rest-GROUPS] = node[FIRST+rest];
      end

      if (level + 1 == FIRST_LEVELS || level + 1 == LEVELS) begin : g_held
        localparam int STAGE = level + 1 == LEVELS ? 1 : 0;

        for (genvar index = 0; index < OUTPUTS; index++) begin : g_row
          localparam logic [WIDTH-1:0] KEPT = held_mask(level + 1, index);

          for (genvar position = 0; position < WIDTH; position++) begin : g_bit
            if (KEPT[position]) begin : g_flop
              logic held;

              always_ff @(posedge tree_clk[STAGE])
                held <= result[index][position];

              assign node[NEXT+index][position] = held;
            end
            else begin : g_clear
              assign node[NEXT+index][position] = 1'b0;
            end
          end
        end

        if (STAGE == 0) begin : g_offset
          assign node[NEXT+OUTPUTS] = OFFSET;
        end
      end
      else begin : g_through
        for (genvar index = 0; index < OUTPUTS; index++) begin : g_row
          assign node[NEXT+index] = result[index];
        end
      end
    end

    // add, round and saturate
    assign total = node[NODES-2] + node[NODES-1];
    assign rounded = total[WIDTH-1:7];

    always_comb begin
      if (rounded > 1023)
        limited = 11'sd1023;
      else if (rounded < -1023)
        limited = -11'sd1023;
      else
        limited = rounded[10:0];
    end

    always_ff @(posedge final_clk)
      saturated <= limited;

    assign residual[11*phase +: 11] = saturated;
  end

endmodule
