// AXI4-Lite slave

module gru_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_reset,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  output logic        axi_in_reset,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data,
  input  logic        acknowledge_error,
  input  logic        core_in_reset,
  input  logic        interrupt
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Accepted addresses and data
  logic        write_address_held;
  logic [11:0] write_address;
  logic        write_data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        read_address_held;
  logic [11:0] read_address;

  logic aw_take;
  logic w_take;
  logic ar_take;
  logic handshake_idle;
  logic write_ready;
  logic read_ready;
  logic dispatch_write;
  logic dispatch_read;
  logic write_failed;
  logic read_failed;
  logic answer;
  logic answer_write;
  logic answer_read;
  logic answer_error;
  logic [31:0] answer_data;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;

  // Choose the next access, write first
  assign handshake_idle = ~request & ~acknowledge;
  assign write_ready = write_address_held & write_data_held & ~s_axi_bvalid;
  assign read_ready = read_address_held & ~s_axi_rvalid;
  assign dispatch_write = handshake_idle & write_ready;
  assign dispatch_read = handshake_idle & read_ready & ~write_ready;

  // Answer from the core, or SLVERR at once for an access that met a core reset
  always_comb begin
    answer = 1'b0;
    answer_write = 1'b0;
    answer_error = 1'b1;
    answer_data = 32'd0;
    if (request & core_in_reset) begin
      answer = 1'b1;
      answer_write = request_write;
    end else if (request & acknowledge) begin
      answer = 1'b1;
      answer_write = request_write;
      answer_error = acknowledge_error;
      answer_data = acknowledge_data;
    end else if (dispatch_write & (core_in_reset | write_failed)) begin
      answer = 1'b1;
      answer_write = 1'b1;
    end else if (dispatch_read & (core_in_reset | read_failed)) begin
      answer = 1'b1;
    end
  end

  assign answer_read = answer & ~answer_write;

  // Mark held accesses that a core reset has met
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_failed <= 1'b0;
      read_failed <= 1'b0;
    end else begin
      if (answer & answer_write)
        write_failed <= 1'b0;
      else if (core_in_reset & (write_address_held | write_data_held | aw_take | w_take))
        write_failed <= 1'b1;

      if (answer_read)
        read_failed <= 1'b0;
      else if (core_in_reset & (read_address_held | ar_take))
        read_failed <= 1'b1;
    end
  end

  // Hold each channel until its access is answered
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
    end else begin
      if (aw_take)
        write_address_held <= 1'b1;
      else if (answer & answer_write)
        write_address_held <= 1'b0;

      if (w_take)
        write_data_held <= 1'b1;
      else if (answer & answer_write)
        write_data_held <= 1'b0;

      if (ar_take)
        read_address_held <= 1'b1;
      else if (answer_read)
        read_address_held <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_take)
      write_address <= s_axi_awaddr;
    if (w_take) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
    if (ar_take)
      read_address <= s_axi_araddr;
  end

  // Accept a channel only while its holding register will be empty
  always_ff @(posedge axi_clk) begin
    if (axi_reset | core_in_reset) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= ~(write_address_held | aw_take) | (answer & answer_write);
      s_axi_wready <= ~(write_data_held | w_take) | (answer & answer_write);
      s_axi_arready <= ~(read_address_held | ar_take) | answer_read;
    end
  end

  // Four-phase request to the core
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      request <= 1'b0;
      request_write <= 1'b0;
    end else if (answer) begin
      request <= 1'b0;
    end else if (dispatch_write | dispatch_read) begin
      request <= 1'b1;
      request_write <= dispatch_write;
    end
  end

  assign request_address = request_write ? write_address : read_address;
  assign request_data = write_data;
  assign request_strobe = write_strobe;
  assign axi_in_reset = axi_reset;

  // Responses
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
    end else if (answer & answer_write) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= answer_error ? SLVERR : OKAY;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
    end else if (answer_read) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= answer_error ? SLVERR : OKAY;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (answer_read)
      s_axi_rdata <= answer_data;
  end

  // Interrupt
  always_ff @(posedge axi_clk) begin
    if (axi_reset)
      irq <= 1'b0;
    else
      irq <= interrupt;
  end

endmodule
