// Least competitor metric of one lane. The table is sorted by metric, so the first
// competing rank holds the least metric; a binary tree picks it, lower ranks first.
// Metrics are given relative to the decision's, which keeps the order.
module sdfec_first_competitor #(
  parameter int LIST = 16
) (
  input  logic [LIST-1:0]      competes,
  input  logic [LIST-1:0][6:0] metric,
  output logic                 found,
  output logic [6:0]           competitor
);

  // heap order: node n has children 2n and 2n + 1, leaves LIST to 2 LIST - 1
  logic [2*LIST-1:1]      node_found;
  logic [2*LIST-1:1][6:0] node_metric;

  always_comb begin
    for (int rank = 0; rank < LIST; rank++) begin
      node_found[LIST + rank]  = competes[rank];
      node_metric[LIST + rank] = metric[rank];
    end
    for (int n = LIST - 1; n >= 1; n--) begin
      node_found[n]  = node_found[2 * n] | node_found[2 * n + 1];
      node_metric[n] = node_found[2 * n] ? node_metric[2 * n] : node_metric[2 * n + 1];
    end
  end

  assign found      = node_found[1];
  assign competitor = node_metric[1];

endmodule
