Partition from spares to fill
=============================

Runs part-route-1 to part-route-3 took the placed partition (part-place-3)
through spares, the clock tree, repair at both corners, global and detailed
route, the routed ECO, metal fill and the merged GDS. All three routed with no
overflow and no router violation. They differ in how the SRAM clock lead was
aimed, how far the ECO repaired hold, and whether every port was buffered.

============ ========== ========== ========== ============ ==============
Run          WNS (ns)   TNS (ns)   Hold (ns)  SRAM lead    Cell area (um²)
============ ========== ========== ========== ============ ==============
part-route-1 +1.736     0          -0.023     0.72-0.74    437,621
part-route-2 +1.323     0          +0.037     0.81-0.83    439,127
part-route-3 +1.580     0          +0.021     0.81-0.83    440,128
============ ========== ========== ========== ============ ==============

The figures are the flow's own, at the slow corner for setup and over both
corners for hold, on extracted wires with fill. The SRAM lead is the mean clock
arrival at the registers facing each SRAM less the arrival at its clock pins,
slow corner.

SRAM clock lead
---------------

In part-route-1 the tree stage aimed each SRAM 0.9 ns ahead of its registers.
The root net was the best node it found (0.94 ns on estimated wires), but the
routed layout read 0.72 and 0.74 ns, and hold into the phase table's
``A_DIN`` missed by 23 ps at the slow corner once fill was extracted:

::

    u_table.u_macro/A_DIN[13] (RM_IHPSG13_1P_256x64_c2_bm_bist)    1.24    1.22   -0.02 (VIOLATED)

Since part-route-2 the tree aims 1.1 ns on estimated wires. The root alone
then leaves the SRAM too late, so the stage puts a buffer between the root and
the register tree, and the SRAM branches stay ahead of it. The routed lead is
0.81 to 0.83 ns at the slow corner and 0.35 to 0.36 ns at the fast one.

Hold after fill
---------------

In part-route-1 the ECO ran only on a miss, so it left the SRAM inputs at 2 ps
of hold before fill. Since part-route-2 it repairs hold up to 0.1 ns, as
placement does, and fill then takes the worst hold to +0.037 ns.

Port buffers
------------

The sign-off timing of part-route-2 (part-timing-1) passed slack and clocks
but failed electrical, because 60 ports met logic with no buffer, such as
``cfg_rdata[33]``, driven straight from its register, which also feeds a scan
input. Since part-route-3 the repair stage buffers every port, and by hand the
two inputs that case analysis holds (``test_mode``, ``scan_en``). The run added
137 input and 250 output buffers. Its sign-off timing (part-timing-2) passed
slack, electrical and clocks:

::

    PASS  electrical   28 of 28 items passed, 81 s
    PASS  slack        63 of 63 items passed, 81 s
    PASS  clocks       15 of 15 items passed, 132 s
    figures: period_ns=7.518 setup_slack_ns=0.92709 hold_slack_ns=0.091135
