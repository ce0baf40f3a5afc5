"""Runs a Tcl check in openroad or sta and judges its PASS and FAIL lines."""
import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
VERDICT = re.compile(r"^(PASS|FAIL)\s+(\S+)")


def tcl_word(value):
    text = str(value)
    if re.search(r"[{}\\]", text):
        sys.exit(f"cannot pass {text!r} to Tcl")
    return "{" + text + "}"


def run(tool, script, variables, log, threads=1):
    """Sources SCRIPT after setting VARIABLES; returns the exit code and the printed lines."""
    lines = [f"set {name} {tcl_word(value)}" for name, value in variables.items()]
    lines.append(f"source {tcl_word(os.path.join(HERE, script))}")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write("\n".join(lines) + "\n")
    command = [tool, "-no_init", "-no_splash", "-exit", "-threads", str(threads), handle.name]
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    finally:
        os.unlink(handle.name)
    with open(log) as output:
        return status, output.read().splitlines()


def judge(status, lines, expected, log):
    """Prints the verdicts; returns the number of failures, counting missing ones and a crash."""
    seen = {}
    for line in lines:
        found = VERDICT.match(line)
        if found:
            print(line)
            seen.setdefault(found.group(2), []).append(found.group(1))
    failures = sum(verdicts.count("FAIL") for verdicts in seen.values())
    for name in expected:
        if name not in seen:
            print(f"FAIL  {name}  no result printed (see {log})")
            failures += 1
    errors = [line for line in lines if line.startswith("Error") or "[ERROR" in line]
    for line in errors[:5]:
        print(f"FAIL  tool  {line}")
    if status != 0 and failures == 0:
        print(f"FAIL  tool  exit status {status} (see {log})")
        failures += 1
    return failures + len(errors)
