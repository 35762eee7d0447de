module bist_march #(
    parameter ADDR_BITS = 10,
    parameter PASSES = 1
) (
    input clk,
    input rst_n,
    input start,
    output active,
    output bist_req,
    output bist_write,
    output [ADDR_BITS-1:0] bist_addr,
    output bist_data,
    output bist_expect_valid,
    output bist_expect
);

    // march c- (w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) (r0)
    reg running;
    reg [2:0] element;
    reg phase;
    reg [ADDR_BITS-1:0] address;
    reg [1:0] pass;

    wire single = (element == 3'd0) | (element == 3'd5);
    wire down = (element == 3'd3) | (element == 3'd4);
    wire last_address = down ? (address == {ADDR_BITS{1'b0}}) : (&address);
    wire element_end = (single | phase) & last_address;
    wire last_pass = (pass == PASSES - 1);

    wire operation_write = (element == 3'd0) | phase;
    wire operation_data = element[0];
    wire operation_expect = (element == 3'd2) | (element == 3'd4);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            element <= 3'd0;
            phase <= 1'b0;
            address <= {ADDR_BITS{1'b0}};
            pass <= 2'd0;
        end else if (start) begin
            running <= 1'b1;
            element <= 3'd0;
            phase <= 1'b0;
            address <= {ADDR_BITS{1'b0}};
            pass <= 2'd0;
        end else if (running) begin
            if (!single & !phase) begin
                phase <= 1'b1;
            end else begin
                phase <= 1'b0;
                if (!element_end) begin
                    address <= down ? address - 1'b1 : address + 1'b1;
                end else if (element == 3'd5) begin
                    element <= 3'd0;
                    address <= {ADDR_BITS{1'b0}};
                    pass <= pass + 1'b1;
                    running <= !last_pass;
                end else begin
                    element <= element + 1'b1;
                    address <= (element == 3'd2) | (element == 3'd3) ? {ADDR_BITS{1'b1}} : {ADDR_BITS{1'b0}};
                end
            end
        end
    end

    // output registers
    reg request_q;
    reg write_q;
    reg [ADDR_BITS-1:0] address_q;
    reg data_q;
    reg expect_valid_q;
    reg expect_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_q <= 1'b0;
            write_q <= 1'b0;
            expect_valid_q <= 1'b0;
        end else begin
            request_q <= running;
            write_q <= running & operation_write;
            expect_valid_q <= running & !operation_write;
        end
    end

    always @(posedge clk) begin
        address_q <= address;
        data_q <= operation_data;
        expect_q <= operation_expect;
    end

    assign active = running | request_q;
    assign bist_req = request_q;
    assign bist_write = write_q;
    assign bist_addr = address_q;
    assign bist_data = data_q;
    assign bist_expect_valid = expect_valid_q;
    assign bist_expect = expect_q;

endmodule
