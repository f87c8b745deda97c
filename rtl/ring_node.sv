module ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  in_data,
  input  logic        in_valid,
  output logic [7:0]  out_data,
  output logic        out_valid,
  output logic [7:0]  access_addr,
  output logic        write_strobe,
  output logic [15:0] write_data,
  input  logic [15:0] read_data,
  input  logic [1:0]  read_reply,
  input  logic [1:0]  write_reply
);

  localparam logic [1:0] CMD_NONE  = 2'd0;
  localparam logic [1:0] CMD_WRITE = 2'd1;
  localparam logic [1:0] CMD_READ  = 2'd2;

  localparam logic [2:0] SKIP = 3'd7;

  localparam logic [1:0] REPLY_DONE  = 2'd1;
  localparam logic [1:0] REPLY_ERROR = 2'd3;

  logic [2:0] position;
  logic       taken;
  logic [1:0] command;
  logic [7:0] data_high;
  logic [7:0] read_low;
  logic [1:0] reply;
  logic       header_byte;
  logic [2:0] hop;
  logic       take_frame;
  logic       reading;
  logic [7:0] next_out;
  logic       out_valid_q;

  // byte position in the frame, 5 for bytes past the reply
  // a frame that is already running at the release is skipped to its end
  always_ff @(posedge clk) begin
    if (!rst_n)
      position <= in_valid ? SKIP : 3'd0;
    else if (!in_valid)
      position <= 3'd0;
    else if (position != 3'd5 && position != SKIP)
      position <= position + 3'd1;
  end

  assign header_byte = in_valid & (position == 3'd0) & in_data[7];
  assign hop         = in_data[2:0];
  assign take_frame  = header_byte & (hop == 3'd0);
  assign reading     = taken & (command == CMD_READ);

  // frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken       <= 1'b0;
      command     <= CMD_NONE;
      access_addr <= 8'd0;
      data_high   <= 8'd0;
      read_low    <= 8'd0;
      reply       <= 2'd0;
    end else if (in_valid) begin
      case (position)
        3'd0: begin
          taken   <= take_frame;
          command <= in_data[6:5];
          if (in_data[6:5] == CMD_NONE)
            reply <= REPLY_DONE;
          else
            reply <= REPLY_ERROR;
        end
        3'd1: access_addr <= in_data;
        3'd2: begin
          data_high <= in_data;
          read_low  <= read_data[7:0];
          if (reading)
            reply <= read_reply;
        end
        3'd3: begin
          if (taken && command == CMD_WRITE)
            reply <= write_reply;
        end
        default: ;
      endcase
    end
  end

  assign write_data   = {data_high, in_data};
  assign write_strobe = in_valid & (position == 3'd3) & taken & (command == CMD_WRITE);

  // output byte
  always_comb begin
    next_out = in_data;
    case (position)
      3'd0: begin
        if (take_frame)
          next_out = {in_data[7:3], 3'd7};
        else if (header_byte)
          next_out = {in_data[7:3], hop - 3'd1};
      end
      3'd2: begin
        if (reading)
          next_out = read_data[15:8];
      end
      3'd3: begin
        if (reading)
          next_out = read_low;
      end
      3'd4: begin
        if (taken)
          next_out = {6'd0, reply};
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data    <= 8'd0;
      out_valid_q <= 1'b0;
    end else begin
      out_data    <= next_out;
      out_valid_q <= in_valid & (position != SKIP);
    end
  end

  // rst_n asserts asynchronously, so the valid must fall with it and not on the
  // next ring edge
  assign out_valid = out_valid_q & rst_n;

endmodule
