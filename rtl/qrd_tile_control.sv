// Pass schedule of one tile: bank traffic, row slots and engine controls.
module qrd_tile_control
  import qrd_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              core_rst_n,
  input  logic                              scan_en,

  // landed chain fields
  input  logic                              cmd_valid,
  input  logic                              cmd_start,
  input  logic [$clog2(CANDIDATES)-1:0]     cmd_pivot,
  input  logic [$clog2(ROWS_PER_TILE)-1:0]  cmd_skip,
  input  logic                              r_valid,
  input  logic                              y_valid,

  // bank
  output logic                              bank_ren,
  output logic [BANK_ADDR_WIDTH-1:0]        bank_raddr,
  output logic                              bank_wen,
  output logic [BANK_ADDR_WIDTH-1:0]        bank_waddr,
  output logic [BANK_DATA_WIDTH-1:0]        bank_wdata,

  // rotation cell
  output logic                              rdata_load,
  output logic                              entry_load,
  output logic                              entry_upper,
  output logic                              entry_pivot,
  output logic                              rotate_a_enable,
  output logic                              rotate_bc_enable,
  output logic                              bc_from_chain,
  output logic                              bc_pass,
  input  logic [2*BANK_WIDTH-1:0]           result_entry,

  // vector cell
  output logic                              phase_enable,
  output logic [ROWS_PER_TILE-1:0]          phase_store,
  output logic                              givens_enable,
  output logic [$clog2(ROWS_PER_TILE)-1:0]  magnitude_row,
  output logic                              magnitude_load,
  output logic                              swap_load,
  output logic                              givens_seed,
  output logic                              seed_from_swap,
  output logic [ROWS_PER_TILE-1:0]          givens_store,
  output logic                              a_load,
  output logic [$clog2(ROWS_PER_TILE)-1:0]  a_row,
  output logic                              bc_load,
  output logic [$clog2(ROWS_PER_TILE)-1:0]  bc_row,

  // chain launch
  output logic                              launch_cmd,
  output logic [$clog2(CANDIDATES)-1:0]     launch_pivot,
  output logic                              launch_r,
  output logic                              launch_y
);

  localparam int N = MICRO_ROTATIONS;
  localparam int ROW_BITS = $clog2(ROWS_PER_TILE);
  localparam int ROTATOR_LATENCY = 1 + N;
  localparam int PASS_SPAN = 2 * ROWS_PER_TILE * SLOT_CYCLES;   // both groups, 256 cycles

  // SCHEDULE
  // Cycle numbers count from the cycle in which the command sits in its
  // landing register (cycle 0). Each one is the cycle in which the named
  // register holds its first value.
  localparam int PIVOT_READ = 2;                                // row s at +s
  localparam int PIVOT_ENTRY = PIVOT_READ + 3;
  localparam int PHASE_DONE = PIVOT_ENTRY + ROTATOR_LATENCY;
  localparam int GIVENS_START = PHASE_DONE + 2;                  // row s at +s * ROTATOR_LATENCY
  localparam int GROUP_START = 40;                              // y[0] landed, D
  localparam int READ_BASE = GROUP_START - 3 - ROTATOR_LATENCY;
  localparam int ENTRY_BASE = GROUP_START - ROTATOR_LATENCY;
  localparam int BC_BASE = GROUP_START + 1;
  localparam int RESULT_BASE = GROUP_START + SLOT_CYCLES;
  localparam int CMD_LAUNCH = 129;
  localparam int LAST_CYCLE = RESULT_BASE + PASS_SPAN - 1;
  localparam int CYCLE_BITS = $clog2(LAST_CYCLE + 1);
  localparam int STEP_BITS = $clog2(N + 1);

  // COMMAND AND PASS COUNTER
  logic                           pass_active;
  logic [CYCLE_BITS-1:0]          pass_cycle;
  logic [CYCLE_BITS-1:0]          next_cycle;
  logic                           start_q;
  logic [ROW_BITS-1:0]            skip_q;
  logic [$clog2(CANDIDATES)-1:0]  pivot_q;

  always_comb begin
    if (cmd_valid) begin
      next_cycle = CYCLE_BITS'(1);
    end else if (pass_active) begin
      next_cycle = pass_cycle + 1'b1;
    end else begin
      next_cycle = '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pass_active <= 1'b0;
    end else if (cmd_valid) begin
      pass_active <= 1'b1;
    end else if (pass_cycle == CYCLE_BITS'(LAST_CYCLE - 1)) begin
      pass_active <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    pass_cycle <= next_cycle;
    if (cmd_valid) begin
      start_q <= cmd_start;
      skip_q <= cmd_skip;
      pivot_q <= cmd_pivot;
    end
  end

  // Offset of the next cycle from a schedule point, with a flag for the
  // 256 cycles of both groups. Bits 7, 6:4 and 3:0 are group, slot and
  // candidate.
  function automatic logic [8:0] group_offset(input logic [CYCLE_BITS-1:0] cycle,
                                              input logic [CYCLE_BITS-1:0] base);
    logic [CYCLE_BITS:0] offset;
    offset = {1'b0, cycle} - {1'b0, base};
    group_offset = {!offset[CYCLE_BITS] && offset[CYCLE_BITS-1:8] == '0, offset[7:0]};
  endfunction

  function automatic logic in_range(input logic [CYCLE_BITS-1:0] cycle,
                                    input logic [CYCLE_BITS-1:0] first,
                                    input logic [CYCLE_BITS-1:0] last);
    in_range = cycle >= first && cycle <= last;
  endfunction

  // Rows of the start tile before the skip count are left alone, row skip is
  // the swap, and only the rows after it are Givens rows.
  logic [ROW_BITS-1:0]      first_row;
  logic [CYCLE_BITS-1:0]    first_slot_cycle;
  logic [ROWS_PER_TILE-1:0] givens_rows;

  assign first_row = start_q ? skip_q : '0;
  assign first_slot_cycle = CYCLE_BITS'({first_row, 4'b0000});
  assign givens_rows = start_q ? ROWS_PER_TILE'({ROWS_PER_TILE{1'b1}} << skip_q) << 1 : '1;

  // BANK READS
  logic [8:0] read_slot;
  logic       pivot_read;
  logic       a_read;

  assign read_slot = group_offset(next_cycle, CYCLE_BITS'(READ_BASE));
  assign pivot_read = in_range(next_cycle, CYCLE_BITS'(PIVOT_READ), CYCLE_BITS'(PIVOT_READ + ROWS_PER_TILE - 1));
  assign a_read = read_slot[8] && !read_slot[0] && read_slot[6:4] >= first_row;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bank_ren <= 1'b0;
      rdata_load <= 1'b0;
    end else begin
      bank_ren <= pivot_read || a_read;
      rdata_load <= bank_ren;
    end
  end

  logic [ROW_BITS-1:0] pivot_row;

  assign pivot_row = ROW_BITS'(next_cycle - CYCLE_BITS'(PIVOT_READ));

  always_ff @(posedge core_clk) begin
    if (pivot_read) begin
      bank_raddr <= {pivot_row, pivot_q[$clog2(CANDIDATES)-1:1]};
    end else begin
      bank_raddr <= {read_slot[6:4], read_slot[7], read_slot[3:1]};
    end
  end

  // ENTRY REGISTER AND ROTATOR A
  // These decodes act one cycle before the entry register holds the value.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] entry_slot;     // both groups read the same directions
  /* verilator lint_on UNUSEDSIGNAL */
  logic       pivot_entry;
  logic       a_entry;

  assign entry_slot = group_offset(next_cycle, CYCLE_BITS'(ENTRY_BASE - 1));
  assign pivot_entry = in_range(next_cycle, CYCLE_BITS'(PIVOT_ENTRY - 1), CYCLE_BITS'(PIVOT_ENTRY + ROWS_PER_TILE - 2));
  assign a_entry = entry_slot[8] && entry_slot[6:4] >= first_row;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      entry_load <= 1'b0;
      a_load <= 1'b0;
      rotate_a_enable <= 1'b0;
      phase_enable <= 1'b0;
    end else begin
      entry_load <= pivot_entry || a_entry;
      a_load <= a_entry && entry_slot[3:0] == 4'd0;
      rotate_a_enable <= in_range(next_cycle, CYCLE_BITS'(ENTRY_BASE) + first_slot_cycle,
                                  CYCLE_BITS'(ENTRY_BASE + PASS_SPAN + N - 1));
      phase_enable <= in_range(next_cycle, CYCLE_BITS'(PIVOT_ENTRY), CYCLE_BITS'(PHASE_DONE + ROWS_PER_TILE - 2));
    end
  end

  always_ff @(posedge core_clk) begin
    entry_upper <= pivot_entry ? pivot_q[0] : entry_slot[0];
    entry_pivot <= pivot_entry;
    a_row <= entry_slot[6:4];
  end

  // PHASE STORE
  logic [ROW_BITS-1:0] phase_row;

  assign phase_row = ROW_BITS'(next_cycle - CYCLE_BITS'(PHASE_DONE));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      phase_store <= '0;
    end else begin
      for (int s = 0; s < ROWS_PER_TILE; s++) begin
        phase_store[s] <= in_range(next_cycle, CYCLE_BITS'(PHASE_DONE), CYCLE_BITS'(PHASE_DONE + ROWS_PER_TILE - 1))
                          && phase_row == ROW_BITS'(s);
      end
    end
  end

  // GIVENS SEQUENCE
  // Row s enters the gain stage at GIVENS_START + s * ROTATOR_LATENCY, its
  // result comes back round the loop as the r of row s+1, and row 8 only
  // collects the last result. The r of the first Givens row is seeded into
  // the loop register in the cycle before, from the chain or from the swap.
  logic                 givens_active;
  logic [ROW_BITS:0]    givens_row;
  logic [STEP_BITS-1:0] givens_step;
  logic                 givens_next_active;
  logic [ROW_BITS:0]    givens_next_row;
  logic [STEP_BITS-1:0] givens_next_step;

  always_comb begin
    givens_next_active = givens_active;
    givens_next_row = givens_row;
    givens_next_step = givens_step + 1'b1;
    if (next_cycle == CYCLE_BITS'(GIVENS_START)) begin
      givens_next_active = 1'b1;
      givens_next_row = '0;
      givens_next_step = '0;
    end else if (givens_row == (ROW_BITS + 1)'(ROWS_PER_TILE)) begin
      givens_next_active = 1'b0;
    end else if (givens_step == STEP_BITS'(N)) begin
      givens_next_row = givens_row + 1'b1;
      givens_next_step = '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      givens_active <= 1'b0;
    end else begin
      givens_active <= givens_next_active;
    end
  end

  always_ff @(posedge core_clk) begin
    givens_row <= givens_next_row;
    givens_step <= givens_next_step;
  end

  logic givens_row_start;
  logic givens_row_end;

  assign givens_row_start = givens_next_active && givens_next_step == '0
                            && givens_next_row < (ROW_BITS + 1)'(ROWS_PER_TILE);
  assign givens_row_end = givens_active && givens_step == '0 && givens_row != '0;
  assign givens_enable = givens_active || givens_seed;
  assign magnitude_load = givens_row_start;
  assign magnitude_row = givens_next_row[ROW_BITS-1:0];
  assign swap_load = givens_row_start && start_q && givens_next_row[ROW_BITS-1:0] == skip_q;
  assign seed_from_swap = start_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      givens_seed <= 1'b0;
    end else if (start_q) begin
      givens_seed <= givens_next_active && givens_next_step == STEP_BITS'(N)
                     && givens_next_row == {1'b0, skip_q};
    end else begin
      givens_seed <= next_cycle == CYCLE_BITS'(GIVENS_START - 1);
    end
  end

  for (genvar s = 0; s < ROWS_PER_TILE; s++) begin : g_givens_store
    assign givens_store[s] = givens_row_end && givens_row == (ROW_BITS + 1)'(s + 1) && givens_rows[s];
  end

  // B AND C INPUT
  // These decodes act in the cycle before the B/C input register holds the value.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] bc_slot;        // both groups read the same directions
  /* verilator lint_on UNUSEDSIGNAL */
  logic       bc_active;

  assign bc_slot = group_offset(next_cycle, CYCLE_BITS'(BC_BASE - 1));
  assign bc_active = bc_slot[8] && bc_slot[6:4] >= first_row;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bc_from_chain <= 1'b0;
      bc_load <= 1'b0;
      rotate_bc_enable <= 1'b0;
    end else begin
      bc_from_chain <= bc_slot[8] && !start_q && bc_slot[6:4] == '0;
      bc_load <= bc_active && bc_slot[3:0] == 4'd0;
      rotate_bc_enable <= in_range(next_cycle, CYCLE_BITS'(BC_BASE - 1) + first_slot_cycle,
                                   CYCLE_BITS'(RESULT_BASE + PASS_SPAN - 2));
    end
  end

  always_ff @(posedge core_clk) begin
    bc_pass <= start_q && bc_slot[6:4] == skip_q;
    bc_row <= bc_slot[6:4];
  end

  // WRITE-BACK AND CHAIN OUTPUT
  // These decodes hold in the cycle that the B/C result register does.
  logic [8:0]                 result_slot;
  logic                       result_write;
  logic                       result_odd;
  logic [BANK_ADDR_WIDTH-1:0] result_addr;
  logic [2*BANK_WIDTH-1:0]    even_entry;

  assign result_slot = group_offset(next_cycle, CYCLE_BITS'(RESULT_BASE));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      result_write <= 1'b0;
      launch_y <= 1'b0;
    end else begin
      result_write <= result_slot[8] && givens_rows[result_slot[6:4]];
      launch_y <= result_slot[8] && result_slot[6:4] == 3'd7;
    end
  end

  always_ff @(posedge core_clk) begin
    result_odd <= result_slot[0];
    result_addr <= {result_slot[6:4], result_slot[7], result_slot[3:1]};
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bank_wen <= 1'b0;
    end else begin
      bank_wen <= result_write && result_odd;
    end
  end

  // The write-back registers load in one cycle of each row slot pair, so
  // they take a gated clock instead of a load enable.
  logic even_clk;
  logic word_clk;

  qrd_clock_gate u_even_gate (
    .clk(core_clk),
    .enable(result_write && !result_odd),
    .scan_en(scan_en),
    .gated_clk(even_clk)
  );

  qrd_clock_gate u_word_gate (
    .clk(core_clk),
    .enable(result_write && result_odd),
    .scan_en(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge even_clk) begin
    even_entry <= result_entry;
  end

  always_ff @(posedge word_clk) begin
    bank_wdata <= {result_entry, even_entry};
    bank_waddr <= result_addr;
  end

  // COMMAND AND r LAUNCH
  assign launch_pivot = pivot_q;
  assign launch_cmd = pass_active && pass_cycle == CYCLE_BITS'(CMD_LAUNCH - 1);
  assign launch_r = givens_active && givens_row == (ROW_BITS + 1)'(ROWS_PER_TILE);

  // ASSERTIONS
  // Per-row flags and the pending r exist only for the checks below and
  // drive no logic.
  logic [ROWS_PER_TILE-1:0] givens_ready;
  logic                     r_pending;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || cmd_valid) begin
      givens_ready <= '0;
    end else begin
      givens_ready <= givens_ready | givens_store;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      r_pending <= 1'b0;
    end else if (r_valid) begin
      r_pending <= 1'b1;
    end else if (givens_seed && !start_q) begin
      r_pending <= 1'b0;
    end
  end

  // CHECKS
  // The top drives core_rst_n from a register, which a gate-level run of the top starts at
  // random, so the checks start only once the tile has been held in reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // y lands exactly in the first slot of each group of a chained pass
  y_lands_in_slot: assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_armed)
    !y_valid || bc_from_chain);
  y_lands_when_due: assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_armed)
    !bc_from_chain || y_valid);

  givens_ready_before_slot: assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_armed)
    !(bc_load && givens_rows[bc_row]) || givens_ready[bc_row]);

  r_landed_before_use: assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_armed)
    !(givens_seed && !start_q) || r_pending || r_valid);

  one_r_per_pass: assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_armed)
    !r_valid || !r_pending);

  no_command_in_pass: assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_armed)
    !cmd_valid || !pass_active);

endmodule
