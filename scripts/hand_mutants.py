#!/usr/bin/env python3
# ============================================================================
# hand_mutants.py : hand mutants of the RTL against the testbench
# ============================================================================

import argparse
import concurrent.futures
import json
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import time

# Closing report lines of the simulation binary
REPORT_LINE = re.compile(r"^- ")
ERROR_LINE = re.compile(r"^(%Error|%Fatal|.*Assertion failed)")


def fail(message):
    sys.exit(f"hand-mutants: {message}")


# ----------------------------------------------------------------------------
# Bench description
# ----------------------------------------------------------------------------
def read_bench(path):
    try:
        design = json.loads(pathlib.Path(path).read_text())
        bench = design["bench"]
        runs = list(bench["plusargs"])
        period = design["clocks"][0]["period_ns"]
        sources = list(design["files"])
        bench_files = list(bench["files"])
        includes = list(design.get("inc") or []) + list(bench.get("inc") or [])
        top = bench["top"]
        timescale = bench.get("timescale") or "1ns/1ps"
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        fail(f"cannot read the bench from {path}: {error!r}")
    if not runs or not sources or not bench_files:
        fail(f"{path} names no runs or no sources")
    missing = [name for name in sources + bench_files if not pathlib.Path(name).is_file()]
    if missing:
        fail(f"missing sources: {' '.join(missing)}")
    return {"runs": runs, "period": period, "sources": sources, "bench_files": bench_files,
            "includes": includes, "top": top, "timescale": timescale}


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# A mutant that is expected to survive needs a written reason.
def read_survivors(path):
    survivors = {}
    if not path or not pathlib.Path(path).exists():
        return survivors
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split(None, 1)
        if len(words) < 2:
            fail(f"{path}:{number}: {words[0]} has no reason")
        survivors[words[0]] = words[1].strip()
    return survivors


# ----------------------------------------------------------------------------
# One copy of the RTL: patch, build, runs
# ----------------------------------------------------------------------------
def prepare(folder, patch):
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    shutil.copytree("rtl", folder / "rtl")
    if patch is None:
        return None
    with open(patch) as stream, open(folder / "patch.log", "w") as log:
        status = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(folder)],
                                stdin=stream, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        return f"{patch} does not apply, see {folder}/patch.log"
    changed = subprocess.run(["diff", "-rq", "rtl", str(folder / "rtl")], stdout=subprocess.DEVNULL).returncode
    if changed != 1:
        return f"{patch} leaves the RTL unchanged"
    return None


def build(folder, bench, command, models, timeout):
    sources = [str(folder / name) if name.startswith("rtl/") else name for name in bench["sources"]]
    words = shlex.split(command) + ["--top-module", bench["top"], "--timescale", bench["timescale"],
                                    "--Mdir", str(folder / "obj"), "-o", "bench"]
    words += [f"+incdir+{name}" for name in bench["includes"]]
    words += models + sources + bench["bench_files"]
    with open(folder / "build.log", "w") as log:
        log.write(shlex.join(words) + "\n")
        log.flush()
        try:
            status = subprocess.run(words, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return f"build ran past {timeout} s, see {folder}/build.log"
    if status != 0 or not (folder / "obj" / "bench").is_file():
        return f"build failed, see {folder}/build.log"
    return None


# A run passes with a zero exit and BENCH PASS as its last line before the
# closing report, and with no BENCH FAIL or simulator error anywhere.
def run(folder, bench, plusargs, run_words, timeout):
    logs = folder / "runs"
    logs.mkdir(exist_ok=True)
    log_path = logs / f"{run_name(plusargs)}.log"
    words = [str(folder / "obj" / "bench")] + run_words + plusargs.split() + [f"+period_ns={bench['period']}"]
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(words, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return f"hangs past {timeout} s"
    lines = log_path.read_text(errors="replace").splitlines()
    body = [line for line in lines if not REPORT_LINE.match(line)]
    if status != 0:
        return f"exits with {status}"
    if any(line.startswith("BENCH FAIL") for line in lines) or any(ERROR_LINE.match(line) for line in lines):
        return "fails"
    if not body or body[-1].strip() != "BENCH PASS":
        return "ends without BENCH PASS"
    return None


def mutant(name, patch, settings):
    start = time.time()
    folder = settings.out / name
    problem = prepare(folder, patch) or build(folder, settings.bench, settings.build, settings.models,
                                              settings.build_timeout)
    if problem:
        return {"name": name, "error": problem, "seconds": time.time() - start}
    failures = []
    seconds = {}
    for plusargs, timeout in settings.runs:
        began = time.time()
        verdict = run(folder, settings.bench, plusargs, settings.run_words, timeout)
        seconds[run_name(plusargs)] = time.time() - began
        if verdict:
            failures.append((run_name(plusargs), verdict))
            if patch is not None:
                break

    # The build takes some 200 MB a copy; build.log holds its command.
    shutil.rmtree(folder / "obj", ignore_errors=True)
    return {"name": name, "failures": failures, "seconds": time.time() - start,
            "runs": len(settings.runs), "run_seconds": seconds}


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--patches", required=True, help="folder of NUMBER_NAME.patch files")
    parser.add_argument("--survivors", help="mutants allowed to survive, each with a reason")
    parser.add_argument("--out", required=True)
    parser.add_argument("--build", required=True, help="bench build command, before the sources")
    parser.add_argument("--run-args", default="", help="words given to every run before its plusargs")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--run-timeout", type=int, default=120)
    parser.add_argument("--extra-run", action="append", default=[], metavar="PLUSARGS",
                        help="a run outside design.json, after its runs; repeatable")
    parser.add_argument("--extra-run-timeout", type=int, default=1800)
    settings = parser.parse_args()
    settings.bench = read_bench(settings.design)
    settings.out = pathlib.Path(settings.out)
    settings.run_words = shlex.split(settings.run_args)

    # Runs outside design.json go last, so that a mutant that a short run
    # kills never reaches them.
    extra = [words.strip() for words in settings.extra_run if words.strip()]
    settings.runs = [(plusargs, settings.run_timeout) for plusargs in settings.bench["runs"]]
    settings.runs += [(plusargs, settings.extra_run_timeout) for plusargs in extra]
    settings.run_names = [run_name(plusargs) for plusargs, _ in settings.runs]
    if len(set(settings.run_names)) != len(settings.run_names):
        fail("two runs have the same plusargs")
    missing = [name for name in settings.models if not pathlib.Path(name).is_file()]
    if missing:
        fail(f"missing models: {' '.join(missing)}")

    patches = sorted(pathlib.Path(settings.patches).glob("*.patch"))
    if not patches:
        fail(f"no patches in {settings.patches}")
    names = [patch.stem for patch in patches]
    survivors = read_survivors(settings.survivors)
    unknown = sorted(set(survivors) - set(names))
    if unknown:
        fail(f"{settings.survivors} lists unknown mutants: {' '.join(unknown)}")
    start = time.time()

    # Unmutated copy first
    control = mutant("control", None, settings)
    if control.get("error"):
        fail(f"control: {control['error']}")
    for name, verdict in control["failures"]:
        print(f"hand-mutants: control {verdict} in {name}")
    if control["failures"]:
        fail(f"the unmutated RTL fails {len(control['failures'])} of {control['runs']} runs, "
             f"see {settings.out}/control/runs")
    print(f"hand-mutants: {'control':28s} all {control['runs']} runs pass, {control['seconds']:.0f} s", flush=True)
    for name in settings.run_names[len(settings.bench["runs"]):]:
        print(f"hand-mutants: {'control':28s} {name} passes, {control['run_seconds'][name]:.0f} s", flush=True)

    # Mutants
    killed = survived = listed = broken = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, settings.jobs)) as pool:
        results = pool.map(lambda patch: mutant(patch.stem, patch, settings), patches)
        for result in results:
            name = result["name"]
            if result.get("error"):
                print(f"hand-mutants: {name:28s} ERROR: {result['error']}", flush=True)
                broken += 1
                continue
            seconds = f"{result['seconds']:.0f} s"
            if result["failures"]:
                run_failed, verdict = result["failures"][0]
                note = ""
                if name in survivors:
                    note = ", but is listed as a survivor"
                    broken += 1
                how = "" if verdict == "fails" else f", which {verdict}"
                print(f"hand-mutants: {name:28s} killed by {run_failed}{how}{note}, {seconds}", flush=True)
                killed += 1
            elif name in survivors:
                print(f"hand-mutants: {name:28s} SURVIVED, listed: {survivors[name]}, {seconds}", flush=True)
                listed += 1
            else:
                print(f"hand-mutants: {name:28s} SURVIVED, {seconds}", flush=True)
                survived += 1

    print(f"hand-mutants: {killed} of {len(patches)} killed, {survived} survived, {listed} listed survivors, "
          f"{broken} errors, {time.time() - start:.0f} s in all")
    sys.exit(1 if survived or broken else 0)


if __name__ == "__main__":
    main()
