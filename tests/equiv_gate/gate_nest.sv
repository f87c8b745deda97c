module gate_nest (
  input  logic        clk,
  input  logic        clk_scan,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        load,
  input  logic [11:0] data,
  input  logic [1:0]  mode,
  output logic [11:0] word,
  output logic [1:0]  mode_q,
  output logic        load_q
);
  logic clk_root;
  logic clk_h;
  logic rst_sync_n;
  logic half;

  clock_mux u_mux (.clk0(clk), .clk1(clk_scan), .sel(scan_mode), .clk_out(clk_root));

  reset_sync u_sync (.clk(clk_root), .rst_in_n(rst_n), .test_mode(scan_mode), .rst_out_n(rst_sync_n));

  always_ff @(posedge clk_root)
    if (!rst_sync_n) half <= 1'b0;
    else half <= ~half;

  clock_gate u_gate_h (.clk(clk_root), .en(half), .test_en(scan_en), .gclk(clk_h));

  always_ff @(posedge clk_h)
    if (load_q) word <= data;

  always_ff @(posedge clk_h)
    if (!rst_sync_n) begin
      mode_q <= '0;
      load_q <= 1'b0;
    end else begin
      mode_q <= mode;
      load_q <= load;
    end
endmodule
