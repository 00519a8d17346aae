#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

BUILD_SECONDS = 1200
RUN_SECONDS = 60
SOURCE_DIRS = ["rtl", "model", "tb"]


class CannotRun(Exception):
    pass


def read_list(path):
    mutants = []
    mutant = None
    file = None
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        keyword, _, text = line.partition(" ")
        if keyword == "mutant":
            mutant = {"name": text.strip(), "edits": [], "runs": [], "survives": False}
            mutants.append(mutant)
            file = None
        elif mutant is None:
            raise CannotRun(f"{path}:{number}: '{keyword}' before the first mutant")
        elif keyword == "file":
            file = text.strip()
        elif keyword == "replace" and file:
            mutant["edits"].append([file, text, None])
        elif keyword == "with" and mutant["edits"] and mutant["edits"][-1][2] is None:
            mutant["edits"][-1][2] = text
        elif keyword == "runs":
            mutant["runs"] = text.split()
        elif keyword == "expect" and text.strip() == "survives":
            mutant["survives"] = True
        else:
            raise CannotRun(f"{path}:{number}: line not understood: {line}")
    for mutant in mutants:
        if not mutant["edits"] or not mutant["runs"] or any(edit[2] is None for edit in mutant["edits"]):
            raise CannotRun(f"{path}: mutant {mutant['name']} lacks a replacement, its text or its runs")
    return mutants


# lines that the patch adds to the rtl, by file, and the names that none of
# the frozen rtl files holds
def patch_additions(patch, frozen):
    added = {}
    file = None
    for line in open(patch).read().splitlines():
        if line.startswith("+++ "):
            file = line[4:].split("/", 1)[1]
            added[file] = []
        elif line.startswith("+") and file:
            added[file].append(line[1:])
    frozen_names = set()
    for name in os.listdir(frozen):
        if name.endswith(".sv"):
            frozen_names |= set(re.findall(r"\w+", open(os.path.join(frozen, name)).read()))
    new_names = set()
    for file, lines in added.items():
        if file.startswith("rtl/"):
            new_names |= {word for line in lines for word in re.findall(r"\w+", line)} - frozen_names
    return added, new_names


def check_mutant(mutant, source, added, new_names):
    touched = False
    for file, old, new in mutant["edits"]:
        path = os.path.join(source, file)
        if not os.path.isfile(path):
            raise CannotRun(f"mutant {mutant['name']}: {path} does not exist")
        count = open(path).read().count(old)
        if count != 1:
            raise CannotRun(f"mutant {mutant['name']}: '{old}' occurs {count} times in {file}")
        touched = touched or any(old in line for line in added.get(file, []))
        touched = touched or bool(set(re.findall(r"\w+", new)) & new_names)
    if not touched:
        raise CannotRun(f"mutant {mutant['name']} neither changes a line that the patch adds nor names a signal it adds")


def copy_sources(source, work, mutant=None):
    for directory in SOURCE_DIRS:
        shutil.copytree(os.path.join(source, directory), os.path.join(work, directory))
    for file, old, new in (mutant["edits"] if mutant else []):
        path = os.path.join(work, file)
        text = open(path).read()
        open(path, "w").write(text.replace(old, new, 1))


# the build of a mutant starts from a copy of the unmutated one, and every
# output of verilator that is equal to the unmutated one gets its time stamp
# back, so that make compiles only the code that the mutant changes. the
# verilation and the make step are those of --binary, run one after the other.
def build(work, files, jobs, base=None):
    log = os.path.join(work, "build.log")
    verilate = ["verilator", "--cc", "--exe", "--main", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
                "-Wno-lint", "-Wno-style", "--top-module", "shrimp_mrn_tb", "--Mdir", "obj", "-o", "bench",
                "--output-split", "20000", "--output-split-cfuncs", "1000"] + files
    make = ["make", "-C", "obj", "-f", "Vshrimp_mrn_tb.mk", "-j", str(jobs), "OPT_FAST=-O0", "OPT_SLOW=-O0",
            "OPT_GLOBAL=-O0"]
    with open(log, "w") as output:
        for step, command in enumerate([verilate, make]):
            output.write(" ".join(command) + "\n")
            output.flush()
            try:
                result = subprocess.run(command, cwd=work, stdout=output, stderr=subprocess.STDOUT,
                                        timeout=BUILD_SECONDS)
            except subprocess.TimeoutExpired:
                raise CannotRun(f"build in {work} timed out after {BUILD_SECONDS} s")
            if result.returncode != 0:
                raise CannotRun(f"build in {work} failed, see {log}")
            if step == 0 and base:
                for name in os.listdir(os.path.join(work, "obj")):
                    path = os.path.join(work, "obj", name)
                    original = os.path.join(base, "obj", name)
                    if os.path.isfile(original) and open(path, "rb").read() == open(original, "rb").read():
                        shutil.copystat(original, path)


# pass, or the reason the run failed
def run_bench(work, run):
    log = os.path.join(work, f"run_{run}.log")
    with open(log, "w") as output:
        try:
            result = subprocess.run([os.path.join(work, "obj", "bench"), f"+test={run}", "+period_ns=1.25"],
                                    cwd=work, stdout=output, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            return f"hung for {RUN_SECONDS} s"
    lines = open(log).read().splitlines()
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if failures:
        return failures[0]
    if result.returncode != 0 or "BENCH PASS" not in lines:
        return f"exit status {result.returncode} without BENCH PASS"
    return None


def try_mutant(mutant, source, files, work, base):
    started = time.time()
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    copy_sources(source, work, mutant)
    subprocess.run(["cp", "-a", os.path.join(base, "obj"), os.path.join(work, "obj")], check=True)
    build(work, files, 1, base)
    verdict = None
    for run in mutant["runs"]:
        reason = run_bench(work, run)
        if reason:
            verdict = f"killed {mutant['name']} by {run}: {reason}"
            break
    shutil.rmtree(os.path.join(work, "obj"), ignore_errors=True)
    seconds = time.time() - started
    if verdict:
        return True, f"{verdict} ({seconds:.0f} s)"
    return False, f"survived {mutant['name']}: {' '.join(mutant['runs'])} passed ({seconds:.0f} s)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cell-model", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--cases", action="store_true")
    arguments = parser.parse_args()

    started = time.time()
    source = os.path.abspath(arguments.source)
    work = os.path.abspath(arguments.work)
    if shutil.which("verilator") is None:
        raise CannotRun("verilator is not on the path")
    for path in [arguments.design, arguments.patch, arguments.list, arguments.cell_model]:
        if not os.path.isfile(path):
            raise CannotRun(f"{path} does not exist")

    # every mutant builds from the same relative paths, so that the outputs of unchanged code are equal
    design = json.load(open(arguments.design))
    prefix = os.path.relpath(source) + "/"
    files = [os.path.abspath(arguments.cell_model)]
    files += sorted(os.path.join("rtl", "sim", name) for name in os.listdir(os.path.join(source, "rtl", "sim")))
    for path in design["files"] + design["bench"]["files"]:
        if not path.startswith(prefix):
            raise CannotRun(f"{path} of {arguments.design} is not under {prefix}")
        files.append(path[len(prefix):])
    for path in files:
        if not os.path.isfile(os.path.join(source, path)):
            raise CannotRun(f"{os.path.join(source, path)} does not exist")

    if not os.path.isdir(arguments.frozen):
        raise CannotRun(f"{arguments.frozen} is not a folder")
    added, new_names = patch_additions(arguments.patch, arguments.frozen)
    if not new_names:
        raise CannotRun(f"{arguments.patch} adds no new name to the rtl")
    mutants = [m for m in read_list(arguments.list) if m["survives"] == arguments.cases]
    if not mutants:
        raise CannotRun(f"no mutant to run in {arguments.list}")
    for mutant in mutants:
        check_mutant(mutant, source, added, new_names)

    # the unmutated copy must pass every run that a mutant names
    base = os.path.join(work, "unmutated")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(base)
    copy_sources(source, base)
    build(base, files, arguments.jobs)
    runs = sorted({run for mutant in mutants for run in mutant["runs"]})
    for run in runs:
        reason = run_bench(base, run)
        if reason:
            raise CannotRun(f"the unmutated copy fails run {run}: {reason}")
    print(f"unmutated copy passed {' '.join(runs)} ({time.time() - started:.0f} s)", flush=True)

    killed = 0
    survivors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(try_mutant, mutant, source, files, os.path.join(work, mutant["name"]), base):
                   mutant["name"] for mutant in mutants}
        for future in concurrent.futures.as_completed(futures):
            dead, line = future.result()
            print(line, flush=True)
            if dead:
                killed += 1
            else:
                survivors.append(futures[future])

    print(f"mutants: {killed} killed, {len(survivors)} survived of {len(mutants)} "
          f"({time.time() - started:.0f} s)")
    if survivors:
        print(f"FAIL survivors: {' '.join(sorted(survivors))}")
        return 1
    print("PASS every mutant killed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"ERROR {error}")
        sys.exit(2)
    except Exception as error:
        print(f"ERROR {type(error).__name__}: {error}")
        sys.exit(2)
