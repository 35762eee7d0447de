module reset_follow (
    input clk,
    input rst_n,
    input clear,
    input test_mode,
    output rst_out_n
);

    // a second reset of one clock domain, derived from that domain's synchronized reset (rst_n), so
    // that the two are released at one clk edge; clear asserts it synchronously and releases it two
    // edges after clear falls
    reg held1;
    reg held2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held1 <= 1'b0;
            held2 <= 1'b0;
        end else if (clear) begin
            held1 <= 1'b1;
            held2 <= 1'b1;
        end else begin
            held1 <= 1'b0;
            held2 <= held1;
        end
    end

    wire follow_n;

    sg13g2_nor2b_2 u_follow (
        .A(held2),
        .B_N(rst_n),
        .Y(follow_n)
    );

    // scan test drives the reset from the pad, which rst_n is then
    sg13g2_mux2_2 u_test_mux (
        .A0(follow_n),
        .A1(rst_n),
        .S(test_mode),
        .X(rst_out_n)
    );

endmodule
