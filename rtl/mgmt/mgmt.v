module mgmt #(
    parameter CAM_ENTRIES = 8
) (
    input clk,
    input rst_n,
    input queue_rst_n,
    input scan_en,
    input command_valid,
    input [319:0] command_words,
    output reg result_valid,
    output [319:0] result_words,
    output reg lm_req,
    output reg lm_write,
    output reg [11:0] lm_addr,
    output reg [38:0] lm_wdata,
    input lm_done,
    input [38:0] lm_rdata,
    input lm_error,
    output reg mq_valid,
    input mq_ready,
    output reg [1:0] mq_op,
    output reg [9:0] mq_circuit,
    output reg [29:0] mq_wdata,
    input mq_done,
    input mq_ok,
    input [40:0] mq_rdata,
    output reg [10:0] frame_cap,
    output reg [7:0] frame_timeout,
    input [10:0] free_count,
    input [10:0] frame_cells,
    input init_busy,
    input [1:0] line_state,
    input clock_lost,
    output reg snapshot_request,
    output reg [2:0] snapshot_index,
    input snapshot_acknowledge,
    input [31:0] snapshot_data,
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
    input ev_sweep_drops
);

    localparam IDLE = 4'd0;
    localparam FETCH = 4'd1;
    localparam DISPATCH = 4'd2;
    localparam TABLE_WAIT = 4'd3;
    localparam QUEUE_WAIT = 4'd4;
    localparam SNAPSHOT_START = 4'd5;
    localparam SNAPSHOT_WAIT = 4'd6;
    localparam COUNTER = 4'd7;
    localparam STORE = 4'd8;

    localparam OPCODE_END = 4'd0;
    localparam OPCODE_WRITE = 4'd1;
    localparam OPCODE_READ = 4'd2;
    localparam OPCODE_CLOSE = 4'd3;

    localparam [31:0] IDENTITY = {16'h0B0C, 8'd1, 8'd0} | CAM_ENTRIES;

    reg [3:0] state;
    wire [319:0] words;
    reg [4:0] turn;
    reg ended;
    reg [63:0] command;
    reg failed;
    reg [43:0] result;
    reg keep_data;
    reg queue_accepted;

    wire [3:0] opcode = command[63:60];
    wire [15:0] address = command[59:44];
    wire [43:0] data = command[43:0];

    wire is_cam = (address[15:5] == 11'h040);
    wire is_write = (opcode == OPCODE_WRITE);
    wire is_read = (opcode == OPCODE_READ);

    // route from a command word's opcode and address: end of list, lookup table, queue manager,
    // register read, line counter, counter, frame cap write, frame timeout write
    function [7:0] route_of;
        input [19:0] head;
        reg [3:0] code;
        reg [15:0] place;
        reg write;
        reg read;
        reg register;
        reg counter;
        begin
            code = head[19:16];
            place = head[15:0];
            write = (code == OPCODE_WRITE);
            read = (code == OPCODE_READ);
            register = (place[15:3] == 13'h0400) && (place[2:0] <= 3'd5);
            counter = (place[15:8] == 8'h21) && (place[7:0] < 8'd20);
            route_of[7] = (code == OPCODE_END);
            route_of[6] = (write || read) && ((place[15:11] == 5'd0) || (place[15:5] == 11'h040));
            route_of[5] = (write || read || (code == OPCODE_CLOSE)) && (place[15:10] == 6'h04);
            route_of[4] = read && register;
            route_of[3] = read && counter && (place[7:0] < 8'd6);
            route_of[2] = read && counter;
            route_of[1] = write && register && (place[2:0] == 3'd1);
            route_of[0] = write && register && (place[2:0] == 3'd2);
        end
    endfunction

    // word and route of the turn, one-hot select; each word's route is decoded as the word is loaded
    wire [39:0] routes;
    reg [63:0] fetched;
    reg [7:0] fetched_route;
    integer i;
    integer k;

    always @(*) begin
        fetched = 64'd0;
        for (i = 0; i < 5; i = i + 1)
            fetched = fetched | (words[319 - 64 * i -: 64] & {64{turn[i]}});
    end

    always @(*) begin
        fetched_route = 8'd0;
        for (k = 0; k < 5; k = k + 1)
            fetched_route = fetched_route | (routes[8 * k +: 8] & {8{turn[k]}});
    end

    wire [4:0] fetched_number = fetched[48:44];
    wire [13:0] fetched_select;

    genvar n;
    generate
        for (n = 0; n < 14; n = n + 1) begin : g_select
            assign fetched_select[n] = (fetched_number == n + 6);
        end
    endgenerate

    reg route_table;
    reg route_queue;
    reg route_register;
    reg route_line_counter;
    reg route_counter;
    reg write_cap;
    reg write_timeout;
    reg [13:0] counter_select;

    // counters of the clk domain
    wire [32:0] counter_value;

    mgmt_counters u_counters (
        .clk(clk),
        .rst_n(rst_n),
        .ev_lookup_misses(ev_lookup_misses),
        .ev_closed_drops(ev_closed_drops),
        .ev_buffer_drops(ev_buffer_drops),
        .ev_queue_buffer_drops(ev_queue_buffer_drops),
        .ev_oam_drops(ev_oam_drops),
        .ev_frames_good(ev_frames_good),
        .ev_frame_crc_errors(ev_frame_crc_errors),
        .ev_frame_length_errors(ev_frame_length_errors),
        .ev_frame_cap_drops(ev_frame_cap_drops),
        .ev_frame_timeouts(ev_frame_timeouts),
        .ev_cells_sent(ev_cells_sent),
        .ev_frames_sent(ev_frames_sent),
        .ev_mgmt_cells(ev_mgmt_cells),
        .ev_mgmt_drops(ev_mgmt_drops),
        .ev_sweep_drops(ev_sweep_drops),
        .select(counter_select),
        .value(counter_value)
    );

    // snapshot acknowledge from the rx_clk domain
    wire acknowledge_synced;

    sync2 u_acknowledge_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(snapshot_acknowledge),
        .q(acknowledge_synced)
    );

    wire snapshot_idle = (acknowledge_synced == snapshot_request);

    // register reads; free cells leave out the cell that will hold the reply
    reg [31:0] register_value;

    always @(*) begin
        case (address[2:0])
            3'd0: register_value = IDENTITY;
            3'd1: register_value = {21'd0, frame_cap};
            3'd2: register_value = {24'd0, frame_timeout};
            3'd3: register_value = {21'd0, free_count - 11'd1};
            3'd4: register_value = {21'd0, frame_cells};
            default: register_value = {28'd0, init_busy, clock_lost, line_state};
        endcase
    end

    // static registers, kept over the queue reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_cap <= 11'd512;
            frame_timeout <= 8'd0;
        end else if (state == DISPATCH) begin
            if (write_cap)
                frame_cap <= data[10:0];
            if (write_timeout)
                frame_timeout <= data[7:0];
        end
    end

    // snapshot handshake, kept over the queue reset so that the toggles stay paired
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snapshot_request <= 1'b0;
            snapshot_index <= 3'd0;
        end else if ((state == SNAPSHOT_START) && snapshot_idle && !clock_lost) begin
            snapshot_request <= !snapshot_request;
            snapshot_index <= address[2:0];
        end
    end

    // command list
    always @(posedge clk or negedge queue_rst_n) begin
        if (!queue_rst_n) begin
            state <= IDLE;
            turn <= 5'b00001;
            ended <= 1'b0;
            command <= 64'd0;
            route_table <= 1'b0;
            route_queue <= 1'b0;
            route_register <= 1'b0;
            route_line_counter <= 1'b0;
            route_counter <= 1'b0;
            write_cap <= 1'b0;
            write_timeout <= 1'b0;
            counter_select <= 14'd0;
            failed <= 1'b0;
            keep_data <= 1'b0;
            queue_accepted <= 1'b0;
            result_valid <= 1'b0;
            lm_req <= 1'b0;
            lm_write <= 1'b0;
            lm_addr <= 12'd0;
            lm_wdata <= 39'd0;
            mq_valid <= 1'b0;
            mq_op <= 2'd0;
            mq_circuit <= 10'd0;
            mq_wdata <= 30'd0;
        end else begin
            result_valid <= 1'b0;
            lm_req <= 1'b0;

            case (state)
                IDLE: begin
                    if (command_valid) begin
                        turn <= 5'b00001;
                        ended <= 1'b0;
                        state <= FETCH;
                    end
                end

                // after the end of the list the stored word is zero whatever command and result hold
                FETCH: begin
                    command <= fetched;
                    route_table <= fetched_route[6];
                    route_queue <= fetched_route[5];
                    route_register <= fetched_route[4];
                    route_line_counter <= fetched_route[3];
                    route_counter <= fetched_route[2];
                    write_cap <= fetched_route[1];
                    write_timeout <= fetched_route[0];
                    counter_select <= fetched_select;
                    if (ended || fetched_route[7]) begin
                        ended <= 1'b1;
                        state <= STORE;
                    end else begin
                        state <= DISPATCH;
                    end
                end

                DISPATCH: begin
                    failed <= 1'b0;
                    keep_data <= !route_register;
                    if (route_table) begin
                        lm_req <= 1'b1;
                        lm_write <= is_write;
                        lm_addr <= is_cam ? {7'b1000000, address[4:0]} : {1'b0, address[10:0]};
                        lm_wdata <= data[38:0];
                        state <= TABLE_WAIT;
                    end else if (route_queue) begin
                        mq_valid <= 1'b1;
                        mq_op <= is_read ? 2'd0 : (is_write ? 2'd1 : 2'd2);
                        mq_circuit <= address[9:0];
                        mq_wdata <= data[29:0];
                        queue_accepted <= 1'b0;
                        state <= QUEUE_WAIT;
                    end else if (route_register) begin
                        state <= STORE;
                    end else if (route_line_counter) begin
                        state <= SNAPSHOT_START;
                    end else if (route_counter) begin
                        state <= COUNTER;
                    end else begin
                        failed <= !(write_cap || write_timeout);
                        state <= STORE;
                    end
                end

                TABLE_WAIT: begin
                    if (lm_done) begin
                        failed <= lm_error;
                        if (!lm_write && !lm_error)
                            keep_data <= 1'b0;
                        state <= STORE;
                    end
                end

                // mq_done may come with the acceptance or later
                QUEUE_WAIT: begin
                    if (mq_ready)
                        mq_valid <= 1'b0;
                    if (mq_ready || queue_accepted)
                        queue_accepted <= 1'b1;
                    if (mq_done && (mq_ready || queue_accepted)) begin
                        failed <= !mq_ok;
                        if (mq_op == 2'd0)
                            keep_data <= 1'b0;
                        state <= STORE;
                    end
                end

                // a line counter cannot be read while the line clock is lost
                SNAPSHOT_START: begin
                    if (clock_lost) begin
                        failed <= 1'b1;
                        state <= STORE;
                    end else if (snapshot_idle) begin
                        state <= SNAPSHOT_WAIT;
                    end
                end

                SNAPSHOT_WAIT: begin
                    if (snapshot_idle) begin
                        keep_data <= 1'b0;
                        state <= STORE;
                    end else if (clock_lost) begin
                        failed <= 1'b1;
                        state <= STORE;
                    end
                end

                COUNTER: begin
                    keep_data <= 1'b0;
                    state <= STORE;
                end

                STORE: begin
                    turn <= {turn[3:0], 1'b0};
                    if (turn[4]) begin
                        result_valid <= 1'b1;
                        state <= IDLE;
                    end else begin
                        state <= FETCH;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

    // read results; the sources belong to different states, so their selects never meet
    wire take_register = (state == DISPATCH);
    wire take_table = (state == TABLE_WAIT) && lm_done && !lm_write && !lm_error;
    wire take_queue = (state == QUEUE_WAIT) && mq_done && (mq_ready || queue_accepted) && (mq_op == 2'd0);
    wire take_snapshot = (state == SNAPSHOT_WAIT) && snapshot_idle;
    wire take_counter = (state == COUNTER);

    // the counter is registered one cycle after the address, with its pending carry
    wire [15:0] counter_high = counter_value[31:16] + {15'd0, counter_value[32]};

    always @(posedge clk or negedge queue_rst_n) begin
        if (!queue_rst_n) begin
            result <= 44'd0;
        end else if (take_register || take_table || take_queue || take_snapshot || take_counter) begin
            result <= ({44{take_register}} & {12'd0, register_value})
                    | ({44{take_table}} & {5'd0, lm_rdata})
                    | ({44{take_queue}} & {3'd0, mq_rdata})
                    | ({44{take_snapshot}} & {12'd0, snapshot_data})
                    | ({44{take_counter}} & {12'd0, counter_high, counter_value[15:0]});
        end
    end

    // command words, each replaced by its result; one clock gate per word
    wire load_commands = (state == IDLE) && command_valid;
    // data as sent unless a read replaced it, so that result stays beside its sources
    wire [43:0] returned = keep_data ? data : result;
    wire [63:0] result_word = ended ? 64'd0 : {failed | opcode[3], opcode[2:0], address, returned};

    genvar w;
    generate
        for (w = 0; w < 5; w = w + 1) begin : g_word
            wire word_clk;
            reg [63:0] word;
            reg [7:0] word_route;

            clock_gate u_gate (
                .clk(clk),
                .enable(load_commands || ((state == STORE) && turn[w])),
                .scan_en(scan_en),
                .gated_clk(word_clk)
            );

            always @(posedge word_clk) begin
                word <= load_commands ? command_words[319 - 64 * w -: 64] : result_word;
            end

            always @(posedge clk) begin
                if (load_commands)
                    word_route <= route_of(command_words[319 - 64 * w -: 20]);
            end

            assign words[319 - 64 * w -: 64] = word;
            assign routes[8 * w +: 8] = word_route;
        end
    endgenerate

    assign result_words = words;

endmodule
