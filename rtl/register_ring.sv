module register_ring #(
  parameter int EQ_TAPS = 16
) (
  input  logic                  clk_ring,
  input  logic                  rst_ring_n,
  input  logic                  clk_1x,
  input  logic                  cfg_rst_1x_n,
  input  logic                  rst_1x_n,
  input  logic                  clk_q,
  input  logic                  cfg_rst_q_n,
  input  logic                  rst_q_n,
  input  logic [7:0]            ring_in_data,
  input  logic                  ring_in_valid,
  output logic [7:0]            ring_out_data,
  output logic                  ring_out_valid,
  input  logic [2:0]            ring_busy,
  output logic                  soft_rst_1x,
  output logic                  soft_rst_h,
  output logic                  soft_rst_q,
  output logic [7:0]            cfg1_offset,
  output logic [7:0]            cfg1_gain,
  output logic [7:0]            cfg1_h0,
  output logic [7:0]            cfg1_h1,
  output logic [3:0]            cfg1_kp,
  output logic [3:0]            cfg1_ki,
  output logic                  cfg1_loop_en,
  output logic [13:0]           cfg1_phase_init,
  output logic [7:0]            cfgq_h0,
  output logic [7:0]            cfgq_h1,
  output logic [3:0]            cfgq_mu,
  output logic [3:0]            cfgq_leak,
  output logic                  cfgq_lms_en,
  output logic                  cfgq_leak_en,
  output logic                  cfgq_track_en,
  output logic [10*EQ_TAPS-1:0] cfgq_coef_init,
  input  logic [15:0]           st_slips,
  input  logic [13:0]           st_phase,
  input  logic [15:0]           st_integ,
  input  logic [10*EQ_TAPS-1:0] st_coef,
  input  logic [639:0]          st_levels,
  input  logic [15:0]           st_fifo_drops,
  input  logic [9:0]            st_fifo_high,
  input  logic [9:0]            st_fifo_level
);

  localparam int CW              = 10 * EQ_TAPS;
  localparam int MAIN_TAP        = EQ_TAPS / 2;
  localparam int COPY_1X_WIDTH   = 55;
  localparam int COPY_Q_WIDTH    = CW + 27;
  localparam int STATUS_1X_WIDTH = 46;
  localparam int STATUS_Q_WIDTH  = CW + 676;

  localparam logic [1:0] REPLY_DONE    = 2'd1;
  localparam logic [1:0] REPLY_REFUSED = 2'd2;
  localparam logic [1:0] REPLY_ERROR   = 2'd3;

  localparam logic [7:0] ADDR_CTRL       = 8'h00;
  localparam logic [7:0] ADDR_TRIM       = 8'h01;
  localparam logic [7:0] ADDR_TARGET     = 8'h02;
  localparam logic [7:0] ADDR_LOOP       = 8'h03;
  localparam logic [7:0] ADDR_PHASE_INIT = 8'h04;
  localparam logic [7:0] ADDR_ADAPT      = 8'h05;
  localparam logic [7:0] ADDR_COEF_INIT  = 8'h10;
  localparam logic [7:0] ADDR_SNAP       = 8'h3F;
  localparam logic [7:0] ADDR_SLIPS      = 8'h40;
  localparam logic [7:0] ADDR_PHASE      = 8'h41;
  localparam logic [7:0] ADDR_INTEG      = 8'h42;
  localparam logic [7:0] ADDR_FIFO_DROPS      = 8'h48;
  localparam logic [7:0] ADDR_FIFO_HIGH       = 8'h49;
  localparam logic [7:0] ADDR_FIFO_LEVEL = 8'h4A;
  localparam logic [7:0] ADDR_COEF       = 8'h50;

  logic [7:0]  access_addr;
  logic        write_strobe;
  logic [15:0] write_data;
  logic [15:0] read_data;
  logic [1:0]  read_reply;
  logic [1:0]  write_reply;

  logic [7:0]  ctrl;
  logic [15:0] trim;
  logic [15:0] target;
  logic [7:0]  loop_gains;
  logic [13:0] phase_init;
  logic [3:0]  adapt_mu;
  logic [3:0]  adapt_leak;
  logic [CW-1:0] coef_init;
  logic        toggle_1x;
  logic        toggle_q;

  logic [1:0]  snap_request;
  logic [1:0]  snap_flight;
  logic [1:0]  snap_hit;
  logic [1:0]  snap_done;
  logic [1:0]  snap_interrupted;
  logic [1:0]  snap_ack;
  logic [1:0]  snap_ack_sync;
  logic [1:0]  snap_ok;
  logic [STATUS_1X_WIDTH-1:0] held_1x;
  logic [STATUS_Q_WIDTH-1:0] held_q;

  logic [2:0]  blocked;
  logic [1:0]  snap_blocked;
  logic        coef_init_addr;
  logic        coef_addr;
  logic        level_addr;
  logic        status_1x_addr;
  logic        status_q_addr;
  logic [4:0]  tap_index;
  logic [5:0]  level_index;

  ring_node u_node (
    .clk          (clk_ring),
    .rst_n        (rst_ring_n),
    .in_data      (ring_in_data),
    .in_valid     (ring_in_valid),
    .out_data     (ring_out_data),
    .out_valid    (ring_out_valid),
    .access_addr  (access_addr),
    .write_strobe (write_strobe),
    .write_data   (write_data),
    .read_data    (read_data),
    .read_reply   (read_reply),
    .write_reply  (write_reply)
  );

  // address decode
  assign tap_index      = 5'(access_addr - ADDR_COEF_INIT);
  assign level_index    = access_addr[5:0];
  assign coef_init_addr = (access_addr >= ADDR_COEF_INIT) && (access_addr < ADDR_COEF_INIT + 8'(EQ_TAPS));
  assign coef_addr      = (access_addr >= ADDR_COEF) && (access_addr < ADDR_COEF + 8'(EQ_TAPS));
  assign level_addr     = access_addr[7:6] == 2'b10;
  assign status_1x_addr = (access_addr == ADDR_SLIPS) || (access_addr == ADDR_PHASE) || (access_addr == ADDR_INTEG);
  assign status_q_addr  = (access_addr == ADDR_FIFO_DROPS) || (access_addr == ADDR_FIFO_HIGH) || (access_addr == ADDR_FIFO_LEVEL) || coef_addr || level_addr;

  // a domain takes no writes from the frame that sets its soft reset until
  // its release has come back through the synchronizer
  assign blocked      = ring_busy | ctrl[2:0];
  assign snap_blocked = {blocked[2], blocked[0]} | snap_flight;

  // write reply
  always_comb begin
    write_reply = REPLY_DONE;
    if (coef_init_addr) begin
      if (blocked[2])
        write_reply = REPLY_REFUSED;
    end else begin
      case (access_addr)
        ADDR_CTRL: ;
        ADDR_TRIM, ADDR_LOOP, ADDR_PHASE_INIT: begin
          if (blocked[0])
            write_reply = REPLY_REFUSED;
        end
        ADDR_TARGET: begin
          if (blocked[0] || blocked[2])
            write_reply = REPLY_REFUSED;
        end
        ADDR_ADAPT: begin
          if (blocked[2])
            write_reply = REPLY_REFUSED;
        end
        ADDR_SNAP: begin
          if ((write_data[1:0] & snap_blocked) != 2'b00)
            write_reply = REPLY_REFUSED;
        end
        default: write_reply = REPLY_ERROR;
      endcase
    end
  end

  // configuration registers
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      ctrl       <= 8'h90;
      trim       <= 16'h4000;
      target     <= 16'h0408;
      loop_gains <= 8'h43;
      phase_init <= 14'h2000;
      adapt_mu   <= 4'h6;
      adapt_leak <= 4'hE;
      toggle_1x  <= 1'b0;
      toggle_q   <= 1'b0;
    end else if (write_strobe && write_reply == REPLY_DONE) begin
      case (access_addr)
        ADDR_CTRL: begin
          ctrl      <= {write_data[7:4], 1'b0, write_data[2:0]};
          toggle_1x <= ~toggle_1x;
          toggle_q  <= ~toggle_q;
        end
        ADDR_TRIM: begin
          trim      <= write_data;
          toggle_1x <= ~toggle_1x;
        end
        ADDR_TARGET: begin
          target    <= write_data;
          toggle_1x <= ~toggle_1x;
          toggle_q  <= ~toggle_q;
        end
        ADDR_LOOP: begin
          loop_gains <= write_data[7:0];
          toggle_1x  <= ~toggle_1x;
        end
        ADDR_PHASE_INIT: begin
          phase_init <= write_data[13:0];
          toggle_1x  <= ~toggle_1x;
        end
        ADDR_ADAPT: begin
          adapt_mu   <= write_data[3:0];
          adapt_leak <= write_data[11:8];
          toggle_q   <= ~toggle_q;
        end
        default: begin
          if (coef_init_addr)
            toggle_q <= ~toggle_q;
        end
      endcase
    end
  end

  for (genvar i = 0; i < EQ_TAPS; i++) begin : g_coef_init
    always_ff @(posedge clk_ring) begin
      if (!rst_ring_n)
        coef_init[10*i +: 10] <= (i == MAIN_TAP) ? 10'd256 : 10'd0;
      else if (write_strobe && write_reply == REPLY_DONE && coef_init_addr && tap_index == 5'(i))
        coef_init[10*i +: 10] <= write_data[9:0];
    end
  end

  assign soft_rst_1x = ctrl[0];
  assign soft_rst_h  = ctrl[1];
  assign soft_rst_q  = ctrl[2];

  // configuration copies
  config_copy #(
    .WIDTH       (COPY_1X_WIDTH),
    .RESET_VALUE ({1'b1, 14'h2000, 8'h43, 16'h0408, 16'h4000})
  ) u_copy_1x (
    .clk    (clk_1x),
    .rst_n  (cfg_rst_1x_n),
    .toggle (toggle_1x),
    .held   ({ctrl[4], phase_init, loop_gains, target, trim}),
    .copy   ({cfg1_loop_en, cfg1_phase_init, cfg1_ki, cfg1_kp, cfg1_h1, cfg1_h0, cfg1_gain, cfg1_offset})
  );

  config_copy #(
    .WIDTH       (COPY_Q_WIDTH),
    .RESET_VALUE (COPY_Q_WIDTH'({1'b0, 1'b1, 1'b0, 4'hE, 4'h6, 16'h0408, CW'(256) << (10 * MAIN_TAP)}))
  ) u_copy_q (
    .clk    (clk_q),
    .rst_n  (cfg_rst_q_n),
    .toggle (toggle_q),
    .held   ({ctrl[6], ctrl[7], ctrl[5], adapt_leak, adapt_mu, target, coef_init}),
    .copy   ({cfgq_track_en, cfgq_leak_en, cfgq_lms_en, cfgq_leak, cfgq_mu, cfgq_h1, cfgq_h0, cfgq_coef_init})
  );

  // status snapshots
  status_snapshot #(.WIDTH(STATUS_1X_WIDTH)) u_snap_1x (
    .clk       (clk_1x),
    .cfg_rst_n (cfg_rst_1x_n),
    .rst_n     (rst_1x_n),
    .request   (snap_request[0]),
    .status    ({st_integ, st_phase, st_slips}),
    .held      (held_1x),
    .held_ok   (snap_ok[0]),
    .ack       (snap_ack[0])
  );

  status_snapshot #(.WIDTH(STATUS_Q_WIDTH)) u_snap_q (
    .clk       (clk_q),
    .cfg_rst_n (cfg_rst_q_n),
    .rst_n     (rst_q_n),
    .request   (snap_request[1]),
    .status    ({st_levels, st_coef, st_fifo_level, st_fifo_high, st_fifo_drops}),
    .held      (held_q),
    .held_ok   (snap_ok[1]),
    .ack       (snap_ack[1])
  );

  sync_2ff u_ack_1x (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (snap_ack[0]),
    .q     (snap_ack_sync[0])
  );

  sync_2ff u_ack_q (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (snap_ack[1]),
    .q     (snap_ack_sync[1])
  );

  // snapshot handshake
  for (genvar d = 0; d < 2; d++) begin : g_snap
    always_ff @(posedge clk_ring) begin
      if (!rst_ring_n) begin
        snap_request[d]     <= 1'b0;
        snap_flight[d]      <= 1'b0;
        snap_hit[d]         <= 1'b0;
        snap_done[d]        <= 1'b0;
        snap_interrupted[d] <= 1'b0;
      end else if (write_strobe && write_reply == REPLY_DONE && access_addr == ADDR_SNAP && write_data[d]) begin
        snap_request[d]     <= ~snap_request[d];
        snap_flight[d]      <= 1'b1;
        snap_hit[d]         <= 1'b0;
        snap_done[d]        <= 1'b0;
        snap_interrupted[d] <= 1'b0;
      end else if (snap_flight[d]) begin
        if (snap_ack_sync[d] == snap_request[d]) begin
          snap_flight[d]      <= 1'b0;
          snap_done[d]        <= ~snap_hit[d] & ~blocked[2*d] & snap_ok[d];
          snap_interrupted[d] <= snap_hit[d] | blocked[2*d] | ~snap_ok[d];
        end else if (blocked[2*d]) begin
          snap_hit[d] <= 1'b1;
        end
      end
    end
  end

  // read data
  always_comb begin
    read_reply = REPLY_DONE;
    read_data  = 16'd0;
    if (coef_init_addr) begin
      read_data = {6'd0, coef_init[10*tap_index +: 10]};
    end else if (coef_addr) begin
      read_data = {6'd0, held_q[36 + 10*(access_addr - ADDR_COEF) +: 10]};
    end else if (level_addr) begin
      read_data = {6'd0, held_q[36 + CW + 10*level_index +: 10]};
    end else begin
      case (access_addr)
        ADDR_CTRL:       read_data = {8'd0, ctrl};
        ADDR_TRIM:       read_data = trim;
        ADDR_TARGET:     read_data = target;
        ADDR_LOOP:       read_data = {8'd0, loop_gains};
        ADDR_PHASE_INIT: read_data = {2'd0, phase_init};
        ADDR_ADAPT:      read_data = {4'd0, adapt_leak, 4'd0, adapt_mu};
        ADDR_SNAP:       read_data = {5'd0, blocked, 2'd0, snap_interrupted, 2'd0, snap_done};
        ADDR_SLIPS:      read_data = held_1x[15:0];
        ADDR_PHASE:      read_data = {2'd0, held_1x[29:16]};
        ADDR_INTEG:      read_data = held_1x[45:30];
        ADDR_FIFO_DROPS:      read_data = held_q[15:0];
        ADDR_FIFO_HIGH:       read_data = {6'd0, held_q[25:16]};
        ADDR_FIFO_LEVEL: read_data = {6'd0, held_q[35:26]};
        default:         read_reply = REPLY_ERROR;
      endcase
    end

    // held status is only read between snapshots
    if ((status_1x_addr && snap_flight[0]) || (status_q_addr && snap_flight[1])) begin
      read_reply = REPLY_REFUSED;
      read_data  = 16'd0;
    end
  end

endmodule
