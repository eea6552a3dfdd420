#!/usr/bin/env python3
# Antenna check self-test

import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

import klayout.db as kdb

METAL3 = (30, 0)
METAL3_PIN = (30, 2)
METAL3_LABEL = (30, 25)
BOUNDARY = (189, 4)

# Window and plate sizes in um
# The pad's own diffusion on c2p makes the deck judge that net against the ratio with a
# protection diode (20,000), so the plate must hold about 110,000 um2 over its 3.66 um2 of gate.
ALONG_RING = 20.0
INSIDE_PAD = 25.0
STRAP_WIDTH = 10.0
PLATE_SIDE = 400.0
CLEARANCE = 1.0


def fail(message):
    print(f"antenna self-test: FAIL {message}")
    sys.exit(1)


def find_pad(def_path, pad_name):
    """Master, placement corner and c2p net of the pad, from the DEF."""
    master = corner = net = None
    component = re.compile(rf"^\s*-\s+{re.escape(pad_name)}\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    connection = f"( {pad_name} c2p )"
    with open(def_path) as stream:
        for line in stream:
            match = component.match(line)
            if match:
                master, corner = match.group(1), (int(match.group(2)), int(match.group(3)))
            if connection in line:
                net = line.split()[1]
    if master is None or net is None:
        fail(f"no pad {pad_name} with a c2p net in {def_path}")
    return master, corner, net


def build_cases(gds, top_name, master_name, corner, work):
    """The clipped window around the pad, as it is and with the plate joined to its c2p wire."""
    layout = kdb.Layout()
    layout.read(str(gds))
    top = next(cell for cell in layout.top_cells() if cell.name == top_name)
    master = layout.cell(master_name)
    boundary = layout.find_layer(*BOUNDARY)
    dbu = layout.dbu

    pad = None
    for instance in top.each_inst():
        if instance.cell_index == master.cell_index():
            outline = master.bbox(boundary).transformed(instance.cplx_trans)
            if (outline.left, outline.bottom) == corner:
                pad, pad_box = instance, outline
    if pad is None:
        fail(f"no {master_name} placed at {corner} in {gds}")

    # Pin c2p on Metal3, and the router's Metal3 that lands on it
    label_index = layout.find_layer(*METAL3_LABEL)
    pin_index = layout.find_layer(*METAL3_PIN)
    labels = [shape.text for shape in master.shapes(label_index).each() if shape.is_text() and shape.text.string == "c2p"]
    pins = [shape.polygon for shape in master.shapes(pin_index).each()
            if any(shape.polygon.inside(text.trans.disp.to_p()) for text in labels)]
    if len(pins) != 1:
        fail(f"{master_name} has {len(pins)} Metal3 c2p pin shapes")
    pin = pins[0].transformed(pad.cplx_trans).bbox()
    metal3 = layout.layer(*METAL3)
    wire = kdb.Region(top.begin_shapes_rec_touching(metal3, pin)) - kdb.Region(pad.bbox())
    if wire.is_empty():
        fail("no Metal3 wire reaches the c2p pin")
    wire_box = wire.bbox()
    print(f"antenna self-test: c2p pin at {pin.center().x * dbu:.2f}, {pin.center().y * dbu:.2f}, "
          f"wire end at {wire_box.left * dbu:.2f}, {wire_box.bottom * dbu:.2f}")

    # Clip a window from the die edge to just inside the pad, so that the core and the
    # driver fall outside it and the plate can lie in what the clip emptied
    die = top.bbox()
    inward = pad_box.center() - pin.center()
    margin = int(ALONG_RING / dbu)
    inside = int(INSIDE_PAD / dbu)
    if abs(inward.x) > abs(inward.y):
        east = inward.x > 0
        window = kdb.Box(pad_box.left - inside if east else die.left, pad_box.bottom - margin,
                         die.right if east else pad_box.right + inside, pad_box.top + margin)
    else:
        north = inward.y > 0
        window = kdb.Box(pad_box.left - margin, pad_box.bottom - inside if north else die.bottom,
                         pad_box.right + margin, die.top if north else pad_box.top + inside)

    strap_half = int(STRAP_WIDTH / dbu / 2)
    side = int(PLATE_SIDE / dbu)
    centre = wire_box.center()
    if abs(inward.x) > abs(inward.y):
        edge = window.left if inward.x > 0 else window.right
        strap = kdb.Box(min(edge, wire_box.right), centre.y - strap_half, max(edge, wire_box.left), centre.y + strap_half)
        near = edge - 1 if inward.x > 0 else edge + 1
        plate = kdb.Box(near - side if inward.x > 0 else near, centre.y - side // 2,
                        near if inward.x > 0 else near + side, centre.y + side // 2)
        strap = strap.enlarged(kdb.Vector(2, 0))
    else:
        edge = window.bottom if inward.y > 0 else window.top
        strap = kdb.Box(centre.x - strap_half, min(edge, wire_box.top), centre.x + strap_half, max(edge, wire_box.bottom))
        near = edge - 1 if inward.y > 0 else edge + 1
        plate = kdb.Box(centre.x - side // 2, near - side if inward.y > 0 else near,
                        centre.x + side // 2, near if inward.y > 0 else near + side)
        strap = strap.enlarged(kdb.Vector(0, 2))

    clipped_index = layout.clip(top.cell_index(), window)
    clipped = layout.cell(clipped_index)
    clipped.name = f"{top_name}_window"

    # The strap may touch no Metal3 in the window but the pin's own wire
    present = kdb.Region(clipped.begin_shapes_rec(metal3)).merged()
    own = present.interacting(kdb.Region(wire_box))
    others = (present - own).interacting(kdb.Region(strap.enlarged(int(CLEARANCE / dbu))))
    if not others.is_empty():
        fail(f"the strap would touch other Metal3 near {others.bbox()}")
    if window.overlaps(plate):
        fail("the plate overlaps the window")

    options = kdb.SaveLayoutOptions()
    options.select_cell(clipped_index)
    work.mkdir(parents=True, exist_ok=True)
    control = work / "window.gds"
    layout.write(str(control), options)
    clipped.shapes(metal3).insert(strap)
    clipped.shapes(metal3).insert(plate)
    mutated = work / "window_plate.gds"
    layout.write(str(mutated), options)
    print(f"antenna self-test: window {window.width() * dbu:.0f} x {window.height() * dbu:.0f} um "
          f"({window.left * dbu:.1f}, {window.bottom * dbu:.1f}), Metal3 plate "
          f"{(kdb.Region(plate) + kdb.Region(strap)).merged().area() * dbu * dbu:.0f} um2 on the pad's c2p wire")
    return clipped.name, control, mutated


def build_probe_cells(work):
    """A cell with a gate under a Metal1 plate and no pin, placed seven times, and once with wiring on its plate."""
    cases = {}
    for case in ("inner", "joined"):
        layout = kdb.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("antenna_probe")
        cell = layout.create_cell("probe_cell")
        cell.shapes(layout.layer(1, 0)).insert(kdb.Box(0, 0, 2000, 1000))
        cell.shapes(layout.layer(5, 0)).insert(kdb.Box(900, -500, 1100, 1500))
        cell.shapes(layout.layer(5, 0)).insert(kdb.Box(800, 1500, 1200, 2500))
        cell.shapes(layout.layer(6, 0)).insert(kdb.Box(920, 1920, 1080, 2080))
        cell.shapes(layout.layer(8, 0)).insert(kdb.Box(500, 1700, 20500, 11700))
        top.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(kdb.Vector(10000, 10000))))

        # Place it twice more, and four times through an array of a cell between, since the deck
        # reports such a marker once in the cell itself
        if case == "inner":
            for step in (1, 2):
                top.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(kdb.Vector(10000 + 30000 * step, 10000))))
            holder = layout.create_cell("probe_holder")
            holder.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans()))
            top.insert(kdb.CellInstArray(holder.cell_index(), kdb.Trans(kdb.Vector(0, 50000)),
                                         kdb.Vector(30000, 0), kdb.Vector(0, 30000), 2, 2))
        if case == "joined":
            top.shapes(layout.layer(8, 0)).insert(kdb.Box(30500, 14000, 50000, 14500))
        path = work / f"probe_{case}.gds"
        layout.write(str(path))
        cases[case] = path
    return cases


def build_late_driver(work):
    """A gate under a Metal2 plate whose driver joins it only through Metal3."""
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_late_driver")
    gate = layout.create_cell("gate_cell")
    gate.shapes(layout.layer(1, 0)).insert(kdb.Box(0, 0, 2000, 1000))
    gate.shapes(layout.layer(5, 0)).insert(kdb.Box(900, -500, 1100, 1500))
    gate.shapes(layout.layer(5, 0)).insert(kdb.Box(800, 1500, 1200, 2500))
    gate.shapes(layout.layer(6, 0)).insert(kdb.Box(920, 1920, 1080, 2080))
    driver = layout.create_cell("driver_cell")
    driver.shapes(layout.layer(1, 0)).insert(kdb.Box(0, 0, 2000, 1000))
    driver.shapes(layout.layer(6, 0)).insert(kdb.Box(100, 400, 260, 560))
    for cell, box, name in ((gate, kdb.Box(800, 1800, 1200, 2200), "A"), (driver, kdb.Box(50, 350, 310, 610), "X")):
        cell.shapes(layout.layer(8, 0)).insert(box)
        cell.shapes(layout.layer(8, 2)).insert(box)
        cell.shapes(layout.layer(8, 25)).insert(kdb.Text(name, kdb.Trans(box.center() - kdb.Point())))
    top.insert(kdb.CellInstArray(gate.cell_index(), kdb.Trans(kdb.Vector(10000, 10000))))
    top.insert(kdb.CellInstArray(driver.cell_index(), kdb.Trans(kdb.Vector(100000, 10000))))

    # Gate side up to the Metal2 plate, driver side up to Metal2, both joined on Metal3
    for layer, box in (((8, 0), kdb.Box(10800, 11800, 11200, 12200)), ((19, 0), kdb.Box(10905, 11905, 11095, 12095)),
                       ((10, 0), kdb.Box(10700, 11700, 50700, 21700)), ((29, 0), kdb.Box(50000, 21000, 50190, 21190)),
                       ((19, 0), kdb.Box(100085, 10385, 100275, 10575)), ((10, 0), kdb.Box(100000, 10300, 100400, 10700)),
                       ((29, 0), kdb.Box(100085, 10385, 100275, 10575)), ((30, 0), kdb.Box(49900, 20900, 100400, 21300)),
                       ((30, 0), kdb.Box(100000, 10300, 100400, 21300))):
        top.shapes(layout.layer(*layer)).insert(box)
    path = work / "late_driver.gds"
    layout.write(str(path))
    return path


def run_target(make, gds, top, folder, target="antenna-gds-run", extra=()):
    command = shlex.split(make) + [target, f"ANTENNA_GDS={gds}", f"ANTENNA_TOP={top}",
                                   f"ANTENNA_DIR={folder}", "ANTENNA_NAME=self_test", *extra]
    print(f"antenna self-test: running {' '.join(command)}")
    folder.mkdir(parents=True, exist_ok=True)
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    (folder / f"{target}.log").write_text(output)
    verdict = [line for line in output.splitlines() if line.startswith("antenna: ")]
    return result.returncode, verdict


def run_check(folder, name, report, log, status, gds, top):
    command = [sys.executable, str(Path(__file__).with_name("check_antenna_gds.py")), "--report", str(report),
               "--log", str(log), "--status", str(status), "--gds", str(gds), "--top", top,
               "--deck", name, "--summary", str(folder / f"{name}.summary.txt")]
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    (folder / f"{name}.log").write_text(output)
    return result.returncode, output


def main():
    parser = argparse.ArgumentParser(description="Show the antenna check failing on bad inputs")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--pad", default="u_padring.u_pad_e11_pps")
    parser.add_argument("--work", required=True)
    parser.add_argument("--make", default="make --no-print-directory")
    args = parser.parse_args()
    work = Path(args.work)
    status = 0

    # Build the window and its copy with the plate
    master, corner, net = find_pad(args.def_path, args.pad)
    print(f"antenna self-test: pad {args.pad} ({master}) at {corner}, c2p net {net}")
    window_top, control, mutated = build_cases(args.gds, args.top, master, corner, work)

    # Run the target on the window as it is: it must pass
    control_dir = work / "window"
    code, verdict = run_target(args.make, control, window_top, control_dir)
    print("\n".join(f"  {line}" for line in verdict[-2:]))
    if code == 0:
        print("antenna self-test: the window without the plate passes, as it must")
    else:
        print(f"antenna self-test: FAIL the window without the plate ended with {code} ({control_dir}/antenna-gds-run.log)")
        status = 1

    # Run it on the window with the plate: it must fail with markers on the c2p net
    plate_dir = work / "window_plate"
    code, verdict = run_target(args.make, mutated, window_top, plate_dir)
    print("\n".join(f"  {line}" for line in verdict if "net " + net in line or "FAIL" in line))
    markers_path = plate_dir / "markers.json"
    markers = json.loads(markers_path.read_text()) if markers_path.exists() else []
    on_net = [marker for marker in markers if marker["owner"] == "design" and marker["net"] == net
              and marker["class"] == "core-to-pad net"]
    if code != 0 and on_net:
        rules = sorted({marker["rule"] for marker in on_net})
        print(f"antenna self-test: the plate fails the check with {len(on_net)} markers on {net} "
              f"({', '.join(rules)}), as it must")
    else:
        print(f"antenna self-test: FAIL the plate ended with {code} and {len(on_net)} markers on {net} "
              f"({plate_dir}/antenna-gds-run.log)")
        status = 1

    # A marker on a cell's inner net is listed and passes, unless top-level wiring joins that net
    probes = build_probe_cells(work)
    for case, expect_pass, expect_owner, expect_count in (("inner", True, "kit", 49), ("joined", False, "design", 7)):
        folder = work / f"probe_{case}"
        code, verdict = run_target(args.make, probes[case], "antenna_probe", folder)
        markers_path = folder / "markers.json"
        markers = json.loads(markers_path.read_text()) if markers_path.exists() else []
        owners = sorted({marker["owner"] for marker in markers})
        if (code == 0) == expect_pass and len(markers) == expect_count and owners == [expect_owner]:
            print(f"antenna self-test: probe cell {case}: {len(markers)} markers, all {expect_owner}, "
                  f"ended with {code}, as it must")
        else:
            print(f"antenna self-test: FAIL probe cell {case} ended with {code} and {len(markers)} markers "
                  f"{owners or ''}, not {expect_count} {expect_owner} ({folder}/antenna-gds-run.log)")
            status = 1

    # A driver joined only through a higher metal passes the kit's deck and fails the strict copy
    late = build_late_driver(work)
    code, verdict = run_target(args.make, late, "antenna_late_driver", work / "late_driver")
    markers_path = work / "late_driver" / "markers.json"
    markers = json.loads(markers_path.read_text()) if markers_path.exists() else None
    if code == 0 and markers == []:
        print("antenna self-test: the late driver passes the kit's deck with no marker, as the deck counts its diode")
    else:
        print(f"antenna self-test: FAIL the late driver ended with {code} under the kit's deck "
              f"({work}/late_driver/antenna-gds-run.log)")
        status = 1
    code, verdict = run_target(args.make, late, "antenna_late_driver", work / "late_driver",
                               "antenna-gds-strict-run")
    markers_path = work / "late_driver" / "strict" / "markers.json"
    markers = json.loads(markers_path.read_text()) if markers_path.exists() else []
    owners = sorted({marker["owner"] for marker in markers})
    if code != 0 and markers and owners == ["design"]:
        rules = sorted({marker["rule"] for marker in markers})
        print(f"antenna self-test: the late driver fails the strict copy with {len(markers)} markers "
              f"({', '.join(rules)}), as it must")
    else:
        print(f"antenna self-test: FAIL the late driver ended with {code} and {len(markers)} markers "
              f"{owners or ''} under the strict copy ({work}/late_driver/antenna-gds-strict-run.log)")
        status = 1

    # A kit deck that no longer takes the strict edits must stop the strict target
    rules = work / "changed_rules"
    rules.mkdir(parents=True, exist_ok=True)
    (rules / "antenna.drc").write_text("# a deck without the expressions that the strict copy edits\n")
    code, verdict = run_target(args.make, late, "antenna_late_driver", work / "changed_rules",
                               "antenna-gds-strict-run", [f"ANTENNA_RULES={rules.resolve()}"])
    if code != 0 and any("no longer takes the strict edits" in line for line in verdict):
        print("antenna self-test: a deck that no longer takes the strict edits stops the strict target, as it must")
    else:
        print(f"antenna self-test: FAIL a changed deck ended the strict target with {code} "
              f"({work}/changed_rules/antenna-gds-strict-run.log)")
        status = 1

    # Feed the check broken runs of the window: each must fail for its own reason
    broken = work / "broken"
    broken.mkdir(parents=True, exist_ok=True)
    if not (plate_dir / "report.lyrdb").exists():
        fail(f"the run with the plate left no report in {plate_dir}")
    report = (plate_dir / "report.lyrdb").read_text()
    log = (plate_dir / "run.log").read_text()
    (broken / "empty.lyrdb").write_text("")
    (broken / "truncated.lyrdb").write_text(report[:len(report) // 2])
    (broken / "unknown.lyrdb").write_text(report.replace("<name>Ant.c</name>", "<name>Ant.c2</name>"))
    lines = log.splitlines(keepends=True)
    (broken / "cut_short.log").write_text("".join(line for line in lines if "Ant.g" not in line and "Ant.h" not in line
                                                  and "Ant.i" not in line))
    (broken / "error.log").write_text(log + "ERROR: In /opt/pdk/antenna.drc: out of memory\n")
    (broken / "exit_1").write_text("exit 1 seconds 10\n")
    (broken / "no_status").unlink(missing_ok=True)
    good_status = plate_dir / "status"
    cases = [
        ("empty report", broken / "empty.lyrdb", plate_dir / "run.log", good_status, "unreadable"),
        ("truncated report", broken / "truncated.lyrdb", plate_dir / "run.log", good_status, "unreadable"),
        ("missing report", broken / "absent.lyrdb", plate_dir / "run.log", good_status, "unreadable"),
        ("unknown category", broken / "unknown.lyrdb", plate_dir / "run.log", good_status, "does not know: Ant.c2"),
        ("log cut short", plate_dir / "report.lyrdb", broken / "cut_short.log", good_status, "never reaches"),
        ("error in the log", plate_dir / "report.lyrdb", broken / "error.log", good_status, "reports a fault"),
        ("non-zero exit", plate_dir / "report.lyrdb", plate_dir / "run.log", broken / "exit_1", "exit code 1"),
        ("missing status", plate_dir / "report.lyrdb", plate_dir / "run.log", broken / "no_status", "no deck status"),
    ]
    for name, report_path, log_path, status_path, reason in cases:
        code, output = run_check(broken, re.sub(r"\W+", "_", name), report_path, log_path, status_path,
                                 mutated, window_top)
        line = next((line for line in output.splitlines() if line.startswith("antenna: FAIL")), "")
        if code != 0 and reason in line:
            print(f"antenna self-test: {name} rejected: {line}")
        else:
            print(f"antenna self-test: FAIL {name} ended with {code}, not with a failure for '{reason}'")
            status = 1

    print(f"antenna self-test: {'PASS' if status == 0 else 'FAIL'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
