module bsr #(
    parameter CELLS = 43,
    parameter [CELLS-1:0] OUTPUT_CELLS = {CELLS{1'b0}}
) (
    input tck,
    input trst_n,
    input capture,
    input shift,
    input update,
    input tdi,
    output tdo,
    input [CELLS-1:0] capture_value,
    output [CELLS-1:0] update_value
);

    // cell 0 is next to tdo
    reg [CELLS-1:0] shift_register;

    always @(posedge tck) begin
        if (capture) begin
            shift_register <= capture_value;
        end else if (shift) begin
            shift_register <= {tdi, shift_register[CELLS-1:1]};
        end
    end

    assign tdo = shift_register[0];

    // update registers on output cells only
    genvar index;

    generate
        for (index = 0; index < CELLS; index = index + 1) begin : g_cell
            if (OUTPUT_CELLS[index]) begin : g_output
                reg update_q;

                always @(negedge tck or negedge trst_n) begin
                    if (!trst_n) begin
                        update_q <= 1'b0;
                    end else if (update) begin
                        update_q <= shift_register[index];
                    end
                end

                assign update_value[index] = update_q;
            end else begin : g_input
                assign update_value[index] = 1'b0;
            end
        end
    endgenerate

endmodule
