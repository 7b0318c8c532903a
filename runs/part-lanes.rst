Partition lane count
====================

The partition was synthesized at the slow corner with ``N_LANES`` = 4 and 2,
with the functional constraints and every register kept. The count is that of
the synthesized netlist, the two SRAMs included, before the layout swaps in
scan flops (which keeps the count).

======= =============== ============== ============ =========== =========
N_LANES Run             Cells          Area (um²)   WNS (ns)    TNS (ns)
======= =============== ============== ============ =========== =========
4       part-synth-1    20,780         525,898      -1.099      -96.29
2       part-synth-2    12,861         408,905      -0.867      -20.02
3       part-synth-3    refused        -            -           -
======= =============== ============== ============ =========== =========

With 4 lanes the count is 3,780 from 17,000, with 2 lanes 4,139, so the rule
picks 4, the planned value. The RTL's default is 4, and every later run uses
it. With 3 lanes, elaboration stops at the partition's assertion, as the
design review asks (the log line is in ``tools/logs``).

The worst paths of both builds run from the weight registers of
``u_weights`` through the lanes' complex multiply into ``cross_iq`` and
``cross_ii`` (``g_lane[1].u_lane.cross_iq[21]`` at -1.10 ns). Synthesis times
these without placement, and after placement and repair the partition meets
its clock with 1.085 ns to spare (run part-place-3), so the RTL was not
changed for them.
