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
PROPERTIES = os.path.join(ROOT, "tests", "formal", "properties.sv")
RELATIONS = os.path.join(ROOT, "tests", "formal", "relations.sv")
BANK_PAIR = os.path.join(ROOT, "tests", "formal", "transform_bank_pair.sv")
BANK_MACRO = "fakeram_256x128"
BANK_PINS = {"ce_in": 1, "we_in": 1, "addr_in": 8, "wd_in": 128}

DATAPATH = ["rotation_lane", "boundary_cell", "factor_store", "residual_slots"]
CONTEXTS = {
    "scheduler": ("solver_scheduler", []),
    "solver": ("solver", DATAPATH),
    "transform": ("transform_store", []),
    "block": ("dpd_reconf", ["reset_synchronizer", "ring_node", "core_port", "register_file",
                             "capture_store", "regressor_generator"] + DATAPATH),
    # the register file keeps transform writes out of a map, which a transform bank model relies on
    "block-registers": ("dpd_reconf", ["reset_synchronizer", "ring_node", "core_port",
                                       "capture_store", "regressor_generator"] + DATAPATH),
}

# mutant: context, induction depth, whether the original copy assumes the proved invariants
MUTANTS = {
    3: ("block", 2, True),
    24: ("scheduler", 16, False),
    29: ("scheduler", 1, True),
    111: ("block-registers", 2, True),
    112: ("solver", 1, True),
    93: ("solver", 4, False),
    105: ("scheduler", 4, False),
    "112-raw": ("solver", 1, True),
    22: ("transform", 2, False),
    "read_address": ("transform", 2, False),
}
SURVIVORS = [3, 24, 29, 111, 112]
# 93, 105 and 22 are killed by the bench, 112-raw observes counters that differ outside SOLVE, and
# read_address reads another word of the transform banks
CONTROLS = [93, 105, "112-raw", 22, "read_address"]

# signals that a mutant's miter compares along with the outputs, most of them from relations.sv
OBSERVED = {
    112: ["u_solve_statistics.solve_fill", "u_solve_statistics.solve_span"],
    "112-raw": ["fill_counter", "span_counter"],
    111: ["u_transform_operand.operand_data"],
}

# mutants whose miter models the transform banks with transform_bank_pair instead of cutting them
BANK_MODEL = {111, 22, "read_address"}

# the invariants of the property file are proved in the block, whose cuts are those of every other context
INVARIANT_CONTEXT = "block"
INVARIANT_DEPTH = 1
# a mutant whose invariants the self-test requires to fail
INVARIANT_CONTROL = 93


def run(command, log, timeout, cwd):
    log = os.path.join(cwd, log)
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0:
        raise RuntimeError(f"{command[0]} failed, see {log}")
    return text


def read_design(top, cut, rtl, models, properties=None, observed=(), modeled=()):
    lines = ["read_verilog -sv -lib " + " ".join(models)]
    boxes = " ".join(f"--blackboxed-module {name}" for name in cut)
    if observed:
        rtl = rtl + [RELATIONS]
    if properties is None:
        lines.append(f"read_slang --top {top} --ignore-assertions {boxes} " + " ".join(rtl))
    else:
        define = "-D PROPERTIES_ASSUMED " if properties == "assumed" else ""
        lines.append(f"read_slang --top {top} {define}{boxes} " + " ".join(rtl + [PROPERTIES]))
    lines.append(f"hierarchy -top {top}")
    if observed:
        lines.append("expose " + " ".join(f"{top}/w:{name}" for name in observed))
    # cut modules and macros become ports: their inputs are compared, their outputs shared
    macros = [os.path.basename(model)[:-3] for model in models]
    boxes = [f"{top}/t:{name}" for name in cut + macros if name not in modeled]
    if boxes:
        lines.append("expose -evert " + " ".join(boxes))
    lines.append("proc; chformal -lower; opt_expr -mux_undef -mux_bool; opt_clean")
    lines.append("memory; opt_expr -mux_undef -mux_bool; opt_clean")
    lines.append("setundef -anyseq")
    return lines


def bank_wrapper(work, cells):
    # pair each gold bank with the gate bank of the same name
    names = sorted(cell.split("/", 1)[1][len("gold."):] for cell in cells if cell.startswith("miter/gold."))
    if not names or sorted(cell.split("/", 1)[1] for cell in cells) != sorted(
            [f"gold.{name}" for name in names] + [f"gate.{name}" for name in names]):
        raise RuntimeError(f"transform banks do not pair up: {cells}")
    lines = ["module bank_miter (", "  input  logic clk,", "  output logic trigger", ");", "",
             "  logic miter_trigger;", f"  logic [{len(names) - 1}:0] differs;"]
    for index in range(len(names)):
        for copy in ("gold", "gate"):
            for pin, width in list(BANK_PINS.items()) + [("rd_out", 128)]:
                lines.append(f"  logic [{width - 1}:0] {copy}_{pin}_{index};")
    lines += ["", "  miter u_miter (", "    .in_clk(clk),"]
    for index, name in enumerate(names):
        for copy in ("gold", "gate"):
            for pin in list(BANK_PINS) + ["rd_out"]:
                lines.append(f"    .\\{copy}.{name}.{pin} ({copy}_{pin}_{index}),")
    lines += ["    .trigger(miter_trigger)", "  );"]
    for index in range(len(names)):
        lines += ["", f"  transform_bank_pair u_pair_{index} (", "    .clk(clk),"]
        for copy in ("gold", "gate"):
            for pin in list(BANK_PINS) + ["rd_out"]:
                lines.append(f"    .{copy}_{pin}({copy}_{pin}_{index}),")
        lines += ["    .shared_data(),", "    .gold_free_data(),", "    .gate_free_data(),",
                  f"    .differs(differs[{index}])", "  );"]
    lines += ["", "  assign trigger = miter_trigger || |differs;", "", "endmodule"]
    with open(os.path.join(work, "bank_miter.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def build_miter(work, top, cut, gold_rtl, gate_rtl, models, assumed, observed, banks):
    modeled = [BANK_MACRO] if banks else []
    script = []
    for name, rtl in (("gold", gold_rtl), ("gate", gate_rtl)):
        properties = "assumed" if assumed and name == "gold" else None
        script += read_design(top, cut, rtl, models, properties, observed, modeled)
        script += [f"rename {top} {name}", f"design -stash {name}"]
    script += [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "miter -equiv -flatten gold gate miter",
        "hierarchy -top miter",
        "flatten",
    ]

    # the transform banks of both copies go to one pair model each, outside the miter
    if banks:
        model = [m for m in models if os.path.basename(m) == BANK_MACRO + ".sv"]
        script += [
            f"read_verilog -sv -lib {model[0]}",
            f"tee -q -o banks.txt select -list miter/t:{BANK_MACRO}",
            f"expose -evert miter/t:{BANK_MACRO}",
            "write_rtlil banks.il",
        ]
        with open(os.path.join(work, "banks.ys"), "w") as handle:
            handle.write("\n".join(script) + "\n")
        run(["yosys", "-q", "-l", "banks.log", "banks.ys"], "banks.out", 900, work)
        with open(os.path.join(work, "banks.txt")) as handle:
            bank_wrapper(work, handle.read().split())
        script = ["read_rtlil banks.il", f"read_verilog -sv {BANK_PAIR} bank_miter.sv",
                  "hierarchy -top bank_miter", "proc", "flatten"]

    script += [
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

    # a pin of another width than the pair model's would be cut or extended without an error
    with open(os.path.join(work, "miter.log")) as handle:
        if banks and "Resizing cell port" in handle.read():
            raise RuntimeError("transform bank pins do not match the pair model, see miter.log")


def aiger_property(path):
    # header M I L O A [B C], then one line for each latch, then outputs and bad states
    with open(path, "rb") as handle:
        header = [int(value) for value in handle.readline().split()[1:]] + [0, 0]
        _, _, latches, outputs, ands, bad, constraints = header[:7]
        for _ in range(latches):
            handle.readline()
        literal = handle.readline().strip()
    if outputs + bad != 1:
        raise RuntimeError(f"reduced miter has {outputs + bad} properties")
    return latches, ands, constraints, literal


def prove(work, depth, limit, constraints):
    # the invariants assumed on the original copy are AIGER constraints, used by the induction
    option = " -c" if constraints else ""
    text = run(["yosys-abc", "-c", f"read_aiger miter.aig; strash; print_stats; scorr{option} -F {depth}; "
                "print_stats; write_aiger reduced.aig"], "scorr.log", limit, work)
    found = re.search(r"Performing scorr with (\d+) constraints", text)
    if constraints and not found:
        raise RuntimeError("the assumed invariants did not reach the miter as constraints")
    latches, _, _, literal = aiger_property(os.path.join(work, "reduced.aig"))
    if literal == b"0":
        return "equivalent", f"signal correspondence at depth {depth}"
    text = run(["yosys-abc", "-c", f"read_aiger reduced.aig; fold; pdr -T {limit}"], "pdr.log", limit + 60, work)
    if "Property proved" in text:
        return "equivalent", f"PDR after signal correspondence at depth {depth}, {latches} latches left"
    frame = re.search(r"was asserted in frame (\d+)", text)
    if frame:
        return "differs", f"an output differs in cycle {frame.group(1)}"
    return "undecided", f"PDR undecided after {limit} s on {latches} latches"


def patched_copy(work, number):
    gate = os.path.join(work, "gate")
    os.makedirs(gate)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(gate, "rtl"))
    # a control named NUMBER-SUFFIX applies mutant NUMBER's patch
    with open(os.path.join(PATCHES, f"{str(number).split('-')[0]}.patch")) as patch:
        subprocess.run(["patch", "-s", "-p1", "-d", gate], stdin=patch, check=True)
    return gate


def prove_invariants(build, limit, number=None):
    context = INVARIANT_CONTEXT
    top, cut = CONTEXTS[context]
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    models = [os.path.join(ROOT, "models", name + ".sv") for name in design["macros"]]
    work = os.path.join(build, "invariants" if number is None else f"invariants-{number}")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    source = ROOT if number is None else patched_copy(work, number)
    rtl = [os.path.join(source, name) for name in design["files"]]
    depth = INVARIANT_DEPTH

    # k-induction from the all-zero state with every port dropped, so that only the assertions remain
    script = [line for line in read_design(top, cut, rtl, models, "asserted") if not line.startswith("setundef")]
    script += ["flatten", "delete -output o:*", "setundef -undriven -anyseq", "opt -full", "setundef -zero -init"]
    with open(os.path.join(work, "invariants.sby"), "w") as handle:
        handle.write(f"[options]\nmode prove\ndepth {depth}\ntimeout {limit}\n\n"
                     "[engines]\nsmtbmc yices\n\n[script]\n" + "\n".join(script) + "\n")
    start = time.time()
    result = subprocess.run(["sby", "-f", "invariants.sby"], cwd=work, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True, timeout=limit + 120)
    with open(os.path.join(work, "sby.log"), "w") as handle:
        handle.write(result.stdout)
    seconds = time.time() - start
    failed = sorted(set(re.findall(r"Assert failed in \S+ (\S+)", result.stdout)))
    if "DONE (PASS" in result.stdout:
        with open(os.path.join(work, "invariants", "model", "design.il")) as handle:
            count = len(re.findall(r"^ *cell \$assert ", handle.read(), re.M))
        verdict, detail = "proved", f"{count} assertions by induction at depth {depth}"
    elif "DONE (FAIL" in result.stdout:
        verdict, detail = "fails", "reachable failure of " + " ".join(failed)
    elif failed:
        verdict, detail = "undecided", "not inductive: " + " ".join(failed)
    else:
        raise RuntimeError("sby gave no verdict, see " + os.path.join(work, "sby.log"))
    design_name = "original" if number is None else f"mutant {number}"
    print(f"invariants of the {design_name} ({context} {top}): {verdict}, {detail}, {seconds:.0f} s", flush=True)
    return verdict


def check(number, build, limit, context=None, depth=None):
    own, own_depth, assumed = MUTANTS[number]
    context = context or own
    depth = depth or own_depth
    top, cut = CONTEXTS[context]
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    models = [os.path.join(ROOT, "models", name + ".sv") for name in design["macros"]]

    work = os.path.join(build, f"{number}-{context}")
    shutil.rmtree(work, ignore_errors=True)
    gate = patched_copy(work, number)

    gold_rtl = [os.path.join(ROOT, name) for name in design["files"]]
    gate_rtl = [os.path.join(gate, name) for name in design["files"]]
    start = time.time()
    build_miter(work, top, cut, gold_rtl, gate_rtl, models, assumed, OBSERVED.get(number, []), number in BANK_MODEL)
    verdict, detail = prove(work, depth, limit, assumed)
    seconds = time.time() - start
    print(f"mutant {number} ({context} {top}): {verdict}, {detail}, {seconds:.0f} s", flush=True)
    return verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutants", nargs="*", type=lambda name: int(name) if name.isdigit() else name)
    parser.add_argument("--selftest", action="store_true",
                        help="the control mutants must each be found to differ")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "formal", "mutants"))
    parser.add_argument("--depth", type=int, help="induction depth instead of the mutant's own")
    parser.add_argument("--limit", type=int, default=600, help="seconds for each prover call")
    parser.add_argument("--context", choices=sorted(CONTEXTS),
                        help="check in this context instead of the mutant's own")
    parser.add_argument("--invariants", action="store_true",
                        help="prove the invariants of the original design only")
    args = parser.parse_args()
    for tool in ("yosys", "yosys-abc", "sby", "yosys-smtbmc", "yices-smt2", "patch"):
        if shutil.which(tool) is None:
            sys.exit(f"missing tool: {tool}")
    numbers = args.mutants or (CONTROLS if args.selftest else SURVIVORS)
    unknown = [number for number in numbers if number not in MUTANTS]
    if unknown:
        sys.exit(f"no patch or context for mutants {unknown}")
    build = os.path.abspath(args.build)

    # the invariants are proved on the original, and must fail on a control mutant in the self-test
    invariants = "not needed"
    if args.invariants or args.selftest or any(MUTANTS[number][2] for number in numbers):
        try:
            invariants = prove_invariants(build, args.limit)
        except (RuntimeError, subprocess.SubprocessError, OSError) as error:
            print(f"invariants: check did not run: {error}", flush=True)
            invariants = "error"
    if args.invariants:
        if invariants != "proved":
            print("INVARIANTS FAIL")
            sys.exit(1)
        print("INVARIANTS PASS")
        return

    failed = []
    if args.selftest:
        try:
            control = prove_invariants(build, args.limit, INVARIANT_CONTROL)
        except (RuntimeError, subprocess.SubprocessError, OSError) as error:
            print(f"invariants of mutant {INVARIANT_CONTROL}: check did not run: {error}", flush=True)
            control = "error"
        if invariants != "proved" or control not in ("fails", "undecided"):
            failed.append(f"invariants/{INVARIANT_CONTROL}")
    for number in numbers:
        if MUTANTS[number][2] and invariants != "proved" and not args.selftest:
            print(f"mutant {number}: not checked, the invariants that it assumes are not proved", flush=True)
            failed.append(number)
            continue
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
