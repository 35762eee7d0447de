`timescale 1ns/1ps

module barnacle_hazards_tb;
  import barnacle_tb_pkg::*;
  import barnacle_scoreboard_pkg::*;
  import barnacle_host_pkg::*;
  import barnacle_tests_pkg::*;
  import barnacle_hazards_pkg::*;

  // bench side of the pins
  logic clk = 1'b0;
  logic rx_clk = 1'b0;
  logic rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic fb_xoff = 1'b0;
  logic cb_xoff = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  wire [7:0] line_data;
  wire line_valid;
  wire line_parity;
  wire tck;
  wire tms;
  wire tdi;

  always @(pins_changed) begin
    rst_n = pin_rst_n;
    trst_n = pin_trst_n;
    fb_xoff = pin_fb_xoff;
    cb_xoff = pin_cb_xoff;
    test_mode = pin_test_mode;
    scan_en = pin_scan_en;
  end

  wire [7:0] fb_data;
  wire fb_sop;
  wire fb_eop;
  wire fb_err;
  wire fb_valid;
  wire fb_clk;
  wire [7:0] cb_data;
  wire cb_soc;
  wire cb_valid;
  wire cb_parity;
  wire cb_clk;
  wire tdo;
  wire lcd_alarm;

  wire [25:0] output_pins = {lcd_alarm, cb_clk, cb_parity, cb_valid, cb_soc, cb_data, fb_clk, fb_valid, fb_err, fb_eop,
                             fb_sop, fb_data};

  barnacle_qm dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx_clk(rx_clk),
    .rx_data(line_data),
    .rx_valid(line_valid),
    .rx_parity(line_parity),
    .fb_data(fb_data),
    .fb_sop(fb_sop),
    .fb_eop(fb_eop),
    .fb_err(fb_err),
    .fb_valid(fb_valid),
    .fb_clk(fb_clk),
    .fb_xoff(fb_xoff),
    .cb_data(cb_data),
    .cb_soc(cb_soc),
    .cb_valid(cb_valid),
    .cb_parity(cb_parity),
    .cb_clk(cb_clk),
    .cb_xoff(cb_xoff),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo),
    .lcd_alarm(lcd_alarm)
  );

  barnacle_line_driver u_line (
    .rx_clk(rx_clk),
    .rx_data(line_data),
    .rx_valid(line_valid),
    .rx_parity(line_parity)
  );

  barnacle_cell_monitor u_cell_monitor (
    .clk(clk),
    .rst_n(rst_n),
    .check_enable(monitors_enabled),
    .quiet_expected(quiet_expected),
    .cb_data(cb_data),
    .cb_soc(cb_soc),
    .cb_valid(cb_valid),
    .cb_parity(cb_parity),
    .cb_xoff(cb_xoff)
  );

  barnacle_frame_monitor u_frame_monitor (
    .clk(clk),
    .rst_n(rst_n),
    .check_enable(monitors_enabled),
    .quiet_expected(quiet_expected),
    .fb_data(fb_data),
    .fb_sop(fb_sop),
    .fb_eop(fb_eop),
    .fb_err(fb_err),
    .fb_valid(fb_valid),
    .fb_xoff(fb_xoff)
  );

  barnacle_jtag_driver u_jtag (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  // where the runs force and watch, generated for the design under test by scripts/hazard_nets.py
  logic first_stage_value = 1'b0;

  `include "barnacle_hazard_nets.svh"

  // clocks; rx_clk stops after a whole period and starts again with a rising edge when rx_running rises
  realtime rx_last_rise = -1.0e9;

  initial begin
    forever begin
      #(clk_period / 2.0);
      if (clk_running)
        clk = ~clk;
    end
  end

  initial begin
    #(1.7);
    forever begin
      if (!rx_running)
        wait (rx_running);
      rx_clk = 1'b1;
      rx_last_rise = $realtime;
      #(rx_period / 2.0);
      rx_clk = 1'b0;
      #(rx_period / 2.0);
    end
  end

  task automatic look();
    seen_lcd_alarm = lcd_alarm;
    seen_cb_valid = cb_valid;
    seen_fb_valid = fb_valid;
    seen_fb_sop = fb_sop;
    seen_outputs = output_pins;
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    look();
    ->clock_rise;
  end

  always @(negedge clk) begin
    look();
    ->clock_fall;
  end

  always @(output_pins)
    look();

  always @(posedge clk) begin
    if (error_count > error_limit) begin
      $display("[%0t] too many errors", $time);
      bench.finish_run();
    end
  end

  initial begin
    #(1.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
    bench.finish_run();
  end

  // reset skew: rst_n rises 3 ns after a clk edge with one synchronizer's first stage held at 0 through one more
  // clk edge, so that the resets of the clk domain are released one edge apart where there are two
  int base_first = 0;
  int base_last = 0;

  task automatic skewed_reset(input int late, input int cells[$], input int frames[$]);
    string where;
    int missing;
    string first;
    int all[$];
    realtime release_time;
    int first_edge;
    int last_edge;
    if (late < 0)
      where = "no first stage held";
    else
      where = $sformatf("first stage of %s one clk edge late", first_stage_names[late]);
    note(where);
    bench.assert_reset();
    ->sweep_scramble;
    #(40);
    sweep_clear();
    sweep_recording = 1;
    @(posedge clk);
    #(3);
    if (late >= 0) begin
      first_stage_value = 1'b0;
      hold_first_stage(late);
    end
    bench.release_reset();
    release_time = $realtime;
    if (late >= 0) begin
      @(posedge clk);
      @(posedge clk);
      @(negedge clk);
      first_stage_value = 1'b1;
      #(1);
      free_first_stage(late);
    end
    bench.cycles(1100);
    sweep_recording = 0;

    // every address of the three memories written, then 1,024 cells on the free list
    for (int m = 0; m < 3; m++) begin
      missing = 0;
      first = "";
      for (int a = 0; a < 1024; a++) begin
        if (sweep_writes[m][a] == 0) begin
          if (missing < 8)
            first = {first, $sformatf(" %0d", a)};
          missing++;
        end
      end
      if (missing > 0)
        fail($sformatf("%s: the sweep left %0d %s addresses unwritten:%s", where, missing, sweep_names[m], first));
    end
    note($sformatf("%s: sweep writes to address 0: link %0d, descriptor %0d, reassembly %0d", where,
                   sweep_writes[sweep_link][0], sweep_writes[sweep_desc][0], sweep_writes[sweep_reas][0]));

    // the hold must move the first or the last write of the sweep by one clk edge, else it did not reach the design
    first_edge = int'((sweep_first[sweep_link] - release_time) / clk_period + 0.5);
    last_edge = int'((sweep_last[sweep_link] - release_time) / clk_period + 0.5);
    note($sformatf("%s: link writes from clk edge %0d to %0d after the release", where, first_edge, last_edge));
    if (late < 0) begin
      base_first = first_edge;
      base_last = last_edge;
    end
    else if (first_edge != base_first + 1 && last_edge != base_last + 1) begin
      fail($sformatf("%s: the held first stage moved no sweep write", where));
    end
    ->sweep_walk;
    #(1);
    if (walk_distinct != 1024)
      fail($sformatf("%s: the free list holds %0d distinct cells from cell 0, then cell %0d again", where,
                     walk_distinct, walk_repeat));

    // the chip then carries traffic
    bench.resync_after_reset();
    all = cells;
    foreach (frames[i])
      all.push_back(frames[i]);
    bench.reload(all);
    for (int i = 0; i < 16; i++) begin
      bench.line_pace(2);
      host.send_cell(cells[i % cells.size()]);
    end
    host.send_frame(frames[0], 200);
    bench.drain(where, 20000);
    bench.check_free_cells(where);
  endtask

  task automatic test_reset_skew();
    int cells[$];
    int frames[$];
    bench.bring_up();
    bench.configure(1, 2, 20, 1, cells, frames);
    if (sweep_probes != 3)
      fail($sformatf("reset skew: %0d sweep probes found the link, descriptor and reassembly macros", sweep_probes));
    note($sformatf("reset skew: %0d synchronizer(s) of rst_n in the clk domain", first_stage_count));
    skewed_reset(-1, cells, frames);
    for (int late = 0; late < first_stage_count; late++)
      skewed_reset(late, cells, frames);
  endtask

  // line gap: the line reset may assert while the packer holds a commit and rx_clk runs only at an rx_clk edge,
  // within a register's clock-to-output; rx_clk runs at a time less than one period from one of its rising edges
  localparam real edge_window = 1.0;

  bit gap_checking = 0;
  real gap_now = 0;
  logic commit_after_edge = 1'b0;
  bit fall_open = 0;
  realtime fall_time = 0;
  int line_reset_falls = 0;
  int line_reset_faults = 0;

  always @(negedge line_reset_n) begin
    line_reset_falls++;
    if (gap_checking && commit_after_edge && $realtime - rx_last_rise > edge_window) begin
      if ($realtime - rx_last_rise < rx_period) begin
        line_reset_faults++;
        fail($sformatf("gap %0.0f ns: line reset asserted %0.2f ns after an rx_clk edge with a commit pending", gap_now,
                       $realtime - rx_last_rise));
      end
      else begin
        fall_open = 1;
        fall_time = $realtime;
      end
    end
  end

  always @(posedge rx_clk) begin
    if (fall_open) begin
      fall_open = 0;
      if ($realtime > fall_time && $realtime - fall_time < rx_period) begin
        line_reset_faults++;
        fail($sformatf("gap %0.0f ns: line reset asserted %0.2f ns before the rx_clk edge that takes the commit",
                       gap_now, $realtime - fall_time));
      end
    end
    #(edge_window);
    commit_after_edge = packer_commit;
  end

  task automatic test_line_gap();
    int cells[$];
    int frames[$];
    int falls;
    int with_reset;
    int total;
    real shortest_reset;
    real longest_quiet;
    realtime stop_edge;
    bench.bring_up();
    bench.configure(1, 2, 20, 0, cells, frames);
    gap_checking = 1;
    with_reset = 0;
    total = 0;
    shortest_reset = 0;
    longest_quiet = 0;
    for (int step = 0; step <= 100; step++) begin
      gap_now = 600.0 + step;
      total++;
      bench.wait_line_idle();
      bench.cycles(20);
      falls = line_reset_falls;

      // one cell, the clock stopped at the edge that raises its commit, so that the commit waits through the gap;
      // the cell may be taken whole or not at all
      host.line_cell(host.circuit_in_label[cells[0]], 3'd0, 1'b0, random_payload());
      scoreboard.circuit[cells[0]].cells[$].optional = 1;
      line_put_idle(12);
      @(posedge packer_commit);
      rx_running = 0;
      stop_edge = rx_last_rise;
      #(stop_edge + gap_now - $realtime);
      rx_running = 1;

      // then cells that must come out intact, which they would not from a shifted word boundary
      bench.wait_line_idle();
      bench.cycles(50);
      if (seen_lcd_alarm !== 1'b0)
        fail($sformatf("gap %0.0f ns: no sync after twelve idle cells", gap_now));
      if (line_reset_falls > falls) begin
        with_reset++;
        if (shortest_reset == 0)
          shortest_reset = gap_now;
      end
      else begin
        longest_quiet = gap_now;
      end
      host.send_cell(cells[0]);
      host.send_cell(cells[1]);
    end
    gap_checking = 0;
    bench.drain("after the line gaps", 20000);
    bench.check_free_cells("after the line gaps");
    note($sformatf("line gap: the line reset asserted in %0d of %0d gaps from 600 to 700 ns, the shortest %0.0f ns",
                   with_reset, total, shortest_reset));
    note($sformatf("line gap: the longest gap without it %0.0f ns, %0d assertions against a pending commit",
                   longest_quiet, line_reset_faults));
    if (with_reset == 0 || with_reset == total)
      fail("line gap: the gaps do not straddle the detection threshold");
  endtask

  initial begin
    real period;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    void'($urandom(seed));
    case (test_name)
      "reset_skew": watchdog_ns = 2.0e6;
      "line_gap": watchdog_ns = 3.0e6;
      default: watchdog_ns = 1.0e6;
    endcase
    note($sformatf("test %s, seed %0d, clk period %0.2f ns", test_name, seed, clk_period));
    case (test_name)
      "reset_skew": test_reset_skew();
      "line_gap": test_line_gap();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    bench.finish_run();
  end

endmodule
