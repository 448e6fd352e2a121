# ------------------------------------------------------------------------------
# handoff_manifest.py
# Hand-off folder checks and its checksum manifest
# ------------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import subprocess
import sys

MANIFEST = "MANIFEST.txt"
GDS_HEADER = bytes([0x00, 0x06, 0x00, 0x02])


class Report:
    def __init__(self):
        self.failures = 0

    def fail(self, name, detail):
        print(f"FAIL {name:<10} {detail}")
        self.failures += 1


# ------------------------------------------------------------------------------
# Expected views
# ------------------------------------------------------------------------------

ECO_RECORD = ("spares_used.csv", "nets_rerouted.csv", "layers.csv", "summary.txt")


def expected_views(levels, corners, modes, spare_maps=False, eco_record=False):
    """(relative path, kind, level) of every view that each level hands off."""
    views = []
    for level in levels:
        if spare_maps:
            views.append((f"{level}/{level}_spares.csv", "spare_map", level))
        if eco_record:
            views += [(f"{level}/eco_record/{name}", "eco_record", level) for name in ECO_RECORD]
        views += [(f"{level}/{level}.gds", "gds", level),
                  (f"{level}/{level}.lef", "lef", level),
                  (f"{level}/{level}.v", "netlist", level)]
        for corner in corners:
            views += [(f"{level}/{level}_{corner}.lib", "liberty", level),
                      (f"{level}/{level}_{corner}.spef", "spef", level)]
        for mode in modes:
            views.append((f"{level}/constraints/{level}_{mode}.sdc", "sdc", level))
        views.append((f"{level}/view_constraints/{level}.sdc", "sdc", level))
    return views


def read_head(path, size):
    with open(path, "rb") as stream:
        return stream.read(size)


def read_text(path):
    with open(path, encoding="utf-8", errors="replace") as stream:
        return stream.read()


# A view whose name is right but whose content is another level's, or cut
# short before its header, fails here rather than at integration
def content_problem(path, kind, level):
    name = re.escape(level)
    if kind == "gds":
        if read_head(path, 4) != GDS_HEADER:
            return "no GDSII header record"
    elif kind == "spef":
        head = read_head(path, 4096).decode("ascii", errors="replace")
        if not head.startswith("*SPEF"):
            return "does not start with *SPEF"
        if not re.search(rf'^\*DESIGN\s+"?{name}"?\s*$', head, re.M):
            return f"*DESIGN is not {level}"
    elif kind == "lef":
        if not re.search(rf"^\s*MACRO\s+{name}\s*$", read_text(path), re.M):
            return f"no MACRO {level}"
    elif kind == "liberty":
        if not re.search(rf'\bcell\s*\(\s*"?{name}"?\s*\)', read_text(path)):
            return f"no cell ({level})"
    elif kind == "netlist":
        if not re.search(rf"^\s*module\s+{name}\b", read_text(path), re.M):
            return f"no module {level}"
    elif kind == "spare_map":
        text = read_text(path)
        if not re.search(rf"\b{name}\b", text.split("\n", 1)[0]):
            return f"its first line does not name {level}"
        if not re.search(r"^spare_c\d+_", text, re.M):
            return "no spare cell listed"
    elif kind == "eco_record":
        if "eco_record.py" not in read_text(path).split("\n", 1)[0]:
            return "its first line does not name the script that wrote it"
    return None


# ------------------------------------------------------------------------------
# Sourced files
# ------------------------------------------------------------------------------

COMMAND_START = re.compile(r"(?:^|[;\[{])\s*source\b")


def source_commands(path):
    """(line number, argument words) of each source command in a Tcl file."""
    commands = []
    lines = read_text(path).split("\n")
    number = 0
    while number < len(lines):
        first = number + 1
        line = lines[number]
        while line.endswith("\\") and number + 1 < len(lines):
            number += 1
            line = line[:-1] + " " + lines[number]
        number += 1
        if line.lstrip().startswith("#"):
            continue
        for match in COMMAND_START.finditer(line):
            rest = line[match.end():]
            words = re.split(r"\s+", re.split(r"[;\]}]", rest, maxsplit=1)[0].strip())
            commands.append((first, [word for word in words if word]))
    return commands


def sourced_path(words):
    """The file that a source command names, or None where it can't be read off."""
    plain = []
    index = 0
    while index < len(words):
        if words[index] == "-encoding":
            index += 2
            continue
        plain.append(words[index])
        index += 1
    if len(plain) != 1:
        return None
    path = plain[0]
    if len(path) > 1 and path[0] + path[-1] in ('""', "{}"):
        path = path[1:-1]
    if not path or re.search(r'[$\[\]{}"\\]', path):
        return None
    return path


def check_sources(root, report):
    """Every source command in the folder names a file inside it."""
    pending = sorted(os.path.relpath(os.path.join(folder, name), root)
                     for folder, _, names in os.walk(root) for name in names
                     if name.endswith((".sdc", ".tcl")))
    seen = set(pending)
    resolved = 0
    while pending:
        relative = pending.pop(0)
        for line, words in source_commands(os.path.join(root, relative)):
            where = f"{relative}:{line}"
            path = sourced_path(words)
            if path is None:
                report.fail("source", f"{where}: cannot read a path from 'source {' '.join(words)}'")
                continue
            if os.path.isabs(path):
                report.fail("source", f"{where}: {path} is outside the folder")
                continue
            target = os.path.normpath(os.path.join(root, path))
            if not target.startswith(root + os.sep):
                report.fail("source", f"{where}: {path} is outside the folder")
                continue
            if not os.path.isfile(target) or os.path.getsize(target) == 0:
                report.fail("source", f"{where}: {path} is missing or empty")
                continue
            resolved += 1
            inner = os.path.relpath(target, root)
            if inner not in seen:
                seen.add(inner)
                pending.append(inner)
    return resolved


# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------

def git(repo, *arguments):
    result = subprocess.run(["git", "--no-optional-locks", "-C", repo, *arguments],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def commit_of(repo):
    """HEAD, with +modified where the work tree holds any change from it."""
    head = git(repo, "rev-parse", "HEAD").strip()
    changed = git(repo, "status", "--porcelain").strip()
    return head + ("+modified" if changed else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def folder_files(root, report):
    files = []
    for folder, folders, names in os.walk(root):
        folders.sort()
        for name in names:
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, root)
            if relative == MANIFEST:
                continue
            if os.path.islink(path) or not os.path.isfile(path):
                report.fail("file", f"{relative} is a link or not a regular file")
                continue
            if os.path.getsize(path) == 0:
                report.fail("empty", relative)
            files.append(relative)
    return sorted(files)


def write_manifest(root, files, commit):
    rows = [(sha256(os.path.join(root, name)), os.path.getsize(os.path.join(root, name)), name)
            for name in files]
    width = max(len(str(size)) for _, size, _ in rows)
    with open(os.path.join(root, MANIFEST + ".new"), "w") as stream:
        stream.write("# Ulithi-SVD hand-off views\n")
        stream.write(f"# commit {commit}\n")
        stream.write(f"# {'sha256':<62}  {'bytes':>{width}}  path\n")
        for digest, size, name in rows:
            stream.write(f"{digest}  {size:>{width}}  {name}\n")
    os.replace(os.path.join(root, MANIFEST + ".new"), os.path.join(root, MANIFEST))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the hand-off folder and write its manifest.")
    parser.add_argument("folder")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--repo", default=".", help="checkout that the views were built from")
    parser.add_argument("--spare-maps", action="store_true", help="each level also hands off its spare map")
    parser.add_argument("--eco-record", action="store_true", help="each level also hands off its ECO record")
    arguments = parser.parse_args()

    root = os.path.abspath(arguments.folder)
    manifest = os.path.join(root, MANIFEST)
    if os.path.exists(manifest):
        os.remove(manifest)
    if not os.path.isdir(root):
        print(f"ERROR {arguments.folder} is not a folder")
        return 2

    report = Report()
    views = expected_views(arguments.levels, arguments.corners, arguments.modes, arguments.spare_maps,
                           arguments.eco_record)
    for relative, kind, level in views:
        path = os.path.join(root, relative)
        if not os.path.isfile(path):
            report.fail("missing", relative)
        elif os.path.getsize(path) > 0:
            problem = content_problem(path, kind, level)
            if problem:
                report.fail("content", f"{relative}: {problem}")

    resolved = check_sources(root, report)
    files = folder_files(root, report)

    try:
        commit = commit_of(arguments.repo)
    except (OSError, RuntimeError) as error:
        print(f"ERROR {error}")
        return 2

    if report.failures:
        plural = "" if report.failures == 1 else "s"
        print(f"FAIL handoff   {report.failures} problem{plural} in {arguments.folder}, no manifest written")
        return 1
    write_manifest(root, files, commit)
    print(f"PASS handoff   {len(views)} views and {len(files)} files, {resolved} source paths inside "
          f"the folder, commit {commit}, {os.path.join(arguments.folder, MANIFEST)}")
    return 0


sys.exit(main())
