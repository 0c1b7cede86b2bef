// Configuration and status registers
module register_file (
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst_n,
  output logic        en,

  input  logic        reg_access,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_resp,
  output logic [31:0] reg_rdata,
  output logic        reg_err,
  output logic        irq_core,

  output logic        st_read,
  output logic [5:0]  st_addr,
  input  logic [31:0] st_rdata,

  output logic [2:0]  cfg_port_en,
  output logic [1:0]  cfg_role,
  output logic        cfg_learn_en,
  output logic        cfg_age_en,
  output logic [31:0] cfg_age_period,
  output logic [23:0] cfg_test_interval,
  output logic [3:0]  cfg_test_max,
  output logic [15:0] cfg_prio,
  output logic [47:0] cfg_mac,

  output logic        flush_req,
  output logic        static_req,
  output logic [47:0] static_address,
  output logic [2:0]  static_mask,
  output logic        static_valid,
  input  logic        static_busy,
  input  logic        static_fail,

  input  logic        ready,
  input  logic        ring_closed,
  input  logic [1:0]  ring_blocked,
  input  logic        flush_busy,
  input  logic [7:0]  free_cells,
  input  logic        ev_ring_open,
  input  logic        ev_ring_closed,
  input  logic        ev_flush_done,
  input  logic        ev_tc_rx,
  input  logic        ev_drop
);

  // Word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] ADDR_FLUSH = 10'h005;
  localparam logic [9:0] ADDR_AGE_PERIOD = 10'h006;
  localparam logic [9:0] ADDR_TEST_INTERVAL = 10'h007;
  localparam logic [9:0] ADDR_MRP_CFG = 10'h008;
  localparam logic [9:0] ADDR_MAC_LO = 10'h009;
  localparam logic [9:0] ADDR_MAC_HI = 10'h00A;
  localparam logic [9:0] ADDR_STATIC_LO = 10'h00C;
  localparam logic [9:0] ADDR_STATIC_HI = 10'h00D;
  localparam logic [9:0] ADDR_STATIC_CMD = 10'h00E;
  localparam logic [4:0] COUNTER_PAGE = 5'b00010;

  localparam logic [31:0] ID_VALUE = 32'h4D52_5001;
  localparam logic [31:0] MIN_PERIOD = 32'd2048;

  logic [2:0]  port_en;
  logic [1:0]  role;
  logic        learn_en;
  logic        age_en;
  logic [4:0]  irq_enable;
  logic [4:0]  irq_status;
  logic [31:0] age_period;
  logic [23:0] test_interval;
  logic [3:0]  test_max;
  logic [15:0] prio;
  logic [31:0] mac_lo;
  logic [15:0] mac_hi;
  logic [31:0] static_lo;
  logic [15:0] static_hi;

  logic        stage1;
  logic        stage2;
  logic        counter_read;
  logic        error;
  logic        write;
  logic        counter_hit;
  logic [31:0] local_rdata;
  logic [4:0]  irq_events;
  logic [4:0]  irq_clear;

  // Keep the register clock running from the access to the response
  assign en = reg_access | stage1 | stage2 | reg_resp;

  // Refuse everything but a STATUS read until the database is ready
  assign error = !ready & !(!reg_write & reg_addr == ADDR_STATUS);
  assign write = reg_access & reg_write & ready;

  // Decode the listed counters, six per port and seven ring counters
  always_comb begin
    counter_hit = 1'b0;
    if (reg_addr[9:5] == COUNTER_PAGE) begin
      if (reg_addr[4:3] == 2'b11) begin
        counter_hit = reg_addr[2:0] <= 3'd6;
      end else begin
        counter_hit = reg_addr[2:0] <= 3'd5;
      end
    end
  end

  // Local read data
  always_comb begin
    local_rdata = '0;
    case (reg_addr)
      ADDR_ID: local_rdata = ID_VALUE;
      ADDR_CTRL: local_rdata = {22'b0, age_en, learn_en, 2'b0, role, 1'b0, port_en};
      ADDR_STATUS: local_rdata = {8'b0, free_cells, 9'b0, static_fail, static_busy, flush_busy, ring_blocked, ring_closed, ready};
      ADDR_IRQ_STATUS: local_rdata = {27'b0, irq_status};
      ADDR_IRQ_ENABLE: local_rdata = {27'b0, irq_enable};
      ADDR_AGE_PERIOD: local_rdata = age_period;
      ADDR_TEST_INTERVAL: local_rdata = {8'b0, test_interval};
      ADDR_MRP_CFG: local_rdata = {prio, 12'b0, test_max};
      ADDR_MAC_LO: local_rdata = mac_lo;
      ADDR_MAC_HI: local_rdata = {16'b0, mac_hi};
      ADDR_STATIC_LO: local_rdata = static_lo;
      ADDR_STATIC_HI: local_rdata = {7'b0, static_valid, 5'b0, static_mask, static_hi};
      default: local_rdata = '0;
    endcase
  end

  // Configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_en <= 3'b111;
      role <= 2'd0;
      learn_en <= 1'b1;
      age_en <= 1'b1;
      irq_enable <= '0;
      age_period <= 32'hFF78_4B80;
      test_interval <= 24'h1E_8480;
      test_max <= 4'd3;
      prio <= 16'h8000;
      mac_lo <= '0;
      mac_hi <= '0;
      static_lo <= '0;
      static_hi <= '0;
      static_mask <= '0;
      static_valid <= 1'b0;
    end else if (write) begin
      case (reg_addr)
        ADDR_CTRL: begin
          port_en <= reg_wdata[2:0];
          role <= reg_wdata[5:4];
          learn_en <= reg_wdata[8];
          age_en <= reg_wdata[9];
        end
        ADDR_IRQ_ENABLE: irq_enable <= reg_wdata[4:0];
        ADDR_AGE_PERIOD: age_period <= reg_wdata;
        ADDR_TEST_INTERVAL: test_interval <= reg_wdata[23:0];
        ADDR_MRP_CFG: begin
          test_max <= reg_wdata[3:0];
          prio <= reg_wdata[31:16];
        end
        ADDR_MAC_LO: mac_lo <= reg_wdata;
        ADDR_MAC_HI: mac_hi <= reg_wdata[15:0];
        ADDR_STATIC_LO: static_lo <= reg_wdata;
        ADDR_STATIC_HI: begin
          static_hi <= reg_wdata[15:0];
          static_mask <= reg_wdata[18:16];
          static_valid <= reg_wdata[24];
        end
        default: begin
        end
      endcase
    end
  end

  // Command pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_req <= 1'b0;
      static_req <= 1'b0;
    end else begin
      flush_req <= write & (reg_addr == ADDR_FLUSH) & reg_wdata[0];
      static_req <= write & (reg_addr == ADDR_STATIC_CMD) & reg_wdata[0];
    end
  end

  // Response pipeline, with the counter read in the middle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      reg_resp <= 1'b0;
      st_read <= 1'b0;
      st_addr <= '0;
      counter_read <= 1'b0;
    end else begin
      stage1 <= reg_access;
      stage2 <= stage1;
      reg_resp <= stage2;
      st_read <= reg_access & counter_hit & !error;
      counter_read <= st_read;
      if (reg_access) begin
        st_addr <= {1'b0, reg_addr[4:0]};
      end
    end
  end

  // Response data, held until the next access
  // reg_rdata and reg_err have no reset, because the APB bridge can load them
  // on pclk after the core reset is asserted, until it refuses the access.
  always_ff @(posedge clk) begin
    if (reg_access) begin
      reg_rdata <= local_rdata;
      reg_err <= error;
    end else if (counter_read) begin
      reg_rdata <= st_rdata;
    end
  end

  // Interrupt status, an event wins over a clear in the same cycle
  assign irq_events = {ev_drop, ev_tc_rx, ev_flush_done, ev_ring_closed, ev_ring_open};
  assign irq_clear = (write && reg_addr == ADDR_IRQ_STATUS) ? reg_wdata[4:0] : 5'b0;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_core <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq_core <= |(irq_status & irq_enable);
    end
  end

  // Configuration outputs, short periods act as the minimum
  assign cfg_port_en = port_en;
  assign cfg_role = role;
  assign cfg_learn_en = learn_en;
  assign cfg_age_en = age_en;
  assign cfg_age_period = (age_period < MIN_PERIOD) ? MIN_PERIOD : age_period;
  assign cfg_test_interval = (test_interval < MIN_PERIOD[23:0]) ? MIN_PERIOD[23:0] : test_interval;
  assign cfg_test_max = test_max;
  assign cfg_prio = prio;
  assign cfg_mac = {mac_hi, mac_lo};
  assign static_address = {static_hi, static_lo};

endmodule
