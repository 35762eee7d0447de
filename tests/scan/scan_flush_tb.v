`timescale 1ns/1ps

module scan_flush_tb;

    reg clk = 1'b0;
    reg rx_clk = 1'b0;
    reg rst_n = 1'b0;
    reg [7:0] rx_data = 8'h00;
    reg test_mode = 1'b1;
    reg scan_en = 1'b1;
    reg trst_n = 1'b0;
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
        .rx_valid(1'b0),
        .rx_parity(1'b0),
        .fb_data(fb_data),
        .fb_sop(fb_sop),
        .fb_eop(fb_eop),
        .fb_err(fb_err),
        .fb_valid(fb_valid),
        .fb_clk(fb_clk),
        .fb_xoff(1'b0),
        .cb_data(cb_data),
        .cb_soc(cb_soc),
        .cb_valid(cb_valid),
        .cb_parity(cb_parity),
        .cb_clk(cb_clk),
        .cb_xoff(1'b0),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .tck(1'b0),
        .tms(1'b1),
        .tdi(1'b0),
        .trst_n(trst_n),
        .tdo(tdo),
        .lcd_alarm(lcd_alarm)
    );

    // the tester drives clk and rx_clk in phase at 40 ns
    always #20 begin
        clk = ~clk;
        rx_clk = ~rx_clk;
    end

    integer length [0:7];
    integer measured [0:7];
    integer mismatches [0:7];
    integer first_mismatch [0:7];
    reg [7:0] applied [0:16383];
    reg [31:0] random [0:7];
    integer longest;
    integer flush_end;
    integer pulse_end;
    integer total;
    integer cycle;
    integer chain;
    integer failed;

    initial begin
        failed = 0;
        if (!$value$plusargs("length0=%d", length[0])) failed = 1;
        if (!$value$plusargs("length1=%d", length[1])) failed = 1;
        if (!$value$plusargs("length2=%d", length[2])) failed = 1;
        if (!$value$plusargs("length3=%d", length[3])) failed = 1;
        if (!$value$plusargs("length4=%d", length[4])) failed = 1;
        if (!$value$plusargs("length5=%d", length[5])) failed = 1;
        if (!$value$plusargs("length6=%d", length[6])) failed = 1;
        if (!$value$plusargs("length7=%d", length[7])) failed = 1;
        if (failed) begin
            $display("SCAN FAIL the chain lengths are not given");
            $finish;
        end
        longest = 0;
        for (chain = 0; chain < 8; chain = chain + 1) begin
            if (length[chain] > longest) longest = length[chain];
            measured[chain] = -1;
            mismatches[chain] = 0;
            first_mismatch[chain] = -1;
            random[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
        end

        // flush zeros, one pulse of ones, then a pseudo-random stream on every chain
        flush_end = longest + 8;
        pulse_end = flush_end + longest + 9;
        total = pulse_end + 2 * longest + 16;
        if (total > 16384) begin
            $display("SCAN FAIL chains too long for the bench");
            $finish;
        end
        for (cycle = 0; cycle < total; cycle = cycle + 1) begin
            if (cycle == flush_end) begin
                applied[cycle] = 8'hff;
            end else if (cycle < pulse_end) begin
                applied[cycle] = 8'h00;
            end else begin
                for (chain = 0; chain < 8; chain = chain + 1) begin
                    applied[cycle][chain] = random[chain][0];
                    random[chain] = (random[chain] >> 1) ^ (random[chain][0] ? 32'h8020_0003 : 32'h0);
                end
            end
        end

        // raw rst_n resets the registers in test mode; trst_n holds the tap in test-logic-reset
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // data changes and the scan-out is sampled at the falling edge, between shift edges
        for (cycle = 0; cycle < total; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < 8; chain = chain + 1) begin
                if (cycle >= length[chain] && cb_data[chain] !== applied[cycle - length[chain]][chain]) begin
                    mismatches[chain] = mismatches[chain] + 1;
                    if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
                end
                if (cycle > flush_end && cycle < pulse_end && cb_data[chain] === 1'b1 && measured[chain] < 0) begin
                    measured[chain] = cycle - flush_end;
                end
            end
            rx_data = applied[cycle];
        end

        for (chain = 0; chain < 8; chain = chain + 1) begin
            $display("chain %0d length %0d measured %0d mismatches %0d of %0d first at cycle %0d", chain,
                length[chain], measured[chain], mismatches[chain], total - length[chain], first_mismatch[chain]);
            if (measured[chain] != length[chain] || mismatches[chain] != 0) failed = 1;
        end
        $display("%0d shift cycles", total);
        if (failed) $display("SCAN FAIL");
        else $display("SCAN PASS");
        $finish;
    end

endmodule
