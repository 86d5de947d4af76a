#!/usr/bin/env python3
"""Runs a Verilator build of the sedge_iqm testbench and judges each run."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

CORE_PERIOD_PLUSARG = "+period_ns=1.176"


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# A run passes on a BENCH PASS line with no BENCH FAIL, no Verilator error
# and a clean exit. The probe prints its figures after the bench's verdict.
def judge(log_text, status):
    problems = []
    if status != 0:
        problems.append(f"exit status {status}")
    if "BENCH FAIL" in log_text:
        problems.append("BENCH FAIL")
    if re.search(r"%Error|Assertion failed", log_text):
        problems.append("error")
    if not re.search(r"^BENCH PASS$", log_text, re.MULTILINE):
        problems.append("no BENCH PASS")
    return problems


def run_one(binary, log_folder, plusargs, extra, timeout):
    name = run_name(plusargs)
    log_path = os.path.join(log_folder, f"run.{name}.log")
    command = [binary] + extra + plusargs.split() + [CORE_PERIOD_PLUSARG]
    start = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, errors="replace", timeout=timeout)
        log_text = result.stdout
        status = result.returncode
    except subprocess.TimeoutExpired as expired:
        log_text = expired.stdout or ""
        if isinstance(log_text, bytes):
            log_text = log_text.decode(errors="replace")
        log_text += f"\ntime-out after {timeout} s\n"
        status = -1
    seconds = time.monotonic() - start
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n" + log_text)
    problems = judge(log_text, status)
    if status == -1:
        problems.insert(0, "time-out")
    shown = [line for line in log_text.splitlines()
             if line.startswith(("FIGURE", "cache entries", "BENCH FAIL"))]
    return name, problems, seconds, shown[:12]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("binary")
    parser.add_argument("log_folder")
    parser.add_argument("plusargs", nargs="*", help="one quoted entry a run; default: the runs of design.json")
    parser.add_argument("--extra", default="", help="plusargs added to every run")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    options = parser.parse_args()

    runs = options.plusargs
    if not runs:
        with open("design.json") as design:
            runs = json.load(design)["bench"]["plusargs"]
    os.makedirs(options.log_folder, exist_ok=True)

    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.threads) as pool:
        jobs = [pool.submit(run_one, options.binary, options.log_folder, plusargs,
                            options.extra.split(), options.timeout) for plusargs in runs]
        for job in jobs:
            name, problems, seconds, shown = job.result()
            verdict = "PASS" if not problems else "FAIL (" + ", ".join(problems) + ")"
            print(f"{verdict:8} {name:28} {seconds:7.1f} s")
            for line in shown:
                print(f"         {line}")
            failed += bool(problems)

    print(f"{len(runs) - failed} of {len(runs)} runs passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
