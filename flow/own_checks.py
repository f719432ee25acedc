# Own checks against the pending list

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

FIGURE = re.compile(r"^(?P<number>[-+]?[0-9]+(?:\.[0-9]+)?) (?P<unit>\S+) (?P<cause>\S.*)$")
FAIL_LINE = re.compile(r"^[^:]+: FAIL (?P<figure>.*)$")
TAIL = 12


class Check:
    def __init__(self, key, target, after, hold, summary):
        self.key = key
        self.target = target
        self.after = after
        self.hold = hold
        self.summary = summary
        self.status = None
        self.seconds = 0.0
        self.lines = []


class Row:
    def __init__(self, number, text):
        self.number = number
        self.key, self.text = (text.split(None, 1) + [""])[:2]
        self.figure = None
        self.covered = False
        self.error = None
        figure, separator, reason = self.text.partition(": ")
        match = FIGURE.match(" ".join(figure.split()))
        if not separator or not reason.strip():
            self.error = "no ': ' and cause in words after the figure"
        elif not match:
            self.error = "no figure, unit and cause words before ': '"
        else:
            self.figure = (float(match["number"]), match["unit"], match["cause"])


def words(value):
    return [] if value == "-" else value.split(",")


def read_table(path):
    checks = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or ":" in fields[0]:
                sys.exit(f"own checks: {path} line {number} needs a key without a colon and five fields")
            key, target, after, hold, summary = fields
            checks[key] = Check(key, target, words(after), words(hold), re.compile(summary))
    for check in checks.values():
        for key in check.after:
            if key not in checks:
                sys.exit(f"own checks: {check.key} waits for {key}, which is not in {path}")
    return checks


def read_pending(path):
    rows = []
    with open(path) as pending:
        for number, line in enumerate(pending, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if ":" in text.split()[0]:
                continue
            rows.append(Row(number, text))
    return rows


# Keep the caller's variables, but not its job slots, in each check's make
def child_environment():
    environment = dict(os.environ)
    flags = environment.get("MAKEFLAGS", "").split()
    if "--" in flags:
        split = flags.index("--")
        options, variables = flags[:split], flags[split:]
    else:
        options, variables = flags, []
    options = [flag for flag in options if not flag.startswith(("-j", "--jobserver"))]
    options = [flag.replace("j", "") if not flag.startswith("-") else flag for flag in options]
    environment["MAKEFLAGS"] = " ".join(flag for flag in options + variables if flag)
    environment.pop("MFLAGS", None)
    return environment


def run(checks, make, jobs, logs):
    environment = child_environment()
    waiting = list(checks.values())
    running = {}
    while waiting or running:
        for check in list(waiting):
            if len(running) >= jobs:
                break
            if any(checks[key].status is None for key in check.after):
                continue
            waiting.remove(check)
            command = shlex.split(make) + ["--no-print-directory"]
            for target in check.hold:
                command += ["-o", target]
            command.append(check.target)
            log = open(os.path.join(logs, check.key + ".log"), "w")
            log.write(" ".join(command) + "\n")
            log.flush()
            print(f"own checks: start {check.key}", flush=True)
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                       stdin=subprocess.DEVNULL, env=environment)
            running[process.pid] = (process, check, log, time.time())
        if not running:
            sys.exit("own checks: the checks under 'after' wait for each other")
        pid, status = os.wait()
        if pid not in running:
            continue
        process, check, log, start = running.pop(pid)
        log.close()
        check.status = os.waitstatus_to_exitcode(status)
        process.returncode = check.status
        check.seconds = time.time() - start
        with open(log.name, errors="replace") as text:
            check.lines = text.read().splitlines()
        print(f"own checks: {check.key} exit {check.status} after {check.seconds:.0f} s", flush=True)


# A failing check is covered only when every FAIL line of its summary gives a
# figure that a row of its key lists with the same unit and cause
def judge(check, rows):
    summary = [line for line in check.lines if check.summary.search(line)]
    if check.status == 0:
        if not summary:
            return "fail", ["exit 0, but no summary line"]
        if "FAIL" in summary[-1]:
            return "fail", [f"exit 0, but the summary says: {summary[-1]}"]
        return "pass", []
    failures = [line for line in summary if re.search(r"\bFAIL\b", line)]
    if not failures:
        return "fail", [f"exit {check.status} without a FAIL line in its summary"]
    listed = [row for row in rows if row.key == check.key and row.figure]
    problems = []
    covering = []
    for line in failures:
        match = FAIL_LINE.match(line)
        figure = FIGURE.match(" ".join(match["figure"].split())) if match else None
        if not figure:
            problems.append(f"no figure to list: {line}")
            continue
        number, unit, cause = float(figure["number"]), figure["unit"], figure["cause"]
        same = [row for row in listed if row.figure[1:] == (unit, cause)]
        if not same:
            problems.append(f"not listed: {line}")
            continue
        within = [row for row in same if number <= row.figure[0]]
        if not within:
            problems.append(f"worse than the listed {same[0].figure[0]:g} {unit}: {line}")
            continue
        covering.extend(within)
    if problems:
        return "fail", problems
    for row in covering:
        row.covered = True
    return "open", []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("pending")
    parser.add_argument("--make", default="make")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--logs", required=True)
    arguments = parser.parse_args()

    checks = read_table(arguments.table)
    rows = read_pending(arguments.pending)
    os.makedirs(arguments.logs, exist_ok=True)
    print(f"own checks: {len(checks)} checks, {arguments.jobs} at a time, logs in {arguments.logs}", flush=True)

    # Run every check, whatever the others give
    run(checks, arguments.make, arguments.jobs, arguments.logs)

    # Judge each check against the rows of its key
    verdicts = {"pass": [], "open": [], "fail": []}
    for check in checks.values():
        verdict, problems = judge(check, rows)
        verdicts[verdict].append(check.key)
        if verdict == "fail":
            print(f"FAIL: {check.key} ({check.target}, exit {check.status}, "
                  f"log {os.path.join(arguments.logs, check.key + '.log')})")
            for problem in problems:
                print(f"  {problem}")
            for row in rows:
                if row.key == check.key:
                    print(f"  listed, but not for this ({arguments.pending} line {row.number}): {row.text}")
            for line in check.lines[-TAIL:]:
                print(f"  | {line}")

    # Every row must be readable, name a check and cover a failure
    errors = 0
    for row in rows:
        where = f"{arguments.pending} line {row.number}"
        if row.key not in checks:
            print(f"FAIL: {row.key} is no own check ({where}): {row.text}")
        elif row.error:
            print(f"FAIL: {row.key} row cannot be read, {row.error} ({where}): {row.text}")
        elif row.key in verdicts["pass"]:
            print(f"FAIL: {row.key} passed, so its row must be removed ({where}): {row.text}")
        elif row.key in verdicts["open"] and not row.covered:
            print(f"FAIL: {row.key} row covers no failure and must be removed ({where}): {row.text}")
        elif row.covered:
            print(f"open: {row.key} {row.text}")
            continue
        else:
            continue
        errors += 1

    print(f"own checks: {len(verdicts['pass'])} passed, {len(verdicts['open'])} open (listed), "
          f"{len(verdicts['fail'])} failed" + (f", {errors} rows in error" if errors else ""))
    if verdicts["open"]:
        print(f"own checks: OPEN, {len(verdicts['open'])} listed in {arguments.pending}: {', '.join(verdicts['open'])}")
    elif not verdicts["fail"] and not errors:
        print("own checks: nothing open")
    sys.exit(1 if verdicts["fail"] or errors else 0)


main()
