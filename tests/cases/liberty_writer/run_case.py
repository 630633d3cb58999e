import argparse
import csv
import os
import subprocess
import sys
from pathlib import Path

CASE = Path(__file__).resolve().parent
ROOT = CASE.parents[2]
sys.path.insert(0, str(ROOT / "checks"))
import check_liberty  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "cases" / "liberty_writer"))
    parser.add_argument("--sdc", default=str(CASE / "decode.sdc"))
    parser.add_argument("--spef", default=str(CASE / "decode.spef"), help="parasitics, or none")
    args = parser.parse_args()

    if "FLOW_HOME" not in os.environ:
        print("FAIL FLOW_HOME is not set, so the kit can't be found")
        return 1
    for path in (args.sdc, args.spef):
        if path != "none" and not Path(path).is_file():
            print(f"FAIL {path} is missing")
            return 1
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("decode_ss.lib", "block.tsv"):
        (out / stale).unlink(missing_ok=True)

    env = dict(os.environ, CASE_OUT=str(out), CASE_SDC=args.sdc, CASE_SPEF=args.spef)
    log = out / "view_and_block.log"
    run = subprocess.run(["tools/pnr.sh", str(CASE / "view_and_block.tcl"), str(log)], cwd=ROOT, env=env)
    if run.returncode != 0 or not (out / "decode_ss.lib").is_file() or not (out / "block.tsv").is_file():
        print(f"FAIL the layout tool did not write the view and the block's figures (see {log})")
        return 1

    try:
        view = check_liberty.read_liberty(str(out / "decode_ss.lib"))["awaddr"]
        with open(out / "block.tsv") as stream:
            block = {row["edge"]: float(row["setup_ps"]) for row in csv.DictReader(stream, delimiter="\t")}
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL can't read the figures: {error}")
        return 1

    failed = 0
    for edge in ("rise", "fall"):
        written = check_liberty.view_figure(view, "setup", edge, 0.0)
        if written is None or edge not in block:
            print(f"FAIL awaddr {edge}: no setup figure in the view or the block")
            failed += 1
            continue
        margin = written - block[edge]
        bad = margin > check_liberty.PESSIMISTIC_PS or margin < -check_liberty.OPTIMISTIC_PS
        failed += bad
        print(f"{'FAIL' if bad else 'PASS'} awaddr {edge}: setup in the view {written:.2f} ps, "
              f"in the block {block[edge]:.2f} ps, difference {margin:+.2f} ps")
    print(f"{2 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
