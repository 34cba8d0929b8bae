`default_nettype none

// Min-heap of up to 1,024 victim candidates keyed by valid count. The root sits in a register and every
// other node in one of two banks, left children in bank 0 and right children in bank 1, so one address
// fetches both siblings. A sift moves one level every two cycles: a read cycle that registers the
// children (or the parent) and a compare cycle that picks the next address and writes back the entry
// moved at the level before.

module fold_heap (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_enable,
  input  wire        hold,
  input  wire        clear,
  input  wire        cand_valid,
  output reg         cand_ready,
  input  wire [31:0] cand_entry,
  input  wire        pop_request,
  output reg         pop_valid,
  output reg  [31:0] pop_entry,
  output wire [10:0] heap_count,
  output wire        heap_busy,
  output wire        bank0_enable,
  output wire        bank0_write,
  output wire [8:0]  bank0_address,
  output wire [31:0] bank0_write_data,
  input  wire [31:0] bank0_read_data,
  output wire        bank1_enable,
  output wire        bank1_write,
  output wire [8:0]  bank1_address,
  output wire [31:0] bank1_write_data,
  input  wire [31:0] bank1_read_data
);

  // one-hot sequencer states
  localparam IDLE         = 0;
  localparam POP_LAST     = 1;
  localparam DOWN_START   = 2;
  localparam DOWN_READ    = 3;
  localparam DOWN_COMPARE = 4;
  localparam UP_START     = 5;
  localparam UP_READ      = 6;
  localparam UP_COMPARE   = 7;

  localparam [10:0] FULL = 11'd1024;

  reg  [7:0]  state;
  reg  [7:0]  state_next;
  reg  [10:0] count;
  reg  [10:0] count_next;
  reg  [10:0] node;
  reg  [10:0] node_next;
  reg         at_root;
  reg         parent_is_root;
  reg         moved;
  reg         child_bank;
  reg  [31:0] root;
  reg  [31:0] sinking;
  reg  [31:0] left_child;
  reg  [31:0] right_child;
  reg         left_exists;
  reg         right_exists;
  reg  [8:0]  left_address;
  reg  [31:0] parent_entry;

  assign heap_count = count;
  assign heap_busy = !state[IDLE];

  // operation start
  // An insert taken in the cycle in which a pop could start goes first, and the pop starts once the
  // insert has sifted up. cand_ready then stays low for a cycle, so that a waiting pop is never passed
  // by a second insert.
  wire insert_start = cand_valid & cand_ready;
  wire pop_start = state[IDLE] & !hold & pop_request & !pop_valid & (count != 11'd0) & !insert_start;
  wire pop_waiting = pop_request & !pop_start & (count_next != 11'd0);

  // node locations
  // Node n (1 to 1,024) is held at address n/2 - 1 of bank n mod 2, so siblings share an address.
  wire [8:0] node_address = node[9:1] - 9'd1;
  wire [8:0] parent_address = node[10:2] - 9'd1;
  wire [8:0] grandparent_address = {1'b0, node[10:3]} - 9'd1;
  wire [8:0] child_address = node[8:0] - 9'd1;
  wire [8:0] right_address = {node[7:0], 1'b0};
  wire [11:0] left_node = {node, 1'b0};
  wire [11:0] right_node = {node, 1'b1};

  // sibling compare
  wire [14:0] sinking_key = sinking[14:0];
  wire [14:0] left_key = left_child[14:0];
  wire [14:0] right_key = right_child[14:0];
  wire [3:0] left_age = left_child[19:16];
  wire [3:0] right_age = right_child[19:16];
  // Siblings with equal counts resolve toward the older block, which has the larger age.
  wire right_older = right_age > left_age;
  wire right_below_left = (right_key < left_key) | ((right_key == left_key) & right_older);
  wire sinking_fits_left = sinking_key <= left_key;
  wire sinking_fits_right = sinking_key <= right_key;
  wire pick_right = right_exists & right_below_left;
  wire down_stop = !left_exists | (sinking_fits_left & (!right_exists | sinking_fits_right));
  wire [8:0] down_address = down_stop ? node_address : (pick_right ? right_address : left_address);

  // parent compare
  wire up_move = sinking_key < parent_entry[14:0];
  wire up_finish = !up_move | parent_is_root;
  wire [8:0] up_address = up_finish ? node_address : grandparent_address;

  // sequencing
  always @* begin
    state_next = 8'd0;
    count_next = count;
    node_next = node;
    if (state[IDLE]) begin
      if (pop_start) begin
        count_next = count - 11'd1;
        node_next = count;
        state_next[POP_LAST] = count != 11'd1;
        state_next[IDLE] = count == 11'd1;
      end else if (insert_start) begin
        count_next = count + 11'd1;
        node_next = count + 11'd1;
        state_next[UP_START] = count != 11'd0;
        state_next[IDLE] = count == 11'd0;
      end else begin
        state_next[IDLE] = 1'b1;
      end
    end
    if (state[POP_LAST]) begin
      state_next[DOWN_START] = 1'b1;
    end
    if (state[DOWN_START]) begin
      state_next[DOWN_READ] = 1'b1;
      node_next = 11'd1;
    end
    if (state[DOWN_READ]) begin
      state_next[DOWN_COMPARE] = 1'b1;
    end
    if (state[DOWN_COMPARE]) begin
      state_next[IDLE] = down_stop;
      state_next[DOWN_READ] = !down_stop;
      node_next = {node[9:0], pick_right};
    end
    if (state[UP_START]) begin
      state_next[UP_READ] = 1'b1;
    end
    if (state[UP_READ]) begin
      state_next[UP_COMPARE] = 1'b1;
    end
    if (state[UP_COMPARE]) begin
      state_next[IDLE] = up_finish;
      state_next[UP_READ] = !up_finish;
      node_next = {1'b0, node[10:1]};
    end
    if (clear) begin
      state_next = 8'd1;
      count_next = 11'd0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= 8'd1;
      count <= 11'd0;
      node <= 11'd1;
      at_root <= 1'b1;
      parent_is_root <= 1'b1;
      moved <= 1'b0;
      child_bank <= 1'b0;
      left_exists <= 1'b0;
      right_exists <= 1'b0;
      cand_ready <= 1'b0;
      pop_valid <= 1'b0;
    end else begin
      state <= state_next;
      count <= count_next;
      node <= node_next;
      at_root <= node_next == 11'd1;
      parent_is_root <= node_next[10:2] == 9'd0;
      cand_ready <= !hold & !clear & state_next[IDLE] & !pop_waiting & (count_next != FULL);
      pop_valid <= pop_start;

      if (insert_start) begin
        moved <= 1'b0;
      end else if (state[UP_COMPARE]) begin
        moved <= 1'b1;
        child_bank <= node[0];
      end

      if (state[DOWN_READ]) begin
        left_exists <= (left_node <= {1'b0, count});
        right_exists <= (right_node <= {1'b0, count});
      end
    end
  end

  // entry registers
  // Each of them loads only in a cycle that starts a pop or an insert or in a busy state, so they share
  // one clock gate, which keeps them still while the heap is idle.
  wire entry_clock;

  fold_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (!state[IDLE] | pop_start | insert_start),
    .test_enable (test_enable),
    .gated_clk   (entry_clock)
  );

  always @(posedge entry_clock) begin
    if (pop_start) begin
      pop_entry <= root;
    end

    if (insert_start) begin
      sinking <= cand_entry;
    end else if (state[DOWN_START]) begin
      sinking <= node[0] ? bank1_read_data : bank0_read_data;
    end

    if (state[DOWN_READ]) begin
      left_child <= bank0_read_data;
      right_child <= bank1_read_data;
      left_address <= {node[7:0] - 8'd1, 1'b1};
    end

    if (state[UP_READ]) begin
      if (parent_is_root) begin
        parent_entry <= root;
      end else begin
        parent_entry <= node[1] ? bank1_read_data : bank0_read_data;
      end
    end

    // The sinking entry is parked in the root while the children are compared, and a promoted child
    // replaces it in the next cycle. This keeps the root load off the compare path.
    if (state[IDLE] & insert_start & (count == 11'd0)) begin
      root <= cand_entry;
    end else if (state[DOWN_COMPARE] & at_root) begin
      root <= sinking;
    end else if (state[DOWN_READ] & parent_is_root & !at_root) begin
      root <= node[0] ? right_child : left_child;
    end else if (state[UP_COMPARE] & up_move & parent_is_root) begin
      root <= sinking;
    end
  end

  // bank port
  // The sibling compare selects in the last address mux, so that it meets the fewest gates on its way
  // to the bank pins.
  wire access = state[POP_LAST] |
                state[DOWN_START] |
                (state[DOWN_COMPARE] & !down_stop) |
                (state[UP_START] & !parent_is_root) |
                (state[UP_COMPARE] & !up_finish);
  wire write = (state[DOWN_READ] & !parent_is_root) |
               (state[DOWN_COMPARE] & down_stop & !at_root) |
               (state[UP_READ] & moved) |
               (state[UP_COMPARE] & up_finish);
  wire write_bank = state[DOWN_READ] ? node[1] : (state[UP_READ] ? child_bank : node[0]);
  wire [8:0] other_address = ({9{state[POP_LAST]}} & node_address) |
                             ({9{state[DOWN_READ] | state[UP_START]}} & parent_address) |
                             ({9{state[UP_READ]}} & child_address) |
                             ({9{state[UP_COMPARE]}} & up_address);
  wire [8:0] address = state[DOWN_COMPARE] ? down_address : other_address;

  reg [31:0] write_data;

  always @* begin
    write_data = sinking;
    if (state[DOWN_READ]) begin
      write_data = node[0] ? right_child : left_child;
    end
    if (state[UP_READ] | (state[UP_COMPARE] & up_move)) begin
      write_data = parent_entry;
    end
  end

  assign bank0_enable = access | (write & !write_bank);
  assign bank0_write = write & !write_bank;
  assign bank0_address = address;
  assign bank0_write_data = write_data;
  assign bank1_enable = access | (write & write_bank);
  assign bank1_write = write & write_bank;
  assign bank1_address = address;
  assign bank1_write_data = write_data;

endmodule

`default_nettype wire
