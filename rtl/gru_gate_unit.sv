// Gate unit

module gru_gate_unit #(
  parameter int COLUMNS = 4
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  input  logic                           desc_valid,
  input  gru_pkg::pass_desc_t            desc,

  input  logic [COLUMNS-1:0]             sum_valid,
  input  logic [COLUMNS-1:0][2:0]        sum_row,
  input  logic [COLUMNS-1:0][31:0]       sum,

  input  logic                           hold_valid,
  input  logic                           hold_bank,
  input  logic [2:0]                     hold_lane,
  input  logic [127:0]                   hold_word,

  output logic                           wb_valid,
  output logic [8:0]                     wb_address,
  output logic                           wb_buffer,
  output logic [127:0]                   wb_data,
  output logic                           wb_last,
  output logic                           busy
);

  import gru_pkg::*;

  // Descriptor queue
  logic                 queue_pop;
  logic [1:0]           queue_count;
  logic                 write_pointer;
  logic                 read_pointer;
  pass_desc_t [1:0]     queue_entry;
  pass_desc_t           head;

  // Stores, one 16-bit register per lane and row
  logic [COLUMNS-1:0][ROWS-1:0][15:0]      reset_store;
  logic [COLUMNS-1:0][ROWS-1:0][15:0]      update_store;
  logic [COLUMNS-1:0][ROWS-1:0][15:0]      input_store;
  logic [COLUMNS-1:0][1:0][ROWS-1:0][15:0] hold_store;

  // Lane results
  logic [COLUMNS-1:0]           input_write_valid;
  logic [COLUMNS-1:0][2:0]      input_write_row;
  logic [COLUMNS-1:0][15:0]     input_write_value;
  logic [COLUMNS-1:0]           gate_write_valid;
  logic [COLUMNS-1:0]           gate_write_update;
  logic [COLUMNS-1:0][2:0]      gate_write_target;
  logic [COLUMNS-1:0][2:0]      gate_write_row;
  logic [COLUMNS-1:0][15:0]     gate_write_value;
  logic [COLUMNS-1:0]           write_valid;
  logic [COLUMNS-1:0][8:0]      write_address;
  logic [COLUMNS-1:0]           write_buffer;
  logic [COLUMNS-1:0]           write_last;
  logic [COLUMNS-1:0][127:0]    write_data;
  logic [COLUMNS-1:0]           lane_busy;

  // Queue the descriptors until the last lane has taken its row 0. A pass is
  // at least eight k-steps long and every lane takes it within C + 2 cycles of
  // its push, so the queue holds at most one entry in normal use.
  assign queue_pop = sum_valid[COLUMNS-1] & (sum_row[COLUMNS-1] == 3'd0);
  assign head = queue_entry[read_pointer];

  for (genvar e = 0; e < 2; e++) begin : g_queue
    logic       entry_clk;
    pass_desc_t entry;

    gru_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (desc_valid & (write_pointer == 1'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= desc;
    end

    assign queue_entry[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(desc_valid) - 2'(queue_pop);
      write_pointer <= write_pointer ^ desc_valid;
      read_pointer <= read_pointer ^ queue_pop;
    end
  end

  // Check the queue never overflows or underflows
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(desc_valid & (queue_count == 2'd2) & !queue_pop));
      assert (!(queue_pop & (queue_count == 2'd0)));
    end
  end

  // Lanes
  for (genvar c = 0; c < COLUMNS; c++) begin : g_lane
    gru_gate_lane #(
      .LANE (c)
    ) u_lane (
      .clk               (clk),
      .reset             (reset),
      .scan_en           (scan_en),
      .sum_valid         (sum_valid[c]),
      .sum_row           (sum_row[c]),
      .sum               (sum[c]),
      .desc              (head),
      .reset_column      (reset_store[c]),
      .update_column     (update_store[c]),
      .input_column      (input_store[c]),
      .hold_column       (hold_store[c]),
      .input_write_valid (input_write_valid[c]),
      .input_write_row   (input_write_row[c]),
      .input_write_value (input_write_value[c]),
      .gate_write_valid  (gate_write_valid[c]),
      .gate_write_update (gate_write_update[c]),
      .gate_write_target (gate_write_target[c]),
      .gate_write_row    (gate_write_row[c]),
      .gate_write_value  (gate_write_value[c]),
      .write_valid       (write_valid[c]),
      .write_address     (write_address[c]),
      .write_buffer      (write_buffer[c]),
      .write_last        (write_last[c]),
      .write_data        (write_data[c]),
      .busy              (lane_busy[c])
    );
  end

  // Lane c sees row s of a pass ending at T in cycle T + s + c + 3 and reads
  // or writes the stores a fixed number of cycles later. The nh pass reads r
  // after 5 cycles, nx after 7, the old state after 12 and z after 13. The r,
  // z and nx passes write new values that can be read 13, 13 and 10 cycles
  // after their sums, and z of an rz pass comes from up to 3 lanes further
  // on. The nh pass ends at least 8 cycles after nx and 16 after r, z or rz,
  // so every read sees its own group, and the r or rz pass of the next group
  // ends at least 16 cycles after nh, so no value is overwritten before it
  // is read.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_store
    for (genvar s = 0; s < ROWS; s++) begin : g_row
      logic        reset_clk;
      logic        update_clk;
      logic        input_clk;
      logic        update_enable;
      logic [15:0] update_value;
      logic [15:0] reset_entry;
      logic [15:0] update_entry;
      logic [15:0] input_entry;

      // Select the lane that computes z of this neuron
      always_comb begin
        update_enable = 1'b0;
        update_value = '0;
        for (int lane = c; lane < COLUMNS; lane++) begin
          if (gate_write_valid[lane] & gate_write_update[lane]
              & (gate_write_target[lane] == 3'(c)) & (gate_write_row[lane] == 3'(s))) begin
            update_enable = 1'b1;
            update_value |= gate_write_value[lane];
          end
        end
      end

      gru_clock_gate u_reset_gate (
        .clk       (clk),
        .enable    (gate_write_valid[c] & ~gate_write_update[c] & (gate_write_row[c] == 3'(s))),
        .scan_en   (scan_en),
        .gated_clk (reset_clk)
      );

      gru_clock_gate u_update_gate (
        .clk       (clk),
        .enable    (update_enable),
        .scan_en   (scan_en),
        .gated_clk (update_clk)
      );

      gru_clock_gate u_input_gate (
        .clk       (clk),
        .enable    (input_write_valid[c] & (input_write_row[c] == 3'(s))),
        .scan_en   (scan_en),
        .gated_clk (input_clk)
      );

      always_ff @(posedge reset_clk) begin
        reset_entry <= gate_write_value[c];
      end

      always_ff @(posedge update_clk) begin
        update_entry <= update_value;
      end

      always_ff @(posedge input_clk) begin
        input_entry <= input_write_value[c];
      end

      assign reset_store[c][s] = reset_entry;
      assign update_store[c][s] = update_entry;
      assign input_store[c][s] = input_entry;
    end

    // Old state of the lane, two banks by group parity
    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic         hold_clk;
      logic [127:0] hold_entry;

      gru_clock_gate u_hold_gate (
        .clk       (clk),
        .enable    (hold_valid & (hold_bank == 1'(b)) & (hold_lane == 3'(c))),
        .scan_en   (scan_en),
        .gated_clk (hold_clk)
      );

      always_ff @(posedge hold_clk) begin
        hold_entry <= hold_word;
      end

      assign hold_store[c][b] = hold_entry;
    end
  end

  // Write back. Lanes end their nh rows one cycle apart, so the writes of a
  // pass never meet.
  logic         output_clk;
  logic         any_write;
  logic [8:0]   next_address;
  logic         next_buffer;
  logic         next_last;
  logic [127:0] next_data;

  assign any_write = |write_valid;

  always_comb begin
    next_address = '0;
    next_buffer = 1'b0;
    next_last = 1'b0;
    next_data = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (write_valid[c]) begin
        next_address |= write_address[c];
        next_buffer |= write_buffer[c];
        next_last |= write_last[c];
        next_data |= write_data[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((write_valid & (write_valid - 1'b1)) == '0);
    end
  end

  gru_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (any_write),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    wb_address <= next_address;
    wb_buffer <= next_buffer;
    wb_last <= next_last;
    wb_data <= next_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= any_write;
    end
  end

  assign busy = (queue_count != 2'd0) | (|lane_busy) | wb_valid;

endmodule
