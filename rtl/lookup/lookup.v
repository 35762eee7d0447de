module lookup #(
    parameter CAM_ENTRIES = 8
) (
    input clk,
    input rst_n,
    input queue_rst_n,
    input scan_en,
    input lk_req,
    input [11:0] lk_vpi,
    input [15:0] lk_vci,
    output reg lk_rsp,
    output reg lk_hit,
    output reg [9:0] lk_circuit,
    input lm_req,
    input lm_write,
    input [11:0] lm_addr,
    input [38:0] lm_wdata,
    output reg lm_done,
    output reg [38:0] lm_rdata,
    output reg lm_error,
    input init_start,
    output [3:0] look_req,
    output [3:0] look_write,
    output [35:0] look_addr,
    output [255:0] look_wdata,
    output [255:0] look_wmask,
    input [255:0] look_rdata
);

    localparam LOOKUP_LATENCY = 6;

    // lfsr x^9+x^4+1, one step per column
    function [8:0] hash_column;
        input integer steps;
        integer s;
        begin
            hash_column = 9'h001;
            for (s = 0; s < steps; s = s + 1)
                hash_column = {hash_column[7:0], 1'b0} ^ (hash_column[8] ? 9'h011 : 9'h000);
        end
    endfunction

    // key bits that feed index bit row of a way
    function [27:0] hash_row;
        input integer way;
        input [3:0] row;
        integer i;
        reg [8:0] column;
        begin
            for (i = 0; i < 28; i = i + 1) begin
                column = hash_column((2 * way + 1) * i + 64 * way);
                hash_row[i] = column[row];
            end
        end
    endfunction

    // request registers, key = {vpi, vci}
    reg request_valid;
    reg [27:0] request_key;

    always @(posedge clk or negedge queue_rst_n) begin
        if (!queue_rst_n) begin
            request_valid <= 1'b0;
            request_key <= 28'd0;
        end else begin
            request_valid <= lk_req;
            request_key <= {lk_vpi, lk_vci};
        end
    end

    wire [35:0] hash_index;

    genvar w;
    genvar j;
    generate
        for (w = 0; w < 4; w = w + 1) begin : g_way
            for (j = 0; j < 9; j = j + 1) begin : g_row
                localparam [27:0] ROW = hash_row(w, j);
                assign hash_index[9 * w + j] = ^(request_key & ROW);
            end
        end
    endgenerate

    // management request, held until its turn
    reg table_pending;
    reg table_write;
    reg [11:0] table_addr;
    reg [38:0] table_wdata;

    // initialization sweep over the 512 indices of all ways
    reg clear_active;
    reg [8:0] clear_index;

    wire cam_access = table_pending && table_addr[11];
    wire cam_in_range = ({21'd0, table_addr[10:0]} < CAM_ENTRIES);
    wire way_access = table_pending && !table_addr[11] && !request_valid && !clear_active;
    wire clear_access = clear_active && !request_valid;

    always @(posedge clk or negedge queue_rst_n) begin
        if (!queue_rst_n) begin
            clear_active <= 1'b0;
            clear_index <= 9'd0;
        end else if (init_start) begin
            clear_active <= 1'b1;
            clear_index <= 9'd0;
        end else if (clear_access) begin
            clear_index <= clear_index + 9'd1;
            if (clear_index == 9'd511)
                clear_active <= 1'b0;
        end
    end

    always @(posedge clk or negedge queue_rst_n) begin
        if (!queue_rst_n) begin
            table_pending <= 1'b0;
            table_write <= 1'b0;
            table_addr <= 12'd0;
            table_wdata <= 39'd0;
        end else if (lm_req) begin
            table_pending <= 1'b1;
            table_write <= lm_write;
            table_addr <= lm_addr;
            table_wdata <= lm_wdata;
        end else if (cam_access || way_access) begin
            table_pending <= 1'b0;
        end
    end

    // way port registers, lookups first, then the sweep, then management
    reg [3:0] way_req;
    reg [3:0] way_write;
    reg [35:0] way_addr;
    reg [38:0] way_wdata;
    wire [3:0] table_way = 4'b0001 << table_addr[10:9];

    always @(posedge clk or negedge queue_rst_n) begin
        if (!queue_rst_n) begin
            way_req <= 4'd0;
            way_write <= 4'd0;
            way_addr <= 36'd0;
            way_wdata <= 39'd0;
        end else if (request_valid) begin
            way_req <= 4'b1111;
            way_write <= 4'b0000;
            way_addr <= hash_index;
        end else if (clear_active) begin
            way_req <= 4'b1111;
            way_write <= 4'b1111;
            way_addr <= {4{clear_index}};
            way_wdata <= 39'd0;
        end else if (way_access) begin
            way_req <= table_way;
            way_write <= table_write ? table_way : 4'b0000;
            way_addr <= {4{table_addr[8:0]}};
            way_wdata <= table_wdata;
        end else begin
            way_req <= 4'd0;
            way_write <= 4'd0;
        end
    end

    assign look_req = way_req;
    assign look_write = way_write;
    assign look_addr = way_addr;
    assign look_wdata = {4{25'd0, way_wdata}};
    assign look_wmask = {256{1'b1}};

    // overflow cam, compared one cycle after the request registers
    wire cam_hit;
    wire [9:0] cam_circuit;
    wire [38:0] cam_rdata;

    lookup_cam #(
        .CAM_ENTRIES(CAM_ENTRIES)
    ) u_cam (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .clear(init_start),
        .key(request_key),
        .match_hit(cam_hit),
        .match_circuit(cam_circuit),
        .write(cam_access && cam_in_range && table_write),
        .index(table_addr[4:0]),
        .wdata(table_wdata),
        .rdata(cam_rdata)
    );

    // lookup and table read pipeline up to the read data
    reg [3:0] lookup_stage;
    reg [3:0] table_read_stage;
    reg [1:0] table_read_way [0:3];
    reg [27:0] key_stage [0:3];
    reg cam_hit_stage [0:1];
    reg [9:0] cam_circuit_stage [0:1];
    integer k;

    always @(posedge clk or negedge queue_rst_n) begin
        if (!queue_rst_n) begin
            lookup_stage <= 4'd0;
            table_read_stage <= 4'd0;
        end else begin
            lookup_stage <= {lookup_stage[2:0], request_valid};
            table_read_stage <= {table_read_stage[2:0], way_access && !table_write};
        end
    end

    always @(posedge clk) begin
        key_stage[0] <= request_key;
        for (k = 1; k < 4; k = k + 1)
            key_stage[k] <= key_stage[k - 1];
        table_read_way[0] <= table_addr[10:9];
        table_read_way[1] <= table_read_way[0];
        table_read_way[2] <= table_read_way[1];
        table_read_way[3] <= table_read_way[2];
        cam_hit_stage[0] <= cam_hit;
        cam_hit_stage[1] <= cam_hit_stage[0];
        cam_circuit_stage[0] <= cam_circuit;
        cam_circuit_stage[1] <= cam_circuit_stage[0];
    end

    // compare on the read data, way 0 first, cam last
    wire [3:0] way_hit;
    wire [27:0] key_compare = key_stage[3];

    generate
        for (w = 0; w < 4; w = w + 1) begin : g_compare
            assign way_hit[w] = look_rdata[64 * w + 38] && (look_rdata[64 * w + 37:64 * w + 10] == key_compare);
        end
    endgenerate

    reg [9:0] hit_circuit;

    always @(*) begin
        if (way_hit[0])
            hit_circuit = look_rdata[9:0];
        else if (way_hit[1])
            hit_circuit = look_rdata[73:64];
        else if (way_hit[2])
            hit_circuit = look_rdata[137:128];
        else if (way_hit[3])
            hit_circuit = look_rdata[201:192];
        else
            hit_circuit = cam_circuit_stage[1];
    end

    always @(posedge clk or negedge queue_rst_n) begin
        if (!queue_rst_n) begin
            lk_rsp <= 1'b0;
            lk_hit <= 1'b0;
            lk_circuit <= 10'd0;
        end else begin
            lk_rsp <= lookup_stage[3];
            lk_hit <= lookup_stage[3] && ((|way_hit) || cam_hit_stage[1]);
            if (lookup_stage[3])
                lk_circuit <= hit_circuit;
        end
    end

    // management completion
    wire [38:0] way_rdata = look_rdata[64 * table_read_way[3] +: 39];

    always @(posedge clk or negedge queue_rst_n) begin
        if (!queue_rst_n) begin
            lm_done <= 1'b0;
            lm_rdata <= 39'd0;
            lm_error <= 1'b0;
        end else begin
            lm_done <= cam_access || (way_access && table_write) || table_read_stage[3];
            lm_error <= cam_access && !cam_in_range;
            if (cam_access)
                lm_rdata <= cam_in_range ? cam_rdata : 39'd0;
            else if (table_read_stage[3])
                lm_rdata <= way_rdata;
        end
    end

    // every request is answered exactly LOOKUP_LATENCY cycles later
    reg [LOOKUP_LATENCY-1:0] request_history;
    reg history_valid;

    always @(posedge clk or negedge queue_rst_n) begin
        if (!queue_rst_n) begin
            request_history <= {LOOKUP_LATENCY{1'b0}};
            history_valid <= 1'b0;
        end else begin
            request_history <= {request_history[LOOKUP_LATENCY-2:0], lk_req};
            history_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (history_valid)
            response_latency: assert (lk_rsp == request_history[LOOKUP_LATENCY-1]);
    end

endmodule
