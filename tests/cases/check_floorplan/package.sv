// Chain counts of the test layouts.
package pds_pkg;
  localparam int SLICES = 4;
  localparam int SLICE_SCAN_CHAINS = 2;
  localparam int TOP_CORE_SCAN_CHAINS = 1;
  localparam int TOP_MAC_SCAN_CHAINS = 1;
  localparam int TOP_REG_SCAN_CHAINS = 1;
  localparam int TOP_SCAN_CHAINS = SLICES * SLICE_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS
                                   + TOP_MAC_SCAN_CHAINS + TOP_REG_SCAN_CHAINS;
endpackage
