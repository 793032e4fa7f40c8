import functools

from cbf import exercise, isa, program

# the program that the ROM holds, and so the program that api.py runs: "exercise" or "svd"
ROM_PROGRAM = "svd"

# first input beat to last report beat, the same for every program; the smallest at which the SVD program's
# schedule keeps its reports in their window (python3 model/check_schedule.py), above the specification's 1,320
LATENCY = 1776

# the exercise program starts this many slots ahead of the report window, which its first reports need
EXERCISE_LEAD = 40

BUILDERS = {
    "exercise": lambda: exercise.build(isa.report_window(2, LATENCY)[0] - EXERCISE_LEAD),
    "svd": lambda: program.build().b,
}

# the exercise program is scheduled at the default setting, as its start slot is set against it
SEARCH = {
    "exercise": False,
    "svd": True,
}


@functools.lru_cache(maxsize=None)
def assemble(name=ROM_PROGRAM, contexts=2, window=None):
    """window: keep the report operations in their window, as the ROM must; by default only for the ROM program,
    so that a program still too long for the ROM can be run and measured."""
    if window is None:
        window = name == ROM_PROGRAM
    latency = LATENCY if window else None
    if SEARCH[name]:
        return isa.schedule_best(BUILDERS[name], contexts, latency=latency)
    return isa.schedule(BUILDERS[name](), contexts, latency=latency)


# a context is taken again CONTEXTS groups later, by when its last slot (the program starts by CAPTURE + CONTEXTS - 1)
# has written back; the next group's first delay-buffer and report writes follow this group's last reads of each
@functools.lru_cache(maxsize=None)
def spacing(name=ROM_PROGRAM):
    """Fewest cycles between the first beats of two accepted groups."""
    result = assemble(name)
    contexts = result.contexts
    first_report = min(t for t, word in enumerate(result.words) if isa.decode(word)["report"]["en"])
    context_free = isa.CAPTURE + contexts * (result.length + max(isa.LATENCIES[contexts].values()))
    delay_free = isa.CAPTURE + contexts * isa.LOAD_SLOTS
    report_free = LATENCY - 1 - isa.CAPTURE - contexts * first_report
    return max(1280 // contexts, -(-context_free // contexts), delay_free, report_free)


# SPACING needs the scheduled program, so it is found on first use
def __getattr__(name):
    if name == "SPACING":
        return spacing()
    raise AttributeError(f"module {__name__!r} has no attribute {name!r}")
