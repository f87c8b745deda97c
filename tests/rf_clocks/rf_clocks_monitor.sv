`timescale 1ns/1ps

module rf_clocks_monitor;

  `include "rf_pins.svh"

  longint cycles [PINS];
  longint enabled [PINS];
  longint unknown [PINS];
  longint edges [PINS];
  longint unenabled [PINS];
  longint missed [PINS];
  longint domain_cycles [DOMAINS];

  bit cycle_open [PINS];
  bit cycle_enabled [PINS];
  int cycle_edges [PINS];

  string design_name = "rtl";
  int    window_us = 0;

  function automatic void close_cycle(input int i);
    if (cycle_open[i] && cycle_enabled[i]) begin
      if (cycle_edges[i] == 0)
        missed[i]++;
      else
        unenabled[i] += cycle_edges[i] - 1;
    end else
      unenabled[i] += cycle_edges[i];
    cycle_open[i] = 1'b0;
    cycle_edges[i] = 0;
  endfunction

  // a cycle runs from one fall of the ungated clock to the next, so that the gated edge of
  // its rise is counted in it whatever the order of the two events within a time step
  for (genvar i = 0; i < PINS; i++) begin : g_pin
    wire clock = pin_clock[i];
    wire enable = pin_enable[i];
    wire gated = pin_edge[i];

    // the enable just before the clock rise, as the gate's latch holds it
    clocking rise @(posedge clock);
      input #1step enable;
    endclocking

    always @(rise) begin
      if (clock === 1'b1) begin
        cycle_open[i] = 1'b1;
        cycle_enabled[i] = rise.enable === 1'b1;
        cycles[i]++;
        if (rise.enable === 1'b1)
          enabled[i]++;
        else if (rise.enable !== 1'b0)
          unknown[i]++;
      end
    end

    always @(posedge gated)
      if (gated === 1'b1) begin
        edges[i]++;
        cycle_edges[i]++;
      end

    always @(negedge clock)
      close_cycle(i);
  end

  for (genvar d = 0; d < DOMAINS; d++) begin : g_domain
    wire clock = domain_clock[d];

    always @(posedge clock)
      if (clock === 1'b1)
        domain_cycles[d]++;
  end

  initial begin
    void'($value$plusargs("design=%s", design_name));
    if ($value$plusargs("rf_clocks_us=%d", window_us) && window_us > 0) begin
      #(window_us * 1000.0);
      $display("rf_clocks: end of the %0d us window", window_us);
      $finish;
    end
  end

  // right-aligned in width columns, or left-aligned in -width
  function automatic string pad(input string text, input int width);
    string fill = "";
    int size = width < 0 ? -width : width;
    for (int n = text.len(); n < size; n++)
      fill = {fill, " "};
    return width < 0 ? {text, fill} : {fill, text};
  endfunction

  function automatic bit off_domain(input int i);
    return DOMAIN_FOUND[PIN_DOMAIN[i]] && cycles[i] != domain_cycles[PIN_DOMAIN[i]];
  endfunction

  function automatic string count(input int i, input longint value);
    return FOUND[i] ? $sformatf("%0d", value) : "-";
  endfunction

  function automatic string duty(input int i);
    if (!FOUND[i] || cycles[i] == 0)
      return "-";
    return $sformatf("%0.4f", real'(enabled[i]) / real'(cycles[i]));
  endfunction

  // table and verdict
  final begin
    int failed;
    int clocks_failed;
    for (int i = 0; i < PINS; i++)
      close_cycle(i);

    $display("rf_clocks run: %s, %0.3f us simulated", design_name, $realtime / 1000.0);
    for (int d = 0; d < DOMAINS; d++)
      $display("rf_clocks %s at the clock generator: %0d cycles", DOMAIN_NAME[d], domain_cycles[d]);
    $display("rf_clocks %s%s%s%s%s%s%s%s%s", pad("pin", -29), pad("clock", -6), pad("cycles", 8), pad("enabled", 9),
             pad("edges", 8), pad("unenabled", 10), pad("missed", 7), pad("unknown", 8), pad("duty", 7));
    for (int i = 0; i < PINS; i++)
      $display("rf_clocks %s%s%s%s%s%s%s%s%s", pad(PIN_NAME[i], -29), pad(DOMAIN_NAME[PIN_DOMAIN[i]], -6),
               pad(count(i, cycles[i]), 8), pad(count(i, enabled[i]), 9), pad(count(i, edges[i]), 8), pad(count(i, unenabled[i]), 10),
               pad(count(i, missed[i]), 7), pad(count(i, unknown[i]), 8), pad(duty(i), 7));

    failed = 0;
    for (int i = 0; i < PINS; i++) begin
      if (!FOUND[i])
        $display("rf_clocks: FAIL %s, not found: %s", PIN_NAME[i], MISSING[i]);
      else if (cycles[i] == 0)
        $display("rf_clocks: FAIL %s, no %s cycle at its ungated clock", PIN_NAME[i], DOMAIN_NAME[PIN_DOMAIN[i]]);
      else if (off_domain(i))
        $display("rf_clocks: FAIL %s, %0d cycles at its ungated clock against %0d of %s", PIN_NAME[i], cycles[i],
                 domain_cycles[PIN_DOMAIN[i]], DOMAIN_NAME[PIN_DOMAIN[i]]);
      if (FOUND[i] && unenabled[i] != 0)
        $display("rf_clocks: FAIL %s, edges without enable: %0d", PIN_NAME[i], unenabled[i]);
      if (FOUND[i] && missed[i] != 0)
        $display("rf_clocks: FAIL %s, enabled cycles without an edge: %0d", PIN_NAME[i], missed[i]);
      if (!FOUND[i] || cycles[i] == 0 || off_domain(i) || unenabled[i] != 0 || missed[i] != 0)
        failed++;
    end
    clocks_failed = 0;
    for (int d = 0; d < DOMAINS; d++)
      if (!DOMAIN_FOUND[d]) begin
        $display("rf_clocks: FAIL %s, not found at the clock generator", DOMAIN_NAME[d]);
        clocks_failed++;
      end
    if (failed == 0 && clocks_failed == 0)
      $display("RF_CLOCKS PASS (%s, %0d pins)", design_name, PINS);
    else
      $display("RF_CLOCKS FAIL (%s): %0d of %0d pins, %0d of %0d clocks", design_name, failed, PINS, clocks_failed,
               DOMAINS);
  end

endmodule
