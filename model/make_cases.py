import argparse
import sys
from pathlib import Path

from model import cases, faint_cases, tail_cases
from model.block import BEAT, CORE_RESET, ModelError

ROOT = Path(__file__).resolve().parent.parent / "tests" / "cases"

BUILDERS = {
    "workload": cases.workload,
    "backpressure": cases.backpressure,
    "aligned": cases.aligned,
    "core_reset_even": lambda: cases.reset_case("core_reset_even", cases.CORE_RESET, 2),
    "core_reset_odd": lambda: cases.reset_case("core_reset_odd", cases.CORE_RESET, 3),
    "status_reset": cases.status_reset,
    "ring_reset_even": lambda: cases.reset_case("ring_reset_even", cases.RING_RESET, 2),
    "ring_reset_odd": lambda: cases.reset_case("ring_reset_odd", cases.RING_RESET, 3),
    "ring_status": cases.ring_status,
    "saturation": cases.saturation,
    "fcch_offsets": cases.fcch_offsets,
    "marginal": cases.marginal,
    "interference": cases.interference,
    "faint": faint_cases.faint,
    "tail_tie": tail_cases.tail_tie,
    "levels": cases.levels,
    "closed_loop": cases.closed_loop,
    "turns": cases.turns,
    "correction_drops": cases.correction_drops,
    "expiry": cases.expiry,
    "queue_full": cases.queue_full,
    "timer_jumps": cases.timer_jumps,
    "timer_wrap": cases.timer_wrap,
}

CYCLE_LIMITS = {"workload": 200_000, "aligned": 80_000, "fcch_offsets": 80_000, "marginal": 90_000,
                "turns": 160_000}
DEFAULT_LIMIT = 60_000


def check_case(case):
    limit = CYCLE_LIMITS.get(case.name, DEFAULT_LIMIT)
    if case.cycles > limit:
        raise cases.ScenarioError(f"{case.cycles} cycles, limit {limit}")
    for previous, event in zip(case.events, case.events[1:]):
        if previous.kind == BEAT and event.kind == BEAT and event.gap < 4:
            raise cases.ScenarioError("beats closer than four cycles")
    driven = [(index, event) for index, event in enumerate(case.events) if event.kind in (BEAT, CORE_RESET)]
    for (_, previous), (index, event) in zip(driven, driven[1:]):
        if cases.steps_back(previous.frame, event.frame) and not event.jump:
            raise cases.ScenarioError(f"tdma_frame steps back from {previous.frame:06x} to {event.frame:06x} "
                                      f"at event {index + 1} without a declared jump")


def case_files(case):
    lines = {
        "events.hex": [f"{event.encode():040x}" for event in case.events],
        "fc.hex": [f"{value:06x}" for value in case.fc],
        "rpt.hex": [f"{value:016x}" for value in case.reports],
        "meta.hex": [f"{value:08x}" for value in
                     (len(case.events), len(case.fc), len(case.reports), case.flags)],
    }
    return {name: "\n".join(text) + "\n" for name, text in lines.items()}


def main():
    parser = argparse.ArgumentParser(
        prog="python3 -m model.make_cases",
        description="Write the testbench cases under tests/cases.")
    parser.add_argument("names", nargs="*", help="cases to build (default all)")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in place instead of writing them")
    parser.add_argument("--output", type=Path, default=ROOT)
    options = parser.parse_args()

    names = options.names or list(BUILDERS)
    unknown = [name for name in names if name not in BUILDERS]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")

    differences = 0
    for name in names:
        try:
            case = BUILDERS[name]()
            check_case(case)
        except (cases.ScenarioError, ModelError) as error:
            print(f"{name}: {error}", file=sys.stderr)
            return 2

        folder = options.output / name
        for file_name, text in case_files(case).items():
            path = folder / file_name
            if options.check:
                if not path.exists() or path.read_text() != text:
                    print(f"{path}: differs")
                    differences += 1
            else:
                folder.mkdir(parents=True, exist_ok=True)
                path.write_text(text)

        sb = cases.sb_entries(case)
        print(f"{name:16} {case.cycles:7d} cycles {len(case.events):6d} events "
              f"{len(case.fc):3d} fc {len(case.reports):5d} reports "
              f"{len(sb):3d} sb ({sum(entry >> 56 & 1 for entry in sb)} crc ok)")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
