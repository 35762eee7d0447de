module rx_monitor (
    input clk,
    input rst_n,
    input rx_clk,
    input rx_rst_n,
    input test_mode,
    input line_presync,
    input line_sync,
    output reg clock_lost,
    output reg lcd_alarm,
    output [1:0] line_state,
    output line_rst_n
);

    // line clock activity
    reg rx_toggle;

    always @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n)
            rx_toggle <= 1'b0;
        else
            rx_toggle <= !rx_toggle;
    end

    wire toggle_synced;

    sync2 u_toggle_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(rx_toggle),
        .q(toggle_synced)
    );

    reg toggle_seen;
    reg [5:0] quiet_cycles;
    wire rx_edge = toggle_synced != toggle_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_seen <= 1'b0;
            quiet_cycles <= 6'd0;
            clock_lost <= 1'b0;
        end else begin
            toggle_seen <= toggle_synced;
            if (rx_edge) begin
                quiet_cycles <= 6'd0;
                clock_lost <= 1'b0;
            end else if (quiet_cycles == 6'd63) begin
                clock_lost <= 1'b1;
            end else begin
                quiet_cycles <= quiet_cycles + 6'd1;
            end
        end
    end

    // delineation state for the alarm and the status register
    wire [1:0] state_synced;

    sync2 #(
        .WIDTH(2)
    ) u_state_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d({line_sync, line_presync}),
        .q(state_synced)
    );

    // line reset request: held eight clk cycles past clock_lost, so that rx_clk samples even a short loss
    reg line_hold;
    reg [2:0] hold_cycles;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_hold <= 1'b0;
            hold_cycles <= 3'd0;
        end else if (clock_lost) begin
            line_hold <= 1'b1;
            hold_cycles <= 3'd7;
        end else if (hold_cycles != 3'd0) begin
            hold_cycles <= hold_cycles - 3'd1;
        end else begin
            line_hold <= 1'b0;
        end
    end

    assign line_state = line_hold ? 2'd0 : (state_synced[1] ? 2'd2 : {1'b0, state_synced[0]});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            lcd_alarm <= 1'b1;
        else
            lcd_alarm <= clock_lost || line_hold || !state_synced[1];
    end

    // delineation and packer reset, asserted and released on rx_clk: clock_lost can rise while rx_clk
    // already runs again, and an assertion from clk would then cut the packer's strobes to the fifo,
    // whose write pointer is outside this reset
    wire hold_synced;

    sync2 u_hold_sync (
        .clk(rx_clk),
        .rst_n(rx_rst_n),
        .d(line_hold),
        .q(hold_synced)
    );

    reset_sync u_line_reset (
        .clk(rx_clk),
        .rst_n(rx_rst_n),
        .test_mode(test_mode),
        .clear(hold_synced),
        .rst_out_n(line_rst_n)
    );

endmodule
