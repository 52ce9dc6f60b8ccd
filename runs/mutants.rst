Mutants
=======

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and runs the twelve bench runs on each. The run recorded here
is ``signoff run --only lock,design,bench,coverage,mutants`` on 5f13ef9 (RTL
of a40ccf4). It passed both bars, with the mutant check taking 454 s.

=======  ==========  ========  ===================  ==========  ========
Draw     Caught      Bar       Proved equivalent    Set aside   Survived
=======  ==========  ========  ===================  ==========  ========
all      27 of 30    26        2                    1           3
control  17 of 20    14        0                    0           3
=======  ==========  ========  ===================  ==========  ========

The draw was last recorded on RTL 5d08415 with the same counts. Since then
the RTL changed, so the control draw holds other mutants and its survivors
have new numbers (101, 103 and 105 stand where 100, 102 and 104 stood).

A first run had three more survivors, which the bench now catches. Two
stuck data-background selects in lane collars are caught because the mbist
run reads lane words back after each march and checks the background left in
them. An overrun clear that ignored its port is caught because every port's
flag is checked across other ports' status writes. A wrong load shift above
``A = 10`` is caught by an activation at ``A = 11`` whose coefficients are
checked against the correlation sums read just before the load.

Mutant 15
---------

Mutant 15 holds ``b_bist_access`` at 1 in the memory wrapper of lane 1 in
channel 2. The macro's port B is then clocked in every cycle with its BIST
enable and read enable high, also outside a march. The macro model ignores
the BIST pins while BIST_EN is low, and the collar compares port B only for
the broadcast reads, so no value at the block's pins changes. The bench sees
it at the macro pins in two ways, and the sign-off's mutant runs can use
neither.

.. list-table::
   :header-rows: 1

   * - check
     - runs that fail with the mutant applied by hand
     - why the mutant runs miss it
   * - assertion ``bist_enable_quiet`` in the memory wrapper
     - mbist, bist_traffic and resets (at the first change of BIST_EN)
     - the mutant runs read the RTL through synthesis without its assertions
   * - macro checker ``macro_port_check``, bound into every macro: no BIST
       port access while BIST_EN is low, no functional access while it is high
     - every run except idle, whose lane clocks stay stopped
     - the sign-off's design check refuses a bench that binds into the design

The hand-applied mutant changed only the one instance, in a copy of the
tree, and was run in Verilator. The same command at ba625a5, with the checker
among the sign-off's bench files, failed its design check with
``fail bench/inside: 1 places where the bench reaches inside the design``,
and its mutant check caught mutant 15 in the mbist run. The checker was then
taken out of the sign-off's bench files and runs only in ``make bench`` and
``make bench-poppy``, so the sign-off keeps mutant 15 as a survivor. An
assertion added to the wrapper would be dropped in the same way as
``bist_enable_quiet``, so none was added.

Survivors
---------

None of the six survivors below changes a value at the block's pins in any
run that the bench could make. They stay listed as weaknesses of the bench.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - mutant
     - change
     - why no run sees it
   * - 13, 103
     - ``wait_coefficient`` and ``pin_first`` in a channel lose their reset
     - Both flags reach only registers that the next valid access loads again, so their value after reset is never used.
   * - 15
     - ``b_bist_access`` stuck at 1 in one lane's memory wrapper
     - It adds port B clock edges and BIST reads whose data nothing compares outside a march. Power rises, no output changes. The bench catches it at the macro pins only (see above).
   * - 19
     - the cancel of a port's pass also taken for a down port
     - A down command to a down port then passes through the stopping state for one cycle, while the handler is still busy with that command, so no request can see it.
   * - 101
     - ``group_first`` stuck at 1 as the load condition of a channel's pass constants
     - The constants follow the pass being read, which changes only at a slot boundary before that pass's first group reaches the channel, and each stage takes them with the first group. Loading them in every cycle gives the same values.
   * - 105
     - a history read condition stuck at 0
     - At 12 lanes port A reads one word of each window (``A_WORDS = 1``), at the start of the pass, so the condition for a later port A read is never true. The mutant is equivalent at this size.
