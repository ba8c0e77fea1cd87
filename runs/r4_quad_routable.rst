R4: a routable placement of the partition
=========================================

The first global route of the placed partition (R3) overflowed badly, and
109 nets were routed over the coefficient table:

::

   total overflow                              2301

The placer does not treat an SRAM as a wall, so logic that talks across a
row buffer or the coefficient table was spread on both sides of it, and the
global router will not take the long detour round the macro. We changed the
flow, not the plan:

* the delay side of the fetch unit (found by its registers' fan-in cones) is
  fenced above the coefficient table, next to the delay table it serves;
* each net that crosses the row buffers (124) or the coefficient table (146)
  gets a buffer at the mouth of the side channel or the gap, and the rest is
  placed again around these buffers;
* the south band grew from 70 to 90.72 um, because the router still
  overflowed west of the channel mouth at 70 um;
* cell padding went from 1 to 0 and the placement density to 0.65.

======================================  ===============  ===============
                                        R3               R4
======================================  ===============  ===============
global-route overflow                   2,301            0
setup worst slack, slow                 0.934 ns         0.085 ns
hold worst slack, slow / fast (ideal)   -0.545 / -0.230  -0.683 / -0.284
======================================  ===============  ===============

The worst setup path is now ``cfg_data`` into the delay table's pending
register, which runs from the south pins up the side channel and through the
gap within the 4.0 ns input budget. Next come ``phase_in`` into the held
delay (the phase plus offset sum and clamp) and the window's tap lookup. Two
runs on the same inputs gave identical timing reports. The hold misses are the
SRAM inputs with ideal clocks, which the clock tree must answer. Detailed
routing was not run.
