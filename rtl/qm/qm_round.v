module qm_round (
    input clk,
    input rst_n,
    input bist_hold,
    output reg [23:0] slot,
    output reg running,
    output reg accept,
    output reg init_busy,
    output reg init_start,
    output reg init_more,
    output reg [9:0] init_address,
    output reg init_last,
    output reg qm_idle
);

    // initialization sweep, then the 24-cycle round as a one-hot ring
    reg holding;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_busy <= 1'b1;
            init_start <= 1'b1;
            init_more <= 1'b1;
            init_address <= 10'd0;
            init_last <= 1'b0;
        end else begin
            init_start <= 1'b0;
            // another sweep write follows this cycle's, in its own flop for the request registers
            init_more <= init_busy && !init_last && (init_address != 10'd1022);
            if (init_busy) begin
                init_address <= init_address + 10'd1;
                init_last <= (init_address == 10'd1022);
                if (init_last) begin
                    init_busy <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= 24'd0;
        end else if (init_busy) begin
            slot <= {init_last, 23'd0};
        end else begin
            slot <= {slot[22:0], slot[23]};
        end
    end

    // bist hold: sampled in the acceptance cycle, so a started round always ends
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            holding <= 1'b0;
            running <= 1'b1;
            accept <= 1'b0;
            qm_idle <= 1'b0;
        end else begin
            if (slot[22]) begin
                holding <= bist_hold;
                running <= ~bist_hold;
            end
            // cycle 23 of a running round, in its own flop so that the acceptance logic is not on slot[23]
            accept <= init_busy ? init_last : (slot[22] & ~bist_hold);
            if (!holding) begin
                qm_idle <= 1'b0;
            end else if (slot[21]) begin
                qm_idle <= 1'b1;
            end
        end
    end

endmodule
