# ----------------------------------------------------------------------------
# check_common.py
# Verdict line and failure handling of the checks
# ----------------------------------------------------------------------------

import os
import sys
import traceback

LEVELS = ("mkc_slice", "mkc_top")
FLOW_DIR = "build/flow"


class Verdict:
    def __init__(self, name):
        self.name = name
        self.failures = 0

    def item(self, passed, text):
        if not passed:
            self.failures += 1
        print("  %-4s %s" % ("ok" if passed else "FAIL", text))
        return passed

    def fail(self, text):
        return self.item(False, text)

    def note(self, text):
        print("       %s" % text)


def require_file(path):
    if not os.path.isfile(path):
        raise FileNotFoundError("missing input %s" % path)
    return path


def run(name, body):
    """Run a check body, print the verdict line and exit.

    Any exception counts as a failure, so a check that cannot read its
    inputs never passes.
    """
    verdict = Verdict(name)
    try:
        body(verdict)
    except Exception as error:
        traceback.print_exc(limit=2, file=sys.stdout)
        verdict.fail("check could not run: %s" % error)
    status = "PASS" if verdict.failures == 0 else "FAIL"
    print("CHECK %s %s" % (name, status))
    sys.exit(0 if status == "PASS" else 1)
