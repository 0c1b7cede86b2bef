// Gabbro-MRP top-level testbench
module gabbro_mrp_tb;

  import frame_pkg::*;
  import switch_model_pkg::*;

  // fixed latencies of the line interfaces, in clk_core cycles
  localparam int L_RX_RMII = 38;
  localparam int L_RX_MII = 44;
  localparam int L_TX_RMII = 8;
  localparam int L_TX_MII = 10;

  localparam real PCLK_NS = 25.0;
  localparam int READY_CYCLES = 600;
  localparam int RESET_CYCLES = 16;
  localparam int PRESET_PCLKS = 4;

  // the bridge learns of the end of a core reset through its synchronizers
  localparam real STATUS_GRACE_NS = 8 * PCLK_NS;

  // pins
  logic        clk_core;
  logic        rst_n;
  logic        por_n;
  logic        rmii_a_ref_clk;
  logic [1:0]  rmii_a_rxd;
  logic        rmii_a_crs_dv;
  logic        rmii_a_rx_er;
  logic [1:0]  rmii_a_txd;
  logic        rmii_a_tx_en;
  logic        rmii_b_ref_clk;
  logic [1:0]  rmii_b_rxd;
  logic        rmii_b_crs_dv;
  logic        rmii_b_rx_er;
  logic [1:0]  rmii_b_txd;
  logic        rmii_b_tx_en;
  logic        mii_tx_clk;
  logic        mii_rx_clk;
  logic [3:0]  mii_txd;
  logic        mii_tx_en;
  logic        mii_tx_er;
  logic [3:0]  mii_rxd;
  logic        mii_rx_dv;
  logic        mii_rx_er;
  logic        pclk;
  logic        presetn;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_out;

  bit outputs_valid;
  bit random_started;
  bit host_feed;

  gabbro_mrp dut (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .por_n          (por_n),
    .rmii_a_ref_clk (rmii_a_ref_clk),
    .rmii_a_rxd     (rmii_a_rxd),
    .rmii_a_crs_dv  (rmii_a_crs_dv),
    .rmii_a_rx_er   (rmii_a_rx_er),
    .rmii_a_txd     (rmii_a_txd),
    .rmii_a_tx_en   (rmii_a_tx_en),
    .rmii_b_ref_clk (rmii_b_ref_clk),
    .rmii_b_rxd     (rmii_b_rxd),
    .rmii_b_crs_dv  (rmii_b_crs_dv),
    .rmii_b_rx_er   (rmii_b_rx_er),
    .rmii_b_txd     (rmii_b_txd),
    .rmii_b_tx_en   (rmii_b_tx_en),
    .mii_tx_clk     (mii_tx_clk),
    .mii_rx_clk     (mii_rx_clk),
    .mii_txd        (mii_txd),
    .mii_tx_en      (mii_tx_en),
    .mii_tx_er      (mii_tx_er),
    .mii_rxd        (mii_rxd),
    .mii_rx_dv      (mii_rx_dv),
    .mii_rx_er      (mii_rx_er),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (8'b0),
    .scan_out       (scan_out)
  );

  line_port #(.PORT(PORT_A), .BITS(2)) u_port_a (
    .rx_clk      (rmii_a_ref_clk),
    .tx_clk      (rmii_a_ref_clk),
    .rxd         (rmii_a_rxd),
    .rx_dv       (rmii_a_crs_dv),
    .rx_er       (rmii_a_rx_er),
    .txd         (rmii_a_txd),
    .tx_en       (rmii_a_tx_en),
    .tx_er       (1'b0),
    .check_tx_er (1'b0)
  );

  line_port #(.PORT(PORT_B), .BITS(2)) u_port_b (
    .rx_clk      (rmii_b_ref_clk),
    .tx_clk      (rmii_b_ref_clk),
    .rxd         (rmii_b_rxd),
    .rx_dv       (rmii_b_crs_dv),
    .rx_er       (rmii_b_rx_er),
    .txd         (rmii_b_txd),
    .tx_en       (rmii_b_tx_en),
    .tx_er       (1'b0),
    .check_tx_er (1'b0)
  );

  line_port #(.PORT(PORT_H), .BITS(4)) u_port_h (
    .rx_clk      (mii_tx_clk),
    .tx_clk      (mii_rx_clk),
    .rxd         (mii_txd),
    .rx_dv       (mii_tx_en),
    .rx_er       (mii_tx_er),
    .txd         (mii_rxd),
    .tx_en       (mii_rx_dv),
    .tx_er       (mii_rx_er),
    .check_tx_er (outputs_valid)
  );

  apb_master u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // run settings
  string test_name;
  int seed;
  real watchdog_ns;
  real pclk_phase_ns;
  real release_ns;

  // clocks
  initial begin
    clk_core = 1'b0;
    forever #(period_ns / 2.0 * 1ns) clk_core = ~clk_core;
  end

  initial begin
    pclk = 1'b0;
    #(pclk_phase_ns * 1ns);
    forever #(PCLK_NS / 2.0 * 1ns) pclk = ~pclk;
  end

  // watchdog
  initial begin
    forever begin
      #(10000ns);
      if (watchdog_ns > 0 && now_ns() > watchdog_ns) begin
        fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, now_ns()));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // forwarded clocks: whole nominal phases, edges on clk_core rising edges
  bit clock_check;
  realtime core_rise;
  realtime clock_edge[4];
  realtime first_rise[4];
  int clock_edges[4];

  always @(posedge clk_core)
    core_rise = $realtime;

  function automatic void clock_event(int index, logic level);
    real nominal;
    real phase;
    nominal = (index < 2 ? 1.0 : 2.0) * period_ns;
    phase = ($realtime - clock_edge[index]) / 1ns;
    if (clock_check && clock_edges[index] > 0) begin
      if (phase < nominal - 0.01 || phase > nominal + 0.01)
        fail($sformatf("forwarded clock %0d: %s phase of %0.2f ns", index, level ? "low" : "high", phase));
      if ($realtime != core_rise)
        fail($sformatf("forwarded clock %0d: edge off the clk_core rising edge", index));
    end
    if (level && clock_edges[index] == 0)
      first_rise[index] = $realtime;
    clock_edge[index] = $realtime;
    clock_edges[index]++;
  endfunction

  always @(rmii_a_ref_clk) clock_event(0, rmii_a_ref_clk);
  always @(rmii_b_ref_clk) clock_event(1, rmii_b_ref_clk);
  always @(mii_tx_clk) clock_event(2, mii_tx_clk);

  // last rising edge of the MII clocks, for the phase of a reset
  realtime mii_rise;

  always @(posedge mii_tx_clk)
    mii_rise = $realtime;
  always @(mii_rx_clk) clock_event(3, mii_rx_clk);

  // interrupt line
  int irq_rises;
  realtime irq_rise;

  always @(posedge irq)
    if (outputs_valid) begin
      irq_rises++;
      irq_rise = $realtime;
    end

  // ring seen from the manager: test frames come back on the other port
  bit loop_en[2];

  initial begin
    forever begin
      #(80ns);
      if (model == null)
        continue;
      for (int p = 0; p < 2; p++)
        while (model.loop_q[p].size() > 0) begin
          seen_frame s;
          eth_frame f;
          s = model.loop_q[p].pop_front();
          if (!loop_en[p])
            continue;
          f = new;
          f.id = next_id++;
          f.port = 1 - p;
          f.data = s.data;
          send_q[1 - p].push_back(f);
        end
    end
  end

  // helpers
  function automatic int plus_int(string name, int fallback);
    int value;
    if ($value$plusargs({name, "=%d"}, value))
      return value;
    return fallback;
  endfunction

  function automatic logic [47:0] station(int port, int index);
    return {8'h02, 8'h5A, 8'h00, 8'(port), 16'(index)};
  endfunction

  function automatic int next_port(int port);
    return (port + 1) % PORTS;
  endfunction

  function automatic eth_frame send(int port, logic [47:0] da, logic [47:0] sa, int length, int pcp = -1);
    eth_frame f;
    f = make_frame(port, da, sa, length, pcp);
    send_q[port].push_back(f);
    return f;
  endfunction

  function automatic bit lines_idle();
    for (int p = 0; p < PORTS; p++)
      if (send_q[p].size() != 0 || sending[p] != 0 || receiving[p] != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int cycles_since(realtime t);
    return int'(($realtime - t) / 1ns / period_ns);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_sent(eth_frame f, int limit = 40000);
    int guard;
    guard = 0;
    while (f.t_last == 0 && guard < limit) begin
      @(posedge clk_core);
      guard++;
    end
    if (f.t_last == 0)
      fail($sformatf("frame %0d on port %s never sent", f.id, port_name(f.port)));
  endtask

  // wait until every line has been quiet for a while, then close expectations
  task automatic quiesce(int idle = 800, int limit = 400000);
    int quiet;
    int guard;
    quiet = 0;
    guard = 0;
    while (quiet < idle) begin
      @(posedge clk_core);
      guard++;
      quiet = lines_idle() ? quiet + 1 : 0;
      if (guard > limit) begin
        fail("lines never went quiet");
        break;
      end
    end
    model.settle();
  endtask

  // register access
  bit last_err;

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, input int expect_err = 0);
    bit err;
    bit lost;
    int waits;
    u_apb.access(write, address, wdata, rdata, err, waits, lost);
    last_err = err;
    if (lost) begin
      fail($sformatf("APB %s of 0x%03x lost", write ? "write" : "read", address));
      return;
    end
    if (expect_err >= 0 && err != expect_err[0])
      fail($sformatf("APB %s of 0x%03x: pslverr %0d, expected %0d", write ? "write" : "read", address, err,
                     expect_err));
    if (waits < 1 && !err)
      fail($sformatf("APB %s of 0x%03x finished without a wait state", write ? "write" : "read", address));
    if (write && !err)
      model.apb_write(address, wdata);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input int expect_err = 0);
    reg_access(1'b0, address, '0, data, expect_err);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input int expect_err = 0);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused, expect_err);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("register 0x%03x reads 0x%08x, expected 0x%08x under mask 0x%08x", address, data, value, mask));
  endtask

  task automatic reg_model(input logic [11:0] address);
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    reg_read(address, data);
    if (!model.register_value(address, low, high))
      return;
    if (data < low || data > high)
      fail($sformatf("register 0x%03x reads %0d, expected %0d to %0d", address, data, low, high));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  // counters against the model; slack covers MRP frames in flight
  // The runs send at most a few hundred thousand octets per port, so bits
  // 24 and up of the octet counters stay 0. Reaching bit 24 would take 1.3 s
  // of line rate.
  task automatic check_counters(string where, int slack = 0);
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    logic [11:0] address;
    int errors_before;
    errors_before = errors;
    for (int p = 0; p < PORTS; p++)
      for (int offset = 0; offset < 'h18; offset += 4) begin
        address = 12'('h100 + 'h20 * p + offset);
        reg_read(address, data);
        void'(model.register_value(address, low, high));
        if (slack > 0 && p != PORT_H && offset != 'h08 && offset != 'h0C)
          high = high + slack * (offset == 'h04 || offset == 'h14 ? 64 : 1);
        if (data < low || data > high)
          fail($sformatf("%s: counter 0x%03x (port %s) reads %0d, expected %0d to %0d", where, address,
                         port_name(p), data, low, high));
      end
    check_ring_counter(where, REG_TEST_TX, model.test_tx, slack);
    check_ring_counter(where, REG_TC_TX, model.tc_tx, 0);
    check_ring_counter(where, REG_TC_RX, model.tc_rx, 0);
    check_ring_counter(where, REG_RING_OPENS, model.ring_opens, 0);
    check_ring_counter(where, REG_LEARN_FULL, model.learn_full, 0);
    if (errors == errors_before)
      note($sformatf("%s: counters agree with the model", where));
  endtask

  task automatic check_ring_counter(string where, logic [11:0] address, int unsigned value, int slack);
    logic [31:0] data;
    reg_read(address, data);
    if (data < value || data > value + 2 * slack)
      fail($sformatf("%s: counter 0x%03x reads %0d, expected %0d", where, address, data, value));
  endtask

  // free cells with the lines quiet
  task automatic expect_free_cells(string where, int cells = 128);
    logic [31:0] status;
    read_status(status);
    if (status[23:16] != cells)
      fail($sformatf("%s: STATUS.FREE_CELLS is %0d, expected %0d", where, status[23:16], cells));
    else
      note($sformatf("%s: %0d cells free", where, cells));
  endtask

  // poll STATUS.READY; every read that starts 600 cycles after the release must see it
  task automatic wait_ready();
    logic [31:0] status;
    int guard;
    guard = 0;
    do begin
      reg_read(REG_STATUS, status, -1);
      guard++;
      if (last_err && u_apb.t_access / 1ns - release_ns > STATUS_GRACE_NS)
        fail($sformatf("read of STATUS %0.0f ns after the reset ended: pslverr", u_apb.t_access / 1ns - release_ns));
      if (last_err)
        status = '0;
      if (!status[0] && (u_apb.t_access / 1ns - release_ns) > READY_CYCLES * period_ns)
        fail($sformatf("STATUS.READY still low %0d cycles after the reset ended",
                       int'((u_apb.t_access / 1ns - release_ns) / period_ns)));
    end while (!status[0] && guard < 200);
    if (status[23:16] != 128)
      fail($sformatf("after the init pass STATUS.FREE_CELLS is %0d", status[23:16]));
    model.ready = 1'b1;
  endtask

  // resets
  task automatic stop_lines();
    cut_window = 1'b1;
    line_epoch++;
    for (int p = 0; p < PORTS; p++) begin
      line_stop[p] = 1'b1;
      send_q[p].clear();
    end
  endtask

  task automatic start_lines();
    for (int p = 0; p < PORTS; p++)
      line_stop[p] = 1'b0;
  endtask

  // outputs must go idle at once when rst_n or por_n is asserted
  task automatic expect_cut_off(string which);
    #(1ns);
    if (rmii_a_tx_en || rmii_b_tx_en || mii_rx_dv)
      fail($sformatf("%s asserted: transmit enables still high (A %0d, B %0d, H %0d)", which, rmii_a_tx_en,
                     rmii_b_tx_en, mii_rx_dv));
  endtask

  task automatic core_reset(bit power, bit apb, int length, int phase = 0);
    stop_lines();
    outputs_valid = 1'b0;
    model.ready = 1'b0;
    @(posedge clk_core);
    cycles(phase);
    #(1ns);
    if (power) begin
      clock_check = 1'b0;
      por_n = 1'b0;
    end
    rst_n = 1'b0;
    if (apb)
      presetn = 1'b0;
    model.forget();
    model.reset_core();
    note($sformatf("%s asserted %0d clk_core cycles after a rising clk_mii edge", power ? "por_n" : "rst_n",
                   cycles_since(mii_rise)));
    expect_cut_off(power ? "por_n" : "rst_n");
    cycles(length);
    if (power && (rmii_a_ref_clk || rmii_b_ref_clk || mii_tx_clk || mii_rx_clk))
      fail("forwarded clocks not stopped low during por_n");
    if (power && (rmii_a_tx_en || rmii_b_tx_en || mii_rx_dv || mii_rx_er))
      fail("outputs not idle during por_n");
    release_resets(power);
  endtask

  task automatic release_resets(bit power);
    #(1ns);
    for (int i = 0; i < 4; i++)
      clock_edges[i] = 0;
    por_n = 1'b1;
    rst_n = 1'b1;
    presetn = 1'b1;
    release_ns = now_ns();
    if (power)
      fork
        check_clock_start();
      join_none
    outputs_valid = 1'b1;
    start_lines();
  endtask

  task automatic check_clock_start();
    int guard;
    guard = 0;
    while ((clock_edges[0] == 0 || clock_edges[2] == 0) && guard < 100) begin
      @(posedge clk_core);
      guard++;
    end
    if (first_rise[0] != first_rise[2] || first_rise[1] != first_rise[0] || first_rise[3] != first_rise[2])
      fail("divided clocks did not rise together after por_n");
    clock_check = 1'b1;
  endtask

  task automatic end_cut_window();
    int guard;
    guard = 0;
    while ((rmii_a_tx_en || rmii_b_tx_en || mii_rx_dv) && guard < 20000) begin
      @(posedge clk_core);
      guard++;
    end
    cycles(4);
    cut_window = 1'b0;
  endtask

  // presetn for its minimum length, from 3 ns after a pclk edge
  task automatic pulse_presetn();
    #(3ns);
    presetn = 1'b0;
    #(1ns);
    if (apb_pready || irq)
      fail("resets: apb_pready or irq high with presetn asserted");
    repeat (PRESET_PCLKS)
      @(posedge pclk);
    #(3ns);
    presetn = 1'b1;
  endtask

  // From the random start each reset alone clears its own domain: presetn
  // the APB side, rst_n the core and the MACs with the forwarded clocks
  // running on, and then por_n the dividers.
  task automatic power_on_each();
    outputs_valid = 1'b0;
    clock_check = 1'b0;
    cut_window = 1'b1;
    for (int p = 0; p < PORTS; p++)
      line_stop[p] = 1'b1;

    note("resets: presetn alone from the random start");
    @(posedge pclk);
    pulse_presetn();

    note("resets: rst_n alone, the forwarded clocks running on");
    for (int i = 0; i < 4; i++)
      clock_edges[i] = 0;
    clock_check = 1'b1;
    core_reset(1'b0, 1'b0, RESET_CYCLES);
    wait_ready();

    note("resets: por_n alone");
    core_reset(1'b1, 1'b0, RESET_CYCLES);
    wait_ready();
    end_cut_window();
    note("each reset applied alone, database ready");
  endtask

  task automatic power_on();
    // Run a few cycles with the resets high first, so that every reset
    // synchronizer sees a falling edge even from an all-zero start.
    if (!random_started) begin
      por_n = 1'b1;
      rst_n = 1'b1;
      presetn = 1'b1;
      cycles(12);
    end
    por_n = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    outputs_valid = 1'b0;
    clock_check = 1'b0;
    cut_window = 1'b1;
    for (int p = 0; p < PORTS; p++)
      line_stop[p] = 1'b1;
    cycles(RESET_CYCLES + 4);
    #(1ns);
    for (int i = 0; i < 4; i++)
      clock_edges[i] = 0;
    por_n = 1'b1;
    rst_n = 1'b1;
    presetn = 1'b1;
    release_ns = now_ns();
    fork
      check_clock_start();
    join_none
    outputs_valid = 1'b1;
    start_lines();
    wait_ready();
    end_cut_window();
    note("power-on reset done, database ready");
  endtask

  // teach the database one or more stations behind every port
  task automatic learn_stations(int count = 1);
    for (int k = 0; k < count; k++)
      for (int p = 0; p < PORTS; p++)
        void'(send(p, BROADCAST, station(p, k), 64));
    quiesce();
  endtask

  // run the sequence
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      period_ns = period;
    seed = plus_int("seed", 1);
    void'($urandom(seed));
    pclk_phase_ns = 3.1 + real'((seed * 7919) % 173) / 10.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    watchdog_ns = 20000000.0;

    // set every bench variable, since gate runs start them at random
    scan_mode = 1'b0;
    scan_en = 1'b0;
    outputs_valid = 1'b0;
    random_started = 1'b0;
    host_feed = 1'b0;
    line_noise = 1'b0;
    line_epoch = 0;
    errors = 0;
    cut_window = 1'b1;
    clock_check = 1'b0;
    irq_rises = 0;
    last_err = 1'b0;
    release_ns = 0;
    for (int p = 0; p < PORTS; p++) begin
      send_q[p] = new;
      line_stop[p] = 1'b1;
      sending[p] = 0;
      receiving[p] = 0;
    end
    for (int i = 0; i < 4; i++)
      clock_edges[i] = 0;
    loop_en[0] = 1'b0;
    loop_en[1] = 1'b0;
    model = new;
    u_apb.idle_cycles = 2;
    note($sformatf("run %s, seed %0d, clk_core %0.2f ns, pclk phase %0.2f ns", test_name, seed, period_ns,
                   pclk_phase_ns));

    if (test_name == "resets")
      random_start();
    if ($test$plusargs("each_reset"))
      power_on_each();
    else
      power_on();

    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "latency": test_latency();
      "flush": test_flush();
      "database": test_database();
      "manager": test_manager();
      "errors": test_errors();
      "overload": test_overload();
      "resets": test_resets();
      "apb": test_apb();
      "random": test_random();
      default: fail($sformatf("no run named %s", test_name));
    endcase

    quiesce();
    note($sformatf("run %s finished with %0d errors", test_name, errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // ring manager set-up shared by several runs
  localparam logic [47:0] OWN_MAC = 48'h025A000000AA;
  localparam logic [47:0] PEER_MANAGER = 48'h025A000000BB;
  localparam logic [15:0] OWN_PRIO = 16'hA000;

  task automatic start_manager(int interval, int test_max, bit loop);
    reg_write(REG_MAC_LO, OWN_MAC[31:0]);
    reg_write(REG_MAC_HI, {16'b0, OWN_MAC[47:32]});
    reg_write(REG_TEST_INTERVAL, interval);
    reg_write(REG_MRP_CFG, {OWN_PRIO, 12'b0, 4'(test_max)});
    loop_en[0] = loop;
    loop_en[1] = loop;
    reg_write(REG_CTRL, 32'h0000_0327);
  endtask

  // wait for the next test round and for its returned frames to pass
  task automatic sync_round(int interval);
    int count;
    int guard;
    count = model.rounds[PORT_A].size();
    guard = 0;
    while (model.rounds[PORT_A].size() == count && guard < 3 * interval) begin
      @(posedge clk_core);
      guard++;
    end
    if (model.rounds[PORT_A].size() == count)
      fail("no MRP_Test frame on port A for three intervals");
    guard = 0;
    while ((!lines_idle() || model.loop_q[0].size() != 0 || model.loop_q[1].size() != 0) && guard < 3 * interval) begin
      @(posedge clk_core);
      guard++;
    end
    cycles(100);
  endtask

  task automatic wait_ring_state(bit closed, int limit);
    logic [31:0] status;
    int start;
    start = 0;
    do begin
      cycles(100);
      start += 100;
      read_status(status);
    end while (status[1] != closed && start < limit);
    if (status[1] != closed)
      fail($sformatf("STATUS.RING_CLOSED stayed %0d", status[1]));
  endtask

  task automatic wait_tc(int count_a, int count_b, int limit = 4000);
    int guard;
    guard = 0;
    while ((model.tc_seen[0] < count_a || model.tc_seen[1] < count_b) && guard < limit) begin
      @(posedge clk_core);
      guard++;
    end
    if (model.tc_seen[0] != count_a || model.tc_seen[1] != count_b)
      fail($sformatf("MRP_TopologyChange frames seen %0d on A and %0d on B, expected %0d and %0d",
                     model.tc_seen[0], model.tc_seen[1], count_a, count_b));
  endtask

  task automatic wait_irq(int rises, int limit, output realtime when);
    int guard;
    guard = 0;
    while (irq_rises <= rises && guard < limit) begin
      @(posedge clk_core);
      guard++;
    end
    if (irq_rises <= rises)
      fail($sformatf("irq did not rise within %0d cycles", limit));
    when = irq_rise;
  endtask

  // sustained load, A to B, B to H and H to A with 64-byte frames
  task automatic test_workload();
    int frames;
    int worst;
    real from_ns;
    real to_ns;
    frames = plus_int("frames", 240);
    watchdog_ns = now_ns() + (frames * 700.0 + 80000.0) * period_ns;
    note("workload: teaching the stations");
    learn_stations(1);
    for (int p = 0; p < PORTS; p++)
      model.delivered[p] = 0;
    note($sformatf("workload: %0d frames of 64 bytes on every port at line rate", frames));
    for (int i = 0; i < frames; i++)
      for (int p = 0; p < PORTS; p++)
        void'(send(p, station(next_port(p), 0), station(p, 0), 64));
    from_ns = now_ns() + 8 * 672 * period_ns;
    while (send_q[PORT_A].size() + send_q[PORT_B].size() + send_q[PORT_H].size() > 0) begin
      cycles(672 * 40);
      note($sformatf("workload: %0d frames delivered on A, %0d on B, %0d on H", model.delivered[PORT_A],
                     model.delivered[PORT_B], model.delivered[PORT_H]));
    end
    to_ns = now_ns() - 672 * period_ns;
    quiesce();
    worst = 100;
    for (int p = 0; p < PORTS; p++) begin
      int percent;
      percent = model.delivered[next_port(p)] * 100 / frames;
      note($sformatf("workload: port %s sent %0d of %0d frames offered", port_name(next_port(p)),
                     model.delivered[next_port(p)], frames));
      if (percent < worst)
        worst = percent;
    end
    $display("FIGURE workload_from_ns %0d", int'(from_ns));
    $display("FIGURE workload_to_ns %0d", int'(to_ns));
    $display("FIGURE throughput_pct %0d", worst);
    check_counters("workload");
  endtask

  // closed ring with the manager and nothing but test frames
  task automatic test_idle();
    int intervals;
    int interval;
    int window;
    int base[2];
    logic [31:0] loss[2];
    logic [31:0] status;
    real from_ns;
    intervals = plus_int("intervals", 40);
    interval = 2048;
    window = plus_int("idle_interval", 100000);
    watchdog_ns = now_ns() + ((intervals + 20.0) * interval + 3.0 * window) * period_ns;
    note("idle: closing the ring with the manager role");
    start_manager(interval, 3, 1'b1);
    wait_ring_state(1'b1, 4 * interval);
    wait_tc(1, 1);
    sync_round(interval);
    model.ring_state_stable = 1'b1;
    sync_round(interval);
    expect_free_cells("idle start");
    base[0] = model.rounds[0].size() - 1;
    base[1] = model.rounds[1].size() - 1;
    reg_read(REG_TEST_LOSS_A, loss[0]);
    reg_read(REG_TEST_LOSS_B, loss[1]);
    note($sformatf("idle: %0d test intervals of %0d cycles without APB access", intervals, interval));
    for (int i = 0; i < intervals; i += 10) begin
      cycles(10 * interval);
      note($sformatf("idle: %0d test frames sent on A, %0d on B", model.test_seen[0], model.test_seen[1]));
    end
    sync_round(interval);
    expect_free_cells("idle end");
    for (int p = 0; p < 2; p++) begin
      logic [31:0] now_loss;
      reg_read(p == 0 ? REG_TEST_LOSS_A : REG_TEST_LOSS_B, now_loss);
      if (now_loss != loss[p] + model.losses(p, base[p], model.rounds[p].size() - 1) || now_loss != loss[p])
        fail($sformatf("idle: TEST_LOSS_%s went from %0d to %0d", port_name(p), loss[p], now_loss));
    end
    read_status(status);
    if (status[3:1] != 3'b101)
      fail($sformatf("idle: STATUS 0x%08x, ring not closed with B blocked", status));
    wait_tc(1, 1, 1);
    check_counters("idle", 1);

    note($sformatf("idle: power window of two test intervals of %0d cycles", window));
    reg_write(REG_TEST_INTERVAL, window);
    sync_round(window);
    from_ns = now_ns();
    cycles(2 * window);
    $display("FIGURE idle_from_ns %0d", int'(from_ns));
    $display("FIGURE idle_to_ns %0d", int'(now_ns()));
    sync_round(window);
    expect_free_cells("idle window end");
    read_status(status);
    if (status[3:1] != 3'b101)
      fail($sformatf("idle: STATUS 0x%08x after the window", status));
    wait_tc(1, 1, 1);
  endtask

  // cut-through latency to an idle port, then priority behind a full low queue
  task automatic test_latency();
    int worst;
    watchdog_ns = now_ns() + 400000.0 * period_ns;
    note("latency: teaching the stations");
    learn_stations(1);
    worst = 0;
    for (int p = 0; p < PORTS; p++)
      for (int length = 64; length <= 1024; length *= 4) begin
        eth_frame f;
        int target;
        real raw;
        int fixed;
        int decision;
        target = next_port(p);
        f = send(p, station(target, 0), station(p, 0), length);
        quiesce();
        if (!model.launch_of.exists(longint'(f.id) * 4 + target)) begin
          fail($sformatf("latency: frame from %s never reached %s", port_name(p), port_name(target)));
          continue;
        end
        raw = (model.launch_of[longint'(f.id) * 4 + target] - f.t_byte7) / 1ns / period_ns;
        fixed = (p == PORT_H ? L_RX_MII : L_RX_RMII) + (target == PORT_H ? L_TX_MII : L_TX_RMII);
        decision = int'(raw) - fixed;
        note($sformatf("latency: %s to %s, %0d bytes: %0d cycles pin to pin, %0d less the fixed latencies",
                       port_name(p), port_name(target), length, int'(raw), decision));
        if (decision > worst)
          worst = decision;
      end
    $display("FIGURE decision_cycles %0d", worst);
    lookup_turn(PORT_A);
    lookup_turn(PORT_B);
    priority_behind_low(PORT_A, PORT_B, PORT_H, 1'b0);
    // An MRP frame takes the high queue at its decision, so the priority
    // that the forward engine later derives from its word 3 is never used.
    note("latency: MRP frames as a client, port B congested");
    reg_write(REG_CTRL, 32'h0000_0317);
    priority_behind_low(PORT_B, PORT_A, PORT_H, 1'b1);
    check_counters("latency");
  endtask

  // Lookups that meet are served round robin, starting after the last port
  // served. A and B receive in step, so after a lone frame from one of them
  // the other wins, and its frame leaves first.
  task automatic lookup_turn(int last);
    eth_frame first;
    eth_frame second;
    realtime first_launch;
    realtime second_launch;
    note($sformatf("latency: lookups from A and B meet after a lone frame from %s", port_name(last)));
    void'(send(last, station(1 - last, 0), station(last, 0), 64));
    quiesce();
    first = send(1 - last, station(last, 0), station(1 - last, 0), 64);
    second = send(last, station(1 - last, 0), station(last, 0), 64);
    quiesce();
    if (first.t_byte7 != second.t_byte7) begin
      fail("latency: frames on A and B not received in step");
      return;
    end
    if (!model.launch_of.exists(longint'(first.id) * 4 + last) ||
        !model.launch_of.exists(longint'(second.id) * 4 + 1 - last)) begin
      fail("latency: a frame of the meeting lookups was not sent");
      return;
    end
    first_launch = model.launch_of[longint'(first.id) * 4 + last];
    second_launch = model.launch_of[longint'(second.id) * 4 + 1 - last];
    note($sformatf("latency: frame from %s left %0d cycles before the one from %s", port_name(1 - last),
                   int'((second_launch - first_launch) / 1ns / period_ns), port_name(last)));
    if (first_launch >= second_launch)
      fail($sformatf("latency: %s served again ahead of %s", port_name(last), port_name(1 - last)));
  endtask

  // two ports fill the low queue of a third, then high-priority frames must leave next
  task automatic priority_behind_low(int target, int first, int second, bit mrp);
    eth_frame high[$];
    eth_frame low[$];
    eth_frame f;
    note($sformatf("priority: ports %s and %s fill the low queue of %s", port_name(first), port_name(second),
                   port_name(target)));
    for (int i = 0; i < 12; i++) begin
      low.push_back(send(first, station(target, 0), station(first, 0), 256, i % 3 == 0 ? -1 : i % 4));
      low.push_back(send(second, station(target, 0), station(second, 0), 256, i % 2 == 0 ? -1 : 3 - i % 4));
    end
    while (send_q[first].size() > 2)
      @(posedge clk_core);
    if (mrp) begin
      f = make_mrp_test(first, PEER_MANAGER, 0, 1, 0, 7, 16'h8000);
      send_q[first].push_back(f);
      high.push_back(f);
      f = make_frame(second, station(target, 0), station(second, 0), 128, 5);
      send_q[second].push_back(f);
      high.push_back(f);
    end else begin
      f = make_frame(first, station(target, 0), station(first, 0), 128, 6);
      send_q[first].push_back(f);
      high.push_back(f);

      // A runt that ends one symbol after its 20th byte hands its word 3 and
      // its last word to the core in consecutive MAC cycles. Word 3 holds the
      // tag, so the runt still takes the high queue.
      // The bridge passes word 3 on in the first cycle after its receive
      // register takes it. That cycle never ends on a rising clk_rmii edge, and
      // the decision is known by then, because it follows word 1 by at most
      // about 20 cycles with all three ports asking, while word 3 comes 64
      // cycles after word 1. Whether the bridge would also pass word 3 in a
      // cycle that ends on the rising edge therefore never shows at the pins.
      // make formal-word3 proves both halves for port B.
      f = make_frame(first, station(target, 0), station(first, 0), 64, 6);
      while (f.data.size() > 16)
        void'(f.data.pop_back());
      f.dribble = 1;
      send_q[first].push_back(f);
      high.push_back(f);
      f = make_frame(second, station(target, 0), station(second, 0), 200, 6);
      send_q[second].push_back(f);
      high.push_back(f);
    end
    quiesce();
    foreach (high[k]) begin
      realtime known;
      realtime launch;
      int overtaken;
      int passed;
      if (!model.launch_of.exists(longint'(high[k].id) * 4 + target)) begin
        fail($sformatf("priority: high frame %0d never left port %s", high[k].id, port_name(target)));
        continue;
      end
      launch = model.launch_of[longint'(high[k].id) * 4 + target];
      known = high[k].t_byte7 + (64 + 64 + 200) * period_ns * 1ns;
      overtaken = 0;
      for (int i = 0; i < model.log[target].size(); i++)
        if (!model.log[target].get(i).high && model.log[target].get(i).launch > known &&
            model.log[target].get(i).launch < launch)
          overtaken++;
      passed = 0;
      foreach (low[i])
        if (low[i].t_byte7 < high[k].t_byte7 && model.launch_of.exists(longint'(low[i].id) * 4 + target) &&
            model.launch_of[longint'(low[i].id) * 4 + target] > launch)
          passed++;
      if (overtaken > 0)
        fail($sformatf("priority: %0d low frames left %s ahead of high frame %0d", overtaken, port_name(target),
                       high[k].id));
      else if (passed < 4)
        fail($sformatf("priority: high frame %0d found only %0d low frames waiting on %s", high[k].id, passed,
                       port_name(target)));
      else
        note($sformatf("priority: high frame %0d from %s left %s ahead of %0d waiting low frames", high[k].id,
                       port_name(high[k].port), port_name(target), passed));
    end
  endtask

  // flush from an APB write and from a topology change frame on a client
  task automatic test_flush();
    realtime when;
    int rises;
    int single;
    int twice;
    int from_tc;
    logic [31:0] data;
    eth_frame f;
    watchdog_ns = now_ns() + 400000.0 * period_ns;
    note("flush: teaching four stations per port and one static entry");
    learn_stations(4);
    reg_write(REG_STATIC_LO, 32'h0000_0777);
    reg_write(REG_STATIC_HI, 32'h0104_025A);
    reg_write(REG_STATIC_CMD, 1);
    cycles(200);
    reg_write(REG_IRQ_ENABLE, 32'h04);
    reg_write(REG_IRQ_STATUS, 32'h1F);
    cycles(20);
    if (irq)
      fail("flush: irq high with nothing pending");

    note("flush: APB write");
    rises = irq_rises;
    reg_write(REG_FLUSH, 1);
    wait_irq(rises, 3000, when);
    single = int'($ceil((when - u_apb.t_access) / 1ns / period_ns));
    note($sformatf("flush: APB trigger to irq in %0d cycles", single));
    for (int p = 0; p < PORTS; p++)
      void'(send(p, station(next_port(p), 1), station(p, 0), 64));
    void'(send(PORT_A, 48'h025A00000777, station(PORT_A, 0), 64));
    quiesce();

    note("flush: two APB writes in a row");
    learn_stations(2);
    reg_write(REG_IRQ_STATUS, 32'h1F);
    cycles(20);
    rises = irq_rises;
    reg_write(REG_FLUSH, 1);
    reg_write(REG_FLUSH, 1);
    wait_irq(rises, 6000, when);
    twice = int'($ceil((when - u_apb.t_access) / 1ns / period_ns));
    note($sformatf("flush: second request ended %0d cycles after its write", twice));
    if (twice < single + 300)
      fail($sformatf("flush: a request during a flush ended after %0d cycles, no second pass", twice));
    cycles(100);
    reg_expect(REG_IRQ_STATUS, 32'h04, 32'h1F);
    for (int p = 0; p < PORTS; p++)
      void'(send(p, station(next_port(p), 1), station(p, 0), 64));
    quiesce();

    learn_meets_flush(1'b0, 20);
    learn_meets_flush(1'b1, 30);
    learns_through_two_passes(40);
    learns_through_three_passes(50, PORTS);
    learns_through_three_passes(53, 2);
    flush_after_flush(60);
    learn_order_in_flush(70);

    note("flush: client receives a topology change frame on A");
    reg_write(REG_CTRL, 32'h0000_0317);
    learn_stations(2);
    reg_write(REG_IRQ_STATUS, 32'h1F);
    cycles(20);
    rises = irq_rises;
    f = make_mrp_tc(PORT_A, PEER_MANAGER, 9, 16'h8000);
    send_q[PORT_A].push_back(f);
    wait_irq(rises, 4000, when);
    from_tc = int'($ceil((when - f.t_last) / 1ns / period_ns));
    note($sformatf("flush: last bit of the topology change frame to irq in %0d cycles", from_tc));
    quiesce();
    reg_expect(REG_IRQ_STATUS, 32'h0C, 32'h1F);
    for (int p = 0; p < PORTS; p++)
      void'(send(p, station(next_port(p), 1), station(p, 0), 64));
    void'(send(PORT_H, 48'h025A00000777, station(PORT_H, 0), 64));
    quiesce();

    note("flush: client forwards MRP frames between the ring ports only");
    send_q[PORT_A].push_back(make_mrp_test(PORT_A, PEER_MANAGER, 0, 1, 0, 10, 16'h8000));
    send_q[PORT_B].push_back(make_mrp_test(PORT_B, PEER_MANAGER, 1, 1, 0, 10, 16'h8000));
    send_q[PORT_H].push_back(make_mrp_test(PORT_H, PEER_MANAGER, 0, 1, 0, 10, 16'h8000));
    send_q[PORT_B].push_back(make_mrp_tc(PORT_B, PEER_MANAGER, 10, 16'h8000));
    quiesce();
    long_mrp_frames();
    read_status(data);
    if (data[3:1] != 3'b000)
      fail($sformatf("flush: client STATUS 0x%08x shows a blocked port or a closed ring", data));
    check_counters("flush");
    $display("FIGURE flush_cycles %0d", single > from_tc ? single : from_tc);
  endtask

  // A learn that waits when a flush starts is applied after the flush. The
  // frames on A and B end in the same cycle and the one on H six cycles
  // earlier, so that the three learns reach the forward engine together after
  // a lone learn from A. The database takes B's, and the FLUSH write set up 3
  // to 7 cycles after the ends holds A's and H's for the whole pass. With
  // more set, every port receives a second frame that starts during the flush.
  task automatic learn_meets_flush(bit more, int index);
    eth_frame first[PORTS];
    eth_frame probe[PORTS];
    logic [47:0] source[PORTS];
    realtime ends;
    int setup;
    int result;
    if (more)
      note("flush: learns of A, B and H meet a FLUSH write, a second frame on every port");
    else
      note("flush: learns of A, B and H meet a FLUSH write, nothing more on the lines");
    void'(send(PORT_A, BROADCAST, station(PORT_A, index + 9), 64));
    quiesce();

    // start H, then A and B 60 ns later on the next clk_rmii edge but one
    for (int p = 0; p < PORTS; p++) begin
      source[p] = station(p, index);
      first[p] = make_frame(p, BROADCAST, source[p], 64);
    end
    @(posedge mii_tx_clk);
    #(1ns);
    send_q[PORT_H].push_back(first[PORT_H]);
    #(84ns);
    send_q[PORT_A].push_back(first[PORT_A]);
    send_q[PORT_B].push_back(first[PORT_B]);
    if (more)
      for (int p = 0; p < PORTS; p++)
        void'(send(p, BROADCAST, station(p, index + 1), 64));

    // FLUSH write 3 cycles after the ends, set up on the next pclk edge
    while (first[PORT_A].t_last == 0 || first[PORT_B].t_last == 0)
      @(posedge clk_core);
    ends = first[PORT_A].t_last;
    while ($realtime < ends + 3 * period_ns * 1ns)
      @(posedge clk_core);
    u_apb.idle_cycles = 0;
    reg_write(REG_FLUSH, 1);
    u_apb.idle_cycles = 2;
    setup = int'((u_apb.t_access - PCLK_NS * 1ns - ends) / 1ns / period_ns);
    note($sformatf("flush: ends of H, A and B %0d, 0 and %0d cycles apart, FLUSH set up %0d cycles after",
                   int'((first[PORT_H].t_last - ends) / 1ns / period_ns),
                   int'((first[PORT_B].t_last - ends) / 1ns / period_ns), setup));
    if (first[PORT_B].t_last != ends || ends - first[PORT_H].t_last != 6 * period_ns * 1ns || setup < 3 || setup > 7)
      fail("flush: frames or FLUSH write off their places, the learns don't meet the flush");
    cycles(1200);
    quiesce();

    // probe each source from the next port
    for (int p = 0; p < PORTS; p++)
      probe[p] = send(next_port(p), source[p], station(next_port(p), 0), 64);
    quiesce();
    for (int p = 0; p < PORTS; p++) begin
      result = model.flooded(probe[p]);
      if (result < 0)
        fail($sformatf("flush: probe of %s's source neither flooded nor forwarded", port_name(p)));
      else if (p == PORT_B && result == 0)
        fail("flush: B's source known after the flush, its learn was not done before the flush started");
      else if (p != PORT_B && result == 1)
        fail($sformatf("flush: %s's source unknown after the flush, its learn waited and was lost", port_name(p)));
      else if (result == 1)
        note($sformatf("flush: %s's source unknown after the flush", port_name(p)));
      else
        note($sformatf("flush: %s's source known after the flush", port_name(p)));
      if (result == 1)
        model.age_out(source[p]);
      model.fading.delete(source[p]);
    end
  endtask

  // Two FLUSH writes in a row make a flush of two passes, about 1,040 cycles. A, B and H
  // each end a frame with a new source soon after the writes and a second one at the
  // shortest receive gap, so that every port has two learns while the database takes none.
  // Every one of the six sources must be known after FLUSH_DONE.
  task automatic learns_through_two_passes(int index);
    eth_frame frames[$];
    eth_frame probe;
    realtime first_write;
    realtime second_write;
    realtime done;
    int rises;
    int result;
    note("flush: five learns of A, B and H during a flush of two passes");
    reg_write(REG_IRQ_STATUS, 32'h1F);
    cycles(20);

    // start the frames on A, B and H together, the second ones at the gap behind
    @(posedge mii_tx_clk);
    #(1ns);
    for (int second = 0; second < 2; second++)
      for (int p = 0; p < PORTS; p++) begin
        frames.push_back(send(p, BROADCAST, station(p, index + second), 64));
        frames[$].gap = 4;
      end

    // write FLUSH twice so that the first frames end about 60 cycles after the first write
    cycles(500);
    rises = irq_rises;
    u_apb.idle_cycles = 0;
    reg_write(REG_FLUSH, 1);
    first_write = u_apb.t_access;
    reg_write(REG_FLUSH, 1);
    second_write = u_apb.t_access;
    u_apb.idle_cycles = 2;
    wait_irq(rises, 3000, done);
    quiesce();
    note($sformatf("flush: writes at 0 and %0d, FLUSH_DONE at %0d", int'((second_write - first_write) / 1ns / period_ns),
                   int'((done - first_write) / 1ns / period_ns)));
    foreach (frames[i])
      note($sformatf("flush: %s's frame %0d ends at %0d", port_name(frames[i].port), i,
                     int'((frames[i].t_last - first_write) / 1ns / period_ns)));
    foreach (frames[i])
      if (frames[i].t_last <= second_write || frames[i].t_last >= done)
        fail("flush: a frame ended outside the flush, the learns don't meet it");
    if (done - first_write < 1000 * period_ns * 1ns)
      fail("flush: two FLUSH writes made no second pass");

    // probe each source from the next port
    foreach (frames[i]) begin
      model.fading[frames[i].sa()] = 1'b1;
      probe = send(next_port(frames[i].port), frames[i].sa(), station(next_port(frames[i].port), 0), 64);
      quiesce();
      result = model.flooded(probe);
      if (result < 0)
        fail($sformatf("flush: probe of %s's source %0d neither flooded nor forwarded", port_name(frames[i].port), i));
      else if (result == 1)
        fail($sformatf("flush: %s's source %0d unknown after the flush, its learn was lost", port_name(frames[i].port), i));
      else
        note($sformatf("flush: %s's source %0d known after the flush", port_name(frames[i].port), i));
      if (result == 1)
        model.age_out(frames[i].sa());
      model.fading.delete(frames[i].sa());
    end
  endtask

  function automatic int cycles_between(realtime from, realtime to);
    return int'((to - from) / 1ns / period_ns);
  endfunction

  function automatic string port_list(bit [2:0] mask);
    string text;
    text = "";
    for (int p = 0; p < PORTS; p++)
      if (mask[p]) begin
        if (text != "")
          text = {text, " and "};
        text = {text, port_name(p)};
      end
    if (text == "")
      text = "no port";
    return text;
  endfunction

  // write FLUSH so that its access phase falls within a pclk period of a time
  task automatic flush_write_at(realtime when, output realtime access);
    while ($realtime < when - 1.5 * PCLK_NS * 1ns)
      @(posedge clk_core);
    reg_write(REG_FLUSH, 1);
    access = u_apb.t_access;
  endtask

  // start a 64-byte frame whose last bit is at the pins up to one line clock before a time
  task automatic frame_ending_at(int port, logic [47:0] source, realtime when, output eth_frame f);
    int line_clock;
    line_clock = port == PORT_H ? 4 : 2;
    while ($realtime < when - (576 + line_clock) * period_ns * 1ns)
      @(posedge clk_core);
    #(1ns);
    f = send(port, BROADCAST, source, 64);
    f.gap = 4;
  endtask

  // Judge the probe of a learned source, then bring the model's entry in line with what the
  // probe found.
  function automatic void judge_probe(eth_frame probe, eth_frame learned, bit known);
    int result;
    string source;
    string state;
    source = $sformatf("%s's source %s", port_name(learned.port), mac_text(learned.sa()));
    result = model.flooded(probe);
    state = "known";
    if (result == 1)
      state = "unknown";
    if (result < 0)
      fail($sformatf("flush: probe of %s neither flooded nor forwarded", source));
    else if (known && result == 1)
      fail($sformatf("flush: %s unknown after the flush, its learn was lost", source));
    else if (!known && result == 0)
      fail($sformatf("flush: %s known after the second flush, it was learned before that flush", source));
    else
      note($sformatf("flush: %s %s after the flush", source, state));
    if (result == 1)
      model.age_out(learned.sa());
    model.fading.delete(learned.sa());
  endfunction

  // start frames with new sources on the first ports, round after round at the shortest gap
  task automatic frames_at_gap(int index, int rounds, int ports, ref eth_frame frames[$], output realtime start);
    @(posedge mii_tx_clk);
    #(1ns);
    start = $realtime;
    for (int k = 0; k < rounds; k++)
      for (int p = 0; p < ports; p++) begin
        frames.push_back(send(p, BROADCAST, station(p, index + k), 64));
        frames[$].gap = 4;
      end
  endtask

  // write FLUSH at a time and again at once, and leave the APB master without idle cycles
  task automatic flush_twice_at(realtime when, output realtime first, output realtime second);
    u_apb.idle_cycles = 0;
    flush_write_at(when, first);
    reg_write(REG_FLUSH, 1);
    second = u_apb.t_access;
  endtask

  // Enter the sources in the model again and probe each from the next port. The sources of
  // the rounds from known_from on must be known, the earlier ones unknown.
  task automatic probe_sources(ref eth_frame frames[$], input int ports, input int known_from);
    eth_frame probes[$];
    foreach (frames[i]) begin
      model.learn(frames[i].sa(), frames[i].port);
      model.fading[frames[i].sa()] = 1'b1;
      probes.push_back(send(next_port(frames[i].port), frames[i].sa(), station(next_port(frames[i].port), 0), 64));
    end
    quiesce(200);
    foreach (frames[i])
      judge_probe(probes[i], frames[i], i / ports >= known_from);
  endtask

  // A FLUSH write during the second pass of a flush joins that pass. Every port ends its
  // first frame during the first pass, its second during the second pass before the third
  // write, and its third about 200 cycles after FLUSH_DONE. Every source must be known.
  task automatic learns_through_three_passes(int index, int ports);
    eth_frame frames[$];
    realtime start;
    realtime writes[3];
    realtime done;
    realtime pass;
    int rises;
    string senders;
    senders = "A and B";
    if (ports == PORTS)
      senders = "A, B and H";
    note($sformatf("flush: learns of %s during a flush of two passes that takes a third request", senders));
    reg_write(REG_IRQ_STATUS, 32'h1F);
    cycles(20);

    // start three frames on every port, and write FLUSH twice so that the first frames end
    // about 25 cycles after the first write
    frames_at_gap(index, 3, ports, frames, start);
    rises = irq_rises;
    flush_twice_at(start + 552 * period_ns * 1ns, writes[0], writes[1]);

    // request a third flush during the second pass
    flush_write_at(writes[0] + 775 * period_ns * 1ns, writes[2]);
    u_apb.idle_cycles = 2;
    wait_irq(rises, 3000, done);
    quiesce(200);
    note($sformatf("flush: writes at 0, %0d and %0d, FLUSH_DONE at %0d", cycles_between(writes[0], writes[1]),
                   cycles_between(writes[0], writes[2]), cycles_between(writes[0], done)));
    foreach (frames[i])
      note($sformatf("flush: %s's frame %0d ends at %0d", port_name(frames[i].port), i / ports,
                     cycles_between(writes[0], frames[i].t_last)));

    // check that the third write and the first two frames of every port fall where planned
    pass = writes[0] + 540 * period_ns * 1ns;
    if (writes[2] <= pass || writes[2] >= done)
      fail("flush: writes off their places, the third request is not made during the second pass");
    if (done - writes[0] > 1300 * period_ns * 1ns)
      fail("flush: a request during the second pass made a third pass");
    foreach (frames[i])
      if ((i / ports == 0 && (frames[i].t_last <= writes[0] || frames[i].t_last >= pass)) ||
          (i / ports == 1 && (frames[i].t_last <= pass || frames[i].t_last >= writes[2])))
        fail($sformatf("flush: %s's frame %0d off its place, its learn doesn't meet the pass",
                       port_name(frames[i].port), i / ports));

    // the model cleared every source at the third write
    probe_sources(frames, ports, 0);
  endtask

  // Learns that still wait when a flush starts are discarded if they already waited through
  // the flush before it. Two flushes of two passes each run back to back. Every port ends two
  // frames during the first flush, whose learns wait at its FLUSH_DONE, and two during the
  // second. Only the sources of the last two frames must be known.
  task automatic flush_after_flush(int index);
    eth_frame frames[$];
    realtime start;
    realtime writes[4];
    realtime done[2];
    int rises;
    note("flush: learns of A, B and H still wait at FLUSH_DONE when the next flush starts");
    reg_write(REG_IRQ_STATUS, 32'h1F);
    cycles(20);

    // start four frames on every port, and write FLUSH twice so that the first frames end
    // about 75 cycles after the first write
    frames_at_gap(index, 4, PORTS, frames, start);
    rises = irq_rises;
    flush_twice_at(start + 503 * period_ns * 1ns, writes[0], writes[1]);

    // Write FLUSH twice more as soon as irq rises, and clear FLUSH_DONE only after that.
    // Clearing it first delays the next flush by about 20 cycles, and by then the six
    // waiting learns have been applied.
    wait_irq(rises, 3000, done[0]);
    reg_write(REG_FLUSH, 1);
    writes[2] = u_apb.t_access;
    reg_write(REG_FLUSH, 1);
    writes[3] = u_apb.t_access;
    reg_write(REG_IRQ_STATUS, 32'h1F);
    u_apb.idle_cycles = 2;
    wait_irq(rises + 1, 3000, done[1]);
    quiesce(200);
    note($sformatf("flush: writes at 0 and %0d, FLUSH_DONE at %0d, writes at %0d and %0d, FLUSH_DONE at %0d",
                   cycles_between(writes[0], writes[1]), cycles_between(writes[0], done[0]),
                   cycles_between(writes[0], writes[2]), cycles_between(writes[0], writes[3]),
                   cycles_between(writes[0], done[1])));
    note($sformatf("flush: second flush written %0d cycles after the first FLUSH_DONE",
                   cycles_between(done[0], writes[2])));
    foreach (frames[i])
      note($sformatf("flush: %s's frame %0d ends at %0d", port_name(frames[i].port), i / PORTS,
                     cycles_between(writes[0], frames[i].t_last)));

    // check that both flushes had two passes and the frames ended where planned
    if (done[0] - writes[0] < 1000 * period_ns * 1ns || done[1] - writes[2] < 1000 * period_ns * 1ns)
      fail("flush: two FLUSH writes made no second pass");
    foreach (frames[i])
      if ((i / PORTS < 2 && (frames[i].t_last <= writes[1] || frames[i].t_last >= done[0])) ||
          (i / PORTS >= 2 && (frames[i].t_last <= writes[2] || frames[i].t_last >= done[1])))
        fail($sformatf("flush: %s's frame %0d off its place, its learn doesn't meet the flush",
                       port_name(frames[i].port), i / PORTS));

    // the model cleared every source at the second flush
    probe_sources(frames, PORTS, 2);
  endtask

  // Two ports learn one source during a flush of two passes, 120 cycles apart, behind learns
  // of all three ports. The later learn must win for every pair of ports and either order
  // of the learns ahead.
  task automatic learn_order_in_flush(int index);
    int number;
    number = 0;
    for (int early = 0; early < PORTS; early++)
      for (int late = 0; late < PORTS; late++)
        for (int reverse = 0; reverse < 2; reverse++)
          if (early != late) begin
            learn_order_case(number, early, late, reverse, index + number);
            number++;
          end
  endtask

  task automatic learn_order_case(int number, int early, int late, bit reverse, int index);
    eth_frame first[PORTS];
    eth_frame pair[2];
    eth_frame probe;
    logic [47:0] address;
    realtime plan;
    realtime writes[2];
    realtime done;
    int order[PORTS];
    int other;
    int rises;
    int result;
    string name;
    string reached;
    other = PORTS - early - late;
    address = station(PORTS, index);
    name = $sformatf("case %0d (%s then %s, first frames A, B, H)", number, port_name(early), port_name(late));
    if (reverse)
      name = $sformatf("case %0d (%s then %s, first frames H, B, A)", number, port_name(early), port_name(late));
    reg_write(REG_IRQ_STATUS, 32'h1F);
    cycles(20);

    // end a frame on every port about 39, 43 and 47 cycles after the first write
    plan = $realtime + 600 * period_ns * 1ns;
    for (int k = 0; k < PORTS; k++) begin
      order[k] = reverse ? PORTS - 1 - k : k;
      frame_ending_at(order[k], station(order[k], index), plan + (39 + 4 * k) * period_ns * 1ns, first[order[k]]);
    end

    // write FLUSH twice
    rises = irq_rises;
    flush_twice_at(plan, writes[0], writes[1]);
    u_apb.idle_cycles = 2;

    // end the frames with the shared source on the two ports
    frame_ending_at(early, address, writes[0] + 700 * period_ns * 1ns, pair[0]);
    frame_ending_at(late, address, writes[0] + 820 * period_ns * 1ns, pair[1]);
    wait_irq(rises, 3000, done);
    quiesce(200);
    note($sformatf("flush: %s, ends of A, B and H at %0d, %0d and %0d, of %s and %s at %0d and %0d, FLUSH_DONE at %0d",
                   name, cycles_between(writes[0], first[PORT_A].t_last), cycles_between(writes[0], first[PORT_B].t_last),
                   cycles_between(writes[0], first[PORT_H].t_last), port_name(early), port_name(late),
                   cycles_between(writes[0], pair[0].t_last), cycles_between(writes[0], pair[1].t_last),
                   cycles_between(writes[0], done)));
    if (first[order[0]].t_last <= writes[1] || first[order[2]].t_last <= first[order[0]].t_last ||
        pair[0].t_last <= first[order[2]].t_last || pair[1].t_last <= pair[0].t_last || pair[1].t_last >= done)
      fail($sformatf("flush: %s, frames off their places, the learns don't meet the flush", name));

    // probe the shared source from the third port
    model.fading[address] = 1'b1;
    probe = send(other, address, station(other, 0), 64);
    quiesce(200);
    result = model.flooded(probe);
    reached = "an unknown set of ports";
    if (model.probe_of.exists(probe.id))
      reached = port_list(model.probe_of[probe.id].seen);
    if (result == 0)
      note($sformatf("flush: %s, source %s went to %s alone", name, mac_text(address), port_name(late)));
    else if (result == 1)
      fail($sformatf("flush: %s, source %s unknown after the flush, expected on %s", name, mac_text(address),
                     port_name(late)));
    else
      fail($sformatf("flush: %s, frame from %s to source %s reached %s, expected %s alone", name,
                     port_name(other), mac_text(address), reached, port_name(late)));
    if (result == 1)
      model.age_out(address);
    model.fading.delete(address);
    for (int p = 0; p < PORTS; p++)
      model.fading.delete(first[p].sa());
  endtask

  // MRP_Test frame padded with random bytes to a total length
  function automatic eth_frame make_long_mrp(int port, int length, int seq_number);
    eth_frame f;
    f = make_mrp_test(port, PEER_MANAGER, 0, 1, 0, seq_number, 16'h8000);
    while (f.data.size() < length - 4)
      f.data.push_back(8'($urandom));
    return f;
  endfunction

  // A client passes an MRP frame past 128 bytes on up to its byte 127 with an
  // inverted FCS. Lengths 129 to 131 end inside word 31, where the lanes past
  // the last byte still hold bytes of an earlier frame.
  task automatic long_mrp_frames();
    note("flush: client cuts MRP frames of 128 to 132 bytes, the other ring port idle");
    for (int length = 128; length <= 132; length++) begin
      send_q[PORT_A].push_back(make_long_mrp(PORT_A, length, 20 + length));
      quiesce();
    end

    note("flush: client cuts MRP frames of 129 to 131 and 200 bytes, the other ring port busy");
    void'(send(PORT_H, BROADCAST, station(PORT_H, 0), 1000));
    cycles(200 * 8);
    for (int length = 129; length <= 131; length++)
      send_q[PORT_B].push_back(make_long_mrp(PORT_B, length, 40 + length));
    send_q[PORT_B].push_back(make_long_mrp(PORT_B, 200, 44));
    quiesce();
  endtask

  // addresses that share one database row
  function automatic logic [47:0] same_row(logic [8:0] row, int index);
    logic [47:0] address;
    address = {8'h02, 8'h77, 8'(index), 8'(index * 37), 16'h0000};
    address[8:0] = row ^ fdb_row({address[47:9], 9'b0});
    return address;
  endfunction

  task automatic static_entry(logic [47:0] address, logic [2:0] mask, bit valid);
    logic [31:0] status;
    int guard;
    reg_write(REG_STATIC_LO, address[31:0]);
    reg_write(REG_STATIC_HI, {7'b0, valid, 5'b0, mask, address[47:32]});
    reg_write(REG_STATIC_CMD, 1);
    guard = 0;
    do begin
      reg_read(REG_STATUS, status, -1);
      guard++;
      if (last_err && u_apb.t_access / 1ns - release_ns > STATUS_GRACE_NS)
        fail($sformatf("read of STATUS %0.0f ns after the reset ended: pslverr", u_apb.t_access / 1ns - release_ns));
      if (last_err)
        status = '0;
    end while (status[5] && guard < 50);
    if (status[5])
      fail("STATUS.STATIC_BUSY never fell");
    if (status[6] != model.static_fail)
      fail($sformatf("STATUS.STATIC_FAIL is %0d, expected %0d", status[6], model.static_fail));
  endtask

  localparam logic [47:0] STATIC_GROUP = 48'h0180C2000021;

  // learning, static entries, a full row and aging
  task automatic test_database();
    logic [47:0] row_address[6];
    logic [47:0] stranger;
    logic [8:0] row;
    eth_frame f;
    int period;
    realtime learned;
    watchdog_ns = now_ns() + 600000.0 * period_ns;
    note("database: learning two stations per port");
    learn_stations(2);
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 2; k++)
        void'(send(next_port(p), station(p, k), station(next_port(p), 0), 64 + 60 * k));
    quiesce();

    note("database: a station moves from A to H, the later learn wins");
    void'(send(PORT_H, BROADCAST, station(PORT_A, 1), 64));
    quiesce();
    void'(send(PORT_B, station(PORT_A, 1), station(PORT_B, 0), 64));
    quiesce();

    // Only a static entry can hold a group address, so this is the one lookup
    // whose row takes address bit 40 as a 1.
    note("database: a static entry for a group address");
    static_entry(STATIC_GROUP, 3'b010, 1'b1);
    void'(send(PORT_A, STATIC_GROUP, station(PORT_A, 0), 64));
    void'(send(PORT_H, STATIC_GROUP, station(PORT_H, 0), 64));
    quiesce();
    static_entry(STATIC_GROUP, 3'b010, 1'b0);
    void'(send(PORT_A, STATIC_GROUP, station(PORT_A, 0), 64));
    quiesce();

    note("database: five addresses in one row");
    row = 9'($urandom);
    for (int i = 0; i < 6; i++)
      row_address[i] = same_row(row, i);
    for (int i = 0; i < 4; i++)
      void'(send(PORT_A, BROADCAST, row_address[i], 64));
    quiesce();
    void'(send(PORT_B, BROADCAST, row_address[4], 64));
    quiesce();
    for (int i = 0; i < 5; i++)
      void'(send(PORT_H, row_address[i], station(PORT_H, 0), 64));
    quiesce();
    check_counters("database full row");

    note("database: static entries in the full row");
    static_entry(row_address[4], 3'b100, 1'b1);
    static_entry(row_address[1], 3'b010, 1'b1);
    for (int i = 0; i < 5; i++)
      void'(send(PORT_A, row_address[i], station(PORT_A, 0), 64));
    quiesce();
    static_entry(row_address[2], 3'b001, 1'b1);
    static_entry(row_address[3], 3'b011, 1'b1);
    static_entry(row_address[5], 3'b001, 1'b1);
    void'(send(PORT_B, BROADCAST, row_address[5], 64));
    void'(send(PORT_H, BROADCAST, row_address[1], 64));
    quiesce();
    static_entry(row_address[3], 3'b011, 1'b0);
    void'(send(PORT_B, BROADCAST, row_address[5], 64));
    quiesce();
    for (int i = 0; i < 6; i++)
      void'(send(PORT_H, row_address[i], station(PORT_H, 0), 64));
    quiesce();

    note("database: bad frames and group sources teach nothing");
    stranger = 48'h025A0000EE01;
    f = make_frame(PORT_A, station(PORT_B, 0), stranger, 200);
    f.bad_fcs = 1'b1;
    send_q[PORT_A].push_back(f);
    f = make_frame(PORT_H, station(PORT_B, 0), stranger + 1, 200);
    f.er_from = 80;
    f.er_to = 82;
    send_q[PORT_H].push_back(f);
    f = make_frame(PORT_B, station(PORT_A, 0), stranger + 2, 48);
    send_q[PORT_B].push_back(f);
    void'(send(PORT_A, station(PORT_B, 0), 48'h01005E000001, 64));
    void'(send(PORT_A, station(PORT_B, 0), BROADCAST, 64));
    quiesce();
    for (int i = 0; i < 3; i++)
      void'(send(PORT_B, stranger + i, station(PORT_B, 0), 64));
    void'(send(PORT_H, 48'h01005E000001, station(PORT_H, 0), 64));
    void'(send(PORT_H, BROADCAST, station(PORT_H, 0), 64));
    quiesce();

    note("database: learning off, then port H disabled");
    reg_write(REG_CTRL, 32'h0000_0207);
    void'(send(PORT_A, BROADCAST, stranger + 3, 64));
    quiesce();
    void'(send(PORT_B, stranger + 3, station(PORT_B, 0), 64));
    quiesce();
    reg_write(REG_CTRL, 32'h0000_0303);
    void'(send(PORT_A, BROADCAST, station(PORT_A, 0), 64));
    void'(send(PORT_H, BROADCAST, station(PORT_H, 0), 64));
    void'(send(PORT_B, station(PORT_H, 0), station(PORT_B, 0), 64));
    quiesce();
    reg_write(REG_CTRL, 32'h0000_0307);
    check_counters("database learning");

    note("database: aging with a refreshed station, a silent one and a static one");
    period = 4096;
    reg_write(REG_FLUSH, 1);
    cycles(1200);
    learn_stations(1);
    reg_write(REG_CTRL, 32'h0000_0107);
    reg_write(REG_AGE_PERIOD, period);
    reg_write(REG_CTRL, 32'h0000_0307);
    f = send(PORT_A, BROADCAST, stranger + 4, 64);
    wait_sent(f);
    learned = f.t_last;
    for (int k = 0; k < 3; k++) begin
      cycles(2 * period);
      void'(send(PORT_B, BROADCAST, station(PORT_B, 0), 64));
      void'(send(PORT_H, station(PORT_A, 0), station(PORT_H, 0), 64));
    end
    while (cycles_since(learned) < 6 * period + period / 2)
      @(posedge clk_core);
    f = send(PORT_B, stranger + 4, station(PORT_B, 0), 64);
    quiesce();
    if ((f.t_byte7 - learned) / 1ns / period_ns > 7 * period - 100)
      fail("database: aging check started too late");
    while (cycles_since(learned) < 8 * period + 2000)
      @(posedge clk_core);
    model.age_out(stranger + 4);
    model.age_out(station(PORT_A, 0));
    void'(send(PORT_B, stranger + 4, station(PORT_B, 0), 64));
    void'(send(PORT_H, station(PORT_B, 0), station(PORT_H, 0), 64));
    void'(send(PORT_B, 48'h025A00000777, station(PORT_B, 0), 64));
    quiesce();
    reg_write(REG_CTRL, 32'h0000_0107);
    check_counters("database aging");

    sweep_period(row ^ 9'h100);
  endtask

  // Probes use a group source address, so the database never learns them.
  localparam logic [47:0] PROBE_SA = 48'h035A0000FE00;

  function automatic real now_cycles();
    return $realtime / 1ns / period_ns;
  endfunction

  // lookup time of a frame, on one scale for the RMII and MII ports
  function automatic real lookup_cycles(eth_frame f);
    return f.t_byte7 / 1ns / period_ns + (f.port == PORT_H ? L_RX_MII : L_RX_RMII);
  endfunction

  task automatic wait_cycles_until(real when);
    while (now_cycles() < when)
      @(posedge clk_core);
  endtask

  // probe frame whose lookup falls near a chosen time
  task automatic probe_at(int port, logic [47:0] address, real lookup, output eth_frame f);
    wait_cycles_until(lookup - (port == PORT_H ? L_RX_MII : L_RX_RMII) - 16 * 8 - 4);
    f = make_frame(port, address, PROBE_SA, 64);
    f.gap = 0;
    send_q[port].push_back(f);
  endtask

  // The sweeps must start exactly AGE_PERIOD cycles apart. An entry learned at
  // time a goes at the eighth visit of its row, so a second entry of the same
  // row learned at a + 10 AGE_PERIOD goes exactly 10 AGE_PERIOD after the
  // first. The period 3,112 is no multiple of 64, so a timer that gains or
  // loses up to 32 cycles a period moves the second removal by up to 320.
  task automatic sweep_period(logic [8:0] row);
    localparam int PERIOD = 3112;
    localparam int TRAIN = 6;
    localparam int MARGIN = 24;
    logic [47:0] first;
    logic [47:0] second;
    eth_frame f;
    eth_frame probes[$];
    eth_frame present;
    eth_frame gone;
    eth_frame check_present;
    eth_frame check_gone;
    real learned;
    real offset;
    real shift;
    int result;
    bit placed;
    note($sformatf("database: sweep period of %0d cycles measured on row %0d", PERIOD, row));
    reg_write(REG_FLUSH, 1);
    cycles(1200);
    reg_write(REG_AGE_PERIOD, PERIOD);
    reg_write(REG_CTRL, 32'h0000_0307);
    first = same_row(row, 40);
    second = same_row(row, 41);
    model.fading[first] = 1'b1;
    model.fading[second] = 1'b1;

    // find when the first entry goes, to within a third of a frame time
    placed = 1'b0;
    for (int attempt = 0; attempt < 3 && !placed; attempt++) begin
      f = send(PORT_A, BROADCAST, first, 64);
      wait_sent(f);
      learned = f.t_last / 1ns / period_ns;
      probes.delete();
      wait_cycles_until(learned + 7 * PERIOD - 300 - L_RX_RMII - 128);
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < TRAIN; i++) begin
          eth_frame probe;
          probe = make_frame(p, first, PROBE_SA, 64);
          send_q[p].push_back(probe);
          probes.push_back(probe);
        end
        cycles(224);
      end
      quiesce();
      probes.sort() with (lookup_cycles(item));
      present = null;
      gone = null;
      foreach (probes[i]) begin
        result = model.flooded(probes[i]);
        if (result < 0)
          fail($sformatf("database: probe %0d of the first entry neither flooded nor forwarded", probes[i].id));
        else if (result == 0 && gone != null)
          fail("database: an aged entry came back");
        else if (result == 0)
          present = probes[i];
        else if (gone == null)
          gone = probes[i];
      end
      if (present == null || lookup_cycles(probes[0]) > learned + 7 * PERIOD)
        fail("database: entry gone before the seventh sweep after it was learned");
      if (gone == null || lookup_cycles(probes[$]) < learned + 8 * PERIOD + 200)
        fail("database: entry still there after the eighth sweep after it was learned");
      if (present == null || gone == null)
        return;
      note($sformatf("database: learned at %0d, gone between lookups %0d and %0d cycles later", int'(learned),
                     int'(lookup_cycles(present) - learned), int'(lookup_cycles(gone) - learned)));
      if (lookup_cycles(gone) - lookup_cycles(present) > 240)
        fail("database: probes too far apart to time the removal");

      // Learn again half a period away when the first learn came close to a
      // visit of the row, since the second learn must fall on the same side.
      offset = (lookup_cycles(present) + lookup_cycles(gone)) / 2.0 - 7 * PERIOD - learned;
      placed = offset > 300 && offset < PERIOD - 300;
      if (!placed) begin
        note("database: the learn was close to a visit of the row, learning again");
        shift = learned + offset + PERIOD / 2.0;
        while (shift < now_cycles() + 700)
          shift += PERIOD;
        wait_cycles_until(shift - 576);
      end
    end
    if (!placed) begin
      fail("database: no learn away from the visits of the row");
      return;
    end

    // learn the second entry ten periods after the first
    wait_cycles_until(learned + 10 * PERIOD - 576 - 3);
    f = make_frame(PORT_A, BROADCAST, second, 64);
    f.gap = 0;
    send_q[PORT_A].push_back(f);
    wait_sent(f);
    shift = f.t_last / 1ns / period_ns - learned - 10 * PERIOD;
    if (shift < -8 || shift > 8)
      fail($sformatf("database: second learn %0d cycles off its place", int'(shift)));

    // the second entry must still be there just before, and gone just after
    probe_at(present.port, second, lookup_cycles(present) + 10 * PERIOD + shift - MARGIN, check_present);
    probe_at(gone.port == present.port ? next_port(present.port) : gone.port, second,
             lookup_cycles(gone) + 10 * PERIOD + shift + MARGIN, check_gone);
    quiesce();
    offset = lookup_cycles(check_present) - lookup_cycles(present) - 10 * PERIOD - shift;
    if (offset > -MARGIN / 2)
      fail($sformatf("database: first check probe %0d cycles from its place", int'(offset)));
    offset = lookup_cycles(check_gone) - lookup_cycles(gone) - 10 * PERIOD - shift;
    if (offset < MARGIN / 2)
      fail($sformatf("database: second check probe %0d cycles from its place", int'(offset)));
    if (model.flooded(check_present) != 0)
      fail("database: second entry gone before ten periods after the first; sweeps closer than AGE_PERIOD");
    else if (model.flooded(check_gone) != 1)
      fail("database: second entry still there ten periods after the first; sweeps further than AGE_PERIOD");
    else
      note("database: second entry removed ten periods after the first, to within the probe spacing");

    // clear the database and the stations that aged out meanwhile
    model.age_out(first);
    model.age_out(second);
    model.fading.delete(first);
    model.fading.delete(second);
    reg_write(REG_CTRL, 32'h0000_0107);
    reg_write(REG_FLUSH, 1);
    cycles(1200);
    check_counters("database sweep period");
  endtask

  // manager: open, close, blocking, losses and an open with no APB access
  task automatic test_manager();
    int interval;
    int base[2];
    logic [31:0] loss[2];
    logic [31:0] status;
    logic [47:0] roamer;
    logic [47:0] stranger;
    eth_frame f;
    realtime when;
    int rises;
    int rounds_before;
    interval = 4096;
    watchdog_ns = now_ns() + 60.0 * interval * period_ns;
    note("manager: teaching the stations");
    learn_stations(1);
    reg_write(REG_IRQ_ENABLE, 32'h1F);
    start_manager(interval, 3, 1'b0);
    note("manager: ring open, test frames on both ports");
    sync_round(interval);
    model.ring_state_stable = 1'b1;
    sync_round(interval);
    read_status(status);
    if (status[3:1] != 3'b000)
      fail($sformatf("manager: STATUS 0x%08x with the ring open", status));
    void'(send(PORT_B, station(PORT_H, 0), station(PORT_B, 0), 64));
    quiesce();

    note("manager: closing the ring");
    loop_en[0] = 1'b1;
    loop_en[1] = 1'b1;
    wait_ring_state(1'b1, 4 * interval);
    wait_tc(1, 1);
    read_status(status);
    if (status[3:1] != 3'b101)
      fail($sformatf("manager: STATUS 0x%08x after closing, expected B blocked", status));
    reg_expect(REG_IRQ_STATUS, 32'h06, 32'h07);
    if (!irq)
      fail("manager: irq low with RING_CLOSED pending and enabled");
    reg_write(REG_IRQ_STATUS, 32'h1F);
    cycles(20);
    if (irq)
      fail("manager: irq still high after IRQ_STATUS was cleared");
    sync_round(interval);
    model.ring_state_stable = 1'b1;

    note("manager: port B blocked");
    learn_stations(1);
    void'(send(PORT_B, station(PORT_H, 0), station(PORT_B, 0), 64));
    void'(send(PORT_H, BROADCAST, station(PORT_H, 0), 64));
    quiesce();

    note("manager: one broadcast arrives on both ring ports, then the host answers");
    roamer = station(PORT_A, 5);
    void'(send(PORT_A, BROADCAST, roamer, 64));
    quiesce();
    void'(send(PORT_B, BROADCAST, roamer, 64));
    quiesce();
    void'(send(PORT_H, roamer, station(PORT_H, 0), 64));
    void'(send(PORT_H, roamer, station(PORT_H, 0), 300));
    void'(send(PORT_A, roamer, station(PORT_A, 0), 64));
    quiesce();
    stranger = 48'h025A0000EE11;
    f = make_frame(PORT_A, station(PORT_H, 0), stranger, 128);
    f.bad_fcs = 1'b1;
    send_q[PORT_A].push_back(f);
    quiesce();
    void'(send(PORT_A, stranger, station(PORT_A, 0), 64));
    quiesce();

    note("manager: port A's test frames lost for three rounds");
    sync_round(interval);
    base[0] = model.rounds[0].size() - 1;
    base[1] = model.rounds[1].size() - 1;
    reg_read(REG_TEST_LOSS_A, loss[0]);
    reg_read(REG_TEST_LOSS_B, loss[1]);
    loop_en[0] = 1'b0;
    repeat (3)
      sync_round(interval);
    loop_en[0] = 1'b1;
    repeat (2)
      sync_round(interval);
    for (int p = 0; p < 2; p++) begin
      logic [31:0] count;
      int expect_count;
      expect_count = loss[p] + model.losses(p, base[p], model.rounds[p].size() - 1);
      reg_read(p == 0 ? REG_TEST_LOSS_A : REG_TEST_LOSS_B, count);
      if (count != expect_count)
        fail($sformatf("manager: TEST_LOSS_%s is %0d, expected %0d", port_name(p), count, expect_count));
      else
        note($sformatf("manager: TEST_LOSS_%s is %0d", port_name(p), count));
    end
    if (model.losses(0, base[0], model.rounds[0].size() - 1) < 2)
      fail("manager: fewer than two rounds lost on A");
    read_status(status);
    if (status[1] != 1'b1)
      fail("manager: ring opened while port B's frames returned");

    note("manager: ring broken, irq awaited with no APB access");
    reg_write(REG_IRQ_STATUS, 32'h1F);
    reg_write(REG_IRQ_ENABLE, 32'h01);
    sync_round(interval);
    rises = irq_rises;
    rounds_before = model.rounds[0].size();
    loop_en[0] = 1'b0;
    loop_en[1] = 1'b0;
    wait_irq(rises, 8 * interval, when);
    model.ring_open();
    note($sformatf("manager: ring opened after %0d rounds without a return", model.rounds[0].size() - rounds_before));
    if (model.rounds[0].size() - rounds_before < 3 || model.rounds[0].size() - rounds_before > 4)
      fail("manager: ring did not open after MRP_CFG.TEST_MAX rounds");
    wait_tc(2, 2, 2000);
    read_status(status);
    if (status[3:1] != 3'b000)
      fail($sformatf("manager: STATUS 0x%08x after the ring opened", status));
    reg_expect(REG_IRQ_STATUS, 32'h05, 32'h07);
    sync_round(interval);
    model.ring_state_stable = 1'b1;
    sync_round(interval);
    void'(send(PORT_B, station(PORT_H, 0), station(PORT_B, 0), 64));
    quiesce();
    check_counters("manager", 1);
    opening_behind_full_queue();
  endtask

  // The ring opens while ordinary frames of priority 7 fill port A's high queue, so the
  // topology change frame and the round's test frame for A arrive at a full queue together.
  task automatic opening_behind_full_queue();
    localparam logic [47:0] TARGET = 48'h025A000A0001;
    int interval;
    int tc_before[2];
    int seen_before[2];
    int seen[2];
    interval = 2048;
    watchdog_ns = now_ns() + 100.0 * interval * period_ns;
    note("manager: ring opening behind port A's full high queue");
    reg_write(REG_TEST_INTERVAL, interval);
    reg_write(REG_MRP_CFG, {OWN_PRIO, 12'b0, 4'd1});
    static_entry(TARGET, 3'b001, 1'b1);
    sync_round(interval);
    tc_before[0] = model.tc_seen[0];
    tc_before[1] = model.tc_seen[1];
    seen_before[0] = model.test_seen[0];
    seen_before[1] = model.test_seen[1];

    // fill A's high queue from B and H at twice A's rate, then keep it full from H
    for (int i = 0; i < QUEUE_DEPTH + 2; i++)
      void'(send(PORT_B, TARGET, station(PORT_B, 0), 64, 7));
    host_feed = 1'b1;
    fork
      while (host_feed) begin
        if (send_q[PORT_H].size() < 2)
          void'(send(PORT_H, TARGET, station(PORT_H, 0), 64, 7));
        @(posedge clk_core);
      end
    join_none
    while (send_q[PORT_B].size() > 0)
      cycles(100);

    // close the ring, then break it so that it opens with the queue still full
    loop_en[0] = 1'b1;
    loop_en[1] = 1'b1;
    wait_ring_state(1'b1, 4 * interval);
    loop_en[0] = 1'b0;
    loop_en[1] = 1'b0;
    wait_ring_state(1'b0, 4 * interval);
    model.ring_open();
    cycles(interval);
    host_feed = 1'b0;
    quiesce();
    repeat (2)
      sync_round(interval);

    wait_tc(tc_before[0] + 2, tc_before[1] + 2);
    seen[0] = model.test_seen[0] - seen_before[0];
    seen[1] = model.test_seen[1] - seen_before[1];
    note($sformatf("manager: %0d test frames on A and %0d on B across the opening", seen[0], seen[1]));
    if (seen[0] != seen[1])
      fail("manager: a test round's frame is missing on port A");
    static_entry(TARGET, 3'b001, 1'b0);
    check_counters("manager opening", 1);
    closing_behind_long_frames();
  endtask

  // Two long frames hold port A's line while ordinary frames and test frames fill its high
  // queue to QUEUE_DEPTH - 2. The ring then closes, so that port A is offered a test frame,
  // the topology change frame and the next round's test frame before it frees a descriptor.
  // The third must wait for the descriptor rather than be lost, and port B's test frames
  // must leave with their rounds meanwhile, or their late return opens the closed ring at
  // MRP_CFG.TEST_MAX 1. The wait itself does not show at the pins: a frame for A that was
  // lost instead shows as a missing test frame on A, and one that held up port B as a late
  // test frame on B.
  task automatic closing_behind_long_frames();
    localparam logic [47:0] TARGET = 48'h025A000A0002;
    localparam int LONG_CYCLES = (1518 + 8) * 8;
    int interval;
    int tc_before[2];
    int seen_before[2];
    int seen[2];
    int line_start;
    int line_end;
    int held_round;
    int fill_start;
    int queued_tests;
    int shorts;
    int tests_b;
    int phase;
    int late_rounds;
    int late_most;
    realtime reference;
    interval = 2048;
    watchdog_ns = now_ns() + 80.0 * interval * period_ns;
    note("manager: ring closing behind two long frames on port A");

    // Allow no lost round
    reg_write(REG_MRP_CFG, {OWN_PRIO, 12'b0, 4'd1});
    static_entry(TARGET, 3'b001, 1'b1);
    sync_round(interval);
    reference = model.test_launch[PORT_A];
    tc_before[0] = model.tc_seen[0];
    tc_before[1] = model.tc_seen[1];
    seen_before[0] = model.test_seen[0];
    seen_before[1] = model.test_seen[1];

    // start both long frames after the next round's test frame has left port A
    while (cycles_since(reference) < interval + 900)
      @(posedge clk_core);
    void'(send(PORT_B, TARGET, station(PORT_B, 0), 1518, 7));
    void'(send(PORT_H, TARGET, station(PORT_H, 0), 1518, 7));
    while (receiving[PORT_A] == 0)
      @(posedge clk_core);
    line_start = cycles_since(reference);
    line_end = line_start + 2 * LONG_CYCLES + 96;

    // pick the round that must wait, then fill the queue so that the round before it finds 19
    held_round = (line_end - 300) / interval * interval;
    note($sformatf("manager: port A busy from cycle %0d to %0d, round at %0d must wait", line_start, line_end,
                   held_round));
    if (line_end - held_round < 300 || line_end - held_round > interval - 300)
      fail("manager: the long frames end too close to a round");
    queued_tests = (held_round - interval - (line_start / interval + 1) * interval) / interval;
    shorts = QUEUE_DEPTH - 2 - queued_tests;
    fill_start = held_round - 2 * interval - 2000;
    while (cycles_since(reference) < fill_start)
      @(posedge clk_core);
    note($sformatf("manager: %0d test frames queued on A, %0d ordinary frames follow", queued_tests, shorts));
    for (int i = 0; i < shorts; i++)
      void'(send(i % 2 ? PORT_H : PORT_B, TARGET, station(i % 2 ? PORT_H : PORT_B, 0), 64, 7));

    // let port B's test frames return so that the ring closes in the round before the wait
    while (cycles_since(reference) < held_round - interval - 1000)
      @(posedge clk_core);
    loop_en[1] = 1'b1;
    wait_ring_state(1'b1, 2 * interval);

    // time port B's test frames against the rounds while port A drains
    late_rounds = 0;
    late_most = 0;
    tests_b = model.test_seen[PORT_B];
    while (cycles_since(reference) < line_end + (QUEUE_DEPTH + 4) * 672) begin
      @(posedge clk_core);
      if (model.test_seen[PORT_B] != tests_b) begin
        tests_b = model.test_seen[PORT_B];
        phase = int'((model.test_launch[PORT_B] - reference) / 1ns / period_ns) % interval;
        if (phase > interval / 4) begin
          late_rounds++;
          note($sformatf("manager: port B's test frame %0d cycles after its round", phase));
        end
        if (phase > late_most)
          late_most = phase;
      end
    end

    // open the ring again
    loop_en[1] = 1'b0;
    wait_ring_state(1'b0, 6 * interval);
    model.ring_open();
    quiesce();
    repeat (2)
      sync_round(interval);

    wait_tc(tc_before[0] + 2, tc_before[1] + 2);
    seen[0] = model.test_seen[0] - seen_before[0];
    seen[1] = model.test_seen[1] - seen_before[1];
    note($sformatf("manager: %0d test frames on A and %0d on B, %0d of B's late by up to %0d cycles", seen[0],
                   seen[1], late_rounds, late_most));
    if (seen[0] != seen[1])
      fail("manager: a test round's frame is missing on port A");
    if (late_rounds != 0)
      fail("manager: port B's test frame waited behind port A's");
    static_entry(TARGET, 3'b001, 1'b0);
    check_counters("manager closing", 1);
    change_to_manager_behind_client_frame();
  endtask

  // time from t_ns to the next rising pclk edge
  function automatic real to_pclk(real t_ns);
    real phase;
    phase = PCLK_NS / 2.0 - t_ns;
    return phase - $floor(phase / PCLK_NS) * PCLK_NS;
  endfunction

  // A client forwards a second MRP_Test frame from B to port A, whose high queue has one
  // descriptor left, and CTRL.ROLE changes to manager while that frame is decided. The
  // write's access phase is swept in steps of one cycle from 363 ns after the frame's byte 7
  // at the pins, a change that the frame's decision sees, to one that it does not, about 39
  // cycles after byte 7. At the first write that the decision misses, the frame builder sees
  // A's free descriptor that the client frame then takes. Port B's first test frame must
  // leave at once in every trial. +change_first_ns and +change_trials move the sweep.
  task automatic change_to_manager_behind_client_frame();
    localparam logic [47:0] TARGET = 48'h025A000A0003;
    localparam int LONG_BYTES = 1100;
    localparam realtime BYTE7_NS = 1280.0;
    int first_ns;
    int trials;
    int forwarded[$];
    eth_frame long_h;
    eth_frame long_b;
    eth_frame client_first;
    eth_frame client_second;
    realtime start;
    realtime access;
    realtime write_at;
    int frames_a;
    int tests_b;
    int waited;
    first_ns = plus_int("change_first_ns", 363);
    trials = plus_int("change_trials", 6);
    watchdog_ns = now_ns() + trials * 40000.0 * period_ns;
    note("manager: change from client to manager while a client MRP frame for port A is admitted");
    reg_write(REG_CTRL, 32'h0000_0317);
    loop_en[0] = 1'b0;
    loop_en[1] = 1'b0;
    model.ring_state_stable = 1'b0;
    reg_write(REG_TEST_INTERVAL, 60000);
    static_entry(TARGET, 3'b001, 1'b1);
    quiesce();

    for (int trial = 0; trial < trials; trial++) begin
      frames_a = model.tx_frames[PORT_A];

      // hold A with H's long frame, and queue B's behind it
      long_h = send(PORT_H, TARGET, station(PORT_H, 0), LONG_BYTES);
      while (receiving[PORT_A] == 0)
        @(posedge clk_core);
      cycles(100);
      long_b = send(PORT_B, TARGET, station(PORT_B, 0), LONG_BYTES, 7);
      wait_sent(long_b);

      // fill A's high queue to QUEUE_DEPTH - 1 while it sends B's frame
      for (int i = 0; i < QUEUE_DEPTH - 2; i++)
        void'(send(i % 2 ? PORT_H : PORT_B, TARGET, station(i % 2 ? PORT_H : PORT_B, 0), 64, 7));
      client_first = make_mrp_test(PORT_B, PEER_MANAGER, 1, 1, 0, 20 + 2 * trial, 16'h8000);
      send_q[PORT_B].push_back(client_first);
      wait_sent(client_first);

      // start the second frame on the clk_rmii edge that puts the write where the trial wants it
      client_second = make_mrp_test(PORT_B, PEER_MANAGER, 1, 1, 0, 21 + 2 * trial, 16'h8000);
      client_second.near_role_change = 1'b1;
      @(posedge rmii_b_ref_clk);
      start = $realtime + 20ns;
      while (start < client_first.t_last + 60 * 20ns || to_pclk(start / 1ns + BYTE7_NS + first_ns + 10 * trial) >= 5.0)
        start += 20ns;
      access = start + (BYTE7_NS + first_ns + 10 * trial + to_pclk(start / 1ns + BYTE7_NS + first_ns + 10 * trial)) * 1ns;
      while ($realtime < start - 19ns)
        @(posedge rmii_b_ref_clk or posedge clk_core);
      send_q[PORT_B].push_back(client_second);

      // write ROLE 2 with its access phase there
      write_at = access - 2 * PCLK_NS * 1ns + 1ns;
      while ($realtime < write_at)
        @(posedge clk_core);
      tests_b = model.test_seen[PORT_B];
      u_apb.idle_cycles = 0;
      reg_write(REG_CTRL, 32'h0000_0327);
      access = u_apb.t_access;
      u_apb.idle_cycles = 2;
      waited = 0;
      while (model.test_seen[PORT_B] == tests_b && waited < 20000) begin
        @(posedge clk_core);
        waited++;
      end
      quiesce();
      reg_write(REG_CTRL, 32'h0000_0317);
      quiesce();

      forwarded.push_back(model.tx_frames[PORT_A] - frames_a - QUEUE_DEPTH - 2);
      note($sformatf("manager: trial %0d, ROLE write %0d ns after byte 7 of the client frame, which %s, B's test frame %0d cycles after the write",
                     trial, int'((access - client_second.t_byte7) / 1ns),
                     forwarded[trial] == 1 ? "went to A" : forwarded[trial] == 0 ? "did not go to A" : "left an odd count on A",
                     int'((model.test_launch[PORT_B] - access) / 1ns / period_ns)));
      if (model.test_seen[PORT_B] == tests_b)
        fail("manager: no test frame on port B after the change to manager");
      else if (model.test_launch[PORT_B] - access > 200 * period_ns * 1ns)
        fail("manager: port B's first test frame waited behind port A's");
      if (forwarded[trial] != 0 && forwarded[trial] != 1)
        fail("manager: port A sent an unexpected number of frames");
    end
    if (forwarded[0] != 0 || forwarded[trials - 1] != 1)
      fail("manager: the trials don't span the client frame's admission");
    static_entry(TARGET, 3'b001, 1'b0);
    check_counters("manager change", 1);
  endtask

  // bad frames, full queues and cell exhaustion
  task automatic test_errors();
    eth_frame f;
    logic [31:0] status;
    int dropped;
    int lowest;
    watchdog_ns = now_ns() + 900000.0 * period_ns;
    note("errors: teaching the stations");
    learn_stations(1);

    // Some changes to the transmit path never show at the pins, so no run
    // catches them. The transmit MAC takes the stomp flag again with every
    // word after word 0, and word 0 is never a frame's last, because nothing
    // is sent before word 1 decides it. A reader never waits on the writer
    // for a last word or a new cell, since at equal line rates it reads each
    // word at least 40 cycles after the word was written, so the cell entry
    // and bad flag that it holds are settled when it reads. An egress clock
    // gate held open only clocks registers that hold their value.
    note("errors: bad FCS, rx_er and tx_er after cut-through started");
    f = make_frame(PORT_A, station(PORT_B, 0), station(PORT_A, 0), 200);
    f.bad_fcs = 1'b1;
    send_q[PORT_A].push_back(f);
    f = make_frame(PORT_B, station(PORT_H, 0), station(PORT_B, 0), 300);
    f.er_from = 100;
    f.er_to = 103;
    send_q[PORT_B].push_back(f);
    f = make_frame(PORT_H, station(PORT_A, 0), station(PORT_H, 0), 300);
    f.er_from = 150;
    f.er_to = 151;
    send_q[PORT_H].push_back(f);
    f = make_frame(PORT_A, station(PORT_H, 0), station(PORT_A, 0), 250);
    f.er_from = 120;
    f.er_to = 121;
    send_q[PORT_A].push_back(f);
    quiesce();

    note("errors: runt, frame cut inside word 1, oversize");
    void'(send(PORT_A, station(PORT_B, 0), station(PORT_A, 0), 40));
    f = make_frame(PORT_B, station(PORT_A, 0), station(PORT_B, 0), 64);
    f.wire_len = 6;
    send_q[PORT_B].push_back(f);
    void'(send(PORT_H, station(PORT_B, 0), station(PORT_H, 0), 1600));
    void'(send(PORT_A, station(PORT_H, 0), station(PORT_A, 0), 1522, 1));
    quiesce();

    // The word index of a bridge stops at 511. A host frame of 2,200 bytes
    // would otherwise wrap it to word 36, past the runt limit and short of the
    // stored length, and count as good.
    note("errors: a host frame of 2,200 bytes, past the last word index");
    void'(send(PORT_H, station(PORT_A, 0), station(PORT_H, 0), 2200));
    quiesce();
    check_counters("errors bad frames");
    expect_free_cells("errors bad frames");

    note("errors: B and H fill A's low queue with 64-byte frames, one broadcast joins");
    dropped = model.dropped_frames;
    for (int i = 0; i < 70; i++) begin
      void'(send(PORT_B, station(PORT_A, 0), station(PORT_B, 0), 64));
      void'(send(PORT_H, station(PORT_A, 0), station(PORT_H, 0), 64, i % 2 ? 2 : -1));
      if (i == 45)
        void'(send(PORT_B, BROADCAST, station(PORT_B, 0), 64));
    end
    quiesce();
    note($sformatf("errors: %0d frames dropped whole", model.dropped_frames - dropped));
    if (model.dropped_frames - dropped < 10)
      fail("errors: the low queue of A never filled");
    reg_expect(REG_IRQ_STATUS, 32'h10, 32'h10);
    check_counters("errors low queue");
    expect_free_cells("errors low queue");

    note("errors: B and H fill A's high queue");
    dropped = model.dropped_frames;
    for (int i = 0; i < 60; i++) begin
      void'(send(PORT_B, station(PORT_A, 0), station(PORT_B, 0), 64, 6));
      void'(send(PORT_H, station(PORT_A, 0), station(PORT_H, 0), 64, 7));
    end
    quiesce();
    if (model.dropped_frames - dropped < 10)
      fail("errors: the high queue of A never filled");
    check_counters("errors high queue");
    expect_free_cells("errors high queue");

    note("errors: maximum-size broadcasts from every port exhaust the cells");
    dropped = model.dropped_frames;
    for (int i = 0; i < 7; i++)
      for (int p = 0; p < PORTS; p++)
        void'(send(p, BROADCAST, station(p, 0), 1518));
    lowest = 128;
    while (!lines_idle()) begin
      cycles(1500);
      read_status(status);
      if (status[23:16] < lowest)
        lowest = status[23:16];
    end
    quiesce();
    note($sformatf("errors: at least %0d cells stayed free, %0d frames dropped", lowest,
                   model.dropped_frames - dropped));
    if (lowest < MRP_RESERVE)
      fail($sformatf("errors: ordinary frames took the MRP reserve, %0d cells free", lowest));
    if (model.dropped_frames == dropped)
      fail("errors: no frame dropped with every port overloaded");
    check_counters("errors cells");
    expect_free_cells("errors cells");

    fill_every_cell();
  endtask

  // Ordinary frames stop at 48 cells for each port and short of the MRP
  // reserve, but MRP frames may take every free cell.
  // The run never has cells 16 to 127 in use with a frame waiting while only
  // cells 0 to 15 are free, since cells are taken lowest first and the held
  // frames keep the low ones. A search that missed that case stays unseen. A client forwards them
  // between A and B, where they keep the high queues busy and hold the
  // ordinary frames in the low queues. They arrive with the SFD alone and a
  // one-byte gap, faster than A and B can send them on, so every cell fills.
  task automatic fill_every_cell();
    logic [31:0] status;
    eth_frame f;
    int lowest;
    int guard;
    int reads;
    int empty;
    note("errors: a client fills every cell, the MRP reserve included");
    reg_write(REG_CTRL, 32'h0000_0317);
    for (int i = 0; i < 10; i++) begin
      void'(send(PORT_A, station(PORT_B, 0), station(PORT_A, 0), 1518));
      void'(send(PORT_B, station(PORT_A, 0), station(PORT_B, 0), 1518));
    end
    for (int i = 0; i < 16; i++)
      void'(send(PORT_H, station(i % 2 ? PORT_B : PORT_A, 0), station(PORT_H, 0), 1518));

    // switch A and B to MRP frames once the low queues have filled
    guard = 0;
    do begin
      read_status(status);
      guard++;
    end while (status[23:16] > 40 && guard < 10000);
    note($sformatf("errors: %0d cells free, A and B send MRP frames", status[23:16]));
    model.reserve_may_run_out = 1'b1;
    send_q[PORT_A].clear();
    send_q[PORT_B].clear();
    for (int i = 0; i < 100; i++)
      for (int p = 0; p < 2; p++) begin
        f = make_mrp_test(p, PEER_MANAGER, p, 1, 0, i, 16'h8000);
        f.preamble = 0;
        f.gap = 1;
        send_q[p].push_back(f);
      end

    // watch FREE_CELLS until the lines are quiet
    lowest = 128;
    reads = 0;
    empty = 0;
    while (!lines_idle()) begin
      read_status(status);
      reads++;
      empty += status[23:16] == 0;
      if (status[23:16] < lowest)
        lowest = status[23:16];
    end
    quiesce();
    model.reserve_may_run_out = 1'b0;
    note($sformatf("errors: at least %0d cells stayed free, none in %0d of %0d reads", lowest, empty, reads));
    if (lowest != 0)
      fail($sformatf("errors: FREE_CELLS never reached 0, lowest %0d", lowest));
    reg_write(REG_CTRL, 32'h0000_0307);
    check_counters("errors every cell");
    expect_free_cells("errors every cell");
  endtask

  // 2:1 overload of maximum-size frames with test frames running
  task automatic test_overload();
    eth_frame tests[$];
    eth_frame f;
    int interval;
    int rounds;
    int dropped;
    int seen_before[2];
    real worst;
    real started;
    interval = 16384;
    watchdog_ns = now_ns() + 600000.0 * period_ns;
    note("overload: client, test frames from a manager beyond the ring");
    reg_write(REG_CTRL, 32'h0000_0317);
    learn_stations(1);
    dropped = model.dropped_frames;
    for (int i = 0; i < 9; i++) begin
      void'(send(PORT_A, station(PORT_B, 0), station(PORT_A, 0), 1518));
      void'(send(PORT_H, station(PORT_B, 0), station(PORT_H, 0), 1518, i % 2 ? -1 : 1));
    end
    rounds = 0;
    while (send_q[PORT_A].size() > 0 || send_q[PORT_H].size() > 0) begin
      f = make_mrp_test(PORT_A, PEER_MANAGER, 0, 1, 0, rounds, 16'h8000);
      send_q[PORT_A].push_front(f);
      tests.push_back(f);
      f = make_mrp_test(PORT_B, PEER_MANAGER, 1, 1, 0, rounds, 16'h8000);
      send_q[PORT_B].push_front(f);
      tests.push_back(f);
      rounds++;
      cycles(interval);
    end
    quiesce();
    worst = 0;
    foreach (tests[i]) begin
      longint key;
      key = longint'(tests[i].id) * 4 + (tests[i].port == PORT_A ? PORT_B : PORT_A);
      if (!model.launch_of.exists(key))
        continue;
      if ((model.launch_of[key] - tests[i].t_last) / 1ns / period_ns > worst)
        worst = (model.launch_of[key] - tests[i].t_last) / 1ns / period_ns;
    end
    note($sformatf("overload: %0d test frames passed, longest wait %0d cycles, %0d frames dropped", tests.size(),
                   int'(worst), model.dropped_frames - dropped));
    if (worst > interval)
      fail("overload: a test frame took longer than the test interval");
    if (model.dropped_frames == dropped)
      fail("overload: nothing dropped at 2:1");
    check_counters("overload client");
    expect_free_cells("overload client");

    note("overload: manager with the ring open, flooding then three streams of 1,518 bytes");
    core_reset(1'b0, 1'b0, RESET_CYCLES);
    wait_ready();
    end_cut_window();
    learn_stations(1);
    start_manager(interval, 3, 1'b0);
    sync_round(interval);
    seen_before[0] = model.test_seen[0];
    seen_before[1] = model.test_seen[1];
    started = now_ns();
    for (int i = 0; i < 3; i++)
      for (int p = 0; p < PORTS; p++)
        void'(send(p, BROADCAST, station(p, 0), 1518));
    for (int i = 0; i < 5; i++)
      for (int p = 0; p < PORTS; p++)
        void'(send(p, station(next_port(p), 0), station(p, 0), 1518));
    quiesce(800, 600000);
    rounds = int'((now_ns() - started) / period_ns / interval);
    for (int p = 0; p < 2; p++) begin
      note($sformatf("overload: %0d test frames on %s in %0d intervals", model.test_seen[p] - seen_before[p],
                     port_name(p), rounds));
      if (model.test_seen[p] - seen_before[p] < rounds - 1)
        fail($sformatf("overload: MRP_Test frames missing on %s", port_name(p)));
    end
    check_counters("overload manager", 1);
  endtask

  // noise on every input before the first reset
  task automatic random_start();
    note("resets: random inputs before the first power-on reset");
    por_n = 1'b1;
    rst_n = 1'b1;
    presetn = 1'b1;
    line_noise = 1'b1;
    for (int p = 0; p < PORTS; p++)
      line_stop[p] = 1'b0;
    cycles(40);
    line_noise = 1'b0;
    cycles(4);
    random_started = 1'b1;
  endtask

  // traffic on all three ports for the reset runs
  task automatic reset_traffic(int frames);
    for (int i = 0; i < frames; i++)
      for (int p = 0; p < PORTS; p++)
        void'(send(p, station(next_port(p), 0), station(p, 0), 64 + 32 * ((i + p) % 4)));
  endtask

  // after a core reset: an access and a frame in the first cycle, and again after READY
  task automatic after_core_reset(string which);
    logic [31:0] data;
    eth_frame early;
    eth_frame late;
    realtime released;
    released = $realtime;
    early = make_frame(PORT_A, station(PORT_B, 0), station(PORT_A, 0), 64);
    send_q[PORT_A].push_back(early);
    early.gap = 0;
    u_apb.idle_cycles = 0;
    reg_read(REG_ID, data, 1);
    u_apb.idle_cycles = 2;
    reg_read(REG_STATUS, data, -1);
    if (!last_err && data[0])
      fail($sformatf("%s: STATUS.READY already high right after the reset", which));
    reg_write(REG_CTRL, 32'h0000_0300, 1);
    wait_ready();
    reg_read(REG_ID, data, 0);
    if (data != 32'h4D525001)
      fail($sformatf("%s: ID reads 0x%08x after READY", which, data));
    reg_expect(REG_CTRL, 32'h0000_0307);
    // Start the first host frame since the reset with the SFD byte alone. Its
    // first nibble is the one preamble symbol that the receiver needs.
    late = make_frame(PORT_H, station(PORT_A, 0), station(PORT_H, 0), 64);
    late.gap = 0;
    late.preamble = 0;
    send_q[PORT_H].push_back(late);
    while (cycles_since(released) < READY_CYCLES + 1)
      @(posedge clk_core);
    late = make_frame(PORT_B, station(PORT_A, 0), station(PORT_B, 0), 64);
    late.gap = 0;
    send_q[PORT_B].push_back(late);
    end_cut_window();
    quiesce();
    if (!early.ignored)
      fail($sformatf("%s: a frame started in the first cycle after the reset was taken", which));
    check_counters(which);
  endtask

  task automatic test_resets();
    logic [47:0] pinned;
    watchdog_ns = now_ns() + 400000.0 * period_ns;
    learn_stations(1);

    note("resets: rst_n alone in mid-traffic");
    reset_traffic(6);
    cycles(700 + $urandom_range(300));
    core_reset(1'b0, 1'b0, RESET_CYCLES);
    after_core_reset("after rst_n");
    learn_stations(1);

    preset_in_access();

    note("resets: por_n alone in mid-traffic");
    reset_traffic(6);
    cycles(900 + $urandom_range(300));
    core_reset(1'b1, 1'b0, RESET_CYCLES);
    after_core_reset("after por_n");
    learn_stations(1);

    note("resets: all three together");
    reset_traffic(4);
    cycles(800);
    core_reset(1'b1, 1'b1, RESET_CYCLES);
    after_core_reset("after all resets");
    learn_stations(1);

    // The init pass must clear every row, also those that the cut flush had
    // already passed, so the static entry in row 2 is gone afterwards.
    note("resets: rst_n in the middle of a flush, a static entry in row 2");
    pinned = same_row(9'd2, 7);
    static_entry(pinned, 3'b100, 1'b1);
    reg_write(REG_FLUSH, 1);
    cycles(200);
    core_reset(1'b0, 1'b0, RESET_CYCLES);
    after_core_reset("after rst_n in a flush");
    learn_stations(1);
    void'(send(PORT_A, pinned, station(PORT_A, 0), 64));
    void'(send(PORT_B, pinned, station(PORT_B, 0), 64));
    quiesce();

    // Eight clk_core offsets cover both phases of clk_rmii and all four of
    // clk_mii, at several word positions.
    note("resets: rst_n in each cycle of a word transfer, then por_n in each phase of clk_mii");
    for (int phase = 0; phase < 12; phase++) begin
      eth_frame f;
      f = send(PORT_A, station(PORT_B, 0), station(PORT_A, 0), 128);
      void'(send(PORT_H, station(PORT_A, 0), station(PORT_H, 0), 128));
      void'(send(PORT_B, station(PORT_H, 0), station(PORT_B, 0), 128));
      while (f.t_byte7 == 0)
        @(posedge clk_core);
      repeat (8 * 4 * (phase % 4 + 1) - 8)
        @(posedge rmii_a_ref_clk);
      core_reset(phase >= 8, 1'b0, RESET_CYCLES, phase % 8);
      wait_ready();
      end_cut_window();
      learn_stations(1);
      reset_traffic(1);
      quiesce();
    end
    check_counters("after the word-transfer resets");

    scan_mode_resets();
    learn_stations(1);
    reset_traffic(1);
    quiesce();
    check_counters("after scan mode");
  endtask

  // presetn in each pclk cycle of a write's handshake, in mid-traffic, and an
  // access in the first pclk cycle after it
  task automatic preset_in_access();
    logic [31:0] data;
    logic [31:0] written;
    logic [31:0] previous;
    bit err;
    bit lost;
    int waits;
    note("resets: presetn alone in each cycle of a register write, in mid-traffic");
    previous = model.mac[31:0];
    reset_traffic(3);
    cycles(500);
    for (int edges = 0; edges < 8; edges++) begin
      written = 32'h1234_5670 + edges;
      u_apb.idle_cycles = 0;
      fork
        u_apb.access(1'b1, REG_MAC_LO, written, data, err, waits, lost);
        begin
          @(posedge apb_psel);
          repeat (edges)
            @(posedge pclk);
          pulse_presetn();
        end
      join
      u_apb.access(1'b0, REG_ID, 0, data, err, waits, lost);
      if (lost || err || data != 32'h4D525001)
        fail($sformatf("resets: first access after presetn read 0x%08x, pslverr %0d", data, err));
      u_apb.idle_cycles = 2;
      u_apb.access(1'b0, REG_MAC_LO, 0, data, err, waits, lost);
      if (data != written && data != previous)
        fail($sformatf("resets: MAC_LO reads 0x%08x after a write cut by presetn", data));
      note($sformatf("resets: presetn %0d pclk cycles into a write: access %s, write %s", edges,
                     lost ? "cut short" : "finished first", data == written ? "done" : "lost"));
      previous = data;
    end
    model.mac[31:0] = previous;
    quiesce();
    check_counters("after presetn");
  endtask

  // In scan mode every domain runs on clk_core and the resets come from rst_n
  // and presetn alone. The forwarded clocks are then clk_core itself, and por_n
  // must leave every output as it is. scan_en stays low, because in the
  // netlist it shifts the stitched chains at every clk_core edge below.
  task automatic scan_mode_resets();
    logic [2:0] enables;
    logic [7:0] data;
    int guard;
    realtime when;
    note("resets: scan mode entered in mid-frame with irq high, then por_n, presetn and rst_n");
    reg_write(REG_IRQ_STATUS, 32'h1F);
    reg_write(REG_IRQ_ENABLE, 32'h04);
    reg_write(REG_FLUSH, 1);
    wait_irq(irq_rises, 3000, when);
    void'(send(PORT_A, station(PORT_B, 0), station(PORT_A, 0), 1518));
    void'(send(PORT_B, station(PORT_H, 0), station(PORT_B, 0), 1518));
    void'(send(PORT_H, station(PORT_A, 0), station(PORT_H, 0), 1518));
    guard = 0;
    while (!(rmii_a_tx_en && rmii_b_tx_en && mii_rx_dv) && guard < 20000) begin
      @(posedge clk_core);
      guard++;
    end
    if (!(rmii_a_tx_en && rmii_b_tx_en && mii_rx_dv))
      fail("scan: the three ports never sent at once");

    // enter scan mode in a low phase of clk_core
    @(negedge clk_core);
    #(1ns);
    stop_lines();
    outputs_valid = 1'b0;
    clock_check = 1'b0;
    model.forget();
    scan_mode = 1'b1;
    enables = {mii_rx_dv, rmii_b_tx_en, rmii_a_tx_en};
    data = {mii_rxd, rmii_b_txd, rmii_a_txd};

    // por_n alone, with no clock edge
    #(1ns);
    por_n = 1'b0;
    #(1ns);
    if ({mii_rx_dv, rmii_b_tx_en, rmii_a_tx_en} != enables || {mii_rxd, rmii_b_txd, rmii_a_txd} != data)
      fail($sformatf("scan: por_n changed the outputs, enables %03b to %03b", enables,
                     {mii_rx_dv, rmii_b_tx_en, rmii_a_tx_en}));
    else
      note("scan: por_n left the outputs as they were");

    // forwarded clocks on both phases of clk_core
    for (int i = 0; i < 16; i++) begin
      if (i % 2 == 0)
        @(posedge clk_core);
      else
        @(negedge clk_core);
      #(1ns);
      if ({rmii_a_ref_clk, rmii_b_ref_clk, mii_tx_clk, mii_rx_clk} != {4{clk_core}})
        fail($sformatf("scan: forwarded clocks %04b with clk_core %0d", {rmii_a_ref_clk, rmii_b_ref_clk,
                       mii_tx_clk, mii_rx_clk}, clk_core));
    end

    // presetn reaches the APB side straight from its pin
    if (!irq)
      fail("scan: irq fell on entering scan mode");
    presetn = 1'b0;
    #(1ns);
    if (irq)
      fail("scan: irq still high with presetn asserted");
    repeat (2)
      @(posedge clk_core);
    #(1ns);
    presetn = 1'b1;
    repeat (3)
      @(posedge clk_core);
    #(1ns);
    if (!irq)
      fail("scan: irq not back 3 cycles after presetn");

    // rst_n acts at once
    rst_n = 1'b0;
    model.reset_core();
    #(1ns);
    if (rmii_a_tx_en || rmii_b_tx_en || mii_rx_dv)
      fail("scan: transmit enables still high with rst_n asserted");

    // leave scan mode with both resets held
    @(negedge clk_core);
    #(1ns);
    scan_mode = 1'b0;
    cycles(RESET_CYCLES);
    if (rmii_a_ref_clk || rmii_b_ref_clk || mii_tx_clk || mii_rx_clk)
      fail("scan: forwarded clocks not stopped low under por_n after scan mode");
    release_resets(1'b1);
    after_core_reset("after scan mode");
  endtask

  // Wait for a pclk edge at the given clk_core phase
  task automatic align_to_core(realtime phase);
    int guard;
    guard = 0;
    do begin
      @(posedge pclk);
      guard++;
    end while (($realtime - core_rise - phase > 1ps || phase - ($realtime - core_rise) > 1ps) && guard < 1000);
    if (guard >= 1000)
      fail("apb: pclk never met the same clk_core phase again");
  endtask

  // A read cut by rst_n shortly before the pclk edge that loads its response
  // An undisturbed read from the same clk_core phase gives the time of that
  // edge, so the cut read is timed at the ports alone.
  task automatic read_cut_by_reset(logic [11:0] address, real offset_ns);
    logic [31:0] expected;
    logic [31:0] data;
    realtime phase;
    realtime start;
    realtime due;
    bit err;
    bit lost;
    int waits;

    // Time an undisturbed read
    u_apb.idle_cycles = 0;
    @(posedge pclk);
    phase = $realtime - core_rise;
    start = $realtime;
    fork
      u_apb.access(1'b0, address, 0, expected, err, waits, lost);
      begin
        @(posedge apb_pready);
        due = $realtime - start;
      end
    join
    if (err || lost)
      fail($sformatf("apb: read of 0x%03x before the cut ended with pslverr %0d, lost %0d", address, err, lost));

    // Repeat it with rst_n asserted offset_ns before the due edge
    stop_lines();
    outputs_valid = 1'b0;
    model.ready = 1'b0;
    align_to_core(phase);
    fork
      u_apb.access(1'b0, address, 0, data, err, waits, lost);
      begin
        #(due - offset_ns * 1ns);
        rst_n = 1'b0;
        model.forget();
        model.reset_core();
      end
    join
    u_apb.idle_cycles = 2;
    if (lost)
      fail($sformatf("apb: read of 0x%03x cut by rst_n was lost", address));
    else if (!err && data != expected)
      fail($sformatf("apb: read of 0x%03x with rst_n %0.1f ns before its edge: 0x%08x with OKAY, expected 0x%08x or pslverr",
                     address, offset_ns, data, expected));
    else
      note($sformatf("apb: read of 0x%03x with rst_n %0.1f ns before its edge, %0.1f ns after the start: %s",
                     address, offset_ns, due / 1ns, err ? "pslverr" : "whole value"));

    cycles(RESET_CYCLES);
    release_resets(1'b0);
    wait_ready();
    end_cut_window();
  endtask

  // register map, wait states, irq and pslverr
  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] high;
    logic [11:0] rw[$];
    logic [31:0] rw_mask[$];
    logic [11:0] zero[$];
    watchdog_ns = now_ns() + 200000.0 * period_ns;
    note("apb: reset values");
    reg_expect(REG_ID, 32'h4D525001);
    reg_expect(12'h001, 32'h4D525001);
    reg_expect(12'h003, 32'h4D525001);
    reg_expect(REG_CTRL, 32'h0000_0307);
    reg_expect(REG_STATUS, 32'h0080_0001);
    reg_expect(REG_IRQ_STATUS, 0);
    reg_expect(REG_IRQ_ENABLE, 0);
    reg_expect(REG_AGE_PERIOD, 32'hFF78_4B80);
    reg_expect(REG_TEST_INTERVAL, 32'h001E_8480);
    reg_expect(REG_MRP_CFG, 32'h8000_0003);
    zero = '{REG_MAC_LO, REG_MAC_HI, REG_STATIC_LO, REG_STATIC_HI, 12'h02C, 12'h03C, 12'h040, 12'h0FC,
             12'h118, 12'h11C, 12'h158, 12'h15C, 12'h17C, 12'h180, 12'h800, 12'hFFC};
    foreach (zero[i])
      reg_expect(zero[i], 0);
    for (int offset = 'h100; offset < 'h17C; offset += 4)
      reg_expect(12'(offset), 0);

    note("apb: writable bits");
    rw = '{REG_CTRL, REG_IRQ_ENABLE, REG_AGE_PERIOD, REG_TEST_INTERVAL, REG_MRP_CFG, REG_MAC_LO, REG_MAC_HI,
           REG_STATIC_LO, REG_STATIC_HI};
    rw_mask = '{32'h0000_0337, 32'h0000_001F, 32'hFFFF_FFFF, 32'h00FF_FFFF, 32'hFFFF_000F, 32'hFFFF_FFFF,
                32'h0000_FFFF, 32'hFFFF_FFFF, 32'h0107_FFFF};
    for (int round = 0; round < 3; round++)
      foreach (rw[i]) begin
        value = round == 0 ? 32'hFFFF_FFFF : round == 1 ? 32'h0 : $urandom;
        if (rw[i] == REG_CTRL)
          value = (value & ~32'h30) | 32'h0000_0007;
        reg_write(rw[i], value);
        reg_expect(rw[i], value & rw_mask[i]);
      end
    zero = '{REG_ID, REG_STATUS, 12'h100, 12'h160, 12'h178, 12'h02C};
    foreach (zero[i])
      reg_write(zero[i], 32'hFFFF_FFFF);
    reg_expect(REG_ID, 32'h4D525001);
    reg_expect(REG_STATUS, 32'h0080_0001, 32'h00FF_007F);
    reg_expect(12'h100, 0);
    reg_expect(12'h02C, 0);
    reg_write(REG_CTRL, 32'h0000_0107);
    reg_write(REG_AGE_PERIOD, 32'hFF78_4B80);
    reg_write(REG_IRQ_ENABLE, 0);

    note("apb: interrupt status, enable and the irq line");
    reg_write(REG_IRQ_STATUS, 32'h1F);
    reg_write(REG_FLUSH, 1);
    cycles(1200);
    reg_expect(REG_IRQ_STATUS, 32'h04);
    if (irq)
      fail("apb: irq high with IRQ_ENABLE clear");
    reg_write(REG_IRQ_ENABLE, 32'h04);
    cycles(20);
    if (!irq)
      fail("apb: irq low with FLUSH_DONE pending and enabled");
    reg_write(REG_IRQ_STATUS, 32'h1B);
    cycles(20);
    if (!irq)
      fail("apb: writing 0 to FLUSH_DONE cleared it");
    reg_write(REG_IRQ_STATUS, 32'h04);
    cycles(20);
    if (irq)
      fail("apb: irq still high after FLUSH_DONE was cleared");
    reg_expect(REG_IRQ_STATUS, 0);

    note("apb: accesses during a core reset and the init pass");
    reg_write(REG_IRQ_STATUS, 32'h1F);
    reg_write(REG_FLUSH, 1);
    cycles(1200);
    stop_lines();
    rst_n = 1'b0;
    model.forget();
    model.reset_core();
    cycles(4);
    reg_read(REG_ID, data, 1);
    reg_read(REG_STATUS, data, 1);
    reg_write(REG_MAC_LO, 32'hDEAD_BEEF, 1);
    if (irq)
      fail("apb: irq high during a core reset");
    #(1ns);
    rst_n = 1'b1;
    release_ns = now_ns();
    outputs_valid = 1'b1;
    start_lines();
    after_core_reset("apb after rst_n");
    reg_expect(REG_MAC_LO, 0);
    reg_expect(REG_IRQ_STATUS, 0);
    reg_expect(REG_IRQ_ENABLE, 0);

    note("apb: reads cut by rst_n from 0.1 to 4 ns before their response");
    read_cut_by_reset(REG_ID, 0.1);
    read_cut_by_reset(REG_CTRL, 0.3);
    read_cut_by_reset(REG_AGE_PERIOD, 1.0);
    read_cut_by_reset(REG_TEST_INTERVAL, 2.5);
    read_cut_by_reset(REG_MRP_CFG, 4.0);

    note("apb: counters after traffic");
    learn_stations(1);
    reset_traffic(3);
    quiesce();
    check_counters("apb");
  endtask

  // random traffic against the model
  task automatic test_random();
    int frames;
    watchdog_ns = now_ns() + 2000000.0 * period_ns;
    frames = plus_int("frames", 240);
    note("random: teaching three stations per port");
    learn_stations(3);
    for (int i = 0; i < frames; i++) begin
      eth_frame f;
      int p;
      int target;
      int kind;
      int length;
      logic [47:0] da;
      p = $urandom_range(PORTS - 1);
      target = (p + 1 + $urandom_range(1)) % PORTS;
      kind = $urandom_range(99);
      da = kind < 65 ? station(target, $urandom_range(2)) : kind < 75 ? BROADCAST :
           kind < 80 ? 48'h01005E000000 | 48'($urandom_range(3)) : kind < 90 ? 48'h025A0000F000 | 48'($urandom_range(255)) :
           station(p, $urandom_range(2));
      length = $urandom_range(99) < 10 ? 1518 : $urandom_range(64, 400);
      f = make_frame(p, da, station(p, $urandom_range(2)), length,
                     $urandom_range(3) == 0 ? int'($urandom_range(7)) : -1);
      kind = $urandom_range(99);
      if (kind < 3)
        f.bad_fcs = 1'b1;
      else if (kind < 5) begin
        f.er_from = $urandom_range(20, length - 10);
        f.er_to = f.er_from + 1;
      end
      f.gap = 12 + $urandom_range(80);
      send_q[p].push_back(f);
      if (i % 60 == 59) begin
        quiesce();
        note($sformatf("random: %0d frames sent", i + 1));
        check_counters("random");
        if ($urandom_range(1)) begin
          reg_write(REG_FLUSH, 1);
          cycles(1200);
          learn_stations(3);
        end
      end
    end
    quiesce();
    check_counters("random end");
    expect_free_cells("random end");
  endtask

endmodule
