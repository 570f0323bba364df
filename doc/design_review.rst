===========================
Vestibule-SBU design review
===========================

The plan was reviewed before any design work, from the statement of work and the plan alone. The review worked
concrete cases through the plan and reported the faults it could show. A second review of the corrected plan found
five more cases. Each row gives the failing case, its
severity, the fix now in the plan and the test or run that covers it. Runs are those of the top-level testbench
(workload, stream, latency, mbist, mbist_fault twice, ordering, flip, ecc, resets, apb, stress). The message model and the pipeline
model are described in the Vestibule-SBU protocol models.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Way 2 of set 5 holds the youngest entry of line L and has issued. A write to L reaches stage 3 in the cycle in
       which that way's completion is applied. The write chains behind way 2 as blocked, while the completion finds
       no successor and frees the way. The write is never woken and every later write to L waits behind it.
     - serious
     - Stage 3 takes the state flops with the same cycle's completions applied. A completing way counts as free and
       an entry it wakes counts as ready.
     - pipeline model, ordering (a completion and a write of its line meet at stage 3)
   * - 2
     - A stashed write reads host bias in cycle 1 and the flip marks its region FLIPPING in cycle 2. The write is
       still in the dispatch register, so no slice holds an old-epoch entry and the sweep starts. The PUSH leaves
       after the invalidate of its line, and the region ends in device bias with a host copy.
     - serious
     - Each write samples the epoch when its bias macro latches, keeps it in an entry flop and returns it with its
       H2D response. The top counts each epoch from lookup to H2D response, and the engine waits for zero.
     - message model, flip (stashed writes in the dispatch register, a slice queue and a full set as a flip starts)
   * - 3
     - With the set at PA[11:6] and a slice hash that avoids those bits, the 64 lines of a 4 KB page all go to one
       slice. A sequential stream then runs at one slice's rate, 500 lines per kcycle.
     - serious
     - The slice comes from PA[7:6] XOR-folded with higher bits, the set from PA[13:8], and the tag has 34 bits.
     - stream
   * - 4
     - At DATA_BITS = 256 a line takes two beats of the one shared dispatch bus, so lines leave every other cycle
       whatever their slice, 500 lines per kcycle.
     - serious
     - At 256 each slice gets its own dispatch bus. At 512 the broadcast bus stays.
     - workload, stream, at the DATA_BITS chosen
   * - 5
     - A WRINV to line L has left. A core read of L sends a snoop to the unit, and the snoop waits for the WRINV's
       completion. The home agent holds the WRINV behind the open read, which waits for the snoop response, so
       neither finishes.
     - serious
     - A snoop is answered at stage 3 and does not wait on the mesh. The integration notes require the home agent
       to complete the unit's writes without waiting for the snooping access.
     - message model (deadlock), ordering (a snoop hits an issued write whose completion is held back until after
       the response)
   * - 6
     - ``core_rst_n`` pulses with eight flits outstanding. The credit count restarts while the mesh returns the
       eight old credits, and an old completion frees a new entry and sends an old CQID.
     - moderate
     - ``core_rst_n`` also resets the link layer, the coherence-engine port and the mesh stop. The integration notes
       state it as a requirement.
     - resets (in mid-traffic with the neighbour models reset too, and an access in the first cycle after)
   * - 7
     - A slice of 230 x 100 um holds its cells and macros at 63% over the outline and 65% over the core inside a
       1 um inset, not 62%.
     - moderate
     - The outline is derived at 62% over the core inside the inset, from the synthesized area, now about
       245.4 x 99.36 um.
     - utilization check in CI
   * - N1
     - A slice pitch of 112 um is not a whole number of tracks, so the pins of some copies would sit off the top's
       tracks.
     - note
     - The pitch is 108 um, a multiple of the row height and of the M4 to M7 pitches.
     - floorplan check in CI
   * - N2
     - An egress bus cannot run east and west over a slice.
     - note
     - The four egress buses meet inside the east strip, which is about 70 um wide.
     - top routing in CI
   * - N3
     - Dispatch, H2D responses and completion routing also carry one line a cycle, and dispatch is in order.
     - note
     - Each is work-conserving, and each slice input queue holds eight entries, which covers its credit loop.
     - workload, stream
   * - N4
     - Nothing held the inputs off while MBIST ran.
     - note
     - The D2H, snoop and completion inputs are not ready while MBIST runs.
     - mbist
   * - N5
     - A flip started during the walk could lose its FLIPPING write.
     - note
     - Flip and MBIST commands are refused while the walk, a flip or MBIST runs.
     - flip, resets (a flip command during the walk)
   * - N6
     - After ``apb_rst_n`` alone the bridge could take a stale acknowledge for a new access.
     - note
     - The handshake is safe against either reset alone. After an APB reset the APB side waits for the acknowledge
       to fall.
     - resets, apb

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A write's flit has reached the home agent and been completed there, while its completion is still on the way
       back. A snoop to the line finds the entry and gets RSP_CONFLICT, which promises a write that the home agent has
       already finished. The host access can then wait for a write that never comes.
     - serious
     - RSP_CONFLICT is followed by RSP_DONE with the same id when the youngest entry of the line at the snoop's
       stage 3 completes. The slice keeps an 8-entry snoop-wait table. The home agent finishes a snooping access that
       got RSP_CONFLICT only after its RSP_DONE.
     - message model, ordering (a snoop overtakes the held completion of a write that the home agent has already
       carried out, and a snoop waits behind two blocked writes. The host access reads the line at RSP_DONE and
       must find the youngest write ahead of the snoop)
   * - S2
     - A line pushed into an L2 and then modified is the only copy of the device's data. A host-to-device flip sends
       an invalidate for that line, which may drop the dirty copy.
     - serious
     - The sweep sends CLEANINV, whose completion means that every copy is invalid and any dirty copy has been
       written to memory. The integration notes give its meaning.
     - flip (eight lines written to memory, then pushed and modified in their L2s before a host-to-device flip.
       Memory must hold the modified lines after the sweep)
   * - S3
     - A completion of a flit sent before a core reset arrives after it. It names an entry that a new write now holds
       and frees it before that write has completed.
     - serious
     - The mesh stop discards completions of flits sent before the reset, or the reset is held until none is
       outstanding. The integration notes and the minimum length of ``core_rst_n`` in the specification state this.
       A completion whose entry is not issued is ignored and counted in STRAY_CPL.
     - resets (a write held at the home agent and six flits in the mesh stop at core reset. A new write then takes
       the same entry and must not be freed early. Completions naming a blocked entry and a free one are counted
       and change nothing)
   * - S4
     - A write accepted in the cycle in which MBIST starts reaches its slice after MBIST has begun and is written into
       a macro under test.
     - serious
     - MBIST first holds the inputs not ready, waits 32 cycles for everything in flight to arrive, and then checks
       that the unit is idle. If not, it is refused and nothing else changes.
     - mbist (on an idle unit a write and a snoop are offered in each of ten cycles around the start. The start
       is refused when the write got in before the inputs closed, and runs otherwise, and the line reaches its L2
       intact)
   * - S5
     - The mesh credit count at reset is not defined. If the mesh stop also sent grants, the unit would overrun its
       buffer, and with neither the unit would never send.
     - moderate
     - The count is preset to 16, the mesh stop's buffer depth, at core reset, and the mesh stop sends no initial
       credits.
     - ordering and resets (exactly 16 flits leave with no credit returned, after power-on and after a core reset
       with flits in the mesh stop), workload
