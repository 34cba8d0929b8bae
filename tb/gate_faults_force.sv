// Stuck-at faults on the memory port clock gates, bound into the engine
`timescale 1ns / 1ps
`default_nettype none

// Edges of one port clock pin against the fault-free gate
// The fault-free gate is rebuilt here from the wrapper's port enable input, which no fault touches: its
// enable is the port enable, or the port's select one cycle before (held at 1 while the core reset is
// asserted, as the wrapper's trailing register is), or the self-test flag. An edge is extra where that
// enable is low, and missing where it is high. An access is a pin edge that finds the port selected, and
// it is extra or lost against the fault-free select.
module gate_faults_port #(
  parameter string NAME = ""
) (
  input wire clk,
  input wire rst_n,
  input wire port_clock,
  input wire select_n,
  input wire port_enable,
  input wire test_active,
  input wire test_select
);

  integer rises = 0;
  integer counted = 0;
  integer edges = 0;
  integer expected_edges = 0;
  integer extra_edges = 0;
  integer missing_edges = 0;
  integer accesses = 0;
  integer extra_accesses = 0;
  integer lost_accesses = 0;
  reg     last_clock;

  always @(port_clock) begin
    if (port_clock === 1'b1 && last_clock !== 1'b1)
      rises++;
    last_clock = port_clock;
  end

  // Fault-free gate at the rising edge
  // The values read here are those before the edge, which the memory and the gate latch take. A reset
  // that is low from time 0 has no falling edge, so the trailing register is unknown until the first
  // rising edge, and that edge is left out of the tally.
  bit good_selected = 1;
  bit good_known = 0;
  bit known_at_edge = 0;
  bit expected_at_edge = 0;
  bit selected_at_edge = 0;
  bit good_select_at_edge = 0;

  always @(negedge rst_n) begin
    good_selected = 1;
    good_known = 1;
  end

  always @(posedge clk) begin
    good_select_at_edge = test_active === 1'b1 ? test_select === 1'b1 : port_enable === 1'b1;
    expected_at_edge = port_enable === 1'b1 || good_selected || test_active === 1'b1;
    selected_at_edge = select_n === 1'b0;
    known_at_edge = good_known;
    good_known = 1;
    if (rst_n === 1'b1)
      good_selected = good_select_at_edge;
    else
      good_selected = 1;
  end

  // Tally at the falling edge
  always @(negedge clk) begin
    integer pulses;
    pulses = rises - counted;
    counted = rises;
    edges += pulses;
    if (known_at_edge) begin
      if (expected_at_edge)
        expected_edges++;
      if (pulses != 0 && !expected_at_edge)
        extra_edges += pulses;
      if (pulses == 0 && expected_at_edge)
        missing_edges++;
      if (pulses != 0 && selected_at_edge) begin
        accesses++;
        if (!good_select_at_edge)
          extra_accesses++;
      end
      if (good_select_at_edge && !(pulses != 0 && selected_at_edge))
        lost_accesses++;
    end
  end

  final
    $display("GATE FAULTS PORT %s edges %0d expected %0d extra %0d missing %0d accesses %0d extra %0d lost %0d",
             NAME, edges, expected_edges, extra_edges, missing_edges, accesses, extra_accesses, lost_accesses);

endmodule

// Fault selection
// +fault_port and +fault_net name the fault and +stuck_at its value. The force holds from time 0, through
// every reset. Names below are searched upwards from the engine instance that this module is bound into.
module gate_faults_force;

  string  fault_port = "none";
  string  fault_net = "none";
  integer stuck_at = 0;
  bit     stuck;

  initial begin
    void'($value$plusargs("fault_port=%s", fault_port));
    void'($value$plusargs("fault_net=%s", fault_net));
    void'($value$plusargs("stuck_at=%d", stuck_at));
    stuck = stuck_at != 0;
    case ({fault_port, " ", fault_net})
      "none none": ;
      "heap_bank0_port0 gate_enable":         force u_heap_bank0.u_port0_gate.enable = stuck;
      "heap_bank0_port0 port_enable":         force u_heap_bank0.port0_enable_branch = stuck;
      "heap_bank0_port0 trailing_register":   force u_heap_bank0.port0_selected = stuck;
      "bitmap_bank0_port0 gate_enable":       force u_bitmap_bank0.u_port0_gate.enable = stuck;
      "bitmap_bank0_port0 port_enable":       force u_bitmap_bank0.port0_enable_branch = stuck;
      "bitmap_bank0_port0 trailing_register": force u_bitmap_bank0.port0_selected = stuck;
      "stage_bank0_port0 gate_enable":        force u_stage_bank0.u_port0_gate.enable = stuck;
      "stage_bank0_port0 port_enable":        force u_stage_bank0.port0_enable_branch = stuck;
      "stage_bank0_port0 trailing_register":  force u_stage_bank0.port0_selected = stuck;
      "stage_bank0_port1 gate_enable":        force u_stage_bank0.g_port1.u_port1_gate.enable = stuck;
      "stage_bank0_port1 port_enable":        force u_stage_bank0.port1_enable_branch = stuck;
      "stage_bank0_port1 trailing_register":  force u_stage_bank0.g_port1.port1_selected = stuck;
      "group_map_port0 gate_enable":          force u_group_map.u_port0_gate.enable = stuck;
      "group_map_port0 port_enable":          force u_group_map.port0_enable_branch = stuck;
      "group_map_port0 trailing_register":    force u_group_map.port0_selected = stuck;
      default: $fatal(1, "GATE FAULTS unknown fault %s %s", fault_port, fault_net);
    endcase
    $display("GATE FAULTS fault %s %s stuck at %0d", fault_port, fault_net, stuck);
  end

  // Monitors
  gate_faults_port #(.NAME("heap_bank0_port0")) u_heap_bank0_port0 (
    .clk         (u_heap_bank0.clk),
    .rst_n       (u_heap_bank0.rst_n),
    .port_clock  (u_heap_bank0.u_macro.clk0),
    .select_n    (u_heap_bank0.u_macro.csb0),
    .port_enable (u_heap_bank0.port0_enable),
    .test_active (u_heap_bank0.test_active),
    .test_select (u_heap_bank0.test_enable_port0)
  );

  gate_faults_port #(.NAME("bitmap_bank0_port0")) u_bitmap_bank0_port0 (
    .clk         (u_bitmap_bank0.clk),
    .rst_n       (u_bitmap_bank0.rst_n),
    .port_clock  (u_bitmap_bank0.u_macro.clk0),
    .select_n    (u_bitmap_bank0.u_macro.csb0),
    .port_enable (u_bitmap_bank0.port0_enable),
    .test_active (u_bitmap_bank0.test_active),
    .test_select (u_bitmap_bank0.test_enable_port0)
  );

  gate_faults_port #(.NAME("stage_bank0_port0")) u_stage_bank0_port0 (
    .clk         (u_stage_bank0.clk),
    .rst_n       (u_stage_bank0.rst_n),
    .port_clock  (u_stage_bank0.u_macro.clk0),
    .select_n    (u_stage_bank0.u_macro.csb0),
    .port_enable (u_stage_bank0.port0_enable),
    .test_active (u_stage_bank0.test_active),
    .test_select (u_stage_bank0.test_enable_port0)
  );

  // The self-test reads port 1 in every read cycle of port 0.
  gate_faults_port #(.NAME("stage_bank0_port1")) u_stage_bank0_port1 (
    .clk         (u_stage_bank0.clk),
    .rst_n       (u_stage_bank0.rst_n),
    .port_clock  (u_stage_bank0.u_macro.clk1),
    .select_n    (u_stage_bank0.u_macro.csb1),
    .port_enable (u_stage_bank0.port1_enable),
    .test_active (u_stage_bank0.test_active),
    .test_select (u_stage_bank0.test_enable_port0 && !u_stage_bank0.test_write)
  );

  gate_faults_port #(.NAME("group_map_port0")) u_group_map_port0 (
    .clk         (u_group_map.clk),
    .rst_n       (u_group_map.rst_n),
    .port_clock  (u_group_map.u_macro.clk0),
    .select_n    (u_group_map.u_macro.csb0),
    .port_enable (u_group_map.port0_enable),
    .test_active (u_group_map.test_active),
    .test_select (u_group_map.test_enable_port0)
  );

endmodule

bind fold_engine gate_faults_force u_gate_faults ();

`default_nettype wire
