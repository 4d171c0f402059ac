// One frame buffer with its SRAM input registers and the read capture flops at its pins
module car_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        access,
  input  logic        write,
  input  logic        filling,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic [7:0]  byte_enable,
  output logic [63:0] read_word
);

  // Input registers
  logic        enable_held;
  logic        write_held;
  logic [7:0]  address_held;
  logic [63:0] data_held;
  logic [7:0]  byte_enable_held;
  logic        data_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_held <= 1'b0;
      write_held <= 1'b0;
    end else begin
      enable_held <= access;
      write_held <= write;
    end
  end

  always_ff @(posedge clk) begin
    address_held <= address;
  end

  hb_clock_gate u_data_gate (
    .clk(clk),
    .enable(filling),
    .scan_en(scan_en),
    .gated_clk(data_clock)
  );

  always_ff @(posedge data_clock) begin
    data_held <= write_data;
    byte_enable_held <= byte_enable;
  end

  // Macro
  logic [63:0] sram_read_data;

  hb_sram_1p_256x64 u_sram (
    .clk(clk),
    .enable(enable_held),
    .write(write_held),
    .address(address_held),
    .write_data(data_held),
    .byte_enable(byte_enable_held),
    .read_data(sram_read_data)
  );

  // Read capture
  // The output is registered every cycle with nothing in front of the flops, because the macro's
  // clock-to-output leaves no room for a load enable. The macro holds its output until its next read.
  always_ff @(posedge clk) begin
    read_word <= sram_read_data;
  end

endmodule
