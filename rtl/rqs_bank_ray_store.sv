// Ray store of four macros, one bucket a row, with the write of the read edge forwarded into the read.
module rqs_bank_ray_store
  import rqs_pkg::*;
(
  input  logic                                   clk,

  // WRITE STAGE
  input  logic                                   write_valid,
  input  logic [BUCKET_BITS-1:0]                 write_row,
  input  logic [3:0]                             write_slot,
  input  logic [RAY_BITS-1:0]                    write_ray,

  // WRITE DONE AT THE LAST EDGE
  input  logic                                   written_valid,
  input  logic [BUCKET_BITS-1:0]                 written_row,
  input  logic [3:0]                             written_slot,
  input  logic [RAY_BITS-1:0]                    written_ray,

  // READ PORT
  input  logic                                   victim_read,      // goes before the issue read
  input  logic [BUCKET_BITS-1:0]                 victim_row,
  input  logic                                   issue_read,
  input  logic [BUCKET_BITS-1:0]                 issue_row,
  output logic [SLOTS_PER_BUCKET*SLOT_BITS-1:0]  read_slots        // row read at the last edge
);

  localparam int MACROS = 4;
  localparam int LANES = SLOTS_PER_BUCKET / MACROS;
  localparam int ROW_BITS = LANES * SLOT_BITS;

  logic [BUCKET_BITS-1:0]             read_row;
  logic [BUCKET_BITS-1:0]             read_row_q;
  logic [MACROS-1:0][ROW_BITS-1:0]    read_data;
  logic [ROW_BITS-1:0]                write_data;
  logic [ROW_BITS-1:0]                write_mask;
  logic                               forward;

  // WRITE
  // Slot j of a bucket is lane j / 4 of macro j mod 4, so one masked write stores one ray.
  assign write_data = {LANES{1'b1, write_ray}};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      write_mask[lane*SLOT_BITS +: SLOT_BITS] = {SLOT_BITS{write_slot[3:2] == 2'(lane)}};
    end
  end

  // READ
  assign read_row = victim_read ? victim_row : issue_row;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_ray
    rqs_ram_ray u_ray (
      .clk           (clk),
      .read_enable   (victim_read | issue_read),
      .read_address  (read_row),
      .read_data     (read_data[macro]),
      .write_enable  (write_valid & (write_slot[1:0] == 2'(macro))),
      .write_address (write_row),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );
  end

  always_ff @(posedge clk) begin
    read_row_q <= read_row;
  end

  // FORWARDING
  // The macro returns the old word when a row is read and written at one edge, and the ray
  // written then belongs to the bucket read.
  assign forward = written_valid & (written_row == read_row_q);

  always_comb begin
    for (int slot = 0; slot < SLOTS_PER_BUCKET; slot++) begin
      if (forward & (written_slot == 4'(slot))) begin
        read_slots[slot*SLOT_BITS +: SLOT_BITS] = {1'b1, written_ray};
      end else begin
        read_slots[slot*SLOT_BITS +: SLOT_BITS] = read_data[slot % MACROS][(slot / MACROS)*SLOT_BITS +: SLOT_BITS];
      end
    end
  end

endmodule
