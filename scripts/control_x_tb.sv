// Control outputs after reset

`timescale 1ps/1ps

module control_x_tb;

  localparam int CYCLES = 160;

  logic        clk = 0;
  logic        axi_clk = 0;
  logic        rst_n = 0;
  logic        axi_rst_n = 0;
  logic [63:0] weight_in_data = 0;
  logic        weight_in_valid = 0;
  logic        weight_in_first = 0;
  logic        stall_in = 0;
  logic [11:0] s_axi_awaddr = 0;
  logic        s_axi_awvalid = 0;
  logic [31:0] s_axi_wdata = 0;
  logic [3:0]  s_axi_wstrb = 0;
  logic        s_axi_wvalid = 0;
  logic [11:0] s_axi_araddr = 0;
  logic        s_axi_arvalid = 0;
  logic        stall_out;
  logic [63:0] weight_out_data;
  logic        weight_out_valid;
  logic        weight_out_first;
  logic        frame_in_ready;
  logic [63:0] state_out_data;
  logic        state_out_valid;
  logic        state_out_last;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        irq;
  logic [15:0] scan_out;

  dewberry_gru dut (
    .clk(clk), .axi_clk(axi_clk), .rst_n(rst_n), .axi_rst_n(axi_rst_n),
    .weight_in_data(weight_in_data), .weight_in_valid(weight_in_valid), .weight_in_first(weight_in_first),
    .stall_out(stall_out), .weight_out_data(weight_out_data), .weight_out_valid(weight_out_valid),
    .weight_out_first(weight_out_first), .stall_in(stall_in),
    .frame_in_data(64'd0), .frame_in_valid(1'b0), .frame_in_ready(frame_in_ready),
    .state_out_data(state_out_data), .state_out_valid(state_out_valid), .state_out_last(state_out_last),
    .state_out_ready(1'b1),
    .s_axi_awaddr(s_axi_awaddr), .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(s_axi_awready), .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb), .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(s_axi_wready), .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(1'b1), .s_axi_araddr(s_axi_araddr), .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready), .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(1'b1), .irq(irq),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  always #444 clk = ~clk;

  // Divide axi_clk from clk, rising with every other clk edge
  always @(posedge clk) axi_clk <= ~axi_clk;

  int errors = 0;
  int checked = 0;
  bit no_reset = 0;

  // Check every control output for unknown bits
  task automatic check_known(input int cycle);
    logic [31:0] controls;
    controls = {stall_out, weight_out_valid, weight_out_first, frame_in_ready, state_out_valid,
                state_out_last, s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid,
                s_axi_arready, s_axi_rresp, s_axi_rvalid, irq, scan_out};
    checked++;
    if ($isunknown(controls)) begin
      errors++;
      if (errors <= 5)
        $display("xprop: FAIL cycle %0d unknown control output: stall_out %b weight_out_valid %b weight_out_first %b frame_in_ready %b state_out_valid %b state_out_last %b awready %b wready %b bresp %b bvalid %b arready %b rresp %b rvalid %b irq %b scan_out %b",
                 cycle, stall_out, weight_out_valid, weight_out_first, frame_in_ready, state_out_valid,
                 state_out_last, s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_arready,
                 s_axi_rresp, s_axi_rvalid, irq, scan_out);
    end
  endtask

  // Write and read register 0x000 once both resets are over
  initial begin
    wait (rst_n && axi_rst_n);
    repeat (8) @(posedge axi_clk);
    #1;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    s_axi_wdata = 32'h0000_0000;
    s_axi_wstrb = 4'hf;
    while (s_axi_awvalid || s_axi_wvalid) begin
      @(posedge axi_clk);
      if (s_axi_awready)
        s_axi_awvalid <= 0;
      if (s_axi_wready)
        s_axi_wvalid <= 0;
      #1;
    end
    $display("xprop: write accepted");
    wait (s_axi_bvalid);
    @(posedge axi_clk);
    #1;
    s_axi_arvalid = 1;
    @(posedge axi_clk);
    while (!s_axi_arready)
      @(posedge axi_clk);
    #1;
    s_axi_arvalid = 0;
    $display("xprop: read accepted");
  end

  initial begin
    void'($value$plusargs("no_reset=%d", no_reset));
    if (no_reset) begin
      $display("xprop: the resets are never asserted");
      rst_n = 1;
      axi_rst_n = 1;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #1;

      // Check from the middle of the reset on
      // Eight cycles leave time for the synchronizers and the first reset edge.
      if (cycle >= 8)
        check_known(cycle);

      // Hold both resets for 16 cycles, with the weight stream idle
      rst_n = no_reset || cycle >= 16;
      axi_rst_n = no_reset || cycle >= 16;
      weight_in_data = {$urandom, $urandom};
      weight_in_valid = 0;
      weight_in_first = 0;
      stall_in = 0;
    end
    $display("xprop: %0d cycles checked, %0d with an unknown control output", checked, errors);
    if (errors == 0)
      $display("CHECK PASS");
    else
      $display("CHECK FAIL");
    $finish;
  end

endmodule
