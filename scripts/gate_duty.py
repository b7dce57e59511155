"""Duty of each clock gate of the RTL on one bench run, from a sign-off bench build.

Rebuilds the bench of a sign-off run's bench folder (its Verilator command and kit models) with
tests/bench/im2c_gate_duty.sv bound to every gate, runs one test, and prints for each gate the share
of core clock edges that it passes, as a table of reStructuredText. The run must end in BENCH PASS.
"""
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("bench", type=Path, help="a sign-off run's bench folder, with build.log.cmd and models.sv")
parser.add_argument("--work", type=Path, required=True)
parser.add_argument("--test", default="workload")
parser.add_argument("--period-ns", default="11.111")
arguments = parser.parse_args()


def fail(message):
    print(f"gate-duty: {message}")
    sys.exit(1)


command_file = arguments.bench / "build.log.cmd"
if not command_file.is_file():
    fail(f"{command_file} is missing: run the bench check first")
words = shlex.split(command_file.read_text().split("&&", 1)[1])
if words[0] != "verilator" or "--Mdir" not in words:
    fail(f"{command_file} is not a Verilator build")
words[words.index("--Mdir") + 1] = str(arguments.work / "obj")
probes = [word for word in words if word.endswith("probe.sv")]
for probe in probes:
    words.remove(probe)
words.append(str(Path("tests/bench/im2c_gate_duty.sv").resolve()))
arguments.work.mkdir(parents=True, exist_ok=True)
build = subprocess.run(words + ["--build", "-j", "4"], capture_output=True, text=True)
if build.returncode != 0:
    fail("build failed:\n" + build.stderr[-2000:])
run = subprocess.run([str(arguments.work / "obj" / "bench"), f"+test={arguments.test}",
                      f"+period_ns={arguments.period_ns}"], capture_output=True, text=True, timeout=600)
lines = run.stdout.splitlines()
if not any(line.strip() == "BENCH PASS" for line in lines):
    fail(f"the run of test={arguments.test} did not pass: {lines[-1] if lines else 'no output'}")
rows = []
for line in lines:
    match = re.fullmatch(r"GATE DUTY (\S+) (\d+) (\d+)", line.strip())
    if match:
        name = match.group(1).replace("im2c_tb.dut.", "").replace(".u_duty", "")
        passed, edges = int(match.group(2)), int(match.group(3))
        rows.append((name, passed, edges))
if not rows:
    fail("no gate printed its duty")
width = max(len(name) for name, _, _ in rows)
print(f"Gate duty on test={arguments.test}: {len(rows)} gates")
print()
print(f"{'=' * width} ======= ========")
print(f"{'Gate':<{width}} Duty    Edges")
print(f"{'=' * width} ======= ========")
for name, passed, edges in sorted(rows):
    print(f"{name:<{width}} {100.0 * passed / edges:6.1f}% {edges:8d}")
print(f"{'=' * width} ======= ========")
