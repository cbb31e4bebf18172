// State-out stream

module gru_state_out (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         start,
  input  logic         start_buffer,
  input  logic [9:0]   start_hidden,
  output logic         sent,
  output logic         busy,

  output logic         read_request,
  output logic         read_buffer,
  output logic [8:0]   read_address,
  input  logic         read_grant,
  input  logic [127:0] read_data,
  input  logic         read_data_valid,

  output logic [63:0]  state_out_data,
  output logic         state_out_valid,
  output logic         state_out_last,
  input  logic         state_out_ready
);

  localparam int DEPTH = 3;

  // Reader
  logic       reading;
  logic [8:0] last_neuron;
  logic       pending_valid;
  logic       pending_buffer;
  logic [8:0] pending_last_neuron;
  logic       granted;
  logic       finishing;
  logic       reader_free;

  // Credits and read tags
  logic [1:0] credits;
  logic [1:0] granted_delay;
  logic [1:0] last_delay;

  // Word buffer
  logic [127:0]            entry_data [DEPTH];
  logic                    entry_last [DEPTH];
  logic [1:0]              write_pointer;
  logic [1:0]              read_pointer;
  logic [1:0]              count;
  logic                    upper_half;
  logic                    load;
  logic                    pop;

  assign read_request = reading & (credits != 2'd0);
  assign granted = read_request & read_grant;
  assign finishing = granted & (read_address == last_neuron);
  assign reader_free = ~reading | finishing;

  // Walk the neurons of one state, then take the pending start
  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      if (reader_free & pending_valid) begin
        reading <= 1'b1;
        pending_valid <= 1'b0;
      end else if (reader_free) begin
        reading <= start;
      end else if (start) begin
        pending_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reader_free & pending_valid) begin
      read_buffer <= pending_buffer;
      read_address <= 9'd0;
      last_neuron <= pending_last_neuron;
    end else if (reader_free & start) begin
      read_buffer <= start_buffer;
      read_address <= 9'd0;
      last_neuron <= 9'(start_hidden - 10'd1);
    end else if (granted) begin
      read_address <= read_address + 9'd1;
    end

    if (start & ~reader_free) begin
      pending_buffer <= start_buffer;
      pending_last_neuron <= 9'(start_hidden - 10'd1);
    end
  end

  // Hold a credit for every granted read until its word leaves the buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 2'(DEPTH);
      granted_delay <= 2'b00;
      last_delay <= 2'b00;
    end else begin
      credits <= credits - 2'(granted) + 2'(pop);
      granted_delay <= {granted_delay[0], granted};
      last_delay <= {last_delay[0], finishing};
    end
  end

  // Store returned words
  // Each entry is clocked only when a word returns into it: on the workload that is
  // under 1% of cycles.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         entry_clk;
    logic [127:0] data;
    logic         last;

    gru_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (read_data_valid & (write_pointer == 2'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= read_data;
      last <= last_delay[1];
    end

    assign entry_data[e] = data;
    assign entry_last[e] = last;
  end

  assign load = (count != 2'd0) & (~state_out_valid | state_out_ready);
  assign pop = load & upper_half;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 2'd0;
      upper_half <= 1'b0;
    end else begin
      if (read_data_valid)
        write_pointer <= (write_pointer == 2'(DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      if (pop)
        read_pointer <= (read_pointer == 2'(DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      count <= count + 2'(read_data_valid) - 2'(pop);
      if (load)
        upper_half <= ~upper_half;
    end
  end

  // Send rows 0 to 3, then rows 4 to 7
  always_ff @(posedge clk) begin
    if (reset) begin
      state_out_valid <= 1'b0;
      state_out_last <= 1'b0;
    end else if (load) begin
      state_out_valid <= 1'b1;
      state_out_last <= upper_half & entry_last[read_pointer];
    end else if (state_out_ready) begin
      state_out_valid <= 1'b0;
      state_out_last <= 1'b0;
    end
  end

  logic data_clk;

  gru_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    state_out_data <= upper_half ? entry_data[read_pointer][127:64] : entry_data[read_pointer][63:0];
  end

  assign sent = state_out_valid & state_out_ready & state_out_last;
  assign busy = reading | pending_valid | (credits != 2'(DEPTH)) | state_out_valid;

  // Check the sequencer and state store protocols
  always @(posedge clk) begin
    if (!reset) begin
      one_pending_start : assert (!(start && pending_valid));
      read_latency : assert (read_data_valid == granted_delay[1]);
    end
  end

endmodule
