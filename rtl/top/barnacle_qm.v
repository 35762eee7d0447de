module barnacle_qm (
    input clk,
    input rst_n,
    input rx_clk,
    /* verilator lint_off UNUSEDSIGNAL */
    input [7:0] rx_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input rx_valid,
    input rx_parity,
    output [7:0] fb_data,
    output fb_sop,
    output fb_eop,
    output fb_err,
    output fb_valid,
    output fb_clk,
    input fb_xoff,
    output [7:0] cb_data,
    output cb_soc,
    output cb_valid,
    output cb_parity,
    output cb_clk,
    input cb_xoff,
    input test_mode,
    input scan_en,
    input tck,
    input tms,
    input tdi,
    input trst_n,
    output tdo,
    output lcd_alarm
);

    // boundary register order, cell 0 next to tdo
    localparam CELL_CLK = 0;
    localparam CELL_RST_N = 1;
    localparam CELL_TEST_MODE = 2;
    localparam CELL_SCAN_EN = 3;
    localparam CELL_RX_DATA = 4;
    localparam CELL_RX_VALID = 12;
    localparam CELL_RX_PARITY = 13;
    localparam CELL_RX_CLK = 14;
    localparam CELL_FB_DATA = 15;
    localparam CELL_FB_SOP = 23;
    localparam CELL_FB_EOP = 24;
    localparam CELL_FB_ERR = 25;
    localparam CELL_FB_VALID = 26;
    localparam CELL_FB_CLK = 27;
    localparam CELL_FB_XOFF = 28;
    localparam CELL_CB_DATA = 29;
    localparam CELL_CB_SOC = 37;
    localparam CELL_CB_VALID = 38;
    localparam CELL_CB_PARITY = 39;
    localparam CELL_CB_CLK = 40;
    localparam CELL_CB_XOFF = 41;
    localparam CELL_LCD_ALARM = 42;
    localparam CELLS = 43;

    localparam [CELLS-1:0] ONE = {{(CELLS-1){1'b0}}, 1'b1};
    localparam [CELLS-1:0] BYTE = {{(CELLS-8){1'b0}}, 8'hFF};
    localparam [CELLS-1:0] OUTPUT_CELLS = (BYTE << CELL_FB_DATA)
        | (ONE << CELL_FB_SOP)
        | (ONE << CELL_FB_EOP)
        | (ONE << CELL_FB_ERR)
        | (ONE << CELL_FB_VALID)
        | (ONE << CELL_FB_CLK)
        | (BYTE << CELL_CB_DATA)
        | (ONE << CELL_CB_SOC)
        | (ONE << CELL_CB_VALID)
        | (ONE << CELL_CB_PARITY)
        | (ONE << CELL_CB_CLK)
        | (ONE << CELL_LCD_ALARM);

    // input pads
    wire pad_clk;
    wire pad_rst_n;
    wire pad_rx_clk;
    wire [7:0] pad_rx_data;
    wire pad_rx_valid;
    wire pad_rx_parity;
    wire pad_fb_xoff;
    wire pad_cb_xoff;
    wire pad_test_mode;
    wire pad_scan_en;
    wire pad_tck;
    wire pad_tms;
    wire pad_tdi;
    wire pad_trst_n;

    // pad supply pins are joined by the flow's global connections, and the kit models declare pad pins inout
    /* verilator lint_off PINMISSING */
    /* verilator lint_off ASSIGNIN */
    sg13g2_IOPadIn u_pad_clk (
        .pad(clk),
        .p2c(pad_clk)
    );

    sg13g2_IOPadIn u_pad_rst_n (
        .pad(rst_n),
        .p2c(pad_rst_n)
    );

    sg13g2_IOPadIn u_pad_rx_clk (
        .pad(rx_clk),
        .p2c(pad_rx_clk)
    );

    sg13g2_IOPadIn u_pad_rx_data_0 (
        .pad(rx_data[0]),
        .p2c(pad_rx_data[0])
    );

    sg13g2_IOPadIn u_pad_rx_data_1 (
        .pad(rx_data[1]),
        .p2c(pad_rx_data[1])
    );

    sg13g2_IOPadIn u_pad_rx_data_2 (
        .pad(rx_data[2]),
        .p2c(pad_rx_data[2])
    );

    sg13g2_IOPadIn u_pad_rx_data_3 (
        .pad(rx_data[3]),
        .p2c(pad_rx_data[3])
    );

    sg13g2_IOPadIn u_pad_rx_data_4 (
        .pad(rx_data[4]),
        .p2c(pad_rx_data[4])
    );

    sg13g2_IOPadIn u_pad_rx_data_5 (
        .pad(rx_data[5]),
        .p2c(pad_rx_data[5])
    );

    sg13g2_IOPadIn u_pad_rx_data_6 (
        .pad(rx_data[6]),
        .p2c(pad_rx_data[6])
    );

    sg13g2_IOPadIn u_pad_rx_data_7 (
        .pad(rx_data[7]),
        .p2c(pad_rx_data[7])
    );

    sg13g2_IOPadIn u_pad_rx_valid (
        .pad(rx_valid),
        .p2c(pad_rx_valid)
    );

    sg13g2_IOPadIn u_pad_rx_parity (
        .pad(rx_parity),
        .p2c(pad_rx_parity)
    );

    sg13g2_IOPadIn u_pad_fb_xoff (
        .pad(fb_xoff),
        .p2c(pad_fb_xoff)
    );

    sg13g2_IOPadIn u_pad_cb_xoff (
        .pad(cb_xoff),
        .p2c(pad_cb_xoff)
    );

    sg13g2_IOPadIn u_pad_test_mode (
        .pad(test_mode),
        .p2c(pad_test_mode)
    );

    sg13g2_IOPadIn u_pad_scan_en (
        .pad(scan_en),
        .p2c(pad_scan_en)
    );

    sg13g2_IOPadIn u_pad_tck (
        .pad(tck),
        .p2c(pad_tck)
    );

    sg13g2_IOPadIn u_pad_tms (
        .pad(tms),
        .p2c(pad_tms)
    );

    sg13g2_IOPadIn u_pad_tdi (
        .pad(tdi),
        .p2c(pad_tdi)
    );

    sg13g2_IOPadIn u_pad_trst_n (
        .pad(trst_n),
        .p2c(pad_trst_n)
    );

    /* verilator lint_on ASSIGNIN */
    /* verilator lint_on PINMISSING */

    // core
    wire [7:0] core_fb_data;
    wire core_fb_sop;
    wire core_fb_eop;
    wire core_fb_err;
    wire core_fb_valid;
    wire [7:0] core_cb_data;
    wire core_cb_soc;
    wire core_cb_valid;
    wire core_cb_parity;
    wire core_lcd_alarm;
    wire mbist_toggle;
    wire mbist_done;
    wire [12:0] mbist_fail;

    qm_core u_core (
        .clk(pad_clk),
        .rst_n(pad_rst_n),
        .rx_clk(pad_rx_clk),
        .test_mode(pad_test_mode),
        .scan_en(pad_scan_en),
        .rx_data(pad_rx_data),
        .rx_valid(pad_rx_valid),
        .rx_parity(pad_rx_parity),
        .fb_data(core_fb_data),
        .fb_sop(core_fb_sop),
        .fb_eop(core_fb_eop),
        .fb_err(core_fb_err),
        .fb_valid(core_fb_valid),
        .fb_xoff(pad_fb_xoff),
        .cb_data(core_cb_data),
        .cb_soc(core_cb_soc),
        .cb_valid(core_cb_valid),
        .cb_parity(core_cb_parity),
        .cb_xoff(pad_cb_xoff),
        .lcd_alarm(core_lcd_alarm),
        .mbist_toggle(mbist_toggle),
        .mbist_done(mbist_done),
        .mbist_fail(mbist_fail)
    );

    // scan chain ends, chain k runs from rx_data[k] to cb_data[k] in test mode
    wire [7:0] scan_out;
    wire [7:0] system_cb_data;

    scan_end u_scan_end_0 (
        .clk(pad_clk),
        .d(pad_rx_data[0]),
        .q(scan_out[0])
    );

    scan_end u_scan_end_1 (
        .clk(pad_clk),
        .d(pad_rx_data[1]),
        .q(scan_out[1])
    );

    scan_end u_scan_end_2 (
        .clk(pad_clk),
        .d(pad_rx_data[2]),
        .q(scan_out[2])
    );

    scan_end u_scan_end_3 (
        .clk(pad_clk),
        .d(pad_rx_data[3]),
        .q(scan_out[3])
    );

    scan_end u_scan_end_4 (
        .clk(pad_clk),
        .d(pad_rx_data[4]),
        .q(scan_out[4])
    );

    scan_end u_scan_end_5 (
        .clk(pad_clk),
        .d(pad_rx_data[5]),
        .q(scan_out[5])
    );

    scan_end u_scan_end_6 (
        .clk(pad_clk),
        .d(pad_rx_data[6]),
        .q(scan_out[6])
    );

    scan_end u_scan_end_7 (
        .clk(pad_clk),
        .d(pad_rx_data[7]),
        .q(scan_out[7])
    );

    assign system_cb_data = pad_test_mode ? scan_out : core_cb_data;

    // tap and boundary register
    wire tdo_data;
    wire tdo_enable;
    wire extest;
    wire bsr_capture;
    wire bsr_shift;
    wire bsr_update;
    wire bsr_tdo;
    wire [CELLS-1:0] boundary_capture;
    wire [CELLS-1:0] boundary_update;

    tap u_tap (
        .tck(pad_tck),
        .trst_n(pad_trst_n),
        .rst_n(pad_rst_n),
        .test_mode(pad_test_mode),
        .tms(pad_tms),
        .tdi(pad_tdi),
        .tdo(tdo_data),
        .tdo_enable(tdo_enable),
        .extest(extest),
        .bsr_capture(bsr_capture),
        .bsr_shift(bsr_shift),
        .bsr_update(bsr_update),
        .bsr_tdo(bsr_tdo),
        .mbist_toggle(mbist_toggle),
        .mbist_done(mbist_done),
        .mbist_fail(mbist_fail)
    );

    bsr #(
        .CELLS(CELLS),
        .OUTPUT_CELLS(OUTPUT_CELLS)
    ) u_bsr (
        .tck(pad_tck),
        .trst_n(pad_trst_n),
        .capture(bsr_capture),
        .shift(bsr_shift),
        .update(bsr_update),
        .tdi(pad_tdi),
        .tdo(bsr_tdo),
        .capture_value(boundary_capture),
        .update_value(boundary_update)
    );

    // inputs capture the pad, outputs the value the core drives
    assign boundary_capture[CELL_CLK] = pad_clk;
    assign boundary_capture[CELL_RST_N] = pad_rst_n;
    assign boundary_capture[CELL_TEST_MODE] = pad_test_mode;
    assign boundary_capture[CELL_SCAN_EN] = pad_scan_en;
    assign boundary_capture[CELL_RX_DATA +: 8] = pad_rx_data;
    assign boundary_capture[CELL_RX_VALID] = pad_rx_valid;
    assign boundary_capture[CELL_RX_PARITY] = pad_rx_parity;
    assign boundary_capture[CELL_RX_CLK] = pad_rx_clk;
    assign boundary_capture[CELL_FB_DATA +: 8] = core_fb_data;
    assign boundary_capture[CELL_FB_SOP] = core_fb_sop;
    assign boundary_capture[CELL_FB_EOP] = core_fb_eop;
    assign boundary_capture[CELL_FB_ERR] = core_fb_err;
    assign boundary_capture[CELL_FB_VALID] = core_fb_valid;
    assign boundary_capture[CELL_FB_CLK] = pad_clk;
    assign boundary_capture[CELL_FB_XOFF] = pad_fb_xoff;
    assign boundary_capture[CELL_CB_DATA +: 8] = system_cb_data;
    assign boundary_capture[CELL_CB_SOC] = core_cb_soc;
    assign boundary_capture[CELL_CB_VALID] = core_cb_valid;
    assign boundary_capture[CELL_CB_PARITY] = core_cb_parity;
    assign boundary_capture[CELL_CB_CLK] = pad_clk;
    assign boundary_capture[CELL_CB_XOFF] = pad_cb_xoff;
    assign boundary_capture[CELL_LCD_ALARM] = core_lcd_alarm;

    // extest muxes
    wire [7:0] select_fb_data = extest ? boundary_update[CELL_FB_DATA +: 8] : core_fb_data;
    wire select_fb_sop = extest ? boundary_update[CELL_FB_SOP] : core_fb_sop;
    wire select_fb_eop = extest ? boundary_update[CELL_FB_EOP] : core_fb_eop;
    wire select_fb_err = extest ? boundary_update[CELL_FB_ERR] : core_fb_err;
    wire select_fb_valid = extest ? boundary_update[CELL_FB_VALID] : core_fb_valid;
    wire [7:0] select_cb_data = extest ? boundary_update[CELL_CB_DATA +: 8] : system_cb_data;
    wire select_cb_soc = extest ? boundary_update[CELL_CB_SOC] : core_cb_soc;
    wire select_cb_valid = extest ? boundary_update[CELL_CB_VALID] : core_cb_valid;
    wire select_cb_parity = extest ? boundary_update[CELL_CB_PARITY] : core_cb_parity;
    wire select_lcd_alarm = extest ? boundary_update[CELL_LCD_ALARM] : core_lcd_alarm;

    // forwarded clocks leave through the same pad type as their data
    wire forward_fb_clk;
    wire forward_cb_clk;

    sg13g2_mux2_2 u_fb_clk_mux (
        .A0(pad_clk),
        .A1(boundary_update[CELL_FB_CLK]),
        .S(extest),
        .X(forward_fb_clk)
    );

    sg13g2_mux2_2 u_cb_clk_mux (
        .A0(pad_clk),
        .A1(boundary_update[CELL_CB_CLK]),
        .S(extest),
        .X(forward_cb_clk)
    );

    // bus output delay
    wire [7:0] delay_fb_data;
    wire delay_fb_sop;
    wire delay_fb_eop;
    wire delay_fb_err;
    wire delay_fb_valid;
    wire [7:0] delay_cb_data;
    wire delay_cb_soc;
    wire delay_cb_valid;
    wire delay_cb_parity;

    output_delay u_delay_fb_data_0 (
        .a(select_fb_data[0]),
        .y(delay_fb_data[0])
    );

    output_delay u_delay_fb_data_1 (
        .a(select_fb_data[1]),
        .y(delay_fb_data[1])
    );

    output_delay u_delay_fb_data_2 (
        .a(select_fb_data[2]),
        .y(delay_fb_data[2])
    );

    output_delay u_delay_fb_data_3 (
        .a(select_fb_data[3]),
        .y(delay_fb_data[3])
    );

    output_delay u_delay_fb_data_4 (
        .a(select_fb_data[4]),
        .y(delay_fb_data[4])
    );

    output_delay u_delay_fb_data_5 (
        .a(select_fb_data[5]),
        .y(delay_fb_data[5])
    );

    output_delay u_delay_fb_data_6 (
        .a(select_fb_data[6]),
        .y(delay_fb_data[6])
    );

    output_delay u_delay_fb_data_7 (
        .a(select_fb_data[7]),
        .y(delay_fb_data[7])
    );

    output_delay u_delay_fb_sop (
        .a(select_fb_sop),
        .y(delay_fb_sop)
    );

    output_delay u_delay_fb_eop (
        .a(select_fb_eop),
        .y(delay_fb_eop)
    );

    output_delay u_delay_fb_err (
        .a(select_fb_err),
        .y(delay_fb_err)
    );

    output_delay u_delay_fb_valid (
        .a(select_fb_valid),
        .y(delay_fb_valid)
    );

    output_delay u_delay_cb_data_0 (
        .a(select_cb_data[0]),
        .y(delay_cb_data[0])
    );

    output_delay u_delay_cb_data_1 (
        .a(select_cb_data[1]),
        .y(delay_cb_data[1])
    );

    output_delay u_delay_cb_data_2 (
        .a(select_cb_data[2]),
        .y(delay_cb_data[2])
    );

    output_delay u_delay_cb_data_3 (
        .a(select_cb_data[3]),
        .y(delay_cb_data[3])
    );

    output_delay u_delay_cb_data_4 (
        .a(select_cb_data[4]),
        .y(delay_cb_data[4])
    );

    output_delay u_delay_cb_data_5 (
        .a(select_cb_data[5]),
        .y(delay_cb_data[5])
    );

    output_delay u_delay_cb_data_6 (
        .a(select_cb_data[6]),
        .y(delay_cb_data[6])
    );

    output_delay u_delay_cb_data_7 (
        .a(select_cb_data[7]),
        .y(delay_cb_data[7])
    );

    output_delay u_delay_cb_soc (
        .a(select_cb_soc),
        .y(delay_cb_soc)
    );

    output_delay u_delay_cb_valid (
        .a(select_cb_valid),
        .y(delay_cb_valid)
    );

    output_delay u_delay_cb_parity (
        .a(select_cb_parity),
        .y(delay_cb_parity)
    );

    // output pads
    /* verilator lint_off PINMISSING */

    sg13g2_IOPadOut16mA u_pad_fb_data_0 (
        .pad(fb_data[0]),
        .c2p(delay_fb_data[0])
    );

    sg13g2_IOPadOut16mA u_pad_fb_data_1 (
        .pad(fb_data[1]),
        .c2p(delay_fb_data[1])
    );

    sg13g2_IOPadOut16mA u_pad_fb_data_2 (
        .pad(fb_data[2]),
        .c2p(delay_fb_data[2])
    );

    sg13g2_IOPadOut16mA u_pad_fb_data_3 (
        .pad(fb_data[3]),
        .c2p(delay_fb_data[3])
    );

    sg13g2_IOPadOut16mA u_pad_fb_data_4 (
        .pad(fb_data[4]),
        .c2p(delay_fb_data[4])
    );

    sg13g2_IOPadOut16mA u_pad_fb_data_5 (
        .pad(fb_data[5]),
        .c2p(delay_fb_data[5])
    );

    sg13g2_IOPadOut16mA u_pad_fb_data_6 (
        .pad(fb_data[6]),
        .c2p(delay_fb_data[6])
    );

    sg13g2_IOPadOut16mA u_pad_fb_data_7 (
        .pad(fb_data[7]),
        .c2p(delay_fb_data[7])
    );

    sg13g2_IOPadOut16mA u_pad_fb_sop (
        .pad(fb_sop),
        .c2p(delay_fb_sop)
    );

    sg13g2_IOPadOut16mA u_pad_fb_eop (
        .pad(fb_eop),
        .c2p(delay_fb_eop)
    );

    sg13g2_IOPadOut16mA u_pad_fb_err (
        .pad(fb_err),
        .c2p(delay_fb_err)
    );

    sg13g2_IOPadOut16mA u_pad_fb_valid (
        .pad(fb_valid),
        .c2p(delay_fb_valid)
    );

    sg13g2_IOPadOut16mA u_pad_fb_clk (
        .pad(fb_clk),
        .c2p(forward_fb_clk)
    );

    sg13g2_IOPadOut16mA u_pad_cb_data_0 (
        .pad(cb_data[0]),
        .c2p(delay_cb_data[0])
    );

    sg13g2_IOPadOut16mA u_pad_cb_data_1 (
        .pad(cb_data[1]),
        .c2p(delay_cb_data[1])
    );

    sg13g2_IOPadOut16mA u_pad_cb_data_2 (
        .pad(cb_data[2]),
        .c2p(delay_cb_data[2])
    );

    sg13g2_IOPadOut16mA u_pad_cb_data_3 (
        .pad(cb_data[3]),
        .c2p(delay_cb_data[3])
    );

    sg13g2_IOPadOut16mA u_pad_cb_data_4 (
        .pad(cb_data[4]),
        .c2p(delay_cb_data[4])
    );

    sg13g2_IOPadOut16mA u_pad_cb_data_5 (
        .pad(cb_data[5]),
        .c2p(delay_cb_data[5])
    );

    sg13g2_IOPadOut16mA u_pad_cb_data_6 (
        .pad(cb_data[6]),
        .c2p(delay_cb_data[6])
    );

    sg13g2_IOPadOut16mA u_pad_cb_data_7 (
        .pad(cb_data[7]),
        .c2p(delay_cb_data[7])
    );

    sg13g2_IOPadOut16mA u_pad_cb_soc (
        .pad(cb_soc),
        .c2p(delay_cb_soc)
    );

    sg13g2_IOPadOut16mA u_pad_cb_valid (
        .pad(cb_valid),
        .c2p(delay_cb_valid)
    );

    sg13g2_IOPadOut16mA u_pad_cb_parity (
        .pad(cb_parity),
        .c2p(delay_cb_parity)
    );

    sg13g2_IOPadOut16mA u_pad_cb_clk (
        .pad(cb_clk),
        .c2p(forward_cb_clk)
    );

    sg13g2_IOPadOut16mA u_pad_lcd_alarm (
        .pad(lcd_alarm),
        .c2p(select_lcd_alarm)
    );

    sg13g2_IOPadTriOut16mA u_pad_tdo (
        .pad(tdo),
        .c2p(tdo_data),
        .c2p_en(tdo_enable)
    );

    // supply pads

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_0 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_1 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_2 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_3 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_0 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_1 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_2 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_3 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_0 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_1 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_2 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_3 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_4 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_5 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_0 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_1 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_2 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_3 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_4 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_5 ();
    /* verilator lint_on PINMISSING */

endmodule
