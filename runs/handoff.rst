Hand-off run
============

The hand-off views were written from run 9's routed layout, the layout that passed the
whole sign-off: ``eco.def`` of sha256 ``f10eea3794206bc8...``, with its database, ECO log
and GDS. The flow's own build folder was being rebuilt at the time, so make read a
read-only copy of run 9 in ``build/run9`` and wrote into a scratch folder::

   make handoff handoff-parasitics handoff-model NUM_CORES=4 \
       HANDOFF_SOURCE=build/run9 HANDOFF_DIR=build/h_handoff \
       HANDOFF_SIGNOFF_SPEFS=build/run9/signoff_parasitics \
       HANDOFF_SIGNOFF_REPORT=build/run9/signoff_report.json

(with each path written out in full). The views were written by the scripts of commit
9ca451f, and every check and bad case below passed again at commit 9aafccd. On the
final layout, ``make handoff handoff-parasitics handoff-model NUM_CORES=4`` rebuilds every
view from ``build/flow/eco`` into ``build/handoff``. It rebuilds the ECO stage and the GDS
first if their inputs changed, and compares with the full sign-off run in
``build/signoff/full``, which must have read the same DEF. ``make handoff-model`` fails
while the ``rst_n`` miss below stands, after it has written its table.

Parasitics
----------

Run 9's earlier hand-off took the PDK's nominal extraction rules and scaled their
capacitance by 1.12 and 0.88, because the PDK's min and max rules had read about 3.5
times the capacitance on one net. Sign-off extracts the DEF with OpenROAD's extractor
and the flow's rule file, which is byte for byte the PDK's ``IHP_rcx_patterns.rules``,
with model 0 and the cut resistances of the technology LEF (Cont 22 ohm, Via1 to Via4
20 ohm, TopVia1 4 ohm, TopVia2 2.2 ohm). It writes that one extraction three times, with
``*C_UNIT`` set to 1.12 PF at the slow corner, 1 PF at the typical and 0.88 PF at the
fast. Its report says so:

::

   corners: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   parasitics: wire_capacitance_slow_1p08V_125C_pf 701.79, typ_1p20V_25C 626.60, fast_1p32V_m40C 551.41

The PDK's other three rule files (``ihp-sg13g2.min``, ``nom`` and ``max.magic.rules``)
were generated from Magic's extraction rules, and the PDK's own LibreLane configuration
names the pattern file as its default. Their ground terms are close to the pattern
file's, but their coupling terms are about four times larger. For Metal2 over Metal1 at
the minimum spacing of 0.21 um:

.. list-table::
   :header-rows: 1

   * - source
     - coupling to one neighbour (fF/um)
     - to ground (fF/um)
   * - the flow's pattern rules
     - 0.117
     - 0.018
   * - PDK's nom magic rules
     - 0.460
     - 0.023
   * - PDK's max magic rules
     - 0.508
     - 0.026
   * - PDK's min magic rules
     - 0.411
     - 0.019
   * - Magic's own sidewall rule, 40.981 aF / (0.21 - 0.033) um
     - 0.232
     -
   * - parallel plates, 0.49 um thick, relative permittivity 4.1
     - 0.085
     -

The magic rule files hold twice Magic's own sidewall figure at every spacing of the
table, and Magic's figure is already above the pattern file's. The pattern file also keeps
coupling only at the minimum spacing and folds the wider spacings into ground, while the
magic files keep coupling out to 2 um. On a net with close neighbours along its length
the magic rules therefore give three to four times the capacitance, and over the whole
layout 2.7 to 3.0 times. No scaling of the magic files agrees with sign-off, since their
ground and coupling parts are off by different factors.

On run 9's DEF, with OpenROAD's extractor unless the router is named:

.. list-table::
   :header-rows: 1

   * - rules and extractor
     - corner
     - total C (pF)
     - ground (pF)
     - coupling (pF)
     - worst slack (ns)
   * - pattern rules, sign-off's own files
     - slow
     - 701.79
     -
     -
     - setup 0.3165
   * - pattern rules, nominal
     - typical
     - 626.60
     - 423.04
     - 203.56
     - setup 1.7234
   * - PDK's max magic rules
     - slow
     - 1863.39
     - 443.59
     - 1419.79
     - setup -6.6993
   * - PDK's min magic rules
     - fast
     - 1483.35
     - 337.18
     - 1146.17
     - hold 0.0761 (sign-off 0.1090)
   * - pattern rules, the router's extractor
     - typical
     - 638.04
     - 296.31
     - 341.74
     -
   * - pattern rules, the router's extractor, times 1.12
     - slow
     - 714.61
     -
     -
     - setup 0.3433, hold 0.3269
   * - PDK's nom, max and min magic rules, the router's extractor
     - typical
     - 1699.43, 1893.52, 1506.03
     -
     -
     -

The router's own extractor, which the earlier hand-off used, reads the same rules with
1.8% more capacitance and 27 ps more setup slack at the slow corner than sign-off. The
hand-off now extracts the DEF once with OpenROAD's extractor and the flow's rules, as
sign-off does, and scales the capacitance of that file to each corner. Resistance stays
as extracted.

``make handoff-parasitics`` times each corner's hand-off file and sign-off's file of the
same corner in separate sessions (func constraints, the corner's libraries), after it has
checked that the sign-off report names the digest of the hand-off's DEF. A corner agrees
when its total capacitance is within 0.5% of sign-off's and its worst setup and hold
slack within 5 ps. Run 9 agrees at every corner:

.. list-table::
   :header-rows: 1

   * - corner
     - C hand-off (pF)
     - C sign-off (pF)
     - setup hand-off (ns)
     - setup sign-off (ns)
     - hold hand-off (ns)
     - hold sign-off (ns)
   * - slow
     - 701.79
     - 701.79
     - 0.3165
     - 0.3165
     - 0.3258
     - 0.3258
   * - typical
     - 626.60
     - 626.60
     - 1.7234
     - 1.7234
     - 0.1882
     - 0.1882
   * - fast
     - 551.41
     - 551.41
     - 2.2544
     - 2.2544
     - 0.1090
     - 0.1090

The slacks equal the sign-off report's figures for func at each corner.
``make handoff-parasitics-case`` offers the nominal file as the slow corner's, and the
comparison refuses it:

::

   compare parasitics: FAIL slow total capacitance 626.60 pF against 701.79 pF (-10.71%)
   compare parasitics: FAIL slow setup slack 0.6202 ns against 0.3165 ns

When no sign-off run has read a layout, the target scripts' clock skew now takes the
hand-off's slow and fast files, provided that the hand-off's copy of the layout is that
DEF.

Views written
-------------

.. list-table::
   :header-rows: 1

   * - view
     - files in the hand-off folder
     - size
   * - abstract
     - ``harlane_ec.lef``
     - 105 pins, 59 kB
   * - timing models
     - ``harlane_ec.{slow,typ,fast}.lib``
     - 324 kB each
   * - netlist
     - ``harlane_ec.v``
     - 8.2 MB, fill cells left out
   * - parasitics
     - ``harlane_ec.{slow,typ,fast}.spef``
     - 62 MB each, 57,897 nets
   * - constraints
     - ``harlane_ec.{func,shift,mbist}.{slow,typ,fast}.sdc``
     - 47 to 52 kB each
   * - pin order
     - ``pins_front_end.csv``, ``pins_equalizer.csv``, ``pins_controller.csv``
     - 27, 28 and 20 pins
   * - layout
     - ``harlane_ec.gds``, copied
     - 96 MB

Each model was written in a session with only its own corner's libraries loaded. The
first rise delay of ``eq_res_valid`` from ``clk`` reads 4.246 ns in the slow model,
2.601 ns in the typical and 1.674 ns in the fast. In the router's timer the model sessions
read worst setup and hold slack of 0.312 and 0.326 ns (slow), 1.748 and 0.188 ns
(typical) and 2.269 and 0.109 ns (fast).

Each model session also writes ``harlane_ec.clocks.CORNER.txt``, one row for ``clk``
and one for ``tck`` under the column names ``corner clock reference_ns mean_ns
earliest_ns latest_ns reference_pin``. The reference is the arrival at the register
from which the func constraints count the port budgets (the register nearest the mean of
all registers), and the mean is that of every register. The earliest and latest sink
include the memories' clock pins. Every arrival is taken midway between its early and late
figure, which the 5% derates split, and with no driving cell on the clock pin, so it
stands on the same footing as the model's own insertion delays at zero input slew. The
read-back holds the earliest and latest sink to the model's insertion within 1.5 ps. These
files were added after run 9, so this record has none of their figures. The first were
written on run 10, and the record The block in a chip top gives them.

Read-back and pin order
-----------------------

``make handoff`` passed. The read-back session read all three models, parasitics and
the nine constraint files without a warning. It now also holds each model to the voltage
and temperature of its corner's cell library and checks the abstract's blockages:

::

   handoff check: abstract blocks Metal1 to Metal5 over the die and TopMetal1 round the supplies, and leaves TopMetal2 free
   handoff check: model .../harlane_ec.typ.lib has the netlist's 103 ports with their directions
   handoff check: .../harlane_ec.typ.spef annotates every loaded driver (1 drivers without a load)
   handoff check: PASS
   pin table: .../harlane_ec.lef has the outline and the 105 pins of the DEF, shape for shape
   pin table: 3 pin files equal the DEF and the abstract

The pin tables of the integration notes are generated from the DEF with each
neighbour's pins in order, with offset, layer, width and pitch, and the hand-off stops
when they differ from the committed copy. ``make handoff-case`` passed, with the nine
planted faults of the read-back and the new pin-file case (a swapped pair of equalizer
pins).

Timing models against flat timing
---------------------------------

``make handoff-model`` compares every port's setup, hold and clock-to-output in the
three models with flat timing of the netlist and its parasitics at the same corner, with
a tolerance of 2% or 20 ps, whichever is larger. Of 196 figures a corner, 194 agree at
the slow corner and 195 at the typical and fast. The record Timing models against flat
timing lists every figure. The misses:

- ``rst_n`` setup, at every corner (slow: 0.19 ns in the model, 2.22 ns flat). The
  constraints bound ``rst_n`` by a maximum delay of 7.5 ns that ignores clock latency,
  and the model leaves that exception out. It gives ``rst_n`` a recovery check against
  ``clk`` instead, and the chip would time the reset to the clock rather than to the
  7.5 ns bound.
- ``tdr_update`` hold at the slow corner, -0.208 ns in the model against -0.237 ns flat
  (29 ps). The flat path ends on ``u_tdr.algorithm[1]``.

``scan_en`` and ``test_mode`` are held by case analysis in func and have no arcs, and
the hold of ``rst_n`` and ``trst_n`` is a false path, so these were not compared. Clock
insertion delay was not compared either. ``make handoff-model-case`` makes one
clock-to-output arc of the slow model 10% slower, and the comparison reports it
(``eq_res_valid``, 457 ps over flat timing).

Not checked
-----------

- The abstract was not placed or routed in a chip top, so no tool has joined its supply
  pins from TopMetal2.
- The hand-off netlist was not run through the equivalence check, and the GDS was not
  compared with the abstract.
- The constraint files were checked for their clocks only, not port by port.
- Shift and memory BIST timing was compared with neither the models nor sign-off,
  since the models are written in func alone.
- The power and IR-drop reports were not run for this record.
- ``make handoff-case`` and the other bad cases are not part of ``make ci``.

Run 12
------

``make handoff``, ``make handoff-parasitics`` and ``make handoff-model`` were
run on run 12, the release layout (``eco.def`` of sha256
``f2273a08fa7e79a7``, its GDS with the block's fill), at commit 6c80801,
after the sign-off of run 12 had read the same DEF. The read-back passed
with no warning, the three pin files equal the DEF and the abstract, and
the pin tables equal the integration notes' copy. The parasitics agree with
the sign-off's to the picofarad and picosecond:

=======  ==========  ==========  ==========  ==========  ==========  ==========
Corner   C hand-off  C sign-off  Setup       Setup       Hold        Hold
         (pF)        (pF)        hand-off    sign-off    hand-off    sign-off
=======  ==========  ==========  ==========  ==========  ==========  ==========
slow     794.12      794.12      0.4486      0.4486      0.2301      0.2301
typical  709.03      709.03      1.9943      1.9943      0.1389      0.1389
fast     623.95      623.95      2.4215      2.4215      0.1008      0.1008
=======  ==========  ==========  ==========  ==========  ==========  ==========

The models against flat timing (``runs/model_vs_flat.rst``) agree on 194 of
196 figures at the slow corner and 195 at the typical and fast corners; the
misses are ``rst_n``'s recovery arc at every corner and one ``tdr_update``
hold figure at the slow corner (28.9 ps against 20 ps), so
``make handoff-model`` ends in error after writing its table. The clock
files give the reference arrival of ``clk`` as 2.224, 1.414 and 0.952 ns at
the slow, typical and fast corners.

Release 1.0
-----------

Two faults of the run-12 views were mended for release 1.0, with the layout
unchanged. ``make handoff`` and ``make handoff-model`` then ran in the
release's clean checkout of a1b97d4 (record make signoff from a clean
checkout), and their views equal the working tree's byte for byte.

The delivered constraints kept the sign-off's driving cell on ``clk`` and
``tck``. Every clock arrival then moved later, and ``-reference_pin``
resolved to another register than the clock files name, about 0.1 ns later
at the slow corner. ``flow/handoff_sdc.tcl`` now keeps the driving cell on
the data inputs alone, since the chip's tree drives the clock ports, and the
nine constraint files name the clock files' register at each corner:

::

   handoff check: .../harlane_ec.func.slow.sdc counts its port delays from the slow clock file's references
   handoff check: PASS

The read-back holds every constraint file to its corner's clock file.
``make handoff-case`` gives it a constraint file whose ``clk`` delays count
from another pin and whose ``tck`` delay names none, and it refuses both:

::

   handoff check: FAIL tests/cases/handoff_ports.func.fast.sdc counts the port delays of clk from {u_freeze/A}, not from the fast clock file's reference u_core.u_port_control.g_port[2].symbol_next_word[2]$_DFFE_PP0P_/CLK
   handoff check: FAIL tests/cases/handoff_ports.func.fast.sdc counts the port delays of tck from {none}, not from the fast clock file's reference u_tdr.u_acknowledge_sync.stage1$_DFF_PP0_/CLK
   handoff check: FAIL, 18 faults

Flat timing bounds ``rst_n`` and ``trst_n`` with ``set_max_delay
-ignore_clock_latency``. The model writer made each a check against the
clock port whose value was the path to the synchronizer and its recovery
time less the early clock arrival at the synchronizer, which the exception
tells the timer to ignore. The models thus promised the chip 1.97 ns more on
``rst_n`` and 0.47 ns more on ``trst_n`` at the slow corner than the block
allows. On ``trst_n`` that gap had passed the comparison, whose 2% tolerance
is loose on a figure that holds the 25 ns bound. ``flow/handoff.tcl`` now
adds the early arrival back to each row of the check, taken at that row's
clock-port slew, so the check no longer depends on the clock's slew:

=======  ==================  ==================  ==================
Corner   ``rst_n`` flat      before              after
=======  ==================  ==================  ==================
slow     1.9135              -0.0612             1.9138
typical  1.1692              -0.0826             1.1695
fast     0.7611              -0.0850             0.7612
=======  ==================  ==================  ==================

Times are the setup figures of the comparison in ns; ``trst_n`` now agrees
to 0.1 ps at every corner.

One miss stays: the hold of ``tdr_update`` at the slow corner, -0.2323 ns in
the model against -0.2612 ns flat. The path runs through the
``sg13g2_a22oi_1`` ``_069867_``. The timer that writes the models shortens
the early delay of a gate whose inputs can switch together, 27.6 ps on its
rising ``B2`` input, and the sign-off's timer, which the comparison uses,
does not. Timed flat by the writer's own timer the netlist gives -0.2323 ns,
the model's figure. The model asks for 29 ps more hold, so it is the more
cautious of the two. The same effect moves the hold of ``tdr_sel`` by 3 ps.

Release 1.3 (run 21, 150 MHz)
-----------------------------

``make handoff`` wrote every view of the grade from run 21's layout
(``build/grade150/flow/eco/eco.def`` of sha256 ``bda7a6ca5ea47565``) in the
release run from a clean checkout of 756a31c and passed its read-back; the
constraint files of func and mbist give ``clk`` 6.666 ns, those of shift
40 ns. Its reference arrivals are clk 2.349, 1.496 and 1.006 ns and tck
0.802, 0.493 and 0.308 ns at the slow, typical and fast corners. The three
pin order files are equal byte for byte to those of release 1.2, built from
10644e2, and the pin table equals the integration notes'.

``make handoff-model`` missed two figures, each on the safe side at the slow
corner: the hold of ``tdr_sel`` and of ``tdr_update`` (28.7 and 28.8 ps
against 20 ps, both flat paths ending at ``u_tdr.algorithm[1]``), the two of
releases 1.0 to 1.2; ``tdr_capture`` now meets the tolerance
(``runs/model_vs_flat.rst``). ``make abstract-compare`` held the new abstract
to release 1.2's, built from 10644e2:

.. code-block:: text

   compare_abstract: outline 2590.56 x 1621.62 um, 105 pins against 105 in the reference
   compare_abstract: outline, class and every pin's direction, use and shapes are equal: PASS

Release 1.2 (run 18)
--------------------

Run 18 is run 17 after the memory hold ECO. ``make handoff`` wrote every
view from its layout (``build/memhold/eco/eco.def`` of sha256
``ea3c92d4d3498085``) in the release run from a clean checkout of 10644e2
(record make signoff from a clean checkout) and passed its read-back. Its
reference arrivals are clk 2.395, 1.515 and 1.013 ns and tck 0.432, 0.278
and 0.192 ns at the slow, typical and fast corners: clk 13, 9 and 7 ps
later than run 17's, since the clock nets beside the ECO's new wires
extract with a little more capacitance, though the frozen check finds the
tree unchanged. The three pin order files are equal byte for byte to those
of run 17's release run at 58eda72, and the pin table equals the
integration notes'.

``make handoff-model`` missed the same four figures as on run 17, each on
the safe side, within 0.1 ps of run 17's (``runs/model_vs_flat.rst``,
rewritten by that run), and ``make abstract-compare`` held the new
abstract to release 1.1's, built from 58eda72:

.. code-block:: text

   compare_abstract: outline 2590.56 x 1621.62 um, 105 pins against 105 in the reference
   compare_abstract: outline, class and every pin's direction, use and shapes are equal: PASS

Release 1.1 (run 17)
--------------------

Run 17 keeps the corridor's east half free of placed cells up to the global
route, and is otherwise run 15's flow. ``make handoff`` wrote every view
from run 17's layout (``eco.def`` of sha256 ``4ac62444fdca79b2``) and passed
its read-back in the release runs (record make signoff from a clean
checkout): its reference arrivals are clk 2.382, 1.506 and 1.006 ns and
tck 0.432, 0.278 and 0.192 ns at the slow, typical and fast corners, and
every delivered constraint file counts its port delays from them. The
three pin order files are equal byte for byte to those of run 15's release
run, and the pin table equals the integration notes'. In run 17's DEF the
14 memory placements (sorted), the special nets and the pins give the same
SHA-256 as in run 12's DEF, and the die area is the same (computed once by
shell commands that are not part of the flow; the special nets and the
pins give ``fc24da09`` and ``e25d290a``, as above).

``make handoff-model`` missed four figures, each a hold figure where the
model asks for more hold than flat timing, so on the safe side:

.. code-block:: text

   model vs flat: FAIL slow tdr_capture hold: model -0.2424 ns against flat -0.2761 ns (+33.7 ps, limit 20.0 ps, flat path to u_tdr.shift_register[0]$_DFFE_PP0P_/D)
   model vs flat: FAIL slow tdr_sel hold: model -0.2614 ns against flat -0.2895 ns (+28.1 ps, limit 20.0 ps, flat path to u_tdr.done$_DFFE_PP0P_/D)
   model vs flat: FAIL slow tdr_update hold: model -0.1928 ns against flat -0.2210 ns (+28.2 ps, limit 20.0 ps, flat path to u_tdr.done$_DFFE_PP0P_/D)
   model vs flat: FAIL typ tdr_capture hold: model -0.1370 ns against flat -0.1597 ns (+22.7 ps, limit 20.0 ps, flat path to u_tdr.shift_register[0]$_DFFE_PP0P_/D)

The flat paths end in gates of several inputs, the kind whose early delay
the model writer's timer shortens (found for ``tdr_update`` in release 1.0):
``tdr_capture``'s in an ``sg13g2_a22oi_1``, and ``tdr_update``'s in an
``sg13g2_nand4_1`` and an ``sg13g2_a21o_1``. The writer's own paths were not
read on this layout, and all four stay listed.

``make abstract-compare`` held the new abstract to release 1.0's, as for run
15:

.. code-block:: text

   compare_abstract: outline 2590.56 x 1621.62 um, 105 pins against 105 in the reference
   compare_abstract: outline, class and every pin's direction, use and shapes are equal: PASS

Run 15 (signed off at fb75be6)
------------------------------

Run 15 keeps the block's outline, pins, memory places and grid, and
builds the clock tree again (record Clock power at full load). ``make
handoff`` wrote every view from run 15's layout (``eco.def`` of sha256
``0d3311b8862bb6c5``) and passed its read-back, in the working tree and in
the release run from a clean checkout of fb75be6 (record make signoff from a
clean checkout). The chip floorplan holds release
1.0's abstract, so the new one was held to it:

.. code-block:: text

   make abstract-compare REFERENCE_LEF=.../release-1.0/build/handoff/harlane_ec.lef
   compare_abstract: outline 2590.56 x 1621.62 um, 105 pins against 105 in the reference
   compare_abstract: outline, class and every pin's direction, use and shapes are equal: PASS

where the reference is the abstract that ``make handoff`` wrote in the clean
checkout of a1b97d4. The three pin order files (``pins_front_end.csv``,
``pins_equalizer.csv``, ``pins_controller.csv``) equal release 1.0's byte for
byte and read back against the new DEF and abstract, and the integration
notes' pin tables are unchanged. The DEF's 14 memory placements, its special
nets (the supply grid), its pins and its die area give the same SHA-256 as
run 12's (``577ffad3``, ``fc24da09``, ``e25d290a`` over the sorted memory
lines and the two sections, computed once by a shell command that is not
part of the flow).

The clock reference arrival of ``clk`` moved from 2.224 to 2.401 ns at the
slow corner, from 1.41 to 1.51 ns at the typical one and from 0.95 to
1.00 ns at the fast one; the integration notes give the new table. ``make
handoff-model`` compared every figure of the new models with flat timing
and missed two, both on the safe side and to the same endpoint:

.. code-block:: text

   model vs flat: FAIL slow tdr_sel hold: model -0.3957 ns against flat -0.4244 ns (+28.7 ps, limit 20.0 ps, flat path to u_tdr.algorithm[1]$_DFFE_PP0P_/D)
   model vs flat: FAIL slow tdr_update hold: model -0.2820 ns against flat -0.3108 ns (+28.8 ps, limit 20.0 ps, flat path to u_tdr.algorithm[1]$_DFFE_PP0P_/D)

``tdr_update`` missed in release 1.0 by the same 28.9 ps for the cause found
then (the model writer's timer shortens the early delay of a gate whose
inputs can switch together); ``tdr_sel`` now reaches the same register
through the same gate. The new tree did not move either within the
tolerance, and both stay listed. The cause was not traced again on this
layout.

Release 1.2.1 (run 23)
----------------------

``make GRADE=133 handoff`` wrote every view from run 23 at 7.5 ns in the
working build at f989e3b (``eco.def`` sha256 ``f1bf3280e69a4f45``) and read
them back; the three pin order files equal the DEF and the abstract, and the
integration notes' pin tables are unchanged. ``make GRADE=133
abstract-compare``, against release 1.2's abstract written by ``make
handoff`` in a clean checkout of 10644e2 from run 18 (``ea3c92d4d3498085``),
passed:

.. code-block:: text

   compare_abstract: outline 2590.56 x 1621.62 um, 105 pins against 105 in the reference
   compare_abstract: outline, class and every pin's direction, use and shapes are equal: PASS

and so did the 150 MHz grade's abstract of run 22 against the same
reference. The clock reference arrival of ``clk`` is 2.710 ns at the slow
corner, 1.690 ns typical and 1.110 ns fast (run 22: 2.502, 1.586 and
1.064 ns), and that of ``tck`` 1.057, 0.628 and 0.389 ns (run 22: 0.667,
0.418 and 0.276 ns), since the ECO made the cells of both trees smaller.
``make GRADE=133 handoff-model`` compared every figure of the new models
with flat timing and missed two, both on the safe side
(``runs/model_vs_flat_133.rst``):

.. code-block:: text

   model vs flat: FAIL slow tdr_sel hold: model 0.1836 ns against flat 0.1544 ns (+29.2 ps, limit 20.0 ps, flat path to u_tdr.algorithm[1]$_DFFE_PP0P_/D)
   model vs flat: FAIL slow tdr_update hold: model 0.0935 ns against flat 0.0643 ns (+29.2 ps, limit 20.0 ps, flat path to u_tdr.algorithm[1]$_DFFE_PP0P_/D)

The two are the ``tdr`` misses of earlier releases; the cause was not traced
again on this layout.
