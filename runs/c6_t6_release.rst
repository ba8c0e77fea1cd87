Runs C6 and T6: the release build from a clean checkout
=======================================================

Runs C6 (``bpc_quad``) and T6 (``bpc_top``) are one ``make signoff`` on a
fresh clone of commit 5bd7072 with an empty ``build/``, followed by ``make
handoff`` in the same folder. The build took 3 h 43 min (13,357 s) to the end
of the last sign-off step on 15 cores, with every OpenROAD stage at 8 threads
and ``signoff`` at ``-j 8``; the hand-off set took another 103 s. It is the
build of release 1.0.

Flat timing on the partition
----------------------------

C5 and T5 left flat timing at -0.101 ns on one path inside each partition,
from ``u_timebase.lookup_time[1]`` to ``g_beam[1].u_window.tap_pixel[13]``.
The partition's second ECO round read it at +0.113 ns on estimated wires and
at -0.101 ns once its six nets were routed again, because an
``sg13g2_xnor2_1`` ended up driving 122 fF::

     3    0.110    0.697    0.678    4.298 ^ place4788/X (sg13g2_buf_1)
     5    0.122    1.587    1.564    5.862 ^ _22551_/Y (sg13g2_xnor2_1)
   ...
                                    -0.101   slack (VIOLATED)

The partition's own sign-off read it at +0.138 ns, but flat timing agrees with
the flow's extraction, so we fixed it in the flow. A third ECO round now
repairs setup on the second round's extraction by sizing alone (``repair_timing
-skip_buffering -skip_gate_cloning``, margin 0.15 ns), so that no new net can
be routed longer than its estimate. In C6 it sized two gates up and swapped
one pair of pins::

   Iter | Removed | Resized | Inserted | Cloned | Pin   | Area  |  WNS   | ...
      0*|       0 |       0 |        0 |      0 |     0 | +0.0% | -0.101 |
   final|       0 |       2 |        0 |      0 |     1 | +0.0% |  0.159 |
   [INFO FLW-0166] 5 nets changed, 0 wires removed

After routing those five nets the flow read +0.157 ns, and the partition's
worst setup path at sign-off moved to a configuration input at +0.237 ns. Up
to the end of the second round C6 repeated C5 figure for figure (global route
+0.241 ns, second round -0.101 ns), so the change is the third round alone.
The top was rebuilt from synthesis on C6's views.

Results
-------

Both levels give ``SIGNOFF PASS`` (excerpts in ``runs/c6_signoff_bpc_quad.txt``
and ``runs/t6_signoff_bpc_top.txt``, figures in ``runs/signoff.csv``). Slack in
ns, with TNS 0 throughout:

==============================  =====================  =====================
Figure                          bpc_quad (C6)          bpc_top (T6)
==============================  =====================  =====================
verdict                         SIGNOFF PASS, 29       SIGNOFF PASS, 31
func setup slow / typ / fast    +0.237 / +1.890 /      +0.308 / +3.180 /
                                +2.777                 +3.768
func hold slow / typ / fast     +0.290 / +0.174 /      +0.107 / +0.082 /
                                +0.100                 +0.065
func recovery slow, removal     +0.587 / +0.665        +0.764 / +0.382
fast
shift setup slow, hold fast     +27.29 / +0.100        +7.569 / +0.065
slew, capacitance               none over              none over
DRC, LVS, antenna               pass, clean, 0         pass, clean, 0
IR drop VDD / VSS               0.201% / 0.195%        0.100% / 0.094%
power (workload, slow)          34.55 mW               155.5 mW
hold buffers                    3.32%                  2.65%
die area, goal                  1,022,472 of           6,559,949 of
                                1,030,000 um2          6,600,000 um2
==============================  =====================  =====================

The top's hold figures are those of its output ports (``hub_out_data[15]``);
its worst register-to-register hold is +0.068 ns at the fast corner.

The project's checks all pass:

=======================  ==========================================================
Step                     Result
=======================  ==========================================================
scan shift               5 of 5 chains in the partition, 26 of 26 at the top
four-state simulation    1,201 checks passed, none failed
flat timing              setup +0.106 / +3.730 ns, hold +0.111 / +0.042 ns (slow /
                         fast); recovery into the partitions +0.207 ns
flat timing, shift       setup +7.566 / +8.155 ns, hold +0.111 / +0.042 ns (slow /
                         fast), run by hand after the build (see below)
census                   both levels' final netlists, with and without supplies,
                         and both GDS: no cell outside the approved list
hold-buffer share        3.32% and 2.65%, against 10%
top layout               partitions in one row, channels 28.80 um, 564 and 576
                         feed points on their straps
partition floorplan      40 of 40 checks
=======================  ==========================================================

Before and after:

=====================================  ===================  ===================
Figure                                 C5 / T5              C6 / T6
=====================================  ===================  ===================
partition setup, slow (sign-off)       +0.138 ns            +0.237 ns
top setup, slow (sign-off)             +0.416 ns            +0.308 ns
top hold, fast (sign-off)              +0.081 ns            +0.065 ns
flat setup, slow                       -0.101 ns            +0.106 ns
flat hold, fast                        +0.053 ns            +0.042 ns
flat recovery into the partitions      +0.158 ns            +0.207 ns
=====================================  ===================  ===================

What failed or was not checked
------------------------------

* ``make signoff`` exited with status 2. Its summary marked the two sign-off
  steps FAIL although both logs end in ``SIGNOFF PASS``, because the rule
  wanted the bare words ``SIGNOFF PASS`` as the last line and signoff 1.6d
  ends with ``SIGNOFF PASS bpc_quad: 29 passed; ...``. The rule now matches
  the words and the level's name (commit d7c7fa9). It was run on this build's
  logs, where it passes each level's own log and fails the other's. Every
  other step passed.
* ``make signoff`` ran flat timing in the functional mode only. The same
  script with the shift constraints (``scripts/flat_timing.sh --sdc
  constraints/bpc_top.shift.sdc``) was run by hand on this build's sign-off
  outputs and passed at both corners, and it is now a step of ``make
  signoff`` (``flat_timing_shift``).
* The quad's sign-off log and report were overwritten when the sign-off
  steps were run again on the same build with the corrected rule, so its
  excerpt was taken from the console output of this run.
* ``signoff --record`` rewrites ``runs/signoff.csv`` in the checkout, so the
  hand-off manifests, written afterwards, record the commit with that one
  file changed.
* Mutants 93, 13, 17 and 98 survive in signoff as before. The project's own
  bench catches each with an internal check (run M2), which signoff cannot
  count.
* Signoff leaves out DRC and LVS inside the kit's SRAMs and the density
  rules, and sign-off power has no glitch power, as its notes say.

After the build, the sign-off steps were run again on the same build folder with the
corrected rule (``make signoff`` at commit 28063f5, which rebuilt nothing since
no input of the build had changed). All 14 steps passed, the target exited
with status 0 after 3,350 s, both levels again read ``SIGNOFF PASS`` with the
same figures, and ``runs/signoff.csv`` came out unchanged.
