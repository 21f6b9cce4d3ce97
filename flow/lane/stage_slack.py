#!/usr/bin/env python3
"""Worst arrival per lane stage from a nextpnr report written with --detailed-timing-report."""
import argparse
import collections
import json
import re
import signal
import sys

# endpoint cell name pattern -> stage, first match wins
STAGES = (
    (r"tk_q|\.u_read\.|step_copy|\.u_step1\.|\.u_clear\.|u_head_step1|u_(id|e)_clear", "tokens"),
    (r"\.u_port\.|\.u_write\.|u_head_write|\.mem\.", "parameter write bus"),
    (r"layer_sum_q", "t1 input layer sums"),
    (r"u_conv\.(corner_w|corner_x|bias_q1|h0_q1)|u_conv\.(u_taps|u_bias)|u_conv\..*u_mult$", "t1 convolution issue"),
    (r"ns_q", "t2 input sums"),
    (r"u_conv\.corner\[\d\]\.u_pair\.pair_product\.row_pair_q", "t2 corner rows"),
    (r"u_conv\.(bias_q2|h0_q2)", "t2 convolution delays"),
    (r"u_conv\.part_q", "t3 layer sums"),
    (r"u_conv\.corner_pair_q", "t3 corner pairs"),
    (r"u_conv\.y_q", "t4 output sums"),
    (r"u_conv\.row_max", "t5 row max"),
    (r"u_conv\.(feature|u_feature_copy)", "t6 column max"),
    (r"dense_feature.*(\.a_|\.a\[|w_hi0)|\.(w1_q|w2_q)", "t6 dense weights"),
    (r"product_pair.*pair_product\.row_pair_q", "t7 dense rows"),
    (r"dense_feature.*(\.h0|u_mult)", "t7 dense multipliers"),
    (r"neuron\[\d\]\.(product_pair|pair_q|carry_q)", "t8 dense pairs"),
    (r"neuron.*bias_q", "t8 dense bias"),
    (r"neuron.*(part_|feed_)", "t9 dense trees"),
    (r"head_hold|\.u_in_(id|e)\.", "t11 dense total and clip"),
    (r"head_mult.*\.w_q", "t11 head weights"),
    (r"u_(id|e)\d+\.(pair_product\.row_pair_q|single_product\.(s_q|v4_q))", "t12 head rows"),
    (r"head_pair_q", "t13 head pairs"),
    (r"head_bias_q", "t13 head bias"),
    (r"yid_q|ye_q", "t14 head trees"),
    (r"res_", "t15 result"),
    (r"\.res\b|res_TRELLIS|\bres\[", "output register"),
)


def stage_of(cell):
    for pattern, name in STAGES:
        if re.search(pattern, cell):
            return name
    return "other"


def main():
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)
    ap = argparse.ArgumentParser(description=__doc__)
    ap.add_argument("report")
    ap.add_argument("--freq", type=float, default=133, help="target in MHz")
    ap.add_argument("--show-other", action="store_true")
    args = ap.parse_args()
    try:
        with open(args.report) as f:
            nets = json.load(f)["detailed_net_timings"]
    except (OSError, KeyError, ValueError) as err:
        sys.exit(f"stage_slack: no detailed net timings in {args.report}: {err}")

    worst = collections.defaultdict(float)
    count = collections.Counter()
    failing = collections.Counter()
    example = {}
    for net in nets:
        for end in net["endpoints"]:
            arrival = end["delay"][1]
            stage = stage_of(end["cell"])
            count[stage] += 1
            if arrival > 1000 / args.freq:
                failing[stage] += 1
            if arrival > worst[stage]:
                worst[stage] = arrival
                example[stage] = end["cell"]
    print(f"{'stage':24s} {'endpoints':>9s} {'failing':>8s} {'worst ns':>9s}  worst endpoint")
    for stage in sorted(worst, key=lambda s: -worst[s]):
        if stage == "other" and not args.show_other:
            continue
        print(f"{stage:24s} {count[stage]:9d} {failing[stage]:8d} {worst[stage]:9.2f}  {example[stage][:60]}")
    if "other" in count:
        print(f"({count['other']} endpoints outside the named stages, worst {worst['other']:.2f} ns)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
