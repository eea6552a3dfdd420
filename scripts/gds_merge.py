#!/usr/bin/env python3
# Chip GDS from the final DEF

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as kdb

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
KIT = PDK_ROOT / "ihp-sg13g2"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
SCRIPTS = KIT / "libs.tech" / "klayout" / "tech" / "scripts"
SRAMS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

# The platform's technology LEF holds the via rules that the grid's generated vias name
LEFS = [PLATFORM / "lef" / "sg13g2_tech.lef",
        KIT / "libs.ref" / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef",
        KIT / "libs.ref" / "sg13g2_io" / "lef" / "sg13g2_io.lef",
        PLATFORM / "lef" / "bondpad_70x70.lef"] + \
       [KIT / "libs.ref" / "sg13g2_sram" / "lef" / f"{name}.lef" for name in SRAMS]
CELL_GDS = [KIT / "libs.ref" / "sg13g2_stdcell" / "gds" / "sg13g2_stdcell.gds",
            KIT / "libs.ref" / "sg13g2_io" / "gds" / "sg13g2_io.gds",
            PLATFORM / "gds" / "bondpad_70x70.gds"] + \
           [KIT / "libs.ref" / "sg13g2_sram" / "gds" / f"{name}.gds" for name in SRAMS]


def step(message):
    print(f"gds_merge: {message}", flush=True)


def cell_names(path):
    layout = kdb.Layout()
    layout.read(str(path))
    return {cell.name for cell in layout.each_cell()}


def stream(def_file, top, out):
    """Read the DEF over the LEF views and put in each cell's own GDS."""
    for path in LEFS + CELL_GDS:
        if not path.is_file():
            sys.exit(f"gds_merge: missing {path}")
    drawn = set()
    for path in CELL_GDS:
        drawn |= cell_names(path)

    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = str(PLATFORM / "sg13g2.map")
    config.lef_files = [str(path) for path in LEFS]
    config.macro_layout_files = [str(path) for path in CELL_GDS]
    config.read_lef_with_def = False
    config.dbu = 0.001
    options.lefdef_config = config
    layout = kdb.Layout()
    layout.read(str(def_file), options)

    chip = layout.cell(top)
    if chip is None:
        sys.exit(f"gds_merge: the DEF holds no cell {top}")

    # Every placed master must come with its own drawing, not only its LEF outline
    macros = set()
    for path in LEFS[1:]:
        macros |= {line.split()[1] for line in path.read_text().splitlines() if line.startswith("MACRO ")}
    used = {layout.cell(index).name for index in chip.each_child_cell()} & macros
    missing = sorted(name for name in used if name not in drawn)
    if missing:
        sys.exit(f"gds_merge: no GDS for {', '.join(missing[:10])}")

    # Drop the library cells that the chip does not use, so that it is the only top cell
    for index in list(layout.top_cells()):
        if index.cell_index() != chip.cell_index():
            index.prune_cell()
    if len(layout.top_cells()) != 1:
        sys.exit("gds_merge: more than one top cell is left")
    step(f"{len(used)} masters drawn from {len(CELL_GDS)} GDS files, die "
         f"{chip.dbbox().width():.1f} x {chip.dbbox().height():.1f} um")
    layout.write(str(out))
    return chip.dbbox()


def run_kit_script(script, arguments, log):
    """Run one of the kit's KLayout scripts where it lies, in the kit's technology."""
    env = dict(os.environ)
    env["PDK"] = "ihp-sg13g2"
    env["PDK_ROOT"] = str(PDK_ROOT)
    env["KLAYOUT_PATH"] = str(KIT / "libs.tech" / "klayout")
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(SCRIPTS / script)] + arguments
    start = time.time()
    with open(log, "w") as handle:
        done = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        sys.exit(f"gds_merge: {script} failed, see {log}")
    step(f"{script} took {time.time() - start:.0f} s")


def main():
    parser = argparse.ArgumentParser(description="Stream the chip GDS, add the seal ring and fill.")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--top", default="vtl_chip")
    parser.add_argument("--work", default=None, help="folder for the steps' files and logs")
    parser.add_argument("--no-fill", action="store_true")
    args = parser.parse_args()

    out = Path(args.out)
    work = Path(args.work) if args.work else out.parent / "gds_work"
    work.mkdir(parents=True, exist_ok=True)

    step(f"streaming {args.def_file}")
    merged = work / f"{args.top}_merged.gds"
    die = stream(args.def_file, args.top, merged)

    # The die's outer edge holds the seal ring, which the kit's PCell draws within its box
    step(f"adding the seal ring around the die of {die.width():.1f} x {die.height():.1f} um")
    sealed = work / f"{args.top}_sealed.gds"
    run_kit_script("sealring.py", ["-rd", f"width={die.width()}", "-rd", f"height={die.height()}",
                                   "-rd", f"offset_x={die.left}", "-rd", f"offset_y={die.bottom}",
                                   "-rd", f"input={merged}", "-rd", f"output={sealed}"],
                   work / "sealring.log")

    if args.no_fill:
        sealed.replace(out)
        step(f"wrote {out} without fill")
        return 0

    # Fill every metal over the cells and Activ and GatPoly around them
    step("filling Activ, GatPoly and Metal1 to TopMetal2")
    fill = [sys.executable, str(Path(__file__).with_name("fill.py")), str(sealed), str(out), "--top", args.top]
    if subprocess.run(fill).returncode:
        sys.exit("gds_merge: fill.py failed")
    step(f"wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
