Pheasant-ISER protocol models
=============================

Every task tag owns one region, whose RS word holds a valid bit, an 8-bit key
and the owning QP index. An RDMA Write may place payload only while that word
is valid, carries the packet's key and QP, and no response or flush for the
region has been accepted ahead of the packet. Writes retire in packet order,
and a task completes only after every packet ahead of its response has
retired and its RS word has been rewritten. We checked these rules in two
Murphi models, at the smallest sizes at which requests collide. What they
fixed applies to ``msg_tracker``, ``place_addr``, ``fast_reg`` and
``resp_ctrl``.

``make model`` runs both with rumur outside CI. The verifiers are compiled
with ``-O2 -mcx16``, and their logs go to ``build/model/``. Each model has a
constant ``BROKEN`` whose nonzero values each remove one rule of the design.
The default build must pass, and every broken variant must give a
counterexample, which the make target also checks.

Message model
-------------

``model/messages.m`` takes one step per message. Its parts are:

- The host, which issues a data-in command on a free tag or a flush of a QP.
- Registration, which writes the RS word valid with the key plus one and the
  command's QP, and sends the command, as one step.
- One peer per QP, which answers its tasks in order with a Write Only, or a
  Write First and a Write Last, and then a Send or a Send with Invalidate.
- Stray packets on any QP at any time: Write Only or First with any region,
  the current or the previous key, in or out of bounds, and Middle or Last
  packets.
- The placement and AXI write path as one queue in packet order, holding
  writes, response markers and flush markers, whose head retires.

A flush stalls the receive side while it invalidates the regions of the QP's
live tasks, so the flush up to its marker is one step. It marks the tasks
without an accepted response, and completes them when its marker retires. The
QP is stopped at the transport, so its peer sends nothing further.

The model checks:

- Ownership: a write passes placement only while its task is live and only
  from the owning QP.
- Data: no write passes outside its region or after its region's response or
  flush was accepted.
- Order: a completion finds no write of its region anywhere in the path, and
  a write lands only before its task completes and with its registration's
  key.
- Deadlock: from every reachable state, a state with every tag free can be
  reached (a rumur liveness property), and no state is stuck.
- Unexpected messages, each an error: a response for a task that is not live
  on its QP, a response retiring for a task that is not waiting for it, a
  First that passes its checks and finds the tracker full, and a tag reused
  while work for it is in flight.

Sizes are 2 tags, 2 QPs, 2-bit keys, a 3-deep path, regions of 2 MTUs and 2
tracker entries. A second run uses 1 tracker entry for the 2 QPs.

It leaves out:

- AW and W order, which holds by construction in one queue (the second AW of
  a page-crossing packet leaves in cycle 10 and the next packet's first AW in
  cycle 11 at the earliest, which the ``latency`` run checks).
- Payload bytes, PSN and MTU arithmetic (offsets are in MTU units), page
  lists, TC timing and the command path's errors.
- Duplicate responses, which the pipeline model covers, and responses that
  name the wrong STag or come from a foreign QP, which are left to the
  ``invalidate`` run.
- Resets and AXI errors.

RS pipeline model
-----------------

``model/rs_pipeline.m`` fires one rule per clock cycle. Its inputs each cycle
are a header beat or none, a response leaving retirement (any number of
cycles after it has passed cycle 6, standing for any B latency), and the
start of a registration of an invalid region.

.. list-table::
   :header-rows: 1

   * - Cycle
     - First
     - Middle
     - Response
   * - 0
     - header beat accepted, key noted
     - header beat accepted
     - header beat accepted
   * - 2
     - RS read launched, the port is always granted
     - tracker lookup by QP
     -
   * - 3
     -
     -
     - tag known, pending entry written at the end of the cycle
   * - 4
     - valid, key and pending check
     - hit and pending check of the entry's region
     -
   * - 6
     - tracker allocation
     -
     - into the retirement queue

After retirement the invalidate loop reads RS, compares the key with the
task's STag and writes the word back, invalid when the key matches and
unchanged otherwise. Two responses can be in the loop at once. Registration
reads the key and writes the word valid with the key plus one. Both regions
sit in one RS bank, and the arbiter grants one access a cycle: placement
reads first, then invalidate writes and reads, then registration. It holds
any read-modify-write of an index while another one on that index has read
and not yet written. The pending list has 3 entries, and an entry leaves two
cycles after its RS write is granted. ``rx_ready`` is a register that is low
in the cycle after fewer than two entries were free.

The model checks:

- No packet passes the cycle-4 check of a region whose invalidation was
  accepted before the packet's cycle 0.
- Two invalidations of one index never have their reads and writes
  interleaved, and no RS write is made from a word that another write has
  since changed (a lost registration).
- The pending list never overflows.
- The pending list can always drain (a liveness property).

Only and Last packets take the First and Middle checks and are left out. The
owner QP is read in the same word and cycle as the key, so the key check
stands for both. Keys are abstracted as current or older, because the first
version, with 2-bit keys and owners, had explored over 22 million states after
five minutes without finishing. A registration makes every key in flight for
its region an older one, so a key wrap (256 registrations of one tag) is not
covered. The model also leaves out everything after cycle 6 (PL reads, AWs,
staging, B responses), TC reads, completions and flushes.

Runs
----

All runs are ``make model`` on the 15-core development machine. The default
builds use every core, and the broken variants use one thread, which gives
the shortest trace.

.. list-table::
   :header-rows: 1

   * - Model
     - Configuration
     - States
     - Rules fired
     - Time
     - Result
   * - messages
     - 2 tags, 2 QPs, 2-bit keys, 2 tracker entries
     - 436,864
     - 5,046,944
     - 6.8 s
     - pass
   * - messages
     - as above, 1 tracker entry
     - 138,208
     - 1,743,968
     - 1.9 s
     - pass
   * - rs_pipeline
     - 2 regions, 2 QPs, 3 pending entries, 2 loops
     - 2,230,373
     - 10,604,949
     - 201 s
     - pass

.. list-table::
   :header-rows: 1

   * - Variant
     - Rule removed
     - Steps
     - States
     - Violation
   * - messages 1
     - pending entry made only when the response retires
     - 4
     - 387
     - write passes after its region's response
   * - messages 2
     - owner QP check
     - 2
     - 15
     - write from a QP that does not own the region
   * - messages 3
     - tracker entry cleared by the invalidation
     - 8
     - 18,866
     - write passes after its region's response
   * - messages 4
     - pending check of Middle and Last
     - 6
     - 4,494
     - write passes after its region's response
   * - messages 5
     - flush waits for earlier writes
     - 3
     - 51
     - completion before a write of its task has landed
   * - messages 6
     - one flush in flight
     - 5
     - 4,525
     - completion before a write of its task has landed
   * - rs_pipeline 1
     - pending check
     - 12
     - 244,992
     - packet passes after the invalidation was accepted
   * - rs_pipeline 2
     - hold after the RS write (entry leaves at the write)
     - 15
     - 558,280
     - packet passes after the invalidation was accepted
   * - rs_pipeline 3
     - same-index hold
     - 11
     - 116,293
     - RS rewritten from a stale read
   * - rs_pipeline 4
     - pending check of Middles
     - 14
     - 393,964
     - packet passes after the invalidation was accepted
   * - rs_pipeline 5
     - stall on the pending list
     - 16
     - 2,695,009
     - pending-invalidate list overflow
   * - rs_pipeline 6
     - second cycle of the hold
     - 17
     - 945,145
     - packet passes after the invalidation was accepted
   * - rs_pipeline 7
     - hold of registration reads
     - 11
     - 116,293
     - RS rewritten from a stale read

Findings and decisions
----------------------

The design as the plan states it passes once the rules below are made exact.
The broken variants fixed them, and the protocol units must keep them.

- The pending entry is made when the response's tag is known, at the end of
  cycle 3 (the cycle after its second payload beat is accepted), not at
  retirement. A response waits for every write ahead of it, and a Write that
  follows it meanwhile would otherwise pass and land after the completion.
  The tag is the ITT for both Send and Send with Invalidate, because the
  region index is the tag.
- Every packet is checked against the list in cycle 4. A Middle or Last is
  checked with the region of its tracker entry, because it does not read RS.
- An entry leaves the list two cycles after its RS write is granted. The first
  cycle covers a First whose RS read was launched before the write. The second
  covers a Middle whose tracker lookup in cycle 2 came before the tracker
  entry was cleared.
- The RS write that invalidates a region also clears every tracker entry that
  names it, and the clear wins over an allocation in the same cycle.
  Otherwise a Middle after the completion uses the old entry.
- The owner QP is checked on First and Only packets. A Middle or Last is held
  to its QP by the tracker, which is keyed by QP.
- Every invalidate read ends with a write. A word that is already invalid or
  holds another key is written back unchanged, which ends the hold. The RS
  arbiter must then also hold a registration read behind an open invalidate
  of the same index. Holding only invalidate reads is enough as long as
  ``resp_ctrl`` starts no RS access for a response whose task is not live,
  because a registration then never meets an open invalidate of its index.
  That argument was not run as a variant.
- ``rx_ready`` falls when fewer than two pending entries are free, with one
  register between the list and ``rx_ready``. Responses are at least four
  beats apart, so one more response can enter before the stall takes effect.
  Each further register stage needs one more free entry. With 4 entries, as
  the model ran, and two register stages, the stall must come at two free
  entries. The package now has 8 entries, and the rule is the same.
- A flush completes its tasks only when its marker retires, and only one
  flush is in flight. A task whose response is already in the path completes
  by its response.
- Registration starts only on an invalid RS word and gives a fresh key, and a
  tag is not reused while any write, marker or pending entry for it is in
  the path.
- A First that passes its checks never finds the tracker full, with
  ``cmd_intake`` admitting at most ``TRACKER_DEPTH`` QPs and invalidations
  clearing their entries. This held with 1 and 2 entries for 2 QPs.

Testbench cases
---------------

Each counterexample is written out in ``tests/cases/`` with its packets,
keys, cycles and expected counters and completions. Where an internal event
cannot be placed from the ports, the case sweeps the gap between packets.

.. list-table::
   :header-rows: 1

   * - Case
     - Variant
     - Run
     - Stimulus
   * - ``model_write_after_send.txt``
     - messages 1
     - ``ordering``
     - Write Only, Send, then a Write First with the same STag while B responses are slow
   * - ``model_foreign_qp_write.txt``
     - messages 2
     - ``errors``
     - Write First and Last on QP B with the live STag of a task on QP A
   * - ``model_middle_after_completion.txt``
     - messages 3
     - ``invalidate``
     - an open message, its Send with Invalidate, then a Middle after the completion
   * - ``model_middle_after_send.txt``
     - messages 4, rs_pipeline 4
     - ``invalidate``
     - Write First, Send, then Middle and Last with slow B responses
   * - ``model_flush_waits_for_writes.txt``
     - messages 5
     - ``flush``
     - a flush while the task's only write waits 300 cycles for its B response
   * - ``model_second_flush.txt``
     - messages 6
     - ``flush``
     - two flushes of one QP with a new task and its write between them
   * - ``model_inval_race.txt``
     - rs_pipeline 1
     - ``invalidate``
     - Send with Invalidate in cycle 0, Write Only with its STag in cycle 4
   * - ``model_pending_release_first.txt``
     - rs_pipeline 2
     - ``invalidate``
     - Send with Invalidate, then a Write Only swept from 4 to 40 cycles later
   * - ``model_rmw_overlap.txt``
     - rs_pipeline 3 and 7
     - ``errors``
     - a late Send with Invalidate for a tag while the tag's next task registers
   * - ``model_pending_list_full.txt``
     - rs_pipeline 5
     - ``backpressure``
     - six responses four cycles apart while B responses are held
   * - ``model_pending_release_middle.txt``
     - rs_pipeline 6
     - ``invalidate``
     - Write First, Send, then a Middle swept from 13 to 45 cycles after the First
