module rx_counters (
    input clk,
    input rst_n,
    input parity_error,
    input hec_corrected,
    input hec_discard,
    input delineation_loss,
    input idle_cell,
    input fifo_drop,
    input snapshot_request,
    input [2:0] snapshot_index,
    output reg snapshot_acknowledge,
    output reg [31:0] snapshot_data
);

    reg [31:0] parity_errors;
    reg [31:0] hec_corrections;
    reg [31:0] hec_discards;
    reg [31:0] delineation_losses;
    reg [31:0] idle_cells;
    reg [31:0] fifo_drops;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parity_errors <= 32'd0;
            hec_corrections <= 32'd0;
            hec_discards <= 32'd0;
            delineation_losses <= 32'd0;
            idle_cells <= 32'd0;
            fifo_drops <= 32'd0;
        end else begin
            parity_errors <= parity_errors + {31'd0, parity_error};
            hec_corrections <= hec_corrections + {31'd0, hec_corrected};
            hec_discards <= hec_discards + {31'd0, hec_discard};
            delineation_losses <= delineation_losses + {31'd0, delineation_loss};
            idle_cells <= idle_cells + {31'd0, idle_cell};
            fifo_drops <= fifo_drops + {31'd0, fifo_drop};
        end
    end

    // snapshot for the core clock: request and acknowledge are toggles,
    // the index is held by the requester until the acknowledge returns
    wire request_synced;

    sync2 u_request_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(snapshot_request),
        .q(request_synced)
    );

    reg [31:0] selected;

    always @(*) begin
        case (snapshot_index)
            3'd0: selected = parity_errors;
            3'd1: selected = hec_corrections;
            3'd2: selected = hec_discards;
            3'd3: selected = delineation_losses;
            3'd4: selected = idle_cells;
            default: selected = fifo_drops;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snapshot_acknowledge <= 1'b0;
            snapshot_data <= 32'd0;
        end else if (request_synced != snapshot_acknowledge) begin
            snapshot_acknowledge <= request_synced;
            snapshot_data <= selected;
        end
    end

endmodule
