module coef_engine #(
  parameter int EQ_TAPS = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0]            cfg_mu,
  input  logic [3:0]            cfg_leak,
  input  logic                  cfg_lms_en,
  input  logic                  cfg_leak_en,
  input  logic [10*EQ_TAPS-1:0] cfg_coef_init,
  input  logic [5:0]            pair_u,
  input  logic [15:0]           pair_y,
  input  logic [31:0]           pair_t,
  input  logic [5:0]            pair_r,
  input  logic [1:0]            pair_valid,
  input  logic [639:0]          levels,
  output logic [10*EQ_TAPS-1:0] coef_out,
  output logic                  coef_load
);

  localparam int MAIN_TAP = EQ_TAPS / 2;
  localparam int SAMPLE_LEN = EQ_TAPS + 7;
  localparam int SYMBOL_LEN = (EQ_TAPS + 6) / 2 + 1;
  localparam int START_EDGE = 198;

  // pair capture
  logic [2:0] in_u_old;
  logic [2:0] in_u_new;
  logic [7:0] in_y_old;
  logic [2:0] in_r_old;
  logic [2:0] prev_u;

  // sample signs and symbol valids, newest at bit 0
  logic [SAMPLE_LEN-1:0] sample_neg;
  logic [SYMBOL_LEN-1:0] symbol_ok;

  // held update symbol
  logic [2:0] upd_u;
  logic [2:0] upd_prev;
  logic [2:0] upd_r;
  logic [7:0] upd_y;
  logic       phase;

  // error step and tap signs
  logic [9:0]          level_sel;
  logic signed [10:0]  err4;
  logic signed [18:0]  err_scaled;
  logic signed [18:0]  step;
  logic [EQ_TAPS-1:0]  tap_sel;
  logic [EQ_TAPS-1:0]  tap_neg;
  logic                go;
  logic [7:0]          start_count;
  logic                started;

  logic [10*EQ_TAPS-1:0] tap_coef;

  always_ff @(posedge clk) begin
    in_u_old   <= pair_u[2:0];
    in_u_new   <= pair_u[5:3];
    in_y_old   <= pair_y[7:0];
    in_r_old   <= pair_r[2:0];
    prev_u     <= in_u_new;
    sample_neg <= {sample_neg[SAMPLE_LEN-5:0], pair_t[7], pair_t[15], pair_t[23], pair_t[31]};
    upd_u      <= in_u_old;
    upd_prev   <= prev_u;
    upd_r      <= in_r_old;
    upd_y      <= in_y_old;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_ok <= '0;
      phase     <= 1'b0;
    end else begin
      symbol_ok <= {symbol_ok[SYMBOL_LEN-3:0], pair_valid[0], pair_valid[1]};
      phase     <= !phase;
    end
  end

  // error of the update symbol
  assign level_sel  = levels[10*{upd_prev, upd_u} +: 10];
  assign err4       = signed'({upd_y[7], upd_y, 2'b00}) - signed'({level_sel[9], level_sel});
  assign err_scaled = signed'({err4, 8'd0}) >>> cfg_mu;

  // t[2k] sits at bit 7, so x_i is bit 7 - r + i
  always_comb begin
    for (int i = 0; i < EQ_TAPS; i++) begin
      case (upd_r)
        3'd0:    tap_sel[i] = sample_neg[i + 7];
        3'd1:    tap_sel[i] = sample_neg[i + 6];
        3'd2:    tap_sel[i] = sample_neg[i + 5];
        3'd3:    tap_sel[i] = sample_neg[i + 4];
        default: tap_sel[i] = sample_neg[i + 3];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    step    <= err_scaled;
    tap_neg <= tap_sel;
  end

  // first update on the pair of edge START_EDGE, whose window is checked two edges after it arrives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_count <= '0;
    end else if (!started) begin
      start_count <= start_count + 8'd1;
    end
  end

  assign started = start_count == 8'(START_EDGE + 1);

  // every sample in the window must be valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      go <= 1'b0;
    end else begin
      go <= phase && started && (&symbol_ok[SYMBOL_LEN-1:1]);
    end
  end

  // accumulators; the main tap and the tap one symbol later are held
  for (genvar i = 0; i < EQ_TAPS; i++) begin : g_tap
    if (i == MAIN_TAP || i == MAIN_TAP + 2) begin : g_held
      assign tap_coef[10*i +: 10] = cfg_coef_init[10*i +: 10];
    end else begin : g_adapt
      coef_tap u_tap (
        .clk        (clk),
        .rst_n      (rst_n),
        .lms_en     (cfg_lms_en),
        .leak_en    (cfg_leak_en),
        .leak       (cfg_leak),
        .init       (cfg_coef_init[10*i +: 10]),
        .go         (go),
        .sample_neg (tap_neg[i]),
        .step       (step),
        .coef       (tap_coef[10*i +: 10])
      );
    end
  end

  // output register, loaded every second cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_load <= 1'b0;
    end else begin
      coef_load <= phase;
    end
  end

  always_ff @(posedge clk) begin
    if (phase) begin
      coef_out <= tap_coef;
    end
  end

endmodule
