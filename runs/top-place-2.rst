SRAM clock offset before the tree
=================================

With the functional case analysis, the top still missed by 0.687 ns. The
path starts at the inertial SRAM's clock and ends at the BIST comparator's
failing-address register:

::

    0.000    0.000 ^ u_records.u_inertial.u_macro/A_CLK
    5.529    5.529 ^ u_records.u_inertial.u_macro/A_DOUT[9]
    ...      7.647 v u_mbist_ctrl.u_inertial_march.fail_addr[1]/D
                     6.960   data required time
                    -0.687   slack (VIOLATED)

Nine levels of compare logic follow the read data, which has 5.53 ns of
clock-to-output with the late derate. The plan clocks every SRAM 0.9 ns ahead
of its interface registers, but before the tree an ideal clock gives the SRAM
and the registers the same edge. Both levels' constraints now give the SRAM
clock pins a latency of -0.9 ns until the tree is built, so placement and
repair time the read paths as the tree will make them.

============ ========== ========== ========== ==========
Run          WNS (ns)   TNS (ns)   Hold (ns)  Cells
============ ========== ========== ========== ==========
top-place-2  -0.687     -11.47     -0.730     34,115
top-place-3  +0.055     0          +0.198     34,215
part-place-2 +1.160     0          -0.280     23,342
part-place-3 +1.085     0          +0.085     23,230
============ ========== ========== ========== ==========

The comparator's path keeps only 0.2 ns once the offset is real, so its read
data should be registered before the compare. The clock tree, which must
carry the offset, has not been built yet, and hold into the SRAMs at the fast
corner is unchecked.
