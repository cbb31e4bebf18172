// dewberry-gru top-level testbench

`timescale 1ns / 1ps

module dewberry_gru_tb;

  import gru_tb_pkg::*;

  // Registers
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] SIZE = 12'h004;
  localparam logic [11:0] SIZE_ACTIVE = 12'h008;
  localparam logic [11:0] STALL_LEVEL = 12'h00C;
  localparam logic [11:0] GATE_R = 12'h010;
  localparam logic [11:0] GATE_Z = 12'h014;
  localparam logic [11:0] GATE_NX = 12'h018;
  localparam logic [11:0] GATE_NH = 12'h01C;
  localparam logic [11:0] IRQ_STATUS = 12'h020;
  localparam logic [11:0] IRQ_ENABLE = 12'h024;
  localparam logic [11:0] STATUS = 12'h028;
  localparam logic [11:0] STEP_COUNT = 12'h02C;
  localparam logic [11:0] QUEUE0 = 12'h040;
  localparam logic [11:0] REMAINING0 = 12'h060;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Case record flags
  localparam int SYNC = 1 << 0;
  localparam int CHECK = 1 << 1;
  localparam int WRITE_GATES = 1 << 2;
  localparam int SEGMENT = 1 << 3;

  localparam int CASES = 8;
  localparam int RECORDS = 256;
  localparam int RECORD_WORDS = 32;

  // Run state
  int columns;
  bit reset_seen;
  int case_now;
  int segment_now;
  bit stream_deferred;
  logic [31:0] step_count_base;
  bit check_irq_line;
  bit check_queue_reads;
  bit allow_framing;
  bit pause_after_case;
  int pause_headers;
  bit probe_pending_ready;
  int mid_step_record;

  // Clocks and resets
  real period_ns;
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  // Ports
  logic [63:0] weight_in_data;
  logic        weight_in_valid;
  logic        weight_in_first;
  logic        stall_out;
  logic [63:0] weight_out_data;
  logic        weight_out_valid;
  logic        weight_out_first;
  logic        stall_in;
  logic [63:0] frame_in_data;
  logic        frame_in_valid;
  logic        frame_in_ready;
  logic [63:0] state_out_data;
  logic        state_out_valid;
  logic        state_out_last;
  logic        state_out_ready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        irq;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  assign scan_en = 1'b0;
  assign test_mode = 1'b0;
  assign scan_in = '0;

  dewberry_gru dut (
    .clk              (clk),
    .axi_clk          (axi_clk),
    .rst_n            (rst_n),
    .axi_rst_n        (axi_rst_n),
    .weight_in_data   (weight_in_data),
    .weight_in_valid  (weight_in_valid),
    .weight_in_first  (weight_in_first),
    .stall_out        (stall_out),
    .weight_out_data  (weight_out_data),
    .weight_out_valid (weight_out_valid),
    .weight_out_first (weight_out_first),
    .stall_in         (stall_in),
    .frame_in_data    (frame_in_data),
    .frame_in_valid   (frame_in_valid),
    .frame_in_ready   (frame_in_ready),
    .state_out_data   (state_out_data),
    .state_out_valid  (state_out_valid),
    .state_out_last   (state_out_last),
    .state_out_ready  (state_out_ready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .irq              (irq),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  gru_tb_weight_source source (
    .clk             (clk),
    .stall_out       (stall_out),
    .weight_in_data  (weight_in_data),
    .weight_in_valid (weight_in_valid),
    .weight_in_first (weight_in_first)
  );

  gru_tb_frame_dma dma (
    .clk            (clk),
    .frame_in_ready (frame_in_ready),
    .frame_in_data  (frame_in_data),
    .frame_in_valid (frame_in_valid)
  );

  gru_tb_state_sink sink (
    .clk             (clk),
    .rst_n           (rst_n),
    .state_out_data  (state_out_data),
    .state_out_valid (state_out_valid),
    .state_out_last  (state_out_last),
    .state_out_ready (state_out_ready)
  );

  gru_tb_axi_master axi (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready)
  );

  // Generate both clocks in one process, so that their rising edges fall in the same time step
  initial begin
    int half_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8889;
    half_ps = int'(period_ns * 500.0);
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(half_ps * 1ps);
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(half_ps * 1ps);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Stall pulses from the east
  int stall_pulse_percent;
  int stall_pulse_left;

  always @(posedge clk) begin
    if (stall_pulse_left > 0) begin
      stall_pulse_left--;
      stall_in <= 1'b1;
    end else if (stall_pulse_percent > 0 && $urandom_range(999) < stall_pulse_percent) begin
      stall_pulse_left = $urandom_range(40);
      stall_in <= 1'b1;
    end else begin
      stall_in <= 1'b0;
    end
  end

  // Weight chain pass-through
  logic [65:0] chain_in [2];
  logic        stall_in_seen [2];
  int          chain_cycles;
  int          core_low_run;
  int          axi_low_run;

  always @(posedge clk) begin
    if (chain_cycles >= 2) begin
      if ({weight_out_data, weight_out_valid, weight_out_first} !== chain_in[1])
        fail($sformatf("weight_out is %h/%b/%b, weight_in two cycles before was %h/%b/%b", weight_out_data,
                       weight_out_valid, weight_out_first, chain_in[1][65:2], chain_in[1][1], chain_in[1][0]));
    end
    if (chain_cycles >= 2 && reset_seen) begin
      if (stall_in_seen[1] === 1'b1 && stall_out !== 1'b1)
        fail("stall_out low although stall_in was high two cycles before");
      if (stall_out !== 1'b0 && stall_out !== 1'b1)
        fail("stall_out unknown");
    end

    // Own stall is low in reset, because the weight buffer is empty then
    if (chain_cycles >= 2 && core_low_run >= 6 && stall_out !== stall_in_seen[1])
      fail("stall_out differs from stall_in of two cycles before during the core reset");

    chain_in[0] <= {weight_in_data, weight_in_valid, weight_in_first};
    chain_in[1] <= chain_in[0];
    stall_in_seen[0] <= stall_in;
    stall_in_seen[1] <= stall_in_seen[0];
    chain_cycles <= chain_cycles + 1;
  end

  // Ports behind a reset

  always @(posedge clk) begin
    if (core_low_run >= 3) begin
      if (frame_in_ready !== 1'b0)
        fail("frame_in_ready high in the core reset");
      if (state_out_valid !== 1'b0)
        fail("state_out_valid high in the core reset");
    end
    if (!rst_n) begin
      core_low_run <= core_low_run + 1;
      if (core_low_run >= 6)
        reset_seen <= 1'b1;
    end else begin
      core_low_run <= 0;
    end
  end

  always @(posedge axi_clk) begin
    if (axi_low_run >= 3 && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
      fail("AXI ready high in the AXI reset");
    if (core_low_run >= 6 && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
      fail("AXI ready high in the core reset");
    if (axi_low_run >= 3 && irq !== 1'b0)
      fail("irq high in the AXI reset");
    if (axi_low_run >= 3 && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
      fail("AXI response valid in the AXI reset");
    if (!axi_rst_n)
      axi_low_run <= axi_low_run + 1;
    else
      axi_low_run <= 0;
  end

  // Watchdog
  longint watchdog_cycles;

  always @(posedge clk) begin
    if (watchdog_cycles > 0 && cycle > watchdog_cycles)
      fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
  end

  // Register operations, served in order by one process
  localparam int OPERATION_WRITE = 0;
  localparam int OPERATION_READ = 1;

  typedef struct {
    int kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [3:0] strobe;
    logic [1:0] response;
    bit compare;
    string name;
  } operation_t;

  operation_t operations [$];
  operation_t operation;
  bit operation_busy;
  logic [31:0] register_data;

  always @(posedge axi_clk) begin
    if (operation_busy && !axi.write_busy && !axi.read_busy) begin
      operation_busy = 1'b0;
      if (operation.kind == OPERATION_WRITE) begin
        if (axi.write_aborted)
          fail($sformatf("%s cut off by an AXI reset", operation.name));
        else if (axi.write_response !== operation.response)
          fail($sformatf("%s answered %b, expected %b", operation.name, axi.write_response, operation.response));
      end else begin
        register_data = axi.read_data;
        if (axi.read_aborted)
          fail($sformatf("%s cut off by an AXI reset", operation.name));
        else if (axi.read_response !== operation.response)
          fail($sformatf("%s answered %b, expected %b", operation.name, axi.read_response, operation.response));
        else if (operation.response == SLVERR && axi.read_data !== 32'h0)
          fail($sformatf("%s returned %h with SLVERR, expected 0", operation.name, axi.read_data));
        else if (operation.compare && (axi.read_data & operation.mask) !== (operation.data & operation.mask))
          fail($sformatf("%s reads %h, expected %h (mask %h)", operation.name, axi.read_data, operation.data,
                         operation.mask));
      end
    end else if (!operation_busy && operations.size() != 0 && !axi.write_busy && !axi.read_busy) begin
      operation = operations.pop_front();
      operation_busy = 1'b1;
      if (operation.kind == OPERATION_WRITE)
        axi.start_write(operation.address, operation.data, operation.strobe);
      else
        axi.start_read(operation.address);
    end
  end

  function automatic void queue_operation(int kind, logic [11:0] address, logic [31:0] data, logic [31:0] mask,
                                          logic [3:0] strobe, logic [1:0] response, bit compare, string name);
    operation_t entry;
    entry.kind = kind;
    entry.address = address;
    entry.data = data;
    entry.mask = mask;
    entry.strobe = strobe;
    entry.response = response;
    entry.compare = compare;
    entry.name = name;
    operations.push_back(entry);
  endfunction

  task automatic registers_done();
    while ((operations.size() != 0 || operation_busy) && !failed)
      @(posedge clk);
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] data);
    queue_operation(OPERATION_WRITE, address, data, '0, 4'b1111, OKAY, 1'b0,
                    $sformatf("write of %h to 0x%03h", data, address));
    registers_done();
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] data);
    queue_operation(OPERATION_READ, address, '0, '0, 4'b1111, OKAY, 1'b0, $sformatf("read of 0x%03h", address));
    registers_done();
    data = register_data;
  endtask

  task automatic register_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string name);
    queue_operation(OPERATION_READ, address, expected, mask, 4'b1111, OKAY, 1'b1, name);
    registers_done();
  endtask

  // Poll until a register matches
  task automatic register_wait(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what,
                               int limit);
    logic [31:0] data;
    longint start;
    start = cycle;
    forever begin
      register_read(address, data);
      if ((data & mask) === (expected & mask) || failed)
        break;
      if (cycle - start > limit) begin
        fail($sformatf("%s not seen in %0d cycles (0x%03h reads %h)", what, limit, address, data));
        break;
      end
    end
  endtask

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic read_id();
    logic [31:0] data;
    register_read(ID, data);
    if (data[31:16] !== 16'h4752 || data[15:8] !== 8'h00 || data[7:0] < 3 || data[7:0] > 6)
      fail($sformatf("ID reads %h", data));
    columns = data[7:0];
    note($sformatf("ID %h, C = %0d", data, columns));
  endtask

  // Resets
  task automatic reset_both(int core_cycles, int axi_cycles);
    @(posedge clk iff axi_clk);
    rst_n <= 1'b0;
    axi_rst_n <= 1'b0;
    fork
      begin
        clocks(core_cycles);
        rst_n <= 1'b1;
      end
      begin
        repeat (axi_cycles) @(posedge axi_clk);
        axi_rst_n <= 1'b1;
      end
    join
    clocks(4);
  endtask

  task automatic reset_core(int length);
    @(posedge clk);
    rst_n <= 1'b0;
    clocks(length);
    rst_n <= 1'b1;
  endtask

  task automatic reset_axi(int length);
    @(posedge axi_clk);
    axi_rst_n <= 1'b0;
    repeat (length) @(posedge axi_clk);
    axi_rst_n <= 1'b1;
  endtask

  // Case files
  string case_name [CASES];
  int case_segments [CASES];
  int case_records [CASES];
  int case_hidden [CASES][2];
  int case_inputs [CASES][2];
  int case_words [CASES][2];
  int case_mac_cycles [CASES][2];
  int case_layer [CASES][2];
  int case_first_record [CASES];
  int case_count;

  logic [31:0] record_word [RECORDS * RECORD_WORDS];
  int record_frame [RECORDS];
  int record_step [RECORDS];
  int record_steps_before [RECORDS];
  int records_used;

  string file_kinds [5] = '{"cfg", "weights", "frames", "steps", "expect"};

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic int load_case_body(string name);
    string prefix;
    logic [31:0] config_word [16];
    logic [31:0] steps [int];
    int index;
    int frame_base;
    int state_base;
    int frame_position;
    int state_position;

    prefix = {"tests/cases/", name};
    foreach (config_word[i])
      config_word[i] = '0;
    foreach (file_kinds[k])
      if (!file_exists({prefix, ".", file_kinds[k], ".hex"})) begin
        fail($sformatf("case file %s.%s.hex is missing", prefix, file_kinds[k]));
        return 0;
      end
    $readmemh({prefix, ".cfg.hex"}, config_word);
    if (config_word[0] != columns) begin
      fail($sformatf("case %s was generated for C = %0d, the engine has C = %0d", name, config_word[0], columns));
      return 0;
    end
    if (case_count == CASES || records_used + config_word[2] > RECORDS) begin
      fail("too many cases in one run");
      return 0;
    end

    index = case_count;
    case_count++;
    case_name[index] = name;
    case_segments[index] = config_word[1];
    case_records[index] = config_word[2];
    for (int s = 0; s < 2; s++) begin
      case_hidden[index][s] = config_word[5 + 4 * s];
      case_inputs[index][s] = config_word[6 + 4 * s];
      case_words[index][s] = config_word[7 + 4 * s];
      case_mac_cycles[index][s] = config_word[8 + 4 * s];
      if (s < case_segments[index]) begin
        if (case_words[index][s] != step_words(case_hidden[index][s], case_inputs[index][s], columns)) begin
          fail($sformatf("case %s segment %0d has %0d words a step, the stream format gives %0d", name, s,
                         case_words[index][s], step_words(case_hidden[index][s], case_inputs[index][s], columns)));
          return 0;
        end
        case_layer[index][s] = source.add_layer({prefix, ".weights.hex"}, s == 0 ? 0 : case_words[index][0],
                                                case_words[index][s]);
      end
    end

    // Frames and expected words, one entry per record
    frame_base = dma.add_words({prefix, ".frames.hex"}, config_word[3]);
    state_base = sink.add_words({prefix, ".expect.hex"}, config_word[4]);
    $readmemh({prefix, ".steps.hex"}, steps, 0, RECORD_WORDS * case_records[index] - 1);
    case_first_record[index] = records_used;
    frame_position = 0;
    state_position = 0;
    for (int r = 0; r < case_records[index]; r++) begin
      int global;
      global = records_used + r;
      for (int w = 0; w < RECORD_WORDS; w++)
        record_word[RECORD_WORDS * global + w] = steps[RECORD_WORDS * r + w];
      record_frame[global] = dma.add_frame(frame_base + frame_position, steps[RECORD_WORDS * r + 2]);
      frame_position += steps[RECORD_WORDS * r + 2];
      record_steps_before[global] = sink.step_count;
      record_step[global] = -1;
      if (steps[RECORD_WORDS * r + 3] != 0)
        record_step[global] = sink.add_step(state_base + state_position, steps[RECORD_WORDS * r + 3],
                                            $sformatf("%s frame %0d", name, r));
      state_position += steps[RECORD_WORDS * r + 3];
    end
    records_used += case_records[index];
    if (frame_position != config_word[3] || state_position != config_word[4])
      fail($sformatf("case %s records do not add up to its file lengths", name));
    note($sformatf("case %s: %0d frames, H = %0d, X = %0d, %0d words a step", name, case_records[index],
                   case_hidden[index][0], case_inputs[index][0], case_words[index][0]));
    return index;
  endfunction

  // Count weight words of one step
  function automatic int step_words(int hidden, int inputs, int count);
    int total;
    total = 0;
    for (int first = 0; first < hidden; first += count) begin
      int neurons;
      neurons = hidden - first < count ? hidden - first : count;
      if (2 * neurons <= count && first + neurons == hidden)
        total += pass_words(inputs + hidden, count) + pass_words(inputs, count) + pass_words(hidden, count);
      else
        total += 2 * pass_words(inputs + hidden, count) + pass_words(inputs, count) + pass_words(hidden, count);
    end
    return total;
  endfunction

  function automatic int pass_words(int length, int count);
    return (count + 1) / 2 + (length * count + 7) / 8;
  endfunction

  function automatic int record_field(int record, int word);
    return record_word[RECORD_WORDS * record + word];
  endfunction

  // Wait for a number of checked steps
  task automatic wait_steps(int target, int patience);
    longint last_progress;
    longint last_words;
    last_progress = cycle;
    last_words = sink.words_taken;
    while (sink.steps_done < target && !failed) begin
      @(posedge clk);
      if (sink.words_taken != last_words) begin
        last_words = sink.words_taken;
        last_progress = cycle;
      end
      if (cycle - last_progress > patience) begin
        note($sformatf("%0d frame words taken, %0d weight words sent, stall_out %b", dma.words_taken,
                       source.words_sent, stall_out));
        fail($sformatf("no state word for %0d cycles, %0d of %0d steps checked, %0d words into the next", patience,
                       sink.steps_done, target, sink.next_word));
      end
    end
  endtask

  function automatic int patience_of(int index);
    int cycles;
    cycles = case_mac_cycles[index][0] > case_mac_cycles[index][1] ? case_mac_cycles[index][0]
                                                                   : case_mac_cycles[index][1];
    return 3 * cycles + 20000;
  endfunction

  // Stop the stream at the second marker after the last header of a case, because the step that takes
  // that frame starts no later than the first one, and idle steps of a large size after it cost time
  always @(posedge clk) begin
    if (pause_after_case && pause_headers > 0 && dma.headers_taken >= pause_headers) begin
      longint markers;
      pause_headers = 0;
      markers = source.markers_sent;
      while (source.markers_sent < markers + 2 && !failed)
        @(posedge clk);
      source.pause_at_marker = 1'b1;
    end
  end

  // Stop the stream at a step boundary and let the engine finish its steps
  task automatic pause_stream();
    if (!source.paused) begin
      source.pause_at_marker = 1'b1;
      while (!source.paused && !failed)
        @(posedge clk);
    end
    register_wait(STATUS, 32'h0, 32'h1, "end of the running step", 50000);
  endtask

  // Bring the engine to a case segment's sizes and weights
  task automatic enter_segment_body(int index, int segment, bit allow_defer);
    logic [31:0] active;
    logic [31:0] wanted;
    pause_stream();
    wanted = (case_inputs[index][segment] << 16) | case_hidden[index][segment];
    register_read(SIZE_ACTIVE, active);
    if (active !== wanted) begin
      register_write(SIZE, wanted);
      register_expect(STATUS, 32'h4, 32'h4, "STATUS size change pending");
      if (probe_pending_ready)
        probe_frame_blocked();
    end

    // Start the stream after the first frame when the sizes stay, to save an idle first step
    if (active === wanted && allow_defer)
      stream_deferred = 1'b1;
    else
      source.start(case_layer[index][segment]);
    if (active !== wanted) begin
      register_wait(STATUS, 32'h0, 32'h4, "size change", 50000);
      register_expect(SIZE_ACTIVE, wanted, 32'hffff_ffff, "SIZE_ACTIVE");
      note($sformatf("sizes changed to H = %0d, X = %0d", case_hidden[index][segment], case_inputs[index][segment]));
    end
    case_now = index;
    segment_now = segment;
  endtask

  // Compare the registers that a check record gives, then clear IRQ_STATUS
  task automatic check_record(int record);
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] framing;
    register_read(IRQ_STATUS, status);
    // Misplaced markers may have set FRAMING, which the case files do not count
    framing = allow_framing ? 32'h100 : 32'h0;
    if ((status & ~framing) !== record_field(record, 17))
      fail($sformatf("IRQ_STATUS reads %h after record %0d, expected %h", status, record, record_field(record, 17)));
    register_expect(STATUS, record_field(record, 18) << 16, 32'h00ff_0000, "STATUS queue valid bits");
    register_expect(STEP_COUNT, record_field(record, 19) + step_count_base, 32'hffff_ffff, "STEP_COUNT");
    for (int s = 0; s < 8; s++)
      register_expect(REMAINING0 + 12'(4 * s), record_field(record, 20 + s), 32'hffff_ffff,
                      $sformatf("REMAINING%0d", s));
    if (check_irq_line) begin
      register_read(IRQ_ENABLE, data);
      if (irq !== ((status & data) != 0))
        fail($sformatf("irq is %b with IRQ_STATUS %h and IRQ_ENABLE %h", irq, status, data));
    end
    register_write(IRQ_STATUS, status);
    if (check_irq_line) begin
      repeat (4) @(posedge axi_clk);
      if (irq !== 1'b0)
        fail("irq still high after IRQ_STATUS was cleared");
    end
    note($sformatf("registers checked after record %0d", record));
  endtask

  // Offer a header-only frame while a size change is pending and check that it waits
  task automatic probe_frame_blocked();
    int taken;
    taken = dma.headers_taken;
    dma.send(dma.add_idle_frame(64'h0000_0000_0000_ff00));
    clocks(300);
    if (dma.headers_taken != taken)
      fail("frame header taken while a size change was pending");
    else
      note("frame header held back while the size change is pending");
  endtask

  // Run records of a case in order, as the case files describe
  task automatic run_records_body(int index, int from, int to, bit wait_end);
    for (int r = from; r < to && !failed; r++) begin
      int record;
      int flags;
      int segment;
      longint markers;
      record = case_first_record[index] + r;
      flags = record_field(record, 0);
      segment = flags & SEGMENT ? 1 : 0;

      // Apply sizes, sync and gates
      if (r == from && from == 0 && case_now != index || segment != segment_now) begin
        wait_steps(record_steps_before[record], patience_of(index));
        enter_segment_body(index, segment, 1'b1);
      end

      // Count steps from the start of the case, because earlier cases of the run added to STEP_COUNT
      if (r == 0) begin
        logic [31:0] count;
        register_read(STEP_COUNT, count);
        step_count_base = count;
      end
      if (flags & WRITE_GATES && r == mid_step_record) begin
        write_gates_mid_step(index, record);
      end else begin
        if (flags & SYNC)
          wait_steps(record_steps_before[record], patience_of(index));
        if (flags & WRITE_GATES)
          for (int g = 0; g < 4; g++)
            register_write(GATE_R + 12'(4 * g), record_field(record, 4 + g));
      end

      // Queue lengths
      for (int s = 0; s < 8; s++)
        if (record_field(record, 8) >> s & 1)
          register_write(QUEUE0 + 12'(4 * s), record_field(record, 9 + s));
      if (check_queue_reads)
        for (int s = 0; s < 8; s++)
          if (record_field(record, 8) >> s & 1)
            register_expect(QUEUE0 + 12'(4 * s), 32'h8000_0000 | (record_field(record, 9 + s) & 32'hffff),
                            32'h8000_ffff, $sformatf("QUEUE%0d", s));

      // Gap in step markers, then the frame
      markers = source.markers_sent;
      while (source.markers_sent < markers + ((flags >> 8) & 8'hff) && !failed)
        @(posedge clk);
      dma.send(record_frame[record]);
      if (pause_after_case && r == to - 1)
        pause_headers = dma.ordered;
      if (stream_deferred) begin
        while (!dma.idle() && !failed)
          @(posedge clk);
        source.start(case_layer[index][segment]);
        stream_deferred = 1'b0;
      end
      sink.limit = record_step[record] >= 0 ? record_step[record] + 1 : record_steps_before[record];

      if (flags & CHECK) begin
        wait_steps(record_step[record] + 1, patience_of(index));
        check_record(record);
      end
    end
    if (wait_end) begin
      int last;
      last = case_first_record[index] + to - 1;
      wait_steps(record_steps_before[last] + (record_step[last] >= 0 ? 1 : 0), patience_of(index));
    end
  endtask

  // Write new gates while the step before the record's frame runs
  task automatic write_gates_mid_step(int index, int record);
    int previous;
    previous = record_step[record - 1];
    wait_steps(previous, patience_of(index));
    register_expect(STATUS, 32'h1, 32'h1, "STATUS step running");
    for (int g = 0; g < 4; g++)
      register_write(GATE_R + 12'(4 * g), record_field(record, 4 + g));
    if (sink.steps_done != previous || sink.next_word != 0)
      fail("the gate write did not land inside the step before its frame, so the check cannot run");
    note($sformatf("gates written while %s runs", sink.step_name[previous]));
  endtask

  // Check reset values; a stream of other sizes may already have set FRAMING and framed the engine
  task automatic check_reset_values_body(bit foreign_stream);
    logic [31:0] framing_mask;
    framing_mask = foreign_stream ? 32'hffff_fefc : 32'hffff_ffff;
    register_expect(ID, 32'h4752_0000 | columns, 32'hffff_ffff, "ID");
    register_expect(SIZE, 32'h0080_0080, 32'hffff_ffff, "SIZE");
    register_expect(SIZE_ACTIVE, 32'h0080_0080, 32'hffff_ffff, "SIZE_ACTIVE");
    register_expect(STALL_LEVEL, 32'h40, 32'hffff_ffff, "STALL_LEVEL");
    for (int g = 0; g < 4; g++)
      register_expect(GATE_R + 12'(4 * g), 32'h1, 32'hffff_ffff, $sformatf("GATE %0d", g));
    register_expect(IRQ_STATUS, 32'h0, framing_mask, "IRQ_STATUS");
    register_expect(IRQ_ENABLE, 32'h0, 32'hffff_ffff, "IRQ_ENABLE");
    register_expect(STATUS, 32'h0, framing_mask & 32'hffff_fffd, "STATUS");
    register_expect(STEP_COUNT, 32'h0, 32'hffff_ffff, "STEP_COUNT");
    for (int s = 0; s < 8; s++) begin
      register_expect(QUEUE0 + 12'(4 * s), 32'h0, 32'hffff_ffff, $sformatf("QUEUE%0d", s));
      register_expect(REMAINING0 + 12'(4 * s), 32'h0, 32'hffff_ffff, $sformatf("REMAINING%0d", s));
    end
    note("registers at their reset values");
  endtask

  // Start every run from both resets
  task automatic start_run(longint limit);
    watchdog_cycles = limit;
    reset_both(16, 8);
    read_id();
  endtask

  // Run long procedures in one process, so that the simulator builds each of them once
  localparam int SERVICE_RUN_RECORDS = 1;
  localparam int SERVICE_ENTER_SEGMENT = 2;
  localparam int SERVICE_RESET_VALUES = 3;
  localparam int SERVICE_LOAD_CASE = 4;

  int service;
  int service_argument [4];
  string service_name;
  int service_result;

  initial begin
    service = 0;
    forever begin
      while (service == 0)
        @(posedge clk);
      case (service)
        SERVICE_RUN_RECORDS:
          run_records_body(service_argument[0], service_argument[1], service_argument[2], service_argument[3] != 0);
        SERVICE_ENTER_SEGMENT:
          enter_segment_body(service_argument[0], service_argument[1], 1'b0);
        SERVICE_RESET_VALUES:
          check_reset_values_body(service_argument[0] != 0);
        SERVICE_LOAD_CASE:
          service_result = load_case_body(service_name);
        default:
          fail($sformatf("unknown service %0d", service));
      endcase
      service = 0;
    end
  end

  task automatic call_service(int which, int first, int second, int third, int fourth);
    while (service != 0 && !failed)
      @(posedge clk);
    service_argument[0] = first;
    service_argument[1] = second;
    service_argument[2] = third;
    service_argument[3] = fourth;
    service = which;
    while (service != 0 && !failed)
      @(posedge clk);
  endtask

  task automatic run_records(int index, int from, int to, bit wait_end);
    call_service(SERVICE_RUN_RECORDS, index, from, to, wait_end);
  endtask

  task automatic run_case(int index);
    run_records(index, 0, case_records[index], 1'b1);
    note($sformatf("case %s passed", case_name[index]));
  endtask

  task automatic enter_segment(int index, int segment);
    call_service(SERVICE_ENTER_SEGMENT, index, segment, 0, 0);
  endtask

  task automatic load_case(string name, output int index);
    service_name = name;
    call_service(SERVICE_LOAD_CASE, 0, 0, 0, 0);
    index = service_result;
  endtask

  task automatic check_reset_values(bit foreign_stream);
    call_service(SERVICE_RESET_VALUES, foreign_stream, 0, 0, 0);
  endtask

  `include "dewberry_gru_tb_tests.svh"

  // Run selection
  initial begin
    string test;
    int seed;

    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    stall_in = 1'b0;
    stall_pulse_percent = 0;
    stall_pulse_left = 0;
    chain_cycles = 0;
    core_low_run = 0;
    axi_low_run = 0;
    reset_seen = 1'b0;
    watchdog_cycles = 0;
    case_count = 0;
    records_used = 0;
    operation_busy = 1'b0;
    segment_now = -1;
    case_now = -1;
    stream_deferred = 1'b0;
    probe_pending_ready = 1'b0;
    mid_step_record = -1;
    check_irq_line = 1'b0;
    check_queue_reads = 1'b0;
    allow_framing = 1'b0;
    pause_after_case = 1'b0;
    pause_headers = 0;
    cycle = 0;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    note($sformatf("run %s, seed %0d, clk period %0.4f ns", test, seed, period_ns));

    case (test)
      "workload": test_workload();
      "small": test_small();
      "large": test_large();
      "idle": test_idle();
      "utterances": test_utterances();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "resets": test_resets();
      "framing": test_framing();
      "sizechange": test_sizechange();
      "registers": test_registers();
      default: fail($sformatf("unknown run %s", test));
    endcase

    if (!failed) begin
      clocks(20);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
