#!/usr/bin/env python3
"""Plant each listed fault in a copy of rtl/core and check that the unit testbench fails."""
import concurrent.futures
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
CORE_FILES = ["rtl/pkg/olt_pkg.sv", "rtl/common/ram_sdp_nocheck.sv", "rtl/common/stream_slice.sv", "rtl/core/core_pkg.sv",
              "rtl/core/core_small_fifo.sv", "rtl/core/core_rr_arbiter.sv", "rtl/core/core_grant.sv", "rtl/core/core_classifier.sv",
              "rtl/core/core_port_engine.sv", "rtl/core/core_write_engine.sv", "rtl/core/core_pipeline.sv"]


def read_mutants(path):
    mutants, record = [], {}
    for line in path.read_text().splitlines() + [""]:
        if line.startswith("#"):
            continue
        if not line.strip():
            if record:
                if set(record) != {"file", "find", "replace"}:
                    sys.exit(f"incomplete record in {path}: {record}")
                mutants.append(record)
                record = {}
            continue
        key, _, text = line.partition(" ")
        if key not in ("file", "find", "replace") or key in record:
            sys.exit(f"unparsed line in {path}: {line!r}")
        record[key] = text
    return mutants


def run_mutant(build, number, mutant):
    """Build and run one planted fault; (caught, detail), or an error text when it does not build."""
    work = build / f"m{number}"
    shutil.rmtree(work, ignore_errors=True)
    for name in CORE_FILES:
        (work / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, work / name)
    target = work / mutant["file"]
    text = target.read_text()
    if text.count(mutant["find"] + "\n") != 1:
        return None, f"mutant {number}: find line matches {text.count(mutant['find'])} times in {mutant['file']}"
    target.write_text(text.replace(mutant["find"] + "\n", mutant["replace"] + "\n"))
    built = subprocess.run(
        ["verilator", "--cc", "--exe", "--build", "-j", "1", "-O2", "--assert", "-Wno-UNUSEDPARAM",
         "-CFLAGS", "-O1", "--Mdir", str(work / "obj"), "-o", "tb_core", "--top-module", "core_pipeline"]
        + [str(work / name) for name in CORE_FILES] + [str(ROOT / "tests/unit/core/tb_core.cpp")],
        capture_output=True, text=True)
    if built.returncode != 0:
        return None, f"mutant {number} does not build:\n{built.stderr[-2000:]}"
    try:
        ran = subprocess.run([str(work / "obj" / "tb_core")], capture_output=True, text=True, timeout=600)
        caught = ran.returncode != 0
        detail = next((l for l in ran.stdout.splitlines() if l.startswith("ERROR")), "")
    except subprocess.TimeoutExpired:
        caught, detail = True, "time-out"
    return caught, detail


def main():
    build = pathlib.Path(sys.argv[1])
    # copies built side by side, one core each
    jobs = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    mutants = read_mutants(ROOT / "tests/cases/core/mutants.txt")
    if not mutants:
        sys.exit("no mutants listed")
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda item: run_mutant(build, *item), enumerate(mutants)))
    survivors = 0
    for number, (mutant, (caught, detail)) in enumerate(zip(mutants, results)):
        if caught is None:
            sys.exit(detail)
        print(f"mutant {number} {mutant['file']}: {'caught' if caught else 'SURVIVED'} {detail[:150]}")
        survivors += not caught
    if survivors:
        sys.exit(f"{survivors} of {len(mutants)} mutants survived")
    print(f"all {len(mutants)} mutants caught")


if __name__ == "__main__":
    main()
