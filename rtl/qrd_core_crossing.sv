// Core half of the register crossings: configuration in, events out.
module qrd_core_crossing
  import qrd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,          // synchronous, core domain
  input  logic                       fab_rst_n,      // fab reset level, from a fab flop
  input  logic                       scan_en,

  // CONFIGURATION FROM FAB
  input  logic                       config_req,
  input  logic                       config_enable_in,
  input  logic [3:0]                 config_users_in,
  output logic                       config_ack,
  output logic                       config_valid,
  output logic                       config_enable,
  output logic [3:0]                 config_users,

  // EVENTS TO FAB
  input  logic                       done_event,
  input  logic                       error_event,
  input  logic [MAX_USERS-1:0][5:0]  done_selected,
  output logic                       event_req,
  output logic                       event_done,
  output logic                       event_error,
  output logic [MAX_USERS-1:0][5:0]  event_selected,
  input  logic                       event_ack
);

  // SYNCHRONIZERS
  logic fab_running;
  logic config_req_seen;
  logic event_ack_seen;

  // The peer counts as running while this side is in reset, so that this
  // side does not drop the first event or request after its own reset.
  qrd_sync #(
    .RESET_VALUE (1'b1)
  ) u_fab_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (fab_rst_n),
    .data_out (fab_running)
  );

  qrd_sync u_config_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (config_req),
    .data_out (config_req_seen)
  );

  qrd_sync u_event_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (event_ack),
    .data_out (event_ack_seen)
  );

  // CONFIGURATION
  // The held data is sampled only once the request has passed its
  // synchronizer, so it has been stable for at least two core cycles.
  logic config_take;

  assign config_take = fab_running && config_req_seen && !config_ack;

  always_ff @(posedge clk) begin
    if (!rst_n || !fab_running) begin
      config_ack <= 1'b0;
      config_valid <= 1'b0;
    end else if (config_take) begin
      config_ack <= 1'b1;
      config_valid <= 1'b1;
    end else if (!config_req_seen) begin
      config_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (config_take) begin
      config_enable <= config_enable_in;
      config_users <= config_users_in;
    end
  end

  // EVENTS
  // Events wait in pending flags while a transfer is outstanding and merge
  // into the next one. Events raised while the fab side is in reset are lost.
  logic                      pending_done;
  logic                      pending_error;
  logic [MAX_USERS-1:0][5:0] pending_selected;
  logic                      event_send;

  assign event_send = !event_req && !event_ack_seen && (pending_done || pending_error);

  always_ff @(posedge clk) begin
    if (!rst_n || !fab_running) begin
      pending_done <= 1'b0;
      pending_error <= 1'b0;
      event_req <= 1'b0;
    end else begin
      if (event_send) begin
        event_req <= 1'b1;
      end else if (event_ack_seen) begin
        event_req <= 1'b0;
      end
      pending_done <= done_event || (pending_done && !event_send);
      pending_error <= error_event || (pending_error && !event_send);
    end
  end

  logic pending_clk;
  logic event_clk;

  qrd_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (done_event),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_selected <= done_selected;
  end

  qrd_clock_gate u_event_gate (
    .clk       (clk),
    .enable    (event_send),
    .scan_en   (scan_en),
    .gated_clk (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_done <= pending_done;
    event_error <= pending_error;
    event_selected <= pending_selected;
  end

endmodule
