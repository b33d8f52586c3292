// ============================================================================
// xy_route.sv  Dimension-ordered output port at one router
// ============================================================================

module xy_route
  import noc_pkg::*;
(
  input  logic [1:0]             router_x,
  input  logic                   router_y,
  input  logic [1:0]             dest_x,
  input  logic                   dest_y,
  output logic [ROUTE_WIDTH-1:0] port
);

  // Row 1 is mirrored about the x axis, so its own north port faces the die's south
  logic [ROUTE_WIDTH-1:0] toward_north;
  logic [ROUTE_WIDTH-1:0] toward_south;

  assign toward_north = router_y ? ROUTE_WIDTH'(PORT_SOUTH) : ROUTE_WIDTH'(PORT_NORTH);
  assign toward_south = router_y ? ROUTE_WIDTH'(PORT_NORTH) : ROUTE_WIDTH'(PORT_SOUTH);

  always_comb begin
    if (dest_x > router_x) begin
      port = ROUTE_WIDTH'(PORT_EAST);
    end else if (dest_x < router_x) begin
      port = ROUTE_WIDTH'(PORT_WEST);
    end else if (dest_y && !router_y) begin
      port = toward_north;
    end else if (!dest_y && router_y) begin
      port = toward_south;
    end else begin
      port = ROUTE_WIDTH'(PORT_LOCAL);
    end
  end

endmodule
