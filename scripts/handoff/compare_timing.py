import argparse
import json
import sys


def fail(text):
    print(f"FAIL timing read-back {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--signoff", required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--mode", required=True)
parser.add_argument("--tolerance-ps", type=float, required=True)
args = parser.parse_args()
name = f"{args.level} {args.corner}/{args.mode}"

# SESSION REPORT
try:
    lines = open(args.report).read().splitlines()
except OSError:
    fail(f"{name}: no session report at {args.report}")
if not lines or lines[-1] != "done":
    fail(f"{name}: the session report ends before 'done'")
found = {}
for line in lines:
    words = line.split()
    if words[0] in ("setup_wns_ps", "hold_wns_ps"):
        found[words[0]] = (float(words[1]), " to ".join(words[2:4]))
    elif words[0] in ("unannotated_loaded", "partial_loaded"):
        found[words[0]] = int(words[1])
    elif words[0] not in ("netlist", "spef", "sdc", "done"):
        fail(f"{name}: unread line in the session report: {line}")
for key in ("setup_wns_ps", "hold_wns_ps", "unannotated_loaded", "partial_loaded"):
    if key not in found:
        fail(f"{name}: the session report has no {key}")

# SIGN-OFF FIGURES
try:
    figures = json.load(open(args.signoff))["figures"]
except (OSError, ValueError, KeyError) as error:
    fail(f"{name}: no figures in the sign-off report {args.signoff} ({error})")
results = []
for side in ("setup", "hold"):
    key = f"{side}_slack_{args.mode}_{args.corner}_ns"
    if key not in figures:
        fail(f"{name}: the sign-off report has no {key}")
    ours, path = found[f"{side}_wns_ps"]
    theirs = 1000.0 * figures[key]
    results.append((side, ours, theirs, path))

# VERDICT
# Every loaded net must carry parasitics, and both worst slacks must repeat sign-off's.
text = "; ".join(f"{side} WNS {ours:+.1f} ps (sign-off {theirs:+.1f} ps, {path})" for side, ours, theirs, path in results)
if found["unannotated_loaded"] or found["partial_loaded"]:
    fail(f"{name}: {found['unannotated_loaded']} loaded drivers without parasitics, {found['partial_loaded']} with part of them; {text}")
for side, ours, theirs, path in results:
    if abs(ours - theirs) > args.tolerance_ps:
        fail(f"{name}: {side} WNS {ours:+.3f} ps differs from sign-off's {theirs:+.3f} ps by more than {args.tolerance_ps} ps")
print(f"PASS timing read-back {name}: {text}")
