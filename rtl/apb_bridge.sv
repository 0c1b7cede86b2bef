// APB slave and register handshake
module apb_bridge (
  input  logic        pclk,
  input  logic        gclk,
  input  logic        apb_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic        en_apb,

  input  logic        apb_psel,
  // apb_penable is not needed, because the registered apb_pready can rise no
  // earlier than the first cycle of the access phase
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  // The byte offset in apb_paddr[1:0] is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        irq_core,
  output logic        reg_access,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_resp,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err
);

  logic request;
  logic request_core;
  logic acknowledge;
  logic acknowledge_apb;
  logic core_ready;
  logic core_busy;
  logic irq_apb;
  logic access_waiting;
  logic finish;
  logic refuse;

  // pclk side

  // Open the capture clock for the whole APB transfer
  assign en_apb = apb_psel;

  // Capture address and write data until the request is raised
  // These registers are cleared by the core reset and not by presetn, so that
  // presetn can never change an address or data word that the core side is
  // still reading. The pclk side raises no request while the core is in reset.
  always_ff @(posedge gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_write <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end else if (!request) begin
      reg_write <= apb_pwrite;
      reg_addr <= apb_paddr[11:2];
      reg_wdata <= apb_pwdata;
    end
  end

  // Bring the core reset to pclk, both edges two cycles late
  // The core reset is taken as data and not as a reset, so that refuse
  // changes only on pclk edges. Its asynchronous assertion would reach the
  // load enables of apb_prdata and apb_pslverr at no fixed time against pclk.
  // The stages have no reset, so that presetn alone leaves the core ready.
  sync_2ff u_sync_core_ready (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_ready)
  );

  // Bring the acknowledge back to pclk
  // The stages reset high, so that after presetn a new request waits until an
  // acknowledge left over from an interrupted handshake has fallen.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_sync_acknowledge (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_apb)
  );

  assign access_waiting = apb_psel & !apb_pready & !request;
  assign finish = request & acknowledge_apb;
  assign refuse = (access_waiting | request) & !core_ready;

  // Raise the request, and drop it with the response
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
    end else begin
      if (refuse || finish) begin
        request <= 1'b0;
      end else if (access_waiting && !acknowledge_apb) begin
        request <= 1'b1;
      end
      apb_pready <= refuse | finish;
    end
  end

  // Load the response while apb_psel holds the capture clock open
  always_ff @(posedge gclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else if (refuse) begin
      apb_pslverr <= 1'b1;
    end else if (finish) begin
      apb_prdata <= reg_rdata;
      apb_pslverr <= reg_err;
    end
  end

  // Interrupt to the pin
  sync_2ff u_sync_irq (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (irq_core),
    .q     (irq_apb)
  );

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_apb;
    end
  end

  // clk_core side

  sync_2ff u_sync_request (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  // Pass one access per request and acknowledge its response
  // The acknowledge is given only while the request is still up, so an access
  // cut short by presetn leaves no acknowledge behind for the next request.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_access <= 1'b0;
      core_busy <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      reg_access <= request_core & !acknowledge & !core_busy & !reg_access;
      if (reg_access) begin
        core_busy <= 1'b1;
      end else if (reg_resp) begin
        core_busy <= 1'b0;
      end
      acknowledge <= request_core & (acknowledge | (core_busy & reg_resp));
    end
  end

endmodule
