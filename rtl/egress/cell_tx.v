module cell_tx (
    input clk,
    input rst_n,
    input scan_en,
    input ce_valid,
    output ce_ready,
    input [383:0] ce_data,
    input [11:0] ce_vpi,
    input [15:0] ce_vci,
    input [2:0] ce_pti,
    input ce_clp,
    output ce_sent,
    input bus_abort,
    input cb_xoff,
    output [7:0] cb_data,
    output cb_soc,
    output cb_valid,
    output cb_parity,
    output idle,
    output ev_cells_sent
);

    // hec, crc-8 x^8+x^2+x+1 of the header with the 0x55 coset
    function [7:0] header_check;
        input [31:0] header;
        integer bit_index;
        reg [7:0] crc;
        begin
            crc = 8'h00;
            for (bit_index = 31; bit_index >= 0; bit_index = bit_index - 1) begin
                crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ header[bit_index]) ? 8'h07 : 8'h00);
            end
            header_check = crc ^ 8'h55;
        end
    endfunction

    // xoff synchronizer
    wire xoff;

    sync2 #(
        .WIDTH(1)
    ) u_xoff_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(cb_xoff),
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

    // control
    reg staged_full;
    reg active_full;
    reg [5:0] position;
    reg load_select;

    wire sending = active_full & !xoff;
    wire last_byte = (position == 6'd52);
    wire cell_end = sending & last_byte;
    wire cut_active = bus_abort & active_full & xoff;
    wire ready = running & !staged_full;
    wire accept = ce_valid & ready;
    wire move = staged_full & !bus_abort & (!active_full | cell_end | cut_active);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staged_full <= 1'b0;
            active_full <= 1'b0;
            position <= 6'd0;
            load_select <= 1'b1;
        end else begin
            if (accept) begin
                staged_full <= 1'b1;
            end else if (move | bus_abort) begin
                staged_full <= 1'b0;
            end

            if (move) begin
                active_full <= 1'b1;
            end else if (cell_end | cut_active) begin
                active_full <= 1'b0;
            end

            // the position is 0 whenever no cell is active
            if (cell_end | cut_active) begin
                position <= 6'd0;
            end else if (sending) begin
                position <= position + 1'b1;
            end

            // set once no later byte is needed, so every move finds it set
            if (move) begin
                load_select <= 1'b0;
            end else if (cut_active | (sending & (position == 6'd51))) begin
                load_select <= 1'b1;
            end
        end
    end

    // staging buffer and shift register, loaded through clock gates
    wire staged_clk;
    wire shift_clk;
    reg [383:0] staged_payload;
    reg [31:0] staged_header;
    reg [423:0] shift;

    clock_gate u_staged_gate (
        .clk(clk),
        .enable(accept),
        .scan_en(scan_en),
        .gated_clk(staged_clk)
    );

    clock_gate u_shift_gate (
        .clk(clk),
        .enable(move | sending),
        .scan_en(scan_en),
        .gated_clk(shift_clk)
    );

    always @(posedge staged_clk) begin
        staged_payload <= ce_data;
        staged_header <= {ce_vpi, ce_vci, ce_pti, ce_clp};
    end

    // header 0-3, hec 4, payload 5-52, sent from the top byte
    wire [7:0] staged_hec = header_check(staged_header);

    always @(posedge shift_clk) begin
        if (load_select) begin
            shift <= {staged_header, staged_hec, staged_payload};
        end else begin
            shift <= {shift[415:0], 8'h00};
        end
    end

    wire [7:0] next_byte = shift[423:416];

    // output registers, held while no byte is sent
    reg [7:0] data_q;
    reg soc_q;
    reg valid_q;
    reg parity_q;
    reg sent_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_q <= 8'h00;
            soc_q <= 1'b0;
            valid_q <= 1'b0;
            parity_q <= 1'b1;
            sent_q <= 1'b0;
        end else begin
            valid_q <= sending;
            sent_q <= cell_end;
            if (sending) begin
                data_q <= next_byte;
                soc_q <= (position == 6'd0);
                parity_q <= ~(^next_byte);
            end
        end
    end

    assign ce_ready = ready;
    assign ce_sent = sent_q;
    assign ev_cells_sent = sent_q;
    assign cb_data = data_q;
    assign cb_soc = soc_q;
    assign cb_valid = valid_q;
    assign cb_parity = parity_q;
    assign idle = !staged_full & !active_full;

endmodule
