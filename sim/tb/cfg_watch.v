// Watcher bound into every cfg_sync: where in the array cycle pattern a copy arrives

// The slot ends are the load strobe (xlast in the array domain, which ends slots of three
// and two cycles), so the phase of a cycle follows from the length of the slot before it.
// A copy arrives in the first cycle in which the synchronized request differs from the
// last one taken.
module cfg_watch (
    input wire clk_f,
    input wire load_f,
    input wire request,
    input wire seen
);
    import "DPI-C" context function int watch_cfg_attach();
    import "DPI-C" function void watch_cfg_event(input int handle, input int taken, input int cycle,
                                                 input int previous);

    int handle = 0;
    int cycle = 0;
    int previous = 0;
    reg waiting = 1'b0;

    initial handle = watch_cfg_attach();

    always @(posedge clk_f) begin
        if (request != seen && !waiting)
            watch_cfg_event(handle, 0, cycle, previous);
        if (load_f && request != seen)
            watch_cfg_event(handle, 1, cycle, previous);
        waiting <= request != seen && !load_f;
        if (load_f) begin
            previous <= cycle + 1;
            cycle    <= 0;
        end else
            cycle <= cycle + 1;
    end
endmodule

bind cfg_sync cfg_watch u_cfg_watch (
    .clk_f   (clk_f),
    .load_f  (load_f),
    .request (req_sync[1]),
    .seen    (req_seen)
);
