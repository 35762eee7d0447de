module reset_sync (
    input clk,
    input rst_n,
    input test_mode,
    input clear,
    output rst_out_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else if (clear) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // scan test drives every reset from the pad
    sg13g2_mux2_2 u_test_mux (
        .A0(stage2),
        .A1(rst_n),
        .S(test_mode),
        .X(rst_out_n)
    );

endmodule
