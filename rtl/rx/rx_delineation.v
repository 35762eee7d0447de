module rx_delineation (
    input clk,
    input rst_n,
    input event_valid,
    input [7:0] event_byte,
    input hec_good,
    input hec_single,
    input [31:0] event_header,
    input fifo_space,
    output reg header_accept,
    output reg [31:0] header_word,
    output reg payload_valid,
    output reg payload_keep,
    output reg [7:0] payload_byte,
    output reg in_presync,
    output reg in_sync,
    output reg hec_corrected,
    output reg hec_discard,
    output reg delineation_loss,
    output reg idle_cell,
    output reg fifo_drop
);

    localparam DELTA = 6;
    localparam ALPHA = 7;

    // byte position of the next event within the cell, 4 is the hec
    reg [5:0] position;
    reg [2:0] run_count;
    reg correction_mode;
    reg cell_keep;

    wire in_hunt = !in_presync && !in_sync;
    wire at_hec = event_valid && !in_hunt && (position == 6'd4);
    wire at_payload = event_valid && !in_hunt && (position >= 6'd5);
    wire idle_label = (event_header[31:4] == 28'd0);

    // sync decisions at the hec byte
    wire sync_pass = at_hec && in_sync && (hec_good || (correction_mode && hec_single));
    wire sync_errored = at_hec && in_sync && !hec_good;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_presync <= 1'b0;
            in_sync <= 1'b0;
            position <= 6'd0;
            run_count <= 3'd0;
            correction_mode <= 1'b1;
            cell_keep <= 1'b0;
        end else if (event_valid) begin
            if (in_hunt) begin
                if (hec_good) begin
                    in_presync <= 1'b1;
                    position <= 6'd5;
                    run_count <= 3'd0;
                end
            end else begin
                if (position == 6'd52)
                    position <= 6'd0;
                else
                    position <= position + 6'd1;

                if (position == 6'd4) begin
                    cell_keep <= sync_pass && !idle_label && fifo_space;

                    if (in_presync) begin
                        if (!hec_good) begin
                            in_presync <= 1'b0;
                        end else if (run_count == DELTA - 1) begin
                            in_presync <= 1'b0;
                            in_sync <= 1'b1;
                            run_count <= 3'd0;
                            correction_mode <= 1'b1;
                        end else begin
                            run_count <= run_count + 3'd1;
                        end
                    end else begin
                        correction_mode <= hec_good;
                        if (hec_good) begin
                            run_count <= 3'd0;
                        end else if (run_count == ALPHA - 1) begin
                            in_sync <= 1'b0;
                            run_count <= 3'd0;
                        end else begin
                            run_count <= run_count + 3'd1;
                        end
                    end
                end
            end
        end
    end

    // towards the packer and the counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header_accept <= 1'b0;
            header_word <= 32'd0;
            payload_valid <= 1'b0;
            payload_keep <= 1'b0;
            payload_byte <= 8'd0;
            hec_corrected <= 1'b0;
            hec_discard <= 1'b0;
            delineation_loss <= 1'b0;
            idle_cell <= 1'b0;
            fifo_drop <= 1'b0;
        end else begin
            header_accept <= sync_pass && !idle_label && fifo_space;
            header_word <= event_header;
            payload_valid <= at_payload;
            payload_keep <= at_payload && cell_keep;
            payload_byte <= event_byte;
            hec_corrected <= sync_pass && !hec_good;
            hec_discard <= sync_errored && !sync_pass;
            delineation_loss <= sync_errored && (run_count == ALPHA - 1);
            idle_cell <= sync_pass && idle_label;
            fifo_drop <= sync_pass && !idle_label && !fifo_space;
        end
    end

endmodule
