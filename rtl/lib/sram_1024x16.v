module sram_1024x16 (
    input clk,
    input rst_n,
    input req,
    input write,
    input [9:0] addr,
    input [15:0] wdata,
    input [15:0] wmask,
    output [15:0] rdata,
    input bist_en,
    input bist_req,
    input bist_write,
    input [9:0] bist_addr,
    input bist_data,
    input bist_expect_valid,
    input bist_expect,
    output bist_fail,
    input bist_clear
);

    // request pin registers
    reg request_q;
    reg write_enable_q;
    reg read_enable_q;
    reg [9:0] address_q;
    reg [15:0] wdata_q;
    reg [15:0] wmask_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_q <= 1'b0;
            write_enable_q <= 1'b0;
            read_enable_q <= 1'b0;
        end else begin
            request_q <= req;
            write_enable_q <= req & write;
            read_enable_q <= req & ~write;
        end
    end

    always @(posedge clk) begin
        address_q <= addr;
        wdata_q <= wdata;
        wmask_q <= wmask;
    end

    // read data pin register, loaded every cycle because the macro holds A_DOUT between reads
    wire [15:0] macro_dout;
    reg [15:0] rdata_q;

    always @(posedge clk) begin
        rdata_q <= macro_dout;
    end

    assign rdata = rdata_q;

    // bist collar
    wire macro_bist_en;
    wire macro_bist_men;
    wire macro_bist_wen;
    wire macro_bist_ren;
    wire [9:0] macro_bist_addr;
    wire [15:0] macro_bist_din;

    bist_collar #(
        .ADDR_BITS(10),
        .WIDTH(16)
    ) u_collar (
        .clk(clk),
        .rst_n(rst_n),
        .bist_en(bist_en),
        .bist_req(bist_req),
        .bist_write(bist_write),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_expect_valid(bist_expect_valid),
        .bist_expect(bist_expect),
        .bist_clear(bist_clear),
        .read_data(rdata_q),
        .macro_bist_en(macro_bist_en),
        .macro_bist_men(macro_bist_men),
        .macro_bist_wen(macro_bist_wen),
        .macro_bist_ren(macro_bist_ren),
        .macro_bist_addr(macro_bist_addr),
        .macro_bist_din(macro_bist_din),
        .bist_fail(bist_fail)
    );

    RM_IHPSG13_1P_1024x16_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(request_q),
        .A_WEN(write_enable_q),
        .A_REN(read_enable_q),
        .A_ADDR(address_q),
        .A_DIN(wdata_q),
        .A_DLY(1'b1),
        .A_DOUT(macro_dout),
        .A_BM(wmask_q),
        .A_BIST_CLK(clk),
        .A_BIST_EN(macro_bist_en),
        .A_BIST_MEN(macro_bist_men),
        .A_BIST_WEN(macro_bist_wen),
        .A_BIST_REN(macro_bist_ren),
        .A_BIST_ADDR(macro_bist_addr),
        .A_BIST_DIN(macro_bist_din),
        .A_BIST_BM({16{1'b1}})
    );

endmodule
