#!/usr/bin/env python3
"""Run the daq unit tests against copies of the RTL, each with one fault planted.

Fails unless every fault is caught. A fault whose text is no longer found also fails.
"""
import concurrent.futures
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "../../.."))
OUT = os.path.join(ROOT, "build/daq/mutants")

# file, exact text, replacement, make target
FAULTS = [
    ("readout_event.v", "wire [11:0] accepted_x = xcnt_r - {4'd0, latency};",
     "wire [11:0] accepted_x = xcnt_r - {4'd0, latency} + 12'd1;", "readout"),
    ("readout_event.v", ": bcn_r + ORBIT - {4'd0, latency};", ": bcn_r - {4'd0, latency};",
     "readout"),
    ("readout_event.v", "wire [2:0]  offset     = slice_offset >= slices ? slices - 3'd1 : slice_offset;",
     "wire [2:0]  offset     = slice_offset;", "readout"),
    ("readout_event.v", "if (head_flags != 2'b00 || stale != 5'd0) begin",
     "if (head_flags != 2'b00) begin", "readout"),
    ("readout_event.v", "localparam [2:0] SETTLE = 3'd4;", "localparam [2:0] SETTLE = 3'd0;",
     "readout"),
    ("readout_event.v", "wire        take_over = !accept && overflow != 20'd0 && !q_full;",
     "wire        take_over = 1'b0;", "readout"),
    ("slice_buffer.v", "wire [8:0] frame_addr = xnum[8:0] - DELAY_ADDR;",
     "wire [8:0] frame_addr = xnum[8:0] - DELAY_ADDR + 9'd1;", "readout"),
    ("slice_buffer.v", "future     <= age[11] || age < ready_age;",
     "future     <= age[11] || age < ready_age - 12'd1;", "readout"),
    ("slice_buffer.v", "unrecorded <= age > {2'b00, recorded};", "unrecorded <= 1'b0;",
     "readout"),
    ("slice_buffer.v", "ring_error <= {ring_error[FRAME_DELAY-2:0], ~&ok};",
     "ring_error <= {ring_error[FRAME_DELAY-2:0], 1'b0};", "readout"),
    ("slice_buffer.v", "fvalid ? frame : IDLE_FRAME", "frame", "readout"),
    ("readout.v", "reset_sync u_copy_rst (.clk(clk_a), .arst(clear | rst_a), .rst(copy_rst));",
     "reset_sync u_copy_rst (.clk(clk_a), .arst(rst_a), .rst(copy_rst));", "readout"),
    ("playspy.v", "wire [11:0] crossing_after_next = xnum + 12'd2;",
     "wire [11:0] crossing_after_next = xnum + 12'd1;", "playspy"),
    ("playspy.v", "wire [9:0] spy_frame_at = frame_entry[10*FRAME_DELAY-1 -: 10];",
     "wire [9:0] spy_frame_at = frame_entry[10*FRAME_DELAY-11 -: 10];", "playspy"),
    ("playspy.v", "if (play_next_entry == 10'd1023 && !play_mode[1])",
     "if (play_next_entry == 10'd1023)", "playspy"),
    ("playspy.v", "play_on        <= play_next_on && play_mode != 2'd0;",
     "play_on        <= play_next_on;", "playspy"),
    ("playspy.v", "spy_done <= spy_started && !spy_on && frame_on == {FRAME_DELAY{1'b0}};",
     "spy_done <= spy_started && !spy_on;", "playspy"),
    ("playspy.v", "mem[addr[9:0]] <= wdata;",
     "mem[host_addr[9:0]] <= wdata;", "playspy"),
    ("playspy.v", ".d   ({spy_word_we, spy_entry, link_word[10*GROUP*g +: 10*GROUP]}),",
     ".d   ({spy_word_we, spy_entry + 10'd1, link_word[10*GROUP*g +: 10*GROUP]}),", "playspy"),
]

READOUT = ["readout.v", "readout_event.v", "slice_buffer.v", "readout_fifo.v"]
COMMON = [os.path.join(ROOT, "rtl/common", f) for f in ("reset_sync.v", "sync_bit.v")]


def run(index, fault):
    name, text, replacement, target = fault
    work = os.path.join(OUT, str(index))
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl/daq"), os.path.join(work, "rtl"))
    path = os.path.join(work, "rtl", name)
    with open(path) as f:
        source = f.read()
    if source.count(text) != 1:
        return index, False, f"{name}: text found {source.count(text)} times: {text}"
    with open(path, "w") as f:
        f.write(source.replace(text, replacement))
    readout = " ".join([os.path.join(work, "rtl", f) for f in READOUT] + COMMON)
    result = subprocess.run(
        ["make", "-s", "-C", HERE, target, f"BUILD={work}/build", f"READOUT={readout}",
         f"PLAYSPY={os.path.join(work, 'rtl', 'playspy.v')}"],
        capture_output=True, text=True)
    caught = result.returncode != 0
    return index, caught, f"{name}: {replacement}"


def main():
    with concurrent.futures.ThreadPoolExecutor(max_workers=6) as pool:
        results = sorted(pool.map(lambda item: run(*item), enumerate(FAULTS)))
    missed = 0
    for index, caught, what in results:
        print(f"{'caught' if caught else 'MISSED'} {index}: {what}")
        missed += not caught
    print(f"{len(results) - missed} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
