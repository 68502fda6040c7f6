"""Compare each endpoint's hold at FF in shift and capture with functional mode, from the lists that
flow/checks/hold_by_mode.tcl writes. A report, not a check: sign-off's slack group judges hold. It lists, for
the endpoints inside the slice whose worst scan-mode path starts inside it (register to register, macro or tile
pin), how many hold more than 2 ps less than in functional mode and the worst of them, so that a skew between
the clock trees that only the scan modes see shows. Paths from or to a port are left out of the comparison,
since each mode's constraints count the port budgets from another register. It fails on a missing, empty or
unparsed list."""

import sys

WORSE_PS = 2.0


def load(path):
    """Endpoint to (endpoint kind, startpoint, startpoint kind, slack) from one mode's list."""
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[1] not in ("port", "pin") or fields[3] not in ("port", "pin"):
                sys.exit(f"Hold by mode: {path} line {number} is not endpoint, kind, startpoint, kind, slack: "
                         f"{line.strip()}")
            try:
                slack = float(fields[4])
            except ValueError:
                sys.exit(f"Hold by mode: {path} line {number} has no slack: {line.strip()}")
            rows[fields[0]] = (fields[1], fields[2], fields[3], slack)
    if not rows:
        sys.exit(f"Hold by mode: {path} lists no endpoint")
    return rows


def main(func_path, scan_paths):
    func = load(func_path)
    print(f"Hold by mode: func, {len(func)} endpoints, worst {min(r[3] for r in func.values()):.2f} ps")
    for path in scan_paths:
        rows = load(path)
        mode = path.rsplit("/", 1)[-1].split(".")[0]
        inside = [(slack - func[end][3], end, start, func[end][3], slack)
                  for end, (end_kind, start, start_kind, slack) in rows.items()
                  if end_kind == "pin" and start_kind == "pin" and end in func]
        inside.sort()
        worse = [row for row in inside if row[0] < -WORSE_PS]
        worst = min(rows.items(), key=lambda item: item[1][3])
        print(f"Hold by mode: {mode}, {len(rows)} endpoints, worst {worst[1][3]:.2f} ps at {worst[0]} from {worst[1][1]}")
        print(f"Hold by mode: {mode}, {len(inside)} endpoints with paths inside the slice, {len(worse)} hold more than "
              f"{WORSE_PS:.0f} ps less than in func")
        for delta, end, start, func_slack, slack in inside[:5]:
            print(f"Hold by mode: {mode}, {delta:+.2f} ps against func ({func_slack:.2f} to {slack:.2f} ps), {start} to {end}")


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit("usage: hold_by_mode.py FUNC_LIST SCAN_LIST...")
    main(sys.argv[1], sys.argv[2:])
