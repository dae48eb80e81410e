#!/usr/bin/env python3
"""Shows the bench's transfer time check failing on bad inputs, outside CI.

    python3 scripts/transfer_time_proof.py OUT_DIR "SIMULATE" MUTANT..

For the unchanged RTL and model, and for each named mutant of scripts/transfer_time_mutant.py, runs the bench's
twelve runs of design.json at a 1.0 ns and a 0.909 ns core clock. SIMULATE is the simulator's command line for the
bench, to which a file list (-f) and the run's plusargs are added. The unchanged copy must pass every run. Each
mutant must fail, at each core clock, at least one run with the transfer time check's own message, and fail no run
with another message. OUT_DIR/summary.txt lists every run's last line.
"""
import json
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

PERIODS = ["1.0", "0.909"]
CHECK = re.compile(r"BENCH FAIL \S+: register (read|write) of [0-9a-f]{4} acknowledged after \d+ reg_clk cycles, "
                   r"(before the specification's least|past the specification's greatest)")
JOBS = 6
TIME_OUT = 600


def run(command, log):
    with open(log, "w") as f:
        try:
            status = subprocess.run(command, stdout=f, stderr=subprocess.STDOUT, timeout=TIME_OUT).returncode
        except subprocess.TimeoutExpired:
            f.write("\nTIME-OUT after %d s\n" % TIME_OUT)
            return "time-out"
    with open(log) as f:
        lines = [line.strip() for line in f if line.startswith("BENCH ")]
    if len(lines) != 1:
        return "no verdict (exit %d)" % status
    return lines[0]


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    out, simulate, mutants = sys.argv[1], shlex.split(sys.argv[2]), sys.argv[3:]
    os.makedirs(out, exist_ok=True)
    with open("design.json") as f:
        design = json.load(f)
    copies = {"unchanged": os.path.join(out, "unchanged.f")}
    with open(copies["unchanged"], "w") as f:
        f.write("".join(p + "\n" for p in design["files"] + design["bench"]["files"]))
    for name in mutants:
        folder = os.path.join(out, name)
        subprocess.run([sys.executable, "scripts/transfer_time_mutant.py", name, folder, "design.json"], check=True)
        copies[name] = os.path.join(folder, "files.f")

    jobs = []
    plusargs = design["bench"]["plusargs"]
    for name, files in copies.items():
        for period in PERIODS:
            for index, args in enumerate(plusargs, 1):
                log = os.path.join(out, "%s.%s.run%02d.log" % (name, period, index))
                command = simulate + ["-f", files] + args.split() + ["+period_ns=" + period]
                jobs.append((name, period, args, log, command))
    with ThreadPoolExecutor(JOBS) as pool:
        verdicts = list(pool.map(lambda job: run(job[4], job[3]), jobs))

    failed = []
    lines = []
    for (name, period, args, log, _), verdict in zip(jobs, verdicts):
        lines.append("%-16s %-6s %-52s %s" % (name, period, args, verdict))
    for name in copies:
        for period in PERIODS:
            mine = [v for (n, p, *_), v in zip(jobs, verdicts) if n == name and p == period]
            caught = sum(1 for v in mine if CHECK.match(v))
            passed = sum(1 for v in mine if v == "BENCH PASS")
            other = len(mine) - caught - passed
            if name == "unchanged":
                ok = passed == len(mine)
                result = "%d of %d runs pass" % (passed, len(mine))
            else:
                ok = caught > 0 and other == 0
                result = "%d of %d runs fail the transfer time check, %d fail otherwise" % (caught, len(mine), other)
            lines.append("%s at %s ns: %s: %s" % (name, period, result, "as expected" if ok else "NOT AS EXPECTED"))
            if not ok:
                failed.append("%s at %s ns" % (name, period))
    with open(os.path.join(out, "summary.txt"), "w") as f:
        f.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        print("transfer time proof: FAIL (%s)" % ", ".join(failed))
        sys.exit(1)
    print("transfer time proof: PASS")


if __name__ == "__main__":
    main()
