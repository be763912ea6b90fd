# ============================================================================
# period_cases.py
# Event-period case folders at a chosen CANDIDATES
# ============================================================================

import argparse
import os
import sys

import numpy as np

MODEL_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model")
sys.path.insert(0, MODEL_DIR)
import gen_cases  # noqa: E402
import lrp_model as lrp  # noqa: E402

COLUMNS = 12
FRAMES  = 2

# Case name and CTRL value (PRIOR_EN)
CASES = {
    "prior_on":  1,
    "prior_off": 0,
}


def build(ctrl, candidates):
    scene = gen_cases.street_scene(11, COLUMNS)
    return gen_cases.chained_case(scene, [COLUMNS] * FRAMES, gen_cases.regs_list(ctrl=ctrl), [],
                                  candidates)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the event-period cases")
    parser.add_argument("--out", required=True, help="folder of the case folders")
    parser.add_argument("--candidates", type=int, required=True, help="CANDIDATES, 3 to 6")
    args = parser.parse_args(argv)
    if not 3 <= args.candidates <= 6:
        print(f"period_cases: CANDIDATES {args.candidates} outside 3 to 6")
        return 1

    failures = 0
    for name, ctrl in CASES.items():
        stimulus = build(ctrl, args.candidates)
        data = np.concatenate(stimulus.data)
        flags = np.concatenate(stimulus.flags)
        result = lrp.run_model(data, flags, stimulus.dmi, stimulus.before, stimulus.during,
                               args.candidates)

        folder = os.path.join(args.out, name)
        gen_cases.write_case(folder, stimulus, result)
        reloaded = lrp.run_model(*lrp.load_case(folder), args.candidates)
        misses = lrp.compare_case(folder, reloaded)

        # Every offered record is read and no read fails
        if result.dmi_used != len(stimulus.dmi):
            misses.append(f"{len(stimulus.dmi)} DMA-in beats built, {result.dmi_used} read")
        if result.status != 0:
            misses.append(f"STATUS {result.status}, 0 wanted")
        if ctrl and result.stats["prior_valid"] == 0:
            misses.append("no valid prior record")

        print(lrp.format_stats(name, len(flags), result) + f"  candidates {args.candidates}")
        for miss in misses:
            print(f"{name}: FAIL {miss}")
        failures += len(misses)

    print(f"period_cases: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
