`timescale 1ns/1ps

package barnacle_tb_pkg;

  localparam int circuits = 1024;
  localparam int cam_entries = 8;
  localparam logic [11:0] management_vpi = 12'd0;
  localparam logic [15:0] management_vci = 16'd31;
  localparam logic [27:0] management_label = {management_vpi, management_vci};

  // management opcodes and addresses
  localparam logic [3:0] opcode_end = 4'd0;
  localparam logic [3:0] opcode_write = 4'd1;
  localparam logic [3:0] opcode_read = 4'd2;
  localparam logic [3:0] opcode_close = 4'd3;
  localparam logic [15:0] address_cam = 16'h0800;
  localparam logic [15:0] address_circuit = 16'h1000;
  localparam logic [15:0] address_id = 16'h2000;
  localparam logic [15:0] address_frame_cap = 16'h2001;
  localparam logic [15:0] address_frame_timeout = 16'h2002;
  localparam logic [15:0] address_free_cells = 16'h2003;
  localparam logic [15:0] address_frame_cells = 16'h2004;
  localparam logic [15:0] address_status = 16'h2005;
  localparam logic [15:0] address_counter = 16'h2100;

  // counter numbers
  localparam int rx_parity_errors = 0;
  localparam int hec_corrected = 1;
  localparam int hec_discards = 2;
  localparam int delineation_losses = 3;
  localparam int idle_cells = 4;
  localparam int fifo_drops = 5;
  localparam int lookup_misses = 6;
  localparam int closed_drops = 7;
  localparam int buffer_drops = 8;
  localparam int oam_drops = 9;
  localparam int frames_good = 10;
  localparam int frame_crc_errors = 11;
  localparam int frame_length_errors = 12;
  localparam int frame_cap_drops = 13;
  localparam int frame_timeouts = 14;
  localparam int cells_sent = 15;
  localparam int frames_sent = 16;
  localparam int mgmt_cells = 17;
  localparam int mgmt_drops = 18;
  localparam int sweep_drops = 19;
  localparam int counter_count = 20;

  localparam int frame_plain = 0;
  localparam int frame_bad_crc = 1;
  localparam int frame_bad_length = 2;

  localparam logic [1:0] mode_closed = 2'd0;
  localparam logic [1:0] mode_cell = 2'd1;
  localparam logic [1:0] mode_frame = 2'd2;


  // pins and state shared between the bench module and the runs
  string test_name = "workload";
  int seed = 1;
  real watchdog_ns = 3.0e6;
  real clk_period = 10.0;
  real rx_period = 12.86;
  bit clk_running = 1;
  bit rx_running = 1;
  longint cycle = 0;
  event clock_rise;
  event clock_fall;

  logic pin_rst_n = 1'b1;
  logic pin_trst_n = 1'b1;
  logic pin_cb_xoff = 1'b0;
  logic pin_fb_xoff = 1'b0;
  logic pin_test_mode = 1'b0;
  logic pin_scan_en = 1'b0;
  bit pin_override = 0;
  logic [16:0] pin_value = 17'd0;
  event pins_changed;

  logic seen_lcd_alarm;
  logic seen_cb_valid;
  logic seen_fb_valid;
  logic seen_fb_sop;
  logic [25:0] seen_outputs;

  bit monitors_enabled = 1;
  bit quiet_expected = 0;
  int alarm_expect = -1;
  string alarm_where = "";

  int line_gap_every = 0;
  int line_cells_sent = 0;
  longint line_bytes_sent = 0;
  realtime line_last_byte_time = 0;
  realtime line_last_edge_time = 0;
  realtime line_first_byte_time = 0;
  bit line_timing_first = 0;

  int cell_most_edges_after_xoff = 0;
  int cell_parity_errors = 0;
  int frame_most_edges_after_xoff = 0;

  // jtag requests served by the driver module
  localparam logic [3:0] instruction_extest = 4'b0000;
  localparam logic [3:0] instruction_idcode = 4'b0001;
  localparam logic [3:0] instruction_sample = 4'b0010;
  localparam logic [3:0] instruction_mbist_run = 4'b1000;
  localparam logic [3:0] instruction_mbist_status = 4'b1001;
  localparam logic [3:0] instruction_bypass = 4'b1111;
  localparam int jtag_kind_none = 0;
  localparam int jtag_kind_step = 1;
  localparam int jtag_kind_shift_ir = 2;
  localparam int jtag_kind_shift_dr = 3;
  localparam int jtag_kind_hold = 4;
  real jtag_half_period = 50.0;
  realtime jtag_last_update_time = 0;
  int jtag_request = jtag_kind_none;
  logic jtag_request_tms = 1'b1;
  int jtag_request_length = 0;
  logic [127:0] jtag_request_in = 128'd0;
  logic [127:0] jtag_request_out = 128'd0;
  event jtag_start;
  event jtag_done;

  // stuck read data bit at the macros named here (pay0, reas, look2, ...), planted by barnacle_macro_fault
  string fault_macros[$];
  logic fault_value = 1'b0;
  int fault_planted = 0;
  event fault_changed;

  // the routed netlist keeps a slash before the macro (u_core.u_mem_reas/u_macro), the others a dot
  function automatic bit fault_wanted(string where);
    string part;
    foreach (fault_macros[i]) begin
      part = {"u_mem_", fault_macros[i]};
      for (int k = 0; k + part.len() < where.len(); k++)
        if (where.substr(k, k + part.len() - 1) == part && where[k + part.len()] inside {".", "/"})
          return 1;
    end
    return 0;
  endfunction

  // errors
  int error_count = 0;
  int error_limit = 30;
  bit quiet = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit)
      $display("[%0t] ERROR %s", $time, message);
  endfunction

  function automatic void note(string message);
    if (!quiet)
      $display("[%0t] %s", $time, message);
  endfunction

  // header check sequence
  function automatic logic [7:0] hec_of(logic [31:0] header);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = 31; i >= 0; i--) begin
      feedback = crc[7] ^ header[i];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc = crc ^ 8'h07;
    end
    return crc ^ 8'h55;
  endfunction

  function automatic logic [39:0] header_bytes(logic [11:0] vpi, logic [15:0] vci, logic [2:0] pti, logic clp);
    logic [31:0] header;
    header = {vpi, vci, pti, clp};
    return {header, hec_of(header)};
  endfunction

  // syndrome of a 40-bit error pattern: zero for a codeword difference
  function automatic logic [7:0] syndrome_of(logic [39:0] error);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = 39; i >= 8; i--) begin
      feedback = crc[7] ^ error[i];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc = crc ^ 8'h07;
    end
    return crc ^ error[7:0];
  endfunction

  function automatic bit single_bit_syndrome(logic [7:0] syndrome);
    for (int i = 0; i < 40; i++) begin
      if (syndrome_of(40'd1 << i) == syndrome)
        return 1;
    end
    return 0;
  endfunction

  // crc-32, generator 04c11db7, msb first
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic feedback;
    for (int i = 7; i >= 0; i--) begin
      feedback = crc[31] ^ data[i];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ 32'h04C11DB7;
    end
    return crc;
  endfunction

  // lookup hash columns: c_w(i) = S^(s_w i + 64w)(1), strides s_w = 1, 3, 5, 7
  function automatic logic [8:0] lfsr_step(logic [8:0] state);
    return {state[7:0], 1'b0} ^ (state[8] ? 9'h011 : 9'h000);
  endfunction

  function automatic logic [8:0] hash_column(int way, int key_bit);
    logic [8:0] state;
    state = 9'd1;
    for (int step = 0; step < (2 * way + 1) * key_bit + 64 * way; step++)
      state = lfsr_step(state);
    return state;
  endfunction

  logic [8:0] hash_columns[4][28];
  bit hash_columns_ready = 0;

  function automatic logic [8:0] hash_index(int way, logic [27:0] key);
    logic [8:0] index;
    if (!hash_columns_ready) begin
      for (int w = 0; w < 4; w++)
        for (int i = 0; i < 28; i++)
          hash_columns[w][i] = hash_column(w, i);
      hash_columns_ready = 1;
    end
    index = 9'd0;
    for (int i = 0; i < 28; i++) begin
      if (key[i])
        index = index ^ hash_columns[way][i];
    end
    return index;
  endfunction

  function automatic logic odd_parity(logic [7:0] data);
    return ~^data;
  endfunction

  function automatic logic [7:0] payload_byte(logic [383:0] payload, int index);
    return payload[383 - 8 * index -: 8];
  endfunction

  function automatic logic [383:0] random_payload();
    logic [383:0] payload;
    for (int i = 0; i < 12; i++)
      payload[32 * i +: 32] = $urandom;
    return payload;
  endfunction

  function automatic logic [31:0] label_bytes(logic [27:0] label);
    return {label, 4'b0000};
  endfunction

  function automatic string label_text(logic [27:0] label);
    return $sformatf("%0d/%0d", label[27:16], label[15:0]);
  endfunction

  // line encoder: one entry per rx_clk byte {end of cell, valid, parity, data}
  logic [10:0] line_queue[$];
  logic [42:0] scrambler_state = 43'd0;
  int line_cells_queued = 0;

  function automatic logic [7:0] scramble_byte(logic [7:0] data);
    logic [7:0] result;
    logic bit_out;
    for (int i = 7; i >= 0; i--) begin
      bit_out = data[i] ^ scrambler_state[42];
      scrambler_state = {scrambler_state[41:0], bit_out};
      result[i] = bit_out;
    end
    return result;
  endfunction

  function automatic void line_put_byte(logic [7:0] data, bit parity_error, bit last = 0);
    logic parity;
    parity = odd_parity(data) ^ parity_error;
    line_queue.push_back({last, 1'b1, parity, data});
  endfunction

  function automatic void line_put_gap(int cycles);
    for (int i = 0; i < cycles; i++)
      line_queue.push_back({3'b000, 8'($urandom)});
  endfunction

  // header_error flips line bits of the header and hec; parity_errors marks bytes 0..52
  function automatic void line_put_cell(logic [11:0] vpi, logic [15:0] vci, logic [2:0] pti, logic clp,
                                        logic [383:0] payload, logic [39:0] header_error = 40'd0,
                                        logic [52:0] parity_errors = 53'd0);
    logic [39:0] header;
    header = header_bytes(vpi, vci, pti, clp) ^ header_error;
    for (int i = 0; i < 5; i++)
      line_put_byte(header[39 - 8 * i -: 8], parity_errors[i]);
    for (int i = 0; i < 48; i++)
      line_put_byte(scramble_byte(payload_byte(payload, i)), parity_errors[5 + i], i == 47);
    line_cells_queued++;
  endfunction

  // a cell whose line bytes after the header are given as sent; used to keep the hunt clean
  function automatic void line_put_raw_cell(logic [39:0] header, logic [7:0] line_payload[48]);
    for (int i = 0; i < 5; i++)
      line_put_byte(header[39 - 8 * i -: 8], 1'b0);
    for (int i = 0; i < 48; i++) begin
      for (int b = 7; b >= 0; b--)
        scrambler_state = {scrambler_state[41:0], line_payload[i][b]};
      line_put_byte(line_payload[i], 1'b0, i == 47);
    end
    line_cells_queued++;
  endfunction

  function automatic bit hec_window(logic [7:0] bytes[$], int start);
    return hec_of({bytes[start], bytes[start + 1], bytes[start + 2], bytes[start + 3]}) == bytes[start + 4];
  endfunction

  // random line bytes in which no window that starts at or after skip matches a hec; next is the header that follows
  function automatic void clean_bytes(ref logic [7:0] bytes[$], input int skip, input logic [39:0] next);
    logic [7:0] all[$];
    bit dirty;
    int length;
    length = bytes.size();
    for (int pass = 0; pass < 1000; pass++) begin
      all = bytes;
      for (int i = 0; i < 5; i++)
        all.push_back(next[39 - 8 * i -: 8]);
      dirty = 0;
      for (int start = skip; start < length; start++) begin
        if (hec_window(all, start)) begin
          bytes[start] = 8'($urandom);
          dirty = 1;
        end
      end
      if (!dirty)
        return;
    end
    fail("clean_bytes: no clean pattern found");
  endfunction

  function automatic logic [383:0] idle_payload();
    return {48{8'h6A}};
  endfunction

  function automatic void line_put_idle(int count);
    for (int i = 0; i < count; i++)
      line_put_cell(12'd0, 16'd0, 3'd0, 1'b0, idle_payload());
  endfunction

endpackage
