// Reset synchronizer: the raw reset is sampled as data by two flops.
module qrd_reset_sync (
  input  logic clk,
  input  logic rst_n_in,   // asynchronous, active low
  output logic rst_n_out   // synchronous to clk, active low
);

  logic meta;

  always_ff @(posedge clk) begin
    meta <= rst_n_in;
    rst_n_out <= meta;
  end

endmodule
