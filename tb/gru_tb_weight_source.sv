// Weight stream source

`timescale 1ns / 1ps

module gru_tb_weight_source
  import gru_tb_pkg::*;
(
  input  logic        clk,
  input  logic        stall_out,
  output logic [63:0] weight_in_data,
  output logic        weight_in_valid,
  output logic        weight_in_first
);

  localparam int STORE_WORDS = 1 << 19;
  localparam int LAYERS = 16;
  localparam int TURNAROUND = 3;

  logic [63:0] store [STORE_WORDS];
  int store_used;
  int layer_base [LAYERS];
  int layer_words [LAYERS];
  int layer_count;

  // Controls
  bit enabled;
  bit pause_at_marker;
  int layer;
  int gap_percent;
  int misplace_after;
  int misplace_rate;
  bit drop_marker;
  bit restart_next;

  // Progress
  bit paused;
  int position;
  longint markers_sent;
  longint words_sent;
  longint misplaced;
  longint stall_cycles;
  int stall_run;
  int longest_stall_run;

  logic [TURNAROUND-1:0] stall_seen;

  initial begin
    store_used = 0;
    layer_count = 0;
    enabled = 1'b0;
    pause_at_marker = 1'b0;
    paused = 1'b1;
    layer = 0;
    gap_percent = 0;
    misplace_after = -1;
    misplace_rate = 0;
    drop_marker = 1'b0;
    restart_next = 1'b0;
    position = 0;
    markers_sent = 0;
    words_sent = 0;
    misplaced = 0;
    stall_cycles = 0;
    stall_run = 0;
    longest_stall_run = 0;
    stall_seen = '0;
    weight_in_data = '0;
    weight_in_valid = 1'b0;
    weight_in_first = 1'b0;
  end

  // Load one step image and return its layer index
  function automatic int add_layer(string path, int offset, int words);
    logic [63:0] image [int];
    int index;
    if (layer_count == LAYERS || store_used + words > STORE_WORDS) begin
      fail($sformatf("weight store full at %s", path));
      return 0;
    end
    $readmemh(path, image, 0, offset + words - 1);
    for (int i = 0; i < words; i++)
      store[store_used + i] = image[offset + i];
    index = layer_count;
    layer_base[index] = store_used;
    layer_words[index] = words;
    store_used += words;
    layer_count++;
    return index;
  endfunction

  // Start or restart on a layer, marker first
  function automatic void start(int index);
    layer = index;
    position = 0;
    restart_next = 1'b0;
    pause_at_marker = 1'b0;
    paused = 1'b0;
    enabled = 1'b1;
  endfunction

  function automatic void reset_statistics();
    stall_cycles = 0;
    stall_run = 0;
    longest_stall_run = 0;
  endfunction

  // Send one word a cycle while the delayed stall is low
  always @(posedge clk) begin
    bit send;

    stall_seen <= {stall_seen[TURNAROUND-2:0], stall_out};
    if (stall_out) begin
      stall_cycles++;
      stall_run++;
      if (stall_run > longest_stall_run)
        longest_stall_run = stall_run;
    end else begin
      stall_run = 0;
    end

    // Never pause at a misplaced marker, because the engine would wait in the middle of its step
    send = enabled && !stall_seen[TURNAROUND-1] && !chance(gap_percent);
    if (send && position == 0 && pause_at_marker && !restart_next) begin
      send = 1'b0;
      enabled = 1'b0;
      paused = 1'b1;
      pause_at_marker = 1'b0;
    end

    if (send) begin
      if (position == 0)
        markers_sent++;
      weight_in_data <= store[layer_base[layer] + position];
      weight_in_valid <= 1'b1;
      weight_in_first <= position == 0 && !drop_marker;
      if (position == 0) begin
        drop_marker = 1'b0;
        restart_next = 1'b0;
      end
      words_sent++;
      position++;
      if (position == layer_words[layer]) begin
        position = 0;
      end else if (position == misplace_after) begin
        position = 0;
        misplace_after = -1;
        restart_next = 1'b1;
      end else if (misplace_rate > 0 && $urandom_range(9999) < misplace_rate) begin
        position = 0;
        misplaced++;
        restart_next = 1'b1;
      end
    end else begin
      // Drive noise between words, because the chain passes every bit on
      weight_in_data <= {$urandom, $urandom};
      weight_in_valid <= 1'b0;
      weight_in_first <= 1'($urandom_range(1));
    end
  end

endmodule
