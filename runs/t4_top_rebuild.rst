T4: both levels rebuilt, the top's leaves, diodes and ECO parasitics
======================================================================

The build folder was lost with the machine after run T3, so both levels
were built again from the checkout (commit d2671ce and its successor for
T4, eight threads a stage). The partition came out as run C4 to the
picosecond: its tree, global route and detailed route figures equal run
C3's, its flow read -0.461 ns after the third ECO round's reroute as in C4,
and a new sign-off run of it ended SIGNOFF OPEN with its ``record`` check
passing against C4's row. Its stages took 58 minutes on this machine (tree
1,459 s, detailed route 957 s, the three ECO rounds 1,170, 993 and 1,156 s).

The top changed in four places before it was built again:

1. Views in the make rules. The top's synthesis, floorplan, placement and
   scan read the partition's timing views, but their rules counted only its
   LEF. A top placed on the placed partition's views (as in CI) stayed so
   when the routed views came. The rules now count both.
2. Long clock leaves. A trial tree on the placed partition's views showed
   leaf buffers of the front end's settings clock with 6 sinks over 1.5 mm
   (1,083 to 2,608 um along the south strip) at 0.499 ns of slew, the table
   clock's leaves over 1 mm, and some buffers of the north strip 450 um
   from their sinks. ``flow/lib/top_cts.tcl`` now cuts each leaf's sinks
   into runs of at most 200 um (``clock_leaf_span``) and gives each run a
   buffer of the leaf's size at its centre (496 leaf nets, 19 buffers moved,
   33 added).
3. Diodes on partition inputs. Global route's hold repair put a buffer
   between ``u_quad1/cfg_data[38]`` and its diode, and the route stage's
   diode check stopped the run. ``flow/bpc_top/diodes.tcl`` now also puts a
   diode on every partition input whose net has none.
4. The ECO round (``flow/bpc_top/eco.tcl``). With only the extraction
   loaded, a net that repair makes has no wire at all (a test buffer 1 mm
   from its load read 0.000 pF of wire, and repair_design warned EST-0027),
   which is how T3's first version came to put buf_1 on 320 fF and its third
   lost 0.66 ns in the reroute. Repair now runs with every net estimated and
   the extraction read again over the estimate, so the nets that it makes
   or changes are estimated (the test buffer's net read 0.568 pF) and the
   rest keep the extraction. Estimating before the round's own edits
   stopped them with EST-0104, so the nets those edits make keep no wire.
   The round also buffers the scan inputs that reach a flop straight from
   their pins (``scan_in[20:23]``), puts five delay cells on each of the
   position reset's core-clock pins (three in T3) and one on each stage of
   the core reset's synchronizer, and repairs with margins of 0.45 ns of
   setup and 30% of capacitance, from T3's loss between repair and sign-off.

T4a and T4
----------

The first build (T4a) passed sign-off's setup, hold, removal, clock slew,
capacitance, port buffers and antenna checks, and failed slew on 9 pins of
the scan enable's nets at the slow corner (worst the table clock gate's
``SCE``, 2.586 ns against 2.507). The ECO round's ``repair_design`` had run
with the scan controls held at 0 by the SDC, which leaves their nets alone,
so the reroute lengthened them unrepaired. T4 frees the scan controls for
that repair, as placement does, and is otherwise T4a.

==========================================  ======================  ======================  ====================
Figure                                      T3                      T4a                     T4
==========================================  ======================  ======================  ====================
tree: setup, hold slow / fast (ns)                                  +0.095, +0.167/+0.045    as T4a
global route: setup (ns), overflow                                  +0.048, 0               as T4a
global route: clock-pin slew, slow          0.227 ns (T2)           0.079 ns                as T4a
ECO, before repair (scaled extraction)      -0.249 (T2)             -0.452, TNS -5.95       -0.452, TNS -5.95
ECO, after repair, before reroute           +0.326                  +0.402                  +0.402
flow after reroute: setup, hold slow/fast   -0.338, +0.133/+0.047   +0.217, +0.088/+0.027   +0.070, +0.090/+0.032
router violations, flow antennas            0, 1                    0, 0                    0, 0
sign-off setup, slow                        -0.118 (18 endpoints)   +0.400                  +0.256
sign-off hold, fast                         -0.001 (shift)          +0.024                  +0.025
sign-off electrical                         1 cap. pin, 3 ports     slew on 9 SCE pins      pass
sign-off DRC, LVS                           not finished, clean     pass (1,985 s), clean   pass (1,785 s), clean
hold buffers (scripts/hold_share.tcl)       2.39%                   2.45%                   2.45%
cells without fill                          30,927                                          30,822
==========================================  ======================  ======================  ====================

Sign-off of T4
--------------

``signoff run signoff/bpc_top.toml -j 12 --record`` (excerpt in
``t4_signoff_bpc_top.txt``) ended SIGNOFF OPEN with 30 checks passed, DRC
and LVS among them, and only ``levels`` open, since the partition's own run
(C4) is OPEN. It wrote the top's row to ``runs/signoff.csv``.

=============================  =============================================================
Check                          T4
=============================  =============================================================
setup, func, slow/typ/fast     +0.256 ns (``u_predictor.inc[27]`` to a rate register) / +3.202 / +3.793 ns
hold, func, slow/typ/fast      +0.080 / +0.044 / +0.025 ns
shift mode                     setup +7.676 ns, hold +0.025 ns, removal +0.159 ns at the fast corner
port skew, clock skew          0.445 ns, 0.669 ns
power (workload, slow)         155.5 mW with each partition at its own 34.58 mW
IR drop, DRC, LVS, antenna     pass
=============================  =============================================================

The reroute now costs the increment 0.19 ns in the flow (T4a) against
0.66 ns in T3. The flow reads 0.15 to 0.18 ns more pessimistically than
sign-off on the same path, as in T2 and T3. The strict antenna check
(``scripts/strict_antenna.sh``, about 35 minutes) finds one top-level cell
below ``u_quad2`` at 222.9 on Metal4 in both T4a and T4, just over the
220 that may stand, and is pending. Flat timing on T4 and C4 reads setup
-0.355 ns inside each partition, recovery -0.154 ns from the top's reset
synchronizer into ``u_quad1`` and hold -0.011 ns at the fast corner inside
each partition; the top's own paths do not appear among its worst.
