module reversal_buffer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] in_sym,
  input  logic [4:0] in_rel,
  input  logic       in_valid,
  output logic [2:0] out_sym,
  output logic [4:0] out_rel,
  output logic       out_valid
);

  logic [4:0]  step;
  logic        down;
  logic [4:0]  addr;
  logic [7:0]  entry [32];
  logic [31:0] entry_valid;

  // the decode output trails the survivor write pointer by two cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 5'd30;
      down <= 1'b0;
    end else begin
      step <= step + 5'd1;
      if (step == 5'd31)
        down <= ~down;
    end
  end

  // each bank is read out in the order that the previous bank was written
  assign addr = down ? ~step : step;

  always_ff @(posedge clk) begin
    entry[addr] <= {in_rel, in_sym};
    out_sym <= entry[addr][2:0];
    out_rel <= entry[addr][7:3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      out_valid <= 1'b0;
    end else begin
      entry_valid[addr] <= in_valid;
      out_valid <= entry_valid[addr];
    end
  end

endmodule
