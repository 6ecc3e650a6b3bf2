// Terms of the log end shared by the ack lanes, registered from the next values of L and the base
module rlu_log_end_terms (
  input  wire        clk,
  input  wire [9:0]  log_end_next,
  input  wire [9:0]  base_next,
  output reg  [63:0] below_end,
  output reg  [9:0]  log_end_offset
);

  always @(posedge clk) begin
    below_end <= ~({64{1'b1}} << log_end_next[5:0]);
    log_end_offset <= log_end_next - base_next;
  end

endmodule
