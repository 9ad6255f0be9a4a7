module ksr_lane (
  input  logic [9:0]  pixel,
  // radix-4 booth digits of the weight, {two, one, negative} from the lowest
  input  logic [11:0] digits,
  // sum + carry = pixel * weight + 174080 - 64 * weight[7], at most 304001
  output logic [17:0] sum,
  output logic [16:0] carry
);

  logic [3:0]  negative;
  logic [11:0] partial [4];
  logic [18:0] row [4];
  logic [18:0] first_sum;
  logic [18:0] first_carry;
  logic [18:0] second_sum;
  logic [18:0] second_carry;

  // booth rows
  for (genvar digit = 0; digit < 4; digit++) begin : g_digit
    logic        one;
    logic        two;
    logic [10:0] magnitude;

    assign negative[digit] = digits[3*digit];
    assign one = digits[3*digit+1];
    assign two = digits[3*digit+2];
    assign magnitude = ({1'b0, pixel} & {11{one}}) | ({pixel, 1'b0} & {11{two}});

    // The sign bit is inverted so that every row stays positive, which adds
    // 2^11 per row. The array takes the sum of these offsets back.
    assign partial[digit] = {~negative[digit], magnitude ^ {11{negative[digit]}}};
  end

  // The +1 of each negated row sits in a free column of the next row. The top
  // row has no such column, so the array adds 64 for each negative weight.
  assign row[0] = 19'(partial[0]);
  assign row[1] = 19'({partial[1], 1'b0, negative[0]});
  assign row[2] = 19'({partial[2], 1'b0, negative[1], 2'b00});
  assign row[3] = 19'({partial[3], 1'b0, negative[2], 4'b0000});

  // four rows to two
  assign first_sum = row[0] ^ row[1] ^ row[2];
  assign first_carry = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
  assign second_sum = first_sum ^ first_carry ^ row[3];
  assign second_carry = ((first_sum & first_carry) | (first_sum & row[3]) | (first_carry & row[3])) << 1;

  // Over all operands the sum row stays below 2^18 and the carry row below
  // 2^17, so their upper bits are left off.
  assign sum = second_sum[17:0];
  assign carry = second_carry[16:0];

endmodule
