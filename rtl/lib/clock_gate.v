module clock_gate (
    input clk,
    input enable,
    input scan_en,
    output gated_clk
);

    sg13g2_slgcp_1 u_gate (
        .CLK(clk),
        .GATE(enable),
        .SCE(scan_en),
        .GCLK(gated_clk)
    );

endmodule
