#!/usr/bin/env python3
"""Hand-off files and their manifest"""

import argparse
import csv
import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path

LEVELS = ("divrx_comb", "divrx")
PARTITION = "divrx_comb"
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
PARTITION_INSTANCES = 4
MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "slow_1p08V_125C_aged", "typ_1p20V_25C", "fast_1p32V_m40C", "fast_1p32V_m40C_aged")

# Extraction corners and the timing corners that take them. Sign-off writes
# one file a timing corner, and the aged corners share their fresh corner's.
EXTRACTION = {
    "rc_max": ("slow_1p08V_125C", "slow_1p08V_125C slow_1p08V_125C_aged"),
    "rc_nom": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "rc_min": ("fast_1p32V_m40C", "fast_1p32V_m40C fast_1p32V_m40C_aged"),
}


def fail(message):
    print(f"handoff: FAIL, {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def entries(build, signoff, top_dir=None):
    """Every hand-off file: (file, level, kind, corner or mode, source, run)."""
    rows = []
    for level in LEVELS:
        run = signoff[level]
        out = f"{level}/{level}"
        folder = top_dir if level == "divrx" and top_dir else f"{build}/{level}"
        rows.append((f"{out}.gds", level, "layout", "-", f"{folder}/final.gds", run))
        if level == PARTITION:
            rows.append((f"{out}.lef", level, "abstract", "-", f"{build}/{level}/views/{level}.lef", run))
            for corner in CORNERS:
                rows.append((f"{out}_{corner}.lib", level, "timing view", corner,
                             f"{build}/{level}/views/{level}_{corner}.lib", run))
        rows.append((f"{out}.v", level, "gate netlist", "-", f"{run}/layout/final.v", run))
        rows.append((f"{out}.pg.v", level, "gate netlist with supply pins", "-", f"{run}/layout/final.pg.v", run))
        for rc, (corner, corners) in EXTRACTION.items():
            rows.append((f"{out}.{rc}.spef", level, "parasitics", f"{rc} ({corners})",
                         f"{run}/parasitics/{corner}.spef", run))
        for mode in MODES:
            rows.append((f"{out}.{mode}.sdc", level, "constraints", mode, f"constraints/{level}.{mode}.sdc", run))
        rows.append((f"reports/trunks_{level}.txt", level, "clock trunk report", "-", f"{folder}/final.def", run))
        rows.append((f"reports/spares_{level}.txt", level, "spare cell map", "-", f"{folder}/final.def", run))
        rows.append((f"timing/{level}.rpt", level, "timing excerpts", "func shift",
                     f"{build}/checks_layout/{level}/aging", run))
    rows.append(("timing/flat.rpt", "divrx with divrx_comb", "timing excerpts", "func shift",
                 f"{build}/checks_layout/divrx/flat_timing", f"{signoff['divrx']} {signoff[PARTITION]}"))
    rows.append(("timing/timing.csv", "both and flat", "timing table", "func shift",
                 f"{build}/checks_layout", f"{signoff['divrx']} {signoff[PARTITION]}"))
    rows.append(("reports/sdc_readback.txt", "both", "constraints read-back", "func shift",
                 "the hand-off constraints and netlists", f"{signoff['divrx']} {signoff[PARTITION]}"))
    return rows


def signed_inputs(signoff):
    """Hashes of the files that each sign-off run judged, with the run's verdict checked."""
    known = {}
    for level, run in signoff.items():
        report = Path(run) / "report.json"
        if not report.is_file():
            fail(f"missing {report}; run make signoff first")
        data = json.loads(report.read_text())
        if data.get("top") != level:
            fail(f"{report} is a run of {data.get('top')}, not {level}")
        if data.get("verdict") != "PASS":
            fail(f"{report} gives {data.get('verdict')}, not PASS")
        for path, digest in data.get("inputs", {}).items():
            known.setdefault(path, {})[run] = digest
    return known


def verify_signed(source, known, build):
    """False where no sign-off run took the file; stops where it changed since."""
    signed = known.get(source.replace(build, "build", 1), {})
    if signed:
        digest = sha256(source)
        for run, expected in signed.items():
            if expected != digest:
                fail(f"{source} changed after the sign-off run in {run}")
    return bool(signed)


def check_merged_gds(path):
    """The top's GDS holds the partitions and SRAMs with their own layout, not abstracts."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    top = layout.cell("divrx")
    if top is None:
        fail(f"{path} has no cell divrx")
    counts = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        counts[name] = counts.get(name, 0) + instance.size()
    for name, least in ((PARTITION, PARTITION_INSTANCES), (SRAM, PARTITION_INSTANCES)):
        if counts.get(name, 0) != least:
            fail(f"{path}: {counts.get(name, 0)} instances of {name} in divrx, not {least}")
        cell = layout.cell(name)
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        if shapes == 0 and cell.child_cells() == 0:
            fail(f"{path}: {name} is empty, not merged")
    partition = layout.cell(PARTITION)
    inner = sum(instance.size() for instance in partition.each_inst()
                if layout.cell(instance.cell_index).name == SRAM)
    if inner != 4:
        fail(f"{path}: {PARTITION} holds {inner} instances of {SRAM}, not 4")
    print(f"{path}: divrx holds {counts[PARTITION]} {PARTITION} and {counts[SRAM]} {SRAM}, each with its layout")


def collect(args):
    signoff = dict(zip(LEVELS, args.signoff))
    known = signed_inputs(signoff)
    out = Path(args.out)
    copied = 0
    for name, level, kind, corner, source, run in entries(args.build, signoff, args.top_dir):
        if kind not in ("layout", "abstract", "timing view", "gate netlist", "gate netlist with supply pins", "parasitics"):
            continue
        path = Path(source)
        if not path.is_file():
            fail(f"missing {source} for {name}")

        # files of the flow must be those that a sign-off run judged
        if not source.startswith(run):
            if not verify_signed(source, known, args.build):
                fail(f"{source} is not among the inputs of any sign-off run")
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(path, target)
        copied += 1
    check_merged_gds(out / "divrx" / "divrx.gds")
    print(f"handoff: {copied} files copied into {out}")


def manifest(args):
    signoff = dict(zip(LEVELS, args.signoff))
    known = signed_inputs(signoff)
    out = Path(args.out)
    describe = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True)
    if describe.returncode != 0:
        fail(f"git describe failed: {describe.stderr.strip()}")
    commit = describe.stdout.strip()
    rows = entries(args.build, signoff, args.top_dir)
    for name, level, kind, corner, source, run in rows:
        if Path(source).is_file():
            verify_signed(source, known, args.build)
    missing = [name for name, *_ in rows if not (out / name).is_file()]
    if missing:
        fail(f"missing in {out}: {', '.join(missing)}")
    listed = {name for name, *_ in rows} | {"MANIFEST.csv"}
    extra = sorted(str(path.relative_to(out)) for path in out.rglob("*") if path.is_file()
                   and str(path.relative_to(out)) not in listed)
    if extra:
        fail(f"files in {out} that no rule lists: {', '.join(extra)}")
    with open(out / "MANIFEST.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["file", "level", "kind", "corner_or_mode", "commit", "signoff_run", "source", "bytes", "sha256"])
        for name, level, kind, corner, source, run in rows:
            path = out / name
            writer.writerow([name, level, kind, corner, commit, run, source, path.stat().st_size, sha256(path)])
    print(f"handoff: {len(rows)} files listed in {out / 'MANIFEST.csv'} at {commit}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["collect", "manifest"])
    parser.add_argument("--build", required=True)
    parser.add_argument("--signoff", nargs=2, required=True, metavar=("PARTITION_RUN", "TOP_RUN"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-dir", help="build folder of the top's layout; default BUILD/divrx")
    args = parser.parse_args()
    args.build = args.build.rstrip("/")
    args.top_dir = args.top_dir.rstrip("/") if args.top_dir else None
    {"collect": collect, "manifest": manifest}[args.step](args)


if __name__ == "__main__":
    main()
