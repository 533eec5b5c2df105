"""Sign-off figures into runs/signoff.csv"""

import csv
import json
import sys

# The figures that the sign-off record check holds to the table
FIGURES = ("bench_error_latency_cycles", "bench_pair_samples_per_cycle", "bench_sample_latency_cycles",
           "cell_area_um2", "core_area_um2", "die_area_um2", "excepted_endpoints", "exceptions",
           "hold_slack_ns", "max_delays_ns", "period_ns", "power_mw", "setup_slack_ns", "synth_cells",
           "timed_endpoints", "wire_length_um")


def main():
    if len(sys.argv) != 4:
        print("usage: record_signoff.py NAME REPORT_JSON CSV", file=sys.stderr)
        return 2
    name, report_file, table_file = sys.argv[1:]
    report = json.load(open(report_file))
    figures = report.get("figures", {})
    missing = [figure for figure in FIGURES if figure not in figures]
    if missing:
        print(f"record: {report_file} lacks {', '.join(missing)}", file=sys.stderr)
        return 1

    # Keep the other level's rows and replace this one's
    rows = [row for row in csv.reader(open(table_file))][1:]
    rows = [row for row in rows if row[0] != name]
    for figure in FIGURES:
        value = figures[figure]
        rows.append([name, figure, f"{value:g}" if isinstance(value, float) else str(value)])
    rows.sort(key=lambda row: (row[0], row[1]))
    with open(table_file, "w", newline="") as out:
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(["name", "figure", "value"])
        writer.writerows(rows)
    print(f"record: {name} from {report_file}, verdict {report.get('verdict')}, {len(FIGURES)} figures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
