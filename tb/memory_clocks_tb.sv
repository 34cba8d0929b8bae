// Memory port clocks of the fold engine against the port selects, in every mode
`timescale 1ns / 1ps
`default_nettype none

module memory_clocks_tb;

  localparam integer USED = 13;
  localparam integer UNUSED = 5;
  localparam integer PORT0_PINS = 9;
  localparam integer REPORT_LIMIT = 4;
  localparam integer CYCLE_LIMIT = 100000;
  localparam integer PHASES = 5;

  localparam bit [11:0] REG_ID              = 12'h000;
  localparam bit [11:0] REG_CONTROL         = 12'h004;
  localparam bit [11:0] REG_STATUS          = 12'h008;
  localparam bit [11:0] REG_COPIED_UNITS    = 12'h014;
  localparam bit [11:0] REG_GROUP_MAP_PUSH  = 12'h028;
  localparam bit [11:0] REG_GROUP_MAP_COUNT = 12'h02C;
  localparam bit [11:0] REG_SELF_TEST       = 12'h030;

  // Run settings
  // The scan run keeps one tester clock at 50 ns on both clock pins, the others run clk at
  // 13.333 ns and pclk at 20 ns.
  localparam real APB_HALF_PERIOD = 10.0;

  string test = "mission";
  bit scan_run = 1'b0;
  real high_time = 6.666;
  real low_time = 6.667;

  // Clocks
  reg clk = 1'b0;
  reg apb_clock = 1'b0;
  wire pclk = scan_run ? clk : apb_clock;
  integer cycle = 0;

  initial begin
    #1;
    forever begin
      #(low_time) clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  initial begin
    #3.7;
    forever #(APB_HALF_PERIOD) apb_clock = ~apb_clock;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Engine
  reg          rst_n;
  reg          presetn;
  reg          test_mode = 1'b0;
  reg          scan_en = 1'b0;
  reg  [7:0]   scan_in = 8'd0;
  wire [7:0]   scan_out;
  reg          cand_valid = 1'b0;
  wire         cand_ready;
  reg  [63:0]  cand_data = 64'd0;
  reg          bmp_valid = 1'b0;
  wire         bmp_ready;
  reg  [127:0] bmp_data = 128'd0;
  reg  [6:0]   bmp_beat = 7'd0;
  reg  [12:0]  bmp_block = 13'd0;
  wire         bmp_inv_ready;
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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cand_valid    (cand_valid),
    .cand_ready    (cand_ready),
    .cand_data     (cand_data),
    .bmp_valid     (bmp_valid),
    .bmp_ready     (bmp_ready),
    .bmp_data      (bmp_data),
    .bmp_beat      (bmp_beat),
    .bmp_block     (bmp_block),
    .bmp_inv_valid (1'b0),
    .bmp_inv_ready (bmp_inv_ready),
    .bmp_inv_data  (32'd0),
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

  // Macro clock pins and their selects
  // Pins 0 to 8 are the port 0 clocks of the nine memories, which the self-test uses.
  wire [USED-1:0]   port_clock;
  wire [USED-1:0]   port_select_n;
  wire [UNUSED-1:0] unused_clock;
  wire              self_test_running = dut.u_self_test.running;
  wire              core_rst_n = dut.core_rst_n;
  string            port_name [USED];
  string            unused_name [UNUSED];

  assign port_clock[0]  = dut.u_heap_bank0.u_macro.clk0;
  assign port_clock[1]  = dut.u_heap_bank1.u_macro.clk0;
  assign port_clock[2]  = dut.u_bitmap_bank0.u_macro.clk0;
  assign port_clock[3]  = dut.u_bitmap_bank1.u_macro.clk0;
  assign port_clock[4]  = dut.u_stage_bank0.u_macro.clk0;
  assign port_clock[5]  = dut.u_stage_bank1.u_macro.clk0;
  assign port_clock[6]  = dut.u_stage_bank2.u_macro.clk0;
  assign port_clock[7]  = dut.u_stage_bank3.u_macro.clk0;
  assign port_clock[8]  = dut.u_group_map.u_macro.clk0;
  assign port_clock[9]  = dut.u_stage_bank0.u_macro.clk1;
  assign port_clock[10] = dut.u_stage_bank1.u_macro.clk1;
  assign port_clock[11] = dut.u_stage_bank2.u_macro.clk1;
  assign port_clock[12] = dut.u_stage_bank3.u_macro.clk1;

  assign port_select_n[0]  = dut.u_heap_bank0.u_macro.csb0;
  assign port_select_n[1]  = dut.u_heap_bank1.u_macro.csb0;
  assign port_select_n[2]  = dut.u_bitmap_bank0.u_macro.csb0;
  assign port_select_n[3]  = dut.u_bitmap_bank1.u_macro.csb0;
  assign port_select_n[4]  = dut.u_stage_bank0.u_macro.csb0;
  assign port_select_n[5]  = dut.u_stage_bank1.u_macro.csb0;
  assign port_select_n[6]  = dut.u_stage_bank2.u_macro.csb0;
  assign port_select_n[7]  = dut.u_stage_bank3.u_macro.csb0;
  assign port_select_n[8]  = dut.u_group_map.u_macro.csb0;
  assign port_select_n[9]  = dut.u_stage_bank0.u_macro.csb1;
  assign port_select_n[10] = dut.u_stage_bank1.u_macro.csb1;
  assign port_select_n[11] = dut.u_stage_bank2.u_macro.csb1;
  assign port_select_n[12] = dut.u_stage_bank3.u_macro.csb1;

  assign unused_clock[0] = dut.u_heap_bank0.u_macro.clk1;
  assign unused_clock[1] = dut.u_heap_bank1.u_macro.clk1;
  assign unused_clock[2] = dut.u_bitmap_bank0.u_macro.clk1;
  assign unused_clock[3] = dut.u_bitmap_bank1.u_macro.clk1;
  assign unused_clock[4] = dut.u_group_map.u_macro.clk1;

  initial begin
    port_name[0] = "u_heap_bank0.u_macro.clk0";
    port_name[1] = "u_heap_bank1.u_macro.clk0";
    port_name[2] = "u_bitmap_bank0.u_macro.clk0";
    port_name[3] = "u_bitmap_bank1.u_macro.clk0";
    port_name[4] = "u_stage_bank0.u_macro.clk0";
    port_name[5] = "u_stage_bank1.u_macro.clk0";
    port_name[6] = "u_stage_bank2.u_macro.clk0";
    port_name[7] = "u_stage_bank3.u_macro.clk0";
    port_name[8] = "u_group_map.u_macro.clk0";
    port_name[9] = "u_stage_bank0.u_macro.clk1";
    port_name[10] = "u_stage_bank1.u_macro.clk1";
    port_name[11] = "u_stage_bank2.u_macro.clk1";
    port_name[12] = "u_stage_bank3.u_macro.clk1";
    unused_name[0] = "u_heap_bank0.u_macro.clk1";
    unused_name[1] = "u_heap_bank1.u_macro.clk1";
    unused_name[2] = "u_bitmap_bank0.u_macro.clk1";
    unused_name[3] = "u_bitmap_bank1.u_macro.clk1";
    unused_name[4] = "u_group_map.u_macro.clk1";
  end

  // Failures
  integer errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("MEMORY CLOCKS ERROR at %0t, cycle %0d: %s", $time, cycle, text);
  endfunction

  // Pin edges
  // Every change of a pin is seen here, so a pulse of zero width shows as a rise and a fall at one
  // time. A pulse narrower than the clk high time is a glitch, and a rise while clk is low is
  // misaligned.
  bit checking = 0;
  integer rises [USED];
  integer pulse_count [USED];
  real rise_time [USED];
  integer glitches [USED];
  integer pin_unknown [USED];
  integer unused_toggles [UNUSED];
  reg [USED-1:0] last_clock;
  reg [UNUSED-1:0] last_unused;

  initial begin
    for (int pin = 0; pin < USED; pin++) begin
      rises[pin] = 0;
      pulse_count[pin] = 0;
      rise_time[pin] = 0.0;
      glitches[pin] = 0;
      pin_unknown[pin] = 0;
    end
    for (int pin = 0; pin < UNUSED; pin++)
      unused_toggles[pin] = 0;
  end

  always @(port_clock or unused_clock) begin
    for (int pin = 0; pin < USED; pin++) begin
      if (port_clock[pin] !== last_clock[pin]) begin
        if (port_clock[pin] === 1'b1) begin
          rises[pin]++;
          rise_time[pin] = $realtime;
          if (checking && clk !== 1'b1)
            fail($sformatf("%s rises while clk is low", port_name[pin]));
        end else if (port_clock[pin] === 1'b0 && last_clock[pin] === 1'b1) begin
          if (checking && $realtime - rise_time[pin] < high_time - 0.002) begin
            glitches[pin]++;
            if (glitches[pin] <= REPORT_LIMIT)
              fail($sformatf("%s pulse of %0.3f ns, clk is high for %0.3f ns", port_name[pin],
                             $realtime - rise_time[pin], high_time));
          end
        end else if (checking && $isunknown(port_clock[pin])) begin
          pin_unknown[pin]++;
          if (pin_unknown[pin] <= REPORT_LIMIT)
            fail($sformatf("%s is %b", port_name[pin], port_clock[pin]));
        end
      end
    end
    last_clock = port_clock;

    for (int pin = 0; pin < UNUSED; pin++) begin
      if (checking && unused_clock[pin] !== last_unused[pin]) begin
        unused_toggles[pin]++;
        if (unused_toggles[pin] <= REPORT_LIMIT)
          fail($sformatf("unused %s changes to %b", unused_name[pin], unused_clock[pin]));
      end
    end
    last_unused = unused_clock;
  end

  // Selects at the rising edge
  // The selects come from registers on clk, so here they still hold the value that the memory
  // takes at this edge. The self-test flag is the gate's enable term as the latch holds it. The
  // core reset is sampled the same way, since its release comes from a synchronizer flop on clk.
  reg [USED-1:0] selected = '0;
  reg [USED-1:0] selected_before = '0;
  reg [USED-1:0] select_unknown = '0;
  reg running_at_edge = 1'b0;
  reg reset_at_edge = 1'b0;
  reg reset_before = 1'b0;
  reg reset_unknown = 1'b0;

  always @(posedge clk) begin
    selected_before = selected;
    for (int pin = 0; pin < USED; pin++) begin
      selected[pin] = port_select_n[pin] === 1'b0;
      select_unknown[pin] = $isunknown(port_select_n[pin]);
    end
    running_at_edge = self_test_running === 1'b1;
    reset_before = reset_at_edge;
    reset_at_edge = core_rst_n === 1'b0;
    reset_unknown = $isunknown(core_rst_n);
  end

  // Cycle check
  // Cycle k runs from the falling edge before rising edge k to the falling edge after it, so a
  // pulse that starts at rising edge k is counted in cycle k. In mission mode a port is clocked at
  // every edge that finds it selected, and at the edge after that, which latches it deselected.
  // The core reset sets the trailing registers, so while it is asserted every port is clocked with
  // csb high, and the first edge after the release is one more trailing edge.
  string phase_name [PHASES];
  integer phase = 0;
  integer phase_cycles [PHASES];
  integer phase_least [PHASES];
  integer phase_most [PHASES];
  integer phase_selects [PHASES];
  integer phase_idles [PHASES];
  integer pulses_in_phase [USED];
  integer edges [USED];
  integer selected_cycles [USED];
  integer trailing_cycles [USED];
  integer reset_cycles [USED];
  integer reset_trailing_cycles [USED];
  integer reset_selects [USED];
  integer idle_cycles [USED];
  integer mismatches [USED];
  integer low_in_test [USED];
  integer high_in_test [USED];
  integer unknown_in_test [USED];
  integer test_cycles_unselected [USED];
  integer checked_cycles = 0;
  integer running_cycles = 0;
  integer access_first = -1;
  integer access_last = -1;
  integer window_start = -1;
  integer window_end = -1;
  bit all_pulsed [$];
  integer all_pulsed_cycle [$];

  initial begin
    for (int index = 0; index < PHASES; index++) begin
      phase_name[index] = "";
      phase_cycles[index] = 0;
      phase_least[index] = 0;
      phase_most[index] = 0;
      phase_selects[index] = 0;
      phase_idles[index] = 0;
    end
    for (int pin = 0; pin < USED; pin++) begin
      pulses_in_phase[pin] = 0;
      edges[pin] = 0;
      selected_cycles[pin] = 0;
      trailing_cycles[pin] = 0;
      reset_cycles[pin] = 0;
      reset_trailing_cycles[pin] = 0;
      reset_selects[pin] = 0;
      idle_cycles[pin] = 0;
      mismatches[pin] = 0;
      low_in_test[pin] = 0;
      high_in_test[pin] = 0;
      unknown_in_test[pin] = 0;
      test_cycles_unselected[pin] = 0;
    end
  end

  always @(negedge clk) begin
    integer pulses;
    bit expected;
    bit every_pin;
    bit any_access;
    every_pin = 1;
    any_access = 0;
    for (int pin = 0; pin < USED; pin++) begin
      pulses = rises[pin] - pulse_count[pin];
      pulse_count[pin] = rises[pin];
      if (checking) begin
        if (test_mode) begin
          expected = 1;
          if (select_unknown[pin])
            unknown_in_test[pin]++;
          else if (selected[pin])
            low_in_test[pin]++;
          else
            high_in_test[pin]++;
        end else begin
          if (select_unknown[pin])
            fail($sformatf("select of %s is unknown at the rising edge", port_name[pin]));
          if (pin == 0 && reset_unknown)
            fail($sformatf("core_rst_n is %b at the rising edge", core_rst_n));
          expected = selected[pin] || selected_before[pin] || running_at_edge || reset_at_edge || reset_before;
          if (reset_at_edge) begin
            reset_cycles[pin]++;
            if (selected[pin] || select_unknown[pin]) begin
              reset_selects[pin]++;
              if (reset_selects[pin] <= REPORT_LIMIT)
                fail($sformatf("%s has csb %b while the core reset is asserted", port_name[pin],
                               port_select_n[pin]));
            end
          end else if (selected[pin])
            selected_cycles[pin]++;
          else if (selected_before[pin])
            trailing_cycles[pin]++;
          else if (reset_before)
            reset_trailing_cycles[pin]++;
          else
            idle_cycles[pin]++;
          if (running_at_edge && !selected[pin] && pulses != 0)
            test_cycles_unselected[pin]++;
        end
        if (pulses != 0)
          edges[pin] += pulses;
        if (pulses != (expected ? 1 : 0)) begin
          mismatches[pin]++;
          if (mismatches[pin] <= REPORT_LIMIT)
            fail($sformatf("%s pulsed %0d times, selected %b, selected a cycle before %b, self-test flag %b, core reset %b, core reset a cycle before %b, test_mode %b, scan_en %b",
                           port_name[pin], pulses, selected[pin], selected_before[pin], running_at_edge,
                           reset_at_edge, reset_before, test_mode, scan_en));
        end
        pulses_in_phase[pin] += pulses;
        if (selected[pin])
          phase_selects[phase]++;
        else if (!select_unknown[pin])
          phase_idles[phase]++;
        if (pulses != 1)
          every_pin = 0;
        if (pin < PORT0_PINS && selected[pin])
          any_access = 1;
      end
    end

    if (checking) begin
      checked_cycles++;
      phase_cycles[phase]++;
      if (running_at_edge)
        running_cycles++;
      if (!test_mode && running_at_edge && test != "self_test")
        fail("self-test flag is high in the mission run");

      // Self-test window, from the first to the last port 0 access after the start
      if (window_start >= 0 && window_end < 0) begin
        all_pulsed.push_back(every_pin);
        all_pulsed_cycle.push_back(cycle);
        if (any_access) begin
          if (access_first < 0)
            access_first = cycle;
          access_last = cycle;
        end
      end
    end

    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("run passed %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
  end

  // Phases of the scan run
  task automatic next_phase(string name);
    if (phase_name[phase] != "") begin
      close_phase();
      phase++;
    end
    phase_name[phase] = name;
    for (int pin = 0; pin < USED; pin++)
      pulses_in_phase[pin] = 0;
  endtask

  function automatic void close_phase();
    phase_least[phase] = pulses_in_phase[0];
    phase_most[phase] = pulses_in_phase[0];
    for (int pin = 1; pin < USED; pin++) begin
      if (pulses_in_phase[pin] < phase_least[phase])
        phase_least[phase] = pulses_in_phase[pin];
      if (pulses_in_phase[pin] > phase_most[phase])
        phase_most[phase] = pulses_in_phase[pin];
    end
  endfunction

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
    if (!write && $isunknown(prdata))
      fail($sformatf("APB read of %h returns unknown bits, prdata %b", address, prdata));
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

  task automatic expect_register(input bit [11:0] address, input bit [31:0] mask, input bit [31:0] expected,
                                 input string name);
    bit [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s reads %h, expected %h", name, data & mask, expected & mask));
  endtask

  // Victims
  // The units sit at both ends of a bitmap and on both sides of a beat boundary.
  localparam integer VICTIMS = 4;
  localparam integer MAX_UNITS = 3;
  localparam integer TOTAL_UNITS = 8;

  bit [12:0] victim_id [VICTIMS];
  integer victim_count [VICTIMS];
  integer victim_unit [VICTIMS][MAX_UNITS];

  initial begin
    victim_id[0] = {1'b0, 12'h011};
    victim_id[1] = {1'b1, 12'h2A5};
    victim_id[2] = {1'b0, 12'h7F0};
    victim_id[3] = {1'b1, 12'h003};
    victim_count[0] = 2;
    victim_count[1] = 3;
    victim_count[2] = 1;
    victim_count[3] = 2;
    victim_unit[0][0] = 5;
    victim_unit[0][1] = 300;
    victim_unit[0][2] = 0;
    victim_unit[1][0] = 0;
    victim_unit[1][1] = 9000;
    victim_unit[1][2] = 16383;
    victim_unit[2][0] = 127;
    victim_unit[2][1] = 0;
    victim_unit[2][2] = 0;
    victim_unit[3][0] = 4096;
    victim_unit[3][1] = 8191;
    victim_unit[3][2] = 0;
  end

  function automatic integer victim_index(input bit [12:0] id);
    victim_index = -1;
    for (int index = 0; index < VICTIMS; index++)
      if (victim_id[index] == id)
        victim_index = index;
  endfunction

  function automatic bit [127:0] bitmap_beat(input integer victim, input integer beat);
    bitmap_beat = 128'd0;
    for (int unit = 0; unit < victim_count[victim]; unit++)
      if (victim_unit[victim][unit] / 128 == beat)
        bitmap_beat[victim_unit[victim][unit] % 128] = 1'b1;
  endfunction

  task automatic insert_candidates();
    for (int index = 0; index < VICTIMS; index++) begin
      @(posedge clk);
      #1;
      cand_valid = 1'b1;
      cand_data = {32'd0, victim_id[index][11:0], 4'(index), victim_id[index][12], 15'(victim_count[index])};
      do @(negedge clk); while (cand_ready !== 1'b1);
      @(posedge clk);
      #1;
      cand_valid = 1'b0;
    end
  endtask

  // Unit data and CRC-32
  function automatic bit [127:0] unit_beat(input bit [26:0] key, input integer beat);
    bit [31:0] word;
    word = {key[26:0], 5'd0} ^ (32'h9E3779B9 * (beat + 1));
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

  function automatic bit [31:0] unit_crc(input bit [26:0] key);
    bit [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int beat = 0; beat < 256; beat++)
      crc = crc_bytes(crc, unit_beat(key, beat), 16);
    unit_crc = crc ^ 32'hFFFFFFFF;
  endfunction

  // Read descriptors
  // rdesc_ready is tied high, so every descriptor seen before a rising edge is taken at it.
  bit [12:0] fetch_queue [$];
  bit [32:0] read_queue [$];
  integer fetches = 0;
  integer reads = 0;

  always @(negedge clk) begin
    if (rdesc_valid === 1'b1 && !(scan_run && scan_en)) begin
      if (rdesc_data[33]) begin
        fetch_queue.push_back(rdesc_data[26:14]);
        fetches++;
      end else begin
        read_queue.push_back(rdesc_data[32:0]);
        reads++;
      end
    end
  end

  // Bitmap source
  bit traffic = 0;

  initial begin
    bit [12:0] id;
    integer victim;
    forever begin
      @(posedge clk);
      #1;
      if (!traffic || fetch_queue.size() == 0)
        continue;
      id = fetch_queue.pop_front();
      victim = victim_index(id);
      if (victim < 0) begin
        fail($sformatf("bitmap fetch of unknown block %h", id));
        continue;
      end
      repeat (4) @(posedge clk);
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

  // Decoder return
  initial begin
    bit [32:0] read;
    bit [31:0] crc;
    forever begin
      @(posedge clk);
      #1;
      if (!traffic || read_queue.size() == 0)
        continue;
      read = read_queue.pop_front();
      crc = unit_crc(read[26:0]);
      repeat (8) @(posedge clk);
      #1;
      for (int beat = 0; beat < 256; beat++) begin
        ret_valid = 1'b1;
        ret_data = unit_beat(read[26:0], beat);
        ret_hdr = {(beat == 255) ? crc : 32'd0, 17'd0, 8'(beat), 1'b0, read[32:27]};
        do @(negedge clk); while (ret_ready !== 1'b1);
        @(posedge clk);
        #1;
      end
      ret_valid = 1'b0;
    end
  end

  // Destination and map sinks, both always ready
  integer copied_units = 0;
  integer pad_units = 0;
  integer map_records = 0;

  always @(negedge clk) begin
    if (traffic && dst_valid === 1'b1 && dst_hdr[39:32] == 8'd255) begin
      if (dst_hdr[44])
        pad_units++;
      else
        copied_units++;
    end
    if (traffic && map_valid === 1'b1) begin
      map_records++;
      if (map_data[27])
        fail($sformatf("map-update record of unit %h marked failed", map_data[26:0]));
    end
  end

  // Fold traffic
  // The group map gets two wordlines, the heap four victims, and folding runs until every unit
  // has its record and the open group is padded.
  task automatic run_traffic();
    bit [31:0] status;
    integer polls;
    traffic = 1;
    apb_write(REG_GROUP_MAP_PUSH, 32'h0001_2000);
    apb_write(REG_GROUP_MAP_PUSH, 32'h0001_2040);
    insert_candidates();
    apb_write(REG_CONTROL, 32'd1);

    while (map_records < TOTAL_UNITS && cycle < CYCLE_LIMIT - 2000)
      @(posedge clk);
    apb_write(REG_CONTROL, 32'd0);

    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
    end while ((status[0] !== 1'b1 || status[4] !== 1'b0) && polls < 2000);
    if (status[0] !== 1'b1 || status[4] !== 1'b0)
      fail($sformatf("engine not idle after the traffic, STATUS %h", status));
    expect_register(REG_COPIED_UNITS, 32'hFFFF_FFFF, TOTAL_UNITS, "COPIED_UNITS");
    if (fetches != VICTIMS || reads != TOTAL_UNITS || copied_units != TOTAL_UNITS ||
        map_records != TOTAL_UNITS || copied_units + pad_units != 16)
      fail($sformatf("traffic: %0d fetches, %0d reads, %0d units copied, %0d padded, %0d records",
                     fetches, reads, copied_units, pad_units, map_records));
    $display("MEMORY CLOCKS traffic: %0d bitmap fetches, %0d unit reads, %0d units copied, %0d padded, %0d records",
             fetches, reads, copied_units, pad_units, map_records);
    traffic = 0;
  endtask

  // Reset
  // Checks start at the fourth edge in reset. The reset run covers the edges before it.
  task automatic reset_engine();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    checking = 1;
    repeat (4) @(posedge clk);
    @(posedge pclk);
    #1;
    presetn = 1'b1;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (6) @(posedge clk);
    #1;
    expect_register(REG_ID, 32'hFFFF_FFFF, 32'h464F4C44, "ID");
  endtask

  // Reset run
  // Every check holds from the first rising edge of clk, with both resets asserted before it.
  task automatic run_reset();
    next_phase("reset from power-up");
    #1;
    checking = 1;
    repeat (16) @(posedge clk);
    @(posedge pclk);
    #1;
    presetn = 1'b1;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (16) @(posedge clk);
    #1;
    expect_register(REG_ID, 32'hFFFF_FFFF, 32'h464F4C44, "ID");
  endtask

  // Mission run
  task automatic run_mission();
    next_phase("mission");
    reset_engine();
    run_traffic();
    repeat (20) @(posedge clk);
    #1;
  endtask

  // Self-test run
  task automatic run_self_test();
    bit [31:0] data;
    integer polls;
    bit seen_running;
    next_phase("mission and self-test");
    reset_engine();
    apb_write(REG_GROUP_MAP_PUSH, 32'h0000_0A00);
    repeat (10) @(posedge clk);
    #1;

    window_start = cycle;
    apb_write(REG_SELF_TEST, 32'd1);
    polls = 0;
    seen_running = 0;
    do begin
      apb_read(REG_SELF_TEST, data);
      if (data[17])
        seen_running = 1;
      polls++;
    end while (data[16] !== 1'b1 && polls < 20000);
    window_end = cycle;

    if (!seen_running)
      fail("SELF_TEST.RUNNING never read 1");
    if (data[16] !== 1'b1 || data[17] !== 1'b0 || data[8:0] !== 9'd0)
      fail($sformatf("self-test ends with SELF_TEST %h", data));
    else
      $display("MEMORY CLOCKS self-test: SELF_TEST reads %h, DONE with no failing memory", data);
    expect_register(REG_STATUS, 32'h0000_0100, 32'd0, "STATUS.SELF_TEST_REFUSED");
    expect_register(REG_GROUP_MAP_COUNT, 32'h0000_01FF, 32'd0, "GROUP_MAP_COUNT after the self-test");

    apb_write(REG_GROUP_MAP_PUSH, 32'h0000_0B00);
    expect_register(REG_GROUP_MAP_COUNT, 32'h0000_01FF, 32'd1, "GROUP_MAP_COUNT");
    repeat (20) @(posedge clk);
    #1;
  endtask

  // Scan run
  // Capture with the reset held, capture with fold traffic, a long shift with both resets held,
  // then patterns of a short shift and one capture. scan_en and the resets change at falling edges.
  task automatic run_scan();
    test_mode = 1'b1;
    scan_en = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    next_phase("capture, resets asserted");
    #1;
    checking = 1;
    repeat (20) @(posedge clk);

    next_phase("capture, fold traffic");
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    expect_register(REG_ID, 32'hFFFF_FFFF, 32'h464F4C44, "ID");
    run_traffic();

    next_phase("shift, resets asserted");
    @(negedge clk);
    scan_en = 1'b1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (300) begin
      @(negedge clk);
      scan_in = 8'($urandom());
    end

    next_phase("shift and capture patterns");
    rst_n = 1'b1;
    presetn = 1'b1;
    for (int pattern = 0; pattern < 16; pattern++) begin
      repeat (12) begin
        @(negedge clk);
        scan_in = 8'($urandom());
      end
      scan_en = 1'b0;
      @(negedge clk);
      scan_en = 1'b1;
    end
    @(negedge clk);
    scan_en = 1'b0;
    repeat (4) @(posedge clk);
    #1;
  endtask

  // Report
  task automatic finish_run();
    integer window_misses;
    integer window_cycles;
    checking = 0;
    close_phase();

    // Per pin
    for (int pin = 0; pin < USED; pin++) begin
      if (test_mode)
        $display("MEMORY CLOCKS %s %6d edges in %6d cycles, select low %0d, high %0d, unknown %0d, %0d mismatches, %0d glitches",
                 port_name[pin], edges[pin], checked_cycles, low_in_test[pin], high_in_test[pin],
                 unknown_in_test[pin], mismatches[pin], glitches[pin]);
      else
        $display("MEMORY CLOCKS %s %6d edges, %6d selected, %6d trailing, %6d idle, %6d in core reset, %0d trailing after it, %0d pulses in self-test cycles with select high, %0d mismatches, %0d glitches",
                 port_name[pin], edges[pin], selected_cycles[pin], trailing_cycles[pin], idle_cycles[pin],
                 reset_cycles[pin], reset_trailing_cycles[pin], test_cycles_unselected[pin], mismatches[pin],
                 glitches[pin]);
      if (test == "mission" && (selected_cycles[pin] == 0 || trailing_cycles[pin] == 0 || idle_cycles[pin] == 0))
        fail($sformatf("%s was not selected, trailing and idle each at least once", port_name[pin]));
      if (test == "reset" && (reset_cycles[pin] == 0 || reset_trailing_cycles[pin] != 1))
        fail($sformatf("%s saw %0d core reset cycles and %0d trailing cycles after the release, expected some and 1",
                       port_name[pin], reset_cycles[pin], reset_trailing_cycles[pin]));
      if (test == "scan" && (low_in_test[pin] == 0 || high_in_test[pin] == 0))
        fail($sformatf("%s did not see both select values in test mode", port_name[pin]));
    end
    for (int pin = 0; pin < UNUSED; pin++)
      $display("MEMORY CLOCKS unused %s %0d changes, now %b", unused_name[pin], unused_toggles[pin],
               unused_clock[pin]);
    for (int pin = 0; pin < UNUSED; pin++)
      if (unused_clock[pin] !== 1'b0)
        fail($sformatf("unused %s is %b", unused_name[pin], unused_clock[pin]));

    // Per phase
    for (int index = 0; index <= phase; index++) begin
      $display("MEMORY CLOCKS phase %s: %0d clk cycles, %0d to %0d pulses a pin, select low %0d and high %0d pin cycles",
               phase_name[index], phase_cycles[index], phase_least[index], phase_most[index],
               phase_selects[index], phase_idles[index]);
      if (scan_run && (phase_least[index] != phase_cycles[index] || phase_most[index] != phase_cycles[index]))
        fail($sformatf("phase %s: a pin missed a clk pulse", phase_name[index]));
    end

    // Self-test window
    if (test == "self_test") begin
      window_misses = 0;
      window_cycles = 0;
      for (int index = 0; index < all_pulsed.size(); index++) begin
        if (all_pulsed_cycle[index] >= access_first && all_pulsed_cycle[index] <= access_last) begin
          window_cycles++;
          if (!all_pulsed[index]) begin
            window_misses++;
            if (window_misses <= REPORT_LIMIT)
              fail($sformatf("self-test cycle %0d: a memory clock pin did not pulse", all_pulsed_cycle[index]));
          end
        end
      end
      $display("MEMORY CLOCKS self-test accesses from cycle %0d to %0d (%0d cycles), self-test flag high %0d cycles, %0d cycles without a pulse on every pin",
               access_first, access_last, window_cycles, running_cycles, window_misses);
      if (access_first < 0 || window_cycles < 5000)
        fail($sformatf("self-test window of %0d cycles is too short", window_cycles));
    end

    if (checked_cycles < 32)
      fail($sformatf("only %0d cycles checked", checked_cycles));

    if (errors != 0) begin
      $display("MEMORY CLOCKS FAIL %s: %0d errors in %0d cycles", test, errors, checked_cycles);
      $fatal(1, "MEMORY CLOCKS FAIL %s", test);
    end
    $display("MEMORY CLOCKS PASS %s: %0d cycles checked", test, checked_cycles);
    $finish;
  endtask

  // Run
  // Both resets fall at 0.5 ns with test_mode high, so that the synchronizers pass the fall straight
  // through and every flop on an asynchronous reset sees an asserting edge before the first clock edge.
  // A reset held low from time 0 gives the two-state simulator no edge at all, because it starts the
  // synchronizer outputs at 0, and the trailing registers would stay clear until the first clk edge.
  initial begin
    rst_n = 1'b1;
    presetn = 1'b1;
    test_mode = 1'b1;
    #0.5;
    rst_n = 1'b0;
    presetn = 1'b0;
    #0.25;
    test_mode = 1'b0;
    void'($value$plusargs("test=%s", test));
    if (test == "scan") begin
      scan_run = 1'b1;
      high_time = 25.0;
      low_time = 25.0;
    end
    if (crc_bytes(32'hFFFFFFFF, 128'h393837363534333231, 9) != ~32'hCBF43926)
      fail("bench CRC-32 of 123456789 is wrong");
    case (test)
      "reset": run_reset();
      "mission": run_mission();
      "self_test": run_self_test();
      "scan": run_scan();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule

`default_nettype wire
