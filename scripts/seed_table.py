#!/usr/bin/env python3
# ============================================================================
# seed_table.py : bench failures by test and seed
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

REPORT_LINE = re.compile(r"^- ")
ERROR_LINE = re.compile(r"^(ERROR|FATAL|%Error|%Fatal|.*Assertion failed|\S+:\d+: error:)")
SEED_LINE = re.compile(r"^seed (\d+): (\d+) errors")


def fail(message):
    sys.exit(f"seed-table: {message}")


def seed_list(text):
    seeds = set()
    for word in text.replace(",", " ").split():
        low, _, high = word.partition("-")
        seeds.update(range(int(low), int(high or low) + 1))
    if not seeds:
        raise ValueError(text)
    return sorted(seeds)


# ----------------------------------------------------------------------------
# Bench description
# ----------------------------------------------------------------------------
# Each test keeps the other plusargs of its first design.json run, and its
# seed or seed list is replaced by one seed. The runs as written are kept as
# well, for --as-listed.
def read_bench(path):
    try:
        design = json.loads(path.read_text())
        bench = design["bench"]
        tests = {}
        listed = []
        for line in bench["plusargs"]:
            words = line.split()
            name = next(word[6:] for word in words if word.startswith("+test="))
            tests.setdefault(name, [word for word in words if not word.startswith(("+seed=", "+seeds="))])
            listed.append((name, words))
        return {"tests": tests, "listed": listed, "period": design["clocks"][0]["period_ns"], "top": bench["top"],
                "timescale": bench.get("timescale") or "1ns/1ps",
                "includes": list(design.get("inc") or []) + list(bench.get("inc") or []),
                "sources": list(design["files"]) + list(bench["files"])}
    except (OSError, ValueError, KeyError, IndexError, TypeError, StopIteration) as error:
        fail(f"cannot read the bench from {path}: {error!r}")


# ----------------------------------------------------------------------------
# Build and runs
# ----------------------------------------------------------------------------
def build(root, bench, command, models, folder):
    obj = folder / "obj"
    binary = obj / "bench"
    binary.unlink(missing_ok=True)
    fields = {"top": bench["top"], "timescale": bench["timescale"], "obj": str(obj)}
    words = [word.format(**fields) for word in shlex.split(command)]
    words += [f"+incdir+{name}" for name in bench["includes"]] + models + bench["sources"]
    log_path = folder / "build.log"
    print(f"seed-table: building the bench, log in {log_path}", flush=True)
    with open(log_path, "w") as log:
        log.write(shlex.join(words) + "\n")
        log.flush()
        status = subprocess.run(words, cwd=root, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not binary.is_file():
        fail(f"the build failed, see {log_path}")
    return binary


# A run command compiles and runs at once, so it is given every source after
# its own words. Its fields are filled in as for a build.
def run_command(bench, command, models, cache):
    fields = {"top": bench["top"], "timescale": bench["timescale"], "cache": str(cache)}
    words = [word.format(**fields) for word in shlex.split(command)]
    return words + [f"+incdir+{name}" for name in bench["includes"]] + models + bench["sources"]


# A run passes with a zero exit and BENCH PASS as its last line before the
# closing report, and with no BENCH FAIL or simulator error anywhere.
def run(root, command, words, log_path, timeout):
    with open(log_path, "w") as log:
        log.write(shlex.join(command + words) + "\n")
        log.flush()
        try:
            status = subprocess.run(command + words, cwd=root, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return f"hangs past {timeout} s"
        except OSError as error:
            return f"cannot start: {error.strerror}"
    lines = log_path.read_text(errors="replace").splitlines()[1:]
    body = [line for line in lines if not REPORT_LINE.match(line)]
    first_error = next((line.strip() for line in lines if ERROR_LINE.match(line)), None)
    if status < 0:
        return f"crashes with signal {-status}"
    if first_error:
        return first_error[:100]
    if status != 0:
        return f"exits with {status}"
    if any(line.startswith("BENCH FAIL") for line in lines):
        return "BENCH FAIL"
    if not body or body[-1].strip() != "BENCH PASS":
        return "ends without BENCH PASS"
    return None


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def table(tests, seeds, verdicts, seconds):
    width = max(len(name) for name in tests + ["test"])
    lines = [f"{'test':{width}s}  fails  failing seeds"]
    for name in tests:
        failing = [seed for seed in seeds if verdicts[name, seed]]
        lines.append(f"{name:{width}s}  {len(failing):5d}  {' '.join(map(str, failing))}".rstrip())
    failed = [(name, seed) for name in tests for seed in seeds if verdicts[name, seed]]
    failed_tests = len({name for name, _ in failed})
    lines.append(f"total: {len(failed)} of {len(verdicts)} runs fail, in {failed_tests} of {len(tests)} tests, "
                 f"{len(seeds)} seeds from {seeds[0]} to {seeds[-1]}, {seconds:.0f} s")
    if failed:
        lines += ["", "First error of each failing run"]
        lines += [f"{name} seed {seed}: {verdicts[name, seed]}" for name, seed in failed]
    return "\n".join(lines) + "\n"


# One row for each design.json run, with the error count of every seed of a
# list that had errors
def listed_table(listed, runs, verdicts, seconds):
    width = max([4] + [len(listed[index][0]) for index in runs])
    lines = [f"{'test':{width}s}  result  plusargs"]
    for index, (_, log_path, _) in runs.items():
        name, words = listed[index]
        lines.append(f"{name:{width}s}  {'FAIL' if verdicts[index] else 'pass':6s}  {' '.join(words[1:])}")
        counts = [SEED_LINE.match(line) for line in log_path.read_text(errors="replace").splitlines()]
        failing = [f"{match[1]} ({match[2]})" for match in counts if match and match[2] != "0"]
        if failing:
            lines.append(f"{'':{width}s}          errors by seed: {' '.join(failing)}")
    failed = [index for index in runs if verdicts[index]]
    lines.append(f"total: {len(failed)} of {len(runs)} runs fail, {seconds:.0f} s")
    if failed:
        lines += ["", "First error of each failing run"]
        lines += [f"{listed[index][0]}: {verdicts[index]}" for index in failed]
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", default="build/seeds")
    parser.add_argument("--seeds", type=seed_list, default="1-64", help="such as 1-64 or 3,7,19")
    parser.add_argument("--tests", nargs="*", help="default every test in design.json")
    parser.add_argument("--jobs", type=int, default=12)
    parser.add_argument("--build", help="build command, with {top}, {timescale} and {obj}; leaves {obj}/bench")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--run-args", default="", help="words given to every run before its plusargs")
    parser.add_argument("--binary", help="a built bench, instead of --build")
    parser.add_argument("--command", help="compile-and-run command for each run, instead of --build; "
                        "{top}, {timescale} and {cache} are filled in and the sources follow its words")
    parser.add_argument("--cache", help="folder that run commands share, default OUT/cache")
    parser.add_argument("--as-listed", action="store_true",
                        help="run each design.json run as written, with its own seed or seed list")
    parser.add_argument("--timeout", type=int, default=60, help="seconds a run may take, for each seed")
    settings = parser.parse_args()

    # Inputs
    design = pathlib.Path(settings.design).absolute()
    root = design.parent
    bench = read_bench(design)
    tests = settings.tests or list(bench["tests"])
    if not tests:
        fail(f"{design} names no tests")
    models = [str(pathlib.Path(name).absolute()) for name in settings.models]
    missing = [name for name in models + bench["sources"] if not (root / name).is_file()]
    if missing:
        fail(f"missing sources: {' '.join(missing)}")
    out = pathlib.Path(settings.out).absolute()
    shutil.rmtree(out / "runs", ignore_errors=True)
    (out / "table.txt").unlink(missing_ok=True)
    (out / "runs").mkdir(parents=True)

    # Bench binary or run command
    if settings.command:
        cache = pathlib.Path(settings.cache).absolute() if settings.cache else out / "cache"
        command = run_command(bench, settings.command, models, cache)
    else:
        if settings.binary:
            binary = pathlib.Path(settings.binary).absolute()
        elif settings.build:
            binary = build(root, bench, settings.build, models, out)
        else:
            fail("give --build, --binary or --command")
        if not binary.is_file():
            fail(f"no bench binary at {binary}")
        command = [str(binary)]

    # Runs
    run_words = shlex.split(settings.run_args)
    period = [f"+period_ns={bench['period']}"]
    runs = {}
    if settings.as_listed:
        for index, (name, words) in enumerate(bench["listed"]):
            if name in tests:
                count = max([len(word[7:].split(",")) for word in words if word.startswith("+seeds=")] + [1])
                runs[index] = (run_words + words + period, out / "runs" / f"{name}_listed{index}.log",
                               settings.timeout * count)
        print(f"seed-table: {len(runs)} design.json runs as listed, {settings.jobs} at a time", flush=True)
    else:
        for name in tests:
            for seed in settings.seeds:
                words = run_words + bench["tests"].get(name, [f"+test={name}"]) + [f"+seed={seed}"] + period
                runs[name, seed] = (words, out / "runs" / f"{name}_seed{seed}.log", settings.timeout)
        print(f"seed-table: {len(tests)} tests at {len(settings.seeds)} seeds, {settings.jobs} at a time", flush=True)
    if not runs:
        fail("no runs selected")

    # With a run command the first run goes alone, so that its compile is in
    # the cache before the others start.
    start = time.time()
    keys = list(runs)
    verdicts = {keys[0]: run(root, command, *runs[keys[0]])} if settings.command else {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, settings.jobs)) as pool:
        jobs = {key: pool.submit(run, root, command, *runs[key]) for key in keys if key not in verdicts}
    verdicts.update({key: job.result() for key, job in jobs.items()})

    # Report
    if settings.as_listed:
        text = listed_table(bench["listed"], runs, verdicts, time.time() - start)
    else:
        text = table(tests, settings.seeds, verdicts, time.time() - start)
    (out / "table.txt").write_text(text)
    print(text + f"seed-table: table in {settings.out}/table.txt, logs in {settings.out}/runs")
    sys.exit(1 if any(verdicts.values()) else 0)


if __name__ == "__main__":
    main()
