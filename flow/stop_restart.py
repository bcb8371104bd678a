"""Print the stop-restart run's figures from a sign-off report.

The bench's stop_restart run reports how often each clock stopped and restarted, how
many resets each domain took, and how many frames came through good or were cut and
flagged. Any figure missing from the report fails this script.
"""
import json
import sys

FIGURES = [
    ("bench_stop_restart_core_cycles", "clk_core cycles in the run"),
    ("bench_clk_host_stops", "clk_host stops"),
    ("bench_clk_host_restarts", "clk_host restarts"),
    ("bench_clk_ch_stops", "clk_ch stops"),
    ("bench_clk_ch_restarts", "clk_ch restarts"),
    ("bench_clk_reg_stops", "clk_reg stops"),
    ("bench_clk_reg_restarts", "clk_reg restarts"),
    ("bench_rst_host_resets", "rst_host_n resets"),
    ("bench_rst_ch_resets", "rst_ch_n resets"),
    ("bench_rst_reg_resets", "rst_reg_n resets"),
    ("bench_rst_core_resets", "rst_core_n resets"),
    ("bench_frames_good", "frames survived, reported good"),
    ("bench_frames_cut", "frames cut and flagged"),
]


def main(path):
    try:
        with open(path) as report:
            figures = json.load(report).get("figures", {})
    except (OSError, ValueError) as error:
        print(f"stop-restart: cannot read {path}: {error}")
        return 1
    missing = [name for name, _ in FIGURES if name not in figures]
    for name, text in FIGURES:
        if name in figures:
            print(f"stop-restart {text:32s} {figures[name]:.0f}")
    if missing:
        print(f"stop-restart: FAIL, missing from {path}: {', '.join(missing)}")
        return 1
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: stop_restart.py REPORT_JSON")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
