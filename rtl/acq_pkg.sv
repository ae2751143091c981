// Shared sizes of the acquisition engine
package acq_pkg;

  // correlator input precision per I and Q, 4 to 8
  parameter int CORR_BITS = 8;

  // raw sample width per I and Q at the pins
  localparam int SMP_BITS = 8;

  // correlation results: 64 chips, then 128 chips after word128
  localparam int CA64_BITS = CORR_BITS + 7;
  localparam int CA_BITS = CORR_BITS + 8;

  // |Ca|^2 and the block lag accumulator
  localparam int METRIC_BITS = 2 * CORR_BITS + 14;
  localparam int LAG_BITS = 2 * CA_BITS + 4;

  // peak position inside a block, in vectors
  localparam int OFFSET_BITS = 5;

  // scan chains
  localparam int LANE_CHAINS = 2;
  localparam int TOP_CHAINS = 18;

endpackage
