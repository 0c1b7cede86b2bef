// Gabbro-MRP testbench frames
package frame_pkg;

  typedef byte unsigned bytes_t[$];

  localparam int PORT_A = 0;
  localparam int PORT_B = 1;
  localparam int PORT_H = 2;
  localparam int PORTS = 3;

  localparam logic [47:0] MRP_TEST_DA = 48'h01154E000001;
  localparam logic [47:0] MRP_CONTROL_DA = 48'h01154E000002;
  localparam logic [47:0] BROADCAST = 48'hFFFFFFFFFFFF;

  // run state shared by the bench modules
  int errors;
  int max_errors = 30;
  real period_ns = 10.0;
  bit cut_window;
  bit line_stop[PORTS];
  bit line_noise;
  int line_epoch;
  int next_id = 1;

  function automatic string port_name(int port);
    return port == PORT_A ? "A" : port == PORT_B ? "B" : "H";
  endfunction

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  function automatic void fail(string msg);
    errors++;
    $display("[%0.1f ns] ERROR %s", now_ns(), msg);
    if (errors >= max_errors) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string msg);
    $display("[%0.1f ns] %s", now_ns(), msg);
  endfunction

  // IEEE 802.3 CRC-32, returned in wire order (bits 7:0 first)
  function automatic logic [31:0] crc32(const ref bytes_t data, input int count);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < count; i++) begin
      crc = crc ^ {24'b0, data[i]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [47:0] get48(const ref bytes_t data, input int offset);
    logic [47:0] value;
    value = '0;
    for (int i = 0; i < 6; i++)
      value = {value[39:0], data[offset + i]};
    return value;
  endfunction

  function automatic logic [15:0] get16(const ref bytes_t data, input int offset);
    return {data[offset], data[offset + 1]};
  endfunction

  function automatic void put48(ref bytes_t data, input int offset, input logic [47:0] value);
    for (int i = 0; i < 6; i++)
      data[offset + i] = value[47 - 8*i -: 8];
  endfunction

  function automatic void put16(ref bytes_t data, input int offset, input logic [15:0] value);
    data[offset] = value[15:8];
    data[offset + 1] = value[7:0];
  endfunction

  function automatic string mac_text(logic [47:0] address);
    return $sformatf("%02x-%02x-%02x-%02x-%02x-%02x", address[47:40], address[39:32],
                     address[31:24], address[23:16], address[15:8], address[7:0]);
  endfunction

  function automatic logic [8:0] fdb_row(logic [47:0] a);
    return a[8:0] ^ a[17:9] ^ a[26:18] ^ a[35:27] ^ a[44:36] ^ {6'b0, a[47:45]};
  endfunction

  // frame as the bench sends it
  class eth_frame;
    int id;
    int port;
    bytes_t data;
    bit bad_fcs;
    int er_from = -1;
    int er_to = -1;
    int preamble = 7;
    int gap = 12;
    int wire_len = -1;
    int dribble;
    bit ignored;
    bit decided;
    bit near_role_change;
    int cls;
    bit [2:0] mask;
    realtime t_start;
    realtime t_byte7;
    realtime t_last;

    function int length();
      return wire_len >= 0 ? wire_len : data.size() + 4;
    endfunction

    function bit rx_error();
      return er_from >= 0;
    endfunction

    function bit good();
      return !bad_fcs && wire_len < 0 && dribble == 0 && !rx_error() && length() >= 64 && length() <= 1522;
    endfunction

    function logic [47:0] da();
      return get48(data, 0);
    endfunction

    function logic [47:0] sa();
      return get48(data, 6);
    endfunction

    // bytes on the wire after the SFD
    function bytes_t line_bytes();
      bytes_t bytes;
      logic [31:0] fcs;
      bytes = data;
      fcs = crc32(data, data.size());
      if (bad_fcs)
        fcs = fcs ^ 32'h00010000;
      for (int i = 0; i < 4; i++)
        bytes.push_back(fcs[8*i +: 8]);
      if (wire_len >= 0)
        while (bytes.size() > wire_len)
          void'(bytes.pop_back());
      return bytes;
    endfunction
  endclass

  // ordinary frame of a total length, FCS included
  function automatic eth_frame make_frame(int port, logic [47:0] da, logic [47:0] sa, int length,
                                          int pcp = -1);
    eth_frame f;
    int header;
    f = new;
    f.id = next_id++;
    f.port = port;
    for (int i = 0; i < length - 4; i++)
      f.data.push_back(8'($urandom));
    put48(f.data, 0, da);
    put48(f.data, 6, sa);
    header = 12;
    if (pcp >= 0) begin
      put16(f.data, 12, 16'h8100);
      put16(f.data, 14, {3'(pcp), 1'b0, 12'h064});
      header = 16;
    end
    put16(f.data, header, 16'h88B5);
    f.data[header + 2] = f.id[31:24];
    f.data[header + 3] = f.id[23:16];
    f.data[header + 4] = f.id[15:8];
    f.data[header + 5] = f.id[7:0];
    return f;
  endfunction

  // MRP frames as a ring manager sends them
  function automatic eth_frame make_mrp_test(int port, logic [47:0] manager, int role, int closed,
                                             int transitions, int seq_number, int prio_value);
    eth_frame f;
    f = new;
    f.id = next_id++;
    f.port = port;
    for (int i = 0; i < 60; i++)
      f.data.push_back(8'h00);
    put48(f.data, 0, MRP_TEST_DA);
    put48(f.data, 6, manager);
    put16(f.data, 12, 16'h88E3);
    put16(f.data, 14, 16'h0001);
    put16(f.data, 16, 16'h0212);
    put16(f.data, 18, 16'(prio_value));
    put48(f.data, 20, manager);
    put16(f.data, 26, 16'(role));
    put16(f.data, 28, 16'(closed));
    put16(f.data, 30, 16'(transitions));
    put16(f.data, 32, 16'h0000);
    put16(f.data, 34, 16'(seq_number));
    put16(f.data, 36, 16'h0112);
    put16(f.data, 38, 16'(seq_number));
    for (int i = 40; i < 56; i++)
      f.data[i] = 8'hFF;
    return f;
  endfunction

  function automatic eth_frame make_mrp_tc(int port, logic [47:0] manager, int seq_number, int prio_value);
    eth_frame f;
    f = new;
    f.id = next_id++;
    f.port = port;
    for (int i = 0; i < 60; i++)
      f.data.push_back(8'h00);
    put48(f.data, 0, MRP_CONTROL_DA);
    put48(f.data, 6, manager);
    put16(f.data, 12, 16'h88E3);
    put16(f.data, 14, 16'h0001);
    put16(f.data, 16, 16'h030A);
    put16(f.data, 18, 16'(prio_value));
    put48(f.data, 20, manager);
    put16(f.data, 26, 16'h0000);
    put16(f.data, 28, 16'h0112);
    put16(f.data, 30, 16'(seq_number));
    for (int i = 32; i < 48; i++)
      f.data[i] = 8'hFF;
    return f;
  endfunction

  // frame as a monitor saw it at the transmit pins
  class seen_frame;
    int port;
    bytes_t data;
    bit fcs_good;
    bit stomped;
    bit preamble_ok;
    bit cut;
    realtime t_launch;
    realtime t_end;
  endclass

  // Keep each queue inside an object and reach it through methods. Pushes to
  // an element of an array of queues are lost in Verilator 5.046.
  class frame_fifo;
    eth_frame items[$];
    function void push_back(eth_frame f);
      items.push_back(f);
    endfunction
    function void push_front(eth_frame f);
      items.push_front(f);
    endfunction
    function eth_frame pop_front();
      return items.pop_front();
    endfunction
    function eth_frame head();
      return items[0];
    endfunction
    function int size();
      return items.size();
    endfunction
    function void clear();
      items.delete();
    endfunction
  endclass

  class seen_fifo;
    seen_frame items[$];
    function void push_back(seen_frame s);
      items.push_back(s);
    endfunction
    function seen_frame pop_front();
      return items.pop_front();
    endfunction
    function int size();
      return items.size();
    endfunction
    function void clear();
      items.delete();
    endfunction
  endclass

  class int_list;
    int items[$];
    function void push_back(int value);
      items.push_back(value);
    endfunction
    function int get(int index);
      return items[index];
    endfunction
    function int size();
      return items.size();
    endfunction
    function void clear();
      items.delete();
    endfunction
  endclass

  // queues between the line models and the bench
  frame_fifo send_q[PORTS];
  int sending[PORTS];
  int receiving[PORTS];

endpackage
