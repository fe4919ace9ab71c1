#!/usr/bin/env python3
import argparse
import os
import sys


def read_groups(path):
    groups = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference":
                continue
            if fields[0] != "group" or len(fields) != 6:
                raise ValueError(f"{path}:{number}: unexpected line")
            groups[fields[1]] = (float(fields[2]), float(fields[3]))
    if not groups:
        raise ValueError(f"{path}: no port group")
    return groups


def main():
    parser = argparse.ArgumentParser(
        description="Port-group slack of the Liberty views against flat timing of the routed database.")
    parser.add_argument("--checks", required=True, help="folder with flat_VIEW.tsv and model_VIEW.tsv")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--reason", default="", help="why the tolerance is what it is, for the printout")
    parser.add_argument("views", nargs="+", help="MODE_CORNER names")
    arguments = parser.parse_args()

    rows = []
    failures = []
    for view in arguments.views:
        mode, corner = view.split("_", 1)
        try:
            flat = read_groups(os.path.join(arguments.checks, f"flat_{view}.tsv"))
            model = read_groups(os.path.join(arguments.checks, f"model_{view}.tsv"))
        except (OSError, ValueError, IndexError) as error:
            print(f"FAIL cannot compare {view}: {error}")
            return 2
        if set(flat) != set(model):
            failures.append(f"{view}: port groups differ, flat {sorted(flat)} and model {sorted(model)}")
            continue
        for group in flat:
            setup_difference = 1000 * (model[group][0] - flat[group][0])
            hold_difference = 1000 * (model[group][1] - flat[group][1])
            rows.append((mode, corner, group, flat[group][0], model[group][0], setup_difference,
                         flat[group][1], model[group][1], hold_difference))
            for check, difference in (("setup", setup_difference), ("hold", hold_difference)):
                if abs(difference) > arguments.tolerance_ps:
                    failures.append(f"{mode} {corner} {group} {check} slack differs by {difference:+.0f} ps")

    print(f"Port-group slack in ns, Liberty view under a top against flat timing; difference in ps")
    print(f"Tolerance {arguments.tolerance_ps:.0f} ps{', ' + arguments.reason if arguments.reason else ''}")
    print(f"{'Mode':<6}{'Corner':<17}{'Group':<11}{'Setup flat':>11}{'model':>8}{'diff':>6}"
          f"{'Hold flat':>11}{'model':>8}{'diff':>6}")
    for row in rows:
        print(f"{row[0]:<6}{row[1]:<17}{row[2]:<11}{row[3]:>11.3f}{row[4]:>8.3f}{row[5]:>+6.0f}"
              f"{row[6]:>11.3f}{row[7]:>8.3f}{row[8]:>+6.0f}")
    worst = max(rows, key=lambda row: max(abs(row[5]), abs(row[8])), default=None)
    if worst:
        print(f"largest difference {max(abs(worst[5]), abs(worst[8])):.0f} ps ({worst[0]} {worst[1]} {worst[2]})")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"LIBERTY CHECK {'FAIL' if failures else 'PASS'}: {len(rows)} port groups in {len(arguments.views)} views")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
