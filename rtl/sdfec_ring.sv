// Configuration ring, ring_clk side. SR shifts LSB first; ring_so is a register of SR[0],
// so it lags SR[0] by one edge. An update copies
// SR[18:0] to the shadow and toggles the request; when the core's acknowledge toggles
// back, SR takes the captured status, zeros and the configuration in force.
module sdfec_ring (
  input  logic        ring_clk,
  input  logic        rst,
  input  logic        ring_si,
  input  logic        ring_shift,
  input  logic        ring_upd,
  output logic        ring_so,
  output logic [18:0] shadow,
  output logic        request,
  input  logic        acknowledge,
  input  logic [7:0]  status,
  input  logic [16:0] config_in_force
);

  logic [31:0] sr_q;
  logic [31:0] sr_next;
  logic        so_q;
  logic [18:0] shadow_q;
  logic        request_q;
  logic        acknowledge_sync;
  logic        acknowledge_seen_q;
  logic        acknowledge_change;

  sdfec_sync u_acknowledge_sync (
    .clk(ring_clk),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  assign acknowledge_change = acknowledge_sync ^ acknowledge_seen_q;

  // The captured status wins over a shift in the same cycle, so the host's early shift
  // can lose bits but never the status.
  always_comb begin
    if (acknowledge_change) begin
      sr_next = {status, 7'd0, config_in_force};
    end else if (ring_shift) begin
      sr_next = {ring_si, sr_q[31:1]};
    end else begin
      sr_next = sr_q;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      sr_q               <= '0;
      so_q               <= 1'b0;
      acknowledge_seen_q <= 1'b0;
    end else begin
      sr_q               <= sr_next;
      so_q               <= sr_q[0];
      acknowledge_seen_q <= acknowledge_sync;
    end
  end

  // update request
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      shadow_q  <= '0;
      request_q <= 1'b0;
    end else if (ring_upd && !ring_shift) begin
      shadow_q  <= sr_q[18:0];
      request_q <= ~request_q;
    end
  end

  assign ring_so = so_q;
  assign shadow  = shadow_q;
  assign request = request_q;

endmodule
