// Weight and stall chain latency

`timescale 1ps/1ps

module chain_latency_tb;

  localparam int CYCLES = 200;

  logic        clk = 0;
  logic        axi_clk = 0;
  logic        rst_n = 0;
  logic        axi_rst_n = 0;
  logic [63:0] weight_in_data = 0;
  logic        weight_in_valid = 0;
  logic        weight_in_first = 0;
  logic        stall_in = 0;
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
    .s_axi_awaddr(12'd0), .s_axi_awvalid(1'b0), .s_axi_awready(s_axi_awready), .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0), .s_axi_wvalid(1'b0), .s_axi_wready(s_axi_wready), .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(1'b1), .s_axi_araddr(12'd0), .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready), .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(1'b1), .irq(irq),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  always #444 clk = ~clk;

  // Divide axi_clk from clk, rising with every other clk edge
  always @(posedge clk) axi_clk <= ~axi_clk;

  int latency = 2;
  int errors = 0;
  int checked = 0;
  logic [65:0] sent [0:CYCLES-1];
  logic        stall_sent [0:CYCLES-1];

  initial begin
    void'($value$plusargs("latency=%d", latency));
    $display("chain: expecting weight_out_* and stall_out %0d cycles after weight_in_* and stall_in", latency);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #1;

      // Compare the outputs with the inputs of latency cycles before
      // The stall register's own-stall input is unknown until the core reset has
      // cleared the weight buffer, so stall_out is compared from cycle 8.
      if (cycle >= latency) begin
        checked++;
        if ({weight_out_first, weight_out_valid, weight_out_data} !== sent[cycle - latency]) begin
          errors++;
          if (errors <= 5)
            $display("chain: FAIL cycle %0d weight_out %h, expected %h", cycle,
                     {weight_out_first, weight_out_valid, weight_out_data}, sent[cycle - latency]);
        end
        if (cycle >= 8 && stall_out !== stall_sent[cycle - latency]) begin
          errors++;
          if (errors <= 5)
            $display("chain: FAIL cycle %0d stall_out %b, expected %b", cycle, stall_out, stall_sent[cycle - latency]);
        end
      end

      // Drive the cycle's inputs
      // The engine stays unframed, since valid and first are never high together, so its
      // own stall stays low and stall_out must equal stall_in.
      weight_in_data = {$urandom, $urandom};
      weight_in_first = $urandom % 2;
      weight_in_valid = weight_in_first ? 1'b0 : $urandom % 2;
      stall_in = $urandom % 2;
      sent[cycle] = {weight_in_first, weight_in_valid, weight_in_data};
      stall_sent[cycle] = stall_in;

      // Hold the core reset for 16 cycles at the start and again from cycle 100
      rst_n = !(cycle < 16 || (cycle >= 100 && cycle < 116));
      axi_rst_n = !(cycle < 16);
      if (cycle == 16 || cycle == 100 || cycle == 116)
        $display("chain: cycle %0d, rst_n %b, %0d errors so far", cycle, rst_n, errors);
    end
    $display("chain: %0d cycles compared, %0d errors", checked, errors);
    if (errors == 0)
      $display("CHECK PASS");
    else
      $display("CHECK FAIL");
    $finish;
  end

endmodule
