// State memory

module gru_state_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [8:0]   write_address,
  input  logic         write_buffer,
  input  logic [127:0] write_data,

  input  logic         feed_read_valid,
  input  logic         feed_read_buffer,
  input  logic [8:0]   feed_read_address,
  output logic         feed_read_data_valid,
  output logic [127:0] feed_read_data,

  input  logic         out_read_request,
  input  logic         out_read_buffer,
  input  logic [8:0]   out_read_address,
  output logic         out_read_grant,
  output logic         out_read_data_valid,
  output logic [127:0] out_read_data
);

  logic         write_pending;
  logic [1:0]   write_memory;
  logic [7:0]   write_word;
  logic [127:0] write_word_data;

  logic [1:0]   feed_memory;
  logic [1:0]   out_memory;

  logic [3:0]   memory_enable;
  logic [3:0]   memory_write;
  logic [3:0][7:0]   memory_address;
  logic [3:0][127:0] memory_data;

  logic [1:0]   feed_valid_delay;
  logic [1:0]   out_valid_delay;
  logic [1:0][1:0] feed_memory_delay;
  logic [1:0][1:0] out_memory_delay;

  // Register the write, because the gate unit sits far from the macros
  always_ff @(posedge clk) begin
    if (reset)
      write_pending <= 1'b0;
    else
      write_pending <= write_valid;
  end

  // Clocked only on a write: 128 state words a step, 0.5% of the workload's cycles
  logic write_clk;

  gru_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_memory <= {write_buffer, write_address[8]};
    write_word <= write_address[7:0];
    write_word_data <= write_data;
  end

  // Grant state-out only on a memory that neither the feed nor the write uses
  assign feed_memory = {feed_read_buffer, feed_read_address[8]};
  assign out_memory = {out_read_buffer, out_read_address[8]};

  assign out_read_grant = out_read_request
                          & ~(feed_read_valid & (feed_memory == out_memory))
                          & ~(write_pending & (write_memory == out_memory));

  // Select the access of each memory
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      memory_enable[m] = 1'b0;
      memory_write[m] = 1'b0;
      memory_address[m] = out_read_address[7:0];
      if (write_pending && write_memory == m[1:0]) begin
        memory_enable[m] = 1'b1;
        memory_write[m] = 1'b1;
        memory_address[m] = write_word;
      end else if (feed_read_valid && feed_memory == m[1:0]) begin
        memory_enable[m] = 1'b1;
        memory_address[m] = feed_read_address[7:0];
      end else if (out_read_grant && out_memory == m[1:0]) begin
        memory_enable[m] = 1'b1;
      end
    end
  end

  // Memories, two per buffer
  gru_sram_256x128 u_state0 (
    .clk        (clk),
    .reset      (reset),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (memory_enable[0]),
    .write      (memory_write[0]),
    .address    (memory_address[0]),
    .write_data (write_word_data),
    .read_data  (memory_data[0])
  );

  gru_sram_256x128 u_state1 (
    .clk        (clk),
    .reset      (reset),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (memory_enable[1]),
    .write      (memory_write[1]),
    .address    (memory_address[1]),
    .write_data (write_word_data),
    .read_data  (memory_data[1])
  );

  gru_sram_256x128 u_state2 (
    .clk        (clk),
    .reset      (reset),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (memory_enable[2]),
    .write      (memory_write[2]),
    .address    (memory_address[2]),
    .write_data (write_word_data),
    .read_data  (memory_data[2])
  );

  gru_sram_256x128 u_state3 (
    .clk        (clk),
    .reset      (reset),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (memory_enable[3]),
    .write      (memory_write[3]),
    .address    (memory_address[3]),
    .write_data (write_word_data),
    .read_data  (memory_data[3])
  );

  // Track the reads to their data, two cycles on
  always_ff @(posedge clk) begin
    if (reset) begin
      feed_valid_delay <= '0;
      out_valid_delay <= '0;
    end else begin
      feed_valid_delay <= {feed_valid_delay[0], feed_read_valid};
      out_valid_delay <= {out_valid_delay[0], out_read_grant};
    end
  end

  always_ff @(posedge clk) begin
    feed_memory_delay[0] <= feed_memory;
    feed_memory_delay[1] <= feed_memory_delay[0];
    out_memory_delay[0] <= out_memory;
    out_memory_delay[1] <= out_memory_delay[0];
  end

  assign feed_read_data_valid = feed_valid_delay[1];
  assign feed_read_data = memory_data[feed_memory_delay[1]];
  assign out_read_data_valid = out_valid_delay[1];
  assign out_read_data = memory_data[out_memory_delay[1]];

  // Invariants
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(write_pending && feed_read_valid && write_memory == feed_memory));
    end
  end

endmodule
