#!/usr/bin/env python3
import argparse
import re
import sys


SAMPLE = re.compile(r"^(\d\d):(\d\d):(\d\d) available=([\d.]+) cores=([\d.]+)(.*?)\|")
ACTIVE = re.compile(r"(\S+):\[([^\]]*)\]")


def main():
    parser = argparse.ArgumentParser(description="Sums a machine profile of a sign-off run by check.")
    parser.add_argument("profile")
    parser.add_argument("run", help="the run's folder name, as the profile lists it")
    parser.add_argument("--memory", type=float, default=47.0, help="the machine's memory (GB)")
    args = parser.parse_args()

    checks = {}
    samples = 0
    start = None
    lowest = None
    with open(args.profile) as handle:
        for line in handle:
            found = SAMPLE.match(line)
            if not found:
                sys.exit(f"profile_by_check.py: unparsed line: {line.rstrip()}")
            hours, minutes, seconds, available, cores, rest = found.groups()
            clock = int(hours) * 3600 + int(minutes) * 60 + int(seconds)
            if start is None:
                start = clock
            minute = ((clock - start) % 86400) / 60.0
            available, cores = float(available), float(cores)
            samples += 1
            if lowest is None or available < lowest[0]:
                lowest = (available, minute)
            for run, names in ACTIVE.findall(rest):
                if run != args.run:
                    continue
                for name in filter(None, names.split(",")):
                    entry = checks.setdefault(name, [minute, minute, args.memory, 0.0])
                    entry[1] = minute
                    entry[2] = min(entry[2], available)
                    entry[3] = max(entry[3], cores)
    if not checks:
        sys.exit(f"profile_by_check.py: no sample names a check of {args.run}")

    print(f"{samples} samples over {minute:.0f} minutes; least memory free {lowest[0]:.1f} GB "
          f"at minute {lowest[1]:.0f}")
    print()
    rule = "=========== ====== ====== ================ ==========="
    print(rule)
    print("check       first  last   least free (GB)  most cores")
    print(rule)
    for name, (first, last, free, cores) in sorted(checks.items(), key=lambda item: item[1][0]):
        print(f"{name:<11} {first:>6.0f} {last:>6.0f} {free:>16.1f} {cores:>11.1f}")
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
