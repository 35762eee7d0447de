module qm (
    input clk,
    input rst_queue_n,

    // buffers and enqueue
    output [9:0] buf_ptr,
    output buf_ok,
    output buf_none,
    output reply_ok,
    input buf_take,
    input [5:0] pw_valid,
    input [9:0] pw_ptr,
    input [383:0] pw_data,
    output [5:0] pw_ready,
    input enq_valid,
    output enq_ready,
    input [9:0] enq_circuit,
    input [9:0] enq_ptr,
    input [2:0] enq_pti,
    input enq_clp,
    input [31:0] enq_crc,
    input enq_reply,
    input enq_nobuf,
    output init_busy,
    output init_start,

    // management
    input mq_valid,
    output mq_ready,
    input [1:0] mq_op,
    input [9:0] mq_circuit,
    input [29:0] mq_wdata,
    output mq_done,
    output mq_ok,
    output [40:0] mq_rdata,
    input [10:0] frame_cap,
    input [7:0] frame_timeout,
    output [10:0] free_count,
    output [10:0] frame_cells,

    // serializers
    output ce_valid,
    input ce_ready,
    output [383:0] ce_data,
    output [11:0] ce_vpi,
    output [15:0] ce_vci,
    output [2:0] ce_pti,
    output ce_clp,
    output fs_valid,
    input fs_ready,
    output [383:0] fs_data,
    output fs_sop,
    output fs_eop,
    output [5:0] fs_bytes,
    output [31:0] fs_label,

    // bist
    input bist_hold,
    output qm_idle,

    // events
    output ev_buffer_drops,
    output ev_oam_drops,
    output ev_closed_drops,
    output ev_frames_good,
    output ev_frame_crc_errors,
    output ev_frame_length_errors,
    output ev_frame_cap_drops,
    output ev_frame_timeouts,

    // memory wrappers
    output desc_req,
    output desc_write,
    output [9:0] desc_addr,
    output [63:0] desc_wdata,
    output [63:0] desc_wmask,
    input [63:0] desc_rdata,
    output reas_req,
    output reas_write,
    output [9:0] reas_addr,
    output [63:0] reas_wdata,
    output [63:0] reas_wmask,
    // spare bits of the reassembly and link words
    /* verilator lint_off UNUSEDSIGNAL */
    input [63:0] reas_rdata,
    output link_req,
    output link_write,
    output [9:0] link_addr,
    output [15:0] link_wdata,
    output [15:0] link_wmask,
    input [15:0] link_rdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output pay0_req,
    output pay0_write,
    output [9:0] pay0_addr,
    output [63:0] pay0_wdata,
    output [63:0] pay0_wmask,
    input [63:0] pay0_rdata,
    output pay1_req,
    output pay1_write,
    output [9:0] pay1_addr,
    output [63:0] pay1_wdata,
    output [63:0] pay1_wmask,
    input [63:0] pay1_rdata,
    output pay2_req,
    output pay2_write,
    output [9:0] pay2_addr,
    output [63:0] pay2_wdata,
    output [63:0] pay2_wmask,
    input [63:0] pay2_rdata,
    output pay3_req,
    output pay3_write,
    output [9:0] pay3_addr,
    output [63:0] pay3_wdata,
    output [63:0] pay3_wmask,
    input [63:0] pay3_rdata,
    output pay4_req,
    output pay4_write,
    output [9:0] pay4_addr,
    output [63:0] pay4_wdata,
    output [63:0] pay4_wmask,
    input [63:0] pay4_rdata,
    output pay5_req,
    output pay5_write,
    output [9:0] pay5_addr,
    output [63:0] pay5_wdata,
    output [63:0] pay5_wmask,
    input [63:0] pay5_rdata
);

    // round and initialization; cycles 15 and 22 start nothing here
    /* verilator lint_off UNUSEDSIGNAL */
    wire [23:0] slot;
    /* verilator lint_on UNUSEDSIGNAL */
    wire running;
    wire accept;
    wire [9:0] init_address;
    wire init_last;
    wire init_more;

    qm_round u_round (
        .clk(clk),
        .rst_n(rst_queue_n),
        .bist_hold(bist_hold),
        .slot(slot),
        .running(running),
        .accept(accept),
        .init_busy(init_busy),
        .init_start(init_start),
        .init_more(init_more),
        .init_address(init_address),
        .init_last(init_last),
        .qm_idle(qm_idle)
    );

    // queue operations
    wire pick_valid;
    wire [9:0] pick_circuit;
    wire served_valid;
    wire [9:0] served_circuit;
    wire backlog_set;
    wire backlog_clear;
    wire [9:0] backlog_set_circuit;
    wire [9:0] backlog_clear_circuit;
    wire frame_ready;
    wire [9:0] frame_pointer;
    wire frame_last;
    wire frame_first;
    wire [5:0] frame_bytes;
    wire frame_take;
    wire push_valid;
    wire [9:0] push_first;
    wire [9:0] push_last;
    wire [10:0] push_count;
    wire splice_valid;
    wire [9:0] splice_first;
    wire [9:0] splice_last;
    wire queue_desc_req;
    wire queue_desc_write;
    wire [9:0] queue_desc_addr;
    wire [63:0] queue_desc_wdata;
    wire [63:0] queue_desc_wmask;
    wire queue_reas_req;
    wire queue_reas_write;
    wire [9:0] queue_reas_addr;
    wire [63:0] queue_reas_wdata;
    wire queue_link_req;
    wire queue_link_write;
    wire [9:0] queue_link_addr;
    wire [15:0] queue_link_wdata;
    wire [15:0] queue_link_wmask;
    wire queue_pay5_req;
    wire queue_pay5_write;
    wire [9:0] queue_pay5_addr;
    wire [31:0] queue_pay5_label;
    wire pay_all_req;
    wire [9:0] pay_all_addr;

    qm_queue u_queue (
        .clk(clk),
        .rst_n(rst_queue_n),
        .slot(slot[14:0]),
        .accept_slot(slot[23]),
        .accept(accept),
        .running(running),
        .init_more(init_more),
        .init_address(init_address),
        .enq_valid(enq_valid),
        .enq_ready(enq_ready),
        .enq_circuit(enq_circuit),
        .enq_ptr(enq_ptr),
        .enq_pti(enq_pti),
        .enq_clp(enq_clp),
        .enq_crc(enq_crc),
        .enq_reply(enq_reply),
        .enq_nobuf(enq_nobuf),
        .mq_valid(mq_valid),
        .mq_ready(mq_ready),
        .mq_op(mq_op),
        .mq_circuit(mq_circuit),
        .mq_wdata(mq_wdata),
        .mq_done(mq_done),
        .mq_ok(mq_ok),
        .mq_rdata(mq_rdata),
        .frame_cap(frame_cap),
        .frame_timeout(frame_timeout),
        .frame_cells(frame_cells),
        .pick_valid(pick_valid),
        .pick_circuit(pick_circuit),
        .served_valid(served_valid),
        .served_circuit(served_circuit),
        .backlog_set(backlog_set),
        .backlog_clear(backlog_clear),
        .backlog_set_circuit(backlog_set_circuit),
        .backlog_clear_circuit(backlog_clear_circuit),
        .frame_ready(frame_ready),
        .frame_pointer(frame_pointer),
        .frame_last(frame_last),
        .frame_first(frame_first),
        .frame_bytes(frame_bytes),
        .frame_take(frame_take),
        .ce_ready(ce_ready),
        .ce_valid(ce_valid),
        .ce_vpi(ce_vpi),
        .ce_vci(ce_vci),
        .fs_ready(fs_ready),
        .fs_valid(fs_valid),
        .fs_sop(fs_sop),
        .fs_eop(fs_eop),
        .fs_bytes(fs_bytes),
        .push_valid(push_valid),
        .push_first(push_first),
        .push_last(push_last),
        .push_count(push_count),
        .splice_valid(splice_valid),
        .splice_first(splice_first),
        .splice_last(splice_last),
        .desc_req(queue_desc_req),
        .desc_write(queue_desc_write),
        .desc_addr(queue_desc_addr),
        .desc_wdata(queue_desc_wdata),
        .desc_wmask(queue_desc_wmask),
        .desc_rdata(desc_rdata),
        .reas_req(queue_reas_req),
        .reas_write(queue_reas_write),
        .reas_addr(queue_reas_addr),
        .reas_wdata(queue_reas_wdata),
        .reas_rdata(reas_rdata[40:0]),
        .link_req(queue_link_req),
        .link_write(queue_link_write),
        .link_addr(queue_link_addr),
        .link_wdata(queue_link_wdata),
        .link_wmask(queue_link_wmask),
        .link_next_read(link_rdata[9:0]),
        .pay5_req(queue_pay5_req),
        .pay5_write(queue_pay5_write),
        .pay5_addr(queue_pay5_addr),
        .pay5_label(queue_pay5_label),
        .pay_all_req(pay_all_req),
        .pay_all_addr(pay_all_addr),
        .trailer_length(pay5_rdata[47:32]),
        .ev_buffer_drops(ev_buffer_drops),
        .ev_oam_drops(ev_oam_drops),
        .ev_closed_drops(ev_closed_drops),
        .ev_frames_good(ev_frames_good),
        .ev_frame_crc_errors(ev_frame_crc_errors),
        .ev_frame_length_errors(ev_frame_length_errors),
        .ev_frame_cap_drops(ev_frame_cap_drops),
        .ev_frame_timeouts(ev_frame_timeouts)
    );

    // free-list stack and buffer prefetch
    wire free_link_req;
    wire [9:0] free_link_addr;
    wire [9:0] free_link_next;
    wire free_link_push;

    qm_free_list u_free_list (
        .clk(clk),
        .rst_n(rst_queue_n),
        .pop_slot(slot[8]),
        .pop_data_slot(slot[12]),
        .running(running),
        .init_last(init_last),
        .push_valid(push_valid),
        .push_first(push_first),
        .push_last(push_last),
        .push_count(push_count),
        .buf_take(buf_take),
        .link_next_read(link_rdata[9:0]),
        .link_req(free_link_req),
        .link_addr(free_link_addr),
        .link_next(free_link_next),
        .link_push(free_link_push),
        .buf_ptr(buf_ptr),
        .buf_valid(reply_ok),
        .buf_ok(buf_ok),
        .buf_none(buf_none),
        .free_count(free_count)
    );

    // frame queue and look-ahead
    wire frame_link_req;
    wire frame_link_write;
    wire [9:0] frame_link_addr;
    wire [9:0] frame_link_next;
    wire look_req;
    wire [9:0] look_addr;

    qm_frame_queue u_frame_queue (
        .clk(clk),
        .rst_n(rst_queue_n),
        .look_early_slot(slot[7]),
        .look_data_slot(slot[11]),
        .push_slot(slot[13]),
        .running(running),
        .splice_valid(splice_valid),
        .splice_first(splice_first),
        .splice_last(splice_last),
        .link_rdata(link_rdata[10:0]),
        .trailer_length(pay5_rdata[47:32]),
        .link_req(frame_link_req),
        .link_write(frame_link_write),
        .link_addr(frame_link_addr),
        .link_next(frame_link_next),
        .pay5_req(look_req),
        .pay5_addr(look_addr),
        .ready(frame_ready),
        .head_pointer(frame_pointer),
        .head_last(frame_last),
        .head_first(frame_first),
        .head_bytes(frame_bytes),
        .take(frame_take)
    );

    // backlog bitmap and round robin
    qm_backlog u_backlog (
        .clk(clk),
        .rst_n(rst_queue_n),
        .slot(slot[22:16]),
        .set_valid(backlog_set),
        .set_circuit(backlog_set_circuit),
        .clear_valid(backlog_clear),
        .clear_circuit(backlog_clear_circuit),
        .served_valid(served_valid),
        .served_circuit(served_circuit),
        .pick_valid(pick_valid),
        .pick_circuit(pick_circuit)
    );

    // payload banks
    wire [5:0] bank_req;
    wire [5:0] bank_write;
    wire [59:0] bank_addr;
    wire [383:0] bank_wdata;
    wire [383:0] bank_wmask;

    qm_payload u_payload (
        .clk(clk),
        .rst_n(rst_queue_n),
        .low_bank_early(slot[4]),
        .bank_five_early(slot[23] | slot[4] | slot[6] | slot[7]),
        .pay5_req(queue_pay5_req),
        .pay5_write(queue_pay5_write),
        .pay5_addr(queue_pay5_addr),
        .pay5_label(queue_pay5_label),
        .look_req(look_req),
        .look_addr(look_addr),
        .all_req(pay_all_req),
        .all_addr(pay_all_addr),
        .pw_valid(pw_valid),
        .pw_ptr(pw_ptr),
        .pw_data(pw_data),
        .pw_ready(pw_ready),
        .bank_req(bank_req),
        .bank_write(bank_write),
        .bank_addr(bank_addr),
        .bank_wdata(bank_wdata),
        .bank_wmask(bank_wmask)
    );

    assign pay0_req = bank_req[0];
    assign pay0_write = bank_write[0];
    assign pay0_addr = bank_addr[9:0];
    assign pay0_wdata = bank_wdata[63:0];
    assign pay0_wmask = bank_wmask[63:0];
    assign pay1_req = bank_req[1];
    assign pay1_write = bank_write[1];
    assign pay1_addr = bank_addr[19:10];
    assign pay1_wdata = bank_wdata[127:64];
    assign pay1_wmask = bank_wmask[127:64];
    assign pay2_req = bank_req[2];
    assign pay2_write = bank_write[2];
    assign pay2_addr = bank_addr[29:20];
    assign pay2_wdata = bank_wdata[191:128];
    assign pay2_wmask = bank_wmask[191:128];
    assign pay3_req = bank_req[3];
    assign pay3_write = bank_write[3];
    assign pay3_addr = bank_addr[39:30];
    assign pay3_wdata = bank_wdata[255:192];
    assign pay3_wmask = bank_wmask[255:192];
    assign pay4_req = bank_req[4];
    assign pay4_write = bank_write[4];
    assign pay4_addr = bank_addr[49:40];
    assign pay4_wdata = bank_wdata[319:256];
    assign pay4_wmask = bank_wmask[319:256];
    assign pay5_req = bank_req[5];
    assign pay5_write = bank_write[5];
    assign pay5_addr = bank_addr[59:50];
    assign pay5_wdata = bank_wdata[383:320];
    assign pay5_wmask = bank_wmask[383:320];

    // dequeued cell: bank k holds bytes 8k to 8k+7, byte 0 goes first
    assign ce_data = {pay0_rdata, pay1_rdata, pay2_rdata, pay3_rdata, pay4_rdata, pay5_rdata};
    assign fs_data = ce_data;
    assign ce_pti = link_rdata[12:10];
    assign ce_clp = link_rdata[13];
    assign fs_label = pay5_rdata[31:0];

    // descriptor and reassembly ports come straight from request registers, the sweep's writes included
    assign desc_req = queue_desc_req;
    assign desc_write = queue_desc_write;
    assign desc_addr = queue_desc_addr;
    assign desc_wdata = queue_desc_wdata;
    assign desc_wmask = queue_desc_wmask;
    assign reas_req = queue_reas_req;
    assign reas_write = queue_reas_write;
    assign reas_addr = queue_reas_addr;
    assign reas_wdata = queue_reas_wdata;
    assign reas_wmask = {64{1'b1}};

    // link port: every source owns its own slots, the sweep's writes come with the queue's requests
    assign link_req = queue_link_req | free_link_req | frame_link_req;
    assign link_write = (queue_link_req & queue_link_write) | free_link_push | (frame_link_req & frame_link_write);
    assign link_addr = queue_link_req ? queue_link_addr
                     : free_link_req ? free_link_addr
                     : frame_link_addr;
    assign link_wdata = queue_link_req ? queue_link_wdata
                      : {6'd0, free_link_req ? free_link_next : frame_link_next};
    assign link_wmask = queue_link_req ? queue_link_wmask
                      : 16'h03FF;

endmodule
