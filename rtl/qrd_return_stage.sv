// One register of the return path from the east end of the chain.
module qrd_return_stage
  import qrd_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              core_rst_n,
  input  logic                              return_in_valid,
  input  logic [2*ROTATOR_WIDTH-1:0]        return_in_data,
  output logic                              return_out_valid,
  output logic [2*ROTATOR_WIDTH-1:0]        return_out_data
);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      return_out_valid <= 1'b0;
    end else begin
      return_out_valid <= return_in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    return_out_data <= return_in_data;
  end

endmodule
