#!/usr/bin/env python3

import argparse
import json
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TOTAL_LIMIT_PCT = 3.0
PARTITIONS = ["mtt_bank", "mtt_walker"]


def figure(report, name):
    """The figure from the ir check's own figures, else from the run's figures."""
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError("the report has no ir check")
    value = check.get("figures", {}).get(name, report.get("figures", {}).get(name))
    if value is None:
        reasons = "; ".join(item.get("text", "") for item in check.get("items", [])
                            if item.get("status") not in ("pass", None))
        raise ValueError(f"no {name} in the ir check ({check.get('status')}{': ' + reasons if reasons else ''})")
    # signoff 1.6 gives each figure as {"value": ..., "recorded": ...}; earlier reports and the
    # bad cases in tests/cases give the number alone.
    if isinstance(value, dict):
        if "value" not in value:
            raise ValueError(f"{name} in the ir check has no value: {value}")
        value = value["value"]
    return float(value), check.get("status", "?")


def locked_limit(level):
    path = ROOT / "signoff" / f"{level}.limits.toml"
    try:
        return tomllib.loads(path.read_text())["limits"]["ir_drop_pct"]
    except (OSError, KeyError, tomllib.TOMLDecodeError):
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", required=True, metavar="LEVEL=REPORT_JSON")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    lines = [f"{'level':<11} {'ir check':<9} {'drop %':>7} {'locked limit %':>15}"]
    failures = []
    drops = {}
    for entry in args.report:
        level, _, path = entry.partition("=")
        if not Path(path).is_file():
            failures.append(f"{level}: no report {path}")
            continue
        try:
            report = json.loads(Path(path).read_text())
            drop, status = figure(report, "ir_drop_pct")
        except (OSError, ValueError, TypeError) as error:
            failures.append(f"{level}: {error} in {path}")
            continue
        drops[level] = drop
        limit = locked_limit(level)
        lines.append(f"{level:<11} {status:<9} {drop:>7.3f} {limit if limit is not None else '-':>15}")

    # SUM THROUGH EACH PARTITION
    # A cell inside a partition sees the top's drop at the partition's supply pins plus the
    # partition's own drop. The top's worst point stands in for those pins, which bounds the
    # sum from above.
    if "mtt" in drops:
        for partition in PARTITIONS:
            if partition not in drops:
                continue
            total = drops["mtt"] + drops[partition]
            lines.append(f"through {partition}: {drops['mtt']:.3f} + {drops[partition]:.3f} = {total:.3f}% "
                         f"(at most {TOTAL_LIMIT_PCT}%)")
            if total > TOTAL_LIMIT_PCT:
                failures.append(f"{total:.2f}% through {partition}, above {TOTAL_LIMIT_PCT}%")
    for level in ["mtt"] + PARTITIONS:
        if level not in drops and not any(failure.startswith(f"{level}:") for failure in failures):
            failures.append(f"{level}: no report given")

    lines.append("the split itself (each level's ir_drop_pct above) is judged by signoff's ir check")
    lines.append(f"ir_split: FAIL {'; '.join(failures)}" if failures else "ir_split: PASS")
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
