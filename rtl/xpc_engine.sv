// Estimate-invert engine: correction update, tap fit and tap broadcast.
module xpc_engine
  import xpc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // CAPTURE WRITES
  input  logic                    cap_we,
  input  logic [9:0]              cap_addr,
  input  logic [127:0]            cap_wdata,

  // UPDATE REQUEST
  input  logic                    upd_start,
  input  logic                    upd_dir,
  input  logic [ELEMENTS-1:0]     upd_mask,
  input  logic [2*BINS-1:0]       upd_pilot,

  // STATUS
  output logic                    eng_idle,
  output logic                    init_done,
  output logic                    cal_busy,
  output logic                    err_singular,

  // CONTROL REGISTERS
  input  logic                    frz,
  input  logic                    dir,
  input  logic                    dir_pending,
  output logic                    burst_active,

  // TAP BROADCAST
  output logic [TILES-1:0]        tap_we,
  output logic                    tap_elem,
  output logic [1:0]              tap_fir,
  output logic                    tap_bank,
  output logic [FIR_SET_BITS-1:0] tap_data,

  // SRAMS
  output logic [11:0]             ram_req,
  output logic [11:0]             ram_we,
  output logic [11:0][7:0]        ram_addr,
  output logic [11:0][127:0]      ram_wdata,
  input  logic [11:0][127:0]      ram_rdata
);

  localparam int STAGES = 8;                          // slots from capture read to the last parking write
  localparam int BFP = 8 * MANT_BITS + EXP_BITS;
  localparam logic [BFP-1:0] IDENTITY = {5'd15, 15'd0, 15'd8192, 60'd0, 15'd0, 15'd8192};

  // Element-bin in each of the last eight slots, {element, bin}
  logic [9:0]            slot_bin_q [STAGES];
  logic [STAGES-1:0]     slot_valid_q;
  logic [3:0]            phase_q;                     // cycle within the 16-cycle slot
  logic                  update_q;
  logic                  sweep_q;
  logic [7:0]            sweep_addr_q;
  logic                  init_done_q;
  logic                  busy_q;
  logic                  idle_q;
  logic                  direction_q;                 // measured direction, the bank to write
  logic [ELEMENTS-1:0]   mask_q;
  logic [2*BINS-1:0]     pilot_q;

  logic                  update_end;
  logic                  bcast_done;
  logic                  identity_done;

  // UPDATE SEQUENCE
  assign update_end = update_q & (phase_q == 4'd1) & slot_valid_q[7] & (slot_bin_q[7] == 10'd1023);

  always_ff @(posedge clk) begin
    if (rst) begin
      update_q <= 1'b0;
      slot_valid_q <= '0;
    end else if (upd_start && idle_q) begin
      update_q <= 1'b1;
      slot_valid_q <= STAGES'(1);
    end else if (update_end) begin
      update_q <= 1'b0;
      slot_valid_q <= '0;
    end else if (update_q && phase_q == 4'd15) begin
      slot_valid_q <= {slot_valid_q[STAGES-2:0], slot_valid_q[0] & (slot_bin_q[0] != 10'd1023)};
    end
  end

  always_ff @(posedge clk) begin
    if (upd_start && idle_q) begin
      phase_q <= '0;
      slot_bin_q[0] <= '0;
    end else begin
      phase_q <= phase_q + 4'd1;
      if (phase_q == 4'd15) begin
        slot_bin_q[0] <= slot_bin_q[0] + 10'd1;
        for (int stage = 1; stage < STAGES; stage++) begin
          slot_bin_q[stage] <= slot_bin_q[stage - 1];
        end
      end
    end
  end

  // The staged mask and pilots are taken once, so a configuration packet
  // during the update applies only to the next one.
  always_ff @(posedge clk) begin
    if (upd_start && idle_q) begin
      direction_q <= upd_dir;
      mask_q <= upd_mask;
      pilot_q <= upd_pilot;
    end
  end

  // IDENTITY SWEEP
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_q <= 1'b1;
      sweep_addr_q <= '0;
    end else if (sweep_q) begin
      sweep_addr_q <= sweep_addr_q + 8'd1;
      if (sweep_addr_q == 8'd255) begin
        sweep_q <= 1'b0;
      end
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      init_done_q <= 1'b0;
      busy_q <= 1'b0;
      idle_q <= 1'b0;
    end else if (!init_done_q) begin
      init_done_q <= ~sweep_q & identity_done;
      busy_q <= ~(~sweep_q & identity_done);
      idle_q <= ~sweep_q & identity_done;
    end else if (upd_start && idle_q) begin
      busy_q <= 1'b1;
      idle_q <= 1'b0;
    end else if (bcast_done) begin
      busy_q <= 1'b0;
      idle_q <= 1'b1;
    end
  end

  // The update request comes from a register in the cycle after the last
  // beat, so cal_busy rises with it and busy_q follows one cycle later.
  assign init_done = init_done_q;
  assign cal_busy = busy_q | upd_start;
  assign eng_idle = idle_q;

  // STAGE 1 AND 2, DEROTATION AND INVERSE
  logic [3:0]   fetch_elem;
  logic [5:0]   fetch_bin;
  logic [127:0] cap_rdata;
  logic         invert_start;
  logic [BFP-1:0] rinv;
  logic         singular;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         invert_done;
  logic         product_done;
  /* verilator lint_on UNUSEDSIGNAL */

  assign fetch_elem = slot_bin_q[0][9:6];
  assign fetch_bin = slot_bin_q[0][5:0];
  assign invert_start = slot_valid_q[0] & (phase_q == 4'd3);

  // The schedule takes rinv at phase 7 of the next slot and z at phase 5 of
  // the slot after, so it relies on both units holding each result until the
  // next one. Their done pulses are not used.
  xpc_eng_invert u_invert (
    .clk      (clk),
    .rst      (rst),
    .start    (invert_start),
    .raw      (cap_rdata),
    .pilot    (pilot_q[2*fetch_bin +: 2]),
    .done     (invert_done),
    .rinv     (rinv),
    .singular (singular)
  );

  // STAGE 3, CORRECTION UPDATE
  logic [3:0]     product_elem;
  logic [3:0]     write_elem;
  logic [BFP-1:0] corr_rdata;
  logic           product_start;
  logic [BFP-1:0] product;
  logic           singular_product_q;
  logic           singular_write_q;
  logic           write_back;
  logic           error_q;

  assign product_elem = slot_bin_q[1][9:6];
  assign write_elem = slot_bin_q[2][9:6];
  assign product_start = slot_valid_q[1] & (phase_q == 4'd7);

  // Downlink corrects ahead of the hardware (C * Rinv), uplink after it (Rinv * C).
  xpc_eng_cmatmul u_cmatmul (
    .clk   (clk),
    .rst   (rst),
    .start (product_start),
    .x     (direction_q ? rinv : corr_rdata),
    .y     (direction_q ? corr_rdata : rinv),
    .done  (product_done),
    .z     (product)
  );

  always_ff @(posedge clk) begin
    if (phase_q == 4'd7) begin
      singular_product_q <= singular;
    end
    if (phase_q == 4'd4) begin
      singular_write_q <= singular_product_q;
    end
  end

  assign write_back = slot_valid_q[2] & (phase_q == 4'd5) & mask_q[write_elem] & ~singular_write_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_q <= 1'b0;
    end else begin
      error_q <= slot_valid_q[2] & (phase_q == 4'd5) & mask_q[write_elem] & singular_write_q;
    end
  end

  assign err_singular = error_q;

  // An element whose every bin is singular keeps its correction and its
  // taps. Its fit would smooth the kept response again on every update.
  logic [ELEMENTS-1:0] measured_q;

  always_ff @(posedge clk) begin
    if (upd_start && idle_q) begin
      measured_q <= '0;
    end else if (write_back) begin
      measured_q[write_elem] <= 1'b1;
    end
  end

  // STAGE 4, SMOOTHING
  // Pass 1 reads the five exponents of the window and pass 2 the words again.
  logic [3:0]  smooth_elem;
  logic [5:0]  smooth_bin;
  logic        window_read;
  logic [2:0]  window_pos;
  logic [7:0]  window_sum;
  logic [5:0]  window_bin;
  logic [3:0]  weight_q;                      // {clear, 2, 4, 1}
  logic [3:0]  operand_cycle;
  logic [5:0]  operand_bin;
  logic [23:0] operand;

  assign smooth_elem = slot_bin_q[4][9:6];
  assign smooth_bin = slot_bin_q[4][5:0];
  assign window_read = slot_valid_q[4] & (phase_q >= 4'd6);
  assign window_pos = (phase_q >= 4'd11) ? 3'(phase_q - 4'd11) : 3'(phase_q - 4'd6);
  assign window_sum = {2'd0, smooth_bin} + {5'd0, window_pos} - 8'd2;

  // Bins outside the band repeat bin 0 or bin 63.
  always_comb begin
    if (window_sum[7]) begin
      window_bin = 6'd0;
    end else if (window_sum[6]) begin
      window_bin = 6'd63;
    end else begin
      window_bin = window_sum[5:0];
    end
  end

  // Window weights for the words that arrive in the next cycle, then the
  // clear once the sums are held
  always_ff @(posedge clk) begin
    case (phase_q)
      4'd13: weight_q <= 4'b0001;
      4'd14: weight_q <= 4'b0010;
      4'd15: weight_q <= 4'b0110;
      4'd0: weight_q <= 4'b0010;
      4'd1: weight_q <= 4'b0001;
      4'd4: weight_q <= 4'b1000;
      default: weight_q <= 4'b0000;
    endcase
  end

  assign operand_cycle = phase_q - 4'd5;
  assign operand_bin = (phase_q >= 4'd5) ? slot_bin_q[5][5:0] : slot_bin_q[6][5:0];

  xpc_eng_smooth u_smooth (
    .clk       (clk),
    .word      (corr_rdata),
    .exp_first (phase_q == 4'd9),
    .exp_next  ((phase_q >= 4'd10) & (phase_q <= 4'd13)),
    .weight    (weight_q),
    .hold      (phase_q == 4'd4),
    .select    ({operand_cycle[3], operand_cycle[2:1]}),
    .operand   (operand)
  );

  // STAGE 5 AND 6, PROJECTION AND TAP ROUNDING
  logic [FIR_SET_BITS-1:0] park_word;
  logic                    park_early;
  logic                    park_late;
  logic                    park;
  logic [3:0]              park_elem;
  logic [1:0]              park_fir;

  xpc_eng_proj u_proj (
    .clk       (clk),
    .term      (operand_cycle[3]),
    .part      (operand_cycle[0]),
    .bin       (operand_bin),
    .operand   (operand),
    .park_word (park_word)
  );

  // FIR sets 0 to 2 are parked in the slot after the last bin's projection
  // and set 3 in the first cycles of the slot after that.
  assign park_early = slot_valid_q[6] & (slot_bin_q[6][5:0] == 6'd63) & phase_q[0] & (phase_q >= 4'd11);
  assign park_late = slot_valid_q[7] & (slot_bin_q[7][5:0] == 6'd63) & (phase_q == 4'd1);
  assign park = park_early | park_late;
  assign park_elem = park_late ? slot_bin_q[7][9:6] : slot_bin_q[6][9:6];
  assign park_fir = park_late ? 2'd3 : 2'(phase_q[3:1] - 3'd5);

  // STAGE 7, WRITE-BACK OF THE TAPS' RESPONSE
  // The stored correction becomes the response of the taps just fitted, so
  // that the next update of this direction multiplies its inverse into what
  // the tiles apply. One bin is done per slot from the parked FIR sets: the
  // response starts at phase 2, reads the sets at phases 3, 6, 9 and 12, and
  // is written at phase 4 of the next slot. These phases are free on both
  // SRAMs, and the broadcast waits until the last write. Every element runs
  // through the sequence, so the broadcast always starts at the same cycle,
  // but only one with new taps is written.
  logic        writeback_run_q;
  logic [3:0]  writeback_elem_q;
  logic [5:0]  writeback_bin_q;
  logic [10:0] writeback_stage_q [2];         // {valid, element, bin}, this slot's and the last
  logic        writeback_busy;
  logic        writeback_read;
  logic        response_start;
  logic        response_write;
  logic [BFP-1:0] response;
  logic        pass_over_q;
  logic        bcast_start;

  assign response_start = writeback_run_q & (phase_q == 4'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      writeback_run_q <= 1'b0;
    end else if (park_late) begin
      writeback_run_q <= 1'b1;
      writeback_elem_q <= park_elem;
      writeback_bin_q <= '0;
    end else if (response_start) begin
      writeback_bin_q <= writeback_bin_q + 6'd1;
      if (writeback_bin_q == 6'd63) begin
        writeback_run_q <= 1'b0;
      end
    end
  end

  // After a reset the stages hold no start within two slots, well inside the
  // identity sweep, which wins the SRAMs.
  always_ff @(posedge clk) begin
    if (phase_q == 4'd2) begin
      writeback_stage_q[0] <= {response_start, writeback_elem_q, writeback_bin_q};
      writeback_stage_q[1] <= writeback_stage_q[0];
    end
  end

  assign writeback_read = writeback_stage_q[0][10]
                        & ((phase_q == 4'd3) | (phase_q == 4'd6) | (phase_q == 4'd9) | (phase_q == 4'd12));
  assign response_write = writeback_stage_q[1][10] & measured_q[writeback_stage_q[1][9:6]] & (phase_q == 4'd4);
  assign writeback_busy = writeback_run_q | writeback_stage_q[1][10];

  xpc_eng_response u_response (
    .clk     (clk),
    .start   (response_start),
    .bin     (writeback_bin_q),
    .fir_set (cap_rdata[FIR_SET_BITS-1:0]),
    .z       (response)
  );

  // The last parking and update_end share a cycle, so the write-back is
  // looked at from the next one.
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_over_q <= 1'b0;
    end else if (update_end) begin
      pass_over_q <= 1'b1;
    end else if (!writeback_busy) begin
      pass_over_q <= 1'b0;
    end
  end

  assign bcast_start = pass_over_q & ~writeback_busy;

  // BROADCAST
  logic                    bcast_read;
  logic [3:0]              bcast_elem;
  logic [1:0]              bcast_fir;

  xpc_eng_bcast u_bcast (
    .clk           (clk),
    .rst           (rst),
    .start         (bcast_start),
    .mask          (measured_q),
    .bank          (direction_q),
    .done          (bcast_done),
    .identity_done (identity_done),
    .read          (bcast_read),
    .read_elem     (bcast_elem),
    .read_fir      (bcast_fir),
    .read_data     (cap_rdata[FIR_SET_BITS-1:0]),
    .frz           (frz),
    .dir           (dir),
    .dir_pending   (dir_pending),
    .burst_active  (burst_active),
    .tap_we        (tap_we),
    .tap_elem      (tap_elem),
    .tap_fir       (tap_fir),
    .tap_bank      (tap_bank),
    .tap_data      (tap_data)
  );

  // CAPTURE SRAM PORT
  logic         cap_req;
  logic         cap_write;
  logic [1:0]   cap_group;
  logic [7:0]   cap_word;
  logic [127:0] cap_data;
  logic [1:0]   cap_read_group_q [3];

  always_comb begin
    cap_req = 1'b1;
    cap_write = 1'b0;
    cap_group = fetch_elem[3:2];
    cap_word = {fetch_elem[1:0], fetch_bin};
    cap_data = 128'(park_word);
    if (cap_we) begin
      cap_write = 1'b1;
      cap_group = cap_addr[9:8];
      cap_word = cap_addr[7:0];
      cap_data = cap_wdata;
    end else if (park) begin
      cap_write = 1'b1;
      cap_group = park_elem[3:2];
      cap_word = {park_elem[1:0], 4'd0, park_fir};
    end else if (writeback_read) begin
      cap_group = writeback_stage_q[0][9:8];
      cap_word = {writeback_stage_q[0][7:6], 4'd0, 2'(phase_q / 4'd3 - 4'd1)};
    end else if (bcast_read) begin
      cap_group = bcast_elem[3:2];
      cap_word = {bcast_elem[1:0], 4'd0, bcast_fir};
    end else if (!(slot_valid_q[0] && phase_q == 4'd0)) begin
      cap_req = 1'b0;
    end
  end

  for (genvar ram = 0; ram < 4; ram++) begin : g_cap
    assign ram_req[ram] = cap_req & (cap_group == 2'(ram));
    assign ram_we[ram] = cap_write;
    assign ram_addr[ram] = cap_word;
    assign ram_wdata[ram] = cap_data;
  end

  // Read data follows the SRAM of the latest read, three cycles later.
  always_ff @(posedge clk) begin
    if (cap_req && !cap_write) begin
      cap_read_group_q[0] <= cap_group;
    end
    cap_read_group_q[1] <= cap_read_group_q[0];
    cap_read_group_q[2] <= cap_read_group_q[1];
  end

  assign cap_rdata = ram_rdata[cap_read_group_q[2]];

  // CORRECTION SRAM PORTS
  logic           corr_req;
  logic           corr_write;
  logic [1:0]     corr_group;
  logic [7:0]     corr_word;
  logic [BFP-1:0] corr_data;
  logic [1:0]     corr_read_group_q [3];

  always_comb begin
    corr_req = 1'b1;
    corr_write = 1'b0;
    corr_group = smooth_elem[3:2];
    corr_word = {smooth_elem[1:0], window_bin};
    corr_data = product;
    if (sweep_q) begin
      corr_write = 1'b1;
      corr_word = sweep_addr_q;
      corr_data = IDENTITY;
    end else if (response_write) begin
      corr_write = 1'b1;
      corr_group = writeback_stage_q[1][9:8];
      corr_word = writeback_stage_q[1][7:0];
      corr_data = response;
    end else if (slot_valid_q[1] && phase_q == 4'd1) begin
      corr_group = product_elem[3:2];
      corr_word = {product_elem[1:0], slot_bin_q[1][5:0]};
    end else if (write_back) begin
      corr_write = 1'b1;
      corr_group = write_elem[3:2];
      corr_word = {write_elem[1:0], slot_bin_q[2][5:0]};
    end else if (!window_read) begin
      corr_req = 1'b0;
    end
  end

  for (genvar ram = 0; ram < 8; ram++) begin : g_corr
    assign ram_req[4+ram] = sweep_q | (corr_req & (corr_group == 2'(ram % 4)) & (direction_q == 1'(ram / 4)));
    assign ram_we[4+ram] = corr_write;
    assign ram_addr[4+ram] = corr_word;
    assign ram_wdata[4+ram] = 128'(corr_data);
  end

  always_ff @(posedge clk) begin
    if (corr_req && !corr_write) begin
      corr_read_group_q[0] <= corr_group;
    end
    corr_read_group_q[1] <= corr_read_group_q[0];
    corr_read_group_q[2] <= corr_read_group_q[1];
  end

  assign corr_rdata = ram_rdata[{direction_q ? 2'd2 : 2'd1, corr_read_group_q[2]}][BFP-1:0];

endmodule
