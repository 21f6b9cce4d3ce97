// ECP5 DP16KD block RAM, behavioural
`timescale 1ps / 1ps

// Power-up values, unused vendor parameters and string parameters are normal in a cell model
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off DECLFILENAME */

// The array is 1,024 rows of 18 bits, laid out as INITVAL gives them: 16 rows of each
// INITVAL in 20-bit slots. A x18 port addresses a row with AD[13:4] and takes byte enables
// on AD[1:0], a x9 port a half row with AD[13:3]. The x4, x2 and x1 ports use the 16 data
// bits of a row and skip its two parity bits (8 and 17). A read updates DO on the clock edge
// with CE, and WRITEMODE decides what a write shows (NORMAL keeps the last read).
//
// With both widths at 36 the cell is a simple dual-port RAM as yosys maps it: port A writes
// {DIB, DIA} to rows 2a and 2a+1 (a = ADA[13:5], byte enables on ADA[3:0]) and port B reads
// them to {DOB, DOA}.
module DP16KD (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA,
    input  CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB,
    input  CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
    parameter DATA_WIDTH_A = 18;
    parameter DATA_WIDTH_B = 18;
    parameter REGMODE_A = "NOREG";
    parameter REGMODE_B = "NOREG";
    parameter RESETMODE = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A = "0b000";
    parameter CSDECODE_B = "0b000";
    parameter WRITEMODE_A = "NORMAL";
    parameter WRITEMODE_B = "NORMAL";
    parameter CLKAMUX = "CLKA";
    parameter CLKBMUX = "CLKB";
    parameter WID = 0;
    parameter GSR = "ENABLED";
    parameter INIT_DATA = "STATIC";
    parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
    parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
    parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
    parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
    parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
    parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
    parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
    parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
    parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
    parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
    parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
    parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
    parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
    parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
    parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
    parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;

    // Port buses
    wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                       DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                       DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire [2:0]  csa = {CSA2, CSA1, CSA0};
    wire [2:0]  csb = {CSB2, CSB1, CSB0};

    wire clka = CLKA ^ (CLKAMUX == "INV");
    wire clkb = CLKB ^ (CLKBMUX == "INV");
    wire sela = csa == decode(CSDECODE_A);
    wire selb = csb == decode(CSDECODE_B);

    reg [17:0] mem [0:1023];
    reg [17:0] lata = 18'd0, latb = 18'd0;
    reg [17:0] rega = 18'd0, regb = 18'd0;
    reg [17:0] wide_low = 18'd0, wide_high = 18'd0;

    localparam WIDE = DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36;

    function [2:0] decode(input [39:0] text);
        decode = {text[16], text[8], text[0]};
    endfunction

    // Physical row bit of data bit d for the x1, x2 and x4 widths
    function integer data_bit(input integer d);
        data_bit = d < 8 ? d : d + 1;
    endfunction

    function [17:0] read_word(input integer width, input [13:0] addr);
        reg [17:0] row;
        integer b, first;
        begin
            row = mem[addr[13:4]];
            read_word = 18'd0;
            case (width)
                18: read_word = row;
                9: read_word[8:0] = addr[3] ? row[17:9] : row[8:0];
                default: begin
                    first = {28'd0, addr[3:0]} & ~(width - 1);
                    for (b = 0; b < width; b = b + 1)
                        read_word[b] = row[data_bit(first + b)];
                end
            endcase
        end
    endfunction

    task write_word(input integer width, input [13:0] addr, input [17:0] data);
        reg [17:0] row;
        integer b, first;
        begin
            row = mem[addr[13:4]];
            case (width)
                18: begin
                    if (addr[0]) row[8:0] = data[8:0];
                    if (addr[1]) row[17:9] = data[17:9];
                end
                9: if (addr[3]) row[17:9] = data[8:0];
                   else row[8:0] = data[8:0];
                default: begin
                    first = {28'd0, addr[3:0]} & ~(width - 1);
                    for (b = 0; b < width; b = b + 1)
                        row[data_bit(first + b)] = data[b];
                end
            endcase
            mem[addr[13:4]] = row;
        end
    endtask

    // Initial contents
    task load(input integer index, input [319:0] value);
        integer i;
        for (i = 0; i < 16; i = i + 1)
            mem[index * 16 + i] = value[i * 20 +: 18];
    endtask

    initial begin
        load('h00, INITVAL_00); load('h01, INITVAL_01); load('h02, INITVAL_02); load('h03, INITVAL_03);
        load('h04, INITVAL_04); load('h05, INITVAL_05); load('h06, INITVAL_06); load('h07, INITVAL_07);
        load('h08, INITVAL_08); load('h09, INITVAL_09); load('h0A, INITVAL_0A); load('h0B, INITVAL_0B);
        load('h0C, INITVAL_0C); load('h0D, INITVAL_0D); load('h0E, INITVAL_0E); load('h0F, INITVAL_0F);
        load('h10, INITVAL_10); load('h11, INITVAL_11); load('h12, INITVAL_12); load('h13, INITVAL_13);
        load('h14, INITVAL_14); load('h15, INITVAL_15); load('h16, INITVAL_16); load('h17, INITVAL_17);
        load('h18, INITVAL_18); load('h19, INITVAL_19); load('h1A, INITVAL_1A); load('h1B, INITVAL_1B);
        load('h1C, INITVAL_1C); load('h1D, INITVAL_1D); load('h1E, INITVAL_1E); load('h1F, INITVAL_1F);
        load('h20, INITVAL_20); load('h21, INITVAL_21); load('h22, INITVAL_22); load('h23, INITVAL_23);
        load('h24, INITVAL_24); load('h25, INITVAL_25); load('h26, INITVAL_26); load('h27, INITVAL_27);
        load('h28, INITVAL_28); load('h29, INITVAL_29); load('h2A, INITVAL_2A); load('h2B, INITVAL_2B);
        load('h2C, INITVAL_2C); load('h2D, INITVAL_2D); load('h2E, INITVAL_2E); load('h2F, INITVAL_2F);
        load('h30, INITVAL_30); load('h31, INITVAL_31); load('h32, INITVAL_32); load('h33, INITVAL_33);
        load('h34, INITVAL_34); load('h35, INITVAL_35); load('h36, INITVAL_36); load('h37, INITVAL_37);
        load('h38, INITVAL_38); load('h39, INITVAL_39); load('h3A, INITVAL_3A); load('h3B, INITVAL_3B);
        load('h3C, INITVAL_3C); load('h3D, INITVAL_3D); load('h3E, INITVAL_3E); load('h3F, INITVAL_3F);
    end

    // A configuration outside the model stops the run rather than giving wrong data
    initial
        if (!WIDE && (
            !(DATA_WIDTH_A == 1 || DATA_WIDTH_A == 2 || DATA_WIDTH_A == 4 || DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18) ||
            !(DATA_WIDTH_B == 1 || DATA_WIDTH_B == 2 || DATA_WIDTH_B == 4 || DATA_WIDTH_B == 9 || DATA_WIDTH_B == 18)) ||
            (WIDE && (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")) ||
            (REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG") ||
            (WRITEMODE_A != "NORMAL" && WRITEMODE_A != "WRITETHROUGH" && WRITEMODE_A != "READBEFOREWRITE") ||
            (WRITEMODE_B != "NORMAL" && WRITEMODE_B != "WRITETHROUGH" && WRITEMODE_B != "READBEFOREWRITE") ||
            (CLKAMUX != "CLKA" && CLKAMUX != "INV") || (CLKBMUX != "CLKB" && CLKBMUX != "INV")) begin
            $display("DP16KD %m: configuration not modelled (widths %0d/%0d)", DATA_WIDTH_A, DATA_WIDTH_B);
            $finish;
        end

    // Port A
    task port_a;
    begin
        if (WIDE) begin
            if (WEA) begin
                write_word(18, {ada[13:5], 1'b0, 2'b00, ada[1:0]}, dia);
                write_word(18, {ada[13:5], 1'b1, 2'b00, ada[3:2]}, dib);
            end
        end else if (RSTA)
            lata <= 18'd0;
        else if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
            lata <= read_word(DATA_WIDTH_A, ada);
        else if (WRITEMODE_A == "WRITETHROUGH")
            lata <= dia & ~({18{1'b1}} << DATA_WIDTH_A);
        if (WEA && !WIDE)
            write_word(DATA_WIDTH_A, ada, dia);
    end
    endtask

    // Port B
    task port_b;
    begin
        if (WIDE) begin
            wide_low <= RSTB ? 18'd0 : read_word(18, {adb[13:5], 1'b0, 4'd0});
            wide_high <= RSTB ? 18'd0 : read_word(18, {adb[13:5], 1'b1, 4'd0});
        end else if (RSTB)
            latb <= 18'd0;
        else if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
            latb <= read_word(DATA_WIDTH_B, adb);
        else if (WRITEMODE_B == "WRITETHROUGH")
            latb <= dib & ~({18{1'b1}} << DATA_WIDTH_B);
        if (WEB && !WIDE)
            write_word(DATA_WIDTH_B, adb, dib);
    end
    endtask

    generate
        if (RESETMODE == "ASYNC") begin : async_reset
            always @(posedge clka or posedge RSTA)
                if (RSTA) begin
                    lata <= 18'd0;
                    rega <= 18'd0;
                end else begin
                    if (CEA && sela) port_a;
                    if (OCEA) rega <= lata;
                end

            always @(posedge clkb or posedge RSTB)
                if (RSTB) begin
                    latb <= 18'd0;
                    regb <= 18'd0;
                    wide_low <= 18'd0;
                    wide_high <= 18'd0;
                end else begin
                    if (CEB && selb) port_b;
                    if (OCEB) regb <= latb;
                end
        end else begin : sync_reset
            always @(posedge clka) begin
                if (CEA && sela) port_a;
                if (OCEA) rega <= RSTA ? 18'd0 : lata;
            end

            always @(posedge clkb) begin
                if (CEB && selb) port_b;
                if (OCEB) regb <= RSTB ? 18'd0 : latb;
            end
        end
    endgenerate

    wire [17:0] doa = WIDE ? wide_low : REGMODE_A == "OUTREG" ? rega : lata;
    wire [17:0] dob = WIDE ? wide_high : REGMODE_B == "OUTREG" ? regb : latb;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;
endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on DECLFILENAME */
