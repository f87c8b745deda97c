`timescale 1ns / 1ps

module div_sync_tb #(
  parameter int CLK_1X_PS = 1000
);

  // clk_1x period of the speed grade under test, in ns
  localparam realtime PERIOD = CLK_1X_PS / 1000.0;

  // the output port offers no pair before the level tracker's first one, clk_q edge 198 after the
  // clk_q release (about 800 ns after rst_n at 1.0 ns), so the first div_sync comes after that
  localparam realtime SETTLE_NS = 1000.0;
  localparam int WATCH_Q_EDGES = 100;
  localparam realtime WATCH_NS = WATCH_Q_EDGES * 4 * PERIOD;
  localparam int MIN_PORT_CHANGES = 20;
  localparam int MAX_MISS_LINES = 8;

  logic        clk_1x = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_n = 1'b0;
  logic        div_sync = 1'b0;
  logic [7:0]  adc_data = 8'h00;
  logic        fmt_ready = 1'b1;
  wire  [15:0] fmt_data;
  wire         fmt_valid;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;
  wire  [7:0]  scan_out;

  zanzibar_prml dut (
    .clk_1x         (clk_1x),
    .adc_data       (adc_data),
    .div_sync       (div_sync),
    .fmt_data       (fmt_data),
    .fmt_valid      (fmt_valid),
    .fmt_ready      (fmt_ready),
    .rst_n          (rst_n),
    .clk_ring       (clk_ring),
    .ring_in_data   (8'h00),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .clk_scan       (1'b0),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // probes into the clock generator
  // the netlist keeps the RTL names, and its counter flops hold the complement
`ifdef NETLIST
  wire       clk_q = dut.\u_clkgen.u_gate_q.u_icg .GCLK;
  wire [1:0] cnt = ~{dut.\u_clkgen.cnt[1]$_DFFE_PP_ .QN, dut.\u_clkgen.cnt[0]$_DFFE_PP_ .QN};
`else
  wire       clk_q = dut.clk_q;
  wire [1:0] cnt = dut.cnt;
`endif

  // clocks
  always #(PERIOD / 2.0) clk_1x = ~clk_1x;

  initial begin
    #3.3;
    forever #10 clk_ring = ~clk_ring;
  end

  // clk_1x edge n rises at (n + 0.5) periods, and every probe lags its edge by less than a period
  function automatic int edge_at(input realtime t);
    return int'($floor((t - PERIOD / 2.0 + 0.001) / PERIOD));
  endfunction

  function automatic realtime edge_time(input int n);
    return (n + 0.5) * PERIOD;
  endfunction

  int    misses = 0;
  string design_name = "rtl";
  string delay_name = "zero delay";
  string sdf_name;

  task automatic miss(input string message);
    misses++;
    if (misses <= MAX_MISS_LINES)
      $display("%t MISS %s", $realtime, message);
  endtask

  // clk_q rising edges by clk_1x edge, and the phase grid once it is known
  bit      q_rise [int];
  int      last_edge = -1;
  int      grid_base = 0;
  bit      grid_check = 0;
  int      grid_edges = 0;

  always @(posedge clk_q) begin
    automatic int e = edge_at($realtime);
    q_rise[e] = 1'b1;
    if (grid_check) begin
      if ((e - grid_base) % 4 != 0)
        miss($sformatf("clk_q rise on edge %0d, off the phase of edge %0d", e, grid_base));
      else if (e - last_edge != 4)
        miss($sformatf("clk_q rise on edge %0d follows edge %0d", e, last_edge));
      grid_edges++;
    end
    last_edge = e;
  end

  // every port change within one clk_1x period of a clk_q edge
  bit      port_check = 0;
  int      port_changes = 0;
  realtime port_lag_max = 0.0;

  always @(fmt_data or fmt_valid) begin
    if (port_check) begin
      automatic realtime lag = $realtime - edge_time(last_edge);
      port_changes++;
      if (last_edge < 0 || lag >= PERIOD)
        miss($sformatf("port change %0.3f ns after the clk_q rise on edge %0d", lag, last_edge));
      if (lag > port_lag_max)
        port_lag_max = lag;
    end
  end

  // port values at every clk_q rise
  always @(posedge clk_q) begin
    if (port_check) begin
      if ($isunknown(fmt_valid))
        miss("fmt_valid unknown at a clk_q rise");
      else if (fmt_valid && $isunknown(fmt_data))
        miss("fmt_data unknown with fmt_valid high");
    end
  end

  // stimulus
  // samples change on falling clk_1x edges and fmt_ready halfway through a clk_q cycle
  bit [31:0] draw = 32'h1;

  always @(negedge clk_1x) begin
    draw = draw ^ (draw << 13);
    draw = draw ^ (draw >> 17);
    draw = draw ^ (draw << 5);
    adc_data <= draw[7:0];
  end

  always @(posedge clk_q) begin
    #(2 * PERIOD);
    fmt_ready = draw[12:11] != 2'b00;
  end

  // one div_sync whose capture edge k_s leaves the counter at value after it
  task automatic sync_at(input int value);
    int old_rise [4] = '{4, 4, 2, 1};
    int k_s;
    int seen;
    int first_new;
    int counter_seen;
    int changes_before;
    int edges_before;
    bit line_ok;
    int misses_before;

    misses_before = misses;
    port_lag_max = 0.0;
    @(posedge clk_q);
    k_s = edge_at($realtime) + 4 + value;
    grid_check = 0;

    // div_sync is high across edge k_s alone
    #(edge_time(k_s) - 0.3 * PERIOD - $realtime);
    div_sync = 1'b1;
    #(0.6 * PERIOD);
    div_sync = 1'b0;
    #(edge_time(k_s) + 0.9 * PERIOD - $realtime);
    counter_seen = cnt;
    if (counter_seen != value)
      miss($sformatf("counter %0d after edge k_s, expected %0d", counter_seen, value));

    #(edge_time(k_s + 8) + 0.9 * PERIOD - $realtime);
    seen = 0;
    first_new = -1;
    for (int e = k_s + 1; e <= k_s + 8; e++) begin
      if (q_rise.exists(e)) begin
        seen++;
        if (e > k_s + old_rise[value] && first_new < 0)
          first_new = e - k_s;
      end
    end
    if (!q_rise.exists(k_s + old_rise[value]))
      miss($sformatf("counter %0d: last clk_q rise of the old phase not on k_s+%0d", value, old_rise[value]));
    if (first_new != 8)
      miss($sformatf("counter %0d: first clk_q rise of the new phase on k_s+%0d", value, first_new));
    if (seen != 2)
      miss($sformatf("counter %0d: %0d clk_q rises on k_s+1 to k_s+8", value, seen));

    grid_base = k_s + 8;
    last_edge = k_s + 8;
    grid_check = 1;
    changes_before = port_changes;
    edges_before = grid_edges;
    #(WATCH_NS);
    if (grid_edges - edges_before != WATCH_Q_EDGES)
      miss($sformatf("counter %0d: %0d clk_q rises in %0.0f ns", value, grid_edges - edges_before, WATCH_NS));
    if (port_changes - changes_before < MIN_PORT_CHANGES)
      miss($sformatf("counter %0d: only %0d port changes on the new phase", value, port_changes - changes_before));

    line_ok = misses == misses_before;
    $display("div_sync counter %0d: clk_q rises on k_s+%0d (old phase) and %s, %0d rises in the next %0.0f ns, %0d port changes at most %0.3f ns after the clk_1x edge of a clk_q rise: %s",
             value, old_rise[value], first_new < 0 ? "none after it" : $sformatf("k_s+%0d", first_new),
             grid_edges - edges_before, WATCH_NS, port_changes - changes_before, port_lag_max,
             line_ok ? "pass" : $sformatf("FAIL, %0d misses", misses - misses_before));
  endtask

  initial begin
    void'($value$plusargs("design=%s", design_name));
    if ($value$plusargs("sdf=%s", sdf_name))
      delay_name = {"SDF delays ", sdf_name};
    $display("div_sync run: %s, %s, clk_1x at %0d ps", design_name, delay_name, CLK_1X_PS);

    // reset, released between clk_1x edges and away from clk_ring edges
    #100.0;
    rst_n = 1'b1;
    #(SETTLE_NS);

    port_check = 1;
    for (int value = 0; value < 4; value++)
      sync_at(value);

    if (misses == 0)
      $display("DIV_SYNC PASS (%s, %s, clk_1x at %0d ps)", design_name, delay_name, CLK_1X_PS);
    else begin
      $display("DIV_SYNC FAIL (%s, %s, clk_1x at %0d ps): %0d misses", design_name, delay_name, CLK_1X_PS, misses);
      $error("div_sync check failed");
    end
    $finish;
  end

endmodule
