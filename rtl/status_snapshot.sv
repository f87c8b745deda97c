module status_snapshot #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             cfg_rst_n,
  input  logic             rst_n,
  input  logic             request,
  input  logic [WIDTH-1:0] status,
  output logic [WIDTH-1:0] held,
  output logic             held_ok,
  output logic             ack
);

  logic request_sync;

  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (cfg_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // a capture taken while the domain is in reset is marked not ok
  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      ack     <= 1'b0;
      held_ok <= 1'b0;
      held    <= '0;
    end else if (request_sync != ack) begin
      ack     <= request_sync;
      held_ok <= rst_n;
      held    <= status;
    end
  end

endmodule
