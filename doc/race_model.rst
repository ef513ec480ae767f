Race protocol models
====================

The race table completes every read exactly once, whichever of its original
read and its rebuild reports first. That rule, and the messages around it, are
checked in two Murphi models before the race table is written in RTL. The
rules modelled are those of the Interface sections "Die read completions",
"Race table", "Completion status", "Rebuilt data" and "Reset". Both models run
under ``make -C model`` with rumur, whose C output is compiled with ``-O2
-mcx16`` and run on two threads.

Message model
-------------

``model/race_messages.m`` takes one message at a time. It holds two host tags,
both generations of each, one lane context and both rebuilt-data ports. The
actors are as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Actor
     - Behaviour
   * - Host
     - Sends a read on either tag with either generation at any time, also on
       a tag whose read is open, and asks for a rebuild or not.
   * - Race table
     - One entry per tag: open, generation, and per generation whether an
       original and a rebuild can still report. Takes reads, die read
       completions and rebuild results, and sends cancels.
   * - Flash scheduler
     - Reports each original read once as good or failed, or as dropped once
       its read has completed by rebuild. Returns the peer page or reports it
       failed.
   * - Control queue
     - Arms, cancels and peer failures on their way to the lane, in order.
   * - Lane context
     - Armed, draining or idle. Absorbs its peer page, drains unless
       cancelled or failed, and is released after its last beat leaves the
       lane or, without data, once its page has been counted.
   * - Output merge
     - Two ports. Delivers a packet to the host and passes its result to the
       race table when the last beat is accepted.

A field that has no meaning in a state (the tag of an idle context, say) is
undefined, so that it does not multiply the state space. A ghost bit, which is
not built, marks every outstanding original, rebuild and packet whose read
has not yet completed, so that the checks can tell the open read of a tag
from an earlier read with the same tag.

Pipeline model
--------------

``model/race_pipeline.m`` keeps the same actors and replaces the atomic race
table by its pipeline, one rule per clock edge. The environment rules fire
between edges, any number of them, so every input can be offered in any
cycle. Each input holds one event until it is taken.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Behaviour
   * - Arbiter
     - Takes one event per cycle, in the order decision, die read completion,
       rebuild result. The others wait at their inputs.
   * - Stage 1
     - Reads the entry of the event's tag. When stage 2 holds an event on the
       same tag, the entry that stage 2 is writing is taken instead (the
       bypass).
   * - Stage 2
     - Computes the new entry, writes it at the end of the cycle, and emits
       the decision, completion or error record, the arm and the cancel.

No stall is modelled, because the Interface states none. The bypass is a
switch (``BYPASS``), and the model is run both with it and without it.

Checks
------

Both models make the same checks. A message that its receiver does not expect
is an error.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Property
     - Check
   * - Every read completes exactly once
     - A completion record needs an open read at the host and closes it. From
       every state, a state in which every read has completed can be reached.
   * - Good if any result was good
     - An error record is emitted only when no result of the read can still
       arrive. A result of the open read is never counted as stale.
   * - No completion uses another read's data
     - A result taken by an open entry must belong to that entry's read. A
       packet whose ``tid`` matches an open read must belong to it.
   * - Stale results come only from finished races
     - A result counted as stale must belong to a read that has completed.
   * - A refused read opens nothing
     - A read is accepted only when the host has no open read on its tag, and
       is refused only while its tag is open or a result of the same tag and
       generation can still arrive.
   * - No context is lost
     - From every state, a state with the context released can be reached,
       and no state is without a move.
   * - Unexpected messages
     - An arm of a live context, a peer failure with no peer outstanding, a
       result of a tag and generation with nothing outstanding, a dropped
       original on an open entry, and a cancel that reaches the rebuild of an
       open read.

Results
-------

The runs below were made on this project's build host (Xeon at 2.0 GHz, two
threads). The liveness proof takes about two thirds of the pipeline model's
time. ``make -C model`` runs all four, then the reference model's self-test
and a check that the vectors in ``tests/cases`` are current, in about four
minutes. It fails when a model that should pass finds an error, when a
variant that should fail does not print a counterexample, and when a verifier
runs past five minutes.

.. list-table::
   :header-rows: 1
   :widths: 40 16 14 30

   * - Run
     - States
     - Time
     - Verdict
   * - Message model
     - 27,980
     - 2 s
     - No error
   * - Message model, control out of order
     - 826
     - under 1 s
     - Counterexample, as expected
   * - Pipeline model
     - 6,434,724
     - 170 s
     - No error
   * - Pipeline model, no bypass
     - 2,820
     - under 1 s
     - Counterexample, as expected

Decisions
---------

The Interface leaves the following points open or implies them only. The
models take them as stated here, and the RTL keeps within them.

#. A read that is refused has no original read. The flash scheduler never
   reports a die read completion for it, because the completion would carry
   the tag and generation of a read that may be open.
#. The arms and cancels of one lane reach it in the order in which they were
   issued, through one control queue. Out of order, a cancel kills the
   rebuild of a later read of the same tag and generation (case 3).
#. A cancel must match the context's tag. The model allows a context to be
   released and armed for another tag while the cancelled rebuild's packet
   still waits on ``rbd``. The RTL arms it later, once the packet's last beat
   has been accepted (Interface, section "Rebuild lane ports"), and the model
   covers that order too. With the control words in order, the generation
   check is not needed, but it is kept.
#. A drained rebuild gives its result, good or CRC error, when its last beat
   is accepted on ``rbd``. A cancelled or failed rebuild gives it when its
   context is released. If a drained rebuild reported at its release, an
   error record could go out before the packet's last beat, and a read that
   reuses the tag and generation would receive that packet (case 4).
#. A dropped original (kind 2) always finds its entry closed and is counted as
   stale. The model treats one that finds its entry open as an error, and it
   never occurs.
#. The entry needs no failed-result bit. A failed result clears only its own
   outstanding bit, and the error record is emitted when a failed result
   finds the other bit of its generation already clear.
#. The context is taken in stage 2, and only for a read that the table
   accepts. A refused read arms nothing.
#. A cancel is sent whenever an original completes good while the rebuild bit
   of its generation is set, even when the drain has started. The lane then
   ignores it and sends the whole packet, whose result is stale.
#. The bypass forwards the whole entry that stage 2 writes, the outstanding
   bits of both generations included.

Not modelled
------------

* Reset. It returns every actor to its start state, so it adds no behaviour,
  and it would make the liveness checks hold trivially.
* More tags, contexts and lanes. Contexts are independent, and the table is
  indexed by tag alone.
* Beats. A rebuild's six peer pages are one page that arrives or fails, a
  packet is its last beat, and the CRC result is chosen freely.
* The order and back-pressure of ``cst``. A record is seen by the host and
  the scheduler as soon as it is emitted.
* The spacing of requests by ``req_ready``. The pipeline model lets a read
  reach the table in any cycle, which covers more cases than the port allows.
* The control queue in the pipeline model, where an arm or cancel acts in the
  cycle in which it is sent. The message model covers the queue.
* Liveness under fairness. Rumur proves that a completed state can always be
  reached, not that every run reaches it.

Bench cases
-----------

Each counterexample, and each check that a broken rule would fail, becomes a
testbench case. ``STALE_COUNT`` is read before and after each case. The
reference model writes the events of these cases, in the cycles in which they
reach the race table, with the records and stale count expected, to
``tests/cases/race_cases.txt``.

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - Case
     - Scenario
     - Expected
   * - 1
     - Read T with rebuild. The die completion (good) of T and the release of
       its context, failed by a peer read (kind 3), reach the table in
       consecutive cycles. Repeat with a good rebuild packet whose last beat
       is accepted in the cycle after the die completion, and in the same
       cycle.
     - One completion record, good by original. ``STALE_COUNT`` rises by one.
       Found by the pipeline model without the bypass when the host reads
       only closed tags.
   * - 2
     - Read T and complete it. Offer a second read on T with the other
       generation so that it reaches the table from eight cycles before the
       completing event to eight cycles after it, one offset per run.
     - At every offset the second read gets either an error record (reason
       0) or a decision and one completion, and the first read one
       completion. A read on T afterwards is accepted. Found by the pipeline
       model without the bypass, which refused the read and left T open.
   * - 3
     - Read T (generation 0) with rebuild on context C. The original completes
       good while a peer read of C fails. C is released, and T is read again
       with generation 0 and rebuilt on C, its original held back.
     - The second rebuild is not cancelled: its packet is sent and T completes
       good by rebuild. Found by the message model with control out of order.
   * - 4
     - Read T with rebuild. The original fails, the rebuild drains with a CRC
       error, and ``rbd`` holds ``tready`` low for 100 cycles before the last
       beat. Then read T again with the same generation.
     - The error record follows the packet's last beat. The second read is
       accepted and receives no beat of the first packet.
   * - 5
     - Read A with rebuild. Its packet waits on ``rbd`` with ``tready``
       low, and further reads need A's context. Then A's original
       completes good in the same cycle as the packet's last beat is
       accepted.
     - The packet holds its context, so the later reads are not rebuilt
       on it until the last beat is accepted. A completes good by original
       and its rebuild result is stale. The model allows the context to be
       armed earlier; the RTL frees it later, which the model also covers.
   * - 6
     - T completes by rebuild while its original is queued. The host reuses T
       (generation 1), which completes, and reuses it again (generation 0)
       before the first original reports as dropped. It retries after the
       drop.
     - The third read is refused with an error record (reason 0). The retry
       is accepted. ``STALE_COUNT`` rises by one for the drop.
   * - 7
     - Read T with rebuild. The original fails while the rebuild runs, then the
       rebuild completes good. Repeat with a rebuild that fails.
     - One record, good by rebuild. With both failed, one error completion
       after the second failure.
   * - 8
     - Read T with rebuild. The original completes good after the drain has
       started.
     - Completion good by original, then the whole packet with the ``tid``
       of T. Its result is counted as stale.
