// AHB-Lite register slave on fab_clk and the fab half of the crossings.
module qrd_ahb_regs
  import qrd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,          // synchronous, fab domain

  // AHB-LITE
  input  logic                       ahb_hsel,
  input  logic [7:0]                 ahb_haddr,
  input  logic [1:0]                 ahb_htrans,
  input  logic                       ahb_hwrite,
  input  logic [2:0]                 ahb_hsize,
  input  logic [31:0]                ahb_hwdata,
  input  logic                       ahb_hready,
  output logic [31:0]                ahb_hrdata,
  output logic                       ahb_hreadyout,
  output logic                       ahb_hresp,
  output logic                       irq,

  // CROSSINGS
  input  logic                       core_rst_n,     // core reset level, from a core flop
  output logic                       config_req,
  output logic                       config_enable,
  output logic [3:0]                 config_users,
  input  logic                       config_ack,
  input  logic                       event_req,
  input  logic                       event_done,
  input  logic                       event_error,
  input  logic [MAX_USERS-1:0][5:0]  event_selected, // {valid, index} of each user
  output logic                       event_ack
);

  localparam logic [5:0] ADDR_CONTROL = 6'h00;
  localparam logic [5:0] ADDR_USERS = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_IRQ_STATUS = 6'h03;
  localparam logic [5:0] ADDR_IRQ_ENABLE = 6'h04;
  localparam logic [5:0] ADDR_SELECTED_0 = 6'h05;
  localparam logic [5:0] ADDR_SELECTED_1 = 6'h06;
  localparam logic [5:0] ADDR_DONE_COUNT = 6'h07;
  localparam logic [5:0] ADDR_ERROR_COUNT = 6'h08;

  // SYNCHRONIZERS
  logic core_running;
  logic config_ack_seen;
  logic event_req_seen;

  // The peer counts as running while this side is in reset, so that this
  // side does not drop the first event or request after its own reset.
  qrd_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (core_rst_n),
    .data_out (core_running)
  );

  qrd_sync u_config_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (config_ack),
    .data_out (config_ack_seen)
  );

  qrd_sync u_event_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (event_req),
    .data_out (event_req_seen)
  );

  // REGISTERS
  logic        config_pending;
  logic        config_busy;
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [MAX_USERS-1:0][5:0] selected;
  logic [15:0] done_count;
  logic [15:0] error_count;

  // DATA PHASE
  logic       phase_valid;
  logic       phase_write;
  logic [5:0] phase_word;
  logic       phase_error;
  logic       error_second;
  logic       phase_config;
  logic       phase_wait;
  logic       phase_done;
  logic       write_done;

  // RESET TAIL
  // fab_rst_n leaves the synchronizer two cycles after it rises, and a master
  // on the same reset may start a transfer in that time. Such a transfer gets
  // the two-cycle ERROR response instead of an OKAY for a dropped access.
  logic       transfer_offered;
  logic [1:0] tail_error;

  assign transfer_offered = ahb_hsel && ahb_hready && ahb_htrans[1];

  always_ff @(posedge clk) begin
    tail_error <= {tail_error[0], !rst_n && transfer_offered};
  end

  assign phase_config = phase_word == ADDR_CONTROL || phase_word == ADDR_USERS;
  assign phase_wait = phase_valid && !phase_error && phase_write && phase_config && config_busy;
  assign ahb_hreadyout = !((phase_valid && phase_error && !error_second) || phase_wait || tail_error[0]);
  assign ahb_hresp = (phase_valid && phase_error) || (|tail_error);
  assign phase_done = !phase_valid || ahb_hreadyout;
  assign write_done = phase_valid && phase_write && !phase_error && !phase_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
      phase_error <= 1'b0;
      error_second <= 1'b0;
    end else if (phase_valid && phase_error && !error_second) begin
      error_second <= 1'b1;
    end else if (phase_done) begin
      phase_valid <= transfer_offered;
      phase_error <= ahb_hsize != 3'b010 || ahb_haddr[1:0] != 2'b00;
      error_second <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_done) begin
      phase_write <= ahb_hwrite;
      phase_word <= ahb_haddr[7:2];
    end
  end

  // CONFIGURATION TRANSFER
  // While the core is in reset the transfer is dropped and kept pending.
  // Writes do not wait then, because no transfer is outstanding.
  logic users_write_ok;

  assign config_busy = config_req || config_ack_seen || (config_pending && core_running);
  assign users_write_ok = ahb_hwdata[3:0] != 4'd0 && ahb_hwdata[31:4] == 28'd0
                          && ahb_hwdata[3:0] <= 4'(MAX_USERS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_enable <= 1'b0;
      config_users <= 4'(MAX_USERS);
    end else if (write_done && phase_word == ADDR_CONTROL) begin
      config_enable <= ahb_hwdata[0];
    end else if (write_done && phase_word == ADDR_USERS && users_write_ok) begin
      config_users <= ahb_hwdata[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_req <= 1'b0;
      config_pending <= 1'b1;
    end else begin
      if (!core_running) begin
        config_req <= 1'b0;
        config_pending <= 1'b1;
      end else if (config_req) begin
        if (config_ack_seen) begin
          config_req <= 1'b0;
        end
      end else if (config_pending && !config_ack_seen) begin
        config_req <= 1'b1;
        config_pending <= 1'b0;
      end
      if (write_done && (phase_word == ADDR_CONTROL || (phase_word == ADDR_USERS && users_write_ok))) begin
        config_pending <= 1'b1;
      end
    end
  end

  // EVENT TRANSFER
  logic event_take;

  assign event_take = core_running && event_req_seen && !event_ack;

  always_ff @(posedge clk) begin
    if (!rst_n || !core_running) begin
      event_ack <= 1'b0;
    end else if (event_take) begin
      event_ack <= 1'b1;
    end else if (!event_req_seen) begin
      event_ack <= 1'b0;
    end
  end

  // INTERRUPT REGISTERS
  // An event in the cycle of a write-one-to-clear wins.
  logic [1:0] irq_event;
  logic [1:0] irq_clear;

  assign irq_event = event_take ? {event_error, event_done} : 2'b00;
  assign irq_clear = (write_done && phase_word == ADDR_IRQ_STATUS) ? ahb_hwdata[1:0] : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 2'b00;
      irq_enable <= 2'b00;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_event;
      if (write_done && phase_word == ADDR_IRQ_ENABLE) begin
        irq_enable <= ahb_hwdata[1:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected <= '0;
      done_count <= 16'd0;
      error_count <= 16'd0;
    end else if (event_take) begin
      if (event_done) begin
        selected <= event_selected;
        done_count <= done_count + 16'd1;
      end
      if (event_error) begin
        error_count <= error_count + 16'd1;
      end
    end
  end

  // READ DATA
  function automatic logic [31:0] selected_word(input logic [3:0][5:0] users);
    logic [31:0] word;
    logic [5:0]  user;
    for (int m = 0; m < 4; m++) begin
      user = users[m];
      word[8*m +: 8] = user[5] ? {1'b1, 2'b00, user[4:0]} : 8'd0;
    end
    return word;
  endfunction

  always_comb begin
    ahb_hrdata = 32'd0;
    if (phase_valid && !phase_write && !phase_error) begin
      case (phase_word)
        ADDR_CONTROL:     ahb_hrdata = {31'd0, config_enable};
        ADDR_USERS:       ahb_hrdata = {28'd0, config_users};
        ADDR_STATUS:      ahb_hrdata = {30'd0, !core_running, config_busy};
        ADDR_IRQ_STATUS:  ahb_hrdata = {30'd0, irq_status};
        ADDR_IRQ_ENABLE:  ahb_hrdata = {30'd0, irq_enable};
        ADDR_SELECTED_0:  ahb_hrdata = selected_word(selected[3:0]);
        ADDR_SELECTED_1:  ahb_hrdata = selected_word(selected[7:4]);
        ADDR_DONE_COUNT:  ahb_hrdata = {16'd0, done_count};
        ADDR_ERROR_COUNT: ahb_hrdata = {16'd0, error_count};
        default:          ahb_hrdata = 32'd0;
      endcase
    end
  end

endmodule
