"""Stream a routed DEF to GDS, with the kit's cell layouts merged in as instances."""

import glob
import os
import sys

try:
    import pya
except ImportError:
    import klayout.db as pya

BLACK_BOXES = ("fakeregfile_",)


def stream(in_def, platform, out_gds):
    platform = os.path.abspath(platform)
    tech = pya.Technology()
    tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))

    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "fakeregfile_*.lef")))
    cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
    for path in lefs + cell_gds:
        if not os.path.isfile(path):
            raise RuntimeError(f"stream_gds: missing {path}")

    # the reader takes relative LEF paths from the DEF's folder, so every path is absolute
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 0
    config.macro_layout_files = cell_gds
    layout = pya.Layout()
    layout.read(in_def, options)

    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"stream_gds: {len(tops)} top cells in {in_def}")
    top = tops[0]

    # the kit's cells must come with their layout, the register files stay empty
    empty = []
    black_boxes = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name.startswith(BLACK_BOXES):
            cell.clear_shapes()
            cell.clear_insts()
            black_boxes.append(cell.name)
        elif cell.is_empty():
            empty.append(cell.name)
    if empty:
        raise RuntimeError(f"stream_gds: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:10])}")

    instances = sum(1 for _ in top.each_inst())
    save = tech.save_layout_options
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(out_gds, save)
    print(f"stream_gds: {top.name} with {instances} instances of {len(top.called_cells())} cells, to {out_gds}")
    print(f"stream_gds: empty register files {' '.join(sorted(black_boxes)) or 'none'}")


if __name__ == "__main__":
    if "in_def" in globals():
        stream(in_def, platform, out_gds)
    elif len(sys.argv) == 4:
        stream(*sys.argv[1:])
    else:
        raise SystemExit("usage: stream_gds.py DEF PLATFORM_DIR GDS, or klayout -zz -r stream_gds.py -rd in_def=DEF -rd platform=DIR -rd out_gds=GDS")
