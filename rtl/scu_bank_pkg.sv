// Combining bank sizes

package scu_bank_pkg;

  // Two ways bring the unit nearest its planned 107,000 cells
  localparam int WAYS = 2;
  localparam int WAY_BITS = $clog2(WAYS);
  localparam int PLRU_BITS = WAYS - 1;

endpackage
