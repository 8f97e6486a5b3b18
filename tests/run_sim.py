#!/usr/bin/env python3
"""Simulation run with a pass line."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="name of the run in messages")
    parser.add_argument("--log", required=True, help="log file to write")
    parser.add_argument("--pass-line", required=True, help="line that the testbench prints on success")
    parser.add_argument("--echo", help="print only the testbench lines that match this expression")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="simulator command after --")
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        print(f"{arguments.name}: no simulator command given")
        return 2

    # Run and echo the testbench's own progress lines
    Path(arguments.log).parent.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    print(f"{arguments.name}: running, log {arguments.log}", flush=True)
    passed = False
    echo = re.compile(arguments.echo) if arguments.echo else None
    try:
        with open(arguments.log, "w") as log:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       errors="replace")
            for line in process.stdout:
                log.write(line)
                text = line.rstrip()
                if text == arguments.pass_line:
                    passed = True
                if "warning" not in text and (echo is None or echo.search(text)):
                    print(f"{arguments.name}: {text}", flush=True)
            status = process.wait()
    except OSError as error:
        print(f"{arguments.name}: FAILED, cannot run {command[0]}: {error.strerror}")
        return 2

    seconds = time.monotonic() - start
    if status == 0 and passed:
        print(f"{arguments.name}: passed in {seconds:.0f} s")
        return 0
    print(f"{arguments.name}: FAILED in {seconds:.0f} s (exit {status}, pass line {'seen' if passed else 'missing'})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
