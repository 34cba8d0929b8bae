// Return-tag lookup of the read issuer, judged on the map-update records
`timescale 1ns / 1ps
`default_nettype none

module issuer_lookup_tb;

  localparam integer OUTSTANDING = 40;
  localparam integer VICTIMS = 3;
  localparam integer VICTIM_UNITS = 40;
  localparam integer TOTAL_UNITS = VICTIMS * VICTIM_UNITS;
  localparam integer WORDLINES = (TOTAL_UNITS + 15) / 16;
  localparam integer LOCATION_BITS = 27;
  localparam integer IDLE_RETURN_CYCLES = 1000;
  localparam integer CYCLE_LIMIT = 100000;
  localparam integer REPORT_LIMIT = 20;

  localparam bit [11:0] REG_CONTROL        = 12'h004;
  localparam bit [11:0] REG_STATUS         = 12'h008;
  localparam bit [11:0] REG_COPIED_UNITS   = 12'h014;
  localparam bit [11:0] REG_STALE_UNITS    = 12'h018;
  localparam bit [11:0] REG_GROUP_MAP_PUSH = 12'h028;

  // Clocks
  reg clk = 1'b0;
  reg pclk = 1'b0;
  integer cycle = 0;

  initial forever #6.6665 clk = ~clk;

  initial begin
    #3.7;
    forever #10 pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Engine
  reg          rst_n;
  reg          presetn;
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

  fold_engine dut (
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
    .rdesc_ready   (1'b1),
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

  // Failures
  integer errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ISSUER LOOKUP ERROR at cycle %0d: %s", cycle, text);
  endfunction

  // Victims
  // Victim 0 sets every pool and block bit of the location and victim 1 clears them. The decoder
  // holds its returns until every tag is in use, so tag t carries unit t of each victim, and the
  // unit numbers give every tag both values of every unit bit: 0x3FC0 + t and t, then bits 5:0
  // inverted in victim 2.
  bit [12:0] victim_id [VICTIMS];
  bit [13:0] victim_unit [VICTIMS][VICTIM_UNITS];
  bit        planned [bit [26:0]];

  initial begin
    victim_id[0] = {1'b1, 12'hFFF};
    victim_id[1] = {1'b0, 12'h000};
    victim_id[2] = {1'b0, 12'h5C3};
    for (int unit = 0; unit < VICTIM_UNITS; unit++) begin
      victim_unit[0][unit] = 14'h3FC0 + 14'(unit);
      victim_unit[1][unit] = 14'(unit);
      victim_unit[2][unit] = {2'b00, 6'(unit), 6'(63 - unit)};
    end
    for (int victim = 0; victim < VICTIMS; victim++)
      for (int unit = 0; unit < VICTIM_UNITS; unit++)
        planned[{victim_id[victim], victim_unit[victim][unit]}] = 1'b0;
  end

  function automatic integer victim_index(input bit [12:0] id);
    victim_index = -1;
    for (int index = 0; index < VICTIMS; index++)
      if (victim_id[index] == id)
        victim_index = index;
  endfunction

  function automatic bit [127:0] bitmap_beat(input integer victim, input integer beat);
    bitmap_beat = 128'd0;
    for (int unit = 0; unit < VICTIM_UNITS; unit++)
      if (victim_unit[victim][unit] / 128 == beat)
        bitmap_beat[victim_unit[victim][unit] % 128] = 1'b1;
  endfunction

  // Counts 40, 41 and 42 pop the victims in order
  task automatic insert_candidates();
    for (int index = 0; index < VICTIMS; index++) begin
      @(posedge clk);
      #1;
      cand_valid = 1'b1;
      cand_data = {32'd0, victim_id[index][11:0], 4'd0, victim_id[index][12], 15'(VICTIM_UNITS + index)};
      do @(negedge clk); while (cand_ready !== 1'b1);
      @(posedge clk);
      #1;
      cand_valid = 1'b0;
    end
  endtask

  // Unit data and CRC-32
  function automatic bit [127:0] unit_beat(input bit [26:0] location, input integer beat);
    bit [31:0] word;
    word = {location, 5'd0} ^ (32'h9E3779B9 * (beat + 1));
    unit_beat = {word ^ 32'h5A5A0F0F, ~word, {word[15:0], word[31:16]}, word};
  endfunction

  function automatic bit [31:0] crc_bytes(input bit [31:0] crc, input bit [127:0] data, input integer count);
    for (int index = 0; index < count; index++) begin
      crc = crc ^ {24'd0, data[8 * index +: 8]};
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    end
    crc_bytes = crc;
  endfunction

  function automatic bit [31:0] unit_crc(input bit [26:0] location);
    bit [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int beat = 0; beat < 256; beat++)
      crc = crc_bytes(crc, unit_beat(location, beat), 16);
    unit_crc = crc ^ 32'hFFFFFFFF;
  endfunction

  // Invalidations
  // With +invalidate every unit is invalidated as soon as its read descriptor is taken, while it waits
  // on its tag. The three victims give tag t's stored location both values of every bit, so each tag's
  // compare meets an exact invalidation at both values. Every unit must come back stale, with no
  // record.
  localparam integer INVALIDATED_VICTIMS = 3;
  bit        invalidate_mode;
  bit [26:0] invalidation_queue [$];
  bit        invalidated [bit [26:0]];
  bit        invalidated_value [OUTSTANDING][LOCATION_BITS][2];
  integer    invalidations = 0;
  integer    stale_returns = 0;

  initial begin
    invalidate_mode = $test$plusargs("invalidate");
    for (int tag = 0; tag < OUTSTANDING; tag++)
      for (int position = 0; position < LOCATION_BITS; position++) begin
        invalidated_value[tag][position][0] = 1'b0;
        invalidated_value[tag][position][1] = 1'b0;
      end
  end

  initial begin
    forever begin
      @(posedge clk);
      #1;
      if (invalidation_queue.size() == 0)
        continue;
      bmp_inv_valid = 1'b1;
      bmp_inv_data = {5'd0, invalidation_queue.pop_front()};
      do @(negedge clk); while (bmp_inv_ready !== 1'b1);
      @(posedge clk);
      #1;
      bmp_inv_valid = 1'b0;
      invalidations++;
    end
  end

  // Read descriptors
  // rdesc_ready is tied high, so every descriptor seen before a rising edge is taken at it.
  bit [12:0] fetch_queue [$];
  bit [32:0] read_queue [$];
  bit        tag_in_use [OUTSTANDING];
  bit [26:0] tag_location [OUTSTANDING];
  integer    fetches = 0;
  integer    reads = 0;
  integer    tags_out = 0;
  integer    most_tags_out = 0;
  integer    last_read_cycle = 0;

  initial
    for (int tag = 0; tag < OUTSTANDING; tag++)
      tag_in_use[tag] = 1'b0;

  always @(negedge clk) begin
    bit [5:0] tag;
    bit [26:0] location;
    if (rdesc_valid === 1'b1) begin
      tag = rdesc_data[32:27];
      location = rdesc_data[26:0];
      if (rdesc_data[47:34] !== 14'd0)
        fail($sformatf("descriptor %h has reserved bits set", rdesc_data));
      if (rdesc_data[33]) begin
        fetch_queue.push_back(rdesc_data[26:14]);
        fetches++;
      end else if (tag >= OUTSTANDING || tag_in_use[tag]) begin
        fail($sformatf("unit read %h on tag %0d, which is out of range or in use", location, tag));
      end else if (!planned.exists(location) || planned[location]) begin
        fail($sformatf("unit read %h on tag %0d, which no bitmap holds or which was read already", location, tag));
      end else begin
        planned[location] = 1'b1;
        tag_in_use[tag] = 1'b1;
        tag_location[tag] = location;
        read_queue.push_back({tag, location});
        if (invalidate_mode && victim_index(location[26:14]) < INVALIDATED_VICTIMS) begin
          invalidation_queue.push_back(location);
          invalidated[location] = 1'b1;
          for (int position = 0; position < LOCATION_BITS; position++)
            invalidated_value[tag][position][location[position]] = 1'b1;
        end
        reads++;
        tags_out++;
        if (tags_out > most_tags_out)
          most_tags_out = tags_out;
        last_read_cycle = cycle;
      end
    end
  end

  // Bitmap source
  initial begin
    bit [12:0] id;
    integer victim;
    forever begin
      @(posedge clk);
      #1;
      if (fetch_queue.size() == 0)
        continue;
      id = fetch_queue.pop_front();
      victim = victim_index(id);
      if (victim < 0) begin
        fail($sformatf("bitmap fetch of unknown block %h", id));
        continue;
      end
      repeat (20) @(posedge clk);
      #1;
      for (int beat = 0; beat < 128; beat++) begin
        bmp_valid = 1'b1;
        bmp_block = id;
        bmp_beat = 7'(beat);
        bmp_data = bitmap_beat(victim, beat);
        do @(negedge clk); while (bmp_ready !== 1'b1);
        @(posedge clk);
        #1;
      end
      bmp_valid = 1'b0;
    end
  end

  // Decoder
  // Returns wait until every tag is in use, or until no read has come for a while at the end.
  // Each return carries the location that the descriptor on its tag asked for.
  typedef struct {
    bit [5:0]  tag;
    bit [26:0] location;
  } returned_t;

  returned_t returned [$];

  initial begin
    bit [32:0] read;
    bit [31:0] crc;
    returned_t item;
    forever begin
      @(posedge clk);
      #1;
      if (read_queue.size() == 0)
        continue;
      if (read_queue.size() < OUTSTANDING && cycle - last_read_cycle < IDLE_RETURN_CYCLES)
        continue;
      read = read_queue.pop_front();
      crc = unit_crc(read[26:0]);
      for (int beat = 0; beat < 256; beat++) begin
        ret_valid = 1'b1;
        ret_data = unit_beat(read[26:0], beat);
        ret_hdr = {(beat == 255) ? crc : 32'd0, 17'd0, 8'(beat), 1'b0, read[32:27]};
        do @(negedge clk); while (ret_ready !== 1'b1);
        if (beat == 0) begin
          tag_in_use[read[32:27]] = 1'b0;
          tags_out--;
        end
        @(posedge clk);
        #1;
      end
      ret_valid = 1'b0;
      item.tag = read[32:27];
      item.location = read[26:0];
      if (invalidated.exists(read[26:0]))
        stale_returns++;
      else
        returned.push_back(item);
    end
  end

  // Destination and map-update records
  // Both sinks are always ready. Records follow the order of the units' last return beats, and
  // every record must carry the location that its tag was given.
  integer copied_units = 0;
  integer pad_units = 0;
  integer records = 0;
  bit     seen_value [OUTSTANDING][LOCATION_BITS][2];

  initial
    for (int tag = 0; tag < OUTSTANDING; tag++)
      for (int position = 0; position < LOCATION_BITS; position++) begin
        seen_value[tag][position][0] = 1'b0;
        seen_value[tag][position][1] = 1'b0;
      end

  always @(negedge clk) begin
    returned_t expected;
    if (dst_valid === 1'b1 && dst_hdr[39:32] == 8'd255) begin
      if (dst_hdr[44])
        pad_units++;
      else
        copied_units++;
    end
    if (map_valid === 1'b1) begin
      if (returned.size() == 0) begin
        fail($sformatf("map-update record %h with no returned unit behind it", map_data));
      end else begin
        expected = returned.pop_front();
        if (map_data[26:0] !== expected.location)
          fail($sformatf("map-update record %0d: old location %h, but tag %0d was read for %h (bits %h differ)",
                         records, map_data[26:0], expected.tag, expected.location,
                         map_data[26:0] ^ expected.location));
        if (map_data[27] !== 1'b0)
          fail($sformatf("map-update record %0d of %h marked failed", records, expected.location));
        if (map_data[95:64] !== 32'(records))
          fail($sformatf("map-update record %0d has sequence %0d", records, map_data[95:64]));
        for (int position = 0; position < LOCATION_BITS; position++)
          seen_value[expected.tag][position][expected.location[position]] = 1'b1;
      end
      records++;
    end
  end

  // APB master
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                            output bit [31:0] read_data, output bit error_flag);
    integer waited;
    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write_data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waited = 0;
    do begin
      @(negedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < 2000);
    if (pready !== 1'b1)
      fail($sformatf("APB access to %h never completed", address));
    read_data = prdata;
    error_flag = pslverr;
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] read_data;
    bit error_flag;
    apb_access(1'b1, address, data, read_data, error_flag);
    if (error_flag !== 1'b0)
      fail($sformatf("APB write of %h to %h ends with pslverr", data, address));
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] data);
    bit error_flag;
    apb_access(1'b0, address, 32'd0, data, error_flag);
    if (error_flag !== 1'b0)
      fail($sformatf("APB read of %h ends with pslverr", address));
  endtask

  // End of the run
  task automatic finish_run();
    integer missing;
    integer unread;
    missing = 0;
    for (int tag = 0; tag < OUTSTANDING; tag++)
      for (int position = 0; position < LOCATION_BITS; position++)
        for (int value = 0; value < 2; value++)
          if (invalidate_mode ? !invalidated_value[tag][position][value] : !seen_value[tag][position][value]) begin
            missing++;
            if (missing <= 4)
              fail($sformatf("no %s checked tag %0d with location bit %0d at %0d",
                             invalidate_mode ? "invalidation" : "record", tag, position, value));
          end
    unread = 0;
    foreach (planned[location])
      if (!planned[location])
        unread++;
    if (!invalidate_mode && !seen_value[5][20][1])
      fail("tag 5 never returned a location with bit 20 set");
    if (invalidate_mode && (invalidations != expected_stale || stale_returns != expected_stale))
      fail($sformatf("%0d invalidations taken and %0d invalidated units returned, %0d expected", invalidations,
                     stale_returns, expected_stale));
    if (most_tags_out < 6)
      fail($sformatf("at most %0d reads were outstanding", most_tags_out));
    if (reads != TOTAL_UNITS || unread != 0 || records != expected_records || returned.size() != 0 ||
        copied_units != expected_records || copied_units + pad_units != 16 * ((expected_records + 15) / 16))
      fail($sformatf("%0d reads, %0d units never read, %0d records, %0d returns without a record, %0d units copied, %0d padded",
                     reads, unread, records, returned.size(), copied_units, pad_units));
    $display("ISSUER LOOKUP %0d bitmap fetches, %0d reads, %0d records, %0d invalidated, up to %0d tags out, %0d of %0d tag, bit and value cases checked",
             fetches, reads, records, stale_returns, most_tags_out, 2 * OUTSTANDING * LOCATION_BITS - missing,
             2 * OUTSTANDING * LOCATION_BITS);
    if (errors != 0) begin
      $display("ISSUER LOOKUP FAIL: %0d errors in %0d cycles", errors, cycle);
      $fatal(1, "ISSUER LOOKUP FAIL");
    end
    $display("ISSUER LOOKUP PASS: %0d records checked in %0d cycles", records, cycle);
    $finish;
  endtask

  initial begin
    wait (cycle > CYCLE_LIMIT);
    fail($sformatf("run passed %0d cycles", CYCLE_LIMIT));
    finish_run();
  end

  // Run
  integer expected_stale;
  integer expected_records;

  initial begin
    bit [31:0] status;
    bit [31:0] copied;
    bit [31:0] stale;
    integer polls;
    expected_stale = $test$plusargs("invalidate") ? INVALIDATED_VICTIMS * VICTIM_UNITS : 0;
    expected_records = TOTAL_UNITS - expected_stale;
    rst_n = 1'b0;
    presetn = 1'b0;
    if (crc_bytes(32'hFFFFFFFF, 128'h393837363534333231, 9) != ~32'hCBF43926)
      fail("bench CRC-32 of 123456789 is wrong");
    repeat (6) @(posedge clk);
    #1;
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (6) @(posedge clk);

    for (int wordline = 0; wordline < WORDLINES; wordline++)
      apb_write(REG_GROUP_MAP_PUSH, 32'h0002_0000 + 32'(64 * wordline));
    insert_candidates();
    apb_write(REG_CONTROL, 32'd1);

    while ((records < expected_records || stale_returns < expected_stale) && cycle < CYCLE_LIMIT - 5000)
      @(posedge clk);
    apb_write(REG_CONTROL, 32'd0);

    // Idle, with the last group padded
    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
    end while ((status[0] !== 1'b1 || status[4] !== 1'b0) && polls < 2000);
    if (status[0] !== 1'b1 || status[4] !== 1'b0)
      fail($sformatf("engine not idle after the traffic, STATUS %h", status));
    apb_read(REG_COPIED_UNITS, copied);
    if (copied !== expected_records)
      fail($sformatf("COPIED_UNITS reads %0d, %0d expected", copied, expected_records));
    apb_read(REG_STALE_UNITS, stale);
    if (stale !== expected_stale)
      fail($sformatf("STALE_UNITS reads %0d, %0d expected", stale, expected_stale));
    finish_run();
  end

endmodule

`default_nettype wire
