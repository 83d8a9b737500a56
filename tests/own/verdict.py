#!/usr/bin/env python3
"""Verdict of the project's own checks against the pending list.

Each own check leaves NAME.log (its output) and NAME.rc (its exit code) in
one folder. A failing item is a line "FAIL  KEY: text" of a log. Rows of the
pending list whose key has no colon are the project's own; the sign-off
command keeps the rows with a colon for itself.

For each check:
  pass  exit code 0 and no FAIL line, and no own row names one of its items
  open  every FAIL line's key stands as an own row
  FAIL  a FAIL line whose key is not listed, a nonzero exit without a FAIL
        line, a FAIL line under exit code 0, a missing log or exit code, or
        an own row under which the check passes
An own row that no check names at all fails the verdict too.

The sign-off command's own verdict (its last line "SIGNOFF ...", from
--signoff-log) is printed first: FAIL or ERROR fails the whole, OPEN or
PARTIAL leaves it open. Exit code 0 for pass and open, 1 for a failure.
"""
import argparse
import pathlib
import re
import sys

FAIL_LINE = re.compile(r"^FAIL  ([a-z][a-z0-9_]*): (.*)$")
KEYED_LINE = re.compile(r"^(?:pass|FAIL)  ([a-z][a-z0-9_]*): ")


def own_rows(path):
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        parts = text.split(None, 1)
        if ":" in parts[0]:
            continue
        if len(parts) < 2:
            raise SystemExit(f"verdict: {path}:{number}: row {parts[0]} has no reason")
        rows[parts[0]] = parts[1]
    return rows


def judge(folder, checks, rows):
    results = []
    named = set()
    for check in checks:
        log = folder / f"{check}.log"
        rc = folder / f"{check}.rc"
        if not log.is_file() or not rc.is_file():
            results.append((check, "FAIL", ["no log or exit code"]))
            continue
        code_text = rc.read_text().strip()
        if not code_text.isdigit():
            results.append((check, "FAIL", [f"unreadable exit code {code_text!r}"]))
            continue
        code = int(code_text)
        failed = []
        keys = set()
        for line in log.read_text(errors="replace").splitlines():
            match = FAIL_LINE.match(line)
            if match:
                failed.append(match.group(1))
            match = KEYED_LINE.match(line)
            if match:
                keys.add(match.group(1))
        named |= keys
        problems = []
        if code and not failed:
            problems.append(f"exit code {code} without a FAIL line")
        if failed and not code:
            problems.append("FAIL lines under exit code 0")
        problems += [f"{key} failed and is not on the pending list" for key in failed if key not in rows]
        problems += [f"row {key} is pending, but {key} passed" for key in sorted(keys & rows.keys()) if key not in failed]
        if problems:
            results.append((check, "FAIL", problems))
        elif failed:
            results.append((check, "open", sorted(set(failed))))
        else:
            results.append((check, "pass", []))
    return results, named


def signoff_verdict(path):
    if path is None:
        return None
    verdicts = re.findall(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b.*$", path.read_text(errors="replace") if path.is_file() else "", re.M)
    return verdicts[-1] if verdicts else "no verdict line"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("checks", nargs="+")
    parser.add_argument("--pending", type=pathlib.Path, required=True)
    parser.add_argument("--signoff-log", type=pathlib.Path)
    args = parser.parse_args()

    rows = own_rows(args.pending)
    results, named = judge(args.folder, args.checks, rows)
    whole = "pass"
    verdict = signoff_verdict(args.signoff_log)
    if verdict is not None:
        print(f"signoff: sign-off command: SIGNOFF {verdict}" if verdict != "no verdict line" else "signoff: sign-off command: no verdict line")
        if verdict in ("OPEN", "PARTIAL"):
            whole = "open"
        elif verdict != "PASS":
            whole = "FAIL"
    for check, state, details in results:
        if state == "open":
            print(f"signoff: {check}: open on {', '.join(details)}")
            whole = "FAIL" if whole == "FAIL" else "open"
        elif state == "FAIL":
            print(f"signoff: {check}: FAIL: {'; '.join(details)}")
            whole = "FAIL"
        else:
            print(f"signoff: {check}: pass")
    for key in sorted(rows.keys() - named):
        print(f"signoff: pending row {key} names no item of any own check: FAIL")
        whole = "FAIL"
    print(f"signoff: {whole.upper()}")
    return 1 if whole == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
