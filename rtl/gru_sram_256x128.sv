// State memory wrapper

module gru_sram_256x128 (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic         macro_enable;
  logic [127:0] macro_data;
  logic         read_pending;
  logic         macro_clk;
  logic         read_clk;

  assign macro_enable = enable & ~test_mode;

  // Clock the macro only in cycles with an access. Its clock pin costs 1.345 pJ on each
  // edge, so a free-running clock would cost 3.0 mW a macro whatever the access rate.
  gru_clock_gate u_macro_gate (
    .clk       (clk),
    .enable    (macro_enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram_256x128 u_ram (
    .clk     (macro_clk),
    .ce_in   (macro_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // Capture read data the cycle after a read, because the macro drives X while idle
  always_ff @(posedge clk) begin
    if (reset)
      read_pending <= 1'b0;
    else
      read_pending <= macro_enable & ~write;
  end

  gru_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

endmodule
