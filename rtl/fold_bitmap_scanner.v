`default_nettype none

// Pops victims, fetches their valid bitmaps into two banks used in turn, and hands out the set bits of
// the current victim as unit reads, lowest unit first. V0 is scanned from the front bank one word a
// cycle, V1 loads into the other bank, and V2 waits with its fetch sent until a bank frees. A word with
// set bits waits in the word register, or behind it in the next-word register, while its units go out.
// An invalidation clears its unit wherever the scanner holds it: either bank, beat register, word read,
// word register, next-word register or waiting unit.

module fold_bitmap_scanner (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_enable,
  input  wire         hold,
  input  wire         clear,
  input  wire         fold_enable,
  input  wire         bmp_valid,
  output reg          bmp_ready,
  input  wire [127:0] bmp_data,
  input  wire [6:0]   bmp_beat,
  input  wire [12:0]  bmp_block,
  input  wire         bmp_inv_valid,
  output reg          bmp_inv_ready,
  input  wire [26:0]  bmp_inv_data,
  output wire         pop_request,
  input  wire         pop_valid,
  input  wire [31:0]  pop_entry,
  output wire         fetch_valid,
  input  wire         fetch_ready,
  output wire [12:0]  fetch_block,
  output wire         unit_valid,
  input  wire         unit_ready,
  output wire [26:0]  unit_location,
  output reg          inv_valid,
  output reg  [26:0]  inv_location,
  output wire         scanner_busy,
  output wire         bitmap_dropped,
  output wire         bank0_enable,
  output wire         bank0_write,
  output wire [8:0]   bank0_address,
  output wire [31:0]  bank0_write_data,
  input  wire [31:0]  bank0_read_data,
  output wire         bank1_enable,
  output wire         bank1_write,
  output wire [8:0]   bank1_address,
  output wire [31:0]  bank1_write_data,
  input  wire [31:0]  bank1_read_data
);

  // The read-modify-write of an invalidation owns its bank for three edges (read, wait, write), because
  // the read data is registered before the cleared word is written back.
  localparam [1:0] RMW_IDLE  = 2'd0;
  localparam [1:0] RMW_READ  = 2'd1;
  localparam [1:0] RMW_WAIT  = 2'd2;
  localparam [1:0] RMW_WRITE = 2'd3;

  // victims
  reg  [12:0] victim0;
  reg  [12:0] victim1;
  reg  [12:0] victim2;
  reg  [1:0]  victim_count;
  reg  [1:0]  loaded_count;
  reg         front_bank;
  reg         fetch_pending;
  reg  [12:0] fetch_target;

  // beat register
  reg          beat_full;
  reg  [127:0] beat_data;
  reg  [6:0]   beat_number;
  reg  [12:0]  beat_block;
  reg  [1:0]   word_count;
  reg  [6:0]   load_beat;

  // scan
  reg  [9:0]  scan_word;
  reg         read_in_flight;
  reg  [8:0]  flight_index;
  reg         word_full;
  reg  [31:0] word_bits;
  reg  [8:0]  word_index;
  reg         next_full;
  reg  [31:0] next_bits;
  reg  [8:0]  next_index;
  reg         waiting;
  reg  [26:0] waiting_location;

  // invalidation
  reg         inv_active;
  reg  [26:0] inv_captured;
  reg  [1:0]  inv_gap;
  reg  [1:0]  rmw_state;
  reg  [1:0]  rmw_banks;
  reg  [8:0]  rmw_address;
  reg  [4:0]  rmw_bit;
  reg  [31:0] rmw_word0;
  reg  [31:0] rmw_word1;

  assign fetch_valid = fetch_pending;
  assign fetch_block = fetch_target;
  assign unit_valid = waiting;
  assign unit_location = waiting_location;

  // expected bitmap
  reg [12:0] expected_block;

  always @* begin
    case (loaded_count)
      2'd0: expected_block = victim0;
      2'd1: expected_block = victim1;
      default: expected_block = victim2;
    endcase
  end

  wire expected_exists = loaded_count < victim_count;
  wire expected_sent = !(fetch_pending & (loaded_count == victim_count - 2'd1));
  wire beat_match = beat_full & expected_exists & expected_sent & (beat_block == expected_block) &
                    (beat_number == load_beat);
  wire drop = beat_full & !beat_match;
  wire load_has_bank = loaded_count != 2'd2;
  wire load_bank = (loaded_count == 2'd0) ? front_bank : !front_bank;
  wire loading = beat_match & load_has_bank;

  // invalidation targets
  wire [12:0] inv_block = inv_captured[26:14];
  wire [8:0]  inv_word = inv_captured[13:5];
  wire [4:0]  inv_bit = inv_captured[4:0];
  wire hits_victim0 = inv_active & (victim_count != 2'd0) & (inv_block == victim0);
  wire hits_victim1 = inv_active & victim_count[1] & (inv_block == victim1);
  wire rmw_start = hits_victim0 | hits_victim1;
  wire [1:0] rmw_start_banks = {(hits_victim0 & front_bank) | (hits_victim1 & !front_bank),
                                (hits_victim0 & !front_bank) | (hits_victim1 & front_bank)};
  wire [31:0] inv_bit_mask = 32'd1 << inv_bit;
  wire [31:0] flight_mask = (hits_victim0 & (inv_word == flight_index)) ? inv_bit_mask : 32'd0;
  wire [31:0] word_mask = (hits_victim0 & (inv_word == word_index)) ? inv_bit_mask : 32'd0;
  wire [31:0] next_mask = (hits_victim0 & (inv_word == next_index)) ? inv_bit_mask : 32'd0;
  wire hits_beat = inv_active & beat_full & (beat_block == inv_block) & (beat_number == inv_captured[13:7]);

  // bank arbitration
  // A beat whose last word was promised by bmp_ready writes ahead of a pending read-modify-write on its bank,
  // so the beat register is free for the beat accepted in the same cycle.
  wire reserved = bmp_ready & beat_full;
  wire rmw_owns_load_bank = (rmw_state != RMW_IDLE) & rmw_banks[load_bank];
  wire load_go = loading & !(rmw_owns_load_bank & !((rmw_state == RMW_READ) & reserved));
  wire rmw_read_go = (rmw_state == RMW_READ) & !(load_go & rmw_banks[load_bank]);
  wire rmw_write_go = rmw_state == RMW_WRITE;
  wire scanning = (victim_count != 2'd0) & (loaded_count != 2'd0);
  // A read goes out while the word register and the next-word register can take every word that is on
  // its way, so reads follow one a cycle while the words that arrive are empty.
  wire scan_request = scanning & !scan_word[9] & !next_full & !(word_full & read_in_flight);
  // A scan read is held off while an invalidation of V0 waits to start its read-modify-write, because a
  // word read then would miss the clear.
  wire front_blocked = ((rmw_state != RMW_IDLE) & rmw_banks[front_bank]) |
                       hits_victim0 |
                       (load_go & (load_bank == front_bank));
  wire scan_go = scan_request & !front_blocked;
  wire last_word = load_go & (word_count == 2'd3);
  wire load_complete = last_word & (load_beat == 7'd127);

  // victim end
  wire victim_done = scanning & scan_word[9] & !read_in_flight & !word_full & !next_full &
                     (rmw_state == RMW_IDLE) & !inv_active;

  // word register and waiting unit
  wire [31:0] front_read_data = front_bank ? bank1_read_data : bank0_read_data;
  wire unit_taken = waiting & unit_ready;
  wire extract = word_full & (!waiting | unit_taken);
  wire [31:0] word_remaining = extract ? (word_bits & (word_bits - 32'd1)) : word_bits;
  wire [31:0] word_next = word_remaining & ~word_mask;
  wire word_stays = word_full & (word_next != 32'd0);
  wire [31:0] next_word = next_bits & ~next_mask;
  wire [31:0] arriving_word = front_read_data & ~flight_mask;
  wire arriving_set = read_in_flight & (arriving_word != 32'd0);

  reg [4:0] lowest_bit;
  integer   index;

  always @* begin
    lowest_bit = 5'd0;
    for (index = 31; index >= 0; index = index - 1) begin
      if (word_bits[index]) begin
        lowest_bit = index[4:0];
      end
    end
  end

  wire [26:0] extracted_location = {victim0, word_index, lowest_bit};
  wire extract_hit = inv_active & (extracted_location == inv_captured);
  wire waiting_hit = inv_active & (waiting_location == inv_captured);

  // pop and fetch
  wire victim_slot_free = !victim_count[1] | ((victim_count == 2'd2) & (loaded_count == 2'd2));
  assign pop_request = fold_enable & !hold & !fetch_pending & victim_slot_free;
  wire [12:0] popped_block = {pop_entry[15], pop_entry[31:20]};
  wire [1:0] pop_slot = victim_count - {1'b0, victim_done};

  assign bitmap_dropped = drop;
  assign scanner_busy = (victim_count != 2'd0) | fetch_pending | beat_full | waiting | (rmw_state != RMW_IDLE);

  // beat register next state
  wire capture = bmp_valid & bmp_ready;
  wire beat_full_next = capture | (beat_full & !drop & !last_word);
  wire [1:0] word_count_next = (capture | drop) ? 2'd0 : (load_go ? word_count + 2'd1 : word_count);

  reg [1:0] rmw_state_next;

  always @* begin
    rmw_state_next = rmw_state;
    case (rmw_state)
      RMW_READ: begin
        if (rmw_read_go) begin
          rmw_state_next = RMW_WAIT;
        end
      end
      RMW_WAIT: rmw_state_next = RMW_WRITE;
      RMW_WRITE: rmw_state_next = RMW_IDLE;
      default: rmw_state_next = RMW_IDLE;
    endcase
    if (rmw_start) begin
      rmw_state_next = RMW_READ;
    end
    if (clear) begin
      rmw_state_next = RMW_IDLE;
    end
  end

  wire [1:0] rmw_banks_next = rmw_start ? rmw_start_banks : rmw_banks;
  wire rmw_blocks_last_word = ((rmw_state_next == RMW_WAIT) | (rmw_state_next == RMW_WRITE)) &
                              rmw_banks_next[load_bank];
  wire inv_accept = bmp_inv_valid & bmp_inv_ready;
  wire [1:0] inv_gap_next = inv_accept ? 2'd3 : ((inv_gap != 2'd0) ? inv_gap - 2'd1 : 2'd0);

  // control
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      victim_count <= 2'd0;
      loaded_count <= 2'd0;
      front_bank <= 1'b0;
      fetch_pending <= 1'b0;
      beat_full <= 1'b0;
      word_count <= 2'd0;
      load_beat <= 7'd0;
      bmp_ready <= 1'b0;
      scan_word <= 10'd0;
      read_in_flight <= 1'b0;
      word_full <= 1'b0;
      next_full <= 1'b0;
      waiting <= 1'b0;
      inv_active <= 1'b0;
      inv_gap <= 2'd0;
      bmp_inv_ready <= 1'b0;
      inv_valid <= 1'b0;
      rmw_state <= RMW_IDLE;
      rmw_banks <= 2'b00;
    end else if (clear) begin
      victim_count <= 2'd0;
      loaded_count <= 2'd0;
      fetch_pending <= 1'b0;
      beat_full <= 1'b0;
      word_count <= 2'd0;
      load_beat <= 7'd0;
      bmp_ready <= 1'b0;
      scan_word <= 10'd0;
      read_in_flight <= 1'b0;
      word_full <= 1'b0;
      next_full <= 1'b0;
      waiting <= 1'b0;
      inv_active <= 1'b0;
      bmp_inv_ready <= 1'b0;
      inv_valid <= 1'b0;
      rmw_state <= RMW_IDLE;
    end else begin
      // victims
      victim_count <= victim_count + {1'b0, pop_valid} - {1'b0, victim_done};
      loaded_count <= loaded_count + {1'b0, load_complete} - {1'b0, victim_done};
      if (victim_done) begin
        front_bank <= !front_bank;
      end

      if (pop_valid) begin
        fetch_pending <= 1'b1;
      end else if (fetch_ready) begin
        fetch_pending <= 1'b0;
      end

      // beat load
      beat_full <= beat_full_next;
      word_count <= word_count_next;
      if (last_word) begin
        load_beat <= load_beat + 7'd1;
      end
      bmp_ready <= !hold & (!beat_full_next | ((word_count_next == 2'd3) & !rmw_blocks_last_word));

      // scan
      if (victim_done) begin
        scan_word <= 10'd0;
      end else if (scan_go) begin
        scan_word <= scan_word + 10'd1;
      end
      read_in_flight <= scan_go;
      word_full <= word_stays | (next_full ? (next_word != 32'd0) : arriving_set);
      next_full <= word_stays & (next_full | arriving_set);

      // waiting unit
      if (extract) begin
        waiting <= !extract_hit;
      end else if (unit_taken | waiting_hit) begin
        waiting <= 1'b0;
      end

      // invalidation
      inv_active <= inv_accept;
      inv_gap <= inv_gap_next;
      bmp_inv_ready <= !hold & (inv_gap_next == 2'd0);
      inv_valid <= inv_active;
      rmw_state <= rmw_state_next;
      rmw_banks <= rmw_banks_next;
    end
  end

  // datapath
  always @(posedge clk) begin
    if (victim_done) begin
      victim0 <= victim1;
      victim1 <= victim2;
    end
    if (pop_valid) begin
      fetch_target <= popped_block;
      case (pop_slot)
        2'd0: victim0 <= popped_block;
        2'd1: victim1 <= popped_block;
        default: victim2 <= popped_block;
      endcase
    end

    if (capture) begin
      beat_number <= bmp_beat;
      beat_block <= bmp_block;
    end

    if (scan_go) begin
      flight_index <= scan_word[8:0];
    end

    if (extract) begin
      waiting_location <= extracted_location;
    end

    if (inv_accept) begin
      inv_captured <= bmp_inv_data;
    end
    if (inv_active) begin
      inv_location <= inv_captured;
    end

    if (rmw_start) begin
      rmw_address <= inv_word;
      rmw_bit <= inv_bit;
    end
  end

  // word register and next-word register behind their own clock gates
  // The word register opens only for a bit taken or cleared, a word moved up from the next-word register
  // or a word read arriving, so it stays shut while a word waits for the issuer.
  wire word_hit = |word_mask;
  wire next_hit = |next_mask;
  wire next_load = word_stays & !next_full & read_in_flight;
  wire word_clock;
  wire next_clock;

  fold_clock_gate u_word_gate (
    .clk(clk),
    .enable((word_full & (extract | word_hit)) | next_full | read_in_flight),
    .test_enable(test_enable),
    .gated_clk(word_clock)
  );

  always @(posedge word_clock) begin
    if (word_stays) begin
      word_bits <= word_next;
    end else if (next_full) begin
      word_bits <= next_word;
      word_index <= next_index;
    end else if (read_in_flight) begin
      word_bits <= arriving_word;
      word_index <= flight_index;
    end
  end

  fold_clock_gate u_next_gate (
    .clk(clk),
    .enable(next_load | (next_full & next_hit)),
    .test_enable(test_enable),
    .gated_clk(next_clock)
  );

  always @(posedge next_clock) begin
    if (next_load) begin
      next_bits <= arriving_word;
      next_index <= flight_index;
    end else begin
      next_bits <= next_word;
    end
  end

  // read-modify-write words behind their own clock gate
  wire rmw_clock;

  fold_clock_gate u_rmw_gate (
    .clk(clk),
    .enable(rmw_state == RMW_WAIT),
    .test_enable(test_enable),
    .gated_clk(rmw_clock)
  );

  always @(posedge rmw_clock) begin
    rmw_word0 <= bank0_read_data & ~(32'd1 << rmw_bit);
    rmw_word1 <= bank1_read_data & ~(32'd1 << rmw_bit);
  end

  // beat data behind its own clock gate
  // An invalidation also clears the beat register, which can hold a beat whose words are not all written.
  wire beat_clock;

  fold_clock_gate u_beat_gate (
    .clk(clk),
    .enable(capture | hits_beat),
    .test_enable(test_enable),
    .gated_clk(beat_clock)
  );

  always @(posedge beat_clock) begin
    if (capture) begin
      beat_data <= bmp_data;
    end else begin
      beat_data <= beat_data & ~(128'd1 << inv_captured[6:0]);
    end
  end

  // bank ports
  wire [8:0]  load_address = {beat_number, word_count};
  wire [31:0] load_word = beat_data[32*word_count +: 32];
  wire rmw_bank0 = (rmw_read_go | rmw_write_go) & rmw_banks[0];
  wire rmw_bank1 = (rmw_read_go | rmw_write_go) & rmw_banks[1];
  wire load_bank0 = load_go & !load_bank;
  wire load_bank1 = load_go & load_bank;
  wire scan_bank0 = scan_go & !front_bank;
  wire scan_bank1 = scan_go & front_bank;

  assign bank0_enable = rmw_bank0 | load_bank0 | scan_bank0;
  assign bank0_write = (rmw_write_go & rmw_banks[0]) | load_bank0;
  assign bank0_address = rmw_bank0 ? rmw_address : (load_bank0 ? load_address : scan_word[8:0]);
  assign bank0_write_data = rmw_bank0 ? rmw_word0 : load_word;
  assign bank1_enable = rmw_bank1 | load_bank1 | scan_bank1;
  assign bank1_write = (rmw_write_go & rmw_banks[1]) | load_bank1;
  assign bank1_address = rmw_bank1 ? rmw_address : (load_bank1 ? load_address : scan_word[8:0]);
  assign bank1_write_data = rmw_bank1 ? rmw_word1 : load_word;

endmodule

`default_nettype wire
