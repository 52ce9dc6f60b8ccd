Hand-off run
============

``make handoff`` was run on the routed database after the ECO stage with
its setup repaired to 0.6 ns (7e3242d), written at 18:37:59 with
``eco.def`` of sha256 ``57114c14bfee93d3...`` as its log names it. The
flow's stages were not rerun for it: make was given ``-o`` for the ECO
database and the GDS, and every session read the copy in
``build/handoff/input``. Each session ran on 2 threads. The whole target
took 77 s.

Views written
-------------

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff``
     - size
   * - abstract
     - ``harlane_ec.lef``
     - 105 pins, 59 kB
   * - timing models
     - ``harlane_ec.slow.lib``, ``harlane_ec.fast.lib``
     - 326 kB, 328 kB
   * - netlist
     - ``harlane_ec.v``
     - 8.4 MB, fill cells left out
   * - parasitics
     - ``harlane_ec.slow.spef``, ``harlane_ec.fast.spef``
     - 90 MB each, 59,659 nets
   * - constraints
     - ``harlane_ec.{func,shift,mbist}.{slow,fast}.sdc``
     - 51 kB each
   * - layout
     - ``harlane_ec.gds``, copied
     - 96 MB

The parasitics were extracted with the PDK's nominal OpenRCX rules and scaled
to 1.12 and 0.88 of their capacitance. On them the corner sessions read:

::

   slow: worst slack max 0.305   worst slack min 0.327
   fast: worst slack max 2.086   worst slack min 0.109

The ECO stage's own report, on the nominal rules without scaling, gave
slow setup 0.595 and hold 0.326, fast setup 2.126 and hold 0.110.

Read-back
---------

The fresh OpenROAD session passed, with no warning:

::

   handoff check: netlist .../harlane_ec.v has 103 ports
   handoff check: abstract .../harlane_ec.lef has the netlist's 103 ports with their directions
   handoff check: model .../harlane_ec.slow.lib has the netlist's 103 ports with their directions
   handoff check: model .../harlane_ec.fast.lib has the netlist's 103 ports with their directions
   handoff check: .../harlane_ec.slow.spef annotates every loaded driver (2 drivers without a load)
   handoff check: .../harlane_ec.fast.spef annotates every loaded driver (2 drivers without a load)
   handoff check: PASS
   pin table: all 12 feed points of signoff/harlane_ec.toml meet a supply pin of their net
   pin table: .../harlane_ec.lef has the outline and the 105 pins of the DEF, shape for shape

All six constraint files were read, each in its own mode, with the clock
periods of that mode. ``make handoff-case`` passed: the check reported all
six planted faults of the small bad views (a turned pin, a TopMetal2
blockage, a missing model pin, three loaded drivers without parasitics, a
shift clock at 7.5 ns and a missing ``tck``), the pin check a moved pin and a
turned one, and the feed check a VSS feed point on a VDD strap.

A moved outline
---------------

The first complete run used the ECO database of 18:27 and passed. The flow
then wrote a new one. While the ECO stage was writing it, the copy step
refused, since the log did not yet name the DEF. On the new database the
read-back passed, but the pin tables no longer equalled those of the
integration notes, and the hand-off stopped:

.. list-table::
   :header-rows: 1

   * - database
     - die (um)
     - ``cfg_in_valid`` x (um)
     - ``clk`` x (um)
     - first VDD spine x (um)
     - ``clk`` latest sink, slow (ns)
   * - ECO of 18:27
     - 2589.6 x 1621.62
     - 433.44
     - 1682.88
     - 392.1
     - 2.93
   * - ECO of 18:37
     - 2590.56 x 1621.62
     - 433.92
     - 1683.84
     - 392.26
     - 3.48

The floorplan derives the outline from the cell area at every run, so a new
netlist moves the east edge and, with it, every south pin and supply strap.
The integration notes were regenerated from the new DEF. The block cannot
drop into a chip floorplan unchanged until its outline and pins are frozen.
The sign-off configuration's comment on the feed points still names a die
width of 2591.04 um, but its twelve points all meet straps of their own rail
on the delivered layout.

Not checked
-----------

- The abstract was not placed or routed in a chip top, so no tool has
  joined its supply pins from TopMetal2.
- The timing models were not compared with flat timing of the netlist and
  parasitics. They leave out the ``clk``-to-``tck`` exceptions, and they carry
  no arcs for ``scan_en`` and ``test_mode``.
- The hand-off parasitics were not compared with sign-off's extraction,
  which sets its own via resistances. Two sessions on one database extracted
  1,007,170 and 1,007,165 pieces of metal, so the two nominal files differ
  slightly.
- The PDK's min and max rule files read here with about 3.5 times the
  nominal capacitance (0.57 pF against 0.17 pF on one net), so they were not
  used.
- The hand-off netlist was not run through the equivalence check, and the
  GDS was not compared with the abstract.
- The constraint files were checked for their clocks only, not port by port.
- The power and IR-drop reports were not run for this record.
- ``make handoff-case`` is not part of ``make ci``.
