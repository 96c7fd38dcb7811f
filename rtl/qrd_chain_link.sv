// Landing registers behind the chain inputs and launch registers in front of the chain outputs.
module qrd_chain_link
  import qrd_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              core_rst_n,

  // west pins
  input  logic                              chain_in_cmd_valid,
  input  logic                              chain_in_cmd_start,
  input  logic [$clog2(CANDIDATES)-1:0]     chain_in_cmd_pivot,
  input  logic [$clog2(ROWS_PER_TILE)-1:0]  chain_in_cmd_skip,
  input  logic                              chain_in_r_valid,
  input  logic [ROTATOR_WIDTH-1:0]          chain_in_r,
  input  logic                              chain_in_y_valid,
  input  logic [2*ROTATOR_WIDTH-1:0]        chain_in_y,

  // landed fields
  output logic                              cmd_valid,
  output logic                              cmd_start,
  output logic [$clog2(CANDIDATES)-1:0]     cmd_pivot,
  output logic [$clog2(ROWS_PER_TILE)-1:0]  cmd_skip,
  output logic                              r_valid,
  output logic [ROTATOR_WIDTH-1:0]          r,
  output logic                              y_valid,
  output logic [2*ROTATOR_WIDTH-1:0]        y,

  // fields to launch
  input  logic                              launch_cmd,
  input  logic [$clog2(CANDIDATES)-1:0]     launch_pivot,
  input  logic                              launch_r,
  input  logic [ROTATOR_WIDTH-1:0]          launch_r_value,
  input  logic                              launch_y,
  input  logic [2*ROTATOR_WIDTH-1:0]        launch_y_value,

  // east pins
  output logic                              chain_out_cmd_valid,
  output logic                              chain_out_cmd_start,
  output logic [$clog2(CANDIDATES)-1:0]     chain_out_cmd_pivot,
  output logic [$clog2(ROWS_PER_TILE)-1:0]  chain_out_cmd_skip,
  output logic                              chain_out_r_valid,
  output logic [ROTATOR_WIDTH-1:0]          chain_out_r,
  output logic                              chain_out_y_valid,
  output logic [2*ROTATOR_WIDTH-1:0]        chain_out_y
);

  // LANDING
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cmd_valid <= 1'b0;
      r_valid <= 1'b0;
      y_valid <= 1'b0;
    end else begin
      cmd_valid <= chain_in_cmd_valid;
      r_valid <= chain_in_r_valid;
      y_valid <= chain_in_y_valid;
    end
  end

  // r is used several cycles after it lands, so it is held until the next one
  always_ff @(posedge core_clk) begin
    cmd_start <= chain_in_cmd_start;
    cmd_pivot <= chain_in_cmd_pivot;
    cmd_skip <= chain_in_cmd_skip;
    y <= chain_in_y;
    if (chain_in_r_valid) begin
      r <= chain_in_r;
    end
  end

  // LAUNCH
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      chain_out_cmd_valid <= 1'b0;
      chain_out_r_valid <= 1'b0;
      chain_out_y_valid <= 1'b0;
    end else begin
      chain_out_cmd_valid <= launch_cmd;
      chain_out_r_valid <= launch_r;
      chain_out_y_valid <= launch_y;
    end
  end

  always_ff @(posedge core_clk) begin
    if (launch_cmd) begin
      chain_out_cmd_pivot <= launch_pivot;
    end
    if (launch_r) begin
      chain_out_r <= launch_r_value;
    end
    if (launch_y) begin
      chain_out_y <= launch_y_value;
    end
  end

  // Only the start tile ever receives a command with start or skip set
  assign chain_out_cmd_start = 1'b0;
  assign chain_out_cmd_skip = '0;

endmodule
