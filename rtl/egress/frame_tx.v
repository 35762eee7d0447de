module frame_tx (
    input clk,
    input rst_n,
    input scan_en,
    input fs_valid,
    output fs_ready,
    input [383:0] fs_data,
    input fs_sop,
    input fs_eop,
    input [5:0] fs_bytes,
    input [31:0] fs_label,
    input bus_abort,
    input fb_xoff,
    output [7:0] fb_data,
    output fb_sop,
    output fb_eop,
    output fb_err,
    output fb_valid,
    output idle,
    output ev_frames_sent
);

    // xoff synchronizer
    wire xoff;

    sync2 #(
        .WIDTH(1)
    ) u_xoff_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(fb_xoff),
        .q(xoff)
    );

    // no transfer is accepted while in reset
    reg running;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
        end else begin
            running <= 1'b1;
        end
    end

    // staging and active buffers
    reg staged_full;
    reg active_full;
    reg [383:0] staged_payload;
    reg [31:0] staged_label;
    reg [5:0] staged_bytes;
    reg staged_sop;
    reg staged_eop;
    reg [383:0] user_shift;
    reg [31:0] active_label;
    reg [5:0] active_bytes;
    reg active_eop;

    // position 0-47 user bytes, 48-51 label bytes
    reg [5:0] position;
    reg sop_pending;
    reg frame_open;
    reg abort_owed;
    reg finish_then_owe;
    reg load_select;

    wire emit_owed = abort_owed & !xoff;
    wire sending = active_full & !xoff & !abort_owed;
    wire in_label = position[5] & position[4];
    wire last_user = (position + 1'b1 == active_bytes);
    wire last_label = (position == 6'd51);
    wire last_byte = in_label ? last_label : (last_user & !active_eop);
    wire cell_end = sending & last_byte;
    wire frame_end = sending & last_label;
    wire cut_active = bus_abort & active_full & xoff;
    wire ready = running & !staged_full;
    wire accept = fs_valid & ready;
    wire move = staged_full & !bus_abort & (!active_full | cell_end | frame_end | cut_active);
    wire [5:0] staged_first = (staged_bytes == 6'd0) ? 6'd48 : 6'd0;
    wire staged_empty = (staged_bytes == 6'd0) & !staged_eop;
    wire cell_change = (staged_full & !active_full) | cut_active | cell_end;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staged_full <= 1'b0;
            active_full <= 1'b0;
            position <= 6'd0;
            sop_pending <= 1'b0;
            frame_open <= 1'b0;
            abort_owed <= 1'b0;
            finish_then_owe <= 1'b0;
            load_select <= 1'b1;
        end else begin
            if (accept) begin
                staged_full <= 1'b1;
            end else if (move | bus_abort) begin
                staged_full <= 1'b0;
            end

            // a cell without user bytes or label passes straight through
            if (move) begin
                active_full <= !staged_empty;
            end else if (cell_end | frame_end | cut_active) begin
                active_full <= 1'b0;
            end

            // an absent cell's position is never read, so it takes the staged start without a move
            if (cell_change) begin
                position <= staged_first;
            end else if (sending) begin
                if (!in_label & last_user) begin
                    position <= 6'd48;
                end else begin
                    position <= position + 1'b1;
                end
            end

            if (move & staged_sop) begin
                sop_pending <= 1'b1;
            end else if (sending | cut_active) begin
                sop_pending <= 1'b0;
            end

            if (frame_end | emit_owed) begin
                frame_open <= 1'b0;
            end else if (sending) begin
                frame_open <= 1'b1;
            end

            // an aborted open frame owes its end byte, after its running cell if one is sending
            if (emit_owed) begin
                abort_owed <= 1'b0;
            end else if (bus_abort & !(active_full & !xoff) & frame_open) begin
                abort_owed <= 1'b1;
            end else if (finish_then_owe & cell_end & !frame_end) begin
                abort_owed <= 1'b1;
            end

            if (cell_end | frame_end | cut_active | emit_owed) begin
                finish_then_owe <= 1'b0;
            end else if (bus_abort & active_full & !xoff) begin
                finish_then_owe <= 1'b1;
            end

            // set once no later user byte is needed, so every move finds it set
            if (cell_change) begin
                load_select <= bus_abort | !staged_full | (staged_bytes < 6'd2);
            end else if (sending & (position + 6'd2 == active_bytes)) begin
                load_select <= 1'b1;
            end
        end
    end

    wire staged_clk;
    wire active_clk;
    wire user_clk;

    clock_gate u_staged_gate (
        .clk(clk),
        .enable(accept),
        .scan_en(scan_en),
        .gated_clk(staged_clk)
    );

    clock_gate u_active_gate (
        .clk(clk),
        .enable(move),
        .scan_en(scan_en),
        .gated_clk(active_clk)
    );

    clock_gate u_user_gate (
        .clk(clk),
        .enable(move | (sending & !in_label)),
        .scan_en(scan_en),
        .gated_clk(user_clk)
    );

    always @(posedge staged_clk) begin
        staged_payload <= fs_data;
        staged_label <= fs_label;
        staged_bytes <= fs_bytes;
        staged_sop <= fs_sop;
        staged_eop <= fs_eop;
    end

    always @(posedge active_clk) begin
        active_label <= staged_label;
        active_bytes <= staged_bytes;
        active_eop <= staged_eop;
    end

    // user bytes sent from the top byte
    always @(posedge user_clk) begin
        if (load_select) begin
            user_shift <= staged_payload;
        end else begin
            user_shift <= {user_shift[375:0], 8'h00};
        end
    end

    // byte select
    reg [7:0] label_byte;

    always @(*) begin
        case (position[1:0])
            2'd0: label_byte = active_label[31:24];
            2'd1: label_byte = active_label[23:16];
            2'd2: label_byte = active_label[15:8];
            default: label_byte = active_label[7:0];
        endcase
    end

    wire [7:0] next_byte = in_label ? label_byte : user_shift[383:376];

    // output registers, held while no byte is sent
    reg [7:0] data_q;
    reg sop_q;
    reg eop_q;
    reg err_q;
    reg valid_q;
    reg sent_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_q <= 8'h00;
            sop_q <= 1'b0;
            eop_q <= 1'b0;
            err_q <= 1'b0;
            valid_q <= 1'b0;
            sent_q <= 1'b0;
        end else begin
            valid_q <= sending | emit_owed;
            sent_q <= frame_end;
            if (emit_owed) begin
                data_q <= 8'h00;
                sop_q <= 1'b0;
                eop_q <= 1'b1;
                err_q <= 1'b1;
            end else if (sending) begin
                data_q <= next_byte;
                sop_q <= sop_pending;
                eop_q <= frame_end;
                err_q <= 1'b0;
            end
        end
    end

    assign fs_ready = ready;
    assign fb_data = data_q;
    assign fb_sop = sop_q;
    assign fb_eop = eop_q;
    assign fb_err = err_q;
    assign fb_valid = valid_q;
    assign idle = !staged_full & !active_full;
    assign ev_frames_sent = sent_q;

endmodule
