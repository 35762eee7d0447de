module bist_collar #(
    parameter ADDR_BITS = 10,
    parameter WIDTH = 64
) (
    input clk,
    input rst_n,
    input bist_en,
    input bist_req,
    input bist_write,
    input [ADDR_BITS-1:0] bist_addr,
    input bist_data,
    input bist_expect_valid,
    input bist_expect,
    input bist_clear,
    input [WIDTH-1:0] read_data,
    output macro_bist_en,
    output macro_bist_men,
    output macro_bist_wen,
    output macro_bist_ren,
    output [ADDR_BITS-1:0] macro_bist_addr,
    output [WIDTH-1:0] macro_bist_din,
    output bist_fail
);

    // input registers beside the macro
    reg enable_q;
    reg request_q;
    reg write_enable_q;
    reg read_enable_q;
    reg compare_q;
    reg [ADDR_BITS-1:0] address_q;
    reg data_q;
    reg expect_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
            request_q <= 1'b0;
            write_enable_q <= 1'b0;
            read_enable_q <= 1'b0;
            compare_q <= 1'b0;
        end else begin
            enable_q <= bist_en;
            request_q <= bist_req;
            write_enable_q <= bist_req & bist_write;
            read_enable_q <= bist_req & ~bist_write;
            compare_q <= bist_req & ~bist_write & bist_expect_valid;
        end
    end

    always @(posedge clk) begin
        address_q <= bist_addr;
        data_q <= bist_data;
        expect_q <= bist_expect;
    end

    assign macro_bist_en = enable_q;
    assign macro_bist_men = request_q;
    assign macro_bist_wen = write_enable_q;
    assign macro_bist_ren = read_enable_q;
    assign macro_bist_addr = address_q;
    assign macro_bist_din = {WIDTH{data_q}};

    // expectation follows the read through the macro and the read data register
    reg compare_access;
    reg compare_ready;
    reg expect_access;
    reg expect_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_access <= 1'b0;
            compare_ready <= 1'b0;
        end else begin
            compare_access <= compare_q;
            compare_ready <= compare_access;
        end
    end

    always @(posedge clk) begin
        expect_access <= expect_q;
        expect_ready <= expect_access;
    end

    // sticky fail
    wire mismatch = compare_ready & (|(read_data ^ {WIDTH{expect_ready}}));
    reg fail_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_q <= 1'b0;
        end else if (bist_clear) begin
            fail_q <= 1'b0;
        end else if (mismatch) begin
            fail_q <= 1'b1;
        end
    end

    assign bist_fail = fail_q;

endmodule
