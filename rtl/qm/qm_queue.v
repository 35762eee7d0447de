module qm_queue (
    input clk,
    input rst_n,
    // cycles 2 and 11 start nothing here
    /* verilator lint_off UNUSEDSIGNAL */
    input [14:0] slot,
    /* verilator lint_on UNUSEDSIGNAL */
    input accept_slot,
    input accept,
    input running,
    input init_more,
    input [9:0] init_address,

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

    // free-list pushes and splices, strobed one cycle before their link write; push_count is zero without a push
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
    // spare bits of the descriptor word
    /* verilator lint_off UNUSEDSIGNAL */
    input [63:0] desc_rdata,
    /* verilator lint_on UNUSEDSIGNAL */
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

    // descriptor as read; the enqueue and sweep modify stages (cycles 3 and 13) have nothing to forward
    wire [9:0] read_head = desc_rdata[9:0];
    wire [9:0] read_tail = desc_rdata[19:10];
    wire [10:0] read_count = desc_rdata[30:20];
    wire read_discard = desc_rdata[31];
    wire [15:0] read_vci = desc_rdata[47:32];
    wire [11:0] read_vpi = desc_rdata[59:48];
    wire [1:0] read_mode = desc_rdata[61:60];
    wire read_cell = (read_mode == MODE_CELL);
    wire read_frame = (read_mode == MODE_FRAME);
    wire read_empty = (read_count == 11'd0);
    wire [10:0] read_count_up = read_count + 11'd1;

    // forwarding: the queue-field write issued in a modify cycle is the only one its read can miss
    reg forward_queue;
    wire [30:0] queue_fields = forward_queue ? desc_wdata[30:0] : desc_rdata[30:0];

    // the empty decision of a forwarded read is taken a cycle earlier, from the write data as it is registered,
    // in two flops of their own (forwarded and empty, forwarded and not empty), so that the descriptor read and
    // two lightly loaded flops decide it, not the 31-bit select above; forward_queue equals their or
    reg forward_empty;
    reg forward_filled;

    wire [9:0] current_head = queue_fields[9:0];
    wire [9:0] current_tail = queue_fields[19:10];
    wire [10:0] current_count = queue_fields[30:20];
    wire current_empty = forward_empty || (!forward_filled && read_empty);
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
    reg enqueue_modify;
    reg enqueue_link_stage;
    reg enqueue_reas_stage;
    reg enqueue_label_stage;
    reg enqueue_match;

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
    reg dequeue_modify;

    // sweep and management registers
    reg [9:0] sweep_circuit;
    reg [8:0] epoch;
    reg sweep_go;
    reg management_go;
    reg [1:0] management_op;
    reg [9:0] management_circuit;
    reg [29:0] management_wdata;
    reg sweep_modify;
    reg sweep_match;
    reg management_modify;
    reg management_desc_stage;

    // reassembly crc: the first cell of a frame starts from all ones
    wire [31:0] crc_advanced;

    qm_crc_advance u_crc_advance (
        .crc(reas_rdata[31:0]),
        .advanced(crc_advanced)
    );

    wire [31:0] crc_combined = (read_empty ? CRC_FIRST_CELL : crc_advanced) ^ enqueue_crc;

    wire [8:0] sweep_age = epoch - reas_rdata[40:32];
    wire dequeue_possible = read_cell && !current_empty;

    // acceptance in cycle 23
    assign enq_ready = accept;
    wire enqueue_accept = accept & enq_valid;
    wire cell_possible = pick_valid & ce_ready;
    wire frame_possible = frame_ready & fs_ready;
    wire choose_frame = frame_possible & (!cell_possible | frame_turn);
    wire choose_cell = cell_possible & !choose_frame;
    assign frame_take = accept & choose_frame;

    // enqueue plan, registered in cycle 2 from the cell alone, so that cycle 3 only adds the descriptor
    reg plan_cell_append;
    reg plan_frame_append;
    reg plan_frame_write;
    reg plan_discard_write;
    reg plan_frame_clear;
    reg plan_frame_link;
    reg plan_discard_bit;
    reg plan_cap_drop;
    reg [2:0] plan_drop_action;
    reg [2:0] plan_cell_action;
    reg [2:0] plan_frame_action;

    wire cap_reached = (frame_cells >= frame_cap);
    wire plan_keep = !enqueue_reply && !enqueue_oam;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            plan_cell_append <= 1'b0;
            plan_frame_append <= 1'b0;
            plan_frame_write <= 1'b0;
            plan_discard_write <= 1'b0;
            plan_frame_clear <= 1'b0;
            plan_frame_link <= 1'b0;
            plan_discard_bit <= 1'b0;
            plan_cap_drop <= 1'b0;
            plan_drop_action <= ACTION_NONE;
            plan_cell_action <= ACTION_NONE;
            plan_frame_action <= ACTION_NONE;
        end else if (slot[2]) begin
            plan_cell_append <= !enqueue_reply && !enqueue_nobuf;
            plan_frame_append <= plan_keep && !enqueue_nobuf && !enqueue_last && !cap_reached;
            plan_frame_write <= plan_keep;
            plan_discard_write <= plan_keep && enqueue_last;
            plan_frame_clear <= plan_keep && (enqueue_nobuf || enqueue_last || cap_reached);
            plan_frame_link <= plan_keep && !enqueue_nobuf;
            plan_discard_bit <= !enqueue_last && (enqueue_nobuf || cap_reached);
            plan_cap_drop <= plan_keep && !enqueue_nobuf && !enqueue_last && cap_reached;
            plan_drop_action <= enqueue_nobuf ? ACTION_NONE : ACTION_DROP;
            plan_cell_action <= enqueue_nobuf ? ACTION_NONE : ACTION_APPEND;
            if (enqueue_nobuf) begin
                plan_frame_action <= ACTION_FREE_PARTIAL;
            end else if (!enqueue_last && cap_reached) begin
                plan_frame_action <= ACTION_CAP;
            end else if (enqueue_last) begin
                plan_frame_action <= ACTION_LAST;
            end else begin
                plan_frame_action <= ACTION_APPEND;
            end
        end
    end

    // enqueue modify stage, cycle 3
    wire frame_open = read_frame && !read_discard;
    wire frame_taken = frame_open && !enqueue_oam;
    wire enqueue_append = (read_cell && plan_cell_append) || (frame_open && plan_frame_append);
    wire enqueue_write = (read_cell && plan_cell_append) || (frame_open && plan_frame_write)
                       || (read_frame && read_discard && plan_discard_write);
    wire enqueue_link = !read_empty && ((read_cell && plan_cell_append) || (frame_open && plan_frame_link));
    wire enqueue_clear = frame_open && plan_frame_clear;
    wire [9:0] enqueue_new_head = (enqueue_append && read_empty) ? enqueue_pointer : read_head;
    wire [9:0] enqueue_new_tail = enqueue_append ? enqueue_pointer : read_tail;
    wire [10:0] enqueue_new_count = enqueue_append ? read_count_up : (enqueue_clear ? 11'd0 : read_count);
    wire enqueue_new_discard = read_frame ? (!read_discard && plan_discard_bit) : read_discard;

    reg [2:0] action;

    always @(*) begin
        if (enqueue_reply) begin
            action = ACTION_REPLY;
        end else if (read_cell) begin
            action = plan_cell_action;
        end else if (!frame_taken) begin
            action = plan_drop_action;
        end else if (plan_frame_action == ACTION_FREE_PARTIAL && read_empty) begin
            action = ACTION_NONE;
        end else begin
            action = plan_frame_action;
        end
    end

    // management modify stage, cycle 14; the written fields never depend on the count, which only refuses
    wire [1:0] management_new_mode = management_wdata[29:28];
    wire management_mode_change = (management_new_mode != read_mode);
    wire [1:0] management_mode = (management_op == 2'd1) ? management_new_mode : 2'd0;
    wire [63:0] management_write_data = {2'd0, management_mode, management_wdata[27:0], 32'd0};
    wire [63:0] management_write_mask = (management_op == 2'd2) ? (FIELDS_QUEUE | FIELD_MODE)
                                      : management_mode_change ? (FIELD_LABEL | FIELD_MODE | FIELD_DISCARD)
                                      : (FIELD_LABEL | FIELD_MODE);
    wire management_refused = (management_op == 2'd3) || (management_op == 2'd1 && management_mode_change && !current_empty);
    wire management_ok = !management_refused;
    wire management_write = (management_op == 2'd2) || (management_op == 2'd1 && management_ok);
    wire management_free = (management_op == 2'd2) && !current_empty;

    reg sweep_old;
    wire sweep_expire = sweep_modify && read_frame && !read_empty && sweep_old;

    // descriptor requests: at most one strobe per cycle, merged by and-or so that no strobe waits for another
    wire desc_read_enqueue = enqueue_accept && !enq_reply;
    wire desc_read_dequeue = slot[0] && dequeue_cell;
    wire desc_fix = slot[8] && dequeue_fix;
    wire desc_read_sweep = slot[9] && running;
    wire desc_read_management = slot[10] && mq_valid && mq_ready;

    wire desc_req_next = desc_read_enqueue
                       || desc_read_dequeue
                       || (enqueue_modify && enqueue_write)
                       || (dequeue_modify && dequeue_possible)
                       || desc_fix
                       || desc_read_sweep
                       || desc_read_management
                       || sweep_expire
                       || (management_desc_stage && management_write);
    wire desc_write_next = enqueue_modify || dequeue_modify || desc_fix || sweep_modify || management_desc_stage;
    // addresses and data of cycle 23 load on accept alone, so that enq_valid reaches only the requests
    wire [9:0] desc_addr_next = ({10{accept}} & enq_circuit)
                              | ({10{desc_read_dequeue || dequeue_modify || desc_fix}} & dequeue_circuit)
                              | ({10{enqueue_modify}} & enqueue_circuit)
                              | ({10{desc_read_sweep || sweep_modify}} & sweep_circuit)
                              | ({10{desc_read_management}} & mq_circuit)
                              | ({10{management_desc_stage}} & management_circuit);
    wire [31:0] enqueue_write_data = {enqueue_new_discard, enqueue_new_count, enqueue_new_tail, enqueue_new_head};
    wire [63:0] desc_wdata_next = ({64{enqueue_modify}} & {32'd0, enqueue_write_data})
                                | ({64{dequeue_modify}} & {33'd0, current_count_down, 20'd0})
                                | ({64{desc_fix}} & {54'd0, link_next_read})
                                | ({64{management_desc_stage}} & management_write_data);
    wire [63:0] desc_wmask_next = ({64{enqueue_modify || sweep_modify}} & FIELDS_QUEUE)
                                | ({64{dequeue_modify}} & FIELD_COUNT)
                                | ({64{desc_fix}} & FIELD_HEAD)
                                | ({64{management_desc_stage}} & management_write_mask);

    // they reset to the sweep's first write, to address 0; no strobe runs in the sweep, so its data is zero
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_req <= 1'b1;
            desc_write <= 1'b1;
            desc_addr <= 10'd0;
            desc_wdata <= 64'd0;
            desc_wmask <= {64{1'b1}};
        end else begin
            desc_req <= desc_req_next || init_more;
            desc_write <= desc_write_next || init_more;
            desc_addr <= init_more ? init_address + 10'd1 : desc_addr_next;
            desc_wdata <= desc_wdata_next;
            desc_wmask <= init_more ? {64{1'b1}} : desc_wmask_next;
        end
    end

    // reassembly and link requests, from the sweep's first write as above
    wire reas_read_enqueue = enqueue_accept && !enq_reply;
    wire reas_read_sweep = slot[8] && running;
    wire link_entry = enqueue_accept && !enq_nobuf;
    wire [15:0] link_entry_data = {2'b00, enq_clp & !enq_reply, enq_reply ? 3'b001 : enq_pti, 10'd0};

    wire reas_req_next = reas_read_enqueue || (enqueue_reas_stage && enqueue_append && read_frame) || reas_read_sweep;
    wire [9:0] reas_addr_next = ({10{accept}} & enq_circuit)
                              | ({10{enqueue_reas_stage}} & enqueue_circuit)
                              | ({10{reas_read_sweep}} & sweep_circuit);
    wire link_req_next = link_entry || (enqueue_link_stage && enqueue_link) || (dequeue_modify && dequeue_possible);
    wire [9:0] link_addr_next = ({10{accept}} & enq_ptr)
                              | ({10{enqueue_link_stage}} & read_tail)
                              | ({10{dequeue_modify}} & current_head);
    wire [15:0] link_wdata_next = ({16{accept}} & link_entry_data)
                                | ({16{enqueue_link_stage}} & {6'd0, enqueue_pointer});
    wire [15:0] link_wmask_next = ({16{accept}} & LINK_ENTRY)
                                | ({16{enqueue_link_stage}} & LINK_NEXT);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reas_req <= 1'b1;
            reas_write <= 1'b1;
            reas_addr <= 10'd0;
            reas_wdata <= 64'd0;
            link_req <= 1'b1;
            link_write <= 1'b1;
            link_addr <= 10'd0;
            link_wdata <= 16'd1;
            link_wmask <= {16{1'b1}};
        end else begin
            reas_req <= reas_req_next || init_more;
            reas_write <= enqueue_reas_stage || init_more;
            reas_addr <= init_more ? init_address + 10'd1 : reas_addr_next;
            if (enqueue_reas_stage) begin
                reas_wdata <= {23'd0, epoch, crc_combined};
            end
            link_req <= link_req_next || init_more;
            link_write <= accept || enqueue_link_stage || init_more;
            link_addr <= init_more ? init_address + 10'd1 : link_addr_next;
            link_wdata <= init_more ? {6'd0, init_address + 10'd2} : link_wdata_next;
            link_wmask <= init_more ? {16{1'b1}} : link_wmask_next;
        end
    end

    // payload requests
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pay5_req <= 1'b0;
            pay5_write <= 1'b0;
            pay5_addr <= 10'd0;
            pay5_label <= 32'd0;
            pay_all_req <= 1'b0;
            pay_all_addr <= 10'd0;
        end else begin
            pay5_req <= 1'b0;
            pay5_write <= 1'b0;
            pay_all_req <= 1'b0;

            // written in cycle 7 only, under pay5_write
            pay5_label <= enqueue_label;

            // cycle 0: trailer read of the new cell
            if (accept) begin
                pay5_req <= enq_valid && !enq_nobuf;
                pay5_addr <= enq_ptr;
            end

            // cycle 5: the dequeued cell from all six banks
            if (dequeue_modify) begin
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
            end
        end
    end

    wire forward_next = (enqueue_modify && enqueue_write && enqueue_match) || (sweep_expire && sweep_match);

    // modify strobes in their own flops, and the forwarding compare, registered the cycle before
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enqueue_modify <= 1'b0;
            enqueue_link_stage <= 1'b0;
            enqueue_reas_stage <= 1'b0;
            enqueue_label_stage <= 1'b0;
            dequeue_modify <= 1'b0;
            sweep_modify <= 1'b0;
            management_modify <= 1'b0;
            management_desc_stage <= 1'b0;
            enqueue_match <= 1'b0;
            sweep_match <= 1'b0;
            forward_queue <= 1'b0;
            forward_empty <= 1'b0;
            forward_filled <= 1'b0;
        end else begin
            enqueue_modify <= slot[2] && enqueue_go;
            // copies for the link port, which a cell without buffer never writes, for the reassembly port,
            // which a reply never touches, and for the label, which only a splice uses
            enqueue_link_stage <= slot[2] && enqueue_go && !enqueue_nobuf;
            enqueue_reas_stage <= slot[2] && enqueue_go && !enqueue_reply;
            enqueue_label_stage <= slot[2] && enqueue_go && (enqueue_reply || enqueue_last);
            dequeue_modify <= slot[3] && dequeue_cell;
            sweep_modify <= slot[12] && sweep_go;
            management_modify <= slot[13] && management_go;
            // a copy for the descriptor port, which only a configuration write or a close writes
            management_desc_stage <= slot[13] && management_go && (management_op == 2'd1 || management_op == 2'd2);
            enqueue_match <= (enqueue_circuit == dequeue_circuit);
            sweep_match <= (sweep_circuit == management_circuit);
            forward_queue <= forward_next;
            forward_empty <= forward_next && (desc_wdata_next[30:20] == 11'd0);
            forward_filled <= forward_next && (desc_wdata_next[30:20] != 11'd0);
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
            push_count <= 11'd0;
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

            // checked in cycle 4 only, so loaded in every cycle
            enqueue_length <= trailer_length;
            crc_new <= crc_combined;

            // cycle 3: what the later enqueue cycles need, loaded in every round and used only with enqueue_go
            if (slot[3]) begin
                enqueue_action <= action;
                // a reply reads no descriptor, so what the read register holds belongs to another access
                enqueue_first <= (read_empty || enqueue_reply) ? enqueue_pointer : read_head;
                enqueue_tail <= read_tail;
                enqueue_count <= read_count;
                enqueue_count_up <= read_count_up;
                backlog_set_circuit <= enqueue_circuit;
            end
            if (enqueue_label_stage) begin
                enqueue_label <= enqueue_reply ? REPLY_LABEL : {read_vpi, read_vci, 4'd0};
            end

            // cycle 3: enqueue modify stage
            if (enqueue_modify) begin
                backlog_set <= read_cell && plan_cell_append;
                ev_buffer_drops <= !enqueue_reply && enqueue_nobuf && (read_cell || frame_taken);
                ev_oam_drops <= !enqueue_reply && read_frame && enqueue_oam;
                ev_closed_drops <= !enqueue_reply && !read_cell && !read_frame;
                ev_frame_cap_drops <= frame_open && plan_cap_drop;
                if (frame_open && plan_frame_append) begin
                    frame_cells <= frame_cells + 11'd1;
                end else if (enqueue_clear) begin
                    frame_cells <= frame_cells - read_count;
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
                            push_count <= enqueue_count_up;
                            ev_frame_crc_errors <= !crc_ok;
                            ev_frame_length_errors <= crc_ok;
                        end
                        push_first <= enqueue_first;
                        push_last <= enqueue_pointer;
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
            if (dequeue_modify) begin
                dequeue_valid <= dequeue_possible;
                dequeue_fix <= dequeue_possible && (current_count != 11'd1);
                dequeue_pointer <= current_head;
                backlog_clear <= !read_cell || (current_count <= 11'd1);
                backlog_clear_circuit <= dequeue_circuit;
            end

            // outgoing label of a cell dequeue, valid with ce_valid
            if (slot[4]) begin
                ce_vpi <= read_vpi;
                ce_vci <= read_vci;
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
            if (sweep_modify) begin
                sweep_go <= 1'b0;
                sweep_circuit <= sweep_circuit + 10'd1;
                if (sweep_circuit == 10'd1023) begin
                    epoch <= epoch + 9'd1;
                end
                // the chain is loaded in any case, push_valid and push_count decide
                push_first <= read_head;
                push_last <= read_tail;
                if (sweep_expire) begin
                    push_valid <= 1'b1;
                    push_count <= read_count;
                    frame_cells <= frame_cells - read_count;
                    ev_frame_timeouts <= 1'b1;
                end
            end

            // cycle 14: management modify stage, reply in cycle 15; the read data is valid with mq_done
            if (slot[14]) begin
                mq_rdata <= {current_count, read_mode, read_vpi, read_vci};
            end
            if (management_modify) begin
                management_go <= 1'b0;
                mq_done <= 1'b1;
                mq_ok <= management_ok;
                if (management_op == 2'd2) begin
                    push_valid <= management_free;
                    push_first <= current_head;
                    push_last <= current_tail;
                    push_count <= current_count;
                    if (read_frame) begin
                        frame_cells <= frame_cells - current_count;
                    end
                    backlog_clear <= 1'b1;
                    backlog_clear_circuit <= management_circuit;
                end
            end
        end
    end

    // the two forwarding flops of the empty decision agree with forward_queue and the forwarded write data
    always @(posedge clk) begin
        if (rst_n)
            forward_decision: assert ((forward_empty || forward_filled) == forward_queue
                                      && (!forward_queue || forward_empty == (desc_wdata[30:20] == 11'd0)));
    end

endmodule
