// Phase and Givens vectoring engines with the per-row direction stores.
module qrd_vector_cell
  import qrd_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              scan_en,

  // phase engine
  input  logic [2*ROTATOR_WIDTH-1:0]        entry,           // pivot entry {im, re}
  input  logic                              entry_negate,
  input  logic                              phase_enable,
  input  logic [ROWS_PER_TILE-1:0]          phase_store,     // one-hot row

  // Givens engine
  input  logic                              givens_enable,
  input  logic [$clog2(ROWS_PER_TILE)-1:0]  magnitude_row,
  input  logic                              magnitude_load,
  input  logic                              swap_load,
  input  logic                              givens_seed,     // next row starts from a new r
  input  logic                              seed_from_swap,
  input  logic [ROWS_PER_TILE-1:0]          givens_store,    // one-hot row
  input  logic [ROTATOR_WIDTH-1:0]          chain_r,
  output logic [ROTATOR_WIDTH-1:0]          r_result,

  // directions for the rotation cell
  input  logic                              a_load,
  input  logic [$clog2(ROWS_PER_TILE)-1:0]  a_row,
  output logic                              a_quadrant,
  output logic [MICRO_ROTATIONS-1:0]        a_direction,
  input  logic                              bc_load,
  input  logic [$clog2(ROWS_PER_TILE)-1:0]  bc_row,
  output logic [MICRO_ROTATIONS-1:0]        bc_direction
);

  localparam int W = ROTATOR_WIDTH;
  localparam int N = MICRO_ROTATIONS;

  // CLOCK GATES
  logic phase_clk;
  logic givens_clk;

  qrd_clock_gate u_phase_gate (
    .clk(core_clk),
    .enable(phase_enable),
    .scan_en(scan_en),
    .gated_clk(phase_clk)
  );

  qrd_clock_gate u_givens_gate (
    .clk(core_clk),
    .enable(givens_enable),
    .scan_en(scan_en),
    .gated_clk(givens_clk)
  );

  // PHASE ENGINE
  logic signed [W-1:0] phase_magnitude;
  logic                phase_quadrant;
  logic [N-1:0]        phase_direction;

  /* verilator lint_off PINCONNECTEMPTY */
  qrd_cordic_rotator #(.VECTORING(1'b1)) u_phase (
    .clk(phase_clk),
    .x_in(entry[W-1:0]),
    .y_in(entry[2*W-1:W]),
    .negate_in(entry_negate),
    .pass_in(1'b0),
    .direction_in('0),
    .seed(1'b0),
    .seed_x('0),
    .x_out(phase_magnitude),
    .y_out(),
    .negate_out(phase_quadrant),
    .direction_out(phase_direction)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // PHASE STORE
  logic [W-1:0] magnitude_q [0:ROWS_PER_TILE-1];
  logic [N:0]   phi_q [0:ROWS_PER_TILE-1];          // {quadrant, directions}

  for (genvar s = 0; s < ROWS_PER_TILE; s++) begin : g_phase_row
    logic row_clk;

    qrd_clock_gate u_gate (
      .clk(core_clk),
      .enable(phase_store[s]),
      .scan_en(scan_en),
      .gated_clk(row_clk)
    );

    logic [W-1:0] magnitude;
    logic [N:0]   phi;

    always_ff @(posedge row_clk) begin
      magnitude <= phase_magnitude;
      phi <= {phase_quadrant, phase_direction};
    end

    assign magnitude_q[s] = magnitude;
    assign phi_q[s] = phi;
  end

  // GIVENS ENGINE INPUTS
  logic [W-1:0] givens_m_q;
  logic [W-1:0] swap_r_q;
  logic [W-1:0] loop_r;

  always_ff @(posedge core_clk) begin
    if (magnitude_load) begin
      givens_m_q <= magnitude_q[magnitude_row];
    end
    if (swap_load) begin
      swap_r_q <= magnitude_q[magnitude_row];
    end
  end

  // GIVENS ENGINE
  logic [N-1:0] givens_direction;

  /* verilator lint_off PINCONNECTEMPTY */
  qrd_cordic_rotator #(.VECTORING(1'b1)) u_givens (
    .clk(givens_clk),
    .x_in(loop_r),
    .y_in(givens_m_q),
    .negate_in(1'b0),
    .pass_in(1'b0),
    .direction_in('0),
    .seed(givens_seed),
    .seed_x(seed_from_swap ? swap_r_q : chain_r),
    .x_out(loop_r),
    .y_out(),
    .negate_out(),
    .direction_out(givens_direction)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign r_result = loop_r;

  // GIVENS STORE
  logic [N-1:0] g_q [0:ROWS_PER_TILE-1];

  for (genvar s = 0; s < ROWS_PER_TILE; s++) begin : g_givens_row
    logic row_clk;

    qrd_clock_gate u_gate (
      .clk(core_clk),
      .enable(givens_store[s]),
      .scan_en(scan_en),
      .gated_clk(row_clk)
    );

    logic [N-1:0] directions;

    always_ff @(posedge row_clk) begin
      directions <= givens_direction;
    end

    assign g_q[s] = directions;
  end

  // ROW DIRECTIONS FOR A, B AND C
  assign a_quadrant = phi_q[a_row][N];

  logic a_clk;
  logic bc_clk;

  qrd_clock_gate u_a_gate (
    .clk(core_clk),
    .enable(a_load),
    .scan_en(scan_en),
    .gated_clk(a_clk)
  );

  qrd_clock_gate u_bc_gate (
    .clk(core_clk),
    .enable(bc_load),
    .scan_en(scan_en),
    .gated_clk(bc_clk)
  );

  always_ff @(posedge a_clk) begin
    a_direction <= phi_q[a_row][N-1:0];
  end

  always_ff @(posedge bc_clk) begin
    bc_direction <= g_q[bc_row];
  end

endmodule
