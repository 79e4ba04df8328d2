// Candidate entry of the selection unit's tables
package sdfec_selection_pkg;

  typedef struct packed {
    logic       valid;
    logic [6:0] metric;
    logic [3:0] slot;
    logic [7:0] error0;
    logic       error0_ok;
    logic [7:0] error1;
    logic       error1_ok;
  } candidate_t;

endpackage
