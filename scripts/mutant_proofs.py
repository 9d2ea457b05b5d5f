#!/usr/bin/env python3
# Equivalence proofs of surviving mutants

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FORMAL = os.path.join(ROOT, "tb", "formal")
TABLE = os.path.join(FORMAL, "mutants.txt")
TIME_LIMIT = 1800


def say(text):
    print(f"mutant-proofs: {text}", flush=True)


def stop(text):
    say(text)
    say("FAIL")
    sys.exit(1)


def read_table():
    entries = []
    with open(TABLE) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.split(" | ")]
            if len(fields) != 9:
                stop(f"{TABLE}:{number}: {len(fields)} columns, expected 9")
            name, verdict, miter, path, line_number, original, mutated, defines, depth = fields
            if verdict not in ("equivalent", "different"):
                stop(f"{TABLE}:{number}: unknown verdict {verdict}")
            if not line_number.isdigit() or not depth.isdigit():
                stop(f"{TABLE}:{number}: line and depth must be numbers")
            entries.append({
                "name": name, "verdict": verdict, "miter": miter, "path": path,
                "line": int(line_number), "original": original, "mutated": mutated,
                "defines": [] if defines == "-" else defines.split(), "depth": int(depth),
            })
    return entries


def write_mutant(entry, folder):
    source = os.path.join(ROOT, entry["path"])
    with open(source) as handle:
        lines = handle.readlines()
    index = entry["line"] - 1
    if index >= len(lines) or lines[index].count(entry["original"]) != 1:
        stop(f"{entry['name']}: line {entry['line']} of {entry['path']} does not hold '{entry['original']}' exactly once")
    lines[index] = lines[index].replace(entry["original"], entry["mutated"])
    text = "".join(lines)
    module = os.path.splitext(os.path.basename(source))[0]
    text, count = re.subn(rf"^module {module}\b", f"module {module}_mutant", text, flags=re.M)
    if count != 1:
        stop(f"{entry['name']}: no module {module} in {entry['path']}")
    target = os.path.join(folder, f"{module}_mutant.sv")
    with open(target, "w") as handle:
        handle.write(text)
    return source, target


def write_job(entry, folder, source, mutant):
    miter = os.path.join(FORMAL, entry["miter"] + ".sv")
    if not os.path.isfile(miter):
        stop(f"{entry['name']}: missing {miter}")
    defines = " ".join(f"-D {define}" for define in entry["defines"])

    # Prove an equivalent entry by k-induction with the register equalities, and search a different one for a trace
    mode = "bmc"
    if entry["verdict"] == "equivalent":
        defines = (defines + " -D HELPERS").strip()
        mode = "prove"
    files = [os.path.join(ROOT, "tb", "cells", "rtl_cells.sv"), os.path.join(FORMAL, "clock_top.v"),
             os.path.join(ROOT, "rtl", "datr_clock_gate.sv"), os.path.join(ROOT, "rtl", "datr_sram_sp.sv"),
             source, mutant, miter]
    for path in files:
        if not os.path.isfile(path):
            stop(f"{entry['name']}: missing {path}")
    names = [os.path.basename(path) for path in files]
    job = os.path.join(folder, "proof.sby")
    with open(job, "w") as handle:
        handle.write(f"[options]\nmode {mode}\ndepth {entry['depth']}\nmulticlock on\n\n")
        handle.write("[engines]\nsmtbmc yices\n\n")
        handle.write("[script]\n")
        handle.write(f"read_slang --ignore-timing {defines} {' '.join(names[:1] + names[2:])} --top {entry['miter']}\n")
        handle.write(f"read_verilog -formal -D MITER={entry['miter']} clock_top.v\n")
        handle.write("prep -top proof_top\n\n")
        handle.write("[files]\n" + "\n".join(files) + "\n")
    return job


def run_job(folder, job):
    started = time.time()
    try:
        result = subprocess.run(["sby", "-f", job], cwd=folder, capture_output=True, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        return "time-out", time.time() - started
    with open(os.path.join(folder, "sby.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    done = re.findall(r"DONE \((\w+), rc=\d+\)", result.stdout)
    if not done:
        return "no result", time.time() - started
    return done[-1], time.time() - started


def main():
    parser = argparse.ArgumentParser(description="Prove listed mutants equivalent to the RTL, and controls different")
    parser.add_argument("--only", action="append", default=[], help="run this entry only (repeatable)")
    parser.add_argument("--claim", action="append", default=[], metavar="NAME=VERDICT",
                        help="expect VERDICT for NAME instead of the listed one")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "mutant-proofs"))
    options = parser.parse_args()

    for tool in ("sby", "yosys", "yosys-smtbmc", "yices-smt2"):
        if shutil.which(tool) is None:
            stop(f"missing tool {tool}")

    entries = read_table()
    claims = {}
    for claim in options.claim:
        name, _, verdict = claim.partition("=")
        if verdict not in ("equivalent", "different"):
            stop(f"bad claim {claim}")
        claims[name] = verdict
    for name in options.only + list(claims):
        if name not in [entry["name"] for entry in entries]:
            stop(f"no entry {name} in {TABLE}")
    if options.only:
        entries = [entry for entry in entries if entry["name"] in options.only]
    for entry in entries:
        entry["verdict"] = claims.get(entry["name"], entry["verdict"])

    failed = []
    for entry in entries:
        folder = os.path.join(os.path.abspath(options.build), entry["name"])
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        say(f"{entry['name']}: {entry['path']}:{entry['line']} '{entry['original']}' to '{entry['mutated']}', "
            f"expected {entry['verdict']}")
        source, mutant = write_mutant(entry, folder)
        job = write_job(entry, folder, source, mutant)
        status, seconds = run_job(folder, job)

        # Read the verdict, and fail on anything but the listed one
        if status == "PASS":
            found = "equivalent" if entry["verdict"] == "equivalent" else "no difference within the depth"
        elif status == "FAIL":
            found = "different"
        else:
            found = f"undecided ({status})"
        ok = found == entry["verdict"]
        say(f"{entry['name']}: {found} after {seconds:.0f} s, {'as expected' if ok else 'NOT as expected'} "
            f"(log {os.path.relpath(os.path.join(folder, 'sby.log'), ROOT)})")
        if not ok:
            failed.append(entry["name"])

    if failed:
        stop(f"{len(failed)} of {len(entries)} not as expected: {' '.join(failed)}")
    say(f"{len(entries)} of {len(entries)} as expected")
    say("PASS")


if __name__ == "__main__":
    main()
