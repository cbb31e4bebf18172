// GRU engine shared types

package gru_pkg;

  localparam int ROWS = 8;
  localparam int MAX_COLUMNS = 6;
  localparam int NEURON_BITS = 9;

  // Pass kinds
  localparam logic [2:0] PASS_R = 3'd0;
  localparam logic [2:0] PASS_Z = 3'd1;
  localparam logic [2:0] PASS_RZ = 3'd2;
  localparam logic [2:0] PASS_NX = 3'd3;
  localparam logic [2:0] PASS_NH = 3'd4;

  // Requantizer settings of one gate
  typedef struct packed {
    logic [15:0] scale;
    logic [4:0] shift;
  } gate_setting_t;

  // Pass descriptor, from the column feed to the gate unit
  typedef struct packed {
    logic [2:0] kind;
    logic [NEURON_BITS-1:0] neuron;
    logic [2:0] count;
    logic group_odd;
    gate_setting_t gate_a;
    gate_setting_t gate_b;
    logic [ROWS-1:0] active;
    logic buffer;
    logic last;
    logic [MAX_COLUMNS-1:0][31:0] bias;
  } pass_desc_t;

endpackage
