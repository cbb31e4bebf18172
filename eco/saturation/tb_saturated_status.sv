// Unit bench of SATURATED (IRQ_STATUS bit 10) in the register file of release 1.2
//
// It drives the register file's request side and its saturated_set input directly, so
// that a write of 1 to bit 10 lands in the very cycle of a set, which the top-level bench
// cannot place from the ports (eco/saturation/README.rst, Limits). It checks, against the
// interface (Saturation status, Collisions):
//   - the bit reads 0 after a reset and is set by a set alone;
//   - IRQ_ENABLE bit 10 passes it to the interrupt, and bit 10 alone does so;
//   - a write of 1 clears it, and a write of 1 to the other bits leaves it;
//   - a set and a write of 1 to bit 10 in the same cycle leave it set;
//   - a reset clears it.
// +corrupt=1 expects the colliding write to win, so the bench must fail.

module tb_saturated_status;
  logic clk = 1'b0;
  logic reset = 1'b1;
  logic request = 1'b0;
  logic request_write = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [3:0] request_strobe = 4'b1111;
  logic acknowledge;
  logic [31:0] acknowledge_data;
  logic acknowledge_error;
  logic core_in_reset;
  logic interrupt;
  logic saturated_set = 1'b0;
  int errors = 0;
  int checks = 0;
  bit corrupt = 1'b0;

  localparam logic [11:0] IRQ_STATUS = 12'h020;
  localparam logic [11:0] IRQ_ENABLE = 12'h024;

  /* verilator lint_off PINCONNECTEMPTY */
  gru_register_file #(.COLUMNS(4)) dut (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (1'b0),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .request_strobe    (request_strobe),
    .axi_in_reset      (1'b0),
    .acknowledge       (acknowledge),
    .acknowledge_data  (acknowledge_data),
    .acknowledge_error (acknowledge_error),
    .core_in_reset     (core_in_reset),
    .interrupt         (interrupt),
    .size_hidden       (),
    .size_input        (),
    .stall_level       (),
    .gate_r            (),
    .gate_z            (),
    .gate_nx           (),
    .gate_nh           (),
    .queue_valid       (),
    .queue_length      (),
    .queue_pop         (8'd0),
    .end_set           (8'd0),
    .framing_set       (1'b0),
    .queue_empty_set   (1'b0),
    .saturated_set     (saturated_set),
    .step_end          (1'b0),
    .active_hidden     (10'd0),
    .active_input      (9'd0),
    .size_pending      (1'b0),
    .step_running      (1'b0),
    .framed            (1'b0),
    .last_active       (8'd0),
    .remaining         ('0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always #1 clk = ~clk;

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      $display("ERROR %s: read 0x%08h, expected 0x%08h", what, got, want);
    end else begin
      $display("- %s: 0x%08h", what, got);
    end
  endtask

  // One register access: the request is taken in the cycle in which it is high and
  // acknowledge is low, and answered in the next. With set_in_cycle, saturated_set is
  // high in the cycle in which the access is taken.
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] answer, input bit set_in_cycle = 1'b0);
    @(negedge clk);
    request = 1'b1;
    request_write = write;
    request_address = address;
    request_data = data;
    saturated_set = set_in_cycle;
    @(negedge clk);
    saturated_set = 1'b0;
    if (!acknowledge) begin
      errors++;
      $display("ERROR no acknowledge one cycle after the access");
    end
    answer = acknowledge_data;
    request = 1'b0;
    request_write = 1'b0;
    @(negedge clk);
  endtask

  task automatic set_pulse();
    @(negedge clk);
    saturated_set = 1'b1;
    @(negedge clk);
    saturated_set = 1'b0;
  endtask

  logic [31:0] answer;

  initial begin
    if ($test$plusargs("corrupt")) corrupt = 1'b1;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);

    access(1'b0, IRQ_STATUS, 32'd0, answer);
    check("IRQ_STATUS after reset", answer, 32'h0);

    access(1'b1, IRQ_ENABLE, 32'h0000_0400, answer);
    access(1'b0, IRQ_ENABLE, 32'd0, answer);
    check("IRQ_ENABLE with bit 10 written", answer, 32'h0000_0400);
    checks++;
    if (interrupt !== 1'b0) begin errors++; $display("ERROR interrupt high with no status bit"); end

    // A set alone sets the bit, and the enabled bit raises the interrupt
    set_pulse();
    access(1'b0, IRQ_STATUS, 32'd0, answer);
    check("IRQ_STATUS after a set", answer, 32'h0000_0400);
    checks++;
    if (interrupt !== 1'b1) begin errors++; $display("ERROR interrupt low with SATURATED set and enabled"); end

    // A write of 1 to every other bit leaves it
    access(1'b1, IRQ_STATUS, 32'h0000_03FF, answer);
    access(1'b0, IRQ_STATUS, 32'd0, answer);
    check("IRQ_STATUS after writing 1 to bits 0 to 9", answer, 32'h0000_0400);

    // A write of 1 to bit 10 clears it, and the interrupt falls
    access(1'b1, IRQ_STATUS, 32'h0000_0400, answer);
    access(1'b0, IRQ_STATUS, 32'd0, answer);
    check("IRQ_STATUS after writing 1 to bit 10", answer, 32'h0);
    checks++;
    if (interrupt !== 1'b0) begin errors++; $display("ERROR interrupt high after the clear"); end

    // With bit 10 disabled, a set raises no interrupt
    access(1'b1, IRQ_ENABLE, 32'h0000_03FF, answer);
    set_pulse();
    repeat (2) @(negedge clk);
    checks++;
    if (interrupt !== 1'b0) begin errors++; $display("ERROR interrupt high with bit 10 disabled"); end
    access(1'b1, IRQ_STATUS, 32'h0000_0400, answer);
    access(1'b1, IRQ_ENABLE, 32'h0000_0400, answer);

    // A set and a write of 1 in the same cycle leave the bit set, from clear and from set
    access(1'b1, IRQ_STATUS, 32'h0000_0400, answer, 1'b1);
    access(1'b0, IRQ_STATUS, 32'd0, answer);
    check("IRQ_STATUS after a write of 1 in the cycle of a set, from clear", answer,
          corrupt ? 32'h0 : 32'h0000_0400);
    access(1'b1, IRQ_STATUS, 32'h0000_07FF, answer, 1'b1);
    access(1'b0, IRQ_STATUS, 32'd0, answer);
    check("IRQ_STATUS after a write of all ones in the cycle of a set, from set", answer,
          corrupt ? 32'h0 : 32'h0000_0400);
    checks++;
    if (interrupt !== !corrupt) begin errors++; $display("ERROR interrupt does not follow the collision"); end

    // A reset clears it
    @(negedge clk);
    reset = 1'b1;
    @(negedge clk);
    reset = 1'b0;
    access(1'b0, IRQ_STATUS, 32'd0, answer);
    check("IRQ_STATUS after a reset with the bit set", answer, 32'h0);

    if (errors == 0) begin
      $display("%0d checks", checks);
      $display("BENCH PASS");
    end else begin
      $display("%0d of %0d checks failed", errors, checks);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2000;
    $display("BENCH FAIL: time-out");
    $finish;
  end
endmodule
