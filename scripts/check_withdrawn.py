#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(PROJECT / "flow"))
import setup  # noqa: E402

# the withdrawn macro, and any other 1024x64 of the kit
WITHDRAWN = re.compile("|".join(sorted(setup.WITHDRAWN) + [r"RM_IHPSG13_\w*1024x64\w*"]))

RESULTS = Path("results") / "ihp-sg13g2" / "olmv" / "base"
STAGES = ("synth", "final", "handoff")
DEFAULT_STAGES = ("synth", "final")
CORNERS = ("slow", "typ", "fast")


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, found, shown=5):
        status = "FAIL" if found else "pass"
        print(f"{status:4}  {name:34} {len(found)} withdrawn")
        for line in found[:shown]:
            print(f"      {line}")
        if len(found) > shown:
            print(f"      and {len(found) - shown} more")
        if found:
            self.failures += 1

    def missing(self, name, reason):
        print(f"FAIL  {name:34} {reason}")
        self.failures += 1


def in_text(path):
    found = []
    with open(path, errors="replace") as text:
        for number, line in enumerate(text, 1):
            if WITHDRAWN.search(line):
                found.append(f"{path.name}:{number}: {line.strip()[:100]}")
    return found


def flow_lefs(macro_list):
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
    rule = "print-lefs:\n\t@echo $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)\n"
    command = ["make", "--no-print-directory", "-s", "-f", str(PROJECT / "flow" / "config.mk"),
               "-f", str(platform / "config.mk"), "-f", "-", "print-lefs",
               f"MACRO_LIST={macro_list}", f"PLATFORM_DIR={platform}"]
    run = subprocess.run(command, input=rule, capture_output=True, text=True, cwd=PROJECT)
    if run.returncode != 0:
        raise RuntimeError(f"make could not read the flow's LEF list: {run.stderr.strip()}")
    return [Path(name) for name in run.stdout.split()]


def in_lefs(lefs):
    found = []
    for lef in lefs:
        if WITHDRAWN.search(lef.name):
            found.append(f"the flow reads {lef}")
        for number, line in enumerate(lef.read_text(errors="replace").splitlines(), 1):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match and WITHDRAWN.search(match.group(1)):
                found.append(f"{lef.name}:{number}: MACRO {match.group(1)}")
    return found


def names_from(command, what):
    # the listing subprocess prints one name a line, then a count, so a cut-off list is noticed
    run = subprocess.run(command, capture_output=True, text=True)
    lines = [line for line in run.stdout.splitlines() if line.startswith(("name ", "count "))]
    names = [line[5:] for line in lines if line.startswith("name ")]
    counts = [line for line in lines if line.startswith("count ")]
    if run.returncode != 0 or len(counts) != 1 or int(counts[0].split()[1]) != len(names):
        tail = " | ".join((run.stdout + run.stderr).strip().splitlines()[-3:])
        raise RuntimeError(f"{what} could not be listed ({run.returncode}): {tail}")
    return names


def in_database(database):
    script = str(Path(__file__).resolve())
    names = names_from(["openroad", "-python", "-exit", "-threads", "1", script, "--list-masters", str(database)],
                       "the database's masters")
    return [name for name in names if WITHDRAWN.search(name)]


def in_gds(gds):
    script = str(Path(__file__).resolve())
    python = os.environ.get("PYTHON_EXE", "python3")
    names = names_from([python, script, "--list-cells", str(gds)], "the GDS cells")
    return [f"cell {name}" for name in names if WITHDRAWN.search(name)]


def list_masters(database):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    names = set()
    for inst in db.getChip().getBlock().getInsts():
        names.add(f"instance {inst.getName()} of {inst.getMaster().getName()}")
    for lib in db.getLibs():
        for master in lib.getMasters():
            names.add(f"library {lib.getName()} master {master.getName()}")
    for name in sorted(names):
        print(f"name {name}")
    print(f"count {len(names)}")


def list_cells(gds):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(gds)
    names = sorted(cell.name for cell in layout.each_cell())
    for name in names:
        print(f"name {name}")
    print(f"count {len(names)}")


def check(name, report, path, finder):
    if not path.is_file():
        report.missing(name, f"{path} is missing")
        return
    try:
        report.item(name, finder(path))
    except Exception as error:
        report.missing(name, str(error))


def main():
    parser = argparse.ArgumentParser(description="fails where the withdrawn 1024x64 SRAM appears in the flow's "
                                                 "macro list, LEF files, netlists, final database, GDS "
                                                 "or hand-off views")
    parser.add_argument("--work", default=str(PROJECT / "build" / "flow"), help="the flow's work folder")
    parser.add_argument("--stage", default=",".join(DEFAULT_STAGES),
                        help=f"the stages to check, of {', '.join(STAGES)}; every file of a named stage must exist")
    parser.add_argument("--list-masters", help=argparse.SUPPRESS)
    parser.add_argument("--list-cells", help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    if arguments.list_masters:
        list_masters(arguments.list_masters)
        return
    if arguments.list_cells:
        list_cells(arguments.list_cells)
        return

    stages = arguments.stage.split(",")
    unknown = [stage for stage in stages if stage not in STAGES]
    if unknown:
        sys.exit(f"check_withdrawn: unknown stage {', '.join(unknown)}, not one of {', '.join(STAGES)}")
    work = Path(arguments.work).resolve()
    results = work / RESULTS
    report = Report()

    if "synth" in stages:
        macro_list = work / "macros.mk"
        check("macro list", report, macro_list, in_text)
        check("LEF files the flow reads", report, macro_list, lambda path: in_lefs(flow_lefs(path)))
        check("synthesized netlist", report, results / "1_2_yosys.v", in_text)

    if "final" in stages:
        check("final netlist", report, results / "6_final.v", in_text)
        check("final database masters", report, results / "6_final.odb", in_database)
        check("final GDS cells", report, results / "6_final.gds", in_gds)

    if "handoff" in stages:
        handoff = work / "handoff"
        check("hand-off GDS cells", report, handoff / "olmv.gds", in_gds)
        for view in ["olmv.lef", "olmv.v", "olmv_pg.v", "func.sdc", "shift.sdc"] \
                + [f"olmv_{corner}.{kind}" for corner in CORNERS for kind in ("spef", "lib")]:
            check(f"hand-off {view}", report, handoff / view, in_text)

    if report.failures:
        print(f"{report.failures} checks found the withdrawn macro or could not run")
        sys.exit(1)
    print(f"no withdrawn macro in the {' and '.join(stages)} views")


main()
