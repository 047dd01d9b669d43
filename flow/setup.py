#!/usr/bin/env python3
import os
import re
import sys
from pathlib import Path

# withdrawn by the memory release, so any instance must fail the build
WITHDRAWN = {"RM_IHPSG13_1P_1024x64_c2_bm_bist"}

CORNERS = {
    "SLOW": "slow_1p08V_125C",
    "TYP": "typ_1p20V_25C",
    "FAST": "fast_1p32V_m55C",
}


def kit_folder():
    return Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"


def kit_macros(kit):
    macros = {}
    for lef in sorted((kit / "lef").glob("RM_IHPSG13_*.lef")):
        name = lef.stem
        views = {"LEF": lef, "GDS": kit / "gds" / f"{name}.gds"}
        for corner, suffix in CORNERS.items():
            views[corner] = kit / "lib" / f"{name}_{suffix}.lib"
        # only macros with every view
        if all(path.is_file() for path in views.values()):
            macros[name] = views
    return macros


def write_macro_list(output):
    kit = kit_folder()
    macros = kit_macros(kit)
    if not macros:
        sys.exit(f"setup: no SRAM macros found in {kit}")
    for name in sorted(WITHDRAWN & macros.keys()):
        del macros[name]
        print(f"setup: {name} is withdrawn and left out of the macro list")

    lines = [f"SRAM_MACROS = {' '.join(sorted(macros))}"]
    for name, views in sorted(macros.items()):
        for view, path in views.items():
            lines.append(f"SRAM_{view}_{name} = {path}")
    text = "\n".join(lines) + "\n"

    output = Path(output)
    output.parent.mkdir(parents=True, exist_ok=True)
    if not output.is_file() or output.read_text() != text:
        output.write_text(text)
    print(f"setup: {len(macros)} SRAM macros in {output}")


def check_netlist(netlist):
    text = Path(netlist).read_text()
    found = 0
    for name in sorted(WITHDRAWN):
        for match in re.finditer(rf"^\s*{name}\s+(\S+)", text, re.MULTILINE):
            print(f"setup: withdrawn macro {name} instantiated as {match.group(1)}")
            found += 1
    if found:
        sys.exit(f"setup: {netlist} holds {found} withdrawn macro instances")
    print(f"setup: {netlist} holds no withdrawn macro")


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("macros", "netlist"):
        sys.exit("usage: setup.py macros LIST.mk | setup.py netlist NETLIST.v")
    if sys.argv[1] == "macros":
        write_macro_list(sys.argv[2])
    else:
        check_netlist(sys.argv[2])


if __name__ == "__main__":
    main()
