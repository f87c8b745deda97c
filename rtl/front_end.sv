module front_end #(
  parameter int EQ_TAPS = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            cnt,
  input  logic [7:0]            adc_data,
  input  logic [7:0]            cfg_offset,
  input  logic [7:0]            cfg_gain,
  input  logic [10*EQ_TAPS-1:0] coef_in,
  input  logic                  coef_load,
  output logic [7:0]            t_out,
  output logic [7:0]            z_out,
  output logic                  out_valid
);

  // edges from a sample's capture to its z_out, plus the taps to refill
  localparam int FILL = EQ_TAPS + 2;
  localparam int FW = $clog2(FILL + 1);

  logic [7:0]    t_trim;
  logic [7:0]    t_delay;
  logic [FW-1:0] fill;

  trim u_trim (
    .clk        (clk),
    .adc_data   (adc_data),
    .cfg_offset (cfg_offset),
    .cfg_gain   (cfg_gain),
    .t_out      (t_trim)
  );

  fir_transposed #(.EQ_TAPS(EQ_TAPS)) u_fir (
    .clk       (clk),
    .rst_n     (rst_n),
    .cnt       (cnt),
    .t_in      (t_trim),
    .coef_in   (coef_in),
    .coef_load (coef_load),
    .z_out     (z_out)
  );

  // t aligned with z
  always_ff @(posedge clk) begin
    t_delay <= t_trim;
    t_out <= t_delay;
  end

  // valid once every tap holds a sample taken after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      out_valid <= 1'b0;
    end else begin
      if (fill != FW'(FILL)) begin
        fill <= fill + 1'b1;
      end
      out_valid <= (fill == FW'(FILL));
    end
  end

endmodule
