module qm_queue (
    input clk,
    input rst_n,
    // cycles 2 and 11 start nothing here
    /* verilator lint_off UNUSEDSIGNAL */
    input [14:0] slot,
    /* verilator lint_on UNUSEDSIGNAL */
    input accept_slot,
    input running,

    // enqueue
    input enq_valid,
    output enq_ready,
    input [9:0] enq_circuit,
    input [9:0] enq_ptr,
    input [2:0] enq_pti,
    input enq_clp,
    input [31:0] enq_crc,
    input enq_reply,
    input enq_nobuf,

    // management
    input mq_valid,
    output reg mq_ready,
    input [1:0] mq_op,
    input [9:0] mq_circuit,
    input [29:0] mq_wdata,
    output reg mq_done,
    output reg mq_ok,
    output reg [40:0] mq_rdata,
    input [10:0] frame_cap,
    input [7:0] frame_timeout,
    output reg [10:0] frame_cells,

    // dequeue
    input pick_valid,
    input [9:0] pick_circuit,
    output reg served_valid,
    output reg [9:0] served_circuit,
    output reg backlog_set,
    output reg backlog_clear,
    output reg [9:0] backlog_set_circuit,
    output reg [9:0] backlog_clear_circuit,
    input frame_ready,
    input [9:0] frame_pointer,
    input frame_last,
    input frame_first,
    input [5:0] frame_bytes,
    output frame_take,
    input ce_ready,
    output reg ce_valid,
    output reg [11:0] ce_vpi,
    output reg [15:0] ce_vci,
    input fs_ready,
    output reg fs_valid,
    output reg fs_sop,
    output reg fs_eop,
    output reg [5:0] fs_bytes,

    // free-list pushes and splices, strobed one cycle before their link write
    output reg push_valid,
    output reg [9:0] push_first,
    output reg [9:0] push_last,
    output reg [10:0] push_count,
    output reg splice_valid,
    output reg [9:0] splice_first,
    output reg [9:0] splice_last,

    // descriptor, reassembly and link ports (registered requests)
    output reg desc_req,
    output reg desc_write,
    output reg [9:0] desc_addr,
    output reg [63:0] desc_wdata,
    output reg [63:0] desc_wmask,
    input [63:0] desc_rdata,
    output reg reas_req,
    output reg reas_write,
    output reg [9:0] reas_addr,
    output reg [63:0] reas_wdata,
    input [40:0] reas_rdata,
    output reg link_req,
    output reg link_write,
    output reg [9:0] link_addr,
    output reg [15:0] link_wdata,
    output reg [15:0] link_wmask,
    input [9:0] link_next_read,

    // payload slots: bank 5 alone, or all six banks for a dequeue
    output reg pay5_req,
    output reg pay5_write,
    output reg [9:0] pay5_addr,
    output reg [31:0] pay5_label,
    output reg pay_all_req,
    output reg [9:0] pay_all_addr,
    input [15:0] trailer_length,

    // events
    output reg ev_buffer_drops,
    output reg ev_oam_drops,
    output reg ev_closed_drops,
    output reg ev_frames_good,
    output reg ev_frame_crc_errors,
    output reg ev_frame_length_errors,
    output reg ev_frame_cap_drops,
    output reg ev_frame_timeouts
);

    // descriptor word
    localparam [63:0] FIELD_HEAD = 64'h0000_0000_0000_03FF;
    localparam [63:0] FIELD_TAIL = 64'h0000_0000_000F_FC00;
    localparam [63:0] FIELD_COUNT = 64'h0000_0000_7FF0_0000;
    localparam [63:0] FIELD_DISCARD = 64'h0000_0000_8000_0000;
    localparam [63:0] FIELD_LABEL = 64'h0FFF_FFFF_0000_0000;
    localparam [63:0] FIELD_MODE = 64'h3000_0000_0000_0000;
    localparam [63:0] FIELDS_QUEUE = FIELD_HEAD | FIELD_TAIL | FIELD_COUNT | FIELD_DISCARD;

    localparam [1:0] MODE_CELL = 2'd1;
    localparam [1:0] MODE_FRAME = 2'd2;

    localparam [31:0] CRC_RESIDUE = 32'hC704DD7B;
    localparam [31:0] CRC_FIRST_CELL = 32'h5632EEB0;
    localparam [31:0] REPLY_LABEL = {12'd0, 16'd31, 4'd0};

    localparam [15:0] LINK_NEXT = 16'h03FF;
    localparam [15:0] LINK_ENTRY = 16'h3FFF;

    // enqueue actions
    localparam [2:0] ACTION_NONE = 3'd0;
    localparam [2:0] ACTION_APPEND = 3'd1;
    localparam [2:0] ACTION_DROP = 3'd2;
    localparam [2:0] ACTION_FREE_PARTIAL = 3'd3;
    localparam [2:0] ACTION_CAP = 3'd4;
    localparam [2:0] ACTION_LAST = 3'd5;
    localparam [2:0] ACTION_REPLY = 3'd6;

    // forwarding: the descriptor write issued in a modify cycle is the only one its read can miss
    reg forward_hit;
    wire [63:0] forward_mask = desc_wmask & {64{forward_hit & desc_req & desc_write}};
    wire [63:0] current = (desc_rdata & ~forward_mask) | (desc_wdata & forward_mask);

    wire [9:0] current_head = current[9:0];
    wire [9:0] current_tail = current[19:10];
    wire [10:0] current_count = current[30:20];
    wire current_discard = current[31];
    wire [15:0] current_vci = current[47:32];
    wire [11:0] current_vpi = current[59:48];
    wire [1:0] current_mode = current[61:60];
    wire current_empty = (current_count == 11'd0);
    wire [10:0] current_count_up = current_count + 11'd1;
    wire [10:0] current_count_down = current_count - 11'd1;

    // enqueue registers
    reg enqueue_go;
    reg [9:0] enqueue_circuit;
    reg [9:0] enqueue_pointer;
    reg enqueue_last;
    reg enqueue_oam;
    reg [31:0] enqueue_crc;
    reg enqueue_reply;
    reg enqueue_nobuf;
    reg [2:0] enqueue_action;
    reg [9:0] enqueue_first;
    reg [9:0] enqueue_tail;
    reg [10:0] enqueue_count;
    reg [10:0] enqueue_count_up;
    reg [31:0] enqueue_label;
    reg [15:0] enqueue_length;
    reg [16:0] length_total;
    reg [16:0] length_low;
    reg [16:0] length_high;
    reg length_nonzero;
    reg length_ok;
    reg [31:0] crc_new;
    reg crc_ok;
    reg cap_reached;

    // dequeue registers
    reg dequeue_cell;
    reg dequeue_frame;
    reg dequeue_valid;
    reg [9:0] dequeue_circuit;
    reg [9:0] dequeue_pointer;
    reg dequeue_fix;
    reg free_pending;
    reg [9:0] free_pointer;
    reg frame_turn;

    // sweep and management registers
    reg [9:0] sweep_circuit;
    reg [8:0] epoch;
    reg sweep_go;
    reg management_go;
    reg [1:0] management_op;
    reg [9:0] management_circuit;
    reg [29:0] management_wdata;

    wire [1:0] enqueue_mode = current_mode;
    wire enqueue_cell_mode = (enqueue_mode == MODE_CELL);
    wire enqueue_frame_mode = (enqueue_mode == MODE_FRAME);
    wire enqueue_closed = !enqueue_cell_mode && !enqueue_frame_mode;

    // reassembly crc: the first cell of a frame starts from all ones
    wire [31:0] crc_advanced;

    qm_crc_advance u_crc_advance (
        .crc(reas_rdata[31:0]),
        .advanced(crc_advanced)
    );

    wire [31:0] crc_combined = (current_empty ? CRC_FIRST_CELL : crc_advanced) ^ enqueue_crc;

    wire [8:0] sweep_age = epoch - reas_rdata[40:32];
    wire dequeue_possible = (current_mode == MODE_CELL) && !current_empty;

    // acceptance in cycle 23
    wire accept = accept_slot & running;
    assign enq_ready = accept;
    wire enqueue_accept = accept & enq_valid;
    wire cell_possible = pick_valid & ce_ready;
    wire frame_possible = frame_ready & fs_ready;
    wire choose_frame = frame_possible & (!cell_possible | frame_turn);
    wire choose_cell = cell_possible & !choose_frame;
    assign frame_take = accept & choose_frame;

    // enqueue modify stage, cycle 3
    reg [2:0] action;
    reg [63:0] enqueue_write_data;
    reg [63:0] enqueue_write_mask;
    reg enqueue_buffer_drop;
    reg enqueue_oam_drop;
    reg enqueue_closed_drop;
    reg enqueue_cap_drop;

    always @(*) begin
        action = ACTION_NONE;
        enqueue_write_data = current;
        enqueue_write_mask = 64'd0;
        enqueue_buffer_drop = 1'b0;
        enqueue_oam_drop = 1'b0;
        enqueue_closed_drop = 1'b0;
        enqueue_cap_drop = 1'b0;
        if (enqueue_reply) begin
            action = ACTION_REPLY;
        end else if (enqueue_closed) begin
            action = enqueue_nobuf ? ACTION_NONE : ACTION_DROP;
            enqueue_closed_drop = 1'b1;
        end else if (enqueue_cell_mode) begin
            action = enqueue_nobuf ? ACTION_NONE : ACTION_APPEND;
            enqueue_buffer_drop = enqueue_nobuf;
        end else if (enqueue_oam) begin
            action = enqueue_nobuf ? ACTION_NONE : ACTION_DROP;
            enqueue_oam_drop = 1'b1;
        end else if (current_discard) begin
            action = enqueue_nobuf ? ACTION_NONE : ACTION_DROP;
            if (enqueue_last) begin
                enqueue_write_data[31] = 1'b0;
                enqueue_write_mask = FIELDS_QUEUE;
            end
        end else if (enqueue_nobuf) begin
            action = current_empty ? ACTION_NONE : ACTION_FREE_PARTIAL;
            enqueue_buffer_drop = 1'b1;
            enqueue_write_data[31] = !enqueue_last;
            enqueue_write_data[30:20] = 11'd0;
            enqueue_write_mask = FIELDS_QUEUE;
        end else if (!enqueue_last && cap_reached) begin
            action = ACTION_CAP;
            enqueue_cap_drop = 1'b1;
            enqueue_write_data[31] = 1'b1;
            enqueue_write_data[30:20] = 11'd0;
            enqueue_write_mask = FIELDS_QUEUE;
        end else if (enqueue_last) begin
            action = ACTION_LAST;
            enqueue_write_data[30:20] = 11'd0;
            enqueue_write_mask = FIELDS_QUEUE;
        end else begin
            action = ACTION_APPEND;
        end
        if (action == ACTION_APPEND) begin
            if (current_empty) begin
                enqueue_write_data[9:0] = enqueue_pointer;
            end
            enqueue_write_data[19:10] = enqueue_pointer;
            enqueue_write_data[30:20] = current_count_up;
            enqueue_write_mask = FIELDS_QUEUE;
        end
    end

    // management modify stage, cycle 14
    reg [63:0] management_write_data;
    reg [63:0] management_write_mask;
    reg management_ok;
    reg management_free;

    wire [1:0] management_new_mode = management_wdata[29:28];
    wire management_mode_change = (management_new_mode != current_mode);

    always @(*) begin
        management_write_data = current;
        management_write_mask = 64'd0;
        management_ok = 1'b1;
        management_free = 1'b0;
        case (management_op)
            2'd1: begin
                if (management_mode_change && !current_empty) begin
                    management_ok = 1'b0;
                end else begin
                    management_write_data[61:60] = management_new_mode;
                    management_write_data[59:48] = management_wdata[27:16];
                    management_write_data[47:32] = management_wdata[15:0];
                    management_write_mask = FIELD_LABEL | FIELD_MODE;
                    if (management_mode_change) begin
                        management_write_data[31] = 1'b0;
                        management_write_mask = FIELD_LABEL | FIELD_MODE | FIELD_DISCARD;
                    end
                end
            end
            2'd2: begin
                management_free = !current_empty;
                management_write_data[61:60] = 2'd0;
                management_write_data[31:0] = 32'd0;
                management_write_mask = FIELDS_QUEUE | FIELD_MODE;
            end
            2'd3: begin
                management_ok = 1'b0;
            end
            default: begin
            end
        endcase
    end

    reg sweep_old;
    wire sweep_expire = sweep_go && (current_mode == MODE_FRAME) && !current_empty && sweep_old;

    // request registers for the next cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_req <= 1'b0;
            desc_write <= 1'b0;
            desc_addr <= 10'd0;
            desc_wdata <= 64'd0;
            desc_wmask <= 64'd0;
            reas_req <= 1'b0;
            reas_write <= 1'b0;
            reas_addr <= 10'd0;
            reas_wdata <= 64'd0;
            link_req <= 1'b0;
            link_write <= 1'b0;
            link_addr <= 10'd0;
            link_wdata <= 16'd0;
            link_wmask <= 16'd0;
            pay5_req <= 1'b0;
            pay5_write <= 1'b0;
            pay5_addr <= 10'd0;
            pay5_label <= 32'd0;
            pay_all_req <= 1'b0;
            pay_all_addr <= 10'd0;
        end else begin
            desc_req <= 1'b0;
            desc_write <= 1'b0;
            reas_req <= 1'b0;
            reas_write <= 1'b0;
            link_req <= 1'b0;
            link_write <= 1'b0;
            pay5_req <= 1'b0;
            pay5_write <= 1'b0;
            pay_all_req <= 1'b0;

            // cycle 0: enqueue reads, own link entry
            if (enqueue_accept) begin
                desc_req <= !enq_reply;
                desc_addr <= enq_circuit;
                reas_req <= !enq_reply;
                reas_addr <= enq_circuit;
                pay5_req <= !enq_nobuf;
                pay5_addr <= enq_ptr;
                link_req <= !enq_nobuf;
                link_write <= 1'b1;
                link_addr <= enq_ptr;
                link_wdata <= {2'b00, enq_clp & !enq_reply, enq_reply ? 3'b001 : enq_pti, 10'd0};
                link_wmask <= LINK_ENTRY;
            end

            // cycle 1: dequeue read
            if (slot[0] && dequeue_cell) begin
                desc_req <= 1'b1;
                desc_addr <= dequeue_circuit;
            end

            // cycle 4: enqueue write-back and append
            if (slot[3] && enqueue_go) begin
                desc_req <= (enqueue_write_mask != 64'd0);
                desc_write <= 1'b1;
                desc_addr <= enqueue_circuit;
                desc_wdata <= enqueue_write_data;
                desc_wmask <= enqueue_write_mask;
                reas_req <= (action == ACTION_APPEND) && enqueue_frame_mode;
                reas_write <= 1'b1;
                reas_addr <= enqueue_circuit;
                reas_wdata <= {23'd0, epoch, crc_combined};
                link_req <= ((action == ACTION_APPEND) || (action == ACTION_CAP) || (action == ACTION_LAST)) && !current_empty;
                link_write <= 1'b1;
                link_addr <= current_tail;
                link_wdata <= {6'd0, enqueue_pointer};
                link_wmask <= LINK_NEXT;
            end

            // cycle 5: dequeue count write, link and payload reads
            if (slot[4] && dequeue_cell) begin
                desc_req <= dequeue_possible;
                desc_write <= 1'b1;
                desc_addr <= dequeue_circuit;
                desc_wdata <= {33'd0, current_count_down, 20'd0};
                desc_wmask <= FIELD_COUNT;
                link_req <= dequeue_possible;
                link_addr <= current_head;
                pay_all_req <= dequeue_possible;
                pay_all_addr <= current_head;
            end
            if (slot[4] && dequeue_frame) begin
                pay_all_req <= 1'b1;
                pay_all_addr <= dequeue_pointer;
            end

            // cycle 7: label into the trailer of a spliced frame
            if (slot[6] && enqueue_go && (enqueue_action == ACTION_REPLY || (enqueue_action == ACTION_LAST && crc_ok && length_ok))) begin
                pay5_req <= 1'b1;
                pay5_write <= 1'b1;
                pay5_addr <= enqueue_pointer;
                pay5_label <= enqueue_label;
            end

            // cycle 9: head of the dequeued queue
            if (slot[8] && dequeue_fix) begin
                desc_req <= 1'b1;
                desc_write <= 1'b1;
                desc_addr <= dequeue_circuit;
                desc_wdata <= {54'd0, link_next_read};
                desc_wmask <= FIELD_HEAD;
            end

            // cycle 9: sweep reads the stamp, cycle 10 the descriptor
            if (slot[8] && running) begin
                reas_req <= 1'b1;
                reas_addr <= sweep_circuit;
            end
            if (slot[9] && running) begin
                desc_req <= 1'b1;
                desc_addr <= sweep_circuit;
            end

            // cycle 11: management read
            if (slot[10] && mq_valid && mq_ready) begin
                desc_req <= 1'b1;
                desc_addr <= mq_circuit;
            end

            // cycle 14: sweep frees an idle partial frame
            if (slot[13] && sweep_expire) begin
                desc_req <= 1'b1;
                desc_write <= 1'b1;
                desc_addr <= sweep_circuit;
                desc_wdata <= 64'd0;
                desc_wmask <= FIELDS_QUEUE;
            end

            // cycle 15: management write
            if (slot[14] && management_go) begin
                desc_req <= (management_write_mask != 64'd0);
                desc_write <= 1'b1;
                desc_addr <= management_circuit;
                desc_wdata <= management_write_data;
                desc_wmask <= management_write_mask;
            end
        end
    end

    // forwarding compare, registered the cycle before each modify stage
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forward_hit <= 1'b0;
        end else begin
            forward_hit <= (slot[3] && enqueue_circuit == dequeue_circuit)
                        || (slot[13] && sweep_circuit == management_circuit);
        end
    end

    // operation registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enqueue_go <= 1'b0;
            enqueue_circuit <= 10'd0;
            enqueue_pointer <= 10'd0;
            enqueue_last <= 1'b0;
            enqueue_oam <= 1'b0;
            enqueue_crc <= 32'd0;
            enqueue_reply <= 1'b0;
            enqueue_nobuf <= 1'b0;
            enqueue_action <= ACTION_NONE;
            enqueue_first <= 10'd0;
            enqueue_tail <= 10'd0;
            enqueue_count <= 11'd0;
            enqueue_count_up <= 11'd0;
            enqueue_label <= 32'd0;
            enqueue_length <= 16'd0;
            length_total <= 17'd0;
            length_low <= 17'd0;
            length_high <= 17'd0;
            length_nonzero <= 1'b0;
            length_ok <= 1'b0;
            crc_new <= 32'd0;
            crc_ok <= 1'b0;
            cap_reached <= 1'b0;
            frame_cells <= 11'd0;
            dequeue_cell <= 1'b0;
            dequeue_frame <= 1'b0;
            dequeue_valid <= 1'b0;
            dequeue_circuit <= 10'd0;
            dequeue_pointer <= 10'd0;
            dequeue_fix <= 1'b0;
            free_pending <= 1'b0;
            free_pointer <= 10'd0;
            frame_turn <= 1'b0;
            served_valid <= 1'b0;
            served_circuit <= 10'd0;
            backlog_set <= 1'b0;
            backlog_clear <= 1'b0;
            backlog_set_circuit <= 10'd0;
            backlog_clear_circuit <= 10'd0;
            ce_valid <= 1'b0;
            ce_vpi <= 12'd0;
            ce_vci <= 16'd0;
            fs_valid <= 1'b0;
            fs_sop <= 1'b0;
            fs_eop <= 1'b0;
            fs_bytes <= 6'd0;
            push_valid <= 1'b0;
            push_first <= 10'd0;
            push_last <= 10'd0;
            push_count <= 11'd0;
            splice_valid <= 1'b0;
            splice_first <= 10'd0;
            splice_last <= 10'd0;
            sweep_circuit <= 10'd0;
            epoch <= 9'd0;
            sweep_go <= 1'b0;
            sweep_old <= 1'b0;
            management_go <= 1'b0;
            management_op <= 2'd0;
            management_circuit <= 10'd0;
            management_wdata <= 30'd0;
            mq_ready <= 1'b0;
            mq_done <= 1'b0;
            mq_ok <= 1'b0;
            mq_rdata <= 41'd0;
            ev_buffer_drops <= 1'b0;
            ev_oam_drops <= 1'b0;
            ev_closed_drops <= 1'b0;
            ev_frames_good <= 1'b0;
            ev_frame_crc_errors <= 1'b0;
            ev_frame_length_errors <= 1'b0;
            ev_frame_cap_drops <= 1'b0;
            ev_frame_timeouts <= 1'b0;
        end else begin
            served_valid <= 1'b0;
            backlog_set <= 1'b0;
            backlog_clear <= 1'b0;
            ce_valid <= 1'b0;
            fs_valid <= 1'b0;
            push_valid <= 1'b0;
            splice_valid <= 1'b0;
            mq_ready <= 1'b0;
            mq_done <= 1'b0;
            ev_buffer_drops <= 1'b0;
            ev_oam_drops <= 1'b0;
            ev_closed_drops <= 1'b0;
            ev_frames_good <= 1'b0;
            ev_frame_crc_errors <= 1'b0;
            ev_frame_length_errors <= 1'b0;
            ev_frame_cap_drops <= 1'b0;
            ev_frame_timeouts <= 1'b0;
            cap_reached <= (frame_cells >= frame_cap);

            // cycle 23: accept the enqueue, choose the dequeue
            if (accept_slot) begin
                enqueue_go <= enqueue_accept;
                enqueue_circuit <= enq_circuit;
                enqueue_pointer <= enq_ptr;
                enqueue_last <= enq_pti[0];
                enqueue_oam <= enq_pti[2];
                enqueue_crc <= enq_crc;
                enqueue_reply <= enq_reply;
                enqueue_nobuf <= enq_nobuf & !enq_reply;
                dequeue_cell <= accept & choose_cell;
                dequeue_frame <= accept & choose_frame;
                dequeue_circuit <= pick_circuit;
                dequeue_pointer <= frame_pointer;
                fs_sop <= frame_first;
                fs_eop <= frame_last;
                fs_bytes <= frame_bytes;
                if (accept && (choose_cell || choose_frame)) begin
                    frame_turn <= choose_cell;
                end
                served_valid <= accept & choose_cell;
                served_circuit <= pick_circuit;
            end

            // cycle 1: free of the cell dequeued in the previous round, written in cycle 2
            if (slot[1] && free_pending) begin
                free_pending <= 1'b0;
                push_valid <= 1'b1;
                push_first <= free_pointer;
                push_last <= free_pointer;
                push_count <= 11'd1;
            end

            // cycle 3: enqueue modify stage
            if (slot[3] && enqueue_go) begin
                enqueue_action <= action;
                enqueue_first <= current_empty ? enqueue_pointer : current_head;
                enqueue_tail <= current_tail;
                enqueue_count <= current_count;
                enqueue_count_up <= current_count_up;
                enqueue_label <= enqueue_reply ? REPLY_LABEL : {current_vpi, current_vci, 4'd0};
                enqueue_length <= trailer_length;
                crc_new <= crc_combined;
                backlog_set <= (action == ACTION_APPEND) && enqueue_cell_mode;
                backlog_set_circuit <= enqueue_circuit;
                ev_buffer_drops <= enqueue_buffer_drop;
                ev_oam_drops <= enqueue_oam_drop;
                ev_closed_drops <= enqueue_closed_drop;
                ev_frame_cap_drops <= enqueue_cap_drop;
                if (enqueue_frame_mode && !enqueue_reply) begin
                    if (action == ACTION_APPEND) begin
                        frame_cells <= frame_cells + 11'd1;
                    end else if (action == ACTION_FREE_PARTIAL || action == ACTION_CAP || action == ACTION_LAST) begin
                        frame_cells <= frame_cells - current_count;
                    end
                end
            end

            // cycles 4 to 6: trailer crc and length checks
            if (slot[4]) begin
                crc_ok <= (crc_new == CRC_RESIDUE);
                length_total <= {1'b0, enqueue_length} + 17'd8;
                length_low <= {enqueue_count, 5'd0} + {1'b0, enqueue_count, 4'd0};
                length_high <= {enqueue_count_up, 5'd0} + {1'b0, enqueue_count_up, 4'd0};
                length_nonzero <= (enqueue_length != 16'd0);
            end
            if (slot[5]) begin
                length_ok <= length_nonzero && (length_total > length_low) && (length_total <= length_high);
            end

            // cycle 6: end of the enqueue, splice or push in cycle 7
            if (slot[6] && enqueue_go) begin
                case (enqueue_action)
                    ACTION_DROP: begin
                        push_valid <= 1'b1;
                        push_first <= enqueue_pointer;
                        push_last <= enqueue_pointer;
                        push_count <= 11'd1;
                    end
                    ACTION_FREE_PARTIAL: begin
                        push_valid <= 1'b1;
                        push_first <= enqueue_first;
                        push_last <= enqueue_tail;
                        push_count <= enqueue_count;
                    end
                    ACTION_CAP: begin
                        push_valid <= 1'b1;
                        push_first <= enqueue_first;
                        push_last <= enqueue_pointer;
                        push_count <= enqueue_count_up;
                    end
                    ACTION_LAST: begin
                        if (crc_ok && length_ok) begin
                            splice_valid <= 1'b1;
                            ev_frames_good <= 1'b1;
                        end else begin
                            push_valid <= 1'b1;
                            ev_frame_crc_errors <= !crc_ok;
                            ev_frame_length_errors <= crc_ok;
                        end
                        push_first <= enqueue_first;
                        push_last <= enqueue_pointer;
                        push_count <= enqueue_count_up;
                    end
                    ACTION_REPLY: begin
                        splice_valid <= 1'b1;
                    end
                    default: begin
                    end
                endcase
                splice_first <= enqueue_first;
                splice_last <= enqueue_pointer;
            end

            // cycle 4: dequeue modify stage
            if (slot[4] && dequeue_cell) begin
                dequeue_valid <= dequeue_possible;
                dequeue_fix <= dequeue_possible && (current_count != 11'd1);
                dequeue_pointer <= current_head;
                backlog_clear <= (current_mode != MODE_CELL) || (current_count <= 11'd1);
                backlog_clear_circuit <= dequeue_circuit;
                ce_vpi <= current_vpi;
                ce_vci <= current_vci;
            end
            if (slot[4] && dequeue_frame) begin
                dequeue_valid <= 1'b1;
                dequeue_fix <= 1'b0;
            end

            // cycle 7: data of the dequeue is on the bank pins in cycle 8
            if (slot[7] && dequeue_valid) begin
                ce_valid <= dequeue_cell;
                fs_valid <= dequeue_frame;
                free_pending <= 1'b1;
                free_pointer <= dequeue_pointer;
            end
            if (slot[12]) begin
                dequeue_valid <= 1'b0;
                dequeue_fix <= 1'b0;
                dequeue_cell <= 1'b0;
                dequeue_frame <= 1'b0;
            end

            // cycle 9: sweep step starts
            if (slot[9]) begin
                sweep_go <= running;
                mq_ready <= running;
            end

            // cycle 10: management accepted
            if (slot[10]) begin
                management_go <= mq_valid & mq_ready;
                management_op <= mq_op;
                management_circuit <= mq_circuit;
                management_wdata <= mq_wdata;
            end

            // cycle 12: age of the swept circuit's partial frame
            if (slot[12]) begin
                sweep_old <= (frame_timeout != 8'd0) && (sweep_age > {1'b0, frame_timeout});
            end

            // cycle 13: sweep modify stage
            if (slot[13] && sweep_go) begin
                sweep_go <= 1'b0;
                sweep_circuit <= sweep_circuit + 10'd1;
                if (sweep_circuit == 10'd1023) begin
                    epoch <= epoch + 9'd1;
                end
                if (sweep_expire) begin
                    push_valid <= 1'b1;
                    push_first <= current_head;
                    push_last <= current_tail;
                    push_count <= current_count;
                    frame_cells <= frame_cells - current_count;
                    ev_frame_timeouts <= 1'b1;
                end
            end

            // cycle 14: management modify stage, reply in cycle 15
            if (slot[14] && management_go) begin
                management_go <= 1'b0;
                mq_done <= 1'b1;
                mq_ok <= management_ok;
                mq_rdata <= {current_count, current_mode, current_vpi, current_vci};
                if (management_op == 2'd2) begin
                    push_valid <= management_free;
                    push_first <= current_head;
                    push_last <= current_tail;
                    push_count <= current_count;
                    if (current_mode == MODE_FRAME) begin
                        frame_cells <= frame_cells - current_count;
                    end
                    backlog_clear <= 1'b1;
                    backlog_clear_circuit <= management_circuit;
                end
            end
        end
    end

endmodule
