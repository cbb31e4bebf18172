// Register file

module gru_register_file #(
  parameter int COLUMNS = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  request,
  input  logic                  request_write,
  input  logic [11:0]           request_address,
  input  logic [31:0]           request_data,
  input  logic [3:0]            request_strobe,
  input  logic                  axi_in_reset,
  output logic                  acknowledge,
  output logic [31:0]           acknowledge_data,
  output logic                  acknowledge_error,
  output logic                  core_in_reset,
  output logic                  interrupt,

  output logic [9:0]            size_hidden,
  output logic [8:0]            size_input,
  output logic [9:0]            stall_level,
  output gru_pkg::gate_setting_t gate_r,
  output gru_pkg::gate_setting_t gate_z,
  output gru_pkg::gate_setting_t gate_nx,
  output gru_pkg::gate_setting_t gate_nh,
  output logic [7:0]            queue_valid,
  output logic [7:0][15:0]      queue_length,

  input  logic [7:0]            queue_pop,
  input  logic [7:0]            end_set,
  input  logic                  framing_set,
  input  logic                  queue_empty_set,
  input  logic                  step_end,
  input  logic [9:0]            active_hidden,
  input  logic [8:0]            active_input,
  input  logic                  size_pending,
  input  logic                  step_running,
  input  logic                  framed,
  input  logic [7:0]            last_active,
  input  logic [7:0][15:0]      remaining
);

  // Word addresses
  localparam logic [9:0] ID          = 10'h000;
  localparam logic [9:0] SIZE        = 10'h001;
  localparam logic [9:0] SIZE_ACTIVE = 10'h002;
  localparam logic [9:0] STALL_LEVEL = 10'h003;
  localparam logic [9:0] GATE_R      = 10'h004;
  localparam logic [9:0] GATE_Z      = 10'h005;
  localparam logic [9:0] GATE_NX     = 10'h006;
  localparam logic [9:0] GATE_NH     = 10'h007;
  localparam logic [9:0] IRQ_STATUS  = 10'h008;
  localparam logic [9:0] IRQ_ENABLE  = 10'h009;
  localparam logic [9:0] STATUS      = 10'h00A;
  localparam logic [9:0] STEP_COUNT  = 10'h00B;

  localparam gru_pkg::gate_setting_t GATE_RESET = {16'd1, 5'd0};

  logic [9:0]  irq_status;
  logic [9:0]  irq_enable;
  logic [31:0] step_count;

  logic [9:0]  word;
  logic        queue_word;
  logic        remaining_word;
  logic [2:0]  row;
  logic        access;
  logic        known;
  logic        full_strobe;
  logic        write_enable;
  logic [31:0] read_value;
  logic [31:0] gate_r_word;
  logic [31:0] gate_z_word;
  logic [31:0] gate_nx_word;
  logic [31:0] gate_nh_word;
  gru_pkg::gate_setting_t gate_field;

  // Decode the access
  assign word = request_address[11:2];
  assign queue_word = (word[9:3] == 7'h02);
  assign remaining_word = (word[9:3] == 7'h03);
  assign row = word[2:0];
  assign access = request & ~acknowledge & ~axi_in_reset;
  assign known = (word <= STEP_COUNT) | queue_word | remaining_word;
  assign full_strobe = (request_strobe == 4'b1111);
  assign write_enable = access & request_write & full_strobe;

  // Place scale in [15:0] and shift in [20:16]
  assign gate_r_word = {11'd0, gate_r.shift, gate_r.scale};
  assign gate_z_word = {11'd0, gate_z.shift, gate_z.scale};
  assign gate_nx_word = {11'd0, gate_nx.shift, gate_nx.scale};
  assign gate_nh_word = {11'd0, gate_nh.shift, gate_nh.scale};
  assign gate_field.scale = request_data[15:0];
  assign gate_field.shift = request_data[20:16];

  always_comb begin
    read_value = 32'd0;
    if (queue_word) begin
      read_value = {queue_valid[row], 15'd0, queue_length[row]};
    end else if (remaining_word) begin
      read_value = {16'd0, remaining[row]};
    end else begin
      case (word)
        ID:          read_value = {16'h4752, 8'h00, 8'(COLUMNS)};
        SIZE:        read_value = {7'd0, size_input, 6'd0, size_hidden};
        SIZE_ACTIVE: read_value = {7'd0, active_input, 6'd0, active_hidden};
        STALL_LEVEL: read_value = {22'd0, stall_level};
        GATE_R:      read_value = gate_r_word;
        GATE_Z:      read_value = gate_z_word;
        GATE_NX:     read_value = gate_nx_word;
        GATE_NH:     read_value = gate_nh_word;
        IRQ_STATUS:  read_value = {22'd0, irq_status};
        IRQ_ENABLE:  read_value = {22'd0, irq_enable};
        STATUS:      read_value = {8'd0, queue_valid, last_active, 5'd0, size_pending, framed, step_running};
        STEP_COUNT:  read_value = step_count;
        default:     read_value = 32'd0;
      endcase
    end
  end

  // Answer one access per request
  always_ff @(posedge clk) begin
    if (reset | axi_in_reset)
      acknowledge <= 1'b0;
    else if (access)
      acknowledge <= 1'b1;
    else if (~request)
      acknowledge <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (access) begin
      acknowledge_data <= read_value;
      acknowledge_error <= ~known | (request_write & ~full_strobe);
    end
  end

  always_ff @(posedge clk) begin
    core_in_reset <= reset;
  end

  // Configuration, clocked only at reset and on a register write
  logic config_clk;

  gru_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (reset | write_enable),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      size_hidden <= 10'd128;
      size_input <= 9'd128;
      stall_level <= 10'd64;
      gate_r <= GATE_RESET;
      gate_z <= GATE_RESET;
      gate_nx <= GATE_RESET;
      gate_nh <= GATE_RESET;
      irq_enable <= 10'd0;
    end else if (write_enable) begin
      case (word)
        SIZE: begin
          size_hidden <= request_data[9:0];
          size_input <= request_data[24:16];
        end
        STALL_LEVEL: stall_level <= request_data[9:0];
        GATE_R:      gate_r <= gate_field;
        GATE_Z:      gate_z <= gate_field;
        GATE_NX:     gate_nx <= gate_field;
        GATE_NH:     gate_nh <= gate_field;
        IRQ_ENABLE:  irq_enable <= request_data[9:0];
        default: ;
      endcase
    end
  end

  // Interrupt status, events win over a clear
  logic [9:0] clear_mask;

  assign clear_mask = (write_enable & (word == IRQ_STATUS)) ? request_data[9:0] : 10'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      irq_status <= 10'd0;
      interrupt <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~clear_mask) | {queue_empty_set, framing_set, end_set};
      interrupt <= |(irq_status & irq_enable);
    end
  end

  // Count ended active steps, clocked only at reset and at a step's end
  logic count_clk;

  gru_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (reset | step_end),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset)
      step_count <= 32'd0;
    else if (step_end)
      step_count <= step_count + 32'd1;
  end

  // Utterance queues, a write wins over a pop
  // Clocked only at reset, on a register write and on a pop
  logic queue_clk;

  gru_clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (reset | write_enable | (queue_pop != 8'd0)),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (reset) begin
      queue_valid <= 8'd0;
      queue_length <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (write_enable & queue_word & (row == 3'(s))) begin
          queue_valid[s] <= 1'b1;
          queue_length[s] <= request_data[15:0];
        end else if (queue_pop[s]) begin
          queue_valid[s] <= 1'b0;
        end
      end
    end
  end

endmodule
