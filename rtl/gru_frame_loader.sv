// Frame loader

module gru_frame_loader (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [63:0] frame_in_data,
  input  logic        frame_in_valid,
  output logic        frame_in_ready,

  input  logic [8:0]  input_size,
  input  logic        size_pending,

  output logic        frame_available,
  output logic        frame_buffer,
  output logic [7:0]  frame_active,
  output logic [7:0]  frame_start,
  input  logic        frame_take,
  output logic        taken_complete,
  input  logic        frame_release,
  output logic        loader_empty,

  output logic        mem_write_valid,
  output logic        mem_write_buffer,
  output logic [7:0]  mem_write_address,
  output logic [63:0] mem_write_data
);

  // Frame parser
  logic       expect_header;
  logic [7:0] frame_rows;
  logic [7:0] rows_left;
  logic [4:0] fill_block;
  logic       fill_buffer;
  logic       fill_transposed;
  logic [2:0] fill_slot;

  // Transpose array, byte (a, b) at bits 64a + 8b
  logic [511:0] cells;

  // Drain of a finished block
  logic       drain_valid;
  logic [2:0] drain_index;
  logic       drain_transposed;
  logic [4:0] drain_block;
  logic       drain_buffer;
  logic [7:0] drain_rows;
  logic       drain_last;

  // Finished block waiting for the drain
  logic       pending_valid;
  logic       pending_transposed;
  logic [4:0] pending_block;
  logic       pending_buffer;
  logic [7:0] pending_rows;
  logic       pending_last;

  logic       mem_write_last;

  // Buffer bookkeeping
  logic [1:0] held_count;
  logic [1:0] untaken_count;
  logic       allocate_pointer;
  logic       take_pointer;
  logic       taken_buffer;
  logic [1:0][7:0] header_active;
  logic [1:0][7:0] header_start;
  logic [1:0] complete;

  // Port handshake
  logic       accept;
  logic       header_accept;
  logic       data_accept;
  logic [7:0] rows_after;
  logic       block_done;
  logic       frame_done;
  logic       drain_free;

  assign accept = frame_in_valid & frame_in_ready;
  assign header_accept = accept & expect_header;
  assign data_accept = accept & ~expect_header;

  // Pick the lowest row still missing from the block
  always_comb begin
    fill_slot = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (rows_left[s])
        fill_slot = 3'(s);
    end
  end

  assign rows_after = rows_left & (rows_left - 8'd1);
  assign block_done = data_accept & (rows_after == 8'd0);
  assign frame_done = block_done & ({1'b0, fill_block} == input_size[8:3] - 6'd1);
  assign drain_free = ~drain_valid | (drain_index == 3'd7);

  // Track the word sequence of a frame
  always_ff @(posedge clk) begin
    if (reset) begin
      expect_header <= 1'b1;
      frame_rows <= 8'd0;
      rows_left <= 8'd0;
      fill_block <= 5'd0;
      fill_buffer <= 1'b0;
      fill_transposed <= 1'b0;
    end else if (header_accept) begin
      expect_header <= (frame_in_data[7:0] == 8'd0);
      frame_rows <= frame_in_data[7:0];
      rows_left <= frame_in_data[7:0];
      fill_block <= 5'd0;
      fill_buffer <= allocate_pointer;
    end else if (block_done) begin
      expect_header <= frame_done;
      rows_left <= frame_rows;
      fill_block <= fill_block + 5'd1;
      fill_transposed <= ~fill_transposed;
    end else if (data_accept) begin
      rows_left <= rows_after;
    end
  end

  // Write a row word into the array
  // Blocks alternate between row and column orientation, so a word of the
  // next block lands exactly on the bytes the drain has already read.
  // The array is clocked only when a data word arrives: on the workload that is
  // under 1% of cycles, and its 512 registers would otherwise take every clock edge.
  logic cells_clk;

  gru_clock_gate u_cells_gate (
    .clk       (clk),
    .enable    (data_accept),
    .scan_en   (scan_en),
    .gated_clk (cells_clk)
  );

  always_ff @(posedge cells_clk) begin
    for (int a = 0; a < 8; a++) begin
      for (int b = 0; b < 8; b++) begin
        if (data_accept & ~fill_transposed & (fill_slot == 3'(a)))
          cells[64*a + 8*b +: 8] <= frame_in_data[8*b +: 8];
        else if (data_accept & fill_transposed & (fill_slot == 3'(b)))
          cells[64*a + 8*b +: 8] <= frame_in_data[8*a +: 8];
      end
    end
  end

  // Hand finished blocks to the drain
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_valid <= 1'b0;
      drain_index <= 3'd0;
      pending_valid <= 1'b0;
    end else begin
      if (drain_valid)
        drain_index <= drain_index + 3'd1;

      if (drain_free & pending_valid) begin
        drain_valid <= 1'b1;
        drain_index <= 3'd0;
        pending_valid <= 1'b0;
      end else if (drain_free & block_done) begin
        drain_valid <= 1'b1;
        drain_index <= 3'd0;
      end else if (drain_free) begin
        drain_valid <= 1'b0;
      end

      if (~drain_free & block_done)
        pending_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_free & pending_valid) begin
      drain_transposed <= pending_transposed;
      drain_block <= pending_block;
      drain_buffer <= pending_buffer;
      drain_rows <= pending_rows;
      drain_last <= pending_last;
    end else if (drain_free & block_done) begin
      drain_transposed <= fill_transposed;
      drain_block <= fill_block;
      drain_buffer <= fill_buffer;
      drain_rows <= frame_rows;
      drain_last <= frame_done;
    end
  end

  always_ff @(posedge clk) begin
    if (~drain_free & block_done) begin
      pending_transposed <= fill_transposed;
      pending_block <= fill_block;
      pending_buffer <= fill_buffer;
      pending_rows <= frame_rows;
      pending_last <= frame_done;
    end
  end

  // Read one element column, zero for inactive rows
  always_ff @(posedge clk) begin
    if (reset) begin
      mem_write_valid <= 1'b0;
      mem_write_last <= 1'b0;
    end else begin
      mem_write_valid <= drain_valid;
      mem_write_last <= drain_valid & drain_last & (drain_index == 3'd7);
    end
  end

  // The memory write word is clocked only while the drain runs, and holds otherwise
  logic write_clk;

  gru_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (drain_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    mem_write_buffer <= drain_buffer;
    mem_write_address <= {drain_block, drain_index};
    for (int s = 0; s < 8; s++) begin
      if (~drain_rows[s])
        mem_write_data[8*s +: 8] <= 8'd0;
      else if (drain_transposed)
        mem_write_data[8*s +: 8] <= cells[64*drain_index + 8*s +: 8];
      else
        mem_write_data[8*s +: 8] <= cells[64*s + 8*drain_index +: 8];
    end
  end

  // Allocate, take and release buffers in turn
  always_ff @(posedge clk) begin
    if (reset) begin
      held_count <= 2'd0;
      untaken_count <= 2'd0;
      allocate_pointer <= 1'b0;
      take_pointer <= 1'b0;
      taken_buffer <= 1'b0;
      complete <= 2'b00;
    end else begin
      held_count <= held_count + 2'(header_accept) - 2'(frame_release);
      untaken_count <= untaken_count + 2'(header_accept) - 2'(frame_take);

      if (header_accept) begin
        allocate_pointer <= ~allocate_pointer;
        complete[allocate_pointer] <= (frame_in_data[7:0] == 8'd0);
      end

      if (frame_take) begin
        take_pointer <= ~take_pointer;
        taken_buffer <= take_pointer;
      end

      if (mem_write_valid & mem_write_last)
        complete[mem_write_buffer] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (header_accept) begin
      header_active[allocate_pointer] <= frame_in_data[7:0];
      header_start[allocate_pointer] <= frame_in_data[15:8] & frame_in_data[7:0];
    end
  end

  assign frame_available = (untaken_count != 2'd0);
  assign frame_buffer = take_pointer;
  assign frame_active = header_active[take_pointer];
  assign frame_start = header_start[take_pointer];
  assign taken_complete = complete[taken_buffer];
  assign loader_empty = (held_count == 2'd0);

  // Ready for the next cycle
  // Ready stays low for one cycle after a header, because the first data row
  // is only known once ACTIVE is registered.
  logic       expect_header_next;
  logic [7:0] rows_left_next;
  logic [2:0] fill_slot_next;
  logic       pending_valid_next;
  logic       drain_valid_next;
  logic [2:0] drain_index_next;
  logic [1:0] held_count_next;
  logic       header_room;
  logic       data_room;

  always_comb begin
    expect_header_next = expect_header;
    rows_left_next = rows_left;
    if (block_done) begin
      expect_header_next = frame_done;
      rows_left_next = frame_rows;
    end else if (data_accept) begin
      rows_left_next = rows_after;
    end

    fill_slot_next = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (rows_left_next[s])
        fill_slot_next = 3'(s);
    end

    pending_valid_next = pending_valid;
    drain_valid_next = drain_valid;
    drain_index_next = drain_index + 3'(drain_valid);
    if (drain_free & (pending_valid | block_done)) begin
      drain_valid_next = 1'b1;
      drain_index_next = 3'd0;
      pending_valid_next = 1'b0;
    end else if (drain_free) begin
      drain_valid_next = 1'b0;
    end else if (block_done) begin
      pending_valid_next = 1'b1;
    end

    held_count_next = held_count + 2'(header_accept) - 2'(frame_release);
  end

  assign header_room = (held_count_next != 2'd2) & ~size_pending;
  assign data_room = ~pending_valid_next & (~drain_valid_next | (fill_slot_next <= drain_index_next));

  always_ff @(posedge clk) begin
    if (reset)
      frame_in_ready <= 1'b0;
    else if (header_accept)
      frame_in_ready <= 1'b0;
    else if (expect_header_next)
      frame_in_ready <= header_room;
    else
      frame_in_ready <= data_room;
  end

  // Check the sequencer protocol
  always @(posedge clk) begin
    if (!reset) begin
      take_needs_frame : assert (!(frame_take && !frame_available));
      release_needs_taken : assert (!(frame_release && (held_count <= untaken_count)));
      block_waits_for_drain : assert (!(block_done && pending_valid));
    end
  end

endmodule
