// One half-iteration engine: 16 chunks of a codeword in, the same chunks with new
// extrinsic values out, exactly 64 cycles later. The reliability unit and the
// test-pattern unit produce the candidates while the in-flight store keeps the
// chunks, and the selection unit joins the two. Engine cycle 0 is the cycle in which
// the input register holds chunk 0; chunk j is in the output register in cycle 64 + j.
module sdfec_engine #(
  parameter int NLRP = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic [127:0] in_data,
  input  logic [4:0]   cfg_alpha,
  input  logic [2:0]   cfg_beta,
  output logic         out_valid,
  output logic         out_first,
  output logic [127:0] out_data,
  output logic         decode_fail,
  output logic         busy
);

  localparam int ND = (NLRP == 5) ? 2 : 1;

  // busy lasts from the input register through the output register's last edge
  localparam logic [6:0] BUSY_CYCLES = 7'd65;

  // input register
  logic         chunk_valid;
  logic         chunk_first;
  logic [127:0] chunk_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_valid <= 1'b0;
      chunk_first <= 1'b0;
    end else begin
      chunk_valid <= in_valid;
      chunk_first <= in_valid & in_first;
    end
  end

  always_ff @(posedge clk) begin
    chunk_data <= in_data;
  end

  // codeword summary, engine cycle 24
  logic                  sum_valid;
  logic [(NLRP+1)*8-1:0] sum_lrp_pos;
  logic [(NLRP+1)*4-1:0] sum_lrp_mag;
  logic [7:0]            sum_s1;
  logic [7:0]            sum_s3;
  logic                  sum_par;

  sdfec_reliability #(
    .NLRP (NLRP)
  ) u_rel (
    .clk         (clk),
    .rst         (rst),
    .chunk_valid (chunk_valid),
    .chunk_first (chunk_first),
    .chunk_data  (chunk_data),
    .sum_valid   (sum_valid),
    .sum_lrp_pos (sum_lrp_pos),
    .sum_lrp_mag (sum_lrp_mag),
    .sum_s1      (sum_s1),
    .sum_s3      (sum_s3),
    .sum_par     (sum_par)
  );

  // candidate slots, engine cycles 40 to 55
  logic                  cand_valid;
  logic                  cand_first;
  logic [ND-1:0]         cand_ok;
  logic [ND*7-1:0]       cand_metric;
  logic [ND*8-1:0]       cand_e0;
  logic [ND-1:0]         cand_e0_ok;
  logic [ND*8-1:0]       cand_e1;
  logic [ND-1:0]         cand_e1_ok;
  logic [(NLRP+1)*8-1:0] cw_lrp_pos;
  logic [(NLRP+1)*4-1:0] cw_lrp_mag;

  sdfec_test_pattern #(
    .NLRP (NLRP)
  ) u_tpu (
    .clk         (clk),
    .rst         (rst),
    .sum_valid   (sum_valid),
    .sum_lrp_pos (sum_lrp_pos),
    .sum_lrp_mag (sum_lrp_mag),
    .sum_s1      (sum_s1),
    .sum_s3      (sum_s3),
    .sum_par     (sum_par),
    .cand_valid  (cand_valid),
    .cand_first  (cand_first),
    .cand_ok     (cand_ok),
    .cand_metric (cand_metric),
    .cand_e0     (cand_e0),
    .cand_e0_ok  (cand_e0_ok),
    .cand_e1     (cand_e1),
    .cand_e1_ok  (cand_e1_ok),
    .cw_lrp_pos  (cw_lrp_pos),
    .cw_lrp_mag  (cw_lrp_mag)
  );

  // in-flight store, chunk j back in engine cycle 63 + j
  logic         store_read_enable;
  logic [127:0] store_read_data;

  sdfec_inflight #(
    .DELAY (63)
  ) u_store (
    .clk          (clk),
    .rst          (rst),
    .write_enable (chunk_valid),
    .write_data   (chunk_data),
    .read_enable  (store_read_enable),
    .read_data    (store_read_data)
  );

  // decision, competitors and new extrinsic values
  sdfec_selection #(
    .NLRP (NLRP)
  ) u_sel (
    .clk               (clk),
    .rst               (rst),
    .cand_valid        (cand_valid),
    .cand_first        (cand_first),
    .cand_ok           (cand_ok),
    .cand_metric       (cand_metric),
    .cand_e0           (cand_e0),
    .cand_e0_ok        (cand_e0_ok),
    .cand_e1           (cand_e1),
    .cand_e1_ok        (cand_e1_ok),
    .cw_lrp_pos        (cw_lrp_pos),
    .cw_lrp_mag        (cw_lrp_mag),
    .cfg_alpha         (cfg_alpha),
    .cfg_beta          (cfg_beta),
    .store_read_enable (store_read_enable),
    .store_read_data   (store_read_data),
    .out_valid         (out_valid),
    .out_first         (out_first),
    .out_data          (out_data),
    .decode_fail       (decode_fail)
  );

  // busy countdown from the last chunk taken
  logic [6:0] busy_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_count <= '0;
      busy       <= 1'b0;
    end else begin
      if (in_valid) begin
        busy_count <= BUSY_CYCLES;
      end else if (busy_count != 7'd0) begin
        busy_count <= busy_count - 7'd1;
      end
      busy <= in_valid | (busy_count > 7'd1);
    end
  end

endmodule
