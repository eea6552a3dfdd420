#!/usr/bin/env python3
# Clock skew, insertion delay and clock slew at every corner and mode

import argparse
import os
import re
import shlex
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
# The platform's technology LEF holds the via rules that the grid's generated vias name
LEFS = [
    PLATFORM / "lef/sg13g2_tech.lef",
    PLATFORM / "lef/sg13g2_stdcell.lef",
    PLATFORM / "lef/sg13g2_io.lef",
    PLATFORM / "lef/bondpad_70x70.lef",
    KIT / "sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef",
    KIT / "sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
]
CORNERS = {
    "slow": ["sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
             "sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib",
             "sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib",
             "sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"],
    "typ": ["sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
            "sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib",
            "sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib",
            "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"],
    "fast": ["sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib",
             "sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib",
             "sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib",
             "sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"],
}
MODES = {
    "func": "constraints/vtl_chip_func.sdc",
    "mbist": "constraints/vtl_chip_mbist.sdc",
    "shift": "constraints/vtl_chip_shift.sdc",
}
# Modes in which every clock gate's enable must be timed and met
GATED_MODES = ("func", "mbist")
# Limits of the clock plan, as clock, corner, modes, skew and insertion in ns
TREE_LIMITS = [("clk_core", "slow", ("func", "mbist"), 0.150, 1.5)]
# Named paths that the chip's layout must hold in these modes, with the checks that each must meet:
# the BIST start synchronizer's output; the core domain's chip reset into the enables of the SRAMs
# behind the host bridge; and its clears into their other pins, which only must not change them
# before the hold time after that edge, since the enables are low by the next one
NAMED_PATHS = {"bist_start": (("func", "mbist", "shift"), ("setup", "hold")),
               "bist_start_link": (("shift",), ("setup", "hold")),
               "chip_reset_enable": (("func", "mbist"), ("setup", "hold")),
               "chip_reset_clear": (("func", "mbist"), ("hold",))}


def parse_results(text):
    results = []
    for line in text.splitlines():
        if line.startswith("RESULT "):
            words = shlex.split(line[7:], posix=False)
            kind = words[0]
            fields = dict(zip(words[1::2], words[2::2]))
            results.append((kind, fields))
    return results


def run_session(def_file, corner, mode, sdc, spef, libs, log_dir):
    env = dict(os.environ)
    env.update({
        "CLOCK_DEF": str(def_file),
        "CLOCK_LEFS": " ".join(str(lef) for lef in LEFS),
        "CLOCK_LIBS": " ".join(str(lib) for lib in libs),
        "CLOCK_SDC": str(sdc),
        "CLOCK_SPEF": str(spef or ""),
        "CLOCK_RC": str(PLATFORM / "setRC.tcl"),
    })
    command = ["openroad", "-exit", "-no_init", "-threads", "1", str(ROOT / "scripts/clock_measure.tcl")]
    done = subprocess.run(command, env=env, capture_output=True, text=True, timeout=3600)
    log = Path(log_dir) / f"clocks_{mode}_{corner}.log"
    log.write_text(done.stdout + done.stderr)
    return done.returncode, parse_results(done.stdout), log


def extract(def_file, log_dir):
    spef = Path(log_dir) / "clocks.spef"
    script = Path(log_dir) / "extract.tcl"
    lines = [f"read_lef {lef}" for lef in LEFS]
    lines += [f"read_liberty {KIT / lib}" for lib in CORNERS["slow"]]
    lines += [f"read_def {def_file}",
              f"extract_parasitics -ext_model_file {PLATFORM / 'rcx_patterns.rules'}",
              f"write_spef {spef}"]
    script.write_text("\n".join(lines) + "\n")
    done = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "4", str(script)],
                          capture_output=True, text=True, timeout=3600)
    (Path(log_dir) / "extract.log").write_text(done.stdout + done.stderr)
    if done.returncode != 0 or not spef.is_file() or spef.stat().st_size == 0:
        return None
    return spef


def measure(def_file, corners, modes, spefs, placement, log_dir, jobs, tree_limits, named_paths=True):
    problems = []
    if not placement:
        missing = [corner for corner in corners if corner not in spefs]
        if missing:
            print("check_clocks: extracting the routed DEF with OpenRCX (nominal rules, used for "
                  f"{', '.join(missing)})")
            spef = extract(def_file, log_dir)
            if spef is None:
                return [f"extraction failed, see {log_dir}/extract.log"]
            for corner in missing:
                spefs[corner] = spef
    tasks = []
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        for mode, sdc in modes.items():
            for corner in corners:
                libs = [KIT / lib for lib in CORNERS[corner]]
                spef = None if placement else spefs[corner]
                tasks.append((mode, corner, pool.submit(run_session, def_file, corner, mode, sdc, spef, libs,
                                                        log_dir)))
        for mode, corner, task in tasks:
            code, results, log = task.result()
            print(f"check_clocks: mode {mode}, corner {corner} ({log})")
            if code != 0 or not any(kind == "done" for kind, _ in results):
                problems.append(f"{mode}/{corner}: the measurement did not finish, see {log}")
                continue
            limits = {fields["clock"]: float(fields["slew"]) for kind, fields in results if kind == "limit"}
            gates = []
            for kind, fields in results:
                if kind == "clock":
                    name = fields["name"]
                    if fields["sinks"] == "0":
                        print(f"check_clocks:   {name}: no sinks")
                        continue
                    skew = float(fields["skew"])
                    insertion = float(fields["insertion"])
                    print(f"check_clocks:   {name}: {fields['sinks']} sinks, insertion {insertion:.3f} ns "
                          f"at {fields['insertion_pin']}, skew {skew * 1000:.0f} ps "
                          f"({fields['early_pin']} to {fields['late_pin']})")
                    for clock, limit_corner, limit_modes, skew_limit, insertion_limit in tree_limits:
                        if clock == name and corner == limit_corner and mode in limit_modes:
                            if skew > skew_limit + 1e-6:
                                problems.append(f"{mode}/{corner}: {name} skew {skew * 1000:.0f} ps over "
                                                f"{skew_limit * 1000:.0f} ps")
                            if insertion > insertion_limit + 1e-6:
                                problems.append(f"{mode}/{corner}: {name} insertion {insertion:.3f} ns over "
                                                f"{insertion_limit:.3f} ns")
                elif kind == "group":
                    if fields["sinks"] == "0":
                        print(f"check_clocks:   {fields['clock']} {fields['kind']}: no sinks")
                        continue
                    print(f"check_clocks:   {fields['clock']} {fields['kind']}: {fields['sinks']} sinks, insertion "
                          f"{float(fields['insertion']):.3f} ns, arrivals {float(fields['early']):.3f} to "
                          f"{float(fields['late']):.3f} ns, skew {float(fields['skew']) * 1000:.0f} ps")
                elif kind == "gate":
                    gates.append(fields)
                elif kind == "path":
                    print(f"check_clocks:   path {fields['name']} from {fields['from']}: setup {fields['setup']} ns "
                          f"to {fields['setup_to']}, hold {fields['hold']} ns to {fields['hold_to']}")
                    path_modes, judged = NAMED_PATHS.get(fields["name"], ((mode,), ("setup", "hold")))
                    for check in (judged if mode in path_modes else ()):
                        if fields[check] == "none":
                            problems.append(f"{mode}/{corner}: path {fields['name']} has no {check} check")
                        elif float(fields[check]) < 0:
                            problems.append(f"{mode}/{corner}: path {fields['name']} misses {check} by "
                                            f"{float(fields[check]):.3f} ns at {fields[check + '_to']}")
                elif kind == "unclocked":
                    problems.append(f"{mode}/{corner}: no clock arrival at {fields['pin']}")
                elif kind == "slews":
                    if not limits:
                        problems.append(f"{mode}/{corner}: the constraints set no clock-path slew limit "
                                        "(set_max_transition -clock_path), so clock slew cannot be judged")
                        print(f"check_clocks:   clock slew: {fields['pins']} pins, worst {float(fields['worst']):.3f} ns "
                              f"at {fields['worst_pin']}, no limit")
                        continue
                    tightest = min(limits.values())
                    print(f"check_clocks:   clock slew: {fields['pins']} pins, worst {float(fields['worst']):.3f} ns "
                          f"at {fields['worst_pin']}, limit {tightest:.3f} ns, {fields['over']} over")
                    if fields["pins"] == "0":
                        problems.append(f"{mode}/{corner}: no clock network pin found")
                    if int(fields["over"]) > 0:
                        problems.append(f"{mode}/{corner}: {fields['over']} clock pins over the slew limit "
                                        f"{tightest:.3f} ns, worst {fields['worst_pin']}")
            # Judge the gates' enables where the mode runs the gated logic
            if gates:
                timed = [g for g in gates if g["setup"] != "none" and g["hold"] != "none"]
                worst_setup = min(timed, key=lambda g: float(g["setup"]), default=None)
                worst_hold = min(timed, key=lambda g: float(g["hold"]), default=None)
                if worst_setup:
                    print(f"check_clocks:   gate enables: {len(gates)} gates, {len(timed)} timed, worst setup "
                          f"{float(worst_setup['setup']):+.3f} ns at {worst_setup['name']}, worst hold "
                          f"{float(worst_hold['hold']):+.3f} ns at {worst_hold['name']}")
                if mode in GATED_MODES:
                    for gate in gates:
                        if gate not in timed:
                            problems.append(f"{mode}/{corner}: the enable of {gate['name']} is not timed")
                        elif min(float(gate["setup"]), float(gate["hold"])) < 0:
                            problems.append(f"{mode}/{corner}: the enable of {gate['name']} misses by "
                                            f"{min(float(gate['setup']), float(gate['hold'])):.3f} ns")
            if named_paths:
                for name, (path_modes, _) in NAMED_PATHS.items():
                    if mode in path_modes and not any(kind == "path" and fields["name"] == name
                                                      for kind, fields in results):
                        problems.append(f"{mode}/{corner}: path {name} was not found")
            for clock, limit_corner, limit_modes, _, _ in tree_limits:
                if corner == limit_corner and mode in limit_modes and not any(
                        kind == "clock" and fields["name"] == clock and fields["sinks"] != "0"
                        for kind, fields in results):
                    problems.append(f"{mode}/{corner}: clock {clock} has no measured sinks")
    return problems


SELF_TEST_NETLIST = """module clock_bad (clk, d, q);
  input clk, d;
  output q;
  wire near_q;
  sg13g2_dfrbpq_1 near (.CLK(clk), .D(d), .RESET_B(1'b1), .Q(near_q));
  sg13g2_dfrbpq_1 far (.CLK(clk), .D(near_q), .RESET_B(1'b1), .Q(q));
endmodule
"""

SELF_TEST_SDC = """create_clock -name clk_core -period 10 [get_ports clk]
set_max_transition 0.05 -clock_path [all_clocks]
"""


def self_test(log_dir):
    """Build a two-flop layout with one flop 1.9 mm down an unbuffered clock wire and none of the named
    paths; it must fail on the skew, the slew and the missing paths."""
    work = Path(log_dir) / "self_test"
    work.mkdir(parents=True, exist_ok=True)
    (work / "clock_bad.v").write_text(SELF_TEST_NETLIST)
    (work / "clock_bad.sdc").write_text(SELF_TEST_SDC)
    lines = [f"read_lef {lef}" for lef in LEFS[:2]]
    lines += [f"read_liberty {KIT / CORNERS['slow'][0]}",
              f"read_verilog {work / 'clock_bad.v'}",
              "link_design clock_bad",
              "initialize_floorplan -die_area {0 0 2000 2000} -core_area {10 10 1990 1990} -site CoreSite",
              "make_tracks",
              "place_pins -hor_layers Metal3 -ver_layers Metal2",
              "place_inst -name near -location {20 20} -status PLACED",
              "place_inst -name far -location {1900 1900} -status PLACED",
              f"write_def {work / 'clock_bad.def'}"]
    (work / "build.tcl").write_text("\n".join(lines) + "\n")
    done = subprocess.run(["openroad", "-exit", "-no_init", str(work / "build.tcl")],
                          capture_output=True, text=True, timeout=600)
    (work / "build.log").write_text(done.stdout + done.stderr)
    if done.returncode != 0 or not (work / "clock_bad.def").is_file():
        print(f"check_clocks: self-test could not build its layout, see {work / 'build.log'}")
        return 1
    problems = measure(work / "clock_bad.def", ["slow"], {"func": work / "clock_bad.sdc"}, {}, True, work, 1,
                       TREE_LIMITS)
    for problem in problems:
        print(f"check_clocks: self-test found: {problem}")
    caught = (any("skew" in problem for problem in problems) and any("slew" in problem for problem in problems)
              and any("was not found" in problem for problem in problems))
    print(f"check_clocks: self-test {'PASS, the bad layout fails' if caught else 'FAIL, the bad layout was not caught'}")
    return 0 if caught else 1


def main():
    parser = argparse.ArgumentParser(description="Measure clock skew, insertion delay and clock-network slew.")
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("--corners", default="slow,typ,fast")
    parser.add_argument("--modes", default="func,mbist,shift")
    parser.add_argument("--spef", action="append", default=[], help="CORNER=FILE, parasitics for a corner")
    parser.add_argument("--placement", action="store_true", help="estimate wires from placement (no routes)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--log-dir", default=None)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    log_dir = Path(args.log_dir or tempfile.mkdtemp(prefix="check_clocks_"))
    log_dir.mkdir(parents=True, exist_ok=True)
    if args.self_test:
        return self_test(log_dir)
    if not args.def_file or not Path(args.def_file).is_file():
        print(f"check_clocks: FAIL, no DEF at {args.def_file}")
        return 2
    corners = args.corners.split(",")
    modes = {}
    for mode in args.modes.split(","):
        if mode not in MODES or not (ROOT / MODES[mode]).is_file():
            print(f"check_clocks: FAIL, no constraints for mode {mode}")
            return 2
        modes[mode] = ROOT / MODES[mode]
    spefs = {}
    for item in args.spef:
        corner, _, path = item.partition("=")
        spefs[corner] = Path(path).resolve()
    print(f"check_clocks: {args.def_file}, corners {', '.join(corners)}, modes {', '.join(modes)}, "
          f"derates off, skew as the spread of each sink's mean of early and late arrival")
    problems = measure(Path(args.def_file).resolve(), corners, modes, spefs, args.placement, log_dir, args.jobs,
                       TREE_LIMITS)
    for problem in problems:
        print(f"check_clocks: {problem}")
    print(f"check_clocks: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
