// ============================================================================
// axi_lite_master.sv  AXI4-Lite master on the divided clock's phase
// ============================================================================

module axi_lite_master
  import noc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        divider_phase,
  input  logic        axi_rst_n,
  input  logic        checking,

  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,

  output int          edges,
  output int          errors
);

  // Handshakes seen on the bus, for the response checks
  int          address_count;
  int          data_count;
  int          response_count;
  int          read_address_count;
  int          read_count;
  logic        response_held;
  logic        read_held;
  logic [1:0]  bresp_held;
  logic [1:0]  rresp_held;
  logic [31:0] rdata_held;
  int          edges_after_reset;
  realtime     task_drive_time;

  initial begin
    awvalid            = 1'b0;
    awaddr             = '0;
    wvalid             = 1'b0;
    wdata              = '0;
    wstrb              = '0;
    bready             = 1'b0;
    arvalid            = 1'b0;
    araddr             = '0;
    rready             = 1'b0;
    edges              = 0;
    errors             = 0;
    address_count      = 0;
    data_count         = 0;
    response_count     = 0;
    read_address_count = 0;
    read_count         = 0;
    response_held      = 1'b0;
    read_held          = 1'b0;
    bresp_held         = '0;
    rresp_held         = '0;
    rdata_held         = '0;
    edges_after_reset  = 0;
    task_drive_time    = -1.0;
  end

  task automatic fail(string message);
    $display("BENCH FAIL [%0.3f ns] AXI master: %s", $realtime, message);
    errors++;
  endtask

  // Sample in the middle of a core cycle that ends on an AXI edge. A reset of
  // both domains stops the AXI clock, so a reset ends the wait too.
  task automatic next_edge();
    @(negedge clk);
    while (!divider_phase && axi_rst_n) begin
      @(negedge clk);
    end
  endtask

  // Drive just after the AXI edge that follows
  task automatic drive_point();
    @(posedge clk);
    #(drive_delay());
    task_drive_time = $realtime;
  endtask

  // Responses only to taken accesses, held until accepted. A reset of both
  // domains stops the AXI clock, so the reset pin is watched in every core cycle.
  always @(negedge clk) begin
    if (divider_phase) begin
      edges <= edges + 1;
    end
    if (!axi_rst_n) begin
      address_count      = 0;
      data_count         = 0;
      response_count     = 0;
      read_address_count = 0;
      read_count         = 0;
      response_held      = 1'b0;
      read_held          = 1'b0;
      edges_after_reset  = 0;
    end else if (divider_phase) begin
      if (checking) begin
        if (bvalid && (response_count >= address_count || response_count >= data_count)) begin
          fail($sformatf("write response with no write taken, at AXI edge %0d after axi_rst_n rose", edges_after_reset + 1));
        end
        if (rvalid && read_count >= read_address_count) begin
          fail($sformatf("read data with no read taken, at AXI edge %0d after axi_rst_n rose", edges_after_reset + 1));
        end
        if (response_held && (!bvalid || bresp != bresp_held)) begin
          fail("write response changed before it was accepted");
        end
        if (read_held && (!rvalid || rresp != rresp_held || rdata != rdata_held)) begin
          fail("read data changed before it was accepted");
        end

        // A ready seen high here would take a second request at this edge
        if (awready && address_count > response_count) begin
          fail("awready high before the write response was accepted (interface 7.3)");
        end
        if (wready && data_count > response_count) begin
          fail("wready high before the write response was accepted (interface 7.3)");
        end
        if (arready && read_address_count > read_count) begin
          fail("arready high before the read data was accepted (interface 7.3)");
        end
      end
      address_count      += int'(awvalid && awready);
      data_count         += int'(wvalid && wready);
      response_count     += int'(bvalid && bready);
      read_address_count += int'(arvalid && arready);
      read_count         += int'(rvalid && rready);
      response_held      = bvalid && !bready;
      read_held          = rvalid && !rready;
      bresp_held         = bresp;
      rresp_held         = rresp;
      rdata_held         = rdata;
      edges_after_reset++;
    end
  end

  // One write, one read or both at once. Address and data of a write go out
  // after their own delays, so either may come first. The response waits
  // ready_delay AXI cycles before it may be accepted. The edges at which the
  // write and the read were taken are returned, counted as in edges. One
  // process performs every access, and callers hand it one at a time.
  logic        do_write;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        do_read;
  logic [11:0] read_address;
  int          address_delay;
  int          data_delay;
  int          ready_delay;
  logic [1:0]  write_response;
  logic [1:0]  read_response;
  logic [31:0] read_data;
  int          write_taken;
  int          read_taken;
  int          read_returned;
  logic        abandoned;
  logic        request_valid;
  int          requests_done;

  initial begin
    do_write       = 1'b0;
    write_address  = '0;
    write_data     = '0;
    write_strobe   = '0;
    do_read        = 1'b0;
    read_address   = '0;
    address_delay  = 0;
    data_delay     = 0;
    ready_delay    = 0;
    write_response = OKAY;
    read_response  = OKAY;
    read_data      = '0;
    write_taken    = -1;
    read_taken     = -1;
    read_returned  = -1;
    abandoned      = 1'b0;
    request_valid  = 1'b0;
    requests_done  = 0;
  end

  task automatic perform();
    logic address_done;
    logic data_done;
    logic response_done;
    logic read_address_done;
    logic read_done;
    int   address_edge;
    int   data_edge;
    int   wait_edges;

    write_response    = OKAY;
    read_response     = OKAY;
    read_data         = '0;
    write_taken       = -1;
    read_taken        = -1;
    read_returned     = -1;
    abandoned         = 1'b0;
    address_done      = !do_write;
    data_done         = !do_write;
    response_done     = !do_write;
    read_address_done = !do_read;
    read_done         = !do_read;
    address_edge      = 0;
    data_edge         = 0;
    wait_edges        = 0;

    // Drive just after an AXI edge, either the one that ended the last access or the next
    while (!axi_rst_n) begin
      @(negedge clk);
    end
    if ($realtime != task_drive_time) begin
      next_edge();
      drive_point();
    end

    if (address_delay == 0 && do_write) begin
      awvalid = 1'b1;
      awaddr  = write_address;
    end
    if (data_delay == 0 && do_write) begin
      wvalid = 1'b1;
      wdata  = write_data;
      wstrb  = write_strobe;
    end
    if (do_read) begin
      arvalid = 1'b1;
      araddr  = read_address;
    end
    bready = do_write && ready_delay == 0 && $urandom_range(0, 3) != 0;
    rready = do_read && ready_delay == 0 && $urandom_range(0, 3) != 0;

    while (!(response_done && read_done)) begin
      next_edge();
      wait_edges++;

      if (!axi_rst_n) begin
        abandoned = 1'b1;
        break;
      end
      if (wait_edges > 64) begin
        fail($sformatf("access to %h/%h not finished after 64 AXI cycles", write_address, read_address));
        break;
      end

      // Handshakes at the coming edge
      if (!address_done && awvalid && awready) begin
        address_done = 1'b1;
        address_edge = edges;
      end
      if (!data_done && wvalid && wready) begin
        data_done = 1'b1;
        data_edge = edges;
      end
      if (address_done && data_done && write_taken == -1 && do_write) begin
        write_taken = address_edge > data_edge ? address_edge : data_edge;
      end
      if (!response_done && bvalid && bready) begin
        if (write_taken == -1 || write_taken == edges) begin
          fail("write response before the write was taken");
        end
        response_done  = 1'b1;
        write_response = bresp;
      end
      if (!read_address_done && arvalid && arready) begin
        read_address_done = 1'b1;
        read_taken        = edges;
      end else if (read_address_done && !read_done && rvalid && rready) begin
        read_done     = 1'b1;
        read_returned = edges;
        read_response = rresp;
        read_data     = rdata;
      end

      // After the edge, drop what was taken, raise what was delayed and stall at random
      drive_point();
      if (address_done) begin
        awvalid = 1'b0;
      end else if (do_write && !awvalid && wait_edges >= address_delay) begin
        awvalid = 1'b1;
        awaddr  = write_address;
      end
      if (data_done) begin
        wvalid = 1'b0;
      end else if (do_write && !wvalid && wait_edges >= data_delay) begin
        wvalid = 1'b1;
        wdata  = write_data;
        wstrb  = write_strobe;
      end
      if (read_address_done) begin
        arvalid = 1'b0;
      end
      bready = do_write && !response_done && wait_edges >= ready_delay && $urandom_range(0, 3) != 0;
      rready = read_address_done && !read_done && wait_edges >= ready_delay && $urandom_range(0, 3) != 0;
    end

    // An access abandoned by a reset expects no response
    if (abandoned || wait_edges > 64) begin
      drive_point();
    end
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    bready  = 1'b0;
    rready  = 1'b0;
  endtask

  initial begin
    forever begin
      wait (request_valid);
      perform();
      request_valid = 1'b0;
      requests_done++;
    end
  end

  task automatic access(
    input  logic        write_enable,
    input  logic [11:0] write_to,
    input  logic [31:0] write_value,
    input  logic [3:0]  write_bytes,
    input  logic        read_enable,
    input  logic [11:0] read_from,
    input  int          address_wait,
    input  int          data_wait,
    input  int          ready_wait,
    output logic [1:0]  write_result,
    output logic [1:0]  read_result,
    output logic [31:0] read_value,
    output int          write_edge,
    output int          read_edge,
    output int          returned_edge,
    output logic        cut
  );
    int ticket;
    wait (!request_valid);
    do_write      = write_enable;
    write_address = write_to;
    write_data    = write_value;
    write_strobe  = write_bytes;
    do_read       = read_enable;
    read_address  = read_from;
    address_delay = address_wait;
    data_delay    = data_wait;
    ready_delay   = ready_wait;
    ticket        = requests_done;
    request_valid = 1'b1;
    wait (requests_done != ticket);
    write_result = write_response;
    read_result  = read_response;
    read_value   = read_data;
    write_edge   = write_taken;
    read_edge    = read_taken;
    returned_edge = read_returned;
    cut          = abandoned;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, output logic cut);
    logic [1:0]  unused_response;
    logic [31:0] unused_data;
    int          unused_edges [3];
    access(1'b1, address, data, strobe, 1'b0, '0, $urandom_range(0, 1), $urandom_range(0, 1), 0,
           response, unused_response, unused_data, unused_edges[0], unused_edges[1], unused_edges[2], cut);
  endtask

  // A read whose data waits ready_wait AXI cycles before it is accepted
  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                      output logic cut, input int ready_wait = 0);
    logic [1:0] unused_response;
    int         unused_edges [3];
    access(1'b0, '0, '0, '0, 1'b1, address, 0, 0, ready_wait,
           unused_response, response, data, unused_edges[0], unused_edges[1], unused_edges[2], cut);
  endtask

endmodule
