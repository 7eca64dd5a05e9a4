#!/usr/bin/env python3
"""Landing check of the wrong versions in scripts/wrong/: each must fail its own bench run."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import threading
import time
import tomllib

HEADER = ["name", "file", "sha256", "run", "what"]


class RowFailure(Exception):
    def __init__(self, cause, detail):
        super().__init__(detail)
        self.cause = cause
        self.detail = detail


def sha256(path):
    with open(path, "rb") as source:
        return hashlib.sha256(source.read()).hexdigest()


# At most this many commands at a time, set from --jobs
slots = threading.Semaphore(4)


def run_command(command, cwd, log, timeout):
    """Runs a command in its own process group, so a time-out ends all that it started."""
    with slots, open(log, "w") as output:
        process = subprocess.Popen(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def read_table(path):
    with open(path) as source:
        lines = source.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise RowFailure("table", "%s does not start with the header %s" % (path, "\\t".join(HEADER)))
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or not all(fields):
            raise RowFailure("table", "%s line %d does not hold %d fields" % (path, number, len(HEADER)))
        if not re.fullmatch(r"[A-Za-z0-9_-]+", fields[0]):
            raise RowFailure("table", "%s line %d: the name %s is not a file name" % (path, number, fields[0]))
        rows.append(dict(zip(HEADER, fields)))
    if not rows:
        raise RowFailure("table", path + " holds no row")
    names = [row["name"] for row in rows]
    if len(set(names)) != len(names):
        raise RowFailure("table", path + " names a wrong version twice")
    return rows


# Patch parsing
# The tools that apply a patch take a hunk at an offset without a word of warning when the
# file has moved, so every hunk is matched here at its own line before the patch is applied.

HUNK = re.compile(r"^@@ -(\d+)(?:,(\d+))? \+(\d+)(?:,(\d+))? @@")


def check_patch(patch_path, target, copy):
    with open(patch_path) as source:
        lines = source.read().splitlines()
    old_paths = [line[4:] for line in lines if line.startswith("--- ")]
    new_paths = [line[4:] for line in lines if line.startswith("+++ ")]
    hunks = [index for index, line in enumerate(lines) if line.startswith("@@")]
    if not hunks:
        raise RowFailure("no change", "the patch holds no hunk")
    if old_paths != ["a/" + target] or new_paths != ["b/" + target]:
        raise RowFailure("inexact", "the patch must change %s alone, from the repository root (a/ and b/)"
                         % target)

    with open(os.path.join(copy, target)) as source:
        file_lines = source.read().splitlines()
    for number, start in enumerate(hunks, start=1):
        match = HUNK.match(lines[start])
        if not match:
            raise RowFailure("inexact", "hunk %d has no line numbers: %s" % (number, lines[start]))
        old_start = int(match.group(1))
        old_count = int(match.group(2) or 1)
        new_count = int(match.group(4) or 1)
        old_side = []
        new_length = 0
        for line in lines[start + 1:]:
            if len(old_side) == old_count and new_length == new_count:
                break
            if line.startswith("\\"):
                continue
            if line[:1] in (" ", ""):
                old_side.append(line[1:])
                new_length += 1
            elif line[:1] == "-":
                old_side.append(line[1:])
            elif line[:1] == "+":
                new_length += 1
            else:
                break
        if len(old_side) != old_count or new_length != new_count:
            raise RowFailure("inexact", "hunk %d does not hold the lines its header counts" % number)
        first = old_start - 1 if old_count else old_start
        if file_lines[first:first + old_count] != old_side:
            raise RowFailure("inexact", "hunk %d does not match %s at line %d" % (number, target, old_start))


def apply_patch(patch_path, copy, folder):
    # fuzz 0, and any note of an offset, fuzz or reversed hunk refuses the patch
    command = ["patch", "-p1", "--fuzz=0", "--batch", "--no-backup-if-mismatch", "-d", copy,
               "-i", os.path.abspath(patch_path)]
    for dry in (True, False):
        log = os.path.join(folder, "patch.log")
        status = run_command(command + (["--dry-run"] if dry else []), folder, log, 60)
        with open(log) as source:
            output = source.read()
        if status != 0 or re.search(r"offset|fuzz|FAILED|Reversed|ignored|Skipping", output, flags=re.I):
            raise RowFailure("inexact", "patch: " + " ".join(output.split())[:200])


# Bench on the copy

def bench_sources(copy, config_path, kit_models):
    with open(os.path.join(copy, "design.json")) as source:
        design = json.load(source)
    with open(os.path.join(copy, config_path), "rb") as source:
        config = tomllib.load(source)
    models = {macro["name"]: macro["model"] for macro in config.get("macro", [])}
    files = design["files"] + design["bench"]["files"]
    for macro in design["macros"]:
        if macro not in models:
            raise RowFailure("copy", "%s has no model for the macro %s" % (config_path, macro))
        files += models[macro]
    unique = list(dict.fromkeys(files))
    return design, unique + kit_models


def first_line(path, pattern):
    with open(path, errors="replace") as source:
        for line in source:
            if re.search(pattern, line):
                return line.strip()
    return ""


def check_row(row, arguments, snapshot, baselines):
    folder = os.path.join(arguments.out, "rows", row["name"])
    copy = os.path.join(folder, "src")
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    shutil.copytree(snapshot, copy, symlinks=True)

    with open(os.path.join(copy, "design.json")) as source:
        design = json.load(source)
    if row["file"] not in design["files"]:
        raise RowFailure("table", "%s is not a design file of design.json" % row["file"])
    if row["run"] not in design["bench"]["plusargs"]:
        raise RowFailure("table", "'%s' is not a bench run of design.json" % row["run"])
    patch_path = os.path.join(snapshot, os.path.dirname(arguments.table), row["name"] + ".patch")
    if not os.path.isfile(patch_path):
        raise RowFailure("table", "no patch %s in the index" % os.path.relpath(patch_path, snapshot))

    # Recorded hash, exact patch, changed file
    target = os.path.join(copy, row["file"])
    before = sha256(target)
    if before != row["sha256"]:
        raise RowFailure("stale", "%s is %s..., the row records %s..."
                         % (row["file"], before[:12], row["sha256"][:12]))
    check_patch(patch_path, row["file"], copy)
    apply_patch(patch_path, copy, folder)
    if sha256(target) == before:
        raise RowFailure("no change", "%s is the same after the patch" % row["file"])
    released = baselines.start(row["run"])

    # Build, then the one named run
    design, files = bench_sources(copy, arguments.config, arguments.kit_model)
    log = os.path.join(folder, "build.log")
    status = run_command(shlex.split(arguments.build_command) + files, copy, log, arguments.timeout)
    if status is None:
        raise RowFailure("time-out", "build ran over %d s" % arguments.timeout)
    if status != 0:
        raise RowFailure("build", "status %d: %s" % (status, first_line(log, r"error") or "no message"))

    results = bench_run(row["run"], arguments, copy, design, files, os.path.join(folder, "run.log"))
    if any(line.startswith("BENCH PASS") for line in results):
        raise RowFailure("passed", "the run printed BENCH PASS, so the bench missed this version")
    if released.result() is not None:
        raise RowFailure("baseline", released.result())
    return results[0]


def bench_run(run, arguments, copy, design, files, log):
    """Runs one bench run and returns its BENCH lines, or fails the row."""
    period = "+period_ns=%g" % design["clocks"][0]["period_ns"]
    command = shlex.split(arguments.run_command) + files + run.split() + [period]
    status = run_command(command, copy, log, arguments.timeout)
    if status is None:
        raise RowFailure("time-out", "run ran over %d s" % arguments.timeout)
    with open(log, errors="replace") as source:
        results = [line.strip() for line in source if line.startswith(("BENCH PASS", "BENCH FAIL"))]
    if status != 0:
        raise RowFailure("crash", "the run ended with status %d%s"
                         % (status, ", after " + results[-1] if results else ""))
    if not results:
        raise RowFailure("no result", "the run printed no BENCH line")
    return results


# Unpatched copy
# A run that fails without the patch would count every wrong version as caught, so each named
# run must also reach BENCH PASS on the unpatched copy. It starts once a row of that run has
# its patch applied, beside the row's own build and run.

class Baselines:
    def __init__(self, pool, arguments, snapshot):
        self.pool = pool
        self.arguments = arguments
        self.snapshot = snapshot
        self.lock = threading.Lock()
        self.futures = {}

    def start(self, run):
        with self.lock:
            if run not in self.futures:
                self.futures[run] = self.pool.submit(baseline, run, self.arguments, self.snapshot)
            return self.futures[run]


def baseline(run, arguments, snapshot):
    folder = os.path.join(arguments.out, "baseline")
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, re.sub(r"[^A-Za-z0-9_=.-]+", "_", run.strip("+")) + ".log")
    try:
        design, files = bench_sources(snapshot, arguments.config, arguments.kit_model)
        results = bench_run(run, arguments, snapshot, design, files, log)
    except RowFailure as failure:
        return "%s on the unpatched copy: %s" % (failure.cause, failure.detail)
    except Exception as error:
        return "the check itself stopped on the unpatched copy: %r" % error
    if results != ["BENCH PASS"]:
        return "the run fails on the unpatched copy too: " + results[0]
    return None


def judge(row, arguments, snapshot, baselines):
    start = time.monotonic()
    try:
        detail = check_row(row, arguments, snapshot, baselines)
        verdict = "CAUGHT"
        line = "%s: CAUGHT by %s: %s" % (row["name"], row["run"], detail)
    except RowFailure as failure:
        verdict = "FAIL"
        line = "%s: FAIL %s: %s" % (row["name"], failure.cause, failure.detail)
    except Exception as error:
        verdict = "FAIL"
        line = "%s: FAIL crash: the check itself stopped: %r" % (row["name"], error)
    return verdict, "wrong-versions: %s (%.1f s)" % (line, time.monotonic() - start)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default="scripts/wrong/versions.tsv")
    parser.add_argument("--only", help="one row by name")
    parser.add_argument("--out", required=True)
    parser.add_argument("--config", default="signoff/scf_1ghz.toml")
    parser.add_argument("--kit-model", action="append", default=[])
    parser.add_argument("--build-command", required=True)
    parser.add_argument("--run-command", required=True)
    parser.add_argument("--timeout", type=int, default=60)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    arguments.out = os.path.abspath(arguments.out)
    arguments.kit_model = [os.path.abspath(path) for path in arguments.kit_model]
    start = time.monotonic()

    # Snapshot of the index
    # The copy holds the tracked files as staged, so a new patch and its row can be tried
    # before they are committed, and untracked or unstaged edits never reach the check.
    root = subprocess.run(["git", "rev-parse", "--show-toplevel"], capture_output=True, text=True)
    if root.returncode != 0:
        print("wrong-versions: FAIL: not in a git checkout")
        return 1
    snapshot = os.path.join(arguments.out, "index")
    if os.path.exists(snapshot):
        shutil.rmtree(snapshot)
    os.makedirs(arguments.out, exist_ok=True)
    subprocess.run(["git", "checkout-index", "--all", "--prefix=" + snapshot + "/"],
                   cwd=root.stdout.strip(), check=True)

    try:
        rows = read_table(os.path.join(snapshot, arguments.table))
    except (OSError, RowFailure) as error:
        print("wrong-versions: FAIL table: %s" % error)
        return 1
    if arguments.only:
        rows = [row for row in rows if row["name"] == arguments.only]
        if not rows:
            print("wrong-versions: FAIL table: no row %s in %s" % (arguments.only, arguments.table))
            return 1

    # Rows and baselines on threads of their own, the commands held to the slots
    global slots
    slots = threading.Semaphore(max(1, min(arguments.jobs, 4)))
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(rows)) as baseline_pool, \
         concurrent.futures.ThreadPoolExecutor(max_workers=len(rows)) as row_pool:
        baselines = Baselines(baseline_pool, arguments, snapshot)
        verdicts = list(row_pool.map(lambda row: judge(row, arguments, snapshot, baselines), rows))
    for run, future in baselines.futures.items():
        print("wrong-versions: unpatched, %s: %s" % (run, future.result() or "BENCH PASS"))
    for _, line in verdicts:
        print(line)
    failed = sum(verdict != "CAUGHT" for verdict, _ in verdicts)
    print("wrong-versions: %d of %d caught, %d failed, %.1f s"
          % (len(rows) - failed, len(rows), failed, time.monotonic() - start))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
