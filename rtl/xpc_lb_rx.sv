// Loopback packet receiver with the configuration registers and the error flag.
module xpc_lb_rx (
  input  logic         clk,
  input  logic         rst,

  // LOOPBACK PORT
  input  logic         lb_valid,
  input  logic         lb_last,
  input  logic [127:0] lb_data,
  output logic         lb_ready,

  // ENGINE
  input  logic         init_done,
  input  logic         eng_idle,
  output logic         cap_we,
  output logic [9:0]   cap_addr,     // {element, bin}
  output logic [127:0] cap_wdata,
  output logic         upd_start,
  output logic         upd_dir,
  output logic [15:0]  upd_mask,
  output logic [127:0] upd_pilot,

  // STATUS
  input  logic         err_frame,
  input  logic         err_singular,
  output logic         cal_error
);

  localparam logic [7:0] TYPE_MEASUREMENT = 8'h01;
  localparam logic [7:0] TYPE_CONFIG = 8'h02;
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_MASK = 8'h01;
  localparam logic [7:0] ADDR_PILOT_LO = 8'h02;
  localparam logic [7:0] ADDR_PILOT_HI = 8'h03;
  localparam logic [10:0] LAST_BEAT = 11'd1023;

  typedef enum logic [1:0] {
    HEADER,
    MEASURE,
    CONFIG,
    DISCARD
  } state_t;

  state_t        state_q;
  state_t        state_d;
  logic          ready_q;
  logic          capture_q;      // measurement payload goes to the capture SRAMs
  logic          capture_d;
  logic [10:0]   count_q;        // payload beats, stops at 1,024
  logic          dir_q;
  logic          enable_q;
  logic [15:0]   mask_q;
  logic [127:0]  pilot_q;
  logic          write_mask_q;   // configuration write of the beat before
  logic          write_pilot_lo_q;
  logic          write_pilot_hi_q;
  logic          ctrl_seen_q;
  logic [1:0]    ctrl_data_q;
  logic          cap_we_q;
  logic [9:0]    cap_addr_q;
  logic [127:0]  cap_wdata_q;
  logic          start_q;
  logic          error_q;

  logic          beat;
  logic [7:0]    field;
  logic          ctrl_write;
  logic          ctrl_seen;
  logic [1:0]    ctrl_data;
  logic          config_end;
  logic          error_type;
  logic          error_length;
  logic          error_address;
  logic          error_any;
  logic          clear;

  assign beat = lb_valid & ready_q;
  assign field = lb_data[127:120];

  // PACKET STATE
  always_comb begin
    state_d = state_q;
    capture_d = capture_q;
    if (beat) begin
      case (state_q)
        HEADER: begin
          capture_d = enable_q;
          if (!lb_last) begin
            if (field == TYPE_MEASUREMENT) begin
              state_d = MEASURE;
            end else if (field == TYPE_CONFIG) begin
              state_d = CONFIG;
            end else begin
              state_d = DISCARD;
            end
          end
        end
        default: begin
          if (lb_last) begin
            state_d = HEADER;
          end
        end
      endcase
    end
  end

  // A measurement payload waits for the engine, because the capture SRAMs
  // hold the parked taps until the broadcast is over. The update that starts
  // now clears eng_idle only at the next edge, so the start pulse also blocks.
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= HEADER;
      capture_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      state_q <= state_d;
      capture_q <= capture_d;
      if (state_d == MEASURE && capture_d) begin
        ready_q <= init_done & eng_idle & ~start_q;
      end else begin
        ready_q <= init_done;
      end
    end
  end

  assign lb_ready = ready_q & ~rst;

  // MEASUREMENT
  always_ff @(posedge clk) begin
    if (beat && state_q == HEADER) begin
      count_q <= '0;
      dir_q <= lb_data[0];
    end else if (beat && state_q == MEASURE && !count_q[10]) begin
      count_q <= count_q + 11'd1;
    end
  end

  assign error_length = beat & lb_last & ((state_q == HEADER && field == TYPE_MEASUREMENT) || (state_q == MEASURE && count_q != LAST_BEAT));

  // CAPTURE WRITE
  always_ff @(posedge clk) begin
    if (rst) begin
      cap_we_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      cap_we_q <= beat & (state_q == MEASURE) & capture_q & ~count_q[10];
      start_q <= beat & lb_last & (state_q == MEASURE) & capture_q & (count_q == LAST_BEAT);
    end
  end

  always_ff @(posedge clk) begin
    cap_addr_q <= count_q[9:0];
    cap_wdata_q <= lb_data;
  end

  assign cap_we = cap_we_q;
  assign cap_addr = cap_addr_q;
  assign cap_wdata = cap_wdata_q;
  assign upd_start = start_q;
  assign upd_dir = dir_q;

  // CONFIGURATION REGISTERS
  assign ctrl_write = beat & (state_q == CONFIG) & (field == ADDR_CTRL);
  assign ctrl_seen = ctrl_seen_q | ctrl_write;
  assign ctrl_data = ctrl_write ? lb_data[1:0] : ctrl_data_q;
  assign config_end = beat & lb_last & (state_q == CONFIG);
  assign error_address = beat & (state_q == CONFIG) & (field > ADDR_PILOT_HI);

  always_ff @(posedge clk) begin
    if (beat && state_q == HEADER) begin
      ctrl_seen_q <= 1'b0;
    end else if (ctrl_write) begin
      ctrl_seen_q <= 1'b1;
      ctrl_data_q <= lb_data[1:0];
    end
  end

  // The mask and the pilots are written one cycle after their beat, from
  // the beat's copy in cap_wdata_q, so that the address decode does not
  // reach their 80 registers from the port in one cycle. The engine takes
  // them only at the start of an update, which comes at least 1,025 cycles
  // after the last beat of a configuration packet ahead of it, so the extra
  // cycle is not seen at the ports. The enable is written at once, because
  // the next packet's header reads it.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_mask_q <= 1'b0;
      write_pilot_lo_q <= 1'b0;
      write_pilot_hi_q <= 1'b0;
    end else begin
      write_mask_q <= beat & (state_q == CONFIG) & (field == ADDR_MASK);
      write_pilot_lo_q <= beat & (state_q == CONFIG) & (field == ADDR_PILOT_LO);
      write_pilot_hi_q <= beat & (state_q == CONFIG) & (field == ADDR_PILOT_HI);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b1;
      mask_q <= 16'hffff;
      pilot_q <= '0;
    end else begin
      if (config_end && ctrl_seen) begin
        enable_q <= ctrl_data[0];
      end
      if (write_mask_q) begin
        mask_q <= cap_wdata_q[15:0];
      end
      if (write_pilot_lo_q) begin
        pilot_q[63:0] <= cap_wdata_q[63:0];
      end
      if (write_pilot_hi_q) begin
        pilot_q[127:64] <= cap_wdata_q[63:0];
      end
    end
  end

  assign upd_mask = mask_q;
  assign upd_pilot = pilot_q;

  // ERROR FLAG
  // An error raised in the cycle of a clear wins over the clear.
  assign error_type = beat & (state_q == HEADER) & (field != TYPE_MEASUREMENT) & (field != TYPE_CONFIG);
  assign error_any = error_type | error_length | error_address | err_frame | err_singular;
  assign clear = config_end & ctrl_seen & ctrl_data[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      error_q <= 1'b0;
    end else begin
      error_q <= error_any | (error_q & ~clear);
    end
  end

  assign cal_error = error_q;

endmodule
