module ingress (
    input clk,
    input rst_n,
    input scan_en,
    input [5:0] fifo_count,
    input [63:0] fifo_data,
    output reg fifo_read,
    output reg lk_req,
    output reg [11:0] lk_vpi,
    output reg [15:0] lk_vci,
    input lk_rsp,
    input lk_hit,
    input [9:0] lk_circuit,
    input [9:0] buf_ptr,
    input buf_ok,
    input reply_ok,
    input [10:0] free_count,
    output reg buf_take,
    output reg [5:0] pw_valid,
    output reg [9:0] pw_ptr,
    output [383:0] pw_data,
    input [5:0] pw_ready,
    output enq_valid,
    input enq_ready,
    output [9:0] enq_circuit,
    output [9:0] enq_ptr,
    output [2:0] enq_pti,
    output enq_clp,
    output [31:0] enq_crc,
    output enq_reply,
    output enq_nobuf,
    input init_busy,
    input bist_hold,
    output reg ingress_idle,
    output reg command_valid,
    output [319:0] command_words,
    input result_valid,
    input [319:0] result_words,
    output reg ev_lookup_misses,
    output reg ev_mgmt_cells,
    output reg ev_mgmt_drops,
    output reg ev_sweep_drops,
    output reg ev_buffer_drops
);

    localparam IDLE = 3'd0;
    localparam RECEIVE = 3'd1;
    localparam DECIDE = 3'd2;
    localparam EXECUTE = 3'd3;
    localparam REPLY = 3'd4;
    localparam WRITE = 3'd5;

    localparam KIND_LOOKUP = 2'd0;
    localparam KIND_COMMAND = 2'd1;
    localparam KIND_DROP = 2'd2;

    // reply trailer: uu 0, cpi 0, length 40, crc field holds the management label
    localparam [63:0] REPLY_TRAILER = 64'h0000_0028_0000_01F0;

    // crc-32 register, generator 0x04c11db7, msb first, no complement
    function [31:0] crc_word;
        input [31:0] crc;
        input [63:0] data;
        integer i;
        reg feedback;
        begin
            crc_word = crc;
            for (i = 63; i >= 0; i = i - 1) begin
                feedback = crc_word[31] ^ data[i];
                crc_word = {crc_word[30:0], 1'b0} ^ (feedback ? 32'h04C11DB7 : 32'h00000000);
            end
        end
    endfunction

    // state and data bits that feed crc bit j, so that each bit is one balanced xor tree
    function [95:0] crc_row;
        input [4:0] row;
        integer i;
        reg [31:0] column;
        begin
            for (i = 0; i < 32; i = i + 1) begin
                column = crc_word(32'h00000001 << i, 64'd0);
                crc_row[64 + i] = column[row];
            end
            for (i = 0; i < 64; i = i + 1) begin
                column = crc_word(32'd0, 64'd1 << i);
                crc_row[i] = column[row];
            end
        end
    endfunction

    reg [2:0] state;
    reg [1:0] kind;

    // fifo words arrive two cycles after their read: fifo register, then this one
    reg [5:0] count_seen;
    reg [10:0] free_seen;
    reg [2:0] reads_left;
    reg read_pending;
    reg arrive_valid;
    reg [63:0] arrive_data;
    reg [2:0] arrive_index;
    reg words_done;

    wire start_cell = (state == IDLE) && (count_seen >= 6'd7) && !bist_hold;
    wire header_arrives = arrive_valid && (arrive_index == 3'd0);
    wire payload_arrives = arrive_valid && (arrive_index != 3'd0);
    wire last_arrives = arrive_valid && (arrive_index == 3'd6);
    wire management_label = (arrive_data[31:4] == {12'd0, 16'd31});

    // the queue manager refills its pointer once per round, so a low buf_ok or reply_ok alone
    // does not mean that the buffer is exhausted; the free cell count decides
    wire none_free = (free_seen == 11'd0);
    wire none_above_reserve = (free_seen <= 11'd2);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_seen <= 6'd0;
            free_seen <= 11'd0;
            reads_left <= 3'd0;
            fifo_read <= 1'b0;
            read_pending <= 1'b0;
            arrive_valid <= 1'b0;
            arrive_data <= 64'd0;
            arrive_index <= 3'd0;
        end else begin
            count_seen <= fifo_count;
            free_seen <= free_count;
            if (start_cell) begin
                reads_left <= 3'd6;
                fifo_read <= 1'b1;
            end else if (reads_left != 3'd0) begin
                reads_left <= reads_left - 3'd1;
            end else begin
                fifo_read <= 1'b0;
            end
            read_pending <= fifo_read;
            arrive_valid <= read_pending;
            arrive_data <= fifo_data;
            if (start_cell)
                arrive_index <= 3'd0;
            else if (arrive_valid)
                arrive_index <= arrive_index + 3'd1;
        end
    end

    // cell registers
    reg [2:0] cell_pti;
    reg cell_clp;
    reg [31:0] cell_crc;
    reg lookup_done;
    reg lookup_hit;
    reg [9:0] cell_circuit;
    reg cell_is_reply;
    reg cell_nobuf;
    wire [31:0] crc_next;

    // pending enqueues: two received cells and one reply
    reg [1:0] pending_count;
    reg [24:0] pending_cell [0:1];
    reg [31:0] pending_crc [0:1];
    reg reply_pending;
    reg [9:0] reply_ptr;

    // enq_ready comes from the round across the chip, so a taken entry leaves the pending registers one
    // cycle later. Nothing is offered in that cycle, which the round never accepts in, and the decisions
    // below count the entry as gone.
    reg cell_taken;
    reg reply_taken;
    wire entry_leaving = cell_taken || reply_taken;
    wire [1:0] cells_waiting = pending_count - {1'b0, cell_taken};
    wire reply_waiting = reply_pending && !reply_taken;

    wire pending_room = (cells_waiting != 2'd2);
    wire banks_done = (pw_valid == 6'd0);
    wire write_done = (state == WRITE) && banks_done && (cell_is_reply ? !reply_waiting : 1'b1);
    wire push_cell = write_done && !cell_is_reply;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            kind <= KIND_LOOKUP;
            words_done <= 1'b0;
            cell_pti <= 3'd0;
            cell_clp <= 1'b0;
            cell_crc <= 32'd0;
            lookup_done <= 1'b0;
            lookup_hit <= 1'b0;
            cell_circuit <= 10'd0;
            cell_is_reply <= 1'b0;
            cell_nobuf <= 1'b0;
            lk_req <= 1'b0;
            lk_vpi <= 12'd0;
            lk_vci <= 16'd0;
            buf_take <= 1'b0;
            pw_valid <= 6'd0;
            pw_ptr <= 10'd0;
            command_valid <= 1'b0;
            ev_lookup_misses <= 1'b0;
            ev_mgmt_cells <= 1'b0;
            ev_mgmt_drops <= 1'b0;
            ev_sweep_drops <= 1'b0;
            ev_buffer_drops <= 1'b0;
        end else begin
            lk_req <= 1'b0;
            buf_take <= 1'b0;
            command_valid <= 1'b0;
            ev_lookup_misses <= 1'b0;
            ev_mgmt_cells <= 1'b0;
            ev_mgmt_drops <= 1'b0;
            ev_sweep_drops <= 1'b0;
            ev_buffer_drops <= 1'b0;
            pw_valid <= pw_valid & ~pw_ready;

            if (lk_rsp) begin
                lookup_done <= 1'b1;
                lookup_hit <= lk_hit;
                cell_circuit <= lk_circuit;
            end

            // words of the cell as they arrive
            if (header_arrives) begin
                cell_pti <= arrive_data[3:1];
                cell_clp <= arrive_data[0];
                lk_vpi <= arrive_data[31:20];
                lk_vci <= arrive_data[19:4];
                cell_crc <= 32'd0;
                if (init_busy) begin
                    kind <= KIND_DROP;
                    ev_sweep_drops <= 1'b1;
                end else if (management_label && !none_free) begin
                    kind <= KIND_COMMAND;
                    ev_mgmt_cells <= 1'b1;
                end else if (management_label) begin
                    kind <= KIND_DROP;
                    ev_mgmt_drops <= 1'b1;
                end else begin
                    kind <= KIND_LOOKUP;
                    lk_req <= 1'b1;
                end
            end

            if (payload_arrives)
                cell_crc <= crc_next;

            if (last_arrives)
                words_done <= 1'b1;

            case (state)
                IDLE: begin
                    if (start_cell) begin
                        state <= RECEIVE;
                        words_done <= 1'b0;
                        lookup_done <= 1'b0;
                    end
                end

                RECEIVE: begin
                    if (words_done) begin
                        if (kind == KIND_DROP) begin
                            state <= IDLE;
                        end else if (kind == KIND_COMMAND) begin
                            // commands wait for earlier cells, so line order holds against a mode change
                            if ((cells_waiting == 2'd0) && !reply_waiting) begin
                                command_valid <= 1'b1;
                                state <= EXECUTE;
                            end
                        end else begin
                            state <= DECIDE;
                        end
                    end
                end

                // a hit waits for a pointer and a pending register; with no cell above the reserve it is
                // offered to the queue manager without a buffer, and it is dropped while bist waits
                DECIDE: begin
                    if (lookup_done && !lookup_hit) begin
                        ev_lookup_misses <= 1'b1;
                        state <= IDLE;
                    end else if (lookup_done && buf_ok && pending_room) begin
                        pw_ptr <= buf_ptr;
                        pw_valid <= 6'b111111;
                        cell_is_reply <= 1'b0;
                        cell_nobuf <= 1'b0;
                        state <= WRITE;
                    end else if (lookup_done && none_above_reserve && pending_room && !bist_hold) begin
                        // offered without a buffer, so a frame cell can free its partial frame
                        cell_is_reply <= 1'b0;
                        cell_nobuf <= 1'b1;
                        state <= WRITE;
                    end else if (lookup_done && bist_hold) begin
                        ev_buffer_drops <= 1'b1;
                        state <= IDLE;
                    end
                end

                EXECUTE: begin
                    if (result_valid)
                        state <= REPLY;
                end

                REPLY: begin
                    if (reply_ok) begin
                        pw_ptr <= buf_ptr;
                        pw_valid <= 6'b111111;
                        cell_is_reply <= 1'b1;
                        cell_nobuf <= 1'b0;
                        state <= WRITE;
                    end
                end

                WRITE: begin
                    if (write_done) begin
                        buf_take <= !cell_nobuf;
                        state <= IDLE;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

    // payload words for the banks, one clock gate per bank; a reply loads all six at once. No payload
    // arrives while a command executes, so the state alone selects the reply and result_valid only opens the gates.
    wire executing = (state == EXECUTE);
    wire load_reply = executing && result_valid;
    wire [383:0] reply_words = {REPLY_TRAILER, result_words[63:0], result_words[127:64], result_words[191:128],
                                result_words[255:192], result_words[319:256]};

    genvar bank;
    generate
        for (bank = 0; bank < 6; bank = bank + 1) begin : g_bank
            wire load_payload = payload_arrives && (arrive_index == bank + 1);
            wire bank_clk;
            reg [63:0] bank_word;

            clock_gate u_gate (
                .clk(clk),
                .enable(load_payload || load_reply),
                .scan_en(scan_en),
                .gated_clk(bank_clk)
            );

            always @(posedge bank_clk) begin
                bank_word <= executing ? reply_words[64 * bank +: 64] : arrive_data;
            end

            assign pw_data[64 * bank +: 64] = bank_word;
        end
    endgenerate

    genvar j;
    generate
        for (j = 0; j < 32; j = j + 1) begin : g_crc
            localparam [95:0] ROW = crc_row(j);
            assign crc_next[j] = ^({cell_crc, arrive_data} & ROW);
        end
    endgenerate

    // pending-enqueue registers, oldest first
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cell_taken <= 1'b0;
            reply_taken <= 1'b0;
            pending_count <= 2'd0;
            pending_cell[0] <= 25'd0;
            pending_cell[1] <= 25'd0;
            pending_crc[0] <= 32'd0;
            pending_crc[1] <= 32'd0;
            reply_pending <= 1'b0;
            reply_ptr <= 10'd0;
        end else begin
            cell_taken <= enq_ready && enq_valid && !reply_pending;
            reply_taken <= enq_ready && enq_valid && reply_pending;

            if (cell_taken) begin
                pending_cell[0] <= pending_cell[1];
                pending_crc[0] <= pending_crc[1];
            end

            if (push_cell) begin
                if ((pending_count == 2'd0) || ((pending_count == 2'd1) && cell_taken)) begin
                    pending_cell[0] <= {cell_nobuf, cell_circuit, pw_ptr, cell_pti, cell_clp};
                    pending_crc[0] <= cell_crc;
                end else begin
                    pending_cell[1] <= {cell_nobuf, cell_circuit, pw_ptr, cell_pti, cell_clp};
                    pending_crc[1] <= cell_crc;
                end
            end

            if (push_cell && !cell_taken)
                pending_count <= pending_count + 2'd1;
            else if (cell_taken && !push_cell)
                pending_count <= pending_count - 2'd1;

            if (write_done && cell_is_reply) begin
                reply_pending <= 1'b1;
                reply_ptr <= pw_ptr;
            end else if (reply_taken) begin
                reply_pending <= 1'b0;
            end
        end
    end

    // replies go first
    assign enq_valid = !entry_leaving && (reply_pending || (pending_count != 2'd0));
    assign enq_reply = reply_pending;
    assign enq_nobuf = reply_pending ? 1'b0 : pending_cell[0][24];
    assign enq_circuit = reply_pending ? 10'd0 : pending_cell[0][23:14];
    assign enq_ptr = reply_pending ? reply_ptr : pending_cell[0][13:4];
    assign enq_pti = reply_pending ? 3'b001 : pending_cell[0][3:1];
    assign enq_clp = reply_pending ? 1'b0 : pending_cell[0][0];
    assign enq_crc = reply_pending ? 32'd0 : pending_crc[0];

    // command word 0 first, as the management unit numbers them
    assign command_words = {pw_data[63:0], pw_data[127:64], pw_data[191:128], pw_data[255:192], pw_data[319:256]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ingress_idle <= 1'b0;
        else
            ingress_idle <= bist_hold && (state == IDLE) && !fifo_read;
    end

endmodule
