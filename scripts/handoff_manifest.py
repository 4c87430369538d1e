#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py : size, sum and origin of each hand-off file
# ============================================================================

import argparse
import datetime
import getpass
import hashlib
import json
import os
import socket
import subprocess
import sys


def fail(message):
    sys.exit(f"handoff_manifest: {message}")


def utc(seconds):
    moment = datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc)
    return moment.strftime("%Y-%m-%d %H:%M:%S")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode:
        fail(f"git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


def tree_state():
    lines = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    if not lines:
        return "clean"
    changed = [line[3:] for line in lines if not line.startswith("??")]
    untracked = len(lines) - len(changed)
    parts = []
    if changed:
        parts.append(f"{len(changed)} changed ({', '.join(changed)})")
    if untracked:
        parts.append(f"{untracked} untracked")
    return "not clean, " + " and ".join(parts)


def signoff_state(path):
    if not os.path.isfile(path):
        fail(f"no sign-off report at {path}")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"cannot read the sign-off report {path}: {error}")
    if not isinstance(report, dict):
        fail(f"the sign-off report {path} is not a table")
    for key in ("name", "verdict"):
        if not report.get(key):
            fail(f"the sign-off report {path} has no {key}")
    return f"{report['name']} {report['verdict']}, report of {utc(os.path.getmtime(path))} UTC ({path})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--layout", required=True, help="build folder of the layout")
    parser.add_argument("--signoff", action="append", required=True, metavar="REPORT",
                        help="report.json of one sign-off run, once for each grade")
    parser.add_argument("--record", default="", help="run record that covers the hand-off")
    parser.add_argument("--file", action="append", required=True, metavar="NAME=SOURCE")
    args = parser.parse_args()

    entries = []
    for item in args.file:
        name, equals, source = item.partition("=")
        if not equals or not name or not source:
            fail(f"--file wants NAME=SOURCE, not '{item}'")
        entries.append((name, source))

    # Every file named must be there, and nothing else beside them
    names = {name for name, _ in entries}
    if len(names) != len(entries):
        fail("a file is named twice")
    for name in sorted(names):
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")
    manifest = os.path.basename(args.out)
    for name in sorted(os.listdir(args.folder)):
        path = os.path.join(args.folder, name)
        if name in names or name == manifest or (name == "work" and os.path.isdir(path)):
            continue
        fail(f"{path} is not a hand-off file; remove it or name it")

    # Origin
    database = os.path.join(args.layout, "final.odb")
    if not os.path.isfile(database):
        fail(f"no routed database {database}")
    header = [
        ("commit", git("rev-parse", "HEAD").strip()),
        ("tree", tree_state()),
        ("run", f"make handoff by {getpass.getuser()} on {socket.gethostname()}, "
                f"{utc(datetime.datetime.now().timestamp())} UTC"),
        ("run record", args.record or "none named"),
        ("layout", f"{args.layout}, final.odb of {utc(os.path.getmtime(database))} UTC"),
    ]
    header += [("sign-off", signoff_state(path)) for path in args.signoff]

    # Files
    rows = []
    for name, source in entries:
        path = os.path.join(args.folder, name)
        rows.append((name, str(os.path.getsize(path)), utc(os.path.getmtime(path)), sha256(path), source))

    title = f"{args.design} hand-off"
    lines = [title, "=" * len(title), ""]
    lines += [f"{key:<12}{value}" for key, value in header]
    lines.append("")
    columns = ("file", "bytes", "written (UTC)", "sha256", "source")
    widths = [max(len(row[index]) for row in rows + [columns]) for index in range(4)]
    layout = f"{{:<{widths[0]}}}  {{:>{widths[1]}}}  {{:<{widths[2]}}}  {{:<{widths[3]}}}  {{}}"
    lines.append(layout.format(*columns))
    lines += [layout.format(*row) for row in rows]

    with open(args.out + ".tmp", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(args.out + ".tmp", args.out)


if __name__ == "__main__":
    main()
