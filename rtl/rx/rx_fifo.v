module rx_fifo (
    input rx_clk,
    input rx_rst_n,
    input scan_en,
    input write,
    input [2:0] write_index,
    input [63:0] write_data,
    input commit,
    output reg space,
    input clk,
    input rst_n,
    input read,
    output reg [63:0] read_data,
    output reg [5:0] read_count
);

    // 32 words: four cells of seven words and four spare, pointers one bit wider
    function [5:0] to_gray;
        input [5:0] value;
        begin
            to_gray = value ^ {1'b0, value[5:1]};
        end
    endfunction

    function [5:0] from_gray;
        input [5:0] gray;
        integer i;
        begin
            from_gray[5] = gray[5];
            for (i = 4; i >= 0; i = i - 1)
                from_gray[i] = from_gray[i + 1] ^ gray[i];
        end
    endfunction

    wire [2047:0] words;
    reg [5:0] read_gray;

    // write side
    // cells are written at the committed pointer plus their word index; after the
    // seventh word the commit moves the target by seven, and the published pointer
    // then follows one word per cycle so that its gray code changes one bit at a time
    reg [5:0] write_target;
    reg [5:0] write_published;
    reg [5:0] write_gray;
    wire [5:0] read_gray_synced;
    wire [4:0] write_address = write_target[4:0] + {2'b0, write_index};

    // one clock gate per word in place of 64 hold multiplexers
    genvar w;
    generate
        for (w = 0; w < 32; w = w + 1) begin : g_word
            wire word_clk;

            clock_gate u_gate (
                .clk(rx_clk),
                .enable(write && (write_address == w)),
                .scan_en(scan_en),
                .gated_clk(word_clk)
            );

            reg [63:0] word;

            always @(posedge word_clk) begin
                word <= write_data;
            end

            assign words[64 * w +: 64] = word;
        end
    endgenerate

    always @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            write_target <= 6'd0;
            write_published <= 6'd0;
            write_gray <= 6'd0;
        end else begin
            if (commit)
                write_target <= write_target + 6'd7;
            if (write_published != write_target) begin
                write_published <= write_published + 6'd1;
                write_gray <= to_gray(write_published + 6'd1);
            end
        end
    end

    sync2 #(
        .WIDTH(6)
    ) u_read_pointer_sync (
        .clk(rx_clk),
        .rst_n(rx_rst_n),
        .d(read_gray),
        .q(read_gray_synced)
    );

    // seven words free, against the target so unpublished cells count as used
    wire [5:0] write_used = write_target - from_gray(read_gray_synced);

    always @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n)
            space <= 1'b0;
        else
            space <= (write_used <= 6'd25);
    end

    // read side
    reg [5:0] read_pointer;
    reg [5:0] write_synced;
    wire [5:0] write_gray_synced;
    wire [5:0] read_next = read_pointer + {5'd0, read};

    sync2 #(
        .WIDTH(6)
    ) u_write_pointer_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(write_gray),
        .q(write_gray_synced)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 6'd0;
            read_gray <= 6'd0;
            write_synced <= 6'd0;
            read_count <= 6'd0;
        end else begin
            read_pointer <= read_next;
            read_gray <= to_gray(read_next);
            write_synced <= from_gray(write_gray_synced);
            read_count <= write_synced - read_next;
        end
    end

    // read data registered at the fifo, the word read in one cycle is valid in the next
    always @(posedge clk) begin
        if (read)
            read_data <= words[64 * read_pointer[4:0] +: 64];
    end

endmodule
