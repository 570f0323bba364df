Vestibule-SBU protocol models
=============================

We check the ordering protocol of Vestibule-SBU with two Murphi models in ``model/``,
before the pending table and the flip engine are written in RTL. The message model
follows device writes, one snoop and one bias flip through the unit, the mesh and the
home agent. The pipeline model follows the slice's pending table cycle by cycle. Both
run at the smallest size at which requests to one line collide.

The models are checked with rumur (``apt-get install rumur``). Its generated C is
compiled with ``-O2 -mcx16`` and run on 4 threads, and everything it builds goes to
``build/MODEL/``. CI does not run the models.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
     - passes when
   * - ``make model``
     - checks both models as designed
     - no property fails
   * - ``make model-bug``
     - checks the pipeline without the same-cycle completion bypass
     - never: it must fail and print the lost wake-up
   * - ``make model-variants``
     - checks every rejected alternative listed under decisions below
     - each alternative fails with its expected property

Every run is limited to five minutes, and a model that takes longer fails.

Message model
-------------

``model/sbu_messages.m`` has one region of two lines, both in one set of two ways, so
the third of three device writes can find the set full. It contains:

- the device, which issues three writes in order, each to either line and with or
  without a stash hint, and checks that each gets exactly one H2D response
- the path of a write through the bias read (which samples bias and epoch together and
  picks PUSH or WRINV), the dispatch register, the slice queue, a full set, the pending
  table (blocked, ready, issued) and the mesh
- the snoop, answered at stage 3 with RSP_MISS, or RSP_CONFLICT and later RSP_DONE when
  the youngest entry of the line at that time completes
- one flip in either direction (the reset bias is host or device), with the epoch
  toggled in the step that writes FLIPPING, the wait for the old epoch's count to reach
  zero, and CLEANINV for both lines before the final device bias
- the home agent and one core L2 (invalid, shared or modified, with silent or
  write-back eviction), with one core read of either line that snoops the unit

The mesh delivers flits and completions in any order. The snoop responses travel in
order. A receiver that gets a message its state does not expect stops the check with
an error: a completion for an entry that is not issued, an H2D response for a write
that is not outstanding, a completion the flip engine did not ask for, and RSP_DONE
without RSP_CONFLICT or with no open access.

It checks:

- ownership: no core holds a line of the region while the region is in device bias
- data: the core's dirty copy, or else memory, holds the last write to reach the home
  agent, and a shared copy equals memory
- read data: a core read that finishes after its snoop returns the data of the
  youngest write ordered ahead of the snoop, or of a later one
- order: writes to one line reach the home agent in the order the unit accepted them
- deadlock: every state with something in flight has an enabled rule, and from every
  state a state is reachable in which every write, the read and the flip have finished
- reach: covers show that the flip drains while an old-epoch PUSH is in the bias
  register, the dispatch register, the slice queue, waiting for a full set and blocked
  in the table (the design review's stashed-write case at every stage), that the
  sweep finds a dirty copy, that a CLEANINV is held behind an open read, and that a
  read waits for RSP_DONE

It leaves out:

- the four slices and the hash, MBIST, resets, APB and error injection
- credits and back-pressure (every flit and response can always move)
- write-buffer slots, more than one core, more than one snoop or flip, and core stores,
  so dirty data comes only from stash pushes
- the snoop-wait table limit, which one snoop cannot reach

Pipeline model
--------------

``model/sbu_pipeline.m`` has one set of two ways, two lines, three writes and one
snoop. One rule is one clock cycle, and its parameters are the cycle's inputs: at most
one completion for an issued write, a new write into the slice queue and the snoop.
It holds every table of the slice's ordering path:

- the SRAM word of each way (line and CQID), the registered read data and the set that
  stage 4 writes back whole, since the macros have no write mask
- the state flops of each way (valid, state, predecessor, has-successor)
- the ready queue, the write queue, the snoop queue and the snoop-wait table
- the stage 2, 3 and 4 registers, with stage 1 as the arbitration in front of them

Stage 1 takes one op a cycle in the order issue-read, snoop, write. An op waits while
an op to its set is in stages 2 to 4 or a write-back holds the macro port. A write
waits at the head of its queue while its set has no free way. Completions change only
the state flops, and stage 3 sees them with the same cycle's completion applied. These
are the only stalls and bypasses in the model. Idle fields are undefined, including
the SRAM word of a free way, so a read of a stale word is itself an error.

It checks:

- every write issues exactly once and writes to one line issue in the order they left
  stage 3
- every blocked entry waits on a live entry that has it as successor, and a waiting
  snoop waits on a live entry
- every ready entry is in the ready queue or in an issue-read
- RSP_MISS only when no write ahead of the snoop is open, RSP_CONFLICT only when one is,
  and RSP_DONE only after every write ahead of the snoop has completed
- a write-back overwrites no other valid way, and a completion or issue-read finds its
  way in the state it expects
- deadlock: from every state a state is reachable in which every write has completed
  and the snoop is answered
- reach: covers show a write and a snoop at stage 3 while their line's youngest entry
  is issued (the design review's lost wake-up case), a write waiting for a full set, an
  issue-read of a woken entry and an RSP_DONE

It leaves out:

- a second set, so the port rule never decides alone and ops to different sets never
  overlap in the pipeline
- the snoop-wait table when full, more than one snoop, write-buffer slots, epochs and
  ECC, and back-pressure on the egress and response queues

Decisions
---------

The models needed these choices, which the specification states.

Ordering and flips:

- A write is counted in its epoch from the cycle in which its bias lookup latches to
  the cycle in which its H2D response is sent, and the count falls when the completion
  is applied. The opcode is chosen from the bias sampled in that same cycle.
- The flip engine leaves the drain step only when the old epoch's count is zero, for
  both directions. A flip to host bias sends no CLEANINV.
- The home agent completes PUSH and WRINV from the unit without waiting for an open
  access to the line, but orders a CLEANINV after an open access to its line. This is
  an integration rule. It cannot deadlock, because the access waits only for RSP_DONE,
  which waits only for writes.
- CLEANINV writes a dirty copy back to memory before it invalidates it. WRINV may drop
  it, because the full line follows.
- RSP_CONFLICT is never final. The home agent finishes a snooping access that got it
  only after RSP_DONE with the same id.
- A core reads a region only while it is in host bias. Software that starts a flip does
  not touch the region until the flip has finished.
- A PUSH that reaches the core while that core's read of the line is open satisfies the
  read, and the core keeps the modified copy.

Pending-table pipeline:

- A write that finds no entry for its line at stage 3 issues from stage 3 directly.
  Only an entry woken by a completion goes through the ready queue and an issue-read,
  which marks it issued at its own stage 3 from the registered read data.
- The full-set test is made at stage 1 from the valid flops at the start of the cycle.
  The same-set stall keeps any other op from filling the set before stage 3.
- Snoops and issue-reads pass stage 4 and count for the same-set stall, but they do not
  use the port there.
- Stage 1 sees the ready queue and the input queues as registered at the start of the
  cycle, so an entry woken in one cycle can win stage 1 in the next cycle at the
  earliest.
- The completion finds the successor from the flops at the start of the cycle. Stage 3
  then sees the completing way as free and may allocate it in the same cycle, and
  its allocation takes precedence over the completion's clear of that way.
- The snoop compare at stage 3 uses the same bypass, so a snoop that meets the
  completion of its line's only entry gets RSP_MISS.
- A completion takes the CQID from its tag and never reads the SRAM, because the
  write-back of a write that issued from stage 3 may not have happened yet.
- The ready queue is first in, first out. Entries of one line are never ready together,
  so the order among them does not affect ordering.

The RTL settles the completion bypass differently from the pipeline model:

- A completion takes two cycles, a lookup and an apply. The apply cycle also wakes a
  write that stage 3 chained behind the entry during the lookup cycle.
- Stage 3 leaves out of its compare the ways freed while the op was in stages 2 and 3,
  and allocates the lowest way that was free at stage 2, never a way freed since.
- The full-set test uses a per-set flag one cycle old.
- Every snoop reserves a snoop-wait entry and a response credit at stage 1.

The model has not been changed to match, so these rules are not model-checked.

Results
-------

Measured on 4 threads of the build machine (wall-clock time, including the
liveness pass).

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - bits per state
     - time
     - result
   * - message model
     - 761,408
     - 3,375,308
     - 134
     - 13.7 s
     - passed
   * - pipeline model
     - 3,024
     - 8,966
     - 131
     - 0.1 s
     - passed

Every cover was reached. With three ways and four writes the pipeline model has 22,821
states and runs in 0.5 s, but at three ways no write can find its set full, so the
target keeps two ways.

Each rejected alternative fails within a few seconds. The state count at the failure
varies from run to run with the thread schedule.

Counterexamples
---------------

Each counterexample below is a rejected alternative that ``make model-variants``
checks again, and each must become a directed test on the testbench.

.. list-table::
   :header-rows: 1

   * - alternative
     - what the checker finds
     - test
   * - stage 3 without the same-cycle completion (``make model-bug``)
     - Write 1 to line 0 issues from stage 3. Write 2 to line 0 reaches stage 3 in the
       cycle in which write 1 completes, chains behind its way as blocked, and is never
       woken. In a second trace a snoop meets that completion at stage 3, gets
       RSP_CONFLICT on the freed way and never gets RSP_DONE.
     - A completion of the line's youngest entry meets a same-line write at stage 3, and
       in another run a same-line snoop. The write must issue and get its H2D response.
       The snoop must get RSP_MISS.
   * - epoch counted from stage 3 instead of the bias read
     - A stashed write reads host bias and is in the slice queue when the flip starts.
       The old count is zero, the sweep invalidates both lines, and the PUSH lands
       after the CLEANINV of its line. The region ends in device bias with a core copy.
     - A flip to device bias with a stashed write in the dispatch register, in a slice
       queue, waiting for a full set and blocked. The flip's CLEANINV of the line must
       follow the write's completion, and FLIP_STATUS must show busy until then.
   * - CLEANINV completed past an open access
     - The core reads line 0 in host bias and the snoop gets RSP_MISS. The flip starts,
       drains and sweeps both lines while the read is still open. The read then
       finishes and leaves a shared copy in a device-bias region.
     - The home-agent model of the testbench holds a snoop's access open across a
       flip to device bias that sweeps its line. The test checks that no core copy of
       the region remains when the flip has finished.
   * - home agent holds the unit's writes behind an open access
     - Writes 1 and 2 to line 0 are in the table and write 1 has issued. A read of
       line 0 gets RSP_CONFLICT. The home agent holds write 1 behind the read, the read
       waits for RSP_DONE, and nothing can move.
     - A snoop hits an issued write whose completion is withheld until after the snoop
       response. RSP_CONFLICT must come at once, and RSP_DONE after the completion.
   * - CLEANINV drops a dirty copy
     - A stashed write is pushed into the core as a modified line before the flip
       drains. Its CLEANINV invalidates the copy without a write-back, and memory
       keeps the reset data.
     - A stashed write followed by a flip to device bias. The testbench's memory model
       must hold the pushed data afterwards.
   * - RSP_CONFLICT taken as final
     - Write 1 to line 0 is in the table when a read of line 0 is snooped. The home
       agent finishes the read on RSP_CONFLICT and returns the reset data, not write 1.
     - A snoop of a line with a blocked and an issued write. The test expects
       RSP_CONFLICT at once and exactly one RSP_DONE with the same id, after the
       completion of the younger write and not before.

The design passes both models. The CLEANINV rule at the home agent and the allocation
that takes precedence over a same-cycle completion are the two decisions that the
models added to the design.
