// Hardened rotation tile: eight antenna rows of the Givens chain and their bank port.
module qrd_tile
  import qrd_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              core_rst_n,

  // scan
  input  logic                              scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_SCAN_CHAINS-1:0]       scan_in,       // stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_SCAN_CHAINS-1:0]       scan_out,

  // chain from the west
  input  logic                              chain_in_cmd_valid,
  input  logic                              chain_in_cmd_start,
  input  logic [4:0]                        chain_in_cmd_pivot,
  input  logic [2:0]                        chain_in_cmd_skip,
  input  logic                              chain_in_r_valid,
  input  logic [ROTATOR_WIDTH-1:0]          chain_in_r,
  input  logic                              chain_in_y_valid,
  input  logic [2*ROTATOR_WIDTH-1:0]        chain_in_y,

  // chain to the east
  output logic                              chain_out_cmd_valid,
  output logic                              chain_out_cmd_start,
  output logic [4:0]                        chain_out_cmd_pivot,
  output logic [2:0]                        chain_out_cmd_skip,
  output logic                              chain_out_r_valid,
  output logic [ROTATOR_WIDTH-1:0]          chain_out_r,
  output logic                              chain_out_y_valid,
  output logic [2*ROTATOR_WIDTH-1:0]        chain_out_y,

  // return path, east to west
  input  logic                              return_in_valid,
  input  logic [2*ROTATOR_WIDTH-1:0]        return_in_data,
  output logic                              return_out_valid,
  output logic [2*ROTATOR_WIDTH-1:0]        return_out_data,

  // bank
  output logic                              bank_ren,
  output logic [BANK_ADDR_WIDTH-1:0]        bank_raddr,
  input  logic [BANK_DATA_WIDTH-1:0]        bank_rdata,
  output logic                              bank_wen,
  output logic [BANK_ADDR_WIDTH-1:0]        bank_waddr,
  output logic [BANK_DATA_WIDTH-1:0]        bank_wdata
);

  localparam int W = ROTATOR_WIDTH;
  localparam int N = MICRO_ROTATIONS;
  localparam int ROW_BITS = $clog2(ROWS_PER_TILE);

  // The chains are stitched after placement
  assign scan_out = '0;

  // CHAIN LINK
  logic                 cmd_valid;
  logic                 cmd_start;
  logic [4:0]           cmd_pivot;
  logic [2:0]           cmd_skip;
  logic                 r_valid;
  logic [W-1:0]         r;
  logic                 y_valid;
  logic [2*W-1:0]       y;
  logic                 launch_cmd;
  logic [4:0]           launch_pivot;
  logic                 launch_r;
  logic [W-1:0]         r_result;
  logic                 launch_y;
  logic [2*W-1:0]       result_y;

  qrd_chain_link u_chain_link (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .chain_in_cmd_valid(chain_in_cmd_valid),
    .chain_in_cmd_start(chain_in_cmd_start),
    .chain_in_cmd_pivot(chain_in_cmd_pivot),
    .chain_in_cmd_skip(chain_in_cmd_skip),
    .chain_in_r_valid(chain_in_r_valid),
    .chain_in_r(chain_in_r),
    .chain_in_y_valid(chain_in_y_valid),
    .chain_in_y(chain_in_y),
    .cmd_valid(cmd_valid),
    .cmd_start(cmd_start),
    .cmd_pivot(cmd_pivot),
    .cmd_skip(cmd_skip),
    .r_valid(r_valid),
    .r(r),
    .y_valid(y_valid),
    .y(y),
    .launch_cmd(launch_cmd),
    .launch_pivot(launch_pivot),
    .launch_r(launch_r),
    .launch_r_value(r_result),
    .launch_y(launch_y),
    .launch_y_value(result_y),
    .chain_out_cmd_valid(chain_out_cmd_valid),
    .chain_out_cmd_start(chain_out_cmd_start),
    .chain_out_cmd_pivot(chain_out_cmd_pivot),
    .chain_out_cmd_skip(chain_out_cmd_skip),
    .chain_out_r_valid(chain_out_r_valid),
    .chain_out_r(chain_out_r),
    .chain_out_y_valid(chain_out_y_valid),
    .chain_out_y(chain_out_y)
  );

  // RETURN STAGE
  qrd_return_stage u_return_stage (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .return_in_valid(return_in_valid),
    .return_in_data(return_in_data),
    .return_out_valid(return_out_valid),
    .return_out_data(return_out_data)
  );

  // CONTROL
  logic                 rdata_load;
  logic                 entry_load;
  logic                 entry_upper;
  logic                 entry_pivot;
  logic                 rotate_a_enable;
  logic                 rotate_bc_enable;
  logic                 bc_from_chain;
  logic                 bc_pass;
  logic [31:0]          result_entry;
  logic                 phase_enable;
  logic [7:0]           phase_store;
  logic                 givens_enable;
  logic [ROW_BITS-1:0]  magnitude_row;
  logic                 magnitude_load;
  logic                 swap_load;
  logic                 givens_seed;
  logic                 seed_from_swap;
  logic [7:0]           givens_store;
  logic                 a_load;
  logic [ROW_BITS-1:0]  a_row;
  logic                 bc_load;
  logic [ROW_BITS-1:0]  bc_row;

  qrd_tile_control u_control (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_start(cmd_start),
    .cmd_pivot(cmd_pivot),
    .cmd_skip(cmd_skip),
    .r_valid(r_valid),
    .y_valid(y_valid),
    .bank_ren(bank_ren),
    .bank_raddr(bank_raddr),
    .bank_wen(bank_wen),
    .bank_waddr(bank_waddr),
    .bank_wdata(bank_wdata),
    .rdata_load(rdata_load),
    .entry_load(entry_load),
    .entry_upper(entry_upper),
    .entry_pivot(entry_pivot),
    .rotate_a_enable(rotate_a_enable),
    .rotate_bc_enable(rotate_bc_enable),
    .bc_from_chain(bc_from_chain),
    .bc_pass(bc_pass),
    .result_entry(result_entry),
    .phase_enable(phase_enable),
    .phase_store(phase_store),
    .givens_enable(givens_enable),
    .magnitude_row(magnitude_row),
    .magnitude_load(magnitude_load),
    .swap_load(swap_load),
    .givens_seed(givens_seed),
    .seed_from_swap(seed_from_swap),
    .givens_store(givens_store),
    .a_load(a_load),
    .a_row(a_row),
    .bc_load(bc_load),
    .bc_row(bc_row),
    .launch_cmd(launch_cmd),
    .launch_pivot(launch_pivot),
    .launch_r(launch_r),
    .launch_y(launch_y)
  );

  // VECTOR CELL
  logic [2*W-1:0]       entry;
  logic                 entry_negate;
  logic                 a_quadrant;
  logic [N-1:0]         a_direction;
  logic [N-1:0]         bc_direction;

  qrd_vector_cell u_vector_cell (
    .core_clk(core_clk),
    .scan_en(scan_en),
    .entry(entry),
    .entry_negate(entry_negate),
    .phase_enable(phase_enable),
    .phase_store(phase_store),
    .givens_enable(givens_enable),
    .magnitude_row(magnitude_row),
    .magnitude_load(magnitude_load),
    .swap_load(swap_load),
    .givens_seed(givens_seed),
    .seed_from_swap(seed_from_swap),
    .givens_store(givens_store),
    .chain_r(r),
    .r_result(r_result),
    .a_load(a_load),
    .a_row(a_row),
    .a_quadrant(a_quadrant),
    .a_direction(a_direction),
    .bc_load(bc_load),
    .bc_row(bc_row),
    .bc_direction(bc_direction)
  );

  // ROTATION CELL
  qrd_rotation_cell u_rotation_cell (
    .core_clk(core_clk),
    .scan_en(scan_en),
    .bank_rdata(bank_rdata),
    .rdata_load(rdata_load),
    .entry_load(entry_load),
    .entry_upper(entry_upper),
    .entry_pivot(entry_pivot),
    .a_quadrant(a_quadrant),
    .entry(entry),
    .entry_negate(entry_negate),
    .rotate_a_enable(rotate_a_enable),
    .a_direction(a_direction),
    .rotate_bc_enable(rotate_bc_enable),
    .bc_from_chain(bc_from_chain),
    .bc_pass(bc_pass),
    .bc_direction(bc_direction),
    .chain_y(y),
    .result_y(result_y),
    .result_entry(result_entry)
  );

endmodule
