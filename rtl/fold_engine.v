// Fold engine top: memories, reset synchronizers and unit wiring
`default_nettype none

module fold_engine #(
  parameter OUTSTANDING = 40
) (
  // Clocks, resets and test
  input  wire         clk,
  input  wire         rst_n,
  input  wire         pclk,
  input  wire         presetn,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,

  // Candidate insert
  input  wire         cand_valid,
  output wire         cand_ready,
  input  wire [63:0]  cand_data,

  // Bitmap load
  input  wire         bmp_valid,
  output wire         bmp_ready,
  input  wire [127:0] bmp_data,
  input  wire [6:0]   bmp_beat,
  input  wire [12:0]  bmp_block,

  // Invalidations
  input  wire         bmp_inv_valid,
  output wire         bmp_inv_ready,
  input  wire [31:0]  bmp_inv_data,

  // Read descriptors
  output wire         rdesc_valid,
  input  wire         rdesc_ready,
  output wire [47:0]  rdesc_data,

  // Decoder return
  input  wire         ret_valid,
  output wire         ret_ready,
  input  wire [127:0] ret_data,
  input  wire [63:0]  ret_hdr,

  // Destination stream
  output wire         dst_valid,
  input  wire         dst_ready,
  output wire [127:0] dst_data,
  output wire [63:0]  dst_hdr,

  // Map updates
  output wire         map_valid,
  input  wire         map_ready,
  output wire [95:0]  map_data,

  // Pass-through
  input  wire [255:0] pt_in_data,
  input  wire [31:0]  pt_in_strb,
  input  wire         pt_in_valid,
  input  wire         pt_in_last,
  output wire [255:0] pt_out_data,
  output wire [31:0]  pt_out_strb,
  output wire         pt_out_valid,
  output wire         pt_out_last,

  // APB3
  input  wire [11:0]  paddr,
  input  wire         psel,
  input  wire         penable,
  input  wire         pwrite,
  input  wire [31:0]  pwdata,
  output wire [31:0]  prdata,
  output wire         pready,
  output wire         pslverr
);

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // Reset synchronizers
  wire core_rst_n;
  wire apb_rst_n;

  fold_reset_synchronizer u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rst_n_out (core_rst_n)
  );

  fold_reset_synchronizer u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rst_n_out (apb_rst_n)
  );

  // Core reset seen on pclk, for the APB slave
  wire core_active;

  fold_reset_synchronizer u_core_active_sync (
    .clk       (pclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rst_n_out (core_active)
  );

  // Self-test bus to all nine memories
  wire         test_active;
  wire         test_enable;
  wire         test_write;
  wire [8:0]   test_address;
  wire [31:0]  test_write_data;
  wire         test_group_map_enable;
  wire         self_test_clear;
  wire         self_test_done;
  wire [8:0]   self_test_fail;
  wire         self_test_start;

  // Heap banks
  wire         heap_bank0_enable;
  wire         heap_bank0_write;
  wire [8:0]   heap_bank0_address;
  wire [31:0]  heap_bank0_write_data;
  wire [31:0]  heap_bank0_read_data;
  wire         heap_bank1_enable;
  wire         heap_bank1_write;
  wire [8:0]   heap_bank1_address;
  wire [31:0]  heap_bank1_write_data;
  wire [31:0]  heap_bank1_read_data;

  fold_sram_512x32 #(.PORT1_USED(0)) u_heap_bank0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .port0_enable      (heap_bank0_enable),
    .port0_write       (heap_bank0_write),
    .port0_address     (heap_bank0_address),
    .port0_write_data  (heap_bank0_write_data),
    .port0_read_data   (heap_bank0_read_data),
    .port1_enable      (1'b0),
    .port1_address     (9'd0),
    .port1_read_data   (),
    .test_active       (test_active),
    .test_enable_port0 (test_enable),
    .test_write        (test_write),
    .test_address      (test_address),
    .test_write_data   (test_write_data),
    .test_port1_zeros  (),
    .test_port1_ones   (),
    .test_mode         (test_mode)
  );

  fold_sram_512x32 #(.PORT1_USED(0)) u_heap_bank1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .port0_enable      (heap_bank1_enable),
    .port0_write       (heap_bank1_write),
    .port0_address     (heap_bank1_address),
    .port0_write_data  (heap_bank1_write_data),
    .port0_read_data   (heap_bank1_read_data),
    .port1_enable      (1'b0),
    .port1_address     (9'd0),
    .port1_read_data   (),
    .test_active       (test_active),
    .test_enable_port0 (test_enable),
    .test_write        (test_write),
    .test_address      (test_address),
    .test_write_data   (test_write_data),
    .test_port1_zeros  (),
    .test_port1_ones   (),
    .test_mode         (test_mode)
  );

  // Bitmap banks
  wire         bitmap_bank0_enable;
  wire         bitmap_bank0_write;
  wire [8:0]   bitmap_bank0_address;
  wire [31:0]  bitmap_bank0_write_data;
  wire [31:0]  bitmap_bank0_read_data;
  wire         bitmap_bank1_enable;
  wire         bitmap_bank1_write;
  wire [8:0]   bitmap_bank1_address;
  wire [31:0]  bitmap_bank1_write_data;
  wire [31:0]  bitmap_bank1_read_data;

  fold_sram_512x32 #(.PORT1_USED(0)) u_bitmap_bank0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .port0_enable      (bitmap_bank0_enable),
    .port0_write       (bitmap_bank0_write),
    .port0_address     (bitmap_bank0_address),
    .port0_write_data  (bitmap_bank0_write_data),
    .port0_read_data   (bitmap_bank0_read_data),
    .port1_enable      (1'b0),
    .port1_address     (9'd0),
    .port1_read_data   (),
    .test_active       (test_active),
    .test_enable_port0 (test_enable),
    .test_write        (test_write),
    .test_address      (test_address),
    .test_write_data   (test_write_data),
    .test_port1_zeros  (),
    .test_port1_ones   (),
    .test_mode         (test_mode)
  );

  fold_sram_512x32 #(.PORT1_USED(0)) u_bitmap_bank1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .port0_enable      (bitmap_bank1_enable),
    .port0_write       (bitmap_bank1_write),
    .port0_address     (bitmap_bank1_address),
    .port0_write_data  (bitmap_bank1_write_data),
    .port0_read_data   (bitmap_bank1_read_data),
    .port1_enable      (1'b0),
    .port1_address     (9'd0),
    .port1_read_data   (),
    .test_active       (test_active),
    .test_enable_port0 (test_enable),
    .test_write        (test_write),
    .test_address      (test_address),
    .test_write_data   (test_write_data),
    .test_port1_zeros  (),
    .test_port1_ones   (),
    .test_mode         (test_mode)
  );

  // Staging banks, bank i holds bits 32i+31:32i of each beat
  wire         stage_write_enable;
  wire [8:0]   stage_write_address;
  wire [127:0] stage_write_data;
  wire         stage_read_enable;
  wire [8:0]   stage_read_address;
  wire [127:0] stage_read_data;
  wire [127:0] stage_test_read_data;
  wire [3:0]   stage_port1_zeros;
  wire [3:0]   stage_port1_ones;

  fold_sram_512x32 u_stage_bank0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .port0_enable      (stage_write_enable),
    .port0_write       (stage_write_enable),
    .port0_address     (stage_write_address),
    .port0_write_data  (stage_write_data[31:0]),
    .port0_read_data   (stage_test_read_data[31:0]),
    .port1_enable      (stage_read_enable),
    .port1_address     (stage_read_address),
    .port1_read_data   (stage_read_data[31:0]),
    .test_active       (test_active),
    .test_enable_port0 (test_enable),
    .test_write        (test_write),
    .test_address      (test_address),
    .test_write_data   (test_write_data),
    .test_port1_zeros  (stage_port1_zeros[0]),
    .test_port1_ones   (stage_port1_ones[0]),
    .test_mode         (test_mode)
  );

  fold_sram_512x32 u_stage_bank1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .port0_enable      (stage_write_enable),
    .port0_write       (stage_write_enable),
    .port0_address     (stage_write_address),
    .port0_write_data  (stage_write_data[63:32]),
    .port0_read_data   (stage_test_read_data[63:32]),
    .port1_enable      (stage_read_enable),
    .port1_address     (stage_read_address),
    .port1_read_data   (stage_read_data[63:32]),
    .test_active       (test_active),
    .test_enable_port0 (test_enable),
    .test_write        (test_write),
    .test_address      (test_address),
    .test_write_data   (test_write_data),
    .test_port1_zeros  (stage_port1_zeros[1]),
    .test_port1_ones   (stage_port1_ones[1]),
    .test_mode         (test_mode)
  );

  fold_sram_512x32 u_stage_bank2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .port0_enable      (stage_write_enable),
    .port0_write       (stage_write_enable),
    .port0_address     (stage_write_address),
    .port0_write_data  (stage_write_data[95:64]),
    .port0_read_data   (stage_test_read_data[95:64]),
    .port1_enable      (stage_read_enable),
    .port1_address     (stage_read_address),
    .port1_read_data   (stage_read_data[95:64]),
    .test_active       (test_active),
    .test_enable_port0 (test_enable),
    .test_write        (test_write),
    .test_address      (test_address),
    .test_write_data   (test_write_data),
    .test_port1_zeros  (stage_port1_zeros[2]),
    .test_port1_ones   (stage_port1_ones[2]),
    .test_mode         (test_mode)
  );

  fold_sram_512x32 u_stage_bank3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .port0_enable      (stage_write_enable),
    .port0_write       (stage_write_enable),
    .port0_address     (stage_write_address),
    .port0_write_data  (stage_write_data[127:96]),
    .port0_read_data   (stage_test_read_data[127:96]),
    .port1_enable      (stage_read_enable),
    .port1_address     (stage_read_address),
    .port1_read_data   (stage_read_data[127:96]),
    .test_active       (test_active),
    .test_enable_port0 (test_enable),
    .test_write        (test_write),
    .test_address      (test_address),
    .test_write_data   (test_write_data),
    .test_port1_zeros  (stage_port1_zeros[3]),
    .test_port1_ones   (stage_port1_ones[3]),
    .test_mode         (test_mode)
  );

  // Group map
  wire         gmap_enable;
  wire         gmap_write;
  wire [7:0]   gmap_address;
  wire [31:0]  gmap_write_data;
  wire [31:0]  gmap_read_data;

  fold_sram_256x32 u_group_map (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .port0_enable      (gmap_enable),
    .port0_write       (gmap_write),
    .port0_address     (gmap_address),
    .port0_write_data  (gmap_write_data),
    .port0_read_data   (gmap_read_data),
    .test_active       (test_active),
    .test_enable_port0 (test_group_map_enable),
    .test_write        (test_write),
    .test_address      (test_address[7:0]),
    .test_write_data   (test_write_data),
    .test_mode         (test_mode)
  );

  // Unit interconnect
  wire         fold_enable;
  wire [10:0]  heap_count;
  wire         heap_busy;
  wire         pop_request;
  wire         pop_valid;
  wire [31:0]  pop_entry;
  wire         fetch_valid;
  wire         fetch_ready;
  wire [12:0]  fetch_block;
  wire         unit_valid;
  wire         unit_ready;
  wire [26:0]  unit_location;
  wire         inv_valid;
  wire [26:0]  inv_location;
  wire         scanner_busy;
  wire         bitmap_dropped;
  wire         lookup_valid;
  wire [5:0]   lookup_tag;
  wire         lookup_in_use;
  wire         lookup_stale;
  wire [26:0]  lookup_location;
  wire [5:0]   tags_out;
  wire [1:0]   slot_full;
  wire [1:0]   slot_stale;
  wire [1:0]   slot_failed;
  wire [1:0]   slot_unknown;
  wire [26:0]  slot0_location;
  wire [26:0]  slot1_location;
  wire [1:0]   slot_start;
  wire [1:0]   slot_release;
  wire         unknown_tag_unit;
  wire         return_busy;
  wire         gmap_push_valid;
  wire [31:0]  gmap_push_data;
  wire [8:0]   gmap_count;
  wire         copied_unit;
  wire         stale_unit;
  wire         failed_unit;
  wire         group_closed;
  wire         group_open;
  wire         destination_busy;

  // Engine state summaries
  wire nothing_in_flight = !scanner_busy && tags_out == 6'd0 && !return_busy;
  wire drained = nothing_in_flight && (!fold_enable || heap_count == 11'd0);
  wire idle = nothing_in_flight && !fold_enable && !heap_busy && !destination_busy;

  // A pop request that the heap would start but for its count
  wire empty_pop = pop_request && !pop_valid && heap_count == 11'd0;

  // Hold takes the start pulse too, so that the ready flops are already low
  // in the first cycle of the self-test.
  wire hold = test_active || self_test_start;

  // Victim heap
  fold_heap u_heap (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .hold             (hold),
    .clear            (self_test_clear),
    .cand_valid       (cand_valid),
    .cand_ready       (cand_ready),
    .cand_entry       (cand_data[31:0]),
    .pop_request      (pop_request),
    .pop_valid        (pop_valid),
    .pop_entry        (pop_entry),
    .heap_count       (heap_count),
    .heap_busy        (heap_busy),
    .bank0_enable     (heap_bank0_enable),
    .bank0_write      (heap_bank0_write),
    .bank0_address    (heap_bank0_address),
    .bank0_write_data (heap_bank0_write_data),
    .bank0_read_data  (heap_bank0_read_data),
    .bank1_enable     (heap_bank1_enable),
    .bank1_write      (heap_bank1_write),
    .bank1_address    (heap_bank1_address),
    .bank1_write_data (heap_bank1_write_data),
    .bank1_read_data  (heap_bank1_read_data)
  );

  // Bitmap scanner
  fold_bitmap_scanner u_bitmap (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .hold             (hold),
    .clear            (self_test_clear),
    .fold_enable      (fold_enable),
    .bmp_valid        (bmp_valid),
    .bmp_ready        (bmp_ready),
    .bmp_data         (bmp_data),
    .bmp_beat         (bmp_beat),
    .bmp_block        (bmp_block),
    .bmp_inv_valid    (bmp_inv_valid),
    .bmp_inv_ready    (bmp_inv_ready),
    .bmp_inv_data     (bmp_inv_data[26:0]),
    .pop_request      (pop_request),
    .pop_valid        (pop_valid),
    .pop_entry        (pop_entry),
    .fetch_valid      (fetch_valid),
    .fetch_ready      (fetch_ready),
    .fetch_block      (fetch_block),
    .unit_valid       (unit_valid),
    .unit_ready       (unit_ready),
    .unit_location    (unit_location),
    .inv_valid        (inv_valid),
    .inv_location     (inv_location),
    .scanner_busy     (scanner_busy),
    .bitmap_dropped   (bitmap_dropped),
    .bank0_enable     (bitmap_bank0_enable),
    .bank0_write      (bitmap_bank0_write),
    .bank0_address    (bitmap_bank0_address),
    .bank0_write_data (bitmap_bank0_write_data),
    .bank0_read_data  (bitmap_bank0_read_data),
    .bank1_enable     (bitmap_bank1_enable),
    .bank1_write      (bitmap_bank1_write),
    .bank1_address    (bitmap_bank1_address),
    .bank1_write_data (bitmap_bank1_write_data),
    .bank1_read_data  (bitmap_bank1_read_data)
  );

  // Read issuer
  fold_read_issuer #(.OUTSTANDING(OUTSTANDING)) u_issuer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .fetch_valid     (fetch_valid),
    .fetch_ready     (fetch_ready),
    .fetch_block     (fetch_block),
    .unit_valid      (unit_valid),
    .unit_ready      (unit_ready),
    .unit_location   (unit_location),
    .rdesc_valid     (rdesc_valid),
    .rdesc_ready     (rdesc_ready),
    .rdesc_data      (rdesc_data),
    .inv_valid       (inv_valid),
    .inv_location    (inv_location),
    .lookup_valid    (lookup_valid),
    .lookup_tag      (lookup_tag),
    .lookup_in_use   (lookup_in_use),
    .lookup_stale    (lookup_stale),
    .lookup_location (lookup_location),
    .tags_out        (tags_out)
  );

  // Return assembler
  fold_return_assembler u_return (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .hold                (hold),
    .read_taken          (rdesc_valid && rdesc_ready && !rdesc_data[33]),
    .ret_valid           (ret_valid),
    .ret_ready           (ret_ready),
    .ret_data            (ret_data),
    .ret_hdr             (ret_hdr),
    .lookup_valid        (lookup_valid),
    .lookup_tag          (lookup_tag),
    .lookup_in_use       (lookup_in_use),
    .lookup_stale        (lookup_stale),
    .lookup_location     (lookup_location),
    .inv_valid           (inv_valid),
    .inv_location        (inv_location),
    .stage_write_enable  (stage_write_enable),
    .stage_write_address (stage_write_address),
    .stage_write_data    (stage_write_data),
    .slot_full           (slot_full),
    .slot_stale          (slot_stale),
    .slot_failed         (slot_failed),
    .slot_unknown        (slot_unknown),
    .slot0_location      (slot0_location),
    .slot1_location      (slot1_location),
    .slot_start          (slot_start),
    .slot_release        (slot_release),
    .unknown_tag_unit    (unknown_tag_unit),
    .return_busy         (return_busy)
  );

  // Destination stream
  fold_destination u_destination (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_enable        (scan_en),
    .clear              (self_test_clear),
    .drained            (drained),
    .slot_full          (slot_full),
    .slot_stale         (slot_stale),
    .slot_failed        (slot_failed),
    .slot_unknown       (slot_unknown),
    .slot0_location     (slot0_location),
    .slot1_location     (slot1_location),
    .slot_start         (slot_start),
    .slot_release       (slot_release),
    .stage_read_enable  (stage_read_enable),
    .stage_read_address (stage_read_address),
    .stage_read_data    (stage_read_data),
    .dst_valid          (dst_valid),
    .dst_ready          (dst_ready),
    .dst_data           (dst_data),
    .dst_hdr            (dst_hdr),
    .map_valid          (map_valid),
    .map_ready          (map_ready),
    .map_data           (map_data),
    .gmap_enable        (gmap_enable),
    .gmap_write         (gmap_write),
    .gmap_address       (gmap_address),
    .gmap_write_data    (gmap_write_data),
    .gmap_read_data     (gmap_read_data),
    .gmap_push_valid    (gmap_push_valid),
    .gmap_push_data     (gmap_push_data),
    .gmap_count         (gmap_count),
    .copied_unit        (copied_unit),
    .stale_unit         (stale_unit),
    .failed_unit        (failed_unit),
    .group_closed       (group_closed),
    .group_open         (group_open),
    .destination_busy   (destination_busy)
  );

  // APB slave and core handshake
  wire         access_valid;
  wire         access_write;
  wire [11:0]  access_address;
  wire [31:0]  access_write_data;
  wire [31:0]  access_read_data;
  wire         access_error;

  fold_apb_slave u_apb (
    .pclk              (pclk),
    .presetn           (apb_rst_n),
    .core_active       (core_active),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .access_error      (access_error)
  );

  // Registers
  fold_registers u_registers (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .access_error      (access_error),
    .fold_enable       (fold_enable),
    .idle              (idle),
    .heap_count        (heap_count),
    .tags_out          (tags_out),
    .group_open        (group_open),
    .gmap_count        (gmap_count),
    .bitmap_dropped    (bitmap_dropped),
    .empty_pop         (empty_pop),
    .unknown_tag_unit  (unknown_tag_unit),
    .copied_unit       (copied_unit),
    .stale_unit        (stale_unit),
    .failed_unit       (failed_unit),
    .group_closed      (group_closed),
    .gmap_push_valid   (gmap_push_valid),
    .gmap_push_data    (gmap_push_data),
    .self_test_start   (self_test_start),
    .self_test_running (test_active),
    .self_test_done    (self_test_done),
    .self_test_fail    (self_test_fail)
  );

  // Memory self-test, read data in FAIL bit order
  fold_self_test u_self_test (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .start                 (self_test_start),
    .scan_enable           (scan_en),
    .running               (test_active),
    .done                  (self_test_done),
    .fail                  (self_test_fail),
    .clear                 (self_test_clear),
    .test_enable           (test_enable),
    .test_write            (test_write),
    .test_address          (test_address),
    .test_write_data       (test_write_data),
    .test_group_map_enable (test_group_map_enable),
    .read_data             ({gmap_read_data,
                             stage_test_read_data,
                             bitmap_bank1_read_data,
                             bitmap_bank0_read_data,
                             heap_bank1_read_data,
                             heap_bank0_read_data}),
    .port1_zeros           (stage_port1_zeros),
    .port1_ones            (stage_port1_ones)
  );

  // Pass-through
  fold_passthrough u_passthrough (
    .clk          (clk),
    .test_enable  (scan_en),
    .pt_in_data   (pt_in_data),
    .pt_in_strb   (pt_in_strb),
    .pt_in_valid  (pt_in_valid),
    .pt_in_last   (pt_in_last),
    .pt_out_data  (pt_out_data),
    .pt_out_strb  (pt_out_strb),
    .pt_out_valid (pt_out_valid),
    .pt_out_last  (pt_out_last)
  );

endmodule

`default_nettype wire
