# GDS of the final DEF: the kit's layouts, the seal ring and fill
import os
import re
import subprocess
import sys
import tempfile
import time
from pathlib import Path

import klayout.db as db

import fill

settings = os.environ
design = settings["DESIGN"]
threads = int(settings.get("THREADS", "4"))
report_lines = []


def report(line):
    print(line, flush=True)
    report_lines.append(line)


def fail(message):
    sys.exit(f"gds: {message}")


start = time.time()
def_text = Path(settings["DEF"]).read_text()

# LEF class of every master, so that pads and bond pads are kept whole
classes = {}
for lef in settings["LEF_FILES"].split():
    for name, kind in re.findall(r"^MACRO (\S+)\s.*?^\s*CLASS (\w+)", Path(lef).read_text(), re.M | re.S):
        classes[name] = kind

# DEF with the LEF files by their full paths
# The platform's technology file names no LEF file, and a relative path there would count from the DEF's
# folder. A tech LEF that is not found costs every via of the routing, with only a warning.
technology = db.Technology()
technology.load(f"{settings['PLATFORM_DIR']}/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [str(Path(lef).resolve()) for lef in settings["LEF_FILES"].split()]
options.lefdef_config.map_file = str(Path(settings["PLATFORM_DIR"], "sg13g2.map").resolve())
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2  # masters stay empty until their GDS is read
layout = db.Layout()
layout.read(settings["DEF"], options)
top = layout.cell(design)
if top is None:
    fail(f"{settings['DEF']} holds no {design}")
die_corners = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text, re.M)
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M)[1])
die = db.Box(*(round(int(value) / units / layout.dbu) for value in die_corners.groups()))
report(f"gds: read {settings['DEF']}, die {die.width() * layout.dbu:g} x {die.height() * layout.dbu:g} um, "
       f"{time.time() - start:.0f} s")

# kit layouts
# The two SRAMs share cells of the same name and content, so the second copy is skipped, not added to the first.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for gds in settings["GDS_FILES"].split():
    layout.read(gds, merge)
for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.prune_cell(cell.cell_index(), -1)

# every placed master drawn, every cell below it read
masters = {instance.cell.name for instance in top.each_inst() if not instance.cell.name.startswith("VIA_")}
empty = sorted(name for name in masters if layout.cell(name).is_empty())
ghosts = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_ghost_cell())
if empty or ghosts:
    fail(f"no layout for {', '.join(sorted(set(empty + ghosts)))}")
unknown = sorted(masters - set(classes))
if unknown:
    fail(f"no LEF class for {', '.join(unknown)}")

# every via of the DEF's wires is drawn
wiring = def_text[def_text.find("\nSPECIALNETS "):]
references = {}
for name in re.findall(r"\) ([A-Za-z_][^\s;()]*)", wiring):
    if name not in ("NEW", "RECT", "MASK", "VIRTUAL", "DO"):
        references[name] = references.get(name, 0) + 1
cuts = [index for index, info in zip(layout.layer_indexes(), layout.layer_infos())
        if (info.layer, info.datatype) in ((19, 0), (29, 0), (49, 0), (66, 0), (125, 0), (133, 0))]
placed = {}
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA_"):
        placed[instance.cell.name[4:]] = placed.get(instance.cell.name[4:], 0) + instance.size()
missing = [f"{name} ({placed.get(name, 0)} of {count})" for name, count in sorted(references.items())
           if placed.get(name, 0) < count or not any(layout.cell(f"VIA_{name}").bbox(index).width() for index in cuts)]
if not references or missing:
    fail(f"vias lost in the stream: {', '.join(missing) or 'the DEF has none'}")
report(f"gds: {len(masters)} masters drawn, {sum(references.values())} vias of {len(references)} kinds, "
       f"{time.time() - start:.0f} s")

# seal ring
step = time.time()
kit = Path(settings["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
with tempfile.TemporaryDirectory() as folder:
    seal_file = Path(folder, "sealring.gds")
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(kit / "tech" / "scripts" / "sealring.py"),
               "-rd", f"width={die.width() * layout.dbu:.3f}", "-rd", f"height={die.height() * layout.dbu:.3f}",
               "-rd", f"output={seal_file}"]
    result = subprocess.run(command, env=dict(settings, PDK="ihp-sg13g2", KLAYOUT_PATH=str(kit)), cwd=folder,
                            capture_output=True, text=True)
    if result.returncode != 0 or not seal_file.is_file():
        fail(f"sealring.py failed: {result.stdout[-500:]}{result.stderr[-500:]}")
    layout.read(str(seal_file))
seal = layout.cell("sealring")
if seal is None or seal.bbox().width() != die.width():
    fail("the seal ring does not span the die")
top.insert(db.CellInstArray(seal.cell_index(), db.Trans(die.p1 - seal.bbox().p1)))
layout.delete_cell(layout.cell("sealring_top").cell_index())
report(f"gds: seal ring {seal.bbox().width() * layout.dbu:g} um, {time.time() - step:.0f} s")

# fill
step = time.time()
before = fill.density_table(layout, top, die, threads)
fill.fill(layout, top, die, {name: classes[name] for name in masters}, threads, report,
          round(float(settings["FILL_GATPOLY_WIDTH"]) * 1000))
after = fill.density_table(layout, top, die, threads)
report(f"gds: fill {time.time() - step:.0f} s")
report("gds: global density in %, before and after fill")
for layer, total in after.items():
    report(f"  {layer:10} {100 * before[layer]:5.1f} -> {100 * total:5.1f}")

# write
step = time.time()
writer = db.SaveLayoutOptions()
writer.format, writer.write_context_info = "GDS2", False
top.write(settings["OUTPUT"], writer)
report(f"gds: wrote {settings['OUTPUT']}, {time.time() - step:.0f} s")

# density over the kit's windows
# A density miss is reported here and left to the deck, so that the sign-off still runs on this GDS.
step = time.time()
density_map = Path(__file__).resolve().parents[1] / "scripts" / "density_map.py"
result = subprocess.run([sys.executable, str(density_map), settings["OUTPUT"], "--threads", str(threads)],
                        capture_output=True, text=True)
lines = result.stdout.splitlines()
if not any(line.startswith(("density_map: PASS", "density_map: FAIL")) for line in lines):
    fail(f"density_map.py did not finish: {result.stdout[-500:]}{result.stderr[-500:]}")
for line in lines[next(number for number, line in enumerate(lines) if line.startswith("layer ")):]:
    if line:
        report(f"  {line}")
report(f"gds: density map {time.time() - step:.0f} s, {time.time() - start:.0f} s in all")
Path(settings["REPORT"]).write_text("\n".join(report_lines) + "\n")
