// MRP frame builder
module mrp_frame_builder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        manager,
  input  logic [1:0]  port_en,
  input  logic        ring_closed,
  input  logic        round_start,
  input  logic        ring_change,
  input  logic        ring_open,
  input  logic [47:0] mac,
  input  logic [15:0] prio,
  output logic        busy,
  output logic        tx_req,
  output logic [1:0]  tx_mask,
  input  logic [3:0]  tx_index,
  output logic [31:0] tx_word,
  input  logic        tx_done,
  input  logic        tx_refused,
  input  logic [1:0]  tx_room,
  output logic        test_sent,
  output logic        tc_sent
);

  logic [1:0]  test_due;
  logic [1:0][1:0] tc_count;
  logic [1:0]  tc_due;
  logic [1:0]  tc_ready;
  logic        topology;
  logic        state;
  logic [15:0] sequence_number;
  logic        sequence_step;
  logic [15:0] transitions;
  logic        tc_second;
  logic        launch_tc;
  logic [1:0]  test_ready;
  logic [1:0]  launch_test;
  logic [1:0]  test_back;
  logic [1:0]  tc_back;
  logic        sent;

  // Pick the next due frame whose port has a free high-queue descriptor, topology change
  // first. A frame for a port without one stays due, so that it does not hold up the frames
  // of the other ring port. The topology change frame goes to the ports that have one and
  // stays due for the rest.
  assign tc_due[0] = tc_count[0] != 2'd0;
  assign tc_due[1] = tc_count[1] != 2'd0;
  assign tc_ready = tc_due & port_en & tx_room;
  assign test_ready = test_due & tx_room;
  assign launch_tc = manager & ~tx_req & (|tc_ready);
  assign launch_test[0] = manager & ~tx_req & ~(|tc_ready) & test_ready[0];
  assign launch_test[1] = manager & ~tx_req & ~(|tc_ready) & ~test_ready[0] & test_ready[1];

  // Queue due frames. Each ring change makes one topology change frame due on each enabled
  // ring port, and a port that waits for a descriptor keeps up to three due.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_due <= 2'b00;
      tc_count <= '0;
    end else if (!manager) begin
      test_due <= 2'b00;
      tc_count <= '0;
    end else begin
      test_due <= (test_due & ~launch_test) | ({2{round_start}} & port_en) | (test_back & port_en);
      for (int p = 0; p < 2; p++) begin
        if (!port_en[p]) begin
          tc_count[p] <= 2'd0;
        end else begin
          tc_count[p] <= tc_left(tc_count[p], launch_tc & tc_ready[p], tc_back[p], ring_change);
        end
      end
    end
  end

  // A refused frame is due again on its ports.
  assign test_back = {2{tx_refused & ~topology}} & tx_mask;
  assign tc_back = {2{tx_refused & topology}} & tx_mask;

  function automatic logic [1:0] tc_left(logic [1:0] count, logic taken, logic back, logic added);
    logic [1:0] left;
    left = count - 2'(taken);
    left = left + 2'(back && left != 2'd3);
    return left + 2'(added && left != 2'd3);
  endfunction

  // Hold one request until the frame buffer has stored the frame. A port writer can take the
  // last descriptor between the room check and admission, so a refused request is withdrawn
  // and its frame picked again with the other port's.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_req <= 1'b0;
      tx_mask <= 2'b00;
      topology <= 1'b0;
      state <= 1'b0;
    end else if (tx_req) begin
      if (tx_done | tx_refused) begin
        tx_req <= 1'b0;
      end
    end else if (launch_tc) begin
      tx_req <= 1'b1;
      tx_mask <= tc_ready;
      topology <= 1'b1;
    end else if (|launch_test) begin
      tx_req <= 1'b1;
      tx_mask <= launch_test;
      topology <= 1'b0;
      state <= ring_closed;
    end
  end

  // step the sequence number with the first test frame of a round
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_number <= 16'd0;
      sequence_step <= 1'b0;
    end else begin
      if (sequence_step & (|launch_test)) begin
        sequence_number <= sequence_number + 16'd1;
      end
      sequence_step <= round_start | (sequence_step & ~(|launch_test));
    end
  end

  // count ring openings for the transitions field
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transitions <= 16'd0;
    end else if (ring_open) begin
      transitions <= transitions + 16'd1;
    end
  end

  // count a topology change sent on both ports twice
  assign sent = tx_req & tx_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tc_second <= 1'b0;
    end else begin
      tc_second <= sent & topology & (&tx_mask);
    end
  end

  assign test_sent = sent & ~topology;
  assign tc_sent = (sent & topology) | tc_second;

  assign busy = tx_req | tc_second | (|tc_due) | (|test_due);

  // select the frame word, byte 4N in bits 7:0
  always_comb begin
    case (tx_index)
      4'd0: tx_word = 32'h004E_1501;
      4'd1: tx_word = {mac[39:32], mac[47:40], 6'b0, topology, ~topology, 8'h00};
      4'd2: tx_word = {mac[7:0], mac[15:8], mac[23:16], mac[31:24]};
      4'd3: tx_word = 32'h0100_E388;
      4'd4: tx_word = topology ? {prio[7:0], prio[15:8], 16'h0A03} : {prio[7:0], prio[15:8], 16'h1202};
      4'd5: tx_word = {mac[23:16], mac[31:24], mac[39:32], mac[47:40]};
      4'd6: tx_word = {7'b0, tx_mask[1] & ~topology, 8'h00, mac[7:0], mac[15:8]};
      4'd7: tx_word = topology ? {sequence_number[7:0], sequence_number[15:8], 16'h1201} : {transitions[7:0], transitions[15:8], 7'b0, state, 8'h00};
      4'd8: tx_word = topology ? 32'hFFFF_FFFF : {sequence_number[7:0], sequence_number[15:8], 16'h0000};
      4'd9: tx_word = topology ? 32'hFFFF_FFFF : {sequence_number[7:0], sequence_number[15:8], 16'h1201};
      4'd10: tx_word = 32'hFFFF_FFFF;
      4'd11: tx_word = 32'hFFFF_FFFF;
      4'd12: tx_word = topology ? 32'h0000_0000 : 32'hFFFF_FFFF;
      4'd13: tx_word = topology ? 32'h0000_0000 : 32'hFFFF_FFFF;
      default: tx_word = 32'h0000_0000;
    endcase
  end

endmodule
