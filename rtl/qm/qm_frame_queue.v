module qm_frame_queue (
    input clk,
    input rst_n,
    input look_early_slot,
    input look_data_slot,
    input push_slot,
    input running,
    input splice_valid,
    input [9:0] splice_first,
    input [9:0] splice_last,
    input [10:0] link_rdata,
    input [15:0] trailer_length,
    output link_req,
    output link_write,
    output [9:0] link_addr,
    output [9:0] link_next,
    output pay5_req,
    output [9:0] pay5_addr,
    output ready,
    output [9:0] head_pointer,
    output head_last,
    output head_first,
    output [5:0] head_bytes,
    input take
);

    // look-ahead pointer: the next cell to read; it parks at the tail and the splice restarts it
    reg look_valid;
    reg [9:0] look_pointer;
    reg [9:0] tail;
    reg reading;
    reg look_read;
    reg reading_tail;
    reg [9:0] reading_pointer;

    // trailer length pipeline
    reg stage1_valid;
    reg [9:0] stage1_pointer;
    reg stage1_last;
    reg [16:0] stage1_total;
    reg stage2_valid;
    reg [9:0] stage2_pointer;
    reg stage2_last;
    reg [3:0] stage2_low;
    reg [4:0] stage2_sum;

    // two looked-at cells, oldest first
    reg [1:0] entry_valid;
    reg [9:0] entry_pointer [0:1];
    reg [1:0] entry_last;
    reg [5:0] entry_last_bytes [0:1];
    reg [5:0] entry_prior_bytes [0:1];
    reg at_frame_start;

    wire [12:0] sixteens = stage1_total[16:4];

    // sum of base-4 digits, the residue mod 3 of the count of sixteens
    wire [4:0] digit_sum = {3'd0, sixteens[1:0]} + {3'd0, sixteens[3:2]} + {3'd0, sixteens[5:4]}
                         + {3'd0, sixteens[7:6]} + {3'd0, sixteens[9:8]} + {3'd0, sixteens[11:10]}
                         + {4'd0, sixteens[12]};

    reg [1:0] residue_three;

    always @(*) begin
        case (stage2_sum)
            5'd0, 5'd3, 5'd6, 5'd9, 5'd12, 5'd15, 5'd18, 5'd21, 5'd24, 5'd27, 5'd30: residue_three = 2'd0;
            5'd1, 5'd4, 5'd7, 5'd10, 5'd13, 5'd16, 5'd19, 5'd22, 5'd25, 5'd28, 5'd31: residue_three = 2'd1;
            default: residue_three = 2'd2;
        endcase
    end

    // remainder of (length + 8) mod 48 and the user bytes of the last two cells
    wire [5:0] remainder = {residue_three, stage2_low};
    reg [5:0] last_bytes;
    reg [5:0] prior_bytes;

    always @(*) begin
        if (remainder == 6'd0) begin
            last_bytes = 6'd40;
            prior_bytes = 6'd48;
        end else if (remainder < 6'd8) begin
            last_bytes = 6'd0;
            prior_bytes = 6'd40 + remainder;
        end else begin
            last_bytes = remainder - 6'd8;
            prior_bytes = 6'd48;
        end
    end

    wire push = stage2_valid & push_slot;
    wire [0:0] push_index = entry_valid[0] ? 1'b1 : 1'b0;

    // splice in cycle 7 links the tail only while the look-ahead has not read it; look-ahead read in cycle 8,
    // decided in cycle 7 with the splice of that cycle counted in
    wire splice_link = splice_valid & look_valid;

    assign link_req = splice_link | look_read;
    assign link_write = splice_link;
    assign link_addr = splice_link ? tail : look_pointer;
    assign link_next = splice_first;
    assign pay5_req = look_read;
    assign pay5_addr = look_pointer;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            look_valid <= 1'b0;
            look_pointer <= 10'd0;
            tail <= 10'd0;
            reading <= 1'b0;
            reading_tail <= 1'b0;
            reading_pointer <= 10'd0;
            look_read <= 1'b0;
        end else begin
            look_read <= look_early_slot & running & (look_valid | splice_valid) & !entry_valid[1];
            if (splice_valid) begin
                if (!look_valid) begin
                    look_valid <= 1'b1;
                    look_pointer <= splice_first;
                end
                tail <= splice_last;
            end

            if (look_read) begin
                reading <= 1'b1;
                reading_pointer <= look_pointer;
                reading_tail <= (look_pointer == tail);
            end

            if (look_data_slot && reading) begin
                reading <= 1'b0;
                if (reading_tail) begin
                    look_valid <= 1'b0;
                end else begin
                    look_pointer <= link_rdata[9:0];
                end
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage1_pointer <= 10'd0;
            stage1_last <= 1'b0;
            stage1_total <= 17'd0;
            stage2_valid <= 1'b0;
            stage2_pointer <= 10'd0;
            stage2_last <= 1'b0;
            stage2_low <= 4'd0;
            stage2_sum <= 5'd0;
        end else begin
            stage1_valid <= look_data_slot & reading;
            if (look_data_slot) begin
                stage1_pointer <= reading_pointer;
                stage1_last <= link_rdata[10];
                stage1_total <= {1'b0, trailer_length} + 17'd8;
            end
            stage2_valid <= stage1_valid;
            if (stage1_valid) begin
                stage2_pointer <= stage1_pointer;
                stage2_last <= stage1_last;
                stage2_low <= stage1_total[3:0];
                stage2_sum <= digit_sum;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 2'b00;
            entry_last <= 2'b00;
            entry_pointer[0] <= 10'd0;
            entry_pointer[1] <= 10'd0;
            entry_last_bytes[0] <= 6'd0;
            entry_last_bytes[1] <= 6'd0;
            entry_prior_bytes[0] <= 6'd0;
            entry_prior_bytes[1] <= 6'd0;
            at_frame_start <= 1'b1;
        end else if (take) begin
            entry_valid <= {1'b0, entry_valid[1]};
            entry_last <= {1'b0, entry_last[1]};
            entry_pointer[0] <= entry_pointer[1];
            entry_last_bytes[0] <= entry_last_bytes[1];
            entry_prior_bytes[0] <= entry_prior_bytes[1];
            at_frame_start <= entry_last[0];
        end else if (push) begin
            entry_valid[push_index] <= 1'b1;
            entry_last[push_index] <= stage2_last;
            entry_pointer[push_index] <= stage2_pointer;
            entry_last_bytes[push_index] <= last_bytes;
            entry_prior_bytes[push_index] <= prior_bytes;
        end
    end

    // the head cell can go once its own size is known
    assign ready = entry_valid[0] & (entry_last[0] | entry_valid[1]);
    assign head_pointer = entry_pointer[0];
    assign head_last = entry_last[0];
    assign head_first = at_frame_start;
    assign head_bytes = entry_last[0] ? entry_last_bytes[0] : (entry_last[1] ? entry_prior_bytes[1] : 6'd48);

endmodule
