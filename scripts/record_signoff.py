"""Sign-off figures into runs/signoff.csv, and each mode's slack into the run table"""

import csv
import json
import sys

# The figures that the sign-off record check holds to the table
FIGURES = ("bench_error_latency_cycles", "bench_loop_residual_ms", "bench_loop_residual_peak",
           "bench_loop_settle_samples", "bench_pair_samples_per_cycle", "bench_sample_latency_cycles",
           "cell_area_um2", "core_area_um2", "die_area_um2", "excepted_endpoints", "exceptions",
           "hold_slack_ns", "max_delays_ns", "period_ns", "power_mw", "setup_slack_ns", "synth_cells",
           "timed_endpoints", "wire_length_um")


def append_modes(name, figures, runs_file, run):
    """Append one row a sign-off mode to the run table: setup at SS, hold at FF."""
    rows = []
    for mode in ("func", "shift"):
        setup = figures.get(f"setup_slack_{mode}_SS_ns")
        hold = figures.get(f"hold_slack_{mode}_FF_ns")
        if setup is None or hold is None:
            print(f"record: no {mode} slack at SS and FF in the report", file=sys.stderr)
            return 1
        rows.append([run, name, f"signoff {mode}", f"{setup * 1000:.1f}", "", f"{hold * 1000:.1f}",
                     f"{figures['utilisation_pct']:.2f}", str(figures["placed_cells"]), f"{figures['cell_area_um2']:.1f}",
                     "", str(figures.get("router_violations", ""))])
    with open(runs_file, "a", newline="") as out:
        csv.writer(out, lineterminator="\n").writerows(rows)
    for row in rows:
        print("record: " + ",".join(row))
    return 0


def main():
    # With --keep, figures that a partial run lacks keep their recorded values
    keep = "--keep" in sys.argv
    arguments = [argument for argument in sys.argv if argument != "--keep"]
    if len(arguments) not in (4, 6):
        print("usage: record_signoff.py [--keep] NAME REPORT_JSON CSV [RUNS_CSV RUN]", file=sys.stderr)
        return 2
    name, report_file, table_file = arguments[1:4]
    report = json.load(open(report_file))
    figures = dict(report.get("figures", {}))
    rows = [row for row in csv.reader(open(table_file))][1:]
    missing = [figure for figure in FIGURES if figure not in figures]
    if missing and keep:
        recorded = {row[1]: float(row[2]) for row in rows if row[0] == name}
        for figure in missing:
            if figure in recorded:
                figures[figure] = recorded[figure]
                print(f"record: {figure} kept at {recorded[figure]:g}, which {report_file} does not give")
        missing = [figure for figure in FIGURES if figure not in figures]
    if missing:
        print(f"record: {report_file} lacks {', '.join(missing)}", file=sys.stderr)
        return 1

    # Keep the other level's rows and replace this one's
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
    if len(arguments) == 6:
        return append_modes(name, figures, arguments[4], arguments[5])
    return 0


if __name__ == "__main__":
    sys.exit(main())
