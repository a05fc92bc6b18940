#!/usr/bin/env python3
"""TAP and memory BIST on the final netlists."""

import argparse
import os
import re
import resource
import subprocess
import sys
import time

from checklib import CheckFailed, need_file, run_check, run_logged, tool_command
from netlist import Netlist, cell_models

BENCH = "tb/netlist_bist_tb.sv"
TAP_DRIVER = "tb/cdec_tb_tap_driver.sv"
BENCH_TOP = "netlist_bist_tb"
MACRO_PREFIXES = ("fakeram", "fakeregfile")

# Test access of the interface specification
IDCODE = 0x10C40001
IR_CAPTURE = 0b0101
STATUS_DONE = 1
STATUS_TOP_FAIL = 2
STATUS_PART_FAIL = 3

# A stuck bit that outlives every run
FAULT_NS = 2_000_000_000
WATCHDOG_US = 100


def sram_paths(top, part, copies):
    # Instance path of every SRAM, as the models see it without escapes
    paths = []
    for name, (master, _) in top.instances.items():
        if master.startswith(MACRO_PREFIXES):
            paths.append(f"dut.{name}")
    for copy in copies:
        for name, (master, _) in part.instances.items():
            if master.startswith(MACRO_PREFIXES):
                paths.append(f"dut.{copy}.{name}")
    return sorted(paths)


def expected_status(paths):
    # Done, with the fail bit of the top or of each partition that holds a fault
    status = 1 << STATUS_DONE
    for path in paths:
        match = re.match(r"dut\.u_part(\d)\.", path)
        status |= 1 << (STATUS_PART_FAIL + int(match.group(1)) if match else STATUS_TOP_FAIL)
    return status


def results_of(log):
    text = open(log, errors="replace").read()
    results = {}
    for key, value in re.findall(r"^RESULT (\S+) (.*)$", text, re.M):
        results[key] = value.strip()
    armed = sorted(re.sub(r"[\\ ]", "", path).split(".", 1)[1]
                   for path in re.findall(r"^NOTE (.*?): read bit \d+ stuck at 1", text, re.M))
    return results, armed, bool(re.search(r"^BENCH END$", text, re.M))


def known_bits(text, width):
    return text if re.fullmatch(rf"[01]{{{width}}}", text) else None


def judge(check, label, results, want_status):
    # Reset and identification
    check.expect(results.get("watchdog") is None, f"{label}: the bench ended before its watchdog")
    ready = results.get("ready_after_reset", "missing")
    check.expect(re.fullmatch(r"\d+ cycles", ready) is not None,
                 f"{label}: tile_req_ready rose after rst_n ({ready})")
    for key in ("idcode_after_trst", "idcode"):
        value = results.get(key, "missing")
        check.expect(value.lower() == f"{IDCODE:08x}",
                     f"{label}: {key.replace('_', ' ')} reads {value}, expected {IDCODE:08x}")
    capture = results.get("ir_capture", "missing")
    check.expect(capture == f"{IR_CAPTURE:04b}", f"{label}: Capture-IR loads {capture}, expected {IR_CAPTURE:04b}")

    # One-bit delay through the bypass register for both codes
    for instruction in ("1111", "0110"):
        value = results.get(f"bypass_{instruction}", "")
        match = re.fullmatch(r"in ([01]{9}) out (\S+)", value)
        wanted = f"{(int(match.group(1), 2) << 1) & 0x1FF:09b}" if match else "?"
        check.expect(match is not None and match.group(2) == wanted,
                     f"{label}: instruction {instruction} acts as BYPASS ({value or 'missing'}, expected out {wanted})")

    # Status of the run
    status = known_bits(results.get("mbist_status", ""), 8)
    check.expect(results.get("mbist_running_seen") == "1", f"{label}: the run reported running")
    check.expect(status is not None, f"{label}: MBIST status is known ({results.get('mbist_status', 'missing')})")
    if status is None:
        return
    check.expect(int(status, 2) == want_status,
                 f"{label}: MBIST status {status}, expected {want_status:08b}")
    if "mbist_ns" in results:
        check.figure(f"netlist_bist_{label}_run_ns", float(results["mbist_ns"]))
    ready = results.get("ready_after_bist", "missing")
    check.expect(re.fullmatch(r"\d+ cycles", ready) is not None,
                 f"{label}: tile_req_ready rose after the run ({ready})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="macro simulation models")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--fault", required=True,
                        help="SRAM instances with a stuck read bit, as parts of their paths separated by commas")
    parser.add_argument("--fault-bit", type=int, default=5)
    parser.add_argument("--runs", nargs="+", choices=("clean", "fault"), default=["clean", "fault"])
    parser.add_argument("--edit", help="sed script applied to a copy of the top netlist")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    def body(check):
        simulator = tool_command("SIM_NETLIST")
        # The runs start in the output folder, so a hook in the checkout needs its full path
        if os.path.isfile(simulator[0]):
            simulator[0] = os.path.abspath(simulator[0])
        os.makedirs(arguments.out, exist_ok=True)
        top_path = need_file(arguments.top_netlist)
        if arguments.edit:
            edited = os.path.join(arguments.out, "edited_" + os.path.basename(top_path))
            with open(edited, "w") as handle:
                subprocess.run(["sed", "-f", need_file(arguments.edit), top_path], stdout=handle, check=True)
            if open(edited).read() == open(top_path).read():
                raise CheckFailed(f"{arguments.edit} changed nothing in {top_path}")
            check.step(f"simulating {top_path} as edited by {arguments.edit}")
            top_path = edited

        # Find the partition copies and the SRAMs that the fault names
        check.step(f"reading {arguments.part_netlist} and {top_path}")
        part = Netlist(arguments.part_netlist)
        top = Netlist(top_path)
        copies = sorted(name for name, (master, _) in top.instances.items() if master == part.module)
        if len(copies) != 4:
            raise CheckFailed(f"the top holds {len(copies)} copies of {part.module}, not 4")
        srams = sram_paths(top, part, copies)
        check.step(f"{len(copies)} partition copies, {len(srams)} SRAMs")
        faulty = []
        for item in arguments.fault.split(","):
            matches = [path for path in srams if item in path]
            if len(matches) != 1:
                raise CheckFailed(f"the fault {item} names {len(matches)} SRAMs, not one")
            faulty += matches
        faulty.sort()
        fault_status = expected_status(faulty)
        masters = part.masters() | top.masters()
        known_modules = {part.module}
        del part, top

        # Build the file list
        models, known = cell_models(os.path.join(arguments.out, "cells"), masters, arguments.cell_models)
        models += [need_file(path) for path in arguments.models]
        for path in arguments.models:
            known.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
        missing = sorted(masters - known - known_modules)
        if missing:
            raise CheckFailed(f"no simulation model for {missing[:5]}")
        file_list = os.path.join(arguments.out, "files.f")
        sources = models + [arguments.part_netlist, top_path, need_file(TAP_DRIVER), need_file(BENCH)]
        with open(file_list, "w") as handle:
            handle.write("\n".join(os.path.abspath(path) for path in sources) + "\n")

        # Run each case from reset and judge what the bench read at tdo
        summary = []
        for label in arguments.runs:
            plusargs = [f"+watchdog_us={WATCHDOG_US}"]
            want = 1 << STATUS_DONE
            if label == "fault":
                plusargs += [f"+sram_fault={arguments.fault}", f"+sram_fault_bit={arguments.fault_bit}",
                             f"+sram_fault_ns={FAULT_NS}"]
                want = fault_status
                check.step(f"fault run: read bit {arguments.fault_bit} stuck at 1 in {' '.join(faulty)}, "
                           f"expecting status {want:08b}")
            else:
                check.step(f"clean run, expecting status {want:08b}")
            log = os.path.join(arguments.out, f"{label}.log")
            command = simulator + [os.path.abspath(file_list), BENCH_TOP, str(arguments.threads)] + plusargs
            started = time.monotonic()
            code = run_logged(command, log, prefix=("netlist_bist:", "RESULT"), timeout=arguments.timeout,
                              cwd=arguments.out)
            seconds = time.monotonic() - started
            peak_gb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1e6
            results, armed, ended = results_of(log)
            if not ended:
                raise CheckFailed(f"the {label} run ended with exit {code} before the bench did, see {log}")
            check.expect(code == 0, f"{label}: simulator exit code {code}")
            check.step(f"{label} run took {seconds:.0f} s, peak memory of any run so far {peak_gb:.2f} GB")
            check.figure(f"netlist_bist_{label}_seconds", round(seconds))

            # Exactly the named SRAMs carry the fault, and only in the fault run
            wanted_armed = faulty if label == "fault" else []
            check.expect(armed == wanted_armed,
                         f"{label}: stuck bits armed in {' '.join(armed) or 'no SRAM'}")
            judge(check, label, results, want)
            summary.append(f"{label}: status {results.get('mbist_status', 'missing')}, expected {want:08b}, "
                           f"IDCODE {results.get('idcode', 'missing')}, {seconds:.0f} s, "
                           f"peak {peak_gb:.2f} GB, exit {code}")

        with open(os.path.join(arguments.out, "netlist_bist.log"), "w") as handle:
            handle.write(f"top {arguments.top_netlist}\npartition {arguments.part_netlist}\n")
            handle.write(f"fault {arguments.fault} bit {arguments.fault_bit}\n")
            handle.write("\n".join(summary + [f"missed: {miss}" for miss in check.misses]) + "\n")

    return run_check("netlist_bist", body)


if __name__ == "__main__":
    sys.exit(main())
