// Port bridge
module port_bridge
  import gabbro_pkg::*;
#(
  parameter int PORT = PORT_A
) (
  input  logic        clk_rx,
  input  logic        clk_tx,
  input  logic        rst_n,
  input  logic        ce,
  input  logic        load,
  input  logic        ready,
  output logic        en_rx,
  output logic        en_tx,

  // MAC receive words
  output logic        mac_rx_enable,
  input  logic [31:0] mac_rx_word,
  input  logic        mac_rx_valid,
  input  logic        mac_rx_sof,
  input  logic        mac_rx_eof,
  input  logic [1:0]  mac_rx_nbytes,
  input  logic        mac_rx_fcs_ok,
  input  logic        mac_rx_er_seen,
  input  logic        mac_rx_active,

  // MAC transmit words
  output logic [31:0] mac_tx_word,
  output logic        mac_tx_valid,
  output logic        mac_tx_last,
  output logic [1:0]  mac_tx_nbytes,
  output logic        mac_tx_stomp,
  input  logic        mac_tx_take,

  // forward engine
  output logic        lu_req,
  output logic [47:0] lu_da,
  input  logic        lu_ack,
  input  logic        dec_valid,
  input  logic [2:0]  dec_mask,
  input  logic [1:0]  dec_class,
  output logic        hdr_w3_valid,
  output logic [31:0] hdr_w3,
  input  logic        prio_valid,
  input  logic        prio_high,
  output logic        learn_req,
  output logic [47:0] learn_sa,
  input  logic        learn_ack,

  // admission and cell writes
  output logic        admit_req,
  output logic [2:0]  admit_mask,
  output logic        admit_mrp,
  input  logic        admit_grant,
  input  logic        admit_deny,
  input  logic [6:0]  admit_cell,
  input  logic [2:0]  admit_direct,
  output logic        write_req,
  output logic [31:0] write_data,
  output logic        write_last,
  output logic [1:0]  write_nbytes,
  output logic        write_bad,
  input  logic        write_grant,

  // descriptors for the egress ports
  output logic [2:0]  enq_port,
  output logic        enq_high,
  output logic        enq_release,
  output logic [6:0]  enq_cell,

  // own egress queue and reader
  input  logic        queue_head_valid,
  input  logic        queue_head_high,
  input  logic [6:0]  queue_head_cell,
  output logic        deq_high,
  output logic        deq_low,
  input  logic        egress_start,
  output logic        egress_idle,
  output logic        read_start,
  output logic [6:0]  read_start_cell,
  output logic        read_req,
  input  logic        read_issue,
  input  logic        read_valid,
  input  logic [31:0] read_data,
  input  logic        read_last,
  input  logic [1:0]  read_nbytes,
  input  logic        read_bad,

  // received frames for the ring manager
  output logic        ring_rx_valid,
  output logic [8:0]  ring_rx_index,
  output logic [31:0] ring_rx_word,
  output logic        ring_rx_end,
  output logic        ring_rx_good,

  // statistics events
  output logic        st_rx_frame,
  output logic [10:0] st_rx_octets,
  output logic        st_rx_error,
  output logic        st_rx_drop,
  output logic        drop_event,
  output logic        st_tx_frame,
  output logic [10:0] st_tx_octets
);

  localparam logic [2:0] OWN = 3'(1 << PORT);
  localparam logic [8:0] LAST_STORED = 9'd379;
  localparam logic [8:0] LAST_MRP = 9'd31;

  // receive registers on the transfer enable
  logic        frame_open;
  logic        rx_strobe;
  logic [31:0] rx_word;
  logic        rx_sof;
  logic        rx_eof;
  logic [1:0]  rx_nbytes;
  logic        rx_fcs_ok;
  logic        rx_er_seen;
  logic [8:0]  rx_index;
  logic [31:0] stage0;
  logic [31:0] stage1;
  logic [31:0] stage2;
  logic [47:0] frame_sa;
  logic        decision_wait;

  // frame state
  logic        in_frame;
  logic        eof_seen;
  logic        decided;
  logic [2:0]  mask;
  logic        mrp;
  logic        storing;
  logic        admitted;
  logic [2:0]  direct;
  logic [6:0]  first_cell;
  logic        prio_known;
  logic        prio_high_frame;
  logic        w3_sent;
  logic        w3_wait;
  logic        enq_done;
  logic [8:0]  write_next;
  logic        write_done;
  logic        finish;

  // words as they leave the receive register
  logic [2:0]  word_bytes;
  logic        word_short;
  logic        word_overlong;
  logic        word_bad;
  logic        frame_good;
  logic        runt;
  logic [10:0] frame_octets;

  // slot loading
  logic        slot_load;
  logic        slot_latest;
  logic        slot_eof;
  logic [31:0] slot_source;
  logic        slot_fits;

  // egress
  logic        busy;
  logic        fetch_done;
  logic [1:0]  outstanding;
  logic        pf_valid;
  logic [31:0] pf_word;
  logic        pf_last;
  logic [1:0]  pf_nbytes;
  logic        pf_bad;
  logic [8:0]  tx_words;
  logic        take;
  logic        taken;
  logic        tx_free;
  logic [2:0]  tx_bytes;

  // ---------------------------------------------------------------------------------------
  // Ingress half
  // ---------------------------------------------------------------------------------------

  // follow the database ready flag
  always_ff @(posedge clk_rx or negedge rst_n) begin
    if (!rst_n) begin
      mac_rx_enable <= 1'b0;
    end else if (load) begin
      mac_rx_enable <= ready;
    end
  end

  // Take each MAC word on the transfer enable. Words 0 to 2 are also staged, and the lookup
  // request rises with the word 1 register.
  always_ff @(posedge clk_rx or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      rx_strobe <= 1'b0;
      rx_word <= '0;
      rx_sof <= 1'b0;
      rx_eof <= 1'b0;
      rx_nbytes <= '0;
      rx_fcs_ok <= 1'b0;
      rx_er_seen <= 1'b0;
      rx_index <= '0;
      stage0 <= '0;
      stage1 <= '0;
      stage2 <= '0;
      lu_req <= 1'b0;
      decision_wait <= 1'b0;
    end else begin
      rx_strobe <= ce & mac_rx_valid & (mac_rx_sof | frame_open);
      if (lu_ack) begin
        lu_req <= 1'b0;
      end
      if (dec_valid) begin
        decision_wait <= 1'b0;
      end
      if (ce && mac_rx_valid && (mac_rx_sof || frame_open)) begin
        frame_open <= ~mac_rx_eof;
        rx_word <= mac_rx_word;
        rx_sof <= mac_rx_sof;
        rx_eof <= mac_rx_eof;
        rx_nbytes <= mac_rx_nbytes;
        rx_fcs_ok <= mac_rx_fcs_ok;
        rx_er_seen <= mac_rx_er_seen;
        if (mac_rx_sof) begin
          rx_index <= 9'd0;
          stage0 <= mac_rx_word;
        end else if (rx_index != 9'd511) begin
          rx_index <= rx_index + 9'd1;
        end
        if (!mac_rx_sof && rx_index == 9'd0) begin
          stage1 <= mac_rx_word;
          if (!mac_rx_eof || mac_rx_nbytes == 2'd0) begin
            lu_req <= 1'b1;
            decision_wait <= 1'b1;
          end
        end
        if (!mac_rx_sof && rx_index == 9'd1) begin
          stage2 <= mac_rx_word;
        end
      end
    end
  end

  assign lu_da = {stage0[7:0], stage0[15:8], stage0[23:16], stage0[31:24], stage1[7:0], stage1[15:8]};
  assign frame_sa = {stage1[23:16], stage1[31:24], stage2[7:0], stage2[15:8], stage2[23:16], stage2[31:24]};
  assign hdr_w3 = rx_word;

  assign ring_rx_valid = rx_strobe;
  assign ring_rx_index = rx_index;
  assign ring_rx_word = rx_word;

  // length checks on the word in the receive register, 0 meaning 4 bytes
  assign word_bytes = rx_nbytes == 2'd0 ? 3'd4 : {1'b0, rx_nbytes};
  assign word_short = ~(rx_index >= 9'd15 || (rx_index == 9'd14 && rx_nbytes == 2'd0));
  assign word_overlong = rx_index > LAST_STORED || (rx_index == LAST_STORED && (rx_nbytes == 2'd0 || rx_nbytes == 2'd3));
  assign word_bad = ~rx_fcs_ok | rx_er_seen | word_short;
  assign frame_good = rx_fcs_ok & ~rx_er_seen & ~word_short & ~word_overlong;
  assign runt = rx_index == 9'd0 || (rx_index == 9'd1 && rx_nbytes != 2'd0);
  assign frame_octets = {rx_index[8:0], 2'b00} + 11'(word_bytes) + 11'd4;

  // Load the write slot with the next word once it has arrived. Words from 3 on are taken
  // from the receive register, which holds each one for 32 cycles.
  always_comb begin
    slot_latest = write_next == rx_index;
    slot_eof = slot_latest & rx_eof;
    slot_load = storing & ~admit_deny & ~write_done & (~write_req | write_grant) & (write_next <= rx_index) & in_frame;
    case (write_next)
      9'd0: slot_source = stage0;
      9'd1: slot_source = stage1;
      9'd2: slot_source = stage2;
      default: slot_source = rx_word;
    endcase
    slot_fits = slot_eof & (rx_nbytes == 2'd1 || rx_nbytes == 2'd2);
  end

  // frame progress
  always_ff @(posedge clk_rx or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      eof_seen <= 1'b0;
      decided <= 1'b0;
      mask <= '0;
      mrp <= 1'b0;
      storing <= 1'b0;
      admit_req <= 1'b0;
      admitted <= 1'b0;
      direct <= '0;
      first_cell <= '0;
      prio_known <= 1'b0;
      prio_high_frame <= 1'b0;
      w3_sent <= 1'b0;
      w3_wait <= 1'b0;
      enq_done <= 1'b0;
      write_next <= '0;
      write_done <= 1'b0;
      write_req <= 1'b0;
      write_data <= '0;
      write_last <= 1'b0;
      write_nbytes <= '0;
      write_bad <= 1'b0;
      hdr_w3_valid <= 1'b0;
      enq_port <= '0;
      enq_high <= 1'b0;
      enq_release <= 1'b0;
      learn_req <= 1'b0;
      learn_sa <= '0;
      ring_rx_end <= 1'b0;
      ring_rx_good <= 1'b0;
      st_rx_frame <= 1'b0;
      st_rx_octets <= '0;
      st_rx_error <= 1'b0;
      st_rx_drop <= 1'b0;
    end else begin
      hdr_w3_valid <= 1'b0;
      enq_port <= '0;
      ring_rx_end <= 1'b0;
      st_rx_frame <= 1'b0;
      st_rx_error <= 1'b0;
      st_rx_drop <= 1'b0;
      if (learn_ack) begin
        learn_req <= 1'b0;
      end
      if (write_grant) begin
        write_req <= 1'b0;
      end

      // Start a frame. A learn not yet taken stays requested until the next one replaces it,
      // because the database takes none during a flush, which outlasts the gap to the next frame.
      if (rx_strobe && rx_sof) begin
        in_frame <= 1'b1;
        eof_seen <= 1'b0;
        decided <= 1'b0;
        storing <= 1'b0;
        admitted <= 1'b0;
        prio_known <= 1'b0;
        prio_high_frame <= 1'b0;
        w3_sent <= 1'b0;
        w3_wait <= 1'b0;
        enq_done <= 1'b0;
        write_next <= 9'd0;
        write_done <= 1'b0;
      end

      // take the decision and ask for admission
      if (dec_valid && decision_wait) begin
        decided <= 1'b1;
        mask <= dec_mask & ~OWN;
        mrp <= dec_class != CLASS_ORDINARY;
        if (dec_class != CLASS_ORDINARY) begin
          prio_known <= 1'b1;
          prio_high_frame <= 1'b1;
        end
        if ((dec_mask & ~OWN) != 3'b000) begin
          storing <= 1'b1;
          admit_req <= 1'b1;
        end
      end

      // admission result
      if (admit_grant) begin
        admit_req <= 1'b0;
        admitted <= 1'b1;
        first_cell <= admit_cell;
        direct <= admit_direct;
      end
      if (admit_deny) begin
        admit_req <= 1'b0;
        storing <= 1'b0;
        write_req <= 1'b0;
        st_rx_drop <= 1'b1;
      end

      // Pass word 3 to the engine while the receive register holds it. If the decision came
      // so late that word 4 has arrived, the frame takes the low queue.
      if (in_frame && decided && !w3_sent) begin
        if (rx_index == 9'd3 && !(ce && mac_rx_valid)) begin
          hdr_w3_valid <= 1'b1;
          w3_sent <= 1'b1;
          w3_wait <= 1'b1;
        end else if (rx_index > 9'd3) begin
          w3_sent <= 1'b1;
          prio_known <= 1'b1;
        end
      end
      if (w3_wait && prio_valid) begin
        w3_wait <= 1'b0;
        if (!prio_known) begin
          prio_known <= 1'b1;
          prio_high_frame <= prio_high;
        end
      end

      // load the write slot
      if (slot_load) begin
        write_req <= 1'b1;
        write_data <= slot_source;
        write_next <= write_next + 9'd1;
        if (mrp && write_next == LAST_MRP) begin
          write_last <= 1'b1;
          write_nbytes <= slot_eof ? rx_nbytes : 2'd0;
          write_bad <= 1'b1;
          write_done <= 1'b1;
          st_rx_drop <= 1'b1;
        end else if (!mrp && write_next == LAST_STORED) begin
          write_last <= 1'b1;
          write_nbytes <= slot_fits ? rx_nbytes : 2'd2;
          write_bad <= slot_fits ? word_bad : 1'b1;
          write_done <= 1'b1;
        end else begin
          write_last <= slot_eof;
          write_nbytes <= rx_nbytes;
          write_bad <= word_bad;
          write_done <= slot_eof;
        end
      end

      // place the descriptor once the queue is known
      if (admitted && prio_known && !enq_done) begin
        enq_done <= 1'b1;
        enq_port <= mask & ~direct & ~OWN;
        enq_high <= prio_high_frame;
        enq_release <= ~mrp;
      end

      // end of frame events
      if (rx_strobe && rx_eof) begin
        eof_seen <= 1'b1;
        ring_rx_end <= 1'b1;
        ring_rx_good <= frame_good;
        if (!prio_known && !(dec_valid && decision_wait)) begin
          prio_known <= 1'b1;
        end
        if (frame_good) begin
          st_rx_frame <= 1'b1;
          st_rx_octets <= frame_octets;
        end else begin
          st_rx_error <= 1'b1;
        end
        if (frame_good && decided && !mrp) begin
          learn_req <= 1'b1;
          learn_sa <= frame_sa;
        end
        if (runt) begin
          in_frame <= 1'b0;
        end
      end

      if (finish) begin
        in_frame <= 1'b0;
      end
    end
  end

  // A frame is done once its decision, writes and descriptor are all settled.
  assign finish = in_frame & eof_seen & ~decision_wait & ~admit_req & (~storing | (write_done & ~write_req & enq_done));

  assign admit_mask = mask;
  assign admit_mrp = mrp;
  assign enq_cell = first_cell;
  assign drop_event = st_rx_drop;

  assign en_rx = mac_rx_active | mac_rx_valid | in_frame | frame_open | rx_strobe | lu_req | decision_wait
               | learn_req | hdr_w3_valid | (|enq_port) | ring_rx_end | st_rx_frame | st_rx_error
               | st_rx_drop | (ready ^ mac_rx_enable);

  // ---------------------------------------------------------------------------------------
  // Egress half
  // ---------------------------------------------------------------------------------------

  // The MAC register changes only on load, an edge on which the divided clock does not rise,
  // so that the MAC sees each word one full edge later even in zero-delay simulation. A take
  // seen on the transfer enable is held in taken until that edge.
  assign take = ce & mac_tx_take & mac_tx_valid & ~taken;
  assign tx_free = load & (~mac_tx_valid | taken);

  always_ff @(posedge clk_tx or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else if (take) begin
      taken <= 1'b1;
    end else if (load) begin
      taken <= 1'b0;
    end
  end
  assign tx_bytes = mac_tx_nbytes == 2'd0 ? 3'd4 : {1'b0, mac_tx_nbytes};

  // take a frame, the direct start from admission first
  always_ff @(posedge clk_tx or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      fetch_done <= 1'b0;
      deq_high <= 1'b0;
      deq_low <= 1'b0;
      read_start <= 1'b0;
      read_start_cell <= '0;
      tx_words <= '0;
      st_tx_frame <= 1'b0;
      st_tx_octets <= '0;
    end else begin
      deq_high <= 1'b0;
      deq_low <= 1'b0;
      read_start <= 1'b0;
      st_tx_frame <= 1'b0;
      if (!busy) begin
        if (egress_start) begin
          busy <= 1'b1;
          fetch_done <= 1'b0;
          tx_words <= '0;
        end else if (queue_head_valid) begin
          busy <= 1'b1;
          fetch_done <= 1'b0;
          tx_words <= '0;
          deq_high <= queue_head_high;
          deq_low <= ~queue_head_high;
          read_start <= 1'b1;
          read_start_cell <= queue_head_cell;
        end
      end
      if (read_valid && read_last) begin
        fetch_done <= 1'b1;
      end
      if (take) begin
        tx_words <= tx_words + 9'd1;
        if (mac_tx_last) begin
          busy <= 1'b0;
          st_tx_frame <= 1'b1;
          st_tx_octets <= {tx_words, 2'b00} + 11'(tx_bytes) + 11'd4;
        end
      end
    end
  end

  // Read only into an empty prefetch register, one word at a time. The MAC register loads
  // only on load, so it can't be counted as room for a word in flight.
  assign read_req = busy & ~fetch_done & ~pf_valid & outstanding == 2'd0;

  always_ff @(posedge clk_tx or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 2'(read_issue) - 2'(read_valid);
    end
  end

  // word to the MAC
  always_ff @(posedge clk_tx or negedge rst_n) begin
    if (!rst_n) begin
      mac_tx_valid <= 1'b0;
      mac_tx_word <= '0;
      mac_tx_last <= 1'b0;
      mac_tx_nbytes <= '0;
      mac_tx_stomp <= 1'b0;
    end else if (tx_free) begin
      if (pf_valid) begin
        mac_tx_valid <= 1'b1;
        mac_tx_word <= pf_word;
        mac_tx_last <= pf_last;
        mac_tx_nbytes <= pf_nbytes;
        mac_tx_stomp <= pf_last & pf_bad;
      end else if (read_valid) begin
        mac_tx_valid <= 1'b1;
        mac_tx_word <= read_data;
        mac_tx_last <= read_last;
        mac_tx_nbytes <= read_nbytes;
        mac_tx_stomp <= read_last & read_bad;
      end else begin
        mac_tx_valid <= 1'b0;
      end
    end
  end

  // prefetch word
  always_ff @(posedge clk_tx or negedge rst_n) begin
    if (!rst_n) begin
      pf_valid <= 1'b0;
      pf_word <= '0;
      pf_last <= 1'b0;
      pf_nbytes <= '0;
      pf_bad <= 1'b0;
    end else begin
      if (tx_free && pf_valid) begin
        pf_valid <= 1'b0;
      end
      if (read_valid && !(tx_free && !pf_valid)) begin
        pf_valid <= 1'b1;
        pf_word <= read_data;
        pf_last <= read_last;
        pf_nbytes <= read_nbytes;
        pf_bad <= read_bad;
      end
    end
  end

  assign egress_idle = ~busy;

  assign en_tx = busy | egress_start | queue_head_valid | deq_high | deq_low | read_start | st_tx_frame
               | mac_tx_valid | pf_valid | taken | (outstanding != 2'd0);

endmodule
