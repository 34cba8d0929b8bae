// Four-state reset check of the control outputs of a fold_engine netlist
`timescale 1ns / 1ps
`default_nettype none

module reset_x_tb;

  localparam real CLK_PERIOD = 13.333;
  localparam real PCLK_PERIOD = 20.0;
  localparam integer SETTLE_CYCLES = 4;
  localparam integer RESET_PCLK_CYCLES = 8;
  localparam integer RUN_PCLK_CYCLES = 20;
  localparam integer REPORT_LIMIT = 3;

  // Clocks and resets
  // Both resets fall from X at time 0, so that the netlist sees an asserting edge.
  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n;
  reg presetn;
  reg resets_asserted;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.0;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // Idle inputs
  wire        test_mode = 1'b0;
  wire        scan_en = 1'b0;
  wire [7:0]  scan_in = 8'h00;
  wire [7:0]  scan_out;

  wire        cand_ready, bmp_ready, bmp_inv_ready, rdesc_valid, ret_ready;
  wire        dst_valid, map_valid, pt_out_valid, pt_out_last, pready, pslverr;
  wire [47:0] rdesc_data;
  wire [127:0] dst_data;
  wire [63:0] dst_hdr;
  wire [95:0] map_data;
  wire [255:0] pt_out_data;
  wire [31:0] pt_out_strb;
  wire [31:0] prdata;

  fold_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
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

  // Control outputs
  // Outputs below FIRST_APB are on clk, the rest on pclk. pt_out_last is left out because it
  // holds the last valid beat's bit, like pt_out_data, and stays X until the first beat.
  localparam integer CONTROLS = 10;
  localparam integer FIRST_APB = 8;

  wire [CONTROLS-1:0] control;
  string control_name [CONTROLS];

  // Candidate insert
  assign control[0] = cand_ready;
  // Bitmap load
  assign control[1] = bmp_ready;
  // Invalidations
  assign control[2] = bmp_inv_ready;
  // Read descriptors
  assign control[3] = rdesc_valid;
  // Decoder return
  assign control[4] = ret_ready;
  // Destination stream
  assign control[5] = dst_valid;
  // Map updates
  assign control[6] = map_valid;
  // Pass-through
  assign control[7] = pt_out_valid;
  // APB3
  assign control[8] = pready;
  assign control[9] = pslverr;

  initial begin
    control_name[0] = "cand_ready";
    control_name[1] = "bmp_ready";
    control_name[2] = "bmp_inv_ready";
    control_name[3] = "rdesc_valid";
    control_name[4] = "ret_ready";
    control_name[5] = "dst_valid";
    control_name[6] = "map_valid";
    control_name[7] = "pt_out_valid";
    control_name[8] = "pready";
    control_name[9] = "pslverr";
  end

  // Sampling
  // Every listed output is a ready, a valid or pready, which the handshake rules hold low in
  // reset, or pslverr, which presetn clears, so a 1 in reset is counted as a fault too.
  integer samples_in_reset [CONTROLS];
  integer samples_after_reset [CONTROLS];
  integer unknown_samples [CONTROLS];
  integer high_in_reset [CONTROLS];
  integer core_edges = 0;
  integer apb_edges = 0;
  integer index;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    for (index = 0; index < CONTROLS; index = index + 1) begin
      samples_in_reset[index] = 0;
      samples_after_reset[index] = 0;
      unknown_samples[index] = 0;
      high_in_reset[index] = 0;
    end
  end

  task automatic sample(input integer first, input integer last);
    integer output_index;
    for (output_index = first; output_index < last; output_index = output_index + 1) begin
      if (resets_asserted) begin
        samples_in_reset[output_index] = samples_in_reset[output_index] + 1;
      end else begin
        samples_after_reset[output_index] = samples_after_reset[output_index] + 1;
      end
      if ($isunknown(control[output_index])) begin
        if (unknown_samples[output_index] < REPORT_LIMIT) begin
          $error("RESET SIM FAIL: %0s is %b at %t, %0s", control_name[output_index],
                 control[output_index], $realtime, resets_asserted ? "in reset" : "after reset");
        end
        unknown_samples[output_index] = unknown_samples[output_index] + 1;
      end else if (resets_asserted && control[output_index] === 1'b1) begin
        if (high_in_reset[output_index] < REPORT_LIMIT) begin
          $error("RESET SIM FAIL: %0s is 1 in reset at %t", control_name[output_index], $realtime);
        end
        high_in_reset[output_index] = high_in_reset[output_index] + 1;
      end
    end
  endtask

  always @(posedge clk) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge pclk) begin
    apb_edges <= apb_edges + 1;
  end

  always @(posedge clk or negedge clk) begin
    if (core_edges >= SETTLE_CYCLES) begin
      sample(0, FIRST_APB);
    end
  end

  always @(posedge pclk or negedge pclk) begin
    if (apb_edges >= SETTLE_CYCLES) begin
      sample(FIRST_APB, CONTROLS);
    end
  end

  // Reset sequence
  // Both resets are released together, away from the edges of either clock, after eight pclk
  // cycles (about twelve of clk).
  integer faults;
  integer unsampled;

  initial begin
    resets_asserted = 1'b1;
    rst_n = 1'b0;
    presetn = 1'b0;

    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    #(PCLK_PERIOD / 4.0);
    rst_n = 1'b1;
    presetn = 1'b1;
    resets_asserted = 1'b0;
    $display("RESET SIM resets released at %t", $realtime);

    repeat (RUN_PCLK_CYCLES) @(posedge pclk);
    #1.0;

    // Summary
    faults = 0;
    unsampled = 0;
    for (index = 0; index < CONTROLS; index = index + 1) begin
      $display("RESET SIM %0s: %0d samples in reset, %0d after, %0d unknown, %0d high in reset, now %b",
               control_name[index], samples_in_reset[index], samples_after_reset[index],
               unknown_samples[index], high_in_reset[index], control[index]);
      faults = faults + unknown_samples[index] + high_in_reset[index];
      if (samples_in_reset[index] == 0 || samples_after_reset[index] == 0) begin
        $error("RESET SIM FAIL: %0s was not sampled both in and after reset", control_name[index]);
        unsampled = unsampled + 1;
      end
    end

    if (faults != 0 || unsampled != 0) begin
      $fatal(1, "RESET SIM FAIL: %0d faulty samples, %0d outputs not sampled", faults, unsampled);
    end
    $display("RESET SIM PASS: %0d control outputs known from %0d cycles after reset to %t",
             CONTROLS, SETTLE_CYCLES, $realtime);
    $finish;
  end

endmodule

`default_nettype wire
