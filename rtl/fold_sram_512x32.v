// 512x32 memory with the self-test port multiplexers
`default_nettype none

module fold_sram_512x32 #(
  parameter PORT1_USED = 1
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        port0_enable,
  input  wire        port0_write,
  input  wire [8:0]  port0_address,
  input  wire [31:0] port0_write_data,
  output wire [31:0] port0_read_data,
  input  wire        port1_enable,
  input  wire [8:0]  port1_address,
  output wire [31:0] port1_read_data,
  input  wire        test_active,
  input  wire        test_enable_port0,
  input  wire        test_write,
  input  wire [8:0]  test_address,
  input  wire [31:0] test_write_data,
  output wire        test_port1_zeros,
  output wire        test_port1_ones,
  input  wire        test_mode
);

  // Self-test multiplexer
  wire        enable = test_active ? test_enable_port0 : port0_enable;
  wire        write = test_active ? test_write : port0_write;
  wire [8:0]  address = test_active ? test_address : port0_address;
  wire [31:0] write_data = test_active ? test_write_data : port0_write_data;

  // Read port 1 under the self-test
  // Each self-test read of port 0 also reads port 1 at the same address in the same cycle, never in a write
  // cycle. March C- reads only solid backgrounds, so the port-1 word is reduced to all-zeros and all-ones
  // bits beside port 1's pins, which face away from port 0's, and only those two bits reach the self-test.
  wire        port1_select;
  wire [8:0]  port1_select_address;

  // Port clocks
  // The memory model charges a full access for every clock edge, selected or not, so each port is
  // clocked only in the cycles that select it and in the cycle after, whose edge latches the port
  // deselected. That keeps a port from waiting selected with its clock stopped. The core reset sets the
  // trailing registers, so a reset that lands after a selecting edge still gives the port its deselecting
  // edges. Self-test and both test modes keep every port clocked.
  wire port0_clock;
  wire port1_clock;
  reg  port0_selected;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port0_selected <= 1'b1;
    end else begin
      port0_selected <= enable;
    end
  end

  // Gate enable observation
  // A port enable branch into the gate's OR that is stuck at 0 drops the first edge of every access in
  // mission mode, while the self-test holds the gate open and scan forces it. A register on each gate
  // enable puts the OR on a scan chain, so capture sees that fault. It loads nothing in the function.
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

  // An unused read port gets no clock, so it adds no sink to the clock tree.
  generate
    if (PORT1_USED) begin : g_port1
      reg  port1_selected;
      wire port1_gate_enable = port1_enable || port1_selected || test_active;
      (* keep *) reg port1_gate_observed;

      assign port1_select = test_active ? test_enable_port0 && !test_write : port1_enable;
      assign port1_select_address = test_active ? test_address : port1_address;
      assign test_port1_zeros = ~|port1_read_data;
      assign test_port1_ones = &port1_read_data;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          port1_selected <= 1'b1;
        end else begin
          port1_selected <= port1_select;
        end
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          port1_gate_observed <= 1'b0;
        end else begin
          port1_gate_observed <= port1_gate_enable;
        end
      end

      fold_clock_gate u_port1_gate (
        .clk         (clk),
        .enable      (port1_gate_enable),
        .test_enable (test_mode),
        .gated_clk   (port1_clock)
      );
    end else begin : g_no_port1
      assign port1_select = 1'b0;
      assign port1_select_address = 9'd0;
      assign test_port1_zeros = 1'b0;
      assign test_port1_ones = 1'b0;
      assign port1_clock = 1'b0;
    end
  endgenerate

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (port0_clock),
    .csb0   (!enable),
    .web0   (!write),
    .wmask0 (4'b1111),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (port0_read_data),
    .clk1   (port1_clock),
    .csb1   (!port1_select),
    .addr1  (port1_select_address),
    .dout1  (port1_read_data)
  );

endmodule

`default_nettype wire
