module config_copy #(
  parameter int              WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             toggle,
  input  logic [WIDTH-1:0] held,
  output logic [WIDTH-1:0] copy
);

  logic toggle_sync;
  logic toggle_seen;

  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (toggle),
    .q     (toggle_sync)
  );

  // held is stable from the toggle flip until long after this load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      copy        <= RESET_VALUE;
    end else if (toggle_sync != toggle_seen) begin
      toggle_seen <= toggle_sync;
      copy        <= held;
    end
  end

endmodule
