Runs
====

Every run is at ``LANES = 12`` on the full RTL, at the slow corner
(1.08 V, 125 C) with 5% derates and 225 ps of setup uncertainty. Clocks are
ideal up to placement, so hold is shown but not yet repaired. Overflow is
the global placer's density overflow until the design is routed.

===  ========  ====================  ========  ========  =========  ========  ====  ============
Run  RTL       Stage reached         WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC   Area (um2)
===  ========  ====================  ========  ========  =========  ========  ====  ============
1    7de12ba   detailed placement    -0.409    -2.149    -0.640     0.0995    --    2,577,716
2    1c8a899   detailed placement    -0.784    -3.962    --         0.0992    --    2,580,155
3    1c8a899   detailed placement    +0.097    0.000     -0.636     0.0992    --    2,573,848
===  ========  ====================  ========  ========  =========  ========  ====  ============

Area counts cells and the 14 memories. Run 2 is run 3's placement without
the setup repair; ``placement_setup_repair.rst`` records the comparison.
