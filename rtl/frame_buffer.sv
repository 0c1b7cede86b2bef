// Frame buffer
module frame_buffer
  import gabbro_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic             en,

  // cell writes from the ingress bridges
  input  logic [2:0]       write_req,
  input  logic [2:0][31:0] write_data,
  input  logic [2:0]       write_last,
  input  logic [2:0][1:0]  write_nbytes,
  input  logic [2:0]       write_bad,
  output logic [2:0]       write_grant,

  // admission of received frames
  input  logic [2:0]       admit_req,
  input  logic [2:0][2:0]  admit_mask,
  input  logic [2:0]       admit_mrp,
  output logic [2:0]       admit_grant,
  output logic [2:0]       admit_deny,
  output logic [6:0]       admit_cell,
  output logic [2:0]       admit_direct,

  // egress queues
  output logic [2:0]       reserve_high,
  output logic [2:0]       reserve_low,
  input  logic [2:0]       queue_empty,
  input  logic [2:0]       queue_room_low,
  input  logic [2:0]       queue_room_high,
  input  logic [2:0]       queue_room_spare,
  output logic [2:0]       ring_enq,
  output logic [6:0]       ring_enq_cell,

  // egress readers
  input  logic [2:0]       egress_idle,
  output logic [2:0]       egress_start,
  input  logic [2:0]       read_start,
  input  logic [2:0][6:0]  read_start_cell,
  input  logic [2:0]       read_req,
  output logic [2:0]       read_issue,
  output logic [2:0]       read_valid,
  output logic [2:0][31:0] read_data,
  output logic [2:0]       read_last,
  output logic [2:0][1:0]  read_nbytes,
  output logic [2:0]       read_bad,

  // ring manager frames
  input  logic             rm_tx_req,
  input  logic [1:0]       rm_tx_mask,
  output logic [3:0]       rm_tx_index,
  input  logic [31:0]      rm_tx_word,
  output logic             rm_tx_done,
  output logic             rm_tx_refused,

  output logic [7:0]       free_cells
);

  localparam int WRITERS = 4;
  localparam int RING = 3;
  localparam int READERS = 3;
  localparam int BANKS = 4;
  localparam int GROUPS = 8;
  localparam int GROUP_CELLS = CELLS / GROUPS;
  localparam logic [3:0] RING_LAST_WORD = 4'd14;
  localparam logic [7:0] ORDINARY_ROOM = 8'(FRAME_CELLS + MRP_RESERVE_CELLS);

  typedef enum logic [2:0] {
    RING_IDLE,
    RING_FETCH,
    RING_WRITE,
    RING_END,
    RING_DONE
  } ring_state_t;

  // decode a cell number in two groups to share the gates between cells
  function automatic logic [CELLS-1:0] cell_select(input logic [6:0] number, input logic enable);
    logic [7:0]  high;
    logic [15:0] low;
    for (int i = 0; i < 8; i++) begin
      high[i] = enable && number[6:4] == 3'(i);
    end
    for (int i = 0; i < 16; i++) begin
      low[i] = number[3:0] == 4'(i);
    end
    for (int c = 0; c < CELLS; c++) begin
      cell_select[c] = high[c / 16] & low[c % 16];
    end
  endfunction

  // Cell table. A cell that a writer has left is either linked to the next one, or is the last
  // cell of its frame, and then its link field holds the bytes in the last word and its index.
  logic [CELLS-1:0][1:0] cell_refs;
  logic [CELLS-1:0][6:0] cell_link;
  logic [CELLS-1:0]      cell_last;
  logic [CELLS-1:0]      cell_bad;

  // writers, the ring writer last
  logic [WRITERS-1:0]      writer_active;
  logic [WRITERS-1:0]      writer_ending;
  logic [WRITERS-1:0][6:0] writer_cell;
  logic [WRITERS-1:0][5:0] writer_count;
  logic [WRITERS-1:0][2:0] writer_mask;
  logic [WRITERS-1:0]      writer_ordinary;
  logic [WRITERS-1:0][3:0] writer_taken;
  logic [WRITERS-1:0][6:0] writer_end_link;
  logic [WRITERS-1:0]      writer_end_bad;

  logic [WRITERS-1:0]       source_req;
  logic [WRITERS-1:0][31:0] source_data;
  logic [WRITERS-1:0]       source_last;
  logic [WRITERS-1:0][1:0]  source_nbytes;
  logic [WRITERS-1:0]       source_bad;
  logic [WRITERS-1:0]       wants_word;
  logic [WRITERS-1:0]       wants_cell;
  logic [WRITERS-1:0]       word_grant;
  logic [WRITERS-1:0][5:0]  count_next;

  // banks
  logic [BANKS-1:0]       bank_wr_en;
  logic [BANKS-1:0][9:0]  bank_wr_addr;
  logic [BANKS-1:0][31:0] bank_wr_data;
  logic [BANKS-1:0]       bank_rd_en;
  logic [BANKS-1:0][9:0]  bank_rd_addr;
  logic [BANKS-1:0][31:0] bank_rd_data;
  logic [BANKS-1:0][31:0] capture;

  // readers
  logic [READERS-1:0]      reader_active;
  logic [READERS-1:0]      reader_fresh;
  logic [READERS-1:0]      reader_link_wait;
  logic [READERS-1:0][6:0] reader_cell;
  logic [READERS-1:0][4:0] reader_word;
  logic [READERS-1:0]      matched;
  logic [READERS-1:0]      written_ok;
  logic [READERS-1:0]      view_matched;
  logic [READERS-1:0]      view_written;
  logic [READERS-1:0]      entry_valid;
  logic [READERS-1:0][6:0] entry_link;
  logic [READERS-1:0]      entry_last;
  logic [READERS-1:0]      entry_bad;
  logic [READERS-1:0]      view_ok;
  logic [READERS-1:0]      view_last;
  logic [READERS-1:0]      view_linked;
  logic [1:0]              entry_turn;
  logic [6:0]              entry_cell;
  logic [READERS-1:0]      read_want;
  logic [READERS-1:0]      read_grant;
  logic [READERS-1:0][1:0] issue_bank;
  logic [READERS-1:0]      issue_last;
  logic [READERS-1:0][1:0] issue_nbytes;
  logic [READERS-1:0]      issue_bad;
  logic [READERS-1:0][1:0] deliver_bank;

  // released references
  logic [READERS-1:0]      release_pending;
  logic [READERS-1:0][6:0] release_cell;
  logic                    release_fire;
  logic [1:0]              release_reader;
  logic [6:0]              release_target;
  logic [1:0]              release_refs;
  logic                    freed;

  // free cell search
  logic [CELLS-1:0]            cell_free;
  logic [CELLS-1:0]            alloc_hit;
  logic [CELLS-1:0]            release_hit;
  logic [CELLS-1:0]            table_hit;
  logic [GROUPS-1:0]           group_any;
  logic [GROUPS-1:0][3:0]      group_first;
  logic                        search_valid;
  logic [6:0]                  search_cell;
  logic [1:0]                  settle;

  // accounting
  logic [7:0]      free_count;
  logic [7:0]      available;
  logic [2:0][7:0] held;
  logic            room_ordinary;
  logic            room_mrp;
  logic [2:0]      held_ok;
  logic [7:0]      available_delta;

  // control operations, one for each cycle
  logic            end_any;
  logic [1:0]      end_writer;
  logic            cross_any;
  logic [1:0]      cross_writer;
  logic            do_end;
  logic            do_cross;
  logic [3:0]      candidate;
  logic            candidate_any;
  logic [1:0]      select;
  logic [2:0]      select_mask;
  logic            select_mrp;
  logic [2:0]      port_ok;
  logic            admit_pass;
  logic [2:0]      direct;
  logic            admit_fire;
  logic            admit_take;
  logic            alloc;
  logic [2:0]      alloc_mask;
  logic [1:0]      alloc_refs;
  logic            table_write;
  logic [6:0]      table_cell;
  logic [6:0]      table_link;
  logic            table_last;
  logic            table_bad;

  // ring writer
  ring_state_t     ring_state;
  logic [3:0]      ring_index;
  logic [31:0]     ring_data;

  logic            activity;
  logic [1:0]      tail;

  // writer sources
  always_comb begin
    for (int w = 0; w < RING; w++) begin
      source_req[w] = write_req[w];
      source_data[w] = write_data[w];
      source_last[w] = write_last[w];
      source_nbytes[w] = write_nbytes[w];
      source_bad[w] = write_bad[w];
    end
    source_req[RING] = ring_state == RING_WRITE;
    source_data[RING] = ring_data;
    source_last[RING] = ring_index == RING_LAST_WORD;
    source_nbytes[RING] = 2'd0;
    source_bad[RING] = 1'b0;
  end

  // A writer at the end of a full cell first needs a new one.
  always_comb begin
    for (int w = 0; w < WRITERS; w++) begin
      wants_word[w] = writer_active[w] & ~writer_ending[w] & source_req[w] & ~writer_count[w][5];
      wants_cell[w] = writer_active[w] & ~writer_ending[w] & source_req[w] & writer_count[w][5];
    end
  end

  // arbitrate bank write ports, lower writer first
  always_comb begin
    for (int w = 0; w < WRITERS; w++) begin
      word_grant[w] = wants_word[w];
      for (int v = 0; v < w; v++) begin
        if (wants_word[v] && writer_cell[v][1:0] == writer_cell[w][1:0]) begin
          word_grant[w] = 1'b0;
        end
      end
    end
  end

  assign write_grant = word_grant[2:0];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_wr_en[b] = 1'b0;
      bank_wr_addr[b] = '0;
      bank_wr_data[b] = '0;
      for (int w = 0; w < WRITERS; w++) begin
        if (word_grant[w] && writer_cell[w][1:0] == 2'(b)) begin
          bank_wr_en[b] = 1'b1;
          bank_wr_addr[b] = bank_wr_addr[b] | {writer_cell[w][6:2], writer_count[w][4:0]};
          bank_wr_data[b] = bank_wr_data[b] | source_data[w];
        end
      end
    end
  end

  // The last word is written without counting it, so that readers see it only once the end
  // of the frame is in the cell table.
  always_comb begin
    for (int w = 0; w < WRITERS; w++) begin
      count_next[w] = writer_count[w];
      if (word_grant[w] && !source_last[w]) begin
        count_next[w] = writer_count[w] + 6'd1;
      end
    end
  end

  // pick the released reference of the lowest reader
  always_comb begin
    release_fire = |release_pending;
    release_reader = 2'd0;
    release_target = release_cell[0];
    for (int r = READERS - 1; r >= 0; r--) begin
      if (release_pending[r]) begin
        release_reader = 2'(r);
        release_target = release_cell[r];
      end
    end
    release_refs = cell_refs[release_target];
  end

  // pick one control operation
  always_comb begin
    end_any = |writer_ending;
    end_writer = 2'd0;
    cross_any = |wants_cell;
    cross_writer = 2'd0;
    for (int w = WRITERS - 1; w >= 0; w--) begin
      if (writer_ending[w]) begin
        end_writer = 2'(w);
      end
      if (wants_cell[w]) begin
        cross_writer = 2'(w);
      end
    end
    do_end = end_any;
    do_cross = ~end_any & cross_any & settle == 2'd0 & search_valid;
  end

  // admission candidates, the ring writer last
  always_comb begin
    for (int i = 0; i < RING; i++) begin
      candidate[i] = admit_req[i] & ~writer_active[i] & ~admit_grant[i] & ~admit_deny[i];
    end
    candidate[RING] = ring_state == RING_IDLE && rm_tx_req && !rm_tx_refused;
    candidate_any = |candidate;
    select = 2'd0;
    for (int i = WRITERS - 1; i >= 0; i--) begin
      if (candidate[i]) begin
        select = 2'(i);
      end
    end
    if (select == 2'(RING)) begin
      select_mask = {1'b0, rm_tx_mask};
      select_mrp = 1'b1;
    end else begin
      select_mask = admit_mask[select];
      select_mrp = admit_mrp[select];
    end
  end


  // check room for the selected frame
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      if (select_mrp) begin
        port_ok[p] = queue_room_high[p];
      end else if (p == PORT_H) begin
        port_ok[p] = held_ok[p] & queue_room_low[p] & queue_room_high[p];
      end else begin
        port_ok[p] = held_ok[p] & queue_room_low[p] & queue_room_spare[p];
      end
    end
    admit_pass = (select_mrp ? room_mrp : room_ordinary) & ((port_ok | ~select_mask) == 3'b111);
    direct = select != 2'(RING) ? select_mask & egress_idle & queue_empty & ~reader_active : 3'b000;
  end

  // A passing frame waits for the search to offer a cell. A failing one is refused at once.
  assign admit_fire = ~end_any & ~cross_any & settle == 2'd0 & candidate_any & (~admit_pass | search_valid);
  assign admit_take = admit_fire & admit_pass;

  assign alloc = do_cross | admit_take;
  assign alloc_mask = do_cross ? writer_mask[cross_writer] : select_mask;
  assign alloc_refs = 2'(alloc_mask[0]) + 2'(alloc_mask[1]) + 2'(alloc_mask[2]);

  // cell table port: link on a crossing, end of frame on an end
  always_comb begin
    table_write = do_end | do_cross;
    table_cell = do_end ? writer_cell[end_writer] : writer_cell[cross_writer];
    table_link = do_end ? writer_end_link[end_writer] : search_cell;
    table_last = do_end;
    table_bad = do_end & writer_end_bad[end_writer];
  end

  assign alloc_hit = cell_select(search_cell, alloc);
  assign release_hit = cell_select(release_target, release_fire);
  assign table_hit = cell_select(table_cell, table_write);

  // update the cell table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_refs <= '0;
      cell_link <= '0;
      cell_last <= '0;
      cell_bad <= '0;
    end else begin
      for (int c = 0; c < CELLS; c++) begin
        if (alloc_hit[c]) begin
          cell_refs[c] <= alloc_refs;
        end else if (release_hit[c]) begin
          cell_refs[c] <= cell_refs[c] - 2'd1;
        end
        if (table_hit[c]) begin
          cell_link[c] <= table_link;
          cell_last[c] <= table_last;
          cell_bad[c] <= table_bad;
        end
      end
    end
  end

  // Search the lowest free cell in two registered steps. Each allocation holds the search
  // off for two cycles until its result no longer offers the cell just taken.
  always_comb begin
    for (int c = 0; c < CELLS; c++) begin
      cell_free[c] = cell_refs[c] == 2'd0;
    end
  end

  // Reset to the result for an empty buffer, since the clock stays gated until the first
  // request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_any <= '1;
      group_first <= '0;
      search_valid <= 1'b1;
      search_cell <= '0;
      settle <= 2'd0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_any[g] <= |cell_free[g*GROUP_CELLS +: GROUP_CELLS];
        for (int i = GROUP_CELLS - 1; i >= 0; i--) begin
          if (cell_free[g*GROUP_CELLS + i]) begin
            group_first[g] <= 4'(i);
          end
        end
      end
      search_valid <= |group_any;
      for (int g = GROUPS - 1; g >= 0; g--) begin
        if (group_any[g]) begin
          search_cell <= {3'(g), group_first[g]};
        end
      end
      if (alloc) begin
        settle <= 2'd2;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
    end
  end

  // writer state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_active <= '0;
      writer_ending <= '0;
      writer_cell <= '0;
      writer_count <= '0;
      writer_mask <= '0;
      writer_ordinary <= '0;
      writer_taken <= '0;
      writer_end_link <= '0;
      writer_end_bad <= '0;
    end else begin
      for (int w = 0; w < WRITERS; w++) begin
        writer_count[w] <= count_next[w];
        if (word_grant[w] && source_last[w]) begin
          writer_ending[w] <= 1'b1;
          writer_end_link[w] <= {source_nbytes[w], writer_count[w][4:0]};
          writer_end_bad[w] <= source_bad[w];
        end
      end

      // start a writer on its first cell
      if (admit_take) begin
        writer_active[select] <= 1'b1;
        writer_cell[select] <= search_cell;
        writer_count[select] <= 6'd0;
        writer_mask[select] <= select_mask;
        writer_ordinary[select] <= ~select_mrp;
        writer_taken[select] <= 4'd1;
      end

      // move a writer on to its next cell
      if (do_cross) begin
        writer_cell[cross_writer] <= search_cell;
        writer_count[cross_writer] <= 6'd0;
        writer_taken[cross_writer] <= writer_taken[cross_writer] + 4'd1;
      end

      // close a frame
      if (do_end) begin
        writer_active[end_writer] <= 1'b0;
        writer_ending[end_writer] <= 1'b0;
      end
    end
  end

  // Return the unused commitment of an ordinary frame at its end. Cells for MRP frames are
  // committed one at a time, so they have nothing to return.
  always_comb begin
    available_delta = 8'd0;
    if (admit_take) begin
      available_delta = select_mrp ? 8'hFF : -8'(FRAME_CELLS);
    end else if (do_end && writer_ordinary[end_writer]) begin
      available_delta = 8'(FRAME_CELLS) - {4'd0, writer_taken[end_writer]};
    end
  end

  // counters and their admission flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count <= 8'(CELLS);
      available <= 8'(CELLS);
      held <= '0;
      room_ordinary <= 1'b1;
      room_mrp <= 1'b1;
      held_ok <= 3'b111;
      freed <= 1'b0;
    end else begin
      freed <= release_fire & release_refs == 2'd1;
      available <= available + available_delta + 8'(freed);
      free_count <= free_count - 8'(alloc) + 8'(freed);
      for (int p = 0; p < 3; p++) begin
        held[p] <= held[p] + 8'(alloc & alloc_mask[p]) - 8'(release_fire && release_reader == 2'(p));
        held_ok[p] <= held[p] < 8'(EGRESS_CELL_LIMIT);
      end
      room_ordinary <= available >= ORDINARY_ROOM;
      room_mrp <= available != 8'd0;
    end
  end

  assign free_cells = free_count;

  // admission results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      admit_grant <= '0;
      admit_deny <= '0;
      admit_cell <= '0;
      admit_direct <= '0;
      egress_start <= '0;
      reserve_high <= '0;
      reserve_low <= '0;
      rm_tx_refused <= 1'b0;
    end else begin
      rm_tx_refused <= admit_fire && !admit_pass && select == 2'(RING);
      for (int i = 0; i < RING; i++) begin
        admit_grant[i] <= admit_take && select == 2'(i);
        admit_deny[i] <= admit_fire && !admit_pass && select == 2'(i);
      end
      if (admit_take) begin
        admit_cell <= search_cell;
        admit_direct <= direct;
      end
      egress_start <= admit_take ? direct : 3'b000;
      reserve_high <= admit_take ? select_mask & ~direct : 3'b000;
      reserve_low <= admit_take && !select_mrp ? select_mask & ~direct : 3'b000;
    end
  end

  // Build the view of each reader's next word one cycle ahead. While a writer is still in the
  // reader's cell, its progress decides. Once the writer has left, the cell table entry does.
  always_comb begin
    for (int r = 0; r < READERS; r++) begin
      logic [5:0] written;
      matched[r] = 1'b0;
      written = 6'd0;
      for (int w = 0; w < WRITERS; w++) begin
        if (writer_active[w] && writer_cell[w] == reader_cell[r]) begin
          matched[r] = 1'b1;
          written = written | count_next[w];
        end
      end
      written_ok[r] = {1'b0, reader_word[r]} < written;
    end
  end

  // The readers take turns at one table read port, since each needs its entry once per cell.
  assign entry_cell = reader_cell[entry_turn];

  always_comb begin
    for (int r = 0; r < READERS; r++) begin
      view_ok[r] = reader_fresh[r] & (view_matched[r] ? view_written[r] : entry_valid[r]);
      view_last[r] = ~view_matched[r] & entry_valid[r] & entry_last[r] & entry_link[r][4:0] == reader_word[r];
      view_linked[r] = ~view_matched[r] & entry_valid[r] & ~entry_last[r];
    end
  end

  // arbitrate bank read ports, lower reader first
  always_comb begin
    for (int r = 0; r < READERS; r++) begin
      read_want[r] = reader_active[r] & ~reader_link_wait[r] & view_ok[r] & read_req[r] & ~release_pending[r];
    end
    for (int r = 0; r < READERS; r++) begin
      read_grant[r] = read_want[r];
      for (int q = 0; q < r; q++) begin
        if (read_want[q] && reader_cell[q][1:0] == reader_cell[r][1:0]) begin
          read_grant[r] = 1'b0;
        end
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_rd_en[b] = 1'b0;
      bank_rd_addr[b] = '0;
      for (int r = 0; r < READERS; r++) begin
        if (read_grant[r] && reader_cell[r][1:0] == 2'(b)) begin
          bank_rd_en[b] = 1'b1;
          bank_rd_addr[b] = bank_rd_addr[b] | {reader_cell[r][6:2], reader_word[r]};
        end
      end
    end
  end

  // reader state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_active <= '0;
      reader_fresh <= '0;
      reader_link_wait <= '0;
      reader_cell <= '0;
      reader_word <= '0;
      view_matched <= '0;
      view_written <= '0;
      entry_valid <= '0;
      entry_link <= '0;
      entry_last <= '0;
      entry_bad <= '0;
      entry_turn <= 2'd0;
      release_pending <= '0;
      release_cell <= '0;
    end else begin
      entry_turn <= entry_turn == 2'd2 ? 2'd0 : entry_turn + 2'd1;
      for (int r = 0; r < READERS; r++) begin
        view_matched[r] <= matched[r];
        view_written[r] <= written_ok[r];
        reader_fresh[r] <= 1'b1;

        // An entry read while a writer is still in the cell is out of date.
        if (matched[r]) begin
          entry_valid[r] <= 1'b0;
        end else if (entry_turn == 2'(r)) begin
          entry_valid[r] <= 1'b1;
          entry_link[r] <= cell_link[entry_cell];
          entry_last[r] <= cell_last[entry_cell];
          entry_bad[r] <= cell_bad[entry_cell];
        end

        if (release_fire && release_reader == 2'(r)) begin
          release_pending[r] <= 1'b0;
        end

        if ((admit_take && direct[r]) || read_start[r]) begin
          reader_active[r] <= 1'b1;
          reader_cell[r] <= read_start[r] ? read_start_cell[r] : search_cell;
          reader_word[r] <= 5'd0;
          reader_link_wait[r] <= 1'b0;
          reader_fresh[r] <= 1'b0;
          entry_valid[r] <= 1'b0;
        end else if (read_grant[r]) begin
          reader_fresh[r] <= 1'b0;
          if (view_last[r]) begin
            reader_active[r] <= 1'b0;
            release_pending[r] <= 1'b1;
            release_cell[r] <= reader_cell[r];
          end else if (reader_word[r] == 5'd31) begin
            reader_link_wait[r] <= 1'b1;
          end else begin
            reader_word[r] <= reader_word[r] + 5'd1;
          end
        end else if (reader_active[r] && reader_link_wait[r] && view_linked[r] && !release_pending[r]) begin
          release_pending[r] <= 1'b1;
          release_cell[r] <= reader_cell[r];
          reader_cell[r] <= entry_link[r];
          reader_word[r] <= 5'd0;
          reader_link_wait[r] <= 1'b0;
          reader_fresh[r] <= 1'b0;
          entry_valid[r] <= 1'b0;
        end
      end
    end
  end

  // read data path, one cycle into the SRAM and one in the capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issue <= '0;
      issue_bank <= '0;
      issue_last <= '0;
      issue_nbytes <= '0;
      issue_bad <= '0;
      read_valid <= '0;
      deliver_bank <= '0;
      read_last <= '0;
      read_nbytes <= '0;
      read_bad <= '0;
    end else begin
      for (int r = 0; r < READERS; r++) begin
        read_issue[r] <= read_grant[r];
        if (read_grant[r]) begin
          issue_bank[r] <= reader_cell[r][1:0];
          issue_last[r] <= view_last[r];
          issue_nbytes[r] <= entry_link[r][6:5];
          issue_bad[r] <= entry_bad[r];
        end
        read_valid[r] <= read_issue[r];
        if (read_issue[r]) begin
          deliver_bank[r] <= issue_bank[r];
          read_last[r] <= issue_last[r];
          read_nbytes[r] <= issue_nbytes[r];
          read_bad[r] <= issue_bad[r];
        end
      end
    end
  end

  // Capture the SRAM outputs straight from DOUT. Read data is late in the cycle, so no
  // enable or multiplexer sits in front of these registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= bank_rd_data;
    end
  end

  always_comb begin
    for (int r = 0; r < READERS; r++) begin
      read_data[r] = capture[deliver_bank[r]];
    end
  end

  // banks
  sram_dp_1024x32 u_bank0 (
    .clk     (clk),
    .wr_en   (bank_wr_en[0]),
    .wr_addr (bank_wr_addr[0]),
    .wr_data (bank_wr_data[0]),
    .rd_en   (bank_rd_en[0]),
    .rd_addr (bank_rd_addr[0]),
    .rd_data (bank_rd_data[0])
  );

  sram_dp_1024x32 u_bank1 (
    .clk     (clk),
    .wr_en   (bank_wr_en[1]),
    .wr_addr (bank_wr_addr[1]),
    .wr_data (bank_wr_data[1]),
    .rd_en   (bank_rd_en[1]),
    .rd_addr (bank_rd_addr[1]),
    .rd_data (bank_rd_data[1])
  );

  sram_dp_1024x32 u_bank2 (
    .clk     (clk),
    .wr_en   (bank_wr_en[2]),
    .wr_addr (bank_wr_addr[2]),
    .wr_data (bank_wr_data[2]),
    .rd_en   (bank_rd_en[2]),
    .rd_addr (bank_rd_addr[2]),
    .rd_data (bank_rd_data[2])
  );

  sram_dp_1024x32 u_bank3 (
    .clk     (clk),
    .wr_en   (bank_wr_en[3]),
    .wr_addr (bank_wr_addr[3]),
    .wr_data (bank_wr_data[3]),
    .rd_en   (bank_rd_en[3]),
    .rd_addr (bank_rd_addr[3]),
    .rd_data (bank_rd_data[3])
  );

  // Ring writer. It fetches each word into a register before writing it, because the word
  // comes from the far side of the block.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_state <= RING_IDLE;
      ring_index <= 4'd0;
      ring_data <= '0;
      ring_enq <= '0;
      rm_tx_done <= 1'b0;
    end else begin
      ring_enq <= '0;
      rm_tx_done <= 1'b0;
      case (ring_state)
        // A refused frame stays requested and is retried until its ports have a descriptor and
        // a cell.
        RING_IDLE: begin
          if (admit_take && select == 2'(RING)) begin
            ring_index <= 4'd0;
            ring_state <= RING_FETCH;
          end
        end
        RING_FETCH: begin
          ring_data <= rm_tx_word;
          ring_state <= RING_WRITE;
        end
        RING_WRITE: begin
          if (word_grant[RING]) begin
            if (ring_index == RING_LAST_WORD) begin
              ring_state <= RING_END;
            end else begin
              ring_index <= ring_index + 4'd1;
              ring_state <= RING_FETCH;
            end
          end
        end
        RING_END: begin
          if (!writer_active[RING]) begin
            ring_enq <= writer_mask[RING];
            rm_tx_done <= 1'b1;
            ring_state <= RING_DONE;
          end
        end
        default: begin
          ring_state <= RING_IDLE;
        end
      endcase
    end
  end

  assign rm_tx_index = ring_index;
  assign ring_enq_cell = writer_cell[RING];

  // Keep the clock for three cycles after the last activity, so that the free cell search and
  // the admission flags settle on the final counts.
  assign activity = (|admit_req) | rm_tx_req | (|read_start) | (|writer_active) | (|reader_active)
                  | (|release_pending) | freed | (settle != 2'd0) | (ring_state != RING_IDLE)
                  | (|admit_grant) | (|admit_deny) | (|egress_start) | (|reserve_high)
                  | (|reserve_low) | (|ring_enq) | rm_tx_done | rm_tx_refused | (|read_issue)
                  | (|read_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= 2'd0;
    end else if (activity) begin
      tail <= 2'd3;
    end else if (tail != 2'd0) begin
      tail <= tail - 2'd1;
    end
  end

  assign en = activity | (tail != 2'd0);

endmodule
