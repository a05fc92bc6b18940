// Shared sizes

package cdec_pkg;

  // Credits across the partition boundary
  localparam int DISP_CREDITS = 4;
  localparam int PREQ_CREDITS = 4;
  localparam int RET_CREDITS = 8;

  // Line-buffer ring
  localparam int RING_SECTORS = 32;

  // Memory return
  localparam int MEM_CREDITS = 10;

endpackage
