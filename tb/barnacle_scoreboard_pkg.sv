`timescale 1ns/1ps

package barnacle_scoreboard_pkg;
  import barnacle_tb_pkg::*;

  class expected_cell;
    logic [27:0] label;
    logic [27:0] alternate;
    bit has_alternate;
    logic [3:0] pti_clp;
    logic [383:0] payload;
    bit optional;
    int serial;
  endclass

  class expected_frame;
    logic [7:0] data[$];
    logic [27:0] label;
    bit optional;
    int serial;
  endclass

  class expected_reply;
    logic [63:0] words[5];
    logic [63:0] masks[5];
    bit optional;
  endclass

  class circuit_state;
    logic [1:0] mode;
    logic [27:0] out_label;
    logic [7:0] partial[$];
    int partial_cells;
    bit discarding;
    expected_cell cells[$];
    expected_frame frames[$];
  endclass

  class barnacle_scoreboard;
    circuit_state circuit[circuits];
    logic [38:0] table_entry[2048 + 32];
    int out_to_circuit[logic [27:0]];
    expected_reply replies[$];
    logic [63:0] reply_log[$];
    int model_count[counter_count];
    int frame_cells;
    int frame_cap;
    int serial;

    // checking modes set by the running test
    bit replay;
    logic [11:0] replay_cell_bytes[$];
    logic [11:0] replay_frame_bytes[$];
    int replay_mismatches;
    bit lossy;
    bit abort_allowed;
    bit cut_allowed;

    // results
    int cells_checked;
    int frames_checked;
    int replies_checked;
    int cells_skipped;
    int frames_skipped;
    int replies_skipped;
    int aborted_frames;
    int cut_cells;
    int data_frames_out;
    int cells_out;
    logic [27:0] frame_label_log[$];

    // measurement at the bus ports: 0 cell bus, 1 frame bus
    bit measuring;
    int units[2];
    realtime first_start[2];
    realtime last_start[2];
    realtime last_end[2];

    function new();
      for (int c = 0; c < circuits; c++)
        circuit[c] = new();
      reset_all();
    endfunction

    // rst_n: configuration, queues and counters are gone
    function void reset_all();
      clear_queues();
      for (int i = 0; i < counter_count; i++)
        model_count[i] = 0;
      frame_cap = 512;
      replies.delete();
    endfunction

    // bist: configuration and queues are gone, counters and registers stay
    function void clear_queues();
      for (int c = 0; c < circuits; c++) begin
        circuit[c].mode = mode_closed;
        circuit[c].out_label = 28'd0;
        circuit[c].partial.delete();
        circuit[c].partial_cells = 0;
        circuit[c].discarding = 0;
        circuit[c].cells.delete();
        circuit[c].frames.delete();
      end
      for (int i = 0; i < 2048 + 32; i++)
        table_entry[i] = 39'd0;
      out_to_circuit.delete();
      frame_cells = 0;
    endfunction

    // lookup as the chip matches it: ways 0..3, then the cam
    function int lookup(logic [27:0] key);
      logic [38:0] entry;
      for (int way = 0; way < 4; way++) begin
        entry = table_entry[way * 512 + hash_index(way, key)];
        if (entry[38] && entry[37:10] == key)
          return entry[9:0];
      end
      for (int e = 0; e < cam_entries; e++) begin
        entry = table_entry[2048 + e];
        if (entry[38] && entry[37:10] == key)
          return entry[9:0];
      end
      return -1;
    endfunction

    function void write_table(int address, logic [38:0] entry);
      table_entry[address] = entry;
    endfunction

    function void write_circuit(int number, logic [1:0] mode, logic [27:0] label);
      circuit_state state;
      state = circuit[number];
      if (state.mode == mode_cell && mode == mode_cell && state.out_label != label) begin
        foreach (state.cells[i]) begin
          state.cells[i].alternate = label;
          state.cells[i].has_alternate = 1;
        end
      end
      state.mode = mode;
      state.out_label = label;
      out_to_circuit[label] = number;
    endfunction

    // close: the cell queue is freed except cells already handed to the serializer
    function void close_circuit(int number, int in_serializer);
      circuit_state state;
      state = circuit[number];
      while (state.cells.size() > in_serializer)
        void'(state.cells.pop_back());
      foreach (state.cells[i])
        state.cells[i].optional = 1;
      frame_cells -= state.partial_cells;
      state.partial.delete();
      state.partial_cells = 0;
      state.discarding = 0;
      state.mode = mode_closed;
    endfunction

    function void expect_reply(logic [63:0] words[5], logic [63:0] masks[5], bit optional);
      expected_reply reply;
      reply = new();
      reply.words = words;
      reply.masks = masks;
      reply.optional = optional;
      replies.push_back(reply);
    endfunction

    // one cell as it reaches the core in sync
    function void line_cell(logic [11:0] vpi, logic [15:0] vci, logic [2:0] pti, logic clp, logic [383:0] payload);
      logic [27:0] key;
      int number;
      circuit_state state;
      expected_cell item;
      key = {vpi, vci};
      if (key == 28'd0) begin
        model_count[idle_cells]++;
        return;
      end
      if (key == management_label)
        return;
      number = lookup(key);
      if (number < 0) begin
        model_count[lookup_misses]++;
        return;
      end
      state = circuit[number];
      if (state.mode == mode_cell) begin
        item = new();
        item.label = state.out_label;
        item.has_alternate = 0;
        item.pti_clp = {pti, clp};
        item.payload = payload;
        item.optional = 0;
        item.serial = serial++;
        state.cells.push_back(item);
      end
      else if (state.mode == mode_frame)
        frame_cell(state, pti, payload);
      else
        model_count[closed_drops]++;
    endfunction

    function void frame_cell(circuit_state state, logic [2:0] pti, logic [383:0] payload);
      bit end_of_frame;
      if (pti[2]) begin
        model_count[oam_drops]++;
        return;
      end
      end_of_frame = pti[0];
      if (state.discarding) begin
        if (end_of_frame)
          state.discarding = 0;
        return;
      end
      if (!end_of_frame && frame_cells >= frame_cap) begin
        model_count[frame_cap_drops]++;
        frame_cells -= state.partial_cells;
        state.partial.delete();
        state.partial_cells = 0;
        state.discarding = 1;
        return;
      end
      for (int i = 0; i < 48; i++)
        state.partial.push_back(payload_byte(payload, i));
      state.partial_cells++;
      frame_cells++;
      if (end_of_frame) begin
        frame_cells -= state.partial_cells;
        finish_frame(state);
        state.partial.delete();
        state.partial_cells = 0;
      end
    endfunction

    function void finish_frame(circuit_state state);
      logic [31:0] crc;
      int total;
      int length;
      expected_frame frame;
      crc = 32'hFFFFFFFF;
      foreach (state.partial[i])
        crc = crc32_byte(crc, state.partial[i]);
      total = state.partial.size();
      length = {state.partial[total - 6], state.partial[total - 5]};
      if (crc != 32'hC704DD7B) begin
        model_count[frame_crc_errors]++;
        return;
      end
      if (length == 0 || (length + 8 + 47) / 48 != state.partial_cells) begin
        model_count[frame_length_errors]++;
        return;
      end
      model_count[frames_good]++;
      frame = new();
      for (int i = 0; i < length; i++)
        frame.data.push_back(state.partial[i]);
      frame.label = state.out_label;
      frame.optional = 0;
      frame.serial = serial++;
      state.frames.push_back(frame);
    endfunction

    // every expected cell, frame and reply still owed
    function int outstanding();
      int count;
      count = 0;
      for (int c = 0; c < circuits; c++) begin
        foreach (circuit[c].cells[i])
          if (!circuit[c].cells[i].optional)
            count++;
        foreach (circuit[c].frames[i])
          if (!circuit[c].frames[i].optional)
            count++;
      end
      foreach (replies[i])
        if (!replies[i].optional)
          count++;
      return count;
    endfunction

    function void measure_start();
      measuring = 1;
      for (int bus = 0; bus < 2; bus++)
        units[bus] = 0;
    endfunction

    // replay: bytes compared in order with the expected streams of a case
    function void replay_byte(int bus, logic [11:0] seen);
      logic [11:0] expected;
      if (bus == 0 ? replay_cell_bytes.size() == 0 : replay_frame_bytes.size() == 0) begin
        replay_mismatches++;
        if (replay_mismatches <= 5)
          fail($sformatf("replay: %s bus byte %03x beyond the expected bytes", bus == 0 ? "cell" : "frame", seen));
        return;
      end
      expected = bus == 0 ? replay_cell_bytes.pop_front() : replay_frame_bytes.pop_front();
      if (expected != seen) begin
        replay_mismatches++;
        if (replay_mismatches <= 5)
          fail($sformatf("replay: %s bus byte %03x, expected %03x", bus == 0 ? "cell" : "frame", seen, expected));
      end
    endfunction

    function void mark_unit(int bus, realtime start);
      if (!measuring)
        return;
      if (units[bus] == 0)
        first_start[bus] = start;
      last_start[bus] = start;
      last_end[bus] = $realtime;
      units[bus]++;
    endfunction

    // a complete cell from the cell bus
    function void cell_out(logic [7:0] bytes[53], realtime start);
      logic [31:0] header;
      logic [27:0] key;
      logic [383:0] payload;
      circuit_state state;
      expected_cell item;
      bit matched;
      bit label_ok;
      header = {bytes[0], bytes[1], bytes[2], bytes[3]};
      key = header[31:4];
      for (int i = 0; i < 48; i++)
        payload[383 - 8 * i -: 8] = bytes[5 + i];
      cells_out++;
      mark_unit(0, start);
      if (replay) begin
        for (int i = 0; i < 53; i++)
          replay_byte(0, {3'b000, i == 0, bytes[i]});
        return;
      end
      if (bytes[4] != hec_of(header))
        fail($sformatf("cell bus: hec %02x, expected %02x, label %s", bytes[4], hec_of(header), label_text(key)));
      if (!out_to_circuit.exists(key)) begin
        fail($sformatf("cell bus: cell on label %s that no circuit sends", label_text(key)));
        return;
      end
      state = circuit[out_to_circuit[key]];
      matched = 0;
      while (state.cells.size() > 0) begin
        item = state.cells[0];
        label_ok = item.label == key || (item.has_alternate && item.alternate == key);
        if (label_ok && item.pti_clp == header[3:0] && item.payload == payload) begin
          void'(state.cells.pop_front());
          if (item.has_alternate && item.alternate == key) begin
            foreach (state.cells[i]) begin
              if (state.cells[i].has_alternate) begin
                state.cells[i].label = state.cells[i].alternate;
                state.cells[i].has_alternate = 0;
              end
            end
          end
          matched = 1;
          cells_checked++;
          break;
        end
        if (item.optional) begin
          void'(state.cells.pop_front());
          continue;
        end
        if (lossy) begin
          void'(state.cells.pop_front());
          cells_skipped++;
          continue;
        end
        break;
      end
      if (!matched) begin
        if (state.cells.size() > 0)
          fail($sformatf("cell bus: label %s pti/clp %h payload %h, expected label %s pti/clp %h payload %h",
                         label_text(key), header[3:0], payload[383:320], label_text(state.cells[0].label),
                         state.cells[0].pti_clp, state.cells[0].payload[383:320]));
        else
          fail($sformatf("cell bus: cell on label %s beyond the cells sent (payload %h)", label_text(key),
                         payload[383:320]));
      end
    endfunction

    // a complete frame from the frame bus, label bytes included
    function void frame_out(logic [7:0] bytes[$], bit error, realtime start);
      logic [31:0] label;
      logic [27:0] key;
      int length;
      circuit_state state;
      expected_frame frame;
      bit matched;
      bit same;
      if (replay) begin
        foreach (bytes[i])
          replay_byte(1, {1'b0, 1'b0, !error && i == bytes.size() - 1, i == 0, bytes[i]});
        if (error)
          replay_byte(1, {1'b0, 1'b1, 1'b1, bytes.size() == 0, 8'h00});
        return;
      end
      if (error) begin
        if (abort_allowed)
          aborted_frames++;
        else
          fail($sformatf("frame bus: frame of %0d bytes ends with fb_err", bytes.size()));
        return;
      end
      mark_unit(1, start);
      length = bytes.size() - 4;
      if (length < 0) begin
        fail($sformatf("frame bus: frame of %0d bytes has no label", bytes.size()));
        return;
      end
      label = {bytes[length], bytes[length + 1], bytes[length + 2], bytes[length + 3]};
      key = label[31:4];
      if (label[3:0] != 4'd0)
        fail($sformatf("frame bus: label %08x has pti/clp set", label));
      frame_label_log.push_back(key);
      if (key == management_label) begin
        reply_out(bytes);
        return;
      end
      data_frames_out++;
      if (!out_to_circuit.exists(key)) begin
        fail($sformatf("frame bus: frame of %0d bytes on label %s that no circuit sends", length, label_text(key)));
        return;
      end
      state = circuit[out_to_circuit[key]];
      matched = 0;
      while (state.frames.size() > 0) begin
        frame = state.frames[0];
        same = frame.label == key && frame.data.size() == length;
        if (same) begin
          for (int i = 0; i < length; i++) begin
            if (frame.data[i] != bytes[i]) begin
              same = 0;
              break;
            end
          end
        end
        if (same) begin
          void'(state.frames.pop_front());
          matched = 1;
          frames_checked++;
          break;
        end
        if (frame.optional) begin
          void'(state.frames.pop_front());
          continue;
        end
        if (lossy) begin
          void'(state.frames.pop_front());
          frames_skipped++;
          continue;
        end
        break;
      end
      if (!matched) begin
        if (state.frames.size() > 0)
          fail($sformatf("frame bus: frame of %0d bytes on label %s, expected %0d bytes on %s", length,
                         label_text(key), state.frames[0].data.size(), label_text(state.frames[0].label)));
        else
          fail($sformatf("frame bus: frame of %0d bytes on label %s beyond the frames sent", length,
                         label_text(key)));
      end
    endfunction

    function void reply_out(logic [7:0] bytes[$]);
      logic [63:0] words[5];
      expected_reply reply;
      bit same;
      if (bytes.size() != 44) begin
        fail($sformatf("frame bus: reply of %0d user bytes, expected 40", bytes.size() - 4));
        return;
      end
      for (int w = 0; w < 5; w++) begin
        for (int b = 0; b < 8; b++)
          words[w][63 - 8 * b -: 8] = bytes[8 * w + b];
        reply_log.push_back(words[w]);
      end
      while (replies.size() > 0) begin
        reply = replies[0];
        same = 1;
        for (int w = 0; w < 5; w++)
          if (((words[w] ^ reply.words[w]) & reply.masks[w]) != 64'd0)
            same = 0;
        if (same) begin
          void'(replies.pop_front());
          replies_checked++;
          return;
        end
        if (reply.optional) begin
          void'(replies.pop_front());
          replies_skipped++;
          continue;
        end
        break;
      end
      if (replies.size() == 0) begin
        fail($sformatf("frame bus: reply %016x %016x with no command cell outstanding", words[0], words[1]));
        return;
      end
      for (int w = 0; w < 5; w++)
        if (((words[w] ^ replies[0].words[w]) & replies[0].masks[w]) != 64'd0)
          fail($sformatf("frame bus: reply word %0d is %016x, expected %016x (mask %016x)", w, words[w],
                         replies[0].words[w], replies[0].masks[w]));
      void'(replies.pop_front());
    endfunction

    // every cell, frame and reply owed has come out, or was allowed to go missing
    function void final_check(string where);
      int missing_cells;
      int missing_frames;
      int missing_replies;
      missing_cells = 0;
      missing_frames = 0;
      missing_replies = 0;
      for (int c = 0; c < circuits; c++) begin
        foreach (circuit[c].cells[i])
          if (!circuit[c].cells[i].optional)
            missing_cells++;
        foreach (circuit[c].frames[i])
          if (!circuit[c].frames[i].optional)
            missing_frames++;
        circuit[c].cells.delete();
        circuit[c].frames.delete();
      end
      foreach (replies[i])
        if (!replies[i].optional)
          missing_replies++;
      replies.delete();
      if (lossy) begin
        cells_skipped += missing_cells;
        frames_skipped += missing_frames;
        replies_skipped += missing_replies;
      end
      else if (missing_cells + missing_frames + missing_replies > 0)
        fail($sformatf("%s: %0d cells, %0d frames and %0d replies never came out", where, missing_cells,
                       missing_frames, missing_replies));
    endfunction

  endclass

  barnacle_scoreboard scoreboard = new();

endpackage
