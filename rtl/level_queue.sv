module level_queue #(
  parameter int WIDTH = 18
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push_first,
  input  logic             push_second,
  input  logic [WIDTH-1:0] first_data,
  input  logic [WIDTH-1:0] second_data,
  output logic             serve_valid,
  output logic [WIDTH-1:0] serve_data
);

  logic [WIDTH-1:0] store [32];
  logic [4:0]       head;
  logic [4:0]       tail;
  logic [5:0]       count;
  logic             pop;
  logic             bypass;
  logic             write_a;
  logic             write_b;
  logic [WIDTH-1:0] data_a;
  logic [4:0]       tail_b;

  // an empty queue hands the first new access straight to the serve register
  assign pop    = count != 6'd0;
  assign bypass = !pop && push_first;

  assign write_a = bypass ? push_second : push_first;
  assign data_a  = bypass ? second_data : first_data;
  assign write_b = !bypass && push_second;
  assign tail_b  = tail + 5'd1;

  always_ff @(posedge clk) begin
    if (write_a) begin
      store[tail] <= data_a;
    end
    if (write_b) begin
      store[tail_b] <= second_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      head  <= head + {4'd0, pop};
      tail  <= tail + {4'd0, write_a} + {4'd0, write_b};
      count <= count - {5'd0, pop} + {5'd0, write_a} + {5'd0, write_b};
    end
  end

  // serve register drives the RAM pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serve_valid <= 1'b0;
    end else begin
      serve_valid <= pop || push_first;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      serve_data <= store[head];
    end else begin
      serve_data <= first_data;
    end
  end

  queue_bound : assert property (@(posedge clk) disable iff (!rst_n)
    ({1'b0, count} - {6'd0, pop} + {6'd0, write_a} + {6'd0, write_b}) <= 7'd32);

endmodule
