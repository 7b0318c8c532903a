// Block-wide constants
package mbt_pkg;

  // Offset correlator lanes per partition, chosen at the first synthesis
  localparam int N_LANES = 4;

endpackage
