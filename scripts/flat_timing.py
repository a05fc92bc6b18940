#!/usr/bin/env python3
"""Flat timing of the routed levels."""

import argparse
import os
import re
import sys

from checklib import CheckFailed, need_file, run_check, run_logged, tool_command
from netlist import Netlist

CORNERS = ("slow", "fast")
SCRIPT = "scripts/flat_timing.tcl"


def worst_slack(report):
    # Each path group leads with its worst path
    slacks = re.findall(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", open(need_file(report)).read(), re.M)
    if not slacks:
        raise CheckFailed(f"no slack in {report}")
    return min(float(value) for value in slacks)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top-spef", nargs=2, required=True, metavar=("SLOW", "FAST"))
    parser.add_argument("--part-spef", nargs=2, required=True, metavar=("SLOW", "FAST"))
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--libs-slow", nargs="+", required=True)
    parser.add_argument("--libs-fast", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "mbist"])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    def body(check):
        router = tool_command("PNR")
        for path in (arguments.top_netlist, arguments.part_netlist):
            if not os.path.basename(path).startswith("final"):
                raise CheckFailed(f"{path} is not a routed netlist, and flat timing needs the routed views")

        # Find the partition copies in the top
        part = Netlist(arguments.part_netlist)
        top = Netlist(arguments.top_netlist)
        copies = sorted(name for name, (master, _) in top.instances.items() if master == part.module)
        if not copies:
            raise CheckFailed(f"{arguments.top_netlist} holds no copy of {part.module}")
        check.step(f"{top.module} with {part.module} in {' '.join(copies)}")
        top_name = top.module
        del part, top

        environment = {
            "FLAT_LIBS_SLOW": " ".join(need_file(path) for path in arguments.libs_slow),
            "FLAT_LIBS_FAST": " ".join(need_file(path) for path in arguments.libs_fast),
            "FLAT_PART_NETLIST": os.path.abspath(arguments.part_netlist),
            "FLAT_TOP_NETLIST": os.path.abspath(arguments.top_netlist),
            "FLAT_TOP": top_name,
            "FLAT_SDC": need_file(arguments.sdc),
            "FLAT_PARTITIONS": " ".join(copies),
        }
        for corner, top_spef, part_spef in zip(CORNERS, arguments.top_spef, arguments.part_spef):
            environment[f"FLAT_TOP_SPEF_{corner.upper()}"] = need_file(top_spef)
            environment[f"FLAT_PART_SPEF_{corner.upper()}"] = need_file(part_spef)
        os.environ.update(environment)

        # Time each mode and corner in a session of its own, as sign-off does
        for mode in arguments.modes:
            reports = os.path.join(arguments.out, mode)
            os.makedirs(reports, exist_ok=True)
            os.environ["FLAT_MODE"] = mode
            os.environ["FLAT_REPORTS"] = os.path.abspath(reports)
            for corner in CORNERS:
                os.environ["FLAT_CORNER"] = corner
                check.step(f"timing the {mode} mode at the {corner} corner")
                log = os.path.join(reports, f"flat_{corner}.log")
                code = run_logged(router + [SCRIPT], log, prefix="flat:", timeout=3600)
                if code != 0:
                    raise CheckFailed(f"the {mode} run at {corner} ended with exit {code}, see {log}")
                text = open(log).read()
                match = re.search(rf"^flat: {mode} {corner} setup_wns (\S+) setup_tns (\S+) "
                                  rf"hold_wns (\S+) hold_tns (\S+)$", text, re.M)
                if not match:
                    raise CheckFailed(f"no slack of the {corner} corner in {log}")
                for name, value in zip(("setup_wns", "setup_tns", "hold_wns", "hold_tns"), match.groups()):
                    check.figure(f"flat_{mode}_{corner}_{name}_ps", float(value))
                setup = worst_slack(os.path.join(reports, f"setup_registers_{corner}.rpt"))
                hold = worst_slack(os.path.join(reports, f"hold_registers_{corner}.rpt"))
                check.figure(f"flat_{mode}_{corner}_register_setup_wns_ps", setup)
                check.figure(f"flat_{mode}_{corner}_register_hold_wns_ps", hold)
                for side in ("setup", "hold"):
                    boundary = worst_slack(os.path.join(reports, f"{side}_boundary_{corner}.rpt"))
                    check.figure(f"flat_{mode}_{corner}_boundary_{side}_wns_ps", boundary)
                check.expect(setup >= 0 and hold >= 0,
                             f"{mode} at {corner}: register paths have setup {setup:.1f} ps "
                             f"and hold {hold:.1f} ps, neither below zero")

    return run_check("flat_timing", body)


if __name__ == "__main__":
    sys.exit(main())
