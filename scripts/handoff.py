# ============================================================================
# handoff.py
# Hand-off set of both levels at every grade, checked against the commit
# ============================================================================

import argparse
import csv
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

STAMP_LINE = re.compile(r"([0-9a-f]{64}) [ *](.+)")
CLOCK_VERDICT = re.compile(r"^CLOCK LAYERS (\S+): (PASS|FAIL)\b", re.MULTILINE)
CONFIG_VARIABLE = re.compile(r"\$\{?(\w+)\}?")

problems = []


def problem(text):
    problems.append(text)
    print(f"HANDOFF-ERROR: {text}")


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


# ============================================================================
# The commit and the files on disk
# ============================================================================

class Commit:
    def __init__(self):
        self.name = git("rev-parse", "--verify", "HEAD").strip()
        self.reader = subprocess.Popen(["git", "cat-file", "--batch"],
                                       stdin=subprocess.PIPE, stdout=subprocess.PIPE)
        self.hashes = {}

    # SHA-256 of a file as the commit holds it, None where it holds none
    def sha256(self, path):
        if path not in self.hashes:
            self.reader.stdin.write(f"{self.name}:{path}\n".encode())
            self.reader.stdin.flush()
            header = self.reader.stdout.readline().split()
            if len(header) != 3:
                self.hashes[path] = None
            else:
                data = self.reader.stdout.read(int(header[2]))
                self.reader.stdout.read(1)
                self.hashes[path] = hashlib.sha256(data).hexdigest() if header[1] == b"blob" else None
        return self.hashes[path]


class Disk:
    def __init__(self):
        self.hashes = {}

    def sha256(self, path):
        if path not in self.hashes:
            self.hashes[path] = file_sha256(path) if os.path.isfile(path) else None
        return self.hashes[path]


# A recorded hash of an input: sources against the commit, built and kit
# files against what is on disk now
def judge(path, recorded, commit, disk, build, what):
    path = os.path.normpath(path)
    if os.path.isabs(path) or path == build or path.startswith(build + os.sep):
        found = disk.sha256(path)
        if found is None:
            problem(f"{what}: {path} no longer exists")
        elif found != recorded:
            problem(f"{what}: {path} has changed since")
        return
    held = commit.sha256(path)
    if held is None:
        problem(f"{what}: {path} is not in commit {commit.name[:12]}")
    elif held != recorded:
        problem(f"{what}: {path} differs from commit {commit.name[:12]}")


def newer(path, than, what):
    if os.path.isfile(path) and os.path.isfile(than) and os.stat(path).st_mtime_ns < os.stat(than).st_mtime_ns:
        problem(f"{what}: {path} is older than {than}")


# Rows of the pending list, key and reason
def read_pending(path):
    rows = {}
    with open(path) as source:
        for line in source:
            words = line.split(None, 1)
            if words and not words[0].startswith("#"):
                rows[words[0]] = words[1].strip(" \t\r\n|#") if len(words) > 1 else ""
    return rows


# ============================================================================
# Flow stamps
# ============================================================================

def check_stamp(stamp, settings, outputs, commit, disk, build):
    if not os.path.isfile(stamp):
        problem(f"no stamp {stamp}")
        return
    with open(stamp) as source:
        lines = source.read().splitlines()
    entries = []
    for line in lines:
        match = STAMP_LINE.fullmatch(line)
        if not match:
            problem(f"{stamp}: line not read: {line!r}")
            return
        entries.append(match.groups())
    if len(entries) < 2 or entries[-1][1] != "-":
        problem(f"{stamp}: no settings line, or no input")
        return

    if entries[-1][0] != settings:
        problem(f"{stamp}: settings differ from the checkout's")
    for recorded, path in entries[:-1]:
        judge(path, recorded, commit, disk, build, stamp)
    for output in outputs:
        if not os.path.isfile(output):
            problem(f"no {output}")
        newer(output, stamp, "stale output")


def check_level_stamps(level, stages, settings, views, commit, disk, build):
    root = os.path.join(build, level)
    layout, synthesis = settings
    check_stamp(f"{root}/synth/inputs.sha", synthesis, [f"{root}/synth/netlist.v"], commit, disk, build)
    for stage in stages:
        outputs = [f"{root}/{stage}/{stage}.odb"]
        if stage == "final":
            outputs.append(f"{root}/final/netlist.v")
        check_stamp(f"{root}/{stage}/inputs.sha", layout, outputs, commit, disk, build)
    check_stamp(f"{root}/views/inputs.sha", layout, views, commit, disk, build)
    newer(f"{root}/final/final.gds", f"{root}/final/final.odb", "stale output")


# ============================================================================
# Sign-off reports
# ============================================================================

# A configuration with its included files, which add up
def read_config(path):
    with open(path, "rb") as source:
        settings = tomllib.load(source)
    included = settings.pop("include", [])
    for name in [included] if isinstance(included, str) else included:
        add_settings(settings, read_config(name))
    return settings


def add_settings(settings, more):
    for key, value in more.items():
        if key not in settings:
            settings[key] = value
        elif isinstance(settings[key], dict) and isinstance(value, dict):
            add_settings(settings[key], value)
        elif isinstance(settings[key], list) and isinstance(value, list):
            settings[key] = settings[key] + value


class Configuration:
    def __init__(self, level, grade, path, folder):
        self.level = level
        self.grade = grade
        self.path = path
        self.folder = folder
        self.stem = os.path.splitext(os.path.basename(path))[0]
        self.settings = read_config(path)
        variables = self.settings.get("vars", {})
        self.name = CONFIG_VARIABLE.sub(lambda match: str(variables.get(match[1], match[0])),
                                        self.settings.get("name", self.stem))
        self.what = f"{level} sign-off report at {grade}"

    # Files that the sign-off must have read: the level's own layout and
    # netlist, and the views of any hardened block in it
    def judged_files(self):
        paths = list(self.settings.get("files", {}).values())
        for macro in self.settings.get("macro", []):
            for key in ("lef", "gds"):
                if key in macro:
                    paths.append(macro[key])
            libs = macro.get("lib", {})
            paths.extend(libs.values() if isinstance(libs, dict) else [libs])
        return [os.path.normpath(path) for path in paths if isinstance(path, str)]

    def grades(self):
        common = self.settings.get("vars", {}).get("LRP_GRADE")
        return {str(mode.get("vars", {}).get("LRP_GRADE", common)) for mode in self.settings.get("mode", [])}

    def report_path(self):
        return os.path.join(self.folder, "report.json")


def check_signoff(configuration, partial, pending, commit, disk, build):
    what = configuration.what
    report_path = configuration.report_path()
    if configuration.grades() != {configuration.grade}:
        problem(f"{what}: {configuration.path} sets LRP_GRADE {', '.join(sorted(configuration.grades()))}")
    if not os.path.isfile(report_path):
        problem(f"{what}: no {report_path}")
        return None
    try:
        with open(report_path) as source:
            report = json.load(source)
    except ValueError as error:
        problem(f"{what}: {report_path} not read ({error})")
        return None

    verdict = report.get("verdict")
    not_run = report.get("not_run")
    checks = report.get("checks")
    if report.get("name") != configuration.name:
        problem(f"{what}: names configuration {report.get('name')!r}, not {configuration.name!r}")
    if not isinstance(not_run, list) or not isinstance(checks, dict):
        problem(f"{what}: no list of checks run and not run")
        return None
    if partial:
        failed = sorted(name for name, check in checks.items() if check.get("status") == "fail")
        if verdict not in ("PASS", "OPEN", "PARTIAL") or (verdict == "PARTIAL" and failed):
            problem(f"{what}: SIGNOFF {verdict}, failed {', '.join(failed) or 'none'}")
    else:
        if not_run:
            problem(f"{what}: not a whole run, {len(not_run)} checks not run")
        if verdict not in ("PASS", "OPEN"):
            problem(f"{what}: SIGNOFF {verdict}")
    still_open = check_open_items(configuration, checks, pending)

    # The report names no commit, but it hashes every file that it read
    if "commit" in report and report["commit"] != commit.name:
        problem(f"{what}: made at commit {report['commit']}, not {commit.name}")
    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        problem(f"{what}: records no inputs, so its provenance can't be checked")
        return None
    for path, recorded in inputs.items():
        judge(path, recorded, commit, disk, build, what)
    recorded = {os.path.normpath(path) for path in inputs}
    required = configuration.judged_files()
    missing = [path for path in required if path not in recorded]
    if missing and (not partial or len(missing) == len(required)):
        problem(f"{what}: did not read {', '.join(missing)}")

    note = f"{configuration.name}: SIGNOFF {verdict}, {len(inputs)} inputs match"
    if still_open:
        note += f", open under signoff/pending: {' '.join(still_open)}"
    if not_run:
        note += f", partial run with {len(not_run)} checks not run"
    return note, report


# The sign-off prints an open item with the reason of its pending row. The
# row must still stand in the commit, or the verdict OPEN is out of date.
def check_open_items(configuration, checks, pending):
    still_open = []
    for check_name, check in checks.items():
        if not isinstance(check, dict) or check.get("status") != "open":
            continue
        still_open.append(check_name)
        for item in check.get("items", []):
            if "pending" not in item:
                continue
            rows = [key for key, reason in pending.items()
                    if reason == item["pending"] and row_covers(key, configuration, check_name, item.get("name", ""))]
            if not rows:
                problem(f"{configuration.what}: open item {check_name}:{item.get('name')} has no row with its reason")
    return still_open


def row_covers(key, configuration, check, item):
    name, row_check, row_item = (key.split(":", 2) + ["", ""])[:3]
    return ((wildcard(name, configuration.name) or name == configuration.stem)
            and row_check == check and wildcard(row_item or "*", item))


# Only * is special in a pending key, since item names hold brackets
def wildcard(pattern, text):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), text) is not None


# Every grade of a level must have signed off the one layout that is handed
# off, and the top's levels check must have read the handed run of each
# block at the same grade
def check_grades(configurations, reports, build):
    place = os.path.realpath
    for level in dict.fromkeys(configuration.level for configuration in configurations):
        graded = [configuration for configuration in configurations if configuration.level == level]
        first = graded[0]
        layout = set(map(place, first.judged_files()))
        if place(os.path.join(build, level, "final", "final.gds")) not in layout:
            problem(f"{first.what}: {first.path} does not read the handed {level} GDS")
        for other in graded[1:]:
            differ = layout.symmetric_difference(map(place, other.judged_files()))
            if differ:
                problem(f"{other.what}: reads other layout files than at {first.grade} ({', '.join(sorted(differ))})")

    folders = {(configuration.level, configuration.grade): configuration.report_path() for configuration in configurations}
    for configuration in configurations:
        report = reports.get(configuration.path)
        levels_check = report.get("checks", {}).get("levels") if report else None
        if not isinstance(levels_check, dict) or levels_check.get("status") == "n/a":
            continue
        for macro in configuration.settings.get("macro", []):
            handed = folders.get((macro.get("name"), configuration.grade))
            if handed is None:
                continue
            if "report" not in macro:
                problem(f"{configuration.what}: {configuration.path} names no report of {macro['name']}")
            elif place(macro["report"]) != place(handed):
                problem(f"{configuration.what}: judged {macro['name']} by {macro['report']}, not the handed {handed}")


# ============================================================================
# Clock-layer report
# ============================================================================

def check_clock_layers(report, log, levels, pending, pending_path, build):
    for path in (report, log):
        if not os.path.isfile(path):
            problem(f"clock-layer check: no {path}")
            return None
    for level in levels:
        newer(report, os.path.join(build, level, "final", "final.def"), "stale clock-layer report")
    newer(log, report, "clock-layer check")

    with open(log) as source:
        verdicts = dict(CLOCK_VERDICT.findall(source.read()))

    # A failing level is handed off only while it stands open in the
    # pending list, with its reason
    notes = []
    for level in levels:
        verdict = verdicts.get(level)
        if verdict is None:
            problem(f"clock-layer check: no verdict for {level} in {log}")
            continue
        if verdict == "FAIL" and f"checks_clock_layers_{level}" not in pending:
            problem(f"clock-layer check: {level} fails and has no row in {pending_path}")
        notes.append(f"{level} {verdict}" + (" (pending)" if verdict == "FAIL" else ""))
    return ", ".join(notes)


# ============================================================================
# Hand-off
# ============================================================================

def items(args, configurations):
    found = []
    for level in args.levels:
        root = os.path.join(args.build, level)
        found.append((f"{level}.gds", level, "all", "stream", f"{root}/final/final.gds"))
        found.append((f"{level}.lef", level, "all", "views", f"{root}/views/{level}.lef"))
        for corner in args.corners:
            found.append((f"{level}_{corner}.lib", level, "all", "views", f"{root}/views/{level}_{corner}.lib"))
        found.append((f"{level}.v", level, "all", "final", f"{root}/final/netlist.v"))
        found.append((f"{level}.spef", level, "all", "views", f"{root}/views/{level}.spef"))
        for mode in args.modes:
            for grade in args.grades:
                found.append((f"{level}_{mode}_{grade}.sdc", level, grade, "views",
                              f"{root}/views/{level}_{mode}_{grade}.sdc"))
        for configuration in configurations:
            if configuration.level == level:
                found.append((f"{level}_{configuration.grade}_signoff.json", level, configuration.grade, "signoff",
                              configuration.report_path()))
    found.append(("timing_setup.tcl", "all", "all", "source", args.timing_setup))
    found.append(("clock_layers.rpt", "all", "all", "check-clock-layers", args.clock_layers[0]))
    return found


def collect(args, configurations, staging, commit, disk):
    rows = []
    stats = {}
    for name, level, grade, stage, source in items(args, configurations):
        if not os.path.isfile(source):
            problem(f"missing {source}")
            continue
        stats[source] = os.stat(source)
        target = os.path.join(staging, name)
        shutil.copy2(source, target)
        digest = file_sha256(target)
        disk.hashes[os.path.normpath(source)] = digest
        rows.append({"file": name, "level": level, "grade": grade, "stage": stage, "bytes": os.path.getsize(target),
                     "sha256": digest, "commit": commit.name, "source": source, "note": ""})
    return rows, stats


# Each level needs its sign-off at every grade, and only at those
def read_configurations(args):
    configurations = []
    for level, grade, config, folder in args.signoff:
        if level not in args.levels or grade not in args.grades:
            problem(f"sign-off {config} is for {level} at {grade}, which is not handed off")
            continue
        configurations.append(Configuration(level, grade, config, folder))
    for level in args.levels:
        for grade in args.grades:
            given = [configuration for configuration in configurations
                     if (configuration.level, configuration.grade) == (level, grade)]
            if len(given) != 1:
                problem(f"{len(given)} sign-off configurations given for {level} at {grade}, not one")
    return configurations


def run(args, staging):
    commit = Commit()
    disk = Disk()
    build = os.path.normpath(args.build)

    # The sign-off runs of make signoff append their figures to the table of
    # runs, which is committed after them, so that file alone may differ
    modified = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines()
                if line[3:] != "runs/signoff.csv"]
    if modified:
        shown = ", ".join(line[3:] for line in modified[:5])
        problem(f"checkout is not clean, {len(modified)} tracked files modified ({shown}"
                f"{', ...' if len(modified) > 5 else ''})")

    configurations = read_configurations(args)
    rows, stats = collect(args, configurations, staging, commit, disk)
    notes = {}
    for row in rows:
        if row["stage"] == "source":
            judge(row["source"], row["sha256"], commit, disk, build, "hand-off source")

    settings = {level: (layout, synthesis) for level, layout, synthesis in args.settings}
    for level in args.levels:
        views = [row["source"] for row in rows if row["level"] == level and row["stage"] == "views"]
        check_level_stamps(level, args.stages, settings[level], views, commit, disk, build)

    pending = read_pending(args.pending)
    reports = {}
    for configuration in configurations:
        checked = check_signoff(configuration, args.partial, pending, commit, disk, build)
        if checked:
            notes[f"{configuration.level}_{configuration.grade}_signoff.json"], reports[configuration.path] = checked
    check_grades(configurations, reports, build)

    notes["clock_layers.rpt"] = check_clock_layers(*args.clock_layers, args.levels, pending, args.pending, build)

    # Another job may write build/ meanwhile: each source must be as copied
    for source, before in stats.items():
        after = os.stat(source) if os.path.isfile(source) else None
        if after is None or (after.st_size, after.st_mtime_ns) != (before.st_size, before.st_mtime_ns):
            problem(f"{source} changed during the hand-off")
    if git("rev-parse", "--verify", "HEAD").strip() != commit.name:
        problem(f"HEAD moved from {commit.name} during the hand-off")

    for row in rows:
        row["note"] = notes.get(row["file"]) or ""
    return rows, commit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--settings", nargs=3, action="append", required=True,
                        metavar=("LEVEL", "LAYOUT_HASH", "SYNTH_HASH"))
    parser.add_argument("--signoff", nargs=4, action="append", required=True,
                        metavar=("LEVEL", "GRADE", "CONFIG", "SIGNOFF_DIR"))
    parser.add_argument("--stages", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--grades", nargs="+", required=True)
    parser.add_argument("--timing-setup", required=True)
    parser.add_argument("--clock-layers", nargs=2, required=True, metavar=("REPORT", "LOG"))
    parser.add_argument("--pending", required=True)
    parser.add_argument("--partial", action="store_true")
    args = parser.parse_args()
    args.levels = [level for level, _, _ in args.settings]

    # The set is made beside its place and moved in only once every check
    # has passed. A failed hand-off removes any earlier set too, since that
    # one no longer matches the checkout.
    out = os.path.normpath(args.out)
    staging = out + ".new"
    shutil.rmtree(staging, ignore_errors=True)
    os.makedirs(staging)
    try:
        rows, commit = run(args, staging)
    except Exception as error:
        problem(f"check stopped: {type(error).__name__}: {error}")
        rows, commit = [], None

    if problems:
        shutil.rmtree(staging, ignore_errors=True)
        shutil.rmtree(out, ignore_errors=True)
        print(f"HANDOFF: FAIL, {len(problems)} problems, nothing handed off")
        return 1

    with open(os.path.join(staging, "MANIFEST.csv"), "w", newline="") as manifest:
        writer = csv.DictWriter(manifest, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    shutil.rmtree(out, ignore_errors=True)
    os.rename(staging, out)
    kind = "partial sign-off runs, no release" if args.partial else "whole sign-off runs"
    print(f"HANDOFF: PASS, {len(rows)} files of commit {commit.name[:12]} in {out} ({kind})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
