module bist_sequencer (
    input clk,
    input rst_n,
    input start,
    output done,
    output long_req,
    output long_write,
    output [9:0] long_addr,
    output long_data,
    output long_expect_valid,
    output long_expect,
    output short_req,
    output short_write,
    output [8:0] short_addr,
    output short_data,
    output short_expect_valid,
    output short_expect
);

    // 1,024-word macros run march c- once, 512-word macros twice in the same 10,240 cycles
    wire long_active;
    wire short_active;

    bist_march #(
        .ADDR_BITS(10),
        .PASSES(1)
    ) u_long (
        .clk(clk),
        .rst_n(rst_n),
        .start(start),
        .active(long_active),
        .bist_req(long_req),
        .bist_write(long_write),
        .bist_addr(long_addr),
        .bist_data(long_data),
        .bist_expect_valid(long_expect_valid),
        .bist_expect(long_expect)
    );

    bist_march #(
        .ADDR_BITS(9),
        .PASSES(2)
    ) u_short (
        .clk(clk),
        .rst_n(rst_n),
        .start(start),
        .active(short_active),
        .bist_req(short_req),
        .bist_write(short_write),
        .bist_addr(short_addr),
        .bist_data(short_data),
        .bist_expect_valid(short_expect_valid),
        .bist_expect(short_expect)
    );

    // done when both streams have stopped
    reg busy_q;
    reg done_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q <= 1'b0;
            done_q <= 1'b0;
        end else begin
            busy_q <= start | long_active | short_active;
            done_q <= busy_q & !(start | long_active | short_active);
        end
    end

    assign done = done_q;

endmodule
