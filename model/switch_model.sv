// Gabbro-MRP reference model
package switch_model_pkg;

  import frame_pkg::*;

  localparam int QUEUE_DEPTH = 21;
  localparam int CELLS = 128;
  localparam int CELL_BYTES = 128;
  localparam int MRP_RESERVE = 8;
  localparam int MRP_DESCRIPTORS = 2;
  localparam int FRAME_CELLS = 12;
  localparam int EGRESS_CELL_LIMIT = 48;
  localparam int MAX_STORED = 1518;
  localparam int MRP_STORED = 128;

  // A learn from a frame that ended this close before a flush may be applied
  // before the flush or wait for its end, in clk_core cycles.
  localparam int LEARN_SETTLE = 200;

  localparam int CLASS_ORDINARY = 0;
  localparam int CLASS_TEST = 1;
  localparam int CLASS_CONTROL = 2;

  localparam int ROLE_OFF = 0;
  localparam int ROLE_CLIENT = 1;
  localparam int ROLE_MANAGER = 2;

  localparam int IRQ_RING_OPEN = 0;
  localparam int IRQ_RING_CLOSED = 1;
  localparam int IRQ_FLUSH_DONE = 2;
  localparam int IRQ_TC_RX = 3;
  localparam int IRQ_DROP = 4;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_FLUSH = 12'h014;
  localparam logic [11:0] REG_AGE_PERIOD = 12'h018;
  localparam logic [11:0] REG_TEST_INTERVAL = 12'h01C;
  localparam logic [11:0] REG_MRP_CFG = 12'h020;
  localparam logic [11:0] REG_MAC_LO = 12'h024;
  localparam logic [11:0] REG_MAC_HI = 12'h028;
  localparam logic [11:0] REG_STATIC_LO = 12'h030;
  localparam logic [11:0] REG_STATIC_HI = 12'h034;
  localparam logic [11:0] REG_STATIC_CMD = 12'h038;
  localparam logic [11:0] REG_RX_FRAMES = 12'h100;
  localparam logic [11:0] REG_RX_OCTETS = 12'h104;
  localparam logic [11:0] REG_RX_ERRORS = 12'h108;
  localparam logic [11:0] REG_RX_DROPS = 12'h10C;
  localparam logic [11:0] REG_TX_FRAMES = 12'h110;
  localparam logic [11:0] REG_TX_OCTETS = 12'h114;
  localparam logic [11:0] REG_TEST_TX = 12'h160;
  localparam logic [11:0] REG_TEST_LOSS_A = 12'h164;
  localparam logic [11:0] REG_TEST_LOSS_B = 12'h168;
  localparam logic [11:0] REG_TC_TX = 12'h16C;
  localparam logic [11:0] REG_TC_RX = 12'h170;
  localparam logic [11:0] REG_RING_OPENS = 12'h174;
  localparam logic [11:0] REG_LEARN_FULL = 12'h178;

  typedef struct {
    logic [47:0] address;
    logic [2:0] mask;
    bit fixed;
    bit valid;
    int age;
  } entry_t;

  // one ingress frame and its copies
  class expected;
    eth_frame frame;
    bytes_t data;
    bit stomp;
    bit lenient;
    bit [2:0] mask;
    bit high;
    bit mrp;
    bit optional;
    bit consumable;
    bit cut;
    bit [2:0] hit;
    bit [2:0] flood;
    bit [2:0] maybe;
    bit [2:0] seen;
    bit [2:0] skipped;
    int cells;
    bit receiving;
  endclass

  class match_record;
    int id;
    bit high;
    realtime launch;
  endclass

  class match_log;
    match_record items[$];
    function void push_back(match_record r);
      items.push_back(r);
    endfunction
    function match_record get(int index);
      return items[index];
    endfunction
    function int size();
      return items.size();
    endfunction
  endclass

  class expect_fifo;
    expected items[$];
    function void push_back(expected e);
      items.push_back(e);
    endfunction
    function expected pop_front();
      return items.pop_front();
    endfunction
    function expected get(int index);
      return items[index];
    endfunction
    function int size();
      return items.size();
    endfunction
    function void clear();
      items.delete();
    endfunction
  endclass

  class switch_model;

    // configuration as written through APB
    bit [2:0] port_en;
    int role;
    bit learn_en;
    bit age_en;
    logic [31:0] age_period;
    logic [23:0] test_interval;
    logic [3:0] test_max;
    logic [15:0] mrp_prio;
    logic [47:0] mac;
    logic [31:0] static_lo;
    logic [31:0] static_hi;
    logic [4:0] irq_status;
    logic [4:0] irq_enable;
    bit static_fail;
    bit ready;

    // set while the bench lets MRP frames use up the reserve
    bit reserve_may_run_out;

    // database, and the addresses whose entries may have aged out
    entry_t fdb[512][4];
    bit fading[logic [47:0]];

    // learns that a flush may still find waiting
    logic [47:0] recent_address[$];
    int recent_port[$];
    realtime recent_time[$];

    // ring state
    bit closed;
    bit ring_state_stable;
    int last_seq[2];
    int_list rounds[2];
    bit returned[int];
    int test_seen[2];
    int tc_seen[2];
    realtime test_launch[2];
    seen_fifo loop_q[2];

    // counters
    int unsigned rx_frames[PORTS];
    int unsigned rx_octets[PORTS];
    int unsigned rx_errors[PORTS];
    int unsigned drops_min[PORTS];
    int unsigned drops_max[PORTS];
    int unsigned tx_frames[PORTS];
    int unsigned tx_octets[PORTS];
    int unsigned test_tx;
    int unsigned tc_tx;
    int unsigned tc_rx;
    int unsigned ring_opens;
    int unsigned learn_full;

    // scoreboard
    expect_fifo lists[PORTS][2*PORTS];
    expected open_frames[$];
    expected entry_of[int];
    expected probe_of[int];
    int delivered[PORTS];
    realtime launch_of[longint];
    match_log log[PORTS];
    int dropped_frames;

    function new();
      for (int p = 0; p < 2; p++) begin
        rounds[p] = new;
        loop_q[p] = new;
      end
      for (int p = 0; p < PORTS; p++) begin
        log[p] = new;
        for (int s = 0; s < 2*PORTS; s++)
          lists[p][s] = new;
      end
      reset_core();
    endfunction

    // reset values of everything that rst_n clears
    function void reset_core();
      port_en = 3'b111;
      role = ROLE_OFF;
      learn_en = 1'b1;
      age_en = 1'b1;
      age_period = 32'hFF784B80;
      test_interval = 24'h1E8480;
      test_max = 4'd3;
      mrp_prio = 16'h8000;
      mac = '0;
      static_lo = '0;
      static_hi = '0;
      irq_status = '0;
      irq_enable = '0;
      static_fail = 1'b0;
      ready = 1'b0;
      clear_fdb();
      recent_address.delete();
      recent_port.delete();
      recent_time.delete();
      closed = 1'b0;
      ring_state_stable = 1'b0;
      for (int p = 0; p < 2; p++) begin
        last_seq[p] = -1;
        rounds[p].clear();
        test_seen[p] = 0;
        tc_seen[p] = 0;
        test_launch[p] = 0;
        loop_q[p].clear();
      end
      returned.delete();
      for (int p = 0; p < PORTS; p++) begin
        rx_frames[p] = 0;
        rx_octets[p] = 0;
        rx_errors[p] = 0;
        drops_min[p] = 0;
        drops_max[p] = 0;
        tx_frames[p] = 0;
        tx_octets[p] = 0;
        for (int s = 0; s < 2*PORTS; s++)
          lists[p][s].clear();
      end
      open_frames.delete();
      test_tx = 0;
      tc_tx = 0;
      tc_rx = 0;
      ring_opens = 0;
      learn_full = 0;
    endfunction

    function int role_in_effect();
      return role == 3 ? ROLE_OFF : role;
    endfunction

    function bit [2:0] blocked();
      return (role_in_effect() == ROLE_MANAGER && closed) ? 3'b010 : 3'b000;
    endfunction

    // database
    function void clear_fdb();
      for (int r = 0; r < 512; r++)
        for (int w = 0; w < 4; w++)
          fdb[r][w] = '{address: '0, mask: '0, fixed: 1'b0, valid: 1'b0, age: 0};
    endfunction

    function int find(logic [47:0] address);
      logic [8:0] row;
      row = fdb_row(address);
      for (int w = 0; w < 4; w++)
        if ((fdb[row][w].fixed || fdb[row][w].valid) && fdb[row][w].address == address)
          return w;
      return -1;
    endfunction

    function bit lookup(logic [47:0] address, output logic [2:0] mask);
      int w;
      w = find(address);
      mask = 3'b111;
      if (w < 0)
        return 1'b0;
      mask = fdb[fdb_row(address)][w].mask;
      return 1'b1;
    endfunction

    function void learn(logic [47:0] address, int port);
      logic [8:0] row;
      int w;
      row = fdb_row(address);
      w = find(address);
      if (w >= 0) begin
        if (!fdb[row][w].fixed) begin
          fdb[row][w].mask = 3'(1 << port);
          fdb[row][w].age = 0;
        end
        return;
      end
      for (w = 0; w < 4; w++)
        if (!fdb[row][w].fixed && !fdb[row][w].valid) begin
          fdb[row][w] = '{address: address, mask: 3'(1 << port), fixed: 1'b0, valid: 1'b1, age: 0};
          return;
        end
      learn_full++;
    endfunction

    function void note_learn(logic [47:0] address, int port);
      while (recent_time.size() > 0 && $realtime - recent_time[0] > LEARN_SETTLE * period_ns * 1ns) begin
        void'(recent_address.pop_front());
        void'(recent_port.pop_front());
        void'(recent_time.pop_front());
      end
      recent_address.push_back(address);
      recent_port.push_back(port);
      recent_time.push_back($realtime);
    endfunction

    // A learn that waits when a flush starts is applied after the flush. The
    // model can't tell whether a recent learn was still waiting, so it keeps
    // the entry and lets frames to that address take it or be flooded.
    function void flush();
      for (int r = 0; r < 512; r++)
        for (int w = 0; w < 4; w++)
          if (!fdb[r][w].fixed)
            fdb[r][w].valid = 1'b0;
      foreach (recent_time[i])
        if ($realtime - recent_time[i] <= LEARN_SETTLE * period_ns * 1ns) begin
          learn(recent_address[i], recent_port[i]);
          fading[recent_address[i]] = 1'b1;
        end
      irq_status[IRQ_FLUSH_DONE] = 1'b1;
    endfunction

    // drop one dynamic entry that the bench knows has aged out
    function void age_out(logic [47:0] address);
      int w;
      w = find(address);
      if (w >= 0 && !fdb[fdb_row(address)][w].fixed)
        fdb[fdb_row(address)][w].valid = 1'b0;
    endfunction

    function void static_write();
      logic [47:0] address;
      logic [8:0] row;
      int w;
      address = {static_hi[15:0], static_lo};
      row = fdb_row(address);
      w = find(address);
      static_fail = 1'b0;
      if (!static_hi[24]) begin
        if (w >= 0 && fdb[row][w].fixed)
          fdb[row][w] = '{address: '0, mask: '0, fixed: 1'b0, valid: 1'b0, age: 0};
        return;
      end
      if (w < 0)
        for (int i = 0; i < 4 && w < 0; i++)
          if (!fdb[row][i].fixed && !fdb[row][i].valid)
            w = i;
      if (w < 0)
        for (int i = 0; i < 4 && w < 0; i++)
          if (!fdb[row][i].fixed)
            w = i;
      if (w < 0) begin
        static_fail = 1'b1;
        return;
      end
      fdb[row][w] = '{address: address, mask: static_hi[18:16], fixed: 1'b1, valid: 1'b0, age: 0};
    endfunction

    // frame classes and the destination mask
    function int frame_class(logic [47:0] da);
      if (role_in_effect() == ROLE_OFF)
        return CLASS_ORDINARY;
      if (da == MRP_TEST_DA)
        return CLASS_TEST;
      if (da == MRP_CONTROL_DA)
        return CLASS_CONTROL;
      return CLASS_ORDINARY;
    endfunction

    function bit [2:0] forward_mask(int port, logic [47:0] da, int cls);
      logic [2:0] mask;
      if (cls != CLASS_ORDINARY) begin
        if (role_in_effect() == ROLE_CLIENT && port != PORT_H)
          return port == PORT_A ? 3'b010 : 3'b001;
        return 3'b000;
      end
      if (!port_en[port] || blocked() & 3'(1 << port))
        return 3'b000;
      void'(lookup(da, mask));
      mask = mask & ~3'(1 << port) & port_en & ~blocked();
      return mask;
    endfunction

    function bit high_priority(const ref bytes_t data, input int cls);
      if (cls != CLASS_ORDINARY)
        return 1'b1;
      if (data.size() >= 16 && data[12] == 8'h81 && data[13] == 8'h00)
        return data[14][7:5] >= 3'd4;
      return 1'b0;
    endfunction

    // admission that the design must grant, with margins for timing
    function bit surely_admitted(bit [2:0] mask, int cells, bit mrp);
      int total;
      int port_cells[PORTS];
      int descriptors[PORTS][2];
      total = 0;
      for (int p = 0; p < PORTS; p++) begin
        port_cells[p] = 0;
        descriptors[p][0] = 0;
        descriptors[p][1] = 0;
      end
      foreach (open_frames[i]) begin
        expected e;
        bit [2:0] waiting;
        e = open_frames[i];
        waiting = e.mask & ~e.seen & ~e.skipped;
        if (waiting == 0)
          continue;
        total += e.receiving && !e.mrp ? FRAME_CELLS : e.cells;
        for (int p = 0; p < PORTS; p++)
          if (waiting[p]) begin
            port_cells[p] += e.cells;
            descriptors[p][e.high]++;
          end
      end
      if (mrp) begin
        if (reserve_may_run_out && total + 2 * FRAME_CELLS > CELLS)
          return 1'b0;
        for (int p = 0; p < PORTS; p++)
          if (mask[p] && descriptors[p][1] > QUEUE_DEPTH - 2)
            return 1'b0;
        return 1'b1;
      end
      if (total + 2 * FRAME_CELLS > CELLS - MRP_RESERVE - 2 * FRAME_CELLS)
        return 1'b0;
      for (int p = 0; p < PORTS; p++)
        if (mask[p]) begin
          if (port_cells[p] + cells > EGRESS_CELL_LIMIT - FRAME_CELLS)
            return 1'b0;
          if (descriptors[p][0] > QUEUE_DEPTH - 4 || descriptors[p][1] > QUEUE_DEPTH - 4 -
              (p == PORT_H ? 0 : MRP_DESCRIPTORS - 1))
            return 1'b0;
        end
      return 1'b1;
    endfunction

    function bit port_busy(int port);
      foreach (open_frames[i])
        if ((open_frames[i].mask & ~open_frames[i].seen & ~open_frames[i].skipped) & 3'(1 << port))
          return 1'b1;
      return 1'b0;
    endfunction

    // line events from the port models
    function void rx_start(eth_frame f);
      f.t_start = $realtime;
      f.ignored = !ready;
      f.decided = 1'b0;
    endfunction

    function void decide(eth_frame f);
      expected e;
      bytes_t line;
      int keep;
      if (f.ignored)
        return;
      f.decided = 1'b1;
      f.cls = frame_class(f.da());
      f.mask = forward_mask(f.port, f.da(), f.cls);
      e = new;
      e.hit = f.mask;
      e.flood = f.mask;
      if (f.cls == CLASS_ORDINARY && fading.exists(f.da()) && port_en[f.port] && !(blocked() & 3'(1 << f.port)))
        e.flood = ~3'(1 << f.port) & port_en & ~blocked();
      e.maybe = e.hit ^ e.flood;
      f.mask = e.hit | e.flood;
      if (f.mask == 0)
        return;
      if (e.maybe != 0)
        probe_of[f.id] = e;
      e.frame = f;
      e.mask = f.mask;
      e.mrp = f.cls != CLASS_ORDINARY;
      e.high = high_priority(f.data, f.cls);
      e.stomp = !f.good();
      e.lenient = f.rx_error();
      line = f.line_bytes();
      keep = line.size() - 4;
      if (keep > MAX_STORED)
        keep = MAX_STORED;

      // cut an MRP frame past 128 bytes after its byte 127
      if (e.mrp && f.length() > MRP_STORED) begin
        e.cut = 1'b1;
        e.stomp = 1'b1;
        if (keep > MRP_STORED)
          keep = MRP_STORED;
      end
      for (int i = 0; i < keep; i++)
        e.data.push_back(line[i]);
      e.cells = (e.data.size() + CELL_BYTES - 1) / CELL_BYTES;
      e.optional = !surely_admitted(e.mask, e.cells, e.mrp);

      // A frame decided near a change of CTRL.ROLE can be decided with either role, and a
      // manager takes an MRP frame without a drop.
      if (f.near_role_change && e.mrp) begin
        e.optional = 1'b1;
        e.consumable = 1'b1;
      end
      for (int p = 0; p < PORTS; p++)
        if (e.mask[p] && !f.good() && port_busy(p))
          e.optional = 1'b1;
      e.receiving = 1'b1;
      entry_of[f.id] = e;
      open_frames.push_back(e);
      for (int p = 0; p < PORTS; p++)
        if (e.mask[p])
          lists[p][2 * f.port + e.high].push_back(e);
    endfunction

    function void rx_abort(eth_frame f);
      if (entry_of.exists(f.id)) begin
        entry_of[f.id].receiving = 1'b0;
        entry_of.delete(f.id);
      end
    endfunction

    function void rx_end(eth_frame f);
      int port;
      logic [47:0] source;
      port = f.port;
      source = f.data.size() >= 12 ? f.sa() : 48'h0;
      if (entry_of.exists(f.id)) begin
        entry_of[f.id].receiving = 1'b0;
        entry_of.delete(f.id);
      end
      if (f.ignored)
        return;
      if (!f.decided)
        f.cls = frame_class(f.length() >= 6 ? f.da() : 48'h0);
      if (f.good()) begin
        rx_frames[port]++;
        rx_octets[port] += f.length();
      end else begin
        rx_errors[port]++;
      end
      if (f.good() && f.cls == CLASS_ORDINARY && port_en[port] && (blocked() & 3'(1 << port)) == 0 &&
          !source[40] && learn_en) begin
        learn(source, port);
        note_learn(source, port);
      end
      if (!f.good() || f.length() > 128 || port == PORT_H)
        return;
      if (role_in_effect() == ROLE_CLIENT && f.cls == CLASS_CONTROL) begin
        tc_rx++;
        irq_status[IRQ_TC_RX] = 1'b1;
        flush();
      end
      if (role_in_effect() == ROLE_MANAGER && f.cls == CLASS_TEST && get48(f.data, 20) == mac) begin
        int sender;
        sender = get16(f.data, 26) == 0 ? PORT_A : PORT_B;
        if (sender != port) begin
          returned[sender * 65536 + get16(f.data, 38)] = 1'b1;
          if (!closed)
            ring_close();
        end
      end
    endfunction

    // ring state changes
    function void ring_close();
      closed = 1'b1;
      ring_state_stable = 1'b0;
      irq_status[IRQ_RING_CLOSED] = 1'b1;
      flush();
      note("model: ring closed");
    endfunction

    function void ring_open();
      closed = 1'b0;
      ring_state_stable = 1'b0;
      ring_opens++;
      irq_status[IRQ_RING_OPEN] = 1'b1;
      flush();
      note("model: ring opened");
    endfunction

    // frames at the transmit pins
    function void tx_seen(seen_frame s);
      if (s.cut)
        return;
      if (!s.preamble_ok) begin
        fail($sformatf("port %s: bad preamble, SFD or length (%0d bytes)", port_name(s.port), s.data.size()));
        return;
      end
      if (!s.fcs_good && !s.stomped) begin
        fail($sformatf("port %s: FCS neither good nor inverted (%0d bytes)", port_name(s.port), s.data.size()));
        return;
      end
      tx_frames[s.port]++;
      tx_octets[s.port] += s.data.size() + 4;
      if (role_in_effect() == ROLE_MANAGER && s.port != PORT_H && s.data.size() >= 14 &&
          (get48(s.data, 0) == MRP_TEST_DA || get48(s.data, 0) == MRP_CONTROL_DA) && get48(s.data, 6) == mac)
        check_generated(s);
      else
        match(s);
    endfunction

    // The bytes sent after a frame that ends inside a byte are not specified,
    // so only its whole bytes are compared.
    function bit same_content(expected e, seen_frame s);
      if (e.frame.dribble > 0 && s.data.size() >= e.data.size() && s.data.size() <= e.data.size() + 4) begin
        foreach (e.data[i])
          if (s.data[i] != e.data[i])
            return 1'b0;
        return 1'b1;
      end
      if (e.data.size() != s.data.size())
        return 1'b0;
      foreach (s.data[i])
        if (s.data[i] != e.data[i] && !(e.lenient && i >= e.frame.er_from - 4 && i < e.frame.er_to + 4))
          return 1'b0;
      return 1'b1;
    endfunction

    function void match(seen_frame s);
      expected e;
      match_record record;
      int port;
      port = s.port;
      e = null;
      for (int stream = 0; stream < 2 * PORTS && e == null; stream++)
        for (int k = 0; k < lists[port][stream].size(); k++) begin
          if (same_content(lists[port][stream].get(k), s)) begin
            e = lists[port][stream].get(k);
            for (int j = 0; j < k; j++) begin
              expected passed;
              passed = lists[port][stream].pop_front();
              passed.skipped = passed.skipped | 3'(1 << port);
              resolve(passed);
            end
            void'(lists[port][stream].pop_front());
            break;
          end
          if (!lists[port][stream].get(k).optional && !lists[port][stream].get(k).maybe[port])
            break;
        end
      if (e == null) begin
        fail($sformatf("port %s: unexpected frame of %0d bytes, DA %s SA %s, %s", port_name(port),
                       s.data.size() + 4, s.data.size() >= 6 ? mac_text(get48(s.data, 0)) : "-",
                       s.data.size() >= 12 ? mac_text(get48(s.data, 6)) : "-",
                       s.stomped ? "stomped" : "good FCS"));
        return;
      end
      if (s.stomped != e.stomp)
        fail($sformatf("port %s: frame %0d from %s sent with %s FCS, expected %s", port_name(port),
                       e.frame.id, port_name(e.frame.port), s.stomped ? "an inverted" : "a good",
                       e.stomp ? "inverted" : "good"));
      e.seen = e.seen | 3'(1 << port);
      delivered[port]++;
      launch_of[longint'(e.frame.id) * 4 + port] = s.t_launch;
      record = new;
      record.id = e.frame.id;
      record.high = e.high;
      record.launch = s.t_launch;
      log[port].push_back(record);
      resolve(e);
    endfunction

    function void resolve(expected e);
      if ((e.mask & ~(e.seen | e.skipped)) != 0)
        return;
      foreach (open_frames[i])
        if (open_frames[i] == e) begin
          open_frames.delete(i);
          break;
        end
      if (e.cut && e.seen != 0) begin
        drops_min[e.frame.port]++;
        drops_max[e.frame.port]++;
      end
      if (e.skipped == 0)
        return;
      if ((e.skipped & ~e.maybe) == 0) begin
        if (e.seen != e.hit && e.seen != e.flood)
          fail($sformatf("frame %0d from %s reached ports %03b, neither the entry's %03b nor the flood %03b",
                         e.frame.id, port_name(e.frame.port), e.seen, e.hit, e.flood));
        return;
      end
      if (e.seen != 0)
        fail($sformatf("frame %0d from %s reached ports %03b but not %03b", e.frame.id,
                       port_name(e.frame.port), e.seen, e.skipped));
      dropped_frames++;
      drops_max[e.frame.port]++;
      if (e.frame.good() && !e.consumable)
        drops_min[e.frame.port]++;
    endfunction

    // 1 when a frame to a fading entry was flooded, 0 when it took the entry's
    // mask, -1 when the model can't tell
    function int flooded(eth_frame f);
      expected e;
      if (!probe_of.exists(f.id))
        return -1;
      e = probe_of[f.id];
      if ((e.mask & ~(e.seen | e.skipped)) != 0)
        return -1;
      if (e.seen == e.flood)
        return 1;
      if (e.seen == e.hit)
        return 0;
      return -1;
    endfunction

    // close every expectation once the lines are quiet
    function void settle();
      expected e;
      for (int p = 0; p < PORTS; p++)
        for (int stream = 0; stream < 2 * PORTS; stream++)
          while (lists[p][stream].size() > 0) begin
            e = lists[p][stream].pop_front();
            if (e == null) begin
              fail("model: empty expectation");
              continue;
            end
            if (!e.optional && !e.maybe[p])
              fail($sformatf("port %s: frame %0d from %s of %0d bytes never sent", port_name(p),
                             e.frame.id, port_name(e.frame.port), e.data.size() + 4));
            e.skipped = e.skipped | 3'(1 << p);
            resolve(e);
          end
    endfunction

    // discard expectations at a reset
    function void forget();
      for (int p = 0; p < PORTS; p++)
        for (int stream = 0; stream < 2 * PORTS; stream++)
          lists[p][stream].clear();
      open_frames.delete();
      entry_of.delete();
    endfunction

    // frames that the ring manager sends
    function void check_generated(seen_frame s);
      int port;
      int seq_number;
      logic [47:0] da;
      port = s.port;
      da = get48(s.data, 0);
      if (s.data.size() != 60 || s.stomped) begin
        fail($sformatf("port %s: MRP frame of %0d bytes%s", port_name(port), s.data.size() + 4,
                       s.stomped ? " with an inverted FCS" : ""));
        return;
      end
      if (get16(s.data, 12) != 16'h88E3 || get16(s.data, 14) != 16'h0001 || get16(s.data, 18) != mrp_prio ||
          get48(s.data, 20) != mac)
        fail($sformatf("port %s: MRP header %s", port_name(port), dump(s.data, 12, 26)));
      if (da == MRP_TEST_DA) begin
        seq_number = get16(s.data, 38);
        if (get16(s.data, 16) != 16'h0212 || get16(s.data, 26) != 16'(port) ||
            get16(s.data, 32) != 0 || get16(s.data, 34) != 16'(seq_number) || get16(s.data, 36) != 16'h0112 ||
            !all_bytes(s.data, 40, 56, 8'hFF) || !all_bytes(s.data, 56, 60, 8'h00))
          fail($sformatf("port %s: MRP_Test fields %s", port_name(port), dump(s.data, 16, 60)));
        if (ring_state_stable && (get16(s.data, 28) != 16'(closed) || get16(s.data, 30) != ring_opens[15:0]))
          fail($sformatf("port %s: MRP_Test ring state %0d and transitions %0d, expected %0d and %0d",
                         port_name(port), get16(s.data, 28), get16(s.data, 30), closed, ring_opens[15:0]));
        if (last_seq[port] >= 0 && seq_number != ((last_seq[port] + 1) & 16'hFFFF))
          fail($sformatf("port %s: MRP_Test seq_number %0d after %0d", port_name(port), seq_number, last_seq[port]));
        last_seq[port] = seq_number;
        rounds[port].push_back(seq_number);
        test_seen[port]++;
        test_launch[port] = s.t_launch;
        test_tx++;
        loop_q[port].push_back(s);
      end else begin
        int last;
        last = last_seq[port];
        if (get16(s.data, 16) != 16'h030A || get16(s.data, 26) != 0 || get16(s.data, 28) != 16'h0112 ||
            !all_bytes(s.data, 32, 48, 8'hFF) || !all_bytes(s.data, 48, 60, 8'h00))
          fail($sformatf("port %s: MRP_TopologyChange fields %s", port_name(port), dump(s.data, 16, 60)));
        seq_number = get16(s.data, 30);
        if (last >= 0 && seq_number != last && seq_number != ((last + 1) & 16'hFFFF))
          fail($sformatf("port %s: MRP_TopologyChange seq_number %0d, last test round %0d", port_name(port),
                         seq_number, last));
        tc_seen[port]++;
        tc_tx++;
      end
    endfunction

    function bit all_bytes(const ref bytes_t data, input int first, input int last, input byte unsigned value);
      for (int i = first; i < last; i++)
        if (data[i] != value)
          return 1'b0;
      return 1'b1;
    endfunction

    function string dump(const ref bytes_t data, input int first, input int last);
      string text;
      text = "";
      for (int i = first; i < last && i < data.size(); i++)
        text = {text, $sformatf("%02x", data[i])};
      return text;
    endfunction

    // rounds since a position whose own frame did not come back
    function int losses(int port, int from_round, int to_round);
      int count;
      count = 0;
      for (int r = from_round; r < to_round && r < rounds[port].size(); r++)
        if (!returned.exists(port * 65536 + rounds[port].get(r)))
          count++;
      return count;
    endfunction

    // register writes as the design applies them
    function void apb_write(logic [11:0] address, logic [31:0] data);
      case ({address[11:2], 2'b00})
        REG_CTRL: begin
          port_en = data[2:0];
          role = data[5:4];
          learn_en = data[8];
          age_en = data[9];
        end
        REG_IRQ_STATUS: irq_status = irq_status & ~data[4:0];
        REG_IRQ_ENABLE: irq_enable = data[4:0];
        REG_FLUSH: if (data[0]) flush();
        REG_AGE_PERIOD: age_period = data;
        REG_TEST_INTERVAL: test_interval = data[23:0];
        REG_MRP_CFG: begin
          test_max = data[3:0];
          mrp_prio = data[31:16];
        end
        REG_MAC_LO: mac[31:0] = data;
        REG_MAC_HI: mac[47:32] = data[15:0];
        REG_STATIC_LO: static_lo = data;
        REG_STATIC_HI: static_hi = data & 32'h0107FFFF;
        REG_STATIC_CMD: if (data[0]) static_write();
        default: ;
      endcase
    endfunction

    // expected value of a register that holds configuration, or of a counter
    function bit register_value(logic [11:0] address, output logic [31:0] value, output logic [31:0] high);
      logic [11:0] word;
      int port;
      word = {address[11:2], 2'b00};
      high = '0;
      value = '0;
      if (word >= 12'h100 && word < 12'h160 && word[4:0] < 5'h18) begin
        port = (word - 12'h100) / 12'h20;
        case (word[4:0])
          5'h00: value = rx_frames[port];
          5'h04: value = rx_octets[port];
          5'h08: value = rx_errors[port];
          5'h0C: begin
            value = drops_min[port];
            high = drops_max[port];
            return 1'b1;
          end
          5'h10: value = tx_frames[port];
          5'h14: value = tx_octets[port];
          default: ;
        endcase
        high = value;
        return 1'b1;
      end
      case (word)
        REG_ID: value = 32'h4D525001;
        REG_CTRL: value = {22'b0, age_en, learn_en, 2'b0, 2'(role), 1'b0, port_en};
        REG_IRQ_ENABLE: value = {27'b0, irq_enable};
        REG_AGE_PERIOD: value = age_period;
        REG_TEST_INTERVAL: value = {8'b0, test_interval};
        REG_MRP_CFG: value = {mrp_prio, 12'b0, test_max};
        REG_MAC_LO: value = mac[31:0];
        REG_MAC_HI: value = {16'b0, mac[47:32]};
        REG_STATIC_LO: value = static_lo;
        REG_STATIC_HI: value = static_hi;
        REG_TEST_TX: value = test_tx;
        REG_TC_TX: value = tc_tx;
        REG_TC_RX: value = tc_rx;
        REG_RING_OPENS: value = ring_opens;
        REG_LEARN_FULL: value = learn_full;
        REG_STATUS, REG_IRQ_STATUS, REG_FLUSH, REG_STATIC_CMD, REG_TEST_LOSS_A, REG_TEST_LOSS_B: return 1'b0;
        default: value = '0;
      endcase
      high = value;
      return 1'b1;
    endfunction

  endclass

  switch_model model;

endpackage
