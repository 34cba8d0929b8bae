// Return assembler
// Decoder beats are registered, written to the staging slot that is filling and folded into a running
// CRC-32. The tag is looked up in the issuer when the first beat of a unit is accepted, and the slot keeps
// the unit's old location with its unknown, stale and failed marks. After the 256th beat the slot is full
// and waits for the destination, which takes the two slots in turn and releases them when it is done.
// After a core reset the decoder can still be part way through a unit, so beats numbered other than 0
// are accepted and dropped where a unit's first beat is due, until the first beat numbered 0 or the
// first unit read taken after the reset, whichever comes first. That read also ends a unit begun before
// it: the slot that is filling is emptied, the fill position and the running CRC start again, and a beat
// accepted in its cycle is dropped. From then on units are framed.
`default_nettype none

module fold_return_assembler (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_enable,
  input  wire         hold,
  input  wire         read_taken,
  input  wire         ret_valid,
  output reg          ret_ready,
  input  wire [127:0] ret_data,
  input  wire [63:0]  ret_hdr,
  output wire         lookup_valid,
  output wire [5:0]   lookup_tag,
  input  wire         lookup_in_use,
  input  wire         lookup_stale,
  input  wire [26:0]  lookup_location,
  input  wire         inv_valid,
  input  wire [26:0]  inv_location,
  output wire         stage_write_enable,
  output wire [8:0]   stage_write_address,
  output wire [127:0] stage_write_data,
  output wire [1:0]   slot_full,
  output wire [1:0]   slot_stale,
  output wire [1:0]   slot_failed,
  output wire [1:0]   slot_unknown,
  output wire [26:0]  slot0_location,
  output wire [26:0]  slot1_location,
  input  wire [1:0]   slot_start,
  input  wire [1:0]   slot_release,
  output wire         unknown_tag_unit,
  output wire         return_busy
);

  localparam SLOT_EMPTY   = 2'd0;
  localparam SLOT_FILLING = 2'd1;
  localparam SLOT_FULL    = 2'd2;
  localparam SLOT_STARTED = 2'd3;

  wire accept = ret_valid && ret_ready;

  // fill position
  reg       fill_slot;
  reg [7:0] fill_beat;
  reg       framed;

  reg       read_seen;

  wire restart = read_taken && !read_seen;
  wire stray = accept && fill_beat == 8'd0 && !framed && ret_hdr[14:7] != 8'd0;
  wire taken = accept && !stray && !restart;
  wire first_beat = taken && fill_beat == 8'd0;
  wire final_beat = taken && fill_beat == 8'd255;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_slot <= 1'b0;
      fill_beat <= 8'd0;
    end else if (restart) begin
      fill_beat <= 8'd0;
    end else if (taken) begin
      fill_beat <= fill_beat + 8'd1;
      if (final_beat)
        fill_slot <= !fill_slot;
    end
  end

  // Firmware starts a fold only after the controller has flushed the engine's reads, so no remains of
  // a cut unit are due after the first unit read that the controller takes, and no return of that read
  // comes in its cycle.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framed <= 1'b0;
      read_seen <= 1'b0;
    end else begin
      if (taken || read_taken)
        framed <= 1'b1;
      if (read_taken)
        read_seen <= 1'b1;
    end
  end

  // tag lookup
  assign lookup_valid = first_beat;
  assign lookup_tag = ret_hdr[5:0];

  // beat register
  wire beat_clock;

  reg         beat_valid;
  reg [127:0] beat_data;
  reg [7:0]   beat_number;
  reg         beat_fail;
  reg [31:0]  beat_crc;
  reg [7:0]   beat_index;
  reg         beat_final;
  reg         beat_slot;

  fold_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (beat_clock)
  );

  always @(posedge beat_clock) begin
    beat_data <= ret_data;
    beat_number <= ret_hdr[14:7];
    beat_fail <= ret_hdr[6];
    beat_crc <= ret_hdr[63:32];
    beat_index <= fill_beat;
    beat_final <= fill_beat == 8'd255;
    beat_slot <= fill_slot;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= taken;
  end

  // staging write
  assign stage_write_enable = beat_valid;
  assign stage_write_address = {beat_slot, beat_index};
  assign stage_write_data = beat_data;

  // running CRC
  // The state returns to all ones after each unit's last beat, so no start mux sits in front of the
  // XOR trees on the path to the CRC compare.
  reg  [31:0] crc_state;
  wire [31:0] crc_next;

  fold_crc32_step u_crc_step (
    .state      (crc_state),
    .data       (beat_data),
    .next_state (crc_next)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      crc_state <= 32'hFFFFFFFF;
    else if (restart)
      crc_state <= 32'hFFFFFFFF;
    else if (beat_valid)
      crc_state <= beat_final ? 32'hFFFFFFFF : crc_next;
  end

  // unit checks
  wire beat_error = beat_valid && (beat_fail || beat_number != beat_index);
  wire unit_end = beat_valid && beat_final;
  wire crc_error = unit_end && ~crc_next != beat_crc;

  // slots
  wire [1:0]  fill_start;
  wire [1:0]  inv_hit;
  wire [1:0]  next_free;
  wire [1:0]  occupied;
  wire [1:0]  stale_mark;
  wire [53:0] location_pair;

  genvar slot;
  generate
    for (slot = 0; slot < 2; slot = slot + 1) begin : g_slot
      localparam [0:0] INDEX = slot;

      reg [1:0]  state;
      reg [26:0] location;
      reg        stale;
      reg        failed;
      reg        unknown;

      wire waiting = state == SLOT_FILLING || state == SLOT_FULL;
      wire fill_end = unit_end && beat_slot == INDEX;

      assign fill_start[slot] = first_beat && fill_slot == INDEX;
      assign inv_hit[slot] = inv_valid && waiting && inv_location == location;
      assign next_free[slot] = slot_release[slot] || (state == SLOT_EMPTY && !fill_start[slot]);

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          state <= SLOT_EMPTY;
        else if (slot_release[slot])
          state <= SLOT_EMPTY;
        else if (fill_start[slot])
          state <= SLOT_FILLING;
        else if (fill_end)
          state <= SLOT_FULL;
        else if (restart && state == SLOT_FILLING)
          state <= SLOT_EMPTY;
        else if (slot_start[slot] && state == SLOT_FULL)
          state <= SLOT_STARTED;
      end

      always @(posedge clk) begin
        if (fill_start[slot])
          location <= lookup_location;
      end

      // The issuer already folds an invalidation of this cycle into lookup_stale, so the slot
      // starts with it and matches later ones against its own location.
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stale <= 1'b0;
          failed <= 1'b0;
          unknown <= 1'b0;
        end else if (fill_start[slot]) begin
          stale <= lookup_stale;
          failed <= 1'b0;
          unknown <= !lookup_in_use;
        end else begin
          if (inv_hit[slot])
            stale <= 1'b1;
          if (beat_slot == INDEX && (beat_error || crc_error))
            failed <= 1'b1;
        end
      end

      assign slot_full[slot] = state == SLOT_FULL;
      assign occupied[slot] = state != SLOT_EMPTY;
      assign stale_mark[slot] = stale;
      assign slot_failed[slot] = failed;
      assign slot_unknown[slot] = unknown;
      assign location_pair[27 * slot +: 27] = location;
    end
  endgenerate

  // A full slot reports an invalidation of this cycle at once, because the destination makes its
  // final stale decision in the cycle of slot_start.
  assign slot_stale = stale_mark | inv_hit;
  assign slot0_location = location_pair[26:0];
  assign slot1_location = location_pair[53:27];

  // ready
  wire       part_way = taken ? fill_beat != 8'd255 : fill_beat != 8'd0;
  wire       slot_next = final_beat ? !fill_slot : fill_slot;
  wire       ready_next = !hold && (part_way || next_free[slot_next]);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ret_ready <= 1'b0;
    else
      ret_ready <= ready_next;
  end

  // unknown tag count
  reg unknown_pulse;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      unknown_pulse <= 1'b0;
    else
      unknown_pulse <= unit_end && slot_unknown[beat_slot];
  end

  assign unknown_tag_unit = unknown_pulse;

  assign return_busy = fill_beat != 8'd0 || beat_valid || occupied != 2'b00;

endmodule

`default_nettype wire
