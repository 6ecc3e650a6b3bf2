// Equality of two 42-bit sequence blocks, one of them from an ack port, as a tree of fixed depth
// Synthesis maps logic from the ack ports as if they arrived at the clock edge, and with that slack it
// stretches a wide compare into a chain ordered by the arrival of the other side. So every level of
// the tree is kept: compares of three bits, then ANDs of at most three kept results.
module rlu_block_match (
  input  wire [41:0] seq,
  input  wire [41:0] point,
  output wire        equal
);

  (* keep *) wire [13:0] triple_equal;
  (* keep *) wire [4:0]  nine_equal;
  (* keep *) wire [1:0]  half_equal;

  genvar group;
  generate
    for (group = 0; group < 14; group = group + 1) begin : g_triple
      assign triple_equal[group] = seq[3*group +: 3] == point[3*group +: 3];
    end
    for (group = 0; group < 4; group = group + 1) begin : g_nine
      assign nine_equal[group] = &triple_equal[3*group +: 3];
    end
  endgenerate

  assign nine_equal[4] = &triple_equal[13:12];
  assign half_equal[0] = &nine_equal[2:0];
  assign half_equal[1] = &nine_equal[4:3];
  assign equal = &half_equal;

endmodule
