.. ============================================================================
.. protocol_models.rst      Murphi models of the voter and resync protocol
.. ============================================================================

=============================================
Chimes-TMR voter and resync protocol models
=============================================

1 Models
========

The release and reintegration protocol is checked by two Murphi models in
``model/``. The protocol model holds the messages between the three cores,
their skew buffers, the voter windows and the resync unit. The copy engine
model is a cycle model of the resync unit against the stores of the source
core, with every register of the RTL. Both run with rumur (``make model``),
whose C output is compiled with ``-O2 -mcx16`` and run on four threads.
Fields that hold no data are undefined, so that idle queue slots do not
multiply the states.

The runs below were made on the project machine.

.. table:: Model runs

   ===================== ============================ =========== ======== =========
   Run                   Faults                       States      Time     Result
   ===================== ============================ =========== ======== =========
   protocol              one at a time                990,240     123 s    no error
   protocol_second_fault one, then a halt during      5,378,880   129 s    no error
                         a reintegration
   copy_engine           none (cycle model)           2,129,459   30 s     no error
   ===================== ============================ =========== ======== =========

2 Protocol model
================

2.1 Contents
------------

Each core runs the same three-instruction program forever: word 0 becomes
the complement of word 1, word 1 becomes word 0, and word 1 is written to
the output port. The memory returns to its start after six steps, so the
sequence range of six lets the model compute the correct state of a core
from its sequence number alone. A core commits an entry into its skew
buffer, or through the window bypass straight into its window. The voter
reads the head of a skew buffer into a read slot, from which it reaches the
window in a later step, so a read can be in flight while the core commits.

The voter decides the expected entry when every live core presents it, or
when the lag limit expires. Released output writes go to an output register
that takes one write at a time. The resync unit empties the failed core,
copies the source words through a copy slot, forwards the source's data
stores through a forward queue, holds the source at the boundary, copies
the sequence number and restarts the core.

The sizes were chosen as the smallest at which requests meet: a read in
flight beside a commit, a forwarded store beside a copy of the same word,
and a full skew buffer beside a voter wait.

.. table:: Protocol model sizes

   ===================== ======= ==============================================
   Item                  Size    Note
   ===================== ======= ==============================================
   Cores                 3       scalarset, so symmetric states count once
   Sequence numbers      0 to 5  the program's period
   Skew buffer           2
   Window                2       one read in flight besides
   Data words            2       values true and false
   Forward queue         2
   Output register       1
   ===================== ======= ==============================================

2.2 Properties
--------------

Every property below holds in both runs unless a second fault has occurred.
A state in which no rule can fire is an error, and so is an entry at the
head of a window that is not the expected one.

.. table:: Protocol properties

   ============================================ ===============================================
   Property                                     Checked as
   ============================================ ===============================================
   Released entries are the program's entries   assertion at every release
   Order: no entry lost, repeated or overtaken  invariant: the queues of a live core hold
                                                consecutive entries from the expected one
   Output writes in order                       part of the release assertion
   Only a faulty core is marked failed          assertion at every marking
   Copy with forwarded stores                   assertion at restart: target words equal the
                                                source words
   Restart at the boundary                      the restarted core's first entry is expected
                                                next (window assertion)
   Fail-safe only after a second fault          invariant
   Recovery and progress                        liveness: from every state, all three cores
                                                live with sequence 0 released, and with
                                                sequence 3 released, or fail-safe
   ============================================ ===============================================

2.3 Decisions
-------------

The lag limit is longer than the largest start stagger, so a fault-free
live core always presents its entry in time. The model lets the limit
expire only on a halted core.

A fault is a flipped memory word or a halt of a live core, made only while
no core is faulty. A core counts as faulty while its memory, its queued
entries or its halt differ from the program's at its sequence number, and
while it is failed and not yet restarted.

The source is either survivor, so the choice of the RTL (the lower-numbered
survivor) is one of the cases.

A forwarded store to a word that the copy has not read yet is dropped,
because the copy reads the word after the store. A store to a word whose
copy is in flight waits for the copy write. Any other store is written.

2.4 What it leaves out
----------------------

The input replication buffer and the stuck rule on cores waiting for it,
faults in the program counter, drift between the survivors, and time: a
rule may fire at any moment, so stalls appear as interleavings. The second
fault is limited to a halt during a reintegration, because flipped words
in two cores ran past 80 million states and fifteen minutes.

3 Copy engine model
===================

3.1 Contents
------------

Each state variable is a register of the resync unit or of the two cores,
and one rule is one clock cycle. The rule performs the port actions
registered for the cycle and registers those of the next. The source's
own action, no store or a store of any word, lane mask and data, is the
rule's parameter.

.. table:: Copy engine registers

   ===================== ======================================================
   Register              Contents
   ===================== ======================================================
   Source port           copy read of this cycle, its word
   Copy pipeline         two stages of read latency with word and data
   Copy counters         reads requested, copy writes made, up to this cycle
   Target port           request, write, word and data of this cycle
   Forward queue         stores of the source, oldest first, and its stall
   Merge                 idle, waiting for read data, or write pending; store,
                         old data, merged data
   Hold                  cycles of stores in flight after hold, cycles held
   ===================== ======================================================

The copy reads the source on alternate cycles, and the source is stalled
in those cycles. Read data returns two cycles after the request and is
written into the target in the next cycle. The next target action is
chosen in this order: a copy write, a pending merge write, then the head of
the forward queue. A head whose word the copy has not read is dropped, a
head whose copy is in flight waits, a full-word store is written, and a
partial store is read, merged and written four cycles later. The source is
stalled while the queue is full. The source is held from the cycle after
the last copy read, and its stores in flight finish in the next two cycles
in which it runs.

.. table:: Copy engine model sizes

   ===================== ======= ==============================================
   Item                  Size    Note
   ===================== ======= ==============================================
   Data words            3       two copy reads in flight at once
   Lanes per word        2       one bit each; masks low, high and both
   Forward queue         2       as in the RTL
   Stores after hold     2
   ===================== ======= ==============================================

3.2 Properties
--------------

The forward queue never overflows. At the boundary (source held, copy
written, queue empty, no merge, target port idle) every target word equals
the source word. The boundary is reached at most 18 cycles after the hold.

3.3 What it leaves out
----------------------

Four data words ran to 38 million states in eleven minutes, so the model
has three. It leaves out the register transfer, the voter wait at the
boundary and the stall of the other survivor, which the protocol model and
the unit testbench cover.

4 Findings
==========

Each counterexample is either a fault of the design, fixed before the RTL
was final, or a variant of a rule that the design keeps, run to show that
the rule is needed.

.. table:: Counterexamples

   ==== ============== ===========================================================================
   Id   Model          Case and outcome
   ==== ============== ===========================================================================
   C1   protocol,      Cores 0 and 2 halt, core 1 presents alone: the lag rule failed core 1, which
        second fault   was then restarted from a halted source, and all three stood halted with
                       ``fault_n`` high. Fixed: a halted core is failed first, and a lone presenter
                       is not judged while a missing core is halted. Two halted cores end in
                       fail-safe.
   C2   protocol       Variant without the read-in-flight condition of the bypass: entry s+2
                       entered the window while s+1 was in the read pipeline (review finding R3).
   C3   protocol       Variant that restarts without waiting for the voter: the restarted core
                       presented the source's next sequence while older entries were still
                       expected (review finding R6).
   C4   copy engine    Variant that writes a forwarded store while the copy of its word is in
                       flight: the copy write that followed put back the old value.
   C5   copy engine    Variant without the queue-full stall: the forward queue overflowed.
   C6   copy engine    Variant that writes a forwarded store in the cycle of a copy write: one of
                       the two writes was lost on the single target port.
   C7   protocol,      Model fault, not design: a memory word of the source flipped after its
        second fault   copy, so the copy assertion holds only without a second fault.
   ==== ============== ===========================================================================

A variant that never drops a store, but waits until the copy has written
its word, passes as well. The drop rule only keeps the queue from waiting
on words that the copy reaches late.

The unit testbench found one more case (U1), outside the protocol model
because that model has no input buffer. A core halted just after
committing entry s while the two others waited on the input buffer, one of
them before entry s. The lag rule failed the waiting core and the stuck
rule the halted one, and the two failures gave fail-safe. The lag rule now
waits while the stuck rule has a candidate.

5 Test cases
============

Each finding of the design becomes a case of the chip testbench. The unit
testbench of the voter group (``tb/unit/voter_group_tb.sv``) runs every
case below with its behavioural cores.

.. table:: Test cases from the findings

   ==== =========================================================================================
   Id   Case
   ==== =========================================================================================
   C1   Halt cores 0 and 2 in the same cycle while core 1 keeps storing: fail-safe, ``fault_n``
        low, no further output write, and never three halted cores with ``fault_n`` high.
   C2   Stores in consecutive cycles at stagger 0, 1 and 2, with gaps of two cycles between
        bursts, so that a store arrives while a read of its core is in flight: every entry
        released once, in order.
   C3   Stagger 0/200 and a fault in core 1, with core 0 as source: one failure, reintegrated
        within 2,000 cycles.
   C4   During a reintegration the source sweeps word and byte stores over all 512 data words,
        one store every two cycles: after the restart the data memories of the three cores equal
        the reference model's.
   C5   As C4 with a store in every cycle in which the source runs, partial stores among them:
        no store lost, memories equal the reference.
   C6   As C5, with full-word stores to words that the copy has just written.
   U1   Halt core 1 in the cycle after it commits a store while cores 0 and 2 wait on an input
        read: core 1 alone is failed and reintegrated.
   ==== =========================================================================================
