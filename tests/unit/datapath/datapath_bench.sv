// Datapath unit testbench

module datapath_bench;

  parameter int COLUMNS = 4;

  localparam int MAX_CYCLES = 1 << 17;
  localparam int MAX_SUMS = 1 << 17;
  localparam int MAX_WRITES = 1 << 12;
  localparam int TAIL = 200;

  logic clk = 1'b0;
  logic reset = 1'b1;

  logic [gru_pkg::ROWS-1:0][7:0] row_act;
  logic [gru_pkg::ROWS-1:0]      row_valid;
  logic [gru_pkg::ROWS-1:0]      row_first;
  logic [gru_pkg::ROWS-1:0]      row_last;
  logic [COLUMNS-1:0][7:0]       column_weight;
  logic [COLUMNS-1:0]            sum_valid;
  logic [COLUMNS-1:0][2:0]       sum_row;
  logic [COLUMNS-1:0][31:0]      sum;
  logic                          desc_valid;
  gru_pkg::pass_desc_t           desc;
  logic                          hold_valid;
  logic                          hold_bank;
  logic [2:0]                    hold_lane;
  logic [127:0]                  hold_word;
  logic                          wb_valid;
  logic [8:0]                    wb_address;
  logic                          wb_buffer;
  logic [127:0]                  wb_data;
  logic                          wb_last;
  logic                          busy;

  logic [531:0]                  stimulus [MAX_CYCLES];
  logic [79:0]                   expected_sum [MAX_SUMS];
  logic [183:0]                  expected_write [MAX_WRITES];
  logic [31:0]                   counts [3];

  always #1 clk = ~clk;

  gru_mac_array #(
    .COLUMNS (COLUMNS)
  ) u_array (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .row_act       (row_act),
    .row_valid     (row_valid),
    .row_first     (row_first),
    .row_last      (row_last),
    .column_weight (column_weight),
    .sum_valid     (sum_valid),
    .sum_row       (sum_row),
    .sum           (sum)
  );

  gru_gate_unit #(
    .COLUMNS (COLUMNS)
  ) u_gate_unit (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (1'b0),
    .desc_valid (desc_valid),
    .desc       (desc),
    .sum_valid  (sum_valid),
    .sum_row    (sum_row),
    .sum        (sum),
    .hold_valid (hold_valid),
    .hold_bank  (hold_bank),
    .hold_lane  (hold_lane),
    .hold_word  (hold_word),
    .wb_valid   (wb_valid),
    .wb_address (wb_address),
    .wb_buffer  (wb_buffer),
    .wb_data    (wb_data),
    .wb_last    (wb_last),
    .busy       (busy)
  );

  // Drive one cycle of stimulus
  task automatic apply(logic [531:0] line);
    row_act = line[63:0];
    row_valid = line[71:64];
    row_first = line[79:72];
    row_last = line[87:80];
    column_weight = line[88 +: 8*COLUMNS];
    desc = line[395:136];
    desc_valid = line[396];
    hold_valid = line[397];
    hold_bank = line[398];
    hold_lane = line[401:399];
    hold_word = line[529:402];
  endtask

  string directory;
  int    cycles;
  int    sum_count;
  int    write_count;
  int    sums_seen = 0;
  int    writes_seen = 0;
  int    errors = 0;
  int    latency = -1;
  int    first_latency = -1;

  // Report a mismatch, the first few in full
  task automatic mismatch(string text);
    errors++;
    if (errors <= 10) begin
      $display("mismatch: %s", text);
    end
  endtask

  task automatic check_sums(int cycle);
    for (int c = 0; c < COLUMNS; c++) begin
      if (sum_valid[c]) begin
        logic [79:0] entry;
        entry = expected_sum[sums_seen];
        if (sums_seen >= sum_count) begin
          mismatch($sformatf("cycle %0d column %0d: unexpected sum", cycle, c));
        end else if (entry[79:48] != 32'(cycle) || entry[47:40] != 8'(c)
                     || entry[39:32] != 8'(sum_row[c]) || entry[31:0] != sum[c]) begin
          mismatch($sformatf("cycle %0d column %0d: sum row %0d %0d, expected cycle %0d column %0d row %0d %0d",
                             cycle, c, sum_row[c], $signed(sum[c]), entry[79:48], entry[47:40],
                             entry[39:32], $signed(entry[31:0])));
        end
        sums_seen++;
      end
    end
  endtask

  task automatic check_write(int cycle);
    logic [183:0] entry;
    if (!wb_valid) begin
      return;
    end
    entry = expected_write[writes_seen];
    if (writes_seen >= write_count) begin
      mismatch($sformatf("cycle %0d: unexpected write", cycle));
    end else begin
      latency = cycle - int'(entry[183:152]);
      if (first_latency < 0) begin
        first_latency = latency;
      end
      if (latency != first_latency || entry[151:136] != 16'(wb_address)
          || entry[135:132] != 4'(wb_buffer) || entry[131:128] != 4'(wb_last) || entry[127:0] != wb_data) begin
        mismatch($sformatf("cycle %0d: write %0d buffer %0d last %0d data %h latency %0d, expected %0d %0d %0d %h latency %0d",
                           cycle, wb_address, wb_buffer, wb_last, wb_data, latency,
                           entry[151:136], entry[135:132], entry[131:128], entry[127:0], first_latency));
      end
    end
    writes_seen++;
  endtask

  initial begin
    if (!$value$plusargs("data=%s", directory)) begin
      $display("FAIL datapath: no +data directory");
      $finish;
    end
    $readmemh({directory, "/counts.hex"}, counts);
    cycles = int'(counts[0]);
    sum_count = int'(counts[1]);
    write_count = int'(counts[2]);
    $readmemh({directory, "/stimulus.hex"}, stimulus, 0, cycles - 1);
    $readmemh({directory, "/sums.hex"}, expected_sum, 0, sum_count - 1);
    $readmemh({directory, "/writes.hex"}, expected_write, 0, write_count - 1);
    $display("running C=%0d: %0d cycles, %0d sums, %0d writes", COLUMNS, cycles, sum_count, write_count);

    // Reset
    apply('0);
    repeat (5) @(negedge clk);
    reset = 1'b0;

    // Check each cycle, then drive it
    for (int cycle = 0; cycle < cycles + TAIL; cycle++) begin
      check_sums(cycle);
      check_write(cycle);
      apply(cycle < cycles ? stimulus[cycle] : '0);
      if (cycle % 5000 == 0) begin
        $display("cycle %0d: %0d sums, %0d writes, %0d errors", cycle, sums_seen, writes_seen, errors);
      end
      @(negedge clk);
    end

    // Everything must have come out and drained
    if (sums_seen != sum_count) begin
      mismatch($sformatf("%0d sums presented, expected %0d", sums_seen, sum_count));
    end
    if (writes_seen != write_count) begin
      mismatch($sformatf("%0d writes, expected %0d", writes_seen, write_count));
    end
    if (busy) begin
      mismatch("busy still high at the end");
    end

    if (errors == 0) begin
      $display("PASS datapath C=%0d: %0d sums, %0d writes, write-back %0d cycles after the row 7 sum",
               COLUMNS, sums_seen, writes_seen, first_latency);
    end else begin
      $display("FAIL datapath C=%0d: %0d errors", COLUMNS, errors);
    end
    $finish;
  end

endmodule
