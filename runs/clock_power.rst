Clock power at full load
========================

Release 1.0 (run 12) spends 64.0 mW in its standard cells at full load, and
the clock network is the part that its layout decides. ``make targets`` now
measures it with ``scripts/clock_power.tcl`` and ``scripts/clock_power.py``:
the power target's analysis (typical corner, the workload run's activity,
the layout's typical extraction), with each instance's power split by group
and by unit, and each net of the clock network charged to the part of the
tree that drives it. A net's switching power is shared between its wire and
its pins by their capacitance. A layout whose clock buffers the trace never
saw gives each buffer the activity at its input, which on run 12 gives the
trace's own figure (12.316 mW) to the microwatt.

Run 12
------

Figures from the layout of run 12 (``eco.def`` sha256 ``f2273a08fa7e79a7``),
its typical extraction and the workload window of its gate-level run:

.. code-block:: text

   clock_power: group            internal mW  switching mW  leakage mW  total mW
   clock_power: Clock                  3.631         8.592      0.0938    12.316
   clock_power: Sequential            28.088         5.774      0.0047    33.866
   clock_power: Combinational          5.319        12.501      0.0061    17.826
   clock_power: cells                                                     64.009

===================  =========  ==========  =============  ========
Unit                 clock mW   registers   combinational  total mW
===================  =========  ==========  =============  ========
lanes                5.971      22.259      14.866         43.096
channels             2.376      3.797       1.294          7.466
history              0.921      2.989       0.858          4.767
configuration        1.205      1.969       0.017          3.191
estimate             0.675      1.540       0.555          2.770
other units          1.075      1.314       0.231          2.622
===================  =========  ==========  =============  ========

The clock column holds the unit's gates and the tree's buffers whose fan-out
lies in it. The register column is mostly the flops' own clock pins: 28.1 mW
of the sequential group is internal power.

=====================  =====  ===========  =======  =======  ========  =======
Part of the tree       cells  internal mW  wire mW  pins mW  total mW  wire pF
=====================  =====  ===========  =======  =======  ========  =======
leaf buffers           1090   1.610        1.483    2.110    5.204     15.85
branch buffers         413    1.111        1.821    2.104    5.035     16.66
padding buffers        214    0.311        0.358    0.319    0.988     3.73
group gates            91     0.272        0.020    0.051    0.343     0.42
macro buffers, gates   35     0.181        0.154    0.062    0.398     0.83
trunk, taps            6      0.068        0.033    0.016    0.117     0.19
lead chains            17     0.044        0.005    0.027    0.076     0.03
unit gates             5      0.020        0.005    0.015    0.040     0.03
=====================  =====  ===========  =======  =======  ========  =======

A padding buffer drives a single buffer. The tree has 21 levels below the
clock port, with 1,365 of its 1,747 buffers on levels 12 to 16. At the slow
corner the registers' clock arrives 2.478 ns after the port on average (2.064
to 3.074 ns, standard deviation 0.111 ns) and the memories' 1.208 ns (1.117 to
1.402 ns).

Where the power goes:

* 8.5 of the 12.2 mW are spent below the register-group gates, in their own
  subtrees, which run at the gates' activity (0.53 of the clock on average).
  The gates that span a channel (products, reads, writes) cross 1.1 to 1.5 mm
  of the lane array, so their branches carry as much wire (13.7 pF) as their
  leaves (14.9 pF).
* The pins of the leaves' inputs cost as much as the flops' clock pins
  (2.1 mW each), because the leaves are ``sg13g2_inv_4`` to ``sg13g2_inv_16``
  and ``sg13g2_buf_16``, sized for the libraries' slew aim of 83.6 ps.
* Buffers spend far more internal power than inverters of the same drive: 49
  ``sg13g2_buf_8`` took 0.31 mW, 99 ``sg13g2_inv_4`` 0.10 mW.
* 214 padding buffers (1.0 mW) balance the other branches against the
  channels' lead chains and the history's chain.
* Clusters average 6.0 sinks against a limit of 8.

Trials at the clock tree
------------------------

Each idea was judged right after the clock tree, on placement parasitics,
with the workload's activity carried from the gates to their buffers. On
this footing run 12's flow gives 12.874 mW in the clock group and 64.622 mW
of cells, and the routed and extracted layout later read 4 to 5% lower.
Every row keeps the changes above it.

===  ==================================================================  ========  ========  ==========
Row  Change                                                              Clock mW  Cells mW  Setup slow
===  ==================================================================  ========  ========  ==========
--   run 12's flow                                                       12.874    64.622    +0.288
A    leaves aim at 167 ps at the slow corner instead of 83.6 ps          10.513    62.122    -2.288
B    strip taps amid their registers, macro gates at their pins, no      10.367    62.118    -1.545
     lead chain built ahead
C    placement lines registers up by their gated clocks                  10.106    61.902    +0.523
D    stronger alignment, history gate between its memories' pins,        9.862     61.505    -1.023
     lead aimed at 0.95 ns
E    reset trees rebuilt, history gate drives its macro gates itself     9.825     61.544    +0.245
F    tree levels of inverters and the two smallest buffers               9.661     61.530    +0.657
G    a clock pin over 180 ps at the slow corner gets a stronger leaf     9.576     61.556    +0.425
H    clusters up to 250 um across (run 13)                               9.557     61.231    +0.237
I    configuration handler held in the south-west strip (run 14)         9.875     61.453    +0.400
===  ==================================================================  ========  ========  ==========

Row A first showed the miss that rows B and D show too: the recovery paths
from the reset synchronizer to the east strip's registers, through a reset
tree of about 2,000 buffers in chains up to 60 deep that placement repair had
left. Setup repair mended them by rebuffering in run 12's flow, but with any
other tree its full timing took the whole repair back. The reset trees are
now taken out down to the reset pins once the clock tree stands and built
again from the pins' places (row E), and once more if the last electrical
repair, which buffers reset nets against crosstalk, breaks them again.

Tried and dropped:

* A tree of inverters alone: the builder did not reach the root (CTS-0900).
* Clusters at most 80 um across: 1,453 leaves and 10.631 mW.
* A skew limit of 0.3 ns in place of 0.15 ns: the same tree.
* A sink slew limit of 190 ps in the builder: stronger leaves, 10.369 mW.
* A feed of its own for the history gate from the trunk: its memories came
  early and its chain grew to five stages, 10.019 mW, setup +0.001 ns.
* A tap of its own for the configuration handler's registers: 10.183 mW and
  -0.267 ns after the tree.
* Leaves aimed at 181 ps (``CLOCK_LOAD_RATIO`` 1.3) and clusters up to 400 um
  across, on run 14's floorplan: see below.

In run 14 one leaf took the next size of its cell. The sign-off's clock check reads 125 ps at the typical corner
on run 14, against 150 ps.

Runs 13 to 15
-------------

Run 13 is row H taken to the ECO stage, run 14 row I, and run 15 is run 14
with the ECO stage's step that gives each clock leaf the next smaller size
of its cell wherever the register pins that it drives stay under 180 ps at
the slow corner on the extracted wires (405 of 1,021 leaves). Figures from
``make targets`` on each run's final layout, with its own gate-level
workload run:

==========================  =========  =========  =========  =========
Figure                      Run 12     Run 13     Run 14     Run 15
==========================  =========  =========  =========  =========
clock group (mW)            12.316     9.118      9.265      8.966
share of run 12             100%       74.0%      75.2%      72.8%
standard cells (mW)         64.009     59.952     60.248     59.835
share of run 12             100%       93.7%      94.1%      93.5%
sequential group (mW)       33.866     33.068     33.323     33.256
combinational group (mW)    17.826     17.766     17.660     17.613
global route overflow       6          16         1          1
setup slow, sign-off (ns)   +0.449     +0.129     +0.149     +0.461
==========================  =========  =========  =========  =========

The registers' group fell too, so no power moved into their clock pins.
Run 13 met the clock target with the most margin, but its global route
ended 16 tracks over (record Global-route congestion); run 14's
configuration region brought that to one track and cost 0.15 mW of clock
power, which the leaves' last sizing in run 15 won back.

Run 15 by part of the tree (its workload activity, typical extraction):

=====================  =====  ===========  =======  =======  ========  =======
Part of the tree       cells  internal mW  wire mW  pins mW  total mW  wire pF
=====================  =====  ===========  =======  =======  ========  =======
leaf buffers           1021   0.541        1.383    2.109    4.033     13.94
branch buffers         382    0.498        1.809    0.993    3.299     16.19
padding buffers        153    0.175        0.182    0.164    0.520     1.81
group gates            91     0.271        0.016    0.038    0.325     0.42
macro buffers, gates   34     0.171        0.101    0.058    0.329     0.54
trunk, taps, strips    8      0.127        0.108    0.026    0.261     0.58
lead chains            7      0.018        0.011    0.017    0.046     0.06
unit gates             5      0.020        0.010    0.017    0.047     0.05
=====================  =====  ===========  =======  =======  ========  =======

Its tree has 15 levels below the clock port, with 1,191 of its 1,577
buffers on levels 12 to 15. At the slow corner the registers' clock arrives
2.665 ns after the port on average (2.169 to 3.076 ns, standard deviation
0.217 ns) and the memories' 1.245 ns (1.128 to 1.695 ns), on the hand-off's
slow extraction. The registers come 0.19 ns later than in run 12 on
average, because every branch is balanced against the strips' taps and the
history's chain, and their spread is twice run 12's. The least lead of a
memory over its registers is 1.042 ns at the slow corner (the history unit),
against 0.9 ns.

Against run 12 the leaves' internal power fell by two thirds, the branches'
pins by half and the padding by half. The flops' own clock pins (2.1 mW)
and the wire of the branches and leaves (3.2 mW) are now the largest parts.

Run 17 (release 1.1)
--------------------

Run 17 keeps the corridor's east half free of placed cells up to the global
route (record Global-route congestion), so that its global route ends with
no overflow. The registers that stood there went into the corridor's west
half and the middle channel, and its tree spends more. Figures from ``make
targets`` in the clean checkout of 1e78d17, with run 17's own gate-level
workload run:

==========================  =========  =========  =========
Figure                      Run 12     Run 15     Run 17
==========================  =========  =========  =========
clock group (mW)            12.316     8.966      9.430
share of run 12             100%       72.8%      76.6%
standard cells (mW)         64.009     59.835     60.214
share of run 12             100%       93.5%      94.1%
sequential group (mW)       33.866     33.256     33.336
combinational group (mW)    17.826     17.613     17.449
global route overflow       6          1          0
setup slow, sign-off (ns)   +0.449     +0.461     +0.473
==========================  =========  =========  =========

The clock group misses the goal of 75% and is listed as open; the cells
meet theirs, and the registers' group stays below run 12's. Run 17 by part
of the tree:

=====================  =====  ===========  =======  =======  ========  =======
Part of the tree       cells  internal mW  wire mW  pins mW  total mW  wire pF
=====================  =====  ===========  =======  =======  ========  =======
leaf buffers           1071   0.565        1.469    2.110    4.144     14.79
branch buffers         394    0.514        2.063    1.018    3.595     18.33
padding buffers        187    0.209        0.164    0.201    0.575     1.71
group gates            91     0.271        0.016    0.035    0.322     0.30
macro buffers, gates   34     0.171        0.108    0.058    0.335     0.58
trunk, taps, strips    8      0.127        0.118    0.025    0.271     0.63
lead chains            6      0.016        0.001    0.019    0.036     0.01
unit gates             5      0.020        0.010    0.017    0.047     0.05
=====================  =====  ===========  =======  =======  ========  =======

Against run 15 the branches' wire grew by 2.1 pF (0.25 mW) and the leaves'
by 0.9 pF (0.09 mW), and 34 more padding buffers stand in the tree, which
has 18 levels below the clock port where run 15's had 15 (149 buffers on
level 16 and 13 on levels 17 and 18). The rise is spread over most units'
trees rather than one branch: summed by the first clock gate above each
net (both layouts on run 17's workload activity), the middle channel's
unit gate added 0.06 mW, the product gate of its lanes 0.05 mW, and 14
other gates 0.01 to 0.03 mW each, as the whole placement moved. At the slow corner the
registers' clock arrives 2.644 ns after the port on average (2.197 to 3.084
ns, standard deviation 0.194 ns) and the memories' 1.265 ns (1.174 to 1.737
ns), and the least lead of a memory over its registers is 1.060 ns (the
history unit), against 0.9 ns.

Run 23 (release 1.2.1)
----------------------

Release 1.2.1 first took run 22, the 150 MHz layout, timed at 133.33 MHz.
Its clock group read 9.773 mW at full load (79.4%) in the release run of
e5fd7db, more than release 1.2's listed 9.438 mW. Against run 17 the
branches held 43 more buffers and 0.6 pF more wire (+0.24 mW) and the
padding 55 more buffers (+0.23 mW); the tree builder had built the register
tree a second time after the history unit's lead took three stages, and the
28 port-register buffers spent 0.11 mW.

A layout of the same RTL by the flow at 7.5 ns does not spend less: judged
right after the clock tree on placement estimates with run 22's workload
activity (this record's footing for trials), its clock group read 10.819 mW
against run 22's 10.523 mW, and its global route ended one track over at
727 um, 1066 um. The tree's size is what the clock leaves: the ECO stage took
a leaf one size down only where its register pins stayed under 0.18 ns at
the slow corner, and no branch at all, while run 22's worst register clock
pin read 0.187 ns at the slow corner on the ECO's scaled extraction and
117 ps at the sign-off's typical corner, against 150 ps. Each limit below
was judged on run 22's routed layout with every cell of the tree builder
taking the next smaller size, a round at a time, while every clock pin below
it stays under the limit, on placement estimates against run 22's 10.371 mW
on the same footing, with timing on the ECO's scaled extraction before any
repair (run 22: setup 0.780 ns at the slow corner, hold 0.103 ns at the
fast):

=====================  =============  ========  ==============================
Change on run 22       cells smaller  Clock mW  after it (ns)
=====================  =============  ========  ==============================
leaves alone, 0.18 ns  23             --        setup slow 0.780, hold fast 0.094
every cell, 0.18 ns    170            10.177    setup slow 0.737, hold fast 0.073
leaves alone, 0.20 ns  276            10.224    setup slow 0.768, hold fast 0.091
every cell, 0.20 ns    461            9.951     setup slow 0.601, hold fast 0.031
every cell, 0.21 ns    613            9.837     setup slow 0.609, hold fast 0.027
every cell, 0.22 ns    750            9.745     setup slow 0.593, hold fast 0.023
=====================  =============  ========  ==============================

The stage ``flow/clock_power_eco.tcl`` takes 0.21 ns
(``CLOCK_POWER_PIN_SLEW``): 229 pins near the root, driven by the
hand-placed cells, were over it before and may not get worse. Its first run
made 592 cells smaller, and the registers' mean arrival at the slow corner
moved from 2.566 to 2.780 ns on the ECO's extraction while the port
registers moved less: the west edge's came 0.337 ns ahead of the mean. The
stage now gives the port registers' leaves a ``sg13g2_buf_2`` a round at a
time while they lead by more than 0.2 ns (``CLOCK_ECO_PORT_AIM``), as the
tree stage does: 14 buffers in two rounds, after which the ECO stage's
repair, routing and fill run at 7.5 ns. Hold repair at the fast corner took
1,480 more hold buffers than run 22 (3,504 in all, 2.83% of the cell area).

Run 23 is that layout (``eco.def`` sha256 ``f1bf3280e69a4f45``). Figures
from ``make GRADE=133 targets`` on it in the working build, with its own
gate-level workload run:

==========================  =========  ==================  =========
Figure                      Run 18     Run 22 at 7.5 ns    Run 23
==========================  =========  ==================  =========
clock group (mW)            9.438      9.773               9.246
share of run 12             76.6%      79.4%               75.1%
standard cells (mW)         60.234     61.009              60.651
share of run 12             94.1%      95.3%               94.8%
sequential group (mW)       --         33.839              33.757
combinational group (mW)    --         17.397              17.647
setup slow, sign-off (ns)   +0.473     +0.860              +0.693
hold fast, sign-off (ns)    +0.082     +0.075              +0.070
==========================  =========  ==================  =========

Run 23 by part of the tree:

=====================  =====  ===========  =======  =======  ========  =======
Part of the tree       cells  internal mW  wire mW  pins mW  total mW  wire pF
=====================  =====  ===========  =======  =======  ========  =======
leaf buffers           1054   0.478        1.297    2.114    3.888     13.12
branch buffers         437    0.450        2.186    0.840    3.476     19.01
padding buffers        256    0.284        0.290    0.184    0.758     2.55
group gates            91     0.272        0.026    0.043    0.341     0.33
trunk, taps, strips    8      0.128        0.117    0.025    0.269     0.62
macro buffers, gates   34     0.173        0.110    0.058    0.341     0.59
unit gates             5      0.020        0.010    0.019    0.049     0.05
lead chains            3      0.008        0.000    0.003    0.011     0.00
=====================  =====  ===========  =======  =======  ========  =======

Against run 22 the leaves' internal power fell by 0.09 mW and the pins that
they and the branches drive by 0.25 mW; the 14 new port buffers count with
the padding. The clock group stays 9 uW over the goal of 75% (9.237 mW), a
miss listed open at 9.246 mW, which the clock-power script now holds as a
bound. At the sign-off's typical corner the worst register clock pin reads
136 ps against 150 ps, and the port registers of each edge come 0.218 ns at
most from the mean (slow corner, east edge) on the port-skew target. The
registers' clock arrives 2.987 ns after the port on average at the slow
corner (2.190 to 3.479 ns), 0.22 ns later than in run 22, and the least
memory lead is 1.376 ns (the history unit).
