// ============================================================================
// noc_pkg.sv  Port numbers and link field widths
// ============================================================================

package noc_pkg;

  // Port numbers, tile frame
  localparam int PORT_NORTH = 0;
  localparam int PORT_EAST  = 1;
  localparam int PORT_SOUTH = 2;
  localparam int PORT_WEST  = 3;
  localparam int PORT_LOCAL = 4;
  localparam int NUM_PORTS  = 5;

  // Link fields
  localparam int NUM_VCS     = 4;
  localparam int FLIT_WIDTH  = 64;
  localparam int ROUTE_WIDTH = 3;
  localparam int VC_WIDTH    = 2;

  // Gated domains: 20 input VC buffers, then 5 output registers
  localparam int NUM_DOMAINS = NUM_PORTS * NUM_VCS + NUM_PORTS;

endpackage
