Clean rebuild at the Release 2.0 commit (clean-2)
=================================================

clean-2 is a fresh clone of commit 61f9547, the Release 2.0 commit, with an empty build folder, in which three
targets ran one after the other with ``THREADS=4 SIGNOFF_JOBS=6``, beside the derivative's release run and two CI
runs:

==================== ========= ============ ===============================================================
Target               Exit      Time         Result
==================== ========= ============ ===============================================================
``make signoff``     0         63 min       both levels to GDS, the top's ECO stage, whole sign-off of both
                                            (top: SIGNOFF PASS, 31 checks, record 20 of 20), views and
                                            their five checks, the project's own checks
``make eco-all``     0         39 min       ECO 1: bench, layout, SIGNOFF PASS (32 checks), checks, views
                                            and view checks
``make compact-all`` 2         58 min       the derivative to GDS, its ECO stage, its sign-off (SIGNOFF
                                            OPEN, 30 checks pass, only the die-area goal open), the
                                            project's own checks on its layout (none failed), views_gds,
                                            views_lef and views_sdc pass; views_liberty fails as in
                                            compact-views-1 (one hold path 43 ps optimistic at the slow
                                            corner) and stops the recipe, so views_top_model did not run
==================== ========= ============ ===============================================================

Layouts against the builds that made the releases, by SHA-256 of the files (release-1's layouts are those of
eco-clean-1's build, whose copy made Release 2.0):

=============================== ================== ================== ========
File                            clean-2            Earlier build      Same
=============================== ================== ================== ========
``mbt_part/final.def``          b3b392bd0f38542f   b3b392bd0f38542f   yes
``mbt_part/final.v``            15c726b6a0419c76   15c726b6a0419c76   yes
``mbt_top/final.def``           bf6ae06ed19e056e   bf6ae06ed19e056e   yes
``mbt_top/6_eco.def``           db92002ea15f58eb   db92002ea15f58eb   yes
``mbt_top/6_eco.v``             acff7ded3f89c234   acff7ded3f89c234   yes
``eco/synth.v``                 c3af12a830446805   c3af12a830446805   yes
``eco/mbt_top/6_eco.def``       781da082895072f9   781da082895072f9   yes
``eco/mbt_top/6_eco.v``         d6b754c4bf475ce2   d6b754c4bf475ce2   yes
``compact/final.def``           07db1f1217439566   07db1f1217439566   yes
``compact/6_eco.def``           e6366f58c5b57a26   e6366f58c5b57a26   yes
``compact/6_eco.v``             07fad8dd948cf6ef   07fad8dd948cf6ef   yes
=============================== ================== ================== ========

So ``make signoff`` and ``make eco-all`` still rebuild Release 1.0 and Release 1.1 byte for byte, and ``make
compact-all`` rebuilds the derivative of compact-1. The merged GDS files carry their date and differ in that
alone.
