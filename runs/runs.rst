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
4    c80bd33   detailed placement    -0.320    -0.323    -0.633     0.0991    --    2,196,409
5    c80bd33   detailed placement    +0.003    0.000     -0.630     0.0992    --    2,196,054
===  ========  ====================  ========  ========  =========  ========  ====  ============

Area counts cells and the 14 memories. Run 2 is run 3's placement without
the setup repair; ``placement_setup_repair.rst`` records the comparison.
From run 4 the write-back change (c80bd33) has shrunk the design to 46,312
cells, and the outline, derived at 53% utilization and 1.6:1, to a core of
2571.8 x 1606.5 um. Run 4's worst path was a single configuration read word
whose last gate drove a long wire. Run 5 has no rows in the column gap beside
the macros, and its placement met setup.

Routed runs
-----------

From the clock tree on, clocks are propagated and both corners are timed:
slow (1.08 V, 125 C) and fast (1.32 V, -40 C). Up to the ECO stage wires are
estimated or extracted with the platform's nominal rules. The sign-off row
comes from the sign-off's own extraction, with 12% more capacitance at the
slow corner and 12% less at the fast one, and the func mode. Overflow is the
global router's, in tracks over the adjusted capacity, and DRC counts the
detailed router's violations.

===  ========  =============  ==========  ==========  =========  =========  ========  ===
Run  RTL       Stage          Setup slow  Setup fast  Hold slow  Hold fast  Overflow  DRC
===  ========  =============  ==========  ==========  =========  =========  ========  ===
4    c80bd33   clock tree     +0.524                  +0.100                --        --
4    c80bd33   global route   +0.462                  -0.089                195       --
5    c80bd33   clock tree     +0.605                  +0.100                --        --
5    c80bd33   global route   +0.467                  -0.018                41        --
5    c80bd33   ECO            +0.584                  +0.109                15        0
5    c80bd33   sign-off       +0.353      +2.321      +0.325     +0.109     15        0
===  ========  =============  ==========  ==========  =========  =========  ========  ===

Runs 4 and 5 took the worse of the two corners in each stage's log, so their
rows up to the ECO give one figure for both. The global-route rows are the
first route of each run, before repair; the record Global-route congestion
gives the causes of the overflow. Run 5 repaired timing on its global
routes, which left 15 tracks over, and then routed with no violation.
The record First whole sign-off gives its sign-off.
