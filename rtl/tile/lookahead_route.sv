// ============================================================================
// lookahead_route.sv  Output port at the next router
// ============================================================================

module lookahead_route
  import noc_pkg::*;
(
  input  logic [1:0]             tile_x,
  input  logic                   tile_y,
  input  logic [ROUTE_WIDTH-1:0] route,
  input  logic [1:0]             dest_x,
  input  logic                   dest_y,
  output logic [ROUTE_WIDTH-1:0] lookahead
);

  // Neighbour coordinates
  logic [1:0]             east_x;
  logic [1:0]             west_x;
  logic                   other_y;
  logic [ROUTE_WIDTH-1:0] east_port;
  logic [ROUTE_WIDTH-1:0] west_port;
  logic [ROUTE_WIDTH-1:0] vertical_port;

  assign east_x  = tile_x + 2'd1;
  assign west_x  = tile_x - 2'd1;
  assign other_y = !tile_y;

  // Route at each neighbour
  xy_route u_east (
    .router_x (east_x),
    .router_y (tile_y),
    .dest_x   (dest_x),
    .dest_y   (dest_y),
    .port     (east_port)
  );

  xy_route u_west (
    .router_x (west_x),
    .router_y (tile_y),
    .dest_x   (dest_x),
    .dest_y   (dest_y),
    .port     (west_port)
  );

  // North and south both lead to the other row in a two-row mesh
  xy_route u_vertical (
    .router_x (tile_x),
    .router_y (other_y),
    .dest_x   (dest_x),
    .dest_y   (dest_y),
    .port     (vertical_port)
  );

  always_comb begin
    case (route)
      ROUTE_WIDTH'(PORT_EAST):  lookahead = east_port;
      ROUTE_WIDTH'(PORT_WEST):  lookahead = west_port;
      ROUTE_WIDTH'(PORT_NORTH): lookahead = vertical_port;
      ROUTE_WIDTH'(PORT_SOUTH): lookahead = vertical_port;
      default:                  lookahead = '0;
    endcase
  end

endmodule
