// Frequency response of one element's fitted taps at one bin, as a correction word.
module xpc_eng_response
  import xpc_pkg::*;
(
  input  logic                    clk,
  input  logic                    start,
  input  logic [5:0]              bin,
  input  logic [FIR_SET_BITS-1:0] fir_set,  // {Q, I} per tap, FIR k in cycles 4 + 3k to 6 + 3k
  output logic [124:0]            z         // in cycle 18 after start
);

  localparam int ACC = 29;
  localparam int TAP = 2 * TAP_BITS;
  localparam int ENTRY_BITS = 2 * MANT_BITS;
  localparam int UNIT_SHIFT = 14;                           // w(0) is 16384
  localparam int HALF = 2 ** (UNIT_SHIFT - 1);
  localparam logic [EXP_BITS-1:0] RESPONSE_EXP = 5'd18;     // 1.0 is 1024, as a tap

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
  // Cycles 4 to 15 after start take tap n = 1 to 3 of FIR 0 to 3 in turn,
  // while the FIR set arrives from the capture SRAM.
  logic [3:0] cycle_q;
  logic [1:0] tap_q;                                        // n - 1
  logic [1:0] fir_q;
  logic [5:0] bin_q;
  logic       operand;

  always_ff @(posedge clk) begin
    if (start) begin
      cycle_q <= 4'd1;
      bin_q <= bin;
    end else begin
      cycle_q <= cycle_q + 4'd1;
    end
    if (cycle_q == 4'd3) begin
      tap_q <= 2'd0;
      fir_q <= 2'd0;
    end else if (tap_q == 2'd2) begin
      tap_q <= 2'd0;
      fir_q <= fir_q + 2'd1;
    end else begin
      tap_q <= tap_q + 2'd1;
    end
  end

  assign operand = cycle_q >= 4'd4;

  // OPERANDS
  logic [5:0]         angle;
  logic [TAP-1:0]     tap_value_q;
  logic [TAP-1:0]     base_q;
  logic signed [15:0] cos_q;
  logic signed [15:0] sin_q;
  logic               first_q;
  logic               last_q;
  logic [1:0]         fir_operand_q;

  assign angle = 6'(bin_q * ({4'd0, tap_q} + 6'd1));

  always_ff @(posedge clk) begin
    tap_value_q <= fir_set[TAP*tap_q + TAP +: TAP];
    base_q <= fir_set[TAP-1:0];
    cos_q <= sine(angle + 6'd16);
    sin_q <= sine(angle);
    first_q <= operand & (tap_q == 2'd0);
    last_q <= operand & (tap_q == 2'd2);
    fir_operand_q <= fir_q;
  end

  // PRODUCTS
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
    .b      ({tap_value_q[TAP-1:TAP_BITS], tap_value_q[TAP_BITS-1:0]}),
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
    .b      ({tap_value_q[TAP_BITS-1:0], tap_value_q[TAP-1:TAP_BITS]}),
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
    fir_product_q <= fir_operand_q;
  end

  // ACCUMULATION
  // Each FIR starts from tap 0 times w(0) and half a unit, so that its top
  // bits are the response rounded half up to 1/1024. FIRs 0 to 2 are kept as
  // they finish, and FIR 3 stays in the accumulators until cycle 22.
  logic [ACC-1:0]       real_start;
  logic [ACC-1:0]       imag_start;
  logic [ACC-1:0]       real_total;
  logic [ACC-1:0]       imag_total;
  logic [ACC-1:0]       real_acc_q;
  logic [ACC-1:0]       imag_acc_q;
  logic [ENTRY_BITS-1:0] entry_q [3];

  assign real_start = first_product_q ? (ACC'($signed(base_product_q[TAP_BITS-1:0])) << UNIT_SHIFT) + ACC'(HALF) : real_acc_q;
  assign imag_start = first_product_q ? (ACC'($signed(base_product_q[TAP-1:TAP_BITS])) << UNIT_SHIFT) + ACC'(HALF) : imag_acc_q;
  assign real_total = real_start + real_sum_q + real_carry_q;
  assign imag_total = imag_start + imag_sum_q + imag_carry_q;

  always_ff @(posedge clk) begin
    real_acc_q <= real_total;
    imag_acc_q <= imag_total;
    if (last_product_q && fir_product_q != 2'd3) begin
      entry_q[fir_product_q] <= {imag_total[ACC-1:UNIT_SHIFT], real_total[ACC-1:UNIT_SHIFT]};
    end
  end

  assign z = {RESPONSE_EXP,
              imag_acc_q[ACC-1:UNIT_SHIFT], real_acc_q[ACC-1:UNIT_SHIFT],
              entry_q[2], entry_q[1], entry_q[0]};

endmodule
