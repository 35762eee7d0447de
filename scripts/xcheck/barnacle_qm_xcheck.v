`timescale 1ns / 1ps

module barnacle_qm_xcheck;

    reg clk = 1'b0;
    reg rx_clk = 1'b0;
    reg tck = 1'b0;
    reg rst_n = 1'b0;
    reg trst_n = 1'b0;
    reg [7:0] rx_data = 8'h00;
    reg rx_valid = 1'b0;
    reg rx_parity = 1'b1;
    reg fb_xoff = 1'b0;
    reg cb_xoff = 1'b0;
    reg test_mode = 1'b0;
    reg scan_en = 1'b0;
    reg tms = 1'b1;
    reg tdi = 1'b0;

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

    barnacle_qm dut (
        .clk(clk),
        .rst_n(rst_n),
        .rx_clk(rx_clk),
        .rx_data(rx_data),
        .rx_valid(rx_valid),
        .rx_parity(rx_parity),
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

    // core, line and test clocks at their specified periods
    always #5.0 clk = ~clk;
    always #6.43 rx_clk = ~rx_clk;
    always #50.0 tck = ~tck;

    // both resets held past their minimum lengths, tms high while trst_n rises
    localparam RESET_NS = 400;
    localparam CHECK_CYCLES = 2000;

    initial begin
        #(RESET_NS);
        rst_n = 1'b1;
        #(RESET_NS / 2);
        trst_n = 1'b1;
    end

    // one idcode read, so that tdo is driven once and the run shows that the netlist is alive
    localparam IDCODE = 32'h10B0C001;
    reg [31:0] idcode = 32'h0;
    integer shift;

    task tap_step(input value);
        begin
            @(negedge tck);
            tms = value;
        end
    endtask

    initial begin
        #(2 * RESET_NS);
        tap_step(1'b0);
        tap_step(1'b1);
        tap_step(1'b0);
        tap_step(1'b0);
        for (shift = 0; shift < 32; shift = shift + 1) begin
            tap_step(shift == 31);
            @(posedge tck);
            idcode = {tdo, idcode[31:1]};
        end
        tap_step(1'b1);
        tap_step(1'b0);
    end

    wire tdo_enable = dut.u_pad_tdo.c2p_en;

    wire [10:0] control = {fb_sop, fb_eop, fb_err, fb_valid, fb_clk, cb_soc, cb_valid, cb_parity, cb_clk, lcd_alarm, tdo_enable};
    reg [8 * 12 * 11 - 1:0] names = {"fb_sop      ", "fb_eop      ", "fb_err      ", "fb_valid    ", "fb_clk      ",
        "cb_soc      ", "cb_valid    ", "cb_parity   ", "cb_clk      ", "lcd_alarm   ", "tdo enable  "};

    // every control output is 0 or 1 at every falling clk edge from the release of rst_n on
    integer cycle;
    integer bit_index;
    integer unknown;
    integer failures;
    integer checked;
    reg [10:0] reported;
    reg tdo_unknown;
    initial begin
        unknown = 0;
        checked = 0;
        reported = 11'b0;
        tdo_unknown = 1'b0;
        #(RESET_NS);
        for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            checked = checked + 1;
            for (bit_index = 0; bit_index < 11; bit_index = bit_index + 1) begin
                if (control[bit_index] !== 1'b0 && control[bit_index] !== 1'b1 && !reported[bit_index]) begin
                    reported[bit_index] = 1'b1;
                    unknown = unknown + 1;
                    $display("XCHECK unknown %s is %b at %0d ns, %0d clk cycles after rst_n rose",
                        names[8 * 12 * bit_index +: 8 * 12], control[bit_index], $time, cycle);
                end
            end
            if (tdo_enable === 1'b1 && tdo !== 1'b0 && tdo !== 1'b1 && !tdo_unknown) begin
                tdo_unknown = 1'b1;
                unknown = unknown + 1;
                $display("XCHECK unknown tdo is %b while enabled at %0d ns", tdo, $time);
            end
        end
        $display("XCHECK checked %0d clk cycles after rst_n rose, %0d outputs unknown", checked, unknown);
        failures = unknown;
        $display("XCHECK idcode %h read through tdo, expected %h", idcode, IDCODE);
        if (idcode !== IDCODE) begin
            failures = failures + 1;
        end
        if (failures == 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL");
        end
        $finish;
    end

endmodule
