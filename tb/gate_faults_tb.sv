// Memory self-test of the fold engine alone, for the gate fault runs
`timescale 1ns / 1ps
`default_nettype none

module gate_faults_tb;

  localparam bit [11:0] REG_ID             = 12'h000;
  localparam bit [11:0] REG_STATUS         = 12'h008;
  localparam bit [11:0] REG_GROUP_MAP_PUSH = 12'h028;
  localparam bit [11:0] REG_SELF_TEST      = 12'h030;
  localparam integer    POLL_LIMIT = 4000;

  // Clocks
  reg clk = 1'b0;
  reg pclk = 1'b0;
  integer cycle = 0;

  initial forever #6.6665 clk = ~clk;

  initial begin
    #3.7;
    forever #10 pclk = ~pclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Engine
  reg          rst_n = 1'b0;
  reg          presetn = 1'b0;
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

  // APB master
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                            output logic [31:0] read_data);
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
      $fatal(1, "GATE FAULTS APB access to %h never completed", address);
    read_data = prdata;
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  // Run
  // One wordline address goes into the group map first, so that the self-test starts on a memory
  // that holds data. The verdict names each fail bit that is not 0, with its value.
  initial begin
    logic [31:0] data;
    integer polls;
    string verdict;

    repeat (8) @(posedge clk);
    @(posedge pclk);
    #1;
    presetn = 1'b1;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    apb_access(1'b0, REG_ID, 32'd0, data);
    if (data !== 32'h464F4C44)
      $fatal(1, "GATE FAULTS ID reads %h", data);
    apb_access(1'b1, REG_GROUP_MAP_PUSH, 32'h0000_0A00, data);
    repeat (10) @(posedge clk);

    apb_access(1'b1, REG_SELF_TEST, 32'd1, data);
    polls = 0;
    do begin
      apb_access(1'b0, REG_SELF_TEST, 32'd0, data);
      polls++;
    end while (data[16] !== 1'b1 && polls < POLL_LIMIT);
    $display("GATE FAULTS SELF_TEST reads %b after %0d polls, cycle %0d", data, polls, cycle);

    if (data[16] !== 1'b1)
      verdict = "no DONE";
    else if (data[8:0] === 9'd0)
      verdict = "pass";
    else begin
      verdict = "FAIL";
      for (int memory = 0; memory < 9; memory++)
        if (data[memory] !== 1'b0)
          verdict = {verdict, $sformatf(" %0d=%b", memory, data[memory])};
    end
    $display("GATE FAULTS SELF-TEST %s", verdict);
    $finish;
  end

endmodule

`default_nettype wire
