module qm_free_list (
    input clk,
    input rst_n,
    input pop_slot,
    input pop_data_slot,
    input running,
    input init_last,
    input push_valid,
    input [9:0] push_first,
    input [9:0] push_last,
    input [10:0] push_count,
    input buf_take,
    input [9:0] link_next_read,
    output link_req,
    output [9:0] link_addr,
    output [9:0] link_next,
    output link_push,
    output reg [9:0] buf_ptr,
    output reg buf_valid,
    output buf_ok,
    output buf_none,
    output [10:0] free_count
);

    // stack head in flops, next pointers in the link memory
    reg [9:0] free_head;
    reg [10:0] stack_count;
    reg pop_read;
    reg pop_pending;

    // a spare pointer behind buf_ptr, so ingress can take two pointers in one round
    reg [9:0] spare_ptr;
    reg spare_valid;

    wire take = buf_take && buf_valid;
    wire pop_done = pop_data_slot && pop_pending;
    wire front_free = !buf_valid || take;

    // a push writes its link entry in the cycle of its strobe; a pop reads in cycle 9 and pops in cycle 12
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_head <= 10'd0;
            stack_count <= 11'd0;
            pop_read <= 1'b0;
            pop_pending <= 1'b0;
            buf_ptr <= 10'd0;
            buf_valid <= 1'b0;
            spare_ptr <= 10'd0;
            spare_valid <= 1'b0;
        end else begin
            pop_read <= pop_slot && running && !spare_valid && (stack_count != 11'd0);
            // pushes (cycles 2, 7, 14, 15) never meet the pop (cycle 12), and push_count is zero without a push,
            // so the count needs no select by push_valid
            if (init_last) begin
                free_head <= 10'd0;
            end else if (push_valid) begin
                free_head <= push_first;
            end else if (pop_done) begin
                free_head <= link_next_read;
            end
            if (init_last) begin
                stack_count <= 11'd1024;
            end else begin
                stack_count <= stack_count + push_count - {10'd0, pop_done};
            end
            if (pop_read) begin
                pop_pending <= 1'b1;
            end else if (pop_data_slot) begin
                pop_pending <= 1'b0;
            end
            // a take is only valid while a pointer is held, never in the cycle it arrives
            if (front_free && spare_valid) begin
                buf_ptr <= spare_ptr;
                buf_valid <= 1'b1;
            end else if (front_free && pop_done) begin
                buf_ptr <= free_head;
                buf_valid <= 1'b1;
            end else if (front_free) begin
                buf_valid <= 1'b0;
            end
            if (pop_done && !(front_free && !spare_valid)) begin
                spare_ptr <= free_head;
                spare_valid <= 1'b1;
            end else if (front_free) begin
                spare_valid <= 1'b0;
            end
        end
    end

    assign link_req = push_valid | pop_read;
    assign link_push = push_valid;
    assign link_addr = push_valid ? push_last : free_head;
    assign link_next = free_head;

    // two cells beside buf_ptr stay free for management replies
    wire [10:0] behind_count = stack_count + {10'd0, spare_valid};

    assign buf_ok = buf_valid & (behind_count[10:1] != 10'd0);
    assign free_count = behind_count + {10'd0, buf_valid};
    assign buf_none = (free_count[10:2] == 9'd0) & (free_count[1:0] != 2'd3);

endmodule
