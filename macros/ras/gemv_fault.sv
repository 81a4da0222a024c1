// Fault injection into the behavioural macro models of the parity-protected
// derivative. A bench requests a flip here; the model of the named macro takes
// it at its next clock edge, before that edge's own access, and clears the
// request. Targets 0 to 7 are the weight banks (by the index in their
// instance path), target 8 is the reorder buffer's register file. Nothing in
// the RTL or the netlists reads this package: only the models do, so the same
// request reaches a bank in the RTL, in the synthesized and in the routed
// netlist.
package gemv_fault;

  localparam int TARGETS = 9;
  localparam int ROB_TARGET = 8;

  // A request: set address and mask, then pending. The model inverts the
  // stored bits under mask in the word at address and clears pending.
  // Every variable starts at zero, so a simulation that fills uninitialised
  // state at random requests nothing.
  bit          pending [TARGETS] = '{default: 1'b0};
  bit [7:0]    address [TARGETS] = '{default: 8'd0};
  bit [63:0]   mask    [TARGETS] = '{default: 64'd0};

  // Requests taken by each target since time 0.
  int unsigned taken   [TARGETS] = '{default: 0};

endpackage
