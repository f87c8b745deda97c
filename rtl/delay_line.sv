module delay_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        q_next,
  input  logic [7:0]  sym_y,
  input  logic [7:0]  sym_t0,
  input  logic [7:0]  sym_t1,
  input  logic [2:0]  sym_r,
  input  logic        sym_valid,
  input  logic [2:0]  dec_sym,
  input  logic [4:0]  dec_rel,
  input  logic        dec_valid,
  output logic [5:0]  pair_u,
  output logic [9:0]  pair_rel,
  output logic [15:0] pair_y,
  output logic [31:0] pair_t,
  output logic [5:0]  pair_r,
  output logic [1:0]  pair_valid
);

  localparam int DET_LATENCY = 133;

  logic        q_edge;
  logic [7:0]  cap_y;
  logic [7:0]  cap_t0;
  logic [7:0]  cap_t1;
  logic [2:0]  cap_r;
  logic        cap_valid;
  logic [3:0]  count;
  logic [31:0] record;
  logic [6:0]  write_pair;
  logic        read_now;
  logic        read_next;
  logic [5:0]  read_addr;
  logic [63:0] write_mask;
  logic [63:0] ram_rdata [2];
  logic [63:0] read_word [2];
  logic [63:0] pick;
  logic [2:0]  hold_sym;
  logic [4:0]  hold_rel;
  logic        hold_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      q_edge <= 1'b0;
    else
      q_edge <= q_next;
  end

  // record capture
  always_ff @(posedge clk) begin
    cap_y <= sym_y;
    cap_t0 <= sym_t0;
    cap_t1 <= sym_t1;
    cap_r <= sym_r;
    cap_valid <= sym_valid;
  end

  // symbol count, kept beside each record for the alignment check only
  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= '0;
    else
      count <= count + 4'd1;
  end

  assign record = {cap_valid, count, cap_r, cap_t1, cap_t0, cap_y};

  // a symbol captured on a clk_q edge is the older one of its pair
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_pair <= '0;
    else if (!q_edge)
      write_pair <= write_pair + 7'd1;
  end

  // both words of two pairs are read 66 pairs behind the write
  assign read_now = rst_n & q_edge & ~write_pair[0];
  assign read_addr = write_pair[6:1] - 6'd33;

  assign write_mask = q_edge ? {32'h0, 32'hffffffff} : {32'hffffffff, 32'h0};

  ram_64x64 u_dly_ram0 (
    .clk     (clk),
    .test_en (scan_en),
    .ren     (read_now),
    .raddr   (read_addr),
    .rdata   (ram_rdata[0]),
    .wen     (rst_n & ~write_pair[0]),
    .waddr   (write_pair[6:1]),
    .wdata   ({record, record}),
    .wmask   (write_mask)
  );

  ram_64x64 u_dly_ram1 (
    .clk     (clk),
    .test_en (scan_en),
    .ren     (read_now),
    .raddr   (read_addr),
    .rdata   (ram_rdata[1]),
    .wen     (rst_n & write_pair[0]),
    .waddr   (write_pair[6:1]),
    .wdata   ({record, record}),
    .wmask   (write_mask)
  );

  // read data register
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_next <= 1'b0;
    else
      read_next <= read_now;
  end

  always_ff @(posedge clk) begin
    if (read_next) begin
      read_word[0] <= ram_rdata[0];
      read_word[1] <= ram_rdata[1];
    end
  end

  assign pick = write_pair[0] ? read_word[0] : read_word[1];

  // older decision of the pair
  always_ff @(posedge clk) begin
    hold_sym <= dec_sym;
    hold_rel <= dec_rel;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_valid <= 1'b0;
    else
      hold_valid <= dec_valid;
  end

  // pairs load between clk_q edges and hold across them
  always_ff @(posedge clk) begin
    if (q_edge) begin
      pair_u <= {dec_sym, hold_sym};
      pair_rel <= {dec_rel, hold_rel};
      pair_y <= {pick[39:32], pick[7:0]};
      pair_t <= {pick[55:48], pick[47:40], pick[23:16], pick[15:8]};
      pair_r <= {pick[58:56], pick[26:24]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pair_valid <= '0;
    else if (q_edge)
      pair_valid <= {dec_valid, hold_valid};
  end

  // each record must belong to the decision beside it
  always_ff @(posedge clk) begin
    if (rst_n && q_edge && dec_valid) begin
      newer_aligned: assert (pick[63] && pick[62:59] == 4'(count - 4'(DET_LATENCY)));
    end
    if (rst_n && q_edge && hold_valid) begin
      older_aligned: assert (pick[31] && pick[30:27] == 4'(count - 4'(DET_LATENCY + 1)));
    end
  end

endmodule
