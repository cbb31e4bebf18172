// State-out sink and checker

`timescale 1ns / 1ps

module gru_tb_state_sink
  import gru_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] state_out_data,
  input  logic        state_out_valid,
  input  logic        state_out_last,
  output logic        state_out_ready
);

  localparam int STORE_WORDS = 1 << 16;
  localparam int STEPS = 1024;

  logic [63:0] store [STORE_WORDS];
  int store_used;
  int step_first [STEPS];
  int step_words [STEPS];
  string step_name [STEPS];
  int step_count;

  // Controls
  int ready_percent;
  int limit;

  // Progress
  int next_word;
  int steps_done;
  longint last_cycle [STEPS];
  longint words_taken;

  logic held_valid;
  logic [63:0] held_data;
  logic held_last;

  initial begin
    store_used = 0;
    step_count = 0;
    ready_percent = 100;
    limit = 0;
    next_word = 0;
    steps_done = 0;
    words_taken = 0;
    held_valid = 1'b0;
    state_out_ready = 1'b0;
  end

  // Load a case's expected words and return the store offset
  function automatic int add_words(string path, int words);
    logic [63:0] image [int];
    int base;
    if (store_used + words > STORE_WORDS) begin
      fail($sformatf("state store full at %s", path));
      return 0;
    end
    base = store_used;
    if (words > 0) begin
      $readmemh(path, image, 0, words - 1);
      for (int i = 0; i < words; i++)
        store[base + i] = image[i];
    end
    store_used += words;
    return base;
  endfunction

  function automatic int add_step(int first, int words, string name);
    if (step_count == STEPS) begin
      fail("state step list full");
      return 0;
    end
    step_first[step_count] = first;
    step_words[step_count] = words;
    step_name[step_count] = name;
    step_count++;
    return step_count - 1;
  endfunction

  // Drop a partly received step and expect a given one next
  function automatic void restart(int step);
    steps_done = step;
    next_word = 0;
  endfunction

  // Check every word against the model in order
  // The engine takes no transfer in the core reset, and its outputs are free in the
  // first cycles of it, so no word counts while rst_n is low.
  always @(posedge clk) begin
    if (state_out_valid && state_out_ready && rst_n) begin
      int index;
      logic [63:0] expected;
      bit expected_last;

      words_taken++;
      if (steps_done >= limit) begin
        fail($sformatf("unexpected state word %h after %0d expected steps", state_out_data, steps_done));
      end else begin
        index = step_first[steps_done] + next_word;
        expected = store[index];
        expected_last = next_word == step_words[steps_done] - 1;
        if (state_out_data !== expected) begin
          int neuron;
          int half;
          neuron = next_word / 2;
          half = next_word % 2;
          for (int r = 0; r < 4; r++)
            if (state_out_data[16*r +: 16] !== expected[16*r +: 16])
              note($sformatf("  row %0d neuron %0d: got %h expected %h", 4 * half + r, neuron,
                             state_out_data[16*r +: 16], expected[16*r +: 16]));
          fail($sformatf("state word %0d of %s: got %h expected %h", next_word, step_name[steps_done],
                         state_out_data, expected));
        end else if (state_out_last !== expected_last) begin
          fail($sformatf("state_out_last is %b on word %0d of %s (%0d words)", state_out_last, next_word,
                         step_name[steps_done], step_words[steps_done]));
        end else begin
          next_word++;
          if (next_word == step_words[steps_done]) begin
            last_cycle[steps_done] = cycle;
            note($sformatf("state of %s checked, %0d words", step_name[steps_done], next_word));
            next_word = 0;
            steps_done++;
          end
        end
      end
    end

    // Check that a word waiting for ready holds
    if (held_valid && rst_n) begin
      if (!state_out_valid || state_out_data !== held_data || state_out_last !== held_last)
        fail("state-out word changed or was withdrawn before it was taken");
    end
    held_valid <= state_out_valid && !state_out_ready && rst_n;
    held_data <= state_out_data;
    held_last <= state_out_last;

    state_out_ready <= !chance(100 - ready_percent);
  end

endmodule
