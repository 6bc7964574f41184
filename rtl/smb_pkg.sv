// Shared sizes of the sparse matrix builder.
package smb_pkg;

  // SIZING
  localparam int STAGE_DEPTH = 6;  // lane output staging entries, 4 to 16

  // WINDOW AND LANES
  localparam int ROWS = 2048;
  localparam int LANES = 16;
  localparam int PAIRS = 8;
  localparam int LANE_ROWS = 128;
  localparam int GROUPS = 128;

  // LANE STORAGE
  localparam int CHUNKS = 256;
  localparam int CREDITS = 6;

endpackage
