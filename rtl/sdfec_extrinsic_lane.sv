// New extrinsic value of one lane, from the competitor search to the output register.
// The search gives excess = M_c - M_D, so delta = excess + t or excess - t by the
// decision's flip set; the signed own term is formed beside the search. With two
// decoders both deltas are formed while their excesses are compared, and the pick
// waits for stage 4, which keeps the compare and the adders side by side. The product
// alpha |delta| + 8 carries the rounding; its bits 11:4 are round(alpha |delta| / 16),
// and any bit above 6 saturates to 7.
module sdfec_extrinsic_lane #(
  parameter int ND = 1
) (
  input  logic                clk,

  // lane terms, stage 1
  input  logic                decision_flip,
  input  logic [3:0]          own_term,

  // search results, stage 2
  input  logic [ND-1:0]       found,
  input  logic [ND-1:0][6:0]  excess,

  // configuration and the stored pair, output stage
  input  logic [4:0]          alpha,
  input  logic [2:0]          beta,
  input  logic                failed,
  input  logic [7:0]          pair,
  output logic [3:0]          extrinsic
);

  // stage 2
  logic signed [7:0] own_signed2;
  logic              flip2;

  // stage 3
  logic              found3;
  logic [ND-1:0][7:0] sum3;
  logic              second3;
  logic              flip3;

  // stage 4
  logic              found4;
  logic [6:0]        magnitude4;
  logic              negative4;
  logic              flip4;

  // stage 5
  logic              found5;
  logic              saturated5;
  logic [2:0]        rounded5;
  logic              negative5;
  logic              flip5;

  logic                   any_found;
  logic                   second;
  logic [ND-1:0][7:0]     sum;
  logic signed [7:0]      delta;
  logic [7:0]        scaled;
  logic [2:0]        value;
  logic              hard;

  // own term enters with + inside the decision's flip set, - outside
  always_ff @(posedge clk) begin
    own_signed2 <= decision_flip ? $signed({4'd0, own_term}) : -$signed({4'd0, own_term});
    flip2       <= decision_flip;
  end

  // delta of each decoder's competitor, and which has the lesser excess
  always_comb begin
    for (int decoder = 0; decoder < ND; decoder++) begin
      sum[decoder] = {1'b0, excess[decoder]} + own_signed2;
    end
    any_found = found[0];
    second    = 1'b0;
    if (ND == 2) begin
      any_found = found[0] | found[ND-1];
      second    = found[ND-1] & (~found[0] | (excess[ND-1] < excess[0]));
    end
  end

  always_ff @(posedge clk) begin
    found3  <= any_found;
    sum3    <= sum;
    second3 <= second;
    flip3   <= flip2;
  end

  assign delta = second3 ? sum3[ND-1] : sum3[0];

  // |delta| is at most 112, and negative only down to -15
  always_ff @(posedge clk) begin
    found4     <= found3;
    magnitude4 <= delta[7] ? 7'(-delta) : delta[6:0];
    negative4  <= delta[7];
    flip4      <= flip3;
  end

  // scale by alpha sixteenths, half a step added for the rounding
  assign scaled = 8'((12'(alpha * magnitude4) + 12'd8) >> 4);

  always_ff @(posedge clk) begin
    found5     <= found4;
    saturated5 <= scaled[7:3] != 5'd0;
    rounded5   <= scaled[2:0];
    negative5  <= negative4;
    flip5      <= flip4;
  end

  // R = ch + ext is negative when ext outweighs ch with sign 1, or ch does
  assign hard = (pair[2:0] > pair[6:4]) ? pair[3] : pair[7];

  always_comb begin
    if (failed) begin
      value = 3'd0;
    end else if (!found5) begin
      value = beta;
    end else if (saturated5) begin
      value = 3'd7;
    end else begin
      value = rounded5;
    end
  end

  assign extrinsic = {(value != 3'd0) & (hard ^ flip5 ^ (found5 & negative5)), value};

endmodule
