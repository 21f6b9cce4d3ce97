// Self-test of the DP16KD model: initial contents, widths, byte enables, write modes, registers
`timescale 1ps / 1ps

module dp16kd_ram #(
    parameter WIDTH_A = 18,
    parameter WIDTH_B = 18,
    parameter MODE_A = "NORMAL",
    parameter REG_B = "NOREG",
    parameter CLK_B = "CLKB",
    parameter [319:0] INIT = 320'h0
) (
    input         clk,
    input  [13:0] ada, adb,
    input  [17:0] dia,
    input         wea, rstb,
    output [17:0] doa, dob
);
    DP16KD #(
        .DATA_WIDTH_A(WIDTH_A), .DATA_WIDTH_B(WIDTH_B), .WRITEMODE_A(MODE_A), .REGMODE_B(REG_B),
        .CLKBMUX(CLK_B), .INITVAL_00(INIT)
    ) ram (
        .DIA17(dia[17]), .DIA16(dia[16]), .DIA15(dia[15]), .DIA14(dia[14]), .DIA13(dia[13]),
        .DIA12(dia[12]), .DIA11(dia[11]), .DIA10(dia[10]), .DIA9(dia[9]), .DIA8(dia[8]),
        .DIA7(dia[7]), .DIA6(dia[6]), .DIA5(dia[5]), .DIA4(dia[4]), .DIA3(dia[3]), .DIA2(dia[2]),
        .DIA1(dia[1]), .DIA0(dia[0]),
        .ADA13(ada[13]), .ADA12(ada[12]), .ADA11(ada[11]), .ADA10(ada[10]), .ADA9(ada[9]),
        .ADA8(ada[8]), .ADA7(ada[7]), .ADA6(ada[6]), .ADA5(ada[5]), .ADA4(ada[4]), .ADA3(ada[3]),
        .ADA2(ada[2]), .ADA1(ada[1]), .ADA0(ada[0]),
        .CEA(1'b1), .OCEA(1'b1), .CLKA(clk), .WEA(wea), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .DOA17(doa[17]), .DOA16(doa[16]), .DOA15(doa[15]), .DOA14(doa[14]), .DOA13(doa[13]),
        .DOA12(doa[12]), .DOA11(doa[11]), .DOA10(doa[10]), .DOA9(doa[9]), .DOA8(doa[8]),
        .DOA7(doa[7]), .DOA6(doa[6]), .DOA5(doa[5]), .DOA4(doa[4]), .DOA3(doa[3]), .DOA2(doa[2]),
        .DOA1(doa[1]), .DOA0(doa[0]),
        .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
        .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
        .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
        .ADB13(adb[13]), .ADB12(adb[12]), .ADB11(adb[11]), .ADB10(adb[10]), .ADB9(adb[9]),
        .ADB8(adb[8]), .ADB7(adb[7]), .ADB6(adb[6]), .ADB5(adb[5]), .ADB4(adb[4]), .ADB3(adb[3]),
        .ADB2(adb[2]), .ADB1(adb[1]), .ADB0(adb[0]),
        .CEB(1'b1), .OCEB(1'b1), .CLKB(clk), .WEB(1'b0), .RSTB(rstb),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .DOB17(dob[17]), .DOB16(dob[16]), .DOB15(dob[15]), .DOB14(dob[14]), .DOB13(dob[13]),
        .DOB12(dob[12]), .DOB11(dob[11]), .DOB10(dob[10]), .DOB9(dob[9]), .DOB8(dob[8]),
        .DOB7(dob[7]), .DOB6(dob[6]), .DOB5(dob[5]), .DOB4(dob[4]), .DOB3(dob[3]), .DOB2(dob[2]),
        .DOB1(dob[1]), .DOB0(dob[0])
    );
endmodule

module dp16kd_tb;
    // Rows 0 and 1 of the first INITVAL, each in a 20-bit slot
    localparam [319:0] INIT = {280'h0, 2'b00, 18'h2C3A5, 2'b00, 18'h15A3C};

    reg         clk = 1'b0;
    reg  [13:0] ada = 14'd0;
    reg  [13:0] adb = 14'd0;
    reg  [17:0] dia = 18'd0;
    reg         wea = 1'b0;
    reg         rstb = 1'b0;
    wire [17:0] doa_n, dob_n, doa_t, doa_r, dob_r, doa_4, dob_4, dob_i, doa_w, dob_w;
    integer     errors = 0;

    always #5000 clk = ~clk;

    // x18 writes with x9 reads, NORMAL
    dp16kd_ram #(.WIDTH_A(18), .WIDTH_B(9), .INIT(INIT)) normal (
        .clk(clk), .ada(ada), .adb(adb), .dia(dia), .wea(wea), .rstb(rstb), .doa(doa_n), .dob(dob_n));

    // WRITETHROUGH, and READBEFOREWRITE with an output register on B
    dp16kd_ram #(.MODE_A("WRITETHROUGH"), .INIT(INIT)) through (
        .clk(clk), .ada(ada), .adb(adb), .dia(dia), .wea(wea), .rstb(1'b0), .doa(doa_t), .dob());
    dp16kd_ram #(.MODE_A("READBEFOREWRITE"), .REG_B("OUTREG"), .INIT(INIT)) old_read (
        .clk(clk), .ada(ada), .adb(adb), .dia(dia), .wea(wea), .rstb(1'b0), .doa(doa_r), .dob(dob_r));

    // x4 writes with x18 reads, and B on the inverted clock
    dp16kd_ram #(.WIDTH_A(4), .WIDTH_B(18)) nibble (
        .clk(clk), .ada(ada), .adb(adb), .dia(dia), .wea(wea), .rstb(1'b0), .doa(doa_4), .dob(dob_4));
    dp16kd_ram #(.CLK_B("INV"), .INIT(INIT)) inverted (
        .clk(clk), .ada(ada), .adb(adb), .dia(dia), .wea(1'b0), .rstb(1'b0), .doa(), .dob(dob_i));

    // x36: A writes, B reads two rows
    dp16kd_ram #(.WIDTH_A(36), .WIDTH_B(36), .INIT(INIT)) wide (
        .clk(clk), .ada(ada), .adb(adb), .dia(dia), .wea(wea), .rstb(1'b0), .doa(doa_w), .dob(dob_w));

    task check(input [17:0] seen, input [17:0] expected, input [8*24-1:0] what);
        if (seen !== expected) begin
            errors = errors + 1;
            $display("FAIL %0s: %h, expected %h", what, seen, expected);
        end
    endtask

    task step;
        begin
            @(posedge clk);
            #1000;
        end
    endtask

    initial begin
        // Initial contents, by row and by half row
        ada = 14'h0010; adb = 14'h0008;
        step;
        check(doa_n, 18'h2C3A5, "x18 read of row 1");
        check(dob_n, 18'h15A3C >> 9, "x9 read of row 0 high");
        check(doa_w, 18'h15A3C, "x36 low half");
        check(dob_w, 18'h2C3A5, "x36 high half");
        adb = 14'h0018;
        step;
        check(dob_n, 18'h2C3A5 >> 9, "x9 read of row 1 high");
        adb = 14'h0010;
        step;
        check(dob_n, 18'h2C3A5 & 18'h1FF, "x9 read of row 1 low");
        check(dob_r, 18'h2C3A5, "x18 OUTREG read");

        // Inverted clock reads half a cycle after the rising edge
        @(negedge clk) #1000;
        adb = 14'h0000;
        @(posedge clk) #1000;
        check(dob_i, 18'h2C3A5, "inverted clock before");
        @(negedge clk) #1000;
        check(dob_i, 18'h15A3C, "inverted clock after");

        // Byte enable 0 only, then the write modes
        ada = 14'h0011; dia = 18'h3FFFF; wea = 1'b1;
        step;
        wea = 1'b0;
        check(doa_n, 18'h2C3A5, "NORMAL keeps the read");
        check(doa_t, 18'h3FFFF, "WRITETHROUGH");
        check(doa_r, 18'h2C3A5, "READBEFOREWRITE");
        step;
        check(doa_n, 18'h2C3A5 | 18'h1FF, "byte enable 0");

        // Nibbles skip the parity bits
        ada = 14'h000C; dia = 18'h0000F; wea = 1'b1;
        step;
        ada = 14'h0010; dia = 18'h00005;
        step;
        wea = 1'b0; adb = 14'h0000;
        step;
        check(dob_4, 18'h1E000, "x4 nibble 3 of row 0");
        adb = 14'h0010;
        step;
        check(dob_4, 18'h00005, "x4 nibble 0 of row 1");

        // x36 write of the low two bytes of word 1
        ada = 14'h0023; dia = 18'h3FFFF; wea = 1'b1;
        step;
        wea = 1'b0; adb = 14'h0020;
        step;
        check(doa_w, 18'h3FFFF, "x36 write, low half");
        check(dob_w, 18'h00000, "x36 write, high half");

        // Synchronous reset of the B output
        rstb = 1'b1;
        step;
        rstb = 1'b0;
        check(dob_n, 18'h0, "reset");

        if (errors == 0)
            $display("PASS dp16kd");
        else
            $display("FAIL dp16kd, %0d errors", errors);
        $finish;
    end
endmodule
