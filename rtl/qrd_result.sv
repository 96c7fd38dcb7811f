// Result stream master: the index beat, then R row by row from bank 0.
module qrd_result
  import qrd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         check_enable,  // assertions only
  input  logic                         scan_en,

  input  logic                         start,
  input  logic [3:0]                   users,
  input  logic [MAX_USERS-1:0][4:0]    pivots,
  output logic                         done,

  // BANK 0 READ PORT
  output logic                         bank_ren,
  output logic [BANK_ADDR_WIDTH-1:0]   bank_raddr,
  input  logic [BANK_DATA_WIDTH-1:0]   bank_rdata,

  // STREAM
  output logic [RESULT_WIDTH-1:0]      m_axis_tdata,
  output logic                         m_axis_tvalid,
  output logic                         m_axis_tlast,
  input  logic                         m_axis_tready
);

  // BEAT ORDER
  logic       issuing;
  logic       issue_index;       // the index beat is next
  logic [2:0] row;               // k
  logic [2:0] position;          // m
  logic [2:0] last_user;
  logic [4:0] column;
  logic       issue;
  logic       issue_last;

  assign last_user = 3'(users - 4'd1);
  assign column = pivots[position];
  assign issue_last = !issue_index && row == last_user && position == last_user;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_index <= 1'b0;
      row <= 3'd0;
      position <= 3'd0;
    end else if (start) begin
      issuing <= 1'b1;
      issue_index <= 1'b1;
      row <= 3'd0;
      position <= 3'd0;
    end else if (issue) begin
      issue_index <= 1'b0;
      if (issue_last) begin
        issuing <= 1'b0;
      end else if (!issue_index) begin
        if (position == last_user) begin
          row <= row + 3'd1;
          position <= row + 3'd1;
        end else begin
          position <= position + 3'd1;
        end
      end
    end
  end

  // Each read is issued only when the two output registers will have room
  // for its data without looking at m_axis_tready, which keeps the port off
  // the macro's read enable.
  logic       out_valid;
  logic       spare_valid;
  logic       fill_valid;

  assign issue = issuing && (2'(out_valid) + 2'(spare_valid) + 2'(fill_valid)) <= 2'd1;
  assign bank_ren = issue && !issue_index;
  assign bank_raddr = {row, column[4:1]};

  // READ DATA
  logic       fill_index;
  logic       fill_last;
  logic [2:0] fill_row;
  logic [2:0] fill_position;
  logic [4:0] fill_column;
  logic [RESULT_WIDTH-1:0] fill_data;
  logic [RESULT_WIDTH-1:0] index_beat;
  logic [2*BANK_WIDTH-1:0] entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      fill_index <= issue_index;
      fill_last <= issue_last;
      fill_row <= row;
      fill_position <= position;
      fill_column <= column;
    end
  end

  always_comb begin
    for (int m = 0; m < MAX_USERS; m++) begin
      index_beat[8*m +: 8] = (4'(m) < users) ? {1'b1, 2'b00, pivots[m]} : 8'd0;
    end
  end

  assign entry = fill_column[0] ? bank_rdata[63:32] : bank_rdata[31:0];
  assign fill_data = fill_index ? index_beat
                                : {21'd0, fill_column, fill_position, fill_row, entry};

  // OUTPUT REGISTERS
  logic                    pop;
  logic                    out_load;
  logic                    data_clk;
  logic [RESULT_WIDTH-1:0] spare_data;
  logic                    spare_last;

  assign pop = m_axis_tvalid && m_axis_tready;
  assign out_load = pop || !out_valid;

  qrd_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (fill_valid || pop || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= spare_valid || fill_valid;
      spare_valid <= spare_valid && fill_valid;
    end else if (fill_valid) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      m_axis_tdata <= '0;
      m_axis_tlast <= 1'b0;
    end else if (out_load) begin
      if (spare_valid) begin
        m_axis_tdata <= spare_data;
        m_axis_tlast <= spare_last;
      end else if (fill_valid) begin
        m_axis_tdata <= fill_data;
        m_axis_tlast <= fill_last;
      end else begin
        m_axis_tdata <= '0;
        m_axis_tlast <= 1'b0;
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (fill_valid && (spare_valid || !out_load)) begin
      spare_data <= fill_data;
      spare_last <= fill_last;
    end
  end

  assign m_axis_tvalid = out_valid;
  assign done = pop && m_axis_tlast;

  always_ff @(posedge clk) begin
    if (check_enable && rst_n && fill_valid) begin
      assert (!(spare_valid && !out_load))
        else $error("qrd_result: output registers overrun");
    end
  end

endmodule
