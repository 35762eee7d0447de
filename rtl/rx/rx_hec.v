module rx_hec (
    input clk,
    input rst_n,
    input byte_valid,
    input [7:0] byte_data,
    output reg event_valid,
    output reg [7:0] event_byte,
    output reg hec_good,
    output reg hec_single,
    output reg [31:0] event_header
);

    // crc-8 x^8+x^2+x+1 over the four header bytes, msb first
    function [7:0] header_crc;
        input [31:0] header;
        integer i;
        reg feedback;
        begin
            header_crc = 8'h00;
            for (i = 31; i >= 0; i = i - 1) begin
                feedback = header_crc[7] ^ header[i];
                header_crc = {header_crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
            end
        end
    endfunction

    // syndrome of a single error at codeword bit p (bits 39..8 header, 7..0 hec)
    function [7:0] error_syndrome;
        input integer position;
        begin
            if (position < 8)
                error_syndrome = 8'h01 << position;
            else
                error_syndrome = header_crc(32'h00000001 << (position - 8));
        end
    endfunction

    // five-byte window, newest byte is the hec candidate
    reg [39:0] window;
    reg window_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window <= 40'd0;
            window_valid <= 1'b0;
        end else begin
            window_valid <= byte_valid;
            if (byte_valid)
                window <= {window[31:0], byte_data};
        end
    end

    // syndrome stage
    reg [39:0] codeword;
    reg [7:0] syndrome;
    reg syndrome_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            codeword <= 40'd0;
            syndrome <= 8'd0;
            syndrome_valid <= 1'b0;
        end else begin
            syndrome_valid <= window_valid;
            codeword <= window;
            syndrome <= header_crc(window[39:8]) ^ window[7:0] ^ 8'h55;
        end
    end

    // single-bit error positions
    wire [39:0] error_position;

    genvar p;
    generate
        for (p = 0; p < 40; p = p + 1) begin : g_position
            localparam [7:0] PATTERN = error_syndrome(p);
            assign error_position[p] = (syndrome == PATTERN);
        end
    endgenerate

    // correction stage
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_valid <= 1'b0;
            event_byte <= 8'd0;
            hec_good <= 1'b0;
            hec_single <= 1'b0;
            event_header <= 32'd0;
        end else begin
            event_valid <= syndrome_valid;
            event_byte <= codeword[7:0];
            hec_good <= (syndrome == 8'h00);
            hec_single <= |error_position;
            event_header <= codeword[39:8] ^ error_position[39:8];
        end
    end

endmodule
