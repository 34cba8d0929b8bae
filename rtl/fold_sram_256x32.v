// 256x32 memory with the self-test port multiplexer, port 0 only
`default_nettype none

module fold_sram_256x32 (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        port0_enable,
  input  wire        port0_write,
  input  wire [7:0]  port0_address,
  input  wire [31:0] port0_write_data,
  output wire [31:0] port0_read_data,
  input  wire        test_active,
  input  wire        test_enable_port0,
  input  wire        test_write,
  input  wire [7:0]  test_address,
  input  wire [31:0] test_write_data,
  input  wire        test_mode
);

  // Self-test multiplexer
  wire        enable = test_active ? test_enable_port0 : port0_enable;
  wire        write = test_active ? test_write : port0_write;
  wire [7:0]  address = test_active ? test_address : port0_address;
  wire [31:0] write_data = test_active ? test_write_data : port0_write_data;

  // Port clock, open in the cycles that select the port and in the cycle after, whose edge latches it
  // deselected, during the core reset, and in self-test and both test modes
  wire port0_clock;
  reg  port0_selected;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port0_selected <= 1'b1;
    end else begin
      port0_selected <= enable;
    end
  end

  // Gate enable observation, on a scan chain for the stuck port enable branch into the OR
  wire port0_gate_enable = port0_enable || port0_selected || test_active;
  (* keep *) reg port0_gate_observed;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port0_gate_observed <= 1'b0;
    end else begin
      port0_gate_observed <= port0_gate_enable;
    end
  end

  fold_clock_gate u_port0_gate (
    .clk         (clk),
    .enable      (port0_gate_enable),
    .test_enable (test_mode),
    .gated_clk   (port0_clock)
  );

  // Read port 1 is unused and held deselected
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (port0_clock),
    .csb0   (!enable),
    .web0   (!write),
    .wmask0 (4'b1111),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (port0_read_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

endmodule

`default_nettype wire
