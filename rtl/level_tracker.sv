module level_tracker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   cfg_h0,
  input  logic [7:0]   cfg_h1,
  input  logic         cfg_track_en,
  input  logic [5:0]   pair_u,
  input  logic [15:0]  pair_y,
  input  logic [1:0]   pair_valid,
  output logic [639:0] levels,
  output logic         fill_busy,
  output logic         started
);

  localparam int TRACK_LAG = 37;
  localparam int START_EDGE = 198;

  // queue entry: {word, byte, y}
  localparam int ENTRY_W = 18;

  // pair capture
  logic [2:0] in_u_old;
  logic [2:0] in_u_new;
  logic [7:0] in_y_old;
  logic [7:0] in_y_new;
  logic [1:0] in_valid;
  logic       in_track;
  logic [2:0] prev_u;
  logic       prev_ok;

  // fill and start
  logic [7:0]  start_count;
  logic [6:0]  fill_addr;
  logic [5:0]  fill_level;
  logic signed [4:0]  amp_new;
  logic signed [4:0]  amp_old;
  logic signed [13:0] part_new;
  logic signed [13:0] part_old;
  logic signed [13:0] nominal_sum;
  logic [7:0]  nominal;

  // slot pointers
  logic [4:0] slot_ptr [64];
  logic [5:0] level_old;
  logic [5:0] level_new;
  logic       same_level;
  logic       take_old;
  logic       take_new;
  logic [4:0] slot_old;
  logic [4:0] slot_new;
  logic [ENTRY_W-1:0] entry_old;
  logic [ENTRY_W-1:0] entry_new;

  // RAM of each tracked symbol, by arrival: {take_new, ram_new, take_old, ram_old}
  logic [3:0] arrival_ram [TRACK_LAG-1];

  // per RAM access path
  logic [1:0]         old_here;
  logic [1:0]         new_here;
  logic [1:0]         serve_valid;
  logic [ENTRY_W-1:0] serve_entry [2];
  logic [63:0]        serve_mask [2];
  logic [63:0]        rdata [2];
  logic [1:0]         look_valid;
  logic [ENTRY_W-1:0] look_entry [2];
  logic [1:0]         word_valid;
  logic [ENTRY_W-1:0] word_entry [2];
  logic [63:0]        word_q [2];
  logic [7:0]         evicted [2];
  logic [8:0]         delta [2];
  logic [1:0]         pop_count [2];
  logic [14:0]        head_delta [2];
  logic [14:0]        next_delta [2];

  // sums
  logic [3:0]  apply_ram;
  logic [14:0] apply_old;
  logic [14:0] apply_new;
  logic        apply_valid_old;
  logic        apply_valid_new;
  logic [5:0]  apply_level_old;
  logic [5:0]  apply_level_new;
  logic [9:0]  apply_delta_old;
  logic [9:0]  apply_delta_new;
  logic [9:0]  apply_delta_first;
  logic [12:0] sum_old;
  logic [12:0] sum_new;
  logic [12:0] level_sum [64];

  always_ff @(posedge clk) begin
    in_u_old <= pair_u[2:0];
    in_u_new <= pair_u[5:3];
    in_y_old <= pair_y[7:0];
    in_y_new <= pair_y[15:8];
    prev_u   <= in_u_new;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 2'b00;
      in_track <= 1'b0;
      prev_ok  <= 1'b0;
    end else begin
      in_valid <= pair_valid;
      in_track <= cfg_track_en && started;
      prev_ok  <= in_valid[1];
    end
  end

  // fill on edges 1 to 128, tracking from the pair of edge START_EDGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_count <= '0;
    end else if (!started) begin
      start_count <= start_count + 8'd1;
    end
  end

  assign started   = start_count == 8'(START_EDGE - 1);
  assign fill_busy = !start_count[7];
  assign fill_addr = start_count[6:0];

  assign fill_level  = fill_addr[6:1];
  assign amp_new     = signed'({2'b00, fill_level[2:0]}) * 5'sd2 - 5'sd7;
  assign amp_old     = signed'({2'b00, fill_level[5:3]}) * 5'sd2 - 5'sd7;
  assign part_new    = signed'({1'b0, cfg_h0}) * amp_new;
  assign part_old    = signed'({1'b0, cfg_h1}) * amp_old;
  assign nominal_sum = part_new + part_old;

  always_comb begin
    if (nominal_sum > 14'sd127) begin
      nominal = 8'h7f;
    end else if (nominal_sum < -14'sd128) begin
      nominal = 8'h80;
    end else begin
      nominal = nominal_sum[7:0];
    end
  end

  // branches and slots
  assign level_old  = {prev_u, in_u_old};
  assign level_new  = {in_u_old, in_u_new};
  assign same_level = level_old == level_new;
  assign take_old   = in_track && in_valid[0] && prev_ok;
  assign take_new   = in_track && in_valid[0] && in_valid[1];
  assign slot_old   = slot_ptr[level_old];
  assign slot_new   = slot_ptr[level_new] + {4'd0, same_level && take_old};

  assign entry_old = {level_old, slot_old[4], slot_old[3:1], in_y_old};
  assign entry_new = {level_new, slot_new[4], slot_new[3:1], in_y_new};

  always_ff @(posedge clk) begin
    for (int l = 0; l < 64; l++) begin
      if (!rst_n) begin
        slot_ptr[l] <= '0;
      end else begin
        slot_ptr[l] <= slot_ptr[l]
                     + {4'd0, take_old && level_old == 6'(l)}
                     + {4'd0, take_new && level_new == 6'(l)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < TRACK_LAG - 1; n++) begin
        arrival_ram[n] <= 4'd0;
      end
    end else begin
      arrival_ram[0] <= {take_new, slot_new[0], take_old, slot_old[0]};
      for (int n = 1; n < TRACK_LAG - 1; n++) begin
        arrival_ram[n] <= arrival_ram[n-1];
      end
    end
  end

  // queues, one per RAM
  for (genvar b = 0; b < 2; b++) begin : g_port
    assign old_here[b] = take_old && slot_old[0] == 1'(b);
    assign new_here[b] = take_new && slot_new[0] == 1'(b);

    level_queue #(.WIDTH(ENTRY_W)) u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .push_first  (old_here[b] || new_here[b]),
      .push_second (old_here[b] && new_here[b]),
      .first_data  (old_here[b] ? entry_old : entry_new),
      .second_data (entry_new),
      .serve_valid (serve_valid[b]),
      .serve_data  (serve_entry[b])
    );

    assign serve_mask[b] = {56'd0, 8'hff} << {serve_entry[b][10:8], 3'b000};
  end

  // history RAMs
  ram_128x64 u_hist_ram0 (
    .clk     (clk),
    .test_en (scan_en),
    .ren     (serve_valid[0]),
    .raddr   (serve_entry[0][17:11]),
    .rdata   (rdata[0]),
    .wen     (fill_busy || serve_valid[0]),
    .waddr   (fill_busy ? fill_addr : serve_entry[0][17:11]),
    .wdata   ({8{fill_busy ? nominal : serve_entry[0][7:0]}}),
    .wmask   (fill_busy ? {64{1'b1}} : serve_mask[0])
  );

  ram_128x64 u_hist_ram1 (
    .clk     (clk),
    .test_en (scan_en),
    .ren     (serve_valid[1]),
    .raddr   (serve_entry[1][17:11]),
    .rdata   (rdata[1]),
    .wen     (fill_busy || serve_valid[1]),
    .waddr   (fill_busy ? fill_addr : serve_entry[1][17:11]),
    .wdata   ({8{fill_busy ? nominal : serve_entry[1][7:0]}}),
    .wmask   (fill_busy ? {64{1'b1}} : serve_mask[1])
  );

  // read back the evicted byte
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid <= 2'b00;
      word_valid <= 2'b00;
    end else begin
      look_valid <= serve_valid;
      word_valid <= look_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      look_entry[b] <= serve_entry[b];
      word_q[b]     <= rdata[b];
      word_entry[b] <= look_entry[b];
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      evicted[b] = word_q[b][{word_entry[b][10:8], 3'b000} +: 8];
      delta[b]   = {word_entry[b][7], word_entry[b][7:0]} - {evicted[b][7], evicted[b]};
    end
  end

  // deltas wait in arrival order until their arrival is TRACK_LAG old
  for (genvar b = 0; b < 2; b++) begin : g_wait
    assign pop_count[b] = {1'b0, apply_ram[1] && apply_ram[0] == 1'(b)}
                        + {1'b0, apply_ram[3] && apply_ram[2] == 1'(b)};

    level_deltas u_deltas (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (word_valid[b]),
      .push_data ({word_entry[b][17:12], delta[b]}),
      .pop_count (pop_count[b]),
      .head_data (head_delta[b]),
      .next_data (next_delta[b])
    );
  end

  // apply both deltas of one arrival
  assign apply_ram = arrival_ram[TRACK_LAG-2];
  assign apply_old = apply_ram[0] ? head_delta[1] : head_delta[0];

  always_comb begin
    if (apply_ram[1] && apply_ram[2] == apply_ram[0]) begin
      apply_new = apply_ram[2] ? next_delta[1] : next_delta[0];
    end else begin
      apply_new = apply_ram[2] ? head_delta[1] : head_delta[0];
    end
  end

  assign apply_valid_old   = apply_ram[1];
  assign apply_valid_new   = apply_ram[3];
  assign apply_level_old   = apply_old[14:9];
  assign apply_level_new   = apply_new[14:9];
  assign apply_delta_old   = {apply_old[8], apply_old[8:0]};
  assign apply_delta_new   = {apply_new[8], apply_new[8:0]};
  assign apply_delta_first = (apply_valid_new && apply_level_new == apply_level_old)
                           ? apply_delta_old + apply_delta_new
                           : apply_delta_old;

  // two shared adders, one per symbol position
  assign sum_old = level_sum[apply_level_old] + {{3{apply_delta_first[9]}}, apply_delta_first};
  assign sum_new = level_sum[apply_level_new] + {{3{apply_delta_new[9]}}, apply_delta_new};

  always_ff @(posedge clk) begin
    for (int l = 0; l < 64; l++) begin
      if (!rst_n) begin
        level_sum[l] <= '0;
      end else if (fill_busy && fill_level == 6'(l)) begin
        level_sum[l] <= {nominal, 5'd0};
      end else if (apply_valid_old && apply_level_old == 6'(l)) begin
        level_sum[l] <= sum_old;
      end else if (apply_valid_new && apply_level_new == 6'(l)) begin
        level_sum[l] <= sum_new;
      end
    end
  end

  for (genvar l = 0; l < 64; l++) begin : g_levels
    assign levels[10*l +: 10] = level_sum[l][12:3];
  end

endmodule
