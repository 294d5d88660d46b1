"""Hold slack fall from the global-route stage to the route, by unit.

Reads the two pin lists of scripts/hold_fall.tcl and writes, for each unit, the endpoints
compared, those under the given slack at global route, the fall (global route less route) that
50%, 95% and 99% of those saw and its largest, and the margin that the rule of HOLD MARGINS in
flow/session.tcl gives (the 95% fall and 0.1 ns).
"""
import argparse
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            if len(parts) != 2:
                sys.exit(f"hold_fall: {path}:{number}: not 'pin slack': {line.rstrip()}")
            slacks[parts[0]] = float(parts[1])
    if not slacks:
        sys.exit(f"hold_fall: {path} holds no pin")
    return slacks


def unit_of(pin):
    parts = pin.split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        return parts[1]
    return "other"


def quantile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grt", required=True)
    parser.add_argument("--route", required=True)
    parser.add_argument("--under", type=float, default=0.8)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    grt = read_slacks(args.grt)
    route = read_slacks(args.route)
    common = grt.keys() & route.keys()
    if len(common) < 0.9 * len(grt):
        sys.exit(f"hold_fall: only {len(common)} of {len(grt)} global-route pins are in the route")
    units = {}
    for pin in common:
        units.setdefault(unit_of(pin), []).append((grt[pin], route[pin]))
    lines = [
        f"hold slack fall, global route (placement estimate) to route (extracted), "
        f"endpoints under {args.under} ns at global route",
        f"{'unit':14s} {'pins':>6s} {'under':>6s} {'grt min':>8s} {'route min':>9s} "
        f"{'50%':>6s} {'95%':>6s} {'99%':>6s} {'max':>6s} {'margin':>6s}",
    ]
    for name, pairs in sorted(units.items(), key=lambda item: -len(item[1])):
        falls = sorted(g - r for g, r in pairs if g < args.under)
        if not falls:
            falls = [0.0]
        lines.append(
            f"{name:14s} {len(pairs):6d} {sum(g < args.under for g, _ in pairs):6d} "
            f"{min(g for g, _ in pairs):8.3f} {min(r for _, r in pairs):9.3f} "
            f"{quantile(falls, 0.5):6.3f} {quantile(falls, 0.95):6.3f} "
            f"{quantile(falls, 0.99):6.3f} "
            f"{falls[-1]:6.3f} {quantile(falls, 0.95) + 0.1:6.3f}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
