// Egress queue
module egress_queue
  import gabbro_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic            clk,
  input  logic            rst_n,
  output logic            en,

  // reservations from admission
  input  logic            reserve_high,
  input  logic            reserve_low,

  // enqueue from the three bridges and the ring writer
  input  logic [3:0]      enq_valid,
  input  logic [3:0]      enq_high,
  input  logic [3:0]      enq_release,
  input  logic [3:0][6:0] enq_cell,

  // head, taken by the egress bridge
  output logic            head_valid,
  output logic            head_high,
  output logic [6:0]      head_cell,
  input  logic            deq_high,
  input  logic            deq_low,

  // room for admission
  output logic            empty,
  output logic            room_low,
  output logic            room_high,
  output logic            room_spare
);

  localparam int USED_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [3:0]           push_high;
  logic [3:0]           push_low;
  logic [3:0]           release_high;
  logic [3:0]           release_low;
  logic [2:0]           releases_high;
  logic [2:0]           releases_low;
  logic                 high_valid;
  logic                 low_valid;
  logic [6:0]           high_cell;
  logic [6:0]           low_cell;
  logic [USED_BITS-1:0] used_high;
  logic [USED_BITS-1:0] used_low;

  // split pushes and released reservations by priority
  always_comb begin
    releases_high = 3'd0;
    releases_low = 3'd0;
    for (int s = 0; s < 4; s++) begin
      push_high[s] = enq_valid[s] & enq_high[s];
      push_low[s] = enq_valid[s] & ~enq_high[s];
      release_high[s] = enq_valid[s] & enq_release[s] & ~enq_high[s];
      release_low[s] = enq_valid[s] & enq_release[s] & enq_high[s];
      releases_high = releases_high + {2'b0, release_high[s]};
      releases_low = releases_low + {2'b0, release_low[s]};
    end
  end

  descriptor_fifo #(
    .DEPTH   (QUEUE_DEPTH),
    .SOURCES (4)
  ) u_high (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push_high),
    .push_cell  (enq_cell),
    .pop        (deq_high),
    .head_valid (high_valid),
    .head_cell  (high_cell)
  );

  descriptor_fifo #(
    .DEPTH   (QUEUE_DEPTH),
    .SOURCES (4)
  ) u_low (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push_low),
    .push_cell  (enq_cell),
    .pop        (deq_low),
    .head_valid (low_valid),
    .head_cell  (low_cell)
  );

  // Count descriptors in use, reserved ones included. An enqueue turns a reservation into an
  // entry, so only reservations, releases and dequeues move the counts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used_high <= '0;
      used_low <= '0;
    end else begin
      used_high <= used_high + USED_BITS'(reserve_high) - USED_BITS'(releases_high) - USED_BITS'(deq_high);
      used_low <= used_low + USED_BITS'(reserve_low) - USED_BITS'(releases_low) - USED_BITS'(deq_low);
    end
  end

  // strict priority head
  assign head_valid = high_valid | low_valid;
  assign head_high = high_valid;
  assign head_cell = high_valid ? high_cell : low_cell;

  assign empty = ~head_valid;
  assign room_low = used_low < USED_BITS'(QUEUE_DEPTH);
  assign room_high = used_high < USED_BITS'(QUEUE_DEPTH);
  assign room_spare = used_high < USED_BITS'(QUEUE_DEPTH - MRP_RESERVE_DESCRIPTORS);

  assign en = reserve_high | reserve_low | (|enq_valid) | deq_high | deq_low;

endmodule
