// ----------------------------------------------------------------------------
// beauly_adc_pkg.sv : converter sample levels for simulation
// ----------------------------------------------------------------------------
package beauly_adc_pkg;

  int unsigned conversions = 0;

  logic [15:0] level_a [$];
  logic [15:0] level_b [$];

endpackage
