// Stuck-at faults on the memory port clock gates, bound into the engine
`timescale 1ns / 1ps
`default_nettype none

// Edges of one port clock pin against the fault-free gate
// The fault-free gate is rebuilt here from the wrapper's port enable input, which no fault touches: its
// enable is the port enable, or the port's select one cycle before (held at 1 while the core reset is
// asserted, as the wrapper's trailing register is), or the self-test flag. An edge is extra where that
// enable is low, and missing where it is high. An access is a pin edge that finds the port selected, and
// it is extra or lost against the fault-free select. A capture is an edge at which the gate observation
// register is out of reset. It is wrong where the register takes a known value other than the known
// fault-free enable, and unknown where either of them is unknown.
module gate_faults_port #(
  parameter string NAME = ""
) (
  input wire clk,
  input wire rst_n,
  input wire port_clock,
  input wire select_n,
  input wire port_enable,
  input wire test_active,
  input wire test_select,
  input wire gate_observed,
  input wire enable_branch,
  input wire gate_branch,
  input wire selected,
  input wire gate_enable,
  input wire gate_pin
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
  integer captures = 0;
  integer wrong_captures = 0;
  integer unknown_captures = 0;
  integer leaks = 0;
  reg     last_clock;

  // Fault on this port
  string  fault_port = "none";
  string  fault_net = "none";

  initial begin
    void'($value$plusargs("fault_port=%s", fault_port));
    void'($value$plusargs("fault_net=%s", fault_net));
    if (fault_port != NAME)
      fault_net = "none";
  end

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
  bit sampled_at_edge = 0;
  bit reset_since_edge = 0;

  // The observation register is compared with a fault-free enable in four states, rebuilt as the
  // wrapper builds it. A port enable that is unknown, as after reads from an unclocked memory, can leave
  // either side unknown, and such a capture is not counted as wrong.
  logic reference_selected = 1'bx;
  logic reference_at_edge = 1'bx;

  always @(negedge rst_n) begin
    good_selected = 1;
    good_known = 1;
    reset_since_edge = 1;
    reference_selected = 1'b1;
  end

  always @(posedge clk) begin
    good_select_at_edge = test_active === 1'b1 ? test_select === 1'b1 : port_enable === 1'b1;
    expected_at_edge = port_enable === 1'b1 || good_selected || test_active === 1'b1;
    selected_at_edge = select_n === 1'b0;
    known_at_edge = good_known;
    sampled_at_edge = rst_n === 1'b1;
    reset_since_edge = 0;
    good_known = 1;
    if (rst_n === 1'b1)
      good_selected = good_select_at_edge;
    else
      good_selected = 1;
    reference_at_edge = port_enable || reference_selected || test_active;
    if (rst_n === 1'b1)
      reference_selected = test_active ? test_select : port_enable;
    else
      reference_selected = 1'b1;
  end

  // Spread of a force
  // Every net from the port enable to the gate pin must equal its driver, except the forced one. A force
  // that also moves a neighbour, as on a port that the simulator collapses, is counted as a leak.
  always @(posedge clk) begin
    if (fault_net != "port_enable" && enable_branch !== port_enable)
      leaks++;
    if (fault_net != "gate_branch" && gate_branch !== enable_branch)
      leaks++;
    if (gate_enable !== (gate_branch || selected || test_active))
      leaks++;
    if (fault_net != "gate_enable" && gate_pin !== gate_enable)
      leaks++;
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
      if (sampled_at_edge && !reset_since_edge) begin
        captures++;
        if ($isunknown(gate_observed) || $isunknown(reference_at_edge))
          unknown_captures++;
        else if (gate_observed != reference_at_edge)
          wrong_captures++;
      end
    end
  end

  final
    $display("GATE FAULTS PORT %s edges %0d expected %0d extra %0d missing %0d accesses %0d extra %0d lost %0d %s",
             NAME, edges, expected_edges, extra_edges, missing_edges, accesses, extra_accesses, lost_accesses,
             $sformatf("captures %0d wrong %0d unknown %0d leaks %0d", captures, wrong_captures, unknown_captures, leaks));

endmodule

// Fault selection
// +fault_port and +fault_net name the fault and +stuck_at its value. The force holds from time 0, through
// every reset. Names below are searched upwards from the engine instance that this module is bound into.
// The port enable fault is on the branch that feeds both csb and the gate's OR, the gate branch fault on
// the branch into the OR alone. The gate enable fault is on the gate cell's enable port, which the
// simulator collapses onto the net that it connects, and the copy gives that port a net of its own, so
// the force stays beyond the observation register.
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
      "heap_bank0_port0 gate_branch":         force u_heap_bank0.port0_gate_branch = stuck;
      "heap_bank0_port0 trailing_register":   force u_heap_bank0.port0_selected = stuck;
      "bitmap_bank0_port0 gate_enable":       force u_bitmap_bank0.u_port0_gate.enable = stuck;
      "bitmap_bank0_port0 port_enable":       force u_bitmap_bank0.port0_enable_branch = stuck;
      "bitmap_bank0_port0 gate_branch":       force u_bitmap_bank0.port0_gate_branch = stuck;
      "bitmap_bank0_port0 trailing_register": force u_bitmap_bank0.port0_selected = stuck;
      "stage_bank0_port0 gate_enable":        force u_stage_bank0.u_port0_gate.enable = stuck;
      "stage_bank0_port0 port_enable":        force u_stage_bank0.port0_enable_branch = stuck;
      "stage_bank0_port0 gate_branch":        force u_stage_bank0.port0_gate_branch = stuck;
      "stage_bank0_port0 trailing_register":  force u_stage_bank0.port0_selected = stuck;
      "stage_bank0_port1 gate_enable":        force u_stage_bank0.g_port1.u_port1_gate.enable = stuck;
      "stage_bank0_port1 port_enable":        force u_stage_bank0.port1_enable_branch = stuck;
      "stage_bank0_port1 gate_branch":        force u_stage_bank0.port1_gate_branch = stuck;
      "stage_bank0_port1 trailing_register":  force u_stage_bank0.g_port1.port1_selected = stuck;
      "group_map_port0 gate_enable":          force u_group_map.u_port0_gate.enable = stuck;
      "group_map_port0 port_enable":          force u_group_map.port0_enable_branch = stuck;
      "group_map_port0 gate_branch":          force u_group_map.port0_gate_branch = stuck;
      "group_map_port0 trailing_register":    force u_group_map.port0_selected = stuck;
      default: $fatal(1, "GATE FAULTS unknown fault %s %s", fault_port, fault_net);
    endcase
    $display("GATE FAULTS fault %s %s stuck at %0d", fault_port, fault_net, stuck);
  end

  // Monitors
  gate_faults_port #(.NAME("heap_bank0_port0")) u_heap_bank0_port0 (
    .clk           (u_heap_bank0.clk),
    .rst_n         (u_heap_bank0.rst_n),
    .port_clock    (u_heap_bank0.u_macro.clk0),
    .select_n      (u_heap_bank0.u_macro.csb0),
    .port_enable   (u_heap_bank0.port0_enable),
    .test_active   (u_heap_bank0.test_active),
    .test_select   (u_heap_bank0.test_enable_port0),
    .gate_observed (u_heap_bank0.port0_gate_observed),
    .enable_branch (u_heap_bank0.port0_enable_branch),
    .gate_branch   (u_heap_bank0.port0_gate_branch),
    .selected      (u_heap_bank0.port0_selected),
    .gate_enable   (u_heap_bank0.port0_gate_enable),
    .gate_pin      (u_heap_bank0.u_port0_gate.enable)
  );

  gate_faults_port #(.NAME("bitmap_bank0_port0")) u_bitmap_bank0_port0 (
    .clk           (u_bitmap_bank0.clk),
    .rst_n         (u_bitmap_bank0.rst_n),
    .port_clock    (u_bitmap_bank0.u_macro.clk0),
    .select_n      (u_bitmap_bank0.u_macro.csb0),
    .port_enable   (u_bitmap_bank0.port0_enable),
    .test_active   (u_bitmap_bank0.test_active),
    .test_select   (u_bitmap_bank0.test_enable_port0),
    .gate_observed (u_bitmap_bank0.port0_gate_observed),
    .enable_branch (u_bitmap_bank0.port0_enable_branch),
    .gate_branch   (u_bitmap_bank0.port0_gate_branch),
    .selected      (u_bitmap_bank0.port0_selected),
    .gate_enable   (u_bitmap_bank0.port0_gate_enable),
    .gate_pin      (u_bitmap_bank0.u_port0_gate.enable)
  );

  gate_faults_port #(.NAME("stage_bank0_port0")) u_stage_bank0_port0 (
    .clk           (u_stage_bank0.clk),
    .rst_n         (u_stage_bank0.rst_n),
    .port_clock    (u_stage_bank0.u_macro.clk0),
    .select_n      (u_stage_bank0.u_macro.csb0),
    .port_enable   (u_stage_bank0.port0_enable),
    .test_active   (u_stage_bank0.test_active),
    .test_select   (u_stage_bank0.test_enable_port0),
    .gate_observed (u_stage_bank0.port0_gate_observed),
    .enable_branch (u_stage_bank0.port0_enable_branch),
    .gate_branch   (u_stage_bank0.port0_gate_branch),
    .selected      (u_stage_bank0.port0_selected),
    .gate_enable   (u_stage_bank0.port0_gate_enable),
    .gate_pin      (u_stage_bank0.u_port0_gate.enable)
  );

  // The self-test reads port 1 in every read cycle of port 0.
  gate_faults_port #(.NAME("stage_bank0_port1")) u_stage_bank0_port1 (
    .clk           (u_stage_bank0.clk),
    .rst_n         (u_stage_bank0.rst_n),
    .port_clock    (u_stage_bank0.u_macro.clk1),
    .select_n      (u_stage_bank0.u_macro.csb1),
    .port_enable   (u_stage_bank0.port1_enable),
    .test_active   (u_stage_bank0.test_active),
    .test_select   (u_stage_bank0.test_enable_port0 && !u_stage_bank0.test_write),
    .gate_observed (u_stage_bank0.g_port1.port1_gate_observed),
    .enable_branch (u_stage_bank0.port1_enable_branch),
    .gate_branch   (u_stage_bank0.port1_gate_branch),
    .selected      (u_stage_bank0.g_port1.port1_selected),
    .gate_enable   (u_stage_bank0.g_port1.port1_gate_enable),
    .gate_pin      (u_stage_bank0.g_port1.u_port1_gate.enable)
  );

  gate_faults_port #(.NAME("group_map_port0")) u_group_map_port0 (
    .clk           (u_group_map.clk),
    .rst_n         (u_group_map.rst_n),
    .port_clock    (u_group_map.u_macro.clk0),
    .select_n      (u_group_map.u_macro.csb0),
    .port_enable   (u_group_map.port0_enable),
    .test_active   (u_group_map.test_active),
    .test_select   (u_group_map.test_enable_port0),
    .gate_observed (u_group_map.port0_gate_observed),
    .enable_branch (u_group_map.port0_enable_branch),
    .gate_branch   (u_group_map.port0_gate_branch),
    .selected      (u_group_map.port0_selected),
    .gate_enable   (u_group_map.port0_gate_enable),
    .gate_pin      (u_group_map.u_port0_gate.enable)
  );

endmodule

bind fold_engine gate_faults_force u_gate_faults ();

`default_nettype wire
