module acs_node (
  input  logic [9:0] min_a,
  input  logic [9:0] second_a,
  input  logic [2:0] index_a,
  input  logic [9:0] min_b,
  input  logic [9:0] second_b,
  input  logic [2:0] index_b,
  output logic [9:0] min_out,
  output logic [9:0] second_out,
  output logic [2:0] index_out
);

  logic       take_b;
  logic       second_b_lower;
  logic       second_a_lower;
  logic [9:0] second_if_b;
  logic [9:0] second_if_a;

  // modulo 1024 compare, ties keep side a (lower state index)
  assign take_b = 10'(min_b - min_a) >= 10'd512;

  assign second_b_lower = 10'(second_b - min_a) >= 10'd512;
  assign second_a_lower = 10'(second_a - min_b) >= 10'd512;
  assign second_if_b = second_b_lower ? second_b : min_a;
  assign second_if_a = second_a_lower ? second_a : min_b;

  assign min_out = take_b ? min_b : min_a;
  assign index_out = take_b ? index_b : index_a;
  assign second_out = take_b ? second_if_b : second_if_a;

endmodule
