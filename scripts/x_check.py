#!/usr/bin/env python3
# ============================================================================
# x_check.py  Four-state check of the outputs after reset
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = os.path.join(ROOT, "designs", "okotoks_bf.json")
BENCH = os.path.join(ROOT, "tb", "okbf_xcheck_tb.sv")
BUILD = os.path.join(ROOT, "build", "h_scan")

SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# Self-test: reg_ack loses its reset value
BAD_FILE = "rtl/okbf_reg_port.v"
BAD_PATTERN = r"(if \(!reg_rst_n\) begin\s*\n(?:.*\n)*?)(\s*reg_ack\s*<= 1'b0;\n)"


class CheckFailure(Exception):
    pass


def fail(message):
    print(f"FAIL  {message}", flush=True)


def kit_files(macros):
    libraries = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    cells = os.path.join(libraries, "sg13g2_stdcell", "verilog")
    srams = os.path.join(libraries, "sg13g2_sram", "verilog")
    files = [os.path.join(cells, "sg13g2_stdcell.v"), os.path.join(cells, "sg13g2_udp.v")]
    files += [os.path.join(srams, macro + ".v") for macro in macros]
    files += [os.path.join(srams, name) for name in SRAM_CORES]
    return files


def patched_copy(work):
    with open(os.path.join(ROOT, BAD_FILE)) as handle:
        text = handle.read()
    text, count = re.subn(BAD_PATTERN, r"\1", text, count=1)
    if count != 1:
        raise CheckFailure(f"the reset of reg_ack was not found in {BAD_FILE}")
    target = os.path.join(work, os.path.basename(BAD_FILE))
    with open(target, "w") as handle:
        handle.write(text)
    return target


def run(options):
    work = os.path.join(options.build, "x_check" + ("_self_test" if options.self_test else "")
                        + ("_map" if options.map else ""))
    os.makedirs(work, exist_ok=True)

    # Tools and files
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckFailure(f"{tool} is not installed")
    with open(DESIGN) as handle:
        design = json.load(handle)
    sources = [os.path.join(ROOT, path) for path in design["files"]]
    macros = [macro for macro in design["macros"] if macro.startswith("RM_IHPSG13")]
    files = [BENCH] + sources + kit_files(macros)
    for path in files:
        if not os.path.isfile(path):
            raise CheckFailure(f"missing file {path}")

    if options.self_test:
        bad = patched_copy(work)
        files = [bad if path == os.path.join(ROOT, BAD_FILE) else path for path in files]
        print(f"self-test  reset of reg_ack removed in {os.path.relpath(bad, ROOT)}")

    # Compile
    simulation = os.path.join(work, "xcheck.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "okbf_xcheck_tb", "-o", simulation]
    command += [f"-I{os.path.join(ROOT, path)}" for path in design.get("inc", [])]
    command += files
    compile_log = os.path.join(work, "compile.log")
    with open(compile_log, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(simulation):
        raise CheckFailure(f"iverilog failed, see {compile_log}")

    # Run from the root, where the bench finds tests/cases
    result = subprocess.run(["vvp", "-n", simulation] + (["+map"] if options.map else []), cwd=ROOT, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    simulation_log = os.path.join(work, "sim.log")
    with open(simulation_log, "w") as log:
        log.write(result.stdout)
    lines = result.stdout.splitlines()
    done = [line for line in lines if line.startswith("XCHECK DONE")]
    if result.returncode != 0 or not done:
        raise CheckFailure(f"simulation did not finish, see {simulation_log}")

    for line in lines:
        if not line.startswith(("XCHECK", "VCD", "WARNING")) and "$finish" not in line:
            print(line)
    print(done[0][len("XCHECK "):].lower())
    return not any(line.startswith("FAIL") for line in lines)


def main():
    parser = argparse.ArgumentParser(description="Four-state check of the outputs after reset")
    parser.add_argument("--build", default=BUILD)
    parser.add_argument("--map", action="store_true",
                        help="send two snapshots and check the first words of the streamed map")
    parser.add_argument("--self-test", action="store_true",
                        help="run with the reset of reg_ack removed in a copy of the RTL")
    options = parser.parse_args()
    try:
        passed = run(options)
    except (CheckFailure, OSError, ValueError, KeyError) as error:
        fail(str(error))
        passed = False
    print(f"x_check: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
