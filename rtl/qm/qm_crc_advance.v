module qm_crc_advance (
    input [31:0] crc,
    output [31:0] advanced
);

    // crc-32 register moved over 384 zero bits: output bit k is the parity of crc under row k
    localparam [31:0] ROW31 = 32'h12A9A671;
    localparam [31:0] ROW30 = 32'h0954D338;
    localparam [31:0] ROW29 = 32'h84AA699C;
    localparam [31:0] ROW28 = 32'hC25534CE;
    localparam [31:0] ROW27 = 32'hE12A9A67;
    localparam [31:0] ROW26 = 32'h70954D33;
    localparam [31:0] ROW25 = 32'hAAE300E8;
    localparam [31:0] ROW24 = 32'hD5718074;
    localparam [31:0] ROW23 = 32'h6AB8C03A;
    localparam [31:0] ROW22 = 32'h27F5C66C;
    localparam [31:0] ROW21 = 32'h81534547;
    localparam [31:0] ROW20 = 32'hC0A9A2A3;
    localparam [31:0] ROW19 = 32'h6054D151;
    localparam [31:0] ROW18 = 32'hB02A68A8;
    localparam [31:0] ROW17 = 32'hD8153454;
    localparam [31:0] ROW16 = 32'hEC0A9A2A;
    localparam [31:0] ROW15 = 32'hE4ACEB64;
    localparam [31:0] ROW14 = 32'h725675B2;
    localparam [31:0] ROW13 = 32'h392B3AD9;
    localparam [31:0] ROW12 = 32'h1C959D6C;
    localparam [31:0] ROW11 = 32'h9CE368C7;
    localparam [31:0] ROW10 = 32'hDCD81212;
    localparam [31:0] ROW9 = 32'h7CC5AF78;
    localparam [31:0] ROW8 = 32'hBE62D7BC;
    localparam [31:0] ROW7 = 32'hCD98CDAF;
    localparam [31:0] ROW6 = 32'h7465C0A6;
    localparam [31:0] ROW5 = 32'hBA32E053;
    localparam [31:0] ROW4 = 32'hCFB0D658;
    localparam [31:0] ROW3 = 32'hF571CD5D;
    localparam [31:0] ROW2 = 32'hFAB8E6AE;
    localparam [31:0] ROW1 = 32'h6FF5D526;
    localparam [31:0] ROW0 = 32'h25534CE2;

    assign advanced[31] = ^(crc & ROW31);
    assign advanced[30] = ^(crc & ROW30);
    assign advanced[29] = ^(crc & ROW29);
    assign advanced[28] = ^(crc & ROW28);
    assign advanced[27] = ^(crc & ROW27);
    assign advanced[26] = ^(crc & ROW26);
    assign advanced[25] = ^(crc & ROW25);
    assign advanced[24] = ^(crc & ROW24);
    assign advanced[23] = ^(crc & ROW23);
    assign advanced[22] = ^(crc & ROW22);
    assign advanced[21] = ^(crc & ROW21);
    assign advanced[20] = ^(crc & ROW20);
    assign advanced[19] = ^(crc & ROW19);
    assign advanced[18] = ^(crc & ROW18);
    assign advanced[17] = ^(crc & ROW17);
    assign advanced[16] = ^(crc & ROW16);
    assign advanced[15] = ^(crc & ROW15);
    assign advanced[14] = ^(crc & ROW14);
    assign advanced[13] = ^(crc & ROW13);
    assign advanced[12] = ^(crc & ROW12);
    assign advanced[11] = ^(crc & ROW11);
    assign advanced[10] = ^(crc & ROW10);
    assign advanced[9] = ^(crc & ROW9);
    assign advanced[8] = ^(crc & ROW8);
    assign advanced[7] = ^(crc & ROW7);
    assign advanced[6] = ^(crc & ROW6);
    assign advanced[5] = ^(crc & ROW5);
    assign advanced[4] = ^(crc & ROW4);
    assign advanced[3] = ^(crc & ROW3);
    assign advanced[2] = ^(crc & ROW2);
    assign advanced[1] = ^(crc & ROW1);
    assign advanced[0] = ^(crc & ROW0);

endmodule
