#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(PROJECT / "flow"))
import setup  # noqa: E402

CLOCKS = ("clk", "hclk")
FANOUT_MAX = 8

STDCELL_CORNERS = {
    "slow": "sg13g2_stdcell_slow_1p08V_125C.lib",
    "fast": "sg13g2_stdcell_fast_1p32V_m40C.lib",
}
MACRO_CORNERS = {
    "slow": setup.CORNERS["SLOW"],
    "fast": setup.CORNERS["FAST"],
}

MACROS = {
    "L0": "u_rowbuf_luma.u_bank0.u_macro",
    "L1": "u_rowbuf_luma.u_bank1.u_macro",
    "C0": "u_rowbuf_chroma.u_bank0.u_macro",
    "C1": "u_rowbuf_chroma.u_bank1.u_macro",
    "AVF": "u_above_store.u_fwd.u_macro",
    "AVB": "u_above_store.u_bwd.u_macro",
    "FL": "u_above_store.u_flags.u_macro",
    "CO": "u_direct.u_colocated.u_macro",
    "S0": "u_staging.u_bank0.u_macro",
    "S1": "u_staging.u_bank1.u_macro",
}
MACRO_CLOCK_PIN = "A_CLK"

# the kit's integrated clock gates
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")

# the kit's antenna diode, which antenna repair hangs on clock nets too
ANTENNA = re.compile(r"^sg13g2_antennanp$")

# every flop and macro clocks on its pin's rising edge, so the arrival is the
# latest rise less its source edge's time (the fall on an inverted branch)
ARRIVALS_TCL = r"""
proc clock_pin_arrivals {pins} {
  set lines {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} {
      lappend lines "$name\tnone\tnone\tnone"
      continue
    }
    if {![regexp {(\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark mode]} {
      lappend lines "$name\tnone\tnone\tnone"
      continue
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
    lappend lines "$name\t$clock\t$mode\t$time"
  }
  return [join $lines "\n"]
}
"""


class Session:
    def __init__(self, design):
        self.design = design

    # evalTclString returns an error message as if it were a result, so every command runs under catch
    def tcl(self, command):
        self.design.evalTclString(f"set ::clock_tree_status [catch {{{command}}} ::clock_tree_result]")
        status = self.design.evalTclString("set ::clock_tree_status")
        result = self.design.evalTclString("set ::clock_tree_result")
        if status != "0":
            raise RuntimeError(f"{command.splitlines()[0][:80]}: {result}")
        return result


def libraries(database, corner):
    import odb

    # odb aborts on a missing file rather than raising
    if not database.is_file():
        raise RuntimeError(f"no database {database}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(database))
    block = db.getChip().getBlock()
    masters = sorted({inst.getMaster().getName() for inst in block.getInsts() if inst.getMaster().isBlock()})
    odb.dbDatabase.destroy(db)

    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
    files = [platform / "lib" / STDCELL_CORNERS[corner]]
    files += [setup.kit_folder() / "lib" / f"{name}_{MACRO_CORNERS[corner]}.lib" for name in masters]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise RuntimeError(f"no Liberty for the {corner} corner: {', '.join(missing)}")
    return files, platform


def has_guides(block):
    return any(len(net.getGuides()) > 0 for net in block.getNets())


# the database keeps the netlist's escapes (u_store.data\[0\]), and the timer's names drop them
def unescaped(name):
    return re.sub(r"\\(.)", r"\1", name)


def pin_name(iterm):
    return f"{unescaped(iterm.getInst().getName())}/{iterm.getMTerm().getName()}"


def clock_network(design, block, port):
    # walk the tree from the port through buffers, inverters and clock gates to its sinks
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        raise RuntimeError(f"no port or net {port}")
    network = {
        "nets": {}, "registers": {}, "macros": {}, "buffers": 0, "inverters": 0,
        "dummy_loads": 0, "clock_gates": 0, "antenna_diodes": 0, "other": [],
    }
    pending = [(bterm.getNet(), 0)]
    seen = set()
    while pending:
        net, buffers = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        ports = [other for other in net.getBTerms() if other.getIoType() == "OUTPUT"]
        # antenna diodes load a net but are no fanout
        diodes = [iterm for iterm in loads if ANTENNA.match(iterm.getInst().getMaster().getName())]
        network["antenna_diodes"] += len(diodes)
        network["nets"][net.getName()] = len(loads) - len(diodes) + len(ports)

        for iterm in loads:
            inst = iterm.getInst()
            master = inst.getMaster()
            outputs = [pin.getNet() for pin in inst.getITerms() if pin.isOutputSignal() and pin.getNet() is not None]
            if ANTENNA.match(master.getName()):
                continue
            if master.isBlock():
                network["macros"][unescaped(inst.getName())] = iterm.getMTerm().getName()
            elif CLOCK_GATE.match(master.getName()):
                network["clock_gates"] += 1
                pending += [(output, buffers) for output in outputs]
            elif design.isBuffer(master) or design.isInverter(master):
                if not outputs:
                    network["dummy_loads"] += 1
                    continue
                network["inverters" if design.isInverter(master) else "buffers"] += 1
                pending += [(output, buffers + 1) for output in outputs]
            elif design.isSequential(master):
                network["registers"][pin_name(iterm)] = buffers
            else:
                network["other"].append(pin_name(iterm))
    return network


def read_arrivals(session, pins_command):
    arrivals = {}
    for line in session.tcl(f"clock_pin_arrivals [{pins_command}]").splitlines():
        name, clock, mode, time = line.split("\t")
        arrivals[name] = None if clock == "none" else (clock, mode, float(time))
    return arrivals


def summary(values):
    return {
        "min": min(values),
        "mean": sum(values) / len(values),
        "max": max(values),
    }


def measure(database, corner, sdc, parasitics, spef_dir=None):
    import openroad
    from openroad import Design, Tech

    errors = []
    openroad.set_thread_count(1)
    files, platform = libraries(database, corner)
    tech = Tech()
    for path in files:
        tech.readLiberty(str(path))
    design = Design(tech)
    design.readDb(str(database))
    block = design.getBlock()
    session = Session(design)

    guides = has_guides(block)
    if parasitics == "auto":
        parasitics = "global_routing" if guides else "placement"
    if parasitics == "global_routing" and not guides:
        raise RuntimeError("global-route parasitics asked for, but the database holds no route guides")

    # the mode files are read from the project's root, and their port budgets read the built tree
    os.chdir(PROJECT)
    session.tcl("set ::clock_tree_built 1")
    session.tcl(f"read_sdc {sdc}")
    session.tcl("set_propagated_clock [all_clocks]")
    # the wire parasitics that the flow reads from placement on
    session.tcl(f"source {PROJECT / 'flow' / 'rc.tcl'}")
    if spef_dir:
        # the sign-off command's extraction, named after the corner of the cell library
        spef = Path(spef_dir) / (files[0].name.replace("sg13g2_stdcell_", "").replace(".lib", "") + ".spef")
        if not spef.is_file():
            raise RuntimeError(f"no parasitics {spef}")
        session.tcl(f"read_spef {spef}")
        parasitics = f"extracted ({spef.name})"
    else:
        session.tcl(f"estimate_parasitics -{parasitics}")
    session.tcl("report_wns")
    session.tcl(ARRIVALS_TCL)

    figures = {
        "database": str(database),
        "corner": corner,
        "stdcell_liberty": files[0].name,
        "parasitics": parasitics,
        "clocks": {},
        "macros": {},
    }

    # the timer counts the macros among the registers
    blocks = {unescaped(inst.getName()) for inst in block.getInsts() if inst.getMaster().isBlock()}

    tree_macros = {}
    for clock in CLOCKS:
        network = clock_network(design, block, clock)
        if clock == "clk":
            tree_macros = network["macros"]
        arrivals = read_arrivals(session, f"all_registers -clock {clock} -edge_triggered -clock_pins")

        walked = set(network["registers"])
        timed = {name for name in arrivals if name.rsplit("/", 1)[0] not in blocks}
        if walked != timed:
            example = sorted(timed ^ walked)[0]
            errors.append(f"{clock}: {len(timed - walked)} register clock pins timed on {clock} but not reached "
                          f"through its tree, {len(walked - timed)} reached but not timed, such as {example}")
        if network["other"]:
            errors.append(f"{clock} reaches {len(network['other'])} pins that are neither register, macro, buffer nor "
                          f"clock gate, such as {network['other'][0]}")

        times = []
        for name in sorted(timed):
            arrival = arrivals[name]
            if arrival is None or arrival[0] != clock:
                errors.append(f"{clock}: no {clock} arrival at {name}")
                continue
            if arrival[1] != "prop":
                errors.append(f"{clock}: ideal clock at {name}")
                continue
            times.append(arrival[2])
        if not times:
            errors.append(f"{clock}: no register arrival could be read")
            continue

        untreed = sorted(name for name, buffers in network["registers"].items() if buffers == 0)
        if untreed:
            errors.append(f"{clock}: no clock tree, {len(untreed)} of {len(walked)} registers have no clock buffer "
                          f"above them, such as {untreed[0]}")

        widest = max(network["nets"], key=network["nets"].get)
        fanout = network["nets"][widest]
        if fanout > FANOUT_MAX:
            over = sum(1 for count in network["nets"].values() if count > FANOUT_MAX)
            errors.append(f"{clock}: {over} clock nets have a fanout above {FANOUT_MAX}, the largest {fanout} on {widest}")

        spread = summary(times)
        figures["clocks"][clock] = {
            "registers": len(times),
            "arrival_min_ns": spread["min"] * 1e9,
            "arrival_mean_ns": spread["mean"] * 1e9,
            "arrival_max_ns": spread["max"] * 1e9,
            "skew_ns": (spread["max"] - spread["min"]) * 1e9,
            "buffers": network["buffers"],
            "inverters": network["inverters"],
            "dummy_loads": network["dummy_loads"],
            "antenna_diodes": network["antenna_diodes"],
            "clock_gates": network["clock_gates"],
            "nets": len(network["nets"]),
            "max_fanout": fanout,
            "max_fanout_net": widest,
            "macros": len(network["macros"]),
        }

    present = {}
    for label, inst in MACROS.items():
        found = block.findInst(inst)
        if found is None or not found.getMaster().isBlock():
            errors.append(f"macro {label} ({inst}) is not in the database")
        else:
            present[label] = inst
    names = " ".join(f"{inst}/{MACRO_CLOCK_PIN}" for inst in present.values())
    arrivals = read_arrivals(session, f"get_pins {{{names}}}") if present else {}
    mean = figures["clocks"].get("clk", {}).get("arrival_mean_ns")
    for label, inst in present.items():
        arrival = arrivals.get(f"{inst}/{MACRO_CLOCK_PIN}")
        if arrival is None or arrival[0] != "clk" or arrival[1] != "prop":
            errors.append(f"macro {label}: no propagated clk arrival at {inst}/{MACRO_CLOCK_PIN}")
            continue
        if tree_macros.get(inst) != MACRO_CLOCK_PIN:
            errors.append(f"macro {label}: {MACRO_CLOCK_PIN} is not on the clk tree")
        time = arrival[2] * 1e9
        figures["macros"][label] = {
            "instance": inst,
            "arrival_ns": time,
            "lead_ns": None if mean is None else mean - time,
        }

    figures["errors"] = errors
    return figures


def figure(value, digits=3):
    if value is None:
        return "-"
    if isinstance(value, float):
        # no negative zero
        return f"{value:.{digits}f}" if round(value, digits) else f"{0.0:.{digits}f}"
    return str(value)


def table(results):
    corners = list(results)
    rows = []
    for clock in CLOCKS:
        for key, label in (
            ("registers", "registers"),
            ("arrival_min_ns", "insertion delay min (ns)"),
            ("arrival_mean_ns", "insertion delay mean (ns)"),
            ("arrival_max_ns", "insertion delay max (ns)"),
            ("skew_ns", "skew at registers (ns)"),
            ("buffers", "clock buffers"),
            ("inverters", "clock inverters"),
            ("dummy_loads", "dummy loads"),
            ("antenna_diodes", "antenna diodes"),
            ("clock_gates", "clock gates"),
            ("max_fanout", "largest clock-net fanout"),
        ):
            rows.append([f"{clock} {label}"]
                        + [figure(results[corner]["clocks"].get(clock, {}).get(key)) for corner in corners])
    for label in MACROS:
        rows.append([f"{label} A_CLK arrival (ns)"]
                    + [figure(results[corner]["macros"].get(label, {}).get("arrival_ns")) for corner in corners])
        rows.append([f"{label} lead on clk (ns)"]
                    + [figure(results[corner]["macros"].get(label, {}).get("lead_ns")) for corner in corners])

    header = ["figure"] + corners
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def describe(results):
    for corner, figures in results.items():
        print(f"{corner}: {figures['stdcell_liberty']}, {figures['parasitics']} parasitics, "
              "late arrivals with the SDC's derates")
    print(table(results))


def one_corner(arguments):
    database = Path(arguments.database).resolve()
    json_file = Path(arguments.json).resolve() if arguments.json else None
    try:
        figures = measure(database, arguments.corner, arguments.sdc, arguments.parasitics, arguments.spef_dir)
    except Exception as error:
        figures = {"database": str(database), "corner": arguments.corner, "clocks": {}, "macros": {},
                   "errors": [f"measurement failed: {error}"]}
    if json_file:
        json_file.write_text(json.dumps(figures, indent=2) + "\n")
    if "parasitics" in figures:
        describe({arguments.corner: figures})
    return figures["errors"]


def all_corners(arguments):
    # one openroad session for each corner, because OpenSTA mixes the latencies of several loaded corners
    database = Path(arguments.database).resolve()
    if not database.is_file():
        return [f"no database {database}"]
    results = {}
    errors = []
    with tempfile.TemporaryDirectory() as folder:
        for corner in arguments.corners:
            output = Path(folder) / f"{corner}.json"
            command = [arguments.openroad, "-python", "-exit", "-threads", "1", str(Path(__file__).resolve()),
                       str(database), corner, "--json", str(output), "--sdc", arguments.sdc,
                       "--parasitics", arguments.parasitics]
            if arguments.spef_dir:
                command += ["--spef-dir", str(Path(arguments.spef_dir).resolve())]
            run = subprocess.run(command, capture_output=True, text=True)
            if arguments.verbose:
                print(run.stdout + run.stderr)
            if not output.is_file():
                tail = (run.stdout + run.stderr).strip().splitlines()[-5:]
                errors.append(f"{corner}: openroad ended with {run.returncode} and wrote no figures: {' | '.join(tail)}")
                continue
            results[corner] = json.loads(output.read_text())
            errors += [f"{corner}: {error}" for error in results[corner]["errors"]]
            if run.returncode != 0 and not results[corner]["errors"]:
                errors.append(f"{corner}: openroad ended with {run.returncode}")
    if arguments.json:
        Path(arguments.json).write_text(json.dumps({"corners": results, "errors": errors}, indent=2) + "\n")
    measured = {corner: figures for corner, figures in results.items() if "parasitics" in figures}
    if measured:
        describe(measured)
    return errors


def main():
    try:
        import openroad  # noqa: F401
        inside = True
    except ImportError:
        inside = False

    parser = argparse.ArgumentParser(
        description="clock tree figures of a database: openroad -python -exit clock_tree.py DATABASE CORNER, "
                    "or python3 clock_tree.py DATABASE for every corner, one openroad session each")
    parser.add_argument("database")
    if inside:
        parser.add_argument("corner", choices=sorted(STDCELL_CORNERS))
    else:
        parser.add_argument("corners", nargs="*", default=["slow", "fast"], help="slow, fast or both")
        parser.add_argument("--openroad", default="openroad")
        parser.add_argument("--verbose", action="store_true", help="print each session's log")
    parser.add_argument("--json", help="write the figures to this file")
    parser.add_argument("--sdc", default="constraints/olmv.sdc", help="relative to the project's root")
    parser.add_argument("--parasitics", choices=("auto", "placement", "global_routing"), default="auto",
                        help="auto takes global routing where the database holds route guides")
    parser.add_argument("--spef-dir", help="read CORNER.spef from this folder (the sign-off run's parasitics) "
                                           "in place of an estimate")
    arguments = parser.parse_args()
    unknown = [corner for corner in getattr(arguments, "corners", []) if corner not in STDCELL_CORNERS]
    if unknown:
        parser.error(f"unknown corner {', '.join(unknown)}")

    errors = one_corner(arguments) if inside else all_corners(arguments)
    for error in errors:
        print(f"FAIL  {error}")
    if errors:
        sys.exit(1)
    print("clock tree figures read, fanout within 8")


main()
