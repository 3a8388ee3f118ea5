// Frequency response of one element's fitted taps at one bin, as a block floating-point matrix.
module xpc_eng_response
  import xpc_pkg::*;
(
  input  logic                        clk,
  input  logic                        start,
  input  logic [5:0]                  bin,
  input  logic [4*FIR_SET_BITS-1:0]   firs,     // HH, HV, VH, VV, each {Q, I} per tap
  output logic [124:0]                z         // complete from cycle 20 to cycle 32 after start
);

  localparam int ACC = 30;
  localparam int SET = FIR_SET_BITS;
  localparam int TAP = 2 * TAP_BITS;
  localparam int ENTRY_BITS = 2 * MANT_BITS;
  localparam int UNIT_SHIFT = 14;                           // w(0) is 16384
  localparam int RESPONSE_EXP = 4;                          // a tap times a twiddle is 2^24 per unit

  // Quarter wave of 16384 sin(2 pi m / 64), rounded half to even
  localparam logic [14:0] QUARTER [17] = '{
    15'd0,     15'd1606,  15'd3196,  15'd4756,
    15'd6270,  15'd7723,  15'd9102,  15'd10394,
    15'd11585, 15'd12665, 15'd13623, 15'd14449,
    15'd15137, 15'd15679, 15'd16069, 15'd16305,
    15'd16384
  };

  function automatic logic signed [15:0] sine(input logic [5:0] angle);
    logic [4:0] fold;
    fold = angle[4] ? 5'd16 - {1'b0, angle[3:0]} : {1'b0, angle[3:0]};
    return angle[5] ? -$signed({1'b0, QUARTER[fold]}) : $signed({1'b0, QUARTER[fold]});
  endfunction

  // SCHEDULE
  // Cycles 1 to 12 select FIR k = (c - 1) / 3 and tap n = (c - 1) % 3 + 1,
  // for four taps per FIR. Tap 0 is taken with tap 1, so FIR k is read only
  // in cycles 3k + 1 to 3k + 3, and the engine may park the next element's
  // FIR k from cycle 3k + 4 on.
  logic [19:1] cycle_q;
  logic [5:0]  bin_q;
  logic [1:0]  fir_select_q;
  logic [1:0]  tap_select_q;

  always_ff @(posedge clk) begin
    cycle_q <= {cycle_q[18:1], start};
  end

  always_ff @(posedge clk) begin
    if (start) begin
      bin_q <= bin;
      fir_select_q <= 2'd0;
      tap_select_q <= 2'd1;
    end else if (tap_select_q == 2'd3) begin
      fir_select_q <= fir_select_q + 2'd1;
      tap_select_q <= 2'd1;
    end else begin
      tap_select_q <= tap_select_q + 2'd1;
    end
  end

  // OPERANDS, CYCLES 1 TO 12
  logic [SET-1:0]      fir_set;
  logic [5:0]          angle;
  logic [TAP-1:0]      tap_q;
  logic [TAP-1:0]      base_q;
  logic signed [15:0]  cos_q;
  logic signed [15:0]  sin_q;
  logic                first_q;
  logic                last_q;
  logic [1:0]          fir_q;

  assign fir_set = firs[SET*fir_select_q +: SET];
  assign angle = 6'(bin_q * tap_select_q);

  always_ff @(posedge clk) begin
    tap_q <= fir_set[TAP*tap_select_q +: TAP];
    base_q <= fir_set[TAP-1:0];
    cos_q <= sine(angle + 6'd16);
    sin_q <= sine(angle);
    first_q <= |cycle_q[12:1] & (tap_select_q == 2'd1);
    last_q <= |cycle_q[12:1] & (tap_select_q == 2'd3);
    fir_q <= fir_select_q;
  end

  // PRODUCTS, CYCLES 2 TO 13
  // t * conj(w) is (tI cos + tQ sin, tQ cos - tI sin).
  logic [ACC-1:0] real_sum;
  logic [ACC-1:0] real_carry;
  logic [ACC-1:0] imag_sum;
  logic [ACC-1:0] imag_carry;
  logic [ACC-1:0] real_sum_q;
  logic [ACC-1:0] real_carry_q;
  logic [ACC-1:0] imag_sum_q;
  logic [ACC-1:0] imag_carry_q;
  logic [TAP-1:0] base_product_q;
  logic           first_product_q;
  logic           last_product_q;
  logic [1:0]     fir_product_q;

  xpc_eng_booth_sum #(
    .COUNT   (2),
    .A_WIDTH (16),
    .B_WIDTH (TAP_BITS),
    .WIDTH   (ACC)
  ) u_real (
    .a      ({sin_q, cos_q}),
    .b      ({tap_q[TAP-1:TAP_BITS], tap_q[TAP_BITS-1:0]}),
    .negate (2'b00),
    .addend (1'b0),
    .sum    (real_sum),
    .carry  (real_carry)
  );

  xpc_eng_booth_sum #(
    .COUNT   (2),
    .A_WIDTH (16),
    .B_WIDTH (TAP_BITS),
    .WIDTH   (ACC)
  ) u_imag (
    .a      ({sin_q, cos_q}),
    .b      ({tap_q[TAP_BITS-1:0], tap_q[TAP-1:TAP_BITS]}),
    .negate (2'b10),
    .addend (1'b0),
    .sum    (imag_sum),
    .carry  (imag_carry)
  );

  always_ff @(posedge clk) begin
    real_sum_q <= real_sum;
    real_carry_q <= real_carry;
    imag_sum_q <= imag_sum;
    imag_carry_q <= imag_carry;
    base_product_q <= base_q;
    first_product_q <= first_q;
    last_product_q <= last_q;
    fir_product_q <= fir_q;
  end

  // ACCUMULATION, CYCLES 3 TO 14
  // Each FIR starts from tap 0 times w(0), and its sum is kept in the cycle
  // of its last tap, with the magnitudes that set the shared exponent.
  logic [ACC-1:0]   real_start;
  logic [ACC-1:0]   imag_start;
  logic [ACC-1:0]   real_total;
  logic [ACC-1:0]   imag_total;
  logic [ACC-1:0]   real_acc_q;
  logic [ACC-1:0]   imag_acc_q;
  logic [ACC-1:0]   real_entry_q [4];
  logic [ACC-1:0]   imag_entry_q [4];
  logic [ACC-2:0]   combined_q;

  assign real_start = first_product_q ? ACC'($signed(base_product_q[TAP_BITS-1:0])) << UNIT_SHIFT : real_acc_q;
  assign imag_start = first_product_q ? ACC'($signed(base_product_q[TAP-1:TAP_BITS])) << UNIT_SHIFT : imag_acc_q;
  assign real_total = real_start + real_sum_q + real_carry_q;
  assign imag_total = imag_start + imag_sum_q + imag_carry_q;

  always_ff @(posedge clk) begin
    real_acc_q <= real_total;
    imag_acc_q <= imag_total;
    if (last_product_q) begin
      real_entry_q[fir_product_q] <= real_total;
      imag_entry_q[fir_product_q] <= imag_total;
      combined_q <= ((fir_product_q == 2'd0) ? '0 : combined_q)
                  | (real_total[ACC-2:0] ^ {(ACC-1){real_total[ACC-1]}})
                  | (imag_total[ACC-2:0] ^ {(ACC-1){imag_total[ACC-1]}});
    end
  end

  // SHARED EXPONENT, CYCLE 15
  logic [5:0]          shift;
  logic [EXP_BITS-1:0] exp_out;
  logic [5:0]          shift_q;
  logic [EXP_BITS-1:0] exp_q;

  xpc_eng_bfp_exp #(
    .WIDTH      (ACC - 1),
    .EXP_WIDTH  (7),
    .SHIFT_MIN  (0),
    .SHIFT_BITS (6)
  ) u_exp (
    .combined (combined_q),
    .exp_in   (7'(RESPONSE_EXP)),
    .shift    (shift),
    .exp_out  (exp_out)
  );

  always_ff @(posedge clk) begin
    if (cycle_q[15]) begin
      shift_q <= shift;
      exp_q <= exp_out;
    end
  end

  // MANTISSAS, CYCLES 16 TO 19
  // One entry per cycle, FIR k in cycle 16 + k, through one aligner per part.
  logic [1:0]           out_fir_q;
  logic [ACC-1:0]       real_out;
  logic [ACC-1:0]       imag_out;
  logic [MANT_BITS-1:0] real_mantissa;
  logic [MANT_BITS-1:0] imag_mantissa;

  always_ff @(posedge clk) begin
    out_fir_q <= cycle_q[15] ? 2'd0 : out_fir_q + 2'd1;
  end

  assign real_out = real_entry_q[out_fir_q];
  assign imag_out = imag_entry_q[out_fir_q];

  xpc_eng_bfp_shift #(
    .WIDTH      (ACC - 1),
    .SHIFT_MIN  (0),
    .SHIFT_BITS (6),
    .SATURATE   (1'b1)
  ) u_real_shift (
    .magnitude (real_out[ACC-2:0] ^ {(ACC-1){real_out[ACC-1]}}),
    .sign      (real_out[ACC-1]),
    .shift     (shift_q),
    .mantissa  (real_mantissa)
  );

  xpc_eng_bfp_shift #(
    .WIDTH      (ACC - 1),
    .SHIFT_MIN  (0),
    .SHIFT_BITS (6),
    .SATURATE   (1'b1)
  ) u_imag_shift (
    .magnitude (imag_out[ACC-2:0] ^ {(ACC-1){imag_out[ACC-1]}}),
    .sign      (imag_out[ACC-1]),
    .shift     (shift_q),
    .mantissa  (imag_mantissa)
  );

  // RESULT
  // The entries shift in from the top, so HH ends at the bottom.
  logic [EXP_BITS-1:0]     z_exp_q;
  logic [4*ENTRY_BITS-1:0] z_entries_q;

  always_ff @(posedge clk) begin
    if (cycle_q[16]) begin
      z_exp_q <= exp_q;
    end
    if (|cycle_q[19:16]) begin
      z_entries_q <= {imag_mantissa, real_mantissa, z_entries_q[4*ENTRY_BITS-1:ENTRY_BITS]};
    end
  end

  assign z = {z_exp_q, z_entries_q};

endmodule
