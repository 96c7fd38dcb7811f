// Multiply by 1/K with half-up rounding, optionally negating the result.
module qrd_gain_correct
  import qrd_pkg::*;
(
  input  logic signed [ROTATOR_WIDTH-1:0] operand,       // v, or ~v when negate is set
  input  logic                            negate,
  output logic signed [ROTATOR_WIDTH-1:0] corrected
);

  localparam int SUM_WIDTH = ROTATOR_WIDTH + GAIN_SHIFT + 1;
  localparam logic signed [SUM_WIDTH-1:0] HALF = SUM_WIDTH'(1) <<< (GAIN_SHIFT - 1);

  // -gc(v) is floor((~v * G + G + HALF - 1) / 2**GAIN_SHIFT), so a negation
  // is an inverted operand and a different rounding constant. The inversion is
  // made before the input register to keep it out of this stage.
  localparam logic signed [SUM_WIDTH-1:0] NEGATED_HALF = SUM_WIDTH'(GAIN_NUMERATOR) + HALF - 1;

  logic signed [SUM_WIDTH-1:0]     term;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [SUM_WIDTH-1:0]     sum;           // low bits fall to the rounding shift
  /* verilator lint_on UNUSEDSIGNAL */

  assign term = SUM_WIDTH'(operand);

  // Canonical signed digits of 39797: 2^15 + 2^13 - 2^10 - 2^7 - 2^4 + 2^2 + 2^0
  assign sum = (term <<< 15) + (term <<< 13) - (term <<< 10) - (term <<< 7)
             - (term <<< 4) + (term <<< 2) + term
             + (negate ? NEGATED_HALF : HALF);

  // |v| * 0.6073 stays below 2**17, so the saturation of the rounding never
  // acts and the upper sum bit is a plain sign extension.
  assign corrected = sum[GAIN_SHIFT +: ROTATOR_WIDTH];

endmodule
