Floorplan check on a spoiled layout
===================================

``scripts/check_floorplan.tcl`` passed every target on the placed partition
(part-place-3) and top (top-place-4). To see it fail, a copy of
part-place-3's database was spoiled in two ways: the phase table was flipped
to MX, and the scan input of one register in chain 0
(``g_lane[0].u_lane.g_subarray[0].accumulator_i[20]``) was cut. The check then
ended with exit code 1:

::

    check: FAIL  u_table.u_macro stands in R0
    check: FAIL  no standard cell within 10.0 um of a macro (2926 found)
    check: FAIL  phase table against the north edge, flush west
    check: FAIL  chain scan_in[0] to scan_out[0] is whole (268 flops)
    check: FAIL  every clk register is in a chain (632 left out)
    check: FAIL  no scan flop outside the chains (632 found)
    check: 6 targets missed

To repeat it, read ``build/mbt_part/2_place.odb`` in the layout tool, set the
table's orientation to MX and disconnect one scan flop's ``SCD``, write the
database to another folder, and run the check with ``LAYOUT_DB`` pointing
there.

The stage checks were also seen to fail. The constrained check stopped the
partition at global placement when its RTL gained ``dwell_run`` before the
constraints named it, and stopped the top while ``dwell_run`` was open. The
supply check stopped the top's first floorplan, whose grid did not yet reach
the partitions' pins. On the spoiled database, a constraint file with
``smpl_*`` for ``smp_*`` and the macro check failed as well::

    constraint query 'get_ports smpl_*' matches nothing
    macro u_table.u_macro is MX, not R0
