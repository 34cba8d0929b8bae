// March C- self-test of all nine memories at once through their test ports.
// The elements run over addresses 0 to 511 on one shared address, data and
// write bus, and the group map takes part only while address bit 8 is low.
// Read data is registered in the cycle after each read and compared one cycle
// later, setting a fail bit per memory. The staging banks also read port 1 in
// each read cycle, and their all-zeros and all-ones bits of the port-1 word are
// registered with it and checked against the background. The cycle after the last read pulses
// clear, so the units forget their memory state, and one more cycle lets the
// last compare land before done.
`default_nettype none

module fold_self_test (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         start,
  input  wire         scan_enable,
  output reg          running,
  output reg          done,
  output reg  [8:0]   fail,
  output reg          clear,

  // Shared test port
  output wire         test_enable,
  output wire         test_write,
  output wire [8:0]   test_address,
  output wire [31:0]  test_write_data,
  output wire         test_group_map_enable,

  // Port 0 read data, memory m at bits 32m+31:32m
  input  wire [287:0] read_data,
  // Port 1 words of the staging banks, bank b at bit b (fail bit 4 + b)
  input  wire [3:0]   port1_zeros,
  input  wire [3:0]   port1_ones
);

  // March elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam [2:0] WRITE_ZERO = 3'd0;
  localparam [2:0] ZERO_TO_ONE = 3'd1;
  localparam [2:0] ONE_TO_ZERO = 3'd2;
  localparam [2:0] DOWN_ZERO_TO_ONE = 3'd3;
  localparam [2:0] DOWN_ONE_TO_ZERO = 3'd4;
  localparam [2:0] READ_ZERO = 3'd5;
  localparam [2:0] FINISH = 3'd6;
  localparam [2:0] LAST_COMPARE = 3'd7;

  reg [2:0] element;
  reg [8:0] address;
  reg       second_access;
  reg       capture;
  reg       capture_group_map;
  reg       capture_ones;
  reg       check;
  reg       check_group_map;
  reg       expect_ones;

  wire read_then_write = element == ZERO_TO_ONE || element == ONE_TO_ZERO || element == DOWN_ZERO_TO_ONE || element == DOWN_ONE_TO_ZERO;
  wire descending = element == DOWN_ZERO_TO_ONE || element == DOWN_ONE_TO_ZERO;
  wire writing = element == WRITE_ZERO || (read_then_write && second_access);
  wire last_address = descending ? address == 9'd0 : address == 9'd511;
  wire address_done = !read_then_write || second_access;

  // Test port
  assign test_enable = running && element != FINISH && element != LAST_COMPARE;
  assign test_write = writing;
  assign test_address = address;
  assign test_write_data = {32{element == ZERO_TO_ONE || element == DOWN_ZERO_TO_ONE}};
  assign test_group_map_enable = test_enable && !address[8];

  wire reading = test_enable && !writing;

  // Sequencer
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      clear <= 1'b0;
      element <= WRITE_ZERO;
      address <= 9'd0;
      second_access <= 1'b0;
    end else begin
      clear <= 1'b0;
      if (!running) begin
        if (start) begin
          running <= 1'b1;
          done <= 1'b0;
          element <= WRITE_ZERO;
          address <= 9'd0;
          second_access <= 1'b0;
        end
      end else if (element == FINISH) begin
        element <= LAST_COMPARE;
      end else if (element == LAST_COMPARE) begin
        running <= 1'b0;
        done <= 1'b1;
      end else if (!address_done) begin
        second_access <= 1'b1;
      end else begin
        second_access <= 1'b0;
        if (last_address) begin
          element <= element + 3'd1;
          address <= (element == ONE_TO_ZERO || element == DOWN_ZERO_TO_ONE) ? 9'd511 : 9'd0;
          clear <= element == READ_ZERO;
        end else if (descending) begin
          address <= address - 9'd1;
        end else begin
          address <= address + 9'd1;
        end
      end
    end
  end

  // Read capture and compare stages
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
      capture_group_map <= 1'b0;
      capture_ones <= 1'b0;
      check <= 1'b0;
      check_group_map <= 1'b0;
      expect_ones <= 1'b0;
    end else begin
      capture <= reading;
      capture_group_map <= !address[8];
      capture_ones <= element == ONE_TO_ZERO || element == DOWN_ONE_TO_ZERO;
      check <= capture;
      check_group_map <= capture_group_map;
      expect_ones <= capture_ones;
    end
  end

  // The read data arrives after the falling edge, so it is registered before the 32-bit compares. The
  // register is loaded only in a self-test, so its clock is gated and it draws no clock power in mission.
  reg [287:0] read_register;
  reg [3:0]   port1_zeros_register;
  reg [3:0]   port1_ones_register;
  wire        read_clock;

  fold_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_enable),
    .gated_clk   (read_clock)
  );

  always @(posedge read_clock) begin
    read_register <= read_data;
    port1_zeros_register <= port1_zeros;
    port1_ones_register <= port1_ones;
  end

  wire [31:0] expected = {32{expect_ones}};
  wire [8:0]  checked = {check_group_map, 8'hFF};
  wire [3:0]  port1_solid = expect_ones ? port1_ones_register : port1_zeros_register;
  wire [8:0]  port1_wrong = {1'b0, ~port1_solid, 4'b0000};
  wire [8:0]  mismatch;

  genvar memory;
  generate
    for (memory = 0; memory < 9; memory = memory + 1) begin : compare
      assign mismatch[memory] = check && checked[memory] && (read_register[32 * memory +: 32] != expected || port1_wrong[memory]);
    end
  endgenerate

  // Fail bits
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 9'd0;
    end else if (start && !running) begin
      fail <= 9'd0;
    end else begin
      fail <= fail | mismatch;
    end
  end

endmodule

`default_nettype wire
