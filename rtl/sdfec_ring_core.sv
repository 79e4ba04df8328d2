// Configuration ring, core side. A change of the synchronized request loads the
// configuration from the ring's shadow when its write bit is set, captures the status
// byte, clears the sticky status when its clear bit is set, and toggles the acknowledge.
// The shadow is stable from before the request toggles, so it is read without a synchronizer.
module sdfec_ring_core (
  input  logic        clk,
  input  logic        rst,
  input  logic        request,
  input  logic [18:0] shadow,
  input  logic [5:0]  status_event,
  input  logic        busy,
  output logic        acknowledge,
  output logic [7:0]  status,
  output logic [16:0] config_in_force,
  output logic [4:0]  alpha_row,
  output logic [2:0]  beta_row,
  output logic [4:0]  alpha_diag,
  output logic [2:0]  beta_diag,
  output logic        park
);

  localparam logic [4:0] ALPHA_MAX = 5'd16;

  logic       request_sync;
  logic       request_seen_q;
  logic       request_change;
  logic       write;
  logic       clear;
  logic       acknowledge_q;
  logic [5:0] sticky_q;
  logic [7:0] hold_q;
  logic [4:0] alpha_row_q;
  logic [2:0] beta_row_q;
  logic [4:0] alpha_diag_q;
  logic [2:0] beta_diag_q;
  logic       park_q;

  sdfec_sync u_request_sync (
    .clk(clk),
    .async_in(request),
    .sync_out(request_sync)
  );

  assign request_change = request_sync ^ request_seen_q;
  assign write          = request_change & shadow[17];
  assign clear          = request_change & shadow[18];

  // handshake and status capture
  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen_q <= 1'b0;
      acknowledge_q  <= 1'b0;
      hold_q         <= '0;
    end else begin
      request_seen_q <= request_sync;
      if (request_change) begin
        acknowledge_q <= ~acknowledge_q;
        hold_q        <= {1'b0, busy, sticky_q};
      end
    end
  end

  // Sticky status. An event in the cycle of a clear is kept.
  always_ff @(posedge clk) begin
    if (rst) begin
      sticky_q <= '0;
    end else if (clear) begin
      sticky_q <= status_event;
    end else begin
      sticky_q <= sticky_q | status_event;
    end
  end

  // Configuration. An alpha above 16 sixteenths is stored as 16.
  always_ff @(posedge clk) begin
    if (rst) begin
      alpha_row_q  <= 5'd8;
      beta_row_q   <= 3'd3;
      alpha_diag_q <= 5'd8;
      beta_diag_q  <= 3'd3;
      park_q       <= 1'b0;
    end else if (write) begin
      alpha_row_q  <= shadow[4:0] > ALPHA_MAX ? ALPHA_MAX : shadow[4:0];
      beta_row_q   <= shadow[7:5];
      alpha_diag_q <= shadow[12:8] > ALPHA_MAX ? ALPHA_MAX : shadow[12:8];
      beta_diag_q  <= shadow[15:13];
      park_q       <= shadow[16];
    end
  end

  assign acknowledge     = acknowledge_q;
  assign status          = hold_q;
  assign config_in_force = {park_q, beta_diag_q, alpha_diag_q, beta_row_q, alpha_row_q};
  assign alpha_row       = alpha_row_q;
  assign beta_row        = beta_row_q;
  assign alpha_diag      = alpha_diag_q;
  assign beta_diag       = beta_diag_q;
  assign park            = park_q;

endmodule
