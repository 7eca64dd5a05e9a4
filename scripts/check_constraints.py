#!/usr/bin/env python3
"""Constraint files of every flow stage and every sign-off mode.

A stage is any Tcl script directly in tools/, flow/ or scripts/ that reads an SDC (read_sdc, or
source of a .sdc file): synthesis, the layout stages, the ECO and the scripts that time the
final layout (views, timing models, critical paths, clock tree). The reads of a script count
together, whatever branch of the script they stand in. A read whose path holds a variable is
expanded over the values the variable takes: from a literal foreach list in the script, or
from an environment variable that the make files set in front of the script (a literal or a
for loop of the same recipe line) or that the script sets for its own sessions from a literal
list. The files each read sources are followed to the end, and a file outside the repository
must exist but is not followed.

Each sign-off mode of the configurations, includes followed, gives its files the same way. A
stage session stands for the sign-off modes whose first SDC it reads first, and the layout's
merged mode (layout.sdc) stands for func and bist, the modes of the functional clocks. The
session must source every file that each of its modes sources in every configuration, less the
modes' own first files. Anything that cannot be read or resolved is a failure.

    check_constraints.py [--stage SCRIPT]...
"""

import argparse
import itertools
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CONFIGURATIONS = ("signoff/scf_1ghz.toml", "signoff/scf.toml", "signoff/scf_compact.toml", "signoff/scf_wide.toml")
STAGE_FOLDERS = ("tools", "flow", "scripts")
MAKE_FILES = ("Makefile", "flow.mk", "eco.mk", "tools/tools.mk")
MERGED_MODES = {"constraints/layout.sdc": ("func", "bist")}

problems = []


def problem(message):
    problems.append(message)


def logical_lines(text):
    """Lines with backslash continuations joined and comment lines dropped."""
    joined = re.sub(r"\\\n", " ", text)
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.strip().startswith("#")]


def read_text(path, where):
    try:
        return (ROOT / path).read_text()
    except OSError as error:
        problem(f"{where}: cannot read {path} ({error.strerror})")
        return None


# SDC files and what they source

closures = {}


def closure(path, where, trail=()):
    """Files that reading path brings in, path first, in order of reading."""
    if path in trail:
        problem(f"{where}: {path} sources itself through {' -> '.join(trail)}")
        return []
    if path.startswith("/"):
        if not Path(path).is_file():
            problem(f"{where}: {path} is missing")
        return [path]
    if path in closures:
        return closures[path]
    if not (ROOT / path).is_file():
        problem(f"{where}: {path} is missing")
        return [path]
    text = read_text(path, where)
    files = [path]
    for line in logical_lines(text or ""):
        if not re.search(r"\bsource\b", line):
            continue
        match = re.fullmatch(r"source\s+(\S+)", line)
        if not match or re.search(r"[$\[{\"]", match.group(1)):
            problem(f"{path}: cannot follow '{line}'")
            continue
        for name in closure(match.group(1), path, trail + (path,)):
            if name not in files:
                files.append(name)
    closures[path] = files
    return files


# Sign-off modes

def configuration_modes(path, trail=()):
    text = read_text(path, "sign-off")
    if text is None:
        return []
    try:
        data = tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        problem(f"{path}: {error}")
        return []
    modes = []
    for include in data.get("include", []):
        if include in trail + (path,):
            problem(f"{path}: includes {include} again")
            continue
        modes += configuration_modes(include, trail + (path,))
    for mode in data.get("mode", []):
        name, sdc = mode.get("name"), mode.get("sdc")
        if not isinstance(name, str) or not isinstance(sdc, list) or not sdc:
            problem(f"{path}: a mode without a name or an sdc list")
            continue
        modes.append((name, sdc))
    return modes


def signoff_modes():
    """{(configuration, mode): [files]}, each mode's SDC list followed."""
    modes = {}
    for configuration in CONFIGURATIONS:
        found = configuration_modes(configuration)
        if not found:
            problem(f"{configuration}: no mode")
        for name, sdc in found:
            where = f"{configuration} mode {name}"
            files = []
            for path in sdc:
                if not isinstance(path, str) or "$" in path:
                    problem(f"{where}: cannot resolve sdc entry {path!r}")
                    continue
                for name_read in closure(path, where):
                    if name_read not in files:
                        files.append(name_read)
            modes[(configuration, name)] = files
    return modes


# Stages

def recipe_lines():
    """Recipe lines of the make files, continuations joined."""
    lines = []
    for path in MAKE_FILES:
        text = re.sub(r"\\\n", " ", read_text(path, "make files") or "")
        lines += [(path, line.strip()) for line in text.splitlines() if line.startswith("\t")]
    return lines


def environment_values(script, text, variable, element, optional):
    """Values of the environment variable in the sessions of script, or None."""
    values = []
    own = re.search(r"^\s*set\s+::env\(%s\)\s+\$(\w+)\s*$" % variable, text, flags=re.M)
    runs = [(path, line) for path, line in recipe_lines() if re.search(r"(^|\s)%s\b" % re.escape(script), line)]
    for path, line in runs:
        loop = re.search(r"\b%s=\$\$(\w+)" % variable, line)
        literal = re.search(r"\b%s=([\w.-]+)" % variable, line)
        if loop:
            words = re.search(r"\bfor\s+%s\s+in\s+([^;]+);" % loop.group(1), line)
            if not words:
                problem(f"{script}: {path} sets {variable} from ${loop.group(1)} outside a for loop of its line")
                return None
            values += words.group(1).split()
        elif literal:
            values.append(literal.group(1))
        elif not optional and not own:
            problem(f"{script}: {path} runs it without {variable}")
            return None

    # Sessions that the script starts itself from a literal list
    if own:
        loop = re.search(r"^\s*foreach\s+%s\s+.*?\$(\w+)" % own.group(1), text, flags=re.M)
        listed = loop and re.search(r"^set\s+%s\s+\{(.*)\}\s*$" % loop.group(1), text, flags=re.M)
        if not listed:
            problem(f"{script}: cannot resolve the values it sets {variable} to")
            return None
        sessions = re.findall(r"\{([^{}]*)\}", listed.group(1)) or listed.group(1).split()
        for session in sessions:
            words = session.split()
            if element >= len(words):
                problem(f"{script}: session '{session}' has no word {element + 1}")
                return None
            values.append(words[element])
    elif element:
        problem(f"{script}: cannot resolve word {element + 1} of {variable}")
        return None
    if not values:
        problem(f"{script}: cannot resolve {variable}, which neither the make files nor the script set")
        return None
    return list(dict.fromkeys(values))


def variable_values(script, text, variable):
    """Values that $variable takes where the script reads an SDC, or None."""
    name = re.escape(variable)
    forms = [
        (r"set\s+%s\s+\$::env\((\w+)\)" % name, "env"),
        (r"set\s+%s\s+\[expr\s+\{[^?]*\?\s*\$::env\((\w+)\)\s*:\s*\"?([\w.-]+)\"?\s*\}\]" % name, "env_default"),
        (r"lassign\s+\$::env\((\w+)\)\s+([\w\s]+)", "env_list"),
        (r"foreach\s+%s\s+\{([^{}]*)\}\s*\{?" % name, "literal"),
    ]
    found = []
    for line in logical_lines(text):
        for pattern, kind in forms:
            match = re.fullmatch(pattern, line)
            if match and (kind != "env_list" or variable in match.group(2).split()):
                found.append((kind, match))
    if len(found) != 1:
        problem(f"{script}: cannot resolve ${variable} ({len(found)} assignments from the environment "
                "or a literal list, not one)")
        return None
    kind, match = found[0]
    if kind == "literal":
        return match.group(1).split()
    if kind == "env":
        return environment_values(script, text, match.group(1), 0, False)
    if kind == "env_default":
        values = environment_values(script, text, match.group(1), 0, True)
        return None if values is None else list(dict.fromkeys(values + [match.group(2)]))
    return environment_values(script, text, match.group(1), match.group(2).split().index(variable), False)


def sdc_reads(script, text):
    """Paths that the script reads as SDC, in order, variables unexpanded."""
    reads = []
    for line in logical_lines(text):
        source = re.fullmatch(r"source\s+(\S+\.sdc)", line)
        if source:
            reads.append(source.group(1))
            continue
        if not re.search(r"\bread_sdc\b", line):
            continue
        words = line.split()
        if words[0] != "read_sdc" or re.search(r"[\[{};\"]", line):
            problem(f"{script}: cannot parse '{line}'")
            continue
        reads.append(words[-1])
    return reads


def stage_sessions(script):
    """[(label, [paths read])] for one script, one entry per combination of its variables."""
    text = read_text(script, "stages")
    if text is None:
        return []
    reads = sdc_reads(script, text)
    if not reads:
        problem(f"{script}: reads no SDC that the check can parse")
        return []
    variables = sorted({name for path in reads for name in re.findall(r"\$\{?(\w+)\}?", path)})
    choices = []
    for variable in variables:
        values = variable_values(script, text, variable)
        if values is None:
            return []
        choices.append(values)
    sessions = []
    for combination in itertools.product(*choices):
        setting = dict(zip(variables, combination))
        paths = []
        for path in reads:
            expanded = re.sub(r"\$\{?(\w+)\}?", lambda match: setting[match.group(1)], path)
            if expanded not in paths:
                paths.append(expanded)
        label = script + "".join(f" {name}={value}" for name, value in setting.items())
        sessions.append((label, paths))
    return sessions


def stage_scripts(extra):
    scripts = []
    for folder in STAGE_FOLDERS:
        for path in sorted((ROOT / folder).glob("*.tcl")):
            text = path.read_text()
            if re.search(r"\bread_sdc\b", text) or re.search(r"^\s*source\s+\S+\.sdc\s*$", text, flags=re.M):
                scripts.append(str(path.relative_to(ROOT)))
    for path in extra:
        if not (ROOT / path).is_file():
            problem(f"{path}: no such stage script")
        else:
            scripts.append(path)
    return scripts


def main():
    parser = argparse.ArgumentParser(description="constraint files of every stage and sign-off mode")
    parser.add_argument("--stage", action="append", default=[], help="another stage script, from the project root")
    arguments = parser.parse_args()

    modes = signoff_modes()
    first_files = {}
    for (configuration, name), files in modes.items():
        if files:
            first_files.setdefault(files[0], set()).add(name)
        for path in files:
            print(f"mode {configuration} {name}: {path}")

    # Files each mode shares across the configurations, less the modes' own first files
    shared = {}
    for (configuration, name), files in modes.items():
        own = set(files) - set(first_files)
        shared[name] = shared[name] & own if name in shared else own
    for name in sorted(shared):
        for path in sorted(shared[name]):
            print(f"shared by every {name} mode: {path}")
    for merged, names in MERGED_MODES.items():
        for name in names:
            if name not in shared:
                problem(f"{merged} stands for mode {name}, which no configuration has")

    sessions = 0
    for script in stage_scripts(arguments.stage):
        for label, paths in stage_sessions(script):
            sessions += 1
            files = []
            for path in paths:
                for name in closure(path, label):
                    if name not in files:
                        files.append(name)
            for path in files:
                print(f"stage {label}: {path}")
            entry = paths[0]
            names = sorted(first_files.get(entry, ())) or list(MERGED_MODES.get(entry, ()))
            if not names:
                problem(f"{label}: reads {entry} first, which stands for no sign-off mode")
                continue
            for name in names:
                for path in sorted(shared.get(name, set()) - set(files)):
                    problem(f"{label}: lacks {path}, which every {name} mode sources")

    for message in problems:
        print(f"check_constraints: FAIL: {message}")
    if not modes or not sessions:
        print("check_constraints: FAIL, no sign-off mode or no stage found")
        return 1
    if problems:
        print(f"check_constraints: FAIL, {len(problems)} problems in {sessions} stage sessions and {len(modes)} modes")
        return 1
    print(f"check_constraints: PASS, {sessions} stage sessions source the files shared by their "
          f"{len(modes)} sign-off modes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
