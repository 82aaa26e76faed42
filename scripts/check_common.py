# ----------------------------------------------------------------------------
# check_common.py
# Verdict line, listed misses and failure handling
# ----------------------------------------------------------------------------

import os
import re
import sys
import traceback

LEVELS = ("mkc_slice", "mkc_top")
FLOW_DIR = "build/flow"
PENDING = "signoff/pending"

# ============================================================================
# Listed misses
# ============================================================================

# A row of the pending list that one of these checks reads gives the
# figure of its miss first, in the unit that the check prints, then the
# reason ("floorplan.spine_gap  36.9 um ...").
FIGURE = re.compile(r"^([-+]?\d+(?:\.(\d+))?)\s*([^\s\d,.][^\s,]*)")


class Listed:
    def __init__(self, key, figure, decimals, unit):
        self.key = key
        self.figure = figure
        self.decimals = decimals
        self.unit = unit

    def worse(self, value, higher_is_worse):
        """A value is worse only where it differs at the listed precision."""
        value = round(value, self.decimals)
        return value > self.figure if higher_is_worse else value < self.figure

    def __str__(self):
        return "%.*f %s" % (self.decimals, self.figure, self.unit)


def read_pending(path, prefixes):
    """Rows of the pending list under the given key prefixes, with figures."""
    if not os.path.isfile(path):
        raise FileNotFoundError("missing pending list %s" % path)
    listed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split(None, 1)
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if not key.startswith(tuple(prefixes)):
                continue
            match = FIGURE.match(words[1].strip() if len(words) > 1 else "")
            if match is None:
                raise ValueError("%s:%d: row %s does not start with its figure and unit"
                                 % (path, number, key))
            if key in listed:
                raise ValueError("%s:%d: row %s is listed twice" % (path, number, key))
            listed[key] = Listed(key, float(match.group(1)), len(match.group(2) or ""),
                                 match.group(3))
    return listed


# ============================================================================
# Verdict
# ============================================================================

class Verdict:
    def __init__(self, name):
        self.name = name
        self.failures = 0
        self.open = 0
        self.listed = {}
        self.judged = set()
        self.missed = set()

    def item(self, passed, text):
        if not passed:
            self.failures += 1
        print("  %-4s %s" % ("ok" if passed else "FAIL", text))
        return passed

    def fail(self, text):
        return self.item(False, text)

    def note(self, text):
        print("       %s" % text)

    def list_from(self, path, prefixes):
        self.listed.update(read_pending(path, prefixes))

    def bounded(self, key, value, unit, passed, text, higher_is_worse=False):
        """An item that a pending row may list, held to that row's figure."""
        self.judged.add(key)
        if passed:
            return self.item(True, text)
        self.missed.add(key)
        listed = self.listed.get(key)
        if listed is None:
            return self.fail("%s, not listed as %s" % (text, key))
        if listed.unit != unit:
            return self.fail("%s, but the row %s gives %s" % (text, key, listed))
        if listed.worse(value, higher_is_worse):
            return self.fail("%s, worse than %s listed as %s" % (text, listed, key))
        self.open += 1
        print("  %-4s %s, listed as %s at %s" % ("open", text, key, listed))
        return False

    def close_listed(self, stale_fails=True):
        """Judge the rows themselves once every item has been seen.

        A row whose item now passes must go, so that the list stays true.
        A row that this run did not judge is named, because a misspelt key
        would otherwise never be held to anything.
        """
        for key in sorted(self.listed):
            if key not in self.judged:
                self.note("row %s was not judged in this run" % key)
            elif key not in self.missed:
                text = "nothing fails under the row %s: remove it" % key
                if stale_fails:
                    self.fail(text)
                else:
                    self.note(text)


def require_file(path):
    if not os.path.isfile(path):
        raise FileNotFoundError("missing input %s" % path)
    return path


def run(name, body):
    """Run a check body, print the verdict line and exit.

    Any exception counts as a failure, so a check that cannot read its
    inputs never passes. Misses that the pending list holds to their
    figures give OPEN, which exits 0 as sign-off's own OPEN does.
    """
    verdict = Verdict(name)
    try:
        body(verdict)
        verdict.close_listed()
    except Exception as error:
        traceback.print_exc(limit=2, file=sys.stdout)
        verdict.fail("check could not run: %s" % error)
    if verdict.failures:
        status = "FAIL"
    elif verdict.open:
        status = "OPEN"
    else:
        status = "PASS"
    print("CHECK %s %s" % (name, status))
    sys.exit(1 if status == "FAIL" else 0)
