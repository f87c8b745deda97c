module detector (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         q_next,
  input  logic [7:0]   sym_y,
  input  logic         sym_valid,
  input  logic [639:0] levels,
  output logic [2:0]   dec_sym,
  output logic [4:0]   dec_rel,
  output logic         dec_valid
);

  logic         q_edge;
  logic [639:0] level_copy;
  logic         level_ok;
  logic [7:0]   cap_y;
  logic         cap_live;
  logic         cap_valid;
  logic [511:0] bm;
  logic         bm_live;
  logic         bm_valid;
  logic [23:0]  acs_dec;
  logic [2:0]   acs_best;
  logic [7:0]   acs_margin;
  logic         acs_valid;
  logic [3:0]   ram_ren;
  logic [4:0]   ram_raddr;
  logic [3:0]   ram_wen;
  logic [4:0]   ram_waddr;
  logic [45:0]  ram_wdata;
  logic [45:0]  ram_rdata [4];
  logic [39:0]  ram_spare_unused;
  logic [2:0]   trace_sym;
  logic [4:0]   trace_rel;
  logic         trace_valid;

  // symbol capture
  always_ff @(posedge clk) begin
    cap_y <= sym_y;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_live <= 1'b0;
      cap_valid <= 1'b0;
    end else begin
      cap_live <= 1'b1;
      cap_valid <= sym_valid;
    end
  end

  // level copy, loaded between clk_q edges
  always_ff @(posedge clk) begin
    if (!rst_n)
      q_edge <= 1'b0;
    else
      q_edge <= q_next;
  end

  always_ff @(posedge clk) begin
    if (q_edge)
      level_copy <= levels;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      level_ok <= 1'b0;
    else if (q_edge)
      level_ok <= 1'b1;
  end

  // branch metrics
  branch_metrics u_bm (
    .clk    (clk),
    .y      (cap_y),
    .levels (level_copy),
    .bm     (bm)
  );

  // a symbol whose metrics used no level copy since reset starts no path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bm_live <= 1'b0;
      bm_valid <= 1'b0;
    end else begin
      bm_live <= cap_live & level_ok;
      bm_valid <= cap_valid & level_ok;
    end
  end

  // add compare select
  acs_unit u_acs (
    .clk    (clk),
    .rst_n  (rst_n),
    .live   (bm_live),
    .bm     (bm),
    .dec    (acs_dec),
    .best   (acs_best),
    .margin (acs_margin)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      acs_valid <= 1'b0;
    else
      acs_valid <= bm_valid;
  end

  // survivor memory and traceback
  traceback u_traceback (
    .clk       (clk),
    .rst_n     (rst_n),
    .step_word ({acs_valid, acs_margin, acs_best, acs_dec}),
    .ram_ren   (ram_ren),
    .ram_raddr (ram_raddr),
    .ram_wen   (ram_wen),
    .ram_waddr (ram_waddr),
    .ram_wdata (ram_wdata),
    .ram_rdata ({ram_rdata[3][35:0], ram_rdata[2][35:0], ram_rdata[1][35:0], ram_rdata[0][35:0]}),
    .out_sym   (trace_sym),
    .out_rel   (trace_rel),
    .out_valid (trace_valid)
  );

  ram_32x46 u_surv_ram0 (
    .clk     (clk),
    .test_en (scan_en),
    .ren     (ram_ren[0]),
    .raddr   (ram_raddr),
    .rdata   (ram_rdata[0]),
    .wen     (ram_wen[0]),
    .waddr   (ram_waddr),
    .wdata   (ram_wdata),
    .wmask   ({46{1'b1}})
  );

  ram_32x46 u_surv_ram1 (
    .clk     (clk),
    .test_en (scan_en),
    .ren     (ram_ren[1]),
    .raddr   (ram_raddr),
    .rdata   (ram_rdata[1]),
    .wen     (ram_wen[1]),
    .waddr   (ram_waddr),
    .wdata   (ram_wdata),
    .wmask   ({46{1'b1}})
  );

  ram_32x46 u_surv_ram2 (
    .clk     (clk),
    .test_en (scan_en),
    .ren     (ram_ren[2]),
    .raddr   (ram_raddr),
    .rdata   (ram_rdata[2]),
    .wen     (ram_wen[2]),
    .waddr   (ram_waddr),
    .wdata   (ram_wdata),
    .wmask   ({46{1'b1}})
  );

  ram_32x46 u_surv_ram3 (
    .clk     (clk),
    .test_en (scan_en),
    .ren     (ram_ren[3]),
    .raddr   (ram_raddr),
    .rdata   (ram_rdata[3]),
    .wen     (ram_wen[3]),
    .waddr   (ram_waddr),
    .wdata   (ram_wdata),
    .wmask   ({46{1'b1}})
  );

  // spare word bits are written as zero and never read
  assign ram_spare_unused = {ram_rdata[3][45:36], ram_rdata[2][45:36], ram_rdata[1][45:36], ram_rdata[0][45:36]};

  // symbol order
  reversal_buffer u_reverse (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_sym    (trace_sym),
    .in_rel    (trace_rel),
    .in_valid  (trace_valid),
    .out_sym   (dec_sym),
    .out_rel   (dec_rel),
    .out_valid (dec_valid)
  );

endmodule
