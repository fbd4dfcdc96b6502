#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
PATCHES = os.path.join(ROOT, "tests", "formal", "mutants")

DATAPATH = ["rotation_lane", "boundary_cell", "factor_store", "residual_slots"]
CONTEXTS = {
    "scheduler": ("solver_scheduler", []),
    "solver": ("solver", DATAPATH),
    "block": ("dpd_reconf", ["reset_synchronizer", "ring_node", "core_port", "register_file",
                             "capture_store", "regressor_generator"] + DATAPATH),
}

# mutant: context, induction depth
MUTANTS = {
    3: ("block", 2),
    24: ("scheduler", 16),
    29: ("solver", 2),
    111: ("block", 2),
    112: ("block", 2),
    93: ("solver", 4),
    105: ("scheduler", 4),
}
SURVIVORS = [3, 24, 29, 111, 112]
CONTROLS = [93, 105]


def run(command, log, timeout, cwd):
    log = os.path.join(cwd, log)
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0:
        raise RuntimeError(f"{command[0]} failed, see {log}")
    return text


def read_design(top, cut, rtl, models):
    lines = ["read_verilog -sv -lib " + " ".join(models)]
    boxes = " ".join(f"--blackboxed-module {name}" for name in cut)
    lines.append(f"read_slang --top {top} --ignore-assertions {boxes} " + " ".join(rtl))
    lines.append(f"hierarchy -top {top}")
    # cut modules and macros become ports: their inputs are compared, their outputs shared
    boxes = [f"{top}/t:{name}" for name in cut + [os.path.basename(model)[:-3] for model in models]]
    lines.append("expose -evert " + " ".join(boxes))
    lines.append("proc; opt_expr -mux_undef -mux_bool; opt_clean")
    lines.append("memory; opt_expr -mux_undef -mux_bool; opt_clean")
    lines.append("setundef -anyseq")
    return lines


def build_miter(work, top, cut, gold_rtl, gate_rtl, models):
    script = []
    for name, rtl in (("gold", gold_rtl), ("gate", gate_rtl)):
        script += read_design(top, cut, rtl, models)
        script += [f"rename {top} {name}", f"design -stash {name}"]
    script += [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "miter -equiv -flatten gold gate miter",
        "hierarchy -top miter",
        "flatten",
        "setundef -undriven -anyseq",
        "opt -full",
        "techmap",
        "opt -fast",
        "memory_map",
        "async2sync",
        "simplemap",
        "dffunmap",
        # both copies start from zeros
        "setundef -zero -init",
        "aigmap",
        "opt_clean",
        "stat",
        "write_aiger -zinit miter.aig",
    ]
    with open(os.path.join(work, "miter.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    run(["yosys", "-q", "-l", "miter.log", "miter.ys"], "miter.out", 900, work)


def aiger_header(path):
    with open(path, "rb") as handle:
        header = handle.readline().split()
        fields = [int(value) for value in header[1:6]]
        output = handle.readline().strip()
    return fields, output


def prove(work, depth, limit):
    text = run(["yosys-abc", "-c", f"read_aiger miter.aig; strash; print_stats; scorr -F {depth}; "
                "print_stats; write_aiger reduced.aig"], "scorr.log", limit, work)
    (_, inputs, latches, outputs, ands), output = aiger_header(os.path.join(work, "reduced.aig"))
    if outputs != 1:
        raise RuntimeError(f"reduced miter has {outputs} outputs")
    if latches == 0 and ands == 0 and output == b"0":
        return "equivalent", f"signal correspondence at depth {depth}"
    text = run(["yosys-abc", "-c", f"read_aiger reduced.aig; pdr -T {limit}"], "pdr.log", limit + 60, work)
    if "Property proved" in text:
        return "equivalent", f"PDR after signal correspondence at depth {depth}, {latches} latches left"
    frame = re.search(r"was asserted in frame (\d+)", text)
    if frame:
        return "differs", f"an output differs in cycle {frame.group(1)}"
    return "undecided", f"PDR undecided after {limit} s on {latches} latches"


def check(number, build, limit, context=None, depth=None):
    own, own_depth = MUTANTS[number]
    context = context or own
    depth = depth or own_depth
    top, cut = CONTEXTS[context]
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    models = [os.path.join(ROOT, "models", name + ".sv") for name in design["macros"]]

    work = os.path.join(build, f"{number}-{context}")
    shutil.rmtree(work, ignore_errors=True)
    gate = os.path.join(work, "gate")
    os.makedirs(gate)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(gate, "rtl"))
    with open(os.path.join(PATCHES, f"{number}.patch")) as patch:
        subprocess.run(["patch", "-s", "-p1", "-d", gate], stdin=patch, check=True)

    gold_rtl = [os.path.join(ROOT, name) for name in design["files"]]
    gate_rtl = [os.path.join(gate, name) for name in design["files"]]
    start = time.time()
    build_miter(work, top, cut, gold_rtl, gate_rtl, models)
    verdict, detail = prove(work, depth, limit)
    seconds = time.time() - start
    print(f"mutant {number} ({context} {top}): {verdict}, {detail}, {seconds:.0f} s", flush=True)
    return verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutants", nargs="*", type=int)
    parser.add_argument("--selftest", action="store_true",
                        help="the control mutants must each be found to differ")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "formal", "mutants"))
    parser.add_argument("--depth", type=int, help="induction depth instead of the mutant's own")
    parser.add_argument("--limit", type=int, default=300, help="seconds for each prover call")
    parser.add_argument("--context", choices=sorted(CONTEXTS),
                        help="check in this context instead of the mutant's own")
    args = parser.parse_args()
    for tool in ("yosys", "yosys-abc", "patch"):
        if shutil.which(tool) is None:
            sys.exit(f"missing tool: {tool}")
    numbers = args.mutants or (CONTROLS if args.selftest else SURVIVORS)
    unknown = [number for number in numbers if number not in MUTANTS]
    if unknown:
        sys.exit(f"no patch or context for mutants {unknown}")
    build = os.path.abspath(args.build)

    failed = []
    for number in numbers:
        try:
            verdict = check(number, build, args.limit, args.context, args.depth)
        except (RuntimeError, subprocess.SubprocessError, OSError) as error:
            print(f"mutant {number}: check did not run: {error}", flush=True)
            verdict = "error"
        wanted = "differs" if args.selftest else "equivalent"
        if verdict != wanted:
            failed.append(number)
    if failed:
        label = "MUTANT SELFTEST FAIL" if args.selftest else "MUTANT EQUIVALENCE FAIL"
        print(f"{label}: mutants {' '.join(map(str, failed))}")
        sys.exit(1)
    label = "MUTANT SELFTEST PASS" if args.selftest else "MUTANT EQUIVALENCE PASS"
    print(f"{label}: {len(numbers)} mutants")


if __name__ == "__main__":
    main()
