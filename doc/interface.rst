Harlane-EC interface
====================

This document gives what is seen at the ports of ``harlane_ec``: the pins and
their timing, the sample and residual streams, the configuration packets and
registers, and the memory BIST test data register. It is complete enough to
verify the block from. The algorithm behind the residuals is in the
specification.

Ports
-----

Every functional input and output is registered next to its pin with no logic
between pin and register, with one exception: ``cfg_out_ready`` drives the
load enable of the ``cfg_out`` registers directly, so that a byte is offered
exactly until the edge that transfers it.

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - dir
     - width
     - clock
     - budget (ns)
     - description
   * - west
     - ``fe_rx_sample``
     - in
     - 14
     - clk
     - 3.4
     - received sample, two's complement
   * - west
     - ``fe_rx_port``
     - in
     - 3
     - clk
     - 3.4
     - port of the sample
   * - west
     - ``fe_rx_valid``
     - in
     - 1
     - clk
     - 3.4
     - sample present; no backpressure
   * - west
     - ``fe_tx_symbol``
     - in
     - 5
     - clk
     - 3.4
     - transmit symbol code, level ``2 * code + 1``
   * - west
     - ``fe_tx_port``
     - in
     - 3
     - clk
     - 3.4
     - port of the symbol
   * - west
     - ``fe_tx_valid``
     - in
     - 1
     - clk
     - 3.4
     - symbol present; no backpressure
   * - east
     - ``eq_res_data``
     - out
     - 16
     - clk
     - 3.0
     - residual, two's complement
   * - east
     - ``eq_res_port``
     - out
     - 3
     - clk
     - 3.0
     - port of the residual
   * - east
     - ``eq_res_valid``
     - out
     - 1
     - clk
     - 3.0
     - residual present, one cycle
   * - east
     - ``eq_freeze``
     - in
     - 8
     - clk
     - 3.0
     - per-port adaptation hold
   * - south
     - ``cfg_in_data``
     - in
     - 8
     - clk
     - 4.1
     - packet byte to the block
   * - south
     - ``cfg_in_valid``
     - in
     - 1
     - clk
     - 4.1
     - byte offered
   * - south
     - ``cfg_in_ready``
     - out
     - 1
     - clk
     - 4.1
     - block takes a byte at this edge
   * - south
     - ``cfg_out_data``
     - out
     - 8
     - clk
     - 4.1
     - packet byte from the block
   * - south
     - ``cfg_out_valid``
     - out
     - 1
     - clk
     - 4.1
     - byte offered
   * - south
     - ``cfg_out_ready``
     - in
     - 1
     - clk
     - 4.1
     - controller takes a byte at this edge
   * - south
     - ``tck``
     - in
     - 1
     - 
     - 
     - test clock, 20 MHz, asynchronous to ``clk``
   * - south
     - ``trst_n``
     - in
     - 1
     - 
     - 
     - test reset, active low, asynchronous
   * - south
     - ``tdr_tdi``, ``tdr_sel``, ``tdr_capture``, ``tdr_shift``, ``tdr_update``
     - in
     - 1 each
     - tck
     - 25
     - test data register access from the chip's TAP
   * - south
     - ``tdr_tdo``
     - out
     - 1
     - tck
     - 25
     - test data register output
   * - south
     - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - 
     - 
     - ``scan_en`` enables scan shift. ``test_mode`` bypasses the reset synchronizers and holds every memory idle (section Test mode).
   * - south
     - ``scan_in`` / ``scan_out``
     - in / out
     - 8 / 8
     - clk
     - 
     - scan chains; ``scan_out`` is low until the chains are stitched
   * - south
     - ``clk``
     - in
     - 1
     - 
     - 
     - 133.33 MHz, or 150 MHz in the 150 MHz grade, in the gap between the lane columns
   * - south
     - ``rst_n``
     - in
     - 1
     - 
     - 
     - reset of the ``clk`` domain, active low, asynchronous

The 150 MHz grade has the same pins, budgets in ns and behaviour cycle for
cycle, so every figure in cycles here holds for both grades.

Budgets count from the mean clock arrival at the block's registers. Drivers
are ``sg13g2_buf_2``. Loads are 20 fF, and 50 fF on ``cfg_*`` because the
controller is across the die. A transfer on a valid and ready pair happens at
a rising edge of ``clk`` at which both are high at the pins.

Samples and symbols
-------------------

Each port delivers one transmit symbol and one received sample per symbol
period of at least 172 cycles (775 kBd at 133.33 MHz, 872 kBd at 150 MHz). Ports are independent
in rate and phase, so all eight samples can arrive in one 8-cycle burst. At
most one sample and one symbol arrive per cycle. Symbol ``x[n]`` of a port
arrives no later than sample ``r[n]`` (in the same cycle or earlier) and after
sample ``r[n-1]``, so a port's symbols and samples alternate. A port's first
counted symbol and sample are defined in the specification (Port states).

A sample taken at edge ``k`` leaves as its residual on ``eq_res_*`` at edge
``k + 3``, with ``eq_res_valid`` high for that one cycle and ``eq_res_port``
equal to the sample's port, so the equalizer takes it at edge ``k + 4``. This
delay is exactly 4 for every sample of every port in every state, including
samples of a port that is down (whose residual equals the sample) and samples
during a BIST run. Samples and symbols taken while ``rst_n`` is asserted, or
in the two cycles after its release, are dropped and give no residual.
While ``rst_n`` is asserted, ``eq_res_valid``, ``cfg_out_valid`` and
``cfg_in_ready`` are low. A sample taken at edge ``k`` gives no residual if
``rst_n`` is asserted before edge ``k + 4``.

``eq_freeze[p]`` as taken at edge ``k`` applies to the pass of the sample of
port ``p`` taken at edge ``k``. Its value at other edges has no effect.

Configuration packets
---------------------

Framing
~~~~~~~

A packet is one header byte followed by the payload bytes that its opcode
calls for. Bit 7 is set in a header byte and clear in every payload byte, so a
header can always be recognised. A header holds the opcode in bits 6 to 3 and
the port in bits 2 to 0 (``header = 0x80 | opcode << 3 | port``). Payload
bytes carry 7 bits each, least significant group first.

A header that arrives before the payload of the previous packet is complete
starts a new packet, and the incomplete one is dropped without a response.
Payload bytes with no packet open are dropped. After ``rst_n`` the block
therefore discards input bytes until a header, and it sends a reset-done
event unprompted, ahead of every other packet. A reset of the controller in mid-packet recovers
in the same way, because its next header starts a new packet.

Requests
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - opcode
     - request
     - payload
     - response
   * - 1
     - register read
     - 1 byte: register address
     - register data, or error
   * - 2
     - register write
     - 1 byte address, 3 bytes value (21 bits)
     - acknowledge, or error
   * - 3
     - coefficient read
     - 2 bytes: tap (14 bits)
     - coefficient data, or error
   * - 4
     - coefficient write
     - 2 bytes tap, 5 bytes word (35 bits, bits 34 to 32 ignored)
     - acknowledge, or error
   * - 0, 5 to 15
     - unknown
     - none; bytes up to the next header are dropped
     - error 1, sent when the header arrives

Responses and events
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - opcode
     - packet
     - payload
   * - 8
     - acknowledge
     - none
   * - 9
     - error
     - 1 byte: error code
   * - 10
     - register data
     - 3 bytes: value (21 bits, zero-extended)
   * - 11
     - coefficient data
     - 5 bytes: the 32-bit word, zero-extended
   * - 12
     - event
     - 1 byte: event code

.. list-table::
   :header-rows: 1

   * - error code
     - cause
   * - 1
     - unknown opcode
   * - 2
     - register address unknown, value out of range, or tap 240 or above
   * - 3
     - the port is not down (coefficient write, activate, resume, or a write of bulk delay, block length or activation length)
   * - 4
     - a BIST run is in progress (state command or coefficient access)

When several causes apply, the lowest code is reported. A request that gets
an error changes nothing.

.. list-table::
   :header-rows: 1

   * - event code
     - event
     - port field
   * - 1
     - activation done: the load pass has finished and the port tracks
     - the port
   * - 2
     - overrun: the port's sticky overrun flag was set from clear
     - the port
   * - 3
     - reset done: sent unprompted when ``rst_n`` has been released, ahead of every other packet
     - 0

Requests are executed one at a time in arrival order, and responses leave in
the same order, one for each complete request. A response carries the port of
its request, and error 1 the port of the unknown header. Events leave between
packets, never inside one. The order of an event relative to the responses is
free, except that reset done comes first. An event that cannot leave yet is
kept and sent later. Repeats of one event of one port that occur before its
last byte has been taken are merged into one.

``cfg_in_ready`` may be low for any number of cycles, for example while a
coefficient access waits for its slot or while responses are blocked by
``cfg_out_ready``. A byte is transferred only at an edge with
``cfg_in_valid`` and ``cfg_in_ready`` both high. ``cfg_out_valid`` stays high
with the same ``cfg_out_data`` until the edge at which ``cfg_out_ready`` is
high; the next byte may follow in the next cycle.

A state command takes effect within 8 cycles of the edge that transfers its
last byte, and its acknowledge leaves after that. A symbol or sample of the
commanded port within that window may be taken either side of the change, so
a test must keep the port's traffic out of it to be exact.

Registers
~~~~~~~~~

Each port has its own set, selected by the header's port field.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - access
     - description
   * - 0
     - ``STATE``
     - 1:0
     - 0
     - read / write
     - read: 0 down, 1 activating, 2 tracking, 3 stopping. write: 0 down, 1 activate, 2 resume (other values: error 2)
   * - 1
     - ``BULK_DELAY``
     - 6:0
     - 16
     - read / write while down
     - ``B``, 3 to 127 symbols
   * - 2
     - ``STEP``
     - 2:0
     - 4
     - read / write
     - ``S``, step size code, 0 to 7; used at each block end. A write takes effect between its last byte and its acknowledge; a block end that meets it uses the old or the new value for all of its taps
   * - 3
     - ``BLOCK_LENGTH``
     - 6:0
     - 16
     - read / write while down
     - ``L``, 1 to 127 passes
   * - 4
     - ``ACTIVATION_LENGTH``
     - 3:0
     - 10
     - read / write while down
     - ``A``, 6 to 15; the activation uses ``2^A`` symbols
   * - 5
     - ``STATUS``
     - 1:0
     - 0
     - read / write 1 to clear
     - bit 0 overrun (sticky), bit 1 activation done (sticky); values above 3: error 2

A down command to a port that is down or stopping is acknowledged and changes
nothing.
An activate or resume command to a port that is not down gets error 3. Any
state command during a BIST run gets error 4.

Coefficients
~~~~~~~~~~~~

A coefficient request names a port and a tap from 0 to 239. The word is the
32-bit lane memory word of the specification (coefficient and gradient while
tracking, correlation sum while activating). Reads are allowed in every port
state; a read of an active port returns the word as last written back before
the read. Writes are accepted only while the port is down, so they never meet
the port's passes; a written word is seen by a later read and by a later
resume. Both wait for cycle 0 of the next slot, and both get error 4 during a
BIST run.

Words are kept across ``rst_n`` only if it is asserted with the block idle
(section Test mode defines idle). An ``rst_n`` asserted while a memory is
accessed cuts the access, so the word accessed at that edge is undefined, and
a later read or resume uses that word as it then stands. During a BIST run
the reset also lets ``BIST_EN`` fall without the datasheet's guard cycles.
This is release 1.1's behaviour, which release 1.2 does not change.

Memory BIST test data register
------------------------------

The test data register sits in the ``tck`` domain and follows the
capture-shift-update interface of a design-specific test data register of
IEEE 1149.1-2013. Every register in it is clocked on the rising edge of
``tck``, and ``tdr_capture``, ``tdr_shift`` and ``tdr_update`` act only while
``tdr_sel`` is high. At a rising edge with ``tdr_capture`` the shift register
loads the status below. With ``tdr_shift`` it shifts one place towards bit 0,
taking ``tdr_tdi`` into bit 23. With ``tdr_update`` the command fields are
taken from it. ``tdr_tdo`` is bit 0 of the shift register, and the chip's TAP
retimes it on the falling edge. The register is 24 bits long at 12 lanes
(``10 + LANES + 2``).

.. list-table::
   :header-rows: 1

   * - bits
     - captured
     - taken at update
   * - 0
     - busy: a start is pending, a run is in progress, or the last answer's handshake has not closed (captures at the two ``tck`` edges after the status takes the answer)
     - start: 1 starts a run
   * - 1
     - passed: done, neither aborted nor refused, no fail
     - ignored
   * - 2
     - done: the last run has ended (passed, failed, aborted or refused)
     - ignored
   * - 3
     - aborted: the last run was cut by ``rst_n``
     - ignored
   * - 4
     - refused: the last start was refused
     - ignored
   * - 6:5
     - algorithm of the last start
     - algorithm
   * - 20:7
     - fail map, one bit a macro: lanes 0 to 11, history low word, history high word
     - ignored
   * - 23:21
     - 0b010, so a broken scan path reads as all zeros or all ones
     - ignored

.. list-table::
   :header-rows: 1

   * - algorithm
     - run
     - ``clk`` cycles to the answer
   * - 0
     - March C-, solid and checkerboard backgrounds, writes on port A, reads on both ports
     - 5,130
   * - 1
     - March C-, solid and checkerboard backgrounds, writes on port B, reads on both ports
     - 5,130
   * - 2
     - MATS+, solid background, writes on port A, reads on both ports
     - 1,290
   * - 3
     - none: the start is refused
     - 6

An update with start set and no start pending takes the algorithm field and
raises a request to the ``clk`` domain; an update while busy is 1 is ignored,
so the algorithm is held stable across the handshake. The ``clk`` side
answers the request once it is decided: at once if refused, at the end of the
run otherwise. The answer comes the number of ``clk`` cycles in the table
after the request reaches its synchronizer, within one cycle (a refused start
takes 6, whatever its algorithm), and the status takes it at the third ``tck``
edge after it, so a capture reads it from the fourth. It refuses a start unless every port is down, the configuration
handler is idle (no packet partly received, and every request's response
offered in full on ``cfg_out``) and the algorithm is 0 to 2. The result fields
(done, aborted, refused, fail map) are taken into the ``tck`` domain when the
answer arrives, and hold until the next start. The fail map is cleared when a
run starts, and is defined only for a run that ended neither aborted nor
refused.

After ``rst_n`` the ``clk`` side never acts on a request raised before the
reset. It answers such a request as aborted, whether the run was in progress
or only pending, and whether ``tck`` was running during the reset or not. A
start raised while ``rst_n`` is asserted, or in the two ``clk`` cycles after
its release, is answered as aborted. A run cut by ``rst_n`` therefore reads
as done and aborted once ``tck`` runs, never as busy or passed. ``trst_n``
resets the test data register and its status, and clears the shift register
to 0; it leaves a run in progress to finish, and a later start is accepted as
usual once the run has ended.

Test mode
---------

The block is in test mode while ``test_mode`` is high, and ``scan_en`` then
selects shift or capture. Shift and capture run ``clk`` at 25 MHz (40 ns),
and the block has no at-speed capture. While ``test_mode`` is high every
memory is held idle, so no memory is read or written at any edge, and the
contents that the memories held when test mode began are still there after
it is left as below.

.. list-table::
   :header-rows: 1

   * - ``test_mode``
     - ``scan_en``
     - mode
     - what is seen
   * - 0
     - 0
     - functional, memory BIST
     - as given in the sections above
   * - 1
     - 1
     - scan shift
     - each of the 8 chains shifts one place at each ``clk`` edge, from ``scan_in[i]`` to ``scan_out[i]``, with the clock gates held open by ``scan_en``
   * - 1
     - 0
     - capture
     - the flops take their functional inputs at the ``clk`` edges that their clock gates pass
   * - 0
     - 1
     - not allowed
     - the chains shift with the memories enabled. Every memory is clocked at each edge with its enables, addresses and ``BIST_EN`` taken from scan data, so it reads and writes at the shift rate, ``BIST_EN`` changes without the datasheet's guard cycles, and the contents are lost.

In test mode the ports act as follows.

.. list-table::
   :header-rows: 1

   * - ports
     - in test mode
   * - ``rst_n``
     - resets the ``clk`` domain directly, without the synchronizer. Its registers are reset while the pin is low and released at once when it rises, so no samples or symbols are dropped after the release.
   * - ``trst_n``
     - resets the test data register directly in the same way, against ``tck``
   * - ``scan_in``, ``scan_out``
     - ``scan_out[i]`` is the last flop of chain ``i``, and the chains shift while ``scan_en`` is high
   * - ``cfg_*``
     - in capture, requests are served as in functional mode, except that a coefficient read returns an undefined word and a coefficient write changes no word
   * - ``fe_*``, ``eq_freeze``, ``eq_res_*``
     - in capture, a sample still leaves as its residual 4 cycles later. Only the residuals of ports that are down (equal to their samples) are meaningful, because estimates come from undefined words.
   * - ``tdr_*``
     - the test data register works on ``tck``, and a BIST start is handled as in functional mode, but the march reads no memory, so the passed bit and the fail map are undefined

In shift every functional output follows the scan data in its register. The
echo canceller and memory BIST cannot be used in test mode.

Entry and exit
~~~~~~~~~~~~~~

The block is idle when every port's ``STATE`` reads 0 (down), no packet or
response is in flight on ``cfg_in`` or ``cfg_out`` (every request has been
answered in full), and the test data register reads busy 0, which also
covers a start that is pending. The chip's test flow must follow these rules:

1. ``test_mode`` rises only after the block has been idle for at least one
   ``clk`` edge, or while ``rst_n`` and ``trst_n`` are asserted.
2. ``scan_en`` is low whenever ``test_mode`` is low. It rises only after
   ``test_mode`` has risen and falls before ``test_mode`` falls.
3. Test mode is left in four steps. ``scan_en`` falls after the last unload
   (step 0). ``rst_n`` and ``trst_n`` are asserted (step 1). ``test_mode``
   falls while both are held low (step 2). Both are released (step 3).
4. At least 100 ns separate every change of ``test_mode`` from each change of
   ``scan_en``, ``rst_n`` or ``trst_n`` before or after it, at entry and at
   exit.
5. While ``test_mode`` is high, ``rst_n`` changes only while ``clk`` is
   stopped or midway between two ``clk`` edges, and ``trst_n`` only while
   ``tck`` is stopped or midway between two ``tck`` edges.

After step 3 the core leaves reset two ``clk`` edges after ``rst_n`` rises,
and the test data register two ``tck`` edges after ``trst_n`` rises, as
after any reset. From the reset on no memory is enabled and ``BIST_EN`` stays
low until a request, a pass or a BIST start after the release calls for an
access.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``scan_en`` high while ``test_mode`` is low, including ``scan_en`` raised before ``test_mode`` or left high at the exit
     - not allowed. The chains shift with the memories enabled, as in the mode table above.
   * - ``test_mode`` lowered without ``rst_n`` and ``trst_n`` asserted
     - not allowed. The registers hold the last scan load, so the first functional edges can access the memories while ``BIST_EN`` changes.
   * - ``test_mode`` raised while the block is not idle (a port not down, a packet in flight, or busy reading 1)
     - not allowed. The access at the edge nearest the change is undefined, and so is the result of a BIST run.
   * - memory BIST started from the TAP while ``test_mode`` is high
     - not supported. The memories do not respond, so the march result is undefined.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - coefficient access and a pass of the same port
     - access in cycle 0 of a slot, when no pass reads or writes; a read returns the word as last written back; a write is refused unless the port is down
   * - coefficient write and a pass started before a down command
     - refused (error 3) while the port is stopping; accepted once it is down, after the pass's last write-back
   * - symbol write and a history read of the same word
     - the write waits for the first cycle in which neither port reads that word; the symbol is still written before any pass reads it (``B >= 3``)
   * - symbol and sample of one port in one cycle
     - they are ``x[n]`` and ``r[n]``; the symbol is written before any pass reads it
   * - passes of several ports waiting for one slot
     - the oldest waiting port that did not run in the previous slot takes it
   * - state command or coefficient access during a BIST run
     - refused (error 4); register reads and writes of down ports are served
   * - BIST start while a port is not down or the configuration handler is not idle
     - refused; reported in the status
   * - ``rst_n`` during a BIST run
     - the run stops; the status reads done and aborted; ``BIST_EN`` falls without the guard cycles and the word accessed at that edge is undefined
   * - ``trst_n`` during a BIST run
     - the run completes; its result is not reported; the status reads idle
   * - ``rst_n`` in mid-packet on ``cfg_in`` or ``cfg_out``
     - the block drops the partial packet and, after reset, bytes up to the next header; its first packet is reset done
   * - overrun of a port's estimate queue
     - the sample leaves on time with a zero estimate, the sticky overrun flag is set and one overrun event is sent
