module trim (
  input  logic       clk,
  input  logic [7:0] adc_data,
  input  logic [7:0] cfg_offset,
  input  logic [7:0] cfg_gain,
  output logic [7:0] t_out
);

  logic signed [7:0]  adc_q;
  logic        [7:0]  gain;
  logic signed [16:0] offset_gain;
  logic signed [16:0] product;
  logic signed [10:0] scaled;

  // adc port register
  always_ff @(posedge clk) begin
    adc_q <= adc_data;
  end

  // (x - offset) * gain is taken as x * gain - offset * gain, which keeps the
  // subtraction out of the sample path. The gain is registered beside
  // offset * gain so that both halves follow a TRIM write on the same edge.
  always_ff @(posedge clk) begin
    gain        <= cfg_gain;
    offset_gain <= $signed(cfg_offset) * $signed({1'b0, cfg_gain});
  end

  assign product = adc_q * $signed({1'b0, gain}) - offset_gain;
  assign scaled = 11'(product >>> 6);

  always_ff @(posedge clk) begin
    if (scaled > 11'sd127) begin
      t_out <= 8'h7f;
    end else if (scaled < -11'sd128) begin
      t_out <= 8'h80;
    end else begin
      t_out <= scaled[7:0];
    end
  end

endmodule
