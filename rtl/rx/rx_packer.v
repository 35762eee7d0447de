module rx_packer (
    input clk,
    input rst_n,
    input header_accept,
    input [31:0] header_word,
    input payload_valid,
    input payload_keep,
    input [7:0] payload_byte,
    output reg fifo_write,
    output reg [2:0] fifo_index,
    output reg [63:0] fifo_data,
    output reg fifo_commit
);

    // x^43+1 descrambler, history holds the last 43 scrambled payload bits, newest in bit 0
    reg [42:0] history;
    wire [7:0] clear_byte = payload_byte ^ history[42:35];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            history <= 43'd0;
        else if (payload_valid)
            history <= {history[34:0], payload_byte};
    end

    // payload word assembly, first byte in the top bits
    reg [55:0] partial;
    reg [5:0] byte_count;

    wire word_complete = payload_keep && (byte_count[2:0] == 3'd7);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial <= 56'd0;
            byte_count <= 6'd0;
        end else if (header_accept) begin
            byte_count <= 6'd0;
        end else if (payload_keep) begin
            partial <= {partial[47:0], clear_byte};
            byte_count <= byte_count + 6'd1;
        end
    end

    // fifo write port
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_write <= 1'b0;
            fifo_index <= 3'd0;
            fifo_data <= 64'd0;
            fifo_commit <= 1'b0;
        end else begin
            fifo_write <= header_accept || word_complete;
            fifo_commit <= word_complete && (byte_count[5:3] == 3'd5);
            if (header_accept) begin
                fifo_index <= 3'd0;
                fifo_data <= {32'd0, header_word};
            end else if (word_complete) begin
                fifo_index <= byte_count[5:3] + 3'd1;
                fifo_data <= {partial, clear_byte};
            end
        end
    end

endmodule
