// ============================================================================
// xse_pkg.sv : shared sizes of the encoder slice
// ============================================================================

package xse_pkg;

  // Lanes and groups
  localparam int LANES        = 4;
  localparam int GROUP_COEFS  = 4;
  localparam int MAG_W        = 15;

  // Packet limits
  localparam int POS_W        = 11;
  localparam int MAX_GROUPS   = 1920;
  localparam int MAX_RUNS     = 256;

  // Packer item widths
  localparam int DATA_ITEM_W  = 60;
  localparam int COUNT_ITEM_W = 31;
  localparam int SIGN_ITEM_W  = 4;

endpackage
