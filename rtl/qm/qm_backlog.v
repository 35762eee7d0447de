module qm_backlog (
    input clk,
    input rst_n,
    input [22:16] slot,
    input set_valid,
    input [9:0] set_circuit,
    input clear_valid,
    input [9:0] clear_circuit,
    input served_valid,
    input [9:0] served_circuit,
    output reg pick_valid,
    output [9:0] pick_circuit
);

    reg [1023:0] backlog;
    reg [9:0] last;

    function [4:0] lowest;
        input [31:0] bits;
        integer index;
        begin
            lowest = 5'd0;
            for (index = 31; index >= 0; index = index - 1) begin
                if (bits[index]) begin
                    lowest = index[4:0];
                end
            end
        end
    endfunction

    // bitmap, a clear wins over a set in the same cycle
    integer circuit;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            backlog <= {1024{1'b0}};
        end else begin
            for (circuit = 0; circuit < 1024; circuit = circuit + 1) begin
                if (clear_valid && clear_circuit == circuit[9:0]) begin
                    backlog[circuit] <= 1'b0;
                end else if (set_valid && set_circuit == circuit[9:0]) begin
                    backlog[circuit] <= 1'b1;
                end
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last <= 10'd1023;
        end else if (served_valid) begin
            last <= served_circuit;
        end
    end

    // decodes of the last served circuit, registered long before the search starts in cycle 16
    reg [31:0] last_group_hot;
    reg [31:0] above_mask;
    reg [4:0] first_group;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_group_hot <= 32'h8000_0000;
            above_mask <= 32'd0;
            first_group <= 5'd0;
        end else begin
            last_group_hot <= 32'd1 << last[9:5];
            above_mask <= ~((32'd2 << last[4:0]) - 32'd1);
            first_group <= last[9:5] + 5'd1;
        end
    end

    // two-level round robin in cycles 16 to 22, after the last clear of the round
    reg [31:0] group_any;
    reg [31:0] word_current;
    reg [31:0] above;
    reg [31:0] rotated;
    reg found_current;
    reg any_group;
    reg [4:0] offset;
    reg [4:0] pick_group;
    reg [31:0] pick_group_hot;
    reg [4:0] pick_bit;
    reg [31:0] word_other;

    wire [4:0] last_group = last[9:5];
    reg [31:0] group_rotated;
    reg [31:0] current_select;
    reg [31:0] other_select;
    integer position;
    integer group;

    // groups in search order, starting after the last served group
    always @(*) begin
        for (position = 0; position < 32; position = position + 1) begin
            group_rotated[position] = group_any[(position + {27'd0, first_group}) % 32];
        end
    end

    // word of one group by its one-hot select
    always @(*) begin
        current_select = 32'd0;
        other_select = 32'd0;
        for (group = 0; group < 32; group = group + 1) begin
            current_select = current_select | (backlog[group * 32 +: 32] & {32{last_group_hot[group]}});
            other_select = other_select | (backlog[group * 32 +: 32] & {32{pick_group_hot[group]}});
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_any <= 32'd0;
            word_current <= 32'd0;
            above <= 32'd0;
            rotated <= 32'd0;
            found_current <= 1'b0;
            any_group <= 1'b0;
            offset <= 5'd0;
            pick_group <= 5'd0;
            pick_group_hot <= 32'd0;
            pick_bit <= 5'd0;
            word_other <= 32'd0;
            pick_valid <= 1'b0;
        end else begin
            if (slot[16]) begin
                for (group = 0; group < 32; group = group + 1) begin
                    group_any[group] <= |backlog[group * 32 +: 32];
                end
                word_current <= current_select;
            end
            if (slot[17]) begin
                above <= word_current & above_mask;
                rotated <= group_rotated;
            end
            if (slot[18]) begin
                found_current <= |above;
                any_group <= |rotated;
                offset <= lowest(rotated);
                pick_bit <= lowest(above);
            end
            if (slot[19]) begin
                if (!found_current) begin
                    pick_group <= first_group + offset;
                end else begin
                    pick_group <= last_group;
                end
            end
            if (slot[20]) begin
                pick_group_hot <= 32'd1 << pick_group;
            end
            if (slot[21]) begin
                word_other <= other_select;
            end
            if (slot[22]) begin
                if (!found_current) begin
                    pick_bit <= lowest(word_other);
                end
                pick_valid <= found_current | any_group;
            end
        end
    end

    assign pick_circuit = {pick_group, pick_bit};

endmodule
