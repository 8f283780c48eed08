"""Self-test of the reference model."""

import random
from pathlib import Path

import pytest

import gen_cases
import vcp_model as model
from vcp_model import ADD, AGE_STATIC, CODE_A, HOLD, LOAD, SUB


def small_layout():
    variables = {
        0x10: model.Variable("constant", 1000, 7, 7, 7),
        0x11: model.Variable("constant", 2000, 5, 5, 5),
        0x12: model.Variable("constant", 2500, 60000, 60000, 60000),
        0x20: model.Variable("state", 3000, 0, 50, 9),
        0xE0: model.Variable("input", 4000, 0, 10),
    }
    return model.LaneLayout(variables, [0xE0], [])


def one_lane_case(builder, layout, start_date, runs=1, input_value=3):
    return model.Case(
        name="unit", lanes=1, last_step=len(builder.words) - 1, tick_sel=0,
        start_date=start_date, runs=runs, layouts=[layout],
        programs=[builder.words + [0] * (model.STEPS - len(builder.words))],
        lane_signatures=[builder.signatures],
        input_values=[[[input_value]] for _ in range(runs)], delayed_values=[],
        reference=model.reference_signatures([builder.signatures]),
    )


# Reduction and signature

def test_reduction_equals_python_modulo():
    rng = random.Random(1)
    edges = [0, 1, CODE_A - 1, CODE_A, CODE_A + 37, CODE_A + 38, 2**31 - 1, 2**31, 2**32 - 1,
             2 * CODE_A, 2**48 - 1, 2**50 - 1, 2**50 - 2**31]
    for total in edges + [rng.getrandbits(50) for _ in range(20000)]:
        partial, folded, residue = model.reduce_stages(total)
        assert partial < 2**32
        assert folded < CODE_A + 38
        assert residue == total % CODE_A


def test_running_signature_stays_below_a():
    assert model.fold_signature(CODE_A - 1, CODE_A - 1) == CODE_A - 2
    assert model.fold_signature(CODE_A - 1, 1) == 0


def test_operation_word_round_trip():
    operation = model.Operation(SUB, 200, 2, 0xF3, True, 0x41, -(2**34))
    assert model.Operation.unpack(operation.pack()) == operation
    with pytest.raises(ValueError):
        model.Operation(LOAD, correction=2**34).pack()


# Lane arithmetic

def test_hand_program_values():
    layout = small_layout()
    builder = model.ProgramBuilder(layout)
    builder.emit(LOAD, 0x10, 10, AGE_STATIC, 11)
    builder.emit(ADD, 0x11, 2, AGE_STATIC, 12)
    builder.emit(SUB, 0x20, 1, 1, 13)
    builder.emit(LOAD, 0xE0, 4, 0, 14, write_row=0x20)
    builder.emit(HOLD, 0x10, 0, AGE_STATIC, 15)
    case = one_lane_case(builder, layout, start_date=500)
    result = model.play_case(case)
    date = 501
    values = [70, 80, 71, 12, 12]
    signatures = [11, 12, 13, 3000, 15]
    for step, record in enumerate(result.records[0].steps):
        assert record.results[0] == CODE_A * values[step] + signatures[step] + date
    assert result.fault_cause == 0
    assert result.expected[0][0][0x20] == model.row_word(date, model.encode(12, 3000, date))


def test_every_lane_result_is_a_codeword():
    rng = random.Random(2)
    case = model.build_case(rng, "unit", steps=96, runs=3, inputs=6, delayed=2)
    result = model.play_case(case)
    assert model.codeword_errors(case, result) == []
    for record in result.records:
        assert record.first_mismatch == -1
        assert [step.signature for step in record.steps] == case.reference[:96]
    assert result.fault_cause == 0


def test_builder_refuses_out_of_range():
    builder = model.ProgramBuilder(small_layout())
    with pytest.raises(ValueError):
        builder.emit(ADD, 0x10, 1, AGE_STATIC, 1)
    with pytest.raises(ValueError):
        builder.emit(LOAD, 0x12, 2, AGE_STATIC, 1)
    builder.emit(LOAD, 0x12, 1, AGE_STATIC, 1)
    with pytest.raises(ValueError):
        builder.emit(ADD, 0x12, 1, AGE_STATIC, 1)
    builder.emit(LOAD, 0xE0, 1, 0, 1)
    with pytest.raises(ValueError):
        builder.emit(SUB, 0x11, 1, AGE_STATIC, 1)
    with pytest.raises(ValueError):
        builder.emit(LOAD, 0xE0, 10, 0, 1, write_row=0x20)
    with pytest.raises(ValueError):
        builder.emit(LOAD, 0xE0, 1, 0, 2**24)


# Dates

def test_date_correction_across_wrap():
    for written in range(65530, 65536):
        for age in (1, 2):
            date = (written + age) & model.DATE_MASK
            codeword = model.encode(77, 555, written)
            corrected = (codeword + model.date_correction(age, date)) & model.CODE_MASK
            assert corrected == model.encode(77, 555, date)


def test_wrap_case_reads_ages_one_and_two_without_fault():
    rng = random.Random(3)
    case = model.build_case(rng, "unit", steps=64, runs=4, inputs=6, delayed=4, start_date=65533)
    assert [case.run_date(run) for run in range(4)] == [65534, 65535, 0, 1]
    ages = {model.Operation.unpack(word).age for program in case.programs for word in program[:64]}
    assert {0, 1, 2, AGE_STATIC} <= ages
    result = model.play_case(case)
    assert result.fault_cause == 0
    assert model.codeword_errors(case, result) == []


def skipped_update_case():
    layout = small_layout()
    builder = model.ProgramBuilder(layout)
    builder.emit(LOAD, 0x20, 3, 1, 100)
    builder.emit(ADD, 0xE0, 1, 0, 200)
    builder.emit(LOAD, 0x10, 1, AGE_STATIC, 0, write_row=0x20)
    return one_lane_case(builder, layout, start_date=40, runs=2)


def test_skipped_update_is_caught_by_signature():
    case = skipped_update_case()
    assert model.play_case(case).fault_cause == 0
    result = model.play_case(case, skipped_writes={(0, 2)})
    assert result.records[0].matched
    assert result.records[1].first_mismatch == 0
    assert result.records[1].date_faults == 1


# Matching runs

def loaded_chip(case, **options):
    chip = model.Chip(case.lanes, **options)
    chip.last_step = case.last_step
    chip.reference = list(case.reference)
    for lane in range(case.lanes):
        chip.load_program(lane, case.programs[lane])
        for row, word in enumerate(case.variable_image(lane)[:model.INPUT_BASE]):
            assert chip.write_variable(lane, row, word)
    chip.write_date(case.start_date)
    return chip


def run_with_inputs(chip, case, run, date_flip=0):
    for lane in range(case.lanes):
        for index, word in enumerate(model.input_image(case, chip, run, lane)):
            if index < len(case.layouts[lane].inputs):
                word ^= date_flip << 48
            assert chip.write_variable(lane, model.INPUT_BASE + model.BANK_ROWS + index, word)
    assert chip.commit()
    return chip.run()


def test_run_that_differs_before_its_last_step_neither_counts_nor_arms():
    rng = random.Random(6)
    case = model.build_case(rng, "unit", steps=4, runs=1, inputs=4)
    case.reference[1] ^= 1
    chip = loaded_chip(case)
    record = run_with_inputs(chip, case, 0)
    assert record.first_mismatch == 1
    assert record.steps[-1].matched
    assert chip.signature == case.reference[3]
    assert chip.fault_cause == 0x10001
    assert not chip.armed
    assert chip.run_count == 0


def test_run_with_date_cause_and_every_signature_matching_counts_and_arms():
    rng = random.Random(7)
    case = model.build_case(rng, "unit", steps=16, runs=1, inputs=4)
    chip = loaded_chip(case)
    record = run_with_inputs(chip, case, 0, date_flip=1)
    assert record.date_faults
    assert record.matched
    assert chip.armed
    assert chip.run_count == 1


# Hazard window and banks

@pytest.mark.parametrize("distance", range(1, 8))
def test_hazard_window(distance):
    layout = small_layout()
    builder = model.ProgramBuilder(layout)
    builder.emit(LOAD, 0x10, 1, AGE_STATIC, 0, write_row=0x20)
    for _ in range(distance - 1):
        builder.emit(HOLD, 0x11, 0, AGE_STATIC, 5)
    builder.emit(LOAD, 0x20, 1, 0, 6)
    result = model.play_case(one_lane_case(builder, layout, start_date=9))
    assert bool(result.records[0].hazard_faults) == (distance <= model.HAZARD_WINDOW)


def test_input_banks():
    chip = model.Chip(lanes=1)
    assert not chip.write_variable(0, 0xE4, 1)
    assert chip.write_variable(0, 0xF4, 11)
    chip.commit()
    assert not chip.write_variable(0, 0xF4, 12)
    chip.run()
    assert chip.active_bank == 1
    assert chip.read_variable(0, 0xE4) == 11
    assert model.program_row(0xE4, 1) == model.program_row(0xF4, 1) == 0xF4
    assert chip.write_variable(0, 0xF4, 13)
    assert chip.lanes[0].store[0xE4] == 13


# Revisions

@pytest.mark.parametrize("revision, lanes, identity", [
    (1, 3, 0x56430103), (2, 3, 0x56430203), (1, 2, 0x56430102), (2, 2, 0x56430202), (3, 3, 0x56430303),
])
def test_identity(revision, lanes, identity):
    assert model.Chip(lanes, revision).identity == identity


def test_default_is_release_one_one():
    assert model.Chip().revision == 1
    assert model.Chip().depth == 256
    with pytest.raises(ValueError):
        model.Chip(revision=4)


@pytest.mark.parametrize("revision", model.REVISIONS)
def test_commit_while_pending(revision):
    chip = model.Chip(lanes=1, revision=revision)
    assert chip.write_variable(0, 0xF4, 11)
    assert chip.commit()
    assert chip.commit(0)
    assert not chip.write_rejected

    assert chip.commit() == (revision == 1)
    assert chip.write_rejected == (revision >= 2)
    assert chip.commit_pending
    assert not chip.write_variable(0, 0xF4, 12)

    # one swap only, whichever way the second commit went
    chip.run()
    assert chip.active_bank == 1
    assert not chip.commit_pending
    assert chip.read_variable(0, 0xE4) == 11

    assert chip.commit()
    chip.run()
    assert chip.active_bank == 0


@pytest.mark.parametrize("name", ["short", "wrap", "stale"])
def test_cases_same_in_both_revisions(name):
    case = getattr(gen_cases, f"{name}_case")()
    first = model.play_case(case, revision=1)
    second = model.play_case(case, revision=2)
    assert first.signatures == second.signatures
    assert first.expected == second.expected
    assert first.images == second.images
    assert first.fault_cause == second.fault_cause


# Committed cases

def test_committed_cases_are_current(tmp_path):
    committed = Path(__file__).resolve().parent.parent / "tests" / "cases"
    gen_cases.generate(tmp_path)
    assert gen_cases.same_tree(tmp_path, committed)


# 512-step derivative

def test_derivative_has_512_rows():
    chip = model.Chip(revision=3)
    assert chip.depth == 512
    assert chip.last_step == 511
    assert len(chip.reference) == 512
    assert all(len(lane.program) == 512 for lane in chip.lanes)
    with pytest.raises(ValueError):
        model.Chip(revision=3, depth=256)
    with pytest.raises(ValueError):
        model.Chip(revision=2, depth=512)


@pytest.mark.parametrize("address, depth, reached", [
    (0x0000, 256, (0, 0, 0x00)),
    (0x02A5, 256, (0, 2, 0xA5)),
    (0x0A05, 256, None),
    (0x2800, 256, (2, 0, 0x00)),
    (0x1AFF, 256, None),
    (0x0000, 512, (0, 0, 0x000)),
    (0x02A5, 512, (0, 2, 0x0A5)),
    (0x0A05, 512, (0, 2, 0x105)),
    (0x0B05, 512, None),
    (0x0805, 512, (0, 0, 0x105)),
    (0x1200, 512, (1, 2, 0x00)),
    (0x1800, 512, None),
    (0x1A10, 512, None),
    (0x1310, 512, None),
    (0x2800, 512, (2, 0, 0x100)),
    (0x2FFF, 512, (2, 0, 0x1FF)),
    (0x2700, 512, (2, 0, 0x000)),
    (0x3000, 512, None),
    (0xF805, 512, None),
])
def test_address_map(address, depth, reached):
    assert model.decode_address(address, depth) == reached


def test_every_program_row_has_one_address():
    rows = {}
    for address in range(0x3000):
        reached = model.decode_address(address, 512)
        if reached is not None:
            rows.setdefault(reached, set()).add(address)
    program = [key for key in rows if key[0] == model.MEMORY_PROGRAM]
    assert len(program) == 3 * 512
    assert all(len(rows[key]) == 1 for key in program)
    reference = [key for key in rows if key[0] == model.MEMORY_REFERENCE]
    assert sorted(row for _, _, row in reference) == list(range(512))
    assert all(len(rows[key]) == 8 for key in reference)


def test_run_of_512_steps_matches():
    case = gen_cases.p512_workload_case()
    assert case.depth == 512 and case.last_step == 511
    result = model.play_case(case)
    assert [len(record.steps) for record in result.records] == [512] * case.runs
    assert result.fault_cause == 0
    assert model.codeword_errors(case, result) == []
    assert [step.signature for step in result.records[0].steps] == case.reference


@pytest.mark.parametrize("step", [255, 256, 300, 511])
def test_first_step_above_255(step):
    rng = random.Random(4)
    case = model.build_case(rng, "unit", steps=512, runs=2, inputs=4, depth=512)
    case.reference[step] ^= 1
    result = model.play_case(case)
    assert result.records[0].first_mismatch == step
    assert result.fault_cause == model.CAUSE_SIGNATURE | (step << model.CAUSE_FIRST_STEP_SHIFT)
    assert result.fault_cause >> model.CAUSE_FIRST_STEP_SHIFT & 0x1FF == step


def test_later_mismatch_keeps_first_step():
    rng = random.Random(5)
    case = model.build_case(rng, "unit", steps=400, runs=2, inputs=4, depth=512)
    chip = loaded_chip(case, revision=3)
    for run, step in enumerate((390, 12)):
        for lane in range(case.lanes):
            for index, word in enumerate(model.input_image(case, chip, run, lane)):
                assert chip.write_variable(lane, model.INPUT_BASE + model.BANK_ROWS + index, word)
        assert chip.commit()
        chip.reference = list(case.reference)
        chip.reference[step] ^= 1
        assert chip.run().first_mismatch == step
    assert chip.fault_cause == model.CAUSE_SIGNATURE | (390 << model.CAUSE_FIRST_STEP_SHIFT)


def test_p512_short_reaches_rows_above_255():
    case = gen_cases.p512_short_case()
    assert case.last_step > 255
    result = model.play_case(case)
    assert result.fault_cause == 0
    assert model.codeword_errors(case, result) == []
