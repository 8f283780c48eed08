#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases/ from the reference model."""

import argparse
import filecmp
import random
import sys
import tempfile
from pathlib import Path

import vcp_model as model

SEED = 20260
CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

FAULT_NONE = 0
FAULT_SIGNATURE = 1
FAULT_DATE = 2
FAULT_HAZARD = 3
FAULT_NAMES = ("none", "signature", "date", "hazard")


def case_random(name):
    return random.Random(f"{SEED}-{name}")


# Cases

def workload_case():
    rng = case_random("workload")
    return model.build_case(rng, "workload", steps=256, runs=4, inputs=8)


def short_case():
    rng = case_random("short")
    return model.build_case(rng, "short", steps=16, runs=2, inputs=4)


def wrap_case():
    rng = case_random("wrap")
    case = model.build_case(rng, "wrap", steps=64, runs=4, inputs=6, delayed=4, start_date=65533)
    for lane, program in enumerate(case.programs):
        ages = {model.Operation.unpack(word).age for word in program[:case.last_step + 1]}
        if not {1, 2} <= ages:
            raise RuntimeError(f"wrap: lane {lane} reads no variable with age 1 and age 2")
    return case


def mismatch_case():
    rng = case_random("mismatch")
    case = model.build_case(rng, "mismatch", steps=16, runs=2, inputs=4)
    step = rng.randrange(2, case.last_step - 2)
    case.reference[step] ^= 1
    case.expected_fault = FAULT_SIGNATURE
    case.fault_step = step
    return case


def stale_case():
    rng = case_random("stale")
    case = model.build_case(rng, "stale", steps=16, runs=2, inputs=4)
    case.stale_run = 1
    case.expected_fault = FAULT_DATE
    case.fault_run = 1
    return case


def hazard_case():
    """Lane 1 writes a row at step 6 and reads it at step 9. The word written at
    step 6 repeats the one written at step 0, so the read returns the same word
    whichever way the hazard resolves, and only HAZARD is expected."""
    rng = case_random("hazard")
    case = model.build_case(rng, "hazard", steps=16, runs=1, inputs=4)
    layout = case.layouts[1]
    constant = layout.rows_of("constant")[0]
    row = next(candidate for candidate in layout.rows_of("state")
               if layout.variables[candidate].high >= layout.variables[constant].high)

    builder = model.ProgramBuilder(layout)
    builder.emit(model.LOAD, constant, 1, model.AGE_STATIC, 0, row)
    for _ in range(5):
        builder.emit(model.HOLD, constant, 0, model.AGE_STATIC, builder.acc_signature)
    builder.emit(model.HOLD, constant, 0, model.AGE_STATIC, 0, row)
    for _ in range(2):
        builder.emit(model.HOLD, constant, 0, model.AGE_STATIC, builder.acc_signature)
    builder.emit(model.LOAD, row, 1, 0, rng.randrange(model.SIGNATURE_LIMIT))
    for _ in range(case.last_step - 9):
        builder.emit(model.ADD, constant, 1, model.AGE_STATIC, rng.randrange(model.SIGNATURE_LIMIT))

    case.programs[1] = builder.words + [0] * (model.STEPS - len(builder.words))
    case.lane_signatures[1] = builder.signatures
    case.reference = model.reference_signatures(case.lane_signatures)
    case.expected_fault = FAULT_HAZARD
    return case


# Cases of the 512-step derivative

P512_DEPTH = model.PROGRAM_DEPTH[3]


def p512_workload_case():
    rng = case_random("p512_workload")
    return model.build_case(rng, "p512_workload", steps=512, runs=4, inputs=8, depth=P512_DEPTH)


def p512_short_case():
    """Rows 256 to 271 of the program and reference memories in use, few enough
    steps to load quickly. The bench corrupts the last reference row."""
    rng = case_random("p512_short")
    return model.build_case(rng, "p512_short", steps=272, runs=2, inputs=4, depth=P512_DEPTH)


CASES = (workload_case, short_case, wrap_case, mismatch_case, stale_case, hazard_case)
P512_CASES = (p512_workload_case, p512_short_case)


# Consistency with the model

def first_fault(result):
    """(kind, run, step) of the first fault that the model chip latched."""
    for run, record in enumerate(result.records):
        for step, step_record in enumerate(record.steps):
            if step_record.date_faults:
                return FAULT_DATE, run, 0
            if step_record.hazard_faults:
                return FAULT_HAZARD, run, 0
            if not step_record.matched:
                return FAULT_SIGNATURE, run, step
    return FAULT_NONE, 0, 0


def check_case(case, result):
    seen = first_fault(result)
    wanted = (case.expected_fault, case.fault_run, case.fault_step)
    if seen != wanted:
        raise RuntimeError(f"{case.name}: model shows fault {seen}, case expects {wanted}")
    if case.expected_fault in (FAULT_NONE, FAULT_HAZARD):
        errors = model.codeword_errors(case, result)
        if errors:
            raise RuntimeError(f"{case.name}: lane results off the code at (run, step, lane) {errors[:4]}")


# Files

def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def write_case(case, result, folder):
    folder.mkdir(parents=True, exist_ok=True)
    params = [case.lanes, case.last_step, case.tick_sel, case.start_date, case.runs,
              case.expected_fault, case.fault_run, case.fault_step, case.input_rows]
    if case.depth != model.STEPS:
        params.append(case.depth)
    write_lines(folder / "params.hex", params + [0] * (16 - len(params)), 8)
    write_lines(folder / "reference.hex", case.reference, 8)
    write_lines(folder / "signature.hex", result.signatures, 8)

    for lane in range(case.lanes):
        variables = case.variable_image(lane)[:model.INPUT_BASE]
        write_lines(folder / f"program_l{lane}.hex", case.programs[lane], 16)
        write_lines(folder / f"variables_l{lane}.hex", variables + [0] * model.BANK_ROWS * 2, 16)
        inputs = [word for image in result.images for word in image[lane]]
        write_lines(folder / f"inputs_l{lane}.hex", inputs, 16)
        expected = []
        for run_rows in result.expected:
            expected += run_rows[lane] + [0] * model.BANK_ROWS * 2
        write_lines(folder / f"expected_l{lane}.hex", expected, 16)


def table_row(case, result):
    dates = str(case.run_date(0))
    if case.runs > 1:
        dates += f" to {case.run_date(case.runs - 1)}"
    fault = FAULT_NAMES[case.expected_fault]
    if case.expected_fault:
        fault += f", run {case.fault_run}"
    return (f"{case.name:<11} {case.last_step + 1:<5} {case.runs:<4} {dates:<14} "
            f"{fault:<16} 0x{result.fault_cause:06x}")


def readme_text(entries):
    lines = [
        "Test cases",
        "==========",
        "",
        "Generated by model/gen_cases.py; do not edit.",
        "",
        "Each folder holds one case for the testbench. Before every run the",
        "testbench writes that run's lines of ``inputs_l<L>.hex`` to host rows 0xF0",
        "to 0xFF and then writes COMMIT. The model writes every line, and the",
        "unused ones are zero.",
        "",
        "=========== ===== ==== ============== ================ ===========",
        "Case        Steps Runs Dates          Expected fault   FAULT_CAUSE",
        "=========== ===== ==== ============== ================ ===========",
    ]
    for case, result in entries:
        lines.append(table_row(case, result))
    lines += [
        "=========== ===== ==== ============== ================ ===========",
        "",
        "FAULT_CAUSE is the value after the last run, leaving out MISSED_RUN and",
        "TEST_ENTRY, which depend on the testbench's timing.",
        "",
        "In *wrap* the first inputs of each image are fresh, and the following rows",
        "hold words that the program wrote into the same bank two runs before, with",
        "their own write dates, so the program reads them with age 2. For the first",
        "two runs these rows carry initial words dated two cycles back.",
        "",
        "In *stale* the image of run 1 repeats the image of run 0 with its old",
        "date. Writing it and committing, or skipping both, gives the same run.",
        "",
        "In *hazard* lane 1 reads at step 9 the row that it wrote at step 6. Both",
        "writes of that row carry the same word, so the expected contents do not",
        "depend on the value that the hazardous read returns.",
        "",
    ]
    return "\n".join(lines)


def generate_cases(root, makers):
    entries = []
    for make_case in makers:
        case = make_case()
        result = model.play_case(case)
        check_case(case, result)
        write_case(case, result, root / case.name)
        entries.append((case, result))
    return entries


def generate(root):
    entries = generate_cases(root, CASES)
    # The README stays as release 1.1's cases have it; the bench notes give
    # the derivative's cases.
    generate_cases(root, P512_CASES)
    (root / "README.rst").write_text(readme_text(entries))


def same_tree(left, right):
    comparison = filecmp.dircmp(left, right)
    if comparison.left_only or comparison.right_only or comparison.funny_files:
        return False
    _, mismatch, errors = filecmp.cmpfiles(left, right, comparison.common_files, shallow=False)
    if mismatch or errors:
        return False
    return all(same_tree(left / name, right / name) for name in comparison.common_dirs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="folder to write the cases into")
    parser.add_argument("--check", action="store_true", help="regenerate and compare with --out instead of writing")
    args = parser.parse_args()

    if not args.check:
        generate(args.out)
        print(f"cases written to {args.out}")
        return 0

    if not args.out.is_dir():
        print(f"FAIL: {args.out} does not exist")
        return 1
    with tempfile.TemporaryDirectory() as scratch:
        generate(Path(scratch))
        if not same_tree(Path(scratch), args.out):
            print(f"FAIL: {args.out} differs from the generator's output")
            return 1
    print(f"{args.out} matches the generator's output")
    return 0


if __name__ == "__main__":
    sys.exit(main())
