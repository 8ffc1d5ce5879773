// Entry queue of the bank's requests, returning one request credit for each request that leaves it.
module rqs_bank_entry_queue
  import rqs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // REQUEST STREAM
  input  logic                    push,
  input  logic [RAY_BITS-1:0]     push_ray,
  input  logic [NODE_BITS-1:0]    push_node,
  input  logic [SET_BITS-1:0]     push_set,

  // HEAD
  input  logic                    pop,
  output logic                    head_valid,
  output logic [RAY_BITS-1:0]     head_ray,
  output logic [NODE_BITS-1:0]    head_node,
  output logic [SET_BITS-1:0]     head_set,

  // CREDIT
  output logic                    credit
);

  localparam int ENTRY_BITS = RAY_BITS + NODE_BITS + SET_BITS;
  localparam int FILL_BITS = 4;

  logic [ENTRY_BITS-1:0]    entry_data [REQUEST_CREDITS];
  logic [ENTRY_BITS-1:0]    head_entry;
  logic [REQUEST_CREDITS-1:0] write_pointer_q;  // one-hot
  logic [REQUEST_CREDITS-1:0] read_pointer_q;   // one-hot
  logic [FILL_BITS-1:0]     entries_q;
  logic                     credit_q;

  // ENTRIES
  for (genvar index = 0; index < REQUEST_CREDITS; index++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_BITS-1:0]  entry_q;

    rqs_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & write_pointer_q[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {push_ray, push_node, push_set};
    end

    assign entry_data[index] = entry_q;
  end

  // The pointers are one-hot, so the head select is a plain and-or tree ahead of the tag
  // read address.
  always_comb begin
    head_entry = '0;
    for (int index = 0; index < REQUEST_CREDITS; index++) begin
      head_entry = head_entry | (entry_data[index] & {ENTRY_BITS{read_pointer_q[index]}});
    end
  end

  assign head_valid = entries_q != '0;
  assign head_ray = head_entry[ENTRY_BITS-1 -: RAY_BITS];
  assign head_node = head_entry[SET_BITS +: NODE_BITS];
  assign head_set = head_entry[SET_BITS-1:0];

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= REQUEST_CREDITS'(1);
      read_pointer_q <= REQUEST_CREDITS'(1);
      entries_q <= '0;
      credit_q <= 1'b0;
    end else begin
      if (push) begin
        write_pointer_q <= {write_pointer_q[REQUEST_CREDITS-2:0], write_pointer_q[REQUEST_CREDITS-1]};
      end
      if (pop) begin
        read_pointer_q <= {read_pointer_q[REQUEST_CREDITS-2:0], read_pointer_q[REQUEST_CREDITS-1]};
      end
      entries_q <= entries_q + FILL_BITS'(push) - FILL_BITS'(pop);
      credit_q <= pop;
    end
  end

  assign credit = credit_q;

  // CHECKS
  assert_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) push |-> entries_q < FILL_BITS'(REQUEST_CREDITS));
  assert_pop_valid: assert property (@(posedge clk) disable iff (rst !== 1'b0) pop |-> head_valid);
  assert_set_range: assert property (@(posedge clk) disable iff (rst !== 1'b0) push |-> int'(push_set) < SETS);

endmodule
