# Verdict lines of the checks

import sys


def finish(check, passed, figure):
    print(f"{check} {'PASS' if passed else 'FAIL'}: {figure}", flush=True)
    sys.exit(0 if passed else 1)


def cannot_run(check, reason):
    print(f"{check} FAIL: cannot run, {reason}", flush=True)
    sys.exit(2)
