module bist_control (
    input clk,
    input rst_n,
    input mbist_toggle,
    output bist_hold,
    input ingress_idle,
    input qm_idle,
    output bus_abort,
    input cell_tx_idle,
    input frame_tx_idle,
    output queue_clear,
    input init_busy,
    output bist_en,
    output bist_clear,
    output long_req,
    output long_write,
    output [9:0] long_addr,
    output long_data,
    output long_expect_valid,
    output long_expect,
    output short_req,
    output short_write,
    output [8:0] short_addr,
    output short_data,
    output short_expect_valid,
    output short_expect,
    input [12:0] bist_fail,
    output mbist_done,
    output [12:0] mbist_fail
);

    localparam IDLE = 4'd0;
    localparam HOLD = 4'd1;
    localparam ENTER = 4'd2;
    localparam START = 4'd3;
    localparam MARCH = 4'd4;
    localparam LEAVE = 4'd5;
    localparam RESULT = 4'd6;
    localparam DRAIN = 4'd7;
    localparam CLEAR = 4'd8;
    localparam SWEEP = 4'd9;

    // run request from the tap
    wire toggle_sync;
    reg toggle_seen;

    sync2 #(
        .WIDTH(1)
    ) u_toggle_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(mbist_toggle),
        .q(toggle_sync)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_seen <= 1'b0;
        end else begin
            toggle_seen <= toggle_sync;
        end
    end

    wire run_request = toggle_sync ^ toggle_seen;

    // sequence
    reg [3:0] state;
    reg [2:0] count;
    reg hold_q;
    reg abort_q;
    reg clear_q;
    reg enable_q;
    reg start_q;
    reg queue_clear_q;
    reg done_q;
    reg [12:0] fail_q;
    wire march_done;

    wire buses_idle = cell_tx_idle & frame_tx_idle;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            count <= 3'd0;
            hold_q <= 1'b0;
            abort_q <= 1'b0;
            clear_q <= 1'b0;
            enable_q <= 1'b0;
            start_q <= 1'b0;
            queue_clear_q <= 1'b0;
            done_q <= 1'b0;
            fail_q <= 13'd0;
        end else begin
            abort_q <= 1'b0;
            clear_q <= 1'b0;
            start_q <= 1'b0;
            queue_clear_q <= 1'b0;
            count <= count + 1'b1;
            case (state)
                IDLE: begin
                    if (run_request) begin
                        state <= HOLD;
                        count <= 3'd0;
                        hold_q <= 1'b1;
                        done_q <= 1'b0;
                    end
                end
                // the initialization sweep also uses the macros, so it must end first
                HOLD: begin
                    if (ingress_idle & qm_idle & !init_busy) begin
                        state <= ENTER;
                        count <= 3'd0;
                        abort_q <= 1'b1;
                        clear_q <= 1'b1;
                    end
                end
                ENTER: begin
                    if (count == 3'd3) begin
                        state <= START;
                        count <= 3'd0;
                        enable_q <= 1'b1;
                    end
                end
                START: begin
                    if (count == 3'd3) begin
                        state <= MARCH;
                        start_q <= 1'b1;
                    end
                end
                MARCH: begin
                    count <= 3'd0;
                    if (march_done) begin
                        state <= LEAVE;
                    end
                end
                LEAVE: begin
                    if (count == 3'd3) begin
                        state <= RESULT;
                        count <= 3'd0;
                        enable_q <= 1'b0;
                    end
                end
                RESULT: begin
                    if (count == 3'd3) begin
                        state <= DRAIN;
                        fail_q <= bist_fail;
                    end
                end
                // cut any transfer that xoff holds, so none runs into the queue reset
                DRAIN: begin
                    abort_q <= !buses_idle;
                    if (buses_idle & !abort_q) begin
                        state <= CLEAR;
                        queue_clear_q <= 1'b1;
                        count <= 3'd0;
                    end
                end
                CLEAR: begin
                    if (count == 3'd7) begin
                        state <= SWEEP;
                    end
                end
                SWEEP: begin
                    if (!init_busy) begin
                        state <= IDLE;
                        hold_q <= 1'b0;
                        done_q <= 1'b1;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    bist_sequencer u_sequencer (
        .clk(clk),
        .rst_n(rst_n),
        .start(start_q),
        .done(march_done),
        .long_req(long_req),
        .long_write(long_write),
        .long_addr(long_addr),
        .long_data(long_data),
        .long_expect_valid(long_expect_valid),
        .long_expect(long_expect),
        .short_req(short_req),
        .short_write(short_write),
        .short_addr(short_addr),
        .short_data(short_data),
        .short_expect_valid(short_expect_valid),
        .short_expect(short_expect)
    );

    assign bist_hold = hold_q;
    assign bus_abort = abort_q;
    assign bist_clear = clear_q;
    assign bist_en = enable_q;
    assign queue_clear = queue_clear_q;
    assign mbist_done = done_q;
    assign mbist_fail = fail_q;

endmodule
