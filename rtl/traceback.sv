module traceback (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [35:0]  step_word,
  output logic [3:0]   ram_ren,
  output logic [4:0]   ram_raddr,
  output logic [3:0]   ram_wen,
  output logic [4:0]   ram_waddr,
  output logic [45:0]  ram_wdata,
  input  logic [143:0] ram_rdata,
  output logic [2:0]   out_sym,
  output logic [4:0]   out_rel,
  output logic         out_valid
);

  logic [4:0]  word;
  logic [1:0]  bank;
  logic [1:0]  fill;
  logic [1:0]  read_bank;
  logic        read_first;
  logic        read_ok;
  logic [3:0]  read_en;
  logic [1:0]  use_bank;
  logic        use_first;
  logic        use_ok;
  logic [35:0] read_word [4];
  logic [35:0] merge_word;
  logic [35:0] decode_word;
  logic [2:0]  merge_state;
  logic [2:0]  decode_state;
  logic [2:0]  merge_from;
  logic [2:0]  decode_from;
  logic [7:0]  decode_margin;
  logic [5:0]  decode_quarter;

  // write pointer, one bank of 32 symbols per RAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= '0;
      bank <= '0;
      fill <= '0;
    end else begin
      word <= word + 5'd1;
      if (word == 5'd31) begin
        bank <= bank + 2'd1;
        if (fill != 2'd3)
          fill <= fill + 2'd1;
      end
    end
  end

  assign ram_waddr = word;
  assign ram_wdata = {10'b0, step_word};

  // merge reads bank - 1 and decode reads bank - 3, both from word 31 down
  assign ram_raddr = ~word;

  for (genvar r = 0; r < 4; r++) begin : g_ram
    assign ram_wen[r] = rst_n & (bank == 2'(r));
    assign ram_ren[r] = rst_n & ((bank == 2'(r + 1)) | (bank == 2'(r + 3)));
  end

  // read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank <= '0;
      read_first <= 1'b0;
      read_ok <= 1'b0;
      read_en <= '0;
    end else begin
      read_bank <= bank;
      read_first <= (word == 5'd0);
      read_ok <= (fill == 2'd3);
      read_en <= ram_ren;
    end
  end

  // read data register
  for (genvar r = 0; r < 4; r++) begin : g_capture
    always_ff @(posedge clk) begin
      if (read_en[r])
        read_word[r] <= ram_rdata[36*r +: 36];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      use_bank <= '0;
      use_first <= 1'b0;
      use_ok <= 1'b0;
    end else begin
      use_bank <= read_bank;
      use_first <= read_first;
      use_ok <= read_ok;
    end
  end

  assign merge_word = read_word[use_bank - 2'd1];
  assign decode_word = read_word[use_bank + 2'd1];

  // merge pointer, starts from the best state of word 31
  assign merge_from = use_first ? merge_word[26:24] : merge_state;

  always_ff @(posedge clk) begin
    merge_state <= merge_word[3*merge_from +: 3];
  end

  // decode pointer, starts from the state that the last merge found
  assign decode_from = use_first ? merge_state : decode_state;

  always_ff @(posedge clk) begin
    decode_state <= decode_word[3*decode_from +: 3];
  end

  assign decode_margin = decode_word[34:27];
  assign out_sym = decode_from;
  assign decode_quarter = 6'(decode_margin >> 2);
  assign out_rel = (decode_quarter > 6'd31) ? 5'd31 : decode_quarter[4:0];
  assign out_valid = decode_word[35] & use_ok;

endmodule
