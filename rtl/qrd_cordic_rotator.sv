// Unrolled CORDIC: gain correction, then one micro-rotation per register stage.
module qrd_cordic_rotator
  import qrd_pkg::*;
#(
  parameter bit VECTORING = 1'b0
) (
  input  logic                              clk,
  input  logic signed [ROTATOR_WIDTH-1:0]   x_in,          // complemented when negate_in is set
  input  logic signed [ROTATOR_WIDTH-1:0]   y_in,          // complemented when negate_in is set
  input  logic                              negate_in,
  input  logic                              pass_in,       // output x_in unchanged as x
  input  logic [MICRO_ROTATIONS-1:0]        direction_in,  // bit n drives stage n, 1 is clockwise
  input  logic                              seed,          // load seed_x into x_out instead
  input  logic signed [ROTATOR_WIDTH-1:0]   seed_x,
  output logic signed [ROTATOR_WIDTH-1:0]   x_out,
  output logic signed [ROTATOR_WIDTH-1:0]   y_out,
  output logic                              negate_out,
  output logic [MICRO_ROTATIONS-1:0]        direction_out
);

  localparam int N = MICRO_ROTATIONS;
  localparam int W = ROTATOR_WIDTH;

  // STAGE REGISTERS
  // Index 0 is the gain stage, index n+1 follows micro-rotation n.
  logic signed [W-1:0] x_q [0:N];
  logic signed [W-1:0] y_q [0:N];
  logic [N-1:0]        direction_q [0:N];
  logic [N-1:0]        hold_q;
  logic [N:0]          negate_q;

  // GAIN STAGE
  logic signed [W-1:0] x_corrected;
  logic signed [W-1:0] y_corrected;

  qrd_gain_correct u_gain_x (
    .operand(x_in),
    .negate(negate_in),
    .corrected(x_corrected)
  );

  qrd_gain_correct u_gain_y (
    .operand(y_in),
    .negate(negate_in),
    .corrected(y_corrected)
  );

  // A pass carries y_in as x and then holds both parts in every stage, so a
  // swap row leaves the rotator bit for bit with the normal latency.
  always_ff @(posedge clk) begin
    x_q[0] <= pass_in ? y_in : x_corrected;
    y_q[0] <= y_corrected;
    direction_q[0] <= direction_in;
    hold_q[0] <= pass_in;
    negate_q[0] <= negate_in;
  end

  // MICRO-ROTATIONS
  for (genvar n = 0; n < N; n++) begin : g_micro
    logic          clockwise;
    logic          subtract_x;
    logic          subtract_y;
    logic [N-1:0]  direction_next;
    logic signed [W-1:0] x_next;
    logic signed [W-1:0] x_shifted;
    logic signed [W-1:0] y_shifted;
    logic [W-1:0]        x_operand;
    logic [W-1:0]        y_operand;
    logic                x_round;
    logic                y_round;
    logic                x_carry;
    logic                y_carry;

    if (VECTORING) begin : g_vector
      assign clockwise = ~y_q[n][W-1];
    end else begin : g_rotate
      assign clockwise = direction_q[n][n];
    end

    always_comb begin
      direction_next = direction_q[n];
      direction_next[n] = clockwise;
    end

    // Clockwise adds y to x and subtracts x from y. The operands are masked
    // rather than the sums so that a held stage adds zero.
    assign subtract_x = ~clockwise & ~hold_q[n];
    assign subtract_y = clockwise & ~hold_q[n];
    assign x_shifted = y_q[n] >>> n;
    assign y_shifted = x_q[n] >>> n;
    assign x_operand = x_shifted & {W{~hold_q[n]}};
    assign y_operand = y_shifted & {W{~hold_q[n]}};

    // The shifted operand is rounded half up. The bit below the shift is
    // added as the carry-in, inverted for a subtraction, so the rounding
    // costs no extra adder and r gains no truncation bias along the chain.
    if (n == 0) begin : g_exact
      assign x_round = 1'b0;
      assign y_round = 1'b0;
    end else begin : g_round
      assign x_round = y_q[n][n-1] & ~hold_q[n];
      assign y_round = x_q[n][n-1] & ~hold_q[n];
    end

    assign x_carry = subtract_x ^ x_round;
    assign y_carry = subtract_y ^ y_round;
    assign x_next = x_q[n] + (x_operand ^ {W{subtract_x}}) + W'(x_carry);

    // A new r enters the Givens loop here rather than at the gain stage,
    // where the select would lengthen the slowest stage of the recurrence.
    if (n == N - 1) begin : g_seed
      always_ff @(posedge clk) begin
        x_q[n+1] <= seed ? seed_x : x_next;
      end
    end else begin : g_no_seed
      always_ff @(posedge clk) begin
        x_q[n+1] <= x_next;
      end
    end

    always_ff @(posedge clk) begin
      y_q[n+1] <= y_q[n] + (y_operand ^ {W{subtract_y}}) + W'(y_carry);
      direction_q[n+1] <= direction_next;
      negate_q[n+1] <= negate_q[n];
    end

    if (n < N - 1) begin : g_hold
      always_ff @(posedge clk) begin
        hold_q[n+1] <= hold_q[n];
      end
    end
  end

  assign x_out = x_q[N];
  assign y_out = y_q[N];
  assign negate_out = negate_q[N];
  assign direction_out = direction_q[N];

endmodule
