// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int FLUSH_MARGIN = 16;
  localparam int REPORT_LIMIT = 5;

  logic        clk = 0;
  logic        axi_clk = 0;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;

  dewberry_gru dut (
    .clk(clk), .axi_clk(axi_clk), .rst_n(1'b1), .axi_rst_n(1'b1),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .weight_in_data(64'd0), .weight_in_valid(1'b0), .weight_in_first(1'b0), .stall_in(1'b0),
    .stall_out(), .weight_out_data(), .weight_out_valid(), .weight_out_first(),
    .frame_in_data(64'd0), .frame_in_valid(1'b0), .frame_in_ready(),
    .state_out_data(), .state_out_valid(), .state_out_last(), .state_out_ready(1'b0),
    .s_axi_awaddr(12'd0), .s_axi_awvalid(1'b0), .s_axi_awready(), .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0), .s_axi_wvalid(1'b0), .s_axi_wready(), .s_axi_bresp(),
    .s_axi_bvalid(), .s_axi_bready(1'b0), .s_axi_araddr(12'd0), .s_axi_arvalid(1'b0),
    .s_axi_arready(), .s_axi_rdata(), .s_axi_rresp(), .s_axi_rvalid(), .s_axi_rready(1'b0),
    .irq()
  );

  int    length [CHAINS];
  int    inversion [CHAINS];
  string clock_name [CHAINS];
  int    compared [CHAINS];
  int    errors [CHAINS];
  int    unknown [CHAINS];
  logic  [15:0] sent [$];

  int    longest;
  int    flush_cycles;
  int    total_cycles;
  int    total_errors;
  int    total_compared;
  int    seed;
  string failing;
  int    origin;
  logic  expected;
  logic  [15:0] observed;
  logic  [15:0] driven;

  // Read the traced chains
  task automatic read_chains();
    string path;
    int    file;
    int    index;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "SCAN FAIL no chain description given (+chains=FILE)");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "SCAN FAIL cannot read %s", path);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d %d %s", index, length[chain], inversion[chain], clock_name[chain]) != 4
          || index != chain || length[chain] < 1)
        $fatal(1, "SCAN FAIL %s has no valid line for chain %0d", path, chain);
    end
    $fclose(file);
  endtask

  function automatic string sense(int inverting);
    return inverting ? "inverting" : "non-inverting";
  endfunction

  // Pick the next input bit
  // The flush sends 0011 repeated, then every chain gets its own random stream.
  function automatic logic input_bit(int cycle);
    if (cycle < flush_cycles)
      return cycle[1];
    return 1'($urandom());
  endfunction

  initial begin
    read_chains();
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest)
        longest = length[chain];
      $display("scan_shift: chain %0d, %0d flip-flops, %s, %s", chain, length[chain], sense(inversion[chain]),
               clock_name[chain]);
    end
    flush_cycles = longest + FLUSH_MARGIN;
    total_cycles = flush_cycles + 2 * longest + FLUSH_MARGIN;
    $display("scan_shift: %0d cycles of flush, %0d cycles in all, seed %0d", flush_cycles, total_cycles, seed);

    // Shift with both clocks together
    // Each step samples scan_out and drives scan_in while the clocks are low, then pulses
    // both clocks. The bit sent in cycle c reaches scan_out before the edge of cycle c + L.
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      observed = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        origin = cycle - length[chain];
        if (origin < 0)
          continue;
        expected = sent[origin][chain] ^ 1'(inversion[chain]);
        compared[chain]++;
        if ($isunknown(observed[chain])) begin
          unknown[chain]++;
          errors[chain]++;
          if (errors[chain] <= REPORT_LIMIT)
            $display("scan_shift: chain %0d cycle %0d: scan_out is unknown after the flush", chain, cycle);
        end else if (observed[chain] !== expected) begin
          errors[chain]++;
          if (errors[chain] <= REPORT_LIMIT)
            $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b (sent in cycle %0d)",
                     chain, cycle, observed[chain], expected, origin);
        end
      end

      for (int chain = 0; chain < CHAINS; chain++)
        driven[chain] = input_bit(cycle);
      sent.push_back(driven);
      scan_in = driven;

      #5;
      clk = 1;
      axi_clk = 1;
      #5;
      clk = 0;
      axi_clk = 0;

      if ((cycle + 1) % 1000 == 0 || cycle + 1 == total_cycles) begin
        total_errors = 0;
        for (int chain = 0; chain < CHAINS; chain++)
          total_errors += errors[chain];
        $display("scan_shift: cycle %0d of %0d, %0d errors", cycle + 1, total_cycles, total_errors);
      end
    end

    // Report each chain
    total_errors = 0;
    total_compared = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total_errors += errors[chain];
      total_compared += compared[chain];
      if (errors[chain] > 0)
        failing = {failing, $sformatf(" %0d", chain)};
      $display("scan_shift: chain %0d, %0d flip-flops, %s, %s, %0d bits compared, %0d errors (%0d unknown)",
               chain, length[chain], sense(inversion[chain]), clock_name[chain],
               compared[chain], errors[chain], unknown[chain]);
    end
    $display("scan_shift: %0d bits compared, %0d errors", total_compared, total_errors);
    if (total_errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d wrong bits, chains%s", total_errors, failing);
    $finish;
  end

endmodule
