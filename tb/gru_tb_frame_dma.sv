// Frame DMA model

`timescale 1ns / 1ps

module gru_tb_frame_dma
  import gru_tb_pkg::*;
(
  input  logic        clk,
  input  logic        frame_in_ready,
  output logic [63:0] frame_in_data,
  output logic        frame_in_valid
);

  localparam int STORE_WORDS = 1 << 16;
  localparam int FRAMES = 1024;

  logic [63:0] store [STORE_WORDS];
  int store_used;
  int frame_first [FRAMES];
  int frame_length [FRAMES];
  int frame_count;

  // Controls
  int order [FRAMES];
  int ordered;
  int gap_percent;

  // Progress
  int current;
  int offset;
  int headers_taken;
  longint words_taken;
  bit restart_pending;
  int restart_frame;

  initial begin
    store_used = 0;
    frame_count = 0;
    ordered = 0;
    gap_percent = 0;
    current = 0;
    offset = 0;
    headers_taken = 0;
    words_taken = 0;
    restart_pending = 1'b0;
    restart_frame = 0;
    frame_in_data = '0;
    frame_in_valid = 1'b0;
  end

  // Load a case's frame words and return the store offset
  function automatic int add_words(string path, int words);
    logic [63:0] image [int];
    int base;
    if (store_used + words > STORE_WORDS) begin
      fail($sformatf("frame store full at %s", path));
      return 0;
    end
    $readmemh(path, image, 0, words - 1);
    base = store_used;
    for (int i = 0; i < words; i++)
      store[base + i] = image[i];
    store_used += words;
    return base;
  endfunction

  function automatic int add_frame(int first, int length);
    if (frame_count == FRAMES) begin
      fail("frame list full");
      return 0;
    end
    frame_first[frame_count] = first;
    frame_length[frame_count] = length;
    frame_count++;
    return frame_count - 1;
  endfunction

  // Append a header-only frame with no active row
  function automatic int add_idle_frame(logic [63:0] header);
    store[store_used] = header;
    store_used++;
    return add_frame(store_used - 1, 1);
  endfunction

  // Queue a frame for sending
  function automatic void send(int frame);
    if (ordered == FRAMES) begin
      fail("frame order list full");
      return;
    end
    order[ordered] = frame;
    ordered++;
  endfunction

  // Drop the frame in flight and every queued frame at the next edge
  function automatic void drop();
    restart_frame = ordered;
    restart_pending = 1'b1;
  endfunction

  function automatic bit idle();
    return current >= ordered && !frame_in_valid;
  endfunction

  // Offer words in order and hold each until it is taken
  always @(posedge clk) begin
    bit taken;
    taken = frame_in_valid && frame_in_ready;
    if (restart_pending) begin
      if (taken)
        fail("frame word taken while the core reset was applied");
      current = restart_frame;
      offset = 0;
      restart_pending = 1'b0;
      taken = 1'b1;
    end else if (taken) begin
      if (offset == 0)
        headers_taken++;
      words_taken++;
      offset++;
      if (offset == frame_length[order[current]]) begin
        offset = 0;
        current++;
      end
    end

    if (frame_in_valid && !taken) begin
      frame_in_valid <= 1'b1;
    end else if (current < ordered && !chance(gap_percent)) begin
      frame_in_valid <= 1'b1;
      frame_in_data <= store[frame_first[order[current]] + offset];
    end else begin
      frame_in_valid <= 1'b0;
      frame_in_data <= {$urandom, $urandom};
    end
  end

endmodule
