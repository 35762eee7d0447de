module qm_core #(
    parameter CAM_ENTRIES = 8
) (
    input clk,
    input rst_n,
    input rx_clk,
    input test_mode,
    input scan_en,
    input [7:0] rx_data,
    input rx_valid,
    input rx_parity,
    output [7:0] fb_data,
    output fb_sop,
    output fb_eop,
    output fb_err,
    output fb_valid,
    input fb_xoff,
    output [7:0] cb_data,
    output cb_soc,
    output cb_valid,
    output cb_parity,
    input cb_xoff,
    output lcd_alarm,
    input mbist_toggle,
    output mbist_done,
    output [12:0] mbist_fail
);

    // resets
    wire rst_clk_n;
    wire rst_queue_n;
    wire rst_rx_n;
    wire queue_clear;

    reset_sync u_rst_clk (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .clear(1'b0),
        .rst_out_n(rst_clk_n)
    );

    // the queue reset is rst_clk_n, which BIST also clears synchronously: taken from rst_clk_n and not
    // from a synchronizer of its own, it is released at the same clk edge as the memory wrappers'
    // pin registers, so the initialization sweep's first write reaches address 0
    reset_follow u_rst_queue (
        .clk(clk),
        .rst_n(rst_clk_n),
        .clear(queue_clear),
        .test_mode(test_mode),
        .rst_out_n(rst_queue_n)
    );

    reset_sync u_rst_rx (
        .clk(rx_clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .clear(1'b0),
        .rst_out_n(rst_rx_n)
    );

    // line receive
    wire line_rst_n;
    wire fifo_write;
    wire [2:0] fifo_index;
    wire [63:0] fifo_write_data;
    wire fifo_commit;
    wire fifo_space;
    wire line_presync;
    wire line_sync;
    wire snapshot_request;
    wire [2:0] snapshot_index;
    wire snapshot_acknowledge;
    wire [31:0] snapshot_data;

    rx_line u_rx_line (
        .rx_clk(rx_clk),
        .rst_n(rst_rx_n),
        .line_rst_n(line_rst_n),
        .rx_data(rx_data),
        .rx_valid(rx_valid),
        .rx_parity(rx_parity),
        .fifo_write(fifo_write),
        .fifo_index(fifo_index),
        .fifo_data(fifo_write_data),
        .fifo_commit(fifo_commit),
        .fifo_space(fifo_space),
        .line_presync(line_presync),
        .line_sync(line_sync),
        .snapshot_request(snapshot_request),
        .snapshot_index(snapshot_index),
        .snapshot_acknowledge(snapshot_acknowledge),
        .snapshot_data(snapshot_data)
    );

    wire clock_lost;
    wire [1:0] line_state;

    rx_monitor u_rx_monitor (
        .clk(clk),
        .rst_n(rst_clk_n),
        .rx_clk(rx_clk),
        .rx_rst_n(rst_rx_n),
        .test_mode(test_mode),
        .line_presync(line_presync),
        .line_sync(line_sync),
        .clock_lost(clock_lost),
        .lcd_alarm(lcd_alarm),
        .line_state(line_state),
        .line_rst_n(line_rst_n)
    );

    // receive fifo
    wire fifo_read;
    wire [63:0] fifo_read_data;
    wire [5:0] fifo_count;

    rx_fifo u_rx_fifo (
        .scan_en(scan_en),
        .rx_clk(rx_clk),
        .rx_rst_n(rst_rx_n),
        .write(fifo_write),
        .write_index(fifo_index),
        .write_data(fifo_write_data),
        .commit(fifo_commit),
        .space(fifo_space),
        .clk(clk),
        .rst_n(rst_clk_n),
        .read(fifo_read),
        .read_data(fifo_read_data),
        .read_count(fifo_count)
    );

    // ingress
    wire [10:0] free_count;
    wire lk_req;
    wire [11:0] lk_vpi;
    wire [15:0] lk_vci;
    wire lk_rsp;
    wire lk_hit;
    wire [9:0] lk_circuit;
    wire [9:0] buf_ptr;
    wire buf_ok;
    wire reply_ok;
    wire buf_take;
    wire [5:0] pw_valid;
    wire [9:0] pw_ptr;
    wire [383:0] pw_data;
    wire [5:0] pw_ready;
    wire enq_valid;
    wire enq_ready;
    wire [9:0] enq_circuit;
    wire [9:0] enq_ptr;
    wire [2:0] enq_pti;
    wire enq_clp;
    wire [31:0] enq_crc;
    wire enq_reply;
    wire enq_nobuf;
    wire buf_none;
    wire init_busy;
    wire bist_hold;
    wire ingress_idle;
    wire command_valid;
    wire [319:0] command_words;
    wire result_valid;
    wire [319:0] result_words;
    wire ev_lookup_misses;
    wire ev_mgmt_cells;
    wire ev_mgmt_drops;
    wire ev_sweep_drops;
    wire ev_buffer_drops;

    ingress u_ingress (
        .scan_en(scan_en),
        .clk(clk),
        .rst_n(rst_queue_n),
        .fifo_count(fifo_count),
        .fifo_data(fifo_read_data),
        .fifo_read(fifo_read),
        .lk_req(lk_req),
        .lk_vpi(lk_vpi),
        .lk_vci(lk_vci),
        .lk_rsp(lk_rsp),
        .lk_hit(lk_hit),
        .lk_circuit(lk_circuit),
        .buf_ptr(buf_ptr),
        .buf_ok(buf_ok),
        .reply_ok(reply_ok),
        .free_count(free_count),
        .buf_take(buf_take),
        .pw_valid(pw_valid),
        .pw_ptr(pw_ptr),
        .pw_data(pw_data),
        .pw_ready(pw_ready),
        .enq_valid(enq_valid),
        .enq_ready(enq_ready),
        .enq_circuit(enq_circuit),
        .enq_ptr(enq_ptr),
        .enq_pti(enq_pti),
        .enq_clp(enq_clp),
        .enq_crc(enq_crc),
        .enq_reply(enq_reply),
        .enq_nobuf(enq_nobuf),
        .init_busy(init_busy),
        .bist_hold(bist_hold),
        .ingress_idle(ingress_idle),
        .command_valid(command_valid),
        .command_words(command_words),
        .result_valid(result_valid),
        .result_words(result_words),
        .ev_lookup_misses(ev_lookup_misses),
        .ev_mgmt_cells(ev_mgmt_cells),
        .ev_mgmt_drops(ev_mgmt_drops),
        .ev_sweep_drops(ev_sweep_drops),
        .ev_buffer_drops(ev_buffer_drops)
    );

    // lookup
    wire lm_req;
    wire lm_write;
    wire [11:0] lm_addr;
    wire [38:0] lm_wdata;
    wire lm_done;
    wire [38:0] lm_rdata;
    wire lm_error;
    wire init_start;
    wire [3:0] look_req;
    wire [3:0] look_write;
    wire [35:0] look_addr;
    wire [255:0] look_wdata;
    wire [255:0] look_wmask;
    wire [255:0] look_rdata;

    lookup #(
        .CAM_ENTRIES(CAM_ENTRIES)
    ) u_lookup (
        .scan_en(scan_en),
        .clk(clk),
        .rst_n(rst_clk_n),
        .queue_rst_n(rst_queue_n),
        .lk_req(lk_req),
        .lk_vpi(lk_vpi),
        .lk_vci(lk_vci),
        .lk_rsp(lk_rsp),
        .lk_hit(lk_hit),
        .lk_circuit(lk_circuit),
        .lm_req(lm_req),
        .lm_write(lm_write),
        .lm_addr(lm_addr),
        .lm_wdata(lm_wdata),
        .lm_done(lm_done),
        .lm_rdata(lm_rdata),
        .lm_error(lm_error),
        .init_start(init_start),
        .look_req(look_req),
        .look_write(look_write),
        .look_addr(look_addr),
        .look_wdata(look_wdata),
        .look_wmask(look_wmask),
        .look_rdata(look_rdata)
    );

    // management
    wire mq_valid;
    wire mq_ready;
    wire [1:0] mq_op;
    wire [9:0] mq_circuit;
    wire [29:0] mq_wdata;
    wire mq_done;
    wire mq_ok;
    wire [40:0] mq_rdata;
    wire [10:0] frame_cap;
    wire [7:0] frame_timeout;
    wire [10:0] frame_cells;
    wire ev_closed_drops;
    wire ev_queue_buffer_drops;
    wire ev_oam_drops;
    wire ev_frames_good;
    wire ev_frame_crc_errors;
    wire ev_frame_length_errors;
    wire ev_frame_cap_drops;
    wire ev_frame_timeouts;
    wire ev_cells_sent;
    wire ev_frames_sent;

    mgmt #(
        .CAM_ENTRIES(CAM_ENTRIES)
    ) u_mgmt (
        .scan_en(scan_en),
        .clk(clk),
        .rst_n(rst_clk_n),
        .queue_rst_n(rst_queue_n),
        .command_valid(command_valid),
        .command_words(command_words),
        .result_valid(result_valid),
        .result_words(result_words),
        .lm_req(lm_req),
        .lm_write(lm_write),
        .lm_addr(lm_addr),
        .lm_wdata(lm_wdata),
        .lm_done(lm_done),
        .lm_rdata(lm_rdata),
        .lm_error(lm_error),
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
        .free_count(free_count),
        .frame_cells(frame_cells),
        .init_busy(init_busy),
        .line_state(line_state),
        .clock_lost(clock_lost),
        .snapshot_request(snapshot_request),
        .snapshot_index(snapshot_index),
        .snapshot_acknowledge(snapshot_acknowledge),
        .snapshot_data(snapshot_data),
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
        .ev_sweep_drops(ev_sweep_drops)
    );

    // queue manager
    wire qm_idle;
    wire ce_valid;
    wire ce_ready;
    wire [383:0] ce_data;
    wire [11:0] ce_vpi;
    wire [15:0] ce_vci;
    wire [2:0] ce_pti;
    wire ce_clp;
    wire ce_sent;
    wire fs_valid;
    wire fs_ready;
    wire [383:0] fs_data;
    wire fs_sop;
    wire fs_eop;
    wire [5:0] fs_bytes;
    wire [31:0] fs_label;

    wire desc_req;
    wire desc_write;
    wire [9:0] desc_addr;
    wire [63:0] desc_wdata;
    wire [63:0] desc_wmask;
    wire [63:0] desc_rdata;
    wire reas_req;
    wire reas_write;
    wire [9:0] reas_addr;
    wire [63:0] reas_wdata;
    wire [63:0] reas_wmask;
    wire [63:0] reas_rdata;
    wire link_req;
    wire link_write;
    wire [9:0] link_addr;
    wire [15:0] link_wdata;
    wire [15:0] link_wmask;
    wire [15:0] link_rdata;
    wire [5:0] pay_req;
    wire [5:0] pay_write;
    wire [59:0] pay_addr;
    wire [383:0] pay_wdata;
    wire [383:0] pay_wmask;
    wire [383:0] pay_rdata;

    // the queue manager holds only once ingress is idle, so that a management cell in progress can finish
    wire qm_hold = bist_hold & ingress_idle;


    qm u_qm (
        .clk(clk),
        .rst_queue_n(rst_queue_n),
        .buf_ptr(buf_ptr),
        .buf_ok(buf_ok),
        .buf_none(buf_none),
        .reply_ok(reply_ok),
        .buf_take(buf_take),
        .pw_valid(pw_valid),
        .pw_ptr(pw_ptr),
        .pw_data(pw_data),
        .pw_ready(pw_ready),
        .enq_valid(enq_valid),
        .enq_ready(enq_ready),
        .enq_circuit(enq_circuit),
        .enq_ptr(enq_ptr),
        .enq_pti(enq_pti),
        .enq_clp(enq_clp),
        .enq_crc(enq_crc),
        .enq_reply(enq_reply),
        .enq_nobuf(enq_nobuf),
        .init_busy(init_busy),
        .init_start(init_start),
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
        .free_count(free_count),
        .frame_cells(frame_cells),
        .ce_valid(ce_valid),
        .ce_ready(ce_ready),
        .ce_data(ce_data),
        .ce_vpi(ce_vpi),
        .ce_vci(ce_vci),
        .ce_pti(ce_pti),
        .ce_clp(ce_clp),
        .fs_valid(fs_valid),
        .fs_ready(fs_ready),
        .fs_data(fs_data),
        .fs_sop(fs_sop),
        .fs_eop(fs_eop),
        .fs_bytes(fs_bytes),
        .fs_label(fs_label),
        .bist_hold(qm_hold),
        .qm_idle(qm_idle),
        .ev_buffer_drops(ev_queue_buffer_drops),
        .ev_oam_drops(ev_oam_drops),
        .ev_closed_drops(ev_closed_drops),
        .ev_frames_good(ev_frames_good),
        .ev_frame_crc_errors(ev_frame_crc_errors),
        .ev_frame_length_errors(ev_frame_length_errors),
        .ev_frame_cap_drops(ev_frame_cap_drops),
        .ev_frame_timeouts(ev_frame_timeouts),
        .desc_req(desc_req),
        .desc_write(desc_write),
        .desc_addr(desc_addr),
        .desc_wdata(desc_wdata),
        .desc_wmask(desc_wmask),
        .desc_rdata(desc_rdata),
        .reas_req(reas_req),
        .reas_write(reas_write),
        .reas_addr(reas_addr),
        .reas_wdata(reas_wdata),
        .reas_wmask(reas_wmask),
        .reas_rdata(reas_rdata),
        .link_req(link_req),
        .link_write(link_write),
        .link_addr(link_addr),
        .link_wdata(link_wdata),
        .link_wmask(link_wmask),
        .link_rdata(link_rdata),
        .pay0_req(pay_req[0]),
        .pay0_write(pay_write[0]),
        .pay0_addr(pay_addr[9:0]),
        .pay0_wdata(pay_wdata[63:0]),
        .pay0_wmask(pay_wmask[63:0]),
        .pay0_rdata(pay_rdata[63:0]),
        .pay1_req(pay_req[1]),
        .pay1_write(pay_write[1]),
        .pay1_addr(pay_addr[19:10]),
        .pay1_wdata(pay_wdata[127:64]),
        .pay1_wmask(pay_wmask[127:64]),
        .pay1_rdata(pay_rdata[127:64]),
        .pay2_req(pay_req[2]),
        .pay2_write(pay_write[2]),
        .pay2_addr(pay_addr[29:20]),
        .pay2_wdata(pay_wdata[191:128]),
        .pay2_wmask(pay_wmask[191:128]),
        .pay2_rdata(pay_rdata[191:128]),
        .pay3_req(pay_req[3]),
        .pay3_write(pay_write[3]),
        .pay3_addr(pay_addr[39:30]),
        .pay3_wdata(pay_wdata[255:192]),
        .pay3_wmask(pay_wmask[255:192]),
        .pay3_rdata(pay_rdata[255:192]),
        .pay4_req(pay_req[4]),
        .pay4_write(pay_write[4]),
        .pay4_addr(pay_addr[49:40]),
        .pay4_wdata(pay_wdata[319:256]),
        .pay4_wmask(pay_wmask[319:256]),
        .pay4_rdata(pay_rdata[319:256]),
        .pay5_req(pay_req[5]),
        .pay5_write(pay_write[5]),
        .pay5_addr(pay_addr[59:50]),
        .pay5_wdata(pay_wdata[383:320]),
        .pay5_wmask(pay_wmask[383:320]),
        .pay5_rdata(pay_rdata[383:320])
    );

    // bus serializers
    // they keep the chip reset, not the queue reset, so an owed abort byte survives bist
    wire bus_abort;
    wire cell_tx_idle;
    wire frame_tx_idle;

    cell_tx u_cell_tx (
        .clk(clk),
        .rst_n(rst_clk_n),
        .scan_en(scan_en),
        .ce_valid(ce_valid),
        .ce_ready(ce_ready),
        .ce_data(ce_data),
        .ce_vpi(ce_vpi),
        .ce_vci(ce_vci),
        .ce_pti(ce_pti),
        .ce_clp(ce_clp),
        .ce_sent(ce_sent),
        .bus_abort(bus_abort),
        .cb_xoff(cb_xoff),
        .cb_data(cb_data),
        .cb_soc(cb_soc),
        .cb_valid(cb_valid),
        .cb_parity(cb_parity),
        .idle(cell_tx_idle),
        .ev_cells_sent(ev_cells_sent)
    );

    frame_tx u_frame_tx (
        .clk(clk),
        .rst_n(rst_clk_n),
        .scan_en(scan_en),
        .fs_valid(fs_valid),
        .fs_ready(fs_ready),
        .fs_data(fs_data),
        .fs_sop(fs_sop),
        .fs_eop(fs_eop),
        .fs_bytes(fs_bytes),
        .fs_label(fs_label),
        .bus_abort(bus_abort),
        .fb_xoff(fb_xoff),
        .fb_data(fb_data),
        .fb_sop(fb_sop),
        .fb_eop(fb_eop),
        .fb_err(fb_err),
        .fb_valid(fb_valid),
        .idle(frame_tx_idle),
        .ev_frames_sent(ev_frames_sent)
    );

    // memory bist
    wire bist_en;
    wire bist_clear;
    wire long_req;
    wire long_write;
    wire [9:0] long_addr;
    wire long_data;
    wire long_expect_valid;
    wire long_expect;
    wire short_req;
    wire short_write;
    wire [8:0] short_addr;
    wire short_data;
    wire short_expect_valid;
    wire short_expect;
    wire [12:0] bist_fail;

    bist_control u_bist (
        .clk(clk),
        .rst_n(rst_clk_n),
        .mbist_toggle(mbist_toggle),
        .bist_hold(bist_hold),
        .ingress_idle(ingress_idle),
        .qm_idle(qm_idle),
        .bus_abort(bus_abort),
        .cell_tx_idle(cell_tx_idle),
        .frame_tx_idle(frame_tx_idle),
        .queue_clear(queue_clear),
        .init_busy(init_busy),
        .bist_en(bist_en),
        .bist_clear(bist_clear),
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
        .short_expect(short_expect),
        .bist_fail(bist_fail),
        .mbist_done(mbist_done),
        .mbist_fail(mbist_fail)
    );

    // payload banks, bank k holds bytes 8k to 8k+7 of every cell
    sram_1024x64 u_mem_pay0 (
        .clk(clk),
        .rst_n(rst_clk_n),
        .req(pay_req[0]),
        .write(pay_write[0]),
        .addr(pay_addr[9:0]),
        .wdata(pay_wdata[63:0]),
        .wmask(pay_wmask[63:0]),
        .rdata(pay_rdata[63:0]),
        .bist_en(bist_en),
        .bist_req(long_req),
        .bist_write(long_write),
        .bist_addr(long_addr),
        .bist_data(long_data),
        .bist_expect_valid(long_expect_valid),
        .bist_expect(long_expect),
        .bist_fail(bist_fail[0]),
        .bist_clear(bist_clear)
    );

    sram_1024x64 u_mem_pay1 (
        .clk(clk),
        .rst_n(rst_clk_n),
        .req(pay_req[1]),
        .write(pay_write[1]),
        .addr(pay_addr[19:10]),
        .wdata(pay_wdata[127:64]),
        .wmask(pay_wmask[127:64]),
        .rdata(pay_rdata[127:64]),
        .bist_en(bist_en),
        .bist_req(long_req),
        .bist_write(long_write),
        .bist_addr(long_addr),
        .bist_data(long_data),
        .bist_expect_valid(long_expect_valid),
        .bist_expect(long_expect),
        .bist_fail(bist_fail[1]),
        .bist_clear(bist_clear)
    );

    sram_1024x64 u_mem_pay2 (
        .clk(clk),
        .rst_n(rst_clk_n),
        .req(pay_req[2]),
        .write(pay_write[2]),
        .addr(pay_addr[29:20]),
        .wdata(pay_wdata[191:128]),
        .wmask(pay_wmask[191:128]),
        .rdata(pay_rdata[191:128]),
        .bist_en(bist_en),
        .bist_req(long_req),
        .bist_write(long_write),
        .bist_addr(long_addr),
        .bist_data(long_data),
        .bist_expect_valid(long_expect_valid),
        .bist_expect(long_expect),
        .bist_fail(bist_fail[2]),
        .bist_clear(bist_clear)
    );

    sram_1024x64 u_mem_pay3 (
        .clk(clk),
        .rst_n(rst_clk_n),
        .req(pay_req[3]),
        .write(pay_write[3]),
        .addr(pay_addr[39:30]),
        .wdata(pay_wdata[255:192]),
        .wmask(pay_wmask[255:192]),
        .rdata(pay_rdata[255:192]),
        .bist_en(bist_en),
        .bist_req(long_req),
        .bist_write(long_write),
        .bist_addr(long_addr),
        .bist_data(long_data),
        .bist_expect_valid(long_expect_valid),
        .bist_expect(long_expect),
        .bist_fail(bist_fail[3]),
        .bist_clear(bist_clear)
    );

    sram_1024x64 u_mem_pay4 (
        .clk(clk),
        .rst_n(rst_clk_n),
        .req(pay_req[4]),
        .write(pay_write[4]),
        .addr(pay_addr[49:40]),
        .wdata(pay_wdata[319:256]),
        .wmask(pay_wmask[319:256]),
        .rdata(pay_rdata[319:256]),
        .bist_en(bist_en),
        .bist_req(long_req),
        .bist_write(long_write),
        .bist_addr(long_addr),
        .bist_data(long_data),
        .bist_expect_valid(long_expect_valid),
        .bist_expect(long_expect),
        .bist_fail(bist_fail[4]),
        .bist_clear(bist_clear)
    );

    sram_1024x64 u_mem_pay5 (
        .clk(clk),
        .rst_n(rst_clk_n),
        .req(pay_req[5]),
        .write(pay_write[5]),
        .addr(pay_addr[59:50]),
        .wdata(pay_wdata[383:320]),
        .wmask(pay_wmask[383:320]),
        .rdata(pay_rdata[383:320]),
        .bist_en(bist_en),
        .bist_req(long_req),
        .bist_write(long_write),
        .bist_addr(long_addr),
        .bist_data(long_data),
        .bist_expect_valid(long_expect_valid),
        .bist_expect(long_expect),
        .bist_fail(bist_fail[5]),
        .bist_clear(bist_clear)
    );

    // descriptor, reassembly and link memories
    sram_1024x64 u_mem_desc (
        .clk(clk),
        .rst_n(rst_clk_n),
        .req(desc_req),
        .write(desc_write),
        .addr(desc_addr),
        .wdata(desc_wdata),
        .wmask(desc_wmask),
        .rdata(desc_rdata),
        .bist_en(bist_en),
        .bist_req(long_req),
        .bist_write(long_write),
        .bist_addr(long_addr),
        .bist_data(long_data),
        .bist_expect_valid(long_expect_valid),
        .bist_expect(long_expect),
        .bist_fail(bist_fail[6]),
        .bist_clear(bist_clear)
    );

    sram_1024x64 u_mem_reas (
        .clk(clk),
        .rst_n(rst_clk_n),
        .req(reas_req),
        .write(reas_write),
        .addr(reas_addr),
        .wdata(reas_wdata),
        .wmask(reas_wmask),
        .rdata(reas_rdata),
        .bist_en(bist_en),
        .bist_req(long_req),
        .bist_write(long_write),
        .bist_addr(long_addr),
        .bist_data(long_data),
        .bist_expect_valid(long_expect_valid),
        .bist_expect(long_expect),
        .bist_fail(bist_fail[7]),
        .bist_clear(bist_clear)
    );

    sram_1024x16 u_mem_link (
        .clk(clk),
        .rst_n(rst_clk_n),
        .req(link_req),
        .write(link_write),
        .addr(link_addr),
        .wdata(link_wdata),
        .wmask(link_wmask),
        .rdata(link_rdata),
        .bist_en(bist_en),
        .bist_req(long_req),
        .bist_write(long_write),
        .bist_addr(long_addr),
        .bist_data(long_data),
        .bist_expect_valid(long_expect_valid),
        .bist_expect(long_expect),
        .bist_fail(bist_fail[8]),
        .bist_clear(bist_clear)
    );

    // lookup ways
    sram_512x64 u_mem_look0 (
        .clk(clk),
        .rst_n(rst_clk_n),
        .req(look_req[0]),
        .write(look_write[0]),
        .addr(look_addr[8:0]),
        .wdata(look_wdata[63:0]),
        .wmask(look_wmask[63:0]),
        .rdata(look_rdata[63:0]),
        .bist_en(bist_en),
        .bist_req(short_req),
        .bist_write(short_write),
        .bist_addr(short_addr),
        .bist_data(short_data),
        .bist_expect_valid(short_expect_valid),
        .bist_expect(short_expect),
        .bist_fail(bist_fail[9]),
        .bist_clear(bist_clear)
    );

    sram_512x64 u_mem_look1 (
        .clk(clk),
        .rst_n(rst_clk_n),
        .req(look_req[1]),
        .write(look_write[1]),
        .addr(look_addr[17:9]),
        .wdata(look_wdata[127:64]),
        .wmask(look_wmask[127:64]),
        .rdata(look_rdata[127:64]),
        .bist_en(bist_en),
        .bist_req(short_req),
        .bist_write(short_write),
        .bist_addr(short_addr),
        .bist_data(short_data),
        .bist_expect_valid(short_expect_valid),
        .bist_expect(short_expect),
        .bist_fail(bist_fail[10]),
        .bist_clear(bist_clear)
    );

    sram_512x64 u_mem_look2 (
        .clk(clk),
        .rst_n(rst_clk_n),
        .req(look_req[2]),
        .write(look_write[2]),
        .addr(look_addr[26:18]),
        .wdata(look_wdata[191:128]),
        .wmask(look_wmask[191:128]),
        .rdata(look_rdata[191:128]),
        .bist_en(bist_en),
        .bist_req(short_req),
        .bist_write(short_write),
        .bist_addr(short_addr),
        .bist_data(short_data),
        .bist_expect_valid(short_expect_valid),
        .bist_expect(short_expect),
        .bist_fail(bist_fail[11]),
        .bist_clear(bist_clear)
    );

    sram_512x64 u_mem_look3 (
        .clk(clk),
        .rst_n(rst_clk_n),
        .req(look_req[3]),
        .write(look_write[3]),
        .addr(look_addr[35:27]),
        .wdata(look_wdata[255:192]),
        .wmask(look_wmask[255:192]),
        .rdata(look_rdata[255:192]),
        .bist_en(bist_en),
        .bist_req(short_req),
        .bist_write(short_write),
        .bist_addr(short_addr),
        .bist_data(short_data),
        .bist_expect_valid(short_expect_valid),
        .bist_expect(short_expect),
        .bist_fail(bist_fail[12]),
        .bist_clear(bist_clear)
    );

endmodule
