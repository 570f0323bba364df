=======================
Vestibule-SBU interface
=======================

This document gives what is seen at the ports of ``sbu_top`` and ``sbu_slice`` and in the APB registers. Field
positions and codes are those of ``sbu_pkg``. Bit ranges are written high to low, and a line's bit i is bit i of
the D2H data beat.

Transfers
=========

Every port of ``sbu_top`` is clocked by ``core_clk``, except APB, which is clocked by ``apb_clk``. Every input is
registered at the pin with no logic in front of the register, and every output comes straight from a register.

- A valid/ready transfer takes place at a rising edge at which valid and ready are both high at the pins.
- A sender holds valid high and its payload unchanged from the cycle in which it raises valid until the transfer. The
  unit does the same on its outputs.
- The unit's ready outputs come from registers. They may be high without valid, and may fall in any cycle. Each input
  queue drops ready early enough to take the transfers already under way.
- On the two outputs with a ready input (``h2d_rsp`` and ``snp_rsp``) the neighbour's ready is sampled at the edge
  of the transfer, so the neighbour may change ready in any cycle. These two ready inputs are the exception to the
  pin-register rule. Each drives one hold select of a two-entry output stage whose head is the output's pin
  register, because a registered copy of ready would come a cycle too late to move the head on, and the link
  could not carry one transfer a cycle.
- Mesh egress is credited and has no ready. The unit drives ``mesh_tx_valid`` for one cycle for each flit, and only
  while its credit count is above zero. Each cycle with ``mesh_tx_credit`` high returns one credit. The count is
  preset to 16 (MESH_CREDITS, the mesh stop's buffer depth) at core reset, and the mesh stop sends no initial credits.
  The mesh stop returns no more credits than it has taken flits, and the effect of a surplus credit is not specified.
- The D2H data beat with index n belongs to the D2H request with index n. Requests and data beats may arrive in
  either order and with any gap between them.

Ports of sbu_top
================

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 8 54

   * - Port
     - Dir
     - Width
     - Edge
     - Notes
   * - ``core_clk``
     - in
     - 1
     - south
     - 0.833 ns
   * - ``core_rst_n``
     - in
     - 1
     - south
     - asynchronous, active low, synchronized inside
   * - ``d2h_req_valid``
     - in
     - 1
     - west
     - from the link layer
   * - ``d2h_req_ready``
     - out
     - 1
     - west
     - 0 in core reset, during the walk and during MBIST
   * - ``d2h_req_payload``
     - in
     - 72
     - west
     - D2H request
   * - ``d2h_data_valid``
     - in
     - 1
     - west
     -
   * - ``d2h_data_ready``
     - out
     - 1
     - west
     - 0 in core reset, during the walk and during MBIST
   * - ``d2h_data_payload``
     - in
     - 512
     - west
     - the line
   * - ``h2d_rsp_valid``
     - out
     - 1
     - west
     - 0 in core reset
   * - ``h2d_rsp_ready``
     - in
     - 1
     - west
     -
   * - ``h2d_rsp_payload``
     - out
     - 32
     - west
     - H2D response
   * - ``snp_req_valid``
     - in
     - 1
     - north
     - from the coherence engine
   * - ``snp_req_ready``
     - out
     - 1
     - north
     - 0 in core reset, during the walk and during MBIST
   * - ``snp_req_payload``
     - in
     - 56
     - north
     - snoop
   * - ``snp_rsp_valid``
     - out
     - 1
     - north
     - 0 in core reset
   * - ``snp_rsp_ready``
     - in
     - 1
     - north
     -
   * - ``snp_rsp_payload``
     - out
     - 24
     - north
     - snoop response
   * - ``mesh_tx_valid``
     - out
     - 1
     - east
     - 0 in core reset
   * - ``mesh_tx_flit``
     - out
     - 600
     - east
     - mesh flit
   * - ``mesh_tx_credit``
     - in
     - 1
     - east
     - one credit returned per cycle high
   * - ``mesh_cpl_valid``
     - in
     - 1
     - east
     -
   * - ``mesh_cpl_ready``
     - out
     - 1
     - east
     - 0 in core reset, during the walk and during MBIST
   * - ``mesh_cpl_payload``
     - in
     - 24
     - east
     - completion, the tag of the flit it completes
   * - ``apb_clk``
     - in
     - 1
     - south
     - 10 ns, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - 1
     - south
     - asynchronous, active low, resets the APB side of the bridge
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - south
     - APB3
   * - ``apb_paddr``
     - in
     - 12
     - south
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - south
     -
   * - ``apb_prdata``
     - out
     - 32
     - south
     - 0 when the access is not a read of a mapped register
   * - ``apb_pready``
     - out
     - 1
     - south
     - 0 while the APB side is in reset
   * - ``apb_pslverr``
     - out
     - 1
     - south
     - valid with ``apb_pready``
   * - ``test_mode``
     - in
     - 1
     - south
     - static, 1 for scan, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - south
     - shift enable, opens every clock gate
   * - ``scan_in``
     - in
     - SCAN_CHAINS
     - south
     - chain map below
   * - ``scan_out``
     - out
     - SCAN_CHAINS
     - south
     - chain map below

Scan chain map. Slice s uses bits [s x SLICE_SCAN_CHAINS + SLICE_SCAN_CHAINS - 1 : s x SLICE_SCAN_CHAINS]. The top's
``core_clk`` chains take the next TOP_SCAN_CHAINS bits, and the last APB_SCAN_CHAINS bits are the ``apb_clk``
chain. A chain may invert its data.

Payloads
========

D2H request (72 bits)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [11:0]
     - cqid
     - returned in the H2D response
   * - [15:12]
     - opcode
     - 1 (D2H_WR_LINE) is the only supported value
   * - [16]
     - stash
     - stash hint valid
   * - [24:17]
     - core
     - hinted core
   * - [64:25]
     - line address
     - PA[45:6]
   * - [71:65]
     - none
     - ignored

D2H data (512 bits). The whole line, bit i at bit i.

H2D response (32 bits)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [11:0]
     - cqid
     - the request's cqid
   * - [13:12]
     - status
     - 0 OK, 2 UNSUPPORTED (1 and 3 are not sent)
   * - [14]
     - epoch
     - the epoch that the write sampled, 0 for UNSUPPORTED
   * - [31:15]
     - none
     - 0

Snoop (56 bits)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [11:0]
     - id
     - returned in each response
   * - [51:12]
     - line address
     - PA[45:6]
   * - [55:52]
     - opcode
     - not decoded, returned in each response

Snoop response (24 bits)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [11:0]
     - id
     - the snoop's id
   * - [13:12]
     - code
     - 0 RSP_MISS, 1 RSP_CONFLICT, 2 RSP_DONE (3 is not sent)
   * - [17:14]
     - opcode
     - the snoop's opcode
   * - [23:18]
     - none
     - 0

Mesh flit (600 bits)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - opcode
     - 1 PUSH, 2 WRINV, 3 CLEANINV
   * - [4]
     - poison
     - 1 when a lane of the line had an uncorrectable error
   * - [28:5]
     - tag
     - returned unchanged as the completion
   * - [68:29]
     - line address
     - PA[45:6]
   * - [76:69]
     - core
     - the hinted core for PUSH, 0 otherwise
   * - [87:77]
     - none
     - 0
   * - [599:88]
     - data
     - the corrected line, line bit i at flit bit 88 + i, or 0 for CLEANINV

The data of a poisoned flit is not specified.

Tag and completion (24 bits)

.. list-table::
   :header-rows: 1

   * - Bits
     - Write from a slice (source 0)
     - CLEANINV from the flip engine (source 1)
   * - [11:0]
     - cqid
     - line index within the region
   * - [20:12]
     - pending-table entry, set x 8 + way
     - 0
   * - [22:21]
     - slice
     - 0
   * - [23]
     - 0
     - 1

Address map
===========

The line address LA is PA[45:6] (40 bits). Writes and snoops use the same functions.

.. list-table::
   :header-rows: 1

   * - Item
     - Bits
   * - device-memory window (16 GB)
     - LA[39:28] equal to WINDOW.base while WINDOW.enable is 1
   * - region (256 KB, 4,096 lines)
     - LA[27:12]
   * - bias bank
     - region[1:0]
   * - macro within the bank
     - region[15]
   * - word within the macro
     - region[14:7]
   * - bit pair within the word
     - bits 2k+1 and 2k, k = region[6:2]
   * - slice
     - LA[1:0] ^ LA[9:8] ^ LA[17:16] ^ LA[25:24] ^ LA[33:32]
   * - pending-table set
     - LA[7:2]
   * - entry tag
     - {LA[39:8], LA[1:0]}
   * - CLEANINV line address
     - {WINDOW.base, region, line index}, with WINDOW.base as it was when the flip started, whether or not
       WINDOW.enable is 1

The slice and set are not seen at the ports, but they decide which writes share a set. Lines 1,024 apart in LA
(LA[9:8] and LA[1:0] unchanged and LA[7:2] equal) fall in one slice and one set.

Opcode choice
=============

.. list-table::
   :header-rows: 1

   * - Stash hint
     - Region
     - Flit
   * - 1
     - outside the window, or the window disabled
     - PUSH
   * - 1
     - in the window, BIAS_HOST
     - PUSH
   * - 1
     - in the window, BIAS_DEVICE or either FLIPPING code
     - WRINV
   * - 0
     - any
     - WRINV

The bias is the one the write reads at its lookup. Every region is in host bias after core reset and after MBIST.

Registers
=========

The registers are 32 bits wide at 12-bit byte addresses. An access to any other address, a misaligned one included,
completes with PSLVERR = 1, PRDATA = 0 and no effect. A write to a read-only register or field is ignored without
error. Reset values are those after ``core_rst_n``. ``apb_rst_n`` does not change them.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
   * - 0x000
     - ID
     - RO
     - 0x53425531
   * - 0x004
     - STATUS
     - RO
     - 0x00001009, 0x00001008 once the walk ends
   * - 0x008
     - WINDOW
     - RW
     - 0
   * - 0x010
     - FLIP_CTRL
     - RW
     - 0
   * - 0x014
     - FLIP_STATUS
     - RO
     - 0
   * - 0x020
     - MBIST_CTRL
     - RW
     - 0
   * - 0x024
     - MBIST_FAIL
     - RO
     - 0
   * - 0x030
     - ECC_INJECT
     - RW
     - 0
   * - 0x034
     - ECC_CORRECTED
     - RO
     - 0
   * - 0x038
     - ECC_POISONED
     - RO
     - 0
   * - 0x03C
     - STRAY_CPL
     - RO
     - 0
   * - 0x040
     - UNSUPPORTED
     - RO
     - 0

Unlisted bits read as 0.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Register
     - Bits
     - Field
   * - STATUS
     - [0]
     - walk busy
   * -
     - [1]
     - flip busy
   * -
     - [2]
     - MBIST busy, from the accepted start command to done or refusal
   * -
     - [3]
     - unit idle (no valid entry, no snoop waiting for RSP_DONE, every queue, output stage and write buffer empty,
       no flip);
       built from registered status of the slices and the top, so it can read 1 for up to two cycles while a
       snoop or a completion passes from the top into a slice
   * -
     - [4]
     - current epoch
   * -
     - [12:8]
     - mesh credits, 0 to 16
   * - WINDOW
     - [11:0]
     - base, compared with PA[45:34]
   * -
     - [31]
     - enable
   * - FLIP_CTRL
     - [15:0]
     - region, read back as written
   * -
     - [16]
     - target, 1 device, 0 host, read back as written
   * -
     - [31]
     - start, a write of 1 is a flip command, reads 0
   * - FLIP_STATUS
     - [0]
     - busy
   * -
     - [1]
     - last command refused, until the next command
   * -
     - [31:16]
     - flips completed, counting modulo 65,536
   * - MBIST_CTRL
     - [0]
     - start, a write of 1 is an MBIST command, reads MBIST busy
   * -
     - [1]
     - done, cleared when a command is accepted
   * -
     - [2]
     - refused, set by a refused command or an idle check that failed, cleared when a command is accepted
   * -
     - [3]
     - pass, done with no fail bit set
   * - MBIST_FAIL
     - [7:0]
     - bias macro of bank b and half h (region[15]) at bit 2b + h
   * -
     - [27:8]
     - slice s, macro k at bit 8 + 5s + k. k is 0 pending table ways 0 to 3, 1 ways 4 to 7, 2 write buffer bits
       255:0, 3 bits 511:256, 4 check-bit register file
   * - ECC_INJECT
     - [3:0]
     - slice mask
   * -
     - [4]
     - single, flip data bit 0 of lane 0 after encoding
   * -
     - [5]
     - double, flip data bits 0 and 1 of lane 0 after encoding (wins over single)
   * - ECC_CORRECTED
     - [15:0]
     - flits sent with a corrected lane (an error in a check bit included) and no uncorrectable one, all slices,
       saturating
   * - ECC_POISONED
     - [15:0]
     - flits sent with poison, saturating
   * - STRAY_CPL
     - [15:0]
     - stray completions of the slices and the flip engine, saturating
   * - UNSUPPORTED
     - [15:0]
     - unsupported requests, saturating

The counters are cleared only by core reset. ECC_INJECT acts on the lines written into the write buffer of a
selected slice while it is set.

APB accesses follow APB3. The bridge crosses into the core domain for each access, so ``apb_pready`` stays low for
several ``apb_clk`` cycles, and the testbench must not assume a count.

Ports of sbu_slice
==================

Every port of the slice is registered at the slice boundary, and each signal between the top and a slice runs from
a flop to a flop. Credited senders preset their counts at reset to the receiver's queue depth (SLICE_DISP_DEPTH,
SLICE_SNP_DEPTH, SLICE_CPL_DEPTH, TOP_EGR_DEPTH, TOP_H2D_DEPTH, TOP_SRSP_DEPTH) and send only while the count is above
zero. Each credit pulse returns one credit.

.. list-table::
   :header-rows: 1
   :widths: 24 6 16 8 46

   * - Port
     - Dir
     - Width
     - Edge
     - Notes
   * - ``disp_valid``
     - in
     - 1
     - west
     - one per slice
   * - ``disp_payload``
     - in
     - DISP_BITS (576)
     - west
     - broadcast to all slices
   * - ``disp_credit``
     - out
     - 1
     - west
     - one dispatch queue entry freed
   * - ``snp_valid``
     - in
     - 1
     - west
     -
   * - ``snp_payload``
     - in
     - SNP_BITS (56)
     - west
     - the snoop as received
   * - ``snp_credit``
     - out
     - 1
     - west
     -
   * - ``snp_rsp_valid``
     - out
     - 1
     - west
     -
   * - ``snp_rsp_payload``
     - out
     - SRSP_BITS (24)
     - west
     - snoop response
   * - ``snp_rsp_credit``
     - in
     - 1
     - west
     -
   * - ``h2d_valid``
     - out
     - 1
     - west
     -
   * - ``h2d_payload``
     - out
     - H2D_BITS (32)
     - west
     - H2D response, cqid from the completion's tag, epoch from the entry
   * - ``h2d_credit``
     - in
     - 1
     - west
     -
   * - ``egr_valid``
     - out
     - 1
     - east
     -
   * - ``egr_flit``
     - out
     - FLIT_BITS (600)
     - east
     - mesh flit
   * - ``egr_credit``
     - in
     - 1
     - east
     -
   * - ``cpl_valid``
     - in
     - 1
     - east
     -
   * - ``cpl_payload``
     - in
     - TAG_BITS (24)
     - east
     - completion
   * - ``cpl_credit``
     - out
     - 1
     - east
     -
   * - ``core_clk``
     - in
     - 1
     - south
     -
   * - ``core_rst_n``
     - in
     - 1
     - south
     - synchronized and registered once by the top (bypassed in test mode), registered once more inside
   * - ``slice_id``
     - in
     - 2
     - south
     - tied at the top
   * - ``ecc_inject``
     - in
     - 2
     - south
     - [0] single, [1] double, from ECC_INJECT
   * - ``ecc_corrected``
     - out
     - 1
     - south
     - pulse per flit with a corrected lane and no uncorrectable one
   * - ``ecc_poisoned``
     - out
     - 1
     - south
     - pulse per poisoned flit, also when another lane was corrected
   * - ``stray_cpl``
     - out
     - 1
     - south
     - pulse per stray completion
   * - ``idle``
     - out
     - 1
     - south
     - registered, the slice's part of unit idle
   * - ``bist_cmd``
     - in
     - BIST_CMD_BITS (14)
     - south
     - MBIST command
   * - ``bist_fail``
     - out
     - SLICE_MACROS (5)
     - south
     - sticky, numbered as k above
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - south
     - ``test_mode`` is not used in the slice
   * - ``scan_in``
     - in
     - SLICE_SCAN_CHAINS
     - south
     -
   * - ``scan_out``
     - out
     - SLICE_SCAN_CHAINS
     - south
     - tied to 0 in RTL, stitched by the flow

Dispatch payload (576 bits)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [39:0]
     - line address
   * - [51:40]
     - cqid
   * - [59:52]
     - core
   * - [60]
     - push, the opcode chosen at the top
   * - [61]
     - epoch
   * - [63:62]
     - 0
   * - [575:64]
     - data, the line

MBIST command (14 bits)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [0]
     - mode, collar select
   * - [1]
     - enable, an access in this cycle
   * - [2]
     - write
   * - [3]
     - data background bit
   * - [4]
     - compare this read when it returns
   * - [5]
     - clear the sticky fail bits
   * - [13:6]
     - address (bits 7 and 6 are 0 for the 64-deep macros, and the slices ignore them)

Writes
======

- A supported write produces one flit and, after that flit's completion, one H2D response with status OK, its cqid
  and the epoch it sampled.
- The flit's opcode follows the opcode choice above. Its tag carries the cqid, entry and slice. Its data is the line
  after correction, with the poison bit set when a lane has two errors.
- A write whose opcode is not D2H_WR_LINE is unsupported. Its data beat is consumed and dropped. It gets an H2D
  response with status UNSUPPORTED, its cqid and epoch 0, touches no bias or slice state, produces no flit and is
  counted in UNSUPPORTED. Its response leaves after its data beat has been taken.
- The unit does not check cqids. Two outstanding writes with one cqid each get their own response.
- The latency limit is 12 cycles from the D2H request at the west pins to its flit at the east pins, with no
  contention.

Snoops
======

- Each snoop gets one first response, RSP_MISS or RSP_CONFLICT, without waiting for any completion.
- After RSP_CONFLICT it gets one RSP_DONE with the same id and opcode. Several snoops that wait on the same write
  each get their own RSP_DONE. RSP_DONE leaves after the completion of the
  youngest write to the line that held an entry when the snoop was ordered, and never before the snoop's
  RSP_CONFLICT. In particular it leaves after the completion of every write to the line whose flit left before the
  snoop was accepted. With ``snp_rsp_ready`` high it leaves within the bound of the Vestibule-SBU specification,
  section Ordering rules, whatever other snoops arrive.
- The unit does not check snoop ids.

Completions
===========

- A completion with source 0 goes to the slice in its tag. If the entry it names is issued, the entry is freed, the
  next write of the line (if any) becomes ready, the H2D response is sent and any RSP_DONE waiting on it follows.
- A completion whose entry is not issued is stray. It changes nothing and is counted in STRAY_CPL.
- A completion with source 1 counts toward the flip engine's 4,096. One that arrives when the engine is not in its
  sweep, or beyond the 4,096 of the sweep, is stray and counted.

Flips
=====

A write of FLIP_CTRL with start = 1 is a flip command for its region and target. It is refused while the walk, a flip
or MBIST runs, and a refused command has no effect besides FLIP_STATUS[1] and the read-back of FLIP_CTRL[16:0].
An accepted command makes FLIP_STATUS[0] and STATUS[1] 1, toggles STATUS[4] when the region is marked FLIPPING, and
ends with the final bias written, busy 0 and the flips-completed count incremented. Seen at the ports:

- Every write to the region whose H2D response carries the new epoch and whose flit leaves before the flip ends is a
  WRINV.
- For a host-to-device flip, the engine sends 4,096 CLEANINV flits, one for each line of the region in increasing
  line order. The first of them leaves only after the completion of every write (of any region) whose H2D response
  carries the old epoch.
- The flip ends after the 4,096 completions of its CLEANINVs (host to device) or after the last completion of an
  old-epoch write (device to host). Writes to the region that look up the bias after the end take the target bias.
- A device-to-host flip sends no CLEANINV.
- A command whose target is the bias the region already has runs the whole sequence, with the epoch toggle and, for
  a target of device bias, the 4,096 CLEANINVs.

MBIST
=====

A write of MBIST_CTRL with bit 0 = 1 is an MBIST command. It is refused at once while the walk, a flip or MBIST
runs. Otherwise it is accepted. The D2H, snoop and completion inputs go not ready, and after a quiesce period the
unit checks that it is idle. If it is not, the command is refused and the inputs are ready again. If it is, March C-
runs on all 28 macros, the fail bits report each macro, the walk returns every region to host bias, done is set and
the inputs are ready again. The whole run takes under 50,000 cycles. A stuck cell, a coupling fault between
neighbouring words or an address-decoder fault planted in any one macro sets that macro's fail bit alone and clears
pass. MBIST_FAIL is cleared when the idle check passes, and a refused command leaves
it unchanged. A run changes no register besides MBIST_CTRL and MBIST_FAIL, and the epoch stays. STATUS shows the
run only in its walk and MBIST busy bits.

Resets at the ports
===================

- While the synchronized core reset acts, the ``core_clk`` ready and valid outputs are 0. They fall at the
  first edge at which the reset acts, within four cycles of ``core_rst_n`` falling, and a transfer taken before that
  edge is discarded.
- After ``core_rst_n`` rises, ``d2h_req_ready``, ``d2h_data_ready``, ``snp_req_ready`` and ``mesh_cpl_ready`` stay 0
  through the walk and rise no later than 300 cycles after the first ``core_clk`` edge that samples the pin high. A
  transfer offered in the first cycle after the reset waits for them.
- An access can still complete at the first three ``apb_clk`` edges after ``apb_rst_n`` falls, four when the first
  synchronizer flop misses the fall. ``apb_pready`` is then 0 until the APB side leaves reset. The core domain and
  its ports go on working.
- The minimum low times of both resets are derived in the Vestibule-SBU specification, section Resets.

Where requests meet
===================

Times below are at the pins. For a snoop S of line L, s is the cycle in which S is accepted and r the cycle in which
its first response leaves. A write W is accepted with its request, and its completion is accepted at
``mesh_cpl``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two writes to one line
     - They issue in the order of their D2H requests. The second's flit leaves only after the first's completion has
       been accepted, and their H2D responses leave in the same order.
   * - Writes to different lines
     - Independent, whether or not they share a set. The order of their flits and of their H2D responses is free.
   * - A write and a snoop to one line
     - RSP_CONFLICT is certain when some write W to L had its flit leave before s and its completion accepted after r.
       RSP_MISS is certain when every write to L accepted before r had its H2D response leave before s. In every
       other case either response is correct, and the code tells the order taken. After RSP_MISS the write is
       ordered after the snoop. After RSP_CONFLICT it is ahead, and RSP_DONE follows its completion.
   * - Two snoops to one line
     - Each is answered on its own. The order of responses to different snoops is free.
   * - A completion meeting a write of its line in the slice
     - The write's flit leaves after the completion. When the completion has been applied by the time the write
       compares, the write ignores the completed entry and, if no other entry of the line remains, issues at once.
       Otherwise it waits behind the entry and is woken when the completion is applied.
   * - A completion meeting a snoop of its line in the slice
     - When the completion has been applied by the time the snoop compares and the completing write was the line's
       last entry, the snoop gets RSP_MISS. Otherwise it gets RSP_CONFLICT and an RSP_DONE after the completion.
   * - Two completions for one entry
     - The first frees the entry. The second is stray and counted in STRAY_CPL, unless a new write has taken the
       entry and issued in between. It then completes the new write: the entry is freed and the H2D response
       carries the CQID of the completion's tag, so the new write's own CQID gets no response and its own
       completion is stray.
   * - A write and a flip of its region
     - A write whose lookup comes before the FLIPPING write samples the old epoch and is waited for. One whose lookup
       comes after samples the new epoch and is a WRINV. The H2D epoch bit tells which.
   * - A flip command while the walk, a flip or MBIST runs
     - Refused, FLIP_STATUS[1] set, no other effect besides the read-back of FLIP_CTRL[16:0].
   * - An MBIST command while the walk, a flip or MBIST runs
     - Refused, MBIST_CTRL[2] set, no other effect. A running MBIST goes on.
   * - A write accepted as MBIST starts
     - The write is outstanding when the idle check is made, because completions are held, so MBIST is refused and
       the write completes normally. A write offered after the inputs go not ready waits until MBIST ends.
   * - A WINDOW write while writes are in flight
     - Each write uses the value at its lookup. Which writes see the new value is free.
   * - An ECC_INJECT change while writes are in flight
     - Lines written into the buffer after the change see the new value. For a line in flight at the change it is
       free.
   * - An APB access while the core domain is in reset
     - Completes with PSLVERR = 1, PRDATA = 0 and no effect.
   * - An APB access that starts within four ``apb_clk`` cycles after the core reset ends
     - Completes either with PSLVERR and no effect or normally.
   * - An APB access while ``apb_rst_n`` acts
     - Does not complete while the APB side is in reset. A transfer still in its access phase when the reset ends
       completes normally and takes effect exactly once. One that started before the reset keeps its request through
       it, and one that had not starts then, since an access may start in either phase of a transfer.
   * - An APB access cut short by ``apb_rst_n``
     - A write takes effect once or not at all. The next access completes normally.
   * - Credits at reset
     - The mesh credit count is 16 and STATUS[12:8] reads 16. At most 16 flits are outstanding at the mesh stop.
   * - An unsupported request
     - As under Writes. Its H2D response may leave before or after responses of earlier writes.
   * - A write outside the window, or with the window disabled
     - Takes host bias, so PUSH with a stash hint and WRINV without. It samples the epoch and is counted like any
       other write.
   * - A write whose set is full
     - Waits at the head of its slice's dispatch queue until a way of the set is freed. Snoops and completions go on.
       Dispatch is in order, so once that slice's dispatch credits run out all writes wait and ``d2h_req_ready``
       falls.
   * - A write when the slice's write buffer is full
     - The same as a full set, until a slot is freed.
   * - A snoop when the slice's snoop-wait table is full
     - Every snoop to that slice waits, whether it conflicts or not, until an RSP_DONE frees an entry. A write to
       the set of the waiting snoop waits too, and other writes go on. Snoop dispatch is in order, so once that
       slice's snoop credits run out every snoop waits and ``snp_req_ready`` falls.
   * - No mesh credit left
     - Flits wait, and no flit leaves while the count is 0.
