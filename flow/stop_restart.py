"""Print the stop-restart run's figures from a sign-off report.

The bench's stop_restart run reports how often each clock stopped and restarted, with
and without a reset, how many resets each domain took, and how many frames came
through good or were cut and flagged. Any figure missing from the report fails this
script. The table of frames, with the stops of each clock that every frame crossed, is
read from the run's log, which sign-off leaves in bench/ beside the report.
"""
import json
import os
import re
import sys

FIGURES = [
    ("bench_stop_restart_core_cycles", "clk_core cycles in the run"),
    ("bench_clk_host_stops", "clk_host stops"),
    ("bench_clk_host_restarts", "clk_host restarts"),
    ("bench_clk_host_stops_no_reset", "clk_host stops without reset"),
    ("bench_clk_host_stops_domain_reset", "clk_host stops with rst_host_n"),
    ("bench_clk_host_stops_other_reset", "clk_host stops with another reset"),
    ("bench_clk_ch_stops", "clk_ch stops"),
    ("bench_clk_ch_restarts", "clk_ch restarts"),
    ("bench_clk_ch_stops_no_reset", "clk_ch stops without reset"),
    ("bench_clk_ch_stops_domain_reset", "clk_ch stops with rst_ch_n"),
    ("bench_clk_ch_stops_other_reset", "clk_ch stops with another reset"),
    ("bench_clk_reg_stops", "clk_reg stops"),
    ("bench_clk_reg_restarts", "clk_reg restarts"),
    ("bench_clk_reg_stops_no_reset", "clk_reg stops without reset"),
    ("bench_clk_reg_stops_domain_reset", "clk_reg stops with rst_reg_n"),
    ("bench_clk_reg_stops_other_reset", "clk_reg stops with another reset"),
    ("bench_rst_host_resets", "rst_host_n resets"),
    ("bench_rst_ch_resets", "rst_ch_n resets"),
    ("bench_rst_reg_resets", "rst_reg_n resets"),
    ("bench_rst_core_resets", "rst_core_n resets"),
    ("bench_frames_good", "frames survived, reported good"),
    ("bench_frames_cut", "frames cut and flagged"),
    ("bench_frames_good_across_clk_host_stop", "good frames across a clk_host stop"),
    ("bench_frames_good_across_clk_ch_stop", "good frames across a clk_ch stop"),
    ("bench_frames_good_across_clk_reg_stop", "good frames across a clk_reg stop"),
]

STOPS = r"(\d+)/(\d+)/(\d+)"
FRAME = re.compile(rf"frame (\d+) tag (\d+) clk_host {STOPS} clk_ch {STOPS} clk_reg {STOPS} (good|cut)$")
NOT_ACCEPTED = re.compile(r"frame (\d+) tag (\d+) not accepted$")


def frame_table(log_path):
    try:
        with open(log_path) as log:
            lines = [line.strip() for line in log if line.startswith("frame ")]
    except OSError as error:
        print(f"stop-restart: cannot read the bench log {log_path}: {error}")
        return 1
    if not lines:
        print(f"stop-restart: FAIL, no frame lines in {log_path}")
        return 1

    print("stop-restart frame  tag  clk_host  clk_ch  clk_reg  outcome")
    status = 0
    for line in lines:
        match = FRAME.match(line)
        if match:
            number, tag = match.group(1), match.group(2)
            stops = ["/".join(match.group(3 * k + 3, 3 * k + 4, 3 * k + 5)) for k in range(3)]
            print(f"stop-restart {number:>5} {tag:>4}  {stops[0]:>8}  {stops[1]:>6}  {stops[2]:>7}  {match.group(12)}")
        elif NOT_ACCEPTED.match(line):
            number, tag = NOT_ACCEPTED.match(line).groups()
            print(f"stop-restart {number:>5} {tag:>4}  not accepted")
        else:
            print(f"stop-restart: FAIL, unparsed frame line in {log_path}: {line}")
            status = 1
    print("stop-restart (stops crossed without reset/with the domain's reset/with another reset)")
    return status


def main(path, log_path):
    try:
        with open(path) as report:
            figures = json.load(report).get("figures", {})
    except (OSError, ValueError) as error:
        print(f"stop-restart: cannot read {path}: {error}")
        return 1
    missing = [name for name, _ in FIGURES if name not in figures]
    for name, text in FIGURES:
        if name in figures:
            print(f"stop-restart {text:36s} {figures[name]:.0f}")
    status = frame_table(log_path)
    if missing:
        print(f"stop-restart: FAIL, missing from {path}: {', '.join(missing)}")
        return 1
    return status


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3):
        print("usage: stop_restart.py REPORT_JSON [BENCH_LOG]")
        sys.exit(2)
    report_path = sys.argv[1]
    bench_log = sys.argv[2] if len(sys.argv) == 3 else os.path.join(
        os.path.dirname(report_path), "bench", "run.test=stop_restart.log")
    sys.exit(main(report_path, bench_log))
