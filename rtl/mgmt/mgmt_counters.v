module mgmt_counters (
    input clk,
    input rst_n,
    input ev_lookup_misses,
    input ev_closed_drops,
    input ev_buffer_drops,
    input ev_queue_buffer_drops,
    input ev_oam_drops,
    input ev_frames_good,
    input ev_frame_crc_errors,
    input ev_frame_length_errors,
    input ev_frame_cap_drops,
    input ev_frame_timeouts,
    input ev_cells_sent,
    input ev_frames_sent,
    input ev_mgmt_cells,
    input ev_mgmt_drops,
    input ev_sweep_drops,
    input [13:0] select,
    output reg [32:0] value
);

    // counters 6 to 19 at entries 0 to 13, the line counters 0 to 5 live in the rx_clk domain
    wire [13:0] event_pulse = {ev_sweep_drops, ev_mgmt_drops, ev_mgmt_cells, ev_frames_sent, ev_cells_sent,
                               ev_frame_timeouts, ev_frame_cap_drops, ev_frame_length_errors, ev_frame_crc_errors,
                               ev_frames_good, ev_oam_drops, ev_buffer_drops, ev_closed_drops, ev_lookup_misses};

    // events are registered first; ingress and queue manager can both drop for want of a buffer in one cycle
    reg [13:0] event_seen;
    reg buffer_twice;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_seen <= 14'd0;
            buffer_twice <= 1'b0;
        end else begin
            event_seen <= event_pulse | {11'd0, ev_queue_buffer_drops, 2'd0};
            buffer_twice <= ev_buffer_drops && ev_queue_buffer_drops;
        end
    end

    // each counter is split in two halves; the carry into the upper half is registered,
    // and the value read carries it, so that the reader can add it and never see the halves apart
    reg [15:0] count_low [0:13];
    reg [15:0] count_high [0:13];
    reg [13:0] carry;

    genvar n;
    generate
        for (n = 0; n < 14; n = n + 1) begin : g_count
            wire [1:0] step = (n == 2) ? {buffer_twice, event_seen[n] && !buffer_twice} : {1'b0, event_seen[n]};
            wire [16:0] low_next = {1'b0, count_low[n]} + {15'd0, step};

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    count_low[n] <= 16'd0;
                    count_high[n] <= 16'd0;
                    carry[n] <= 1'b0;
                end else begin
                    count_low[n] <= low_next[15:0];
                    carry[n] <= low_next[16];
                    count_high[n] <= count_high[n] + {15'd0, carry[n]};
                end
            end
        end
    endgenerate

    // one-hot select, registered by the caller with the command
    reg [32:0] selected;
    integer i;

    always @(*) begin
        selected = 33'd0;
        for (i = 0; i < 14; i = i + 1)
            selected = selected | ({33{select[i]}} & {carry[i], count_high[i], count_low[i]});
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            value <= 33'd0;
        else
            value <= selected;
    end

endmodule
