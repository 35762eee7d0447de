module tap (
    input tck,
    input trst_n,
    input rst_n,
    input test_mode,
    input tms,
    input tdi,
    output tdo,
    output tdo_enable,
    output extest,
    output bsr_capture,
    output bsr_shift,
    output bsr_update,
    input bsr_tdo,
    output mbist_toggle,
    input mbist_done,
    input [12:0] mbist_fail
);

    localparam EXIT2_DR = 4'h0;
    localparam EXIT1_DR = 4'h1;
    localparam SHIFT_DR = 4'h2;
    localparam PAUSE_DR = 4'h3;
    localparam SELECT_IR = 4'h4;
    localparam UPDATE_DR = 4'h5;
    localparam CAPTURE_DR = 4'h6;
    localparam SELECT_DR = 4'h7;
    localparam EXIT2_IR = 4'h8;
    localparam EXIT1_IR = 4'h9;
    localparam SHIFT_IR = 4'hA;
    localparam PAUSE_IR = 4'hB;
    localparam RUN_TEST_IDLE = 4'hC;
    localparam UPDATE_IR = 4'hD;
    localparam CAPTURE_IR = 4'hE;
    localparam TEST_LOGIC_RESET = 4'hF;

    localparam [3:0] EXTEST = 4'b0000;
    localparam [3:0] IDCODE = 4'b0001;
    localparam [3:0] SAMPLE_PRELOAD = 4'b0010;
    localparam [3:0] MBIST_RUN = 4'b1000;
    localparam [3:0] MBIST_STATUS = 4'b1001;

    localparam [31:0] IDCODE_VALUE = 32'h10B0C001;

    // trst_n release is not synchronized, so tms must be high while it rises
    reg [3:0] state;
    reg [3:0] next_state;

    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR: next_state = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
            default: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= next_state;
        end
    end

    // instruction register, updated on the falling edge
    reg [3:0] instruction_shift;
    reg [3:0] instruction;

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction_shift <= IDCODE;
        end else if (state == CAPTURE_IR) begin
            instruction_shift <= 4'b0001;
        end else if (state == SHIFT_IR) begin
            instruction_shift <= {tdi, instruction_shift[3:1]};
        end
    end

    // the EXTEST select has a register of its own, so that an instruction change whose bits pass through
    // EXTEST on the way cannot pulse the pad muxes and the forwarded clocks behind them
    reg extest_select;

    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction <= IDCODE;
            extest_select <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            instruction <= IDCODE;
            extest_select <= 1'b0;
        end else if (state == UPDATE_IR) begin
            instruction <= instruction_shift;
            extest_select <= (instruction_shift == EXTEST);
        end
    end

    wire select_boundary = (instruction == EXTEST) | (instruction == SAMPLE_PRELOAD);
    wire select_idcode = (instruction == IDCODE);
    wire select_status = (instruction == MBIST_STATUS);

    // chip reset for the run toggle, released on tck
    wire tck_rst_n;

    reset_sync u_tck_reset (
        .clk(tck),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .clear(1'b0),
        .rst_out_n(tck_rst_n)
    );

    // the toggle is kept through trst_n, so a tap reset never starts a run
    reg toggle;

    always @(negedge tck or negedge tck_rst_n) begin
        if (!tck_rst_n) begin
            toggle <= 1'b0;
        end else if ((state == UPDATE_IR) & (instruction_shift == MBIST_RUN)) begin
            toggle <= ~toggle;
        end
    end

    // fail bits count only once done has crossed to tck
    wire done_sync;

    sync2 #(
        .WIDTH(1)
    ) u_done_sync (
        .clk(tck),
        .rst_n(tck_rst_n),
        .d(mbist_done),
        .q(done_sync)
    );

    // data registers
    reg bypass;
    reg [31:0] idcode_shift;
    reg [13:0] status_shift;

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            bypass <= 1'b0;
        end else if (state == CAPTURE_DR) begin
            bypass <= 1'b0;
        end else if (state == SHIFT_DR) begin
            bypass <= tdi;
        end
    end

    always @(posedge tck) begin
        if ((state == CAPTURE_DR) & select_idcode) begin
            idcode_shift <= IDCODE_VALUE;
        end else if ((state == SHIFT_DR) & select_idcode) begin
            idcode_shift <= {tdi, idcode_shift[31:1]};
        end
    end

    always @(posedge tck) begin
        if ((state == CAPTURE_DR) & select_status) begin
            status_shift <= {done_sync, mbist_fail & {13{done_sync}}};
        end else if ((state == SHIFT_DR) & select_status) begin
            status_shift <= {tdi, status_shift[13:1]};
        end
    end

    // tdo on the falling edge
    reg data_out;

    always @(*) begin
        if (select_boundary) begin
            data_out = bsr_tdo;
        end else if (select_idcode) begin
            data_out = idcode_shift[0];
        end else if (select_status) begin
            data_out = status_shift[0];
        end else begin
            data_out = bypass;
        end
    end

    reg tdo_q;
    reg tdo_enable_q;

    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo_q <= 1'b0;
            tdo_enable_q <= 1'b0;
        end else begin
            tdo_q <= (state == SHIFT_IR) ? instruction_shift[0] : data_out;
            tdo_enable_q <= (state == SHIFT_IR) | (state == SHIFT_DR);
        end
    end

    assign tdo = tdo_q;
    assign tdo_enable = tdo_enable_q;
    assign extest = extest_select;
    assign bsr_capture = select_boundary & (state == CAPTURE_DR);
    assign bsr_shift = select_boundary & (state == SHIFT_DR);
    assign bsr_update = select_boundary & (state == UPDATE_DR);
    assign mbist_toggle = toggle;

endmodule
