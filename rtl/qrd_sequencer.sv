// Selection sequencer: load, one pass of the tile chain per user, result.
module qrd_sequencer
  import qrd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         check_enable,  // assertions only
  input  logic                         scan_en,

  // INGEST
  input  logic                         packet_end,
  input  logic                         load_done,
  input  logic [3:0]                   load_users,
  output logic                         busy,

  // SCORE ENGINE
  output logic                         clear_selected,
  output logic                         argmax_start,
  input  logic                         argmax_done,
  input  logic [4:0]                   argmax_index,
  output logic                         update_valid,
  output logic [4:0]                   update_index,
  output logic [2*BANK_WIDTH-1:0]      update_entry,
  input  logic                         update_idle,

  // CHAIN LAUNCH TO U_TILE0
  output logic                         cmd_valid,
  output logic                         cmd_start,
  output logic [4:0]                   cmd_pivot,
  output logic [2:0]                   cmd_skip,

  // RETURN FROM U_TILE0
  input  logic                         return_valid,
  input  logic [2*ROTATOR_WIDTH-1:0]   return_data,

  // BANK 0 TOP WRITE PORT
  input  logic                         ingest_wen,
  input  logic [BANK_ADDR_WIDTH-1:0]   ingest_waddr,
  input  logic [BANK_DATA_WIDTH-1:0]   ingest_wdata,
  input  logic [BANK_DATA_WIDTH-1:0]   ingest_wmask,
  output logic                         bank_wen,
  output logic [BANK_ADDR_WIDTH-1:0]   bank_waddr,
  output logic [BANK_DATA_WIDTH-1:0]   bank_wdata,
  output logic [BANK_DATA_WIDTH-1:0]   bank_wmask,

  // RESULT
  output logic                         result_start,
  output logic [3:0]                   result_users,
  output logic [MAX_USERS-1:0][4:0]    result_pivots,
  input  logic                         result_done,

  // DONE EVENT
  output logic                         done_event
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    ARGMAX,
    PIVOT,
    ROTATE,
    UPDATE,
    RESULT
  } state_t;

  state_t                  state;
  logic [2:0]              user;
  logic [5:0]              return_count;
  logic                    last_user;
  logic                    write_back_valid;
  logic [4:0]              write_back_index;
  logic [2*BANK_WIDTH-1:0] write_back_entry;

  assign busy = state != IDLE;
  assign last_user = 4'(user) + 4'd1 == result_users;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      user <= 3'd0;
      clear_selected <= 1'b0;
      argmax_start <= 1'b0;
      result_start <= 1'b0;
      done_event <= 1'b0;
    end else begin
      clear_selected <= 1'b0;
      argmax_start <= 1'b0;
      result_start <= 1'b0;
      done_event <= 1'b0;
      case (state)
        IDLE: begin
          if (packet_end) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (load_done) begin
            user <= 3'd0;
            clear_selected <= 1'b1;
            argmax_start <= 1'b1;
            state <= ARGMAX;
          end
        end
        ARGMAX: begin
          if (argmax_done) begin
            state <= ROTATE;
          end
        end
        ROTATE: begin
          if (return_count == 6'(CANDIDATES)) begin
            state <= UPDATE;
          end
        end
        UPDATE: begin
          if (update_idle && !write_back_valid) begin
            if (last_user) begin
              result_start <= 1'b1;
              state <= RESULT;
            end else begin
              user <= user + 3'd1;
              argmax_start <= 1'b1;
              state <= ARGMAX;
            end
          end
        end
        RESULT: begin
          if (result_done) begin
            done_event <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOAD && load_done) begin
      result_users <= load_users;
    end
  end

  logic pivot_clk;

  qrd_clock_gate u_pivot_gate (
    .clk       (clk),
    .enable    (state == ARGMAX && argmax_done),
    .scan_en   (scan_en),
    .gated_clk (pivot_clk)
  );

  always_ff @(posedge pivot_clk) begin
    result_pivots[user] <= argmax_index;
  end

  // LAUNCH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= state == ARGMAX && argmax_done;
    end
  end

  always_ff @(posedge clk) begin
    cmd_pivot <= argmax_index;
    cmd_skip <= user;
  end

  // Every command from the top enters tile 0 and starts a pivot there.
  assign cmd_start = 1'b1;

  // RETURN LANDING
  logic                         land_valid;
  logic [2*ROTATOR_WIDTH-1:0]   land_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
    end else begin
      land_valid <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    land_data <= return_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (state == ARGMAX && argmax_done)) begin
      return_count <= 6'd0;
    end else if (land_valid) begin
      return_count <= return_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (check_enable && rst_n && land_valid) begin
      assert (state == ROTATE && return_count < 6'(CANDIDATES))
        else $error("qrd_sequencer: return value outside a rotation pass");
    end
  end

  // R ROUNDING
  // R = sat16((y + 2) >>> 2) for each part. Only the positive limit can be
  // reached from an 18-bit y.
  function automatic logic [BANK_WIDTH-1:0] round_r(input logic [ROTATOR_WIDTH-1:0] y);
    logic [ROTATOR_WIDTH:0]   sum;
    logic [ROTATOR_WIDTH-2:0] shifted;
    sum = {y[ROTATOR_WIDTH-1], y} + (ROTATOR_WIDTH+1)'(2);
    shifted = sum[ROTATOR_WIDTH:2];
    if (!shifted[ROTATOR_WIDTH-2] && shifted[ROTATOR_WIDTH-3]) begin
      return BANK_WIDTH'(16'h7fff);
    end
    return shifted[BANK_WIDTH-1:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_back_valid <= 1'b0;
    end else begin
      write_back_valid <= land_valid;
    end
  end

  logic write_back_clk;

  qrd_clock_gate u_write_back_gate (
    .clk       (clk),
    .enable    (land_valid),
    .scan_en   (scan_en),
    .gated_clk (write_back_clk)
  );

  always_ff @(posedge write_back_clk) begin
    write_back_index <= return_count[4:0];
    write_back_entry <= {round_r(land_data[2*ROTATOR_WIDTH-1:ROTATOR_WIDTH]),
                         round_r(land_data[ROTATOR_WIDTH-1:0])};
  end

  assign update_valid = write_back_valid;
  assign update_index = write_back_index;
  assign update_entry = write_back_entry;

  // BANK 0 WRITE PORT
  // Ingest and write-back never overlap, because ingest is stalled while a
  // selection runs.
  assign bank_wen = ingest_wen || write_back_valid;
  assign bank_waddr = write_back_valid ? {user, write_back_index[4:1]} : ingest_waddr;
  assign bank_wdata = write_back_valid ? {write_back_entry, write_back_entry} : ingest_wdata;
  assign bank_wmask = write_back_valid ? {{2*BANK_WIDTH{write_back_index[0]}}, {2*BANK_WIDTH{!write_back_index[0]}}}
                                       : ingest_wmask;

  always_ff @(posedge clk) begin
    if (check_enable && rst_n) begin
      assert (!(ingest_wen && write_back_valid))
        else $error("qrd_sequencer: ingest and R write-back in one cycle");
    end
  end

endmodule
