#!/usr/bin/env python3
"""Setup and hold of the delivered views, each mode at the slow and fast corners, against sign-off's figures."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ("func", "shift")
CORNERS = {"slow": "SLOW_LIBS", "fast": "FAST_LIBS"}
TOLERANCE_PS = 5.0
RESULT = re.compile(r"^delivered_timing (\S+) (\S+): setup WNS (\S+) ns, hold WNS (\S+) ns$", re.M)


def fail(message):
    print(f"FAIL delivered_timing: {message}")


def parse():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of srch.v and spef/CORNER.spef")
    parser.add_argument("--sdc-dir", required=True, help="folder of NAME_MODE_CORNER.sdc")
    parser.add_argument("--name", default="srch", help="the constraints' name: srch, or srch_fast for the fast grade")
    parser.add_argument("--report", required=True, help="sign-off's report.json of the same layout")
    parser.add_argument("--out", required=True, help="folder for the timer's logs")
    return parser.parse_args()


def time_views(args):
    """One timer session a mode and corner, four side by side on a thread each."""
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    views = Path(args.views)
    jobs = {}
    for mode in MODES:
        for corner, libs in CORNERS.items():
            inputs = {
                "NETLIST": views / "srch.v",
                "SPEF": views / "spef" / f"{corner}.spef",
                "SDC": Path(args.sdc_dir) / f"{args.name}_{mode}_{corner}.sdc",
            }
            missing = [str(path) for path in inputs.values() if not path.is_file()]
            if missing:
                fail(f"{mode} {corner}: no {', '.join(missing)}")
                continue
            if not os.environ.get(libs):
                fail(f"{mode} {corner}: {libs} is not set")
                continue
            environment = dict(os.environ, MODE=mode, CORNER=corner, LIBS=os.environ[libs])
            environment.update({name: str(path.resolve()) for name, path in inputs.items()})
            log = open(out / f"{mode}_{corner}.log", "w")
            command = ["openroad", "-threads", "1", "-exit", str(ROOT / "scripts" / "delivered_timing.tcl")]
            jobs[mode, corner] = (subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT), log)

    delivered = {}
    for (mode, corner), (process, log) in jobs.items():
        status = process.wait()
        log.close()
        text = (out / f"{mode}_{corner}.log").read_text()
        for line in re.findall(r"^FAIL .*$", text, re.M):
            print(line)
        found = [match for match in RESULT.finditer(text) if match.group(1, 2) == (mode, corner)]
        if status != 0 or len(found) != 1:
            fail(f"{mode} {corner}: the timer gave no result (exit {status}), see {out}/{mode}_{corner}.log")
            continue
        delivered[mode, corner] = (float(found[0].group(3)), float(found[0].group(4)))
    return delivered


def signoff_figures(args):
    """setup_slack_MODE_CORNER_ns and hold_slack_MODE_CORNER_ns, where sign-off's corner names begin with slow and fast."""
    try:
        report = json.loads(Path(args.report).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read the sign-off report {args.report}: {error}")
        return {}

    # The report must be of the layout whose views are timed here.
    definition = Path(args.views) / "srch.def"
    recorded = report.get("inputs", {}).get(os.path.relpath(os.path.abspath(definition), ROOT))
    if not definition.is_file():
        fail(f"no {definition}")
        return {}
    if recorded is None:
        fail(f"{args.report} does not list {definition} among its inputs")
        return {}
    if recorded != hashlib.sha256(definition.read_bytes()).hexdigest():
        fail(f"{args.report} is of another {definition} than the one delivered")
        return {}

    figures = report.get("figures", {})
    signoff = {}
    for mode in MODES:
        for corner in CORNERS:
            pair = []
            for check in ("setup", "hold"):
                pattern = re.compile(rf"^{check}_slack_{mode}_{corner}(_\w+)?_ns$")
                keys = [key for key in figures if pattern.match(key)]
                if len(keys) != 1:
                    fail(f"{mode} {corner}: {len(keys)} sign-off figures {pattern.pattern} in {args.report}")
                    break
                pair.append(float(figures[keys[0]]))
            else:
                signoff[mode, corner] = tuple(pair)
    return signoff


def main():
    args = parse()
    signoff = signoff_figures(args)
    delivered = time_views(args)

    print(f"{'mode':6} {'corner':6} {'setup WNS delivered / sign-off (ns)':>36} {'diff (ps)':>9}"
          f" {'hold WNS delivered / sign-off (ns)':>35} {'diff (ps)':>9}")
    faults = []
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in delivered or (mode, corner) not in signoff:
                print(f"{mode:6} {corner:6} {'missing':>36} {'':>9} {'missing':>35}")
                faults.append(f"{mode} {corner}: setup and hold missing")
                continue
            cells = []
            for index in (0, 1):
                ours, theirs = delivered[mode, corner][index], signoff[mode, corner][index]
                difference = (ours - theirs) * 1000
                cells.append((f"{ours:.4f} / {theirs:.4f}", difference))
                if abs(difference) > TOLERANCE_PS:
                    faults.append(f"{mode} {corner} {('setup', 'hold')[index]}: {ours:.6f} ns delivered, "
                                  f"{theirs:.6f} ns at sign-off, {difference:+.1f} ps apart")
            print(f"{mode:6} {corner:6} {cells[0][0]:>36} {cells[0][1]:>+9.1f} {cells[1][0]:>35} {cells[1][1]:>+9.1f}")

    for fault in faults:
        fail(fault)
    if faults:
        print(f"delivered_timing: FAIL, {len(faults)} faults (a figure missing or more than {TOLERANCE_PS:g} ps from sign-off)")
        return 1
    print(f"delivered_timing: PASS, every figure within {TOLERANCE_PS:g} ps of sign-off ({args.report})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
