Integration notes
=================

These notes are for the team that places ``bpc_top`` in the modulator chip.
The ports, packets, registers and timing are in the interface document, and
the plan behind them in the specification.

Hand-off views
--------------

For each level (``bpc_quad`` and ``bpc_top``) the build writes the GDS, the
gate-level netlist, the SDC of each mode (``func`` and ``shift``), an abstract
LEF, a Liberty view per corner (slow_1p08V_125C, typ_1p20V_25C,
fast_1p32V_m40C), SPEF per corner, the pin order, and a cell census of each
netlist and of the GDS against the approved list. The top's views hold the four
partitions. Each Liberty view is written in an OpenROAD session of its own and
from an SDC without a driving cell, because a session with several corners
loaded gives the fast view the slow clock-to-output, which would hide hold
misses in the chip.

Pins and edges
--------------

The hub pins lie on the south edge in beam order from the west end, each
beam's input byte beside its output byte, so that the frozen hub layout meets
them in its own order. The three control pins (``hub_in_valid``,
``hub_in_cfg``, ``hub_out_valid``) sit between beams 7 and 8. The position
pins, ``clk``, ``rst_n``, ``pos_clk`` and ``pos_rst_n`` are at the centre of
the north edge, ``scan_en``, ``scan_mode`` and ``scan_in`` on the west edge and
``scan_out`` on the east edge. The order is in ``flow/bpc_top/pin_order.cfg``,
which ``flow/bpc_top/make_pin_order.py`` writes.

Every port is registered at its pin. The budgets outside the block are 3.4 ns
for ``hub_in_*``, 3.8 ns for ``hub_out_*`` and 12.5 ns for ``pos_in_*``,
counted from the mean clock arrival at the port registers, with a
``sg13g2_buf_2`` driver and a 20 fF load on every port.

Power
-----

The block's supply pins are its TopMetal1 straps (``VDD`` and ``VSS``), 2.2 um
wide at a pitch of 74.88 um, aligned between the top and the partitions.
TopMetal2 belongs to the chip, which feeds the block where its TopMetal2 straps
cross the block's TopMetal1 straps. The block's IR drop is stated for a chip
grid of horizontal TopMetal2 straps, one per net every 149.76 um (twice the
TopMetal1 pitch), the first ``VDD`` strap half a pitch above the block's south
edge and each ``VSS`` strap half a pitch after a ``VDD`` strap, with a via
stack at every crossing with a strap of the same net. A chip grid that is
coarser than this must be checked again against the block's share. The static IR drop limit of 3% per rail is
shared as 1.5% in the top and 1.5% in each partition, so the chip's own grid
must hold its drop to the block's pins within the chip's share.

Cells
-----

Every netlist uses only the yield-approved cells. ``sg13g2_buf_16`` and
``sg13g2_inv_16`` appear on clock nets only. Of the three delay cells the list
keeps one without saying which; we keep ``sg13g2_dlygate4sd3_1``, because it
gives the most hold delay per area, and hold repair uses only that one.

Bring-up
--------

After a core reset every table entry reads as zero and every register is 0, so
software loads the coefficient table (64 words per partition, which a
partition mask can broadcast), the delay table, ``BACKGROUND``, the skew rates,
the position reference and step, the gains and LOOP_K, then loads the
accumulators. Writes to one table of one partition must be at least five
cycles apart. ``hub_out_valid`` rises 17 cycles after the first accepted slot
and stays high. The pixel latency at zero delay is 17 cycles for every beam.
