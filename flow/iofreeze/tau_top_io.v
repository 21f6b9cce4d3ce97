// I/O-only stand-in for tau_top: its ports, every I/O cell and the clock network
module tau_top_io (
    input  wire        clk_bunch,
    input  wire        clk_osc,
    input  wire [17:0] lnk_l,
    input  wire [17:0] lnk_r,
    output wire [3:0]  out_p,
    input  wire        l1a,
    input  wire        bcr,
    input  wire [23:1] vme_a,
    input  wire        vme_ds0_n,
    input  wire        vme_write_n,
    input  wire        vme_sysreset_n,
    output wire        vme_dtack_n,
    output wire        vme_buf_dir,
    output wire        vme_buf_oe_n,
    inout  wire [15:0] vme_d,
    output wire [19:0] ro_d,
    output wire        ro_dav,
    output wire        ro_strobe,
    input  wire [4:0]  ga_slot,
    input  wire [3:0]  ga_crate,
    output wire [4:0]  led
);

    genvar i;

    // Clock network
    wire clk_b, clk_o, eclk_l, eclk_r, clk_ll, clk_lr, clk_a, c40_l, c40_a;
    wire lock_l, lock_a;
    reg  [7:0] control;
    wire       gear_rst_l, gear_rst_r;

    tau_clocks u_clocks (
        .pin_bunch   (clk_bunch),
        .pin_osc     (clk_osc),
        .ref_sel     (control[0]),
        .pll_rst     (control[1]),
        .eclk_stop_l (control[2]),
        .eclk_stop_r (control[3]),
        .cdiv_rst_l  (control[4]),
        .cdiv_rst_r  (control[5]),
        .release_fall_l (control[6]),
        .release_fall_r (control[7]),
        .gear_rst_l  (gear_rst_l),
        .gear_rst_r  (gear_rst_r),
        .clk_b       (clk_b),
        .clk_o       (clk_o),
        .eclk_l      (eclk_l),
        .eclk_r      (eclk_r),
        .clk_ll      (clk_ll),
        .clk_lr      (clk_lr),
        .clk_a       (clk_a),
        .c40_l       (c40_l),
        .c40_a       (c40_a),
        .lock_l      (lock_l),
        .lock_a      (lock_a)
    );

    // Resets
    wire rst_o, rst_b, rst_ll, rst_lr, rst_a;

    reset_sync reset_o  (.clk(clk_o),  .arst(~vme_sysreset_n),  .rst(rst_o));
    reset_sync reset_b  (.clk(clk_b),  .arst(rst_o),            .rst(rst_b));
    reset_sync reset_ll (.clk(clk_ll), .arst(rst_o | ~lock_l),  .rst(rst_ll));
    reset_sync reset_lr (.clk(clk_lr), .arst(rst_o | ~lock_l),  .rst(rst_lr));
    reset_sync reset_a  (.clk(clk_a),  .arst(rst_o | ~lock_a),  .rst(rst_a));

    // Host bus, oscillator domain
    reg  [23:1] address;
    reg  [15:0] data_in;
    reg  [15:0] data_out;
    reg  [2:0]  strobe;
    reg         writing;
    reg         selected;
    reg         reading;
    reg         acknowledge;
    wire [7:0]  status_o;

    always @(posedge clk_o or posedge rst_o)
        if (rst_o) begin
            address     <= 23'd0;
            data_in     <= 16'd0;
            data_out    <= 16'd0;
            strobe      <= 3'd0;
            writing     <= 1'b0;
            selected    <= 1'b0;
            reading     <= 1'b0;
            acknowledge <= 1'b0;
            control     <= 8'd0;
        end else begin
            address     <= vme_a;
            data_in     <= vme_d;
            strobe      <= {strobe[1:0], ~vme_ds0_n};
            writing     <= ~vme_write_n;
            selected    <= address[23:19] == ga_slot && address[18:15] == ga_crate;
            reading     <= strobe[2] && selected && !writing;
            acknowledge <= strobe[2] && selected;
            data_out    <= {status_o, status_o} ^ address[16:1];
            if (strobe[2] && !strobe[1] && selected && writing)
                control <= data_in[7:0] ^ data_in[15:8];
        end

    assign vme_d        = reading ? data_out : 16'bz;
    assign vme_dtack_n  = acknowledge ? 1'b0 : 1'bz;
    assign vme_buf_dir  = reading;
    assign vme_buf_oe_n = !(strobe[2] && selected);

    // Bunch domain: trigger inputs, crossing counter, start toggle, readout
    wire        l1a_fall, bcr_fall;
    reg  [1:0]  trigger;
    reg  [11:0] crossing;
    reg         start_t;
    reg  [19:0] frame;
    reg         available;
    wire [3:0]  array_b;

    always @(posedge clk_b or posedge rst_b)
        if (rst_b) begin
            trigger   <= 2'd0;
            crossing  <= 12'd0;
            start_t   <= 1'b0;
            frame     <= 20'd0;
            available <= 1'b0;
        end else begin
            trigger   <= {l1a_fall, bcr_fall};
            crossing  <= trigger[0] ? 12'd0 : crossing + 12'd1;
            if (crossing[3:0] == 4'd0)
                start_t <= !start_t;
            frame     <= {crossing, array_b, frame[3:0] ^ array_b};
            available <= trigger[1];
        end

    trigger_capture trigger_cells (
        .clk_b    (clk_b),
        .l1a_pin  (l1a),
        .bcr_pin  (bcr),
        .l1a_fall (l1a_fall),
        .bcr_fall (bcr_fall)
    );

    readout_launch readout_cells (
        .clk_b     (clk_b),
        .rst_b     (rst_b),
        .frame     (frame),
        .available (available),
        .ro_d      (ro_d),
        .ro_dav    (ro_dav),
        .ro_strobe (ro_strobe)
    );

    // Start capture half a crossing from the launch
    reg start_c40_l, start_c40_a;

    always @(negedge c40_l)
        start_c40_l <= start_t;

    always @(negedge c40_a)
        start_c40_a <= start_t;

    // Left receivers
    wire [71:0] word_l;
    wire [17:0] flag_l;
    reg  [7:0]  tick_l;
    reg  [11:0] fold_stage_l;
    reg  [4:0]  fold_l;
    wire        start_ll;

    sync_bit sync_start_ll (.clk(clk_ll), .d(start_c40_l), .q(start_ll));

    always @(posedge clk_ll or posedge rst_ll)
        if (rst_ll) begin
            tick_l       <= 8'd0;
            fold_stage_l <= 12'd0;
            fold_l       <= 5'd0;
        end else begin
            tick_l       <= tick_l + 8'd1;
            fold_stage_l <= {fold6(word_l[71:48]), fold6(word_l[47:24]), fold6(word_l[23:0])};
            fold_l       <= {(|flag_l) ^ start_ll,
                             fold_stage_l[11:8] ^ fold_stage_l[7:4] ^ fold_stage_l[3:0]};
        end

    generate
        for (i = 0; i < 18; i = i + 1) begin : receiver_l
            wire delayed;

            DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
                .A(lnk_l[i]), .LOADN(!rst_ll), .MOVE(tick_l[7:3] == 5'd0),
                .DIRECTION(tick_l[0]), .Z(delayed), .CFLAG(flag_l[i]));
            IDDRX2F deserializer (
                .D(delayed), .SCLK(clk_ll), .ECLK(eclk_l), .RST(gear_rst_l), .ALIGNWD(tick_l[7]),
                .Q3(word_l[4*i+3]), .Q2(word_l[4*i+2]), .Q1(word_l[4*i+1]), .Q0(word_l[4*i]));
        end
    endgenerate

    // Right receivers
    wire [71:0] word_r;
    wire [17:0] flag_r;
    reg  [7:0]  tick_r;
    reg  [11:0] fold_stage_r;
    reg  [4:0]  fold_r;

    always @(posedge clk_lr or posedge rst_lr)
        if (rst_lr) begin
            tick_r       <= 8'd0;
            fold_stage_r <= 12'd0;
            fold_r       <= 5'd0;
        end else begin
            tick_r       <= tick_r + 8'd1;
            fold_stage_r <= {fold6(word_r[71:48]), fold6(word_r[47:24]), fold6(word_r[23:0])};
            fold_r       <= {|flag_r, fold_stage_r[11:8] ^ fold_stage_r[7:4] ^ fold_stage_r[3:0]};
        end

    generate
        for (i = 0; i < 18; i = i + 1) begin : receiver_r
            wire delayed;

            DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
                .A(lnk_r[i]), .LOADN(!rst_lr), .MOVE(tick_r[7:3] == 5'd0),
                .DIRECTION(tick_r[0]), .Z(delayed), .CFLAG(flag_r[i]));
            IDDRX2F deserializer (
                .D(delayed), .SCLK(clk_lr), .ECLK(eclk_r), .RST(gear_rst_r), .ALIGNWD(tick_r[7]),
                .Q3(word_r[4*i+3]), .Q2(word_r[4*i+2]), .Q1(word_r[4*i+1]), .Q0(word_r[4*i]));
        end
    endgenerate

    // Array domain
    wire [4:0] fold_l_a, fold_r_a;
    wire       start_a;
    reg  [3:0] result;

    sync_bit sync_start_a (.clk(clk_a), .d(start_c40_a), .q(start_a));

    generate
        for (i = 0; i < 5; i = i + 1) begin : array_sync
            sync_bit sync_l (.clk(clk_a), .d(fold_l[i]), .q(fold_l_a[i]));
            sync_bit sync_r (.clk(clk_a), .d(fold_r[i]), .q(fold_r_a[i]));
        end
    endgenerate

    always @(posedge clk_a or posedge rst_a)
        if (rst_a)
            result <= 4'd0;
        else
            result <= {result[2:0], result[3] ^ start_a ^ fold_l_a[4] ^ fold_r_a[4]}
                      ^ fold_l_a[3:0] ^ fold_r_a[3:0];

    generate
        for (i = 0; i < 4; i = i + 1) begin : result_sync
            sync_bit sync_b (.clk(clk_b), .d(result[i]), .q(array_b[i]));
        end
    endgenerate

    // Output pairs, right link domain
    wire [4:0]  fold_l_r;
    wire [3:0]  result_r;
    reg  [15:0] frame_out;

    generate
        for (i = 0; i < 5; i = i + 1) begin : output_sync_l
            sync_bit sync_l (.clk(clk_lr), .d(fold_l[i]), .q(fold_l_r[i]));
        end
        for (i = 0; i < 4; i = i + 1) begin : output_sync_a
            sync_bit sync_a (.clk(clk_lr), .d(result[i]), .q(result_r[i]));
        end
    endgenerate

    always @(posedge clk_lr or posedge rst_lr)
        if (rst_lr)
            frame_out <= 16'd0;
        else
            frame_out <= {fold_r[3:0], fold_l_r[3:0] ^ {4{fold_l_r[4]}}, result_r, tick_r[3:0]};

    generate
        for (i = 0; i < 4; i = i + 1) begin : transmitter
            ODDRX2F serializer (
                .SCLK(clk_lr), .ECLK(eclk_r), .RST(gear_rst_r),
                .D3(frame_out[4*i+3]), .D2(frame_out[4*i+2]), .D1(frame_out[4*i+1]), .D0(frame_out[4*i]),
                .Q(out_p[i]));
        end
    endgenerate

    // Status into the oscillator domain
    wire [4:0] fold_l_o, fold_r_o;
    wire       lock_l_o, lock_a_o, start_b_o;

    sync_bit sync_lock_l (.clk(clk_o), .d(lock_l), .q(lock_l_o));
    sync_bit sync_lock_a (.clk(clk_o), .d(lock_a), .q(lock_a_o));
    sync_bit sync_start  (.clk(clk_o), .d(start_t), .q(start_b_o));

    generate
        for (i = 0; i < 5; i = i + 1) begin : status_sync
            sync_bit sync_l (.clk(clk_o), .d(fold_l[i]), .q(fold_l_o[i]));
            sync_bit sync_r (.clk(clk_o), .d(fold_r[i]), .q(fold_r_o[i]));
        end
    endgenerate

    assign status_o = {lock_l_o, lock_a_o, start_b_o, fold_l_o[4:3] ^ fold_r_o[4:3], fold_l_o[2:0] ^ fold_r_o[2:0]};
    assign led      = {lock_l_o, lock_a_o, start_b_o, fold_l_o[4], fold_r_o[4]};

    // Parity of six deserialized nibbles
    function [3:0] fold6;
        input [23:0] nibbles;
        fold6 = nibbles[23:20] ^ nibbles[19:16] ^ nibbles[15:12]
              ^ nibbles[11:8] ^ nibbles[7:4] ^ nibbles[3:0];
    endfunction

endmodule
