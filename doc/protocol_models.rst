Protocol models
===============

The load-return protocol of Lancers-OC is checked in two Murphi models, at the smallest size at which requests
collide: two tags, two half-rows per load in two banks, two lanes per half-row and one collector unit. The message
model (``model/protocol/messages.m``) follows allocation, beats, completion, bank writes, commit notices, release
and tag reuse as messages, together with the operand request, the read grant and the read-granted report. The
pipeline model (``model/protocol/pipeline.m``) follows the tracker, the writer, the bank write queues and the
release queue cycle by cycle. Both models were written from the Lancers-OC interface (sections Load allocation,
Load return, Write to the banks and release, Operand requests and dispatch) and the timing in the Lancers-OC plan.

Running the models
------------------

``make model`` runs ``model/protocol/run.sh``. The script generates each model with Rumur (four threads),
compiles the verifier with ``cc -O2 -mcx16`` and runs it with a limit of 300 seconds. Sources, verifiers and logs
go to ``build/model/``. The script fails when a tool is missing, when a verifier reports an error or a deadlock,
and when a run reaches its time limit. It ends with the line ``model: N passed, N failed``.

Each check is also shown to fail. The models have a constant ``FAULT``, and the script runs each model once
with every broken variant and requires the failure message that the variant must cause. A variant that passes
is a failed run.

Message model
-------------

Each half-row of a load goes through four phases: waiting for its lanes and the writer, queued in its bank,
written with its commit notice on the way, and counted by the tracker. The rules of the model are the scheduler's
allocation, beats from the memory system, a beat that the memory system holds back and delivers later, the
writer, the bank write, the tracker counting one notice or the notices of both banks in one step, the release, the
operand request, the grant of each half-warp and the report of each half-warp. A tracker that counts both banks
in one step queues loads that complete together lowest tag first.

The scheduler obeys the rules of the Load allocation section. It allocates only a tag whose release it has seen,
no load to a quad that a pending load writes (write after write), no load to a quad that an instruction reads
before both its reports (write after read), and requests no operand of a quad that a pending load writes (read
after write).

Data is tracked by equality. A staging lane either holds its own load's data or other data, and a register lane
either holds the data of the latest load allocated to it or older data. A held-back beat always carries other
data, so a held-back beat that is merged shows up in a later read.

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
     - Property
   * - ownership
     - invariants
     - one pending load per quad; each half-row is in exactly one phase, with at most one queued write and one
       commit notice; a free tag has no write, notice or release queued; the counter equals the counted half-rows
   * - data
     - assertions
     - a request finds each lane of the register equal to its latest load; each granted read returns the value
       that the register held at the request
   * - order
     - assertions
     - a release comes after every commit and with no notice outstanding; no bank write lands on a register
       whose read has not been granted for both half-warps
   * - deadlock
     - Rumur liveness and deadlock detection
     - from every state each tag can still be released and the instruction can still be reported

Pipeline model
--------------

One rule is one clock cycle. Its choices are the allocation and the beat at the ports and, for each bank,
whether a collector read takes the SRAM. The stages are those of the Lancers-OC plan without the bank's encode
register, so the write path is one cycle shorter than the plan's.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - L
     - beat accepted at the ports
   * - L+1
     - beat register; staging write and arrival update; a complete half-row becomes ready
   * - L+2
     - writer picks the lowest ready half-row whose bank has a credit; staging read address
   * - L+3
     - staging data
   * - L+4
     - write bus register; the write enters the bank queue at the end of the cycle
   * - L+5
     - full-mask write in a free SRAM cycle; a read-modify-write reads here, holds the next cycle and writes in
       the one after
   * - L+6
     - commit pulse and credit pulse from the bank; the credit is counted at the end of the cycle
   * - L+7
     - commit register in the top; the tracker counts up to one notice per bank and queues complete loads lowest
       tag first; the head of the release queue loads the release register
   * - L+8
     - ``sb_valid``

The tables are the per-tag allocated flag, expected and arrived lanes per half-row, ready flags, commit counter,
the release queue, the release register, one register that frees the tag a cycle after the release is shown, two
credits and a write queue of two entries per bank, and the bank's read-modify-write step. A bank head that is
refused an SRAM cycle gets the next one, which stands for the write age. The model also keeps the ports' view of
each tag (in use, expected and arrived lanes) and carries it with each beat and allocation, so that the tracker's
view can be compared with the outcome that the Lancers-OC interface gives at the ports.

.. list-table::
   :header-rows: 1

   * - Check
     - Property
   * - no lost commit
     - for each load, the counter plus the notices in flight equals the half-rows committed, including those of
       zero mask
   * - release exactly once
     - a release is shown only for a pending load, after both its half-rows have committed
   * - state clear at reuse
     - an allocation finds no ready half-row, no write, notice or release queued for its tag, and the tag is not
       freed in the cycle that it is allocated again
   * - staging ports
     - staging is never written and read at one address in one cycle
   * - outcome at the ports
     - the tracker takes a beat as unallocated, and merges the lanes, exactly as the ports' view does; it takes an
       allocation as in use exactly when the ports do
   * - credits
     - credits plus queue entries, credit pulses and writes in the writer's stages equal the queue depth; no
       queue overflows; each half-row is in the writer or a bank queue at most once
   * - no deadlock
     - a complete load is released within 15 cycles of its last lane with two queue entries (21 with one), on
       every path

Results
-------

The figures below come from ``make model`` on a machine shared with other jobs, with four threads. Every
broken variant failed with its expected message.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
   * - ``messages``
     - 225,991
     - 3,508,340
     - 15 s
   * - ``pipeline`` (two queue entries per bank)
     - 982,794
     - 10,003,198
     - 86 s
   * - ``pipeline_credit`` (one queue entry per bank)
     - 1,530,851
     - 15,438,439
     - 136 s

With two tags and two queue entries per bank, a bank never has more writes in flight than credits, so the writer
never waits for a credit. The run with one entry per bank makes the writer wait.

Findings and decisions
----------------------

Beats after a release
~~~~~~~~~~~~~~~~~~~~~

The Load return section lets the beats of a half-row come in any number, and drops a beat for a tag that is not
allocated. It does not say until when a beat of a load may come. The message model without a rule on this
(variant ``messages_late_beat``) fails with this trace:

#. Tag 0 is allocated to quad 0 with an all-zero mask.
#. The memory system holds back a beat of tag 0, half-row 0, lane 0.
#. Tag 0 is released, since its load has no expected lane, and allocated again to quad 0 with lane 0 active.
#. The new load's beat for half-row 1 arrives, then the held-back beat, which completes half-row 0 with the old
   load's data.
#. Both half-rows are written and committed and the load is released. A read of quad 0, offset 0 returns the old
   load's data.

The block cannot tell the two loads apart, because a beat carries only the tag. The decision is that the memory
system offers no beat of a load after the cycle in which ``sb_valid`` shows the load's release, and that a beat
offered after its tag was allocated again is taken as a beat of the new load. The model with this rule passes.

Release and allocation cycles at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tag is free from the cycle after ``sb_valid`` shows its release. The tracker sees the ports one cycle late,
through the input registers, so the tracker must treat the tag as allocated up to the end of the cycle after
``sb_valid``, two cycles after the release leaves the release queue. A tracker that frees the tag when the
release is shown (variant ``pipeline_free_at_release``) fails: a zero-mask load is allocated, released, and a beat
for it in the cycle that shows the release is reported as ``BEAT_UNALLOCATED``, where the ports still hold the tag
in use and the beat is a beat for a complete half-row. The same timing decides the allocation of a tag in the
cycle that shows its release, which must be ignored with ``TAG_IN_USE``.

Two cases had no stated outcome and were decided as follows. A beat in the cycle of its tag's allocation is a beat
for a tag that is not allocated (dropped, ``BEAT_UNALLOCATED``). A beat for a half-row with no expected lane is a
beat for a complete half-row (dropped, ``LANE_REPEATED``), and ``LANE_UNEXPECTED`` is set only for a half-row
that is not yet complete. The models do not hold the error bits, so the second decision rests on the outcome table
and was not checked by a model.

Staging reads and writes
~~~~~~~~~~~~~~~~~~~~~~~~

The writer must see a complete half-row no earlier than the cycle after the beat that completed it. A writer that
takes the half-row in its completing cycle (variant ``pipeline_pick_at_completion``) reads staging at the address
being written. A later beat for a complete half-row merges no lane, so it must not write staging. The model
enables the staging write only when a lane merges, and then staging is never written and read at one address in
one cycle.

Commits that meet
~~~~~~~~~~~~~~~~~

A tracker that takes one commit notice when two banks commit in one cycle (variants ``messages_one_notice`` and
``pipeline_one_commit``) loses a commit: a load with full masks in both half-rows has its two writes committed in
one cycle and is never released. The tracker must count one notice per bank per cycle.

Read-granted report and write after read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The message model takes the bank read at the grant. This holds in the design because the read takes the SRAM in
the cycle after the grant, while the report is shown at G+2, and a load allocated after it cannot write its bank
before about G+8. A scheduler that waits for the first report only (``messages_war_one_report``), or a collector
that reports before the grant (``messages_report_early``), lets the load's write land before the second half-warp's
read.

Release latency
~~~~~~~~~~~~~~~

Without contention the pipeline model releases a load 8 cycles after its last beat (10 with a read-modify-write),
one cycle less than the plan because it has no encode register. Two loads that share a bank, with partial writes
each refused one SRAM cycle, take up to 15 cycles with two queue entries per bank and 21 with one. The bound of 12
cycles in the requirements holds without contention only, as the Lancers-OC interface states.

Directed cases
--------------

Each counterexample is a directed case of the testbench. The testbench's memory model obeys the rule on beats
after a release.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Run and case
     - What the case does
   * - ``messages_late_beat``
     - ``+test=protocol``, ``release_boundary``
     - repeated beats of a load up to the cycle that shows its release, a beat for the free tag in the next
       cycle (``BEAT_UNALLOCATED``), the tag allocated again to the same quad with other lanes, and the new data
       read back
   * - ``pipeline_free_at_release``
     - ``+test=protocol``, ``beat_in_release_cycle``
     - a zero-mask load and a full load, each with a repeated beat in the cycle that shows its release
       (``LANE_REPEATED``, not ``BEAT_UNALLOCATED``), an allocation of the tag in that cycle (ignored,
       ``TAG_IN_USE``) and in the next (accepted)
   * - (decision)
     - ``+test=protocol``, ``beat_in_allocation_cycle``
     - a beat in its tag's allocation cycle is dropped with ``BEAT_UNALLOCATED`` and its lanes must arrive again
   * - ``pipeline_pick_at_completion``
     - ``+test=protocol``, ``repeat_after_completion``
     - the beat that completes a half-row followed in the next cycles by repeats of its lanes with other data;
       the register keeps the first data
   * - ``messages_repeat_overwrite``
     - ``+test=protocol``, ``repeated_lanes``
     - partial beats that repeat lanes with other data, before the half-row is complete
   * - ``messages_one_notice``, ``pipeline_one_commit``
     - ``+test=protocol``, ``commits_together``
     - two banks commit half-rows of one load in one cycle, and two loads complete in one cycle and are
       released lowest tag first
   * - ``pipeline_no_credit``
     - ``+test=protocol``, ``credit_stall``
     - partial writes to one bank back to back until the writer waits for a credit, with every load released
   * - ``messages_war_one_report``, ``messages_report_early``
     - ``+test=hazards``, ``war_after_report``
     - a load allocated to a source quad in the cycle after the instruction's second report, with the data of
       both half-warps checked
   * - ``messages_no_raw``
     - ``+test=hazards``, ``raw_after_release``
     - an operand request for a loaded register in the cycle after the load's release, with the data checked

The variants ``pipeline_keep_ready`` (a half-row written twice) and ``pipeline_slow_release`` (the latency bound)
need no case of their own: the bank's assertion that no two writes to one row are in flight and the release
checks of every run cover the first, and the second only shows that the model's bound is exact.

What the models leave out
-------------------------

The message model has one half per load, so its two half-rows are two registers with the same expected lanes,
and its instruction reads one source register in two half-warps that read the same half-row. It has one unit with
one instruction and no waiting instruction, no dispatch and no slot reuse. The release is seen by the scheduler in
the step that sends it, the grant reads the bank in one step, and an allocation of a tag in use is not offered.

The pipeline model ties tag t to quad t, so write after write holds by construction and rows cannot meet in a bank
queue. Its half-row masks are five pairs (00 00, 01 01, 11 11, 11 00, 01 11); a mask of lane 1 alone is the mirror
of lane 0 alone. Beats that merge no lane come with both lanes only, and an allocation of a tag in use is offered
only in the cycle that shows its release. The bank's read traffic is a free choice, with one refused cycle per
head before the write age takes effect. The writer's choice is fixed, lowest tag and half-row first, rather than
the round robin by bank of the design. It carries no data and no error bits, and neither model has a reset.

Both models have two tags against the design's eight and two queue entries against four, so the release queue
never holds more than two loads and the commit counter counts at most two notices in one cycle.
