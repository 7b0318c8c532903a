Top placement with the test pins free
=====================================

The first placement of the top read the functional constraints with
``test_mode`` and ``scan_en`` free, so that placement would also see the scan
paths. The partitions' port ``dwell_run`` was still open in the top's RTL, so
the constrained check stopped global placement at once::

    Warning: There are 4 unconstrained endpoints.
      g_part[0].u_part/dwell_run

To learn the rest, the run went on from a copy of the stage scripts without
that check. It ended at -1.947 ns:

======================= ============ ========== ========
Endpoint                Required     Actual     Slack
======================= ============ ========== ========
scan_out[19] (output)   11.44        13.38      -1.95
scan_out[13] (output)   4.32         6.15       -1.83
scan_out[16] (output)   4.32         5.84       -1.52
g_part[0].u_part/rst_n  4.28         5.39       -1.11
======================= ============ ========== ========

The scan outputs were timed at the functional period, from registers deep
in the partitions to the north edge, 2,900 um away. They carry data only in
shift, at 40 ns, which the shift mode times. The flow now times the
functional mode with both test pins at 0, as sign-off does. The partition's
timing views are still written with the test pins free, so that the top's
shift mode sees the scan arcs, and the top's functional and BIST modes hold
the partitions' scan outputs at 0 by case analysis, since a view cannot show
that ``test_mode`` gates them.

The reset path into ``g_part[0]`` met in the later runs, which placed the
core reset synchronizer afresh: in top-place-6 the reset reaches the
partitions with 0.52 ns to spare. ``dwell_run`` was joined in the RTL before
run top-place-2.

============ ========== ========== ==========
Run          WNS (ns)   TNS (ns)   Cells
============ ========== ========== ==========
top-place-1  -1.947     -66.19     36,292
top-place-2  -0.687     -11.47     34,115
============ ========== ========== ==========
