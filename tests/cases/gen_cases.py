#!/usr/bin/env python3
import cmath
import math
import os
import random
import sys

sys.dont_write_bytecode = True

HERE = os.path.dirname(os.path.abspath(__file__))
OUT = sys.argv[sys.argv.index("--out") + 1] if "--out" in sys.argv else HERE
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import dpd_model as model
import schedule

from dpd_model import CarrierSet, TERMS

SEED = 17
LOOP_DELAY = 3

# capture B comes through an attenuated observation receiver, so its coefficients reach full scale
FEEDBACK_GAIN_B = 0.4

# long reference delays put the first row's feedback taps in capture banks 1 to 6
TABLE = {
    1: CarrierSet(100, 8, 3, 1, True),
    2: CarrierSet(2048, 8, 3, 1, True),
    3: CarrierSet(6, 8, 300, 1, True),
    4: CarrierSet(6, 7, 600, 1, True),
    5: CarrierSet(12, 8, 2040, 2, True),
    9: CarrierSet(6, 4, 3, 4, True),
    10: CarrierSet(4, 0, 0, 2, True),
    11: CarrierSet(6, 8, 1100, 3, True),
    12: CarrierSet(6, 14, 1600, 1, True),
    13: CarrierSet(6, 8, 1350, 1, True),
    # run status_window: one row, and one row without regularization for the diagonal error
    0: CarrierSet(1, 9, 3, 1, True),
    15: CarrierSet(1, 0, 3, 1, True),
}
REWRITTEN_SHAPE = {"spacing": 2, "delay": 850}
EMPTY = CarrierSet(0, 0, 0, 1, False)


# capture signals

def reference_signal(generator, tones):
    samples = [0j] * model.SAMPLES
    for tone in range(tones):
        frequency = generator.uniform(-0.12, 0.12)
        phase = generator.uniform(0, 2 * math.pi)
        amplitude = generator.uniform(0.6, 1.0)
        for n in range(model.SAMPLES):
            samples[n] += amplitude * cmath.exp(1j * (2 * math.pi * frequency * n + phase))

    # low-pass filtered noise between the tones
    state = 0j
    for n in range(model.SAMPLES):
        state = 0.8 * state + 0.2 * complex(generator.gauss(0, 1), generator.gauss(0, 1))
        samples[n] += 1.2 * state

    peak = max(abs(value) for value in samples)
    return [0.6 * value / peak for value in samples]


def amplifier(signal):
    output = []
    previous = 0j
    for value in signal:
        power = abs(value) ** 2
        output.append(value * (1 - (0.22 - 0.07j) * power + 0.10 * power * power)
                      + previous * (0.06 - 0.04j) * (1 + 0.5j * abs(previous) ** 2))
        previous = value
    return output


def quantize(value):
    def component(part):
        return max(-32768, min(32767, int(math.floor(part * 32768 + 0.5))))
    return component(value.real), component(value.imag)


def make_capture(seed, tones, gain=1.0):
    generator = random.Random(seed)
    reference = reference_signal(generator, tones)
    output = amplifier(reference)
    words = []
    for n in range(model.SAMPLES):
        feedback = gain * output[n - LOOP_DELAY] if n >= LOOP_DELAY else 0j
        feedback += complex(generator.gauss(0, 1e-4), generator.gauss(0, 1e-4))
        words.append(model.pack(quantize(feedback), quantize(reference[n])))
    return words


# transform from tap spacing 4 to tap spacing 1

def basis_row(capture, n, spacing):
    row = model.regressor_row(capture, n, spacing, 0)
    return [complex(*value) / 65536 for value in row[:TERMS]]


def solve_linear(matrix, right):
    size = len(matrix)
    rows = [matrix[i][:] + right[i][:] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column and rows[row][column] != 0:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [[value / rows[i][i] for value in rows[i][size:]] for i in range(size)]


def basis_products(capture):
    gram = [[0j] * TERMS for i in range(TERMS)]
    cross = [[0j] * TERMS for i in range(TERMS)]
    for n in range(20, model.SAMPLES):
        new = basis_row(capture, n, 1)
        old = basis_row(capture, n, 4)
        for i in range(TERMS):
            conjugate = new[i].conjugate()
            for j in range(TERMS):
                gram[i][j] += conjugate * new[j]
                cross[i][j] += conjugate * old[j]
    return gram, cross


def least_squares_transform(gram, cross):
    # fit each order onto its own taps alone, because the orders are nearly collinear and a joint fit leaves Q2.14
    transform = [[0j] * TERMS for i in range(TERMS)]
    for order in range(model.ORDERS):
        columns = range(model.TAPS * order, model.TAPS * (order + 1))
        block = solve_linear([[gram[i][j] for j in columns] for i in columns],
                             [[cross[i][j] for j in columns] for i in columns])
        for row, i in enumerate(columns):
            for column, j in enumerate(columns):
                transform[i][j] = block[row][column]
    return transform


def best_mapping(gram, cross, coefficients):
    old = [complex(*value) / 32768 for value in coefficients]
    norm = [math.sqrt(gram[i][i].real) for i in range(TERMS)]
    scaled = [[gram[i][j] / (norm[i] * norm[j]) for j in range(TERMS)] for i in range(TERMS)]
    right = [[sum(cross[i][j] * old[j] for j in range(TERMS)) / norm[i]] for i in range(TERMS)]
    return [value[0] / norm[i] for i, value in enumerate(solve_linear(scaled, right))]


def quantize_transform(transform):
    table = []
    saturated = 0
    for row in transform:
        entries = []
        for value in row:
            real = int(math.floor(value.real * 16384 + 0.5))
            imag = int(math.floor(value.imag * 16384 + 0.5))
            limited = (model.saturate(real, 16), model.saturate(imag, 16))
            saturated += limited != (real, imag)
            entries.append(limited)
        table.append(entries)
    return table, saturated


def transform_words(table):
    words = []
    for i in range(TERMS):
        for group in range(8):
            word = 0
            for entry in range(4):
                j = 4 * group + entry
                if j < TERMS:
                    ti, tq = table[i][j]
                    word |= (((tq & 0xFFFF) << 16) | (ti & 0xFFFF)) << (32 * entry)
            words.append(word)
    return words


def mapping_error(capture, coefficients, mapped):
    old = [complex(*value) / 32768 for value in coefficients]
    difference = 0.0
    total = 0.0
    for n in range(20, model.SAMPLES):
        before = sum(a * b for a, b in zip(basis_row(capture, n, 4), old))
        after = sum(a * b for a, b in zip(basis_row(capture, n, 1), mapped))
        difference += abs(after - before) ** 2
        total += abs(before) ** 2
    return math.sqrt(difference / total)


# register images

def table_word(entry):
    rows = (entry.delta << 12) | entry.rows
    shape = (int(entry.valid) << 15) | ((entry.spacing - 1) << 11) | entry.delay
    return (shape << 16) | rows


def write_lines(name, values, digits):
    with open(os.path.join(OUT, name), "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))
    return len(values)


def feedback_banks(entry, rows):
    first = model.first_row(entry.spacing, entry.delay)
    samples = {n - tap * entry.spacing for n in range(first, first + rows) for tap in range(model.TAPS)}
    return sorted({sample >> 8 for sample in samples})


def clip_text(clipped):
    counts = {}
    for index, real, imag in clipped:
        for part, value in (("I", real), ("Q", imag)):
            if model.saturate(value, 17) != value:
                label = part + ("+" if value > 0 else "-")
                counts[label] = counts.get(label, 0) + 1
    return " ".join("%s%d" % (label, counts[label]) for label in sorted(counts)) or "-"


def fit_error(capture, entry, coefficients):
    first = model.first_row(entry.spacing, entry.delay)
    weights = [complex(*value) / 32768 for value in coefficients]
    difference = 0.0
    total = 0.0
    for n in range(first, model.SAMPLES):
        row = [complex(*value) / 65536 for value in model.regressor_row(capture, n, entry.spacing, entry.delay)]
        difference += abs(sum(a * b for a, b in zip(row, weights)) - row[TERMS]) ** 2
        total += abs(row[TERMS]) ** 2
    return math.sqrt(difference / total)


# runs

def run_cases(captures, transforms):
    capture_a, capture_b = captures
    zero = [0] * model.SAMPLES

    def capture_of(path):
        return capture_a if path % 2 == 0 else capture_b

    transform_map = {(4, 1): 0}
    runs = {}

    engine = model.Engine(transform_map)
    runs["workload"] = [engine.run_path(0, TABLE[1], capture_a)]

    engine = model.Engine(transform_map, transforms)
    outcomes = [engine.run_path(path, TABLE[9], capture_of(path)) for path in range(4)]
    outcomes += [engine.run_path(path, TABLE[4], capture_of(path)) for path in range(4)]
    outcomes.append(engine.run_path(0, TABLE[12], capture_a))
    runs["transform"] = outcomes

    runs["clamp"] = [model.Engine(transform_map).run_path(0, TABLE[5], capture_a)]

    engine = model.Engine(transform_map)
    runs["zero"] = [engine.run_path(0, TABLE[10], zero), engine.run_path(0, TABLE[3], zero)]

    for name, entry in (("ring_reset", 3), ("path", 13)):
        engine = model.Engine(transform_map)
        runs[name] = [engine.run_path(path, TABLE[entry], capture_of(path)) for path in range(2)]

    runs["resets"] = [model.Engine(transform_map).run_path(0, TABLE[3], capture_a)]

    # path 1 of the first event is cancelled in its solve and leaves no trace
    engine = model.Engine(transform_map)
    runs["event_busy"] = [engine.run_path(0, TABLE[3], capture_a),
                          engine.run_path(0, TABLE[4], capture_a),
                          engine.run_path(0, TABLE[11], capture_a)]

    engine = model.Engine(transform_map)
    rewritten = TABLE[3]._replace(**REWRITTEN_SHAPE)
    runs["table_rewrite"] = [engine.run_path(0, TABLE[3], capture_a),
                             engine.run_path(0, rewritten, capture_a)]

    runs["ring"] = []

    # a cold start, then a polling pass and six timed reads, each a write-out by copy; then the
    # same on zero samples without regularization, each a diagonal error
    engine = model.Engine(transform_map)
    runs["status_window"] = [engine.run_path(0, TABLE[0], capture_a) for solve in range(8)]
    runs["status_window"] += [engine.run_path(0, TABLE[15], zero) for solve in range(7)]

    # every row of the capture, clamped to 2,048 - n0
    runs["long"] = [model.Engine(transform_map).run_path(0, TABLE[2], capture_a)]
    return runs


def main():
    lines = {}
    summary = []

    captures = (make_capture(SEED, 5), make_capture(SEED + 1, 3, FEEDBACK_GAIN_B))
    lines["capture_a.hex"] = write_lines("capture_a.hex", captures[0], 16)
    lines["capture_b.hex"] = write_lines("capture_b.hex", captures[1], 16)

    gram, cross = basis_products(captures[0])
    transform, saturated = quantize_transform(least_squares_transform(gram, cross))
    lines["transform_0.hex"] = write_lines("transform_0.hex", transform_words(transform), 32)

    table = [table_word(TABLE.get(entry, EMPTY)) for entry in range(16)]
    lines["table.hex"] = write_lines("table.hex", table, 8)

    summary.append("Captures")
    summary.append("")
    summary.append("The reference is a sum of tones and low-pass filtered noise, and the feedback is the reference")
    summary.append("through a third- and fifth-order amplifier model with one sample of memory, delayed by %d samples"
                   % LOOP_DELAY)
    summary.append("and with a little noise added. Capture A has five tones and capture B three, and capture B's")
    summary.append("feedback is taken at a gain of %.1f, so that the inverse fit of its paths reaches full scale."
                   % FEEDBACK_GAIN_B)
    summary.append("")
    summary.append("%-10s %13s %13s" % ("capture", "feedback rms", "feedback peak"))
    for label, capture in zip("AB", captures):
        feedback = [abs(complex(*model.unpack(word)[0])) / 32768 for word in capture]
        summary.append("%-10s %13.3f %13.3f" % (label, math.sqrt(sum(value * value for value in feedback) / len(feedback)),
                                                max(feedback)))
    summary.append("")

    runs = run_cases(captures, {0: transform})
    problems = []
    for name, outcomes in runs.items():
        words = [word for outcome in outcomes for word in outcome["words"]]
        lines["expect_%s.hex" % name] = write_lines("expect_%s.hex" % name, words + [(1 << 42) - 1], 11)

    summary.append("Write-outs")
    summary.append("")
    summary.append("Each line is one path of a run in the order of its write-outs. Entry 3' is entry 3 after run")
    summary.append("table_rewrite has changed its shape. Banks are the capture banks that the rows' feedback taps")
    summary.append("read. Clipped counts the mapped components that the transform drives past the Q2.15 range, by")
    summary.append("part and sign. Saturated counts the coefficients with a component at the Q2.15 limit, and zero")
    summary.append("those equal to zero.")
    summary.append("")
    summary.append("%-14s %4s %5s %-11s %4s %5s %7s %7s %9s %9s %5s" % (
        "run", "path", "entry", "map", "rows", "banks", "clipped", "clamped", "result", "saturated", "zero"))
    banks_read = set()
    clipped_high = 0
    for name, outcomes in runs.items():
        for outcome in outcomes:
            banks = feedback_banks(outcome["entry"], outcome["rows"])
            entry = [number for number, value in TABLE.items() if value == outcome["entry"]]
            entry = "%d" % entry[0] if entry else "3'"
            if name != "zero":
                banks_read.update(banks)
            clipped_high += sum(1 for index, real, imag in outcome["clipped"] if real > 65535)
            coefficients = outcome["coefficients"]
            kind = outcome["kind"] + ("" if outcome["bank"] is None else " %d" % outcome["bank"])
            if coefficients is None:
                result, full, empty = "diagonal", "-", "-"
            else:
                result = "written"
                full = sum(1 for wi, wq in coefficients if max(abs(wi), abs(wq)) >= 65535)
                empty = sum(1 for value in coefficients if value == (0, 0))
            summary.append("%-14s %4d %5s %-11s %4d %5s %7s %7s %9s %9s %5s" % (
                name, outcome["path"], entry, kind, outcome["rows"], ",".join("%d" % bank for bank in banks),
                clip_text(outcome["clipped"]), "yes" if outcome["clamped"] else "no", result, full, empty))
            expected_error = ((name == "zero" and outcome is outcomes[0])
                              or (name == "status_window" and outcome["entry"] == TABLE[15]))
            if (coefficients is None) != expected_error:
                problems.append("%s path %d: unexpected diagonal result" % (name, outcome["path"]))
            if coefficients is not None and name != "zero":
                if full == TERMS or empty == TERMS:
                    problems.append("%s path %d: coefficients all saturated or all zero" % (name, outcome["path"]))
            if name == "zero" and coefficients is not None and empty != TERMS:
                problems.append("zero: the second write-out is not all zero")

    if banks_read != set(range(8)):
        problems.append("no run reads capture banks %s" % sorted(set(range(8)) - banks_read))
    if clipped_high == 0:
        problems.append("no mapped coefficient is clipped at the top of the I range")

    workload = runs["workload"][0]["coefficients"]
    summary.append("")
    summary.append("Workload fit error over every row of capture A: %.3e (relative to the reference)."
                   % fit_error(captures[0], TABLE[1], workload))
    summary.append("Workload w[0] = %.5f%+.5fj." % (workload[0][0] / 32768, workload[0][1] / 32768))
    summary.append("Run long fits the same capture with %d rows, to a relative error of %.3e."
                   % (runs["long"][0]["rows"], fit_error(captures[0], TABLE[2], runs["long"][0]["coefficients"])))

    summary.append("")
    summary.append("Transform bank 0 maps the d = 4 basis onto the d = 1 basis. Each order's six d = 4 taps are fitted")
    summary.append("by least squares to the same order's d = 1 taps over capture A, and the result is quantized to")
    summary.append("Q2.14 with %d saturated components. The table gives the relative error of the d = 1 output" % saturated)
    summary.append("after the map against the d = 4 output before it, next to the best error that any d = 1")
    summary.append("coefficients reach for the same coefficients.")
    summary.append("")
    summary.append("%-28s %9s %9s" % ("coefficients", "mapped", "best"))
    for label, coefficients in (("workload", workload), ("transform, event 9 path 0", runs["transform"][0]["coefficients"])):
        mapped = [complex(*value) / 32768 for value in model.map_coefficients("transform", coefficients, transform)]
        summary.append("%-28s %9.3e %9.3e" % (label, mapping_error(captures[0], coefficients, mapped),
                                              mapping_error(captures[0], coefficients, best_mapping(gram, cross, coefficients))))

    summary.append("")
    summary.append("Solver schedule")
    summary.append("")
    summary.append("The schedule model runs 100 workload rows with a regressor generator that answers in %d cycles"
                   % schedule.FILL_LATENCY)
    summary.append("and sends one column a cycle. Rate is the span between the first and last row write-backs over 99,")
    summary.append("fill is the first write-back counted from the start of SOLVE, last is the final row interval,")
    summary.append("distance is the smallest gap from an issue to a read of the same factor or residual entry, and")
    summary.append("diagonal the same for rho. Values compares the scheduled run, with every write taking effect")
    summary.append("at its stated cycle, against the rows applied in order. Two lanes with three rows in flight")
    summary.append("miss 233, and the last line is the same schedule with four rows in flight and five slots.")
    summary.append("")
    for report in schedule.reports(captures[0]):
        summary.append(report)

    summary.append("")
    if problems:
        summary.append("Checks failed: %s." % "; ".join(problems))
    else:
        summary.append("Checks passed. Only the first path of run zero and the zero-sample paths of run")
        summary.append("status_window end with the diagonal error, the second write-out of run zero is all zero,")
        summary.append("and no other write-out is all saturated or all zero.")
        summary.append("The feedback taps read every capture bank, and a mapped coefficient is clipped at the top")
        summary.append("of the I range.")

    summary.append("")
    summary.append("Files")
    summary.append("")
    for name in sorted(lines):
        summary.append("%-24s %5d lines" % (name, lines[name]))

    with open(os.path.join(OUT, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
