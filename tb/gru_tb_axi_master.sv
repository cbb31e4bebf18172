// AXI4-Lite master

`timescale 1ns / 1ps

module gru_tb_axi_master
  import gru_tb_pkg::*;
(
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  output logic [11:0] s_axi_awaddr,
  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  input  logic [1:0]  s_axi_bresp,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  output logic [11:0] s_axi_araddr,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready
);

  localparam int TIMEOUT = 4000;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Progress
  longint write_valid_cycle;
  longint read_valid_cycle;
  longint accepted_cycle;
  bit address_taken;

  logic b_held;
  logic [1:0] b_held_resp;
  logic r_held;
  logic [1:0] r_held_resp;
  logic [31:0] r_held_data;

  // Set while a task below holds a response back on purpose
  bit holding;
  bit second_taken;

  initial begin
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    write_busy = 1'b0;
    read_busy = 1'b0;
    write_request = 1'b0;
    read_request = 1'b0;
    address_taken = 1'b0;
    b_held = 1'b0;
    r_held = 1'b0;
    holding = 1'b0;
    second_taken = 1'b0;
  end

  // Access state, one write and one read at a time
  bit write_busy;
  bit write_address_done;
  bit write_data_done;
  bit write_aborted;
  int write_waited;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  bit write_request;
  bit read_request;
  logic [1:0] write_response;
  bit read_busy;
  bit read_address_done;
  bit read_aborted;
  int read_waited;
  logic [11:0] read_address;
  logic [1:0] read_response;
  logic [31:0] read_data;

  // Post an access; its valid rises at the next AXI edge that sees it, so call at a falling edge for exact timing
  function automatic void start_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_address_done = 1'b0;
    write_data_done = 1'b0;
    write_aborted = 1'b0;
    write_waited = 0;
    address_taken = 1'b0;
    write_request = 1'b1;
    write_busy = 1'b1;
  endfunction

  function automatic void start_read(logic [11:0] address);
    read_address = address;
    read_address_done = 1'b0;
    read_aborted = 1'b0;
    read_waited = 0;
    address_taken = 1'b0;
    read_request = 1'b1;
    read_busy = 1'b1;
  endfunction

  // Write one register; aborted is set when an AXI reset cut the access off
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, output bit aborted);
    start_write(address, data, strobe);
    while (write_busy)
      @(posedge axi_clk);
    response = write_response;
    aborted = write_aborted;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                      output bit aborted);
    start_read(address);
    while (read_busy)
      @(posedge axi_clk);
    data = read_data;
    response = read_response;
    aborted = read_aborted;
  endtask

  // Follow the write channels
  always @(posedge axi_clk) begin
    if (write_request) begin
      s_axi_awaddr <= write_address;
      s_axi_awvalid <= 1'b1;
      s_axi_wdata <= write_data;
      s_axi_wstrb <= write_strobe;
      s_axi_wvalid <= 1'b1;
      s_axi_bready <= 1'b1;
      write_valid_cycle = cycle;
      write_request = 1'b0;
    end else if (write_busy) begin
      bit finished;
      finished = 1'b0;
      if (!axi_rst_n) begin
        write_aborted = 1'b1;
        finished = 1'b1;
      end else if (s_axi_bvalid && !(write_address_done && write_data_done)) begin
        fail($sformatf("write response to 0x%03h before its address and data were taken", write_address));
        finished = 1'b1;
      end else if (s_axi_bvalid) begin
        write_response = s_axi_bresp;
        finished = 1'b1;
        if (s_axi_bresp !== OKAY && s_axi_bresp !== SLVERR)
          fail($sformatf("write to 0x%03h answered with BRESP %b", write_address, s_axi_bresp));
      end else begin
        if (s_axi_awvalid && s_axi_awready) begin
          write_address_done = 1'b1;
          address_taken = 1'b1;
          accepted_cycle = cycle;
          s_axi_awvalid <= 1'b0;
        end
        if (s_axi_wvalid && s_axi_wready) begin
          write_data_done = 1'b1;
          s_axi_wvalid <= 1'b0;
        end
        write_waited++;
        if (write_waited == TIMEOUT) begin
          fail($sformatf("write to 0x%03h not answered in %0d AXI cycles (address %s, data %s)", write_address,
                         TIMEOUT, write_address_done ? "taken" : "waits",
                         write_data_done ? "taken" : "waits"));
          finished = 1'b1;
        end
      end
      if (finished) begin
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        s_axi_bready <= 1'b0;
        write_busy = 1'b0;
      end
    end
  end

  // Follow the read channels
  always @(posedge axi_clk) begin
    if (read_request) begin
      s_axi_araddr <= read_address;
      s_axi_arvalid <= 1'b1;
      s_axi_rready <= 1'b1;
      read_valid_cycle = cycle;
      read_request = 1'b0;
    end else if (read_busy) begin
      bit finished;
      finished = 1'b0;
      if (!axi_rst_n) begin
        read_aborted = 1'b1;
        finished = 1'b1;
      end else if (s_axi_rvalid && !read_address_done) begin
        fail($sformatf("read data for 0x%03h before its address was taken", read_address));
        finished = 1'b1;
      end else if (s_axi_rvalid) begin
        read_response = s_axi_rresp;
        read_data = s_axi_rdata;
        finished = 1'b1;
        if (s_axi_rresp !== OKAY && s_axi_rresp !== SLVERR)
          fail($sformatf("read of 0x%03h answered with RRESP %b", read_address, s_axi_rresp));
      end else begin
        if (s_axi_arvalid && s_axi_arready) begin
          read_address_done = 1'b1;
          address_taken = 1'b1;
          accepted_cycle = cycle;
          s_axi_arvalid <= 1'b0;
        end
        read_waited++;
        if (read_waited == TIMEOUT) begin
          fail($sformatf("read of 0x%03h not answered in %0d AXI cycles (address %s)", read_address, TIMEOUT,
                         read_address_done ? "taken" : "waits"));
          finished = 1'b1;
        end
      end
      if (finished) begin
        s_axi_arvalid <= 1'b0;
        s_axi_rready <= 1'b0;
        read_busy = 1'b0;
      end
    end
  end

  // Check that a response waiting for ready holds
  always @(posedge axi_clk) begin
    if (axi_rst_n) begin
      if (b_held && (!s_axi_bvalid || s_axi_bresp !== b_held_resp))
        fail("write response changed or was withdrawn before it was taken");
      if (r_held && (!s_axi_rvalid || s_axi_rresp !== r_held_resp || s_axi_rdata !== r_held_data))
        fail("read response changed or was withdrawn before it was taken");
    end
    b_held <= s_axi_bvalid && !s_axi_bready && axi_rst_n;
    b_held_resp <= s_axi_bresp;
    r_held <= s_axi_rvalid && !s_axi_rready && axi_rst_n;
    r_held_resp <= s_axi_rresp;
    r_held_data <= s_axi_rdata;

    // Ready stays high while an access waits, so a response seen without it belongs to no access
    if (axi_rst_n && !holding && s_axi_bvalid && !s_axi_bready)
      fail("write response with no write outstanding");
    if (axi_rst_n && !holding && s_axi_rvalid && !s_axi_rready)
      fail("read response with no read outstanding");
  end

  // Accesses with a response held back. These tasks drive the channels themselves at the falling
  // edge, so call them only while no other access of the same kind is busy. A handshake completes at
  // the rising edge after a falling edge that sees valid and ready both high.
  logic seen_awready;
  logic seen_wready;
  logic seen_bvalid;
  logic [1:0] seen_bresp;
  logic seen_arready;
  logic seen_rvalid;
  logic [1:0] seen_rresp;
  logic [31:0] seen_rdata;

  task automatic tick();
    @(negedge axi_clk);
    seen_awready = s_axi_awready;
    seen_wready = s_axi_wready;
    seen_bvalid = s_axi_bvalid;
    seen_bresp = s_axi_bresp;
    seen_arready = s_axi_arready;
    seen_rvalid = s_axi_rvalid;
    seen_rresp = s_axi_rresp;
    seen_rdata = s_axi_rdata;
  endtask

  // Wait for a response with ready low; it then holds
  task automatic wait_response(bit write_response, logic [11:0] address);
    int waited;
    waited = 0;
    while (!(write_response ? seen_bvalid : seen_rvalid) && waited < TIMEOUT) begin
      tick();
      waited++;
    end
    if (waited == TIMEOUT)
      fail($sformatf("%s of 0x%03h not answered in %0d AXI cycles", write_response ? "write" : "read", address,
                     TIMEOUT));
  endtask

  // Read, keep its response waiting with RREADY low, and put a second address behind it
  task automatic read_behind(input logic [11:0] first, input logic [11:0] second, input int hold,
                             output logic [31:0] first_data, output logic [1:0] first_response,
                             output logic [31:0] second_data, output logic [1:0] second_response);
    holding = 1'b1;
    second_taken = 1'b0;
    tick();
    s_axi_araddr = first;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    while (!seen_arready)
      tick();
    tick();
    s_axi_arvalid = 1'b0;
    wait_response(1'b0, first);

    // Offer the second address while the first response waits
    s_axi_araddr = second;
    s_axi_arvalid = 1'b1;
    for (int i = 0; i < hold; i++) begin
      if (s_axi_arvalid && seen_arready) begin
        tick();
        s_axi_arvalid = 1'b0;
        second_taken = 1'b1;
      end else begin
        tick();
      end
    end
    if (!second_taken)
      fail($sformatf("second read address 0x%03h not taken while the first response waited", second));

    // Take both responses in order
    if (!seen_rvalid)
      fail("read response withdrawn before it was taken");
    first_data = seen_rdata;
    first_response = seen_rresp;
    s_axi_rready = 1'b1;
    tick();
    if (seen_rvalid)
      fail("second read answered while the first response waited");
    wait_response(1'b0, second);
    second_data = seen_rdata;
    second_response = seen_rresp;
    tick();
    s_axi_rready = 1'b0;
    holding = 1'b0;
  endtask

  // Write, keep its response waiting with BREADY low, and put a second write behind it
  task automatic write_behind(input logic [11:0] first, input logic [31:0] first_data, input logic [3:0] first_strobe,
                              input logic [11:0] second, input logic [31:0] second_data,
                              input logic [3:0] second_strobe, input int hold,
                              output logic [1:0] first_response, output logic [1:0] second_response);
    holding = 1'b1;
    second_taken = 1'b0;
    tick();
    s_axi_awaddr = first;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = first_data;
    s_axi_wstrb = first_strobe;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;
    while (s_axi_awvalid || s_axi_wvalid) begin
      bit address_done;
      bit data_done;
      address_done = s_axi_awvalid && seen_awready;
      data_done = s_axi_wvalid && seen_wready;
      tick();
      if (address_done)
        s_axi_awvalid = 1'b0;
      if (data_done)
        s_axi_wvalid = 1'b0;
    end
    wait_response(1'b1, first);

    // Offer the second write while the first response waits
    s_axi_awaddr = second;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = second_data;
    s_axi_wstrb = second_strobe;
    s_axi_wvalid = 1'b1;
    for (int i = 0; i < hold; i++) begin
      bit address_done;
      bit data_done;
      address_done = s_axi_awvalid && seen_awready;
      data_done = s_axi_wvalid && seen_wready;
      tick();
      if (address_done)
        s_axi_awvalid = 1'b0;
      if (data_done)
        s_axi_wvalid = 1'b0;
      second_taken = !s_axi_awvalid && !s_axi_wvalid;
    end
    if (!second_taken)
      fail($sformatf("second write to 0x%03h not taken while the first response waited", second));

    // Take both responses in order
    if (!seen_bvalid)
      fail("write response withdrawn before it was taken");
    first_response = seen_bresp;
    s_axi_bready = 1'b1;
    tick();
    if (seen_bvalid)
      fail("second write answered while the first response waited");
    wait_response(1'b1, second);
    second_response = seen_bresp;
    tick();
    s_axi_bready = 1'b0;
    holding = 1'b0;
  endtask

  // Write with the data some cycles behind the address; address_taken rises with the address
  task automatic write_split(input logic [11:0] address, input logic [31:0] data, input int delay,
                             output logic [1:0] response);
    holding = 1'b1;
    address_taken = 1'b0;
    tick();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_bready = 1'b0;
    while (!seen_awready)
      tick();
    tick();
    s_axi_awvalid = 1'b0;
    address_taken = 1'b1;
    repeat (delay)
      tick();
    s_axi_wdata = data;
    s_axi_wstrb = 4'b1111;
    s_axi_wvalid = 1'b1;
    while (!seen_wready)
      tick();
    tick();
    s_axi_wvalid = 1'b0;
    wait_response(1'b1, address);
    response = seen_bresp;
    s_axi_bready = 1'b1;
    tick();
    s_axi_bready = 1'b0;
    holding = 1'b0;
  endtask

endmodule
