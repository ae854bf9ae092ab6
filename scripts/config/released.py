#!/usr/bin/env python3
"""usage: scripts/config/released.py SUMS CONFIG KIND=FILE ...

Compares the md5 sums of a released configuration's files (KIND synth or
def) with those recorded in SUMS. Every KIND given must have a recorded sum.
"""
import hashlib
import sys


def read_sums(path):
    sums = {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 3 or len(words[2]) != 32:
                raise ValueError("%s:%d does not read: %s" % (path, number, line))
            sums[(words[0], words[1])] = words[2]
    return sums


def main(argv):
    if len(argv) < 4:
        sys.stderr.write(__doc__)
        return 2
    path, config = argv[1], argv[2]
    try:
        sums = read_sums(path)
    except (OSError, ValueError) as error:
        print("RELEASED FAIL: %s" % error)
        return 1
    failed = 0
    for item in argv[3:]:
        kind, _, file = item.partition("=")
        expected = sums.get((config, kind))
        if expected is None:
            print("RELEASED FAIL: %s has no recorded %s sum in %s" % (config, kind, path))
            failed += 1
            continue
        try:
            with open(file, "rb") as f:
                actual = hashlib.md5(f.read()).hexdigest()
        except OSError as error:
            print("RELEASED FAIL: %s" % error)
            failed += 1
            continue
        if actual == expected:
            print("released %s %s: %s, as released (%s)" % (config, kind, actual[:8], file))
        else:
            print("RELEASED FAIL: %s %s %s is %s, released %s" % (config, kind, file, actual[:8], expected[:8]))
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
