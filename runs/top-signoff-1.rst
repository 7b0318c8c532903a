Top sign-off, first whole run
=============================

The whole sign-off of ``mbt_top`` ran on top-route-10 (commit 29e3957), with
the partition's views from part-route-4 and the bench of that commit, in
every mode and corner with 8 jobs. The lines below were read from its log
while its DRC was still running.

========== ==================================================================
Check      Result
========== ==================================================================
pass       lock, design, size, structure, placement, grid, antenna,
           crossings, equiv, bench, macros, coverage, parasitics, corners,
           exceptions, clocks, constrained, sdc, power, rtl, routing,
           gatesim (24 of 24), ir (0.69% on VDD, 0.75% on VSS, limit 1.1%)
slack      setup -0.223 ns in func and bist at the slow corner, 39 endpoints
electrical 6 drivers over 300 fF, 135 ports with no port buffer
mutants    25 of 30 in the all-modules draw (bar 26), control draw passes
lvs        the partition inside has no DRC-clean run of its own
drc        not read before the commit
========== ==================================================================

Lines from the report::

    FAIL  slack        67 of 69 items passed, 536 s
            fail setup/func/slow_1p08V_125C: -0.22258 ns (at least 0), u_core_reset.stage3$_DFF_P_/Q
            to u_regs.ack_rdata[23]$_DFFE_PP_/D; 39 of 13030 endpoints miss, by 2.949 ns in all
    FAIL  electrical   24 of 28 items passed, 532 s
            fail port_buffers: 135 ports meet logic with no buffer or pad between: scan_in[0], ...
    PASS  ir           2 of 2 items passed, 2657 s

The failing paths start at the fully synchronous copy of the core reset,
whose fan-out reaches every register of the clk/aclk crossing, and end at
the register file's read data across more than 1 mm of the strip. The
scripted ECO stage (top-eco-3) buffers that net and repairs the paths, and
reaches -0.075 ns. The 124 unbuffered ports left after it are the sample
inputs on the west edge, which have no rows between the pins and the
partition column; rows along the west edge or sample pins on another edge
are the fix.
