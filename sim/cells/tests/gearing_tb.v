// Self-test of the gearing start: ECLKSYNCB, CLKDIVF, IDDRX2F and ODDRX2F released with the
// edge clock stopped and with it running
`timescale 1ps / 1ps

module gearing_tb;
    localparam integer HALF = 2000;
    localparam integer EDGES = 1 << 16;

    reg  eclk_src = 1'b0;
    reg  stop = 1'b0;
    reg  div_rst = 1'b1;
    reg  gear_rst = 1'b1;
    reg  d = 1'b0;
    reg  [3:0] out_word = 4'd0;
    wire eclk, sclk, pin;
    wire [3:0] q;

    ECLKSYNCB u_sync (.ECLKI(eclk_src), .STOP(stop), .ECLKO(eclk));
    CLKDIVF #(.DIV("2.0")) u_div (.CLKI(eclk), .RST(div_rst), .ALIGNWD(1'b0), .CDIVX(sclk));
    IDDRX2F u_in (.D(d), .SCLK(sclk), .ECLK(eclk), .RST(gear_rst), .ALIGNWD(1'b0),
                  .Q3(q[3]), .Q2(q[2]), .Q1(q[1]), .Q0(q[0]));
    ODDRX2F u_out (.SCLK(sclk), .ECLK(eclk), .RST(gear_rst), .D3(out_word[3]), .D2(out_word[2]),
                   .D1(out_word[1]), .D0(out_word[0]), .Q(pin));

    always #HALF eclk_src = ~eclk_src;

    // Edge k of eclk_src is at k x HALF. Input bit k is centred on edge k.
    function stream_bit;
        input integer k;
        stream_bit = ((k * 7919 + (k >> 3) * 104729) >> 2) & 1;
    endfunction

    integer k_in = 0;
    initial begin
        #(HALF / 2);
        forever begin
            d = stream_bit(k_in);
            #HALF k_in = k_in + 1;
        end
    end

    integer errors = 0;

    // Edge-clock pulses
    // Every high pulse of ECLKO must last exactly HALF, so STOP never cuts one short.
    realtime rise_at = -1.0;
    always @(posedge eclk) rise_at = $realtime;
    always @(negedge eclk)
        if (rise_at >= 0.0 && $realtime - rise_at != HALF) begin
            errors = errors + 1;
            $display("FAIL runt on ECLKO at %0t: high for %0t", $time, $realtime - rise_at);
        end

    // Words at SCLK
    // sclk_edge is the eclk_src edge at which SCLK last rose. The input word handed over
    // there is compared one SCLK cycle later, the output word is set just after it.
    integer sclk_edge = 0;
    integer rises = 0;
    reg [3:0] in_word [0:EDGES-1];
    reg       out_bit [0:EDGES-1];
    reg [3:0] sent_word [0:EDGES-1];
    integer   word_edge [0:4095];

    always @(posedge sclk) begin
        sclk_edge = $realtime / HALF;
        word_edge[rises % 4096] = sclk_edge;
        rises = rises + 1;
        #1;
        in_word[sclk_edge % EDGES] = q;
        out_word = ((sclk_edge * 40503) >> 5) & 15;
        sent_word[sclk_edge % EDGES] = out_word;
    end

    integer pin_edge;

    always @(eclk) begin
        pin_edge = $realtime / HALF;
        #(HALF / 2);
        out_bit[pin_edge % EDGES] = pin;
    end

    // The input word handed over at the SCLK rise of edge e holds bits e + offset to
    // e + offset + 3, and the output word set after edge e leaves on edges e + lag to
    // e + lag + 3. Each is taken from 32 words in a row, 999 for none.
    function integer input_offset;
        input integer first;
        integer c, n, b, e, ok;
        begin
            input_offset = 999;
            for (c = -24; c <= 0; c = c + 1) begin
                ok = 1;
                for (n = first; n < first + 32; n = n + 1) begin
                    e = word_edge[n % 4096];
                    for (b = 0; b < 4; b = b + 1)
                        if (in_word[e % EDGES][b] !== stream_bit(e + c + b))
                            ok = 0;
                end
                if (ok && input_offset == 999)
                    input_offset = c;
            end
        end
    endfunction

    function integer output_lag;
        input integer first;
        integer l, n, b, e, ok;
        begin
            output_lag = 999;
            for (l = 0; l <= 24; l = l + 1) begin
                ok = 1;
                for (n = first; n < first + 32; n = n + 1) begin
                    e = word_edge[n % 4096];
                    for (b = 0; b < 4; b = b + 1)
                        if (out_bit[(e + l + b) % EDGES] !== sent_word[e % EDGES][b])
                            ok = 0;
                end
                if (ok && output_lag == 999)
                    output_lag = l;
            end
        end
    endfunction

    integer offset, lag, first_rise_edge, restart_edge, doc_offset, doc_lag;

    task measure;
        integer first;
        begin
            repeat (8) @(posedge sclk);
            first = rises;
            repeat (40) @(posedge sclk);
            offset = input_offset(first);
            lag = output_lag(first);
        end
    endtask

    // Sequence: stop, release the divider and the gearing, restart
    task start_stopped;
        input late;
        begin
            @(negedge eclk_src) stop = 1'b1;
            repeat (4) @(negedge eclk_src);
            u_div.late_start = late;
            div_rst = 1'b1;
            gear_rst = 1'b1;
            repeat (2) @(negedge eclk_src);
            #(HALF / 3) div_rst = 1'b0;
            repeat (3) @(negedge eclk_src);
            #(HALF / 5) gear_rst = 1'b0;
            repeat (3) @(negedge eclk_src);
            stop = 1'b0;
            restart_edge = -1;
            @(posedge eclk) restart_edge = $realtime / HALF;
            @(posedge sclk) first_rise_edge = $realtime / HALF;
            if (first_rise_edge - restart_edge != (late ? 2 : 0)) begin
                errors = errors + 1;
                $display("FAIL CLKDIVF %0s start: first SCLK rise %0d edges after the restart",
                         late ? "late" : "early", first_rise_edge - restart_edge);
            end
            measure;
        end
    endtask

    // The design's old order: divider released first, the gearing later from SCLK, with
    // the edge clock running
    task start_running;
        begin
            u_div.late_start = 1'b0;
            div_rst = 1'b1;
            gear_rst = 1'b1;
            repeat (4) @(negedge eclk_src);
            div_rst = 1'b0;
            repeat (6) @(posedge sclk);
            gear_rst <= 1'b0;
            measure;
        end
    endtask

    integer trial, seen_doc, seen_shift, seen_out_doc, seen_out_shift;

    initial begin
        // Documented start, from either divider start and either restart edge
        doc_offset = 999;
        doc_lag = 999;
        for (trial = 0; trial < 6; trial = trial + 1) begin
            if (trial % 3 == 2)
                #(HALF);
            start_stopped(trial % 2);
            $display("stopped release %0d: input offset %0d, output lag %0d", trial, offset, lag);
            if (trial == 0) begin
                doc_offset = offset;
                doc_lag = lag;
            end
            if (offset == 999 || offset != doc_offset || lag == 999 || lag != doc_lag) begin
                errors = errors + 1;
                $display("FAIL stopped release %0d: word phase not the documented one", trial);
            end
        end

        // Running release: either phase, the shifted one two bits earlier, both seen
        seen_doc = 0;
        seen_shift = 0;
        seen_out_doc = 0;
        seen_out_shift = 0;
        for (trial = 0; trial < 12; trial = trial + 1) begin
            start_running;
            $display("running release %0d: input offset %0d, output lag %0d", trial, offset, lag);
            if (offset == doc_offset)
                seen_doc = seen_doc + 1;
            else if (offset == doc_offset - 2)
                seen_shift = seen_shift + 1;
            else begin
                errors = errors + 1;
                $display("FAIL running release %0d: input offset %0d", trial, offset);
            end
            if (lag == doc_lag)
                seen_out_doc = seen_out_doc + 1;
            else if (lag == doc_lag - 2)
                seen_out_shift = seen_out_shift + 1;
            else begin
                errors = errors + 1;
                $display("FAIL running release %0d: output lag %0d", trial, lag);
            end
        end
        $display("running releases: input %0d documented, %0d shifted; output %0d documented, %0d shifted",
                 seen_doc, seen_shift, seen_out_doc, seen_out_shift);
        if (seen_doc == 0 || seen_shift == 0 || seen_out_doc == 0 || seen_out_shift == 0) begin
            errors = errors + 1;
            $display("FAIL a running release does not reach both word phases");
        end

        if (errors == 0)
            $display("PASS gearing");
        else
            $display("FAIL gearing, %0d errors", errors);
        $finish;
    end
endmodule
