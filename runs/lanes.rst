Choice of LANES
===============

The number of lanes is free within 12 to 14. It was set from the first
synthesis of the full RTL to the count nearest the 30,000-cell estimate of
the plan. Every count is the synthesized netlist at 7.5 ns with registers kept
one to one, before scan, the clock tree and any repair. The 14 memories
count as cells.

First synthesis
---------------

The first synthesis held every updated coefficient word for one slot in a
16-stage hold per lane before its write-back.

======  ========  ===========  ==========
LANES   RTL       Cells        Registers
======  ========  ===========  ==========
12      1c8a899   51,436       12,397
14      1c8a899   59,192
======  ========  ===========  ==========

Both lie far above 30,000, and 12 lies nearest, so ``LANES = 12``. The count
at 13 was not taken, since it can only fall between the two.

After the write-back change
---------------------------

Writing each word back five cycles after its read (commit c80bd33) removed
the hold. All three sizes were synthesized again:

======  ========  ===========  ==========  ============================
LANES   RTL       Cells        Registers   Estimated slack (ns)
======  ========  ===========  ==========  ============================
12      c80bd33   46,312       6,590       +0.14
13      c80bd33   50,411       7,235       +0.19
14      c80bd33   53,998       7,793       +0.15
======  ========  ===========  ==========  ============================

``LANES = 12`` stands. The slack is synthesis' own estimate of the layout
with ideal clocks.

Why the count exceeds the estimate
----------------------------------

Of the 46,312 cells at 12 lanes, 6,590 are flops and 115 are clock gates.
The rest, about 39,600, is logic, which holds the arithmetic of the 48 lanes
(the products of coefficient and symbol level, the adder tree and the
block-LMS update with its rounding and saturation). The kit has no full-adder
cell, so every adder bit is built of several xor, two-input and
and-or-invert gates (4,465 xor and xnor cells in all). The netlist is flat, so
the share of each unit was not counted. The cell area of 0.70 mm2 before scan
is close to the 0.6 mm2 that the plan's outline assumed, so the excess over
the estimate lies in the number of cells more than in their area.
