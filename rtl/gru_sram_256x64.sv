// Frame and weight memory wrapper

module gru_sram_256x64 (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic         macro_enable;
  logic [63:0] macro_data;
  logic         read_pending;

  assign macro_enable = enable & ~test_mode;

  fakeram_256x64 u_ram (
    .clk     (clk),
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

  always_ff @(posedge clk) begin
    if (read_pending)
      read_data <= macro_data;
  end

endmodule
