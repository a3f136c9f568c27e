"""Compares the clock figures of rebuilt trees with those of the base build."""
import argparse
import sys


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            key, value = line.split()
            figures[key] = float(value)
    return figures


def has_heads(figures):
    return any(key.startswith("region_") and not key.startswith("region_none_") for key in figures)


# A tree built from the clock pin alone has no heads, and its one region (none) holds every
# register of the design. Either form has one group below each table group gate and the rest,
# because one mean over the whole design hid a move of 10.9 ps at FF of the main table's input
# registers.
def compared_keys(figures):
    headed = has_heads(figures)
    keys = []
    for key in sorted(figures):
        corner = key.rsplit("_", 1)[-1]
        if corner not in ("SS", "FF"):
            continue
        if key.startswith("region_") and key.endswith("_mean_" + corner) and headed != key.startswith("region_none_"):
            keys.append(key)
        elif key.startswith("group_") and key.endswith("_mean_" + corner):
            keys.append(key)
        elif key in ("port_mean_" + corner, "port_window_" + corner):
            keys.append(key)
        elif key.startswith(("sram_advance_", "sram_clock_")):
            keys.append(key)
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("builds", nargs="+", help="NAME=FIGURES")
    parser.add_argument("--limit", type=float, default=5.0)
    parser.add_argument("--key", default="clock-stability", help="name of the target when a figure moves too far")
    args = parser.parse_args()

    base = read_figures(args.base)
    keys = compared_keys(base)
    for prefix in ("region_", "group_main_", "group_peak_", "group_rest_", "sram_clock_", "sram_advance_"):
        if not any(key.startswith(prefix) for key in keys):
            print("clock stability: the base build has no %s figures" % prefix.rstrip("_"))
            return 1
    builds = []
    for item in args.builds:
        name, path = item.split("=", 1)
        builds.append((name, read_figures(path)))

    # with heads, every register of the design hangs below one of them, and every build has the
    # form of the base
    faults = []
    for name, figures in [("stage", base)] + builds:
        if has_heads(base) and any(key.startswith("region_none_") for key in figures):
            faults.append("%s: registers outside every region" % name)
        if has_heads(figures) != has_heads(base):
            faults.append("%s: the tree has %s heads, the stage's build %s" % (name, "its" if has_heads(figures) else "no",
                                                                      "its" if has_heads(base) else "none"))

    print("%-24s %9s" % ("figure_ps", "stage") + "".join(" %18s" % name for name, _ in builds))
    for key in keys:
        row = "%-24s %9.1f" % (key, base[key])
        for name, figures in builds:
            if key not in figures:
                faults.append("%s: no %s" % (name, key))
                row += " %18s" % "missing"
                continue
            move = figures[key] - base[key]
            row += " %9.1f (%+6.1f)" % (figures[key], move)
            if abs(move) > args.limit:
                faults.append("%s: %s moved %+.1f ps" % (name, key, move))
        print(row)
    for fault in faults:
        print("FAIL " + fault)
    if faults:
        print("CLOCK STABILITY FAIL: %d fault(s), limit %.1f ps" % (len(faults), args.limit))
        if all(" moved " in fault for fault in faults):
            print("MISSED " + args.key)
        return 1
    print("CLOCK STABILITY PASS: %d figures within %.1f ps in %d builds" % (len(keys), args.limit, len(builds)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
