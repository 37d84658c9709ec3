# Engine port slack, flat against the engine views

import argparse
import csv
import sys
from pathlib import Path

from flat_timing import (CORNERS, ENGINE_INSTANCES, PROJECT, annotation_problems, fail, liberty_files, need_file,
                         progress, read_port_slack, run_session)

HANDOFF = PROJECT / "build" / "btc_engine" / "handoff"


def slack(row):
    return None if row["slack"] == "INF" else float(row["slack"])


def difference(flat, view):
    return None if flat is None or view is None else flat - view


def text(value):
    return "" if value is None else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description="Slack at each engine port, flat and with the engine's views")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--engine-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--top-spef-fast")
    parser.add_argument("--engine-spef", required=True)
    parser.add_argument("--engine-spef-fast")
    parser.add_argument("--view-slow", default=str(HANDOFF / "btc_engine_slow.lib"))
    parser.add_argument("--view-fast", default=str(HANDOFF / "btc_engine_fast.lib"))
    parser.add_argument("--flat-ports", help="folder with the port slack of a flat_timing.py --port-slack run")
    parser.add_argument("--mode", choices=["func", "shift"], default="func")
    parser.add_argument("--sdc", help="constraints of the mode (default: constraints/btc_top_MODE.sdc)")
    parser.add_argument("--lib-dir", default=str(PROJECT / "build" / "lib"))
    parser.add_argument("--instances", nargs="+", default=ENGINE_INSTANCES)
    parser.add_argument("--work", default=str(PROJECT / "build" / "ownchecks" / "port_slack"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    sdc = need_file(args.sdc or PROJECT / "constraints" / f"btc_top_{args.mode}.sdc", "constraints")
    common = dict(FLAT_TOP_NETLIST=need_file(args.top_netlist, "top netlist"),
                  FLAT_ENGINE_NETLIST=need_file(args.engine_netlist, "engine netlist"),
                  FLAT_ENGINE_INSTANCES=" ".join(args.instances),
                  FLAT_SDC=sdc,
                  FLAT_DRY_RUN="0")

    # Time each corner flat and with the view
    tables = {}
    for corner, (_, check) in CORNERS.items():
        fast = corner == "fast"
        top_spef = need_file(args.top_spef_fast if fast and args.top_spef_fast else args.top_spef, "top SPEF")
        engine_spef = need_file(args.engine_spef_fast if fast and args.engine_spef_fast else args.engine_spef,
                                "engine SPEF")
        view = need_file(args.view_fast if fast else args.view_slow, "engine view")
        for model in ("flat", "view"):
            name = f"{model}_{args.mode}_{corner}"
            ports = work / f"{name}_ports.tsv"
            if model == "flat" and args.flat_ports:
                ports = Path(args.flat_ports) / f"{args.mode}_{corner}_{check}_ports.tsv"
                progress(f"{corner} flat: port slack from {ports}")
                tables[model, corner] = read_port_slack(ports, args.instances)
                continue
            environment = dict(common,
                               FLAT_LIBERTY=" ".join(liberty_files(args.lib_dir, corner, work)),
                               FLAT_TOP_SPEF=top_spef,
                               FLAT_ENGINE_SPEF=engine_spef if model == "flat" else "",
                               FLAT_ENGINE_VIEW=view if model == "view" else "",
                               FLAT_PATHS=str(work / f"{name}_{check}_paths.txt"),
                               FLAT_UNANNOTATED=str(work / f"{name}_unannotated.txt"),
                               FLAT_PORT_SLACK=str(ports))
            log = run_session(corner, args.mode, work / f"{name}.log", environment, args.threads, args.timeout)
            problems = annotation_problems(log, corner, work / f"{name}_unannotated.txt")
            if problems:
                fail(f"{model} at the {corner} corner: {problems[0]}")
            tables[model, corner] = read_port_slack(ports, args.instances)

    # Join the four tables port by port
    # The views also carry the supply pins, which the netlist leaves out.
    keys = list(tables["flat", "slow"])
    if set(tables["flat", "fast"]) != set(keys):
        fail("the slow and fast flat runs list different engine ports")
    for corner in CORNERS:
        missing = set(keys) - set(tables["view", corner])
        if missing:
            fail(f"the {corner} view has no port {' '.join(sorted('/'.join(key) for key in missing)[:5])}")
    view_only = sorted({key[1] for key in set(tables["view", "slow"]) - set(keys)})
    if view_only:
        progress(f"pins of the view alone, not compared: {' '.join(view_only)}")
    rows = []
    clocks = []
    for key in keys:
        direction = tables["view", "slow"][key]["direction"]
        clock = any(table[key]["clock"] == "1" for table in tables.values())
        flat_setup, view_setup = slack(tables["flat", "slow"][key]), slack(tables["view", "slow"][key])
        flat_hold, view_hold = slack(tables["flat", "fast"][key]), slack(tables["view", "fast"][key])
        if clock:
            clocks.append("/".join(key))
        rows.append(dict(instance=key[0], port=key[1], direction="clock" if clock else direction,
                         flat_setup=flat_setup, view_setup=view_setup,
                         setup_difference=None if clock else difference(flat_setup, view_setup),
                         flat_hold=flat_hold, view_hold=view_hold,
                         hold_difference=None if clock else difference(flat_hold, view_hold),
                         flat_slew_slow=float(tables["flat", "slow"][key]["slew"]),
                         view_slew_slow=float(tables["view", "slow"][key]["slew"]),
                         flat_slew_fast=float(tables["flat", "fast"][key]["slew"]),
                         view_slew_fast=float(tables["view", "fast"][key]["slew"])))

    # Write the table
    table_path = work / f"{args.mode}_port_slack.csv"
    with open(table_path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        for row in rows:
            writer.writerow({column: text(value) if isinstance(value, float) or value is None else value
                             for column, value in row.items()})
    progress(f"{len(rows)} engine ports in {table_path}")

    # Write the largest differences
    summary_path = work / f"{args.mode}_port_slack.txt"
    header = (f"{'instance':<10} {'port':<22} {'dir':<6} {'flat':>9} {'view':>9} {'diff':>9}"
              f" {'flat slew':>9} {'view slew':>9}")
    lines = [f"Engine port slack in ps, {args.mode} mode, flat minus engine view", ""]
    if view_only:
        lines += [f"Pins of the view alone, not compared: {' '.join(view_only)}", ""]
    if clocks:
        lines += [f"Clock ports, not compared because flat their slack is that of every path they clock: "
                  f"{' '.join(clocks)}", ""]
    for check, corner in (("setup", "slow"), ("hold", "fast")):
        ranked = sorted((row for row in rows if row[f"{check}_difference"] is not None),
                        key=lambda row: row[f"{check}_difference"])
        lines += [f"{check.capitalize()} at the {corner} corner: {len(ranked)} ports timed both ways, "
                  f"{sum(row[f'{check}_difference'] < 0 for row in ranked)} with less slack flat", header]
        for row in ranked[:25]:
            lines.append(f"{row['instance']:<10} {row['port']:<22} {row['direction']:<6} "
                         f"{text(row[f'flat_{check}']):>9} {text(row[f'view_{check}']):>9} "
                         f"{text(row[f'{check}_difference']):>9} {text(row[f'flat_slew_{corner}']):>9} "
                         f"{text(row[f'view_slew_{corner}']):>9}")
        lines.append("")
    summary_path.write_text("\n".join(lines))
    print("\n".join(lines))
    print(f"port_slack_table: DONE: {table_path} and {summary_path}")


if __name__ == "__main__":
    sys.exit(main())
