#!/usr/bin/env python3
"""Closing line of make ci from the JUnit file that pytest wrote: 'ci: N passed, N failed'.

Usage: ci_count.py STEPS.xml
A missing or unreadable file, or one with no test, counts as one failure.
"""
import sys
import xml.etree.ElementTree as ElementTree


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    try:
        cases = list(ElementTree.parse(sys.argv[1]).getroot().iter("testcase"))
    except (OSError, ElementTree.ParseError) as error:
        print(f"ci_count: {error}")
        cases = []
    failed = sum(1 for case in cases if case.find("failure") is not None or case.find("error") is not None
                 or case.find("skipped") is not None)
    passed = len(cases) - failed
    if not cases:
        failed = 1
    print(f"ci: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
