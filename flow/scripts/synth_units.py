"""Cell count of each unit of a partition, from the design hierarchy section of a
hierarchical synthesis's stat report (flow/scripts/synth_units.tcl)."""
import re
import sys
from pathlib import Path


def main():
    level, report = sys.argv[1], Path(sys.argv[2])
    text = report.read_text()
    if "=== design hierarchy ===" not in text:
        print(f"synth_units: no design hierarchy section in {report}")
        return 1
    section = text.split("=== design hierarchy ===", 1)[1]
    rows = []
    for line in section.splitlines():
        match = re.match(r"^(\s+)(\d+)\s+(\S+)(\s+)(\S+)\s*$", line)
        if not match:
            if rows and not line.strip():
                break
            continue
        if "$" not in match.group(5) and match.group(5) != level:
            continue
        indent = len(match.group(4))
        name = match.group(5).split("$")[-1]
        rows.append((indent, int(match.group(2)), name))
    if not rows or not rows[0][2].endswith(level):
        print(f"synth_units: no {level} at the head of the hierarchy in {report}")
        return 1
    # The top line counts the whole partition; every other line counts its own module's
    # cells, and a unit's submodules follow it at a deeper indent.
    top_indent, total, _ = rows[0]
    units = []
    for indent, count, name in rows[1:]:
        if indent == top_indent or not units:
            units.append([count, name])
        else:
            units[-1][0] += count
    own = total - sum(count for count, _ in units)
    lines = [f"{'unit':<40} {'cells':>8} {'share':>7}"]
    for count, name in sorted(units, reverse=True):
        lines.append(f"{name.removeprefix(level + '.'):<40} {count:>8} {100 * count / total:>6.1f}%")
    lines.append(f"{'(own logic)':<40} {own:>8} {100 * own / total:>6.1f}%")
    lines.append(f"{'total':<40} {total:>8}")
    table = "\n".join(lines)
    (report.parent / "synth_units_table.txt").write_text(table + "\n")
    print(table)
    return 0


if __name__ == "__main__":
    sys.exit(main())
