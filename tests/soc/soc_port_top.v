module soc_port_top (
  clk_1x,
  clk_ring,
  rst_n,
  div_sync,
  adc_data,
  ready_next
);
  input clk_1x;
  input clk_ring;
  input rst_n;
  input div_sync;
  input [7:0] adc_data;
  input ready_next;

  wire [15:0] fmt_data;
  wire fmt_valid;
  wire fmt_ready;
  wire clk_fmt;
  wire tie_low;

  zanzibar_prml u_prml (
    .clk_1x(clk_1x),
    .adc_data(adc_data),
    .div_sync(div_sync),
    .fmt_data(fmt_data),
    .fmt_valid(fmt_valid),
    .fmt_ready(fmt_ready),
    .rst_n(rst_n),
    .clk_ring(clk_ring),
    .ring_in_data({tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low}),
    .ring_in_valid(tie_low),
    .clk_scan(tie_low),
    .scan_mode(tie_low),
    .scan_en(tie_low),
    .scan_in({tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low})
  );

  TIELOx1_ASAP7_75t_R u_tie_low (.L(tie_low));

  soc_fmt_clock u_fmt_clock (.clk_1x(clk_1x), .tie_low(tie_low), .clk_fmt(clk_fmt));

  // formatter port registers
  DFFHQNx1_ASAP7_75t_R u_take_data0(.CLK(clk_fmt), .D(fmt_data[0]), .QN());
  DFFHQNx1_ASAP7_75t_R u_take_data1(.CLK(clk_fmt), .D(fmt_data[1]), .QN());
  DFFHQNx1_ASAP7_75t_R u_take_data2(.CLK(clk_fmt), .D(fmt_data[2]), .QN());
  DFFHQNx1_ASAP7_75t_R u_take_data3(.CLK(clk_fmt), .D(fmt_data[3]), .QN());
  DFFHQNx1_ASAP7_75t_R u_take_data4(.CLK(clk_fmt), .D(fmt_data[4]), .QN());
  DFFHQNx1_ASAP7_75t_R u_take_data5(.CLK(clk_fmt), .D(fmt_data[5]), .QN());
  DFFHQNx1_ASAP7_75t_R u_take_data6(.CLK(clk_fmt), .D(fmt_data[6]), .QN());
  DFFHQNx1_ASAP7_75t_R u_take_data7(.CLK(clk_fmt), .D(fmt_data[7]), .QN());
  DFFHQNx1_ASAP7_75t_R u_take_data8(.CLK(clk_fmt), .D(fmt_data[8]), .QN());
  DFFHQNx1_ASAP7_75t_R u_take_data9(.CLK(clk_fmt), .D(fmt_data[9]), .QN());
  DFFHQNx1_ASAP7_75t_R u_take_data10(.CLK(clk_fmt), .D(fmt_data[10]), .QN());
  DFFHQNx1_ASAP7_75t_R u_take_data11(.CLK(clk_fmt), .D(fmt_data[11]), .QN());
  DFFHQNx1_ASAP7_75t_R u_take_data12(.CLK(clk_fmt), .D(fmt_data[12]), .QN());
  DFFHQNx1_ASAP7_75t_R u_take_data13(.CLK(clk_fmt), .D(fmt_data[13]), .QN());
  DFFHQNx1_ASAP7_75t_R u_take_data14(.CLK(clk_fmt), .D(fmt_data[14]), .QN());
  DFFHQNx1_ASAP7_75t_R u_take_data15(.CLK(clk_fmt), .D(fmt_data[15]), .QN());
  DFFHQNx1_ASAP7_75t_R u_take_valid (.CLK(clk_fmt), .D(fmt_valid), .QN());
  DFFHQNx1_ASAP7_75t_R u_give_ready (.CLK(clk_fmt), .D(ready_next), .QN(fmt_ready));
endmodule

module soc_port_budget (
  clk_1x,
  clk_ring,
  rst_n,
  div_sync,
  adc_data,
  fmt_data,
  fmt_valid,
  fmt_ready
);
  input clk_1x;
  input clk_ring;
  input rst_n;
  input div_sync;
  input [7:0] adc_data;
  output [15:0] fmt_data;
  output fmt_valid;
  input fmt_ready;

  wire clk_fmt;
  wire tie_low;

  zanzibar_prml u_prml (
    .clk_1x(clk_1x),
    .adc_data(adc_data),
    .div_sync(div_sync),
    .fmt_data(fmt_data),
    .fmt_valid(fmt_valid),
    .fmt_ready(fmt_ready),
    .rst_n(rst_n),
    .clk_ring(clk_ring),
    .ring_in_data({tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low}),
    .ring_in_valid(tie_low),
    .clk_scan(tie_low),
    .scan_mode(tie_low),
    .scan_en(tie_low),
    .scan_in({tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low})
  );

  TIELOx1_ASAP7_75t_R u_tie_low (.L(tie_low));

  soc_fmt_clock u_fmt_clock (.clk_1x(clk_1x), .tie_low(tie_low), .clk_fmt(clk_fmt));
endmodule

// formatter clock, clk_1x divided by four with an enable at count 3
module soc_fmt_clock (
  clk_1x,
  tie_low,
  clk_fmt
);
  input clk_1x;
  input tie_low;
  output clk_fmt;

  wire count0_n;
  wire count1_n;
  wire count1_next;
  wire fmt_enable;

  DFFHQNx1_ASAP7_75t_R u_count0 (.CLK(clk_1x), .D(count0_n), .QN(count0_n));
  XOR2xp5_ASAP7_75t_R u_count1_next (.A(count1_n), .B(count0_n), .Y(count1_next));
  DFFHQNx1_ASAP7_75t_R u_count1 (.CLK(clk_1x), .D(count1_next), .QN(count1_n));
  NOR2x1_ASAP7_75t_R u_count3 (.A(count1_n), .B(count0_n), .Y(fmt_enable));
  ICGx2_ASAP7_75t_R u_fmt_gate (.CLK(clk_1x), .ENA(fmt_enable), .SE(tie_low), .GCLK(clk_fmt));
endmodule
