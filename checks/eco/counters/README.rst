Event counter check
===================

From release 1.4, a read of ``OVERRUNS`` (0x03) or ``ERROR_DROPS`` (0x04) returns the count and clears it in the
same core cycle, as a write does, and an event in the cycle of the clearing access is counted in the new value.
The testbench can't place an event in that cycle at the block's ports, because the core performs register
accesses only between passes and error drops can't be provoked. This check proves the rule on
``slot_sequencer`` alone, with every input free, so that the solver may place an overrun or an error drop in any
cycle, including the one in which an access is performed.

Running
-------

Make the change's copy of the RTL first, then run the check and its failing cases::

    make eco-synth ECO=read_clear
    make check-eco-counters ECO=read_clear
    make check-eco-counters-bad ECO=read_clear

The check reads ``rtl/`` of the copy in ``build/ingoda_dfe/eco/NAME/source``. To check another folder holding
``slot_sequencer.sv`` and ``ingoda_dfe_pkg.sv``, set ``ECO_COUNTERS_RTL`` to it. The work folders and the
solver's logs are in ``build/checks/eco_NAME/counters``. You need yosys with ``read_slang``, sby and yices.

============================  ======================================  ====================
Target                        Runs                                    Time
============================  ======================================  ====================
``check-eco-counters``        the proof, then the cover run           1 s and 27 s
``check-eco-counters-bad``    release 1.3's unit, the lost event      14 s and 15 s
============================  ======================================  ====================

Every run stops at 280 s. A run passes only on the solver's own verdict, so a time-out, an error or an
undecided proof fails the target.

The property
------------

``counters_check.sv`` holds the unit and observes its ports. The unit performs an access to a register outside
the taps in the cycle before it asserts ``access_done``, because that is the cycle in which it loads
``access_rdata`` and clears a count. The check therefore takes a completed access as performed one cycle before
``access_done``. For each count it keeps the events that no read has returned and no write has discarded, and
asserts that every read of ``OVERRUNS`` or ``ERROR_DROPS`` returns exactly those events before the cycle in which
it was performed, saturated at 0xFFFF. The events of that cycle stay owed to the next read. A write discards
the same events, which the next read shows.

The inputs are constrained in two ways only:

* The reset is asserted in the first cycle and released from then on. It is driven by a register in the check,
  not by an assumption, so that the solver reduces the 256 cycles of initialization to constants.
* A request is held, with its address, direction and data, from ``access_valid`` until ``access_done``, as the
  register port holds it.

Events in the reset cycle are not counted. The unit finishes initialization 257 cycles after reset, so the first
access completes at step 258 and a second one at step 261.

The proof
---------

The proof is by k-induction at depth 4, and it holds for every length of run. Four further assertions relate the
unit's counts (``overruns_q``, ``error_drops_q``) and its access state (``access_done_q``, ``access_served_q``,
``access_wait_q``) to the check's owed counts and open request. They are compiled only for the proof
(``COUNTERS_LEMMAS``), and are proven with the property. Without them the induction step starts from counts and
handshakes that no reset reaches, and fails.

A bounded check is no substitute here. At step 258, the first at which a read completes, the solver must show that
the unit's count and the check's agree after 256 cycles of free events. That step had not finished after 280 s
with yices or ABC's bmc3, nor after two minutes with z3. ABC's pdr had not finished after 15 minutes with the
reset as an assumption, nor after six with the reset driven by a register.

The cover run shows that the proof is not vacuous:

==============================  =====  ==========================================================
Cover                           Step   Reached
==============================  =====  ==========================================================
``overruns_coincident``         258    a read of ``OVERRUNS`` performed in the cycle of an overrun
``error_drops_coincident``      258    a read of ``ERROR_DROPS`` performed in the cycle of a drop
``overruns_write_coincident``   258    a write of ``OVERRUNS`` performed in the cycle of an overrun
``overruns_returned``           261    a later read returning that overrun
``error_drops_returned``        261    a later read returning that drop
==============================  =====  ==========================================================

Failing cases
-------------

``check-eco-counters-bad`` runs a bounded check to step 261 on two units that break the rule, and passes only if
the reads of both counts fail with a counterexample. Steps before 259 are not checked there, because they hold
no failure and are slow to clear.

* Release 1.3's unit from ``rtl/``, whose reads leave the counts. In one run the solver gave 119 overruns during
  initialization, a read returning 119 at step 258, an overrun at step 259, and a read returning 120 at step 261,
  where 1 was owed.
* The change's unit with ``tests/cases/eco_counters_bad/lost_event.patch``, which restarts a cleared count at 0
  and so loses the event of the clearing cycle. In one run a write of ``OVERRUNS`` met an overrun at step 257,
  another overrun followed at step 259, and the read at step 261 returned 1 where 2 were owed.

On either unit the proof itself fails in its induction step, on the unit's count.

What is not checked
-------------------

The check covers the unit alone. The register port, its clock crossing and the sample queue are outside it, and so
is the value returned by a write or by any register other than the two counts.
