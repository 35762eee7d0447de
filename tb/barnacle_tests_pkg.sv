`timescale 1ns/1ps

package barnacle_tests_pkg;
  import barnacle_tb_pkg::*;
  import barnacle_scoreboard_pkg::*;
  import barnacle_host_pkg::*;

  // the runs, played through the pins that the bench module mirrors
  class barnacle_tests;

    // tap sequences, run by the jtag driver module
    task jtag_run(input int kind);
      jtag_request = kind;
      fork
        begin
          #0;
          ->jtag_start;
        end
      join_none
      @(jtag_done);
    endtask

    task jtag_step(input logic tms_value);
      jtag_request_tms = tms_value;
      jtag_run(jtag_kind_step);
    endtask

    task jtag_hold_tms(input logic value);
      jtag_request_tms = value;
      jtag_run(jtag_kind_hold);
    endtask

    task jtag_reset_by_tms();
      for (int i = 0; i < 5; i++)
        jtag_step(1'b1);
      jtag_step(1'b0);
    endtask

    task jtag_ir_scan(input logic [3:0] instruction, output logic [3:0] captured);
      jtag_request_length = 4;
      jtag_request_in = {124'd0, instruction};
      jtag_run(jtag_kind_shift_ir);
      captured = jtag_request_out[3:0];
    endtask

    task jtag_dr_scan(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
      jtag_request_length = length;
      jtag_request_in = data_in;
      jtag_run(jtag_kind_shift_dr);
      data_out = jtag_request_out;
    endtask

    task jtag_load(input logic [3:0] instruction);
      logic [3:0] captured;
      jtag_ir_scan(instruction, captured);
      if (captured != 4'b0001)
        fail($sformatf("jtag: ir capture %04b, expected 0001", captured));
    endtask

    task cycles(input int count);
      repeat (count) @(clock_rise);
    endtask

    // xoff pins change away from clock edges
    task set_xoff(input logic cell_value, input logic frame_value);
      @(clock_fall);
      #(1.0 + 2.0 * ($urandom_range(0, 99) / 100.0));
      pin_cb_xoff = cell_value;
      pin_fb_xoff = frame_value;
      ->pins_changed;
    endtask


    task finish_run();
      note($sformatf("cells %0d, frames %0d, replies %0d checked; cells skipped %0d, frames skipped %0d",
                     scoreboard.cells_checked, scoreboard.frames_checked, scoreboard.replies_checked,
                     scoreboard.cells_skipped, scoreboard.frames_skipped));
      note($sformatf("most clk edges with a byte after xoff rose: cell bus %0d, frame bus %0d",
                     cell_most_edges_after_xoff, frame_most_edges_after_xoff));
      if (cell_parity_errors > 0)
        note($sformatf("cell bus: %0d cycles with wrong cb_parity", cell_parity_errors));
      $display("FIGURE cycles %0d", cycle);
      if (error_count > 0)
        $display("BENCH FAIL %s: %0d errors", test_name, error_count);
      else
        $display("BENCH PASS");
      $finish;
    endtask



    // chip reset; the buses stay quiet until the initialization sweep has ended
    int reset_generation = 0;
    longint release_cycle = 0;

    task quiet_window(input int generation);
      cycles(1000);
      if (generation == reset_generation)
        quiet_expected = 0;
    endtask

    task assert_reset();
      quiet_expected = 1;
      reset_generation++;
      pin_rst_n = 1'b0;
      ->pins_changed;
      scoreboard.reset_all();
      mgmt_forget();
      line_queue.delete();
      for (int i = 0; i < 8; i++)
        line_put_byte(8'($urandom), 1'b0);
      for (int n = 0; n < counter_count; n++) begin
        counter_read[n] = 0;
        counter_model[n] = 0;
      end
    endtask

    task release_reset();
      int generation;
      pin_rst_n = 1'b1;
      ->pins_changed;
      release_cycle = cycle;
      generation = reset_generation;
      fork
        quiet_window(generation);
      join_none
    endtask

    task chip_reset(input real low_ns);
      assert_reset();
      #(low_ns);
      release_reset();
    endtask

    // line sync after reset; cells arriving before the sweep has ended would be dropped
    task sync_line();
      longint deadline;
      line_put_idle(10);
      deadline = cycle + 5000;
      while ((seen_lcd_alarm !== 1'b0 || cycle < release_cycle + 1150 || line_queue.size() > 0) && cycle < deadline)
        @(clock_rise);
      if (seen_lcd_alarm !== 1'b0)
        fail("lcd_alarm still high after ten idle cells");
    endtask

    // the resets fall after time 0, so that every asynchronous reset sees its edge
    task power_up();
      #(1);
      pin_trst_n = 1'b0;
      pin_rst_n = 1'b0;
      ->pins_changed;
      #(100);
      pin_trst_n = 1'b1;
      ->pins_changed;
      jtag_step(1'b0);
      chip_reset(100);
    endtask

    int free_baseline = 0;

    task bring_up();
      logic [43:0] free;
      power_up();
      sync_line();
      mgmt_read(address_free_cells, free);
      free_baseline = free;
      note($sformatf("free cells after the initialization sweep: %0d", free_baseline));
      if (free_baseline < 1000 || free_baseline > 1024)
        fail($sformatf("free cells after initialization %0d, expected about 1,024", free_baseline));
    endtask

    task wait_line_idle();
      longint deadline;
      deadline = cycle + 200000;
      while (line_queue.size() > 0 && cycle < deadline)
        @(clock_rise);
      cycles(4);
    endtask

    // management through command cells
    int replies_base = 0;

    task mgmt_forget();
      host.forget();
      scoreboard.reply_log.delete();
      replies_base = 0;
    endtask

    // after a phase in which command cells may have been lost
    task mgmt_resync();
      host.replies_owed = 0;
      replies_base = scoreboard.reply_log.size() / 5;
    endtask




    task mgmt_wait(input int index, output logic [63:0] words[5]);
      longint deadline;
      int position;
      position = 5 * (replies_base + index);
      deadline = cycle + 20000;
      while (scoreboard.reply_log.size() < position + 5 && cycle < deadline)
        @(clock_rise);
      if (scoreboard.reply_log.size() < position + 5) begin
        fail($sformatf("management: no reply to command cell %0d", index));
        for (int i = 0; i < 5; i++)
          words[i] = 64'd0;
        return;
      end
      for (int i = 0; i < 5; i++)
        words[i] = scoreboard.reply_log[position + i];
    endtask

    task mgmt_settle();
      logic [63:0] words[5];
      int index;
      index = host.mgmt_flush();
      if (host.replies_owed > 0)
        mgmt_wait(host.replies_owed - 1, words);
    endtask

    task mgmt_read(input logic [15:0] address, output logic [43:0] data);
      logic [63:0] words[5];
      int index;
      void'(host.mgmt_flush());
      host.command(opcode_read, address, 44'd0);
      index = host.mgmt_flush();
      mgmt_wait(index, words);
      data = words[0][43:0];
    endtask

    // counters: each snapshot reads all twenty and keeps the model's count beside them
    int counter_read[counter_count];
    int counter_model[counter_count];
    int counter_read_previous[counter_count];
    int counter_model_previous[counter_count];

    task snapshot();
      logic [63:0] words[5];
      int index[4];
      void'(host.mgmt_flush());
      for (int n = 0; n < counter_count; n++) begin
        counter_read_previous[n] = counter_read[n];
        counter_model_previous[n] = counter_model[n];
        counter_model[n] = scoreboard.model_count[n];
      end
      for (int cell_index = 0; cell_index < 4; cell_index++) begin
        for (int i = 0; i < 5; i++)
          host.command(opcode_read, address_counter + 16'(5 * cell_index + i), 44'd0);
        index[cell_index] = host.replies_owed - 1;
      end
      for (int cell_index = 0; cell_index < 4; cell_index++) begin
        mgmt_wait(index[cell_index], words);
        for (int i = 0; i < 5; i++)
          counter_read[5 * cell_index + i] = words[i][31:0];
      end
    endtask

    function int counter_delta(int number);
      return counter_read[number] - counter_read_previous[number];
    endfunction

    function int model_delta(int number);
      return counter_model[number] - counter_model_previous[number];
    endfunction

    string counter_names[counter_count] = '{"rx_parity_errors", "hec_corrected", "hec_discards", "delineation_losses",
                                            "idle_cells", "fifo_drops", "lookup_misses", "closed_drops", "buffer_drops",
                                            "oam_drops", "frames_good", "frame_crc_errors", "frame_length_errors",
                                            "frame_cap_drops", "frame_timeouts", "cells_sent", "frames_sent",
                                            "mgmt_cells", "mgmt_drops", "sweep_drops"};

    task compare_counters(input string where, input int numbers[$]);
      foreach (numbers[i]) begin
        if (counter_delta(numbers[i]) != model_delta(numbers[i]))
          fail($sformatf("%s: %s rose by %0d, expected %0d", where, counter_names[numbers[i]],
                         counter_delta(numbers[i]), model_delta(numbers[i])));
      end
    endtask

    task expect_delta(input string where, input int number, input int expected);
      if (counter_delta(number) != expected)
        fail($sformatf("%s: %s rose by %0d, expected %0d", where, counter_names[number], counter_delta(number),
                       expected));
    endtask

    // circuits and the lookup table as the host places them










    // traffic


    // keeps the bench no more than a few cells ahead of the line
    task line_pace(input int cells_ahead);
      while (line_queue.size() > 53 * cells_ahead)
        @(clock_rise);
    endtask




    task finish_frames(input int numbers[$]);
      foreach (numbers[i])
        while (host.frame_pending[numbers[i]].size() > 0) begin
          line_pace(3);
          host.send_frame_cell(numbers[i]);
        end
    endtask


    bit background_running = 0;
    bit background_done = 1;
    int background_cells[$];
    int background_frames[$];

    bit background_abort = 0;

    task background_traffic();
      background_done = 0;
      while (background_running && !background_abort) begin
        line_pace(2);
        if (!background_abort)
          host.traffic_step(background_cells, background_frames, 200);
      end
      if (!background_abort)
        finish_frames(background_frames);
      background_done = 1;
    endtask

    // traffic stops where it is, frames unfinished
    task abort_background();
      background_abort = 1;
      while (!background_done)
        @(clock_rise);
      background_abort = 0;
      background_running = 0;
      foreach (background_frames[i])
        host.frame_pending[background_frames[i]].delete();
    endtask

    task start_background(input int cell_circuits[$], input int frame_circuits[$]);
      background_cells = cell_circuits;
      background_frames = frame_circuits;
      background_running = 1;
      fork
        background_traffic();
      join_none
      cycles(1);
    endtask

    task stop_background();
      background_running = 0;
      while (!background_done)
        @(clock_rise);
    endtask

    // every expected cell, frame and reply out, then nothing more for a while
    task drain(input string where, input int limit = 100000, input bit line_running = 1);
      longint deadline;
      void'(host.mgmt_flush());
      if (line_running)
        wait_line_idle();
      deadline = cycle + limit;
      while (scoreboard.outstanding() > 0 && cycle < deadline)
        @(clock_rise);
      cycles(400);
      scoreboard.final_check(where);
    endtask

    // no byte on either bus for the given number of cycles
    task wait_quiet(input int count, input int limit = 200000);
      int quiet;
      longint deadline;
      quiet = 0;
      deadline = cycle + limit;
      while (quiet < count && cycle < deadline) begin
        @(clock_fall);
        if (seen_cb_valid || seen_fb_valid)
          quiet = 0;
        else
          quiet++;
      end
      if (quiet < count)
        fail("buses never went quiet");
    endtask

    task check_free_cells(input string where);
      logic [43:0] free;
      logic [43:0] held;
      mgmt_read(address_free_cells, free);
      mgmt_read(address_frame_cells, held);
      if (free != free_baseline)
        fail($sformatf("%s: %0d free cells, %0d after initialization", where, free, free_baseline));
      if (held != 0)
        fail($sformatf("%s: %0d cells held by unfinished frames", where, held));
    endtask

    // memory bist through the tap
    realtime bist_start_time = 0;
    realtime bist_end_time = 0;

    string macro_names[13] = '{"pay0", "pay1", "pay2", "pay3", "pay4", "pay5", "desc", "reas", "link", "look0",
                               "look1", "look2", "look3"};

    task run_bist(input bit wait_sweep = 1, input logic [12:0] failing = 13'd0);
      logic [127:0] status;
      realtime scan_time;
      longint deadline;
      real bist_cycles;
      jtag_load(instruction_mbist_run);
      bist_start_time = jtag_last_update_time;
      jtag_load(instruction_mbist_status);
      deadline = cycle + 60000;
      status = 128'd0;
      while (!status[13] && cycle < deadline) begin
        scan_time = $realtime;
        jtag_dr_scan(14, 128'd0, status);
      end
      // capture-dr is the third rising tck edge of the scan
      bist_end_time = scan_time + 5.0 * jtag_half_period;
      if (!status[13]) begin
        fail("bist: MBIST_STATUS never showed done");
        return;
      end
      for (int m = 0; m < 13; m++)
        if (status[m] && !failing[m])
          fail($sformatf("bist: macro %s failed", macro_names[m]));
        else if (!status[m] && failing[m])
          fail($sformatf("bist: macro %s passed with a stuck read data bit", macro_names[m]));
      if (failing != 13'd0)
        note($sformatf("bist: MBIST_STATUS %014b", status[13:0]));
      bist_cycles = (bist_end_time - bist_start_time) / clk_period;
      note($sformatf("bist: done within %0.0f clk cycles of MBIST_RUN", bist_cycles));
      if (bist_cycles >= 12000.0)
        fail($sformatf("bist: took %0.0f clk cycles, limit 12,000", bist_cycles));
      scoreboard.clear_queues();
      for (int c = 0; c < circuits; c++)
        host.frame_pending[c].delete();
      if (wait_sweep)
        cycles(1200);
    endtask

    // workload: line rate, drain figures, bist
    int all_counters_exact[$] = '{rx_parity_errors, hec_corrected, hec_discards, delineation_losses, fifo_drops,
                                  lookup_misses, closed_drops, buffer_drops, oam_drops, frames_good, frame_crc_errors,
                                  frame_length_errors, frame_cap_drops, frame_timeouts, mgmt_drops, sweep_drops};

    task configure(input int first_cell, input int cell_count, input int first_frame, input int frame_count,
                             output int cell_circuits[$], output int frame_circuits[$]);
      for (int i = 0; i < cell_count; i++) begin
        host.open_circuit(first_cell + i, mode_cell);
        cell_circuits.push_back(first_cell + i);
      end
      for (int i = 0; i < frame_count; i++) begin
        host.open_circuit(first_frame + i, mode_frame);
        frame_circuits.push_back(first_frame + i);
      end
      mgmt_settle();
    endtask

    task release_both_xoff();
      @(clock_fall);
      #(2.0);
      pin_cb_xoff = 1'b0;
      pin_fb_xoff = 1'b0;
      ->pins_changed;
    endtask

    task test_workload();
      int cell_circuits[$];
      int frame_circuits[$];
      logic [43:0] value;
      real cell_rate;
      real frame_rate;
      real dequeue;
      realtime first;
      realtime last;
      int units;

      bring_up();
      configure(1, 40, 100, 16, cell_circuits, frame_circuits);
      host.open_cam_circuit(200, 201);
      for (int i = 200; i < 205; i++)
        if (host.circuit_mode[i] == mode_cell)
          cell_circuits.push_back(i);
      mgmt_settle();
      snapshot();

      // full line rate, mixed traffic with management reads in between
      note("full line rate, mixed traffic with management reads in between");
      line_gap_every = 27;
      for (int i = 0; i < 320; i++) begin
        line_pace(2);
        host.traffic_step(cell_circuits, frame_circuits, 300);
        if (i % 64 == 63) begin
          host.command(opcode_read, address_circuit + 16'(cell_circuits[0]), 44'd0);
          host.command(opcode_read, address_counter + 16'(frames_good), 44'd0);
          void'(host.mgmt_flush());
        end
      end
      finish_frames(frame_circuits);
      drain("workload line rate");
      snapshot();
      compare_counters("workload line rate", all_counters_exact);
      line_gap_every = 0;

      // bus-limited rates: a backlog of full cells on each bus
      note("bus-limited rates: a backlog of full cells on each bus");
      set_xoff(1'b1, 1'b1);
      for (int i = 0; i < 24; i++) begin
        line_pace(4);
        host.send_cell(cell_circuits[i % cell_circuits.size()]);
      end
      for (int i = 0; i < 6; i++) begin
        line_pace(4);
        host.send_frame(frame_circuits[i], 4 * 48 - 8);
      end
      wait_line_idle();
      cycles(300);
      scoreboard.measure_start();
      release_both_xoff();
      drain("workload full cells");
      scoreboard.measuring = 0;
      cell_rate = (scoreboard.last_end[0] - scoreboard.first_start[0]) / clk_period / scoreboard.units[0];
      frame_rate = (scoreboard.last_end[1] - scoreboard.first_start[1]) / clk_period / 24.0;
      $display("FIGURE cell_bus_cycles_per_cell %0.2f", cell_rate);
      $display("FIGURE frame_bus_cycles_per_cell %0.2f", frame_rate);
      if (scoreboard.units[0] != 24 || scoreboard.units[1] != 6)
        fail($sformatf("workload full cells: %0d cells and %0d frames measured", scoreboard.units[0],
                       scoreboard.units[1]));

      // dequeue drain: cells on the cell bus, one-cell frames of at most 20 bytes on the frame bus
      note("dequeue drain: cells on the cell bus, one-cell frames of at most 20 bytes on the frame bus");
      set_xoff(1'b1, 1'b1);
      for (int i = 0; i < 280; i++) begin
        line_pace(4);
        if (i % 7 < 2)
          host.send_cell(cell_circuits[$urandom_range(0, cell_circuits.size() - 1)]);
        else
          host.send_frame(frame_circuits[$urandom_range(0, frame_circuits.size() - 1)], $urandom_range(1, 20));
      end
      wait_line_idle();
      cycles(300);
      scoreboard.measure_start();
      release_both_xoff();
      drain("workload dequeue drain");
      scoreboard.measuring = 0;
      units = scoreboard.units[0] + scoreboard.units[1];
      first = scoreboard.first_start[0] < scoreboard.first_start[1] ? scoreboard.first_start[0] : scoreboard.first_start[1];
      last = scoreboard.last_start[0] > scoreboard.last_start[1] ? scoreboard.last_start[0] : scoreboard.last_start[1];
      if (units != 280)
        fail($sformatf("workload dequeue drain: %0d units measured, 280 sent", units));
      dequeue = (last - first) / clk_period / (units - 1);
      $display("FIGURE dequeue_cycles %0.2f", dequeue);
      if (dequeue > 24.0)
        fail($sformatf("workload: %0.2f cycles per dequeue, goal 24", dequeue));
      check_free_cells("workload after the drain");
      snapshot();
      compare_counters("workload drain", all_counters_exact);
      if (counter_delta(cells_sent) < 0)
        fail("workload: cells_sent went down");

      // bist through the tap, the power window
      note("bist through the tap, the power window");
      run_bist();
      $display("FIGURE bist_start_ns %0.0f", bist_start_time);
      $display("FIGURE bist_end_ns %0.0f", bist_end_time);
    endtask

    // a command cell among back-to-back cells: the cells behind it are the other traffic that the interface
    // allows in place of idle cells, and its reply is owed like any cell, so a drop of it is counted as missing
    task command_cell_in_burst();
      logic [383:0] payload;
      logic [63:0] words[5];
      logic [63:0] masks[5];
      payload = 384'd0;
      for (int i = 0; i < 5; i++) begin
        words[i] = 64'd0;
        masks[i] = {64{1'b1}};
        if (i < host.command_words.size()) begin
          payload[383 - 64 * i -: 64] = host.command_words[i];
          words[i] = host.command_expect[i];
          masks[i] = host.command_mask[i];
        end
      end
      host.command_words.delete();
      host.command_expect.delete();
      host.command_mask.delete();
      line_put_cell(management_vpi, management_vci, 3'd0, 1'b0, payload);
      scoreboard.expect_reply(words, masks, 0);
      scoreboard.model_count[mgmt_cells]++;
    endtask

    // overload: rx_clk at 4 ns, cells faster than the queue manager accepts them
    task test_overload();
      int cell_circuits[$];
      int frame_circuits[$];
      realtime burst_start;
      realtime burst_end;
      int sent;
      int accepted;
      int dropped;
      real enqueue;

      rx_period = 4.0;
      bring_up();
      configure(1, 16, 100, 8, cell_circuits, frame_circuits);
      snapshot();

      sent = 0;
      scoreboard.lossy = 1;
      line_timing_first = 1;
      for (int i = 0; i < 400; i++) begin
        line_pace(3);
        if (i % 100 == 50) begin
          host.command(opcode_read, address_counter + 16'(fifo_drops), 44'd0);
          command_cell_in_burst();
        end
        else if (i % 5 < 3)
          host.send_cell(cell_circuits[$urandom_range(0, cell_circuits.size() - 1)]);
        else
          host.send_frame(frame_circuits[$urandom_range(0, frame_circuits.size() - 1)], $urandom_range(1, 20));
        sent++;
      end
      wait_line_idle();
      burst_start = line_first_byte_time;
      burst_end = line_last_byte_time;
      wait_quiet(2000);
      scoreboard.final_check("overload");
      scoreboard.lossy = 0;
      mgmt_resync();
      snapshot();
      dropped = counter_delta(fifo_drops) + counter_delta(buffer_drops);
      accepted = sent - dropped;
      note($sformatf("overload: %0d cells sent, %0d dropped at the fifo, %0d for buffers", sent,
                     counter_delta(fifo_drops), counter_delta(buffer_drops)));
      if (scoreboard.cells_skipped + scoreboard.frames_skipped + scoreboard.replies_skipped != dropped)
        fail($sformatf("overload: %0d cells missing at the buses, drop counters say %0d",
                       scoreboard.cells_skipped + scoreboard.frames_skipped + scoreboard.replies_skipped, dropped));
      if (counter_delta(fifo_drops) == 0)
        fail("overload: no cell was dropped, so the queue manager was not overloaded");
      if (counter_delta(buffer_drops) != 0)
        fail("overload: buffer drops, so the figure measures the buffer");
      compare_counters("overload", '{lookup_misses, closed_drops, oam_drops, frame_crc_errors, frame_length_errors});
      enqueue = (burst_end - burst_start + rx_period) / clk_period / accepted;
      $display("FIGURE enqueue_cycles %0.2f", enqueue);
      if (enqueue > 24.0)
        fail($sformatf("overload: %0.2f cycles per accepted cell, goal 24", enqueue));
      check_free_cells("overload after the drain");
    endtask



    task wait_cells_sent(input int count);
      longint deadline;
      deadline = cycle + 100000;
      while (line_cells_sent < count && cycle < deadline)
        @(clock_rise);
      if (line_cells_sent < count)
        fail("line: cells never left the driver");
    endtask





    // seven idle cells from hunt: sync is reached on the seventh, never before
    task check_delta(input string where);
      int base;
      base = line_cells_sent;
      line_put_idle(7);
      wait_cells_sent(base + 6);
      if (seen_lcd_alarm !== 1'b1)
        fail($sformatf("%s: sync before the seventh correct header", where));
      wait_cells_sent(base + 7);
      cycles(30);
      if (seen_lcd_alarm !== 1'b0)
        fail($sformatf("%s: no sync after seven correct headers", where));
    endtask

    task test_delineation();
      int cell_circuits[$];
      int frame_circuits[$];
      int base;
      logic [39:0] error;

      power_up();
      line_gap_every = 27;
      cycles(20);

      // hunt: headers with hec errors never lead to sync
      note("hunt: headers with hec errors never lead to sync");
      alarm_where = "hec errors in hunt";
      alarm_expect = 1;
      for (int i = 0; i < 12; i++)
        line_put_cell(12'($urandom), 16'($urandom), 3'd0, 1'b0, random_payload(), host.multiple_error());
      host.put_clean_noise(60);
      wait_line_idle();
      alarm_expect = -1;
      check_delta("delta from hunt");
      while (cycle < release_cycle + 1150)
        @(clock_rise);
      configure(1, 2, 100, 0, cell_circuits, frame_circuits);
      snapshot();

      // sync: correction mode, then detection mode until an error-free header
      note("sync: correction mode, then detection mode until an error-free header");
      alarm_where = "header errors in sync";
      alarm_expect = 0;
      host.line_cell(host.circuit_in_label[1], 3'd0, 1'b0, random_payload(), host.single_error(8, 39), 53'd0, 1);
      host.line_cell(host.circuit_in_label[1], 3'd0, 1'b0, random_payload(), host.single_error(8, 39), 53'd0, 0);
      host.line_cell(host.circuit_in_label[1], 3'd1, 1'b0, random_payload());
      host.line_cell(host.circuit_in_label[1], 3'd0, 1'b1, random_payload(), host.single_error(0, 7), 53'd0, 1);
      host.line_cell(host.circuit_in_label[1], 3'd2, 1'b0, random_payload());
      host.line_cell(host.circuit_in_label[1], 3'd0, 1'b0, random_payload(), host.multiple_error(), 53'd0, 0);
      host.line_cell(host.circuit_in_label[1], 3'd0, 1'b0, random_payload(), host.single_error(0, 39), 53'd0, 0);
      host.line_cell(host.circuit_in_label[1], 3'd3, 1'b0, random_payload());
      host.line_cell(host.circuit_in_label[1], 3'd0, 1'b0, random_payload(), host.single_error(8, 39), 53'd0, 1);
      host.line_cell(host.circuit_in_label[1], 3'd0, 1'b0, random_payload());
      scoreboard.model_count[hec_corrected] += 3;
      scoreboard.model_count[hec_discards] += 3;
      drain("header correction");
      snapshot();
      compare_counters("header correction", '{rx_parity_errors, hec_corrected, hec_discards, delineation_losses,
                                              lookup_misses});

      // idle cells, misses, parity errors and descrambling of plain patterns
      note("idle cells, misses, parity errors and descrambling of plain patterns");
      line_put_idle(10);
      scoreboard.model_count[idle_cells] += 10;
      for (int i = 0; i < 3; i++)
        host.line_cell(host.new_label(), 3'd0, 1'b0, random_payload());
      host.line_cell(host.circuit_in_label[2], 3'd0, 1'b0, {384{1'b0}}, 40'd0, 53'h10_0000_0000_0005);
      host.line_cell(host.circuit_in_label[2], 3'd0, 1'b0, {384{1'b1}}, 40'd0, 53'h00_0000_0000_0010);
      host.line_cell(host.circuit_in_label[2], 3'd0, 1'b0, {48{8'hA5}});
      host.line_cell(host.circuit_in_label[2], 3'd0, 1'b0, random_payload(), 40'd0, 53'h1F_FFFF_FFFF_FFFF);
      scoreboard.model_count[rx_parity_errors] += 57;
      drain("idle, misses and parity");
      snapshot();
      compare_counters("idle, misses and parity", '{rx_parity_errors, hec_corrected, hec_discards, idle_cells,
                                                    lookup_misses, delineation_losses});

      // alpha: six errored headers keep sync
      note("alpha: six errored headers keep sync");
      for (int i = 0; i < 6; i++)
        host.line_cell(host.circuit_in_label[1], 3'd0, 1'b0, random_payload(), host.multiple_error(), 53'd0, 0);
      host.line_cell(host.circuit_in_label[1], 3'd0, 1'b0, random_payload());
      scoreboard.model_count[hec_discards] += 6;
      drain("six errored headers");
      alarm_expect = -1;
      snapshot();
      compare_counters("six errored headers", '{hec_discards, delineation_losses, hec_corrected});

      // seven lose it
      note("seven lose it");
      wait_line_idle();
      base = line_cells_sent;
      for (int i = 0; i < 7; i++)
        line_put_cell(host.circuit_in_label[1][27:16], host.circuit_in_label[1][15:0], 3'd0, 1'b0, random_payload(),
                      host.multiple_error());
      host.put_clean_noise(60);
      wait_cells_sent(base + 6);
      if (seen_lcd_alarm !== 1'b0)
        fail("alpha: sync lost before the seventh errored header");
      wait_cells_sent(base + 7);
      cycles(30);
      if (seen_lcd_alarm !== 1'b1)
        fail("alpha: sync kept after seven errored headers");

      // presync: four correct headers, one error, and the count starts again
      note("presync: four correct headers, one error, and the count starts again");
      line_put_idle(4);
      host.put_clean_bad_cell();
      wait_line_idle();
      check_delta("delta after an error in presync");
      alarm_where = "after resync";
      alarm_expect = 0;
      for (int i = 0; i < 6; i++)
        host.send_cell(1 + i % 2);
      drain("after resync");
      snapshot();
      expect_delta("alpha", delineation_losses, 1);
      if (counter_delta(hec_discards) < 6 || counter_delta(hec_discards) > 7)
        fail($sformatf("alpha: hec_discards rose by %0d, expected 6 or 7", counter_delta(hec_discards)));
      alarm_expect = -1;
      line_gap_every = 0;
    endtask

    // frames: aal5 reassembly, pad and trailer strip, labels
    task wait_frame_start();
      longint deadline;
      deadline = cycle + 20000;
      do
        @(clock_fall);
      while (!(seen_fb_valid && seen_fb_sop) && cycle < deadline);
      if (!(seen_fb_valid && seen_fb_sop))
        fail($sformatf("frame bus: no frame started (cycle %0d, deadline %0d, valid %b sop %b)", cycle, deadline, seen_fb_valid, seen_fb_sop));
    endtask


    task test_frames();
      int cell_circuits[$];
      int frame_circuits[$];
      int a;
      int b;
      int c;
      int lengths[$] = '{41, 47, 88, 89, 96, 136, 137, 1000};
      int one_cell[$] = '{1, 20, 40};
      int log_start;
      logic [27:0] order[3];

      bring_up();
      configure(10, 1, 20, 3, cell_circuits, frame_circuits);
      a = frame_circuits[0];
      b = frame_circuits[1];
      c = frame_circuits[2];
      snapshot();

      // one-cell frames, each alone in the chip
      note("one-cell frames, each alone in the chip");
      foreach (one_cell[i]) begin
        host.send_frame(a, one_cell[i]);
        drain("one-cell frame");
      end

      // pad placement, the pad spilling into the second-to-last cell
      note("pad placement, the pad spilling into the second-to-last cell");
      foreach (lengths[i]) begin
        host.send_frame(b, lengths[i]);
        host.send_cell(cell_circuits[0]);
      end
      drain("pad placement");

      // bad crc and bad length are freed, the next frame on the circuit is good
      note("bad crc and bad length are freed, the next frame on the circuit is good");
      host.send_frame(a, 100, frame_bad_crc);
      host.send_frame(a, 60);
      host.send_frame(b, 100, frame_bad_length, 40);
      host.send_frame(b, 100, frame_bad_length, 300);
      host.send_frame(b, 10);
      drain("bad frames");
      snapshot();
      compare_counters("frames", all_counters_exact);

      // oam cells in mid-frame are dropped and counted, the frame stays good
      note("oam cells in mid-frame are dropped and counted, the frame stays good");
      host.send_frame(c, 130, frame_plain, -1, 0);
      host.send_frame(c, 40, frame_plain, -1, 0);
      host.build_frame(c, 180, frame_plain, -1, 1);
      while (host.frame_pending[c].size() > 0)
        host.send_frame_cell(c);
      drain("oam in mid-frame");

      // the cap on cells held by unfinished frames
      note("the cap on cells held by unfinished frames");
      // end-of-frame cells pass the cap, so a lone frame of cap + 1 cells is good
      host.set_frame_cap(6);
      host.send_frame(a, 6 * 48 - 8);
      host.send_frame(a, 7 * 48 - 8);
      host.send_frame(a, 8 * 48 - 8);
      host.send_frame(a, 50);
      host.build_frame(b, 5 * 48 - 8);
      host.build_frame(c, 4 * 48 - 8);
      for (int i = 0; i < 4; i++)
        host.send_frame_cell(b);
      for (int i = 0; i < 3; i++)
        host.send_frame_cell(c);
      host.send_frame_cell(b);
      host.send_frame(c, 30);
      host.set_frame_cap(512);
      drain("frame cap");
      snapshot();
      compare_counters("frame cap and oam", all_counters_exact);

      // frames of two circuits completing back to back, a reply between them
      note("frames of two circuits completing back to back, a reply between them");
      host.build_frame(a, 3 * 48 - 8);
      host.build_frame(b, 2 * 48 - 8);
      host.send_frame_cell(a);
      host.send_frame_cell(b);
      host.send_frame_cell(a);
      log_start = scoreboard.frame_label_log.size();
      host.send_frame_cell(a);
      host.command(opcode_read, address_id, 44'd0);
      void'(host.mgmt_flush());
      host.send_frame_cell(b);
      drain("back to back");
      if (scoreboard.frame_label_log.size() < log_start + 3)
        fail("back to back: fewer than three frames");
      else begin
        for (int i = 0; i < 3; i++)
          order[i] = scoreboard.frame_label_log[log_start + i];
        if (order[0] != host.circuit_out_label[a] || order[1] != management_label || order[2] != host.circuit_out_label[b])
          fail($sformatf("back to back: frames on %s, %s, %s", label_text(order[0]), label_text(order[1]),
                         label_text(order[2])));
      end

      // the next frame is spliced while the streamer holds the queue's last frame
      note("the next frame is spliced while the streamer holds the queue's last frame");
      host.send_frame(a, 2 * 48 - 8);
      wait_frame_start();
      set_xoff(1'b0, 1'b1);
      host.send_frame(b, 30);
      wait_line_idle();
      cycles(200);
      set_xoff(1'b0, 1'b0);
      host.send_frame(c, 10);
      drain("splice behind the streamer");
      host.send_frame(a, 2 * 48 - 8);
      host.send_frame(b, 5);
      host.send_frame(c, 2 * 48 - 8);
      host.send_frame(a, 1);
      drain("frames back to back on the line");

      snapshot();
      compare_counters("frames", all_counters_exact);
      check_free_cells("frames");
    endtask

    // exhaustion: the cap, then the whole buffer held by unfinished frames
    task test_exhaust();
      int cell_circuits[$];
      int frame_circuits[$];
      int c1;
      int c2;
      int f1;
      int f2;
      logic [43:0] value;
      int free;
      int skipped_frames;
      longint deadline;

      rx_period = 5.2;
      bring_up();
      configure(1, 2, 20, 2, cell_circuits, frame_circuits);
      c1 = cell_circuits[0];
      c2 = cell_circuits[1];
      f1 = frame_circuits[0];
      f2 = frame_circuits[1];
      snapshot();

      // a frame over the cap is freed, the cell-mode circuit beside it is served
      note("a frame over the cap is freed, the cell-mode circuit beside it is served");
      host.set_frame_cap(100);
      host.build_frame(f1, 130 * 48 - 8);
      for (int i = 0; i < 130; i++) begin
        line_pace(3);
        host.send_frame_cell(f1);
        if (i % 10 == 5)
          host.send_cell(c1);
      end
      host.send_frame(f1, 500);
      drain("over the cap");
      snapshot();
      compare_counters("over the cap", all_counters_exact);
      expect_delta("over the cap", frame_cap_drops, 1);

      // unfinished frames take every buffer but the reserve
      note("unfinished frames take every buffer but the reserve");
      host.set_frame_cap(2047);
      host.build_frame(f1, 1100 * 48 - 8);
      host.build_frame(f2, 60 * 48 - 8);
      for (int i = 0; i < 1000; i++) begin
        line_pace(3);
        host.send_frame_cell(f1);
      end
      wait_line_idle();
      cycles(100);
      mgmt_read(address_free_cells, value);
      free = value;
      mgmt_read(address_frame_cells, value);
      note($sformatf("exhaustion: %0d free cells with %0d held by an unfinished frame", free, value));
      if (value != 1000)
        fail($sformatf("exhaustion: %0d cells held by unfinished frames, 1,000 sent", value));
      // the read leaves out the cell of its own reply, so free + 1 cells are free
      if (free - 1 > 59)
        fail($sformatf("exhaustion: %0d free cells, the reserve is not near", free));
      for (int i = 0; i < free - 1 && i < 59; i++) begin
        line_pace(3);
        host.send_frame_cell(f2);
      end
      wait_line_idle();
      cycles(100);
      mgmt_read(address_free_cells, value);
      note($sformatf("exhaustion: %0d free cells beside the reply's, the two reserved left", value));
      if (value != 1)
        fail($sformatf("exhaustion: %0d free cells beside the reply's, expected 1 (the two reserved)", value));

      // no buffer: the cell-mode cell is dropped, the management read still answered
      note("no buffer: the cell-mode cell is dropped, the management read still answered");
      scoreboard.lossy = 1;
      host.send_cell(c1);
      wait_line_idle();
      mgmt_read(address_id, value);
      if (value[31:0] != {16'h0B0C, 8'd1, 8'(cam_entries)})
        fail($sformatf("exhaustion: ID read %08x while the buffer is full", value[31:0]));

      // the long frame finds no buffer and is freed; it discards up to its end
      note("the long frame finds no buffer and is freed; it discards up to its end");
      while (host.frame_pending[f1].size() > 0) begin
        line_pace(3);
        host.send_frame_cell(f1);
      end
      for (int i = 0; i < 5; i++)
        host.send_cell(c1);
      while (host.frame_pending[f2].size() > 0) begin
        line_pace(3);
        host.send_frame_cell(f2);
        if (host.frame_pending[f2].size() % 20 == 0)
          host.send_cell(c2);
      end
      wait_line_idle();
      wait_quiet(1000);
      skipped_frames = scoreboard.frames_skipped;
      scoreboard.final_check("exhaustion");
      scoreboard.lossy = 0;
      if (scoreboard.cells_skipped != 1)
        fail($sformatf("exhaustion: %0d cell-mode cells lost, expected the one sent with no buffer",
                       scoreboard.cells_skipped));
      if (scoreboard.frames_skipped != 1)
        fail($sformatf("exhaustion: %0d frames lost, expected only the long one", scoreboard.frames_skipped));
      snapshot();
      if (counter_delta(buffer_drops) < 1 || counter_delta(buffer_drops) + counter_delta(frame_cap_drops) != 2)
        fail($sformatf("exhaustion: buffer_drops rose by %0d and frame_cap_drops by %0d, expected two drops in all",
                       counter_delta(buffer_drops), counter_delta(frame_cap_drops)));
      expect_delta("exhaustion", frames_good, 1);
      expect_delta("exhaustion", mgmt_drops, 0);
      check_free_cells("exhaustion");
      scoreboard.model_count[frames_good] = scoreboard.model_count[frames_good] - 1;
      for (int n = 0; n < counter_count; n++)
        counter_model[n] = scoreboard.model_count[n];

      // an idle circuit's cell leaves at once, checked byte for byte
      note("an idle circuit's cell leaves at once, checked byte for byte");
      host.send_cell(c2);
      drain("idle circuit");
      host.send_frame(f2, 20);
      drain("lone end-of-frame cell");

      // an unfinished frame left idle is freed by the timeout sweep
      note("an unfinished frame left idle is freed by the timeout sweep");
      host.command(opcode_write, address_frame_timeout, 44'd1);
      host.build_frame(f2, 5 * 48 - 8);
      for (int i = 0; i < 3; i++)
        host.send_frame_cell(f2);
      host.frame_pending[f2].delete();
      snapshot();
      deadline = cycle + 52000;
      value = 0;
      while (value == 0 && cycle < deadline) begin
        cycles(8000);
        mgmt_read(address_counter + 16'(frame_timeouts), value);
        value = value - counter_read[frame_timeouts];
      end
      if (value != 1)
        fail($sformatf("timeout: frame_timeouts rose by %0d, expected 1", value));
      mgmt_read(address_frame_cells, value);
      if (value != 0)
        fail($sformatf("timeout: %0d cells still held by unfinished frames", value));
      host.command(opcode_write, address_frame_timeout, 44'd0);
      host.close_circuit(f2, 0);
      host.write_config(f2, mode_frame, host.circuit_out_label[f2]);
      host.send_frame(f2, 100);
      drain("after the timeout");
      check_free_cells("after the timeout");
    endtask

    // management: reads and writes in mid-traffic, refusals, close with a backlog, the cam
    task read_expect(input string where, input logic [15:0] address, input logic [43:0] expected,
                               input logic [43:0] mask = {44{1'b1}});
      logic [43:0] value;
      mgmt_read(address, value);
      if (((value ^ expected) & mask) != 44'd0)
        fail($sformatf("%s: address %04x reads %011x, expected %011x", where, address, value & mask,
                       expected & mask));
    endtask

    task test_mgmt();
      int cell_circuits[$];
      int frame_circuits[$];
      int busy[$];
      int unused;
      logic [38:0] entry;
      logic [27:0] label;
      logic [27:0] old_label;
      logic [63:0] words[5];
      logic [63:0] masks[5];
      logic [383:0] payload;
      logic [43:0] value;
      int index;
      int held[$];
      int read_circuits[$];
      int read_indexes[$];
      int shortfall[int];
      int short_total;
      int number;
      int no_cells[$];

      bring_up();
      configure(1, 8, 20, 2, cell_circuits, frame_circuits);
      host.open_cam_circuit(30, 31);
      mgmt_settle();
      snapshot();
      busy = '{1, 2, 3, 4, 30};
      for (int i = 31; i < 35; i++)
        if (host.circuit_mode[i] == mode_cell)
          busy.push_back(i);
      start_background(busy, '{20});

      // registers and tables while traffic flows
      note("registers and tables while traffic flows");
      read_expect("id", address_id, {12'd0, 16'h0B0C, 8'd1, 8'(cam_entries)});
      read_expect("status", address_status, 44'h2, 44'hF);
      do
        unused = $urandom_range(0, 2047);
      while (scoreboard.table_entry[unused][38]);
      entry = {1'b0, 28'($urandom), 10'($urandom)};
      host.write_table(unused, entry);
      read_expect("table entry", 16'(unused), {5'd0, entry});
      label = host.new_label();
      host.write_table(host.place(label), {1'b1, label, 10'd9});
      read_expect("circuit never configured", address_circuit + 16'd9, 44'd0);
      host.write_table(2048 + cam_entries - 1, {1'b0, 28'h1234567, 10'd77});
      read_expect("cam entry", address_cam + 16'(cam_entries - 1), {5'd0, 1'b0, 28'h1234567, 10'd77});
      host.command(opcode_write, address_cam + 16'(cam_entries), 44'd5);
      host.command(opcode_read, address_cam + 16'h1F, 44'd0);
      host.command(opcode_write, address_free_cells, 44'd5);
      host.command(opcode_read, 16'h3000, 44'd0);
      host.command(4'd5, address_id, 44'd0);
      mgmt_settle();
      host.set_frame_cap(300);
      host.command(opcode_write, address_frame_timeout, 44'd0);
      host.command(opcode_write, 16'h2006, 44'd1);
      host.command(opcode_write, address_id, 44'd1);
      host.command(opcode_close, address_id, 44'd0);
      mgmt_settle();
      read_expect("frame cap", address_frame_cap, 44'd300);
      read_expect("frame timeout", address_frame_timeout, 44'd0);
      host.set_frame_cap(512);

      // the list ends at the first opcode 0; later words are neither run nor echoed
      note("the list ends at the first opcode 0; later words are neither run nor echoed");
      payload = 384'd0;
      payload[383 -: 64] = {opcode_read, address_frame_cap, 44'd0};
      payload[319 -: 64] = 64'd0;
      payload[255 -: 64] = {opcode_write, address_frame_cap, 44'd100};
      payload[191 -: 64] = {opcode_close, address_circuit + 16'd1, 44'd0};
      for (int i = 0; i < 5; i++) begin
        words[i] = 64'd0;
        masks[i] = {64{1'b1}};
      end
      words[0] = {opcode_read, address_frame_cap, 44'd512};
      void'(host.mgmt_flush());
      line_put_cell(management_vpi, management_vci, 3'd0, 1'b0, payload);
      scoreboard.expect_reply(words, masks, 0);
      scoreboard.model_count[mgmt_cells]++;
      host.replies_owed++;
      read_expect("end of list", address_frame_cap, 44'd512);

      // a label write in mid-traffic is not undone by queue operations
      note("a label write in mid-traffic is not undone by queue operations");
      old_label = host.circuit_out_label[1];
      host.write_config(1, mode_cell, host.new_label());
      cycles(3000);
      read_expect("label write in mid-traffic", address_circuit + 16'd1, {14'd0, mode_cell, host.circuit_out_label[1]},
                  {14'd0, 30'h3FFFFFFF});
      read_expect("circuit read in mid-traffic", address_circuit + 16'd2, {14'd0, mode_cell, host.circuit_out_label[2]},
                  {14'd0, 30'h3FFFFFFF});
      for (int i = 0; i < 3; i++)
        host.line_cell(label, 3'd0, 1'b0, random_payload());
      stop_background();
      drain("management in mid-traffic");
      snapshot();
      compare_counters("management in mid-traffic", all_counters_exact);

      // a mode change is refused while the queue or a partial frame holds cells
      note("a mode change is refused while the queue or a partial frame holds cells");
      set_xoff(1'b1, 1'b0);
      for (int i = 0; i < 5; i++)
        host.send_cell(5);
      host.build_frame(21, 3 * 48 - 8);
      host.send_frame_cell(21);
      host.send_frame_cell(21);
      wait_line_idle();
      cycles(200);
      host.write_config(5, mode_frame, host.circuit_out_label[5], 0);
      host.write_config(21, mode_cell, host.circuit_out_label[21], 0);
      mgmt_settle();
      mgmt_read(address_circuit + 16'd5, value);
      if (value[29:0] != {mode_cell, host.circuit_out_label[5]} || value[40:30] < 3 || value[40:30] > 5)
        fail($sformatf("refused mode change: circuit 5 reads mode %0d, count %0d", value[29:28], value[40:30]));
      read_expect("refused mode change", address_circuit + 16'd21, {14'd0, mode_frame, host.circuit_out_label[21]},
                  {14'd0, 30'h3FFFFFFF});
      host.send_frame_cell(21);
      set_xoff(1'b0, 1'b0);
      drain("refused mode change");
      host.write_config(5, mode_frame, host.new_label());
      host.send_frame(5, 70);
      drain("mode change on an empty queue");

      // close a cell-mode circuit with 100 cells queued, reuse it at once
      note("close a cell-mode circuit with 100 cells queued, reuse it at once");
      set_xoff(1'b1, 1'b0);
      for (int i = 0; i < 100; i++) begin
        line_pace(3);
        host.send_cell(6);
      end
      wait_line_idle();
      cycles(200);
      old_label = host.circuit_in_label[6];
      host.write_table(host.circuit_address[6], 39'd0);
      host.close_circuit(6, 2);
      mgmt_settle();
      read_expect("closed circuit", address_circuit + 16'd6, {11'd0, 3'd0, mode_closed, host.circuit_out_label[6]},
                  {11'h7FF, 3'd0, 2'b11, 28'd0});
      label = host.new_label();
      host.open_circuit_at(6, mode_cell, label, host.place(label));
      for (int i = 0; i < 20; i++)
        host.send_cell(6);
      host.line_cell(old_label, 3'd0, 1'b0, random_payload());
      wait_line_idle();
      cycles(200);
      set_xoff(1'b0, 1'b0);
      drain("close with a backlog");
      snapshot();
      compare_counters("close with a backlog", all_counters_exact);
      check_free_cells("close with a backlog");

      // replies while a quarter of all circuits hold cells: the sweep reads one circuit per round, so many
      // replies follow a round whose sweep or management read found a queue that is not empty
      note("replies while a quarter of all circuits hold cells behind cb_xoff");
      for (number = 40; number < circuits; number += 4) begin
        line_pace(3);
        host.open_circuit(number, mode_cell);
        held.push_back(number);
      end
      mgmt_settle();
      snapshot();
      set_xoff(1'b1, 1'b0);
      for (int copy = 0; copy < 2; copy++) begin
        foreach (held[i]) begin
          line_pace(3);
          host.send_cell(held[i]);
        end
      end
      wait_line_idle();
      cycles(200);
      for (int command_cell = 0; command_cell < 64; command_cell++) begin
        for (int i = 0; i < 5; i++) begin
          number = held[$urandom_range(0, held.size() - 1)];
          read_circuits.push_back(number);
          host.command(opcode_read, address_circuit + 16'(number), 44'd0);
        end
        read_indexes.push_back(host.replies_owed - 1);
        line_pace(3);
        host.traffic_step(no_cells, frame_circuits, 200);
      end
      finish_frames(frame_circuits);

      // two cells each, less at most two in the serializer, the same count on every read
      foreach (read_indexes[command_cell]) begin
        mgmt_wait(read_indexes[command_cell], words);
        for (int i = 0; i < 5; i++) begin
          number = read_circuits[5 * command_cell + i];
          value = words[i][43:0];
          if (words[i][63:60] != opcode_read)
            continue;
          if (value[29:0] != {mode_cell, host.circuit_out_label[number]} || value[40:30] > 2)
            fail($sformatf("held queues: circuit %0d reads mode %0d, label %s, count %0d", number, value[29:28],
                           label_text(value[27:0]), value[40:30]));
          else if (shortfall.exists(number) && shortfall[number] != 2 - value[40:30])
            fail($sformatf("held queues: circuit %0d count %0d, read before as %0d", number, value[40:30],
                           2 - shortfall[number]));
          else
            shortfall[number] = 2 - value[40:30];
        end
      end
      short_total = 0;
      foreach (shortfall[n])
        short_total += shortfall[n];
      if (short_total > 2)
        fail($sformatf("held queues: %0d cells missing from the counts read, at most 2 in the serializer",
                       short_total));
      note($sformatf("held queues: %0d command cells read %0d circuits", read_indexes.size(), shortfall.size()));
      set_xoff(1'b0, 1'b0);
      drain("replies over held queues");
      snapshot();
      compare_counters("replies over held queues", all_counters_exact);
      check_free_cells("replies over held queues");
    endtask

    // command load: a command cell of five circuit commands with four user cells right behind it, every rx_clk
    // cycle carrying a byte, so that the user cells wait in the receive fifo while the commands run
    realtime load_command_end;
    realtime load_user_end;
    realtime load_reply_start;
    realtime load_cell_start;
    real lone_cell_cycles;
    logic [63:0] load_reply[5];

    // pin times: the rx_clk edge that takes a cell's last byte, and the clk edge of a bus's first byte
    task load_watch(input int base, input bit cell_bus);
      longint deadline;
      load_reply_start = 0;
      load_cell_start = 0;
      deadline = cycle + 30000;
      wait (line_cells_sent >= base + 1);
      load_command_end = $realtime + rx_period;
      fork
        begin
          wait (line_cells_sent >= base + 2);
          load_user_end = $realtime + rx_period;
        end
        begin
          while (!(seen_fb_valid && seen_fb_sop) && cycle < deadline)
            @(clock_fall);
          if (seen_fb_valid && seen_fb_sop)
            load_reply_start = $realtime - clk_period / 2.0;
        end
        begin
          while (cell_bus && !(seen_cb_valid && seen_outputs[21]) && cycle < deadline)
            @(clock_fall);
          if (cell_bus && seen_cb_valid && seen_outputs[21])
            load_cell_start = $realtime - clk_period / 2.0;
        end
      join
      if (load_reply_start == 0)
        fail("command load: no reply on the frame bus");
      if (cell_bus && load_cell_start == 0)
        fail("command load: no cell on the cell bus");
    endtask

    // the command cell from the words that the caller queued, then one user cell on each circuit given
    task load_burst(input string where, input int users[$], input bit cell_bus, output real reply_cycles);
      int base;
      int index;
      real later;
      // the idle cells after earlier command cells leave the line first, so that the count below starts here; the
      // command cell then starts at a random phase of the queue manager round
      wait_line_idle();
      cycles($urandom_range(0, 23));
      base = line_cells_sent;
      host.keep_words = 0;
      command_cell_in_burst();
      index = host.replies_owed;
      host.replies_owed++;
      foreach (users[i])
        host.send_cell(users[i]);
      line_put_idle(6);
      load_watch(base, cell_bus);
      reply_cycles = (load_reply_start - load_command_end) / clk_period;
      note($sformatf("%s: reply %0.1f clk cycles after the command cell's last byte", where, reply_cycles));
      if (cell_bus) begin
        later = (load_cell_start - load_user_end) / clk_period - lone_cell_cycles;
        note($sformatf("%s: the first user cell behind it leaves %0.1f clk cycles later than a lone cell", where,
                       later));
      end
      mgmt_wait(index, load_reply);
    endtask

    // every cell out and fifo_drops unchanged, among the exact counters
    task load_check(input string where);
      drain(where, 20000);
      snapshot();
      compare_counters(where, all_counters_exact);
    endtask

    task test_command_load();
      int users[$];
      int none[$];
      int closing[$];
      int reads[5];
      int base;
      real taken;
      real longest;
      string longest_where;

      rx_period = 12.86;
      line_gap_every = 0;
      bring_up();
      configure(1, 4, 0, 0, users, none);
      for (int number = 10; number < 15; number++) begin
        host.open_circuit(number, mode_cell);
        closing.push_back(number);
      end
      mgmt_settle();

      // a lone cell on an idle chip, the reference for the cells behind a command cell
      wait_line_idle();
      base = line_cells_sent;
      host.send_cell(users[0]);
      wait (line_cells_sent >= base + 1);
      load_user_end = $realtime + rx_period;
      while (!(seen_cb_valid && seen_outputs[21]) && $realtime < load_user_end + 20000.0)
        @(clock_fall);
      lone_cell_cycles = ($realtime - clk_period / 2.0 - load_user_end) / clk_period;
      note($sformatf("a lone cell leaves the cell bus %0.1f clk cycles after its last byte", lone_cell_cycles));
      drain("lone cell");
      longest = 0;

      // five reads of circuit configurations
      note("command load: five circuit reads, four user cells behind them");
      snapshot();
      host.keep_words = 1;
      for (int i = 0; i < 5; i++) begin
        reads[i] = users[i % users.size()];
        host.command(opcode_read, address_circuit + 16'(reads[i]), 44'd0);
      end
      load_burst("five circuit reads", users, 1, taken);
      for (int i = 0; i < 5; i++)
        if (load_reply[i][29:0] != {mode_cell, host.circuit_out_label[reads[i]]})
          fail($sformatf("command load: read of circuit %0d gives mode %0d, label %s", reads[i],
                         load_reply[i][29:28], label_text(load_reply[i][27:0])));
      if (taken > longest) begin
        longest = taken;
        longest_where = "five circuit reads";
      end
      load_check("command load with five circuit reads");

      // five writes of circuit configurations, with new labels for the cells behind them
      note("command load: five circuit writes, four user cells behind them");
      host.keep_words = 1;
      for (int i = 0; i < 5; i++)
        host.write_config(users[i % users.size()], mode_cell, host.new_label());
      load_burst("five circuit writes", users, 1, taken);
      if (taken > longest) begin
        longest = taken;
        longest_where = "five circuit writes";
      end
      load_check("command load with five circuit writes");

      // five closes of circuits that hold 48 cells each behind cb_xoff
      note("command load: five closes of circuits with long queues, four user cells behind them");
      set_xoff(1'b1, 1'b0);
      for (int copy = 0; copy < 48; copy++)
        foreach (closing[i]) begin
          line_pace(3);
          host.send_cell(closing[i]);
        end
      wait_line_idle();
      cycles(200);
      host.keep_words = 1;
      foreach (closing[i])
        host.close_circuit(closing[i], 2);
      load_burst("five closes of long queues", users, 0, taken);
      if (taken > longest) begin
        longest = taken;
        longest_where = "five closes of long queues";
      end
      set_xoff(1'b0, 1'b0);
      load_check("command load with five closes");
      check_free_cells("command load at the end");

      note($sformatf("command load: the longest command cell (%s) replies %0.1f clk cycles after its last byte",
                     longest_where, longest));
      $display("FIGURE command_cell_cycles %0.1f", longest);
    endtask

    // xoff: at most two bytes after the pin edge, nothing lost on resume
    task pause_after(input bit frame_bus, input int bytes, input int hold);
      int seen;
      longint deadline;
      seen = 0;
      deadline = cycle + 50000;
      while (seen < bytes && cycle < deadline) begin
        @(clock_fall);
        if (frame_bus ? seen_fb_valid : seen_cb_valid)
          seen++;
      end
      if (frame_bus)
        set_xoff(pin_cb_xoff, 1'b1);
      else
        set_xoff(1'b1, pin_fb_xoff);
      cycles(hold);
      if (frame_bus)
        set_xoff(pin_cb_xoff, 1'b0);
      else
        set_xoff(1'b0, pin_fb_xoff);
    endtask

    bit toggling = 0;

    task toggle_xoff();
      while (toggling) begin
        cycles($urandom_range(1, 3) == 1 ? 1 : $urandom_range(1, 300));
        set_xoff(1'($urandom_range(0, 1)), 1'($urandom_range(0, 1)));
      end
      set_xoff(1'b0, 1'b0);
    endtask

    task test_xoff();
      int cell_circuits[$];
      int frame_circuits[$];
      int cell_points[$] = '{0, 1, 2, 3, 5, 26, 47, 50, 51, 52};
      int frame_points[$] = '{0, 1, 2, 3, 46, 47, 48, 49, 95, 400, 949, 950, 951, 952, 953};

      bring_up();
      configure(1, 4, 20, 2, cell_circuits, frame_circuits);

      // cell bus stopped at chosen bytes of a cell
      note("cell bus stopped at chosen bytes of a cell");
      foreach (cell_points[i]) begin
        host.send_cell(cell_circuits[i % 4]);
        host.send_cell(cell_circuits[(i + 1) % 4]);
        pause_after(0, cell_points[i] + 1, $urandom_range(1, 40));
        drain("cell bus xoff");
      end

      // frame bus stopped at chosen bytes of a 20-cell frame, one pause each
      note("frame bus stopped at chosen bytes of a 20-cell frame, one pause each");
      foreach (frame_points[i]) begin
        host.send_frame(frame_circuits[i % 2], 20 * 48 - 8 - 2);
        pause_after(1, frame_points[i] + 1, $urandom_range(1, 40));
        drain("frame bus xoff");
      end

      // one-cycle pulses and random pauses on both buses under traffic
      note("one-cycle pulses and random pauses on both buses under traffic");
      toggling = 1;
      fork
        toggle_xoff();
      join_none
      for (int i = 0; i < 200; i++) begin
        line_pace(2);
        host.traffic_step(cell_circuits, frame_circuits, 1000);
      end
      finish_frames(frame_circuits);
      wait_line_idle();
      cycles(2000);
      toggling = 0;
      cycles(400);
      drain("random xoff");
      check_free_cells("xoff");
    endtask

    // the interface's value; the jtag run takes it from the BSDL file instead
    logic [31:0] idcode_expected = 32'h10B0C001;

    // resets: each alone and together, in mid-traffic, at the minimum length
    task check_idcode_after_trst(input string where);
      logic [127:0] captured;
      jtag_hold_tms(1'b1);
      #(60);
      pin_trst_n = 1'b1;
      ->pins_changed;
      #(20);
      jtag_step(1'b0);
      jtag_dr_scan(32, 128'd0, captured);
      if (captured[31:0] != idcode_expected)
        fail($sformatf("%s: IDCODE reads %08x from the first tck edge after trst_n, expected %08x", where,
                       captured[31:0], idcode_expected));
    endtask

    task reload(input int numbers[$]);
      foreach (numbers[i])
        host.reload_circuit(numbers[i]);
      mgmt_settle();
    endtask

    task resync_after_reset();
      line_put_idle(10);
      while ((seen_lcd_alarm !== 1'b0 || cycle < release_cycle + 1150 || line_queue.size() > 0) &&
             cycle < release_cycle + 6000)
        @(clock_rise);
      if (seen_lcd_alarm !== 1'b0)
        fail("no sync after reset");
    endtask

    task test_resets();
      int cell_circuits[$];
      int frame_circuits[$];
      int all[$];
      logic [63:0] command_word;
      logic [383:0] payload;
      logic [43:0] entry_word;
      realtime offset;

      bring_up();
      configure(1, 4, 20, 2, cell_circuits, frame_circuits);
      all = cell_circuits;
      foreach (frame_circuits[i])
        all.push_back(frame_circuits[i]);

      // trst_n alone: traffic goes on untouched
      note("trst_n alone: traffic goes on untouched");
      start_background(cell_circuits, frame_circuits);
      jtag_load(instruction_bypass);
      cycles(300);
      pin_trst_n = 1'b0;
      ->pins_changed;
      check_idcode_after_trst("trst_n alone");
      cycles(300);
      stop_background();
      drain("trst_n alone");

      // rst_n alone in mid-traffic; cells in sync before the sweep ends are counted, never answered
      note("rst_n alone in mid-traffic; cells in sync before the sweep ends are counted, never answered");
      start_background(cell_circuits, frame_circuits);
      cycles($urandom_range(800, 1600));
      abort_background();
      chip_reset(40.0);
      line_queue.delete();
      line_put_idle(7);
      for (int i = 0; i < 3; i++)
        line_put_cell(host.circuit_in_label[1][27:16], host.circuit_in_label[1][15:0], 3'd0, 1'b0, random_payload());
      payload = 384'd0;
      payload[383 -: 64] = {opcode_read, address_id, 44'd0};
      line_put_cell(management_vpi, management_vci, 3'd0, 1'b0, payload);
      wait_line_idle();
      if (cycle > release_cycle + 1000)
        fail("resets: the sweep-drop cells arrived too late");
      resync_after_reset();
      snapshot();
      expect_delta("cells during the sweep", sweep_drops, 4);
      expect_delta("cells during the sweep", lookup_misses, 0);
      expect_delta("cells during the sweep", mgmt_drops, 0);
      for (int entry = 0; entry < cam_entries; entry++) begin
        mgmt_read(address_cam + 16'(entry), entry_word);
        if (entry_word[38])
          fail($sformatf("resets: cam entry %0d valid after the sweep", entry));
      end
      reload(all);
      for (int i = 0; i < 40; i++) begin
        line_pace(2);
        host.traffic_step(cell_circuits, frame_circuits, 200);
      end
      finish_frames(frame_circuits);
      drain("after rst_n in mid-traffic");
      check_free_cells("after rst_n in mid-traffic");

      // minimum length, stepped across the receive fifo transfer of a cell
      note("minimum length, stepped across the receive fifo transfer of a cell");
      for (int step_index = 0; step_index < 12; step_index++) begin
        host.send_cell(1);
        host.send_cell(2);
        wait_cells_sent(line_cells_sent + 2);
        offset = step_index * 7.3 + ($urandom_range(0, 99) / 100.0);
        #(offset);
        chip_reset(40.0);
        line_queue.delete();
        resync_after_reset();
        reload('{1, 20});
        host.send_cell(1);
        host.send_cell(1);
        host.send_frame(20, $urandom_range(1, 100));
        host.send_cell(1);
        drain($sformatf("rst_n of 40 ns at %0.1f ns after a cell", offset));
      end
      check_free_cells("after the reset sweep");

      // rst_n and trst_n together in mid-traffic
      note("rst_n and trst_n together in mid-traffic");
      reload(all);
      start_background(cell_circuits, frame_circuits);
      jtag_load(instruction_bypass);
      cycles($urandom_range(500, 1000));
      abort_background();
      pin_trst_n = 1'b0;
      ->pins_changed;
      assert_reset();
      #(40);
      release_reset();
      line_queue.delete();
      check_idcode_after_trst("rst_n with trst_n");
      resync_after_reset();
      reload(all);
      for (int i = 0; i < 30; i++) begin
        line_pace(2);
        host.traffic_step(cell_circuits, frame_circuits, 200);
      end
      finish_frames(frame_circuits);
      drain("after rst_n with trst_n");
      check_free_cells("after rst_n with trst_n");

      // rst_n with rx_clk stopped in sync: line receive stays in reset, so lcd_alarm stays high
      note("rst_n with rx_clk stopped in sync: line receive stays in reset until rx_clk returns");
      host.send_cell(1);
      drain("before rst_n with rx_clk stopped");
      rx_running = 0;
      cycles(20);
      alarm_where = "rst_n with rx_clk stopped";
      alarm_expect = 1;
      chip_reset(40.0);
      line_queue.delete();
      cycles(1000);
      alarm_expect = -1;
      rx_running = 1;
      resync_after_reset();
      reload(all);
      for (int i = 0; i < 10; i++) begin
        line_pace(2);
        host.traffic_step(cell_circuits, frame_circuits, 200);
      end
      finish_frames(frame_circuits);
      drain("after rst_n with rx_clk stopped");
      check_free_cells("after rst_n with rx_clk stopped");
    endtask

    // rx_clk stopped: lcd_alarm within about 1 us, the hunt restarts when it returns
    task test_rxclk();
      int cell_circuits[$];
      int frame_circuits[$];
      longint target;
      realtime stop_time;
      realtime rise_time;
      int base;

      bring_up();
      configure(1, 2, 20, 1, cell_circuits, frame_circuits);
      alarm_where = "rx_clk stopped for less than 64 clk cycles";
      alarm_expect = 0;

      // a short stop in mid-cell loses nothing
      note("a short stop in mid-cell loses nothing");
      target = line_bytes_sent + 53 + 20;
      for (int i = 0; i < 3; i++)
        host.send_cell(1);
      while (line_bytes_sent < target)
        @(clock_rise);
      rx_running = 0;
      #(400);
      rx_running = 1;
      host.send_frame(20, 100);
      drain("short rx_clk stop");

      // rx_clk at 200 ns: the core sees each step of the write pointer as it is published
      note("rx_clk at 200 ns: the core sees each step of the write pointer as it is published");
      rx_period = 200.0;
      for (int i = 0; i < 10; i++)
        host.send_cell(1 + i % 2);
      wait_line_idle();
      rx_period = 12.86;
      drain("rx_clk at 200 ns");

      // a long stop in sync; the cell in flight is discarded, the cells before it are not
      note("a long stop in sync; the cell in flight is discarded, the cells before it are not");
      target = line_bytes_sent + 2 * 53 + 20;
      host.send_cell(1);
      host.send_frame(20, 40);
      line_put_cell(host.circuit_in_label[2][27:16], host.circuit_in_label[2][15:0], 3'd0, 1'b0, random_payload());
      while (line_bytes_sent < target)
        @(clock_rise);
      rx_running = 0;
      stop_time = line_last_edge_time;
      alarm_expect = -1;
      while (seen_lcd_alarm !== 1'b1 && $realtime < stop_time + 3000.0)
        @(clock_rise);
      rise_time = $realtime;
      note($sformatf("lcd_alarm rose %0.0f ns after the last rx_clk edge", rise_time - stop_time));
      if (seen_lcd_alarm !== 1'b1)
        fail("rx_clk stopped: lcd_alarm never rose");
      else if (rise_time - stop_time > 1100.0)
        fail($sformatf("rx_clk stopped: lcd_alarm rose after %0.0f ns", rise_time - stop_time));
      else if (rise_time - stop_time < 600.0)
        fail($sformatf("rx_clk stopped: lcd_alarm rose after only %0.0f ns", rise_time - stop_time));
      #(3000);
      if (seen_lcd_alarm !== 1'b1)
        fail("rx_clk stopped: lcd_alarm fell while the clock was still stopped");
      // the rest of the cut cell waits in the line queue for the clock
      drain("cells before the rx_clk stop", 100000, 0);

      // the clock returns: the rest of the cut cell arrives, the hunt starts over
      note("the clock returns: the rest of the cut cell arrives, the hunt starts over");
      rx_running = 1;
      base = line_cells_sent;
      line_put_idle(12);
      wait_cells_sent(base + 6);
      if (seen_lcd_alarm !== 1'b1)
        fail("rx_clk returned: sync without a new hunt");
      wait_line_idle();
      cycles(100);
      if (seen_lcd_alarm !== 1'b0)
        fail("rx_clk returned: no sync after twelve idle cells");
      alarm_where = "after the rx_clk stop";
      alarm_expect = 0;
      for (int i = 0; i < 4; i++)
        host.send_cell(1 + i % 2);
      host.send_frame(20, 200);
      drain("after the rx_clk stop");
      alarm_expect = -1;
      check_free_cells("after the rx_clk stop");
    endtask

    // bist: with a backlog, during traffic, and with a frame held by fb_xoff
    task hold_frame_bus_after(input int bytes);
      int seen;
      longint deadline;
      seen = 0;
      deadline = cycle + 50000;
      while (seen < bytes && cycle < deadline) begin
        @(clock_fall);
        if (seen_fb_valid)
          seen++;
      end
      set_xoff(pin_cb_xoff, 1'b1);
    endtask

    task test_bist();
      int cell_circuits[$];
      int frame_circuits[$];
      int all[$];
      int aborted_before;

      bring_up();
      configure(5, 2, 20, 2, cell_circuits, frame_circuits);
      all = '{5, 6, 20, 21};

      // circuit 5 backlogged behind cb_xoff, a frame stopped by fb_xoff in mid-transfer
      note("circuit 5 backlogged behind cb_xoff, a frame stopped by fb_xoff in mid-transfer");
      set_xoff(1'b1, 1'b0);
      for (int i = 0; i < 3; i++)
        host.send_cell(5);
      host.send_cell(6);
      host.send_cell(6);
      host.send_frame(20, 900);
      hold_frame_bus_after(100);
      host.send_frame(21, 30);
      host.send_frame(20, 10);
      wait_line_idle();
      cycles(200);
      scoreboard.abort_allowed = 1;
      run_bist();
      set_xoff(1'b0, 1'b1);
      cycles(1000);
      if (scoreboard.cells_out > scoreboard.cells_checked)
        fail("bist: a cell from before bist came out");
      set_xoff(1'b0, 1'b0);
      cycles(1000);
      if (scoreboard.aborted_frames != 1)
        fail($sformatf("bist: %0d frames ended with fb_err, expected the one held by fb_xoff",
                       scoreboard.aborted_frames));
      scoreboard.abort_allowed = 0;
      check_free_cells("after bist with a backlog");

      // tables reloaded: every cell of a new backlog comes out once and intact
      note("tables reloaded: every cell of a new backlog comes out once and intact");
      reload(all);
      set_xoff(1'b1, 1'b1);
      for (int i = 0; i < 160; i++) begin
        line_pace(3);
        if (i % 5 == 4)
          host.send_frame(frame_circuits[i % 2], $urandom_range(1, 40));
        else
          host.send_cell(cell_circuits[i % 2]);
      end
      wait_line_idle();
      cycles(200);
      set_xoff(1'b0, 1'b0);
      drain("traffic after bist");
      check_free_cells("traffic after bist");

      // bist during traffic: cells in progress end, and a frame on the bus ends its cell and then fb_err
      note("bist during traffic: cells in progress end, a frame on the bus ends with fb_err");
      start_background(cell_circuits, frame_circuits);
      cycles(2000);
      scoreboard.lossy = 1;
      scoreboard.abort_allowed = 1;
      aborted_before = scoreboard.aborted_frames;
      run_bist();
      stop_background();
      wait_quiet(1000);
      scoreboard.final_check("bist during traffic");
      scoreboard.lossy = 0;
      scoreboard.abort_allowed = 0;
      if (scoreboard.aborted_frames - aborted_before > 1)
        fail($sformatf("bist: %0d frames ended with fb_err, at most the one on the bus expected",
                       scoreboard.aborted_frames - aborted_before));
      mgmt_resync();
      reload(all);
      for (int i = 0; i < 40; i++) begin
        line_pace(2);
        host.traffic_step(cell_circuits, frame_circuits, 300);
      end
      finish_frames(frame_circuits);
      drain("traffic after bist during traffic");
      check_free_cells("after bist during traffic");
    endtask

    // bist fail: one stuck read data bit at a time, then two at once, then none
    // +unexpected_fault=NAME plants the fault at one more macro that the run does not expect to fail
    task plant_fault(input string macros[$], input logic value, output logic [12:0] failing);
      string unexpected;
      failing = 13'd0;
      foreach (macros[i])
        for (int m = 0; m < 13; m++)
          if (macro_names[m] == macros[i])
            failing[m] = 1'b1;
      fault_macros = macros;
      if ($value$plusargs("unexpected_fault=%s", unexpected))
        fault_macros.push_back(unexpected);
      fault_value = value;
      fault_planted = 0;
      ->fault_changed;
      #(1);
      if (fault_planted != fault_macros.size())
        fail($sformatf("bist fail: %0d macros found for %0d named", fault_planted, fault_macros.size()));
    endtask

    task clear_fault();
      fault_macros.delete();
      ->fault_changed;
      #(1);
    endtask

    task test_bist_fail();
      int cell_circuits[$];
      int frame_circuits[$];
      logic [12:0] failing;

      bring_up();

      note("reassembly memory, read data bit stuck at 0");
      plant_fault('{"reas"}, 1'b0, failing);
      run_bist(1, failing);
      clear_fault();

      note("link memory, read data bit stuck at 1");
      plant_fault('{"link"}, 1'b1, failing);
      run_bist(1, failing);
      clear_fault();

      note("lookup way 2 and payload bank 4 together, read data bits stuck at 1");
      plant_fault('{"look2", "pay4"}, 1'b1, failing);
      run_bist(1, failing);
      clear_fault();

      note("faults released: every macro passes, and traffic runs");
      run_bist();
      configure(3, 2, 30, 1, cell_circuits, frame_circuits);
      for (int i = 0; i < 20; i++) begin
        line_pace(2);
        if (i % 4 == 3)
          host.send_frame(frame_circuits[0], $urandom_range(1, 100));
        else
          host.send_cell(cell_circuits[i % 2]);
      end
      drain("traffic after the faulty runs");
      check_free_cells("traffic after the faulty runs");
    endtask

    // jtag: idcode, bypass, trst_n with tck stopped, the boundary register
    string input_names[17] = '{"clk", "rst_n", "rx_clk", "rx_data[0]", "rx_data[1]", "rx_data[2]", "rx_data[3]",
                               "rx_data[4]", "rx_data[5]", "rx_data[6]", "rx_data[7]", "rx_valid", "rx_parity",
                               "fb_xoff", "cb_xoff", "test_mode", "scan_en"};
    string output_names[26] = '{"fb_data[0]", "fb_data[1]", "fb_data[2]", "fb_data[3]", "fb_data[4]", "fb_data[5]",
                                "fb_data[6]", "fb_data[7]", "fb_sop", "fb_eop", "fb_err", "fb_valid", "fb_clk",
                                "cb_data[0]", "cb_data[1]", "cb_data[2]", "cb_data[3]", "cb_data[4]", "cb_data[5]",
                                "cb_data[6]", "cb_data[7]", "cb_soc", "cb_valid", "cb_parity", "cb_clk",
                                "lcd_alarm"};

    function string pin_list(logic [25:0] pins);
      string text;
      text = "";
      for (int o = 0; o < 26; o++)
        if (pins[o] !== 1'b0)
          text = {text, text == "" ? "" : " ", output_names[o]};
      return text;
    endfunction

    // extest: the update stage holds the pins through capture and shift
    bit extest_watching = 0;
    logic [25:0] extest_early = 26'd0;

    task extest_watch(input logic [25:0] held, input realtime update_before);
      while (extest_watching) begin
        #(5);
        if (extest_watching && jtag_last_update_time == update_before)
          extest_early |= seen_outputs ^ held;
      end
    endtask

    task extest_update(input logic [42:0] pattern, input int cell_of_output[26], input string where);
      logic [127:0] captured;
      logic [25:0] held;
      logic [25:0] expected;
      held = seen_outputs;
      for (int o = 0; o < 26; o++)
        expected[o] = cell_of_output[o] >= 0 ? pattern[cell_of_output[o]] : held[o];
      extest_early = 26'd0;
      extest_watching = 1;
      fork
        extest_watch(held, jtag_last_update_time);
      join_none
      jtag_dr_scan(43, {85'd0, pattern}, captured);
      extest_watching = 0;
      #(10);
      if (extest_early != 26'd0)
        fail($sformatf("EXTEST %s: %s changed before Update-DR", where, pin_list(extest_early)));
      if (seen_outputs !== expected)
        fail($sformatf("EXTEST %s: %s wrong after Update-DR", where, pin_list(seen_outputs ^ expected)));
    endtask

    // one shift at 40 ns, clk and rx_clk in phase, scan-out sampled before the rising edge
    task scan_shift(input logic [7:0] scan_in, output logic [7:0] scan_out);
      pin_value[10:3] = scan_in;
      ->pins_changed;
      #(19);
      scan_out = seen_outputs[20:13];
      #(1);
      pin_value[0] = 1'b1;
      pin_value[2] = 1'b1;
      ->pins_changed;
      #(20);
      pin_value[0] = 1'b0;
      pin_value[2] = 1'b0;
      ->pins_changed;
    endtask

    // shifts until each scan-out shows the new value, which gives the chain length
    task scan_count(input logic value, input int bound, output int length[8]);
      logic [7:0] out;
      int found;
      for (int k = 0; k < 8; k++)
        length[k] = -1;
      found = 0;
      for (int n = 1; n <= bound + 1 && found < 8; n++) begin
        scan_shift({8{value}}, out);
        for (int k = 0; k < 8; k++)
          if (length[k] < 0 && out[k] === value) begin
            length[k] = n - 1;
            found++;
          end
      end
    endtask

    // no chain length is assumed, since the rtl holds one placeholder flop per chain and the netlist about 1,400
    task test_scan_path();
      int bound;
      logic [7:0] out;
      int ones[8];
      int zeros[8];
      bound = 2048;
      pin_value = 17'd0;
      pin_value[1] = 1'b1;
      pin_value[15] = 1'b1;
      pin_value[16] = 1'b1;
      ->pins_changed;
      #(40);
      for (int n = 0; n < bound; n++)
        scan_shift(8'h00, out);
      scan_shift(8'h00, out);
      for (int k = 0; k < 8; k++)
        if (out[k] !== 1'b0)
          fail($sformatf("scan: cb_data[%0d] reads %b after %0d shifts of 0", k, out[k], bound));
      scan_count(1'b1, bound, ones);
      scan_count(1'b0, bound, zeros);
      for (int k = 0; k < 8; k++) begin
        if (ones[k] < 0)
          fail($sformatf("scan: no 1 from rx_data[%0d] at cb_data[%0d] within %0d shifts", k, k, bound));
        else if (zeros[k] < 0)
          fail($sformatf("scan: no 0 from rx_data[%0d] at cb_data[%0d] within %0d shifts", k, k, bound));
        else if (zeros[k] != ones[k])
          fail($sformatf("scan: chain %0d passes a 1 in %0d shifts and a 0 in %0d", k, ones[k], zeros[k]));
        else
          note($sformatf("scan chain %0d: %0d shifts from rx_data[%0d] to cb_data[%0d]", k, ones[k], k, k));
      end
      pin_value = 17'd0;
      ->pins_changed;
    endtask

    // boundary scan description: the run takes the boundary length, the cell order and the IDCODE from the
    // BSDL file (+bsdl=PATH, views/barnacle_qm.bsd by default) and holds the chip to them
    string bsdl_path = "views/barnacle_qm.bsd";
    int bsdl_length = -1;
    logic [31:0] bsdl_idcode = 32'd0;
    string bsdl_cell[$];
    string bsdl_port[$];
    string bsdl_function[$];

    function automatic int find_text(string text, string part, int from);
      for (int k = from; k + part.len() <= text.len(); k++)
        if (text.substr(k, k + part.len() - 1) == part)
          return k;
      return -1;
    endfunction

    function automatic string trimmed(string text);
      int first;
      int last;
      first = 0;
      last = text.len() - 1;
      while (first <= last && (text[first] == " " || text[first] == "\t" || text[first] == "\n"))
        first++;
      while (last >= first && (text[last] == " " || text[last] == "\t" || text[last] == "\n"))
        last--;
      return text.substr(first, last);
    endfunction

    // an attribute's value up to its semicolon, the quoted parts joined
    function automatic string bsdl_attribute(string text, string name, output bit quoted);
      int start;
      bit in_quotes;
      string value;
      quoted = 0;
      start = find_text(text, {"attribute ", name, " of "}, 0);
      if (start < 0)
        return "";
      start = find_text(text, " is ", start);
      if (start < 0)
        return "";
      in_quotes = 0;
      value = "";
      for (int k = start + 4; k < text.len(); k++) begin
        if (text[k] == "\"") begin
          in_quotes = !in_quotes;
          quoted = 1;
        end
        else if (in_quotes || (!quoted && text[k] != ";"))
          value = {value, string'(text[k])};
        if (!in_quotes && text[k] == ";")
          break;
      end
      return trimmed(value);
    endfunction

    // parts of a list separated by commas outside parentheses
    function automatic void split_list(string text, ref string parts[$]);
      int depth;
      string part;
      depth = 0;
      part = "";
      parts.delete();
      for (int k = 0; k < text.len(); k++) begin
        if (text[k] == "," && depth == 0) begin
          parts.push_back(trimmed(part));
          part = "";
          continue;
        end
        if (text[k] == "(")
          depth++;
        else if (text[k] == ")")
          depth--;
        part = {part, string'(text[k])};
      end
      if (trimmed(part) != "")
        parts.push_back(trimmed(part));
    endfunction

    task read_bsdl();
      int handle;
      int comment;
      int number;
      int open;
      bit quoted;
      string line;
      string text;
      string value;
      string entries[$];
      string fields[$];
      string port;
      if ($value$plusargs("bsdl=%s", bsdl_path))
        ;
      handle = $fopen(bsdl_path, "r");
      if (handle == 0) begin
        fail($sformatf("BSDL: %s is missing", bsdl_path));
        return;
      end
      text = "";
      while ($fgets(line, handle) > 0) begin
        comment = find_text(line, "--", 0);
        if (comment >= 0)
          line = line.substr(0, comment - 1);
        for (int k = 0; k < line.len(); k++)
          if (line[k] == "\n" || line[k] == "\r" || line[k] == "\t")
            line.putc(k, " ");
        text = {text, line, " "};
      end
      $fclose(handle);

      value = bsdl_attribute(text, "BOUNDARY_LENGTH", quoted);
      if ($sscanf(value, "%d", bsdl_length) != 1)
        fail($sformatf("BSDL: %s has no BOUNDARY_LENGTH", bsdl_path));

      value = bsdl_attribute(text, "IDCODE_REGISTER", quoted);
      if (value.len() != 32)
        fail($sformatf("BSDL: IDCODE_REGISTER has %0d bits", value.len()));
      for (int i = 0; i < 32 && i < value.len(); i++)
        bsdl_idcode[31 - i] = value[i] == "1";

      // cells by number: (cell type, port, function, safe value)
      value = bsdl_attribute(text, "BOUNDARY_REGISTER", quoted);
      split_list(value, entries);
      foreach (entries[e]) begin
        open = find_text(entries[e], "(", 0);
        if (open < 0 || $sscanf(entries[e], "%d", number) != 1 || number < 0 || number > 127) begin
          fail($sformatf("BSDL: boundary register entry '%s' not read", entries[e]));
          continue;
        end
        split_list(entries[e].substr(open + 1, entries[e].len() - 2), fields);
        if (fields.size() < 3) begin
          fail($sformatf("BSDL: boundary register entry '%s' not read", entries[e]));
          continue;
        end
        port = fields[1];
        for (int k = 0; k < port.len(); k++)
          if (port[k] == "(")
            port.putc(k, "[");
          else if (port[k] == ")")
            port.putc(k, "]");
        while (bsdl_port.size() <= number) begin
          bsdl_cell.push_back("");
          bsdl_port.push_back("");
          bsdl_function.push_back("");
        end
        bsdl_cell[number] = fields[0];
        bsdl_port[number] = port;
        bsdl_function[number] = fields[2];
      end
      note($sformatf("BSDL %s: %0d boundary cells, IDCODE %08x", bsdl_path, bsdl_length, bsdl_idcode));
      if (bsdl_idcode != idcode_expected)
        fail($sformatf("BSDL: IDCODE %08x, the interface gives %08x", bsdl_idcode, idcode_expected));
      idcode_expected = bsdl_idcode;
    endtask

    task test_jtag();
      logic [127:0] captured;
      logic [127:0] first;
      logic [127:0] pattern;
      logic [3:0] codes[$] = '{4'b1111, 4'b0011, 4'b0100, 4'b0101, 4'b0110, 4'b0111, 4'b1010, 4'b1011, 4'b1100,
                               4'b1101, 4'b1110};
      int length;
      int cell_of_output[26];
      int cell_of_input[17];
      string kind[43];
      int found;
      int count;
      logic [25:0] pins_before;
      int cell_circuits[$];
      int frame_circuits[$];

      read_bsdl();

      // idcode from the first tck edge after trst_n rises with tms high
      note("idcode from the first tck edge after trst_n rises with tms high");
      pin_trst_n = 1'b0;
      pin_rst_n = 1'b0;
      ->pins_changed;
      #(100);
      check_idcode_after_trst("power-up");
      chip_reset(100);
      cycles(50);

      // ir capture, idcode selected again, bypass for every other code
      note("ir capture, idcode selected again, bypass for every other code");
      jtag_load(instruction_idcode);
      jtag_dr_scan(32, 128'd0, captured);
      if (captured[31:0] != idcode_expected)
        fail($sformatf("IDCODE instruction reads %08x, expected %08x", captured[31:0], idcode_expected));
      foreach (codes[i]) begin
        jtag_load(codes[i]);
        // two scans in a row: the second must capture 0 although the first left a 1 in the register
        for (int scan = 0; scan < 2; scan++) begin
          pattern = {$urandom, $urandom};
          pattern[40] = 1'b1;
          jtag_dr_scan(41, pattern, captured);
          if (captured[0] !== 1'b0 || captured[40:1] != pattern[39:0])
            fail($sformatf("instruction %04b is not a one-bit bypass: %011x for %010x", codes[i], captured[40:0],
                           pattern[39:0]));
        end
      end

      // trst_n pulse with tck stopped in the middle of a data scan
      note("trst_n pulse with tck stopped in the middle of a data scan");
      jtag_load(instruction_bypass);
      jtag_step(1'b1);
      jtag_step(1'b0);
      jtag_step(1'b0);
      jtag_step(1'b0);
      jtag_step(1'b0);
      #(500);
      pin_trst_n = 1'b0;
      ->pins_changed;
      check_idcode_after_trst("trst_n with tck stopped");

      // boundary register, with the core clock stopped and the input pins driven by the bench
      note("boundary register, with the core clock stopped and the input pins driven by the bench");
      clk_running = 0;
      monitors_enabled = 0;
      pin_override = 1;
      pin_value = 17'd0;
      ->pins_changed;
      jtag_load(instruction_sample);
      jtag_dr_scan(128, 128'd0, first);
      jtag_dr_scan(128, 128'd1, captured);
      length = -1;
      for (int i = 127; i >= 0; i--)
        if (captured[i] != first[i])
          length = i;
      jtag_dr_scan(128, 128'd0, first);
      note($sformatf("boundary register: %0d cells", length));
      if (length != bsdl_length)
        fail($sformatf("boundary register has %0d cells, the BSDL gives %0d", length, bsdl_length));
      if (length != 43) begin
        fail($sformatf("boundary register has %0d cells, expected one on each of the 43 signal pads", length));
        length = 43;
      end
      pins_before = seen_outputs;
      jtag_dr_scan(43, {85'd0, {43{1'b1}}}, captured);
      if (seen_outputs != pins_before)
        fail($sformatf("SAMPLE/PRELOAD changed the output pins from %07x to %07x", pins_before, seen_outputs));

      // extest: a walking one finds each output cell
      note("extest: a walking one finds each output cell");
      jtag_dr_scan(43, 128'd0, captured);
      jtag_load(instruction_extest);
      if (seen_outputs != 26'd0)
        fail($sformatf("EXTEST with zeros preloaded drives %07x", seen_outputs));
      for (int o = 0; o < 26; o++)
        cell_of_output[o] = -1;
      for (int i = 0; i < 43; i++)
        kind[i] = "";
      for (int p = 0; p < 43; p++) begin
        jtag_dr_scan(43, 128'd1 << p, captured);
        count = 0;
        for (int o = 0; o < 26; o++) begin
          if (seen_outputs[o]) begin
            count++;
            if (cell_of_output[o] >= 0)
              fail($sformatf("EXTEST: %s driven from cells %0d and %0d", output_names[o], cell_of_output[o], p));
            cell_of_output[o] = p;
            kind[p] = output_names[o];
          end
        end
        if (count > 1)
          fail($sformatf("EXTEST: cell %0d drives %0d output pins", p, count));
      end
      jtag_dr_scan(43, {85'd0, {43{1'b1}}}, captured);
      if (seen_outputs != {26{1'b1}})
        fail($sformatf("EXTEST with ones drives %07x", seen_outputs));
      for (int o = 0; o < 26; o++)
        if (cell_of_output[o] < 0)
          fail($sformatf("EXTEST: no boundary cell drives %s", output_names[o]));

      // three updates in a row: every pin holds its value through the next capture and shift
      note("three updates in a row: every pin holds its value through the next capture and shift");
      pattern = {$urandom, $urandom};
      extest_update(pattern[42:0], cell_of_output, "random pattern");
      extest_update(~pattern[42:0], cell_of_output, "its complement");
      pattern = {$urandom, $urandom};
      extest_update(pattern[42:0], cell_of_output, "second random pattern");

      // each input pin captured by exactly one cell
      note("each input pin captured by exactly one cell");
      for (int i = 0; i < 17; i++) begin
        pin_value = 17'd1 << i;
        ->pins_changed;
        jtag_dr_scan(43, 128'd0, captured);
        found = -1;
        count = 0;
        for (int p = 0; p < 43; p++) begin
          if (kind[p] == "" && captured[p]) begin
            count++;
            found = p;
          end
        end
        cell_of_input[i] = found;
        if (count != 1)
          fail($sformatf("EXTEST: %s captured by %0d cells", input_names[i], count));
        else
          kind[found] = input_names[i];
      end
      pin_value = 17'h15A5A;
      ->pins_changed;
      jtag_dr_scan(43, 128'd0, captured);
      for (int i = 0; i < 17; i++)
        if (cell_of_input[i] >= 0 && captured[cell_of_input[i]] != pin_value[i])
          fail($sformatf("EXTEST: %s captured %b, pin at %b", input_names[i], captured[cell_of_input[i]],
                         pin_value[i]));
      for (int p = 42; p >= 0; p--)
        note($sformatf("boundary cell %0d from tdo: %s", p, kind[p] == "" ? "unknown" : kind[p]));

      // each cell as the BSDL describes it
      for (int p = 0; p < 43; p++) begin
        string cell_type;
        string function_name;
        if (kind[p] == "")
          continue;
        cell_type = "BC_4";
        function_name = kind[p] == "clk" || kind[p] == "rx_clk" ? "clock" : "input";
        for (int o = 0; o < 26; o++)
          if (cell_of_output[o] == p) begin
            cell_type = "BC_1";
            function_name = "output2";
          end
        if (p >= bsdl_port.size() || bsdl_port[p] == "")
          fail($sformatf("BSDL: no boundary cell %0d, the chip has %s there", p, kind[p]));
        else if (bsdl_port[p] != kind[p] || bsdl_cell[p] != cell_type || bsdl_function[p] != function_name)
          fail($sformatf("BSDL: boundary cell %0d is %s (%s, %s), the chip has %s (%s, %s)", p, bsdl_port[p],
                         bsdl_cell[p], bsdl_function[p], kind[p], cell_type, function_name));
      end

      // scan path: a 0 and a 1 from every scan-in reach its scan-out after the same number of shifts
      note("scan path: a 0 and a 1 from every scan-in reach its scan-out after the same number of shifts");
      jtag_reset_by_tms();
      test_scan_path();

      // back to the core
      note("back to the core");
      pin_value = 17'd0;
      ->pins_changed;
      jtag_reset_by_tms();
      pin_override = 0;
      ->pins_changed;
      clk_running = 1;
      cycles(10);
      monitors_enabled = 1;
      bring_up();
      configure(1, 1, 20, 1, cell_circuits, frame_circuits);
      host.send_cell(1);
      host.send_frame(20, 60);
      drain("after the boundary test");
    endtask

    // replay of a case from the reference model: line bytes in, both buses compared byte by byte
    task read_case(input string path, inout logic [11:0] values[$], output bit present);
      int handle;
      int lines;
      string text;
      logic [11:0] value;
      present = 0;
      handle = $fopen(path, "r");
      if (handle == 0) begin
        fail($sformatf("replay: case file %s is missing", path));
        return;
      end
      lines = 0;
      while (!$feof(handle)) begin
        if ($fscanf(handle, "%h\n", value) == 1) begin
          if (value == 12'hFFF) begin
            present = 1;
            break;
          end
          values.push_back(value);
          lines++;
        end
        else
          break;
      end
      $fclose(handle);
      if (!present)
        fail($sformatf("replay: case file %s has no closing FFF line", path));
    endtask

    task test_replay(input string name);
      logic [11:0] line_values[$];
      bit present;
      bit all_present;
      string base;
      longint deadline;
      base = {"tests/cases/", name};
      all_present = 1;
      read_case({base, ".rx.hex"}, line_values, present);
      all_present &= present;
      read_case({base, ".cb.hex"}, scoreboard.replay_cell_bytes, present);
      all_present &= present;
      read_case({base, ".fb.hex"}, scoreboard.replay_frame_bytes, present);
      all_present &= present;
      if (!all_present)
        return;
      note($sformatf("replay %s: %0d line cycles, %0d cell bus bytes, %0d frame bus bytes", name, line_values.size(),
                     scoreboard.replay_cell_bytes.size(), scoreboard.replay_frame_bytes.size()));
      power_up();
      scoreboard.replay = 1;
      cycles(1200);
      foreach (line_values[i])
        line_queue.push_back({1'b0, line_values[i][9:0]});
      wait_line_idle();
      deadline = cycle + 100000;
      while ((scoreboard.replay_cell_bytes.size() > 0 || scoreboard.replay_frame_bytes.size() > 0) &&
             cycle < deadline)
        @(clock_rise);
      cycles(1000);
      if (scoreboard.replay_cell_bytes.size() > 0 || scoreboard.replay_frame_bytes.size() > 0)
        fail($sformatf("replay %s: %0d cell bus and %0d frame bus bytes never came out", name,
                       scoreboard.replay_cell_bytes.size(), scoreboard.replay_frame_bytes.size()));
    endtask

    task announce_test();
      case (test_name)
        "workload": watchdog_ns = 3.0e6;
        "exhaust": watchdog_ns = 3.0e6;
        "bist": watchdog_ns = 2.0e6;
        "bist_fail": watchdog_ns = 2.0e6;
        "resets": watchdog_ns = 2.0e6;
        "mgmt": watchdog_ns = 3.0e6;
        default: watchdog_ns = 1.5e6;
      endcase
      note($sformatf("test %s, seed %0d, clk period %0.2f ns", test_name, seed, clk_period));
    endtask

    task play_test();
      string case_name;
      case (test_name)
        "workload": test_workload();
        "overload": test_overload();
        "delineation": test_delineation();
        "frames": test_frames();
        "exhaust": test_exhaust();
        "mgmt": test_mgmt();
        "command_load": test_command_load();
        "xoff": test_xoff();
        "resets": test_resets();
        "rxclk": test_rxclk();
        "bist": test_bist();
        "bist_fail": test_bist_fail();
        "jtag": test_jtag();
        "replay": begin
          if (!$value$plusargs("case=%s", case_name))
            fail("replay: no +case=NAME given");
          else
            test_replay(case_name);
        end
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

    // a run may name several tests (+test=rxclk,command_load), played in turn, each from its own power-up, with
    // the sum of their watchdog times
    task run();
      real period;
      string run_name;
      string names[$];
      real watchdog_sum;
      int first;
      if ($value$plusargs("test=%s", test_name))
        ;
      if ($value$plusargs("seed=%d", seed))
        ;
      if ($value$plusargs("period_ns=%f", period))
        clk_period = period;
      void'($urandom(seed));
      run_name = test_name;
      first = 0;
      for (int i = 0; i <= run_name.len(); i++) begin
        if (i == run_name.len() || run_name[i] == ",") begin
          names.push_back(run_name.substr(first, i - 1));
          first = i + 1;
        end
      end
      watchdog_sum = 0;
      foreach (names[i]) begin
        test_name = names[i];
        announce_test();
        watchdog_sum += watchdog_ns;
      end
      watchdog_ns = watchdog_sum;
      foreach (names[i]) begin
        test_name = names[i];
        play_test();
      end
      test_name = run_name;
      finish_run();
    endtask

  endclass

  barnacle_tests bench = new();

endpackage
