#!/usr/bin/env python3
import argparse
import filecmp
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "chiemsee_pau"
CORNERS = ["SS", "TT", "FF"]
CONSTRAINTS = [ROOT / "flow/constraints" / f"{DESIGN}_{mode}.sdc" for mode in ("func", "shift")]
THREADS = 4


def openroad(script, log, settings):
    environment = os.environ | {name: str(value) for name, value in settings.items()}
    start = time.monotonic()
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", str(THREADS), str(ROOT / "scripts" / script)],
                                stdout=output, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
    seconds = time.monotonic() - start
    warnings = sum(1 for line in log.read_text(errors="replace").splitlines()
                   if line.startswith("[WARNING") and "STA-1212" not in line)
    print(f"{log.stem}: exit {result.returncode}, {seconds:.0f} s, {warnings} warnings, log {log}")
    return result.returncode == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--parasitics", type=Path, required=True, help="sign-off's folder of SS.spef, TT.spef and FF.spef")
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    odb, out = args.odb.resolve(), args.out.resolve()
    if not odb.is_file():
        print(f"views: FAIL, no database at {odb}")
        return 1
    if out.exists():
        shutil.rmtree(out)
    logs = out / "logs"
    logs.mkdir(parents=True)
    passed = True

    # parasitics
    # sign-off writes one SPEF per corner. they are the same file while the kit
    # has one set of rules, and then one view serves all three corners.
    given = {corner: args.parasitics.resolve() / f"{corner}.spef" for corner in CORNERS}
    found = [corner for corner, path in given.items() if path.is_file()]
    extract = ""
    if len(found) == len(CORNERS):
        print(f"parasitics: sign-off's, from {args.parasitics}")
        if all(filecmp.cmp(given["SS"], given[corner], shallow=False) for corner in CORNERS):
            spef = {corner: out / f"{DESIGN}.spef" for corner in CORNERS}
            shutil.copyfile(given["SS"], spef["SS"])
        else:
            spef = {corner: out / f"{DESIGN}_{corner}.spef" for corner in CORNERS}
            for corner in CORNERS:
                shutil.copyfile(given[corner], spef[corner])
    elif not found:
        print(f"parasitics: none from sign-off in {args.parasitics}, extracted here")
        spef = {corner: out / f"{DESIGN}.spef" for corner in CORNERS}
        extract = spef["SS"]
    else:
        print(f"views: FAIL, sign-off's parasitics hold {', '.join(found)} only")
        return 1

    # abstract, netlists and extraction
    passed &= openroad("views_layout.tcl", logs / "layout.log", {"VIEWS_ODB": odb, "VIEWS_OUT": out, "VIEWS_EXTRACT": extract})
    if extract and (not extract.is_file() or "*D_NET" not in extract.read_text(errors="replace")):
        print(f"views: FAIL, extraction found no routed net in {odb}")
        return 1

    # timing models, one session for each corner
    # with several corners loaded, the fast model gets the slow corner's
    # clock-to-output delays
    for corner in CORNERS:
        passed &= openroad("views_timing.tcl", logs / f"timing_{corner}.log",
                           {"VIEWS_ODB": odb, "VIEWS_OUT": out, "VIEWS_CORNER": corner, "VIEWS_SPEF": spef[corner],
                            "VIEWS_SDC": CONSTRAINTS[0]})

    # constraints and scan chains
    for source in CONSTRAINTS + [args.chains.resolve()]:
        if source.is_file():
            shutil.copyfile(source, out / source.name)

    # every view in place
    views = [f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}.pg.v", args.chains.name]
    views += [f"{DESIGN}_{corner}.lib" for corner in CORNERS]
    views += sorted({path.name for path in spef.values()}) + [path.name for path in CONSTRAINTS]
    for name in views:
        path = out / name
        size = path.stat().st_size if path.is_file() else 0
        print(f"{'ok  ' if size else 'FAIL'}  {name:28} {size:>12,} bytes")
        passed &= size > 0

    print(f"views: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
