// Register file of the engine in the core clock domain. One access at a
// time arrives from the APB slave as a single-cycle pulse, and the read data
// and error flag are returned combinationally in that cycle. Counters and
// sticky status bits collect the units' event pulses, and writes to the group
// map and the self-test are checked here before they reach their units.
`default_nettype none

module fold_registers (
  input  wire        clk,
  input  wire        rst_n,

  // Access from the APB slave
  input  wire        access_valid,
  input  wire        access_write,
  input  wire [11:0] access_address,
  input  wire [31:0] access_write_data,
  output reg  [31:0] access_read_data,
  output wire        access_error,

  // Engine state
  output reg         fold_enable,
  input  wire        idle,
  input  wire [10:0] heap_count,
  input  wire [5:0]  tags_out,
  input  wire        group_open,
  input  wire [8:0]  gmap_count,

  // Event pulses
  input  wire        bitmap_dropped,
  input  wire        empty_pop,
  input  wire        unknown_tag_unit,
  input  wire        copied_unit,
  input  wire        stale_unit,
  input  wire        failed_unit,
  input  wire        group_closed,

  // Group map push
  output reg         gmap_push_valid,
  output reg  [31:0] gmap_push_data,

  // Self-test
  output wire        self_test_start,
  input  wire        self_test_running,
  input  wire        self_test_done,
  input  wire [8:0]  self_test_fail
);

  // Register offsets
  localparam [3:0] ID_INDEX = 4'd0;
  localparam [3:0] CONTROL_INDEX = 4'd1;
  localparam [3:0] STATUS_INDEX = 4'd2;
  localparam [3:0] HEAP_COUNT_INDEX = 4'd3;
  localparam [3:0] TAGS_OUT_INDEX = 4'd4;
  localparam [3:0] COPIED_INDEX = 4'd5;
  localparam [3:0] STALE_INDEX = 4'd6;
  localparam [3:0] FAILED_INDEX = 4'd7;
  localparam [3:0] UNKNOWN_INDEX = 4'd8;
  localparam [3:0] GROUPS_INDEX = 4'd9;
  localparam [3:0] PUSH_INDEX = 4'd10;
  localparam [3:0] MAP_COUNT_INDEX = 4'd11;
  localparam [3:0] SELF_TEST_INDEX = 4'd12;

  localparam [31:0] ID_VALUE = 32'h464F_4C44;

  reg [31:0] copied_units;
  reg [31:0] stale_units;
  reg [31:0] failed_units;
  reg [31:0] unknown_tag_units;
  reg [31:0] groups_closed;
  reg        self_test_refused;
  reg        bitmap_dropped_seen;
  reg        empty_pop_seen;
  reg        unknown_tag_seen;

  // Decode
  wire [3:0] index = access_address[5:2];
  wire       aligned = access_address[1:0] == 2'b00;
  wire       mapped = aligned && access_address[11:6] == 6'd0 && index <= SELF_TEST_INDEX;
  wire       writable = index == CONTROL_INDEX || index == STATUS_INDEX || index == PUSH_INDEX || index == SELF_TEST_INDEX;
  wire       map_full = gmap_count[8];
  wire       push_refused = index == PUSH_INDEX && (map_full || self_test_running);

  assign access_error = !mapped || (access_write && (!writable || push_refused));

  wire write = access_valid && access_write && !access_error;
  wire write_control = write && index == CONTROL_INDEX;
  wire write_status = write && index == STATUS_INDEX;
  wire write_push = write && index == PUSH_INDEX;
  wire write_self_test = write && index == SELF_TEST_INDEX && access_write_data[0];

  // Self-test start or refusal
  wire startable = idle && !self_test_running;
  assign self_test_start = write_self_test && startable;
  wire refuse = write_self_test && !startable;

  // Control and sticky status
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_enable <= 1'b0;
      self_test_refused <= 1'b0;
      bitmap_dropped_seen <= 1'b0;
      empty_pop_seen <= 1'b0;
      unknown_tag_seen <= 1'b0;
    end else begin
      if (write_control) begin
        fold_enable <= access_write_data[0];
      end
      self_test_refused <= refuse || (self_test_refused && !(write_status && access_write_data[8]));
      empty_pop_seen <= empty_pop || (empty_pop_seen && !(write_status && access_write_data[9]));
      bitmap_dropped_seen <= bitmap_dropped || (bitmap_dropped_seen && !(write_status && access_write_data[10]));
      unknown_tag_seen <= unknown_tag_unit || (unknown_tag_seen && !(write_status && access_write_data[11]));
    end
  end

  // Event counters
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copied_units <= 32'd0;
      stale_units <= 32'd0;
      failed_units <= 32'd0;
      unknown_tag_units <= 32'd0;
      groups_closed <= 32'd0;
    end else begin
      if (copied_unit) begin
        copied_units <= copied_units + 32'd1;
      end
      if (stale_unit) begin
        stale_units <= stale_units + 32'd1;
      end
      if (failed_unit) begin
        failed_units <= failed_units + 32'd1;
      end
      if (unknown_tag_unit) begin
        unknown_tag_units <= unknown_tag_units + 32'd1;
      end
      if (group_closed) begin
        groups_closed <= groups_closed + 32'd1;
      end
    end
  end

  // Group map push
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gmap_push_valid <= 1'b0;
    end else begin
      gmap_push_valid <= write_push;
    end
  end

  always @(posedge clk) begin
    if (write_push) begin
      gmap_push_data <= access_write_data;
    end
  end

  // Read multiplexer
  wire [31:0] status = {20'd0,
                        unknown_tag_seen,
                        bitmap_dropped_seen,
                        empty_pop_seen,
                        self_test_refused,
                        3'd0,
                        group_open,
                        self_test_running,
                        heap_count == 11'd1024,
                        heap_count == 11'd0,
                        idle};

  always @(*) begin
    case (index)
      ID_INDEX: access_read_data = ID_VALUE;
      CONTROL_INDEX: access_read_data = {31'd0, fold_enable};
      STATUS_INDEX: access_read_data = status;
      HEAP_COUNT_INDEX: access_read_data = {21'd0, heap_count};
      TAGS_OUT_INDEX: access_read_data = {26'd0, tags_out};
      COPIED_INDEX: access_read_data = copied_units;
      STALE_INDEX: access_read_data = stale_units;
      FAILED_INDEX: access_read_data = failed_units;
      UNKNOWN_INDEX: access_read_data = unknown_tag_units;
      GROUPS_INDEX: access_read_data = groups_closed;
      MAP_COUNT_INDEX: access_read_data = {23'd0, gmap_count};
      SELF_TEST_INDEX: access_read_data = {14'd0, self_test_running, self_test_done, 7'd0, self_test_fail};
      default: access_read_data = 32'd0;
    endcase
  end

endmodule

`default_nettype wire
