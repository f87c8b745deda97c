module branch_metrics (
  input  logic         clk,
  input  logic [7:0]   y,
  input  logic [639:0] levels,
  output logic [511:0] bm
);

  logic signed [10:0] y4;

  assign y4 = {y[7], y, 2'b00};

  for (genvar l = 0; l < 64; l++) begin : g_branch
    logic signed [10:0] level;
    logic signed [10:0] diff;
    logic signed [10:0] diff_neg;
    logic [10:0]        mag;
    logic               saturate;
    logic [11:0]        square;

    assign level = {levels[10*l+9], levels[10*l +: 10]};
    assign diff = y4 - level;
    assign diff_neg = level - y4;
    assign mag = diff[10] ? diff_neg : diff;

    // |dq| >= 64 already saturates, so the squarer is only 6 bits
    assign saturate = |mag[10:6];
    assign square = mag[5:0] * mag[5:0];

    always_ff @(posedge clk) begin
      bm[8*l +: 8] <= saturate ? 8'hff : 8'(square >> 4);
    end
  end

endmodule
