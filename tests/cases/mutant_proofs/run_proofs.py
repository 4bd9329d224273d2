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
SRAM_SOURCES = ["fakeram_256x128.v", "ebu_sram_256x128.v", "ebu_sram_256x128_mutant.v", "sram_pair.v"]
SOURCES = {"window_pair": WINDOW_SOURCES, "product_pair": PRODUCT_SOURCES, "sram_pair": SRAM_SOURCES}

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
    ("address", "address", "sram_pair", {}, "PASS"),
    ("address_bad", "address_on_write", "sram_pair", {}, "FAIL"),
]

DONE = re.compile(r"^SBY .*\] DONE \((PASS|FAIL|UNKNOWN|TIMEOUT|ERROR), rc=(\d+)\)$")
RETURNED = re.compile(r"^SBY .*\] summary: engine_0 \((abc pdr|smtbmc z3)\) returned (PASS|FAIL|pass)"
                      r"( for (basecase|induction))?$")
FAILED_ASSERTION = re.compile(r"^SBY .*\] summary: +failed assertion (\S+) at \S+( step (\d+))?$")


def sby_text(top, parameters, sources, timeout):
    chparam = " ".join(f"-set {name} {value}" for name, value in parameters.items())
    if top == "sram_pair":
        # k-induction keeps the macro contents as arrays that start free,
        # where pdr would take them bit by bit. With one row followed, the
        # proof is inductive in one step.
        lines = ["[options]", "mode prove", "depth 2", f"timeout {timeout}", "", "[engines]", "smtbmc z3", "",
                 "[script]", "read -formal " + " ".join(sources), f"prep -top {top}"]
    else:
        lines = ["[options]", "mode prove", f"timeout {timeout}", "", "[engines]", "abc pdr", "",
                 "[script]", "read -formal " + " ".join(sources)]
        if chparam:
            lines.append(f"chparam {chparam} {top}")
        lines += [f"prep -top {top}",
                  "# Registers without a reset start at zero in both copies",
                  "setundef -zero -init"]
    lines += ["", "[files]"] + sources
    return "\n".join(lines) + "\n"


def judge(log_text):
    """Verdict of one SymbiYosys log: PASS, FAIL with its step, or None where the log is not understood."""
    done = [DONE.match(line) for line in log_text.splitlines()]
    done = [match for match in done if match]
    returned = [RETURNED.match(line) for line in log_text.splitlines()]
    returned = [match for match in returned if match]
    failed = [FAILED_ASSERTION.match(line) for line in log_text.splitlines()]
    failed = [match for match in failed if match]
    if len(done) != 1 or not returned:
        return None, "no single verdict in the log"
    status, code = done[0].group(1), done[0].group(2)

    # pdr gives one verdict. k-induction gives one for its base case and, unless
    # the base case fails first, one for its induction.
    if returned[0].group(1) == "abc pdr":
        if len(returned) != 1 or returned[0].group(3):
            return None, "no single verdict in the log"
        proved = returned[0].group(2) == "PASS"
        refuted = returned[0].group(2) == "FAIL"
    else:
        verdicts = {match.group(4): match.group(2).upper() for match in returned}
        if len(verdicts) != len(returned) or "basecase" not in verdicts:
            return None, "no single verdict of the base case in the log"
        proved = verdicts == {"basecase": "PASS", "induction": "PASS"}
        refuted = verdicts["basecase"] == "FAIL"

    if status == "PASS" and code == "0" and proved and not failed:
        return "PASS", "proved"
    if status == "FAIL" and code == "2" and refuted and failed:
        # The trace from the start names the step, the induction's trace does not
        traced = [match for match in failed if match.group(3)] or failed
        names = {match.group(1) for match in traced}
        if len(traced) != 1 or "check_assert" not in traced[0].group(1):
            return None, f"failed on {', '.join(sorted(names))}, not on one assertion of the pair"
        step = traced[0].group(3)
        return "FAIL", f"counterexample at step {step}" if step else "counterexample"
    return None, f"status {status}, rc={code}"


def run_job(job, rtl, macros, out, timeout):
    name, mutant, top, parameters, expected = job
    folder = out / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)

    made = subprocess.run([sys.executable, "-B", str(HERE / "make_sources.py"), "--rtl", str(rtl),
                           "--macros", str(macros), "--mutant", mutant, "--out", str(folder)],
                          capture_output=True, text=True)
    if made.returncode != 0:
        return False, f"no sources: {made.stderr.strip()}", 0.0

    sources = SOURCES[top]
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
    parser.add_argument("--macros", type=pathlib.Path, help="macro models, by default model/macros beside the RTL")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--only", nargs="*", help="names of the jobs to run")
    args = parser.parse_args()

    if shutil.which("sby") is None:
        print("FAIL sby not found")
        return 1

    macros = (args.macros or args.rtl.resolve().parent / "model" / "macros").resolve()
    jobs = [job for job in JOBS if not args.only or job[0] in args.only]
    if not jobs:
        print("FAIL no job selected")
        return 1

    failures = 0
    for job in jobs:
        passed, detail, seconds = run_job(job, args.rtl.resolve(), macros, args.out.resolve(), args.timeout)
        kind = "proof" if job[4] == "PASS" else "bad case"
        word = "ok" if passed else "FAIL"
        print(f"{word} {job[0]} ({kind}): {detail}, {seconds:.0f} s", flush=True)
        failures += 0 if passed else 1
    print(f"{len(jobs) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
