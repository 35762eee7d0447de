module qm_payload (
    input clk,
    input rst_n,
    input low_bank_early,
    input bank_five_early,
    input pay5_req,
    input pay5_write,
    input [9:0] pay5_addr,
    input [31:0] pay5_label,
    input look_req,
    input [9:0] look_addr,
    input all_req,
    input [9:0] all_addr,
    input [5:0] pw_valid,
    input [9:0] pw_ptr,
    input [383:0] pw_data,
    output [5:0] pw_ready,
    output [5:0] bank_req,
    output [5:0] bank_write,
    output [59:0] bank_addr,
    output [383:0] bank_wdata,
    output [383:0] bank_wmask
);

    // fixed read and write slots, registered a cycle ahead; the ingress writes a bank in any other cycle
    reg low_bank_reserved;
    reg bank_five_reserved;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_bank_reserved <= 1'b0;
            bank_five_reserved <= 1'b0;
        end else begin
            low_bank_reserved <= low_bank_early;
            bank_five_reserved <= bank_five_early;
        end
    end

    wire [5:0] reserved = {bank_five_reserved, {5{low_bank_reserved}}};

    assign pw_ready = ~reserved;

    wire [5:0] ingress_write = pw_valid & pw_ready;

    genvar bank;

    generate
        for (bank = 0; bank < 5; bank = bank + 1) begin : low_banks
            assign bank_req[bank] = all_req | ingress_write[bank];
            assign bank_write[bank] = !all_req;
            assign bank_addr[bank * 10 +: 10] = all_req ? all_addr : pw_ptr;
            assign bank_wdata[bank * 64 +: 64] = pw_data[bank * 64 +: 64];
            assign bank_wmask[bank * 64 +: 64] = {64{1'b1}};
        end
    endgenerate

    // bank 5 also serves the trailer read, the label rewrite and the look-ahead, all in its reserved cycles,
    // so the reservation rather than the requests selects its data and mask
    assign bank_req[5] = all_req | pay5_req | look_req | ingress_write[5];
    assign bank_write[5] = bank_five_reserved ? (pay5_req & pay5_write) : 1'b1;
    assign bank_addr[59:50] = all_req ? all_addr : (pay5_req ? pay5_addr : (look_req ? look_addr : pw_ptr));
    assign bank_wdata[383:320] = bank_five_reserved ? {32'd0, pay5_label} : pw_data[383:320];
    assign bank_wmask[383:320] = {{32{!bank_five_reserved}}, 32'hFFFF_FFFF};

endmodule
