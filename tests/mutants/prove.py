#!/usr/bin/env python3
"""Prove that a mutant of the RTL changes nothing at the ports of a miter, or show its control failing."""

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent

# a mutant or a control is one text change, made in renamed copies of the listed modules. the control is a
# change that the ports show, so a bounded run of the miter on it must end in a counterexample
PROOFS = {
    "ingress_start_pending": {
        "top": "ingress_miter",
        "miter": "ingress_miter.sv",
        "rtl": ["ccl_ingress.sv"],
        "copies": ["ccl_ingress"],
        "mutant": ("start_pending set in every waiting cycle", "ccl_ingress.sv", "        WAITING: begin\n",
                   "        WAITING: begin\n          start_pending <= 1'b1;\n"),
        "control": ("start_pending never cleared", "ccl_ingress.sv", "            start_pending <= 1'b0;\n",
                    "            start_pending <= 1'b1;\n"),
        "engine": "smtbmc yices",
        "depth": 2,
        "control_depth": 12,
        "multiclock": False,
        "zero_start": False,
    },
}

# every collar has the same gate module, so each kind of collar gets its own proof
for kind in ("line", "table"):
    PROOFS[f"collar_gate_{kind}"] = {
        "top": "collar_miter",
        "miter": "collar_miter.sv",
        "models": ["icg_model.sv", "macro_cuts.sv"],
        "defines": [f"GATE_{kind.upper()}"],
        "rtl": ["ccl_sync.sv", "ccl_march.sv", "ccl_bist.sv", "ccl_clock_gate.sv", "ccl_line_ram.sv",
                "ccl_table_ram.sv"],
        "copies": ["ccl_clock_gate", "ccl_line_ram", "ccl_table_ram"],
        "mutant": (f"{kind} collar gate always open", "ccl_clock_gate.sv", ".ENA(enable),", ".ENA(1'b1),"),
        "control": (f"{kind} collar gate always closed", "ccl_clock_gate.sv", ".ENA(enable),", ".ENA(1'b0),"),
        "engine": "abc pdr",
        "depth": 4,
        "control_depth": 40,
        "multiclock": True,
        "zero_start": True,
    }

# the mutant inverts the March C- data of the line memory. the proof reaches the macro pins and the
# controller's outputs, not the front end that reads the line memory later. the miter's own invariants
# state the march order, so k-induction closes where PDR alone ran undecided for an hour
PROOFS["bist_line_background"] = {
    "top": "background_miter",
    "miter": "background_miter.sv",
    "models": ["icg_model.sv", "background_cuts.sv"],
    "rtl": ["ccl_sync.sv", "ccl_march.sv", "ccl_bist.sv", "ccl_clock_gate.sv", "ccl_line_ram.sv"],
    "copies": ["ccl_bist", "ccl_line_ram"],
    "renames": ["ccl_bist", "ccl_line_ram", "fakeregfile_64x64"],
    "mutant": ("line March C- data inverted", "ccl_bist.sv", "    line_op.data <= line_data;\n",
               "    line_op.data <= ~line_data;\n"),
    "control": ("functional line write data inverted", "ccl_line_ram.sv",
                "{64{collar.data}} : wdata;", "{64{collar.data}} : ~wdata;"),
    "engine": "smtbmc yices",
    "depth": 4,
    "control_depth": 12,
    "multiclock": True,
    "zero_start": True,
}

# the same miter without the pass bits, the fail flag and the invariants, left to PDR as a check apart
PROOFS["bist_line_pins"] = dict(PROOFS["bist_line_background"], defines=["PINS_ONLY"], engine="abc pdr")


def prepare(name, proof, control, folder):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    _, changed_file, old, new = proof["control" if control else "mutant"]

    sources = [ROOT / "rtl" / "ccl_pkg.sv", *(HERE / model for model in proof.get("models", []))]
    for file in proof["rtl"]:
        sources.append(ROOT / "rtl" / file)
        stem = Path(file).stem
        if stem not in proof["copies"]:
            continue
        text = (ROOT / "rtl" / file).read_text()
        for module in proof.get("renames", proof["copies"]):
            text = re.sub(rf"\b{module}\b", f"{module}_mutant", text)
        if file == changed_file:
            if text.count(old) != 1:
                sys.exit(f"{name}: the change does not match exactly once in rtl/{file}")
            text = text.replace(old, new)
        sources.append(folder / f"{stem}_mutant.sv")
        sources[-1].write_text(text)
    sources.append(HERE / proof["miter"])

    # the rtl's own assertions are dropped, because the miter drives the modules from free inputs
    defines = [*proof.get("defines", []), *(["PORTS_ONLY"] if control else [])]
    if control:
        options = ["mode bmc", f"depth {proof['control_depth']}"]
    else:
        options = ["mode prove", f"depth {proof['depth']}"]
    if proof["multiclock"]:
        options.append("multiclock on")
    script = [
        f"read_slang --top {proof['top']} --ignore-timing "
        + "".join(f"-D {define} " for define in defines) + " ".join(map(str, sources)),
        "chformal -remove t:$check a:src=*_miter.sv:* %d",
        f"prep -flatten -top {proof['top']}",
    ]
    if proof["zero_start"]:
        script.append("setundef -zero -init")
    engine = "smtbmc yices" if control else proof["engine"]
    (folder / "proof.sby").write_text(
        "[options]\n" + "\n".join(options) + f"\n\n[engines]\n{engine}\n\n[script]\n" + "\n".join(script) + "\n")
    return folder / "proof.sby"


def run(script, limit):
    process = subprocess.Popen(["sby", "-f", script.name], cwd=script.parent, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=limit)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        output += f"\ntime-out after {limit} s\n"
    return output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name", choices=sorted(PROOFS))
    parser.add_argument("--control", action="store_true", help="run the control, which must fail")
    parser.add_argument("--out", default=str(ROOT / "build" / "proofs"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    proof = PROOFS[args.name]
    folder = Path(args.out).resolve() / (args.name + ("_control" if args.control else ""))
    script = prepare(args.name, proof, args.control, folder)
    start = time.monotonic()
    output = run(script, args.timeout)
    seconds = time.monotonic() - start
    (folder / "proof.log").write_text(output)

    found = re.findall(r"DONE \((\w+), rc=", output)
    status = found[-1] if found else "ERROR"
    verdict = {"PASS": "proved", "FAIL": "counterexample"}.get(status, "undecided")
    failed = sorted(set(re.findall(r"failed assertion \S+ at (\S+)(?: step (\d+))?$", output, re.M)))
    what = proof["control" if args.control else "mutant"][0]
    print(f"{args.name} ({what}): {verdict} after {seconds:.0f} s, log {folder / 'proof.log'}")
    for place, step in failed:
        print(f"  failed assertion at {Path(place).name}" + (f", step {step}" if step else ""))
    if args.control:
        return 0 if verdict == "counterexample" else 1
    return 0 if verdict == "proved" else 1


if __name__ == "__main__":
    sys.exit(main())
