module output_delay (
    input a,
    output y
);

    // five delay cells, about 1.3 ns at the fast corner, keep bus data behind the forwarded clock
    wire stage1;
    wire stage2;
    wire stage3;
    wire stage4;

    sg13g2_dlygate4sd3_1 u_stage1 (
        .A(a),
        .X(stage1)
    );

    sg13g2_dlygate4sd3_1 u_stage2 (
        .A(stage1),
        .X(stage2)
    );

    sg13g2_dlygate4sd3_1 u_stage3 (
        .A(stage2),
        .X(stage3)
    );

    sg13g2_dlygate4sd3_1 u_stage4 (
        .A(stage3),
        .X(stage4)
    );

    sg13g2_dlygate4sd3_1 u_stage5 (
        .A(stage4),
        .X(y)
    );

endmodule
