Sharjah-CLA runs
================

Every run that decided something, newest last. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and
30 ps of setup uncertainty. Before the clock tree, clocks are ideal. A dash means that the stage did not produce
the figure.

=====  ==============================  ==============  ===========  =========  =======  ========  =====  ==========================
run    what                            stage reached   WNS (ps)     TNS (ns)   hold     overflow  DRC    area
=====  ==============================  ==============  ===========  =========  =======  ========  =====  ==========================
P1     first full-size placement,      placement       -126.5       -62.1      -6.8 ps  --        --     80,010 cells, core
       TRACKER_DEPTH 16                                                        (ideal)                   341.8 x 227.9 um, 47.3%
=====  ==============================  ==============  ===========  =========  =======  ========  =====  ==========================

Records: `P1 <p1_first_placement.rst>`_.
