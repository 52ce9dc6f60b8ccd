Metal fill of run 9
===================

The block drops into the chip unchanged, so it carries its own metal fill.
``scripts/metal_fill.py`` adds fill boxes to the streamed GDS on the kit's
filler datatype (22) of Metal1 to Metal5 and TopMetal1. The boxes are drawn
as plain shapes in the design's top cell (``harlane_ec``), with no wrapper
cell and no new cell, and nothing is drawn on a device layer or on
TopMetal2, which stays free for the chip. ``flow/fill.mk`` makes the filled
GDS from the streamed one. This record covers the run-9 GDS, the signed-off
layout (GDS sha256 ``fb70e0f7...``). Its filled GDS was written by a working
copy of the fill script whose output equals that of the script as committed
at 482762c, shape for shape under KLayout's layout diff.

Method
------

The free area of each layer is found in tiles of 200 um on four threads. It
is the die, less an edge margin, less every drawn, pin, no-fill and slit
shape of the layer through the whole hierarchy sized by the layer's space,
less TRANS and NoMetFiller. Boxes are then placed with KLayout's
``fill_region``, the largest size first, each later size filling what the
earlier ones left. Each free-area polygon gets its own pattern, so where two
polygons meet at a corner their boxes can come closer than the fill space.
One box of each such pair is taken out (195 on Metal2, 101 on Metal4, 66 on
Metal3 and 2 on Metal5 in this run), as is any box off the 5 nm grid (none
here). The settings of run 9 were:

==========  ===================================  =========  ==========  ========  =======
Layer       Boxes (um), largest first            To wiring  Fill space  Die edge  Boxes
==========  ===================================  =========  ==========  ========  =======
Metal1      5 x 2, 2 x 2, 1 x 1                  0.5        0.5         1.0       161,274
Metal2      5 x 5, 2.5 x 2.5, 1 x 1              0.5        0.6         1.0       156,668
Metal3      5 x 5, 2.5 x 2.5, 1.2 x 1.2          0.6        0.8         1.0        87,776
Metal4      5 x 5, 2.5 x 2.5, 1.2 x 1.2          0.7        0.8         1.0       140,160
Metal5      5 x 5, 2.5 x 2.5                     0.8        1.0         1.0        77,394
TopMetal1   10 x 10, 5 x 10, 10 x 5, 5 x 5       3.05       3.05        3.05       15,252
==========  ===================================  =========  ==========  ========  =======

Metal3 has since moved to Metal2's settings (0.5 um to the wiring, 0.6 um
between boxes, 1 um smallest box). The flow's own fill of a later layout
(its log of 00:27 on the day of this record) read Metal3 at 35.92%, within a
point of the minimum. On a layout that the flow then built from the working
tree, with decap cells in the cell fill and no commit of its own, the new
settings gave Metal3 38.04% (35.92% had been read with the old ones on the
earlier layout), the own check passed and the deck's fill tables gave no
marker. The sign-off run below used the run-9 settings in the table.

Distances are in um. The kit's limits are 0.42 um from fill to its own
metal and between fills (3.0 um on TopMetal1), fill widths of 1 to 5 um
(5 to 10 um on TopMetal1), and 1.0 um to TRANS (4.9 um on TopMetal1), which
the fill also keeps. Metal1 and Metal2 (now Metal3 too) stand only 0.5 um
off the wiring, because wider keep-outs leave them under the 35% global
minimum: between the cell rails (0.44 um wide every 3.78 um) a band of about
2.3 um is free for Metal1. The upper metals stand further off to keep
coupling down.

The memories carry their own metal on Metal1 to Metal4, so fill on those
layers keeps out of each memory's outline by the layer's space, and the
memories' own metal counts towards the density. A memory has no Metal5 or
TopMetal1, so fill on those layers runs over the memories and keeps its
distance from the supply straps and signal wires there like anywhere else.

Densities
---------

Densities were read with ``scripts/fill_density.py``, which takes the deck's
800 um windows at a 400 um step, with the extra row and column on the upper
and right edges (24 windows here), because the deck prints only the windows
that fail. It agrees with the deck to 0.01 points on the metals and on every
failing window. The kit's deck reads Activ 0.03 points higher (33.17%), since
this script merges overlapping Activ shapes first.

Global density, in percent of the die:

==========  ======  =====  =======  =======
Layer       Before  After  Minimum  Maximum
==========  ======  =====  =======  =======
Activ       33.14   33.14  35       55
GatPoly     22.81   22.81  15       none
Metal1      26.37   40.41  35       60
Metal2      17.37   37.47  35       60
Metal3      21.29   37.69  35       60
Metal4      17.95   41.24  35       60
Metal5      11.57   39.19  35       60
TopMetal1   18.06   53.63  25       70
TopMetal2    0.00    0.00  25       70
==========  ======  =====  =======  =======

Lowest and highest density of the 24 windows, in percent:

==========  ==============  ===============  =============  ==============  =======  =======
Layer       Lowest before   Highest before   Lowest after   Highest after   Minimum  Maximum
==========  ==============  ===============  =============  ==============  =======  =======
Activ       31.10           36.50            31.10          36.50           25       65
Metal1      19.83           32.31            36.54          45.53           25       75
Metal2       9.33           28.71            29.05          46.32           25       75
Metal3      11.14           34.70            29.75          43.20           25       75
Metal4       9.50           31.25            34.38          44.73           25       75
Metal5       8.97           15.33            35.02          43.59           25       75
==========  ==============  ===============  =============  ==============  =======  =======

The kit's density deck was run before and after
fill with ``run_drc.py --density_only --density_thr=4``. Before fill it
broke 13 rules, every metal's global and window minimum, TM1.c, TM2.c and
AFil.g. After fill only two remain:

.. code-block:: text

   Activ      Density % = 33.17%  [Min = 35.00%,  Max = 55.00%]
   Metal2     Density % = 37.47%  [Min = 35.00%,  Max = 60.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
   Violated rules are : {'TM2.c', 'AFil.g'}

The deck's fill tables (``metalnfiller`` and ``topmetal1filler``, rules
MFil.c, MFil.a2, TM1Fil.c and TM1Fil.a1) gave no marker on the filled GDS.

Own check
---------

``scripts/check_fill.py`` holds the filled GDS to the streamed one. The
output must have the same cells, instances and shapes as the input (compared
with KLayout's layout diff once the new fill is taken out), no new shape on
TopMetal2, and fill boxes of the kit's sizes on the 5 nm grid, inside the
die, 0.42 um from each other (3.0 um on TopMetal1), 0.42 um clear of every
drawn and pin shape of their layer (3.0 um on TopMetal1) and, on Metal1 to
Metal4, 0.42 um clear of each memory outline. On the run-9 fill it passed:

.. code-block:: text

   PASS topmetal2: no shape added on TopMetal2
   PASS wiring: 270 cells, their instances and shapes equal the input's
   PASS Metal2: 156668 boxes, 844123 um2, clear of the macros and the wiring by 0.42 um
   PASS TopMetal1: 15252 boxes, 1494200 um2, clear of the wiring by 3.0 um

``make fill-check-case`` fills a small block (``scripts/fill_case.py``) and
plants four faults in copies of the result: a TopMetal2 fill box, a Metal2
box inside the memory outline, a Metal3 box across a wire and a removed
Metal2 wire. The check refuses each of them:

.. code-block:: text

   FAIL topmetal2: the top cell's shapes on 134/22 differ from the input's
   FAIL Metal2: 1 boxes inside or within 0.42 um of a macro outline, such as (90,140;92,142)
   FAIL Metal3: 1 fill pairs under 0.42 um apart, such as at (100.172,33.6;101.628,34); 1 boxes
        touch the layer's shapes or stand under 0.42 um from them, such as at (99.6,34;104.6,40.8)
   FAIL wiring: the output differs from the input besides the fill: fill_case 10/0: box shapes differ

The TopMetal2 case also fails the wiring check, since layer 134/22 is new.

Sign-off DRC and LVS
--------------------

The filled GDS went through the sign-off's DRC and LVS once, with a
run-time copy of the sign-off configuration whose files are run 9's DEF and
netlist and the filled GDS, and with ``[decks] density = true``:

.. code-block:: text

   signoff run /var/cache/harlane-ec/build/h_fill/fill.toml --only drc,lvs --out build/signoff/h_fill

LVS passed with the fill in place. DRC ran the kit's main and extra rules
(862) and its density deck. Every rule passed except the two density rules
that the fill cannot meet:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 795 s
   FAIL  drc          3 of 5 items passed, 2778 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1295.28, 810.81) in harlane_ec
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1295.28, 810.81) in harlane_ec

LVS reported 0 shorts, 0 opens and 0 devices or device layers outside the
netlist's cells, and compared 196,356 instances, 57,900 nets and 105 ports.
The memories stay black boxes to both.

Time
----

==========================================  ==============  ===========
Step                                        Wall time       Memory
==========================================  ==============  ===========
Fill (``metal_fill.py``, 4 threads)         65 to 93 s      0.6 GB
Own check (``check_fill.py``)               44 to 65 s      0.6 GB
Own densities, 9 layers                     68 to 83 s      not read
``make fill`` (all three)                   3.6 min         not read
Kit density deck, 4 threads                 9.8 min         1.3 GB
Kit fill tables, 4 threads                  2.2 min         1.1 GB
Sign-off DRC and LVS                        46 min          not read
==========================================  ==============  ===========

The spread is the load of the shared machine; the longer figures were taken
while the sign-off run was going.

Open
----

TM2.c (TopMetal2 global density at least 25%) cannot be met by the block,
because TopMetal2 belongs to the chip and the block must leave it empty. With
``density = true`` the sign-off fails TM2.c on the block alone. The density
rules are therefore left to the chip from run 12 on (section Run 12).

AFil.g (Activ global density at least 35%) fails at 33.17%, about 77,000 um2
short, with or without metal fill. The fill cells (``sg13g2_fill_*``, 2.13 mm2
of the die) are 34 to 37% Activ and the decap cells about 50%
(``sg13g2_decap_8``: 6.36 um2 in 12.7 um2), so decaps in about 0.6 mm2 of the
filler area should close the gap. They would be inserted before detailed
routing, where the sign-off's closing notes (Power) find IHP's M1.b clean.
Activ fill outside every cell outline (1.1 um off each outline and 1 um
inside the die) came to 1.64 points in a trial placement of the kit's 3.4 um
squares at a 5 um pitch, which is not enough on its own, and the sign-off's
LVS item on device layers outside the netlist's cells may refuse it. On the
working-tree layout named above, with decap cells in the cell fill, the own
density script read Activ at 37.93% (window 35.84 to 40.11%).

Not checked: the fill is not in the sign-off's extraction, which reads the
DEF, so the coupling of fill to wires as close as 0.5 um (Metal1, Metal2) is
in no slack figure. Metal2 has the least margin, 2.5 points over its global
minimum and 4 points over its window minimum, so a new layout with denser
Metal2 wiring can drop under it. The make rule then stops on the density
check. The fill keeps 1 um (3.05 um on TopMetal1) inside the die edge, so chip
wiring that ends at the block's edge still keeps the kit's fill spaces.

Run 12
------

Run 12, the release layout, fills the rows with decap cells and the metals
with this fill (``make gds``, the fill rule of f66706a and the Metal3 spacing
of b76f513). Its fill rule passed, and the sign-off of run 12, the one run
with the PDK's density rules on, passed every density rule but TM2.c, the
global TopMetal2 density. The density rules are chip rules, since each
judges a layer over the whole GDS, so they are not part of the block's
sign-off after run 12. DRC and LVS still read the fill. Global and
lowest-window densities in %:

===========  ============  ===========  ==========
Layer        Global        Lowest       Limits
                           window       global
===========  ============  ===========  ==========
Metal1       41.82         39.72        35 to 60
Metal2       36.81         29.37        35 to 60
Metal3       38.04         30.64        35 to 60
Metal4       40.53         35.49        35 to 60
Metal5       38.06         32.53        35 to 60
TopMetal1    53.78         --           25 to 70
Activ        37.96         --           35 to 55
TopMetal2    0.00          --           25 to 70
===========  ============  ===========  ==========

Activ is the PDK density deck's figure, the metals the own script's; the
deck read the metals within 0.02 points of these (record Sign-off of run 12).

The block leaves TopMetal2 empty over its 4.20 mm2, so the chip must reach
the 25% global TopMetal2 density with its own feed straps, grid and fill,
counting the block's area as empty, and run the PDK's density rules on the
whole chip GDS with the block in place. The
fill script broke twice in four runs with four threads, inside the tiling
processor (``vector::_M_range_insert``), while its Python receiver inserted
into a region; 2e8a809 lets the processor write the region itself, and three
runs since gave run 12's fill shape for shape.

Free area on four threads
-------------------------

From a clean checkout with an empty build, ``make signoff`` stopped at the
fill of run 17's streamed GDS, in the free area of Metal1 on four threads:

.. code-block:: text

   ERROR: Worker thread: vector::_M_range_insert

The same command then passed twice, with four threads and with one, so
2e8a809 had not removed the break.

The tiling processor hands every worker the region of a variable in place,
not a copy. An expression that inserted into a variable's region changed the
caller's region, and crashed on four threads. The free area added the macro
keep-out, a variable, to each tile's keep-out (``... + nofiller + macros``),
and that addition is not thread-safe when the region is shared. Outputs are
delivered on the main thread (a Python receiver saw no other thread), so
neither the Python receiver nor the region output of 2e8a809 was the cause.
A stand-alone case with the free-area expression of the fill on a synthetic
layout of 1,250 tiles of 20 um gave these results:

=================================  =======  ======  =====
Area and keep-out given as         Threads  Runs    Broke
=================================  =======  ======  =====
Variables (the fill of 2e8a809)    4        200     7
Variables                          1        40      0
Inputs (the fill now)              4        500     0
=================================  =======  ======  =====

Every break printed the message above, and the runs that passed gave the
same free area as the first. On run 17's own data the break was not seen
again: 20 Metal1 fills with the committed script on four threads all passed.

The die area and the macro keep-out now go into the processor as inputs, so
each tile gets its own copy of the shapes. The fill keeps
``FILL_THREADS = 4``. The processors of ``check_fill.py`` and
``fill_density.py`` hold no region variable (their variables are integers
and a box, and the fill boxes are an input), and stand-alone cases of their
expressions on four threads passed 150 and 100 runs, so both scripts keep
their threads.

The change costs no measurable time. The free area of the six layers of run
17 was timed in one process, old and new script taking turns, four times
each on four threads. The old script took 43.8 to 49.4 s (46.9 s mean) and
the new one 45.5 to 49.0 s (47.4 s mean). One thread would have cost about
107 s a fill (147.1 s against 40.2 s on four threads). The machine was
shared with other jobs during these runs, which is also why the full fills
below took 167 s and 177 s.

The fill of the changed script was compared with the released fill of run
17 (``build/flow/eco``, made by the script of 2e8a809) and of run 18, release
1.2 (``build/memhold/eco``, built from a clean checkout of 10644e2), each
filled from its own streamed GDS:

.. code-block:: text

   python3 scripts/metal_fill.py --input RUN/harlane_ec_streamed.gds --output RUN/new.gds \
       --top harlane_ec --threads 4
   python3 scripts/gds_xor.py RUN/new.gds RUN/harlane_ec.gds --top harlane_ec --all --threads 4

``scripts/gds_xor.py`` reads both GDS with KLayout and counts the polygons of
the deep XOR on every layer and datatype, fill first, and fails on any
polygon of the XOR or any difference in the count of shapes. ``make
fill-xor XOR_FIRST=A.gds XOR_SECOND=B.gds`` runs it, as it did for run 18.
Shapes on datatype 22:

==========  ============  ============  ===========
Layer       Run 17        Run 18        XOR
==========  ============  ============  ===========
Metal1      27,085        27,052        0
Metal2      156,291       156,152       0
Metal3      125,339       125,188       0
Metal4      130,017       129,935       0
Metal5      67,272        67,130        0
TopMetal1   15,004        15,004        0
==========  ============  ============  ===========

On all 40 layers and datatypes the XOR was empty for both layouts (41,829,616
polygons in run 17, 41,833,315 in run 18, 192 s and 178 s). The fill layers
alone take 31 s. On run 17 the own check and the densities of the new fill
passed with the figures of the released log. The XOR failed, as it must, on
a copy of run 17's released GDS with one Metal2 fill box removed and on one
with that box moved by 0.1 um:

.. code-block:: text

   10/22 Metal2         156290     156291        1  differ
   FAIL gds_xor: 6 layers, 521007 polygons, 1 differ: 10/22 Metal2, in 33 s
   10/22 Metal2         156291     156291        2  differ

Not checked: the XOR leaves texts out, since a region drops them (the own
check's layout diff compares them with the input). The cause rests on the
stand-alone case, because the break did not come back on run 17's data.
