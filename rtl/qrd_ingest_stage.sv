// Ingest staging of one bank: two beats of a column written one entry a cycle.
module qrd_ingest_stage
  import qrd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       in_valid,
  input  logic                       in_half,      // odd beat of the bank's pair
  input  logic [4:0]                 in_column,
  input  logic [INGEST_WIDTH-1:0]    in_entries,

  output logic                       wen,
  output logic [BANK_ADDR_WIDTH-1:0] waddr,
  output logic [BANK_DATA_WIDTH-1:0] wdata,
  output logic [BANK_DATA_WIDTH-1:0] wmask,
  output logic                       idle
);

  localparam int ENTRY_WIDTH = 2 * BANK_WIDTH;

  logic        buffer_clk;
  logic        write_clk;
  logic [INGEST_WIDTH-1:0] entries [2];   // even beat, odd beat
  logic [4:0]  column [2];
  logic [3:0]  pending [2];               // one bit an entry, lowest first

  logic        write_half;
  logic [1:0]  write_entry;
  logic        write_any;
  logic [ENTRY_WIDTH-1:0] write_value;
  logic        mask_upper;

  // BUFFER CLOCK
  qrd_clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (in_valid) begin
      entries[in_half] <= in_entries;
      column[in_half] <= in_column;
    end
  end

  // WRITE SELECTION
  always_comb begin
    write_any = 1'b1;
    write_half = 1'b0;
    write_entry = 2'd0;
    if (pending[0] != 4'd0) begin
      write_half = 1'b0;
    end else if (pending[1] != 4'd0) begin
      write_half = 1'b1;
    end else begin
      write_any = 1'b0;
    end
    for (int e = 3; e >= 0; e--) begin
      if (pending[write_half][e]) begin
        write_entry = 2'(e);
      end
    end
  end

  assign write_value = entries[write_half][ENTRY_WIDTH*write_entry +: ENTRY_WIDTH];

  // WRITE CLOCK
  // The pending flags keep their synchronous reset, so the reset opens the
  // gate as well.
  qrd_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (in_valid || write_any || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  // PENDING ENTRIES
  // A capture restarts its buffer. That only happens to a buffer still
  // pending when a malformed packet ends early, whose bank contents are
  // undefined anyway.
  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      pending[0] <= 4'd0;
      pending[1] <= 4'd0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (in_valid && in_half == 1'(h)) begin
          pending[h] <= 4'hf;
        end else if (write_any && write_half == 1'(h)) begin
          pending[h][write_entry] <= 1'b0;
        end
      end
    end
  end

  // WRITE PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wen <= 1'b0;
    end else begin
      wen <= write_any;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_any) begin
      waddr <= {write_half, write_entry, column[write_half][4:1]};
      wdata <= {write_value, write_value};
      mask_upper <= column[write_half][0];
    end
  end

  assign wmask = {{ENTRY_WIDTH{mask_upper}}, {ENTRY_WIDTH{~mask_upper}}};
  assign idle = (pending[0] == 4'd0) && (pending[1] == 4'd0) && !wen;

endmodule
