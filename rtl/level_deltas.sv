module level_deltas (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [14:0] push_data,
  input  logic [1:0]  pop_count,
  output logic [14:0] head_data,
  output logic [14:0] next_data
);

  // 33 entries: one landing a cycle, and a delta waits at most 33 cycles
  localparam int DEPTH = 33;

  logic [14:0] store [DEPTH];
  logic [5:0]  head;
  logic [5:0]  head_next;
  logic [5:0]  tail;
  logic [5:0]  count;

  function automatic logic [5:0] step(input logic [5:0] index, input logic [1:0] amount);
    logic [6:0] sum;
    sum = {1'b0, index} + {5'd0, amount};
    if (sum >= 7'(DEPTH)) begin
      return 6'(sum - 7'(DEPTH));
    end
    return sum[5:0];
  endfunction

  assign head_next = step(head, 2'd1);

  // pointers never pass 32; the select gives 0 beyond it
  always_comb begin
    head_data = '0;
    next_data = '0;
    for (int j = 0; j < DEPTH; j++) begin
      if (head == 6'(j)) begin
        head_data = store[j];
      end
      if (head_next == 6'(j)) begin
        next_data = store[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      store[tail] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      head  <= step(head, pop_count);
      tail  <= step(tail, {1'b0, push});
      count <= count + {5'd0, push} - {4'd0, pop_count};
    end
  end

  delta_present : assert property (@(posedge clk) disable iff (!rst_n)
    count >= {4'd0, pop_count});

  delta_room : assert property (@(posedge clk) disable iff (!rst_n)
    ({1'b0, count} + {6'd0, push} - {5'd0, pop_count}) <= 7'(DEPTH));

endmodule
