`timescale 1ns/1ps

package barnacle_host_pkg;
  import barnacle_tb_pkg::*;
  import barnacle_scoreboard_pkg::*;

  // the host as the bench plays it: circuits, the lookup table, command cells, frames to send
  class barnacle_host;
    logic [63:0] command_words[$];
    logic [63:0] command_expect[$];
    logic [63:0] command_mask[$];
    int replies_owed = 0;
    logic [27:0] circuit_in_label[circuits];
    logic [27:0] circuit_out_label[circuits];
    logic [1:0] circuit_mode[circuits];
    int circuit_address[circuits];
    bit label_taken[logic [27:0]];
    int circuits_open[$];
    logic [386:0] frame_pending[circuits][$];
    // a run that sends a full command cell its own way keeps the five words queued
    bit keep_words = 0;

    function bit address_ok(logic [3:0] opcode, logic [15:0] address);
      if (opcode == opcode_write) begin
        if (address < 16'h0800)
          return 1;
        if (address >= address_cam && address < address_cam + cam_entries)
          return 1;
        if (address >= address_circuit && address < address_circuit + circuits)
          return 1;
        return address == address_frame_cap || address == address_frame_timeout;
      end
      if (opcode == opcode_read) begin
        if (address < 16'h0800)
          return 1;
        if (address >= address_cam && address < address_cam + cam_entries)
          return 1;
        if (address >= address_circuit && address < address_circuit + circuits)
          return 1;
        if (address >= address_id && address <= address_status)
          return 1;
        return address >= address_counter && address < address_counter + counter_count;
      end
      if (opcode == opcode_close)
        return address >= address_circuit && address < address_circuit + circuits;
      return 0;
    endfunction

    // the reply echoes opcode and address, with bit 63 set on error, then the written or read data
    function void command(input logic [3:0] opcode, input logic [15:0] address, input logic [43:0] data,
                           input int ok = -1);
      logic [63:0] expected;
      logic [63:0] mask;
      bit good;
      good = ok < 0 ? address_ok(opcode, address) : ok;
      expected = {opcode | (good ? 4'b0000 : 4'b1000), address, (opcode == opcode_write) ? data : 44'd0};
      if (good && opcode == opcode_write)
        mask = {64{1'b1}};
      else
        mask = {{20{1'b1}}, 44'd0};
      command_words.push_back({opcode, address, data});
      command_expect.push_back(expected);
      command_mask.push_back(mask);
      if (command_words.size() == 5 && !keep_words)
        void'(mgmt_flush());
    endfunction

    function int mgmt_flush(bit optional = 0);
      logic [383:0] payload;
      logic [63:0] words[5];
      logic [63:0] masks[5];
      int index;
      if (command_words.size() == 0)
        return -1;
      payload = 384'd0;
      for (int i = 0; i < 5; i++) begin
        words[i] = 64'd0;
        masks[i] = {64{1'b1}};
        if (i < command_words.size()) begin
          payload[383 - 64 * i -: 64] = command_words[i];
          words[i] = command_expect[i];
          masks[i] = command_mask[i];
        end
      end
      command_words.delete();
      command_expect.delete();
      command_mask.delete();
      line_put_cell(management_vpi, management_vci, 3'd0, 1'b0, payload);
      // the interface asks for six cell times after each command cell
      line_put_idle(6);
      scoreboard.model_count[idle_cells] += 6;
      scoreboard.expect_reply(words, masks, optional);
      scoreboard.model_count[mgmt_cells]++;
      index = replies_owed;
      if (!optional)
        replies_owed++;
      return index;
    endfunction

    function logic [27:0] new_label();
      logic [27:0] label;
      do begin
        label[27:16] = 12'($urandom_range(0, 4095));
        label[15:0] = 16'($urandom_range(32, 65535));
      end while (label_taken.exists(label));
      label_taken[label] = 1;
      return label;
    endfunction

    function int place(logic [27:0] key);
      int address;
      for (int way = 0; way < 4; way++) begin
        address = way * 512 + hash_index(way, key);
        if (!scoreboard.table_entry[address][38])
          return address;
      end
      for (int e = 0; e < cam_entries; e++) begin
        if (!scoreboard.table_entry[2048 + e][38])
          return 2048 + e;
      end
      return -1;
    endfunction

    function void write_table(input int address, input logic [38:0] entry);
      command(opcode_write, 16'(address), {5'd0, entry});
      scoreboard.write_table(address, entry);
    endfunction

    function void write_config(input int number, input logic [1:0] mode, input logic [27:0] label, input bit ok = 1);
      command(opcode_write, address_circuit + 16'(number), {14'd0, mode, label}, ok);
      if (ok) begin
        scoreboard.write_circuit(number, mode, label);
        circuit_mode[number] = mode;
        circuit_out_label[number] = label;
      end
    endfunction

    function void open_circuit_at(input int number, input logic [1:0] mode, input logic [27:0] in_label,
                                   input int address);
      if (address < 0) begin
        fail($sformatf("bench: no table slot for circuit %0d", number));
        return;
      end
      circuit_in_label[number] = in_label;
      circuit_address[number] = address;
      write_table(address, {1'b1, in_label, 10'(number)});
      write_config(number, mode, new_label());
      circuits_open.push_back(number);
    endfunction

    function void open_circuit(input int number, input logic [1:0] mode);
      logic [27:0] label;
      label = new_label();
      open_circuit_at(number, mode, label, place(label));
    endfunction

    // a label whose four way slots are all taken by other circuits, so that it lands in the cam
    function void open_cam_circuit(input int number, input int first_filler);
      logic [27:0] label;
      logic [27:0] filler;
      int slot;
      label = new_label();
      for (int way = 0; way < 4; way++) begin
        slot = way * 512 + hash_index(way, label);
        if (!scoreboard.table_entry[slot][38]) begin
          do begin
            filler[27:16] = 12'($urandom_range(0, 4095));
            filler[15:0] = 16'($urandom_range(32, 65535));
          end while (label_taken.exists(filler) || hash_index(way, filler) != hash_index(way, label));
          label_taken[filler] = 1;
          open_circuit_at(first_filler + way, mode_cell, filler, slot);
        end
      end
      slot = place(label);
      if (slot < 2048)
        fail("bench: cam case did not reach the cam");
      open_circuit_at(number, mode_cell, label, slot);
    endfunction

    // the same labels again, after bist or reset erased the tables
    function void reload_circuit(input int number);
      int address;
      address = place(circuit_in_label[number]);
      circuit_address[number] = address;
      write_table(address, {1'b1, circuit_in_label[number], 10'(number)});
      write_config(number, circuit_mode[number], circuit_out_label[number]);
    endfunction

    function void close_circuit(input int number, input int in_serializer);
      command(opcode_close, address_circuit + 16'(number), 44'd0);
      scoreboard.close_circuit(number, in_serializer);
      circuit_mode[number] = mode_closed;
    endfunction

    function void line_cell(input logic [27:0] key, input logic [2:0] pti, input logic clp, input logic [383:0] payload,
                             input logic [39:0] header_error = 40'd0, input logic [52:0] parity_errors = 53'd0,
                             input bit delivered = 1);
      void'(mgmt_flush());
      line_put_cell(key[27:16], key[15:0], pti, clp, payload, header_error, parity_errors);
      if (delivered)
        scoreboard.line_cell(key[27:16], key[15:0], pti, clp, payload);
    endfunction

    function void send_cell(input int number);
      logic [2:0] pti;
      pti = 3'($urandom_range(0, 3));
      if ($urandom_range(0, 19) == 0)
        pti = 3'($urandom_range(4, 5));
      line_cell(circuit_in_label[number], pti, 1'($urandom_range(0, 1)), random_payload());
    endfunction

    // aal5: user data, pad, uu, cpi, length, crc; length_field replaces the length for bad-length frames
    function void build_frame(input int number, input int length, input int kind = frame_plain,
                               input int length_field = -1, input int oam_after = -1);
      logic [7:0] pdu[$];
      logic [31:0] crc;
      int cells;
      int field;
      logic [383:0] payload;
      logic [2:0] pti;
      int corrupt;
      cells = (length + 8 + 47) / 48;
      field = length_field < 0 ? length : length_field;
      for (int i = 0; i < length; i++)
        pdu.push_back(8'($urandom));
      while (pdu.size() < 48 * cells - 8)
        pdu.push_back(8'h00);
      pdu.push_back(8'($urandom));
      pdu.push_back(8'h00);
      pdu.push_back(8'(field >> 8));
      pdu.push_back(8'(field));
      crc = 32'hFFFFFFFF;
      foreach (pdu[i])
        crc = crc32_byte(crc, pdu[i]);
      crc = ~crc;
      for (int i = 3; i >= 0; i--)
        pdu.push_back(crc[8 * i +: 8]);
      if (kind == frame_bad_crc) begin
        corrupt = $urandom_range(0, 48 * cells - 5);
        pdu[corrupt] = pdu[corrupt] ^ 8'(1 << $urandom_range(0, 7));
      end
      for (int c = 0; c < cells; c++) begin
        for (int i = 0; i < 48; i++)
          payload[383 - 8 * i -: 8] = pdu[48 * c + i];
        pti = (c == cells - 1) ? 3'b001 : 3'b000;
        if ($urandom_range(0, 3) == 0)
          pti[1] = 1'b1;
        frame_pending[number].push_back({pti, payload});
        if (c == oam_after)
          frame_pending[number].push_back({3'($urandom_range(4, 5)), random_payload()});
      end
    endfunction

    function void send_frame_cell(input int number);
      logic [386:0] entry;
      entry = frame_pending[number].pop_front();
      line_cell(circuit_in_label[number], entry[386:384], 1'b0, entry[383:0]);
    endfunction

    function void send_frame(input int number, input int length, input int kind = frame_plain,
                              input int length_field = -1, input int oam_after = -1);
      build_frame(number, length, kind, length_field, oam_after);
      while (frame_pending[number].size() > 0)
        send_frame_cell(number);
    endfunction

    // one cell of mixed traffic: a cell-mode cell or the next cell of a frame
    function void traffic_step(input int cell_circuits[$], input int frame_circuits[$], input int longest_frame);
      int number;
      if (frame_circuits.size() == 0 || (cell_circuits.size() > 0 && $urandom_range(0, 99) < 60)) begin
        number = cell_circuits[$urandom_range(0, cell_circuits.size() - 1)];
        send_cell(number);
      end
      else begin
        number = frame_circuits[$urandom_range(0, frame_circuits.size() - 1)];
        if (frame_pending[number].size() == 0)
          build_frame(number, $urandom_range(1, longest_frame));
        send_frame_cell(number);
      end
    endfunction

    function void set_frame_cap(input int cap);
      command(opcode_write, address_frame_cap, 44'(cap));
      scoreboard.frame_cap = cap;
    endfunction

    // header error patterns, the hec byte included
    function logic [39:0] single_error(int low, int high);
      return 40'd1 << $urandom_range(low, high);
    endfunction

    function logic [39:0] multiple_error();
      logic [39:0] error;
      do begin
        error = (40'd1 << $urandom_range(0, 39)) | (40'd1 << $urandom_range(0, 39));
      end while (error == 40'd0 || single_bit_syndrome(syndrome_of(error)));
      return error;
    endfunction

    // line bytes without any hec window, followed by idle headers, so the hunt stands on the next header
    function void put_clean_noise(input int count);
      logic [7:0] noise[$];
      for (int i = 0; i < count; i++)
        noise.push_back(8'($urandom));
      clean_bytes(noise, 0, header_bytes(12'd0, 16'd0, 3'd0, 1'b0));
      foreach (noise[i])
        line_put_byte(noise[i], 1'b0);
    endfunction

    // a cell with a wrong hec whose remaining bytes hold no hec window either
    function void put_clean_bad_cell();
      logic [39:0] header;
      logic [7:0] bytes[$];
      logic [7:0] payload[48];
      header = header_bytes(12'd0, 16'd0, 3'd0, 1'b0) ^ multiple_error();
      for (int i = 0; i < 5; i++)
        bytes.push_back(header[39 - 8 * i -: 8]);
      for (int i = 0; i < 48; i++)
        bytes.push_back(8'($urandom));
      clean_bytes(bytes, 1, header_bytes(12'd0, 16'd0, 3'd0, 1'b0));
      for (int i = 0; i < 5; i++)
        header[39 - 8 * i -: 8] = bytes[i];
      for (int i = 0; i < 48; i++)
        payload[i] = bytes[5 + i];
      line_put_raw_cell(header, payload);
    endfunction

    function void forget();
      command_words.delete();
      command_expect.delete();
      command_mask.delete();
      replies_owed = 0;
    endfunction

  endclass

  barnacle_host host = new();

endpackage
