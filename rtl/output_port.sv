module output_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        phase_set,
  input  logic        tracker_started,
  input  logic [5:0]  pair_u,
  input  logic [9:0]  pair_rel,
  input  logic [1:0]  pair_valid,
  input  logic        fmt_ready,
  output logic [15:0] fmt_data,
  output logic        fmt_valid,
  output logic [15:0] st_fifo_drops,
  output logic [9:0]  st_fifo_high,
  output logic [9:0]  st_fifo_level
);

  localparam logic [9:0] DEPTH = 10'd512;

  logic        phase_seen;
  logic [15:0] pair_word;
  logic        pair_offered;
  logic        write_ok;
  logic        take;
  logic [9:0]  write_pointer;
  logic [9:0]  read_pointer;
  logic [9:0]  occupancy;
  logic [9:0]  occupancy_next;
  logic        ram_empty;

  logic        issue;
  logic        ram_out_valid;
  logic [1:0]  ram_out_lane;
  logic [63:0] ram_rdata;
  logic        word_valid;
  logic [1:0]  word_lane;
  logic [63:0] word;
  logic        out_valid;
  logic        out_accept;
  logic        word_accept;
  logic        ram_out_accept;

  always_ff @(posedge clk) begin
    if (!rst_n)
      phase_seen <= 1'b0;
    else
      phase_seen <= phase_set;
  end

  // write side
  assign pair_word    = {pair_rel[9:5], pair_u[5:3], pair_rel[4:0], pair_u[2:0]};
  assign pair_offered = rst_n & phase_seen & tracker_started & (pair_valid == 2'b11);
  assign take         = out_valid & fmt_ready;
  assign write_ok     = pair_offered & ((occupancy != DEPTH) | take);

  ram_128x64 u_fifo_ram (
    .clk     (clk),
    .test_en (scan_en),
    .ren     (issue),
    .raddr   (read_pointer[8:2]),
    .rdata   (ram_rdata),
    .wen     (write_ok),
    .waddr   (write_pointer[8:2]),
    .wdata   ({4{pair_word}}),
    .wmask   (64'hFFFF << (16 * write_pointer[1:0]))
  );

  // read prefetch: RAM output, word register, port register
  assign ram_empty      = write_pointer == read_pointer;
  assign out_accept     = ~out_valid | fmt_ready;
  assign word_accept    = ~word_valid | out_accept;
  assign ram_out_accept = ~ram_out_valid | word_accept;
  assign issue          = ~ram_empty & ram_out_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 10'd0;
      read_pointer  <= 10'd0;
      occupancy     <= 10'd0;
      ram_out_valid <= 1'b0;
      ram_out_lane  <= 2'd0;
      word_valid    <= 1'b0;
      word_lane     <= 2'd0;
      word          <= 64'd0;
      out_valid     <= 1'b0;
      fmt_data      <= 16'd0;
    end else begin
      if (write_ok)
        write_pointer <= write_pointer + 10'd1;
      if (issue)
        read_pointer <= read_pointer + 10'd1;
      occupancy <= occupancy_next;

      if (ram_out_accept) begin
        ram_out_valid <= issue;
        ram_out_lane  <= read_pointer[1:0];
      end

      if (word_accept) begin
        word_valid <= ram_out_valid;
        word_lane  <= ram_out_lane;
        word       <= ram_rdata;
      end

      if (out_accept) begin
        out_valid <= word_valid;
        fmt_data  <= word[16*word_lane +: 16];
      end
    end
  end

  assign occupancy_next = occupancy + 10'(write_ok) - 10'(take);

  // the register alone would show its power-up value until clk_q runs
  assign fmt_valid = out_valid & rst_n;

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_fifo_drops <= 16'd0;
      st_fifo_high  <= 10'd0;
    end else begin
      if (pair_offered && !write_ok && st_fifo_drops != 16'hFFFF)
        st_fifo_drops <= st_fifo_drops + 16'd1;
      if (occupancy_next > st_fifo_high)
        st_fifo_high <= occupancy_next;
    end
  end

  assign st_fifo_level = occupancy;

endmodule
