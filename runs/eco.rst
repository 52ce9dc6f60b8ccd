ECO on the routed database
==========================

The ECO stage (``make eco``) reads the detailed route, extracts its wires with
the platform's nominal rules and times both corners. It then takes the fill
out, repairs slew, capacitance and fanout with 15% in hand, repairs setup,
repairs hold to 0.1 ns at both corners, repairs setup again, routes the
touched nets again, repairs antennas, puts the fill back and reports every
memory's clock lead. The GDS is streamed from its DEF, and sign-off reads
that DEF.

The last violations that sign-off found were closed in this stage, never by
hand:

* Run 5 had two repair buffers at 330.5 and 317.1 fF against 300 fF at the
  slow corner. Sign-off reads that corner with 12% more capacitance than the
  flow's rules, so the design repair now keeps 15% of each limit in hand.
* Run 6 missed setup at the slow corner by 0.18 ns on 12 memory BIST inputs.
  The path is the BIST controller's broadcast of its background, address and
  enable across the die to every memory, a chain of about 30 buffers whose
  end sees the memory clock about 1.2 ns early. Its long wires read 0.3 to
  0.4 ns slower at sign-off than on the flow's extraction, so setup is now
  repaired to 0.6 ns there.

=======  ==============  =====================================  ==================
Run      Setup target    Worst slow-corner setup at sign-off    Hold buffers (ECO)
=======  ==============  =====================================  ==================
6        0.1 ns          -0.180 ns (12 endpoints)               --
6        0.35 ns         +0.373 ns                              1,508
7        0.35 ns         +0.002 ns                              2,204
7        0.6 ns          +0.219 ns                              2,199
9        0.6 ns          +0.317 ns                              1,044
=======  ==============  =====================================  ==================

The hold buffers of run 9 take 1.1% of the standard-cell area. The ECO's
detailed route ends with no violation in each run, after 366 to 907 in its
first pass over the touched nets.
