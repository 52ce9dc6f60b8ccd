Mutants
=======

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and runs the eleven bench runs on each. The run recorded here
is ``signoff run --only lock,design,bench,mutants`` on RTL 5d08415 with the
bench of cccb8d3. It passed both bars in 378 s.

=======  ==========  ========  ===================  ========
Draw     Caught      Bar       Proved equivalent    Survived
=======  ==========  ========  ===================  ========
all      27 of 30    26        2                    3
control  17 of 20    14        0                    3
=======  ==========  ========  ===================  ========

A first run had three more survivors, which the bench now catches. Two
stuck data-background selects in lane collars are caught because the mbist
run reads lane words back after each march and checks the background left in
them. An overrun clear that ignored its port is caught because every port's
flag is checked across other ports' status writes. A wrong load shift above
``A = 10`` is caught by an activation at ``A = 11`` whose coefficients are
checked against the correlation sums read just before the load.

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
   * - 13, 102
     - ``wait_coefficient`` and ``pin_first`` in a channel lose their reset
     - Both flags reach only registers that the next valid access loads again, so their value after reset is never used.
   * - 15
     - ``b_bist_access`` stuck at 1 in one lane's memory wrapper
     - It adds port B clock edges and BIST reads whose data nothing compares outside a march. Power rises, no output changes.
   * - 19
     - the cancel of a port's pass also taken for a down port
     - A down command to a down port then passes through the stopping state for one cycle, while the handler is still busy with that command, so no request can see it.
   * - 100
     - the block-end flag of a channel loaded in every cycle
     - Its source changes only at slot boundaries, so loading it every cycle gives the same value.
   * - 104
     - a history read condition stuck at 0
     - At 12 lanes port A reads one word of each window (``A_WORDS = 1``), at the start of the pass, so the condition for a later port A read is never true. The mutant is equivalent at this size.
