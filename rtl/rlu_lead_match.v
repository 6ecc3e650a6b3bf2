// Whether seq lies 1 to 1023 above point in 11 bits, as a tree of fixed depth
// When bit 10 of both is equal, seq lies above if its low 10 bits are greater, and otherwise if they
// are less. Both magnitude compares are built from kept compares of three bits and bit 9. The high
// half [9:6] settles the result unless it is equal, and the low half [5:0] joins last, so that a late
// position in point passes only a 6-bit compare and one gate. The levels are kept for the reason
// given in rlu_block_match.
module rlu_lead_match (
  input  wire [10:0] seq,
  input  wire [10:0] point,
  output wire        above
);

  // bits [2:0], [5:3], [8:6] and 9
  (* keep *) wire [3:0] group_less;
  (* keep *) wire [3:0] group_greater;

  assign group_less[0] = seq[2:0] < point[2:0];
  assign group_greater[0] = seq[2:0] > point[2:0];
  assign group_less[1] = seq[5:3] < point[5:3];
  assign group_greater[1] = seq[5:3] > point[5:3];
  assign group_less[2] = seq[8:6] < point[8:6];
  assign group_greater[2] = seq[8:6] > point[8:6];
  assign group_less[3] = ~seq[9] & point[9];
  assign group_greater[3] = seq[9] & ~point[9];

  // halves
  wire low_upper_same = ~group_less[1] & ~group_greater[1];
  wire high_upper_same = ~group_less[3] & ~group_greater[3];
  (* keep *) wire low_less = group_less[1] | (low_upper_same & group_less[0]);
  (* keep *) wire low_greater = group_greater[1] | (low_upper_same & group_greater[0]);
  wire high_less = group_less[3] | (high_upper_same & group_less[2]);
  wire high_greater = group_greater[3] | (high_upper_same & group_greater[2]);
  wire high_same = ~high_less & ~high_greater;

  // bit 10 picks the less or the greater compare
  wire crossed = seq[10] ^ point[10];
  (* keep *) wire high_above = crossed ? high_less : high_greater;
  (* keep *) wire low_less_picked = high_same & crossed;
  (* keep *) wire low_greater_picked = high_same & ~crossed;

  assign above = high_above | (low_less_picked & low_less) | (low_greater_picked & low_greater);

endmodule
