"""Group the lines of scripts/clock_paths.tcl by root gate and by register or SRAM.

Usage: python3 scripts/clock_paths_summary.py CLOCK_PATHS_OUT [MIN_ARRIVAL_PS]
Pins that arrive before MIN_ARRIVAL_PS (default 300) are left out, which drops the register clock's domain.
"""
import collections
import re
import statistics
import sys

LINE = re.compile(r"(\S+) (\S+) stages (\d+) delaybuf (\d+) (\S+) balance (\d+) (\S+) eco (\d+) root (\S+) master (\S+)$")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    floor = float(sys.argv[2]) if len(sys.argv) == 3 else 300.0
    groups = collections.defaultdict(list)
    rows = []
    with open(sys.argv[1]) as stream:
        for number, line in enumerate(stream, 1):
            match = LINE.match(line.strip())
            if not match:
                sys.exit(f"clock_paths_summary: FAIL, line {number} does not parse: {line.strip()}")
            name, arrival, stages, delays, delay_ps, balances, balance_ps, eco, root, master = match.groups()
            row = dict(name=name, arrival=float(arrival), delays=int(delays), delay_ps=float(delay_ps),
                       balances=int(balances), balance_ps=float(balance_ps), eco=int(eco))
            if row["arrival"] < floor:
                continue
            rows.append(row)
            groups[(root, "SRAM" if master.startswith("fake") else "register")].append(row)
    if not rows:
        sys.exit("clock_paths_summary: FAIL, no clock pin after the floor")
    print("root kind pins mean min max delaybuf_stages delaybuf_ps balance_stages balance_ps")
    for (root, kind), members in sorted(groups.items()):
        arrivals = [row["arrival"] for row in members]
        print(f"{root} {kind} {len(members)} {statistics.mean(arrivals):.1f} {min(arrivals):.1f} {max(arrivals):.1f} "
              f"{statistics.mean(r['delays'] for r in members):.1f} {statistics.mean(r['delay_ps'] for r in members):.1f} "
              f"{statistics.mean(r['balances'] for r in members):.1f} {statistics.mean(r['balance_ps'] for r in members):.1f}")
    plain = [row["arrival"] for row in rows if row["eco"] == 0]
    stepped = [row["arrival"] for row in rows if row["eco"] > 0]
    print(f"all pins: {min(r['arrival'] for r in rows):.1f} to {max(r['arrival'] for r in rows):.1f} ps")
    if plain:
        print(f"behind no post-route clock-step buffer: {len(plain)} pins, {min(plain):.1f} to {max(plain):.1f} ps")
    if stepped:
        print(f"behind a post-route clock-step buffer: {len(stepped)} pins, mean {statistics.mean(stepped):.1f} ps")


if __name__ == "__main__":
    main()
