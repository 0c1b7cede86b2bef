// Filtering database
module fdb
  import gabbro_pkg::*;
(
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst_n,
  output logic        en,

  input  logic        cfg_age_en,
  input  logic [31:0] cfg_age_period,

  input  logic        lu_req,
  input  logic [47:0] lu_address,
  output logic        lu_grant,
  output logic        lu_valid,
  output logic        lu_hit,
  output logic [2:0]  lu_mask,

  input  logic        learn_req,
  input  logic [47:0] learn_address,
  input  logic [1:0]  learn_port,
  output logic        learn_grant,
  output logic        learn_full,

  input  logic        flush_req,
  output logic        flush_busy,
  output logic        flush_done,

  input  logic        static_req,
  input  logic [47:0] static_address,
  input  logic [2:0]  static_mask,
  input  logic        static_valid,
  output logic        static_busy,
  output logic        static_fail,

  output logic        ready
);

  typedef enum logic [2:0] {
    STATE_INIT,
    STATE_IDLE,
    STATE_FLUSH,
    STATE_READ,
    STATE_FETCH,
    STATE_DECIDE,
    STATE_HOLD,
    STATE_WRITE
  } state_t;

  typedef enum logic [1:0] {
    OP_LEARN,
    OP_STATIC,
    OP_AGE
  } op_t;

  localparam logic [FDB_ROW_BITS-1:0] LAST_ROW = FDB_ROW_BITS'(FDB_ROWS - 1);

  // lowest set bit of a way vector
  function automatic logic [3:0] lowest_way(input logic [3:0] ways);
    lowest_way[0] = ways[0];
    lowest_way[1] = ways[1] & ~ways[0];
    lowest_way[2] = ways[2] & ~ways[1] & ~ways[0];
    lowest_way[3] = ways[3] & ~ways[2] & ~ways[1] & ~ways[0];
  endfunction

  // slot phase and lookup pipeline
  logic        slot_learn;
  logic        quiet;
  logic        lookup_read;
  logic        lookup_data;
  logic [47:0] lookup_key;
  logic [2:0]  hit_mask;

  // learn-slot operations
  state_t      state;
  logic        idle;
  logic        op_busy;
  op_t         op_kind;
  logic [47:0] op_key;
  logic [2:0]  op_mask;
  logic        op_static_set;
  logic [8:0]  op_row;
  logic        start_flush;
  logic        start_learn;
  logic        start_static;
  logic        start_age;

  // init and flush passes
  logic [8:0]  pass_row;
  logic        pass_active;
  logic        init_write;
  logic        flush_write;
  logic        flush_last;
  logic        flush_more;
  logic        flush_pending;
  logic        flush_again;
  logic        flush_second;

  // static entry request
  logic        static_pending;
  logic [47:0] static_key;
  logic [2:0]  static_port_mask;
  logic        static_set;

  // aging sweep
  logic        sweep_due;
  logic        sweep_active;
  logic [8:0]  sweep_row;
  logic [10:0] timer_low;
  logic [20:0] timer_high;
  logic        timer_carry;
  logic        timer_fire;

  // decision for the write slot
  logic [3:0]      write_way;
  logic            side_read;
  logic            side_write;
  logic            write_entry;
  logic            write_remove;
  logic            write_aging;

  // memory ports
  logic [3:0]       way_men;
  logic [3:0]       way_wen;
  logic             way_ren;
  logic [8:0]       side_row;
  logic [8:0]       way_addr;
  logic [3:0][63:0] way_din;
  logic [63:0]      way_bm;
  // Bits 63:56 of every entry are written as zero and never read back.
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0][63:0] way_dout;
  // verilator lint_on UNUSEDSIGNAL

  // way compare results
  logic [47:0]     match_key;
  logic [3:0]      way_hit;
  logic [3:0][2:0] way_port;
  logic [3:0]      way_static;
  logic [3:0]      way_valid;
  logic [3:0][2:0] way_age;
  logic [3:0]      way_empty;
  logic [3:0]      way_dynamic;
  logic            hit_any;
  logic [3:0]      learn_way;
  logic [3:0]      static_way;
  logic            learn_no_room;
  logic            static_no_room;
  logic [3:0]      age_valid;
  logic [3:0][2:0] age_next;

  // choose the next learn-slot operation
  assign idle = state == STATE_IDLE;
  assign op_busy = (state == STATE_READ) | (state == STATE_FETCH) | (state == STATE_DECIDE) | (state == STATE_HOLD) | (state == STATE_WRITE);
  assign start_flush = idle & flush_pending;
  assign start_learn = idle & ~flush_pending & learn_req;
  assign start_static = idle & ~flush_pending & ~learn_req & static_pending;
  assign start_age = idle & ~flush_pending & ~learn_req & ~static_pending & (sweep_active | sweep_due);
  assign learn_grant = start_learn;

  // grant lookups in the lookup slot
  assign lu_grant = lu_req & ready & ~slot_learn;

  // Park the phase on a lookup slot when nothing is in flight, so that the
  // first lookup after an idle spell never waits for its slot.
  assign quiet = idle & ~flush_pending & ~static_pending & ~sweep_due & ~sweep_active & ~learn_req & ~lu_req & ~lookup_read & ~lookup_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_learn <= 1'b0;
    end else begin
      slot_learn <= ~slot_learn & ~quiet;
    end
  end

  // select the memory access of this cycle
  assign pass_active = (state == STATE_INIT) | (state == STATE_FLUSH);
  assign init_write = state == STATE_INIT;
  assign flush_write = (state == STATE_FLUSH) & (slot_learn | ~lu_req);
  assign side_read = (state == STATE_READ) & slot_learn;
  assign side_write = state == STATE_WRITE;
  assign write_entry = init_write | (side_write & ((op_kind == OP_LEARN) | ((op_kind == OP_STATIC) & op_static_set)));
  assign write_remove = side_write & (op_kind == OP_STATIC) & ~op_static_set;
  assign write_aging = (state == STATE_DECIDE) & (op_kind == OP_AGE);

  assign way_ren = lu_grant | side_read;
  assign way_wen = {4{init_write | flush_write | write_aging}} | ({4{side_write}} & write_way);
  assign way_men = {4{way_ren}} | way_wen;
  assign side_row = pass_active ? pass_row : op_row;
  assign way_addr = lu_grant ? fdb_hash(lu_address) : side_row;

  // enable the entry fields for each kind of write
  assign way_bm[47:0] = {48{write_entry}};
  assign way_bm[50:48] = {3{write_entry}};
  assign way_bm[51] = write_entry | write_remove;
  assign way_bm[52] = write_entry | write_aging | flush_write;
  assign way_bm[55:53] = {3{write_entry | write_aging}};
  assign way_bm[63:56] = {8{write_entry}};

  // The init pass writes the operation registers while they still hold their
  // reset value, which is zero in every field.
  for (genvar w = 0; w < FDB_WAYS; w++) begin : g_din
    assign way_din[w][47:0] = op_key;
    assign way_din[w][50:48] = op_mask;
    assign way_din[w][51] = op_static_set;
    assign way_din[w][52] = write_aging ? age_valid[w] : (side_write & (op_kind == OP_LEARN));
    assign way_din[w][55:53] = write_aging ? age_next[w] : 3'b0;
    assign way_din[w][63:56] = 8'b0;
  end

  // ways and their compare
  assign match_key = slot_learn ? op_key : lookup_key;

  sram_sp_512x64 u_way0 (
    .clk  (clk),
    .men  (way_men[0]),
    .wen  (way_wen[0]),
    .ren  (way_ren),
    .addr (way_addr),
    .din  (way_din[0]),
    .bm   (way_bm),
    .dout (way_dout[0])
  );

  fdb_way_match u_match0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_data     (way_dout[0][55:0]),
    .key           (match_key),
    .hit           (way_hit[0]),
    .port_mask     (way_port[0]),
    .static_entry  (way_static[0]),
    .dynamic_valid (way_valid[0]),
    .age           (way_age[0])
  );

  sram_sp_512x64 u_way1 (
    .clk  (clk),
    .men  (way_men[1]),
    .wen  (way_wen[1]),
    .ren  (way_ren),
    .addr (way_addr),
    .din  (way_din[1]),
    .bm   (way_bm),
    .dout (way_dout[1])
  );

  fdb_way_match u_match1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_data     (way_dout[1][55:0]),
    .key           (match_key),
    .hit           (way_hit[1]),
    .port_mask     (way_port[1]),
    .static_entry  (way_static[1]),
    .dynamic_valid (way_valid[1]),
    .age           (way_age[1])
  );

  sram_sp_512x64 u_way2 (
    .clk  (clk),
    .men  (way_men[2]),
    .wen  (way_wen[2]),
    .ren  (way_ren),
    .addr (way_addr),
    .din  (way_din[2]),
    .bm   (way_bm),
    .dout (way_dout[2])
  );

  fdb_way_match u_match2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_data     (way_dout[2][55:0]),
    .key           (match_key),
    .hit           (way_hit[2]),
    .port_mask     (way_port[2]),
    .static_entry  (way_static[2]),
    .dynamic_valid (way_valid[2]),
    .age           (way_age[2])
  );

  sram_sp_512x64 u_way3 (
    .clk  (clk),
    .men  (way_men[3]),
    .wen  (way_wen[3]),
    .ren  (way_ren),
    .addr (way_addr),
    .din  (way_din[3]),
    .bm   (way_bm),
    .dout (way_dout[3])
  );

  fdb_way_match u_match3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_data     (way_dout[3][55:0]),
    .key           (match_key),
    .hit           (way_hit[3]),
    .port_mask     (way_port[3]),
    .static_entry  (way_static[3]),
    .dynamic_valid (way_valid[3]),
    .age           (way_age[3])
  );

  // select the lookup result
  always_comb begin
    hit_mask = '0;
    for (int w = 0; w < FDB_WAYS; w++) begin
      hit_mask = hit_mask | (way_port[w] & {3{way_hit[w]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_read <= 1'b0;
      lookup_data <= 1'b0;
      lookup_key <= '0;
      lu_valid <= 1'b0;
      lu_hit <= 1'b0;
      lu_mask <= '0;
    end else begin
      lookup_read <= lu_grant;
      lookup_data <= lookup_read;
      lu_valid <= lookup_data;
      if (lu_grant) begin
        lookup_key <= lu_address;
      end
      if (lookup_data) begin
        lu_hit <= |way_hit;
        lu_mask <= hit_mask;
      end
    end
  end

  // classify the ways of the row read for a learn-slot operation
  assign way_empty = ~way_static & ~way_valid;
  assign way_dynamic = way_valid & ~way_static;
  assign hit_any = |way_hit;
  assign learn_way = hit_any ? (way_hit & ~way_static) : lowest_way(way_empty);
  assign learn_no_room = ~hit_any & ~|way_empty;
  assign static_way = hit_any ? way_hit : (|way_empty ? lowest_way(way_empty) : lowest_way(way_dynamic));
  assign static_no_room = ~hit_any & ~|way_empty & ~|way_dynamic;

  for (genvar w = 0; w < FDB_WAYS; w++) begin : g_age
    assign age_valid[w] = way_valid[w] & (way_age[w] != 3'd7);
    assign age_next[w] = way_age[w] + {2'b0, way_valid[w]};
  end

  // Aging writes the row back in its compare cycle, since the new age depends
  // only on the captured bits of each way. Learning and static writes register
  // their choice of way and write two cycles later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_way <= '0;
      learn_full <= 1'b0;
    end else begin
      learn_full <= (state == STATE_DECIDE) & (op_kind == OP_LEARN) & learn_no_room;
      if ((state == STATE_DECIDE) & (op_kind == OP_LEARN)) begin
        write_way <= learn_way;
      end
      if ((state == STATE_DECIDE) & (op_kind == OP_STATIC)) begin
        write_way <= op_static_set ? static_way : (way_hit & way_static);
      end
    end
  end

  // sequence the learn slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_INIT;
      ready <= 1'b0;
    end else begin
      case (state)
        STATE_INIT: begin
          if (pass_row == LAST_ROW) begin
            state <= STATE_IDLE;
            ready <= 1'b1;
          end
        end
        STATE_IDLE: begin
          if (start_flush) begin
            state <= STATE_FLUSH;
          end else if (start_learn | start_static | start_age) begin
            state <= STATE_READ;
          end
        end
        STATE_FLUSH: begin
          if (flush_last & ~flush_more) begin
            state <= STATE_IDLE;
          end
        end
        STATE_READ: begin
          if (slot_learn) begin
            state <= STATE_FETCH;
          end
        end
        STATE_FETCH: begin
          state <= STATE_DECIDE;
        end
        STATE_DECIDE: begin
          if (op_kind == OP_AGE) begin
            state <= STATE_IDLE;
          end else begin
            state <= STATE_HOLD;
          end
        end
        STATE_HOLD: begin
          state <= STATE_WRITE;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // load the operation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_kind <= OP_LEARN;
      op_key <= '0;
      op_mask <= '0;
      op_static_set <= 1'b0;
      op_row <= '0;
    end else begin
      if (start_learn) begin
        op_kind <= OP_LEARN;
        op_key <= learn_address;
        op_mask <= 3'(1 << learn_port);
        op_static_set <= 1'b0;
        op_row <= fdb_hash(learn_address);
      end
      if (start_static) begin
        op_kind <= OP_STATIC;
        op_key <= static_key;
        op_mask <= static_port_mask;
        op_static_set <= static_set;
        op_row <= fdb_hash(static_key);
      end
      if (start_age) begin
        op_kind <= OP_AGE;
        op_row <= sweep_row;
      end
    end
  end

  // Step the init and flush passes. A request during the second pass joins it,
  // because no learn is applied during a flush, so that pass already clears every
  // entry learned before the request. A flush therefore has at most two passes.
  assign flush_last = flush_write & (pass_row == LAST_ROW);
  assign flush_more = ~flush_second & (flush_again | flush_req);
  assign flush_busy = flush_pending | (state == STATE_FLUSH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_row <= '0;
      flush_pending <= 1'b0;
      flush_again <= 1'b0;
      flush_second <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      if (init_write | flush_write) begin
        pass_row <= pass_row + 9'd1;
      end
      flush_pending <= (flush_pending | (flush_req & (state != STATE_FLUSH))) & ~start_flush;
      flush_again <= (state == STATE_FLUSH) & ~flush_second & (flush_again | flush_req) & ~flush_last;
      flush_second <= (state == STATE_FLUSH) & (flush_second | (flush_last & flush_more));
      flush_done <= flush_last & ~flush_more;
    end
  end

  // hold a static entry request
  assign static_busy = static_pending | (op_busy & (op_kind == OP_STATIC));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      static_pending <= 1'b0;
      static_key <= '0;
      static_port_mask <= '0;
      static_set <= 1'b0;
      static_fail <= 1'b0;
    end else begin
      static_pending <= static_req | (static_pending & ~start_static);
      if (static_req) begin
        static_key <= static_address;
        static_port_mask <= static_mask;
        static_set <= static_valid;
        static_fail <= 1'b0;
      end else if ((state == STATE_DECIDE) & (op_kind == OP_STATIC) & op_static_set) begin
        static_fail <= static_no_room;
      end
    end
  end

  // Only the low part of the sweep timer runs on the free clock. The high
  // part wakes the gated clock on each carry and at the end of the period.
  assign timer_carry = &timer_low;
  assign timer_fire = ({timer_high, timer_low} >= cfg_age_period) & (timer_high != '0);

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      timer_low <= '0;
    end else if (timer_fire) begin
      timer_low <= 11'd1;
    end else begin
      timer_low <= timer_low + 11'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_high <= '0;
    end else if (timer_fire) begin
      timer_high <= '0;
    end else if (timer_carry) begin
      timer_high <= timer_high + 21'd1;
    end
  end

  // walk the rows of a sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_due <= 1'b0;
      sweep_active <= 1'b0;
      sweep_row <= '0;
    end else begin
      sweep_due <= (sweep_due & ~(start_age & ~sweep_active)) | (timer_fire & cfg_age_en & ready);
      if (start_age) begin
        sweep_row <= sweep_row + 9'd1;
        sweep_active <= sweep_row != LAST_ROW;
      end
    end
  end

  // keep the gated clock running while any register can change
  assign en = ~idle | lu_req | learn_req | flush_req | static_req | flush_pending | static_pending | sweep_due | sweep_active | lookup_read | lookup_data | lu_valid | learn_full | flush_done | timer_carry | timer_fire;

endmodule
