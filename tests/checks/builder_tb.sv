// MRP frame builder against ports without a free descriptor
`timescale 1ns / 1ps

module builder_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [1:0]  port_en = 2'b11;
  logic        ring_closed = 1'b0;
  logic        round_start = 1'b0;
  logic        ring_change = 1'b0;
  logic        ring_open = 1'b0;
  logic        busy;
  logic        tx_req;
  logic [1:0]  tx_mask;
  logic [31:0] tx_word;
  logic [3:0]  tx_index = 4'd4;
  logic        tx_done = 1'b0;
  logic        tx_refused = 1'b0;
  logic [1:0]  tx_room = 2'b11;
  logic        test_sent;
  logic        tc_sent;

  int tc_frames[2];
  int test_frames[2];
  int tc_pulses;
  int test_pulses;
  int last_round;
  int cycle;
  int wait_cycles;
  int errors;

  mrp_frame_builder u_builder (
    .clk         (clk),
    .rst_n       (rst_n),
    .manager     (1'b1),
    .port_en     (port_en),
    .ring_closed (ring_closed),
    .round_start (round_start),
    .ring_change (ring_change),
    .ring_open   (ring_open),
    .mac         (48'h025A_000A_0001),
    .prio        (16'h8000),
    .busy        (busy),
    .tx_req      (tx_req),
    .tx_mask     (tx_mask),
    .tx_index    (tx_index),
    .tx_word     (tx_word),
    .tx_done     (tx_done),
    .tx_refused  (tx_refused),
    .tx_room     (tx_room),
    .test_sent   (test_sent),
    .tc_sent     (tc_sent)
  );

  always #5 clk = ~clk;

  // Store each request 20 cycles after it is made, as the frame buffer's ring writer does
  // once the frame's ports have room. Byte 16 of the frame, the low byte of word 4, tells
  // the kinds apart.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    tx_done <= 1'b0;
    if (tx_req && !tx_done) begin
      wait_cycles <= wait_cycles + 1;
      if (wait_cycles == 20) begin
        tx_done <= 1'b1;
        wait_cycles <= 0;
        for (int p = 0; p < 2; p++)
          if (tx_mask[p]) begin
            if (tx_word[7:0] == 8'h03)
              tc_frames[p]++;
            else
              test_frames[p]++;
          end
        if (tx_word[7:0] == 8'h02 && tx_mask[1] && cycle - last_round > 40) begin
          $display("FAIL port B's test frame stored %0d cycles after its round", cycle - last_round);
          errors++;
        end
      end
    end
    if (tc_sent)
      tc_pulses <= tc_pulses + 1;
    if (test_sent)
      test_pulses <= test_pulses + 1;
  end

  task automatic idle(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic ring_changes(int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk) ring_change = 1'b1;
      @(negedge clk) ring_change = 1'b0;
      idle(100);
    end
  endtask

  task automatic rounds(int count);
    for (int i = 0; i < count; i++) begin
      last_round = cycle;
      @(negedge clk) round_start = 1'b1;
      @(negedge clk) round_start = 1'b0;
      idle(200);
    end
  endtask

  task automatic clear();
    tc_frames = '{0, 0};
    test_frames = '{0, 0};
    tc_pulses = 0;
    test_pulses = 0;
  endtask

  task automatic expect_frames(string name, int tc_a, int tc_b, int test_a, int test_b);
    idle(200);
    if (busy) begin
      $display("FAIL %s: the builder is still busy", name);
      errors++;
    end
    if (tc_frames[0] != tc_a || tc_frames[1] != tc_b) begin
      $display("FAIL %s: topology change frames on port A %0d and port B %0d, expected %0d and %0d", name,
               tc_frames[0], tc_frames[1], tc_a, tc_b);
      errors++;
    end
    if (test_frames[0] != test_a || test_frames[1] != test_b) begin
      $display("FAIL %s: test frames on port A %0d and port B %0d, expected %0d and %0d", name,
               test_frames[0], test_frames[1], test_a, test_b);
      errors++;
    end
    if (tc_pulses != tc_a + tc_b || test_pulses != test_a + test_b) begin
      $display("FAIL %s: tc_sent counted %0d frames and test_sent %0d, expected %0d and %0d", name, tc_pulses,
               test_pulses, tc_a + tc_b, test_a + test_b);
      errors++;
    end
    $display("%s: %0d and %0d topology change frames, %0d and %0d test frames", name, tc_frames[0], tc_frames[1],
             test_frames[0], test_frames[1]);
  endtask

  initial begin
    cycle = 0;
    wait_cycles = 0;
    last_round = 0;
    errors = 0;
    clear();
    idle(3);
    rst_n = 1'b1;

    // Each ring change makes one frame for each port, and a port without room keeps them
    $display("builder: two ring changes while port B has no descriptor");
    tx_room = 2'b01;
    ring_changes(2);
    tx_room = 2'b11;
    expect_frames("two changes", 2, 2, 0, 0);

    $display("builder: four ring changes while port B has no descriptor");
    clear();
    tx_room = 2'b01;
    ring_changes(4);
    tx_room = 2'b11;
    expect_frames("four changes", 4, 3, 0, 0);

    // Port B's test frames leave with their rounds while port A waits
    $display("builder: three rounds while port A has no descriptor");
    clear();
    tx_room = 2'b10;
    rounds(3);
    tx_room = 2'b11;
    expect_frames("three rounds", 0, 0, 1, 3);

    // A disabled port loses its due topology change frames
    $display("builder: port B disabled while its frame is due");
    clear();
    tx_room = 2'b01;
    ring_changes(1);
    port_en = 2'b01;
    idle(10);
    tx_room = 2'b11;
    port_en = 2'b11;
    expect_frames("disabled port", 1, 0, 0, 0);

    if (errors == 0)
      $display("BUILDER PASS");
    else
      $display("BUILDER FAIL with %0d errors", errors);
    $finish;
  end

endmodule
