// ============================================================================
// tile_pkg.sv  Slot and output register layouts of the router tile
// ============================================================================

package tile_pkg;

  import noc_pkg::*;

  localparam int DISPLAY_WIDTH = 128;
  localparam int IDLE_WIDTH    = 4;

  // One buffer slot or bypass entry, 72 bits
  typedef struct packed {
    logic [ROUTE_WIDTH-1:0] route;
    logic [ROUTE_WIDTH-1:0] lookahead;
    logic                   head;
    logic                   tail;
    logic [FLIT_WIDTH-1:0]  flit;
  } slot_t;

  // Crossbar lane and output register, 72 bits
  typedef struct packed {
    logic                   valid;
    logic [VC_WIDTH-1:0]    vc;
    logic                   head;
    logic                   tail;
    logic [ROUTE_WIDTH-1:0] route;
    logic [FLIT_WIDTH-1:0]  flit;
  } lane_t;

  // Registered front of one VC, as the allocator sees it
  typedef struct packed {
    logic                 valid;
    logic                 head;
    logic                 tail;
    logic [NUM_PORTS-1:0] route;
  } front_t;

endpackage
