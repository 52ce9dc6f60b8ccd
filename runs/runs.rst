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
6    c4f3e6f   detailed placement    -0.050    -0.090    -0.632     0.0992    --    2,198,763
7    eae8166   detailed placement    +0.070    0.000     -0.617     0.0991    --    2,194,007
9    a40ccf4   detailed placement    +0.124    0.000     -0.615     0.0991    --    2,197,912
10   a40ccf4   detailed placement    +0.002    0.000     -0.634     0.0932    --    2,210,201
===  ========  ====================  ========  ========  =========  ========  ====  ============

Area counts cells and the 14 memories. Run 2 is run 3's placement without
the setup repair; ``placement_setup_repair.rst`` records the comparison.
From run 4 the write-back change (c80bd33) has shrunk the design to 46,312
cells, and the outline, derived at 53% utilization and 1.6:1, to a core of
2571.8 x 1606.5 um. Run 4's worst path was a single configuration read word
whose last gate drove a long wire. Run 5 has no rows in the column gap beside
the macros, and its placement met setup. Run 6 was synthesized from the
working tree between c4f3e6f and eae8166, whose RTL changes touched checks and
the BIST only; run 7 is the RTL of eae8166. Run 6 missed setup by 0.05 ns at
three BIST collar compares, which the tree stage's repair closed.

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
6    c4f3e6f   clock tree     +0.538      +2.148      +0.161     +0.100     --        --
6    c4f3e6f   global route   +0.630      +2.230      -0.097     -0.028     0         --
6    c4f3e6f   ECO            +0.433      +2.280      +0.322     +0.108     0         0
6    c4f3e6f   sign-off       +0.373      +2.354      +0.322     +0.100     0         0
7    eae8166   clock tree     +0.415      +2.019      +0.237     +0.100     --        --
7    eae8166   global route   +0.552      +2.342      +0.107     -0.023     0         --
7    eae8166   ECO            +0.595      +2.126      +0.326     +0.110     0         0
7    eae8166   sign-off       +0.219      +2.059      +0.326     +0.109     0         0
8    a40ccf4   clock tree     +0.389      +2.075      +0.217     +0.101     --        --
8    a40ccf4   global route   +0.626      +2.270      +0.090     -0.032     0         --
8    a40ccf4   ECO            +0.593      +2.340      +0.326     +0.110     0         0
9    a40ccf4   clock tree     +0.793      +2.142      +0.201     +0.100     --        --
9    a40ccf4   global route   +0.643      +2.263      +0.134     +0.034     0         --
9    a40ccf4   ECO            +0.642      +2.237      +0.326     +0.110     0         0
9    a40ccf4   sign-off       +0.317      +2.254      +0.326     +0.109     0         0
10   a40ccf4   clock tree     +0.288      +1.989      +0.252     +0.097     --        --
10   a40ccf4   global route   +0.430      +2.357      -0.014     -0.091     6         --
10   a40ccf4   ECO            +0.576      +2.379      +0.270     +0.097     6         0
10   a40ccf4   sign-off       +0.416      +2.436      +0.224     +0.098     6         0
11   a40ccf4   ECO            +0.591      +2.377      +0.273     +0.100     6         0
12   a40ccf4   ECO            +0.591      +2.377      +0.273     +0.100     6         0
12   a40ccf4   sign-off       +0.449      +2.422      +0.230     +0.101     6         0
13   a40ccf4   clock tree     +0.237      +1.807      +0.191     +0.100     --        --
13   a40ccf4   global route   +0.412      +2.187      -0.040     -0.117     16        --
13   a40ccf4   ECO            +0.601      +2.116      +0.287     +0.102     16        0
13   a40ccf4   sign-off       +0.129      +2.173      +0.282     +0.057     16        --
14   a40ccf4   clock tree     +0.400      +1.953      +0.155     +0.100     --        --
14   a40ccf4   global route   +0.512      +2.249      -0.095     -0.016     1         --
14   a40ccf4   ECO            +0.590      +2.297      +0.301     +0.101     1         0
14   a40ccf4   sign-off       +0.149      +2.256      +0.287     +0.087     1         --
15   a40ccf4   ECO            +0.603      +2.275      +0.308     +0.099     1         0
15   a40ccf4   sign-off       +0.461      +2.251      +0.251     +0.090     1         0
16   a40ccf4   clock tree     +0.496      +1.977      +0.193     +0.100     --        --
16   a40ccf4   global route   +0.479      +2.246      -0.075     -0.049     0         --
16   a40ccf4   ECO            +0.461      +2.155      +0.129     +0.095     0         0
17   a40ccf4   clock tree     +0.401      +1.883      +0.186     +0.100     --        --
17   a40ccf4   global route   +0.192      +2.201      -0.070     -0.044     0         --
17   a40ccf4   ECO            +0.588      +2.257      +0.293     +0.101     0         0
17   a40ccf4   sign-off       +0.473      +2.286      +0.243     +0.085     0         0
18   patched   memory hold    +0.588      +2.314      +0.293     +0.097     0         0
19   grade     clock tree     +0.063      +1.259      +0.187     +0.100     --        --
19   grade     global route   -0.003      +1.589      -0.142     -0.018     0         --
19   grade     ECO            +0.225      +1.438      +0.282     +0.101     0         0
19   grade     sign-off       -0.060      +1.394      +0.225     +0.093     0         0
20   grade     ECO            +0.087      +1.424      +0.212     +0.101     0         0
20   grade     sign-off       -0.177      +1.346      +0.194     +0.091     0         0
21   grade     ECO            +0.125      +1.592      +0.213     +0.101     0         0
21   grade     sign-off       +0.174      +1.578      +0.194     +0.093     0         0
22   mended    clock tree     +0.060      +1.220      +0.196     +0.100     --        --
22   mended    global route   +0.198      +1.631      -0.238     -0.055     0         --
22   mended    ECO            -0.054      +1.492      +0.222     +0.103     0         0
22   mended    sign-off       +0.026      +1.503      +0.216     +0.084     0         0
23   mended    clock power    +0.604      +2.349      +0.265     +0.102     0         0
23   mended    sign-off       +0.693      +2.330      +0.261     +0.070     0         0
===  ========  =============  ==========  ==========  =========  =========  ========  ===

Runs 4 and 5 took the worse of the two corners in each stage's log, so their
rows up to the ECO give one figure for both. The global-route rows are the
first route of each run, before repair; the record Global-route congestion
gives the causes of the overflow. Run 5 repaired timing on its global
routes, which left 15 tracks over, and then routed with no violation. From
run 6 each stage logs both corners, and timing repair after the tree waits
for the ECO stage's extracted wires. Run 6's ECO repaired setup to 0.35 ns on
the flow's extraction, and its sign-off row is the slack and electrical
checks alone. Run 7's ECO repairs setup to 0.6 ns. Run 7's whole sign-off
failed only the clock skew at two port registers of the history unit (0.89 ns
against 0.5); the record Clock tree and macro lead gives the cause. Run 8
keeps run 7's placement, since a40ccf4 added only a check and synthesis gave
the same netlist, and builds the tree anew with Metal3 keeping 0.3 of its
tracks. Run 8's slack, electrical and clock checks passed, and its whole
sign-off was stopped for run 9, whose global placement ends with a
legalization: at the outline of c80bd33 the placer had left about 950 cells
in the macros' halos, which the landing check's floorplan test refuses. Run
9 passed the whole sign-off; the record Sign-off of run 9 gives its figures.
The record First whole sign-off gives run 5's sign-off. ``make signoff``
from a clean checkout of db0c20f rebuilt run 9's DEF byte for byte and
ended in SIGNOFF PASS; the record make signoff from a clean checkout gives
it.

Run 10 keeps the netlist and the outline and changes the floorplan: the port
registers are held near their pins and the residual and estimate units in
the east strip by placement regions, the supply spines are centred on their
taps, the memory inputs get no blanket diode, and the ECO stage repairs the
rerouted wires' capacitance in a second round; the record Port registers
and the east strip gives the regions, and Antenna diodes at the memory
inputs the diodes. Its global route leaves 6 tracks over at the west
corners of the middle channel, which the detailed route clears. Run 10's
whole sign-off failed only the PDK's global density of Activ (33.2%
against 35%) and of TopMetal2, which the chip owns. Run 11 is run 10 with
decap cells in the cell fill, placed before each detailed route, for the
Activ density; up to the global route it is run 10. Its sign-off was
stopped when a tie cell was found without a load. Run 12 is run 11 with the
ECO stage also taking out tie cells that drive nothing, and is the release
layout. Its whole sign-off, with the PDK's density rules on, passed every
check but the global TopMetal2 density (record Sign-off of run 12). The
density rules were then left to the chip, which owns TopMetal2, and release
1.0 is run 12 signed off without them (record make signoff from a clean
checkout).

Runs 13 and 14 build the clock tree for power (record Clock power at full
load). Run 13 is the flow of 0986901 with its global-route allowance lifted
on the command line: placement now lines registers up by their gated
clocks, and its global route ended 16 tracks over at the middle channel's
west mouth. Its sign-off row is the slack, electrical and clock checks
alone, and its target scripts were run on it. Run 14 adds the configuration
handler's placement region and Metal3's lower reserve (e76e9a8), which
bring the global route to one track over; its sign-off row is the slack,
electrical and clock checks alone. Run 15 is run 14 with the ECO stage
sizing 405 clock leaves one size down on the extracted wires (d305d93); up
to the detailed route it is run 14. Its whole sign-off passed with the
figures recorded (``signoff.csv``), and it is release 1.1, whose sign-off
from a clean checkout is recorded in make signoff from a clean checkout.

Runs 16 and 17 keep the corridor's east half, from the corridor's middle to
the west lane column over the core's whole height, free for the wires
between the channels and into their west mouths (record Global-route
congestion). Run 16 (b20d2bd) did it with a partial blockage of 40%, which
the placement's legalization emptied of cells and the fill skipped; its
sign-off was stopped in the metal fill. Run 17 (87a9cb4) held the band as a
full placement blockage up to the global route, which took it away before
the fill. Both global routes ended with no overflow, but run 17's clock tree
spent 9.430 mW at full load, 76.6% of release 1.0's against at most 75%, and
its ``make signoff`` stopped at that target. Nine more layouts with the
band spent 9.282 to 9.694 mW, so the band was first taken out of the flow
again. Since release 1.1 asks for a global route with no overflow and no
allowance, and lets a power goal stay open after three attempts, the band
went back into the flow (1e78d17), the clock-tree goal was listed as
missed, and five more layouts and five global routes were tried beside the
release run (record Global-route congestion). Run 17 is release 1.1: from
a clean checkout of
1e78d17, ``make signoff`` rebuilt its DEF byte for byte, and its whole
sign-off passed with the figures recorded; its sign-off row comes from
that run.

Run 18 is release 1.2: run 17's routed database after the memory hold ECO
(``make memhold``), which gates each memory's four enables with
``test_mode`` as ``eco/memory_hold.patch`` does in a copy of the RTL of
a40ccf4 (RTL column: patched). It adds 67 cells in the fill of run 17's
rows and moves no start cell; its incremental global route ends with no
overflow and allows none, and its detailed route with no violation. The
record Memory hold ECO gives the cells, nets and paths, and the first
layout of the ECO, whose single ``test_mode`` trunk failed the sign-off's
slew limit.


Runs 19 to 21 are the 150 MHz grade: the RTL with the memory hold patch
(RTL column: grade) synthesized at 6.666 ns and laid out by release 1.1's
flow in the same outline, pins and floorplan (``GRADE=150``). Run 19 is
that flow unchanged; its sign-off's timing checks missed by 0.060 ns at one
scan input, which the ECO stage had timed better. Runs 20 and 21 keep run
19's route and change only the ECO stage: run 20 scales each corner's
capacitance as the sign-off does, run 21 also reads the constraints again on
the extracted wires, so that every port budget counts from the sign-off's
reference register. Run 21 is release 1.3. Its sign-off rows are the timing
checks alone; the record The 150 MHz grade gives the first look at run 18
timed at 6.666 ns, the failing paths and the fixes.

Run 22 is the layout of releases 1.2.1 and 1.3.1: the RTL with the memory
hold patch and the mend of the BIST status and of repeated events (RTL
column: mended), synthesized, placed and routed at 150 MHz with the flow of
the record The layout of releases 1.2.1 and 1.3.1, which also gives the
layouts that stopped before it. Its sign-off row is the 150 MHz timing
(``--only slack,clocks,electrical`` on the working build); timed at
133.33 MHz the same layout keeps +0.860 ns of setup at the slow corner.

Run 23 is the layout of release 1.2.1: run 22 after the clock-power ECO of
the 133.33 MHz grade (``make GRADE=133 clock-power-eco``), which makes the
tree's cells smaller where the clock pins below them allow, buffers the port
registers' leaves that then lead the mean arrival, and repairs, routes and
fills at 7.5 ns (record Clock power at full load). Its rows are timed at
7.5 ns: the clock-power row is the stage's last report on its scaled
extraction, and the sign-off row is ``--only slack,clocks,electrical`` on the
working build. Release 1.3.1 keeps run 22.
