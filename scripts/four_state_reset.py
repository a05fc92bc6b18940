#!/usr/bin/env python3
"""Four-state reset simulation."""

import argparse
import glob
import os
import re
import subprocess
import sys

from checklib import CheckFailed, design_files, need_file, run_check, run_logged, tool_command

HARNESS = "scripts/four_state_reset_tb.sv"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/checks/four_state_reset")
    parser.add_argument("--patch", nargs=2, metavar=("RTL", "SED"),
                        help="simulate a copy of one RTL file edited by a sed script")
    arguments = parser.parse_args()

    def body(check):
        simulator = tool_command("SIM")
        os.makedirs(arguments.out, exist_ok=True)
        files = design_files()
        files += sorted(glob.glob("rtl/macros/*.sv")) + sorted(glob.glob("tb/cells/*.sv"))

        # Swap in the edited copy of one file
        if arguments.patch:
            source, script = arguments.patch
            need_file(source)
            need_file(script)
            if source not in files:
                raise CheckFailed(f"{source} is not among the design's files")
            copy = os.path.join(arguments.out, os.path.basename(source))
            with open(copy, "w") as handle:
                subprocess.run(["sed", "-f", script, source], stdout=handle, check=True)
            if open(copy).read() == open(source).read():
                raise CheckFailed(f"{script} changed nothing in {source}")
            files[files.index(source)] = copy
            check.step(f"simulating {source} as edited by {script}")

        file_list = os.path.join(arguments.out, "files.f")
        with open(file_list, "w") as handle:
            handle.write("\n".join(files + [need_file(HARNESS)]) + "\n")
        check.step(f"{len(files)} files, harness {HARNESS}")

        # Simulate from all-unknown state
        log = os.path.join(arguments.out, "sim.log")
        command = simulator + ["-f", file_list, "--top", "four_state_reset_tb", "--threads", "4"]
        code = run_logged(command, log, prefix=("four_state:", "FIGURE"), timeout=600)
        text = open(log).read()
        verdict = re.findall(r"^FOUR_STATE (PASS|FAIL)$", text, re.M)
        if not verdict:
            raise CheckFailed(f"the simulation ended without a verdict (exit {code}), see {log}")
        check.expect(code == 0, f"simulator exit code {code}")
        check.expect(verdict[-1] == "PASS", "no control output unknown after its reset acted")

    return run_check("four_state_reset", body)


if __name__ == "__main__":
    sys.exit(main())
