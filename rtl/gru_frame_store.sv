// Frame memory

module gru_frame_store (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        mem_write_valid,
  input  logic        mem_write_buffer,
  input  logic [7:0]  mem_write_address,
  input  logic [63:0] mem_write_data,

  input  logic        read_valid,
  input  logic        read_buffer,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data,
  output logic        read_data_valid
);

  logic [1:0]       write_select;
  logic [1:0]       read_select;
  logic [1:0][63:0] bank_data;
  logic [1:0]       read_valid_delay;
  logic [1:0]       read_buffer_delay;

  assign write_select[0] = mem_write_valid & ~mem_write_buffer;
  assign write_select[1] = mem_write_valid & mem_write_buffer;
  assign read_select[0] = read_valid & ~read_buffer;
  assign read_select[1] = read_valid & read_buffer;

  gru_sram_256x64 u_frame0 (
    .clk        (clk),
    .reset      (reset),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (write_select[0] | read_select[0]),
    .write      (write_select[0]),
    .address    (write_select[0] ? mem_write_address : read_address),
    .write_data (mem_write_data),
    .read_data  (bank_data[0])
  );

  gru_sram_256x64 u_frame1 (
    .clk        (clk),
    .reset      (reset),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (write_select[1] | read_select[1]),
    .write      (write_select[1]),
    .address    (write_select[1] ? mem_write_address : read_address),
    .write_data (mem_write_data),
    .read_data  (bank_data[1])
  );

  // Align the bank select with the wrapper's read latency
  always_ff @(posedge clk) begin
    if (reset)
      read_valid_delay <= 2'b00;
    else
      read_valid_delay <= {read_valid_delay[0], read_valid};
  end

  always_ff @(posedge clk) begin
    read_buffer_delay <= {read_buffer_delay[0], read_buffer};
  end

  assign read_data = bank_data[read_buffer_delay[1]];
  assign read_data_valid = read_valid_delay[1];

  // Check that loader and sequencer never share a buffer in one cycle
  always @(posedge clk) begin
    if (!reset)
      write_read_apart : assert (!(mem_write_valid && read_valid && (mem_write_buffer == read_buffer)));
  end

endmodule
