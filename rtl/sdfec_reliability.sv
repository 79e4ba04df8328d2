// Reliability unit: the codeword summary (LRP list, S1, S3, parity) from its
// 16 chunks. Each chunk's R = ch + ext gives a hard bit and |R| a lane; the
// hard bits feed the syndrome accumulator and the magnitudes the chunk sort,
// whose list the running merge folds into the codeword's list. The summary
// outputs hold past the sum_valid cycle (engine cycle 24): the list from
// engine cycle 22 to 37 and the syndromes from 17 to 32 at least, and the
// test-pattern unit reads them in those windows.
module sdfec_reliability #(
  parameter int NLRP = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic chunk_valid,
  input  logic chunk_first,
  input  logic [127:0] chunk_data,
  output logic sum_valid,
  output logic [(NLRP+1)*8-1:0] sum_lrp_pos,
  output logic [(NLRP+1)*4-1:0] sum_lrp_mag,
  output logic [7:0] sum_s1,
  output logic [7:0] sum_s3,
  output logic sum_par
);

  localparam int LENGTH = NLRP + 1;

  // Chunk count within the codeword
  logic codeword_open;
  logic [3:0] chunk_count;
  logic accept;
  logic accept_last;

  assign accept = chunk_valid && (chunk_first || codeword_open);
  assign accept_last = chunk_valid && !chunk_first && codeword_open && (chunk_count == 4'd15);

  always_ff @(posedge clk) begin
    if (rst) begin
      codeword_open <= 1'b0;
    end else if (chunk_valid && chunk_first) begin
      codeword_open <= 1'b1;
    end else if (accept_last) begin
      codeword_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_valid && chunk_first) begin
      chunk_count <= 4'd1;
    end else if (accept) begin
      chunk_count <= chunk_count + 4'd1;
    end
  end

  // Hard bit and |R| of each lane
  logic [15:0] hard_bit;
  logic [15:0][3:0] magnitude;

  always_comb begin
    logic ch_sign;
    logic ext_sign;
    logic [3:0] ch_magnitude;
    logic [3:0] ext_magnitude;
    for (int e = 0; e < 16; e++) begin
      ch_sign = chunk_data[8*e+7];
      ch_magnitude = {1'b0, chunk_data[8*e+4 +: 3]};
      ext_sign = chunk_data[8*e+3];
      ext_magnitude = {1'b0, chunk_data[8*e +: 3]};

      // R = 0 takes the sign of ch, which the comparison gives for free
      if (ch_magnitude >= ext_magnitude) begin
        hard_bit[e] = ch_sign;
      end else begin
        hard_bit[e] = ext_sign;
      end

      if (ch_sign == ext_sign) begin
        magnitude[e] = ch_magnitude + ext_magnitude;
      end else if (ch_magnitude >= ext_magnitude) begin
        magnitude[e] = ch_magnitude - ext_magnitude;
      end else begin
        magnitude[e] = ext_magnitude - ch_magnitude;
      end
    end
  end

  // Lane register
  logic lane_valid;
  logic lane_first;
  logic lane_last;
  logic [15:0] lane_hard_bit;
  logic [15:0][3:0] lane_magnitude;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    lane_first <= chunk_first;
    lane_last <= accept_last;
    lane_hard_bit <= hard_bit;
    lane_magnitude <= magnitude;
  end

  // Syndromes
  sdfec_syndrome u_syndrome (
    .clk(clk),
    .chunk_valid(lane_valid),
    .chunk_first(lane_first),
    .chunk_last(lane_last),
    .hard_bit(lane_hard_bit),
    .syndrome1(sum_s1),
    .syndrome3(sum_s3),
    .parity(sum_par)
  );

  // Chunk sort, four register levels
  logic [LENGTH-1:0][3:0] sorted_magnitude;
  logic [LENGTH-1:0][3:0] sorted_lane;

  sdfec_lrp_sort #(
    .LENGTH(LENGTH)
  ) u_sort (
    .clk(clk),
    .lane_magnitude(lane_magnitude),
    .sorted_magnitude(sorted_magnitude),
    .sorted_lane(sorted_lane)
  );

  // Chunk control beside the sort
  logic [3:0] sort_valid;
  logic [3:0] sort_first;
  logic [3:0] sort_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      sort_valid <= '0;
    end else begin
      sort_valid <= {sort_valid[2:0], lane_valid};
    end
  end

  always_ff @(posedge clk) begin
    sort_first <= {sort_first[2:0], lane_first};
    sort_last <= {sort_last[2:0], lane_last};
  end

  // Running merge
  logic [LENGTH-1:0][3:0] list_magnitude;
  logic [LENGTH-1:0][7:0] list_position;

  sdfec_lrp_merge #(
    .LENGTH(LENGTH)
  ) u_merge (
    .clk(clk),
    .chunk_valid(sort_valid[3]),
    .chunk_first(sort_first[3]),
    .chunk_magnitude(sorted_magnitude),
    .chunk_lane(sorted_lane),
    .list_magnitude(list_magnitude),
    .list_position(list_position)
  );

  // The list is complete in engine cycle 21; sum_valid follows in cycle 24.
  logic list_complete;
  logic [2:0] complete_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      list_complete <= 1'b0;
      complete_delay <= '0;
    end else begin
      list_complete <= sort_valid[3] && sort_last[3];
      complete_delay <= {complete_delay[1:0], list_complete};
    end
  end

  assign sum_valid = complete_delay[2];

  always_ff @(posedge clk) begin
    if (list_complete) begin
      sum_lrp_mag <= list_magnitude;
      sum_lrp_pos <= list_position;
    end
  end

endmodule
