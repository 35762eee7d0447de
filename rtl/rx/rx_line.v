module rx_line (
    input rx_clk,
    input rst_n,
    input line_rst_n,
    input [7:0] rx_data,
    input rx_valid,
    input rx_parity,
    output fifo_write,
    output [2:0] fifo_index,
    output [63:0] fifo_data,
    output fifo_commit,
    input fifo_space,
    output line_presync,
    output line_sync,
    input snapshot_request,
    input [2:0] snapshot_index,
    output snapshot_acknowledge,
    output [31:0] snapshot_data
);

    // input registers at the pads
    reg [7:0] input_data;
    reg input_valid;
    reg input_parity;

    always @(posedge rx_clk or negedge line_rst_n) begin
        if (!line_rst_n) begin
            input_data <= 8'd0;
            input_valid <= 1'b0;
            input_parity <= 1'b0;
        end else begin
            input_data <= rx_data;
            input_valid <= rx_valid;
            input_parity <= rx_parity;
        end
    end

    // odd parity over data and parity bit
    reg parity_error;

    always @(posedge rx_clk or negedge line_rst_n) begin
        if (!line_rst_n)
            parity_error <= 1'b0;
        else
            parity_error <= input_valid && !(^{input_data, input_parity});
    end

    wire event_valid;
    wire [7:0] event_byte;
    wire hec_good;
    wire hec_single;
    wire [31:0] event_header;

    rx_hec u_hec (
        .clk(rx_clk),
        .rst_n(line_rst_n),
        .byte_valid(input_valid),
        .byte_data(input_data),
        .event_valid(event_valid),
        .event_byte(event_byte),
        .hec_good(hec_good),
        .hec_single(hec_single),
        .event_header(event_header)
    );

    wire header_accept;
    wire [31:0] header_word;
    wire payload_valid;
    wire payload_keep;
    wire [7:0] payload_byte;
    wire hec_corrected;
    wire hec_discard;
    wire delineation_loss;
    wire idle_cell;
    wire fifo_drop;

    rx_delineation u_delineation (
        .clk(rx_clk),
        .rst_n(line_rst_n),
        .event_valid(event_valid),
        .event_byte(event_byte),
        .hec_good(hec_good),
        .hec_single(hec_single),
        .event_header(event_header),
        .fifo_space(fifo_space),
        .header_accept(header_accept),
        .header_word(header_word),
        .payload_valid(payload_valid),
        .payload_keep(payload_keep),
        .payload_byte(payload_byte),
        .in_presync(line_presync),
        .in_sync(line_sync),
        .hec_corrected(hec_corrected),
        .hec_discard(hec_discard),
        .delineation_loss(delineation_loss),
        .idle_cell(idle_cell),
        .fifo_drop(fifo_drop)
    );

    rx_packer u_packer (
        .clk(rx_clk),
        .rst_n(line_rst_n),
        .header_accept(header_accept),
        .header_word(header_word),
        .payload_valid(payload_valid),
        .payload_keep(payload_keep),
        .payload_byte(payload_byte),
        .fifo_write(fifo_write),
        .fifo_index(fifo_index),
        .fifo_data(fifo_data),
        .fifo_commit(fifo_commit)
    );

    rx_counters u_counters (
        .clk(rx_clk),
        .rst_n(rst_n),
        .parity_error(parity_error),
        .hec_corrected(hec_corrected),
        .hec_discard(hec_discard),
        .delineation_loss(delineation_loss),
        .idle_cell(idle_cell),
        .fifo_drop(fifo_drop),
        .snapshot_request(snapshot_request),
        .snapshot_index(snapshot_index),
        .snapshot_acknowledge(snapshot_acknowledge),
        .snapshot_data(snapshot_data)
    );

endmodule
