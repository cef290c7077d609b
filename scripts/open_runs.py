#!/usr/bin/env python3
"""Failed runs of an own test against signoff/pending

usage: open_runs.py KEY LOG [PENDING]
"""
import fnmatch
import re
import sys


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__.strip().splitlines()[-1])
        return 2
    key, log_path = sys.argv[1], sys.argv[2]
    pending_path = sys.argv[3] if len(sys.argv) == 4 else "signoff/pending"

    # Run patterns listed as KEY:RUN
    patterns = []
    try:
        with open(pending_path) as handle:
            for line in handle:
                fields = line.split()
                if fields and not fields[0].startswith("#") and fields[0].startswith(key + ":"):
                    patterns.append(fields[0][len(key) + 1:])
        with open(log_path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print("%s: FAIL cannot read: %s" % (key, error))
        return 1

    # Failed runs, one line each, leaving out the summary line
    failed = []
    for line in lines:
        match = re.match(r"^%s: FAIL (\S+): " % re.escape(key), line)
        if match and not re.match(r"^\d+$", match.group(1)):
            failed.append(match.group(1))
    if not failed:
        print("%s: FAIL the test failed, but %s names no failed run" % (key, log_path))
        return 1
    unlisted = [run for run in failed if not any(fnmatch.fnmatchcase(run, pattern) for pattern in patterns)]
    if unlisted:
        print("%s: FAIL %d failed runs not in %s: %s" % (key, len(unlisted), pending_path, ", ".join(unlisted)))
        return 1
    print("%s: OPEN %d failed runs, each listed in %s: %s" % (key, len(failed), pending_path, ", ".join(failed)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
