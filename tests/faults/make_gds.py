# deliberate test bug (one of its outputs): writes two tiny GDS files for the
# census tests, cell names only (no geometry is needed to count references):
#   good.gds      bpc_top with 1 sg13g2_buf_16 and 1 sg13g2_inv_16, as many as
#                 buf16_clock_net.v has on clock nets, so the census passes;
#   extra_buf16.gds  the same plus a 1x2 array of sg13g2_buf_16 (deliberate
#                 test bug): more buf_16 than the netlist has on clock nets.
# Usage: $PYTHON_EXE make_gds.py OUTDIR   (needs the klayout module)
import os
import sys

import klayout.db as kdb


def build(path, extra):
    ly = kdb.Layout()
    ly.dbu = 0.001
    cells = {}

    def cell(name):
        if name not in cells:
            cells[name] = ly.create_cell(name)
            # a box, so that no cell is empty
            cells[name].shapes(ly.layer(8, 0)).insert(kdb.Box(0, 0, 480, 3780))
        return cells[name]

    def place(parent, child, x, nx=1):
        a = kdb.CellInstArray(cell(child).cell_index(), kdb.Trans(x, 0),
                              kdb.Vector(480, 0), kdb.Vector(0, 3780), nx, 1)
        cell(parent).insert(a)

    # the hardened partition, with a via cell that is descended into
    place("bpc_quad", "sg13g2_lgcp_1", 0)
    place("bpc_quad", "sg13g2_buf_16", 2000)
    place("bpc_quad", "sg13g2_dfrbpq_1", 4000, nx=2)
    place("bpc_quad", "sg13g2_tiehi", 9000)
    place("bpc_quad", "via_M1M2_stub", 9500)
    place("bpc_top", "bpc_quad", 0)
    place("bpc_top", "sg13g2_inv_16", 20000)
    place("bpc_top", "sg13g2_dfrbpq_1", 22000)
    place("bpc_top", "sg13g2_tiehi", 26000)
    place("bpc_top", "RM_IHPSG13_1P_64x64_c2_bm_bist", 30000)
    place("bpc_top", "sg13g2_fill_2", 40000, nx=4)
    if extra:
        place("bpc_top", "sg13g2_buf_16", 50000, nx=2)
    ly.write(path)


out = sys.argv[1]
os.makedirs(out, exist_ok=True)
build(os.path.join(out, "good.gds"), False)
build(os.path.join(out, "extra_buf16.gds"), True)
