// Register reads cut by the core reset
`timescale 1ns / 1ps

module read_reset_tb;

  localparam real CORE_NS = 10.0;
  localparam real PCLK_NS = 25.0;
  localparam int RESET_CYCLES = 16;
  localparam int PRESET_PCLKS = 4;
  localparam int MAX_WAITS = 400;
  localparam int READY_POLLS = 200;
  localparam int REPORT_LIMIT = 20;

  // The layout can bring the core reset to core_ready this much later than
  // to the response registers of the register file.
  localparam real SKEW_NS = 0.4;

  logic        clk_core;
  logic        rst_n;
  logic        por_n;
  logic        rmii_a_ref_clk;
  logic [1:0]  rmii_a_txd;
  logic        rmii_a_tx_en;
  logic        rmii_b_ref_clk;
  logic [1:0]  rmii_b_txd;
  logic        rmii_b_tx_en;
  logic        mii_tx_clk;
  logic        mii_rx_clk;
  logic [3:0]  mii_rxd;
  logic        mii_rx_dv;
  logic        mii_rx_er;
  logic        pclk;
  logic        presetn;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic [7:0]  scan_out;

  // Hold every line input at its idle value
  gabbro_mrp dut (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .por_n          (por_n),
    .rmii_a_ref_clk (rmii_a_ref_clk),
    .rmii_a_rxd     (2'b00),
    .rmii_a_crs_dv  (1'b0),
    .rmii_a_rx_er   (1'b0),
    .rmii_a_txd     (rmii_a_txd),
    .rmii_a_tx_en   (rmii_a_tx_en),
    .rmii_b_ref_clk (rmii_b_ref_clk),
    .rmii_b_rxd     (2'b00),
    .rmii_b_crs_dv  (1'b0),
    .rmii_b_rx_er   (1'b0),
    .rmii_b_txd     (rmii_b_txd),
    .rmii_b_tx_en   (rmii_b_tx_en),
    .mii_tx_clk     (mii_tx_clk),
    .mii_rx_clk     (mii_rx_clk),
    .mii_txd        (4'b0000),
    .mii_tx_en      (1'b0),
    .mii_tx_er      (1'b0),
    .mii_rxd        (mii_rxd),
    .mii_rx_dv      (mii_rx_dv),
    .mii_rx_er      (mii_rx_er),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (32'h0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  initial begin
    clk_core = 1'b0;
    forever #(CORE_NS / 2) clk_core = ~clk_core;
  end

  initial begin
    pclk = 1'b0;
    #3.3;
    forever #(PCLK_NS / 2) pclk = ~pclk;
  end

  // Judge core_ready, which must change only on pclk edges
  // Otherwise the core reset reaches the load enables of apb_prdata and
  // apb_pslverr at times that nothing orders against pclk.
  realtime pclk_rise;
  int between_edges;

  always @(posedge pclk)
    pclk_rise = $realtime;

  always @(dut.u_apb.core_ready)
    if ($realtime != pclk_rise && dut.u_apb.apb_rst_n === 1'b1) begin
      between_edges++;
      if (between_edges <= REPORT_LIMIT)
        $display("FAIL core_ready changed to %b at %0.1f ns, %0.1f ns after a pclk edge", dut.u_apb.core_ready,
                 $realtime, $realtime - pclk_rise);
    end

  // Start a read, driven 1 ns after the pclk edges
  task automatic start_read(input logic [11:0] address);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
  endtask

  // Take the response in the low phase of pclk, then end the transfer
  task automatic finish_read(output logic [31:0] data, output logic error, output bit ended);
    int waits;
    waits = 0;
    do begin
      @(negedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < MAX_WAITS);
    ended = apb_pready === 1'b1;
    data = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    bit ended;
    start_read(address);
    finish_read(data, error, ended);
    if (!ended)
      $display("FAIL read of 0x%03x never ended", address);
  endtask

  // Poll STATUS.READY after a reset
  task automatic wait_ready();
    logic [31:0] status;
    logic error;
    int polls;
    polls = 0;
    do begin
      apb_read(12'h008, status, error);
      polls++;
    end while ((error !== 1'b0 || status[0] !== 1'b1) && polls < READY_POLLS);
    if (status[0] !== 1'b1)
      $display("FAIL STATUS.READY still low after %0d reads", polls);
  endtask

  task automatic release_rst_n();
    repeat (RESET_CYCLES) @(posedge clk_core);
    #1;
    rst_n = 1'b1;
    wait_ready();
  endtask

  // Cut a read with rst_n just before the pclk edge that loads its response
  // The output stage of u_sync_core_ready is held at its value for SKEW_NS
  // after rst_n falls, which is how a late arrival of the core reset there
  // looks.
  logic held;
  int cuts;
  int refused;
  int whole;
  int wrong;

  task automatic cut_read(input logic [11:0] address, input real offset_ns);
    logic [31:0] expected;
    logic [31:0] data;
    logic expected_error;
    logic error;
    bit ended;
    int waits;
    realtime load_edge;

    // Take the whole value from an undisturbed read
    apb_read(address, expected, expected_error);
    if (expected_error !== 1'b0)
      $display("FAIL read of 0x%03x ended with pslverr before the reset", address);

    // Wait for the acknowledge, so that the next edge loads the response
    start_read(address);
    waits = 0;
    do begin
      @(posedge pclk);
      #1;
      waits++;
    end while (dut.u_apb.finish !== 1'b1 && waits < MAX_WAITS);
    if (dut.u_apb.finish !== 1'b1) begin
      $display("FAIL read of 0x%03x never acknowledged", address);
      wrong++;
      finish_read(data, error, ended);
      return;
    end
    load_edge = $realtime - 1 + PCLK_NS;

    // Assert rst_n, with core_ready late
    #(PCLK_NS - 1 - offset_ns);
    held = dut.u_apb.u_sync_core_ready.stage2;
    force dut.u_apb.u_sync_core_ready.stage2 = held;
    rst_n = 1'b0;
    #(SKEW_NS);
    release dut.u_apb.u_sync_core_ready.stage2;

    // Apply a reset that the hold kept out
    // A released variable keeps its forced value until it is next assigned.
    if (dut.u_apb.u_sync_core_ready.rst_n !== 1'b1)
      dut.u_apb.u_sync_core_ready.stage2 = 1'b0;

    // Judge the response
    finish_read(data, error, ended);
    cuts++;
    if (!ended) begin
      $display("FAIL read of 0x%03x with rst_n %0.1f ns before the load never ended", address, offset_ns);
      wrong++;
    end else if (error === 1'b1) begin
      refused++;
      $display("Read of 0x%03x with rst_n %0.1f ns before the load edge at %0.1f ns: pslverr", address, offset_ns,
               load_edge);
    end else if (error === 1'b0 && data === expected) begin
      whole++;
      $display("Read of 0x%03x with rst_n %0.1f ns before the load edge at %0.1f ns: 0x%08x, OKAY", address,
               offset_ns, load_edge, data);
    end else begin
      wrong++;
      $display("FAIL read of 0x%03x with rst_n %0.1f ns before the load edge at %0.1f ns: 0x%08x with pslverr %b, expected 0x%08x or pslverr",
               address, offset_ns, load_edge, data, error, expected);
    end

    release_rst_n();
  endtask

  localparam int REGISTERS = 5;
  localparam int OFFSETS = 3;
  logic [11:0] addresses[REGISTERS];
  real offsets[OFFSETS];

  initial begin
    rst_n = 1'b1;
    por_n = 1'b1;
    presetn = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    between_edges = 0;
    cuts = 0;
    refused = 0;
    whole = 0;
    wrong = 0;

    // Reset everything and wait for the init pass
    repeat (4) @(posedge clk_core);
    #1;
    $display("Asserting por_n, rst_n and presetn");
    por_n = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (PRESET_PCLKS) @(posedge pclk);
    #1;
    presetn = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #1;
    por_n = 1'b1;
    release_rst_n();
    $display("Database ready at %0.1f ns", $realtime);

    // Cut reads of ID, CTRL, AGE_PERIOD, TEST_INTERVAL and MRP_CFG
    addresses = '{12'h000, 12'h004, 12'h018, 12'h01C, 12'h020};
    offsets = '{0.1, 0.2, 0.3};
    foreach (addresses[i])
      foreach (offsets[j])
        cut_read(addresses[i], offsets[j]);

    $display("%0d reads cut by rst_n: %0d pslverr, %0d whole values, %0d wrong", cuts, refused, whole, wrong);
    $display("core_ready changed %0d times between pclk edges", between_edges);
    if (wrong == 0 && between_edges == 0 && cuts == REGISTERS * OFFSETS)
      $display("READ RESET PASS");
    else
      $display("READ RESET FAIL");
    $finish;
  end

endmodule
