// Score engine: weights, residual norms and the argmax over candidates.
module qrd_score
  import qrd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // LOAD
  input  logic                          weight_valid,
  input  logic [1:0]                    weight_beat,
  input  logic [INGEST_WIDTH-1:0]       weight_data,
  input  logic                          norm_valid,
  input  logic [4:0]                    norm_index,
  input  logic [NORM_WIDTH-1:0]         norm_value,

  // NORM UPDATE
  input  logic                          update_valid,
  input  logic [4:0]                    update_index,
  input  logic [2*BANK_WIDTH-1:0]       update_entry,   // R entry, {imaginary, real}
  output logic                          update_idle,

  // ARGMAX
  input  logic                          clear_selected,
  input  logic                          argmax_start,
  output logic                          argmax_done,
  output logic [4:0]                    argmax_index
);

  localparam int CHUNK_WIDTH = 3;
  localparam int CHUNKS = NORM_WIDTH / CHUNK_WIDTH;
  localparam int PARTIAL_WIDTH = WEIGHT_WIDTH + CHUNK_WIDTH;
  localparam int PAIR_WIDTH = PARTIAL_WIDTH + CHUNK_WIDTH;
  localparam int PAIRS = CHUNKS / 2;
  localparam int QUAD_WIDTH = PAIR_WIDTH + 2 * CHUNK_WIDTH;
  localparam int QUADS = PAIRS / 2;
  localparam int SQUARE_WIDTH = 2 * BANK_WIDTH;
  localparam int SQUARE_LATENCY = 3;

  // WEIGHTS
  logic                    weight_clk;
  logic [WEIGHT_WIDTH-1:0] weights [CANDIDATES];

  qrd_clock_gate u_weight_gate (
    .clk       (clk),
    .enable    (weight_valid),
    .scan_en   (scan_en),
    .gated_clk (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    for (int e = 0; e < 8; e++) begin
      if (weight_valid) begin
        weights[8*weight_beat+e] <= weight_data[WEIGHT_WIDTH*e +: WEIGHT_WIDTH];
      end
    end
  end

  // NORM UPDATE PIPELINE
  logic [SQUARE_WIDTH-1:0]     real_square;
  logic [SQUARE_WIDTH-1:0]     imaginary_square;
  logic [SQUARE_LATENCY-1:0]   square_valid;
  logic [SQUARE_LATENCY-1:0][4:0] square_index;
  logic                        energy_valid;
  logic [4:0]                  energy_index;
  logic [SQUARE_WIDTH:0]       energy;
  logic                        subtract_valid;
  logic [4:0]                  subtract_index;
  logic [SQUARE_WIDTH:0]       subtract_energy;
  logic [NORM_WIDTH-1:0]       subtract_norm;
  logic [NORM_WIDTH:0]         difference;
  logic                        update_clk;

  // The update pipeline is clocked while any of its stages holds a valid
  // entry. Every stage is read only under its own valid.
  qrd_clock_gate u_update_gate (
    .clk       (clk),
    .enable    (update_valid || square_valid != '0 || energy_valid),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  qrd_square #(
    .WIDTH (BANK_WIDTH)
  ) u_real_square (
    .clk    (update_clk),
    .value  (update_entry[BANK_WIDTH-1:0]),
    .square (real_square)
  );

  qrd_square #(
    .WIDTH (BANK_WIDTH)
  ) u_imaginary_square (
    .clk    (update_clk),
    .value  (update_entry[2*BANK_WIDTH-1:BANK_WIDTH]),
    .square (imaginary_square)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= '0;
      energy_valid <= 1'b0;
      subtract_valid <= 1'b0;
    end else begin
      square_valid <= {square_valid[SQUARE_LATENCY-2:0], update_valid};
      energy_valid <= square_valid[SQUARE_LATENCY-1];
      subtract_valid <= energy_valid;
    end
  end

  logic [NORM_WIDTH-1:0] norms [CANDIDATES];

  always_ff @(posedge update_clk) begin
    square_index <= {square_index[SQUARE_LATENCY-2:0], update_index};
    energy <= (SQUARE_WIDTH+1)'(real_square) + (SQUARE_WIDTH+1)'(imaginary_square);
    energy_index <= square_index[SQUARE_LATENCY-1];
    subtract_energy <= energy;
    subtract_index <= energy_index;
    subtract_norm <= norms[energy_index];
  end

  assign difference = (NORM_WIDTH+1)'(subtract_norm) - (NORM_WIDTH+1)'(subtract_energy);
  assign update_idle = !update_valid && square_valid == '0 && !energy_valid && !subtract_valid;

  // NORMS
  // Consecutive updates name different candidates, so the norm read one
  // stage ahead of its write is never stale.
  logic norm_clk;

  qrd_clock_gate u_norm_gate (
    .clk       (clk),
    .enable    (norm_valid || subtract_valid),
    .scan_en   (scan_en),
    .gated_clk (norm_clk)
  );

  always_ff @(posedge norm_clk) begin
    for (int c = 0; c < CANDIDATES; c++) begin
      if (norm_valid && norm_index == 5'(c)) begin
        norms[c] <= norm_value;
      end else if (subtract_valid && subtract_index == 5'(c)) begin
        norms[c] <= difference[NORM_WIDTH] ? NORM_WIDTH'(0) : difference[NORM_WIDTH-1:0];
      end
    end
  end

  // SELECTED CANDIDATES
  logic [CANDIDATES-1:0] selected;
  logic                  selected_clk;

  qrd_clock_gate u_selected_gate (
    .clk       (clk),
    .enable    (!rst_n || clear_selected || argmax_done),
    .scan_en   (scan_en),
    .gated_clk (selected_clk)
  );

  always_ff @(posedge selected_clk) begin
    if (!rst_n || clear_selected) begin
      selected <= '0;
    end else if (argmax_done) begin
      selected[argmax_index] <= 1'b1;
    end
  end

  // ARGMAX SCAN
  logic       scanning;
  logic [4:0] scan_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      scan_index <= 5'd0;
    end else if (argmax_start) begin
      scanning <= 1'b1;
      scan_index <= 5'd0;
    end else if (scanning) begin
      scan_index <= scan_index + 5'd1;
      if (scan_index == 5'(CANDIDATES - 1)) begin
        scanning <= 1'b0;
      end
    end
  end

  // CANDIDATE SCAN CLOCK
  // The operand and product stages are clocked from the first scan cycle
  // until the last candidate leaves the quad sums. Every stage is read only
  // under its own valid.
  logic read_valid;
  logic partial_valid;
  logic pair_valid;
  logic quad_valid;
  logic scan_clk;

  qrd_clock_gate u_scan_gate (
    .clk       (clk),
    .enable    (scanning || read_valid || partial_valid || pair_valid || quad_valid),
    .scan_en   (scan_en),
    .gated_clk (scan_clk)
  );

  // Operand read
  logic                    read_last;
  logic                    read_eligible;
  logic [4:0]              read_index;
  logic [WEIGHT_WIDTH-1:0] read_weight;
  logic [NORM_WIDTH-1:0]   read_norm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= scanning;
    end
  end

  always_ff @(posedge scan_clk) begin
    read_last <= scan_index == 5'(CANDIDATES - 1);
    read_eligible <= !selected[scan_index];
    read_index <= scan_index;
    read_weight <= weights[scan_index];
    read_norm <= norms[scan_index];
  end

  // Partial products, weight times 3-bit slices of the norm
  logic                                  partial_last;
  logic                                  partial_eligible;
  logic [4:0]                            partial_index;
  logic [CHUNKS-1:0][PARTIAL_WIDTH-1:0]  partial;

  always_ff @(posedge scan_clk) begin
    for (int n = 0; n < CHUNKS; n++) begin
      partial[n] <= read_weight * read_norm[CHUNK_WIDTH*n +: CHUNK_WIDTH];
    end
    partial_last <= read_last;
    partial_eligible <= read_eligible;
    partial_index <= read_index;
  end

  // Pair sums
  logic                            pair_last;
  logic                            pair_eligible;
  logic [4:0]                      pair_index;
  logic [PAIRS-1:0][PAIR_WIDTH-1:0] pair;

  always_ff @(posedge scan_clk) begin
    for (int n = 0; n < PAIRS; n++) begin
      pair[n] <= PAIR_WIDTH'(partial[2*n]) + (PAIR_WIDTH'(partial[2*n+1]) << CHUNK_WIDTH);
    end
    pair_last <= partial_last;
    pair_eligible <= partial_eligible;
    pair_index <= partial_index;
  end

  // Quad sums
  logic                             quad_last;
  logic                             quad_eligible;
  logic [4:0]                       quad_index;
  logic [QUADS-1:0][QUAD_WIDTH-1:0] quad;

  always_ff @(posedge scan_clk) begin
    for (int n = 0; n < QUADS; n++) begin
      quad[n] <= QUAD_WIDTH'(pair[2*n]) + (QUAD_WIDTH'(pair[2*n+1]) << (2 * CHUNK_WIDTH));
    end
    quad_last <= pair_last;
    quad_eligible <= pair_eligible;
    quad_index <= pair_index;
  end

  // Score
  logic                   score_valid;
  logic                   score_last;
  logic                   score_eligible;
  logic [4:0]             score_index;
  logic [SCORE_WIDTH-1:0] score;

  always_ff @(posedge scan_clk) begin
    score <= SCORE_WIDTH'(quad[0])
           + (SCORE_WIDTH'(quad[1]) << (4 * CHUNK_WIDTH))
           + (SCORE_WIDTH'(quad[2]) << (8 * CHUNK_WIDTH));
    score_last <= quad_last;
    score_eligible <= quad_eligible;
    score_index <= quad_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      pair_valid <= 1'b0;
      quad_valid <= 1'b0;
      score_valid <= 1'b0;
    end else begin
      partial_valid <= read_valid;
      pair_valid <= partial_valid;
      quad_valid <= pair_valid;
      score_valid <= quad_valid;
    end
  end

  // Running best
  // Candidates arrive in ascending order and only a strictly larger score
  // replaces the best, so the lower index wins a tie.
  logic                   best_valid;
  logic [SCORE_WIDTH-1:0] best_score;
  logic                   take;
  logic                   best_clk;

  assign take = score_valid && score_eligible && (!best_valid || score > best_score);

  always_ff @(posedge clk) begin
    if (!rst_n || argmax_start) begin
      best_valid <= 1'b0;
    end else if (take) begin
      best_valid <= 1'b1;
    end
  end

  qrd_clock_gate u_best_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_score <= score;
    argmax_index <= score_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      argmax_done <= 1'b0;
    end else begin
      argmax_done <= score_valid && score_last;
    end
  end

endmodule
