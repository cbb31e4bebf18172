// Weight and stall chain

module gru_weight_chain (
  input  logic        clk,
  input  logic [63:0] weight_in_data,
  input  logic        weight_in_valid,
  input  logic        weight_in_first,
  output logic [63:0] weight_out_data,
  output logic        weight_out_valid,
  output logic        weight_out_first,
  input  logic        stall_in,
  output logic        stall_out,
  input  logic        own_stall,
  output logic [63:0] word_data,
  output logic        word_valid,
  output logic        word_first
);

  logic stall_east;

  // West stage, also the word taken by the engine
  always_ff @(posedge clk) begin
    word_data <= weight_in_data;
    word_valid <= weight_in_valid;
    word_first <= weight_in_first;
  end

  // East stage
  always_ff @(posedge clk) begin
    weight_out_data <= word_data;
    weight_out_valid <= word_valid;
    weight_out_first <= word_first;
  end

  // Stall, east to west
  always_ff @(posedge clk) begin
    stall_east <= stall_in;
    stall_out <= stall_east | own_stall;
  end

endmodule
