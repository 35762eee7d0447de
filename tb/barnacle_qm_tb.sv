`timescale 1ns/1ps

module barnacle_qm_tb;
  import barnacle_tb_pkg::*;
  import barnacle_scoreboard_pkg::*;
  import barnacle_host_pkg::*;
  import barnacle_tests_pkg::*;

  // bench side of the pins
  logic clk = 1'b0;
  logic rx_clk = 1'b0;
  logic rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic fb_xoff = 1'b0;
  logic cb_xoff = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  bit override = 0;
  logic [16:0] override_value = 17'd0;
  wire [7:0] line_data;
  wire line_valid;
  wire line_parity;
  wire tck;
  wire tms;
  wire tdi;

  // the runs change pins through the package and announce it
  always @(pins_changed) begin
    rst_n = pin_rst_n;
    trst_n = pin_trst_n;
    fb_xoff = pin_fb_xoff;
    cb_xoff = pin_cb_xoff;
    test_mode = pin_test_mode;
    scan_en = pin_scan_en;
    override = pin_override;
    override_value = pin_value;
  end

  // input pins as the chip sees them; the boundary test drives them directly
  wire dut_clk = override ? override_value[0] : clk;
  wire dut_rst_n = override ? override_value[1] : rst_n;
  wire dut_rx_clk = override ? override_value[2] : rx_clk;
  wire [7:0] dut_rx_data = override ? override_value[10:3] : line_data;
  wire dut_rx_valid = override ? override_value[11] : line_valid;
  wire dut_rx_parity = override ? override_value[12] : line_parity;
  wire dut_fb_xoff = override ? override_value[13] : fb_xoff;
  wire dut_cb_xoff = override ? override_value[14] : cb_xoff;
  wire dut_test_mode = override ? override_value[15] : test_mode;
  wire dut_scan_en = override ? override_value[16] : scan_en;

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
    .clk(dut_clk),
    .rst_n(dut_rst_n),
    .rx_clk(dut_rx_clk),
    .rx_data(dut_rx_data),
    .rx_valid(dut_rx_valid),
    .rx_parity(dut_rx_parity),
    .fb_data(fb_data),
    .fb_sop(fb_sop),
    .fb_eop(fb_eop),
    .fb_err(fb_err),
    .fb_valid(fb_valid),
    .fb_clk(fb_clk),
    .fb_xoff(dut_fb_xoff),
    .cb_data(cb_data),
    .cb_soc(cb_soc),
    .cb_valid(cb_valid),
    .cb_parity(cb_parity),
    .cb_clk(cb_clk),
    .cb_xoff(dut_cb_xoff),
    .test_mode(dut_test_mode),
    .scan_en(dut_scan_en),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo),
    .lcd_alarm(lcd_alarm)
  );

  // bus models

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

  // clocks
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
      #(rx_period / 2.0);
      if (rx_running)
        rx_clk = ~rx_clk;
    end
  end

  // what the runs see of the pins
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

  // lcd_alarm held at a level while a run asks for it; one report per request
  string alarm_reported = "";

  // lcd_alarm is timed as a four-cycle path to the board, so it must hold four cycles after each change
  logic alarm_last = 1'b1;
  int alarm_age = 4;

  always @(posedge clk) begin
    if (lcd_alarm !== alarm_last) begin
      if (alarm_age < 4 && rst_n === 1'b1)
        fail($sformatf("lcd_alarm changed again %0d cycles after its last change", alarm_age));
      alarm_age = 1;
    end else if (alarm_age < 4) begin
      alarm_age = alarm_age + 1;
    end
    alarm_last = lcd_alarm;
  end

  always @(negedge clk) begin
    if (alarm_expect < 0)
      alarm_reported = "";
    else if (lcd_alarm !== 1'(alarm_expect) && alarm_reported != alarm_where) begin
      fail($sformatf("%s: lcd_alarm is %b", alarm_where, lcd_alarm));
      alarm_reported = alarm_where;
    end
  end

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

  initial
    bench.run();

endmodule
