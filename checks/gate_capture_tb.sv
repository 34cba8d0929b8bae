// Scan capture of the memory port gate enables on a stitched fold_engine netlist
`timescale 1ns / 1ps
`default_nettype none

module gate_capture_tb;

  localparam real PERIOD = 50.0;

  reg        clk = 1'b0;
  reg        pclk = 1'b0;
  reg        test_mode = 1'b1;
  reg        scan_en = 1'b1;
  reg  [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

  // Tied outputs of the functional ports
  wire        cand_ready, bmp_ready, bmp_inv_ready, rdesc_valid, ret_ready;
  wire        dst_valid, map_valid, pt_out_valid, pt_out_last, pready, pslverr;
  wire [47:0] rdesc_data;
  wire [127:0] dst_data;
  wire [63:0] dst_hdr;
  wire [95:0] map_data;
  wire [255:0] pt_out_data;
  wire [31:0] pt_out_strb;
  wire [31:0] prdata;

  // Both resets stay released. In test mode they reach the registers past the synchronizers, so the
  // capture edge would clear the observation registers otherwise.
  fold_engine dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .pclk          (pclk),
    .presetn       (1'b1),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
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
    .rdesc_ready   (1'b0),
    .rdesc_data    (rdesc_data),
    .ret_valid     (1'b0),
    .ret_ready     (ret_ready),
    .ret_data      (128'd0),
    .ret_hdr       (64'd0),
    .dst_valid     (dst_valid),
    .dst_ready     (1'b0),
    .dst_data      (dst_data),
    .dst_hdr       (dst_hdr),
    .map_valid     (map_valid),
    .map_ready     (1'b0),
    .map_data      (map_data),
    .pt_in_data    (256'd0),
    .pt_in_strb    (32'd0),
    .pt_in_valid   (1'b0),
    .pt_in_last    (1'b0),
    .pt_out_data   (pt_out_data),
    .pt_out_strb   (pt_out_strb),
    .pt_out_valid  (pt_out_valid),
    .pt_out_last   (pt_out_last),
    .paddr         (12'd0),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .pwdata        (32'd0),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr)
  );

  // Chain loads, observation places, branch faults and probes of this netlist
  `include "gate_capture_cases.svh"

  // Shift
  // Each shift loads the next run while the previous run's capture comes out. Before edge k the last
  // register of a chain of length L shows position L - 1 - k, and the bit driven before edge k ends at
  // position SHIFT - 1 - k. Both clocks pulse together, as the tester drives them in shift.
  task automatic shift(input integer load_case, input integer unload_case, output reg observed);
    integer edge_count;
    integer chain;
    integer bit_index;
    begin
      observed = 1'bx;
      for (edge_count = 0; edge_count < SHIFT; edge_count = edge_count + 1) begin
        bit_index = SHIFT - 1 - edge_count;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
          scan_in[chain] = load_case >= 0 ? load[load_case][chain][bit_index] : 1'b0;
        end
        #(PERIOD / 2);
        if (unload_case >= 0 && edge_count == chain_length[observation_chain[unload_case]] - 1
                                               - observation_position[unload_case]) begin
          observed = scan_out[observation_chain[unload_case]];
        end
        clk = 1'b1;
        pclk = 1'b1;
        #(PERIOD / 2);
        clk = 1'b0;
        pclk = 1'b0;
      end
    end
  endtask

  // Capture
  // One clk pulse with scan_en low. A faulty run holds the branch pin at 0 from before the edge until
  // after it, and the gate's test enable must still pass the pulse.
  task automatic capture(input integer run, output reg [4:0] state, output integer pulses);
    integer index;
    integer earlier;
    begin
      index = run / 2;
      scan_en = 1'b0;
      if (run % 2) begin
        force_branch(index);
      end
      #(PERIOD / 2);
      sample_state(index, state);
      earlier = gclk_pulses[case_gate[index]];
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      #(PERIOD / 2);
      pulses = gclk_pulses[case_gate[index]] - earlier;
      if (run % 2) begin
        release_branch(index);
      end
      scan_en = 1'b1;
      #(PERIOD / 2);
    end
  endtask

  // Runs
  // Run 2i loads case i and captures fault-free, run 2i + 1 loads it again and captures with the branch
  // at 0. A case passes when the state ahead of the edge, the gated clock and the captured bit all match.
  reg     [4:0] state [0:2*CASES-1];
  integer       pulses [0:2*CASES-1];
  integer       load_misses [0:2*CASES-1];
  reg           observed [0:2*CASES-1];
  reg           unloaded;
  reg     [4:0] expected_state;
  integer       run;
  integer       index;
  integer       misses;

  initial begin
    misses = 0;
    #(PERIOD / 2);
    $display("GATE CAPTURE loading %0d runs through %0d chains of up to %0d registers, registers outside each cube loaded %0s",
             2 * CASES, CHAINS, SHIFT, LOAD_FILL);
    for (run = 0; run <= 2 * CASES; run = run + 1) begin
      shift(run < 2 * CASES ? run / 2 : -1, run > 0 ? (run - 1) / 2 : -1, unloaded);
      if (run > 0) begin
        observed[run - 1] = unloaded;
      end
      if (run < 2 * CASES) begin
        count_load_misses(run / 2, load_misses[run]);
        capture(run, state[run], pulses[run]);
      end
    end

    for (index = 0; index < CASES; index = index + 1) begin
      for (run = 2 * index; run <= 2 * index + 1; run = run + 1) begin
        // Branch driver, branch pin, trailing register, self-test flag, gate enable
        expected_state = run % 2 ? 5'b10000 : 5'b11001;
        if (load_misses[run] != 0) begin
          $display("GATE CAPTURE MISS %0s: %0d registers of the load did not arrive in run %0d",
                   case_label[index], load_misses[run], run);
          misses = misses + 1;
        end
        if (state[run] !== expected_state) begin
          $display("GATE CAPTURE MISS %0s: %0s state before the edge %b, expected %b",
                   case_label[index], run % 2 ? "faulty" : "fault-free", state[run], expected_state);
          misses = misses + 1;
        end
        if (pulses[run] != 1) begin
          $display("GATE CAPTURE MISS %0s: %0s capture gave %0d gated clock pulses, expected 1",
                   case_label[index], run % 2 ? "faulty" : "fault-free", pulses[run]);
          misses = misses + 1;
        end
        if (observed[run] !== (run % 2 ? 1'b0 : 1'b1)) begin
          $display("GATE CAPTURE MISS %0s: %0s capture shifted out %b, expected %b",
                   case_label[index], run % 2 ? "faulty" : "fault-free", observed[run], run % 2 ? 1'b0 : 1'b1);
          misses = misses + 1;
        end
      end
      $display("GATE CAPTURE %0s: load of %0d registers, captured %b fault-free and %b with the branch at 0, gated clock pulses %0d and %0d",
               case_label[index], cube_size[index], observed[2 * index], observed[2 * index + 1],
               pulses[2 * index], pulses[2 * index + 1]);
    end

    if (misses != 0) begin
      $fatal(1, "GATE CAPTURE FAIL: %0d misses", misses);
    end
    $display("GATE CAPTURE PASS: %0d branches of %0d gates, %0d shift cycles", CASES, GATES, (2 * CASES + 1) * SHIFT);
    $finish;
  end

endmodule

`default_nettype wire
