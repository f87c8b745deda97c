module window_marks (
  input logic   clk_1x,
  input longint adc_index,
  input int     stim_count
);

  import "DPI-C" function int power_window_next();
  import "DPI-C" function void power_window_mark(input int sample);

  int next_mark = -1;

  initial
    next_mark = power_window_next();

  always @(posedge clk_1x)
    if (next_mark >= 0 && adc_index >= next_mark) begin
      if (next_mark > stim_count) begin
        $display("BENCH FAIL power window: mark at sample %0d is past the stimulus of %0d samples", next_mark, stim_count);
        $error("power window past the stimulus");
      end
      $display("power window: sample %0d at %0.3f ns", next_mark, $realtime);
      power_window_mark(next_mark);
      next_mark = power_window_next();
    end

endmodule

bind zanzibar_prml_tb window_marks marks (
  .clk_1x     (clk_1x),
  .adc_index  (adc_index),
  .stim_count (stim_count)
);
