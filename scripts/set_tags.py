#!/usr/bin/env python3
"""Sets the release tags of releases.tsv, since a clone of main does not carry them.

A tag that is missing is set; one that already names its commit is left. The run fails on a
row it cannot read, a commit that the clone does not hold, a release commit that does not
descend from the commit it was built from, and a tag that names another commit.

    set_tags.py [releases.tsv] [--check]
"""

import subprocess
import sys


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    return result.returncode, result.stdout.strip()


def main():
    arguments = [argument for argument in sys.argv[1:] if argument != "--check"]
    check_only = "--check" in sys.argv[1:]
    path = arguments[0] if arguments else "releases.tsv"
    try:
        lines = [line.rstrip("\n") for line in open(path) if line.strip() and not line.startswith("#")]
    except OSError as error:
        print(f"set_tags: FAIL: cannot read {path}: {error}")
        return 1
    if not lines or lines[0].split("\t")[:3] != ["tag", "commit", "built_from"]:
        print(f"set_tags: FAIL: {path} has no header 'tag commit built_from release'")
        return 1

    failures = 0
    rows = lines[1:]
    for number, line in enumerate(rows, start=2):
        fields = line.split("\t")
        if len(fields) != 4 or not all(fields):
            print(f"set_tags: FAIL: row {number} of {path} does not have four fields: {line!r}")
            failures += 1
            continue
        tag, commit, built_from, _ = fields
        problem = None
        for name in (commit, built_from):
            status, full = git("rev-parse", "--verify", "--quiet", f"{name}^{{commit}}")
            if status or full != name:
                problem = f"{name} is not a full commit id of this clone"
                break
        if not problem and git("merge-base", "--is-ancestor", built_from, commit)[0]:
            problem = f"{commit} does not descend from {built_from}"
        if not problem:
            status, tagged = git("rev-parse", "--verify", "--quiet", f"refs/tags/{tag}^{{commit}}")
            if status == 0 and tagged != commit:
                problem = f"tag {tag} names {tagged}, not {commit}"
            elif status == 0:
                print(f"set_tags: {tag} already on {commit[:12]}")
            elif check_only:
                print(f"set_tags: {tag} would be set on {commit[:12]}")
            elif git("tag", tag, commit)[0]:
                problem = f"git tag {tag} {commit} failed"
            else:
                print(f"set_tags: {tag} set on {commit[:12]}")
        if problem:
            print(f"set_tags: FAIL: {tag}: {problem}")
            failures += 1
    print(f"set_tags: {len(rows) - failures} of {len(rows)} releases in order")
    return 1 if failures else 0


sys.exit(main())
