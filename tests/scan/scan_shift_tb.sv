`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 2048;
  localparam real PERIOD = 10.0;

  logic       clk_scan;
  logic [7:0] scan_in = 8'h00;
  wire  [7:0] scan_out;
  wire        fmt_valid;
  wire [15:0] fmt_data;
  wire        ring_out_valid;
  wire  [7:0] ring_out_data;

  zanzibar_prml dut (
    .clk_1x         (1'b0),
    .rst_n          (1'b1),
    .div_sync       (1'b0),
    .adc_data       (8'h00),
    .fmt_data       (fmt_data),
    .fmt_valid      (fmt_valid),
    .fmt_ready      (1'b1),
    .clk_ring       (1'b0),
    .ring_in_data   (8'h00),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .clk_scan       (clk_scan),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial clk_scan = 1'b0;
  always #(PERIOD / 2) clk_scan = ~clk_scan;

  int    length [CHAINS];
  bit    invert [CHAINS];
  int    shifts;
  int    errors [CHAINS];
  int    checked [CHAINS];
  bit    sent [CHAINS][];
  logic  seen [CHAINS][];
  logic [15:0] lfsr [CHAINS];

  // lag at which the seen bits follow the sent ones, -1 if none
  function automatic int measured_lag(int chain, bit flip);
    for (int lag = 1; lag < shifts / 2; lag++) begin
      int bad = 0;
      for (int cycle = lag; cycle < shifts && bad == 0; cycle++)
        if (seen[chain][cycle] !== (sent[chain][cycle - lag] ^ flip))
          bad++;
      if (bad == 0)
        return lag;
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int failed;

    longest = 0;
    failed = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int value;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]))
        length[chain] = 0;
      name = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(name, value))
        value = -1;
      invert[chain] = value[0];
      if (length[chain] < 1 || length[chain] > MAX_LENGTH || value < 0 || value > 1) begin
        $error("scan_shift: no length or polarity for chain %0d", chain);
        $display("SCAN FAIL");
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
      lfsr[chain] = 16'(32'hACE1 ^ (32'h1111 * (chain + 1)));
    end

    // every chain sees at least its own length of checked bits
    shifts = 2 * longest + 64;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[shifts];
      seen[chain] = new[shifts];
    end

    repeat (4) @(negedge clk_scan);

    // scan_out is sampled before the edge that shifts the next bit in
    for (int cycle = 0; cycle < shifts; cycle++) begin
      @(negedge clk_scan);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ invert[chain]))
            errors[chain]++;
        end
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && checked[chain] > length[chain]) begin
        $display("scan_shift: chain %0d: %0d flops, %s, %0d bits checked", chain, length[chain],
                 invert[chain] ? "inverted" : "true", checked[chain]);
      end else begin
        int lag_true;
        int lag_inverted;
        lag_true = measured_lag(chain, 1'b0);
        lag_inverted = measured_lag(chain, 1'b1);
        failed++;
        $error("scan_shift: chain %0d: %0d of %0d bits wrong for %0d flops %s (true at lag %0d, inverted at lag %0d)",
               chain, errors[chain], checked[chain], length[chain], invert[chain] ? "inverted" : "true",
               lag_true, lag_inverted);
      end
    end

    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
