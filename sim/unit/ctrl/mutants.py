#!/usr/bin/env python3
"""Run the testbenches against copies of the RTL, each with one fault planted.

Fails unless every fault is caught. A fault whose line is no longer found also fails.
"""
import argparse
import glob
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "../../.."))

# file, exact text, replacement, testbench
FAULTS = [
    ("common/cfg_sync.v", "wire take = load_f && req_sync[1] != req_seen;",
     "wire take = req_sync[1] != req_seen;", "tb_sync"),
    ("common/stat_sync.v", "if (started) begin", "if (1'b1) begin", "tb_sync"),
    ("common/cfg_sync.v", "reset_sync u_rst_f (.clk(clk_f), .arst(rst_o | rst_f), .rst(hs_rst_f));",
     "reset_sync u_rst_f (.clk(clk_f), .arst(rst_o), .rst(hs_rst_f));", "tb_sync"),
    ("ctrl/bunch_timebase.v", "if (!xcnt_next[0]) begin", "if (xcnt_next[0]) begin", "tb_timebase"),
    ("ctrl/vme_slave.v", "parameter BUS_WAIT = 6", "parameter BUS_WAIT = 9", "tb_vme"),
    ("ctrl/vme_slave.v", "wire ack_ok   = bus_ack && bus_ack_tag == bus_tag;",
     "wire ack_ok   = bus_ack;", "tb_vme"),
    ("ctrl/sequencer.v", "wire       lock_stable = lock_run > {1'b0, lock_time};",
     "wire       lock_stable = locked;", "tb_host"),
    ("ctrl/regfile.v", "pending_dead <= bus_re && is_down;", "pending_dead <= 1'b0;", "tb_host"),
    ("ctrl/sequencer.v",
     "start_park <= pre_rel || state == S_HOLD || state == S_RELEASE && cyc < 3 * STEP;",
     "start_park <= 1'b0;", "tb_host"),
    ("ctrl/regfile.v", "stg_we <= bus_we && !is_down && sel_stg;", "stg_we <= bus_we && sel_stg;",
     "tb_host"),
    ("ctrl/host_top.v", "assign mem_addr = vme_a[16:1];", "assign mem_addr = bus_addr[15:0];",
     "tb_host"),
    ("ctrl/vme_slave.v", "assign bus_open = state == IDLE;", "assign bus_open = state != IDLE;", "tb_host"),
    ("common/cfg_sync.v", "assign busy_o = !idle;", "assign busy_o = 1'b0;", "tb_sync"),
    ("common/stat_words.v", "index <= index == LAST ? {AW{1'b0}} : index + 1'b1;",
     "index <= index == LAST ? {AW{1'b0}} : index + 2'd2;", "tb_sync"),
    ("common/stat_words.v", "if (sent_index == LAST)", "if (sent_index == {AW{1'b0}})", "tb_sync"),
    ("ctrl/array_settings.v", "wire apply = (pend || preset_wait) && !busy;",
     "wire apply = pend || preset_wait;", "tb_host"),
    ("ctrl/link_settings.v", "if (seq_retrain && !host_retrain)", "if (1'b0)", "tb_host"),
    ("ctrl/regfile.v", "wire [3:0] dom_down = down | set_wait;", "wire [3:0] dom_down = down;", "tb_host"),
    ("ctrl/sequencer.v", "assign phase_fault = phase_fails != 8'd0 && phase_fails >= phase_limit;",
     "assign phase_fault = phase_fails > phase_limit;", "tb_host"),
    ("ctrl/sequencer.v", "                phase_fails <= 8'd0;\n            end", "            end", "tb_host"),
    ("ctrl/sequencer.v", "ev_unlock  <= unlocked && ref_osc || unlock_pending && unlock_due && !loss;",
     "ev_unlock  <= unlocked;", "tb_host"),
    ("ctrl/sequencer.v", "assign link_stopped = beat_still == 3'd7;", "assign link_stopped = 1'b0;",
     "tb_host"),
    ("ctrl/sequencer.v", "assign link_stopped = beat_still == 3'd7;", "assign link_stopped = beat_still == 3'd2;",
     "tb_host"),
    ("ctrl/sequencer.v", "&& !locked) begin", "&& !locked && ref_osc) begin", "tb_host"),
    ("ctrl/vme_slave.v", "wire live = held || (!vme_ds0_n && !ds_kept && !lost);",
     "wire live = held || (!vme_ds0_n && !lost);", "tb_vme"),
    ("ctrl/vme_slave.v", "assign bus_we = write_strobe && !ds_high;", "assign bus_we = write_strobe;",
     "tb_vme"),
    ("ctrl/vme_slave.v", "wire lost = gone || ds_high;", "wire lost = ds_high;", "tb_vme"),
    ("ctrl/vme_slave.v", "wire ds_high = !ds_sync[0] || ds_rose;", "wire ds_high = !ds_sync[0];",
     "tb_vme"),
    ("ctrl/vme_slave.v", "wire dtack_driven = dtack_on && !vme_ds0_n && !ds_kept && !lost;",
     "wire dtack_driven = 1'b0;", "tb_vme"),
    ("ctrl/vme_slave.v", "wire dtack_driven = dtack_on && !vme_ds0_n && !ds_kept && !lost;",
     "wire dtack_driven = dtack_on && !vme_ds0_n && !lost;", "tb_vme"),
    ("ctrl/vme_slave.v", "if (selected && !lost) begin", "if (selected) begin", "tb_vme"),
]


def main():
    ap = argparse.ArgumentParser(description=__doc__)
    ap.add_argument("--out", default=os.path.join(ROOT, "build/ctrl/mutants"))
    args = ap.parse_args()
    failed = 0
    for number, (name, text, replacement, bench) in enumerate(FAULTS):
        work = os.path.join(args.out, f"m{number}")
        shutil.rmtree(work, ignore_errors=True)
        for unit in ("common", "ctrl"):
            os.makedirs(os.path.join(work, unit))
            for path in glob.glob(os.path.join(ROOT, "rtl", unit, "*.v")):
                shutil.copy(path, os.path.join(work, unit))
        target = os.path.join(work, name)
        with open(target) as f:
            source = f.read()
        if source.count(text) != 1:
            print(f"FAIL m{number}: {name} holds {source.count(text)} copies of: {text}")
            failed += 1
            continue
        with open(target, "w") as f:
            f.write(source.replace(text, replacement))

        image = os.path.join(work, bench + ".vvp")
        build = subprocess.run(
            ["iverilog", "-g2012", "-Wno-timescale", "-o", image, "-s", bench,
             os.path.join(HERE, bench + ".v"), "-I", HERE,
             *sorted(glob.glob(os.path.join(work, "common", "*.v"))),
             *sorted(glob.glob(os.path.join(work, "ctrl", "*.v"))),
             os.path.join(ROOT, "rtl", "lane", "param_loader.v")],
            capture_output=True, text=True)
        if build.returncode != 0:
            print(f"FAIL m{number}: mutant does not build\n{build.stderr}")
            failed += 1
            continue
        try:
            run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True,
                                 timeout=900, cwd=HERE)
            log = run.stdout + run.stderr
        except subprocess.TimeoutExpired:
            log = "time-out\n"
        with open(os.path.join(work, bench + ".log"), "w") as f:
            f.write(log)
        lines = log.splitlines()
        if f"PASS {bench}" in lines:
            print(f"FAIL m{number}: {bench} passes with {name}: {replacement}")
            failed += 1
        else:
            count = sum(line.startswith("FAIL") for line in lines)
            print(f"ok   m{number}: {bench} catches {name}: {replacement} ({count} failure lines)")
    print(f"mutants: {len(FAULTS) - failed} of {len(FAULTS)} caught")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
