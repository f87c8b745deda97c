module phase_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               phase_a,
  input  logic signed [7:0]  y_cur,
  input  logic signed [7:0]  y_prev,
  input  logic signed [12:0] q_cur,
  input  logic signed [12:0] q_prev,
  input  logic               in_valid,
  output logic signed [20:0] e,
  output logic               out_valid
);

  logic signed [20:0] cross_new;
  logic signed [20:0] cross_old;

  // phase error products
  always_ff @(posedge clk) begin
    if (phase_a) begin
      cross_new <= y_cur * q_prev;
      cross_old <= y_prev * q_cur;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (phase_a) begin
      out_valid <= in_valid;
    end
  end

  assign e = cross_new - cross_old;

endmodule
