import argparse
import hashlib
import json
import os
import subprocess
import sys

VIEWS = {".gds": "GDS", ".lef": "LEF", ".lib": "Liberty", ".v": "netlist", ".spef": "SPEF", ".sdc": "SDC"}
WRITERS = {".sdc": "scripts/handoff/write_sdc.tcl", ".lef": "flow/views/abstract.tcl"}
SRAM_NOTE = ("The kit's fakeram7_256x256 is an abstract LEF and Liberty without layout, so the top's GDS "
             "references an empty cell of that name at each of the twelve SRAM places. The SRAM's own layout "
             "must be merged by that cell name.")


def fail(text):
    print(f"FAIL hand-off manifest: {text}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words, text=True):
    return subprocess.run(["git", *words], capture_output=True, text=text, check=True).stdout


# COMMITS OF A SIGN-OFF RUN
# The run records the sha256 of its inputs but not its commit. The commits on this branch whose tracked inputs
# (RTL, testbench, constraints, design file) all hash as recorded bound it, and the newest unbroken stretch of
# them is given. A commit named for the run must be one of them.
def run_commits(inputs, given):
    tracked = [path for path in git("ls-files", "--", *inputs).split()]
    if not tracked:
        if given:
            fail(f"commit {given} can't be checked: the sign-off report has no tracked input")
        return {"basis": "no tracked input in the sign-off report"}
    blob_sha = {}
    matching = []
    stretch = []
    for revision in git("rev-list", "--first-parent", "HEAD").split():
        tree = {}
        for line in git("ls-tree", "-r", revision, "--", *tracked).splitlines():
            meta, path = line.split("\t", 1)
            tree[path] = meta.split()[2]
        match = len(tree) == len(tracked)
        for path in tracked if match else []:
            blob = tree[path]
            if blob not in blob_sha:
                blob_sha[blob] = hashlib.sha256(git("cat-file", "blob", blob, text=False)).hexdigest()
            if blob_sha[blob] != inputs[path]:
                match = False
                break
        if match:
            matching.append(revision)
            if len(stretch) == len(matching) - 1:
                stretch.append(revision)
    basis = f"commits whose {len(tracked)} tracked sign-off inputs hash as the run recorded them"
    if given:
        revision = git("rev-parse", "--verify", "--quiet", given + "^{commit}").strip()
        if revision not in matching:
            fail(f"commit {given} does not hold the tracked sign-off inputs as the run recorded them")
        return {"commit": revision[:7], "basis": f"given, and one of the {basis}"}
    if not matching:
        return {"basis": f"no commit on this branch has the {len(tracked)} tracked sign-off inputs as recorded"}
    return {"newest": stretch[0][:7], "oldest": stretch[-1][:7], "count": len(stretch), "basis": basis}


parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True)
parser.add_argument("--sources", required=True, help="hand-off file and its source, a tab between them")
parser.add_argument("--level", action="append", required=True, help="NAME=sign-off report.json")
parser.add_argument("--commit", action="append", default=[], help="NAME=commit of that level's sign-off run")
parser.add_argument("--layout", action="append", default=[],
                    help="NAME=DEF: the layout among that level's sign-off inputs, where it names more than one DEF "
                         "(a configuration with a [frozen] start names that start too)")
parser.add_argument("--readback", nargs="*", default=[], help="read-back reports")
parser.add_argument("--output", required=True)
args = parser.parse_args()
root = os.getcwd()
given_commits = dict(entry.partition("=")[::2] for entry in args.commit)
given_layouts = dict(entry.partition("=")[::2] for entry in args.layout)

# SIGN-OFF RUNS
levels = {}
for entry in args.level:
    name, _, report_path = entry.partition("=")
    try:
        report = json.load(open(report_path))
    except (OSError, ValueError) as error:
        fail(f"no sign-off report of {name} at {report_path} ({error})")
    inputs = report.get("inputs", {})
    databases = [path for path in inputs if path.endswith(".def")]
    if name in given_layouts:
        if given_layouts[name] not in databases:
            fail(f"the sign-off report of {name} names no DEF input {given_layouts[name]} ({len(databases)} DEF inputs)")
        database = given_layouts[name]
    elif len(databases) != 1:
        fail(f"the sign-off report of {name} names {len(databases)} DEF inputs, not one")
    else:
        database = databases[0]
    if not os.path.isfile(database) or sha256(database) != inputs[database]:
        fail(f"{database}, the layout that {name}'s sign-off read, is missing or has changed since that run")
    levels[name] = {
        "signoff_report": os.path.relpath(report_path, root),
        "signoff_report_sha256": sha256(report_path),
        "verdict": report.get("verdict"),
        "database": database,
        "database_sha256": inputs[database],
        "setup_slack_ns": report.get("figures", {}).get("setup_slack_ns"),
        "hold_slack_ns": report.get("figures", {}).get("hold_slack_ns"),
        "commits": run_commits(inputs, given_commits.get(name)),
    }
recorded = {}
for entry in args.level:
    name, _, report_path = entry.partition("=")
    for path, digest in json.load(open(report_path)).get("inputs", {}).items():
        recorded.setdefault(path, []).append((name, digest))

# FILES
files = []
for line in open(args.sources).read().splitlines():
    if not line.strip():
        continue
    target, source = line.split("\t")
    relative = os.path.relpath(target, args.handoff)
    level = relative.split(os.sep)[0]
    if level not in levels:
        fail(f"{target} belongs to no level given")
    if not os.path.isfile(target):
        fail(f"missing hand-off file {target}")
    if not os.path.isfile(source):
        fail(f"missing source {source} of {target}")
    extension = os.path.splitext(target)[1]
    digest = sha256(target)
    source_key = os.path.relpath(source, root)
    entry = {"file": relative, "view": VIEWS.get(extension, extension), "level": level, "sha256": digest,
             "bytes": os.path.getsize(target), "source": source_key}
    if os.path.splitext(source)[1] == extension and not source_key.startswith("constraints"):
        if sha256(source) != digest:
            fail(f"{target} is not the same as its source {source_key}: run make handoff again")
        entry["made_by"] = "copy"
    else:
        entry["made_by"] = WRITERS.get(extension, "?")
    for run, recorded_digest in recorded.get(source_key, []):
        if recorded_digest != sha256(source):
            fail(f"{source_key} has changed since the sign-off run of {run}")
        entry.setdefault("signoff_input_of", []).append(run)
    # A sign-off output must come from the run that wrote the level's report: a run empties its folder and
    # marks its start there, and writes the report last.
    if entry["made_by"] == "copy" and "signoff_input_of" not in entry:
        run_folder = os.path.dirname(os.path.abspath(levels[level]["signoff_report"]))
        if os.path.abspath(source).startswith(run_folder + os.sep):
            start = os.path.getmtime(os.path.join(run_folder, ".signoff"))
            end = os.path.getmtime(levels[level]["signoff_report"])
            if not start <= os.path.getmtime(source) <= end:
                fail(f"{source_key} was not written by the sign-off run that wrote {levels[level]['signoff_report']}")
            entry["signoff_output_of"] = level
    if level == "cassiopeia_me" and extension == ".gds":
        entry["note"] = SRAM_NOTE
    files.append(entry)
if not files:
    fail(f"no files listed in {args.sources}")

# READ-BACKS
readbacks = {}
for report in args.readback:
    name = os.path.splitext(os.path.basename(report))[0]
    verdict = os.path.splitext(report)[0] + ".txt"
    if not os.path.isfile(report):
        readbacks[name] = {"status": "failed or not run"}
        continue
    lines = open(report).read().splitlines()
    if not lines or lines[-1] != "done":
        readbacks[name] = {"status": "failed: the report ends before 'done'"}
        continue
    if os.path.isfile(verdict):
        lines = open(verdict).read().splitlines()
    readbacks[name] = {"status": "pass", "result": [line for line in lines if line != "done"]}

head = git("rev-parse", "--short", "HEAD").strip()
changed = bool(git("status", "--porcelain", "--untracked-files=no").strip())
manifest = {
    "generated_by": "scripts/handoff/manifest.py (make handoff)",
    "handoff_commit": head + (" with uncommitted changes" if changed else ""),
    "levels": levels,
    "files": files,
    "readback": readbacks,
    "notes": [SRAM_NOTE],
}
with open(args.output + ".tmp", "w") as out:
    json.dump(manifest, out, indent=2)
    out.write("\n")
os.replace(args.output + ".tmp", args.output)
failed = [name for name, result in readbacks.items() if result["status"] != "pass"]
print(f"hand-off manifest: {len(files)} files, {len(readbacks) - len(failed)} of {len(readbacks)} read-backs pass, to {args.output}")
