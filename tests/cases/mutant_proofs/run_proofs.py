#!/usr/bin/env python3
"""Runs each mutant proof and its bad case with SymbiYosys and judges the verdicts."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent

# The two sizes of the window harness: LANES, WINDOW_ENTRIES, LOOKUPS_AHEAD
TWO_LANES = {"LANES": 2, "WINDOW_ENTRIES": 8, "LOOKUPS_AHEAD": 15}
ONE_LANE = {"LANES": 1, "WINDOW_ENTRIES": 6, "LOOKUPS_AHEAD": 7}

WINDOW_SOURCES = ["ebu_lookup_in.v", "ebu_issue.v", "ebu_fill_in.v", "ebu_lookup_in_mutant.v",
                  "ebu_issue_mutant.v", "window_pair.v"]
PRODUCT_SOURCES = ["ebu_booth_select.v", "ebu_csa.v", "ebu_csa_tree9.v", "ebu_element_product.v",
                   "ebu_csa_mutant.v", "ebu_csa_tree9_mutant.v", "ebu_element_product_mutant.v",
                   "product_pair.v"]

# name, mutant, top, parameters, expected verdict
JOBS = [
    ("later_bag", "later_bag", "window_pair", TWO_LANES, "PASS"),
    ("later_bag_bad", "later_bag_entry1", "window_pair", TWO_LANES, "FAIL"),
    ("conflict", "conflict", "window_pair", ONE_LANE, "PASS"),
    ("conflict_bad", "conflict", "window_pair", TWO_LANES, "FAIL"),
    ("push", "push", "window_pair", ONE_LANE, "PASS"),
    ("push_bad", "push", "window_pair", dict(ONE_LANE, LOOKUPS_AHEAD=8), "FAIL"),
    ("carry", "carry14", "product_pair", {}, "PASS"),
    ("carry_bad", "carry12", "product_pair", {}, "FAIL"),
]

DONE = re.compile(r"^SBY .*\] DONE \((PASS|FAIL|UNKNOWN|TIMEOUT|ERROR), rc=(\d+)\)$")
RETURNED = re.compile(r"^SBY .*\] summary: engine_0 \(abc pdr\) returned (PASS|FAIL)$")
FAILED_ASSERTION = re.compile(r"^SBY .*\] summary: +failed assertion (\S+) at \S+( step (\d+))?$")


def sby_text(top, parameters, sources, timeout):
    chparam = " ".join(f"-set {name} {value}" for name, value in parameters.items())
    lines = ["[options]", "mode prove", f"timeout {timeout}", "", "[engines]", "abc pdr", "",
             "[script]", "read -formal " + " ".join(sources)]
    if chparam:
        lines.append(f"chparam {chparam} {top}")
    lines += [f"prep -top {top}",
              "# Registers without a reset start at zero in both copies",
              "setundef -zero -init", "", "[files]"] + sources
    return "\n".join(lines) + "\n"


def judge(log_text):
    """Verdict of one SymbiYosys log: PASS, FAIL with its step, or None where the log is not understood."""
    done = [DONE.match(line) for line in log_text.splitlines()]
    done = [match for match in done if match]
    returned = [RETURNED.match(line) for line in log_text.splitlines()]
    returned = [match.group(1) for match in returned if match]
    failed = [FAILED_ASSERTION.match(line) for line in log_text.splitlines()]
    failed = [match for match in failed if match]
    if len(done) != 1 or len(returned) != 1:
        return None, "no single verdict in the log"
    status, code = done[0].group(1), done[0].group(2)
    if status == "PASS" and code == "0" and returned[0] == "PASS" and not failed:
        return "PASS", "proved"
    if status == "FAIL" and code == "2" and returned[0] == "FAIL" and len(failed) == 1:
        name, step = failed[0].group(1), failed[0].group(3)
        if "check_assert" not in name:
            return None, f"failed on {name}, not on the pair's assertion"
        return "FAIL", f"counterexample at step {step}" if step else "counterexample"
    return None, f"status {status}, rc={code}"


def run_job(job, rtl, out, timeout):
    name, mutant, top, parameters, expected = job
    folder = out / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)

    made = subprocess.run([sys.executable, "-B", str(HERE / "make_sources.py"), "--rtl", str(rtl),
                           "--mutant", mutant, "--out", str(folder)], capture_output=True, text=True)
    if made.returncode != 0:
        return False, f"no sources: {made.stderr.strip()}", 0.0

    sources = WINDOW_SOURCES if top == "window_pair" else PRODUCT_SOURCES
    for source in sources:
        if not (folder / source).exists():
            for place in (rtl / source, HERE / source):
                if place.exists():
                    shutil.copy(place, folder / source)
                    break
            else:
                return False, f"no source {source}", 0.0
    (folder / f"{name}.sby").write_text(sby_text(top, parameters, sources, timeout))

    start = time.monotonic()
    try:
        run = subprocess.run(["sby", "-f", f"{name}.sby"], cwd=folder, capture_output=True, text=True,
                             timeout=timeout + 60)
        log_text = run.stdout + run.stderr
    except subprocess.TimeoutExpired as expired:
        log_text = (expired.stdout or b"").decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        log_text += "\nrun_proofs.py: time-out\n"
    except OSError as error:
        log_text = f"run_proofs.py: {error}\n"
    seconds = time.monotonic() - start
    (folder / f"{name}.log").write_text(log_text)

    verdict, detail = judge(log_text)
    if verdict is None:
        return False, f"can't judge the run: {detail}", seconds
    if verdict != expected:
        wanted = "a proof" if expected == "PASS" else "a counterexample"
        return False, f"{detail}, where {wanted} was expected", seconds
    return True, detail, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--only", nargs="*", help="names of the jobs to run")
    args = parser.parse_args()

    if shutil.which("sby") is None:
        print("FAIL sby not found")
        return 1

    jobs = [job for job in JOBS if not args.only or job[0] in args.only]
    if not jobs:
        print("FAIL no job selected")
        return 1

    failures = 0
    for job in jobs:
        passed, detail, seconds = run_job(job, args.rtl.resolve(), args.out.resolve(), args.timeout)
        kind = "proof" if job[4] == "PASS" else "bad case"
        word = "ok" if passed else "FAIL"
        print(f"{word} {job[0]} ({kind}): {detail}, {seconds:.0f} s", flush=True)
        failures += 0 if passed else 1
    print(f"{len(jobs) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
