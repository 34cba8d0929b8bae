// Self-test of the staging banks' read port 1, with stuck bits on the memory read data
`timescale 1ns / 1ps
`default_nettype none

module port1_self_test_tb;

  // March C- on 512 words is ten accesses a word: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
  // up r0. The self-test flag stays high for two more cycles, which register and compare the last read
  // word, so DONE is set at the 5122nd rising edge after the one that raised the flag.
  localparam integer WORDS = 512;
  localparam integer MARCH_CYCLES = 10 * WORDS;
  localparam integer MARCH_READS = 5 * WORDS;
  localparam integer MARCH_WRITES = 5 * WORDS;
  localparam integer DONE_CYCLES = MARCH_CYCLES + 2;

  localparam integer BANKS = 4;
  localparam integer READ_ELEMENTS = 5;
  localparam integer FIRST_STAGE_FAIL_BIT = 4;
  localparam integer CYCLE_LIMIT = 200000;
  localparam integer REPORT_LIMIT = 4;

  localparam bit [11:0] REG_ID         = 12'h000;
  localparam bit [11:0] REG_STATUS     = 12'h008;
  localparam bit [11:0] REG_SELF_TEST  = 12'h030;

  string test = "clean";

  // Clocks
  // clk runs at 75 MHz and pclk at 50 MHz, out of phase.
  reg clk = 1'b0;
  reg pclk = 1'b0;
  integer cycle = 0;

  initial begin
    #1;
    forever begin
      #6.667 clk = 1'b1;
      #6.666 clk = 1'b0;
    end
  end

  initial begin
    #3.7;
    forever #10.0 pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Engine
  reg          rst_n;
  reg          presetn;
  wire [7:0]   scan_out;
  wire         cand_ready;
  wire         bmp_ready;
  wire         bmp_inv_ready;
  wire         rdesc_valid;
  wire [47:0]  rdesc_data;
  wire         ret_ready;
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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .cand_valid    (1'b0),
    .cand_ready    (cand_ready),
    .cand_data     (64'd0),
    .bmp_valid     (1'b0),
    .bmp_ready     (bmp_ready),
    .bmp_data      (128'd0),
    .bmp_beat      (7'd0),
    .bmp_block     (13'd0),
    .bmp_inv_valid (1'b0),
    .bmp_inv_ready (bmp_inv_ready),
    .bmp_inv_data  (32'd0),
    .rdesc_valid   (rdesc_valid),
    .rdesc_ready   (1'b1),
    .rdesc_data    (rdesc_data),
    .ret_valid     (1'b0),
    .ret_ready     (ret_ready),
    .ret_data      (128'd0),
    .ret_hdr       (64'd0),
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

  // Staging bank pins
  wire [BANKS-1:0] port0_select_n;
  wire [BANKS-1:0] port0_write_n;
  wire [BANKS-1:0] port1_select_n;
  wire [8:0]       port0_address [BANKS];
  wire [8:0]       port1_address [BANKS];

  assign port0_select_n[0] = dut.u_stage_bank0.u_macro.csb0;
  assign port0_select_n[1] = dut.u_stage_bank1.u_macro.csb0;
  assign port0_select_n[2] = dut.u_stage_bank2.u_macro.csb0;
  assign port0_select_n[3] = dut.u_stage_bank3.u_macro.csb0;
  assign port0_write_n[0] = dut.u_stage_bank0.u_macro.web0;
  assign port0_write_n[1] = dut.u_stage_bank1.u_macro.web0;
  assign port0_write_n[2] = dut.u_stage_bank2.u_macro.web0;
  assign port0_write_n[3] = dut.u_stage_bank3.u_macro.web0;
  assign port1_select_n[0] = dut.u_stage_bank0.u_macro.csb1;
  assign port1_select_n[1] = dut.u_stage_bank1.u_macro.csb1;
  assign port1_select_n[2] = dut.u_stage_bank2.u_macro.csb1;
  assign port1_select_n[3] = dut.u_stage_bank3.u_macro.csb1;
  assign port0_address[0] = dut.u_stage_bank0.u_macro.addr0;
  assign port0_address[1] = dut.u_stage_bank1.u_macro.addr0;
  assign port0_address[2] = dut.u_stage_bank2.u_macro.addr0;
  assign port0_address[3] = dut.u_stage_bank3.u_macro.addr0;
  assign port1_address[0] = dut.u_stage_bank0.u_macro.addr1;
  assign port1_address[1] = dut.u_stage_bank1.u_macro.addr1;
  assign port1_address[2] = dut.u_stage_bank2.u_macro.addr1;
  assign port1_address[3] = dut.u_stage_bank3.u_macro.addr1;

  wire [31:0] port1_data [BANKS];

  assign port1_data[0] = dut.u_stage_bank0.u_macro.dout1;
  assign port1_data[1] = dut.u_stage_bank1.u_macro.dout1;
  assign port1_data[2] = dut.u_stage_bank2.u_macro.dout1;
  assign port1_data[3] = dut.u_stage_bank3.u_macro.dout1;

  // Port-1 address faults
  // In a faulty run one bank's addr1 bit is forced at the macro pin, so port 1 reads the address with that
  // bit stuck. Bank 0's bit 0 makes port 1 read the word that port 0 wrote in the cycle before.
  integer address_fault_bank = -1;
  reg     address_stuck_value = 1'b0;
  localparam integer BANK0_ADDRESS_BIT = 0;
  localparam integer BANK1_ADDRESS_BIT = 4;
  localparam integer BANK2_ADDRESS_BIT = 8;
  localparam integer BANK3_ADDRESS_BIT = 6;

  function automatic integer address_bit(input integer bank);
    case (bank)
      0: address_bit = BANK0_ADDRESS_BIT;
      1: address_bit = BANK1_ADDRESS_BIT;
      2: address_bit = BANK2_ADDRESS_BIT;
      default: address_bit = BANK3_ADDRESS_BIT;
    endcase
  endfunction

  function automatic bit [8:0] port1_expected_address(input integer bank, input bit [8:0] address);
    port1_expected_address = address;
    if (bank == address_fault_bank)
      port1_expected_address[address_bit(bank)] = address_stuck_value;
  endfunction

  // A stuck address bit turns address a into a'. Port 1 reads the other background wherever the element
  // has already passed a', which then holds the value that the element writes. Stuck at 0 gives a' < a,
  // passed in the two ascending read-write elements, and stuck at 1 gives a' > a, passed in the two
  // descending ones. Either way that is 256 words in each of the two elements, and none in up r0.
  function automatic integer predicted_other(input integer bank, input integer element);
    bit [8:0] faulty;
    predicted_other = 0;
    if (bank == address_fault_bank && element < 4) begin
      for (int address = 0; address < WORDS; address++) begin
        faulty = address[8:0];
        faulty[address_bit(bank)] = address_stuck_value;
        if (element < 2 ? faulty < address[8:0] : faulty > address[8:0])
          predicted_other++;
      end
    end
  endfunction

  // SELF_TEST.RUNNING and SELF_TEST.DONE at their source
  wire self_test_running = dut.u_self_test.running;
  wire self_test_done = dut.u_self_test.done;

  // Failures
  integer errors = 0;
  integer runs = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("PORT1 SELF-TEST ERROR at %0t, cycle %0d: %s", $time, cycle, text);
  endfunction

  // Accesses at the rising edge
  // The selects come from registers on clk, so here they still hold the values that the memory takes
  // at this edge. Every port-0 read must come with a port-1 read at the same address, and port 1 must
  // be selected in no other cycle. The word of a port-1 read comes after the falling edge and is taken
  // at the next rising edge, before the memory model clears dout1. Read elements 1 and 3 expect ones.
  bit     counting = 0;
  integer port0_reads [BANKS];
  integer port0_writes [BANKS];
  integer port1_reads [BANKS];
  integer port1_misses [BANKS];
  integer port1_extra [BANKS];
  integer address_errors [BANKS];
  integer unknown_selects [BANKS];
  integer first_access [BANKS];
  integer last_access [BANKS];
  bit     port1_pending [BANKS];
  integer port1_element [BANKS];
  integer other_background [BANKS][READ_ELEMENTS];

  always @(posedge clk) begin
    integer edge_number;
    bit reading;
    bit [31:0] background;
    edge_number = cycle + 1;
    if (counting) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (port1_pending[bank]) begin
          background = {32{port1_element[bank] % 2 == 1}};
          if (port1_data[bank] === ~background)
            other_background[bank][port1_element[bank]]++;
          port1_pending[bank] = 0;
        end

        if ($isunknown(port0_select_n[bank]) || $isunknown(port1_select_n[bank]) ||
            (port0_select_n[bank] === 1'b0 && $isunknown(port0_write_n[bank]))) begin
          unknown_selects[bank]++;
          if (unknown_selects[bank] <= REPORT_LIMIT)
            fail($sformatf("staging bank %0d: csb0 %b, web0 %b, csb1 %b at the rising edge", bank,
                           port0_select_n[bank], port0_write_n[bank], port1_select_n[bank]));
        end
        reading = port0_select_n[bank] === 1'b0 && port0_write_n[bank] === 1'b1;
        if (port0_select_n[bank] === 1'b0) begin
          if (first_access[bank] < 0)
            first_access[bank] = edge_number;
          last_access[bank] = edge_number;
          if (reading)
            port0_reads[bank]++;
          else
            port0_writes[bank]++;
        end
        if (port1_select_n[bank] === 1'b0) begin
          port1_reads[bank]++;
          if (reading) begin
            port1_pending[bank] = 1;
            port1_element[bank] = (port0_reads[bank] - 1) / WORDS < READ_ELEMENTS ?
                                  (port0_reads[bank] - 1) / WORDS : READ_ELEMENTS - 1;
          end
          if (!reading) begin
            port1_extra[bank]++;
            if (port1_extra[bank] <= REPORT_LIMIT)
              fail($sformatf("staging bank %0d: port 1 read in a cycle without a port-0 read (csb0 %b, web0 %b)",
                             bank, port0_select_n[bank], port0_write_n[bank]));
          end else if (port1_address[bank] !== port1_expected_address(bank, port0_address[bank])) begin
            address_errors[bank]++;
            if (address_errors[bank] <= REPORT_LIMIT)
              fail($sformatf("staging bank %0d: port 1 reads address %0d, port 0 address %0d, expected %0d", bank,
                             port1_address[bank], port0_address[bank],
                             port1_expected_address(bank, port0_address[bank])));
          end
        end else if (reading) begin
          port1_misses[bank]++;
          if (port1_misses[bank] <= REPORT_LIMIT)
            fail($sformatf("staging bank %0d: port-0 read of address %0d without a port-1 read", bank,
                           port0_address[bank]));
        end
      end
    end
  end

  // Self-test flag and DONE after each rising edge
  integer running_edge = -1;
  integer running_cycles = 0;
  integer done_edge = -1;

  always @(negedge clk) begin
    if (counting) begin
      if (self_test_running === 1'b1) begin
        if (running_edge < 0)
          running_edge = cycle;
        running_cycles++;
      end
      if (running_edge >= 0 && done_edge < 0 && self_test_done === 1'b1)
        done_edge = cycle;
    end
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("run passed %0d cycles", CYCLE_LIMIT));
      finish_run();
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

  // Reset
  task automatic reset_engine();
    bit [31:0] data;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (8) @(posedge clk);
    @(posedge pclk);
    #1;
    presetn = 1'b1;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (6) @(posedge clk);
    #1;
    apb_read(REG_ID, data);
    if (data !== 32'h464F4C44)
      fail($sformatf("ID reads %h", data));
  endtask

  // Stuck bits
  // One read data bit of each staging bank's macro is forced, on dout0 or dout1. The bits sit at both
  // ends and inside the word.
  reg stuck_value = 1'b0;
  localparam integer BANK0_BIT = 0;
  localparam integer BANK1_BIT = 13;
  localparam integer BANK2_BIT = 22;
  localparam integer BANK3_BIT = 31;

  function automatic integer stuck_bit(input integer bank);
    case (bank)
      0: stuck_bit = BANK0_BIT;
      1: stuck_bit = BANK1_BIT;
      2: stuck_bit = BANK2_BIT;
      default: stuck_bit = BANK3_BIT;
    endcase
  endfunction

  task automatic force_stuck(input bit port1, input integer bank);
    if (port1) begin
      case (bank)
        0: force dut.u_stage_bank0.u_macro.dout1[BANK0_BIT] = stuck_value;
        1: force dut.u_stage_bank1.u_macro.dout1[BANK1_BIT] = stuck_value;
        2: force dut.u_stage_bank2.u_macro.dout1[BANK2_BIT] = stuck_value;
        default: force dut.u_stage_bank3.u_macro.dout1[BANK3_BIT] = stuck_value;
      endcase
    end else begin
      case (bank)
        0: force dut.u_stage_bank0.u_macro.dout0[BANK0_BIT] = stuck_value;
        1: force dut.u_stage_bank1.u_macro.dout0[BANK1_BIT] = stuck_value;
        2: force dut.u_stage_bank2.u_macro.dout0[BANK2_BIT] = stuck_value;
        default: force dut.u_stage_bank3.u_macro.dout0[BANK3_BIT] = stuck_value;
      endcase
    end
  endtask

  task automatic release_stuck(input bit port1, input integer bank);
    if (port1) begin
      case (bank)
        0: release dut.u_stage_bank0.u_macro.dout1[BANK0_BIT];
        1: release dut.u_stage_bank1.u_macro.dout1[BANK1_BIT];
        2: release dut.u_stage_bank2.u_macro.dout1[BANK2_BIT];
        default: release dut.u_stage_bank3.u_macro.dout1[BANK3_BIT];
      endcase
    end else begin
      case (bank)
        0: release dut.u_stage_bank0.u_macro.dout0[BANK0_BIT];
        1: release dut.u_stage_bank1.u_macro.dout0[BANK1_BIT];
        2: release dut.u_stage_bank2.u_macro.dout0[BANK2_BIT];
        default: release dut.u_stage_bank3.u_macro.dout0[BANK3_BIT];
      endcase
    end
  endtask

  // One self-test
  // The access counts and the cycle of DONE do not depend on the memory contents, so every run checks
  // them, faulty or not. Every run also checks how many port-1 words of the other background each read
  // element gave, which is none unless an address bit is stuck.
  task automatic self_test_run(input string name, input bit [8:0] expected_fail);
    bit [31:0] data;
    bit [31:0] result;
    integer polls;
    bit seen_running;
    integer errors_before;
    errors_before = errors;
    runs++;

    apb_read(REG_STATUS, data);
    if (data[0] !== 1'b1 || data[3] !== 1'b0)
      fail($sformatf("%s: engine not idle before the start, STATUS %h", name, data));

    for (int bank = 0; bank < BANKS; bank++) begin
      port0_reads[bank] = 0;
      port0_writes[bank] = 0;
      port1_reads[bank] = 0;
      port1_misses[bank] = 0;
      port1_extra[bank] = 0;
      address_errors[bank] = 0;
      unknown_selects[bank] = 0;
      first_access[bank] = -1;
      last_access[bank] = -1;
      port1_pending[bank] = 0;
      for (int element = 0; element < READ_ELEMENTS; element++)
        other_background[bank][element] = 0;
    end
    running_edge = -1;
    running_cycles = 0;
    done_edge = -1;
    counting = 1;

    apb_write(REG_SELF_TEST, 32'd1);
    polls = 0;
    seen_running = 0;
    do begin
      apb_read(REG_SELF_TEST, data);
      if (data[17] === 1'b1)
        seen_running = 1;
      polls++;
    end while (data[16] !== 1'b1 && polls < 20000);
    repeat (4) @(posedge clk);
    #1;
    counting = 0;
    result = data;

    // Register
    if (!seen_running)
      fail($sformatf("%s: SELF_TEST.RUNNING never read 1", name));
    if (data[16] !== 1'b1 || data[17] !== 1'b0)
      fail($sformatf("%s: SELF_TEST reads %h, DONE not set", name, data));
    if (data[8:0] !== expected_fail)
      fail($sformatf("%s: FAIL reads %b, expected %b", name, data[8:0], expected_fail));
    if (data[15:9] !== 7'd0 || data[31:18] !== 14'd0)
      fail($sformatf("%s: reserved SELF_TEST bits read %h", name, data));
    apb_read(REG_STATUS, data);
    if (data[8] !== 1'b0)
      fail($sformatf("%s: STATUS.SELF_TEST_REFUSED set, STATUS %h", name, data));
    if (data[0] !== 1'b1 || data[3] !== 1'b0)
      fail($sformatf("%s: engine not idle after the self-test, STATUS %h", name, data));

    // March accesses of every staging bank
    for (int bank = 0; bank < BANKS; bank++) begin
      if (port0_reads[bank] != MARCH_READS || port0_writes[bank] != MARCH_WRITES ||
          port1_reads[bank] != MARCH_READS)
        fail($sformatf("%s: staging bank %0d made %0d port-0 reads, %0d writes and %0d port-1 reads, expected %0d, %0d and %0d",
                       name, bank, port0_reads[bank], port0_writes[bank], port1_reads[bank], MARCH_READS,
                       MARCH_WRITES, MARCH_READS));
      if (last_access[bank] - first_access[bank] + 1 != MARCH_CYCLES || first_access[bank] != running_edge + 1)
        fail($sformatf("%s: staging bank %0d accessed from edge %0d to %0d, the self-test flag rose at edge %0d",
                       name, bank, first_access[bank], last_access[bank], running_edge));
    end

    // Port-1 words of the other background
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int element = 0; element < READ_ELEMENTS; element++) begin
        if (other_background[bank][element] != predicted_other(bank, element))
          fail($sformatf("%s: staging bank %0d port 1 read the other background in %0d words of read element %0d, expected %0d",
                         name, bank, other_background[bank][element], element, predicted_other(bank, element)));
      end
    end
    if (address_fault_bank >= 0)
      $display("PORT1 SELF-TEST run %s: port 1 read the other background in %0d, %0d, %0d, %0d and %0d words of the five read elements",
               name, other_background[address_fault_bank][0], other_background[address_fault_bank][1],
               other_background[address_fault_bank][2], other_background[address_fault_bank][3],
               other_background[address_fault_bank][4]);

    // Cycle count
    if (running_edge < 0 || done_edge - running_edge != DONE_CYCLES || running_cycles != DONE_CYCLES)
      fail($sformatf("%s: DONE set %0d cycles after the self-test flag rose (flag high for %0d), expected %0d",
                     name, done_edge - running_edge, running_cycles, DONE_CYCLES));

    $display("PORT1 SELF-TEST run %s: FAIL %b, expected %b, DONE %0d cycles after the start, %0d port-0 reads, %0d writes and %0d port-1 reads a staging bank, %0d errors",
             name, result[8:0], expected_fail, done_edge - running_edge, port0_reads[0], port0_writes[0],
             port1_reads[0], errors - errors_before);
  endtask

  // Faulty runs
  // Every bank gets both stuck values, because a bank's all-zeros bit tied high hides only a port-1 bit
  // stuck at 1, and its all-ones bit only one stuck at 0. A fault-free run follows, whose FAIL must be
  // clear again.
  localparam integer FAULTS = 8;
  integer fault_bank [FAULTS];
  bit     fault_value [FAULTS];

  initial begin
    fault_bank[0] = 1;
    fault_value[0] = 1'b0;
    fault_bank[1] = 1;
    fault_value[1] = 1'b1;
    fault_bank[2] = 2;
    fault_value[2] = 1'b1;
    fault_bank[3] = 2;
    fault_value[3] = 1'b0;
    fault_bank[4] = 0;
    fault_value[4] = 1'b0;
    fault_bank[5] = 3;
    fault_value[5] = 1'b1;
    fault_bank[6] = 0;
    fault_value[6] = 1'b1;
    fault_bank[7] = 3;
    fault_value[7] = 1'b0;
  end

  task automatic run_stuck(input bit port1);
    integer bank;
    bit [8:0] expected;
    string name;
    for (int fault = 0; fault < FAULTS; fault++) begin
      bank = fault_bank[fault];
      expected = 9'd1 << (FIRST_STAGE_FAIL_BIT + bank);
      name = $sformatf("bank %0d dout%0d[%0d] stuck at %0d", bank, port1 ? 1 : 0, stuck_bit(bank), fault_value[fault]);
      stuck_value = fault_value[fault];
      force_stuck(port1, bank);
      self_test_run(name, expected);
      release_stuck(port1, bank);
    end
    self_test_run("no fault after the faulty runs", 9'd0);
  endtask

  task automatic force_address(input integer bank);
    case (bank)
      0: force dut.u_stage_bank0.u_macro.addr1[BANK0_ADDRESS_BIT] = address_stuck_value;
      1: force dut.u_stage_bank1.u_macro.addr1[BANK1_ADDRESS_BIT] = address_stuck_value;
      2: force dut.u_stage_bank2.u_macro.addr1[BANK2_ADDRESS_BIT] = address_stuck_value;
      default: force dut.u_stage_bank3.u_macro.addr1[BANK3_ADDRESS_BIT] = address_stuck_value;
    endcase
  endtask

  task automatic release_address(input integer bank);
    case (bank)
      0: release dut.u_stage_bank0.u_macro.addr1[BANK0_ADDRESS_BIT];
      1: release dut.u_stage_bank1.u_macro.addr1[BANK1_ADDRESS_BIT];
      2: release dut.u_stage_bank2.u_macro.addr1[BANK2_ADDRESS_BIT];
      default: release dut.u_stage_bank3.u_macro.addr1[BANK3_ADDRESS_BIT];
    endcase
  endtask

  // Every bank gets its address bit stuck at 0 and then at 1, and a fault-free run follows.
  task automatic run_address();
    string name;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int value = 0; value < 2; value++) begin
        name = $sformatf("bank %0d addr1[%0d] stuck at %0d", bank, address_bit(bank), value);
        address_fault_bank = bank;
        address_stuck_value = value[0];
        force_address(bank);
        self_test_run(name, 9'd1 << (FIRST_STAGE_FAIL_BIT + bank));
        release_address(bank);
        address_fault_bank = -1;
      end
    end
    self_test_run("no fault after the faulty runs", 9'd0);
  endtask

  // Report
  task automatic finish_run();
    if (runs == 0)
      fail("no self-test ran");
    if (errors != 0) begin
      $display("PORT1 SELF-TEST FAIL %s: %0d errors in %0d self-test runs", test, errors, runs);
      $fatal(1, "PORT1 SELF-TEST FAIL %s", test);
    end
    $display("PORT1 SELF-TEST PASS %s: %0d self-test runs, each done %0d cycles after the start with the expected FAIL bits",
             test, runs, DONE_CYCLES);
    $finish;
  endtask

  // Run
  // Both resets fall from X at time 0, so that every flop on an asynchronous reset sees an asserting
  // edge before the first clock edge.
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    void'($value$plusargs("test=%s", test));
    reset_engine();
    case (test)
      "clean": self_test_run("no fault", 9'd0);
      "port1_stuck": run_stuck(1'b1);
      "port0_stuck": run_stuck(1'b0);
      "port1_address": run_address();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule

`default_nettype wire
