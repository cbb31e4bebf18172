// AXI slave and register file testbench

`timescale 1ns / 1ps

module tb_axi_registers;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic reset = 1'b1;
  logic axi_reset = 1'b1;

  // Rise axi_clk with every other clk edge, in the same time step
  initial begin
    forever begin
      #0.5;
      clk = 1'b1;
      axi_clk = 1'b1;
      #0.5;
      clk = 1'b0;
      #0.5;
      clk = 1'b1;
      axi_clk = 1'b0;
      #0.5;
      clk = 1'b0;
    end
  end

  // AXI master side
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic        irq;

  // Handshake between the two clocks
  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic        axi_in_reset;
  logic        acknowledge;
  logic [31:0] acknowledge_data;
  logic        acknowledge_error;
  logic        core_in_reset;
  logic        interrupt;

  // Engine side
  logic [9:0]       size_hidden;
  logic [8:0]       size_input;
  logic [9:0]       stall_level;
  gru_pkg::gate_setting_t gate_r;
  gru_pkg::gate_setting_t gate_z;
  gru_pkg::gate_setting_t gate_nx;
  gru_pkg::gate_setting_t gate_nh;
  logic [7:0]       queue_valid;
  logic [7:0][15:0] queue_length;
  logic [7:0]       queue_pop = '0;
  logic [7:0]       end_set = '0;
  logic             framing_set = 1'b0;
  logic             queue_empty_set = 1'b0;
  logic             step_end = 1'b0;
  logic [9:0]       active_hidden = 10'd128;
  logic [8:0]       active_input = 9'd128;
  logic             size_pending = 1'b0;
  logic             step_running = 1'b0;
  logic             framed = 1'b0;
  logic [7:0]       last_active = '0;
  logic [7:0][15:0] remaining = '0;

  gru_axi_slave dut_slave (
    .axi_clk           (axi_clk),
    .axi_reset         (axi_reset),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .irq               (irq),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .request_strobe    (request_strobe),
    .axi_in_reset      (axi_in_reset),
    .acknowledge       (acknowledge),
    .acknowledge_data  (acknowledge_data),
    .acknowledge_error (acknowledge_error),
    .core_in_reset     (core_in_reset),
    .interrupt         (interrupt)
  );

  gru_register_file dut_registers (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (1'b0),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .request_strobe    (request_strobe),
    .axi_in_reset      (axi_in_reset),
    .acknowledge       (acknowledge),
    .acknowledge_data  (acknowledge_data),
    .acknowledge_error (acknowledge_error),
    .core_in_reset     (core_in_reset),
    .interrupt         (interrupt),
    .size_hidden       (size_hidden),
    .size_input        (size_input),
    .stall_level       (stall_level),
    .gate_r            (gate_r),
    .gate_z            (gate_z),
    .gate_nx           (gate_nx),
    .gate_nh           (gate_nh),
    .queue_valid       (queue_valid),
    .queue_length      (queue_length),
    .queue_pop         (queue_pop),
    .end_set           (end_set),
    .framing_set       (framing_set),
    .queue_empty_set   (queue_empty_set),
    .step_end          (step_end),
    .active_hidden     (active_hidden),
    .active_input      (active_input),
    .size_pending      (size_pending),
    .step_running      (step_running),
    .framed            (framed),
    .last_active       (last_active),
    .remaining         (remaining)
  );

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  int errors = 0;
  int corrupt = 0;
  int accesses_checked = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0t: %s", $time, message);
  endtask

  // Register model, updated in the cycle the core performs an access
  logic [31:0] model_size;
  logic [9:0]  model_stall;
  logic [20:0] model_gate [4];
  logic [9:0]  model_status;
  logic [9:0]  model_enable;
  logic [31:0] model_steps;
  logic [7:0]  model_queue_valid;
  logic [15:0] model_queue_length [8];

  typedef struct {
    logic        write;
    logic [31:0] data;
    logic        error;
  } snapshot_t;

  snapshot_t snapshots [$];

  task automatic model_reset();
    model_size = 32'h0080_0080;
    model_stall = 10'd64;
    for (int g = 0; g < 4; g++)
      model_gate[g] = 21'h0_0001;
    model_status = '0;
    model_enable = '0;
    model_steps = '0;
    model_queue_valid = '0;
    for (int s = 0; s < 8; s++)
      model_queue_length[s] = '0;
  endtask

  function automatic bit known_address(logic [11:0] address);
    int word = int'(address[11:2]);
    return (word <= 11) || (word >= 16 && word <= 31);
  endfunction

  function automatic logic [31:0] model_read(logic [11:0] address);
    int word = int'(address[11:2]);
    if (word >= 16 && word <= 23)
      return {model_queue_valid[word - 16], 15'd0, model_queue_length[word - 16]};
    if (word >= 24 && word <= 31)
      return {16'd0, remaining[word - 24]};
    case (word)
      0: return 32'h4752_0004;
      1: return model_size & 32'h01ff_03ff;
      2: return {7'd0, active_input, 6'd0, active_hidden};
      3: return {22'd0, model_stall};
      4, 5, 6, 7: return {11'd0, model_gate[word - 4]};
      8: return {22'd0, model_status};
      9: return {22'd0, model_enable};
      10: return {8'd0, model_queue_valid, last_active, 5'd0, size_pending, framed, step_running};
      11: return model_steps;
      default: return 32'd0;
    endcase
  endfunction

  always @(posedge clk) begin
    logic [9:0] clear;
    int word;
    clear = '0;
    if (reset) begin
      model_reset();
    end else begin
      if (request && !acknowledge && !axi_in_reset) begin
        snapshot_t snapshot;
        snapshot.write = request_write;
        snapshot.data = model_read(request_address);
        snapshot.error = !known_address(request_address) || (request_write && request_strobe != 4'hf);
        snapshots.push_back(snapshot);
        word = int'(request_address[11:2]);
        if (request_write && !snapshot.error) begin
          case (word)
            1: model_size = request_data;
            3: model_stall = request_data[9:0];
            4, 5, 6, 7: model_gate[word - 4] = request_data[20:0];
            8: clear = request_data[9:0];
            9: model_enable = request_data[9:0];
            default: ;
          endcase
        end
      end
      model_status = (model_status & ~clear) | {queue_empty_set, framing_set, end_set};
      for (int s = 0; s < 8; s++) begin
        if (request && !acknowledge && !axi_in_reset && request_write && request_strobe == 4'hf
            && int'(request_address[11:2]) == 16 + s) begin
          model_queue_valid[s] = 1'b1;
          model_queue_length[s] = request_data[15:0];
        end else if (queue_pop[s]) begin
          model_queue_valid[s] = 1'b0;
        end
      end
      if (step_end)
        model_steps = model_steps + 1;
    end
  end

  // Check the engine outputs in every cycle
  logic [4:0] irq_history = '0;
  logic [4:0] axi_reset_history = '1;

  always @(negedge clk) begin
    if (!reset) begin
      if (size_hidden !== model_size[9:0] || size_input !== model_size[24:16])
        fail("size outputs differ from SIZE");
      if (stall_level !== model_stall)
        fail("stall_level differs");
      if ({gate_r.shift, gate_r.scale} !== model_gate[0] || {gate_z.shift, gate_z.scale} !== model_gate[1]
          || {gate_nx.shift, gate_nx.scale} !== model_gate[2] || {gate_nh.shift, gate_nh.scale} !== model_gate[3])
        fail("gate outputs differ");
      if (queue_valid !== model_queue_valid)
        fail($sformatf("queue_valid %h, expected %h", queue_valid, model_queue_valid));
      for (int s = 0; s < 8; s++) begin
        if (queue_length[s] !== model_queue_length[s])
          fail($sformatf("queue_length[%0d] differs", s));
      end
    end
  end

  // Check that irq follows the status within four clk cycles
  always @(posedge clk) begin
    irq_history <= {irq_history[3:0], |(model_status & model_enable)};
    axi_reset_history <= {axi_reset_history[3:0], axi_reset};
    if (!reset && axi_reset_history == 5'b00000 && (irq_history == 5'b00000 || irq_history == 5'b11111)
        && irq !== irq_history[0])
      fail("irq does not follow IRQ_STATUS and IRQ_ENABLE");
  end

  // Check the four-phase handshake and the reset rules
  logic        request_before = 1'b0;
  logic        acknowledge_before = 1'b0;
  logic [48:0] fields_before;
  logic        core_reset_before = 1'b0;
  logic        axi_reset_before = 1'b1;
  logic        bvalid_held = 1'b0;
  logic        rvalid_held = 1'b0;
  logic [33:0] response_before;

  always @(posedge clk) begin
    request_before <= request;
    acknowledge_before <= acknowledge;
    fields_before <= {request_write, request_address, request_data, request_strobe};
    if (request && !request_before && acknowledge)
      fail("request raised while acknowledge was high");
    if (request && request_before && !axi_in_reset
        && {request_write, request_address, request_data, request_strobe} !== fields_before)
      fail("request fields changed while request was high");
    if (acknowledge && !acknowledge_before && !request_before)
      fail("acknowledge raised without a request");
    if (!acknowledge && acknowledge_before && request_before && !reset && !axi_in_reset)
      fail("acknowledge dropped while request was high");
    if (axi_in_reset && acknowledge && acknowledge_before)
      fail("acknowledge high in AXI reset");
  end

  always @(posedge axi_clk) begin
    core_reset_before <= core_in_reset;
    axi_reset_before <= axi_reset;
    if ((core_reset_before && core_in_reset) || (axi_reset_before && axi_reset)) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready)
        fail("address or data ready while in reset");
    end
    if (axi_reset_before && axi_reset && (irq || s_axi_bvalid || s_axi_rvalid))
      fail("irq or a response high in AXI reset");

    if (!axi_reset) begin
      if (bvalid_held && (!s_axi_bvalid || s_axi_bresp !== response_before[1:0]))
        fail("write response changed before it was taken");
      if (rvalid_held && (!s_axi_rvalid || {s_axi_rdata, s_axi_rresp} !== response_before))
        fail("read response changed before it was taken");
    end
    bvalid_held <= s_axi_bvalid && !s_axi_bready && !axi_reset;
    rvalid_held <= s_axi_rvalid && !s_axi_rready && !axi_reset;
    response_before <= s_axi_rvalid ? {s_axi_rdata, s_axi_rresp} : {32'd0, s_axi_bresp};
  end

  // Expect SLVERR for an access that a core reset met before it was answered
  logic access_open = 1'b0;
  logic expect_error = 1'b0;
  int   core_reset_errors = 0;

  always @(posedge axi_clk) begin
    if (axi_reset) begin
      access_open <= 1'b0;
      expect_error <= 1'b0;
    end else if (s_axi_bvalid || s_axi_rvalid) begin
      if (s_axi_bvalid && s_axi_bready || s_axi_rvalid && s_axi_rready) begin
        if (expect_error && (s_axi_bvalid ? s_axi_bresp : s_axi_rresp) !== SLVERR)
          fail("access met by a core reset was not answered SLVERR");
        if (expect_error)
          core_reset_errors <= core_reset_errors + 1;
        expect_error <= 1'b0;
      end
      access_open <= 1'b0;
    end else begin
      if (s_axi_awvalid && s_axi_awready || s_axi_wvalid && s_axi_wready || s_axi_arvalid && s_axi_arready)
        access_open <= 1'b1;
      if ((access_open || s_axi_awvalid && s_axi_awready || s_axi_wvalid && s_axi_wready
           || s_axi_arvalid && s_axi_arready) && core_in_reset)
        expect_error <= 1'b1;
    end
  end

  // AXI master
  // The master drives and samples at the falling edge of axi_clk, where every
  // AXI output of the slave is stable, so a handshake is seen a half cycle early.
  int response_delay_max = 3;

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int order,
                           output logic [1:0] response);
    fork
      begin
        if (order == 2)
          repeat ($urandom_range(1, 4))
            @(negedge axi_clk);
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
        while (!s_axi_awready)
          @(negedge axi_clk);
        @(negedge axi_clk);
        s_axi_awvalid = 1'b0;
      end
      begin
        if (order == 1)
          repeat ($urandom_range(1, 4))
            @(negedge axi_clk);
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_wvalid = 1'b1;
        while (!s_axi_wready)
          @(negedge axi_clk);
        @(negedge axi_clk);
        s_axi_wvalid = 1'b0;
      end
    join
    repeat ($urandom_range(0, response_delay_max))
      @(negedge axi_clk);
    s_axi_bready = 1'b1;
    while (!s_axi_bvalid)
      @(negedge axi_clk);
    response = s_axi_bresp;
    @(negedge axi_clk);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (!s_axi_arready)
      @(negedge axi_clk);
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    repeat ($urandom_range(0, response_delay_max))
      @(negedge axi_clk);
    s_axi_rready = 1'b1;
    while (!s_axi_rvalid)
      @(negedge axi_clk);
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(negedge axi_clk);
    s_axi_rready = 1'b0;
  endtask

  // Compare a response with the model's snapshot of its access
  task automatic check_response(logic write, logic [11:0] address, logic [31:0] data, logic [1:0] response);
    snapshot_t snapshot;
    if (snapshots.size() != 1) begin
      fail($sformatf("%0d core accesses for one AXI access to %h", snapshots.size(), address));
      snapshots.delete();
      return;
    end
    snapshot = snapshots.pop_front();
    accesses_checked++;
    if (snapshot.write !== write)
      fail($sformatf("core saw the wrong direction for %h", address));
    if (response !== (snapshot.error ? SLVERR : OKAY))
      fail($sformatf("response %b for %s of %h", response, write ? "write" : "read", address));
    if (!write && data !== snapshot.data)
      fail($sformatf("read of %h gave %h, expected %h", address, data, snapshot.data));
  endtask

  task automatic write_check(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf);
    logic [1:0] response;
    axi_write(address, data, strobe, $urandom_range(0, 2), response);
    check_response(1'b1, address, data, response);
  endtask

  task automatic read_check(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (corrupt != 0 && address == 12'h004)
      data = data ^ 32'h1;
    check_response(1'b0, address, data, response);
  endtask

  // Drive the engine inputs a little after each clk edge
  bit events_on = 1'b0;
  bit collide_status = 1'b0;
  bit collide_queue = 1'b0;

  always @(posedge clk) begin
    #0.1;
    end_set = '0;
    framing_set = 1'b0;
    queue_empty_set = 1'b0;
    step_end = 1'b0;
    queue_pop = '0;
    if (events_on) begin
      if ($urandom_range(0, 19) == 0)
        end_set = 8'(1 << $urandom_range(0, 7));
      framing_set = ($urandom_range(0, 49) == 0);
      queue_empty_set = ($urandom_range(0, 49) == 0);
      step_end = ($urandom_range(0, 9) == 0);
      if ($urandom_range(0, 9) == 0)
        queue_pop = 8'($urandom);
      if ($urandom_range(0, 29) == 0) begin
        active_hidden = 10'($urandom);
        active_input = 9'($urandom);
        size_pending = 1'($urandom);
        step_running = 1'($urandom);
        framed = 1'($urandom);
        last_active = 8'($urandom);
        for (int s = 0; s < 8; s++)
          remaining[s] = 16'($urandom);
      end
    end
    if (request && !acknowledge && !axi_in_reset) begin
      if (collide_status)
        {queue_empty_set, framing_set, end_set} = 10'h3ff;
      if (collide_queue && request_address[11:5] == 7'h02)
        queue_pop = 8'(1 << request_address[4:2]);
    end
  end

  // Apply a core reset of the minimum length
  task automatic core_reset_pulse();
    @(posedge clk);
    reset <= 1'b1;
    repeat (8)
      @(posedge clk);
    reset <= 1'b0;
  endtask

  task automatic axi_reset_pulse();
    @(posedge axi_clk);
    axi_reset <= 1'b1;
    repeat (8)
      @(posedge axi_clk);
    axi_reset <= 1'b0;
  endtask

  task automatic master_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic check_reset_values();
    logic [31:0] data;
    logic [11:0] address;
    for (int word = 0; word < 32; word++) begin
      address = 12'(4 * word);
      read_check(address, data);
    end
    read_check(12'h004, data);
    if (data !== 32'h0080_0080)
      fail($sformatf("SIZE reset value %h", data));
  endtask

  initial begin
    int seed;
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] response;
    logic [11:0] address;
    logic [11:0] rw_addresses [8] = '{12'h004, 12'h00c, 12'h010, 12'h014, 12'h018, 12'h01c, 12'h024, 12'h040};

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    void'($value$plusargs("corrupt=%d", corrupt));
    $display("tb_axi_registers: seed %0d", seed);

    repeat (10)
      @(posedge axi_clk);
    reset <= 1'b0;
    axi_reset <= 1'b0;
    repeat (2)
      @(posedge axi_clk);

    // Reset values of every address
    $display("phase: reset values");
    check_reset_values();
    read_check(12'h000, data);
    if (data !== 32'h4752_0004)
      fail($sformatf("ID %h", data));

    // Every writable register, through each AW and W order
    $display("phase: read and write every register");
    for (int pass = 0; pass < 4; pass++) begin
      foreach (rw_addresses[i]) begin
        write_check(rw_addresses[i] + 12'($urandom_range(0, 3)), $urandom);
        read_check(rw_addresses[i], data);
      end
      for (int s = 0; s < 8; s++) begin
        write_check(12'h040 + 12'(4 * s), $urandom);
        read_check(12'h040 + 12'(4 * s), data);
      end
    end

    // Read-only registers ignore writes
    $display("phase: read-only registers");
    events_on = 1'b1;
    repeat (100)
      @(posedge clk);
    events_on = 1'b0;
    for (int word = 0; word < 32; word++) begin
      address = 12'(4 * word);
      if (word == 0 || word == 2 || word == 10 || word == 11 || word >= 24) begin
        read_check(address, value);
        write_check(address, ~value);
        read_check(address, data);
        if (data !== value)
          fail($sformatf("write changed read-only %h", address));
      end
    end

    // SLVERR cases
    $display("phase: unknown addresses and partial strobes");
    foreach (rw_addresses[i]) begin
      read_check(rw_addresses[i], value);
      write_check(rw_addresses[i], ~value, 4'(1 << $urandom_range(0, 3)));
      write_check(rw_addresses[i], ~value, 4'b0111);
      write_check(rw_addresses[i], ~value, 4'b0000);
      read_check(rw_addresses[i], data);
      if (data !== value)
        fail($sformatf("partial write changed %h", rw_addresses[i]));
    end
    for (int n = 0; n < 40; n++) begin
      address = 12'($urandom);
      if (known_address(address))
        address = 12'h030 + 12'($urandom_range(0, 15));
      read_check(address, data);
      write_check(address, $urandom);
    end
    for (int word = 12; word < 16; word++) begin
      read_check(12'(4 * word), data);
      write_check(12'(4 * word), $urandom);
    end

    // Interrupt status, enables and events
    $display("phase: interrupts and W1C");
    write_check(12'h024, 32'h3ff);
    events_on = 1'b1;
    for (int n = 0; n < 60; n++) begin
      read_check(12'h020, data);
      write_check(12'h020, $urandom);
      if (n % 10 == 0)
        write_check(12'h024, $urandom);
      read_check(12'h02c, data);
      read_check(12'h028, data);
      read_check(12'h040 + 12'(4 * $urandom_range(0, 7)), data);
      write_check(12'h040 + 12'(4 * $urandom_range(0, 7)), $urandom);
      read_check(12'h060 + 12'(4 * $urandom_range(0, 7)), data);
      read_check(12'h008, data);
    end
    events_on = 1'b0;

    // An event and a clear of the same bit in one cycle
    $display("phase: event against W1C, pop against queue write");
    collide_status = 1'b1;
    write_check(12'h020, 32'h3ff);
    collide_status = 1'b0;
    read_check(12'h020, data);
    if (data !== 32'h3ff)
      fail("an event lost against a W1C write");
    collide_queue = 1'b1;
    for (int s = 0; s < 8; s++)
      write_check(12'h040 + 12'(4 * s), 32'h1234 + s);
    collide_queue = 1'b0;
    if (queue_valid !== 8'hff)
      fail("a queue write lost against a pop");
    write_check(12'h020, 32'h3ff);

    // Write and read of one register in the same cycle
    $display("phase: write and read together");
    for (int n = 0; n < 20; n++) begin
      logic [31:0] written;
      logic [31:0] read_value;
      logic [1:0] read_response;
      written = $urandom & 32'h01ff_03ff;
      fork
        axi_write(12'h004, written, 4'hf, 0, response);
        axi_read(12'h004, read_value, read_response);
      join
      snapshots.delete();
      if (response !== OKAY || read_response !== OKAY || read_value !== written)
        fail($sformatf("read beside a write gave %h, expected %h", read_value, written));
    end

    // Core reset at each cycle of an access
    $display("phase: core reset in each cycle of an access");
    for (int offset = 0; offset < 24; offset++) begin
      logic is_write;
      is_write = offset[0];
      write_check(12'h00c, 32'h155);
      @(posedge axi_clk);
      fork
        begin
          if (is_write)
            axi_write(12'h00c, 32'h2aa, 4'hf, offset % 3, response);
          else
            axi_read(12'h00c, data, response);
        end
        begin
          repeat (offset)
            @(posedge clk);
          core_reset_pulse();
        end
      join
      if (response !== OKAY && response !== SLVERR)
        fail("no valid response around a core reset");
      snapshots.delete();
      // Access in the first cycle after the reset
      write_check(12'h004, 32'h0040_0100);
      read_check(12'h00c, data);
      if (data !== 32'h40 && !(is_write && data === 32'h2aa))
        fail($sformatf("STALL_LEVEL %h after a core reset", data));
      read_check(12'h004, data);
    end
    core_reset_pulse();
    check_reset_values();

    // AXI reset at each cycle of an access
    $display("phase: AXI reset in each cycle of an access");
    for (int offset = 0; offset < 12; offset++) begin
      fork
        begin
          if (offset[0])
            axi_write(12'h00c, 32'h2aa, 4'hf, offset % 3, response);
          else
            axi_read(12'h00c, data, response);
        end
      join_none
      repeat (offset)
        @(posedge axi_clk);
      axi_reset <= 1'b1;
      @(posedge axi_clk);
      disable fork;
      @(negedge axi_clk);
      master_idle();
      repeat (7)
        @(posedge axi_clk);
      axi_reset <= 1'b0;
      repeat (4)
        @(posedge clk);
      snapshots.delete();
      write_check(12'h00c, 32'h123);
      read_check(12'h00c, data);
      if (data !== 32'h123)
        fail("access after an AXI reset failed");
    end

    // Both resets together
    $display("phase: both resets together");
    write_check(12'h024, 32'h3ff);
    events_on = 1'b1;
    repeat (50)
      @(posedge clk);
    fork
      core_reset_pulse();
      axi_reset_pulse();
    join
    events_on = 1'b0;
    snapshots.delete();
    check_reset_values();

    // Random traffic with events
    $display("phase: random traffic");
    events_on = 1'b1;
    response_delay_max = 6;
    for (int n = 0; n < 300; n++) begin
      if ($urandom_range(0, 3) == 0)
        address = 12'($urandom_range(0, 255));
      else
        address = 12'(4 * $urandom_range(0, 31));
      if ($urandom_range(0, 1) == 0)
        write_check(address, $urandom, ($urandom_range(0, 7) == 0) ? 4'($urandom) : 4'hf);
      else
        read_check(address, data);
    end
    events_on = 1'b0;

    $display("accesses checked %0d, answered SLVERR in a core reset %0d", accesses_checked, core_reset_errors);
    if (core_reset_errors < 3)
      fail("too few accesses met a core reset");
    if (accesses_checked < 800)
      fail("too few accesses checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL: timeout");
    $finish;
  end

endmodule
