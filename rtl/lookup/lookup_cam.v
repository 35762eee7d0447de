module lookup_cam #(
    parameter CAM_ENTRIES = 8
) (
    input clk,
    input rst_n,
    input scan_en,
    input clear,
    input [27:0] key,
    output reg match_hit,
    output reg [9:0] match_circuit,
    input write,
    input [4:0] index,
    input [38:0] wdata,
    output reg [38:0] rdata
);

    reg [CAM_ENTRIES-1:0] entry_valid;
    wire [28*CAM_ENTRIES-1:0] entry_key;
    wire [10*CAM_ENTRIES-1:0] entry_circuit;
    reg [CAM_ENTRIES-1:0] entry_match;
    wire [CAM_ENTRIES-1:0] entry_select;
    wire [CAM_ENTRIES-1:0] first;

    genvar g;
    generate
        for (g = 0; g < CAM_ENTRIES; g = g + 1) begin : g_entry
            localparam [CAM_ENTRIES-1:0] LOWER = (1 << g) - 1;

            assign entry_select[g] = (index == g);

            // valid bits cleared by reset and by the initialization sweep
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    entry_valid[g] <= 1'b0;
                else if (clear)
                    entry_valid[g] <= 1'b0;
                else if (write && entry_select[g])
                    entry_valid[g] <= wdata[38];
            end

            // label and circuit behind a clock gate, written only by management
            wire entry_clk;

            clock_gate u_gate (
                .clk(clk),
                .enable(write && entry_select[g]),
                .scan_en(scan_en),
                .gated_clk(entry_clk)
            );

            reg [27:0] key_stored;
            reg [9:0] circuit_stored;

            always @(posedge entry_clk) begin
                key_stored <= wdata[37:10];
                circuit_stored <= wdata[9:0];
            end

            assign entry_key[28 * g +: 28] = key_stored;
            assign entry_circuit[10 * g +: 10] = circuit_stored;

            // parallel compare, then lowest entry first
            always @(posedge clk) begin
                entry_match[g] <= entry_valid[g] && (key_stored == key);
            end

            assign first[g] = entry_match[g] && !(|(entry_match & LOWER));
        end
    endgenerate

    reg [9:0] first_circuit;
    integer e;

    always @(*) begin
        first_circuit = 10'd0;
        rdata = 39'd0;
        for (e = 0; e < CAM_ENTRIES; e = e + 1) begin
            first_circuit = first_circuit | ({10{first[e]}} & entry_circuit[10 * e +: 10]);
            rdata = rdata | ({39{entry_select[e]}} & {entry_valid[e], entry_key[28 * e +: 28], entry_circuit[10 * e +: 10]});
        end
    end

    always @(posedge clk) begin
        match_hit <= |entry_match;
        match_circuit <= first_circuit;
    end

endmodule
