// Directed cases of the fold engine, one test a run, chosen with +test=NAME
`timescale 1ns / 1ps
`default_nettype none

module engine_cases_tb;

`ifdef ENGINE_CASES_OUTSTANDING
  localparam integer OUTSTANDING = `ENGINE_CASES_OUTSTANDING;
`else
  localparam integer OUTSTANDING = 40;
`endif

  localparam bit [11:0] REG_ID                = 12'h000;
  localparam bit [11:0] REG_CONTROL           = 12'h004;
  localparam bit [11:0] REG_STATUS            = 12'h008;
  localparam bit [11:0] REG_TAGS_OUT          = 12'h010;
  localparam bit [11:0] REG_COPIED_UNITS      = 12'h014;
  localparam bit [11:0] REG_STALE_UNITS       = 12'h018;
  localparam bit [11:0] REG_FAILED_UNITS      = 12'h01C;
  localparam bit [11:0] REG_UNKNOWN_TAG_UNITS = 12'h020;
  localparam bit [11:0] REG_GROUPS_CLOSED     = 12'h024;
  localparam bit [11:0] REG_GROUP_MAP_PUSH    = 12'h028;
  localparam bit [11:0] REG_SELF_TEST         = 12'h030;

  localparam int STATUS_IDLE              = 0;
  localparam int STATUS_GROUP_OPEN        = 4;
  localparam int STATUS_SELF_TEST_REFUSED = 8;
  localparam int SELF_TEST_DONE           = 16;
  localparam int SELF_TEST_RUNNING        = 17;

  localparam int REPORT_LIMIT = 100;
  localparam int APB_WAIT_LIMIT = 2000;

  // Clocks
  // pclk rises at 13.7 ns and every 20 ns after, which the APB reset cases use to plan their edges.
  localparam real PCLK_FIRST_RISE = 13.7;
  localparam real PCLK_PERIOD = 20.0;
  localparam real CLK_PERIOD = 13.333;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  longint edge_count = 0;
  real pclk_rise_time = 0.0;

  initial forever #6.6665 clk = ~clk;

  initial begin
    #3.7;
    forever #10 pclk = ~pclk;
  end

  always @(posedge clk) edge_count <= edge_count + 1;
  always @(posedge pclk) pclk_rise_time = $realtime;

  // Engine
  reg          rst_n = 1'b0;
  reg          presetn = 1'b0;
  reg          cand_valid = 1'b0;
  wire         cand_ready;
  reg  [63:0]  cand_data = 64'd0;
  reg          bmp_valid = 1'b0;
  wire         bmp_ready;
  reg  [127:0] bmp_data = 128'd0;
  reg  [6:0]   bmp_beat = 7'd0;
  reg  [12:0]  bmp_block = 13'd0;
  reg          bmp_inv_valid = 1'b0;
  wire         bmp_inv_ready;
  reg  [31:0]  bmp_inv_data = 32'd0;
  wire         rdesc_valid;
  reg          rdesc_ready = 1'b1;
  wire [47:0]  rdesc_data;
  reg          ret_valid = 1'b0;
  wire         ret_ready;
  reg  [127:0] ret_data = 128'd0;
  reg  [63:0]  ret_hdr = 64'd0;
  wire         dst_valid;
  wire [127:0] dst_data;
  wire [63:0]  dst_hdr;
  wire         map_valid;
  wire [95:0]  map_data;
  wire [7:0]   scan_out;
  wire [255:0] pt_out_data;
  wire [31:0]  pt_out_strb;
  wire         pt_out_valid;
  wire         pt_out_last;
  reg  [11:0]  paddr = 12'd0;
  reg          psel = 1'b0;
  reg          penable = 1'b0;
  reg          pwrite = 1'b0;
  reg  [31:0]  pwdata = 32'd0;
  wire [31:0]  prdata;
  wire         pready;
  wire         pslverr;

  fold_engine #(.OUTSTANDING(OUTSTANDING)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .cand_valid    (cand_valid),
    .cand_ready    (cand_ready),
    .cand_data     (cand_data),
    .bmp_valid     (bmp_valid),
    .bmp_ready     (bmp_ready),
    .bmp_data      (bmp_data),
    .bmp_beat      (bmp_beat),
    .bmp_block     (bmp_block),
    .bmp_inv_valid (bmp_inv_valid),
    .bmp_inv_ready (bmp_inv_ready),
    .bmp_inv_data  (bmp_inv_data),
    .rdesc_valid   (rdesc_valid),
    .rdesc_ready   (rdesc_ready),
    .rdesc_data    (rdesc_data),
    .ret_valid     (ret_valid),
    .ret_ready     (ret_ready),
    .ret_data      (ret_data),
    .ret_hdr       (ret_hdr),
    .dst_valid     (dst_valid),
    .dst_ready     (1'b1),
    .dst_data      (dst_data),
    .dst_hdr       (dst_hdr),
    .map_valid     (map_valid),
    .map_ready     (1'b1),
    .map_data      (map_data),
    .pt_in_data    (256'd0),
    .pt_in_strb    (32'd0),
    .pt_in_valid   (1'b0),
    .pt_in_last    (1'b0),
    .pt_out_data   (pt_out_data),
    .pt_out_strb   (pt_out_strb),
    .pt_out_valid  (pt_out_valid),
    .pt_out_last   (pt_out_last),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr)
  );

  // Failures and figures
  string test_name = "";
  int    errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ENGINE CASES ERROR %s at edge %0d (%0.3f ns): %s", test_name, edge_count, $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("ENGINE CASES NOTE %s: %s", test_name, text);
  endfunction

  function automatic void figure(string name, string value);
    $display("ENGINE CASES FIGURE %s %s %s", test_name, name, value);
  endfunction

  // Stimulus numbers
  // A generator of our own keeps the stimulus the same in both simulators.
  bit [31:0] random_state = 32'h2545F491;

  function automatic bit [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // Unit data and CRC-32
  bit [31:0] crc_table [256];

  initial
    for (int value = 0; value < 256; value++) begin
      bit [31:0] crc;
      crc = value;
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
      crc_table[value] = crc;
    end

  function automatic bit [127:0] unit_beat(input bit [26:0] location, input int beat);
    bit [31:0] word;
    word = {location, 5'd0} ^ (32'h9E3779B9 * (beat + 1));
    return {word ^ 32'h5A5A0F0F, ~word, {word[15:0], word[31:16]}, word};
  endfunction

  function automatic bit [31:0] crc_bytes(input bit [31:0] crc, input bit [127:0] data, input int count);
    for (int index = 0; index < count; index++)
      crc = (crc >> 8) ^ crc_table[crc[7:0] ^ data[8 * index +: 8]];
    return crc;
  endfunction

  function automatic bit [31:0] unit_crc(input bit [26:0] location);
    bit [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int beat = 0; beat < 256; beat++)
      crc = crc_bytes(crc, unit_beat(location, beat), 16);
    return crc ^ 32'hFFFFFFFF;
  endfunction

  // Handshakes seen at each rising edge
  bit cand_taken = 1'b0;
  bit bmp_taken = 1'b0;
  bit inv_taken = 1'b0;
  bit ret_taken = 1'b0;

  always @(posedge clk) begin
    cand_taken <= cand_valid && cand_ready === 1'b1;
    bmp_taken <= bmp_valid && bmp_ready === 1'b1;
    inv_taken <= bmp_inv_valid && bmp_inv_ready === 1'b1;
    ret_taken <= ret_valid && ret_ready === 1'b1;
  end

  // Bench model
  // Everything the engine holds is forgotten when rst_n falls. Drivers that see generation change
  // drop what they were sending, because the controller flushes its reads and fetches.
  typedef struct {
    bit [12:0] block;
    longint    offered_edge;
    longint    taken_edge;
    longint    last_beat_edge;
  } fetch_t;

  typedef struct {
    bit [5:0]  tag;
    bit [26:0] location;
    longint    offered_edge;
    longint    taken_edge;
    longint    due_edge;
  } read_t;

  typedef struct {
    bit [26:0] location;
    bit        stale;
    bit        unknown;
    bit        failed;
    int        return_index;
  } staged_t;

  typedef struct {
    bit [26:0] location;
    bit [3:0]  position;
    bit [31:0] wordline;
    int        return_index;
  } record_t;

  typedef struct {
    bit [26:0] location;
    longint    edge_taken;
  } first_beat_t;

  localparam int RETURN_NORMAL = 0;
  localparam int RETURN_FRAGMENT = 1;
  localparam int RETURN_UNKNOWN = 2;

  int          generation = 0;
  fetch_t      fetch_queue [$];
  fetch_t      fetch_log [$];
  read_t       read_queue [$];
  read_t       read_log [$];
  bit          tag_busy [64];
  bit [26:0]   tag_location [64];
  bit          tag_stale [64];
  int          allowance [bit [26:0]];
  int          cleared_holders [bit [26:0]];
  longint      invalidation_edge [bit [26:0]];
  bit [127:0]  bitmap_source [bit [19:0]];
  staged_t     returning;
  bit          returning_active = 1'b0;
  int          returning_beats = 0;
  int          return_kind = RETURN_NORMAL;
  staged_t     staged [$];
  first_beat_t first_beats [$];
  bit [31:0]   wordlines [$];
  record_t     records_expected [$];
  record_t     failed_expected [$];
  bit [95:0]   failed_records [$];
  bit          dst_in_unit = 1'b0;
  int          dst_next_beat = 0;
  bit          dst_pad = 1'b0;
  bit [26:0]   dst_location;
  int          dst_return_index;
  bit [31:0]   group_wordline;
  int          group_position = 0;
  longint      record_sequence = 0;
  longint      rdesc_offered_edge = 0;
  bit          rdesc_holding = 1'b0;
  int          tags_in_use = 0;
  int          return_count = 0;
  int          last_record_index = -1;
  int          copied_count = 0;
  int          failed_count = 0;
  int          pad_count = 0;
  int          stale_dropped = 0;
  int          unknown_expected = 0;
  int          fragment_beats = 0;
  int          reads_after_invalidation = 0;

  function automatic void flush_model();
    generation++;
    fetch_queue.delete();
    fetch_log.delete();
    read_queue.delete();
    read_log.delete();
    for (int tag = 0; tag < 64; tag++) begin
      tag_busy[tag] = 1'b0;
      tag_stale[tag] = 1'b0;
    end
    allowance.delete();
    cleared_holders.delete();
    invalidation_edge.delete();
    returning_active = 1'b0;
    returning_beats = 0;
    staged.delete();
    first_beats.delete();
    wordlines.delete();
    records_expected.delete();
    failed_expected.delete();
    failed_records.delete();
    dst_in_unit = 1'b0;
    group_position = 0;
    record_sequence = 0;
    rdesc_holding = 1'b0;
    tags_in_use = 0;
    return_count = 0;
    last_record_index = -1;
    copied_count = 0;
    failed_count = 0;
    pad_count = 0;
    stale_dropped = 0;
    unknown_expected = 0;
    fragment_beats = 0;
    reads_after_invalidation = 0;
  endfunction

  always @(negedge rst_n) flush_model();

  // Bitmaps as the controller holds them
  function automatic void clear_bitmaps();
    bitmap_source.delete();
  endfunction

  function automatic void set_unit(input bit [12:0] block, input int unit);
    bit [127:0] bits;
    bits = 128'd0;
    if (bitmap_source.exists({block, 7'(unit / 128)}))
      bits = bitmap_source[{block, 7'(unit / 128)}];
    bits[unit % 128] = 1'b1;
    bitmap_source[{block, 7'(unit / 128)}] = bits;
  endfunction

  function automatic bit [127:0] source_beat(input bit [12:0] block, input int beat);
    if (bitmap_source.exists({block, 7'(beat)}))
      return bitmap_source[{block, 7'(beat)}];
    return 128'd0;
  endfunction

  function automatic void clear_source_unit(input bit [26:0] location);
    bit [127:0] bits;
    if (bitmap_source.exists({location[26:14], location[13:7]})) begin
      bits = bitmap_source[{location[26:14], location[13:7]}];
      bits[location[6:0]] = 1'b0;
      bitmap_source[{location[26:14], location[13:7]}] = bits;
    end
  endfunction

  // Invalidations reach every holder, in the bench as in the engine
  function automatic void apply_invalidation(input bit [26:0] location, input longint at_edge);
    cleared_holders[location] = allowance.exists(location) ? allowance[location] : 0;
    allowance[location] = 0;
    invalidation_edge[location] = at_edge;
    clear_source_unit(location);
    for (int tag = 0; tag < 64; tag++)
      if (tag_busy[tag] && tag_location[tag] == location)
        tag_stale[tag] = 1'b1;
    if (returning_active && returning.location == location)
      returning.stale = 1'b1;
    foreach (staged[index])
      if (staged[index].location == location)
        staged[index].stale = 1'b1;
  endfunction

  // Read descriptors
  function automatic void take_descriptor(input bit [47:0] data, input longint offered, input longint taken);
    fetch_t    fetch;
    read_t     read;
    bit [26:0] location;
    bit [5:0]  tag;
    location = data[26:0];
    tag = data[32:27];
    if (data[47:34] !== 14'd0)
      fail($sformatf("descriptor %h has reserved bits set", data));
    if (data[33]) begin
      if (data[13:0] !== 14'd0 || tag !== 6'd0)
        fail($sformatf("bitmap fetch %h with a unit or tag", data));
      fetch.block = location[26:14];
      fetch.offered_edge = offered;
      fetch.taken_edge = taken;
      fetch.last_beat_edge = -1;
      fetch_queue.push_back(fetch);
      fetch_log.push_back(fetch);
      return;
    end
    if (tag >= OUTSTANDING || tag_busy[tag]) begin
      fail($sformatf("read of %h on tag %0d, out of range or in use", location, tag));
      return;
    end
    tag_busy[tag] = 1'b1;
    tag_location[tag] = location;
    tag_stale[tag] = 1'b0;
    tags_in_use++;
    if (allowance.exists(location) && allowance[location] > 0) begin
      allowance[location]--;
    end else if (invalidation_edge.exists(location) && offered <= invalidation_edge[location] + 1 &&
                 cleared_holders[location] > 0) begin
      cleared_holders[location]--;
      tag_stale[tag] = 1'b1;
    end else if (invalidation_edge.exists(location)) begin
      reads_after_invalidation++;
      fail($sformatf("read of %h offered after edge %0d, but it was invalidated at edge %0d", location, offered,
                     invalidation_edge[location]));
    end else begin
      fail($sformatf("read of %h, which no delivered bitmap holds or which was read already", location));
    end
    read.tag = tag;
    read.location = location;
    read.offered_edge = offered;
    read.taken_edge = taken;
    read.due_edge = taken + longint'(return_latency()) - 1;
    read_queue.push_back(read);
    read_log.push_back(read);
  endfunction

  // Return beats
  function automatic void take_return_beat(input bit [63:0] header, input longint at_edge);
    int          beat;
    bit [5:0]    tag;
    first_beat_t first;
    record_t     record;
    beat = int'(header[14:7]);
    tag = header[5:0];
    if (return_kind == RETURN_FRAGMENT) begin
      fragment_beats++;
      return;
    end
    if (!returning_active) begin
      returning_active = 1'b1;
      returning_beats = 0;
      returning.failed = 1'b0;
      if (return_kind == RETURN_UNKNOWN || !tag_busy[tag]) begin
        returning.unknown = 1'b1;
        returning.stale = 1'b0;
        returning.location = 27'd0;
      end else begin
        returning.unknown = 1'b0;
        returning.stale = tag_stale[tag];
        returning.location = tag_location[tag];
        tag_busy[tag] = 1'b0;
        tags_in_use--;
        first.location = tag_location[tag];
        first.edge_taken = at_edge;
        first_beats.push_back(first);
      end
    end
    if (beat != returning_beats || header[6])
      returning.failed = 1'b1;
    returning_beats++;
    if (returning_beats == 256) begin
      returning_active = 1'b0;
      returning.return_index = return_count;
      return_count++;
      if (returning.unknown) begin
        unknown_expected++;
      end else if (returning.failed && !returning.stale) begin
        record.location = returning.location;
        record.position = 4'd0;
        record.wordline = 32'd0;
        record.return_index = returning.return_index;
        failed_expected.push_back(record);
        failed_count++;
      end
      staged.push_back(returning);
    end
  endfunction

  // Destination beats
  function automatic void take_destination_beat(input bit [127:0] data, input bit [63:0] header);
    int        beat;
    bit [3:0]  position;
    bit        pad;
    bit [31:0] wordline;
    record_t   record;
    staged_t   returned;
    beat = int'(header[39:32]);
    position = header[43:40];
    pad = header[44];
    wordline = header[31:0];
    if (header[63:45] !== 19'd0)
      fail($sformatf("destination header %h has reserved bits set", header));
    if (beat == 0) begin
      if (dst_in_unit)
        fail($sformatf("destination unit begins at beat %0d of the one before", dst_next_beat));
      if (int'(position) != group_position)
        fail($sformatf("destination unit at position %0d, %0d expected", position, group_position));
      if (position == 0) begin
        if (wordlines.size() == 0) begin
          fail("destination group opened with no wordline pushed");
          group_wordline = 32'd0;
        end else begin
          group_wordline = wordlines.pop_front();
        end
      end
      dst_in_unit = 1'b1;
      dst_next_beat = 0;
      dst_pad = pad;
      if (!pad) begin
        while (staged.size() > 0 && (staged[0].unknown || staged[0].stale || staged[0].failed)) begin
          if (staged[0].stale && !staged[0].unknown)
            stale_dropped++;
          void'(staged.pop_front());
        end
        if (staged.size() == 0) begin
          fail("destination unit with no returned unit behind it");
          dst_location = 27'h7FFFFFF;
          dst_return_index = -1;
        end else begin
          returned = staged.pop_front();
          dst_location = returned.location;
          dst_return_index = returned.return_index;
        end
      end
    end
    if (beat != dst_next_beat)
      fail($sformatf("destination beat %0d, %0d expected", beat, dst_next_beat));
    if (pad != dst_pad || int'(position) != group_position || wordline !== group_wordline)
      fail($sformatf("destination header %h changes inside a unit", header));
    if (pad && data !== 128'd0)
      fail($sformatf("padding beat %0d carries %h", beat, data));
    if (!pad && data !== unit_beat(dst_location, beat))
      fail($sformatf("destination beat %0d of %h carries %h", beat, dst_location, data));
    dst_next_beat = beat + 1;
    if (beat == 255) begin
      dst_in_unit = 1'b0;
      group_position = (group_position + 1) % 16;
      if (pad) begin
        pad_count++;
      end else begin
        copied_count++;
        record.location = dst_location;
        record.position = position;
        record.wordline = wordline;
        record.return_index = dst_return_index;
        records_expected.push_back(record);
      end
    end
  endfunction

  // Map-update records
  // Records follow the order of the units' last return beats, failed units included.
  function automatic void take_record(input bit [95:0] data);
    record_t expected;
    if (data[27]) begin
      failed_records.push_back(data);
      if (failed_expected.size() == 0) begin
        fail($sformatf("map-update record %h marks unit %h failed", data, data[26:0]));
        record_sequence++;
        return;
      end
      expected = failed_expected.pop_front();
      if (data[26:0] !== expected.location || data[63:28] !== 36'd0 || data[95:64] !== 32'(record_sequence))
        fail($sformatf("map-update record %h, expected %h failed with no new location, sequence %0d", data,
                       expected.location, record_sequence));
    end else begin
      if (records_expected.size() == 0) begin
        fail($sformatf("map-update record %h with no copied unit behind it", data));
        return;
      end
      expected = records_expected.pop_front();
      if (data[26:0] !== expected.location || data[31:28] !== expected.position ||
          data[63:32] !== expected.wordline || data[95:64] !== 32'(record_sequence))
        fail($sformatf("map-update record %h, expected %h at position %0d of wordline %h, sequence %0d", data,
                       expected.location, expected.position, expected.wordline, record_sequence));
    end
    if (expected.return_index <= last_record_index)
      fail($sformatf("map-update record %h comes after the record of a unit returned later", data));
    last_record_index = expected.return_index;
    record_sequence++;
  endfunction

  // Port monitor
  // Beats are counted before invalidations taken at the same edge, as the engine applies them.
  always @(posedge clk) begin
    longint this_edge;
    bit [127:0] beat_bits;
    this_edge = edge_count + 1;
    if (rst_n === 1'b1) begin
      if (bmp_valid && bmp_ready === 1'b1) begin
        beat_bits = bmp_data;
        for (int index = 0; index < 128; index++)
          if (beat_bits[index]) begin
            bit [26:0] location;
            location = {bmp_block, bmp_beat, 7'(index)};
            allowance[location] = allowance.exists(location) ? allowance[location] + 1 : 1;
          end
        foreach (fetch_log[index])
          if (fetch_log[index].block == bmp_block && fetch_log[index].last_beat_edge < 0) begin
            if (bmp_beat == 7'd127)
              fetch_log[index].last_beat_edge = this_edge;
            break;
          end
      end
      if (bmp_inv_valid && bmp_inv_ready === 1'b1)
        apply_invalidation(bmp_inv_data[26:0], this_edge);
      if (rdesc_valid === 1'b1) begin
        if (!rdesc_holding)
          rdesc_offered_edge = this_edge - 1;
        if (rdesc_ready) begin
          take_descriptor(rdesc_data, rdesc_offered_edge, this_edge);
          rdesc_holding = 1'b0;
        end else begin
          rdesc_holding = 1'b1;
        end
      end
      if (ret_valid && ret_ready === 1'b1)
        take_return_beat(ret_hdr, this_edge);
      if (dst_valid === 1'b1)
        take_destination_beat(dst_data, dst_hdr);
      if (map_valid === 1'b1)
        take_record(map_data);
    end
  end

  // Bitmap source
  int bitmap_latency = 20;

  initial begin
    fetch_t fetch;
    int     started;
    forever begin
      @(posedge clk);
      #1;
      if (rst_n !== 1'b1 || fetch_queue.size() == 0)
        continue;
      if (edge_count < fetch_queue[0].taken_edge + longint'(bitmap_latency) - 1)
        continue;
      fetch = fetch_queue.pop_front();
      started = generation;
      for (int beat = 0; beat < 128 && generation == started; beat++) begin
        bmp_valid = 1'b1;
        bmp_block = fetch.block;
        bmp_beat = 7'(beat);
        bmp_data = source_beat(fetch.block, beat);
        do begin
          @(posedge clk);
          #1;
        end while (!bmp_taken && generation == started);
      end
      bmp_valid = 1'b0;
    end
  end

  // Decoder
  // Units come back in the order of their reads, each no sooner than its latency after its read
  // was taken. A cut holds one beat on the port through a core reset, and can then send the rest of
  // the unit up to cut_last_beat with beat cut_zero_beat numbered 0.
  int latency_low = 5;
  int latency_high = 5;
  int units_started = 0;
  bit cut_armed = 1'b0;
  int cut_unit = 0;
  int cut_beat = 0;
  bit cut_sends_rest = 1'b0;
  int cut_zero_beat = -1;
  int cut_last_beat = 255;
  bit cut_reached = 1'b0;
  bit cut_released = 1'b0;
  bit cut_done = 1'b0;
  longint cut_fall_edge = 0;

  // Beats sent by a case itself, while the decoder holds its own units back
  bit strays_sending = 1'b0;

  // Beat 0 of one unit can carry a wrong beat number
  bit        misnumber_armed = 1'b0;
  int        misnumber_unit = 0;
  int        misnumber_value = 0;
  bit        misnumber_sent = 1'b0;
  bit [26:0] misnumbered_location = 27'd0;

  function automatic int return_latency();
    return random_range(latency_low, latency_high);
  endfunction

  task automatic send_unit(input read_t read);
    bit [31:0] crc;
    bit [7:0]  beat_number;
    int        started;
    bit        cut_here;
    crc = unit_crc(read.location);
    started = generation;
    cut_here = 1'b0;
    for (int beat = 0; beat < 256; beat++) begin
      ret_valid = 1'b1;
      ret_data = unit_beat(read.location, beat);
      beat_number = 8'(beat);
      if (misnumber_armed && units_started == misnumber_unit && beat == 0) begin
        misnumber_armed = 1'b0;
        misnumber_sent = 1'b1;
        misnumbered_location = read.location;
        beat_number = 8'(misnumber_value);
      end
      if (cut_here && beat == cut_zero_beat)
        beat_number = 8'd0;
      ret_hdr = {(beat == 255) ? crc : 32'd0, 17'd0, beat_number, 1'b0, read.tag};
      if (cut_armed && units_started == cut_unit && beat == cut_beat) begin
        cut_armed = 1'b0;
        cut_here = 1'b1;
        cut_reached = 1'b1;
        cut_fall_edge = edge_count;

        // Core reset while the beat is offered
        #1;
        rst_n = 1'b0;
        wait (cut_released);
        return_kind = (beat == 0 && cut_last_beat == 255) ? RETURN_UNKNOWN : RETURN_FRAGMENT;

        // The engine takes nothing in reset, so the held beat can change its number here.
        if (beat == cut_zero_beat)
          ret_hdr[14:7] = 8'd0;
      end
      do begin
        @(posedge clk);
        #1;
      end while (!ret_taken && (cut_here || generation == started));
      if (!ret_taken)
        break;
      if (cut_here && (!cut_sends_rest || beat == cut_last_beat))
        break;
    end
    ret_valid = 1'b0;
    return_kind = RETURN_NORMAL;
    if (cut_here)
      cut_done = 1'b1;
  endtask

  initial begin
    read_t read;
    forever begin
      @(posedge clk);
      #1;
      if (rst_n !== 1'b1 || strays_sending || read_queue.size() == 0 || edge_count < read_queue[0].due_edge)
        continue;
      read = read_queue.pop_front();
      send_unit(read);
      units_started++;
    end
  end

  // Candidate insert and invalidation drivers
  task automatic insert_candidate(input int count, input bit [12:0] block, input int age = 0);
    int waited;
    @(posedge clk);
    #1;
    cand_valid = 1'b1;
    cand_data = {32'd0, block[11:0], 4'(age), block[12], 15'(count)};
    waited = 0;
    do begin
      @(posedge clk);
      #1;
      waited++;
    end while (!cand_taken && waited < 5000);
    cand_valid = 1'b0;
    if (!cand_taken)
      fail($sformatf("candidate of block %h never taken", block));
  endtask

  task automatic invalidate(input bit [26:0] location, output longint taken_edge);
    bmp_inv_valid = 1'b1;
    bmp_inv_data = {5'd0, location};
    do begin
      @(posedge clk);
      #1;
    end while (!inv_taken);
    taken_edge = edge_count;
    bmp_inv_valid = 1'b0;
  endtask

  // APB master
  // Signals change just after a rising edge of pclk, and pready is judged as it was at the edge.
  bit        sampled_pready = 1'b0;
  bit        sampled_pslverr = 1'b0;
  bit [31:0] sampled_prdata = 32'd0;

  always @(posedge pclk) begin
    sampled_pready <= pready === 1'b1;
    sampled_pslverr <= pslverr === 1'b1;
    sampled_prdata <= prdata;
  end

  // Assumes it is called just after a rising edge of pclk, where the setup phase begins.
  task automatic apb_access_now(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                                output bit [31:0] read_data, output bit error_flag, output real end_time,
                                output bit ended);
    int waited;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write_data;
    @(posedge pclk);
    #0.001;
    penable = 1'b1;
    waited = 0;
    ended = 1'b0;
    do begin
      @(posedge pclk);
      #0.001;
      waited++;
      ended = sampled_pready;
    end while (!ended && waited < APB_WAIT_LIMIT);
    read_data = sampled_prdata;
    error_flag = sampled_pslverr;
    end_time = pclk_rise_time;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    if (!ended)
      fail($sformatf("APB access to %h never ended", address));
    else if (write && address == REG_GROUP_MAP_PUSH && !error_flag)
      wordlines.push_back(write_data);
  endtask

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                            output bit [31:0] read_data, output bit error_flag);
    real end_time;
    bit  ended;
    @(posedge pclk);
    #0.001;
    apb_access_now(write, address, write_data, read_data, error_flag, end_time, ended);
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] read_data;
    bit        error_flag;
    apb_access(1'b1, address, data, read_data, error_flag);
    if (error_flag)
      fail($sformatf("APB write of %h to %h ends with pslverr", data, address));
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] data);
    bit error_flag;
    apb_access(1'b0, address, 32'd0, data, error_flag);
    if (error_flag)
      fail($sformatf("APB read of %h ends with pslverr", address));
  endtask

  task automatic expect_register(input bit [11:0] address, input bit [31:0] expected, input string name);
    bit [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s reads %0d (%h), %0d expected", name, data, data, expected));
  endtask

  // pready, pslverr and prdata may change only at a rising edge of pclk or when presetn changes
  bit  apb_edge_check = 1'b0;
  int  apb_edge_faults = 0;
  real presetn_change_time = -1.0;

  always @(presetn) presetn_change_time = $realtime;

  always @(pready or pslverr or prdata)
    if (apb_edge_check && $realtime - pclk_rise_time > 0.0005 && $realtime - presetn_change_time > 0.0005) begin
      apb_edge_faults++;
      fail($sformatf("APB response changes %0.3f ns after the rising edge of pclk: pready %b, pslverr %b",
                     $realtime - pclk_rise_time, pready, pslverr));
    end

  // Common steps
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // An APB access that begins within 15 pclk periods of the release may be refused, so the first one
  // waits that long.
  localparam int RELEASE_CYCLES = 24;

  task automatic core_reset(input int cycles);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    wait_cycles(cycles);
    rst_n = 1'b1;
    wait_cycles(RELEASE_CYCLES);
  endtask

  task automatic push_wordlines(input int count);
    for (int index = 0; index < count; index++)
      apb_write(REG_GROUP_MAP_PUSH, 32'h0040_0000 + 32'(generation) * 32'h1000 + 32'(index) * 32'h40);
  endtask

  // A fresh engine, with the group map filled
  task automatic prepare(input int wordline_count);
    core_reset(3);
    clear_bitmaps();
    push_wordlines(wordline_count);
  endtask

  task automatic wait_reads(input int count, input int limit);
    int waited;
    waited = 0;
    while (read_log.size() < count && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (read_log.size() < count)
      fail($sformatf("%0d reads after %0d cycles, %0d expected", read_log.size(), limit, count));
  endtask

  // Stops folding and waits for STATUS.IDLE with no group open
  task automatic wait_idle(input int limit_cycles, output bit [31:0] status);
    longint start;
    apb_write(REG_CONTROL, 32'd0);
    start = edge_count;
    do begin
      apb_read(REG_STATUS, status);
      if (status[STATUS_IDLE] && !status[STATUS_GROUP_OPEN])
        break;
      wait_cycles(50);
    end while (edge_count < start + longint'(limit_cycles));
    if (!status[STATUS_IDLE] || status[STATUS_GROUP_OPEN])
      fail($sformatf("engine not idle %0d cycles after folding stopped, STATUS %h", limit_cycles, status));
  endtask

  // Counters against the bench's own counts
  task automatic check_counters(input string where);
    bit [31:0] copied;
    bit [31:0] stale;
    bit [31:0] failed;
    bit [31:0] unknown;
    bit [31:0] tags_out;
    bit [31:0] groups;
    int        stale_expected;
    stale_expected = stale_dropped;
    foreach (staged[index])
      if (staged[index].stale && !staged[index].unknown)
        stale_expected++;
    apb_read(REG_COPIED_UNITS, copied);
    apb_read(REG_STALE_UNITS, stale);
    apb_read(REG_FAILED_UNITS, failed);
    apb_read(REG_UNKNOWN_TAG_UNITS, unknown);
    apb_read(REG_TAGS_OUT, tags_out);
    apb_read(REG_GROUPS_CLOSED, groups);
    if ((copied_count + pad_count) % 16 != 0 || groups !== 32'((copied_count + pad_count) / 16))
      fail($sformatf("%s: %0d units and %0d padding units sent, GROUPS_CLOSED %0d", where, copied_count, pad_count,
                     groups));
    if (copied !== 32'(copied_count) || stale !== 32'(stale_expected) || failed !== 32'(failed_count) ||
        unknown !== 32'(unknown_expected) || tags_out !== 32'(tags_in_use))
      fail($sformatf("%s: COPIED_UNITS %0d, STALE_UNITS %0d, FAILED_UNITS %0d, UNKNOWN_TAG_UNITS %0d, TAGS_OUT %0d; expected %0d, %0d, %0d, %0d, %0d",
                     where, copied, stale, failed, unknown, tags_out, copied_count, stale_expected, failed_count,
                     unknown_expected, tags_in_use));
    if (records_expected.size() != 0)
      fail($sformatf("%s: %0d copied units without a map-update record", where, records_expected.size()));
    if (failed_expected.size() != 0)
      fail($sformatf("%s: %0d failed units without a map-update record", where, failed_expected.size()));
  endtask

  // Scan rate
  function automatic bit [12:0] block_id(input int pool, input int number);
    return {1'(pool), 12'(number)};
  endfunction

  function automatic longint read_edge(input bit [26:0] location);
    foreach (read_log[index])
      if (read_log[index].location == location)
        return read_log[index].offered_edge;
    return -1;
  endfunction

  task automatic scan_rate_word_gap();
    bit [12:0] block;
    longint    first;
    longint    last;
    bit [31:0] status;
    prepare(4);
    block = block_id(0, 'h101);
    set_unit(block, 0);
    set_unit(block, 16383);
    bitmap_latency = 20;
    latency_low = 5;
    latency_high = 5;
    insert_candidate(2, block);
    apb_write(REG_CONTROL, 32'd1);
    wait_reads(2, 6000);
    first = read_edge({block, 14'd0});
    last = read_edge({block, 14'd16383});
    figure("unit_gap", $sformatf("%0d", last - first));
    note($sformatf("reads of units 0 and 16,383 offered %0d cycles apart, about 511 expected", last - first));
    if (first < 0 || last < 0 || last - first > 520)
      fail($sformatf("reads of units 0 and 16,383 offered %0d cycles apart, more than 520", last - first));
    wait_idle(5000, status);
    check_counters("one victim of two units");
    if (copied_count != 2)
      fail($sformatf("%0d units copied, 2 expected", copied_count));
  endtask

  task automatic scan_rate_empty_victims();
    longint    longest;
    longint    gap;
    bit [31:0] status;
    prepare(1);
    bitmap_latency = 20;
    for (int index = 0; index < 12; index++)
      insert_candidate(0, block_id(1, 'h200 + index));
    apb_write(REG_CONTROL, 32'd1);
    while (!(fetch_log.size() == 12 && fetch_log[11].last_beat_edge >= 0) && edge_count < 40000)
      wait_cycles(10);
    if (fetch_log.size() != 12) begin
      fail($sformatf("%0d bitmap fetches for 12 empty victims", fetch_log.size()));
      return;
    end

    // The first two victims are fetched together, and the third waits for the second's load.
    longest = 0;
    for (int index = 3; index < 12; index++) begin
      gap = fetch_log[index].offered_edge - fetch_log[index - 1].offered_edge;
      if (gap > longest)
        longest = gap;
    end
    figure("empty_victim_fetch_gap", $sformatf("%0d", longest));
    note($sformatf("longest gap between fetches of empty victims %0d cycles, at most %0d expected", longest,
                   bitmap_latency + 536));
    if (longest > longint'(bitmap_latency + 536))
      fail($sformatf("bitmap fetches of empty victims %0d cycles apart, more than B + 536 = %0d", longest,
                     bitmap_latency + 536));
    wait_idle(5000, status);
    check_counters("empty victims");
  endtask

  task automatic scan_rate_single_units();
    localparam int VICTIMS = 10;
    longint    longest;
    longint    gap;
    bit [31:0] status;
    prepare(2);
    bitmap_latency = 300;
    latency_low = 300;
    latency_high = 300;
    for (int index = 0; index < VICTIMS; index++) begin
      set_unit(block_id(0, 'h300 + index), 9000);
      insert_candidate(1 + index, block_id(0, 'h300 + index));
    end
    apb_write(REG_CONTROL, 32'd1);
    while (first_beats.size() < VICTIMS && edge_count < 60000)
      wait_cycles(10);
    if (first_beats.size() < VICTIMS) begin
      fail($sformatf("%0d of %0d single-unit victims returned", first_beats.size(), VICTIMS));
      return;
    end
    longest = 0;
    for (int index = 3; index < VICTIMS; index++) begin
      gap = first_beats[index].edge_taken - first_beats[index - 1].edge_taken;
      if (gap > longest)
        longest = gap;
    end
    figure("single_unit_cycles", $sformatf("%0d", longest));
    note($sformatf("victims of one unit at B = 300 and read latency 300: up to %0d cycles a unit, at most 836 expected",
                   longest));
    if (longest > 836)
      fail($sformatf("victims of one unit take %0d cycles a unit, more than (B + 536) / 1 = 836", longest));
    wait_idle(5000, status);
    check_counters("single-unit victims");
  endtask

  // Every fourth victim has its units among units 32 to 2,047, so its scan ends long after its
  // last read. The window covers whole groups of four victims in the steady state.
  task automatic scan_rate_tolerance();
    localparam int VICTIMS = 9;
    localparam int UNITS = 50;
    localparam int SETTLE = 4;
    localparam int MEASURED = 4;
    bit        used [16384];
    bit [12:0] block;
    int        unit;
    int        first_index;
    int        last_index;
    real       per_unit;
    bit [31:0] status;
    prepare(40);
    bitmap_latency = 20;
    latency_low = 260 * OUTSTANDING - 2;
    latency_high = 260 * OUTSTANDING - 2;
    for (int victim = 0; victim < VICTIMS; victim++) begin
      block = block_id(1, 'h400 + victim);
      for (int index = 0; index < 16384; index++)
        used[index] = 1'b0;
      for (int count = 0; count < UNITS; count++) begin
        do
          unit = (victim % 4 == 3) ? random_range(32, 2047) : random_range(0, 16383);
        while (used[unit]);
        used[unit] = 1'b1;
        set_unit(block, unit);
      end
      insert_candidate(UNITS + victim, block);
    end
    apb_write(REG_CONTROL, 32'd1);
    while (first_beats.size() < (SETTLE + MEASURED) * UNITS + 1 && edge_count < 400000)
      wait_cycles(100);
    if (first_beats.size() < (SETTLE + MEASURED) * UNITS + 1) begin
      fail($sformatf("%0d units returned at the tolerance", first_beats.size()));
      return;
    end
    for (int victim = 1; victim < SETTLE + MEASURED; victim++)
      note($sformatf("victim %0d%s: %0.2f cycles a unit", victim, (victim % 4 == 3) ? " (units 32 to 2,047)" : "",
                     real'(first_beats[(victim + 1) * UNITS].edge_taken - first_beats[victim * UNITS].edge_taken) /
                     real'(UNITS)));
    first_index = SETTLE * UNITS;
    last_index = (SETTLE + MEASURED) * UNITS;
    per_unit = real'(first_beats[last_index].edge_taken - first_beats[first_index].edge_taken) /
               real'(last_index - first_index);
    figure("tolerance_cycles_per_unit", $sformatf("%0.2f", per_unit));
    note($sformatf("read latency %0d at OUTSTANDING %0d: %0.2f cycles a unit over victims %0d to %0d, at most 260 expected",
                   latency_low, OUTSTANDING, per_unit, SETTLE, SETTLE + MEASURED - 1));
    if (per_unit > 260.0)
      fail($sformatf("%0.2f cycles a unit at the latency tolerance, more than 260", per_unit));
    wait_idle(120000, status);
    check_counters("victims of 50 units at the tolerance");
  endtask

  task automatic run_scan_rate();
    scan_rate_word_gap();
    scan_rate_empty_victims();
    scan_rate_single_units();
    scan_rate_tolerance();
  endtask

  // Double victim
  // V0 and V1 are one block. In the first case V0 scans freely, so it may read the unit before the
  // invalidation, as the engine is allowed to. In the second case V0 stops at word 3 behind a
  // descriptor that the controller does not take, so both banks still hold the unit's bit.
  task automatic double_victim_case(input bit [12:0] block, input bit hold_descriptors, input int units_before);
    localparam int UNIT = 16000;
    bit [26:0] location;
    longint    invalidated;
    longint    start;
    int        reads_of_unit;
    int        copies_expected;
    bit [31:0] status;
    prepare(2);
    location = {block, 14'(UNIT)};
    for (int index = 0; index < units_before; index++)
      set_unit(block, 32 * index);
    set_unit(block, UNIT);
    bitmap_latency = 20;
    latency_low = 100;
    latency_high = 100;
    insert_candidate(5, block);
    insert_candidate(6, block);
    apb_write(REG_CONTROL, 32'd1);
    start = edge_count;
    while (fetch_log.size() < 2 && edge_count < start + 2000)
      wait_cycles(1);
    if (hold_descriptors)
      rdesc_ready = 1'b0;
    while (!(fetch_log.size() >= 2 && fetch_log[1].last_beat_edge >= 0) && edge_count < start + 5000)
      wait_cycles(1);
    if (fetch_log.size() < 2 || fetch_log[1].last_beat_edge < 0 || fetch_log[1].block != block) begin
      fail("the second bitmap of the block never loaded");
      rdesc_ready = 1'b1;
      return;
    end
    while (edge_count < fetch_log[1].last_beat_edge + 4)
      wait_cycles(1);
    invalidate(location, invalidated);
    note($sformatf("V1's last beat taken at edge %0d, invalidation of %h taken at edge %0d",
                   fetch_log[1].last_beat_edge, location, invalidated));
    wait_cycles(10);
    rdesc_ready = 1'b1;
    wait_cycles(3000);
    wait_idle(20000, status);
    reads_of_unit = 0;
    foreach (read_log[index])
      if (read_log[index].location == location) begin
        reads_of_unit++;
        note($sformatf("unit %0d read, offered at edge %0d, %0d cycles from the invalidation", UNIT,
                       read_log[index].offered_edge, read_log[index].offered_edge - invalidated));
      end
    figure($sformatf("reads_after_invalidation_%s", hold_descriptors ? "held" : "free"),
           $sformatf("%0d", reads_after_invalidation));
    copies_expected = 2 * units_before;
    if (copied_count != copies_expected)
      fail($sformatf("%0d units copied, %0d expected", copied_count, copies_expected));
    if (reads_of_unit != 0 && hold_descriptors)
      fail($sformatf("unit %0d read %0d times with V0 held before it", UNIT, reads_of_unit));
    check_counters(hold_descriptors ? "V0 held" : "V0 free");
  endtask

  task automatic run_double_victim();
    double_victim_case(block_id(0, 'h5A5), 1'b0, 0);
    double_victim_case(block_id(1, 'h0C3), 1'b1, 3);
  endtask

  // Return framing
  // The first fold has reads out when a core reset cuts the unit on the return port. The controller
  // flushes everything else, and a second fold of 17 units must then go through whole.
  task automatic return_framing_case(input string name, input int beat, input bit sends_rest);
    bit [31:0] status;
    bit [31:0] registers [4];
    int        new_units;
    longint    start;
    prepare(4);
    note($sformatf("case %s: beat %0d held through the reset%s", name, beat,
                   sends_rest ? ", the rest of the unit after the release" : ""));
    for (int victim = 0; victim < 3; victim++) begin
      for (int index = 0; index < 8; index++)
        set_unit(block_id(0, 'h600 + victim), 100 * index + victim);
      insert_candidate(8 + victim, block_id(0, 'h600 + victim));
    end
    bitmap_latency = 20;
    latency_low = 1;
    latency_high = 20;
    cut_unit = units_started + 3;
    cut_beat = beat;
    cut_sends_rest = sends_rest;
    cut_reached = 1'b0;
    cut_released = 1'b0;
    cut_done = 1'b0;
    cut_armed = 1'b1;
    apb_write(REG_CONTROL, 32'd1);
    start = edge_count;
    while (!cut_reached && edge_count < start + 20000)
      wait_cycles(1);
    if (!cut_reached) begin
      fail("the decoder never reached the beat to hold");
      cut_armed = 1'b0;
      return;
    end

    // The decoder asserts the reset in the cycle that it offers the beat
    while (edge_count < cut_fall_edge + 3)
      wait_cycles(1);
    rst_n = 1'b1;
    cut_released = 1'b1;
    start = edge_count;
    while (!cut_done && edge_count < start + 5000)
      wait_cycles(1);
    if (!cut_done) begin
      fail("the held beat or the rest of its unit was never taken");
      return;
    end
    wait_cycles(RELEASE_CYCLES);
    figure($sformatf("%s_fragment_beats", name), $sformatf("%0d", fragment_beats));

    // Second fold
    clear_bitmaps();
    push_wordlines(4);
    for (int index = 0; index < 10; index++)
      set_unit(block_id(1, 'h700), 1000 * index + 7);
    for (int index = 0; index < 7; index++)
      set_unit(block_id(1, 'h701), 2000 * index + 3);
    insert_candidate(10, block_id(1, 'h700));
    insert_candidate(11, block_id(1, 'h701));
    new_units = 17;
    apb_write(REG_CONTROL, 32'd1);
    start = edge_count;
    while (copied_count < new_units && edge_count < start + 40000)
      wait_cycles(20);
    wait_idle(20000, status);
    apb_read(REG_COPIED_UNITS, registers[0]);
    apb_read(REG_UNKNOWN_TAG_UNITS, registers[1]);
    apb_read(REG_TAGS_OUT, registers[2]);
    apb_read(REG_STALE_UNITS, registers[3]);
    figure($sformatf("%s_registers", name),
           $sformatf("COPIED_UNITS %0d UNKNOWN_TAG_UNITS %0d TAGS_OUT %0d STALE_UNITS %0d STATUS %h",
                     registers[0], registers[1], registers[2], registers[3], status));
    if (copied_count != new_units)
      fail($sformatf("case %s: %0d of the second fold's %0d units copied", name, copied_count, new_units));
    if (registers[1] !== 32'(beat == 0 ? 1 : 0))
      fail($sformatf("case %s: UNKNOWN_TAG_UNITS %0d, %0d expected", name, registers[1], beat == 0 ? 1 : 0));
    check_counters($sformatf("case %s", name));
    note($sformatf("case %s done, %0d errors so far", name, errors));
  endtask

  task automatic run_return_framing();
    return_framing_case("beat_1", 1, 1'b0);
    return_framing_case("beat_255", 255, 1'b0);
    return_framing_case("rest_from_1", 1, 1'b1);
    return_framing_case("rest_from_128", 128, 1'b1);
    return_framing_case("beat_0", 0, 1'b1);
  endtask

  // First unit framing
  // After power-up or a core reset the engine drops beats not numbered 0 where a unit's first beat is
  // due, until a beat numbered 0 or the first unit read is taken. A first unit with a wrong number on
  // beat 0 must then fail as any other misnumbered unit, free its tag and let the engine drain.
  int    framing_errors_before = 0;
  string framing_failing = "";

  function automatic void framing_start(input string name, input string text);
    note($sformatf("case %s: %s", name, text));
    framing_errors_before = errors;
  endfunction

  function automatic void framing_done(input string name);
    rdesc_ready = 1'b1;
    misnumber_armed = 1'b0;
    note($sformatf("case %s done, %0d errors", name, errors - framing_errors_before));
    if (errors != framing_errors_before) begin
      if (framing_failing != "")
        framing_failing = {framing_failing, " "};
      framing_failing = {framing_failing, name};
    end
  endfunction

  task automatic framing_victim(input bit [12:0] block, input int first_unit);
    for (int index = 0; index < 5; index++)
      set_unit(block, first_unit + 4000 * index);
    bitmap_latency = 20;
    latency_low = 5;
    latency_high = 20;
    insert_candidate(5, block);
  endtask

  task automatic framing_wait(input bit [12:0] block);
    longint start;
    start = edge_count;
    while (copied_count + failed_count < 5 && edge_count < start + 20000)
      wait_cycles(20);
    if (copied_count + failed_count < 5)
      fail($sformatf("%0d units copied and %0d failed of the five of block %h", copied_count, failed_count, block));
  endtask

  task automatic framing_fold(input bit [12:0] block, input int first_unit);
    framing_victim(block, first_unit);
    apb_write(REG_CONTROL, 32'd1);
    framing_wait(block);
  endtask

  function automatic void misnumber_next_unit(input int number);
    misnumber_unit = units_started;
    misnumber_value = number;
    misnumber_sent = 1'b0;
    misnumber_armed = 1'b1;
  endfunction

  function automatic void check_misnumber_sent(input string name);
    if (!misnumber_sent) begin
      misnumber_armed = 1'b0;
      fail($sformatf("case %s: the decoder never sent the misnumbered beat", name));
    end
  endfunction

  task automatic self_test_after_drain(input string where);
    bit [31:0] status;
    bit [31:0] data;
    longint    start;
    apb_write(REG_SELF_TEST, 32'd1);
    apb_read(REG_STATUS, status);
    if (status[STATUS_SELF_TEST_REFUSED]) begin
      fail($sformatf("%s: self-test start refused, STATUS %h", where, status));
      apb_write(REG_STATUS, 32'h0000_0100);
      return;
    end
    start = edge_count;
    do begin
      wait_cycles(500);
      apb_read(REG_SELF_TEST, data);
    end while ((data[SELF_TEST_RUNNING] || !data[SELF_TEST_DONE]) && edge_count < start + 8000);
    if (data[SELF_TEST_RUNNING] || !data[SELF_TEST_DONE] || data[8:0] !== 9'd0)
      fail($sformatf("%s: self-test ended with SELF_TEST %h", where, data));

    // The self-test empties the group map
    wordlines.delete();
  endtask

  // Outcome of one fold of five units and one group
  task automatic framing_outcome(input string name, input int copies, input int failures, input int unknowns);
    bit [31:0] status;
    bit [31:0] registers [4];
    bit [95:0] record;
    wait_idle(10000, status);
    apb_read(REG_COPIED_UNITS, registers[0]);
    apb_read(REG_FAILED_UNITS, registers[1]);
    apb_read(REG_UNKNOWN_TAG_UNITS, registers[2]);
    apb_read(REG_TAGS_OUT, registers[3]);
    figure($sformatf("%s_registers", name),
           $sformatf("COPIED_UNITS %0d FAILED_UNITS %0d UNKNOWN_TAG_UNITS %0d TAGS_OUT %0d STATUS %h padding %0d",
                     registers[0], registers[1], registers[2], registers[3], status, pad_count));
    if (registers[0] !== 32'(copies) || registers[1] !== 32'(failures) || registers[2] !== 32'(unknowns) ||
        registers[3] !== 32'd0)
      fail($sformatf("case %s: COPIED_UNITS %0d, FAILED_UNITS %0d, UNKNOWN_TAG_UNITS %0d, TAGS_OUT %0d; %0d, %0d, %0d, 0 expected",
                     name, registers[0], registers[1], registers[2], registers[3], copies, failures, unknowns));
    if (copied_count != copies || pad_count != 16 - copies)
      fail($sformatf("case %s: %0d units and %0d padding units sent, %0d and %0d expected", name, copied_count,
                     pad_count, copies, 16 - copies));
    check_counters($sformatf("case %s", name));

    // Failed record of the misnumbered unit
    if (failed_records.size() != failures) begin
      fail($sformatf("case %s: %0d failed map-update records, %0d expected", name, failed_records.size(), failures));
    end else if (failures == 1) begin
      record = failed_records[0];
      if (record[26:0] !== misnumbered_location || record[27] !== 1'b1)
        fail($sformatf("case %s: failed record %h, unit %h expected", name, record, misnumbered_location));
    end

    self_test_after_drain($sformatf("case %s", name));
  endtask

  task automatic first_unit_framing_case(input string name, input int number, input bit after_reset,
                                         input int index);
    bit [31:0] status;
    framing_start(name, $sformatf("beat 0 of the first unit numbered %0d", number));
    if (after_reset) begin
      prepare(1);
      framing_fold(block_id(0, 'h800 + index), 20 + index);
      wait_idle(10000, status);
      check_counters($sformatf("case %s, fold before the reset", name));
      if (copied_count != 5 || pad_count != 11)
        fail($sformatf("case %s: fold before the reset copied %0d units with %0d padding units, 5 and 11 expected",
                       name, copied_count, pad_count));

      // Core reset of three cycles with nothing in flight
      prepare(1);
    end else begin
      clear_bitmaps();
      push_wordlines(1);
    end

    misnumber_next_unit(number);
    framing_fold(block_id(1, 'h800 + index), 30 + index);
    check_misnumber_sent(name);

    // The freed tag is the lowest, so the second read takes it again.
    if (read_log.size() < 2 || first_beats.size() == 0) begin
      fail($sformatf("case %s: %0d reads and %0d first beats, too few to judge the first tag", name,
                     read_log.size(), first_beats.size()));
    end else begin
      if (read_log[0].location != misnumbered_location || first_beats[0].location != misnumbered_location)
        fail($sformatf("case %s: misnumbered unit %h is not the first read and return", name, misnumbered_location));
      if (read_log[1].offered_edge < first_beats[0].edge_taken + 4)
        fail($sformatf("case %s: second read offered %0d cycles after the first unit's first beat, too soon for the tag",
                       name, read_log[1].offered_edge - first_beats[0].edge_taken));
      else if (read_log[1].tag != read_log[0].tag)
        fail($sformatf("case %s: second read on tag %0d, first unit's tag %0d not freed by its first beat", name,
                       read_log[1].tag, read_log[0].tag));
    end

    framing_outcome(name, 4, 1, 0);
    framing_done(name);
  endtask

  // Beats that no read of the fold asked for
  // The model ignores RETURN_FRAGMENT beats, the remains of a cut unit, and counts a RETURN_UNKNOWN
  // unit in UNKNOWN_TAG_UNITS.
  function automatic void offer_stray(input bit [5:0] tag, input int beat, input int number);
    ret_valid = 1'b1;
    ret_data = unit_beat(27'(tag), beat);
    ret_hdr = {32'd0, 17'd0, 8'(number), 1'b0, tag};
  endfunction

  task automatic wait_stray_taken(output bit taken);
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      #1;
      waited++;
    end while (!ret_taken && waited < 2000);
    taken = ret_taken;
  endtask

  task automatic send_strays(input int kind, input bit [5:0] tag, input int first, input int last,
                             input int first_number, input int gap, output longint first_edge,
                             output longint last_edge);
    bit taken;
    strays_sending = 1'b1;
    return_kind = kind;
    first_edge = -1;
    last_edge = -1;
    for (int beat = first; beat <= last; beat++) begin
      offer_stray(tag, beat, (beat == first && first_number >= 0) ? first_number : beat);
      wait_stray_taken(taken);
      ret_valid = 1'b0;
      if (!taken) begin
        fail($sformatf("beat %0d on tag %0d never taken", beat, tag));
        break;
      end
      if (beat == first)
        first_edge = edge_count;
      last_edge = edge_count;
      if (gap > 0 && beat < last)
        wait_cycles(gap);
    end
    return_kind = RETURN_NORMAL;
    strays_sending = 1'b0;
  endtask

  task automatic check_unknown_units(input string name, input string after, input int expected);
    bit [31:0] unknown;
    wait_cycles(4);
    apb_read(REG_UNKNOWN_TAG_UNITS, unknown);
    if (unknown !== 32'(expected))
      fail($sformatf("case %s: UNKNOWN_TAG_UNITS %0d after the %s, %0d expected", name, unknown, after, expected));
  endtask

  task automatic wait_descriptor(input string name, input bit kind);
    longint start;
    start = edge_count;
    while (!(rdesc_valid === 1'b1 && rdesc_data[33] === kind) && edge_count < start + 5000)
      wait_cycles(1);
    if (!(rdesc_valid === 1'b1 && rdesc_data[33] === kind))
      fail($sformatf("case %s: no %s offered", name, kind ? "bitmap fetch" : "unit read"));
  endtask

  task automatic wait_fetch_taken(input string name);
    longint start;
    start = edge_count;
    while (fetch_log.size() == 0 && edge_count < start + 5000)
      wait_cycles(1);
    if (fetch_log.size() == 0)
      fail($sformatf("case %s: no bitmap fetch taken", name));
  endtask

  // Units that were out at the reset come back whole before the fold. The first has beat 0 numbered
  // 9, so none of its beats starts a unit. The others are framed from their beat 0, whatever its
  // number, and dropped on tags that are not in use.
  task automatic framing_whole_units(input string name, input int index);
    longint first_edge;
    longint last_edge;
    framing_start(name, "whole units from before the reset, then a fold");
    prepare(1);

    // Returns before FOLD_ENABLE
    send_strays(RETURN_FRAGMENT, 6'd2, 0, 255, 9, 0, first_edge, last_edge);
    check_unknown_units(name, "unit with beat 0 numbered 9", 0);
    send_strays(RETURN_UNKNOWN, 6'd3, 0, 255, -1, 0, first_edge, last_edge);
    check_unknown_units(name, "unit on tag 3", 1);
    send_strays(RETURN_UNKNOWN, 6'd4, 0, 255, 7, 0, first_edge, last_edge);
    check_unknown_units(name, "unit on tag 4 with beat 0 numbered 7", 2);
    send_strays(RETURN_UNKNOWN, 6'd45, 0, 255, -1, 0, first_edge, last_edge);
    check_unknown_units(name, "unit on tag 45", 3);

    framing_fold(block_id(0, 'h800 + index), 40 + index);
    framing_outcome(name, 5, 0, 3);
    framing_done(name);
  endtask

  task automatic framing_remains_before_fold(input string name, input int index);
    longint first_edge;
    longint last_edge;
    framing_start(name, "remains 100 to 255, then beat 0 of the first unit numbered 3");
    prepare(1);
    send_strays(RETURN_FRAGMENT, 6'd9, 100, 255, -1, 0, first_edge, last_edge);

    misnumber_next_unit(3);
    framing_fold(block_id(1, 'h800 + index), 40 + index);
    check_misnumber_sent(name);
    framing_outcome(name, 4, 1, 0);
    framing_done(name);
  endtask

  // Remains after FOLD_ENABLE
  // The controller's flush rules these out. The cases pin the point at which the engine stops
  // dropping them, which is the first unit read taken and never a bitmap fetch.
  task automatic framing_remains_across_fetch(input string name, input int index);
    bit [12:0] block;
    longint    first_edge;
    longint    last_edge;
    int        reads;
    framing_start(name, "remains 100 to 255 one beat every three cycles, across the bitmap fetch");
    prepare(1);
    block = block_id(1, 'h800 + index);
    framing_victim(block, 40 + index);

    // FOLD_ENABLE and the remains together
    fork
      apb_write(REG_CONTROL, 32'd1);
      begin
        wait_cycles(2);
        send_strays(RETURN_FRAGMENT, 6'd9, 100, 255, -1, 2, first_edge, last_edge);
        reads = read_log.size();
      end
    join
    note($sformatf("case %s: remains taken from edge %0d to %0d, fetch taken at edge %0d", name, first_edge,
                   last_edge, fetch_log.size() > 0 ? fetch_log[0].taken_edge : -1));
    if (fetch_log.size() == 0 || fetch_log[0].taken_edge <= first_edge || fetch_log[0].taken_edge >= last_edge ||
        reads != 0)
      fail($sformatf("case %s: the fetch must be taken while the remains arrive, and no unit read before their end (%0d reads)",
                     name, reads));

    framing_wait(block);
    framing_outcome(name, 5, 0, 0);
    framing_done(name);
  endtask

  task automatic framing_remains_while_fetch_waits(input string name, input int index);
    bit [12:0] block;
    longint    first_edge;
    longint    last_edge;
    framing_start(name, "remains 200 to 255 while the bitmap fetch waits for rdesc_ready");
    prepare(1);
    block = block_id(1, 'h800 + index);
    framing_victim(block, 40 + index);
    rdesc_ready = 1'b0;
    apb_write(REG_CONTROL, 32'd1);
    wait_descriptor(name, 1'b1);

    // Remains while the fetch waits
    wait_cycles(2);
    send_strays(RETURN_FRAGMENT, 6'd9, 200, 255, -1, 0, first_edge, last_edge);
    wait_cycles(5);
    rdesc_ready = 1'b1;

    framing_wait(block);
    framing_outcome(name, 5, 0, 0);
    framing_done(name);
  endtask

  // The bitmap fetch waits for rdesc_ready, which rises as the first beat of the remains is offered,
  // so that both are taken at one edge. Any later beats follow one to an edge.
  task automatic framing_beats_at_fetch(input string name, input int index, input int first);
    bit [12:0] block;
    bit        taken;
    longint    take_edge;
    longint    first_edge;
    longint    last_edge;
    framing_start(name, $sformatf("beats %0d to 255 of the remains, beat %0d taken with the bitmap fetch", first, first));
    prepare(1);
    block = block_id(1, 'h800 + index);
    framing_victim(block, 40 + index);
    rdesc_ready = 1'b0;
    apb_write(REG_CONTROL, 32'd1);
    wait_descriptor(name, 1'b1);
    wait_cycles(3);

    // Beat and fetch at one edge
    if (ret_ready !== 1'b1)
      fail($sformatf("case %s: ret_ready low with both slots free", name));
    strays_sending = 1'b1;
    return_kind = RETURN_FRAGMENT;
    offer_stray(6'd9, first, first);
    rdesc_ready = 1'b1;
    wait_stray_taken(taken);
    take_edge = edge_count;
    ret_valid = 1'b0;
    return_kind = RETURN_NORMAL;
    strays_sending = 1'b0;
    if (!taken || fetch_log.size() != 1 || fetch_log[0].taken_edge != take_edge)
      fail($sformatf("case %s: beat %0d and the bitmap fetch not taken at one edge", name, first));

    // Rest of the remains
    if (first < 255) begin
      send_strays(RETURN_FRAGMENT, 6'd9, first + 1, 255, -1, 0, first_edge, last_edge);
      if (first_edge != take_edge + 1)
        fail($sformatf("case %s: beat %0d taken %0d edges after the fetch, 1 expected", name, first + 1,
                       first_edge - take_edge));
    end

    framing_wait(block);
    framing_outcome(name, 5, 0, 0);
    framing_done(name);
  endtask

  task automatic framing_remains_while_read_waits(input string name, input int index);
    bit [12:0] block;
    longint    first_edge;
    longint    last_edge;
    framing_start(name, "remains 100 to 255 while the first unit read waits for rdesc_ready");
    prepare(1);
    block = block_id(1, 'h800 + index);
    framing_victim(block, 40 + index);
    apb_write(REG_CONTROL, 32'd1);
    wait_fetch_taken(name);
    rdesc_ready = 1'b0;
    wait_descriptor(name, 1'b0);

    // Remains while the read waits
    wait_cycles(3);
    send_strays(RETURN_FRAGMENT, 6'd9, 100, 255, -1, 0, first_edge, last_edge);
    wait_cycles(3);
    rdesc_ready = 1'b1;

    framing_wait(block);
    framing_outcome(name, 5, 0, 0);
    framing_done(name);
  endtask

  // Beat 255 of the remains is taken at the edge that takes the first unit read, and beat 0 of that
  // read, numbered 3, at the next edge. The decoder is held back and the case sends the unit itself.
  task automatic framing_beat_at_read(input string name, input int index);
    bit [12:0] block;
    bit        taken;
    longint    take_edge;
    read_t     read;
    framing_start(name, "beat 255 taken with the first unit read, whose beat 0 numbered 3 follows at once");
    prepare(1);
    block = block_id(1, 'h800 + index);
    framing_victim(block, 40 + index);
    apb_write(REG_CONTROL, 32'd1);
    wait_fetch_taken(name);
    rdesc_ready = 1'b0;
    wait_descriptor(name, 1'b0);
    wait_cycles(3);

    // Beat 255 and the read at one edge
    if (ret_ready !== 1'b1)
      fail($sformatf("case %s: ret_ready low with both slots free", name));
    strays_sending = 1'b1;
    return_kind = RETURN_FRAGMENT;
    offer_stray(6'd9, 255, 255);
    rdesc_ready = 1'b1;
    wait_stray_taken(taken);
    take_edge = edge_count;
    ret_valid = 1'b0;
    return_kind = RETURN_NORMAL;
    if (!taken || read_log.size() != 1 || read_log[0].taken_edge != take_edge || read_queue.size() != 1) begin
      fail($sformatf("case %s: beat 255 and the first unit read not taken at one edge", name));
      strays_sending = 1'b0;
      framing_done(name);
      return;
    end

    // First unit from the next edge on
    read = read_queue.pop_front();
    misnumber_next_unit(3);
    send_unit(read);
    units_started++;
    strays_sending = 1'b0;
    check_misnumber_sent(name);
    if (first_beats.size() == 0 || first_beats[0].edge_taken != take_edge + 1)
      fail($sformatf("case %s: beat 0 of the first unit not taken at the edge after the read", name));

    framing_wait(block);
    framing_outcome(name, 4, 1, 0);
    framing_done(name);
  endtask

  // Power-up comes first, with no core reset since the bench released rst_n.
  task automatic run_first_unit_framing();
    first_unit_framing_case("power_up_beat_1", 1, 1'b0, 0);
    first_unit_framing_case("reset_beat_1", 1, 1'b1, 1);
    first_unit_framing_case("reset_beat_255", 255, 1'b1, 2);
    first_unit_framing_case("reset_beat_128", 128, 1'b1, 3);
    first_unit_framing_case("reset_beat_2", 2, 1'b1, 4);
    framing_whole_units("whole_units_before_fold", 5);
    framing_remains_before_fold("remains_then_beat_3", 6);
    framing_remains_across_fetch("remains_across_fetch", 7);
    framing_beats_at_fetch("beat_255_at_fetch", 8, 255);
    framing_beats_at_fetch("beats_254_255_at_fetch", 9, 254);
    framing_remains_while_fetch_waits("remains_while_fetch_waits", 10);
    framing_remains_while_read_waits("remains_while_read_waits", 11);
    framing_beat_at_read("beat_255_at_read", 12);
    if (framing_failing == "")
      framing_failing = "none";
    figure("failing_cases", framing_failing);
  endtask

  // Remains with a beat numbered 0
  // A beat numbered 0 among the remains of a cut unit starts a unit that is still part way in when the
  // first unit read after the reset is taken. That read ends the unit and drops the beat of its own
  // cycle, so the next fold loses nothing, and the remains count as an unknown-tag unit only when they
  // form a whole unit before the read.

  // The first unit's first beat frees tag 0, the lowest, so the first read offered two cycles or more
  // after that beat takes tag 0 again.
  function automatic void check_tag_reused(input string name);
    int later;
    later = -1;
    if (first_beats.size() > 0)
      foreach (read_log[index])
        if (later < 0 && read_log[index].offered_edge >= first_beats[0].edge_taken + 2)
          later = index;
    if (read_log.size() == 0 || first_beats.size() == 0 || later < 1)
      fail($sformatf("case %s: %0d reads and %0d first beats, too few to judge the first tag", name,
                     read_log.size(), first_beats.size()));
    else if (first_beats[0].location != read_log[0].location)
      fail($sformatf("case %s: first unit returned %h, first read %h", name, first_beats[0].location,
                     read_log[0].location));
    else if (read_log[later].tag != read_log[0].tag)
      fail($sformatf("case %s: read %0d on tag %0d, first unit's tag %0d not freed by its first beat", name, later,
                     read_log[later].tag, read_log[0].tag));
  endfunction

  task automatic expect_idle(input string name, input string when, input bit idle);
    bit [31:0] status;
    apb_read(REG_STATUS, status);
    if (status[STATUS_IDLE] !== idle)
      fail($sformatf("case %s: STATUS %h %s, IDLE %0d expected", name, status, when, idle));
  endtask

  task automatic self_test_refused(input string name, input string when);
    bit [31:0] status;
    bit [31:0] data;
    apb_write(REG_SELF_TEST, 32'd1);
    apb_read(REG_STATUS, status);
    apb_read(REG_SELF_TEST, data);
    if (!status[STATUS_SELF_TEST_REFUSED] || data[SELF_TEST_RUNNING] || data[SELF_TEST_DONE])
      fail($sformatf("case %s: self-test start %s not refused, STATUS %h, SELF_TEST %h", name, when, status, data));
    apb_write(REG_STATUS, 32'h0000_0100);
  endtask

  // Beats first to last on one tag, beat zero numbered 0
  task automatic send_remains(input int kind, input bit [5:0] tag, input int first, input int last, input int zero);
    longint first_edge;
    longint last_edge;
    if (zero > first && zero <= last) begin
      send_strays(kind, tag, first, zero - 1, -1, 0, first_edge, last_edge);
      send_strays(kind, tag, zero, last, 0, 0, first_edge, last_edge);
    end else begin
      send_strays(kind, tag, first, last, (zero == first) ? 0 : -1, 0, first_edge, last_edge);
    end
  endtask

  // First fold of two victims, cut by a core reset of three cycles from the cycle that offers beat
  // held of its first unit. The decoder keeps that beat through the reset and sends it and the rest of
  // the unit up to beat last after the release.
  task automatic remains_cut(input string name, input int index, input int held, input int zero, input int last,
                             output bit reached);
    bit [12:0] block;
    longint    start;
    reached = 1'b0;
    prepare(1);
    for (int victim = 0; victim < 2; victim++) begin
      block = block_id(0, 'hA00 + 2 * index + victim);
      for (int unit = 0; unit < 4; unit++)
        set_unit(block, 300 * unit + 7 * victim + index);
      insert_candidate(4 + victim, block);
    end
    bitmap_latency = 20;
    latency_low = 1;
    latency_high = 20;
    cut_unit = units_started;
    cut_beat = held;
    cut_sends_rest = 1'b1;
    cut_zero_beat = zero;
    cut_last_beat = last;
    cut_reached = 1'b0;
    cut_released = 1'b0;
    cut_done = 1'b0;
    cut_armed = 1'b1;
    apb_write(REG_CONTROL, 32'd1);
    start = edge_count;
    while (!cut_reached && edge_count < start + 20000)
      wait_cycles(1);
    if (!cut_reached) begin
      fail($sformatf("case %s: the decoder never reached beat %0d of the first unit", name, held));
      cut_armed = 1'b0;
      return;
    end

    while (edge_count < cut_fall_edge + 3)
      wait_cycles(1);
    rst_n = 1'b1;
    cut_released = 1'b1;
    start = edge_count;
    while (!cut_done && edge_count < start + 5000)
      wait_cycles(1);
    if (!cut_done) begin
      fail($sformatf("case %s: the remains were never taken", name));
      return;
    end
    wait_cycles(RELEASE_CYCLES);
    reached = 1'b1;
  endtask

  // Second fold, one victim of five units
  task automatic remains_fold(input string name, input int index, input int number, input int unknowns);
    bit [12:0] block;
    block = block_id(1, 'hA00 + index);
    clear_bitmaps();
    push_wordlines(1);
    if (number >= 0)
      misnumber_next_unit(number);
    framing_victim(block, 60 + index);
    latency_low = 1;
    apb_write(REG_CONTROL, 32'd1);
    framing_wait(block);
    if (number >= 0)
      check_misnumber_sent(name);
    check_tag_reused(name);
    framing_outcome(name, (number >= 0) ? 4 : 5, (number >= 0) ? 1 : 0, unknowns);
  endtask

  function automatic string remains_text(input int held, input int zero, input int last);
    string text;
    text = $sformatf("beat %0d held through a core reset, beats to %0d after it", held, last);
    if (zero == held)
      text = {text, ", the held beat renumbered 0"};
    else if (zero >= 0)
      text = {text, $sformatf(", beat %0d numbered 0", zero)};
    return text;
  endfunction

  task automatic remains_case(input string name, input int index, input int held, input int zero, input int last,
                              input int number);
    bit reached;
    framing_start(name, {remains_text(held, zero, last),
                         (number >= 0) ? $sformatf(", then beat 0 of the first unit numbered %0d", number) : ""});
    remains_cut(name, index, held, zero, last, reached);
    if (reached) begin
      expect_idle(name, "after the remains", zero < 0 && !(held == 0 && last < 255));
      remains_fold(name, index, number, 0);
    end
    framing_done(name);
  endtask

  // STATUS before the fold
  // A unit begun among the remains keeps the engine busy until the first unit read, however long
  // that takes.
  task automatic remains_idle_case(input string name, input int index, input int zero);
    bit reached;
    framing_start(name, {remains_text(1, zero, 255), ", STATUS and a self-test start before the fold"});
    remains_cut(name, index, 1, zero, 255, reached);
    if (reached) begin
      if (zero >= 0) begin
        expect_idle(name, "after the remains", 1'b0);
        self_test_refused(name, "after the remains");
        wait_cycles(30000);
        expect_idle(name, "30,000 cycles after the remains", 1'b0);
        self_test_refused(name, "30,000 cycles after the remains");
      end else begin
        expect_idle(name, "after the remains", 1'b1);
        self_test_after_drain($sformatf("case %s, after the remains", name));
      end
      remains_fold(name, index, -1, 0);
    end
    framing_done(name);
  endtask

  // The unit begun at beat 150 of the remains ends inside the whole unit, whose beat 150 begins the
  // next, so one unknown-tag unit is counted and a unit is part way in at the fold.
  task automatic remains_then_whole_unit(input string name, input int index);
    bit     reached;
    longint first_edge;
    longint last_edge;
    framing_start(name, {remains_text(100, 150, 255), ", then a whole unit on tag 5"});
    remains_cut(name, index, 100, 150, 255, reached);
    if (reached) begin
      send_strays(RETURN_UNKNOWN, 6'd5, 0, 255, -1, 0, first_edge, last_edge);
      check_unknown_units(name, "whole unit", 1);
      expect_idle(name, "after the whole unit", 1'b0);
      remains_fold(name, index, -1, 1);
    end
    framing_done(name);
  endtask

  // Remains while the first unit read waits
  // Beat 255 of the remains is taken at the edge that takes the read, or at the edge before it. The
  // decoder is held back and the case sends the first unit from the edge after the read, so a beat
  // of the remains that reached the running CRC fails that unit.
  task automatic remains_at_read(input string name, input int index, input int first, input int zero,
                                 input bit read_after);
    bit [12:0] block;
    bit        taken;
    bit        whole;
    int        kind;
    longint    take_edge;
    read_t     read;
    whole = first == 0 && zero < 0 && read_after;
    kind = whole ? RETURN_UNKNOWN : RETURN_FRAGMENT;
    framing_start(name, $sformatf("beats %0d to 255 on tag 9%s while the first unit read waits, beat 255 taken %s",
                                  first, (zero >= 0) ? $sformatf(" with beat %0d numbered 0", zero) : "",
                                  read_after ? "at the edge before the read" : "with the read"));
    prepare(1);
    block = block_id(1, 'hA00 + index);
    framing_victim(block, 60 + index);
    apb_write(REG_CONTROL, 32'd1);
    wait_fetch_taken(name);
    rdesc_ready = 1'b0;
    wait_descriptor(name, 1'b0);
    wait_cycles(3);
    if (ret_ready !== 1'b1)
      fail($sformatf("case %s: ret_ready low with both slots free", name));
    send_remains(kind, 6'd9, first, 254, zero);

    // Beat 255 and the read
    strays_sending = 1'b1;
    return_kind = kind;
    offer_stray(6'd9, 255, (zero == 255) ? 0 : 255);
    if (!read_after)
      rdesc_ready = 1'b1;
    wait_stray_taken(taken);
    ret_valid = 1'b0;
    return_kind = RETURN_NORMAL;
    if (read_after) begin
      rdesc_ready = 1'b1;
      wait_cycles(1);
    end
    take_edge = edge_count;
    if (!taken || read_log.size() != 1 || read_log[0].taken_edge != take_edge || read_queue.size() != 1) begin
      fail($sformatf("case %s: beat 255 and the first unit read not taken as planned", name));
      strays_sending = 1'b0;
      framing_done(name);
      return;
    end

    // First unit from the next edge on
    read = read_queue.pop_front();
    send_unit(read);
    units_started++;
    strays_sending = 1'b0;
    if (first_beats.size() == 0 || first_beats[0].edge_taken != take_edge + 1)
      fail($sformatf("case %s: beat 0 of the first unit not taken at the edge after the read", name));

    framing_wait(block);
    check_tag_reused(name);
    framing_outcome(name, 5, 0, whole ? 1 : 0);
    framing_done(name);
  endtask

  task automatic run_remains_beat_zero();
    remains_case("held_1_zero_on_255", 0, 1, 255, 255, -1);
    remains_case("held_2_zero_on_128", 1, 2, 128, 255, -1);
    remains_case("held_100_zero_on_150", 2, 100, 150, 255, -1);
    remains_case("held_200_zero_on_201", 3, 200, 201, 255, -1);
    remains_case("held_200_zero_on_255", 4, 200, 255, 255, -1);
    remains_case("held_2_renumbered_0", 5, 2, 2, 255, -1);
    remains_case("held_128_renumbered_0", 6, 128, 128, 255, -1);
    remains_case("held_0_to_99", 7, 0, -1, 99, -1);
    remains_case("held_0_to_254", 8, 0, -1, 254, -1);
    remains_idle_case("idle_zero_on_255", 9, 255);
    remains_idle_case("idle_no_zero", 10, -1);
    remains_at_read("zero_on_180_at_read", 11, 100, 180, 1'b0);
    remains_at_read("zero_on_255_at_read", 12, 100, 255, 1'b0);
    remains_at_read("unit_end_at_read", 13, 0, -1, 1'b0);
    remains_at_read("unit_end_before_read", 14, 0, -1, 1'b1);
    remains_case("zero_on_120_first_beat_3", 15, 50, 120, 255, 3);
    remains_then_whole_unit("zero_on_150_then_whole_unit", 16);
    if (framing_failing == "")
      framing_failing = "none";
    figure("failing_cases", framing_failing);
  endtask

  // Idle under invalidations
  // Three invalidations, one every four cycles, of blocks that the engine does not hold. The
  // register access starts from 0 to 13 cycles after the first, so the core samples it from 1 to 12
  // cycles after one of them.
  task automatic invalidation_train(input int seed);
    longint taken;
    wait_cycles(1);
    for (int index = 0; index < 3; index++) begin
      invalidate({1'b1, 12'hF00 + 12'(seed % 200), 14'(random_range(0, 16383))}, taken);
      if (index < 2)
        wait_cycles(3);
    end
  endtask

  task automatic access_after(input int cycles, input bit write, input bit [11:0] address,
                              input bit [31:0] write_data, output bit [31:0] read_data, output bit error_flag);
    real end_time;
    bit  ended;
    wait_cycles(cycles);
    @(posedge pclk);
    #0.001;
    apb_access_now(write, address, write_data, read_data, error_flag, end_time, ended);
  endtask

  task automatic run_idle_invalidation();
    bit [31:0] status;
    bit [31:0] data;
    bit        error_flag;
    int        idle_low;
    int        refused;
    longint    start;
    prepare(2);
    for (int index = 0; index < 5; index++)
      set_unit(block_id(0, 'h010), 700 * index + 11);
    bitmap_latency = 20;
    latency_low = 10;
    latency_high = 10;
    insert_candidate(5, block_id(0, 'h010));
    apb_write(REG_CONTROL, 32'd1);
    start = edge_count;
    while (copied_count < 5 && edge_count < start + 20000)
      wait_cycles(10);
    wait_idle(5000, status);
    check_counters("fold before the invalidations");
    apb_write(REG_STATUS, 32'h0000_0F00);
    apb_read(REG_STATUS, status);
    if (status !== 32'h0000_0003)
      fail($sformatf("STATUS reads %h after the fold, 003 expected", status));

    // STATUS reads
    idle_low = 0;
    for (int read = 0; read < 60; read++) begin
      fork
        invalidation_train(read);
        access_after(read % 14, 1'b0, REG_STATUS, 32'd0, data, error_flag);
      join
      if (!data[STATUS_IDLE]) begin
        idle_low++;
        fail($sformatf("STATUS read %0d, %0d cycles after the first invalidation, reads %h", read, read % 14, data));
      end
    end
    figure("idle_low_reads", $sformatf("%0d of 60", idle_low));

    // Self-test starts
    refused = 0;
    for (int attempt = 0; attempt < 10; attempt++) begin
      fork
        invalidation_train(100 + attempt);
        access_after(attempt, 1'b1, REG_SELF_TEST, 32'd1, data, error_flag);
      join
      if (error_flag)
        fail($sformatf("self-test start %0d ends with pslverr", attempt));
      apb_read(REG_STATUS, status);
      apb_read(REG_SELF_TEST, data);
      if (status[STATUS_SELF_TEST_REFUSED]) begin
        refused++;
        fail($sformatf("self-test start %0d, %0d cycles after the first invalidation, refused", attempt, attempt));
        apb_write(REG_STATUS, 32'h0000_0100);
        continue;
      end
      if (!data[SELF_TEST_RUNNING] && !data[SELF_TEST_DONE])
        fail($sformatf("self-test start %0d neither running nor done, SELF_TEST %h", attempt, data));
      start = edge_count;
      do begin
        wait_cycles(500);
        apb_read(REG_SELF_TEST, data);
      end while ((data[SELF_TEST_RUNNING] || !data[SELF_TEST_DONE]) && edge_count < start + 8000);
      if (data[SELF_TEST_RUNNING] || !data[SELF_TEST_DONE] || data[8:0] !== 9'd0)
        fail($sformatf("self-test %0d ended with SELF_TEST %h", attempt, data));
    end
    figure("self_test_refused", $sformatf("%0d of 10", refused));
  endtask

  // APB completion across a core reset
  // Every access here is a write of CONTROL = 1 that begins at a planned pclk edge t0, with rst_n
  // falling at t0 + fall and rising low_time later. Edges are planned 400 ns ahead, so that a
  // reset can come before the access.
  function automatic real next_pclk_rise(input real after);
    real periods;
    periods = (after - PCLK_FIRST_RISE) / PCLK_PERIOD;
    return PCLK_FIRST_RISE + PCLK_PERIOD * $ceil(periods + 1.0e-6);
  endfunction

  task automatic timed_control_write(input real fall, input real low_time, input int parity,
                                     output bit error_flag, output real end_offset, output bit ended,
                                     output bit [31:0] control, output real t0);
    bit [31:0] read_data;
    real       end_time;
    real       reset_end;
    t0 = next_pclk_rise($realtime + 400.0);
    if (parity >= 0 && $rtoi((t0 - PCLK_FIRST_RISE) / PCLK_PERIOD + 0.5) % 2 != parity)
      t0 = t0 + PCLK_PERIOD;
    reset_end = t0 + fall + low_time;
    fork
      begin
        #(t0 + fall - $realtime);
        rst_n = 1'b0;
        #(low_time);
        rst_n = 1'b1;
      end
      begin
        while ($realtime < t0 - 0.5)
          @(posedge pclk);
        #0.001;
        apb_access_now(1'b1, REG_CONTROL, 32'd1, read_data, error_flag, end_time, ended);
      end
    join
    end_offset = end_time - t0;

    // Read CONTROL once the reset and the access are both over
    if ($realtime < reset_end + RELEASE_CYCLES * CLK_PERIOD)
      #(reset_end + RELEASE_CYCLES * CLK_PERIOD - $realtime);
    apb_read(REG_CONTROL, control);
    if (control[0])
      apb_write(REG_CONTROL, 32'd0);
  endtask

  task automatic run_apb_core_reset();
    bit        error_flag;
    bit        ended;
    bit [31:0] control;
    real       end_offset;
    real       t0;
    real       fall;
    real       fourth_edge;
    int        error_runs;
    int        done_runs;
    int        late_done;
    int        executed_late;
    real       latest_refused;
    real       earliest_done;
    real       start;
    int        edge_index;
    int        done_by_edge [5];
    string     edge_counts;
    prepare(0);
    apb_edge_check = 1'b1;

    // One reset of one clk cycle, 111.6 ns into the access, for both phases of clk against t0
    for (int parity = 0; parity < 2; parity++) begin
      timed_control_write(111.6, 13.3, parity, error_flag, end_offset, ended, control, t0);
      figure($sformatf("single_reset_phase_%0d", parity),
             $sformatf("pslverr %0d, ended %0.1f ns after psel, CONTROL %0d", error_flag, end_offset, control[0]));
      if (!ended || !error_flag || control[0])
        fail($sformatf("write of CONTROL with rst_n low from 111.6 to 124.9 ns (phase %0d): pslverr %0d, CONTROL %0d afterwards; pslverr 1 and CONTROL 0 expected",
                       parity, error_flag, control[0]));
    end

    // Reset of 1 to 12 clk cycles falling 0 to 300 ns into the access
    error_runs = 0;
    done_runs = 0;
    late_done = 0;
    executed_late = 0;
    for (int index = 0; index < 5; index++)
      done_by_edge[index] = 0;
    for (int length = 1; length <= 12; length++) begin
      for (int step = 0; step < 120; step++) begin
        fall = (step < 78) ? 100.0 + 1.3 * step : 7.1 * (step - 78);
        timed_control_write(fall, length * CLK_PERIOD, -1, error_flag, end_offset, ended, control, t0);
        if (!ended)
          continue;
        if (control[0]) begin
          executed_late++;
          fail($sformatf("CONTROL reads 1 after rst_n fell %0.1f ns into the write for %0d cycles", fall, length));
        end
        if (error_flag) begin
          error_runs++;
        end else begin
          done_runs++;
          edge_index = 0;
          if (t0 + end_offset > t0 + fall)
            edge_index = 1 + $rtoi((t0 + end_offset - next_pclk_rise(t0 + fall)) / PCLK_PERIOD + 0.5);
          done_by_edge[edge_index < 4 ? edge_index : 4]++;
          // pready may rise at one of the first three pclk edges after the fall, the third only for
          // some phases of the fall, so the master takes it by the fourth.
          fourth_edge = next_pclk_rise(next_pclk_rise(next_pclk_rise(next_pclk_rise(t0 + fall)))) - t0;
          if (end_offset > fourth_edge + 0.5) begin
            late_done++;
            fail($sformatf("write ended without pslverr %0.1f ns after psel, past the fourth pclk edge after rst_n fell at %0.1f ns (%0d cycles)",
                           end_offset, fall, length));
          end
        end
      end
    end
    edge_counts = $sformatf("before the fall %0d, at edge 1: %0d, 2: %0d, 3: %0d, later: %0d", done_by_edge[0],
                            done_by_edge[1], done_by_edge[2], done_by_edge[3], done_by_edge[4]);
    figure("reset_sweep_done_by_edge", edge_counts);
    figure("reset_sweep", $sformatf("%0d runs, %0d ended with pslverr, %0d without, %0d without past the fourth edge, %0d executed after the reset, %0d edge faults",
                                    error_runs + done_runs, error_runs, done_runs, late_done, executed_late,
                                    apb_edge_faults));

    // Access start swept against the rise of a reset of three clk cycles
    latest_refused = -1000.0;
    earliest_done = 1000.0;
    for (int step = 0; step <= 173; step++) begin
      start = -60.0 + 2.3 * step;
      timed_control_write(-start - 3 * CLK_PERIOD, 3 * CLK_PERIOD, -1, error_flag, end_offset, ended, control, t0);
      if (!ended)
        continue;
      if (error_flag == control[0]) begin
        fail($sformatf("write beginning %0.1f ns after rst_n rose: pslverr %0d and CONTROL %0d", start, error_flag,
                       control[0]));
      end
      if (error_flag && start > latest_refused)
        latest_refused = start;
      if (!error_flag && start < earliest_done)
        earliest_done = start;
      if (start < 0.0 && !error_flag)
        fail($sformatf("write beginning %0.1f ns before rst_n rose was executed", -start));
      if (start > 15 * PCLK_PERIOD && error_flag)
        fail($sformatf("write beginning %0.1f ns after rst_n rose was refused", start));
    end
    figure("release_window", $sformatf("latest refused start %0.1f ns after the rise, earliest executed %0.1f ns",
                                       latest_refused, earliest_done));
    figure("apb_edge_faults", $sformatf("%0d", apb_edge_faults));
    apb_edge_check = 1'b0;
  endtask

  // Run
  task automatic finish_test();
    $display("ENGINE CASES %s at OUTSTANDING %0d: %0d errors in %0d cycles", test_name, OUTSTANDING, errors, edge_count);
    if (errors != 0) begin
      $display("ENGINE CASES FAIL: %s, %0d errors", test_name, errors);
      $fatal(1, "ENGINE CASES FAIL");
    end
    $display("ENGINE CASES PASS: %s at OUTSTANDING %0d, %0d cycles", test_name, OUTSTANDING, edge_count);
    $finish;
  endtask

  // Time-out, as an error of the bench's own
  initial begin
    real limit_us;
    limit_us = 20000.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("run passed %0.0f us", limit_us));
    finish_test();
  end

  initial begin
    bit [31:0] data;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (crc_bytes(32'hFFFFFFFF, 128'h393837363534333231, 9) != ~32'hCBF43926)
      fail("bench CRC-32 of 123456789 is wrong");

    // Both resets, then the core reset released a clk cycle after presetn
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (6) @(posedge clk);
    @(posedge pclk);
    #1;
    presetn = 1'b1;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    wait_cycles(RELEASE_CYCLES);
    expect_register(REG_ID, 32'h464F_4C44, "ID");

    case (test_name)
      "scan_rate": run_scan_rate();
      "double_victim": run_double_victim();
      "return_framing": run_return_framing();
      "first_unit_framing": run_first_unit_framing();
      "remains_beat_zero": run_remains_beat_zero();
      "idle_invalidation": run_idle_invalidation();
      "apb_core_reset": run_apb_core_reset();
      default: fail($sformatf("no test named '%s'", test_name));
    endcase
    finish_test();
  end

endmodule

`default_nettype wire
