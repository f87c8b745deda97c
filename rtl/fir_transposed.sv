module fir_transposed #(
  parameter int EQ_TAPS = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            cnt,
  input  logic [7:0]            t_in,
  input  logic [10*EQ_TAPS-1:0] coef_in,
  input  logic                  coef_load,
  output logic [7:0]            z_out
);

  localparam int SW = 18 + $clog2(EQ_TAPS);

  logic signed [9:0]    coef    [EQ_TAPS];
  logic signed [17:0]   product [EQ_TAPS];
  logic signed [SW-1:0] partial [1:EQ_TAPS-1];
  logic signed [SW-1:0] sum;
  logic signed [SW-9:0] scaled;

  // active coefficients
  // coef_in and coef_load come from clk_q registers, so they are taken only
  // on the clk_1x edge after a clk_q edge, when cnt is 0.
  always_ff @(posedge clk) begin
    for (int i = 0; i < EQ_TAPS; i++) begin
      if (!rst_n) begin
        coef[i] <= '0;
      end else if (coef_load && cnt == 2'd0) begin
        coef[i] <= coef_in[10*i +: 10];
      end
    end
  end

  // tap products
  always_ff @(posedge clk) begin
    for (int i = 0; i < EQ_TAPS; i++) begin
      product[i] <= coef[i] * $signed(t_in);
    end
  end

  // transposed sum chain
  always_ff @(posedge clk) begin
    partial[EQ_TAPS-1] <= SW'(product[EQ_TAPS-1]);
    for (int i = 1; i < EQ_TAPS - 1; i++) begin
      partial[i] <= SW'(product[i]) + partial[i+1];
    end
  end

  // last tap, scale and saturate
  assign sum = SW'(product[0]) + partial[1];
  assign scaled = (SW-8)'(sum >>> 8);

  always_ff @(posedge clk) begin
    if (scaled > (SW-8)'(127)) begin
      z_out <= 8'h7f;
    end else if (scaled < -(SW-8)'(128)) begin
      z_out <= 8'h80;
    end else begin
      z_out <= scaled[7:0];
    end
  end

endmodule
