===========================
Vestibule-SBU specification
===========================

Vestibule-SBU is the device-write stash and bias-flip unit of one CXL x16 root port in the CPU's home agent.
It takes full-line writes from the device, looks up the host or device bias of each line's 256 KB region, orders
the write against host snoops to the same line, and sends it to the mesh as one flit. The flit is a push into the
hinted core's L2 (PUSH) when the region is in host bias and the write carries a stash hint. In every other case it
is a snoop-invalidate and memory write (WRINV), whose two halves the home agent carries out. One line therefore
costs one egress flit, and the unit sustains one line per cycle at 1.2 GHz, which is the link's 64 GB/s plus 20%.

The CPU has four such units. The process is ASAP7, and timing is signed off at SS, 0.63 V, 100 C with 25 ps setup
and 8 ps hold uncertainty and 5% OCV.

What is seen at the ports and registers, with field positions, codes and the outcome wherever requests meet, is
specified in the Vestibule-SBU interface. The integration notes give what the unit needs from its neighbours.

Levels and partition
====================

The unit has two levels. The slice is hardened once and placed four times.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Placed as
     - Cells (estimate)
     - Cells (first synthesis)
     - Macros
   * - Top
     - ``sbu_top``
     - once
     - 35,000 of its own
     - 38,555 of its own
     - 8 x fakeram_256x64 (bias table)
   * - Slice
     - ``sbu_slice``
     - ``u_slice_0`` to ``u_slice_3``
     - 65,000 at DATA_BITS = 512
     - 45,837 at DATA_BITS = 512
     - 4 x fakeram7_64x256, 1 x fakeregfile_64x64

The top holds:

- ingress, with the pin registers, the D2H request and data queues and their pairing
- the bias table of 65,536 two-bit regions in four banks of two macros
- the bias-flip engine
- hashed dispatch of writes and snoops to the slices, and routing of completions by their tag
- the egress arbiter, round robin over the four slices and the flip engine
- the merges of the slices' H2D responses and snoop responses
- the APB bridge and registers
- the MBIST controller.

Each slice holds:

- credited input queues for dispatch, snoops and completions
- the pending table of 512 entries (64 sets of 8 ways) in two 64x256 macros, each read as four 64-bit ways
- the write buffer of 64 lines, each line split over two 64x256 macros, with its SEC-DED check bits in the 64x64
  register file at the same slot
- the request builder, which forms the flit, corrects the line and sends H2D responses and snoop responses
- the BIST port, with the registered MBIST command and one comparator per macro.

The macros, clock gates and synchronizers stand behind wrappers (``sbu_ram_64x256``, ``sbu_ram_256x64``,
``sbu_rf_64x64``, ``sbu_clock_gate``, ``sbu_sync`` and ``sbu_reset_sync``), each with its MBIST collar where it
has a macro. Sizes, codes and field positions are defined once in ``sbu_pkg``.

DATA_BITS is the width of the slice datapath and of the data part of the dispatch and egress buses. It is 512, one
beat per line, and one dispatch bus of 576 bits is broadcast to all four slices. At 256 each slice would need its
own dispatch bus of 320 bits, since a shared bus would carry half a line a cycle, and the second beat would cost a
cycle at each end of the path, which uses up the latency margin. The unit's ports do not change with DATA_BITS.

The first synthesis at SS gives the slice 45,837 cells at DATA_BITS = 512, about 30% under the 65,000 of the
estimate. 512 is the top of the allowed range, so DATA_BITS stays at 512 and the slice stays under the estimate.
Nothing is added to reach a size.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reaches
     - Notes
   * - ``core_clk``
     - 0.833 ns (1.2 GHz)
     - everything but the APB side of the bridge
     - 10 ns in scan shift
   * - ``apb_clk``
     - 10 ns (100 MHz)
     - the APB side of the bridge
     - asynchronous to ``core_clk``, 10 ns in scan shift

There are no generated or divided clocks. Only three bits of the bridge cross between the clocks (the request, the
acknowledge and the core-running flag), each through a two-flop ``sbu_sync``. The address, write data and read data
are held stable from before the request rises until the acknowledge is seen, so they are constrained with a bound of
one ``core_clk`` period and are not synchronized.

.. list-table::
   :header-rows: 1

   * - Mode
     - Set by
     - Timed at
   * - func
     - ``test_mode`` = 0, ``scan_en`` = 0, collar select free
     - 1.2 GHz and 100 MHz
   * - shift
     - ``test_mode`` = 1, ``scan_en`` = 1, both clock ports driven at 10 ns by the tester
     - 100 MHz
   * - mbist
     - func with the collar select set to 1 by case analysis
     - 1.2 GHz

The mbist mode times the paths from the MBIST command registers through the collars into the macros at full speed
on their own. In func the collar select is left free, so the test paths into the macros are timed there as well.

Resets
======

Both reset pins are asynchronous and active low. Each is synchronized in its domain by ``sbu_reset_sync`` (two
flops) and then used as a synchronous reset, because no ASAP7 scan flop has an asynchronous reset. The clock of a
domain must therefore run while its reset pin is low.

The synchronized core reset has a large fanout, so it is distributed through one more register stage. Each unit of
the top takes it from its own copy of that stage (eight copies), and so does each slice, from a copy placed at its
south edge. The slice registers it once more inside. The top's units therefore enter and leave reset one cycle after the
synchronizer, and the slices one cycle after the top's units. With ``test_mode`` at 1 the synchronizers and the
register stage of the top's units are bypassed, so the tester drives the top's resets from the pins. The slices'
copies of the stage are not bypassed, and the slice has no bypass of its own and does not use ``test_mode``. Both
reset registers of a slice stay on their scan chains like any other flop, and the tester reaches them there. A bypass
in front of the slices' reset pins would give the raw reset pin a path to a partition pin: synthesis builds each
test selection as one OA222 cell with a redundant term, through which the pin still reaches the output in functional
mode, and the sign-off's crossing check failed on it (run 17a). The slices' bypass was removed for this reason
after the RTL freeze.

No port accepts a transfer while the logic behind it is in reset. The ready outputs and valid outputs of the
``core_clk`` ports are reset by the same reset stage as the logic behind them, so they fall at the first edge at
which that logic is reset. A transfer taken in the three or four cycles between the pin falling and that edge is
discarded with the rest of the state, which is allowed because the same pin resets the link layer, the
coherence-engine port and the mesh stop.

core_rst_n
----------

The longest thing that ``core_rst_n`` must clear is the bridge handshake. An APB access whose request has already
crossed must end on the APB side, with its request low, before the core side leaves reset. Otherwise the core side
would see the old request after reset and carry out the access a second time. The chain, counted from the pin
falling, is:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - two ``core_clk`` edges to sample the pin cleanly, one more through the second synchronizer flop
     - 3 x 0.833 = 2.5 ns
   * - the reset register stage of the bridge's core side
     - 0.833 ns
   * - core-running flag cleared on the core side
     - 0.833 ns
   * - two ``apb_clk`` edges to sample the flag cleanly, one more through the second flop
     - 3 x 10 = 30 ns
   * - APB side ends the access with PSLVERR and drops its request
     - 10 ns
   * - request low for two ``core_clk`` edges before the core side's request synchronizer leaves reset
     - 2 x 0.833 = 1.7 ns
   * - total
     - 46 ns

The slices' two reset stages and the clearing of the core-domain pipelines take a few cycles and fall within this
time. We therefore specify a minimum low time of 100 ns for ``core_rst_n`` with both clocks running, which is more
than twice the 46 ns needed. If the core side had already raised its acknowledge when the reset came, the APB
side can see either the acknowledge or the flag. Either end is correct, because the core side's read-data register
has no reset and holds its value while the APB side samples it.

The 100 ns cover the unit alone. A flit that the home agent holds when the reset comes can be completed after it,
and its completion would then free the entry of a new write that has taken the same set and way. The unit cannot
tell the two apart, so the reset must also last until no completion of a flit sent before it can still reach
``mesh_cpl``. Either the mesh stop discards those completions, and 100 ns is then enough, or ``core_rst_n`` is held
low until the home agent has no flit of the unit outstanding, however long that takes (Vestibule-SBU integration
notes, section Resets of the neighbours). A completion whose entry is not issued is ignored and counted in
STRAY_CPL.

At the end of the reset the queues are empty, the pending-table entries are invalid, the credit counters are at their
preset depths (the mesh counter at 16), the epoch is 0, the registers hold their reset values and the MBIST fail bits
are 0. The bias-table walk then writes host bias to all 65,536 regions in 256 cycles, and the D2H, snoop and
completion inputs stay not ready until it ends.

A reset of the core domain alone leaves the APB side running. An APB access that meets the core reset completes with
PSLVERR and no effect, and accesses go on normally once the APB side sees the flag fall. The registers are reset
with the rest of the core domain, so software must program the window again and repeat its flips.

apb_rst_n
---------

``apb_rst_n`` resets the APB side of the bridge only. Two ``apb_clk`` edges sample the pin cleanly, one more passes
it through the second synchronizer flop, and one more resets the APB-side flops and its two handshake synchronizers.
That is 4 x 10 = 40 ns, which we specify as the minimum low time with ``apb_clk`` running.

The register file and the whole core domain keep their state and go on working through an APB reset. ``apb_pready`` is
0 while the APB side is in reset. Because the pin is synchronized first, an access can still complete at the first
three ``apb_clk`` edges after the pin falls, four when the first synchronizer flop misses the fall. The core side
carries out each request it sees once, so a write cut short by the reset takes effect once or not at all. The core
side cannot see this reset, so a request that it may already have carried out is kept while the master holds its
transfer in the access phase. The APB side then keeps its state and both handshake synchronizers through the reset
and answers the transfer once, after it. A master reset by the same pin drops PSEL while the reset acts, and a core
reset ends the hold as well, so the APB side is then reset in full at the next edge at which the reset acts. The
bridge starts an access in any cycle of an APB transfer but its last,
so a transfer whose setup phase fell in the reset is still answered. After the reset the APB side waits until it sees
the acknowledge low before it raises a new request, so a stale acknowledge from the interrupted access cannot complete
the next one. An access that starts in the first cycle after the reset is therefore held with ``apb_pready`` low for a
few cycles longer than usual.

Write path and latency
======================

The uncontended path of a write from its request and data at the west pins to its flit at the east pins, at
DATA_BITS = 512, is as follows. The ingress queues are bypassed when empty, so they add no cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where
     - Work
   * - 0
     - top, west pins
     - request and data captured into the pin registers
   * - 1
     - top, west
     - window check, bank decode, bias macro pins latch, epoch sampled
   * - 2
     - top, west
     - bias read into the registered read data
   * - 3
     - top, west
     - region's two bits selected, opcode chosen, slice hash, dispatch register
   * - 4
     - top to slice
     - wire into the slice's dispatch edge register
   * - 5
     - slice
     - stage 1: arbitration, pending-table macro pins latch, check bits encoded from the edge register, line and
       check bits written into the write buffer
   * - 6
     - slice
     - stage 2: pending-table read data into flops, the set's valid and has-successor flops copied, speculative
       write-buffer read of the same slot
   * - 7
     - slice
     - stage 3: compare and allocate, entry flops updated, line into the write buffer's read-data flops, flit header
       registered
   * - 8
     - slice
     - stage 4: write-back of one pending-table macro, ECC correct into the egress register at the east edge
   * - 9
     - slice to top
     - wire into the arbiter input queue, where ``egr_valid`` is seen
   * - 10
     - top, east
     - arbitration, ``mesh_tx`` register
   * - 11
     - east pins
     - flit leaves

That is 11 cycles against the 12 allowed. The write-buffer read in cycle 6 is speculative, and its data is dropped
when the entry is allocated as blocked or ready. Such an entry issues later through an issue-read, which reads the
write buffer at its own stage 3 and loads the egress register at its stage 5. Contention (an occupied stage, a full set, missing credits) adds cycles,
which the limit does not count.

A write issues into the lookup in cycle 1 only with a dispatch credit for its slice in hand, and takes that credit
in the same cycle, so nothing behind the bias macros ever stalls. An unsupported request issues into the same
pipeline without a macro access, so that its data beat leaves the data queue in order with the others. Its
response goes to a queue of its own, in which a slot is reserved at issue.

Input queues
------------

Each input is captured in its pin register and then queued. A ready output is a register, so the queue must keep
room for the transfer in the pin register and for the one that the ready now on the pin may admit. Ready for the
next cycle is therefore raised only while the entries in the queue, plus the pin register, plus the present ready,
are fewer than the depth.

.. list-table::
   :header-rows: 1

   * - Queue
     - Depth
   * - D2H request, bypassed when empty
     - 4
   * - D2H data
     - 8
   * - snoop
     - 4
   * - completion
     - 4
   * - responses to unsupported requests
     - 4

The data queue is the deeper one because it also holds each line over the three lookup cycles.

Pending table
=============

Each entry holds 64 bits in SRAM (tag, CQID, hinted core, chosen opcode, write-buffer slot). The fast-changing state
of all 512 entries is in flops, so that a completion touches only flops:

- valid
- state (blocked, ready or issued)
- predecessor way, for a blocked entry
- has-successor, set when a younger entry of the line chains behind it
- epoch, the one the write sampled at its bias lookup.

The youngest entry of a line is the one that matches and has no successor. A completion finds the entry it wakes
as the blocked entry whose predecessor way is its own.

The SRAM word holds the tag in bits [33:0], the CQID in [45:34], the hinted core in [53:46], the chosen opcode
(1 for PUSH) in [54] and the write-buffer slot in [60:55]. Bits [63:61] are 0.

Ways 0 to 3 are in the low macro and ways 4 to 7 in the high one, way k at bits [64(k mod 4)+63 : 64(k mod 4)] of
its macro's word. The set comes from line-address bits that the slice hash does not use, so each slice reaches all
64 of its sets (see the address map in the interface).

Pipeline
--------

The table takes one operation a cycle, in this priority: issue-read of an entry that a completion has made ready,
snoop, write.

1. Arbitrate and drive the macro pins, which latch at the end of the cycle.
2. Read into the registered read data, with no logic between ``rd_out`` and these flops, and copy the set's valid
   and has-successor flops.
3. Compare the tag with all eight ways and allocate, in one cycle from the registered read data, and update the
   entry flops.
4. Write back the macro that holds the new way. The macros have no write mask, so its other three ways are written
   with the words as read. The other macro is not written.

Each macro has one port. Stage 1 admits an operation only if the ports it will use later are free, and a write-back
takes the port before a new read.

.. list-table::
   :header-rows: 1

   * - Operation
     - Pending-table port
     - Write-buffer port
   * - write
     - stages 1 and 4
     - stage 1 (write), stage 2 (speculative read)
   * - issue-read
     - stage 1
     - stage 3 (the slot is known from the read data)
   * - snoop
     - stage 1
     - none

An issue-read changes only the state flops and a snoop changes nothing in SRAM, so neither writes the set back.
Both still pass stage 4 and count for the same-set stall, but they leave the port free there.

A write that finds no entry of its line at stage 3 issues from stage 3 directly when an egress credit is left.
Without a credit it is allocated as ready and goes to the ready queue. An entry woken by a completion goes there
too. A ready entry issues through an issue-read, which marks it issued at its own stage 3 from the registered read
data.

Stalls are the only hazard protection. An operation does not enter stage 1 while any operation to the same set is in
stages 2 to 4. A write enters stage 1 only when all of these hold:

- the set's full flag is clear. The flag is registered from the valid flops and is one cycle old, which can only
  hold a write back for a cycle after a way is freed.
- a write-buffer slot is free
- no write is in stage 2 and no issue-read is in stage 2 or 3, which keeps the single write-buffer port free for
  the write's accesses in stages 1 and 2
- at least two ready-queue slots are free
- no snoop to the same set waits at the head of the snoop queue for a wait entry or a response credit.

Otherwise the write waits at the head of the dispatch queue, while snoops and completions go on, so the set always
drains. The same-set stall keeps any other operation from taking the free way before the write reaches stage 3.

Egress credits are claimed at stage 3, by a write that issues there and by an issue-read. An issue-read enters stage
1 only if a credit is left after those that the operations in stages 2 and 3 may claim. A flit therefore always has
its credit, and the slice has no flit queue of its own.

The ready queue holds 8 entries and has two push ports, one for a write allocated as ready at stage 3 and one for an
entry woken by a completion. A write reserves a slot when it enters stage 1 and needs two free, which leaves one for
a completion in the same cycle. A completion reserves a slot at its lookup and needs one. A reservation that is not
used, by a write that issues or chains or a completion that wakes nothing, is returned. An issue-read returns its
slot at its stage 3.

Completions do not enter the pipeline and touch only flops. A completion takes two cycles:

1. Lookup. It reads its entry's state and finds the blocked entry that waits on it, from the flops at the start of
   the cycle. It reserves an H2D credit and a ready-queue slot.
2. Apply. It frees the entry, pushes the entry it wakes into the ready queue, sends the H2D response and releases
   the snoops that wait on the entry. ``h2d_valid`` is high at the slice edge in the next cycle.

The CQID comes from the completion's tag, never from the SRAM, because the write-back of a write that issued from
stage 3 may not have happened yet. A write that stage 3 chains behind the entry during the lookup cycle is not seen
by the lookup, so the apply cycle also checks the chain that stage 3 made in the lookup cycle and wakes that write.
Without this the write would never be woken.

Stage 3 leaves out of its compare every way that a completion freed while the operation was in stages 2 and 3. A
write therefore does not chain behind an entry that has already completed, and a snoop that meets the completion of
its line's only entry gets RSP_MISS. The new entry takes the lowest way that was free at stage 2, which keeps the
completion off the path to the write-back register. Such a way always exists, because the set had a free way when
the write entered stage 1 and only completions have changed the set since.

A completion whose entry is not issued is stray, and so is a second completion for the same entry in the cycle
after the first. A stray completion changes nothing, is counted, releases no snoop-wait entry and gets its H2D
credit back.

Without contention a snoop's answer is on ``snp_rsp_valid`` 6 cycles after its ``snp_valid`` at the slice edge, and
an H2D response is on ``h2d_valid`` 4 cycles after its completion's ``cpl_valid``.

Ordering rules
--------------

- Writes to one line issue in the order in which they reach stage 3. A write that finds an entry for its line
  allocates as blocked behind the youngest one and becomes ready when that one completes. Only one write of a line
  is issued at a time.
- A snoop is ordered at stage 3 and answered from there. With no entry for its line it gets RSP_MISS, and every
  write to the line that reaches stage 3 later is ordered after it.
- With an entry for its line (blocked, ready or issued) the snoop gets RSP_CONFLICT at once. This tells the
  coherence engine that writes to the line are ordered ahead of the snoop. The slice records the youngest entry of
  the line in a snoop-wait table and sends RSP_DONE with the same snoop ID when that entry completes. Without
  RSP_DONE a home agent could not tell whether a write that it has already completed is still coming.
- The snoop-wait table has SNOOP_WAIT_DEPTH = 8 entries (snoop ID, opcode, entry waited on). Several snoops may wait
  on one entry, and each gets its own RSP_DONE.
- Whether a snoop conflicts is known only at stage 3, so every snoop reserves a wait entry and a snoop-response
  credit when it enters stage 1. A snoop answered RSP_MISS returns the wait entry at stage 3. While the table is full,
  no response credit is left or an RSP_DONE waits to be sent, every snoop waits at the head of the snoop queue,
  conflicting or not, and a write to the set of that snoop waits behind it.
- RSP_DONE goes out in a cycle in which no snoop at stage 3 needs the response register and a response credit is
  left. No snoop takes a credit while it waits, so a stream of snoops cannot hold it back.
- With ``snp_rsp_ready`` high, an RSP_DONE leaves the unit at most 26 cycles after the lookup of the completion that
  releases it, and 4 cycles later for each RSP_DONE of the same slice that leaves before it. The 26 cycles are 2 to
  release it, at most 6 for a response credit (the merge serves each slice at least every fourth cycle, and a freed
  credit is back 3 cycles later) and at most 18 from the response register to the pin, behind at most three
  responses of its slice. A completion with nothing ahead of it is looked up 5 cycles after it is taken at
  ``mesh_cpl``, so its RSP_DONE then leaves within 31 cycles of ``mesh_cpl``.

None of these responses waits on the mesh except RSP_DONE, and RSP_DONE waits only on completions of writes that
have already been sent. The home agent completes the unit's writes without waiting for the snooping access, so the
snoop-wait table always drains. A response that waited for a completion before answering could deadlock, because the
home agent may hold the write behind the very access that sent the snoop.

Write buffer and ECC
--------------------

The check bits are encoded as the line leaves the slice's dispatch edge register and are queued with it, so no
encoder stands between a queue entry and the write-buffer pins. A write takes a free slot at stage 1, where its
line and check bits are written. The line's 512 bits go to the two
64x256 macros (bits 255:0 low, 511:256 high) and its 64 check bits, a (72,64) SEC-DED code on each of the eight
64-bit lanes, to the register file. The slot is freed once the line has been read for its flit. A single-bit error in
a lane is corrected. A double-bit error sends the flit with its poison bit set. A flit with a corrected lane and no
uncorrectable one pulses ``ecc_corrected``. A poisoned flit pulses ``ecc_poisoned`` only, even when another lane was
corrected. The ECC_INJECT register plants errors for test.

The code is a Hsiao code, whose columns all have odd weight. A lane's single flag is raised for an error in a check
bit as well as in a data bit. A lane is uncorrectable when its syndrome is non-zero and matches no column, and its
data then passes unchanged.

Throughput
==========

A write needs two accesses to the pending-table macros (read and write-back) and two to the write-buffer macros
(write and read), and each macro has one port. A slice therefore takes at most one line every two cycles, and the
port schedule above reaches that rate with writes to different sets. Writes that keep hitting one set are held to
one every four cycles by the same-set stall.

Four slices give two lines a cycle against the one offered. The slice hash XOR-folds low line-address bits with
higher ones, so a sequential stream visits the four slices in turn and random addresses spread evenly. The margin of
two absorbs snoops (one port cycle each), issue-reads of blocked writes and the short-term imbalance of random
addresses, which the twelve-entry dispatch queues smooth.

Dispatch, egress, H2D responses and completion routing each carry one line a cycle. Each is work-conserving, and
dispatch is in order, so a slice that runs out of credits stalls the whole unit. Every link between the levels is
flop to flop with a whole cycle for the wire, and a credited link has a round trip of 5 cycles:

1. the sender spends a credit and loads its output register
2. the wire into the receiver's queue
3. the receiver pops the entry and loads its credit register
4. the wire back into the sender's credit register
5. the sender's counter takes the credit, which can be spent in the next cycle.

Dispatch takes its credit at issue in cycle 1, two cycles before its output register, so its round trip is 7. In the
slice, egress credits are claimed at stage 3 and H2D credits at the completion's lookup, each one cycle before the
output register, so both round trips are 6. A snoop takes its response credit at stage 1, two cycles before the
response register, so that round trip is 7. A link of depth D and round trip R can sustain D/R transfers a cycle.

Each receiving queue takes the wire straight into an entry whose enable is worked out from flops alone, since the
wire uses the whole cycle. The egress round robin keeps its priority as a registered precedence matrix, so a grant is
one AND-OR deep.

.. list-table::
   :header-rows: 1

   * - Loop
     - Depth (``sbu_pkg``)
     - Round trip
     - Rate covered
     - Rate needed
   * - dispatch, top to slice
     - SLICE_DISP_DEPTH = 12
     - 7
     - 1 a cycle, 5 credits spare
     - 1 in a burst to one slice
   * - snoop, top to slice
     - SLICE_SNP_DEPTH = 8
     - 5
     - 1 a cycle
     - 1 in a burst
   * - completion, top to slice
     - SLICE_CPL_DEPTH = 8
     - 5
     - 1 a cycle
     - 1 in a burst
   * - egress, slice to arbiter
     - TOP_EGR_DEPTH = 4
     - 6
     - 0.67 a cycle
     - 0.5 (one slice's rate)
   * - H2D response, slice to merge
     - TOP_H2D_DEPTH = 4
     - 6
     - 0.67 a cycle
     - 0.5
   * - snoop response, slice to merge
     - TOP_SRSP_DEPTH = 4
     - 7
     - 0.57 a cycle
     - snoop rate of one slice
   * - mesh egress
     - MESH_CREDITS = 16
     - 3 + T
     - 1 a cycle while T is at most 13
     - 1

For the mesh, T is the number of cycles from a flit on the east pins to its credit on ``mesh_tx_credit``. Inside the
unit the loop takes the arbitration cycle, the credit pin register and the counter update, so 16 credits carry one
flit a cycle as long as the mesh stop returns each credit within 13 cycles. The slice-side loops need only cover one
slice's rate, because the four slices share the single egress, H2D and snoop-response paths.

The pending table holds a write from stage 3 until its completion, and the completion delay is counted from the flit
on the east pins to its completion on ``mesh_cpl``. At one line a cycle spread over four slices, the 512 entries of a
slice hold a mean completion delay of about 2,000 cycles, which is the table's capacity. The rate falls well before
that. A write that meets a full 8-way set waits at the head of its slice's dispatch queue, and dispatch is in order,
so the whole unit soon waits behind it. Random addresses fill some set long before the table is full.

With random addresses, one line offered every cycle, each credit returned 13 cycles after its flit and completion
delays uniform from half to one and a half times the mean, the unit takes the rates below (the range over four seeds
at each mean). Random addresses therefore keep one line a cycle up to a mean completion delay of about 200 cycles.
The rates come from the testbench run ``tools/bench.sh +test=rate +cpl_delay_mean=M +credit_delay=13 +seed=S``, at
each mean M with S from 1 to 4. The run warms up for four mean completion delays and prints ``FIGURE
random_lines_per_kcycle`` over the next 40,000 cycles. A window of 2,400 cycles spreads the runs at 500 cycles and
above about three times as wide.

.. list-table::
   :header-rows: 1

   * - Mean completion delay, cycles
     - Lines per kcycle
   * - 200
     - 1000
   * - 300
     - 996 to 999
   * - 500
     - 946 to 977
   * - 1,000
     - 631 to 665
   * - 2,000
     - 325 to 362

The testbench's sustained workload sends a line every cycle, in one run to random addresses and in another as a
sequential stream. Its mesh stop returns each credit in the cycle after the flit and completes each flit after a
delay drawn uniformly from 8 to 90 cycles, a mean of 49. It prints the number of lines accepted in a measured
window of at least 2,000 cycles, scaled to 1,000 cycles and rounded, as ``FIGURE lines_per_kcycle`` and ``FIGURE
stream_lines_per_kcycle``. The target is 1000 in both runs, with no flip running, since a flip's CLEANINV flits take
egress cycles. An uncontended run prints ``FIGURE latency_cycles``.

Bias table and flip engine
==========================

The bias table holds two bits for each of 65,536 regions of 256 KB, which covers the 16 GB device-memory window. The
codes are BIAS_HOST, BIAS_DEVICE and two FLIPPING codes, one for each direction. A region's bank is the low two bits
of its index, so consecutive regions fall in different banks. Each bank is two 256x64 macros, and a 64-bit word holds
32 regions. A write outside the window is to host memory and takes host bias without reading the table.

The walk writes host bias to all eight macros together, one word a cycle, so it takes 256 cycles. It runs after every
core reset and after every MBIST run.

Epochs
------

The unit keeps a one-bit epoch and two counters of writes, one for each epoch value. Every supported write samples
the epoch when it issues into the lookup, in the cycle in which its bias macro latches (cycle 1 of the latency
table), whether it is inside the window or outside. Its opcode is chosen from the bias read by that same access. It
carries the epoch to its slice, keeps it in the flop of its entry and returns it in its H2D response. The top
increments the counter of that epoch at issue and decrements it one cycle after the H2D merge takes the slice's
response. A write in the lookup stages, the dispatch register, a slice queue or waiting for a full set is therefore
counted. Unsupported requests are not counted.

The writes counted for one slice are bounded by its credits and entries:

- 12 dispatch credits, which cover a write from issue until the slice pops it from its dispatch queue
- 3 pipeline stages before a write takes its entry
- 512 entries, each held until its completion
- 4 H2D credits, which cover a response until the merge takes it.

One more write is counted in the cycle after the merge, so at most 4 x (12 + 3 + 512 + 4) + 1 = 2,125 writes are
counted at once, and each counter has 12 bits.

Flip
----

A flip is started from the FLIP_CTRL register with a region and a target bias. The engine latches the region, the
target and WINDOW.base at the start and runs one flip at a time:

1. Mark. It reads the region's word, waits for the read data, merges the FLIPPING code of the flip's direction into
   it and writes the word back. The epoch toggles in the cycle of that write. A lookup that latched before the write
   read the old code and the old epoch, and one that latches after it reads FLIPPING and the new epoch. Writes that
   see FLIPPING take WRINV.
2. Drain. It waits until the old epoch's counter is zero, so every write that may have read the old code has
   completed. This step is the same in both directions.
3. Sweep, for host to device only. It sends a header-only CLEANINV for each of the region's 4,096 lines, in
   increasing line order to {WINDOW.base, region, line}, through the egress arbiter and waits for their 4,096
   completions. CLEANINV writes any dirty copy back to memory before it invalidates, because a line pushed into an
   L2 may be the only copy of the device's data.
4. Final write. It reads, waits, merges and writes the final bias (BIAS_DEVICE or BIAS_HOST) in the same way, and
   ends.

The engine does not compare the target with the region's present bias, and counts a completion with source 1 only
while its sweep still waits for one. The outcome of both cases at the ports is given in the interface.

The bias port serves the walk first, then the flip engine, then lookups. A lookup does not issue in a cycle in which
the engine reads or writes the table, and uses the port in the engine's wait and merge cycles. A flip or MBIST
command is refused while the walk, a flip or MBIST runs. A host-to-device flip takes at least 4,096 egress cycles for
its sweep, and up to five times that when all four slices compete for egress.

MBIST
=====

The controller at the top runs March C- on all 28 macros. March C- is six elements with ten operations per address:

.. list-table::
   :header-rows: 1

   * - Element
     - Address order
     - Operations
   * - M0
     - either
     - w0
   * - M1
     - up
     - r0, w1
   * - M2
     - up
     - r1, w0
   * - M3
     - down
     - r0, w1
   * - M4
     - down
     - r1, w0
   * - M5
     - either
     - r0

The controller runs it on the eight 256-deep bias macros together and then on the twenty 64-deep slice macros
together, one operation a cycle. It sends a 14-bit command (collar select, access, read or write, data background,
compare, clear and an 8-bit address) down a pipeline of registers, one stage a hop. The bias table keeps one copy of
the command register for each of its eight macros, which keeps each collar select to one macro's fanout, and each copy
checks its own macro's read-data flops. For the slices the top adds one stage near their south edges, and each slice
registers it once more. Each unit drives its collars from its command register and compares the functional read-data
flops of each macro against the background two cycles after the command register, so no logic is added between read
data and its first flop. These flops load in every cycle, since a macro holds its read data between reads, so an
MBIST read lands in them without an enable of its own. The slices use address bits [5:0] of the command and ignore
bits [7:6]. The collar is one 2:1 mux on each macro input, with all data inputs fed from the background
bit. Each macro has a sticky fail bit that APB reads.

A write accepted in the cycle in which MBIST starts would otherwise be written into a macro under test. The
controller therefore first raises a hold, which makes the D2H, snoop and completion inputs not ready, and waits
QUIESCE_CYCLES = 32 cycles. That covers the longest path from the input pins through the ingress, the dispatch
register, the slice pipeline and the registered idle outputs back to the controller, about 12 cycles. It then
samples the idle signal (no valid entry in any slice, no snoop waiting for RSP_DONE, every queue, output stage and
write buffer empty, no flip). If the unit is not idle it refuses, drops the hold and changes nothing else, so the fail bits of
the last run are kept. If it is idle it clears the fail bits and runs the two March C- phases. Each phase ends with
a drain of 16 cycles, which covers the longest path from the last compare to the fail bits (the slice path), and the
phase's fail bits are captured after it. The controller then waits 4 cycles for the collars to return to their
functional position, requests the walk, waits for it, reports done and drops the hold. The collar select is 1 on
both command buses from the fail-bit clear to the end of the last drain, so no functional access reaches a macro
between the two phases.

The cycle count from the start command to done is:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - hold raised, quiesce, idle sample and fail-bit clear
     - 1 + 32 + 1 + 1 = 35
   * - March C- on the 256-deep macros
     - 10 x 256 = 2,560
   * - drain
     - 16
   * - March C- on the 64-deep macros
     - 10 x 64 = 640
   * - drain
     - 16
   * - collars settle before the walk request
     - 4
   * - walk and its hand-back
     - 256 and a few
   * - total
     - about 3,530

That is about one fourteenth of the 50,000-cycle limit. The MBIST run of the testbench prints ``FIGURE mbist_cycles``,
and the controller's unit bench measures the count from its start input to done (Figures from runs). A separate run
(``+test=mbist_sweep``, ``make mbist-sweep``) plants a stuck cell, a coupling fault and a decoder fault in each of the 28
macros in turn, 84 MBIST runs, and checks that MBIST_FAIL flags that macro alone. The macro models plant the faults, so
the same run works on the final netlists (``make mbist-sweep-netlist``).
In the runs ``mbist``, ``mbist_fault`` and ``mbist_sweep`` the testbench also follows the pins of every macro and
checks that each MBIST run brought it exactly one whole March C-, in the element and address order of the table
above and one operation a cycle. March C- alone does not see a collar that swaps addresses in the same way in every
element.
MBIST leaves every region in host bias, because the walk follows it.

Scan
====

Every flop is a muxed-D scan flop on a chain of at most 400 flops. Chains are per clock domain and closed within
their level, so each slice chain has a scan-in and a scan-out pin at the top. The scan ports stand in the RTL of
both levels with the scan outputs tied to 0, and the flow stitches the chains by location after placement. ASAP7's
SDFH has only a QN output, so a chain may invert, and the shift test allows for it. Clock gates open while
``scan_en`` is 1.

The first synthesis of the slice at SS has 13,444 registers, against 12,000 in the architecture's estimate. Counted
from the RTL by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
   * - edge registers of dispatch, snoops and completions, credit registers, static inputs
     - 670
   * - dispatch queue, 8 x 640 (the 576-bit payload and its 64 check bits)
     - 5,130
   * - snoop queue and its head register, completion queue, 8 x 56 and 8 x 24
     - 700
   * - pending-table state, 512 x 8, and 64 set-full flags
     - 4,160
   * - pipeline stage registers, registered read data, write-back word, headers, completion and credit registers
     - 1,180
   * - write-buffer and check-bit read data
     - 580
   * - egress, H2D and snoop-response registers
     - 660
   * - ready queue, snoop-wait table, slot list, BIST port and status
     - 420
   * - total
     - about 13,500

The check bits queued with the lines and the has-successor bit of every entry are new since the estimate, and the
flit output queue of the estimate is gone. At 400 flops a chain the slice needs at least 34 chains.
We first planned 40 chains. Deepening the dispatch queue to 12 lines added 2,560 flops a slice, so
SLICE_SCAN_CHAINS is 44: the slice's 15,998 flops fill chains of 363 and 364 flops, which leaves 10% for growth.

The top's flop estimate:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
   * - input and output pin registers
     - 1,330
   * - D2H request queue (4 x 72) and data queue (8 x 512), the data held over the lookup cycles
     - 4,380
   * - bias lookup stages and registered read data of the eight macros
     - 640
   * - dispatch and snoop dispatch registers
     - 640
   * - egress arbiter input queues, 4 slices x 4 x 600
     - 9,600
   * - H2D and snoop-response merge queues
     - 540
   * - flip engine, epoch counters, credit counters, completion routing
     - 160
   * - registers, core side of the bridge, MBIST controller and command stages, walk
     - 380
   * - total in ``core_clk``
     - 17,670
   * - APB side of the bridge, in ``apb_clk``
     - about 90

The egress queues alone fill 24 chains of 400. The estimate needed at least 45 ``core_clk`` chains, and we planned 52
(20,800 flops). The first synthesis of the top without the slices at SS has 19,083 registers, more than the estimate,
and needs at least 48 chains. TOP_SCAN_CHAINS stays 52, about 367 flops a chain, which leaves about 9% for growth. The APB side fits one chain (APB_SCAN_CHAINS = 1). SCAN_CHAINS at the top's pins is then
4 x 44 + 52 + 1 = 229.

The synthesized top covers about 8,200 um2 of cells (its registers at 0.36 um2 and its other cells at about
0.07 um2), against the 4,200 um2 of the first estimate. This does not change the die, because the strips' width is
set by wiring.

Floorplan
=========

M7 is vertical in ASAP7 and the top routes over the slices only on M7, so the top cannot cross a slice from west to
east. The four slices stand in one column from south to north, and the top's logic sits in a west strip and an east
strip. Data flows from west to east through each slice.

Slice outline
-------------

The slice outline is derived from the synthesized slice at 62% utilization after routing:

- 9,352 um2 of cells in the synthesized netlist, each flop counted at the area of the scan flop that replaces it
- 16% of growth on those cells by the end of routing, from the clock tree, the port and hold buffers and timing
  repair (run 14: 9,458 um2 of scan netlist and taps became 10,970 um2 routed)
- about 100 um2 of tap and end cells, about ten a row
- 6,458 um2 of macros (four 64x256 macros at 33.25 x 46.8 um and one 64x64 register file at 8.36 x 28 um, as their
  abstracts give them).

That is 1.16 x 9,352 + 100 + 6,458 = 17,406 um2, and 17,406 / 0.62 = 28,074 um2 of core. The slice is 95.04 um high
(11 steps of 8.64 um) with a core inset of 1.08 um on each side, so the core is 92.88 um high and 302.3 um wide.
Rounded up to the x step of 1.728 um, the outline is 305.856 x 95.04 um, and the routed slice fills 61.9% of its core
(run 17). Sized without the growth, as up to run 16, the slice was 279.936 um wide and filled 67.6%.

8.64 um is the least common step of the row height (0.27 um) and the M4 to M7 track pitches (48 and 64 nm), and
1.728 um is the common x step of the sites and the M3 to M7 tracks. The slices are placed at a pitch of 103.68 um
(12 x 8.64 um), so the top's tracks meet the pins of every copy. The channel between slices is then 8.64 um, within
the 12 um allowed. Below slice 0 there are 17.28 um, through which the test and MBIST wires reach its south edge.

Inside the slice, the pending-table macros face each other across the compare logic near the west side, and the
write-buffer macros and the register file face each other across the ECC and request builder near the east side. All
five macros stand in one band, using 141 um of the 304 um core width. The fakeram pins are on one long side, so each
pair is placed with mirrored orientation. The west and east edges carry the 576-bit and 600-bit buses and are kept
clear of macros, and their pins are spread over M4 and M6.

.. list-table::
   :header-rows: 1

   * - Slice edge
     - Pins
   * - west
     - dispatch, snoop, H2D response, snoop response
   * - east
     - egress, completion
   * - south
     - clock, reset, slice ID, ECC inject, status pulses, MBIST command and fail bits, scan

Die
---

The die is set by the column and the strips:

- height, 17.28 um below slice 0, three slice pitches, the slice and 12.96 um above slice 3,
  17.28 + 3 x 103.68 + 95.04 + 12.96 = 436.32 um
- width, a west strip of 70.848 um, the slice and an east strip of 70.848 um, 70.848 + 305.856 + 70.848 = 447.552 um.

The die is therefore 447.6 x 436.3 um, against 380 x 455 um in the first plan. The west strip holds the keep-out's
50 um and 20.8 um east of it for the snoop path. The strips' width is set by wiring,
and is a whole number of 1.728 um steps. At mid-height the west strip carries the 576-bit dispatch bus north and
south to every slice's west edge, with the snoop bus and the response merges beside it, on M5 and M7. The east strip
carries the four egress buses to the arbiter at mid-height. At most two of them (1,200 wires) share a height, about
55% of the M5 and M7 tracks of the strip's usable 60 um. The strips' cells and the bias macros fill only about a
fifth of their area.

- West strip: the keep-out of 50 x 50 um in the northwest corner of the die, with no cells and no routing below M8,
  then ingress beside the D2H pins, the bias macros in two columns of four with their pins facing the logic between
  them, dispatch at mid-height, and the H2D and snoop merges. The snoop pins sit on the north edge in the 21 um of
  the strip east of the keep-out, and the snoop path runs south through that gap.
- East strip: the egress arbiter at mid-height with the mesh pins beside it.
- South edge: APB, clock, reset and test pins, the APB bridge and the MBIST controller.

Port budgets between the levels
-------------------------------

Every signal between the top and a slice runs from a flop on one side to a flop on the other, with the whole cycle
for the wire. The plan gave the side outside the slice 0.60 of the period, and the slice was first built against
0.45. Flat timing across both levels measures what the top takes beyond each slice's boundary, counted from the mean
clock arrival at that copy's registers, and the slice's budgets are derived from it: the worst of the four copies
and the three modes at the slow corner (run 15), rounded up to the next 0.05 of the period with at least 0.02
(17 ps) to spare. The slice's constraints for synthesis, layout and sign-off all state these shares (since run
17; up to run 16 synthesis and layout gave every port 0.45).

.. list-table::
   :header-rows: 1

   * - Port group
     - Measured outside, in / out
     - Budget outside, in / out
   * - dispatch
     - 0.59 / 0.37
     - 0.65 / 0.40
   * - snoop and snoop response
     - 0.59 / 0.51
     - 0.65 / 0.55
   * - H2D response
     - 0.39 / 0.52
     - 0.45 / 0.55
   * - egress
     - 0.42 / 0.42
     - 0.45 / 0.45
   * - completion
     - 0.51 / 0.24
     - 0.55 / 0.30
   * - reset, slice ID, ECC inject, status
     - 0.47 / 0.45
     - 0.50 / 0.50
   * - MBIST command and fail bits
     - 0.35 / 0.36
     - 0.40 / 0.40
   * - scan, in func and mbist
     - 0.48 / 0.61
     - 0.55 / 0.65
   * - ``disp_valid``, ``snp_valid``, ``cpl_valid``
     - 0.25, 0.21, 0.35 (run 17)
     - 0.40

In shift every port except scan has 4.5 ns outside, and the scan pins have 5 ns, since the top's own scan pins
take 4 ns outside the unit.

Most slice inputs enter a buffer and one flop, and most outputs leave one, so 0.35 of the period inside is enough
for them. The three valid inputs are not: each enables the whole payload register of its queue (56 flops behind
``snp_valid``), and ``disp_valid`` also enables the dispatch queue's clock gate, whose clock arrives about 210 ps
before the mean. A valid runs from one top register to one slice, while its payload fans out to all four copies,
so each valid has its own budget. Its share was measured at the top's global route on the slice's views of run 17,
placement estimates, the worst of the four copies, and the budget of 0.40 leaves at least 0.05 for extraction and
later layouts. With the group's share the slice of run 14 missed at ``snp_valid`` by 126 ps, and a slice built
against the group's share missed at ``disp_valid`` by 78 ps and at ``cpl_valid`` by 2 ps (run 17). Flat timing
checks the valid budgets on the final layouts.

Clock plan
==========

The ``core_clk`` pin is on the south edge below the column. The top's tree runs a trunk north along the west side of
the column, with taps into each slice's clock pin on its south edge near the west corner, and into both strips. It
is balanced so that slice registers, top registers and macro clock pins meet within the sign-off skew limit for port
registers. The macros' clock pins are taken off a separate macro tree and hung on the register tree. Each macro
clock pin loads its leaf like about 40 register clock pins, so the buffer of every leaf that takes one is sized up to
the strongest buffer, which keeps the slew at that leaf's registers within the limit. ``apb_clk``
reaches only the APB side of the bridge, near the APB pins. In shift both clocks come from the tester at 10 ns, and
no chain crosses between them.

Power plan
==========

The slice grid uses M1 to M6, with M5 straps over the macros' M4 supply pins and M6 straps as the slice's supply
pins. The top adds M7 straps over the slices onto those M6 pins, M8 straps at the M7 pitch of 10.8 um, and M9 straps
at the 50 um pitch of the bump array for each rail. The keep-out has no grid below M8.

The sign-off's drop analysis takes each macro's current at one node that it joins to the grid where the macro's
supply pins meet it, so a macro's drop falls with the number of straps that cross its pins. The grid is therefore
denser over the macros that draw most for their size:

- the slice's register file (6.6 mW through 8.36 um of pin rails) has M5 straps at 1.08 um, where the SRAMs have
  2.7 um. At 2.7 um its drop was 1.20% (run 15).
- the top's bias macros (7.4 mW each with their 4 mW of array power) have M5 straps at 1.08 um, and the strips have
  M6 straps at 5.4 um. Before, the bias macros dropped 3.0% to 5.3% (run 17a).
- M8 runs at 10.8 um, because at 50 um each slice's current ran up to 25 um along the thin M7 straps to reach M8,
  and the drop at the slices was 15% (run 15).

The static IR drop limit is 3% of the 0.63 V supply on each rail, 18.9 mV. Because the drops of the two levels add,
we give 2% (12.6 mV) to the top and 1% (6.3 mV) to the slice.

.. list-table::
   :header-rows: 1

   * - Macro
     - Power each
     - Count
     - Power
     - Current at 0.63 V
   * - fakeram7_64x256
     - 5 mW
     - 16 (4 per slice)
     - 80 mW
     - 127 mA
   * - fakeregfile_64x64
     - 2 mW
     - 4 (1 per slice)
     - 8 mW
     - 13 mA
   * - fakeram_256x64
     - 4 mW
     - 8 (top)
     - 32 mW
     - 51 mA
   * - total
     -
     - 28
     - 120 mW
     - 190 mA

These are the plan's figures. The sign-off's power run on the sustained workload gives the register file 6.6 mW and
each 64x256 macro 3.5 mW from their Liberty, each bias macro 3.4 mW from its Liberty plus the 4 mW stated for its
array, and each slice 63.6 mW in all (run 17a).

Protocol models
===============

The ordering rules above are model-checked, in a message model of the unit, the mesh and the home agent and in a
cycle-by-cycle model of the pending-table pipeline. Their scope, properties, results and counterexamples are given in
the Vestibule-SBU protocol models.

RTL freeze
==========

The RTL was frozen in commit d2f09bf. The freeze followed the full sign-off runs of both levels (run 15), the
equivalence proofs of both final netlists and flat timing across them, which found no functional fault in the RTL,
and coverage runs in CI from the freeze on. After the freeze an RTL change needs a reason from a report, a review or
a failing test, written in its commit message and in its run record.

One change has been made since. The top no longer bypasses the slices' reset register in test mode, because the
sign-off's crossing check found the raw reset pin reaching the slices' reset pins through the bypass (run 17a, see
Resets). Functional mode is unchanged. The slice's port budget at the snoop inputs, which run 15 missed, is met by
a budget of its own for each valid input instead (run 17). The dispatch queue still reads its 12 entries with a
4-bit pointer, which the equivalence check reads as an open value for the pointer values that never occur.

Figures from runs
=================

Figures of the sign-off runs of run 17, unless another run is named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
   * - lines per kcycle, random addresses
     - 1000
     - 1000
   * - lines per kcycle, sequential stream
     - 1000
     - 1000
   * - latency, D2H request to flit, cycles
     - at most 12
     - 11
   * - MBIST cycles
     - under 50,000
     - 3,551
   * - slice cells and flops, synthesis at SS
     - about 65,000 and 12,000
     - 50,720 and 15,998
   * - top cells and flops without the slices, synthesis at SS
     - about 35,000 and 17,700
     - 38,439 and 19,083 (run 15)
   * - slice utilization after routing
     - 62%
     - 61.9% (67.6% in run 14)
   * - worst setup and hold slack, every mode and corner
     - 0 or more
     - slice +20.2 ps and +7.8 ps; top +506 ps and +5.1 ps in func and shift (partial); flat +31.8 ps and +5.0 ps
   * - static IR drop, top and slice
     - 2% and 1%
     - top 5.7% at the slices' nodes (open), 1.50% elsewhere; slice 0.68%
   * - SLVT share of cells
     - at most 28%
     - slice 8.8%, top 5.0%
   * - longest scan chain
     - at most 400 flops
     - 364 (run 14)
   * - message and pipeline models
     - no violation, no deadlock
     - passed (Vestibule-SBU protocol models)
