// APB3 slave with a four-phase handshake into the core clock domain.
// Each access is latched into holding registers on pclk and announced to
// the core by a request line. The core copies the held access into its own
// registers, executes it in the next cycle and raises its acknowledge once
// the response is latched, and pclk takes the response while the
// acknowledge is high. Both lines cross through two-flop synchronizers.
// The pclk side also watches the core reset in its own clock: an access
// under way while the core is seen in reset ends with an error, and after
// each core reset the core executes nothing until the pclk side has seen
// that reset.
`default_nettype none

module fold_apb_slave (
  // APB side, pclk domain
  input  wire        pclk,
  input  wire        presetn,
  input  wire        core_active,
  input  wire        psel,
  input  wire        penable,
  input  wire        pwrite,
  input  wire [11:0] paddr,
  input  wire [31:0] pwdata,
  output reg  [31:0] prdata,
  output reg         pready,
  output reg         pslverr,

  // Register side, clk domain
  input  wire        clk,
  input  wire        rst_n,
  output wire        access_valid,
  output wire        access_write,
  output wire [11:0] access_address,
  output wire [31:0] access_write_data,
  input  wire [31:0] access_read_data,
  input  wire        access_error
);

  // pclk domain
  reg        request;
  reg [1:0]  settle_count;
  reg        reset_seen;
  reg        cut;
  reg [1:0]  confirm;
  reg        held_write;
  reg [11:0] held_address;
  reg [31:0] held_write_data;
  wire       acknowledge_sync;
  wire       core_up;
  wire       armed_seen;

  // clk domain
  reg        acknowledge;
  reg        armed;
  reg        executing;
  reg [1:0]  warm_up;
  reg        core_write;
  reg [11:0] core_address;
  reg [31:0] core_write_data;
  reg [31:0] response_data;
  reg        response_error;
  wire       request_sync;
  wire       reset_seen_sync;

  // APB side, on pclk

  // Reset to 1, so that after presetn alone no access starts before the
  // core has seen the request line low and dropped its acknowledge.
  fold_synchronizer #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // Core reset seen on pclk
  // core_active falls with rst_n and rises two pclk edges after it, so even
  // a core reset shorter than a pclk period reaches core_up. Its reset value
  // is 1, so that presetn alone does not count as a core reset.
  fold_synchronizer #(.RESET_VALUE(1'b1)) u_core_up_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .data_in  (core_active),
    .data_out (core_up)
  );

  fold_synchronizer #(.RESET_VALUE(1'b0)) u_armed_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .data_in  (armed),
    .data_out (armed_seen)
  );

  // After presetn the acknowledge must read low at four edges. In mission
  // mode the last of them falls at least five pclk periods after the reset
  // began, well after the core can still raise an acknowledge for an
  // abandoned request (four clk periods), so that acknowledge is never taken
  // for a new access.
  wire settled = settle_count == 2'd3;
  wire access_end = psel && penable && pready;
  wire cut_now = cut || (psel && !core_up);
  wire idle_line = !request && confirm == 2'b00 && !pready;
  wire start = psel && penable && idle_line && settled && !acknowledge_sync && !reset_seen && !cut_now;
  wire finish = request && acknowledge_sync;
  wire refuse = psel && penable && idle_line && cut && core_up && !reset_seen;

  // Request
  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      request <= 1'b0;
      settle_count <= 2'd0;
    end else begin
      if (!settled && !acknowledge_sync) begin
        settle_count <= settle_count + 2'd1;
      end
      if (start) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
      end
    end
  end

  // Core reset tracking
  // reset_seen holds new accesses back from the moment the core is seen in
  // reset until the core has armed again, and the core arms only once it has
  // seen reset_seen. An access under way while core_up is low is cut: it is
  // never sent to the core again and ends with an error.
  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      reset_seen <= 1'b1;
      cut <= 1'b0;
    end else begin
      reset_seen <= !core_up || (reset_seen && !armed_seen);
      cut <= cut_now && !access_end;
    end
  end

  // Completion
  // pready follows the response by two pclk edges, the time core_up takes to
  // show a core reset that began before the response was taken. An access
  // whose core reset shows in that time ends with an error, although the core
  // executed it, because the reset has cleared what it did.
  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      confirm <= 2'b00;
      pready <= 1'b0;
    end else begin
      confirm <= {confirm[0], finish};
      pready <= confirm[1] || refuse;
    end
  end

  // Access holding registers
  always @(posedge pclk) begin
    if (start) begin
      held_write <= pwrite;
      held_address <= paddr;
      held_write_data <= pwdata;
    end
  end

  // Response, taken from the core while its acknowledge is high
  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      prdata <= 32'd0;
      pslverr <= 1'b0;
    end else if (finish) begin
      prdata <= response_data;
      pslverr <= response_error;
    end else if (confirm[1] && cut_now) begin
      prdata <= 32'd0;
      pslverr <= 1'b1;
    end else if (refuse) begin
      prdata <= 32'd0;
      pslverr <= 1'b1;
    end
  end

  // Core side, on clk

  fold_synchronizer #(.RESET_VALUE(1'b0)) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  fold_synchronizer #(.RESET_VALUE(1'b0)) u_reset_seen_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (reset_seen),
    .data_out (reset_seen_sync)
  );

  // The request synchronizer shows its reset value for two cycles after
  // the core reset, so the request line is not judged before warm_up[1].
  // A request is executed only once the core has seen the line low and the
  // pclk side has seen the core reset (armed). Until then every request is
  // answered with an error and not executed, so an access that was under
  // way across a core reset, however short, never runs after it.
  wire line_valid = warm_up[1];
  wire take = line_valid && request_sync && !acknowledge && !executing;

  assign access_valid = executing && armed;
  assign access_write = core_write;
  assign access_address = core_address;
  assign access_write_data = core_write_data;

  // Handshake
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warm_up <= 2'b00;
      executing <= 1'b0;
      acknowledge <= 1'b0;
      armed <= 1'b0;
    end else begin
      warm_up <= {warm_up[0], 1'b1};
      executing <= take;
      if (executing) begin
        acknowledge <= 1'b1;
      end else if (line_valid && !request_sync) begin
        acknowledge <= 1'b0;
        if (reset_seen_sync) begin
          armed <= 1'b1;
        end
      end
    end
  end

  // Access copy, taken while the request is high
  always @(posedge clk) begin
    if (take) begin
      core_write <= held_write;
      core_address <= held_address;
      core_write_data <= held_write_data;
    end
  end

  // Response holding registers
  always @(posedge clk) begin
    if (executing) begin
      response_data <= armed ? access_read_data : 32'd0;
      response_error <= !armed || access_error;
    end
  end

endmodule

`default_nettype wire
