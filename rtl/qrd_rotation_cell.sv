// Rotators A, B and C with the bank read register and the B/C feedback loop.
module qrd_rotation_cell
  import qrd_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              scan_en,

  // bank read data and entry selection
  input  logic [BANK_DATA_WIDTH-1:0]        bank_rdata,
  input  logic                              rdata_load,
  input  logic                              entry_load,
  input  logic                              entry_upper,     // odd candidate of the word
  input  logic                              entry_pivot,     // pivot entry for the phase engine
  input  logic                              a_quadrant,      // negate an entry for rotator A
  output logic [2*ROTATOR_WIDTH-1:0]        entry,           // {im, re}, Q5.13, complemented when negated
  output logic                              entry_negate,

  // rotator A
  input  logic                              rotate_a_enable,
  input  logic [MICRO_ROTATIONS-1:0]        a_direction,

  // rotators B and C
  input  logic                              rotate_bc_enable,
  input  logic                              bc_from_chain,
  input  logic                              bc_pass,
  input  logic [MICRO_ROTATIONS-1:0]        bc_direction,
  input  logic [2*ROTATOR_WIDTH-1:0]        chain_y,
  output logic [2*ROTATOR_WIDTH-1:0]        result_y,        // new pivot row entry
  output logic [2*BANK_WIDTH-1:0]           result_entry     // rotated row entry, Q5.11
);

  localparam int W = ROTATOR_WIDTH;
  localparam int LOOP_PAD = SLOT_CYCLES - 2 - MICRO_ROTATIONS;

  // CLOCK GATES
  logic rdata_clk;
  logic entry_clk;
  logic a_clk;
  logic bc_clk;

  qrd_clock_gate u_rdata_gate (
    .clk(core_clk),
    .enable(rdata_load),
    .scan_en(scan_en),
    .gated_clk(rdata_clk)
  );

  qrd_clock_gate u_entry_gate (
    .clk(core_clk),
    .enable(entry_load),
    .scan_en(scan_en),
    .gated_clk(entry_clk)
  );

  qrd_clock_gate u_a_gate (
    .clk(core_clk),
    .enable(rotate_a_enable),
    .scan_en(scan_en),
    .gated_clk(a_clk)
  );

  qrd_clock_gate u_bc_gate (
    .clk(core_clk),
    .enable(rotate_bc_enable),
    .scan_en(scan_en),
    .gated_clk(bc_clk)
  );

  // BANK READ AND ENTRY
  logic [BANK_DATA_WIDTH-1:0] rdata_q;
  logic [2*BANK_WIDTH-1:0]    word_half;
  logic                       negate;

  always_ff @(posedge rdata_clk) begin
    rdata_q <= bank_rdata;
  end

  assign word_half = entry_upper ? rdata_q[BANK_DATA_WIDTH-1:2*BANK_WIDTH] : rdata_q[2*BANK_WIDTH-1:0];

  // The phase engine turns a pivot with a negative real part by 180 degrees
  // first, and rotator A repeats that turn for the whole row.
  assign negate = entry_pivot ? word_half[BANK_WIDTH-1] : a_quadrant;

  // Q5.11 to Q5.13 is exact
  always_ff @(posedge entry_clk) begin
    entry <= {word_half[2*BANK_WIDTH-1:BANK_WIDTH], 2'b00, word_half[BANK_WIDTH-1:0], 2'b00}
             ^ {2*ROTATOR_WIDTH{negate}};
    entry_negate <= negate;
  end

  // ROTATOR A
  logic signed [W-1:0] a_re;
  logic signed [W-1:0] a_im;

  /* verilator lint_off PINCONNECTEMPTY */
  qrd_cordic_rotator #(.VECTORING(1'b0)) u_rotator_a (
    .clk(a_clk),
    .x_in(entry[W-1:0]),
    .y_in(entry[2*W-1:W]),
    .negate_in(entry_negate),
    .pass_in(1'b0),
    .direction_in(a_direction),
    .seed(1'b0),
    .seed_x('0),
    .x_out(a_re),
    .y_out(a_im),
    .negate_out(),
    .direction_out()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // B/C INPUT REGISTERS
  logic [2*W-1:0] lead_q;        // pivot row entry y[c]
  logic [2*W-1:0] trail_q;       // derotated entry xp[i][c]
  logic           pass_q;
  logic [2*W-1:0] loop_y;

  always_ff @(posedge bc_clk) begin
    lead_q <= bc_from_chain ? chain_y : loop_y;
    trail_q <= {a_im, a_re};
    pass_q <= bc_pass;
  end

  // ROTATORS B AND C
  logic signed [W-1:0] b_lead;
  logic signed [W-1:0] b_trail;
  logic signed [W-1:0] c_lead;
  logic signed [W-1:0] c_trail;

  /* verilator lint_off PINCONNECTEMPTY */
  qrd_cordic_rotator #(.VECTORING(1'b0)) u_rotator_b (
    .clk(bc_clk),
    .x_in(lead_q[W-1:0]),
    .y_in(trail_q[W-1:0]),
    .negate_in(1'b0),
    .pass_in(pass_q),
    .direction_in(bc_direction),
    .seed(1'b0),
    .seed_x('0),
    .x_out(b_lead),
    .y_out(b_trail),
    .negate_out(),
    .direction_out()
  );

  qrd_cordic_rotator #(.VECTORING(1'b0)) u_rotator_c (
    .clk(bc_clk),
    .x_in(lead_q[2*W-1:W]),
    .y_in(trail_q[2*W-1:W]),
    .negate_in(1'b0),
    .pass_in(pass_q),
    .direction_in(bc_direction),
    .seed(1'b0),
    .seed_x('0),
    .x_out(c_lead),
    .y_out(c_trail),
    .negate_out(),
    .direction_out()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // LOOP PADDING
  // With fewer than 14 micro-rotations the loop still takes one row slot, so
  // the results wait in extra registers before they are used.
  logic [2*W-1:0] pad_lead [0:LOOP_PAD];
  logic [2*W-1:0] pad_trail [0:LOOP_PAD];

  assign pad_lead[0] = {c_lead, b_lead};
  assign pad_trail[0] = {c_trail, b_trail};

  for (genvar p = 0; p < LOOP_PAD; p++) begin : g_pad
    logic [2*W-1:0] lead;
    logic [2*W-1:0] trail;

    always_ff @(posedge bc_clk) begin
      lead <= pad_lead[p];
      trail <= pad_trail[p];
    end

    assign pad_lead[p+1] = lead;
    assign pad_trail[p+1] = trail;
  end

  assign loop_y = pad_lead[LOOP_PAD];
  assign result_y = pad_lead[LOOP_PAD];

  // WRITE-BACK ROUNDING
  function automatic logic [BANK_WIDTH-1:0] to_bank(input logic signed [W-1:0] value);
    logic signed [W:0] rounded;
    rounded = (W + 1)'(value) + 2;
    if (rounded >>> 2 > (W + 1)'(2**(BANK_WIDTH-1) - 1)) begin
      return BANK_WIDTH'(2**(BANK_WIDTH-1) - 1);
    end
    return rounded[BANK_WIDTH+1:2];
  endfunction

  assign result_entry = {to_bank(pad_trail[LOOP_PAD][2*W-1:W]), to_bank(pad_trail[LOOP_PAD][W-1:0])};

endmodule
