"""Shared parts of the project's own checks."""

import glob
import json
import os
import shlex
import subprocess
import sys
import threading
import traceback


class CheckFailed(Exception):
    """A check that cannot go on: a missing input, a tool fault or an unread report."""


class Check:
    def __init__(self, name):
        self.name = name
        self.misses = []

    def step(self, message):
        print(f"{self.name}: {message}", flush=True)

    def figure(self, name, value):
        if isinstance(value, float):
            value = f"{value:.4g}" if abs(value) < 1e-3 and value else f"{value:.3f}".rstrip("0").rstrip(".")
        print(f"FIGURE {name} {value}", flush=True)

    def expect(self, passed, message):
        print(f"{'ok  ' if passed else 'MISS'} {message}", flush=True)
        if not passed:
            self.misses.append(message)
        return passed

    def finish(self):
        if self.misses:
            print(f"FAIL {self.name}: {len(self.misses)} missed", flush=True)
            return 1
        print(f"PASS {self.name}", flush=True)
        return 0


def run_check(name, body):
    # Any exception ends the check as a failure, never as a pass
    check = Check(name)
    try:
        body(check)
    except CheckFailed as error:
        print(f"ERROR {name}: {error}", flush=True)
        print(f"FAIL {name}: could not run", flush=True)
        return 1
    except Exception:
        traceback.print_exc()
        print(f"FAIL {name}: crashed", flush=True)
        return 1
    return check.finish()


def need_file(path):
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckFailed(f"missing or empty file {path}")
    return path


def tool_command(variable):
    text = os.environ.get(variable, "").strip()
    if not text:
        raise CheckFailed(f"the tool variable {variable} is not set; run the check through make")
    return shlex.split(text)


def design_files():
    # RTL files of the top as the design description lists them, in its order
    with open(need_file("design.json")) as handle:
        design = json.load(handle)
    files = []
    for pattern in design["files"]:
        matches = sorted(glob.glob(pattern))
        if not matches:
            raise CheckFailed(f"design.json names {pattern}, which matches nothing")
        files.extend(path for path in matches if path not in files)
    return files


def run_logged(command, log_path, prefix=None, timeout=None, cwd=None):
    # Run a tool with its output in a log, echoing lines that start with a prefix
    os.makedirs(os.path.dirname(log_path) or ".", exist_ok=True)
    with open(log_path, "w") as log:
        log.write("# " + " ".join(shlex.quote(word) for word in command) + "\n")
        log.flush()
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True, cwd=cwd, errors="replace")
        except OSError as error:
            raise CheckFailed(f"cannot start {command[0]}: {error}")
        expired = threading.Event()

        def stop():
            expired.set()
            process.kill()

        timer = threading.Timer(timeout, stop) if timeout else None
        if timer:
            timer.start()
        for line in process.stdout:
            log.write(line)
            if prefix and line.startswith(prefix):
                sys.stdout.write(line)
                sys.stdout.flush()
        code = process.wait()
        if timer:
            timer.cancel()
        if expired.is_set():
            raise CheckFailed(f"{command[0]} ran past {timeout} s, see {log_path}")
    return code
